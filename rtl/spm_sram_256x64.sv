// 256-word by 64-bit single-port SRAM with registered pins and a registered read port.
module spm_sram_256x64 (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_mode,
  input  logic        test_enable,
  input  logic        men,
  input  logic        wen,
  input  logic [7:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout
);

  logic        men_q;
  logic        wen_q;
  logic [7:0]  addr_q;
  logic [63:0] din_q;
  logic [63:0] macro_dout;
  logic        read_q;
  logic        address_clock;
  logic        data_clock;
  logic        read_clock;

  // PIN REGISTERS
  // These have no asynchronous reset, so the macro pins only change on a clock edge.
  always_ff @(posedge clk) begin
    if (reset) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
    end else begin
      men_q <= men;
      wen_q <= wen;
    end
  end

  // The address loads only with a request and the data only with a write, because the
  // macro ignores both pins in every other cycle.
  spm_clock_gate u_address_gate (
    .clk(clk),
    .enable(men),
    .test_enable(test_enable),
    .gclk(address_clock)
  );

  spm_clock_gate u_data_gate (
    .clk(clk),
    .enable(men & wen),
    .test_enable(test_enable),
    .gclk(data_clock)
  );

  always_ff @(posedge address_clock)
    addr_q <= addr;

  always_ff @(posedge data_clock)
    din_q <= din;

  // MACRO
  // A_MEN is held low in scan mode so that shifting never writes the array.
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(men_q & ~scan_mode),
    .A_WEN(wen_q),
    .A_REN(men_q & ~wen_q),
    .A_ADDR(addr_q),
    .A_DIN(din_q),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN('0),
    .A_BIST_BM('0)
  );

  // READ REGISTER
  // A_DOUT changes only on the edge that ends a read and holds through writes and idle
  // cycles, so the register loads only in the cycle after a read.
  always_ff @(posedge clk)
    read_q <= men_q & ~wen_q;

  spm_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_q),
    .test_enable(test_enable),
    .gclk(read_clock)
  );

  always_ff @(posedge read_clock)
    dout <= macro_dout;

endmodule
