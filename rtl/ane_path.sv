// Path synthesizer: delay and carrier accumulators, tap sets, pulse shaping, gain and rotation.

module ane_path #(
  parameter int CHIP_AW = 20
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // FRAME TIMING
  input  logic [14:3]              stage,        // bit i is high i cycles after the trigger edge
  input  logic                     run,          // a window word is at the chip stage

  // FRAME VALUES
  input  logic [34:0]              delay,        // valid in stage 7
  input  logic signed [25:0]       delay_step,
  input  logic signed [16:0]       phase_step,
  input  logic [6:0]               channel,
  input  logic [20:0]              field,        // shape, gain, excess
  input  logic [CHIP_AW-1:0]       frame_base,
  input  logic [18:0]              frame_chips,
  output logic [44:0]              start,        // A0, valid from stage 8

  // WAVEFORM MEMORY
  output logic                     wave_req,
  output logic [9:0]               wave_addr,
  input  logic [31:0]              wave_rdata,

  // CHIP BUFFER
  output logic [CHIP_AW-1:0]       chip_ptr,
  input  logic [15:0]              chip_data,

  // GAIN-WEIGHTED PULSES
  output logic [5:0][16:0]         product_i,
  output logic [5:0][16:0]         product_q
);

  logic [10:0] excess;
  logic [6:0]  gain;
  logic [2:0]  shape_field;

  assign excess = field[10:0];
  assign gain = field[17:11];
  assign shape_field = field[20:18];

  // CLOCK ENABLES
  logic [4:0] run_delay;
  logic       busy;
  logic       setup_clk;
  logic       data_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_delay <= '0;
    end else begin
      run_delay <= {run_delay[3:0], run};
    end
  end

  // The last word of a window leaves the path six cycles after the chip stage
  assign busy = (|stage[14:7]) | run | (|run_delay);

  ane_clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (stage[7] | stage[8]),
    .test_enable (scan_en),
    .gclk        (setup_clk)
  );

  ane_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  // FRAME START
  // Both setup cycles load every register here. The second load repeats the
  // first for the start values and completes the counter origins.
  logic [35:0]        offset;
  logic [35:0]        offset_next;
  logic [2:0]         shape;
  logic [33:0]        accumulator_start;
  logic [27:0]        offset_fifth;
  logic [3:0][17:0]   group_start;
  logic [3:0][2:0]    tap_start;

  // A0 = 640 X with X = Dq + excess * 2^18
  assign offset_next = {1'b0, delay} + {7'd0, excess, 18'd0};

  always_ff @(posedge setup_clk) begin
    offset <= offset_next;
    start <= {offset_next, 9'd0} + {2'd0, offset_next, 7'd0};
    shape <= shape_field;
    accumulator_start <= start[33:0] + (34'(delay_step) <<< 3);
  end

  // With X = 2^25 a + b, the first pulse of phase q lies at sample 5a + g_q,
  // where g_q = q + ((5b + q 2^23) >> 25), so the counters start without a division.
  assign offset_fifth = {3'd0, offset[24:0]} + {1'b0, offset[24:0], 2'd0};

  for (genvar q = 0; q < 4; q++) begin : g_origin
    logic [3:0]  origin;
    logic [17:0] base_group;

    assign base_group = -{7'd0, offset[35:25]};

    assign origin = 4'(q) + 4'((5'(offset_fifth[27:23]) + 5'(q)) >> 2);

    always_ff @(posedge setup_clk) begin
      if (origin == 4'd0) begin
        group_start[q] <= base_group;
        tap_start[q] <= 3'd0;
      end else if (origin <= 4'd5) begin
        group_start[q] <= base_group - 18'd1;
        tap_start[q] <= 3'(4'd5 - origin);
      end else begin
        group_start[q] <= base_group - 18'd2;
        tap_start[q] <= 3'(4'd10 - origin);
      end
    end
  end

  // DELAY ACCUMULATOR
  // Only bits 33:0 reach the tap addresses and sample positions, and no
  // higher bit carries into them, so the upper part of the 48-bit sum is not kept.
  logic [33:0] accumulator;
  logic [33:0] step_extended;

  assign step_extended = 34'(delay_step);

  always_ff @(posedge data_clk) begin
    if (stage[10]) begin
      accumulator <= accumulator_start;
    end else begin
      accumulator <= accumulator + step_extended;
    end
  end

  // EPOCH TIMING
  // A tick samples the next epoch's delay nine cycles before that epoch
  // reaches the chip stage, and starts its refresh reads. A retiring frame
  // stops ticking once a new frame is issued, but its last sample positions
  // still shift, and its last refresh still moves into the active set.
  logic [2:0] epoch_count;
  logic       first_tick;
  logic       boundary;
  logic       tick;
  logic       shift;
  logic [2:0] shift_delay;
  logic       transfer;

  assign boundary = (epoch_count == 3'd0);
  assign tick = boundary && (first_tick || (run && !(|stage[10:3])));
  assign shift = boundary && !first_tick && run;
  assign transfer = shift_delay[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_count <= '0;
      first_tick <= 1'b0;
      shift_delay <= '0;
    end else begin
      epoch_count <= stage[10] ? 3'd0 : epoch_count + 3'd1;
      if (stage[10]) begin
        first_tick <= 1'b1;
      end else if (tick) begin
        first_tick <= 1'b0;
      end
      shift_delay <= {shift_delay[1:0], shift};
    end
  end

  logic [3:0] step_current;             // D7 bits 8:5 of the epoch at the chip stage
  logic [8:0] step_next;

  always_ff @(posedge data_clk) begin
    if (stage[11]) begin
      step_current <= start[33:30];
    end else if (shift) begin
      step_current <= step_next[8:5];
    end
    if (tick) begin
      step_next <= accumulator[33:25];
    end
  end

  // WAVEFORM READS
  // The new frame's four reads take stages 8 to 11. Refresh reads of an
  // epoch take any four of the eight cycles after its tick.
  logic       fill;
  logic [1:0] fill_phase;
  logic [3:0] pending;
  logic [1:0] refresh_phase;
  logic [1:0] read_phase;
  logic [8:0] read_step;

  assign fill = |stage[11:8];
  assign fill_phase = {stage[10] | stage[11], stage[9] | stage[11]};

  always_comb begin
    refresh_phase = 2'd3;
    for (int q = 3; q >= 0; q--) begin
      if (pending[q]) begin
        refresh_phase = 2'(q);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (tick) begin
      pending <= 4'b1111;
    end else if (!fill) begin
      pending[refresh_phase] <= 1'b0;
    end
  end

  assign wave_req = fill | (|pending);
  assign read_phase = fill ? fill_phase : refresh_phase;
  assign read_step = fill ? start[33:25] : step_next;
  assign wave_addr = {shape, read_step[6:5] + read_phase, read_step[4:0]};

  // Read data arrives in the third cycle after the request
  logic [2:0]      flight_valid;
  logic [2:0]      flight_fill;
  logic [2:0][1:0] flight_phase;
  logic            landing;
  logic            landing_fill;
  logic [1:0]      landing_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= '0;
      flight_fill <= '0;
      flight_phase <= '0;
    end else begin
      flight_valid <= {flight_valid[1:0], wave_req};
      flight_fill <= {flight_fill[1:0], fill};
      flight_phase <= {flight_phase[1:0], read_phase};
    end
  end

  assign landing = flight_valid[2];
  assign landing_fill = flight_fill[2];
  assign landing_phase = flight_phase[2];

  // TAP SETS
  logic [3:0][31:0] staging;
  logic [2:0][31:0] fill_taps;
  logic [3:0][31:0] active;
  logic             staging_clk;
  logic             fill_clk;
  logic             active_clk;

  ane_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (landing & ~landing_fill),
    .test_enable (scan_en),
    .gclk        (staging_clk)
  );

  ane_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (landing & landing_fill),
    .test_enable (scan_en),
    .gclk        (fill_clk)
  );

  ane_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (stage[14] | transfer),
    .test_enable (scan_en),
    .gclk        (active_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging[landing_phase] <= wave_rdata;
  end

  // The fourth fill read goes straight to the active set in stage 14
  always_ff @(posedge fill_clk) begin
    if (landing_phase != 2'd3) begin
      fill_taps[landing_phase] <= wave_rdata;
    end
  end

  // A refresh read that lands in the transfer cycle goes straight to the active set
  always_ff @(posedge active_clk) begin
    for (int q = 0; q < 4; q++) begin
      if (stage[14]) begin
        active[q] <= (q < 3) ? fill_taps[q % 3] : wave_rdata;
      end else if (landing && !landing_fill && landing_phase == 2'(q)) begin
        active[q] <= wave_rdata;
      end else begin
        active[q] <= staging[q];
      end
    end
  end

  // GROUP COUNTERS
  // Phase q holds chips j = 4m + q, whose pulses start five samples apart. For
  // lane 0 of the word, u = 6c - q - ((D7 + 32q) >> 7) is kept as 5m + t.
  logic [3:0][17:0] group;
  logic [3:0][2:0]  tap_offset;

  for (genvar q = 0; q < 4; q++) begin : g_counter
    logic [1:0] sample_current;
    logic [1:0] sample_next;
    logic [1:0] sample_change;
    logic [2:0] increment;
    logic [3:0] sum;

    assign sample_current = 2'((step_current + 4'(q)) >> 2);
    assign sample_next = 2'((4'(step_next[8:5]) + 4'(q)) >> 2);
    assign sample_change = sample_next - sample_current;

    // One step a word, less the change of the sample position at an epoch
    always_comb begin
      increment = 3'd1;
      if (shift && sample_change == 2'b01) begin
        increment = 3'd0;
      end else if (shift && sample_change == 2'b11) begin
        increment = 3'd2;
      end
    end

    assign sum = {1'b0, tap_offset[q]} + {1'b0, increment};

    always_ff @(posedge data_clk) begin
      if (stage[11]) begin
        group[q] <= group_start[q];
        tap_offset[q] <= tap_start[q];
      end else if (run) begin
        if (sum >= 4'd5) begin
          group[q] <= group[q] + 18'd2;
          tap_offset[q] <= 3'(sum - 4'd5);
        end else begin
          group[q] <= group[q] + 18'd1;
          tap_offset[q] <= sum[2:0];
        end
      end
    end
  end

  // FIRST CHIP OF THE WORD
  // The chips that reach a word lie within eight of the first one. Offsets
  // are taken from 4 (m0 - 1), since every group is m0 or m0 - 1.
  logic [3:0][3:0]  offset_a;
  logic [3:0][3:0]  offset_b;
  logic [3:0][3:0]  offset_first;
  logic [3:0]       offset_min;

  for (genvar q = 0; q < 4; q++) begin : g_offset
    logic behind;

    assign behind = group[q][0] ^ group[0][0];
    assign offset_a[q] = {1'b0, ~behind, 2'(q)};
    assign offset_b[q] = {~behind, behind, 2'(q)};
    assign offset_first[q] = (tap_offset[q] == 3'd4) ? offset_b[q] : offset_a[q];
  end

  always_comb begin
    offset_min = offset_first[0];
    for (int q = 1; q < 4; q++) begin
      if (offset_first[q] < offset_min) begin
        offset_min = offset_first[q];
      end
    end
  end

  logic signed [19:0] first_chip;
  logic [3:0][2:0]    slot_a;
  logic [3:0][2:0]    slot_b;
  logic [3:0][2:0]    word_offset;
  logic [CHIP_AW-1:0] base;
  logic [18:0]        chips;

  always_ff @(posedge data_clk) begin
    if (stage[12]) begin
      base <= frame_base;
      chips <= frame_chips;
    end
    if (run) begin
      first_chip <= signed'({group[0], 2'd0}) + 20'(signed'({1'b0, offset_min}) - 6'sd4);
      for (int q = 0; q < 4; q++) begin
        slot_a[q] <= 3'(offset_a[q] - offset_min);
        slot_b[q] <= 3'(offset_b[q] - offset_min);
      end
      word_offset <= tap_offset;
    end
  end

  // CHIP POINTER
  // The pointer stays inside the frame, so the encoder can neither overwrite
  // this frame's first chips nor the next frame's.
  logic signed [20:0] remaining;
  logic [19:0]        clamped;
  logic [3:0]         low_count;
  logic [3:0]         high_count;
  logic [3:0]         low_limit;
  logic [3:0]         high_limit;
  logic [3:0][2:0]    lane_slot_a;
  logic [3:0][2:0]    lane_slot_b;
  logic [3:0][2:0]    lane_offset;

  assign remaining = signed'({2'd0, chips}) - 21'(first_chip);

  always_comb begin
    if (first_chip < 0) begin
      clamped = '0;
      low_count = (first_chip < -20'sd8) ? 4'd8 : 4'(-first_chip);
    end else if (remaining <= 0) begin
      clamped = {1'b0, chips};
      low_count = 4'd0;
    end else begin
      clamped = first_chip;
      low_count = 4'd0;
    end
    if (remaining <= 0) begin
      high_count = 4'd0;
    end else if (remaining >= 21'sd8) begin
      high_count = 4'd8;
    end else begin
      high_count = 4'(remaining);
    end
  end

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_ptr <= '0;
    end else if (run_delay[0]) begin
      chip_ptr <= base + CHIP_AW'(clamped);
    end
  end

  always_ff @(posedge data_clk) begin
    low_limit <= low_count;
    high_limit <= high_count;
    lane_slot_a <= slot_a;
    lane_slot_b <= slot_b;
    lane_offset <= word_offset;
  end

  // LANE SELECTS
  logic [5:0][3:0]       tap_valid;
  logic [5:0][3:0][1:0]  tap_index;
  logic [5:0][3:0][2:0]  chip_slot;

  for (genvar lane = 0; lane < 6; lane++) begin : g_lane_select
    for (genvar q = 0; q < 4; q++) begin : g_phase
      logic [3:0] position;
      logic       use_a;
      logic [3:0] index;
      logic [3:0] slot;

      assign position = {1'b0, lane_offset[q]} + 4'(lane);
      assign use_a = (position < 4'd5);
      assign index = use_a ? position : position - 4'd5;
      assign slot = {1'b0, use_a ? lane_slot_a[q] : lane_slot_b[q]};

      always_ff @(posedge data_clk) begin
        tap_valid[lane][q] <= (index != 4'd4) && (slot >= low_limit) && (slot < high_limit);
        tap_index[lane][q] <= index[1:0];
        chip_slot[lane][q] <= 3'(slot - low_limit);
      end
    end
  end

  // PULSE SHAPING
  logic signed [10:0] pulse [6];

  for (genvar lane = 0; lane < 6; lane++) begin : g_shape
    logic signed [8:0] term [4];

    for (genvar q = 0; q < 4; q++) begin : g_term
      logic [1:0]        chip;
      logic signed [8:0] tap;

      assign chip = chip_data[2 * chip_slot[lane][q] +: 2];
      assign tap = 9'(signed'(active[q][8 * tap_index[lane][q] +: 8]));

      // Chip code 01 is +1 and 11 is -1
      always_comb begin
        if (!tap_valid[lane][q] || !chip[0]) begin
          term[q] = '0;
        end else if (chip[1]) begin
          term[q] = -tap;
        end else begin
          term[q] = tap;
        end
      end
    end

    always_ff @(posedge data_clk) begin
      pulse[lane] <= 11'(term[0]) + 11'(term[1]) + 11'(term[2]) + 11'(term[3]);
    end
  end

  // CARRIER ACCUMULATOR
  // Theta0 and W are zero below bit 24, so bits 47:24 are kept.
  logic [23:0]        theta;
  logic [16:0]        phase_current;
  logic [4:0]         phase_origin;
  logic [7:0]         angle;
  logic signed [7:0]  cos_value;
  logic signed [7:0]  sin_value;
  logic signed [7:0]  cos_reg;
  logic signed [7:0]  sin_reg;
  logic [6:0]         gain_current;
  logic signed [7:0]  gain_i;
  logic signed [7:0]  gain_q;
  logic signed [15:0] scaled_i;
  logic signed [15:0] scaled_q;

  assign phase_origin = 5'(excess[4:0] * channel[4:0]);

  always_ff @(posedge data_clk) begin
    if (stage[12]) begin
      theta <= {5'd0 - phase_origin, 19'd0};
      phase_current <= phase_step;
    end else begin
      theta <= theta + 24'(signed'(phase_current));
    end
    angle <= theta[23:16];
  end

  ane_sincos u_sincos (
    .angle     (angle),
    .cos_value (cos_value),
    .sin_value (sin_value)
  );

  assign scaled_i = signed'({1'b0, gain_current}) * cos_reg;
  assign scaled_q = signed'({1'b0, gain_current}) * sin_reg;

  always_ff @(posedge data_clk) begin
    if (stage[14]) begin
      gain_current <= gain;
    end
    cos_reg <= cos_value;
    sin_reg <= sin_value;
    gain_i <= 8'(scaled_i >>> 7);
    gain_q <= 8'(scaled_q >>> 7);
  end

  // GAIN AND ROTATION
  logic signed [16:0] rotated_i [6];
  logic signed [16:0] rotated_q [6];

  always_ff @(posedge data_clk) begin
    for (int lane = 0; lane < 6; lane++) begin
      rotated_i[lane] <= pulse[lane] * gain_i;
      rotated_q[lane] <= pulse[lane] * gain_q;
    end
  end

  // Registered again for the route to the combiner
  always_ff @(posedge data_clk) begin
    for (int lane = 0; lane < 6; lane++) begin
      product_i[lane] <= rotated_i[lane];
      product_q[lane] <= rotated_q[lane];
    end
  end

endmodule
