// Core to noc boundary: the six dual-clock FIFOs, the AXI4 master on noc_clk
// and the reset handshake between the two domains. Requests and write beats
// cross to noc_clk, where node fetches win the read address channel over
// read-back, and R beats and B responses cross back. A reset on either side
// stops both halves of every FIFO, lets the noc side close its open bursts
// and collect its outstanding responses, then clears both halves together.

module rss_axi_master (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         noc_clk,
  input  logic         noc_reset_n,
  output logic         link_up,
  output logic         noc_reset_seen,

  // Node fetch requests
  input  logic         fetch_req_valid,
  output logic         fetch_req_ready,
  input  logic         fetch_req_buffer,
  input  logic [39:0]  fetch_req_address,

  // Read-back requests
  input  logic         read_req_valid,
  output logic         read_req_ready,
  input  logic [39:0]  read_req_address,
  input  logic [1:0]   read_req_length,

  // Spill write requests
  input  logic         write_req_valid,
  output logic         write_req_ready,
  input  logic [39:0]  write_req_address,
  input  logic [1:0]   write_req_length,

  // Spill write beats
  input  logic         write_data_valid,
  output logic         write_data_ready,
  input  logic [255:0] write_data_beat,
  input  logic         write_data_last,

  // Read beats
  output logic         read_data_valid,
  input  logic         read_data_ready,
  output logic [3:0]   read_data_id,
  output logic [255:0] read_data_beat,
  output logic [1:0]   read_data_response,
  output logic         read_data_last,

  // Write responses
  output logic         write_rsp_valid,
  input  logic         write_rsp_ready,
  output logic [1:0]   write_rsp_response,

  // AXI4 write address
  output logic [3:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awlock,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic [3:0]   m_axi_awqos,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,

  // AXI4 write data
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,

  // AXI4 write response
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,

  // AXI4 read address
  output logic [3:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arlock,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic [3:0]   m_axi_arqos,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,

  // AXI4 read data
  input  logic [3:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready
);

  localparam logic [1:0] PHASE_RUN  = 2'b00;
  localparam logic [1:0] PHASE_STOP = 2'b01;

  localparam logic [3:0] READ_BACK_ID = 4'd2;
  localparam logic [3:0] SPILL_ID     = 4'd3;
  localparam logic [7:0] FETCH_LENGTH = 8'd127;

  localparam logic [3:0] OUTSTANDING_LIMIT = 4'd15;
  localparam logic [2:0] BURST_QUEUE_DEPTH = 3'd4;

  // Reset handshake
  logic [1:0] core_phase;
  logic [1:0] noc_phase;
  logic       core_run;
  logic       core_clear;
  logic       core_running;
  logic       noc_run;
  logic       noc_running;
  logic       noc_clear;
  logic       noc_closing;
  logic       noc_drained;
  logic       noc_reset;
  logic       noc_reset_in_core_n;

  rss_crossing_phase u_core_phase (
    .clk          (core_clk),
    .reset_n      (core_reset_n),
    .remote_phase (noc_phase),
    .drained      (1'b1),
    .phase        (core_phase),
    .running      (core_running)
  );

  rss_crossing_phase u_noc_phase (
    .clk          (noc_clk),
    .reset_n      (noc_reset_n),
    .remote_phase (core_phase),
    .drained      (noc_drained),
    .phase        (noc_phase),
    .running      (noc_running)
  );

  assign core_run    = (core_phase == PHASE_RUN);
  assign core_clear  = core_phase[1];
  assign noc_run     = (noc_phase == PHASE_RUN);
  assign noc_clear   = noc_phase[1];
  assign noc_closing = (noc_phase == PHASE_STOP);
  assign noc_reset   = ~noc_reset_n;

  rss_sync #(
    .WIDTH (1)
  ) u_noc_reset_sync (
    .clk      (core_clk),
    .data_in  (noc_reset_n),
    .data_out (noc_reset_in_core_n)
  );

  assign link_up        = core_run;
  assign noc_reset_seen = ~noc_reset_in_core_n;

  // Fetch request FIFO
  logic        fetch_valid;
  logic        fetch_ready;
  logic        fetch_buffer;
  logic [39:0] fetch_address;
  logic [39:12] fetch_address_high;

  // Request addresses are burst-aligned (node fetches to 4 KiB, spill bursts
  // to 32 bytes), so the FIFOs carry only the bits above the alignment
  rss_async_fifo #(
    .WIDTH      (29),
    .DEPTH_LOG2 (1)
  ) u_fetch_fifo (
    .write_clk    (core_clk),
    .write_enable (core_run),
    .write_clear  (core_clear),
    .write_valid  (fetch_req_valid),
    .write_ready  (fetch_req_ready),
    .write_data   ({fetch_req_buffer, fetch_req_address[39:12]}),
    .read_clk     (noc_clk),
    .read_enable  (noc_run),
    .read_clear   (noc_clear),
    .read_valid   (fetch_valid),
    .read_ready   (fetch_ready),
    .read_data    ({fetch_buffer, fetch_address_high})
  );

  assign fetch_address = {fetch_address_high, 12'd0};

  // Read-back request FIFO
  logic        read_back_valid;
  logic        read_back_ready;
  logic [1:0]  read_back_length;
  logic [39:0] read_back_address;
  logic [39:5] read_back_address_high;

  rss_async_fifo #(
    .WIDTH      (37),
    .DEPTH_LOG2 (2)
  ) u_read_req_fifo (
    .write_clk    (core_clk),
    .write_enable (core_run),
    .write_clear  (core_clear),
    .write_valid  (read_req_valid),
    .write_ready  (read_req_ready),
    .write_data   ({read_req_length, read_req_address[39:5]}),
    .read_clk     (noc_clk),
    .read_enable  (noc_run),
    .read_clear   (noc_clear),
    .read_valid   (read_back_valid),
    .read_ready   (read_back_ready),
    .read_data    ({read_back_length, read_back_address_high})
  );

  assign read_back_address = {read_back_address_high, 5'd0};

  // Spill write request FIFO
  logic        spill_valid;
  logic        spill_ready;
  logic [1:0]  spill_length;
  logic [39:0] spill_address;
  logic [39:5] spill_address_high;

  rss_async_fifo #(
    .WIDTH      (37),
    .DEPTH_LOG2 (2)
  ) u_write_req_fifo (
    .write_clk    (core_clk),
    .write_enable (core_run),
    .write_clear  (core_clear),
    .write_valid  (write_req_valid),
    .write_ready  (write_req_ready),
    .write_data   ({write_req_length, write_req_address[39:5]}),
    .read_clk     (noc_clk),
    .read_enable  (noc_run),
    .read_clear   (noc_clear),
    .read_valid   (spill_valid),
    .read_ready   (spill_ready),
    .read_data    ({spill_length, spill_address_high})
  );

  assign spill_address = {spill_address_high, 5'd0};

  // The FIFOs drop the aligned address bits, which must be zero
  always @(posedge core_clk) begin
    if (fetch_req_valid) begin
      fetch_address_aligned : assert (fetch_req_address[11:0] == '0);
    end
    if (read_req_valid) begin
      read_address_aligned : assert (read_req_address[4:0] == '0);
    end
    if (write_req_valid) begin
      write_address_aligned : assert (write_req_address[4:0] == '0);
    end
  end

  // Spill write beat FIFO
  logic         beat_valid;
  logic         beat_ready;
  logic [255:0] beat_data;
  logic         beat_last;

  rss_async_fifo #(
    .WIDTH      (257),
    .DEPTH_LOG2 (3)
  ) u_write_data_fifo (
    .write_clk    (core_clk),
    .write_enable (core_run),
    .write_clear  (core_clear),
    .write_valid  (write_data_valid),
    .write_ready  (write_data_ready),
    .write_data   ({write_data_last, write_data_beat}),
    .read_clk     (noc_clk),
    .read_enable  (noc_run),
    .read_clear   (noc_clear),
    .read_valid   (beat_valid),
    .read_ready   (beat_ready),
    .read_data    ({beat_last, beat_data})
  );

  // Outstanding transactions
  logic [3:0] reads_outstanding;
  logic [3:0] writes_outstanding;
  logic       read_issue;
  logic       read_finish;
  logic       write_issue;
  logic       write_finish;

  always_ff @(posedge noc_clk) begin
    if (noc_reset) begin
      reads_outstanding <= '0;
    end else begin
      reads_outstanding <= reads_outstanding + 4'(read_issue) - 4'(read_finish);
    end
  end

  always_ff @(posedge noc_clk) begin
    if (noc_reset) begin
      writes_outstanding <= '0;
    end else begin
      writes_outstanding <= writes_outstanding + 4'(write_issue) - 4'(write_finish);
    end
  end

  // Every response of the fabric must be in before the FIFOs are cleared,
  // because the fabric keeps running through a core reset.
  assign noc_drained = (reads_outstanding == '0) & (writes_outstanding == '0);

  // Read address arbiter, node fetch first
  logic        read_room;
  logic        ar_slice_ready;
  logic [3:0]  ar_id;
  logic [39:0] ar_address;
  logic [7:0]  ar_length;

  assign read_room = (reads_outstanding != OUTSTANDING_LIMIT);

  assign fetch_ready = ar_slice_ready & read_room;

  assign read_back_ready = ar_slice_ready & read_room & ~fetch_valid;

  assign read_issue = (fetch_valid | read_back_valid) & ar_slice_ready & read_room;

  assign ar_id = fetch_valid ? {3'b000, fetch_buffer} : READ_BACK_ID;

  assign ar_address = fetch_valid ? fetch_address : read_back_address;

  assign ar_length = fetch_valid ? FETCH_LENGTH : {6'b000000, read_back_length};

  rss_skid_buffer #(
    .WIDTH       (52),
    .CLEAR_WIDTH (52)
  ) u_ar_slice (
    .clk          (noc_clk),
    .clear        (noc_reset),
    .input_enable (1'b1),
    .input_valid  (read_issue),
    .input_ready  (ar_slice_ready),
    .input_data   ({ar_id, ar_address, ar_length}),
    .output_valid (m_axi_arvalid),
    .output_ready (m_axi_arready),
    .output_data  ({m_axi_arid, m_axi_araddr, m_axi_arlen})
  );

  assign m_axi_arsize  = 3'b101;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arlock  = 1'b0;
  assign m_axi_arcache = 4'b0011;
  assign m_axi_arprot  = 3'b000;
  assign m_axi_arqos   = 4'b0000;

  // Write address, one queue entry per burst for the W sender
  logic       write_room;
  logic       aw_slice_ready;
  logic [1:0] burst_length [4];
  logic [1:0] burst_write_index;
  logic [1:0] burst_read_index;
  logic [2:0] burst_count;
  logic       burst_done;

  assign write_room = (writes_outstanding != OUTSTANDING_LIMIT) & (burst_count != BURST_QUEUE_DEPTH);

  assign spill_ready = aw_slice_ready & write_room;

  assign write_issue = spill_valid & spill_ready;

  rss_skid_buffer #(
    .WIDTH       (48),
    .CLEAR_WIDTH (48)
  ) u_aw_slice (
    .clk          (noc_clk),
    .clear        (noc_reset),
    .input_enable (1'b1),
    .input_valid  (write_issue),
    .input_ready  (aw_slice_ready),
    .input_data   ({spill_address, 6'b000000, spill_length}),
    .output_valid (m_axi_awvalid),
    .output_ready (m_axi_awready),
    .output_data  ({m_axi_awaddr, m_axi_awlen})
  );

  assign m_axi_awid    = SPILL_ID;
  assign m_axi_awsize  = 3'b101;
  assign m_axi_awburst = 2'b01;
  assign m_axi_awlock  = 1'b0;
  assign m_axi_awcache = 4'b0011;
  assign m_axi_awprot  = 3'b000;
  assign m_axi_awqos   = 4'b0000;

  always_ff @(posedge noc_clk) begin
    if (write_issue) begin
      burst_length[burst_write_index] <= spill_length;
    end
  end

  always_ff @(posedge noc_clk) begin
    if (noc_reset) begin
      burst_write_index <= '0;
      burst_read_index  <= '0;
      burst_count       <= '0;
    end else begin
      burst_write_index <= burst_write_index + 2'(write_issue);
      burst_read_index  <= burst_read_index + 2'(burst_done);
      burst_count       <= burst_count + 3'(write_issue) - 3'(burst_done);
    end
  end

  // Write beats follow their burst; while closing after a core reset the
  // missing beats go out with a zero strobe.
  logic         w_slice_ready;
  logic         burst_open;
  logic [1:0]   beat_index;
  logic         beat_is_last;
  logic         w_send;
  logic [255:0] w_data;
  logic [31:0]  w_strobe;

  assign burst_open = (burst_count != '0);

  assign beat_is_last = (beat_index == burst_length[burst_read_index]);

  assign beat_ready = burst_open & w_slice_ready;

  assign w_send = burst_open & w_slice_ready & (beat_valid | noc_closing);

  assign burst_done = w_send & beat_is_last;

  assign w_data = noc_closing ? '0 : beat_data;

  assign w_strobe = noc_closing ? '0 : '1;

  always_ff @(posedge noc_clk) begin
    if (noc_reset) begin
      beat_index <= '0;
    end else if (w_send) begin
      beat_index <= beat_is_last ? 2'd0 : beat_index + 2'd1;
    end
  end

  rss_skid_buffer #(
    .WIDTH       (289),
    .CLEAR_WIDTH (33)
  ) u_w_slice (
    .clk          (noc_clk),
    .clear        (noc_reset),
    .input_enable (1'b1),
    .input_valid  (w_send),
    .input_ready  (w_slice_ready),
    .input_data   ({w_data, w_strobe, beat_is_last}),
    .output_valid (m_axi_wvalid),
    .output_ready (m_axi_wready),
    .output_data  ({m_axi_wdata, m_axi_wstrb, m_axi_wlast})
  );

  // Read beats, dropped unless the crossing runs
  logic         r_enable;
  logic         r_valid;
  logic         r_ready;
  logic [255:0] r_data;
  logic [3:0]   r_id;
  logic [1:0]   r_response;
  logic         r_last;
  logic         read_data_space;

  assign r_enable = ~noc_clear;

  rss_skid_buffer #(
    .WIDTH          (263),
    .CLEAR_WIDTH    (7),
    .LOAD_WHEN_FREE (1'b1)
  ) u_r_slice (
    .clk          (noc_clk),
    .clear        (noc_reset),
    .input_enable (r_enable),
    .input_valid  (m_axi_rvalid),
    .input_ready  (m_axi_rready),
    .input_data   ({m_axi_rdata, m_axi_rid, m_axi_rresp, m_axi_rlast}),
    .output_valid (r_valid),
    .output_ready (r_ready),
    .output_data  ({r_data, r_id, r_response, r_last})
  );

  // The read data FIFO and this ready take the RUN flop of the phase, which
  // loads nothing else, because the FIFO entry enables reach 263 bits each.
  assign r_ready = noc_running ? read_data_space : 1'b1;

  assign read_finish = r_valid & r_ready & r_last;

  rss_async_fifo #(
    .WIDTH         (263),
    .DEPTH_LOG2    (3),
    .READ_REGISTER (1'b1)
  ) u_read_data_fifo (
    .write_clk    (noc_clk),
    .write_enable (noc_running),
    .write_clear  (noc_clear),
    .write_valid  (r_valid),
    .write_ready  (read_data_space),
    .write_data   ({r_data, r_id, r_response, r_last}),
    .read_clk     (core_clk),
    .read_enable  (core_running),
    .read_clear   (core_clear),
    .read_valid   (read_data_valid),
    .read_ready   (read_data_ready),
    .read_data    ({read_data_beat, read_data_id, read_data_response, read_data_last})
  );

  // Write responses, one ID, dropped unless the crossing runs
  logic       b_enable;
  logic       b_valid;
  logic       b_ready;
  logic [1:0] b_response;
  logic       write_rsp_space;

  assign b_enable = ~noc_clear;

  rss_skid_buffer #(
    .WIDTH          (2),
    .CLEAR_WIDTH    (2),
    .LOAD_WHEN_FREE (1'b1)
  ) u_b_slice (
    .clk          (noc_clk),
    .clear        (noc_reset),
    .input_enable (b_enable),
    .input_valid  (m_axi_bvalid),
    .input_ready  (m_axi_bready),
    .input_data   (m_axi_bresp),
    .output_valid (b_valid),
    .output_ready (b_ready),
    .output_data  (b_response)
  );

  assign b_ready = noc_run ? write_rsp_space : 1'b1;

  assign write_finish = b_valid & b_ready;

  rss_async_fifo #(
    .WIDTH         (2),
    .DEPTH_LOG2    (2),
    .READ_REGISTER (1'b1)
  ) u_write_rsp_fifo (
    .write_clk    (noc_clk),
    .write_enable (noc_run),
    .write_clear  (noc_clear),
    .write_valid  (b_valid),
    .write_ready  (write_rsp_space),
    .write_data   (b_response),
    .read_clk     (core_clk),
    .read_enable  (core_run),
    .read_clear   (core_clear),
    .read_valid   (write_rsp_valid),
    .read_ready   (write_rsp_ready),
    .read_data    (write_rsp_response)
  );

  // Checks
  logic beat_taken;

  assign beat_taken = beat_valid & beat_ready;

  always @(posedge noc_clk) begin
    if (!noc_reset && beat_taken) begin
      write_last_matches_length : assert (beat_last == beat_is_last);
    end
  end

  always @(posedge noc_clk) begin
    if (!noc_reset && m_axi_bvalid && m_axi_bready) begin
      response_id_is_spill : assert (m_axi_bid == SPILL_ID);
    end
  end

endmodule
