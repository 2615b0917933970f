// Reset synchronizer: both edges of rst_n are taken through two flops on the free-running clock.
module pmb_reset_sync (
  input  logic core_clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  logic stage_1;
  logic stage_2;

  // Neither flop has an asynchronous clear, so an assertion close to a clock edge
  // can never reach the synchronous logic or the stream handshakes unsynchronized.
  always_ff @(posedge core_clk) begin
    stage_1 <= rst_n;
    stage_2 <= stage_1;
  end

  assign rst_sync_n = stage_2;

endmodule
