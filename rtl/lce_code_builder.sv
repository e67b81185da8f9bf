// Mode choice, palette and raw codes, and the first merges of the Rice codes of a group.
module lce_code_builder (
    input  logic         clock,
    input  logic         reset_n,
    input  logic [287:0] codes,
    input  logic [54:0]  lengths,
    input  logic [8:0]   rice_length,
    input  logic [95:0]  pixels,
    input  logic [3:1]   distinct,
    input  logic [3:0]   indices,            // list indices of pixels 2 and 3
    input  logic [3:0]   hits,
    input  logic [15:0]  slots,
    output logic [1:0]   mode,
    output logic [6:0]   length,
    output logic [97:2]  plain_bits,         // palette or raw code past the mode
    output logic [287:0] rice_parts,         // Rice codes 0 to 3, 4 to 7 and 8 to 11, each part from bit 0
    output logic [6:0]   part_1_offset,
    output logic [6:0]   part_2_offset
);

  localparam logic [1:0] MODE_RICE = 2'd0;
  localparam logic [1:0] MODE_PALETTE = 2'd1;
  localparam logic [1:0] MODE_RAW = 2'd2;
  localparam logic [8:0] RAW_LENGTH = 9'd98;

  // RICE PAIRS
  logic [47:0] pairs [6];
  logic [5:0]  pair_lengths [5];

  for (genvar pair = 0; pair < 6; pair++) begin : g_pair
    assign pairs[pair] = {24'd0, codes[48*pair+:24]} | ({24'd0, codes[48*pair+24+:24]} << lengths[10*pair+:5]);
  end

  for (genvar pair = 0; pair < 5; pair++) begin : g_pair_length
    assign pair_lengths[pair] = 6'(lengths[10*pair+:5]) + 6'(lengths[10*pair+5+:5]);
  end

  // RICE PARTS OF FOUR
  // Lengths past the raw length never reach the output, so the parts and
  // offsets are cut to the 96 payload bits.
  logic [287:0] new_parts;
  logic [6:0]   part_lengths [2];

  for (genvar part = 0; part < 3; part++) begin : g_part
    assign new_parts[96*part+:96] = {48'd0, pairs[2*part]} | ({48'd0, pairs[2*part+1]} << pair_lengths[2*part]);
  end

  for (genvar part = 0; part < 2; part++) begin : g_part_length
    assign part_lengths[part] = 7'(pair_lengths[2*part]) + 7'(pair_lengths[2*part+1]);
  end

  // PALETTE CODE
  // Pixel 0 always starts the list, and pixel 1 has index 1 exactly when it
  // is distinct.
  logic [3:0]  listed;
  logic [7:0]  all_indices;
  logic [1:0]  last_index;
  logic [6:0]  entry_offsets [5];           // from bit 4
  logic [97:4] entry_fields [4];
  logic [1:0]  index_width;
  logic [7:0]  index_bits;
  logic [6:0]  palette_length;

  assign listed = {distinct, 1'b1};
  assign all_indices = {indices, 1'b0, distinct[1], 2'd0};
  assign last_index = 2'(distinct[1]) + 2'(distinct[2]) + 2'(distinct[3]);
  assign entry_offsets[0] = 7'd0;

  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_entry
    logic [24:0] entry;
    logic [6:0]  entry_length;

    assign entry = hits[pixel] ? {20'd0, slots[4*pixel+:4], 1'b1} : {pixels[24*pixel+:24], 1'b0};

    always_comb begin
      if (!listed[pixel]) begin
        entry_length = 7'd0;
      end else if (hits[pixel]) begin
        entry_length = 7'd5;
      end else begin
        entry_length = 7'd25;
      end
    end

    assign entry_fields[pixel] = listed[pixel] ? (94'(entry) << entry_offsets[pixel]) : 94'd0;
    assign entry_offsets[pixel+1] = entry_offsets[pixel] + entry_length;
  end

  always_comb begin
    case (last_index)
      2'd0: index_width = 2'd0;
      2'd1: index_width = 2'd1;
      default: index_width = 2'd2;
    endcase
  end

  always_comb begin
    case (index_width)
      2'd0: index_bits = 8'd0;
      2'd1: index_bits = {4'd0, all_indices[6], all_indices[4], all_indices[2], all_indices[0]};
      default: index_bits = all_indices;
    endcase
  end

  assign palette_length = 7'd4 + entry_offsets[4] + {3'd0, index_width, 2'd0};

  logic [97:4] palette_fields;

  assign palette_fields = entry_fields[0] | entry_fields[1] | entry_fields[2] | entry_fields[3] | (94'(index_bits) << entry_offsets[4]);

  // MODE
  // Palette wins ties against Rice and Rice against raw.
  logic       palette_wins;
  logic       rice_wins;
  logic [1:0] new_mode;
  logic [6:0] new_length;

  assign palette_wins = 9'(palette_length) <= rice_length && 9'(palette_length) <= RAW_LENGTH;
  assign rice_wins = !palette_wins && rice_length <= RAW_LENGTH;

  always_comb begin
    if (palette_wins) begin
      new_mode = MODE_PALETTE;
      new_length = palette_length;
    end else if (rice_wins) begin
      new_mode = MODE_RICE;
      new_length = rice_length[6:0];
    end else begin
      new_mode = MODE_RAW;
      new_length = RAW_LENGTH[6:0];
    end
  end

  // STAGE REGISTERS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      mode <= MODE_RICE;
      length <= '0;
      plain_bits <= '0;
      rice_parts <= '0;
      part_1_offset <= '0;
      part_2_offset <= '0;
    end else begin
      mode <= new_mode;
      length <= new_length;
      plain_bits <= palette_wins ? {palette_fields, last_index} : pixels;
      rice_parts <= new_parts;
      part_1_offset <= part_lengths[0];
      part_2_offset <= part_lengths[0] + part_lengths[1];
    end
  end

endmodule
