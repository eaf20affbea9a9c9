// Reset synchroniser, asserted at once and released on the second clock edge

module rss_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic reset_sync_stage1;
  logic reset_sync_stage2;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      reset_sync_stage1 <= 1'b0;
      reset_sync_stage2 <= 1'b0;
    end else begin
      reset_sync_stage1 <= 1'b1;
      reset_sync_stage2 <= reset_sync_stage1;
    end
  end

  assign reset_out_n = reset_sync_stage2;

endmodule
