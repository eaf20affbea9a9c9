// Treelet ray-stream scheduler, top level.

module rss #(
  parameter int QUEUES = 32
) (
  // clocks
  input  logic core_clk,
  input  logic cfg_clk,
  input  logic noc_clk,
  input  logic scan_clk,

  // resets
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  input  logic noc_rst_n,

  // scan
  input  logic scan_mode,
  // Scan enable and scan data reach the flops only after scan insertion.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_enable,
  input  logic [7:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out,

  // ray input
  input  logic ray_in_valid,
  output logic ray_in_ready,
  input  logic [7:0] ray_in_treelet,
  input  logic [255:0] ray_in_data,

  // node port
  input  logic node_req_valid,
  input  logic [7:0] node_req_treelet,
  input  logic [5:0] node_req_index,
  output logic node_rsp_valid,
  output logic node_rsp_hit,
  output logic [511:0] node_rsp_data,

  // ray output
  output logic ray_out_valid,
  input  logic ray_out_ready,
  output logic [7:0] ray_out_treelet,
  output logic [255:0] ray_out_data,

  // AXI4 write address
  output logic [3:0] m_axi_awid,
  output logic [39:0] m_axi_awaddr,
  output logic [7:0] m_axi_awlen,
  output logic [2:0] m_axi_awsize,
  output logic [1:0] m_axi_awburst,
  output logic m_axi_awlock,
  output logic [3:0] m_axi_awcache,
  output logic [2:0] m_axi_awprot,
  output logic [3:0] m_axi_awqos,
  output logic m_axi_awvalid,
  input  logic m_axi_awready,

  // AXI4 write data
  output logic [255:0] m_axi_wdata,
  output logic [31:0] m_axi_wstrb,
  output logic m_axi_wlast,
  output logic m_axi_wvalid,
  input  logic m_axi_wready,

  // AXI4 write response
  input  logic [3:0] m_axi_bid,
  input  logic [1:0] m_axi_bresp,
  input  logic m_axi_bvalid,
  output logic m_axi_bready,

  // AXI4 read address
  output logic [3:0] m_axi_arid,
  output logic [39:0] m_axi_araddr,
  output logic [7:0] m_axi_arlen,
  output logic [2:0] m_axi_arsize,
  output logic [1:0] m_axi_arburst,
  output logic m_axi_arlock,
  output logic [3:0] m_axi_arcache,
  output logic [2:0] m_axi_arprot,
  output logic [3:0] m_axi_arqos,
  output logic m_axi_arvalid,
  input  logic m_axi_arready,

  // AXI4 read data
  input  logic [3:0] m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0] m_axi_rresp,
  input  logic m_axi_rlast,
  input  logic m_axi_rvalid,
  output logic m_axi_rready,

  // AXI4-Lite write address
  input  logic [11:0] s_axil_awaddr,
  input  logic [2:0] s_axil_awprot,
  input  logic s_axil_awvalid,
  output logic s_axil_awready,

  // AXI4-Lite write data
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  input  logic s_axil_wvalid,
  output logic s_axil_wready,

  // AXI4-Lite write response
  output logic [1:0] s_axil_bresp,
  output logic s_axil_bvalid,
  input  logic s_axil_bready,

  // AXI4-Lite read address
  input  logic [11:0] s_axil_araddr,
  input  logic [2:0] s_axil_arprot,
  input  logic s_axil_arvalid,
  output logic s_axil_arready,

  // AXI4-Lite read data
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,
  output logic s_axil_rvalid,
  input  logic s_axil_rready
);

  localparam int INDEX_WIDTH = $clog2(QUEUES);

  // clocks and resets
  logic core_clock;
  logic cfg_clock;
  logic noc_clock;
  logic core_reset_n;
  logic cfg_reset_n;
  logic noc_reset_n;
  logic core_reset_async_n;
  logic cfg_reset_async_n;
  logic noc_reset_async_n;
  logic core_reset_port_n;
  logic cfg_reset_port_n;
  logic noc_reset_port_n;
  logic core_reset;
  logic link_up;
  logic noc_reset_seen;
  logic core_started;
  logic ray_in_ready_ungated;
  logic ray_out_valid_ungated;
  logic node_rsp_hit_ungated;
  logic [511:0] node_rsp_data_ungated;
  logic m_axi_awvalid_ungated;
  logic m_axi_wvalid_ungated;
  logic m_axi_bready_ungated;
  logic m_axi_arvalid_ungated;
  logic m_axi_rready_ungated;
  logic s_axil_awready_ungated;
  logic s_axil_wready_ungated;
  logic s_axil_bvalid_ungated;
  logic s_axil_arready_ungated;
  logic s_axil_rvalid_ungated;

  // configuration
  logic control_enable;
  logic control_spill_enable;
  logic [39:0] spill_base_address;
  logic [39:0] node_base_address;
  logic [9:0] stream_min;
  logic [7:0] age_limit;
  logic [7:0] release_cycles;
  logic [6:0] spill_low;
  logic [9:0] spill_max;
  logic control_write;
  logic run_enable;
  logic core_spill_enable;
  // The low address bits are zero in the register map.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [39:0] core_spill_base_address;
  logic [39:0] core_node_base_address;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0] core_stream_min;
  logic [7:0] core_age_limit;
  logic [7:0] core_release_cycles;
  logic [6:0] core_spill_low;
  logic [9:0] core_spill_max;
  logic accept_enable;

  // status and counters
  logic [2:0] error_set;
  // Only the spill write error stops the core.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] error_flags;
  /* verilator lint_on UNUSEDSIGNAL */
  logic spill_error_flag;
  logic status_core_running;
  logic [7:0] status_current_treelet;
  logic status_current_valid;
  logic [7:0] status_free_blocks;
  logic [31:0] count_rays_in;
  logic [31:0] count_rays_out;
  logic [31:0] count_rays_spilled;
  logic [31:0] count_rays_read_back;
  logic [31:0] count_rays_lost;
  logic [31:0] count_node_fetches;
  logic [31:0] count_write_errors;
  logic [31:0] count_fetch_errors;
  logic [31:0] count_streams;
  logic status_core_in_reset;

  // core-side crossing channels
  logic fetch_req_valid;
  logic fetch_req_ready;
  logic fetch_req_buffer;
  logic [39:0] fetch_req_address;
  logic read_req_valid;
  logic read_req_ready;
  logic [39:0] read_req_address;
  logic [1:0] read_req_length;
  logic write_req_valid;
  logic write_req_ready;
  logic [39:0] write_req_address;
  logic [1:0] write_req_length;
  logic write_data_valid;
  logic write_data_ready;
  logic [255:0] write_data_beat;
  logic write_data_last;
  logic read_data_valid;
  logic [3:0] read_data_id;
  logic [255:0] read_data_beat;
  logic [1:0] read_data_response;
  logic read_data_last;
  logic write_rsp_valid;
  logic write_rsp_ready;
  logic [1:0] write_rsp_response;

  // allocator
  logic [1:0] ingress_take;
  logic [1:0] ingress_ready_valid;
  logic [1:0][6:0] ingress_ready_block;
  logic [1:0] readback_take;
  logic [1:0] readback_ready_valid;
  logic [1:0][6:0] readback_ready_block;
  logic [4:0] release_valid;
  logic [4:0][6:0] release_block;
  logic [2:0] link_write_valid;
  logic [2:0][6:0] link_write_block;
  logic [2:0][6:0] link_write_value;
  logic slot_set_valid;
  logic [6:0] slot_set_block;
  logic [1:0] slot_set_slot;
  logic [1:0] slot_clear_valid;
  logic [1:0][6:0] slot_clear_block;
  logic [1:0][3:0] slot_clear_mask;
  logic [127:0] free_map;
  logic [127:0][6:0] link_table;
  logic [127:0][3:0] slot_valid;
  logic free_any;
  logic [1:0][6:0] free_bank_count;
  logic [7:0] free_total;
  logic [1:0] egress_block_release_valid;
  logic [1:0][6:0] egress_block_release_block;
  logic spill_block_release_valid;
  logic [6:0] spill_block_release_block;
  logic ingress_link_write_valid;
  logic [6:0] ingress_link_write_block;
  logic [6:0] ingress_link_write_value;
  logic readback_link_write_valid;
  logic [6:0] readback_link_write_block;
  logic [6:0] readback_link_write_value;
  logic egress_slot_clear_valid;
  logic [6:0] egress_slot_clear_block;
  logic [3:0] egress_slot_clear_mask;
  logic spill_slot_clear_valid;
  logic [6:0] spill_slot_clear_block;
  logic [3:0] spill_slot_clear_mask;

  // queue table
  logic claim_valid;
  logic [INDEX_WIDTH-1:0] claim_entry;
  logic [7:0] claim_treelet;
  logic claim_loading;
  logic readmit_valid;
  logic [QUEUES-1:0] readmit_select;
  logic [7:0] readmit_treelet;
  logic load_valid;
  logic [INDEX_WIDTH-1:0] load_entry;
  logic [11:0] load_spilled;
  logic append_valid;
  logic [INDEX_WIDTH-1:0] append_entry;
  logic [QUEUES-1:0] append_select;
  logic append_current;
  logic append_new_block;
  logic [6:0] append_block;
  logic readback_consume_valid;
  logic [INDEX_WIDTH-1:0] readback_consume_entry;
  logic readback_consume_written;
  logic readback_link_valid;
  logic [INDEX_WIDTH-1:0] readback_link_entry;
  logic [6:0] readback_link_block;
  logic [2:0] readback_link_fill;
  logic egress_read_valid;
  logic egress_release_valid;
  logic egress_release_empties;
  logic [INDEX_WIDTH-1:0] egress_release_entry;
  logic [6:0] egress_new_head;
  logic spill_claim_valid;
  logic [INDEX_WIDTH-1:0] spill_claim_entry;
  logic take_valid;
  logic [QUEUES-1:0] take_select;
  logic take_empties;
  logic [6:0] take_new_head;
  logic take_count_valid;
  logic [2:0] take_count;
  logic return_valid;
  logic [QUEUES-1:0] return_select;
  logic [6:0] return_block;
  logic [2:0] return_count;
  logic commit_valid;
  logic [INDEX_WIDTH-1:0] commit_entry;
  logic [2:0] commit_beats;
  logic spill_end_valid;
  logic [INDEX_WIDTH-1:0] spill_end_entry;
  logic [QUEUES-1:0] spill_end_select;
  logic [7:0] spill_end_treelet;
  logic spill_end_try_free;
  logic age_clear_valid;
  logic [INDEX_WIDTH-1:0] age_clear_entry;
  logic [4:0] hold_valid;
  logic [4:0][7:0] hold_treelet;
  logic [QUEUES-1:0][1:0] entry_state;
  logic [QUEUES-1:0][7:0] entry_treelet;
  logic [QUEUES-1:0] entry_has_blocks;
  logic [QUEUES-1:0][6:0] entry_head;
  logic [QUEUES-1:0][6:0] entry_tail;
  logic [QUEUES-1:0][2:0] entry_tail_fill;
  logic [QUEUES-1:0][9:0] entry_resident;
  logic [QUEUES-1:0][11:0] entry_spilled;
  logic [QUEUES-1:0][7:0] entry_age;
  logic free_low_valid;
  logic [INDEX_WIDTH-1:0] free_low_entry;
  logic free_high_valid;
  logic [INDEX_WIDTH-1:0] free_high_entry;
  logic map_set_valid;
  logic [7:0] map_set_treelet;
  logic table_release_valid;
  logic [6:0] table_release_block;

  // ingress and pool
  logic ray_accepted;
  logic ingress_starved;
  logic entry_wait;
  logic window_current;
  logic full_start;
  logic entry_pressure;
  logic new_block_bank;
  logic next_choose_valid;
  logic [INDEX_WIDTH-1:0] next_choose_entry;
  logic [255:0] spilled_map;
  logic map_clear_valid;
  logic [7:0] map_clear_treelet;
  logic spill_block_valid;
  logic [INDEX_WIDTH-1:0] spill_block_entry;
  logic readback_beat_valid;
  logic readback_burst_end;
  logic [INDEX_WIDTH-1:0] readback_entry;
  logic readback_claim;
  logic readback_lane_room;
  logic readback_release_valid;
  logic [6:0] readback_release_block;
  logic readback_busy;
  logic readback_block_valid;
  logic lane_busy;
  logic lane_write_valid;
  logic lane_write_bank;
  logic [3:0][1:0] window_banks;
  logic window_grant_valid;
  logic [3:0] window_grant_hot;
  logic [3:0] window_grant_upto;
  logic window_grant_bank;
  logic pool_write_valid;
  logic pool_write_bank;
  logic [7:0] pool_write_address;
  logic [255:0] pool_write_data;
  logic [1:0] egress_banks;
  logic [1:0][7:0] egress_address;
  logic [1:0] egress_grant;
  logic egress_data_valid;
  logic [255:0] egress_data;
  logic spill_read_valid;
  logic spill_read_bank;
  logic [7:0] spill_read_address;
  logic spill_urgent;
  logic spill_grant;
  logic spill_data_valid;
  logic [255:0] spill_data;
  logic [1:0] bank_ce;
  logic [1:0] bank_we;
  logic [1:0][7:0] bank_address;
  logic [1:0][255:0] bank_write_data;
  logic [1:0][255:0] bank_read_data;

  // egress, scheduler, prefetch, node cache
  logic ray_sent;
  logic [6:0] pending_valid;
  logic [6:0][7:0] pending_treelet;
  logic best_valid;
  logic [INDEX_WIDTH-1:0] best_entry;
  logic [7:0] best_treelet;
  logic victim_valid;
  logic [INDEX_WIDTH-1:0] victim_entry;
  logic [7:0] victim_treelet;
  logic current_valid;
  logic [INDEX_WIDTH-1:0] current_entry;
  logic [7:0] current_treelet;
  logic next_valid;
  logic [INDEX_WIDTH-1:0] next_entry;
  logic next_fetch_issued;
  logic stream_start;
  logic idle_loaded_valid;
  logic [7:0] idle_loaded_treelet;
  logic [1:0][1:0] buffer_state;
  logic [1:0][7:0] buffer_tag;
  logic [1:0][6:0] fill_count;
  logic fill_valid;
  logic request_valid;
  logic [7:0] request_treelet;
  logic fetch_done;
  logic fetch_failed;
  logic [3:0] node_ce;
  logic [3:0] node_we;
  logic [3:0][5:0] node_address;
  logic [3:0][255:0] node_write_data;
  logic [3:0][255:0] node_read_data;

  // spill engine
  logic spill_link_write_valid;
  logic [6:0] spill_link_write_block;
  logic [6:0] spill_link_write_value;
  logic table_ce;
  logic table_we;
  logic [7:0] table_address;
  logic [63:0] table_write_data;
  // The low word bits of the spill table are unused.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] table_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0] rays_committed;
  logic write_error;
  logic ray_read_back;
  logic ray_lost;

  // ---------------------------------------------------------------
  // clock roots

  rss_clock_mux u_core_clock_mux (
    .functional_clk (core_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (core_clock)
  );

  rss_clock_mux u_cfg_clock_mux (
    .functional_clk (cfg_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (cfg_clock)
  );

  rss_clock_mux u_noc_clock_mux (
    .functional_clk (noc_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (noc_clock)
  );

  // reset synchronisers

  rss_reset_sync u_core_reset_sync (
    .clk             (core_clock),
    .reset_in_n      (core_rst_n),
    .reset_out_n     (core_reset_async_n),
    .reset_clocked_n (core_reset_n),
    .reset_port_n    (core_reset_port_n)
  );

  rss_reset_sync u_cfg_reset_sync (
    .clk             (cfg_clock),
    .reset_in_n      (cfg_rst_n),
    .reset_out_n     (cfg_reset_async_n),
    .reset_clocked_n (cfg_reset_n),
    .reset_port_n    (cfg_reset_port_n)
  );

  rss_reset_sync u_noc_reset_sync (
    .clk             (noc_clock),
    .reset_in_n      (noc_rst_n),
    .reset_out_n     (noc_reset_async_n),
    .reset_clocked_n (noc_reset_n),
    .reset_port_n    (noc_reset_port_n)
  );

  assign core_reset = !core_reset_n;

  // The logic takes its reset two edges after the port outputs, so those
  // are gated until it has been reset and released
  assign ray_in_ready  = ray_in_ready_ungated & core_reset_port_n;
  assign ray_out_valid = ray_out_valid_ungated & core_reset_port_n;
  assign node_rsp_hit  = node_rsp_hit_ungated & core_reset_port_n;
  assign node_rsp_data = node_rsp_data_ungated & {512{core_reset_port_n}};
  assign m_axi_awvalid = m_axi_awvalid_ungated & noc_reset_port_n;
  assign m_axi_wvalid  = m_axi_wvalid_ungated & noc_reset_port_n;
  assign m_axi_bready  = m_axi_bready_ungated & noc_reset_port_n;
  assign m_axi_arvalid = m_axi_arvalid_ungated & noc_reset_port_n;
  assign m_axi_rready  = m_axi_rready_ungated & noc_reset_port_n;
  assign s_axil_awready = s_axil_awready_ungated & cfg_reset_port_n;
  assign s_axil_wready  = s_axil_wready_ungated & cfg_reset_port_n;
  assign s_axil_bvalid  = s_axil_bvalid_ungated & cfg_reset_port_n;
  assign s_axil_arready = s_axil_arready_ungated & cfg_reset_port_n;
  assign s_axil_rvalid  = s_axil_rvalid_ungated & cfg_reset_port_n;

  // Scan chains are stitched after placement, so the RTL leaves them open.
  assign scan_out = 8'd0;

  // The core starts once the crossing has come up after a core reset; a noc
  // reset later does not stop the ray ports.
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      core_started <= 1'b0;
      status_core_in_reset <= 1'b1;
    end else begin
      if (link_up) begin
        core_started <= 1'b1;
      end
      status_core_in_reset <= !core_started && !link_up;
    end
  end

  assign accept_enable = core_started && run_enable;

  // ---------------------------------------------------------------
  // registers and configuration

  rss_regs u_regs (
    .cfg_clk                (cfg_clock),
    .cfg_reset_n            (cfg_reset_n),
    .core_clk               (core_clock),
    .core_reset_n           (core_reset_n),
    .s_axil_awaddr          (s_axil_awaddr),
    .s_axil_awprot          (s_axil_awprot),
    .s_axil_awvalid         (s_axil_awvalid),
    .s_axil_awready         (s_axil_awready_ungated),
    .s_axil_wdata           (s_axil_wdata),
    .s_axil_wstrb           (s_axil_wstrb),
    .s_axil_wvalid          (s_axil_wvalid),
    .s_axil_wready          (s_axil_wready_ungated),
    .s_axil_bresp           (s_axil_bresp),
    .s_axil_bvalid          (s_axil_bvalid_ungated),
    .s_axil_bready          (s_axil_bready),
    .s_axil_araddr          (s_axil_araddr),
    .s_axil_arprot          (s_axil_arprot),
    .s_axil_arvalid         (s_axil_arvalid),
    .s_axil_arready         (s_axil_arready_ungated),
    .s_axil_rdata           (s_axil_rdata),
    .s_axil_rresp           (s_axil_rresp),
    .s_axil_rvalid          (s_axil_rvalid_ungated),
    .s_axil_rready          (s_axil_rready),
    .control_enable         (control_enable),
    .control_spill_enable   (control_spill_enable),
    .spill_base_address     (spill_base_address),
    .node_base_address      (node_base_address),
    .stream_min             (stream_min),
    .age_limit              (age_limit),
    .release_cycles         (release_cycles),
    .spill_low              (spill_low),
    .spill_max              (spill_max),
    .control_write          (control_write),
    .error_set              (error_set),
    .error_flags            (error_flags),
    .status_core_running    (status_core_running),
    .status_noc_in_reset    (noc_reset_seen),
    .status_core_in_reset   (status_core_in_reset),
    .status_current_treelet (status_current_treelet),
    .status_current_valid   (status_current_valid),
    .status_free_blocks     (status_free_blocks),
    .count_rays_in          (count_rays_in),
    .count_rays_out         (count_rays_out),
    .count_rays_spilled     (count_rays_spilled),
    .count_rays_read_back   (count_rays_read_back),
    .count_rays_lost        (count_rays_lost),
    .count_node_fetches     (count_node_fetches),
    .count_write_errors     (count_write_errors),
    .count_fetch_errors     (count_fetch_errors),
    .count_streams          (count_streams)
  );

  assign spill_error_flag = error_flags[0];

  rss_core_config u_config (
    .clock                   (core_clock),
    .reset                   (core_reset),
    .control_enable          (control_enable),
    .control_spill_enable    (control_spill_enable),
    .control_write           (control_write),
    .spill_base_address      (spill_base_address),
    .node_base_address       (node_base_address),
    .stream_min              (stream_min),
    .age_limit               (age_limit),
    .release_cycles          (release_cycles),
    .spill_low               (spill_low),
    .spill_max               (spill_max),
    .run_enable              (run_enable),
    .core_spill_enable       (core_spill_enable),
    .core_spill_base_address (core_spill_base_address),
    .core_node_base_address  (core_node_base_address),
    .core_stream_min         (core_stream_min),
    .core_age_limit          (core_age_limit),
    .core_release_cycles     (core_release_cycles),
    .core_spill_low          (core_spill_low),
    .core_spill_max          (core_spill_max)
  );

  rss_counters u_counters (
    .clock                  (core_clock),
    .reset                  (core_reset),
    .ray_accepted           (ray_accepted),
    .ray_sent               (ray_sent),
    .rays_committed         (rays_committed),
    .ray_read_back          (ray_read_back),
    .ray_lost               (ray_lost),
    .fetch_done             (fetch_done),
    .write_error            (write_error),
    .fetch_failed           (fetch_failed),
    .stream_start           (stream_start),
    .run_enable             (run_enable),
    .current_valid          (current_valid),
    .current_treelet        (current_treelet),
    .free_count             (free_total),
    .error_set              (error_set),
    .status_core_running    (status_core_running),
    .status_current_treelet (status_current_treelet),
    .status_current_valid   (status_current_valid),
    .status_free_blocks     (status_free_blocks),
    .count_rays_in          (count_rays_in),
    .count_rays_out         (count_rays_out),
    .count_rays_spilled     (count_rays_spilled),
    .count_rays_read_back   (count_rays_read_back),
    .count_rays_lost        (count_rays_lost),
    .count_node_fetches     (count_node_fetches),
    .count_write_errors     (count_write_errors),
    .count_fetch_errors     (count_fetch_errors),
    .count_streams          (count_streams)
  );

  // ---------------------------------------------------------------
  // AXI4 master and crossings

  rss_axi_master u_axi_master (
    .core_clk           (core_clock),
    .core_reset_n       (core_reset_async_n),
    .noc_clk            (noc_clock),
    .noc_reset_n        (noc_reset_n),
    .link_up            (link_up),
    .noc_reset_seen     (noc_reset_seen),
    .fetch_req_valid    (fetch_req_valid),
    .fetch_req_ready    (fetch_req_ready),
    .fetch_req_buffer   (fetch_req_buffer),
    .fetch_req_address  (fetch_req_address),
    .read_req_valid     (read_req_valid),
    .read_req_ready     (read_req_ready),
    .read_req_address   (read_req_address),
    .read_req_length    (read_req_length),
    .write_req_valid    (write_req_valid),
    .write_req_ready    (write_req_ready),
    .write_req_address  (write_req_address),
    .write_req_length   (write_req_length),
    .write_data_valid   (write_data_valid),
    .write_data_ready   (write_data_ready),
    .write_data_beat    (write_data_beat),
    .write_data_last    (write_data_last),
    .read_data_valid    (read_data_valid),
    .read_data_ready    (1'b1),
    .read_data_id       (read_data_id),
    .read_data_beat     (read_data_beat),
    .read_data_response (read_data_response),
    .read_data_last     (read_data_last),
    .write_rsp_valid    (write_rsp_valid),
    .write_rsp_ready    (write_rsp_ready),
    .write_rsp_response (write_rsp_response),
    .m_axi_awid         (m_axi_awid),
    .m_axi_awaddr       (m_axi_awaddr),
    .m_axi_awlen        (m_axi_awlen),
    .m_axi_awsize       (m_axi_awsize),
    .m_axi_awburst      (m_axi_awburst),
    .m_axi_awlock       (m_axi_awlock),
    .m_axi_awcache      (m_axi_awcache),
    .m_axi_awprot       (m_axi_awprot),
    .m_axi_awqos        (m_axi_awqos),
    .m_axi_awvalid      (m_axi_awvalid_ungated),
    .m_axi_awready      (m_axi_awready),
    .m_axi_wdata        (m_axi_wdata),
    .m_axi_wstrb        (m_axi_wstrb),
    .m_axi_wlast        (m_axi_wlast),
    .m_axi_wvalid       (m_axi_wvalid_ungated),
    .m_axi_wready       (m_axi_wready),
    .m_axi_bid          (m_axi_bid),
    .m_axi_bresp        (m_axi_bresp),
    .m_axi_bvalid       (m_axi_bvalid),
    .m_axi_bready       (m_axi_bready_ungated),
    .m_axi_arid         (m_axi_arid),
    .m_axi_araddr       (m_axi_araddr),
    .m_axi_arlen        (m_axi_arlen),
    .m_axi_arsize       (m_axi_arsize),
    .m_axi_arburst      (m_axi_arburst),
    .m_axi_arlock       (m_axi_arlock),
    .m_axi_arcache      (m_axi_arcache),
    .m_axi_arprot       (m_axi_arprot),
    .m_axi_arqos        (m_axi_arqos),
    .m_axi_arvalid      (m_axi_arvalid_ungated),
    .m_axi_arready      (m_axi_arready),
    .m_axi_rid          (m_axi_rid),
    .m_axi_rdata        (m_axi_rdata),
    .m_axi_rresp        (m_axi_rresp),
    .m_axi_rlast        (m_axi_rlast),
    .m_axi_rvalid       (m_axi_rvalid),
    .m_axi_rready       (m_axi_rready_ungated)
  );

  // Read beats are always taken: node beats have their buffer, and read-back
  // beats have pool space reserved before their request was issued.
  assign fill_valid = read_data_valid && read_data_id[3:1] == 3'd0;
  assign readback_beat_valid = read_data_valid && read_data_id == 4'd2;
  assign readback_burst_end = readback_beat_valid && read_data_last;

  // ---------------------------------------------------------------
  // allocator and queue table

  assign release_valid = {readback_release_valid, spill_block_release_valid, table_release_valid, egress_block_release_valid};
  assign release_block = {readback_release_block, spill_block_release_block, table_release_block, egress_block_release_block};
  assign link_write_valid = {spill_link_write_valid, readback_link_write_valid, ingress_link_write_valid};
  assign link_write_block = {spill_link_write_block, readback_link_write_block, ingress_link_write_block};
  assign link_write_value = {spill_link_write_value, readback_link_write_value, ingress_link_write_value};
  assign slot_clear_valid = {spill_slot_clear_valid, egress_slot_clear_valid};
  assign slot_clear_block = {spill_slot_clear_block, egress_slot_clear_block};
  assign slot_clear_mask = {spill_slot_clear_mask, egress_slot_clear_mask};

  rss_alloc #(
    .RELEASE_PORTS (5),
    .LINK_PORTS    (3)
  ) u_alloc (
    .clock                (core_clock),
    .reset                (core_reset),
    .ingress_take         (ingress_take),
    .ingress_ready_valid  (ingress_ready_valid),
    .ingress_ready_block  (ingress_ready_block),
    .readback_take        (readback_take),
    .readback_ready_valid (readback_ready_valid),
    .readback_ready_block (readback_ready_block),
    .release_valid        (release_valid),
    .release_block        (release_block),
    .link_write_valid     (link_write_valid),
    .link_write_block     (link_write_block),
    .link_write_value     (link_write_value),
    .slot_set_valid       (slot_set_valid),
    .slot_set_block       (slot_set_block),
    .slot_set_slot        (slot_set_slot),
    .slot_clear_valid     (slot_clear_valid),
    .slot_clear_block     (slot_clear_block),
    .slot_clear_mask      (slot_clear_mask),
    .free_map             (free_map),
    .link_table           (link_table),
    .slot_valid           (slot_valid),
    .free_any             (free_any),
    .free_bank_count      (free_bank_count),
    .free_total           (free_total)
  );

  rss_queue_table #(
    .QUEUES (QUEUES)
  ) u_queue_table (
    .clock                    (core_clock),
    .reset                    (core_reset),
    .claim_valid              (claim_valid),
    .claim_entry              (claim_entry),
    .claim_treelet            (claim_treelet),
    .claim_loading            (claim_loading),
    .readmit_valid            (readmit_valid),
    .readmit_select           (readmit_select),
    .readmit_treelet          (readmit_treelet),
    .load_valid               (load_valid),
    .load_entry               (load_entry),
    .load_spilled             (load_spilled),
    .append_valid             (append_valid),
    .append_entry             (append_entry),
    .append_select            (append_select),
    .append_new_block         (append_new_block),
    .append_block             (append_block),
    .readback_consume_valid   (readback_consume_valid),
    .readback_consume_entry   (readback_consume_entry),
    .readback_consume_written (readback_consume_written),
    .readback_link_valid      (readback_link_valid),
    .readback_link_entry      (readback_link_entry),
    .readback_link_block      (readback_link_block),
    .readback_link_fill       (readback_link_fill),
    .egress_read_valid        (egress_read_valid),
    .egress_release_valid     (egress_release_valid),
    .egress_release_empties   (egress_release_empties),
    .egress_release_entry     (egress_release_entry),
    .egress_new_head          (egress_new_head),
    .spill_claim_valid        (spill_claim_valid),
    .spill_claim_entry        (spill_claim_entry),
    .take_valid               (take_valid),
    .take_select              (take_select),
    .take_empties             (take_empties),
    .take_new_head            (take_new_head),
    .take_count_valid         (take_count_valid),
    .take_count               (take_count),
    .return_valid             (return_valid),
    .return_select            (return_select),
    .return_block             (return_block),
    .return_count             (return_count),
    .commit_valid             (commit_valid),
    .commit_entry             (commit_entry),
    .commit_beats             (commit_beats),
    .spill_end_valid          (spill_end_valid),
    .spill_end_entry          (spill_end_entry),
    .spill_end_select         (spill_end_select),
    .spill_end_treelet        (spill_end_treelet),
    .spill_end_try_free       (spill_end_try_free),
    .current_valid            (current_valid),
    .current_entry            (current_entry),
    .next_valid               (next_valid),
    .next_entry               (next_entry),
    .next_choose_valid        (next_choose_valid),
    .next_choose_entry        (next_choose_entry),
    .age_clear_valid          (age_clear_valid),
    .age_clear_entry          (age_clear_entry),
    .readback_busy            (readback_busy),
    .readback_entry           (readback_entry),
    .entry_wait               (entry_wait),
    .hold_valid               (hold_valid),
    .hold_treelet             (hold_treelet),
    .entry_state              (entry_state),
    .entry_treelet            (entry_treelet),
    .entry_has_blocks         (entry_has_blocks),
    .entry_head               (entry_head),
    .entry_tail               (entry_tail),
    .entry_tail_fill          (entry_tail_fill),
    .entry_resident           (entry_resident),
    .entry_spilled            (entry_spilled),
    .entry_age                (entry_age),
    .free_low_valid           (free_low_valid),
    .free_low_entry           (free_low_entry),
    .free_high_valid          (free_high_valid),
    .free_high_entry          (free_high_entry),
    .map_set_valid            (map_set_valid),
    .map_set_treelet          (map_set_treelet),
    .release_valid            (table_release_valid),
    .release_block            (table_release_block)
  );

  // ---------------------------------------------------------------
  // ingress, pool and egress

  rss_ingress #(
    .QUEUES (QUEUES)
  ) u_ingress (
    .clock                     (core_clock),
    .reset                     (core_reset),
    .accept_enable             (accept_enable),
    .ray_in_valid              (ray_in_valid),
    .ray_in_ready              (ray_in_ready_ungated),
    .ray_in_treelet            (ray_in_treelet),
    .ray_in_data               (ray_in_data),
    .ray_accepted              (ray_accepted),
    .starved                   (ingress_starved),
    .entry_wait                (entry_wait),
    .current_entry             (current_entry),
    .window_current            (window_current),
    .entry_state               (entry_state),
    .entry_treelet             (entry_treelet),
    .entry_has_blocks          (entry_has_blocks),
    .entry_tail                (entry_tail),
    .entry_tail_fill           (entry_tail_fill),
    .free_low_valid            (free_low_valid),
    .free_low_entry            (free_low_entry),
    .claim_valid               (claim_valid),
    .claim_entry               (claim_entry),
    .claim_treelet             (claim_treelet),
    .claim_loading             (claim_loading),
    .append_valid              (append_valid),
    .append_entry              (append_entry),
    .append_select             (append_select),
    .append_current            (append_current),
    .append_new_block          (append_new_block),
    .append_block              (append_block),
    .hold_valid                (hold_valid),
    .hold_treelet              (hold_treelet),
    .spilled_map               (spilled_map),
    .map_clear_valid           (map_clear_valid),
    .map_clear_treelet         (map_clear_treelet),
    .spill_block_valid         (spill_block_valid),
    .spill_block_entry         (spill_block_entry),
    .ingress_ready_valid       (ingress_ready_valid),
    .ingress_ready_block       (ingress_ready_block),
    .ingress_take              (ingress_take),
    .readback_ready_valid      (readback_ready_valid),
    .readback_ready_block      (readback_ready_block),
    .readback_take             (readback_take),
    .link_write_valid          (ingress_link_write_valid),
    .link_write_block          (ingress_link_write_block),
    .link_write_value          (ingress_link_write_value),
    .readback_link_write_valid (readback_link_write_valid),
    .readback_link_write_block (readback_link_write_block),
    .readback_link_write_value (readback_link_write_value),
    .slot_set_valid            (slot_set_valid),
    .slot_set_block            (slot_set_block),
    .slot_set_slot             (slot_set_slot),
    .link_up                   (link_up),
    .readback_claim            (readback_claim),
    .readback_lane_room        (readback_lane_room),
    .readback_beat_valid       (readback_beat_valid),
    .readback_beat_last        (read_data_last),
    .readback_beat_data        (read_data_beat),
    .readback_beat_response    (read_data_response),
    .readback_entry            (readback_entry),
    .readback_release_valid    (readback_release_valid),
    .readback_release_block    (readback_release_block),
    .readback_consume_valid    (readback_consume_valid),
    .readback_consume_entry    (readback_consume_entry),
    .readback_consume_written  (readback_consume_written),
    .readback_link_valid       (readback_link_valid),
    .readback_link_entry       (readback_link_entry),
    .readback_link_block       (readback_link_block),
    .readback_link_fill        (readback_link_fill),
    .readback_block_valid      (readback_block_valid),
    .lane_busy                 (lane_busy),
    .lane_write_valid          (lane_write_valid),
    .lane_write_bank           (lane_write_bank),
    .window_banks              (window_banks),
    .window_grant_valid        (window_grant_valid),
    .window_grant_hot          (window_grant_hot),
    .window_grant_upto         (window_grant_upto),
    .window_grant_bank         (window_grant_bank),
    .pool_write_valid          (pool_write_valid),
    .pool_write_bank           (pool_write_bank),
    .pool_write_address        (pool_write_address),
    .pool_write_data           (pool_write_data)
  );

  assign new_block_bank = free_bank_count[1] > free_bank_count[0];

  rss_pool u_pool (
    .clock              (core_clock),
    .reset              (core_reset),
    .lane_busy          (lane_busy),
    .lane_write_valid   (lane_write_valid),
    .lane_write_bank    (lane_write_bank),
    .window_banks       (window_banks),
    .new_block_bank     (new_block_bank),
    .egress_banks       (egress_banks),
    .egress_address     (egress_address),
    .spill_read_valid   (spill_read_valid),
    .spill_read_bank    (spill_read_bank),
    .spill_read_address (spill_read_address),
    .spill_urgent       (spill_urgent),
    .window_grant_valid (window_grant_valid),
    .window_grant_hot   (window_grant_hot),
    .window_grant_upto  (window_grant_upto),
    .window_grant_bank  (window_grant_bank),
    .egress_grant       (egress_grant),
    .spill_grant        (spill_grant),
    .pool_write_valid   (pool_write_valid),
    .pool_write_bank    (pool_write_bank),
    .pool_write_address (pool_write_address),
    .pool_write_data    (pool_write_data),
    .bank_ce            (bank_ce),
    .bank_we            (bank_we),
    .bank_address       (bank_address),
    .bank_write_data    (bank_write_data),
    .bank_read_data     (bank_read_data),
    .egress_data_valid  (egress_data_valid),
    .egress_data        (egress_data),
    .spill_data_valid   (spill_data_valid),
    .spill_data         (spill_data)
  );

  rss_sram_256x256 u_pool_bank0 (
    .clk       (core_clock),
    .scan_mode (scan_mode),
    .ce        (bank_ce[0]),
    .we        (bank_we[0]),
    .addr      (bank_address[0]),
    .wdata     (bank_write_data[0]),
    .rdata     (bank_read_data[0])
  );

  rss_sram_256x256 u_pool_bank1 (
    .clk       (core_clock),
    .scan_mode (scan_mode),
    .ce        (bank_ce[1]),
    .we        (bank_we[1]),
    .addr      (bank_address[1]),
    .wdata     (bank_write_data[1]),
    .rdata     (bank_read_data[1])
  );

  rss_egress #(
    .QUEUES (QUEUES)
  ) u_egress (
    .clock               (core_clock),
    .reset               (core_reset),
    .current_valid       (current_valid),
    .current_entry       (current_entry),
    .current_treelet     (current_treelet),
    .stream_start        (stream_start),
    .window_current      (window_current),
    .entry_has_blocks    (entry_has_blocks),
    .entry_head          (entry_head),
    .entry_tail          (entry_tail),
    .entry_tail_fill     (entry_tail_fill),
    .append_current      (append_current),
    .append_new_block    (append_new_block),
    .append_block        (append_block),
    .readback_link_valid (readback_link_valid),
    .readback_link_entry (readback_link_entry),
    .readback_link_block (readback_link_block),
    .readback_link_fill  (readback_link_fill),
    .link_table          (link_table),
    .slot_valid          (slot_valid),
    .read_valid          (egress_read_valid),
    .release_valid       (egress_release_valid),
    .release_empties     (egress_release_empties),
    .release_entry       (egress_release_entry),
    .new_head            (egress_new_head),
    .block_release_valid (egress_block_release_valid),
    .block_release_block (egress_block_release_block),
    .slot_clear_valid    (egress_slot_clear_valid),
    .slot_clear_block    (egress_slot_clear_block),
    .slot_clear_mask     (egress_slot_clear_mask),
    .egress_banks        (egress_banks),
    .egress_address      (egress_address),
    .egress_grant        (egress_grant),
    .egress_data_valid   (egress_data_valid),
    .egress_data         (egress_data),
    .ray_out_valid       (ray_out_valid_ungated),
    .ray_out_ready       (ray_out_ready),
    .ray_out_treelet     (ray_out_treelet),
    .ray_out_data        (ray_out_data),
    .ray_sent            (ray_sent),
    .pending_valid       (pending_valid),
    .pending_treelet     (pending_treelet)
  );

  // ---------------------------------------------------------------
  // scheduler, prefetch and node cache

  rss_sched #(
    .QUEUES (QUEUES)
  ) u_sched (
    .clock               (core_clock),
    .reset               (core_reset),
    .stream_min          (core_stream_min),
    .age_limit           (core_age_limit),
    .spill_max           (core_spill_max),
    .full_start          (full_start),
    .spill_pressure      (entry_pressure),
    .entry_state         (entry_state),
    .entry_treelet       (entry_treelet),
    .entry_has_blocks    (entry_has_blocks),
    .entry_resident      (entry_resident),
    .entry_spilled       (entry_spilled),
    .entry_age           (entry_age),
    .current_valid       (current_valid),
    .current_entry       (current_entry),
    .next_valid          (next_valid),
    .next_entry          (next_entry),
    .idle_loaded_valid   (idle_loaded_valid),
    .idle_loaded_treelet (idle_loaded_treelet),
    .readback_busy       (readback_busy),
    .readback_entry      (readback_entry),
    .best_valid          (best_valid),
    .best_entry          (best_entry),
    .best_treelet        (best_treelet),
    .victim_valid        (victim_valid),
    .victim_entry        (victim_entry),
    .victim_treelet      (victim_treelet)
  );

  rss_prefetch #(
    .QUEUES (QUEUES)
  ) u_prefetch (
    .clock               (core_clock),
    .reset               (core_reset),
    .run_enable          (run_enable),
    .link_up             (link_up),
    .node_base_address   (core_node_base_address[39:12]),
    .release_cycles      (core_release_cycles),
    .stream_min          (core_stream_min),
    .age_limit           (core_age_limit),
    .full_start          (full_start),
    .best_valid          (best_valid),
    .best_entry          (best_entry),
    .best_treelet        (best_treelet),
    .entry_state         (entry_state),
    .entry_treelet       (entry_treelet),
    .entry_resident      (entry_resident),
    .entry_spilled       (entry_spilled),
    .entry_age           (entry_age),
    .age_clear_valid     (age_clear_valid),
    .age_clear_entry     (age_clear_entry),
    .readback_busy       (readback_busy),
    .readback_busy_entry (readback_entry),
    .current_valid       (current_valid),
    .current_entry       (current_entry),
    .current_treelet     (current_treelet),
    .next_valid          (next_valid),
    .next_entry          (next_entry),
    .next_fetch_issued   (next_fetch_issued),
    .next_choose_valid   (next_choose_valid),
    .next_choose_entry   (next_choose_entry),
    .stream_start        (stream_start),
    .idle_loaded_valid   (idle_loaded_valid),
    .idle_loaded_treelet (idle_loaded_treelet),
    .buffer_state        (buffer_state),
    .buffer_tag          (buffer_tag),
    .fill_count          (fill_count),
    .fetch_req_valid     (fetch_req_valid),
    .fetch_req_ready     (fetch_req_ready),
    .fetch_req_buffer    (fetch_req_buffer),
    .fetch_req_address   (fetch_req_address),
    .fill_valid          (fill_valid),
    .fill_buffer         (read_data_id[0]),
    .fill_response       (read_data_response),
    .fill_last           (read_data_last),
    .request_valid       (request_valid),
    .request_treelet     (request_treelet),
    .ray_sent            (ray_sent),
    .ray_sent_treelet    (ray_out_treelet),
    .pending_valid       (pending_valid),
    .pending_treelet     (pending_treelet),
    .fetch_done          (fetch_done),
    .fetch_failed        (fetch_failed)
  );

  rss_node_cache u_node_cache (
    .clock            (core_clock),
    .reset            (core_reset),
    .node_req_valid   (node_req_valid),
    .node_req_treelet (node_req_treelet),
    .node_req_index   (node_req_index),
    .node_rsp_valid   (node_rsp_valid),
    .node_rsp_hit     (node_rsp_hit_ungated),
    .node_rsp_data    (node_rsp_data_ungated),
    .request_valid    (request_valid),
    .request_treelet  (request_treelet),
    .buffer_state     (buffer_state),
    .buffer_tag       (buffer_tag),
    .fill_count       (fill_count),
    .fill_valid       (fill_valid),
    .fill_buffer      (read_data_id[0]),
    .fill_data        (read_data_beat),
    .node_ce          (node_ce),
    .node_we          (node_we),
    .node_address     (node_address),
    .node_write_data  (node_write_data),
    .node_read_data   (node_read_data)
  );

  rss_sram_64x256 u_node_a_lo (
    .clk       (core_clock),
    .scan_mode (scan_mode),
    .ce        (node_ce[0]),
    .we        (node_we[0]),
    .addr      (node_address[0]),
    .wdata     (node_write_data[0]),
    .rdata     (node_read_data[0])
  );

  rss_sram_64x256 u_node_a_hi (
    .clk       (core_clock),
    .scan_mode (scan_mode),
    .ce        (node_ce[1]),
    .we        (node_we[1]),
    .addr      (node_address[1]),
    .wdata     (node_write_data[1]),
    .rdata     (node_read_data[1])
  );

  rss_sram_64x256 u_node_b_lo (
    .clk       (core_clock),
    .scan_mode (scan_mode),
    .ce        (node_ce[2]),
    .we        (node_we[2]),
    .addr      (node_address[2]),
    .wdata     (node_write_data[2]),
    .rdata     (node_read_data[2])
  );

  rss_sram_64x256 u_node_b_hi (
    .clk       (core_clock),
    .scan_mode (scan_mode),
    .ce        (node_ce[3]),
    .we        (node_we[3]),
    .addr      (node_address[3]),
    .wdata     (node_write_data[3]),
    .rdata     (node_read_data[3])
  );

  // ---------------------------------------------------------------
  // spill engine

  rss_spill #(
    .QUEUES (QUEUES)
  ) u_spill (
    .clock                    (core_clock),
    .reset                    (core_reset),
    .run_enable               (run_enable),
    .link_up                  (link_up),
    .spill_enable             (core_spill_enable),
    .write_error_flag         (spill_error_flag),
    .spill_base_address       (core_spill_base_address[39:16]),
    .spill_low                (core_spill_low),
    .spill_max                (core_spill_max),
    .free_any                 (free_any),
    .free_bank_count          (free_bank_count),
    .ingress_starved          (ingress_starved),
    .entry_wait               (entry_wait),
    .full_start               (full_start),
    .entry_pressure           (entry_pressure),
    .entry_state              (entry_state),
    .entry_treelet            (entry_treelet),
    .entry_has_blocks         (entry_has_blocks),
    .entry_head               (entry_head),
    .entry_tail               (entry_tail),
    .entry_resident           (entry_resident),
    .entry_spilled            (entry_spilled),
    .free_high_valid          (free_high_valid),
    .free_high_entry          (free_high_entry),
    .claim_valid              (claim_valid),
    .readmit_valid            (readmit_valid),
    .readmit_select           (readmit_select),
    .readmit_treelet          (readmit_treelet),
    .load_valid               (load_valid),
    .load_entry               (load_entry),
    .load_spilled             (load_spilled),
    .spill_claim_valid        (spill_claim_valid),
    .spill_claim_entry        (spill_claim_entry),
    .take_valid               (take_valid),
    .take_select              (take_select),
    .take_empties             (take_empties),
    .take_new_head            (take_new_head),
    .take_count_valid         (take_count_valid),
    .take_count               (take_count),
    .return_valid             (return_valid),
    .return_select            (return_select),
    .return_block             (return_block),
    .return_count             (return_count),
    .commit_valid             (commit_valid),
    .commit_entry             (commit_entry),
    .commit_beats             (commit_beats),
    .spill_end_valid          (spill_end_valid),
    .spill_end_entry          (spill_end_entry),
    .spill_end_select         (spill_end_select),
    .spill_end_treelet        (spill_end_treelet),
    .spill_end_try_free       (spill_end_try_free),
    .spill_block_valid        (spill_block_valid),
    .spill_block_entry        (spill_block_entry),
    .map_set_valid            (map_set_valid),
    .map_set_treelet          (map_set_treelet),
    .map_clear_valid          (map_clear_valid),
    .map_clear_treelet        (map_clear_treelet),
    .spilled_map              (spilled_map),
    .current_valid            (current_valid),
    .current_entry            (current_entry),
    .next_valid               (next_valid),
    .next_entry               (next_entry),
    .next_fetch_issued        (next_fetch_issued),
    .next_choose_valid        (next_choose_valid),
    .next_choose_entry        (next_choose_entry),
    .victim_valid             (victim_valid),
    .victim_entry             (victim_entry),
    .victim_treelet           (victim_treelet),
    .link_table               (link_table),
    .slot_valid               (slot_valid),
    .slot_set_valid           (slot_set_valid),
    .slot_set_block           (slot_set_block),
    .slot_set_slot            (slot_set_slot),
    .link_write_valid         (spill_link_write_valid),
    .link_write_block         (spill_link_write_block),
    .link_write_value         (spill_link_write_value),
    .block_release_valid      (spill_block_release_valid),
    .block_release_block      (spill_block_release_block),
    .slot_clear_valid         (spill_slot_clear_valid),
    .slot_clear_block         (spill_slot_clear_block),
    .slot_clear_mask          (spill_slot_clear_mask),
    .readback_ready_valid     (readback_ready_valid),
    .spill_read_valid         (spill_read_valid),
    .spill_read_bank          (spill_read_bank),
    .spill_read_address       (spill_read_address),
    .spill_urgent             (spill_urgent),
    .spill_grant              (spill_grant),
    .spill_data_valid         (spill_data_valid),
    .spill_data               (spill_data),
    .readback_busy            (readback_busy),
    .readback_entry           (readback_entry),
    .readback_claim           (readback_claim),
    .readback_lane_room       (readback_lane_room),
    .readback_consume_valid   (readback_consume_valid),
    .readback_consume_written (readback_consume_written),
    .readback_block_valid     (readback_block_valid),
    .readback_burst_end       (readback_burst_end),
    .table_ce                 (table_ce),
    .table_we                 (table_we),
    .table_address            (table_address),
    .table_write_data         (table_write_data),
    .table_read_data          (table_read_data[63:40]),
    .write_req_valid          (write_req_valid),
    .write_req_ready          (write_req_ready),
    .write_req_address        (write_req_address),
    .write_req_length         (write_req_length),
    .write_data_valid         (write_data_valid),
    .write_data_ready         (write_data_ready),
    .write_data_beat          (write_data_beat),
    .write_data_last          (write_data_last),
    .write_rsp_valid          (write_rsp_valid),
    .write_rsp_ready          (write_rsp_ready),
    .write_rsp_response       (write_rsp_response),
    .read_req_valid           (read_req_valid),
    .read_req_ready           (read_req_ready),
    .read_req_address         (read_req_address),
    .read_req_length          (read_req_length),
    .rays_committed           (rays_committed),
    .write_error              (write_error),
    .ray_read_back            (ray_read_back),
    .ray_lost                 (ray_lost)
  );

  rss_sram_256x64 u_spill_table (
    .clk       (core_clock),
    .scan_mode (scan_mode),
    .ce        (table_ce),
    .we        (table_we),
    .addr      (table_address),
    .wdata     (table_write_data),
    .rdata     (table_read_data)
  );

  // ---------------------------------------------------------------
  // assertions

  always_ff @(posedge core_clock) begin
    if (!core_reset) begin
      for (int entry = 0; entry < QUEUES; entry++) begin
        if (entry_state[entry] != 2'd0 && entry_has_blocks[entry]) begin
          assert (!free_map[entry_head[entry]] && !free_map[entry_tail[entry]])
            else $error("block of entry %0d is both free and linked", entry);
        end
      end
    end
  end

endmodule
