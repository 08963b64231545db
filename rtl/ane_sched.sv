// Frame scheduler: slot plan walk, anchor state fetch, trigger pipeline and transmit truth.

module ane_sched #(
  parameter int NUM_PATHS = 2,
  parameter int CHIP_AW = 20
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // TIME BASE
  input  logic [39:0]                       sys_time,
  input  logic                              sys_slot,

  // CONFIGURATION
  input  logic                              cfg_enable,
  input  logic [6:0]                        cfg_channel,
  input  logic [7:0]                        cfg_first_anchor,
  input  logic [39:0]                       cfg_epoch0,
  input  logic [39:0]                       cfg_epoch1,
  input  logic [1:0][6:0]                   cfg_code_len,
  input  logic [1:0][3:0]                   cfg_code_spread,
  input  logic                              anc_write,
  input  logic [7:0]                        anc_write_addr,
  input  logic                              refetch,

  // ANCHOR STATE
  output logic                              fetch_req,
  output logic [7:0]                        fetch_addr,
  input  logic [63:0]                       coef_rdata,
  input  logic [63:0]                       path_rdata,
  input  logic [63:0]                       frame_rdata,
  input  logic [63:0]                       truth_rdata,
  output logic                              truth_wr,
  output logic [7:0]                        truth_wr_addr,
  output logic [63:0]                       truth_wr_data,

  // FRAME ENCODER
  output logic                              enc_load,
  output logic [63:0]                       enc_frame_word,
  output logic [7:0]                        enc_seq,
  output logic [7:0]                        enc_anchor,
  output logic [39:0]                       enc_ttx,
  input  logic [CHIP_AW-1:0]                enc_frame_base,
  output logic [NUM_PATHS-1:0][CHIP_AW-1:0] chip_rd_ptr,
  output logic [NUM_PATHS-1:0]              chip_rd_hold,
  input  logic [NUM_PATHS-1:0][15:0]        chip_rd_data,

  // WAVEFORM MEMORIES
  output logic [NUM_PATHS-1:0]              wave_req,
  output logic [NUM_PATHS-1:0][9:0]         wave_addr,
  input  logic [NUM_PATHS-1:0][31:0]        wave_rdata,

  // SAMPLE BUS
  output logic                              smp_valid,
  output logic                              smp_sof,
  output logic [47:0]                       smp_i,
  output logic [47:0]                       smp_q,

  // EVENTS AND STATUS
  output logic                              evt_overrun,
  output logic                              evt_clamp,
  output logic                              evt_frame,
  output logic                              st_window,
  output logic                              st_waiting,
  output logic                              st_next_ready
);

  // Chips of the data part, 165 symbols of 64
  localparam logic [18:0] DATA_CHIPS = 19'd10560;

  // (5 (N - 1)) >> 2 = 5 (j_R >> 2) + 13198, plus the 3 + 32 samples of the window
  localparam logic [18:0] WINDOW_TAIL = 19'd13233;

  // PORT REGISTERS
  logic        slot_reg;
  logic [39:0] time_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_reg <= 1'b0;
    end else begin
      slot_reg <= sys_slot;
    end
  end

  always_ff @(posedge clk) begin
    time_reg <= sys_time;
  end

  // FETCHED ANCHOR STATE
  logic [63:0]                  coef;
  logic [NUM_PATHS-1:0][20:0]   path_fields;
  logic [50:0]                  frame_fields;
  logic [7:0]                   sequence_next;
  logic [7:0]                   anchor;
  logic                         capture;
  logic                         state_clk;

  ane_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gclk        (state_clk)
  );

  always_ff @(posedge state_clk) begin
    coef <= coef_rdata;
    for (int p = 0; p < NUM_PATHS; p++) begin
      path_fields[p] <= path_rdata[21 * p +: 21];
    end
    frame_fields <= frame_rdata[50:0];
    sequence_next <= truth_rdata[47:40] + 8'd1;
  end

  // TRIGGER
  logic       enable_reg;
  logic       enable_rise;
  logic       first_request;
  logic       next_ready;
  logic       hit;
  logic       waiting;
  logic [4:0] wait_count;
  logic       window_open;
  logic [19:0] window_left;
  logic       window_busy;
  logic       trigger;
  logic       overrun;
  logic       accept;
  logic [14:1] stage;

  assign enable_rise = cfg_enable & ~enable_reg;

  // Enabling or writing FIRST_ANCHOR restarts the plan
  assign first_request = enable_rise | refetch;
  assign waiting = (wait_count != 5'd0);

  // The window counter holds n - 6c for the word at the paths' chip stage,
  // twelve cycles after its trigger. A trigger opens its window after the
  // current one ends only when fewer than 72 samples are left.
  assign window_busy = window_open && (window_left >= 20'd72);
  assign trigger = slot_reg & cfg_enable;
  assign overrun = trigger & (waiting | window_busy | ~next_ready | first_request | hit);
  assign accept = trigger & ~overrun;

  assign evt_overrun = overrun;
  assign evt_frame = accept;
  assign st_waiting = waiting;
  assign st_next_ready = next_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_reg <= 1'b0;
      wait_count <= '0;
      stage <= '0;
    end else begin
      enable_reg <= cfg_enable;
      if (accept) begin
        wait_count <= 5'd19;
      end else if (waiting) begin
        wait_count <= wait_count - 5'd1;
      end
      stage <= {stage[13:1], accept};
    end
  end

  // ISSUE
  logic signed [39:0] tau;
  logic [39:0]        trigger_time;
  logic [6:0]         channel;
  logic [6:0]         code_length;
  logic [11:0]        symbol_chips;
  logic               psr;
  logic [18:0]        rmarker;
  logic [18:0]        rmarker_samples;
  logic [18:0]        frame_chips;
  logic [39:0]        payload_time;
  logic [CHIP_AW-1:0] frame_base;
  logic [12:0]        start_max;
  logic [18:0]        window_length;
  logic [NUM_PATHS-1:0][44:0] start;
  logic [12:0]        start_largest;
  logic               frame_clk;

  // A code length of 0 counts as 1
  assign code_length = (cfg_code_len[frame_fields[9]] == 7'd0) ? 7'd1 : cfg_code_len[frame_fields[9]];

  logic [NUM_PATHS-1:0][12:0] start_whole;

  for (genvar p = 0; p < NUM_PATHS; p++) begin : g_start
    assign start_whole[p] = start[p][44:32];
  end

  always_comb begin
    start_largest = start_whole[0];
    for (int p = 1; p < NUM_PATHS; p++) begin
      if (start_whole[p] > start_largest) begin
        start_largest = start_whole[p];
      end
    end
  end

  ane_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (accept | stage[1] | stage[2] | stage[4] | stage[8] | stage[9]),
    .test_enable (scan_en),
    .gclk        (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (accept) begin
      tau <= time_reg - (coef[63] ? cfg_epoch1 : cfg_epoch0);
      trigger_time <= time_reg;
      channel <= cfg_channel;
      symbol_chips <= 12'(code_length) * (12'(cfg_code_spread[frame_fields[9]]) + 12'd1);
      psr <= frame_fields[10];
    end

    // RMARKER chip j_R = (PSR + 8) Lsym with PSR 16 or 64
    if (stage[1]) begin
      rmarker <= (19'(symbol_chips) << (psr ? 6 : 4)) + (19'(symbol_chips) << 3);
    end

    if (stage[2]) begin
      payload_time <= trigger_time + 40'd12288 + {14'd0, rmarker, 7'd0};
      frame_chips <= rmarker + DATA_CHIPS;
      rmarker_samples <= 19'(rmarker[18:2]) * 19'd5;
    end

    if (stage[4]) begin
      frame_base <= enc_frame_base;
    end

    if (stage[8]) begin
      start_max <= start_largest;
    end

    if (stage[9]) begin
      window_length <= 19'(start_max) + rmarker_samples + WINDOW_TAIL;
    end
  end

  // FRAME ENCODER
  assign enc_load = stage[3];
  assign enc_frame_word = {13'd0, frame_fields};
  assign enc_seq = sequence_next;
  assign enc_anchor = anchor;
  assign enc_ttx = payload_time;

  // POLYNOMIAL
  logic [34:0]        delay;
  logic signed [25:0] delay_step;
  logic signed [16:0] phase_step;

  ane_poly u_poly (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (stage[1]),
    .tau        (tau),
    .d0         (coef[18:0]),
    .d1         (coef[36:19]),
    .d2         (coef[48:37]),
    .cfo        (coef[62:49]),
    .clamp      (evt_clamp),
    .delay      (delay),
    .delay_step (delay_step),
    .phase_step (phase_step)
  );

  // WINDOW
  // The counter holds n - 6c for the word c at the chip stage of the paths.
  logic       run;
  logic [5:0] word_valid;
  logic [5:0] word_sof;

  assign run = window_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      window_left <= '0;
      word_valid <= '0;
      word_sof <= '0;
    end else begin
      if (stage[11]) begin
        window_open <= 1'b1;
        window_left <= {1'b0, window_length};
      end else if (window_open) begin
        window_open <= (window_left >= 20'd6);
        window_left <= window_left - 20'd6;
      end
      word_valid <= {word_valid[4:0], run};
      word_sof <= {word_sof[4:0], stage[12]};
    end
  end

  // PATHS
  logic [NUM_PATHS-1:0][5:0][16:0] product_i;
  logic [NUM_PATHS-1:0][5:0][16:0] product_q;

  assign chip_rd_hold = '1;

  for (genvar p = 0; p < NUM_PATHS; p++) begin : g_path
    ane_path #(
      .CHIP_AW (CHIP_AW)
    ) u_path (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .stage       (stage[14:3]),
      .run         (run),
      .delay       (delay),
      .delay_step  (delay_step),
      .phase_step  (phase_step),
      .channel     (channel),
      .field       (path_fields[p]),
      .frame_base  (frame_base),
      .frame_chips (frame_chips),
      .start       (start[p]),
      .wave_req    (wave_req[p]),
      .wave_addr   (wave_addr[p]),
      .wave_rdata  (wave_rdata[p]),
      .chip_ptr    (chip_rd_ptr[p]),
      .chip_data   (chip_rd_data[p]),
      .product_i   (product_i[p]),
      .product_q   (product_q[p])
    );
  end

  // COMBINER
  ane_comb #(
    .NUM_PATHS (NUM_PATHS)
  ) u_comb (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid     (word_valid[5]),
    .sof       (word_sof[5]),
    .product_i (product_i),
    .product_q (product_q),
    .smp_valid (smp_valid),
    .smp_sof   (smp_sof),
    .smp_i     (smp_i),
    .smp_q     (smp_q)
  );

  assign st_window = smp_valid;

  // TRANSMIT TRUTH
  // e_R = n_R / 48 is formed one bit a cycle, most significant first, and
  // each quotient bit is folded into the product e_R S at once. A_tot / 2^23
  // is then divided by 5, five bits a cycle.
  typedef enum logic [2:0] {
    TRUTH_IDLE,
    TRUTH_PRODUCT,
    TRUTH_TOTAL,
    TRUTH_QUOTIENT,
    TRUTH_WRITE
  } truth_state_t;

  truth_state_t       truth_state;
  logic [3:0]         truth_count;
  logic               truth_busy;
  logic [44:0]        truth_start;
  logic signed [25:0] truth_step;
  logic [14:0]        dividend;
  logic [1:0]         remainder_three;
  logic signed [39:0] product;
  logic [29:0]        quotient;
  logic [2:0]         remainder_five;
  logic               truth_clk;

  ane_clock_gate u_truth_gate (
    .clk         (clk),
    .enable      (stage[8] | (truth_state != TRUTH_IDLE)),
    .test_enable (scan_en),
    .gclk        (truth_clk)
  );

  // One step of the division by 3
  logic [2:0]         partial_three;
  logic               bit_three;
  logic signed [39:0] addend;

  assign partial_three = {remainder_three, dividend[14]};
  assign bit_three = (partial_three >= 3'd3);
  assign addend = bit_three ? 40'(truth_step) : 40'sd0;

  // Five steps of the division by 5
  logic [29:0] quotient_next;
  logic [2:0]  remainder_next;

  always_comb begin
    logic [3:0] partial;
    quotient_next = quotient;
    remainder_next = remainder_five;
    for (int i = 0; i < 5; i++) begin
      partial = {remainder_next, quotient_next[29]};
      quotient_next = {quotient_next[28:0], partial >= 4'd5};
      remainder_next = (partial >= 4'd5) ? 3'(partial - 4'd5) : partial[2:0];
    end
  end

  // A_tot = A_R + (120 + 5 j_R / 4) 2^32 with A_R = A0 + 8 e_R S
  logic signed [51:0] total_start;
  logic signed [51:0] total_drift;
  logic signed [51:0] total_offset;
  logic signed [51:0] total;

  assign total_start = signed'({7'd0, truth_start});
  assign total_drift = 52'(product) <<< 3;
  assign total_offset = signed'({1'b0, 19'(rmarker_samples + 19'd120), 32'd0});
  assign total = total_start + total_drift + total_offset;

  always_ff @(posedge truth_clk) begin
    case (truth_state)
      TRUTH_IDLE: begin
        truth_start <= start[0];
        truth_step <= delay_step;
        dividend <= 15'((19'(start[0][44:32]) + rmarker_samples) >> 4);
        remainder_three <= '0;
        product <= '0;
      end
      TRUTH_PRODUCT: begin
        dividend <= {dividend[13:0], 1'b0};
        remainder_three <= bit_three ? 2'(partial_three - 3'd3) : partial_three[1:0];
        product <= (product <<< 1) + addend;
      end
      TRUTH_TOTAL: begin
        quotient <= {1'b0, total[51:23]};
        remainder_five <= '0;
      end
      TRUTH_QUOTIENT: begin
        quotient <= quotient_next;
        remainder_five <= remainder_next;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      truth_state <= TRUTH_IDLE;
      truth_count <= '0;
      truth_busy <= 1'b0;
      truth_wr <= 1'b0;
    end else begin
      truth_wr <= 1'b0;
      if (accept) begin
        truth_busy <= 1'b1;
      end else if (truth_wr) begin
        truth_busy <= 1'b0;
      end
      case (truth_state)
        TRUTH_IDLE: begin
          if (stage[8]) begin
            truth_state <= TRUTH_PRODUCT;
            truth_count <= 4'd14;
          end
        end
        TRUTH_PRODUCT: begin
          truth_count <= truth_count - 4'd1;
          if (truth_count == 4'd0) begin
            truth_state <= TRUTH_TOTAL;
          end
        end
        TRUTH_TOTAL: begin
          truth_state <= TRUTH_QUOTIENT;
          truth_count <= 4'd5;
        end
        TRUTH_QUOTIENT: begin
          truth_count <= truth_count - 4'd1;
          if (truth_count == 4'd0) begin
            truth_state <= TRUTH_WRITE;
          end
        end
        default: begin
          truth_state <= TRUTH_IDLE;
          truth_wr <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge truth_clk) begin
    if (truth_state == TRUTH_WRITE) begin
      truth_wr_addr <= anchor;
      truth_wr_data <= {15'd0, 1'b1, sequence_next, trigger_time + 40'(quotient)};
    end
  end

  // SLOT PLAN AND STATE FETCH
  // The next anchor is fetched once the issued frame's truth word is
  // written. A write to the fetched anchor during or after its fetch
  // repeats it, so a frame always sees the words at the end of its fetch.
  logic       fetch_pending;
  logic       from_first;
  logic [7:0] next_anchor;
  logic [1:0] fetch_count;

  assign fetch_req = fetch_pending & ~truth_busy & ~first_request;
  assign fetch_addr = from_first ? cfg_first_anchor : next_anchor;
  assign hit = anc_write && !truth_busy && (fetch_req || (fetch_count != 2'd0) || next_ready)
            && (anc_write_addr == (fetch_req ? fetch_addr : anchor));
  assign capture = (fetch_count == 2'd1) & ~hit & ~first_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pending <= 1'b0;
      from_first <= 1'b0;
      next_anchor <= '0;
      anchor <= '0;
      fetch_count <= '0;
      next_ready <= 1'b0;
    end else begin
      if (fetch_req) begin
        anchor <= fetch_addr;
        next_anchor <= fetch_addr;
        from_first <= 1'b0;
        fetch_count <= 2'd3;
        fetch_pending <= 1'b0;
      end else if (fetch_count != 2'd0) begin
        fetch_count <= fetch_count - 2'd1;
      end
      if (capture) begin
        next_ready <= 1'b1;
      end
      if (accept) begin
        next_anchor <= frame_fields[8] ? cfg_first_anchor : frame_fields[7:0];
        fetch_pending <= 1'b1;
        next_ready <= 1'b0;
      end
      if (hit) begin
        fetch_pending <= 1'b1;
        fetch_count <= '0;
        next_ready <= 1'b0;
      end
      if (first_request) begin
        from_first <= 1'b1;
        fetch_pending <= 1'b1;
        fetch_count <= '0;
        next_ready <= 1'b0;
      end
    end
  end

endmodule
