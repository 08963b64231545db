// Control registers, event counters and the arbiters of the anchor and waveform memories.

module ane_regs #(
  parameter int NUM_PATHS = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // HANDSHAKE
  input  logic                       req,
  input  logic                       req_write,
  input  logic                       req_wide,
  input  logic [15:2]                req_addr,
  input  logic [63:0]                req_wdata,
  output logic                       ack,
  output logic                       ack_err,
  output logic [63:0]                ack_rdata,

  // CONFIGURATION
  output logic                       cfg_enable,
  output logic [6:0]                 cfg_channel,
  output logic [7:0]                 cfg_first_anchor,
  output logic [39:0]                cfg_epoch0,
  output logic [39:0]                cfg_epoch1,
  output logic [1:0][6:0]            cfg_code_len,
  output logic [1:0][3:0]            cfg_code_spread,
  output logic                       code_write,
  output logic [3:0]                 code_word,
  output logic [31:0]                code_wdata,
  input  logic [31:0]                code_rdata,
  output logic                       anc_write,
  output logic [7:0]                 anc_write_addr,
  output logic                       refetch,

  // EVENTS AND STATUS
  input  logic                       evt_overrun,
  input  logic                       evt_clamp,
  input  logic                       evt_frame,
  input  logic                       evt_stale,
  input  logic                       evt_report,
  input  logic                       st_window,
  input  logic                       st_waiting,
  input  logic                       st_next_ready,
  input  logic                       st_stat_busy,

  // TRACKER COMMANDS
  output logic                       cmd_stat_clear,
  output logic                       cmd_snap,
  output logic [7:0]                 cmd_snap_anchor,
  output logic                       cmd_snap_clear,
  input  logic [127:0]               snap_data,

  // MEMORY CLIENTS
  input  logic                       fetch_req,
  input  logic [7:0]                 fetch_addr,
  input  logic                       truth_wr,
  input  logic [7:0]                 truth_wr_addr,
  input  logic [63:0]                truth_wr_data,
  input  logic                       trk_truth_req,
  input  logic [7:0]                 trk_truth_addr,
  output logic                       trk_truth_gnt,
  input  logic [NUM_PATHS-1:0]       wave_req,
  input  logic [NUM_PATHS-1:0][9:0]  wave_addr,

  // ANCHOR MEMORY PINS
  output logic                       coef_en,
  output logic                       coef_we,
  output logic [7:0]                 coef_addr,
  output logic [63:0]                coef_wdata,
  input  logic [63:0]                coef_rdata,
  output logic                       path_en,
  output logic                       path_we,
  output logic [7:0]                 path_addr,
  output logic [63:0]                path_wdata,
  input  logic [63:0]                path_rdata,
  output logic                       frame_en,
  output logic                       frame_we,
  output logic [7:0]                 frame_addr,
  output logic [63:0]                frame_wdata,
  input  logic [63:0]                frame_rdata,
  output logic                       truth_en,
  output logic                       truth_we,
  output logic [7:0]                 truth_addr,
  output logic [63:0]                truth_wdata,
  input  logic [63:0]                truth_rdata,

  // WAVEFORM MEMORY PINS
  output logic [NUM_PATHS-1:0]       wave_en,
  output logic [NUM_PATHS-1:0]       wave_we,
  output logic [NUM_PATHS-1:0][9:0]  wave_pin_addr,
  output logic [NUM_PATHS-1:0][31:0] wave_wdata,
  input  logic [NUM_PATHS-1:0][31:0] wave_rdata
);

  // REQUEST SYNCHRONIZER
  logic req_seen;

  ane_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_seen)
  );

  // The synchronizer holds its reset value for two edges after reset, so the
  // request line counts as seen low only from the third edge on.
  logic [1:0] req_settle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_settle <= 2'b00;
    end else begin
      req_settle <= {req_settle[0], 1'b1};
    end
  end

  // ACCESS STATE
  // RELEASE is also the reset state, so no request is taken after a reset
  // until the request line has been seen low.
  typedef enum logic [1:0] {
    RELEASE,
    IDLE,
    EXECUTE,
    READ
  } access_state_t;

  access_state_t state;
  logic          cmd_write;
  logic [15:2]   cmd_addr;
  logic [63:0]   cmd_wdata;
  logic [1:0]    read_wait;
  logic          withdrawn;
  logic          capture;
  logic          finish;
  logic          register_done;
  logic          memory_grant;
  logic          read_done;

  assign capture = (state == IDLE) & req_seen;
  assign read_done = (state == READ) & (read_wait == 2'd2);
  assign finish = register_done | (memory_grant & cmd_write) | read_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RELEASE;
      read_wait <= 2'd0;
      withdrawn <= 1'b0;
      ack <= 1'b0;
    end else begin
      case (state)
        RELEASE: begin
          if (!req_seen & req_settle[1]) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end
        IDLE: begin
          withdrawn <= 1'b0;
          if (req_seen) begin
            state <= EXECUTE;
          end
        end
        EXECUTE, READ: begin
          // A request that drops before it is done was cut off by an APB
          // reset. It still completes whole but is not acknowledged.
          if (!req_seen) begin
            withdrawn <= 1'b1;
          end
          if (memory_grant & ~cmd_write) begin
            read_wait <= 2'd0;
            state <= READ;
          end else if (state == READ) begin
            read_wait <= read_wait + 2'd1;
          end
          if (finish & ~withdrawn & req_seen) begin
            ack <= 1'b1;
            state <= RELEASE;
          end else if (finish) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // REQUEST CAPTURE
  // The core works from its own copy, so the APB side may reuse its
  // registers as soon as a request has been withdrawn.
  logic        cmd_clk;

  ane_clock_gate u_cmd_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gclk        (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_write <= req_write;
    cmd_addr <= req_addr;
    cmd_wdata <= req_wdata;
  end

  // ADDRESS DECODE
  logic       executing;
  logic       register_page;
  logic [5:0] register_index;
  logic       anchor_hit;
  logic [3:0] anchor_select;
  logic [7:0] anchor_word;
  logic [NUM_PATHS-1:0] wave_select;
  logic [9:0] wave_word;

  assign executing = (state == EXECUTE);
  assign register_page = (cmd_addr[15:8] == 8'd0);
  assign register_index = cmd_addr[7:2];

  // 0x1000 coef, 0x1800 path, 0x2000 frame, 0x2800 truth
  assign anchor_hit = (cmd_addr[15:12] == 4'h1) | (cmd_addr[15:12] == 4'h2);
  assign anchor_select[0] = anchor_hit & ~cmd_addr[13] & ~cmd_addr[11];
  assign anchor_select[1] = anchor_hit & ~cmd_addr[13] & cmd_addr[11];
  assign anchor_select[2] = anchor_hit & cmd_addr[13] & ~cmd_addr[11];
  assign anchor_select[3] = anchor_hit & cmd_addr[13] & cmd_addr[11];
  assign anchor_word = cmd_addr[10:3];

  // 0x4000 plus 0x1000 per path
  for (genvar p = 0; p < NUM_PATHS; p++) begin : g_wave_select
    assign wave_select[p] = (cmd_addr[15:12] == 4'(4 + p));
  end
  assign wave_word = cmd_addr[11:2];

  logic memory_hit;
  assign memory_hit = anchor_hit | (|wave_select);

  // REGISTER READ
  logic [31:0] register_rdata;
  logic        register_hit;
  logic [31:0] id_value;
  logic [31:0] overrun_count;
  logic [31:0] clamp_count;
  logic [31:0] stale_count;
  logic [31:0] frame_count;
  logic [31:0] report_count;

  assign id_value = 32'h414E_0000 | 32'(NUM_PATHS);

  logic [6:0]   code_len_read;
  logic [3:0]   code_spread_read;

  assign code_len_read = register_index[0] ? cfg_code_len[1] : cfg_code_len[0];
  assign code_spread_read = register_index[0] ? cfg_code_spread[1] : cfg_code_spread[0];

  always_comb begin
    register_rdata = 32'd0;
    register_hit = register_page;
    casez (register_index)
      6'd0:       register_rdata = id_value;
      6'd1:       register_rdata = {17'd0, cfg_channel, 7'd0, cfg_enable};
      6'd2:       register_rdata = 32'd0;
      6'd3:       register_rdata = {28'd0, st_stat_busy, st_next_ready, st_waiting, st_window};
      6'd4:       register_rdata = {24'd0, cfg_first_anchor};
      6'b00011?:  register_rdata = cfg_epoch0[31:0];
      6'b00100?:  register_rdata = cfg_epoch1[31:0];
      6'd10:      register_rdata = overrun_count;
      6'd11:      register_rdata = clamp_count;
      6'd12:      register_rdata = stale_count;
      6'd13:      register_rdata = frame_count;
      6'd14:      register_rdata = report_count;
      6'd16:      register_rdata = 32'd0;
      6'b0101??:  register_rdata = snap_data[32 * register_index[1:0] +: 32];
      6'b10000?:  register_rdata = {20'd0, code_spread_read, 1'b0, code_len_read};
      6'b11????:  register_rdata = code_rdata;
      default:    register_hit = 1'b0;
    endcase
  end

  // Epoch words are read whole, the high half held on the APB side
  logic [31:0] register_rdata_high;
  assign register_rdata_high = register_index[3] ? {24'd0, cfg_epoch1[39:32]} : {24'd0, cfg_epoch0[39:32]};

  assign register_done = executing & ~memory_hit;

  // REGISTER WRITE STROBES
  logic register_write;
  logic write_ctrl;
  logic write_command;
  logic write_first;
  logic write_epoch0;
  logic write_epoch1;
  logic write_snap;
  logic [4:0] write_counter;
  logic [1:0] write_code_cfg;

  assign register_write = register_done & register_hit & cmd_write;
  assign write_ctrl = register_write & (register_index == 6'd1);
  assign write_command = register_write & (register_index == 6'd2);
  assign write_first = register_write & (register_index == 6'd4);
  assign write_epoch0 = register_write & (register_index[5:1] == 5'd3);
  assign write_epoch1 = register_write & (register_index[5:1] == 5'd4);
  assign write_snap = register_write & (register_index == 6'd16);

  for (genvar c = 0; c < 5; c++) begin : g_write_counter
    assign write_counter[c] = register_write & (register_index == 6'(10 + c));
  end

  for (genvar s = 0; s < 2; s++) begin : g_write_code
    assign write_code_cfg[s] = register_write & (register_index == 6'(32 + s));
  end

  // CONTROL AND FIRST ANCHOR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_channel <= 7'd13;
      cfg_first_anchor <= 8'd0;
      refetch <= 1'b0;
    end else begin
      if (write_ctrl) begin
        cfg_enable <= cmd_wdata[0];
        cfg_channel <= cmd_wdata[14:8];
      end
      if (write_first) begin
        cfg_first_anchor <= cmd_wdata[7:0];
      end
      refetch <= write_first | (write_ctrl & cmd_wdata[0] & ~cfg_enable);
    end
  end

  // RESET THROUGH CLOCK GATES
  // The gates of banks with reset values stay open while rst_n is low. The
  // clear pins reset them anyway, but a simulator that starts with rst_n
  // already low sees no falling edge and relies on a clock edge in reset.
  logic reset_open;
  assign reset_open = ~rst_n;

  // EPOCHS
  logic epoch0_clk;
  logic epoch1_clk;

  ane_clock_gate u_epoch0_gate (
    .clk         (clk),
    .enable      (write_epoch0 | reset_open),
    .test_enable (scan_en),
    .gclk        (epoch0_clk)
  );

  ane_clock_gate u_epoch1_gate (
    .clk         (clk),
    .enable      (write_epoch1 | reset_open),
    .test_enable (scan_en),
    .gclk        (epoch1_clk)
  );

  always_ff @(posedge epoch0_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_epoch0 <= 40'd0;
    end else begin
      cfg_epoch0 <= cmd_wdata[39:0];
    end
  end

  always_ff @(posedge epoch1_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_epoch1 <= 40'd0;
    end else begin
      cfg_epoch1 <= cmd_wdata[39:0];
    end
  end

  // CODE CONFIGURATION
  for (genvar s = 0; s < 2; s++) begin : g_code
    logic cfg_clk;

    ane_clock_gate u_cfg_gate (
      .clk         (clk),
      .enable      (write_code_cfg[s] | reset_open),
      .test_enable (scan_en),
      .gclk        (cfg_clk)
    );

    logic [6:0] code_len;
    logic [3:0] code_spread;

    always_ff @(posedge cfg_clk or negedge rst_n) begin
      if (!rst_n) begin
        code_len <= 7'd127;
        code_spread <= 4'd3;
      end else begin
        code_len <= cmd_wdata[6:0];
        code_spread <= cmd_wdata[11:8];
      end
    end

    assign cfg_code_len[s] = code_len;
    assign cfg_code_spread[s] = code_spread;
  end

  // CODE CHIPS PORT
  // The chip words are held in the encoder. The strobe is not registered, so
  // a word is written at the same edge as the other registers and its read
  // data returns within the access cycle.
  assign code_write = register_write & (register_index[5:4] == 2'b11);
  assign code_word = register_index[3:0];
  assign code_wdata = cmd_wdata[31:0];

  // EVENT COUNTERS
  // A clearing write wins over an event in the same cycle
  logic [4:0]       counter_event;
  logic [4:0][31:0] counter_value;

  assign counter_event = {evt_report, evt_frame, evt_stale, evt_clamp, evt_overrun};

  for (genvar c = 0; c < 5; c++) begin : g_counter
    logic count_clk;

    ane_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (counter_event[c] | write_counter[c] | reset_open),
      .test_enable (scan_en),
      .gclk        (count_clk)
    );

    logic [31:0] count;

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= 32'd0;
      end else if (write_counter[c]) begin
        count <= 32'd0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counter_value[c] = count;
  end

  assign overrun_count = counter_value[0];
  assign clamp_count = counter_value[1];
  assign stale_count = counter_value[2];
  assign frame_count = counter_value[3];
  assign report_count = counter_value[4];

  // TRACKER COMMANDS
  // The snapshot anchor is held until the next snapshot command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_stat_clear <= 1'b0;
      cmd_snap <= 1'b0;
      cmd_snap_anchor <= 8'd0;
      cmd_snap_clear <= 1'b0;
    end else begin
      cmd_stat_clear <= write_command & cmd_wdata[0];
      cmd_snap <= write_snap;
      if (write_snap) begin
        cmd_snap_anchor <= cmd_wdata[7:0];
        cmd_snap_clear <= cmd_wdata[8];
      end
    end
  end

  // ANCHOR MEMORY ARBITERS
  // Scheduler fetch and truth write always win. APB ranks above the tracker
  // on the truth port, so an APB access waits a bounded time.
  logic [3:0] apb_anchor;
  logic [3:0] anchor_grant;

  assign apb_anchor = {4{executing}} & anchor_select;
  assign anchor_grant[0] = apb_anchor[0] & ~fetch_req;
  assign anchor_grant[1] = apb_anchor[1] & ~fetch_req;
  assign anchor_grant[2] = apb_anchor[2] & ~fetch_req;
  assign anchor_grant[3] = apb_anchor[3] & ~fetch_req & ~truth_wr;

  assign coef_en = fetch_req | apb_anchor[0];
  assign coef_we = anchor_grant[0] & cmd_write;
  assign coef_addr = fetch_req ? fetch_addr : anchor_word;
  assign coef_wdata = cmd_wdata;

  assign path_en = fetch_req | apb_anchor[1];
  assign path_we = anchor_grant[1] & cmd_write;
  assign path_addr = fetch_req ? fetch_addr : anchor_word;
  assign path_wdata = cmd_wdata;

  assign frame_en = fetch_req | apb_anchor[2];
  assign frame_we = anchor_grant[2] & cmd_write;
  assign frame_addr = fetch_req ? fetch_addr : anchor_word;
  assign frame_wdata = cmd_wdata;

  assign trk_truth_gnt = trk_truth_req & ~fetch_req & ~truth_wr & ~apb_anchor[3];

  always_comb begin
    if (truth_wr) begin
      truth_addr = truth_wr_addr;
    end else if (fetch_req) begin
      truth_addr = fetch_addr;
    end else if (apb_anchor[3]) begin
      truth_addr = anchor_word;
    end else begin
      truth_addr = trk_truth_addr;
    end
  end

  assign truth_en = truth_wr | fetch_req | trk_truth_req | apb_anchor[3];
  assign truth_we = truth_wr | (anchor_grant[3] & cmd_write);
  assign truth_wdata = truth_wr ? truth_wr_data : cmd_wdata;

  // WAVEFORM MEMORY ARBITERS
  logic [NUM_PATHS-1:0] apb_wave;
  logic [NUM_PATHS-1:0] wave_grant;

  for (genvar p = 0; p < NUM_PATHS; p++) begin : g_wave_port
    assign apb_wave[p] = executing & wave_select[p];
    assign wave_grant[p] = apb_wave[p] & ~wave_req[p];
    assign wave_en[p] = wave_req[p] | apb_wave[p];
    assign wave_we[p] = wave_grant[p] & cmd_write;
    assign wave_pin_addr[p] = wave_req[p] ? wave_addr[p] : wave_word;
    assign wave_wdata[p] = cmd_wdata[31:0];
  end

  assign memory_grant = (|anchor_grant) | (|wave_grant);

  // Lets the scheduler fetch again after APB changed a word of an anchor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      anc_write <= 1'b0;
    end else begin
      anc_write <= (|anchor_grant) & cmd_write;
    end
  end

  assign anc_write_addr = anchor_word;

  // MEMORY READ DATA
  // Read data leaves the wrapper in the third cycle after the grant
  logic [63:0] memory_rdata;

  always_comb begin
    memory_rdata = 64'd0;
    if (anchor_select[0]) memory_rdata = coef_rdata;
    if (anchor_select[1]) memory_rdata = path_rdata;
    if (anchor_select[2]) memory_rdata = frame_rdata;
    if (anchor_select[3]) memory_rdata = truth_rdata;
    for (int p = 0; p < NUM_PATHS; p++) begin
      if (wave_select[p]) memory_rdata = {32'd0, wave_rdata[p]};
    end
  end

  // ACKNOWLEDGE DATA
  // Changes only when a request finishes, so the APB side can sample it
  // after the acknowledge even while a core reset clears the rest.
  logic ack_clk;

  ane_clock_gate u_ack_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gclk        (ack_clk)
  );

  always_ff @(posedge ack_clk) begin
    if (read_done) begin
      ack_rdata <= memory_rdata;
      ack_err <= 1'b0;
    end else if (register_done) begin
      ack_rdata <= {register_rdata_high, register_rdata};
      ack_err <= ~register_hit;
    end else begin
      ack_err <= 1'b0;
    end
  end

endmodule
