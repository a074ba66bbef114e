// ----------------------------------------------------------------------
// dcs_ports.svh
// Port signals of dcs for the netlist benches
// ----------------------------------------------------------------------

// The names follow the ports, so a bench connects dcs with (.*). Every
// input starts idle and known: no request, no read return, the
// controller and L2 always ready.

logic         clk;
logic         rst_n;
logic         tap_tck;
logic         tap_tms;
logic         tap_tdi;
logic         tap_tdo;
logic         tap_trst_n;
logic         scan_mode;
logic         scan_en;
logic [63:0]  scan_in;
logic [63:0]  scan_out;

`define DCS_SLICE_PORTS(s) \
  logic         hbm``s``_rd_valid; \
  logic [6:0]   hbm``s``_rd_tag; \
  logic [287:0] hbm``s``_rd_data; \
  logic         hbm``s``_cmd_valid; \
  logic         hbm``s``_cmd_ready; \
  logic         hbm``s``_cmd_write; \
  logic [24:0]  hbm``s``_cmd_addr; \
  logic [6:0]   hbm``s``_cmd_tag; \
  logic [287:0] hbm``s``_cmd_wdata; \
  logic         l2``s``_req_valid; \
  logic         l2``s``_req_ready; \
  logic [1:0]   l2``s``_req_op; \
  logic [7:0]   l2``s``_req_id; \
  logic [42:0]  l2``s``_req_addr; \
  logic [1:0]   l2``s``_req_sectors; \
  logic [255:0] l2``s``_req_data; \
  logic         l2``s``_rsp_valid; \
  logic         l2``s``_rsp_ready; \
  logic [7:0]   l2``s``_rsp_id; \
  logic         l2``s``_rsp_sector; \
  logic [3:0]   l2``s``_rsp_status; \
  logic [18:0]  l2``s``_rsp_tag; \
  logic [255:0] l2``s``_rsp_data; \
  initial begin \
    hbm``s``_rd_valid   = 1'b0; \
    hbm``s``_rd_tag     = '0; \
    hbm``s``_rd_data    = '0; \
    hbm``s``_cmd_ready  = 1'b1; \
    l2``s``_req_valid   = 1'b0; \
    l2``s``_req_op      = '0; \
    l2``s``_req_id      = '0; \
    l2``s``_req_addr    = '0; \
    l2``s``_req_sectors = '0; \
    l2``s``_req_data    = '0; \
    l2``s``_rsp_ready   = 1'b1; \
  end

`DCS_SLICE_PORTS(0)
`DCS_SLICE_PORTS(1)
`DCS_SLICE_PORTS(2)
`DCS_SLICE_PORTS(3)
`DCS_SLICE_PORTS(4)
`DCS_SLICE_PORTS(5)
`DCS_SLICE_PORTS(6)
`DCS_SLICE_PORTS(7)

// valid and ready outputs, slice 7 first
logic [7:0] req_ready;
logic [7:0] rsp_valid;
logic [7:0] cmd_valid;

assign req_ready = {l27_req_ready, l26_req_ready, l25_req_ready, l24_req_ready,
                    l23_req_ready, l22_req_ready, l21_req_ready, l20_req_ready};
assign rsp_valid = {l27_rsp_valid, l26_rsp_valid, l25_rsp_valid, l24_rsp_valid,
                    l23_rsp_valid, l22_rsp_valid, l21_rsp_valid, l20_rsp_valid};
assign cmd_valid = {hbm7_cmd_valid, hbm6_cmd_valid, hbm5_cmd_valid, hbm4_cmd_valid,
                    hbm3_cmd_valid, hbm2_cmd_valid, hbm1_cmd_valid, hbm0_cmd_valid};
