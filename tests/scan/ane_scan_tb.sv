// Scan shift testbench for the gate-level netlist of ane_top.
`timescale 1ns/10ps

module ane_scan_tb;

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD = 20.0;  // 25 MHz test clock on clk and pclk

  logic        test_clock = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic [39:0] sys_time;
  logic        sys_slot;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic [15:0] paddr;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [31:0] pwdata;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = 8'd0;

  wire         smp_valid;
  wire         smp_sof;
  wire  [47:0] smp_i;
  wire  [47:0] smp_q;
  wire         rpt_ready;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  wire  [7:0]  scan_out;

  ane_top dut (
    .clk       (test_clock),
    .rst_n     (rst_n),
    .pclk      (test_clock),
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
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // PATTERN GENERATORS
  // Each chain has a source and an expected xorshift generator with the
  // same seed. The expected one starts once the chain is full.
  int unsigned source_state [CHAINS];
  int unsigned expect_state [CHAINS];
  int          length [CHAINS];
  int          invert [CHAINS];
  int          errors [CHAINS];
  int          first_error [CHAINS];
  int          compared [CHAINS];
  int          cycles;
  int unsigned seed;

  function automatic int unsigned step(int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  task automatic randomize_inputs();
    sys_time = {$urandom, $urandom};
    sys_slot = $urandom;
    rpt_valid = $urandom;
    rpt_data = {$urandom, $urandom};
    paddr = $urandom;
    psel = $urandom;
    penable = $urandom;
    pwrite = $urandom;
    pwdata = $urandom;
  endtask

  initial begin
    string name;
    int value;
    logic expected;

    if (!$value$plusargs("cycles=%d", cycles))
      $fatal(1, "no +cycles");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, value))
        $fatal(1, "no +length%0d", chain);
      length[chain] = value;
      name = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(name, value))
        $fatal(1, "no +invert%0d", chain);
      invert[chain] = value;
      source_state[chain] = 32'h9e3779b9 * (seed + 1) + 32'h7f4a7c15 * (chain + 1);
      expect_state[chain] = source_state[chain];
      errors[chain] = 0;
      first_error[chain] = -1;
      compared[chain] = 0;
    end
    void'($urandom(seed));
    randomize_inputs();

    // SHIFT
    // Inputs change in the low phase and scan_out is sampled 10 ns after
    // the edge, so after edge k it holds the bit shifted in at edge k - length + 1.
    for (int k = 0; k < cycles; k++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = source_state[chain][0];
        source_state[chain] = step(source_state[chain]);
      end
      #(HALF_PERIOD / 2);
      test_clock = 1'b1;
      #(HALF_PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (k >= length[chain] - 1) begin
          expected = expect_state[chain][0] ^ invert[chain][0];
          expect_state[chain] = step(expect_state[chain]);
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0)
              first_error[chain] = k;
            errors[chain]++;
          end
        end
      end
      #(HALF_PERIOD / 2);
      test_clock = 1'b0;
      randomize_inputs();
      #(HALF_PERIOD / 2);
    end

    // RESULT
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] == 0)
        $display("CHAIN %0d FAIL: length %0d, no bit compared in %0d cycles", chain, length[chain], cycles);
      else if (errors[chain] == 0)
        $display("CHAIN %0d length %0d, %0d bits PASS", chain, length[chain], compared[chain]);
      else
        $display("CHAIN %0d FAIL: length %0d, %0d of %0d bits wrong, first after edge %0d",
                 chain, length[chain], errors[chain], compared[chain], first_error[chain]);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
