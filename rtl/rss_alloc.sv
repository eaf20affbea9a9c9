// Block allocator for the ray pool.
// Each bank has two ready registers, one for ingress and one for read-back, and
// both are refilled in the same cycle in which they are taken: a find-first over
// the bank's 64 free bits (read-back from the high end, ingress from the low end)
// and the free-map update close in one cycle. Read-back refills first, and
// ingress never takes the last free block of a bank while read-back's register
// of that bank is empty, so read-back always keeps one block per bank in reserve.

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
  output logic [7:0] free_count,
  output logic [1:0][6:0] free_bank_count,
  output logic [7:0] free_total
);

  logic [127:0] release_mask;
  logic [127:0] taken_mask;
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
  logic [1:0][63:0] bank_taken;
  logic [15:0][1:0][2:0] group_count;
  logic [15:0][1:0][2:0] group_count_q;
  logic [2:0] ready_count_q;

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

    // prefix-OR from each end
    always_comb begin
      logic seen;
      seen = 1'b0;
      for (int row = 0; row < 64; row++) begin
        low_before[row] = seen;
        seen = seen | bank_free[bank][row];
      end
      seen = 1'b0;
      for (int row = 63; row >= 0; row--) begin
        high_after[row] = seen;
        seen = seen | bank_free[bank][row];
      end
    end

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
    assign ingress_refill[bank] = !ingress_ready_valid[bank] || ingress_take[bank];

    always_comb begin
      bank_taken[bank] = '0;
      if (readback_refill[bank]) begin
        bank_taken[bank] = bank_taken[bank] | high_onehot[bank];
      end
      if (ingress_refill[bank] && ingress_may_take[bank]) begin
        bank_taken[bank] = bank_taken[bank] | low_onehot[bank];
      end
    end

    // ready registers
    always_ff @(posedge clock) begin
      if (reset) begin
        readback_ready_valid[bank] <= 1'b0;
        ingress_ready_valid[bank] <= 1'b0;
      end else begin
        if (readback_refill[bank]) begin
          readback_ready_valid[bank] <= bank_any[bank];
          readback_ready_block[bank] <= {high_row[bank], 1'(bank)};
        end
        if (ingress_refill[bank]) begin
          ingress_ready_valid[bank] <= ingress_may_take[bank];
          ingress_ready_block[bank] <= {low_row[bank], 1'(bank)};
        end
      end
    end

  end

  always_comb begin
    for (int row = 0; row < 64; row++) begin
      taken_mask[2 * row] = bank_taken[0][row];
      taken_mask[2 * row + 1] = bank_taken[1][row];
    end
  end

  // free map
  always_ff @(posedge clock) begin
    if (reset) begin
      free_map <= '1;
    end else begin
      free_map <= (free_map & ~taken_mask) | release_mask;
    end
  end

  // link table, read only along a list
  always_ff @(posedge clock) begin
    for (int port = 0; port < LINK_PORTS; port++) begin
      if (link_write_valid[port]) begin
        link_table[link_write_block[port]] <= link_write_value[port];
      end
    end
  end

  // slot-valid masks
  always_ff @(posedge clock) begin
    if (reset) begin
      slot_valid <= '0;
    end else begin
      for (int block = 0; block < 128; block++) begin
        logic [3:0] set_bits;
        logic [3:0] clear_bits;
        set_bits = '0;
        clear_bits = '0;
        if (slot_set_valid && slot_set_block == 7'(block)) begin
          set_bits[slot_set_slot] = 1'b1;
        end
        for (int port = 0; port < 2; port++) begin
          if (slot_clear_valid[port] && slot_clear_block[port] == 7'(block)) begin
            clear_bits = clear_bits | slot_clear_mask[port];
          end
        end
        if (release_mask[block]) begin
          clear_bits = 4'b1111;
        end
        slot_valid[block] <= (slot_valid[block] & ~clear_bits) | set_bits;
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
      free_count <= 8'd128;
      free_total <= 8'd128;
    end else begin
      logic [1:0][6:0] bank_sum;
      group_count_q <= group_count;
      ready_count_q <= 3'(ingress_ready_valid[0]) + 3'(ingress_ready_valid[1])
                       + 3'(readback_ready_valid[0]) + 3'(readback_ready_valid[1]);
      bank_sum = '0;
      for (int group = 0; group < 16; group++) begin
        for (int bank = 0; bank < 2; bank++) begin
          bank_sum[bank] = bank_sum[bank] + 7'(group_count_q[group][bank]);
        end
      end
      free_bank_count <= bank_sum;
      free_count <= 8'(bank_sum[0]) + 8'(bank_sum[1]);
      free_total <= 8'(bank_sum[0]) + 8'(bank_sum[1]) + 8'(ready_count_q);
    end
  end

  // assertions
  always_ff @(posedge clock) begin
    if (!reset) begin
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
        if (ingress_take[bank]) begin
          assert (ingress_ready_valid[bank])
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
