// ----------------------------------------------------------------------
// dcs_write_encoder.sv
// Write beat encode and HBM command register
// ----------------------------------------------------------------------

module dcs_write_encoder
  import dcs_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // command offer
  input  logic                     cmd_valid,
  input  logic                     cmd_write,
  input  logic [CMD_ADDR_W-1:0]    cmd_addr,
  input  logic [HBM_TAG_W-1:0]     cmd_tag,
  input  logic [1:0]               cmd_src,
  input  logic [FIELD_W-1:0]       cmd_fields,
  input  logic [BEAT_W-1:0]        cmd_landing,
  output logic                     cmd_accept,

  // write buffer read
  input  logic                     wb_rsector,
  input  logic [ENTRY_W-1:0]       wb_rentry,
  output logic [ENTRY_W:0]         wb_raddr,
  input  logic [DATA_W-1:0]        wb_rdata,

  // HBM command
  output logic                     hbm_cmd_valid,
  input  logic                     hbm_cmd_ready,
  output logic                     hbm_cmd_write,
  output logic [CMD_ADDR_W-1:0]    hbm_cmd_addr,
  output logic [HBM_TAG_W-1:0]     hbm_cmd_tag,
  output logic [BEAT_W-1:0]        hbm_cmd_wdata,

  // writes not yet taken by the controller
  output logic [1:0]               write_held,
  output logic [1:0][ENTRY_W-1:0]  write_held_entry
);

  // data sources, zero data otherwise
  localparam logic [1:0] SRC_BUFFER  = 2'd0;
  localparam logic [1:0] SRC_LANDING = 2'd2;

  typedef struct packed {
    logic                  write;
    logic [CMD_ADDR_W-1:0] addr;
    logic [HBM_TAG_W-1:0]  tag;
  } command_t;

  assign wb_raddr = {wb_rsector, wb_rentry};

  // ----------------------------------------------------------------------
  // Beat build
  // ----------------------------------------------------------------------

  // The code is linear, so the buffer data and the command fields are
  // encoded apart and combined after the source select, which keeps the
  // tracker's late select out of the check trees.
  logic [BEAT_W-1:0] buffer_beat;
  logic [BEAT_W-1:0] field_beat;
  logic [BEAT_W-1:0] beat;

  assign buffer_beat = ecc288_encode({{FIELD_W{1'b0}}, wb_rdata});
  assign field_beat  = ecc288_encode({cmd_fields, {DATA_W{1'b0}}});

  always_comb begin
    case (cmd_src)
      SRC_BUFFER:  beat = buffer_beat ^ field_beat;
      SRC_LANDING: beat = cmd_landing;
      default:     beat = field_beat;
    endcase
  end

  // ----------------------------------------------------------------------
  // Command queue
  // ----------------------------------------------------------------------

  // Two command slots, written in turn and read in turn. A taken offer is
  // written to the slot under the write pointer, so the slot enables stay
  // clear of hbm_cmd_ready, which reaches only the read pointer, the valid
  // bits, cmd_accept and the select copies below. The HBM outputs are
  // one multiplexer after the slots, and hbm_cmd_valid one gate after
  // its own flip-flop.
  command_t          offer;
  command_t          slot_command [2];
  logic [BEAT_W-1:0] slot_beat    [2];
  logic [1:0]        slot_valid;
  logic              write_pointer;
  logic              read_pointer;
  logic              out_valid;
  logic              accept;
  logic              offer_taken;
  logic              command_taken;
  logic [1:0]        slot_valid_next;

  assign offer         = {cmd_write, cmd_addr, cmd_tag};
  assign offer_taken   = cmd_valid & accept;
  assign command_taken = out_valid & hbm_cmd_ready;
  assign cmd_accept    = accept;

  always_comb begin
    slot_valid_next = slot_valid;
    if (command_taken) begin
      slot_valid_next[read_pointer] = 1'b0;
    end
    if (offer_taken) begin
      slot_valid_next[write_pointer] = 1'b1;
    end
  end

  // The HBM outputs take their slot select from copies of the read
  // pointer, each driving 33 multiplexers, because one select for all
  // 321 outputs needed a buffer tree ahead of them and left the HBM
  // outputs 113 ps later (s21). The copies toggle with the pointer.
  localparam int OUT_W       = 1 + CMD_ADDR_W + HBM_TAG_W + BEAT_W;
  localparam int COPIES      = 10;
  localparam int COPY_W      = (OUT_W + COPIES - 1) / COPIES;

  logic [COPIES-1:0] read_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid    <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      read_copy     <= '0;
      out_valid     <= 1'b0;
      accept        <= 1'b1;
    end else begin
      slot_valid    <= slot_valid_next;
      write_pointer <= write_pointer ^ offer_taken;
      read_pointer  <= read_pointer ^ command_taken;
      read_copy     <= read_copy ^ {COPIES{command_taken}};
      out_valid     <= slot_valid_next != 2'b00;
      accept        <= slot_valid_next != 2'b11;
    end
  end

  // Only the command fields are reset, because they qualify the write beat.
  for (genvar i = 0; i < 2; i++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_command[i] <= '0;
      end else if (offer_taken & (write_pointer == 1'(i))) begin
        slot_command[i] <= offer;
      end
    end

    always_ff @(posedge clk) begin
      if (offer_taken & (write_pointer == 1'(i))) begin
        slot_beat[i] <= beat;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Write report
  // ----------------------------------------------------------------------

  // Writes in a slot that the controller has not taken, from flip-flops.
  // The tracker holds their entries' DONE and map updates until they clear.
  for (genvar i = 0; i < 2; i++) begin : g_held
    assign write_held[i]       = slot_valid[i] & slot_command[i].write;
    assign write_held_entry[i] = slot_command[i].tag[HBM_TAG_W-1:1];
  end

  // ----------------------------------------------------------------------
  // HBM command
  // ----------------------------------------------------------------------

  // Command valid falls at the clock edge after which the synchronized
  // reset is asserted.
  logic [OUT_W-1:0] slot_out [2];
  logic [OUT_W-1:0] hbm_out;

  for (genvar i = 0; i < 2; i++) begin : g_out
    assign slot_out[i] = {slot_command[i], slot_beat[i]};
  end

  for (genvar k = 0; k < OUT_W; k++) begin : g_select
    assign hbm_out[k] = read_copy[k / COPY_W] ? slot_out[1][k] : slot_out[0][k];
  end

  assign hbm_cmd_valid = out_valid & rst_n;
  assign {hbm_cmd_write, hbm_cmd_addr, hbm_cmd_tag, hbm_cmd_wdata} = hbm_out;

endmodule
