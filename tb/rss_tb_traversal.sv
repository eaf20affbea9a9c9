// Traversal units: take rays from the output stream and read their nodes 20 to 60 cycles later
module rss_tb_traversal
  import rss_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         ray_out_valid,
  output logic         ray_out_ready,
  input  logic [7:0]   ray_out_treelet,
  input  logic [255:0] ray_out_data,

  output logic         node_req_valid,
  output logic [7:0]   node_req_treelet,
  output logic [5:0]   node_req_index,
  input  logic         node_rsp_valid,
  input  logic         node_rsp_hit,
  input  logic [511:0] node_rsp_data
);

  // A ray in traversal reads its treelet's nodes until its end cycle
  typedef struct {
    logic [7:0] treelet;
    longint reads_until;
  } traversal_t;

  typedef struct {
    bit valid;
    logic [7:0] treelet;
    logic [5:0] index;
    bit must_hit;
    realtime sampled_at;
  } request_record_t;

  traversal_t active[$];
  request_record_t requests[8];

  // Buffer-hold model: the last activity of each treelet since one of its rays left
  bit chain_alive[256];
  longint last_activity[256];

  // Runs of one tag on the output
  logic [7:0] run_treelet = 0;
  longint run_length = 0;
  bit run_open = 0;
  bit run_fresh_fetch = 0;
  int unsigned run_stream_min = 0;
  longint fetches_at_run_start[256];

  // Output stability
  logic previous_valid = 0;
  logic previous_ready = 0;
  logic [263:0] previous_payload = 0;

  bit reset_at_edge = 0;
  realtime edge_time = 0.0;
  longint requests_checked = 0;
  longint hits_seen = 0;
  longint required_hits = 0;

  // Edge probe: requests only for one treelet, RELEASE and RELEASE + 1 edges after its last ray left
  bit edge_probe = 0;
  logic [7:0] edge_probe_treelet = 0;
  longint edge_probe_last = -1;
  longint edge_probe_requests = 0;

  initial begin
    ray_out_ready = 0;
    node_req_valid = 0;
    node_req_treelet = 0;
    node_req_index = 0;
    foreach (chain_alive[i]) begin
      chain_alive[i] = 0;
      last_activity[i] = 0;
      fetches_at_run_start[i] = 0;
    end
    foreach (requests[i]) begin
      requests[i].valid = 0;
      requests[i].must_hit = 0;
    end
  end

  always @(posedge core_clk) begin
    reset_at_edge = !core_rst_n;
    edge_time = $realtime;
    #(core_step);
    step();
  end

  // Each ray reads nodes for 20 to 60 cycles after its handshake
  function automatic void ray_taken(logic [7:0] treelet);
    traversal_t ray;
    ray.treelet = treelet;
    ray.reads_until = core_cycle + 20 + longint'(random_below(41));
    active.push_back(ray);
  endfunction

  // One request a cycle, round-robin over the rays in traversal
  function automatic bit next_active(output logic [7:0] treelet);
    traversal_t ray;
    while (active.size() > 0) begin
      ray = active.pop_front();
      if (ray.reads_until >= core_cycle) begin
        active.push_back(ray);
        treelet = ray.treelet;
        return 1;
      end
    end
    treelet = 0;
    return 0;
  endfunction

  function automatic void close_run();
    if (run_open && check_stream_length && run_fresh_fetch && run_length < longint'(run_stream_min)) begin
      fail($sformatf("stream of treelet %0d left with %0d rays after a fresh node fetch, STREAM_MIN is %0d",
                     run_treelet, run_length, run_stream_min));
    end
    run_open = 0;
  endfunction

  task automatic step();
    request_record_t record;
    bit must_hit;
    logic [263:0] payload;
    realtime request_edge;

    // Output stream: rules of valid and ready
    payload = {ray_out_treelet, ray_out_data};
    if (reset_at_edge && ray_out_valid) begin
      fail("ray_out_valid during core reset (Interface, Resets)");
    end
    if (previous_valid && !previous_ready && !reset_at_edge) begin
      if (!ray_out_valid) begin
        fail("ray_out_valid fell before its handshake");
      end else if (payload != previous_payload) begin
        fail("ray_out payload changed while valid waited for ready");
      end
    end

    // An offered ray keeps its treelet's buffer loaded
    if (ray_out_valid && !reset_at_edge && core_rst_n && core_cycle > 4) begin
      if (!hit_allowed(ray_out_treelet, edge_time)) begin
        fail($sformatf("ray of treelet %0d offered on ray_out while its node buffer was not loaded (Interface, Ray streams)",
                       ray_out_treelet));
      end
      chain_alive[ray_out_treelet] = 1;
      last_activity[ray_out_treelet] = core_cycle;
    end
    ray_out_ready = !sink_hold && chance(sink_ready_permille);
    if (ray_out_valid && ray_out_ready && core_rst_n) begin
      rss_tb_scoreboard::left(ray_out_treelet, ray_out_data);
      rays_out_total++;
      expect_rays_out++;
      if (!hit_allowed(ray_out_treelet, edge_time + core_period)) begin
        fail($sformatf("ray of treelet %0d left while its node buffer was not loaded", ray_out_treelet));
      end
      chain_alive[ray_out_treelet] = 1;
      last_activity[ray_out_treelet] = core_cycle;
      ray_taken(ray_out_treelet);
      if (edge_probe && ray_out_treelet == edge_probe_treelet && rss_tb_scoreboard::inside_per_treelet[ray_out_treelet] == 0) begin
        edge_probe_last = core_cycle;
      end
      if (!run_open || run_treelet != ray_out_treelet) begin
        close_run();
        run_open = 1;
        run_treelet = ray_out_treelet;
        run_length = 0;
        run_stream_min = core_stream_min;
        // A stream may also start on age, which counts every 256 cycles while the treelet holds rays
        run_fresh_fetch = fetch_count_of(ray_out_treelet) != fetches_at_run_start[ray_out_treelet]
                          && core_cycle - rss_tb_scoreboard::first_inside_cycle[ray_out_treelet] < longint'(core_age_limit) * 256 - 512;
        fetches_at_run_start[ray_out_treelet] = fetch_count_of(ray_out_treelet);
        output_runs++;
      end
      run_length++;
    end
    previous_valid = ray_out_valid;
    previous_ready = ray_out_ready;
    previous_payload = payload;

    // Node responses, three cycles after their requests
    record = requests[int'((core_cycle - NODE_LATENCY) % 8)];
    if (core_cycle >= NODE_LATENCY + 1) begin
      check_response(record);
    end

    // Next request
    record.valid = 0;
    record.must_hit = 0;
    record.index = 6'(random_below(64));
    request_edge = edge_time + core_period;
    if (edge_probe) begin
      record.treelet = edge_probe_treelet;
      record.valid = edge_probe_last >= 0 && (core_cycle == edge_probe_last + longint'(core_release)
                                              || core_cycle == edge_probe_last + longint'(core_release) + 1);
      edge_probe_requests += longint'(record.valid);
    end else if (chance(node_background_permille)) begin
      record.valid = 1;
      record.treelet = 8'(random_below(256));
    end else if (next_active(record.treelet)) begin
      record.valid = 1;
    end else begin
      record.valid = node_every_cycle;
      record.treelet = 8'(random_below(256));
    end
    if (record.valid) begin
      must_hit = 0;
      if (chain_alive[record.treelet]) begin
        if (core_cycle - last_activity[record.treelet] <= longint'(core_release)) begin
          must_hit = 1;
          last_activity[record.treelet] = core_cycle;
        end else begin
          chain_alive[record.treelet] = 0;
        end
      end
      record.must_hit = must_hit;
    end
    record.sampled_at = request_edge;
    requests[int'(core_cycle % 8)] = record;
    node_req_valid = record.valid;
    node_req_treelet = record.treelet;
    node_req_index = record.index;
  endtask

  function automatic longint fetch_count_of(logic [7:0] treelet);
    return fetches_per_treelet[treelet];
  endfunction

  function automatic void check_response(request_record_t record);
    bit in_reset;
    int span;
    int which;
    realtime output_edge;
    output_edge = record.sampled_at + 2.0 * core_period;
    if (node_rsp_valid !== record.valid) begin
      fail($sformatf("node_rsp_valid %0d, the request three cycles earlier had valid %0d (interface node port)", node_rsp_valid,
                     record.valid));
      return;
    end
    in_reset = core_reset_overlaps(record.sampled_at - 0.002, output_edge - 0.002);
    if (!record.valid) begin
      if (node_rsp_hit !== 1'b0 || node_rsp_data !== 512'd0) begin
        fail($sformatf("node_rsp_hit %0d or data nonzero without a request", node_rsp_hit));
      end
      return;
    end
    requests_checked++;
    span = loaded_span(record.treelet, record.sampled_at, which);
    if (node_rsp_hit === 1'b1) begin
      hits_seen++;
      if (in_reset) begin
        fail($sformatf("node_rsp_hit 1 for a request sampled at %0.3f ns, core reset fell at %0.3f ns before the response edge %0.3f ns (treelet %0d)",
                       record.sampled_at, core_resets[core_resets.size() - 1].fall, output_edge, record.treelet));
      end else if (span < 0) begin
        fail($sformatf("node_rsp_hit 1 for treelet %0d, whose nodes are in neither loaded buffer", record.treelet));
      end else if (node_rsp_data !== node_data(loaded_spans[which][span].base, record.treelet, record.index)) begin
        fail($sformatf("node data of treelet %0d node %0d differ from memory", record.treelet, record.index));
      end
    end else if (node_rsp_hit === 1'b0) begin
      if (node_rsp_data !== 512'd0) begin
        fail($sformatf("node_rsp_data nonzero on a miss (treelet %0d)", record.treelet));
      end
      if (record.must_hit && !in_reset) begin
        fail($sformatf("miss for treelet %0d node %0d, whose buffer must still hold it (RELEASE %0d, a ray left or a request named it within the release count)",
                       record.treelet, record.index, core_release));
      end
    end else begin
      fail("node_rsp_hit unknown");
    end
    if (record.must_hit) begin
      required_hits++;
    end
  endfunction

  // A core reset clears every buffer
  function automatic void core_reset();
    foreach (chain_alive[i]) begin
      chain_alive[i] = 0;
    end
    active.delete();
    close_run();
    run_open = 0;
  endfunction

endmodule
