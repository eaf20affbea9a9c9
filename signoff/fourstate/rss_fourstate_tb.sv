// Four-state reset check of rss: no control output unknown after reset
`timescale 1ps / 1fs

module rss_fourstate_tb;

  // Times in ps
  localparam real CORE_HALF_PERIOD = 588.25;
  localparam real CFG_HALF_PERIOD = 1176.5;
  localparam real NOC_HALF_PERIOD = 500.0;
  localparam real RESET_LENGTH = 37700.0;
  localparam real RUN_LENGTH = 120000.0;
  localparam real TIME_LIMIT = 400000.0;

  // noc_clk is asynchronous to the others, so its edges are set apart from theirs
  localparam real NOC_OFFSET = 370.0;

  localparam int MINIMUM_RESET_CHECKS = 8;
  localparam int MINIMUM_RUN_CHECKS = 32;
  localparam int REPORT_LIMIT = 20;

  // Clocks, resets, scan
  logic core_clk;
  logic cfg_clk;
  logic noc_clk;
  logic scan_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic noc_rst_n;
  logic scan_mode;
  logic scan_enable;
  logic [7:0] scan_in;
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

  rss u_rss (
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .noc_clk         (noc_clk),
    .scan_clk        (scan_clk),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .noc_rst_n       (noc_rst_n),
    .scan_mode       (scan_mode),
    .scan_enable     (scan_enable),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .ray_in_valid    (ray_in_valid),
    .ray_in_ready    (ray_in_ready),
    .ray_in_treelet  (ray_in_treelet),
    .ray_in_data     (ray_in_data),
    .node_req_valid  (node_req_valid),
    .node_req_treelet(node_req_treelet),
    .node_req_index  (node_req_index),
    .node_rsp_valid  (node_rsp_valid),
    .node_rsp_hit    (node_rsp_hit),
    .node_rsp_data   (node_rsp_data),
    .ray_out_valid   (ray_out_valid),
    .ray_out_ready   (ray_out_ready),
    .ray_out_treelet (ray_out_treelet),
    .ray_out_data    (ray_out_data),
    .m_axi_awid      (m_axi_awid),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awlen     (m_axi_awlen),
    .m_axi_awsize    (m_axi_awsize),
    .m_axi_awburst   (m_axi_awburst),
    .m_axi_awlock    (m_axi_awlock),
    .m_axi_awcache   (m_axi_awcache),
    .m_axi_awprot    (m_axi_awprot),
    .m_axi_awqos     (m_axi_awqos),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_bid       (m_axi_bid),
    .m_axi_bresp     (m_axi_bresp),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (m_axi_bready),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_arlock    (m_axi_arlock),
    .m_axi_arcache   (m_axi_arcache),
    .m_axi_arprot    (m_axi_arprot),
    .m_axi_arqos     (m_axi_arqos),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awprot   (s_axil_awprot),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arprot   (s_axil_arprot),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready)
  );

  // Checked outputs: control outputs at every edge of their clock, payloads
  // only while their valid is 1
  localparam int RAY_IN_READY = 0;
  localparam int RAY_OUT_VALID = 1;
  localparam int NODE_RSP_VALID = 2;
  localparam int NODE_RSP_HIT = 3;
  localparam int NODE_RSP_DATA = 4;
  localparam int SCAN_OUT = 5;
  localparam int S_AXIL_AWREADY = 6;
  localparam int S_AXIL_WREADY = 7;
  localparam int S_AXIL_BVALID = 8;
  localparam int S_AXIL_BRESP = 9;
  localparam int S_AXIL_ARREADY = 10;
  localparam int S_AXIL_RVALID = 11;
  localparam int S_AXIL_RRESP = 12;
  localparam int M_AXI_AWVALID = 13;
  localparam int M_AXI_WVALID = 14;
  localparam int M_AXI_BREADY = 15;
  localparam int M_AXI_ARVALID = 16;
  localparam int M_AXI_RREADY = 17;
  localparam int M_AXI_AWSIZE = 18;
  localparam int M_AXI_AWBURST = 19;
  localparam int M_AXI_AWLOCK = 20;
  localparam int M_AXI_AWCACHE = 21;
  localparam int M_AXI_AWPROT = 22;
  localparam int M_AXI_AWQOS = 23;
  localparam int M_AXI_ARSIZE = 24;
  localparam int M_AXI_ARBURST = 25;
  localparam int M_AXI_ARLOCK = 26;
  localparam int M_AXI_ARCACHE = 27;
  localparam int M_AXI_ARPROT = 28;
  localparam int M_AXI_ARQOS = 29;
  localparam int CONTROL_COUNT = 30;
  localparam int RAY_OUT_TREELET = 30;
  localparam int RAY_OUT_DATA = 31;
  localparam int S_AXIL_RDATA = 32;
  localparam int M_AXI_AWID = 33;
  localparam int M_AXI_AWADDR = 34;
  localparam int M_AXI_AWLEN = 35;
  localparam int M_AXI_WDATA = 36;
  localparam int M_AXI_WSTRB = 37;
  localparam int M_AXI_WLAST = 38;
  localparam int M_AXI_ARID = 39;
  localparam int M_AXI_ARADDR = 40;
  localparam int M_AXI_ARLEN = 41;
  localparam int OUTPUT_COUNT = 42;

  string output_name [OUTPUT_COUNT];
  int output_width [OUTPUT_COUNT];
  int output_domain [OUTPUT_COUNT];
  int reset_checks [OUTPUT_COUNT];
  int run_checks [OUTPUT_COUNT];
  int unknown_count [OUTPUT_COUNT];
  int value_errors [OUTPUT_COUNT];

  localparam int CORE = 0;
  localparam int CFG = 1;
  localparam int NOC = 2;

  task automatic describe(input int index, input string name, input int width, input int domain);
    output_name[index] = name;
    output_width[index] = width;
    output_domain[index] = domain;
    reset_checks[index] = 0;
    run_checks[index] = 0;
    unknown_count[index] = 0;
    value_errors[index] = 0;
  endtask

  initial begin
    describe(RAY_IN_READY, "ray_in_ready", 1, CORE);
    describe(RAY_OUT_VALID, "ray_out_valid", 1, CORE);
    describe(NODE_RSP_VALID, "node_rsp_valid", 1, CORE);
    describe(NODE_RSP_HIT, "node_rsp_hit", 1, CORE);
    describe(NODE_RSP_DATA, "node_rsp_data", 512, CORE);
    describe(SCAN_OUT, "scan_out", 8, CORE);
    describe(S_AXIL_AWREADY, "s_axil_awready", 1, CFG);
    describe(S_AXIL_WREADY, "s_axil_wready", 1, CFG);
    describe(S_AXIL_BVALID, "s_axil_bvalid", 1, CFG);
    describe(S_AXIL_BRESP, "s_axil_bresp", 2, CFG);
    describe(S_AXIL_ARREADY, "s_axil_arready", 1, CFG);
    describe(S_AXIL_RVALID, "s_axil_rvalid", 1, CFG);
    describe(S_AXIL_RRESP, "s_axil_rresp", 2, CFG);
    describe(M_AXI_AWVALID, "m_axi_awvalid", 1, NOC);
    describe(M_AXI_WVALID, "m_axi_wvalid", 1, NOC);
    describe(M_AXI_BREADY, "m_axi_bready", 1, NOC);
    describe(M_AXI_ARVALID, "m_axi_arvalid", 1, NOC);
    describe(M_AXI_RREADY, "m_axi_rready", 1, NOC);
    describe(M_AXI_AWSIZE, "m_axi_awsize", 3, NOC);
    describe(M_AXI_AWBURST, "m_axi_awburst", 2, NOC);
    describe(M_AXI_AWLOCK, "m_axi_awlock", 1, NOC);
    describe(M_AXI_AWCACHE, "m_axi_awcache", 4, NOC);
    describe(M_AXI_AWPROT, "m_axi_awprot", 3, NOC);
    describe(M_AXI_AWQOS, "m_axi_awqos", 4, NOC);
    describe(M_AXI_ARSIZE, "m_axi_arsize", 3, NOC);
    describe(M_AXI_ARBURST, "m_axi_arburst", 2, NOC);
    describe(M_AXI_ARLOCK, "m_axi_arlock", 1, NOC);
    describe(M_AXI_ARCACHE, "m_axi_arcache", 4, NOC);
    describe(M_AXI_ARPROT, "m_axi_arprot", 3, NOC);
    describe(M_AXI_ARQOS, "m_axi_arqos", 4, NOC);
    describe(RAY_OUT_TREELET, "ray_out_treelet", 8, CORE);
    describe(RAY_OUT_DATA, "ray_out_data", 256, CORE);
    describe(S_AXIL_RDATA, "s_axil_rdata", 32, CFG);
    describe(M_AXI_AWID, "m_axi_awid", 4, NOC);
    describe(M_AXI_AWADDR, "m_axi_awaddr", 40, NOC);
    describe(M_AXI_AWLEN, "m_axi_awlen", 8, NOC);
    describe(M_AXI_WDATA, "m_axi_wdata", 256, NOC);
    describe(M_AXI_WSTRB, "m_axi_wstrb", 32, NOC);
    describe(M_AXI_WLAST, "m_axi_wlast", 1, NOC);
    describe(M_AXI_ARID, "m_axi_arid", 4, NOC);
    describe(M_AXI_ARADDR, "m_axi_araddr", 40, NOC);
    describe(M_AXI_ARLEN, "m_axi_arlen", 8, NOC);
  end

  // One check of one output at one edge
  int reports = 0;

  task automatic check(
    input int           index,
    input logic [511:0] value,
    input bit           compare,
    input logic [511:0] expected,
    input bit           in_reset
  );
    int unknown_bits;

    unknown_bits = 0;
    for (int bit_index = 0; bit_index < output_width[index]; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        unknown_bits++;
      end
    end

    if (in_reset) begin
      reset_checks[index]++;
    end else begin
      run_checks[index]++;
    end

    if (unknown_bits > 0) begin
      unknown_count[index]++;
      if (reports < REPORT_LIMIT) begin
        $display("FOURSTATE X %s at %0.3f ns, %s: %0d of %0d bits unknown",
                 output_name[index], $realtime / 1000.0, in_reset ? "in reset" : "after release",
                 unknown_bits, output_width[index]);
      end
      reports++;
    end else if (compare && value !== expected) begin
      value_errors[index]++;
      if (reports < REPORT_LIMIT) begin
        $display("FOURSTATE VALUE %s at %0.3f ns, %s: 0x%0h, expected 0x%0h",
                 output_name[index], $realtime / 1000.0, in_reset ? "in reset" : "after release",
                 value, expected);
      end
      reports++;
    end
  endtask

  // Reset phase of each domain, seen at its own edges. An output is held to
  // its reset value from the second edge after its reset input fell, since
  // the first edge loads it and the next one sees it.
  int core_edges = 0;
  int cfg_edges = 0;
  int noc_edges = 0;
  int core_reset_edges = 0;
  int cfg_reset_edges = 0;
  int noc_reset_edges = 0;

  // Core domain outputs
  always @(posedge core_clk) begin
    bit in_reset;
    bit released;

    core_edges++;
    if (core_rst_n === 1'b0) begin
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end
    in_reset = core_reset_edges >= 2;
    released = core_rst_n === 1'b1;

    if (in_reset || released) begin
      check(RAY_IN_READY, ray_in_ready, in_reset, 0, in_reset);
      check(RAY_OUT_VALID, ray_out_valid, in_reset, 0, in_reset);
      check(NODE_RSP_HIT, node_rsp_hit, in_reset, 0, in_reset);
      check(NODE_RSP_DATA, node_rsp_data, in_reset, 0, in_reset);
      check(SCAN_OUT, scan_out, 1, 0, in_reset);
      if (ray_out_valid === 1'b1) begin
        check(RAY_OUT_TREELET, ray_out_treelet, 0, 0, in_reset);
        check(RAY_OUT_DATA, ray_out_data, 0, 0, in_reset);
      end
    end

    // node_req_valid is 0 from time 0, so the response is 0 from edge 4 on
    // in every reset state
    if (core_edges >= 4) begin
      check(NODE_RSP_VALID, node_rsp_valid, 1, 0, core_rst_n !== 1'b1);
    end
  end

  // cfg domain outputs
  always @(posedge cfg_clk) begin
    bit in_reset;
    bit released;

    cfg_edges++;
    if (cfg_rst_n === 1'b0) begin
      cfg_reset_edges++;
    end else begin
      cfg_reset_edges = 0;
    end
    in_reset = cfg_reset_edges >= 2;
    released = cfg_rst_n === 1'b1;

    if (in_reset || released) begin
      check(S_AXIL_AWREADY, s_axil_awready, in_reset, 0, in_reset);
      check(S_AXIL_WREADY, s_axil_wready, in_reset, 0, in_reset);
      check(S_AXIL_BVALID, s_axil_bvalid, in_reset, 0, in_reset);
      check(S_AXIL_BRESP, s_axil_bresp, 1, 0, in_reset);
      check(S_AXIL_ARREADY, s_axil_arready, in_reset, 0, in_reset);
      check(S_AXIL_RVALID, s_axil_rvalid, in_reset, 0, in_reset);
      check(S_AXIL_RRESP, s_axil_rresp, 1, 0, in_reset);
      if (s_axil_rvalid === 1'b1) begin
        check(S_AXIL_RDATA, s_axil_rdata, 0, 0, in_reset);
      end
    end
  end

  // noc domain outputs
  always @(posedge noc_clk) begin
    bit in_reset;
    bit released;

    noc_edges++;
    if (noc_rst_n === 1'b0) begin
      noc_reset_edges++;
    end else begin
      noc_reset_edges = 0;
    end
    in_reset = noc_reset_edges >= 2;
    released = noc_rst_n === 1'b1;

    if (in_reset || released) begin
      check(M_AXI_AWVALID, m_axi_awvalid, in_reset, 0, in_reset);
      check(M_AXI_WVALID, m_axi_wvalid, in_reset, 0, in_reset);
      check(M_AXI_BREADY, m_axi_bready, in_reset, 0, in_reset);
      check(M_AXI_ARVALID, m_axi_arvalid, in_reset, 0, in_reset);
      check(M_AXI_RREADY, m_axi_rready, in_reset, 0, in_reset);

      // Fixed fields
      check(M_AXI_AWSIZE, m_axi_awsize, 1, 3'b101, in_reset);
      check(M_AXI_AWBURST, m_axi_awburst, 1, 2'b01, in_reset);
      check(M_AXI_AWLOCK, m_axi_awlock, 1, 1'b0, in_reset);
      check(M_AXI_AWCACHE, m_axi_awcache, 1, 4'b0011, in_reset);
      check(M_AXI_AWPROT, m_axi_awprot, 1, 3'b000, in_reset);
      check(M_AXI_AWQOS, m_axi_awqos, 1, 4'b0000, in_reset);
      check(M_AXI_ARSIZE, m_axi_arsize, 1, 3'b101, in_reset);
      check(M_AXI_ARBURST, m_axi_arburst, 1, 2'b01, in_reset);
      check(M_AXI_ARLOCK, m_axi_arlock, 1, 1'b0, in_reset);
      check(M_AXI_ARCACHE, m_axi_arcache, 1, 4'b0011, in_reset);
      check(M_AXI_ARPROT, m_axi_arprot, 1, 3'b000, in_reset);
      check(M_AXI_ARQOS, m_axi_arqos, 1, 4'b0000, in_reset);

      if (m_axi_awvalid === 1'b1) begin
        check(M_AXI_AWID, m_axi_awid, 0, 0, in_reset);
        check(M_AXI_AWADDR, m_axi_awaddr, 0, 0, in_reset);
        check(M_AXI_AWLEN, m_axi_awlen, 0, 0, in_reset);
      end
      if (m_axi_wvalid === 1'b1) begin
        check(M_AXI_WDATA, m_axi_wdata, 0, 0, in_reset);
        check(M_AXI_WSTRB, m_axi_wstrb, 0, 0, in_reset);
        check(M_AXI_WLAST, m_axi_wlast, 0, 0, in_reset);
      end
      if (m_axi_arvalid === 1'b1) begin
        check(M_AXI_ARID, m_axi_arid, 0, 0, in_reset);
        check(M_AXI_ARADDR, m_axi_araddr, 0, 0, in_reset);
        check(M_AXI_ARLEN, m_axi_arlen, 0, 0, in_reset);
      end
    end
  end

  // Clocks. cfg_clk rises with every second core_clk edge; scan_clk idles.
  initial begin
    core_clk = 1'b0;
    #(CORE_HALF_PERIOD);
    forever begin
      core_clk = ~core_clk;
      #(CORE_HALF_PERIOD);
    end
  end

  initial begin
    cfg_clk = 1'b0;
    #(CORE_HALF_PERIOD);
    forever begin
      cfg_clk = ~cfg_clk;
      #(CFG_HALF_PERIOD);
    end
  end

  initial begin
    noc_clk = 1'b0;
    #(NOC_OFFSET);
    forever begin
      noc_clk = ~noc_clk;
      #(NOC_HALF_PERIOD);
    end
  end

  // Quiet environment: no valid, every ready 1, idle fields 0
  initial begin
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    noc_rst_n = 1'b0;
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_enable = 1'b0;
    scan_in = '0;
    ray_in_valid = 1'b0;
    ray_in_treelet = '0;
    ray_in_data = '0;
    node_req_valid = 1'b0;
    node_req_treelet = '0;
    node_req_index = '0;
    ray_out_ready = 1'b1;
    m_axi_awready = 1'b1;
    m_axi_wready = 1'b1;
    m_axi_bid = '0;
    m_axi_bresp = '0;
    m_axi_bvalid = 1'b0;
    m_axi_arready = 1'b1;
    m_axi_rid = '0;
    m_axi_rdata = '0;
    m_axi_rresp = '0;
    m_axi_rlast = 1'b0;
    m_axi_rvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awprot = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_araddr = '0;
    s_axil_arprot = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
  end

  // Case: all resets released together, or one released while the others stay
  string case_name;
  bit release_core;
  bit release_cfg;
  bit release_noc;
  bit case_known;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "all";
    end
    case_known = 1'b1;
    release_core = 1'b0;
    release_cfg = 1'b0;
    release_noc = 1'b0;
    if (case_name == "all") begin
      release_core = 1'b1;
      release_cfg = 1'b1;
      release_noc = 1'b1;
    end else if (case_name == "core") begin
      release_core = 1'b1;
    end else if (case_name == "cfg") begin
      release_cfg = 1'b1;
    end else if (case_name == "noc") begin
      release_noc = 1'b1;
    end else begin
      case_known = 1'b0;
    end

    // Resets held from time 0 for the minimum length
    #(RESET_LENGTH);
    if (release_core) begin
      core_rst_n = 1'b1;
    end
    if (release_cfg) begin
      cfg_rst_n = 1'b1;
    end
    if (release_noc) begin
      noc_rst_n = 1'b1;
    end

    #(RUN_LENGTH);
    finish_case();
  end

  // Watchdog
  initial begin
    #(TIME_LIMIT);
    $display("FOURSTATE CASE %s FAIL: time-out at %0.3f ns", case_name, $realtime / 1000.0);
    $finish;
  end

  // Summary: every output with its checks, and the verdict
  task automatic finish_case();
    bit failed;
    bit released [3];
    int unknown_total;
    int value_total;

    released[CORE] = release_core;
    released[CFG] = release_cfg;
    released[NOC] = release_noc;
    failed = !case_known;
    unknown_total = 0;
    value_total = 0;
    if (!case_known) begin
      $display("FOURSTATE case %s is not one of all, core, cfg, noc", case_name);
    end

    $display("FOURSTATE case %s: core %s, cfg %s, noc %s", case_name,
             release_core ? "released" : "held", release_cfg ? "released" : "held",
             release_noc ? "released" : "held");
    $display("FOURSTATE %-16s %8s %8s %8s %8s %s", "output", "in reset", "released", "unknown", "value", "final");
    for (int index = 0; index < OUTPUT_COUNT; index++) begin
      string note;

      note = "";
      if (index < CONTROL_COUNT) begin
        if (reset_checks[index] < MINIMUM_RESET_CHECKS) begin
          failed = 1'b1;
          note = " too few checks in reset";
        end
        if (released[output_domain[index]] && run_checks[index] < MINIMUM_RUN_CHECKS) begin
          failed = 1'b1;
          note = " too few checks after release";
        end
      end else if (reset_checks[index] + run_checks[index] == 0) begin
        note = " valid never 1";
      end
      if (unknown_count[index] > 0 || value_errors[index] > 0) begin
        failed = 1'b1;
      end
      unknown_total += unknown_count[index];
      value_total += value_errors[index];
      $display("FOURSTATE %-16s %8d %8d %8d %8d %s%s", output_name[index], reset_checks[index],
               run_checks[index], unknown_count[index], value_errors[index],
               final_value(index), note);
    end

    if (failed) begin
      $display("FOURSTATE CASE %s FAIL: %0d unknown, %0d wrong value", case_name, unknown_total, value_total);
    end else begin
      $display("FOURSTATE CASE %s PASS", case_name);
    end
    $finish;
  endtask

  // Value of an output now, zero-extended
  function automatic logic [511:0] current_value(input int index);
    case (index)
      RAY_IN_READY    : return ray_in_ready;
      RAY_OUT_VALID   : return ray_out_valid;
      NODE_RSP_VALID  : return node_rsp_valid;
      NODE_RSP_HIT    : return node_rsp_hit;
      NODE_RSP_DATA   : return node_rsp_data;
      SCAN_OUT        : return scan_out;
      S_AXIL_AWREADY  : return s_axil_awready;
      S_AXIL_WREADY   : return s_axil_wready;
      S_AXIL_BVALID   : return s_axil_bvalid;
      S_AXIL_BRESP    : return s_axil_bresp;
      S_AXIL_ARREADY  : return s_axil_arready;
      S_AXIL_RVALID   : return s_axil_rvalid;
      S_AXIL_RRESP    : return s_axil_rresp;
      M_AXI_AWVALID   : return m_axi_awvalid;
      M_AXI_WVALID    : return m_axi_wvalid;
      M_AXI_BREADY    : return m_axi_bready;
      M_AXI_ARVALID   : return m_axi_arvalid;
      M_AXI_RREADY    : return m_axi_rready;
      M_AXI_AWSIZE    : return m_axi_awsize;
      M_AXI_AWBURST   : return m_axi_awburst;
      M_AXI_AWLOCK    : return m_axi_awlock;
      M_AXI_AWCACHE   : return m_axi_awcache;
      M_AXI_AWPROT    : return m_axi_awprot;
      M_AXI_AWQOS     : return m_axi_awqos;
      M_AXI_ARSIZE    : return m_axi_arsize;
      M_AXI_ARBURST   : return m_axi_arburst;
      M_AXI_ARLOCK    : return m_axi_arlock;
      M_AXI_ARCACHE   : return m_axi_arcache;
      M_AXI_ARPROT    : return m_axi_arprot;
      M_AXI_ARQOS     : return m_axi_arqos;
      RAY_OUT_TREELET : return ray_out_treelet;
      RAY_OUT_DATA    : return ray_out_data;
      S_AXIL_RDATA    : return s_axil_rdata;
      M_AXI_AWID      : return m_axi_awid;
      M_AXI_AWADDR    : return m_axi_awaddr;
      M_AXI_AWLEN     : return m_axi_awlen;
      M_AXI_WDATA     : return m_axi_wdata;
      M_AXI_WSTRB     : return m_axi_wstrb;
      M_AXI_WLAST     : return m_axi_wlast;
      M_AXI_ARID      : return m_axi_arid;
      M_AXI_ARADDR    : return m_axi_araddr;
      M_AXI_ARLEN     : return m_axi_arlen;
      default         : return 'x;
    endcase
  endfunction

  // Final value for the record: narrow outputs in hex, wide ones as known
  // or as their count of unknown bits. Payloads may be unknown while their
  // valid is 0, so this column is not judged.
  function automatic string final_value(input int index);
    logic [511:0] value;
    int unknown_bits;

    value = current_value(index);
    unknown_bits = 0;
    for (int bit_index = 0; bit_index < output_width[index]; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        unknown_bits++;
      end
    end
    if (output_width[index] <= 16) begin
      return $sformatf("%0h", value[15:0]);
    end
    if (unknown_bits == 0) begin
      return "known";
    end
    return $sformatf("%0d bits unknown", unknown_bits);
  endfunction

endmodule
