// ----------------------------------------------------------------------
// reset_x_tb.sv
// Four-state reset check of the dcs netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

  localparam real PERIOD_NS    = 0.943;
  localparam int  RESET_CYCLES = 16;
  localparam int  CHECK_CYCLES = 420;

  `include "dcs_ports.svh"

  dcs u_dcs (.*);

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  int errors = 0;
  int cycle  = 0;

  function automatic string bits(input logic [63:0] value, input int width);
    string text;
    text = "";
    for (int i = width - 1; i >= 0; i--)
      text = {text, value[i] === 1'b1 ? "1" : value[i] === 1'b0 ? "0" : value[i] === 1'bz ? "z" : "x"};
    return text;
  endfunction

  // Icarus 13 reports some all-known vectors as unknown in $isunknown,
  // so the parity of the vector serves instead.
  function automatic logic unknown(input logic [88:0] value);
    return (^value) === 1'bx;
  endfunction

  // first few failing cycles in full, then a count
  // scan_out carries the last flop of each chain, a data flop without a
  // reset, and means something only in scan mode, so it is left out.
  task automatic check_known(input string when);
    if (unknown({req_ready, rsp_valid, cmd_valid, tap_tdo})) begin
      errors++;
      if (errors <= 8)
        $display("ERROR %s cycle %0d: l2_req_ready %s l2_rsp_valid %s hbm_cmd_valid %s tap_tdo %s",
                 when, cycle, bits(req_ready, 8), bits(rsp_valid, 8), bits(cmd_valid, 8),
                 bits(tap_tdo, 1));
    end
  endtask

  task automatic check_low(input string when);
    if ({req_ready, rsp_valid, cmd_valid} !== '0) begin
      errors++;
      if (errors <= 8)
        $display("ERROR %s cycle %0d: l2_req_ready %s l2_rsp_valid %s hbm_cmd_valid %s, all must be 0",
                 when, cycle, bits(req_ready, 8), bits(rsp_valid, 8), bits(cmd_valid, 8));
    end
  endtask

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0) clk = 1'b1;
      #(PERIOD_NS / 2.0) clk = 1'b0;
    end
  end

  initial begin
    tap_tck = 1'b0;
    forever #10 tap_tck = ~tap_tck;
  end

  always @(posedge clk)
    cycle++;

  // ----------------------------------------------------------------------
  // Reset and checks
  // ----------------------------------------------------------------------

  int ready_cycle [8];

  initial begin
    rst_n      = 1'b0;
    tap_trst_n = 1'b0;
    tap_tms    = 1'b1;
    tap_tdi    = 1'b0;
    scan_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    for (int s = 0; s < 8; s++)
      ready_cycle[s] = -1;

    // Outputs are sampled at the falling edge, half a cycle after they change.
    repeat (RESET_CYCLES) @(negedge clk);
    check_low("in reset");
    rst_n = 1'b1;
    @(negedge tap_tck);
    tap_trst_n = 1'b1;

    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      check_known("after reset");
      for (int s = 0; s < 8; s++)
        if (ready_cycle[s] < 0 && req_ready[s] === 1'b1)
          ready_cycle[s] = cycle - RESET_CYCLES;
    end

    // Reset again in mid-run. The synchronizers take rst_n at the next
    // edge, and valid and ready are low from just after the second.
    @(posedge clk);
    #(PERIOD_NS * 0.3);
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    @(negedge clk);
    check_low("after the second edge of reset");
    repeat (4) @(negedge clk);
    check_low("in the second reset");
    rst_n = 1'b1;
    repeat (8) begin
      @(negedge clk);
      check_known("after the second reset");
    end

    for (int s = 0; s < 8; s++)
      if (ready_cycle[s] < 0)
        $display("FIGURE slice %0d l2_req_ready never rose", s);
      else
        $display("FIGURE slice %0d l2_req_ready rose %0d cycles after the release", s, ready_cycle[s]);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("RESET-X PASS");
    else
      $display("RESET-X FAIL %0d cycles with an unknown or wrong control output", errors);
    $finish;
  end

endmodule
