// ============================================================================
// vagos_pkg.sv
// Shared sizes, slot fields and register addresses
// ============================================================================
package vagos_pkg;

  // Sizes
  localparam int LANES         = 8;
  localparam int QUEUES        = 8;
  localparam int PORTS         = 2 * QUEUES;
  localparam int TAGS          = 8;
  localparam int TAG_W         = 10;
  localparam int SLOT_W        = 96;
  localparam int CLASSES       = 64;
  localparam int CLASS_W       = 6;
  localparam int QUEUE_ENTRIES = 28;
  localparam int FREE_W        = 5;
  localparam int THRESH_W      = 5;
  localparam int TILE_CHAINS   = 3;
  localparam int SCAN_CHAINS   = 32;

  // Slot fields
  localparam int CLASS_LSB  = 0;
  localparam int SRC1_LSB   = 6;
  localparam int SRC1_RDY   = 16;
  localparam int SRC2_LSB   = 17;
  localparam int SRC2_RDY   = 27;
  localparam int DST_LSB    = 28;
  localparam int ROB_LSB    = 38;
  localparam int OPCODE_LSB = 47;
  localparam int IMM_LSB    = 55;
  localparam int FLAGS_LSB  = 87;

  // Register map (word addresses)
  localparam logic [7:0] ADDR_CLASS    = 8'h00;
  localparam logic [7:0] ADDR_THRESH   = 8'h40;
  localparam logic [7:0] ADDR_PWR_CTRL = 8'h48;
  localparam logic [7:0] ADDR_PWR_STAT = 8'h49;
  localparam logic [7:0] ADDR_ERR_STAT = 8'h4A;
  localparam logic [7:0] ADDR_STALL_CNT = 8'h4B;

  // East queues sit on VDD_SW
  localparam logic [QUEUES-1:0] EAST_QUEUES = 8'b1100_1100;

endpackage
