// ============================================================================
// frm_pkg.sv
// Shared sizes, frame constants and register map
// ============================================================================

package frm_pkg;

  // Partition size
  localparam int CHANNELS   = 9;
  localparam int PARTS      = 4;
  localparam int CHAN_W     = 4;
  localparam int GCHAN_W    = 6;
  localparam int SCAN_PART  = 12;
  localparam int SCAN_TOP   = 62;

  // Hunt context
  localparam int HUNT_WORDS = 21;
  localparam int RING_BITS  = 168;
  localparam int F_SPACING  = 170;
  localparam int OH_SPACING = 85;

  // Slip buffer
  localparam int SLIP_WORDS = 42;
  localparam int SLIP_BYTES = 168;
  localparam int SLIP_FULL  = 164;
  localparam int SLIP_HALF  = 84;

  // Egress frame
  localparam int DS3_FRAME_BYTES = 783;
  localparam int E3_FRAME_BYTES  = 774;
  localparam int BYTE_TIME       = 21;
  localparam int FRAME_CYCLES    = 16625;

  // E3 frame
  localparam int E3_FRAME_BITS   = 1536;
  localparam logic [9:0] E3_FAS  = 10'b1111010000;

  // Event counters
  localparam int EVENTS   = 8;
  localparam int EVT_W    = 6;

  // Configuration word
  localparam int CFG_W    = 12;
  localparam int STS_W    = 11;

  // Register map
  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_CONTROL     = 16'h0004;
  localparam logic [15:0] REG_STATUS      = 16'h0008;
  localparam logic [15:0] REG_BIST_RESULT = 16'h000C;
  localparam logic [15:0] REG_CHAN_CFG    = 16'h0100;
  localparam logic [15:0] REG_CHAN_STS    = 16'h0200;
  localparam logic [15:0] REG_COUNT       = 16'h1000;
  localparam logic [31:0] ID_VALUE        = 32'h4652_4D01;

endpackage
