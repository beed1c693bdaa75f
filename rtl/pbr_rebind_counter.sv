// ============================================================================
// pbr_rebind_counter.sv : counter macro with read-modify-write pipeline
// ============================================================================

module pbr_rebind_counter #(
  parameter int ADD_BITS = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Sweep after reset
  input  logic                  clear,
  input  logic [5:0]            clear_row,

  // Update in stage A
  input  logic                  update_valid,
  input  logic                  update_poll,
  input  logic [5:0]            update_row,
  input  logic [2:0]            update_byte,
  input  logic [8*ADD_BITS-1:0] update_add,

  // Poll answer
  output logic                  poll_done,
  output logic [7:0]            poll_count
);

  // --------------------------------------------------------------------------
  // Stage B registers
  // --------------------------------------------------------------------------
  logic                  b_valid;
  logic                  b_poll;
  logic                  b_forward;
  logic [5:0]            b_row;
  logic [2:0]            b_byte;
  logic [8*ADD_BITS-1:0] b_add;

  logic [63:0] read_data;
  logic [63:0] last_row;
  logic [63:0] row_value;
  logic [63:0] row_sum;
  logic [63:0] byte_mask;

  // The macro returns undefined data when stage B writes the row that stage A
  // reads, so the compare is made here and stage B takes the written row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    b_poll    <= update_poll;
    b_forward <= update_valid & b_valid & (update_row == b_row);
    b_row     <= update_row;
    b_byte    <= update_byte;
    b_add     <= update_add;
  end

  // --------------------------------------------------------------------------
  // Stage B: forward, add, write
  // --------------------------------------------------------------------------
  assign row_value = b_forward ? last_row : read_data;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      row_sum[8*k +: 8]   = row_value[8*k +: 8] + 8'(b_add[ADD_BITS*k +: ADD_BITS]);
      byte_mask[8*k +: 8] = {8{|b_add[ADD_BITS*k +: ADD_BITS]}};
    end
  end

  pbr_regfile_2p u_counts (
    .clk         (clk),
    .read_enable (update_valid),
    .read_addr   (update_row),
    .read_data   (read_data),
    .write_enable(clear | (b_valid & |b_add)),
    .write_addr  (clear ? clear_row : b_row),
    .write_data  (clear ? 64'd0 : row_sum),
    .write_mask  (clear ? {64{1'b1}} : byte_mask)
  );

  // Last row, the forward source
  logic last_clk;

  pbr_clock_gate u_last_gate (
    .clk        (clk),
    .enable     (b_valid),
    .test_enable(scan_en),
    .gated_clk  (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_row <= row_sum;
  end

  // --------------------------------------------------------------------------
  // Poll answer
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      poll_done <= 1'b0;
    end else begin
      poll_done <= b_valid & b_poll;
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid & b_poll) begin
      poll_count <= row_sum[8*b_byte +: 8];
    end
  end

endmodule
