// Line merger that reads both lanes' rate buffers and sends header, body and trailer beats.
module lce_merger (
  input  logic         clock,
  input  logic         reset_n,

  // LINE RECORDS
  input  logic         record_valid,
  input  logic [15:0]  record_frame,
  input  logic [15:0]  record_line,
  input  logic [15:0]  record_pixels,
  input  logic         record_first,
  input  logic         record_error,

  // LANE ENDS
  input  logic         lane0_done,
  input  logic [15:0]  lane0_bits,
  input  logic [8:0]   lane0_words,
  input  logic         lane1_done,
  input  logic [15:0]  lane1_bits,
  input  logic [8:0]   lane1_words,

  // PACKER WRITES OF THE NEXT CYCLE
  input  logic         lane0_write_next,
  input  logic         lane0_write_half_next,
  input  logic         lane1_write_next,
  input  logic         lane1_write_half_next,

  // RATE BUFFER READ
  output logic [1:0]   read_request,  // per lane, only for words within the lane
  output logic         read_half,
  output logic [8:0]   read_address,
  input  logic [127:0] lane0_read_data,
  input  logic [127:0] lane1_read_data,

  // READ PROGRESS
  output logic [1:0]   read_sequence,
  output logic [9:0]   read_words,

  // PACKET OUTPUT
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_sop,
  output logic         out_eop,
  output logic         packet_sent
);

  // LINE SLOTS
  // A line's record and both lane ends meet in the slot of its sequence
  // number. The input stage keeps at most three lines ahead of the line being
  // read, so four slots never wrap.
  logic [3:0]       slot_record;
  logic [3:0][15:0] slot_frame;
  logic [3:0][15:0] slot_line;
  logic [3:0][15:0] slot_pixels;
  logic [3:0]       slot_first;
  logic [3:0]       slot_error;
  logic [3:0]       slot_done0;
  logic [3:0][15:0] slot_bits0;
  logic [3:0][8:0]  slot_words0;
  logic [3:0]       slot_done1;
  logic [3:0][15:0] slot_bits1;
  logic [3:0][8:0]  slot_words1;
  logic [1:0]       record_pointer;
  logic [1:0]       lane0_pointer;
  logic [1:0]       lane1_pointer;

  logic [1:0] head;          // line being read
  logic       head_release;  // its last body word is read

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      slot_record    <= '0;
      slot_frame     <= '0;
      slot_line      <= '0;
      slot_pixels    <= '0;
      slot_first     <= '0;
      slot_error     <= '0;
      slot_done0     <= '0;
      slot_bits0     <= '0;
      slot_words0    <= '0;
      slot_done1     <= '0;
      slot_bits1     <= '0;
      slot_words1    <= '0;
      record_pointer <= '0;
      lane0_pointer  <= '0;
      lane1_pointer  <= '0;
    end else begin
      if (head_release) begin
        slot_record[head] <= 1'b0;
        slot_done0[head]  <= 1'b0;
        slot_done1[head]  <= 1'b0;
      end
      if (record_valid) begin
        slot_record[record_pointer] <= 1'b1;
        slot_frame[record_pointer]  <= record_frame;
        slot_line[record_pointer]   <= record_line;
        slot_pixels[record_pointer] <= record_pixels;
        slot_first[record_pointer]  <= record_first;
        slot_error[record_pointer]  <= record_error;
        record_pointer              <= record_pointer + 2'd1;
      end
      if (lane0_done) begin
        slot_done0[lane0_pointer]  <= 1'b1;
        slot_bits0[lane0_pointer]  <= lane0_bits;
        slot_words0[lane0_pointer] <= lane0_words;
        lane0_pointer              <= lane0_pointer + 2'd1;
      end
      if (lane1_done) begin
        slot_done1[lane1_pointer]  <= 1'b1;
        slot_bits1[lane1_pointer]  <= lane1_bits;
        slot_words1[lane1_pointer] <= lane1_words;
        lane1_pointer              <= lane1_pointer + 2'd1;
      end

      assert (!(record_valid && slot_record[record_pointer]));
      assert (!(lane0_done && slot_done0[lane0_pointer]));
      assert (!(lane1_done && slot_done1[lane1_pointer]));
    end
  end

  // READ ISSUE
  // Each cycle issues a header token or one body read of both lanes. A token
  // takes a buffer entry from issue until it leaves for the output register,
  // four cycles at least, so five entries keep one beat a cycle going. A
  // read waits while either packer writes the same half in that cycle.
  localparam int DEPTH = 5;

  logic       reading;        // body reads of the head line are under way
  logic [8:0] read_index;     // body words of the head line read
  logic [8:0] last_index;
  logic [8:0] line_words0;
  logic [8:0] line_words1;
  logic [2:0] reserved;       // tokens in flight and in the buffer
  logic       pop;

  logic       slot_ready;
  logic       room;
  logic       lane0_collision;
  logic       lane1_collision;
  logic       issue_header;
  logic       issue_body;
  logic       body_last;
  logic [8:0] head_words0;
  logic [8:0] head_words1;

  assign head_words0 = slot_words0[head];
  assign head_words1 = slot_words1[head];
  assign slot_ready = slot_record[head] & slot_done0[head] & slot_done1[head];
  assign room = reserved < 3'(DEPTH);
  assign lane0_collision = lane0_write_next & (lane0_write_half_next == head[0]);
  assign lane1_collision = lane1_write_next & (lane1_write_half_next == head[0]);
  assign issue_header = ~reading & slot_ready & room;
  assign issue_body = reading & room & ~lane0_collision & ~lane1_collision;
  assign body_last = read_index == last_index;
  assign head_release = issue_body & body_last;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reading      <= 1'b0;
      read_index   <= '0;
      last_index   <= '0;
      line_words0  <= '0;
      line_words1  <= '0;
      head         <= '0;
      reserved     <= '0;
      read_request <= '0;
      read_half    <= 1'b0;
      read_address <= '0;
    end else begin
      if (issue_header) begin
        reading     <= 1'b1;
        line_words0 <= head_words0;
        line_words1 <= head_words1;
        last_index  <= (head_words0 > head_words1 ? head_words0 : head_words1) - 9'd1;
      end
      if (issue_body) begin
        read_half    <= head[0];
        read_address <= read_index;
        read_index   <= read_index + 9'd1;
      end
      if (head_release) begin
        reading    <= 1'b0;
        read_index <= '0;
        head       <= head + 2'd1;
      end
      read_request <= {issue_body & (read_index < line_words1), issue_body & (read_index < line_words0)};
      reserved     <= reserved + 3'(issue_header | issue_body) - 3'(pop);
    end
  end

  // READ PROGRESS
  // The input stage sees the read progress only once fewer than 13 body words
  // of the line are left. The line two on, which goes to this half, then
  // starts so late that these reads end before its first write, at least 12
  // cycles after its first beat. A write takes the macros ahead of a read, and
  // reads that keep meeting writes fall below the write rate. A 16-beat line
  // has at most 13 words, so lines of W_min never wait for the window.
  localparam int PROGRESS_WINDOW = 13;

  logic [8:0] words_left;     // body words of the head line not yet read
  logic       progress_shown;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      words_left <= '0;
    end else if (issue_header) begin
      words_left <= head_words0 > head_words1 ? head_words0 : head_words1;
    end else if (issue_body) begin
      words_left <= words_left - 9'd1;
    end
  end

  assign progress_shown = words_left < 9'(PROGRESS_WINDOW);
  assign read_sequence = head;
  assign read_words = progress_shown ? {1'b0, read_index} : 10'd0;

  // TOKENS IN FLIGHT
  // Stage 2 meets the read data in the capture registers of the rate buffers.
  logic [2:0]      token_valid;
  logic [2:0]      token_header;
  logic [2:0]      token_last;
  logic [2:0]      token_lane0;   // word lies within lane 0
  logic [2:0]      token_lane1;
  logic [2:0][1:0] token_sequence;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      token_valid    <= '0;
      token_header   <= '0;
      token_last     <= '0;
      token_lane0    <= '0;
      token_lane1    <= '0;
      token_sequence <= '0;
    end else begin
      token_valid    <= {token_valid[1:0], issue_header | issue_body};
      token_header   <= {token_header[1:0], issue_header};
      token_last     <= {token_last[1:0], head_release};
      token_lane0    <= {token_lane0[1:0], read_index < line_words0};
      token_lane1    <= {token_lane1[1:0], read_index < line_words1};
      token_sequence <= {token_sequence[1:0], head};
    end
  end

  // BEAT BUFFER
  // A header token reads its slot on arrival. The slot is not written again
  // by then, because the record four lines on waits for this line to be read.
  logic [1:0]   arrival_sequence;
  logic [127:0] header_fields;
  logic [255:0] body_beat;
  logic [255:0] arrival_beat;

  assign arrival_sequence = token_sequence[2];

  always_comb begin
    header_fields         = '0;
    header_fields[15:0]   = slot_frame[arrival_sequence];
    header_fields[31:16]  = slot_line[arrival_sequence];
    header_fields[47:32]  = slot_pixels[arrival_sequence];
    header_fields[48]     = slot_first[arrival_sequence];
    header_fields[49]     = slot_error[arrival_sequence];
    header_fields[63:56]  = 8'hA5;
    header_fields[79:64]  = slot_bits0[arrival_sequence];
    header_fields[111:96] = slot_bits1[arrival_sequence];
  end

  assign body_beat = {lane1_read_data & {128{token_lane1[2]}}, lane0_read_data & {128{token_lane0[2]}}};
  assign arrival_beat = token_header[2] ? {128'd0, header_fields} : body_beat;

  // One-hot pointers keep out_ready off the entries: a pop only turns the
  // read pointer, and the head is an AND-OR of the entries.
  logic [DEPTH-1:0][255:0] buffer_data;
  logic [DEPTH-1:0]        buffer_header;
  logic [DEPTH-1:0]        buffer_last;
  logic [DEPTH-1:0]        write_select;
  logic [DEPTH-1:0]        read_select;
  logic [2:0]              buffer_count;
  logic                    push;
  logic [255:0]            head_data;
  logic                    head_header;
  logic                    head_last;

  assign push = token_valid[2];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      buffer_data   <= '0;
      buffer_header <= '0;
      buffer_last   <= '0;
      write_select  <= DEPTH'(1);
      read_select   <= DEPTH'(1);
      buffer_count  <= '0;
    end else begin
      if (push) begin
        for (int entry = 0; entry < DEPTH; entry++) begin
          if (write_select[entry]) begin
            buffer_data[entry]   <= arrival_beat;
            buffer_header[entry] <= token_header[2];
            buffer_last[entry]   <= token_last[2];
          end
        end
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      buffer_count <= buffer_count + 3'(push) - 3'(pop);
      assert (!(push && !pop && buffer_count == 3'(DEPTH)));
    end
  end

  always_comb begin
    head_data   = '0;
    head_header = 1'b0;
    head_last   = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_data   = head_data | (buffer_data[entry] & {256{read_select[entry]}});
      head_header = head_header | (buffer_header[entry] & read_select[entry]);
      head_last   = head_last | (buffer_last[entry] & read_select[entry]);
    end
  end

  // OUTPUT REGISTER
  // The trailer follows a packet's last body beat without a buffer entry.
  logic         load;
  logic         buffer_available;
  logic         trailer_turn;
  logic [31:0]  crc;

  assign load = ~out_valid | out_ready;
  assign buffer_available = buffer_count != 3'd0;
  assign pop = load & ~trailer_turn & buffer_available;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      out_valid    <= 1'b0;
      out_data     <= '0;
      out_sop      <= 1'b0;
      out_eop      <= 1'b0;
      trailer_turn <= 1'b0;
      packet_sent  <= 1'b0;
    end else begin
      if (load) begin
        out_valid    <= trailer_turn | buffer_available;
        out_data     <= trailer_turn ? {224'd0, crc} : head_data;
        out_sop      <= pop & head_header;
        out_eop      <= trailer_turn;
        trailer_turn <= pop & head_last;
      end
      packet_sent <= out_valid & out_ready & out_eop;
    end
  end

  lce_crc32 u_crc (
    .clock   (clock),
    .reset_n (reset_n),
    .load    (pop),
    .first   (head_header),
    .data    (head_data),
    .advance (out_valid & out_ready & ~out_eop),
    .crc     (crc)
  );

endmodule
