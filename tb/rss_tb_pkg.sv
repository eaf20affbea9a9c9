// Shared state, data patterns and checks of the scheduler testbench
package rss_tb_pkg;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_SPILL_BASE_LO = 12'h010;
  localparam logic [11:0] REG_SPILL_BASE_HI = 12'h014;
  localparam logic [11:0] REG_NODE_BASE_LO = 12'h018;
  localparam logic [11:0] REG_NODE_BASE_HI = 12'h01C;
  localparam logic [11:0] REG_STREAM_MIN = 12'h020;
  localparam logic [11:0] REG_AGE_LIMIT = 12'h024;
  localparam logic [11:0] REG_RELEASE = 12'h028;
  localparam logic [11:0] REG_SPILL_LOW = 12'h02C;
  localparam logic [11:0] REG_SPILL_MAX = 12'h030;
  localparam logic [11:0] REG_RAYS_IN = 12'h040;
  localparam logic [11:0] REG_RAYS_OUT = 12'h044;
  localparam logic [11:0] REG_RAYS_SPILLED = 12'h048;
  localparam logic [11:0] REG_RAYS_READ_BACK = 12'h04C;
  localparam logic [11:0] REG_RAYS_LOST = 12'h050;
  localparam logic [11:0] REG_NODE_FETCHES = 12'h054;
  localparam logic [11:0] REG_WRITE_ERRORS = 12'h058;
  localparam logic [11:0] REG_FETCH_ERRORS = 12'h05C;
  localparam logic [11:0] REG_STREAMS = 12'h060;

  localparam logic [31:0] ID_VALUE = 32'h5253_0001;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0002;
  localparam int unsigned STREAM_MIN_RESET = 248;
  localparam int unsigned AGE_LIMIT_RESET = 64;
  localparam int unsigned RELEASE_RESET = 64;
  localparam int unsigned SPILL_LOW_RESET = 16;
  localparam int unsigned SPILL_MAX_RESET = 16;

  // AXI4 fixed fields and IDs
  localparam logic [2:0] AXI_SIZE = 3'b101;
  localparam logic [1:0] AXI_BURST = 2'b01;
  localparam logic [3:0] AXI_CACHE = 4'b0011;
  localparam logic [3:0] ID_FETCH_A = 4'd0;
  localparam logic [3:0] ID_FETCH_B = 4'd1;
  localparam logic [3:0] ID_READ_BACK = 4'd2;
  localparam logic [3:0] ID_SPILL = 4'd3;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // Minimum reset length in cfg_clk cycles
  localparam int unsigned RESET_MIN_CFG_CYCLES = 16;

  // Node port latency in core cycles
  localparam int unsigned NODE_LATENCY = 3;

  // Clock periods in ns, set by the top
  real core_period = 1.1765;
  real cfg_period = 2.353;
  real noc_period = 1.0;

  // Step offsets: the bench samples and drives this long after each rising edge
  real core_step = 0.25;
  real cfg_step = 0.5;
  real noc_step = 0.2;

  // Cycle counts of the bench, one per step of each domain
  longint core_cycle = 0;
  longint cfg_cycle = 0;
  longint noc_cycle = 0;

  // Verdict; with keep_going the run goes on after failures to show more of them
  int unsigned error_count = 0;
  string first_error = "";
  bit keep_going = 0;
  bit trace_memory = 0;
  int unsigned printed[string];

  function automatic void fail(string message);
    string key;
    error_count++;
    if (error_count == 1) begin
      first_error = message;
    end
    key = message.substr(0, message.len() > 40 ? 39 : message.len() - 1);
    if (!printed.exists(key)) begin
      printed[key] = 0;
    end
    printed[key]++;
    if ((!keep_going && error_count <= 8) || (keep_going && printed[key] <= 3)) begin
      $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic bit stopping();
    return error_count > 0 && !keep_going;
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  // Pseudo-random numbers, xorshift64*
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void seed_random(longint unsigned seed);
    random_state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  function automatic longint unsigned random64();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  // 0 to limit - 1
  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0) begin
      return 0;
    end
    return int'((random64() >> 16) % longint'(limit));
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int unsigned permille);
    return random_below(1000) < permille;
  endfunction

  // Data patterns
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  localparam logic [23:0] RAY_MARK = 24'hA7_3C_5E;

  // A ray carries its number, its treelet, a mark and a hash of both
  function automatic logic [255:0] ray_data(int unsigned number, logic [7:0] treelet);
    logic [255:0] data;
    data[31:0] = number;
    data[39:32] = treelet;
    data[63:40] = RAY_MARK;
    data[127:64] = mix64({24'd0, treelet, number});
    data[191:128] = mix64({24'd1, treelet, number});
    data[255:192] = mix64({24'd2, treelet, number});
    return data;
  endfunction

  function automatic bit is_ray(logic [255:0] data);
    return data == ray_data(data[31:0], data[39:32]);
  endfunction

  // Memory content where nothing was written: a hash of the address
  function automatic logic [255:0] memory_pattern(logic [39:0] address);
    logic [255:0] data;
    data[63:0] = mix64({24'h0F0, address});
    data[127:64] = mix64({24'h0F1, address});
    data[191:128] = mix64({24'h0F2, address});
    data[255:192] = mix64({24'h0F3, address});
    return data;
  endfunction

  // Written over data of a failed or aborted write burst
  function automatic logic [255:0] poison_pattern(logic [39:0] address);
    logic [255:0] data;
    data = memory_pattern(address);
    data[63:40] = ~RAY_MARK;
    return data;
  endfunction

  // Configuration written by the bench (cfg side) and the copy that the core runs on
  logic [31:0] reg_ctrl = CTRL_RESET;
  logic [39:0] reg_spill_base = 40'd0;
  logic [39:0] reg_node_base = 40'd0;
  int unsigned reg_stream_min = STREAM_MIN_RESET;
  int unsigned reg_age_limit = AGE_LIMIT_RESET;
  int unsigned reg_release = RELEASE_RESET;
  int unsigned reg_spill_low = SPILL_LOW_RESET;
  int unsigned reg_spill_max = SPILL_MAX_RESET;

  logic [39:0] core_spill_base = 40'd0;
  logic [39:0] core_node_base = 40'd0;
  int unsigned core_stream_min = STREAM_MIN_RESET;
  int unsigned core_release = RELEASE_RESET;
  int unsigned core_age_limit = AGE_LIMIT_RESET;
  int unsigned core_spill_low = SPILL_LOW_RESET;

  // The core's enable: it follows each CTRL write three core edges after the write's handshake edge
  bit core_enable = 0;
  longint enable_edge = 0;
  bit enable_known = 1;

  // Whether ray_in_ready may be 1 after core edge edge_number, as far as enable goes
  function automatic bit enable_allows(longint edge_number);
    if (!enable_known) begin
      return 1;
    end
    if (core_enable) begin
      return edge_number > enable_edge;
    end
    return edge_number <= enable_edge + 1;
  endfunction

  // No new AXI4 request once the core has been disabled for a while
  function automatic bit requests_allowed();
    if (!enable_known || core_enable) begin
      return 1;
    end
    return core_cycle <= enable_edge + 150;
  endfunction

  // A write of CTRL byte 0 reaches the core three core edges after its later handshake edge
  function automatic void control_written(logic [31:0] data, longint handshake_edge);
    if (core_enable != data[0]) begin
      if (data[0]) begin
        take_core_copy();
      end
      core_enable = data[0];
      enable_edge = handshake_edge + 3;
    end
    enable_known = 1;
  endfunction

  // A W1C of ERROR.SPILL_WRITE lets spilling start again from the core edge it reaches
  function automatic void error_cleared(logic [31:0] data);
    if (data[0]) begin
      spill_stopped = 0;
    end
  endfunction

  function automatic void take_core_copy();
    core_spill_base = reg_spill_base;
    core_node_base = reg_node_base;
    core_stream_min = reg_stream_min;
    core_release = reg_release;
    core_age_limit = reg_age_limit;
    core_spill_low = reg_spill_low;
  endfunction

  // Reset history of each input, as times of falling and rising edges
  typedef struct {
    realtime fall;
    realtime rise;
  } reset_span_t;

  reset_span_t core_resets[$];
  reset_span_t noc_resets[$];
  reset_span_t cfg_resets[$];

  int unsigned core_epoch = 0;
  int unsigned noc_reset_count = 0;
  int unsigned noc_reset_count_since_core_reset = 0;

  // Some reset low at any time in [from, to]
  function automatic bit span_overlaps(ref reset_span_t spans[$], input realtime from, input realtime to);
    for (int i = spans.size() - 1; i >= 0 && i >= int'(spans.size()) - 16; i--) begin
      if (spans[i].fall <= to && (spans[i].rise < 0.0 || spans[i].rise >= from)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit core_reset_overlaps(realtime from, realtime to);
    return span_overlaps(core_resets, from, to);
  endfunction

  // Node buffers: spans of time in which a hit on a tag is allowed
  typedef struct {
    logic [7:0] treelet;
    logic [39:0] base;
    realtime from;
    realtime to;
  } loaded_span_t;

  loaded_span_t loaded_spans[2][$];

  // A fetch into buffer index completed with every beat OKAY
  function automatic void buffer_loaded(int index, logic [7:0] treelet, realtime at);
    loaded_span_t span;
    span.treelet = treelet;
    span.base = core_node_base;
    span.from = at;
    span.to = -1.0;
    loaded_spans[index].push_back(span);
    if (loaded_spans[index].size() > 16) begin
      void'(loaded_spans[index].pop_front());
    end
  endfunction

  // The buffer's tag is gone: a new fetch into it, or a core reset
  function automatic void buffer_cleared(int index, realtime at);
    int last;
    last = loaded_spans[index].size() - 1;
    if (last >= 0 && loaded_spans[index][last].to < 0.0) begin
      loaded_spans[index][last].to = at;
    end
  endfunction

  // Index of the span that allows a hit, or -1; the buffer index comes back in which
  function automatic int loaded_span(logic [7:0] treelet, realtime at, output int which);
    which = 0;
    for (int index = 0; index < 2; index++) begin
      foreach (loaded_spans[index][i]) begin
        if (loaded_spans[index][i].treelet == treelet && loaded_spans[index][i].from < at
            && (loaded_spans[index][i].to < 0.0 || at < loaded_spans[index][i].to)) begin
          which = index;
          return i;
        end
      end
    end
    return -1;
  endfunction

  function automatic bit hit_allowed(logic [7:0] treelet, realtime at);
    int which;
    return loaded_span(treelet, at, which) >= 0;
  endfunction

  // Node data as memory holds it: node k is beats 2k (low half) and 2k + 1 (high half), fetched from the base of its fetch
  function automatic logic [511:0] node_data(logic [39:0] base, logic [7:0] treelet, logic [5:0] index);
    logic [39:0] address;
    address = base + {20'd0, treelet, 12'd0} + {28'd0, index, 6'd0};
    return {memory_pattern(address + 40'd32), memory_pattern(address)};
  endfunction

  // Traffic totals, counted at the handshakes
  longint rays_in_total = 0;
  longint rays_out_total = 0;

  // Counter expectations since the last core reset
  longint expect_rays_in = 0;
  longint expect_rays_out = 0;
  longint expect_rays_spilled = 0;
  longint expect_rays_read_back = 0;
  longint expect_rays_lost = 0;
  longint expect_node_fetches = 0;
  longint expect_write_errors = 0;
  longint expect_fetch_errors = 0;
  longint output_runs = 0;

  // Events seen on the memory port, for tests that wait on them
  longint aw_handshakes = 0;
  longint ar_fetch_handshakes = 0;
  longint ar_read_back_handshakes = 0;
  longint fetch_last_beats = 0;
  longint read_back_beats = 0;
  longint r_fetch_beats = 0;
  longint fetches_per_treelet[256];
  longint read_back_beats_per_treelet[256];
  int unsigned memory_outstanding = 0;

  // Rays committed to each treelet's spill region since the last core reset
  longint spilled_per_treelet[256];

  // While set, a spill burst for any other treelet's region is an error; with spill_only_first, for the next burst only
  bit spill_only_set = 0;
  bit spill_only_first = 0;
  logic [7:0] spill_only_treelet = 0;
  string spill_only_reason = "";

  // Error bits that the bench expects set
  bit expect_error_write = 0;
  bit expect_error_read_back = 0;
  bit expect_error_fetch = 0;

  // Spill write errors stop spilling until the bit is cleared; later responses of that treelet have no effect
  bit spill_stopped = 0;
  realtime spill_stopped_time = 0.0;

  // Counter values after each core step, for reads of moving counters
  longint history_rays_in[256];
  longint history_rays_out[256];

  function automatic void clear_counter_expectations();
    expect_rays_in = 0;
    expect_rays_out = 0;
    expect_rays_spilled = 0;
    expect_rays_read_back = 0;
    expect_rays_lost = 0;
    expect_node_fetches = 0;
    expect_write_errors = 0;
    expect_fetch_errors = 0;
  endfunction

  // Traffic control, set by the tests
  int unsigned source_mode = 0;
  int unsigned source_offer_permille = 1000;
  int unsigned sink_ready_permille = 1000;
  bit sink_hold = 0;
  int unsigned node_background_permille = 0;
  bit node_every_cycle = 0;

  localparam int unsigned SOURCE_IDLE = 0;
  localparam int unsigned SOURCE_HOT = 1;
  localparam int unsigned SOURCE_LIST = 2;
  localparam int unsigned SOURCE_SET = 3;

  // Hot-set workload: hot treelets at once, one replaced every hot_roll rays, a share uniform over the others
  int unsigned hot_count = 3;
  int unsigned hot_roll = 10922;
  int unsigned cold_permille = 50;
  logic [7:0] treelet_list[$];
  logic [7:0] treelet_set[$];

  // Memory model settings
  int unsigned memory_read_latency = 64;
  int unsigned memory_write_latency = 32;
  int unsigned memory_ar_ready_permille = 1000;
  int unsigned memory_aw_ready_permille = 1000;
  int unsigned memory_w_ready_permille = 1000;
  int unsigned memory_r_valid_permille = 1000;
  int unsigned memory_b_valid_permille = 1000;
  int unsigned memory_switch_permille = 300;
  bit memory_round_robin = 0;
  bit memory_ar_hold = 0;
  int unsigned inject_fetch_errors = 0;
  int unsigned inject_read_back_errors = 0;
  int inject_read_back_beat = -1;
  int unsigned inject_write_errors = 0;
  int unsigned fetch_error_beat = 0;

  // Node fetches of one treelet: R beats held back, or an error beat in each of its next fetches
  bit memory_fetch_hold = 0;
  logic [7:0] memory_fetch_hold_treelet = 0;
  int unsigned fetch_errors_of_treelet = 0;
  logic [7:0] fetch_error_treelet = 0;
  int unsigned fetch_error_beat_permille = 0;

  // Every handshake on the memory port, for liveness checks
  longint memory_handshakes = 0;

  // Arrays start cleared, whatever the simulator fills uninitialised state with
  function automatic void clear_arrays();
    foreach (fetches_per_treelet[i]) begin
      fetches_per_treelet[i] = 0;
      read_back_beats_per_treelet[i] = 0;
      spilled_per_treelet[i] = 0;
    end
    foreach (history_rays_in[i]) begin
      history_rays_in[i] = 0;
      history_rays_out[i] = 0;
    end
    core_resets.delete();
    noc_resets.delete();
    cfg_resets.delete();
    loaded_spans[0].delete();
    loaded_spans[1].delete();
    treelet_list.delete();
    treelet_set.delete();
  endfunction

  // Spill start check: the first spill burst comes only once the free blocks fall below SPILL_LOW
  bit check_spill_start = 0;

  // Stream-length check: each run of one treelet that needed a fresh fetch holds at least core_stream_min rays
  bit check_stream_length = 0;

endpackage
