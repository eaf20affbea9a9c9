// Event counters and status, kept in the core domain.
// The cfg side reads every value whole from these flops; core and cfg clocks
// are synchronous, so no single-cycle event is lost.

module rss_counters (
  input  logic clock,
  input  logic reset,

  // events
  input  logic ray_accepted,
  input  logic ray_sent,
  input  logic [2:0] rays_committed,
  input  logic ray_read_back,
  input  logic ray_lost,
  input  logic fetch_done,
  input  logic write_error,
  input  logic fetch_failed,
  input  logic stream_start,

  // status sources
  input  logic run_enable,
  input  logic current_valid,
  input  logic [7:0] current_treelet,
  input  logic [7:0] free_count,

  // to the registers
  output logic [2:0] error_set,
  output logic status_core_running,
  output logic [7:0] status_current_treelet,
  output logic status_current_valid,
  output logic [7:0] status_free_blocks,
  output logic [31:0] count_rays_in,
  output logic [31:0] count_rays_out,
  output logic [31:0] count_rays_spilled,
  output logic [31:0] count_rays_read_back,
  output logic [31:0] count_rays_lost,
  output logic [31:0] count_node_fetches,
  output logic [31:0] count_write_errors,
  output logic [31:0] count_fetch_errors,
  output logic [31:0] count_streams
);

  always_ff @(posedge clock) begin
    if (reset) begin
      count_rays_in <= '0;
      count_rays_out <= '0;
      count_rays_spilled <= '0;
      count_rays_read_back <= '0;
      count_rays_lost <= '0;
      count_node_fetches <= '0;
      count_write_errors <= '0;
      count_fetch_errors <= '0;
      count_streams <= '0;
      error_set <= '0;
      status_core_running <= 1'b0;
      status_current_treelet <= '0;
      status_current_valid <= 1'b0;
      status_free_blocks <= 8'd128;
    end else begin
      count_rays_in <= count_rays_in + 32'(ray_accepted);
      count_rays_out <= count_rays_out + 32'(ray_sent);
      count_rays_spilled <= count_rays_spilled + 32'(rays_committed);
      count_rays_read_back <= count_rays_read_back + 32'(ray_read_back);
      count_rays_lost <= count_rays_lost + 32'(ray_lost);
      count_node_fetches <= count_node_fetches + 32'(fetch_done);
      count_write_errors <= count_write_errors + 32'(write_error);
      count_fetch_errors <= count_fetch_errors + 32'(fetch_failed);
      count_streams <= count_streams + 32'(stream_start);
      error_set <= {fetch_failed, ray_lost, write_error};
      status_core_running <= run_enable;
      status_current_treelet <= current_treelet;
      status_current_valid <= current_valid;
      status_free_blocks <= free_count;
    end
  end

endmodule
