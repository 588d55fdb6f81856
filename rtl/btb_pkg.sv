// =============================================================================
// btb_pkg.sv : shared sizes, word formats and hashes
// =============================================================================

package btb_pkg;

  // Sizes
  localparam int SLOTS        = 4;
  localparam int WAYS         = 4;
  localparam int SETS         = 256;
  localparam int RECORD_SLOTS = 4;
  localparam int TAG_BITS     = 32;
  localparam int LOW_BITS     = 23;
  localparam int REGION_BITS  = 9;
  localparam int UPPER_BITS   = 25;
  localparam int QUEUE_DEPTH  = 8;

  // Slot fields in the tag word, above the tag
  localparam int TAG_SLOT_BITS    = 8;
  // Slot fields in the target word
  localparam int TARGET_SLOT_BITS = LOW_BITS + REGION_BITS;

  // Lookup kinds carried to the partitions in the compare stage
  localparam logic [1:0] KIND_NONE   = 2'd0;
  localparam logic [1:0] KIND_LOOKUP = 2'd1;
  localparam logic [1:0] KIND_REFILL = 2'd2;
  localparam logic [1:0] KIND_SNOOP  = 2'd3;

  // Configuration registers
  localparam logic [1:0] REG_CONTROL    = 2'd0;
  localparam logic [1:0] REG_WAY_ENABLE = 2'd1;
  localparam logic [1:0] REG_FLUSH      = 2'd2;

  // Tag of a line: address bits 47:14 folded to 32 bits
  function automatic logic [TAG_BITS-1:0] line_tag(input logic [42:0] line);
    line_tag = line[40:9] ^ {30'd0, line[42:41]};
  endfunction

  // Region pointer: address bits 47:23 hashed to 9 bits
  function automatic logic [REGION_BITS-1:0] region_hash(input logic [UPPER_BITS-1:0] upper);
    region_hash = upper[8:0] ^ upper[17:9] ^ {2'd0, upper[24:18]};
  endfunction

endpackage
