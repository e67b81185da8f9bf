// Rice lengths of each component of a group, summed for every parameter.
module lce_rice_lengths (
    input  logic         clock,
    input  logic         reset_n,
    input  logic [95:0]  residuals,
    output logic [95:0]  residuals_out,
    output logic [137:0] sums                // excess lengths of R, then G, then B
);

  // Each sum is kept as its excess over the least length 4 (k + 1), which
  // needs 7 bits up to k = 3 and one bit less for each k above.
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

  logic [137:0] new_sums;

  // LENGTHS FOR EVERY PARAMETER
  for (genvar component = 0; component < 3; component++) begin : g_component
    for (genvar k = 0; k < 8; k++) begin : g_parameter
      localparam int WIDTH = excess_width(k);

      logic [4:0]       excess [4];
      logic [WIDTH-1:0] sum;

      for (genvar pixel = 0; pixel < 4; pixel++) begin : g_pixel
        logic [7:0] quotient;

        assign quotient = residuals[24*pixel+8*component+:8] >> k;
        assign excess[pixel] = (quotient[7:4] != 4'd0) ? 5'(23 - k) : 5'(quotient[3:0]);
      end

      assign sum = WIDTH'(excess[0]) + WIDTH'(excess[1]) + WIDTH'(excess[2]) + WIDTH'(excess[3]);
      assign new_sums[46*component+excess_offset(k)+:WIDTH] = sum;
    end
  end

  // STAGE REGISTERS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      residuals_out <= '0;
      sums <= '0;
    end else begin
      residuals_out <= residuals;
      sums <= new_sums;
    end
  end

endmodule
