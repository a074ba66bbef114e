// ----------------------------------------------------------------------
// dcs_pkg.sv
// Shared widths, codes and SEC-DED functions
// ----------------------------------------------------------------------

package dcs_pkg;

  // sizes
  localparam int TRACKER_LINES_DEFAULT = 64;
  localparam int ENTRY_W               = 6;
  localparam int SET_W                 = 24;
  localparam int TAG_W                 = 19;
  localparam int ADDR_W                = 43;
  localparam int ID_W                  = 8;
  localparam int DATA_W                = 256;
  localparam int BEAT_W                = 288;
  localparam int FIELD_W               = 22;
  localparam int CMD_ADDR_W            = 25;
  localparam int HBM_TAG_W             = 7;
  localparam int RB_DEPTH              = 128;
  localparam int QUIET_CYCLES          = 256;

  // beat fields
  localparam int BEAT_TAG_LSB    = 256;
  localparam int BEAT_LINE_VALID = 275;
  localparam int BEAT_SEC_VALID  = 276;
  localparam int BEAT_SEC_DIRTY  = 277;
  localparam int BEAT_CHECK_LSB  = 278;

  // L2 operations
  localparam logic [1:0] OP_READ   = 2'd0;
  localparam logic [1:0] OP_WRITE  = 2'd1;
  localparam logic [1:0] OP_FILL   = 2'd2;
  localparam logic [1:0] OP_CONFIG = 2'd3;

  // response status, bits 2:0
  localparam logic [2:0] ST_HIT    = 3'd0;
  localparam logic [2:0] ST_MISS   = 3'd1;
  localparam logic [2:0] ST_VICTIM = 3'd2;
  localparam logic [2:0] ST_DONE   = 3'd3;
  localparam logic [2:0] ST_POISON = 3'd4;
  localparam logic [2:0] ST_CONFIG = 3'd5;

  // codec request kinds
  localparam logic [1:0] KIND_DECODE = 2'd0;
  localparam logic [1:0] KIND_ENCODE = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;

endpackage
