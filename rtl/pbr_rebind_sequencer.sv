// ============================================================================
// pbr_rebind_sequencer.sv : rebind batch sequencer and staging memory
// ============================================================================

module pbr_rebind_sequencer
  import pbr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Batch start and settings
  input  logic                     start,
  input  logic [8:0]               batch_count,
  input  logic [13:0]              ecc_inject,
  output logic                     busy,
  output logic [2:0]               phase,
  output logic [15:0]              batches,
  output logic                     batch_end,

  // Staging access while idle
  input  logic                     stage_enable,
  input  logic                     stage_write,
  input  logic [7:0]               stage_addr,
  input  logic [63:0]              stage_wdata,
  output logic [63:0]              stage_rdata,

  // Drain polls
  output logic [1:0]               poll_slice,
  output logic [5:0]               poll_row,
  output logic [2:0]               poll_byte,
  output logic                     poll_issue_want,
  output logic                     poll_complete_want,
  input  logic                     poll_issue_taken,
  input  logic                     poll_complete_taken,
  input  logic                     issue_done,
  input  logic [7:0]               issue_count,
  input  logic                     complete_done,
  input  logic [7:0]               complete_count,
  output logic [SLICES-1:0]        poll_bubble,

  // Rebind bus
  output logic [SLICES-1:0]        rb_valid,
  output logic [1:0]               rb_op,
  output logic                     rb_port,
  output logic [BINDING_BITS-1:0]  rb_binding,
  output logic [CODEWORD_BITS-1:0] rb_codeword,
  output logic                     commit
);

  // First poll read no earlier than this many cycles after the last hold
  // leaves: spine and slice input register out, the slice pipeline through
  // its issue register, spine back and the controller input register.
  localparam int WAIT_CYCLES = 2 * SPINE_STAGES + 8;

  typedef enum logic [2:0] {
    PHASE_IDLE    = 3'd0,
    PHASE_STAGE   = 3'd1,
    PHASE_HOLD    = 3'd2,
    PHASE_WAIT    = 3'd3,
    PHASE_DRAIN   = 3'd4,
    PHASE_COMMIT  = 3'd5,
    PHASE_CATCHUP = 3'd6
  } phase_t;

  typedef enum logic [1:0] {
    DRAIN_READ = 2'd0,
    DRAIN_LOAD = 2'd1,
    DRAIN_POLL = 2'd2
  } drain_t;

  phase_t     phase_q;
  drain_t     drain_q;
  logic [7:0] index;
  logic [7:0] last_index;
  logic [3:0] timer;
  logic       streaming;
  logic       last_record;

  assign last_index  = 8'(batch_count - 9'd1);
  assign last_record = index == last_index;
  assign streaming   = (phase_q == PHASE_STAGE) | (phase_q == PHASE_HOLD)
                     | ((phase_q == PHASE_CATCHUP) & (timer == 4'd0));

  // --------------------------------------------------------------------------
  // Staging memory, record = {host, binding, entry}
  // --------------------------------------------------------------------------
  logic       read_record;
  logic [7:0] sram_addr;

  assign read_record = streaming | ((phase_q == PHASE_DRAIN) & (drain_q == DRAIN_READ));
  assign sram_addr   = busy ? index : stage_addr;

  pbr_sram_sp #(
    .WORDS(256),
    .BITS (64)
  ) u_staging (
    .clk  (clk),
    .enable(busy ? read_record : stage_enable),
    .write(~busy & stage_write),
    .addr (sram_addr),
    .wdata(stage_wdata),
    .rdata(stage_rdata)
  );

  // --------------------------------------------------------------------------
  // Phases
  // --------------------------------------------------------------------------
  logic equal;
  logic got_issue;
  logic got_complete;
  logic [7:0] issue_seen;
  logic [7:0] complete_seen;

  assign equal = issue_seen == complete_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q   <= PHASE_IDLE;
      drain_q   <= DRAIN_READ;
      index     <= '0;
      timer     <= '0;
      batches   <= '0;
      batch_end <= 1'b0;
      commit    <= 1'b0;
    end else begin
      batch_end <= 1'b0;
      commit    <= 1'b0;
      case (phase_q)
        PHASE_IDLE: begin
          if (start) begin
            phase_q <= PHASE_STAGE;
            index   <= '0;
          end
        end

        PHASE_STAGE: begin
          if (last_record) begin
            phase_q <= PHASE_HOLD;
            index   <= '0;
          end else begin
            index <= index + 8'd1;
          end
        end

        PHASE_HOLD: begin
          if (last_record) begin
            phase_q <= PHASE_WAIT;
            index   <= '0;
            timer   <= 4'(WAIT_CYCLES - 1);
          end else begin
            index <= index + 8'd1;
          end
        end

        PHASE_WAIT: begin
          if (timer == 4'd0) begin
            phase_q <= PHASE_DRAIN;
            drain_q <= DRAIN_READ;
          end else begin
            timer <= timer - 4'd1;
          end
        end

        PHASE_DRAIN: begin
          case (drain_q)
            DRAIN_READ: drain_q <= DRAIN_LOAD;
            DRAIN_LOAD: drain_q <= DRAIN_POLL;
            default: begin
              if (got_issue & got_complete & equal) begin
                if (last_record) begin
                  phase_q <= PHASE_COMMIT;
                end else begin
                  index   <= index + 8'd1;
                  drain_q <= DRAIN_READ;
                end
              end
            end
          endcase
        end

        PHASE_COMMIT: begin
          commit  <= 1'b1;
          batches <= batches + 16'd1;
          phase_q <= PHASE_CATCHUP;
          index   <= '0;
        end

        default: begin
          // Catch-up, then two cycles for the last record to leave
          if (timer != 4'd0) begin
            timer <= timer - 4'd1;
            if (timer == 4'd1) begin
              phase_q   <= PHASE_IDLE;
              batch_end <= 1'b1;
            end
          end else if (last_record) begin
            timer <= 4'd2;
          end else begin
            index <= index + 8'd1;
          end
        end
      endcase
    end
  end

  assign busy  = phase_q != PHASE_IDLE;
  assign phase = phase_q;

  // --------------------------------------------------------------------------
  // Record pipeline: staging read, record register, rebind bus
  // --------------------------------------------------------------------------
  logic        read_valid;
  logic [1:0]  read_op;
  logic        record_valid;
  logic [1:0]  record_op;
  logic [37:0] record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      read_valid   <= streaming;
      record_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_op   <= (phase_q == PHASE_HOLD) ? RB_SET_HELD : RB_WRITE_SHADOW;
    record_op <= read_op;
  end

  logic record_clk;
  logic record_load;

  assign record_load = read_valid | (busy & (drain_q == DRAIN_LOAD) & (phase_q == PHASE_DRAIN));

  pbr_clock_gate u_record_gate (
    .clk        (clk),
    .enable     (record_load),
    .test_enable(scan_en),
    .gated_clk  (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record <= stage_rdata[37:0];
  end

  // Code word with the injected bit errors of this batch
  logic [CODEWORD_BITS-1:0] codeword;
  logic [CODEWORD_BITS-1:0] inject_mask;

  pbr_secded_encode u_encode (
    .entry   (record[ENTRY_BITS-1:0]),
    .codeword(codeword)
  );

  always_comb begin
    for (int i = 0; i < CODEWORD_BITS; i++) begin
      inject_mask[i] = (ecc_inject[6] & (ecc_inject[5:0] == 6'(i)))
                     | (ecc_inject[13] & (ecc_inject[12:7] == 6'(i)));
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        rb_valid[s] <= 1'b0;
      end else begin
        rb_valid[s] <= record_valid & (record[37:36] == 2'(s));
      end
    end
  end

  logic bus_clk;

  pbr_clock_gate u_bus_gate (
    .clk        (clk),
    .enable     (record_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    if (!rst_n) begin
      rb_op       <= '0;
      rb_port     <= 1'b0;
      rb_binding  <= '0;
      rb_codeword <= '0;
    end else begin
      rb_op       <= record_op;
      rb_port     <= record[35];
      rb_binding  <= record[34:27];
      rb_codeword <= (record_op == RB_WRITE_SHADOW) ? codeword ^ inject_mask : codeword;
    end
  end

  // --------------------------------------------------------------------------
  // Drain polls
  // --------------------------------------------------------------------------
  logic poll_start;

  assign poll_start = (phase_q == PHASE_DRAIN)
                    & ((drain_q == DRAIN_LOAD) | ((drain_q == DRAIN_POLL) & got_issue & got_complete & ~equal));

  assign poll_slice = record[37:36];
  assign poll_row   = {record[35], record[34:30]};
  assign poll_byte  = record[29:27];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      poll_issue_want    <= 1'b0;
      poll_complete_want <= 1'b0;
      got_issue          <= 1'b0;
      got_complete       <= 1'b0;
    end else if (poll_start) begin
      poll_issue_want    <= 1'b1;
      poll_complete_want <= 1'b1;
      got_issue          <= 1'b0;
      got_complete       <= 1'b0;
    end else begin
      poll_issue_want    <= poll_issue_want & ~poll_issue_taken;
      poll_complete_want <= poll_complete_want & ~poll_complete_taken;
      got_issue          <= got_issue | issue_done;
      got_complete       <= got_complete | complete_done;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_done) begin
      issue_seen <= issue_count;
    end
    if (complete_done) begin
      complete_seen <= complete_count;
    end
  end

  // Bubble request after 16 cycles without an idle issue slot, then every 32
  logic [4:0] patience;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      patience <= '0;
    end else if (!poll_issue_want | poll_issue_taken) begin
      patience <= '0;
    end else begin
      patience <= patience + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        poll_bubble[s] <= 1'b0;
      end else begin
        poll_bubble[s] <= poll_issue_want & ~poll_issue_taken & (patience == 5'd15)
                        & (poll_slice == 2'(s));
      end
    end
  end

endmodule
