// ----------------------------------------------------------------------
// dcs_decode.sv
// Read beat decode pipeline
// ----------------------------------------------------------------------

module dcs_decode
  import dcs_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // HBM read return
  input  logic                     hbm_rd_valid,
  input  logic [HBM_TAG_W-1:0]     hbm_rd_tag,
  input  logic [BEAT_W-1:0]        hbm_rd_data,
  input  logic                     drop,

  // stage 0
  output logic                     r0_valid,
  output logic [ENTRY_W-1:0]       r0_entry,
  output logic                     r0_sector,
  output logic [BEAT_W-1:0]        r0_data,
  input  logic                     r0_fallback,

  // tracker register file
  output logic [ENTRY_W-1:0]       rf_raddr,
  input  logic [63:0]              rf_rdata,

  // stage 3
  output logic                     s3_valid,
  output logic [ENTRY_W-1:0]       s3_entry,
  output logic                     s3_sector,
  output logic [DATA_W-1:0]        s3_data,
  output logic [TAG_W-1:0]         s3_tag,
  output logic                     s3_line_valid,
  output logic                     s3_sector_valid,
  output logic                     s3_sector_dirty,
  output logic                     s3_corrected,
  output logic                     s3_double,
  output logic                     s3_tag_match,
  output logic                     s3_fallback
);

  // ----------------------------------------------------------------------
  // Stage 0, port register
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r0_valid <= 1'b0;
    end else begin
      r0_valid <= hbm_rd_valid & ~drop;
    end
  end

  always_ff @(posedge clk) begin
    r0_entry  <= hbm_rd_tag[HBM_TAG_W-1:1];
    r0_sector <= hbm_rd_tag[0];
    r0_data   <= hbm_rd_data;
  end

  assign rf_raddr = r0_entry;

  // ----------------------------------------------------------------------
  // Stage 1, syndrome trees
  // ----------------------------------------------------------------------

  logic                     r1_valid;
  logic [ENTRY_W-1:0]       r1_entry;
  logic                     r1_sector;
  logic                     r1_fallback;
  logic [PAYLOAD_W-1:0]     r1_payload;
  logic [ECC288_CHECKS:0]   r1_syndrome;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= r0_valid;
    end
  end

  always_ff @(posedge clk) begin
    r1_entry    <= r0_entry;
    r1_sector   <= r0_sector;
    r1_fallback <= r0_fallback;
    r1_payload  <= r0_data[PAYLOAD_W-1:0];
    r1_syndrome <= ecc288_syndrome(r0_data);
  end

  // ----------------------------------------------------------------------
  // Stage 2, correction
  // ----------------------------------------------------------------------

  ecc288_result_t           r1_result;
  logic                     r2_valid;
  logic [ENTRY_W-1:0]       r2_entry;
  logic                     r2_sector;
  logic                     r2_fallback;
  ecc288_result_t           r2_result;
  logic [TAG_W-1:0]         r2_request_tag;

  assign r1_result = ecc288_correct(r1_payload, r1_syndrome);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
    end
  end

  // The register file was read at the R0 address, so its data belongs to
  // the beat now in R1.
  always_ff @(posedge clk) begin
    r2_entry       <= r1_entry;
    r2_sector      <= r1_sector;
    r2_fallback    <= r1_fallback;
    r2_result      <= r1_result;
    r2_request_tag <= rf_rdata[ADDR_W-1:SET_W];
  end

  // ----------------------------------------------------------------------
  // Stage 3, tag compare
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= r2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_entry        <= r2_entry;
    s3_sector       <= r2_sector;
    s3_fallback     <= r2_fallback;
    s3_data         <= r2_result.payload[DATA_W-1:0];
    s3_tag          <= r2_result.payload[BEAT_LINE_VALID-1:BEAT_TAG_LSB];
    s3_line_valid   <= r2_result.payload[BEAT_LINE_VALID];
    s3_sector_valid <= r2_result.payload[BEAT_SEC_VALID];
    s3_sector_dirty <= r2_result.payload[BEAT_SEC_DIRTY];
    s3_corrected    <= r2_result.corrected;
    s3_double       <= r2_result.uncorrectable;
    s3_tag_match    <= r2_result.payload[BEAT_LINE_VALID-1:BEAT_TAG_LSB] == r2_request_tag;
  end

endmodule
