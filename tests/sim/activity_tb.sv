// ----------------------------------------------------------------------
// activity_tb.sv
// Workload switching activity of the RTL, as SAIF
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module activity_tb;

  dcs_tb u_bench ();

  // The SAIF writer counts from time 0 and ignores $dumpoff, so the
  // bench stops at the start of the rate phase (+stop=start) or at its
  // end (+stop=end). The difference of the two files is the rate phase
  // alone, when every slice takes a beat each cycle.
  initial begin
    string path;
    string stop;
    if (!$value$plusargs("saif=%s", path))
      path = "activity.saif";
    if (!$value$plusargs("stop=%s", stop))
      stop = "end";
    $dumpfile(path);
    $dumpvars(0, u_bench.dut);
    wait (u_bench.phase[0] == "workload_rate");
    if (stop == "start") begin
      $display("NOTE stopped at the start of the rate phase, %0t", $time);
      $finish;
    end
    wait (u_bench.phase[0] != "workload_rate");
    $display("NOTE stopped at the end of the rate phase, %0t", $time);
    $finish;
  end

endmodule
