# ============================================================================
# pbr_rebind.func.sdc : rebind controller constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift is off in functional mode, so flops capture D and clock gates follow
# their enables.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The staging SRAM and the counter register files have only a typical view,
# which every corner reads, so their own delays get twice the margin.
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# The partition's timing views are written without a driving cell, which
# would otherwise be counted into every arc of the model.
if {![info exists ::partition_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets on clk
# ----------------------------------------------------------------------------
# Every controller input and output is registered inside the controller. The
# top keeps 450 ps of the cycle for its own register and the spine wire, so
# the controller gets the other 450 ps on both sides.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget  450

# Issue events from the slices and flow control, north edge
set spine_in  [get_ports {iss_valid iss_port iss_binding}]
set spine_out [get_ports {host_stop}]
set_input_delay  {*}$outside -max $budget $spine_in
set_input_delay  {*}$outside -min 0       $spine_in
set_output_delay {*}$outside -max $budget $spine_out
set_output_delay {*}$outside -min 0       $spine_out

# Completion reports, south edge
set completion_in  [get_ports {cpl_valid cpl_host cpl_binding}]
set completion_out [get_ports cpl_ready]
set_input_delay  {*}$outside -max $budget $completion_in
set_input_delay  {*}$outside -min 0       $completion_in
set_output_delay {*}$outside -max $budget $completion_out
set_output_delay {*}$outside -min 0       $completion_out

# Configuration, north edge
set config_in  [get_ports {cfg_valid cfg_write cfg_addr cfg_wdata}]
set config_out [get_ports {cfg_done cfg_rdata cfg_error}]
set_input_delay  {*}$outside -max $budget $config_in
set_input_delay  {*}$outside -min 0       $config_in
set_output_delay {*}$outside -max $budget $config_out
set_output_delay {*}$outside -min 0       $config_out

# Rebind bus, commit and bubbles to the slices, north edge
set rebind_out [get_ports {rb_valid rb_op rb_port rb_binding rb_codeword commit poll_bubble init_done}]
set_output_delay {*}$outside -max $budget $rebind_out
set_output_delay {*}$outside -min 0       $rebind_out

# Reset, north edge
# The top registers rst_n before the spine, so it has the same budget as data.
set_input_delay  {*}$outside -max $budget [get_ports rst_n]
set_input_delay  {*}$outside -min 0       [get_ports rst_n]

# ----------------------------------------------------------------------------
# Scan ports on clk
# ----------------------------------------------------------------------------
# The chain ends are ordinary registers in this mode and keep the same budget.
set scan_in_ports  [get_ports scan_in]
set scan_out_ports [get_ports scan_out]
set_input_delay  {*}$outside -max $budget $scan_in_ports
set_input_delay  {*}$outside -min 0       $scan_in_ports
set_output_delay {*}$outside -max $budget $scan_out_ports
set_output_delay {*}$outside -min 0       $scan_out_ports
