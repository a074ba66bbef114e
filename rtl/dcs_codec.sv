// ----------------------------------------------------------------------
// dcs_codec.sv
// Shared fallback codec and configuration port
// ----------------------------------------------------------------------

module dcs_codec
  import dcs_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // request from the gather chain
  input  logic                 req_valid,
  input  logic [1:0]           req_kind,
  input  logic [2:0]           req_slice,
  input  logic                 req_credit,
  input  logic [BEAT_W-1:0]    req_data,

  // configuration decoder
  output logic                 cfg_valid,
  output logic [40:0]          cfg_packet,
  input  logic [31:0]          cfg_rdata,

  // response to the scatter chain
  output logic                 rsp_valid,
  output logic [1:0]           rsp_kind,
  output logic [2:0]           rsp_slice,
  output logic                 rsp_credit,
  output logic [1:0]           rsp_status,
  output logic [BEAT_W-1:0]    rsp_data,

  // word counts for CODEC_COUNT
  output logic [2:0]           count_corrected,
  output logic [2:0]           count_uncorrectable
);

  localparam int WORDS = DATA_W / WORD_DATA_W;

  // ----------------------------------------------------------------------
  // Input register
  // ----------------------------------------------------------------------

  logic              in_valid;
  logic [1:0]        in_kind;
  logic [2:0]        in_slice;
  logic              in_credit;
  logic [BEAT_W-1:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_kind   <= req_kind;
    in_slice  <= req_slice;
    in_credit <= req_credit;
    in_data   <= req_data;
  end

  // The decoder answers one cycle later, when the packet is in the middle
  // stage.
  assign cfg_valid  = in_valid & (in_kind == KIND_CONFIG);
  assign cfg_packet = in_data[40:0];

  // ----------------------------------------------------------------------
  // Stage 1, syndromes and encode
  // ----------------------------------------------------------------------

  logic [BEAT_W-1:0]                   encoded;
  logic [WORDS-1:0][ECC72_CHECKS:0]    syndrome;

  for (genvar w = 0; w < WORDS; w++) begin : g_stage1
    assign encoded[WORD_W*w +: WORD_W] = ecc72_encode(in_data[WORD_DATA_W*w +: WORD_DATA_W]);
    assign syndrome[w]                 = ecc72_syndrome(in_data[WORD_W*w +: WORD_W]);
  end

  logic                                mid_valid;
  logic [1:0]                          mid_kind;
  logic [2:0]                          mid_slice;
  logic                                mid_credit;
  logic [BEAT_W-1:0]                   mid_data;
  logic [WORDS-1:0][ECC72_CHECKS:0]    mid_syndrome;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mid_valid <= 1'b0;
    end else begin
      mid_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    mid_kind     <= in_kind;
    mid_slice    <= in_slice;
    mid_credit   <= in_credit;
    mid_data     <= (in_kind == KIND_ENCODE) ? encoded : in_data;
    mid_syndrome <= syndrome;
  end

  // ----------------------------------------------------------------------
  // Stage 2, correction and response select
  // ----------------------------------------------------------------------

  ecc72_result_t [WORDS-1:0]  word_result;
  logic [DATA_W-1:0]          decoded;
  logic [WORDS-1:0]           word_corrected;
  logic [WORDS-1:0]           word_uncorrectable;
  logic                       is_decode;
  logic [BEAT_W-1:0]          next_data;
  logic [1:0]                 next_status;
  logic [2:0]                 next_corrected;
  logic [2:0]                 next_uncorrectable;

  for (genvar w = 0; w < WORDS; w++) begin : g_stage2
    assign word_result[w]        = ecc72_correct(mid_data[WORD_W*w +: WORD_DATA_W], mid_syndrome[w]);
    assign decoded[WORD_DATA_W*w +: WORD_DATA_W] = word_result[w].data;
    assign word_corrected[w]     = word_result[w].corrected;
    assign word_uncorrectable[w] = word_result[w].uncorrectable;
  end

  assign is_decode = mid_valid & (mid_kind == KIND_DECODE);

  always_comb begin
    case (mid_kind)
      KIND_DECODE: next_data = BEAT_W'(decoded);
      KIND_ENCODE: next_data = mid_data;
      default:     next_data = BEAT_W'(cfg_rdata);
    endcase
  end

  // A word counts once, as corrected or as uncorrectable.
  always_comb begin
    next_corrected     = '0;
    next_uncorrectable = '0;
    for (int w = 0; w < WORDS; w++) begin
      next_corrected     = next_corrected + 3'(word_corrected[w]);
      next_uncorrectable = next_uncorrectable + 3'(word_uncorrectable[w]);
    end
  end

  assign next_status[1] = |word_uncorrectable;
  assign next_status[0] = (|word_corrected) & ~(|word_uncorrectable);

  // ----------------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid           <= 1'b0;
      count_corrected     <= '0;
      count_uncorrectable <= '0;
    end else begin
      rsp_valid           <= mid_valid;
      count_corrected     <= is_decode ? next_corrected : '0;
      count_uncorrectable <= is_decode ? next_uncorrectable : '0;
    end
  end

  always_ff @(posedge clk) begin
    rsp_kind   <= mid_kind;
    rsp_slice  <= mid_slice;
    rsp_credit <= mid_credit;
    rsp_status <= (mid_kind == KIND_DECODE) ? next_status : 2'b00;
    rsp_data   <= next_data;
  end

endmodule
