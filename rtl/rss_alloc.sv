// Block allocator for the ray pool.
// Each bank has two ready registers, one for ingress and one for read-back, and
// both are refilled in the same cycle in which they are taken: a find-first over
// the bank's 64 free bits (read-back from the high end, ingress from the low end)
// and the free-map update close in one cycle. Read-back refills first, and
// ingress never takes the last free block of a bank while read-back's register
// of that bank is empty, so read-back always keeps one block per bank in reserve.
// The late ingress writes into the link table and the slot set reach their
// flops one cycle after the grant, and both tables are shown to every reader
// with that pending write applied, so the readers see no delay.

module rss_alloc #(
  parameter int RELEASE_PORTS = 4,
  parameter int LINK_PORTS = 3
) (
  input  logic clock,
  input  logic reset,

  // ready registers
  input  logic [1:0] ingress_take,
  output logic [1:0] ingress_ready_valid,
  output logic [1:0][6:0] ingress_ready_block,
  input  logic [1:0] readback_take,
  output logic [1:0] readback_ready_valid,
  output logic [1:0][6:0] readback_ready_block,

  // released blocks
  input  logic [RELEASE_PORTS-1:0] release_valid,
  input  logic [RELEASE_PORTS-1:0][6:0] release_block,

  // link table writes
  input  logic [LINK_PORTS-1:0] link_write_valid,
  input  logic [LINK_PORTS-1:0][6:0] link_write_block,
  input  logic [LINK_PORTS-1:0][6:0] link_write_value,

  // slot-valid masks
  input  logic slot_set_valid,
  input  logic [6:0] slot_set_block,
  input  logic [1:0] slot_set_slot,
  input  logic [1:0] slot_clear_valid,
  input  logic [1:0][6:0] slot_clear_block,
  input  logic [1:0][3:0] slot_clear_mask,

  // state
  output logic [127:0] free_map,
  output logic [127:0][6:0] link_table,
  output logic [127:0][3:0] slot_valid,
  output logic free_any,
  output logic [1:0][6:0] free_bank_count,
  output logic [7:0] free_total
);

  logic [127:0] release_mask;
  logic [1:0][63:0] bank_free;
  logic [1:0][63:0] low_onehot;
  logic [1:0][63:0] high_onehot;
  logic [1:0][5:0] low_row;
  logic [1:0][5:0] high_row;
  logic [1:0] bank_any;
  logic [1:0] bank_single;
  logic [1:0] readback_refill;
  logic [1:0] ingress_refill;
  logic [1:0] ingress_may_take;
  logic [1:0] bank_kept;
  logic [15:0][1:0][2:0] group_count;
  logic [15:0][1:0][2:0] group_count_q;
  logic [2:0] ready_count_q;
  logic [1:0] ingress_held;
  logic [127:0] free_after;
  logic [127:0] free_keep;
  logic [127:0] free_refill;
  logic [127:0][6:0] link_state;
  logic link_pending_valid;
  logic [6:0] link_pending_block;
  logic [6:0] link_pending_value;
  logic link_pending_kept;
  logic [127:0][3:0] slot_state;
  logic slot_pending_valid;
  logic [6:0] slot_pending_block;
  logic [1:0] slot_pending_slot;
  logic [127:0][3:0] slot_pending_bits;
  logic [127:0][3:0] slot_clear_bits;

  // released blocks as a mask
  always_comb begin
    release_mask = '0;
    for (int port = 0; port < RELEASE_PORTS; port++) begin
      if (release_valid[port]) begin
        release_mask[release_block[port]] = 1'b1;
      end
    end
  end

  // per-bank find-first from both ends
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int row = 0; row < 64; row++) begin
        bank_free[bank][row] = free_map[2 * row + bank];
      end
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank

    logic [63:0] low_before;
    logic [63:0] high_after;

    // Prefix-OR from each end, in six doubling steps so that the depth does
    // not depend on how synthesis orders a 64-bit chain.
    logic [6:0][63:0] low_prefix;
    logic [6:0][63:0] high_prefix;

    assign low_prefix[0] = bank_free[bank];
    assign high_prefix[0] = bank_free[bank];

    for (genvar step = 0; step < 6; step++) begin : g_step
      for (genvar row = 0; row < 64; row++) begin : g_row
        if (row >= (1 << step)) begin : g_low
          assign low_prefix[step + 1][row] = low_prefix[step][row] | low_prefix[step][row - (1 << step)];
        end else begin : g_low_edge
          assign low_prefix[step + 1][row] = low_prefix[step][row];
        end
        if (row + (1 << step) < 64) begin : g_high
          assign high_prefix[step + 1][row] = high_prefix[step][row] | high_prefix[step][row + (1 << step)];
        end else begin : g_high_edge
          assign high_prefix[step + 1][row] = high_prefix[step][row];
        end
      end
    end

    assign low_before = {low_prefix[6][62:0], 1'b0};
    assign high_after = {1'b0, high_prefix[6][63:1]};

    assign low_onehot[bank] = bank_free[bank] & ~low_before;
    assign high_onehot[bank] = bank_free[bank] & ~high_after;
    assign bank_any[bank] = |bank_free[bank];
    assign bank_single[bank] = bank_any[bank] & (low_onehot[bank] == high_onehot[bank]);

    always_comb begin
      low_row[bank] = '0;
      high_row[bank] = '0;
      for (int row = 0; row < 64; row++) begin
        if (low_onehot[bank][row]) begin
          low_row[bank] = low_row[bank] | 6'(row);
        end
        if (high_onehot[bank][row]) begin
          high_row[bank] = high_row[bank] | 6'(row);
        end
      end
    end

    // refill decisions
    assign readback_refill[bank] = !readback_ready_valid[bank] || readback_take[bank];
    assign ingress_may_take[bank] = bank_any[bank] && !(readback_refill[bank] && bank_single[bank]);
    assign ingress_refill[bank] = !ingress_held[bank] || ingress_take[bank];

    // The bank keeps a free block after this cycle's refills, which take at
    // most one block each. Only the refill selects reach this term late.
    assign bank_kept[bank] = (|(bank_free[bank] & low_before & high_after))
                             || (bank_any[bank] && !bank_single[bank]
                                 && !(readback_refill[bank] && ingress_refill[bank]))
                             || (bank_single[bank] && !readback_refill[bank] && !ingress_refill[bank]);

    // Ready registers. The copy on the output port drives only the window
    // bank requests, and the held copy drives the refill here, so that each
    // can be placed next to its own loads. The window copy is loaded with
    // may-take, or valid and not taken, which gives the held copy's value in
    // every cycle. It must not use the refill as a select, because synthesis
    // then finds the held copy's enable form and merges the two flops.

    always_ff @(posedge clock) begin
      if (reset) begin
        readback_ready_valid[bank] <= 1'b0;
        ingress_ready_valid[bank] <= 1'b0;
        ingress_held[bank] <= 1'b0;
      end else begin
        if (readback_refill[bank]) begin
          readback_ready_valid[bank] <= bank_any[bank];
          readback_ready_block[bank] <= {high_row[bank], 1'(bank)};
        end
        if (ingress_refill[bank]) begin
          ingress_held[bank] <= ingress_may_take[bank];
          ingress_ready_block[bank] <= {low_row[bank], 1'(bank)};
        end
        ingress_ready_valid[bank] <= ingress_may_take[bank]
                                     || (ingress_ready_valid[bank] && !ingress_take[bank]);
      end
    end

  end

  // Free map. The map after this cycle is worked out both with and without
  // an ingress refill in each bank, and the late ingress take only selects.
  always_comb begin
    for (int row = 0; row < 64; row++) begin
      for (int bank = 0; bank < 2; bank++) begin
        free_keep[2 * row + bank] = (free_map[2 * row + bank] && !(readback_refill[bank] && high_onehot[bank][row]))
                                    || release_mask[2 * row + bank];
        free_refill[2 * row + bank] = (free_map[2 * row + bank]
                                       && !(readback_refill[bank] && high_onehot[bank][row])
                                       && !(ingress_may_take[bank] && low_onehot[bank][row]))
                                      || release_mask[2 * row + bank];
      end
    end
    for (int block = 0; block < 128; block++) begin
      free_after[block] = ingress_refill[block % 2] ? free_refill[block] : free_keep[block];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      free_map <= '1;
    end else begin
      free_map <= free_after;
    end
  end

  // Free map not empty, registered beside the map so that it is exact in
  // every cycle without an OR over the map at its user.
  always_ff @(posedge clock) begin
    if (reset) begin
      free_any <= 1'b1;
    end else begin
      free_any <= (|bank_kept) || (|release_valid);
    end
  end

  // Link table. Port 0 (ingress) is written one cycle late from a pending
  // register, under the writes of the other ports in that cycle. A pending
  // write that another port overwrites in its own cycle is dropped.
  always_comb begin
    link_pending_kept = link_write_valid[0];
    for (int port = 1; port < LINK_PORTS; port++) begin
      if (link_write_valid[port] && link_write_block[port] == link_write_block[0]) begin
        link_pending_kept = 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      link_pending_valid <= 1'b0;
    end else begin
      link_pending_valid <= link_pending_kept;
    end
  end

  always_ff @(posedge clock) begin
    link_pending_block <= link_write_block[0];
    link_pending_value <= link_write_value[0];
  end

  always_ff @(posedge clock) begin
    if (link_pending_valid) begin
      link_state[link_pending_block] <= link_pending_value;
    end
    for (int port = 1; port < LINK_PORTS; port++) begin
      if (link_write_valid[port]) begin
        link_state[link_write_block[port]] <= link_write_value[port];
      end
    end
  end

  always_comb begin
    for (int block = 0; block < 128; block++) begin
      if (link_pending_valid && link_pending_block == 7'(block)) begin
        link_table[block] = link_pending_value;
      end else begin
        link_table[block] = link_state[block];
      end
    end
  end

  // Slot-valid masks. The set is held in a pending register for one cycle
  // and shown in the output, and this cycle's clears act on that view.
  always_ff @(posedge clock) begin
    if (reset) begin
      slot_pending_valid <= 1'b0;
    end else begin
      slot_pending_valid <= slot_set_valid;
    end
  end

  always_ff @(posedge clock) begin
    slot_pending_block <= slot_set_block;
    slot_pending_slot <= slot_set_slot;
  end

  always_comb begin
    for (int block = 0; block < 128; block++) begin
      slot_pending_bits[block] = '0;
      if (slot_pending_valid && slot_pending_block == 7'(block)) begin
        slot_pending_bits[block][slot_pending_slot] = 1'b1;
      end
      slot_clear_bits[block] = '0;
      for (int port = 0; port < 2; port++) begin
        if (slot_clear_valid[port] && slot_clear_block[port] == 7'(block)) begin
          slot_clear_bits[block] = slot_clear_bits[block] | slot_clear_mask[port];
        end
      end
      if (release_mask[block]) begin
        slot_clear_bits[block] = 4'b1111;
      end
      slot_valid[block] = slot_state[block] | slot_pending_bits[block];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      slot_state <= '0;
    end else begin
      for (int block = 0; block < 128; block++) begin
        slot_state[block] <= slot_valid[block] & ~slot_clear_bits[block];
      end
    end
  end

  // free counts per bank, two stages
  always_comb begin
    for (int group = 0; group < 16; group++) begin
      for (int bank = 0; bank < 2; bank++) begin
        group_count[group][bank] = '0;
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
          group_count[group][bank] = group_count[group][bank] + 3'(free_map[8 * group + 2 * bit_index + bank]);
        end
      end
    end
  end

  // Blocks in ready registers count as free for STATUS only.
  always_ff @(posedge clock) begin
    if (reset) begin
      group_count_q <= '0;
      ready_count_q <= '0;
      free_bank_count <= {7'd64, 7'd64};
      free_total <= 8'd128;
    end else begin
      logic [1:0][6:0] bank_sum;
      group_count_q <= group_count;
      ready_count_q <= 3'(ingress_held[0]) + 3'(ingress_held[1])
                       + 3'(readback_ready_valid[0]) + 3'(readback_ready_valid[1]);
      bank_sum = '0;
      for (int group = 0; group < 16; group++) begin
        for (int bank = 0; bank < 2; bank++) begin
          bank_sum[bank] = bank_sum[bank] + 7'(group_count_q[group][bank]);
        end
      end
      free_bank_count <= bank_sum;
      free_total <= 8'(bank_sum[0]) + 8'(bank_sum[1]) + 8'(ready_count_q);
    end
  end

  // The pending writes must land in the tables as the readers saw them.
  logic link_check_valid;
  logic [6:0] link_check_block;
  logic [6:0] link_check_value;
  logic slot_check_valid;
  logic [6:0] slot_check_block;
  logic [3:0] slot_check_bits;

  always_ff @(posedge clock) begin
    link_check_valid <= !reset && link_pending_valid;
    link_check_block <= link_pending_block;
    link_check_value <= link_table[link_pending_block];
    for (int port = 1; port < LINK_PORTS; port++) begin
      if (link_write_valid[port] && link_write_block[port] == link_pending_block) begin
        link_check_valid <= 1'b0;
      end
    end
    slot_check_valid <= !reset && slot_pending_valid;
    slot_check_block <= slot_pending_block;
    slot_check_bits <= slot_valid[slot_pending_block] & ~slot_clear_bits[slot_pending_block];
  end

  // assertions
  always_ff @(posedge clock) begin
    if (!reset) begin
      if (link_check_valid) begin
        assert (link_state[link_check_block] == link_check_value)
          else $error("pending link write of block %0d lost", link_check_block);
      end
      if (slot_check_valid) begin
        assert (slot_state[slot_check_block] == slot_check_bits)
          else $error("pending slot set of block %0d lost", slot_check_block);
      end
      assert (free_any == (free_map != '0))
        else $error("free map flag out of step");
      for (int port = 0; port < RELEASE_PORTS; port++) begin
        if (release_valid[port]) begin
          assert (!free_map[release_block[port]])
            else $error("block %0d released while free", release_block[port]);
        end
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (ingress_refill[bank] && ingress_may_take[bank]) begin
          assert (free_map[{low_row[bank], 1'(bank)}])
            else $error("ingress ready register loaded with a block that is not free");
        end
        if (readback_refill[bank] && bank_any[bank]) begin
          assert (free_map[{high_row[bank], 1'(bank)}])
            else $error("read-back ready register loaded with a block that is not free");
        end
        assert (ingress_ready_valid[bank] == ingress_held[bank])
          else $error("ingress ready copies differ");
        if (ingress_take[bank]) begin
          assert (ingress_held[bank])
            else $error("ingress took an empty ready register");
        end
        if (readback_take[bank]) begin
          assert (readback_ready_valid[bank])
            else $error("read-back took an empty ready register");
        end
      end
    end
  end

endmodule
