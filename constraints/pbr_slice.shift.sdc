# ============================================================================
# pbr_slice.shift.sdc : lookup slice constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift mode holds scan_en high: every flop takes SI and every clock gate is
# open through its test enable.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have only a typical view, which every corner reads, so their own
# delays get twice the margin.
set macro_cells [get_lib_cells {*/fakeram7_256x32 */fakeram7_256x34 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets on clk
# ----------------------------------------------------------------------------
# Functional ports keep their functional budgets, which are met with room at
# the shift period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget  450

# Requests, west edge
set request_in  [get_ports {req_valid req_addr req_opcode req_tag}]
set request_out [get_ports req_ready]
set_input_delay  {*}$outside -max $budget $request_in
set_input_delay  {*}$outside -min 0       $request_in
set_output_delay {*}$outside -max $budget $request_out
set_output_delay {*}$outside -min 0       $request_out

# Decisions, east edge
set decision_out [get_ports {dec_valid dec_egress dec_dpid dec_ld dec_binding dec_tag dec_opcode dec_status}]
set decision_in  [get_ports dec_ready]
set_output_delay {*}$outside -max $budget $decision_out
set_output_delay {*}$outside -min 0       $decision_out
set_input_delay  {*}$outside -max $budget $decision_in
set_input_delay  {*}$outside -min 0       $decision_in

# Configuration, south edge
set config_in  [get_ports {cfg_valid cfg_write cfg_addr cfg_wdata}]
set config_out [get_ports {cfg_done cfg_rdata cfg_error}]
set_input_delay  {*}$outside -max $budget $config_in
set_input_delay  {*}$outside -min 0       $config_in
set_output_delay {*}$outside -max $budget $config_out
set_output_delay {*}$outside -min 0       $config_out

# Rebind and issue, south edge
set rebind_in  [get_ports {rb_valid rb_op rb_port rb_binding rb_codeword commit poll_bubble}]
set rebind_out [get_ports {iss_valid iss_port iss_binding init_done}]
set_input_delay  {*}$outside -max $budget $rebind_in
set_input_delay  {*}$outside -min 0       $rebind_in
set_output_delay {*}$outside -max $budget $rebind_out
set_output_delay {*}$outside -min 0       $rebind_out

# Reset, south edge
set_input_delay  {*}$outside -max $budget [get_ports rst_n]
set_input_delay  {*}$outside -min 0       [get_ports rst_n]

# ----------------------------------------------------------------------------
# Scan ports on clk
# ----------------------------------------------------------------------------
set scan_budget 2000
set scan_in_ports  [get_ports scan_in]
set scan_out_ports [get_ports scan_out]
set_input_delay  {*}$outside -max $scan_budget $scan_in_ports
set_input_delay  {*}$outside -min 0            $scan_in_ports
set_output_delay {*}$outside -max $scan_budget $scan_out_ports
set_output_delay {*}$outside -min 0            $scan_out_ports
