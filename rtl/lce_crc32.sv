// CRC-32 of a packet's header and body beats, one 256-bit beat a cycle.
module lce_crc32 (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         load,      // a header or body beat enters the output register
  input  logic         first,     // that beat is a header
  input  logic [255:0] data,
  input  logic         advance,   // the beat in the output register is taken
  output logic [31:0]  crc        // final CRC through the beat in the output register
);

  // MATRICES
  // The step over one beat is linear, so it splits into a data term and a
  // state term that are built as XOR trees from constant masks. Data bit 0
  // (bit 0 of byte 0) enters first.
  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  function automatic logic [31:0] shift_zero(input logic [31:0] value);
    return (value >> 1) ^ (value[0] ? POLYNOMIAL : 32'd0);
  endfunction

  // Mask of output bit k in bits 256k+255:256k.
  function automatic logic [32*256-1:0] data_masks();
    logic [32*256-1:0] masks;
    logic [31:0]       column;
    column = POLYNOMIAL;
    for (int index = 255; index >= 0; index--) begin
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        masks[256 * bit_index + index] = column[bit_index];
      end
      column = shift_zero(column);
    end
    return masks;
  endfunction

  function automatic logic [31:0] advance_zero(input logic [31:0] value);
    logic [31:0] result;
    result = value;
    for (int step = 0; step < 256; step++) begin
      result = shift_zero(result);
    end
    return result;
  endfunction

  // Mask of output bit k in bits 32k+31:32k.
  function automatic logic [32*32-1:0] state_masks();
    logic [32*32-1:0] masks;
    logic [31:0]      column;
    for (int index = 0; index < 32; index++) begin
      column = advance_zero(32'd1 << index);
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        masks[32 * bit_index + index] = column[bit_index];
      end
    end
    return masks;
  endfunction

  localparam logic [32*256-1:0] DATA_MASKS = data_masks();
  localparam logic [32*32-1:0]  STATE_MASKS = state_masks();
  localparam logic [31:0]       INITIAL_TERM = advance_zero(32'hFFFFFFFF);

  // DATA TERM
  logic [31:0] data_term;
  logic [31:0] term;
  logic        term_first;

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      data_term[bit_index] = ^(data & DATA_MASKS[256 * bit_index +: 256]);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      term       <= '0;
      term_first <= 1'b0;
    end else if (load) begin
      term       <= data_term;
      term_first <= first;
    end
  end

  // STATE
  logic [31:0] state;
  logic [31:0] state_term;
  logic [31:0] state_next;

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      state_term[bit_index] = ^(state & STATE_MASKS[32 * bit_index +: 32]);
    end
  end

  assign state_next = (term_first ? INITIAL_TERM : state_term) ^ term;
  assign crc = ~state_next;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= '0;
    end else if (advance) begin
      state <= state_next;
    end
  end

endmodule
