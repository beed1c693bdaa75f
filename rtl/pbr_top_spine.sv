// ============================================================================
// pbr_top_spine.sv : register stages between controller and one slice
// ============================================================================

module pbr_top_spine
  import pbr_pkg::*;
#(
  parameter int STAGES = SPINE_STAGES
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // Controller to slice
  input  logic                     rb_valid_in,
  input  logic [1:0]               rb_op_in,
  input  logic                     rb_port_in,
  input  logic [BINDING_BITS-1:0]  rb_binding_in,
  input  logic [CODEWORD_BITS-1:0] rb_codeword_in,
  input  logic                     commit_in,
  input  logic                     poll_bubble_in,
  output logic                     rb_valid_out,
  output logic [1:0]               rb_op_out,
  output logic                     rb_port_out,
  output logic [BINDING_BITS-1:0]  rb_binding_out,
  output logic [CODEWORD_BITS-1:0] rb_codeword_out,
  output logic                     commit_out,
  output logic                     poll_bubble_out,

  // Slice to controller
  input  logic                     iss_valid_in,
  input  logic                     iss_port_in,
  input  logic [BINDING_BITS-1:0]  iss_binding_in,
  output logic                     iss_valid_out,
  output logic                     iss_port_out,
  output logic [BINDING_BITS-1:0]  iss_binding_out
);

  localparam int STROBE_BITS = 3;
  localparam int FIELD_BITS  = 2 + 1 + BINDING_BITS + CODEWORD_BITS;
  localparam int ISSUE_BITS  = 1 + BINDING_BITS;

  logic [STROBE_BITS-1:0] strobe [STAGES+1];
  logic [FIELD_BITS-1:0]  field  [STAGES+1];
  logic                   issue_valid [STAGES+1];
  logic [ISSUE_BITS-1:0]  issue  [STAGES+1];

  // --------------------------------------------------------------------------
  // Stage inputs
  // --------------------------------------------------------------------------
  assign strobe[0]      = {rb_valid_in, commit_in, poll_bubble_in};
  assign field[0]       = {rb_op_in, rb_port_in, rb_binding_in, rb_codeword_in};
  assign issue_valid[0] = iss_valid_in;
  assign issue[0]       = {iss_port_in, iss_binding_in};

  // --------------------------------------------------------------------------
  // Stages
  // --------------------------------------------------------------------------
  // Only the strobes are reset. A strobe left in a stage would reach a slice
  // or the controller as a fresh operation after the reset.
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic [STROBE_BITS-1:0] strobe_q;
    logic [FIELD_BITS-1:0]  field_q;
    logic                   issue_valid_q;
    logic [ISSUE_BITS-1:0]  issue_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        strobe_q      <= '0;
        issue_valid_q <= 1'b0;
      end else begin
        strobe_q      <= strobe[stage];
        issue_valid_q <= issue_valid[stage];
      end
    end

    always_ff @(posedge clk) begin
      field_q <= field[stage];
      issue_q <= issue[stage];
    end

    assign strobe[stage+1]      = strobe_q;
    assign field[stage+1]       = field_q;
    assign issue_valid[stage+1] = issue_valid_q;
    assign issue[stage+1]       = issue_q;
  end

  // --------------------------------------------------------------------------
  // Stage outputs
  // --------------------------------------------------------------------------
  assign {rb_valid_out, commit_out, poll_bubble_out}                    = strobe[STAGES];
  assign {rb_op_out, rb_port_out, rb_binding_out, rb_codeword_out}      = field[STAGES];
  assign iss_valid_out                                                  = issue_valid[STAGES];
  assign {iss_port_out, iss_binding_out}                                = issue[STAGES];

endmodule
