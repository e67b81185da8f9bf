// Lossless palette and DPCM line encoder.
module lce_top #(
  parameter int NUM_ENGINES = 2
) (
  // Each raw reset is also sampled as data by the other clock's synchronizer
  /* verilator lint_off SYNCASYNCNET */
  input  logic         pix_clk,
  input  logic         pix_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic [191:0] in_data,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_sof,
  input  logic         in_eol,

  output logic [255:0] out_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_sop,
  output logic         out_eop,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,       // chains are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  assign scan_out = '0;

  // RESETS
  logic pix_reset_n;
  logic apb_reset_n;

  lce_reset_sync u_reset_sync_pix (
    .clock        (pix_clk),
    .reset_n      (pix_rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (pix_reset_n)
  );

  lce_reset_sync u_reset_sync_apb (
    .clock        (apb_clk),
    .reset_n      (apb_rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (apb_reset_n)
  );

  // REGISTERS
  logic         register_send;
  logic         register_enable;
  logic [8:0]   register_line_beats;
  logic [11:0]  register_frame_lines;
  logic [193:0] statistics_copy;
  logic         pixel_in_reset;

  lce_apb_regs u_apb_regs (
    .clock                (apb_clk),
    .reset_n              (apb_reset_n),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .register_send        (register_send),
    .register_enable      (register_enable),
    .register_line_beats  (register_line_beats),
    .register_frame_lines (register_frame_lines),
    .statistics_copy      (statistics_copy),
    .pixel_in_reset       (pixel_in_reset)
  );

  // CROSSING
  logic         configured;
  logic         config_commit;
  logic         config_enable;
  logic [8:0]   config_line_beats;
  logic [11:0]  config_frame_lines;
  logic [193:0] statistics;

  lce_cdc_bridge u_bridge (
    .pix_clock            (pix_clk),
    .apb_clock            (apb_clk),
    .pix_rst_n            (pix_rst_n),
    .apb_rst_n            (apb_rst_n),
    .test_mode            (test_mode),
    .pix_reset_n          (pix_reset_n),
    .apb_reset_n          (apb_reset_n),
    .register_send        (register_send),
    .register_enable      (register_enable),
    .register_line_beats  (register_line_beats),
    .register_frame_lines (register_frame_lines),
    .statistics_copy      (statistics_copy),
    .pixel_in_reset       (pixel_in_reset),
    .configured           (configured),
    .config_commit        (config_commit),
    .config_enable        (config_enable),
    .config_line_beats    (config_line_beats),
    .config_frame_lines   (config_frame_lines),
    .statistics           (statistics)
  );

  // INPUT STAGE
  logic [1:0]                  read_sequence;
  logic [9:0]                  read_words;
  logic                        packet_sent;
  logic                        record_valid;
  logic [15:0]                 record_frame;
  logic [15:0]                 record_line;
  logic [15:0]                 record_pixels;
  logic                        record_first;
  logic                        record_error;
  logic                        store_request;
  logic                        store_read;
  logic                        store_write_bank;
  logic [8:0]                  store_address;
  logic [191:0]                store_data;
  logic [191:0]                above_data;
  logic [NUM_ENGINES-1:0]      group_valid;
  logic [NUM_ENGINES-1:0]      group_lane;
  logic [NUM_ENGINES-1:0]      group_first;
  logic [NUM_ENGINES-1:0]      group_last;
  logic [NUM_ENGINES*96-1:0]   group_pixels;
  logic [NUM_ENGINES*96-1:0]   group_above;
  logic [NUM_ENGINES*24-1:0]   group_above_left;
  logic [NUM_ENGINES*24-1:0]   group_left;
  logic [NUM_ENGINES-1:0]      code_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_ENGINES-1:0]      code_lane;     // steers codes only with one engine
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NUM_ENGINES-1:0]      code_last;
  logic [NUM_ENGINES*98-1:0]   code_bits;
  logic [NUM_ENGINES*7-1:0]    code_length;
  logic [NUM_ENGINES*2-1:0]    code_mode;

  lce_input #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_input (
    .clock              (pix_clk),
    .reset_n            (pix_reset_n),
    .scan_enable        (scan_en),
    .in_data            (in_data),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .in_sof             (in_sof),
    .in_eol             (in_eol),
    .config_commit      (config_commit),
    .config_enable      (config_enable),
    .config_line_beats  (config_line_beats),
    .config_frame_lines (config_frame_lines),
    .configured         (configured),
    .read_sequence      (read_sequence),
    .read_words         (read_words),
    .packet_sent        (packet_sent),
    .record_valid       (record_valid),
    .record_frame       (record_frame),
    .record_line        (record_line),
    .record_pixels      (record_pixels),
    .record_first       (record_first),
    .record_error       (record_error),
    .store_request      (store_request),
    .store_read         (store_read),
    .store_write_bank   (store_write_bank),
    .store_address      (store_address),
    .store_data         (store_data),
    .above_data         (above_data),
    .group_valid        (group_valid),
    .group_lane         (group_lane),
    .group_first        (group_first),
    .group_last         (group_last),
    .group_pixels       (group_pixels),
    .group_above        (group_above),
    .group_above_left   (group_above_left),
    .group_left         (group_left),
    .code_valid         (code_valid),
    .code_mode          (code_mode),
    .statistics         (statistics)
  );

  // LINE STORE
  lce_line_store u_line_store (
    .clock      (pix_clk),
    .reset_n    (pix_reset_n),
    .request    (store_request),
    .read       (store_read),
    .write_bank (store_write_bank),
    .address    (store_address),
    .write_data (store_data),
    .read_data  (above_data)
  );

  // ENGINES
  // With one engine, its lane bit steers each code to the packer of that lane
  lce_engine #(
    .LANES (3 - NUM_ENGINES)
  ) u_engine_0 (
    .clock            (pix_clk),
    .reset_n          (pix_reset_n),
    .scan_enable      (scan_en),
    .group_valid      (group_valid[0]),
    .group_lane       (group_lane[0]),
    .group_first      (group_first[0]),
    .group_last       (group_last[0]),
    .group_pixels     (group_pixels[95:0]),
    .group_above      (group_above[95:0]),
    .group_above_left (group_above_left[23:0]),
    .group_left       (group_left[23:0]),
    .code_valid       (code_valid[0]),
    .code_lane        (code_lane[0]),
    .code_last        (code_last[0]),
    .code_bits        (code_bits[97:0]),
    .code_length      (code_length[6:0]),
    .code_mode        (code_mode[1:0])
  );

  logic [1:0]       lane_code_valid;
  logic [1:0]       lane_code_last;
  logic [1:0][97:0] lane_code_bits;
  logic [1:0][6:0]  lane_code_length;

  if (NUM_ENGINES == 2) begin : g_engine_1
    lce_engine #(
      .LANES (1)
    ) u_engine_1 (
      .clock            (pix_clk),
      .reset_n          (pix_reset_n),
      .scan_enable      (scan_en),
      .group_valid      (group_valid[1]),
      .group_lane       (group_lane[1]),
      .group_first      (group_first[1]),
      .group_last       (group_last[1]),
      .group_pixels     (group_pixels[191:96]),
      .group_above      (group_above[191:96]),
      .group_above_left (group_above_left[47:24]),
      .group_left       (group_left[47:24]),
      .code_valid       (code_valid[1]),
      .code_lane        (code_lane[1]),
      .code_last        (code_last[1]),
      .code_bits        (code_bits[195:98]),
      .code_length      (code_length[13:7]),
      .code_mode        (code_mode[3:2])
    );

    assign lane_code_valid = code_valid;
    assign lane_code_last = code_last;
    assign lane_code_bits = code_bits;
    assign lane_code_length = code_length;
  end else begin : g_lane_split
    assign lane_code_valid = {code_valid[0] & code_lane[0], code_valid[0] & ~code_lane[0]};
    assign lane_code_last = {2{code_last[0]}};
    assign lane_code_bits = {2{code_bits}};
    assign lane_code_length = {2{code_length}};
  end

  // PACKERS AND RATE BUFFERS
  logic [1:0]        write_enable;
  logic [1:0]        write_half;
  logic [1:0][8:0]   write_address;
  logic [1:0][127:0] write_data;
  logic [1:0]        write_enable_next;
  logic [1:0]        write_half_next;
  logic [1:0]        line_done;
  logic [1:0][15:0]  line_bits;
  logic [1:0][8:0]   line_words;
  logic [1:0]        read_request;
  logic              read_half;
  logic [8:0]        read_address;
  logic [1:0][127:0] read_data;

  lce_packer u_packer_0 (
    .clock             (pix_clk),
    .reset_n           (pix_reset_n),
    .code_valid        (lane_code_valid[0]),
    .code_last         (lane_code_last[0]),
    .code_bits         (lane_code_bits[0]),
    .code_length       (lane_code_length[0]),
    .write_enable      (write_enable[0]),
    .write_half        (write_half[0]),
    .write_address     (write_address[0]),
    .write_data        (write_data[0]),
    .write_enable_next (write_enable_next[0]),
    .write_half_next   (write_half_next[0]),
    .line_done         (line_done[0]),
    .line_bits         (line_bits[0]),
    .line_words        (line_words[0])
  );

  lce_packer u_packer_1 (
    .clock             (pix_clk),
    .reset_n           (pix_reset_n),
    .code_valid        (lane_code_valid[1]),
    .code_last         (lane_code_last[1]),
    .code_bits         (lane_code_bits[1]),
    .code_length       (lane_code_length[1]),
    .write_enable      (write_enable[1]),
    .write_half        (write_half[1]),
    .write_address     (write_address[1]),
    .write_data        (write_data[1]),
    .write_enable_next (write_enable_next[1]),
    .write_half_next   (write_half_next[1]),
    .line_done         (line_done[1]),
    .line_bits         (line_bits[1]),
    .line_words        (line_words[1])
  );

  lce_rate_buffer u_rate_buffer_0 (
    .clock         (pix_clk),
    .reset_n       (pix_reset_n),
    .write_enable  (write_enable[0]),
    .write_half    (write_half[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .read_request  (read_request[0]),
    .read_half     (read_half),
    .read_address  (read_address),
    .read_data     (read_data[0])
  );

  lce_rate_buffer u_rate_buffer_1 (
    .clock         (pix_clk),
    .reset_n       (pix_reset_n),
    .write_enable  (write_enable[1]),
    .write_half    (write_half[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .read_request  (read_request[1]),
    .read_half     (read_half),
    .read_address  (read_address),
    .read_data     (read_data[1])
  );

  // MERGER
  lce_merger u_merger (
    .clock                 (pix_clk),
    .reset_n               (pix_reset_n),
    .record_valid          (record_valid),
    .record_frame          (record_frame),
    .record_line           (record_line),
    .record_pixels         (record_pixels),
    .record_first          (record_first),
    .record_error          (record_error),
    .lane0_done            (line_done[0]),
    .lane0_bits            (line_bits[0]),
    .lane0_words           (line_words[0]),
    .lane1_done            (line_done[1]),
    .lane1_bits            (line_bits[1]),
    .lane1_words           (line_words[1]),
    .lane0_write_next      (write_enable_next[0]),
    .lane0_write_half_next (write_half_next[0]),
    .lane1_write_next      (write_enable_next[1]),
    .lane1_write_half_next (write_half_next[1]),
    .read_request          (read_request),
    .read_half             (read_half),
    .read_address          (read_address),
    .lane0_read_data       (read_data[0]),
    .lane1_read_data       (read_data[1]),
    .read_sequence         (read_sequence),
    .read_words            (read_words),
    .out_valid             (out_valid),
    .out_ready             (out_ready),
    .out_data              (out_data),
    .out_sop               (out_sop),
    .out_eop               (out_eop),
    .packet_sent           (packet_sent)
  );

endmodule
