// ----------------------------------------------------------------------
// scan_shift_tb.sv
// Shift through every scan chain of the dcs netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD_NS    = 10.0;
  localparam int  CHAINS       = 64;
  localparam int  SLICE_CHAINS = 8;
  localparam int  PATTERN      = 96;
  localparam int  MAX_LENGTH   = 4096;

  `include "dcs_ports.svh"

  dcs u_dcs (.*);

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %s", text);
  endtask

  task automatic give_up(input string text);
    $display("ERROR %s", text);
    $display("SCAN-SHIFT FAIL chain description unread");
    $finish;
  endtask

  // ----------------------------------------------------------------------
  // Chain descriptions
  // ----------------------------------------------------------------------

  // Each chain is a block of "key value" lines from "chain N" to "end".
  // The top's blocks list the chain's flops, lockup latches and slice
  // segment in shift order, and a slice line gives the instance, the
  // slice chain, its length and inversion. The slice's own description
  // gives the lengths that the slice lines must repeat.
  int described_in           [CHAINS];
  int described_out          [CHAINS];
  int described_length       [CHAINS];
  int described_inversion    [CHAINS];
  int described_head         [CHAINS];
  int described_slice        [CHAINS];
  int described_slice_length [CHAINS];
  int slice_length           [SLICE_CHAINS];
  int slice_inversion        [SLICE_CHAINS];
  int longest;
  string problem = "";

  function automatic int port_bit(string value, string name);
    int bit_index;
    string prefix;
    prefix = {name, "["};
    if (value.len() < prefix.len() + 2 || value.substr(0, prefix.len() - 1) != prefix
        || value.getc(value.len() - 1) != "]")
      return -1;
    bit_index = value.substr(prefix.len(), value.len() - 2).atoi();
    if ($sformatf("%s[%0d]", name, bit_index) != value || bit_index < 0 || bit_index >= CHAINS)
      return -1;
    return bit_index;
  endfunction

  function automatic bit is_number(string value);
    return $sformatf("%0d", value.atoi()) == value;
  endfunction

  // slice description
  task automatic read_slice(input string file_name);
    string line;
    string key;
    string value;
    int    file;
    int    chain;
    chain = -1;
    for (int k = 0; k < SLICE_CHAINS; k++) begin
      slice_length[k]    = -1;
      slice_inversion[k] = -1;
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      problem = $sformatf("cannot open %s", file_name);
      return;
    end
    while (problem == "" && $fgets(line, file) > 0) begin
      key   = "";
      value = "";
      void'($sscanf(line, "%s %s", key, value));
      if (key == "chain") begin
        chain = value.atoi();
        if (!is_number(value) || chain < 0 || chain >= SLICE_CHAINS)
          problem = $sformatf("%s: bad chain line: %s", file_name, line);
      end else if ((key == "length" || key == "inversion") && chain >= 0) begin
        if (!is_number(value))
          problem = $sformatf("%s: chain %0d: bad line: %s", file_name, chain, line);
        else if (key == "length")
          slice_length[chain] = value.atoi();
        else
          slice_inversion[chain] = value.atoi();
      end
    end
    $fclose(file);
    for (int k = 0; k < SLICE_CHAINS && problem == ""; k++)
      if (slice_length[k] < 1 || slice_inversion[k] < 0)
        problem = $sformatf("%s: slice chain %0d has no length or inversion", file_name, k);
  endtask

  // top description
  task automatic read_top(input string file_name);
    string line;
    string key;
    string value;
    string slice_name;
    int    file;
    int    chain;
    int    found;
    int    flops;
    int    lockups;
    int    slice_index;
    int    slice_chain;
    int    length;
    int    inversion;
    int    used_in  [CHAINS];
    int    used_out [CHAINS];

    for (int c = 0; c < CHAINS; c++) begin
      described_in[c]           = -1;
      described_out[c]          = -1;
      described_length[c]       = -1;
      described_inversion[c]    = -1;
      described_head[c]         = -1;
      described_slice[c]        = -1;
      described_slice_length[c] = -1;
      used_in[c]                = 0;
      used_out[c]               = 0;
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      problem = $sformatf("cannot open %s", file_name);
      return;
    end
    chain = -1;
    found = 0;
    while (problem == "" && $fgets(line, file) > 0) begin
      key   = "";
      value = "";
      void'($sscanf(line, "%s %s", key, value));
      if (key == "chain") begin
        chain = value.atoi();
        if (!is_number(value) || chain < 0 || chain >= CHAINS)
          problem = $sformatf("bad chain line: %s", line);
        found++;
        flops   = 0;
        lockups = 0;
      end else if (chain < 0) begin
        continue;
      end else if (key == "scan_in") begin
        described_in[chain] = port_bit(value, "scan_in");
        if (described_in[chain] < 0)
          problem = $sformatf("chain %0d: bad scan input %s", chain, value);
        else
          used_in[described_in[chain]]++;
      end else if (key == "scan_out") begin
        described_out[chain] = port_bit(value, "scan_out");
        if (described_out[chain] < 0)
          problem = $sformatf("chain %0d: bad scan output %s", chain, value);
        else
          used_out[described_out[chain]]++;
      end else if (key == "length" || key == "inversion") begin
        if (!is_number(value))
          problem = $sformatf("chain %0d: bad line: %s", chain, line);
        else if (key == "length")
          described_length[chain] = value.atoi();
        else
          described_inversion[chain] = value.atoi();
      end else if (key == "flop") begin
        flops++;
      end else if (key == "lockup") begin
        lockups++;
      end else if (key == "slice") begin
        slice_index = -1;
        if ($sscanf(line, "%s %s %d %d %d", key, slice_name, slice_chain, length, inversion) != 5
            || slice_name.len() != 9 || slice_name.substr(0, 7) != "u_slice_")
          problem = $sformatf("chain %0d: bad slice line: %s", chain, line);
        else
          slice_index = slice_name.substr(8, 8).atoi();
        if (problem == "" && (slice_index < 0 || slice_index >= CHAINS / SLICE_CHAINS
                              || slice_chain < 0 || slice_chain >= SLICE_CHAINS))
          problem = $sformatf("chain %0d: no such slice chain: %s", chain, line);
        if (problem == "" && (length != slice_length[slice_chain] || inversion != slice_inversion[slice_chain]))
          problem = $sformatf("chain %0d: slice line %0d %0d against the slice description's %0d %0d",
                              chain, length, inversion, slice_length[slice_chain], slice_inversion[slice_chain]);
        if (problem == "" && (described_slice[chain] >= 0 || lockups != 1))
          problem = $sformatf("chain %0d: a slice segment needs one lockup latch on each side", chain);
        if (problem == "") begin
          described_slice[chain]        = SLICE_CHAINS * slice_index + slice_chain;
          described_slice_length[chain] = length;
          described_head[chain]         = flops;
        end
      end else if (key == "end") begin
        if (described_slice[chain] < 0)
          problem = $sformatf("chain %0d: no slice segment", chain);
        else if (lockups != 2)
          problem = $sformatf("chain %0d: %0d lockup latches, not 2", chain, lockups);
        else if (flops + described_slice_length[chain] != described_length[chain])
          problem = $sformatf("chain %0d: %0d flops and a slice segment of %0d make no chain of %0d",
                              chain, flops, described_slice_length[chain], described_length[chain]);
        chain = -1;
      end
    end
    $fclose(file);

    for (int c = 0; c < CHAINS && problem == ""; c++) begin
      if (described_in[c] < 0 || described_out[c] < 0 || described_length[c] < 1
          || described_length[c] > MAX_LENGTH || described_inversion[c] < 0)
        problem = $sformatf("chain %0d has no ports, length or inversion in %s", c, file_name);
      else if (used_in[c] != 1 || used_out[c] != 1)
        problem = $sformatf("scan_in[%0d] starts %0d chains and scan_out[%0d] ends %0d", c, used_in[c], c, used_out[c]);
    end
    if (problem == "" && found != CHAINS)
      problem = $sformatf("%s describes %0d chains, not %0d", file_name, found, CHAINS);
  endtask

  initial begin
    string top_file;
    string slice_file;
    if (!$value$plusargs("chains=%s", top_file) || !$value$plusargs("slice_chains=%s", slice_file))
      problem = "no +chains=FILE or +slice_chains=FILE";
    if (problem == "")
      read_slice(slice_file);
    if (problem == "")
      read_top(top_file);
    if (problem != "")
      give_up(problem);

    longest = 0;
    for (int c = 0; c < CHAINS; c++)
      if (described_length[c] > longest)
        longest = described_length[c];
    if (problem == "")
      $display("NOTE %0d chains read from %s and %s, longest %0d", CHAINS, top_file, slice_file, longest);
  end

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

  // ----------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------

  // Each cycle samples the outputs and then drives the inputs, a quarter
  // period after the falling edge, so the lockup latches are settled. A
  // bit driven in cycle k reaches a point behind n flops in cycle k + n.
  // Bit c of each vector belongs to described chain c; the slice pins
  // are read through the hierarchy.
  localparam int POINTS       = 3;
  localparam int AT_SLICE_IN  = 0;
  localparam int AT_SLICE_OUT = 1;
  localparam int AT_SCAN_OUT  = 2;

  logic [CHAINS-1:0] sent     [PATTERN];
  logic [CHAINS-1:0] received [POINTS][MAX_LENGTH + PATTERN + 8];
  logic [CHAINS-1:0] settled  [POINTS];

  function automatic logic [CHAINS-1:0] slice_pins(input bit outputs);
    logic [CHAINS-1:0] pins;
    if (outputs)
      pins = {u_dcs.u_slice_7.scan_out, u_dcs.u_slice_6.scan_out, u_dcs.u_slice_5.scan_out,
              u_dcs.u_slice_4.scan_out, u_dcs.u_slice_3.scan_out, u_dcs.u_slice_2.scan_out,
              u_dcs.u_slice_1.scan_out, u_dcs.u_slice_0.scan_out};
    else
      pins = {u_dcs.u_slice_7.scan_in, u_dcs.u_slice_6.scan_in, u_dcs.u_slice_5.scan_in,
              u_dcs.u_slice_4.scan_in, u_dcs.u_slice_3.scan_in, u_dcs.u_slice_2.scan_in,
              u_dcs.u_slice_1.scan_in, u_dcs.u_slice_0.scan_in};
    return pins;
  endfunction

  task automatic shift_cycle(input logic [CHAINS-1:0] value, output logic [CHAINS-1:0] sampled [POINTS]);
    logic [CHAINS-1:0] slice_in;
    logic [CHAINS-1:0] slice_out;
    @(negedge clk);
    #(PERIOD_NS / 4.0);
    slice_in  = slice_pins(1'b0);
    slice_out = slice_pins(1'b1);
    for (int c = 0; c < CHAINS; c++) begin
      sampled[AT_SLICE_IN][c]  = slice_in[described_slice[c]];
      sampled[AT_SLICE_OUT][c] = slice_out[described_slice[c]];
      sampled[AT_SCAN_OUT][c]  = scan_out[described_out[c]];
      scan_in[described_in[c]] = value[c];
    end
  endtask

  // cycle of the first bit at one point that leaves its settled value
  function automatic int arrival(input int point, input int c, input int cycles);
    for (int t = 0; t < cycles; t++)
      if (received[point][t][c] !== settled[point][c])
        return t;
    return -1;
  endfunction

  function automatic int wrong_bits(input int point, input int c, input int at);
    int count;
    count = 0;
    for (int t = 0; t < PATTERN; t++)
      if (received[point][t + at][c] !== (sent[t][c] ^ settled[point][c]))
        count++;
    return count;
  endfunction

  function automatic string point_name(input int point, input int c);
    string pin;
    if (point == AT_SCAN_OUT)
      return $sformatf("scan_out[%0d]", described_out[c]);
    pin = "scan_out";
    if (point == AT_SLICE_IN)
      pin = "scan_in";
    return $sformatf("u_slice_%0d %s[%0d]", described_slice[c] / SLICE_CHAINS, pin, described_slice[c] % SLICE_CHAINS);
  endfunction

  initial begin
    logic [CHAINS-1:0] sampled [POINTS];
    logic [31:0]       lfsr;
    int                cycles;
    int                expected [POINTS];
    int                seen;
    int                mismatches;
    int                passed;
    bit                chain_ok;

    rst_n      = 1'b1;
    tap_trst_n = 1'b0;
    tap_tck    = 1'b0;
    tap_tms    = 1'b1;
    tap_tdi    = 1'b0;
    scan_mode  = 1'b1;
    scan_en    = 1'b1;
    scan_in    = '0;
    #1;

    // fill every chain with zeros
    repeat (longest + 16)
      shift_cycle('0, sampled);
    shift_cycle('0, settled);
    for (int p = 0; p < POINTS; p++)
      if ((^settled[p]) === 1'bx)
        fail($sformatf("point %0d of the chains still unknown after %0d shifts of 0: %h", p, longest + 17, settled[p]));

    // a 1 first, so the length shows, then a different random stream a chain
    lfsr = 32'hACE1_2468;
    for (int t = 0; t < PATTERN; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        sent[t][c] = (t == 0) ? 1'b1 : lfsr[0];
      end
    end

    cycles = longest + PATTERN + 4;
    for (int t = 0; t < cycles; t++) begin
      shift_cycle(t < PATTERN ? sent[t] : '0, sampled);
      for (int p = 0; p < POINTS; p++)
        received[p][t] = sampled[p];
    end

    // every point at its described place in the chain
    passed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      expected[AT_SLICE_IN]  = described_head[c];
      expected[AT_SLICE_OUT] = described_head[c] + described_slice_length[c];
      expected[AT_SCAN_OUT]  = described_length[c];
      chain_ok = 1'b1;
      for (int p = 0; p < POINTS; p++) begin
        seen       = arrival(p, c, cycles);
        mismatches = seen < 0 ? PATTERN : wrong_bits(p, c, seen);
        if (seen != expected[p] || mismatches != 0) begin
          chain_ok = 1'b0;
          fail($sformatf("chain %0d (scan_in[%0d] to scan_out[%0d]): %s reached after %0d flops, %0d of %0d bits wrong; described after %0d",
                         c, described_in[c], described_out[c], point_name(p, c), seen, mismatches, PATTERN, expected[p]));
        end
      end
      if (settled[AT_SCAN_OUT][c] !== described_inversion[c][0]) begin
        chain_ok = 1'b0;
        fail($sformatf("chain %0d: inversion %0b, described %0d", c, settled[AT_SCAN_OUT][c], described_inversion[c]));
      end
      if (chain_ok) begin
        passed++;
        $display("CHAIN %2d scan_in[%0d] to scan_out[%0d] length %4d (slice pins at %0d and %0d) inversion %0d ok",
                 c, described_in[c], described_out[c], described_length[c],
                 expected[AT_SLICE_IN], expected[AT_SLICE_OUT], described_inversion[c]);
      end
    end

    $display("FIGURE chains_passed %0d of %0d", passed, CHAINS);
    if (errors == 0)
      $display("SCAN-SHIFT PASS");
    else
      $display("SCAN-SHIFT FAIL %0d failed checks", errors);
    $finish;
  end

endmodule
