// ----------------------------------------------------------------------
// scan_shift_tb.sv
// Shift through every scan chain of the dcs netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD_NS  = 10.0;
  localparam int  CHAINS     = 64;
  localparam int  PATTERN    = 96;
  localparam int  MAX_LENGTH = 4096;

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
  // Chain description
  // ----------------------------------------------------------------------

  // scan_chains.txt gives each chain as a block of "key value" lines,
  // from "chain N" to "end". Only chain, scan_in, scan_out, length and
  // inversion are read here.
  int described_length    [CHAINS];
  int described_inversion [CHAINS];
  int longest;

  initial begin
    string file_name;
    string line;
    string key;
    string value;
    string problem;
    int    file;
    int    chain;
    int    found;

    for (int c = 0; c < CHAINS; c++) begin
      described_length[c]    = -1;
      described_inversion[c] = -1;
    end
    chain   = -1;
    found   = 0;
    file    = 0;
    problem = "";
    if (!$value$plusargs("chains=%s", file_name))
      problem = "no +chains=FILE";
    else
      file = $fopen(file_name, "r");
    if (problem == "" && file == 0)
      problem = $sformatf("cannot open %s", file_name);

    while (file != 0 && problem == "" && $fgets(line, file) > 0) begin
      key   = "";
      value = "";
      void'($sscanf(line, "%s %s", key, value));
      if (key == "chain") begin
        chain = value.atoi();
        if ($sformatf("%0d", chain) != value || chain < 0 || chain >= CHAINS)
          problem = $sformatf("bad chain line: %s", line);
        found++;
      end else if (key == "scan_in" || key == "scan_out") begin
        if (value != $sformatf("%s[%0d]", key, chain))
          problem = $sformatf("chain %0d uses %s", chain, value);
      end else if ((key == "length" || key == "inversion") && chain >= 0) begin
        if ($sformatf("%0d", value.atoi()) != value)
          problem = $sformatf("chain %0d: bad line: %s", chain, line);
        else if (key == "length")
          described_length[chain] = value.atoi();
        else
          described_inversion[chain] = value.atoi();
      end
    end
    if (file != 0)
      $fclose(file);

    longest = 0;
    for (int c = 0; c < CHAINS && problem == ""; c++) begin
      if (described_length[c] < 1 || described_length[c] > MAX_LENGTH || described_inversion[c] < 0)
        problem = $sformatf("chain %0d has no length or inversion in %s", c, file_name);
      if (described_length[c] > longest)
        longest = described_length[c];
    end
    if (problem == "" && found != CHAINS)
      problem = $sformatf("%s describes %0d chains, not %0d", file_name, found, CHAINS);
    if (problem != "")
      give_up(problem);
    $display("NOTE %0d chains read from %s, longest %0d", found, file_name, longest);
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

  // Each cycle samples scan_out and then drives scan_in, a quarter period
  // after the falling edge, so the lockup latches are settled. A bit
  // driven in cycle k reaches scan_out in cycle k + length.
  logic [CHAINS-1:0] sent     [PATTERN];
  logic [CHAINS-1:0] received [MAX_LENGTH + PATTERN + 8];
  logic [CHAINS-1:0] settled;

  task automatic shift_cycle(input logic [CHAINS-1:0] value, output logic [CHAINS-1:0] sampled);
    @(negedge clk);
    #(PERIOD_NS / 4.0);
    sampled = scan_out;
    scan_in = value;
  endtask

  initial begin
    logic [CHAINS-1:0] sampled;
    logic [31:0]       lfsr;
    int                cycles;
    int                length;
    int                inversion;
    int                mismatches;
    int                passed;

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
    if ((^settled) === 1'bx)
      fail($sformatf("scan_out %h still unknown after %0d shifts of 0", settled, longest + 17));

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
      received[t] = sampled;
    end

    // length from the first bit that leaves the settled value
    passed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      length = -1;
      for (int t = 0; t < cycles && length < 0; t++)
        if (received[t][c] !== settled[c])
          length = t;
      inversion  = settled[c];
      mismatches = 0;
      if (length > 0)
        for (int t = 0; t < PATTERN; t++)
          if (received[t + length][c] !== (sent[t][c] ^ settled[c]))
            mismatches++;

      if (length == described_length[c] && inversion == described_inversion[c] && mismatches == 0) begin
        passed++;
        $display("CHAIN %2d length %4d inversion %0d ok", c, length, inversion);
      end else if (length < 0) begin
        fail($sformatf("chain %0d: no bit shifted in reached scan_out[%0d] in %0d cycles; described length %0d",
                       c, c, cycles, described_length[c]));
      end else begin
        fail($sformatf("chain %0d: length %0d inversion %0d, %0d of %0d bits wrong; described length %0d inversion %0d",
                       c, length, inversion, mismatches, PATTERN, described_length[c], described_inversion[c]));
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
