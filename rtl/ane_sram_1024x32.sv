// Single-port 1024x32 SRAM with registered read data.

module ane_sram_1024x32 (
  input  logic        clk,
  input  logic        rst_n,      // synchronous, asserted and released at clk edges
  input  logic        test_mode,  // macro disabled in scan modes
  input  logic        en,
  input  logic        we,
  input  logic [9:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata       // valid three cycles after the request
);

  // MACRO PIN REGISTERS
  logic        pin_men;
  logic        pin_wen;
  logic        pin_ren;
  logic [9:0]  pin_addr;
  logic [31:0] pin_din;
  logic [31:0] dout;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_men <= 1'b0;
      pin_wen <= 1'b0;
      pin_ren <= 1'b0;
    end else begin
      pin_men <= en & ~test_mode;
      pin_wen <= en & we & ~test_mode;
      pin_ren <= en & ~we & ~test_mode;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      pin_addr <= addr;
      pin_din <= wdata;
    end
  end

  RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (pin_men),
    .A_WEN       (pin_wen),
    .A_REN       (pin_ren),
    .A_ADDR      (pin_addr),
    .A_DIN       (pin_din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // READ DATA REGISTER
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

endmodule
