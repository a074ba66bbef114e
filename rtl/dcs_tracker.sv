// ----------------------------------------------------------------------
// dcs_tracker.sv
// Tracker entries, fallback engine and codec credits
// ----------------------------------------------------------------------

module dcs_tracker
  import dcs_pkg::*;
#(
  parameter int TRACKER_LINES = TRACKER_LINES_DEFAULT
)
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // slice control
  output logic                   quiet,
  output logic                   hold,
  output logic                   idle,
  output logic [7:0]             map_sets,
  output logic [7:0]             map_refused,
  input  logic                   mbist_run,
  input  logic                   mbist_active,
  input  logic                   map_clear_busy,
  input  logic                   map_cleared,
  input  logic                   map_taken,

  // request unit
  input  logic [SET_W-1:0]       cam_set,
  output logic                   cam_hit,
  output logic                   free_valid,
  output logic [ENTRY_W-1:0]     free_entry,
  input  logic [1:0][6:0]        home_slot,
  output logic [1:0]             home_hit,
  input  logic                   alloc_valid,
  input  logic [ENTRY_W-1:0]     alloc_entry,
  input  logic [SET_W-1:0]       alloc_set,
  input  logic [TAG_W-1:0]       alloc_tag,
  input  logic [ID_W-1:0]        alloc_id,
  input  logic [1:0]             alloc_op,
  input  logic [1:0]             alloc_mask,
  input  logic                   alloc_home,
  input  logic                   cfg_valid,
  input  logic [ID_W-1:0]        cfg_id,
  input  logic [40:0]            cfg_packet,
  output logic                   cfg_ready,
  input  logic                   rd_valid,
  input  logic [ENTRY_W-1:0]     rd_entry,
  input  logic [SET_W-1:0]       rd_set,
  input  logic                   rd_sector,
  output logic                   rd_issued,
  output logic [1:0]             wb_read_busy,

  // decode pipeline, stage 0
  input  logic                   r0_valid,
  input  logic [ENTRY_W-1:0]     r0_entry,
  input  logic                   r0_sector,
  input  logic [BEAT_W-1:0]      r0_data,
  output logic                   r0_fallback,

  // decode pipeline, stage 3
  input  logic                   s3_valid,
  input  logic [ENTRY_W-1:0]     s3_entry,
  input  logic                   s3_sector,
  input  logic [DATA_W-1:0]      s3_data,
  input  logic [TAG_W-1:0]       s3_tag,
  input  logic                   s3_line_valid,
  input  logic                   s3_sector_valid,
  input  logic                   s3_sector_dirty,
  input  logic                   s3_corrected,
  input  logic                   s3_double,
  input  logic                   s3_tag_match,
  input  logic                   s3_fallback,

  // return buffer
  output logic                   beat_valid,
  output logic [ENTRY_W-1:0]     beat_entry,
  output logic                   beat_sector,
  output logic [3:0]             beat_status,
  output logic [TAG_W-1:0]       beat_tag,
  output logic [DATA_W-1:0]      beat_data,
  output logic                   side_valid,
  output logic [ID_W-1:0]        side_id,
  output logic                   side_sector,
  output logic [3:0]             side_status,
  output logic [TAG_W-1:0]       side_tag,
  output logic [DATA_W-1:0]      side_data,
  output logic                   side_tracked,
  input  logic                   side_taken,
  input  logic [ENTRY_W-1:0]     id_entry,
  output logic [ID_W-1:0]        id_value,
  input  logic                   loaded_valid,
  input  logic [ENTRY_W-1:0]     loaded_entry,
  output logic                   reserve,
  output logic                   unreserve,
  input  logic                   space,
  input  logic                   empty,
  input  logic                   pending_beat,
  input  logic [ENTRY_W-1:0]     pending_entry,
  input  logic                   pending_side,

  // write encoder and HBM command register
  output logic                   cmd_valid,
  output logic                   cmd_write,
  output logic [CMD_ADDR_W-1:0]  cmd_addr,
  output logic [HBM_TAG_W-1:0]   cmd_tag,
  output logic [1:0]             cmd_src,
  output logic [FIELD_W-1:0]     cmd_fields,
  output logic [BEAT_W-1:0]      cmd_landing,
  input  logic                   cmd_accept,
  input  logic [1:0]             write_held,
  input  logic [1:0][ENTRY_W-1:0] write_held_entry,
  output logic                   wb_ren,
  output logic                   wb_rsector,
  output logic [ENTRY_W-1:0]     wb_rentry,
  input  logic [DATA_W-1:0]      wb_rdata,

  // fallback map
  output logic                   map_ce,
  output logic                   map_we,
  output logic [7:0]             map_addr,
  output logic [31:0]            map_wdata,
  input  logic [31:0]            map_rdata,

  // codec port
  output logic                   codec_req_valid,
  input  logic                   codec_req_ready,
  output logic [1:0]             codec_req_kind,
  output logic                   codec_req_credit,
  output logic [BEAT_W-1:0]      codec_req_data,
  input  logic                   codec_rsp_valid,
  input  logic [1:0]             codec_rsp_kind,
  input  logic                   codec_rsp_credit,
  input  logic [1:0]             codec_rsp_status,
  input  logic [BEAT_W-1:0]      codec_rsp_data
);

  localparam int N = TRACKER_LINES;

  // entry phases
  localparam logic [2:0] P_FREE   = 3'd0;
  localparam logic [2:0] P_BEATS  = 3'd1;
  localparam logic [2:0] P_ENGINE = 3'd2;
  localparam logic [2:0] P_WRITE  = 3'd3;
  localparam logic [2:0] P_DRAIN  = 3'd4;
  localparam logic [2:0] P_DONE   = 3'd5;
  localparam logic [2:0] P_BUSY   = 3'd6;
  localparam logic [2:0] P_SEND   = 3'd7;

  // side response sources
  localparam logic [1:0] SIDE_ENGINE = 2'd0;
  localparam logic [1:0] SIDE_DONE   = 2'd1;
  localparam logic [1:0] SIDE_CONFIG = 2'd2;

  // ----------------------------------------------------------------------
  // Priority encoders
  // ----------------------------------------------------------------------

  // Lowest set bit as {found, index}, built as a tree of depth six.
  function automatic logic [ENTRY_W:0] first_set(input logic [63:0] request);
    logic [63:0]              found;
    logic [63:0][ENTRY_W-1:0] index;
    for (int i = 0; i < 64; i++) begin
      found[i] = request[i];
      index[i] = ENTRY_W'(i);
    end
    for (int step = 1; step < 64; step = step * 2) begin
      for (int i = 0; i < 64; i = i + 2 * step) begin
        if (!found[i]) begin
          found[i] = found[i+step];
          index[i] = index[i+step];
        end
      end
    end
    return {found[0], index[0]};
  endfunction

  // Bits strictly above an index, for rotating priority.
  function automatic logic [63:0] bits_above(input logic [ENTRY_W-1:0] index);
    logic [63:0] mask;
    for (int i = 0; i < 64; i++) begin
      mask[i] = ENTRY_W'(i) > index;
    end
    return mask;
  endfunction

  function automatic logic [63:0] widen(input logic [N-1:0] vector);
    logic [63:0] wide;
    wide = '0;
    wide[N-1:0] = vector;
    return wide;
  endfunction

  // ----------------------------------------------------------------------
  // Map check and home vector rebuild
  // ----------------------------------------------------------------------

  // After reset the 128 tag words are read first. With every check
  // pattern intact the key words follow and rebuild the home vector,
  // otherwise the map is cleared. The check reads at least 256 words, which
  // also gives the HBM controller its quiet time. A map clear or an MBIST
  // run is followed by the same clear once the map port is back, to
  // restore the patterns.
  // The restore waits only for the MBIST engine to give the map back. A
  // clear or run still pending starts once the slice is idle, which is
  // after the restore, so waiting for it as well would deadlock.
  typedef enum logic [2:0] {
    M_TAGS,
    M_KEYS,
    M_CLEAR,
    M_WAIT,
    M_READY
  } map_step_t;

  map_step_t  map_step;
  logic [7:0] map_count;
  logic       map_broken;
  logic       tag_check;
  logic       key_check;
  logic       pattern_bad;

  assign quiet       = map_step != M_READY;
  assign pattern_bad = tag_check & (map_rdata[31:TAG_W] != MAP_CHECK_PATTERN);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_step   <= M_TAGS;
      map_count  <= '0;
      map_broken <= 1'b0;
      tag_check  <= 1'b0;
      key_check  <= 1'b0;
    end else begin
      map_broken <= map_broken | pattern_bad;
      tag_check  <= map_step == M_TAGS;
      key_check  <= map_step == M_KEYS;
      case (map_step)
        M_TAGS: begin
          map_count <= map_count + 8'd1;
          if (map_count == 8'd127) begin
            map_step  <= M_KEYS;
            map_count <= '0;
          end
        end
        M_KEYS: begin
          map_count <= map_count + 8'd1;
          if (map_broken | pattern_bad) begin
            map_step  <= M_CLEAR;
            map_count <= '0;
          end else if (map_count == 8'd127) begin
            map_step <= M_READY;
          end
        end
        M_CLEAR: begin
          map_count <= map_count + 8'd1;
          if (map_count == 8'd255) begin
            map_step <= M_READY;
          end
        end
        M_WAIT: begin
          map_count <= '0;
          if (~map_taken) begin
            map_step <= M_CLEAR;
          end
        end
        M_READY: begin
          if (map_cleared) begin
            map_step <= M_WAIT;
          end
        end
        default: begin
          map_step <= M_TAGS;
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------
  // Entry state
  // ----------------------------------------------------------------------

  logic [N-1:0][2:0]          phase;
  logic [SET_W-1:0]           entry_set  [N];
  logic [TAG_W-1:0]           entry_tag  [N];
  logic [ID_W-1:0]            entry_id   [N];
  logic [1:0]                 entry_op   [N];
  logic [1:0]                 entry_mask [N];
  logic [N-1:0]               entry_lookup;
  logic [N-1:0]               entry_reread;
  logic [N-1:0][1:0]          entry_seen;
  logic [N-1:0][1:0]          entry_double;
  logic [N-1:0][1:0]          entry_hit;
  logic [N-1:0][1:0]          entry_present;
  logic [N-1:0][1:0]          entry_victim;
  logic [N-1:0][1:0]          entry_owed;
  logic [N-1:0]               live;

  typedef enum logic [4:0] {
    E_IDLE,
    E_LOAD,
    E_START,
    E_PROBE,
    E_CHECK,
    E_TAG_READ,
    E_TAG_CHECK,
    E_ISSUE,
    E_INVALIDATE,
    E_TAG_WRITE,
    E_KEY_WRITE,
    E_REREAD,
    E_REREAD_WAIT,
    E_ENTER,
    E_REFUSE,
    E_NEXT,
    E_FETCH,
    E_LAND,
    E_SIDE,
    E_SIDE_WAIT,
    E_ENCODE_READ,
    E_ENCODE_WAIT,
    E_ENCODE_LOAD,
    E_WRITE,
    E_FINISH
  } engine_state_t;

  engine_state_t              engine_state;
  logic                       writer_busy;

  // side register, its source kept binary like side_data_source below
  logic                       side_busy;
  (* fsm_encoding = "none" *)
  logic [1:0]                 side_source;
  logic [ENTRY_W-1:0]         side_entry;
  logic                       side_load;
  logic [1:0]                 side_load_source;

  // codec credit 0, owned by the fallback engine
  logic                       c0_wait;
  logic                       c0_launch;
  logic                       c0_landed;
  logic [1:0]                 c0_kind;
  logic [ENTRY_W:0]           c0_owner;
  logic [BEAT_W-1:0]          c0_data;
  logic [1:0]                 c0_status;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      live[e] = phase[e] != P_FREE;
    end
  end

  // same-set check
  always_comb begin
    cam_hit = 1'b0;
    for (int e = 0; e < N; e++) begin
      cam_hit = cam_hit | (live[e] & (entry_set[e] == cam_set));
    end
  end

  // Identifier lookup for the return buffer, made up to a cycle before a
  // response loads R4. An identifier is written only when its entry is
  // allocated, which needs a free entry, and an entry is freed only once
  // it owes no response, so the value holds until the response has loaded.
  assign id_value = entry_id[id_entry];

  // ----------------------------------------------------------------------
  // Stage 0 flags, carried to stage 3
  // ----------------------------------------------------------------------

  // The entry flags that classify a beat are read at R0 and travel with
  // it, so stage 3 needs no lookup into the entry array. They cannot
  // change while the beat is in flight.
  logic [1:0] r0_victim;
  logic [2:0] flags_1;
  logic [2:0] flags_2;
  logic [2:0] flags_3;
  logic       s3_write;
  logic       s3_reread;
  logic       s3_returned;

  assign r0_victim = entry_victim[r0_entry];

  always_ff @(posedge clk) begin
    flags_1 <= {entry_op[r0_entry] != OP_READ,
                entry_reread[r0_entry],
                r0_victim[r0_sector]};
    flags_2 <= flags_1;
    flags_3 <= flags_2;
  end

  assign s3_write    = flags_3[2];
  assign s3_reread   = flags_3[1];
  assign s3_returned = flags_3[0];

  // ----------------------------------------------------------------------
  // Stage 3 classification
  // ----------------------------------------------------------------------

  logic s3_normal;
  logic s3_clean;
  logic s3_line_hit;
  logic s3_dirty_data;
  logic read_hit;
  logic read_miss;
  logic victim_now;
  logic reread_victim;
  logic s3_record;

  assign s3_normal     = s3_valid & ~s3_fallback;
  assign s3_clean      = ~s3_double;
  assign s3_line_hit   = s3_line_valid & s3_tag_match;
  assign s3_dirty_data = s3_clean & s3_sector_valid & s3_sector_dirty;

  // An uncorrectable beat gets no response here. The fallback engine
  // answers it once the set is in the map.
  assign read_hit    = ~s3_write & ~s3_reread & s3_clean & s3_line_hit & s3_sector_valid;
  assign read_miss   = ~s3_write & ~s3_reread & s3_clean & ~(s3_line_hit & s3_sector_valid);
  assign victim_now  = s3_dirty_data & (s3_reread ? (reread_victim & ~s3_returned) : (s3_write & ~s3_line_hit));

  assign beat_valid  = s3_normal & (read_hit | read_miss | victim_now);
  assign beat_entry  = s3_entry;
  assign beat_sector = s3_sector;
  assign unreserve   = s3_valid & ~beat_valid;
  assign s3_record   = s3_normal & ~s3_reread;

  always_comb begin
    beat_status = {s3_corrected & s3_clean, ST_MISS};
    if (read_hit) begin
      beat_status[2:0] = ST_HIT;
    end else if (victim_now) begin
      beat_status[2:0] = ST_VICTIM;
    end
  end

  assign beat_tag  = ~s3_line_valid & ~victim_now ? '0 : s3_tag;
  assign beat_data = (read_hit | victim_now) ? s3_data : '0;

  // ----------------------------------------------------------------------
  // Free entry search
  // ----------------------------------------------------------------------

  // The offered entry is left out of the next search whether or not it is
  // taken, which keeps the allocation decision off this path. When it is
  // the only free entry, it is offered every other cycle.
  logic [N-1:0]     free_vector;
  logic [ENTRY_W:0] free_pick;

  always_comb begin
    free_vector = ~live;
    if (free_valid) begin
      free_vector[free_entry] = 1'b0;
    end
  end

  assign free_pick = first_set(widen(free_vector));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_entry <= '0;
    end else begin
      free_valid <= free_pick[ENTRY_W];
      free_entry <= free_pick[ENTRY_W-1:0];
    end
  end

  // ----------------------------------------------------------------------
  // Writes not yet taken by the controller
  // ----------------------------------------------------------------------

  // An entry's DONE and the map update after its fallback writes wait
  // until the controller has taken its writes, so a core reset never
  // loses a write whose DONE or map update has gone out. The write
  // encoder reports its two command slots from flip-flops.
  logic [N-1:0] write_unsent;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      write_unsent[e] = (write_held[0] & (write_held_entry[0] == ENTRY_W'(e)))
                      | (write_held[1] & (write_held_entry[1] == ENTRY_W'(e)));
    end
  end

  // ----------------------------------------------------------------------
  // Responses not yet transferred to L2
  // ----------------------------------------------------------------------

  // A write over a dirty sector, and the map write that enters a set, wait
  // until every beat response of the entry has been transferred, because
  // a core reset loses a VICTIM still queued or held in R4. The count of
  // responses owed to R4 covers the queue, and R4 reports its own. A WRITE
  // or FILL waits in P_SEND, which keeps the check off the write issuer's
  // arbiter.
  logic [N-1:0] response_unsent;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      response_unsent[e] = (entry_owed[e] != 2'd0) | (pending_beat & (pending_entry == ENTRY_W'(e)));
    end
  end

  // ----------------------------------------------------------------------
  // Arbiters
  // ----------------------------------------------------------------------

  // Engine, write issuer and DONE each pick one requesting entry by
  // rotating priority. Picks are registered, and the entry taken in a
  // cycle is masked out of that cycle's next pick. A take also claims the
  // shared entry read port, whose fields the unit loads in the next cycle.
  logic [N-1:0]       engine_request;
  logic [N-1:0]       writer_request;
  logic [N-1:0]       done_request;
  logic               engine_take;
  logic               writer_take;
  logic               done_take;
  logic               engine_pick_valid;
  logic [ENTRY_W-1:0] engine_pick;
  logic               writer_pick_valid;
  logic [ENTRY_W-1:0] writer_pick;
  logic               done_pick_valid;
  logic [ENTRY_W-1:0] done_pick;
  logic [63:0]        engine_priority;
  logic [63:0]        writer_priority;
  logic [63:0]        done_priority;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      engine_request[e] = phase[e] == P_ENGINE;
      writer_request[e] = phase[e] == P_WRITE;
      done_request[e]   = (phase[e] == P_DONE) & (entry_owed[e] == 2'd0) & ~write_unsent[e];
    end
    if (engine_take) begin
      engine_request[engine_pick] = 1'b0;
    end
    if (writer_take) begin
      writer_request[writer_pick] = 1'b0;
    end
    if (done_take) begin
      done_request[done_pick] = 1'b0;
    end
  end

  logic [ENTRY_W:0] engine_upper;
  logic [ENTRY_W:0] engine_any;
  logic [ENTRY_W:0] writer_upper;
  logic [ENTRY_W:0] writer_any;
  logic [ENTRY_W:0] done_upper;
  logic [ENTRY_W:0] done_any;

  assign engine_upper = first_set(widen(engine_request) & engine_priority);
  assign engine_any   = first_set(widen(engine_request));
  assign writer_upper = first_set(widen(writer_request) & writer_priority);
  assign writer_any   = first_set(widen(writer_request));
  assign done_upper   = first_set(widen(done_request) & done_priority);
  assign done_any     = first_set(widen(done_request));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_pick_valid <= 1'b0;
      writer_pick_valid <= 1'b0;
      done_pick_valid   <= 1'b0;
      engine_priority   <= '0;
      writer_priority   <= '0;
      done_priority     <= '0;
    end else begin
      engine_pick_valid <= engine_any[ENTRY_W];
      writer_pick_valid <= writer_any[ENTRY_W];
      done_pick_valid   <= done_any[ENTRY_W];
      if (engine_take) begin
        engine_priority <= bits_above(engine_pick);
      end
      if (writer_take) begin
        writer_priority <= bits_above(writer_pick);
      end
      if (done_take) begin
        done_priority <= bits_above(done_pick);
      end
    end
  end

  always_ff @(posedge clk) begin
    engine_pick <= engine_upper[ENTRY_W] ? engine_upper[ENTRY_W-1:0] : engine_any[ENTRY_W-1:0];
    writer_pick <= writer_upper[ENTRY_W] ? writer_upper[ENTRY_W-1:0] : writer_any[ENTRY_W-1:0];
    done_pick   <= done_upper[ENTRY_W] ? done_upper[ENTRY_W-1:0] : done_any[ENTRY_W-1:0];
  end

  // ----------------------------------------------------------------------
  // Entry read port
  // ----------------------------------------------------------------------

  // One port serves the three units, the engine first, then DONE, then
  // the write issuer.
  logic                port_entry_load;
  logic                writer_load;
  logic                side_reserved;
  logic                done_ready;
  logic [ENTRY_W-1:0]  port_entry;
  logic [SET_W-1:0]    port_set;
  logic [TAG_W-1:0]    port_tag;
  logic [ID_W-1:0]     port_id;
  logic [1:0]          port_op;
  logic [1:0]          port_mask;
  logic [1:0]          port_double;
  logic                port_lookup;
  logic [1:0]          port_hit;
  logic [1:0]          port_present;

  assign engine_take     = (engine_state == E_IDLE) & engine_pick_valid;
  assign done_take       = ~engine_take & done_pick_valid & done_ready;
  assign writer_take     = ~engine_take & ~done_take & writer_pick_valid & ~writer_busy & ~writer_load;
  assign port_entry_load = engine_take | done_take | writer_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writer_load   <= 1'b0;
      side_reserved <= 1'b0;
    end else begin
      writer_load   <= writer_take;
      side_reserved <= done_take;
    end
  end

  always_ff @(posedge clk) begin
    if (port_entry_load) begin
      port_entry <= engine_take ? engine_pick : (done_take ? done_pick : writer_pick);
    end
  end

  assign port_set     = entry_set[port_entry];
  assign port_tag     = entry_tag[port_entry];
  assign port_id      = entry_id[port_entry];
  assign port_op      = entry_op[port_entry];
  assign port_mask    = entry_mask[port_entry];
  assign port_double  = entry_double[port_entry];
  assign port_lookup  = entry_lookup[port_entry];
  assign port_hit     = entry_hit[port_entry];
  assign port_present = entry_present[port_entry];

  // ----------------------------------------------------------------------
  // Response bookkeeping
  // ----------------------------------------------------------------------

  // Loads into R4 and DONE retirement follow l2_rsp_ready within the
  // cycle, so they reach the entry array one cycle later. An entry then
  // retires a cycle late, which is harmless.
  logic               loaded_q;
  logic [ENTRY_W-1:0] loaded_entry_q;
  logic               done_retire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded_q    <= 1'b0;
      done_retire <= 1'b0;
    end else begin
      loaded_q    <= loaded_valid;
      done_retire <= side_taken & (side_source == SIDE_DONE);
    end
  end

  always_ff @(posedge clk) begin
    loaded_entry_q <= loaded_entry;
  end

  // ----------------------------------------------------------------------
  // HBM command arbitration
  // ----------------------------------------------------------------------

  // The engine has first claim, then the write issuer, then the head.
  logic                   engine_offer;
  logic                   engine_offer_write;
  logic [SET_W-1:0]       engine_cmd_set;
  logic                   engine_cmd_sector;
  logic [ENTRY_W-1:0]     engine_cmd_entry;
  logic                   engine_issued;
  logic                   writer_offer;
  logic                   writer_grant;
  logic                   writer_issued;
  logic                   head_offer;
  logic                   head_grant;
  logic [SET_W-1:0]       writer_set;
  logic [TAG_W-1:0]       writer_tag;
  logic [ENTRY_W-1:0]     writer_entry;
  logic [1:0]             writer_op;
  logic [1:0]             writer_mask;
  logic                   writer_sector;
  logic                   writer_in_mask;

  assign head_offer    = rd_valid & space;
  assign writer_grant  = writer_offer & ~engine_offer;
  assign head_grant    = head_offer & ~engine_offer & ~writer_offer;
  assign cmd_valid     = ~quiet & (engine_offer | writer_offer | head_offer);
  assign engine_issued = ~quiet & engine_offer & cmd_accept;
  assign writer_issued = ~quiet & writer_grant & cmd_accept;
  assign rd_issued     = ~quiet & head_grant & cmd_accept;
  assign reserve       = rd_issued | (engine_issued & ~engine_offer_write);

  assign writer_in_mask = writer_mask[writer_sector];

  always_comb begin
    cmd_landing = c0_data;
    if (engine_offer) begin
      cmd_write  = engine_offer_write;
      cmd_addr   = {engine_cmd_set, engine_cmd_sector};
      cmd_tag    = {engine_cmd_entry, engine_cmd_sector};
      cmd_src    = 2'd2;
      cmd_fields = '0;
    end else if (writer_offer) begin
      cmd_write  = 1'b1;
      cmd_addr   = {writer_set, writer_sector};
      cmd_tag    = {writer_entry, writer_sector};
      cmd_src    = writer_in_mask ? 2'd0 : 2'd1;
      cmd_fields = {writer_in_mask & (writer_op == OP_WRITE), writer_in_mask, 1'b1, writer_tag};
    end else begin
      cmd_write  = 1'b0;
      cmd_addr   = {rd_set, rd_sector};
      cmd_tag    = {rd_entry, rd_sector};
      cmd_src    = 2'd0;
      cmd_fields = '0;
    end
  end

  // ----------------------------------------------------------------------
  // Write issuer
  // ----------------------------------------------------------------------

  // Write buffer reads are decided one cycle ahead, so the request unit
  // sees which bank is read from flip-flops. A sector is prepared (read
  // if it takes buffer data) in one cycle and offered in the next. With
  // both sectors left the issuer alternates between them, and an offer
  // whose sector has been issued meanwhile is dropped.
  logic       writer_prepare;
  logic       writer_prepare_sector;
  logic       writer_offer_valid;
  logic       writer_offer_sector;
  logic [1:0] writer_left;
  logic [1:0] writer_remaining;
  logic       writer_finish;
  logic [1:0] writer_start;
  logic [1:0] writer_fill_skip;
  logic       writer_next_valid;
  logic       writer_next_sector;
  logic [1:0] writer_next_mask;
  logic       engine_wb_request;

  assign writer_sector    = writer_offer_sector;
  assign writer_offer     = writer_offer_valid & writer_left[writer_offer_sector];
  assign writer_remaining = writer_left & ~(writer_issued ? (writer_offer_sector ? 2'b10 : 2'b01) : 2'b00);
  assign writer_finish    = writer_busy & (writer_remaining == 2'b00);
  // A sector outside the mask is kept only when it matched on its own,
  // so a line left with two tags by a reset is repaired here. A FILL
  // skips the sectors of its mask that are already valid under its tag,
  // because L2 may have written them since it fetched the line.
  assign writer_fill_skip = (port_op == OP_FILL) ? port_present : 2'b00;
  assign writer_start     = (port_mask & ~writer_fill_skip) | ~port_hit;

  always_comb begin
    if (writer_load) begin
      writer_next_valid  = ~engine_wb_request & (writer_start != 2'b00);
      writer_next_sector = ~writer_start[0];
      writer_next_mask   = port_mask;
    end else begin
      writer_next_valid  = writer_busy & (writer_remaining != 2'b00) & ~engine_wb_request;
      writer_next_sector = (writer_remaining == 2'b11) ? (writer_prepare & ~writer_prepare_sector)
                                                       : writer_remaining[1];
      writer_next_mask   = writer_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writer_busy        <= 1'b0;
      writer_left        <= 2'b00;
      writer_prepare     <= 1'b0;
      writer_offer_valid <= 1'b0;
    end else begin
      if (writer_load) begin
        writer_busy <= 1'b1;
        writer_left <= writer_start;
      end else begin
        writer_busy <= writer_busy & ~writer_finish;
        writer_left <= writer_remaining;
      end
      writer_prepare     <= writer_next_valid;
      writer_offer_valid <= writer_prepare;
    end
  end

  always_ff @(posedge clk) begin
    if (writer_load) begin
      writer_entry <= port_entry;
      writer_set   <= port_set;
      writer_tag   <= port_tag;
      writer_op    <= port_op;
      writer_mask  <= port_mask;
    end
    writer_prepare_sector <= writer_next_sector;
    writer_offer_sector   <= writer_prepare_sector;
  end

  // ----------------------------------------------------------------------
  // Fallback engine
  // ----------------------------------------------------------------------

  // The engine serves one entry at a time, with a map lookup or a
  // double-error conversion followed by the fallback operation. Credit 0
  // carries its codec round trips.
  logic [ENTRY_W-1:0]  engine_entry;
  logic [SET_W-1:0]    engine_set;
  logic [TAG_W-1:0]    engine_tag;
  logic [ID_W-1:0]     engine_id;
  logic [1:0]          engine_op;
  logic [1:0]          engine_mask;
  logic [1:0]          engine_double;
  logic                engine_lookup;
  logic [6:0]          engine_slot;
  logic [6:0]          engine_probes;
  logic                engine_line_valid;
  logic [1:0]          engine_valid;
  logic [1:0]          engine_dirty;
  logic [TAG_W-1:0]    engine_map_tag;
  logic [1:0]          engine_fetch;
  logic [1:0]          engine_miss;
  logic [1:0]          engine_poison;
  logic [1:0]          engine_poison_owed;
  logic [1:0]          engine_unowned;
  logic [1:0]          engine_answer;
  logic                engine_refused_set;
  logic [1:0]          engine_encode;
  logic [1:0]          engine_issue;
  logic                engine_invalidate;
  logic                engine_sector;
  logic                engine_final;
  logic [2:0]          engine_next_phase;
  logic                engine_finish;
  logic                engine_reread_set;
  logic                engine_side_request;
  logic [3:0]          engine_side_status;
  logic [TAG_W-1:0]    engine_side_tag;
  logic                engine_side_data;
  logic                engine_side_loaded;
  logic                engine_side_held;
  logic                engine_side_done;
  logic                engine_unsent;
  logic                engine_credit_free;
  logic                engine_fetch_issued;
  logic                engine_encode_load;
  logic                engine_home_set;
  logic                engine_refused;
  logic                engine_is_read;
  logic                map_full;
  logic                key_in_use;
  logic                key_same;
  logic                probe_last;
  logic                map_tag_equal;
  logic                engine_map_hit;
  logic [1:0]          engine_fill_keep;
  logic [1:0]          engine_written;
  logic [1:0]          key_owned;
  logic [1:0]          key_unowned;
  logic                owner_other;
  logic                engine_has_other;
  logic                reread_seen;
  logic                engine_write_unsent;

  assign engine_is_read  = engine_op == OP_READ;
  assign map_full        = map_sets[7];
  assign key_in_use      = map_rdata[31];
  assign key_same        = map_rdata[SET_W-1:0] == engine_set;
  assign probe_last      = &engine_probes;
  assign map_tag_equal   = map_rdata[TAG_W-1:0] == engine_tag;
  assign engine_map_hit  = engine_line_valid & map_tag_equal;

  // sectors that a FILL hit leaves as they are
  assign engine_fill_keep = ((engine_op == OP_FILL) & engine_map_hit) ? engine_valid : 2'b00;
  assign engine_written   = engine_mask & ~engine_fill_keep;

  // A poisoned sector is clean while its line's tag names the owner of the
  // lost data. Poison with the dirty bit set marks a loss whose owner is
  // unknown, which every reader is told of.
  assign key_owned   = engine_poison & ~engine_dirty;
  assign key_unowned = engine_poison & engine_dirty;

  // a refused set's owner, learned from the other sector, is another line
  assign owner_other = engine_line_valid & (engine_map_tag != engine_tag);

  // the other sector after a double error, unless it is faulted too
  assign engine_has_other = engine_double != 2'b11;

  // A refused set stays in the normal format with the other sector's data
  // in HBM, so its second read only names the owner and returns no VICTIM.
  assign reread_victim = ~engine_refused_set;

  assign reread_seen = s3_valid & s3_reread & (s3_entry == engine_entry);

  // A side response of a WRITE or FILL is a VICTIM or POISON whose sector
  // the engine overwrites next, so the engine waits for its transfer. A
  // READ destroys nothing and goes on once R4 has the response.
  assign engine_side_loaded = side_load & (side_load_source == SIDE_ENGINE);
  assign engine_side_held   = side_busy & (side_source == SIDE_ENGINE);
  assign engine_side_done   = ~engine_side_held & (engine_is_read | ~pending_side);
  assign engine_unsent      = response_unsent[engine_entry];

  // commands offered by the engine
  always_comb begin
    engine_offer       = 1'b0;
    engine_offer_write = 1'b0;
    engine_cmd_sector  = engine_sector;
    case (engine_state)
      E_ISSUE: begin
        engine_offer      = space;
        engine_cmd_sector = ~engine_issue[0];
      end
      E_FETCH, E_REREAD: begin
        engine_offer = space;
      end
      E_WRITE: begin
        engine_offer       = 1'b1;
        engine_offer_write = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign engine_cmd_set   = engine_set;
  assign engine_cmd_entry = engine_entry;

  // the engine's own writes still held in the write encoder
  assign engine_write_unsent = (write_held[0] & (write_held_entry[0] == engine_entry))
                             | (write_held[1] & (write_held_entry[1] == engine_entry));

  assign engine_wb_request   = engine_state == E_ENCODE_READ;
  assign engine_encode_load  = engine_state == E_ENCODE_LOAD;
  assign engine_fetch_issued = (engine_state == E_FETCH) & engine_issued;
  assign engine_finish       = engine_state == E_FINISH;
  assign engine_side_request = engine_state == E_SIDE;
  assign engine_home_set     = (engine_state == E_KEY_WRITE) & ~engine_final;
  assign engine_refused      = ((engine_state == E_START) & ~engine_lookup & map_full)
                             | ((engine_state == E_CHECK) & ~engine_lookup & key_in_use & probe_last);
  assign engine_credit_free  = ((engine_state == E_SIDE_WAIT) & engine_side_done & (engine_fetch != 2'b00))
                             | ((engine_state == E_WRITE) & engine_issued);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_state      <= E_IDLE;
      engine_reread_set <= 1'b0;
    end else begin
      engine_reread_set <= 1'b0;
      case (engine_state)
        E_IDLE: begin
          if (engine_take) begin
            engine_state <= E_LOAD;
          end
        end

        E_LOAD: begin
          engine_state <= E_START;
        end

        E_START: begin
          if (~engine_lookup & map_full & engine_has_other) begin
            engine_state      <= E_REREAD;
            engine_reread_set <= 1'b1;
          end else if (~engine_lookup & map_full) begin
            engine_state <= E_REFUSE;
          end else begin
            engine_state <= E_PROBE;
          end
        end

        E_PROBE: begin
          engine_state <= E_CHECK;
        end

        E_CHECK: begin
          if (engine_lookup) begin
            if (key_in_use & key_same) begin
              engine_state <= E_TAG_READ;
            end else if (~key_in_use | probe_last) begin
              engine_state <= E_ISSUE;
            end else begin
              engine_state <= E_PROBE;
            end
          end else begin
            if (~key_in_use & engine_has_other) begin
              engine_state      <= E_REREAD;
              engine_reread_set <= 1'b1;
            end else if (~key_in_use) begin
              engine_state <= E_ENTER;
            end else if (probe_last & engine_has_other) begin
              engine_state      <= E_REREAD;
              engine_reread_set <= 1'b1;
            end else if (probe_last) begin
              engine_state <= E_REFUSE;
            end else begin
              engine_state <= E_PROBE;
            end
          end
        end

        E_TAG_READ: begin
          engine_state <= E_TAG_CHECK;
        end

        E_TAG_CHECK: begin
          engine_state <= E_NEXT;
        end

        E_ISSUE: begin
          if (engine_issued & (engine_issue != 2'b11)) begin
            engine_state <= E_FINISH;
          end
        end

        E_INVALIDATE: begin
          engine_state <= E_NEXT;
        end

        E_TAG_WRITE: begin
          engine_state <= E_KEY_WRITE;
        end

        E_KEY_WRITE: begin
          if (engine_final) begin
            engine_state <= E_FINISH;
          end else begin
            engine_state <= E_TAG_READ;
          end
        end

        E_REREAD: begin
          if (engine_issued) begin
            engine_state <= E_REREAD_WAIT;
          end
        end

        E_REREAD_WAIT: begin
          if (reread_seen) begin
            engine_state <= engine_refused_set ? E_REFUSE : E_ENTER;
          end
        end

        E_ENTER: begin
          if (~engine_unsent) begin
            engine_state <= E_TAG_WRITE;
          end
        end

        E_REFUSE: begin
          engine_state <= E_NEXT;
        end

        E_NEXT: begin
          if (engine_fetch != 2'b00) begin
            engine_state <= E_FETCH;
          end else if ((engine_miss | engine_poison_owed) != 2'b00) begin
            engine_state <= E_SIDE;
          end else if (engine_invalidate) begin
            engine_state <= E_INVALIDATE;
          end else if (engine_encode != 2'b00) begin
            engine_state <= E_ENCODE_READ;
          end else if (engine_is_read | engine_refused_set) begin
            engine_state <= E_FINISH;
          end else if (~engine_write_unsent) begin
            engine_state <= E_TAG_WRITE;
          end
        end

        E_FETCH: begin
          if (engine_issued) begin
            engine_state <= E_LAND;
          end
        end

        E_LAND: begin
          if (c0_landed & (engine_fetch == 2'b00)) begin
            engine_state <= E_WRITE;
          end else if (c0_landed) begin
            engine_state <= E_SIDE;
          end
        end

        E_SIDE: begin
          if (engine_side_loaded) begin
            engine_state <= E_SIDE_WAIT;
          end
        end

        E_SIDE_WAIT: begin
          if (engine_side_done) begin
            engine_state <= E_NEXT;
          end
        end

        E_ENCODE_READ: begin
          engine_state <= E_ENCODE_WAIT;
        end

        E_ENCODE_WAIT: begin
          engine_state <= E_ENCODE_LOAD;
        end

        E_ENCODE_LOAD: begin
          engine_state <= E_LAND;
        end

        E_WRITE: begin
          if (engine_issued) begin
            engine_state <= E_NEXT;
          end
        end

        E_FINISH: begin
          engine_state <= E_IDLE;
        end

        default: begin
          engine_state <= E_IDLE;
        end
      endcase
    end
  end

  // engine working registers
  always_ff @(posedge clk) begin
    case (engine_state)
      E_LOAD: begin
        engine_entry       <= port_entry;
        engine_set         <= port_set;
        engine_tag         <= port_tag;
        engine_id          <= port_id;
        engine_op          <= port_op;
        engine_mask        <= port_mask;
        engine_double      <= port_double;
        engine_lookup      <= port_lookup;
        engine_answer      <= port_lookup ? port_mask : port_double;
        engine_fetch       <= 2'b00;
        engine_miss        <= 2'b00;
        engine_encode      <= 2'b00;
        engine_invalidate  <= 1'b0;
        engine_refused_set <= 1'b0;
        engine_poison_owed <= 2'b00;
        engine_unowned     <= 2'b00;
      end

      E_START: begin
        engine_slot       <= engine_set[6:0];
        engine_probes     <= '0;
        engine_final      <= engine_lookup;
        engine_next_phase <= engine_is_read ? P_DRAIN : P_SEND;
        // After a double error the faulted sectors are taken as lost with
        // no known owner until the other sector names its line.
        if (~engine_lookup) begin
          engine_line_valid <= 1'b0;
          engine_dirty      <= engine_double;
          engine_valid      <= 2'b00;
          engine_poison     <= engine_double;
          engine_map_tag    <= '0;
          engine_sector     <= engine_double[0];
        end
        if (~engine_lookup & map_full) begin
          engine_refused_set <= 1'b1;
        end
      end

      E_CHECK: begin
        if (~(key_in_use & key_same) & key_in_use & ~probe_last) begin
          engine_slot   <= engine_slot + 7'd1;
          engine_probes <= engine_probes + 7'd1;
        end
        if (engine_lookup) begin
          engine_line_valid <= map_rdata[28];
          engine_dirty      <= map_rdata[27:26];
          engine_valid      <= map_rdata[25:24];
          engine_poison     <= map_rdata[30:29];
          engine_issue      <= engine_is_read ? engine_mask : 2'b11;
          engine_next_phase <= P_BEATS;
        end
        if (~engine_lookup & key_in_use & probe_last) begin
          engine_refused_set <= 1'b1;
        end
      end

      // second read of the other sector
      E_REREAD_WAIT: begin
        if (reread_seen & s3_double) begin
          engine_poison[engine_sector] <= 1'b1;
          engine_dirty[engine_sector]  <= 1'b1;
        end
        if (reread_seen & ~s3_double & s3_line_valid) begin
          engine_line_valid <= 1'b1;
          engine_dirty      <= 2'b00;
          engine_map_tag    <= s3_tag;
        end
      end

      // refused set, answers of the faulted sectors
      E_REFUSE: begin
        if (engine_is_read & owner_other) begin
          engine_miss <= engine_double;
        end else begin
          engine_poison_owed <= engine_double;
        end
      end

      E_TAG_CHECK: begin
        engine_map_tag    <= map_rdata[TAG_W-1:0];
        engine_next_phase <= engine_is_read ? P_DRAIN : P_DONE;
        engine_unowned    <= key_unowned;
        if (engine_is_read) begin
          engine_fetch       <= engine_answer & engine_valid & {2{engine_map_hit}};
          engine_poison_owed <= engine_answer & ((key_owned & ~engine_valid & {2{engine_map_hit}}) | key_unowned);
          engine_miss        <= engine_answer & ~((engine_valid | engine_poison) & {2{engine_map_hit}}) & ~key_unowned;
        end else begin
          engine_fetch       <= engine_map_hit ? 2'b00 : (engine_valid & engine_dirty);
          engine_poison_owed <= (engine_map_hit ? 2'b00 : (key_owned & {2{engine_line_valid}}))
                              | (key_unowned & engine_written);
          engine_poison      <= (engine_map_hit ? engine_poison : key_unowned) & ~engine_written;
          engine_encode      <= engine_written;
          engine_invalidate  <= engine_line_valid & ~engine_map_hit;
          engine_line_valid  <= 1'b1;
          engine_valid       <= engine_map_hit ? (engine_valid | engine_mask) : engine_mask;
          engine_dirty       <= ((engine_map_hit ? engine_dirty : key_unowned) & ~engine_written)
                              | ((engine_op == OP_WRITE) ? engine_mask : 2'b00);
        end
      end

      E_ISSUE: begin
        if (engine_issued) begin
          engine_issue <= engine_issue & ~(engine_issue[0] ? 2'b01 : 2'b10);
        end
      end

      E_INVALIDATE: begin
        engine_invalidate <= 1'b0;
      end

      E_KEY_WRITE: begin
        engine_final <= 1'b1;
      end

      E_NEXT: begin
        if (engine_fetch != 2'b00) begin
          engine_sector <= ~engine_fetch[0];
        end else if (engine_miss != 2'b00) begin
          engine_sector      <= ~engine_miss[0];
          engine_side_status <= {1'b0, ST_MISS};
          engine_side_tag    <= engine_line_valid ? engine_map_tag : '0;
          engine_side_data   <= 1'b0;
        end else if (engine_poison_owed != 2'b00) begin
          engine_sector      <= ~engine_poison_owed[0];
          engine_side_status <= {1'b0, ST_POISON};
          engine_side_tag    <= (engine_is_read | engine_unowned[~engine_poison_owed[0]]) ? '0 : engine_map_tag;
          engine_side_data   <= 1'b0;
        end else if (engine_encode != 2'b00) begin
          engine_sector <= ~engine_encode[0];
        end
      end

      E_LAND: begin
        engine_side_data <= ~c0_status[1];
        if (c0_status[1]) begin
          engine_side_status <= {1'b0, ST_POISON};
          engine_side_tag    <= engine_is_read ? '0 : engine_map_tag;
        end else if (engine_is_read) begin
          engine_side_status <= {c0_status[0], ST_HIT};
          engine_side_tag    <= engine_tag;
        end else begin
          engine_side_status <= {c0_status[0], ST_VICTIM};
          engine_side_tag    <= engine_map_tag;
        end
      end

      E_SIDE_WAIT: begin
        if (engine_side_done) begin
          if (engine_fetch != 2'b00) begin
            engine_fetch[engine_sector] <= 1'b0;
          end else if (engine_miss != 2'b00) begin
            engine_miss[engine_sector] <= 1'b0;
          end else begin
            engine_poison_owed[engine_sector] <= 1'b0;
          end
        end
      end

      E_WRITE: begin
        if (engine_issued) begin
          engine_encode[engine_sector] <= 1'b0;
        end
      end

      default: begin
      end
    endcase
  end

  // ----------------------------------------------------------------------
  // Entry updates
  // ----------------------------------------------------------------------

  logic [N-1:0] beats_complete;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      beats_complete[e] = (entry_seen[e] | ((entry_op[e] == OP_READ) ? ~entry_mask[e] : 2'b00)) == 2'b11;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (!rst_n) begin
        phase[e] <= P_FREE;
      end else begin
        case (phase[e])
          P_FREE: begin
            if (alloc_valid && (alloc_entry == ENTRY_W'(e))) begin
              phase[e] <= alloc_home ? P_ENGINE : P_BEATS;
            end
          end
          P_BEATS: begin
            if (beats_complete[e]) begin
              if (entry_double[e] != 2'b00) begin
                phase[e] <= P_ENGINE;
              end else if (entry_op[e] == OP_READ) begin
                phase[e] <= P_DRAIN;
              end else begin
                phase[e] <= response_unsent[e] ? P_SEND : P_WRITE;
              end
            end
          end
          P_SEND: begin
            if (~response_unsent[e]) begin
              phase[e] <= P_WRITE;
            end
          end
          P_ENGINE: begin
            if (engine_take && (engine_pick == ENTRY_W'(e))) begin
              phase[e] <= P_BUSY;
            end
          end
          P_WRITE: begin
            if (writer_take && (writer_pick == ENTRY_W'(e))) begin
              phase[e] <= P_BUSY;
            end
          end
          P_DRAIN: begin
            if (entry_owed[e] == 2'd0) begin
              phase[e] <= P_FREE;
            end
          end
          P_DONE: begin
            if (done_take && (done_pick == ENTRY_W'(e))) begin
              phase[e] <= P_BUSY;
            end
          end
          P_BUSY: begin
            if (engine_finish && (engine_entry == ENTRY_W'(e))) begin
              phase[e] <= engine_next_phase;
            end
            if (writer_finish && (writer_entry == ENTRY_W'(e))) begin
              phase[e] <= P_DONE;
            end
            if (done_retire && (side_entry == ENTRY_W'(e))) begin
              phase[e] <= P_FREE;
            end
          end
        endcase
      end
    end
  end

  // Request fields are written only at allocation, so each entry has a
  // clock gate instead of a load multiplexer per bit.
  for (genvar e = 0; e < N; e++) begin : g_entry
    logic               entry_clk;
    logic [SET_W-1:0]   set_q;
    logic [TAG_W-1:0]   tag_q;
    logic [ID_W-1:0]    id_q;
    logic [1:0]         op_q;
    logic [1:0]         mask_q;

    dcs_clock_gate u_gate (
      .clk         (clk),
      .enable      (alloc_valid & (alloc_entry == ENTRY_W'(e))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      set_q  <= alloc_set;
      tag_q  <= alloc_tag;
      id_q   <= alloc_id;
      op_q   <= alloc_op;
      mask_q <= alloc_mask;
    end

    assign entry_set[e]  = set_q;
    assign entry_tag[e]  = tag_q;
    assign entry_id[e]   = id_q;
    assign entry_op[e]   = op_q;
    assign entry_mask[e] = mask_q;
  end

  // Beat records are held clear while an entry is free, which keeps the
  // allocation decision away from them.
  logic [1:0] s3_bit;

  assign s3_bit = s3_sector ? 2'b10 : 2'b01;

  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (alloc_valid && (alloc_entry == ENTRY_W'(e))) begin
        entry_lookup[e] <= alloc_home;
      end else if ((engine_state == E_LOAD) && (port_entry == ENTRY_W'(e))) begin
        entry_lookup[e] <= 1'b0;
      end
      if (phase[e] == P_FREE) begin
        entry_reread[e]  <= 1'b0;
        entry_seen[e]    <= 2'b00;
        entry_double[e]  <= 2'b00;
        entry_hit[e]     <= 2'b00;
        entry_present[e] <= 2'b00;
        entry_victim[e]  <= 2'b00;
      end else begin
        if (engine_reread_set && (engine_entry == ENTRY_W'(e))) begin
          entry_reread[e] <= 1'b1;
        end
        if (s3_record && (s3_entry == ENTRY_W'(e))) begin
          entry_seen[e]    <= entry_seen[e] | s3_bit;
          entry_double[e]  <= (entry_double[e] & ~s3_bit) | ({2{s3_double}} & s3_bit);
          entry_hit[e]     <= (entry_hit[e] & ~s3_bit) | ({2{s3_clean & s3_line_hit}} & s3_bit);
          entry_present[e] <= (entry_present[e] & ~s3_bit) | ({2{s3_clean & s3_line_hit & s3_sector_valid}} & s3_bit);
          entry_victim[e]  <= (entry_victim[e] & ~s3_bit) | ({2{victim_now}} & s3_bit);
        end
      end
    end
  end

  // responses owed to R4
  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (!rst_n) begin
        entry_owed[e] <= 2'd0;
      end else begin
        entry_owed[e] <= entry_owed[e]
                       + {1'b0, beat_valid && (beat_entry == ENTRY_W'(e))}
                       - {1'b0, loaded_q && (loaded_entry_q == ENTRY_W'(e))};
      end
    end
  end

  // ----------------------------------------------------------------------
  // Write buffer read port
  // ----------------------------------------------------------------------

  logic               wb_read;
  logic               wb_read_sector;
  logic [ENTRY_W-1:0] wb_read_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_read <= 1'b0;
    end else begin
      wb_read <= engine_wb_request | (writer_next_valid & writer_next_mask[writer_next_sector]);
    end
  end

  always_ff @(posedge clk) begin
    wb_read_sector <= engine_wb_request ? engine_sector : writer_next_sector;
    wb_read_entry  <= engine_wb_request ? engine_entry : (writer_load ? port_entry : writer_entry);
  end

  assign wb_ren       = wb_read;
  assign wb_rsector   = wb_read_sector;
  assign wb_rentry    = wb_read_entry;
  assign wb_read_busy = wb_read ? (wb_read_sector ? 2'b10 : 2'b01) : 2'b00;

  // ----------------------------------------------------------------------
  // Codec credits
  // ----------------------------------------------------------------------

  // Credit 0 serves the engine and credit 1 configuration packets. Each
  // register launches its request and then receives the response.
  logic              c1_launch;
  logic              c1_sent;
  logic              c1_landed;
  logic              c1_side;
  logic [ID_W-1:0]   c1_id;
  logic [BEAT_W-1:0] c1_data;
  logic              launch_taken;
  logic              r0_match;

  assign r0_match         = c0_wait & (c0_owner == {r0_entry, r0_sector});
  assign r0_fallback      = r0_valid & r0_match;
  assign cfg_ready        = ~(c1_launch | c1_sent | c1_landed | c1_side);
  assign codec_req_valid  = (c0_launch | c1_launch) & rst_n;
  assign codec_req_credit = ~c0_launch;
  assign codec_req_kind   = c0_launch ? c0_kind : KIND_CONFIG;
  assign codec_req_data   = c0_launch ? c0_data : c1_data;
  assign launch_taken     = codec_req_valid & codec_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c0_wait   <= 1'b0;
      c0_launch <= 1'b0;
      c0_landed <= 1'b0;
    end else begin
      if (engine_fetch_issued) begin
        c0_wait <= 1'b1;
      end else if (r0_fallback) begin
        c0_wait <= 1'b0;
      end
      if (r0_fallback | engine_encode_load) begin
        c0_launch <= 1'b1;
      end else if (launch_taken & c0_launch) begin
        c0_launch <= 1'b0;
      end
      if (codec_rsp_valid & ~codec_rsp_credit) begin
        c0_landed <= 1'b1;
      end else if (engine_credit_free) begin
        c0_landed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (engine_fetch_issued) begin
      c0_owner <= {engine_entry, engine_sector};
    end
    if (r0_fallback) begin
      c0_kind <= KIND_DECODE;
    end else if (engine_encode_load) begin
      c0_kind <= KIND_ENCODE;
    end else if (codec_rsp_valid & ~codec_rsp_credit) begin
      c0_status <= codec_rsp_status;
    end
  end

  // credit data registers, clock gated
  logic c0_clk;
  logic c1_clk;

  dcs_clock_gate u_c0_gate (
    .clk         (clk),
    .enable      (r0_fallback | engine_encode_load | (codec_rsp_valid & ~codec_rsp_credit)),
    .test_enable (scan_en),
    .gclk        (c0_clk)
  );

  always_ff @(posedge c0_clk) begin
    if (r0_fallback) begin
      c0_data <= r0_data;
    end else if (engine_encode_load) begin
      c0_data <= {{(BEAT_W-DATA_W){1'b0}}, wb_rdata};
    end else begin
      c0_data <= codec_rsp_data;
    end
  end

  dcs_clock_gate u_c1_gate (
    .clk         (clk),
    .enable      ((cfg_valid & cfg_ready) | (codec_rsp_valid & codec_rsp_credit)),
    .test_enable (scan_en),
    .gclk        (c1_clk)
  );

  always_ff @(posedge c1_clk) begin
    if (cfg_valid & cfg_ready) begin
      c1_data <= {{(BEAT_W-41){1'b0}}, cfg_packet};
    end else begin
      c1_data <= codec_rsp_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_launch <= 1'b0;
      c1_sent   <= 1'b0;
      c1_landed <= 1'b0;
      c1_side   <= 1'b0;
    end else begin
      if (cfg_valid & cfg_ready) begin
        c1_launch <= 1'b1;
      end else if (launch_taken & ~c0_launch) begin
        c1_launch <= 1'b0;
      end
      if (launch_taken & ~c0_launch) begin
        c1_sent <= 1'b1;
      end else if (codec_rsp_valid & codec_rsp_credit) begin
        c1_sent <= 1'b0;
      end
      if (codec_rsp_valid & codec_rsp_credit) begin
        c1_landed <= 1'b1;
      end else if (side_load & (side_load_source == SIDE_CONFIG)) begin
        c1_landed <= 1'b0;
      end
      if (side_load & (side_load_source == SIDE_CONFIG)) begin
        c1_side <= 1'b1;
      end else if (side_taken & (side_source == SIDE_CONFIG)) begin
        c1_side <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid & cfg_ready) begin
      c1_id <= cfg_id;
    end
  end

  // ----------------------------------------------------------------------
  // Side responses
  // ----------------------------------------------------------------------

  // One register holds the side response offered to R4 and is loaded
  // only when empty. A DONE claims it together with the entry read port
  // and loads one cycle later, ahead of configuration and the engine.
  logic [ID_W-1:0]   side_id_q;
  logic              side_sector_q;
  logic [3:0]        side_status_q;
  logic [TAG_W-1:0]  side_tag_q;

  // Synthesis recoded this select one-hot, with its unused code 3 taken
  // as free, and the sign-off comparison of the response data register
  // against the RTL then failed from that code (s20). Its encoding is kept.
  (* fsm_encoding = "none" *)
  logic [1:0]        side_data_source;

  always_comb begin
    side_load_source = SIDE_ENGINE;
    if (side_reserved) begin
      side_load_source = SIDE_DONE;
    end else if (c1_landed) begin
      side_load_source = SIDE_CONFIG;
    end
  end

  assign side_load  = side_reserved | (~side_busy & (c1_landed | engine_side_request));
  assign done_ready = ~side_busy & ~side_reserved & ~c1_landed & ~engine_side_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_busy <= 1'b0;
    end else begin
      side_busy <= side_load | (side_busy & ~side_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (side_load) begin
      side_source <= side_load_source;
      case (side_load_source)
        SIDE_CONFIG: begin
          side_id_q        <= c1_id;
          side_sector_q    <= 1'b0;
          side_status_q    <= {1'b0, ST_CONFIG};
          side_tag_q       <= '0;
          side_data_source <= 2'd2;
        end
        SIDE_ENGINE: begin
          side_id_q        <= engine_id;
          side_sector_q    <= engine_sector;
          side_status_q    <= engine_side_status;
          side_tag_q       <= engine_side_tag;
          side_data_source <= engine_side_data ? 2'd1 : 2'd0;
        end
        default: begin
          side_id_q        <= port_id;
          side_sector_q    <= ~port_mask[0];
          side_status_q    <= {1'b0, ST_DONE};
          side_tag_q       <= port_tag;
          side_data_source <= 2'd0;
          side_entry       <= port_entry;
        end
      endcase
    end
  end

  assign side_valid   = side_busy;
  assign side_id      = side_id_q;
  assign side_sector  = side_sector_q;
  assign side_status  = side_status_q;
  assign side_tag     = side_tag_q;
  assign side_tracked = side_source == SIDE_ENGINE;

  always_comb begin
    case (side_data_source)
      2'd1:    side_data = c0_data[DATA_W-1:0];
      2'd2:    side_data = {{(DATA_W-32){1'b0}}, c1_data[31:0]};
      default: side_data = '0;
    endcase
  end

  // ----------------------------------------------------------------------
  // MBIST and map clear hand-over
  // ----------------------------------------------------------------------

  // The slice MBIST engine takes the map and the other macros only while
  // the slice is idle, and hold keeps new entries out until it is done.
  // The run request is registered first. An entry allocated in the cycle
  // it rises still makes the slice busy before the engine can start.
  logic mbist_run_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_run_q <= 1'b0;
    end else begin
      mbist_run_q <= mbist_run;
    end
  end

  assign idle = (live == '0) & empty & ~side_busy & ~quiet;
  // map_cleared covers the cycle between the end of a clear and the
  // restore, in which neither the engine nor the sequencer is busy.
  assign hold = mbist_run_q | mbist_active | map_clear_busy | map_cleared;

  // ----------------------------------------------------------------------
  // Home vector and map counters
  // ----------------------------------------------------------------------

  logic [127:0] home_vector;
  logic         map_wipe;

  assign home_hit[0] = home_vector[home_slot[0]];
  assign home_hit[1] = home_vector[home_slot[1]];
  assign map_wipe = map_cleared;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      home_vector <= '0;
      map_sets    <= '0;
      map_refused <= '0;
    end else begin
      if (map_wipe) begin
        home_vector <= '0;
        map_sets    <= '0;
      end else if (key_check & ~map_broken & map_rdata[31]) begin
        home_vector[map_rdata[6:0]] <= 1'b1;
        map_sets                    <= map_sets + 8'd1;
      end else if (engine_home_set) begin
        home_vector[engine_set[6:0]] <= 1'b1;
        map_sets                     <= map_sets + 8'd1;
      end
      if (engine_refused & (map_refused != 8'hff)) begin
        map_refused <= map_refused + 8'd1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Map port
  // ----------------------------------------------------------------------

  // The words of a set are written so that a core reset between two
  // updates leaves no wrong hit. A miss clears the line valid bit before
  // its first fallback HBM write, and the tag word goes before the key.
  // The key word always follows its tag word, even when rst_n arrives in
  // between, so key_write_due has no reset and the key write takes the
  // port ahead of the map check. The engine registers it reads hold
  // their values through reset.
  logic key_write_due;

  always_ff @(posedge clk) begin
    key_write_due <= engine_state == E_TAG_WRITE;
  end

  always_comb begin
    map_ce    = 1'b0;
    map_we    = 1'b0;
    map_addr  = {engine_slot, 1'b0};
    map_wdata = '0;
    if (key_write_due) begin
      map_ce    = 1'b1;
      map_we    = 1'b1;
      map_wdata = {1'b1, engine_poison, engine_line_valid, engine_dirty, engine_valid, engine_set};
    end else if (map_step == M_TAGS) begin
      map_ce   = 1'b1;
      map_addr = {map_count[6:0], 1'b1};
    end else if (map_step == M_KEYS) begin
      map_ce   = 1'b1;
      map_addr = {map_count[6:0], 1'b0};
    end else if (map_step == M_CLEAR) begin
      map_ce    = 1'b1;
      map_we    = 1'b1;
      map_addr  = map_count;
      map_wdata = map_count[0] ? {MAP_CHECK_PATTERN, {TAG_W{1'b0}}} : '0;
    end else begin
      case (engine_state)
        E_PROBE: begin
          map_ce = 1'b1;
        end
        E_TAG_READ: begin
          map_ce   = 1'b1;
          map_addr = {engine_slot, 1'b1};
        end
        // unowned poison survives the rewrite
        E_INVALIDATE: begin
          map_ce    = 1'b1;
          map_we    = 1'b1;
          map_wdata = {1'b1, engine_poison, 1'b0, engine_poison, 2'b00, engine_set};
        end
        E_TAG_WRITE: begin
          map_ce    = 1'b1;
          map_we    = 1'b1;
          map_addr  = {engine_slot, 1'b1};
          map_wdata = {MAP_CHECK_PATTERN, engine_final ? engine_tag : engine_map_tag};
        end
        default: begin
        end
      endcase
    end
  end

endmodule
