module tonbridge_sbr #(
  parameter int         TAPS           = 7,
  parameter logic [3:0] METAL_REVISION = 4'd1
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [15:0] south_path0_sample,
  input  logic [15:0] south_path1_sample,
  input  logic        south_frame,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  output logic [39:0] north_sample,
  output logic        north_valid,
  input  logic [47:0] west_overlap_path0,
  input  logic [47:0] west_overlap_path1,
  input  logic [2:0]  west_overlap_valid,
  input  logic [11:0] west_sign,
  input  logic [2:0]  west_sign_valid,
  input  logic [15:0] west_gradient_sum,
  input  logic [3:0]  west_gradient_tap,
  input  logic [4:0]  west_gradient_hop,
  input  logic        west_gradient_valid,
  output logic [15:0] west_total_sum,
  output logic [3:0]  west_total_tap,
  output logic        west_total_valid,
  input  logic [15:0] west_ring_data,
  input  logic        west_ring_valid,
  input  logic        west_ring_start,
  output logic [47:0] east_overlap_path0,
  output logic [47:0] east_overlap_path1,
  output logic [2:0]  east_overlap_valid,
  output logic [11:0] east_sign,
  output logic [2:0]  east_sign_valid,
  output logic [15:0] east_gradient_sum,
  output logic [3:0]  east_gradient_tap,
  output logic [4:0]  east_gradient_hop,
  output logic        east_gradient_valid,
  input  logic [15:0] east_total_sum,
  input  logic [3:0]  east_total_tap,
  input  logic        east_total_valid,
  output logic [15:0] east_ring_data,
  output logic        east_ring_valid,
  output logic        east_ring_start
);

  localparam int ADAPTED = 2 * TAPS - 1;

  logic [9:0]                 reset_n;
  logic [15:0]                south_word0;
  logic [15:0]                south_word1;
  logic                       south_marker;
  logic [15:0]                aligned_path0;
  logic [15:0]                aligned_path1;
  logic                       aligned_valid;
  logic [1:0][TAPS-1:0][11:0] lower_digits;
  logic [1:0][TAPS-1:0][11:0] upper_digits;
  logic                       window_valid;
  logic [TAPS-1:0][9:0]       tap_ll;
  logic [TAPS-1:0][9:0]       tap_lu;
  logic [TAPS-1:0][9:0]       tap_ul;
  logic [TAPS-1:0][9:0]       tap_uu;
  logic [1:0][20:0]           y_lower;
  logic [1:0][20:0]           y_upper;
  logic                       y_valid;
  logic [ADAPTED-1:0][1:0]    gradient;
  logic                       total_zero;
  logic                       total_negative;
  logic [4:0]                 index;
  logic                       index_known;
  logic                       next_total_valid;
  logic [3:0]                 next_total_tap;
  logic                       next_total_zero;
  logic                       next_total_negative;
  logic                       next_total_late;
  logic                       chain_total_zero;
  logic [4:0]                 next_index;
  logic                       next_index_known;
  logic [2*TAPS-2:0]          apply_enable;
  logic                       apply_negative;
  logic [4:0]                 tap_read_index;
  logic [9:0]                 tap_read_value;
  logic                       capture_armed;
  logic                       capture_running;
  logic                       capture_done;
  logic                       capture_busy;
  logic                       capture_read;
  logic [9:0]                 capture_read_address;
  logic [15:0]                capture_read_data;
  logic                       write_a_valid;
  logic [5:0]                 write_a_index;
  logic [9:0]                 write_a_data;
  logic                       write_b_valid;
  logic [5:0]                 write_b_index;
  logic [9:0]                 write_b_data;
  logic [5:0]                 skew0;
  logic [5:0]                 skew1;
  logic                       skew0_write;
  logic                       skew1_write;
  logic                       west_end;
  logic                       east_end;
  logic                       run;
  logic                       enable;
  logic [1:0]                 step;
  logic                       arm;
  logic [3:0]                 metal_revision;

  // scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  sbr_reset #(
    .COPIES (10)
  ) u_reset (
    .clk        (clk_core),
    .reset_in_n (rst_core_n),
    .reset_n    (reset_n)
  );

  // south input register
  always_ff @(posedge clk_core) begin
    south_word0  <= south_path0_sample;
    south_word1  <= south_path1_sample;
    south_marker <= south_frame;
  end

  sbr_skew_aligner u_skew_aligner (
    .clk           (clk_core),
    .reset_n       (reset_n[0]),
    .word_path0    (south_word0),
    .word_path1    (south_word1),
    .skew0         (skew0),
    .skew1         (skew1),
    .skew0_write   (skew0_write),
    .skew1_write   (skew1_write),
    .enable        (enable),
    .aligned_path0 (aligned_path0),
    .aligned_path1 (aligned_path1),
    .aligned_valid (aligned_valid)
  );

  sbr_overlap #(
    .TAPS (TAPS)
  ) u_overlap (
    .clk                (clk_core),
    .reset_n            (reset_n[1]),
    .own_path0          (aligned_path0),
    .own_path1          (aligned_path1),
    .own_valid          (aligned_valid),
    .west_overlap_path0 (west_overlap_path0),
    .west_overlap_path1 (west_overlap_path1),
    .west_overlap_valid (west_overlap_valid),
    .east_overlap_path0 (east_overlap_path0),
    .east_overlap_path1 (east_overlap_path1),
    .east_overlap_valid (east_overlap_valid),
    .lower_digits       (lower_digits),
    .upper_digits       (upper_digits),
    .window_valid       (window_valid)
  );

  sbr_matrix_fir #(
    .TAPS (TAPS)
  ) u_matrix_fir (
    .clk          (clk_core),
    .reset_n      (reset_n[2]),
    .lower_digits (lower_digits),
    .upper_digits (upper_digits),
    .window_valid (window_valid),
    .tap_ll       (tap_ll),
    .tap_lu       (tap_lu),
    .tap_ul       (tap_ul),
    .tap_uu       (tap_uu),
    .y_lower      (y_lower),
    .y_upper      (y_upper),
    .y_valid      (y_valid)
  );

  sbr_recombiner u_recombiner (
    .clk          (clk_core),
    .reset_n      (reset_n[3]),
    .y_lower      (y_lower),
    .y_upper      (y_upper),
    .y_valid      (y_valid),
    .north_sample (north_sample),
    .north_valid  (north_valid)
  );

  sbr_adaptation #(
    .TAPS (TAPS)
  ) u_adaptation (
    .clk             (clk_core),
    .reset_n         (reset_n[4]),
    .own_sign        ({y_upper[1][20], y_upper[0][20], y_lower[1][20], y_lower[0][20]}),
    .own_valid       (north_valid),
    .west_sign       (west_sign),
    .west_sign_valid (west_sign_valid),
    .east_sign       (east_sign),
    .east_sign_valid (east_sign_valid),
    .gradient        (gradient)
  );

  sbr_gradient_chain #(
    .TAPS (TAPS)
  ) u_gradient_chain (
    .clk                 (clk_core),
    .reset_n             (reset_n[5]),
    .west_end            (west_end),
    .east_end            (east_end),
    .run                 (run),
    .write_a_valid       (write_a_valid),
    .write_a_index       (write_a_index),
    .write_a_ends        (write_a_data[1:0]),
    .write_b_valid       (write_b_valid),
    .write_b_index       (write_b_index),
    .write_b_ends        (write_b_data[1:0]),
    .gradient            (gradient),
    .west_gradient_sum   (west_gradient_sum),
    .west_gradient_tap   (west_gradient_tap),
    .west_gradient_hop   (west_gradient_hop),
    .west_gradient_valid (west_gradient_valid),
    .east_gradient_sum   (east_gradient_sum),
    .east_gradient_tap   (east_gradient_tap),
    .east_gradient_hop   (east_gradient_hop),
    .east_gradient_valid (east_gradient_valid),
    .east_total_sum      (east_total_sum),
    .east_total_tap      (east_total_tap),
    .east_total_valid    (east_total_valid),
    .west_total_sum      (west_total_sum),
    .west_total_tap      (west_total_tap),
    .west_total_valid    (west_total_valid),
    .total_zero          (total_zero),
    .total_negative      (total_negative),
    .index               (index),
    .index_known         (index_known),
    .chain_total_zero    (chain_total_zero),
    .next_total_valid    (next_total_valid),
    .next_total_tap      (next_total_tap),
    .next_total_zero     (next_total_zero),
    .next_total_negative (next_total_negative),
    .next_total_late     (next_total_late),
    .next_index          (next_index),
    .next_index_known    (next_index_known)
  );

  sbr_total_hold #(
    .TAPS (TAPS)
  ) u_total_hold (
    .clk                 (clk_core),
    .reset_n             (reset_n[6]),
    .total_valid         (west_total_valid),
    .total_tap           (west_total_tap),
    .total_zero          (total_zero),
    .total_negative      (total_negative),
    .next_total_valid    (next_total_valid),
    .next_total_tap      (next_total_tap),
    .next_total_zero     (next_total_zero),
    .next_total_negative (next_total_negative),
    .next_total_late     (next_total_late),
    .next_index          (next_index),
    .next_index_known    (next_index_known),
    .chain_valid         (east_gradient_valid),
    .chain_tap           (east_gradient_tap),
    .chain_zero          (chain_total_zero),
    .chain_negative      (east_gradient_sum[15]),
    .apply_enable        (apply_enable),
    .apply_negative      (apply_negative)
  );

  sbr_tap_bank #(
    .TAPS (TAPS)
  ) u_tap_bank (
    .clk            (clk_core),
    .reset_n        (reset_n[7]),
    .scan_en        (scan_en),
    .write_a_valid  (write_a_valid),
    .write_a_index  (write_a_index),
    .write_a_data   (write_a_data),
    .write_b_valid  (write_b_valid),
    .write_b_index  (write_b_index),
    .write_b_data   (write_b_data),
    .apply_enable   (apply_enable),
    .apply_negative (apply_negative),
    .step           (step),
    .read_index     (tap_read_index),
    .read_value     (tap_read_value),
    .tap_ll         (tap_ll),
    .tap_lu         (tap_lu),
    .tap_ul         (tap_ul),
    .tap_uu         (tap_uu)
  );

  // the base layers are built with METAL_REVISION = 0, and every metal
  // revision after them rejoins tie cells to give its own number
  sbr_metal_revision #(
    .VALUE (METAL_REVISION)
  ) u_revision (
    .revision (metal_revision)
  );

  sbr_config_ring #(
    .TAPS (TAPS)
  ) u_config_ring (
    .clk                  (clk_core),
    .reset_n              (reset_n[8]),
    .scan_en              (scan_en),
    .west_ring_data       (west_ring_data),
    .west_ring_valid      (west_ring_valid),
    .west_ring_start      (west_ring_start),
    .east_ring_data       (east_ring_data),
    .east_ring_valid      (east_ring_valid),
    .east_ring_start      (east_ring_start),
    .tap_read_index       (tap_read_index),
    .tap_read_value       (tap_read_value),
    .capture_armed        (capture_armed),
    .capture_running      (capture_running),
    .capture_done         (capture_done),
    .capture_busy         (capture_busy),
    .capture_read         (capture_read),
    .capture_read_address (capture_read_address),
    .capture_read_data    (capture_read_data),
    .index                (index),
    .index_known          (index_known),
    .metal_revision       (metal_revision),
    .write_a_valid        (write_a_valid),
    .write_a_index        (write_a_index),
    .write_a_data         (write_a_data),
    .write_b_valid        (write_b_valid),
    .write_b_index        (write_b_index),
    .write_b_data         (write_b_data),
    .skew0                (skew0),
    .skew1                (skew1),
    .skew0_write          (skew0_write),
    .skew1_write          (skew1_write),
    .west_end             (west_end),
    .east_end             (east_end),
    .run                  (run),
    .enable               (enable),
    .step                 (step),
    .arm                  (arm)
  );

  sbr_capture u_capture (
    .clk          (clk_core),
    .reset_n      (reset_n[9]),
    .scan_en      (scan_en),
    .frame        (south_marker),
    .word         ({south_word1, south_word0}),
    .arm          (arm),
    .read_request (capture_read),
    .read_address (capture_read_address),
    .read_data    (capture_read_data),
    .armed        (capture_armed),
    .running      (capture_running),
    .done         (capture_done),
    .busy         (capture_busy)
  );

endmodule
