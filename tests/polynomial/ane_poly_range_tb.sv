`timescale 1ns/100fs

// Frames whose second-order delay term is at the top of its range, scored
// against the reference model at the ports of ane_top.
//
// tau is held near +/-0.99 * 2^39 and d2 at +2047 or -2048, so the term
// (3 p1) >> 36 of the per-cycle delay step S is about +/-48,750, and across
// a window of about 3,000 cycles it alone moves the path by about four
// delay steps (1/128 sample). The taps of each step are unrelated to those of
// its neighbours, so a delay off by one step changes the sample words.

module ane_poly_range_tb;

  import ane_model::*;

  localparam real CLK_PERIOD = 9.615;
  localparam real PCLK_PERIOD = 25.0;
  localparam int  CORE_RESET_CYCLES = 11;
  localparam int  APB_RESET_PERIODS = 8;
  localparam int  WAIT_LIMIT = 400;
  localparam int  ERROR_PRINT_LIMIT = 12;

  // The drift term must move the path by at least this many delay steps
  // across each window, so that a term off by half shows.
  localparam int  MIN_DRIFT_STEPS = 3;

  localparam logic [15:0] ADDR_ID     = 16'h0000;
  localparam logic [15:0] ADDR_CTRL   = 16'h0004;
  localparam logic [15:0] ADDR_FIRST  = 16'h0010;
  localparam logic [15:0] ADDR_EPOCH0 = 16'h0018;
  localparam logic [15:0] ADDR_EPOCH1 = 16'h0020;
  localparam logic [15:0] ADDR_CLAMP  = 16'h002C;
  localparam logic [15:0] ADDR_FRAMES = 16'h0034;
  localparam logic [15:0] ADDR_CODE_CFG   = 16'h0080;
  localparam logic [15:0] ADDR_CODE_CHIPS = 16'h00C0;
  localparam logic [15:0] BASE_COEF  = 16'h1000;
  localparam logic [15:0] BASE_PATH  = 16'h1800;
  localparam logic [15:0] BASE_FRAME = 16'h2000;
  localparam logic [15:0] BASE_TRUTH = 16'h2800;
  localparam logic [15:0] BASE_WAVE  = 16'h4000;
  localparam logic [27:0] ID_CODE    = 28'h414_E000;

  // tau at the epochs' setting; the frames follow within a millisecond
  localparam logic [39:0] TAU_SET = 40'h7F_0000_0000;

  // Delay aimed for: 200,000 time units from the second-order part
  localparam longint DELAY_AIM = 64'd200000 << 16;

  localparam int NUM_ANCHORS = 4;
  localparam int ANCHOR[NUM_ANCHORS]    = '{40, 41, 42, 43};
  localparam bit EPOCH_SEL[NUM_ANCHORS] = '{1'b0, 1'b1, 1'b0, 1'b1};
  localparam int D2[NUM_ANCHORS]        = '{2047, 2047, -2048, -2048};
  localparam int CFO[NUM_ANCHORS]       = '{300, -700, 0, 1500};

  // DEVICE
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic [39:0] sys_time = '0;
  logic        sys_slot = 1'b0;
  logic        smp_valid;
  logic        smp_sof;
  logic [47:0] smp_i;
  logic [47:0] smp_q;
  logic        rpt_ready;
  logic [15:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic [7:0]  scan_out;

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
    .rpt_valid (1'b0),
    .rpt_data  (64'd0),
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

  // CLOCKS
  // pclk starts at an odd offset, so the two clocks share no edge pattern
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.7;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // SCOREBOARD
  ane_ref      model;
  int          num_paths;
  int          errors = 0;
  int          sample_errors = 0;
  int          words_checked = 0;
  int          edge_count = 0;
  int          processed_edge = 0;
  logic [39:0] time_offset = 40'h00_1234_5678;
  bit          trigger_plan[int];
  int          trigger_result[int];
  ane_frame    frame_at[int];
  bit          slot_driven = 1'b0;
  logic [39:0] time_driven = '0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at edge %0d: %s", edge_count, message);
  endfunction

  function automatic logic [39:0] time_at(int edge_number);
    return time_offset + 40'((longint'(edge_number) * 3072) / 5);
  endfunction

  always @(posedge clk) edge_count <= edge_count + 1;

  // Runs at every falling edge of clk: books the trigger that the design
  // sampled at the last rising edge, checks the sample word launched there
  // and drives the inputs for the next edge.
  always @(negedge clk) begin : monitor
    int          e;
    ane_frame    frame;
    bit          exp_valid;
    bit          exp_sof;
    logic [47:0] exp_i;
    logic [47:0] exp_q;

    e = edge_count;
    if (slot_driven) begin
      frame = null;
      trigger_result[e] = model.trigger(e, time_driven, frame);
      if (frame != null) frame_at[e] = frame;
    end

    if (e >= 2) begin
      model.bus_word(e, exp_valid, exp_sof, exp_i, exp_q);
      if (smp_valid !== exp_valid || smp_sof !== exp_sof || smp_i !== exp_i || smp_q !== exp_q) begin
        errors++;
        sample_errors++;
        if (sample_errors <= ERROR_PRINT_LIMIT) begin
          $display("ERROR at edge %0d: sample word: expected valid %b sof %b i %h q %h, got valid %b sof %b i %h q %h%s",
                   e, exp_valid, exp_sof, exp_i, exp_q, smp_valid, smp_sof, smp_i, smp_q, window_note(e));
        end
      end
      if (exp_valid) words_checked++;
    end

    time_driven = time_at(e + 1);
    sys_time = time_driven;
    slot_driven = trigger_plan.exists(e + 1);
    sys_slot = slot_driven;
    processed_edge = e;
  end

  function automatic string window_note(int e);
    if (model.windows.size() == 0) return "";
    return $sformatf(" (anchor %0d, word %0d of %0d)", model.windows[0].anchor,
                     e - model.windows[0].trigger_edge - LATENCY, model.windows[0].len);
  endfunction

  // APB MASTER
  // One caller at a time: the sequence below.
  task automatic apb_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err);
    int waits;
    rdata = '0;
    err = 1'b0;
    @(negedge pclk);
    paddr = addr;
    pwrite = write;
    pwdata = wdata;
    psel = 1'b1;
    penable = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    forever begin
      #1;
      if (pready === 1'b1) begin
        rdata = prdata;
        err = pslverr;
        @(posedge pclk);
        break;
      end
      waits++;
      if (waits > WAIT_LIMIT) begin
        fail($sformatf("APB access to %h never completed", addr));
        break;
      end
      @(negedge pclk);
    end
    #1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic write_reg(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit err;
    apb_access(1'b1, addr, data, unused, err);
    if (err) fail($sformatf("write to %h ended with pslverr", addr));
  endtask

  task automatic read_reg(logic [15:0] addr, output logic [31:0] data);
    bit err;
    apb_access(1'b0, addr, '0, data, err);
    if (err) fail($sformatf("read of %h ended with pslverr", addr));
  endtask

  task automatic write64(logic [15:0] addr, logic [63:0] data);
    write_reg(addr, data[31:0]);
    write_reg(addr + 16'd4, data[63:32]);
  endtask

  task automatic check_reg(logic [15:0] addr, logic [31:0] expected, string name);
    logic [31:0] data;
    read_reg(addr, data);
    if (data !== expected) fail($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  task automatic check64(logic [15:0] addr, logic [63:0] expected, string name);
    logic [63:0] data;
    read_reg(addr, data[31:0]);
    read_reg(addr + 16'd4, data[63:32]);
    if (data !== expected) fail($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  task automatic wait_edge(int e);
    while (processed_edge < e) @(negedge clk);
  endtask

  // CONFIGURATION, WITH THE MODEL KEPT IN STEP
  task automatic set_ctrl(bit enable, int channel);
    write_reg(ADDR_CTRL, {17'd0, 7'(channel), 7'd0, enable});
    model.channel = channel;
    model.set_enable(enable);
  endtask

  task automatic set_epoch(int which, logic [39:0] value);
    write64(which ? ADDR_EPOCH1 : ADDR_EPOCH0, {24'd0, value});
    model.epoch[which] = value;
  endtask

  // Slot 1 only: 31 chips of spreading 1, a ternary pattern from a seed
  task automatic set_code(int slot, int length, int spread, int seed);
    logic [31:0] word;
    int value;
    write_reg(ADDR_CODE_CFG + 16'(4 * slot), {20'd0, 4'(spread - 1), 1'b0, 7'(length)});
    model.code_len[slot] = length;
    model.code_spread[slot] = spread;
    for (int w = 0; w < 8; w++) begin
      for (int i = 0; i < 16; i++) begin
        value = (seed * 7 + (16 * w + i) * 13 + ((16 * w + i) * (16 * w + i)) % 11) % 9;
        word[2 * i +: 2] = (value < 4) ? 2'b01 : (value < 8) ? 2'b11 : (value == 8 && i % 2 == 0) ? 2'b10 : 2'b00;
        model.code_chips[slot][16 * w + i] = word[2 * i +: 2];
      end
      write_reg(ADDR_CODE_CHIPS + 16'(32 * slot + 4 * w), word);
    end
  endtask

  task automatic set_anchor(int anchor, logic [63:0] coef, logic [63:0] path, logic [63:0] frame, logic [63:0] truth);
    write64(BASE_COEF + 16'(8 * anchor), coef);
    write64(BASE_PATH + 16'(8 * anchor), path);
    write64(BASE_FRAME + 16'(8 * anchor), frame);
    write64(BASE_TRUTH + 16'(8 * anchor), truth);
    model.coef[anchor] = coef;
    model.path_mem[anchor] = path;
    model.frame_mem[anchor] = frame;
    model.truth_mem[anchor] = truth;
  endtask

  // Taps of each step from a hash of path, shape, step and tap, within
  // +/-32, so that neighbouring steps share nothing and sums stay clear of
  // saturation
  task automatic load_shape(int path, int shape);
    logic [31:0] word;
    int unsigned hash;
    for (int step = 0; step < 128; step++) begin
      for (int t = 0; t < 4; t++) begin
        hash = 32'(step * 131 + t * 17 + shape * 7 + path * 3 + 1) * 32'h9E37_79B1;
        word[8 * t +: 8] = 8'(int'(hash >> 26) - 32);
      end
      write_reg(BASE_WAVE + 16'(path * 16'h1000 + 4 * (128 * shape + step)), word);
      model.wave[path][128 * shape + step] = word;
    end
  endtask

  // d1 that brings the delay near DELAY_AIM at tau
  function automatic int rate_for(int d2, wide_t tau);
    wide_t p1;
    wide_t u_aim;
    p1 = wide_t'(d2) * tau;
    u_aim = (wide_t'(DELAY_AIM) * (wide_t'(1) << 30)) / tau;
    return int'((u_aim - (p1 >>> 24)) / (wide_t'(1) << 18));
  endfunction

  // SEQUENCE
  initial begin
    logic [31:0] id_value;
    logic [39:0] now;
    wide_t       tau;
    wide_t       drift;
    wide_t       d1;
    int          k;
    ane_frame    frames[$];
    real         watchdog_us;

    model = new(1);
    watchdog_us = 1500.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    fork
      begin
        #(watchdog_us * 1000.0);
        $display("ERROR: watchdog expired after %0.0f us", watchdog_us);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // Both resets at their minimum length
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        #(APB_RESET_PERIODS * PCLK_PERIOD);
        presetn = 1'b1;
      end
    join
    repeat (8) @(negedge clk);

    read_reg(ADDR_ID, id_value);
    num_paths = int'(id_value[3:0]);
    if (id_value[31:4] !== ID_CODE || num_paths < 1 || num_paths > 3) begin
      fail($sformatf("ID reads %h", id_value));
      num_paths = 1;
    end
    model.num_paths = num_paths;

    set_ctrl(1'b0, 13);
    set_code(1, 31, 1, 3);
    for (int p = 0; p < num_paths; p++) begin
      load_shape(p, 3);
      load_shape(p, 4);
    end

    // tau near +TAU_SET on epoch 0 and near -TAU_SET on epoch 1
    now = time_at(processed_edge);
    set_epoch(0, now - TAU_SET);
    set_epoch(1, now + TAU_SET);
    for (int i = 0; i < NUM_ANCHORS; i++) begin
      tau = EPOCH_SEL[i] ? -signed40(TAU_SET) : signed40(TAU_SET);
      set_anchor(ANCHOR[i],
                 {EPOCH_SEL[i], 14'(CFO[i]), 12'(D2[i]), 18'(rate_for(D2[i], tau)), 19'(1000 + 300 * i)},
                 {1'b0, 21'd0, 3'd4, 7'd100, 11'(150 + 40 * i), 3'd3, 7'd120, 11'd0},
                 {13'd0, 8'(8'h50 + i), 16'(16'hB000 + i), 15'(15'h2A00 + i), 2'd1, 1'b1, i == NUM_ANCHORS - 1,
                  8'(i == NUM_ANCHORS - 1 ? ANCHOR[0] : ANCHOR[i + 1])},
                 {15'd0, 1'b1, 8'(16 * i), 40'd0});
    end
    write_reg(ADDR_FIRST, 32'(ANCHOR[0]));
    model.set_first_anchor(8'(ANCHOR[0]));
    set_ctrl(1'b1, 13);
    repeat (24) @(negedge clk);

    // Back to back: each window opens right after the last
    k = processed_edge + 20;
    for (int i = 0; i < NUM_ANCHORS; i++) begin
      trigger_plan[k] = 1;
      wait_edge(k);
      if (!trigger_result.exists(k) || trigger_result[k] != 1 || !frame_at.exists(k)) begin
        fail($sformatf("trigger at edge %0d was not accepted by the model", k));
      end else begin
        frames.push_back(frame_at[k]);
      end
      k = model.last_window_end + 1 - LATENCY;
    end
    wait_edge(model.last_window_end + 2);

    // The frames are the ones meant: no clamp, and the drift term large
    foreach (frames[i]) begin
      d1 = wide_t'(signed'(frames[i].coef[36:19]));
      drift = frames[i].step - 96 * d1;
      tau = signed40(frames[i].t_trig - model.epoch[frames[i].coef[63]]);
      $display("frame %0d: anchor %0d, tau %0d, d2 %0d, d1 %0d, drift term %0d of S %0d, %0d cycles, delay %0d",
               i, frames[i].anchor, tau, signed'(frames[i].coef[48:37]), d1, drift, frames[i].step, frames[i].len,
               frames[i].delay_q >>> 16);
      if (frames[i].clamped) fail($sformatf("frame %0d: delay clamped", i));
      if (((drift < 0 ? -drift : drift) * frames[i].len) >>> 25 < MIN_DRIFT_STEPS) begin
        fail($sformatf("frame %0d: the drift term moves the path by fewer than %0d delay steps", i, MIN_DRIFT_STEPS));
      end
    end
    if (frames.size() != NUM_ANCHORS) fail($sformatf("%0d frames, expected %0d", frames.size(), NUM_ANCHORS));

    for (int i = 0; i < NUM_ANCHORS; i++) begin
      check64(BASE_TRUTH + 16'(8 * ANCHOR[i]), model.truth_mem[ANCHOR[i]], $sformatf("truth word of anchor %0d", ANCHOR[i]));
    end
    check_reg(ADDR_CLAMP, model.clamp_count, "CLAMP_COUNT");
    check_reg(ADDR_FRAMES, model.frame_count, "FRAME_COUNT");

    if (words_checked == 0) fail("no sample word was checked");
    $display("polynomial range: %0d frames, %0d sample words, %0d sample errors, %0d errors",
             frames.size(), words_checked, sample_errors, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
