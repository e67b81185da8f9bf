// Configuration and statistics handshakes between the register and pixel clocks.
module lce_cdc_bridge (
  input  logic         pix_clock,
  input  logic         apb_clock,
  input  logic         pix_rst_n,
  input  logic         apb_rst_n,
  input  logic         test_mode,
  input  logic         pix_reset_n,
  input  logic         apb_reset_n,

  input  logic         register_send,
  input  logic         register_enable,
  input  logic [8:0]   register_line_beats,
  input  logic [11:0]  register_frame_lines,
  output logic [193:0] statistics_copy,
  output logic         pixel_in_reset,

  input  logic         configured,
  output logic         config_commit,
  output logic         config_enable,
  output logic [8:0]   config_line_beats,
  output logic [11:0]  config_frame_lines,
  input  logic [193:0] statistics
);

  // HANDSHAKE RESETS
  // The handshake flops of both sides are cleared by either reset and
  // released in their own clock, so a reset of one side alone leaves no
  // transfer half done on the other.
  logic both_rst_n;
  logic handshake_apb_reset_n;
  logic handshake_pix_reset_n;

  assign both_rst_n = pix_rst_n & apb_rst_n;

  lce_reset_sync u_reset_sync_handshake_apb (
    .clock        (apb_clock),
    .reset_n      (both_rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (handshake_apb_reset_n)
  );

  lce_reset_sync u_reset_sync_handshake_pix (
    .clock        (pix_clock),
    .reset_n      (both_rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (handshake_pix_reset_n)
  );

  // RESET VIEWS
  // Each side sees the raw reset of the other through a synchronizer and
  // treats it as an ordinary signal.
  logic pix_seen_n;
  logic apb_seen_n;

  lce_sync u_sync_pix_reset (
    .clock    (apb_clock),
    .reset_n  (apb_reset_n),
    .data_in  (pix_rst_n),
    .data_out (pix_seen_n)
  );

  lce_sync u_sync_apb_reset (
    .clock    (pix_clock),
    .reset_n  (pix_reset_n),
    .data_in  (apb_rst_n),
    .data_out (apb_seen_n)
  );

  assign pixel_in_reset = ~pix_seen_n;

  // CONFIGURATION SOURCE
  logic        config_needed;     // a set is to be sent
  logic        config_request;
  logic [21:0] config_hold;
  logic        config_ack;
  logic        config_ack_synced;
  logic        config_ask;
  logic        config_ask_synced;
  logic        config_ask_seen;
  logic        config_start;

  lce_sync u_sync_config_ack (
    .clock    (apb_clock),
    .reset_n  (handshake_apb_reset_n),
    .data_in  (config_ack),
    .data_out (config_ack_synced)
  );

  lce_sync u_sync_config_ask (
    .clock    (apb_clock),
    .reset_n  (handshake_apb_reset_n),
    .data_in  (config_ask),
    .data_out (config_ask_synced)
  );

  assign config_start = config_needed & (config_request == config_ack_synced);

  // config_needed comes out of reset set, so every reset of either side is
  // followed by a send. A register write during a transfer sends again.
  always_ff @(posedge apb_clock or negedge handshake_apb_reset_n) begin
    if (!handshake_apb_reset_n) begin
      config_needed <= 1'b1;
      config_request <= 1'b0;
      config_hold <= '0;
      config_ask_seen <= 1'b0;
    end else begin
      config_needed <= register_send
                    || config_ask_synced != config_ask_seen
                    || (config_needed && !config_start);
      config_ask_seen <= config_ask_synced;
      if (config_start) begin
        config_request <= ~config_request;
        config_hold <= {register_enable, register_line_beats, register_frame_lines};
      end
    end
  end

  // CONFIGURATION DESTINATION
  // The set is staged and committed four cycles later, only if the register
  // side's reset has been seen inactive for the whole window. That reset
  // clears the held set asynchronously and may have hit it while it was
  // sampled here.
  logic        config_request_synced;
  logic        config_request_seen;
  logic        config_capture;
  logic [21:0] config_staging;
  logic [2:0]  config_window;
  logic [2:0]  apb_quiet_cycles;

  lce_sync u_sync_config_request (
    .clock    (pix_clock),
    .reset_n  (handshake_pix_reset_n),
    .data_in  (config_request),
    .data_out (config_request_synced)
  );

  assign config_capture = config_request_synced != config_request_seen && config_window == 3'd0;

  // The acknowledge follows the commit window, so no new set can arrive
  // while one is staged.
  always_ff @(posedge pix_clock or negedge handshake_pix_reset_n) begin
    if (!handshake_pix_reset_n) begin
      config_request_seen <= 1'b0;
      config_ack <= 1'b0;
      config_ask <= 1'b0;
    end else begin
      if (config_capture) begin
        config_request_seen <= config_request_synced;
      end
      if (config_window == 3'd1) begin
        config_ack <= config_request_seen;
      end
      config_ask <= config_ask | ~configured;
    end
  end

  always_ff @(posedge pix_clock or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      config_staging <= '0;
      config_window <= '0;
      apb_quiet_cycles <= '0;
    end else begin
      if (config_capture) begin
        config_staging <= config_hold;
      end
      if (config_capture) begin
        config_window <= 3'd4;
      end else if (config_window != 3'd0) begin
        config_window <= config_window - 3'd1;
      end
      if (!apb_seen_n) begin
        apb_quiet_cycles <= '0;
      end else if (apb_quiet_cycles != 3'd7) begin
        apb_quiet_cycles <= apb_quiet_cycles + 3'd1;
      end
    end
  end

  assign config_commit = config_window == 3'd1 && apb_seen_n && apb_quiet_cycles >= 3'd5;
  assign {config_enable, config_line_beats, config_frame_lines} = config_staging;

  // STATISTICS SOURCE
  // A new snapshot is taken as soon as the last one is acknowledged.
  logic         statistics_request;
  logic [193:0] statistics_hold;
  logic         statistics_ack_synced;
  logic         statistics_ack;

  lce_sync u_sync_statistics_ack (
    .clock    (pix_clock),
    .reset_n  (handshake_pix_reset_n),
    .data_in  (statistics_ack),
    .data_out (statistics_ack_synced)
  );

  always_ff @(posedge pix_clock or negedge handshake_pix_reset_n) begin
    if (!handshake_pix_reset_n) begin
      statistics_request <= 1'b0;
      statistics_hold <= '0;
    end else if (statistics_request == statistics_ack_synced) begin
      statistics_request <= ~statistics_request;
      statistics_hold <= statistics;
    end
  end

  // STATISTICS DESTINATION
  // Same staging and window as the configuration, against the pixel reset.
  // The copy reads as zero while the pixel side is seen in reset.
  logic         statistics_request_synced;
  logic         statistics_request_seen;
  logic         statistics_capture;
  logic [193:0] statistics_staging;
  logic [2:0]   statistics_window;
  logic [2:0]   pix_quiet_cycles;
  logic         statistics_commit;

  lce_sync u_sync_statistics_request (
    .clock    (apb_clock),
    .reset_n  (handshake_apb_reset_n),
    .data_in  (statistics_request),
    .data_out (statistics_request_synced)
  );

  assign statistics_capture = statistics_request_synced != statistics_request_seen
                           && statistics_window == 3'd0;

  always_ff @(posedge apb_clock or negedge handshake_apb_reset_n) begin
    if (!handshake_apb_reset_n) begin
      statistics_request_seen <= 1'b0;
      statistics_ack <= 1'b0;
    end else begin
      if (statistics_capture) begin
        statistics_request_seen <= statistics_request_synced;
      end
      if (statistics_window == 3'd1) begin
        statistics_ack <= statistics_request_seen;
      end
    end
  end

  assign statistics_commit = statistics_window == 3'd1 && pix_seen_n && pix_quiet_cycles >= 3'd5;

  always_ff @(posedge apb_clock or negedge apb_reset_n) begin
    if (!apb_reset_n) begin
      statistics_staging <= '0;
      statistics_window <= '0;
      pix_quiet_cycles <= '0;
      statistics_copy <= '0;
    end else begin
      if (statistics_capture) begin
        statistics_staging <= statistics_hold;
      end
      if (statistics_capture) begin
        statistics_window <= 3'd4;
      end else if (statistics_window != 3'd0) begin
        statistics_window <= statistics_window - 3'd1;
      end
      if (!pix_seen_n) begin
        pix_quiet_cycles <= '0;
      end else if (pix_quiet_cycles != 3'd7) begin
        pix_quiet_cycles <= pix_quiet_cycles + 3'd1;
      end
      if (!pix_seen_n) begin
        statistics_copy <= '0;
      end else if (statistics_commit) begin
        statistics_copy <= statistics_staging;
      end
    end
  end

endmodule
