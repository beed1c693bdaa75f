// ============================================================================
// pbr_top_decode.sv : register map decode to a target
// ============================================================================

// Target bits 0 to 3 select a slice, bit 4 the controller and bit 5 the
// top's own DEC_ERROR register. No target bit is set for ID, CORE_STATUS
// and unmapped addresses.
module pbr_top_decode
  import pbr_pkg::*;
(
  input  logic [CFG_ADDR_BITS-1:0] addr,
  input  logic                     write,
  output logic [SLICES+1:0]        target,
  output logic                     is_id,
  output logic                     is_status
);

  logic              aligned;
  logic              low_page;
  logic              is_dec_error;
  logic              is_rebind_low;
  logic              is_ecc_count;
  logic              is_staging;
  logic              is_port_range;
  logic              is_dpid;
  logic [SLICES-1:0] port_slice;
  logic [SLICES-1:0] ecc_slice;
  logic [SLICES-1:0] dpid_slice;

  // --------------------------------------------------------------------------
  // Ranges
  // --------------------------------------------------------------------------
  assign aligned       = addr[1:0] == 2'b00;
  assign low_page      = aligned & (addr[15:7] == 9'h000);
  assign is_id         = addr == 16'h0000;
  assign is_status     = addr == 16'h0004;
  assign is_dec_error  = addr == 16'h0040;
  assign is_ecc_count  = low_page & (addr[6:4] == 3'b110);
  assign is_staging    = aligned & (addr[15:11] == 5'b10000);
  assign is_port_range = aligned & ((addr[15:12] == 4'h1) | (addr[15:12] == 4'h2));
  assign is_dpid       = aligned & (addr[15:11] == 5'b01000);

  // 0x44 to 0x5C and 0x70
  assign is_rebind_low = low_page
                       & (((addr[6:4] == 3'b100) & (addr[3:2] != 2'b00))
                          | (addr[6:4] == 3'b101)
                          | (addr[6:2] == 5'b11100));

  // --------------------------------------------------------------------------
  // Slice select
  // --------------------------------------------------------------------------
  // Host port h sits at 0x200h in the DEC and INTERLEAVE ranges and is
  // served by slice h/2. A DPID_ROUTE write goes to every copy and a read to
  // slice 0.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    assign port_slice[s] = addr[11:10] == s[1:0];
    assign ecc_slice[s]  = addr[3:2] == s[1:0];
    assign dpid_slice[s] = write | (s == 0);
  end

  assign target[SLICES-1:0] = ({SLICES{is_port_range}} & port_slice)
                            | ({SLICES{is_ecc_count}} & ecc_slice)
                            | ({SLICES{is_dpid}} & dpid_slice);
  assign target[SLICES]     = is_rebind_low | is_staging;
  assign target[SLICES+1]   = is_dec_error;

endmodule
