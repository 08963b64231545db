// APB slave that passes each access to the core over a four-phase handshake.

module ane_apb (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  // APB
  input  logic [15:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // HANDSHAKE
  output logic        req,
  output logic        req_write,
  output logic        req_wide,
  output logic [15:2] req_addr,
  output logic [63:0] req_wdata,
  input  logic        ack,
  input  logic        ack_err,
  input  logic [63:0] ack_rdata
);

  // SYNCHRONIZERS
  logic ack_seen;
  logic core_up;

  ane_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  ane_sync u_core_reset_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (core_rst_n),
    .q     (core_up)
  );

  // The core reset and acknowledge synchronizers hold their reset values for
  // two edges after our own reset. An access that arrives before they hold
  // real samples waits with pready low and is sent or refused once they do,
  // so no request is raised to a core whose reset state is not known.
  logic [1:0] settle;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  logic core_down;
  assign core_down = settle[1] & ~core_up;

  // DECODE
  logic setup;
  logic wide_region;
  logic stage_low;
  logic read_held;

  assign setup = psel & ~penable;

  // Epoch registers and anchor memories hold 64-bit words
  assign wide_region = (paddr[15:12] == 4'h1)
                     | (paddr[15:12] == 4'h2)
                     | ((paddr[15:6] == 10'd0) & ((paddr[5:3] == 3'd3) | (paddr[5:3] == 3'd4)));
  assign stage_low = pwrite & wide_region & ~paddr[2];
  assign read_held = ~pwrite & wide_region & paddr[2];

  logic held;
  logic decide;
  logic start_core;
  logic complete;
  logic refuse_flight;

  // An access is decided in its setup phase, or once settled if it was held
  assign decide = settle[1] & ((setup & pready) | held);
  assign start_core = decide & ~core_down & ~stage_low & ~read_held;
  assign complete = ~pready & req & ack_seen;
  assign refuse_flight = ~pready & ~complete & core_down;

  // TRANSFER STATE
  // pready low marks an access that is held or waits for the core
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      pready <= 1'b1;
      pslverr <= 1'b0;
      req <= 1'b0;
      held <= 1'b0;
    end else if (complete) begin
      pready <= 1'b1;
      pslverr <= ack_err;
      req <= 1'b0;
    end else if (refuse_flight) begin
      pready <= 1'b1;
      pslverr <= 1'b1;
      req <= 1'b0;
      held <= 1'b0;
    end else if (decide) begin
      pready <= ~start_core;
      pslverr <= core_down;
      req <= start_core & ~ack_seen;
      held <= 1'b0;
    end else if (setup & pready) begin
      pready <= 1'b0;
      held <= 1'b1;
    end else if (~pready) begin
      req <= ~held & ~ack_seen;
    end else begin
      pslverr <= 1'b0;
    end
  end

  // READ DATA
  logic [31:0] staged_low;
  logic [31:0] held_high;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      prdata <= 32'd0;
    end else if (complete & ~req_write) begin
      prdata <= ack_rdata[31:0];
    end else if (refuse_flight) begin
      prdata <= 32'd0;
    end else if (decide & ~core_down & read_held) begin
      prdata <= held_high;
    end
  end

  // 64-BIT HALVES
  always_ff @(posedge pclk) begin
    if (decide & ~core_down & stage_low) begin
      staged_low <= pwdata;
    end
  end

  always_ff @(posedge pclk) begin
    if (complete & req_wide & ~req_write) begin
      held_high <= ack_rdata[63:32];
    end
  end

  // REQUEST PAYLOAD
  // Held without reset, so an APB reset never changes it under a request
  always_ff @(posedge pclk) begin
    if (start_core) begin
      req_write <= pwrite;
      req_wide <= wide_region;
      req_addr <= {paddr[15:3], paddr[2] & ~wide_region};
      req_wdata <= {pwdata, wide_region ? staged_low : pwdata};
    end
  end

endmodule
