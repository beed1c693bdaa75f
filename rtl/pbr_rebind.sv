// ============================================================================
// pbr_rebind.sv : rebind controller with issue and completion counters
// ============================================================================

module pbr_rebind
  import pbr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Scan
  input  logic                          scan_en,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out,

  // Issue events from the slices, north edge
  input  logic [SLICES-1:0]             iss_valid,
  input  logic [SLICES-1:0]             iss_port,
  input  logic [SLICES*BINDING_BITS-1:0] iss_binding,

  // Completion reports, south edge
  input  logic [EGRESS_PORTS-1:0]       cpl_valid,
  input  logic [EGRESS_PORTS*3-1:0]     cpl_host,
  input  logic [EGRESS_PORTS*BINDING_BITS-1:0] cpl_binding,
  output logic [EGRESS_PORTS-1:0]       cpl_ready,

  // Host port flow control, north edge
  output logic [HOST_PORTS-1:0]         host_stop,

  // Configuration, north edge
  input  logic                          cfg_valid,
  input  logic                          cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]      cfg_addr,
  input  logic [31:0]                   cfg_wdata,
  output logic                          cfg_done,
  output logic [31:0]                   cfg_rdata,
  output logic                          cfg_error,

  // Rebind bus to the slices, north edge
  output logic [SLICES-1:0]             rb_valid,
  output logic [1:0]                    rb_op,
  output logic                          rb_port,
  output logic [BINDING_BITS-1:0]       rb_binding,
  output logic [CODEWORD_BITS-1:0]      rb_codeword,
  output logic                          commit,
  output logic [SLICES-1:0]             poll_bubble,
  output logic                          init_done
);

endmodule
