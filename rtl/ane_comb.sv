// Sample combiner: sum of paths, rounding, saturation and the sample port registers.

module ane_comb #(
  parameter int NUM_PATHS = 2
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              valid,
  input  logic                              sof,
  input  logic [NUM_PATHS-1:0][5:0][16:0]   product_i,
  input  logic [NUM_PATHS-1:0][5:0][16:0]   product_q,
  output logic                              smp_valid,
  output logic                              smp_sof,
  output logic [47:0]                       smp_i,
  output logic [47:0]                       smp_q
);

  function automatic logic [7:0] saturate(input logic signed [18:0] sum);
    logic signed [11:0] scaled;
    scaled = 12'(sum >>> 7);
    if (scaled > 12'sd127) begin
      return 8'h7F;
    end else if (scaled < -12'sd128) begin
      return 8'h80;
    end
    return scaled[7:0];
  endfunction

  // SUM OF PATHS
  logic               sum_valid;
  logic               sum_sof;
  logic signed [18:0] sum_i [6];
  logic signed [18:0] sum_q [6];
  logic               sum_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_sof <= 1'b0;
    end else begin
      sum_valid <= valid;
      sum_sof <= sof;
    end
  end

  ane_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  logic signed [18:0] partial_i [NUM_PATHS+1][6];
  logic signed [18:0] partial_q [NUM_PATHS+1][6];

  for (genvar lane = 0; lane < 6; lane++) begin : g_lane
    assign partial_i[0][lane] = 19'sd64;
    assign partial_q[0][lane] = 19'sd64;

    for (genvar p = 0; p < NUM_PATHS; p++) begin : g_path
      assign partial_i[p+1][lane] = partial_i[p][lane] + 19'(signed'(product_i[p][lane]));
      assign partial_q[p+1][lane] = partial_q[p][lane] + 19'(signed'(product_q[p][lane]));
    end

    always_ff @(posedge sum_clk) begin
      sum_i[lane] <= partial_i[NUM_PATHS][lane];
      sum_q[lane] <= partial_q[NUM_PATHS][lane];
    end
  end

  // SAMPLE PORT REGISTERS
  // Words outside every window are zero.
  logic port_clk;

  ane_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (sum_valid | smp_valid),
    .test_enable (scan_en),
    .gclk        (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      smp_sof <= 1'b0;
      smp_i <= '0;
      smp_q <= '0;
    end else begin
      smp_valid <= sum_valid;
      smp_sof <= sum_sof;
      for (int lane = 0; lane < 6; lane++) begin
        smp_i[8 * lane +: 8] <= sum_valid ? saturate(sum_i[lane]) : 8'd0;
        smp_q[8 * lane +: 8] <= sum_valid ? saturate(sum_q[lane]) : 8'd0;
      end
    end
  end

endmodule
