// Clock root mux, scan_clk when scan_mode is 1

module rss_clock_mux (
  input  logic functional_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic functional_select;

  // Kit cells are placed by hand so that synthesis keeps one known cell on
  // the clock path. The kit has no 2:1 mux, so an AO22 with an inverted
  // select does the job; scan_mode is static in both modes.
  INVx2_ASAP7_75t_R u_mode_inverter (
    .A (scan_mode),
    .Y (functional_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (functional_clk),
    .A2 (functional_select),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
