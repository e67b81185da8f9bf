// Colour list of a group and the match of its colours against the colour history.
module lce_palette_match (
    input  logic         clock,
    input  logic         reset_n,
    input  logic         first,
    input  logic [95:0]  pixels,
    input  logic [383:0] history_colours,
    input  logic [15:0]  history_occupied,
    output logic [95:0]  pixels_out,
    output logic [3:1]   distinct,           // pixel is the first of its colour
    output logic [3:0]   indices,            // list indices of pixels 2 and 3
    output logic [63:0]  slot_matches,       // history slot of each pixel, one-hot
    output logic [15:0]  match_slots,
    output logic [15:0]  previous_equal      // bit 4i+j: pixel i equals pixel j of the group one stage ahead
);

  // COLOUR LIST
  logic equal_01;
  logic equal_02;
  logic equal_03;
  logic equal_12;
  logic equal_13;
  logic equal_23;
  logic [3:1] new_distinct;
  logic [1:0] index_1;
  logic [1:0] index_2;
  logic [1:0] index_3;
  logic [1:0] count_before_2;
  logic [1:0] count_before_3;

  assign equal_01 = pixels[23:0] == pixels[47:24];
  assign equal_02 = pixels[23:0] == pixels[71:48];
  assign equal_03 = pixels[23:0] == pixels[95:72];
  assign equal_12 = pixels[47:24] == pixels[71:48];
  assign equal_13 = pixels[47:24] == pixels[95:72];
  assign equal_23 = pixels[71:48] == pixels[95:72];

  assign new_distinct[1] = !equal_01;
  assign new_distinct[2] = !equal_02 && !equal_12;
  assign new_distinct[3] = !equal_03 && !equal_13 && !equal_23;

  assign count_before_2 = 2'd1 + 2'(new_distinct[1]);
  assign count_before_3 = count_before_2 + 2'(new_distinct[2]);

  assign index_1 = {1'b0, new_distinct[1]};

  always_comb begin
    if (equal_02) begin
      index_2 = 2'd0;
    end else if (equal_12) begin
      index_2 = index_1;
    end else begin
      index_2 = count_before_2;
    end
  end

  always_comb begin
    if (equal_03) begin
      index_3 = 2'd0;
    end else if (equal_13) begin
      index_3 = index_1;
    end else if (equal_23) begin
      index_3 = index_2;
    end else begin
      index_3 = count_before_3;
    end
  end

  // HISTORY MATCH
  // The history seen here lacks the update of the group one stage ahead, which
  // the loop stage corrects with previous_equal.
  logic [63:0] new_slot_matches;
  logic [15:0] new_slots;
  logic [15:0] new_previous_equal;

  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_pixel
    for (genvar slot = 0; slot < 16; slot++) begin : g_slot
      assign new_slot_matches[16*pixel+slot] = history_occupied[slot] && !first && history_colours[24*slot+:24] == pixels[24*pixel+:24];
    end

    always_comb begin
      new_slots[4*pixel+:4] = 4'd0;
      for (int slot = 0; slot < 16; slot++) begin
        new_slots[4*pixel+:4] = new_slots[4*pixel+:4] | (new_slot_matches[16*pixel+slot] ? 4'(slot) : 4'd0);
      end
    end

    for (genvar other = 0; other < 4; other++) begin : g_other
      assign new_previous_equal[4*pixel+other] = pixels[24*pixel+:24] == pixels_out[24*other+:24];
    end
  end

  // STAGE REGISTERS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pixels_out <= '0;
      distinct <= '0;
      indices <= '0;
      slot_matches <= '0;
      match_slots <= '0;
      previous_equal <= '0;
    end else begin
      pixels_out <= pixels;
      distinct <= new_distinct;
      indices <= {index_3, index_2};
      slot_matches <= new_slot_matches;
      match_slots <= new_slots;
      previous_equal <= new_previous_equal;
    end
  end

endmodule
