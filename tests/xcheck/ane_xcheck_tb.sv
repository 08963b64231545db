// Four-state check that no control output is unknown after reset.

`timescale 1ns/1ps

module ane_xcheck_tb;

  logic        clk;
  logic        pclk;
  logic        rst_n;
  logic        presetn;
  logic [39:0] sys_time;
  logic        sys_slot;
  logic        smp_valid;
  logic        smp_sof;
  logic [47:0] smp_i;
  logic [47:0] smp_q;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        rpt_ready;
  logic [15:0] paddr;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic [7:0]  scan_out;
  int          errors;

  ane_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pclk      (pclk),
    .presetn   (presetn),
    .sys_time  (sys_time),
    .sys_slot  (sys_slot),
    .smp_valid (smp_valid),
    .smp_sof   (smp_sof),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .rpt_valid (rpt_valid),
    .rpt_data  (rpt_data),
    .rpt_ready (rpt_ready),
    .paddr     (paddr),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  initial clk = 1'b0;
  always #4.8075 clk = ~clk;

  initial pclk = 1'b0;
  always #12.5 pclk = ~pclk;

  // CONTROL OUTPUTS
  // Icarus gives $isunknown of a concatenation as true, so a reduction XOR
  // carries the unknown instead.
  task automatic expect_known(input string when);
    if ((^{smp_valid, smp_sof, rpt_ready, pready, pslverr}) === 1'bx) begin
      $display("XCHECK FAIL %s: smp_valid=%b smp_sof=%b rpt_ready=%b pready=%b pslverr=%b",
               when, smp_valid, smp_sof, rpt_ready, pready, pslverr);
      errors++;
    end
    if (smp_valid === 1'b0 && (^{smp_i, smp_q}) === 1'bx) begin
      $display("XCHECK FAIL %s: sample bus unknown outside a window: %h %h", when, smp_i, smp_q);
      errors++;
    end
  endtask

  initial begin
    errors = 0;
    sys_time = 40'd0;
    sys_slot = 1'b0;
    rpt_valid = 1'b0;
    rpt_data = 64'd0;
    paddr = 16'd0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = 32'd0;
    rst_n = 1'bx;
    presetn = 1'bx;
    #3;
    rst_n = 1'b0;
    presetn = 1'b0;

    // Minimum length of both resets: 8 pclk and 20 clk periods
    #200;
    expect_known("during reset");
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge clk);
    repeat (4) @(posedge pclk);
    #1;
    expect_known("after reset");
    repeat (200) begin
      @(posedge clk);
      #1;
      expect_known("idle");
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
