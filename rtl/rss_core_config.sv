// Core copy of the configuration.
// The registers live on cfg_clk. The core enable follows each CTRL write and,
// when a core reset ends, the CTRL value as it stands; when the enable rises
// the core copies the other registers and runs on that copy until it falls.
// A cfg reset alone therefore changes neither. Core and cfg clocks are
// synchronous, so these are timed paths.

module rss_core_config (
  input  logic clock,
  input  logic reset,

  // register outputs
  input  logic control_enable,
  input  logic control_spill_enable,
  input  logic control_write,
  input  logic [39:0] spill_base_address,
  input  logic [39:0] node_base_address,
  input  logic [9:0] stream_min,
  input  logic [7:0] age_limit,
  input  logic [7:0] release_cycles,
  input  logic [6:0] spill_low,
  input  logic [9:0] spill_max,

  // core copy
  output logic run_enable,
  output logic core_spill_enable,
  output logic [39:0] core_spill_base_address,
  output logic [39:0] core_node_base_address,
  output logic [9:0] core_stream_min,
  output logic [7:0] core_age_limit,
  output logic [7:0] core_release_cycles,
  output logic [6:0] core_spill_low,
  output logic [9:0] core_spill_max
);

  logic reset_seen;
  logic enable_load;

  // first cycle after a core reset, or a CTRL write
  assign enable_load = !reset_seen || control_write;

  always_ff @(posedge clock) begin
    if (reset) begin
      reset_seen <= 1'b0;
      run_enable <= 1'b0;
    end else begin
      reset_seen <= 1'b1;
      if (enable_load) begin
        run_enable <= control_enable;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      core_spill_enable <= 1'b0;
      core_spill_base_address <= '0;
      core_node_base_address <= '0;
      core_stream_min <= '0;
      core_age_limit <= '0;
      core_release_cycles <= '0;
      core_spill_low <= '0;
      core_spill_max <= '0;
    end else if (enable_load && control_enable && !run_enable) begin
      core_spill_enable <= control_spill_enable;
      core_spill_base_address <= spill_base_address;
      core_node_base_address <= node_base_address;
      core_stream_min <= stream_min;
      core_age_limit <= age_limit;
      core_release_cycles <= release_cycles;
      core_spill_low <= spill_low;
      core_spill_max <= spill_max;
    end
  end

endmodule
