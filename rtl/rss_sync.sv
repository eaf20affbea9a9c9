// Two-flop synchroniser; each bit is sampled on its own

module rss_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] value_sync_stage1;
  logic [WIDTH-1:0] value_sync_stage2;

  always_ff @(posedge clk) begin
    value_sync_stage1 <= data_in;
    value_sync_stage2 <= value_sync_stage1;
  end

  assign data_out = value_sync_stage2;

endmodule
