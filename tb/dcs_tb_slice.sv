// ----------------------------------------------------------------------
// dcs_tb_slice.sv
// HBM model, L2 driver and checker of one slice
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module dcs_tb_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   index,

  input  logic         hbm_cmd_valid,
  output logic         hbm_cmd_ready,
  input  logic         hbm_cmd_write,
  input  logic [24:0]  hbm_cmd_addr,
  input  logic [6:0]   hbm_cmd_tag,
  input  logic [287:0] hbm_cmd_wdata,
  output logic         hbm_rd_valid,
  output logic [6:0]   hbm_rd_tag,
  output logic [287:0] hbm_rd_data,

  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic [1:0]   l2_req_op,
  output logic [7:0]   l2_req_id,
  output logic [42:0]  l2_req_addr,
  output logic [1:0]   l2_req_sectors,
  output logic [255:0] l2_req_data,
  input  logic         l2_rsp_valid,
  output logic         l2_rsp_ready,
  input  logic [7:0]   l2_rsp_id,
  input  logic         l2_rsp_sector,
  input  logic [3:0]   l2_rsp_status,
  input  logic [18:0]  l2_rsp_tag,
  input  logic [255:0] l2_rsp_data,

  output int           errors,
  output int           map_sets,
  output int           map_refused,
  output int           codec_corrected,
  output int           codec_uncorrectable,
  output int           hit_beats,

  input  logic [127:0] phase,
  input  int           phase_request,
  output int           phase_served,
  input  logic         config_write,
  input  logic [7:0]   config_address,
  input  logic [31:0]  config_value,
  input  int           config_request,
  output int           config_served,
  output logic [31:0]  config_read,
  output logic         cut,
  output logic         reset_wanted
);

  // Kept as a module of its own, because eight copies flattened into the
  // top make the generated code too large to compile.
  /*verilator no_inline_module*/

  // ----------------------------------------------------------------------
  // Types and codes
  // ----------------------------------------------------------------------

  typedef struct packed {
    logic [7:0]   id;
    logic         sector;
    logic [3:0]   status;
    logic [18:0]  tag;
    logic [255:0] data;
    logic [1:0]   order;
  } response_t;

  typedef struct packed {
    logic [23:0]  set;
    logic         sector;
    logic [287:0] beat;
  } write_t;

  typedef struct packed {
    logic [1:0]   op;
    logic [42:0]  addr;
    logic [1:0]   mask;
    logic [40:0]  packet;
    logic [31:0]  ticket;
  } request_t;

  // Array setup is queued and done by the cycle process, in order. Each call
  // in a scenario then stays small when Verilator inlines it.
  typedef struct packed {
    logic [1:0]   kind;
    logic [23:0]  set;
    logic [18:0]  tag;
    logic         sector;
    logic         line_valid;
    logic [1:0]   valid;
    logic [1:0]   dirty;
    logic [8:0]   position;
  } setup_t;

  // fallback map entry, as the reference model holds it
  typedef struct packed {
    logic         line_valid;
    logic [1:0]   valid;
    logic [1:0]   dirty;
    logic [1:0]   poison;
    logic [18:0]  tag;
  } map_entry_t;

  typedef struct packed {
    logic [7:0]   id;
    logic [42:0]  addr;
    logic [1:0]   mask;
  } judged_t;

  localparam logic [1:0] SETUP_LINE     = 2'd0;
  localparam logic [1:0] SETUP_FLIP     = 2'd1;
  localparam logic [1:0] SETUP_FLIP_TWO = 2'd2;

  typedef struct packed {
    longint       due;
    logic [6:0]   tag;
    logic [287:0] data;
    logic [7:0]   id;
    logic         sector;
    logic [1:0]   kind;
    logic [31:0]  epoch;
  } return_t;

  localparam logic [1:0] OP_READ   = 2'd0;
  localparam logic [1:0] OP_WRITE  = 2'd1;
  localparam logic [1:0] OP_FILL   = 2'd2;
  localparam logic [1:0] OP_CONFIG = 2'd3;

  localparam logic [2:0] ST_HIT    = 3'd0;
  localparam logic [2:0] ST_MISS   = 3'd1;
  localparam logic [2:0] ST_VICTIM = 3'd2;
  localparam logic [2:0] ST_DONE   = 3'd3;
  localparam logic [2:0] ST_POISON = 3'd4;
  localparam logic [2:0] ST_CONFIG = 3'd5;

  localparam logic [1:0] ORDER_BEAT   = 2'd0;
  localparam logic [1:0] ORDER_REREAD = 2'd1;
  localparam logic [1:0] ORDER_SIDE   = 2'd2;

  // kinds of HBM read
  localparam logic [1:0] READ_FIRST    = 2'd0;
  localparam logic [1:0] READ_SECOND   = 2'd1;
  localparam logic [1:0] READ_FALLBACK = 2'd2;
  localparam logic [1:0] READ_STALE    = 2'd3;

  localparam int HBM_LATENCY = 96;
  localparam int QUIET       = 256;

  // ----------------------------------------------------------------------
  // Reference model
  // ----------------------------------------------------------------------

  dcs_ref u_ref ();

  // ----------------------------------------------------------------------
  // State
  // ----------------------------------------------------------------------

  longint       cycle;
  logic [63:0]  rng;
  logic         seeded;
  logic         reset_seen;
  logic         in_reset;
  logic         held;
  logic         sync_first;
  logic         sync_second;
  logic         drop_on_reset;
  int           unsure_sets;
  longint       quiet_end;
  longint       release_cycle;
  longint       first_ready_cycle;
  longint       first_accept_cycle;
  logic [31:0]  epoch;

  // HBM model
  logic [287:0] memory [logic [24:0]];
  int           read_latency;
  return_t      returns [$];
  return_t      driven;
  logic         tag_busy [128];
  int           cmd_mode;
  longint       stale_end;
  int           stale_beats;
  int           corrupt_read;
  int           reads_seen;

  // L2 request driver
  setup_t       setups [$];
  request_t     requests [$];
  request_t     current;
  logic [255:0] current_data [2];
  logic         second_transfer;
  logic         id_busy [256];
  logic [7:0]   next_id;
  logic [31:0]  next_ticket;
  logic         stuck;
  int           accepted;
  int           answered;
  int           timed;

  // live requests by identifier
  logic         live [256];
  logic [1:0]   live_op [256];
  logic [23:0]  live_set [256];
  logic [18:0]  live_tag [256];
  logic [1:0]   live_mask [256];
  logic [1:0]   want_first [256];
  logic [1:0]   want_second [256];
  logic [1:0]   want_fallback [256];
  int           want_responses [256];
  logic [31:0]  live_ticket [256];
  longint       live_since [256];
  logic [11:0]  first_key [256][2];
  logic         first_key_valid [256][2];
  logic [11:0]  second_key [256][2];
  logic         second_key_valid [256][2];
  write_t       want_writes [256][$];
  logic [7:0]   live_order [$];
  int           done_writes_owed;
  logic [5:0]   read_entry [256];

  // expected responses by {id, sector, kind}
  logic         expect_valid [4096];
  logic [18:0]  expect_tag [4096];
  logic [255:0] expect_data [4096];
  logic         expect_corrected [4096];
  logic [1:0]   expect_order [4096];
  longint       expect_beat [4096];
  logic         expect_timed [4096];
  int           expect_gaps [4096];
  logic [11:0]  beat_queue [$];
  int           reread_arrived;

  // configuration results by ticket
  logic [31:0]  config_result [logic [31:0]];
  logic         config_lost [logic [31:0]];

  // L2 response pacing
  int           rsp_mode;
  int           rsp_run;
  int           rsp_pulses;
  logic         rsp_stalled;
  logic         last_pending;
  logic [287:0] last_fields;

  // throughput window
  longint       count_from;
  longint       count_to;

  // latency after an L2 stall
  int           latency_state;
  int           latency_queued;
  int           latency_gaps;
  logic         beat_now;
  logic         beat_needed [8];
  int           strict_checked;
  int           late_checked;

  // sets entered by each live request, and the map entry met by each
  logic         live_entered [256];
  logic         live_mapped [256];
  map_entry_t   live_prior [256];

  // writes acknowledged by DONE that a reset cut short
  logic         done_seen [256];
  write_t       acked_writes [$];
  logic         write_waiting;
  logic         waiting_at_reset;

  // reset sweeps: the request watched, its cut and the READs judged after it
  longint       cut_at;
  longint       ready_low_from;
  logic [23:0]  watch_set;
  logic         watch_armed;
  logic [7:0]   watch_id;
  longint       watch_accept;
  longint       watch_first_write;
  longint       watch_done;
  logic [23:0]  judge_set;
  logic         judging;
  logic         judged [256];
  response_t    observed [$];
  judged_t      judged_reads [$];

  // directed cases: responses and transfer cycles recorded for their checks
  typedef struct packed {
    logic [23:0]  set;
    logic [1:0]   op;
    logic [18:0]  asked;
    logic         sector;
    logic [2:0]   status;
    logic [18:0]  tag;
    logic [255:0] data;
  } seen_t;

  logic         seeing;
  seen_t        seen [$];
  logic         timing;
  longint       transfer_at [$];
  longint       hbm_read_at [$];
  longint       reset_at;
  logic [3:0]   reset_rsp_status;
  logic [7:0]   reset_rsp_id;
  logic         reset_rsp_valid;

  // requests behind live entries: the entry watched, its WRITE and the READ
  // that follows it, with the cycles of their checks
  localparam int BEHIND = 3;

  logic         behind_on;
  logic [5:0]   behind_entry     [BEHIND];
  logic         behind_seen      [BEHIND];
  logic [23:0]  behind_set       [BEHIND];
  logic [7:0]   behind_write     [BEHIND];
  logic         behind_known     [BEHIND];
  logic [7:0]   behind_read      [BEHIND];
  longint       behind_accept_at [BEHIND];
  longint       behind_done_at   [BEHIND];
  longint       behind_read_at   [BEHIND];

  // ----------------------------------------------------------------------
  // Start values
  // ----------------------------------------------------------------------

  initial begin
    hbm_cmd_ready   = 1'b0;
    hbm_rd_valid    = 1'b0;
    hbm_rd_tag      = '0;
    hbm_rd_data     = '0;
    l2_req_valid    = 1'b0;
    l2_req_op       = '0;
    l2_req_id       = '0;
    l2_req_addr     = '0;
    l2_req_sectors  = '0;
    l2_req_data     = '0;
    l2_rsp_ready    = 1'b0;
    errors          = 0;
    map_sets        = 0;
    map_refused     = 0;
    codec_corrected = 0;
    codec_uncorrectable = 0;
    hit_beats       = 0;
    cycle           = 0;
    rng             = 64'h0;
    seeded          = 1'b0;
    reset_seen      = 1'b0;
    in_reset        = 1'b0;
    held            = 1'b0;
    sync_first      = 1'b1;
    sync_second     = 1'b1;
    drop_on_reset   = 1'b0;
    unsure_sets     = 0;
    quiet_end       = 0;
    release_cycle   = 0;
    first_ready_cycle  = -1;
    first_accept_cycle = -1;
    epoch           = 0;
    driven          = '0;
    cmd_mode        = 0;
    read_latency    = HBM_LATENCY;
    stale_end       = 0;
    stale_beats     = 0;
    reads_seen      = 0;
    current         = '0;
    second_transfer = 1'b0;
    next_id         = 8'd0;
    next_ticket     = 32'd1;
    stuck           = 1'b0;
    accepted        = 0;
    answered        = 0;
    timed           = 0;
    reread_arrived  = 0;
    rsp_mode        = 0;
    rsp_run         = 0;
    rsp_pulses      = 0;
    rsp_stalled     = 1'b0;
    last_pending    = 1'b0;
    last_fields     = '0;
    count_from      = -1;
    count_to        = -1;
    latency_state   = 0;
    latency_queued  = 0;
    latency_gaps    = 0;
    beat_now        = 1'b0;
    strict_checked  = 0;
    late_checked    = 0;
    cut             = 1'b0;
    reset_wanted    = 1'b0;
    cut_at          = -1;
    ready_low_from  = -1;
    watch_set       = '0;
    watch_armed     = 1'b0;
    watch_id        = '0;
    watch_accept    = -1;
    watch_first_write = -1;
    watch_done      = -1;
    judge_set       = '0;
    judging         = 1'b0;
    write_waiting   = 1'b0;
    waiting_at_reset = 1'b0;
    seeing          = 1'b0;
    timing          = 1'b0;
    reset_at        = -1;
    reset_rsp_valid = 1'b0;
    reset_rsp_status = '0;
    reset_rsp_id    = '0;
    behind_on       = 1'b0;
    for (int i = 0; i < 8; i++)
      beat_needed[i] = 1'b0;
    if (!$value$plusargs("corrupt_read=%d", corrupt_read))
      corrupt_read = -1;
    for (int i = 0; i < 128; i++)
      tag_busy[i] = 1'b0;
    for (int i = 0; i < 256; i++) begin
      id_busy[i]   = 1'b0;
      live[i]      = 1'b0;
      done_seen[i] = 1'b0;
      judged[i]    = 1'b0;
      first_key_valid[i][0]  = 1'b0;
      first_key_valid[i][1]  = 1'b0;
      second_key_valid[i][0] = 1'b0;
      second_key_valid[i][1] = 1'b0;
    end
    for (int i = 0; i < 4096; i++) begin
      expect_valid[i]  = 1'b0;
      expect_timed[i]  = 1'b0;
      expect_gaps[i]   = -1;
    end
  end

  // ----------------------------------------------------------------------
  // Output timing
  // ----------------------------------------------------------------------

  // The valid and ready outputs may change only just after a rising edge
  // of clk, in reset as in operation.
  realtime      rise_time;

  initial
    rise_time = -1.0;

  always @(posedge clk)
    rise_time = $realtime;

  function automatic void off_edge(input string name);
    if (reset_seen && $realtime != rise_time)
      fail($sformatf("%s changed at %0.3f ns, %0.3f ns after the last rising edge of clk", name, $realtime,
                     $realtime - rise_time));
  endfunction

  always @(hbm_cmd_valid)
    off_edge("hbm_cmd_valid");

  always @(l2_req_ready)
    off_edge("l2_req_ready");

  always @(l2_rsp_valid)
    off_edge("l2_rsp_valid");

  // ----------------------------------------------------------------------
  // Utilities
  // ----------------------------------------------------------------------

  function automatic void fail(input string message);
    errors++;
    if (errors <= 8 || errors <= 40 && $test$plusargs("keep_going"))
      $display("ERROR slice %0d cycle %0d: %s", index, cycle, message);
  endfunction

  function automatic void seed_random();
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = {32'(seed), 32'h9E37_79B9} ^ {32'h5851_F42D, 29'd0, index} ^ 64'h1234_5678_0000_0001;
    if (rng == 0)
      rng = 64'd1;
    for (int i = 0; i < 8; i++)
      void'(random32());
    junk  ^= 64'(index) << 40;
    seeded = 1'b1;
  endfunction

  // xorshift64, so runs repeat in every simulator
  function automatic logic [31:0] random32();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng[63:32] ^ rng[31:0];
  endfunction

  // Junk for the read return lines while hbm_rd_valid is low. It has a
  // generator of its own, so the scenarios draw the same numbers with or
  // without it.
  logic [63:0]  junk;
  logic         junk_lines;

  initial begin
    junk       = 64'h2545_F491_4F6C_DD1D;
    junk_lines = 1'b1;
  end

  function automatic logic [31:0] junk32();
    junk ^= junk << 13;
    junk ^= junk >> 7;
    junk ^= junk << 17;
    return junk[63:32] ^ junk[31:0];
  endfunction

  function automatic logic [287:0] junk288();
    logic [287:0] value;
    for (int i = 0; i < 9; i++)
      value[32*i +: 32] = junk32();
    return value;
  endfunction

  function automatic int below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic logic [255:0] random256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = random32();
    return value;
  endfunction

  function automatic logic [18:0] random_tag();
    return 19'(random32());
  endfunction

  function automatic logic [11:0] key_of(input logic [7:0] id, input logic sector, input logic [2:0] kind);
    return {id, sector, kind};
  endfunction

  function automatic string describe(input logic [11:0] key);
    return $sformatf("id %0d sector %0d status %0d", key[11:4], key[3], key[2:0]);
  endfunction

  function automatic string fields_of(input logic [287:0] beat);
    return $sformatf("check %03h dirty %0d valid %0d line %0d tag %05h data %064h",
                     beat[287:278], beat[277], beat[276], beat[275], beat[274:256], beat[255:0]);
  endfunction

  // ----------------------------------------------------------------------
  // Array access for stimulus
  // ----------------------------------------------------------------------

  function automatic logic [287:0] peek(input logic [23:0] set, input logic sector);
    if (memory.exists({set, sector}))
      return memory[{set, sector}];
    return '0;
  endfunction

  function automatic void poke(input logic [23:0] set, input logic sector, input logic [287:0] beat);
    memory[{set, sector}] = beat;
    u_ref.store(set, sector, beat);
  endfunction

  function automatic void invert(input logic [23:0] set, input logic sector, input int position);
    logic [287:0] beat;
    beat = peek(set, sector);
    beat[position] = ~beat[position];
    poke(set, sector, beat);
  endfunction

  function automatic void setup(input setup_t item);
    int first;
    case (item.kind)
      SETUP_LINE: begin
        for (int s = 0; s < 2; s++)
          poke(item.set, 1'(s), u_ref.normal_beat(random256(), item.tag, item.line_valid, item.valid[s], item.dirty[s]));
      end
      SETUP_FLIP: begin
        invert(item.set, item.sector, int'(item.position));
      end
      default: begin
        // two bit errors in one beat, so it decodes as a double error
        first = below(288);
        invert(item.set, item.sector, first);
        invert(item.set, item.sector, (first + 1 + below(287)) % 288);
      end
    endcase
  endfunction

  function automatic void preload(input logic [23:0] set, input logic [18:0] tag, input logic line_valid,
                                  input logic [1:0] valid, input logic [1:0] dirty);
    setup_t item;
    item            = '0;
    item.kind       = SETUP_LINE;
    item.set        = set;
    item.tag        = tag;
    item.line_valid = line_valid;
    item.valid      = valid;
    item.dirty      = dirty;
    setups.push_back(item);
  endfunction

  function automatic void flip(input logic [23:0] set, input logic sector, input int position);
    setup_t item;
    item          = '0;
    item.kind     = SETUP_FLIP;
    item.set      = set;
    item.sector   = sector;
    item.position = 9'(position);
    setups.push_back(item);
  endfunction

  function automatic void flip_two(input logic [23:0] set, input logic sector);
    setup_t item;
    item        = '0;
    item.kind   = SETUP_FLIP_TWO;
    item.set    = set;
    item.sector = sector;
    setups.push_back(item);
  endfunction

  // ----------------------------------------------------------------------
  // Request queue
  // ----------------------------------------------------------------------

  function automatic void issue(input logic [1:0] op, input logic [23:0] set, input logic [18:0] tag,
                                input logic [1:0] mask);
    request_t item;
    item.op     = op;
    item.addr   = {tag, set};
    item.mask   = mask;
    item.packet = '0;
    item.ticket = 0;
    requests.push_back(item);
  endfunction

  function automatic logic [31:0] issue_config(input logic write, input logic [7:0] address, input logic [31:0] value);
    request_t item;
    item.op     = OP_CONFIG;
    item.addr   = '0;
    item.mask   = 2'b01;
    item.packet = {write, address, value};
    item.ticket = next_ticket;
    next_ticket++;
    requests.push_back(item);
    return item.ticket;
  endfunction

  task automatic config_access(input logic write, input logic [7:0] address, input logic [31:0] value,
                               output logic [31:0] result);
    logic [31:0] ticket;
    longint      limit;
    ticket = issue_config(write, address, value);
    limit  = cycle + 20000;
    while (!config_result.exists(ticket) && !config_lost.exists(ticket) && cycle < limit)
      @(posedge clk);
    if (config_result.exists(ticket)) begin
      result = config_result[ticket];
      config_result.delete(ticket);
    end else begin
      if (!config_lost.exists(ticket))
        fail($sformatf("time-out: no CONFIG response to address %02h", address));
      result = 32'hDEAD_DEAD;
    end
  endtask

  function automatic logic idle();
    return setups.size() == 0 && requests.size() == 0 && !l2_req_valid && live_order.size() == 0;
  endfunction

  task automatic wait_idle(input int limit);
    longint deadline;
    deadline = cycle + limit;
    while (!idle() && cycle < deadline)
      @(posedge clk);
    if (!idle())
      stuck = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  function automatic void show_live(input logic [7:0] id);
    $display("  oldest: id %0d op %0d set %06h tag %05h mask %0b since %0d, reads owed %0b/%0b/%0b, writes owed %0d, responses owed %0d",
             id, live_op[id], live_set[id], live_tag[id], live_mask[id], live_since[id], want_first[id],
             want_second[id], want_fallback[id], want_writes[id].size(), want_responses[id]);
    for (int s = 0; s < 2; s++)
      for (int k = 0; k < 8; k++)
        if (expect_valid[key_of(id, 1'(s), 3'(k))])
          $display("  owed: %s", describe(key_of(id, 1'(s), 3'(k))));
  endfunction

  // ----------------------------------------------------------------------
  // Acceptance of a request
  // ----------------------------------------------------------------------

  function automatic void expect_response(input logic [11:0] key, input logic [18:0] tag, input logic [255:0] data,
                                          input logic corrected, input logic [1:0] order);
    if (expect_valid[key])
      fail($sformatf("bench: two responses expected for %s", describe(key)));
    expect_valid[key]     = 1'b1;
    expect_tag[key]       = tag;
    expect_data[key]      = data;
    expect_corrected[key] = corrected;
    expect_order[key]     = order;
    expect_beat[key]      = -1;
    expect_timed[key]     = 1'b0;
    expect_gaps[key]      = -1;
  endfunction

  function automatic void accept(input request_t item, input logic [7:0] id);
    response_t answer;
    write_t    written;
    logic [11:0] key;

    accepted++;
    live[id]           = 1'b1;
    live_op[id]        = item.op;
    live_set[id]       = item.addr[23:0];
    live_tag[id]       = item.addr[42:24];
    live_mask[id]      = item.mask;
    live_ticket[id]    = item.ticket;
    live_since[id]     = cycle;
    want_first[id]     = 2'b00;
    want_second[id]    = 2'b00;
    want_fallback[id]  = 2'b00;
    want_writes[id].delete();
    for (int s = 0; s < 2; s++) begin
      first_key_valid[id][s]  = 1'b0;
      second_key_valid[id][s] = 1'b0;
    end
    live_order.push_back(id);
    done_seen[id] = 1'b0;
    judged[id]    = 1'b0;
    if (behind_on)
      behind_accept(item, id);

    if (watch_armed && item.op != OP_CONFIG && item.addr[23:0] == watch_set) begin
      watch_armed  = 1'b0;
      watch_id     = id;
      watch_accept = cycle;
    end

    // The map of a set cut by a reset is judged from the answers, so these
    // READs are recorded and left out of the model
    if (judging && item.op == OP_READ && item.addr[23:0] == judge_set) begin
      judged[id]         = 1'b1;
      live_entered[id]   = 1'b0;
      want_fallback[id]  = item.mask;
      want_responses[id] = item.mask == 2'b11 ? 2 : 1;
      judged_reads.push_back({id, item.addr, item.mask});
      return;
    end

    if (item.op == OP_CONFIG) begin
      want_responses[id] = 1;
      expect_response(key_of(id, 1'b0, ST_CONFIG), '0, '0, 1'b0, ORDER_SIDE);
      return;
    end

    live_mapped[id]  = u_ref.in_map(item.addr[23:0]);
    live_prior[id]   = u_ref.entry_of(item.addr[23:0]);
    live_entered[id] = !u_ref.in_map(item.addr[23:0]);
    u_ref.request(item.op, id, item.addr, item.mask, current_data[0], current_data[1]);
    live_entered[id] &= u_ref.in_map(item.addr[23:0]);
    want_first[id]     = u_ref.reads_first;
    want_second[id]    = u_ref.reads_second;
    want_fallback[id]  = u_ref.reads_fallback;
    want_responses[id] = u_ref.responses.size();
    foreach (u_ref.responses[i]) begin
      answer = u_ref.responses[i];
      key    = key_of(id, answer.sector, answer.status[2:0]);
      expect_response(key, answer.tag, answer.data, answer.status[3], answer.order);
      if (answer.order == ORDER_BEAT) begin
        first_key[id][answer.sector]       = key;
        first_key_valid[id][answer.sector] = 1'b1;
      end else if (answer.order == ORDER_REREAD) begin
        second_key[id][answer.sector]       = key;
        second_key_valid[id][answer.sector] = 1'b1;
      end
    end
    foreach (u_ref.writes[i]) begin
      written = u_ref.writes[i];
      want_writes[id].push_back(written);
    end
  endfunction

  function automatic void retire_if_done(input logic [7:0] id);
    if (!live[id])
      return;
    if (want_responses[id] != 0 || want_writes[id].size() != 0)
      return;
    if (!judged[id] && (want_first[id] != 0 || want_second[id] != 0 || want_fallback[id] != 0))
      return;
    live[id]    = 1'b0;
    id_busy[id] = 1'b0;
    foreach (live_order[i]) begin
      if (live_order[i] == id) begin
        live_order.delete(i);
        break;
      end
    end
  endfunction

  // A reset loses the request; the array keeps the writes that were issued.
  // A set that the request entered in the map may or may not be there. A
  // WRITE or FILL whose DONE has gone out is not lost: its writes must still
  // reach HBM, so the model keeps them. A fallback WRITE or FILL that still
  // owed a VICTIM or POISON has not touched the map, so the set keeps the
  // entry that the request met, and a set is not entered while a VICTIM of
  // its request is owed.
  function automatic void lose(input logic [7:0] id);
    logic owed;
    logic victim_owed;
    owed        = 1'b0;
    victim_owed = 1'b0;
    for (int s = 0; s < 2; s++) begin
      owed        |= expect_valid[key_of(id, 1'(s), ST_VICTIM)] || expect_valid[key_of(id, 1'(s), ST_POISON)];
      victim_owed |= expect_valid[key_of(id, 1'(s), ST_VICTIM)];
    end
    if (live_op[id] != OP_CONFIG && live_entered[id]) begin
      if (victim_owed)
        u_ref.forget(live_set[id]);
      else
        unsure_sets++;
    end
    for (int s = 0; s < 2; s++)
      for (int k = 0; k < 8; k++)
        expect_valid[key_of(id, 1'(s), 3'(k))] = 1'b0;
    if (live_op[id] == OP_CONFIG) begin
      config_lost[live_ticket[id]] = 1'b1;
    end else if (live_op[id] != OP_READ && done_seen[id]) begin
      foreach (want_writes[id][j])
        acked_writes.push_back(want_writes[id][j]);
    end else if (live_op[id] != OP_READ || u_ref.in_map(live_set[id])) begin
      for (int s = 0; s < 2; s++)
        u_ref.store(live_set[id], 1'(s), peek(live_set[id], 1'(s)));
      if (live_op[id] != OP_READ && live_mapped[id] && owed)
        u_ref.settle(live_set[id], live_prior[id], peek(live_set[id], 1'b0), peek(live_set[id], 1'b1));
    end
    want_writes[id].delete();
    live[id]    = 1'b0;
    id_busy[id] = 1'b0;
  endfunction


  // ----------------------------------------------------------------------
  // HBM commands
  // ----------------------------------------------------------------------

  function automatic void hbm_read(input logic [24:0] address, input logic [6:0] tag);
    return_t     item;
    logic [23:0] set;
    logic        sector;
    logic        found;

    set    = address[24:1];
    sector = address[0];
    if (tag[0] != sector)
      fail($sformatf("HBM read tag %02h does not carry the sector of address %07h", tag, address));
    if (tag_busy[tag])
      fail($sformatf("HBM read tag %02h reused while its beat is in flight", tag));
    tag_busy[tag] = 1'b1;
    if (timing)
      hbm_read_at.push_back(cycle);

    item.due    = cycle + read_latency;
    item.tag    = tag;
    item.data   = peek(set, sector);
    item.id     = '0;
    item.sector = sector;
    item.kind   = READ_STALE;
    item.epoch  = epoch;

    // bench self-test: one corrupted beat that the reference does not know of
    if (reads_seen == corrupt_read && index == 0)
      item.data[5] = ~item.data[5];
    reads_seen++;

    found = 1'b0;
    foreach (live_order[i]) begin
      automatic logic [7:0] id = live_order[i];
      if (!found && live_set[id] == set && live_op[id] != OP_CONFIG) begin
        if (want_first[id][sector]) begin
          want_first[id][sector] = 1'b0;
          item.kind = READ_FIRST;
          found = 1'b1;
        end else if (want_second[id][sector]) begin
          want_second[id][sector] = 1'b0;
          item.kind = READ_SECOND;
          found = 1'b1;
        end else if (want_fallback[id][sector]) begin
          want_fallback[id][sector] = 1'b0;
          item.kind = READ_FALLBACK;
          found = 1'b1;
        end
        if (found)
          item.id = id;
      end
    end
    if (!found)
      fail($sformatf("HBM read of set %06h sector %0d that no request calls for", set, sector));
    if (found)
      read_entry[item.id] = tag[6:1];
    if (found && behind_on)
      behind_hbm_read(tag, set, item.id);
    returns.push_back(item);
    if (found)
      retire_if_done(item.id);
  endfunction

  function automatic void hbm_write(input logic [24:0] address, input logic [287:0] beat);
    logic [23:0] set;
    logic        sector;
    logic        found;
    write_t      wanted;

    set    = address[24:1];
    sector = address[0];
    found  = 1'b0;
    foreach (live_order[i]) begin
      automatic logic [7:0] id = live_order[i];
      if (!found && live_set[id] == set) begin
        foreach (want_writes[id][j]) begin
          if (!found && want_writes[id][j].sector == sector) begin
            wanted = want_writes[id][j];
            want_writes[id].delete(j);
            found = 1'b1;
            for (int s = 0; s < 2; s++)
              if (expect_valid[key_of(id, 1'(s), ST_VICTIM)] || expect_valid[key_of(id, 1'(s), ST_POISON)])
                fail($sformatf("HBM write of set %06h sector %0d by id %0d before its %s of sector %0d was taken by L2",
                               set, sector, id, expect_valid[key_of(id, 1'(s), ST_VICTIM)] ? "VICTIM" : "POISON", s));
            if (wanted.beat != beat) begin
              fail($sformatf("HBM write mismatch, id %0d set %06h sector %0d", id, set, sector));
              $display("  expected %s", fields_of(wanted.beat));
              $display("  seen     %s", fields_of(beat));
            end
            retire_if_done(id);
          end
        end
      end
    end
    if (!found) begin
      foreach (acked_writes[j]) begin
        if (!found && acked_writes[j].set == set && acked_writes[j].sector == sector && acked_writes[j].beat == beat) begin
          acked_writes.delete(j);
          found = 1'b1;
        end
      end
    end
    if (!found)
      fail($sformatf("HBM write of set %06h sector %0d that no request calls for", set, sector));
    if (set == watch_set && watch_accept >= 0 && watch_first_write < 0)
      watch_first_write = cycle;
    memory[address] = beat;
  endfunction

  // The beat in hbm_rd_* is taken by the slice at this edge
  function automatic void beat_taken(input return_t item);
    logic [11:0] key;
    tag_busy[item.tag] = 1'b0;
    if (item.epoch != epoch || item.kind == READ_STALE)
      return;
    if (!live[item.id])
      return;
    if (item.kind == READ_FIRST && first_key_valid[item.id][item.sector]) begin
      key = first_key[item.id][item.sector];
      if (expect_valid[key]) begin
        expect_beat[key] = cycle;
        expect_gaps[key] = latency_state == 2 ? latency_gaps : -1;
        beat_now         = 1'b1;
        beat_queue.push_back(key);
      end
    end else if (item.kind == READ_SECOND && second_key_valid[item.id][item.sector]) begin
      key = second_key[item.id][item.sector];
      if (expect_valid[key]) begin
        expect_beat[key] = cycle;
        reread_arrived++;
      end
    end
  endfunction

  // ----------------------------------------------------------------------
  // L2 responses
  // ----------------------------------------------------------------------

  function automatic void response_taken();
    logic [11:0] key;
    logic [7:0]  id;
    string       what;

    key  = key_of(l2_rsp_id, l2_rsp_sector, l2_rsp_status[2:0]);
    id   = l2_rsp_id;
    what = describe(key);
    if (seeing && live[id])
      seen.push_back({live_set[id], live_op[id], live_tag[id], l2_rsp_sector, l2_rsp_status[2:0], l2_rsp_tag,
                      l2_rsp_data});
    if (live[id] && judged[id]) begin
      observed.push_back({l2_rsp_id, l2_rsp_sector, l2_rsp_status, l2_rsp_tag, l2_rsp_data, ORDER_SIDE});
      answered++;
      want_responses[id]--;
      retire_if_done(id);
      return;
    end
    if (!expect_valid[key] || !live[id]) begin
      fail($sformatf("unexpected response %s tag %05h", what, l2_rsp_tag));
      if (live[id])
        show_live(id);
      return;
    end

    // fields
    if (l2_rsp_status[2:0] == ST_CONFIG) begin
      if (l2_rsp_tag != 0 || l2_rsp_data[255:32] != 0 || l2_rsp_status[3])
        fail($sformatf("CONFIG response %s with tag, status or upper data bits set", what));
      config_result[live_ticket[id]] = l2_rsp_data[31:0];
    end else begin
      if (l2_rsp_tag != expect_tag[key])
        fail($sformatf("response %s tag mismatch: expected %05h, seen %05h", what, expect_tag[key], l2_rsp_tag));
      if (l2_rsp_data != expect_data[key])
        fail($sformatf("response %s data mismatch: expected %064h, seen %064h", what, expect_data[key], l2_rsp_data));
      if (l2_rsp_status[3] != expect_corrected[key])
        fail($sformatf("response %s corrected flag mismatch: expected %0d", what, expect_corrected[key]));
    end

    // order against the beats
    if (expect_order[key] == ORDER_BEAT) begin
      if (expect_beat[key] < 0) begin
        fail($sformatf("response %s before its beat arrived", what));
      end else begin
        if (beat_queue.size() == 0 || beat_queue[0] != key)
          fail($sformatf("response %s out of beat arrival order (head is %s)", what,
                         beat_queue.size() != 0 ? describe(beat_queue[0]) : "none"));
        if (cycle < expect_beat[key] + 5)
          fail($sformatf("response %s %0d cycles after its beat, under five", what, cycle - expect_beat[key]));
        if (expect_timed[key] && cycle == expect_beat[key] + 5)
          timed++;
        if (expect_gaps[key] >= latency_queued) begin
          strict_checked++;
          if (cycle != expect_beat[key] + 5)
            fail($sformatf("response %s %0d cycles after its beat, with g = %0d and q = %0d", what,
                           cycle - expect_beat[key], expect_gaps[key], latency_queued));
        end else if (expect_gaps[key] >= 0) begin
          late_checked++;
          if (cycle == expect_beat[key] + 5)
            fail($sformatf("response %s five cycles after its beat, with g = %0d and q = %0d", what,
                           expect_gaps[key], latency_queued));
        end
        foreach (beat_queue[i]) begin
          if (beat_queue[i] == key) begin
            beat_queue.delete(i);
            break;
          end
        end
      end
    end else if (expect_order[key] == ORDER_REREAD) begin
      if (expect_beat[key] < 0)
        fail($sformatf("response %s before the second read of its sector arrived", what));
      else
        reread_arrived--;
    end

    // DONE after the victims, poisons and writes
    if (l2_rsp_status[2:0] == ST_DONE) begin
      done_seen[id] = 1'b1;
      if (id == watch_id && watch_accept >= 0 && watch_done < 0)
        watch_done = cycle;
      for (int s = 0; s < 2; s++)
        if (expect_valid[key_of(id, 1'(s), ST_VICTIM)] || expect_valid[key_of(id, 1'(s), ST_POISON)])
          fail($sformatf("DONE of id %0d before its VICTIM or POISON of sector %0d", id, s));
      if (want_first[id] != 0 || want_second[id] != 0 || want_fallback[id] != 0)
        fail($sformatf("DONE of id %0d before its HBM reads", id));
      if (done_writes_owed != 0)
        fail($sformatf("DONE of id %0d with %0d of its HBM writes not taken by the controller", id, done_writes_owed));
    end

    if (l2_rsp_status[2:0] == ST_HIT && cycle >= count_from && cycle < count_to)
      hit_beats++;

    answered++;
    expect_valid[key] = 1'b0;
    want_responses[id]--;
    retire_if_done(id);
  endfunction

  // ----------------------------------------------------------------------
  // Reset
  // ----------------------------------------------------------------------

  function automatic void reset_asserted();
    epoch++;
    u_ref.reset_counts();
    waiting_at_reset = write_waiting;
    foreach (live_order[i])
      lose(live_order[i]);
    live_order.delete();
    beat_queue.delete();
    reread_arrived = 0;
    for (int i = 0; i < 128; i++)
      tag_busy[i] = 1'b0;
    if (second_transfer) begin
      second_transfer = 1'b0;
      l2_req_valid   <= 1'b0;
    end else if (drop_on_reset && l2_req_valid) begin
      id_busy[l2_req_id] = 1'b0;
      l2_req_valid      <= 1'b0;
    end
    if (drop_on_reset)
      requests.delete();
  endfunction

  // ----------------------------------------------------------------------
  // Cycle
  // ----------------------------------------------------------------------

  always @(posedge clk) begin
    cycle++;

    while (setups.size() != 0)
      setup(setups.pop_front());

    if (stuck) begin
      stuck = 1'b0;
      fail($sformatf("time-out: %0d requests waiting, %0d live", requests.size(), live_order.size()));
      if (live_order.size() != 0)
        show_live(live_order[0]);
    end

    // Reset as the logic sees it. rst_n passes a two-flip-flop
    // synchronizer, so the logic works normally at the first two edges
    // that sample it low and takes its reset values from the third.
    held = !sync_second;
    if (rst_n && !sync_first)
      release_cycle = cycle;

    // the response on the port as rst_n is first sampled low
    if (!rst_n && sync_first) begin
      reset_rsp_valid  = l2_rsp_valid && !l2_rsp_ready;
      reset_rsp_id     = l2_rsp_id;
      reset_rsp_status = l2_rsp_status;
    end
    sync_second = sync_first;
    sync_first  = rst_n;

    // a reset asked for by a sweep, for the top to apply
    cut <= cycle == cut_at;
    if (!held)
      write_waiting = hbm_cmd_valid && hbm_cmd_write && !hbm_cmd_ready;

    // reset and quiet time
    if (held) begin
      if (!in_reset && reset_seen) begin
        reset_at = cycle;
        reset_asserted();
      end
      if (l2_req_ready || l2_rsp_valid || hbm_cmd_valid)
        fail("a ready or valid output is high in reset");
      in_reset   = 1'b1;
      reset_seen = 1'b1;
    end else if (in_reset) begin
      in_reset           = 1'b0;
      quiet_end          = release_cycle + QUIET;
      first_ready_cycle  = -1;
      first_accept_cycle = -1;

      // beats that the controller could still return, into the quiet time
      stale_end          = release_cycle + QUIET - 16;
    end

    if (reset_seen && !in_reset) begin
      if (cycle < quiet_end && (l2_req_ready || l2_rsp_valid || hbm_cmd_valid))
        fail($sformatf("output active %0d cycles after the release of rst_n, inside the quiet time", cycle - release_cycle));
      if (l2_req_ready && first_ready_cycle < 0)
        first_ready_cycle = cycle;
    end

    // Writes still owed by the request whose DONE is on L2. The count is
    // taken before this edge's HBM command, because a write taken at the
    // edge that takes the DONE does not precede it.
    done_writes_owed = 0;
    if (l2_rsp_valid && l2_rsp_status[2:0] == ST_DONE && live[l2_rsp_id])
      done_writes_owed = want_writes[l2_rsp_id].size();

    // HBM command
    if (reset_seen && !held && hbm_cmd_valid && hbm_cmd_ready) begin
      if (hbm_cmd_write)
        hbm_write(hbm_cmd_addr, hbm_cmd_wdata);
      else
        hbm_read(hbm_cmd_addr, hbm_cmd_tag);
    end

    // HBM read return taken at this edge
    beat_now = 1'b0;
    if (hbm_rd_valid)
      beat_taken(driven);
    beat_needed[cycle % 8] = beat_now;

    // L2 response: five-cycle bound on the oldest beat response
    if (reset_seen && !held) begin
      if (beat_queue.size() != 0) begin
        automatic logic [11:0] head = beat_queue[0];
        if (expect_timed[head] && expect_beat[head] + 5 == cycle && l2_rsp_ready &&
            !(l2_rsp_valid && key_of(l2_rsp_id, l2_rsp_sector, l2_rsp_status[2:0]) == head))
          fail($sformatf("response %s not on L2 five cycles after its beat", describe(head)));
      end

      if (last_pending && !(l2_rsp_valid && last_fields == {l2_rsp_id, l2_rsp_sector, l2_rsp_status, l2_rsp_tag, l2_rsp_data}))
        fail("response changed or withdrawn before L2 took it");

      if (behind_on && l2_rsp_valid && l2_rsp_status[2:0] == ST_DONE)
        behind_done(l2_rsp_id);
      if (l2_rsp_valid && l2_rsp_ready)
        response_taken();

      if (beat_queue.size() != 0) begin
        automatic logic [11:0] head = beat_queue[0];
        if (expect_beat[head] + 4 == cycle)
          expect_timed[head] = reread_arrived == 0 && !(l2_rsp_valid && !l2_rsp_ready);
      end
      last_pending = l2_rsp_valid && !l2_rsp_ready;
      last_fields  = {l2_rsp_id, l2_rsp_sector, l2_rsp_status, l2_rsp_tag, l2_rsp_data};
    end else begin
      last_pending = 1'b0;
    end

    // L2 request transfer
    if (l2_req_valid && l2_req_ready) begin
      if (held)
        fail("request transfer in reset");
      if (first_accept_cycle < 0)
        first_accept_cycle = cycle;
      if (timing)
        transfer_at.push_back(cycle);
      if (!second_transfer)
        accept(current, l2_req_id);
      if (current.op != OP_READ && current.op != OP_CONFIG && current.mask == 2'b11 && !second_transfer) begin
        second_transfer = 1'b1;
        l2_req_data    <= current_data[1];
      end else begin
        second_transfer = 1'b0;
        present_next();
      end
    end else if (!l2_req_valid) begin
      present_next();
    end

    latency_step();
    drive_next();
  end

  // Latency after an L2 stall, in the terms of the hit latency rule. The
  // window opens in cycle s, the first with l2_rsp_ready high again. q
  // counts the responses then queued, and g the cycles from s-4 on in
  // which no beat needed the response path; a beat's g counts up to the
  // cycle before it.
  function automatic void latency_step();
    int gaps;
    if (latency_state == 1 && l2_rsp_ready) begin
      latency_queued = 0;
      foreach (beat_queue[i])
        if (expect_beat[beat_queue[i]] + 5 <= cycle)
          latency_queued++;
      gaps = 0;
      for (longint c = cycle - 4; c <= cycle; c++) begin
        foreach (beat_queue[i])
          if (expect_beat[beat_queue[i]] == c)
            expect_gaps[beat_queue[i]] = gaps;
        if (!beat_needed[c % 8])
          gaps++;
      end
      latency_gaps  = gaps;
      latency_state = 2;
    end else if (latency_state == 2) begin
      if (!l2_rsp_ready)
        fail("bench: L2 stalled in the latency window");
      if (!beat_now)
        latency_gaps++;
    end
  endfunction

  function automatic void present_next();
    logic [7:0] id;
    logic       found;
    if (requests.size() == 0) begin
      l2_req_valid <= 1'b0;
      return;
    end
    found = 1'b0;
    for (int i = 0; i < 256 && !found; i++) begin
      id = next_id + 8'(i);
      if (!id_busy[id])
        found = 1'b1;
    end
    if (!found) begin
      l2_req_valid <= 1'b0;
      return;
    end
    next_id     = id + 8'd1;
    id_busy[id] = 1'b1;
    current     = requests.pop_front();
    l2_req_valid   <= 1'b1;
    l2_req_op      <= current.op;
    l2_req_id      <= id;
    l2_req_addr    <= current.addr;
    l2_req_sectors <= current.mask;
    if (current.op == OP_CONFIG) begin
      current_data[0] = {215'd0, current.packet};
      current_data[1] = '0;
    end else begin
      current_data[0] = random256();
      current_data[1] = random256();
    end
    l2_req_data    <= current.mask == 2'b10 ? current_data[1] : current_data[0];
  endfunction

  // inputs for the next cycle
  function automatic void drive_next();
    return_t item;

    // read return
    if (returns.size() != 0 && returns[0].due <= cycle) begin
      fail("bench: HBM return missed its cycle");
      void'(returns.pop_front());
    end
    if (returns.size() != 0 && returns[0].due == cycle + 1) begin
      item = returns.pop_front();
      driven       = item;
      hbm_rd_valid <= 1'b1;
      hbm_rd_tag   <= item.tag;
      hbm_rd_data  <= item.data;
    end else if (cycle < stale_end && below(3) == 0) begin
      stale_beats++;
      item         = '0;
      item.kind    = READ_STALE;
      item.tag     = 7'(random32());
      item.data    = below(2) == 0 ? {random32(), random256()} :
                     u_ref.normal_beat(random256(), random_tag(), 1'b1, 1'b1, 1'b1);
      driven       = item;
      hbm_rd_valid <= 1'b1;
      hbm_rd_tag   <= item.tag;
      hbm_rd_data  <= item.data;
    end else if (junk_lines) begin
      hbm_rd_valid <= 1'b0;
      hbm_rd_tag   <= 7'(junk32());
      hbm_rd_data  <= junk288();
    end else begin
      hbm_rd_valid <= 1'b0;
      hbm_rd_tag   <= '0;
      hbm_rd_data  <= '0;
    end

    // controller ready; mode 3 leaves one cycle in 18 without a command,
    // as the HBM rate does
    case (cmd_mode)
      0:       hbm_cmd_ready <= 1'b1;
      1:       hbm_cmd_ready <= below(4) != 0;
      3:       hbm_cmd_ready <= (cycle + 1) % 18 != 0;
      default: hbm_cmd_ready <= below(16) >= 2;
    endcase
    if (ready_low_from >= 0 && cycle + 1 >= ready_low_from)
      hbm_cmd_ready <= 1'b0;

    // L2 ready
    case (rsp_mode)
      0: l2_rsp_ready <= 1'b1;
      1: l2_rsp_ready <= below(8) != 0;
      2: begin
        if (rsp_run == 0) begin
          rsp_stalled = !rsp_stalled;
          if (rsp_stalled) begin
            case (below(10))
              0, 1, 2, 3, 4: rsp_run = 1 + below(8);
              5, 6, 7:       rsp_run = 9 + below(52);
              default:       rsp_run = 61 + below(140);
            endcase
          end else begin
            rsp_run = 1 + below(150);
          end
        end
        rsp_run--;
        l2_rsp_ready <= !rsp_stalled;
      end
      4: begin
        l2_rsp_ready <= rsp_pulses != 0;
        if (rsp_pulses != 0)
          rsp_pulses--;
      end
      default: l2_rsp_ready <= 1'b0;
    endcase

    // published model figures
    map_sets            = u_ref.map_sets();
    map_refused         = int'(u_ref.refused);
    codec_corrected     = int'(u_ref.codec_corrected);
    codec_uncorrectable = int'(u_ref.codec_uncorrectable);
  endfunction

  // ----------------------------------------------------------------------
  // Stimulus building blocks
  // ----------------------------------------------------------------------

  // Loop counts go through span() so that Verilator keeps the scenario
  // loops rolled; unrolled, they make the bench too large to compile.
  int           span_unit;

  function automatic int span(input int count);
    return count * span_unit;
  endfunction

  int           region;
  logic [17:0]  region_base;

  initial begin
    span_unit   = 1;
    region      = 0;
    region_base = '0;
  end

  function automatic void next_region();
    region++;
    region_base = 18'(random32());
  endfunction

  // distinct sets inside the current region, home slots spread
  function automatic logic [23:0] region_set(input int i);
    return {6'(region), region_base + 18'(i * 997)};
  endfunction

  function automatic logic [18:0] other_tag(input logic [18:0] tag);
    return tag ^ 19'(1 + below(19'h7FFFE));
  endfunction

  // clean valid lines that the hit streams read
  logic [23:0]  hit_sets [$];
  logic [18:0]  hit_tag;

  function automatic void prepare_hits(input int count);
    next_region();
    hit_sets.delete();
    hit_tag = random_tag();
    for (int i = 0; i < count; i++) begin
      hit_sets.push_back(region_set(i));
      preload(region_set(i), hit_tag, 1'b1, 2'b11, 2'(random32()));
    end
  endfunction

  function automatic void issue_hit(input int i);
    issue(OP_READ, hit_sets[i % hit_sets.size()], hit_tag, 2'b11);
  endfunction

  // ----------------------------------------------------------------------
  // Scenario dispatch
  // ----------------------------------------------------------------------

  // requests from the top, one at a time each
  initial begin
    phase_served = 0;
    #1;
    forever begin
      wait (phase_request != phase_served);
      run_phase(phase);
      $display("slice %0d cycle %0d: %s done, %0d requests, %0d responses, %0d on time", index, cycle,
               string'(phase), accepted, answered, timed);
      phase_served = phase_request;
    end
  end

  initial begin
    config_served = 0;
    config_read   = '0;
    #1;
    forever begin
      wait (config_request != config_served);
      config_access(config_write, config_address, config_value, config_read);
      config_served = config_request;
    end
  end

  task automatic run_phase(input logic [127:0] name);
    int sweep_kind;
    sweep_kind = -1;
    if (!seeded)
      seed_random();
    case (name)
      "basic":           basic();
      "collide":         collide();
      "collide_entries": collide_entries();
      "stalls":          stalls();
      "fallback":        fallback();
      "fallback_light":  fallback_light();
      "fallback_one":    fallback_one();
      "codec_count":     codec_count();
      "double":          double_errors();
      "map_fill":        map_fill();
      "map_full":        map_full();
      "map_refuse":      map_refuse();
      "map_cleared":     map_cleared();
      "lookup_lines":    lookup_lines();
      "config_mix":      config_mix();
      "reset_prepare":   reset_prepare();
      "reset_traffic":   reset_traffic();
      "reset_after":     reset_after();
      "mbist_traffic":   mbist_traffic();
      "mbist_after":     mbist_after();
      "workload_setup":  workload_setup();
      "workload_rate":   workload_rate();
      "workload_mix":    workload_mix();
      "power_traffic":   power_traffic();
      "lost_dirty":      lost_dirty();
      "late_fill":       late_fill();
      "edges_prepare":   edges_prepare();
      "edges_round":     edges_round();
      "edges_traffic":   edges_traffic();
      "edges_after":     edges_after();
      "stall_latency":   stall_latency();
      "buffer_full":     buffer_full();
      "buffer_wrap":     buffer_wrap();
      "victim_wait":     victim_wait();
      "victim_sweep":    victim_sweep();
      "writer_sweep":    writer_sweep();
      "read_stream":     read_stream();
      "held_write":      held_write();
      "held_write_after": held_write_after();
      "cut_fallback":    sweep_kind = CUT_FALLBACK;
      "cut_m3":          sweep_kind = CUT_M3;
      "cut_m4":          sweep_kind = CUT_M4;
      "cut_m5":          sweep_kind = CUT_M5;
      "cut_m5d":         sweep_kind = CUT_M5D;
      "reset_victim":    reset_victim();
      "victim_fallback": victim_fallback();
      "reset_poison":    reset_poison();
      "poison_owner":    poison_owner();
      "request_rate":    request_rate();
      "reset_convert":   reset_convert();
      "clear_after":     clear_after();
      "clear_model_map": u_ref.clear_map();
      "idle":            wait_idle(200000);
      default:           fail($sformatf("bench: no phase %s", string'(name)));
    endcase

    // one call site, so that the sweep is inlined once
    if (sweep_kind >= 0)
      cut_sweep(sweep_kind);
  endtask

  // ----------------------------------------------------------------------
  // Hits, misses, victims, writes and fills over many sets
  // ----------------------------------------------------------------------

  task automatic basic();
    logic [23:0] sets [$];
    logic [18:0] tags [4];
    logic        line_valid;
    logic [1:0]  valid;
    logic [1:0]  op;

    cmd_mode = index[0] ? 1 : 0;
    rsp_mode = index[2] ? 1 : 0;
    next_region();
    for (int i = 0; i < span(4); i++)
      tags[i] = random_tag();
    for (int i = 0; i < 1024; i++) begin
      sets.push_back(region_set(i));
      line_valid = below(5) != 0;
      valid      = line_valid ? 2'(random32()) : 2'b00;
      preload(sets[i], tags[below(4)], line_valid, valid, valid & 2'(random32()));
      for (int s = 0; s < span(2); s++)
        if (below(12) == 0)
          flip(sets[i], 1'(s), below(288));
    end

    for (int r = 0; r < 500; r++) begin
      case (below(4))
        0, 1:    op = OP_READ;
        2:       op = OP_WRITE;
        default: op = OP_FILL;
      endcase
      issue(op, sets[below(1024)], tags[below(4)], 2'(1 + below(3)));
    end
    wait_idle(100000);
    cmd_mode = 0;
    rsp_mode = 0;
  endtask

  // ----------------------------------------------------------------------
  // Requests to one set back to back
  // ----------------------------------------------------------------------

  task automatic collide();
    logic [23:0] set;
    logic [18:0] tag [3];

    cmd_mode = index[1] ? 1 : 0;
    rsp_mode = index[2] ? 1 : 0;
    next_region();
    for (int g = 0; g < span(20); g++) begin
      set = region_set(g);
      for (int i = 0; i < span(3); i++)
        tag[i] = random_tag();
      preload(set, tag[0], 1'b1, 2'b11, 2'(random32()));
      case ((g + index) % 8)
        0: begin
          issue(OP_READ, set, tag[0], 2'b01);
          issue(OP_READ, set, tag[1], 2'b10);
        end
        1: begin
          issue(OP_READ, set, tag[0], 2'b01);
          issue(OP_READ, set, tag[0], 2'b10);
        end
        2: begin
          issue(OP_WRITE, set, tag[1], 2'b11);
          issue(OP_READ, set, tag[1], 2'b11);
        end
        3: begin
          issue(OP_WRITE, set, tag[1], 2'b01);
          issue(OP_READ, set, tag[1], 2'b11);
        end
        4: begin
          issue(OP_FILL, set, tag[0], 2'b10);
          issue(OP_WRITE, set, tag[0], 2'b01);
          issue(OP_READ, set, tag[0], 2'b11);
        end
        5: begin
          issue(OP_READ, set, tag[0], 2'b11);
          issue(OP_WRITE, set, tag[2], 2'b10);
          issue(OP_READ, set, tag[0], 2'b11);
        end
        6: begin
          issue(OP_FILL, set, tag[1], 2'b11);
          issue(OP_WRITE, set, tag[2], 2'b01);
          issue(OP_READ, set, tag[2], 2'b11);
        end
        default: begin
          for (int i = 0; i < span(3); i++)
            issue(2'(below(3)), set, tag[below(3)], 2'(1 + below(3)));
        end
      endcase
      // an unrelated set between groups
      issue(OP_READ, region_set(1000 + g), tag[0], 2'b11);
    end
    wait_idle(100000);
    cmd_mode = 0;
    rsp_mode = 0;
  endtask

  // ----------------------------------------------------------------------
  // Requests behind live entries across the tracker
  // ----------------------------------------------------------------------

  // 48 one-sector WRITEs that hit hold tracker entries 0 to 47 for a read
  // latency. The HBM read tag names the entry of each, and a two-sector
  // READ of the same line follows the WRITE in entries 8, 24 and 40. Each
  // READ arrives while its WRITE is live, so it may read HBM only once the
  // WRITE's last response, its DONE, has been loaded. The READs wait in
  // turn, and entries 16 apart retire about 30 cycles apart, which leaves
  // each READ that long at the head of the queue beside its live entry.
  function automatic void behind_accept(input request_t item, input logic [7:0] id);
    for (int j = 0; j < BEHIND; j++) begin
      if (behind_seen[j] && !behind_known[j] && item.op == OP_READ && item.addr[23:0] == behind_set[j]) begin
        behind_known[j]     = 1'b1;
        behind_read[j]      = id;
        behind_accept_at[j] = cycle;
      end
    end
  endfunction

  function automatic void behind_hbm_read(input logic [6:0] tag, input logic [23:0] set, input logic [7:0] id);
    for (int j = 0; j < BEHIND; j++) begin
      if (!behind_seen[j] && tag[6:1] == behind_entry[j] && live_op[id] == OP_WRITE) begin
        behind_seen[j]  = 1'b1;
        behind_set[j]   = set;
        behind_write[j] = id;
        issue(OP_READ, set, live_tag[id], 2'b11);
      end else if (behind_known[j] && id == behind_read[j] && behind_read_at[j] < 0) begin
        behind_read_at[j] = cycle;
      end
    end
  endfunction

  function automatic void behind_done(input logic [7:0] id);
    for (int j = 0; j < BEHIND; j++)
      if (behind_seen[j] && id == behind_write[j] && behind_done_at[j] < 0)
        behind_done_at[j] = cycle;
  endfunction

  task automatic collide_entries();
    logic [23:0] sets [$];
    logic [18:0] tag;
    longint      least;

    wait_idle(20000);
    cmd_mode = 0;
    rsp_mode = 0;
    next_region();
    tag = random_tag();
    for (int home = 0; home < 128 && sets.size() < span(48); home++) begin
      if (!u_ref.home_taken(7'(home))) begin
        sets.push_back(homed_set(sets.size(), home));
        preload(sets[sets.size() - 1], tag, 1'b1, 2'b11, 2'b00);
      end
    end
    if (sets.size() < 48)
      fail($sformatf("bench: %0d free home slots for collide_entries, not 48", sets.size()));
    for (int j = 0; j < span(BEHIND); j++) begin
      behind_entry[j]     = 6'(8 + 16 * j);
      behind_seen[j]      = 1'b0;
      behind_known[j]     = 1'b0;
      behind_accept_at[j] = -1;
      behind_done_at[j]   = -1;
      behind_read_at[j]   = -1;
    end
    repeat (2) @(posedge clk);

    behind_on = 1'b1;
    foreach (sets[i])
      issue(OP_WRITE, sets[i], tag, i % 2 == 0 ? 2'b01 : 2'b10);
    wait_idle(20000);
    behind_on = 1'b0;

    least = -1;
    for (int j = 0; j < span(BEHIND); j++) begin
      if (!behind_seen[j] || !behind_known[j] || behind_done_at[j] < 0 || behind_read_at[j] < 0) begin
        fail($sformatf("bench: entry %0d held no WRITE followed by a READ with a DONE and an HBM read", behind_entry[j]));
      end else if (behind_read_at[j] < behind_done_at[j]) begin
        fail($sformatf("READ of set %06h read HBM in cycle %0d, before the DONE of the WRITE to that set in entry %0d (cycle %0d)",
                       behind_set[j], behind_read_at[j], behind_entry[j], behind_done_at[j]));
      end else if (behind_accept_at[j] >= behind_done_at[j]) begin
        fail($sformatf("bench: READ behind entry %0d transferred in cycle %0d, after the DONE of its WRITE", behind_entry[j],
                       behind_accept_at[j]));
      end else if (least < 0 || behind_done_at[j] - behind_accept_at[j] < least) begin
        least = behind_done_at[j] - behind_accept_at[j];
      end
    end
    $display("slice %0d: READs waited behind live WRITEs in entries 8, 24 and 40, at least %0d cycles each", index,
             least);
  endtask

  // ----------------------------------------------------------------------
  // Two-sector read stream under L2 stalls of 1 to 200 cycles
  // ----------------------------------------------------------------------

  task automatic stalls();
    prepare_hits(512);

    // L2 closed until the return buffer is full, three times over, so
    // that the queue wraps past every slot
    for (int round = 0; round < span(3); round++) begin
      rsp_mode = 3;
      for (int r = 0; r < span(90); r++)
        issue_hit(round * 90 + r);
      repeat (500) @(posedge clk);
      rsp_mode = 0;
      wait_idle(20000);
    end

    rsp_mode = 2;
    for (int r = 0; r < 800; r++) begin
      if (below(10) == 0)
        issue(OP_READ, hit_sets[r % 512], other_tag(hit_tag), 2'b11);
      else
        issue_hit(r);
    end
    wait_idle(100000);
    rsp_mode = 0;
  endtask

  // ----------------------------------------------------------------------
  // Fallback sets through the codec, mixed into a hit stream
  // ----------------------------------------------------------------------

  task automatic fallback();
    logic [23:0] set [4];
    logic [18:0] tag [3];
    int          h;

    cmd_mode = index == 3 ? 1 : 0;
    prepare_hits(256);
    next_region();
    for (int i = 0; i < span(3); i++)
      tag[i] = random_tag();

    // sector i%2 faulted, the other dirty, so it comes back as a victim
    for (int i = 0; i < span(4); i++) begin
      set[i] = region_set(i);
      preload(set[i], tag[0], 1'b1, 2'b11, i % 2 == 0 ? 2'b10 : 2'b01);
      flip_two(set[i], 1'(i % 2));
    end
    h = 0;
    for (int i = 0; i < span(4); i++) begin
      issue(OP_READ, set[i], tag[0], 2'b11);
      repeat (span(6)) issue_hit(h++);
    end
    for (int i = 0; i < span(4); i++) begin
      issue(OP_WRITE, set[i], tag[1], 2'b11);
      repeat (span(6)) issue_hit(h++);
    end
    for (int i = 0; i < span(4); i++) begin
      issue(OP_READ, set[i], tag[1], 2'b11);
      repeat (span(6)) issue_hit(h++);
    end
    wait_idle(50000);

    // corrected words, and one uncorrectable word
    flip(set[0], 1'b0, 72 + below(72));
    flip(set[1], 1'b1, below(72));
    flip(set[1], 1'b1, 216 + below(72));
    flip(set[2], 1'b1, 144 + 3);
    flip(set[2], 1'b1, 144 + 40);
    for (int i = 0; i < span(3); i++) begin
      issue(OP_READ, set[i], tag[1], 2'b11);
      repeat (span(6)) issue_hit(h++);
    end

    // misses with victims through the codec, one of them uncorrectable,
    // and a fill that hits
    issue(OP_WRITE, set[0], tag[2], 2'b01);
    repeat (span(6)) issue_hit(h++);
    issue(OP_WRITE, set[1], tag[2], 2'b10);
    repeat (span(6)) issue_hit(h++);
    issue(OP_WRITE, set[2], tag[2], 2'b01);
    repeat (span(6)) issue_hit(h++);
    issue(OP_FILL, set[3], tag[1], 2'b01);
    repeat (span(6)) issue_hit(h++);
    issue(OP_READ, set[0], tag[2], 2'b11);
    issue(OP_READ, set[2], tag[2], 2'b11);
    issue(OP_READ, set[3], tag[1], 2'b11);
    wait_idle(50000);
    cmd_mode = 0;
  endtask

  // count sets of a new region enter the map through a double error on
  // each sector, and are then written in the fallback format under tag[1]
  task automatic enter_fallback(input int count, output logic [23:0] set [4], output logic [18:0] tag [2]);
    next_region();
    tag[0] = random_tag();
    tag[1] = other_tag(tag[0]);
    for (int i = 0; i < span(count); i++) begin
      set[i] = region_set(i);
      preload(set[i], tag[0], 1'b1, 2'b11, 2'b00);
      flip_two(set[i], 1'b0);
      flip_two(set[i], 1'b1);
      issue(OP_READ, set[i], tag[0], 2'b11);
      issue(OP_WRITE, set[i], tag[1], 2'b11);
    end
    wait_idle(20000);
  endtask

  // a few fallback sets and codec decodes, for the registers
  task automatic fallback_light();
    logic [23:0] set [4];
    logic [18:0] tag [2];
    enter_fallback(2, set, tag);
    flip(set[0], 1'b0, 72 * 2 + below(72));
    flip(set[1], 1'b1, 5);
    flip(set[1], 1'b1, 66);
    for (int i = 0; i < span(2); i++)
      issue(OP_READ, set[i], tag[1], 2'b11);
    wait_idle(20000);
  endtask

  // Codec decodes in bulk, for CODEC_COUNT past bit 15: four sets go to
  // the map and are written in the fallback format, then every word of
  // both sectors takes two bit errors, so each two-sector READ of them
  // counts eight uncorrectable words. 520 READs a slice (+codec_reads)
  // make 33,280 words over the eight slices.
  task automatic codec_count();
    logic [23:0] set [4];
    logic [18:0] tag [2];
    int          first;
    int          reads;

    if (!$value$plusargs("codec_reads=%d", reads))
      reads = 520;
    cmd_mode     = 0;
    rsp_mode     = 0;
    read_latency = 4;
    enter_fallback(4, set, tag);
    for (int i = 0; i < span(4); i++) begin
      for (int s = 0; s < 2; s++) begin
        for (int w = 0; w < span(4); w++) begin
          first = below(72);
          flip(set[i], 1'(s), 72 * w + first);
          flip(set[i], 1'(s), 72 * w + (first + 1 + below(71)) % 72);
        end
      end
    end
    for (int r = 0; r < span(reads); r++)
      issue(OP_READ, set[r % 4], tag[1], 2'b11);
    wait_idle(100000);
    read_latency = HBM_LATENCY;
  endtask

  // one set in the map, for tests that need the map to hold a set
  logic [23:0]  one_set;
  logic [18:0]  one_tag;

  task automatic fallback_one();
    next_region();
    one_set = region_set(7);
    one_tag = random_tag();
    preload(one_set, one_tag, 1'b1, 2'b11, 2'b10);
    flip_two(one_set, 1'b0);
    issue(OP_READ, one_set, one_tag, 2'b01);
    wait_idle(20000);
  endtask

  // After an MBIST run the set of fallback_one is read in the normal
  // format again, and hits and writes go through
  task automatic clear_after();
    prepare_hits(32);
    issue(OP_READ, one_set, one_tag, 2'b11);
    for (int r = 0; r < span(32); r++)
      issue(r % 4 == 0 ? OP_WRITE : OP_READ, hit_sets[r], hit_tag, 2'(1 + r % 3));
    wait_idle(20000);
  endtask

  // ----------------------------------------------------------------------
  // Double errors on each sector, the other sector in every state
  // ----------------------------------------------------------------------

  task automatic double_errors();
    logic [23:0] set [$];
    logic [18:0] wanted [$];
    logic [18:0] later [$];
    logic [1:0]  other [$];
    logic [18:0] resident;
    logic        f;
    int          state;
    int          choice;
    logic [1:0]  mask_f;
    logic [1:0]  mask_o;

    cmd_mode = index[0] ? 2 : 0;
    rsp_mode = index[1] ? 1 : 0;
    next_region();

    // each case with a request on the same set queued right behind it
    for (int c = int'(index); c < span(96); c += 8) begin
      f        = 1'(c % 2);
      state    = (c / 2) % 6;
      choice   = c / 12;
      resident = random_tag();
      mask_f   = f ? 2'b10 : 2'b01;
      mask_o   = f ? 2'b01 : 2'b10;
      set.push_back(region_set(c));
      wanted.push_back(state == 1 ? other_tag(resident) : resident);
      later.push_back(other_tag(resident));
      other.push_back(mask_o);

      case (state)
        3:       preload(set[$], resident, 1'b0, 2'b00, 2'b00);
        2:       preload(set[$], resident, 1'b1, 2'b11, mask_f);
        default: preload(set[$], resident, 1'b1, 2'b11, 2'b11);
      endcase
      flip_two(set[$], f);
      if (state == 4)
        flip_two(set[$], !f);
      if (state == 5)
        flip(set[$], !f, below(288));

      case (choice)
        0:       issue(OP_READ, set[$], wanted[$], mask_f);
        1:       issue(OP_READ, set[$], wanted[$], mask_o);
        2:       issue(OP_READ, set[$], wanted[$], 2'b11);
        3:       issue(OP_WRITE, set[$], wanted[$], mask_f);
        4:       issue(OP_WRITE, set[$], wanted[$], mask_o);
        5:       issue(OP_WRITE, set[$], wanted[$], 2'b11);
        6:       issue(OP_FILL, set[$], wanted[$], 2'b11);
        default: issue(OP_FILL, set[$], wanted[$], mask_f);
      endcase
      issue(OP_READ, set[$], wanted[$], 2'b11);
    end

    // then a write of each
    foreach (set[i])
      issue(OP_WRITE, set[i], later[i], other[i]);
    wait_idle(100000);
    cmd_mode = 0;
    rsp_mode = 0;
  endtask

  // ----------------------------------------------------------------------
  // Map conflicts: many sets on common home slots, then a full map
  // ----------------------------------------------------------------------

  logic [23:0]  map_set [$];
  logic [18:0]  map_tag [2];
  logic [23:0]  refused_set;

  function automatic logic [23:0] homed_set(input int i, input int home);
    return {6'(region), 11'(i), 7'(home)};
  endfunction

  // both sectors faulted, so entering the map needs no second read
  function automatic void faulted_line(input logic [23:0] set);
    preload(set, map_tag[0], 1'b1, 2'b11, 2'b00);
    flip_two(set, 1'b0);
    flip_two(set, 1'b1);
  endfunction

  task automatic map_fill();
    next_region();
    map_set.delete();
    map_tag[0] = random_tag();
    map_tag[1] = other_tag(map_tag[0]);

    // pairs on the even home slots 2 to 98, and three on slot 127 that wrap to 0
    for (int i = 0; i < 101; i++) begin
      map_set.push_back(homed_set(i, i < 98 ? 2 + 2 * (i / 2) : 127));
      faulted_line(map_set[i]);
      issue(OP_READ, map_set[i], map_tag[0], 2'b11);
    end
    for (int i = 0; i < 101; i++)
      issue(OP_WRITE, map_set[i], map_tag[1], 2'b01);
    for (int i = 0; i < 101; i++)
      issue(OP_READ, map_set[i], map_tag[1], 2'b10);
    for (int i = 0; i < 101; i += 25)
      issue(OP_READ, map_set[i], map_tag[1], 2'b01);
    wait_idle(100000);
  endtask

  // the remaining slots
  task automatic map_full();
    for (int i = 101; i < 128; i++) begin
      map_set.push_back(homed_set(i, i - 1));
      faulted_line(map_set[i]);
      issue(OP_READ, map_set[i], map_tag[0], 2'b11);
    end
    wait_idle(50000);
  endtask

  // refused sets; a write to one is completed in the normal format
  task automatic map_refuse();
    for (int i = 0; i < span(2); i++) begin
      faulted_line(homed_set(200 + i, 10 + 40 * i));
      issue(OP_READ, homed_set(200 + i, 10 + 40 * i), map_tag[0], 2'b11);
    end
    refused_set = homed_set(210, 60);
    preload(refused_set, map_tag[0], 1'b1, 2'b11, 2'b10);
    flip_two(refused_set, 1'b0);
    issue(OP_WRITE, refused_set, map_tag[0], 2'b01);
    issue(OP_READ, refused_set, map_tag[0], 2'b11);
    issue(OP_READ, map_set[99], map_tag[1], 2'b01);
    issue(OP_READ, map_set[100], map_tag[1], 2'b11);
    wait_idle(50000);
  endtask

  // after a map clear the beats are read in the normal format again
  task automatic map_cleared();
    for (int i = 0; i < span(6); i++)
      issue(OP_READ, map_set[i * 17], map_tag[1], 2'b11);
    issue(OP_READ, refused_set, map_tag[0], 2'b11);
    wait_idle(50000);
  endtask

  // ----------------------------------------------------------------------
  // Lookups that miss, then a double error, on every tracker line
  // ----------------------------------------------------------------------

  // One set on each of eight home slots enters the map first. Then 64
  // requests to other sets on the same home slots arrive back to back, so
  // every tracker line looks its set up in the map and misses. The engine
  // takes the lookups one at a time, which spaces out the beats.
  //
  // The first 64 are WRITEs of one sector to lines that hit, where the
  // other sector must be kept. The next 64 are READs with a double error
  // in both sectors, so every line must then convert its set, not look it
  // up again.
  task automatic lookup_lines();
    logic [23:0] set;
    logic [18:0] tag;

    next_region();
    tag = random_tag();
    for (int h = 0; h < span(8); h++) begin
      set = homed_set(h, 16 * h + 5);
      faulted_pair(set, tag);
      issue(OP_READ, set, tag, 2'b11);
    end
    wait_idle(20000);

    for (int i = 0; i < span(64); i++) begin
      set = homed_set(100 + i, 16 * (i % 8) + 5);
      preload(set, tag, 1'b1, 2'b11, 2'(random32()));
      issue(OP_WRITE, set, tag, i % 2 == 0 ? 2'b01 : 2'b10);
    end
    wait_idle(20000);

    for (int i = 0; i < span(64); i++) begin
      set = homed_set(8 + i, 16 * (i % 8) + 5);
      faulted_pair(set, tag);
      issue(OP_READ, set, tag, 2'b11);
    end
    wait_idle(50000);
  endtask

  // ----------------------------------------------------------------------
  // Configuration reads mixed into a hit stream
  // ----------------------------------------------------------------------

  task automatic config_mix();
    logic [31:0] ticket [$];
    logic [31:0] wanted [$];
    logic [7:0]  address;

    prepare_hits(128);
    for (int r = 0; r < 240; r++) begin
      if (r % 4 == 1) begin
        address = below(2) == 0 ? 8'h00 : 8'h04;
        ticket.push_back(issue_config(1'b0, address, random32()));
        wanted.push_back(address == 8'h00 ? 32'h0DC5_0100 : 32'h5CA7_C0DE);
      end else begin
        issue_hit(r);
      end
    end
    wait_idle(50000);
    foreach (ticket[i]) begin
      if (!config_result.exists(ticket[i]))
        fail("CONFIG response missing");
      else if (config_result[ticket[i]] != wanted[i])
        fail($sformatf("CONFIG read mismatch: expected %08h, seen %08h", wanted[i], config_result[ticket[i]]));
      config_result.delete(ticket[i]);
    end
  endtask

  // ----------------------------------------------------------------------
  // Core reset in mid-traffic
  // ----------------------------------------------------------------------

  logic [23:0]  reset_fallback_set;
  logic [18:0]  reset_fallback_tag;

  task automatic reset_prepare();
    prepare_hits(384);
    next_region();
    reset_fallback_set = region_set(3);
    reset_fallback_tag = random_tag();
    preload(reset_fallback_set, reset_fallback_tag, 1'b1, 2'b11, 2'b00);
    flip_two(reset_fallback_set, 1'b0);
    flip_two(reset_fallback_set, 1'b1);
    issue(OP_READ, reset_fallback_set, reset_fallback_tag, 2'b11);
    wait_idle(20000);
  endtask

  // returns at once; the reset comes while this traffic runs
  task automatic reset_traffic();
    logic [1:0] op;
    cmd_mode = index[0] ? 1 : 0;
    rsp_mode = index[1] ? 1 : 0;
    for (int r = 0; r < 300; r++) begin
      case (below(5))
        0, 1, 2: op = OP_READ;
        3:       op = OP_WRITE;
        default: op = OP_FILL;
      endcase
      issue(op, hit_sets[below(hit_sets.size())], below(3) == 0 ? other_tag(hit_tag) : hit_tag,
            2'(1 + below(3)));
    end
  endtask

  task automatic reset_after();
    wait_idle(100000);
    if (first_ready_cycle < release_cycle + QUIET || first_ready_cycle > release_cycle + QUIET + 16)
      fail($sformatf("l2_req_ready rose %0d cycles after the release of rst_n", first_ready_cycle - release_cycle));
    if (first_accept_cycle != first_ready_cycle)
      fail($sformatf("first transfer after reset at cycle %0d, ready first high at %0d", first_accept_cycle,
                     first_ready_cycle));
    $display("slice %0d: first transfer %0d cycles after the release of rst_n, %0d stale beats in the quiet time",
             index, first_accept_cycle - release_cycle, stale_beats);
    issue(OP_READ, reset_fallback_set, reset_fallback_tag, 2'b11);
    issue(OP_WRITE, reset_fallback_set, reset_fallback_tag, 2'b01);
    issue(OP_READ, reset_fallback_set, reset_fallback_tag, 2'b11);
    for (int r = 0; r < span(60); r++)
      issue(OP_READ, hit_sets[r], hit_tag, 2'b11);
    wait_idle(50000);
    cmd_mode = 0;
    rsp_mode = 0;
  endtask

  // ----------------------------------------------------------------------
  // Traffic around an MBIST run
  // ----------------------------------------------------------------------

  task automatic mbist_traffic();
    prepare_hits(128);
    for (int r = 0; r < 200; r++)
      issue(r % 5 == 0 ? OP_WRITE : OP_READ, hit_sets[r % 128], hit_tag, 2'(1 + r % 3));
  endtask

  task automatic mbist_after();
    wait_idle(100000);
    for (int r = 0; r < span(30); r++)
      issue(r % 3 == 0 ? OP_WRITE : OP_READ, hit_sets[r], hit_tag, 2'(1 + r % 3));
    wait_idle(50000);
  endtask

  // ----------------------------------------------------------------------
  // Workload
  // ----------------------------------------------------------------------

  logic [23:0]  work_fallback [$];
  logic [18:0]  work_tag;

  // The workload gives the power figure, so the return lines stay at 0
  // between beats there.
  task automatic workload_setup();
    junk_lines = 1'b0;
    prepare_hits(512);
    work_fallback.delete();
    if (index inside {3'd2, 3'd5, 3'd6, 3'd7}) begin
      next_region();
      work_tag = random_tag();
      for (int i = 0; i < span(4); i++) begin
        work_fallback.push_back(region_set(i));
        preload(work_fallback[i], work_tag, 1'b1, 2'b11, 2'b00);
        flip_two(work_fallback[i], 1'b0);
        flip_two(work_fallback[i], 1'b1);
        issue(OP_READ, work_fallback[i], work_tag, 2'b11);
        issue(OP_WRITE, work_fallback[i], work_tag, 2'b11);
      end
      wait_idle(20000);
    end
  endtask

  // sustained two-sector hits with L2 always ready, counted in a window
  task automatic workload_rate();
    for (int r = 0; r < 1300; r++)
      issue_hit(r);
    count_from = cycle + 400;
    count_to   = cycle + 2400;
    hit_beats  = 0;
    wait_idle(50000);
  endtask

  // L2 stalls on four slices, codec traffic from fallback reads and packets
  task automatic workload_mix();
    logic [31:0] ticket [$];
    for (int r = 0; r < 600; r++) begin
      if (work_fallback.size() != 0 && r % 120 == 20)
        issue(OP_READ, work_fallback[(r / 120) % 4], work_tag, 2'b11);
      else if (index < 4 && r % 6 == 3)
        ticket.push_back(issue_config(1'b0, 8'h00, 32'd0));
      else if (index == 3'd4 && r % 6 == 1)
        issue(OP_WRITE, hit_sets[r % 512], other_tag(hit_tag), 2'b11);
      else
        issue_hit(r);
      if (r == 250 && index < 4)
        rsp_mode = 2;
    end
    wait_idle(100000);
    rsp_mode   = 0;
    junk_lines = 1'b1;
    foreach (ticket[i]) begin
      if (!config_result.exists(ticket[i]) || config_result[ticket[i]] != 32'h0DC5_0100)
        fail("CONFIG read of ID in the workload mismatched");
      config_result.delete(ticket[i]);
    end
  endtask

  // ----------------------------------------------------------------------
  // Power-up contents of the map
  // ----------------------------------------------------------------------

  // Map words at power-up under +macro_init, worked out as the macro model
  // fills them
  function automatic logic [31:0] power_up_word(input int address);
    string       fill;
    int          seed;
    logic [63:0] state;
    if (!$value$plusargs("macro_init=%s", fill))
      return '0;
    if (fill == "ones")
      return '1;
    if (fill != "random")
      return '0;
    if (!$value$plusargs("macro_seed=%d", seed))
      seed = 1;
    state = {32'(seed), 32'(address * 64)} ^ 64'h9E37_79B9_7F4A_7C15;
    for (int i = 0; i < 4; i++) begin
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
    end
    return state[63:32] ^ state[31:0];
  endfunction

  // A lookup of the set in key word k reaches it when every slot from the
  // set's home slot up to k is in use
  function automatic logic reachable(input int k, input logic [23:0] set);
    logic [31:0] key;
    for (int j = int'(set[6:0]); j != k; j = (j + 1) % 128) begin
      key = power_up_word(2 * j);
      if (!key[31])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Sets that the power-up key words name, where a lookup would find them,
  // are read and filled as normal sets. So is a set on the same home slot
  // that no key names.
  task automatic power_traffic();
    logic [31:0] key;
    logic [23:0] set [$];
    logic [18:0] tag [$];
    logic [18:0] other;
    logic        known;

    for (int k = 0; k < 128 && set.size() < span(8); k++) begin
      key   = power_up_word(2 * k);
      known = 1'b0;
      foreach (set[i])
        known |= set[i] == key[23:0];
      if (key[31] && key[28] && !known && reachable(k, key[23:0])) begin
        set.push_back(key[23:0]);
        tag.push_back(19'(power_up_word(2 * k + 1)));
        set.push_back({key[23:7] ^ 17'h1_5A5A, key[6:0]});
        tag.push_back(tag[$]);
      end
    end
    if (set.size() == 0)
      fail("bench: no key word in use at power-up; run with +macro_init=random or ones");

    foreach (set[i]) begin
      other = other_tag(tag[i]);
      preload(set[i], tag[i], 1'b1, 2'b11, i % 2 == 0 ? 2'b01 : 2'b10);
      issue(OP_READ, set[i], tag[i], 2'b11);
      issue(OP_FILL, set[i], other, 2'b11);
      issue(OP_READ, set[i], other, 2'b11);
      issue(OP_WRITE, set[i], tag[i], 2'b01);
      issue(OP_READ, set[i], tag[i], 2'b11);
    end
    wait_idle(20000);
  endtask

  // ----------------------------------------------------------------------
  // Dirty sector lost to a double error
  // ----------------------------------------------------------------------

  // Line B holds the only copy of sector 0, dirty, and sector 1 clean.
  // Sector 0 takes a double error, a READ of line A on the set comes first,
  // then B is read, written over and replaced. The sets go step by step
  // together, so that each waits only for its own previous request.
  task automatic lost_dirty();
    logic [23:0] set [4];
    logic [18:0] line_a [4];
    logic [18:0] line_b [4];
    logic [18:0] line_c [4];
    logic [1:0]  faulted [4];

    next_region();
    for (int c = 0; c < span(4); c++) begin
      faulted[c] = c < 2 ? 2'b01 : 2'b10;
      line_b[c]  = random_tag();
      line_a[c]  = other_tag(line_b[c]);
      line_c[c]  = other_tag(line_b[c]);
      set[c]     = region_set(c);
      preload(set[c], line_b[c], 1'b1, 2'b11, faulted[c]);
      flip_two(set[c], faulted[c][1]);
    end

    // B written over in even sets, replaced by C in odd ones
    for (int step = 0; step < span(7); step++) begin
      for (int c = 0; c < span(4); c++) begin
        case (step)
          0:       issue(OP_READ, set[c], line_a[c], faulted[c]);
          1:       issue(OP_READ, set[c], line_b[c], faulted[c]);
          2:       issue(OP_READ, set[c], line_b[c], 2'b11);
          3:       issue(OP_READ, set[c], line_a[c], 2'b11);
          4:       issue(OP_WRITE, set[c], c % 2 == 0 ? line_b[c] : line_c[c], c % 2 == 0 ? faulted[c] : 2'b11);
          5:       issue(c % 2 == 0 ? OP_READ : OP_FILL, set[c], c % 2 == 0 ? line_b[c] : line_c[c], 2'b11);
          default: issue(OP_READ, set[c], line_c[c], 2'b11);
        endcase
        if (step == 5 && c % 2 == 0)
          issue(OP_FILL, set[c], line_c[c], 2'b11);
      end
    end
    wait_idle(20000);
  endtask

  // ----------------------------------------------------------------------
  // FILL after a newer WRITE of the line
  // ----------------------------------------------------------------------

  // READ A misses, WRITE A sector 0 installs newer data, then the FILL of
  // both sectors arrives with the old data. Sector 0 keeps the newer data,
  // which a READ returns and a replacement returns as a VICTIM. Sets 2 and 3
  // are in the fallback format. The sets go step by step together.
  task automatic late_fill();
    logic [23:0] set [4];
    logic [18:0] line_a [4];
    logic [18:0] line_z [4];
    logic [1:0]  written [4];

    next_region();
    for (int c = 0; c < span(4); c++) begin
      written[c] = c % 2 == 0 ? 2'b01 : 2'b10;
      line_z[c]  = random_tag();
      line_a[c]  = other_tag(line_z[c]);
      set[c]     = region_set(c);
      preload(set[c], line_z[c], 1'b1, 2'b11, 2'b00);
      if (c >= 2) begin
        flip_two(set[c], 1'b0);
        flip_two(set[c], 1'b1);
        issue(OP_READ, set[c], line_z[c], 2'b11);
      end
    end

    for (int step = 0; step < span(8); step++) begin
      for (int c = 0; c < span(4); c++) begin
        case (step)
          0:       issue(OP_READ, set[c], line_a[c], written[c]);
          1:       issue(OP_WRITE, set[c], line_a[c], written[c]);
          2, 4:    issue(OP_FILL, set[c], line_a[c], 2'b11);
          3, 5:    issue(OP_READ, set[c], line_a[c], 2'b11);
          6:       issue(OP_WRITE, set[c], line_z[c], 2'b11);
          default: issue(OP_READ, set[c], line_z[c], 2'b11);
        endcase
      end
    end
    wait_idle(20000);
  endtask

  // ----------------------------------------------------------------------
  // Core reset between clock edges with map updates in flight
  // ----------------------------------------------------------------------

  logic [23:0]  stable_set [$];
  logic [18:0]  stable_tag;
  logic [23:0]  volatile_set [$];
  logic [18:0]  volatile_tag;
  int           edges_round_count;

  // fallback sets written before the first reset and never touched again
  task automatic edges_prepare();
    prepare_hits(256);
    next_region();
    stable_set.delete();
    stable_tag        = random_tag();
    edges_round_count = 0;
    for (int i = 0; i < span(4); i++) begin
      stable_set.push_back(region_set(i));
      faulted_pair(stable_set[i], stable_tag);
      issue(OP_READ, stable_set[i], stable_tag, 2'b11);
      issue(OP_WRITE, stable_set[i], stable_tag, 2'b11);
    end
    wait_idle(20000);
  endtask

  function automatic void faulted_pair(input logic [23:0] set, input logic [18:0] tag);
    preload(set, tag, 1'b1, 2'b11, 2'b01);
    flip_two(set, 1'b0);
    flip_two(set, 1'b1);
  endfunction

  // fresh fallback sets for the writes of one round
  task automatic edges_round();
    next_region();
    edges_round_count++;
    volatile_set.delete();
    volatile_tag = random_tag();
    for (int i = 0; i < span(6); i++) begin
      volatile_set.push_back(region_set(i));
      faulted_pair(volatile_set[i], volatile_tag);
      issue(OP_READ, volatile_set[i], volatile_tag, 2'b11);
    end
    wait_idle(20000);
  endtask

  // Writes and fills through the fallback engine and new double errors,
  // mixed into hits; returns at once, and the reset comes while it runs
  task automatic edges_traffic();
    logic [23:0] set;
    drop_on_reset = 1'b1;
    cmd_mode      = index[0] ? 1 : 0;
    for (int r = 0; r < 60; r++) begin
      case ((r + int'(index)) % 4)
        0: begin
          set = region_set(100 + r);
          if (r % 8 < 4) begin
            faulted_pair(set, volatile_tag);
          end else begin
            preload(set, volatile_tag, 1'b1, 2'b11, 2'b10);
            flip_two(set, 1'b0);
          end
          issue(OP_READ, set, volatile_tag, 2'b11);
        end
        1:       issue(OP_WRITE, volatile_set[r % 6], other_tag(volatile_tag), 2'(1 + r % 3));
        2:       issue(OP_FILL, volatile_set[(r + 3) % 6], volatile_tag, 2'b11);
        default: issue_hit(r);
      endcase
    end
  endtask

  // After the reset the map holds the stable sets as they were, the sets
  // that completed before the reset, and at most the sets entered by
  // requests that the reset cut short
  task automatic edges_after();
    logic [31:0] status;
    int          sets;
    int          most;

    wait_idle(20000);
    config_access(1'b0, 8'(8'h10 + 4 * index), 32'd0, status);
    sets = int'(status[7:0]);
    most = u_ref.map_sets();
    if (sets > most || sets < most - unsure_sets || status[15:8] != 8'(u_ref.refused))
      fail($sformatf("SLICE_STATUS after a reset between edges reads %08h, expected %0d to %0d sets and %0d refused",
                     status, most - unsure_sets, most, u_ref.refused));

    foreach (stable_set[i])
      issue(OP_READ, stable_set[i], stable_tag, 2'b11);
    for (int r = 0; r < span(24); r++)
      issue_hit(r * 7 + edges_round_count);
    wait_idle(20000);
    drop_on_reset = 1'b0;
    cmd_mode      = 0;
  endtask

  // ----------------------------------------------------------------------
  // Hit latency after an L2 stall
  // ----------------------------------------------------------------------

  // Reads stream with one cycle in 18 free of beats. L2 stalls once, long
  // enough to queue about nine responses, and then stays ready.
  task automatic stall_latency();
    int from;
    prepare_hits(512);
    cmd_mode = 3;
    from     = answered;
    for (int r = 0; r < 900; r++)
      issue_hit(r);
    while (answered < from + 200)
      @(posedge clk);
    rsp_mode = 3;
    repeat (8 + int'(index) % 4) @(posedge clk);
    rsp_mode       = 0;
    strict_checked = 0;
    late_checked   = 0;
    latency_state  = 1;
    wait_idle(50000);
    latency_state = 0;
    cmd_mode      = 0;
    if (latency_queued < 6 || strict_checked < 1000)
      fail($sformatf("bench: %0d responses queued by the stall and %0d timed after it", latency_queued,
                     strict_checked));
    $display("slice %0d: q = %0d after the stall, %0d responses late while g < q, %0d in five cycles after",
             index, latency_queued, late_checked, strict_checked);
  endtask

  // ----------------------------------------------------------------------
  // Return buffer full
  // ----------------------------------------------------------------------

  // L2 stays closed while 64 two-sector READs fill the tracker, which
  // queues 127 responses behind the response register. L2 then takes one
  // response at a time. Whenever a line retires, the next READ takes it
  // and its two beats fill the last free slots, so all 128 slots are full
  // with the head two slots further on each time. Run first after a
  // reset, the head is then on slots 1, 3, 5 and 7.
  task automatic buffer_full();
    longint limit;
    int     earlier;
    int     full;

    cmd_mode   = 0;
    rsp_mode   = 4;
    rsp_pulses = 0;
    prepare_hits(96);
    for (int r = 0; r < span(72); r++)
      issue_hit(r);
    limit = cycle + 2000;
    while (beat_queue.size() < 128 && cycle < limit)
      @(posedge clk);

    full = 0;
    for (int k = 0; k < span(8); k++) begin
      earlier    = accepted;
      rsp_pulses = 1;
      repeat (8) @(posedge clk);
      if (accepted != earlier) begin
        limit = cycle + 400;
        while (beat_queue.size() < 129 && cycle < limit)
          @(posedge clk);
        if (beat_queue.size() == 129)
          full++;
        repeat (4) @(posedge clk);
      end
    end
    if (full < 4)
      fail($sformatf("bench: the return buffer was seen full %0d times, not 4", full));

    rsp_mode = 0;
    wait_idle(20000);
  endtask

  // ----------------------------------------------------------------------
  // Core reset while a write waits for hbm_cmd_ready
  // ----------------------------------------------------------------------

  logic [23:0]  held_set [$];
  logic [18:0]  held_tag;
  int           dones;

  initial
    dones = 0;

  always @(posedge clk)
    if (l2_rsp_valid && l2_rsp_ready && l2_rsp_status[2:0] == ST_DONE)
      dones++;

  // Writes that were acknowledged by DONE before the reset must be in HBM
  // once the quiet time is over
  function automatic void check_acked();
    foreach (acked_writes[j])
      if (peek(acked_writes[j].set, acked_writes[j].sector) != acked_writes[j].beat)
        fail($sformatf("WRITE to set %06h sector %0d was acknowledged by DONE before rst_n and is not in HBM after the quiet time",
                       acked_writes[j].set, acked_writes[j].sector));
    acked_writes.delete();
  endfunction

  // WRITEs that hit, then the controller holds hbm_cmd_ready low once their
  // reads are out; the top asserts rst_n after a DONE or 400 cycles
  task automatic held_write();
    int     reads;
    int     earlier;
    longint limit;

    drop_on_reset = 1'b1;
    next_region();
    held_set.delete();
    held_tag = random_tag();
    for (int i = 0; i < span(4); i++) begin
      held_set.push_back(region_set(i));
      preload(held_set[i], held_tag, 1'b1, 2'b11, 2'(random32()));
    end
    reads  = reads_seen;
    earlier = dones;
    for (int i = 0; i < span(4); i++)
      issue(OP_WRITE, held_set[i], held_tag, 2'b11);
    limit = cycle + 400;
    while (reads_seen < reads + 8 && cycle < limit)
      @(posedge clk);
    ready_low_from = cycle + 2;
    limit = cycle + 400;
    while (dones == earlier && cycle < limit)
      @(posedge clk);
    repeat (8) @(posedge clk);
  endtask

  task automatic held_write_after();
    repeat (4) @(posedge clk);
    while (in_reset)
      @(posedge clk);
    while (cycle < quiet_end + 2)
      @(posedge clk);
    ready_low_from = -1;
    if (!waiting_at_reset)
      fail("bench: no write command was waiting for hbm_cmd_ready when rst_n fell");
    $display("slice %0d: %0d writes acknowledged by DONE were not yet taken by the controller at the reset", index,
             acked_writes.size());
    check_acked();
    foreach (held_set[i])
      issue(OP_READ, held_set[i], held_tag, 2'b11);
    wait_idle(20000);
    drop_on_reset = 1'b0;
  endtask

  // ----------------------------------------------------------------------
  // Core reset at each cycle of a request's writes
  // ----------------------------------------------------------------------

  localparam int CUT_FALLBACK = 0;
  localparam int CUT_M3       = 1;
  localparam int CUT_M4       = 2;
  localparam int CUT_M5       = 3;
  localparam int CUT_M5D      = 4;

  logic [18:0]  cut_tag [3];
  int           cut_lines [3];
  int           cut_split;
  int           cut_count;
  map_entry_t   line_entry [3];
  logic [287:0] line_beat [3][2];

  function automatic string cut_name(input int kind);
    case (kind)
      CUT_FALLBACK: return "fallback WRITE";
      CUT_M3:       return "M-3";
      CUT_M4:       return "M-4";
      CUT_M5:       return "M-5";
      default:      return "M-5d";
    endcase
  endfunction

  // Tags A, B and C are cut_tag[0] to [2]
  function automatic void cut_prepare(input int kind, input logic [23:0] set);
    case (kind)
      CUT_FALLBACK: begin
        preload(set, cut_tag[0], 1'b1, 2'b11, 2'b00);
        flip_two(set, 1'b0);
        flip_two(set, 1'b1);
        issue(OP_READ, set, cut_tag[0], 2'b11);
        issue(OP_FILL, set, cut_tag[0], 2'b11);
      end
      CUT_M3: begin
        preload(set, cut_tag[0], 1'b1, 2'b11, 2'b00);
        flip_two(set, 1'b0);
        flip_two(set, 1'b1);
        issue(OP_READ, set, cut_tag[0], 2'b11);
        issue(OP_WRITE, set, cut_tag[0], 2'b10);
      end
      CUT_M4: begin
        preload(set, cut_tag[1], 1'b1, 2'b11, 2'b00);
        flip_two(set, 1'b0);
        issue(OP_READ, set, cut_tag[1], 2'b01);
      end
      default: begin
        preload(set, cut_tag[0], 1'b1, 2'b11, 2'b00);
        issue(OP_WRITE, set, cut_tag[0], 2'b10);
      end
    endcase
  endfunction

  function automatic void cut_issue(input int kind, input logic [23:0] set);
    case (kind)
      CUT_FALLBACK: issue(OP_WRITE, set, cut_tag[1], 2'b11);
      CUT_M3:       issue(OP_WRITE, set, cut_tag[1], 2'b11);
      CUT_M4:       issue(OP_WRITE, set, cut_tag[0], 2'b10);
      CUT_M5:       issue(OP_FILL, set, cut_tag[1], 2'b11);
      default:      issue(OP_WRITE, set, cut_tag[1], 2'b01);
    endcase
  endfunction

  function automatic logic [1:0] cut_mask(input int kind);
    case (kind)
      CUT_M4:  return 2'b10;
      CUT_M5D: return 2'b01;
      default: return 2'b11;
    endcase
  endfunction

  // READs that judge the map after the cut, then requests that the model
  // checks on the line that they showed
  function automatic void cut_reads(input int kind, input logic [23:0] set);
    case (kind)
      CUT_FALLBACK: begin
        issue(OP_READ, set, cut_tag[0], 2'b11);
        issue(OP_READ, set, cut_tag[1], 2'b11);
      end
      CUT_M3: begin
        issue(OP_READ, set, cut_tag[0], 2'b10);
        issue(OP_READ, set, cut_tag[1], 2'b11);
      end
      default: begin
        issue(OP_READ, set, cut_tag[0], 2'b10);
        issue(OP_READ, set, cut_tag[1], 2'b10);
      end
    endcase
  endfunction

  function automatic void cut_after(input int kind, input logic [23:0] set);
    case (kind)
      CUT_M5: begin
        issue(OP_WRITE, set, cut_tag[0], 2'b10);
        issue(OP_READ, set, cut_tag[1], 2'b01);
      end
      CUT_M5D: begin
        issue(OP_WRITE, set, cut_tag[1], 2'b01);
        issue(OP_WRITE, set, cut_tag[2], 2'b11);
      end
      CUT_FALLBACK: begin
        issue(OP_WRITE, set, cut_tag[2], 2'b11);
      end
      default: begin
      end
    endcase
  endfunction

  // Does every judged READ match the answers of line c?
  function automatic logic line_matches(input int c);
    int          count;
    logic        found;
    foreach (judged_reads[r]) begin
      u_ref.read_as(line_entry[c], line_beat[c][0], line_beat[c][1], judged_reads[r].id, judged_reads[r].addr,
                    judged_reads[r].mask);
      count = 0;
      foreach (observed[o])
        if (observed[o].id == judged_reads[r].id)
          count++;
      if (count != u_ref.responses.size())
        return 1'b0;
      foreach (u_ref.responses[p]) begin
        found = 1'b0;
        foreach (observed[o])
          if (observed[o].id == judged_reads[r].id && observed[o].sector == u_ref.responses[p].sector &&
              observed[o].status == u_ref.responses[p].status && observed[o].tag == u_ref.responses[p].tag &&
              observed[o].data == u_ref.responses[p].data)
            found = 1'b1;
        if (!found)
          return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Line 0 is the line before the request, 1 the one it installs and 2 the
  // line invalid. Only line 1 may remain once the DONE has gone out.
  function automatic void judge(input int kind, input logic [23:0] set, input int offset, input int hold,
                                input logic acked);
    int           matched;
    int           corrected;
    int           uncorrectable;
    logic [255:0] old_data [2];
    logic [255:0] new_data [2];
    string        held_text;
    string        acked_text;

    matched = -1;
    for (int c = 0; c < span(3); c++)
      if (matched < 0 && (!acked || c == 1) && line_matches(c))
        matched = c;
    if (matched >= 0) begin
      cut_lines[matched]++;
      u_ref.settle(set, line_entry[matched], peek(set, 1'b0), peek(set, 1'b1));
      return;
    end

    for (int s = 0; s < 2; s++) begin
      old_data[s] = u_ref.decode72x4(line_beat[0][s], corrected, uncorrectable);
      new_data[s] = u_ref.decode72x4(line_beat[1][s], corrected, uncorrectable);
    end
    held_text  = "";
    acked_text = "";
    if (hold >= 0)
      held_text = $sformatf(", hbm_cmd_ready low from cycle %0d", hold);
    if (acked)
      acked_text = " (its DONE had gone out, so only the new line is allowed)";
    fail($sformatf("%s cut by rst_n %0d cycles after its acceptance%s: the set shows neither the old line, the new line nor an invalid line%s",
                   cut_name(kind), offset, held_text, acked_text));
    foreach (observed[o]) begin
      $display("  READ id %0d sector %0d: status %0d tag %05h data %064h", observed[o].id, observed[o].sector,
               observed[o].status, observed[o].tag, observed[o].data);
      if (observed[o].status[2:0] == ST_HIT && observed[o].tag == cut_tag[0] && observed[o].data == new_data[observed[o].sector]
          && new_data[observed[o].sector] != old_data[observed[o].sector])
        $display("  old tag %05h with the new line's data", cut_tag[0]);
      if (observed[o].status[2:0] == ST_HIT && observed[o].tag == cut_tag[1] && observed[o].data == old_data[observed[o].sector]
          && new_data[observed[o].sector] != old_data[observed[o].sector])
        $display("  new tag %05h with the old line's data", cut_tag[1]);
    end
  endfunction

  // One cut: the request on a fresh set, rst_n asked for at the given cycle
  // after its acceptance, and hbm_cmd_ready low from cycle hold (-1 none)
  task automatic cut_once(input int kind, input logic [23:0] set, input int offset, input int hold);
    longint limit;
    logic   acked;
    logic [279:0] sector_fields [2];

    cut_prepare(kind, set);
    wait_idle(20000);
    line_entry[0]   = u_ref.entry_of(set);
    line_beat[0][0] = u_ref.stored(set, 1'b0);
    line_beat[0][1] = u_ref.stored(set, 1'b1);

    watch_set         = set;
    watch_accept      = -1;
    watch_first_write = -1;
    watch_done        = -1;
    watch_armed       = 1'b1;
    cut_issue(kind, set);
    limit = cycle + 2000;
    while (watch_accept < 0 && cycle < limit)
      @(posedge clk);
    line_entry[1]   = u_ref.entry_of(set);
    line_beat[1][0] = u_ref.stored(set, 1'b0);
    line_beat[1][1] = u_ref.stored(set, 1'b1);
    line_entry[2]   = u_ref.invalid_entry(line_entry[0], cut_mask(kind));
    line_beat[2][0] = line_beat[0][0];
    line_beat[2][1] = line_beat[0][1];
    if (offset < 0) begin
      wait_idle(20000);
      return;
    end

    if (hold >= 0)
      ready_low_from = watch_accept + hold;
    cut_at = watch_accept + offset;
    limit  = cycle + 2000;
    while (!in_reset && cycle < limit)
      @(posedge clk);
    acked = watch_done >= 0;
    while (in_reset)
      @(posedge clk);
    while (cycle < quiet_end + 2)
      @(posedge clk);
    ready_low_from = -1;
    cut_at         = -1;
    cut_count++;
    check_acked();

    if (kind == CUT_M5 || kind == CUT_M5D) begin
      sector_fields[0] = u_ref.decode288(peek(set, 1'b0));
      sector_fields[1] = u_ref.decode288(peek(set, 1'b1));
      if (sector_fields[0][274:256] != sector_fields[1][274:256])
        cut_split++;
    end else begin
      judged_reads.delete();
      observed.delete();
      judge_set = set;
      judging   = 1'b1;
      cut_reads(kind, set);
      while (requests.size() != 0 || l2_req_valid)
        @(posedge clk);
      judging = 1'b0;
      wait_idle(20000);
      judge(kind, set, offset, hold, acked);
    end
    cut_after(kind, set);
    wait_idle(20000);
  endtask

  task automatic cut_sweep(input int kind);
    int first;
    int last;
    int offsets [$];
    int holds [$];

    drop_on_reset = 1'b1;
    next_region();
    cut_tag[0] = random_tag();
    cut_tag[1] = other_tag(cut_tag[0]);
    cut_tag[2] = other_tag(cut_tag[0]);
    while (cut_tag[2] == cut_tag[1])
      cut_tag[2] = other_tag(cut_tag[0]);
    for (int c = 0; c < 3; c++)
      cut_lines[c] = 0;
    cut_split = 0;
    cut_count = 0;

    // the request's timing without a reset, then every cycle from before
    // the first HBM write to after the DONE. The fallback WRITE also gets
    // its map lookup, sparsely, and every other cycle with the controller
    // holding hbm_cmd_ready low from the first HBM write.
    offsets.push_back(-1);
    holds.push_back(-1);
    for (int i = 0; i < offsets.size(); i++) begin
      cut_once(kind, region_set(i), offsets[i], holds[i]);
      if (i == 0) begin
        first = int'(watch_first_write - watch_accept);
        last  = int'(watch_done - watch_accept);
        $display("slice %0d: %s first HBM write %0d cycles and DONE %0d cycles after acceptance", index, cut_name(kind),
                 first, last);
        if (watch_first_write < 0 || watch_done < 0)
          fail($sformatf("bench: %s without a reset issued no HBM write or no DONE", cut_name(kind)));
        for (int offset = first - (kind == CUT_M4 ? 8 : 2); offset <= last + 1; offset++) begin
          offsets.push_back(offset);
          holds.push_back(-1);
        end
        if (kind == CUT_FALLBACK) begin
          for (int offset = 4; offset < first - 2; offset += 16) begin
            offsets.push_back(offset);
            holds.push_back(-1);
          end
          for (int offset = first - 1; offset <= last + 5; offset += 2) begin
            offsets.push_back(offset);
            holds.push_back(first);
          end
        end
      end
    end

    $display("slice %0d: %s sweep of %0d resets left the old line %0d times, the new line %0d times, an invalid line %0d times, a split line %0d times",
             index, cut_name(kind), cut_count, cut_lines[0], cut_lines[1], cut_lines[2], cut_split);
    if ((kind == CUT_M5 || kind == CUT_M5D) && cut_split == 0)
      fail($sformatf("bench: no reset of the %s sweep fell between the two HBM writes", cut_name(kind)));
    if (kind != CUT_M5 && kind != CUT_M5D && (cut_lines[0] + cut_lines[2] == 0 || cut_lines[1] == 0) && errors == 0)
      fail($sformatf("bench: every reset of the %s sweep fell on the same side of the map update", cut_name(kind)));
    drop_on_reset = 1'b0;
  endtask

  // ----------------------------------------------------------------------
  // Directed cases
  // ----------------------------------------------------------------------

  function automatic string status_name(input logic [2:0] status);
    case (status)
      ST_HIT:    return "HIT";
      ST_MISS:   return "MISS";
      ST_VICTIM: return "VICTIM";
      ST_DONE:   return "DONE";
      ST_POISON: return "POISON";
      ST_CONFIG: return "CONFIG";
      default:   return $sformatf("code %0d", status);
    endcase
  endfunction

  function automatic void show_seen();
    if (seen.size() == 0)
      $display("  no response");
    foreach (seen[i])
      $display("  seen: set %06h op %0d tag %05h, sector %0d %s with tag %05h", seen[i].set, seen[i].op,
               seen[i].asked, seen[i].sector, status_name(seen[i].status), seen[i].tag);
  endfunction

  // one request, alone on the slice, with every response recorded
  task automatic directed(input logic [1:0] op, input logic [23:0] set, input logic [18:0] tag,
                          input logic [1:0] mask);
    seen.delete();
    seeing = 1'b1;
    issue(op, set, tag, mask);
    wait_idle(20000);
    seeing = 1'b0;
  endtask

  // The response of the last directed request for a sector and kind, with
  // its tag and, when asked, its data
  function automatic void expect_seen(input string what, input logic sector, input logic [2:0] status,
                                      input logic [18:0] tag, input logic [255:0] data, input logic with_data);
    foreach (seen[i]) begin
      if (seen[i].sector == sector && seen[i].status == status) begin
        if (seen[i].tag != tag) begin
          fail($sformatf("%s: %s for sector %0d with tag %05h, expected tag %05h", what, status_name(status), sector,
                         seen[i].tag, tag));
          show_seen();
        end else if (with_data && seen[i].data != data) begin
          fail($sformatf("%s: %s for sector %0d with tag %05h and data %064h, expected data %064h", what,
                         status_name(status), sector, tag, seen[i].data, data));
        end
        return;
      end
    end
    fail($sformatf("%s: no %s for sector %0d", what, status_name(status), sector));
    show_seen();
  endfunction

  function automatic void expect_count(input string what, input int count);
    if (seen.size() != count) begin
      fail($sformatf("%s: %0d responses, expected %0d", what, seen.size(), count));
      show_seen();
    end
  endfunction

  // ----------------------------------------------------------------------
  // Core reset while a VICTIM or POISON waits for L2
  // ----------------------------------------------------------------------

  localparam logic [18:0] LINE_A = 19'h500;
  localparam logic [18:0] LINE_B = 19'h501;
  localparam logic [18:0] LINE_C = 19'h502;

  // L2 holds l2_rsp_ready low from before the request on, and rst_n is
  // wanted from a given number of cycles after its acceptance. The top
  // asserts it once every slice wants it. A VICTIM or POISON of the request
  // must then wait on l2_rsp_* as the reset falls. The controller returns
  // reads in four cycles here.
  task automatic cut_stalled(input string what, input logic [1:0] op, input logic [23:0] set,
                             input logic [18:0] tag, input logic [1:0] mask, input int offset);
    longint limit;
    string  first;

    rsp_mode          = 3;
    read_latency      = 4;
    drop_on_reset     = 1'b1;
    watch_set         = set;
    watch_accept      = -1;
    watch_first_write = -1;
    watch_done        = -1;
    watch_armed       = 1'b1;
    issue(op, set, tag, mask);
    limit = cycle + 2000;
    while (watch_accept < 0 && cycle < limit)
      @(posedge clk);
    while (cycle < watch_accept + offset)
      @(posedge clk);
    reset_wanted = 1'b1;
    limit        = cycle + 4000;
    while (!in_reset && cycle < limit)
      @(posedge clk);
    reset_wanted = 1'b0;
    while (in_reset)
      @(posedge clk);
    while (cycle < quiet_end + 2)
      @(posedge clk);
    rsp_mode      = 0;
    read_latency  = HBM_LATENCY;
    drop_on_reset = 1'b0;
    check_acked();

    if (reset_at < watch_accept + offset || !reset_rsp_valid || reset_rsp_id != watch_id ||
        !(reset_rsp_status[2:0] inside {ST_VICTIM, ST_POISON}))
      fail($sformatf("bench: %s: rst_n %0d cycles after acceptance found no VICTIM or POISON of it waiting on L2",
                     what, reset_at - watch_accept));
    if (watch_first_write < 0)
      first = "none";
    else
      first = $sformatf("%0d cycles after acceptance", watch_first_write - watch_accept);
    $display("slice %0d: %s cut by rst_n %0d cycles after acceptance, with %s waiting on L2; first HBM write %s",
             index, what, reset_at - watch_accept, status_name(reset_rsp_status[2:0]), first);
  endtask

  // WRITE A of both sectors has its DONE, then WRITE B of the set waits
  // with its VICTIMs for L2. After the reset A is still in HBM.
  task automatic reset_victim();
    logic [23:0]  set;
    logic [287:0] beat;
    logic [255:0] kept [2];
    string        what;

    next_region();
    set = region_set(0);
    preload(set, LINE_A, 1'b1, 2'b11, 2'b00);
    directed(OP_WRITE, set, LINE_A, 2'b11);
    expect_count("WRITE A", 1);
    for (int s = 0; s < 2; s++) begin
      beat    = u_ref.stored(set, 1'(s));
      kept[s] = beat[255:0];
    end

    cut_stalled("normal-format WRITE B", OP_WRITE, set, LINE_B, 2'b11, 40);
    what = "READ A after rst_n cut a WRITE B whose VICTIMs were not taken";
    directed(OP_READ, set, LINE_A, 2'b11);
    expect_seen(what, 1'b0, ST_HIT, LINE_A, kept[0], 1'b1);
    expect_seen(what, 1'b1, ST_HIT, LINE_A, kept[1], 1'b1);
    expect_count(what, 2);
  endtask

  // Line A in the map with sector 0 dirty; a fallback WRITE B misses and
  // waits with its VICTIM for L2. After the reset the map still holds A.
  task automatic victim_fallback();
    logic [23:0]  set;
    logic [255:0] kept;
    int           corrected;
    int           uncorrectable;
    string        what;

    next_region();
    set = region_set(0);
    preload(set, LINE_A, 1'b1, 2'b11, 2'b01);
    flip_two(set, 1'b0);
    directed(OP_READ, set, LINE_A, 2'b01);
    expect_seen("READ A of a faulted sector", 1'b0, ST_POISON, '0, '0, 1'b0);
    directed(OP_WRITE, set, LINE_A, 2'b01);
    expect_count("WRITE A of the poisoned sector", 1);
    kept = u_ref.decode72x4(u_ref.stored(set, 1'b0), corrected, uncorrectable);

    cut_stalled("fallback WRITE B", OP_WRITE, set, LINE_B, 2'b11, 400);
    what = "READ A after rst_n cut a fallback WRITE B whose VICTIM was not taken";
    directed(OP_READ, set, LINE_A, 2'b11);
    expect_seen(what, 1'b0, ST_HIT, LINE_A, kept, 1'b1);
    expect_seen(what, 1'b1, ST_MISS, LINE_A, '0, 1'b0);
    expect_count(what, 2);
  endtask

  // Line B with sector 0 dirty and beyond repair enters the map under B;
  // a fallback WRITE C waits with the POISON of sector 0 for L2. After the
  // reset B's readers are still told.
  task automatic reset_poison();
    logic [23:0] set;
    string       what;

    next_region();
    set = region_set(0);
    preload(set, LINE_B, 1'b1, 2'b11, 2'b01);
    flip_two(set, 1'b0);
    directed(OP_READ, set, LINE_A, 2'b01);
    expect_seen("READ A of B's faulted sector", 1'b0, ST_MISS, LINE_B, '0, 1'b0);

    cut_stalled("fallback WRITE C", OP_WRITE, set, LINE_C, 2'b11, 400);
    what = "READ B after rst_n cut a WRITE C whose POISON was not taken";
    directed(OP_READ, set, LINE_B, 2'b01);
    expect_seen(what, 1'b0, ST_POISON, '0, '0, 1'b0);
    expect_count(what, 1);
  endtask

  // Line B holds sector 0 dirty and beyond repair, and sector 1 dirty and
  // clean under B. A READ of sector 0, then a WRITE A of it, enter the set
  // and return sector 1 as a VICTIM, and rst_n falls while it waits. The
  // set must not be entered then, so B's sector 1 is still read.
  task automatic reset_convert();
    logic [23:0]  set [2];
    logic [287:0] beat;
    string        what;

    next_region();
    for (int c = 0; c < 2; c++) begin
      set[c] = region_set(c);
      preload(set[c], LINE_B, 1'b1, 2'b11, 2'b11);
      flip_two(set[c], 1'b0);
    end
    repeat (2) @(posedge clk);
    beat = u_ref.stored(set[0], 1'b1);

    cut_stalled("READ B entering the set", OP_READ, set[0], LINE_B, 2'b01, 400);
    what = "READ B of sector 1 after rst_n cut a READ whose VICTIM of it was not taken";
    directed(OP_READ, set[0], LINE_B, 2'b10);
    expect_seen(what, 1'b1, ST_HIT, LINE_B, beat[255:0], 1'b1);
    expect_count(what, 1);

    beat = u_ref.stored(set[1], 1'b1);
    cut_stalled("WRITE A entering the set", OP_WRITE, set[1], LINE_A, 2'b01, 400);
    what = "READ B of sector 1 after rst_n cut a WRITE whose VICTIM of it was not taken";
    directed(OP_READ, set[1], LINE_B, 2'b10);
    expect_seen(what, 1'b1, ST_HIT, LINE_B, beat[255:0], 1'b1);
    expect_count(what, 1);
  endtask

  // ----------------------------------------------------------------------
  // Double-error losses reported to their own line
  // ----------------------------------------------------------------------

  task automatic poison_owner();
    logic [23:0]  set;
    logic [18:0]  line_a;
    logic [18:0]  line_b;
    logic [18:0]  line_c;
    logic [287:0] victim;
    logic [31:0]  status;
    int           fill;
    int           refused_before;
    int           reads;
    string        what;

    next_region();
    line_a = random_tag();
    line_b = other_tag(line_a);
    line_c = other_tag(line_a);
    while (line_c == line_b)
      line_c = other_tag(line_a);

    // (a) both sectors of B dirty and beyond repair, a slot free: no owner
    set = region_set(0);
    preload(set, line_b, 1'b1, 2'b11, 2'b11);
    flip_two(set, 1'b0);
    flip_two(set, 1'b1);
    what = "(a) READ A of both faulted sectors";
    directed(OP_READ, set, line_a, 2'b11);
    expect_seen(what, 1'b0, ST_POISON, '0, '0, 1'b0);
    expect_seen(what, 1'b1, ST_POISON, '0, '0, 1'b0);
    expect_count(what, 2);
    what = "(a) READ B of sector 0 after READ A";
    directed(OP_READ, set, line_b, 2'b01);
    expect_seen(what, 1'b0, ST_POISON, '0, '0, 1'b0);
    expect_count(what, 1);
    what = "(a) READ A again";
    directed(OP_READ, set, line_a, 2'b11);
    expect_seen(what, 1'b0, ST_POISON, '0, '0, 1'b0);
    expect_seen(what, 1'b1, ST_POISON, '0, '0, 1'b0);
    expect_count(what, 2);

    // until a WRITE covers the sector
    what = "(a) WRITE C of sector 0";
    directed(OP_WRITE, set, line_c, 2'b01);
    expect_seen(what, 1'b0, ST_POISON, '0, '0, 1'b0);
    expect_seen(what, 1'b0, ST_DONE, line_c, '0, 1'b0);
    expect_count(what, 2);
    what = "(a) READ B of sector 1 after WRITE C of sector 0";
    directed(OP_READ, set, line_b, 2'b10);
    expect_seen(what, 1'b1, ST_POISON, '0, '0, 1'b0);
    expect_count(what, 1);
    what = "(a) READ C after WRITE C of sector 0";
    directed(OP_READ, set, line_c, 2'b11);
    expect_seen(what, 1'b0, ST_HIT, line_c, '0, 1'b0);
    expect_seen(what, 1'b1, ST_POISON, '0, '0, 1'b0);
    expect_count(what, 2);
    what = "(a) WRITE C of sector 1";
    directed(OP_WRITE, set, line_c, 2'b10);
    expect_seen(what, 1'b1, ST_POISON, '0, '0, 1'b0);
    expect_seen(what, 1'b1, ST_DONE, line_c, '0, 1'b0);
    expect_count(what, 2);
    what = "(a) READ B after WRITE C of both sectors";
    directed(OP_READ, set, line_b, 2'b11);
    expect_seen(what, 1'b0, ST_MISS, line_c, '0, 1'b0);
    expect_seen(what, 1'b1, ST_MISS, line_c, '0, 1'b0);
    expect_count(what, 2);

    // the map filled to 128 sets with lines faulted in both sectors
    next_region();
    fill = 128 - u_ref.map_sets();
    for (int i = 0; i < fill; i++) begin
      set = region_set(i);
      preload(set, line_a, 1'b1, 2'b11, 2'b00);
      flip_two(set, 1'b0);
      flip_two(set, 1'b1);
      issue(OP_READ, set, line_a, 2'b11);
    end
    wait_idle(50000);
    reads = 0;
    do begin
      if (reads != 0)
        repeat (100) @(posedge clk);
      config_access(1'b0, 8'(8'h10 + 4 * index), 32'd0, status);
      reads++;
    end while (status[7:0] != 8'd128 && reads < 10);
    if (status[7:0] != 8'd128 || u_ref.map_sets() != 128)
      fail($sformatf("bench: the map holds %0d sets (model %0d), not 128", status[7:0], u_ref.map_sets()));
    refused_before = int'(status[15:8]);

    // (b) B's sector 0 dirty and beyond repair, sector 1 dirty under B
    next_region();
    set = region_set(0);
    preload(set, line_b, 1'b1, 2'b11, 2'b11);
    flip_two(set, 1'b0);
    repeat (2) @(posedge clk);
    victim = u_ref.stored(set, 1'b1);
    what = "(b) WRITE A of sector 0 on a refused set";
    directed(OP_WRITE, set, line_a, 2'b01);
    expect_seen(what, 1'b1, ST_VICTIM, line_b, victim[255:0], 1'b1);
    expect_seen(what, 1'b0, ST_POISON, line_b, '0, 1'b0);
    expect_seen(what, 1'b0, ST_DONE, line_a, '0, 1'b0);
    expect_count(what, 3);

    // (c) B's sector 0 dirty and beyond repair, sector 1 clean under B
    set = region_set(1);
    preload(set, line_b, 1'b1, 2'b11, 2'b01);
    flip_two(set, 1'b0);
    what = "(c) READ A of both sectors on a refused set";
    directed(OP_READ, set, line_a, 2'b11);
    expect_seen(what, 1'b1, ST_MISS, line_b, '0, 1'b0);
    expect_seen(what, 1'b0, ST_MISS, line_b, '0, 1'b0);
    expect_count(what, 2);
    what = "(c) READ B of sector 0 on a refused set";
    directed(OP_READ, set, line_b, 2'b01);
    expect_seen(what, 1'b0, ST_POISON, '0, '0, 1'b0);
    expect_count(what, 1);

    config_access(1'b0, 8'(8'h10 + 4 * index), 32'd0, status);
    if (int'(status[15:8]) != refused_before + 3 || status[7:0] != 8'd128)
      fail($sformatf("SLICE_STATUS after three refusals reads %08h, expected %0d sets and %0d refused", status, 128,
                     refused_before + 3));
  endtask

  // ----------------------------------------------------------------------
  // Request transfers back to back
  // ----------------------------------------------------------------------

  function automatic string cycles_of(input longint at [$]);
    string text;
    text = "";
    foreach (at[i])
      text = {text, $sformatf(" %0d", at[i] - at[0])};
    return text;
  endfunction

  // 16 single-sector READs to sets whose home slots are free, every entry
  // free and the controller always ready
  task automatic request_rate();
    logic [23:0] set [16];
    logic [18:0] tag;
    int          count;

    wait_idle(20000);
    cmd_mode = 0;
    rsp_mode = 0;
    next_region();
    tag   = random_tag();
    count = 0;
    for (int home = 0; home < 128 && count < 16; home++) begin
      if (!u_ref.home_taken(7'(home))) begin
        set[count] = homed_set(count, home);
        preload(set[count], tag, 1'b1, 2'b11, 2'b00);
        count++;
      end
    end
    repeat (2) @(posedge clk);

    transfer_at.delete();
    hbm_read_at.delete();
    timing = 1'b1;
    for (int i = 0; i < 16; i++)
      issue(OP_READ, set[i], tag, i % 2 == 0 ? 2'b01 : 2'b10);
    wait_idle(20000);
    timing = 1'b0;

    if (transfer_at.size() != 16 || transfer_at[15] - transfer_at[0] != 15)
      fail($sformatf("16 single-sector READs transferred in cycles%s, not in 16 cycles", cycles_of(transfer_at)));
    if (hbm_read_at.size() != 16 || hbm_read_at[15] - hbm_read_at[0] != 15)
      fail($sformatf("their HBM reads issued in cycles%s, not one per cycle", cycles_of(hbm_read_at)));
    $display("slice %0d: 16 single-sector READs transferred in cycles%s; HBM reads in cycles%s", index,
             cycles_of(transfer_at), cycles_of(hbm_read_at));
  endtask

  // ----------------------------------------------------------------------
  // Order and throughput under held responses
  // ----------------------------------------------------------------------

  int           write_count;

  initial
    write_count = 0;

  always @(posedge clk)
    if (hbm_cmd_valid && hbm_cmd_ready && hbm_cmd_write)
      write_count++;

  // the i-th set of the region on a home slot that holds no set, so that
  // its request skips the map
  function automatic logic [23:0] unmapped_set(input int i);
    int free [$];
    for (int h = 0; h < 128; h++)
      if (!u_ref.home_taken(7'(h)))
        free.push_back(h);
    if (free.size() == 0) begin
      fail("bench: every home slot holds a set");
      return region_set(i);
    end
    return homed_set(i / free.size(), free[i % free.size()]);
  endfunction

  // L2 closes before the given request's response, which then stays in
  // the response register, so that later beat responses queue behind it
  task automatic hold_response(input string what);
    longint limit;
    rsp_mode = 3;
    limit    = cycle + 400;
    while (!l2_rsp_valid && cycle < limit)
      @(posedge clk);
    if (!l2_rsp_valid)
      fail($sformatf("bench: the %s meant to hold the response register got no response", what));
  endtask

  // VICTIMs of a WRITE and of a FILL wait in the return buffer behind
  // another request's response, which L2 does not take. Their HBM writes
  // must wait as well.
  task automatic victim_wait();
    logic [23:0] set [3];
    logic [18:0] line_a;
    logic [18:0] line_b;
    longint      limit;

    wait_idle(20000);
    cmd_mode     = 0;
    read_latency = 4;
    next_region();
    line_a = random_tag();
    line_b = other_tag(line_a);
    for (int i = 0; i < 3; i++)
      set[i] = unmapped_set(i);
    preload(set[0], line_a, 1'b1, 2'b11, 2'b00);
    preload(set[1], line_a, 1'b1, 2'b11, 2'b11);
    preload(set[2], line_a, 1'b1, 2'b11, 2'b10);

    // The READ keeps its tracker line with its second HIT queued, so no
    // later request shares the line of the held response.
    issue(OP_READ, set[0], line_a, 2'b11);
    hold_response("READ");
    issue(OP_WRITE, set[1], line_b, 2'b11);
    issue(OP_FILL, set[2], line_b, 2'b01);
    limit = cycle + 400;
    while (beat_queue.size() < 5 && cycle < limit)
      @(posedge clk);
    repeat (40) @(posedge clk);
    if (beat_queue.size() != 5)
      fail($sformatf("bench: %0d beat responses waiting behind the held one, not a HIT and 3 VICTIMs",
                     beat_queue.size() - 1));

    rsp_mode = 0;
    wait_idle(20000);
    read_latency = HBM_LATENCY;
  endtask

  // tracker lines of WRITEs whose HBM writes wait for a VICTIM still
  // queued for L2, by the entry field of their HBM read tags
  function automatic logic [63:0] victims_waiting();
    logic [63:0] lines;
    logic        queued [logic [11:0]];
    lines = '0;
    foreach (beat_queue[i])
      queued[beat_queue[i]] = 1'b1;
    foreach (live_order[i]) begin
      automatic logic [7:0] id = live_order[i];
      if (live_op[id] == OP_WRITE && want_writes[id].size() != 0
          && (queued.exists(key_of(id, 1'b0, ST_VICTIM)) || queued.exists(key_of(id, 1'b1, ST_VICTIM))))
        lines[read_entry[id]] = 1'b1;
    end
    return lines;
  endfunction

  // With L2 closed behind a CONFIG response, no DONE can leave, so 64
  // WRITEs over dirty lines of another tag fill the tracker from line 0
  // to line 63, each with a VICTIM queued and its HBM writes held back.
  task automatic victim_sweep();
    logic [18:0] line_a;
    logic [18:0] line_b;
    logic [31:0] ticket;
    logic [63:0] lines;
    longint      limit;

    wait_idle(20000);
    cmd_mode     = 0;
    read_latency = 4;
    next_region();
    line_a = random_tag();
    line_b = other_tag(line_a);
    for (int i = 0; i < 64; i++)
      preload(unmapped_set(i), line_a, 1'b1, 2'b11, i % 2 == 0 ? 2'b01 : 2'b10);
    ticket = issue_config(1'b0, 8'h00, 32'd0);
    hold_response("CONFIG read");

    for (int i = 0; i < 64; i++)
      issue(OP_WRITE, unmapped_set(i), line_b, 2'b11);
    limit = cycle + 1000;
    while (victims_waiting() != '1 && cycle < limit)
      @(posedge clk);
    repeat (40) @(posedge clk);
    lines = victims_waiting();
    if (lines != '1)
      fail($sformatf("bench: WRITEs with a queued VICTIM on %0d tracker lines, not 64 (missing %016h)",
                     $countones(lines), ~lines));

    rsp_mode = 0;
    wait_idle(20000);
    read_latency = HBM_LATENCY;
    if (!config_result.exists(ticket) || config_result[ticket] != 32'h0DC5_0100)
      fail("CONFIG read of ID held in the response register mismatched");
    config_result.delete(ticket);
  endtask

  // With L2 closed behind a CONFIG response, no DONE can leave, so each
  // WRITE keeps its tracker line and the next takes a new one. The WRITEs
  // hit, so each has its HBM write issued alone before the next is sent,
  // and the 64 of them pass every line through the write issuer.
  task automatic writer_sweep();
    logic [18:0] tag;
    logic [31:0] ticket;
    longint      limit;
    int          writes;

    wait_idle(20000);
    cmd_mode     = 0;
    read_latency = 4;
    next_region();
    tag = random_tag();
    for (int i = 1; i <= 64; i++)
      preload(unmapped_set(i), tag, 1'b1, 2'b11, 2'(random32()));
    ticket = issue_config(1'b0, 8'h00, 32'd0);
    hold_response("CONFIG read");

    for (int i = 1; i <= 64; i++) begin
      writes = write_count;
      issue(OP_WRITE, unmapped_set(i), tag, i % 2 == 0 ? 2'b01 : 2'b10);
      limit = cycle + 200;
      while (write_count == writes && cycle < limit)
        @(posedge clk);
      if (write_count == writes) begin
        fail($sformatf("time-out: WRITE %0d of 64, alone at the write issuer, issued no HBM write in 200 cycles", i));
        break;
      end
    end

    rsp_mode = 0;
    wait_idle(20000);
    read_latency = HBM_LATENCY;
    if (!config_result.exists(ticket) || config_result[ticket] != 32'h0DC5_0100)
      fail("CONFIG read of ID held in the response register mismatched");
    config_result.delete(ticket);
  endtask

  // 320 one-sector READs to distinct sets with the controller returning
  // in four cycles, so tracker lines are always free: one transfer and
  // one HBM read in every cycle
  task automatic read_stream();
    logic [18:0] tag;

    wait_idle(20000);
    cmd_mode     = 0;
    rsp_mode     = 0;
    read_latency = 4;
    next_region();
    tag = random_tag();
    for (int i = 0; i < 320; i++)
      preload(unmapped_set(i), tag, 1'b1, 2'b11, 2'b00);
    repeat (2) @(posedge clk);

    transfer_at.delete();
    hbm_read_at.delete();
    timing = 1'b1;
    for (int i = 0; i < 320; i++)
      issue(OP_READ, unmapped_set(i), tag, i % 2 == 0 ? 2'b01 : 2'b10);
    wait_idle(20000);
    timing       = 1'b0;
    read_latency = HBM_LATENCY;

    if (transfer_at.size() != 320 || transfer_at[319] - transfer_at[0] != 319)
      fail($sformatf("320 one-sector READs transferred over %0d cycles, not 320", transfer_at[$] - transfer_at[0] + 1));
    if (hbm_read_at.size() != 320 || hbm_read_at[319] - hbm_read_at[0] != 319)
      fail($sformatf("their HBM reads issued over %0d cycles, not one per cycle", hbm_read_at[$] - hbm_read_at[0] + 1));
  endtask

  // Run straight after a reset, which puts the return buffer's head on
  // slot 0. 126 responses queued behind a held one move it to slot 126,
  // so that the first full buffer of buffer_full has its head, and its
  // last free slot, on slot 127.
  task automatic buffer_wrap();
    logic [18:0] tag;
    longint      limit;

    wait_idle(20000);
    cmd_mode     = 0;
    rsp_mode     = 3;
    read_latency = 4;
    next_region();
    tag = random_tag();
    for (int i = 0; i < 64; i++)
      preload(unmapped_set(i), tag, 1'b1, 2'b11, 2'b00);
    for (int i = 0; i < 64; i++)
      issue(OP_READ, unmapped_set(i), tag, i == 63 ? 2'b01 : 2'b11);
    limit = cycle + 2000;
    while (beat_queue.size() < 127 && cycle < limit)
      @(posedge clk);
    if (beat_queue.size() != 127)
      fail($sformatf("bench: %0d beat responses held, not 127", beat_queue.size()));
    rsp_mode = 0;
    wait_idle(20000);

    buffer_full();
    read_latency = HBM_LATENCY;
  endtask

endmodule
