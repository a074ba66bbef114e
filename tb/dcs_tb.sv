// ----------------------------------------------------------------------
// dcs_tb.sv
// Self-checking top-level testbench of dcs
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module dcs_tb;

  // ----------------------------------------------------------------------
  // Signals
  // ----------------------------------------------------------------------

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

  logic         hbm_rd_valid   [8];
  logic [6:0]   hbm_rd_tag     [8];
  logic [287:0] hbm_rd_data    [8];
  logic         hbm_cmd_valid  [8];
  logic         hbm_cmd_ready  [8];
  logic         hbm_cmd_write  [8];
  logic [24:0]  hbm_cmd_addr   [8];
  logic [6:0]   hbm_cmd_tag    [8];
  logic [287:0] hbm_cmd_wdata  [8];
  logic         l2_req_valid   [8];
  logic         l2_req_ready   [8];
  logic [1:0]   l2_req_op      [8];
  logic [7:0]   l2_req_id      [8];
  logic [42:0]  l2_req_addr    [8];
  logic [1:0]   l2_req_sectors [8];
  logic [255:0] l2_req_data    [8];
  logic         l2_rsp_valid   [8];
  logic         l2_rsp_ready   [8];
  logic [7:0]   l2_rsp_id      [8];
  logic         l2_rsp_sector  [8];
  logic [3:0]   l2_rsp_status  [8];
  logic [18:0]  l2_rsp_tag     [8];
  logic [255:0] l2_rsp_data    [8];

  int           slice_errors        [8];
  int           slice_sets          [8];
  int           slice_refused       [8];
  int           slice_corrected     [8];
  int           slice_uncorrectable [8];
  int           slice_hit_beats     [8];

  // ----------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------

  dcs dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hbm0_rd_valid   (hbm_rd_valid[0]),
    .hbm0_rd_tag     (hbm_rd_tag[0]),
    .hbm0_rd_data    (hbm_rd_data[0]),
    .hbm0_cmd_valid  (hbm_cmd_valid[0]),
    .hbm0_cmd_ready  (hbm_cmd_ready[0]),
    .hbm0_cmd_write  (hbm_cmd_write[0]),
    .hbm0_cmd_addr   (hbm_cmd_addr[0]),
    .hbm0_cmd_tag    (hbm_cmd_tag[0]),
    .hbm0_cmd_wdata  (hbm_cmd_wdata[0]),
    .l20_req_valid   (l2_req_valid[0]),
    .l20_req_ready   (l2_req_ready[0]),
    .l20_req_op      (l2_req_op[0]),
    .l20_req_id      (l2_req_id[0]),
    .l20_req_addr    (l2_req_addr[0]),
    .l20_req_sectors (l2_req_sectors[0]),
    .l20_req_data    (l2_req_data[0]),
    .l20_rsp_valid   (l2_rsp_valid[0]),
    .l20_rsp_ready   (l2_rsp_ready[0]),
    .l20_rsp_id      (l2_rsp_id[0]),
    .l20_rsp_sector  (l2_rsp_sector[0]),
    .l20_rsp_status  (l2_rsp_status[0]),
    .l20_rsp_tag     (l2_rsp_tag[0]),
    .l20_rsp_data    (l2_rsp_data[0]),
    .hbm1_rd_valid   (hbm_rd_valid[1]),
    .hbm1_rd_tag     (hbm_rd_tag[1]),
    .hbm1_rd_data    (hbm_rd_data[1]),
    .hbm1_cmd_valid  (hbm_cmd_valid[1]),
    .hbm1_cmd_ready  (hbm_cmd_ready[1]),
    .hbm1_cmd_write  (hbm_cmd_write[1]),
    .hbm1_cmd_addr   (hbm_cmd_addr[1]),
    .hbm1_cmd_tag    (hbm_cmd_tag[1]),
    .hbm1_cmd_wdata  (hbm_cmd_wdata[1]),
    .l21_req_valid   (l2_req_valid[1]),
    .l21_req_ready   (l2_req_ready[1]),
    .l21_req_op      (l2_req_op[1]),
    .l21_req_id      (l2_req_id[1]),
    .l21_req_addr    (l2_req_addr[1]),
    .l21_req_sectors (l2_req_sectors[1]),
    .l21_req_data    (l2_req_data[1]),
    .l21_rsp_valid   (l2_rsp_valid[1]),
    .l21_rsp_ready   (l2_rsp_ready[1]),
    .l21_rsp_id      (l2_rsp_id[1]),
    .l21_rsp_sector  (l2_rsp_sector[1]),
    .l21_rsp_status  (l2_rsp_status[1]),
    .l21_rsp_tag     (l2_rsp_tag[1]),
    .l21_rsp_data    (l2_rsp_data[1]),
    .hbm2_rd_valid   (hbm_rd_valid[2]),
    .hbm2_rd_tag     (hbm_rd_tag[2]),
    .hbm2_rd_data    (hbm_rd_data[2]),
    .hbm2_cmd_valid  (hbm_cmd_valid[2]),
    .hbm2_cmd_ready  (hbm_cmd_ready[2]),
    .hbm2_cmd_write  (hbm_cmd_write[2]),
    .hbm2_cmd_addr   (hbm_cmd_addr[2]),
    .hbm2_cmd_tag    (hbm_cmd_tag[2]),
    .hbm2_cmd_wdata  (hbm_cmd_wdata[2]),
    .l22_req_valid   (l2_req_valid[2]),
    .l22_req_ready   (l2_req_ready[2]),
    .l22_req_op      (l2_req_op[2]),
    .l22_req_id      (l2_req_id[2]),
    .l22_req_addr    (l2_req_addr[2]),
    .l22_req_sectors (l2_req_sectors[2]),
    .l22_req_data    (l2_req_data[2]),
    .l22_rsp_valid   (l2_rsp_valid[2]),
    .l22_rsp_ready   (l2_rsp_ready[2]),
    .l22_rsp_id      (l2_rsp_id[2]),
    .l22_rsp_sector  (l2_rsp_sector[2]),
    .l22_rsp_status  (l2_rsp_status[2]),
    .l22_rsp_tag     (l2_rsp_tag[2]),
    .l22_rsp_data    (l2_rsp_data[2]),
    .hbm3_rd_valid   (hbm_rd_valid[3]),
    .hbm3_rd_tag     (hbm_rd_tag[3]),
    .hbm3_rd_data    (hbm_rd_data[3]),
    .hbm3_cmd_valid  (hbm_cmd_valid[3]),
    .hbm3_cmd_ready  (hbm_cmd_ready[3]),
    .hbm3_cmd_write  (hbm_cmd_write[3]),
    .hbm3_cmd_addr   (hbm_cmd_addr[3]),
    .hbm3_cmd_tag    (hbm_cmd_tag[3]),
    .hbm3_cmd_wdata  (hbm_cmd_wdata[3]),
    .l23_req_valid   (l2_req_valid[3]),
    .l23_req_ready   (l2_req_ready[3]),
    .l23_req_op      (l2_req_op[3]),
    .l23_req_id      (l2_req_id[3]),
    .l23_req_addr    (l2_req_addr[3]),
    .l23_req_sectors (l2_req_sectors[3]),
    .l23_req_data    (l2_req_data[3]),
    .l23_rsp_valid   (l2_rsp_valid[3]),
    .l23_rsp_ready   (l2_rsp_ready[3]),
    .l23_rsp_id      (l2_rsp_id[3]),
    .l23_rsp_sector  (l2_rsp_sector[3]),
    .l23_rsp_status  (l2_rsp_status[3]),
    .l23_rsp_tag     (l2_rsp_tag[3]),
    .l23_rsp_data    (l2_rsp_data[3]),
    .hbm4_rd_valid   (hbm_rd_valid[4]),
    .hbm4_rd_tag     (hbm_rd_tag[4]),
    .hbm4_rd_data    (hbm_rd_data[4]),
    .hbm4_cmd_valid  (hbm_cmd_valid[4]),
    .hbm4_cmd_ready  (hbm_cmd_ready[4]),
    .hbm4_cmd_write  (hbm_cmd_write[4]),
    .hbm4_cmd_addr   (hbm_cmd_addr[4]),
    .hbm4_cmd_tag    (hbm_cmd_tag[4]),
    .hbm4_cmd_wdata  (hbm_cmd_wdata[4]),
    .l24_req_valid   (l2_req_valid[4]),
    .l24_req_ready   (l2_req_ready[4]),
    .l24_req_op      (l2_req_op[4]),
    .l24_req_id      (l2_req_id[4]),
    .l24_req_addr    (l2_req_addr[4]),
    .l24_req_sectors (l2_req_sectors[4]),
    .l24_req_data    (l2_req_data[4]),
    .l24_rsp_valid   (l2_rsp_valid[4]),
    .l24_rsp_ready   (l2_rsp_ready[4]),
    .l24_rsp_id      (l2_rsp_id[4]),
    .l24_rsp_sector  (l2_rsp_sector[4]),
    .l24_rsp_status  (l2_rsp_status[4]),
    .l24_rsp_tag     (l2_rsp_tag[4]),
    .l24_rsp_data    (l2_rsp_data[4]),
    .hbm5_rd_valid   (hbm_rd_valid[5]),
    .hbm5_rd_tag     (hbm_rd_tag[5]),
    .hbm5_rd_data    (hbm_rd_data[5]),
    .hbm5_cmd_valid  (hbm_cmd_valid[5]),
    .hbm5_cmd_ready  (hbm_cmd_ready[5]),
    .hbm5_cmd_write  (hbm_cmd_write[5]),
    .hbm5_cmd_addr   (hbm_cmd_addr[5]),
    .hbm5_cmd_tag    (hbm_cmd_tag[5]),
    .hbm5_cmd_wdata  (hbm_cmd_wdata[5]),
    .l25_req_valid   (l2_req_valid[5]),
    .l25_req_ready   (l2_req_ready[5]),
    .l25_req_op      (l2_req_op[5]),
    .l25_req_id      (l2_req_id[5]),
    .l25_req_addr    (l2_req_addr[5]),
    .l25_req_sectors (l2_req_sectors[5]),
    .l25_req_data    (l2_req_data[5]),
    .l25_rsp_valid   (l2_rsp_valid[5]),
    .l25_rsp_ready   (l2_rsp_ready[5]),
    .l25_rsp_id      (l2_rsp_id[5]),
    .l25_rsp_sector  (l2_rsp_sector[5]),
    .l25_rsp_status  (l2_rsp_status[5]),
    .l25_rsp_tag     (l2_rsp_tag[5]),
    .l25_rsp_data    (l2_rsp_data[5]),
    .hbm6_rd_valid   (hbm_rd_valid[6]),
    .hbm6_rd_tag     (hbm_rd_tag[6]),
    .hbm6_rd_data    (hbm_rd_data[6]),
    .hbm6_cmd_valid  (hbm_cmd_valid[6]),
    .hbm6_cmd_ready  (hbm_cmd_ready[6]),
    .hbm6_cmd_write  (hbm_cmd_write[6]),
    .hbm6_cmd_addr   (hbm_cmd_addr[6]),
    .hbm6_cmd_tag    (hbm_cmd_tag[6]),
    .hbm6_cmd_wdata  (hbm_cmd_wdata[6]),
    .l26_req_valid   (l2_req_valid[6]),
    .l26_req_ready   (l2_req_ready[6]),
    .l26_req_op      (l2_req_op[6]),
    .l26_req_id      (l2_req_id[6]),
    .l26_req_addr    (l2_req_addr[6]),
    .l26_req_sectors (l2_req_sectors[6]),
    .l26_req_data    (l2_req_data[6]),
    .l26_rsp_valid   (l2_rsp_valid[6]),
    .l26_rsp_ready   (l2_rsp_ready[6]),
    .l26_rsp_id      (l2_rsp_id[6]),
    .l26_rsp_sector  (l2_rsp_sector[6]),
    .l26_rsp_status  (l2_rsp_status[6]),
    .l26_rsp_tag     (l2_rsp_tag[6]),
    .l26_rsp_data    (l2_rsp_data[6]),
    .hbm7_rd_valid   (hbm_rd_valid[7]),
    .hbm7_rd_tag     (hbm_rd_tag[7]),
    .hbm7_rd_data    (hbm_rd_data[7]),
    .hbm7_cmd_valid  (hbm_cmd_valid[7]),
    .hbm7_cmd_ready  (hbm_cmd_ready[7]),
    .hbm7_cmd_write  (hbm_cmd_write[7]),
    .hbm7_cmd_addr   (hbm_cmd_addr[7]),
    .hbm7_cmd_tag    (hbm_cmd_tag[7]),
    .hbm7_cmd_wdata  (hbm_cmd_wdata[7]),
    .l27_req_valid   (l2_req_valid[7]),
    .l27_req_ready   (l2_req_ready[7]),
    .l27_req_op      (l2_req_op[7]),
    .l27_req_id      (l2_req_id[7]),
    .l27_req_addr    (l2_req_addr[7]),
    .l27_req_sectors (l2_req_sectors[7]),
    .l27_req_data    (l2_req_data[7]),
    .l27_rsp_valid   (l2_rsp_valid[7]),
    .l27_rsp_ready   (l2_rsp_ready[7]),
    .l27_rsp_id      (l2_rsp_id[7]),
    .l27_rsp_sector  (l2_rsp_sector[7]),
    .l27_rsp_status  (l2_rsp_status[7]),
    .l27_rsp_tag     (l2_rsp_tag[7]),
    .l27_rsp_data    (l2_rsp_data[7]),
    .tap_tck         (tap_tck),
    .tap_tms         (tap_tms),
    .tap_tdi         (tap_tdi),
    .tap_tdo         (tap_tdo),
    .tap_trst_n      (tap_trst_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ----------------------------------------------------------------------
  // Slice environments
  // ----------------------------------------------------------------------

  logic [127:0] phase          [8];
  int           phase_request  [8] = '{default: 0};
  int           phase_served   [8];
  logic         config_write   [8];
  logic [7:0]   config_address [8];
  logic [31:0]  config_value   [8];
  int           config_request [8] = '{default: 0};
  int           config_served  [8];
  logic [31:0]  config_read    [8];
  logic         slice_cut      [8];
  logic         reset_wanted   [8];

  for (genvar s = 0; s < 8; s++) begin : g_slice
    dcs_tb_slice u_env (
      .clk                 (clk),
      .rst_n               (rst_n),
      .index               (3'(s)),
      .hbm_cmd_valid       (hbm_cmd_valid[s]),
      .hbm_cmd_ready       (hbm_cmd_ready[s]),
      .hbm_cmd_write       (hbm_cmd_write[s]),
      .hbm_cmd_addr        (hbm_cmd_addr[s]),
      .hbm_cmd_tag         (hbm_cmd_tag[s]),
      .hbm_cmd_wdata       (hbm_cmd_wdata[s]),
      .hbm_rd_valid        (hbm_rd_valid[s]),
      .hbm_rd_tag          (hbm_rd_tag[s]),
      .hbm_rd_data         (hbm_rd_data[s]),
      .l2_req_valid        (l2_req_valid[s]),
      .l2_req_ready        (l2_req_ready[s]),
      .l2_req_op           (l2_req_op[s]),
      .l2_req_id           (l2_req_id[s]),
      .l2_req_addr         (l2_req_addr[s]),
      .l2_req_sectors      (l2_req_sectors[s]),
      .l2_req_data         (l2_req_data[s]),
      .l2_rsp_valid        (l2_rsp_valid[s]),
      .l2_rsp_ready        (l2_rsp_ready[s]),
      .l2_rsp_id           (l2_rsp_id[s]),
      .l2_rsp_sector       (l2_rsp_sector[s]),
      .l2_rsp_status       (l2_rsp_status[s]),
      .l2_rsp_tag          (l2_rsp_tag[s]),
      .l2_rsp_data         (l2_rsp_data[s]),
      .errors              (slice_errors[s]),
      .map_sets            (slice_sets[s]),
      .map_refused         (slice_refused[s]),
      .codec_corrected     (slice_corrected[s]),
      .codec_uncorrectable (slice_uncorrectable[s]),
      .hit_beats           (slice_hit_beats[s]),
      .phase               (phase[s]),
      .phase_request       (phase_request[s]),
      .phase_served        (phase_served[s]),
      .config_write        (config_write[s]),
      .config_address      (config_address[s]),
      .config_value        (config_value[s]),
      .config_request      (config_request[s]),
      .config_served       (config_served[s]),
      .config_read         (config_read[s]),
      .cut                 (slice_cut[s]),
      .reset_wanted        (reset_wanted[s])
    );
  end

  task automatic start_phase(input logic [127:0] name, input logic [7:0] slices);
    for (int s = 0; s < 8; s++) begin
      if (slices[s]) begin
        phase[s] = name;
        phase_request[s]++;
      end
    end
  endtask

  task automatic finish_phases();
    for (int s = 0; s < 8; s++)
      wait (phase_served[s] == phase_request[s]);
  endtask

  task automatic run_phase(input logic [127:0] name, input logic [7:0] slices);
    start_phase(name, slices);
    #1;
    finish_phases();
  endtask

  // ----------------------------------------------------------------------
  // Run control
  // ----------------------------------------------------------------------

  string        test;
  real          period_ns;
  longint       cycle;
  int           top_errors;
  longint       limit_cycles;
  string        fault_path;
  logic [47:0]  faulty;
  int           seed;
  logic         stopping;
  logic         keep_going;

  function automatic void top_fail(input string message);
    top_errors++;
    if (top_errors <= 8 || keep_going)
      $display("ERROR top cycle %0d: %s", cycle, message);
  endfunction

  function automatic int total_errors();
    int sum;
    sum = top_errors;
    for (int s = 0; s < 8; s++)
      sum += slice_errors[s];
    return sum;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "basic";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    faulty = '0;
    if ($value$plusargs("macro_fault=%s", fault_path))
      for (int i = 0; i + 9 <= fault_path.len(); i++)
        if (fault_path.substr(i, i + 7) == "u_slice_")
          faulty = 48'h3F << (6 * (fault_path.getc(i + 8) - 8'h30));
    if (!$value$plusargs("limit_cycles=%d", limit_cycles))
      limit_cycles = 60000;
    cycle      = 0;
    top_errors = 0;
    stopping   = 1'b0;
    keep_going = $test$plusargs("keep_going");
  end

  // clk at the run's period, tck at 20 ns
  initial begin
    real low;
    real period;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.943;
    low = $floor(period * 500.0) / 1000.0;
    forever begin
      #(low) clk = 1'b1;
      #(period - low) clk = 1'b0;
    end
  end

  initial begin
    tap_tck = 1'b0;
    forever #10 tap_tck = ~tap_tck;
  end

  always @(posedge clk)
    cycle++;

  // The functional and MBIST timing modes cut setup to the scan inputs
  // (constraints/dcs.sdc), which holds only while scan_en and scan_mode
  // stay low in operation.
  always @(posedge clk) begin
    if (scan_en !== 1'b0 || scan_mode !== 1'b0)
      top_fail($sformatf("scan_en %b and scan_mode %b in functional operation", scan_en, scan_mode));
  end

  // watchdog, and an early stop after the first error unless +keep_going
  always @(posedge clk) begin
    if (cycle == limit_cycles) begin
      $display("ERROR top: watchdog time-out after %0d cycles in test %s", cycle, test);
      $display("BENCH FAIL watchdog");
      $finish;
    end
    if (!stopping && !keep_going && total_errors() != 0) begin
      stopping = 1'b1;
      fork
        begin
          repeat (50) @(posedge clk);
          $display("BENCH FAIL %0d errors in test %s", total_errors(), test);
          $finish;
        end
      join_none
    end
  end

  // ----------------------------------------------------------------------
  // Reset
  // ----------------------------------------------------------------------

  function automatic void outputs_low(input string when);
    for (int s = 0; s < 8; s++)
      if (l2_req_ready[s] || l2_rsp_valid[s] || hbm_cmd_valid[s])
        top_fail($sformatf("slice %0d has a ready or valid output high %s", s, when));
  endfunction

  // rst_n falls a fraction of a period after a rising edge of clk and is
  // held for a number of edges (at least two), then released between edges
  task automatic core_reset_at(input real fraction, input int cycles);
    @(posedge clk);
    #(period_ns * fraction);
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #(period_ns * 0.1);
    outputs_low("just after the second edge that samples rst_n low");
    repeat (cycles - 2) @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1'b1;
  endtask

  task automatic core_reset(input int cycles);
    core_reset_at(0.3, cycles);
  endtask

  // A slice's reset sweep asks for rst_n at a cycle of its own choosing.
  // rst_n falls at the falling edge of clk after the request and is held
  // for three edges.
  logic         cutting;

  initial
    cutting = 1'b0;

  always @(negedge clk) begin
    if (!cutting && rst_n && (slice_cut[0] || slice_cut[1] || slice_cut[2] || slice_cut[3] || slice_cut[4] ||
                              slice_cut[5] || slice_cut[6] || slice_cut[7])) begin
      cutting = 1'b1;
      fork
        begin
          rst_n = 1'b0;
          repeat (3) @(posedge clk);
          #(period_ns * 0.6);
          rst_n   = 1'b1;
          cutting = 1'b0;
        end
      join_none
    end
  end

  // ----------------------------------------------------------------------
  // Configuration access through a slice
  // ----------------------------------------------------------------------

  task automatic config_on(input int slice, input logic write, input logic [7:0] address, input logic [31:0] value,
                           output logic [31:0] result);
    config_write[slice]   = write;
    config_address[slice] = address;
    config_value[slice]   = value;
    config_request[slice]++;
    #1;
    wait (config_served[slice] == config_request[slice]);
    result = config_read[slice];
  endtask

  task automatic config_check(input int slice, input logic write, input logic [7:0] address, input logic [31:0] value,
                              input logic [31:0] wanted, input logic [31:0] care);
    logic [31:0] result;
    config_on(slice, write, address, value, result);
    if ((result & care) != (wanted & care))
      top_fail($sformatf("CONFIG %s of %02h from slice %0d: expected %08h, seen %08h", write ? "write" : "read",
                         address, slice, wanted & care, result & care));
  endtask

  // write MAP_CLEAR and wait until no clear is in progress
  task automatic map_clear(input logic [7:0] slices);
    logic [31:0] result;
    int          polls;
    config_on(0, 1'b1, 8'h08, {24'd0, slices}, result);
    if ((result & ~{24'd0, slices}) != 0)
      top_fail($sformatf("MAP_CLEAR write answered %08h for slices %02h", result, slices));
    polls = 0;
    do begin
      config_on(0, 1'b0, 8'h08, 32'd0, result);
      polls++;
    end while (result != 0 && polls < 64);
    if (result != 0)
      top_fail($sformatf("time-out: MAP_CLEAR still reads %08h", result));
    run_phase("clear_model_map", slices);
  endtask

  // A double error's map update can still be on its way when the last
  // response of its request arrives, so a register is read again for a
  // while before a difference counts.
  task automatic config_settle(input int slice, input logic [7:0] address, input logic [31:0] wanted,
                               input logic [31:0] care);
    logic [31:0] result;
    int          reads;
    reads = 0;
    do begin
      if (reads != 0)
        repeat (100) @(posedge clk);
      config_on(slice, 1'b0, address, 32'd0, result);
      reads++;
    end while ((result & care) != (wanted & care) && reads < 30);
    if ((result & care) != (wanted & care))
      top_fail($sformatf("CONFIG read of %02h from slice %0d: expected %08h, seen %08h", address, slice,
                         wanted & care, result & care));
  endtask

  // SLICE_STATUS of every slice and CODEC_COUNT against the models
  task automatic check_registers(input logic check_refused);
    int corrected;
    int uncorrectable;
    corrected     = 0;
    uncorrectable = 0;
    for (int s = 0; s < 8; s++) begin
      config_settle((s + 3) % 8, 8'(8'h10 + 4 * s), {16'd0, 8'(slice_refused[s]), 8'(slice_sets[s])},
                    check_refused ? 32'hFFFF_FFFF : 32'hFFFF_00FF);
      corrected     += slice_corrected[s];
      uncorrectable += slice_uncorrectable[s];
    end
    config_settle(1, 8'h0C,
                  {uncorrectable > 65535 ? 16'hFFFF : 16'(uncorrectable), corrected > 65535 ? 16'hFFFF : 16'(corrected)},
                  32'hFFFF_FFFF);
  endtask

  // ----------------------------------------------------------------------
  // TAP
  // ----------------------------------------------------------------------

  localparam logic [3:0] IR_IDCODE     = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STAT = 4'b1001;
  localparam logic [3:0] IR_BYPASS     = 4'b1111;
  localparam logic [31:0] IDCODE       = 32'h1DC5_0A71;

  real          capture_time;

  task automatic tap_cycle(input logic tms, input logic tdi, output logic tdo);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_idle(input int count);
    logic tdo;
    repeat (count) tap_cycle(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_logic_reset();
    logic tdo;
    repeat (5) tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
  endtask

  // A scan can stop in Pause after a given number of bits (0 for none).
  // The pause passes Exit1, Pause for three cycles and Exit2 back to Shift.
  int           ir_pause = 0;
  int           dr_pause = 0;

  task automatic tap_pause();
    logic tdo;
    tap_cycle(1'b0, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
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
      tap_cycle(i == 3 || i + 1 == ir_pause, code[i], tdo);
      captured[i] = tdo;
      if (i + 1 == ir_pause)
        tap_pause();
    end
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    if (captured != 4'b0001)
      top_fail($sformatf("instruction register captured %04b, not 0001", captured));
  endtask

  task automatic tap_dr(input int length, input logic [63:0] value, output logic [63:0] captured);
    logic tdo;
    captured = '0;
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    capture_time = $realtime;
    tap_cycle(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_cycle(i == length - 1 || i + 1 == dr_pause, value[i], tdo);
      captured[i] = tdo;
      if (i + 1 == dr_pause && i != length - 1)
        tap_pause();
    end
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
  endtask

  task automatic check_idcode(input string when);
    logic [63:0] captured;
    tap_dr(32, 64'd0, captured);
    if (captured[31:0] != IDCODE)
      top_fail($sformatf("IDCODE %s reads %08h", when, captured[31:0]));
  endtask

  // ----------------------------------------------------------------------
  // MBIST through the TAP
  // ----------------------------------------------------------------------

  typedef struct packed {
    logic        busy;
    logic        refused;
    logic        done;
    logic [47:0] fail;
  } mbist_status_t;

  logic [49:0]  mbist_control;
  real          last_busy_time;
  logic         ready_watch;
  real          ready_watch_from;
  real          ready_high_time;

  initial begin
    mbist_control    = '0;
    ready_watch      = 1'b0;
    ready_watch_from = 0.0;
    ready_high_time  = -1.0;
    last_busy_time   = 0.0;
  end

  // first time a request port is open after a start
  always @(posedge clk) begin
    if (ready_watch && ready_high_time < 0 && $realtime > ready_watch_from)
      for (int s = 0; s < 8; s++)
        if (l2_req_ready[s])
          ready_high_time = $realtime;
  end

  task automatic watch_ready(input real from);
    ready_watch_from = from;
    ready_high_time  = -1.0;
    ready_watch      = 1'b1;
  endtask

  // MBIST_CTRL is {force, start, select[47:0]}
  task automatic mbist_write(input logic [49:0] value);
    logic [63:0] captured;
    tap_ir(IR_MBIST_CTRL);
    tap_dr(50, {14'd0, value}, captured);
    if (captured[49:0] != mbist_control)
      top_fail($sformatf("MBIST_CTRL read back %013h, expected %013h", captured[49:0], mbist_control));
    mbist_control = value;
  endtask

  task automatic mbist_read(output mbist_status_t status);
    logic [63:0] captured;
    tap_dr(51, 64'd0, captured);
    status = captured[50:0];
    if (status.busy)
      last_busy_time = capture_time;
  endtask

  // poll MBIST_STAT until the run is over
  task automatic mbist_wait(output mbist_status_t status, output logic busy_seen);
    int polls;
    tap_ir(IR_MBIST_STAT);
    busy_seen = 1'b0;
    polls     = 0;
    do begin
      mbist_read(status);
      busy_seen |= status.busy;
      polls++;
    end while ((status.busy || !status.done) && polls < 40 && !(status.busy == 0 && mbist_control[48] == 0));
    if (status.busy)
      top_fail("time-out: MBIST still busy");
  endtask

  // The request ports stay closed from the start until the run ends. Busy
  // reaches MBIST_STAT through a synchronizer, so its last capture is taken
  // back by three TCK periods.
  task automatic check_closed(input string what);
    if (ready_high_time >= 0 && ready_high_time < last_busy_time - 60.0)
      top_fail($sformatf("l2_req_ready high at %0.1f ns during the MBIST run (%s), busy seen at %0.1f ns",
                         ready_high_time, what, last_busy_time));
    ready_watch     = 1'b0;
    ready_high_time = -1.0;
  endtask

  // The fail flags are unknown until the first run or refusal, since rst_n
  // keeps them
  task automatic check_status(input mbist_status_t status, input logic refused, input logic done,
                              input logic [47:0] fail, input logic run_seen, input string what);
    if (status.busy || status.refused != refused || status.done != done || run_seen && status.fail != fail)
      top_fail($sformatf("MBIST_STAT %s: busy %0d refused %0d done %0d fail %012h, expected refused %0d done %0d fail %012h",
                         what, status.busy, status.refused, status.done, status.fail, refused, done, fail));
  endtask

  // ----------------------------------------------------------------------
  // Power-up
  // ----------------------------------------------------------------------

  string        macro_init;
  longint       released;

  // With +macro_init the macros start full of random bits or ones, and no
  // set may be found in any map after the reset.
  task automatic power_up();
    repeat (10) @(posedge clk);
    #(period_ns * 0.4);
    rst_n    = 1'b1;
    released = cycle;
    @(negedge tap_tck);
    tap_trst_n = 1'b1;
    tap_idle(1);

    if ($value$plusargs("macro_init=%s", macro_init))
      for (int s = 0; s < 8; s++)
        config_check((s + 5) % 8, 1'b0, 8'(8'h10 + 4 * s), 32'd0, 32'd0, '1);
  endtask

  // ----------------------------------------------------------------------
  // Tests
  // ----------------------------------------------------------------------

  // ID reads from every slice at once
  int           answered;

  task automatic test_config();
    logic [31:0] result [8];

    // every slice at once
    answered = 0;
    for (int s = 0; s < 8; s++) begin
      automatic int slice = s;
      fork
        begin
          config_on(slice, 1'b0, 8'h00, 32'd0, result[slice]);
          answered++;
        end
      join_none
    end
    wait (answered == 8);
    for (int s = 0; s < 8; s++)
      if (result[s] != 32'h0DC5_0100)
        top_fail($sformatf("ID read from slice %0d: %08h", s, result[s]));

    // read-write, read-only and unmapped registers
    config_check(3, 1'b1, 8'h04, 32'hA5A5_5A5A, 32'hA5A5_5A5A, '1);
    config_check(6, 1'b0, 8'h04, 32'h0000_0000, 32'hA5A5_5A5A, '1);
    config_check(2, 1'b1, 8'h00, 32'h1234_5678, 32'h0DC5_0100, '1);
    config_check(5, 1'b0, 8'h00, 32'h0000_0000, 32'h0DC5_0100, '1);
    config_check(4, 1'b1, 8'h0C, 32'hFFFF_FFFF, 32'h0000_0000, '1);
    config_check(4, 1'b1, 8'h14, 32'h0000_FFFF, 32'h0000_0000, '1);
    config_check(7, 1'b0, 8'h08, 32'h0000_0000, 32'h0000_0000, '1);
    config_check(0, 1'b0, 8'h01, 32'd0, 32'd0, '1);
    config_check(1, 1'b0, 8'h06, 32'd0, 32'd0, '1);
    config_check(2, 1'b0, 8'h30, 32'd0, 32'd0, '1);
    config_check(3, 1'b0, 8'h34, 32'd0, 32'd0, '1);
    config_check(4, 1'b0, 8'h80, 32'd0, 32'd0, '1);
    config_check(5, 1'b0, 8'hFC, 32'd0, 32'd0, '1);
    config_check(6, 1'b1, 8'h30, 32'hFFFF_FFFF, 32'd0, '1);
    config_check(7, 1'b1, 8'h44, 32'h0000_0001, 32'd0, '1);
    config_check(0, 1'b0, 8'h04, 32'd0, 32'hA5A5_5A5A, '1);
    config_check(1, 1'b1, 8'h04, 32'h5CA7_C0DE, 32'h5CA7_C0DE, '1);

    // reads from every slice mixed into hit streams
    run_phase("config_mix", 8'hFF);

    // codec counts and map sets from two slices, then a clear of one
    run_phase("fallback_light", 8'h24);
    check_registers(1'b1);
    map_clear(8'h04);
    check_registers(1'b1);
    config_check(6, 1'b0, 8'h04, 32'd0, 32'h5CA7_C0DE, '1);
  endtask

  task automatic test_map();
    run_phase("map_fill", 8'h42);
    check_registers(1'b1);
    run_phase("map_full", 8'h42);
    check_registers(1'b1);
    run_phase("map_refuse", 8'h42);
    check_registers(1'b1);
    map_clear(8'h42);
    run_phase("map_cleared", 8'h42);
    check_registers(1'b1);
  endtask

  task automatic test_reset();
    int wait_cycles;
    run_phase("reset_prepare", 8'hFF);
    config_check(4, 1'b1, 8'h04, 32'h1234_5678, 32'h1234_5678, '1);

    // reset in mid-traffic
    run_phase("reset_traffic", 8'hFF);
    wait_cycles = 250 + (seed * 7919) % 300;
    repeat (wait_cycles) @(posedge clk);
    core_reset(12);
    run_phase("reset_after", 8'hFF);
    config_check(2, 1'b0, 8'h04, 32'd0, 32'd0, '1);
    check_registers(1'b0);

    // a short reset while writes are issued
    run_phase("reset_traffic", 8'hFF);
    repeat (120) @(posedge clk);
    core_reset(2);
    run_phase("reset_after", 8'hFF);
    check_registers(1'b0);
  endtask

  task automatic test_mbist();
    mbist_status_t status;
    logic [47:0]   all;
    logic [47:0]   upper;
    logic          busy_seen;

    all   = '1;
    upper = {24'hFF_FFFF, 24'd0};

    // refused while slice 3's map holds a set
    tap_logic_reset();
    run_phase("fallback_one", 8'h08);
    config_settle(0, 8'h1C, 32'd1, 32'hFF);
    mbist_write({2'b01, all});
    mbist_wait(status, busy_seen);
    check_status(status, 1'b1, 1'b1, 48'd0, 1'b1, "after a start with a set in the map");
    dr_pause = 29;
    mbist_write({2'b00, 48'h1234_5678_9ABC});
    dr_pause = 0;

    // forced, with reads in flight and requests waiting; tap_trst_n does not stop it
    start_phase("mbist_traffic", 8'hFF);
    repeat (150) @(posedge clk);
    mbist_write({2'b11, all});
    watch_ready($realtime + 15.0 * period_ns);
    #500;
    #3.3;
    tap_trst_n = 1'b0;
    #30;
    @(negedge tap_tck);
    tap_trst_n = 1'b1;
    mbist_control = '0;
    tap_idle(1);
    check_idcode("after tap_trst_n");
    mbist_wait(status, busy_seen);
    check_status(status, 1'b0, 1'b0, faulty, 1'b1, "after tap_trst_n in a forced run");
    if (!busy_seen)
      top_fail("MBIST run stopped by tap_trst_n");
    check_closed("across tap_trst_n");
    run_phase("idle", 8'hFF);
    run_phase("clear_model_map", 8'h08);

    // rst_n in mid-run: the run starts again before the ports open
    mbist_write({2'b01, upper});
    repeat (300) @(posedge clk);
    core_reset(20);
    watch_ready($realtime);
    mbist_wait(status, busy_seen);
    check_status(status, 1'b0, 1'b1, faulty & upper, 1'b1, "after a run cut by rst_n");
    if (!busy_seen)
      top_fail("MBIST run did not start again after rst_n");
    check_closed("restarted after rst_n");

    // a run that has completed is not repeated after rst_n
    core_reset(4);
    repeat (256 + 40) @(posedge clk);
    for (int s = 0; s < 8; s++)
      if (!l2_req_ready[s])
        top_fail($sformatf("slice %0d request port closed after rst_n with a completed run", s));
    tap_ir(IR_MBIST_STAT);
    mbist_read(status);
    check_status(status, 1'b0, 1'b1, faulty & upper, 1'b1, "after rst_n with a completed run");
    run_phase("mbist_after", 8'hFF);
    check_registers(1'b1);
  endtask

  // +macro_fault=u_slice_N makes every macro of slice N fail
  task automatic test_mbist_fault();
    mbist_status_t status;
    logic          busy_seen;
    logic [63:0]   captured;
    tap_logic_reset();
    mbist_write({2'b01, {48{1'b1}}});

    // other registers while the run goes on, scans paused halfway
    ir_pause = 2;
    dr_pause = 13;
    tap_ir(IR_IDCODE);
    check_idcode("as the instruction, read with a pause");
    dr_pause = 1;
    tap_ir(IR_BYPASS);
    tap_dr(9, 64'h1B3, captured);
    if (captured[8:0] != {8'hB3, 1'b0})
      top_fail($sformatf("BYPASS shifted %03h with a pause", captured[8:0]));
    ir_pause = 3;
    dr_pause = 0;
    tap_ir(IR_BYPASS);
    tap_dr(9, 64'h0CA, captured);
    if (captured[8:0] != {8'hCA, 1'b0})
      top_fail($sformatf("BYPASS shifted %03h", captured[8:0]));
    ir_pause = 0;
    mbist_wait(status, busy_seen);
    check_status(status, 1'b0, 1'b1, faulty, 1'b1, "after a run");
    mbist_write({2'b00, {48{1'b1}}});
    tap_ir(IR_MBIST_STAT);
    mbist_read(status);
    // the flags show only while done is set
    check_status(status, 1'b0, 1'b0, 48'd0, 1'b1, "with the start bit cleared");
  endtask

  // Random power-up contents, then an MBIST run started without force. It
  // is cut by rst_n about 800 cycles in, when the r0 w1 element has left
  // the maps all ones, and must start again and complete.
  task automatic test_power_up();
    mbist_status_t status;
    logic          busy_seen;
    logic [47:0]   all;

    all = '1;
    run_phase("power_traffic", 8'hFF);
    check_registers(1'b1);

    tap_logic_reset();
    mbist_write({2'b01, all});
    repeat (790) @(posedge clk);
    for (int s = 0; s < 8; s++)
      if (l2_req_ready[s])
        top_fail($sformatf("slice %0d request port open 790 cycles after an MBIST start at power-up", s));
    core_reset(6);
    watch_ready($realtime);
    mbist_wait(status, busy_seen);
    check_status(status, 1'b0, 1'b1, faulty, 1'b1, "after a run cut by rst_n with ones in the maps");
    if (!busy_seen)
      top_fail("MBIST run did not start again after rst_n");
    check_closed("restarted after rst_n");
    mbist_write({2'b00, all});
  endtask

  // rst_n falls at several points of the clk period, including 2 ps from
  // a rising edge, while map updates are in flight
  task automatic test_reset_edges();
    real fraction [3];
    fraction = '{0.998, 0.002, 0.5};
    run_phase("edges_prepare", 8'hFF);
    for (int r = 0; r < 3; r++) begin
      run_phase("edges_round", 8'hFF);
      start_phase("edges_traffic", 8'hFF);
      repeat (40 + 30 * r) @(posedge clk);
      core_reset_at(fraction[r], 3 + r);
      run_phase("edges_after", 8'hFF);
    end
  endtask

  // MAP_CLEAR of slices 0 to 6 from slice 7, a second MAP_CLEAR while the
  // first is clearing, then an MBIST start. The MBIST_CTRL scan waits in
  // Pause-DR, so that its Update-DR follows the second clear at once.
  logic         tap_parked;
  logic         tap_release;

  task automatic mbist_park(input logic [49:0] value);
    logic        tdo;
    logic [63:0] word;
    word = {14'd0, value};
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    for (int i = 0; i < 50; i++)
      tap_cycle(i == 49, word[i], tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    tap_parked = 1'b1;
    while (!tap_release)
      tap_cycle(1'b0, 1'b0, tdo);
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    mbist_control = value;
    tap_parked    = 1'b0;
  endtask

  task automatic test_mbist_clear();
    mbist_status_t status;
    logic [31:0]   result;
    logic [47:0]   all;
    longint        start_cycle;

    all         = '1;
    tap_parked  = 1'b0;
    tap_release = 1'b0;
    run_phase("fallback_one", 8'h7F);
    check_registers(1'b1);

    tap_logic_reset();
    tap_ir(IR_MBIST_CTRL);
    fork
      mbist_park({2'b11, all});
    join_none
    wait (tap_parked);
    config_on(7, 1'b1, 8'h08, 32'h0000_007F, result);
    config_on(7, 1'b1, 8'h08, 32'h0000_007F, result);
    if (result[6:0] != 7'h7F)
      top_fail($sformatf("second MAP_CLEAR write answered %08h, so the first clear had already ended", result));
    start_cycle = cycle;
    tap_release = 1'b1;
    wait (!tap_parked);

    // MBIST_STAT until done, for at most about 12,000 cycles
    tap_ir(IR_MBIST_STAT);
    do begin
      mbist_read(status);
    end while ((status.busy || !status.done) && cycle < start_cycle + 12000);
    if (status.busy || !status.done) begin
      top_fail($sformatf("MBIST run started during a repeated MAP_CLEAR is not done %0d cycles after the start (busy %0d done %0d), the slices are hung",
                         cycle - start_cycle, status.busy, status.done));
      $display("MBIST_CLEAR FAIL");
      return;
    end
    $display("NOTE MBIST run after the repeated MAP_CLEAR done within %0d cycles of the start", cycle - start_cycle);
    check_status(status, 1'b0, 1'b1, faulty, 1'b1, "after a run started during a repeated MAP_CLEAR");
    mbist_write({2'b00, all});

    // every map empty, and every slice serves requests again
    run_phase("clear_model_map", 8'hFF);
    config_check(7, 1'b0, 8'h08, 32'd0, 32'd0, '1);
    check_registers(1'b1);
    run_phase("clear_after", 8'hFF);
    check_registers(1'b1);
    $display("MBIST_CLEAR %s", total_errors() == 0 ? "PASS" : "FAIL");
  endtask

  // WRITEs whose commands wait for hbm_cmd_ready when rst_n falls
  task automatic test_held_write();
    run_phase("held_write", 8'hFF);
    core_reset(4);
    run_phase("held_write_after", 8'hFF);
    check_registers(1'b0);
    $display("HELD_WRITE %s", total_errors() == 0 ? "PASS" : "FAIL");
  endtask

  // one slice sweeps, the others stay idle through its resets
  task automatic test_cut(input string name, input logic [127:0] phase_name, input int slice);
    limit_cycles += 120000;
    run_phase(phase_name, 8'(1 << slice));
    check_registers(1'b0);
    $display("%s %s", name, total_errors() == 0 ? "PASS" : "FAIL");
  endtask

  // A refused run leaves no fail flags: first at power-up as it comes, with
  // a set entered in slice 3's map, then after a run with failures
  task automatic test_mbist_refused_fail();
    mbist_status_t status;
    logic          busy_seen;
    logic [47:0]   all;

    all = '1;
    start_phase("fallback_one", 8'h08);
    while (cycle < released + 400)
      @(posedge clk);
    mbist_write({2'b01, all});
    mbist_wait(status, busy_seen);
    check_status(status, 1'b1, 1'b1, 48'd0, 1'b1, "of a start refused after power-up");
    finish_phases();
    config_settle(0, 8'h1C, 32'd1, 32'hFF);
    mbist_write({2'b00, all});

    if (faulty == 0)
      top_fail("bench: mbist_refused_fail needs failing macros, run it with +macro_fault=u_slice_N.");
    map_clear(8'h08);
    mbist_write({2'b01, all});
    mbist_wait(status, busy_seen);
    check_status(status, 1'b0, 1'b1, faulty, 1'b1, "after a run with failing macros");
    mbist_write({2'b00, all});
    run_phase("fallback_one", 8'h08);
    config_settle(0, 8'h1C, 32'd1, 32'hFF);
    mbist_write({2'b01, all});
    mbist_wait(status, busy_seen);
    check_status(status, 1'b1, 1'b1, 48'd0, 1'b1, "of a start refused after a run with failing macros");
    mbist_write({2'b00, all});
    check_registers(1'b1);
  endtask

  // every entry free after a reset
  task automatic test_request_rate();
    core_reset(4);
    run_phase("request_rate", 8'hFF);
  endtask

  // rst_n for two cycles whenever every slice has its request waiting
  function automatic logic every_slice(input logic wanted);
    for (int s = 0; s < 8; s++)
      if (reset_wanted[s] != wanted || wanted && phase_served[s] == phase_request[s])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic phases_finished();
    for (int s = 0; s < 8; s++)
      if (phase_served[s] != phase_request[s])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic reset_phase(input logic [127:0] name);
    start_phase(name, 8'hFF);
    #1;
    while (!phases_finished()) begin
      if (every_slice(1'b1)) begin
        core_reset(2);
        while (!every_slice(1'b0))
          @(posedge clk);
      end else begin
        @(posedge clk);
      end
    end
  endtask

  task automatic test_reset_victim();
    reset_phase("reset_victim");
    reset_phase("victim_fallback");
    check_registers(1'b1);
  endtask

  task automatic test_poison_owner();
    run_phase("poison_owner", 8'hFF);
    check_registers(1'b1);
    map_clear(8'hFF);
    check_registers(1'b1);
  endtask

  // A reset first, so that every return buffer starts from slot 0
  task automatic test_buffer_wrap();
    core_reset(4);
    run_phase("buffer_wrap", 8'hFF);
  endtask

  task automatic test_write_order();
    run_phase("victim_wait", 8'hFF);
    run_phase("victim_sweep", 8'hFF);
    run_phase("writer_sweep", 8'hFF);
  endtask

  task automatic test_workload();
    int rate;
    int lowest;
    run_phase("workload_setup", 8'hFF);
    run_phase("workload_rate", 8'hFF);
    lowest = 1 << 30;
    for (int s = 0; s < 8; s++) begin
      rate = slice_hit_beats[s] * 1000 / 2000;
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE read_beats_per_kcycle %0d", lowest);
    run_phase("workload_mix", 8'hFF);
    check_registers(1'b1);
  endtask

  // CODEC_COUNT with its uncorrectable half past bit 15
  task automatic test_codec_count();
    int uncorrectable;
    run_phase("codec_count", 8'hFF);
    uncorrectable = 0;
    for (int s = 0; s < 8; s++)
      uncorrectable += slice_uncorrectable[s];
    if (uncorrectable < 32768 || uncorrectable > 65534)
      top_fail($sformatf("bench: codec_count left %0d uncorrectable words, not 32,768 to 65,534", uncorrectable));
    check_registers(1'b1);
  endtask

  // ----------------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------------

  task automatic run_test(input string name);
    case (name)
      "basic":         begin run_phase("basic", 8'hFF);         check_registers(1'b1); end
      "collide":       begin run_phase("collide", 8'hFF);       check_registers(1'b1); end
      "collide_entries": run_phase("collide_entries", 8'hFF);
      "stalls":        run_phase("stalls", 8'hFF);
      "fallback":      begin run_phase("fallback", 8'hFF);      check_registers(1'b1); end
      "double":        begin run_phase("double", 8'hFF);        check_registers(1'b1); end
      "map":           test_map();
      "config":        test_config();
      "reset":         test_reset();
      "mbist":         test_mbist();
      "mbist_fault":   test_mbist_fault();
      "workload":      test_workload();
      "power_up":      test_power_up();
      "lost_dirty":    begin run_phase("lost_dirty", 8'hFF);    check_registers(1'b1); end
      "late_fill":     begin run_phase("late_fill", 8'hFF);     check_registers(1'b1); end
      "reset_edges":   test_reset_edges();
      "stall_latency": run_phase("stall_latency", 8'hFF);
      "buffer_full":   run_phase("buffer_full", 8'hFF);
      "buffer_wrap":   test_buffer_wrap();
      "write_order":   test_write_order();
      "read_stream":   run_phase("read_stream", 8'hFF);
      "lookup_lines":  begin run_phase("lookup_lines", 8'hFF);  check_registers(1'b1); end
      "mbist_clear":   test_mbist_clear();
      "held_write":    test_held_write();
      "cut_fallback":  test_cut("CUT_FALLBACK", "cut_fallback", 2);
      "cut_m3":        test_cut("CUT_M3", "cut_m3", 3);
      "cut_m4":        test_cut("CUT_M4", "cut_m4", 4);
      "cut_m5":        test_cut("CUT_M5", "cut_m5", 5);
      "cut_m5d":       test_cut("CUT_M5D", "cut_m5d", 6);
      "reset_victim":  test_reset_victim();
      "reset_poison":  begin reset_phase("reset_poison"); check_registers(1'b1); end
      "reset_convert": begin reset_phase("reset_convert"); check_registers(1'b1); end
      "poison_owner":  test_poison_owner();
      "request_rate":  test_request_rate();
      "mbist_refused_fail": test_mbist_refused_fail();
      "codec_count":   test_codec_count();
      default:         top_fail($sformatf("no test %s", name));
    endcase
  endtask

  // +test=A,B runs the tests in turn after one power-up
  initial begin
    int from;
    rst_n      = 1'b0;
    tap_trst_n = 1'b0;
    tap_tms    = 1'b1;
    tap_tdi    = 1'b0;
    scan_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    #1;
    power_up();

    from = 0;
    for (int i = 0; i <= test.len(); i++) begin
      if (i == test.len() || test[i] == ",") begin
        run_test(test.substr(from, i - 1));
        from = i + 1;
      end
    end

    run_phase("idle", 8'hFF);
    $display("FIGURE cycles %0d", cycle);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", total_errors(), test);
    end
    $finish;
  end

endmodule
