// ----------------------------------------------------------------------
// dcs_request.sv
// L2 request intake, allocation and read issue
// ----------------------------------------------------------------------

module dcs_request
  import dcs_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // L2 request port
  input  logic                 l2_req_valid,
  output logic                 l2_req_ready,
  input  logic [1:0]           l2_req_op,
  input  logic [ID_W-1:0]      l2_req_id,
  input  logic [ADDR_W-1:0]    l2_req_addr,
  input  logic [1:0]           l2_req_sectors,
  input  logic [DATA_W-1:0]    l2_req_data,

  // slice state
  input  logic                 quiet,
  input  logic                 hold,

  // same-set check, free entry and home slot
  output logic [SET_W-1:0]     cam_set,
  input  logic                 cam_hit,
  input  logic                 free_valid,
  input  logic [ENTRY_W-1:0]   free_entry,
  output logic [1:0][6:0]      home_slot,
  input  logic [1:0]           home_hit,

  // allocation
  output logic                 alloc_valid,
  output logic [ENTRY_W-1:0]   alloc_entry,
  output logic [SET_W-1:0]     alloc_set,
  output logic [TAG_W-1:0]     alloc_tag,
  output logic [ID_W-1:0]      alloc_id,
  output logic [1:0]           alloc_op,
  output logic [1:0]           alloc_mask,
  output logic                 alloc_home,

  // tracker register file
  output logic                 rf_we,
  output logic [ENTRY_W-1:0]   rf_waddr,
  output logic [63:0]          rf_wdata,

  // write buffer
  output logic [1:0]           wb_we,
  output logic [ENTRY_W-1:0]   wb_wentry,
  output logic [DATA_W-1:0]    wb_wdata_0,
  output logic [DATA_W-1:0]    wb_wdata_1,
  input  logic [1:0]           wb_read_busy,

  // configuration packets
  output logic                 cfg_valid,
  output logic [ID_W-1:0]      cfg_id,
  output logic [40:0]          cfg_packet,
  input  logic                 cfg_ready,

  // reads from the head
  output logic                 rd_valid,
  output logic [ENTRY_W-1:0]   rd_entry,
  output logic [SET_W-1:0]     rd_set,
  output logic                 rd_sector,
  input  logic                 rd_issued
);

  // ----------------------------------------------------------------------
  // Request queue
  // ----------------------------------------------------------------------

  // Three slots hold transfers in arrival order, with one-hot pointers. A
  // slot is checked in the cycle after it arrives and allocated at the
  // earliest in the next, so two slots are in use at the full rate and
  // the third lets ready be registered. The second transfer of a
  // two-sector WRITE or FILL waits in the slot after its first until
  // both are allocated together.
  logic [2:0]              slot_valid;
  logic [2:0]              slot_second;
  logic [2:0]              slot_collide;
  logic [2:0]              slot_home;
  logic [2:0][1:0]         slot_op;
  logic [2:0][ID_W-1:0]    slot_id;
  logic [2:0][ADDR_W-1:0]  slot_addr;
  logic [2:0][1:0]         slot_mask;
  logic [2:0][DATA_W-1:0]  slot_data;
  logic [2:0][SET_W-1:0]   slot_set;
  logic [2:0]              write_at;
  logic [2:0]              read_at;
  logic [2:0]              next_at;
  logic                    expect_second;
  logic                    ready_q;
  logic                    accept;

  function automatic logic [2:0] step(input logic [2:0] at);
    return {at[1:0], at[2]};
  endfunction

  assign accept       = l2_req_valid & ready_q;
  assign l2_req_ready = ready_q & rst_n;
  assign next_at      = step(read_at);

  // slot fields, clock gated per slot
  for (genvar i = 0; i < 3; i++) begin : g_slot
    logic slot_clk;

    dcs_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept & write_at[i]),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    logic [1:0]          op_q;
    logic [ID_W-1:0]     id_q;
    logic [ADDR_W-1:0]   addr_q;
    logic [1:0]          mask_q;
    logic [DATA_W-1:0]   data_q;

    always_ff @(posedge slot_clk) begin
      op_q   <= l2_req_op;
      id_q   <= l2_req_id;
      addr_q <= l2_req_addr;
      mask_q <= l2_req_sectors;
      data_q <= l2_req_data;
    end

    assign slot_op[i]   = op_q;
    assign slot_id[i]   = id_q;
    assign slot_addr[i] = addr_q;
    assign slot_mask[i] = mask_q;
    assign slot_data[i] = data_q;
    assign slot_set[i]  = addr_q[SET_W-1:0];
  end

  // ----------------------------------------------------------------------
  // Same-set check
  // ----------------------------------------------------------------------

  // A new slot is compared in the cycle after it arrives, against the live
  // entries and against the slots ahead of it, one of which may be
  // allocated in that same cycle. A waiting head is compared again in any
  // cycle without a new slot. A stale result can only be a match that has
  // since retired, which costs one cycle.
  // The compare goes to the new slot whenever there is one, which keeps
  // slot fields off the select of cam_set. The result for a new CONFIG or
  // second transfer is not used.
  logic               fresh;
  logic [2:0]         fresh_at;
  logic [2:0]         check_at;
  logic [SET_W-1:0]   fresh_set;
  logic [2:0]         ahead;
  logic               ahead_match;
  logic               head_check;

  assign check_at = fresh ? fresh_at : read_at;

  always_comb begin
    cam_set   = '0;
    fresh_set = '0;
    for (int i = 0; i < 3; i++) begin
      if (check_at[i]) begin
        cam_set |= slot_set[i];
      end
      if (fresh_at[i]) begin
        fresh_set |= slot_set[i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      ahead[i] = slot_valid[i]
               & ~fresh_at[i]
               & ~slot_second[i]
               & (slot_op[i] != OP_CONFIG)
               & (slot_set[i] == fresh_set);
    end
  end

  assign ahead_match = |ahead;
  assign head_check  = ~fresh & |(read_at & slot_valid & slot_collide);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b0;
    end else begin
      fresh <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      fresh_at <= write_at;
    end
  end

  // A slot counts as colliding until its check has run.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (accept & write_at[i]) begin
        slot_collide[i] <= 1'b1;
      end else if (fresh & fresh_at[i]) begin
        slot_collide[i] <= cam_hit | ahead_match;
      end else if (head_check & read_at[i]) begin
        slot_collide[i] <= cam_hit;
      end
    end
  end

  // Home bits are looked up for the new slot and for the head. A new slot
  // that passes its check keeps its bit until it is allocated, because no
  // entry of its set can enter the map before then. A bit set since then
  // belongs to another set with the same home slot, and a bit cleared by
  // a map clear or MBIST run only sends the request through the map
  // lookup. The head is looked up every cycle, since a colliding head
  // waits for an entry of its own set, which may enter the map.
  always_comb begin
    home_slot = '0;
    for (int i = 0; i < 3; i++) begin
      if (fresh_at[i]) begin
        home_slot[0] |= slot_set[i][6:0];
      end
      if (read_at[i]) begin
        home_slot[1] |= slot_set[i][6:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (fresh & fresh_at[i]) begin
        slot_home[i] <= home_hit[0];
      end else if (read_at[i]) begin
        slot_home[i] <= home_hit[1];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Head
  // ----------------------------------------------------------------------

  logic                 head_valid;
  logic                 head_collide;
  logic [ID_W-1:0]      head_id;
  logic [ADDR_W-1:0]    head_addr;
  logic [DATA_W-1:0]    head_data;
  logic                 head_home;
  logic [1:0]           head_op;
  logic [1:0]           head_mask;
  logic [SET_W-1:0]     head_set;
  logic                 head_config;
  logic                 head_write;
  logic                 head_pair;
  logic                 pair_ready;
  logic [DATA_W-1:0]    pair_data;
  logic [1:0]           head_need;
  logic                 bank_free;
  logic                 head_started;
  logic [ENTRY_W-1:0]   head_entry;
  logic [1:0]           head_todo;
  logic                 read_space;
  logic                 head_active;
  logic [1:0]           todo;
  logic                 push;
  logic                 push_sector;
  logic [ENTRY_W-1:0]   push_entry;
  logic [1:0]           todo_after;
  logic                 rw_done;
  logic                 cfg_done;
  logic                 release_one;
  logic                 release_two;

  // head and the slot after it
  always_comb begin
    head_valid   = 1'b0;
    head_collide = 1'b0;
    head_home    = 1'b0;
    head_op      = '0;
    head_id      = '0;
    head_mask    = '0;
    head_addr    = '0;
    head_data    = '0;
    pair_ready   = 1'b0;
    pair_data    = '0;
    for (int i = 0; i < 3; i++) begin
      if (read_at[i]) begin
        head_valid   |= slot_valid[i];
        head_collide |= slot_collide[i];
        head_home    |= slot_home[i];
        head_op      |= slot_op[i];
        head_id      |= slot_id[i];
        head_mask    |= slot_mask[i];
        head_addr    |= slot_addr[i];
        head_data    |= slot_data[i];
      end
      if (next_at[i]) begin
        pair_ready |= slot_valid[i] & slot_second[i];
        pair_data  |= slot_data[i];
      end
    end
  end

  assign head_set    = head_addr[SET_W-1:0];
  assign head_config = head_op == OP_CONFIG;
  assign head_write  = (head_op == OP_WRITE) | (head_op == OP_FILL);
  assign head_pair   = head_write & (head_mask == 2'b11);
  assign head_need   = head_write ? 2'b11 : head_mask;
  assign bank_free   = ~head_write | ((head_mask & wb_read_busy) == 2'b00);

  // allocation, with the first read pushed in the same cycle
  assign alloc_valid = head_valid
                     & ~head_config
                     & ~head_started
                     & ~head_collide
                     & free_valid
                     & ~hold
                     & (~head_pair | pair_ready)
                     & bank_free
                     & (head_home | read_space);

  assign head_active = alloc_valid | head_started;
  assign todo        = alloc_valid ? (head_home ? 2'b00 : head_need) : head_todo;
  assign push        = head_active & (todo != 2'b00) & read_space;
  assign push_sector = ~todo[0];
  assign push_entry  = alloc_valid ? free_entry : head_entry;
  assign todo_after  = push ? (todo & ~(push_sector ? 2'b10 : 2'b01)) : todo;
  assign rw_done     = head_active & (todo_after == 2'b00);

  assign cfg_valid   = head_valid & head_config;
  assign cfg_done    = cfg_valid & cfg_ready;
  assign cfg_id      = head_id;
  assign cfg_packet  = head_data[40:0];

  assign release_one = rw_done | cfg_done;
  assign release_two = rw_done & head_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_started <= 1'b0;
      head_todo    <= 2'b00;
    end else begin
      head_started <= head_active & ~rw_done;
      head_todo    <= todo_after;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      head_entry <= free_entry;
    end
  end

  // allocation fields
  assign alloc_entry = free_entry;
  assign alloc_set   = head_set;
  assign alloc_tag   = head_addr[ADDR_W-1:SET_W];
  assign alloc_id    = head_id;
  assign alloc_op    = head_op;
  assign alloc_mask  = head_mask;
  assign alloc_home  = head_home;

  assign rf_we    = alloc_valid;
  assign rf_waddr = free_entry;
  assign rf_wdata = {head_mask, head_op, head_id, 9'd0, head_addr};

  // write data, both transfers of a pair in one cycle
  assign wb_we      = (alloc_valid & head_write) ? head_mask : 2'b00;
  assign wb_wentry  = free_entry;
  assign wb_wdata_0 = head_data;
  assign wb_wdata_1 = head_pair ? pair_data : head_data;

  // ----------------------------------------------------------------------
  // Queue pointers and ready
  // ----------------------------------------------------------------------

  // The port stays open while a slot is free after this cycle. accept
  // comes from l2_req_valid late in the cycle, so it selects between two
  // counts made without it.
  logic [1:0] count;
  logic [1:0] kept;

  assign count = {1'b0, slot_valid[0]} + {1'b0, slot_valid[1]} + {1'b0, slot_valid[2]};
  assign kept  = count - {release_two, release_one & ~release_two};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid    <= 3'b000;
      slot_second   <= 3'b000;
      write_at      <= 3'b001;
      read_at       <= 3'b001;
      expect_second <= 1'b0;
      ready_q       <= 1'b0;
    end else begin
      if (release_one) begin
        slot_valid <= slot_valid & ~read_at & ~(release_two ? next_at : 3'b000);
      end
      if (accept) begin
        for (int i = 0; i < 3; i++) begin
          if (write_at[i]) begin
            slot_valid[i]  <= 1'b1;
            slot_second[i] <= expect_second;
          end
        end
        write_at      <= step(write_at);
        expect_second <= ~expect_second
                       & ((l2_req_op == OP_WRITE) | (l2_req_op == OP_FILL))
                       & (l2_req_sectors == 2'b11);
      end
      if (release_two) begin
        read_at <= step(next_at);
      end else if (release_one) begin
        read_at <= next_at;
      end
      ready_q <= ~quiet & ~hold & (accept ? (kept < 2'd2) : (kept != 2'd3));
    end
  end

  // ----------------------------------------------------------------------
  // Read queue
  // ----------------------------------------------------------------------

  // Two pending reads decouple the head from command acceptance, so the
  // head never waits on hbm_cmd_ready within the cycle.
  logic [1:0]                rq_valid;
  logic [1:0][ENTRY_W-1:0]   rq_entry;
  logic [1:0][SET_W-1:0]     rq_set;
  logic [1:0]                rq_sector;
  logic                      rq_write_ptr;
  logic                      rq_read_ptr;

  assign read_space = ~(rq_valid[0] & rq_valid[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_valid     <= 2'b00;
      rq_write_ptr <= 1'b0;
      rq_read_ptr  <= 1'b0;
    end else begin
      if (rd_issued) begin
        rq_valid[rq_read_ptr] <= 1'b0;
        rq_read_ptr           <= ~rq_read_ptr;
      end
      if (push) begin
        rq_valid[rq_write_ptr] <= 1'b1;
        rq_write_ptr           <= ~rq_write_ptr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      rq_entry[rq_write_ptr]  <= push_entry;
      rq_set[rq_write_ptr]    <= head_set;
      rq_sector[rq_write_ptr] <= push_sector;
    end
  end

  assign rd_valid  = rq_valid[rq_read_ptr];
  assign rd_entry  = rq_entry[rq_read_ptr];
  assign rd_set    = rq_set[rq_read_ptr];
  assign rd_sector = rq_sector[rq_read_ptr];

endmodule
