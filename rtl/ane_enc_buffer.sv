// Circular chip buffer with per-path read windows and write flow control.

module ane_enc_buffer #(
  parameter int NUM_PATHS = 2,
  parameter int CHIP_AW = 20
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              push_valid,
  input  logic [2:0]                        push_count,
  input  logic [4:0][1:0]                   push_chips,
  output logic                              push_accept,
  input  logic [NUM_PATHS-1:0][CHIP_AW-1:0] rd_ptr,
  input  logic [NUM_PATHS-1:0]              rd_hold,
  output logic [NUM_PATHS-1:0][15:0]        rd_data
);

  localparam int ROWS = 16;

  logic [CHIP_AW-1:0] write_ptr;

  // ROOM AHEAD OF EVERY HELD READER
  // A chip may be written when it lies less than 128 chips after the reader's
  // position. The distance is taken modulo 2^CHIP_AW and read as signed, so a
  // reader ahead of the write pointer never blocks it.
  logic [NUM_PATHS-1:0] room_ok;

  for (genvar p = 0; p < NUM_PATHS; p++) begin : g_room
    logic [CHIP_AW-1:0] distance;

    assign distance = rd_ptr[p] - write_ptr;
    assign room_ok[p] = !rd_hold[p]
                     || !distance[CHIP_AW-1]
                     || ((&distance[CHIP_AW-1:7]) && (distance[6:0] >= 7'(push_count)));
  end

  assign push_accept = push_valid && (&room_ok);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else if (push_accept) begin
      write_ptr <= write_ptr + CHIP_AW'(push_count);
    end
  end

  // WRITE WINDOW OVER TWO ROWS
  logic [2:0]        offset;
  logic [3:0]        row;
  logic [15:0][1:0]  window;
  logic [15:0]       window_write;

  assign offset = write_ptr[2:0];
  assign row = write_ptr[6:3];

  always_comb begin
    window = '0;
    window_write = '0;
    for (int i = 0; i < 5; i++) begin
      if (3'(i) < push_count) begin
        window[4'(offset) + 4'(i)] = push_chips[i];
        window_write[4'(offset) + 4'(i)] = 1'b1;
      end
    end
  end

  // CHIP ROWS
  logic [127:0][1:0] chips;

  // A row's clock runs whenever the head group touches it, so the late
  // accept reaches only the chip selects and not the clock gate enable.
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic            low_row;
    logic            high_row;
    logic            row_touched;
    logic            low_write;
    logic            high_write;
    logic            row_clk;
    logic [7:0][1:0] cells;

    assign low_row = (row == 4'(r));
    assign high_row = (row + 4'd1 == 4'(r));
    assign row_touched = push_valid && ((low_row && (|window_write[7:0])) || (high_row && (|window_write[15:8])));
    assign low_write = push_accept && low_row;
    assign high_write = push_accept && high_row;

    ane_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_touched),
      .test_enable (scan_en),
      .gclk        (row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        cells <= '0;
      end else begin
        for (int c = 0; c < 8; c++) begin
          if (low_write && window_write[c]) begin
            cells[c] <= window[c];
          end else if (high_write && window_write[8 + c]) begin
            cells[c] <= window[8 + c];
          end
        end
      end
    end

    assign chips[8 * r +: 8] = cells;
  end

  // READ WINDOWS
  // Each path takes eight chips from its pointer through a rotator, widest
  // stage first, so synthesis keeps only the entries that reach the output.
  for (genvar p = 0; p < NUM_PATHS; p++) begin : g_read
    logic [6:0]            position;
    logic [6:0][70:0][1:0] level;

    assign position = rd_ptr[p][6:0];

    for (genvar j = 0; j < 71; j++) begin : g_first
      assign level[6][j] = position[6] ? chips[(j + 64) % 128] : chips[j];
    end

    for (genvar s = 5; s >= 0; s--) begin : g_stage
      for (genvar j = 0; j < 71; j++) begin : g_entry
        if (j + (1 << s) < 71) begin : g_shift
          assign level[s][j] = position[s] ? level[s + 1][j + (1 << s)] : level[s + 1][j];
        end else begin : g_pass
          // Never reaches the output
          assign level[s][j] = level[s + 1][j];
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rd_data[p] <= '0;
      end else begin
        rd_data[p] <= level[0][7:0];
      end
    end
  end

endmodule
