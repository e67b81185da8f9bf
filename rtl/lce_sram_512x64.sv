// Single-port 512x64 SRAM with falling-edge input registers and a read capture register.
module lce_sram_512x64 (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        request,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // FALLING-EDGE LAUNCH
  // The macro inputs are launched half a period ahead of its rising edge,
  // which covers its hold time (1.05 ns on A_DIN at the slow corner)
  // without hold buffers.
  logic        memory_enable;
  logic        write_enable;
  logic        read_enable;
  logic [8:0]  macro_address;
  logic [63:0] macro_data;

  always_ff @(negedge clock or negedge reset_n) begin
    if (!reset_n) begin
      memory_enable <= 1'b0;
      write_enable  <= 1'b0;
      read_enable   <= 1'b0;
    end else begin
      memory_enable <= request;
      write_enable  <= request & write;
      read_enable   <= request & ~write;
    end
  end

  // Address and data have no reset. The enables hold the macro idle in
  // reset, and a reset on these 73 flops made a half-cycle recovery path
  // from the reset synchronizer that failed at the slow corner.
  always_ff @(negedge clock) begin
    macro_address <= address;
    macro_data    <= write_data;
  end

  // MACRO
  logic [63:0] macro_output;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clock),
    .A_MEN       (memory_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (macro_address),
    .A_DIN       (macro_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_output),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // READ CAPTURE
  // A_DOUT changes only on a read, so this register loads every cycle with
  // nothing in front of it. The macro's clock-to-output leaves too little of
  // the period for an enable select.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_output;
    end
  end

endmodule
