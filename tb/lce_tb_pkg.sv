`timescale 1ns/1ps

package lce_tb_pkg;

  typedef bit [23:0] pixel_t;
  typedef bit [255:0] beat_t;

  // REGISTER MAP
  localparam bit [11:0] ADDR_ID             = 12'h000;
  localparam bit [11:0] ADDR_CTRL           = 12'h004;
  localparam bit [11:0] ADDR_GEOMETRY       = 12'h008;
  localparam bit [11:0] ADDR_STATUS         = 12'h00C;
  localparam bit [11:0] ADDR_FRAME_COUNT    = 12'h010;
  localparam bit [11:0] ADDR_LINE_COUNT     = 12'h014;
  localparam bit [11:0] ADDR_ERROR_COUNT    = 12'h018;
  localparam bit [11:0] ADDR_PALETTE_GROUPS = 12'h01C;
  localparam bit [11:0] ADDR_RICE_GROUPS    = 12'h020;
  localparam bit [11:0] ADDR_RAW_GROUPS     = 12'h024;
  localparam bit [11:0] ADDR_APB_ERROR      = 12'h028;
  localparam int        REGISTERS           = 11;   // word indexes 0 to 10, nothing from 11 to 1023

  localparam bit [31:0] ID_VALUE       = 32'h4C43_4503;
  localparam bit [31:0] GEOMETRY_RESET = 32'h0FFF_01FF;
  localparam bit [31:0] GEOMETRY_MASK  = 32'h0FFF_01FF;

  localparam int MODE_RICE    = 0;
  localparam int MODE_PALETTE = 1;
  localparam int MODE_RAW     = 2;

  localparam int MAX_PIXELS    = 4096;
  localparam int MAX_LANE_BITS = 65536;

  typedef struct packed {
    bit        enable;
    bit [8:0]  line_beats;
    bit [11:0] frame_lines;
  } config_t;

  function automatic config_t config_from_registers(bit [31:0] ctrl, bit [31:0] geometry);
    config_t result;
    result.enable      = ctrl[0];
    result.line_beats  = geometry[8:0];
    result.frame_lines = geometry[27:16];
    return result;
  endfunction

  function automatic bit is_pixel_register(bit [11:0] address);
    bit [11:0] word = {address[11:2], 2'b00};
    return word >= ADDR_STATUS && word <= ADDR_RAW_GROUPS;
  endfunction

  function automatic bit is_register(bit [11:0] address);
    return int'(address[11:2]) < REGISTERS;
  endfunction

  function automatic bit is_read_only(bit [11:0] address);
    return address[11:2] == ADDR_ID[11:2] || is_pixel_register(address);
  endfunction

  function automatic bit is_apb_error(bit [11:0] address);
    return address[11:2] == ADDR_APB_ERROR[11:2];
  endfunction

  // CRC-32
  function automatic bit [31:0] crc32_beat(bit [31:0] crc, beat_t beat);
    for (int i = 0; i < 256; i++) begin
      bit feedback = crc[0] ^ beat[i];
      crc = crc >> 1;
      if (feedback)
        crc = crc ^ 32'hEDB8_8320;
    end
    return crc;
  endfunction

  // PREDICTION AND RESIDUALS
  function automatic bit [7:0] median_edge(bit [7:0] a, bit [7:0] b, bit [7:0] c);
    bit [7:0] low  = (a < b) ? a : b;
    bit [7:0] high = (a < b) ? b : a;
    if (c >= high)
      return low;
    if (c <= low)
      return high;
    return a + b - c;
  endfunction

  function automatic int fold_residual(bit [7:0] x, bit [7:0] p);
    bit [7:0] e = x - p;
    int s = int'(e);
    if (s >= 128)
      s = s - 256;
    return (s >= 0) ? 2 * s : -2 * s - 1;
  endfunction

  function automatic bit [7:0] unfold_residual(int m, bit [7:0] p);
    int s = (m % 2 == 0) ? m / 2 : -(m + 1) / 2;
    return p + 8'(s);
  endfunction

  function automatic int rice_length(int m, int k);
    int q = m >> k;
    return (q < 16) ? q + 1 + k : 24;
  endfunction

  // Shortest Rice parameter for one component of a group, lowest on a tie.
  function automatic int best_parameter(int m0, int m1, int m2, int m3);
    int best = 0;
    int best_length = 1 << 30;
    for (int k = 0; k < 8; k++) begin
      int length = rice_length(m0, k) + rice_length(m1, k) + rice_length(m2, k) + rice_length(m3, k);
      if (length < best_length) begin
        best = k;
        best_length = length;
      end
    end
    return best;
  endfunction

  // LANE STATE
  class lane_state;
    int     k[3];
    pixel_t colour[16];
    bit     used[16];
    int     pointer;

    function new();
      clear();
    endfunction

    function void clear();
      for (int c = 0; c < 3; c++)
        k[c] = 2;
      for (int s = 0; s < 16; s++) begin
        colour[s] = '0;
        used[s] = 0;
      end
      pointer = 0;
    endfunction

    function int find(pixel_t value);
      for (int s = 0; s < 16; s++)
        if (used[s] && colour[s] == value)
          return s;
      return -1;
    endfunction

    // Both the encoder and the decoder call this after every group.
    function void update(int m[12], pixel_t misses[$]);
      for (int c = 0; c < 3; c++)
        k[c] = best_parameter(m[c], m[3 + c], m[6 + c], m[9 + c]);
      foreach (misses[i]) begin
        colour[pointer] = misses[i];
        used[pointer] = 1;
        pointer = (pointer + 1) % 16;
      end
    endfunction
  endclass

  // LINE CONTEXT
  // The line being coded or decoded and the line above it (empty for line 0 of a frame).
  class line_context;
    pixel_t pixels[$];
    pixel_t above[$];

    function void residuals(int g, output int m[12]);
      int above_length = above.size();
      for (int i = 0; i < 4; i++) begin
        int column = 4 * g + i;
        pixel_t x = pixels[column];
        pixel_t a = (column > 0) ? pixels[column - 1] : '0;
        pixel_t b = (column < above_length) ? above[column] : '0;
        pixel_t c = (column > 0 && column < above_length) ? above[column - 1] : '0;
        for (int component = 0; component < 3; component++) begin
          bit [7:0] p = median_edge(a[8*component +: 8], b[8*component +: 8], c[8*component +: 8]);
          m[3 * i + component] = fold_residual(x[8*component +: 8], p);
        end
      end
    endfunction

    function bit [7:0] prediction(int column, int component);
      int     above_length = above.size();
      pixel_t a = (column > 0) ? pixels[column - 1] : '0;
      pixel_t b = (column < above_length) ? above[column] : '0;
      pixel_t c = (column > 0 && column < above_length) ? above[column - 1] : '0;
      return median_edge(a[8*component +: 8], b[8*component +: 8], c[8*component +: 8]);
    endfunction
  endclass

  // PACKET RECORD
  class lce_packet;
    beat_t  beats[$];
    pixel_t pixels[$];
    int     sequence_number;
    int     frame;
    int     line;
    bit     first;
    bit     error;
    int     body_beats;
    int     lane_bits[2];
    int     mode_groups[3];
  endclass

  // ENCODER
  class lce_encoder;
    bit          stream[2][MAX_LANE_BITS];
    int          length[2];
    lane_state   state[2];
    int          mode_groups[3];
    line_context line;

    function new();
      state[0] = new();
      state[1] = new();
      line = new();
    endfunction

    function void put(int lane, bit [95:0] value, int count);
      for (int i = 0; i < count; i++) begin
        stream[lane][length[lane]] = value[i];
        length[lane]++;
      end
    endfunction

    function void put_unary(int lane, int ones);
      for (int i = 0; i < ones; i++)
        put(lane, 96'd1, 1);
    endfunction

    function void code_group(int g);
      int        lane = g % 2;
      lane_state s = state[lane];
      int        m[12];
      int        rice_bits;
      pixel_t    list[$];
      int        slot[$];
      pixel_t    misses[$];
      int        index[4];
      int        hits;
      int        width;
      int        palette_bits;
      int        mode;
      bit [95:0] raw;

      line.residuals(g, m);

      rice_bits = 2;
      for (int j = 0; j < 12; j++)
        rice_bits += rice_length(m[j], s.k[j % 3]);

      hits = 0;
      for (int i = 0; i < 4; i++) begin
        pixel_t value = line.pixels[4 * g + i];
        int found = -1;
        foreach (list[n])
          if (list[n] == value)
            found = n;
        if (found < 0) begin
          int history_slot = s.find(value);
          found = list.size();
          list.push_back(value);
          slot.push_back(history_slot);
          if (history_slot >= 0)
            hits++;
          else
            misses.push_back(value);
        end
        index[i] = found;
        raw[24*i +: 24] = value;
      end
      width = (list.size() == 1) ? 0 : (list.size() == 2) ? 1 : 2;
      palette_bits = 4 + 5 * hits + 25 * (list.size() - hits) + 4 * width;

      if (palette_bits <= rice_bits && palette_bits <= 98)
        mode = MODE_PALETTE;
      else if (rice_bits <= 98)
        mode = MODE_RICE;
      else
        mode = MODE_RAW;
      mode_groups[mode]++;

      put(lane, 96'(mode), 2);
      case (mode)
        MODE_RICE: begin
          for (int j = 0; j < 12; j++) begin
            int k = s.k[j % 3];
            int q = m[j] >> k;
            if (q < 16) begin
              put_unary(lane, q);
              put(lane, 96'd0, 1);
              put(lane, 96'(m[j]), k);
            end else begin
              put_unary(lane, 16);
              put(lane, 96'(m[j]), 8);
            end
          end
        end
        MODE_PALETTE: begin
          put(lane, 96'(list.size() - 1), 2);
          foreach (list[n]) begin
            if (slot[n] >= 0) begin
              put(lane, 96'd1, 1);
              put(lane, 96'(slot[n]), 4);
            end else begin
              put(lane, 96'd0, 1);
              put(lane, 96'(list[n]), 24);
            end
          end
          for (int i = 0; i < 4; i++)
            put(lane, 96'(index[i]), width);
        end
        default:
          put(lane, raw, 96);
      endcase

      s.update(m, misses);
    endfunction

    // Codes one line into both lane substreams.
    function void code_line(pixel_t pixels[$], pixel_t above[$]);
      line.pixels = pixels;
      line.above = above;
      length[0] = 0;
      length[1] = 0;
      state[0].clear();
      state[1].clear();
      for (int mode = 0; mode < 3; mode++)
        mode_groups[mode] = 0;
      for (int g = 0; g < pixels.size() / 4; g++)
        code_group(g);
    endfunction

    function bit [127:0] lane_word(int lane, int word);
      bit [127:0] result = '0;
      for (int i = 0; i < 128; i++)
        if (128 * word + i < length[lane])
          result[i] = stream[lane][128 * word + i];
      return result;
    endfunction

    // Header, body and trailer beats of the line just coded.
    function lce_packet make_packet(int frame, int line_number, bit first, bit error);
      lce_packet packet = new();
      beat_t     header = '0;
      bit [31:0] crc = 32'hFFFF_FFFF;
      int        longest = (length[0] > length[1]) ? length[0] : length[1];

      header[15:0]   = 16'(frame);
      header[31:16]  = 16'(line_number);
      header[47:32]  = 16'(line.pixels.size());
      header[48]     = first;
      header[49]     = error;
      header[63:56]  = 8'hA5;
      header[95:64]  = 32'(length[0]);
      header[127:96] = 32'(length[1]);
      packet.beats.push_back(header);
      crc = crc32_beat(crc, header);

      packet.body_beats = (longest + 127) / 128;
      for (int word = 0; word < packet.body_beats; word++) begin
        beat_t body = {lane_word(1, word), lane_word(0, word)};
        packet.beats.push_back(body);
        crc = crc32_beat(crc, body);
      end
      crc = ~crc;
      packet.beats.push_back(beat_t'(crc));

      packet.pixels = line.pixels;
      packet.frame = frame;
      packet.line = line_number;
      packet.first = first;
      packet.error = error;
      packet.lane_bits[0] = length[0];
      packet.lane_bits[1] = length[1];
      for (int mode = 0; mode < 3; mode++)
        packet.mode_groups[mode] = mode_groups[mode];
      return packet;
    endfunction
  endclass

  // DECODER
  // Takes a packet back to pixels from the previous decoded line alone.
  class lce_decoder;
    line_context line;
    lane_state   state[2];
    bit          stream[2][MAX_LANE_BITS];
    int          length[2];
    int          position[2];
    bit          overrun;

    function new();
      state[0] = new();
      state[1] = new();
      line = new();
    endfunction

    function void forget();
      line.above.delete();
    endfunction

    function bit [95:0] take(int lane, int count);
      bit [95:0] value = '0;
      for (int i = 0; i < count; i++) begin
        if (position[lane] >= length[lane])
          overrun = 1;
        else
          value[i] = stream[lane][position[lane]];
        position[lane]++;
      end
      return value;
    endfunction

    // Leaves the pixels in line.pixels. Returns an empty string when the packet is well formed, else the first fault.
    function string decode(beat_t beats[$]);
      beat_t     header;
      int        pixel_count;
      int        body_beats;
      int        longest;
      bit [31:0] crc = 32'hFFFF_FFFF;

      line.pixels.delete();
      if (beats.size() < 3)
        return $sformatf("packet of %0d beats", beats.size());
      header = beats[0];
      if (header[63:56] != 8'hA5)
        return $sformatf("sync byte %h", header[63:56]);
      if (header[55:50] != 0 || header[255:128] != 0)
        return "reserved header bits set";
      pixel_count = int'(header[47:32]);
      if (pixel_count < 8 || pixel_count > MAX_PIXELS || pixel_count % 8 != 0)
        return $sformatf("pixel count %0d", pixel_count);
      if (header[95:64] > MAX_LANE_BITS || header[127:96] > MAX_LANE_BITS)
        return "lane length out of range";
      length[0] = int'(header[95:64]);
      length[1] = int'(header[127:96]);
      longest = (length[0] > length[1]) ? length[0] : length[1];
      body_beats = (longest + 127) / 128;
      if (beats.size() != body_beats + 2)
        return $sformatf("%0d body beats for lanes of %0d and %0d bits", beats.size() - 2, length[0], length[1]);
      for (int i = 0; i < beats.size() - 1; i++)
        crc = crc32_beat(crc, beats[i]);
      crc = ~crc;
      if (beats[beats.size() - 1] != beat_t'(crc))
        return $sformatf("CRC %h, trailer %h", crc, beats[beats.size() - 1]);

      for (int lane = 0; lane < 2; lane++) begin
        for (int word = 0; word < body_beats; word++)
          for (int i = 0; i < 128; i++) begin
            bit value = beats[1 + word][128 * lane + i];
            if (128 * word + i < length[lane])
              stream[lane][128 * word + i] = value;
            else if (value)
              return $sformatf("lane %0d bit %0d past the end is set", lane, 128 * word + i);
          end
        position[lane] = 0;
        state[lane].clear();
      end
      overrun = 0;

      if (header[48])
        line.above.delete();

      for (int g = 0; g < pixel_count / 4; g++) begin
        string fault = decode_group(g);
        if (fault != "")
          return $sformatf("group %0d: %s", g, fault);
      end
      for (int lane = 0; lane < 2; lane++)
        if (position[lane] != length[lane])
          return $sformatf("lane %0d: %0d bits used of %0d", lane, position[lane], length[lane]);
      line.above = line.pixels;
      return "";
    endfunction

    function string decode_group(int g);
      int        lane = g % 2;
      lane_state s = state[lane];
      int        mode = int'(take(lane, 2));
      int        m[12];
      pixel_t    misses[$];

      case (mode)
        MODE_RICE: begin
          for (int i = 0; i < 4; i++) begin
            int     column = 4 * g + i;
            pixel_t x = '0;
            for (int component = 0; component < 3; component++) begin
              int       k = s.k[component];
              int       q = 0;
              int       value;
              bit [7:0] p = line.prediction(column, component);
              while (q < 16) begin
                if (take(lane, 1) == 0)
                  break;
                q++;
              end
              if (q == 16)
                value = int'(take(lane, 8));
              else
                value = (q << k) | int'(take(lane, k));
              if (value > 255)
                return $sformatf("Rice value %0d", value);
              x[8*component +: 8] = unfold_residual(value, p);
            end
            line.pixels.push_back(x);
          end
        end
        MODE_PALETTE: begin
          int     count = int'(take(lane, 2)) + 1;
          int     width = (count == 1) ? 0 : (count == 2) ? 1 : 2;
          pixel_t list[4];
          for (int n = 0; n < count; n++) begin
            if (take(lane, 1)) begin
              int history_slot = int'(take(lane, 4));
              if (!s.used[history_slot])
                return $sformatf("empty history slot %0d", history_slot);
              list[n] = s.colour[history_slot];
            end else begin
              list[n] = pixel_t'(take(lane, 24));
              misses.push_back(list[n]);
            end
          end
          for (int i = 0; i < 4; i++) begin
            int index = int'(take(lane, width));
            if (index >= count)
              return $sformatf("palette index %0d of %0d colours", index, count);
            line.pixels.push_back(list[index]);
          end
        end
        MODE_RAW: begin
          bit [95:0] raw = take(lane, 96);
          for (int i = 0; i < 4; i++)
            line.pixels.push_back(raw[24*i +: 24]);
        end
        default:
          return "mode 3";
      endcase
      if (overrun)
        return "substream overrun";

      // A group always sends its misses in list order, so recompute them from the pixels.
      if (mode != MODE_PALETTE) begin
        pixel_t seen[$];
        for (int i = 0; i < 4; i++) begin
          pixel_t value = line.pixels[4 * g + i];
          bit known = 0;
          foreach (seen[n])
            if (seen[n] == value)
              known = 1;
          if (!known) begin
            seen.push_back(value);
            if (s.find(value) < 0)
              misses.push_back(value);
          end
        end
      end
      line.residuals(g, m);
      s.update(m, misses);
      return "";
    endfunction
  endclass

  // PIXEL SIDE MODEL
  // Follows accepted beats as the pixel side sees them and builds the expected packet of each line.
  class lce_pixel_model;
    lce_encoder encoder;
    config_t    active;
    bit         seen_start;
    bit         in_line;
    int         beat_index;
    bit         line_error;
    bit         line_first;
    int         line_number;
    int         frame_number;
    bit         frame_seen;
    int         next_sequence;
    int         beat_column;    // beat index in its line of the last coded beat
    int         above_beats;    // beats of the line above it, 0 on the first line
    pixel_t     current[$];
    pixel_t     previous[$];

    int         frame_count;
    int         error_count;
    int         mode_groups[3];
    int         lines_coded;
    int         beats_coded;
    int         beats_discarded;

    function new();
      encoder = new();
      reset();
    endfunction

    function void reset();
      active = '0;
      seen_start = 0;
      in_line = 0;
      beat_index = 0;
      line_error = 0;
      line_first = 0;
      line_number = 0;
      frame_number = 0;
      frame_seen = 0;
      next_sequence = 0;
      beat_column = 0;
      above_beats = 0;
      current.delete();
      previous.delete();
      frame_count = 0;
      error_count = 0;
      for (int mode = 0; mode < 3; mode++)
        mode_groups[mode] = 0;
      lines_coded = 0;
      beats_coded = 0;
      beats_discarded = 0;
    endfunction

    // Sequence number and beat index of the next beat if it is coded.
    function void next_position(output int sequence_number, output int index);
      sequence_number = in_line ? next_sequence - 1 : next_sequence;
      index = in_line ? beat_index : 0;
    endfunction

    // Returns a packet when the beat ends a line, else null. coded tells whether the beat was coded.
    function lce_packet accept(bit [191:0] data, bit sof, bit eol, config_t pending, output bit coded);
      bit        marker_fault = 0;
      bit        last;
      lce_packet packet = null;

      coded = 0;
      if (!in_line && sof) begin
        active = pending;
        seen_start = active.enable;
      end
      if (!seen_start || !active.enable) begin
        beats_discarded++;
        return null;
      end
      coded = 1;
      beats_coded++;

      if (!in_line) begin
        in_line = 1;
        beat_index = 0;
        line_error = 0;
        current.delete();
        if (sof) begin
          frame_number = frame_seen ? frame_number + 1 : 0;
          frame_seen = 1;
          frame_count++;
          line_number = 0;
          line_first = 1;
          previous.delete();
        end else begin
          line_number++;
          line_first = 0;
          if (line_number > int'(active.frame_lines))
            marker_fault = 1;
        end
        next_sequence++;
      end else if (sof) begin
        marker_fault = 1;
      end

      beat_column = beat_index;
      above_beats = previous.size() / 8;
      for (int k = 0; k < 8; k++)
        current.push_back(data[24*k +: 24]);
      last = (beat_index == int'(active.line_beats));
      if (eol != last)
        marker_fault = 1;
      if (marker_fault) begin
        error_count++;
        line_error = 1;
      end
      beat_index++;

      if (eol || last) begin
        encoder.code_line(current, previous);
        packet = encoder.make_packet(frame_number, line_number, line_first, line_error);
        packet.sequence_number = next_sequence - 1;
        for (int mode = 0; mode < 3; mode++)
          mode_groups[mode] += packet.mode_groups[mode];
        lines_coded++;
        previous = current;
        in_line = 0;
      end
      return packet;
    endfunction
  endclass

endpackage
