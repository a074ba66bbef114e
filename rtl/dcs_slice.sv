// ----------------------------------------------------------------------
// dcs_slice.sv
// One slice of the HBM cache block
// ----------------------------------------------------------------------

module dcs_slice
  import dcs_pkg::*;
#(
  parameter int TRACKER_LINES = TRACKER_LINES_DEFAULT
)
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [2:0]             slice_id,

  // HBM read return
  input  logic                   hbm_rd_valid,
  input  logic [HBM_TAG_W-1:0]   hbm_rd_tag,
  input  logic [BEAT_W-1:0]      hbm_rd_data,

  // HBM command
  output logic                   hbm_cmd_valid,
  input  logic                   hbm_cmd_ready,
  output logic                   hbm_cmd_write,
  output logic [CMD_ADDR_W-1:0]  hbm_cmd_addr,
  output logic [HBM_TAG_W-1:0]   hbm_cmd_tag,
  output logic [BEAT_W-1:0]      hbm_cmd_wdata,

  // L2 request
  input  logic                   l2_req_valid,
  output logic                   l2_req_ready,
  input  logic [1:0]             l2_req_op,
  input  logic [ID_W-1:0]        l2_req_id,
  input  logic [ADDR_W-1:0]      l2_req_addr,
  input  logic [1:0]             l2_req_sectors,
  input  logic [DATA_W-1:0]      l2_req_data,

  // L2 response
  output logic                   l2_rsp_valid,
  input  logic                   l2_rsp_ready,
  output logic [ID_W-1:0]        l2_rsp_id,
  output logic                   l2_rsp_sector,
  output logic [3:0]             l2_rsp_status,
  output logic [TAG_W-1:0]       l2_rsp_tag,
  output logic [DATA_W-1:0]      l2_rsp_data,

  // codec link
  output logic                   codec_req_valid,
  input  logic                   codec_req_ready,
  output logic [1:0]             codec_req_kind,
  output logic                   codec_req_credit,
  output logic [BEAT_W-1:0]      codec_req_data,
  input  logic                   codec_rsp_valid,
  input  logic [1:0]             codec_rsp_kind,
  input  logic                   codec_rsp_credit,
  input  logic [1:0]             codec_rsp_status,
  input  logic [BEAT_W-1:0]      codec_rsp_data,

  // configuration
  input  logic                   cfg_map_clear,
  output logic [7:0]             map_sets,
  output logic [7:0]             map_refused,

  // MBIST
  input  logic                   mbist_run,
  input  logic [5:0]             mbist_select,
  output logic                   mbist_done,
  output logic [5:0]             mbist_fail,
  output logic                   mbist_active,

  // scan
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [7:0]             scan_in,
  output logic [7:0]             scan_out
);

  // Chains are stitched after placement.
  assign scan_out = '0;

  // ----------------------------------------------------------------------
  // Reset
  // ----------------------------------------------------------------------

  // rst_n is sampled like data, on assertion as well as release, so that
  // no flip-flop input and no output changes between edges because of it.
  // The synchronized reset resets the logic and forces the valid and ready
  // outputs low, one edge before the first reset edge.
  logic reset_sync_q;
  logic rst_sync_n;

  dcs_sync u_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (reset_sync_q)
  );

  assign rst_sync_n = scan_mode ? rst_n : reset_sync_q;

  // ----------------------------------------------------------------------
  // Internal nets
  // ----------------------------------------------------------------------

  // slice control
  logic                   quiet;
  logic                   hold;
  logic                   idle;
  logic                   map_clear_busy;
  logic                   map_cleared;

  // request unit to tracker
  logic [SET_W-1:0]       cam_set;
  logic                   cam_hit;
  logic                   free_valid;
  logic [ENTRY_W-1:0]     free_entry;
  logic [1:0][6:0]        home_slot;
  logic [1:0]             home_hit;
  logic                   alloc_valid;
  logic [ENTRY_W-1:0]     alloc_entry;
  logic [SET_W-1:0]       alloc_set;
  logic [TAG_W-1:0]       alloc_tag;
  logic [ID_W-1:0]        alloc_id;
  logic [1:0]             alloc_op;
  logic [1:0]             alloc_mask;
  logic                   alloc_home;
  logic                   cfg_valid;
  logic [ID_W-1:0]        cfg_id;
  logic [40:0]            cfg_packet;
  logic                   cfg_ready;
  logic                   rd_valid;
  logic [ENTRY_W-1:0]     rd_entry;
  logic [SET_W-1:0]       rd_set;
  logic                   rd_sector;
  logic                   rd_issued;

  // register file
  logic                   rf_we;
  logic [ENTRY_W-1:0]     rf_waddr;
  logic [63:0]            rf_wdata;
  logic [ENTRY_W-1:0]     rf_raddr;
  logic [63:0]            rf_rdata;

  // write buffer
  logic [1:0]             wb_we;
  logic [ENTRY_W-1:0]     wb_wentry;
  logic [DATA_W-1:0]      wb_wdata_0;
  logic [DATA_W-1:0]      wb_wdata_1;
  logic [1:0]             wb_read_busy;
  logic                   wb_ren;
  logic                   wb_rsector;
  logic [ENTRY_W-1:0]     wb_rentry;
  logic [ENTRY_W:0]       wb_raddr;
  logic [DATA_W-1:0]      wb_rdata;

  // decode pipeline
  logic                   r0_valid;
  logic [ENTRY_W-1:0]     r0_entry;
  logic                   r0_sector;
  logic [BEAT_W-1:0]      r0_data;
  logic                   r0_fallback;
  logic                   s3_valid;
  logic [ENTRY_W-1:0]     s3_entry;
  logic                   s3_sector;
  logic [DATA_W-1:0]      s3_data;
  logic [TAG_W-1:0]       s3_tag;
  logic                   s3_line_valid;
  logic                   s3_sector_valid;
  logic                   s3_sector_dirty;
  logic                   s3_corrected;
  logic                   s3_double;
  logic                   s3_tag_match;
  logic                   s3_fallback;

  // return buffer
  logic                   beat_valid;
  logic [ENTRY_W-1:0]     beat_entry;
  logic                   beat_sector;
  logic [3:0]             beat_status;
  logic [TAG_W-1:0]       beat_tag;
  logic [DATA_W-1:0]      beat_data;
  logic                   side_valid;
  logic [ID_W-1:0]        side_id;
  logic                   side_sector;
  logic [3:0]             side_status;
  logic [TAG_W-1:0]       side_tag;
  logic [DATA_W-1:0]      side_data;
  logic                   side_tracked;
  logic                   side_taken;
  logic [ENTRY_W-1:0]     id_entry;
  logic [ID_W-1:0]        id_value;
  logic                   loaded_valid;
  logic [ENTRY_W-1:0]     loaded_entry;
  logic                   reserve;
  logic                   unreserve;
  logic                   space;
  logic                   empty;
  logic                   pending_beat;
  logic [ENTRY_W-1:0]     pending_entry;
  logic                   pending_side;

  // HBM command offer
  logic                   cmd_valid;
  logic                   cmd_write;
  logic [CMD_ADDR_W-1:0]  cmd_addr;
  logic [HBM_TAG_W-1:0]   cmd_tag;
  logic [1:0]             cmd_src;
  logic [FIELD_W-1:0]     cmd_fields;
  logic [BEAT_W-1:0]      cmd_landing;
  logic                   cmd_accept;
  logic [1:0]             write_held;
  logic [1:0][ENTRY_W-1:0] write_held_entry;

  // fallback map
  logic                   map_ce;
  logic                   map_we;
  logic [7:0]             map_addr;
  logic [31:0]            map_wdata;
  logic [31:0]            map_rdata;

  // macro test
  logic                   map_test_en;
  logic [4:0]             test_ce;
  logic                   test_we;
  logic [7:0]             test_addr;
  logic                   test_wbit;
  logic                   rf_test_re;
  logic                   rf_test_we;
  logic [1:0][DATA_W-1:0] write_bank_rdata;
  logic [1:0][DATA_W-1:0] return_bank_rdata;

  // ----------------------------------------------------------------------
  // Request unit
  // ----------------------------------------------------------------------

  dcs_request u_request (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .l2_req_valid   (l2_req_valid),
    .l2_req_ready   (l2_req_ready),
    .l2_req_op      (l2_req_op),
    .l2_req_id      (l2_req_id),
    .l2_req_addr    (l2_req_addr),
    .l2_req_sectors (l2_req_sectors),
    .l2_req_data    (l2_req_data),
    .quiet          (quiet),
    .hold           (hold),
    .cam_set        (cam_set),
    .cam_hit        (cam_hit),
    .free_valid     (free_valid),
    .free_entry     (free_entry),
    .home_slot      (home_slot),
    .home_hit       (home_hit),
    .alloc_valid    (alloc_valid),
    .alloc_entry    (alloc_entry),
    .alloc_set      (alloc_set),
    .alloc_tag      (alloc_tag),
    .alloc_id       (alloc_id),
    .alloc_op       (alloc_op),
    .alloc_mask     (alloc_mask),
    .alloc_home     (alloc_home),
    .rf_we          (rf_we),
    .rf_waddr       (rf_waddr),
    .rf_wdata       (rf_wdata),
    .wb_we          (wb_we),
    .wb_wentry      (wb_wentry),
    .wb_wdata_0     (wb_wdata_0),
    .wb_wdata_1     (wb_wdata_1),
    .wb_read_busy   (wb_read_busy),
    .cfg_valid      (cfg_valid),
    .cfg_id         (cfg_id),
    .cfg_packet     (cfg_packet),
    .cfg_ready      (cfg_ready),
    .rd_valid       (rd_valid),
    .rd_entry       (rd_entry),
    .rd_set         (rd_set),
    .rd_sector      (rd_sector),
    .rd_issued      (rd_issued)
  );

  // ----------------------------------------------------------------------
  // Tracker
  // ----------------------------------------------------------------------

  dcs_tracker #(
    .TRACKER_LINES (TRACKER_LINES)
  ) u_tracker (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .quiet            (quiet),
    .hold             (hold),
    .idle             (idle),
    .map_sets         (map_sets),
    .map_refused      (map_refused),
    .mbist_run        (mbist_run),
    .mbist_active     (mbist_active),
    .map_clear_busy   (map_clear_busy),
    .map_cleared      (map_cleared),
    .map_taken        (map_test_en),
    .cam_set          (cam_set),
    .cam_hit          (cam_hit),
    .free_valid       (free_valid),
    .free_entry       (free_entry),
    .home_slot        (home_slot),
    .home_hit         (home_hit),
    .alloc_valid      (alloc_valid),
    .alloc_entry      (alloc_entry),
    .alloc_set        (alloc_set),
    .alloc_tag        (alloc_tag),
    .alloc_id         (alloc_id),
    .alloc_op         (alloc_op),
    .alloc_mask       (alloc_mask),
    .alloc_home       (alloc_home),
    .cfg_valid        (cfg_valid),
    .cfg_id           (cfg_id),
    .cfg_packet       (cfg_packet),
    .cfg_ready        (cfg_ready),
    .rd_valid         (rd_valid),
    .rd_entry         (rd_entry),
    .rd_set           (rd_set),
    .rd_sector        (rd_sector),
    .rd_issued        (rd_issued),
    .wb_read_busy     (wb_read_busy),
    .r0_valid         (r0_valid),
    .r0_entry         (r0_entry),
    .r0_sector        (r0_sector),
    .r0_data          (r0_data),
    .r0_fallback      (r0_fallback),
    .s3_valid         (s3_valid),
    .s3_entry         (s3_entry),
    .s3_sector        (s3_sector),
    .s3_data          (s3_data),
    .s3_tag           (s3_tag),
    .s3_line_valid    (s3_line_valid),
    .s3_sector_valid  (s3_sector_valid),
    .s3_sector_dirty  (s3_sector_dirty),
    .s3_corrected     (s3_corrected),
    .s3_double        (s3_double),
    .s3_tag_match     (s3_tag_match),
    .s3_fallback      (s3_fallback),
    .beat_valid       (beat_valid),
    .beat_entry       (beat_entry),
    .beat_sector      (beat_sector),
    .beat_status      (beat_status),
    .beat_tag         (beat_tag),
    .beat_data        (beat_data),
    .side_valid       (side_valid),
    .side_id          (side_id),
    .side_sector      (side_sector),
    .side_status      (side_status),
    .side_tag         (side_tag),
    .side_data        (side_data),
    .side_tracked     (side_tracked),
    .side_taken       (side_taken),
    .id_entry         (id_entry),
    .id_value         (id_value),
    .loaded_valid     (loaded_valid),
    .loaded_entry     (loaded_entry),
    .reserve          (reserve),
    .unreserve        (unreserve),
    .space            (space),
    .empty            (empty),
    .pending_beat     (pending_beat),
    .pending_entry    (pending_entry),
    .pending_side     (pending_side),
    .cmd_valid        (cmd_valid),
    .cmd_write        (cmd_write),
    .cmd_addr         (cmd_addr),
    .cmd_tag          (cmd_tag),
    .cmd_src          (cmd_src),
    .cmd_fields       (cmd_fields),
    .cmd_landing      (cmd_landing),
    .cmd_accept       (cmd_accept),
    .write_held       (write_held),
    .write_held_entry (write_held_entry),
    .wb_ren           (wb_ren),
    .wb_rsector       (wb_rsector),
    .wb_rentry        (wb_rentry),
    .wb_rdata         (wb_rdata),
    .map_ce           (map_ce),
    .map_we           (map_we),
    .map_addr         (map_addr),
    .map_wdata        (map_wdata),
    .map_rdata        (map_rdata),
    .codec_req_valid  (codec_req_valid),
    .codec_req_ready  (codec_req_ready),
    .codec_req_kind   (codec_req_kind),
    .codec_req_credit (codec_req_credit),
    .codec_req_data   (codec_req_data),
    .codec_rsp_valid  (codec_rsp_valid),
    .codec_rsp_kind   (codec_rsp_kind),
    .codec_rsp_credit (codec_rsp_credit),
    .codec_rsp_status (codec_rsp_status),
    .codec_rsp_data   (codec_rsp_data)
  );

  // ----------------------------------------------------------------------
  // Decode pipeline and tracker register file
  // ----------------------------------------------------------------------

  dcs_decode u_decode (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .hbm_rd_valid    (hbm_rd_valid),
    .hbm_rd_tag      (hbm_rd_tag),
    .hbm_rd_data     (hbm_rd_data),
    .drop            (quiet),
    .r0_valid        (r0_valid),
    .r0_entry        (r0_entry),
    .r0_sector       (r0_sector),
    .r0_data         (r0_data),
    .r0_fallback     (r0_fallback),
    .rf_raddr        (rf_raddr),
    .rf_rdata        (rf_rdata),
    .s3_valid        (s3_valid),
    .s3_entry        (s3_entry),
    .s3_sector       (s3_sector),
    .s3_data         (s3_data),
    .s3_tag          (s3_tag),
    .s3_line_valid   (s3_line_valid),
    .s3_sector_valid (s3_sector_valid),
    .s3_sector_dirty (s3_sector_dirty),
    .s3_corrected    (s3_corrected),
    .s3_double       (s3_double),
    .s3_tag_match    (s3_tag_match),
    .s3_fallback     (s3_fallback)
  );

  dcs_regfile_64x64 u_regfile (
    .clk        (clk),
    .re         (r0_valid),
    .raddr      (rf_raddr),
    .rdata      (rf_rdata),
    .we         (rf_we),
    .waddr      (rf_waddr),
    .wdata      (rf_wdata),
    .test_en    (mbist_active),
    .test_re    (rf_test_re),
    .test_raddr (test_addr[5:0]),
    .test_we    (rf_test_we),
    .test_waddr (test_addr[5:0]),
    .test_wbit  (test_wbit)
  );

  // ----------------------------------------------------------------------
  // Return buffer
  // ----------------------------------------------------------------------

  dcs_return_buffer u_return_buffer (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_entry     (beat_entry),
    .beat_sector    (beat_sector),
    .beat_status    (beat_status),
    .beat_tag       (beat_tag),
    .beat_data      (beat_data),
    .side_valid     (side_valid),
    .side_id        (side_id),
    .side_sector    (side_sector),
    .side_status    (side_status),
    .side_tag       (side_tag),
    .side_data      (side_data),
    .side_tracked   (side_tracked),
    .side_taken     (side_taken),
    .id_entry       (id_entry),
    .id_value       (id_value),
    .loaded_valid   (loaded_valid),
    .loaded_entry   (loaded_entry),
    .reserve        (reserve),
    .unreserve      (unreserve),
    .space          (space),
    .empty          (empty),
    .pending_beat   (pending_beat),
    .pending_entry  (pending_entry),
    .pending_side   (pending_side),
    .l2_rsp_valid   (l2_rsp_valid),
    .l2_rsp_ready   (l2_rsp_ready),
    .l2_rsp_id      (l2_rsp_id),
    .l2_rsp_sector  (l2_rsp_sector),
    .l2_rsp_status  (l2_rsp_status),
    .l2_rsp_tag     (l2_rsp_tag),
    .l2_rsp_data    (l2_rsp_data),
    .bank_test_en   ({2{mbist_active}}),
    .bank_test_ce   (test_ce[3:2]),
    .bank_test_we   ({2{test_we}}),
    .bank_test_addr ({2{test_addr[5:0]}}),
    .bank_test_wbit ({2{test_wbit}}),
    .bank_rdata     (return_bank_rdata)
  );

  // ----------------------------------------------------------------------
  // Write path
  // ----------------------------------------------------------------------

  dcs_write_buffer u_write_buffer (
    .clk          (clk),
    .we           (wb_we),
    .wentry       (wb_wentry),
    .wdata_0      (wb_wdata_0),
    .wdata_1      (wb_wdata_1),
    .re           (wb_ren),
    .raddr        (wb_raddr),
    .rdata        (wb_rdata),
    .test_en      ({2{mbist_active}}),
    .test_ce      (test_ce[1:0]),
    .test_we      ({2{test_we}}),
    .test_addr    ({2{test_addr[5:0]}}),
    .test_wbit    ({2{test_wbit}}),
    .bank_rdata_0 (write_bank_rdata[0]),
    .bank_rdata_1 (write_bank_rdata[1])
  );

  dcs_write_encoder u_write_encoder (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .cmd_valid        (cmd_valid),
    .cmd_write        (cmd_write),
    .cmd_addr         (cmd_addr),
    .cmd_tag          (cmd_tag),
    .cmd_src          (cmd_src),
    .cmd_fields       (cmd_fields),
    .cmd_landing      (cmd_landing),
    .cmd_accept       (cmd_accept),
    .wb_rsector       (wb_rsector),
    .wb_rentry        (wb_rentry),
    .wb_raddr         (wb_raddr),
    .wb_rdata         (wb_rdata),
    .hbm_cmd_valid    (hbm_cmd_valid),
    .hbm_cmd_ready    (hbm_cmd_ready),
    .hbm_cmd_write    (hbm_cmd_write),
    .hbm_cmd_addr     (hbm_cmd_addr),
    .hbm_cmd_tag      (hbm_cmd_tag),
    .hbm_cmd_wdata    (hbm_cmd_wdata),
    .write_held       (write_held),
    .write_held_entry (write_held_entry)
  );

  // ----------------------------------------------------------------------
  // Fallback map
  // ----------------------------------------------------------------------

  dcs_sram_256x32 u_map (
    .clk       (clk),
    .ce        (map_ce),
    .we        (map_we),
    .addr      (map_addr),
    .wdata     (map_wdata),
    .rdata     (map_rdata),
    .test_en   (map_test_en),
    .test_ce   (test_ce[4]),
    .test_we   (test_we),
    .test_addr (test_addr),
    .test_wbit (test_wbit)
  );

  // ----------------------------------------------------------------------
  // MBIST engine
  // ----------------------------------------------------------------------

  dcs_slice_mbist u_mbist (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .run            (mbist_run),
    .select         (mbist_select),
    .done           (mbist_done),
    .fail           (mbist_fail),
    .idle           (idle),
    .active         (mbist_active),
    .map_clear      (cfg_map_clear),
    .map_clear_busy (map_clear_busy),
    .map_cleared    (map_cleared),
    .map_test_en    (map_test_en),
    .test_ce        (test_ce),
    .test_we        (test_we),
    .test_addr      (test_addr),
    .test_wbit      (test_wbit),
    .rf_test_re     (rf_test_re),
    .rf_test_we     (rf_test_we),
    .ram_rdata      ({return_bank_rdata, write_bank_rdata}),
    .map_rdata      (map_rdata),
    .rf_rdata       (rf_rdata)
  );

endmodule
