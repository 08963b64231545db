// Anchor network emulator core.

module ane_top #(
  parameter int NUM_PATHS = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // TIME BASE
  input  logic [39:0] sys_time,
  input  logic        sys_slot,

  // SAMPLE BUS
  output logic        smp_valid,
  output logic        smp_sof,
  output logic [47:0] smp_i,
  output logic [47:0] smp_q,

  // REPORT BUS
  input  logic        rpt_valid,
  input  logic [63:0] rpt_data,
  output logic        rpt_ready,

  // APB
  input  logic [15:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // SCAN
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int CHIP_AW = 20;

  // Chains are stitched after placement
  assign scan_out = 8'd0;

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;

  ane_reset_sync u_core_reset (
    .clk        (clk),
    .rst_port_n (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  ane_reset_sync u_apb_reset (
    .clk        (pclk),
    .rst_port_n (presetn),
    .test_mode  (test_mode),
    .rst_sync_n (apb_rst_n)
  );

  // APB TO CORE HANDSHAKE
  logic        hs_req;
  logic        hs_write;
  logic        hs_wide;
  logic [15:2] hs_addr;
  logic [63:0] hs_wdata;
  logic        hs_ack;
  logic        hs_err;
  logic [63:0] hs_rdata;

  ane_apb u_apb (
    .pclk       (pclk),
    .rst_n      (apb_rst_n),
    .core_rst_n (rst_n),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .req        (hs_req),
    .req_write  (hs_write),
    .req_wide   (hs_wide),
    .req_addr   (hs_addr),
    .req_wdata  (hs_wdata),
    .ack        (hs_ack),
    .ack_err    (hs_err),
    .ack_rdata  (hs_rdata)
  );

  // CONFIGURATION AND STATUS
  logic                 cfg_enable;
  logic [6:0]           cfg_channel;
  logic [7:0]           cfg_first_anchor;
  logic [39:0]          cfg_epoch0;
  logic [39:0]          cfg_epoch1;
  logic [1:0][6:0]      cfg_code_len;
  logic [1:0][3:0]      cfg_code_spread;
  logic                 code_write;
  logic [3:0]           code_word;
  logic [31:0]          code_wdata;
  logic [31:0]          code_rdata;
  logic                 anc_write;
  logic [7:0]           anc_write_addr;
  logic                 refetch;
  logic                 evt_overrun;
  logic                 evt_clamp;
  logic                 evt_frame;
  logic                 evt_stale;
  logic                 evt_report;
  logic                 st_window;
  logic                 st_waiting;
  logic                 st_next_ready;
  logic                 st_stat_busy;
  logic                 cmd_stat_clear;
  logic                 cmd_snap;
  logic [7:0]           cmd_snap_anchor;
  logic                 cmd_snap_clear;
  logic [127:0]         snap_data;

  // SRAM CLIENT PORTS
  logic                 fetch_req;
  logic [7:0]           fetch_addr;
  logic                 truth_wr;
  logic [7:0]           truth_wr_addr;
  logic [63:0]          truth_wr_data;
  logic                 trk_truth_req;
  logic [7:0]           trk_truth_addr;
  logic                 trk_truth_gnt;
  logic [NUM_PATHS-1:0]       wave_req;
  logic [NUM_PATHS-1:0][9:0]  wave_addr;

  // SRAM PINS
  logic                 coef_en, path_en, frame_en, truth_en;
  logic                 coef_we, path_we, frame_we, truth_we;
  logic [7:0]           coef_addr, path_addr, frame_addr, truth_addr;
  logic [63:0]          coef_wdata, path_wdata, frame_wdata, truth_wdata;
  logic [63:0]          coef_rdata, path_rdata, frame_rdata, truth_rdata;
  logic [NUM_PATHS-1:0]       wave_en;
  logic [NUM_PATHS-1:0]       wave_we;
  logic [NUM_PATHS-1:0][9:0]  wave_pin_addr;
  logic [NUM_PATHS-1:0][31:0] wave_wdata;
  logic [NUM_PATHS-1:0][31:0] wave_rdata;
  logic                 stat_en;
  logic                 stat_we;
  logic [7:0]           stat_addr;
  logic [63:0]          stat_a_wdata, stat_b_wdata;
  logic [63:0]          stat_a_rdata, stat_b_rdata;

  ane_regs #(
    .NUM_PATHS (NUM_PATHS)
  ) u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .req              (hs_req),
    .req_write        (hs_write),
    .req_wide         (hs_wide),
    .req_addr         (hs_addr),
    .req_wdata        (hs_wdata),
    .ack              (hs_ack),
    .ack_err          (hs_err),
    .ack_rdata        (hs_rdata),
    .cfg_enable       (cfg_enable),
    .cfg_channel      (cfg_channel),
    .cfg_first_anchor (cfg_first_anchor),
    .cfg_epoch0       (cfg_epoch0),
    .cfg_epoch1       (cfg_epoch1),
    .cfg_code_len     (cfg_code_len),
    .cfg_code_spread  (cfg_code_spread),
    .code_write       (code_write),
    .code_word        (code_word),
    .code_wdata       (code_wdata),
    .code_rdata       (code_rdata),
    .anc_write        (anc_write),
    .anc_write_addr   (anc_write_addr),
    .refetch          (refetch),
    .evt_overrun      (evt_overrun),
    .evt_clamp        (evt_clamp),
    .evt_frame        (evt_frame),
    .evt_stale        (evt_stale),
    .evt_report       (evt_report),
    .st_window        (st_window),
    .st_waiting       (st_waiting),
    .st_next_ready    (st_next_ready),
    .st_stat_busy     (st_stat_busy),
    .cmd_stat_clear   (cmd_stat_clear),
    .cmd_snap         (cmd_snap),
    .cmd_snap_anchor  (cmd_snap_anchor),
    .cmd_snap_clear   (cmd_snap_clear),
    .snap_data        (snap_data),
    .fetch_req        (fetch_req),
    .fetch_addr       (fetch_addr),
    .truth_wr         (truth_wr),
    .truth_wr_addr    (truth_wr_addr),
    .truth_wr_data    (truth_wr_data),
    .trk_truth_req    (trk_truth_req),
    .trk_truth_addr   (trk_truth_addr),
    .trk_truth_gnt    (trk_truth_gnt),
    .wave_req         (wave_req),
    .wave_addr        (wave_addr),
    .coef_en          (coef_en),
    .coef_we          (coef_we),
    .coef_addr        (coef_addr),
    .coef_wdata       (coef_wdata),
    .coef_rdata       (coef_rdata),
    .path_en          (path_en),
    .path_we          (path_we),
    .path_addr        (path_addr),
    .path_wdata       (path_wdata),
    .path_rdata       (path_rdata),
    .frame_en         (frame_en),
    .frame_we         (frame_we),
    .frame_addr       (frame_addr),
    .frame_wdata      (frame_wdata),
    .frame_rdata      (frame_rdata),
    .truth_en         (truth_en),
    .truth_we         (truth_we),
    .truth_addr       (truth_addr),
    .truth_wdata      (truth_wdata),
    .truth_rdata      (truth_rdata),
    .wave_en          (wave_en),
    .wave_we          (wave_we),
    .wave_pin_addr    (wave_pin_addr),
    .wave_wdata       (wave_wdata),
    .wave_rdata       (wave_rdata)
  );

  // FRAME PIPELINE
  logic                            enc_load;
  logic [63:0]                     enc_frame_word;
  logic [7:0]                      enc_seq;
  logic [7:0]                      enc_anchor;
  logic [39:0]                     enc_ttx;
  logic [CHIP_AW-1:0]              enc_frame_base;
  logic [NUM_PATHS-1:0][CHIP_AW-1:0] chip_rd_ptr;
  logic [NUM_PATHS-1:0]            chip_rd_hold;
  logic [NUM_PATHS-1:0][15:0]      chip_rd_data;

  ane_enc #(
    .NUM_PATHS (NUM_PATHS),
    .CHIP_AW   (CHIP_AW)
  ) u_enc (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cfg_code_len    (cfg_code_len),
    .cfg_code_spread (cfg_code_spread),
    .code_write      (code_write),
    .code_word       (code_word),
    .code_wdata      (code_wdata),
    .code_rdata      (code_rdata),
    .load            (enc_load),
    .frame_word      (enc_frame_word),
    .seq             (enc_seq),
    .anchor          (enc_anchor),
    .ttx             (enc_ttx),
    .frame_base      (enc_frame_base),
    .rd_ptr          (chip_rd_ptr),
    .rd_hold         (chip_rd_hold),
    .rd_data         (chip_rd_data)
  );

  ane_sched #(
    .NUM_PATHS (NUM_PATHS),
    .CHIP_AW   (CHIP_AW)
  ) u_sched (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .sys_time         (sys_time),
    .sys_slot         (sys_slot),
    .cfg_enable       (cfg_enable),
    .cfg_channel      (cfg_channel),
    .cfg_first_anchor (cfg_first_anchor),
    .cfg_epoch0       (cfg_epoch0),
    .cfg_epoch1       (cfg_epoch1),
    .cfg_code_len     (cfg_code_len),
    .cfg_code_spread  (cfg_code_spread),
    .anc_write        (anc_write),
    .anc_write_addr   (anc_write_addr),
    .refetch          (refetch),
    .fetch_req        (fetch_req),
    .fetch_addr       (fetch_addr),
    .coef_rdata       (coef_rdata),
    .path_rdata       (path_rdata),
    .frame_rdata      (frame_rdata),
    .truth_rdata      (truth_rdata),
    .truth_wr         (truth_wr),
    .truth_wr_addr    (truth_wr_addr),
    .truth_wr_data    (truth_wr_data),
    .enc_load         (enc_load),
    .enc_frame_word   (enc_frame_word),
    .enc_seq          (enc_seq),
    .enc_anchor       (enc_anchor),
    .enc_ttx          (enc_ttx),
    .enc_frame_base   (enc_frame_base),
    .chip_rd_ptr      (chip_rd_ptr),
    .chip_rd_hold     (chip_rd_hold),
    .chip_rd_data     (chip_rd_data),
    .wave_req         (wave_req),
    .wave_addr        (wave_addr),
    .wave_rdata       (wave_rdata),
    .smp_valid        (smp_valid),
    .smp_sof          (smp_sof),
    .smp_i            (smp_i),
    .smp_q            (smp_q),
    .evt_overrun      (evt_overrun),
    .evt_clamp        (evt_clamp),
    .evt_frame        (evt_frame),
    .st_window        (st_window),
    .st_waiting       (st_waiting),
    .st_next_ready    (st_next_ready)
  );

  // ERROR TRACKER
  ane_track u_track (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .rpt_valid       (rpt_valid),
    .rpt_data        (rpt_data),
    .rpt_ready       (rpt_ready),
    .truth_req       (trk_truth_req),
    .truth_addr      (trk_truth_addr),
    .truth_gnt       (trk_truth_gnt),
    .truth_rdata     (truth_rdata),
    .stat_en         (stat_en),
    .stat_we         (stat_we),
    .stat_addr       (stat_addr),
    .stat_a_wdata    (stat_a_wdata),
    .stat_b_wdata    (stat_b_wdata),
    .stat_a_rdata    (stat_a_rdata),
    .stat_b_rdata    (stat_b_rdata),
    .cmd_stat_clear  (cmd_stat_clear),
    .cmd_snap        (cmd_snap),
    .cmd_snap_anchor (cmd_snap_anchor),
    .cmd_snap_clear  (cmd_snap_clear),
    .snap_data       (snap_data),
    .evt_stale       (evt_stale),
    .evt_report      (evt_report),
    .st_stat_busy    (st_stat_busy)
  );

  // ANCHOR MEMORIES
  ane_sram_256x64 u_anc_coef (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .en        (coef_en),
    .we        (coef_we),
    .addr      (coef_addr),
    .wdata     (coef_wdata),
    .rdata     (coef_rdata)
  );

  ane_sram_256x64 u_anc_path (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .en        (path_en),
    .we        (path_we),
    .addr      (path_addr),
    .wdata     (path_wdata),
    .rdata     (path_rdata)
  );

  ane_sram_256x64 u_anc_frame (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .en        (frame_en),
    .we        (frame_we),
    .addr      (frame_addr),
    .wdata     (frame_wdata),
    .rdata     (frame_rdata)
  );

  ane_sram_256x64 u_anc_truth (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .en        (truth_en),
    .we        (truth_we),
    .addr      (truth_addr),
    .wdata     (truth_wdata),
    .rdata     (truth_rdata)
  );

  // STATISTICS MEMORIES
  ane_sram_256x64 u_stat_a (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .en        (stat_en),
    .we        (stat_we),
    .addr      (stat_addr),
    .wdata     (stat_a_wdata),
    .rdata     (stat_a_rdata)
  );

  ane_sram_256x64 u_stat_b (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .en        (stat_en),
    .we        (stat_we),
    .addr      (stat_addr),
    .wdata     (stat_b_wdata),
    .rdata     (stat_b_rdata)
  );

  // WAVEFORM MEMORIES
  ane_sram_1024x32 u_wave0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .en        (wave_en[0]),
    .we        (wave_we[0]),
    .addr      (wave_pin_addr[0]),
    .wdata     (wave_wdata[0]),
    .rdata     (wave_rdata[0])
  );

  if (NUM_PATHS > 1) begin : g_wave1
    ane_sram_1024x32 u_wave1 (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .test_mode (test_mode),
      .en        (wave_en[1]),
      .we        (wave_we[1]),
      .addr      (wave_pin_addr[1]),
      .wdata     (wave_wdata[1]),
      .rdata     (wave_rdata[1])
    );
  end

  if (NUM_PATHS > 2) begin : g_wave2
    ane_sram_1024x32 u_wave2 (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .test_mode (test_mode),
      .en        (wave_en[2]),
      .we        (wave_we[2]),
      .addr      (wave_pin_addr[2]),
      .wdata     (wave_wdata[2]),
      .rdata     (wave_rdata[2])
    );
  end

endmodule
