// Input stage that checks markers, tracks lines and frames and forms groups with their neighbours.
module lce_input #(
  parameter int NUM_ENGINES = 2
) (
  input  logic                        clock,
  input  logic                        reset_n,
  input  logic                        scan_enable,

  input  logic [191:0]                in_data,
  input  logic                        in_valid,
  output logic                        in_ready,
  input  logic                        in_sof,
  input  logic                        in_eol,

  input  logic                        config_commit,
  input  logic                        config_enable,
  input  logic [8:0]                  config_line_beats,
  input  logic [11:0]                 config_frame_lines,
  output logic                        configured,

  input  logic [1:0]                  read_sequence,
  input  logic [9:0]                  read_words,
  input  logic                        packet_sent,
  output logic                        record_valid,
  output logic [15:0]                 record_frame,
  output logic [15:0]                 record_line,
  output logic [15:0]                 record_pixels,
  output logic                        record_first,
  output logic                        record_error,

  output logic                        store_request,
  output logic                        store_read,        // the line above is read for this beat
  output logic                        store_write_bank,
  output logic [8:0]                  store_address,
  output logic [191:0]                store_data,
  input  logic [191:0]                above_data,

  output logic [NUM_ENGINES-1:0]      group_valid,
  output logic [NUM_ENGINES-1:0]      group_lane,
  output logic [NUM_ENGINES-1:0]      group_first,
  output logic [NUM_ENGINES-1:0]      group_last,
  output logic [NUM_ENGINES*96-1:0]   group_pixels,
  output logic [NUM_ENGINES*96-1:0]   group_above,
  output logic [NUM_ENGINES*24-1:0]   group_above_left,
  output logic [NUM_ENGINES*24-1:0]   group_left,
  input  logic [NUM_ENGINES-1:0]      code_valid,
  input  logic [NUM_ENGINES*2-1:0]    code_mode,

  output logic [193:0]                statistics
);

  // CONFIGURATION
  logic       pending_enable;
  logic [8:0] pending_line_beats;
  logic [11:0] pending_frame_lines;
  logic [8:0] active_line_beats;
  logic [11:0] active_frame_lines;

  // ACCEPTANCE
  // Everything that decides the position of the next beat is worked out in
  // the cycle that accepts a beat, so that in_ready can look one beat ahead.
  // in_sof, in_eol and in_valid arrive late and only steer the last selects.
  logic [8:0] column;          // index of the next beat in its line
  logic [1:0] line_sequence;   // sequence number of the current line, modulo 4
  logic       synced;          // coding since an in_sof beat, so the active set is enabled
  logic       accept;
  logic       line_start;
  logic       frame_start;
  logic       coded;
  logic       width_end;
  logic       line_end;
  logic       active_width_end;
  logic       pending_single_beat;

  assign accept = in_valid & in_ready;
  assign line_start = column == 9'd0;
  assign active_width_end = column == active_line_beats;
  assign pending_single_beat = pending_line_beats == 9'd0;

  assign frame_start = in_sof & line_start;
  assign coded = frame_start ? pending_enable : synced;
  assign width_end = frame_start ? pending_single_beat : active_width_end;
  assign line_end = in_eol | width_end;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      column <= '0;
      line_sequence <= '0;
      synced <= 1'b0;
    end else if (accept) begin
      column <= coded && !line_end ? column + 9'd1 : 9'd0;
      line_sequence <= coded && line_end ? line_sequence + 2'd1 : line_sequence;
      synced <= coded;
    end
  end

  // The first set after reset is made active at once, later sets wait for a
  // frame start. A set that lands with an in_sof beat waits for the next one.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      configured <= 1'b0;
      pending_enable <= 1'b0;
      pending_line_beats <= '0;
      pending_frame_lines <= '0;
      active_line_beats <= '0;
      active_frame_lines <= '0;
    end else begin
      if (config_commit) begin
        configured <= 1'b1;
        pending_enable <= config_enable;
        pending_line_beats <= config_line_beats;
        pending_frame_lines <= config_frame_lines;
      end
      if (config_commit && !configured) begin
        active_line_beats <= config_line_beats;
        active_frame_lines <= config_frame_lines;
      end else if (accept && frame_start) begin
        active_line_beats <= pending_line_beats;
        active_frame_lines <= pending_frame_lines;
      end
    end
  end

  // READY
  // Beat j of line L may enter when the merger has finished line L-2 or has
  // read more than j of its words with fewer than 13 left. The merger shows
  // read_words as 0 until then. The three candidates for the next beat's
  // position are compared ahead and the port picks one.
  logic [1:0] sequence_back_one;
  logic [1:0] sequence_back_two;
  logic       room_stay;
  logic       room_continue;
  logic       room_next_line;
  logic       pending_enable_next;
  logic       configured_next;
  logic       ready_next;

  assign sequence_back_one = line_sequence - 2'd1;
  assign sequence_back_two = line_sequence - 2'd2;

  assign room_stay = read_sequence == line_sequence
                  || read_sequence == sequence_back_one
                  || (read_sequence == sequence_back_two && read_words > {1'b0, column});
  assign room_continue = read_sequence == line_sequence
                      || read_sequence == sequence_back_one
                      || (read_sequence == sequence_back_two && read_words > {1'b0, column} + 10'd1);
  assign room_next_line = read_sequence == line_sequence + 2'd1
                       || read_sequence == line_sequence
                       || (read_sequence == sequence_back_one && read_words != 10'd0);

  assign pending_enable_next = config_commit ? config_enable : pending_enable;
  assign configured_next = configured | config_commit;

  // A beat that is sure to be discarded needs no room
  always_comb begin
    if (!accept) begin
      ready_next = room_stay || (!synced && !pending_enable_next);
    end else if (NUM_ENGINES == 1) begin
      ready_next = 1'b0;
    end else if (!coded) begin
      ready_next = room_stay || !pending_enable_next;
    end else if (line_end) begin
      ready_next = room_next_line;
    end else begin
      ready_next = room_continue;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= configured_next && ready_next;
    end
  end

  // BEAT REGISTER
  logic         beat_clock;
  logic         beat_valid;
  logic         beat_discarded;
  logic [191:0] beat_data;
  logic [8:0]   beat_column;
  logic         beat_bank;
  logic         beat_sof;
  logic         beat_eol;
  logic         beat_line_start;
  logic         beat_width_end;
  logic         beat_frame_start;
  logic         beat_line_end;

  lce_clock_gate u_beat_gate (
    .clock       (clock),
    .enable      (accept),
    .test_enable (scan_enable),
    .gated_clock (beat_clock)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      beat_discarded <= 1'b0;
    end else begin
      beat_valid <= accept & coded;
      beat_discarded <= accept & ~coded;
    end
  end

  always_ff @(posedge beat_clock or negedge reset_n) begin
    if (!reset_n) begin
      beat_data <= '0;
      beat_column <= '0;
      beat_bank <= 1'b0;
      beat_sof <= 1'b0;
      beat_eol <= 1'b0;
      beat_line_start <= 1'b0;
      beat_width_end <= 1'b0;
    end else begin
      beat_data <= in_data;
      beat_column <= column;
      beat_bank <= line_sequence[0];
      beat_sof <= in_sof;
      beat_eol <= in_eol;
      beat_line_start <= line_start;
      beat_width_end <= width_end;
    end
  end

  assign beat_frame_start = beat_sof & beat_line_start;
  assign beat_line_end = beat_eol | beat_width_end;

  // Line n is written to bank n mod 2 while line n-1 is read from the other
  // bank at the same address, so a bank never sees a read and a write together.
  assign store_request = beat_valid;
  assign store_read = above_valid;
  assign store_write_bank = beat_bank;
  assign store_address = beat_column;
  assign store_data = beat_data;

  // LINE AND FRAME TRACKING
  logic [15:0] line_number;    // number of the current line in its frame
  logic        line_first;     // the current line is line 0 of its frame
  logic        line_error;     // a marker error so far in the current line
  logic        frame_full;     // the frame holds all of its lines
  logic [9:0]  above_beats;    // beats in the line above
  logic        in_frame;
  logic [31:0] frame_count;
  logic [31:0] error_count;
  logic        error_seen;     // the previous beat had a marker error
  logic [15:0] this_line;
  logic        this_first;
  logic        this_error;
  logic        beat_error;
  logic        frame_done;
  logic        above_valid;
  logic [15:0] this_frame;

  assign this_line = !beat_line_start ? line_number
                   : beat_frame_start ? 16'd0
                   : line_number + 16'd1;
  assign this_first = beat_line_start ? beat_frame_start : line_first;

  assign beat_error = (beat_sof && !beat_line_start)
                   || (beat_eol != beat_width_end)
                   || (beat_line_start && !beat_sof && frame_full);
  assign this_error = (line_error && !beat_line_start) || beat_error;

  assign frame_done = (frame_full && !beat_frame_start)
                   || this_line == {4'd0, active_frame_lines};

  // The line above is looked up in the cycle that accepts a beat, against the
  // line state that the beat before it leaves, so the half-cycle path into the
  // line store's falling-edge registers carries no compare.
  logic       first_next;
  logic [9:0] above_beats_next;
  logic       beat_above_valid;

  assign first_next = line_start ? frame_start
                    : beat_valid ? this_first
                    : line_first;
  assign above_beats_next = beat_valid && beat_line_end ? {1'b0, beat_column} + 10'd1 : above_beats;

  always_ff @(posedge beat_clock or negedge reset_n) begin
    if (!reset_n) begin
      beat_above_valid <= 1'b0;
    end else begin
      beat_above_valid <= !first_next && {1'b0, column} < above_beats_next;
    end
  end

  assign above_valid = beat_above_valid;

  // frame_count already counts the current frame, except on its first beat
  assign this_frame = beat_frame_start ? frame_count[15:0] : frame_count[15:0] - 16'd1;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      line_number <= '0;
      line_first <= 1'b0;
      line_error <= 1'b0;
      frame_full <= 1'b0;
      above_beats <= '0;
      in_frame <= 1'b0;
      frame_count <= '0;
    end else if (beat_valid) begin
      line_number <= this_line;
      line_first <= this_first;
      line_error <= this_error;
      if (beat_line_end) begin
        frame_full <= frame_done;
        above_beats <= {1'b0, beat_column} + 10'd1;
        in_frame <= !frame_done;
      end else begin
        frame_full <= frame_full && !beat_frame_start;
        in_frame <= 1'b1;
      end
      frame_count <= frame_count + {31'd0, beat_frame_start};
    end else if (beat_discarded) begin
      in_frame <= 1'b0;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      error_seen <= 1'b0;
      error_count <= '0;
    end else begin
      error_seen <= beat_valid & beat_error;
      error_count <= error_count + {31'd0, error_seen};
    end
  end

  // LINE RECORD
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      record_valid <= 1'b0;
      record_frame <= '0;
      record_line <= '0;
      record_pixels <= '0;
      record_first <= 1'b0;
      record_error <= 1'b0;
    end else begin
      record_valid <= beat_valid & beat_line_end;
      record_frame <= this_frame;
      record_line <= this_line;
      record_pixels <= {3'd0, {1'b0, beat_column} + 10'd1, 3'd0};
      record_first <= this_first;
      record_error <= this_error;
    end
  end

  // WAIT FOR THE LINE ABOVE
  // Read data arrives two cycles after the request, so the beat is held for
  // two stages. Nothing is read ahead of the beat that needs it.
  logic         stage1_clock;
  logic         stage1_valid;
  logic [191:0] stage1_data;
  logic         stage1_first;
  logic         stage1_last;
  logic         stage1_above_valid;
  logic         stage2_clock;
  logic         stage2_valid;
  logic [191:0] stage2_data;
  logic         stage2_first;
  logic         stage2_last;
  logic         stage2_above_valid;

  lce_clock_gate u_stage1_gate (
    .clock       (clock),
    .enable      (beat_valid),
    .test_enable (scan_enable),
    .gated_clock (stage1_clock)
  );

  lce_clock_gate u_stage2_gate (
    .clock       (clock),
    .enable      (stage1_valid),
    .test_enable (scan_enable),
    .gated_clock (stage2_clock)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= beat_valid;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge stage1_clock or negedge reset_n) begin
    if (!reset_n) begin
      stage1_data <= '0;
      stage1_first <= 1'b0;
      stage1_last <= 1'b0;
      stage1_above_valid <= 1'b0;
    end else begin
      stage1_data <= beat_data;
      stage1_first <= beat_line_start;
      stage1_last <= beat_line_end;
      stage1_above_valid <= above_valid;
    end
  end

  always_ff @(posedge stage2_clock or negedge reset_n) begin
    if (!reset_n) begin
      stage2_data <= '0;
      stage2_first <= 1'b0;
      stage2_last <= 1'b0;
      stage2_above_valid <= 1'b0;
    end else begin
      stage2_data <= stage1_data;
      stage2_first <= stage1_first;
      stage2_last <= stage1_last;
      stage2_above_valid <= stage1_above_valid;
    end
  end

  // NEIGHBOURS
  // Neighbours outside the frame are zero: left and above-left in column 0,
  // above and above-left in line 0 and at or past the end of the line above.
  // Pixel 0 takes pixel 7 of the previous beat and of the previous read from
  // the lane 1 group register, which still holds the previous beat.
  logic [191:0] above_masked;
  logic [95:0]  lane0_pixels;
  logic [95:0]  lane0_above;
  logic [23:0]  lane0_above_left;
  logic [23:0]  lane0_left;
  logic [95:0]  lane1_pixels;
  logic [95:0]  lane1_above;
  logic [23:0]  lane1_above_left;
  logic [23:0]  lane1_left;
  logic         lane1_first;
  logic         lane1_last;
  logic         lane1_clock;

  assign above_masked = stage2_above_valid ? above_data : 192'd0;

  assign lane0_pixels = stage2_data[95:0];
  assign lane0_above = above_masked[95:0];
  assign lane0_left = stage2_first ? 24'd0 : lane1_pixels[95:72];
  assign lane0_above_left = stage2_above_valid && !stage2_first ? lane1_above[95:72] : 24'd0;

  lce_clock_gate u_lane1_gate (
    .clock       (clock),
    .enable      (stage2_valid),
    .test_enable (scan_enable),
    .gated_clock (lane1_clock)
  );

  always_ff @(posedge lane1_clock or negedge reset_n) begin
    if (!reset_n) begin
      lane1_pixels <= '0;
      lane1_above <= '0;
      lane1_above_left <= '0;
      lane1_left <= '0;
      lane1_first <= 1'b0;
      lane1_last <= 1'b0;
    end else begin
      lane1_pixels <= stage2_data[191:96];
      lane1_above <= above_masked[191:96];
      lane1_above_left <= above_masked[95:72];
      lane1_left <= stage2_data[95:72];
      lane1_first <= stage2_first;
      lane1_last <= stage2_last;
    end
  end

  // GROUP OUTPUTS
  if (NUM_ENGINES == 2) begin : g_two_engines
    // Engine 0 codes lane 0 and engine 1 lane 1, both in the same cycle
    logic        lane0_clock;
    logic        groups_valid;
    logic [95:0] engine0_pixels;
    logic [95:0] engine0_above;
    logic [23:0] engine0_above_left;
    logic [23:0] engine0_left;

    lce_clock_gate u_lane0_gate (
      .clock       (clock),
      .enable      (stage2_valid),
      .test_enable (scan_enable),
      .gated_clock (lane0_clock)
    );

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        groups_valid <= 1'b0;
      end else begin
        groups_valid <= stage2_valid;
      end
    end

    always_ff @(posedge lane0_clock or negedge reset_n) begin
      if (!reset_n) begin
        engine0_pixels <= '0;
        engine0_above <= '0;
        engine0_above_left <= '0;
        engine0_left <= '0;
      end else begin
        engine0_pixels <= lane0_pixels;
        engine0_above <= lane0_above;
        engine0_above_left <= lane0_above_left;
        engine0_left <= lane0_left;
      end
    end

    assign group_valid = {2{groups_valid}};
    assign group_lane = 2'b10;
    assign group_first = {2{lane1_first}};
    assign group_last = {2{lane1_last}};
    assign group_pixels = {lane1_pixels, engine0_pixels};
    assign group_above = {lane1_above, engine0_above};
    assign group_above_left = {lane1_above_left, engine0_above_left};
    assign group_left = {lane1_left, engine0_left};
  end else begin : g_one_engine
    // The engine takes lane 0 in the cycle after stage 2 and lane 1 in the
    // cycle after that, which the one-beat-in-two input rate leaves free.
    logic        output_clock;
    logic        output_valid;
    logic        output_lane;
    logic        lane1_waiting;
    logic        output_first;
    logic        output_last;
    logic [95:0] output_pixels;
    logic [95:0] output_above;
    logic [23:0] output_above_left;
    logic [23:0] output_left;

    lce_clock_gate u_output_gate (
      .clock       (clock),
      .enable      (stage2_valid | lane1_waiting),
      .test_enable (scan_enable),
      .gated_clock (output_clock)
    );

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        output_valid <= 1'b0;
        lane1_waiting <= 1'b0;
      end else begin
        output_valid <= stage2_valid | lane1_waiting;
        lane1_waiting <= stage2_valid;
      end
    end

    always_ff @(posedge output_clock or negedge reset_n) begin
      if (!reset_n) begin
        output_lane <= 1'b0;
        output_first <= 1'b0;
        output_last <= 1'b0;
        output_pixels <= '0;
        output_above <= '0;
        output_above_left <= '0;
        output_left <= '0;
      end else if (stage2_valid) begin
        output_lane <= 1'b0;
        output_first <= stage2_first;
        output_last <= stage2_last;
        output_pixels <= lane0_pixels;
        output_above <= lane0_above;
        output_above_left <= lane0_above_left;
        output_left <= lane0_left;
      end else begin
        output_lane <= 1'b1;
        output_first <= lane1_first;
        output_last <= lane1_last;
        output_pixels <= lane1_pixels;
        output_above <= lane1_above;
        output_above_left <= lane1_above_left;
        output_left <= lane1_left;
      end
    end

    assign group_valid = output_valid;
    assign group_lane = output_lane;
    assign group_first = output_first;
    assign group_last = output_last;
    assign group_pixels = output_pixels;
    assign group_above = output_above;
    assign group_above_left = output_above_left;
    assign group_left = output_left;
  end

  // STATISTICS
  logic [NUM_ENGINES-1:0]   mode_valid;
  logic [NUM_ENGINES*2-1:0] mode_code;
  logic [31:0]              line_count;
  logic [31:0]              palette_count;
  logic [31:0]              rice_count;
  logic [31:0]              raw_count;
  logic [1:0]               palette_step;
  logic [1:0]               rice_step;
  logic [1:0]               raw_step;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      mode_valid <= '0;
      mode_code <= '0;
    end else begin
      mode_valid <= code_valid;
      mode_code <= code_mode;
    end
  end

  always_comb begin
    palette_step = 2'd0;
    rice_step = 2'd0;
    raw_step = 2'd0;
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      if (mode_valid[engine]) begin
        palette_step = palette_step + {1'b0, mode_code[engine*2 +: 2] == 2'd1};
        rice_step = rice_step + {1'b0, mode_code[engine*2 +: 2] == 2'd0};
        raw_step = raw_step + {1'b0, mode_code[engine*2 +: 2] == 2'd2};
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      line_count <= '0;
      palette_count <= '0;
      rice_count <= '0;
      raw_count <= '0;
    end else begin
      line_count <= line_count + {31'd0, packet_sent};
      palette_count <= palette_count + {30'd0, palette_step};
      rice_count <= rice_count + {30'd0, rice_step};
      raw_count <= raw_count + {30'd0, raw_step};
    end
  end

  assign statistics = {raw_count, rice_count, palette_count, error_count,
                       line_count, frame_count, in_frame, configured};

endmodule
