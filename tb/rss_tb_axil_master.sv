// AXI4-Lite master of the control hub, one access at a time with random channel delays and back-pressure
module rss_tb_axil_master
  import rss_tb_pkg::*;
(
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  output logic [11:0] awaddr,
  output logic [2:0]  awprot,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic [2:0]  arprot,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  // Access being carried out
  bit active = 0;
  bit do_write = 0;
  bit do_read = 0;
  int unsigned aw_delay = 0;
  int unsigned w_delay = 0;
  int unsigned ar_delay = 0;
  bit aw_done = 0;
  bit w_done = 0;
  bit ar_done = 0;
  bit b_done = 0;
  bit r_done = 0;
  longint write_accepted = 0;
  longint aw_accepted = 0;
  longint w_accepted = 0;
  longint read_accepted = 0;
  longint write_core_edge = 0;
  longint read_core_edge = 0;
  bit slave_aw_busy = 0;
  bit slave_w_busy = 0;
  bit slave_ar_busy = 0;
  longint edges_since_reset = 0;
  logic [31:0] read_data = 0;
  logic [1:0] read_resp = 0;
  logic [1:0] write_resp = 0;
  int unsigned wait_cycles = 0;

  // Delays and back-pressure
  int unsigned delay_max = 3;
  int unsigned response_ready_permille = 700;

  logic previous_bvalid = 0;
  logic previous_bready = 0;
  logic [1:0] previous_bresp = 0;
  logic previous_rvalid = 0;
  logic previous_rready = 0;
  logic [33:0] previous_r = 0;
  bit reset_at_edge = 0;

  initial begin
    awaddr = 0;
    awprot = 0;
    awvalid = 0;
    wdata = 0;
    wstrb = 0;
    wvalid = 0;
    bready = 0;
    araddr = 0;
    arprot = 0;
    arvalid = 0;
    rready = 0;
  end

  always @(posedge cfg_clk) begin
    reset_at_edge = !cfg_rst_n;
    #(cfg_step);
    step();
  end

  task automatic step();
    if (reset_at_edge) begin
      if (awready || wready || arready || bvalid || rvalid) begin
        fail($sformatf("s_axil outputs during cfg reset: awready %0d wready %0d arready %0d bvalid %0d rvalid %0d",
                       awready, wready, arready, bvalid, rvalid));
      end
      edges_since_reset = 0;
      slave_aw_busy = 0;
      slave_w_busy = 0;
      slave_ar_busy = 0;
      if (active && (aw_done || w_done || ar_done)) begin
        fail("test error: AXI4-Lite access in progress at a cfg reset");
        active = 0;
      end
    end else begin
      edges_since_reset++;
    end

    // Ready: 1 when idle, 0 from a handshake until its response is taken; after a cfg reset, loaded by the fifth edge and
    // so sampled 1 within six edges
    if (!reset_at_edge && edges_since_reset > 4 && cfg_cycle > 4) begin
      if (awready !== !slave_aw_busy || wready !== !slave_w_busy || arready !== !slave_ar_busy) begin
        fail($sformatf("s_axil ready awready %0d wready %0d arready %0d, expected %0d %0d %0d (Interface, AXI4-Lite slave)", awready,
                       wready, arready, !slave_aw_busy, !slave_w_busy, !slave_ar_busy));
      end
    end

    // Responses hold until taken
    if (previous_bvalid && !previous_bready && !reset_at_edge) begin
      if (!bvalid || bresp != previous_bresp) begin
        fail("s_axil B changed before its handshake");
      end
    end
    if (previous_rvalid && !previous_rready && !reset_at_edge) begin
      if (!rvalid || {rdata, rresp} != previous_r) begin
        fail("s_axil R changed before its handshake");
      end
    end

    // Response timing: B loaded at the edge after the later of AW and W, R two edges after AR
    if (!reset_at_edge && cfg_cycle > 4) begin
      if (active && do_write && aw_done && w_done && !b_done) begin
        if (bvalid !== (cfg_cycle >= write_accepted + 2)) begin
          fail($sformatf("s_axil_bvalid %0d %0d cycles after the write handshake, expected B loaded at the next edge", bvalid,
                         cfg_cycle - write_accepted - 1));
        end
      end else if (bvalid) begin
        fail("s_axil B without an accepted write");
      end
      if (active && do_read && ar_done && !r_done) begin
        if (rvalid !== (cfg_cycle >= read_accepted + 3)) begin
          fail($sformatf("s_axil_rvalid %0d %0d cycles after the read handshake, expected R loaded two edges after it", rvalid,
                         cfg_cycle - read_accepted - 1));
        end
      end else if (rvalid) begin
        fail("s_axil R without an accepted read");
      end
    end

    if (active) begin
      wait_cycles++;
      if (wait_cycles > 400) begin
        fail($sformatf("AXI4-Lite access to %h had no response after 400 cfg_clk cycles", do_write ? awaddr : araddr));
        active = 0;
      end
    end

    // Address and data
    awvalid = active && do_write && !aw_done && aw_delay == 0;
    wvalid = active && do_write && !w_done && w_delay == 0;
    arvalid = active && do_read && !ar_done && ar_delay == 0;
    if (aw_delay > 0) begin
      aw_delay--;
    end
    if (w_delay > 0) begin
      w_delay--;
    end
    if (ar_delay > 0) begin
      ar_delay--;
    end
    bready = chance(response_ready_permille);
    rready = chance(response_ready_permille);

    if (cfg_rst_n) begin
      if (awvalid && awready) begin
        aw_done = 1;
        aw_accepted = cfg_cycle;
        slave_aw_busy = 1;
      end
      if (wvalid && wready) begin
        w_done = 1;
        w_accepted = cfg_cycle;
        slave_w_busy = 1;
      end
      write_accepted = aw_accepted > w_accepted ? aw_accepted : w_accepted;
      write_core_edge = core_cycle + 2 + 2 * (write_accepted - cfg_cycle);
      if (aw_done && w_done && write_accepted == cfg_cycle && awaddr[11:2] == REG_CTRL[11:2] && wstrb[0]) begin
        control_written(wdata, write_core_edge);
      end
      if (aw_done && w_done && write_accepted == cfg_cycle && awaddr[11:2] == REG_ERROR[11:2] && wstrb[0]) begin
        error_cleared(wdata);
      end
      if (arvalid && arready) begin
        ar_done = 1;
        read_accepted = cfg_cycle;
        read_core_edge = core_cycle + 2;
        slave_ar_busy = 1;
      end
      if (bvalid && bready && active && do_write) begin
        b_done = 1;
        write_resp = bresp;
        slave_aw_busy = 0;
        slave_w_busy = 0;
      end
      if (rvalid && rready && active && do_read) begin
        r_done = 1;
        read_data = rdata;
        read_resp = rresp;
        slave_ar_busy = 0;
      end
    end
    if (active && (!do_write || b_done) && (!do_read || r_done)) begin
      active = 0;
    end

    previous_bvalid = bvalid;
    previous_bready = bready;
    previous_bresp = bresp;
    previous_rvalid = rvalid;
    previous_rready = rready;
    previous_r = {rdata, rresp};
  endtask

  task automatic start(bit write, bit read, logic [11:0] write_address, logic [31:0] data, logic [3:0] strobe,
                       logic [11:0] read_address, bit together);
    while (active) begin
      @(posedge cfg_clk);
    end
    awaddr = write_address;
    awprot = 3'(random_below(8));
    wdata = data;
    wstrb = strobe;
    araddr = read_address;
    arprot = 3'(random_below(8));
    do_write = write;
    do_read = read;
    aw_done = 0;
    w_done = 0;
    ar_done = 0;
    b_done = 0;
    r_done = 0;
    wait_cycles = 0;
    if (together) begin
      aw_delay = 0;
      w_delay = 0;
      ar_delay = 0;
    end else begin
      aw_delay = random_below(delay_max + 1);
      w_delay = random_below(delay_max + 1);
      ar_delay = random_below(delay_max + 1);
    end
    active = 1;
  endtask

  task automatic finish();
    while (active) begin
      @(posedge cfg_clk);
    end
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    start(1, 0, address, data, strobe, 12'd0, 0);
    finish();
    if (write_resp != RESP_OKAY) begin
      fail($sformatf("AXI4-Lite write to %h answered %0d, expected OKAY", address, write_resp));
    end
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data);
    start(0, 1, 12'd0, 32'd0, 4'h0, address, 0);
    finish();
    if (read_resp != RESP_OKAY) begin
      fail($sformatf("AXI4-Lite read of %h answered %0d, expected OKAY", address, read_resp));
    end
    data = read_data;
  endtask

  // A write and a read offered in one cycle; tells whether the read was accepted no earlier than the write
  task automatic write_and_read(logic [11:0] write_address, logic [31:0] data, logic [3:0] strobe, logic [11:0] read_address,
                                output logic [31:0] value, output bit read_after_write);
    start(1, 1, write_address, data, strobe, read_address, 1);
    finish();
    if (write_resp != RESP_OKAY || read_resp != RESP_OKAY) begin
      fail("AXI4-Lite write and read together: response not OKAY");
    end
    value = read_data;
    read_after_write = read_accepted >= write_accepted;
  endtask

endmodule
