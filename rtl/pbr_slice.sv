// ============================================================================
// pbr_slice.sv : lookup slice for two host ports
// ============================================================================

module pbr_slice
  import pbr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Scan
  input  logic                          scan_en,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out,

  // Requests, west edge
  input  logic [1:0]                    req_valid,
  input  logic [2*ADDR_BITS-1:0]        req_addr,
  input  logic [2*OPCODE_BITS-1:0]      req_opcode,
  input  logic [2*TAG_BITS-1:0]         req_tag,
  output logic [1:0]                    req_ready,

  // Decisions, east edge
  output logic [1:0]                    dec_valid,
  output logic [2*EGRESS_BITS-1:0]      dec_egress,
  output logic [2*DPID_BITS-1:0]        dec_dpid,
  output logic [2*LD_BITS-1:0]          dec_ld,
  output logic [2*BINDING_BITS-1:0]     dec_binding,
  output logic [2*TAG_BITS-1:0]         dec_tag,
  output logic [2*OPCODE_BITS-1:0]      dec_opcode,
  output logic [3:0]                    dec_status,
  input  logic [1:0]                    dec_ready,

  // Configuration, south edge
  input  logic                          cfg_valid,
  input  logic                          cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]      cfg_addr,
  input  logic [31:0]                   cfg_wdata,
  output logic                          cfg_done,
  output logic [31:0]                   cfg_rdata,
  output logic                          cfg_error,

  // Rebind, south edge
  input  logic                          rb_valid,
  input  logic [1:0]                    rb_op,
  input  logic                          rb_port,
  input  logic [BINDING_BITS-1:0]       rb_binding,
  input  logic [CODEWORD_BITS-1:0]      rb_codeword,
  input  logic                          commit,
  input  logic                          poll_bubble,
  output logic                          iss_valid,
  output logic                          iss_port,
  output logic [BINDING_BITS-1:0]       iss_binding,
  output logic                          init_done
);

endmodule
