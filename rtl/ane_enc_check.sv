// Serial CRC-16 frame check sequence and Reed-Solomon parity of one PSDU.

module ane_enc_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [79:0] message,       // PSDU octets 0 to 9, transmit order from bit 0
  output logic [15:0] fcs,
  output logic [47:0] parity_bits    // transmit order from bit 0
);

  localparam int CRC_STEPS = 80;
  localparam int RS_STEPS = 16;
  localparam int LAST_STEP = CRC_STEPS + RS_STEPS;

  // Coefficients g7 to g0 of (x + a)(x + a^2)...(x + a^8) over GF(64), x^6 + x + 1
  localparam logic [47:0] GENERATOR = {6'd55, 6'd61, 6'd37, 6'd48, 6'd47, 6'd20, 6'd6, 6'd22};

  function automatic logic [5:0] gf_multiply(input logic [5:0] a, input logic [5:0] b);
    logic [10:0] product;
    product = '0;
    for (int i = 0; i < 6; i++) begin
      if (b[i]) begin
        product = product ^ (11'(a) << i);
      end
    end
    for (int i = 10; i >= 6; i--) begin
      if (product[i]) begin
        product = product ^ (11'b1000011 << (i - 6));
      end
    end
    return product[5:0];
  endfunction

  // STEP COUNTER
  logic [6:0] step;
  logic       busy;
  logic       enable;
  logic       gclk;

  assign busy = (step != 7'(LAST_STEP));
  assign enable = start | busy;

  ane_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 7'(LAST_STEP);
    end else if (start) begin
      step <= '0;
    end else begin
      step <= step + 7'd1;
    end
  end

  // CRC-16, LEAST SIGNIFICANT BIT FIRST
  logic crc_feedback;

  assign crc_feedback = fcs[0] ^ message[step];

  always_ff @(posedge gclk) begin
    if (start) begin
      fcs <= '0;
    end else if (step < 7'(CRC_STEPS)) begin
      fcs <= (fcs >> 1) ^ (crc_feedback ? 16'h8408 : 16'h0000);
    end
  end

  // REED-SOLOMON PARITY
  logic [95:0]     psdu;
  logic [5:0]      symbol;
  logic [5:0]      rs_feedback;
  logic [7:0][5:0] remainder;

  assign psdu = {fcs, message};
  assign symbol = psdu[6 * step[3:0] +: 6];
  assign rs_feedback = symbol ^ remainder[7];

  always_ff @(posedge gclk) begin
    if (start) begin
      remainder <= '0;
    end else if (step >= 7'(CRC_STEPS)) begin
      remainder[0] <= gf_multiply(rs_feedback, GENERATOR[5:0]);
      for (int j = 1; j < 8; j++) begin
        remainder[j] <= remainder[j - 1] ^ gf_multiply(rs_feedback, GENERATOR[6 * j +: 6]);
      end
    end
  end

  // Highest-degree parity symbol goes first
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      parity_bits[6 * t +: 6] = remainder[7 - t];
    end
  end

endmodule
