// Rate buffer of one lane: two halves of 512 words of 128 bits, each half two macros wide.
module lce_rate_buffer (
  input  logic         clock,
  input  logic         reset_n,

  // PACKER WRITE
  input  logic         write_enable,
  input  logic         write_half,
  input  logic [8:0]   write_address,
  input  logic [127:0] write_data,

  // MERGER READ
  input  logic         read_request,
  input  logic         read_half,
  input  logic [8:0]   read_address,
  output logic [127:0] read_data       // two cycles after read_request
);

  // HALVES
  // A write wins over a read of the same half. The merger keeps its reads off
  // a half that is written in that cycle, which the assertion below holds it to.
  logic [1:0][127:0] half_data;
  logic [1:0]        write_selected;
  logic [1:0]        read_selected;

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [8:0] address;

    assign write_selected[half] = write_enable & (write_half == half[0]);
    assign read_selected[half] = read_request & (read_half == half[0]);
    assign address = write_selected[half] ? write_address : read_address;

    for (genvar part = 0; part < 2; part++) begin : g_part
      lce_sram_512x64 u_sram (
        .clock      (clock),
        .reset_n    (reset_n),
        .request    (write_selected[half] | read_selected[half]),
        .write      (write_selected[half]),
        .address    (address),
        .write_data (write_data[64 * part +: 64]),
        .read_data  (half_data[half][64 * part +: 64])
      );
    end
  end

  // READ SELECT
  logic read_half_issued;     // half of the last read, one cycle on
  logic read_half_captured;   // half of the read data in the capture registers

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_half_issued   <= 1'b0;
      read_half_captured <= 1'b0;
    end else begin
      if (read_request) begin
        read_half_issued <= read_half;
      end
      read_half_captured <= read_half_issued;
      assert (!(|(write_selected & read_selected)));
    end
  end

  assign read_data = half_data[read_half_captured];

endmodule
