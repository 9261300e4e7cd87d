module sbr_gradient_chain #(
  parameter int TAPS = 5
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   west_end,
  input  logic                   east_end,
  input  logic                   run,
  input  logic                   write_a_valid,
  input  logic [5:0]             write_a_index,
  input  logic [1:0]             write_a_ends,
  input  logic                   write_b_valid,
  input  logic [5:0]             write_b_index,
  input  logic [1:0]             write_b_ends,
  input  logic [2*TAPS-2:0][1:0] gradient,
  input  logic [15:0]            west_gradient_sum,
  input  logic [3:0]             west_gradient_tap,
  input  logic [4:0]             west_gradient_hop,
  input  logic                   west_gradient_valid,
  output logic [15:0]            east_gradient_sum,
  output logic [3:0]             east_gradient_tap,
  output logic [4:0]             east_gradient_hop,
  output logic                   east_gradient_valid,
  input  logic [15:0]            east_total_sum,
  input  logic [3:0]             east_total_tap,
  input  logic                   east_total_valid,
  output logic [15:0]            west_total_sum,
  output logic [3:0]             west_total_tap,
  output logic                   west_total_valid,
  output logic                   total_zero,
  output logic                   total_negative,
  output logic [4:0]             index,
  output logic                   index_known,
  output logic                   chain_total_zero,
  output logic                   next_total_valid,
  output logic [3:0]             next_total_tap,
  output logic                   next_total_zero,
  output logic                   next_total_negative,
  output logic                   next_total_late,
  output logic [4:0]             next_index,
  output logic                   next_index_known
);

  localparam logic [3:0] LAST_TAP = 4'(2 * TAPS - 2);
  localparam logic [5:0] MODE_ADDRESS = 6'h22;

  logic [3:0]  rotation;
  logic [1:0]  started;
  logic        passing_up;
  logic        passing_down;
  logic        zero_if_up;
  logic        zero_if_down;
  logic        zero_if_none;

  // kept apart so that synthesis, which takes the west pins as early as registers,
  // leaves the late gradient select in the last two gates
  (* keep *) logic [1:0]  passing;
  (* keep *) logic [15:1] ones_below;
  (* keep *) logic [15:1] zeros_below;
  logic [15:1] toggle;
  logic [15:0] sum_next;
  logic        zero_next;
  logic        chain_zero;
  logic [4:0]  learned_index;
  logic        learned_known;
  logic [4:0]  learned_index_next;
  logic        learned_known_next;
  logic        hit_a_mode;
  logic        hit_b_mode;
  logic [1:0]  ends_next;
  logic        returned_valid_next;
  logic        returned_zero_next;
  logic [15:0] returned_sum;
  logic [3:0]  returned_tap;
  logic        returned_valid;
  logic        returned_zero;
  logic        west_total_select;

  // rotation of the started words
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rotation <= '0;
    end else if (west_end && run) begin
      if (rotation == LAST_TAP) begin
        rotation <= '0;
      end else begin
        rotation <= rotation + 4'd1;
      end
    end
  end

  assign started = gradient[rotation];

  // the select reads registered gradients only, so the west pins see a narrow add
  always_comb begin
    if (west_gradient_tap <= LAST_TAP) begin
      passing = gradient[west_gradient_tap];
    end else begin
      passing = 2'b00;
    end
  end

  assign passing_up = passing[0];
  assign passing_down = passing[1];

  // adding 2 toggles bit i when bits 1 to i-1 are all ones, subtracting 2 when
  // they are all zeros, so the selected gradient enters only the last two gates
  assign ones_below[1] = 1'b1;
  assign zeros_below[1] = 1'b1;

  for (genvar i = 2; i < 16; i++) begin : carry
    assign ones_below[i] = ones_below[i-1] && west_gradient_sum[i-1];
    assign zeros_below[i] = zeros_below[i-1] && !west_gradient_sum[i-1];
  end

  assign toggle = (passing_up ? ones_below : 15'd0) | (passing_down ? zeros_below : 15'd0);
  assign sum_next = {west_gradient_sum[15:1] ^ toggle, west_gradient_sum[0]};

  // zero is decoded from the inputs, since a detect after the adder would not fit the cycle
  assign zero_if_up = (west_gradient_sum == 16'hfffe);
  assign zero_if_down = (west_gradient_sum == 16'h0002);
  assign zero_if_none = (west_gradient_sum == 16'h0000);
  assign zero_next = passing_up ? zero_if_up : (passing_down ? zero_if_down : zero_if_none);

  // eastbound word
  always_ff @(posedge clk) begin
    if (west_end) begin
      east_gradient_sum <= {{14{started[1]}}, started[1] || started[0], 1'b0};
      east_gradient_tap <= rotation;
      east_gradient_hop <= 5'd1;
      chain_zero        <= !(started[1] || started[0]);
    end else begin
      east_gradient_sum <= sum_next;
      east_gradient_tap <= west_gradient_tap;
      east_gradient_hop <= west_gradient_hop + 5'd1;
      chain_zero        <= zero_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      east_gradient_valid <= 1'b0;
    end else if (west_end) begin
      east_gradient_valid <= run;
    end else begin
      east_gradient_valid <= west_gradient_valid;
    end
  end

  // index learned from the hop count
  always_comb begin
    if (!reset_n) begin
      learned_index_next = '0;
      learned_known_next = 1'b0;
    end else if (!west_end && west_gradient_valid) begin
      learned_index_next = west_gradient_hop;
      learned_known_next = 1'b1;
    end else begin
      learned_index_next = learned_index;
      learned_known_next = learned_known;
    end
  end

  always_ff @(posedge clk) begin
    learned_index <= learned_index_next;
    learned_known <= learned_known_next;
  end

  assign index = west_end ? 5'd0 : learned_index;
  assign index_known = west_end || learned_known;

  // westbound total
  assign returned_valid_next = reset_n && east_total_valid;
  assign returned_zero_next = (east_total_sum == 16'h0000);

  always_ff @(posedge clk) begin
    returned_sum  <= east_total_sum;
    returned_tap  <= east_total_tap;
    returned_zero <= returned_zero_next;
  end

  always_ff @(posedge clk) begin
    returned_valid <= returned_valid_next;
  end

  // the east end returns its own outgoing word; the select is a copy of MODE.east_end,
  // registered from its next value beside the west outputs, so that the mode register's
  // fan-out stays off the westbound neighbour paths
  always_ff @(posedge clk) begin
    west_total_select <= ends_next[1];
  end

  assign west_total_sum = west_total_select ? east_gradient_sum : returned_sum;
  assign west_total_tap = west_total_select ? east_gradient_tap : returned_tap;
  assign west_total_valid = west_total_select ? east_gradient_valid : returned_valid;
  assign total_zero = east_end ? chain_zero : returned_zero;
  assign total_negative = west_total_sum[15];
  assign chain_total_zero = chain_zero;

  // end bits of MODE as they will be held in the next cycle, where a broadcast write wins
  assign hit_a_mode = write_a_valid && (write_a_index == MODE_ADDRESS);
  assign hit_b_mode = write_b_valid && (write_b_index == MODE_ADDRESS);

  always_comb begin
    if (!reset_n) begin
      ends_next = 2'b00;
    end else if (hit_b_mode) begin
      ends_next = write_b_ends;
    end else if (hit_a_mode) begin
      ends_next = write_a_ends;
    end else begin
      ends_next = {east_end, west_end};
    end
  end

  // index and total for the select a cycle ahead; the index is taken as registered, a
  // cycle late, because decoding the west hop or a mode write in the same cycle drove the
  // whole select from the pins and the ring
  assign next_index = west_end ? 5'd0 : learned_index;
  assign next_index_known = west_end || learned_known;

  // an east end that is not the west end adds the west word to its total, which is too
  // late to decode ahead, so that total is marked late and decoded in its own cycle
  assign next_total_late = ends_next[1] && !west_end;
  assign next_total_valid = ends_next[1] ? (west_end && run && reset_n) : returned_valid_next;
  assign next_total_tap = ends_next[1] ? rotation : east_total_tap;
  assign next_total_zero = ends_next[1] ? !(started[1] || started[0]) : returned_zero_next;
  assign next_total_negative = ends_next[1] ? started[1] : east_total_sum[15];

endmodule
