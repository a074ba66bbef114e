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
  localparam int MBIST_SETTLE_CYCLES   = 400;

  // fallback map, tag word bits 31:19 of every slot
  localparam logic [31-TAG_W:0] MAP_CHECK_PATTERN = 13'h15A6;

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

  // ----------------------------------------------------------------------
  // SEC-DED codes
  // ----------------------------------------------------------------------

  // normal beat, (288,278)
  localparam int PAYLOAD_W     = 278;
  localparam int ECC288_CHECKS = 9;

  // fallback word, (72,64)
  localparam int WORD_W        = 72;
  localparam int WORD_DATA_W   = 64;
  localparam int ECC72_CHECKS  = 7;

  typedef struct packed {
    logic                 uncorrectable;
    logic                 corrected;
    logic [PAYLOAD_W-1:0] payload;
  } ecc288_result_t;

  typedef struct packed {
    logic                   uncorrectable;
    logic                   corrected;
    logic [WORD_DATA_W-1:0] data;
  } ecc72_result_t;

  // Tables are flat vectors, one field per payload bit or check bit, so
  // that every simulator in the flow accepts them as parameters.

  // position of each payload bit
  function automatic logic [PAYLOAD_W*ECC288_CHECKS-1:0] ecc288_positions();
    logic [PAYLOAD_W*ECC288_CHECKS-1:0] positions;
    int                                 index;
    positions = '0;
    index     = 0;
    for (int position = 3; position < BEAT_W; position++) begin
      if ((position & (position - 1)) != 0) begin
        positions[index*ECC288_CHECKS +: ECC288_CHECKS] = ECC288_CHECKS'(position);
        index++;
      end
    end
    return positions;
  endfunction

  function automatic logic [WORD_DATA_W*ECC72_CHECKS-1:0] ecc72_positions();
    logic [WORD_DATA_W*ECC72_CHECKS-1:0] positions;
    int                                  index;
    positions = '0;
    index     = 0;
    for (int position = 3; position < WORD_W; position++) begin
      if ((position & (position - 1)) != 0) begin
        positions[index*ECC72_CHECKS +: ECC72_CHECKS] = ECC72_CHECKS'(position);
        index++;
      end
    end
    return positions;
  endfunction

  localparam logic [PAYLOAD_W*ECC288_CHECKS-1:0]  ECC288_POSITION = ecc288_positions();
  localparam logic [WORD_DATA_W*ECC72_CHECKS-1:0] ECC72_POSITION  = ecc72_positions();

  // payload bits covered by each check bit
  function automatic logic [ECC288_CHECKS*PAYLOAD_W-1:0] ecc288_cover();
    logic [ECC288_CHECKS*PAYLOAD_W-1:0] coverage;
    for (int j = 0; j < ECC288_CHECKS; j++) begin
      for (int i = 0; i < PAYLOAD_W; i++) begin
        coverage[j*PAYLOAD_W+i] = ECC288_POSITION[i*ECC288_CHECKS+j];
      end
    end
    return coverage;
  endfunction

  function automatic logic [ECC72_CHECKS*WORD_DATA_W-1:0] ecc72_cover();
    logic [ECC72_CHECKS*WORD_DATA_W-1:0] coverage;
    for (int j = 0; j < ECC72_CHECKS; j++) begin
      for (int i = 0; i < WORD_DATA_W; i++) begin
        coverage[j*WORD_DATA_W+i] = ECC72_POSITION[i*ECC72_CHECKS+j];
      end
    end
    return coverage;
  endfunction

  // The overall parity bit equals the parity of the payload bits whose
  // position has an even number of ones, so encoders build it as one flat
  // tree beside the check trees instead of after them.
  function automatic logic [PAYLOAD_W-1:0] ecc288_even();
    logic [PAYLOAD_W-1:0] even;
    for (int i = 0; i < PAYLOAD_W; i++) begin
      even[i] = ~(^ECC288_POSITION[i*ECC288_CHECKS +: ECC288_CHECKS]);
    end
    return even;
  endfunction

  function automatic logic [WORD_DATA_W-1:0] ecc72_even();
    logic [WORD_DATA_W-1:0] even;
    for (int i = 0; i < WORD_DATA_W; i++) begin
      even[i] = ~(^ECC72_POSITION[i*ECC72_CHECKS +: ECC72_CHECKS]);
    end
    return even;
  endfunction

  localparam logic [ECC288_CHECKS*PAYLOAD_W-1:0]  ECC288_COVER = ecc288_cover();
  localparam logic [ECC72_CHECKS*WORD_DATA_W-1:0] ECC72_COVER  = ecc72_cover();
  localparam logic [PAYLOAD_W-1:0]                ECC288_EVEN  = ecc288_even();
  localparam logic [WORD_DATA_W-1:0]              ECC72_EVEN   = ecc72_even();

  // (288,278) encode, syndrome and correction
  function automatic logic [BEAT_W-1:0] ecc288_encode(input logic [PAYLOAD_W-1:0] payload);
    logic [ECC288_CHECKS-1:0] check;
    logic                     parity;
    for (int j = 0; j < ECC288_CHECKS; j++) begin
      check[j] = ^(payload & ECC288_COVER[j*PAYLOAD_W +: PAYLOAD_W]);
    end
    parity = ^(payload & ECC288_EVEN);
    return {parity, check, payload};
  endfunction

  // Returns {p, s[8:0]}.
  function automatic logic [ECC288_CHECKS:0] ecc288_syndrome(input logic [BEAT_W-1:0] beat);
    logic [ECC288_CHECKS-1:0] syndrome;
    for (int j = 0; j < ECC288_CHECKS; j++) begin
      syndrome[j] = beat[BEAT_CHECK_LSB+j] ^ (^(beat[PAYLOAD_W-1:0] & ECC288_COVER[j*PAYLOAD_W +: PAYLOAD_W]));
    end
    return {^beat, syndrome};
  endfunction

  function automatic ecc288_result_t ecc288_correct(input logic [PAYLOAD_W-1:0]   payload,
                                                   input logic [ECC288_CHECKS:0] syndrome);
    ecc288_result_t           result;
    logic [PAYLOAD_W-1:0]     fixed;
    logic                     parity;
    logic [ECC288_CHECKS-1:0] position;
    logic                     beyond;
    parity   = syndrome[ECC288_CHECKS];
    position = syndrome[ECC288_CHECKS-1:0];
    beyond   = position >= ECC288_CHECKS'(BEAT_W);
    for (int i = 0; i < PAYLOAD_W; i++) begin
      fixed[i] = payload[i] ^ (parity & (position == ECC288_POSITION[i*ECC288_CHECKS +: ECC288_CHECKS]));
    end
    result.payload       = fixed;
    result.corrected     = parity & ~beyond;
    result.uncorrectable = parity ? beyond : (position != '0);
    return result;
  endfunction

  // (72,64) encode, syndrome and correction
  function automatic logic [WORD_W-1:0] ecc72_encode(input logic [WORD_DATA_W-1:0] data);
    logic [ECC72_CHECKS-1:0] check;
    logic                    parity;
    for (int j = 0; j < ECC72_CHECKS; j++) begin
      check[j] = ^(data & ECC72_COVER[j*WORD_DATA_W +: WORD_DATA_W]);
    end
    parity = ^(data & ECC72_EVEN);
    return {parity, check, data};
  endfunction

  // Returns {p, s[6:0]}.
  function automatic logic [ECC72_CHECKS:0] ecc72_syndrome(input logic [WORD_W-1:0] word);
    logic [ECC72_CHECKS-1:0] syndrome;
    for (int j = 0; j < ECC72_CHECKS; j++) begin
      syndrome[j] = word[WORD_DATA_W+j] ^ (^(word[WORD_DATA_W-1:0] & ECC72_COVER[j*WORD_DATA_W +: WORD_DATA_W]));
    end
    return {^word, syndrome};
  endfunction

  function automatic ecc72_result_t ecc72_correct(input logic [WORD_DATA_W-1:0] data,
                                                 input logic [ECC72_CHECKS:0]  syndrome);
    ecc72_result_t           result;
    logic [WORD_DATA_W-1:0]  fixed;
    logic                    parity;
    logic [ECC72_CHECKS-1:0] position;
    logic                    beyond;
    parity   = syndrome[ECC72_CHECKS];
    position = syndrome[ECC72_CHECKS-1:0];
    beyond   = position >= ECC72_CHECKS'(WORD_W);
    for (int i = 0; i < WORD_DATA_W; i++) begin
      fixed[i] = data[i] ^ (parity & (position == ECC72_POSITION[i*ECC72_CHECKS +: ECC72_CHECKS]));
    end
    result.data          = fixed;
    result.corrected     = parity & ~beyond;
    result.uncorrectable = parity ? beyond : (position != '0);
    return result;
  endfunction

  function automatic ecc72_result_t ecc72_decode(input logic [WORD_W-1:0] word);
    return ecc72_correct(word[WORD_DATA_W-1:0], ecc72_syndrome(word));
  endfunction

endpackage
