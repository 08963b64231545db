`timescale 1ns/100fs

module ane_handshake_tb;

  localparam real CLK_PERIOD = 9.615;

  // Every pclk and clk edge falls on a multiple of 0.5 ps. Reset edges are
  // moved 0.3 ps off that grid, so a port never changes at a clock edge.
  localparam real NUDGE = 0.0003;

  localparam logic [31:0] ID_VALUE = 32'h414E_0001;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0D00;
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_FIRST = 16'h0010;
  localparam logic [15:0] ADDR_EPOCH_LOW = 16'h0018;
  localparam logic [15:0] ADDR_EPOCH_HIGH = 16'h001C;
  localparam logic [15:0] ADDR_WORD_LOW = 16'h1018;   // coefficient word of anchor 3
  localparam logic [15:0] ADDR_WORD_HIGH = 16'h101C;

  // An access waits at most 12 clk cycles for its memory, so 40 pclk cycles
  // in the access phase can only mean a lost request or acknowledge.
  localparam int WAIT_LIMIT = 40;

  localparam int HISTORY = 1024;
  localparam int PRINT_LIMIT = 300;

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  real  pclk_period = 25.0;
  real  pclk_phase = 0.5;
  int   pclk_generation = 0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // pclk restarts at a clk rising edge plus its phase whenever the
  // generation changes. While pclk_stop is set it stays low after the
  // current period, and it rises at once when pclk_stop clears.
  bit   pclk_stop = 1'b0;

  initial begin
    forever begin
      int generation;
      if (pclk_stop) begin
        wait (!pclk_stop);
      end else begin
        @(posedge clk);
        #(pclk_phase);
      end
      generation = pclk_generation;
      while (generation == pclk_generation && !pclk_stop) begin
        pclk = 1'b1;
        #(pclk_period / 2.0);
        pclk = 1'b0;
        #(pclk_period / 2.0);
      end
    end
  end

  // DEVICE
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic [15:0] paddr = 16'd0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = 32'd0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        smp_valid;
  logic        smp_sof;
  logic [47:0] smp_i;
  logic [47:0] smp_q;
  logic        rpt_ready;
  logic [7:0]  scan_out;

  ane_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pclk      (pclk),
    .presetn   (presetn),
    .sys_time  (40'd0),
    .sys_slot  (1'b0),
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

  // EDGE HISTORY
  // pclk_count numbers the rising edges. Read between edges it is the number
  // of the next one.
  int unsigned pclk_count = 0;
  int unsigned apb_reset_count = 0;
  logic        presetn_at [HISTORY];

  always @(posedge pclk) begin
    presetn_at[pclk_count % HISTORY] <= presetn;
    pclk_count <= pclk_count + 1;
    if (!presetn) begin
      apb_reset_count <= apb_reset_count + 1;
    end
  end

  // The APB domain is in reset after edge n when presetn was low at edge n - 1
  function automatic bit apb_reset_between(input int unsigned first, input int unsigned last);
    for (int unsigned n = first; n <= last; n++) begin
      if (presetn_at[n % HISTORY] == 1'b0) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Low intervals of rst_n
  realtime core_fall = 0.0;
  realtime core_low_from [$];
  realtime core_low_to [$];

  always @(negedge rst_n) core_fall = $realtime;

  always @(posedge rst_n) begin
    core_low_from.push_back(core_fall);
    core_low_to.push_back($realtime);
    if (core_low_from.size() > 64) begin
      void'(core_low_from.pop_front());
      void'(core_low_to.pop_front());
    end
  end

  function automatic bit core_reset_between(input realtime from, input realtime to);
    if (!rst_n && core_fall <= to) return 1'b1;
    foreach (core_low_from[i]) begin
      if (core_low_from[i] <= to && core_low_to[i] >= from) return 1'b1;
    end
    return 1'b0;
  endfunction

  // REFERENCE
  // Sets of values that a register may hold. A core reset clears
  // FIRST_ANCHOR, so only 0 remains once rst_n has been low.
  bit [255:0]  first_possible = 256'd1;
  logic [63:0] word_value [$];
  logic [63:0] word_mask [$];
  logic [31:0] staged_value;
  bit          staged_known = 1'b0;
  int unsigned staged_resets;
  logic [31:0] held_low;
  bit          held_known = 1'b0;
  int unsigned held_resets;

  always @(posedge rst_n) first_possible = 256'd1;

  function automatic bit word_matches(input logic [63:0] value, input logic [63:0] mask);
    foreach (word_value[i]) begin
      if (((word_value[i] ^ value) & word_mask[i] & mask) == 64'd0) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void word_commit(input logic [31:0] high, input bit keep_old);
    logic [63:0] mask;
    bit staged_valid;
    staged_valid = staged_known && staged_resets == apb_reset_count;
    mask = staged_valid ? '1 : {32'hFFFF_FFFF, 32'd0};
    if (!keep_old) begin
      word_value.delete();
      word_mask.delete();
    end
    word_value.push_back({high, staged_value});
    word_mask.push_back(mask);
  endfunction

  // CASE BOOKKEEPING
  string       case_name;
  int          case_index = 0;
  int          case_failed;
  bit          case_hung = 1'b0;
  int          cases_run = 0;
  int          cases_failed = 0;
  int          lines_printed = 0;
  int          access_index;
  int          accesses_checked = 0;
  int          reads_checked = 0;
  int          refused_writes = 0;
  int          log_case = -1;
  int          case_limit = 1000000;
  logic [7:0]  next_value = 8'd1;

  function automatic logic [7:0] fresh_value();
    logic [7:0] value;
    value = next_value;
    next_value = (next_value == 8'd255) ? 8'd1 : next_value + 8'd1;
    return value;
  endfunction

  function automatic void fail(input string invariant, input string detail);
    if (case_failed == 0) begin
      cases_failed++;
    end
    case_failed++;
    if (case_failed <= 3 && lines_printed < PRINT_LIMIT) begin
      $display("FAIL case %0d (%s) access %0d: %s: %s", case_index, case_name, access_index, invariant, detail);
      lines_printed++;
    end
  endfunction

  // APB MASTER
  typedef enum {
    READ_ID,
    READ_CTRL,
    READ_FIRST,
    WRITE_FIRST,
    WRITE_LOW,
    WRITE_HIGH,
    READ_LOW,
    READ_HIGH,
    WRITE_EPOCH_LOW,
    WRITE_EPOCH_HIGH,
    READ_EPOCH_LOW,
    READ_EPOCH_HIGH
  } access_t;

  function automatic logic [15:0] access_address(input access_t kind);
    case (kind)
      READ_ID:                 return ADDR_ID;
      READ_CTRL:               return ADDR_CTRL;
      READ_FIRST, WRITE_FIRST: return ADDR_FIRST;
      WRITE_LOW, READ_LOW:     return ADDR_WORD_LOW;
      WRITE_EPOCH_LOW, READ_EPOCH_LOW:   return ADDR_EPOCH_LOW;
      WRITE_EPOCH_HIGH, READ_EPOCH_HIGH: return ADDR_EPOCH_HIGH;
      default:                 return ADDR_WORD_HIGH;
    endcase
  endfunction

  function automatic bit access_writes(input access_t kind);
    return kind == WRITE_FIRST || kind == WRITE_LOW || kind == WRITE_HIGH
        || kind == WRITE_EPOCH_LOW || kind == WRITE_EPOCH_HIGH;
  endfunction

  // Response of the last access
  bit          access_completed = 1'b0;
  bit          access_error;
  logic [31:0] access_data;

  // Drives the setup phase at once, so it must be called between pclk
  // edges, and returns 1 ns after the edge that completes the transfer.
  // The bus is driven 1 ns after a rising edge and sampled at the falling
  // edge before the next one, where the APB outputs are steady, so the
  // master never depends on the order of processes woken by one edge.
  task automatic apb_access(input access_t kind, input logic [31:0] value);
    int unsigned setup_edge;
    int unsigned end_edge;
    realtime     setup_time;
    int          waited;
    bit          ready;
    bit          error;
    logic [31:0] data;
    bit          apb_cut;
    bit          core_seen;
    string       what;

    access_completed = 1'b0;
    if (case_hung) return;
    access_index++;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = access_writes(kind);
    paddr = access_address(kind);
    pwdata = value;
    setup_edge = pclk_count;
    @(posedge pclk);
    setup_time = $realtime;
    #(1.0);
    penable = 1'b1;
    waited = 0;
    do begin
      @(negedge pclk);
      ready = pready;
      error = pslverr;
      data = prdata;
      end_edge = pclk_count;
      @(posedge pclk);
      waited++;
    end while (ready !== 1'b1 && waited <= WAIT_LIMIT);
    access_completed = ready === 1'b1;
    access_error = error;
    access_data = data;
    #(1.0);
    psel = 1'b0;
    penable = 1'b0;
    accesses_checked++;
    what = $sformatf("%s at %0h, setup edge at %0.3f ns", kind.name(), access_address(kind), setup_time);

    if (ready !== 1'b1) begin
      fail("no access hangs", $sformatf("%s still waits after %0d pclk cycles", what, WAIT_LIMIT));
      case_hung = 1'b1;
      return;
    end
    if ($isunknown({error, data})) begin
      fail("known response", $sformatf("%s: pslverr %b prdata %h", what, error, data));
      return;
    end

    // A transfer that met the APB side's own reset is done whole or not at all
    apb_cut = setup_edge < 2 || apb_reset_between(setup_edge - 2, end_edge - 2);
    if (apb_cut) begin
      case (kind)
        WRITE_FIRST: first_possible[value[7:0]] = 1'b1;
        WRITE_HIGH:  word_commit(value, 1'b1);
        WRITE_LOW, WRITE_EPOCH_LOW: staged_known = 1'b0;
        READ_LOW, READ_EPOCH_LOW:   held_known = 1'b0;
        default:     ;
      endcase
      return;
    end

    // pslverr only for a core reset that the APB side can have seen
    core_seen = core_reset_between(setup_time - 3.0 * pclk_period, $realtime);
    if (error) begin
      if (!core_seen) begin
        fail("pslverr only for a core reset", $sformatf("%s ended with pslverr, rst_n high throughout", what));
      end
      case (kind)
        WRITE_FIRST: refused_writes++;
        WRITE_HIGH:  word_commit(value, 1'b1);
        READ_LOW, READ_EPOCH_LOW: held_known = 1'b0;
        default:     ;
      endcase
      return;
    end

    // Completed without error
    case (kind)
      READ_ID: begin
        reads_checked++;
        if (data !== ID_VALUE) begin
          fail("read returns its own register", $sformatf("%s returned %h, ID is %h", what, data, ID_VALUE));
        end
      end
      READ_CTRL: begin
        reads_checked++;
        if (data !== CTRL_RESET) begin
          fail("read returns its own register", $sformatf("%s returned %h, CTRL is %h", what, data, CTRL_RESET));
        end
      end
      READ_FIRST: begin
        reads_checked++;
        if (data[31:8] !== 24'd0 || !first_possible[data[7:0]]) begin
          fail("read returns its own register",
               $sformatf("%s returned %h, FIRST_ANCHOR may hold %s", what, data, possible_text()));
        end else begin
          first_possible = '0;
          first_possible[data[7:0]] = 1'b1;
        end
      end
      WRITE_FIRST: begin
        first_possible = '0;
        first_possible[value[7:0]] = 1'b1;
      end
      WRITE_LOW, WRITE_EPOCH_LOW: begin
        staged_value = value;
        staged_known = 1'b1;
        staged_resets = apb_reset_count;
      end
      WRITE_HIGH: begin
        word_commit(value, 1'b0);
      end
      READ_LOW: begin
        reads_checked++;
        if (!word_matches({32'd0, data}, {32'd0, 32'hFFFF_FFFF})) begin
          fail("read returns its own register", $sformatf("%s returned %h, not the low half of any word written", what, data));
        end
        held_low = data;
        held_known = 1'b1;
        held_resets = apb_reset_count;
      end

      // The held half now belongs to EPOCH0, not to the coefficient word
      READ_EPOCH_LOW: begin
        held_known = 1'b0;
      end
      READ_HIGH: begin
        reads_checked++;
        if (held_known && held_resets == apb_reset_count) begin
          if (!word_matches({data, held_low}, '1)) begin
            fail("64-bit word read whole", $sformatf("%s gave the word %h_%h, never written whole", what, data, held_low));
          end else begin
            word_value.delete();
            word_mask.delete();
            word_value.push_back({data, held_low});
            word_mask.push_back('1);
          end
        end
      end
      default: ;
    endcase
  endtask

  function automatic string possible_text();
    string text;
    text = "";
    for (int v = 0; v < 256; v++) begin
      if (first_possible[v]) text = {text, (text == "") ? "" : " or ", $sformatf("%02h", v)};
    end
    return text;
  endfunction

  // A hung handshake stays hung until a reset, so the next case starts
  // from both resets.
  task automatic recover();
    if (case_hung) begin
      case_hung = 1'b0;
      both_resets_low(pclk_period, pclk_phase);
      #(pclk_period / 2.0 + NUDGE);
      rst_n = 1'b1;
      presetn = 1'b1;
      repeat (20) @(posedge pclk);
      #(1.0);
    end
  endtask

  task automatic begin_case(input string name);
    recover();
    if (case_index >= case_limit) begin
      $display("stopped after %0d cases", case_limit);
      $finish;
    end
    case_index++;
    case_name = name;
    case_failed = 0;
    access_index = 0;
    cases_run++;
  endtask

  // Every access below must complete without error once both resets have
  // been high for a while.
  task automatic settled_check();
    if (case_hung) return;
    if (!rst_n || !presetn) begin
      wait (rst_n && presetn);
    end
    repeat (20) @(posedge pclk);
    #(1.0);
    apb_access(READ_FIRST, 32'd0);
    apb_access(READ_ID, 32'd0);
    apb_access(READ_CTRL, 32'd0);
    apb_access(WRITE_FIRST, {24'd0, fresh_value()});
    apb_access(READ_FIRST, 32'd0);
  endtask

  // Both resets low, pclk restarted with its period and phase
  task automatic both_resets_low(input real period, input real phase);
    @(posedge pclk);
    #(pclk_period / 4.0 + NUDGE);
    rst_n = 1'b0;
    presetn = 1'b0;
    pclk_period = period;
    pclk_phase = phase;
    pclk_generation++;

    // 12 pclk periods cover the minimum of 8 pclk and 20 clk periods
    repeat (12) @(posedge pclk);
  endtask

  // RELEASE OF BOTH RESETS
  // offset is rst_n's release less presetn's. The first access's setup
  // phase is sampled at the start-th pclk edge after presetn rises.
  task automatic release_case(input real period, input real phase, input real offset, input int start);
    begin_case($sformatf("release, pclk %0.3f ns, phase %0.1f ns after clk, rst_n %0.1f ns after presetn, first setup at edge %0d",
                         period, phase, offset, start));
    both_resets_low(period, phase);

    fork
      begin
        #(pclk_period / 2.0 + NUDGE + ((offset < 0.0) ? -offset : 0.0));
        presetn = 1'b1;
      end
      begin
        #(pclk_period / 2.0 + NUDGE + ((offset > 0.0) ? offset : 0.0));
        rst_n = 1'b1;
      end
    join_none

    @(posedge presetn);
    if (start > 1) begin
      repeat (start - 1) @(posedge pclk);
      #(1.0);
    end
    apb_access(WRITE_FIRST, {24'd0, fresh_value()});
    apb_access(READ_ID, 32'd0);
    apb_access(READ_CTRL, 32'd0);
    apb_access(READ_FIRST, 32'd0);
    apb_access(WRITE_FIRST, {24'd0, fresh_value()});
    apb_access(READ_ID, 32'd0);
    apb_access(READ_FIRST, 32'd0);
    apb_access(WRITE_FIRST, {24'd0, fresh_value()});
    apb_access(READ_CTRL, 32'd0);
    apb_access(READ_ID, 32'd0);
    apb_access(READ_FIRST, 32'd0);
    apb_access(WRITE_FIRST, {24'd0, fresh_value()});
    apb_access(READ_FIRST, 32'd0);
    apb_access(READ_ID, 32'd0);
    settled_check();
  endtask

  // ONE RESET PULSED DURING AN ACCESS
  // The pulse starts start ns after the target's setup phase is driven, 1 ns
  // after a pclk edge, and lasts exactly its minimum length.
  task automatic pulse_case(input bit core, input access_t target, input real start);
    real length;
    length = core ? ((4.0 * pclk_period > 8.0 * CLK_PERIOD) ? 4.0 * pclk_period : 8.0 * CLK_PERIOD)
                  : ((8.0 * pclk_period > 20.0 * CLK_PERIOD) ? 8.0 * pclk_period : 20.0 * CLK_PERIOD);
    begin_case($sformatf("%s pulse of %0.3f ns, pclk %0.3f ns, phase %0.1f ns after clk, %s, pulse %0.2f ns after its setup is driven",
                         core ? "rst_n" : "presetn", length, pclk_period, pclk_phase, target.name(), start));

    // Known state
    apb_access(WRITE_FIRST, {24'd0, fresh_value()});
    if (target == WRITE_HIGH || target == READ_LOW || target == READ_HIGH) begin
      apb_access(WRITE_LOW, {8'h5A, 8'(case_index), 8'(case_index >> 8), fresh_value()});
      apb_access(WRITE_HIGH, {8'hC3, 8'(case_index), 8'(case_index >> 8), fresh_value()});
      apb_access(READ_LOW, 32'd0);
      if (target == WRITE_HIGH) begin
        apb_access(WRITE_LOW, {8'hA5, 8'(case_index), 8'(case_index >> 8), fresh_value()});
      end
    end

    fork
      begin
        #(start + NUDGE);
        if (core) rst_n = 1'b0;
        else presetn = 1'b0;
        #(length);
        if (core) rst_n = 1'b1;
        else presetn = 1'b1;
      end
    join_none

    case (target)
      WRITE_FIRST: apb_access(WRITE_FIRST, {24'd0, fresh_value()});
      WRITE_HIGH:  apb_access(WRITE_HIGH, {8'h3C, 8'(case_index), 8'(case_index >> 8), fresh_value()});
      default:     apb_access(target, 32'd0);
    endcase
    apb_access(READ_ID, 32'd0);
    apb_access(READ_FIRST, 32'd0);
    apb_access(READ_LOW, 32'd0);
    apb_access(READ_HIGH, 32'd0);
    apb_access(WRITE_FIRST, {24'd0, fresh_value()});
    apb_access(READ_CTRL, 32'd0);
    apb_access(READ_FIRST, 32'd0);
    apb_access(WRITE_FIRST, {24'd0, fresh_value()});
    apb_access(READ_ID, 32'd0);
    apb_access(READ_FIRST, 32'd0);
    settled_check();
    apb_access(READ_LOW, 32'd0);
    apb_access(READ_HIGH, 32'd0);
  endtask

  // CORE RESET WHILE PCLK IS STOPPED
  // pclk stops between accesses, rst_n is pulsed for its minimum length, and
  // pclk restarts restart ns after rst_n rises with a setup phase at its
  // first edge.
  task automatic stopped_case(input real restart);
    real length;
    length = (4.0 * pclk_period > 8.0 * CLK_PERIOD) ? 4.0 * pclk_period : 8.0 * CLK_PERIOD;
    begin_case($sformatf("pclk %0.3f ns stopped, rst_n pulse of %0.3f ns, pclk restarts %0.1f ns after rst_n rises",
                         pclk_period, length, restart));
    apb_access(WRITE_FIRST, {24'd0, fresh_value()});
    apb_access(READ_FIRST, 32'd0);
    repeat (4) @(posedge pclk);
    pclk_stop = 1'b1;
    #(pclk_period + 3.0 + NUDGE);
    fork
      begin
        rst_n = 1'b0;
        #(length);
        rst_n = 1'b1;
      end
      begin
        #(length + restart - NUDGE);
        pclk_stop = 1'b0;
      end
    join_none
    apb_access(WRITE_FIRST, {24'd0, fresh_value()});
    apb_access(READ_ID, 32'd0);
    apb_access(READ_FIRST, 32'd0);
    apb_access(READ_CTRL, 32'd0);
    apb_access(WRITE_FIRST, {24'd0, fresh_value()});
    apb_access(READ_FIRST, 32'd0);
    settled_check();
  endtask

  // Brings both domains up together and gives the word a known value
  task automatic clean_start(input real period, input real phase);
    begin_case($sformatf("start, pclk %0.3f ns, phase %0.1f ns after clk", period, phase));
    both_resets_low(period, phase);
    #(pclk_period / 2.0 + NUDGE);
    rst_n = 1'b1;
    presetn = 1'b1;
    settled_check();
    apb_access(WRITE_LOW, 32'h0123_4567);
    apb_access(WRITE_HIGH, 32'h89AB_CDEF);
    apb_access(READ_LOW, 32'd0);
    apb_access(READ_HIGH, 32'd0);
    if (!word_matches(64'h89AB_CDEF_0123_4567, '1) || word_value.size() != 1) begin
      fail("64-bit word read whole", "the word written at the start did not read back");
    end
  endtask

  // HALVES ACROSS A CORE RESET
  function automatic real core_reset_length();
    return (4.0 * pclk_period > 8.0 * CLK_PERIOD) ? 4.0 * pclk_period : 8.0 * CLK_PERIOD;
  endfunction

  // rst_n is pulsed for its minimum length with no access in flight. The
  // next setup phase is sampled at the fourth pclk edge after rst_n rises,
  // the first edge at which an access may no longer be refused.
  task automatic core_reset_pulse();
    @(posedge pclk);
    #(pclk_period / 4.0 + NUDGE);
    rst_n = 1'b0;
    #(core_reset_length());
    rst_n = 1'b1;
    repeat (3) @(posedge pclk);
    #(1.0);
  endtask

  // Every access here starts while the APB side sees the core up
  task automatic checked_write(input access_t kind, input logic [31:0] value);
    apb_access(kind, value);
    if (access_completed && access_error) begin
      fail("no pslverr once the core is up", $sformatf("%s at %0h ended with pslverr", kind.name(), access_address(kind)));
    end
  endtask

  task automatic checked_read(input access_t kind, input logic [31:0] expected, input string invariant, input string remark);
    apb_access(kind, 32'd0);
    if (!access_completed || $isunknown(access_data)) return;
    reads_checked++;
    if (access_error) begin
      fail("no pslverr once the core is up", $sformatf("%s at %0h ended with pslverr", kind.name(), access_address(kind)));
    end else if (access_data !== expected) begin
      fail(invariant, $sformatf("%s at %0h returned %h, expected %h%s", kind.name(), access_address(kind), access_data, expected, remark));
    end
  endtask

  // EPOCH0 keeps bits 39:0, so a high half reads back as its bits 7:0
  task automatic held_high_case();
    logic [31:0] low;
    logic [31:0] high;
    begin_case($sformatf("held high half, rst_n pulse of %0.3f ns between the reads of EPOCH0, pclk %0.3f ns, phase %0.1f ns after clk",
                         core_reset_length(), pclk_period, pclk_phase));
    low = {8'hE1, 8'(case_index), 8'(case_index >> 8), fresh_value()};
    high = {24'h96A5C3, fresh_value()};
    apb_access(WRITE_FIRST, {24'd0, fresh_value()});
    checked_write(WRITE_EPOCH_LOW, low);
    checked_write(WRITE_EPOCH_HIGH, high);
    checked_read(READ_EPOCH_LOW, low, "EPOCH0 reads back as written", "");

    core_reset_pulse();
    checked_read(READ_EPOCH_HIGH, {24'd0, high[7:0]}, "held high half kept across a core reset",
                 ", where 00000000 is the high half of EPOCH0 after the reset");

    // Core reset seen
    apb_access(READ_FIRST, 32'd0);
    checked_read(READ_EPOCH_LOW, 32'd0, "EPOCH0 cleared by a core reset", "");
    checked_read(READ_EPOCH_HIGH, 32'd0, "EPOCH0 cleared by a core reset", "");
  endtask

  task automatic staged_low_case();
    logic [31:0] low;
    logic [31:0] high;
    begin_case($sformatf("staged low half, rst_n pulse of %0.3f ns between the writes of EPOCH0, pclk %0.3f ns, phase %0.1f ns after clk",
                         core_reset_length(), pclk_period, pclk_phase));
    low = {8'h3C, 8'(case_index), 8'(case_index >> 8), fresh_value()};
    high = {24'h5A69C3, fresh_value()};
    apb_access(WRITE_FIRST, {24'd0, fresh_value()});
    checked_write(WRITE_EPOCH_LOW, low);

    core_reset_pulse();
    checked_write(WRITE_EPOCH_HIGH, high);
    checked_read(READ_EPOCH_LOW, low, "staged low half kept across a core reset", "");
    checked_read(READ_EPOCH_HIGH, {24'd0, high[7:0]}, "staged low half kept across a core reset", "");

    // Core reset seen
    apb_access(READ_FIRST, 32'd0);
  endtask

  // TRACE
  // Cycle-by-cycle view of both handshake ends for the case given by +log
  always @(posedge pclk) begin
    if (case_index == log_case) begin
      $display("%12.3f pclk psel=%b pen=%b pwrite=%b paddr=%h pready=%b pslverr=%b prdata=%h | apb_rst_n=%b rst_n=%b presetn=%b core_up=%b settle=%b req=%b ack_seen=%b",
               $realtime, psel, penable, pwrite, paddr, pready, pslverr, prdata,
               dut.apb_rst_n, rst_n, presetn, dut.u_apb.core_up, dut.u_apb.settle, dut.u_apb.req, dut.u_apb.ack_seen);
    end
  end

  always @(posedge clk) begin
    if (case_index == log_case) begin
      $display("%12.3f clk  core_rst_n=%b req_seen=%b state=%s ack=%b ack_err=%b withdrawn=%b cmd_write=%b cmd_addr=%h ack_rdata=%h first=%h",
               $realtime, dut.core_rst_n, dut.u_regs.req_seen, dut.u_regs.state.name(), dut.u_regs.ack,
               dut.u_regs.ack_err, dut.u_regs.withdrawn, dut.u_regs.cmd_write, {dut.u_regs.cmd_addr, 2'b00},
               dut.u_regs.ack_rdata[31:0], dut.u_regs.cfg_first_anchor);
    end
  end

  // RUN
  real periods [4] = '{25.0, 30.0, 40.0, 100.0};
  real phases [4] = '{0.5, 2.5, 5.0, 7.5};

  initial begin
    string group;
    int    release_cases;
    int    release_failed;
    int    pulse_cases;
    int    pulse_failed;
    int    stopped_cases;
    int    stopped_failed;
    int    halves_cases;
    int    halves_failed;
    real   halves_periods [2] = '{25.0, 100.0};
    real   halves_phases [2] = '{0.5, 5.0};
    access_t targets [5] = '{WRITE_FIRST, READ_ID, READ_FIRST, WRITE_HIGH, READ_LOW};

    // Setup at P1 or P2 ends in reset and puts the next setup at the first or
    // second edge out of reset. Setup at P5 meets settled synchronizers.
    int    starts [3] = '{1, 2, 5};

    if (!$value$plusargs("group=%s", group)) group = "all";
    void'($value$plusargs("log=%d", log_case));
    void'($value$plusargs("limit=%d", case_limit));

    // RELEASE SWEEPS
    release_cases = 0;
    release_failed = 0;
    if (group == "all" || group == "release") begin
      foreach (periods[f]) begin
        real step;
        step = (periods[f] / 25.0 < 3.0) ? periods[f] / 25.0 : 3.0;
        foreach (phases[p]) begin
          for (real offset = -4.0 * periods[f]; offset <= 7.0 * periods[f]; offset += step) begin
            foreach (starts[s]) begin
              int failed_before;
              failed_before = cases_failed;
              release_case(periods[f], phases[p], offset, starts[s]);
              release_cases++;
              release_failed += cases_failed - failed_before;
            end
          end
        end
      end
      $display("release sweeps: %0d cases, %0d failed", release_cases, release_failed);
    end

    // PULSES OF ONE RESET
    pulse_cases = 0;
    pulse_failed = 0;
    if (group == "all" || group == "pulse") begin
      foreach (periods[f]) begin
        for (int p = 0; p < 4; p += 2) begin
          clean_start(periods[f], phases[p + f % 2]);
          for (int core = 1; core >= 0; core--) begin
            foreach (targets[t]) begin
              for (real start = 0.0; start < 12.0 * pclk_period; start += pclk_period / 8.0) begin
                int failed_before;
                failed_before = cases_failed;
                pulse_case(core[0], targets[t], start);
                pulse_cases++;
                pulse_failed += cases_failed - failed_before;
              end
            end
          end
        end
      end
      $display("reset pulses: %0d cases, %0d failed", pulse_cases, pulse_failed);
    end

    // CORE RESET WHILE PCLK IS STOPPED
    stopped_cases = 0;
    stopped_failed = 0;
    if (group == "all" || group == "stopped") begin
      foreach (periods[f]) begin
        clean_start(periods[f], phases[f]);
        for (real restart = -40.0; restart <= 60.0; restart += 1.0) begin
          int failed_before;
          failed_before = cases_failed;
          stopped_case(restart);
          stopped_cases++;
          stopped_failed += cases_failed - failed_before;
        end
      end
      $display("stopped pclk: %0d cases, %0d failed", stopped_cases, stopped_failed);
    end

    // HALVES ACROSS A CORE RESET
    halves_cases = 0;
    halves_failed = 0;
    if (group == "all" || group == "halves") begin
      foreach (halves_periods[f]) begin
        foreach (halves_phases[p]) begin
          int failed_before;
          clean_start(halves_periods[f], halves_phases[p]);
          failed_before = cases_failed;
          held_high_case();
          staged_low_case();
          halves_cases += 2;
          halves_failed += cases_failed - failed_before;
        end
      end
      $display("halves across core resets: %0d cases, %0d failed", halves_cases, halves_failed);
    end

    $display("accesses checked: %0d, reads compared: %0d, writes of FIRST_ANCHOR refused: %0d",
             accesses_checked, reads_checked, refused_writes);
    $display("%0d passed, %0d failed", cases_run - cases_failed, cases_failed);
    if (cases_failed == 0 && cases_run > 0) begin
      $display("HANDSHAKE PASS");
    end else begin
      $display("HANDSHAKE FAIL");
    end
    $finish;
  end

endmodule
