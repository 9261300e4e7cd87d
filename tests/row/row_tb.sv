`timescale 1ns/1ps

module row_tb;

  localparam int COUNT = 4;
  localparam int DEPTH = 131072;
  localparam int ROW_BITS = 1104;
  localparam logic [3:0] NORMAL_LINE = 4'hA;
  localparam logic [3:0] END_LINE = 4'hE;
  localparam int LATENCY = 12;
  parameter logic [3:0] METAL_REVISION = 4'd1;

  typedef struct packed {
    logic        control_known;
    logic        dc_gradient;
    logic        dc_total;
  } instance_flags_t;

  typedef struct packed {
    logic        rst_core_n;
    logic [15:0] south_path0_sample;
    logic [15:0] south_path1_sample;
    logic        south_frame;
  } instance_inputs_t;

  typedef struct packed {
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
  } instance_outputs_t;

  // one cycle of a row case, in the order that model/row_cases.py writes
  typedef struct packed {
    logic [2:0]  pad;
    logic [3:0]  tag;
    logic        early;
    logic        late;
    logic        mark;
    logic        status_check;
    instance_flags_t [COUNT-1:0] flags;
    logic [15:0] ring_data;
    logic        ring_valid;
    logic        ring_start;
    logic [15:0] west_gradient_sum;
    logic [3:0]  west_gradient_tap;
    logic [4:0]  west_gradient_hop;
    logic        west_gradient_valid;
    logic [15:0] east_total_sum;
    logic [3:0]  east_total_tap;
    logic        east_total_valid;
    instance_inputs_t [COUNT-1:0] inputs;
    instance_outputs_t [COUNT-1:0] expected;
  } row_line_t;

  logic [ROW_BITS-1:0] memory [DEPTH];
  row_line_t line;

  logic clk_core;
  instance_inputs_t driven [COUNT];
  instance_outputs_t actual [COUNT];

  // west-side inputs of each instance
  logic [47:0] west_overlap_path0 [COUNT];
  logic [47:0] west_overlap_path1 [COUNT];
  logic [2:0]  west_overlap_valid [COUNT];
  logic [11:0] west_sign [COUNT];
  logic [2:0]  west_sign_valid [COUNT];
  logic [15:0] west_gradient_sum [COUNT];
  logic [3:0]  west_gradient_tap [COUNT];
  logic [4:0]  west_gradient_hop [COUNT];
  logic        west_gradient_valid [COUNT];
  logic [15:0] west_ring_data [COUNT];
  logic        west_ring_valid [COUNT];
  logic        west_ring_start [COUNT];
  logic [15:0] east_total_sum [COUNT];
  logic [3:0]  east_total_tap [COUNT];
  logic        east_total_valid [COUNT];
  logic [7:0]  scan_out [COUNT];

  // the chip's return register from the east end to the west end
  logic [47:0] returned_overlap_path0;
  logic [47:0] returned_overlap_path1;
  logic [2:0]  returned_overlap_valid;
  logic [11:0] returned_sign;
  logic [2:0]  returned_sign_valid;

  always_ff @(posedge clk_core) begin
    returned_overlap_path0 <= actual[COUNT-1].east_overlap_path0;
    returned_overlap_path1 <= actual[COUNT-1].east_overlap_path1;
    returned_overlap_valid <= actual[COUNT-1].east_overlap_valid;
    returned_sign <= actual[COUNT-1].east_sign;
    returned_sign_valid <= actual[COUNT-1].east_sign_valid;
  end

  for (genvar k = 0; k < COUNT; k++) begin : row
    if (k == 0) begin : west_end
      assign west_overlap_path0[k] = returned_overlap_path0;
      assign west_overlap_path1[k] = returned_overlap_path1;
      assign west_overlap_valid[k] = returned_overlap_valid;
      assign west_sign[k] = returned_sign;
      assign west_sign_valid[k] = returned_sign_valid;
      assign west_gradient_sum[k] = line.west_gradient_sum;
      assign west_gradient_tap[k] = line.west_gradient_tap;
      assign west_gradient_hop[k] = line.west_gradient_hop;
      assign west_gradient_valid[k] = line.west_gradient_valid;
      assign west_ring_data[k] = line.ring_data;
      assign west_ring_valid[k] = line.ring_valid;
      assign west_ring_start[k] = line.ring_start;
    end else begin : inner
      assign west_overlap_path0[k] = actual[k-1].east_overlap_path0;
      assign west_overlap_path1[k] = actual[k-1].east_overlap_path1;
      assign west_overlap_valid[k] = actual[k-1].east_overlap_valid;
      assign west_sign[k] = actual[k-1].east_sign;
      assign west_sign_valid[k] = actual[k-1].east_sign_valid;
      assign west_gradient_sum[k] = actual[k-1].east_gradient_sum;
      assign west_gradient_tap[k] = actual[k-1].east_gradient_tap;
      assign west_gradient_hop[k] = actual[k-1].east_gradient_hop;
      assign west_gradient_valid[k] = actual[k-1].east_gradient_valid;
      assign west_ring_data[k] = actual[k-1].east_ring_data;
      assign west_ring_valid[k] = actual[k-1].east_ring_valid;
      assign west_ring_start[k] = actual[k-1].east_ring_start;
    end
    if (k == COUNT - 1) begin : east_end
      assign east_total_sum[k] = line.east_total_sum;
      assign east_total_tap[k] = line.east_total_tap;
      assign east_total_valid[k] = line.east_total_valid;
    end else begin : east_neighbour
      assign east_total_sum[k] = actual[k+1].west_total_sum;
      assign east_total_tap[k] = actual[k+1].west_total_tap;
      assign east_total_valid[k] = actual[k+1].west_total_valid;
    end

    tonbridge_sbr u_instance (
      .clk_core            (clk_core),
      .rst_core_n          (driven[k].rst_core_n),
      .south_path0_sample  (driven[k].south_path0_sample),
      .south_path1_sample  (driven[k].south_path1_sample),
      .south_frame         (driven[k].south_frame),
      .scan_en             (1'b0),
      .scan_in             (8'h00),
      .scan_out            (scan_out[k]),
      .north_sample        (actual[k].north_sample),
      .north_valid         (actual[k].north_valid),
      .west_overlap_path0  (west_overlap_path0[k]),
      .west_overlap_path1  (west_overlap_path1[k]),
      .west_overlap_valid  (west_overlap_valid[k]),
      .west_sign           (west_sign[k]),
      .west_sign_valid     (west_sign_valid[k]),
      .west_gradient_sum   (west_gradient_sum[k]),
      .west_gradient_tap   (west_gradient_tap[k]),
      .west_gradient_hop   (west_gradient_hop[k]),
      .west_gradient_valid (west_gradient_valid[k]),
      .west_total_sum      (actual[k].west_total_sum),
      .west_total_tap      (actual[k].west_total_tap),
      .west_total_valid    (actual[k].west_total_valid),
      .west_ring_data      (west_ring_data[k]),
      .west_ring_valid     (west_ring_valid[k]),
      .west_ring_start     (west_ring_start[k]),
      .east_overlap_path0  (actual[k].east_overlap_path0),
      .east_overlap_path1  (actual[k].east_overlap_path1),
      .east_overlap_valid  (actual[k].east_overlap_valid),
      .east_sign           (actual[k].east_sign),
      .east_sign_valid     (actual[k].east_sign_valid),
      .east_gradient_sum   (actual[k].east_gradient_sum),
      .east_gradient_tap   (actual[k].east_gradient_tap),
      .east_gradient_hop   (actual[k].east_gradient_hop),
      .east_gradient_valid (actual[k].east_gradient_valid),
      .east_total_sum      (east_total_sum[k]),
      .east_total_tap      (east_total_tap[k]),
      .east_total_valid    (east_total_valid[k]),
      .east_ring_data      (actual[k].east_ring_data),
      .east_ring_valid     (actual[k].east_ring_valid),
      .east_ring_start     (actual[k].east_ring_start)
    );
  end

  real   period_ns;
  string path;
  int    mismatches;
  int    mark_cycle;
  int    latency [COUNT];
  real   sums [2][6];

  task automatic fail(input string reason);
    $display("BENCH FAIL: %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  task automatic compare(input int cycle, input int k, input string port, input logic [47:0] value,
                         input logic [47:0] expected, input logic [47:0] mask);
    if (((value ^ expected) & mask) != 0) begin
      $display("mismatch in cycle %0d on instance %0d %s: expected %h, actual %h (checked bits %h)",
               cycle, k, port, expected & mask, value & mask, mask);
      mismatches++;
    end
  endtask

  task automatic check(input int cycle, input int k);
    instance_outputs_t want = line.expected[k];
    instance_outputs_t got = actual[k];
    instance_flags_t flags = line.flags[k];
    if (!flags.control_known)
      return;

    // control outputs
    compare(cycle, k, "north_valid", 48'(got.north_valid), 48'(want.north_valid), 48'h1);
    compare(cycle, k, "east_overlap_valid", 48'(got.east_overlap_valid), 48'(want.east_overlap_valid), 48'h7);
    compare(cycle, k, "east_sign_valid", 48'(got.east_sign_valid), 48'(want.east_sign_valid), 48'h7);
    compare(cycle, k, "east_gradient_valid", 48'(got.east_gradient_valid), 48'(want.east_gradient_valid), 48'h1);
    compare(cycle, k, "west_total_valid", 48'(got.west_total_valid), 48'(want.west_total_valid), 48'h1);
    compare(cycle, k, "east_ring_valid", 48'(got.east_ring_valid), 48'(want.east_ring_valid), 48'h1);
    compare(cycle, k, "east_ring_start", 48'(got.east_ring_start), 48'(want.east_ring_start), 48'h1);
    if (mismatches)
      return;

    // data outputs where their valid bit is set
    if (want.north_valid)
      compare(cycle, k, "north_sample", 48'(got.north_sample), 48'(want.north_sample), 48'hFF_FFFF_FFFF);
    for (int field = 0; field < 3; field++) begin
      if (want.east_overlap_valid[field]) begin
        compare(cycle, k, $sformatf("east_overlap_path0 field %0d", field),
                48'(got.east_overlap_path0[16 * field +: 16]), 48'(want.east_overlap_path0[16 * field +: 16]), 48'hFFFF);
        compare(cycle, k, $sformatf("east_overlap_path1 field %0d", field),
                48'(got.east_overlap_path1[16 * field +: 16]), 48'(want.east_overlap_path1[16 * field +: 16]), 48'hFFFF);
      end
      if (want.east_sign_valid[field])
        compare(cycle, k, $sformatf("east_sign field %0d", field),
                48'(got.east_sign[4 * field +: 4]), 48'(want.east_sign[4 * field +: 4]), 48'hF);
    end
    if (want.east_gradient_valid && !flags.dc_gradient) begin
      compare(cycle, k, "east_gradient_sum", 48'(got.east_gradient_sum), 48'(want.east_gradient_sum), 48'hFFFF);
      compare(cycle, k, "east_gradient_tap", 48'(got.east_gradient_tap), 48'(want.east_gradient_tap), 48'hF);
      compare(cycle, k, "east_gradient_hop", 48'(got.east_gradient_hop), 48'(want.east_gradient_hop), 48'h1F);
    end
    if (want.west_total_valid && !flags.dc_total) begin
      compare(cycle, k, "west_total_sum", 48'(got.west_total_sum), 48'(want.west_total_sum), 48'hFFFF);
      compare(cycle, k, "west_total_tap", 48'(got.west_total_tap), 48'(want.west_total_tap), 48'hF);
    end
    if (want.east_ring_valid)
      compare(cycle, k, "east_ring_data", 48'(got.east_ring_data), 48'(want.east_ring_data), 48'hFFFF);
  endtask

  // recovered subbands from the four output samples
  task automatic accumulate(input int window);
    real total;
    real difference;
    real lower;
    real upper;
    for (int k = 0; k < COUNT; k++) begin
      if (actual[k].north_valid) begin
        for (int half = 0; half < 2; half++) begin
          total = real'($signed(actual[k].north_sample[20 * half +: 10]));
          difference = real'($signed(actual[k].north_sample[20 * half + 10 +: 10]));
          lower = (total + difference) / 2.0;
          upper = (total - difference) / 2.0;
          sums[window][0] += 1.0;
          sums[window][1] += lower;
          sums[window][2] += upper;
          sums[window][3] += lower * lower;
          sums[window][4] += upper * upper;
          sums[window][5] += lower * upper;
        end
      end
    end
  endtask

  function automatic real correlation(input int window);
    real count;
    real covariance;
    real power_lower;
    real power_upper;
    count = sums[window][0];
    covariance = count * sums[window][5] - sums[window][1] * sums[window][2];
    power_lower = count * sums[window][3] - sums[window][1] * sums[window][1];
    power_upper = count * sums[window][4] - sums[window][2] * sums[window][2];
    return covariance / $sqrt(power_lower * power_upper);
  endfunction

  initial begin
    clk_core = 0;
    mismatches = 0;
    mark_cycle = -1;
    for (int k = 0; k < COUNT; k++)
      latency[k] = -1;
    for (int window = 0; window < 2; window++)
      for (int item = 0; item < 6; item++)
        sums[window][item] = 0.0;
    period_ns = 0.888;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("case=%s", path))
      fail("no +case=FILE");
    $readmemh(path, memory);
    line = memory[0];
    if (line.tag != NORMAL_LINE)
      fail($sformatf("%s is missing or is not a row case file", path));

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
        fail($sformatf("line %0d of %s is not a row case line", cycle + 2, path));
      for (int k = 0; k < COUNT; k++)
        driven[k] = line.inputs[k];
      @(posedge clk_core);
      @(negedge clk_core);
      if (line.status_check && actual[0].east_ring_data[11:8] != line.expected[0].east_ring_data[11:8])
        fail($sformatf("STATUS reads TAPS = %0d, but the row cases were generated for TAPS = %0d",
                       actual[0].east_ring_data[11:8], line.expected[0].east_ring_data[11:8]));
      if (line.status_check && actual[0].east_ring_data[15:12] != METAL_REVISION)
        fail($sformatf("STATUS reads metal revision %0d, but this release states metal revision %0d",
                       actual[0].east_ring_data[15:12], METAL_REVISION));
      for (int k = 0; k < COUNT; k++)
        check(cycle, k);
      if (mismatches)
        fail($sformatf("%0d mismatches in cycle %0d of %s", mismatches, cycle, path));

      // latency of a marked block and the subbands' correlation
      if (line.mark)
        mark_cycle = cycle;
      for (int k = 0; k < COUNT; k++)
        if (mark_cycle >= 0 && latency[k] < 0 && cycle > mark_cycle && actual[k].north_valid && actual[k].north_sample != 0)
          latency[k] = cycle - mark_cycle;
      if (line.early)
        accumulate(0);
      if (line.late)
        accumulate(1);
    end

    if (mark_cycle >= 0) begin
      for (int k = 0; k < COUNT; k++) begin
        $display("instance %0d: latency %0d cycles", k, latency[k]);
        if (latency[k] != LATENCY)
          fail($sformatf("instance %0d has a latency of %0d cycles, specified %0d", k, latency[k], LATENCY));
      end
    end
    if (sums[0][0] > 0 && sums[1][0] > 0) begin
      real early;
      real late;
      early = correlation(0);
      late = correlation(1);
      $display("correlation of the recovered subbands: %0.4f before adaptation, %0.4f settled", early, late);
      if (!(late < 0.04 && late > -0.04 && 4.0 * (late < 0 ? -late : late) < (early < 0 ? -early : early)))
        fail($sformatf("the subbands stay correlated: %0.4f before adaptation, %0.4f settled", early, late));
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
