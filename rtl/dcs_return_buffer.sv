// ----------------------------------------------------------------------
// dcs_return_buffer.sv
// Response queue and L2 response register
// ----------------------------------------------------------------------

module dcs_return_buffer
  import dcs_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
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
  input  logic                            side_tracked,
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
  output logic                            pending_beat,
  output logic [ENTRY_W-1:0]              pending_entry,
  output logic                            pending_side,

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
    logic               sector;
    logic [3:0]         status;
    logic [TAG_W-1:0]   tag;
  } slot_meta_t;

  logic [SLOT_W-1:0]  head;
  logic [SLOT_W-1:0]  tail;
  logic [SLOT_W:0]    queued;
  logic [SLOT_W:0]    reserved;
  logic               r4_valid;

  logic               r4_free;
  logic               queue_empty;
  logic               drain_load;
  logic               bypass_load;
  logic               side_load;
  logic               r4_load;
  logic               enqueue;

  // ----------------------------------------------------------------------
  // R4 load decision
  // ----------------------------------------------------------------------

  // The head is always at a bank output or held, so a queued response
  // loads R4 in every cycle in which R4 is free.
  assign r4_free     = ~r4_valid | l2_rsp_ready;
  assign queue_empty = queued == '0;
  assign drain_load  = ~queue_empty & r4_free;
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
  logic [SLOT_W-1:0] head_second;
  logic [SLOT_W-1:0] tail_after;
  logic [SLOT_W:0]   queued_with_beat;

  assign head_after       = head + SLOT_W'(1);
  assign head_second      = head + SLOT_W'(2);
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
  // Banks and hold registers
  // ----------------------------------------------------------------------

  // Slot i sits in bank i mod 2. Each bank keeps its one of the head and
  // head+1 at its output or in its hold register, and a bank that takes no
  // arriving beat reads its next slot (head+2 in the head's bank, head+1 in
  // the other). A cycle without an arrival fetches both, so the drain never
  // waits for a bank. Reads, addresses and hold selects follow beat_valid,
  // not the write itself, which keeps l2_rsp_ready to the bank enables.
  logic [1:0]               head_bank;
  logic [1:0]               bank_busy;
  logic [1:0]               bank_write;
  logic [1:0]               bank_read;
  logic [1:0][SLOT_W-1:0]   read_slot;
  logic [1:0][SLOT_W-2:0]   bank_addr;
  logic [1:0]               fetched;
  logic [1:0]               held;
  logic [1:0]               arrival_near;
  logic [1:0]               hold_load;
  logic [1:0][DATA_W-1:0]   hold_data;
  logic                     queued_two;
  logic                     queued_three;
  logic                     queued_near;

  assign queued_two   = queued > (SLOT_W+1)'(1);
  assign queued_three = queued > (SLOT_W+1)'(2);
  assign queued_near  = ~queued_two;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic              hold_clk;
    logic [DATA_W-1:0] hold;

    assign head_bank[b]    = head[0] == 1'(b);
    assign bank_busy[b]    = beat_valid & (tail[0] == 1'(b));
    assign bank_write[b]   = bank_busy[b] & enqueue;
    assign read_slot[b]    = head_bank[b] ? head_second : head_after;
    assign bank_read[b]    = ~bank_busy[b] & (head_bank[b] ? queued_three : (queued_two & ~held[b] & ~fetched[b]));
    assign bank_addr[b]    = bank_busy[b] ? tail[SLOT_W-1:1] : read_slot[b][SLOT_W-1:1];
    assign arrival_near[b] = bank_busy[b] & queued_near;
    assign hold_load[b]    = ~held[b] & (fetched[b] | arrival_near[b]);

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

    // The head's bank moves on to head+2 when R4 takes the head, so its
    // read of head+2 counts only then and its hold register empties.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fetched[b] <= 1'b0;
        held[b]    <= 1'b0;
      end else begin
        fetched[b] <= bank_read[b] & (~head_bank[b] | drain_load);
        held[b]    <= ~(head_bank[b] & drain_load) & (held[b] | fetched[b] | (arrival_near[b] & enqueue));
      end
    end

    dcs_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (hold_load[b]),
      .test_enable (scan_en),
      .gclk        (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold <= fetched[b] ? bank_rdata[b] : beat_data;
    end

    assign hold_data[b] = hold;
  end

  // ----------------------------------------------------------------------
  // Slot metadata
  // ----------------------------------------------------------------------

  // The tail slot is written for every stage 3 beat. A bypassed beat leaves
  // the tail where it is, so its copy is overwritten by the next arrival,
  // and the slot enables stay clear of l2_rsp_ready.
  slot_meta_t         slot_meta  [RB_DEPTH];
  logic [ENTRY_W-1:0] slot_entry [RB_DEPTH];
  slot_meta_t         beat_meta;
  slot_meta_t         head_meta;

  assign beat_meta = {beat_sector, beat_status, beat_tag};

  // The slots load by enable, not behind clock gates. Placement groups
  // the slot flip-flops by bit, next to the read multiplexer, so the
  // flip-flops of one slot spread over the whole buffer, and 128 gated
  // trees over it overflowed global routing there.
  for (genvar k = 0; k < RB_DEPTH; k++) begin : g_slot
    slot_meta_t         meta;
    logic [ENTRY_W-1:0] entry;

    always_ff @(posedge clk) begin
      if (beat_valid & (tail == SLOT_W'(k))) begin
        meta  <= beat_meta;
        entry <= beat_entry;
      end
    end

    assign slot_meta[k]  = meta;
    assign slot_entry[k] = entry;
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
  // Head entry and identifier
  // ----------------------------------------------------------------------

  // The head's entry and identifier, and the entry of the slot after it,
  // are held in registers, so R4 takes the identifier from a flip-flop and
  // the tracker's lookup is out of the head select path. The lookup is
  // made in the cycle before a slot becomes the head, from the arriving
  // beat or from second_entry. It stays valid because an entry retires
  // only after its last response has loaded R4. The registers are
  // meaningless while the queue is too short to fill them.
  logic [ENTRY_W-1:0] head_entry;
  logic [ID_W-1:0]    head_id;
  logic [ENTRY_W-1:0] second_entry;
  logic [ENTRY_W-1:0] third_entry;
  logic               head_update;

  // entry of slot head+2
  always_comb begin
    third_entry = '0;
    for (int k = 0; k < RB_DEPTH; k++) begin
      third_entry = third_entry | (slot_entry[(k + 2) % RB_DEPTH] & {ENTRY_W{head_select[k]}});
    end
  end

  assign head_update = queue_empty | r4_free;
  assign id_entry    = queued_two ? second_entry : beat_entry;

  always_ff @(posedge clk) begin
    if (head_update) begin
      head_entry <= id_entry;
      head_id    <= id_value;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_load) begin
      second_entry <= queued_three ? third_entry : beat_entry;
    end else if (~queued_two) begin
      second_entry <= beat_entry;
    end
  end

  assign loaded_entry = queue_empty ? beat_entry : head_entry;

  // ----------------------------------------------------------------------
  // R4, L2 response register
  // ----------------------------------------------------------------------

  logic               r4_clk;
  logic [ID_W-1:0]    r4_id;
  logic               r4_sector;
  logic [3:0]         r4_status;
  logic [TAG_W-1:0]   r4_tag;
  logic [DATA_W-1:0]  r4_data;
  logic               r4_beat;
  logic               r4_tracked;
  logic [ENTRY_W-1:0] r4_entry;
  logic [ID_W-1:0]    next_id;
  logic               next_sector;
  logic [3:0]         next_status;
  logic [TAG_W-1:0]   next_tag;
  logic [DATA_W-1:0]  next_data;

  // R4 loads a beat response exactly when one is queued or arriving, so
  // the kind of the load is known without l2_rsp_ready.
  logic next_beat;

  assign next_beat = ~queue_empty | beat_valid;

  // The head's data, one-hot from the hold registers and bank outputs
  logic [DATA_W-1:0] head_data;

  always_comb begin
    head_data = '0;
    for (int b = 0; b < 2; b++) begin
      head_data = head_data | (hold_data[b] & {DATA_W{head_bank[b] & held[b]}});
      head_data = head_data | (bank_rdata[b] & {DATA_W{head_bank[b] & ~held[b]}});
    end
  end

  always_comb begin
    if (!queue_empty) begin
      next_id     = head_id;
      next_sector = head_meta.sector;
      next_status = head_meta.status;
      next_tag    = head_meta.tag;
      next_data   = head_data;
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
      r4_id      <= '0;
      r4_sector  <= 1'b0;
      r4_status  <= '0;
      r4_tag     <= '0;
      r4_beat    <= 1'b0;
      r4_tracked <= 1'b0;
    end else begin
      r4_id      <= next_id;
      r4_sector  <= next_sector;
      r4_status  <= next_status;
      r4_tag     <= next_tag;
      r4_beat    <= next_beat;
      r4_tracked <= ~next_beat & side_tracked;
    end
  end

  always_ff @(posedge r4_clk) begin
    r4_data  <= next_data;
    r4_entry <= loaded_entry;
  end

  // The tracker holds back writes that would destroy the only copy of a
  // sector until the response carrying it has left R4 for L2, so R4 tells
  // which response it holds, from flip-flops.
  assign pending_beat  = r4_valid & r4_beat;
  assign pending_entry = r4_entry;
  assign pending_side  = r4_valid & r4_tracked;

  // Response valid falls one edge before R4 is reset, so L2 never takes a
  // response at an edge that resets the buffer.
  assign l2_rsp_valid  = r4_valid & rst_n;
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
