// Ray ingress and the pool append path.
// A ray passes an input skid buffer, then a lookup stage that compares its
// treelet with every queue entry and claims a free entry on a miss, then a
// window of four rays. Each cycle one window ray is written into its queue's
// tail block, in any bank that the pool arbiter leaves free, so that ingress
// and egress rarely want the same bank. Read-back beats use a lane of their own
// with priority over the window: each burst takes a whole block from
// read-back's ready registers when it is issued, beat k goes to slot k, and
// after the last beat the block is linked at the queue's tail and closed, or
// released if no beat brought a ray.

module rss_ingress #(
  parameter int QUEUES = 64,
  parameter int INDEX_WIDTH = $clog2(QUEUES)
) (
  input  logic clock,
  input  logic reset,
  input  logic accept_enable,

  // ray input port
  input  logic ray_in_valid,
  output logic ray_in_ready,
  input  logic [7:0] ray_in_treelet,
  input  logic [255:0] ray_in_data,
  output logic ray_accepted,
  output logic starved,
  output logic entry_wait,

  // current stream, for egress to yield its tail block
  input  logic [INDEX_WIDTH-1:0] current_entry,
  output logic window_current,

  // queue table
  input  logic [QUEUES-1:0][1:0] entry_state,
  input  logic [QUEUES-1:0][7:0] entry_treelet,
  input  logic [QUEUES-1:0] entry_has_blocks,
  input  logic [QUEUES-1:0][6:0] entry_tail,
  input  logic [QUEUES-1:0][2:0] entry_tail_fill,
  input  logic free_low_valid,
  input  logic [INDEX_WIDTH-1:0] free_low_entry,
  output logic claim_valid,
  output logic [INDEX_WIDTH-1:0] claim_entry,
  output logic [7:0] claim_treelet,
  output logic claim_loading,
  output logic append_valid,
  output logic [INDEX_WIDTH-1:0] append_entry,
  output logic [QUEUES-1:0] append_select,
  output logic append_current,
  output logic append_new_block,
  output logic [6:0] append_block,
  output logic [4:0] hold_valid,
  output logic [4:0][7:0] hold_treelet,

  // spilled map
  input  logic [255:0] spilled_map,
  output logic map_clear_valid,
  output logic [7:0] map_clear_treelet,

  // spill engine holds an entry's head in the next cycle
  input  logic spill_block_valid,
  input  logic [INDEX_WIDTH-1:0] spill_block_entry,

  // allocator
  input  logic [1:0] ingress_ready_valid,
  input  logic [1:0][6:0] ingress_ready_block,
  output logic [1:0] ingress_take,
  input  logic [1:0] readback_ready_valid,
  input  logic [1:0][6:0] readback_ready_block,
  output logic [1:0] readback_take,
  output logic link_write_valid,
  output logic [6:0] link_write_block,
  output logic [6:0] link_write_value,
  output logic readback_link_write_valid,
  output logic [6:0] readback_link_write_block,
  output logic [6:0] readback_link_write_value,
  output logic slot_set_valid,
  output logic [6:0] slot_set_block,
  output logic [1:0] slot_set_slot,

  // read-back beats and lane
  input  logic link_up,
  input  logic readback_claim,
  output logic readback_lane_room,
  input  logic readback_beat_valid,
  input  logic readback_beat_last,
  input  logic [255:0] readback_beat_data,
  input  logic [1:0] readback_beat_response,
  input  logic [INDEX_WIDTH-1:0] readback_entry,
  output logic readback_release_valid,
  output logic [6:0] readback_release_block,
  output logic readback_consume_valid,
  output logic [INDEX_WIDTH-1:0] readback_consume_entry,
  output logic readback_consume_written,
  output logic readback_link_valid,
  output logic [INDEX_WIDTH-1:0] readback_link_entry,
  output logic [6:0] readback_link_block,
  output logic [2:0] readback_link_fill,
  output logic readback_block_valid,

  // pool arbitration
  output logic lane_busy,
  output logic lane_write_valid,
  output logic lane_write_bank,
  output logic [3:0][1:0] window_banks,
  input  logic window_grant_valid,
  input  logic [3:0] window_grant_hot,
  input  logic [3:0] window_grant_upto,
  input  logic window_grant_bank,

  // pool write
  output logic pool_write_valid,
  output logic pool_write_bank,
  output logic [7:0] pool_write_address,
  output logic [255:0] pool_write_data
);

  // input skid buffer
  logic skid_main_valid;
  logic [7:0] skid_main_treelet;
  logic [255:0] skid_main_data;
  logic skid_extra_valid;
  logic [7:0] skid_extra_treelet;
  logic [255:0] skid_extra_data;
  logic skid_pop;
  logic skid_main_next;
  logic skid_extra_next;
  logic accept;

  // lookup stage
  logic lookup_valid;
  logic [7:0] lookup_treelet;
  logic [255:0] lookup_data;
  logic lookup_hit;
  logic [QUEUES-1:0] lookup_treelet_match;
  logic [QUEUES-1:0] entry_free_seen;
  logic entry_readmitted;
  logic claim_possible;
  logic [INDEX_WIDTH-1:0] lookup_hit_entry;
  logic lookup_resolved;
  logic [INDEX_WIDTH-1:0] lookup_entry;
  logic lookup_advance;
  logic [3:0] starve_count;

  // window
  logic [3:0] window_valid;
  logic [3:0][7:0] window_treelet;
  logic [3:0][INDEX_WIDTH-1:0] window_entry;
  logic [3:0][255:0] window_data;
  logic [2:0] window_count;

  // per-slot tail view, registered
  logic [3:0] slot_has_blocks;
  logic [3:0][6:0] slot_tail;
  logic [3:0][2:0] slot_fill;
  logic [3:0] slot_needs_block;
  logic [3:0] slot_fill_three;
  logic [3:0] slot_blocked;
  logic [3:0] slot_ready;
  logic [3:0] slot_current;
  logic [3:0][1:0] slot_tail_banks;
  logic [3:0][1:0] slot_new_banks;

  // next view of the queue of each window slot and of the lookup ray
  logic [QUEUES-1:0] lookup_match;
  logic [3:0][3:0] same_entry;
  logic [3:0] same_lookup;
  logic spill_held;
  logic [4:0] appended;
  logic [4:0] base_has_blocks;
  logic [4:0][6:0] base_tail;
  logic [4:0][2:0] base_fill;
  logic [4:0] view_has_blocks;
  logic [4:0][6:0] view_tail;
  logic [4:0][2:0] view_fill;
  logic [4:0] view_needs_block;
  logic [4:0] view_exact;
  logic [4:0] view_blocked;
  logic [4:0] view_current;

  // read-back lane, one block per outstanding burst
  logic beat_valid;
  logic beat_last;
  logic [255:0] beat_data;
  logic beat_ok;
  logic [1:0] lane_valid;
  logic [1:0][6:0] lane_block;
  logic [1:0] lane_written;
  logic lane_read_pointer;
  logic lane_write_pointer;
  logic [1:0] lane_beat;
  logic lane_claim_bank;
  logic [6:0] lane_target_block;
  logic lane_write;
  logic lane_end;
  logic lane_abandon;
  logic lane_link;

  // chosen window ray
  logic [3:0][2:0] slot_fill_next;
  logic granted_needs_block;
  logic granted_has_blocks;
  logic [6:0] granted_tail;
  logic [2:0] granted_fill_next;
  logic [1:0] granted_fill_slot;
  logic granted_fill_three;
  logic [INDEX_WIDTH-1:0] granted_entry;
  logic [255:0] granted_data;
  logic chosen_needs_block;
  logic [6:0] chosen_block;
  logic [1:0] chosen_slot;
  logic [1:0] grant_slot;

  // input skid buffer
  assign accept = ray_in_valid && ray_in_ready;
  assign ray_accepted = accept;

  always_comb begin
    skid_main_next = skid_main_valid;
    skid_extra_next = skid_extra_valid;
    if (skid_pop) begin
      if (skid_extra_valid) begin
        skid_extra_next = accept;
      end else begin
        skid_main_next = accept;
      end
    end else if (accept) begin
      if (skid_main_valid) begin
        skid_extra_next = 1'b1;
      end else begin
        skid_main_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      skid_main_valid <= 1'b0;
      skid_extra_valid <= 1'b0;
      ray_in_ready <= 1'b0;
    end else begin
      skid_main_valid <= skid_main_next;
      skid_extra_valid <= skid_extra_next;
      ray_in_ready <= accept_enable && !skid_extra_next;
    end
  end

  always_ff @(posedge clock) begin
    if (skid_pop) begin
      if (skid_extra_valid) begin
        skid_main_treelet <= skid_extra_treelet;
        skid_main_data <= skid_extra_data;
        skid_extra_treelet <= ray_in_treelet;
        skid_extra_data <= ray_in_data;
      end else begin
        skid_main_treelet <= ray_in_treelet;
        skid_main_data <= ray_in_data;
      end
    end else if (accept) begin
      if (skid_main_valid) begin
        skid_extra_treelet <= ray_in_treelet;
        skid_extra_data <= ray_in_data;
      end else begin
        skid_main_treelet <= ray_in_treelet;
        skid_main_data <= ray_in_data;
      end
    end
  end

  assign skid_pop = skid_main_valid && (!lookup_valid || lookup_advance);

  // Lookup. The treelet compare with every entry is registered as the ray
  // enters the stage, and again each cycle that it waits, with this cycle's
  // own claim applied. A readmission changes an entry's treelet without
  // ingress seeing it, so in the cycle after one that entry matches nothing
  // and no ray claims an entry.
  always_ff @(posedge clock) begin
    logic [7:0] source_treelet;
    source_treelet = skid_pop ? skid_main_treelet : lookup_treelet;
    for (int entry = 0; entry < QUEUES; entry++) begin
      if (claim_valid && claim_entry == INDEX_WIDTH'(entry)) begin
        lookup_treelet_match[entry] <= claim_treelet == source_treelet;
      end else begin
        lookup_treelet_match[entry] <= entry_treelet[entry] == source_treelet;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      entry_free_seen <= '0;
    end else begin
      for (int entry = 0; entry < QUEUES; entry++) begin
        entry_free_seen[entry] <= entry_state[entry] == 2'd0 && !(claim_valid && claim_entry == INDEX_WIDTH'(entry));
      end
    end
  end

  always_comb begin
    lookup_hit = 1'b0;
    lookup_hit_entry = '0;
    entry_readmitted = 1'b0;
    for (int entry = 0; entry < QUEUES; entry++) begin
      lookup_match[entry] = entry_state[entry] != 2'd0 && lookup_treelet_match[entry] && !entry_free_seen[entry];
      if (lookup_match[entry]) begin
        lookup_hit = 1'b1;
        lookup_hit_entry = lookup_hit_entry | INDEX_WIDTH'(entry);
      end
      if (entry_free_seen[entry] && entry_state[entry] != 2'd0) begin
        entry_readmitted = 1'b1;
      end
    end
  end

  assign claim_possible = free_low_valid && !entry_readmitted;
  assign lookup_resolved = lookup_hit || claim_possible;
  assign lookup_entry = lookup_hit ? lookup_hit_entry : free_low_entry;
  assign lookup_advance = lookup_valid && lookup_resolved && window_count != 3'd4;

  assign claim_valid = lookup_valid && !lookup_hit && claim_possible && window_count != 3'd4;
  assign claim_entry = free_low_entry;
  assign claim_treelet = lookup_treelet;
  assign claim_loading = spilled_map[lookup_treelet];
  assign map_clear_valid = claim_valid && claim_loading;
  assign map_clear_treelet = lookup_treelet;

  always_ff @(posedge clock) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else if (skid_pop) begin
      lookup_valid <= 1'b1;
    end else if (lookup_advance) begin
      lookup_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (skid_pop) begin
      lookup_treelet <= skid_main_treelet;
      lookup_data <= skid_main_data;
    end
  end

  // Starved: the lookup waits for a free entry, or a full window has no
  // block for any of its rays, for sixteen cycles in a row. The spill engine
  // then frees space even when the pool is not yet below its low-water mark.
  always_ff @(posedge clock) begin
    if (reset) begin
      starve_count <= '0;
      starved <= 1'b0;
    end else begin
      if ((lookup_valid && !lookup_resolved) || (window_count == 3'd4 && window_banks == '0)) begin
        if (starve_count != 4'hf) begin
          starve_count <= starve_count + 4'd1;
        end
      end else begin
        starve_count <= '0;
      end
      starved <= starve_count == 4'hf;
    end
  end

  // a ray waits for an entry and none is free
  always_ff @(posedge clock) begin
    if (reset) begin
      entry_wait <= 1'b0;
    end else begin
      entry_wait <= lookup_valid && !lookup_hit && !free_low_valid;
    end
  end

  // A window ray of the current stream that could append this cycle. The
  // compare is made a cycle ahead against the current entry of that cycle,
  // so for one cycle after a stream change it still names the old stream.
  // Egress then only waits or reads a cycle early.
  assign window_current = |slot_current;

  // treelets that ingress holds, for the entry-free check
  always_comb begin
    hold_valid[0] = lookup_valid;
    hold_treelet[0] = lookup_treelet;
    for (int slot = 0; slot < 4; slot++) begin
      hold_valid[slot + 1] = window_valid[slot];
      hold_treelet[slot + 1] = window_treelet[slot];
    end
  end

  // read-back lane
  always_ff @(posedge clock) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      beat_ok <= 1'b0;
    end else begin
      beat_valid <= readback_beat_valid;
      beat_last <= readback_beat_last;
      beat_ok <= readback_beat_response == 2'b00 || readback_beat_response == 2'b01;
    end
  end

  always_ff @(posedge clock) begin
    if (readback_beat_valid) begin
      beat_data <= readback_beat_data;
    end
  end

  // A burst takes its block when it is issued.
  assign lane_claim_bank = !readback_ready_valid[0];
  assign readback_take[0] = readback_claim && !lane_claim_bank;
  assign readback_take[1] = readback_claim && lane_claim_bank;
  assign readback_lane_room = !lane_valid[lane_write_pointer];

  // Beat k of a burst goes to slot k. A noc reset abandons the bursts in
  // flight, and their blocks are closed or released one a cycle.
  assign lane_target_block = lane_block[lane_read_pointer];
  assign lane_write = beat_valid && beat_ok;
  assign lane_end = beat_valid && beat_last;
  assign lane_abandon = !link_up && !beat_valid && lane_valid[lane_read_pointer];
  assign lane_link = (lane_end || lane_abandon) && (lane_written[lane_read_pointer] || lane_write);

  assign readback_release_valid = (lane_end || lane_abandon) && !lane_written[lane_read_pointer] && !lane_write;
  assign readback_release_block = lane_target_block;

  always_ff @(posedge clock) begin
    if (reset) begin
      lane_valid <= '0;
      lane_written <= '0;
      lane_read_pointer <= 1'b0;
      lane_write_pointer <= 1'b0;
      lane_beat <= '0;
    end else begin
      if (readback_claim) begin
        lane_valid[lane_write_pointer] <= 1'b1;
        lane_block[lane_write_pointer] <= readback_ready_block[lane_claim_bank];
        lane_written[lane_write_pointer] <= 1'b0;
        lane_write_pointer <= !lane_write_pointer;
      end
      if (lane_write) begin
        lane_written[lane_read_pointer] <= 1'b1;
      end
      if (lane_end || lane_abandon) begin
        lane_valid[lane_read_pointer] <= 1'b0;
        lane_read_pointer <= !lane_read_pointer;
        lane_beat <= '0;
      end else if (beat_valid) begin
        lane_beat <= lane_beat + 2'd1;
      end
    end
  end

  assign readback_block_valid = lane_valid != 2'b00;
  assign readback_consume_valid = beat_valid;
  assign readback_consume_entry = readback_entry;
  assign readback_consume_written = beat_ok;
  assign readback_link_valid = lane_link;
  assign readback_link_entry = readback_entry;
  assign readback_link_block = lane_target_block;
  assign readback_link_fill = 3'd4;
  assign readback_link_write_valid = lane_link && entry_has_blocks[readback_entry];
  assign readback_link_write_block = entry_tail[readback_entry];
  assign readback_link_write_value = lane_target_block;

  assign lane_busy = lane_write || lane_link;
  assign lane_write_valid = lane_write;
  assign lane_write_bank = lane_target_block[0];

  // Window tail view. Each slot keeps its queue's tail block, fill and
  // has-blocks bit in its own flops, so that the bank request starts from
  // registers and not from a lookup across the queue table. The view is
  // reloaded every cycle from the table and this cycle's own append. After a
  // read-back link or a spill take or return on the queue, the view is one
  // cycle old, so the slot sits out one cycle. A ray entering the window
  // sits out after such an event on any queue, and it counts as held by any
  // spill take or return announced for its first cycle. An egress release
  // that empties the queue leaves a full tail in the view for one cycle,
  // which only opens the new block in the opposite bank and writes the link
  // of a block that has just been released.
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_needs_block[slot] = !slot_has_blocks[slot] || slot_fill[slot] == 3'd4;
      window_banks[slot] = slot_tail_banks[slot] | (slot_new_banks[slot] & ingress_ready_valid);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      spill_held <= 1'b0;
    end else begin
      spill_held <= spill_block_valid;
    end
  end

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      for (int other = 0; other < 4; other++) begin
        same_entry[slot][other] = window_entry[slot] == window_entry[other];
      end
      same_lookup[slot] = lookup_treelet == window_treelet[slot];
      appended[slot] = |(window_grant_hot & same_entry[slot]);
      base_has_blocks[slot] = entry_has_blocks[window_entry[slot]];
      base_tail[slot] = entry_tail[window_entry[slot]];
      base_fill[slot] = entry_tail_fill[window_entry[slot]];
      view_exact[slot] = !slot_blocked[slot] && !(lane_link && readback_entry == window_entry[slot]);
      view_blocked[slot] = spill_block_valid && spill_block_entry == window_entry[slot];
      view_current[slot] = window_entry[slot] == current_entry;
    end

    // The lookup ray reads its queue through the match vector. A read-back
    // link or spill hold on any queue counts against it, as does any spill
    // hold announced for the next cycle, to keep the entry compares off this
    // path.
    appended[4] = |(window_grant_hot & same_lookup);
    base_has_blocks[4] = 1'b0;
    base_tail[4] = '0;
    base_fill[4] = '0;
    for (int entry = 0; entry < QUEUES; entry++) begin
      if (lookup_match[entry]) begin
        base_has_blocks[4] = base_has_blocks[4] | entry_has_blocks[entry];
        base_tail[4] = base_tail[4] | entry_tail[entry];
        base_fill[4] = base_fill[4] | entry_tail_fill[entry];
      end
    end
    view_exact[4] = !spill_held && !lane_link;
    view_blocked[4] = spill_block_valid;
    view_current[4] = lookup_match[current_entry];

    for (int source = 0; source < 5; source++) begin
      if (appended[source]) begin
        view_has_blocks[source] = 1'b1;
        view_tail[source] = chosen_block;
        view_fill[source] = chosen_needs_block ? 3'd1 : granted_fill_next;
        view_needs_block[source] = !chosen_needs_block && granted_fill_three;
      end else begin
        view_has_blocks[source] = base_has_blocks[source];
        view_tail[source] = base_tail[source];
        view_fill[source] = base_fill[source];
        view_needs_block[source] = !base_has_blocks[source] || base_fill[source] == 3'd4;
      end
    end
  end

  // Granted slot state, AND-OR selected with the one-hot grant. Every
  // selected value is zero while nothing is granted.
  always_comb begin
    granted_needs_block = 1'b0;
    granted_has_blocks = 1'b0;
    granted_tail = '0;
    granted_fill_next = '0;
    granted_fill_slot = '0;
    granted_fill_three = 1'b0;
    granted_entry = '0;
    granted_data = '0;
    for (int slot = 0; slot < 4; slot++) begin
      slot_fill_next[slot] = slot_fill[slot] + 3'd1;
      if (window_grant_hot[slot]) begin
        granted_needs_block = granted_needs_block | slot_needs_block[slot];
        granted_has_blocks = granted_has_blocks | slot_has_blocks[slot];
        granted_tail = granted_tail | slot_tail[slot];
        granted_fill_next = granted_fill_next | slot_fill_next[slot];
        granted_fill_slot = granted_fill_slot | slot_fill[slot][1:0];
        granted_fill_three = granted_fill_three | slot_fill_three[slot];
        granted_entry = granted_entry | window_entry[slot];
        granted_data = granted_data | window_data[slot];
      end
    end
  end

  // chosen window ray
  always_comb begin
    chosen_needs_block = granted_needs_block;
    if (chosen_needs_block) begin
      chosen_block = ingress_ready_block[window_grant_bank];
      chosen_slot = 2'd0;
    end else begin
      chosen_block = granted_tail;
      chosen_slot = granted_fill_slot;
    end
  end

  assign ingress_take[0] = window_grant_valid && chosen_needs_block && !window_grant_bank;
  assign ingress_take[1] = window_grant_valid && chosen_needs_block && window_grant_bank;

  assign append_valid = window_grant_valid;
  assign append_entry = granted_entry;

  // The granted queue also goes out as a one-hot entry select and as a match
  // with the current stream. Each slot's entry is decoded and compared from
  // flops, so only the AND-OR with the grant is late.
  assign append_current = |(window_grant_hot & view_current[3:0]);

  always_comb begin
    append_select = '0;
    for (int slot = 0; slot < 4; slot++) begin
      for (int entry = 0; entry < QUEUES; entry++) begin
        if (window_grant_hot[slot] && window_entry[slot] == INDEX_WIDTH'(entry)) begin
          append_select[entry] = 1'b1;
        end
      end
    end
  end

  assign append_new_block = chosen_needs_block;
  assign append_block = chosen_block;

  assign link_write_valid = window_grant_valid && chosen_needs_block && granted_has_blocks;
  assign link_write_block = granted_tail;
  assign link_write_value = chosen_block;

  // one pool write a cycle
  always_comb begin
    if (lane_write) begin
      pool_write_valid = 1'b1;
      pool_write_bank = lane_target_block[0];
      pool_write_address = {lane_target_block[6:1], lane_beat};
      pool_write_data = beat_data;
    end else begin
      pool_write_valid = window_grant_valid;
      pool_write_bank = window_grant_bank;
      pool_write_address = {chosen_block[6:1], chosen_slot};
      pool_write_data = granted_data;
    end
  end

  assign slot_set_valid = pool_write_valid;
  assign slot_set_block = lane_write ? lane_target_block : chosen_block;
  assign slot_set_slot = lane_write ? lane_beat : chosen_slot;

  // Window: remove the granted ray, compact, append the looked-up ray. A slot
  // at or after the granted one takes the next slot's contents.
  always_ff @(posedge clock) begin
    if (reset) begin
      window_valid <= '0;
      window_count <= '0;
      slot_ready <= '0;
      slot_current <= '0;
      slot_tail_banks <= '0;
      slot_new_banks <= '0;
    end else begin
      logic [4:0] candidate_valid;
      logic [4:0] candidate_ready;
      logic [4:0] candidate_current;
      logic [4:0][1:0] candidate_tail_banks;
      logic [4:0][1:0] candidate_new_banks;
      for (int source = 0; source < 5; source++) begin
        candidate_ready[source] = view_exact[source] && !view_blocked[source];
        candidate_tail_banks[source][0] = !view_needs_block[source] && !view_tail[source][0];
        candidate_tail_banks[source][1] = !view_needs_block[source] && view_tail[source][0];
        candidate_new_banks[source][0] = view_needs_block[source] && !(view_has_blocks[source] && !view_tail[source][0]);
        candidate_new_banks[source][1] = view_needs_block[source] && !(view_has_blocks[source] && view_tail[source][0]);
      end
      candidate_valid = {1'b0, window_valid};
      candidate_valid[window_count] = lookup_advance;
      candidate_ready[window_count] = candidate_ready[4];
      candidate_current = view_current;
      candidate_current[window_count] = view_current[4];
      candidate_tail_banks[window_count] = candidate_tail_banks[4];
      candidate_new_banks[window_count] = candidate_new_banks[4];
      for (int source = 0; source < 5; source++) begin
        candidate_ready[source] = candidate_ready[source] && candidate_valid[source];
        candidate_current[source] = candidate_current[source] && candidate_ready[source];
        candidate_tail_banks[source] = candidate_ready[source] ? candidate_tail_banks[source] : 2'b00;
        candidate_new_banks[source] = candidate_ready[source] ? candidate_new_banks[source] : 2'b00;
      end
      for (int slot = 0; slot < 4; slot++) begin
        window_valid[slot] <= window_grant_upto[slot] ? candidate_valid[slot + 1] : candidate_valid[slot];
        slot_ready[slot] <= window_grant_upto[slot] ? candidate_ready[slot + 1] : candidate_ready[slot];
        slot_current[slot] <= window_grant_upto[slot] ? candidate_current[slot + 1] : candidate_current[slot];
        slot_tail_banks[slot] <= window_grant_upto[slot] ? candidate_tail_banks[slot + 1] : candidate_tail_banks[slot];
        slot_new_banks[slot] <= window_grant_upto[slot] ? candidate_new_banks[slot + 1] : candidate_new_banks[slot];
      end
      window_count <= window_count + 3'(lookup_advance) - 3'(window_grant_valid);
    end
  end

  always_ff @(posedge clock) begin
    logic [4:0][7:0] candidate_treelet;
    logic [4:0][INDEX_WIDTH-1:0] candidate_entry;
    logic [4:0][255:0] candidate_data;
    logic [4:0] candidate_has_blocks;
    logic [4:0][6:0] candidate_tail;
    logic [4:0][2:0] candidate_fill;
    logic [4:0] candidate_blocked;
    candidate_treelet = {8'd0, window_treelet};
    candidate_entry = {INDEX_WIDTH'(0), window_entry};
    candidate_data = {256'd0, window_data};
    candidate_has_blocks = view_has_blocks;
    candidate_tail = view_tail;
    candidate_fill = view_fill;
    candidate_blocked = view_blocked;
    candidate_treelet[window_count] = lookup_treelet;
    candidate_entry[window_count] = lookup_entry;
    candidate_data[window_count] = lookup_data;
    candidate_has_blocks[window_count] = view_has_blocks[4];
    candidate_tail[window_count] = view_tail[4];
    candidate_fill[window_count] = view_fill[4];
    candidate_blocked[window_count] = view_blocked[4];
    for (int slot = 0; slot < 4; slot++) begin
      window_treelet[slot] <= window_grant_upto[slot] ? candidate_treelet[slot + 1] : candidate_treelet[slot];
      window_entry[slot] <= window_grant_upto[slot] ? candidate_entry[slot + 1] : candidate_entry[slot];
      window_data[slot] <= window_grant_upto[slot] ? candidate_data[slot + 1] : candidate_data[slot];
      slot_has_blocks[slot] <= window_grant_upto[slot] ? candidate_has_blocks[slot + 1] : candidate_has_blocks[slot];
      slot_tail[slot] <= window_grant_upto[slot] ? candidate_tail[slot + 1] : candidate_tail[slot];
      slot_fill[slot] <= window_grant_upto[slot] ? candidate_fill[slot + 1] : candidate_fill[slot];
      slot_fill_three[slot] <= window_grant_upto[slot] ? candidate_fill[slot + 1] == 3'd3 : candidate_fill[slot] == 3'd3;
      slot_blocked[slot] <= window_grant_upto[slot] ? candidate_blocked[slot + 1] : candidate_blocked[slot];
    end
  end

  // binary grant slot for the assertions
  assign grant_slot = {window_grant_hot[3] | window_grant_hot[2], window_grant_hot[3] | window_grant_hot[1]};

  // assertions
  always_ff @(posedge clock) begin
    if (!reset) begin
      if (readback_claim) begin
        assert ((readback_ready_valid[0] || readback_ready_valid[1]) && readback_lane_room)
          else $error("read-back burst issued without a reserved block");
      end
      if (beat_valid) begin
        assert (lane_valid[lane_read_pointer])
          else $error("read-back beat arrived without reserved space");
      end
      if (lookup_valid && lookup_hit) begin
        assert (entry_treelet[lookup_hit_entry] == lookup_treelet)
          else $error("registered lookup compare names an entry of another treelet");
      end
      assert (append_current == (append_valid && append_entry == current_entry))
        else $error("append current-stream match differs from the append entry");
      if (window_grant_valid) begin
        assert (window_valid[grant_slot] && slot_ready[grant_slot] && !lane_busy)
          else $error("window grant to an empty slot or beside a lane write");
        assert ((slot_has_blocks[grant_slot] == entry_has_blocks[append_entry]
                 && (!slot_has_blocks[grant_slot]
                     || (slot_tail[grant_slot] == entry_tail[append_entry]
                         && slot_fill[grant_slot] == entry_tail_fill[append_entry])))
                || (slot_has_blocks[grant_slot] && slot_fill[grant_slot] == 3'd4
                    && !entry_has_blocks[append_entry]))
          else $error("window tail view differs from the queue table");
      end
    end
  end

endmodule
