// Last merge of the Rice parts and the group code of the chosen mode.
module lce_code_merge (
    input  logic         clock,
    input  logic         reset_n,
    input  logic [1:0]   mode,
    input  logic [6:0]   length,
    input  logic [97:2]  plain_bits,
    input  logic [287:0] rice_parts,
    input  logic [6:0]   part_1_offset,
    input  logic [6:0]   part_2_offset,
    output logic [97:0]  code_bits,
    output logic [6:0]   code_length,
    output logic [1:0]   code_mode
);

  localparam logic [1:0] MODE_RICE = 2'd0;

  // RICE PAYLOAD
  logic [95:0] payload;

  assign payload = rice_parts[95:0] | (rice_parts[191:96] << part_1_offset) | (rice_parts[287:192] << part_2_offset);

  // OUTPUT REGISTERS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      code_bits <= '0;
      code_length <= '0;
    end else begin
      code_bits <= (mode == MODE_RICE) ? {payload, MODE_RICE} : {plain_bits, mode};
      code_length <= length;
    end
  end

  // The mode is the first field of the code.
  assign code_mode = code_bits[1:0];

endmodule
