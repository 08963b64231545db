// Delay polynomial and per-cycle steps of one frame, six cycles after start.

module ane_poly (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic signed [39:0] tau,
  input  logic [18:0]        d0,
  input  logic signed [17:0] d1,
  input  logic signed [11:0] d2,
  input  logic signed [13:0] cfo,
  output logic               clamp,       // pulse six cycles after start
  output logic [34:0]        delay,       // Dq after the clamp, time units * 2^16
  output logic signed [25:0] delay_step,  // S, samples * 2^32 a cycle
  output logic signed [16:0] phase_step   // W / 2^24, cycles * 2^24 a cycle
);

  localparam logic signed [47:0] DELAY_MAX = 48'sh0007_FFFF_0000;

  // STAGE VALIDS
  logic [5:0] valid;
  logic       clamp_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[4:0], start};
    end
  end

  assign clamp = valid[5] & clamp_flag;

  logic poly_clk;

  ane_clock_gate u_gate (
    .clk         (clk),
    .enable      (start | (|valid[4:0])),
    .test_enable (scan_en),
    .gclk        (poly_clk)
  );

  // FIRST MULTIPLY: p1 = d2 * tau
  logic signed [32:0] product_low;
  logic signed [31:0] product_high;
  logic signed [51:0] high_part;
  logic signed [51:0] low_part;
  logic signed [51:0] p1;

  always_ff @(posedge poly_clk) begin
    product_low <= d2 * signed'({1'b0, tau[19:0]});
    product_high <= d2 * signed'(tau[39:20]);
  end

  assign high_part = signed'({product_high, 20'd0});
  assign low_part = 52'(product_low);

  always_ff @(posedge poly_clk) begin
    p1 <= high_part + low_part;
  end

  // u = (p1 >> 24) + d1 * 2^18, and S = (6 * Rq) >> 38 = 96 d1 + ((3 p1) >> 36)
  logic signed [36:0] rate_term;
  logic signed [36:0] drift_term;
  logic signed [53:0] p1_wide;
  logic signed [53:0] p1_triple;
  logic signed [25:0] rate_step;
  logic signed [25:0] drift_step;
  logic signed [36:0] u;

  assign rate_term = 37'(signed'({d1, 18'd0}));
  assign drift_term = 37'(p1 >>> 24);
  assign p1_wide = 54'(p1);
  assign p1_triple = p1_wide + (p1_wide <<< 1);
  assign rate_step = d1 * 8'sd96;
  assign drift_step = 26'(p1_triple >>> 36);

  always_ff @(posedge poly_clk) begin
    u <= rate_term + drift_term;
    delay_step <= rate_step + drift_step;
    phase_step <= cfo * 4'sd6;
  end

  // SECOND MULTIPLY: u * tau in four 10-bit slices of tau
  logic signed [46:0] slice0;
  logic signed [46:0] slice1;
  logic signed [46:0] slice2;
  logic signed [46:0] slice3;

  always_ff @(posedge poly_clk) begin
    slice0 <= u * signed'({1'b0, tau[9:0]});
    slice1 <= u * signed'({1'b0, tau[19:10]});
    slice2 <= u * signed'({1'b0, tau[29:20]});
    slice3 <= u * signed'(tau[39:30]);
  end

  // Dq = (u * tau + d0 * 2^46) >> 30
  logic signed [77:0] part0;
  logic signed [77:0] part1;
  logic signed [77:0] part2;
  logic signed [77:0] part3;
  logic signed [77:0] part4;
  logic signed [77:0] total;
  logic signed [47:0] delay_raw;

  assign part0 = 78'(slice0);
  assign part1 = 78'(signed'({slice1, 10'd0}));
  assign part2 = 78'(signed'({slice2, 20'd0}));
  assign part3 = 78'(signed'({slice3, 30'd0}));
  assign part4 = 78'(signed'({1'b0, d0, 46'd0}));
  assign total = part0 + part1 + part2 + part3 + part4;

  always_ff @(posedge poly_clk) begin
    delay_raw <= total[77:30];
  end

  // CLAMP TO [0, DMAX]
  always_ff @(posedge poly_clk) begin
    if (delay_raw < 0) begin
      delay <= '0;
      clamp_flag <= 1'b1;
    end else if (delay_raw > DELAY_MAX) begin
      delay <= DELAY_MAX[34:0];
      clamp_flag <= 1'b1;
    end else begin
      delay <= delay_raw[34:0];
      clamp_flag <= 1'b0;
    end
  end

endmodule
