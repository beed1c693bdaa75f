# ============================================================================
# pbr_top.func.sdc : top constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks clk and reg_clk
# ----------------------------------------------------------------------------
# reg_clk is clk divided by two in the chip's clock unit, with rising edges
# aligned, so the two are timed together and have no clock groups.
create_clock -name clk     -period 1000 [get_ports clk]
create_clock -name reg_clk -period 2000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# Shift is off in functional mode, so flops capture D and clock gates follow
# their enables.
set_case_analysis 0 [get_ports scan_en]

# The controller's netlist drives rb_op[1] from a tie-low cell (its sequencer
# issues only the two operations coded 0 and 1), so its timing view has no
# arc to that pin and the spine register behind it would be read as fed
# from an unclocked source.
set_case_analysis 0 [get_pins u_rebind/rb_op[1]]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets on clk
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set reg_outside  [at_mean_arrival reg_clk]

# Host requests, west edge
set host_in  [get_ports {host_valid host_addr host_opcode host_tag}]
set host_out [get_ports host_ready]
set_input_delay  {*}$core_outside -max 400 $host_in
set_input_delay  {*}$core_outside -min 0   $host_in
set_output_delay {*}$core_outside -max 400 $host_out
set_output_delay {*}$core_outside -min 0   $host_out

# Decisions, east edge
set decision_out [get_ports {dec_valid dec_egress dec_dpid dec_ld dec_binding dec_tag dec_opcode dec_status}]
set decision_in  [get_ports dec_ready]
set_output_delay {*}$core_outside -max 450 $decision_out
set_output_delay {*}$core_outside -min 0   $decision_out
set_input_delay  {*}$core_outside -max 450 $decision_in
set_input_delay  {*}$core_outside -min 0   $decision_in

# Completion reports, south edge
set completion_in  [get_ports {cpl_valid cpl_host cpl_binding}]
set completion_out [get_ports cpl_ready]
set_input_delay  {*}$core_outside -max 550 $completion_in
set_input_delay  {*}$core_outside -min 0   $completion_in
set_output_delay {*}$core_outside -max 550 $completion_out
set_output_delay {*}$core_outside -min 0   $completion_out

# Core reset from the chip's reset synchronizer beside the clock pins
set_input_delay  {*}$core_outside -max 600 [get_ports rst_n]
set_input_delay  {*}$core_outside -min 0   [get_ports rst_n]

# ----------------------------------------------------------------------------
# Port budgets on reg_clk
# ----------------------------------------------------------------------------
# AXI4-Lite, north edge
set axil_in  [get_ports {axil_awvalid axil_awaddr axil_wvalid axil_wdata axil_wstrb axil_bready
                         axil_arvalid axil_araddr axil_rready}]
set axil_out [get_ports {axil_awready axil_wready axil_bvalid axil_bresp axil_arready axil_rvalid
                         axil_rdata axil_rresp}]
set_input_delay  {*}$reg_outside -max 800 $axil_in
set_input_delay  {*}$reg_outside -min 0   $axil_in
set_output_delay {*}$reg_outside -max 800 $axil_out
set_output_delay {*}$reg_outside -min 0   $axil_out

# Register reset
set_input_delay  {*}$reg_outside -max 800 [get_ports reg_rst_n]
set_input_delay  {*}$reg_outside -min 0   [get_ports reg_rst_n]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Chains 0 to 3 run on clk and chain 4 on reg_clk. Their ends are ordinary
# registers in this mode and take the budget of other ports on their clock.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay  {*}$core_outside -max 400 $core_scan_in
set_input_delay  {*}$core_outside -min 0   $core_scan_in
set_output_delay {*}$core_outside -max 400 $core_scan_out
set_output_delay {*}$core_outside -min 0   $core_scan_out
set_input_delay  {*}$reg_outside  -max 800 [get_ports {scan_in[4]}]
set_input_delay  {*}$reg_outside  -min 0   [get_ports {scan_in[4]}]
set_output_delay {*}$reg_outside  -max 800 [get_ports {scan_out[4]}]
set_output_delay {*}$reg_outside  -min 0   [get_ports {scan_out[4]}]
