// Reset synchronizer giving the synchronous reset of one clock domain.
module fm_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // Assertion is synchronized as well as release, since every flop of the
  // block uses a synchronous reset.
  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= rst_n_in;
    sync_stage2 <= sync_stage1;
  end

  assign rst_n_out = sync_stage2;

endmodule
