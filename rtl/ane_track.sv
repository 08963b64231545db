// Error tracker that scores timestamp reports against the transmit truth.

module ane_track (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // REPORT PORT
  input  logic         rpt_valid,
  input  logic [63:0]  rpt_data,
  output logic         rpt_ready,

  // TRUTH READ
  output logic         truth_req,
  output logic [7:0]   truth_addr,
  input  logic         truth_gnt,
  input  logic [63:0]  truth_rdata,

  // STATISTICS MEMORIES
  output logic         stat_en,
  output logic         stat_we,
  output logic [7:0]   stat_addr,
  output logic [63:0]  stat_a_wdata,
  output logic [63:0]  stat_b_wdata,
  input  logic [63:0]  stat_a_rdata,
  input  logic [63:0]  stat_b_rdata,

  // COMMANDS AND STATUS
  input  logic         cmd_stat_clear,
  input  logic         cmd_snap,
  input  logic [7:0]   cmd_snap_anchor,
  input  logic         cmd_snap_clear,
  output logic [127:0] snap_data,
  output logic         evt_stale,
  output logic         evt_report,
  output logic         st_stat_busy
);

  localparam logic signed [19:0] ERROR_LIMIT = 20'sd524287;

  // REPORT QUEUE
  // Two entries behind a registered ready keep one report a cycle flowing.
  // Bits 63:56 of a report are not used, so they are not stored.
  logic [1:0][55:0] queue;
  logic [1:0]       queue_count;
  logic             queue_write_ptr;
  logic             queue_read_ptr;
  logic             push;
  logic             pop;
  logic [1:0]       queue_count_next;

  assign push = rpt_valid & rpt_ready;
  assign queue_count_next = queue_count + {1'b0, push} - {1'b0, pop};

  for (genvar q = 0; q < 2; q++) begin : g_queue
    logic entry_clk;

    ane_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (queue_write_ptr == 1'(q))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    logic [55:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= rpt_data[55:0];
    end

    assign queue[q] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      queue_write_ptr <= 1'b0;
      queue_read_ptr <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      if (push) begin
        queue_write_ptr <= ~queue_write_ptr;
      end
      if (pop) begin
        queue_read_ptr <= ~queue_read_ptr;
      end
    end
  end

  logic [55:0] head;
  logic        head_valid;

  assign head = queue[queue_read_ptr];
  assign head_valid = (queue_count != 2'd0);

  // COMMAND ORDER
  // A snapshot or a clear follows every report taken up to the edge that
  // sees its command, and rpt_ready stays low until it is under way.
  logic       snap_wait;
  logic       snap_after_clear;
  logic       snap_flight;
  logic       clear_wait;
  logic       clear_run;
  logic [7:0] clear_addr;
  logic       snap_issue;
  logic       clear_start;
  logic       clear_last;
  logic       pipe_busy;

  assign clear_last = clear_run & (clear_addr == 8'd255);

  // ISSUE
  // Operation k reads the statistics 4 cycles after issue and writes them
  // 8 cycles after issue. An issue is held when its read would meet the write
  // of the operation issued 4 cycles earlier, and when the same anchor is still
  // in flight 2 or 3 cycles ahead without a newer operation on it to forward.
  logic [7:1]       stage_valid;
  logic [7:1]       stage_snap;
  logic [7:1]       stage_zero;
  logic [7:1][7:0]  stage_anchor;
  logic [7:4]       stage_writes;

  logic [7:0] issue_anchor;
  logic       same1;
  logic       same2;
  logic       same3;
  logic       issue_hold;

  assign issue_anchor = head_valid ? head[55:48] : cmd_snap_anchor;
  assign same1 = stage_valid[1] & (stage_anchor[1] == issue_anchor);
  assign same2 = stage_valid[2] & (stage_anchor[2] == issue_anchor);
  assign same3 = stage_valid[3] & (stage_anchor[3] == issue_anchor);
  assign issue_hold = clear_run
                    | (stage_valid[4] & stage_writes[4])
                    | ((same2 | same3) & ~same1);

  assign truth_req = head_valid & ~issue_hold;
  assign truth_addr = head[55:48];
  assign pop = truth_req & truth_gnt;

  assign snap_issue = snap_wait & ~head_valid & ~issue_hold
                    & ~(snap_after_clear & clear_wait);

  assign pipe_busy = |stage_valid;
  assign clear_start = clear_wait & ~head_valid & ~pipe_busy
                     & ~(snap_wait & ~snap_after_clear);

  // COMMAND STATE
  logic snap_wait_next;
  logic clear_wait_next;
  logic clear_run_next;

  assign snap_wait_next = cmd_snap | (snap_wait & ~snap_issue);
  assign clear_wait_next = cmd_stat_clear | (clear_wait & ~clear_start);
  assign clear_run_next = clear_start | (clear_run & ~clear_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_wait <= 1'b0;
      snap_after_clear <= 1'b0;
      snap_flight <= 1'b0;
      clear_wait <= 1'b0;
      clear_run <= 1'b0;
      clear_addr <= 8'd0;
      rpt_ready <= 1'b0;
    end else begin
      snap_wait <= snap_wait_next;
      if (cmd_snap) begin
        snap_after_clear <= clear_wait | clear_run;
      end
      snap_flight <= snap_issue | (snap_flight & ~(stage_valid[7] & stage_snap[7]));
      clear_wait <= clear_wait_next;
      clear_run <= clear_run_next;
      if (clear_run) begin
        clear_addr <= clear_addr + 8'd1;
      end
      rpt_ready <= ~(snap_wait_next | clear_wait_next | clear_run_next) & (queue_count_next != 2'd2);
    end
  end

  assign st_stat_busy = snap_wait | snap_flight | clear_wait | clear_run;

  // PIPELINE CONTROL
  logic [6:0] stage_enable;

  assign stage_enable[0] = pop | snap_issue;
  assign stage_enable[6:1] = stage_valid[6:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 7'd0;
    end else begin
      stage_valid <= {stage_valid[6:1], stage_enable[0]};
    end
  end

  logic [7:1] stage_clk;

  for (genvar k = 1; k <= 7; k++) begin : g_stage_gate
    ane_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_enable[k - 1]),
      .test_enable (scan_en),
      .gclk        (stage_clk[k])
    );
  end

  // STAGES 1 TO 3, TRUTH READ IN FLIGHT
  logic [3:1][7:0]  stage_seq;
  logic [3:1][39:0] stage_receive;

  always_ff @(posedge stage_clk[1]) begin
    stage_snap[1] <= ~head_valid;
    stage_zero[1] <= ~head_valid & cmd_snap_clear;
    stage_anchor[1] <= issue_anchor;
    stage_seq[1] <= head[47:40];
    stage_receive[1] <= head[39:0];
  end

  for (genvar k = 2; k <= 3; k++) begin : g_truth_wait
    always_ff @(posedge stage_clk[k]) begin
      stage_snap[k] <= stage_snap[k - 1];
      stage_zero[k] <= stage_zero[k - 1];
      stage_anchor[k] <= stage_anchor[k - 1];
      stage_seq[k] <= stage_seq[k - 1];
      stage_receive[k] <= stage_receive[k - 1];
    end
  end

  // STAGE 3, COMPARE WITH TRUTH
  logic [39:0] difference;
  logic        match;

  assign difference = stage_receive[3] - truth_rdata[39:0];
  assign match = truth_rdata[48] & (truth_rdata[47:40] == stage_seq[3]);

  // STAGE 4, STATISTICS READ AND ERROR LIMIT
  logic              stage4_match;
  logic [39:0]       stage4_difference;
  logic signed [19:0] limited_error;
  logic              stage4_count;

  always_ff @(posedge stage_clk[4]) begin
    stage_snap[4] <= stage_snap[3];
    stage_zero[4] <= stage_zero[3];
    stage_anchor[4] <= stage_anchor[3];
    stage_writes[4] <= stage_snap[3] ? stage_zero[3] : match;
    stage4_match <= match;
    stage4_difference <= difference;
  end

  assign stage4_count = ~stage_snap[4] & stage4_match;
  assign evt_report = stage_valid[4] & stage4_count;
  assign evt_stale = stage_valid[4] & ~stage_snap[4] & ~stage4_match;

  always_comb begin
    if (!stage4_count) begin
      limited_error = 20'sd0;
    end else if (stage4_difference[39]) begin
      if ((&stage4_difference[39:19]) & (|stage4_difference[18:0])) begin
        limited_error = stage4_difference[19:0];
      end else begin
        limited_error = -ERROR_LIMIT;
      end
    end else begin
      if (~|stage4_difference[39:19]) begin
        limited_error = stage4_difference[19:0];
      end else begin
        limited_error = ERROR_LIMIT;
      end
    end
  end

  // STAGE 5, PARTIAL PRODUCTS OF THE SQUARE
  logic signed [19:0] stage5_error;
  logic               stage5_count;
  logic signed [30:0] product_low;
  logic signed [29:0] product_high;

  always_ff @(posedge stage_clk[5]) begin
    stage_snap[5] <= stage_snap[4];
    stage_zero[5] <= stage_zero[4];
    stage_anchor[5] <= stage_anchor[4];
    stage_writes[5] <= stage_writes[4];
    stage5_error <= limited_error;
    stage5_count <= stage4_count;
  end

  // The error is split at bit 10 so each half of the 20x20 square fits a cycle
  assign product_low = stage5_error * $signed({1'b0, stage5_error[9:0]});
  assign product_high = stage5_error * $signed(stage5_error[19:10]);

  // STAGE 6, SQUARE
  logic signed [19:0] stage6_error;
  logic               stage6_count;
  logic signed [30:0] stage6_low;
  logic signed [29:0] stage6_high;
  logic [37:0]        square;

  always_ff @(posedge stage_clk[6]) begin
    stage_snap[6] <= stage_snap[5];
    stage_zero[6] <= stage_zero[5];
    stage_anchor[6] <= stage_anchor[5];
    stage_writes[6] <= stage_writes[5];
    stage6_error <= stage5_error;
    stage6_count <= stage5_count;
    stage6_low <= product_low;
    stage6_high <= product_high;
  end

  assign square = 38'(stage6_low) + (38'(stage6_high) <<< 10);

  // STAGE 7, ACCUMULATE
  // The operation issued one cycle earlier writes its result in this cycle,
  // after this operation's read, so its result is taken from the write register.
  logic signed [19:0] stage7_error;
  logic               stage7_count;
  logic [37:0]        stage7_square;
  logic               stage7_forward;

  always_ff @(posedge stage_clk[7]) begin
    stage_snap[7] <= stage_snap[6];
    stage_zero[7] <= stage_zero[6];
    stage_anchor[7] <= stage_anchor[6];
    stage_writes[7] <= stage_writes[6];
    stage7_error <= stage6_error;
    stage7_count <= stage6_count;
    stage7_square <= square;
    stage7_forward <= stage_valid[7] & (stage_anchor[7] == stage_anchor[6]);
  end

  logic        write_pending;
  logic [7:0]  write_anchor;
  logic [63:0] write_a;
  logic [63:0] write_b;

  logic [63:0] old_a;
  logic [63:0] old_b;
  logic [63:0] new_a;
  logic [63:0] new_b;

  assign old_a = stage7_forward ? write_a : stat_a_rdata;
  assign old_b = stage7_forward ? write_b : stat_b_rdata;
  assign new_a[23:0] = old_a[23:0] + {23'd0, stage7_count};
  assign new_a[63:24] = old_a[63:24] + 40'(stage7_error);
  assign new_b = old_b + {26'd0, stage7_square};

  // WRITE REGISTER
  // Also carries the zero words of the clear, one anchor a cycle
  logic write_clk;
  logic write_zero;

  assign write_zero = clear_run | stage_zero[7];

  ane_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (stage_valid[7] | clear_run),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_anchor <= clear_run ? clear_addr : stage_anchor[7];
    write_a <= write_zero ? 64'd0 : new_a;
    write_b <= write_zero ? 64'd0 : new_b;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= clear_run | (stage_valid[7] & stage_writes[7]);
    end
  end

  // STATISTICS PORT
  assign stat_en = stage_valid[4] | write_pending;
  assign stat_we = write_pending;
  assign stat_addr = write_pending ? write_anchor : stage_anchor[4];
  assign stat_a_wdata = write_a;
  assign stat_b_wdata = write_b;

  // SNAPSHOT REGISTER
  // Open in reset, so the reset value also arrives in a simulation that
  // starts with rst_n low and sees no falling edge
  logic snap_clk;

  ane_clock_gate u_snap_gate (
    .clk         (clk),
    .enable      ((stage_valid[7] & stage_snap[7]) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (snap_clk)
  );

  always_ff @(posedge snap_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_data <= 128'd0;
    end else begin
      snap_data <= {old_b, old_a};
    end
  end

endmodule
