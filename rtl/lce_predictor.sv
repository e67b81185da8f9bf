// Median edge prediction and folded residuals of the twelve sub-pixels of a group.
module lce_predictor (
    input  logic        clock,
    input  logic        reset_n,
    input  logic [95:0] pixels,
    input  logic [95:0] above,
    input  logic [23:0] above_left,
    input  logic [23:0] left,
    output logic [95:0] residuals,
    output logic [95:0] pixels_out
);

  logic [95:0]  current_row;
  logic [95:0]  above_row;
  logic [95:0]  folded;

  // Sub-pixel s sits at bits 8s+7:8s, so its left and above-left neighbours
  // are at the same place in the rows that start one pixel earlier.
  assign current_row = {pixels[71:0], left};
  assign above_row = {above[71:0], above_left};

  // PREDICTION AND FOLD
  // The residual is taken against each of the three possible predictions while
  // the comparisons settle, and the comparisons then pick one of them.
  for (genvar sub = 0; sub < 12; sub++) begin : g_sub
    logic [7:0] value;
    logic [7:0] left_value;
    logic [7:0] above_value;
    logic [7:0] corner_value;
    logic       left_smaller;
    logic       corner_not_below_left;
    logic       corner_not_below_above;
    logic       corner_not_above_left;
    logic       corner_not_above_above;
    logic [7:0] left_error;
    logic [7:0] above_error;
    logic [7:0] gradient_error;
    logic [7:0] error;

    assign value = pixels[8*sub+:8];
    assign left_value = current_row[8*sub+:8];
    assign above_value = above[8*sub+:8];
    assign corner_value = above_row[8*sub+:8];

    assign left_smaller = left_value < above_value;
    assign corner_not_below_left = corner_value >= left_value;
    assign corner_not_below_above = corner_value >= above_value;
    assign corner_not_above_left = corner_value <= left_value;
    assign corner_not_above_above = corner_value <= above_value;

    assign left_error = value - left_value;
    assign above_error = value - above_value;
    assign gradient_error = value - left_value - above_value + corner_value;

    always_comb begin
      if (corner_not_below_left && corner_not_below_above) begin
        error = left_smaller ? left_error : above_error;
      end else if (corner_not_above_left && corner_not_above_above) begin
        error = left_smaller ? above_error : left_error;
      end else begin
        error = gradient_error;
      end
    end

    assign folded[8*sub+:8] = {error[6:0] ^ {7{error[7]}}, error[7]};
  end

  // STAGE REGISTERS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      residuals <= '0;
      pixels_out <= '0;
    end else begin
      residuals <= folded;
      pixels_out <= pixels;
    end
  end

endmodule
