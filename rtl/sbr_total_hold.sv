module sbr_total_hold #(
  parameter int TAPS = 5
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              total_valid,
  input  logic [3:0]        total_tap,
  input  logic              total_zero,
  input  logic              total_negative,
  input  logic              next_total_valid,
  input  logic [3:0]        next_total_tap,
  input  logic              next_total_zero,
  input  logic              next_total_negative,
  input  logic              next_total_late,
  input  logic [4:0]        next_index,
  input  logic              next_index_known,
  input  logic              chain_valid,
  input  logic [3:0]        chain_tap,
  input  logic              chain_zero,
  input  logic              chain_negative,
  output logic [2*TAPS-2:0] apply_enable,
  output logic              apply_negative
);

  localparam int DEPTH = 30;
  localparam int ADAPTED = 2 * TAPS - 1;

  logic [ADAPTED-1:0]               total_enable;
  logic [ADAPTED-1:0]               next_enable;
  logic [ADAPTED-1:0]               chain_enable;
  logic [DEPTH:1][ADAPTED-1:0]      held_enable;
  logic [DEPTH:1]                   held_negative;
  logic [DEPTH+1:0][ADAPTED-1:0]    ahead_enable;
  logic [DEPTH+1:0]                 ahead_negative;
  logic                             index_zero;
  logic [ADAPTED-1:0]               selected_enable;
  logic                             selected_negative;

  // the total from the east pins serves only index 0, so it meets the registered select
  // in the last gate; kept apart, since synthesis takes the pins as early as registers
  (* keep *) logic [ADAPTED-1:0]    held_select;
  (* keep *) logic                  held_select_negative;
  logic [ADAPTED-1:0]               early_enable;
  logic                             early_negative;
  logic                             late;

  // totals are held as one update enable per adapted tap, so the select is the last step
  for (genvar i = 0; i < ADAPTED; i++) begin : decode
    assign total_enable[i] = total_valid && !total_zero && (total_tap == 4'(i));
    assign next_enable[i] = next_total_valid && !next_total_zero && (next_total_tap == 4'(i));
    assign chain_enable[i] = chain_valid && !chain_zero && (chain_tap == 4'(i));
  end

  // stage j holds the total registered j edges ago
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_enable <= '0;
    end else begin
      held_enable <= {held_enable[DEPTH-1:1], total_enable};
    end
  end

  always_ff @(posedge clk) begin
    held_negative <= {held_negative[DEPTH-1:1], total_negative};
  end

  // entry i is the total that an instance of index i applies at the edge after next
  assign ahead_enable = {held_enable, total_enable, {ADAPTED{1'b0}}};
  assign ahead_negative = {held_negative, total_negative, 1'b0};

  assign index_zero = next_index_known && (next_index == 5'd0);
  assign held_select = next_index_known ? ahead_enable[next_index] : '0;
  assign held_select_negative = ahead_negative[next_index];

  assign selected_enable = index_zero ? next_enable : held_select;
  assign selected_negative = index_zero ? next_total_negative : held_select_negative;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      early_enable <= '0;
      late         <= 1'b0;
    end else begin
      early_enable <= selected_enable;
      late         <= index_zero && next_total_late;
    end
  end

  always_ff @(posedge clk) begin
    early_negative <= selected_negative;
  end

  // a late total is the chain register itself, decoded in the cycle before its update
  assign apply_enable = late ? chain_enable : early_enable;
  assign apply_negative = late ? chain_negative : early_negative;

endmodule
