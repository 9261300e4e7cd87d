`timescale 1ns/1ps

module tonbridge_sbr_tb;

  localparam int DEPTH = 8192;
  localparam int LINE_BITS = 452;
  localparam logic [3:0] NORMAL_LINE = 4'hA;
  localparam logic [3:0] END_LINE = 4'hE;
  localparam int LATENCY = 12;
  localparam logic [3:0] METAL_REVISION = 4'd1;

  // one cycle of a case file, in the order that model/stimulus.py writes
  typedef struct packed {
    logic [3:0]  tag;
    logic        control_known;
    logic        status_check;
    logic        mark;
    logic        measure;
    logic        dc_gradient;
    logic        dc_total;
    logic        rst_core_n;
    logic [15:0] south_path0_sample;
    logic [15:0] south_path1_sample;
    logic        south_frame;
    logic        scan_en;
    logic [7:0]  scan_in;
    logic [47:0] west_overlap_path0;
    logic [47:0] west_overlap_path1;
    logic [2:0]  west_overlap_valid;
    logic [11:0] west_sign;
    logic [2:0]  west_sign_valid;
    logic [15:0] west_gradient_sum;
    logic [3:0]  west_gradient_tap;
    logic [4:0]  west_gradient_hop;
    logic        west_gradient_valid;
    logic [15:0] west_ring_data;
    logic        west_ring_valid;
    logic        west_ring_start;
    logic [15:0] east_total_sum;
    logic [3:0]  east_total_tap;
    logic        east_total_valid;
    logic [39:0] north_sample;
    logic        north_valid;
    logic [47:0] east_overlap_path0;
    logic [47:0] east_overlap_path1;
    logic [2:0]  east_overlap_valid;
    logic [11:0] east_sign;
    logic [2:0]  east_sign_valid;
    logic [15:0] east_gradient_sum;
    logic [3:0]  east_gradient_tap;
    logic [4:0]  east_gradient_hop;
    logic        east_gradient_valid;
    logic [15:0] west_total_sum;
    logic [3:0]  west_total_tap;
    logic        west_total_valid;
    logic [15:0] east_ring_data;
    logic        east_ring_valid;
    logic        east_ring_start;
  } line_t;

  logic [LINE_BITS-1:0] memory [DEPTH];
  line_t line;

  // design under test
  logic        clk_core;
  logic        rst_core_n;
  logic [15:0] south_path0_sample;
  logic [15:0] south_path1_sample;
  logic        south_frame;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic [39:0] north_sample;
  logic        north_valid;
  logic [47:0] west_overlap_path0;
  logic [47:0] west_overlap_path1;
  logic [2:0]  west_overlap_valid;
  logic [11:0] west_sign;
  logic [2:0]  west_sign_valid;
  logic [15:0] west_gradient_sum;
  logic [3:0]  west_gradient_tap;
  logic [4:0]  west_gradient_hop;
  logic        west_gradient_valid;
  logic [15:0] west_total_sum;
  logic [3:0]  west_total_tap;
  logic        west_total_valid;
  logic [15:0] west_ring_data;
  logic        west_ring_valid;
  logic        west_ring_start;
  logic [47:0] east_overlap_path0;
  logic [47:0] east_overlap_path1;
  logic [2:0]  east_overlap_valid;
  logic [11:0] east_sign;
  logic [2:0]  east_sign_valid;
  logic [15:0] east_gradient_sum;
  logic [3:0]  east_gradient_tap;
  logic [4:0]  east_gradient_hop;
  logic        east_gradient_valid;
  logic [15:0] east_total_sum;
  logic [3:0]  east_total_tap;
  logic        east_total_valid;
  logic [15:0] east_ring_data;
  logic        east_ring_valid;
  logic        east_ring_start;

  tonbridge_sbr dut (.*);

  real    period_ns;
  string  test;
  string  path;
  int     mismatches;
  int     mark_cycle;
  int     latency;
  int     window_cycles;
  int     window_samples;

  task automatic fail(input string reason);
    $display("BENCH FAIL: %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  task automatic compare(input int cycle, input string port, input logic [47:0] actual,
                         input logic [47:0] expected, input logic [47:0] mask);
    if (((actual ^ expected) & mask) != 0) begin
      $display("mismatch in cycle %0d on %s: expected %h, actual %h (checked bits %h)",
               cycle, port, expected & mask, actual & mask, mask);
      mismatches++;
    end
  endtask

  task automatic drive();
    rst_core_n = line.rst_core_n;
    south_path0_sample = line.south_path0_sample;
    south_path1_sample = line.south_path1_sample;
    south_frame = line.south_frame;
    scan_en = line.scan_en;
    scan_in = line.scan_in;
    west_overlap_path0 = line.west_overlap_path0;
    west_overlap_path1 = line.west_overlap_path1;
    west_overlap_valid = line.west_overlap_valid;
    west_sign = line.west_sign;
    west_sign_valid = line.west_sign_valid;
    west_gradient_sum = line.west_gradient_sum;
    west_gradient_tap = line.west_gradient_tap;
    west_gradient_hop = line.west_gradient_hop;
    west_gradient_valid = line.west_gradient_valid;
    west_ring_data = line.west_ring_data;
    west_ring_valid = line.west_ring_valid;
    west_ring_start = line.west_ring_start;
    east_total_sum = line.east_total_sum;
    east_total_tap = line.east_total_tap;
    east_total_valid = line.east_total_valid;
  endtask

  task automatic check(input int cycle);
    if (line.status_check) begin
      if (!east_ring_valid)
        fail($sformatf("cycle %0d: no STATUS response on the ring", cycle));
      if (east_ring_data[11:8] != line.east_ring_data[11:8])
        fail($sformatf("STATUS reads TAPS = %0d, but the cases were generated for TAPS = %0d",
                       east_ring_data[11:8], line.east_ring_data[11:8]));
      if (east_ring_data[15:12] != METAL_REVISION)
        fail($sformatf("STATUS reads metal revision %0d, but this release states metal revision %0d",
                       east_ring_data[15:12], METAL_REVISION));
    end
    if (!line.control_known)
      return;

    // control outputs
    compare(cycle, "north_valid", 48'(north_valid), 48'(line.north_valid), 48'h1);
    compare(cycle, "east_overlap_valid", 48'(east_overlap_valid), 48'(line.east_overlap_valid), 48'h7);
    compare(cycle, "east_sign_valid", 48'(east_sign_valid), 48'(line.east_sign_valid), 48'h7);
    compare(cycle, "east_gradient_valid", 48'(east_gradient_valid), 48'(line.east_gradient_valid), 48'h1);
    compare(cycle, "west_total_valid", 48'(west_total_valid), 48'(line.west_total_valid), 48'h1);
    compare(cycle, "east_ring_valid", 48'(east_ring_valid), 48'(line.east_ring_valid), 48'h1);
    compare(cycle, "east_ring_start", 48'(east_ring_start), 48'(line.east_ring_start), 48'h1);
    if (mismatches)
      return;

    // data outputs where their valid bit is set
    if (line.north_valid)
      compare(cycle, "north_sample", 48'(north_sample), 48'(line.north_sample), 48'hFF_FFFF_FFFF);
    for (int field = 0; field < 3; field++) begin
      if (line.east_overlap_valid[field]) begin
        compare(cycle, $sformatf("east_overlap_path0[%0d:%0d]", 16 * field + 15, 16 * field),
                48'(east_overlap_path0[16 * field +: 16]), 48'(line.east_overlap_path0[16 * field +: 16]), 48'hFFFF);
        compare(cycle, $sformatf("east_overlap_path1[%0d:%0d]", 16 * field + 15, 16 * field),
                48'(east_overlap_path1[16 * field +: 16]), 48'(line.east_overlap_path1[16 * field +: 16]), 48'hFFFF);
      end
      if (line.east_sign_valid[field])
        compare(cycle, $sformatf("east_sign[%0d:%0d]", 4 * field + 3, 4 * field),
                48'(east_sign[4 * field +: 4]), 48'(line.east_sign[4 * field +: 4]), 48'hF);
    end
    if (line.east_gradient_valid && !line.dc_gradient) begin
      compare(cycle, "east_gradient_sum", 48'(east_gradient_sum), 48'(line.east_gradient_sum), 48'hFFFF);
      compare(cycle, "east_gradient_tap", 48'(east_gradient_tap), 48'(line.east_gradient_tap), 48'hF);
      compare(cycle, "east_gradient_hop", 48'(east_gradient_hop), 48'(line.east_gradient_hop), 48'h1F);
    end
    if (line.west_total_valid && !line.dc_total) begin
      compare(cycle, "west_total_sum", 48'(west_total_sum), 48'(line.west_total_sum), 48'hFFFF);
      compare(cycle, "west_total_tap", 48'(west_total_tap), 48'(line.west_total_tap), 48'hF);
    end
    if (line.east_ring_valid)
      compare(cycle, "east_ring_data", 48'(east_ring_data), 48'(line.east_ring_data), 48'hFFFF);
  endtask

  task automatic measure(input int cycle);
    if (line.mark)
      mark_cycle = cycle;
    if (mark_cycle >= 0 && latency < 0 && cycle > mark_cycle && north_valid && north_sample != 0)
      latency = cycle - mark_cycle;
    if (line.measure) begin
      window_cycles++;
      window_samples += north_valid ? 4 : 0;
    end
  endtask

  initial begin
    clk_core = 0;
    mismatches = 0;
    mark_cycle = -1;
    latency = -1;
    window_cycles = 0;
    window_samples = 0;
    period_ns = 0.888;
    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("no +period_ns, using %0.3f ns", period_ns);
    if (!$value$plusargs("test=%s", test))
      fail("no +test=NAME: the run names a case file tests/cases/NAME.hex");
    path = {"tests/cases/", test, ".hex"};
    $readmemh(path, memory);
    line = memory[0];
    if (line.tag != NORMAL_LINE)
      fail($sformatf("%s is missing or is not a case file", path));
    $display("case %s, clock period %0.3f ns", path, period_ns);

    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(period_ns * (DEPTH + 64));
        fail($sformatf("watchdog: %s did not end within %0d cycles", path, DEPTH));
      end
    join_none

    for (int cycle = 0; cycle <= DEPTH; cycle++) begin
      if (cycle == DEPTH)
        fail($sformatf("%s has no end line within %0d cycles", path, DEPTH));
      line = memory[cycle];
      if (line.tag == END_LINE)
        break;
      if (line.tag != NORMAL_LINE)
        fail($sformatf("line %0d of %s is not a case line", cycle + 2, path));
      drive();
      @(posedge clk_core);
      @(negedge clk_core);
      check(cycle);
      if (mismatches)
        fail($sformatf("%0d mismatches in cycle %0d of %s", mismatches, cycle, path));
      measure(cycle);
    end

    // figures of the sustained workload
    if (window_cycles > 0) begin
      $display("FIGURE output_samples_per_cycle %0.3f", real'(window_samples) / real'(window_cycles));
      if (window_cycles < 1000)
        fail($sformatf("throughput window of %0d cycles is shorter than 1000", window_cycles));
      if (window_samples < 4 * window_cycles)
        fail($sformatf("%0d output samples in %0d cycles, fewer than 4 per cycle", window_samples, window_cycles));
    end
    if (mark_cycle >= 0) begin
      if (latency < 0)
        fail($sformatf("the sample marked at edge %0d never reached north_sample", mark_cycle));
      $display("FIGURE latency_cycles %0d", latency);
      if (latency != LATENCY)
        fail($sformatf("latency %0d cycles, specified %0d", latency, LATENCY));
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
