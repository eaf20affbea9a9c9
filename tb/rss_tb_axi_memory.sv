// AXI4 memory of the fabric port: stated latency, back-pressure, error responses, interleaved reads
module rss_tb_axi_memory
  import rss_tb_pkg::*;
(
  input  logic         noc_clk,
  input  logic         noc_rst_n,
  input  logic         core_rst_n,

  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awlock,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic [3:0]   awqos,
  input  logic         awvalid,
  output logic         awready,

  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,

  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,

  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arlock,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic [3:0]   arqos,
  input  logic         arvalid,
  output logic         arready,

  output logic [3:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  typedef struct {
    int unsigned serial;
    logic [3:0] id;
    logic [39:0] address;
    int unsigned length;
    int unsigned beat;
    longint ready_cycle;
    int unsigned epoch;
    bit stale;
    int error_beat;
    bit had_error;
    logic [7:0] treelet;
    bit alone;
    realtime first_beat;
  } read_burst_t;

  typedef struct {
    logic [39:0] address;
    int unsigned length;
    int unsigned beats_done;
    int unsigned epoch;
    bit stale;
    bit fail;
    logic [1:0] error_resp;
    logic [7:0] treelet;
    bit zero_seen;
    bit without_effect;
    longint ready_cycle;
  } write_burst_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0] strobe;
    logic last;
  } write_beat_t;

  read_burst_t reads[$];
  write_burst_t writes[$];
  write_beat_t early_beats[$];
  write_burst_t responses[$];

  logic [255:0] memory[longint];
  bit committed[longint];
  bit ring_held[longint];
  int unsigned writes_per_treelet[256];

  int unsigned read_serial = 1;
  bit r_busy = 0;
  int unsigned r_serial = 0;
  int unsigned last_r_serial = 0;
  logic [3:0] last_r_id = 0;
  bit b_busy = 0;
  write_burst_t b_burst;
  bit error_toggle = 0;
  int unsigned seen_epoch = 0;

  // Last step's view, for the valid/ready stability rules
  logic previous_awvalid = 0;
  logic previous_awready = 0;
  logic [71:0] previous_aw = 0;
  logic previous_arvalid = 0;
  logic previous_arready = 0;
  logic [71:0] previous_ar = 0;
  logic previous_wvalid = 0;
  logic previous_wready = 0;
  logic [288:0] previous_w = 0;

  bit reset_at_edge = 0;
  bit was_in_reset = 1;
  int unsigned core_reset_edges = 0;
  bit beat_history[128];
  realtime edge_time = 0.0;

  initial begin
    awready = 0;
    wready = 0;
    bid = 0;
    bresp = 0;
    bvalid = 0;
    arready = 0;
    rid = 0;
    rdata = 0;
    rresp = 0;
    rlast = 0;
    rvalid = 0;
    foreach (writes_per_treelet[i]) begin
      writes_per_treelet[i] = 0;
    end
    foreach (beat_history[i]) begin
      beat_history[i] = 0;
    end
  end

  function automatic int unsigned recent_beats();
    int unsigned count;
    count = 0;
    foreach (beat_history[i]) begin
      count += beat_history[i];
    end
    return count;
  endfunction

  function automatic bit in_spill_region(logic [39:0] address, int unsigned beats, output logic [7:0] treelet);
    logic [39:0] offset;
    offset = address - core_spill_base;
    treelet = offset[23:16];
    if (offset >= 40'h100_0000) begin
      return 0;
    end
    if (address[4:0] != 0) begin
      return 0;
    end
    if (int'(address[6:5]) + beats > 4) begin
      return 0;
    end
    return 1;
  endfunction

  function automatic logic [255:0] memory_read(logic [39:0] address);
    longint key;
    key = longint'(address);
    if (memory.exists(key)) begin
      return memory[key];
    end
    return memory_pattern(address);
  endfunction

  function automatic bit fresh(int unsigned epoch, bit stale);
    return !stale && epoch == core_epoch;
  endfunction

  // Everything outstanding is dropped; data of writes without a response is poisoned
  function automatic void drop_all();
    foreach (writes[i]) begin
      poison_burst(writes[i]);
      writes_per_treelet[writes[i].treelet]--;
    end
    foreach (responses[i]) begin
      poison_burst(responses[i]);
      writes_per_treelet[responses[i].treelet]--;
    end
    if (b_busy) begin
      poison_burst(b_burst);
      writes_per_treelet[b_burst.treelet]--;
    end
    reads.delete();
    writes.delete();
    responses.delete();
    early_beats.delete();
    r_busy = 0;
    b_busy = 0;
  endfunction

  function automatic void poison_burst(write_burst_t burst);
    for (int beat = 0; beat < int'(burst.length); beat++) begin
      logic [39:0] address;
      address = burst.address + 40'(beat * 32);
      memory[longint'(address)] = poison_pattern(address);
      committed.delete(longint'(address));
    end
  endfunction

  function automatic void check_fixed(string channel, logic [2:0] size, logic [1:0] burst, logic lock, logic [3:0] cache,
                                      logic [2:0] prot, logic [3:0] qos);
    if (size != AXI_SIZE || burst != AXI_BURST || lock != 1'b0 || cache != AXI_CACHE || prot != 3'b000 || qos != 4'd0) begin
      fail($sformatf("%s fixed fields size %0d burst %0d lock %0d cache %0d prot %0d qos %0d, expected 5 1 0 3 0 0 (interface AXI4 master)",
                     channel, size, burst, lock, cache, prot, qos));
    end
  endfunction

  function automatic bit requests_forbidden();
    return !requests_allowed();
  endfunction

  // Any OKAY may come back as EXOKAY, which the block treats alike
  function automatic logic [1:0] okay_response();
    return chance(100) ? 2'b01 : RESP_OKAY;
  endfunction

  // Address channels
  function automatic void take_aw();
    write_burst_t burst;
    logic [7:0] treelet;
    int unsigned outstanding;
    check_fixed("AW", awsize, awburst, awlock, awcache, awprot, awqos);
    if (awid != ID_SPILL) begin
      fail($sformatf("AW with ID %0d, spill writes use ID 3", awid));
    end
    if (awlen > 3) begin
      fail($sformatf("AW length %0d beats, at most 4", awlen + 1));
    end
    if (!in_spill_region(awaddr, int'(awlen) + 1, treelet)) begin
      fail($sformatf("AW address %h (%0d beats) outside the spill region, unaligned or across a 128-byte line", awaddr, awlen + 1));
    end
    outstanding = writes.size() + responses.size() + (b_busy ? 1 : 0);
    if (outstanding >= 4) begin
      fail("a fifth spill burst outstanding, at most four");
    end
    if (requests_forbidden()) begin
      fail("AW while the block is disabled");
    end
    if (spill_only_set && treelet != spill_only_treelet && core_rst_n) begin
      fail($sformatf("spill burst for treelet %0d while only treelet %0d may be spilled: %s", treelet, spill_only_treelet,
                     spill_only_reason));
    end
    if (spill_only_first) begin
      spill_only_set = 0;
      spill_only_first = 0;
    end
    if (spill_stopped && $realtime - spill_stopped_time > 200.0 * noc_period) begin
      fail("spill burst issued after a write error, before the error bit was cleared");
    end
    // A B taken here may be lost in a noc reset before the core sees it, and the burst is then written again to the
    // same slots, so the ring check holds only while no noc reset has come since the last core reset
    if (core_rst_n && noc_reset_count_since_core_reset == 0) begin
      check_ring_room(awaddr, int'(awlen) + 1, treelet);
    end
    burst.address = awaddr;
    burst.length = int'(awlen) + 1;
    burst.beats_done = 0;
    burst.epoch = core_epoch;
    burst.stale = !core_rst_n;
    burst.fail = 0;
    burst.error_resp = RESP_OKAY;
    burst.treelet = treelet;
    burst.zero_seen = 0;
    burst.without_effect = spill_stopped;
    burst.ready_cycle = 0;
    if (inject_write_errors > 0 && !burst.stale) begin
      inject_write_errors--;
      burst.fail = 1;
      error_toggle = !error_toggle;
      burst.error_resp = error_toggle ? RESP_SLVERR : RESP_DECERR;
    end
    for (int beat = 0; beat < int'(burst.length); beat++) begin
      committed.delete(longint'(awaddr + 40'(beat * 32)));
    end
    // Rays still in the ingress path make the count high, so 128 - blocks is a floor on the free blocks. Spilling starts
    // when twice the emptier bank's free blocks fall below SPILL_LOW; the banks are allowed to differ by four blocks.
    if (check_spill_start) begin
      check_spill_start = 0;
      if (128 - int'(rss_tb_scoreboard::blocks_needed()) - 8 >= int'(core_spill_low)) begin
        fail($sformatf("spilling started with at least %0d free blocks, SPILL_LOW is %0d (Interface, Register map)",
                       128 - int'(rss_tb_scoreboard::blocks_needed()), core_spill_low));
      end
    end
    writes_per_treelet[treelet]++;
    writes.push_back(burst);
    if (trace_memory) begin
      note($sformatf("AW %h len %0d treelet %0d%s%s", awaddr, awlen + 1, treelet, burst.fail ? " (will fail)" : "",
                     burst.without_effect ? " (without effect)" : ""));
    end
    aw_handshakes++;
    while (early_beats.size() > 0 && writes.size() > 0) begin
      write_beat_t beat;
      beat = early_beats.pop_front();
      take_beat(beat);
    end
  endfunction

  // A spill burst goes to ring slots that hold no committed ray, and never while a read-back of its treelet is outstanding
  function automatic void check_ring_room(logic [39:0] address, int unsigned beats, logic [7:0] treelet);
    int unsigned held;
    int unsigned reading;
    held = 0;
    foreach (ring_held[key]) begin
      if (ring_treelet(40'(key)) == treelet) begin
        held++;
      end
    end
    for (int beat = 0; beat < int'(beats); beat++) begin
      if (ring_held.exists(longint'(address + 40'(beat * 32)))) begin
        fail($sformatf("spill burst of treelet %0d at ring index %0d (%0d beats) overwrites a committed ray not yet read back, with %0d rays committed in its 2048-ray ring (Specification, Scheduler and prefetch)",
                       treelet, ring_index(address), beats, held));
        break;
      end
    end
    reading = 0;
    foreach (reads[i]) begin
      if (reads[i].id == ID_READ_BACK && reads[i].treelet == treelet && fresh(reads[i].epoch, reads[i].stale)) begin
        reading++;
      end
    end
    if (reading > 0) begin
      fail($sformatf("spill burst of treelet %0d at ring index %0d while %0d of its read-back bursts are outstanding (Interface, Spill and read-back of one treelet)",
                     treelet, ring_index(address), reading));
    end
  endfunction

  function automatic int unsigned ring_index(logic [39:0] address);
    logic [39:0] offset;
    offset = address - core_spill_base;
    return int'(offset[15:5]);
  endfunction

  function automatic logic [7:0] ring_treelet(logic [39:0] address);
    logic [39:0] offset;
    offset = address - core_spill_base;
    return offset[23:16];
  endfunction

  function automatic void take_ar();
    read_burst_t burst;
    logic [39:0] offset;
    logic [7:0] treelet;
    int unsigned same_id;
    check_fixed("AR", arsize, arburst, arlock, arcache, arprot, arqos);
    if (requests_forbidden()) begin
      fail("AR while the block is disabled");
    end
    same_id = 0;
    foreach (reads[i]) begin
      if (reads[i].id == arid) begin
        same_id++;
      end
    end
    burst.serial = read_serial;
    read_serial++;
    burst.id = arid;
    burst.address = araddr;
    burst.length = int'(arlen) + 1;
    burst.beat = 0;
    burst.ready_cycle = noc_cycle + longint'(memory_read_latency);
    burst.epoch = core_epoch;
    burst.stale = !core_rst_n;
    burst.error_beat = -1;
    burst.had_error = 0;
    burst.treelet = 0;
    burst.alone = reads.size() == 0 && memory_r_valid_permille == 1000;
    burst.first_beat = 0.0;
    foreach (reads[i]) begin
      reads[i].alone = 0;
    end
    if (arid == ID_FETCH_A || arid == ID_FETCH_B) begin
      offset = araddr - core_node_base;
      treelet = offset[19:12];
      burst.treelet = treelet;
      if (arlen != 8'd127) begin
        fail($sformatf("node fetch AR length %0d beats, expected 128", arlen + 1));
      end
      if (offset >= 40'h10_0000 || offset[11:0] != 0) begin
        fail($sformatf("node fetch AR address %h is not NODE_BASE + treelet * 4096", araddr));
      end
      if (same_id != 0) begin
        fail($sformatf("second node fetch outstanding on ID %0d", arid));
      end
      buffer_cleared(int'(arid), edge_time + noc_period);
      if (inject_fetch_errors > 0 && !burst.stale) begin
        inject_fetch_errors--;
        burst.error_beat = int'(fetch_error_beat);
      end
      if (fetch_errors_of_treelet > 0 && treelet == fetch_error_treelet && !burst.stale) begin
        fetch_errors_of_treelet--;
        burst.error_beat = int'(random_below(128));
      end
      ar_fetch_handshakes++;
      fetches_per_treelet[treelet]++;
    end else if (arid == ID_READ_BACK) begin
      if (arlen > 3) begin
        fail($sformatf("read-back AR length %0d beats, at most 4", arlen + 1));
      end
      if (!in_spill_region(araddr, int'(arlen) + 1, treelet)) begin
        fail($sformatf("read-back AR address %h (%0d beats) outside the spill region, unaligned or across a 128-byte line",
                       araddr, arlen + 1));
      end
      burst.treelet = treelet;
      if (same_id >= 2) begin
        fail("a third read-back burst outstanding, at most two");
      end
      if (writes_per_treelet[treelet] != 0) begin
        fail($sformatf("read-back of treelet %0d issued while %0d of its spill writes have no response",
                       treelet, writes_per_treelet[treelet]));
      end
      if (!burst.stale) begin
        for (int beat = 0; beat <= int'(arlen); beat++) begin
          if (!committed.exists(longint'(araddr + 40'(beat * 32)))) begin
            fail($sformatf("read-back of address %h, which holds no committed spill data", araddr + 40'(beat * 32)));
            break;
          end
        end
      end
      if (inject_read_back_errors > 0 && !burst.stale) begin
        if (inject_read_back_beat < 0) begin
          inject_read_back_errors--;
          burst.error_beat = int'(random_below(burst.length));
        end else if (inject_read_back_beat < int'(burst.length)) begin
          inject_read_back_errors--;
          burst.error_beat = inject_read_back_beat;
        end
      end
      ar_read_back_handshakes++;
    end else begin
      fail($sformatf("AR with ID %0d, reads use IDs 0 to 2", arid));
    end
    reads.push_back(burst);
    if (trace_memory) begin
      note($sformatf("AR id %0d %h len %0d treelet %0d", arid, araddr, arlen + 1, burst.treelet));
    end
  endfunction

  // One W beat, for the oldest burst still missing beats
  function automatic void take_beat(write_beat_t beat);
    int index;
    logic [39:0] address;
    bit closing;
    index = -1;
    foreach (writes[i]) begin
      if (index < 0 && writes[i].beats_done < writes[i].length) begin
        index = i;
      end
    end
    if (index < 0) begin
      early_beats.push_back(beat);
      if (early_beats.size() > 64) begin
        fail("W beats without an AW");
        early_beats.delete();
      end
      return;
    end
    address = writes[index].address + 40'(writes[index].beats_done * 32);
    if (beat.last != (writes[index].beats_done + 1 == writes[index].length)) begin
      fail($sformatf("WLAST %0d on beat %0d of a %0d-beat burst", beat.last, writes[index].beats_done, writes[index].length));
    end
    closing = !fresh(writes[index].epoch, writes[index].stale) || !core_rst_n;
    if (beat.strobe == 32'hFFFF_FFFF) begin
      if (writes[index].zero_seen) begin
        fail("W beat with a full strobe after a zero-strobe beat in one burst");
      end
      if (!closing) begin
        if (!is_ray(beat.data)) begin
          fail($sformatf("spill W beat at %h is not a ray that entered", address));
        end else if (beat.data[39:32] != writes[index].treelet) begin
          fail($sformatf("ray %0d of treelet %0d spilled into the region of treelet %0d", beat.data[31:0], beat.data[39:32],
                         writes[index].treelet));
        end else if (!rss_tb_scoreboard::is_inside(beat.data[31:0])) begin
          fail($sformatf("ray %0d spilled but it is not inside the block", beat.data[31:0]));
        end
      end
      memory[longint'(address)] = writes[index].fail ? poison_pattern(address) : beat.data;
    end else if (beat.strobe == 32'd0) begin
      if (!closing) begin
        fail("W beat with a zero strobe outside a core reset");
      end
      if (beat.data != 256'd0) begin
        fail("closing W beat with a zero strobe carries nonzero data");
      end
      writes[index].zero_seen = 1;
    end else begin
      fail($sformatf("WSTRB %h, expected all ones", beat.strobe));
    end
    writes[index].beats_done++;
    if (writes[index].beats_done == writes[index].length) begin
      write_burst_t burst;
      burst = writes[index];
      burst.ready_cycle = noc_cycle + longint'(memory_write_latency);
      writes.delete(index);
      responses.push_back(burst);
    end
  endfunction

  // Read data: the oldest burst of each ID may go; interleave between IDs
  function automatic int choose_read();
    int candidates[$];
    bit seen_id[16];
    int previous;
    foreach (seen_id[i]) begin
      seen_id[i] = 0;
    end
    previous = -1;
    foreach (reads[i]) begin
      if (!seen_id[reads[i].id]) begin
        seen_id[reads[i].id] = 1;
        if (reads[i].ready_cycle <= noc_cycle && !fetch_held(reads[i])) begin
          candidates.push_back(i);
          if (reads[i].serial == last_r_serial) begin
            previous = i;
          end
        end
      end
    end
    if (candidates.size() == 0) begin
      return -1;
    end
    if (memory_round_robin) begin
      for (int step = 1; step <= 16; step++) begin
        foreach (candidates[i]) begin
          if (int'(reads[candidates[i]].id) == (int'(last_r_id) + step) % 16) begin
            return candidates[i];
          end
        end
      end
    end
    if (previous >= 0 && !chance(memory_switch_permille)) begin
      return previous;
    end
    return candidates[random_below(candidates.size())];
  endfunction

  function automatic bit fetch_held(read_burst_t burst);
    return memory_fetch_hold && burst.id != ID_READ_BACK && burst.treelet == memory_fetch_hold_treelet;
  endfunction

  function automatic int find_read(int unsigned serial);
    foreach (reads[i]) begin
      if (reads[i].serial == serial) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic void drive_beat(int index);
    logic [39:0] address;
    address = reads[index].address + 40'(reads[index].beat * 32);
    rid = reads[index].id;
    rlast = (reads[index].beat + 1 == reads[index].length);
    if (reads[index].id == ID_READ_BACK) begin
      rdata = memory_read(address);
    end else begin
      rdata = memory_pattern(address);
    end
    if (int'(reads[index].beat) == reads[index].error_beat
        || (reads[index].id != ID_READ_BACK && fetch_error_beat_permille > 0 && chance(fetch_error_beat_permille))) begin
      error_toggle = !error_toggle;
      rresp = error_toggle ? RESP_SLVERR : RESP_DECERR;
    end else begin
      rresp = okay_response();
    end
    rvalid = 1;
    r_busy = 1;
    r_serial = reads[index].serial;
    last_r_serial = r_serial;
    last_r_id = reads[index].id;
  endfunction

  // The beat on R was taken at this edge
  function automatic void beat_taken();
    int index;
    bit is_fresh;
    logic [39:0] address;
    index = find_read(r_serial);
    r_busy = 0;
    if (index < 0) begin
      return;
    end
    is_fresh = fresh(reads[index].epoch, reads[index].stale);
    address = reads[index].address + 40'(reads[index].beat * 32);
    if (trace_memory && (rresp[1] || (rlast && reads[index].id != ID_READ_BACK))) begin
      note($sformatf("R id %0d %h resp %0d last %0d", reads[index].id, address, rresp, rlast));
    end
    if (reads[index].id == ID_READ_BACK) begin
      read_back_beats++;
      read_back_beats_per_treelet[reads[index].treelet]++;
      if (is_fresh) begin
        ring_held.delete(longint'(address));
        if (!rresp[1]) begin
          expect_rays_read_back++;
        end else begin
          expect_rays_lost++;
          expect_error_read_back = 1;
          rss_tb_scoreboard::read_back_error(memory_read(address));
        end
      end
    end else begin
      r_fetch_beats++;
      if (rresp[1]) begin
        reads[index].had_error = 1;
      end
      if (reads[index].beat == 0) begin
        reads[index].first_beat = edge_time + noc_period;
      end

      // A fetch offered at every noc edge with no other read outstanding ends within 136 core cycles
      if (rlast && reads[index].alone && is_fresh && memory_r_valid_permille == 1000
          && edge_time + noc_period - reads[index].first_beat > 136.0 * core_period + 0.01) begin
        fail($sformatf("node fetch took %0.1f core cycles from its first to its last beat, at most 136 (Interface, Read channel)",
                       (edge_time + noc_period - reads[index].first_beat) / core_period));
      end
      if (rlast) begin
        fetch_last_beats++;
        if (is_fresh) begin
          if (reads[index].had_error) begin
            expect_fetch_errors++;
            expect_error_fetch = 1;
          end else begin
            expect_node_fetches++;
            buffer_loaded(int'(reads[index].id), reads[index].treelet, edge_time + noc_period);
          end
        end
      end
    end
    reads[index].beat++;
    if (reads[index].beat == reads[index].length) begin
      reads.delete(index);
    end
  endfunction

  function automatic void response_taken();
    if (trace_memory) begin
      note($sformatf("B %h len %0d resp %0d%s", b_burst.address, b_burst.length, bresp, b_burst.without_effect ? " (without effect)" : ""));
    end
    b_busy = 0;
    writes_per_treelet[b_burst.treelet]--;
    if (!fresh(b_burst.epoch, b_burst.stale)) begin
      return;
    end
    if (b_burst.without_effect) begin
      poison_burst(b_burst);
    end else if (b_burst.fail) begin
      expect_write_errors++;
      expect_error_write = 1;
      spill_stopped = 1;
      spill_stopped_time = $realtime;
      poison_burst(b_burst);
      foreach (writes[i]) begin
        writes[i].without_effect = 1;
      end
      foreach (responses[i]) begin
        responses[i].without_effect = 1;
      end
    end else begin
      expect_rays_spilled += longint'(b_burst.length);
      spilled_per_treelet[b_burst.treelet] += longint'(b_burst.length);
      for (int beat = 0; beat < int'(b_burst.length); beat++) begin
        committed[longint'(b_burst.address + 40'(beat * 32))] = 1;
        ring_held[longint'(b_burst.address + 40'(beat * 32))] = 1;
      end
    end
  endfunction

  // Stability of an unaccepted valid, and of its payload
  function automatic void check_held(string channel, logic was_valid, logic was_ready, logic [288:0] was, logic valid,
                                     logic [288:0] now);
    if (was_valid && !was_ready) begin
      if (!valid) begin
        fail($sformatf("%s valid fell before its handshake (interface AXI4 master)", channel));
      end else if (was != now) begin
        fail($sformatf("%s payload changed while valid waited for ready", channel));
      end
    end
  endfunction

  always @(posedge noc_clk) begin
    reset_at_edge = !noc_rst_n;
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
    edge_time = $realtime;
    #(noc_step);
    step();
  end

  task automatic step();
    logic [71:0] aw_now;
    logic [71:0] ar_now;
    logic [288:0] w_now;

    if (seen_epoch != core_epoch) begin
      seen_epoch = core_epoch;
      committed.delete();
      ring_held.delete();
    end

    memory_outstanding = 0;

    // Fabric port reset with noc_rst_n
    if (reset_at_edge) begin
      if (awvalid || wvalid || arvalid || rready || bready) begin
        fail($sformatf("m_axi outputs during noc reset: awvalid %0d wvalid %0d arvalid %0d rready %0d bready %0d",
                       awvalid, wvalid, arvalid, rready, bready));
      end
      if (!was_in_reset) begin
        drop_all();
      end
      was_in_reset = 1;
      awready = 0;
      wready = 0;
      arready = 0;
      rvalid = 0;
      bvalid = 0;
      previous_awvalid = 0;
      previous_arvalid = 0;
      previous_wvalid = 0;
      return;
    end
    if (!noc_rst_n) begin
      drop_all();
      was_in_reset = 1;
      awready = 0;
      wready = 0;
      arready = 0;
      rvalid = 0;
      bvalid = 0;
      previous_awvalid = 0;
      previous_arvalid = 0;
      previous_wvalid = 0;
      return;
    end
    was_in_reset = 0;

    aw_now = {awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos};
    ar_now = {arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos};
    w_now = {wdata, wstrb, wlast};
    check_held("AW", previous_awvalid, previous_awready, {217'd0, previous_aw}, awvalid, {217'd0, aw_now});
    check_held("AR", previous_arvalid, previous_arready, {217'd0, previous_ar}, arvalid, {217'd0, ar_now});
    check_held("W", previous_wvalid, previous_wready, previous_w, wvalid, w_now);

    // A request pushed before a core reset may first appear up to noc edge 9 after core_rst_n falls, never later
    if (core_reset_edges > 9 && awvalid && !previous_awvalid) begin
      fail($sformatf("new AW at noc edge %0d after core_rst_n fell (Interface, Resets)", core_reset_edges));
    end
    if (core_reset_edges > 9 && arvalid && !previous_arvalid) begin
      fail($sformatf("new AR at noc edge %0d after core_rst_n fell (Interface, Resets)", core_reset_edges));
    end

    // A burst's first W beat comes no earlier than its AW
    if (wvalid && !awvalid) begin
      bit open;
      open = 0;
      foreach (writes[i]) begin
        if (writes[i].beats_done < writes[i].length) begin
          open = 1;
        end
      end
      if (!open) begin
        fail("W beat presented before the cycle in which its AW is presented (Interface, Write channel)");
      end
    end

    // Responses are always taken; read data waits only for a full read data FIFO
    if (!bready && (writes.size() > 0 || responses.size() > 0 || b_busy)) begin
      fail("m_axi_bready 0 with a spill burst outstanding (Interface, Write channel)");
    end
    // The read data FIFO holds eight beats, so a full FIFO needs eight beats taken not long ago
    if (!rready && reads.size() > 0 && recent_beats() < 8) begin
      fail($sformatf("m_axi_rready 0 with reads outstanding and only %0d beats taken in 128 noc cycles (Interface, Read channel)",
                     recent_beats()));
    end

    // Ready outputs for this cycle; handshakes happen at the next edge
    awready = chance(memory_aw_ready_permille);
    wready = chance(memory_w_ready_permille);
    arready = memory_ar_hold ? 1'b0 : chance(memory_ar_ready_permille);

    if (awvalid && awready) begin
      take_aw();
    end
    if (wvalid && wready) begin
      write_beat_t beat;
      beat.data = wdata;
      beat.strobe = wstrb;
      beat.last = wlast;
      take_beat(beat);
    end
    if (arvalid && arready) begin
      take_ar();
    end

    // Read data. A read outstanding while beats are held back at random is not offered at every edge.
    if (memory_r_valid_permille != 1000) begin
      foreach (reads[i]) begin
        reads[i].alone = 0;
      end
    end
    if (!r_busy) begin
      int index;
      rvalid = 0;
      index = choose_read();
      if (index >= 0 && chance(memory_r_valid_permille)) begin
        drive_beat(index);
      end
    end
    beat_history[int'(noc_cycle % 128)] = rvalid && rready;
    if (rvalid && rready) begin
      beat_taken();
    end

    // Write responses, in order
    if (!b_busy) begin
      bvalid = 0;
      if (responses.size() > 0 && responses[0].ready_cycle <= noc_cycle && chance(memory_b_valid_permille)) begin
        b_burst = responses.pop_front();
        b_busy = 1;
        bid = ID_SPILL;
        bresp = b_burst.fail ? b_burst.error_resp : okay_response();
        bvalid = 1;
      end
    end
    if (bvalid && bready) begin
      response_taken();
    end

    memory_outstanding = reads.size() + writes.size() + responses.size() + early_beats.size() + (b_busy ? 1 : 0);
    memory_handshakes += longint'(awvalid && awready) + longint'(wvalid && wready) + longint'(arvalid && arready)
                         + longint'(rvalid && rready) + longint'(bvalid && bready);

    previous_awvalid = awvalid;
    previous_awready = awready;
    previous_aw = aw_now;
    previous_arvalid = arvalid;
    previous_arready = arready;
    previous_ar = ar_now;
    previous_wvalid = wvalid;
    previous_wready = wready;
    previous_w = w_now;
  endtask

endmodule
