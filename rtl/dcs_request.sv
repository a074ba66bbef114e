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

  // Two slots hold transfers in arrival order, the head at read_ptr. The
  // second transfer of a two-sector WRITE or FILL waits in the other slot
  // until both are allocated together.
  logic [1:0]              slot_valid;
  logic [1:0]              slot_second;
  logic [1:0]              slot_collide;
  logic [1:0]              slot_home;
  logic [1:0][1:0]         slot_op;
  logic [1:0][ID_W-1:0]    slot_id;
  logic [1:0][ADDR_W-1:0]  slot_addr;
  logic [1:0][1:0]         slot_mask;
  logic [1:0][DATA_W-1:0]  slot_data;
  logic [1:0][SET_W-1:0]   slot_set;
  logic                    write_ptr;
  logic                    read_ptr;
  logic                    expect_second;
  logic                    ready_q;
  logic                    accept;

  assign accept       = l2_req_valid & ready_q;
  assign l2_req_ready = ready_q & rst_n;

  // slot fields, clock gated per slot
  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic slot_clk;

    dcs_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept & (write_ptr == 1'(i))),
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
  // entries and against the slot ahead of it, which may be allocated in
  // that same cycle. A waiting head is compared again whenever no new
  // slot needs the check. A stale result can only be a match that has
  // since retired, which costs one cycle.
  logic fresh;
  logic fresh_slot;
  logic fresh_check;
  logic head_check;
  logic ahead_match;

  assign fresh_check = fresh & ~slot_second[fresh_slot] & (slot_op[fresh_slot] != OP_CONFIG);
  assign head_check  = ~fresh_check & slot_valid[read_ptr] & slot_collide[read_ptr];
  assign cam_set     = fresh_check ? slot_set[fresh_slot] : slot_set[read_ptr];

  assign ahead_match = slot_valid[~fresh_slot]
                     & ~slot_second[~fresh_slot]
                     & (slot_op[~fresh_slot] != OP_CONFIG)
                     & (slot_set[~fresh_slot] == slot_set[fresh_slot]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b0;
    end else begin
      fresh <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      fresh_slot <= write_ptr;
    end
  end

  // A slot counts as colliding until its check has run.
  always_ff @(posedge clk) begin
    if (accept) begin
      slot_collide[write_ptr] <= 1'b1;
    end
    if (fresh_check) begin
      slot_collide[fresh_slot] <= cam_hit | ahead_match;
    end else if (head_check) begin
      slot_collide[read_ptr] <= cam_hit;
    end
  end

  // The home bit of each slot is looked up every cycle. A bit that was set
  // in the last cycle belongs to another set, or to a live entry of this
  // set, which holds the slot back through the same-set check.
  assign home_slot[0] = slot_set[0][6:0];
  assign home_slot[1] = slot_set[1][6:0];

  always_ff @(posedge clk) begin
    slot_home <= home_hit;
  end

  // ----------------------------------------------------------------------
  // Head
  // ----------------------------------------------------------------------

  logic                 head_valid;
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

  assign head_valid  = slot_valid[read_ptr];
  assign head_home   = slot_home[read_ptr];
  assign head_op     = slot_op[read_ptr];
  assign head_mask   = slot_mask[read_ptr];
  assign head_addr   = slot_addr[read_ptr];
  assign head_data   = slot_data[read_ptr];
  assign head_set    = head_addr[SET_W-1:0];
  assign head_config = head_op == OP_CONFIG;
  assign head_write  = (head_op == OP_WRITE) | (head_op == OP_FILL);
  assign head_pair   = head_write & (head_mask == 2'b11);
  assign pair_ready  = slot_valid[~read_ptr] & slot_second[~read_ptr];
  assign head_need   = head_write ? 2'b11 : head_mask;
  assign bank_free   = ~head_write | ((head_mask & wb_read_busy) == 2'b00);

  // allocation, with the first read pushed in the same cycle
  assign alloc_valid = head_valid
                     & ~head_config
                     & ~head_started
                     & ~slot_collide[read_ptr]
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
  assign cfg_id      = slot_id[read_ptr];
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
  assign alloc_id    = slot_id[read_ptr];
  assign alloc_op    = head_op;
  assign alloc_mask  = head_mask;
  assign alloc_home  = head_home;

  assign rf_we    = alloc_valid;
  assign rf_waddr = free_entry;
  assign rf_wdata = {head_mask, head_op, slot_id[read_ptr], 9'd0, head_addr};

  // write data, both transfers of a pair in one cycle
  assign wb_we      = (alloc_valid & head_write) ? head_mask : 2'b00;
  assign wb_wentry  = free_entry;
  assign wb_wdata_0 = head_data;
  assign wb_wdata_1 = head_pair ? slot_data[~read_ptr] : head_data;

  // ----------------------------------------------------------------------
  // Queue pointers and ready
  // ----------------------------------------------------------------------

  logic [1:0] count;
  logic [1:0] count_after;

  assign count       = {1'b0, slot_valid[0]} + {1'b0, slot_valid[1]};
  assign count_after = count + {1'b0, accept} - {release_two, release_one & ~release_two};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid    <= 2'b00;
      slot_second   <= 2'b00;
      write_ptr     <= 1'b0;
      read_ptr      <= 1'b0;
      expect_second <= 1'b0;
      ready_q       <= 1'b0;
    end else begin
      if (release_one) begin
        slot_valid[read_ptr] <= 1'b0;
      end
      if (release_two) begin
        slot_valid[~read_ptr] <= 1'b0;
      end
      if (accept) begin
        slot_valid[write_ptr]  <= 1'b1;
        slot_second[write_ptr] <= expect_second;
        write_ptr              <= ~write_ptr;
        expect_second          <= ~expect_second
                                & ((l2_req_op == OP_WRITE) | (l2_req_op == OP_FILL))
                                & (l2_req_sectors == 2'b11);
      end
      if (release_one & ~release_two) begin
        read_ptr <= ~read_ptr;
      end
      ready_q <= ~quiet & ~hold & (count_after != 2'd2);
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
