// Rice parameters of each lane, and the Rice code and length of each residual of a group.
module lce_rice_codes #(
    parameter int LANES = 1
) (
    input  logic         clock,
    input  logic         reset_n,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic         lane,               // read only with two lanes
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         first,
    input  logic [95:0]  residuals,
    input  logic [137:0] sums,               // excess lengths over 4 (k + 1)
    output logic [287:0] codes,              // 24 bits a residual, zero past its length
    output logic [54:0]  lengths,            // 5 bits a residual, the last one not needed
    output logic [8:0]   rice_length
);

  localparam logic [8:0] START_PARAMETERS = 9'o222;

  function automatic int excess_width(input int k);
    return (k < 4) ? 7 : 10 - k;
  endfunction

  function automatic int excess_offset(input int k);
    int offset;
    offset = 0;
    for (int lower = 0; lower < k; lower++) begin
      offset += excess_width(lower);
    end
    return offset;
  endfunction

  // RICE LENGTHS FOR EVERY PARAMETER
  logic [6:0] lengths_by_parameter [3][8];

  for (genvar component = 0; component < 3; component++) begin : g_component
    for (genvar k = 0; k < 8; k++) begin : g_parameter
      assign lengths_by_parameter[component][k] = 7'(sums[46*component+excess_offset(k)+:excess_width(k)]) + 7'(4 * (k + 1));
    end
  end

  // SHORTEST PARAMETER
  // A tournament in which the lower parameter wins ties gives the smallest
  // parameter among the shortest.
  logic [8:0] best_parameters;

  for (genvar component = 0; component < 3; component++) begin : g_best
    logic [6:0] pair_sums [4];
    logic [2:0] pair_parameters [4];
    logic [6:0] quad_sums [2];
    logic [2:0] quad_parameters [2];

    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
      logic [6:0] lower;
      logic [6:0] upper;
      logic       upper_wins;

      assign lower = lengths_by_parameter[component][2*pair];
      assign upper = lengths_by_parameter[component][2*pair+1];
      assign upper_wins = upper < lower;
      assign pair_sums[pair] = upper_wins ? upper : lower;
      assign pair_parameters[pair] = 3'(2 * pair) | {2'b00, upper_wins};
    end

    for (genvar quad = 0; quad < 2; quad++) begin : g_quad
      logic upper_wins;

      assign upper_wins = pair_sums[2*quad+1] < pair_sums[2*quad];
      assign quad_sums[quad] = upper_wins ? pair_sums[2*quad+1] : pair_sums[2*quad];
      assign quad_parameters[quad] = upper_wins ? pair_parameters[2*quad+1] : pair_parameters[2*quad];
    end

    assign best_parameters[3*component+:3] = (quad_sums[1] < quad_sums[0]) ? quad_parameters[1] : quad_parameters[0];
  end

  // PARAMETERS OF EACH LANE
  // The parameters that a group leaves are those of the next group of its lane.
  logic [8:0] lane_parameters;
  logic [8:0] parameters;

  if (LANES == 2) begin : g_two_lanes
    logic [8:0] held [2];

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        held[0] <= START_PARAMETERS;
        held[1] <= START_PARAMETERS;
      end else if (lane) begin
        held[1] <= best_parameters;
      end else begin
        held[0] <= best_parameters;
      end
    end

    assign lane_parameters = lane ? held[1] : held[0];
  end else begin : g_one_lane
    logic [8:0] held;

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        held <= START_PARAMETERS;
      end else begin
        held <= best_parameters;
      end
    end

    assign lane_parameters = held;
  end

  assign parameters = first ? START_PARAMETERS : lane_parameters;

  // RICE LENGTH OF THE GROUP
  logic [6:0] selected_sums [3];
  logic [8:0] new_rice_length;

  for (genvar component = 0; component < 3; component++) begin : g_selected
    assign selected_sums[component] = lengths_by_parameter[component][parameters[3*component+:3]];
  end

  assign new_rice_length = 9'd2 + 9'(selected_sums[0]) + 9'(selected_sums[1]) + 9'(selected_sums[2]);

  // ONE CODE A RESIDUAL
  // Below the escape the code is q ones, a zero and the k low bits of m, which
  // is the thermometer of q with {low bits, 0} shifted up by q.
  logic [287:0] new_codes;
  logic [54:0]  new_lengths;

  for (genvar sub = 0; sub < 12; sub++) begin : g_sub
    logic [7:0]  residual;
    logic [2:0]  k;
    logic [7:0]  quotient;
    logic [6:0]  low_bits;
    logic        escape;
    logic [14:0] ones;
    logic [23:0] tail;

    assign residual = residuals[8*sub+:8];
    assign k = parameters[3*(sub%3)+:3];
    assign quotient = residual >> k;
    assign escape = quotient[7:4] != 4'd0;
    assign low_bits = residual[6:0] & ~(7'h7f << k);

    for (genvar bit_index = 0; bit_index < 15; bit_index++) begin : g_ones
      assign ones[bit_index] = quotient[3:0] > 4'(bit_index);
    end

    assign tail = {16'd0, low_bits, 1'b0} << quotient[3:0];
    assign new_codes[24*sub+:24] = escape ? {residual, 16'hffff} : tail | {9'd0, ones};

    if (sub < 11) begin : g_length
      assign new_lengths[5*sub+:5] = escape ? 5'd24 : 5'(quotient[3:0]) + 5'(k) + 5'd1;
    end
  end

  // STAGE REGISTERS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      codes <= '0;
      lengths <= '0;
      rice_length <= '0;
    end else begin
      codes <= new_codes;
      lengths <= new_lengths;
      rice_length <= new_rice_length;
    end
  end

endmodule
