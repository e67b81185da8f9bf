// Two line banks of three 64-bit word lanes, one written while the other is read.
module lce_line_store (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         request,
  input  logic         read,          // read the other bank too
  input  logic         write_bank,
  input  logic [8:0]   address,
  input  logic [191:0] write_data,
  output logic [191:0] read_data
);

  // BANKS
  // Every request writes one bank. The same address of the other bank is read
  // only where the line above is used, so no macro is selected for data that
  // nothing takes.
  logic bank_a_request;
  logic bank_b_request;

  assign bank_a_request = request & (~write_bank | read);
  assign bank_b_request = request & (write_bank | read);
  logic [191:0] bank_a_data;
  logic [191:0] bank_b_data;

  lce_sram_512x64 u_bank_a_w0 (
    .clock      (clock),
    .reset_n    (reset_n),
    .request    (bank_a_request),
    .write      (~write_bank),
    .address    (address),
    .write_data (write_data[63:0]),
    .read_data  (bank_a_data[63:0])
  );

  lce_sram_512x64 u_bank_a_w1 (
    .clock      (clock),
    .reset_n    (reset_n),
    .request    (bank_a_request),
    .write      (~write_bank),
    .address    (address),
    .write_data (write_data[127:64]),
    .read_data  (bank_a_data[127:64])
  );

  lce_sram_512x64 u_bank_a_w2 (
    .clock      (clock),
    .reset_n    (reset_n),
    .request    (bank_a_request),
    .write      (~write_bank),
    .address    (address),
    .write_data (write_data[191:128]),
    .read_data  (bank_a_data[191:128])
  );

  lce_sram_512x64 u_bank_b_w0 (
    .clock      (clock),
    .reset_n    (reset_n),
    .request    (bank_b_request),
    .write      (write_bank),
    .address    (address),
    .write_data (write_data[63:0]),
    .read_data  (bank_b_data[63:0])
  );

  lce_sram_512x64 u_bank_b_w1 (
    .clock      (clock),
    .reset_n    (reset_n),
    .request    (bank_b_request),
    .write      (write_bank),
    .address    (address),
    .write_data (write_data[127:64]),
    .read_data  (bank_b_data[127:64])
  );

  lce_sram_512x64 u_bank_b_w2 (
    .clock      (clock),
    .reset_n    (reset_n),
    .request    (bank_b_request),
    .write      (write_bank),
    .address    (address),
    .write_data (write_data[191:128]),
    .read_data  (bank_b_data[191:128])
  );

  // READ SELECT
  // Read data appears two cycles after the request, so the bank that was
  // read is delayed to match.
  logic [1:0] read_bank_a;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_bank_a <= '0;
    end else begin
      read_bank_a <= {read_bank_a[0], write_bank};
    end
  end

  assign read_data = read_bank_a[1] ? bank_a_data : bank_b_data;

endmodule
