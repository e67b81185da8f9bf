// APB register file with the configuration and the statistics snapshot.
module lce_apb_regs (
  input  logic         clock,
  input  logic         reset_n,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  apb_paddr,     // bits 1:0 are ignored
  input  logic [31:0]  apb_pwdata,    // bits outside the fields are not stored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic         register_send,
  output logic         register_enable,
  output logic [8:0]   register_line_beats,
  output logic [11:0]  register_frame_lines,
  input  logic [193:0] statistics_copy,
  input  logic         pixel_in_reset
);

  localparam logic [31:0] BLOCK_ID = 32'h4C43_4503;

  localparam logic [9:0] INDEX_ID          = 10'd0;
  localparam logic [9:0] INDEX_CTRL        = 10'd1;
  localparam logic [9:0] INDEX_GEOMETRY    = 10'd2;
  localparam logic [9:0] INDEX_STATUS      = 10'd3;
  localparam logic [9:0] INDEX_FRAME       = 10'd4;
  localparam logic [9:0] INDEX_LINE        = 10'd5;
  localparam logic [9:0] INDEX_ERROR       = 10'd6;
  localparam logic [9:0] INDEX_PALETTE     = 10'd7;
  localparam logic [9:0] INDEX_RICE        = 10'd8;
  localparam logic [9:0] INDEX_RAW         = 10'd9;
  localparam logic [9:0] INDEX_APB_ERROR   = 10'd10;

  logic [9:0] index;

  assign index = apb_paddr[11:2];

  // TRANSFER
  // The access phase always completes in one cycle. pready is raised in the
  // cycle after psel is seen without it, which also ends an access phase
  // that was already waiting when the reset ended.
  logic start;
  logic write_strobe;

  assign start = apb_psel & ~apb_pready;
  assign write_strobe = apb_psel & apb_penable & apb_pready & apb_pwrite;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= start;
    end
  end

  // CONFIGURATION
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      register_enable <= 1'b0;
      register_line_beats <= 9'h1FF;
      register_frame_lines <= 12'hFFF;
    end else if (write_strobe) begin
      if (index == INDEX_CTRL) begin
        register_enable <= apb_pwdata[0];
      end
      if (index == INDEX_GEOMETRY) begin
        register_line_beats <= apb_pwdata[8:0];
        register_frame_lines <= apb_pwdata[27:16];
      end
    end
  end

  assign register_send = write_strobe && (index == INDEX_CTRL || index == INDEX_GEOMETRY);

  // FAILED FLAG
  // Set from apb_pslverr's own register, so it agrees with what the bus saw.
  // A clear can't meet a set, since a transfer at APB_ERROR never fails.
  logic failed;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      failed <= 1'b0;
    end else if (apb_psel && apb_penable && apb_pslverr) begin
      failed <= 1'b1;
    end else if (write_strobe && index == INDEX_APB_ERROR && apb_pwdata[0]) begin
      failed <= 1'b0;
    end
  end

  // READ
  logic [31:0] read_value;
  logic        pixel_register;
  logic        read_error;
  logic        write_error;

  assign pixel_register = index >= INDEX_STATUS && index <= INDEX_RAW;
  assign read_error = index > INDEX_APB_ERROR || pixel_register && pixel_in_reset;
  assign write_error = index != INDEX_CTRL && index != INDEX_GEOMETRY && index != INDEX_APB_ERROR;

  always_comb begin
    case (index)
      INDEX_ID:       read_value = BLOCK_ID;
      INDEX_CTRL:     read_value = {31'd0, register_enable};
      INDEX_GEOMETRY: read_value = {4'd0, register_frame_lines, 7'd0, register_line_beats};
      INDEX_STATUS:   read_value = {30'd0, statistics_copy[1:0]};
      INDEX_FRAME:    read_value = statistics_copy[33:2];
      INDEX_LINE:     read_value = statistics_copy[65:34];
      INDEX_ERROR:    read_value = statistics_copy[97:66];
      INDEX_PALETTE:  read_value = statistics_copy[129:98];
      INDEX_RICE:     read_value = statistics_copy[161:130];
      INDEX_RAW:      read_value = statistics_copy[193:162];
      INDEX_APB_ERROR: read_value = {31'd0, failed};
      default:        read_value = 32'd0;
    endcase
  end

  // An offset without a register, a write to a read-only register and a read
  // of a pixel-side register while the pixel side is in reset fail. Unmapped
  // offsets already read as zero through the default arm.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else if (start && !apb_pwrite) begin
      apb_prdata <= pixel_register && pixel_in_reset ? 32'd0 : read_value;
      apb_pslverr <= read_error;
    end else begin
      apb_prdata <= '0;
      apb_pslverr <= start && write_error;
    end
  end

endmodule
