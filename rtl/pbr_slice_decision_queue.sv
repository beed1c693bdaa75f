// ============================================================================
// pbr_slice_decision_queue.sv : decision queue of one host port
// ============================================================================

// The output register is the head of the queue, with seven entries behind
// it. A decision goes straight into the output register when nothing waits
// ahead of it. The slice grants a lookup only against a credit, so a push
// always finds room.
module pbr_slice_decision_queue #(
  parameter int WIDTH = 47
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic             credit_return
);

  localparam int BACKLOG    = 7;
  localparam int INDEX_BITS = 3;

  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    return (index == INDEX_BITS'(BACKLOG - 1)) ? '0 : index + 1'b1;
  endfunction

  logic                            advance;
  logic                            refill;
  logic                            store;
  logic                            load;
  logic [INDEX_BITS-1:0]           head_index;
  logic [INDEX_BITS-1:0]           tail_index;
  logic [INDEX_BITS-1:0]           count;
  logic [BACKLOG-1:0][WIDTH-1:0]   backlog;
  logic                            output_clk;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  assign advance = !out_valid || out_ready;
  assign refill  = advance && count != '0;
  assign store   = push && !(advance && count == '0);
  assign load    = advance && (count != '0 || push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid     <= 1'b0;
      head_index    <= '0;
      tail_index    <= '0;
      count         <= '0;
      credit_return <= 1'b0;
    end else begin
      if (advance) begin
        out_valid <= count != '0 || push;
      end
      if (refill) begin
        head_index <= next_index(head_index);
      end
      if (store) begin
        tail_index <= next_index(tail_index);
      end
      count         <= count + INDEX_BITS'(store) - INDEX_BITS'(refill);
      credit_return <= out_valid && out_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Backlog entries
  // --------------------------------------------------------------------------
  for (genvar i = 0; i < BACKLOG; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    pbr_clock_gate u_gate (
      .clk        (clk),
      .enable     (store && tail_index == INDEX_BITS'(i)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign backlog[i] = value;
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  pbr_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_data <= (count != '0) ? backlog[head_index] : push_data;
  end

endmodule
