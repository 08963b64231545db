// Preamble code table of the encoder, written and read one 32-bit word at a time.

module ane_enc_code #(
  parameter int LANES = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // REGISTER PORT
  input  logic                  write,
  input  logic [3:0]            word,         // slot in bit 3
  input  logic [31:0]           wdata,
  output logic [31:0]           rdata,

  // LANE CHIPS
  input  logic                  slot,
  input  logic [LANES-1:0][6:0] chip_index,
  output logic [LANES-1:0][1:0] chip_code
);

  // RESET THROUGH CLOCK GATES
  // The gates stay open while rst_n is low. The clear pins reset the words
  // anyway, but a simulator that starts with rst_n already low sees no
  // falling edge and relies on a clock edge in reset.
  logic reset_open;

  assign reset_open = ~rst_n;

  // CODE WORDS
  logic [15:0][31:0] code_words;

  for (genvar w = 0; w < 16; w++) begin : g_word
    logic        chips_clk;
    logic [31:0] chips;

    ane_clock_gate u_chips_gate (
      .clk         (clk),
      .enable      ((write & (word == 4'(w))) | reset_open),
      .test_enable (scan_en),
      .gclk        (chips_clk)
    );

    always_ff @(posedge chips_clk or negedge rst_n) begin
      if (!rst_n) begin
        chips <= 32'd0;
      end else begin
        chips <= wdata;
      end
    end

    assign code_words[w] = chips;
  end

  // READ BACK
  assign rdata = code_words[word];

  // CHIP SELECT
  logic [255:0] slot_chips;

  assign slot_chips = slot ? code_words[15:8] : code_words[7:0];

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    assign chip_code[i] = slot_chips[2 * chip_index[i] +: 2];
  end

endmodule
