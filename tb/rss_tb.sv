// Self-checking testbench of the treelet ray-stream scheduler
`timescale 1ns / 1ps

module rss_tb;

  import rss_tb_pkg::*;

  // Clocks, resets, scan
  logic core_clk = 0;
  logic cfg_clk = 0;
  logic noc_clk = 0;
  logic scan_clk = 0;
  logic core_rst_n = 1;
  logic cfg_rst_n = 1;
  logic noc_rst_n = 1;
  logic scan_mode = 0;
  logic scan_enable = 0;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;

  // Ray input, node port, ray output
  logic ray_in_valid;
  logic ray_in_ready;
  logic [7:0] ray_in_treelet;
  logic [255:0] ray_in_data;
  logic node_req_valid;
  logic [7:0] node_req_treelet;
  logic [5:0] node_req_index;
  logic node_rsp_valid;
  logic node_rsp_hit;
  logic [511:0] node_rsp_data;
  logic ray_out_valid;
  logic ray_out_ready;
  logic [7:0] ray_out_treelet;
  logic [255:0] ray_out_data;

  // AXI4 master
  logic [3:0] m_axi_awid;
  logic [39:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic [2:0] m_axi_awsize;
  logic [1:0] m_axi_awburst;
  logic m_axi_awlock;
  logic [3:0] m_axi_awcache;
  logic [2:0] m_axi_awprot;
  logic [3:0] m_axi_awqos;
  logic m_axi_awvalid;
  logic m_axi_awready;
  logic [255:0] m_axi_wdata;
  logic [31:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_wvalid;
  logic m_axi_wready;
  logic [3:0] m_axi_bid;
  logic [1:0] m_axi_bresp;
  logic m_axi_bvalid;
  logic m_axi_bready;
  logic [3:0] m_axi_arid;
  logic [39:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic m_axi_arlock;
  logic [3:0] m_axi_arcache;
  logic [2:0] m_axi_arprot;
  logic [3:0] m_axi_arqos;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [3:0] m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;
  logic m_axi_rvalid;
  logic m_axi_rready;

  // AXI4-Lite slave
  logic [11:0] s_axil_awaddr;
  logic [2:0] s_axil_awprot;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic [2:0] s_axil_arprot;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;

  rss dut (
    .core_clk         (core_clk),
    .cfg_clk          (cfg_clk),
    .noc_clk          (noc_clk),
    .scan_clk         (scan_clk),
    .core_rst_n       (core_rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .noc_rst_n        (noc_rst_n),
    .scan_mode        (scan_mode),
    .scan_enable      (scan_enable),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .ray_in_valid     (ray_in_valid),
    .ray_in_ready     (ray_in_ready),
    .ray_in_treelet   (ray_in_treelet),
    .ray_in_data      (ray_in_data),
    .node_req_valid   (node_req_valid),
    .node_req_treelet (node_req_treelet),
    .node_req_index   (node_req_index),
    .node_rsp_valid   (node_rsp_valid),
    .node_rsp_hit     (node_rsp_hit),
    .node_rsp_data    (node_rsp_data),
    .ray_out_valid    (ray_out_valid),
    .ray_out_ready    (ray_out_ready),
    .ray_out_treelet  (ray_out_treelet),
    .ray_out_data     (ray_out_data),
    .m_axi_awid       (m_axi_awid),
    .m_axi_awaddr     (m_axi_awaddr),
    .m_axi_awlen      (m_axi_awlen),
    .m_axi_awsize     (m_axi_awsize),
    .m_axi_awburst    (m_axi_awburst),
    .m_axi_awlock     (m_axi_awlock),
    .m_axi_awcache    (m_axi_awcache),
    .m_axi_awprot     (m_axi_awprot),
    .m_axi_awqos      (m_axi_awqos),
    .m_axi_awvalid    (m_axi_awvalid),
    .m_axi_awready    (m_axi_awready),
    .m_axi_wdata      (m_axi_wdata),
    .m_axi_wstrb      (m_axi_wstrb),
    .m_axi_wlast      (m_axi_wlast),
    .m_axi_wvalid     (m_axi_wvalid),
    .m_axi_wready     (m_axi_wready),
    .m_axi_bid        (m_axi_bid),
    .m_axi_bresp      (m_axi_bresp),
    .m_axi_bvalid     (m_axi_bvalid),
    .m_axi_bready     (m_axi_bready),
    .m_axi_arid       (m_axi_arid),
    .m_axi_araddr     (m_axi_araddr),
    .m_axi_arlen      (m_axi_arlen),
    .m_axi_arsize     (m_axi_arsize),
    .m_axi_arburst    (m_axi_arburst),
    .m_axi_arlock     (m_axi_arlock),
    .m_axi_arcache    (m_axi_arcache),
    .m_axi_arprot     (m_axi_arprot),
    .m_axi_arqos      (m_axi_arqos),
    .m_axi_arvalid    (m_axi_arvalid),
    .m_axi_arready    (m_axi_arready),
    .m_axi_rid        (m_axi_rid),
    .m_axi_rdata      (m_axi_rdata),
    .m_axi_rresp      (m_axi_rresp),
    .m_axi_rlast      (m_axi_rlast),
    .m_axi_rvalid     (m_axi_rvalid),
    .m_axi_rready     (m_axi_rready),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awprot    (s_axil_awprot),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arprot    (s_axil_arprot),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready)
  );

  rss_tb_ray_source u_source (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ray_in_valid   (ray_in_valid),
    .ray_in_ready   (ray_in_ready),
    .ray_in_treelet (ray_in_treelet),
    .ray_in_data    (ray_in_data)
  );

  rss_tb_traversal u_traversal (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ray_out_valid    (ray_out_valid),
    .ray_out_ready    (ray_out_ready),
    .ray_out_treelet  (ray_out_treelet),
    .ray_out_data     (ray_out_data),
    .node_req_valid   (node_req_valid),
    .node_req_treelet (node_req_treelet),
    .node_req_index   (node_req_index),
    .node_rsp_valid   (node_rsp_valid),
    .node_rsp_hit     (node_rsp_hit),
    .node_rsp_data    (node_rsp_data)
  );

  rss_tb_axi_memory u_memory (
    .noc_clk    (noc_clk),
    .noc_rst_n  (noc_rst_n),
    .core_rst_n (core_rst_n),
    .awid       (m_axi_awid),
    .awaddr     (m_axi_awaddr),
    .awlen      (m_axi_awlen),
    .awsize     (m_axi_awsize),
    .awburst    (m_axi_awburst),
    .awlock     (m_axi_awlock),
    .awcache    (m_axi_awcache),
    .awprot     (m_axi_awprot),
    .awqos      (m_axi_awqos),
    .awvalid    (m_axi_awvalid),
    .awready    (m_axi_awready),
    .wdata      (m_axi_wdata),
    .wstrb      (m_axi_wstrb),
    .wlast      (m_axi_wlast),
    .wvalid     (m_axi_wvalid),
    .wready     (m_axi_wready),
    .bid        (m_axi_bid),
    .bresp      (m_axi_bresp),
    .bvalid     (m_axi_bvalid),
    .bready     (m_axi_bready),
    .arid       (m_axi_arid),
    .araddr     (m_axi_araddr),
    .arlen      (m_axi_arlen),
    .arsize     (m_axi_arsize),
    .arburst    (m_axi_arburst),
    .arlock     (m_axi_arlock),
    .arcache    (m_axi_arcache),
    .arprot     (m_axi_arprot),
    .arqos      (m_axi_arqos),
    .arvalid    (m_axi_arvalid),
    .arready    (m_axi_arready),
    .rid        (m_axi_rid),
    .rdata      (m_axi_rdata),
    .rresp      (m_axi_rresp),
    .rlast      (m_axi_rlast),
    .rvalid     (m_axi_rvalid),
    .rready     (m_axi_rready)
  );

  rss_tb_axil_master u_lite (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .awaddr    (s_axil_awaddr),
    .awprot    (s_axil_awprot),
    .awvalid   (s_axil_awvalid),
    .awready   (s_axil_awready),
    .wdata     (s_axil_wdata),
    .wstrb     (s_axil_wstrb),
    .wvalid    (s_axil_wvalid),
    .wready    (s_axil_wready),
    .bresp     (s_axil_bresp),
    .bvalid    (s_axil_bvalid),
    .bready    (s_axil_bready),
    .araddr    (s_axil_araddr),
    .arprot    (s_axil_arprot),
    .arvalid   (s_axil_arvalid),
    .arready   (s_axil_arready),
    .rdata     (s_axil_rdata),
    .rresp     (s_axil_rresp),
    .rvalid    (s_axil_rvalid),
    .rready    (s_axil_rready)
  );

  // Run settings
  string test_name = "workload";
  int unsigned seed = 1;
  int unsigned stale_ranking_seed = 18;
  real noc_phase = 0.37;
  real watchdog_ns = 200000.0;

  // core_clk and cfg_clk come from one loop, so their rising edges are aligned exactly
  initial begin
    bit cfg_phase;
    cfg_phase = 0;
    #(1.0);
    forever begin
      #(core_period / 2.0);
      core_clk = 1;
      core_cycle++;
      core_edge_time = $realtime;
      if (!cfg_phase) begin
        cfg_clk = 1;
        cfg_cycle++;
      end else begin
        cfg_clk = 0;
      end
      cfg_phase = !cfg_phase;
      #(core_period / 2.0);
      core_clk = 0;
    end
  end

  // The noc clock's phase is drawn at time 0, before it is first read
  initial begin
    #(0.25);
    #(0.75 + noc_phase);
    forever begin
      #(noc_period / 2.0);
      noc_clk = 1;
      noc_cycle++;
      noc_edge_time = $realtime;
      #(noc_period / 2.0);
      noc_clk = 0;
    end
  end

  // Verdict after the first failure, once a few more lines could show
  int unsigned fail_countdown = 0;

  always @(posedge core_clk) begin
    if (error_count > 0 && !keep_going) begin
      fail_countdown++;
      if (fail_countdown > 40) begin
        $display("BENCH FAIL %s: %s", test_name, first_error);
        $finish;
      end
    end
  end

  initial begin
    #(1.0);
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL %s: %s", test_name, first_error);
    $finish;
  end

  // Scan output is tied low in the RTL
  always @(posedge core_clk) begin
    #(core_step);
    if (core_cycle > 4 && scan_out !== 8'd0) begin
      fail($sformatf("scan_out %h, expected 0 in functional mode", scan_out));
    end
  end

  // Liveness: a ray waits on ray_in while nothing moves on ray_out or the memory port
  bit check_liveness = 0;
  int unsigned liveness_limit = 20000;
  longint liveness_mark = 0;
  longint liveness_quiet = 0;

  always @(posedge core_clk) begin
    #(core_step + 0.02);
    if (!check_liveness || !ray_in_valid || ray_in_ready || rays_out_total + memory_handshakes != liveness_mark) begin
      liveness_quiet = 0;
      liveness_mark = rays_out_total + memory_handshakes;
    end else begin
      liveness_quiet++;
      if (liveness_quiet == longint'(liveness_limit)) begin
        fail($sformatf("block hung: ray_in_ready 0 with a ray offered and no ray_out or m_axi handshake for %0d cycles, %0d rays inside",
                       liveness_limit, rss_tb_scoreboard::inside_count));
      end
    end
  end

  // Progress lines on request
  bit trace_progress = 0;

  always @(posedge core_clk) begin
    if (trace_progress && core_cycle % 500 == 0) begin
      note($sformatf("cycle %0d: in %0d out %0d inside %0d memory %0d aw %0d fetches %0d ready %0d valid %0d", core_cycle, rays_in_total,
                     rays_out_total, rss_tb_scoreboard::inside_count, memory_outstanding, aw_handshakes, ar_fetch_handshakes,
                     ray_in_ready, ray_in_valid));
    end
  end

  // Counter history, after every model's step
  always @(posedge core_clk) begin
    #(core_step + 0.01);
    history_rays_in[int'(core_cycle % 256)] = expect_rays_in;
    history_rays_out[int'(core_cycle % 256)] = expect_rays_out;
  end

  // Reset drivers. A reset input never changes within 20 ps of a clock edge, so that the edge at which it acts is
  // defined in simulation.
  realtime core_edge_time = 0.0;
  realtime noc_edge_time = 0.0;

  function automatic bit near_edge();
    if ($realtime - core_edge_time < 0.02 || core_edge_time + core_period - $realtime < 0.02) begin
      return 1;
    end
    if ($realtime - noc_edge_time < 0.02 || noc_edge_time + noc_period - $realtime < 0.02) begin
      return 1;
    end
    return 0;
  endfunction

  task automatic away_from_edges();
    #(0.001);
    while (near_edge()) begin
      #(0.02);
    end
  endtask

  task automatic core_reset_on();
    reset_span_t span;
    away_from_edges();
    core_rst_n = 0;
    span.fall = $realtime;
    span.rise = -1.0;
    core_resets.push_back(span);
    core_epoch++;
    noc_reset_count_since_core_reset = 0;
    rss_tb_scoreboard::core_reset();
    u_traversal.core_reset();
    buffer_cleared(0, $realtime);
    buffer_cleared(1, $realtime);
    clear_counter_expectations();
    foreach (spilled_per_treelet[i]) begin
      spilled_per_treelet[i] = 0;
    end
    output_runs = 0;
    expect_error_write = 0;
    expect_error_read_back = 0;
    expect_error_fetch = 0;
    spill_stopped = 0;
    core_enable = 0;
    enable_edge = core_cycle;
  endtask

  // The core takes CTRL.ENABLE as it stands, and a copy of the configuration if it is 1
  task automatic core_reset_off();
    away_from_edges();
    core_rst_n = 1;
    core_resets[core_resets.size() - 1].rise = $realtime;
    core_enable = cfg_rst_n && reg_ctrl[0];
    enable_edge = core_cycle;
    if (core_enable) begin
      take_core_copy();
    end
  endtask

  // A reset that falls on a clock edge races the reset synchroniser in simulation, so move it a quarter period on
  task automatic noc_reset_on();
    reset_span_t span;
    #(0.25 * noc_period);
    away_from_edges();
    noc_rst_n = 0;
    span.fall = $realtime;
    span.rise = -1.0;
    noc_resets.push_back(span);
    noc_reset_count++;
    noc_reset_count_since_core_reset++;
  endtask

  task automatic noc_reset_off();
    away_from_edges();
    noc_rst_n = 1;
    noc_resets[noc_resets.size() - 1].rise = $realtime;
  endtask

  task automatic cfg_reset_on();
    reset_span_t span;
    away_from_edges();
    cfg_rst_n = 0;
    span.fall = $realtime;
    span.rise = -1.0;
    cfg_resets.push_back(span);
    reg_ctrl = CTRL_RESET;
    reg_spill_base = 0;
    reg_node_base = 0;
    reg_stream_min = STREAM_MIN_RESET;
    reg_age_limit = AGE_LIMIT_RESET;
    reg_release = RELEASE_RESET;
    reg_spill_low = SPILL_LOW_RESET;
    reg_spill_max = SPILL_MAX_RESET;
  endtask

  task automatic cfg_reset_off();
    away_from_edges();
    cfg_rst_n = 1;
    cfg_resets[cfg_resets.size() - 1].rise = $realtime;
  endtask

  function automatic real reset_minimum_ns();
    return real'(RESET_MIN_CFG_CYCLES) * cfg_period;
  endfunction

  // Waiting
  task automatic core_cycles(int unsigned count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic noc_cycles(int unsigned count);
    repeat (count) @(posedge noc_clk);
  endtask

  // Registers
  function automatic logic [31:0] register_expected(logic [11:0] address);
    case (address)
      REG_ID: return ID_VALUE;
      REG_CTRL: return {30'd0, reg_ctrl[1:0]};
      REG_ERROR: return {29'd0, expect_error_fetch, expect_error_read_back, expect_error_write};
      REG_SPILL_BASE_LO: return {reg_spill_base[31:16], 16'd0};
      REG_SPILL_BASE_HI: return {24'd0, reg_spill_base[39:32]};
      REG_NODE_BASE_LO: return {reg_node_base[31:12], 12'd0};
      REG_NODE_BASE_HI: return {24'd0, reg_node_base[39:32]};
      REG_STREAM_MIN: return {22'd0, 10'(reg_stream_min)};
      REG_AGE_LIMIT: return {24'd0, 8'(reg_age_limit)};
      REG_RELEASE: return {24'd0, 8'(reg_release)};
      REG_SPILL_LOW: return {25'd0, 7'(reg_spill_low)};
      REG_SPILL_MAX: return {22'd0, 10'(reg_spill_max)};
      REG_RAYS_IN: return 32'(expect_rays_in);
      REG_RAYS_OUT: return 32'(expect_rays_out);
      REG_RAYS_SPILLED: return 32'(expect_rays_spilled);
      REG_RAYS_READ_BACK: return 32'(expect_rays_read_back);
      REG_RAYS_LOST: return 32'(expect_rays_lost);
      REG_NODE_FETCHES: return 32'(expect_node_fetches);
      REG_WRITE_ERRORS: return 32'(expect_write_errors);
      REG_FETCH_ERRORS: return 32'(expect_fetch_errors);
      default: return 32'd0;
    endcase
  endfunction

  // What the bench's copy of the registers becomes after a write
  function automatic void register_written(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] merged;
    merged = register_expected(address);
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      if (strobe[byte_index]) begin
        merged[byte_index * 8 +: 8] = data[byte_index * 8 +: 8];
      end
    end
    case (address)
      REG_CTRL: reg_ctrl = {30'd0, merged[1:0]};
      REG_SPILL_BASE_LO: reg_spill_base[31:16] = merged[31:16];
      REG_SPILL_BASE_HI: reg_spill_base[39:32] = merged[7:0];
      REG_NODE_BASE_LO: reg_node_base[31:12] = merged[31:12];
      REG_NODE_BASE_HI: reg_node_base[39:32] = merged[7:0];
      REG_STREAM_MIN: reg_stream_min = int'(merged[9:0]);
      REG_AGE_LIMIT: reg_age_limit = int'(merged[7:0]);
      REG_RELEASE: reg_release = int'(merged[7:0]);
      REG_SPILL_LOW: reg_spill_low = int'(merged[6:0]);
      REG_SPILL_MAX: reg_spill_max = int'(merged[9:0]);
      REG_ERROR: begin
        if (strobe[0] && data[0]) begin
          expect_error_write = 0;
        end
        if (strobe[0] && data[1]) begin
          expect_error_read_back = 0;
        end
        if (strobe[0] && data[2]) begin
          expect_error_fetch = 0;
        end
      end
      default: begin
      end
    endcase
  endfunction

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    u_lite.write(address, data, strobe);
    register_written(address, data, strobe);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    u_lite.read(address, data);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    logic [31:0] expected;
    u_lite.read(address, value);
    expected = register_expected(address);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h (mask %h), Interface, Register map", address, value, expected, mask));
    end
  endtask

  task automatic configure(int unsigned stream_min, int unsigned age_limit, int unsigned release_cycles, int unsigned spill_low);
    write_register(REG_STREAM_MIN, stream_min);
    write_register(REG_AGE_LIMIT, age_limit);
    write_register(REG_RELEASE, release_cycles);
    write_register(REG_SPILL_LOW, spill_low);
  endtask

  task automatic enable_block();
    write_register(REG_CTRL, 32'h3);
  endtask

  task automatic disable_block();
    write_register(REG_CTRL, 32'h2);
  endtask

  // Traffic
  task automatic stop_source();
    source_mode = SOURCE_IDLE;
    while (u_source.busy()) begin
      @(posedge core_clk);
      if (stopping()) begin
        return;
      end
    end
  endtask

  task automatic send_list(logic [7:0] treelet, int unsigned count);
    for (int i = 0; i < int'(count); i++) begin
      treelet_list.push_back(treelet);
    end
  endtask

  task automatic wait_list_sent(int unsigned limit);
    int unsigned waited;
    waited = 0;
    while ((treelet_list.size() > 0 || u_source.busy()) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%0d listed rays still not accepted after %0d cycles (ray_in_ready stayed low)", treelet_list.size(), limit));
    end
  endtask

  // Every ray inside leaves, and the memory port falls quiet
  task automatic drain(int unsigned limit);
    int unsigned waited;
    stop_source();
    sink_hold = 0;
    waited = 0;
    while ((rss_tb_scoreboard::inside_count > 0 || memory_outstanding > 0) && waited < limit && !stopping()) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("drain: %0d rays still inside after %0d cycles, %0d memory transfers outstanding", rss_tb_scoreboard::inside_count,
                     limit, memory_outstanding));
    end
    core_cycles(200);
  endtask

  // Counters, read while nothing moves
  task automatic check_counters();
    logic [31:0] value;
    bit exact;
    exact = noc_reset_count_since_core_reset == 0;
    expect_register(REG_RAYS_IN);
    expect_register(REG_RAYS_OUT);
    for (int i = 0; i < 6; i++) begin
      logic [11:0] address;
      address = 12'(REG_RAYS_SPILLED + 4 * i);
      if (exact) begin
        expect_register(address);
      end else begin
        read_register(address, value);
        if (longint'(value) > longint'(register_expected(address))) begin
          fail($sformatf("counter %h reads %0d, more than the %0d events seen", address, value, register_expected(address)));
        end
      end
    end
    // A stream starts after a fetch, or on nodes still loaded, and then gives a run of its own on the output
    read_register(REG_STREAMS, value);
    if (longint'(value) < output_runs || longint'(value) > output_runs + expect_node_fetches + 2) begin
      fail($sformatf("STREAMS reads %0d, with %0d treelet runs on the output and %0d node fetches", value, output_runs,
                     expect_node_fetches));
    end
    note($sformatf("counters: in %0d out %0d spilled %0d read back %0d lost %0d fetches %0d write errors %0d fetch errors %0d streams %0d",
                   expect_rays_in, expect_rays_out, expect_rays_spilled, expect_rays_read_back, expect_rays_lost, expect_node_fetches,
                   expect_write_errors, expect_fetch_errors, value));
  endtask

  // STATUS with the pool empty: free map full, RUNNING as enabled, no reset
  task automatic check_status_idle();
    logic [31:0] value;
    read_register(REG_STATUS, value);
    if (value[31:24] !== 8'd64 || value[23:17] !== 7'd0 || value[7:0] !== {7'd0, core_enable}
        || (value[16] === 1'b0 && value[15:8] !== 8'd0)) begin
      fail($sformatf("STATUS reads %h with the pool empty, expected FREE_BLOCKS_HALF 64, RUNNING %0d, no reset bits", value,
                     core_enable));
    end
  endtask

  // Resets fall before the first clock edge, so the synchronisers assert at once
  task automatic power_up();
    reset_span_t span;
    #(0.5);
    span.fall = $realtime;
    span.rise = -1.0;
    core_resets.push_back(span);
    noc_resets.push_back(span);
    cfg_resets.push_back(span);
    core_rst_n = 0;
    noc_rst_n = 0;
    cfg_rst_n = 0;
    #(reset_minimum_ns() + 10.0 + real'(random_below(1000)) / 1000.0 * cfg_period);
    core_reset_off();
    noc_reset_off();
    cfg_reset_off();
    core_cycles(8);
  endtask

  // Rate over a window of core cycles
  task automatic measure(int unsigned window, output longint rays_in, output longint rays_out);
    longint in_start;
    longint out_start;
    @(posedge core_clk);
    #(core_step + 0.1);
    in_start = rays_in_total;
    out_start = rays_out_total;
    core_cycles(window);
    #(core_step + 0.1);
    rays_in = rays_in_total - in_start;
    rays_out = rays_out_total - out_start;
  endtask

  function automatic longint permille(longint count, int unsigned window);
    return count * 1000 / longint'(window);
  endfunction

  // Tests
  // Event counts that tests wait on
  localparam int EVENT_AW = 0;
  localparam int EVENT_READ_BACK_AR = 1;
  localparam int EVENT_FETCH_DONE = 2;
  localparam int EVENT_RAYS_IN = 3;
  localparam int EVENT_RAYS_LOST = 4;
  localparam int EVENT_FETCH_ERRORS = 5;
  localparam int EVENT_WRITE_ERRORS = 6;
  localparam int EVENT_FETCH_AR = 7;
  localparam int EVENT_FETCH_BEATS = 8;
  localparam int EVENT_RAYS_OUT = 9;
  localparam int EVENT_READ_BACK_BEATS = 10;

  function automatic longint event_count(int which);
    case (which)
      EVENT_AW: return aw_handshakes;
      EVENT_READ_BACK_AR: return ar_read_back_handshakes;
      EVENT_FETCH_DONE: return fetch_last_beats;
      EVENT_RAYS_IN: return rays_in_total;
      EVENT_RAYS_LOST: return expect_rays_lost;
      EVENT_FETCH_ERRORS: return expect_fetch_errors;
      EVENT_WRITE_ERRORS: return expect_write_errors;
      EVENT_FETCH_AR: return ar_fetch_handshakes;
      EVENT_FETCH_BEATS: return r_fetch_beats;
      EVENT_RAYS_OUT: return rays_out_total;
      EVENT_READ_BACK_BEATS: return read_back_beats;
      default: return 0;
    endcase
  endfunction

  task automatic wait_event(int which, longint target, int unsigned limit, string what);
    int unsigned waited;
    waited = 0;
    while (event_count(which) < target && waited < limit && !stopping()) begin
      @(posedge noc_clk);
      waited++;
    end
    if (event_count(which) < target) begin
      fail($sformatf("%s did not happen within %0d noc cycles", what, limit));
    end
  endtask

  // Spill and node regions at random places, node region in the upper half of the address space
  task automatic setup_bases();
    logic [39:0] spill;
    logic [39:0] node;
    spill = {2'b00, 6'(random_below(64)), 16'(random_below(65536)), 16'd0};
    node = {1'b1, 7'(random_below(128)), 20'(random_below(1 << 20)), 12'd0};
    write_register(REG_SPILL_BASE_LO, {spill[31:16], 16'(random_below(65536))});
    write_register(REG_SPILL_BASE_HI, {24'(random_below(1 << 24)), spill[39:32]});
    write_register(REG_NODE_BASE_LO, {node[31:12], 12'(random_below(4096))});
    write_register(REG_NODE_BASE_HI, {24'(random_below(1 << 24)), node[39:32]});
  endtask

  function automatic void make_set(int unsigned first, int unsigned count, int unsigned step, int unsigned copies);
    for (int i = 0; i < int'(count); i++) begin
      for (int copy = 0; copy < int'(copies); copy++) begin
        treelet_set.push_back(8'((first + i * step) % 256));
      end
    end
  endfunction

  // A counter read at cfg edge r returns its value after core edge r + 3 (Interface, Core-domain registers)
  task automatic check_counters_moving();
    logic [31:0] value;
    longint expected;
    read_register(REG_RAYS_IN, value);
    expected = history_rays_in[int'((u_lite.read_core_edge + 2) % 256)];
    if (longint'(value) != expected) begin
      fail($sformatf("RAYS_IN read mid-traffic returned %0d, the count after core edge %0d is %0d", value, u_lite.read_core_edge + 3,
                     expected));
    end
    read_register(REG_RAYS_OUT, value);
    expected = history_rays_out[int'((u_lite.read_core_edge + 2) % 256)];
    if (longint'(value) != expected) begin
      fail($sformatf("RAYS_OUT read mid-traffic returned %0d, the count after core edge %0d is %0d", value, u_lite.read_core_edge + 3,
                     expected));
    end
  endtask

  // After a core reset the ray held on ray_in since the first cycle is taken within 32 core cycles of the later of the
  // release and the end of the fabric traffic outstanding at the reset (Interface, After release), plus the ingress path
  task automatic first_ray_after_reset(string which);
    longint start;
    int unsigned waited;
    int unsigned quiet;
    start = rays_in_total;
    waited = 0;
    quiet = 0;
    while (rays_in_total == start && quiet < 40 && waited < 4000 && !stopping()) begin
      @(posedge core_clk);
      waited++;
      if (memory_outstanding == 0) begin
        quiet++;
      end
    end
    if (rays_in_total == start) begin
      fail($sformatf("no ray accepted within 40 core cycles of the end of the %s reset handshake (%0d cycles after release)", which,
                     waited));
    end else begin
      note($sformatf("first ray accepted %0d core cycles after the %s reset ended", waited, which));
    end
  endtask

  task automatic test_workload();
    longint rays_in;
    longint rays_out;
    longint in_rate;
    longint out_rate;
    int unsigned warmup;
    int unsigned window;
    // Sustained workload of the specification (Throughput, Sustained workload)
    warmup = 20000;
    window = 80000;
    node_background_permille = 0;
    memory_round_robin = 1;
    configure(248, 64, 64, 16);
    enable_block();
    source_mode = SOURCE_HOT;
    source_offer_permille = 1000;
    sink_ready_permille = 1000;
    core_cycles(warmup);
    $display("FIGURE window_start_ns %0d", longint'($realtime));
    measure(window, rays_in, rays_out);
    $display("FIGURE window_end_ns %0d", longint'($realtime));
    in_rate = permille(rays_in, window);
    out_rate = permille(rays_out, window);
    $display("FIGURE in_rate_permille %0d", in_rate);
    $display("FIGURE out_rate_permille %0d", out_rate);
    note($sformatf("workload: %0d rays in, %0d out in %0d cycles; %0d spilled, %0d read back, %0d node fetches, %0d output runs",
                   rays_in, rays_out, window, expect_rays_spilled, expect_rays_read_back, expect_node_fetches, output_runs));
    if (in_rate < 800 || out_rate < 800) begin
      fail($sformatf("sustained workload reached %0d rays in and %0d out per 1,000 cycles, at least 800 each way required",
                     in_rate, out_rate));
    end
    stop_source();
    sink_hold = 1;
    core_cycles(100);
    expect_register(REG_RAYS_IN);
    expect_register(REG_RAYS_OUT);
    sink_hold = 0;
  endtask

  task automatic test_peak();
    logic [7:0] draining;
    logic [7:0] filling;
    logic [31:0] value;
    longint rays_in;
    longint rays_out;
    longint rate;
    int unsigned waited;
    draining = 8'h21;
    filling = 8'h42;
    setup_bases();
    configure(200, 64, 64, 16);
    enable_block();
    sink_hold = 1;
    source_mode = SOURCE_LIST;
    source_offer_permille = 1000;
    send_list(draining, 240);
    wait_list_sent(3000);
    waited = 0;
    while (!ray_out_valid && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    if (!ray_out_valid) begin
      fail("peak: the first stream never reached ray_out");
    end
    core_cycles(50);

    // The second treelet fills while the first drains
    send_list(filling, 260);
    sink_hold = 0;
    core_cycles(40);
    measure(150, rays_in, rays_out);
    rate = permille(rays_in < rays_out ? rays_in : rays_out, 150);
    read_register(REG_STATUS, value);
    if (value[16] !== 1'b1 || value[15:8] !== draining || value[2:0] !== 3'b001) begin
      fail($sformatf("STATUS reads %h while treelet %h streams, expected CURRENT_VALID 1, CURRENT_TREELET %h, RUNNING 1", value,
                     draining, draining));
    end
    $display("FIGURE peak_rate_permille %0d", rate);
    if (rate < 1000) begin
      fail($sformatf("peak: %0d rays in and %0d out over 150 cycles, one each way per cycle required", rays_in, rays_out));
    end
    wait_list_sent(3000);
    drain(20000);
    check_counters();
    check_status_idle();
  endtask

  task automatic wait_loaded(logic [7:0] treelet, int unsigned limit);
    int unsigned waited;
    waited = 0;
    while (!hit_allowed(treelet, $realtime) && waited < limit && !stopping()) begin
      @(posedge core_clk);
      waited++;
    end
    if (!hit_allowed(treelet, $realtime)) begin
      fail($sformatf("the nodes of treelet %0d were not loaded within %0d cycles", treelet, limit));
    end
  endtask

  task automatic wait_spilled(logic [7:0] treelet, longint target, int unsigned limit);
    int unsigned waited;
    waited = 0;
    while (spilled_per_treelet[treelet] < target && waited < limit && !stopping()) begin
      @(posedge core_clk);
      waited++;
    end
    if (spilled_per_treelet[treelet] < target) begin
      fail($sformatf("treelet %0d has %0d rays committed to memory after %0d cycles, %0d expected (Specification, Spill-out)", treelet,
                     spilled_per_treelet[treelet], limit, target));
    end
  endtask

  // Rays of the listed treelets all leave within the limit
  task automatic wait_treelets_out(logic [7:0] treelets[$], int unsigned limit, string reason);
    int unsigned waited;
    int unsigned remaining;
    waited = 0;
    remaining = 1;
    while (remaining > 0 && waited < limit && !stopping()) begin
      @(posedge core_clk);
      waited++;
      remaining = 0;
      foreach (treelets[i]) begin
        remaining += rss_tb_scoreboard::inside_per_treelet[treelets[i]];
      end
    end
    foreach (treelets[i]) begin
      if (rss_tb_scoreboard::inside_per_treelet[treelets[i]] > 0) begin
        fail($sformatf("%0d rays of treelet %0d still inside %0d cycles after the output opened; %s",
                       rss_tb_scoreboard::inside_per_treelet[treelets[i]], treelets[i], waited, reason));
      end
    end
  endtask

  // Every queue entry is taken while one treelet grows past 1,024 rays in memory, and its stream must then bring every ray
  // back. The design claims the lowest free entry, so the order of first rays places three streams in entries 0 to 2 and
  // the grown treelet in entry 21. The checks hold for any placement; the order only chooses which entries are exercised.
  task automatic grown_treelet_phase();
    logic [7:0] held;
    logic [7:0] second;
    logic [7:0] third;
    logic [7:0] grown;
    longint target;
    held = 8'hC0;
    second = 8'hC1;
    third = 8'hC2;
    grown = 8'hC3;
    memory_read_latency = 8;
    memory_write_latency = 8;

    // Three streams of 20 rays and 28 queues of SPILL_MAX rays; the pool never counts as low
    configure(16, 255, 64, 0);
    write_register(REG_SPILL_MAX, 12);
    enable_block();
    sink_hold = 1;
    source_mode = SOURCE_LIST;
    source_offer_permille = 1000;
    send_list(held, 20);
    send_list(second, 20);
    send_list(third, 20);
    for (int i = 0; i < 28; i++) begin
      if (i == 18) begin
        send_list(grown, 4);
      end
      send_list(8'(8 + i), 12);
    end
    wait_list_sent(4000);
    wait_loaded(held, 4000);
    wait_loaded(second, 4000);

    // Growth: the pool counts as low from now on, and only the grown treelet holds fewer than SPILL_MAX rays in the pool
    disable_block();
    configure(16, 255, 64, 127);
    enable_block();
    spill_only_set = 1;
    spill_only_treelet = grown;
    spill_only_reason = "it alone has fewer than SPILL_MAX rays in the pool and no ray waits for an entry (Specification, Spill-out)";
    target = 4;
    wait_spilled(grown, target, 3000);
    while (target < 1100 && !stopping()) begin
      core_cycles(40);
      send_list(grown, 11);
      target += 11;
      wait_spilled(grown, target, 3000);
    end

    // One more ray gives the grown treelet its entry back, and it streams once the output opens
    core_cycles(100);
    disable_block();
    configure(16, 255, 64, 0);
    enable_block();
    send_list(grown, 1);
    wait_list_sent(2000);
    sink_hold = 0;
    wait_treelets_out('{held, second, third, grown}, 15000,
                      "every ray leaves, however many of its treelet were in memory (Interface, Ray streams)");
    note($sformatf("treelet %0d: %0d rays through memory and back", grown, spilled_per_treelet[grown]));
    spill_only_set = 0;
  endtask

  // With the small queues of the phase before still in entries 3 to 31, a spilled treelet waits in memory while every
  // entry is taken. Two streams then end in entries 0 and 1, and the spilled treelet must be readmitted and stream.
  task automatic readmission_phase();
    logic [7:0] held;
    logic [7:0] second;
    logic [7:0] third;
    logic [7:0] waiting;
    logic [7:0] late;
    longint target;
    held = 8'hC4;
    second = 8'hC5;
    third = 8'hC6;
    waiting = 8'hC7;
    late = 8'hC8;

    // The held stream replaces the last one, whose entry frees
    sink_hold = 1;
    send_list(held, 20);
    wait_loaded(held, 4000);
    send_list(second, 20);
    wait_loaded(second, 4000);
    send_list(third, 20);
    wait_list_sent(2000);
    core_cycles(50);

    // The waiting treelet goes to memory in two batches, then a late queue takes its entry
    disable_block();
    configure(16, 255, 64, 127);
    enable_block();
    spill_only_set = 1;
    spill_only_treelet = waiting;
    spill_only_reason = "it alone has fewer than SPILL_MAX rays in the pool and no ray waits for an entry (Specification, Spill-out)";
    target = spilled_per_treelet[waiting];
    for (int batch = 0; batch < 2; batch++) begin
      send_list(waiting, 11);
      target += 11;
      wait_spilled(waiting, target, 3000);
      core_cycles(40);
    end
    core_cycles(100);
    disable_block();
    configure(16, 255, 64, 0);
    enable_block();
    send_list(late, 12);
    wait_list_sent(2000);
    sink_hold = 0;
    wait_treelets_out('{held, second, third, waiting}, 10000,
                      "a spilled treelet is readmitted when an entry is free and no ray claims it (Specification, Queue entries)");
    spill_only_set = 0;

    // The small queues stream out
    disable_block();
    configure(1, 1, 16, 16);
    write_register(REG_SPILL_MAX, 16);
    enable_block();
    drain(40000);
    check_counters();
    disable_block();
    memory_read_latency = 64;
    memory_write_latency = 32;
  endtask

  // A spilled treelet with more than STREAM_MIN rays stays in memory while exactly one entry is free, since readmission
  // leaves the last free entry to a ray of a new treelet. It is readmitted once a second entry frees.
  task automatic one_free_entry_phase();
    logic [7:0] held;
    logic [7:0] second;
    logic [7:0] waiting;
    logic [7:0] late;
    longint target;
    longint fetch_mark;
    longint read_back_mark;
    held = 8'hA0;
    second = 8'hA1;
    waiting = 8'hA2;
    late = 8'hA3;
    memory_read_latency = 8;
    memory_write_latency = 8;

    // The last stream keeps its entry after a drain, so a core reset frees every entry first
    core_reset_on();
    #(reset_minimum_ns());
    core_reset_off();
    core_cycles(100);

    // A current and a next stream, then 29 queues of SPILL_MAX rays below STREAM_MIN: 31 entries taken
    configure(16, 255, 64, 0);
    write_register(REG_SPILL_MAX, 12);
    enable_block();
    sink_hold = 1;
    source_mode = SOURCE_LIST;
    source_offer_permille = 1000;
    send_list(held, 20);
    wait_loaded(held, 4000);
    send_list(second, 20);
    wait_loaded(second, 4000);
    for (int i = 0; i < 29; i++) begin
      send_list(8'(8'h60 + i), 12);
    end
    wait_list_sent(4000);

    // The waiting treelet goes to memory through the last entry in two batches, then a late queue takes that entry
    disable_block();
    configure(16, 255, 64, 127);
    enable_block();
    spill_only_set = 1;
    spill_only_treelet = waiting;
    spill_only_reason = "it alone has fewer than SPILL_MAX rays in the pool and no ray waits for an entry (Specification, Spill-out)";
    target = spilled_per_treelet[waiting];
    for (int batch = 0; batch < 2; batch++) begin
      send_list(waiting, 11);
      target += 11;
      wait_spilled(waiting, target, 3000);
      core_cycles(40);
    end
    core_cycles(100);
    disable_block();
    configure(16, 255, 64, 0);
    enable_block();
    spill_only_set = 0;
    send_list(late, 12);
    wait_list_sent(2000);

    // The held stream ends and frees the one entry. No resident queue can start, so a readmission of the waiting
    // treelet would show as its node fetch.
    fetch_mark = fetches_per_treelet[waiting];
    read_back_mark = read_back_beats_per_treelet[waiting];
    sink_hold = 0;
    wait_treelets_out('{held, second}, 4000, "both streams leave once the output opens (Interface, Ray streams)");
    core_cycles(1500);
    if (fetches_per_treelet[waiting] != fetch_mark || read_back_beats_per_treelet[waiting] != read_back_mark
        || rss_tb_scoreboard::inside_per_treelet[waiting] != 22) begin
      fail($sformatf("treelet %0d was readmitted with one entry free (%0d node fetches, %0d of 22 rays inside); %s", waiting,
                     fetches_per_treelet[waiting] - fetch_mark, rss_tb_scoreboard::inside_per_treelet[waiting],
                     "readmission needs two free entries (Specification, Queue entries)"));
    end

    // Five more rays start the late queue. The drained stream's entry frees when the late one becomes current, and
    // with two entries free the waiting treelet is readmitted and streams next.
    send_list(late, 5);
    wait_list_sent(2000);
    wait_treelets_out('{late, waiting}, 10000,
                      "a spilled treelet is readmitted once two entries are free (Specification, Queue entries)");

    // The small queues stream out
    disable_block();
    configure(1, 1, 16, 16);
    write_register(REG_SPILL_MAX, 16);
    enable_block();
    drain(40000);
    check_counters();
    disable_block();
    memory_read_latency = 64;
    memory_write_latency = 32;
  endtask

  // Every entry holds a queue of at least SPILL_MAX rays and the output is held, so no queue is spillable by size. A ray
  // of a new treelet must still get an entry, after the smallest queue is spilled whole.
  task automatic whole_spill_phase();
    logic [7:0] smallest;
    logic [7:0] newcomer;
    longint mark;
    smallest = 8'hF0;
    newcomer = 8'hF1;
    memory_write_latency = 8;

    // The last stream keeps its entry after a drain, so a core reset frees every entry first
    core_reset_on();
    #(reset_minimum_ns());
    core_reset_off();
    core_cycles(100);

    // 31 queues of 8 rays and one of 4, with SPILL_MAX at 4; the pool never counts as low and no stream starts
    configure(1000, 255, 64, 0);
    write_register(REG_SPILL_MAX, 4);
    enable_block();
    mark = aw_handshakes;
    sink_hold = 1;
    source_mode = SOURCE_LIST;
    source_offer_permille = 1000;
    for (int i = 0; i < 31; i++) begin
      if (i == 9) begin
        send_list(smallest, 4);
      end
      send_list(8'(8'hD0 + i), 8);
    end
    wait_list_sent(4000);
    core_cycles(100);
    if (aw_handshakes != mark) begin
      fail("spill burst while every queue holds at least SPILL_MAX rays and no ray waits for an entry");
    end

    // The newcomer waits for an entry. More queues may go to memory while it waits, but the smallest goes first.
    spill_only_set = 1;
    spill_only_first = 1;
    spill_only_treelet = smallest;
    spill_only_reason = "a ray that needs an entry gets the smallest spillable entry first, spilled whole (Specification, Queue entries)";
    send_list(newcomer, 1);
    wait_list_sent(2000);
    wait_spilled(smallest, 4, 2000);
    spill_only_set = 0;
    spill_only_first = 0;

    // Every queue streams out, the spilled one after readmission
    disable_block();
    configure(1, 1, 16, 16);
    write_register(REG_SPILL_MAX, 16);
    enable_block();
    drain(40000);
    check_counters();
    disable_block();
    memory_write_latency = 32;
  endtask

  task automatic test_spill();
    int unsigned waited;
    longint mark;
    setup_bases();
    grown_treelet_phase();
    readmission_phase();
    one_free_entry_phase();
    whole_spill_phase();

    // Spill start: with the output held, queues fill until the emptier bank runs low
    configure(1000, 255, 32, 16);
    enable_block();
    make_set(60, 30, 1, 1);
    source_mode = SOURCE_SET;
    source_offer_permille = 1000;
    sink_hold = 1;
    check_spill_start = 1;
    waited = 0;
    while (int'(rss_tb_scoreboard::blocks_needed()) < 128 - int'(core_spill_low) + 8 && waited < 4000 && !stopping()) begin
      @(posedge core_clk);
      waited++;
    end
    mark = aw_handshakes;
    core_cycles(300);
    if (aw_handshakes == mark) begin
      fail($sformatf("no spill burst within 300 cycles while the rays inside need %0d of the 128 blocks",
                     rss_tb_scoreboard::blocks_needed()));
    end
    stop_source();
    core_cycles(300);
    disable_block();
    configure(48, 1, 32, 16);
    enable_block();
    drain(30000);
    treelet_set.delete();

    // Pool overflow with the output stalled, then read-back of every spilled treelet
    make_set(3, 6, 41, 10);
    make_set(100, 66, 1, 1);
    source_mode = SOURCE_SET;
    source_offer_permille = 1000;
    sink_hold = 1;
    wait_event(EVENT_RAYS_IN, 640, 12000, "640 rays accepted with the output stalled");
    if (aw_handshakes == 0) begin
      fail("the pool overflowed without a spill");
    end
    sink_hold = 0;
    sink_ready_permille = 800;
    wait_event(EVENT_RAYS_IN, rays_in_total + 300, 8000, "300 more rays accepted");
    drain(60000);
    check_counters();
    if (expect_rays_spilled == 0 || expect_rays_read_back != expect_rays_spilled) begin
      fail($sformatf("%0d rays spilled, %0d read back; every spilled ray must come back", expect_rays_spilled, expect_rays_read_back));
    end
    expect_register(REG_ERROR);
    check_status_idle();
  endtask

  // A few rays of a treelet below STREAM_MIN stream once their age reaches AGE_LIMIT, counted every 256 cycles, and
  // then wait for their node fetch
  task automatic age_probe(logic [7:0] treelet, int unsigned age_limit);
    longint start;
    longint out_start;
    longint delay;
    source_mode = SOURCE_LIST;
    send_list(treelet, 3);
    wait_list_sent(2000);
    start = core_cycle;
    out_start = rays_out_total;
    while (rays_out_total == out_start && core_cycle - start < 3000 && !stopping()) begin
      @(posedge core_clk);
    end
    delay = core_cycle - start;
    if (delay < longint'(age_limit - 1) * 256 + 200 || delay > longint'(age_limit) * 256 + 300) begin
      fail($sformatf("treelet %0d with 3 rays, STREAM_MIN 1000 and AGE_LIMIT %0d streamed %0d cycles after its rays arrived (%0d to %0d expected)",
                     treelet, age_limit, delay, (age_limit - 1) * 256 + 200, age_limit * 256 + 300));
    end
    note($sformatf("treelet %0d streamed on age %0d cycles after its rays arrived", treelet, delay));
    core_cycles(100);
  endtask

  task automatic test_node();
    setup_bases();

    // Streams started by age, the second time on a fresh entry after its buffer was released
    configure(1000, 4, 16, 16);
    enable_block();
    age_probe(8'h31, 4);
    age_probe(8'h52, 4);
    age_probe(8'h31, 4);
    drain(4000);
    disable_block();

    configure(32, 1, 16, 16);
    enable_block();
    node_background_permille = 300;
    node_every_cycle = 1;
    make_set(7, 10, 23, 1);
    source_mode = SOURCE_SET;
    source_offer_permille = 250;
    core_cycles(3000);
    drain(20000);

    // Longer hold of released buffers
    disable_block();
    configure(32, 1, 64, 16);
    enable_block();
    source_mode = SOURCE_SET;
    source_offer_permille = 400;
    sink_ready_permille = 700;
    core_cycles(2000);
    drain(20000);
    check_counters();
    note($sformatf("node port: %0d requests checked, %0d hits, %0d had to hit", u_traversal.requests_checked, u_traversal.hits_seen,
                   u_traversal.required_hits));
    if (u_traversal.hits_seen < 200 || u_traversal.required_hits < 100 || u_traversal.requests_checked - u_traversal.hits_seen < 200) begin
      fail("node port test saw too few hits, required hits or misses");
    end
    release_edge_phase();
    drain(20000);
  endtask

  task automatic test_backpressure();
    setup_bases();
    configure(40, 1, 32, 24);
    enable_block();
    memory_ar_ready_permille = 500;
    memory_aw_ready_permille = 400;
    memory_w_ready_permille = 600;
    memory_r_valid_permille = 500;
    memory_b_valid_permille = 400;
    u_lite.response_ready_permille = 300;
    u_lite.delay_max = 8;
    make_set(9, 24, 11, 1);
    source_mode = SOURCE_SET;
    source_offer_permille = 600;
    sink_ready_permille = 500;
    for (int round = 0; round < 4; round++) begin
      core_cycles(500);
      check_counters_moving();
      sink_hold = 1;
      core_cycles(200);
      sink_hold = 0;
    end

    // Read address held off for 200 cycles while read-back runs
    wait_event(EVENT_READ_BACK_AR, ar_read_back_handshakes + 1, 20000, "a read-back burst");
    memory_ar_hold = 1;
    noc_cycles(200);
    memory_ar_hold = 0;
    core_cycles(500);
    drain(60000);
    check_counters();

    // The eight-cycle fetch bound while ranking results name entries that were evicted or reused meanwhile
    if (!stopping()) begin
      u_lite.response_ready_permille = 700;
      u_lite.delay_max = 3;
      traffic_defaults();
      fresh_core();
      stale_ranking_trial(stale_ranking_seed, 10000);
    end
  endtask

  // Two hot treelets take 70% of the rays and the other 30% are spread over all 256, one at every edge, while the fabric
  // holds AR, AW or W, or leaves long gaps between R beats, for phases of 1,000 to 4,000 cycles. The pool runs low, many
  // cold treelets hold a few rays, mostly in memory, and the queue table evicts them to keep an entry free, so ranking
  // results often name an entry that was evicted or reused since they were sampled. The draw has a seed of its own, so
  // that the trial does not depend on the runs before it. With seed 18 the queue table once evicted an entry in the
  // cycle in which the stream choice made it next, reused it for a treelet with rays in memory, and the next stream
  // then read those rays back and sent them out under its own treelet (scoreboard: "left with tag 3, entered with
  // 181"); +stale_ranking_seed=N draws another trial.
  task automatic stale_ranking_trial(longint unsigned trial_seed, int unsigned cycles);
    int unsigned ran;
    int unsigned phase;
    seed_random(trial_seed);
    configure(40, 3, 64, 40);
    write_register(REG_SPILL_MAX, 40);
    enable_block();
    treelet_set.delete();
    for (int treelet = 0; treelet < 256; treelet++) begin
      treelet_set.push_back(8'(treelet));
    end
    for (int copy = 0; copy < 299; copy++) begin
      treelet_set.push_back(8'd1);
      treelet_set.push_back(8'd2);
    end
    sink_hold = 0;
    sink_ready_permille = 1000;
    source_mode = SOURCE_SET;
    source_offer_permille = 1000;
    ran = 0;
    while (ran < cycles && !stopping()) begin
      phase = random_range(1000, 4000);
      memory_read_latency = random_range(16, 160);
      memory_ar_ready_permille = 1000;
      memory_aw_ready_permille = 1000;
      memory_w_ready_permille = 1000;
      memory_r_valid_permille = 1000;
      case (random_below(5))
        1: memory_ar_ready_permille = 0;
        2: memory_aw_ready_permille = 0;
        3: memory_w_ready_permille = 0;
        4: memory_r_valid_permille = 30;
        default: ;
      endcase
      core_cycles(phase);
      ran += phase;
    end
    note($sformatf("stale ranking trial, seed %0d: %0d rays in, %0d out, %0d node fetches", trial_seed, rays_in_total,
                   rays_out_total, expect_node_fetches));
    // Every queue can then start a stream and an idle buffer is released soon, so the cold treelets drain without
    // waiting for their ages or the release count
    traffic_defaults();
    stop_source();
    disable_block();
    configure(1, 0, 2, 40);
    enable_block();
    drain(80000);
    check_counters();
  endtask

  task automatic test_errors();
    setup_bases();
    configure(40, 1, 32, 48);
    enable_block();
    make_set(5, 30, 7, 1);
    source_mode = SOURCE_SET;
    source_offer_permille = 1000;
    sink_hold = 1;

    // Spill write error: blocks go back, spilling stops until the error bit is cleared
    wait_event(EVENT_AW, 4, 8000, "four spill bursts");
    inject_write_errors = 1;
    wait_event(EVENT_WRITE_ERRORS, 1, 8000, "a spill write error");
    noc_cycles(600);
    expect_register(REG_ERROR);
    expect_register(REG_WRITE_ERRORS);
    write_register(REG_ERROR, 32'h1);
    expect_register(REG_ERROR);

    // Spilling starts again, and a second write error adds to the count
    wait_event(EVENT_AW, aw_handshakes + 4, 8000, "four spill bursts after the error bit was cleared");
    inject_write_errors = 1;
    wait_event(EVENT_WRITE_ERRORS, 2, 8000, "a second spill write error");
    noc_cycles(600);
    expect_register(REG_ERROR);
    expect_register(REG_WRITE_ERRORS);
    write_register(REG_ERROR, 32'h1);
    wait_event(EVENT_AW, aw_handshakes + 8, 8000, "eight spill bursts after the second error bit was cleared");

    // Read-back and node fetch errors while the pool drains
    inject_read_back_errors = 2;
    inject_read_back_beat = -1;
    inject_fetch_errors = 1;
    fetch_error_beat = random_below(128);
    sink_hold = 0;
    sink_ready_permille = 900;
    source_offer_permille = 500;
    wait_event(EVENT_RAYS_LOST, 2, 40000, "two read-back error beats");
    wait_event(EVENT_FETCH_ERRORS, 1, 40000, "a node fetch error");
    drain(60000);
    check_counters();
    expect_register(REG_ERROR);
    if (expect_rays_lost != 2 || expect_write_errors != 2 || expect_fetch_errors != 1) begin
      fail("error injection did not give two write errors, two lost rays and one fetch error");
    end

    // Clear one bit at a time; zeros and a write without strobes change nothing
    write_register(REG_ERROR, 32'h0);
    expect_register(REG_ERROR);
    write_register(REG_ERROR, 32'h7, 4'h0);
    expect_register(REG_ERROR);
    write_register(REG_ERROR, 32'h2);
    expect_register(REG_ERROR);
    write_register(REG_ERROR, 32'hFFFF_FFFF);
    expect_register(REG_ERROR);
  endtask

  task automatic test_registers();
    logic [11:0] writable[$];
    logic [11:0] read_only[$];
    logic [11:0] unmapped[$];
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] old_value;
    bit read_after_write;

    writable = '{REG_SPILL_BASE_LO, REG_SPILL_BASE_HI, REG_NODE_BASE_LO, REG_NODE_BASE_HI, REG_STREAM_MIN, REG_AGE_LIMIT,
                 REG_RELEASE, REG_SPILL_LOW, REG_SPILL_MAX};
    read_only = '{REG_ID, REG_RAYS_IN, REG_RAYS_OUT, REG_RAYS_SPILLED, REG_RAYS_READ_BACK, REG_RAYS_LOST, REG_NODE_FETCHES,
                  REG_WRITE_ERRORS, REG_FETCH_ERRORS, REG_STREAMS};
    unmapped = '{12'h034, 12'h038, 12'h03C, 12'h064, 12'h068, 12'h07C, 12'h080, 12'h100, 12'h400, 12'h800, 12'hFFC};

    // Reset values
    for (int address = 0; address < 12'h080; address += 4) begin
      if (address != REG_STATUS) begin
        expect_register(12'(address));
      end
    end
    read_register(REG_STATUS, value);
    if (value !== 32'h4000_0000) begin
      fail($sformatf("STATUS after reset reads %h, expected 40000000", value));
    end

    // Unmapped addresses read 0 and ignore writes
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i]);
    end

    // Read-write registers: every bit, then each byte lane alone
    foreach (writable[i]) begin
      write_register(writable[i], 32'hFFFF_FFFF);
      expect_register(writable[i]);
      write_register(writable[i], 32'h0);
      expect_register(writable[i]);
      for (int lane = 0; lane < 4; lane++) begin
        data = 32'(random64());
        write_register(writable[i], data, 4'(1 << lane));
        expect_register(writable[i]);
      end
      write_register(writable[i], 32'(random64()));
      expect_register(writable[i]);
    end
    write_register(REG_CTRL, 32'hFFFF_FFFE);
    expect_register(REG_CTRL);
    write_register(REG_CTRL, 32'h0);
    expect_register(REG_CTRL);
    write_register(REG_CTRL, 32'hFFFF_FFFF, 4'hE);
    expect_register(REG_CTRL);
    write_register(REG_CTRL, 32'h2);
    expect_register(REG_CTRL);

    // Address bits [1:0] are ignored
    write_register(REG_RELEASE, 32'h5A);
    u_lite.write(REG_RELEASE | 12'h2, 32'h3C, 4'hF);
    register_written(REG_RELEASE, 32'h3C, 4'hF);
    u_lite.read(REG_RELEASE | 12'h1, value);
    if (value !== register_expected(REG_RELEASE)) begin
      fail($sformatf("RELEASE read at offset 0x029 returned %h, expected %h (address bits [1:0] are ignored)", value,
                     register_expected(REG_RELEASE)));
    end

    // Read-only registers ignore writes
    foreach (read_only[i]) begin
      write_register(read_only[i], 32'hFFFF_FFFF);
      expect_register(read_only[i]);
    end

    // A write and a read offered together: the write goes first when both are taken in one cycle
    for (int round = 0; round < 8; round++) begin
      old_value = register_expected(REG_STREAM_MIN);
      data = 32'(random64());
      u_lite.write_and_read(REG_STREAM_MIN, data, 4'hF, REG_STREAM_MIN, value, read_after_write);
      register_written(REG_STREAM_MIN, data, 4'hF);
      if (value !== (read_after_write ? register_expected(REG_STREAM_MIN) : old_value)) begin
        fail($sformatf("write and read of STREAM_MIN together: read %h, written %h, old %h, read %s the write", value, data, old_value,
                       read_after_write ? "with or after" : "before"));
      end
      u_lite.write_and_read(REG_AGE_LIMIT, data, 4'hF, REG_RELEASE, value, read_after_write);
      register_written(REG_AGE_LIMIT, data, 4'hF);
      if (value !== register_expected(REG_RELEASE)) begin
        fail("a read of RELEASE beside a write of AGE_LIMIT returned the wrong value");
      end
    end

    // The core runs on the copy taken when enable rises
    setup_bases();
    configure(32, 1, 32, 100);
    enable_block();
    expect_register(REG_CTRL);
    make_set(20, 20, 3, 1);
    source_mode = SOURCE_SET;
    source_offer_permille = 1000;
    sink_hold = 1;
    wait_event(EVENT_AW, aw_handshakes + 4, 8000, "spill bursts");
    read_register(REG_STATUS, value);
    if (value[0] !== 1'b1) begin
      fail("STATUS[0] core running is 0 while the block is enabled");
    end
    setup_bases();
    write_register(REG_RELEASE, 32'd200);
    sink_hold = 0;
    wait_event(EVENT_AW, aw_handshakes + 4, 8000, "spill bursts after the base registers changed");
    drain(40000);
    check_counters();
    disable_block();
    core_cycles(200);
    enable_block();
    source_mode = SOURCE_SET;
    sink_hold = 1;
    wait_event(EVENT_AW, aw_handshakes + 4, 8000, "spill bursts at the new base");

    // Sticky error bits
    inject_write_errors = 1;
    wait_event(EVENT_WRITE_ERRORS, expect_write_errors + 1, 8000, "a spill write error");
    inject_read_back_errors = 1;
    inject_read_back_beat = -1;
    inject_fetch_errors = 1;
    fetch_error_beat = 127;
    sink_hold = 0;
    wait_event(EVENT_RAYS_LOST, 1, 40000, "a read-back error beat");
    wait_event(EVENT_FETCH_ERRORS, 1, 40000, "a node fetch error");
    drain(60000);
    check_counters();
    expect_register(REG_ERROR);
    write_register(REG_ERROR, 32'h0);
    expect_register(REG_ERROR);
    write_register(REG_ERROR, 32'h4);
    expect_register(REG_ERROR);
    write_register(REG_ERROR, 32'h3);
    expect_register(REG_ERROR);

    // STATUS shows noc and core resets
    noc_reset_on();
    #(3.0 * reset_minimum_ns());
    read_register(REG_STATUS, value);
    if (value[1] !== 1'b1) begin
      fail("STATUS[1] noc in reset is 0 during a noc reset");
    end
    noc_reset_off();
    core_cycles(200);
    read_register(REG_STATUS, value);
    if (value[1] !== 1'b0) begin
      fail("STATUS[1] noc in reset stays 1 after the noc reset");
    end
    core_reset_on();
    #(3.0 * reset_minimum_ns());
    read_register(REG_STATUS, value);
    if (value !== 32'h4000_0004) begin
      fail($sformatf("STATUS reads %h during a core reset, expected 40000004", value));
    end
    expect_register(REG_RAYS_IN);
    expect_register(REG_ERROR);
    core_reset_off();
    core_cycles(200);
    read_register(REG_STATUS, value);
    if (value[2] !== 1'b0 || value[0] !== 1'b1) begin
      fail($sformatf("STATUS[2:0] %b after a core reset with the block enabled", value[2:0]));
    end
    check_counters();
  endtask

  task automatic test_resets();
    logic [31:0] value;
    longint out_mark;
    longint in_mark;
    logic [39:0] spill_base;
    logic [39:0] node_base;
    int unsigned waited;
    setup_bases();
    configure(40, 1, 32, 32);
    enable_block();
    node_background_permille = 200;
    node_every_cycle = 1;
    make_set(12, 20, 13, 1);
    source_mode = SOURCE_SET;
    source_offer_permille = 1000;
    sink_ready_permille = 900;
    core_cycles(1500);

    // Core reset alone, long enough to read STATUS and the counters during it
    #(real'(random_below(1000)) / 1000.0 * core_period);
    core_reset_on();
    #(reset_minimum_ns());
    read_register(REG_STATUS, value);
    if (value !== 32'h4000_0004) begin
      fail($sformatf("STATUS reads %h during a core reset, expected 40000004", value));
    end
    expect_register(REG_RAYS_OUT);
    core_reset_off();
    first_ray_after_reset("core");
    core_cycles(1000);

    // Core reset at the minimum length
    #(real'(random_below(1000)) / 1000.0 * core_period);
    core_reset_on();
    #(reset_minimum_ns());
    core_reset_off();
    first_ray_after_reset("core");
    core_cycles(1000);

    // Noc reset alone, mid-traffic; nothing may be lost
    noc_reset_on();
    #(3.0 * reset_minimum_ns());
    read_register(REG_STATUS, value);
    if (value[1] !== 1'b1) begin
      fail("STATUS[1] noc in reset is 0 during a noc reset");
    end
    noc_reset_off();
    core_cycles(600);
    #(real'(random_below(1000)) / 1000.0 * noc_period);
    noc_reset_on();
    #(reset_minimum_ns());
    noc_reset_off();
    core_cycles(800);

    // Cfg reset alone: with room in the pool rays keep entering through a long one, and a read waits from the first cycle
    // after it
    stop_source();
    waited = 0;
    while (rss_tb_scoreboard::inside_count > 60 && waited < 20000 && !stopping()) begin
      @(posedge core_clk);
      waited++;
    end
    source_mode = SOURCE_SET;
    out_mark = rays_out_total;
    in_mark = rays_in_total;
    spill_base = reg_spill_base;
    node_base = reg_node_base;
    #(real'(random_below(1000)) / 1000.0 * cfg_period);
    cfg_reset_on();
    #(reset_minimum_ns());
    u_lite.start(0, 1, 12'd0, 32'd0, 4'h0, REG_ID, 1);
    #(10.0 * reset_minimum_ns());
    if (rays_in_total - in_mark < 100) begin
      fail($sformatf("%0d rays in and %0d out during a cfg reset of 400 core cycles with the pool nearly empty; the core must keep running",
                     rays_in_total - in_mark, rays_out_total - out_mark));
    end
    cfg_reset_off();
    u_lite.finish();
    if (u_lite.read_data !== ID_VALUE) begin
      fail($sformatf("read of ID in the first cycle after a cfg reset returned %h", u_lite.read_data));
    end
    expect_register(REG_STREAM_MIN);
    expect_register(REG_CTRL);
    check_counters_moving();

    // Software restores the registers; the bases must not change while rays are in memory
    write_register(REG_SPILL_BASE_LO, {spill_base[31:16], 16'd0});
    write_register(REG_SPILL_BASE_HI, {24'd0, spill_base[39:32]});
    write_register(REG_NODE_BASE_LO, {node_base[31:12], 12'd0});
    write_register(REG_NODE_BASE_HI, {24'd0, node_base[39:32]});
    configure(40, 1, 32, 32);
    enable_block();
    core_cycles(800);

    // All three together at the minimum length, from random points in the traffic
    for (int round = 0; round < 3; round++) begin
      core_cycles(200 + random_below(500));
      #(real'(random_below(1000)) / 1000.0 * core_period);
      core_reset_on();
      noc_reset_on();
      cfg_reset_on();
      u_lite.start(1, 0, REG_STREAM_MIN, 32'd40, 4'hF, 12'd0, 1);
      #(reset_minimum_ns());
      core_reset_off();
      noc_reset_off();
      cfg_reset_off();
      u_lite.finish();
      register_written(REG_STREAM_MIN, 32'd40, 4'hF);
      expect_register(REG_STREAM_MIN);
      setup_bases();
      configure(40, 1, 32, 32);
      enable_block();
      first_ray_after_reset("all three");
    end
    core_cycles(500);
    drain(40000);
    check_counters();
  endtask

  task automatic test_crossings();
    memory_read_latency = 12;
    memory_write_latency = 6;
    setup_bases();
    configure(16, 1, 32, 120);
    enable_block();
    make_set(30, 16, 5, 1);
    source_mode = SOURCE_SET;
    source_offer_permille = 1000;
    sink_ready_permille = 500;
    core_cycles(600);

    // Noc reset in each cycle after a spill address: W beats and B cross
    for (int offset = 0; offset < 16; offset++) begin
      wait_event(EVENT_AW, aw_handshakes + 1, 4000, "a spill burst");
      noc_cycles(offset);
      #(0.4 * noc_period);
      noc_reset_on();
      #(reset_minimum_ns());
      noc_reset_off();
    end

    // Noc reset in each cycle after the last beat of a node fetch: R beats cross
    for (int offset = 0; offset < 16; offset++) begin
      wait_event(EVENT_FETCH_DONE, fetch_last_beats + 1, 6000, "a node fetch");
      noc_cycles(offset);
      #(0.4 * noc_period);
      noc_reset_on();
      #(reset_minimum_ns());
      noc_reset_off();
    end

    // Core reset in each cycle after a spill address
    for (int offset = 0; offset < 12; offset++) begin
      wait_event(EVENT_AW, aw_handshakes + 1, 6000, "a spill burst");
      noc_cycles(offset);
      #(0.4 * noc_period);
      core_reset_on();
      #(reset_minimum_ns());
      core_reset_off();
    end

    // Core reset in each cycle after a read-back beat
    for (int offset = 0; offset < 8; offset++) begin
      wait_event(EVENT_READ_BACK_BEATS, read_back_beats + 1, 8000, "a read-back beat");
      noc_cycles(offset);
      #(0.4 * noc_period);
      core_reset_on();
      #(reset_minimum_ns());
      core_reset_off();
    end
    core_cycles(500);
    drain(40000);
    check_counters();
  endtask

  task automatic test_review();
    logic [7:0] first;
    logic [7:0] second;
    int unsigned waited;
    longint required_before;
    longint read_back_mark;
    bit found;

    // Stream length, and a buffer held while the last ray of its stream waits at the output
    setup_bases();
    configure(64, 255, 64, 16);
    enable_block();
    check_stream_length = 1;
    source_mode = SOURCE_LIST;
    source_offer_permille = 1000;
    send_list(8'h11, 100);
    send_list(8'h22, 100);
    send_list(8'h33, 100);
    found = 0;
    waited = 0;
    while (!found && waited < 8000 && !stopping()) begin
      @(posedge core_clk);
      #(core_step + 0.05);
      waited++;
      if (ray_out_valid && treelet_list.size() == 0 && rss_tb_scoreboard::inside_per_treelet[ray_out_treelet] <= 2
          && rss_tb_scoreboard::inside_count >= 100) begin
        found = 1;
      end
    end
    if (!found) begin
      fail("review: no stream reached its last rays with two streams waiting");
    end
    sink_hold = 1;
    core_cycles(200);
    required_before = u_traversal.required_hits;
    sink_hold = 0;
    core_cycles(100);
    if (u_traversal.required_hits == required_before) begin
      fail("review: no node read followed the stalled last ray");
    end
    drain(20000);

    // Read-back error on beat 3 advances the read address; the current stream's read-back keeps a reserve
    // Streams may start early here, since the pool runs low with nothing left to spill
    check_stream_length = 0;
    disable_block();
    configure(600, 255, 32, 16);
    write_register(REG_SPILL_MAX, 1023);
    enable_block();
    inject_read_back_errors = 1;
    inject_read_back_beat = 3;
    first = 8'h44;
    second = 8'h55;
    source_mode = SOURCE_LIST;
    send_list(first, 700);
    waited = 0;
    while (fetches_per_treelet[first] == 0 && waited < 12000 && !stopping()) begin
      @(posedge core_clk);
      waited++;
    end
    if (fetches_per_treelet[first] == 0) begin
      fail("review: the 700-ray stream was never fetched");
    end
    send_list(second, 650);
    waited = 0;
    while (fetches_per_treelet[second] == 0 && waited < 30000 && !stopping()) begin
      @(posedge core_clk);
      waited++;
    end
    read_back_mark = read_back_beats_per_treelet[first];
    wait_list_sent(30000);
    drain(60000);
    if (read_back_beats_per_treelet[first] == read_back_mark) begin
      fail("review: the current stream read nothing back after the next stream's fetch, so the reserve case was not reached");
    end
    if (inject_read_back_errors != 0 || expect_rays_lost != 1) begin
      fail($sformatf("review: read-back error on beat 3 not seen once (lost %0d)", expect_rays_lost));
    end

    // A failed node fetch, then a noc reset 60 beats into a fetch
    disable_block();
    configure(48, 1, 32, 16);
    write_register(REG_SPILL_MAX, 16);
    enable_block();
    inject_fetch_errors = 1;
    fetch_error_beat = 77;
    treelet_set.delete();
    treelet_set = '{8'h66, 8'h77, 8'h88};
    source_mode = SOURCE_SET;
    source_offer_permille = 500;
    wait_event(EVENT_FETCH_ERRORS, expect_fetch_errors + 1, 20000, "a failed node fetch");
    wait_event(EVENT_FETCH_AR, ar_fetch_handshakes + 1, 20000, "a node fetch");
    wait_event(EVENT_FETCH_BEATS, r_fetch_beats + 60, 4000, "60 beats of a node fetch");
    noc_reset_on();
    #(reset_minimum_ns());
    noc_reset_off();
    core_cycles(2000);
    drain(40000);
    check_counters();
    expect_register(REG_ERROR);
  endtask

  // Rays of a treelet in memory and not yet read back
  function automatic longint ring_count(logic [7:0] treelet);
    return spilled_per_treelet[treelet] - read_back_beats_per_treelet[treelet];
  endfunction

  task automatic wait_fetch_issued(logic [7:0] treelet, longint mark, int unsigned limit);
    int unsigned waited;
    waited = 0;
    while (fetches_per_treelet[treelet] == mark && waited < limit && !stopping()) begin
      @(posedge core_clk);
      waited++;
    end
    if (fetches_per_treelet[treelet] == mark) begin
      fail($sformatf("no node fetch of treelet %0d within %0d cycles", treelet, limit));
    end
  endtask

  // One stream of four rays, then a next stream whose fetch data the fabric holds back
  task automatic held_next_stream(logic [7:0] first, logic [7:0] held);
    longint mark;
    source_mode = SOURCE_LIST;
    source_offer_permille = 1000;
    send_list(first, 4);
    wait_list_sent(2000);
    wait_treelets_out('{first}, 4000, "a stream of four rays leaves (Interface, Ray streams)");
    memory_fetch_hold = 1;
    memory_fetch_hold_treelet = held;
    mark = fetches_per_treelet[held];
    send_list(held, 4);
    wait_list_sent(2000);
    wait_fetch_issued(held, mark, 4000);
  endtask

  // While the next stream's fetch is held, 2,200 rays of one treelet arrive with the pool always low. Its spill bursts
  // must stay inside its 2048-ray ring, spilling must go on while the next burst fits, and every ray comes back.
  task automatic ring_phase(logic [7:0] first, logic [7:0] held, logic [7:0] grown, int unsigned offer_permille);
    longint mark;
    int unsigned quiet;
    held_next_stream(first, held);
    source_offer_permille = offer_permille;
    send_list(grown, 2200);
    mark = rays_in_total;
    quiet = 0;
    while ((treelet_list.size() > 0 || u_source.busy()) && quiet < 15000 && !stopping()) begin
      @(posedge core_clk);
      quiet++;
      if (rays_in_total != mark) begin
        mark = rays_in_total;
        quiet = 0;
      end
    end
    if (quiet >= 15000) begin
      fail($sformatf("ray_in_ready 0 for 15000 cycles with %0d of 2200 rays of treelet %0d accepted, %0d in its ring and %0d in the pool; it must stay spillable while its next burst fits (Specification, Scheduler and prefetch)",
                     2200 - treelet_list.size() - int'(u_source.busy()), grown, ring_count(grown),
                     longint'(rss_tb_scoreboard::inside_per_treelet[grown]) - ring_count(grown)));
    end
    core_cycles(3000);
    note($sformatf("treelet %0d: %0d rays in its ring, %0d in the pool, held fetch of treelet %0d", grown, ring_count(grown),
                   longint'(rss_tb_scoreboard::inside_per_treelet[grown]) - ring_count(grown), held));
    if (!stopping() && ring_count(grown) < 2040) begin
      fail($sformatf("spilling of treelet %0d stopped with %0d rays in its ring and %0d in the pool while the pool is low; it must stay spillable while its next burst fits (Specification, Scheduler and prefetch)",
                     grown, ring_count(grown), longint'(rss_tb_scoreboard::inside_per_treelet[grown]) - ring_count(grown)));
    end
    memory_fetch_hold = 0;
    source_offer_permille = 1000;
    drain(60000);
  endtask

  task automatic test_ring();
    setup_bases();
    configure(1, 0, 64, 127);
    write_register(REG_SPILL_MAX, 1023);
    enable_block();
    sink_hold = 0;
    sink_ready_permille = 1000;
    memory_write_latency = 32;
    ring_phase(8'd3, 8'd4, 8'd5, 250);
    ring_phase(8'd8, 8'd9, 8'd10, 1000);
    check_counters();
    if (expect_rays_read_back != expect_rays_spilled) begin
      fail($sformatf("%0d rays spilled, %0d read back; every spilled ray must come back", expect_rays_spilled, expect_rays_read_back));
    end
  endtask

  // Read-back of a next stream whose fetch fails, while rays of it and of three other treelets keep arriving
  task automatic dropped_fetch_trial(int unsigned trial);
    logic [7:0] dropped;
    longint mark;
    dropped = 8'd30;
    configure(1, 0, 64, 127);
    write_register(REG_SPILL_MAX, 1023);
    enable_block();
    sink_hold = 0;
    sink_ready_permille = 1000;
    held_next_stream(8'd130, 8'd131);
    send_list(dropped, 40);
    wait_list_sent(2000);
    wait_spilled(dropped, 40, 6000);
    fetch_error_treelet = dropped;
    fetch_errors_of_treelet = 4;
    mark = fetches_per_treelet[dropped];
    memory_fetch_hold = 0;
    wait_fetch_issued(dropped, mark, 4000);
    treelet_set.delete();
    treelet_set = '{dropped, dropped, dropped, 8'd31, 8'd31, 8'd32, 8'd32, 8'd33, 8'd33};
    source_mode = SOURCE_SET;
    source_offer_permille = 250;
    core_cycles(5000);
    fetch_errors_of_treelet = 0;
    drain(40000);
    check_counters();
    note($sformatf("trial %0d: %0d node fetches of treelet %0d, %0d of its rays read back", trial, fetches_per_treelet[dropped], dropped,
                   read_back_beats_per_treelet[dropped]));
  endtask

  // Every fetch of treelet 200 fails while it takes most of the traffic; the block must not hang
  task automatic failing_hot_trial(int unsigned trial, int unsigned cycles);
    configure(8, 2, 64, 16);
    write_register(REG_SPILL_MAX, 16);
    enable_block();
    treelet_set.delete();
    for (int treelet = 0; treelet < 256; treelet++) begin
      if (treelet >= 200 && treelet <= 203) begin
        for (int copy = 0; copy < 567; copy++) begin
          treelet_set.push_back(8'(treelet));
        end
      end else begin
        treelet_set.push_back(8'(treelet));
      end
    end
    fetch_error_treelet = 8'd200;
    fetch_errors_of_treelet = 1000000;
    fetch_error_beat_permille = 2;
    sink_hold = 0;
    sink_ready_permille = 1000;
    source_mode = SOURCE_SET;
    source_offer_permille = 600;
    check_liveness = 1;
    liveness_limit = 10000;
    core_cycles(cycles);
    check_liveness = 0;
    note($sformatf("trial %0d: %0d rays in, %0d out, %0d inside, %0d fetches of treelet 200", trial, rays_in_total, rays_out_total,
                   rss_tb_scoreboard::inside_count, fetches_per_treelet[200]));
    fetch_errors_of_treelet = 0;
    fetch_error_beat_permille = 0;
    drain(60000);
    check_counters();
  endtask

  // Traffic, memory and error settings at their starting values, between the parts of one run
  task automatic traffic_defaults();
    source_mode = SOURCE_IDLE;
    source_offer_permille = 1000;
    sink_ready_permille = 1000;
    sink_hold = 0;
    node_background_permille = 0;
    node_every_cycle = 0;
    memory_read_latency = 64;
    memory_write_latency = 32;
    memory_ar_ready_permille = 1000;
    memory_aw_ready_permille = 1000;
    memory_w_ready_permille = 1000;
    memory_r_valid_permille = 1000;
    memory_b_valid_permille = 1000;
    memory_ar_hold = 0;
    memory_fetch_hold = 0;
    inject_fetch_errors = 0;
    inject_read_back_errors = 0;
    inject_read_back_beat = -1;
    inject_write_errors = 0;
    fetch_errors_of_treelet = 0;
    fetch_error_beat_permille = 0;
  endtask

  // A core reset ends with the core taking CTRL.ENABLE as it stands, and it copies the configuration only when its
  // enable rises, so the core is disabled first and the trial's enable then takes the trial's configuration
  task automatic fresh_core();
    logic [31:0] value;
    disable_block();
    core_reset_on();
    #(reset_minimum_ns());
    core_reset_off();
    core_cycles(100);
    read_register(REG_STATUS, value);
    if (value[0] !== 1'b0) begin
      fail("STATUS.RUNNING 1 after a core reset with CTRL.ENABLE 0 (Interface, Register map)");
    end
  endtask

  task automatic dropped_fetch_trials();
    setup_bases();
    memory_read_latency = 64;
    for (int trial = 0; trial < 4 && !stopping(); trial++) begin
      fresh_core();
      dropped_fetch_trial(trial);
    end
  endtask

  // Every ray of the 256 treelets needs a stream of its own in the drain, which takes about 55,000 cycles, so the four
  // trials are shared out over three runs
  task automatic failing_hot_trials(int unsigned first, int unsigned count);
    traffic_defaults();
    setup_bases();
    for (int trial = int'(first); trial < int'(first + count) && !stopping(); trial++) begin
      fresh_core();
      failing_hot_trial(trial, 12000);
    end
  endtask

  // A fetch AR of any treelet within the limit
  task automatic expect_stream_start(longint mark, int unsigned limit, string situation);
    int unsigned waited;
    waited = 0;
    while (ar_fetch_handshakes == mark && waited < limit && !stopping()) begin
      @(posedge core_clk);
      waited++;
    end
    if (ar_fetch_handshakes == mark) begin
      fail($sformatf("no stream started within %0d cycles %s; the largest candidate must start when no victim can be claimed (Specification, Scheduler and prefetch)",
                     limit, situation));
    end
  endtask

  // A current stream held at the output and a loaded next stream, so no buffer is free for the rays that follow. The
  // core then runs with STREAM_MIN 1023, AGE_LIMIT 255 and SPILL_LOW 127, so the pool is low and only the low-pool rule
  // can start a stream.
  task automatic both_buffers_taken(logic [7:0] current, logic [7:0] next, logic [31:0] control);
    disable_block();
    configure(1, 255, 32, 127);
    write_register(REG_SPILL_MAX, 1023);
    enable_block();
    sink_hold = 1;
    source_mode = SOURCE_LIST;
    source_offer_permille = 1000;
    send_list(current, 8);
    wait_list_sent(2000);
    wait_loaded(current, 4000);
    send_list(next, 4);
    wait_list_sent(2000);
    wait_loaded(next, 4000);
    disable_block();
    configure(1023, 255, 32, 127);
    write_register(REG_CTRL, control);
    core_cycles(100);
  endtask

  task automatic release_held_streams();
    sink_hold = 0;
    stop_source();
    disable_block();
    configure(1, 1, 16, 16);
    write_register(REG_SPILL_MAX, 16);
    enable_block();
    drain(40000);
    check_counters();
  endtask

  task automatic test_error_reset();
    setup_bases();

    // ERROR with all three bits set survives a cfg reset alone, and spilling stays stopped
    configure(40, 1, 32, 48);
    enable_block();
    make_set(5, 30, 7, 1);
    source_mode = SOURCE_SET;
    source_offer_permille = 1000;
    sink_hold = 1;
    wait_event(EVENT_AW, 4, 8000, "four spill bursts");
    inject_write_errors = 1;
    wait_event(EVENT_WRITE_ERRORS, 1, 8000, "a spill write error");
    inject_read_back_errors = 2;
    inject_read_back_beat = -1;
    inject_fetch_errors = 1;
    fetch_error_beat = random_below(128);
    sink_hold = 0;
    sink_ready_permille = 900;
    source_offer_permille = 500;
    wait_event(EVENT_RAYS_LOST, 2, 40000, "two read-back error beats");
    wait_event(EVENT_FETCH_ERRORS, 1, 40000, "a node fetch error");
    expect_register(REG_ERROR);
    cfg_reset_on();
    #(reset_minimum_ns());
    cfg_reset_off();
    expect_register(REG_ERROR);
    sink_hold = 1;
    source_offer_permille = 1000;
    core_cycles(3000);
    write_register(REG_ERROR, 32'h1);
    wait_event(EVENT_AW, aw_handshakes + 4, 8000, "four spill bursts after ERROR.SPILL_WRITE was cleared");
    sink_hold = 0;
    drain(60000);
    check_counters();
    expect_register(REG_ERROR);
  endtask

  task automatic test_stops();
    longint mark;
    setup_bases();

    // ERROR.SPILL_WRITE left set: once the output opens and a buffer frees, the largest candidate starts
    both_buffers_taken(8'h40, 8'h41, 32'h3);
    inject_write_errors = 1;
    send_list(8'h43, 30);
    wait_event(EVENT_WRITE_ERRORS, expect_write_errors + 1, 8000, "a spill write error");
    for (int treelet = 20; treelet <= 24; treelet++) begin
      send_list(8'(treelet), 16);
    end
    send_list(8'd7, 12);
    wait_list_sent(2000);
    mark = ar_fetch_handshakes;
    sink_hold = 0;
    expect_stream_start(mark, 1000, "of the output opening with the pool low and ERROR.SPILL_WRITE left at 1");
    release_held_streams();
    write_register(REG_ERROR, 32'h1);

    // SPILL_ENABLE 0, the same with the pool nearly full
    both_buffers_taken(8'h44, 8'h45, 32'h1);
    for (int treelet = 20; treelet <= 24; treelet++) begin
      send_list(8'(treelet), 90);
    end
    send_list(8'd7, 12);
    core_cycles(1000);
    mark = ar_fetch_handshakes;
    sink_hold = 0;
    expect_stream_start(mark, 1000, "of the output opening with the pool low and SPILL_ENABLE 0");
    release_held_streams();
  endtask

  // A request for the last stream's treelet exactly RELEASE and RELEASE + 1 edges after its last ray, while the next
  // stream takes over, hits both times
  task automatic release_edge_phase();
    logic [7:0] leaving;
    logic [7:0] taking;
    node_background_permille = 0;
    node_every_cycle = 0;
    sink_ready_permille = 1000;
    source_mode = SOURCE_LIST;
    source_offer_permille = 1000;
    u_traversal.edge_probe_requests = 0;
    for (int release_cycles = 2; release_cycles <= 8 && !stopping(); release_cycles++) begin
      leaving = 8'(8'h90 + 2 * release_cycles);
      taking = leaving + 8'd1;
      disable_block();
      configure(4, 255, release_cycles, 16);
      enable_block();
      u_traversal.edge_probe = 1;
      u_traversal.edge_probe_treelet = leaving;
      u_traversal.edge_probe_last = -1;
      sink_hold = 1;
      send_list(leaving, 8);
      send_list(taking, 8);
      wait_list_sent(2000);
      wait_loaded(leaving, 4000);
      wait_loaded(taking, 4000);
      sink_hold = 0;
      wait_treelets_out('{leaving, taking}, 4000, "both streams leave once the output opens (Interface, Ray streams)");
      core_cycles(release_cycles + 20);
      u_traversal.edge_probe = 0;
      if (u_traversal.edge_probe_requests != 2 * (release_cycles - 1)) begin
        fail($sformatf("RELEASE %0d: %0d probe requests made, %0d expected", release_cycles, u_traversal.edge_probe_requests,
                       2 * (release_cycles - 1)));
      end
    end
  endtask

  // Spill rings while a next stream's fetch is held, next streams whose fetches fail, and one trial of a hot treelet
  // whose fetches all fail
  task automatic test_fetches();
    test_ring();
    if (!stopping()) begin
      dropped_fetch_trials();
    end
    if (!stopping()) begin
      failing_hot_trials(0, 1);
    end
  endtask

  // ERROR across a cfg reset, stream starts while spilling is stopped, and one trial of a failing hot treelet
  task automatic test_stops_and_errors();
    test_error_reset();
    if (!stopping()) begin
      traffic_defaults();
      fresh_core();
      test_stops();
    end
    if (!stopping()) begin
      failing_hot_trials(1, 1);
    end
  endtask

  // Injected errors, then two trials of a failing hot treelet
  task automatic test_errors_and_hot();
    test_errors();
    if (!stopping()) begin
      failing_hot_trials(2, 2);
    end
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "peak": test_peak();
      "spill": test_spill();
      "node": test_node();
      "backpressure": test_backpressure();
      "errors": test_errors_and_hot();
      "registers": test_registers();
      "resets": test_resets();
      "crossings": test_crossings();
      "review": test_review();
      "fetches": test_fetches();
      "stops": test_stops_and_errors();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    int unsigned name_hash;
    real period;
    clear_arrays();
    rss_tb_scoreboard::clear();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    keep_going = $test$plusargs("keep_going");
    trace_memory = $test$plusargs("trace_memory");
    trace_progress = $test$plusargs("trace_progress");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("stale_ranking_seed=%d", stale_ranking_seed)) begin
      stale_ranking_seed = 18;
    end
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
    end
    cfg_period = 2.0 * core_period;
    core_step = 0.22 * core_period;
    cfg_step = 0.3 * core_period;
    noc_step = 0.2 * noc_period;
    name_hash = 0;
    for (int i = 0; i < test_name.len(); i++) begin
      name_hash = name_hash * 31 + int'(test_name[i]);
    end
    seed_random(longint'(seed) * 1000003 + longint'(name_hash));
    noc_phase = real'(random_below(1000)) / 1000.0;
    watchdog_ns = test_name == "workload" ? 160000.0 : test_name == "fetches" || test_name == "errors" ? 300000.0
                  : test_name == "stops" ? 200000.0 : 150000.0;
    note($sformatf("test %s seed %0d core %0.4f ns cfg %0.4f ns noc %0.4f ns", test_name, seed, core_period, cfg_period, noc_period));
    power_up();
    run_test();
    if (error_count == 0) begin
      $display("FIGURE cycles %0d", core_cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %s", test_name, first_error);
    end
    $finish;
  end

endmodule
