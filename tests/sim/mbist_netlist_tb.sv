// ----------------------------------------------------------------------
// mbist_netlist_tb.sv
// TAP-driven MBIST run on the dcs netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module mbist_netlist_tb;

  localparam real PERIOD_NS    = 0.943;
  localparam int  LIMIT_CYCLES = 60000;
  localparam int  STATUS_POLLS = 40;

  `include "dcs_ports.svh"

  dcs u_dcs (.*);

  int          errors = 0;
  int          cycle  = 0;
  logic [47:0] expected_fail;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %s", text);
  endtask

  // ----------------------------------------------------------------------
  // Clocks and watchdog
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

  always @(posedge clk) begin
    cycle++;
    if (cycle == LIMIT_CYCLES) begin
      $display("ERROR time-out after %0d cycles", cycle);
      $display("MBIST-NETLIST FAIL time-out");
      $finish;
    end
  end

  // ----------------------------------------------------------------------
  // Expected fail flags
  // ----------------------------------------------------------------------

  // +macro_fault=PATH plants a fault in the macro whose instance name
  // contains PATH, and +macro_id=N names the fail flag that it must set.
  // Both come from the macro table, so the bench keeps no numbering of
  // its own.
  initial begin
    string path;
    int    index;
    expected_fail = '0;
    if ($value$plusargs("macro_fault=%s", path)) begin
      if (!$value$plusargs("macro_id=%d", index) || index < 0 || index > 47) begin
        $display("ERROR +macro_fault=%s without a +macro_id from 0 to 47", path);
        $display("MBIST-NETLIST FAIL bad fault arguments");
        $finish;
      end
      expected_fail[index] = 1'b1;
      $display("NOTE fault in macro %0d (%s)", index, path);
    end
  end

  // ----------------------------------------------------------------------
  // TAP
  // ----------------------------------------------------------------------

  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STAT = 4'b1001;

  task automatic tap_cycle(input logic tms, input logic tdi, output logic tdo);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_ir(input logic [3:0] code);
    logic       tdo;
    logic [3:0] captured;
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_cycle(i == 3, code[i], tdo);
      captured[i] = tdo;
    end
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    if (captured !== 4'b0001)
      fail($sformatf("instruction register captured %b, not 0001", captured));
  endtask

  task automatic tap_dr(input int length, input logic [63:0] value, output logic [63:0] captured);
    logic tdo;
    captured = '0;
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_cycle(i == length - 1, value[i], tdo);
      captured[i] = tdo;
    end
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
  endtask

  // ----------------------------------------------------------------------
  // Configuration access through slice 0
  // ----------------------------------------------------------------------

  // Requests go out and responses are taken at the falling edge, where
  // ready and valid are stable.
  task automatic config_access(input logic write, input logic [7:0] address, input logic [31:0] value,
                               output logic [31:0] result);
    int waited;
    @(negedge clk);
    l20_req_valid   = 1'b1;
    l20_req_op      = 2'd3;
    l20_req_id      = 8'hC5;
    l20_req_sectors = 2'b01;
    l20_req_data    = {215'd0, write, address, value};
    while (l20_req_ready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    l20_req_valid = 1'b0;

    waited = 0;
    while (l20_rsp_valid !== 1'b1 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (l20_rsp_valid !== 1'b1 || l20_rsp_status[2:0] !== 3'd5 || l20_rsp_id !== 8'hC5)
      fail($sformatf("CONFIG %02h: response valid %b status %h id %h", address,
                     l20_rsp_valid, l20_rsp_status, l20_rsp_id));
    result = l20_rsp_data[31:0];
    @(negedge clk);
  endtask

  // ----------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------

  initial begin
    logic [31:0] result;
    logic [63:0] captured;
    logic        busy;
    logic        refused;
    logic        done;
    logic [47:0] flags;
    int          polls;
    int          start_cycle;
    string       failing;

    rst_n      = 1'b0;
    tap_trst_n = 1'b0;
    tap_tms    = 1'b1;
    tap_tdi    = 1'b0;
    scan_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;

    // power-up: both resets, then a clear of every map
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    @(negedge tap_tck);
    tap_trst_n = 1'b1;

    // Test-Logic-Reset to Run-Test/Idle
    tap_cycle(1'b0, 1'b0, captured[0]);

    config_access(1'b1, 8'h08, 32'hFF, result);
    polls = 0;
    do begin
      config_access(1'b0, 8'h08, 32'd0, result);
      polls++;
    end while (result[7:0] != 8'd0 && polls < 50);
    if (result[7:0] != 8'd0)
      fail($sformatf("MAP_CLEAR still reads %08h", result));
    $display("NOTE maps cleared at cycle %0d", cycle);

    // start, force clear, every macro selected
    start_cycle = cycle;
    tap_ir(IR_MBIST_CTRL);
    tap_dr(50, {14'd0, 2'b01, {48{1'b1}}}, captured);

    tap_ir(IR_MBIST_STAT);
    polls = 0;
    do begin
      tap_dr(51, 64'd0, captured);
      {busy, refused, done, flags} = captured[50:0];
      polls++;
    end while ((busy !== 1'b0 || done !== 1'b1) && polls < STATUS_POLLS);

    $display("MBIST_STAT busy %b refused %b done %b fail %012h, read %0d cycles after the start",
             busy, refused, done, flags, cycle - start_cycle);
    if (busy !== 1'b0 || done !== 1'b1)
      fail("MBIST run did not finish");
    if (refused !== 1'b0)
      fail("MBIST run refused");
    if (flags !== expected_fail)
      fail($sformatf("fail flags %012h, expected %012h", flags, expected_fail));
    for (int m = 0; m < 48; m++)
      if (flags[m] !== expected_fail[m])
        $display("ERROR macro %0d (slice %0d, macro %0d) fail flag %b, expected %b",
                 m, m / 6, m % 6, flags[m], expected_fail[m]);

    // failing macros as read through the TAP
    failing = "";
    for (int m = 0; m < 48; m++)
      if (flags[m] === 1'b1)
        failing = $sformatf("%s %0d", failing, m);
    $display("MBIST_ID failing%s", failing == "" ? " none" : failing);

    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("MBIST-NETLIST PASS");
    else
      $display("MBIST-NETLIST FAIL %0d failed checks", errors);
    $finish;
  end

endmodule
