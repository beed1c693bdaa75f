// ============================================================================
// pbr_pkg.sv : shared sizes, codes and types
// ============================================================================

package pbr_pkg;

  // ------------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------------
  localparam int DECODERS_PER_PORT = 18;
  localparam int DECODER_BITS      = $clog2(DECODERS_PER_PORT);
  localparam int HOST_PORTS        = 8;
  localparam int SLICES            = 4;
  localparam int EGRESS_PORTS      = 16;
  localparam int ADDR_BITS         = 52;
  localparam int OPCODE_BITS       = 5;
  localparam int TAG_BITS          = 12;
  localparam int DPID_BITS         = 12;
  localparam int LD_BITS           = 4;
  localparam int BINDING_BITS      = 8;
  localparam int EGRESS_BITS       = 4;
  localparam int ENTRY_BITS        = 27;
  localparam int CHECK_BITS        = 7;
  localparam int CODEWORD_BITS     = ENTRY_BITS + CHECK_BITS;
  localparam int RANGE_BITS        = 24;
  localparam int RANGE_LSB         = 28;
  localparam int SCAN_CHAINS       = 4;
  localparam int TOP_SCAN_CHAINS   = 5;
  localparam int SPINE_STAGES      = 1;
  localparam int CFG_ADDR_BITS     = 16;

  // ------------------------------------------------------------------------
  // Decision status
  // ------------------------------------------------------------------------
  localparam logic [1:0] STATUS_OK      = 2'd0;
  localparam logic [1:0] STATUS_NO_HIT  = 2'd1;
  localparam logic [1:0] STATUS_UNBOUND = 2'd2;
  localparam logic [1:0] STATUS_ECC     = 2'd3;

  // ------------------------------------------------------------------------
  // Binding entry fields
  // ------------------------------------------------------------------------
  localparam int ENTRY_BOUND    = 26;
  localparam int ENTRY_DPID_LSB = 14;
  localparam int ENTRY_LD_LSB   = 10;

  // ------------------------------------------------------------------------
  // Rebind bus operations
  // ------------------------------------------------------------------------
  localparam logic [1:0] RB_WRITE_SHADOW = 2'd0;
  localparam logic [1:0] RB_SET_HELD     = 2'd1;

endpackage
