// Reset synchronizer giving a synchronous active-high reset.
module mle_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic rst
);

  // Assertion is synchronized too, because the scan flops have no asynchronous reset.
  // The flow finds both stages by name and keeps them off the scan chains.
  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= reset_n;
    sync_stage2 <= sync_stage1;
  end

  // Scan mode hands the pin straight to the core so that the tester controls reset.
  assign rst = scan_mode ? ~reset_n : ~sync_stage2;

endmodule
