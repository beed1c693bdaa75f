// ============================================================================
// pbr_tb.sv : self-checking top-level testbench of pbr_top
// ============================================================================

module pbr_tb;

  import pbr_ref_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int     PORTS       = 8;
  localparam int     EGRESS      = 16;
  localparam int     DECODERS    = pbr_pkg::DECODERS_PER_PORT;
  localparam int     SLICES      = 4;
  localparam int     BINDINGS    = 256;
  localparam int     SLOTS       = 16 * DECODERS;
  localparam int     CHANGES     = 8;
  localparam int     AXI_TIMEOUT = 4000;
  localparam longint NEVER       = 64'h3fff_ffff_ffff_ffff;
  localparam int     PAST_LIMIT  = 12;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic                 clk;
  logic                 reg_clk;
  logic                 rst_n;
  logic                 reg_rst_n;

  logic [PORTS-1:0]     host_valid;
  logic [PORTS*52-1:0]  host_addr;
  logic [PORTS*5-1:0]   host_opcode;
  logic [PORTS*12-1:0]  host_tag;
  logic [PORTS-1:0]     host_ready;

  logic [PORTS-1:0]     dec_valid;
  logic [PORTS*4-1:0]   dec_egress;
  logic [PORTS*12-1:0]  dec_dpid;
  logic [PORTS*4-1:0]   dec_ld;
  logic [PORTS*8-1:0]   dec_binding;
  logic [PORTS*12-1:0]  dec_tag;
  logic [PORTS*5-1:0]   dec_opcode;
  logic [PORTS*2-1:0]   dec_status;
  logic [PORTS-1:0]     dec_ready;

  logic [EGRESS-1:0]    cpl_valid;
  logic [EGRESS*3-1:0]  cpl_host;
  logic [EGRESS*8-1:0]  cpl_binding;
  logic [EGRESS-1:0]    cpl_ready;

  logic                 axil_awvalid;
  logic                 axil_awready;
  logic [15:0]          axil_awaddr;
  logic                 axil_wvalid;
  logic                 axil_wready;
  logic [31:0]          axil_wdata;
  logic [3:0]           axil_wstrb;
  logic                 axil_bvalid;
  logic                 axil_bready;
  logic [1:0]           axil_bresp;
  logic                 axil_arvalid;
  logic                 axil_arready;
  logic [15:0]          axil_araddr;
  logic                 axil_rvalid;
  logic                 axil_rready;
  logic [31:0]          axil_rdata;
  logic [1:0]           axil_rresp;

  logic                 scan_en;
  logic [4:0]           scan_in;
  logic [4:0]           scan_out;

  pbr_top dut (
    .clk          (clk),
    .reg_clk      (reg_clk),
    .rst_n        (rst_n),
    .reg_rst_n    (reg_rst_n),
    .host_valid   (host_valid),
    .host_addr    (host_addr),
    .host_opcode  (host_opcode),
    .host_tag     (host_tag),
    .host_ready   (host_ready),
    .dec_valid    (dec_valid),
    .dec_egress   (dec_egress),
    .dec_dpid     (dec_dpid),
    .dec_ld       (dec_ld),
    .dec_binding  (dec_binding),
    .dec_tag      (dec_tag),
    .dec_opcode   (dec_opcode),
    .dec_status   (dec_status),
    .dec_ready    (dec_ready),
    .cpl_valid    (cpl_valid),
    .cpl_host     (cpl_host),
    .cpl_binding  (cpl_binding),
    .cpl_ready    (cpl_ready),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================
  typedef struct packed {
    logic [51:0] addr;
    logic [4:0]  opcode;
    logic [11:0] tag;
    longint      accept_cycle;
    logic        probe;
  } request_t;

  typedef struct packed {
    logic [2:0] host;
    logic [7:0] binding;
    longint     due_cycle;
    logic       old_batch;
    logic       bogus;
  } report_t;

  typedef struct packed {
    logic [1:0]  status;
    logic [3:0]  egress;
    logic [11:0] dpid;
    logic [3:0]  ld;
    logic [7:0]  binding;
    logic        corrected;
    logic        uncorrectable;
    logic        decoder_old;
    logic        slot_old;
    logic        entry_old;
    logic        entry_choice;
    logic        route_old;
    logic        route_choice;
  } candidate_t;

  typedef struct packed {
    longint     accept_cycle;
    longint     decision_cycle;
    logic [1:0] status;
    logic [11:0] dpid;
    logic       entry_new;
  } probe_t;

  candidate_t found [32];
  int          found_slot_change;
  int          found_decoder_change;

  string   test_name;
  int      seed;
  int      egress_streams;
  string   egress_text;
  real     period_ns;

  longint  cycle = 0;
  longint  max_cycles;
  bit      failed;
  bit      bench_armed;

  // --------------------------------------------------------------------------
  // Reference model of the programmed state
  // --------------------------------------------------------------------------
  logic [23:0] model_base      [PORTS][DECODERS];
  logic [23:0] model_limit     [PORTS][DECODERS];
  logic        model_enable    [PORTS][DECODERS];
  logic [3:0]  model_mode      [PORTS][DECODERS];
  logic [2:0]  model_gran      [PORTS][DECODERS];
  logic [7:0]  model_slot      [PORTS][SLOTS];
  logic [33:0] model_codeword  [PORTS][BINDINGS];
  logic [3:0]  model_route     [4096];
  bit          model_route_set [4096];
  logic [14:0] model_ecc_inject;
  logic [15:0] model_dec_error;
  int          model_dropped;
  int          model_corrected     [SLICES];
  int          model_uncorrectable [SLICES];
  bit          model_ecc_uncertain [SLICES];
  int          model_batches;
  logic [26:0] model_stage_entry [256];
  logic [15:0] model_stage_key   [256];

  // Table writes in flight: the old row or word stays possible until the response
  bit          change_live     [CHANGES];
  int          change_kind     [CHANGES];
  int          change_port     [CHANGES];
  int          change_index    [CHANGES];
  logic [31:0] change_old      [CHANGES];
  longint      change_response [CHANGES];
  bit [7:0]    change_seen_new [CHANGES];

  // Rebind batch in flight
  bit          batch_live;
  bit          batch_member    [PORTS][BINDINGS];
  logic [33:0] batch_old_word  [PORTS][BINDINGS];
  int          batch_list_port    [$];
  int          batch_list_binding [$];
  longint      batch_response;
  bit [7:0]    batch_seen_new;
  bit          batch_committed;
  int          batch_old_outstanding;
  int          batch_port    [$];
  int          batch_binding [$];
  logic [26:0] batch_entry   [$];

  // --------------------------------------------------------------------------
  // Host side
  // --------------------------------------------------------------------------
  request_t    source_queue [PORTS][$];
  request_t    flight_queue [PORTS][$];
  logic [51:0] pool         [PORTS][$];
  logic [11:0] next_tag     [PORTS];
  int          gen_period   [PORTS];
  int          gen_phase    [PORTS];
  int          gen_percent  [PORTS];
  int          gen_ranges   [PORTS];
  int          source_cap;
  longint      accepted_count [PORTS];

  // Timed trains of requests for the commit sweep
  bit          train_armed  [PORTS];
  int          train_offset [PORTS];
  int          train_length [PORTS];
  logic [51:0] train_addr   [PORTS];
  longint      train_base;
  bit          train_wait_aw;
  probe_t      probe_log    [PORTS][$];

  // --------------------------------------------------------------------------
  // Decision side
  // --------------------------------------------------------------------------
  int          ready_mode;
  int          ready_percent;
  int          ready_zero_min;
  int          ready_zero_max;
  int          ready_one_min;
  int          ready_one_max;
  int          stretch_left  [PORTS];
  bit          stretch_state [PORTS];
  bit          dec_hold_valid [PORTS];
  logic [46:0] dec_hold_payload [PORTS];
  longint      decisions_total;
  longint      decisions_port [PORTS];
  longint      status_count   [4];
  int          last_latency   [PORTS];
  longint      ok_count       [PORTS];
  longint      done_count     [PORTS];
  int          binding_outstanding [PORTS][BINDINGS];
  int          outstanding_bound;
  bit [7:0]    phases_seen;
  longint      meet_old;
  longint      meet_new;
  bit          bound_reported [PORTS];
  longint      host_stall_cycles;
  bit          dec_stop       [PORTS];
  longint      outstanding_peak [PORTS];

  // --------------------------------------------------------------------------
  // Completion side
  // --------------------------------------------------------------------------
  report_t     report_queue [EGRESS][$];
  bit          taken_log_on;
  int          taken_stream [$];
  longint      taken_cycle  [$];
  report_t     report_drive [EGRESS];
  bit          drive_valid  [EGRESS];
  int          cpl_delay_min;
  int          cpl_delay_max;
  bit          cpl_pause;
  bit          cpl_gap          [EGRESS];
  bit          cpl_hold_port    [PORTS];
  bit          cpl_hold_binding [PORTS][BINDINGS];
  bit          cpl_hold_stream  [EGRESS];
  longint      completions_total;
  longint      decided_egress [EGRESS];
  longint      cpl_stall_cycles;
  bit          cpl_in_order;
  bit          cpl_due_order;
  longint      stream_taken [EGRESS];
  int          stall_run   [EGRESS];
  int          stall_worst [EGRESS];

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  int          core_state;
  int          core_reset_edges;
  longint      core_fall_edge;
  longint      core_release_edge;
  longint      core_ready_edge;
  int          reg_state;
  int          reg_reset_edges;

  // --------------------------------------------------------------------------
  // AXI4-Lite master and monitor
  // --------------------------------------------------------------------------
  bit          monitor_aw;
  bit          monitor_w;
  bit          monitor_ar;
  bit          monitor_b_wait;
  logic [1:0]  monitor_bresp;
  bit          monitor_r_wait;
  logic [1:0]  monitor_rresp;
  logic [31:0] monitor_rdata;
  longint      ar_handshake_cycle;
  longint      response_cycle;
  int          bready_delay_max;
  longint      axi_accesses;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Both clocks change in one step, so their rising edges are one event.
  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    reg_clk = 1'b0;
    forever begin
      #(period_ns / 2.0 * 1ns);
      clk = 1'b1;
      reg_clk = ~reg_clk;
      #(period_ns / 2.0 * 1ns);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Failure and helpers
  // ==========================================================================
  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1;
      $display("cycle %0d: %s", cycle, reason);
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endfunction

  // A missed figure is reported at the end, so the rest of the run still checks
  string   late_failure;

  function automatic void fail_at_end(string reason);
    $display("cycle %0d: %s", cycle, reason);
    if (late_failure == "") late_failure = reason;
  endfunction

  function automatic int random_range(int low, int high);
    int value;
    value = low;
    if (high > low) value = low + int'($urandom_range(high - low, 0));
    return value;
  endfunction

  function automatic int slice_of(int port);
    return port / 2;
  endfunction

  function automatic logic [26:0] make_entry(bit bound, logic [11:0] dpid, logic [3:0] ld);
    return {bound, dpid, ld, 10'b0};
  endfunction

  // ==========================================================================
  // Reference lookup
  // ==========================================================================
  function automatic int find_decoder(int port, logic [51:0] address);
    /* verilator unroll_disable */ for (int d = 0; d < DECODERS; d++) begin
      if (model_enable[port][d] && address[51:28] >= model_base[port][d] && address[51:28] <= model_limit[port][d]) begin
        return d;
      end
    end
    return -1;
  endfunction

  function automatic int find_change(int kind, int port, int index);
    /* verilator unroll_disable */ for (int i = 0; i < CHANGES; i++) begin
      if (change_live[i] && change_kind[i] == kind && change_index[i] == index && (kind == 1 || change_port[i] == port)) return i;
    end
    return -1;
  endfunction

  function automatic bit change_old_allowed(int index, int port, longint accept_cycle);
    return (accept_cycle <= change_response[index]) && !change_seen_new[index][port];
  endfunction

  function automatic bit batch_old_allowed(int port, int binding, longint accept_cycle);
    return batch_live && batch_member[port][binding] && (accept_cycle <= batch_response) && !batch_seen_new[port];
  endfunction

  // Decisions that the model allows for a request, appended from index start
  function automatic int add_candidates(int port, request_t request, int start, bit decoder_old);
    int          count;
    int          decoder;
    int          way;
    int          slot;
    int          slot_change;
    int          route_change;
    int          binding;
    logic [33:0] word;
    logic [26:0] data;
    bit          corrected;
    bit          uncorrectable;
    logic [11:0] dpid;
    candidate_t  item;

    count = start;
    decoder = find_decoder(port, request.addr);
    if (decoder < 0) begin
      item = '0;
      item.status = STATUS_NO_HIT;
      item.decoder_old = decoder_old;
      found[count++] = item;
      return count;
    end
    way = interleave_way(request.addr, model_mode[port][decoder], model_gran[port][decoder]);
    slot = 16 * decoder + way;
    slot_change = find_change(0, port, slot / 4);
    if (slot_change >= 0 && change_old_allowed(slot_change, port, request.accept_cycle) && !decoder_old) found_slot_change = slot_change;
    /* verilator unroll_disable */ for (int slot_option = 0; slot_option < 2; slot_option++) begin
      if (slot_option == 1 && !(slot_change >= 0 && change_old_allowed(slot_change, port, request.accept_cycle))) continue;
      binding = (slot_option == 0) ? int'(model_slot[port][slot]) : int'(change_old[slot_change][8 * (slot % 4) +: 8]);
      /* verilator unroll_disable */ for (int entry_option = 0; entry_option < 2; entry_option++) begin
        if (entry_option == 1 && !batch_old_allowed(port, binding, request.accept_cycle)) continue;
        word = (entry_option == 0) ? model_codeword[port][binding] : batch_old_word[port][binding];
        secded_decode(word, data, corrected, uncorrectable);
        item = '0;
        item.binding = 8'(binding);
        item.corrected = corrected;
        item.uncorrectable = uncorrectable;
        item.decoder_old = decoder_old;
        item.slot_old = (slot_option == 1);
        item.entry_old = (entry_option == 1);
        item.entry_choice = batch_old_allowed(port, binding, request.accept_cycle);
        if (uncorrectable) begin
          item.status = STATUS_ECC;
          found[count++] = item;
        end else if (!data[26]) begin
          item.status = STATUS_UNBOUND;
          found[count++] = item;
        end else begin
          dpid = data[25:14];
          item.status = STATUS_OK;
          item.dpid = dpid;
          item.ld = data[13:10];
          if (!model_route_set[dpid]) fail($sformatf("bench: DPID 0x%03h is used but was never routed", dpid));
          route_change = find_change(1, 0, int'(dpid) / 8);
          item.route_choice = (route_change >= 0 && change_old_allowed(route_change, port, request.accept_cycle));
          item.egress = model_route[dpid];
          found[count++] = item;
          if (item.route_choice) begin
            item.egress = change_old[route_change][4 * (int'(dpid) % 8) +: 4];
            item.route_old = 1;
            found[count++] = item;
          end
        end
      end
    end
    return count;
  endfunction

  // Every decision that the model allows for a request, with the choices that lead to it.
  // A decoder control write in flight adds the decisions under its old value.
  function automatic int lookup_candidates(int port, request_t request);
    int          count;
    int          change;
    int          decoder;
    logic        enable;
    logic [3:0]  mode;
    logic [2:0]  granularity;

    found_slot_change = -1;
    found_decoder_change = -1;
    count = add_candidates(port, request, 0, 0);
    change = -1;
    /* verilator unroll_disable */ for (int i = 0; i < CHANGES; i++) begin
      if (change_live[i] && change_kind[i] == 2 && change_port[i] == port) change = i;
    end
    if (change >= 0 && change_old_allowed(change, port, request.accept_cycle)) begin
      found_decoder_change = change;
      decoder = change_index[change];
      enable = model_enable[port][decoder];
      mode = model_mode[port][decoder];
      granularity = model_gran[port][decoder];
      model_enable[port][decoder] = change_old[change][0];
      model_mode[port][decoder] = change_old[change][7:4];
      model_gran[port][decoder] = change_old[change][10:8];
      count = add_candidates(port, request, count, 1);
      model_enable[port][decoder] = enable;
      model_mode[port][decoder] = mode;
      model_gran[port][decoder] = granularity;
    end
    return count;
  endfunction

  function automatic string candidate_text(candidate_t item);
    return $sformatf("status %0d egress %0d dpid 0x%03h ld %0d binding %0d", item.status, item.egress, item.dpid, item.ld, item.binding);
  endfunction

  // ==========================================================================
  // Decision check
  // ==========================================================================
  function automatic void check_decision(int port);
    request_t    request;
    bit          match [32];
    int          count;
    int          match_count;
    int          batch_old_ok;
    logic [1:0]  status;
    logic [3:0]  egress;
    logic [11:0] dpid;
    logic [3:0]  ld;
    logic [7:0]  binding;
    logic [11:0] tag;
    logic [4:0]  opcode;
    bit          all_slot_new;
    bit          all_decoder_new;
    bit          all_entry_new;
    bit          all_entry_old_ok;
    bit          all_match_new;
    bit          all_route_new;
    bit          same_ecc;
    int          route_change;
    int          decoder;
    string       text;
    report_t     report;

    status  = dec_status[2 * port +: 2];
    egress  = dec_egress[4 * port +: 4];
    dpid    = dec_dpid[12 * port +: 12];
    ld      = dec_ld[4 * port +: 4];
    binding = dec_binding[8 * port +: 8];
    tag     = dec_tag[12 * port +: 12];
    opcode  = dec_opcode[5 * port +: 5];

    if (flight_queue[port].size() == 0) begin
      fail($sformatf("port %0d: decision (tag 0x%03h) with no request in flight", port, tag));
      return;
    end
    request = flight_queue[port].pop_front();
    if (tag != request.tag || opcode != request.opcode) begin
      fail($sformatf("port %0d: decision tag 0x%03h opcode %0d, expected tag 0x%03h opcode %0d (order, loss or duplicate)",
                     port, tag, opcode, request.tag, request.opcode));
      return;
    end

    count = lookup_candidates(port, request);
    match_count = 0;
    /* verilator unroll_disable */ for (int i = 0; i < count; i++) begin
      match[i] = (found[i].status == status && found[i].egress == egress && found[i].dpid == dpid &&
                  found[i].ld == ld && found[i].binding == binding);
      if (match[i]) match_count++;
    end

    // An entry from before the batch cannot be OK once the commit has shown
    batch_old_ok = 0;
    /* verilator unroll_disable */ for (int i = 0; i < count; i++) begin
      if (match[i] && found[i].entry_old && found[i].status == STATUS_OK && batch_committed) begin
        match[i] = 0;
        match_count--;
        batch_old_ok++;
      end
    end

    if (match_count == 0) begin
      text = "";
      /* verilator unroll_disable */ for (int i = 0; i < count; i++) text = {text, "\n    allowed: ", candidate_text(found[i])};
      decoder = find_decoder(port, request.addr);
      $display("port %0d tag 0x%03h address 0x%013h decoder %0d accepted at %0d:%s", port, tag, request.addr,
               decoder, request.accept_cycle, text);
      if (batch_old_ok > 0) begin
        fail($sformatf("port %0d: OK decision with the entry from before the batch after the commit (binding %0d, drain not respected)",
                       port, binding));
      end else begin
        fail($sformatf("port %0d: decision mismatch tag 0x%03h: status %0d egress %0d dpid 0x%03h ld %0d binding %0d",
                       port, tag, status, egress, dpid, ld, binding));
      end
      return;
    end

    all_slot_new = 1;
    all_decoder_new = 1;
    all_entry_new = 1;
    all_entry_old_ok = 1;
    all_match_new = 1;
    all_route_new = 1;
    same_ecc = 1;
    /* verilator unroll_disable */ for (int i = 0; i < count; i++) begin
      if (!match[i]) continue;
      if (found[i].slot_old) all_slot_new = 0;
      if (found[i].decoder_old) all_decoder_new = 0;
      if (found[i].entry_old || !found[i].entry_choice) all_entry_new = 0;
      if (!(found[i].entry_old && found[i].status == STATUS_OK)) all_entry_old_ok = 0;
      if (found[i].entry_old) all_match_new = 0;
      if (found[i].route_old || !found[i].route_choice) all_route_new = 0;
      /* verilator unroll_disable */ for (int j = 0; j < count; j++) begin
        if (match[j] && (found[j].corrected != found[i].corrected || found[j].uncorrectable != found[i].uncorrectable)) same_ecc = 0;
      end
    end

    // Ordered switch to the new value for each port
    if (found_slot_change >= 0 && all_slot_new) change_seen_new[found_slot_change][port] = 1;
    if (found_slot_change >= 0) begin
      if (all_slot_new) meet_new++;
      else meet_old++;
    end
    if (found_decoder_change >= 0) begin
      if (all_decoder_new) begin
        change_seen_new[found_decoder_change][port] = 1;
        meet_new++;
      end else begin
        meet_old++;
      end
    end
    if (all_entry_new) begin
      batch_seen_new[port] = 1;
      if (!batch_committed) begin
        batch_committed = 1;
        if (batch_old_outstanding != 0) begin
          fail($sformatf("port %0d: decision with a new entry while %0d OK decisions on old entries of the batch have no completion (commit before drain)",
                         port, batch_old_outstanding));
        end
      end
    end
    route_change = (status == STATUS_OK) ? find_change(1, 0, int'(dpid) / 8) : -1;
    if (route_change >= 0 && change_old_allowed(route_change, port, request.accept_cycle)) begin
      if (all_route_new) begin
        change_seen_new[route_change][port] = 1;
        meet_new++;
      end else begin
        meet_old++;
      end
    end

    // Counters and errors
    /* verilator unroll_disable */ for (int i = 0; i < count; i++) begin
      if (match[i]) begin
        if (!same_ecc) begin
          model_ecc_uncertain[slice_of(port)] = 1;
        end else begin
          if (found[i].corrected) model_corrected[slice_of(port)]++;
          if (found[i].uncorrectable) model_uncorrectable[slice_of(port)]++;
        end
        break;
      end
    end
    if (status == STATUS_NO_HIT) model_dec_error[port] = 1'b1;
    if (status == STATUS_ECC) model_dec_error[8 + port] = 1'b1;
    status_count[status]++;
    decisions_total++;
    decisions_port[port]++;
    last_latency[port] = int'(cycle - request.accept_cycle);

    if (request.probe) begin
      probe_log[port].push_back({request.accept_cycle, cycle, status, dpid, 1'(all_match_new)});
    end

    if (status == STATUS_OK) begin
      ok_count[port]++;
      decided_egress[egress]++;
      binding_outstanding[port][binding]++;
      if (ok_count[port] - done_count[port] > outstanding_peak[port]) outstanding_peak[port] = ok_count[port] - done_count[port];

      // The 8-bit issue and completion counts alias beyond 255 decisions
      if (ok_count[port] - done_count[port] > 255) begin
        fail($sformatf("port %0d: %0d OK decisions outstanding, more than the 8-bit counts hold (binding %0d has %0d)",
                       port, ok_count[port] - done_count[port], binding, binding_outstanding[port][binding]));
      end
      if (ok_count[port] - done_count[port] > outstanding_bound && !bound_reported[port]) begin
        bound_reported[port] = 1;
        fail_at_end($sformatf("port %0d: %0d OK decisions outstanding, above the limit %0d plus %0d", port,
                              ok_count[port] - done_count[port], outstanding_bound - PAST_LIMIT, PAST_LIMIT));
      end
      report = '0;
      report.host = 3'(port);
      report.binding = binding;
      report.due_cycle = cycle + random_range(cpl_delay_min, cpl_delay_max);
      report.old_batch = all_entry_old_ok;
      if (all_entry_old_ok) batch_old_outstanding++;
      report_queue[egress].push_back(report);
    end
  endfunction

  // ==========================================================================
  // Core clock agents: host requests, decisions, completion reports
  // ==========================================================================
  function automatic void reset_core_model();
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      flight_queue[h].delete();
      ok_count[h] = 0;
      done_count[h] = 0;
      dec_hold_valid[h] = 0;
      /* verilator unroll_disable */ for (int b = 0; b < BINDINGS; b++) begin
        model_codeword[h][b] = '0;
        binding_outstanding[h][b] = 0;
        batch_member[h][b] = 0;
      end
      // Ranges and modes stay in the model so that a run can program them again
      /* verilator unroll_disable */ for (int d = 0; d < DECODERS; d++) model_enable[h][d] = 0;
    end
    /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) begin
      report_queue[e].delete();
      drive_valid[e] = 0;
    end
    /* verilator unroll_disable */ for (int i = 0; i < CHANGES; i++) change_live[i] = 0;
    batch_live = 0;
    batch_list_port.delete();
    batch_list_binding.delete();
    batch_old_outstanding = 0;
    outstanding_bound = 240 + PAST_LIMIT;
    model_ecc_inject = '0;
    model_dec_error = '0;
    model_dropped = 0;
    model_batches = 0;
    /* verilator unroll_disable */ for (int s = 0; s < SLICES; s++) begin
      model_corrected[s] = 0;
      model_uncorrectable[s] = 0;
      model_ecc_uncertain[s] = 0;
    end
  endfunction

  function automatic void retire_changes();
    bit     clear;
    /* verilator unroll_disable */ for (int i = 0; i < CHANGES; i++) begin
      if (change_live[i] && change_response[i] != NEVER) begin
        clear = 1;
        /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
          if (flight_queue[h].size() != 0 && flight_queue[h][0].accept_cycle <= change_response[i]) clear = 0;
        end
        if (clear) change_live[i] = 0;
      end
    end
    if (batch_live && batch_response != NEVER) begin
      clear = 1;
      /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
        if (flight_queue[h].size() != 0 && flight_queue[h][0].accept_cycle <= batch_response) clear = 0;
      end
      if (clear) begin
        batch_live = 0;
        /* verilator unroll_disable */ foreach (batch_list_port[i]) batch_member[batch_list_port[i]][batch_list_binding[i]] = 0;
        batch_list_port.delete();
        batch_list_binding.delete();
      end
    end
  endfunction

  function automatic request_t new_request(int port, logic [51:0] address, bit probe);
    request_t request;
    request = '0;
    request.addr = address;
    request.opcode = 5'($urandom);
    request.tag = next_tag[port];
    request.probe = probe;
    next_tag[port] = next_tag[port] + 1;
    return request;
  endfunction

  // ==========================================================================
  // Completion queue mirror
  // ==========================================================================
  // A cycle model of the top port register of every stream, the skid
  // register and six entries of its queue, the pick and merge of every slice
  // and both ready signals. It holds only while no batch polls and no report
  // is dropped, and it starts with every queue empty.
  localparam int ENTRIES = 6;
  localparam int PLACES  = ENTRIES + 1;

  bit          mirror_on;
  bit          mirror_full     [EGRESS][ENTRIES];
  logic [2:0]  mirror_host     [EGRESS][ENTRIES];
  logic [7:0]  mirror_binding  [EGRESS][ENTRIES];
  bit          mirror_skid_valid [EGRESS];
  report_t     mirror_skid       [EGRESS];
  bit          mirror_ready    [EGRESS];
  bit          mirror_pin_ready    [EGRESS];
  bit          mirror_main_valid   [EGRESS];
  report_t     mirror_main         [EGRESS];
  bit          mirror_second_valid [EGRESS];
  report_t     mirror_second       [EGRESS];
  bit          mirror_counting [SLICES];
  logic [5:0]  mirror_row      [SLICES];
  int          mirror_next_stream [SLICES];
  int          mirror_next_entry  [SLICES][EGRESS];
  int          mirror_merges   [SLICES][EGRESS][ENTRIES];
  int          mirror_picks    [SLICES][EGRESS][ENTRIES];
  int          mirror_pressed_picks [SLICES];
  int          mirror_refusals [EGRESS];
  int          mirror_skid_waits [EGRESS];
  bit          mirror_steer;

  function automatic logic [5:0] row_of(logic [2:0] host, logic [7:0] binding);
    return {host[0], binding[7:3]};
  endfunction

  function automatic void mirror_reset();
    /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) begin
      /* verilator unroll_disable */ for (int d = 0; d < ENTRIES; d++) mirror_full[e][d] = 0;
      mirror_skid_valid[e] = 0;
      mirror_ready[e] = 1;
      mirror_pin_ready[e] = 1;
      mirror_main_valid[e] = 0;
      mirror_second_valid[e] = 0;
      mirror_refusals[e] = 0;
      mirror_skid_waits[e] = 0;
    end
    /* verilator unroll_disable */ for (int s = 0; s < SLICES; s++) begin
      mirror_counting[s] = 0;
      mirror_next_stream[s] = 0;
      mirror_pressed_picks[s] = 0;
      /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) begin
        mirror_next_entry[s][e] = 0;
        /* verilator unroll_disable */ for (int d = 0; d < ENTRIES; d++) begin
          mirror_merges[s][e][d] = 0;
          mirror_picks[s][e][d] = 0;
        end
      end
    end
  endfunction

  // Free places of a stream: its free entries, and the skid register if empty
  function automatic int mirror_free_places(int e);
    int count;
    count = mirror_skid_valid[e] ? 0 : 1;
    /* verilator unroll_disable */ for (int d = 0; d < ENTRIES; d++) if (!mirror_full[e][d]) count++;
    return count;
  endfunction

  function automatic void mirror_edge();
    bit         remove   [EGRESS][ENTRIES];
    bit         pressed  [EGRESS];
    bit         wants    [EGRESS];
    bit         counting [SLICES];
    logic [5:0] row      [SLICES];
    bit         any_pressed;
    int         winner;
    int         entry;
    int         free_count;
    int         leaving;
    int         arrival;
    bit         push;
    bit         pop;
    bit         main_free;
    report_t    report;
    string      text;

    // cpl_ready of the cycle that ends here
    /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) begin
      if (cpl_ready[e] !== mirror_pin_ready[e]) begin
        text = mirror_skid_valid[e] ? $sformatf(" %0d.%0d", mirror_skid[e].host, mirror_skid[e].binding) : " empty";
        text = {text, ", entries"};
        /* verilator unroll_disable */ for (int d = 0; d < ENTRIES; d++) begin
          if (!mirror_full[e][d]) text = {text, " free"};
          else text = {text, $sformatf(" %0d.%0d", mirror_host[e][d], mirror_binding[e][d])};
        end
        fail($sformatf("completion stream %0d: cpl_ready %b, expected %b with port register %b%b, queue ready %b, skid register%s",
                       e, cpl_ready[e], mirror_pin_ready[e], mirror_main_valid[e], mirror_second_valid[e], mirror_ready[e], text));
        return;
      end
    end

    // A stream is pressed with at most one free entry; the skid register does not count
    /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) begin
      free_count = 0;
      /* verilator unroll_disable */ for (int d = 0; d < ENTRIES; d++) begin
        remove[e][d] = 0;
        if (!mirror_full[e][d]) free_count++;
      end
      pressed[e] = (free_count <= 1);
    end

    /* verilator unroll_disable */ for (int s = 0; s < SLICES; s++) begin
      // Merge into the row counted in this cycle, the lowest entry of each stream
      if (mirror_counting[s]) begin
        /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) begin
          /* verilator unroll_disable */ for (int d = 0; d < ENTRIES; d++) begin
            if (mirror_full[e][d] && slice_of(int'(mirror_host[e][d])) == s
                && row_of(mirror_host[e][d], mirror_binding[e][d]) == mirror_row[s]) begin
              remove[e][d] = 1;
              mirror_merges[s][e][d]++;
              break;
            end
          end
        end
      end

      // Pick, pressed streams first, round robin over streams and entries
      any_pressed = 0;
      /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) begin
        wants[e] = 0;
        /* verilator unroll_disable */ for (int d = 0; d < ENTRIES; d++) begin
          if (mirror_full[e][d] && slice_of(int'(mirror_host[e][d])) == s) wants[e] = 1;
        end
        if (wants[e] && pressed[e]) any_pressed = 1;
      end
      winner = -1;
      /* verilator unroll_disable */ for (int i = 0; i < EGRESS; i++) begin
        int e;
        e = (mirror_next_stream[s] + i) % EGRESS;
        if (wants[e] && (pressed[e] || !any_pressed)) begin
          winner = e;
          break;
        end
      end
      counting[s] = (winner >= 0);
      row[s] = mirror_row[s];
      if (winner >= 0) begin
        entry = -1;
        /* verilator unroll_disable */ for (int i = 0; i < ENTRIES; i++) begin
          int d;
          d = (mirror_next_entry[s][winner] + i) % ENTRIES;
          if (mirror_full[winner][d] && slice_of(int'(mirror_host[winner][d])) == s) begin
            entry = d;
            break;
          end
        end
        remove[winner][entry] = 1;
        mirror_picks[s][winner][entry]++;
        if (any_pressed) mirror_pressed_picks[s]++;
        row[s] = row_of(mirror_host[winner][entry], mirror_binding[winner][entry]);
        mirror_next_stream[s] = (winner + 1) % EGRESS;
        mirror_next_entry[s][winner] = (entry + 1) % ENTRIES;
      end
    end

    // Queue ready from the places left free or freed. The skid register's
    // report moves into the lowest entry that was free in this cycle, and the
    // report taken at this edge enters the skid register.
    /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) begin
      leaving = mirror_skid_valid[e] ? 0 : 1;
      arrival = -1;
      /* verilator unroll_disable */ for (int d = 0; d < ENTRIES; d++) begin
        if (!mirror_full[e][d] || remove[e][d]) leaving++;
        if (!mirror_full[e][d] && arrival < 0) arrival = d;
      end
      pop = mirror_main_valid[e] && mirror_ready[e];
      if (mirror_main_valid[e] && !mirror_ready[e] && mirror_free_places(e) != 0) mirror_refusals[e]++;
      if (mirror_skid_valid[e] && arrival < 0) mirror_skid_waits[e]++;
      if (pop && mirror_skid_valid[e] && arrival < 0) begin
        fail($sformatf("bench: completion queue mirror ready on stream %0d with all %0d places full", e, PLACES));
        return;
      end
      if (pop && mirror_main[e].bogus) fail("bench: dropped report offered to the completion queue mirror");
      /* verilator unroll_disable */ for (int d = 0; d < ENTRIES; d++) if (remove[e][d]) mirror_full[e][d] = 0;
      if (mirror_skid_valid[e] && arrival >= 0) begin
        mirror_full[e][arrival] = 1;
        mirror_host[e][arrival] = mirror_skid[e].host;
        mirror_binding[e][arrival] = mirror_skid[e].binding;
        mirror_skid_valid[e] = 0;
      end
      if (pop) begin
        mirror_skid[e] = mirror_main[e];
        mirror_skid_valid[e] = 1;
      end
      mirror_ready[e] = (leaving >= 2) || (!mirror_ready[e] && leaving >= 1);

      // Port register, an output entry and a second one for the transfer under way
      report = report_drive[e];
      push = cpl_valid[e] && cpl_ready[e];
      main_free = !mirror_main_valid[e] || pop;
      if (main_free) begin
        if (mirror_second_valid[e]) mirror_main[e] = mirror_second[e];
        else if (push) mirror_main[e] = report;
        mirror_main_valid[e] = mirror_second_valid[e] || push;
        mirror_second_valid[e] = 0;
      end else if (push) begin
        mirror_second[e] = report;
        mirror_second_valid[e] = 1;
      end
      mirror_pin_ready[e] = !mirror_second_valid[e];

      // Gap after the report that leaves one place free, so that the next
      // report meets cpl_ready low with that place still free
      cpl_gap[e] = mirror_steer && mirror_refusals[e] == 0 && mirror_free_places(e) == 2 && mirror_ready[e]
                   && mirror_main_valid[e] && !mirror_second_valid[e];
    end
    /* verilator unroll_disable */ for (int s = 0; s < SLICES; s++) begin
      mirror_counting[s] = counting[s];
      mirror_row[s] = row[s];
    end
  endfunction

  function automatic void core_edge();
    report_t report;
    int      eligible;
    int      pick;
    int      first;
    int      earliest;
    logic [46:0] payload;

    // Reset tracking
    if (!rst_n) begin
      if (core_state != 1) begin
        core_state = 1;
        core_reset_edges = 0;
        core_fall_edge = cycle;
        reset_core_model();
        /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) probe_log[h].delete();
      end
      core_reset_edges++;
    end else if (core_state == 1) begin
      core_state = 2;
      core_release_edge = cycle;
    end

    // The port registers see the reset one edge after the pin, even after a one-cycle pulse
    if (core_state != 0 && cycle < core_fall_edge + 2) begin
      /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
        if (host_valid[h] && host_ready[h]) void'(source_queue[h].pop_front());
      end
    end else if (core_state == 1 || core_state == 2) begin
      if (bench_armed && host_ready != '0 && core_state == 1) begin
        fail_at_end($sformatf("host_ready 0x%02h on the edge %0d with rst_n low", host_ready, core_reset_edges));
      end
      if (bench_armed && dec_valid != '0) begin
        fail_at_end($sformatf("dec_valid 0x%02h on the edge %0d of the core reset or sweep", dec_valid, core_reset_edges));
      end
      if (bench_armed && cpl_ready != '0 && (core_state == 1 || cycle < core_release_edge + 64)) begin
        fail_at_end($sformatf("cpl_ready 0x%04h on the edge %0d of the core reset or counter sweep", cpl_ready, core_reset_edges));
      end
      // The sweep time is judged on a core reset in mid-run, not at power-on
      if (core_state == 2 && host_ready != '0) begin
        core_state = 0;
        core_ready_edge = cycle;
        if (bench_armed && cycle > core_release_edge + 270) begin
          fail_at_end($sformatf("host_ready rose %0d cycles after rst_n rose, later than 270", cycle - core_release_edge));
        end
        if (bench_armed && cycle < core_release_edge + 250) begin
          fail_at_end($sformatf("host_ready rose %0d cycles after rst_n rose, before the 256-cycle sweep", cycle - core_release_edge));
        end
        bench_armed = 1;
      end
    end

    if (core_state == 0) begin
      // Host requests taken
      /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
        if (host_valid[h] && host_ready[h]) begin
          request_t request;
          request = source_queue[h].pop_front();
          request.accept_cycle = cycle;
          flight_queue[h].push_back(request);
          accepted_count[h]++;
        end
        if (host_valid[h] && !host_ready[h]) host_stall_cycles++;
      end

      // Decisions
      /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
        payload = {dec_egress[4 * h +: 4], dec_dpid[12 * h +: 12], dec_ld[4 * h +: 4], dec_binding[8 * h +: 8],
                   dec_tag[12 * h +: 12], dec_opcode[5 * h +: 5], dec_status[2 * h +: 2]};
        if (dec_hold_valid[h] && (!dec_valid[h] || payload != dec_hold_payload[h])) begin
          fail($sformatf("port %0d: decision changed or withdrawn before dec_ready", h));
        end
        dec_hold_valid[h] = dec_valid[h] && !dec_ready[h];
        dec_hold_payload[h] = payload;
        if (dec_valid[h] && dec_ready[h]) check_decision(h);
      end

      // Completion reports taken
      /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) begin
        if (cpl_valid[e] && !cpl_ready[e]) begin
          cpl_stall_cycles++;
          stall_run[e]++;
          if (stall_run[e] > stall_worst[e]) stall_worst[e] = stall_run[e];
        end else begin
          stall_run[e] = 0;
        end
        if (cpl_valid[e] && cpl_ready[e]) begin
          report = report_drive[e];
          if (taken_log_on) begin
            taken_stream.push_back(e);
            taken_cycle.push_back(cycle);
          end
          drive_valid[e] = 0;
          stream_taken[e]++;
          if (report.bogus) begin
            model_dropped++;
          end else begin
            done_count[report.host]++;
            binding_outstanding[report.host][report.binding]--;
            if (report.old_batch) batch_old_outstanding--;
            completions_total++;
          end
        end
      end

      if (mirror_on) mirror_edge();
      retire_changes();
    end

    // Next requests
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      bit make;
      make = 0;
      if (gen_period[h] > 0) begin
        gen_phase[h]++;
        if (gen_phase[h] >= gen_period[h]) begin
          gen_phase[h] = 0;
          make = 1;
        end
      end else if (gen_percent[h] > 0) begin
        make = ($urandom_range(99, 0) < gen_percent[h]);
      end
      if (make && gen_ranges[h] > 0 && source_queue[h].size() < source_cap) begin
        source_queue[h].push_back(new_request(h, address_over_ranges(h, gen_ranges[h]), 0));
      end else if (make && pool[h].size() != 0 && source_queue[h].size() < source_cap) begin
        source_queue[h].push_back(new_request(h, pool[h][$urandom_range(pool[h].size() - 1, 0)], 0));
      end
      if (train_armed[h] && train_base != NEVER && cycle >= train_base + train_offset[h]) begin
        train_armed[h] = 0;
        /* verilator unroll_disable */ for (int i = 0; i < train_length[h]; i++) source_queue[h].push_back(new_request(h, train_addr[h], 1));
      end
      if (source_queue[h].size() != 0) begin
        host_valid[h] <= 1'b1;
        host_addr[52 * h +: 52] <= source_queue[h][0].addr;
        host_opcode[5 * h +: 5] <= source_queue[h][0].opcode;
        host_tag[12 * h +: 12] <= source_queue[h][0].tag;
      end else begin
        host_valid[h] <= 1'b0;
      end
    end

    // Decision backpressure
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      if (dec_stop[h]) begin
        dec_ready[h] <= 1'b0;
      end else if (ready_mode == 0) begin
        dec_ready[h] <= 1'b1;
      end else if (ready_mode == 1) begin
        dec_ready[h] <= ($urandom_range(99, 0) < ready_percent);
      end else begin
        if (stretch_left[h] == 0) begin
          stretch_state[h] = !stretch_state[h];
          stretch_left[h] = stretch_state[h] ? random_range(ready_one_min, ready_one_max) : random_range(ready_zero_min, ready_zero_max);
        end
        stretch_left[h]--;
        dec_ready[h] <= stretch_state[h];
      end
    end

    // Completion reports offered
    /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) begin
      if (!drive_valid[e] && !cpl_pause && !cpl_hold_stream[e] && !cpl_gap[e] && report_queue[e].size() != 0) begin
        eligible = 0;
        first = 0;
        earliest = 0;
        /* verilator unroll_disable */ foreach (report_queue[e][i]) begin
          report = report_queue[e][i];
          if (report.due_cycle <= cycle && !cpl_hold_port[report.host] && !cpl_hold_binding[report.host][report.binding]) begin
            if (eligible == 0) first = i;
            if (eligible == 0 || report.due_cycle < report_queue[e][earliest].due_cycle) earliest = i;
            eligible++;
          end
        end
        if (eligible != 0 && (cpl_due_order || cpl_in_order)) begin
          pick = cpl_due_order ? earliest : first;
          report_drive[e] = report_queue[e][pick];
          drive_valid[e] = 1;
          report_queue[e].delete(pick);
        end else if (eligible != 0) begin
          pick = int'($urandom_range(eligible - 1, 0));
          /* verilator unroll_disable */ foreach (report_queue[e][i]) begin
            report = report_queue[e][i];
            if (report.due_cycle <= cycle && !cpl_hold_port[report.host] && !cpl_hold_binding[report.host][report.binding]) begin
              if (pick == 0) begin
                report_drive[e] = report;
                drive_valid[e] = 1;
                report_queue[e].delete(i);
                break;
              end
              pick--;
            end
          end
        end
      end
      cpl_valid[e] <= drive_valid[e];
      cpl_host[3 * e +: 3] <= report_drive[e].host;
      cpl_binding[8 * e +: 8] <= report_drive[e].binding;
    end

    if (cycle > max_cycles) fail($sformatf("watchdog: run still going after %0d cycles", max_cycles));
  endfunction

  always @(posedge clk) begin
    if (!failed) core_edge();
  end

  // ==========================================================================
  // Register clock monitor
  // ==========================================================================
  function automatic void reg_edge();
    bit core_blocked;

    if (!reg_rst_n) begin
      if (reg_state != 1) begin
        reg_state = 1;
        reg_reset_edges = 0;
      end
      reg_reset_edges++;
      monitor_aw = 0;
      monitor_w = 0;
      monitor_ar = 0;
      monitor_b_wait = 0;
      monitor_r_wait = 0;
      if (reg_reset_edges >= 3 && (axil_awready || axil_wready || axil_bvalid || axil_arready || axil_rvalid)) begin
        fail_at_end($sformatf("AXI4-Lite port not idle on the edge %0d with reg_rst_n low (awready %b wready %b bvalid %b arready %b rvalid %b)",
                              reg_reset_edges, axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid));
      end
      return;
    end
    if (reg_state == 1) begin
      reg_state = 0;
    end

    core_blocked = bench_armed && core_state != 0 && cycle >= core_fall_edge + 4 && (core_state == 1 || cycle < core_release_edge + 250);

    // Stable responses
    if (monitor_b_wait && (!axil_bvalid || axil_bresp != monitor_bresp)) fail("write response changed or withdrawn before bready");
    if (monitor_r_wait && (!axil_rvalid || axil_rresp != monitor_rresp || axil_rdata != monitor_rdata)) begin
      fail("read response changed or withdrawn before rready");
    end

    if (axil_awvalid && axil_awready) begin
      if (monitor_aw) fail("write address accepted while a write is in flight");
      if (core_blocked && is_core_register(axil_awaddr, DECODERS)) fail($sformatf("core register 0x%04h write accepted during core reset or sweep", axil_awaddr));
      monitor_aw = 1;
      if (train_wait_aw) begin
        train_base = cycle;
        train_wait_aw = 0;
      end
    end
    if (axil_wvalid && axil_wready) monitor_w = 1;
    if (axil_arvalid && axil_arready) begin
      if (monitor_ar) fail("read address accepted while a read is in flight");
      if (core_blocked && is_core_register(axil_araddr, DECODERS)) fail($sformatf("core register 0x%04h read accepted during core reset or sweep", axil_araddr));
      monitor_ar = 1;
      ar_handshake_cycle = cycle;
    end

    if (axil_bvalid) begin
      if (!monitor_aw || !monitor_w) fail("write response without a write");
      if (axil_bresp != RESP_OKAY && axil_bresp != RESP_SLVERR) fail($sformatf("write response code %0d", axil_bresp));
      if (axil_bready) begin
        monitor_aw = 0;
        monitor_w = 0;
      end
    end
    monitor_b_wait = axil_bvalid && !axil_bready;
    monitor_bresp = axil_bresp;

    if (axil_rvalid) begin
      if (!monitor_ar) fail("read response without a read");
      if (axil_rresp != RESP_OKAY && axil_rresp != RESP_SLVERR) fail($sformatf("read response code %0d", axil_rresp));
      if (axil_rready) monitor_ar = 0;
    end
    monitor_r_wait = axil_rvalid && !axil_rready;
    monitor_rresp = axil_rresp;
    monitor_rdata = axil_rdata;
  endfunction

  always @(posedge reg_clk) begin
    if (!failed) reg_edge();
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  // One process carries out every access, so the handshake code exists once and the
  // test sequence only posts a command. A response code of 3 marks an access that a
  // register reset cut off.
  localparam int OP_WRITE_ADDRESS  = 0;
  localparam int OP_WRITE_RESPONSE = 1;
  localparam int OP_READ_ADDRESS   = 2;
  localparam int OP_READ_RESPONSE  = 3;
  localparam int OP_WRITE_READ     = 4;

  int          master_op;
  logic [15:0] master_address;
  logic [31:0] master_data;
  logic [3:0]  master_strobe;
  bit          master_start;
  bit          master_done;
  bit          master_cut;
  logic [1:0]  master_response;
  logic [31:0] master_rdata;
  logic [1:0]  master_rresp;

  // The test sequence changes inputs at the falling edge of clk only, because in this
  // simulator a flop takes a write made by a task resumed at the same rising edge.
  task automatic settle();
    @(negedge clk);
  endtask

  task automatic master_write_address();
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    int waited;
    settle();
    axil_awaddr = master_address;
    axil_awvalid = 1'b1;
    axil_wdata = master_data;
    axil_wstrb = master_strobe;
    axil_wvalid = 1'b1;
    address_done = 0;
    data_done = 0;
    waited = 0;
    while (!(address_done && data_done) && !master_cut) begin
      @(posedge reg_clk);
      address_taken = axil_awvalid && axil_awready;
      data_taken = axil_wvalid && axil_wready;
      if (!reg_rst_n) begin
        settle();
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        master_cut = 1;
      end else begin
        if (address_taken || data_taken) begin
          address_done |= address_taken;
          data_done |= data_taken;
          settle();
          if (address_taken) axil_awvalid = 1'b0;
          if (data_taken) axil_wvalid = 1'b0;
        end
        waited++;
        if (waited > AXI_TIMEOUT) fail($sformatf("AXI write to 0x%04h not accepted", master_address));
      end
    end
  endtask

  task automatic master_read_address();
    int waited;
    settle();
    axil_araddr = master_address;
    axil_arvalid = 1'b1;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        settle();
        axil_arvalid = 1'b0;
        master_cut = 1;
        break;
      end
      if (axil_arvalid && axil_arready) begin
        settle();
        axil_arvalid = 1'b0;
        break;
      end
      waited++;
      if (waited > AXI_TIMEOUT) fail($sformatf("AXI read of 0x%04h not accepted", master_address));
    end
  endtask

  task automatic master_write_response();
    int waited;
    repeat (random_range(0, bready_delay_max)) @(posedge reg_clk);
    settle();
    axil_bready = 1'b1;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        settle();
        axil_bready = 1'b0;
        master_cut = 1;
        break;
      end
      if (axil_bvalid && axil_bready) begin
        master_response = axil_bresp;
        response_cycle = cycle;
        axi_accesses++;
        settle();
        axil_bready = 1'b0;
        break;
      end
      waited++;
      if (waited > AXI_TIMEOUT) fail("AXI write response missing");
    end
  endtask

  task automatic master_read_response();
    int waited;
    repeat (random_range(0, bready_delay_max)) @(posedge reg_clk);
    settle();
    axil_rready = 1'b1;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        settle();
        axil_rready = 1'b0;
        master_cut = 1;
        break;
      end
      if (axil_rvalid && axil_rready) begin
        master_rdata = axil_rdata;
        master_rresp = axil_rresp;
        response_cycle = cycle;
        axi_accesses++;
        settle();
        axil_rready = 1'b0;
        break;
      end
      waited++;
      if (waited > AXI_TIMEOUT) fail("AXI read response missing");
    end
  endtask

  // Write and read offered in the same cycle
  task automatic master_write_read();
    int  waited;
    bit  write_taken;
    bit  read_taken;
    bit  address_taken;
    bit  data_taken;
    bit  read_address_taken;
    bit  write_answered;
    bit  read_answered;
    settle();
    axil_awaddr = master_address;
    axil_awvalid = 1'b1;
    axil_wdata = master_data;
    axil_wstrb = master_strobe;
    axil_wvalid = 1'b1;
    axil_araddr = master_address;
    axil_arvalid = 1'b1;
    axil_bready = 1'b1;
    axil_rready = 1'b1;
    write_taken = 0;
    read_taken = 0;
    waited = 0;
    while (!(write_taken && read_taken)) begin
      @(posedge reg_clk);
      address_taken = axil_awvalid && axil_awready;
      data_taken = axil_wvalid && axil_wready;
      read_address_taken = axil_arvalid && axil_arready;
      write_answered = axil_bvalid && axil_bready;
      read_answered = axil_rvalid && axil_rready;
      if (write_answered) begin
        if (read_taken) fail("read answered before the write offered with it");
        write_taken = 1;
        master_response = axil_bresp;
      end
      if (read_answered) begin
        if (!write_taken) fail("read answered before the write offered with it");
        read_taken = 1;
        master_rdata = axil_rdata;
        master_rresp = axil_rresp;
      end
      settle();
      if (address_taken) axil_awvalid = 1'b0;
      if (data_taken) axil_wvalid = 1'b0;
      if (read_address_taken) axil_arvalid = 1'b0;
      if (write_answered) axil_bready = 1'b0;
      if (read_answered) axil_rready = 1'b0;
      waited++;
      if (waited > AXI_TIMEOUT) fail("write and read offered together were not both answered");
    end
    axi_accesses += 2;
  endtask

  initial begin
    master_start = 0;
    master_done = 0;
    forever begin
      wait (master_start && !master_done);
      master_cut = 0;
      case (master_op)
        OP_WRITE_ADDRESS:  master_write_address();
        OP_WRITE_RESPONSE: master_write_response();
        OP_READ_ADDRESS:   master_read_address();
        OP_READ_RESPONSE:  master_read_response();
        default:           master_write_read();
      endcase
      if (master_cut) begin
        master_response = 2'd3;
        master_rresp = 2'd3;
      end
      master_done = 1;
    end
  end

  task automatic axi_run(int op, logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
    master_op = op;
    master_address = address;
    master_data = data;
    master_strobe = strobe;
    master_done = 0;
    master_start = 1;
    wait (master_done);
    master_start = 0;
  endtask

  task automatic axi_write_address(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                   output bit cut);
    axi_run(OP_WRITE_ADDRESS, address, data, strobe);
    cut = master_cut;
  endtask

  task automatic axi_write_response(output logic [1:0] response);
    axi_run(OP_WRITE_RESPONSE, '0, '0, '0);
    response = master_response;
  endtask

  task automatic axi_read_address(input logic [15:0] address, output bit cut);
    axi_run(OP_READ_ADDRESS, address, '0, '0);
    cut = master_cut;
  endtask

  task automatic axi_read_response(output logic [31:0] data, output logic [1:0] response);
    axi_run(OP_READ_RESPONSE, '0, '0, '0);
    data = master_rdata;
    response = master_rresp;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    axi_run(OP_WRITE_ADDRESS, address, data, strobe);
    if (!master_cut) axi_run(OP_WRITE_RESPONSE, '0, '0, '0);
    response = master_response;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_run(OP_READ_ADDRESS, address, '0, '0);
    if (!master_cut) axi_run(OP_READ_RESPONSE, '0, '0, '0);
    data = master_rdata;
    response = master_rresp;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    if (response != RESP_OKAY) fail($sformatf("write of 0x%08h to 0x%04h answered %0d, expected OKAY", data, address, response));
  endtask

  task automatic reg_write_expect(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                  input logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response != expected) fail($sformatf("write of 0x%08h to 0x%04h answered %0d, expected %0d", data, address, response, expected));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response != RESP_OKAY) fail($sformatf("read of 0x%04h answered %0d, expected OKAY", address, response));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data != expected) fail($sformatf("%s (0x%04h) read 0x%08h, expected 0x%08h", name, address, data, expected));
  endtask

  // Register field checks that let the run go on
  task automatic reg_expect_late(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data != expected) fail_at_end($sformatf("%s (0x%04h) read 0x%08h, expected 0x%08h", name, address, data, expected));
  endtask

  // ==========================================================================
  // Configuration through the register port
  // ==========================================================================
  function automatic logic [31:0] decoder_control(int port, int decoder);
    return {21'b0, model_gran[port][decoder], model_mode[port][decoder], 3'b0, model_enable[port][decoder]};
  endfunction

  task automatic write_decoder(int port, int decoder, logic [23:0] base, logic [23:0] limit, bit enable,
                               logic [3:0] mode, logic [2:0] granularity);
    if (model_enable[port][decoder]) begin
      model_enable[port][decoder] = 0;
      reg_write(dec_address(port, decoder, 2), 32'h0);
    end
    model_base[port][decoder] = base;
    model_limit[port][decoder] = limit;
    model_mode[port][decoder] = mode;
    model_gran[port][decoder] = granularity;
    reg_write(dec_address(port, decoder, 0), {8'h0, base});
    reg_write(dec_address(port, decoder, 1), {8'h0, limit});
    model_enable[port][decoder] = enable;
    reg_write(dec_address(port, decoder, 2), decoder_control(port, decoder));
  endtask

  // Enables or disables a decoder under traffic; the old control value stays possible until the response
  task automatic write_decoder_control(int port, int decoder, bit enable);
    int         change;
    logic [1:0] response;
    /* verilator unroll_disable */ for (int i = 0; i < CHANGES; i++) begin
      while (change_live[i] && change_kind[i] == 2 && change_port[i] == port) @(posedge clk);
    end
    change = new_change(2, port, decoder, decoder_control(port, decoder));
    model_enable[port][decoder] = enable;
    axi_write(dec_address(port, decoder, 2), decoder_control(port, decoder), 4'hF, response);
    if (response != RESP_OKAY) fail($sformatf("DEC_CTRL write port %0d decoder %0d answered %0d", port, decoder, response));
    change_response[change] = response_cycle;
  endtask

  function automatic logic [31:0] slot_row(int port, int row);
    return {model_slot[port][4 * row + 3], model_slot[port][4 * row + 2], model_slot[port][4 * row + 1], model_slot[port][4 * row]};
  endfunction

  function automatic logic [31:0] route_word(int word);
    logic [31:0] value;
    /* verilator unroll_disable */ for (int j = 0; j < 8; j++) value[4 * j +: 4] = model_route[8 * word + j];
    return value;
  endfunction

  task automatic wait_change_free(int kind, int port, int index);
    int waited;
    waited = 0;
    while (find_change(kind, port, index) >= 0) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) fail("bench: table change never retired");
    end
  endtask

  function automatic int new_change(int kind, int port, int index, logic [31:0] old_value);
    /* verilator unroll_disable */ for (int i = 0; i < CHANGES; i++) begin
      if (!change_live[i]) begin
        change_live[i] = 1;
        change_kind[i] = kind;
        change_port[i] = port;
        change_index[i] = index;
        change_old[i] = old_value;
        change_response[i] = NEVER;
        change_seen_new[i] = '0;
        return i;
      end
    end
    fail("bench: too many table changes in flight");
    return 0;
  endfunction

  // Lookups may meet a tracked write, so the old row stays allowed until the response
  task automatic write_slot_row(int port, int row, logic [31:0] value, bit tracked);
    int change;
    logic [1:0] response;
    if (tracked) begin
      wait_change_free(0, port, row);
      change = new_change(0, port, row, slot_row(port, row));
    end
    /* verilator unroll_disable */ for (int k = 0; k < 4; k++) model_slot[port][4 * row + k] = value[8 * k +: 8];
    axi_write(interleave_address(port, row), value, 4'hF, response);
    if (response != RESP_OKAY) fail($sformatf("interleave write port %0d row %0d answered %0d", port, row, response));
    if (tracked) change_response[change] = response_cycle;
  endtask

  task automatic write_route_word(int word, logic [31:0] value, bit tracked);
    int change;
    logic [1:0] response;
    if (tracked) begin
      wait_change_free(1, 0, word);
      change = new_change(1, 0, word, route_word(word));
    end
    /* verilator unroll_disable */ for (int j = 0; j < 8; j++) begin
      model_route[8 * word + j] = value[4 * j +: 4];
      model_route_set[8 * word + j] = 1;
    end
    axi_write(route_address(word), value, 4'hF, response);
    if (response != RESP_OKAY) fail($sformatf("DPID route write word %0d answered %0d", word, response));
    if (tracked) change_response[change] = response_cycle;
  endtask

  // ==========================================================================
  // Rebind batches
  // ==========================================================================
  task automatic stage_records(int first);
    /* verilator unroll_disable */ for (int r = first; r < batch_port.size(); r++) begin
      reg_write(stage_address(r, 0), {5'b0, batch_entry[r]});
      reg_write(stage_address(r, 1), {16'b0, 8'(batch_binding[r]), 5'b0, 3'(batch_port[r])});
      model_stage_entry[r] = batch_entry[r];
      model_stage_key[r] = {8'(batch_binding[r]), 5'b0, 3'(batch_port[r])};
    end
  endtask

  task automatic wait_batch_retired();
    int waited;
    waited = 0;
    while (batch_live) begin
      @(posedge clk);
      waited++;
      if (waited > 50000) fail("bench: batch never retired");
    end
  endtask

  // The model switches to the records when the commit command leaves
  task automatic open_batch(int count);
    int h;
    int b;
    logic [33:0] inject;
    wait_batch_retired();
    inject = '0;
    if (model_ecc_inject[6]) inject[model_ecc_inject[5:0]] = ~inject[model_ecc_inject[5:0]];
    if (model_ecc_inject[14]) inject[model_ecc_inject[13:8]] = ~inject[model_ecc_inject[13:8]];
    batch_live = 1;
    batch_response = NEVER;
    batch_seen_new = '0;
    batch_committed = 0;
    batch_old_outstanding = 0;
    /* verilator unroll_disable */ for (int r = 0; r < count; r++) begin
      h = batch_port[r];
      b = batch_binding[r];
      if (!batch_member[h][b]) begin
        batch_member[h][b] = 1;
        batch_old_word[h][b] = model_codeword[h][b];
        batch_list_port.push_back(h);
        batch_list_binding.push_back(b);
      end
      model_codeword[h][b] = secded_encode(batch_entry[r]) ^ inject;
    end

    // Reports of the records' bindings that already wait in the completion
    // agent are reports of old entries too
    /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) begin
      if (drive_valid[e] && !report_drive[e].bogus) begin
        report_drive[e].old_batch = batch_member[report_drive[e].host][report_drive[e].binding];
        if (report_drive[e].old_batch) batch_old_outstanding++;
      end
      /* verilator unroll_disable */ foreach (report_queue[e][i]) begin
        if (report_queue[e][i].bogus) continue;
        report_queue[e][i].old_batch = batch_member[report_queue[e][i].host][report_queue[e][i].binding];
        if (report_queue[e][i].old_batch) batch_old_outstanding++;
      end
    end
  endtask

  // Undo a batch whose commit command never reached the core
  function automatic void cancel_batch();
    if (batch_seen_new != '0 || batch_committed) fail("a batch that never ran was seen in decisions");
    /* verilator unroll_disable */ foreach (batch_list_port[i]) begin
      model_codeword[batch_list_port[i]][batch_list_binding[i]] = batch_old_word[batch_list_port[i]][batch_list_binding[i]];
      batch_member[batch_list_port[i]][batch_list_binding[i]] = 0;
    end
    batch_list_port.delete();
    batch_list_binding.delete();
    batch_live = 0;
  endfunction

  function automatic void close_batch(longint at_cycle);
    if (!batch_committed) begin
      batch_committed = 1;
      if (batch_old_outstanding != 0) begin
        fail($sformatf("batch finished while %0d OK decisions on old entries have no completion (commit before drain)",
                       batch_old_outstanding));
      end
    end
    batch_response = at_cycle;
    model_batches++;
    model_ecc_inject = '0;
  endfunction

  int          batch_timeout;

  // Polls REBIND_STATUS until BUSY falls and checks the phase order and batch count
  task automatic wait_batch_done();
    logic [31:0] status;
    int          last_phase;
    longint      start;
    last_phase = 0;
    start = cycle;
    forever begin
      reg_read(ADDR_REBIND_STATUS, status);
      if (failed) return;
      if (!status[0]) break;
      if (status[3:1] == 3'd0 || status[3:1] == 3'd7) fail($sformatf("REBIND_STATUS busy with phase %0d", status[3:1]));
      if (int'(status[3:1]) < last_phase) fail($sformatf("REBIND_STATUS phase went back from %0d to %0d", last_phase, status[3:1]));
      last_phase = int'(status[3:1]);
      phases_seen[last_phase] = 1;
      if (cycle > start + batch_timeout) fail($sformatf("rebind batch not finished after %0d cycles", batch_timeout));
    end
    if (status[3:1] != 3'd0) fail($sformatf("REBIND_STATUS idle with phase %0d", status[3:1]));
    close_batch(response_cycle);
    if (status[31:16] != 16'(model_batches)) fail($sformatf("REBIND_STATUS counts %0d batches, expected %0d", status[31:16], model_batches));
  endtask

  task automatic run_batch(int count, bit stage);
    if (stage) stage_records(0);
    reg_write(ADDR_BATCH_COUNT, 32'(count));
    open_batch(count);
    reg_write(ADDR_REBIND_CTRL, 32'h1);
    wait_batch_done();
  endtask

  function automatic void clear_batch_records();
    batch_port.delete();
    batch_binding.delete();
    batch_entry.delete();
  endfunction

  function automatic void add_record(int port, int binding, logic [26:0] entry);
    batch_port.push_back(port);
    batch_binding.push_back(binding);
    batch_entry.push_back(entry);
  endfunction

  // ==========================================================================
  // Traffic control
  // ==========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic void traffic_off();
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      gen_period[h] = 0;
      gen_percent[h] = 0;
    end
  endfunction

  function automatic void traffic_period(int port, int period);
    gen_period[port] = period;
    gen_phase[port] = 0;
    gen_percent[port] = 0;
  endfunction

  function automatic void traffic_percent(int port, int percent);
    gen_period[port] = 0;
    gen_percent[port] = percent;
  endfunction

  function automatic bit port_quiet(int port);
    if (source_queue[port].size() != 0 || flight_queue[port].size() != 0) return 0;
    if (ok_count[port] != done_count[port]) return 0;
    return 1;
  endfunction

  function automatic bit all_quiet();
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) if (!port_quiet(h)) return 0;
    /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) if (report_queue[e].size() != 0 || drive_valid[e]) return 0;
    return 1;
  endfunction

  // Stops the generators and waits until every request has its decision and every report is back
  task automatic wait_quiet(int timeout);
    int waited;
    traffic_off();
    waited = 0;
    while (!all_quiet()) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
          $display("port %0d: %0d waiting, %0d in flight, %0d OK outstanding", h, source_queue[h].size(),
                   flight_queue[h].size(), ok_count[h] - done_count[h]);
        end
        fail($sformatf("traffic did not drain within %0d cycles", timeout));
        return;
      end
    end
    wait_cycles(4);
  endtask

  task automatic send_request(int port, logic [51:0] address);
    source_queue[port].push_back(new_request(port, address, 0));
  endtask

  // ==========================================================================
  // Address helpers
  // ==========================================================================
  function automatic logic [51:0] address_in(int port, int decoder);
    logic [23:0] upper;
    logic [27:0] lower;
    upper = model_base[port][decoder] + 24'($urandom_range(int'(model_limit[port][decoder] - model_base[port][decoder]), 0));
    lower = 28'({$urandom, $urandom});
    return {upper, lower};
  endfunction

  // Drawn evenly over the ranges of decoders 0 to decoders-1, which must not overlap,
  // so a larger range takes a larger share
  function automatic logic [51:0] address_over_ranges(int port, int decoders);
    int pick;
    int size;
    int total;
    total = 0;
    /* verilator unroll_disable */ for (int d = 0; d < decoders; d++) total += int'(model_limit[port][d] - model_base[port][d]) + 1;
    pick = int'($urandom_range(total - 1, 0));
    /* verilator unroll_disable */ for (int d = 0; d < decoders; d++) begin
      size = int'(model_limit[port][d] - model_base[port][d]) + 1;
      if (pick < size) return {model_base[port][d] + 24'(pick), 28'({$urandom, $urandom})};
      pick -= size;
    end
    return '0;
  endfunction

  function automatic logic [51:0] address_for_way(int port, int decoder, int way);
    logic [51:0] address;
    /* verilator unroll_disable */ for (int tries = 0; tries < 2000; tries++) begin
      address = address_in(port, decoder);
      if (interleave_way(address, model_mode[port][decoder], model_gran[port][decoder]) == way) return address;
    end
    fail($sformatf("bench: no address for way %0d of port %0d decoder %0d", way, port, decoder));
    return '0;
  endfunction

  // An address that no enabled decoder of the port holds
  function automatic logic [51:0] address_missing(int port);
    logic [51:0] address;
    /* verilator unroll_disable */ for (int tries = 0; tries < 2000; tries++) begin
      address = {$urandom, $urandom};
      if (find_decoder(port, address) < 0) return address;
    end
    fail("bench: no free address");
    return '0;
  endfunction

  // ==========================================================================
  // Standard configuration
  // ==========================================================================
  int          used_words    [$];
  int          bound_list    [PORTS][$];
  int          spare_decoder;
  int          used_decoders [$];

  // Fresh route words, each DPID sent to one of egress ports 0 to streams-1
  task automatic program_routes(int words, int streams = EGRESS);
    int          word;
    logic [31:0] value;
    used_words.delete();
    while (used_words.size() < words) begin
      word = random_range(0, 511);
      if (model_route_set[8 * word]) continue;
      used_words.push_back(word);
      value = $urandom;
      if (streams < EGRESS) begin
        /* verilator unroll_disable */ for (int j = 0; j < 8; j++) value[4 * j +: 4] = 4'(random_range(0, streams - 1));
      end
      write_route_word(word, value, 0);
    end
  endtask

  function automatic logic [11:0] random_dpid();
    return 12'(8 * used_words[$urandom_range(used_words.size() - 1, 0)] + random_range(0, 7));
  endfunction

  function automatic logic [11:0] dpid_for_egress(int egress);
    int choices [$];
    /* verilator unroll_disable */ foreach (used_words[i]) begin
      /* verilator unroll_disable */ for (int j = 0; j < 8; j++) begin
        if (model_route[8 * used_words[i] + j] == 4'(egress)) choices.push_back(8 * used_words[i] + j);
      end
    end
    if (choices.size() == 0) return random_dpid();
    return 12'(choices[$urandom_range(choices.size() - 1, 0)]);
  endfunction

  // Binding that the model picks for an address, or -1 on a decoder miss
  function automatic int binding_of(int port, logic [51:0] address);
    int decoder;
    decoder = find_decoder(port, address);
    if (decoder < 0) return -1;
    return int'(model_slot[port][16 * decoder + interleave_way(address, model_mode[port][decoder], model_gran[port][decoder])]);
  endfunction

  function automatic logic [3:0] random_mode();
    logic [3:0] modes [10] = '{4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd8, 4'd9, 4'd10, 4'd5, 4'd15};
    return modes[random_range(0, 9)];
  endfunction

  task automatic program_slots(int port, int decoder, int pick_from [$]);
    int          rows;
    logic [31:0] value;
    rows = (way_count(model_mode[port][decoder]) + 3) / 4;
    /* verilator unroll_disable */ for (int m = 0; m < rows; m++) begin
      /* verilator unroll_disable */ for (int k = 0; k < 4; k++) value[8 * k +: 8] = 8'(pick_from[$urandom_range(pick_from.size() - 1, 0)]);
      write_slot_row(port, 4 * decoder + m, value, 0);
    end
  endtask

  // Decoders 0 to decoders-1 of every port take random modes over a pool of bound
  // bindings. The last decoder maps every way to one spare binding per port.
  task automatic build_standard(int decoders, int per_port, int unbound_percent, int addresses_per_decoder);
    int          binding;
    logic [51:0] address;
    logic [23:0] base;
    int          picks [$];
    bit          taken [BINDINGS];
    logic [26:0] entry;
    int          order [$];

    program_routes(24);
    clear_batch_records();
    spare_decoder = DECODERS - 1;
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      bound_list[h].delete();
      /* verilator unroll_disable */ for (int b = 0; b < BINDINGS; b++) taken[b] = 0;
      while (bound_list[h].size() < per_port + 1) begin
        binding = random_range(0, 255);
        if (taken[binding]) continue;
        taken[binding] = 1;
        bound_list[h].push_back(binding);
        entry = make_entry(random_range(0, 99) >= unbound_percent || bound_list[h].size() == per_port + 1,
                           dpid_for_egress((3 * h + bound_list[h].size()) % EGRESS), 4'($urandom));
        add_record(h, binding, entry);
      end
    end
    run_batch(batch_port.size(), 1);

    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      pool[h].delete();
      picks.delete();
      /* verilator unroll_disable */ for (int i = 0; i < per_port; i++) picks.push_back(bound_list[h][i]);

      // Ranges in shuffled order, so that a lower decoder can sit above a higher one
      order.delete();
      /* verilator unroll_disable */ for (int d = 0; d < decoders; d++) order.push_back(d);
      order.shuffle();
      /* verilator unroll_disable */ for (int d = 0; d < decoders; d++) begin
        base = 24'(h * 24'h10_0000 + order[d] * 24'h1000 + random_range(0, 255) * 16);
        model_mode[h][d] = random_mode();
        model_gran[h][d] = 3'($urandom);
        program_slots(h, d, picks);
        write_decoder(h, d, base, base + 24'(random_range(0, 3)), 1, model_mode[h][d], model_gran[h][d]);
      end

      // Equal traffic for every reachable binding, so the report streams carry even loads
      /* verilator unroll_disable */ foreach (picks[i]) begin
        int found_count;
        found_count = 0;
        /* verilator unroll_disable */ for (int tries = 0; tries < 40 * decoders && found_count < addresses_per_decoder / 2; tries++) begin
          address = address_in(h, random_range(0, decoders - 1));
          if (binding_of(h, address) == picks[i]) begin
            pool[h].push_back(address);
            found_count++;
          end
        end
      end
      picks.delete();
      picks.push_back(bound_list[h][per_port]);
      base = 24'(h * 24'h10_0000 + 24'h8_0000);
      model_mode[h][spare_decoder] = 4'd0;
      model_gran[h][spare_decoder] = 3'd0;
      program_slots(h, spare_decoder, picks);
      write_decoder(h, spare_decoder, base, base, 1, 4'd0, 3'd0);
    end
  endtask

  function automatic int spare_binding(int port);
    return bound_list[port][bound_list[port].size() - 1];
  endfunction

  function automatic logic [51:0] spare_address(int port);
    return address_in(port, spare_decoder);
  endfunction

  // A bound entry that differs from the one in force
  function automatic logic [26:0] fresh_entry(int port, int binding, bit bound);
    logic [26:0] entry;
    logic [26:0] current;
    bit          corrected;
    bit          uncorrectable;
    secded_decode(model_codeword[port][binding], current, corrected, uncorrectable);
    /* verilator unroll_disable */ for (int tries = 0; tries < 100; tries++) begin
      entry = make_entry(bound, random_dpid(), 4'($urandom));
      if (entry != current && (bound || current[26])) return entry;
    end
    return make_entry(bound, random_dpid(), 4'($urandom));
  endfunction

  // ==========================================================================
  // Start, end and common checks
  // ==========================================================================
  task automatic init_bench();
    failed = 0;
    late_failure = "";
    bench_armed = 0;
    max_cycles = 200_000;
    batch_timeout = 40000;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    host_valid <= '0;
    host_addr <= '0;
    host_opcode <= '0;
    host_tag <= '0;
    dec_ready <= '0;
    cpl_valid <= '0;
    cpl_host <= '0;
    cpl_binding <= '0;
    axil_awvalid = 1'b0;
    axil_awaddr = '0;
    axil_wvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_bready = 1'b0;
    axil_arvalid = 1'b0;
    axil_araddr = '0;
    axil_rready = 1'b0;
    scan_en <= 1'b0;
    scan_in <= '0;
    core_state = 0;
    reg_state = 0;
    core_reset_edges = 0;
    core_fall_edge = NEVER;
    reg_reset_edges = 0;
    core_release_edge = NEVER;
    core_ready_edge = NEVER;
    monitor_aw = 0;
    monitor_w = 0;
    monitor_ar = 0;
    monitor_b_wait = 0;
    monitor_r_wait = 0;
    ar_handshake_cycle = NEVER;
    response_cycle = 0;
    bready_delay_max = 0;
    axi_accesses = 0;
    source_cap = 64;
    train_base = NEVER;
    train_wait_aw = 0;
    ready_mode = 0;
    ready_percent = 100;
    cpl_delay_min = 2;
    cpl_delay_max = 40;
    cpl_pause = 0;
    cpl_in_order = 0;
    cpl_due_order = 0;
    backlog_watch = 0;
    /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) begin
      cpl_hold_stream[e] = 0;
      decided_egress[e] = 0;
    end
    taken_log_on = 0;
    decisions_total = 0;
    completions_total = 0;
    host_stall_cycles = 0;
    meet_old = 0;
    meet_new = 0;
    phases_seen = '0;
    cpl_stall_cycles = 0;
    /* verilator unroll_disable */ for (int i = 0; i < 4; i++) status_count[i] = 0;
    /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) stream_taken[e] = 0;
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      next_tag[h] = 12'($urandom);
      gen_period[h] = 0;
      gen_phase[h] = 0;
      gen_percent[h] = 0;
      gen_ranges[h] = 0;
      accepted_count[h] = 0;
      train_armed[h] = 0;
      train_offset[h] = 0;
      train_length[h] = 0;
      stretch_left[h] = 0;
      stretch_state[h] = 0;
      decisions_port[h] = 0;
      bound_reported[h] = 0;
      dec_stop[h] = 0;
      outstanding_peak[h] = 0;
      last_latency[h] = 0;
      cpl_hold_port[h] = 0;
      /* verilator unroll_disable */ for (int b = 0; b < BINDINGS; b++) cpl_hold_binding[h][b] = 0;
      /* verilator unroll_disable */ for (int s = 0; s < SLOTS; s++) model_slot[h][s] = '0;
    end
    /* verilator unroll_disable */ for (int i = 0; i < 4096; i++) begin
      model_route[i] = '0;
      model_route_set[i] = 0;
    end
    /* verilator unroll_disable */ for (int r = 0; r < 256; r++) begin
      model_stage_entry[r] = '0;
      model_stage_key[r] = '0;
    end
    reset_core_model();
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    int          waited;
    waited = 0;
    while (core_state != 0) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) fail("host_ready never rose after the core reset");
    end
    do begin
      reg_read(ADDR_CORE_STATUS, data);
      waited++;
      if (waited > 4000) fail("CORE_STATUS.READY never rose");
    end while (!data[0] && !failed);
  endtask

  task automatic power_on();
    repeat (8) @(posedge clk);
    @(posedge reg_clk);
    settle();
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_core_ready();
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_OUTSTANDING_LIMIT, 32'd240, "OUTSTANDING_LIMIT");
  endtask

  task automatic check_counters();
    logic [31:0] data;
    logic [31:0] expected;
    /* verilator unroll_disable */ for (int half = 0; half < 2; half++) begin
      expected = '0;
      /* verilator unroll_disable */ for (int i = 0; i < 4; i++) expected[8 * i +: 8] = 8'(ok_count[4 * half + i] - done_count[4 * half + i]);
      reg_expect(half == 0 ? ADDR_OUTSTANDING_LO : ADDR_OUTSTANDING_HI, expected, half == 0 ? "OUTSTANDING_LO" : "OUTSTANDING_HI");
    end
    reg_expect(ADDR_DROPPED, 32'(model_dropped), "DROPPED");
    reg_expect(ADDR_DEC_ERROR, {16'b0, model_dec_error}, "DEC_ERROR");
    /* verilator unroll_disable */ for (int s = 0; s < SLICES; s++) begin
      reg_read(16'(ADDR_ECC_COUNT + 4 * s), data);
      if (!model_ecc_uncertain[s] && data != {16'(model_uncorrectable[s]), 16'(model_corrected[s])}) begin
        fail($sformatf("ECC_COUNT of slice %0d read 0x%08h, expected %0d uncorrectable and %0d corrected", s, data,
                       model_uncorrectable[s], model_corrected[s]));
      end
    end
    reg_read(ADDR_REBIND_STATUS, data);
    if (data != {16'(model_batches), 16'h0}) fail($sformatf("REBIND_STATUS read 0x%08h at rest, expected %0d batches", data, model_batches));
  endtask

  task automatic finish_run();
    wait_quiet(100000);
    check_counters();
    $display("%0d decisions (OK %0d, NO_HIT %0d, UNBOUND %0d, ECC %0d), %0d completions, %0d register accesses, %0d cycles",
             decisions_total, status_count[0], status_count[1], status_count[2], status_count[3], completions_total,
             axi_accesses, cycle);
    $display("batch phases seen by polls: %b (bit n is phase n)", phases_seen);
  endtask

  // Latency of one request at a time on an idle engine
  task automatic measure_latency(output int worst);
    longint seen;
    worst = 0;
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      seen = decisions_port[h];
      send_request(h, pool[h][0]);
      while (decisions_port[h] == seen && !failed) @(posedge clk);
      if (last_latency[h] != 9) fail($sformatf("port %0d: uncontended latency %0d cycles, specified 9", h, last_latency[h]));
      if (last_latency[h] > worst) worst = last_latency[h];
      wait_quiet(2000);
    end
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  // Decoders 0 to 3 of every port keep their ranges from the standard configuration and
  // become 8-way, with one bound binding in each of their 32 slots. The others are
  // disabled. Every DPID of the bindings goes to one of egress ports 0 to streams-1.
  task automatic build_narrow_egress(int streams, int addresses_per_slot);
    int          binding;
    int          chosen [PORTS][32];
    bit          taken  [BINDINGS];
    logic [26:0] entry;
    logic [31:0] value;

    program_routes(16, streams);
    clear_batch_records();
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      /* verilator unroll_disable */ for (int b = 0; b < BINDINGS; b++) taken[b] = 0;
      /* verilator unroll_disable */ for (int i = 0; i < 32; i++) begin
        do binding = random_range(0, 255); while (taken[binding]);
        taken[binding] = 1;
        chosen[h][i] = binding;
      end
    end

    // Ports h and h+4 share the entry of each slot, each of the 128 entries with a
    // DPID of its own. One STAGE_ENTRY write then serves two records, which keeps the
    // 256-record batch short to program.
    /* verilator unroll_disable */ for (int h = 0; h < PORTS / 2; h++) begin
      /* verilator unroll_disable */ for (int i = 0; i < 32; i++) begin
        entry = make_entry(1, 12'(8 * used_words[(32 * h + i) / 8] + (32 * h + i) % 8), 4'($urandom));
        add_record(h, chosen[h][i], entry);
        add_record(h + PORTS / 2, chosen[h + PORTS / 2][i], entry);
      end
    end
    /* verilator unroll_disable */ for (int r = 0; r < batch_port.size(); r++) begin
      if (r % 2 == 0) reg_write(stage_address(r, 0), {5'b0, batch_entry[r]});
      reg_write(stage_address(r, 1), {16'b0, 8'(batch_binding[r]), 5'b0, 3'(batch_port[r])});
      model_stage_entry[r] = batch_entry[r];
      model_stage_key[r] = {8'(batch_binding[r]), 5'b0, 3'(batch_port[r])};
    end
    run_batch(batch_port.size(), 0);

    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      /* verilator unroll_disable */ for (int d = 4; d < DECODERS; d++) begin
        if (model_enable[h][d]) begin
          model_enable[h][d] = 0;
          reg_write(dec_address(h, d, 2), decoder_control(h, d));
        end
      end
      pool[h].delete();
      /* verilator unroll_disable */ for (int d = 0; d < 4; d++) begin
        if (!model_enable[h][d]) fail($sformatf("bench: decoder %0d of port %0d has no range to keep", d, h));
        /* verilator unroll_disable */ for (int m = 0; m < 2; m++) begin
          /* verilator unroll_disable */ for (int k = 0; k < 4; k++) value[8 * k +: 8] = 8'(chosen[h][8 * d + 4 * m + k]);
          write_slot_row(h, 4 * d + m, value, 0);
        end
        model_mode[h][d] = 4'd3;
        model_gran[h][d] = 3'($urandom);
        reg_write(dec_address(h, d, 2), decoder_control(h, d));
        /* verilator unroll_disable */ for (int way = 0; way < 8; way++) begin
          /* verilator unroll_disable */ for (int i = 0; i < addresses_per_slot; i++) pool[h].push_back(address_for_way(h, d, way));
        end
      end
    end
  endtask

  // Expected load of each stream at four lookups per cycle, from the address pools
  function automatic void stream_offered(output real offered [EGRESS]);
    logic [26:0] data;
    bit          corrected;
    bit          uncorrectable;
    /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) offered[e] = 0.0;
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      /* verilator unroll_disable */ foreach (pool[h][i]) begin
        secded_decode(model_codeword[h][binding_of(h, pool[h][i])], data, corrected, uncorrectable);
        offered[model_route[data[25:14]]] += 0.5 / real'(pool[h].size());
      end
    end
  endfunction

  // The same when every port draws over the ranges of its first decoders, each of
  // them a power-of-two interleave whose ways share its range evenly
  function automatic void stream_offered_ranges(int decoders, output real offered [EGRESS]);
    logic [26:0] data;
    bit          corrected;
    bit          uncorrectable;
    int          ways;
    real         total;
    real         share;
    /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) offered[e] = 0.0;
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      total = 0.0;
      /* verilator unroll_disable */ for (int d = 0; d < decoders; d++) total += real'(model_limit[h][d] - model_base[h][d]) + 1.0;
      /* verilator unroll_disable */ for (int d = 0; d < decoders; d++) begin
        ways = way_count(model_mode[h][d]);
        share = 0.5 * (real'(model_limit[h][d] - model_base[h][d]) + 1.0) / total / real'(ways);
        /* verilator unroll_disable */ for (int k = 0; k < ways; k++) begin
          secded_decode(model_codeword[h][model_slot[h][16 * d + k]], data, corrected, uncorrectable);
          offered[model_route[data[25:14]]] += share;
        end
      end
    end
  endfunction

  // Every port at one request every two cycles, each report due 20 to 150 cycles
  // after its decision and returned in due order
  function automatic void due_order_load();
    cpl_delay_min = 20;
    cpl_delay_max = 150;
    cpl_due_order = 1;
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      traffic_period(h, 2);
      gen_phase[h] = random_range(0, 1);
    end
  endfunction

  // Reports whose due cycle has passed and that no stream has transferred yet
  function automatic int reports_waiting();
    int count;
    count = 0;
    /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) begin
      if (drive_valid[e]) count++;
      /* verilator unroll_disable */ foreach (report_queue[e][i]) if (report_queue[e][i].due_cycle <= cycle) count++;
    end
    return count;
  endfunction

  localparam int WAITING_SAMPLE = 16;
  localparam int WAITING_GROWTH = 64;

  // Decisions of a window and of its second half, transfers of each stream, and the
  // waiting reports averaged over its first and last quarters, since a single
  // sample swings with the delays drawn
  task automatic watch_window(input int cycles, output longint decisions, output longint late_decisions,
                              output longint taken [EGRESS], output longint decided [EGRESS],
                              output real waiting_start, output real waiting_end);
    int     samples [$];
    int     quarter;
    longint start;
    longint middle;

    settle();
    start = decisions_total;
    middle = decisions_total;
    /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) begin
      taken[e] = stream_taken[e];
      decided[e] = decided_egress[e];
    end
    /* verilator unroll_disable */ for (int n = 0; n < cycles / WAITING_SAMPLE; n++) begin
      if (n == cycles / WAITING_SAMPLE / 2) middle = decisions_total;
      repeat (WAITING_SAMPLE) @(negedge clk);
      samples.push_back(reports_waiting());
    end
    decisions = decisions_total - start;
    late_decisions = decisions_total - middle;
    /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) begin
      taken[e] = stream_taken[e] - taken[e];
      decided[e] = decided_egress[e] - decided[e];
    end

    quarter = samples.size() / 4;
    waiting_start = 0.0;
    waiting_end = 0.0;
    /* verilator unroll_disable */ for (int n = 0; n < quarter; n++) begin
      waiting_start += real'(samples[n]) / real'(quarter);
      waiting_end += real'(samples[samples.size() - quarter + n]) / real'(quarter);
    end
  endtask

  // Full load with every report on its decision's egress port, over egress_streams of
  // the 16 streams (eight by default)
  task automatic narrow_egress_load();
    longint      window;
    longint      decisions;
    longint      late_decisions;
    longint      taken   [EGRESS];
    longint      decided [EGRESS];
    real         offered [EGRESS];
    real         offered_peak;
    real         carried;
    real         carried_peak;
    real         waiting_start;
    real         waiting_end;
    longint      outstanding_most;

    wait_quiet(4000);
    build_narrow_egress(egress_streams, 4);
    stream_offered(offered);
    offered_peak = 0.0;
    /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) if (offered[e] > offered_peak) offered_peak = offered[e];
    if (offered_peak >= 1.0) fail($sformatf("bench: one report stream is offered %.3f reports per cycle", offered_peak));

    due_order_load();
    wait_cycles(3000);
    window = 10000;
    watch_window(int'(window), decisions, late_decisions, taken, decided, waiting_start, waiting_end);

    carried_peak = 0.0;
    /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) begin
      carried = real'(taken[e]) / real'(window);
      if (carried > carried_peak) carried_peak = carried;
    end
    outstanding_most = 0;
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) if (outstanding_peak[h] > outstanding_most) outstanding_most = outstanding_peak[h];
    $display("FIGURE egress_lookups_per_cycle %.3f", real'(decisions) / real'(window));
    $display("FIGURE egress_stream_load_peak %.3f", carried_peak);
    $display("FIGURE egress_stream_offered_peak %.3f", offered_peak);
    $display("FIGURE egress_waiting_start %.1f", waiting_start);
    $display("FIGURE egress_waiting_end %.1f", waiting_end);
    if (decisions < 4 * window) begin
      fail_at_end($sformatf("%0d decisions in the %0d-cycle window with reports on %0d egress streams, the offered load is %0d (busiest stream %.3f reports per cycle, outstanding peak %0d)",
                            decisions, window, egress_streams, 4 * window, carried_peak, outstanding_most));
    end
    if (waiting_end - waiting_start > real'(WAITING_GROWTH)) begin
      fail_at_end($sformatf("reports due and not taken grew from %.1f to %.1f in the %0d-cycle window with reports on %0d egress streams",
                            waiting_start, waiting_end, window, egress_streams));
    end
    wait_quiet(100000);
    cpl_due_order = 0;
  endtask

  task automatic test_workload();
    int     latency;
    longint decisions_start;
    longint completions_start;
    longint window_start;
    longint window;
    logic [31:0] status;

    build_standard(6, 12, 0, 8);
    measure_latency(latency);

    // Full load
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) traffic_period(h, 2);
    cpl_delay_min = 4;
    cpl_delay_max = 60;
    wait_cycles(600);
    window = 10240;
    window_start = cycle;
    decisions_start = decisions_total;
    completions_start = completions_total;
    wait_cycles(int'(window));
    $display("FIGURE lookups_per_cycle %.3f", real'(decisions_total - decisions_start) / real'(window));
    $display("FIGURE completions_per_cycle %.3f", real'(completions_total - completions_start) / real'(window));
    $display("FIGURE latency_cycles %0d", latency);
    $display("FIGURE steady_from_ns %.1f", real'(window_start) * period_ns);
    $display("FIGURE steady_to_ns %.1f", real'(window_start + window) * period_ns);
    if (decisions_total - decisions_start != 4 * window) begin
      fail_at_end($sformatf("%0d decisions in the %0d-cycle window, the offered load is %0d", decisions_total - decisions_start,
                     window, 4 * window));
    end

    // Batch drain under full load: each port's spare binding keeps OK decisions
    // without completions, so the controller polls while the other bindings run.
    clear_batch_records();
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      cpl_hold_binding[h][spare_binding(h)] = 1;
      /* verilator unroll_disable */ for (int i = 0; i < 4; i++) send_request(h, spare_address(h));
      add_record(h, spare_binding(h), fresh_entry(h, spare_binding(h), 1));
    end
    stage_records(0);
    reg_write(ADDR_BATCH_COUNT, 32'(batch_port.size()));
    open_batch(batch_port.size());
    reg_write(ADDR_REBIND_CTRL, 32'h1);
    do begin
      reg_read(ADDR_REBIND_STATUS, status);
    end while (status[0] && status[3:1] < 3'd4 && !failed);
    if (status[3:1] != 3'd4) fail($sformatf("batch left phase %0d without reaching drain while completions were held", status[3:1]));
    decisions_start = decisions_total;
    wait_cycles(2048);
    $display("FIGURE drain_lookups_per_cycle %.3f", real'(decisions_total - decisions_start) / 2048.0);
    reg_read(ADDR_REBIND_STATUS, status);
    if (status[3:1] != 3'd4) fail($sformatf("batch left drain (phase %0d) while completions were held", status[3:1]));
    if (real'(decisions_total - decisions_start) / 2048.0 < 3.74) begin
      fail_at_end("drain polls took more than one slot in 16 of every slice");
    end
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) cpl_hold_binding[h][spare_binding(h)] = 0;
    wait_batch_done();
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) send_request(h, spare_address(h));
    narrow_egress_load();
    finish_run();
  endtask

  // ==========================================================================
  // Run: steady
  // ==========================================================================
  localparam int STEADY_JUDGED = 20_000;
  localparam int STEADY_LATE   = STEADY_JUDGED / 2;

  // A plusarg of decimal digits, fallback when absent and -1 when malformed
  function automatic int plusarg_count(string name, int fallback);
    string text;
    int    value;
    if (!$test$plusargs(name)) return fallback;
    text = "";
    void'($value$plusargs({name, "=%s"}, text));
    value = (text.len() >= 1 && text.len() <= 6) ? text.atoi() : -1;
    /* verilator unroll_disable */ for (int i = 0; i < text.len(); i++) if (text[i] < "0" || text[i] > "9") value = -1;
    return value;
  endfunction

  // Decoders 0 and 1 of every port interleave 16 ways over 16 bound bindings each,
  // every binding with a DPID of its own. Taken in random order, the bindings fill
  // the first busy stream with lead_bindings and the others busy_bindings at a
  // time, and then go in turn to other_streams more, or with at_random each to one
  // of other_streams. The egress ports are drawn too.
  task automatic build_steady(int busy_streams, int busy_bindings, int lead_bindings, int other_streams, bit at_random);
    int          chosen [PORTS][32];
    int          stream [256];
    int          order  [256];
    int          egress [EGRESS];
    bit          taken  [BINDINGS];
    int          swap;
    int          j;
    int          binding;
    int          word;
    int          busy_total;
    logic [31:0] value;
    logic [23:0] base;

    // Egress ports and bindings shuffled
    /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) egress[e] = e;
    /* verilator unroll_disable */ for (int e = EGRESS - 1; e > 0; e--) begin
      j = random_range(0, e);
      swap = egress[e];
      egress[e] = egress[j];
      egress[j] = swap;
    end
    /* verilator unroll_disable */ for (int k = 0; k < 256; k++) order[k] = k;
    /* verilator unroll_disable */ for (int k = 255; k > 0; k--) begin
      j = random_range(0, k);
      swap = order[k];
      order[k] = order[j];
      order[j] = swap;
    end

    // Streams of the plan
    busy_total = (busy_streams > 0) ? lead_bindings + (busy_streams - 1) * busy_bindings : 0;
    /* verilator unroll_disable */ for (int n = 0; n < 256; n++) begin
      if (at_random) stream[order[n]] = egress[random_range(0, other_streams - 1)];
      else if (n < busy_total) stream[order[n]] = egress[(n < lead_bindings) ? 0 : 1 + (n - lead_bindings) / busy_bindings];
      else stream[order[n]] = egress[busy_streams + (n - busy_total) % other_streams];
    end

    // Binding k of the plan is binding i = k % 32 of port k / 32, with DPID
    // 8 x used_words[k / 8] + k % 8
    used_words.delete();
    while (used_words.size() < 32) begin
      word = random_range(0, 511);
      if (model_route_set[8 * word]) continue;
      /* verilator unroll_disable */ for (int i = 0; i < 8; i++) value[4 * i +: 4] = 4'(stream[8 * used_words.size() + i]);
      used_words.push_back(word);
      write_route_word(word, value, 0);
    end
    clear_batch_records();
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      /* verilator unroll_disable */ for (int b = 0; b < BINDINGS; b++) taken[b] = 0;
      /* verilator unroll_disable */ for (int i = 0; i < 32; i++) begin
        do binding = random_range(0, 255); while (taken[binding]);
        taken[binding] = 1;
        chosen[h][i] = binding;
        add_record(h, binding, make_entry(1, 12'(8 * used_words[(32 * h + i) / 8] + i % 8), 4'($urandom)));
      end
    end
    run_batch(batch_port.size(), 1);

    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      pool[h].delete();
      /* verilator unroll_disable */ for (int d = 0; d < 2; d++) begin
        /* verilator unroll_disable */ for (int m = 0; m < 4; m++) begin
          /* verilator unroll_disable */ for (int k = 0; k < 4; k++) value[8 * k +: 8] = 8'(chosen[h][16 * d + 4 * m + k]);
          write_slot_row(h, 4 * d + m, value, 0);
        end
        base = 24'(h * 24'h10_0000 + d * 24'h1000 + random_range(0, 255) * 16);
        write_decoder(h, d, base, base + 24'(random_range(0, 3)), 1, 4'd4, 3'($urandom));
        /* verilator unroll_disable */ for (int way = 0; way < 16; way++) begin
          /* verilator unroll_disable */ for (int i = 0; i < 2; i++) pool[h].push_back(address_for_way(h, d, way));
        end
      end
    end
  endtask

  task automatic test_steady();
    int          steady_case;
    int          steady_cycles;
    int          busy_streams;
    int          busy_bindings;
    int          lead_bindings;
    int          other_streams;
    bit          at_random;
    bit          over_ranges;
    real         offered [EGRESS];
    real         offered_peak;
    real         carried;
    real         carried_least;
    real         measured;
    real         measured_peak;
    longint      decisions;
    longint      late_decisions;
    longint      taken [EGRESS];
    longint      decided [EGRESS];
    real         waiting_start;
    real         waiting_end;

    steady_case = plusarg_count("case", 2);
    steady_cycles = plusarg_count("steady_cycles", 33_000);
    case (steady_case)
      1:       {busy_streams, busy_bindings, lead_bindings, other_streams, at_random} = {32'd5, 32'd51, 32'd51, 32'd1, 1'b0};
      2:       {busy_streams, busy_bindings, lead_bindings, other_streams, at_random} = {32'd1, 32'd51, 32'd51, 32'd7, 1'b0};
      3:       {busy_streams, busy_bindings, lead_bindings, other_streams, at_random} = {32'd1, 32'd48, 32'd48, 32'd7, 1'b0};
      4:       {busy_streams, busy_bindings, lead_bindings, other_streams, at_random} = {32'd1, 32'd61, 32'd61, 32'd7, 1'b0};
      5:       {busy_streams, busy_bindings, lead_bindings, other_streams, at_random} = {32'd1, 32'd45, 32'd45, 32'd7, 1'b0};
      6:       {busy_streams, busy_bindings, lead_bindings, other_streams, at_random} = {32'd0, 32'd0, 32'd0, 32'd8, 1'b1};
      7:       {busy_streams, busy_bindings, lead_bindings, other_streams, at_random} = {32'd4, 32'd61, 32'd61, 32'd1, 1'b0};
      8:       {busy_streams, busy_bindings, lead_bindings, other_streams, at_random} = {32'd2, 32'd61, 32'd61, 32'd3, 1'b0};
      9:       {busy_streams, busy_bindings, lead_bindings, other_streams, at_random} = {32'd3, 32'd61, 32'd61, 32'd2, 1'b0};
      10:      {busy_streams, busy_bindings, lead_bindings, other_streams, at_random} = {32'd0, 32'd0, 32'd0, 32'd16, 1'b1};
      11:      {busy_streams, busy_bindings, lead_bindings, other_streams, at_random} = {32'd2, 32'd61, 32'd61, 32'd3, 1'b0};
      12:      {busy_streams, busy_bindings, lead_bindings, other_streams, at_random} = {32'd2, 32'd61, 32'd63, 32'd3, 1'b0};
      default: fail("bench: +case= takes a steady case from 1 to 12");
    endcase
    over_ranges = (steady_case == 11);
    if (steady_cycles < STEADY_JUDGED + 3000) fail($sformatf("bench: +steady_cycles= takes %0d cycles or more", STEADY_JUDGED + 3000));
    if (failed) return;
    max_cycles = longint'(steady_cycles) + 40_000;

    build_steady(busy_streams, busy_bindings, lead_bindings, other_streams, at_random);
    if (over_ranges) begin
      /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) gen_ranges[h] = 2;
      stream_offered_ranges(2, offered);
    end else begin
      stream_offered(offered);
    end
    offered_peak = 0.0;
    /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) if (offered[e] > offered_peak) offered_peak = offered[e];
    if (offered_peak >= 1.0) fail($sformatf("bench: one report stream is offered %.3f reports per cycle", offered_peak));

    due_order_load();
    wait_cycles(steady_cycles - STEADY_JUDGED);
    watch_window(STEADY_JUDGED, decisions, late_decisions, taken, decided, waiting_start, waiting_end);

    // The busiest stream that carried least
    carried_least = 1.0;
    measured_peak = 0.0;
    /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) begin
      carried = real'(taken[e]) / real'(STEADY_JUDGED);
      measured = real'(decided[e]) / real'(STEADY_JUDGED);
      if (offered[e] == offered_peak && carried < carried_least) carried_least = carried;
      if (measured > measured_peak) measured_peak = measured;
    end
    $display("FIGURE steady_lookups_per_cycle %.3f", real'(late_decisions) / real'(STEADY_LATE));
    $display("FIGURE steady_waiting_start %.1f", waiting_start);
    $display("FIGURE steady_waiting_end %.1f", waiting_end);
    $display("FIGURE steady_busiest_offered %.3f", offered_peak);
    $display("FIGURE steady_busiest_carried %.3f", carried_least);
    $display("FIGURE steady_busiest_measured %.3f", measured_peak);
    if (late_decisions < 4 * STEADY_LATE) begin
      fail_at_end($sformatf("steady case %0d: %0d decisions in the last %0d cycles, the offered load is %0d",
                            steady_case, late_decisions, STEADY_LATE, 4 * STEADY_LATE));
    end
    if (waiting_end - waiting_start > real'(WAITING_GROWTH)) begin
      fail_at_end($sformatf("steady case %0d: reports due and not taken grew from %.1f to %.1f over the last %0d cycles",
                            steady_case, waiting_start, waiting_end, STEADY_JUDGED));
    end
    finish_run();
  endtask

  // ==========================================================================
  // Run: rebind
  // ==========================================================================
  task automatic random_batch(int count);
    int          h;
    int          b;
    int          pick;
    logic [26:0] entry;
    clear_batch_records();
    /* verilator unroll_disable */ for (int r = 0; r < count; r++) begin
      if (r > 0 && random_range(0, 99) < 15) begin
        pick = random_range(0, r - 1);
        h = batch_port[pick];
        b = batch_binding[pick];
      end else begin
        h = random_range(0, PORTS - 1);
        b = bound_list[h][random_range(0, bound_list[h].size() - 2)];
      end
      entry = fresh_entry(h, b, random_range(0, 99) >= 12);
      add_record(h, b, entry);
    end
  endtask

  // A train of requests on one batch binding starts a set number of cycles after the
  // commit command is taken, so over the sweep the commit meets it at every stage.
  task automatic commit_sweep(int port, bit neighbour_loaded);
    int          binding;
    int          clean_runs;
    logic [51:0] address;
    string       line;
    int          offset;
    int          first_new;
    int          old_count;
    int          new_count;
    int          sweep_first_held;

    binding = spare_binding(port);
    address = spare_address(port);
    traffic_period(port, 0);
    traffic_percent(port, 0);
    traffic_period(port ^ 1, neighbour_loaded ? 2 : 0);
    if (!neighbour_loaded) traffic_percent(port ^ 1, 0);
    wait_cycles(200);
    clean_runs = 0;
    offset = 0;
    sweep_first_held = -1;
    line = "";
    while (clean_runs < 4 && offset < 160 && !failed) begin
      while (!port_quiet(port)) @(posedge clk);
      clear_batch_records();
      add_record(port, binding, fresh_entry(port, binding, 1));
      stage_records(0);
      if (offset == 0) reg_write(ADDR_BATCH_COUNT, 32'd1);
      open_batch(1);
      probe_log[port].delete();
      train_addr[port] = address;
      train_length[port] = 4;
      train_offset[port] = offset;
      train_base = NEVER;
      train_armed[port] = 1;
      train_wait_aw = 1;
      reg_write(ADDR_REBIND_CTRL, 32'h1);
      wait_batch_done();
      while (probe_log[port].size() < 4 && !failed) @(posedge clk);
      old_count = 0;
      new_count = 0;
      first_new = -1;
      /* verilator unroll_disable */ foreach (probe_log[port][i]) begin
        if (probe_log[port][i].entry_new) begin
          new_count++;
          if (first_new < 0) first_new = int'(probe_log[port][i].decision_cycle - probe_log[port][i].accept_cycle);
        end else begin
          old_count++;
        end
      end
      if (new_count == 4 && first_new > 9 && sweep_first_held < 0) sweep_first_held = offset;
      line = {line, $sformatf(" %0d:%0d/%0d", offset, old_count, first_new)};
      clean_runs = (new_count == 4 && first_new == 9) ? clean_runs + 1 : 0;
      offset++;
    end
    $display("commit sweep port %0d (neighbour %s): offset:old/first-new-latency%s", port,
             neighbour_loaded ? "loaded" : "idle", line);
    if (sweep_first_held < 0) fail($sformatf("commit sweep on port %0d never met a held request", port));
    train_base = NEVER;
  endtask

  task automatic test_rebind();
    int batches;
    build_standard(6, 16, 10, 8);
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) traffic_percent(h, 45);
    cpl_delay_min = 2;
    cpl_delay_max = 80;
    ready_mode = 1;
    ready_percent = 85;
    wait_cycles(300);
    /* verilator unroll_disable */ for (batches = 0; batches < 6; batches++) begin
      random_batch(random_range(8, 40));
      stage_records(0);
      run_batch(batch_port.size(), 0);
      wait_cycles(random_range(50, 300));
    end
    ready_mode = 0;
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) traffic_period(h, 2);
    commit_sweep(2, 0);
    commit_sweep(5, 1);
    finish_run();
  endtask

  // ==========================================================================
  // Run: core_reset
  // ==========================================================================
  // rst_n low at one clk edge, or at four, starting with the edge between
  // two reg_clk edges. Called at the falling clk edge after a reg_clk edge.
  task automatic core_reset_pulse(int edges);
    rst_n = 1'b0;
    repeat (edges) settle();
    rst_n = 1'b1;
  endtask

  // A core-side access accepted at the AXI port and cut by a core reset
  // gets SLVERR, even from a reset that no reg_clk edge samples
  task automatic core_reset_cuts_access();
    logic [31:0] data;
    logic [1:0]  response;
    bit          cut;
    string       kind;

    wait_quiet(4000);
    /* verilator unroll_disable */ for (int write = 0; write < 2; write++) begin
      /* verilator unroll_disable */ for (int edges = 1; edges <= 4; edges += 3) begin
        /* verilator unroll_disable */ for (int offset = 0; offset < 3; offset++) begin
          kind = $sformatf("%s cut %0d reg_clk cycles after its address by a %0d-cycle core reset", write ? "write" : "read", offset, edges);
          if (write) axi_write_address(ADDR_OUTSTANDING_LIMIT, 32'd33, 4'hF, cut);
          else axi_read_address(offset == 2 ? route_address(used_words[0]) : ADDR_OUTSTANDING_LIMIT, cut);
          repeat (offset) begin
            @(posedge reg_clk);
            settle();
          end
          core_reset_pulse(edges);
          if (write) axi_write_response(response);
          else axi_read_response(data, response);
          if (response != RESP_SLVERR) fail_at_end($sformatf("core register %s answered %0d, expected SLVERR", kind, response));
          wait_core_ready();
          reg_expect(ADDR_OUTSTANDING_LIMIT, 32'd240, $sformatf("OUTSTANDING_LIMIT after a %s", kind));
        end
      end
    end
  endtask

  // A core-side access offered one clk cycle before rst_n falls, or with it, and held.
  // Let E0 be the first edge with rst_n low. The address must not be taken from E0+2
  // until the sweep ends, and an access taken after the sweep must complete normally.
  // The sweep has ended two edges before host_ready is seen high again, since the port
  // registers raise host_ready one edge after CORE_STATUS.READY.
  task automatic core_reset_meets_offer();
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0]  response;
    bit          address_taken;
    bit          data_taken;
    bit          answered;
    int          waited;
    longint      sync_edge;
    longint      fall_edge;
    longint      taken_edge;
    longint      sweep_end;
    string       access;
    string       phase_text;
    string       lead_text;
    string       kind;
    string       edges_text;

    wait_quiet(4000);
    /* verilator unroll_disable */ for (int write = 0; write < 2; write++) begin
      /* verilator unroll_disable */ for (int phase = 0; phase < 2; phase++) begin
        /* verilator unroll_disable */ for (int lead = 1; lead >= 0; lead--) begin
          /* verilator unroll_disable */ for (int edges = 1; edges <= 4; edges++) begin
            if (write) access = "write";
            else access = "read";
            if (phase) phase_text = "E0+1 and E0+3";
            else phase_text = "E0 and E0+2";
            if (lead) lead_text = "one cycle before";
            else lead_text = "with";
            kind = $sformatf("%s of OUTSTANDING_LIMIT offered %s a %0d-cycle core reset with reg_clk edges at %s",
                             access, lead_text, edges, phase_text);
            previous = 32'(100 + 10 * edges + 4 * phase + 2 * lead + write);
            value = 32'(150 + 10 * edges + 4 * phase + 2 * lead);
            reg_write(ADDR_OUTSTANDING_LIMIT, previous);

            // Offer and reset at falling clk edges
            @(posedge reg_clk);
            sync_edge = cycle;
            settle();
            repeat (1 + phase - lead) settle();
            if (write) begin
              axil_awaddr = ADDR_OUTSTANDING_LIMIT;
              axil_wdata = value;
              axil_wstrb = 4'hF;
              axil_awvalid = 1'b1;
              axil_wvalid = 1'b1;
              axil_bready = 1'b1;
            end else begin
              axil_araddr = ADDR_OUTSTANDING_LIMIT;
              axil_arvalid = 1'b1;
              axil_rready = 1'b1;
            end
            taken_edge = NEVER;
            answered = 0;
            waited = 0;
            fork
              begin
                repeat (lead) settle();
                rst_n = 1'b0;
                repeat (edges) settle();
                rst_n = 1'b1;
              end
              while (!answered && !failed) begin
                @(posedge reg_clk);
                address_taken = write ? (axil_awvalid && axil_awready) : (axil_arvalid && axil_arready);
                data_taken = axil_wvalid && axil_wready;
                if (address_taken) taken_edge = cycle;
                if (write ? (axil_bvalid && axil_bready) : (axil_rvalid && axil_rready)) begin
                  answered = 1;
                  response = write ? axil_bresp : axil_rresp;
                  data = axil_rdata;
                end
                settle();
                if (address_taken) begin
                  axil_awvalid = 1'b0;
                  axil_arvalid = 1'b0;
                end
                if (data_taken) axil_wvalid = 1'b0;
                if (answered) begin
                  axil_bready = 1'b0;
                  axil_rready = 1'b0;
                end
                waited++;
                if (waited > AXI_TIMEOUT) fail($sformatf("core register %s not answered", kind));
              end
            join
            wait_core_ready();
            fall_edge = core_fall_edge;
            if (fall_edge != sync_edge + 2 + phase) fail($sformatf("bench: rst_n first sampled low at edge %0d, expected %0d", fall_edge, sync_edge + 2 + phase));
            sweep_end = core_ready_edge - 2;
            edges_text = $sformatf("offered from edge %0d, rst_n low at edges %0d to %0d, address taken at edge %0d (E0+%0d), host_ready high again at edge %0d (E0+%0d), answered %0d",
                                   fall_edge - lead, fall_edge, fall_edge + edges - 1, taken_edge, taken_edge - fall_edge,
                                   core_ready_edge, core_ready_edge - fall_edge, response);
            $display("core register %s: %s", kind, edges_text);

            // Taken in the reset or sweep, taken after it, or taken early
            if (taken_edge >= fall_edge + 2 && taken_edge <= sweep_end) begin
              fail_at_end($sformatf("core register %s taken during the core reset or sweep: %s", kind, edges_text));
            end else if (taken_edge > sweep_end) begin
              if (response != RESP_OKAY) fail_at_end($sformatf("core register %s taken after the sweep answered %0d: %s", kind, response, edges_text));
              if (!write && data != 32'd240) fail_at_end($sformatf("core register %s taken after the sweep read 0x%08h, expected 240: %s", kind, data, edges_text));
              if (write) reg_expect_late(ADDR_OUTSTANDING_LIMIT, value, $sformatf("OUTSTANDING_LIMIT after a %s taken after the sweep", kind));
            end else begin
              if (response != RESP_SLVERR && !(response == RESP_OKAY && (write || data == previous))) begin
                fail_at_end($sformatf("core register %s taken before the core reset answered %0d with 0x%08h: %s", kind, response, data, edges_text));
              end
              reg_expect_late(ADDR_OUTSTANDING_LIMIT, 32'd240, $sformatf("OUTSTANDING_LIMIT after a %s taken before the core reset", kind));
            end
          end
        end
      end
    end
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    logic [1:0]  response;
    bit          cut;
    bit          seen_catch_up;
    longint      read_accept;
    int          decoders;
    longint      ok_before;

    build_standard(5, 14, 0, 8);
    decoders = 5;
    used_decoders.delete();
    /* verilator unroll_disable */ for (int d = 0; d < decoders; d++) used_decoders.push_back(d);
    used_decoders.push_back(spare_decoder);
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      traffic_percent(h, 50);
      cpl_hold_binding[h][bound_list[h][0]] = 1;
    end
    wait_cycles(400);

    // Long batch, reset in its catch-up phase
    clear_batch_records();
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      /* verilator unroll_disable */ for (int i = 1; i < 14; i++) add_record(h, bound_list[h][i], fresh_entry(h, bound_list[h][i], 1));
    end
    stage_records(0);
    reg_write(ADDR_BATCH_COUNT, 32'(batch_port.size()));
    open_batch(batch_port.size());
    reg_write(ADDR_REBIND_CTRL, 32'h1);
    seen_catch_up = 0;
    while (!seen_catch_up && !failed) begin
      reg_read(ADDR_REBIND_STATUS, data);
      if (!data[0]) fail("batch ended before its catch-up phase was seen");
      if (data[3:1] == 3'd6) seen_catch_up = 1;
    end
    traffic_off();

    // A core register write in flight meets the reset
    axi_write_address(ADDR_OUTSTANDING_LIMIT, 32'd17, 4'hF, cut);
    rst_n = 1'b0;
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) cpl_hold_binding[h][bound_list[h][0]] = 0;
    axi_write_response(response);
    if (response != RESP_SLVERR) fail_at_end($sformatf("OUTSTANDING_LIMIT write in flight at the core reset answered %0d, expected SLVERR", response));
    reg_expect(ADDR_ID, ID_VALUE, "ID during core reset");
    reg_expect(ADDR_CORE_STATUS, 32'h0, "CORE_STATUS during core reset");
    wait_cycles(20);
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      if (source_queue[h].size() == 0) send_request(h, pool[h][0]);
    end

    // The read waits at the port through the sweep
    fork
      axi_read(ADDR_OUTSTANDING_LIMIT, data, response);
      begin
        wait_cycles(6);
        settle();
        rst_n = 1'b1;
      end
    join
    read_accept = ar_handshake_cycle;
    if (response != RESP_OKAY || data != 32'd240) begin
      fail($sformatf("first core read after the sweep answered %0d with 0x%08h, expected OKAY with 240", response, data));
    end
    if (read_accept > core_ready_edge + 8) fail($sformatf("first core access accepted %0d cycles after host_ready rose", read_accept - core_ready_edge));
    $display("core ready %0d cycles after rst_n rose, first core access accepted %0d cycles after it",
             core_ready_edge - core_release_edge, read_accept - core_release_edge);
    wait_quiet(2000);
    if (model_dec_error[7:0] != 8'hFF) fail("first requests after the core reset did not all end as NO_HIT");

    // Registers back at reset values
    reg_expect(ADDR_CORE_STATUS, 32'h1, "CORE_STATUS");
    reg_expect(ADDR_OUTSTANDING_LIMIT, 32'd240, "OUTSTANDING_LIMIT");
    reg_expect(ADDR_ECC_INJECT, 32'h0, "ECC_INJECT");
    reg_expect(ADDR_BATCH_COUNT, 32'h0, "BATCH_COUNT");
    reg_expect(dec_address(3, 2, 0), 32'h0, "DEC_BASE");
    reg_expect(dec_address(3, 2, 2), 32'h0, "DEC_CTRL");
    check_counters();
    reg_write(ADDR_DEC_ERROR, 32'hFFFF);
    model_dec_error = '0;

    // Tables again, every binding unbound
    ok_before = status_count[STATUS_OK] + status_count[STATUS_ECC];
    /* verilator unroll_disable */ for (int w = 0; w < used_words.size(); w++) write_route_word(used_words[w], route_word(used_words[w]), 0);
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      /* verilator unroll_disable */ foreach (used_decoders[i]) begin
        int d;
        d = used_decoders[i];
        /* verilator unroll_disable */ for (int m = 0; m < (way_count(model_mode[h][d]) + 3) / 4; m++) write_slot_row(h, 4 * d + m, slot_row(h, 4 * d + m), 0);
        write_decoder(h, d, model_base[h][d], model_limit[h][d], 1, model_mode[h][d], model_gran[h][d]);
      end
      /* verilator unroll_disable */ foreach (used_decoders[i]) begin
        /* verilator unroll_disable */ for (int way = 0; way < way_count(model_mode[h][used_decoders[i]]); way++) begin
          send_request(h, address_for_way(h, used_decoders[i], way));
        end
      end
    end
    wait_quiet(5000);
    if (status_count[STATUS_OK] + status_count[STATUS_ECC] != ok_before) fail("a binding survived the core reset");

    // A new batch must drain and commit, the rest stays unbound
    clear_batch_records();
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      /* verilator unroll_disable */ for (int i = 0; i < 6; i++) add_record(h, bound_list[h][i], fresh_entry(h, bound_list[h][i], 1));
    end
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) traffic_percent(h, 60);
    stage_records(0);
    run_batch(batch_port.size(), 0);
    wait_cycles(500);
    clear_batch_records();
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) add_record(h, bound_list[h][0], fresh_entry(h, bound_list[h][0], 1));
    stage_records(0);
    run_batch(batch_port.size(), 0);
    wait_cycles(300);
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      /* verilator unroll_disable */ foreach (used_decoders[i]) begin
        /* verilator unroll_disable */ for (int way = 0; way < way_count(model_mode[h][used_decoders[i]]); way++) begin
          send_request(h, address_for_way(h, used_decoders[i], way));
        end
      end
    end
    wait_quiet(4000);
    core_reset_cuts_access();
    core_reset_meets_offer();
    finish_run();
  endtask

  // ==========================================================================
  // Run: reg_reset
  // ==========================================================================
  // Called at a falling edge of clk
  task automatic reg_reset_pulse(int hold);
    reg_rst_n = 1'b0;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    axil_bready = 1'b0;
    axil_rready = 1'b0;
    repeat (hold) @(posedge reg_clk);
    settle();
    reg_rst_n = 1'b1;
  endtask

  // The first access is offered with the release of the reset
  task automatic first_read_after_reset(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    longint     release_cycle;
    axil_araddr = address;
    axil_arvalid = 1'b1;
    @(posedge reg_clk);
    release_cycle = cycle;
    while (!(axil_arvalid && axil_arready)) begin
      @(posedge reg_clk);
      if (cycle > release_cycle + 14) begin
        fail("first read after the register reset not accepted within eight reg_clk cycles");
        return;
      end
      if (cycle == release_cycle + 6) fail_at_end("first read after the register reset not accepted within four reg_clk cycles");
    end
    settle();
    axil_arvalid = 1'b0;
    $display("first read after the register reset accepted %0d reg_clk cycles after release", (cycle - release_cycle) / 2 + 1);
    axi_read_response(data, response);
    if (response != RESP_OKAY) fail($sformatf("first read after the register reset answered %0d", response));
  endtask

  task automatic test_reg_reset();
    logic [31:0] data;
    logic [1:0]  response;
    bit          cut;
    logic [15:0] target;
    logic [31:0] old_value;
    int          batches_before;
    int          port;
    int          binding;
    int          word_a;
    int          word_b;
    logic [15:0] second;
    logic [31:0] second_value;
    logic [15:0] third;
    logic [31:0] third_value;

    build_standard(5, 10, 0, 8);
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) traffic_percent(h, 70);
    cpl_delay_min = 2;
    cpl_delay_max = 50;
    wait_cycles(300);

    // Decoder write in flight
    /* verilator unroll_disable */ for (int delay = 0; delay < 4; delay++) begin
      target = dec_address(delay, DECODERS - 2, 0);
      reg_read(target, old_value);
      axi_write_address(target, 32'h00AB_0000 + 32'(delay), 4'hF, cut);
      repeat (delay) @(posedge reg_clk);
      settle();
      reg_reset_pulse(3);
      first_read_after_reset(target, data);
      if (data != old_value && data != 32'h00AB_0000 + 32'(delay)) begin
        fail($sformatf("decoder register read 0x%08h after the register reset, neither old 0x%08h nor the cut write", data, old_value));
      end
      $display("decoder write cut %0d reg_clk cycles after its address: %s", delay, data == old_value ? "not performed" : "performed once");
      reg_write(target, 32'h0012_3400 + 32'(delay));
      reg_expect(target, 32'h0012_3400 + 32'(delay), "DEC_BASE after the register reset");
      wait_cycles(100);
      reg_expect(target, 32'h0012_3400 + 32'(delay), "DEC_BASE some time after the register reset");
      model_base[delay][DECODERS - 2] = 24'h12_3400 + 24'(delay);
    end

    // Read in flight
    axi_read_address(ADDR_DROPPED, cut);
    reg_reset_pulse(2);
    first_read_after_reset(ADDR_ID, data);
    if (data != ID_VALUE) fail("ID wrong after the register reset");

    // DPID_ROUTE read waiting in slice 0 when a one-cycle register reset cuts it.
    // The next read, offered with the release, and the one after it get their own data.
    word_a = used_words[0];
    word_b = used_words[1];
    if (route_word(word_b) == route_word(word_a)) write_route_word(word_b, ~route_word(word_a), 0);
    reg_write(ADDR_BATCH_COUNT, 32'h0AB);
    traffic_period(0, 1);
    traffic_period(1, 1);
    /* verilator unroll_disable */ for (int kind = 0; kind < 3; kind++) begin
      /* verilator unroll_disable */ for (int delay = 0; delay < 5; delay++) begin
        case (kind)
          0: begin
            second = route_address(word_b);
            second_value = route_word(word_b);
            third = ADDR_BATCH_COUNT;
            third_value = 32'h0AB;
          end
          1: begin
            second = ADDR_BATCH_COUNT;
            second_value = 32'h0AB;
            third = route_address(word_a);
            third_value = route_word(word_a);
          end
          default: begin
            second = dec_address(2, 0, 0);
            second_value = {8'h0, model_base[2][0]};
            third = ADDR_BATCH_COUNT;
            third_value = 32'h0AB;
          end
        endcase
        if (second_value == route_word(word_a) || second_value == third_value) fail("bench: register values of the cut read are not distinct");
        axi_read_address(route_address(word_a), cut);
        repeat (delay) @(posedge reg_clk);
        settle();
        reg_reset_pulse(1);
        first_read_after_reset(second, data);
        if (data != second_value) begin
          fail($sformatf("read of 0x%04h after a register reset cut a DPID_ROUTE read %0d reg_clk cycles after its address returned 0x%08h, expected 0x%08h (cut read 0x%08h)",
                         second, delay, data, second_value, route_word(word_a)));
        end
        reg_read(third, data);
        if (data != third_value) begin
          fail($sformatf("second read 0x%04h after a register reset cut a DPID_ROUTE read returned 0x%08h, expected 0x%08h", third, data, third_value));
        end
      end
    end

    // A DPID_ROUTE write cut the same way, then a write of other data. The cut
    // write is carried out with its own data or not at all, and only once.
    word_a = 0;
    while (model_route_set[8 * word_a]) word_a++;
    reg_read(route_address(word_a), old_value);
    /* verilator unroll_disable */ for (int delay = 0; delay < 4; delay++) begin
      second_value = $urandom;
      axi_write_address(route_address(word_a), second_value, 4'hF, cut);
      repeat (delay) @(posedge reg_clk);
      settle();
      reg_reset_pulse(1);
      reg_write(ADDR_BATCH_COUNT, ~second_value);
      reg_read(route_address(word_a), data);
      if (data != old_value && data != second_value) begin
        fail($sformatf("DPID_ROUTE write cut %0d reg_clk cycles after its address stored 0x%08h, neither old 0x%08h nor written 0x%08h",
                       delay, data, old_value, second_value));
      end
      $display("DPID_ROUTE write cut %0d reg_clk cycles after its address: %s", delay, data == old_value ? "not performed" : "performed");
      wait_cycles(60);
      reg_expect(route_address(word_a), data, "DPID_ROUTE some time after a cut write");
      reg_expect(ADDR_BATCH_COUNT, (~second_value) & 32'h1FF, "BATCH_COUNT written after a cut DPID_ROUTE write");
      old_value = data;
    end
    traffic_percent(0, 70);
    traffic_percent(1, 70);

    // Commit command in flight
    /* verilator unroll_disable */ for (int delay = 0; delay < 4; delay++) begin
      port = (2 * delay + 1) % PORTS;
      binding = bound_list[port][random_range(0, 9)];
      clear_batch_records();
      add_record(port, binding, fresh_entry(port, binding, 1));
      add_record((port + 3) % PORTS, bound_list[(port + 3) % PORTS][1], fresh_entry((port + 3) % PORTS, bound_list[(port + 3) % PORTS][1], 1));
      stage_records(0);
      reg_write(ADDR_BATCH_COUNT, 32'd2);
      batches_before = model_batches;
      open_batch(2);
      axi_write_address(ADDR_REBIND_CTRL, 32'h1, 4'hF, cut);
      repeat (delay) @(posedge reg_clk);
      settle();
      reg_reset_pulse(3);
      first_read_after_reset(ADDR_REBIND_STATUS, data);
      do begin
        reg_read(ADDR_REBIND_STATUS, data);
      end while (data[0] && !failed);
      if (data[31:16] == 16'(batches_before + 1)) begin
        $display("commit cut %0d reg_clk cycles after its address: performed once", delay);
        close_batch(response_cycle);
      end else if (data[31:16] == 16'(batches_before)) begin
        $display("commit cut %0d reg_clk cycles after its address: not performed", delay);
        cancel_batch();
        open_batch(2);
        reg_write(ADDR_REBIND_CTRL, 32'h1);
        wait_batch_done();
      end else begin
        fail($sformatf("REBIND_STATUS counts %0d batches after a cut commit, expected %0d or %0d", data[31:16],
                       batches_before, batches_before + 1));
      end
      wait_cycles(200);
      reg_read(ADDR_REBIND_STATUS, data);
      if (data[31:16] != 16'(model_batches)) fail("a cut commit ran again later");
    end

    // Reset during a running batch with held completions
    clear_batch_records();
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      add_record(h, bound_list[h][2], fresh_entry(h, bound_list[h][2], 1));
      cpl_hold_binding[h][bound_list[h][2]] = 1;
    end
    stage_records(0);
    reg_write(ADDR_BATCH_COUNT, 32'(PORTS));
    wait_cycles(200);
    open_batch(PORTS);
    reg_write(ADDR_REBIND_CTRL, 32'h1);
    wait_cycles(100);
    settle();
    reg_reset_pulse(4);
    first_read_after_reset(ADDR_REBIND_STATUS, data);
    if (!data[0]) fail("running batch stopped by the register reset");
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) cpl_hold_binding[h][bound_list[h][2]] = 0;
    wait_batch_done();
    finish_run();
  endtask

  // ==========================================================================
  // Run: backpressure
  // ==========================================================================
  task automatic test_backpressure();
    logic [31:0] data;
    int          count;
    longint      accepted_before [PORTS];

    build_standard(6, 12, 0, 8);
    cpl_delay_min = 1;
    cpl_delay_max = 100;

    // Random decision backpressure
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) traffic_percent(h, 70);
    ready_mode = 1;
    ready_percent = 50;
    wait_cycles(3000);

    // Long stretches without dec_ready
    ready_mode = 2;
    ready_zero_min = 100;
    ready_zero_max = 800;
    ready_one_min = 20;
    ready_one_max = 300;
    wait_cycles(5000);
    if (host_stall_cycles == 0) fail("host_ready never fell under decision backpressure");

    // Completion bursts after a pause
    ready_mode = 0;
    /* verilator unroll_disable */ for (int round = 0; round < 3; round++) begin
      cpl_pause = 1;
      wait_cycles(400);
      cpl_pause = 0;
      wait_cycles(400);
    end
    $display("completion streams stalled %0d stream-cycles, host ports %0d port-cycles", cpl_stall_cycles, host_stall_cycles);

    // Outstanding limit
    wait_quiet(20000);
    reg_write(ADDR_OUTSTANDING_LIMIT, 32'd250);
    reg_expect(ADDR_OUTSTANDING_LIMIT, 32'd240, "OUTSTANDING_LIMIT after writing 250");
    reg_write(ADDR_OUTSTANDING_LIMIT, 32'hFFFF_FF14);
    outstanding_bound = 20 + PAST_LIMIT;
    reg_expect(ADDR_OUTSTANDING_LIMIT, 32'd20, "OUTSTANDING_LIMIT");
    cpl_hold_port[0] = 1;
    cpl_hold_port[5] = 1;
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) traffic_period(h, 2);
    wait_cycles(600);
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) accepted_before[h] = accepted_count[h];
    wait_cycles(300);
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h += 5) begin
      count = int'(ok_count[h] - done_count[h]);
      if (count < 20 || count > 20 + PAST_LIMIT) fail($sformatf("port %0d stopped with %0d outstanding, limit 20", h, count));
      if (accepted_count[h] != accepted_before[h]) fail($sformatf("port %0d kept accepting at the outstanding limit", h));
      if (host_ready[h]) fail($sformatf("port %0d host_ready high at the outstanding limit", h));
      $display("port %0d held at %0d outstanding with limit 20", h, count);
    end
    reg_read(ADDR_OUTSTANDING_LO, data);
    if (data[7:0] != 8'(ok_count[0] - done_count[0])) fail($sformatf("OUTSTANDING_LO port 0 reads %0d, expected %0d", data[7:0], ok_count[0] - done_count[0]));
    reg_read(ADDR_OUTSTANDING_HI, data);
    if (data[15:8] != 8'(ok_count[5] - done_count[5])) fail($sformatf("OUTSTANDING_HI port 5 reads %0d, expected %0d", data[15:8], ok_count[5] - done_count[5]));
    cpl_hold_port[0] = 0;
    cpl_hold_port[5] = 0;
    wait_cycles(300);

    // Full limit with one port's completions held; the bound rises before the limit does
    outstanding_bound = 240 + PAST_LIMIT;
    reg_write(ADDR_OUTSTANDING_LIMIT, 32'd240);
    cpl_hold_port[3] = 1;
    wait_cycles(1200);
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) accepted_before[h] = accepted_count[h];
    wait_cycles(200);
    count = int'(ok_count[3] - done_count[3]);
    if (count < 240 || count > 255) fail($sformatf("port 3 stopped with %0d outstanding, limit 240", count));
    if (accepted_count[3] != accepted_before[3]) fail("port 3 kept accepting at the outstanding limit");
    reg_read(ADDR_OUTSTANDING_LO, data);
    if (data[31:24] != 8'(count)) fail($sformatf("OUTSTANDING_LO port 3 reads %0d, expected %0d", data[31:24], count));
    $display("port 3 held at %0d outstanding with limit 240", count);
    cpl_hold_port[3] = 0;
    wait_cycles(500);

    // Same-row report bursts on every slice
    wait_quiet(20000);
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h += 2) begin
      report_burst(h, 0);
      report_burst(h, 1);
    end

    // Counters must balance: every used binding drains in a batch
    wait_quiet(20000);
    check_counters();
    clear_batch_records();
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      /* verilator unroll_disable */ for (int i = 0; i < 12; i++) add_record(h, bound_list[h][i], fresh_entry(h, bound_list[h][i], 1));
    end
    stage_records(0);
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) traffic_percent(h, 40);
    run_batch(batch_port.size(), 0);
    wait_cycles(300);
    finish_run();
  endtask

  // Reports of one binding are held, then offered together over all 16 streams.
  // Every queued report of a counter row goes into one write, so the burst must
  // move at the rate of the streams. A batch on the binding must then wait for a
  // report held back, and commit once it is returned.
  task automatic report_burst(int port, bit keep_one);
    int          binding;
    logic [51:0] address;
    longint      start;
    longint      done_before;
    int          count;

    binding = spare_binding(port);
    address = spare_address(port);
    cpl_hold_binding[port][binding] = 1;
    /* verilator unroll_disable */ for (int i = 0; i < 64; i++) send_request(port, address);
    wait_decisions(port);
    parked_reports.delete();
    while (park_report(port, binding)) begin
    end
    if (parked_reports.size() != 64) fail($sformatf("bench: %0d reports parked, expected 64", parked_reports.size()));
    cpl_hold_binding[port][binding] = 0;
    count = keep_one ? 63 : 64;
    done_before = done_count[port];
    /* verilator unroll_disable */ for (int i = 0; i < count; i++) begin
      parked_reports[0].due_cycle = 0;
      report_queue[i % EGRESS].push_back(parked_reports.pop_front());
    end
    start = cycle;
    while (done_count[port] < done_before + count && !failed) begin
      @(posedge clk);
      if (cycle > start + 2000) fail("report burst not taken");
    end
    $display("port %0d: %0d reports of one binding taken in %0d cycles", port, count, cycle - start);
    if (cycle - start > 16) fail_at_end($sformatf("port %0d: %0d reports of one counter row took %0d cycles, not merged",
                                                  port, count, cycle - start));
    clear_batch_records();
    add_record(port, binding, fresh_entry(port, binding, 1));
    start_batch(1);
    if (keep_one) begin
      expect_busy_for(200, 4, "binding with one report of a burst held back");
      parked_reports[0].due_cycle = 0;
      report_queue[5].push_back(parked_reports.pop_front());
    end
    wait_batch_done();
    wait_quiet(2000);
  endtask

  // ==========================================================================
  // Run: ecc
  // ==========================================================================
  task automatic ecc_round(logic [14:0] inject, int targets [PORTS]);
    logic [31:0] data;
    clear_batch_records();
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) add_record(h, targets[h], fresh_entry(h, targets[h], random_range(0, 3) != 0));
    stage_records(0);
    reg_write(ADDR_ECC_INJECT, {17'b0, inject});
    reg_expect(ADDR_ECC_INJECT, {17'b0, inject}, "ECC_INJECT");
    model_ecc_inject = inject;
    run_batch(batch_port.size(), 0);
    reg_expect(ADDR_ECC_INJECT, 32'h0, "ECC_INJECT after its batch");
  endtask

  task automatic ecc_lookups(int per_port);
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      /* verilator unroll_disable */ for (int i = 0; i < per_port; i++) send_request(h, spare_address(h));
    end
    wait_quiet(10000);
    check_counters();
  endtask

  // ECC_COUNT of every slice against the model
  task automatic expect_ecc_counts(string what);
    logic [31:0] data;
    /* verilator unroll_disable */ for (int s = 0; s < SLICES; s++) begin
      reg_read(16'(ADDR_ECC_COUNT + 4 * s), data);
      if (!model_ecc_uncertain[s] && data != {16'(model_uncorrectable[s]), 16'(model_corrected[s])}) begin
        fail($sformatf("%s: ECC_COUNT of slice %0d read 0x%08h, expected %0d uncorrectable and %0d corrected", what, s, data,
                       model_uncorrectable[s], model_corrected[s]));
      end
    end
  endtask

  task automatic test_ecc();
    int          targets [PORTS];
    logic [31:0] data;

    build_standard(4, 8, 0, 4);
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) targets[h] = spare_binding(h);

    // Single errors in every bit of the code word. The reserved bits of the
    // entries are set: the code covers them and the lookup ignores them.
    clear_batch_records();
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      add_record(h, targets[h], fresh_entry(h, targets[h], 1) | 27'(random_range(1, 1023)));
    end
    stage_records(0);
    /* verilator unroll_disable */ for (int position = 0; position < 34; position++) begin
      reg_write(ADDR_ECC_INJECT, {25'b0, 1'b1, 6'(position)});
      model_ecc_inject = {8'b0, 1'b1, 6'(position)};
      run_batch(PORTS, 0);
      /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
        send_request(h, spare_address(h));
        send_request(h, spare_address(h));
      end
      wait_quiet(4000);
      expect_ecc_counts($sformatf("single error in code word bit %0d", position));
    end
    $display("single errors in all 34 code word bits: %0d corrected reads", model_corrected[0] + model_corrected[1] + model_corrected[2] + model_corrected[3]);
    reg_expect(ADDR_ECC_INJECT, 32'h0, "ECC_INJECT after its batch");
    ecc_lookups(2);

    // Catch-up writes carry the error too: another batch flips the banks
    ecc_round({8'b0, 1'b1, 6'd5}, targets);
    clear_batch_records();
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) add_record(h, bound_list[h][1], fresh_entry(h, bound_list[h][1], 1));
    stage_records(0);
    run_batch(batch_port.size(), 0);
    ecc_lookups(2);

    // Clear on write
    /* verilator unroll_disable */ for (int s = 0; s < SLICES; s++) begin
      reg_write(16'(ADDR_ECC_COUNT + 4 * s), 32'h1);
      model_corrected[s] = 0;
      model_uncorrectable[s] = 0;
    end
    check_counters();

    // Double errors
    ecc_round({1'b1, 6'd21, 1'b0, 1'b1, 6'd3}, targets);
    ecc_lookups(3);
    ecc_round({1'b1, 6'd33, 1'b0, 1'b1, 6'd16}, targets);
    ecc_lookups(2);
    ecc_round({1'b1, 6'd28, 1'b0, 1'b1, 6'd30}, targets);
    ecc_lookups(2);
    if (model_dec_error[15:8] != 8'hFF) fail("bench: not every port saw an ECC decision");

    // Write one to clear, one port at a time
    reg_write(ADDR_DEC_ERROR, 32'h0000_0500);
    model_dec_error = model_dec_error & ~16'h0500;
    check_counters();

    // Clean again
    ecc_round(15'h0, targets);
    ecc_lookups(2);
    reg_write(ADDR_DEC_ERROR, 32'hFFFF_FFFF);
    model_dec_error = '0;
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) traffic_percent(h, 50);
    wait_cycles(1000);
    finish_run();
  endtask

  // ==========================================================================
  // Run: errors
  // ==========================================================================
  task automatic test_errors();
    logic [31:0] data;
    logic [1:0]  response;
    logic [15:0] unmapped [$];
    int          port;
    int          binding;
    int          stream;
    logic [51:0] address;
    bit          cut;

    build_standard(6, 12, 30, 6);

    // Decoder misses: outside every range, at both edges, in a disabled decoder
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      /* verilator unroll_disable */ for (int i = 0; i < 4; i++) pool[h].push_back(address_missing(h));
      address = {model_base[h][1] - 24'd1, 28'hFFF_FFFF};
      if (find_decoder(h, address) < 0) pool[h].push_back(address);
      address = {model_limit[h][2] + 24'd1, 28'h000_0000};
      if (find_decoder(h, address) < 0) pool[h].push_back(address);
      pool[h].push_back({model_base[h][3], 28'h000_0000});
      pool[h].push_back({model_limit[h][3], 28'hFFF_FFFF});
    end
    // A disabled decoder that spans every address never hits
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) write_decoder(h, 6, 24'h00_0000, 24'hFF_FFFF, 0, 4'd2, 3'd1);
    // Overlap: the lower-numbered decoder wins
    write_decoder(6, DECODERS - 2, model_base[6][4], model_limit[6][4], 1, 4'd4, 3'd0);
    /* verilator unroll_disable */ for (int s = 0; s < 16; s++) begin
      model_slot[6][16 * (DECODERS - 2) + s] = 8'(bound_list[6][(s + 3) % 12]);
    end
    /* verilator unroll_disable */ for (int m = 0; m < 4; m++) begin
      write_slot_row(6, 4 * (DECODERS - 2) + m, slot_row(6, 4 * (DECODERS - 2) + m), 0);
    end
    write_decoder(6, 1, model_base[6][4], model_limit[6][4], 1, 4'd1, 3'd2);
    /* verilator unroll_disable */ for (int i = 0; i < 8; i++) pool[6].push_back(address_in(6, 4));

    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) traffic_percent(h, 60);
    ready_mode = 1;
    ready_percent = 80;
    wait_cycles(3000);
    wait_quiet(20000);
    if (status_count[STATUS_NO_HIT] == 0 || status_count[STATUS_UNBOUND] == 0) fail("bench: no NO_HIT or UNBOUND decisions");
    check_counters();
    reg_write(ADDR_DEC_ERROR, 32'h0000_0081);
    model_dec_error = model_dec_error & ~16'h0081;
    check_counters();
    reg_write(ADDR_DEC_ERROR, 32'h0000_FFFF);
    model_dec_error = '0;
    reg_expect(ADDR_DEC_ERROR, 32'h0, "DEC_ERROR after clearing");

    // Reports for a host port with nothing outstanding are dropped
    /* verilator unroll_disable */ for (int i = 0; i < 3; i++) begin
      report_t report;
      report = '0;
      report.host = 3'(random_range(0, 7));
      report.binding = 8'($urandom);
      report.bogus = 1;
      report_queue[random_range(0, 15)].push_back(report);
    end
    wait_quiet(2000);
    reg_expect(ADDR_DROPPED, 32'(model_dropped), "DROPPED");

    // Three reports of one host port in one cycle against one outstanding decision
    port = 2;
    cpl_hold_port[port] = 1;
    send_request(port, pool[port][0]);
    while (flight_queue[port].size() != 0 || source_queue[port].size() != 0) @(posedge clk);
    if (ok_count[port] - done_count[port] == 1) begin
      report_t report;
      /* verilator unroll_disable */ for (stream = 0; stream < EGRESS; stream++) begin
        if (report_queue[stream].size() != 0) break;
      end
      report = report_queue[stream].pop_front();
      report.due_cycle = 0;
      /* verilator unroll_disable */ for (int e = 0; e < 3; e++) begin
        report.bogus = (e != 0);
        report_queue[4 * e + 1].push_back(report);
      end
      cpl_hold_port[port] = 0;
      wait_quiet(2000);
      reg_expect(ADDR_DROPPED, 32'(model_dropped), "DROPPED after three reports of one port in one cycle");
    end else begin
      cpl_hold_port[port] = 0;
      wait_quiet(2000);
      $display("note: the first address of port %0d is not OK, same-cycle report case skipped", port);
    end
    reg_write(ADDR_DROPPED, 32'h0);
    model_dropped = 0;
    check_counters();
    dropped_reports_drain();

    // Unmapped addresses, the first decoder and row past D included
    unmapped = '{16'h0008, 16'h003C, 16'h0074, 16'h0100, 16'h100C, 16'h3000, 16'h4800, 16'h8800, 16'hC000, 16'hFFFC};
    if (DECODERS < 32) begin
      unmapped.push_back(dec_address(0, DECODERS, 0));
      unmapped.push_back(dec_address(5, DECODERS, 2));
      unmapped.push_back(interleave_address(0, 4 * DECODERS));
      unmapped.push_back(interleave_address(3, 4 * DECODERS + 1));
    end
    /* verilator unroll_disable */ foreach (unmapped[i]) begin
      axi_read(unmapped[i], data, response);
      if (response != RESP_SLVERR || data != 32'h0) fail_at_end($sformatf("read of unmapped 0x%04h answered %0d with 0x%08h", unmapped[i], response, data));
      axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, response);
      if (response != RESP_SLVERR) fail_at_end($sformatf("write to unmapped 0x%04h answered %0d", unmapped[i], response));
    end

    // An unmapped write that aliased a register must not disturb the rest of the run
    write_decoder(0, 0, model_base[0][0], model_limit[0][0], model_enable[0][0], model_mode[0][0], model_gran[0][0]);
    write_slot_row(0, 0, slot_row(0, 0), 0);
    write_slot_row(0, 63, slot_row(0, 63), 0);
    if (model_route_set[0]) write_route_word(0, route_word(0), 0);

    // Partial strobes are refused
    reg_write_expect(ADDR_OUTSTANDING_LIMIT, 32'd7, 4'h1, RESP_SLVERR);
    reg_write_expect(dec_address(1, 0, 1), 32'h00FF_FFFF, 4'h7, RESP_SLVERR);
    reg_write_expect(route_address(used_words[0]), 32'h0, 4'hE, RESP_SLVERR);
    reg_expect(ADDR_OUTSTANDING_LIMIT, 32'd240, "OUTSTANDING_LIMIT after a refused write");
    reg_expect(dec_address(1, 0, 1), {8'h0, model_limit[1][0]}, "DEC_LIMIT after a refused write");
    reg_expect(route_address(used_words[0]), route_word(used_words[0]), "DPID_ROUTE after a refused write");

    // Every idle decoder keeps what is written to it
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      /* verilator unroll_disable */ for (int d = 7; d <= DECODERS - 2; d++) begin
        logic [31:0] value [3];
        if (h == 6 && d == DECODERS - 2) continue;
        value[0] = {8'h0, 24'($urandom)};
        value[1] = {8'h0, 24'($urandom)};
        value[2] = {21'h0, 3'($urandom), 4'($urandom), 4'h0};
        /* verilator unroll_disable */ for (int k = 0; k < 3; k++) reg_write(dec_address(h, d, k), value[k]);
        /* verilator unroll_disable */ for (int k = 0; k < 3; k++) reg_expect(dec_address(h, d, k), value[k], "idle decoder register");
      end
    end

    // Read-back of the registers and tables
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    axi_write(ADDR_ID, 32'h0, 4'hF, response);
    reg_expect_late(ADDR_ID, ID_VALUE, "ID after a write");
    reg_expect_late(ADDR_REBIND_CTRL, 32'h0, "REBIND_CTRL");
    reg_write(dec_address(7, DECODERS - 3, 0), 32'hFFFF_FFFF);
    reg_expect_late(dec_address(7, DECODERS - 3, 0), 32'h00FF_FFFF, "DEC_BASE reserved bits");
    reg_write(dec_address(7, DECODERS - 3, 2), 32'hFFFF_FFFE);
    reg_expect_late(dec_address(7, DECODERS - 3, 2), 32'h0000_07F0, "DEC_CTRL reserved bits");
    reg_write(dec_address(7, DECODERS - 3, 2), 32'h0);
    reg_write(ADDR_ECC_INJECT, 32'hFFFF_FFFF);
    reg_expect_late(ADDR_ECC_INJECT, 32'h0000_7F7F, "ECC_INJECT reserved bits");
    reg_write(ADDR_ECC_INJECT, 32'h0);
    reg_write(ADDR_OUTSTANDING_LIMIT, 32'h0000_01F5);
    reg_expect_late(ADDR_OUTSTANDING_LIMIT, 32'd240, "OUTSTANDING_LIMIT after writing 0x1F5");
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      reg_expect(dec_address(h, 0, 0), {8'h0, model_base[h][0]}, "DEC_BASE");
      reg_expect(dec_address(h, 0, 2), decoder_control(h, 0), "DEC_CTRL");
      reg_expect(interleave_address(h, 0), slot_row(h, 0), "INTERLEAVE");
    end
    /* verilator unroll_disable */ foreach (used_words[i]) reg_expect(route_address(used_words[i]), route_word(used_words[i]), "DPID_ROUTE");
    /* verilator unroll_disable */ for (int r = 0; r < 4; r++) begin
      reg_expect(stage_address(r, 0), {5'b0, model_stage_entry[r]}, "STAGE_ENTRY");
      reg_expect(stage_address(r, 1), {16'b0, model_stage_key[r]}, "STAGE_KEY");
    end

    // Write and read offered together: the write goes first
    axi_run(OP_WRITE_READ, ADDR_OUTSTANDING_LIMIT, 32'd100, 4'hF);
    response = master_response;
    data = master_rdata;
    if (response != RESP_OKAY || master_rresp != RESP_OKAY || data != 32'd100) fail($sformatf("read offered with a write returned %0d, expected the written 100", data));
    outstanding_bound = 240 + PAST_LIMIT;

    // Commit with no records or more than 256
    reg_write(ADDR_BATCH_COUNT, 32'h0);
    reg_write_expect(ADDR_REBIND_CTRL, 32'h1, 4'hF, RESP_SLVERR);
    reg_write(ADDR_BATCH_COUNT, 32'd300);
    reg_expect(ADDR_BATCH_COUNT, 32'd300, "BATCH_COUNT");
    reg_write_expect(ADDR_REBIND_CTRL, 32'h1, 4'hF, RESP_SLVERR);
    reg_expect(ADDR_REBIND_STATUS, {16'(model_batches), 16'h0}, "REBIND_STATUS after a refused commit");

    // Writes while a batch runs are refused, the staging records stay
    clear_batch_records();
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) add_record(h, spare_binding(h), fresh_entry(h, spare_binding(h), 1));
    stage_records(0);
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      cpl_hold_binding[h][spare_binding(h)] = 1;
      send_request(h, spare_address(h));
      traffic_percent(h, 40);
    end
    wait_cycles(200);
    reg_write(ADDR_BATCH_COUNT, 32'(PORTS));
    open_batch(PORTS);
    reg_write(ADDR_REBIND_CTRL, 32'h1);
    reg_read(ADDR_REBIND_STATUS, data);
    if (!data[0]) fail("batch not busy while its completions are held");
    reg_write_expect(stage_address(0, 0), 32'h0000_1234, 4'hF, RESP_SLVERR);
    reg_write_expect(stage_address(0, 1), 32'h0000_0707, 4'hF, RESP_SLVERR);
    reg_write_expect(stage_address(5, 1), 32'h0000_0303, 4'hF, RESP_SLVERR);
    reg_write_expect(ADDR_BATCH_COUNT, 32'd3, 4'hF, RESP_SLVERR);
    reg_write_expect(ADDR_REBIND_CTRL, 32'h1, 4'hF, RESP_SLVERR);
    axi_read(stage_address(0, 0), data, response);
    if (response != RESP_SLVERR) fail($sformatf("staging read while busy answered %0d, expected SLVERR", response));
    axi_read(stage_address(7, 1), data, response);
    if (response != RESP_SLVERR) fail($sformatf("staging read while busy answered %0d, expected SLVERR", response));
    reg_read(ADDR_REBIND_STATUS, data);
    if (!data[0]) fail("bench: batch ended before the refused accesses were checked");
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) cpl_hold_binding[h][spare_binding(h)] = 0;
    wait_batch_done();
    reg_expect(ADDR_BATCH_COUNT, 32'(PORTS), "BATCH_COUNT after a refused write");
    reg_expect(stage_address(0, 0), {5'b0, model_stage_entry[0]}, "STAGE_ENTRY after a refused write");
    reg_expect(stage_address(0, 1), {16'b0, model_stage_key[0]}, "STAGE_KEY after a refused write");
    reg_expect(stage_address(5, 1), {16'b0, model_stage_key[5]}, "STAGE_KEY 5 after a refused write");
    reg_write(ADDR_OUTSTANDING_LIMIT, 32'd240);

    // Staging, count and command writes meet the catch-up of a full batch.
    // The binding in the last record keeps its new entry through the next batch.
    port = 5;
    binding = spare_binding(port);
    random_batch(255);
    add_record(port, binding, fresh_entry(port, binding, 1));
    stage_records(0);
    reg_write(ADDR_BATCH_COUNT, 32'd256);
    open_batch(256);
    reg_write(ADDR_REBIND_CTRL, 32'h1);
    do begin
      reg_read(ADDR_REBIND_STATUS, data);
      if (!data[0]) fail("bench: the batch ended before its catch-up was seen");
    end while (data[3:1] != 3'd6 && !failed);
    reg_write_expect(stage_address(255, 0), {5'b0, make_entry(1, random_dpid(), 4'd9)}, 4'hF, RESP_SLVERR);
    reg_write_expect(stage_address(255, 1), {16'b0, 8'(spare_binding(2)), 5'b0, 3'd2}, 4'hF, RESP_SLVERR);
    reg_write_expect(ADDR_BATCH_COUNT, 32'd1, 4'hF, RESP_SLVERR);
    reg_write_expect(ADDR_REBIND_CTRL, 32'h1, 4'hF, RESP_SLVERR);
    reg_read(ADDR_REBIND_STATUS, data);
    if (data[3:0] != {3'd6, 1'b1}) fail($sformatf("bench: REBIND_STATUS 0x%08h after the writes, the catch-up was left", data));
    axi_read(stage_address(255, 0), data, response);
    if (response != RESP_SLVERR) fail($sformatf("staging read during catch-up answered %0d, expected SLVERR", response));
    reg_write_expect(stage_address(0, 1), {16'b0, 8'(spare_binding(2)), 5'b0, 3'd2}, 4'hF, RESP_SLVERR);
    wait_batch_done();
    reg_expect(ADDR_BATCH_COUNT, 32'd256, "BATCH_COUNT after a write during catch-up");
    reg_expect(stage_address(255, 0), {5'b0, model_stage_entry[255]}, "STAGE_ENTRY after a write during catch-up");
    reg_expect(stage_address(255, 1), {16'b0, model_stage_key[255]}, "STAGE_KEY after a write during catch-up");
    reg_expect(stage_address(0, 1), {16'b0, model_stage_key[0]}, "STAGE_KEY 0 after a write during catch-up");
    clear_batch_records();
    add_record(2, spare_binding(2), fresh_entry(2, spare_binding(2), 1));
    run_batch(1, 1);
    /* verilator unroll_disable */ for (int i = 0; i < 6; i++) send_request(port, spare_address(port));
    wait_quiet(4000);

    finish_run();
  endtask

  // A dropped report must stay out of the completion count of its binding,
  // or a batch on that binding never drains. The merge may take a report
  // before its drop verdict: in its arrival cycle, in the cycle after, or
  // beside a taken report of the same counter row. A lone report on an idle
  // merge covers the first. Reports on all streams in two cycles, two
  // streams for each host port and both on one binding in the first cycle,
  // cover the other two.
  task automatic dropped_reports_drain();
    report_t     report;
    bit          planned [2][EGRESS];
    report_t     plan    [2][EGRESS];
    int          port;
    int          binding;
    int          records;
    longint      start;

    wait_quiet(4000);
    expect_outstanding("before the dropped reports");
    clear_batch_records();

    // A lone report, taken by the idle merge at once
    port = 3;
    binding = bound_list[port][0];
    report = '0;
    report.host = 3'(port);
    report.binding = 8'(binding);
    report.bogus = 1;
    report_queue[9].push_back(report);
    wait_quiet(2000);
    reg_expect(ADDR_DROPPED, 32'(model_dropped), "DROPPED after a lone report with nothing outstanding");
    add_record(port, binding, fresh_entry(port, binding, 1));
    start = cycle;
    batch_timeout = 1000;
    run_batch(1, 1);
    $display("batch on the binding of a dropped report: %0d cycles", cycle - start);

    // Two cycles of reports on every stream
    clear_batch_records();
    /* verilator unroll_disable */ for (int c = 0; c < 2; c++) begin
      /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) begin
        port = e / 2;
        binding = bound_list[port][(e % 2 == 0 || c == 0) ? 1 : 2];
        planned[c][e] = 1;
        plan[c][e] = '0;
        plan[c][e].host = 3'(port);
        plan[c][e].binding = 8'(binding);
        plan[c][e].bogus = 1;
      end
    end
    send_burst(planned, plan);
    wait_quiet(2000);
    reg_expect(ADDR_DROPPED, 32'(model_dropped), "DROPPED after two cycles of reports with nothing outstanding");
    expect_outstanding("after the dropped reports");
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      /* verilator unroll_disable */ for (int i = 1; i < 3; i++) add_record(h, bound_list[h][i], fresh_entry(h, bound_list[h][i], 1));
    end
    records = batch_port.size();
    start = cycle;
    run_batch(records, 1);
    batch_timeout = 40000;
    $display("batch on the %0d bindings of the dropped reports: %0d cycles", records, cycle - start);
    reg_write(ADDR_DROPPED, 32'h0);
    model_dropped = 0;
    reg_expect(ADDR_DROPPED, 32'h0, "DROPPED cleared after the dropped reports");
  endtask

  // ==========================================================================
  // Run: outstanding
  // ==========================================================================
  task automatic expect_outstanding(string what);
    logic [31:0] data;
    logic [31:0] expected;
    /* verilator unroll_disable */ for (int half = 0; half < 2; half++) begin
      /* verilator unroll_disable */ for (int i = 0; i < 4; i++) expected[8 * i +: 8] = 8'(ok_count[4 * half + i] - done_count[4 * half + i]);
      reg_read(half == 0 ? ADDR_OUTSTANDING_LO : ADDR_OUTSTANDING_HI, data);
      if (data != expected) begin
        fail($sformatf("%s: OUTSTANDING_%s read 0x%08h, expected 0x%08h", what, half == 0 ? "LO" : "HI", data, expected));
      end
    end
  endtask

  function automatic int outstanding_field(logic [31:0] low, logic [31:0] high, int port);
    return (port < 4) ? int'(low[8 * port +: 8]) : int'(high[8 * (port - 4) +: 8]);
  endfunction

  task automatic read_port_outstanding(int port, output int count);
    logic [31:0] data;
    reg_read(port < 4 ? ADDR_OUTSTANDING_LO : ADDR_OUTSTANDING_HI, data);
    count = int'(data[8 * (port % 4) +: 8]);
  endtask

  // Error decisions are not issued: the counts stay, the port never stops on
  // them and a rebind of the binding drains at once.
  task automatic error_decisions();
    logic [51:0] address [PORTS][3];
    int          binding [PORTS][3];
    string       names [3] = '{"UNBOUND", "NO_HIT", "ECC"};
    logic [1:0]  codes [3] = '{STATUS_UNBOUND, STATUS_NO_HIT, STATUS_ECC};
    longint      decided;
    longint      start;

    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      binding[h][0] = free_binding(h, 64);
      binding[h][1] = 0;
      binding[h][2] = free_binding(h, 160);
      map_binding(h, DECODERS - 4, binding[h][0]);
      map_binding(h, DECODERS - 3, binding[h][2]);
      address[h][0] = address_in(h, DECODERS - 4);
      address[h][1] = address_missing(h);
      address[h][2] = address_in(h, DECODERS - 3);
    end

    // Bound entries with a double error
    clear_batch_records();
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) add_record(h, binding[h][2], fresh_entry(h, binding[h][2], 1));
    stage_records(0);
    reg_write(ADDR_ECC_INJECT, 32'h0000_4753);
    model_ecc_inject = 15'h4753;
    run_batch(PORTS, 0);

    // A flood of errors at a limit of two
    reg_write(ADDR_OUTSTANDING_LIMIT, 32'd2);
    outstanding_bound = 2 + PAST_LIMIT;
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      /* verilator unroll_disable */ for (int i = 0; i < 96; i++) send_request(h, address[h][i % 3]);
    end
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) wait_decisions(h);
    wait_quiet(2000);
    expect_outstanding("after 96 error decisions on every port at a limit of 2");
    reg_write(ADDR_OUTSTANDING_LIMIT, 32'd240);
    outstanding_bound = 240 + PAST_LIMIT;

    /* verilator unroll_disable */ for (int kind = 0; kind < 3; kind++) begin
      decided = status_count[codes[kind]];
      /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
        /* verilator unroll_disable */ for (int i = 0; i < 12; i++) send_request(h, address[h][kind]);
      end
      wait_quiet(4000);
      if (status_count[codes[kind]] - decided != 12 * PORTS) fail($sformatf("bench: %0d %s decisions, expected %0d", status_count[codes[kind]] - decided, names[kind], 12 * PORTS));
      expect_outstanding($sformatf("after %0d %s decisions", 12 * PORTS, names[kind]));

      // The binding of the error decisions is rebound; nothing is outstanding on it
      clear_batch_records();
      /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) add_record(h, binding[h][kind], fresh_entry(h, binding[h][kind], 1));
      stage_records(0);
      start = cycle;
      batch_timeout = 2000;
      run_batch(PORTS, 0);
      batch_timeout = 40000;
      $display("rebind after %s decisions: %0d cycles", names[kind], cycle - start);
      /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
        /* verilator unroll_disable */ for (int i = 0; i < 4; i++) send_request(h, address[h][kind]);
      end
      wait_quiet(4000);
    end
  endtask

  // Every queue of the port fills toward one binding while its device sends no
  // report. The count starts one below the limit, so everything already past
  // host_ready is counted on top of it.
  task automatic fill_toward_binding(int port);
    int          binding;
    logic [51:0] address;
    int          issued;
    int          accepted;
    int          count;
    int          peak;
    int          release_count;
    longint      taken;
    longint      waited;

    binding = spare_binding(port);
    address = spare_address(port);
    wait_quiet(4000);

    // Decision port stalled from an empty count: how many are counted at once
    cpl_hold_binding[port][binding] = 1;
    dec_stop[port] = 1;
    /* verilator unroll_disable */ for (int i = 0; i < 64; i++) send_request(port, address);
    wait_cycles(300);
    if (host_ready[port]) fail($sformatf("port %0d: host_ready high with the decision port stalled for 300 cycles", port));
    read_port_outstanding(port, issued);
    accepted = flight_queue[port].size();
    $display("port %0d: decision port stalled, %0d requests accepted, %0d of them counted", port, accepted, issued);
    dec_stop[port] = 0;
    cpl_hold_binding[port][binding] = 0;
    wait_quiet(4000);

    // The same fill on top of a count of 239 - issued
    cpl_hold_binding[port][binding] = 1;
    /* verilator unroll_disable */ for (int i = 0; i < 239 - issued; i++) send_request(port, address);
    wait_decisions(port);
    dec_stop[port] = 1;
    /* verilator unroll_disable */ for (int i = 0; i < 64; i++) send_request(port, address);
    wait_cycles(300);
    read_port_outstanding(port, count);
    accepted = flight_queue[port].size();
    dec_stop[port] = 0;
    waited = 0;
    while (flight_queue[port].size() != 0 && !failed) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) fail($sformatf("port %0d: accepted requests not decided", port));
    end
    taken = accepted_count[port];
    wait_cycles(200);
    if (accepted_count[port] != taken) fail($sformatf("port %0d: requests accepted above the outstanding limit", port));
    peak = int'(ok_count[port] - done_count[port]);
    $display("port %0d: %0d counted and %0d accepted at the stall, %0d OK decisions outstanding on binding %0d with limit 240",
             port, count, accepted, peak, binding);
    $display("FIGURE outstanding_peak %0d", peak);
    if (peak - 240 > PAST_LIMIT) begin
      fail_at_end($sformatf("port %0d: %0d decisions past the limit of 240, specified at most %0d", port, peak - 240, PAST_LIMIT));
    end

    // Commit must wait for every decision, so leave at most 256 outstanding
    parked_reports.delete();
    while (park_report(port, binding)) begin
    end
    if (parked_reports.size() != peak) fail($sformatf("bench: %0d reports parked, expected %0d", parked_reports.size(), peak));
    cpl_hold_binding[port][binding] = 0;
    release_count = (peak > 256) ? peak - 256 : 0;
    /* verilator unroll_disable */ for (int i = 0; i < release_count; i++) begin
      parked_reports[0].due_cycle = 0;
      report_queue[i % EGRESS].push_back(parked_reports.pop_front());
    end
    wait_cycles(100);
    clear_batch_records();
    add_record(port, binding, fresh_entry(port, binding, 1));
    start_batch(1);
    expect_busy_for(300, 4, $sformatf("binding with %0d decisions outstanding", parked_reports.size()));
    while (parked_reports.size() != 0) begin
      parked_reports[0].due_cycle = 0;
      report_queue[parked_reports.size() % EGRESS].push_back(parked_reports.pop_front());
    end
    wait_batch_done();
    wait_quiet(4000);
    outstanding_peak[port] = 0;
  endtask

  // Eight bindings in one counter row on every port, reached through one
  // 8-way decoder
  int          storm_row     [PORTS];
  logic [51:0] storm_address [PORTS][8];

  task automatic storm_setup();
    int          decoder;
    int          row;
    bit          clash;
    logic [23:0] base;

    decoder = DECODERS - 2;
    clear_batch_records();
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      row = 31;
      do begin
        clash = 0;
        /* verilator unroll_disable */ foreach (bound_list[h][i]) if (bound_list[h][i] / 8 == row) clash = 1;
        if (clash) row--;
      end while (clash);
      storm_row[h] = row;
      /* verilator unroll_disable */ for (int k = 0; k < 8; k++) add_record(h, 8 * row + k, fresh_entry(h, 8 * row + k, 1));
    end
    run_batch(8 * PORTS, 1);
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      /* verilator unroll_disable */ for (int k = 0; k < 8; k++) model_slot[h][16 * decoder + k] = 8'(8 * storm_row[h] + k);
      write_slot_row(h, 4 * decoder, slot_row(h, 4 * decoder), 0);
      write_slot_row(h, 4 * decoder + 1, slot_row(h, 4 * decoder + 1), 0);
      base = 24'(24'hB0_0000 + h * 24'h100);
      write_decoder(h, decoder, base, base, 1, 4'd3, 3'd0);
      /* verilator unroll_disable */ for (int k = 0; k < 8; k++) storm_address[h][k] = address_for_way(h, decoder, k);
    end
  endtask

  // Reports planned for two cycles on every stream. The plan holds only if
  // every stream takes its reports in their cycles.
  task automatic send_burst(input bit planned [2][EGRESS], input report_t plan [2][EGRESS]);
    report_t report;
    int      taken;
    longint  offset;
    longint  base;
    settle();
    base = cycle;
    /* verilator unroll_disable */ for (int c = 0; c < 2; c++) begin
      /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) begin
        if (!planned[c][e]) continue;
        report = plan[c][e];
        report.due_cycle = base + c;
        report_queue[e].push_back(report);
      end
    end
    taken_stream.delete();
    taken_cycle.delete();
    taken_log_on = 1;
    wait_cycles(40);
    taken_log_on = 0;
    taken = 0;
    /* verilator unroll_disable */ foreach (taken_stream[i]) begin
      offset = taken_cycle[i] - base - 1;
      if (offset < 0 || offset > 1 || !planned[int'(offset) % 2][taken_stream[i]]) begin
        fail($sformatf("completion stream %0d took a burst report at cycle %0d, planned for %0d or %0d", taken_stream[i], taken_cycle[i], base + 1, base + 2));
      end
      taken++;
    end
    /* verilator unroll_disable */ for (int c = 0; c < 2; c++) begin
      /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) if (planned[c][e]) taken--;
    end
    if (taken != 0) fail("completion streams did not take a burst in its two cycles after 40 idle cycles");
  endtask

  // Held reports come back in bursts of two cycles over all streams, more
  // than a port has outstanding, so the rest are dropped. Within a burst the
  // reports are checked in cycle and stream order, and the plan marks as
  // dropped exactly those found at a count of zero.
  task automatic report_storm(int bursts, int most, bit with_batch);
    report_t     real_reports [PORTS][$];
    report_t     report;
    bit          planned [2][EGRESS];
    report_t     plan    [2][EGRESS];
    int          focus;
    int          h;
    int          count;

    /* verilator unroll_disable */ for (int p = 0; p < PORTS; p++) begin
      cpl_hold_port[p] = 1;
      count = random_range(0, most);
      /* verilator unroll_disable */ for (int i = 0; i < count; i++) send_request(p, storm_address[p][random_range(0, 7)]);
    end
    /* verilator unroll_disable */ for (int p = 0; p < PORTS; p++) wait_decisions(p);
    parked_reports.delete();
    /* verilator unroll_disable */ for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */ for (int k = 0; k < 8; k++) begin
        while (park_report(p, 8 * storm_row[p] + k)) begin
        end
      end
      cpl_hold_port[p] = 0;
    end
    parked_reports.shuffle();
    while (parked_reports.size() != 0) begin
      report = parked_reports.pop_front();
      real_reports[report.host].push_back(report);
    end

    // A drain that polls while the bursts arrive
    if (with_batch) begin
      clear_batch_records();
      /* verilator unroll_disable */ for (int p = 0; p < PORTS; p += 3) add_record(p, 8 * storm_row[p] + random_range(0, 7), make_entry(1, random_dpid(), 4'(p)));
      start_batch(batch_port.size());
    end

    /* verilator unroll_disable */ for (int burst = 0; burst < bursts && !failed; burst++) begin
      focus = random_range(0, PORTS - 1);
      /* verilator unroll_disable */ for (int c = 0; c < 2; c++) begin
        /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) begin
          planned[c][e] = (random_range(0, 99) < 80);
          if (!planned[c][e]) continue;
          h = (random_range(0, 1) == 0) ? focus : random_range(0, PORTS - 1);
          if (real_reports[h].size() != 0) begin
            report = real_reports[h].pop_front();
          end else begin
            report = '0;
            report.host = 3'(h);
            report.binding = 8'(8 * storm_row[h] + random_range(0, 7));
            report.bogus = 1;
          end
          plan[c][e] = report;
        end
      end
      send_burst(planned, plan);
    end

    // Reports left over come back in the usual way
    /* verilator unroll_disable */ for (int p = 0; p < PORTS; p++) begin
      while (real_reports[p].size() != 0) begin
        report = real_reports[p].pop_front();
        report.due_cycle = 0;
        report_queue[random_range(0, EGRESS - 1)].push_back(report);
      end
    end
    wait_quiet(4000);
    if (with_batch) wait_batch_done();
    expect_outstanding("after a storm of completion reports");
    reg_expect(ADDR_DROPPED, 32'(model_dropped), "DROPPED after a storm of completion reports");
    $display("report storm: %0d dropped reports in all so far", model_dropped);
  endtask

  // Every binding of the storm rows drains in one batch
  task automatic drain_storm_rows();
    int     order [$];
    longint start;
    /* verilator unroll_disable */ for (int i = 0; i < 8 * PORTS; i++) order.push_back(i);
    order.shuffle();
    clear_batch_records();
    /* verilator unroll_disable */ foreach (order[i]) begin
      add_record(order[i] / 8, 8 * storm_row[order[i] / 8] + order[i] % 8, fresh_entry(order[i] / 8, 8 * storm_row[order[i] / 8] + order[i] % 8, 1));
    end
    stage_records(0);
    start = cycle;
    batch_timeout = 6000;
    run_batch(8 * PORTS, 0);
    batch_timeout = 40000;
    $display("batch of the %0d storm bindings: %0d cycles", 8 * PORTS, cycle - start);

    // One poll for each drained record, so a count that runs ahead shows
    if (cycle - start > 2000) fail_at_end($sformatf("batch of %0d drained records took %0d cycles, more than 2,000", 8 * PORTS, cycle - start));
  endtask

  // All streams report for one host port in two cycles, with the count at c,
  // so the first c reports in cycle and stream order are taken and the rest
  // dropped. The bytes of the dropped reports turn with c.
  task automatic rank_sweep(int port);
    bit      planned [2][EGRESS];
    report_t plan    [2][EGRESS];
    int      dropped_before;
    dropped_before = model_dropped;
    /* verilator unroll_disable */ for (int count = 0; count <= 2 * EGRESS; count++) begin
      cpl_hold_port[port] = 1;
      /* verilator unroll_disable */ for (int i = 0; i < count; i++) send_request(port, storm_address[port][random_range(0, 7)]);
      wait_decisions(port);
      parked_reports.delete();
      /* verilator unroll_disable */ for (int k = 0; k < 8; k++) begin
        while (park_report(port, 8 * storm_row[port] + k)) begin
        end
      end
      cpl_hold_port[port] = 0;
      if (parked_reports.size() != count) fail($sformatf("bench: %0d reports parked, expected %0d", parked_reports.size(), count));
      /* verilator unroll_disable */ for (int c = 0; c < 2; c++) begin
        /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) begin
          planned[c][e] = 1;
          if (EGRESS * c + e < count) begin
            plan[c][e] = parked_reports.pop_front();
          end else begin
            plan[c][e] = '0;
            plan[c][e].host = 3'(port);
            plan[c][e].binding = 8'(8 * storm_row[port] + (e + count + 3 * c) % 8);
            plan[c][e].bogus = 1;
          end
        end
      end
      send_burst(planned, plan);
    end
    wait_quiet(2000);
    reg_expect(ADDR_DROPPED, 32'(model_dropped), $sformatf("DROPPED after two-cycle bursts of host port %0d", port));
    if (model_dropped - dropped_before != EGRESS * (2 * EGRESS + 1)) fail("bench: rank sweep dropped count");
  endtask

  // The binding of the last issue event of the slice is rebound once its
  // report is back, so a poll that counts a stale issue event never drains
  task automatic rebind_last_issued(int port, int way);
    wait_quiet(2000);
    send_request(port, storm_address[port][way]);
    wait_quiet(2000);
    clear_batch_records();
    add_record(port, 8 * storm_row[port] + way, fresh_entry(port, 8 * storm_row[port] + way, 1));
    batch_timeout = 1000;
    run_batch(1, 1);
    batch_timeout = 40000;
  endtask

  // A drain poll must not take an issue count from the previous record. Both
  // bindings are new: the first has no decision, the second one decision
  // with its report held back, so a stale issue count of zero would match.
  // The other port of the slice keeps every grant slot busy.
  task automatic stale_poll(int port);
    int first;
    int second;
    first = free_binding(port, 200);
    second = free_binding(port, first + 1);
    clear_batch_records();
    add_record(port, second, fresh_entry(port, second, 1));
    run_batch(1, 1);
    map_binding(port, DECODERS - 5, second);
    cpl_hold_binding[port][second] = 1;
    send_request(port, address_in(port, DECODERS - 5));
    wait_decisions(port);
    clear_batch_records();
    add_record(port, first, fresh_entry(port, first, 1));
    add_record(port, second, fresh_entry(port, second, 1));
    stage_records(0);
    reg_write(ADDR_BATCH_COUNT, 32'd2);
    open_batch(2);

    // The reports of that traffic come late, so the completion polls find
    // their merge idle and answer first
    cpl_delay_min = 300;
    cpl_delay_max = 400;
    traffic_period(port ^ 1, 1);
    wait_cycles(30);
    reg_write(ADDR_REBIND_CTRL, 32'h1);
    expect_busy_for(200, 4, "second record with a report held, the first drained");
    traffic_off();
    cpl_hold_binding[port][second] = 0;
    wait_batch_done();
    wait_quiet(4000);
    cpl_delay_min = 2;
    cpl_delay_max = 40;
  endtask

  // Every stream holds reports of slice 0 in two counter rows of its own, so
  // nothing is merged and each report waits for the pick to come round. The
  // reports of a stream are offered in order, so its two slots never share a
  // row. A stream that the pick passes over stalls for as long as the others
  // have reports.
  localparam int ROTATION_REPORTS = 10;
  localparam int ROTATION_WAIT    = 20;

  task automatic report_rotation();
    int          decoder;
    int          binding [2][16];
    report_t     row_reports [2][16][$];
    report_t     report;
    logic [23:0] base;
    bit          used;
    int          worst;
    int          worst_stream;

    wait_quiet(4000);
    decoder = DECODERS - 6;

    // Sixteen bindings of hosts 0 and 1 in rows 0 to 15, behind one 16-way decoder
    clear_batch_records();
    /* verilator unroll_disable */ for (int h = 0; h < 2; h++) begin
      /* verilator unroll_disable */ for (int k = 0; k < 16; k++) begin
        binding[h][k] = -1;
        /* verilator unroll_disable */ for (int b = 8 * k; b < 8 * k + 8 && binding[h][k] < 0; b++) begin
          used = 0;
          /* verilator unroll_disable */ foreach (bound_list[h][i]) if (bound_list[h][i] == b) used = 1;
          if (!used) binding[h][k] = b;
        end
        if (binding[h][k] < 0) fail($sformatf("bench: no free binding in row %0d of port %0d", k, h));
        add_record(h, binding[h][k], fresh_entry(h, binding[h][k], 1));
      end
    end
    run_batch(32, 1);
    /* verilator unroll_disable */ for (int h = 0; h < 2; h++) begin
      /* verilator unroll_disable */ for (int k = 0; k < 16; k++) model_slot[h][16 * decoder + k] = 8'(binding[h][k]);
      /* verilator unroll_disable */ for (int m = 0; m < 4; m++) write_slot_row(h, 4 * decoder + m, slot_row(h, 4 * decoder + m), 0);
      base = 24'(24'hB8_0000 + h * 24'h100);
      write_decoder(h, decoder, base, base, 1, 4'd4, 3'd0);
    end

    // Decisions with their reports held, then parked by row
    /* verilator unroll_disable */ for (int h = 0; h < 2; h++) begin
      cpl_hold_port[h] = 1;
      /* verilator unroll_disable */ for (int k = 0; k < 16; k++) begin
        /* verilator unroll_disable */ for (int i = 0; i < ROTATION_REPORTS / 2; i++) send_request(h, address_for_way(h, decoder, k));
      end
    end
    wait_decisions(0);
    wait_decisions(1);
    /* verilator unroll_disable */ for (int h = 0; h < 2; h++) begin
      /* verilator unroll_disable */ for (int k = 0; k < 16; k++) begin
        parked_reports.delete();
        while (park_report(h, binding[h][k])) begin
        end
        if (parked_reports.size() != ROTATION_REPORTS / 2) begin
          fail($sformatf("bench: %0d reports parked for binding %0d of port %0d, expected %0d", parked_reports.size(),
                         binding[h][k], h, ROTATION_REPORTS / 2));
        end
        /* verilator unroll_disable */ foreach (parked_reports[i]) row_reports[h][k].push_back(parked_reports[i]);
      end
      cpl_hold_port[h] = 0;
    end

    // Stream e takes host e % 2 in rows e / 2 and e / 2 + 8, in turn
    settle();
    cpl_in_order = 1;
    /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) begin
      stall_run[e] = 0;
      stall_worst[e] = 0;
      /* verilator unroll_disable */ for (int i = 0; i < ROTATION_REPORTS; i++) begin
        report = row_reports[e % 2][e / 2 + 8 * (i % 2)].pop_front();
        report.due_cycle = 0;
        report_queue[e].push_back(report);
      end
    end
    wait_quiet(4000);
    cpl_in_order = 0;

    worst = 0;
    worst_stream = 0;
    /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) begin
      if (stall_worst[e] > worst) begin
        worst = stall_worst[e];
        worst_stream = e;
      end
    end
    $display("report rotation: longest wait for cpl_ready %0d cycles, on stream %0d", worst, worst_stream);
    if (worst > ROTATION_WAIT) begin
      fail($sformatf("completion stream %0d waited %0d cycles for cpl_ready while all 16 streams held reports of slice 0, more than %0d",
                     worst_stream, worst, ROTATION_WAIT));
    end
    reg_expect(ADDR_DROPPED, 32'(model_dropped), "DROPPED after the report rotation");
  endtask

  // A limit of zero holds every port
  task automatic limit_zero();
    longint taken [PORTS];
    wait_quiet(4000);
    reg_write(ADDR_OUTSTANDING_LIMIT, 32'd0);
    outstanding_bound = PAST_LIMIT;
    wait_cycles(10);
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      taken[h] = accepted_count[h];
      send_request(h, storm_address[h][0]);
    end
    wait_cycles(200);
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      if (accepted_count[h] != taken[h] || host_ready[h]) fail($sformatf("port %0d accepted a request with OUTSTANDING_LIMIT 0", h));
    end
    reg_write(ADDR_OUTSTANDING_LIMIT, 32'd240);
    outstanding_bound = 240 + PAST_LIMIT;
    wait_quiet(4000);
  endtask

  // DROPPED stops at 0xFFFF
  task automatic dropped_saturation();
    report_t report;
    int      sent;
    wait_quiet(4000);
    reg_write(ADDR_DROPPED, 32'h0);
    model_dropped = 0;
    sent = 0;
    while (sent < 65536 + 64 && !failed) begin
      /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) begin
        if (report_queue[e].size() < 2) begin
          report = '0;
          report.host = 3'(random_range(0, PORTS - 1));
          report.binding = 8'($urandom);
          report.bogus = 1;
          report_queue[e].push_back(report);
          sent++;
        end
      end
      @(posedge clk);
    end
    wait_quiet(4000);
    reg_expect(ADDR_DROPPED, 32'h0000_FFFF, $sformatf("DROPPED after %0d dropped reports", sent));
    reg_write(ADDR_DROPPED, 32'h0);
    model_dropped = 0;
    reg_expect(ADDR_DROPPED, 32'h0, "DROPPED cleared after saturation");
  endtask

  // Both ports of a slice take bindings in the same counter rows: a base row
  // with all eight bytes and the five rows one row bit away from it, so that
  // a report counted in a neighbouring row or byte lands in a binding that
  // must drain later. One 16-way decoder of each port reaches them.
  localparam int QUEUE_WAYS  = 16;
  localparam int FLOOD_WAIT  = 2;
  localparam int HELD_WINDOW = 250;

  int          queue_decoder;
  int          queue_row     [SLICES];
  int          queue_binding [PORTS][QUEUE_WAYS];
  logic [51:0] queue_address [PORTS][QUEUE_WAYS];

  task automatic queue_setup();
    logic [23:0] base;
    int          row;

    wait_quiet(4000);
    queue_decoder = DECODERS - 7;
    /* verilator unroll_disable */ for (int s = 0; s < SLICES; s++) queue_row[s] = random_range(0, 31);
    clear_batch_records();
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      /* verilator unroll_disable */ for (int k = 0; k < QUEUE_WAYS; k++) begin
        row = queue_row[slice_of(h)];
        if (k < 8) queue_binding[h][k] = 8 * row + k;
        else queue_binding[h][k] = 8 * (row ^ (1 << ((k - 8) % 5))) + (3 * (k - 8) + h) % 8;
        add_record(h, queue_binding[h][k], fresh_entry(h, queue_binding[h][k], 1));
      end
    end
    run_batch(QUEUE_WAYS * PORTS, 1);
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      /* verilator unroll_disable */ for (int k = 0; k < QUEUE_WAYS; k++) model_slot[h][16 * queue_decoder + k] = 8'(queue_binding[h][k]);
      /* verilator unroll_disable */ for (int m = 0; m < 4; m++) write_slot_row(h, 4 * queue_decoder + m, slot_row(h, 4 * queue_decoder + m), 0);
      base = 24'(24'hC0_0000 + h * 24'h100);
      write_decoder(h, queue_decoder, base, base, 1, 4'd4, 3'd0);
      /* verilator unroll_disable */ for (int k = 0; k < QUEUE_WAYS; k++) queue_address[h][k] = address_for_way(h, queue_decoder, k);
    end
  endtask

  // Takes every waiting report of the port's queue bindings out of the agent
  function automatic int park_queue_reports(int port);
    int count;
    count = 0;
    /* verilator unroll_disable */ for (int k = 0; k < QUEUE_WAYS; k++) begin
      while (park_report(port, queue_binding[port][k])) count++;
    end
    return count;
  endfunction

  // The real reports of the ports in real_ports and reports for the other
  // ports, which have nothing outstanding and so are dropped, shuffled over
  // all streams and offered back to back. Reports of four slices in 12
  // counter rows each keep every entry of every stream filling.
  task automatic queue_round(logic [PORTS-1:0] real_ports, int per_port, int dropped_per_port);
    report_t report;
    int      expected;
    int      dropped_before;

    wait_quiet(4000);
    dropped_before = model_dropped;
    expected = 0;
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      if (!real_ports[h]) continue;
      cpl_hold_port[h] = 1;
      /* verilator unroll_disable */ for (int i = 0; i < per_port; i++) send_request(h, queue_address[h][random_range(0, QUEUE_WAYS - 1)]);
      expected += per_port;
    end
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) wait_decisions(h);
    parked_reports.delete();
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      if (real_ports[h]) begin
        void'(park_queue_reports(h));
        cpl_hold_port[h] = 0;
      end else begin
        /* verilator unroll_disable */ for (int i = 0; i < dropped_per_port; i++) begin
          report = '0;
          report.host = 3'(h);
          report.binding = 8'(queue_binding[h][random_range(0, QUEUE_WAYS - 1)]);
          report.bogus = 1;
          parked_reports.push_back(report);
        end
        expected += dropped_per_port;
      end
    end
    if (parked_reports.size() != expected) fail($sformatf("bench: %0d queue reports, expected %0d", parked_reports.size(), expected));
    parked_reports.shuffle();
    settle();
    cpl_in_order = 1;
    /* verilator unroll_disable */ foreach (parked_reports[i]) begin
      report = parked_reports[i];
      report.due_cycle = 0;
      report_queue[i % EGRESS].push_back(report);
    end
    parked_reports.delete();
    wait_quiet(4000);
    cpl_in_order = 0;
    if (model_dropped - dropped_before != dropped_per_port * (PORTS - $countones(real_ports))) fail("bench: queue round dropped count");
    reg_expect(ADDR_DROPPED, 32'(model_dropped), $sformatf("DROPPED after a queue round with real reports of ports 0x%02h", real_ports));
    expect_outstanding($sformatf("after a queue round with real reports of ports 0x%02h", real_ports));
  endtask

  // All streams report into the base row of one port, the first four
  // reports of each stream on one binding. Every pick reads that row, so
  // each stream has its lowest report past its arrival cycle merged in every
  // cycle, up to 16 in one byte, and takes its reports back to back.
  task automatic queue_flood(int port, int per_stream);
    report_t same  [$];
    report_t other [$];
    report_t report;
    int      binding;
    longint  first [EGRESS];
    longint  last  [EGRESS];
    int      held;
    int      worst;
    int      worst_stream;

    wait_quiet(4000);
    binding = queue_binding[port][port % 8];
    cpl_hold_port[port] = 1;
    /* verilator unroll_disable */ for (int i = 0; i < 4 * EGRESS; i++) send_request(port, queue_address[port][port % 8]);
    /* verilator unroll_disable */ for (int i = 0; i < (per_stream - 4) * EGRESS; i++) send_request(port, queue_address[port][random_range(0, 7)]);
    wait_decisions(port);
    parked_reports.delete();
    if (park_queue_reports(port) != per_stream * EGRESS) fail($sformatf("bench: flood reports of port %0d", port));
    cpl_hold_port[port] = 0;
    /* verilator unroll_disable */ foreach (parked_reports[i]) begin
      if (parked_reports[i].binding == 8'(binding) && same.size() < 4 * EGRESS) same.push_back(parked_reports[i]);
      else other.push_back(parked_reports[i]);
    end
    parked_reports.delete();
    other.shuffle();
    settle();
    taken_stream.delete();
    taken_cycle.delete();
    taken_log_on = 1;
    cpl_in_order = 1;
    /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) begin
      /* verilator unroll_disable */ for (int i = 0; i < per_stream; i++) begin
        report = (i < 4) ? same[4 * e + i] : other[(per_stream - 4) * e + i - 4];
        report.due_cycle = 0;
        report_queue[e].push_back(report);
      end
    end
    wait_quiet(4000);
    cpl_in_order = 0;
    taken_log_on = 0;

    // Cycles in which a stream offered a flood report and cpl_ready was low
    /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) begin
      first[e] = NEVER;
      last[e] = 0;
    end
    /* verilator unroll_disable */ foreach (taken_stream[i]) begin
      if (taken_cycle[i] < first[taken_stream[i]]) first[taken_stream[i]] = taken_cycle[i];
      if (taken_cycle[i] > last[taken_stream[i]]) last[taken_stream[i]] = taken_cycle[i];
    end
    worst = 0;
    worst_stream = 0;
    /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) begin
      held = int'(last[e] - first[e]) + 1 - per_stream;
      if (held > worst) begin
        worst = held;
        worst_stream = e;
      end
    end
    $display("report flood of port %0d: %0d cycles held by cpl_ready at most, on stream %0d", port, worst, worst_stream);
    if (worst > FLOOD_WAIT) begin
      fail($sformatf("completion stream %0d was held by cpl_ready for %0d cycles while all streams reported into one row of port %0d, more than %0d",
                     worst_stream, worst, port, FLOOD_WAIT));
    end
  endtask

  // For each slice and stream, dropped reports of both ports of the slice
  // arrive together on streams e and e + 8, in counter rows of their own.
  // The idle pipeline picks one in its arrival cycle and the other in the
  // cycle after, so on every stream a dropped report is picked before its
  // drop verdict in each of its first two cycles.
  task automatic dropped_pairs();
    report_t report;
    int      dropped_before;

    wait_quiet(4000);
    dropped_before = model_dropped;
    /* verilator unroll_disable */ for (int s = 0; s < SLICES; s++) begin
      /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) begin
        settle();
        /* verilator unroll_disable */ for (int j = 0; j < 2; j++) begin
          report = '0;
          report.host = 3'(2 * s + j);
          report.binding = 8'(queue_binding[2 * s + j][random_range(0, 7)]);
          report.bogus = 1;
          report.due_cycle = cycle;
          report_queue[(e + 8 * j) % EGRESS].push_back(report);
        end
        wait_cycles(8);
      end
    end
    wait_quiet(2000);
    if (model_dropped - dropped_before != 2 * EGRESS * SLICES) fail("bench: dropped pair count");
    reg_expect(ADDR_DROPPED, 32'(model_dropped), "DROPPED after pairs of dropped reports");
  endtask

  // Every queue binding drains in one batch: a report counted twice, in
  // another binding or after its drop leaves a count that never matches
  task automatic queue_drain();
    int     order [$];
    int     records;
    longint start;

    wait_quiet(4000);
    /* verilator unroll_disable */ for (int i = 0; i < QUEUE_WAYS * PORTS; i++) order.push_back(i);
    order.shuffle();
    clear_batch_records();
    /* verilator unroll_disable */ foreach (order[i]) begin
      add_record(order[i] / QUEUE_WAYS, queue_binding[order[i] / QUEUE_WAYS][order[i] % QUEUE_WAYS],
                 fresh_entry(order[i] / QUEUE_WAYS, queue_binding[order[i] / QUEUE_WAYS][order[i] % QUEUE_WAYS], 1));
    end
    records = batch_port.size();
    stage_records(0);
    start = cycle;
    batch_timeout = 96 + 40 * (records - 1);
    run_batch(records, 0);
    batch_timeout = 40000;
    $display("batch of the %0d queue bindings: %0d cycles", records, cycle - start);
  endtask

  // For each byte of the base row in each slice, a binding has 16 reports
  // held while its batch polls, and the batch must stay in its drain. The
  // reports then come back on all 16 streams in one cycle, and the batch
  // must end within 96 cycles. A byte count that errs on every write of the
  // row meets the held count or runs past the drained one.
  task automatic held_drains();
    int     port;
    int     binding;
    longint start;
    int     worst;

    wait_quiet(4000);
    /* verilator unroll_disable */ for (int s = 0; s < SLICES; s++) begin
      /* verilator unroll_disable */ for (int k = 0; k < 8; k++) begin
        port = 2 * s + k % 2;
        cpl_hold_binding[port][queue_binding[port][k]] = 1;
        /* verilator unroll_disable */ for (int i = 0; i < EGRESS; i++) send_request(port, queue_address[port][k]);
      end
    end
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) wait_decisions(h);
    worst = 0;
    /* verilator unroll_disable */ for (int s = 0; s < SLICES && !failed; s++) begin
      /* verilator unroll_disable */ for (int k = 0; k < 8 && !failed; k++) begin
        port = 2 * s + k % 2;
        binding = queue_binding[port][k];
        clear_batch_records();
        add_record(port, binding, fresh_entry(port, binding, 1));
        start_batch(1);
        expect_busy_for(HELD_WINDOW, 4, $sformatf("binding %0d of port %0d with %0d reports held", binding, port, EGRESS));
        parked_reports.delete();
        while (park_report(port, binding)) begin
        end
        if (parked_reports.size() != EGRESS) fail($sformatf("bench: %0d held reports of binding %0d of port %0d", parked_reports.size(), binding, port));
        cpl_hold_binding[port][binding] = 0;
        settle();
        /* verilator unroll_disable */ foreach (parked_reports[i]) begin
          parked_reports[i].due_cycle = 0;
          report_queue[i % EGRESS].push_back(parked_reports[i]);
        end
        parked_reports.delete();
        start = cycle;
        batch_timeout = 96;
        wait_batch_done();
        batch_timeout = 40000;
        if (cycle - start > worst) worst = int'(cycle - start);
      end
    end
    $display("held drains: longest batch end %0d cycles after the reports", worst);
    wait_quiet(4000);
  endtask

  // Each port has 16 bindings in four counter rows, four bytes a row, behind
  // one 16-way decoder, so the reports of a slice fall in eight rows and
  // merge often.
  localparam int MIRROR_WAYS   = 16;
  localparam int MIRROR_ROUNDS = 80;

  int          mirror_decoder;
  int          mirror_bindings [PORTS][MIRROR_WAYS];
  logic [51:0] mirror_address  [PORTS][MIRROR_WAYS];

  task automatic mirror_setup();
    int          rows  [$];
    int          bytes [$];
    int          taken;
    int          found;
    bit          used;
    logic [23:0] base;

    mirror_decoder = DECODERS - 8;
    clear_batch_records();
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      rows.delete();
      /* verilator unroll_disable */ for (int r = 0; r < 32; r++) rows.push_back(r);
      rows.shuffle();
      found = 0;
      /* verilator unroll_disable */ foreach (rows[i]) begin
        if (found == MIRROR_WAYS) break;
        bytes.delete();
        /* verilator unroll_disable */ for (int k = 0; k < 8; k++) begin
          used = 0;
          /* verilator unroll_disable */ foreach (bound_list[h][j]) if (bound_list[h][j] == 8 * rows[i] + k) used = 1;
          if (!used) bytes.push_back(k);
        end
        if (bytes.size() < 4) continue;
        bytes.shuffle();
        /* verilator unroll_disable */ for (taken = 0; taken < 4; taken++) begin
          mirror_bindings[h][found] = 8 * rows[i] + bytes[taken];
          add_record(h, mirror_bindings[h][found], fresh_entry(h, mirror_bindings[h][found], 1));
          found++;
        end
      end
    end
    run_batch(MIRROR_WAYS * PORTS, 1);
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      /* verilator unroll_disable */ for (int k = 0; k < MIRROR_WAYS; k++) model_slot[h][16 * mirror_decoder + k] = 8'(mirror_bindings[h][k]);
      /* verilator unroll_disable */ for (int m = 0; m < 4; m++) write_slot_row(h, 4 * mirror_decoder + m, slot_row(h, 4 * mirror_decoder + m), 0);
      base = 24'(24'hC8_0000 + h * 24'h100);
      write_decoder(h, mirror_decoder, base, base, 1, 4'd4, 3'd0);
      /* verilator unroll_disable */ for (int k = 0; k < MIRROR_WAYS; k++) mirror_address[h][k] = address_for_way(h, mirror_decoder, k);
    end
  endtask

  // Rank of a mirror binding's counter row among the eight rows of its slice
  function automatic int mirror_row_rank(report_t report);
    int way;
    way = -1;
    /* verilator unroll_disable */ for (int k = 0; k < MIRROR_WAYS; k++) begin
      if (way < 0 && mirror_bindings[report.host][k] == int'(report.binding)) way = k;
    end
    if (way < 0) begin
      fail($sformatf("bench: binding %0d of port %0d is no mirror binding", report.binding, report.host));
      way = 0;
    end
    return 4 * (int'(report.host) % 2) + way / 4;
  endfunction

  // Held reports of every port, spread over the streams at random with half
  // of them on four busy streams. Each stream offers back to back or with
  // gaps of its own, so that queues fill unevenly, busy streams are pressed
  // and some reports reach a full queue just after a gap.
  //
  // A round with a focus slice holds more reports, of that slice's two ports
  // only, and gives each of the slice's eight counter rows two streams, all
  // offering back to back. A pick then merges in the two streams of its row
  // alone, so every queue stays full and the pick turn reaches the last
  // entry of each stream, which the mixed rounds seldom fill.
  task automatic mirror_round(int focus);
    report_t report;
    report_t by_stream [EGRESS][$];
    report_t last_place [EGRESS];
    int      count [PORTS];
    int      expected;
    int      stream;
    int      shortest;
    longint  due [EGRESS];
    int      gap_percent [EGRESS];
    int      busy [4];

    wait_quiet(4000);
    expected = 0;
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      cpl_hold_port[h] = 1;
      if (focus < 0) count[h] = random_range(16, 64);
      else count[h] = (slice_of(h) == focus) ? random_range(128, 224) : 0;
      /* verilator unroll_disable */ for (int i = 0; i < count[h]; i++) send_request(h, mirror_address[h][random_range(0, MIRROR_WAYS - 1)]);
      expected += count[h];
    end
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) wait_decisions(h);
    parked_reports.delete();
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      /* verilator unroll_disable */ for (int k = 0; k < MIRROR_WAYS; k++) begin
        while (park_report(h, mirror_bindings[h][k])) begin
        end
      end
      cpl_hold_port[h] = 0;
    end
    if (parked_reports.size() != expected) fail($sformatf("bench: %0d mirror reports, expected %0d", parked_reports.size(), expected));
    parked_reports.shuffle();

    settle();
    cpl_in_order = 1;
    if (focus < 0) begin
      /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) begin
        due[e] = cycle;
        gap_percent[e] = 50 * random_range(0, 2);
      end
      /* verilator unroll_disable */ for (int i = 0; i < 4; i++) busy[i] = random_range(0, EGRESS - 1);
      /* verilator unroll_disable */ foreach (parked_reports[i]) begin
        report = parked_reports[i];
        stream = (random_range(0, 1) == 0) ? busy[random_range(0, 3)] : random_range(0, EGRESS - 1);
        report.due_cycle = due[stream];
        if (random_range(0, 99) < gap_percent[stream]) due[stream] += (random_range(0, 9) < 7) ? 1 : random_range(2, 4);
        report_queue[stream].push_back(report);
      end
    end else begin
      /* verilator unroll_disable */ foreach (parked_reports[i]) begin
        report = parked_reports[i];
        report.due_cycle = cycle;
        stream = 2 * mirror_row_rank(report) + random_range(0, 1);
        by_stream[stream].push_back(report);
      end

      // Each stream fills its queue in order from empty, so the report that
      // lands in the last entry is swapped for one of the next row. That
      // entry is then the lowest of its stream in the row, and a count of the
      // row merges it.
      shortest = parked_reports.size();
      /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) if (by_stream[e].size() < shortest) shortest = by_stream[e].size();
      if (shortest >= ENTRIES) begin
        /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) last_place[e] = by_stream[e][ENTRIES - 1];
        /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) by_stream[e][ENTRIES - 1] = last_place[(e + 2) % EGRESS];
      end
      /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) begin
        /* verilator unroll_disable */ foreach (by_stream[e][i]) report_queue[e].push_back(by_stream[e][i]);
      end
    end
    parked_reports.delete();
    wait_quiet(4000);
    cpl_in_order = 0;
    expect_outstanding("after a round of the completion queue mirror");
  endtask

  // One report of each slice on each stream in turn, alone in the engine, so
  // that every pick has one candidate. The turns of every slice then stand
  // after stream 15 and after entry 0 of every stream, whatever they were.
  task automatic mirror_align();
    report_t report;
    int      expected;

    wait_quiet(4000);
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      cpl_hold_port[h] = 1;
      /* verilator unroll_disable */ for (int i = 0; i < EGRESS / 2; i++) send_request(h, mirror_address[h][random_range(0, MIRROR_WAYS - 1)]);
    end
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) wait_decisions(h);
    parked_reports.delete();
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      /* verilator unroll_disable */ for (int k = 0; k < MIRROR_WAYS; k++) begin
        while (park_report(h, mirror_bindings[h][k])) begin
        end
      end
      cpl_hold_port[h] = 0;
    end
    expected = PORTS * (EGRESS / 2);
    if (parked_reports.size() != expected) fail($sformatf("bench: %0d mirror reports, expected %0d", parked_reports.size(), expected));

    // Reports of port 2s + e % 2 for slice s on stream e
    settle();
    cpl_in_order = 1;
    /* verilator unroll_disable */ for (int s = 0; s < SLICES; s++) begin
      /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) begin
        /* verilator unroll_disable */ foreach (parked_reports[i]) begin
          if (int'(parked_reports[i].host) == 2 * s + e % 2) begin
            report = parked_reports[i];
            report.due_cycle = cycle + 4 * (EGRESS * s + e);
            report_queue[e].push_back(report);
            parked_reports.delete(i);
            break;
          end
        end
      end
    end
    if (parked_reports.size() != 0) fail("bench: mirror alignment reports left over");
    wait_quiet(4000);
    cpl_in_order = 0;
  endtask

  // The mirror runs until every entry of every stream has been picked and
  // merged by every slice, every stream has had a report refused with a place
  // free and every stream has held a report in its skid register with all
  // entries full. A batch of all mirror bindings then checks that each merged
  // report was counted in its own byte.
  task automatic queue_mirror();
    int     rounds;
    int     merged;
    int     picked;
    int     pressed;
    int     refused;
    int     waited;
    int     records;
    longint start;

    mirror_setup();
    wait_quiet(4000);
    mirror_reset();
    mirror_on = 1;
    mirror_align();
    rounds = 0;
    do begin
      mirror_steer = 1;
      mirror_round((rounds % 2 == 0) ? -1 : rounds / 2 % SLICES);
      rounds++;
      merged = 0;
      picked = 0;
      pressed = 0;
      refused = 0;
      waited = 0;
      /* verilator unroll_disable */ for (int s = 0; s < SLICES; s++) begin
        if (mirror_pressed_picks[s] != 0) pressed++;
        /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) begin
          /* verilator unroll_disable */ for (int d = 0; d < ENTRIES; d++) begin
            if (mirror_merges[s][e][d] != 0) merged++;
            if (mirror_picks[s][e][d] != 0) picked++;
          end
        end
      end
      /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) begin
        if (mirror_refusals[e] != 0) refused++;
        if (mirror_skid_waits[e] != 0) waited++;
      end
    end while (!failed && rounds < MIRROR_ROUNDS
               && (merged < SLICES * EGRESS * ENTRIES || picked < SLICES * EGRESS * ENTRIES || refused < EGRESS || waited < EGRESS));
    mirror_on = 0;
    mirror_steer = 0;
    /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) cpl_gap[e] = 0;
    $display("completion queue mirror: %0d rounds, %0d of %0d entries merged and %0d picked over the four slices, pressed picks in %0d slices, refusals with a place free on %0d streams, skid register waits with all entries full on %0d streams",
             rounds, merged, SLICES * EGRESS * ENTRIES, picked, pressed, refused, waited);
    /* verilator unroll_disable */ for (int s = 0; s < SLICES; s++) begin
      /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) begin
        /* verilator unroll_disable */ for (int d = 0; d < ENTRIES; d++) begin
          if (mirror_merges[s][e][d] == 0 || mirror_picks[s][e][d] == 0) begin
            $display("slice %0d, stream %0d, entry %0d: %0d merges and %0d picks", s, e, d, mirror_merges[s][e][d], mirror_picks[s][e][d]);
          end
        end
      end
    end
    if (merged < SLICES * EGRESS * ENTRIES || picked < SLICES * EGRESS * ENTRIES || refused < EGRESS || pressed < SLICES
        || waited < EGRESS) begin
      fail($sformatf("bench: the completion queue mirror did not reach every entry in %0d rounds", rounds));
    end

    clear_batch_records();
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      /* verilator unroll_disable */ for (int k = 0; k < MIRROR_WAYS; k++) add_record(h, mirror_bindings[h][k], fresh_entry(h, mirror_bindings[h][k], 1));
    end
    records = batch_port.size();
    stage_records(0);
    start = cycle;
    batch_timeout = 96 + 40 * (records - 1);
    run_batch(records, 0);
    batch_timeout = 40000;
    $display("batch of the %0d mirror bindings: %0d cycles", records, cycle - start);
  endtask

  task automatic test_outstanding();
    build_standard(4, 8, 0, 4);
    error_decisions();
    fill_toward_binding(1);
    fill_toward_binding(6);
    storm_setup();
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) rank_sweep(h);
    stale_poll(1);
    stale_poll(6);
    /* verilator unroll_disable */ for (int s = 0; s < SLICES; s++) begin
      /* verilator unroll_disable */ for (int k = 0; k < 8; k++) rebind_last_issued(2 * s + k % 2, k);
    end
    report_storm(10, 24, 0);
    drain_storm_rows();
    report_storm(10, 40, 1);
    report_storm(6, 4, 0);
    drain_storm_rows();
    report_rotation();
    queue_setup();
    queue_round(8'hFF, 64, 0);
    queue_round(8'h55, 64, 48);
    queue_round(8'hAA, 64, 48);
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) queue_flood(h, 12);
    dropped_pairs();
    queue_drain();
    held_drains();
    limit_zero();
    dropped_saturation();
    queue_mirror();
    finish_run();
  endtask

  // ==========================================================================
  // Run: drain_backlog
  // ==========================================================================
  // Port h0 of one slice sends every request to one binding B, and the other
  // port h1 spreads its requests over bindings 0 to 127. h1's reports come
  // back on six streams by counter row, and their backlog keeps a pressed
  // stream with a report for the slice in every cycle, so the reports of B
  // that come back on other streams wait in their queues.
  localparam int BACKLOG_LANES = 6;
  localparam int BACKLOG_HOLD  = 300;
  localparam int BACKLOG_GAP   = 16;

  // Streams in drawn order: 0 to 5 carry h1's reports, 6 to 12 the reports
  // of B that come back early, 13 those of B's new entry, 15 holds the rest
  int          backlog_lane [EGRESS];
  bit          backlog_watch;
  longint      backlog_cycles;
  longint      backlog_open;
  int          backlog_gap;
  int          backlog_gap_worst;

  // Cycles in which none of h1's streams has a report refused
  function automatic void backlog_edge();
    bit refused;
    refused = 0;
    /* verilator unroll_disable */ for (int k = 0; k < BACKLOG_LANES; k++) begin
      if (cpl_valid[backlog_lane[k]] && !cpl_ready[backlog_lane[k]]) refused = 1;
    end
    backlog_cycles++;
    if (refused) begin
      backlog_gap = 0;
    end else begin
      backlog_open++;
      backlog_gap++;
      if (backlog_gap > backlog_gap_worst) backlog_gap_worst = backlog_gap;
    end
  endfunction

  always @(negedge clk) begin
    if (backlog_watch && !failed) backlog_edge();
  end

  task automatic wait_host_stopped(logic [PORTS-1:0] ports, int count, int timeout, string what);
    int low;
    int waited;
    low = 0;
    waited = 0;
    while (low < count && !failed) begin
      @(negedge clk);
      low = ((host_ready & ports) == '0) ? low + 1 : 0;
      waited++;
      if (waited > timeout) fail($sformatf("%s: host_ready 0x%02h not low for %0d cycles in a row within %0d", what, host_ready, count, timeout));
    end
  endtask

  // Moves held reports of B to another stream, due at once
  function automatic int move_held(int stream, int count);
    report_t report;
    int      held;
    int      moved;
    held = backlog_lane[EGRESS - 1];
    moved = 0;
    while (moved < count && report_queue[held].size() != 0) begin
      report = report_queue[held].pop_front();
      report.due_cycle = cycle;
      report_queue[stream].push_back(report);
      moved++;
    end
    return moved;
  endfunction

  function automatic longint taken_on(int low, int high);
    longint count;
    count = 0;
    /* verilator unroll_disable */ for (int k = low; k <= high; k++) count += stream_taken[backlog_lane[k]];
    return count;
  endfunction

  task automatic wait_taken(int low, int high, longint expected, string what);
    int waited;
    waited = 0;
    while (taken_on(low, high) < expected && !failed) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) fail($sformatf("%s not taken within 2,000 cycles", what));
    end
  endtask

  // One pass of the scenario with h0 on host port first
  task automatic backlog_round(int first);
    int          second;
    int          binding;
    int          word;
    int          swap;
    int          j;
    int          order [128];
    report_t     held [$];
    logic [31:0] value;
    logic [31:0] status;
    logic [23:0] base;
    longint      taken_before;
    longint      commit_cycle;
    longint      release_cycle;
    longint      first_stop;
    longint      second_stop;
    longint      at_commit;
    string       name;

    second = first ^ 1;
    name = (first % 2 == 0) ? "even" : "odd";
    /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) backlog_lane[e] = e;
    /* verilator unroll_disable */ for (int e = EGRESS - 1; e > 0; e--) begin
      j = random_range(0, e);
      swap = backlog_lane[e];
      backlog_lane[e] = backlog_lane[j];
      backlog_lane[j] = swap;
    end
    binding = random_range(0, BINDINGS - 1);

    // DPID 8w + k goes to h1's stream k for k < 6, 8w + 6 to B's held stream
    // and 8w + 7 to the stream of B's new entry
    do word = random_range(0, 511); while (model_route_set[8 * word]);
    /* verilator unroll_disable */ for (int k = 0; k < BACKLOG_LANES; k++) value[4 * k +: 4] = 4'(backlog_lane[k]);
    value[24 +: 4] = 4'(backlog_lane[EGRESS - 1]);
    value[28 +: 4] = 4'(backlog_lane[13]);
    write_route_word(word, value, 0);
    used_words.delete();
    used_words.push_back(word);

    clear_batch_records();
    add_record(first, binding, make_entry(1, 12'(8 * word + 6), 4'($urandom)));
    /* verilator unroll_disable */ for (int b = 0; b < 128; b++) add_record(second, b, make_entry(1, 12'(8 * word + (b / 8) % BACKLOG_LANES), 4'(b)));
    run_batch(batch_port.size(), 1);

    // h0: decoder 0 with all 16 slots on B
    /* verilator unroll_disable */ for (int m = 0; m < 4; m++) write_slot_row(first, m, {4{8'(binding)}}, 0);
    base = 24'(first * 24'h10_0000 + random_range(0, 255) * 16);
    write_decoder(first, 0, base, base, 1, 4'd4, 3'($urandom));
    pool[first].delete();
    /* verilator unroll_disable */ for (int i = 0; i < 16; i++) pool[first].push_back(address_in(first, 0));

    // h1: decoders 0 to 7, 16 ways each over bindings 0 to 127 in random order
    /* verilator unroll_disable */ for (int k = 0; k < 128; k++) order[k] = k;
    /* verilator unroll_disable */ for (int k = 127; k > 0; k--) begin
      j = random_range(0, k);
      swap = order[k];
      order[k] = order[j];
      order[j] = swap;
    end
    pool[second].delete();
    /* verilator unroll_disable */ for (int d = 0; d < 8; d++) begin
      /* verilator unroll_disable */ for (int m = 0; m < 4; m++) begin
        /* verilator unroll_disable */ for (int k = 0; k < 4; k++) value[8 * k +: 8] = 8'(order[16 * d + 4 * m + k]);
        write_slot_row(second, 4 * d + m, value, 0);
      end
      base = 24'(second * 24'h10_0000 + d * 24'h1000 + random_range(0, 255) * 16);
      write_decoder(second, d, base, base, 1, 4'd4, 3'($urandom));
      /* verilator unroll_disable */ for (int way = 0; way < 16; way++) pool[second].push_back(address_for_way(second, d, way));
    end

    // The rebind record is staged before the load starts
    clear_batch_records();
    add_record(first, binding, make_entry(1, 12'(8 * word + 7), 4'($urandom)));
    stage_records(0);
    reg_write(ADDR_BATCH_COUNT, 32'd1);
    reg_write(ADDR_OUTSTANDING_LIMIT, 32'd240);

    // Both ports in every cycle with every report held
    cpl_delay_min = 20;
    cpl_delay_max = 40;
    cpl_due_order = 1;
    cpl_hold_port[second] = 1;
    cpl_hold_stream[backlog_lane[EGRESS - 1]] = 1;
    settle();
    traffic_period(first, 1);
    traffic_period(second, 1);
    wait_host_stopped(PORTS'(3 << (first & ~1)), 100, 5000, "both ports of the slice with every report held");
    first_stop = ok_count[first];

    // h1's reports come back
    cpl_hold_port[second] = 0;
    wait_cycles(40);

    // Twelve reports of B, three on each of four streams
    settle();
    backlog_cycles = 0;
    backlog_open = 0;
    backlog_gap = 0;
    backlog_gap_worst = 0;
    backlog_watch = 1;
    taken_before = taken_on(6, 9);
    /* verilator unroll_disable */ for (int k = 6; k < 10; k++) begin
      if (move_held(backlog_lane[k], 3) != 3) fail("bench: too few held reports of B");
    end
    wait_taken(6, 9, taken_before + 12, "twelve reports of B");
    wait_host_stopped(PORTS'(1 << first), 40, 4000, "port h0 after twelve reports of B");
    second_stop = ok_count[first];

    // Three more on three other streams, one each
    settle();
    taken_before = taken_on(10, 12);
    /* verilator unroll_disable */ for (int k = 10; k < 13; k++) begin
      if (move_held(backlog_lane[k], 1) != 1) fail("bench: too few held reports of B");
    end
    wait_taken(10, 12, taken_before + 3, "three more reports of B");
    wait_cycles(8);

    // Commit with the rest of B's reports held. The backlog is watched until
    // the batch is seen in its drain.
    settle();
    open_batch(1);
    if (batch_old_outstanding != binding_outstanding[first][binding]) begin
      fail($sformatf("bench: %0d reports of B in the completion agent, %0d decisions without a report",
                     batch_old_outstanding, binding_outstanding[first][binding]));
    end
    at_commit = batch_old_outstanding;
    $display("port %0d binding %0d: %0d OK decisions at the first stop, %0d after twelve reports back, %0d of them without a report at the commit command",
             first, binding, first_stop, second_stop, at_commit);
    reg_write(ADDR_REBIND_CTRL, 32'h1);
    commit_cycle = response_cycle;
    do begin
      reg_read(ADDR_REBIND_STATUS, status);
      if (int'(status[3:1]) >= 4) backlog_watch = 0;
      if (!status[0] || int'(status[3:1]) > 4) begin
        fail($sformatf("port %0d binding %0d: REBIND_STATUS 0x%08h %0d cycles after the commit command, with %0d OK decisions on the old entry without a report (drain not respected)",
                       first, binding, status, cycle - commit_cycle, batch_old_outstanding));
      end
    end while (cycle < commit_cycle + BACKLOG_HOLD && !failed);
    if (failed) return;
    if (int'(status[3:1]) != 4) fail($sformatf("port %0d binding %0d: batch in phase %0d, not drain, %0d cycles after the commit command", first, binding, status[3:1], BACKLOG_HOLD));
    $display("port %0d: h1's six streams refused no report in %0d of the %0d cycles up to the drain, at most %0d in a row",
             first, backlog_open, backlog_cycles, backlog_gap_worst);
    if (backlog_gap_worst > BACKLOG_GAP) begin
      fail_at_end($sformatf("bench: port %0d: h1's streams refused no report for %0d cycles in a row before the drain, the backlog ran out",
                            first, backlog_gap_worst));
    end

    // The rest of B's reports over the ten streams that h1 does not use
    settle();
    while (report_queue[backlog_lane[EGRESS - 1]].size() != 0) held.push_back(report_queue[backlog_lane[EGRESS - 1]].pop_front());
    /* verilator unroll_disable */ foreach (held[i]) begin
      held[i].due_cycle = cycle;
      report_queue[backlog_lane[BACKLOG_LANES + i % (EGRESS - BACKLOG_LANES)]].push_back(held[i]);
    end
    cpl_hold_stream[backlog_lane[EGRESS - 1]] = 0;
    release_cycle = cycle;
    batch_timeout = 4000;
    wait_batch_done();
    batch_timeout = 40000;
    $display("FIGURE drain_backlog_held_%s %0d", name, at_commit);
    $display("FIGURE drain_backlog_commit_cycles_%s %0d", name, cycle - release_cycle);
    wait_cycles(400);
    wait_quiet(20000);
  endtask

  // The grant alternation sets how far h0 passes the limit, so h0 takes the
  // first port of one slice and the second port of another
  task automatic test_drain_backlog();
    int slice;
    slice = random_range(0, SLICES - 1);
    backlog_round(2 * slice);
    backlog_round(2 * ((slice + 1 + random_range(0, SLICES - 2)) % SLICES) + 1);
    finish_run();
  endtask

  // ==========================================================================
  // Run: interleave
  // ==========================================================================
  // Each decoder in turn alone on one port of every slice, through all 16 IW
  // codes and all 8 granularities, with 16 distinct bindings in its slots
  task automatic mode_sweep();
    int          ports [4] = '{0, 3, 4, 7};
    logic [23:0] base;
    int          order [$];
    int          h;

    wait_quiet(20000);
    /* verilator unroll_disable */ foreach (ports[p]) begin
      /* verilator unroll_disable */ for (int d = 0; d < DECODERS; d++) begin
        if (!model_enable[ports[p]][d]) continue;
        model_enable[ports[p]][d] = 0;
        reg_write(dec_address(ports[p], d, 2), decoder_control(ports[p], d));
      end
    end
    /* verilator unroll_disable */ for (int d = 0; d < DECODERS; d++) begin
      /* verilator unroll_disable */ foreach (ports[p]) begin
        h = ports[p];
        order.delete();
        /* verilator unroll_disable */ for (int s = 0; s < 16; s++) order.push_back(s);
        order.shuffle();
        /* verilator unroll_disable */ for (int s = 0; s < 16; s++) model_slot[h][16 * d + s] = 8'(bound_list[h][order[s]]);
        /* verilator unroll_disable */ for (int m = 0; m < 4; m++) write_slot_row(h, 4 * d + m, slot_row(h, 4 * d + m), 0);
        base = 24'(24'hC0_0000 + 24'h100 * d + 24'h10 * h);
        model_base[h][d] = base;
        model_limit[h][d] = base + 24'd1;
        reg_write(dec_address(h, d, 0), {8'h0, base});
        reg_write(dec_address(h, d, 1), {8'h0, base + 24'd1});
      end
      /* verilator unroll_disable */ for (int mode = 0; mode < 16; mode++) begin
        /* verilator unroll_disable */ foreach (ports[p]) begin
          h = ports[p];
          model_enable[h][d] = 1;
          model_mode[h][d] = 4'(mode);
          model_gran[h][d] = 3'(mode + d);
          reg_write(dec_address(h, d, 2), decoder_control(h, d));
          /* verilator unroll_disable */ for (int i = 0; i < 3; i++) begin
            send_request(h, address_for_way(h, d, random_range(0, way_count(4'(mode)) - 1)));
          end
        end
        wait_quiet(2000);
      end
      /* verilator unroll_disable */ foreach (ports[p]) begin
        model_enable[ports[p]][d] = 0;
        reg_write(dec_address(ports[p], d, 2), decoder_control(ports[p], d));
      end
    end
  endtask

  task automatic test_interleave();
    logic [3:0]  modes [16] = '{4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd8, 4'd9, 4'd10, 4'd6, 4'd15, 4'd5, 4'd7, 4'd11, 4'd12, 4'd13, 4'd14};
    logic [3:0]  mode;
    int          hits [PORTS][DECODERS][16];
    logic [23:0] base;
    logic [51:0] address;
    int          ways;
    int          decoder;
    int          way;
    logic [26:0] entry;
    int          order [$];

    program_routes(20);
    clear_batch_records();
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      bound_list[h].delete();
      /* verilator unroll_disable */ for (int i = 0; i < 16; i++) begin
        bound_list[h].push_back(16 * i + h);
        add_record(h, 16 * i + h, make_entry(1, random_dpid(), 4'(i)));
      end
    end
    run_batch(batch_port.size(), 1);

    // Every mode on every port with a granularity that moves with the port.
    // The first ten decoders keep their modes, the next six rotate over the
    // ports through the 1-way codes and the rest.
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      /* verilator unroll_disable */ for (int d = 0; d < 16; d++) begin
        mode = (d < 10) ? modes[d] : modes[(d + 3 * h) % 16];
        if (d % 3 == 0) base = 24'hFFFF00 - 24'(h * 24'h100 + d * 24'h10);
        else base = 24'(h * 24'h1_0000 + d * 24'h100 + random_range(0, 15));
        model_mode[h][d] = mode;
        model_gran[h][d] = 3'((h + 3 * d) % 8);
        order.delete();
        /* verilator unroll_disable */ for (int s = 0; s < 16; s++) order.push_back(s);
        order.shuffle();
        /* verilator unroll_disable */ for (int s = 0; s < 16; s++) model_slot[h][16 * d + s] = 8'(bound_list[h][order[s]]);
        /* verilator unroll_disable */ for (int m = 0; m < (way_count(mode) + 3) / 4; m++) write_slot_row(h, 4 * d + m, slot_row(h, 4 * d + m), 0);
        write_decoder(h, d, base, base + 24'(d % 3), 1, mode, model_gran[h][d]);
      end
    end

    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      /* verilator unroll_disable */ for (int d = 0; d < 16; d++) begin
        /* verilator unroll_disable */ for (int w = 0; w < 16; w++) hits[h][d][w] = 0;
        /* verilator unroll_disable */ for (int w = 0; w < way_count(model_mode[h][d]); w++) begin
          /* verilator unroll_disable */ for (int i = 0; i < 2; i++) begin
            address = address_for_way(h, d, w);
            send_request(h, address);
            hits[h][d][w]++;
          end
        end
        // Both range ends
        send_request(h, {model_base[h][d], 28'($urandom)});
        send_request(h, {model_limit[h][d], 28'($urandom)});
      end
      /* verilator unroll_disable */ for (int i = 0; i < 16; i++) send_request(h, address_in(h, random_range(0, 15)));
    end
    wait_quiet(20000);
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      /* verilator unroll_disable */ for (int d = 0; d < 16; d++) begin
        /* verilator unroll_disable */ for (int w = 0; w < way_count(model_mode[h][d]); w++) begin
          if (hits[h][d][w] == 0) fail($sformatf("bench: way %0d of port %0d decoder %0d not reached", w, h, d));
        end
      end
    end

    // Random traffic over all modes, and every granularity on one decoder
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      pool[h].delete();
      /* verilator unroll_disable */ for (int d = 0; d < 16; d++) begin
        /* verilator unroll_disable */ for (int i = 0; i < 4; i++) pool[h].push_back(address_in(h, d));
      end
      traffic_period(h, 2);
    end
    wait_cycles(2000);
    wait_quiet(20000);

    // The residue modes over the whole address space, behind every other decoder
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      /* verilator unroll_disable */ for (int s = 0; s < 16; s++) model_slot[h][16 * (DECODERS - 1) + s] = 8'(bound_list[h][15 - s]);
      /* verilator unroll_disable */ for (int m = 0; m < 4; m++) write_slot_row(h, 4 * (DECODERS - 1) + m, slot_row(h, 4 * (DECODERS - 1) + m), 0);
    end
    /* verilator unroll_disable */ for (int g = 0; g < 8; g++) begin
      /* verilator unroll_disable */ for (int mode = 8; mode <= 10; mode++) begin
        /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
          write_decoder(h, DECODERS - 1, 24'h00_0000, 24'hFF_FFFF, 1, 4'(mode), 3'(g));
          /* verilator unroll_disable */ for (int i = 0; i < 8; i++) send_request(h, {$urandom, $urandom});
        end
        wait_quiet(5000);
      end
    end

    /* verilator unroll_disable */ for (int g = 0; g < 8; g++) begin
      /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
        write_decoder(h, 7, model_base[h][7], model_limit[h][7], 1, 4'd10, 3'(g));
        /* verilator unroll_disable */ for (int w = 0; w < 12; w++) send_request(h, address_for_way(h, 7, w));
        write_decoder(h, 6, model_base[h][6], model_limit[h][6], 1, 4'd9, 3'(7 - g));
        /* verilator unroll_disable */ for (int w = 0; w < 6; w++) send_request(h, address_for_way(h, 6, w));
      end
      wait_quiet(5000);
    end
    mode_sweep();
    finish_run();
  endtask

  // ==========================================================================
  // Run: config_load
  // ==========================================================================
  task automatic test_config_load();
    int          port;
    int          decoder;
    int          row;
    int          word;
    logic [31:0] value;
    logic [31:0] data;
    longint      decisions_start;
    longint      start;
    int          picks [$];

    build_standard(4, 12, 0, 10);

    // A disabled decoder on every port whose addresses are already in the traffic
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
      picks.delete();
      /* verilator unroll_disable */ for (int i = 0; i < 12; i++) picks.push_back(bound_list[h][i]);
      model_mode[h][DECODERS - 2] = random_mode();
      model_gran[h][DECODERS - 2] = 3'($urandom);
      program_slots(h, DECODERS - 2, picks);
      write_decoder(h, DECODERS - 2, 24'(h * 24'h10_0000 + 24'hC_0000), 24'(h * 24'h10_0000 + 24'hC_0001), 0,
                    model_mode[h][DECODERS - 2], model_gran[h][DECODERS - 2]);
      /* verilator unroll_disable */ for (int i = 0; i < 6; i++) pool[h].push_back(address_in(h, DECODERS - 2));
    end
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) traffic_period(h, 2);
    cpl_delay_min = 4;
    cpl_delay_max = 60;
    wait_cycles(500);
    start = cycle;
    decisions_start = decisions_total;
    /* verilator unroll_disable */ for (int round = 0; round < 24 && !failed; round++) begin
      port = random_range(0, PORTS - 1);
      decoder = random_range(0, 3);
      row = 4 * decoder + random_range(0, (way_count(model_mode[port][decoder]) + 3) / 4 - 1);
      /* verilator unroll_disable */ for (int k = 0; k < 4; k++) value[8 * k +: 8] = 8'(bound_list[port][random_range(0, 11)]);
      write_slot_row(port, row, value, 1);
      reg_expect(interleave_address(port, row), slot_row(port, row), "INTERLEAVE under load");

      word = used_words[random_range(0, used_words.size() - 1)];
      value = route_word(word) ^ $urandom;
      write_route_word(word, value, 1);
      reg_expect(route_address(word), route_word(word), "DPID_ROUTE under load");
      port = random_range(0, PORTS - 1);
      row = 4 * random_range(0, 3);
      reg_expect(interleave_address(port, row), slot_row(port, row), "INTERLEAVE under load");

      port = round % PORTS;
      write_decoder_control(port, DECODERS - 2, !model_enable[port][DECODERS - 2]);
    end
    $display("%.3f lookups per cycle while tables were written; lookups that met a write: %0d old, %0d new",
             real'(decisions_total - decisions_start) / real'(cycle - start), meet_old, meet_new);
    if (meet_old == 0 || meet_new == 0) fail("bench: no lookup met a table write on both sides");
    finish_run();
  endtask

  // ==========================================================================
  // Run: scenarios
  // ==========================================================================
  report_t     parked_reports [$];

  // One decoder of the port maps every address of its range to one binding
  task automatic map_binding(int port, int decoder, int binding);
    logic [23:0] base;
    base = 24'(24'hA0_0000 + port * 24'h1000 + decoder * 24'h10);
    write_slot_row(port, 4 * decoder, {4{8'(binding)}}, 0);
    write_decoder(port, decoder, base, base, 1, 4'd0, 3'd0);
  endtask

  function automatic int free_binding(int port, int low);
    bit used;
    /* verilator unroll_disable */ for (int b = low; b < BINDINGS; b++) begin
      used = 0;
      /* verilator unroll_disable */ foreach (bound_list[port][i]) if (bound_list[port][i] == b) used = 1;
      if (!used) return b;
    end
    return 255;
  endfunction

  // Takes one waiting report of a binding out of the completion agent
  function automatic bit park_report(int port, int binding);
    /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) begin
      /* verilator unroll_disable */ foreach (report_queue[e][i]) begin
        if (report_queue[e][i].host == 3'(port) && report_queue[e][i].binding == 8'(binding)) begin
          parked_reports.push_back(report_queue[e][i]);
          report_queue[e].delete(i);
          return 1;
        end
      end
    end
    return 0;
  endfunction

  task automatic wait_decisions(int port);
    int waited;
    waited = 0;
    while ((source_queue[port].size() != 0 || flight_queue[port].size() != 0) && !failed) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) fail($sformatf("port %0d: requests not decided", port));
    end
  endtask

  // Waits for the batch to reach a phase, then checks that it stays there
  task automatic expect_busy_for(int count, int phase, string what);
    logic [31:0] status;
    longint      end_cycle;
    int          polls;
    polls = 0;
    do begin
      reg_read(ADDR_REBIND_STATUS, status);
      polls++;
      if (!status[0] || int'(status[3:1]) > phase || polls > 200) begin
        fail($sformatf("%s: REBIND_STATUS 0x%08h, expected it to reach phase %0d", what, status, phase));
      end
    end while (int'(status[3:1]) != phase && !failed);
    end_cycle = cycle + count;
    while (cycle < end_cycle && !failed) begin
      reg_read(ADDR_REBIND_STATUS, status);
      if (!status[0] || int'(status[3:1]) != phase) begin
        fail($sformatf("%s: REBIND_STATUS 0x%08h, expected busy in phase %0d", what, status, phase));
      end
    end
  endtask

  task automatic start_batch(int count);
    stage_records(0);
    reg_write(ADDR_BATCH_COUNT, 32'(count));
    open_batch(count);
    reg_write(ADDR_REBIND_CTRL, 32'h1);
  endtask

  task automatic test_scenarios();
    int          port;
    int          binding;
    int          pair;
    int          other;
    int          offset;
    bit          old_seen;
    logic [51:0] address [3];
    logic [26:0] first_entry;
    logic [26:0] second_entry;
    logic [31:0] status;
    longint      returned;

    build_standard(4, 10, 0, 6);
    port = 2;
    binding = free_binding(port, 64) & 8'hF8;
    pair = binding ^ 1;
    other = free_binding(port, 128);
    clear_batch_records();
    add_record(port, binding, fresh_entry(port, binding, 1));
    add_record(port, pair, fresh_entry(port, pair, 1));
    add_record(port, other, fresh_entry(port, other, 1));
    run_batch(3, 1);
    map_binding(port, DECODERS - 4, binding);
    map_binding(port, DECODERS - 3, pair);
    map_binding(port, DECODERS - 2, other);
    /* verilator unroll_disable */ for (int i = 0; i < 3; i++) address[i] = address_in(port, DECODERS - 4 + i);

    // 2: a request meets the hold, its report is held back and the drain waits
    cpl_hold_binding[port][binding] = 1;
    offset = 0;
    old_seen = 1;
    while (old_seen && offset < 80 && !failed) begin
      clear_batch_records();
      add_record(port, binding, fresh_entry(port, binding, 1));
      stage_records(0);
      reg_write(ADDR_BATCH_COUNT, 32'd1);
      open_batch(1);
      probe_log[port].delete();
      train_addr[port] = address[0];
      train_length[port] = 1;
      train_offset[port] = offset;
      train_base = NEVER;
      train_armed[port] = 1;
      train_wait_aw = 1;
      reg_write(ADDR_REBIND_CTRL, 32'h1);
      while (probe_log[port].size() == 0 && !failed) @(posedge clk);
      old_seen = !probe_log[port][0].entry_new;
      if (old_seen) expect_busy_for(200, 4, "request before the hold with its report held back");
      cpl_hold_binding[port][binding] = 0;
      wait_batch_done();
      wait_quiet(2000);
      cpl_hold_binding[port][binding] = 1;
      offset++;
    end
    cpl_hold_binding[port][binding] = 0;
    $display("scenario 2: last request decided before the hold at offset %0d", offset - 2);
    if (offset < 2) fail("scenario 2: no request was decided before the hold");

    // 3: banks after catch-up
    clear_batch_records();
    add_record(port, binding, fresh_entry(port, binding, 1));
    run_batch(1, 1);
    clear_batch_records();
    add_record(port, other, fresh_entry(port, other, 1));
    run_batch(1, 1);
    /* verilator unroll_disable */ for (int i = 0; i < 4; i++) send_request(port, address[0]);
    wait_quiet(2000);

    // 4: two records of one binding, the later one in force
    clear_batch_records();
    first_entry = fresh_entry(port, binding, 1);
    add_record(port, binding, first_entry);
    second_entry = fresh_entry(port, binding, 1);
    if (second_entry == first_entry) second_entry[13:10] = ~second_entry[13:10];
    add_record(port, binding, second_entry);
    run_batch(2, 1);
    /* verilator unroll_disable */ for (int i = 0; i < 4; i++) send_request(port, address[0]);
    wait_quiet(2000);
    clear_batch_records();
    add_record(port, other, fresh_entry(port, other, 1));
    run_batch(1, 1);
    /* verilator unroll_disable */ for (int i = 0; i < 4; i++) send_request(port, address[0]);
    wait_quiet(2000);

    // 5: order behind a held request, with the other port of the slice busy
    cpl_hold_binding[port][binding] = 1;
    send_request(port, address[0]);
    wait_decisions(port);
    clear_batch_records();
    add_record(port, binding, fresh_entry(port, binding, 1));
    start_batch(1);
    traffic_period(port ^ 1, 1);
    expect_busy_for(60, 4, "binding with a held report");
    send_request(port, address[0]);
    send_request(port, address[2]);
    send_request(port, address[0]);
    wait_cycles(100);
    if (flight_queue[port].size() != 3) fail("scenario 5: requests behind a held binding were decided before the commit");
    cpl_hold_binding[port][binding] = 0;
    wait_batch_done();
    wait_decisions(port);
    wait_quiet(4000);

    // 6: back-to-back counter updates of one row, every report in one cycle
    /* verilator unroll_disable */ for (int round = 0; round < 2; round++) begin
      cpl_pause = 1;
      send_request(port, address[0]);
      send_request(port, address[0]);
      send_request(port, address[1]);
      send_request(port, address[0]);
      wait_decisions(port);
      /* verilator unroll_disable */ for (int i = 0; i < 4; i++) begin
        void'(park_report(port, i == 2 ? pair : binding));
      end
      if (parked_reports.size() != 4) fail("scenario 6: expected four OK decisions");
      /* verilator unroll_disable */ for (int i = 0; i < 4; i++) begin
        if (round == 1 && i == 3) break;
        parked_reports[0].due_cycle = 0;
        report_queue[3 * i + 2].push_back(parked_reports.pop_front());
      end
      cpl_pause = 0;
      wait_cycles(40);
      clear_batch_records();
      add_record(port, binding, fresh_entry(port, binding, 1));
      start_batch(1);
      if (round == 1) begin
        expect_busy_for(300, 4, "binding with one report withheld");
        parked_reports[0].due_cycle = 0;
        report_queue[7].push_back(parked_reports.pop_front());
      end
      wait_batch_done();
      wait_quiet(2000);
    end

    // 7: drain under full load on the slice that holds the binding
    /* verilator unroll_disable */ for (int i = 0; i < 6; i++) send_request(port, address[0]);
    traffic_period(port, 1);
    traffic_period(port ^ 1, 1);
    wait_cycles(100);
    clear_batch_records();
    add_record(port, binding, fresh_entry(port, binding, 1));
    returned = cycle;
    start_batch(1);
    wait_batch_done();
    $display("scenario 7: batch under full load on slice %0d took %0d cycles", slice_of(port), cycle - returned);
    wait_quiet(10000);

    // 8: every report in the cycle after its decision
    cpl_delay_min = 0;
    cpl_delay_max = 0;
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) traffic_period(h, 2);
    wait_cycles(1500);
    wait_quiet(4000);
    reg_expect(ADDR_DROPPED, 32'h0, "DROPPED with the earliest reports");
    cpl_delay_min = 2;
    cpl_delay_max = 40;

    // 1: commit against replayed requests, on another slice
    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) traffic_period(h, 2);
    commit_sweep(6, 0);
    finish_run();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  int name_hash;

  initial begin
    init_bench();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    egress_streams = 8;
    if ($test$plusargs("egress_streams")) begin
      egress_text = "";
      void'($value$plusargs("egress_streams=%s", egress_text));
      egress_streams = (egress_text.len() >= 1 && egress_text.len() <= 2) ? egress_text.atoi() : 0;
      /* verilator unroll_disable */ for (int i = 0; i < egress_text.len(); i++) if (egress_text[i] < "0" || egress_text[i] > "9") egress_streams = 0;
    end
    name_hash = 0;
    /* verilator unroll_disable */ for (int i = 0; i < test_name.len(); i++) name_hash = name_hash * 31 + int'(test_name[i]);
    void'($urandom(seed * 7919 + name_hash));
    $display("test %s seed %0d period %.3f ns", test_name, seed, period_ns);
    if (DECODERS < 12) fail($sformatf("the bench needs at least 12 decoders per port, the design has %0d", DECODERS));
    if (egress_streams < 2 || egress_streams > EGRESS) begin
      fail($sformatf("bench: +egress_streams=%s is not a number of egress streams from 2 to %0d", egress_text, EGRESS));
    end
    power_on();
    case (test_name)
      "workload":     test_workload();
      "steady":       test_steady();
      "rebind":       test_rebind();
      "core_reset":   test_core_reset();
      "reg_reset":    test_reg_reset();
      "backpressure": test_backpressure();
      "drain_backlog": test_drain_backlog();
      "ecc":          test_ecc();
      "errors":       test_errors();
      "interleave":   test_interleave();
      "config_load":  test_config_load();
      "scenarios":    test_scenarios();
      "outstanding":  test_outstanding();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    if (!failed && late_failure != "") fail(late_failure);
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
