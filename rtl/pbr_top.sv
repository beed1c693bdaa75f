// ============================================================================
// pbr_top.sv : engine top, port registers, spine and register block
// ============================================================================

module pbr_top
  import pbr_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reg_clk,
  input  logic                                  rst_n,
  input  logic                                  reg_rst_n,

  // Host requests, west edge
  input  logic [HOST_PORTS-1:0]                 host_valid,
  input  logic [HOST_PORTS*ADDR_BITS-1:0]       host_addr,
  input  logic [HOST_PORTS*OPCODE_BITS-1:0]     host_opcode,
  input  logic [HOST_PORTS*TAG_BITS-1:0]        host_tag,
  output logic [HOST_PORTS-1:0]                 host_ready,

  // Decisions, east edge
  output logic [HOST_PORTS-1:0]                 dec_valid,
  output logic [HOST_PORTS*EGRESS_BITS-1:0]     dec_egress,
  output logic [HOST_PORTS*DPID_BITS-1:0]       dec_dpid,
  output logic [HOST_PORTS*LD_BITS-1:0]         dec_ld,
  output logic [HOST_PORTS*BINDING_BITS-1:0]    dec_binding,
  output logic [HOST_PORTS*TAG_BITS-1:0]        dec_tag,
  output logic [HOST_PORTS*OPCODE_BITS-1:0]     dec_opcode,
  output logic [HOST_PORTS*2-1:0]               dec_status,
  input  logic [HOST_PORTS-1:0]                 dec_ready,

  // Completion reports, south edge
  input  logic [EGRESS_PORTS-1:0]               cpl_valid,
  input  logic [EGRESS_PORTS*3-1:0]             cpl_host,
  input  logic [EGRESS_PORTS*BINDING_BITS-1:0]  cpl_binding,
  output logic [EGRESS_PORTS-1:0]               cpl_ready,

  // AXI4-Lite, north edge
  input  logic                                  axil_awvalid,
  output logic                                  axil_awready,
  input  logic [CFG_ADDR_BITS-1:0]              axil_awaddr,
  input  logic                                  axil_wvalid,
  output logic                                  axil_wready,
  input  logic [31:0]                           axil_wdata,
  input  logic [3:0]                            axil_wstrb,
  output logic                                  axil_bvalid,
  input  logic                                  axil_bready,
  output logic [1:0]                            axil_bresp,
  input  logic                                  axil_arvalid,
  output logic                                  axil_arready,
  input  logic [CFG_ADDR_BITS-1:0]              axil_araddr,
  output logic                                  axil_rvalid,
  input  logic                                  axil_rready,
  output logic [31:0]                           axil_rdata,
  output logic [1:0]                            axil_rresp,

  // Scan
  input  logic                                  scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0]            scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]            scan_out
);

  localparam int REQUEST_BITS    = ADDR_BITS + OPCODE_BITS + TAG_BITS;
  localparam int DECISION_BITS   = EGRESS_BITS + DPID_BITS + LD_BITS + BINDING_BITS
                                 + TAG_BITS + OPCODE_BITS + 2;
  localparam int COMPLETION_BITS = 3 + BINDING_BITS;
  localparam int TARGETS         = SLICES + 2;

  // ==========================================================================
  // Resets and core ready
  // ==========================================================================
  logic [SLICES-1:0] slice_rst_n;
  logic              rebind_rst_n;
  logic              host_rst_n;
  logic              decision_rst_n;
  logic              completion_rst_n;
  logic              router_rst_n;
  logic              register_rst_n;
  logic              core_ready;
  logic              core_open;
  logic [SLICES-1:0] slice_init_done;
  logic              rebind_init_done;

  pbr_top_reset u_reset (
    .clk             (clk),
    .reg_clk         (reg_clk),
    .rst_n           (rst_n),
    .reg_rst_n       (reg_rst_n),
    .slice_init_done (slice_init_done),
    .rebind_init_done(rebind_init_done),
    .slice_rst_n     (slice_rst_n),
    .rebind_rst_n    (rebind_rst_n),
    .host_rst_n      (host_rst_n),
    .decision_rst_n  (decision_rst_n),
    .completion_rst_n(completion_rst_n),
    .router_rst_n    (router_rst_n),
    .register_rst_n  (register_rst_n),
    .core_ready      (core_ready),
    .core_open       (core_open)
  );

  // ==========================================================================
  // Host port registers
  // ==========================================================================
  logic [HOST_PORTS-1:0]             host_stop;
  logic [HOST_PORTS-1:0]             req_valid;
  logic [HOST_PORTS*ADDR_BITS-1:0]   req_addr;
  logic [HOST_PORTS*OPCODE_BITS-1:0] req_opcode;
  logic [HOST_PORTS*TAG_BITS-1:0]    req_tag;
  logic [HOST_PORTS-1:0]             req_ready;

  for (genvar h = 0; h < HOST_PORTS; h++) begin : g_host
    pbr_top_port_reg #(
      .WIDTH(REQUEST_BITS)
    ) u_port (
      .clk      (clk),
      .rst_n    (host_rst_n),
      .scan_en  (scan_en),
      .enable   (core_ready & ~host_stop[h]),
      .in_valid (host_valid[h]),
      .in_data  ({host_addr[h*ADDR_BITS +: ADDR_BITS],
                  host_opcode[h*OPCODE_BITS +: OPCODE_BITS],
                  host_tag[h*TAG_BITS +: TAG_BITS]}),
      .in_ready (host_ready[h]),
      .out_valid(req_valid[h]),
      .out_data ({req_addr[h*ADDR_BITS +: ADDR_BITS],
                  req_opcode[h*OPCODE_BITS +: OPCODE_BITS],
                  req_tag[h*TAG_BITS +: TAG_BITS]}),
      .out_ready(req_ready[h])
    );
  end

  // ==========================================================================
  // Decision port registers
  // ==========================================================================
  logic [HOST_PORTS-1:0]              slice_dec_valid;
  logic [HOST_PORTS*EGRESS_BITS-1:0]  slice_dec_egress;
  logic [HOST_PORTS*DPID_BITS-1:0]    slice_dec_dpid;
  logic [HOST_PORTS*LD_BITS-1:0]      slice_dec_ld;
  logic [HOST_PORTS*BINDING_BITS-1:0] slice_dec_binding;
  logic [HOST_PORTS*TAG_BITS-1:0]     slice_dec_tag;
  logic [HOST_PORTS*OPCODE_BITS-1:0]  slice_dec_opcode;
  logic [HOST_PORTS*2-1:0]            slice_dec_status;
  logic [HOST_PORTS-1:0]              slice_dec_ready;
  logic [2*HOST_PORTS-1:0]            dec_error_set;

  for (genvar h = 0; h < HOST_PORTS; h++) begin : g_decision
    pbr_top_port_reg #(
      .WIDTH(DECISION_BITS)
    ) u_port (
      .clk      (clk),
      .rst_n    (decision_rst_n),
      .scan_en  (scan_en),
      .enable   (1'b1),
      .in_valid (slice_dec_valid[h]),
      .in_data  ({slice_dec_egress[h*EGRESS_BITS +: EGRESS_BITS],
                  slice_dec_dpid[h*DPID_BITS +: DPID_BITS],
                  slice_dec_ld[h*LD_BITS +: LD_BITS],
                  slice_dec_binding[h*BINDING_BITS +: BINDING_BITS],
                  slice_dec_tag[h*TAG_BITS +: TAG_BITS],
                  slice_dec_opcode[h*OPCODE_BITS +: OPCODE_BITS],
                  slice_dec_status[h*2 +: 2]}),
      .in_ready (slice_dec_ready[h]),
      .out_valid(dec_valid[h]),
      .out_data ({dec_egress[h*EGRESS_BITS +: EGRESS_BITS],
                  dec_dpid[h*DPID_BITS +: DPID_BITS],
                  dec_ld[h*LD_BITS +: LD_BITS],
                  dec_binding[h*BINDING_BITS +: BINDING_BITS],
                  dec_tag[h*TAG_BITS +: TAG_BITS],
                  dec_opcode[h*OPCODE_BITS +: OPCODE_BITS],
                  dec_status[h*2 +: 2]}),
      .out_ready(dec_ready[h])
    );

    // Error flags from decisions taken at the pins
    assign dec_error_set[h]            = dec_valid[h] & dec_ready[h] & (dec_status[h*2 +: 2] == STATUS_NO_HIT);
    assign dec_error_set[HOST_PORTS+h] = dec_valid[h] & dec_ready[h] & (dec_status[h*2 +: 2] == STATUS_ECC);
  end

  // ==========================================================================
  // Completion port registers
  // ==========================================================================
  logic [EGRESS_PORTS-1:0]              rebind_cpl_valid;
  logic [EGRESS_PORTS*3-1:0]            rebind_cpl_host;
  logic [EGRESS_PORTS*BINDING_BITS-1:0] rebind_cpl_binding;
  logic [EGRESS_PORTS-1:0]              rebind_cpl_ready;

  for (genvar e = 0; e < EGRESS_PORTS; e++) begin : g_completion
    pbr_top_port_reg #(
      .WIDTH(COMPLETION_BITS)
    ) u_port (
      .clk      (clk),
      .rst_n    (completion_rst_n),
      .scan_en  (scan_en),
      .enable   (core_ready),
      .in_valid (cpl_valid[e]),
      .in_data  ({cpl_host[e*3 +: 3], cpl_binding[e*BINDING_BITS +: BINDING_BITS]}),
      .in_ready (cpl_ready[e]),
      .out_valid(rebind_cpl_valid[e]),
      .out_data ({rebind_cpl_host[e*3 +: 3], rebind_cpl_binding[e*BINDING_BITS +: BINDING_BITS]}),
      .out_ready(rebind_cpl_ready[e])
    );
  end

  // ==========================================================================
  // Register block
  // ==========================================================================
  logic                        reg_phase;
  logic                        access_valid;
  logic                        access_write;
  logic [CFG_ADDR_BITS-1:0]    access_addr;
  logic [31:0]                 access_wdata;
  logic [TARGETS-1:0]          access_target;
  logic                        access_done;
  logic [31:0]                 access_rdata;
  logic                        access_error;

  pbr_top_axil u_axil (
    .reg_clk     (reg_clk),
    .rst_n       (register_rst_n),
    .scan_en     (scan_en),
    .core_ready  (core_ready),
    .core_open   (core_open),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr (axil_awaddr),
    .axil_wvalid (axil_wvalid),
    .axil_wready (axil_wready),
    .axil_wdata  (axil_wdata),
    .axil_wstrb  (axil_wstrb),
    .axil_bvalid (axil_bvalid),
    .axil_bready (axil_bready),
    .axil_bresp  (axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr (axil_araddr),
    .axil_rvalid (axil_rvalid),
    .axil_rready (axil_rready),
    .axil_rdata  (axil_rdata),
    .axil_rresp  (axil_rresp),
    .reg_phase   (reg_phase),
    .req_valid   (access_valid),
    .req_write   (access_write),
    .req_addr    (access_addr),
    .req_wdata   (access_wdata),
    .req_target  (access_target),
    .done        (access_done),
    .done_rdata  (access_rdata),
    .done_error  (access_error)
  );

  // ==========================================================================
  // Configuration router
  // ==========================================================================
  logic [SLICES:0]          cfg_valid;
  logic                     cfg_write;
  logic [CFG_ADDR_BITS-1:0] cfg_addr;
  logic [31:0]              cfg_wdata;
  logic [SLICES:0]          cfg_done;
  logic [(SLICES+1)*32-1:0] cfg_rdata;
  logic [SLICES:0]          cfg_error;

  pbr_top_router u_router (
    .clk           (clk),
    .rst_n         (router_rst_n),
    .scan_en       (scan_en),
    .register_rst_n(register_rst_n),
    .reg_phase     (reg_phase),
    .core_ready    (core_ready),
    .req_valid     (access_valid),
    .req_write     (access_write),
    .req_addr      (access_addr),
    .req_wdata     (access_wdata),
    .req_target    (access_target),
    .done          (access_done),
    .done_rdata    (access_rdata),
    .done_error    (access_error),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (cfg_done),
    .cfg_rdata     (cfg_rdata),
    .cfg_error     (cfg_error),
    .dec_error_set (dec_error_set)
  );

  // ==========================================================================
  // Rebind controller
  // ==========================================================================
  logic [SLICES-1:0]              rebind_iss_valid;
  logic [SLICES-1:0]              rebind_iss_port;
  logic [SLICES*BINDING_BITS-1:0] rebind_iss_binding;
  logic [SLICES-1:0]              rb_valid;
  logic [1:0]                     rb_op;
  logic                           rb_port;
  logic [BINDING_BITS-1:0]        rb_binding;
  logic [CODEWORD_BITS-1:0]       rb_codeword;
  logic                           commit;
  logic [SLICES-1:0]              poll_bubble;
  logic [SCAN_CHAINS-1:0]         slice_scan [SLICES+1];

  pbr_rebind u_rebind (
    .clk        (clk),
    .rst_n      (rebind_rst_n),
    .scan_en    (scan_en),
    .scan_in    (slice_scan[SLICES]),
    .scan_out   (scan_out[SCAN_CHAINS-1:0]),
    .iss_valid  (rebind_iss_valid),
    .iss_port   (rebind_iss_port),
    .iss_binding(rebind_iss_binding),
    .cpl_valid  (rebind_cpl_valid),
    .cpl_host   (rebind_cpl_host),
    .cpl_binding(rebind_cpl_binding),
    .cpl_ready  (rebind_cpl_ready),
    .host_stop  (host_stop),
    .cfg_valid  (cfg_valid[SLICES]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_done   (cfg_done[SLICES]),
    .cfg_rdata  (cfg_rdata[SLICES*32 +: 32]),
    .cfg_error  (cfg_error[SLICES]),
    .rb_valid   (rb_valid),
    .rb_op      (rb_op),
    .rb_port    (rb_port),
    .rb_binding (rb_binding),
    .rb_codeword(rb_codeword),
    .commit     (commit),
    .poll_bubble(poll_bubble),
    .init_done  (rebind_init_done)
  );

  // ==========================================================================
  // Lookup slices and spine
  // ==========================================================================
  // Scan chains 0 to 3 run through the slices in order and end in the
  // controller. Chain 4 holds the register domain and is stitched by the
  // flow.
  assign slice_scan[0]               = scan_in[SCAN_CHAINS-1:0];
  assign scan_out[TOP_SCAN_CHAINS-1] = 1'b0;

  logic [SLICES-1:0]               spine_rb_valid;
  logic [SLICES*2-1:0]             spine_rb_op;
  logic [SLICES-1:0]               spine_rb_port;
  logic [SLICES*BINDING_BITS-1:0]  spine_rb_binding;
  logic [SLICES*CODEWORD_BITS-1:0] spine_rb_codeword;
  logic [SLICES-1:0]               spine_commit;
  logic [SLICES-1:0]               spine_poll_bubble;
  logic [SLICES-1:0]               slice_iss_valid;
  logic [SLICES-1:0]               slice_iss_port;
  logic [SLICES*BINDING_BITS-1:0]  slice_iss_binding;

  for (genvar s = 0; s < SLICES; s++) begin : g_spine
    pbr_top_spine u_spine (
      .clk            (clk),
      .rst_n          (router_rst_n),
      .rb_valid_in    (rb_valid[s]),
      .rb_op_in       (rb_op),
      .rb_port_in     (rb_port),
      .rb_binding_in  (rb_binding),
      .rb_codeword_in (rb_codeword),
      .commit_in      (commit),
      .poll_bubble_in (poll_bubble[s]),
      .rb_valid_out   (spine_rb_valid[s]),
      .rb_op_out      (spine_rb_op[s*2 +: 2]),
      .rb_port_out    (spine_rb_port[s]),
      .rb_binding_out (spine_rb_binding[s*BINDING_BITS +: BINDING_BITS]),
      .rb_codeword_out(spine_rb_codeword[s*CODEWORD_BITS +: CODEWORD_BITS]),
      .commit_out     (spine_commit[s]),
      .poll_bubble_out(spine_poll_bubble[s]),
      .iss_valid_in   (slice_iss_valid[s]),
      .iss_port_in    (slice_iss_port[s]),
      .iss_binding_in (slice_iss_binding[s*BINDING_BITS +: BINDING_BITS]),
      .iss_valid_out  (rebind_iss_valid[s]),
      .iss_port_out   (rebind_iss_port[s]),
      .iss_binding_out(rebind_iss_binding[s*BINDING_BITS +: BINDING_BITS])
    );
  end

  // Slice s serves host ports 2s and 2s+1.
  pbr_slice u_slice0 (
    .clk        (clk),
    .rst_n      (slice_rst_n[0]),
    .scan_en    (scan_en),
    .scan_in    (slice_scan[0]),
    .scan_out   (slice_scan[1]),
    .req_valid  (req_valid[1:0]),
    .req_addr   (req_addr[0 +: 2*ADDR_BITS]),
    .req_opcode (req_opcode[0 +: 2*OPCODE_BITS]),
    .req_tag    (req_tag[0 +: 2*TAG_BITS]),
    .req_ready  (req_ready[1:0]),
    .dec_valid  (slice_dec_valid[1:0]),
    .dec_egress (slice_dec_egress[0 +: 2*EGRESS_BITS]),
    .dec_dpid   (slice_dec_dpid[0 +: 2*DPID_BITS]),
    .dec_ld     (slice_dec_ld[0 +: 2*LD_BITS]),
    .dec_binding(slice_dec_binding[0 +: 2*BINDING_BITS]),
    .dec_tag    (slice_dec_tag[0 +: 2*TAG_BITS]),
    .dec_opcode (slice_dec_opcode[0 +: 2*OPCODE_BITS]),
    .dec_status (slice_dec_status[3:0]),
    .dec_ready  (slice_dec_ready[1:0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_done   (cfg_done[0]),
    .cfg_rdata  (cfg_rdata[31:0]),
    .cfg_error  (cfg_error[0]),
    .rb_valid   (spine_rb_valid[0]),
    .rb_op      (spine_rb_op[1:0]),
    .rb_port    (spine_rb_port[0]),
    .rb_binding (spine_rb_binding[0 +: BINDING_BITS]),
    .rb_codeword(spine_rb_codeword[0 +: CODEWORD_BITS]),
    .commit     (spine_commit[0]),
    .poll_bubble(spine_poll_bubble[0]),
    .iss_valid  (slice_iss_valid[0]),
    .iss_port   (slice_iss_port[0]),
    .iss_binding(slice_iss_binding[0 +: BINDING_BITS]),
    .init_done  (slice_init_done[0])
  );

  pbr_slice u_slice1 (
    .clk        (clk),
    .rst_n      (slice_rst_n[1]),
    .scan_en    (scan_en),
    .scan_in    (slice_scan[1]),
    .scan_out   (slice_scan[2]),
    .req_valid  (req_valid[3:2]),
    .req_addr   (req_addr[2*ADDR_BITS +: 2*ADDR_BITS]),
    .req_opcode (req_opcode[2*OPCODE_BITS +: 2*OPCODE_BITS]),
    .req_tag    (req_tag[2*TAG_BITS +: 2*TAG_BITS]),
    .req_ready  (req_ready[3:2]),
    .dec_valid  (slice_dec_valid[3:2]),
    .dec_egress (slice_dec_egress[2*EGRESS_BITS +: 2*EGRESS_BITS]),
    .dec_dpid   (slice_dec_dpid[2*DPID_BITS +: 2*DPID_BITS]),
    .dec_ld     (slice_dec_ld[2*LD_BITS +: 2*LD_BITS]),
    .dec_binding(slice_dec_binding[2*BINDING_BITS +: 2*BINDING_BITS]),
    .dec_tag    (slice_dec_tag[2*TAG_BITS +: 2*TAG_BITS]),
    .dec_opcode (slice_dec_opcode[2*OPCODE_BITS +: 2*OPCODE_BITS]),
    .dec_status (slice_dec_status[7:4]),
    .dec_ready  (slice_dec_ready[3:2]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_done   (cfg_done[1]),
    .cfg_rdata  (cfg_rdata[63:32]),
    .cfg_error  (cfg_error[1]),
    .rb_valid   (spine_rb_valid[1]),
    .rb_op      (spine_rb_op[3:2]),
    .rb_port    (spine_rb_port[1]),
    .rb_binding (spine_rb_binding[BINDING_BITS +: BINDING_BITS]),
    .rb_codeword(spine_rb_codeword[CODEWORD_BITS +: CODEWORD_BITS]),
    .commit     (spine_commit[1]),
    .poll_bubble(spine_poll_bubble[1]),
    .iss_valid  (slice_iss_valid[1]),
    .iss_port   (slice_iss_port[1]),
    .iss_binding(slice_iss_binding[BINDING_BITS +: BINDING_BITS]),
    .init_done  (slice_init_done[1])
  );

  pbr_slice u_slice2 (
    .clk        (clk),
    .rst_n      (slice_rst_n[2]),
    .scan_en    (scan_en),
    .scan_in    (slice_scan[2]),
    .scan_out   (slice_scan[3]),
    .req_valid  (req_valid[5:4]),
    .req_addr   (req_addr[4*ADDR_BITS +: 2*ADDR_BITS]),
    .req_opcode (req_opcode[4*OPCODE_BITS +: 2*OPCODE_BITS]),
    .req_tag    (req_tag[4*TAG_BITS +: 2*TAG_BITS]),
    .req_ready  (req_ready[5:4]),
    .dec_valid  (slice_dec_valid[5:4]),
    .dec_egress (slice_dec_egress[4*EGRESS_BITS +: 2*EGRESS_BITS]),
    .dec_dpid   (slice_dec_dpid[4*DPID_BITS +: 2*DPID_BITS]),
    .dec_ld     (slice_dec_ld[4*LD_BITS +: 2*LD_BITS]),
    .dec_binding(slice_dec_binding[4*BINDING_BITS +: 2*BINDING_BITS]),
    .dec_tag    (slice_dec_tag[4*TAG_BITS +: 2*TAG_BITS]),
    .dec_opcode (slice_dec_opcode[4*OPCODE_BITS +: 2*OPCODE_BITS]),
    .dec_status (slice_dec_status[11:8]),
    .dec_ready  (slice_dec_ready[5:4]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_done   (cfg_done[2]),
    .cfg_rdata  (cfg_rdata[95:64]),
    .cfg_error  (cfg_error[2]),
    .rb_valid   (spine_rb_valid[2]),
    .rb_op      (spine_rb_op[5:4]),
    .rb_port    (spine_rb_port[2]),
    .rb_binding (spine_rb_binding[2*BINDING_BITS +: BINDING_BITS]),
    .rb_codeword(spine_rb_codeword[2*CODEWORD_BITS +: CODEWORD_BITS]),
    .commit     (spine_commit[2]),
    .poll_bubble(spine_poll_bubble[2]),
    .iss_valid  (slice_iss_valid[2]),
    .iss_port   (slice_iss_port[2]),
    .iss_binding(slice_iss_binding[2*BINDING_BITS +: BINDING_BITS]),
    .init_done  (slice_init_done[2])
  );

  pbr_slice u_slice3 (
    .clk        (clk),
    .rst_n      (slice_rst_n[3]),
    .scan_en    (scan_en),
    .scan_in    (slice_scan[3]),
    .scan_out   (slice_scan[4]),
    .req_valid  (req_valid[7:6]),
    .req_addr   (req_addr[6*ADDR_BITS +: 2*ADDR_BITS]),
    .req_opcode (req_opcode[6*OPCODE_BITS +: 2*OPCODE_BITS]),
    .req_tag    (req_tag[6*TAG_BITS +: 2*TAG_BITS]),
    .req_ready  (req_ready[7:6]),
    .dec_valid  (slice_dec_valid[7:6]),
    .dec_egress (slice_dec_egress[6*EGRESS_BITS +: 2*EGRESS_BITS]),
    .dec_dpid   (slice_dec_dpid[6*DPID_BITS +: 2*DPID_BITS]),
    .dec_ld     (slice_dec_ld[6*LD_BITS +: 2*LD_BITS]),
    .dec_binding(slice_dec_binding[6*BINDING_BITS +: 2*BINDING_BITS]),
    .dec_tag    (slice_dec_tag[6*TAG_BITS +: 2*TAG_BITS]),
    .dec_opcode (slice_dec_opcode[6*OPCODE_BITS +: 2*OPCODE_BITS]),
    .dec_status (slice_dec_status[15:12]),
    .dec_ready  (slice_dec_ready[7:6]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_done   (cfg_done[3]),
    .cfg_rdata  (cfg_rdata[127:96]),
    .cfg_error  (cfg_error[3]),
    .rb_valid   (spine_rb_valid[3]),
    .rb_op      (spine_rb_op[7:6]),
    .rb_port    (spine_rb_port[3]),
    .rb_binding (spine_rb_binding[3*BINDING_BITS +: BINDING_BITS]),
    .rb_codeword(spine_rb_codeword[3*CODEWORD_BITS +: CODEWORD_BITS]),
    .commit     (spine_commit[3]),
    .poll_bubble(spine_poll_bubble[3]),
    .iss_valid  (slice_iss_valid[3]),
    .iss_port   (slice_iss_port[3]),
    .iss_binding(slice_iss_binding[3*BINDING_BITS +: BINDING_BITS]),
    .init_done  (slice_init_done[3])
  );

endmodule
