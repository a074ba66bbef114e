// ----------------------------------------------------------------------
// dcs_return_buffer.sv
// Response queue and L2 response register
// ----------------------------------------------------------------------

module dcs_return_buffer
  import dcs_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            rst_async_n,
  input  logic                            scan_en,

  // stage 3 beat response
  input  logic                            beat_valid,
  input  logic [ENTRY_W-1:0]              beat_entry,
  input  logic                            beat_sector,
  input  logic [3:0]                      beat_status,
  input  logic [TAG_W-1:0]                beat_tag,
  input  logic [DATA_W-1:0]               beat_data,

  // side response
  input  logic                            side_valid,
  input  logic [ID_W-1:0]                 side_id,
  input  logic                            side_sector,
  input  logic [3:0]                      side_status,
  input  logic [TAG_W-1:0]                side_tag,
  input  logic [DATA_W-1:0]               side_data,
  output logic                            side_taken,

  // identifier lookup
  output logic [ENTRY_W-1:0]              id_entry,
  input  logic [ID_W-1:0]                 id_value,

  // tracker bookkeeping
  output logic                            loaded_valid,
  output logic [ENTRY_W-1:0]              loaded_entry,
  input  logic                            reserve,
  input  logic                            unreserve,
  output logic                            space,
  output logic                            empty,

  // L2 response
  output logic                            l2_rsp_valid,
  input  logic                            l2_rsp_ready,
  output logic [ID_W-1:0]                 l2_rsp_id,
  output logic                            l2_rsp_sector,
  output logic [3:0]                      l2_rsp_status,
  output logic [TAG_W-1:0]                l2_rsp_tag,
  output logic [DATA_W-1:0]               l2_rsp_data,

  // bank test ports
  input  logic [1:0]                      bank_test_en,
  input  logic [1:0]                      bank_test_ce,
  input  logic [1:0]                      bank_test_we,
  input  logic [1:0][5:0]                 bank_test_addr,
  input  logic [1:0]                      bank_test_wbit,
  output logic [1:0][DATA_W-1:0]          bank_rdata
);

  localparam int SLOT_W = $clog2(RB_DEPTH);

  typedef struct packed {
    logic [ENTRY_W-1:0] entry;
    logic               sector;
    logic [3:0]         status;
    logic [TAG_W-1:0]   tag;
  } slot_meta_t;

  logic [SLOT_W-1:0]  head;
  logic [SLOT_W-1:0]  tail;
  logic [SLOT_W:0]    queued;
  logic [SLOT_W:0]    reserved;
  logic               read_valid;
  logic               r4_valid;

  logic               r4_free;
  logic               queue_empty;
  logic               drain_load;
  logic               bypass_load;
  logic               side_load;
  logic               r4_load;
  logic               enqueue;
  logic [SLOT_W-1:0]  read_slot;
  logic               read_ready;
  logic               read_issue;

  // ----------------------------------------------------------------------
  // R4 load decision
  // ----------------------------------------------------------------------

  // A pending drain read means the queue holds a beat, so only the drain
  // may load R4 in that cycle.
  assign r4_free     = ~r4_valid | l2_rsp_ready;
  assign queue_empty = queued == '0;
  assign drain_load  = read_valid & r4_free;
  assign bypass_load = queue_empty & beat_valid & r4_free;
  assign side_load   = queue_empty & ~beat_valid & side_valid & r4_free;
  assign r4_load     = drain_load | bypass_load | side_load;
  assign enqueue     = beat_valid & ~bypass_load;

  assign side_taken   = side_load;
  assign loaded_valid = drain_load | bypass_load;

  // ----------------------------------------------------------------------
  // Queue pointers
  // ----------------------------------------------------------------------

  // Sums are formed from early signals and the loads, which depend on
  // l2_rsp_ready, only select among them.
  logic [SLOT_W-1:0] head_after;
  logic [SLOT_W-1:0] tail_after;
  logic [SLOT_W:0]   queued_with_beat;

  assign head_after       = head + SLOT_W'(1);
  assign tail_after       = tail + SLOT_W'(1);
  assign queued_with_beat = queued + (SLOT_W+1)'(beat_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head   <= '0;
      tail   <= '0;
      queued <= '0;
    end else begin
      if (drain_load) begin
        head <= head_after;
      end
      if (enqueue) begin
        tail <= tail_after;
      end
      if (drain_load) begin
        queued <= queued_with_beat - (SLOT_W+1)'(1);
      end else if (bypass_load) begin
        queued <= '0;
      end else begin
        queued <= queued_with_beat;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Drain read
  // ----------------------------------------------------------------------

  // While the head slot's data is at the macro output, the next slot is
  // read on the guess that R4 takes the head. After a stall that read is
  // dropped and the head is read again, which keeps l2_rsp_ready away from
  // the macro address. A drain read that meets an arriving beat in its bank
  // skips the cycle, and the next arrival goes to the other bank.
  assign read_slot  = read_valid ? head_after : head;
  assign read_ready = read_valid ? (queued > (SLOT_W+1)'(1)) : !queue_empty;
  assign read_issue = read_ready & ~(beat_valid & (tail[0] == read_slot[0]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_issue & (~read_valid | drain_load);
    end
  end

  // ----------------------------------------------------------------------
  // Banks
  // ----------------------------------------------------------------------

  logic [1:0]             bank_write;
  logic [1:0]             bank_read;
  logic [1:0][SLOT_W-2:0] bank_addr;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_write[b] = enqueue & (tail[0] == 1'(b));
    assign bank_read[b]  = read_issue & (read_slot[0] == 1'(b));
    assign bank_addr[b]  = (beat_valid & (tail[0] == 1'(b))) ? tail[SLOT_W-1:1] : read_slot[SLOT_W-1:1];

    dcs_sram_64x256 u_bank (
      .clk       (clk),
      .ce        (bank_write[b] | bank_read[b]),
      .we        (bank_write[b]),
      .addr      (bank_addr[b]),
      .wdata     (beat_data),
      .rdata     (bank_rdata[b]),
      .test_en   (bank_test_en[b]),
      .test_ce   (bank_test_ce[b]),
      .test_we   (bank_test_we[b]),
      .test_addr (bank_test_addr[b]),
      .test_wbit (bank_test_wbit[b])
    );
  end

  // ----------------------------------------------------------------------
  // Slot metadata
  // ----------------------------------------------------------------------

  // The tail slot is written for every stage 3 beat. A bypassed beat leaves
  // the tail where it is, so its copy is overwritten by the next arrival,
  // and the slot enables stay clear of l2_rsp_ready.
  slot_meta_t slot_meta [RB_DEPTH];
  slot_meta_t beat_meta;
  slot_meta_t head_meta;

  assign beat_meta = {beat_entry, beat_sector, beat_status, beat_tag};

  for (genvar k = 0; k < RB_DEPTH; k++) begin : g_slot
    logic       slot_clk;
    slot_meta_t meta;

    dcs_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_valid & (tail == SLOT_W'(k))),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      meta <= beat_meta;
    end

    assign slot_meta[k] = meta;
  end

  // A one-hot copy of the head pointer selects the head slot, because a
  // binary select would fan out to every slot flip-flop.
  logic                head_clk;
  logic [RB_DEPTH-1:0] head_select;

  dcs_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (drain_load | ~rst_n),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      head_select <= RB_DEPTH'(1);
    end else begin
      head_select <= {head_select[RB_DEPTH-2:0], head_select[RB_DEPTH-1]};
    end
  end

  always_comb begin
    head_meta = '0;
    for (int k = 0; k < RB_DEPTH; k++) begin
      head_meta = head_meta | (slot_meta[k] & {$bits(slot_meta_t){head_select[k]}});
    end
  end

  // ----------------------------------------------------------------------
  // Identifier lookup
  // ----------------------------------------------------------------------

  assign id_entry     = read_valid ? head_meta.entry : beat_entry;
  assign loaded_entry = id_entry;

  // ----------------------------------------------------------------------
  // R4, L2 response register
  // ----------------------------------------------------------------------

  logic               r4_clk;
  logic [ID_W-1:0]    r4_id;
  logic               r4_sector;
  logic [3:0]         r4_status;
  logic [TAG_W-1:0]   r4_tag;
  logic [DATA_W-1:0]  r4_data;
  logic [ID_W-1:0]    next_id;
  logic               next_sector;
  logic [3:0]         next_status;
  logic [TAG_W-1:0]   next_tag;
  logic [DATA_W-1:0]  next_data;

  always_comb begin
    if (read_valid) begin
      next_id     = id_value;
      next_sector = head_meta.sector;
      next_status = head_meta.status;
      next_tag    = head_meta.tag;
      next_data   = bank_rdata[head[0]];
    end else if (beat_valid) begin
      next_id     = id_value;
      next_sector = beat_sector;
      next_status = beat_status;
      next_tag    = beat_tag;
      next_data   = beat_data;
    end else begin
      next_id     = side_id;
      next_sector = side_sector;
      next_status = side_status;
      next_tag    = side_tag;
      next_data   = side_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r4_valid <= 1'b0;
    end else begin
      r4_valid <= r4_load | (r4_valid & ~l2_rsp_ready);
    end
  end

  dcs_clock_gate u_r4_gate (
    .clk         (clk),
    .enable      (r4_load | ~rst_n),
    .test_enable (scan_en),
    .gclk        (r4_clk)
  );

  // Only the fields that qualify the response are reset.
  always_ff @(posedge r4_clk) begin
    if (!rst_n) begin
      r4_id     <= '0;
      r4_sector <= 1'b0;
      r4_status <= '0;
      r4_tag    <= '0;
    end else begin
      r4_id     <= next_id;
      r4_sector <= next_sector;
      r4_status <= next_status;
      r4_tag    <= next_tag;
    end
  end

  always_ff @(posedge r4_clk) begin
    r4_data <= next_data;
  end

  // Response valid falls with the asynchronous reset assertion.
  assign l2_rsp_valid  = r4_valid & rst_async_n;
  assign l2_rsp_id     = r4_id;
  assign l2_rsp_sector = r4_sector;
  assign l2_rsp_status = r4_status;
  assign l2_rsp_tag    = r4_tag;
  assign l2_rsp_data   = r4_data;

  // ----------------------------------------------------------------------
  // Reservations
  // ----------------------------------------------------------------------

  // Counts issued reads whose beats have not left stage 3, plus queued
  // beats. Each beat is released once, by unreserve, bypass or drain.
  logic [SLOT_W:0] reserved_base;

  assign reserved_base = reserved + (SLOT_W+1)'(reserve) - (SLOT_W+1)'(unreserve);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else if (loaded_valid) begin
      reserved <= reserved_base - (SLOT_W+1)'(1);
    end else begin
      reserved <= reserved_base;
    end
  end

  assign space = reserved != (SLOT_W+1)'(RB_DEPTH);
  assign empty = queue_empty & ~r4_valid;

endmodule
