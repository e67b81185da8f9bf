// Bit packer that gathers one lane's group codes into 128-bit rate buffer words.
module lce_packer (
  input  logic         clock,
  input  logic         reset_n,

  // CODE INPUT
  input  logic         code_valid,
  input  logic         code_last,
  input  logic [97:0]  code_bits,
  input  logic [6:0]   code_length,

  // RATE BUFFER WRITE
  output logic         write_enable,
  output logic         write_half,
  output logic [8:0]   write_address,
  output logic [127:0] write_data,
  output logic         write_enable_next,   // write_enable of the next cycle
  output logic         write_half_next,     // write_half of the next cycle

  // LINE END
  output logic         line_done,
  output logic [15:0]  line_bits,
  output logic [8:0]   line_words
);

  // ALIGN
  // fill counts the bits of the open word ahead of this code. Bits of
  // code_bits at and above code_length are cleared before the shift.
  logic [6:0]   fill;
  logic [7:0]   fill_sum;
  logic [97:0]  length_mask;
  logic [224:0] aligned;

  assign fill_sum = {1'b0, fill} + {1'b0, code_length};

  always_comb begin
    for (int index = 0; index < 98; index++) begin
      length_mask[index] = index < code_length;
    end
  end

  assign aligned = {127'd0, code_bits & length_mask} << fill;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fill <= '0;
    end else if (code_valid) begin
      fill <= code_last ? 7'd0 : fill_sum[6:0];
    end
  end

  // ALIGNED STAGE
  logic         stage_valid;
  logic         stage_last;
  logic         stage_complete;   // the code fills the open word
  logic [6:0]   stage_end_fill;   // bits of the open word after the code
  logic [224:0] stage_bits;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid    <= 1'b0;
      stage_last     <= 1'b0;
      stage_complete <= 1'b0;
      stage_end_fill <= '0;
      stage_bits     <= '0;
    end else begin
      stage_valid    <= code_valid;
      stage_last     <= code_last;
      stage_complete <= fill_sum[7];
      stage_end_fill <= fill_sum[6:0];
      stage_bits     <= aligned;
    end
  end

  // WORD ASSEMBLY
  // The open word of the line sits in residual. When a line ends with a full
  // word and a partial one, the partial word waits in residual (held_valid)
  // and goes out in the next cycle, in which the next line's first code
  // cannot fill a word.
  logic [126:0] residual;
  logic         held_valid;       // residual holds a finished line's last word
  logic         held_half;
  logic [8:0]   held_address;
  logic [6:0]   held_fill;
  logic         line_half;
  logic [8:0]   line_address;     // full words of the open line

  logic [224:0] window;
  logic         complete;
  logic         closing;
  logic         closing_partial;
  logic [8:0]   address_after;

  assign window = {98'd0, held_valid ? 127'd0 : residual} | stage_bits;
  assign complete = stage_valid & stage_complete;
  assign closing = stage_valid & stage_last;
  assign closing_partial = closing & (stage_end_fill != 7'd0);
  assign address_after = line_address + 9'd1;

  logic         write_enable_d;
  logic         write_half_d;
  logic [8:0]   write_address_d;
  logic [127:0] write_data_d;
  logic         line_done_d;
  logic [15:0]  line_bits_d;
  logic [8:0]   line_words_d;
  logic [126:0] residual_d;
  logic         held_valid_d;
  logic         held_half_d;
  logic [8:0]   held_address_d;
  logic [6:0]   held_fill_d;
  logic         line_half_d;
  logic [8:0]   line_address_d;

  always_comb begin
    write_enable_d  = 1'b0;
    write_half_d    = line_half;
    write_address_d = line_address;
    write_data_d    = window[127:0];
    line_done_d     = 1'b0;
    line_bits_d     = {line_address, stage_end_fill};
    line_words_d    = address_after;
    residual_d      = residual;
    held_valid_d    = 1'b0;
    held_half_d     = held_half;
    held_address_d  = held_address;
    held_fill_d     = held_fill;
    line_half_d     = line_half;
    line_address_d  = line_address;

    if (held_valid) begin
      // last word of the previous line, then at most a first code
      write_enable_d  = 1'b1;
      write_half_d    = held_half;
      write_address_d = held_address;
      write_data_d    = {1'b0, residual};
      line_done_d     = 1'b1;
      line_bits_d     = {held_address, held_fill};
      line_words_d    = held_address + 9'd1;
      residual_d      = stage_valid ? window[126:0] : 127'd0;
      if (closing) begin
        held_valid_d   = 1'b1;
        held_half_d    = line_half;
        held_address_d = line_address;
        held_fill_d    = stage_end_fill;
        line_half_d    = ~line_half;
      end
    end else if (complete) begin
      write_enable_d = 1'b1;
      residual_d     = {30'd0, window[224:128]};
      line_address_d = address_after;
      if (closing) begin
        line_half_d    = ~line_half;
        line_address_d = '0;
        if (closing_partial) begin
          held_valid_d   = 1'b1;
          held_half_d    = line_half;
          held_address_d = address_after;
          held_fill_d    = stage_end_fill;
        end else begin
          line_done_d = 1'b1;
          line_bits_d = {address_after, 7'd0};
        end
      end
    end else if (closing) begin
      write_enable_d = 1'b1;
      line_done_d    = 1'b1;
      residual_d     = '0;
      line_half_d    = ~line_half;
      line_address_d = '0;
    end else if (stage_valid) begin
      residual_d = window[126:0];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      residual     <= '0;
      held_valid   <= 1'b0;
      held_half    <= 1'b0;
      held_address <= '0;
      held_fill    <= '0;
      line_half    <= 1'b0;
      line_address <= '0;
    end else begin
      residual     <= residual_d;
      held_valid   <= held_valid_d;
      held_half    <= held_half_d;
      held_address <= held_address_d;
      held_fill    <= held_fill_d;
      line_half    <= line_half_d;
      line_address <= line_address_d;

      // The first code of a line never fills a word, so a held word never
      // meets a full one.
      assert (!(held_valid && complete));
    end
  end

  // OUTPUT REGISTERS
  // The next-cycle write flags let the merger keep its reads off the half
  // that is written.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_enable      <= 1'b0;
      write_half        <= 1'b0;
      write_address     <= '0;
      write_data        <= '0;
      write_enable_next <= 1'b0;
      write_half_next   <= 1'b0;
      line_done         <= 1'b0;
      line_bits         <= '0;
      line_words        <= '0;
    end else begin
      write_enable      <= write_enable_d;
      write_half        <= write_half_d;
      write_address     <= write_address_d;
      write_data        <= write_data_d;
      write_enable_next <= held_valid_d | (code_valid & (fill_sum[7] | code_last));
      write_half_next   <= held_valid_d ? held_half_d : line_half_d;
      line_done         <= line_done_d;
      line_bits         <= line_bits_d;
      line_words        <= line_words_d;
    end
  end

endmodule
