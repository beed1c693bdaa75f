// ============================================================================
// pbr_slice_request_queue.sv : request queue of one host port
// ============================================================================

// An entry is read at grant and stays until its lookup passes the checks
// (retire), so a rewind can return the read pointer to the oldest entry.
// The head register holds the entry at the read pointer, and takes an
// incoming request directly when the queue runs empty, so a request captured
// in one cycle is granted in the next.
module pbr_slice_request_queue
  import pbr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Requests
  input  logic                   open,
  input  logic                   req_valid,
  input  logic [ADDR_BITS-1:8]   req_addr,
  input  logic [OPCODE_BITS-1:0] req_opcode,
  input  logic [TAG_BITS-1:0]    req_tag,
  output logic                   req_ready,

  // Pipeline
  input  logic                   grant,
  input  logic                   rewind,
  input  logic                   retire,
  output logic                   head_valid,
  output logic [ADDR_BITS-1:8]   head_addr,
  output logic [OPCODE_BITS-1:0] head_opcode,
  output logic [TAG_BITS-1:0]    head_tag
);

  localparam int DEPTH        = 8;
  localparam int INDEX_BITS   = 3;
  localparam int REQUEST_BITS = ADDR_BITS - 8 + OPCODE_BITS + TAG_BITS;

  logic                                push;
  logic [REQUEST_BITS-1:0]             incoming;
  logic [DEPTH-1:0][REQUEST_BITS-1:0]  entry;
  logic [REQUEST_BITS-1:0]             head;
  logic [REQUEST_BITS-1:0]             head_next;

  logic [INDEX_BITS:0]                 write_pointer;
  logic [INDEX_BITS:0]                 read_pointer;
  logic [INDEX_BITS:0]                 free_pointer;
  logic [INDEX_BITS:0]                 read_pointer_next;
  logic [INDEX_BITS:0]                 free_pointer_next;
  logic [INDEX_BITS:0]                 occupancy_bound;

  assign push     = req_valid && req_ready;
  assign incoming = {req_addr, req_opcode, req_tag};

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                    entry_clk;
    logic [REQUEST_BITS-1:0] value;

    pbr_clock_gate u_gate (
      .clk        (clk),
      .enable     (push && write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(i)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= incoming;
    end

    assign entry[i] = value;
  end

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------
  assign read_pointer_next = rewind ? free_pointer : read_pointer + (INDEX_BITS+1)'(grant);
  assign free_pointer_next = free_pointer + (INDEX_BITS+1)'(retire);

  // Ready counts a transfer in every cycle in which it is high, so it never
  // needs the valid input and still allows one transfer per cycle.
  assign occupancy_bound = write_pointer + (INDEX_BITS+1)'(req_ready) - free_pointer_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      free_pointer  <= '0;
      req_ready     <= 1'b0;
    end else begin
      write_pointer <= write_pointer + (INDEX_BITS+1)'(push);
      read_pointer  <= read_pointer_next;
      free_pointer  <= free_pointer_next;
      req_ready     <= open && !occupancy_bound[INDEX_BITS];
    end
  end

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------
  // When the read pointer meets the write pointer, the head takes the input,
  // which is the entry written in this cycle if there is one.
  assign head_next = (read_pointer_next == write_pointer) ? incoming : entry[read_pointer_next[INDEX_BITS-1:0]];

  always_ff @(posedge clk) begin
    head <= head_next;
  end

  assign head_valid = read_pointer != write_pointer;
  assign {head_addr, head_opcode, head_tag} = head;

endmodule
