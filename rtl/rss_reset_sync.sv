// Reset synchroniser, asserted at once and released on the second clock edge,
// with a clocked copy for the logic and a port copy for the port outputs

module rss_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n,
  output logic reset_clocked_n,
  output logic reset_port_n
);

  logic reset_sync_stage1;
  logic reset_sync_stage2;
  logic reset_clocked_sync_stage1;
  logic reset_clocked_sync_stage2;
  logic reset_port_stage;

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

  // The output falls at no clock edge, so synchronous-reset logic takes it
  // only through these two plain flops. The first of them can go metastable
  // when the reset falls near an edge, and the second resolves it. They
  // sample the second stage, since the first must feed nothing but it.
  always_ff @(posedge clk) begin
    reset_clocked_sync_stage1 <= reset_sync_stage2;
    reset_clocked_sync_stage2 <= reset_clocked_sync_stage1;
  end

  assign reset_clocked_n = reset_clocked_sync_stage2;

  // Every port must hold its reset values from the first edge after the
  // reset input falls, two edges before the logic behind it is reset. This
  // flop takes the fall at that first edge and gates only the port
  // outputs, so a metastable value at a near fall reaches no other flop.
  always_ff @(posedge clk) begin
    reset_port_stage <= reset_sync_stage2;
  end

  assign reset_port_n = reset_port_stage;

endmodule
