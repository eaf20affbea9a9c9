// Reset handshake phase of one side of the core/noc crossing.
// The phase is a two-bit Gray code (RUN 00, STOP 01, CLEAR 11, LEAVE 10) that
// the other side samples through a synchroniser, so every step changes one bit.
// A side stops on its own reset or when the other side stops, clears once the
// other side is stopped or cleared and its own work is drained, and runs
// again only when its reset is released and the other side has cleared too.

module rss_crossing_phase (
  input  logic       clk,
  input  logic       reset_n,
  input  logic [1:0] remote_phase,
  input  logic       drained,
  output logic [1:0] phase,
  output logic       running
);

  logic       reset_late_n;
  logic       reset_late;
  logic [1:0] remote_seen;
  logic       stop_bit;
  logic       clear_bit;
  logic       remote_stop_bit;
  logic       remote_clear_bit;
  logic       stop_bit_next;
  logic       clear_bit_next;
  logic       clear_bit_running;
  logic       clear_bit_resetting;

  // The reset steers a multi-bit state here, so it is taken through two more
  // flops and asserts on a clock edge like any other input.
  rss_sync #(
    .WIDTH (1)
  ) u_reset_sync (
    .clk      (clk),
    .data_in  (reset_n),
    .data_out (reset_late_n)
  );

  rss_sync #(
    .WIDTH (2)
  ) u_remote_sync (
    .clk      (clk),
    .data_in  (remote_phase),
    .data_out (remote_seen)
  );

  assign reset_late       = ~reset_late_n;
  assign stop_bit         = phase[0];
  assign clear_bit        = phase[1];
  assign remote_stop_bit  = remote_seen[0];
  assign remote_clear_bit = remote_seen[1];

  // Stop request bit
  assign stop_bit_next = reset_late | ((stop_bit | remote_stop_bit) & (~clear_bit | ~remote_clear_bit));

  // Clear bit, written so that an unknown power-up phase resolves in reset
  assign clear_bit_running = (clear_bit & (stop_bit | remote_stop_bit)) | (stop_bit & remote_stop_bit & drained);

  assign clear_bit_resetting = clear_bit | (stop_bit & remote_stop_bit & drained);

  assign clear_bit_next = reset_late ? clear_bit_resetting : clear_bit_running;

  always_ff @(posedge clk) begin
    phase <= {clear_bit_next, stop_bit_next};
  end

  // RUN decode in a flop of its own. The read data path takes it for enables
  // that reach hundreds of data bits, to keep the load of the phase flops and
  // their decode off those paths.
  always_ff @(posedge clk) begin
    running <= ~clear_bit_next & ~stop_bit_next;
  end

  // RUN copy
  always @(posedge clk) begin
    if (!reset_late) begin
      running_matches : assert (running == (phase == 2'b00));
    end
  end

endmodule
