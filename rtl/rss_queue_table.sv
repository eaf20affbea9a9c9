// Queue table: one entry per resident treelet queue.
// An entry holds the treelet, the head and tail block of its list, the fill of
// the tail block, the resident and spilled ray counts and an age. Every unit
// that changes a queue does so through one of the event ports below; events on
// one entry in one cycle are merged here. An entry is freed only when no ray in
// ingress holds its treelet, which is checked in the cycle of the free.

module rss_queue_table #(
  parameter int QUEUES = 64,
  parameter int INDEX_WIDTH = $clog2(QUEUES),
  parameter int HOLD_PORTS = 5
) (
  input  logic clock,
  input  logic reset,

  // claim of a free entry by ingress
  input  logic claim_valid,
  input  logic [INDEX_WIDTH-1:0] claim_entry,
  input  logic [7:0] claim_treelet,
  input  logic claim_loading,

  // readmission and spilled-count load by the spill engine
  input  logic readmit_valid,
  input  logic [QUEUES-1:0] readmit_select,
  input  logic [7:0] readmit_treelet,
  input  logic load_valid,
  input  logic [INDEX_WIDTH-1:0] load_entry,
  input  logic [11:0] load_spilled,

  // ingress append
  input  logic append_valid,
  input  logic [INDEX_WIDTH-1:0] append_entry,
  input  logic [QUEUES-1:0] append_select,
  input  logic append_new_block,
  input  logic [6:0] append_block,

  // read-back lane
  input  logic readback_consume_valid,
  input  logic [INDEX_WIDTH-1:0] readback_consume_entry,
  input  logic readback_consume_written,
  input  logic readback_link_valid,
  input  logic [INDEX_WIDTH-1:0] readback_link_entry,
  input  logic [6:0] readback_link_block,
  input  logic [2:0] readback_link_fill,

  // egress on the current entry
  input  logic egress_read_valid,
  input  logic egress_release_valid,
  input  logic egress_release_empties,
  input  logic [INDEX_WIDTH-1:0] egress_release_entry,
  input  logic [6:0] egress_new_head,

  // spill engine
  input  logic spill_claim_valid,
  input  logic [INDEX_WIDTH-1:0] spill_claim_entry,
  input  logic take_valid,
  input  logic [QUEUES-1:0] take_select,
  input  logic take_empties,
  input  logic [6:0] take_new_head,
  input  logic take_count_valid,
  input  logic [2:0] take_count,
  input  logic return_valid,
  input  logic [QUEUES-1:0] return_select,
  input  logic [6:0] return_block,
  input  logic [2:0] return_count,
  input  logic commit_valid,
  input  logic [INDEX_WIDTH-1:0] commit_entry,
  input  logic [2:0] commit_beats,
  input  logic spill_end_valid,
  input  logic [INDEX_WIDTH-1:0] spill_end_entry,
  input  logic [QUEUES-1:0] spill_end_select,
  input  logic [7:0] spill_end_treelet,
  input  logic spill_end_try_free,

  // streams
  input  logic current_valid,
  input  logic [INDEX_WIDTH-1:0] current_entry,
  input  logic next_valid,
  input  logic [INDEX_WIDTH-1:0] next_entry,
  input  logic next_choose_valid,
  input  logic [INDEX_WIDTH-1:0] next_choose_entry,
  input  logic age_clear_valid,
  input  logic [INDEX_WIDTH-1:0] age_clear_entry,
  input  logic readback_busy,
  input  logic [INDEX_WIDTH-1:0] readback_entry,

  // a ray waits for an entry
  input  logic entry_wait,

  // treelets held by ingress stages
  input  logic [HOLD_PORTS-1:0] hold_valid,
  input  logic [HOLD_PORTS-1:0][7:0] hold_treelet,

  // entry state
  output logic [QUEUES-1:0][1:0] entry_state,
  output logic [QUEUES-1:0][7:0] entry_treelet,
  output logic [QUEUES-1:0] entry_has_blocks,
  output logic [QUEUES-1:0][6:0] entry_head,
  output logic [QUEUES-1:0][6:0] entry_tail,
  output logic [QUEUES-1:0][2:0] entry_tail_fill,
  output logic [QUEUES-1:0][9:0] entry_resident,
  output logic [QUEUES-1:0][11:0] entry_spilled,
  output logic [QUEUES-1:0][7:0] entry_age,

  // free entries for claims (low end) and readmission (high end)
  output logic free_low_valid,
  output logic [INDEX_WIDTH-1:0] free_low_entry,
  output logic free_high_valid,
  output logic [INDEX_WIDTH-1:0] free_high_entry,

  // results of frees
  output logic map_set_valid,
  output logic [7:0] map_set_treelet,
  output logic release_valid,
  output logic [6:0] release_block
);

  localparam logic [1:0] STATE_FREE = 2'd0;
  localparam logic [1:0] STATE_ACTIVE = 2'd1;
  localparam logic [1:0] STATE_SPILLING = 2'd2;
  localparam logic [1:0] STATE_LOADING = 2'd3;

  logic [7:0] age_prescaler;
  logic append_delayed_valid;
  logic [INDEX_WIDTH-1:0] append_delayed_entry;
  logic read_delayed_valid;
  logic [INDEX_WIDTH-1:0] read_delayed_entry;
  logic [INDEX_WIDTH-1:0] age_entry;
  logic age_write;
  logic [7:0] age_value;
  logic [QUEUES-1:0] freeable;
  logic [QUEUES-1:0] freeable_q;
  logic drain_candidate_valid;
  logic [INDEX_WIDTH-1:0] drain_candidate;
  logic drain_free;
  logic evict_wanted;
  logic drain_spilled;
  logic drain_keep;
  logic drain_held;
  logic spill_end_held;
  logic spill_end_free;
  logic spill_end_has_blocks;
  logic spill_end_resident;
  logic free_low_found;
  logic free_high_found;
  logic [INDEX_WIDTH-1:0] free_low_index;
  logic [INDEX_WIDTH-1:0] free_high_index;
  logic free_low_q_valid;
  logic free_high_q_valid;

  // age prescaler
  always_ff @(posedge clock) begin
    if (reset) begin
      age_prescaler <= '0;
    end else begin
      age_prescaler <= age_prescaler + 8'd1;
    end
  end

  // Ageing visits one entry a cycle: entry e ages when the prescaler equals
  // e, which is once every 256 cycles, so one incrementer serves the table.
  assign age_entry = INDEX_WIDTH'(age_prescaler);
  assign age_write = {1'b0, age_prescaler} < 9'(QUEUES)
                     && !(current_valid && current_entry == age_entry)
                     && entry_state[age_entry] != STATE_FREE
                     && entry_age[age_entry] != 8'hff
                     && (entry_resident[age_entry] != '0 || entry_spilled[age_entry] != '0);
  assign age_value = entry_age[age_entry] + 8'd1;

  // held-by-ingress checks for the two kinds of free
  always_comb begin
    drain_held = 1'b0;
    spill_end_held = 1'b0;
    for (int port = 0; port < HOLD_PORTS; port++) begin
      if (hold_valid[port] && hold_treelet[port] == entry_treelet[drain_candidate]) begin
        drain_held = 1'b1;
      end
      if (hold_valid[port] && hold_treelet[port] == spill_end_treelet) begin
        spill_end_held = 1'b1;
      end
    end
  end

  // delayed count events
  always_ff @(posedge clock) begin
    if (reset) begin
      append_delayed_valid <= 1'b0;
      read_delayed_valid <= 1'b0;
    end else begin
      append_delayed_valid <= append_valid;
      read_delayed_valid <= egress_read_valid && current_valid;
    end
  end

  always_ff @(posedge clock) begin
    append_delayed_entry <= append_entry;
    read_delayed_entry <= current_entry;
  end

  // Drained entry without resident rays, checked again in the cycle of the
  // free, and kept when the stream choice of that cycle makes it next; an
  // append of the last cycle is not yet in the count. With no
  // spilled ray the entry is freed and its tail released. With spilled rays
  // it gives up its empty tail and stays, or goes back to the spilled map
  // when it has no block and a ray waits for an entry.
  // Eviction keeps one entry free ahead of the next new treelet.
  assign evict_wanted = entry_wait || !free_low_q_valid;
  assign drain_spilled = entry_spilled[drain_candidate] != '0;
  assign drain_keep = drain_spilled && entry_has_blocks[drain_candidate];
  assign drain_free = drain_candidate_valid
                      && !(append_delayed_valid && append_delayed_entry == drain_candidate)
                      && entry_state[drain_candidate] == STATE_ACTIVE
                      && entry_resident[drain_candidate] == '0
                      && (!drain_spilled || entry_has_blocks[drain_candidate] || (evict_wanted && !spill_end_free))
                      && !(current_valid && current_entry == drain_candidate)
                      && !(next_valid && next_entry == drain_candidate)
                      && !(next_choose_valid && next_choose_entry == drain_candidate)
                      && !(readback_busy && readback_entry == drain_candidate)
                      && !drain_held;

  // ending victim through its one-hot select
  always_comb begin
    spill_end_has_blocks = 1'b0;
    spill_end_resident = 1'b0;
    for (int entry = 0; entry < QUEUES; entry++) begin
      if (spill_end_select[entry]) begin
        spill_end_has_blocks = spill_end_has_blocks | entry_has_blocks[entry];
        spill_end_resident = spill_end_resident | (entry_resident[entry] != '0);
      end
    end
  end

  assign spill_end_free = spill_end_valid
                          && spill_end_try_free
                          && !(append_delayed_valid && append_delayed_entry == spill_end_entry)
                          && !spill_end_has_blocks
                          && !spill_end_resident
                          && !spill_end_held;

  always_ff @(posedge clock) begin
    if (reset) begin
      release_valid <= 1'b0;
      release_block <= '0;
    end else begin
      release_valid <= drain_free && entry_has_blocks[drain_candidate];
      release_block <= entry_tail[drain_candidate];
    end
  end

  // The map bit must be set at the edge that frees the entry, so that a ray
  // looked up in the next cycle finds its treelet in one place or the other.
  assign map_set_valid = spill_end_free || (drain_free && drain_spilled && !drain_keep);
  assign map_set_treelet = spill_end_free ? spill_end_treelet : entry_treelet[drain_candidate];

  // entries
  for (genvar entry = 0; entry < QUEUES; entry++) begin : g_entry

    logic is_current;
    logic is_next;
    logic claim_hit;
    logic readmit_hit;
    logic load_hit;
    logic append_hit;
    logic consume_hit;
    logic link_hit;
    logic egress_hit;
    logic take_hit;
    logic take_count_hit;
    logic return_hit;
    logic commit_hit;
    logic spill_claim_hit;
    logic spill_end_hit;
    logic drain_hit;
    logic list_emptied;
    logic list_opened;
    logic [4:0] resident_delta;
    logic [11:0] spilled_delta;

    assign is_current = current_valid && current_entry == INDEX_WIDTH'(entry);
    assign is_next = next_valid && next_entry == INDEX_WIDTH'(entry);
    assign claim_hit = claim_valid && claim_entry == INDEX_WIDTH'(entry);
    assign readmit_hit = readmit_valid && readmit_select[entry];
    assign load_hit = load_valid && load_entry == INDEX_WIDTH'(entry);
    assign append_hit = append_select[entry];
    assign consume_hit = readback_consume_valid && readback_consume_entry == INDEX_WIDTH'(entry);
    assign link_hit = readback_link_valid && readback_link_entry == INDEX_WIDTH'(entry);
    assign egress_hit = egress_release_valid && egress_release_entry == INDEX_WIDTH'(entry);
    assign take_hit = take_valid && take_select[entry];
    assign take_count_hit = take_count_valid && take_select[entry];
    assign return_hit = return_valid && return_select[entry];
    assign commit_hit = commit_valid && commit_entry == INDEX_WIDTH'(entry);
    assign spill_claim_hit = spill_claim_valid && spill_claim_entry == INDEX_WIDTH'(entry);
    assign spill_end_hit = spill_end_valid && spill_end_select[entry];
    assign drain_hit = drain_free && drain_candidate == INDEX_WIDTH'(entry);

    // One adder per count. Appends, egress reads and spill takes are decided
    // late in the cycle, so they are counted one cycle later from registered
    // events.
    always_comb begin
      resident_delta = '0;
      if (append_delayed_valid && append_delayed_entry == INDEX_WIDTH'(entry)) begin
        resident_delta = resident_delta + 5'd1;
      end
      if (read_delayed_valid && read_delayed_entry == INDEX_WIDTH'(entry)) begin
        resident_delta = resident_delta - 5'd1;
      end
      if (consume_hit && readback_consume_written) begin
        resident_delta = resident_delta + 5'd1;
      end
      if (take_count_hit) begin
        resident_delta = resident_delta - 5'(take_count);
      end
      if (return_hit) begin
        resident_delta = resident_delta + 5'(return_count);
      end
      spilled_delta = '0;
      if (commit_hit) begin
        spilled_delta = 12'(commit_beats);
      end else if (consume_hit) begin
        spilled_delta = 12'hfff;
      end
    end

    // state and treelet
    always_ff @(posedge clock) begin
      if (claim_hit) begin
        entry_treelet[entry] <= claim_treelet;
      end else if (readmit_hit) begin
        entry_treelet[entry] <= readmit_treelet;
      end
    end

    always_ff @(posedge clock) begin
      if (reset) begin
        entry_state[entry] <= STATE_FREE;
      end else begin
        if (claim_hit) begin
          entry_state[entry] <= claim_loading ? STATE_LOADING : STATE_ACTIVE;
        end else if (readmit_hit) begin
          entry_state[entry] <= STATE_LOADING;
        end else if (load_hit) begin
          entry_state[entry] <= STATE_ACTIVE;
        end else if (spill_claim_hit) begin
          entry_state[entry] <= STATE_SPILLING;
        end else if (spill_end_hit) begin
          entry_state[entry] <= spill_end_free ? STATE_FREE : STATE_ACTIVE;
        end else if (drain_hit && !drain_keep) begin
          entry_state[entry] <= STATE_FREE;
        end
      end
    end

    // block list
    assign list_emptied = (egress_hit && egress_release_empties) || (take_hit && take_empties);
    assign list_opened = (append_hit && append_new_block) || link_hit;

    always_ff @(posedge clock) begin
      if (reset) begin
        entry_has_blocks[entry] <= 1'b0;
      end else if (claim_hit || readmit_hit || drain_hit) begin
        entry_has_blocks[entry] <= 1'b0;
      end else if (list_emptied) begin
        if (!list_opened) begin
          entry_has_blocks[entry] <= 1'b0;
        end
      end else if (!entry_has_blocks[entry]) begin
        if (list_opened || return_hit) begin
          entry_has_blocks[entry] <= 1'b1;
        end
      end
    end

    // Head and tail have no reset, and a claim or free leaves them as they
    // are, to keep those late decisions off the pointer enables. They are
    // read only while the entry holds blocks.
    always_ff @(posedge clock) begin

      // head side: egress release, spill take, spill return
      if (egress_hit && !egress_release_empties) begin
        entry_head[entry] <= egress_new_head;
      end
      if (take_hit && !take_empties) begin
        entry_head[entry] <= take_new_head;
      end
      if (return_hit && entry_has_blocks[entry]) begin
        entry_head[entry] <= return_block;
      end

      // tail side: append and read-back link
      if (append_hit && append_new_block) begin
        entry_tail[entry] <= append_block;
      end else if (link_hit && !append_hit) begin
        entry_tail[entry] <= readback_link_block;
      end

      // list empty before, or emptied in this cycle
      if (list_emptied || !entry_has_blocks[entry]) begin
        if (append_hit && append_new_block) begin
          entry_head[entry] <= append_block;
        end else if (link_hit) begin
          entry_head[entry] <= readback_link_block;
        end else if (return_hit && !list_emptied) begin
          entry_head[entry] <= return_block;
          entry_tail[entry] <= return_block;
        end
      end
    end

    // The tail fill is cleared by a claim or free, since egress reads it
    // when its stream starts.
    always_ff @(posedge clock) begin
      if (claim_hit || readmit_hit || drain_hit) begin
        entry_tail_fill[entry] <= '0;
      end else if (return_hit && !entry_has_blocks[entry] && !list_emptied && !list_opened) begin
        entry_tail_fill[entry] <= 3'd4;
      end else if (append_hit && append_new_block) begin
        entry_tail_fill[entry] <= 3'd1;
      end else if (append_hit) begin
        entry_tail_fill[entry] <= entry_tail_fill[entry] + 3'd1;
      end else if (link_hit) begin
        entry_tail_fill[entry] <= readback_link_fill;
      end
    end

    // counts and age
    always_ff @(posedge clock) begin
      if (reset) begin
        entry_resident[entry] <= '0;
        entry_spilled[entry] <= '0;
        entry_age[entry] <= '0;
      end else begin
        if (claim_hit || readmit_hit) begin
          entry_resident[entry] <= '0;
          entry_spilled[entry] <= '0;
        end else begin
          entry_resident[entry] <= entry_resident[entry] + {{5{resident_delta[4]}}, resident_delta};
          if (load_hit) begin
            entry_spilled[entry] <= load_spilled;
          end else begin
            entry_spilled[entry] <= entry_spilled[entry] + spilled_delta;
          end
        end
        if (claim_hit || readmit_hit || (age_clear_valid && age_clear_entry == INDEX_WIDTH'(entry))) begin
          entry_age[entry] <= '0;
        end else if (age_write && age_entry == INDEX_WIDTH'(entry)) begin
          entry_age[entry] <= age_value;
        end
      end
    end

    assign freeable[entry] = entry_state[entry] == STATE_ACTIVE
                             && entry_resident[entry] == '0
                             && (entry_spilled[entry] == '0 || entry_has_blocks[entry] || evict_wanted)
                             && !is_current
                             && !is_next;

  end

  // drain candidate, two stages
  always_ff @(posedge clock) begin
    if (reset) begin
      freeable_q <= '0;
      drain_candidate_valid <= 1'b0;
      drain_candidate <= '0;
    end else begin
      freeable_q <= freeable;
      drain_candidate_valid <= 1'b0;
      for (int entry = QUEUES - 1; entry >= 0; entry--) begin
        if (freeable_q[entry]) begin
          drain_candidate_valid <= 1'b1;
          drain_candidate <= INDEX_WIDTH'(entry);
        end
      end
    end
  end

  // free-entry candidates from both ends
  always_comb begin
    free_low_found = 1'b0;
    free_low_index = '0;
    free_high_found = 1'b0;
    free_high_index = '0;
    for (int entry = QUEUES - 1; entry >= 0; entry--) begin
      if (entry_state[entry] == STATE_FREE) begin
        free_low_found = 1'b1;
        free_low_index = INDEX_WIDTH'(entry);
      end
    end
    for (int entry = 0; entry < QUEUES; entry++) begin
      if (entry_state[entry] == STATE_FREE) begin
        free_high_found = 1'b1;
        free_high_index = INDEX_WIDTH'(entry);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      free_low_q_valid <= 1'b0;
      free_low_entry <= '0;
      free_high_q_valid <= 1'b0;
      free_high_entry <= '0;
    end else begin
      free_low_q_valid <= free_low_found;
      free_low_entry <= free_low_index;
      free_high_q_valid <= free_high_found && free_high_index != free_low_index;
      free_high_entry <= free_high_index;
    end
  end

  // a candidate taken last cycle is no longer free
  assign free_low_valid = free_low_q_valid && entry_state[free_low_entry] == STATE_FREE;
  assign free_high_valid = free_high_q_valid && entry_state[free_high_entry] == STATE_FREE;

  // assertions
  always_ff @(posedge clock) begin
    if (!reset) begin
      if (claim_valid) begin
        assert (entry_state[claim_entry] == STATE_FREE)
          else $error("claim of an entry that is not free");
        for (int entry = 0; entry < QUEUES; entry++) begin
          assert (entry_state[entry] == STATE_FREE || entry_treelet[entry] != claim_treelet)
            else $error("treelet %0d claimed while already in entry %0d", claim_treelet, entry);
        end
      end
      if (readmit_valid) begin
        for (int entry = 0; entry < QUEUES; entry++) begin
          assert (entry_state[entry] == STATE_FREE || entry_treelet[entry] != readmit_treelet)
            else $error("treelet %0d readmitted while already in entry %0d", readmit_treelet, entry);
        end
      end
      // A take's count arrives one cycle late. The entry stays SPILLING and
      // is not ended in that cycle, so no free reads the stale count.
      if (take_count_valid) begin
        for (int entry = 0; entry < QUEUES; entry++) begin
          if (take_select[entry]) begin
            assert (entry_state[entry] == STATE_SPILLING && !(spill_end_valid && spill_end_select[entry]))
              else $error("take count of entry %0d applied outside SPILLING or at its end", entry);
          end
        end
      end
      if (drain_free) begin
        assert (!entry_has_blocks[drain_candidate] || entry_head[drain_candidate] == entry_tail[drain_candidate])
          else $error("drained entry holds more than one block");
      end
      for (int entry = 0; entry < QUEUES; entry++) begin
        assert (append_select[entry] == (append_valid && append_entry == INDEX_WIDTH'(entry)))
          else $error("append select differs from the append entry");
      end
    end
  end

endmodule
