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
  output logic [BEAT_W-1:0]        hbm_cmd_wdata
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
  // Command and skid registers
  // ----------------------------------------------------------------------

  // The skid register takes an offer while the command register waits on
  // the controller, so cmd_accept comes from a flip-flop. hbm_cmd_ready
  // reaches the two valid bits and the load enables of the two registers.
  // The registers hold by their enables, not behind clock gates, because
  // hbm_cmd_ready arrives late in the cycle and a gate's enable must be
  // ready well before the gate's own early clock.
  command_t          offer;
  logic              out_valid;
  command_t          out_command;
  logic [BEAT_W-1:0] out_beat;
  logic              skid_valid;
  command_t          skid_command;
  logic [BEAT_W-1:0] skid_beat;
  logic              out_free;
  logic              out_load;
  logic              offer_taken;
  logic              skid_load;

  assign offer       = {cmd_write, cmd_addr, cmd_tag};
  assign cmd_accept  = ~skid_valid;
  assign offer_taken = cmd_valid & ~skid_valid;
  assign out_free    = ~out_valid | hbm_cmd_ready;
  assign out_load    = out_free & (skid_valid | cmd_valid);
  assign skid_load   = offer_taken & ~out_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid  <= out_load | ~out_free;
      skid_valid <= (skid_valid | offer_taken) & ~out_free;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_command <= offer;
      skid_beat    <= beat;
    end
  end

  // Only the command fields are reset, because they qualify the write beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_command <= '0;
    end else if (out_load) begin
      if (skid_valid) begin
        out_command <= skid_command;
      end else begin
        out_command <= offer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      if (skid_valid) begin
        out_beat <= skid_beat;
      end else begin
        out_beat <= beat;
      end
    end
  end

  // Command valid falls at the clock edge after which the synchronized
  // reset is asserted.
  assign hbm_cmd_valid = out_valid & rst_n;
  assign hbm_cmd_write = out_command.write;
  assign hbm_cmd_addr  = out_command.addr;
  assign hbm_cmd_tag   = out_command.tag;
  assign hbm_cmd_wdata = out_beat;

endmodule
