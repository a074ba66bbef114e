// ----------------------------------------------------------------------
// dcs_config.sv
// Configuration register map and packet decoder
// ----------------------------------------------------------------------

module dcs_config (
  input  logic            clk,
  input  logic            rst_n,

  // packets from the codec
  input  logic            cfg_valid,
  input  logic [40:0]     cfg_packet,
  output logic [31:0]     cfg_rdata,

  // codec word counts, per cycle
  input  logic [2:0]      count_corrected,
  input  logic [2:0]      count_uncorrectable,

  // slices
  input  logic [7:0][7:0] map_sets,
  input  logic [7:0][7:0] map_refused,
  output logic [7:0]      cfg_map_clear
);

  localparam logic [31:0] ID_VALUE         = 32'h0DC5_0100;
  localparam logic [7:0]  ADDR_ID          = 8'h00;
  localparam logic [7:0]  ADDR_SCRATCH     = 8'h04;
  localparam logic [7:0]  ADDR_MAP_CLEAR   = 8'h08;
  localparam logic [7:0]  ADDR_CODEC_COUNT = 8'h0C;
  localparam logic [7:0]  ADDR_SLICE_FIRST = 8'h10;
  localparam logic [7:0]  ADDR_SLICE_LAST  = 8'h2C;

  logic        write;
  logic [7:0]  address;
  logic [31:0] write_data;

  assign write      = cfg_packet[40];
  assign address    = cfg_packet[39:32];
  assign write_data = cfg_packet[31:0];

  // ----------------------------------------------------------------------
  // SCRATCH
  // ----------------------------------------------------------------------

  logic [31:0] scratch;
  logic [31:0] scratch_next;

  assign scratch_next = (cfg_valid & write & (address == ADDR_SCRATCH)) ? write_data : scratch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else begin
      scratch <= scratch_next;
    end
  end

  // ----------------------------------------------------------------------
  // MAP_CLEAR
  // ----------------------------------------------------------------------

  // A clear counts as in progress from the write until the slice's map_sets
  // reads 0. A slice whose map is already empty therefore drops its bit
  // soon after the write, even if its clear still waits for live entries.
  // Its request port stays closed until the clear is done.
  logic [7:0] clear_request;
  logic [7:0] clear_busy;
  logic [7:0] clear_busy_next;
  logic [7:0] map_empty;
  logic [4:0] clear_wait;
  logic       clear_hold;

  assign clear_request = (cfg_valid & write & (address == ADDR_MAP_CLEAR)) ? write_data[7:0] : 8'h00;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      map_empty[s] = (map_sets[s] == 8'h00);
    end
  end

  // The pulse reaches slice 7 through eight link stages and its map_sets
  // returns through eight more, so map_sets is ignored for CLEAR_WAIT
  // cycles after a write. Otherwise a set entered just before the clear
  // arrived could read as an empty map.
  localparam logic [4:0] CLEAR_WAIT = 5'd16;

  assign clear_hold      = (clear_wait != 5'd0);
  assign clear_busy_next = clear_request | (clear_busy & (~map_empty | {8{clear_hold}}));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_wait <= 5'd0;
    end else if (clear_request != 8'h00) begin
      clear_wait <= CLEAR_WAIT;
    end else if (clear_hold) begin
      clear_wait <= clear_wait - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy    <= 8'h00;
      cfg_map_clear <= 8'h00;
    end else begin
      clear_busy    <= clear_busy_next;
      cfg_map_clear <= clear_request;
    end
  end

  // ----------------------------------------------------------------------
  // CODEC_COUNT
  // ----------------------------------------------------------------------

  logic [15:0] corrected_words;
  logic [15:0] uncorrectable_words;
  logic [16:0] corrected_sum;
  logic [16:0] uncorrectable_sum;

  assign corrected_sum     = {1'b0, corrected_words} + {14'd0, count_corrected};
  assign uncorrectable_sum = {1'b0, uncorrectable_words} + {14'd0, count_uncorrectable};

  // saturating counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_words     <= '0;
      uncorrectable_words <= '0;
    end else begin
      corrected_words     <= corrected_sum[16] ? 16'hFFFF : corrected_sum[15:0];
      uncorrectable_words <= uncorrectable_sum[16] ? 16'hFFFF : uncorrectable_sum[15:0];
    end
  end

  // ----------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------

  logic [2:0]  status_slice;
  logic [31:0] read_value;

  assign status_slice = 3'(address[5:2] - 4'd4);

  always_comb begin
    read_value = '0;
    if (address == ADDR_ID) begin
      read_value = ID_VALUE;
    end else if (address == ADDR_SCRATCH) begin
      read_value = scratch_next;
    end else if (address == ADDR_MAP_CLEAR) begin
      read_value = {24'd0, clear_busy_next};
    end else if (address == ADDR_CODEC_COUNT) begin
      read_value = {uncorrectable_words, corrected_words};
    end else if ((address >= ADDR_SLICE_FIRST) && (address <= ADDR_SLICE_LAST) && (address[1:0] == 2'b00)) begin
      read_value = {16'd0, map_refused[status_slice], map_sets[status_slice]};
    end
  end

  // The codec takes the answer exactly one cycle after cfg_valid, so the
  // register loads every cycle.
  always_ff @(posedge clk) begin
    cfg_rdata <= read_value;
  end

endmodule
