// Reset synchronizer whose output asserts and releases at clock edges.

module ane_reset_sync (
  input  logic clk,
  input  logic rst_port_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  // The port reset is sampled like data, so every flop of the domain enters
  // and leaves reset at a clock edge and a macro pin never moves between edges.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_port_n;
    stage2 <= stage1;
  end

  // Scan modes reset straight from the port
  assign rst_sync_n = test_mode ? rst_port_n : stage2;

endmodule
