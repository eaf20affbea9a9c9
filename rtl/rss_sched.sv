// Priority scheduler.
// Every entry gets a registered score, then a three-stage tree picks the best
// entry for the next stream (highest occupancy among eligible entries, ties by
// age, then by lower index) and the worst spillable entry (lowest occupancy) as
// the spill victim. Each stage reduces groups of four by two levels of
// pairwise compares; with more than 64 entries the first stage takes groups of
// eight. Results are up to four cycles old, so users check them again.

module rss_sched #(
  parameter int QUEUES = 64,
  parameter int INDEX_WIDTH = $clog2(QUEUES)
) (
  input  logic clock,
  input  logic reset,

  // configuration
  input  logic [9:0] stream_min,
  input  logic [7:0] age_limit,
  input  logic [9:0] spill_max,

  // pool state
  input  logic full_start,
  input  logic spill_pressure,

  // queue table
  input  logic [QUEUES-1:0][1:0] entry_state,
  input  logic [QUEUES-1:0][7:0] entry_treelet,
  input  logic [QUEUES-1:0] entry_has_blocks,
  input  logic [QUEUES-1:0][9:0] entry_resident,
  input  logic [QUEUES-1:0][11:0] entry_spilled,
  input  logic [QUEUES-1:0][7:0] entry_age,

  // streams and the idle buffer
  input  logic current_valid,
  input  logic [INDEX_WIDTH-1:0] current_entry,
  input  logic next_valid,
  input  logic [INDEX_WIDTH-1:0] next_entry,
  input  logic idle_loaded_valid,
  input  logic [7:0] idle_loaded_treelet,
  input  logic readback_busy,
  input  logic [INDEX_WIDTH-1:0] readback_entry,

  // results
  output logic best_valid,
  output logic [INDEX_WIDTH-1:0] best_entry,
  output logic [7:0] best_treelet,
  output logic victim_valid,
  output logic [INDEX_WIDTH-1:0] victim_entry,
  output logic [7:0] victim_treelet
);

  localparam int GROUPS = 16;
  localparam int GROUP_SIZE = (QUEUES + GROUPS - 1) / GROUPS;
  localparam int GROUP_WIDTH = (GROUP_SIZE <= 4) ? 4 : 8;
  localparam int PADDED = GROUPS * GROUP_WIDTH;
  localparam int BEST_KEY_WIDTH = 18;
  // Stage registers keep an entry's treelet and its place in the stage's
  // group; the group part of the index follows from the register's position
  localparam int MEMBER_BITS = $clog2(GROUP_WIDTH);
  localparam int STAGE1_WIDTH = 8 + MEMBER_BITS;
  localparam int STAGE2_WIDTH = 8 + 2 + MEMBER_BITS;
  // a spill region holds 2048 rays and a take moves at most one block of four
  localparam logic [11:0] RING_TAKE_LIMIT = 12'd2044;

  // scores
  logic [PADDED-1:0] score_eligible;
  logic [PADDED-1:0][BEST_KEY_WIDTH-1:0] score_best_key;
  logic [PADDED-1:0] score_spillable;
  logic [PADDED-1:0][9:0] score_occupancy;
  logic [PADDED-1:0][7:0] score_treelet;

  // stage outputs
  logic [15:0] stage1_best_valid;
  logic [15:0][BEST_KEY_WIDTH-1:0] stage1_best_key;
  logic [15:0][STAGE1_WIDTH-1:0] stage1_best_index;
  logic [15:0] stage1_worst_valid;
  logic [15:0][9:0] stage1_worst_key;
  logic [15:0][STAGE1_WIDTH-1:0] stage1_worst_index;
  logic [3:0] stage2_best_valid;
  logic [3:0][BEST_KEY_WIDTH-1:0] stage2_best_key;
  logic [3:0][STAGE2_WIDTH-1:0] stage2_best_index;
  logic [3:0] stage2_worst_valid;
  logic [3:0][9:0] stage2_worst_key;
  logic [3:0][STAGE2_WIDTH-1:0] stage2_worst_index;

  // score register
  // Keys, indices and treelets carry no reset; only the valid bits do.
  always_ff @(posedge clock) begin
    if (reset) begin
      score_eligible <= '0;
      score_spillable <= '0;
    end else begin
      for (int entry = 0; entry < PADDED; entry++) begin
        if (entry < QUEUES) begin
          logic [12:0] total;
          logic [9:0] occupancy;
          logic busy_stream;
          total = 13'(entry_resident[entry]) + 13'(entry_spilled[entry]);
          occupancy = (total > 13'd1023) ? 10'd1023 : total[9:0];
          busy_stream = (current_valid && current_entry == INDEX_WIDTH'(entry))
                        || (next_valid && next_entry == INDEX_WIDTH'(entry));
          score_eligible[entry] <= entry_state[entry] == 2'd1
                                   && !busy_stream
                                   && occupancy != 10'd0
                                   && (occupancy >= stream_min
                                       || entry_age[entry] >= age_limit
                                       || full_start
                                       || (idle_loaded_valid && idle_loaded_treelet == entry_treelet[entry]));
          // A victim holds a ray, fewer than SPILL_MAX unless a ray waits
          // for an entry, has no read-back outstanding, and leaves room in
          // its region for the next block.
          score_spillable[entry] <= entry_state[entry] == 2'd1
                                    && !busy_stream
                                    && !(readback_busy && readback_entry == INDEX_WIDTH'(entry))
                                    && entry_has_blocks[entry]
                                    && entry_resident[entry] != 10'd0
                                    && (spill_pressure || entry_resident[entry] < spill_max)
                                    && entry_spilled[entry] <= RING_TAKE_LIMIT;
          score_best_key[entry] <= {occupancy, entry_age[entry]};
          score_occupancy[entry] <= occupancy;
          score_treelet[entry] <= entry_treelet[entry];
        end else begin
          score_eligible[entry] <= 1'b0;
          score_spillable[entry] <= 1'b0;
          score_best_key[entry] <= '0;
          score_occupancy[entry] <= '0;
          score_treelet[entry] <= '0;
        end
      end
    end
  end

  // stage 1: groups of four (or eight)
  always_ff @(posedge clock) begin
    if (reset) begin
      stage1_best_valid <= '0;
      stage1_worst_valid <= '0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        logic [GROUP_WIDTH-1:0] best_valid_level;
        logic [GROUP_WIDTH-1:0][BEST_KEY_WIDTH-1:0] best_key_level;
        logic [GROUP_WIDTH-1:0][14:0] best_index_level;
        logic [GROUP_WIDTH-1:0] worst_valid_level;
        logic [GROUP_WIDTH-1:0][9:0] worst_key_level;
        logic [GROUP_WIDTH-1:0][14:0] worst_index_level;
        for (int member = 0; member < GROUP_WIDTH; member++) begin
          best_valid_level[member] = score_eligible[group * GROUP_WIDTH + member];
          best_key_level[member] = score_best_key[group * GROUP_WIDTH + member];
          best_index_level[member] = {score_treelet[group * GROUP_WIDTH + member], 7'(group * GROUP_WIDTH + member)};
          worst_valid_level[member] = score_spillable[group * GROUP_WIDTH + member];
          worst_key_level[member] = score_occupancy[group * GROUP_WIDTH + member];
          worst_index_level[member] = {score_treelet[group * GROUP_WIDTH + member], 7'(group * GROUP_WIDTH + member)};
        end
        for (int width = GROUP_WIDTH / 2; width >= 1; width = width / 2) begin
          for (int pair = 0; pair < width; pair++) begin
            logic take_low;
            take_low = best_valid_level[2 * pair]
                       && (!best_valid_level[2 * pair + 1]
                           || best_key_level[2 * pair] >= best_key_level[2 * pair + 1]);
            best_valid_level[pair] = best_valid_level[2 * pair] || best_valid_level[2 * pair + 1];
            best_key_level[pair] = take_low ? best_key_level[2 * pair] : best_key_level[2 * pair + 1];
            best_index_level[pair] = take_low ? best_index_level[2 * pair] : best_index_level[2 * pair + 1];
            take_low = worst_valid_level[2 * pair]
                       && (!worst_valid_level[2 * pair + 1]
                           || worst_key_level[2 * pair] <= worst_key_level[2 * pair + 1]);
            worst_valid_level[pair] = worst_valid_level[2 * pair] || worst_valid_level[2 * pair + 1];
            worst_key_level[pair] = take_low ? worst_key_level[2 * pair] : worst_key_level[2 * pair + 1];
            worst_index_level[pair] = take_low ? worst_index_level[2 * pair] : worst_index_level[2 * pair + 1];
          end
        end
        stage1_best_valid[group] <= best_valid_level[0];
        stage1_best_key[group] <= best_key_level[0];
        stage1_best_index[group] <= {best_index_level[0][14:7], best_index_level[0][MEMBER_BITS-1:0]};
        stage1_worst_valid[group] <= worst_valid_level[0];
        stage1_worst_key[group] <= worst_key_level[0];
        stage1_worst_index[group] <= {worst_index_level[0][14:7], worst_index_level[0][MEMBER_BITS-1:0]};
      end
    end
  end

  // stage 2: 16 to 4
  always_ff @(posedge clock) begin
    if (reset) begin
      stage2_best_valid <= '0;
      stage2_worst_valid <= '0;
    end else begin
      for (int group = 0; group < 4; group++) begin
        logic [3:0] best_valid_level;
        logic [3:0][BEST_KEY_WIDTH-1:0] best_key_level;
        logic [3:0][14:0] best_index_level;
        logic [3:0] worst_valid_level;
        logic [3:0][9:0] worst_key_level;
        logic [3:0][14:0] worst_index_level;
        for (int member = 0; member < 4; member++) begin
          best_valid_level[member] = stage1_best_valid[group * 4 + member];
          best_key_level[member] = stage1_best_key[group * 4 + member];
          best_index_level[member] = {stage1_best_index[group * 4 + member][STAGE1_WIDTH-1:MEMBER_BITS],
                                      7'((group * 4 + member) * GROUP_WIDTH)
                                      | 7'(stage1_best_index[group * 4 + member][MEMBER_BITS-1:0])};
          worst_valid_level[member] = stage1_worst_valid[group * 4 + member];
          worst_key_level[member] = stage1_worst_key[group * 4 + member];
          worst_index_level[member] = {stage1_worst_index[group * 4 + member][STAGE1_WIDTH-1:MEMBER_BITS],
                                       7'((group * 4 + member) * GROUP_WIDTH)
                                       | 7'(stage1_worst_index[group * 4 + member][MEMBER_BITS-1:0])};
        end
        for (int width = 2; width >= 1; width = width / 2) begin
          for (int pair = 0; pair < width; pair++) begin
            logic take_low;
            take_low = best_valid_level[2 * pair]
                       && (!best_valid_level[2 * pair + 1]
                           || best_key_level[2 * pair] >= best_key_level[2 * pair + 1]);
            best_valid_level[pair] = best_valid_level[2 * pair] || best_valid_level[2 * pair + 1];
            best_key_level[pair] = take_low ? best_key_level[2 * pair] : best_key_level[2 * pair + 1];
            best_index_level[pair] = take_low ? best_index_level[2 * pair] : best_index_level[2 * pair + 1];
            take_low = worst_valid_level[2 * pair]
                       && (!worst_valid_level[2 * pair + 1]
                           || worst_key_level[2 * pair] <= worst_key_level[2 * pair + 1]);
            worst_valid_level[pair] = worst_valid_level[2 * pair] || worst_valid_level[2 * pair + 1];
            worst_key_level[pair] = take_low ? worst_key_level[2 * pair] : worst_key_level[2 * pair + 1];
            worst_index_level[pair] = take_low ? worst_index_level[2 * pair] : worst_index_level[2 * pair + 1];
          end
        end
        stage2_best_valid[group] <= best_valid_level[0];
        stage2_best_key[group] <= best_key_level[0];
        stage2_best_index[group] <= {best_index_level[0][14:7], best_index_level[0][MEMBER_BITS+1:0]};
        stage2_worst_valid[group] <= worst_valid_level[0];
        stage2_worst_key[group] <= worst_key_level[0];
        stage2_worst_index[group] <= {worst_index_level[0][14:7], worst_index_level[0][MEMBER_BITS+1:0]};
      end
    end
  end

  // stage 3: 4 to 1
  always_ff @(posedge clock) begin
    if (reset) begin
      best_valid <= 1'b0;
      victim_valid <= 1'b0;
    end else begin
      logic [3:0] best_valid_level;
      logic [3:0][BEST_KEY_WIDTH-1:0] best_key_level;
      logic [3:0][14:0] best_index_level;
      logic [3:0] worst_valid_level;
      logic [3:0][9:0] worst_key_level;
      logic [3:0][14:0] worst_index_level;
      best_valid_level = stage2_best_valid;
      best_key_level = stage2_best_key;
      for (int member = 0; member < 4; member++) begin
        best_index_level[member] = {stage2_best_index[member][STAGE2_WIDTH-1:MEMBER_BITS+2],
                                    7'(member * 4 * GROUP_WIDTH)
                                    | 7'(stage2_best_index[member][MEMBER_BITS+1:0])};
        worst_index_level[member] = {stage2_worst_index[member][STAGE2_WIDTH-1:MEMBER_BITS+2],
                                     7'(member * 4 * GROUP_WIDTH)
                                     | 7'(stage2_worst_index[member][MEMBER_BITS+1:0])};
      end
      worst_valid_level = stage2_worst_valid;
      worst_key_level = stage2_worst_key;
      for (int width = 2; width >= 1; width = width / 2) begin
        for (int pair = 0; pair < width; pair++) begin
          logic take_low;
          take_low = best_valid_level[2 * pair]
                     && (!best_valid_level[2 * pair + 1]
                         || best_key_level[2 * pair] >= best_key_level[2 * pair + 1]);
          best_valid_level[pair] = best_valid_level[2 * pair] || best_valid_level[2 * pair + 1];
          best_key_level[pair] = take_low ? best_key_level[2 * pair] : best_key_level[2 * pair + 1];
          best_index_level[pair] = take_low ? best_index_level[2 * pair] : best_index_level[2 * pair + 1];
          take_low = worst_valid_level[2 * pair]
                     && (!worst_valid_level[2 * pair + 1]
                         || worst_key_level[2 * pair] <= worst_key_level[2 * pair + 1]);
          worst_valid_level[pair] = worst_valid_level[2 * pair] || worst_valid_level[2 * pair + 1];
          worst_key_level[pair] = take_low ? worst_key_level[2 * pair] : worst_key_level[2 * pair + 1];
          worst_index_level[pair] = take_low ? worst_index_level[2 * pair] : worst_index_level[2 * pair + 1];
        end
      end
      best_valid <= best_valid_level[0];
      best_entry <= INDEX_WIDTH'(best_index_level[0][6:0]);
      best_treelet <= best_index_level[0][14:7];
      victim_valid <= worst_valid_level[0];
      victim_entry <= INDEX_WIDTH'(worst_index_level[0][6:0]);
      victim_treelet <= worst_index_level[0][14:7];
    end
  end

endmodule
