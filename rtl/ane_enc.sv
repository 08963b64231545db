// HRP frame encoder that fills the chip buffer read by the paths.

module ane_enc #(
  parameter int NUM_PATHS = 2,
  parameter int CHIP_AW = 20
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [1:0][6:0]                   cfg_code_len,
  input  logic [1:0][3:0]                   cfg_code_spread,
  input  logic                              code_write,
  input  logic [3:0]                        code_word,
  input  logic [31:0]                       code_wdata,
  output logic [31:0]                       code_rdata,
  input  logic                              load,
  input  logic [63:0]                       frame_word,
  input  logic [7:0]                        seq,
  input  logic [7:0]                        anchor,
  input  logic [39:0]                       ttx,
  output logic [CHIP_AW-1:0]                frame_base,
  input  logic [NUM_PATHS-1:0][CHIP_AW-1:0] rd_ptr,
  input  logic [NUM_PATHS-1:0]              rd_hold,
  output logic [NUM_PATHS-1:0][15:0]        rd_data
);

  localparam int LANES = 5;
  localparam int DATA_CHIPS = 165 * 64;
  localparam logic [13:0] LAST_GROUP = 14'(DATA_CHIPS - LANES);

  // SECDED check vectors of header bits h0 to h12
  localparam logic [64:0] CHECK_VECTOR = {5'd18, 5'd17, 5'd15, 5'd14, 5'd13, 5'd12, 5'd11,
                                         5'd10, 5'd9, 5'd7, 5'd6, 5'd5, 5'd3};

  // SFD symbol signs, symbol 0 in bit 0
  localparam logic [7:0] SFD_NONZERO = 8'b1001_1010;
  localparam logic [7:0] SFD_NEGATIVE = 8'b1000_1000;

  // Position of chip j (0 to 5) inside the symbol: phase within the spreading
  // interval, code chip index and whole symbols, for any length and spread.
  function automatic logic [13:0] chip_position(input logic [2:0] j, input logic [4:0] spread, input logic [6:0] code_len);
    logic [4:0] phase;
    logic [6:0] index;
    logic [2:0] symbols;
    phase = {2'b00, j};
    index = '0;
    for (int t = 0; t < LANES; t++) begin
      if (phase >= spread) begin
        phase = phase - spread;
        index = index + 7'd1;
      end
    end
    symbols = '0;
    for (int t = 0; t < LANES; t++) begin
      if (index >= code_len) begin
        index = index - code_len;
        symbols = symbols + 3'd1;
      end
    end
    return {symbols, index, phase[3:0]};
  endfunction

  function automatic logic [1:0] ternary(input logic nonzero, input logic negative);
    return {nonzero & negative, nonzero};
  endfunction

  // FRAME SEQUENCING
  logic next_valid;
  logic frame_active;
  logic in_data;
  logic produce;
  logic shr_produce;
  logic data_produce;
  logic frame_final;
  logic swap;
  logic shr_final;
  logic data_final;
  logic primed;

  // NEXT FRAME REGISTER
  logic        next_slot;
  logic        next_psr;
  logic [14:0] next_seed;
  logic [79:0] next_message;
  logic [6:0]  next_code_len;
  logic [3:0]  next_spread;       // L - 1
  logic [6:0]  load_code_len;
  logic        next_clk;

  // A code length of 0 is taken as 1
  assign load_code_len = cfg_code_len[frame_word[9]] | 7'(cfg_code_len[frame_word[9]] == 7'd0);

  ane_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_slot <= frame_word[9];
    next_psr <= frame_word[10];
    next_seed <= frame_word[26:12];
    next_message <= {ttx, anchor, frame_word[50:43], seq, frame_word[42:27]};
    next_code_len <= load_code_len;
    next_spread <= cfg_code_spread[frame_word[9]];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (load) begin
      next_valid <= 1'b1;
    end else if (swap) begin
      next_valid <= 1'b0;
    end
  end

  // FRAME LENGTH AND BASE
  // The length of a loaded frame is added to the chain end over the two
  // cycles after its load, so loads must be at least three cycles apart.
  logic [1:0]         length_stage;
  logic [10:0]        symbol_chips;
  logic [CHIP_AW-1:0] frame_end;
  logic [CHIP_AW-1:0] shr_chips;
  logic               length_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length_stage <= '0;
    end else begin
      length_stage <= {length_stage[0], load};
    end
  end

  ane_clock_gate u_length_gate (
    .clk         (clk),
    .enable      (load | (|length_stage)),
    .test_enable (scan_en),
    .gclk        (length_clk)
  );

  assign shr_chips = (CHIP_AW'(symbol_chips) << 3) + (CHIP_AW'(symbol_chips) << (next_psr ? 6 : 4));

  always_ff @(posedge length_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_base <= '0;
      frame_end <= '0;
      symbol_chips <= '0;
    end else begin
      if (load) begin
        frame_base <= frame_end;
      end
      if (length_stage[0]) begin
        symbol_chips <= 11'(next_code_len) * (11'(next_spread) + 11'd1);
      end
      if (length_stage[1]) begin
        frame_end <= frame_end + shr_chips + CHIP_AW'(DATA_CHIPS);
      end
    end
  end

  // CURRENT FRAME
  logic        frame_slot;
  logic        frame_psr;
  logic [79:0] frame_message;
  logic [6:0]  frame_code_len;
  logic [3:0]  frame_spread;
  logic [3:0]  step_phase;
  logic [6:0]  step_index;
  logic [2:0]  step_symbols;
  logic [4:0]  next_spread_len;
  logic        frame_clk;

  assign next_spread_len = {1'b0, next_spread} + 5'd1;

  ane_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (swap),
    .test_enable (scan_en),
    .gclk        (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_slot <= next_slot;
    frame_psr <= next_psr;
    frame_message <= next_message;
    frame_code_len <= next_code_len;
    frame_spread <= next_spread;
    {step_symbols, step_index, step_phase} <= chip_position(3'(LANES), next_spread_len, next_code_len);
  end

  // FRAME CHECK SEQUENCE AND PARITY
  logic [15:0] fcs;
  logic [47:0] parity_bits;

  ane_enc_check u_check (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (swap),
    .message     (frame_message),
    .fcs         (fcs),
    .parity_bits (parity_bits)
  );

  // SYNCHRONIZATION HEADER LANES
  // Lane i carries frame chip 5g + i of group g and steps five chips a cycle.
  logic [LANES-1:0][3:0] lane_phase;
  logic [LANES-1:0][6:0] lane_index;
  logic [LANES-1:0][7:0] lane_symbol;
  logic [LANES-1:0]      lane_valid;
  logic [LANES-1:0][1:0] shr_chips_out;
  logic [2:0]            shr_count;
  logic [7:0]            psr_symbols;
  logic [7:0]            shr_symbols;
  logic [4:0]            spread_len;
  logic [LANES-1:0][1:0] lane_code;
  logic                  lane_clk;

  assign psr_symbols = frame_psr ? 8'd64 : 8'd16;
  assign shr_symbols = psr_symbols + 8'd8;
  assign spread_len = {1'b0, frame_spread} + 5'd1;

  // CODE TABLE
  ane_enc_code #(
    .LANES (LANES)
  ) u_code (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (code_write),
    .word       (code_word),
    .wdata      (code_wdata),
    .rdata      (code_rdata),
    .slot       (frame_slot),
    .chip_index (lane_index),
    .chip_code  (lane_code)
  );

  // Lane chips with the SFD signs
  for (genvar i = 0; i < LANES; i++) begin : g_shr_chip
    logic [1:0] code;
    logic       in_sfd;
    logic       nonzero;
    logic       negative;

    assign code = lane_code[i];
    assign lane_valid[i] = (lane_symbol[i] < shr_symbols);
    assign in_sfd = (lane_symbol[i] >= psr_symbols);
    assign nonzero = lane_valid[i] && (lane_phase[i] == 4'd0) && code[0]
                  && (!in_sfd || SFD_NONZERO[lane_symbol[i][2:0]]);
    assign negative = code[1] ^ (in_sfd && SFD_NEGATIVE[lane_symbol[i][2:0]]);
    assign shr_chips_out[i] = ternary(nonzero, negative);
  end

  // Valid lanes form a prefix of the group
  always_comb begin
    shr_count = '0;
    for (int i = 0; i < LANES; i++) begin
      if (lane_valid[i]) begin
        shr_count = 3'(i + 1);
      end
    end
  end

  assign shr_final = !lane_valid[LANES-1]
                  || ((lane_symbol[LANES-1] == shr_symbols - 8'd1)
                   && (lane_index[LANES-1] == frame_code_len - 7'd1)
                   && (lane_phase[LANES-1] == frame_spread));

  ane_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (swap | shr_produce),
    .test_enable (scan_en),
    .gclk        (lane_clk)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [4:0] phase_sum;
    logic       phase_carry;
    logic [7:0] index_sum;
    logic       index_wrap;

    assign phase_sum = {1'b0, lane_phase[i]} + {1'b0, step_phase};
    assign phase_carry = (phase_sum >= spread_len);
    assign index_sum = {1'b0, lane_index[i]} + {1'b0, step_index} + 8'(phase_carry);
    assign index_wrap = (index_sum >= {1'b0, frame_code_len});

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_phase[i] <= '0;
        lane_index[i] <= '0;
        lane_symbol[i] <= '0;
      end else if (swap) begin
        {lane_symbol[i], lane_index[i], lane_phase[i]} <= {5'd0, chip_position(3'(i), next_spread_len, next_code_len)};
      end else begin
        lane_phase[i] <= phase_carry ? 4'(phase_sum - spread_len) : phase_sum[3:0];
        lane_index[i] <= index_wrap ? 7'(index_sum - {1'b0, frame_code_len}) : index_sum[6:0];
        lane_symbol[i] <= lane_symbol[i] + 8'(step_symbols) + 8'(index_wrap);
      end
    end
  end

  // HEADER BITS WITH SECDED PARITY
  logic [12:0] header;
  logic [4:0]  header_check;
  logic        header_parity;
  logic [18:0] phr;

  // h12 down to h0: P0, P1, extension, ranging, L0 to L6 of length 12, R0, R1
  assign header = {frame_psr, 1'b0, 1'b0, 1'b1, 7'b0011000, 1'b0, 1'b1};

  always_comb begin
    header_check = '0;
    for (int i = 0; i < 13; i++) begin
      for (int m = 0; m < 5; m++) begin
        if (CHECK_VECTOR[5 * i + m]) begin
          header_check[m] = header_check[m] ^ header[i];
        end
      end
    end
    header_parity = ^{header, header_check};
  end

  assign phr = {header_check[0], header_check[1], header_check[2], header_check[3], header_check[4],
                header_parity, header};

  // DATA SYMBOL STEPPER
  // The stepper runs two symbols ahead of the chip groups and yields position
  // bit g0, polarity bit g1 and the eight scrambler bits of the symbol.
  logic [164:0] stream;
  logic [7:0]   stream_index;
  logic         stream_bit;
  logic [14:0]  scrambler;
  logic [14:0]  scrambler_step;
  logic [7:0]   scrambler_bits;
  logic         coded_prev1;
  logic         coded_prev2;
  logic [9:0]   symbol_info;
  logic [9:0]   symbol_now;
  logic [9:0]   symbol_next;
  logic [1:0]   prime_count;
  logic [13:0]  data_chip;
  logic         shift;
  logic         data_clk;

  // Bit i of the register holds s_(n-1-i), so s_(n) to s_(n+7) all come
  // from the register and the sequence advances eight bits in one step.
  always_comb begin
    scrambler_step = {scrambler[6:0], 8'd0};
    for (int i = 0; i < 8; i++) begin
      scrambler_bits[i] = scrambler[13 - i] ^ scrambler[14 - i];
      scrambler_step[7 - i] = scrambler_bits[i];
    end
  end

  assign stream = {2'b00, parity_bits, fcs, frame_message, phr};
  assign stream_bit = (stream_index < 8'd165) && stream[stream_index];
  assign symbol_info = {scrambler_bits, stream_bit ^ coded_prev2, coded_prev1};
  assign primed = (prime_count == 2'd2);
  assign shift = (frame_active && !primed) || (data_produce && (data_chip[5:0] >= 6'(64 - LANES)));

  ane_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (swap | shift | data_produce),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      prime_count <= '0;
      data_chip <= '0;
      stream_index <= '0;
    end else if (swap) begin
      prime_count <= '0;
      data_chip <= '0;
      stream_index <= '0;
    end else begin
      if (!primed) begin
        prime_count <= prime_count + 2'd1;
      end
      if (data_produce) begin
        data_chip <= data_chip + 14'(LANES);
      end
      if (shift) begin
        stream_index <= stream_index + 8'd1;
      end
    end
  end

  always_ff @(posedge data_clk) begin
    if (swap) begin
      scrambler <= next_seed;
      coded_prev1 <= 1'b0;
      coded_prev2 <= 1'b0;
    end else if (shift) begin
      symbol_now <= symbol_next;
      symbol_next <= symbol_info;
      scrambler <= scrambler_step;
      coded_prev1 <= stream_bit;
      coded_prev2 <= coded_prev1;
    end
  end

  // DATA CHIPS
  // A group of five chips crosses at most one symbol boundary, so the chips
  // need only the current and the next symbol.
  logic [LANES-1:0][1:0] data_chips_out;

  for (genvar i = 0; i < LANES; i++) begin : g_data_chip
    logic [6:0] position;
    logic [9:0] info;
    logic       burst;
    logic       scramble;

    assign position = {1'b0, data_chip[5:0]} + 7'(i);
    assign info = position[6] ? symbol_next : symbol_now;
    assign burst = (position[5] == info[0]) && !position[4] && (position[3] == info[2]);
    assign scramble = info[2 + position[2:0]];
    assign data_chips_out[i] = ternary(burst, info[1] ^ scramble);
  end

  assign data_final = (data_chip == LAST_GROUP);

  // GROUP QUEUE
  // Two entries let a group be made whenever the second entry is free at the
  // clock edge, so the buffer's flow control never reaches the lane logic.
  logic                  head_valid;
  logic [2:0]            head_count;
  logic [LANES-1:0][1:0] head_chips;
  logic                  tail_valid;
  logic [2:0]            tail_count;
  logic [LANES-1:0][1:0] tail_chips;
  logic [2:0]            group_count;
  logic [LANES-1:0][1:0] group_chips;
  logic                  push_accept;

  assign produce = !tail_valid && frame_active && (!in_data || primed);
  assign shr_produce = produce && !in_data;
  assign data_produce = produce && in_data;
  assign frame_final = data_produce && data_final;
  assign swap = next_valid && (!frame_active || frame_final);
  assign group_count = in_data ? 3'(LANES) : shr_count;
  assign group_chips = in_data ? data_chips_out : shr_chips_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= produce || tail_valid || (head_valid && !push_accept);
      tail_valid <= (tail_valid || (produce && head_valid)) && !push_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_valid || push_accept) begin
      head_count <= tail_valid ? tail_count : group_count;
      head_chips <= tail_valid ? tail_chips : group_chips;
    end
    if (produce && head_valid) begin
      tail_count <= group_count;
      tail_chips <= group_chips;
    end
  end

  // FRAME SECTION STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      in_data <= 1'b0;
    end else if (swap) begin
      frame_active <= 1'b1;
      in_data <= 1'b0;
    end else begin
      if (frame_final) begin
        frame_active <= 1'b0;
      end
      if (shr_produce && shr_final) begin
        in_data <= 1'b1;
      end
    end
  end

  // CHIP BUFFER
  ane_enc_buffer #(
    .NUM_PATHS (NUM_PATHS),
    .CHIP_AW   (CHIP_AW)
  ) u_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push_valid  (head_valid),
    .push_count  (head_count),
    .push_chips  (head_chips),
    .push_accept (push_accept),
    .rd_ptr      (rd_ptr),
    .rd_hold     (rd_hold),
    .rd_data     (rd_data)
  );

endmodule
