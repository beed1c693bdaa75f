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

  // --------------------------------------------------------------------------
  // Sizes and codes
  // --------------------------------------------------------------------------
  localparam int PORTS          = 2;
  localparam int D              = DECODERS_PER_PORT;
  localparam int ROW_BITS       = 8;
  localparam int TABLE_ROW_BITS = 6;
  localparam int CREDITS        = 8;
  localparam int CREDIT_BITS    = 4;
  localparam int DECISION_BITS  = 2 + OPCODE_BITS + TAG_BITS + BINDING_BITS + LD_BITS + DPID_BITS + EGRESS_BITS;

  // Configuration accesses that travel down the pipeline in a grant bubble
  localparam logic [1:0] TABLE_NONE  = 2'd0;
  localparam logic [1:0] TABLE_READ  = 2'd1;
  localparam logic [1:0] TABLE_FETCH = 2'd2;
  localparam logic [1:0] TABLE_WRITE = 2'd3;

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Bank sweep after reset
  // --------------------------------------------------------------------------
  logic                    sweeping;
  logic                    open;
  logic [BINDING_BITS-1:0] sweep_index;

  assign sweeping = !init_done;
  assign open     = init_done || sweep_index == '1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done   <= 1'b0;
      sweep_index <= '0;
    end else begin
      init_done   <= open;
      sweep_index <= sweep_index + BINDING_BITS'(sweeping);
    end
  end

  // --------------------------------------------------------------------------
  // Rebind, commit and poll inputs
  // --------------------------------------------------------------------------
  logic                     rebind_valid;
  logic [1:0]               rebind_op;
  logic                     rebind_port;
  logic [BINDING_BITS-1:0]  rebind_binding;
  logic [CODEWORD_BITS-1:0] rebind_codeword;
  logic                     commit_now;
  logic                     poll_now;
  logic                     shadow_write;
  logic                     held_set;
  logic                     active_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rebind_valid <= 1'b0;
      commit_now   <= 1'b0;
      poll_now     <= 1'b0;
    end else begin
      rebind_valid <= rb_valid;
      commit_now   <= commit;
      poll_now     <= poll_bubble;
    end
  end

  always_ff @(posedge clk) begin
    rebind_op       <= rb_op;
    rebind_port     <= rb_port;
    rebind_binding  <= rb_binding;
    rebind_codeword <= rb_codeword;
  end

  assign shadow_write = rebind_valid && init_done && rebind_op == RB_WRITE_SHADOW;
  assign held_set     = rebind_valid && init_done && rebind_op == RB_SET_HELD;

  // Both ports flip together, so one bit serves both
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_bank <= 1'b0;
    end else if (commit_now) begin
      active_bank <= !active_bank;
    end
  end

  // --------------------------------------------------------------------------
  // Pipeline control signals
  // --------------------------------------------------------------------------
  logic [PORTS-1:0] grant;
  logic [PORTS-1:0] fail_port;
  logic [PORTS-1:0] pass_port;
  logic [PORTS-1:0] credit_ok;
  logic [PORTS-1:0] credit_return;
  logic [PORTS-1:0] blocked;

  // Configuration request in progress
  logic                     config_write;
  logic [CFG_ADDR_BITS-1:0] config_addr;
  logic [31:0]              config_wdata;
  logic                     config_act;
  logic                     op_ecc;
  logic                     op_decoder;
  logic                     op_interleave;
  logic                     op_table;
  logic                     op_error;
  logic                     config_table_start;

  // --------------------------------------------------------------------------
  // Request queues (cycle 1 into cycle 2)
  // --------------------------------------------------------------------------
  logic [PORTS-1:0]                  head_valid;
  logic [PORTS-1:0][ADDR_BITS-1:8]   head_addr;
  logic [PORTS-1:0][OPCODE_BITS-1:0] head_opcode;
  logic [PORTS-1:0][TAG_BITS-1:0]    head_tag;

  for (genvar p = 0; p < PORTS; p++) begin : g_request
    pbr_slice_request_queue u_request_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .open       (open),
      .req_valid  (req_valid[p]),
      .req_addr   (req_addr[p*ADDR_BITS+8 +: ADDR_BITS-8]),
      .req_opcode (req_opcode[p*OPCODE_BITS +: OPCODE_BITS]),
      .req_tag    (req_tag[p*TAG_BITS +: TAG_BITS]),
      .req_ready  (req_ready[p]),
      .grant      (grant[p]),
      .rewind     (fail_port[p]),
      .retire     (pass_port[p]),
      .head_valid (head_valid[p]),
      .head_addr  (head_addr[p]),
      .head_opcode(head_opcode[p]),
      .head_tag   (head_tag[p])
    );
  end

  // --------------------------------------------------------------------------
  // Decoders and residues (cycle 2)
  // --------------------------------------------------------------------------
  // Each port compares its own head request, so the grant only selects the
  // results and stays off the compare path.
  logic [PORTS-1:0][D-1:0]       write_base;
  logic [PORTS-1:0][D-1:0]       write_limit;
  logic [PORTS-1:0][D-1:0]       write_control;
  logic [PORTS-1:0][31:0]        decoder_read_data;
  logic [PORTS-1:0][D-1:0]       hit;
  logic [PORTS-1:0][D-1:0][3:0]  decoder_iw;
  logic [PORTS-1:0][D-1:0][2:0]  decoder_ig;
  logic [PORTS-1:0][9:0][1:0]    residue;

  for (genvar p = 0; p < PORTS; p++) begin : g_decode
    pbr_slice_decoders u_decoders (
      .clk          (clk),
      .scan_en      (scan_en),
      .clear        (sweeping),
      .write_base   (write_base[p]),
      .write_limit  (write_limit[p]),
      .write_control(write_control[p]),
      .write_data   (config_wdata),
      .read_decoder (config_addr[4 +: DECODER_BITS]),
      .read_register(config_addr[3:2]),
      .read_data    (decoder_read_data[p]),
      .range        (head_addr[p][ADDR_BITS-1:RANGE_LSB]),
      .hit          (hit[p]),
      .decoder_iw   (decoder_iw[p]),
      .decoder_ig   (decoder_ig[p])
    );

    pbr_slice_residue u_residue (
      .addr   (head_addr[p]),
      .residue(residue[p])
    );
  end

  // --------------------------------------------------------------------------
  // Grant (cycle 2)
  // --------------------------------------------------------------------------
  // The slot owner alternates every cycle, and a port that cannot use its
  // slot gives it to the other. A blocked port replays its head request in
  // its own slots and takes none of the other port's.
  logic             turn;
  logic [PORTS-1:0] eligible;
  logic             bubble;
  logic             config_bubble;
  logic             grant_any;
  logic             grant_port;
  logic             poll_pending;
  logic             poll_victim;
  logic             poll_take;

  for (genvar p = 0; p < PORTS; p++) begin : g_eligible
    assign eligible[p] = head_valid[p] && credit_ok[p] && (!blocked[p] || turn == 1'(p));
  end

  assign poll_take  = poll_pending && turn == poll_victim;
  assign bubble     = config_bubble || poll_take;
  assign grant[0]   = !bubble && eligible[0] && (!turn || !eligible[1]);
  assign grant[1]   = !bubble && eligible[1] && (turn || !eligible[0]);
  assign grant_any  = |grant;
  assign grant_port = grant[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn         <= 1'b0;
      poll_pending <= 1'b0;
      poll_victim  <= 1'b0;
    end else begin
      turn         <= !turn;
      poll_pending <= poll_now || (poll_pending && !poll_take);
      if (poll_take) begin
        poll_victim <= !poll_victim;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 3: first hit, way, interleave address
  // --------------------------------------------------------------------------
  logic                     stage3_valid;
  logic                     stage3_port;
  logic [D-1:0]             stage3_hit;
  logic [9:0][1:0]          stage3_residue;
  logic [18:8]              stage3_addr;
  logic [TAG_BITS-1:0]      stage3_tag;
  logic [OPCODE_BITS-1:0]   stage3_opcode;
  logic                     stage3_interleave;
  logic [1:0]               stage3_table;
  logic                     table_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid      <= 1'b0;
      stage3_interleave <= 1'b0;
      stage3_table      <= TABLE_NONE;
    end else begin
      stage3_valid      <= grant_any && !fail_port[grant_port];
      stage3_interleave <= config_act && op_interleave;
      stage3_table      <= config_table_start ? (config_write ? TABLE_FETCH : TABLE_READ) : (table_second ? TABLE_WRITE : TABLE_NONE);
    end
  end

  always_ff @(posedge clk) begin
    stage3_port    <= grant_port;
    stage3_hit     <= hit[grant_port];
    stage3_residue <= residue[grant_port];
    stage3_addr    <= grant_port ? head_addr[1][18:8] : head_addr[0][18:8];
    stage3_tag     <= head_tag[grant_port];
    stage3_opcode  <= head_opcode[grant_port];
  end

  logic                    stage3_any_hit;
  logic [DECODER_BITS-1:0] stage3_decoder;
  logic [3:0]              stage3_way;
  logic [ROW_BITS-1:0]     lookup_row;
  logic [ROW_BITS-1:0]     config_row;

  pbr_slice_way u_way (
    .hit       (stage3_hit),
    .decoder_iw(decoder_iw[stage3_port]),
    .decoder_ig(decoder_ig[stage3_port]),
    .addr      (stage3_addr),
    .residue   (stage3_residue),
    .any_hit   (stage3_any_hit),
    .decoder   (stage3_decoder),
    .way       (stage3_way)
  );

  assign lookup_row = ROW_BITS'({stage3_port, stage3_decoder, stage3_way[3:2]});
  assign config_row = ROW_BITS'({config_addr[9], config_addr[2 +: DECODER_BITS+2]});

  // Interleave SRAM
  logic                interleave_enable;
  logic                interleave_write;
  logic [ROW_BITS-1:0] interleave_addr;
  logic [31:0]         interleave_rdata;

  assign interleave_enable = stage3_interleave || (stage3_valid && stage3_any_hit);
  assign interleave_write  = stage3_interleave && config_write;
  assign interleave_addr   = stage3_interleave ? config_row : lookup_row;

  pbr_sram_sp #(
    .WORDS(256),
    .BITS (32)
  ) u_interleave (
    .clk   (clk),
    .enable(interleave_enable),
    .write (interleave_write),
    .addr  (interleave_addr),
    .wdata (config_wdata),
    .rdata (interleave_rdata)
  );

  // --------------------------------------------------------------------------
  // Cycle 4: slot select, binding bank address
  // --------------------------------------------------------------------------
  logic                     stage4_valid;
  logic                     stage4_port;
  logic                     stage4_hit;
  logic [1:0]               stage4_way;
  logic [TAG_BITS-1:0]      stage4_tag;
  logic [OPCODE_BITS-1:0]   stage4_opcode;
  logic                     stage4_interleave_read;
  logic [1:0]               stage4_table;
  logic [BINDING_BITS-1:0]  stage4_binding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid           <= 1'b0;
      stage4_interleave_read <= 1'b0;
      stage4_table           <= TABLE_NONE;
    end else begin
      stage4_valid           <= stage3_valid && !fail_port[stage3_port];
      stage4_interleave_read <= stage3_interleave && !config_write;
      stage4_table           <= stage3_table;
    end
  end

  always_ff @(posedge clk) begin
    stage4_port   <= stage3_port;
    stage4_hit    <= stage3_any_hit;
    stage4_way    <= stage3_way[1:0];
    stage4_tag    <= stage3_tag;
    stage4_opcode <= stage3_opcode;
  end

  assign stage4_binding = interleave_rdata[8*stage4_way +: 8];

  // Binding banks, one pair per port. Lookups read the active bank and the
  // rebind bus writes the other one, so the two never meet on a macro.
  logic [CODEWORD_BITS-1:0]                    bank_wdata;
  logic [2*PORTS-1:0][CODEWORD_BITS-1:0]       bank_rdata;

  assign bank_wdata = sweeping ? '0 : rebind_codeword;

  for (genvar p = 0; p < PORTS; p++) begin : g_port_banks
    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic                    lookup_read;
      logic                    rebind_write;
      logic                    bank_enable;
      logic                    bank_write;
      logic [BINDING_BITS-1:0] bank_addr;

      assign lookup_read  = stage4_valid && stage4_hit && stage4_port == 1'(p) && active_bank == 1'(b);
      assign rebind_write = shadow_write && rebind_port == 1'(p) && active_bank != 1'(b);
      assign bank_enable  = sweeping || lookup_read || rebind_write;
      assign bank_write   = sweeping || rebind_write;
      assign bank_addr    = sweeping ? sweep_index : ((active_bank == 1'(b)) ? stage4_binding : rebind_binding);

      pbr_sram_sp #(
        .WORDS(256),
        .BITS (CODEWORD_BITS)
      ) u_bank (
        .clk   (clk),
        .enable(bank_enable),
        .write (bank_write),
        .addr  (bank_addr),
        .wdata (bank_wdata),
        .rdata (bank_rdata[2*p+b])
      );
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 5: bank read, correction, held flag
  // --------------------------------------------------------------------------
  logic                     stage5_valid;
  logic                     stage5_port;
  logic                     stage5_hit;
  logic                     stage5_bank;
  logic [BINDING_BITS-1:0]  stage5_binding;
  logic [TAG_BITS-1:0]      stage5_tag;
  logic [OPCODE_BITS-1:0]   stage5_opcode;
  logic [1:0]               stage5_table;
  logic [2*PORTS-1:0]       stage5_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
      stage5_table <= TABLE_NONE;
    end else begin
      stage5_valid <= stage4_valid && !fail_port[stage4_port];
      stage5_table <= stage4_table;
    end
  end

  always_ff @(posedge clk) begin
    stage5_port    <= stage4_port;
    stage5_hit     <= stage4_hit;
    stage5_bank    <= active_bank;
    stage5_binding <= stage4_hit ? stage4_binding : '0;
    stage5_tag     <= stage4_tag;
    stage5_opcode  <= stage4_opcode;
  end

  // One-hot macro select, registered, so the read data meets a single
  // AND-OR. Macro 2p+b is bank b of port p.
  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 2*PORTS; macro++) begin
      stage5_select[macro] <= stage4_port == 1'(macro / 2) && active_bank == 1'(macro % 2);
    end
  end

  logic [CODEWORD_BITS-1:0]   stage5_codeword;
  logic [ENTRY_BITS-1:0]      stage5_entry;
  logic                       stage5_corrected;
  logic                       stage5_uncorrectable;
  logic                       stage5_held;
  logic [PORTS*256-1:0]       held;

  always_comb begin
    stage5_codeword = '0;
    for (int macro = 0; macro < 2*PORTS; macro++) begin
      stage5_codeword = stage5_codeword | ({CODEWORD_BITS{stage5_select[macro]}} & bank_rdata[macro]);
    end
  end

  pbr_secded_decode u_secded (
    .codeword     (stage5_codeword),
    .entry        (stage5_entry),
    .corrected    (stage5_corrected),
    .uncorrectable(stage5_uncorrectable)
  );

  // Flag of binding b of port p at bit 256p+b
  assign stage5_held = held[{stage5_port, stage5_binding}];

  // Held flags
  always_ff @(posedge clk) begin
    if (!rst_n || commit_now) begin
      held <= '0;
    end else if (held_set) begin
      held[{rebind_port, rebind_binding}] <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 6: checks, issue event, DPID table address
  // --------------------------------------------------------------------------
  logic                     stage6_valid;
  logic                     stage6_port;
  logic                     stage6_hit;
  logic                     stage6_bank;
  logic [BINDING_BITS-1:0]  stage6_binding;
  logic                     stage6_held;
  logic                     stage6_bound;
  logic [DPID_BITS-1:0]     stage6_dpid;
  logic [LD_BITS-1:0]       stage6_ld;
  logic                     stage6_corrected;
  logic                     stage6_uncorrectable;
  logic [TAG_BITS-1:0]      stage6_tag;
  logic [OPCODE_BITS-1:0]   stage6_opcode;
  logic [1:0]               stage6_table;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage6_valid <= 1'b0;
      stage6_table <= TABLE_NONE;
    end else begin
      stage6_valid <= stage5_valid && !fail_port[stage5_port];
      stage6_table <= stage5_table;
    end
  end

  always_ff @(posedge clk) begin
    stage6_port          <= stage5_port;
    stage6_hit           <= stage5_hit;
    stage6_bank          <= stage5_bank;
    stage6_binding       <= stage5_binding;
    stage6_held          <= stage5_held;
    stage6_bound         <= stage5_entry[ENTRY_BOUND];
    stage6_dpid          <= stage5_entry[ENTRY_DPID_LSB +: DPID_BITS];
    stage6_ld            <= stage5_entry[ENTRY_LD_LSB +: LD_BITS];
    stage6_corrected     <= stage5_corrected;
    stage6_uncorrectable <= stage5_uncorrectable;
    stage6_tag           <= stage5_tag;
    stage6_opcode        <= stage5_opcode;
  end

  // A request that saw a held flag, or whose bank was flipped by a commit
  // after it chose one, is replayed. Younger requests of its port are
  // dropped and its queue rewinds to it.
  logic       fail;
  logic       pass;
  logic       stage6_ok;
  logic [1:0] stage6_status;

  assign fail      = stage6_valid && stage6_hit && (stage6_held || stage6_bank != active_bank);
  assign pass      = stage6_valid && !fail;
  assign stage6_ok = stage6_hit && stage6_bound && !stage6_uncorrectable;

  always_comb begin
    if (!stage6_hit) begin
      stage6_status = STATUS_NO_HIT;
    end else if (stage6_uncorrectable) begin
      stage6_status = STATUS_ECC;
    end else if (!stage6_bound) begin
      stage6_status = STATUS_UNBOUND;
    end else begin
      stage6_status = STATUS_OK;
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_outcome
    assign fail_port[p] = fail && stage6_port == 1'(p);
    assign pass_port[p] = pass && stage6_port == 1'(p);
  end

  // Issue event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_valid <= 1'b0;
    end else begin
      iss_valid <= pass && stage6_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (pass && stage6_ok) begin
      iss_port    <= stage6_port;
      iss_binding <= stage6_binding;
    end
  end

  // DPID route table
  logic                      table_access;
  logic                      table_enable;
  logic                      table_write;
  logic [TABLE_ROW_BITS-1:0] table_addr;
  logic [255:0]              table_wdata;
  logic [255:0]              table_rdata;

  assign table_access = stage6_table != TABLE_NONE;
  assign table_enable = table_access || (stage6_valid && stage6_ok);
  assign table_write  = stage6_table == TABLE_WRITE;
  assign table_addr   = table_access ? config_addr[10:5] : stage6_dpid[DPID_BITS-1:6];

  // The row fetched one cycle earlier, with the written word replaced
  for (genvar w = 0; w < 8; w++) begin : g_merge
    assign table_wdata[32*w +: 32] = (config_addr[4:2] == 3'(w)) ? config_wdata : table_rdata[32*w +: 32];
  end

  pbr_sram_sp #(
    .WORDS(64),
    .BITS (256)
  ) u_route_table (
    .clk   (clk),
    .enable(table_enable),
    .write (table_write),
    .addr  (table_addr),
    .wdata (table_wdata),
    .rdata (table_rdata)
  );

  // --------------------------------------------------------------------------
  // Cycle 7: egress port, decision queue write
  // --------------------------------------------------------------------------
  logic                     stage7_valid;
  logic                     stage7_port;
  logic                     stage7_ok;
  logic [1:0]               stage7_status;
  logic [BINDING_BITS-1:0]  stage7_binding;
  logic [DPID_BITS-1:0]     stage7_dpid;
  logic [LD_BITS-1:0]       stage7_ld;
  logic [5:0]               stage7_nibble;
  logic [TAG_BITS-1:0]      stage7_tag;
  logic [OPCODE_BITS-1:0]   stage7_opcode;
  logic                     stage7_table_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage7_valid      <= 1'b0;
      stage7_table_read <= 1'b0;
    end else begin
      stage7_valid      <= pass;
      stage7_table_read <= stage6_table == TABLE_READ;
    end
  end

  always_ff @(posedge clk) begin
    stage7_port    <= stage6_port;
    stage7_ok      <= stage6_ok;
    stage7_status  <= stage6_status;
    stage7_binding <= stage6_binding;
    stage7_dpid    <= stage6_ok ? stage6_dpid : '0;
    stage7_ld      <= stage6_ok ? stage6_ld : '0;
    stage7_nibble  <= stage6_dpid[5:0];
    stage7_tag     <= stage6_tag;
    stage7_opcode  <= stage6_opcode;
  end

  logic [EGRESS_BITS-1:0]   stage7_egress;
  logic [DECISION_BITS-1:0] decision;

  assign stage7_egress = stage7_ok ? table_rdata[EGRESS_BITS*stage7_nibble +: EGRESS_BITS] : '0;
  assign decision      = {stage7_status, stage7_opcode, stage7_tag, stage7_binding, stage7_ld, stage7_dpid, stage7_egress};

  // --------------------------------------------------------------------------
  // Decision queues (cycle 8 at the output register)
  // --------------------------------------------------------------------------
  for (genvar p = 0; p < PORTS; p++) begin : g_decision
    logic [DECISION_BITS-1:0] decision_out;

    pbr_slice_decision_queue #(
      .WIDTH(DECISION_BITS)
    ) u_decision_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .push         (stage7_valid && stage7_port == 1'(p)),
      .push_data    (decision),
      .out_valid    (dec_valid[p]),
      .out_data     (decision_out),
      .out_ready    (dec_ready[p]),
      .credit_return(credit_return[p])
    );

    assign {dec_status[2*p +: 2],
            dec_opcode[p*OPCODE_BITS +: OPCODE_BITS],
            dec_tag[p*TAG_BITS +: TAG_BITS],
            dec_binding[p*BINDING_BITS +: BINDING_BITS],
            dec_ld[p*LD_BITS +: LD_BITS],
            dec_dpid[p*DPID_BITS +: DPID_BITS],
            dec_egress[p*EGRESS_BITS +: EGRESS_BITS]} = decision_out;
  end

  // --------------------------------------------------------------------------
  // Credits and blocked ports
  // --------------------------------------------------------------------------
  // A credit is taken at grant and comes back when the decision leaves the
  // output register, or at once when the lookup is dropped. Eight credits
  // cover the grant-to-return loop of eight cycles.
  for (genvar p = 0; p < PORTS; p++) begin : g_credit
    logic [CREDIT_BITS-1:0] credit;
    logic [CREDIT_BITS-1:0] credit_next;
    logic [2:0]             dropped;

    assign dropped = fail_port[p] ? 3'd1 + 3'(stage3_valid && stage3_port == 1'(p))
                                         + 3'(stage4_valid && stage4_port == 1'(p))
                                         + 3'(stage5_valid && stage5_port == 1'(p))
                                  : 3'd0;

    assign credit_next = credit
                       - CREDIT_BITS'(grant[p] && !fail_port[p])
                       + CREDIT_BITS'(dropped)
                       + CREDIT_BITS'(credit_return[p]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit       <= CREDIT_BITS'(CREDITS);
        credit_ok[p] <= 1'b1;
        blocked[p]   <= 1'b0;
      end else begin
        credit       <= credit_next;
        credit_ok[p] <= credit_next != '0;
        blocked[p]   <= fail_port[p] || (blocked[p] && !pass_port[p]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // ECC counters
  // --------------------------------------------------------------------------
  // One count for each decision, so a replayed lookup is counted once.
  logic [15:0] ecc_corrected;
  logic [15:0] ecc_uncorrectable;
  logic        ecc_clear;

  always_ff @(posedge clk) begin
    if (!rst_n || ecc_clear) begin
      ecc_corrected     <= '0;
      ecc_uncorrectable <= '0;
    end else begin
      if (pass && stage6_hit && stage6_corrected && ecc_corrected != '1) begin
        ecc_corrected <= ecc_corrected + 1'b1;
      end
      if (pass && stage6_hit && stage6_uncorrectable && ecc_uncorrectable != '1) begin
        ecc_uncorrectable <= ecc_uncorrectable + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Configuration capture and decode
  // --------------------------------------------------------------------------
  // The write data register is cleared by reset and not loaded while the
  // banks are swept, because it also clears the decoders in that time.
  logic config_decode;
  logic config_refused;
  logic config_accepted;
  logic is_ecc;
  logic is_decoder;
  logic is_interleave;
  logic is_table;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_decode <= 1'b0;
      config_act    <= 1'b0;
      config_wdata  <= '0;
    end else begin
      config_decode <= cfg_valid;
      config_act    <= config_decode;
      if (cfg_valid && init_done) begin
        config_wdata <= cfg_wdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      config_write   <= cfg_write;
      config_addr    <= cfg_addr;
      config_refused <= sweeping;
    end
  end

  assign config_accepted = config_addr[1:0] == 2'b00 && !config_refused;
  assign is_ecc          = config_addr[15:4] == 12'h006;
  assign is_decoder      = config_addr[15:12] == 4'h1 && config_addr[3:2] != 2'd3 && int'(config_addr[8:4]) < D;
  assign is_interleave   = config_addr[15:12] == 4'h2 && int'(config_addr[8:2]) < 4 * D;
  assign is_table        = config_addr[15:11] == 5'b01000;

  always_ff @(posedge clk) begin
    if (config_decode) begin
      op_ecc        <= config_accepted && is_ecc;
      op_decoder    <= config_accepted && is_decoder;
      op_interleave <= config_accepted && is_interleave;
      op_table      <= config_accepted && is_table;
      op_error      <= !(config_accepted && (is_ecc || is_decoder || is_interleave || is_table));
    end
  end

  // --------------------------------------------------------------------------
  // Configuration access
  // --------------------------------------------------------------------------
  // Interleave accesses take one grant bubble and reach the SRAM in cycle 3.
  // A DPID read takes one bubble, a DPID write two in a row: the first reads
  // the row in cycle 6 and the second writes it back merged one cycle later.
  logic        decoder_write;
  logic        finish_interleave_write;
  logic        finish_table_write;
  logic        config_finish;
  logic [31:0] config_result;

  assign config_table_start = config_act && op_table;
  assign config_bubble      = (config_act && (op_interleave || op_table)) || table_second;
  assign decoder_write      = config_act && op_decoder && config_write;
  assign ecc_clear          = config_act && op_ecc && config_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_second <= 1'b0;
    end else begin
      table_second <= config_table_start && config_write;
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_decoder_write
    for (genvar d = 0; d < D; d++) begin : g_strobe
      logic selected;

      assign selected              = decoder_write && config_addr[9] == 1'(p) && config_addr[8:4] == 5'(d);
      assign write_base[p][d]      = selected && config_addr[3:2] == 2'd0;
      assign write_limit[p][d]     = selected && config_addr[3:2] == 2'd1;
      assign write_control[p][d]   = selected && config_addr[3:2] == 2'd2;
    end
  end

  assign finish_interleave_write = stage3_interleave && config_write;
  assign finish_table_write      = stage6_table == TABLE_WRITE;
  assign config_finish           = (config_act && (op_ecc || op_decoder || op_error))
                                || finish_interleave_write
                                || stage4_interleave_read
                                || finish_table_write
                                || stage7_table_read;

  always_comb begin
    if (config_act && op_ecc && !config_write) begin
      config_result = {ecc_uncorrectable, ecc_corrected};
    end else if (config_act && op_decoder && !config_write) begin
      config_result = decoder_read_data[config_addr[9]];
    end else if (stage4_interleave_read) begin
      config_result = interleave_rdata;
    end else if (stage7_table_read) begin
      config_result = table_rdata[32*config_addr[4:2] +: 32];
    end else begin
      config_result = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_done  <= 1'b0;
      cfg_error <= 1'b0;
    end else begin
      cfg_done <= config_finish;
      if (config_finish) begin
        cfg_error <= config_act && op_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (config_finish) begin
      cfg_rdata <= config_result;
    end
  end

endmodule
