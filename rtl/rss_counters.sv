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

  logic [7:0]       events;
  logic [7:0]       events_registered;
  logic [7:0][31:0] totals;
  logic [7:0][31:0] totals_plus_one;
  logic [7:0][31:0] counts;
  logic [7:0][2:0]  byte_ones;

  assign events = {stream_start, fetch_failed, write_error, fetch_done, ray_lost, ray_read_back, ray_sent, ray_accepted};

  // Every event is registered first, so the logic behind a port or a
  // crossing never meets a 32-bit carry in the same cycle
  always_ff @(posedge clock) begin
    if (reset) begin
      events_registered <= '0;
    end else begin
      events_registered <= events;
    end
  end

  // Single-event counters
  // Each keeps its total and the total plus one, so the output only selects
  // between two flops and still includes an event from the edge at which it
  // happens. The increment adds per byte, with each byte's carry-in taken
  // from registered all-ones flags of the bytes below it.
  for (genvar index = 0; index < 8; index++) begin : g_counter
    logic [3:0] carry_in;

    assign carry_in = {&byte_ones[index], &byte_ones[index][1:0], byte_ones[index][0], 1'b1};

    assign counts[index] = events_registered[index] ? totals_plus_one[index] : totals[index];

    always_ff @(posedge clock) begin
      if (reset) begin
        totals[index]          <= '0;
        totals_plus_one[index] <= 32'd1;
        byte_ones[index]       <= '0;
      end else if (events_registered[index]) begin
        totals[index] <= totals_plus_one[index];

        for (int byte_index = 0; byte_index < 4; byte_index++) begin
          totals_plus_one[index][8*byte_index +: 8] <= totals_plus_one[index][8*byte_index +: 8] + 8'(carry_in[byte_index]);
        end

        for (int byte_index = 0; byte_index < 3; byte_index++) begin
          if (carry_in[byte_index]) begin
            byte_ones[index][byte_index] <= (totals_plus_one[index][8*byte_index +: 8] == 8'hFE);
          end
        end
      end
    end

    always @(posedge clock) begin
      if (!reset) begin
        plus_one_matches : assert (totals_plus_one[index] == totals[index] + 32'd1);
      end
    end
  end

  assign {count_streams, count_fetch_errors, count_write_errors, count_node_fetches, count_rays_lost, count_rays_read_back, count_rays_out, count_rays_in} = counts;

  // Committed spill beats come from an internal register path and add up to
  // four at a time, so that counter takes them directly
  always_ff @(posedge clock) begin
    if (reset) begin
      count_rays_spilled <= '0;
    end else begin
      count_rays_spilled <= count_rays_spilled + 32'(rays_committed);
    end
  end

  // Error bits straight from the event flops
  assign error_set = {events_registered[6], events_registered[3], events_registered[5]};

  // Status
  always_ff @(posedge clock) begin
    if (reset) begin
      status_core_running <= 1'b0;
      status_current_treelet <= '0;
      status_current_valid <= 1'b0;
      status_free_blocks <= 8'd128;
    end else begin
      status_core_running <= run_enable;
      status_current_treelet <= current_treelet;
      status_current_valid <= current_valid;
      status_free_blocks <= free_count;
    end
  end

endmodule
