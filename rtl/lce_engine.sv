// Slice engine that codes one four-pixel group a cycle.
module lce_engine #(
    parameter int LANES = 1
) (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_enable,
    input  logic        group_valid,
    input  logic        group_lane,
    input  logic        group_first,
    input  logic        group_last,
    input  logic [95:0] group_pixels,
    input  logic [95:0] group_above,
    input  logic [23:0] group_above_left,
    input  logic [23:0] group_left,
    output logic        code_valid,
    output logic        code_lane,
    output logic        code_last,
    output logic [97:0] code_bits,
    output logic [6:0]  code_length,
    output logic [1:0]  code_mode
);

  // STAGE CLOCKS
  // Each register stage is clocked only when it takes a valid group.
  logic [6:1] stage_valid;
  logic [6:1] stage_clock;
  logic [6:1] stage_enable;

  assign stage_enable = {stage_valid[5:1], group_valid};

  for (genvar stage = 1; stage <= 6; stage++) begin : g_stage_gate
    lce_clock_gate u_gate (
        .clock      (clock),
        .enable     (stage_enable[stage]),
        .test_enable(scan_enable),
        .gated_clock(stage_clock[stage])
    );
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= stage_enable;
    end
  end

  assign code_valid = stage_valid[6];

  // GROUP FLAGS
  logic [6:1] stage_lane;
  logic [6:1] stage_last;
  logic [3:1] stage_first;

  always_ff @(posedge stage_clock[1] or negedge reset_n) begin
    if (!reset_n) begin
      stage_lane[1] <= 1'b0;
      stage_last[1] <= 1'b0;
      stage_first[1] <= 1'b0;
    end else begin
      stage_lane[1] <= group_lane;
      stage_last[1] <= group_last;
      stage_first[1] <= group_first;
    end
  end

  for (genvar stage = 2; stage <= 6; stage++) begin : g_flags
    always_ff @(posedge stage_clock[stage] or negedge reset_n) begin
      if (!reset_n) begin
        stage_lane[stage] <= 1'b0;
        stage_last[stage] <= 1'b0;
      end else begin
        stage_lane[stage] <= stage_lane[stage-1];
        stage_last[stage] <= stage_last[stage-1];
      end
    end
  end

  for (genvar stage = 2; stage <= 3; stage++) begin : g_first
    always_ff @(posedge stage_clock[stage] or negedge reset_n) begin
      if (!reset_n) begin
        stage_first[stage] <= 1'b0;
      end else begin
        stage_first[stage] <= stage_first[stage-1];
      end
    end
  end

  assign code_lane = stage_lane[6];
  assign code_last = stage_last[6];

  // STAGE 1: NEIGHBOURS
  logic [95:0] pixels_1;
  logic [95:0] above_1;
  logic [23:0] above_left_1;
  logic [23:0] left_1;

  always_ff @(posedge stage_clock[1] or negedge reset_n) begin
    if (!reset_n) begin
      pixels_1 <= '0;
      above_1 <= '0;
      above_left_1 <= '0;
      left_1 <= '0;
    end else begin
      pixels_1 <= group_pixels;
      above_1 <= group_above;
      above_left_1 <= group_above_left;
      left_1 <= group_left;
    end
  end

  // STAGE 2: PREDICTION
  logic [95:0] residuals_2;
  logic [95:0] pixels_2;

  lce_predictor u_predictor (
      .clock      (stage_clock[2]),
      .reset_n    (reset_n),
      .pixels     (pixels_1),
      .above      (above_1),
      .above_left (above_left_1),
      .left       (left_1),
      .residuals  (residuals_2),
      .pixels_out (pixels_2)
  );

  // STAGE 3: RICE LENGTHS, COLOUR LIST AND HISTORY MATCH
  // The group in stage 4 updates the history at the end of this cycle. When it
  // belongs to the same lane, stage 4 must correct this group's matches.
  logic [95:0]  residuals_3;
  logic [137:0] sums_3;
  logic [95:0]  pixels_3;
  logic [3:1]   distinct_3;
  logic [3:0]   indices_3;
  logic [63:0]  slot_matches_3;
  logic [15:0]  match_slots_3;
  logic [15:0]  previous_equal_3;
  logic         follows_3;
  logic [383:0] history_colours;
  logic [15:0]  history_occupied;
  logic         same_lane;

  lce_rice_lengths u_rice_lengths (
      .clock        (stage_clock[3]),
      .reset_n      (reset_n),
      .residuals    (residuals_2),
      .residuals_out(residuals_3),
      .sums         (sums_3)
  );

  lce_palette_match u_palette_match (
      .clock           (stage_clock[3]),
      .reset_n         (reset_n),
      .first           (stage_first[2]),
      .pixels          (pixels_2),
      .history_colours (history_colours),
      .history_occupied(history_occupied),
      .pixels_out      (pixels_3),
      .distinct        (distinct_3),
      .indices         (indices_3),
      .slot_matches    (slot_matches_3),
      .match_slots     (match_slots_3),
      .previous_equal  (previous_equal_3)
  );

  assign same_lane = LANES == 1 || stage_lane[3] == stage_lane[2];

  always_ff @(posedge stage_clock[3] or negedge reset_n) begin
    if (!reset_n) begin
      follows_3 <= 1'b0;
    end else begin
      follows_3 <= stage_valid[3] && same_lane && !stage_first[2];
    end
  end

  // STAGE 4: HISTORY UPDATE, RICE PARAMETERS AND CODES
  logic [95:0]  pixels_4;
  logic [3:1]   distinct_4;
  logic [3:0]   indices_4;
  logic [3:0]   hits_4;
  logic [15:0]  slots_4;
  logic [287:0] codes_4;
  logic [54:0]  lengths_4;
  logic [8:0]   rice_length_4;

  lce_palette_history #(
      .LANES(LANES)
  ) u_palette_history (
      .clock         (clock),
      .stage_clock   (stage_clock[4]),
      .reset_n       (reset_n),
      .scan_enable   (scan_enable),
      .valid         (stage_valid[3]),
      .lane          (stage_lane[3]),
      .read_lane     (stage_lane[2]),
      .first         (stage_first[3]),
      .follows       (follows_3),
      .pixels        (pixels_3),
      .distinct      (distinct_3),
      .indices       (indices_3),
      .slot_matches  (slot_matches_3),
      .match_slots   (match_slots_3),
      .previous_equal(previous_equal_3),
      .read_colours  (history_colours),
      .read_occupied (history_occupied),
      .pixels_out    (pixels_4),
      .distinct_out  (distinct_4),
      .indices_out   (indices_4),
      .hits          (hits_4),
      .slots         (slots_4)
  );

  lce_rice_codes #(
      .LANES(LANES)
  ) u_rice_codes (
      .clock      (stage_clock[4]),
      .reset_n    (reset_n),
      .lane       (stage_lane[3]),
      .first      (stage_first[3]),
      .residuals  (residuals_3),
      .sums       (sums_3),
      .codes      (codes_4),
      .lengths    (lengths_4),
      .rice_length(rice_length_4)
  );

  // STAGE 5: MODE AND CODE ASSEMBLY
  logic [1:0]   mode_5;
  logic [6:0]   length_5;
  logic [97:2]  plain_bits_5;
  logic [287:0] rice_parts_5;
  logic [6:0]   part_1_offset_5;
  logic [6:0]   part_2_offset_5;

  lce_code_builder u_code_builder (
      .clock        (stage_clock[5]),
      .reset_n      (reset_n),
      .codes        (codes_4),
      .lengths      (lengths_4),
      .rice_length  (rice_length_4),
      .pixels       (pixels_4),
      .distinct     (distinct_4),
      .indices      (indices_4),
      .hits         (hits_4),
      .slots        (slots_4),
      .mode         (mode_5),
      .length       (length_5),
      .plain_bits   (plain_bits_5),
      .rice_parts   (rice_parts_5),
      .part_1_offset(part_1_offset_5),
      .part_2_offset(part_2_offset_5)
  );

  // STAGE 6: GROUP CODE
  lce_code_merge u_code_merge (
      .clock        (stage_clock[6]),
      .reset_n      (reset_n),
      .mode         (mode_5),
      .length       (length_5),
      .plain_bits   (plain_bits_5),
      .rice_parts   (rice_parts_5),
      .part_1_offset(part_1_offset_5),
      .part_2_offset(part_2_offset_5),
      .code_bits    (code_bits),
      .code_length  (code_length),
      .code_mode    (code_mode)
  );

endmodule
