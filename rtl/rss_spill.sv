// Spill engine: spill-out, read-back, the spilled map and the spill table.
// Spill-out claims the scheduler's victim and takes its head blocks one at a
// time onto a list of up to four held blocks, reads their rays from the pool
// and writes them in bursts that never cross a 128-byte line. Up to four
// victims may have bursts outstanding; each stays SPILLING until its last
// burst is answered. The table count and the ray counts change only on an
// OKAY write response, and only then is a block released. After a write error
// every held block goes back to the head of its queue and spilling stops until
// the error bit is cleared; after a noc reset every burst without a response
// is written again. Read-back serves the current stream, then the next one
// once its fetch is issued, and issues a burst only against pool space already
// reserved for all its beats.

module rss_spill #(
  parameter int QUEUES = 64,
  parameter int INDEX_WIDTH = $clog2(QUEUES)
) (
  input  logic clock,
  input  logic reset,
  input  logic run_enable,
  input  logic link_up,

  // configuration
  input  logic spill_enable,
  input  logic write_error_flag,
  input  logic [39:16] spill_base_address,
  input  logic [6:0] spill_low,
  input  logic [9:0] spill_max,
  input  logic free_any,
  input  logic [1:0][6:0] free_bank_count,
  input  logic ingress_starved,
  input  logic entry_wait,
  output logic full_start,
  output logic entry_pressure,

  // queue table
  input  logic [QUEUES-1:0][1:0] entry_state,
  input  logic [QUEUES-1:0][7:0] entry_treelet,
  input  logic [QUEUES-1:0] entry_has_blocks,
  input  logic [QUEUES-1:0][6:0] entry_head,
  input  logic [QUEUES-1:0][6:0] entry_tail,
  input  logic [QUEUES-1:0][9:0] entry_resident,
  input  logic [QUEUES-1:0][11:0] entry_spilled,
  input  logic free_high_valid,
  input  logic [INDEX_WIDTH-1:0] free_high_entry,
  input  logic claim_valid,
  output logic readmit_valid,
  output logic [QUEUES-1:0] readmit_select,
  output logic [7:0] readmit_treelet,
  output logic load_valid,
  output logic [INDEX_WIDTH-1:0] load_entry,
  output logic [11:0] load_spilled,
  output logic spill_claim_valid,
  output logic [INDEX_WIDTH-1:0] spill_claim_entry,
  output logic take_valid,
  output logic [QUEUES-1:0] take_select,
  output logic take_empties,
  output logic [6:0] take_new_head,
  output logic take_count_valid,
  output logic [2:0] take_count,
  output logic return_valid,
  output logic [QUEUES-1:0] return_select,
  output logic [6:0] return_block,
  output logic [2:0] return_count,
  output logic commit_valid,
  output logic [INDEX_WIDTH-1:0] commit_entry,
  output logic [2:0] commit_beats,
  output logic spill_end_valid,
  output logic [INDEX_WIDTH-1:0] spill_end_entry,
  output logic [QUEUES-1:0] spill_end_select,
  output logic [7:0] spill_end_treelet,
  output logic spill_end_try_free,
  output logic spill_block_valid,
  output logic [INDEX_WIDTH-1:0] spill_block_entry,
  input  logic map_set_valid,
  input  logic [7:0] map_set_treelet,
  input  logic map_clear_valid,
  input  logic [7:0] map_clear_treelet,
  output logic [255:0] spilled_map,

  // streams
  input  logic current_valid,
  input  logic [INDEX_WIDTH-1:0] current_entry,
  input  logic next_valid,
  input  logic [INDEX_WIDTH-1:0] next_entry,
  input  logic next_fetch_issued,
  input  logic next_choose_valid,
  input  logic [INDEX_WIDTH-1:0] next_choose_entry,

  // scheduler victim
  input  logic victim_valid,
  input  logic [INDEX_WIDTH-1:0] victim_entry,
  input  logic [7:0] victim_treelet,

  // allocator
  input  logic [127:0][6:0] link_table,
  input  logic [127:0][3:0] slot_valid,
  input  logic slot_set_valid,
  input  logic [6:0] slot_set_block,
  input  logic [1:0] slot_set_slot,
  output logic link_write_valid,
  output logic [6:0] link_write_block,
  output logic [6:0] link_write_value,
  output logic block_release_valid,
  output logic [6:0] block_release_block,
  output logic slot_clear_valid,
  output logic [6:0] slot_clear_block,
  output logic [3:0] slot_clear_mask,
  input  logic [1:0] readback_ready_valid,

  // pool
  output logic spill_read_valid,
  output logic spill_read_bank,
  output logic [7:0] spill_read_address,
  output logic spill_urgent,
  input  logic spill_grant,
  input  logic spill_data_valid,
  input  logic [255:0] spill_data,

  // read-back lane
  output logic readback_busy,
  output logic [INDEX_WIDTH-1:0] readback_entry,
  output logic readback_claim,
  input  logic readback_lane_room,
  input  logic readback_consume_valid,
  input  logic readback_consume_written,
  input  logic readback_block_valid,
  input  logic readback_burst_end,

  // spill table SRAM
  output logic table_ce,
  output logic table_we,
  output logic [7:0] table_address,
  output logic [63:0] table_write_data,
  input  logic [63:40] table_read_data,

  // AXI requests
  output logic write_req_valid,
  input  logic write_req_ready,
  output logic [39:0] write_req_address,
  output logic [1:0] write_req_length,
  output logic write_data_valid,
  input  logic write_data_ready,
  output logic [255:0] write_data_beat,
  output logic write_data_last,
  input  logic write_rsp_valid,
  output logic write_rsp_ready,
  input  logic [1:0] write_rsp_response,
  output logic read_req_valid,
  input  logic read_req_ready,
  output logic [39:0] read_req_address,
  output logic [1:0] read_req_length,

  // events
  output logic [2:0] rays_committed,
  output logic write_error,
  output logic ray_read_back,
  output logic ray_lost
);

  localparam logic [1:0] STATE_FREE = 2'd0;
  localparam logic [1:0] STATE_ACTIVE = 2'd1;
  localparam logic [1:0] STATE_SPILLING = 2'd2;
  localparam logic [1:0] STATE_LOADING = 2'd3;

  // spill table operations
  localparam logic [2:0] OPERATION_NONE = 3'd0;
  localparam logic [2:0] OPERATION_LOAD = 3'd1;
  localparam logic [2:0] OPERATION_VICTIM = 3'd2;
  localparam logic [2:0] OPERATION_READBACK = 3'd3;
  localparam logic [2:0] OPERATION_WRITE = 3'd4;

  // spill-out states
  localparam logic [2:0] SPILL_IDLE = 3'd0;
  localparam logic [2:0] SPILL_TABLE = 3'd1;
  localparam logic [2:0] SPILL_PREPARE = 3'd2;
  localparam logic [2:0] SPILL_TAKE = 3'd3;
  localparam logic [2:0] SPILL_RETURN = 3'd4;

  // victims whose bursts may be outstanding together
  localparam int CONTEXTS = 4;

  // a spill region holds 2048 rays and a take moves at most one block of four
  localparam logic [11:0] RING_TAKE_LIMIT = 12'd2044;

  // burst issue states
  localparam logic [1:0] ISSUE_IDLE = 2'd0;
  localparam logic [1:0] ISSUE_ADDRESS = 2'd1;
  localparam logic [1:0] ISSUE_DATA = 2'd2;

  // read-back states
  localparam logic [1:0] READBACK_IDLE = 2'd0;
  localparam logic [1:0] READBACK_TABLE = 2'd1;
  localparam logic [1:0] READBACK_RUN = 2'd2;
  localparam logic [1:0] READBACK_FINISH = 2'd3;

  function automatic logic [2:0] count_slots(input logic [3:0] slots);
    return 3'(slots[0]) + 3'(slots[1]) + 3'(slots[2]) + 3'(slots[3]);
  endfunction

  // lowest set slots that fit before the line end
  function automatic logic [3:0] first_slots(input logic [3:0] slots, input logic [1:0] offset);
    logic [3:0] result;
    logic [2:0] seen;
    result = '0;
    seen = '0;
    for (int slot = 0; slot < 4; slot++) begin
      if (slots[slot] && seen < 3'd4 - 3'(offset)) begin
        result[slot] = 1'b1;
      end
      seen = seen + 3'(slots[slot]);
    end
    return result;
  endfunction

  // slot of the beat with the given number
  function automatic logic [1:0] beat_slot(input logic [3:0] slots, input logic [1:0] beat);
    logic [1:0] result;
    logic [2:0] seen;
    result = '0;
    seen = '0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (slots[slot]) begin
        result = 2'(slot);
      end
    end
    for (int slot = 0; slot < 4; slot++) begin
      if (slots[slot]) begin
        if (seen == {1'b0, beat}) begin
          result = 2'(slot);
        end
        seen = seen + 3'd1;
      end
    end
    return result;
  endfunction

  // spill table sequencer
  logic [2:0] operation_issue;
  logic [2:0] operation_stage1;
  logic [2:0] operation_stage2;
  logic operation_busy;
  logic [INDEX_WIDTH-1:0] load_candidate;
  logic load_candidate_valid;
  logic [INDEX_WIDTH-1:0] operation_entry_stage1;
  logic [INDEX_WIDTH-1:0] operation_entry_stage2;
  logic [11:0] table_read_index;
  logic [11:0] table_count;

  // spill-out
  logic [2:0] spill_state;
  logic spill_active;
  logic spill_allowed;
  logic spill_wanted;
  logic spill_whole;
  logic [3:0] entry_wait_count;
  logic [7:0] emptier_bank_double;
  logic pool_low;
  logic pool_recovered;
  logic spill_limit;
  logic spill_limit_valid;
  logic prepare_stop;
  logic prepare_take;
  logic return_start;
  logic return_continue;
  logic block_held;
  logic [INDEX_WIDTH-1:0] block_held_entry;
  logic spill_taking;
  logic [1:0] spill_context;
  logic [INDEX_WIDTH-1:0] spill_entry;
  logic [QUEUES-1:0] spill_select;
  logic [7:0] spill_treelet;
  logic [6:0] victim_head;
  logic [6:0] victim_tail;
  logic victim_has_blocks;
  logic [9:0] victim_resident;
  logic [11:0] spill_read_index;
  logic [10:0] spill_write_index;
  logic [9:0] taken_rays;
  logic [11:0] ring_count;
  logic [11:0] ring_after_take;
  logic ring_full;

  // victim contexts
  logic [CONTEXTS-1:0] context_valid;
  logic [CONTEXTS-1:0][INDEX_WIDTH-1:0] context_entry;
  logic [CONTEXTS-1:0][7:0] context_treelet;
  logic [1:0] spill_end_context;
  logic context_free_found;
  logic [1:0] context_free_index;
  logic context_end_found;
  logic [1:0] context_end_index;
  logic [QUEUES-1:0] entry_spilled_any;
  logic [CONTEXTS-1:0] context_spilled_any;
  logic pending_next_valid;
  logic [INDEX_WIDTH-1:0] pending_next_entry;
  logic [3:0] record_next_valid;
  logic taking_next;
  logic returning_next;

  // spill table write after a commit
  logic spill_pending_valid;
  logic [INDEX_WIDTH-1:0] spill_pending_entry;
  logic [7:0] spill_pending_treelet;
  logic [11:0] spill_pending_read_index;
  logic [11:0] spill_pending_count;
  logic [10:0] response_end_index;
  logic [10:0] ring_commit_difference;
  logic [11:0] ring_commit_count;
  logic spill_error_stop;
  logic victim_claim;
  logic [6:0] take_block;
  logic [3:0] take_stored_slots;
  logic fill_valid;
  logic [6:0] fill_block;
  logic [1:0] fill_slot;
  logic [3:0] take_fill_slots;
  logic [3:0] take_slots;
  logic [2:0] take_rays;
  logic [2:0] take_first_beats;
  logic [1:0] take_offset;
  logic [3:0] take_first_slots;
  logic [INDEX_WIDTH-1:0] return_next_entry;
  logic [6:0] return_head;
  logic return_has_blocks;

  // held blocks
  logic [3:0] record_valid;
  logic [3:0][6:0] record_block;
  logic [3:0][INDEX_WIDTH-1:0] record_entry;
  logic [3:0][7:0] record_treelet;
  logic [3:0][11:0] record_read_index;
  logic [3:0][1:0][3:0] record_slots;
  logic [3:0][1:0][2:0] record_beats;
  logic [3:0][1:0] record_done;
  logic [3:0][10:0] record_index;
  logic [1:0] record_take_pointer;
  logic [2:0] record_count;
  logic [1:0] return_pointer;

  // burst issue
  logic [1:0] issue_state;
  logic [1:0] issue_record;
  logic issue_burst;
  logic [1:0] issue_beat;
  logic [2:0] issue_beats;
  logic issue_available;
  logic [1:0] response_record;
  logic response_burst;
  logic [2:0] bursts_outstanding;
  logic response_okay;
  logic response_error;
  logic [2:0] response_beats;
  logic record_complete;

  // write staging
  logic [3:0][255:0] staging_data;
  logic [3:0] staging_last;
  logic [3:0] staging_valid;
  logic [1:0] staging_write_pointer;
  logic [1:0] staging_read_pointer;
  logic [2:0] staging_reserved;
  logic [1:0] flight_valid;
  logic [1:0] flight_last;
  logic staging_pop;

  // read-back
  logic [1:0] readback_state;
  logic [7:0] readback_treelet;
  logic [11:0] readback_read_index;
  logic [11:0] readback_count;
  logic [11:0] readback_issue_index;
  logic [11:0] readback_issue_remaining;
  logic [3:0] readback_beats_outstanding;
  logic [1:0] readback_bursts_outstanding;
  logic readback_dirty;
  logic [2:0] readback_burst_beats;
  logic readback_issue;
  logic readback_target_current;
  logic readback_target_next;
  logic readback_held;

  // readmission
  logic [3:0] map_chunk;
  logic readmit_candidate_valid;
  logic [7:0] readmit_candidate;
  logic [15:0] chunk_bits;
  logic readmit_choose;
  logic readmit_pending;
  logic [QUEUES-1:0] readmit_pending_select;
  logic readmit_pending_free;
  logic [7:0] readmit_pending_treelet;

  // ---------------------------------------------------------------
  // spilled map

  always_ff @(posedge clock) begin
    if (reset) begin
      spilled_map <= '0;
    end else begin
      for (int treelet = 0; treelet < 256; treelet++) begin
        if (map_set_valid && map_set_treelet == 8'(treelet)) begin
          spilled_map[treelet] <= 1'b1;
        end else if ((map_clear_valid && map_clear_treelet == 8'(treelet))
                     || (readmit_valid && readmit_treelet == 8'(treelet))) begin
          spilled_map[treelet] <= 1'b0;
        end
      end
    end
  end

  // readmission scan, sixteen treelets a cycle
  assign chunk_bits = spilled_map[16 * map_chunk +: 16];

  always_ff @(posedge clock) begin
    if (reset) begin
      map_chunk <= '0;
      readmit_candidate_valid <= 1'b0;
      readmit_candidate <= '0;
    end else begin
      if (readmit_valid || !readmit_candidate_valid || !spilled_map[readmit_candidate]) begin
        readmit_candidate_valid <= chunk_bits != 16'd0;
        for (int bit_index = 15; bit_index >= 0; bit_index--) begin
          if (chunk_bits[bit_index]) begin
            readmit_candidate <= {map_chunk, 4'(bit_index)};
          end
        end
        map_chunk <= map_chunk + 4'd1;
      end
    end
  end

  // Readmission is chosen one cycle and made the next. The choice already
  // drops a treelet that a claim takes from the map in the cycle of the
  // choice. The second cycle checks the entry again, in parallel with the
  // claim.
  assign readmit_choose = run_enable
                          && readmit_candidate_valid
                          && spilled_map[readmit_candidate]
                          && !(map_clear_valid && map_clear_treelet == readmit_candidate)
                          && free_high_valid
                          && !load_candidate_valid
                          && !readmit_valid;

  always_ff @(posedge clock) begin
    if (reset) begin
      readmit_pending <= 1'b0;
    end else begin
      readmit_pending <= readmit_choose;
    end
  end

  always_ff @(posedge clock) begin
    for (int entry = 0; entry < QUEUES; entry++) begin
      readmit_pending_select[entry] <= free_high_entry == INDEX_WIDTH'(entry);
    end
    readmit_pending_treelet <= readmit_candidate;
  end

  always_comb begin
    readmit_pending_free = 1'b0;
    for (int entry = 0; entry < QUEUES; entry++) begin
      if (readmit_pending_select[entry] && entry_state[entry] == STATE_FREE) begin
        readmit_pending_free = 1'b1;
      end
    end
  end

  assign readmit_valid = run_enable
                         && readmit_pending
                         && readmit_pending_free
                         && !claim_valid
                         && !load_candidate_valid;
  assign readmit_select = readmit_pending_select;
  assign readmit_treelet = readmit_pending_treelet;

  // ---------------------------------------------------------------
  // spill table sequencer

  always_ff @(posedge clock) begin
    if (reset) begin
      load_candidate_valid <= 1'b0;
      load_candidate <= '0;
    end else begin
      load_candidate_valid <= 1'b0;
      for (int entry = QUEUES - 1; entry >= 0; entry--) begin
        if (entry_state[entry] == STATE_LOADING) begin
          load_candidate_valid <= 1'b1;
          load_candidate <= INDEX_WIDTH'(entry);
        end
      end
    end
  end

  assign operation_busy = operation_stage1 != OPERATION_NONE || operation_stage2 != OPERATION_NONE;

  always_comb begin
    operation_issue = OPERATION_NONE;
    if (!operation_busy) begin
      if (spill_pending_valid || (readback_dirty && readback_state == READBACK_FINISH)) begin
        operation_issue = OPERATION_WRITE;
      end else if (spill_state == SPILL_TABLE) begin
        operation_issue = OPERATION_VICTIM;
      end else if (readback_state == READBACK_TABLE) begin
        operation_issue = OPERATION_READBACK;
      end else if (load_candidate_valid && entry_state[load_candidate] == STATE_LOADING) begin
        operation_issue = OPERATION_LOAD;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      operation_stage1 <= OPERATION_NONE;
      operation_stage2 <= OPERATION_NONE;
      table_ce <= 1'b0;
      table_we <= 1'b0;
      table_address <= '0;
      table_write_data <= '0;
      operation_entry_stage1 <= '0;
      operation_entry_stage2 <= '0;
    end else begin
      operation_stage1 <= operation_issue;
      operation_stage2 <= operation_stage1 == OPERATION_WRITE ? OPERATION_NONE : operation_stage1;
      operation_entry_stage2 <= operation_entry_stage1;
      table_ce <= operation_issue != OPERATION_NONE;
      table_we <= operation_issue == OPERATION_WRITE;
      case (operation_issue)
        OPERATION_WRITE: begin
          if (spill_pending_valid) begin
            table_address <= spill_pending_treelet;
            table_write_data <= {spill_pending_read_index, spill_pending_count, 40'd0};
          end else begin
            table_address <= readback_treelet;
            table_write_data <= {readback_read_index, readback_count, 40'd0};
          end
        end
        OPERATION_VICTIM: begin
          table_address <= spill_treelet;
        end
        OPERATION_READBACK: begin
          table_address <= readback_treelet;
        end
        OPERATION_LOAD: begin
          table_address <= entry_treelet[load_candidate];
          operation_entry_stage1 <= load_candidate;
        end
        default: begin
        end
      endcase
    end
  end

  assign table_read_index = table_read_data[63:52];
  assign table_count = table_read_data[51:40];

  assign load_valid = operation_stage2 == OPERATION_LOAD;
  assign load_entry = operation_entry_stage2;
  assign load_spilled = table_count;

  // ---------------------------------------------------------------
  // spill-out

  assign spill_allowed = spill_enable && !write_error_flag && run_enable;

  // low-water mark on the emptier bank, as twice its free blocks
  assign emptier_bank_double = (free_bank_count[0] < free_bank_count[1])
                               ? {free_bank_count[0], 1'b0}
                               : {free_bank_count[1], 1'b0};
  assign pool_low = emptier_bank_double < {1'b0, spill_low};
  assign pool_recovered = emptier_bank_double >= {1'b0, spill_low} + 8'd9;

  always_ff @(posedge clock) begin
    if (reset) begin
      spill_active <= 1'b0;
      spill_urgent <= 1'b0;
      full_start <= 1'b0;
    end else begin
      if (pool_low || ingress_starved) begin
        spill_active <= 1'b1;
      end else if (pool_recovered) begin
        spill_active <= 1'b0;
      end
      spill_urgent <= pool_low;
      full_start <= pool_low && spill_state == SPILL_IDLE
                    && !(victim_valid && spill_allowed && context_free_found);
    end
  end

  // A ray that waits for an entry first gets one by eviction in the queue
  // table; only when that fails for sixteen cycles is a queue spilled whole.
  always_ff @(posedge clock) begin
    if (reset) begin
      entry_wait_count <= '0;
      entry_pressure <= 1'b0;
    end else begin
      if (!entry_wait) begin
        entry_wait_count <= '0;
      end else if (entry_wait_count != 4'hf) begin
        entry_wait_count <= entry_wait_count + 4'd1;
      end
      entry_pressure <= entry_wait && entry_wait_count == 4'hf;
    end
  end

  assign spill_wanted = spill_active || entry_pressure;

  // Rays of the victim in the pool, resident or taken since its claim. The
  // check is registered, so the first one after a claim waits a cycle. A
  // take moves rays from one term to the other, so the sum is only as old as
  // the appends of the last two cycles.
  always_ff @(posedge clock) begin
    if (reset) begin
      spill_limit <= 1'b0;
      spill_limit_valid <= 1'b0;
    end else begin
      spill_limit <= !spill_whole
                     && 11'(victim_resident) + 11'(taken_rays) >= {1'b0, spill_max};
      spill_limit_valid <= spill_state != SPILL_IDLE;
    end
  end

  // free victim context
  always_comb begin
    context_free_found = 1'b0;
    context_free_index = '0;
    for (int context_index = CONTEXTS - 1; context_index >= 0; context_index--) begin
      if (!context_valid[context_index]) begin
        context_free_found = 1'b1;
        context_free_index = 2'(context_index);
      end
    end
  end

  // claim, checked again in this cycle
  assign victim_claim = spill_state == SPILL_IDLE
                        && !spill_error_stop
                        && context_free_found
                        && spill_wanted
                        && spill_allowed
                        && victim_valid
                        && entry_state[victim_entry] == STATE_ACTIVE
                        && entry_treelet[victim_entry] == victim_treelet
                        && entry_has_blocks[victim_entry]
                        && !(current_valid && current_entry == victim_entry)
                        && !(next_valid && next_entry == victim_entry)
                        && !(next_choose_valid && next_choose_entry == victim_entry)
                        && !(readback_busy && readback_entry == victim_entry);

  assign spill_claim_valid = victim_claim;
  assign spill_claim_entry = victim_entry;

  // victim fields through its one-hot select
  always_comb begin
    victim_head = '0;
    victim_tail = '0;
    victim_has_blocks = 1'b0;
    victim_resident = '0;
    for (int entry = 0; entry < QUEUES; entry++) begin
      if (spill_select[entry]) begin
        victim_head = victim_head | entry_head[entry];
        victim_tail = victim_tail | entry_tail[entry];
        victim_has_blocks = victim_has_blocks | entry_has_blocks[entry];
        victim_resident = victim_resident | entry_resident[entry];
      end
    end
  end

  // The head block and its slot mask are registered in the cycle before the
  // take. Only an ingress write can change that mask in that cycle, because
  // the victim is neither the current stream nor a held block, so the last
  // pool write is registered as it is and added in the take cycle.
  always_ff @(posedge clock) begin
    if (spill_state == SPILL_PREPARE) begin
      take_block <= victim_head;
      take_stored_slots <= slot_valid[victim_head];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= slot_set_valid;
    end
  end

  always_ff @(posedge clock) begin
    fill_block <= slot_set_block;
    fill_slot <= slot_set_slot;
  end

  assign take_fill_slots = (fill_valid && fill_block == take_block) ? (4'b0001 << fill_slot) : 4'b0000;
  assign take_slots = take_stored_slots | take_fill_slots;
  assign take_rays = count_slots(take_slots);
  assign take_offset = spill_write_index[1:0];
  assign take_first_slots = first_slots(take_slots, take_offset);
  assign take_first_beats = count_slots(take_first_slots);

  assign take_valid = spill_state == SPILL_TAKE;
  assign take_select = spill_select;
  assign take_empties = take_block == victim_tail;
  assign take_new_head = link_table[take_block];

  // The ray count of a take reaches the queue table, the write index and the
  // engine's own taken count one cycle later, so that the spill limit sees
  // both counts together. The next take is at least two cycles later.
  always_ff @(posedge clock) begin
    if (reset) begin
      take_count_valid <= 1'b0;
    end else begin
      take_count_valid <= take_valid;
    end
  end

  always_ff @(posedge clock) begin
    take_count <= take_rays;
  end

  // blocks go back to their queue heads, newest first
  assign return_valid = spill_state == SPILL_RETURN && record_valid[return_pointer];
  assign return_block = record_block[return_pointer];
  assign return_count = count_slots((record_slots[return_pointer][0] & ~{4{record_done[return_pointer][0]}})
                                    | (record_slots[return_pointer][1] & ~{4{record_done[return_pointer][1]}}));
  assign link_write_valid = return_valid && return_has_blocks;
  assign link_write_block = record_block[return_pointer];
  assign link_write_value = return_head;

  // next-state terms shared with the state machine
  assign prepare_stop = (!spill_active && !spill_whole) || spill_limit || spill_error_stop || !spill_allowed
                        || !victim_has_blocks || ring_full;
  assign prepare_take = spill_state == SPILL_PREPARE && spill_limit_valid && !prepare_stop && record_count != 3'd4;
  assign return_start = spill_state == SPILL_IDLE
                        && spill_error_stop
                        && record_count != 3'd0
                        && bursts_outstanding == 3'd0
                        && issue_state == ISSUE_IDLE;
  assign return_continue = spill_state == SPILL_RETURN && record_count != 3'd0;

  // Ingress is told one cycle ahead which entry a take or return holds, so
  // that it can register the match with its window.
  assign spill_block_valid = prepare_take || return_start || return_continue;
  assign return_next_entry = return_start ? record_entry[record_take_pointer - 2'd1]
                                          : record_entry[return_pointer - 2'd1];
  assign spill_block_entry = (return_start || return_continue) ? return_next_entry : spill_entry;

  // entry of the next return as a one-hot select
  always_ff @(posedge clock) begin
    for (int entry = 0; entry < QUEUES; entry++) begin
      return_select[entry] <= return_next_entry == INDEX_WIDTH'(entry);
    end
  end

  always_comb begin
    return_head = '0;
    return_has_blocks = 1'b0;
    for (int entry = 0; entry < QUEUES; entry++) begin
      if (return_select[entry]) begin
        return_head = return_head | entry_head[entry];
        return_has_blocks = return_has_blocks | entry_has_blocks[entry];
      end
    end
  end

  // A victim ends once it is no longer taken from and its last burst is
  // answered and written to the spill table. The end is registered, so it is
  // found one cycle ahead from the held blocks, table write, take and return
  // state that this cycle leaves behind. A take only adds blocks of the
  // victim being taken from, which cannot end in the next cycle.
  always_comb begin
    pending_next_valid = response_okay || (spill_pending_valid && operation_issue != OPERATION_WRITE);
    pending_next_entry = response_okay ? record_entry[response_record] : spill_pending_entry;
    for (int record = 0; record < 4; record++) begin
      record_next_valid[record] = record_valid[record]
                                  && !(record_complete && response_record == 2'(record))
                                  && !(return_valid && return_pointer == 2'(record));
    end
    taking_next = spill_taking && !(spill_state == SPILL_PREPARE && spill_limit_valid && prepare_stop);
    returning_next = return_start || return_continue;
  end

  always_comb begin
    context_end_found = 1'b0;
    context_end_index = '0;
    for (int context_index = CONTEXTS - 1; context_index >= 0; context_index--) begin
      logic held;
      held = pending_next_valid && pending_next_entry == context_entry[context_index];
      for (int record = 0; record < 4; record++) begin
        if (record_next_valid[record] && record_entry[record] == context_entry[context_index]) begin
          held = 1'b1;
        end
      end
      if (context_valid[context_index]
          && !(spill_end_valid && spill_end_context == 2'(context_index))
          && !(taking_next && spill_context == 2'(context_index))
          && !returning_next
          && !held) begin
        context_end_found = 1'b1;
        context_end_index = 2'(context_index);
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < QUEUES; entry++) begin
      entry_spilled_any[entry] = entry_spilled[entry] != 12'd0;
    end
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      context_spilled_any[context_index] = entry_spilled_any[context_entry[context_index]];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      spill_end_valid <= 1'b0;
    end else begin
      spill_end_valid <= context_end_found;
    end
  end

  always_ff @(posedge clock) begin
    spill_end_context <= context_end_index;
    spill_end_entry <= context_entry[context_end_index];
    spill_end_treelet <= context_treelet[context_end_index];
    spill_end_try_free <= context_spilled_any[context_end_index];
    for (int entry = 0; entry < QUEUES; entry++) begin
      spill_end_select[entry] <= context_entry[context_end_index] == INDEX_WIDTH'(entry);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      context_valid <= '0;
    end else begin
      if (victim_claim) begin
        context_valid[context_free_index] <= 1'b1;
        context_entry[context_free_index] <= victim_entry;
        context_treelet[context_free_index] <= victim_treelet;
      end
      if (spill_end_valid) begin
        context_valid[spill_end_context] <= 1'b0;
      end
    end
  end

  // Rays of the victim in its ring, committed or not: the count read at the
  // claim plus every take. Takes stop once the next block might not fit.
  assign ring_after_take = ring_count + 12'(take_rays);

  always_ff @(posedge clock) begin
    if (reset) begin
      ring_count <= '0;
      ring_full <= 1'b0;
    end else if (victim_claim) begin
      ring_count <= '0;
      ring_full <= 1'b0;
    end else if (spill_state == SPILL_TABLE && operation_stage2 == OPERATION_VICTIM) begin
      ring_count <= table_count;
      ring_full <= table_count > RING_TAKE_LIMIT;
    end else if (take_valid) begin
      ring_count <= ring_after_take;
      ring_full <= ring_after_take > RING_TAKE_LIMIT;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      spill_state <= SPILL_IDLE;
      spill_taking <= 1'b0;
      spill_context <= '0;
      spill_entry <= '0;
      spill_select <= '0;
      spill_treelet <= '0;
      spill_read_index <= '0;
      spill_write_index <= '0;
      spill_error_stop <= 1'b0;
      spill_whole <= 1'b0;
      taken_rays <= '0;
      return_pointer <= '0;
    end else begin
      case (spill_state)
        SPILL_IDLE: begin
          if (spill_error_stop) begin
            if (record_count == 3'd0) begin
              spill_error_stop <= 1'b0;
            end else if (return_start) begin
              spill_state <= SPILL_RETURN;
              return_pointer <= record_take_pointer - 2'd1;
            end
          end else if (victim_claim) begin
            spill_taking <= 1'b1;
            spill_context <= context_free_index;
            spill_whole <= entry_pressure;
            taken_rays <= '0;
            spill_entry <= victim_entry;
            for (int entry = 0; entry < QUEUES; entry++) begin
              spill_select[entry] <= victim_entry == INDEX_WIDTH'(entry);
            end
            spill_treelet <= victim_treelet;
            if (entry_spilled[victim_entry] == 12'd0) begin
              spill_read_index <= '0;
              spill_write_index <= '0;
              spill_state <= SPILL_PREPARE;
            end else begin
              spill_state <= SPILL_TABLE;
            end
          end
        end
        SPILL_TABLE: begin
          if (operation_stage2 == OPERATION_VICTIM) begin
            spill_read_index <= table_read_index;
            spill_write_index <= table_read_index[10:0] + table_count[10:0];
            spill_state <= SPILL_PREPARE;
          end
        end
        SPILL_PREPARE: begin
          if (take_count_valid) begin
            spill_write_index <= spill_write_index + 11'(take_count);
            taken_rays <= taken_rays + 10'(take_count);
          end
          if (!spill_limit_valid) begin
            spill_state <= SPILL_PREPARE;
          end else if (prepare_stop) begin
            spill_taking <= 1'b0;
            spill_state <= SPILL_IDLE;
          end else if (prepare_take) begin
            spill_state <= SPILL_TAKE;
          end
        end
        SPILL_TAKE: begin
          spill_state <= SPILL_PREPARE;
        end
        SPILL_RETURN: begin
          if (!return_continue) begin
            spill_state <= SPILL_IDLE;
          end else begin
            return_pointer <= return_pointer - 2'd1;
          end
        end
        default: begin
          spill_state <= SPILL_IDLE;
        end
      endcase
      if (response_error) begin
        spill_error_stop <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------
  // held blocks

  // After an error every later response counts as failed too: those bursts
  // lie past the hole in the ring, so their rays go back to the queue.
  assign response_okay = write_rsp_valid && write_rsp_ready && !spill_error_stop
                         && (write_rsp_response == 2'b00 || write_rsp_response == 2'b01);
  assign response_error = write_rsp_valid && write_rsp_ready && !response_okay;
  assign response_beats = record_beats[response_record][response_burst];
  assign record_complete = response_okay
                           && (response_burst ? record_done[response_record][0]
                                              : record_beats[response_record][1] == 3'd0);

  // A response waits while the table write of the last one is pending.
  assign write_rsp_ready = !spill_pending_valid;

  always_ff @(posedge clock) begin
    if (reset) begin
      record_valid <= '0;
      record_done <= '0;
      record_take_pointer <= '0;
      record_count <= '0;
      response_record <= '0;
      response_burst <= 1'b0;
    end else begin
      logic [2:0] count_next;
      count_next = record_count;

      // take a block
      if (take_valid && take_slots != 4'b0000) begin
        record_valid[record_take_pointer] <= 1'b1;
        record_block[record_take_pointer] <= take_block;
        record_entry[record_take_pointer] <= spill_entry;
        record_treelet[record_take_pointer] <= spill_treelet;
        record_read_index[record_take_pointer] <= spill_read_index;
        record_slots[record_take_pointer][0] <= take_first_slots;
        record_slots[record_take_pointer][1] <= take_slots & ~take_first_slots;
        record_beats[record_take_pointer][0] <= take_first_beats;
        record_beats[record_take_pointer][1] <= take_rays - take_first_beats;
        record_done[record_take_pointer] <= 2'b00;
        record_index[record_take_pointer] <= spill_write_index;
        record_take_pointer <= record_take_pointer + 2'd1;
        count_next = count_next + 3'd1;
      end

      // write responses, in order
      if (response_okay || response_error) begin
        if (response_okay) begin
          record_done[response_record][response_burst] <= 1'b1;
        end
        if (!response_burst && record_beats[response_record][1] != 3'd0) begin
          response_burst <= 1'b1;
        end else begin
          response_burst <= 1'b0;
          response_record <= response_record + 2'd1;
        end
        if (record_complete) begin
          record_valid[response_record] <= 1'b0;
          count_next = count_next - 3'd1;
        end
      end

      // blocks returned after an error
      if (return_valid) begin
        record_valid[return_pointer] <= 1'b0;
        count_next = count_next - 3'd1;
      end
      if (spill_state == SPILL_RETURN && record_count == 3'd0) begin
        record_take_pointer <= '0;
        response_record <= '0;
        response_burst <= 1'b0;
      end

      record_count <= count_next;
    end
  end

  assign commit_valid = response_okay;
  assign commit_entry = record_entry[response_record];
  assign commit_beats = response_beats;
  assign block_release_valid = record_complete || (take_valid && take_slots == 4'b0000);
  assign block_release_block = record_complete ? record_block[response_record] : take_block;
  assign slot_clear_valid = response_okay && !record_complete;
  assign slot_clear_block = record_block[response_record];
  assign slot_clear_mask = record_slots[response_record][response_burst];

  // Spill table word after a commit: the ring count runs from the read index
  // to the end of the committed burst. A commit adds at least one ray, so an
  // end index equal to the read index means a full ring of 2048.
  assign response_end_index = record_index[response_record]
                              + 11'(record_beats[response_record][0])
                              + (response_burst ? 11'(record_beats[response_record][1]) : 11'd0);
  assign ring_commit_difference = response_end_index - record_read_index[response_record][10:0];
  assign ring_commit_count = {ring_commit_difference == 11'd0, ring_commit_difference};

  always_ff @(posedge clock) begin
    if (reset) begin
      spill_pending_valid <= 1'b0;
    end else if (response_okay) begin
      spill_pending_valid <= 1'b1;
    end else if (operation_issue == OPERATION_WRITE) begin
      spill_pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (response_okay) begin
      spill_pending_entry <= record_entry[response_record];
      spill_pending_treelet <= record_treelet[response_record];
      spill_pending_read_index <= record_read_index[response_record];
      spill_pending_count <= ring_commit_count;
    end
  end

  // burst issue: address, then one pool read a beat

  assign issue_beats = record_beats[issue_record][issue_burst];
  assign issue_available = record_valid[issue_record]
                           && !record_done[issue_record][issue_burst]
                           && (issue_record != record_take_pointer || record_count == 3'd4)
                           && issue_beats != 3'd0;

  assign spill_read_valid = issue_state == ISSUE_DATA && link_up && staging_reserved != 3'd4;
  assign spill_read_bank = record_block[issue_record][0];
  assign spill_read_address = {record_block[issue_record][6:1],
                               beat_slot(record_slots[issue_record][issue_burst], issue_beat)};

  always_ff @(posedge clock) begin
    if (reset) begin
      issue_state <= ISSUE_IDLE;
      issue_record <= '0;
      issue_burst <= 1'b0;
      issue_beat <= '0;
      bursts_outstanding <= '0;
      write_req_valid <= 1'b0;
      write_req_address <= '0;
      write_req_length <= '0;
    end else if (!link_up || (spill_state == SPILL_RETURN && record_count == 3'd0)) begin
      // restart from the oldest burst without a response
      issue_state <= ISSUE_IDLE;
      issue_record <= response_record;
      issue_burst <= response_burst;
      issue_beat <= '0;
      bursts_outstanding <= '0;
      write_req_valid <= 1'b0;
      if (spill_state == SPILL_RETURN) begin
        issue_record <= '0;
        issue_burst <= 1'b0;
      end
    end else begin
      case (issue_state)
        ISSUE_IDLE: begin
          if (issue_available && run_enable && !spill_error_stop && bursts_outstanding != 3'd4) begin
            write_req_valid <= 1'b1;
            write_req_address <= {spill_base_address + 24'(record_treelet[issue_record]),
                                  issue_burst ? record_index[issue_record] + 11'(record_beats[issue_record][0])
                                              : record_index[issue_record],
                                  5'd0};
            write_req_length <= 2'(issue_beats - 3'd1);
            issue_beat <= '0;
            issue_state <= ISSUE_ADDRESS;
          end
        end
        ISSUE_ADDRESS: begin
          if (write_req_ready) begin
            write_req_valid <= 1'b0;
            issue_state <= ISSUE_DATA;
          end
        end
        ISSUE_DATA: begin
          if (spill_grant) begin
            if (3'(issue_beat) == issue_beats - 3'd1) begin
              issue_state <= ISSUE_IDLE;
              if (!issue_burst && record_beats[issue_record][1] != 3'd0) begin
                issue_burst <= 1'b1;
              end else begin
                issue_burst <= 1'b0;
                issue_record <= issue_record + 2'd1;
              end
            end else begin
              issue_beat <= issue_beat + 2'd1;
            end
          end
        end
        default: begin
          issue_state <= ISSUE_IDLE;
        end
      endcase
      bursts_outstanding <= bursts_outstanding
                            + 3'(issue_state == ISSUE_ADDRESS && write_req_ready)
                            - 3'(response_okay || response_error);
    end
  end

  // ---------------------------------------------------------------
  // write staging: pool read data waits here for the W channel

  assign staging_pop = staging_valid[staging_read_pointer] && write_data_ready;
  assign write_data_valid = staging_valid[staging_read_pointer];
  assign write_data_beat = staging_data[staging_read_pointer];
  assign write_data_last = staging_last[staging_read_pointer];

  always_ff @(posedge clock) begin
    if (reset || !link_up) begin
      flight_valid <= '0;
      flight_last <= '0;
      staging_valid <= '0;
      staging_write_pointer <= '0;
      staging_read_pointer <= '0;
      staging_reserved <= '0;
    end else begin
      flight_valid <= {flight_valid[0], spill_grant};
      flight_last <= {flight_last[0], 3'(issue_beat) == issue_beats - 3'd1};
      if (flight_valid[1]) begin
        staging_valid[staging_write_pointer] <= 1'b1;
        staging_last[staging_write_pointer] <= flight_last[1];
        staging_write_pointer <= staging_write_pointer + 2'd1;
      end
      if (staging_pop) begin
        staging_valid[staging_read_pointer] <= 1'b0;
        staging_read_pointer <= staging_read_pointer + 2'd1;
      end
      staging_reserved <= staging_reserved + 3'(spill_grant) - 3'(staging_pop);
    end
  end

  always_ff @(posedge clock) begin
    if (flight_valid[1]) begin
      staging_data[staging_write_pointer] <= spill_data;
    end
  end

  // ---------------------------------------------------------------
  // read-back

  assign readback_target_current = current_valid
                                   && entry_state[current_entry] == STATE_ACTIVE
                                   && entry_spilled[current_entry] != 12'd0;
  assign readback_target_next = next_valid
                                && next_fetch_issued
                                && entry_state[next_entry] == STATE_ACTIVE
                                && entry_spilled[next_entry] != 12'd0;

  assign readback_busy = readback_state != READBACK_IDLE;
  assign readback_held = (current_valid && current_entry == readback_entry)
                         || (next_valid && next_entry == readback_entry);
  assign readback_burst_beats = (readback_issue_remaining < 12'd4 - 12'(readback_issue_index[1:0]))
                                ? readback_issue_remaining[2:0]
                                : 3'd4 - 3'(readback_issue_index[1:0]);
  // The next stream's read-back never uses the reserve, and only one burst
  // is outstanding while no block is free apart from it. The free map flag
  // is a flop, since the issue reaches the allocation loop.
  assign readback_issue = readback_state == READBACK_RUN
                          && link_up
                          && run_enable
                          && !read_req_valid
                          && readback_issue_remaining != 12'd0
                          && readback_bursts_outstanding != 2'd2
                          && (free_any || readback_bursts_outstanding == 2'd0)
                          && (free_any || (current_valid && current_entry == readback_entry))
                          && readback_ready_valid != 2'b00
                          && readback_lane_room;

  // each burst takes a whole read-back block
  assign readback_claim = readback_issue;

  always_ff @(posedge clock) begin
    if (reset) begin
      readback_state <= READBACK_IDLE;
      readback_entry <= '0;
      readback_treelet <= '0;
      readback_read_index <= '0;
      readback_count <= '0;
      readback_issue_index <= '0;
      readback_issue_remaining <= '0;
      readback_beats_outstanding <= '0;
      readback_bursts_outstanding <= '0;
      readback_dirty <= 1'b0;
      read_req_valid <= 1'b0;
      read_req_address <= '0;
      read_req_length <= '0;
    end else begin
      case (readback_state)
        READBACK_IDLE: begin
          if (run_enable && readback_target_current) begin
            readback_entry <= current_entry;
            readback_treelet <= entry_treelet[current_entry];
            readback_state <= READBACK_TABLE;
          end else if (run_enable && readback_target_next) begin
            readback_entry <= next_entry;
            readback_treelet <= entry_treelet[next_entry];
            readback_state <= READBACK_TABLE;
          end
        end
        READBACK_TABLE: begin
          if (operation_stage2 == OPERATION_READBACK) begin
            readback_read_index <= table_read_index;
            readback_count <= table_count;
            readback_issue_index <= table_read_index;
            readback_issue_remaining <= table_count;
            readback_state <= READBACK_RUN;
          end
        end
        // A next stream dropped after a failed fetch issues no more bursts
        // and keeps its read index and count for a later start.
        READBACK_RUN: begin
          if (readback_count == 12'd0 || (readback_consume_valid && readback_count == 12'd1)
              || !readback_held) begin
            readback_state <= READBACK_FINISH;
          end
        end
        READBACK_FINISH: begin
          if (readback_beats_outstanding == 4'd0 && !readback_block_valid && !readback_dirty
              && operation_stage1 == OPERATION_NONE) begin
            readback_state <= READBACK_IDLE;
          end
        end
        default: begin
          readback_state <= READBACK_IDLE;
        end
      endcase

      // beats consumed, written or dropped
      if (readback_consume_valid) begin
        readback_read_index <= (readback_read_index + 12'd1) & 12'h7ff;
        readback_count <= readback_count - 12'd1;
        readback_dirty <= 1'b1;
      end else if (operation_issue == OPERATION_WRITE && !spill_pending_valid) begin
        readback_dirty <= 1'b0;
      end

      // requests
      if (!link_up) begin
        read_req_valid <= 1'b0;
        readback_beats_outstanding <= '0;
        readback_bursts_outstanding <= '0;
        readback_issue_index <= readback_read_index;
        readback_issue_remaining <= readback_count;
      end else begin
        if (readback_issue) begin
          read_req_valid <= 1'b1;
          read_req_address <= {spill_base_address + 24'(readback_treelet),
                               readback_issue_index[10:0], 5'd0};
          read_req_length <= 2'(readback_burst_beats - 3'd1);
          readback_issue_index <= (readback_issue_index + 12'(readback_burst_beats)) & 12'h7ff;
          readback_issue_remaining <= readback_issue_remaining - 12'(readback_burst_beats);
        end else if (read_req_ready) begin
          read_req_valid <= 1'b0;
        end
        readback_beats_outstanding <= readback_beats_outstanding
                                      + (readback_issue ? 4'(readback_burst_beats) : 4'd0)
                                      - 4'(readback_consume_valid);
        readback_bursts_outstanding <= readback_bursts_outstanding
                                       + 2'(readback_issue)
                                       - 2'(readback_burst_end);
      end
    end
  end

  // ---------------------------------------------------------------
  // events

  assign rays_committed = response_okay ? response_beats : 3'd0;
  assign write_error = write_rsp_valid && write_rsp_ready
                       && (write_rsp_response == 2'b10 || write_rsp_response == 2'b11);
  assign ray_read_back = readback_consume_valid && readback_consume_written;
  assign ray_lost = readback_consume_valid && !readback_consume_written;

  // ---------------------------------------------------------------
  // assertions

  always_ff @(posedge clock) begin
    if (reset) begin
      block_held <= 1'b0;
      block_held_entry <= '0;
    end else begin
      block_held <= spill_block_valid;
      block_held_entry <= spill_block_entry;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset) begin
      if (victim_claim) begin
        assert (!(current_valid && current_entry == victim_entry) && !(next_valid && next_entry == victim_entry))
          else $error("spill claimed the current or next stream");
      end
      if (take_valid) begin
        assert (!(current_valid && current_entry == spill_entry) && !(next_valid && next_entry == spill_entry))
          else $error("spill took a block of the current or next stream");
      end
      if (spill_state != SPILL_IDLE) begin
        for (int entry = 0; entry < QUEUES; entry++) begin
          assert (spill_select[entry] == (spill_entry == INDEX_WIDTH'(entry)))
            else $error("victim select out of step with entry %0d", spill_entry);
        end
      end
      if (take_valid) begin
        assert (take_slots == slot_valid[take_block])
          else $error("registered slot mask %b of block %0d differs from %b", take_slots, take_block,
                      slot_valid[take_block]);
      end
      if (take_valid) begin
        assert (ring_after_take <= 12'd2048)
          else $error("spill take of entry %0d passes its ring", spill_entry);
      end
      if (take_count_valid) begin
        assert (spill_state == SPILL_PREPARE)
          else $error("take count applied outside the prepare step");
      end
      if (return_valid) begin
        for (int entry = 0; entry < QUEUES; entry++) begin
          assert (return_select[entry] == (record_entry[return_pointer] == INDEX_WIDTH'(entry)))
            else $error("return select out of step with entry %0d", record_entry[return_pointer]);
        end
      end
      if (spill_end_valid) begin
        assert (context_valid[spill_end_context]
                && context_entry[spill_end_context] == spill_end_entry
                && context_treelet[spill_end_context] == entry_treelet[spill_end_entry]
                && entry_state[spill_end_entry] == STATE_SPILLING
                && spill_end_try_free == (entry_spilled[spill_end_entry] != 12'd0))
          else $error("spill end of entry %0d no longer holds", spill_end_entry);
        for (int record = 0; record < 4; record++) begin
          assert (!(record_valid[record] && record_entry[record] == spill_end_entry))
            else $error("spill end of entry %0d while a block is held", spill_end_entry);
        end
        assert (!(spill_pending_valid && spill_pending_entry == spill_end_entry)
                && !(spill_taking && spill_context == spill_end_context)
                && spill_state != SPILL_RETURN)
          else $error("spill end of entry %0d while its table write or take is open", spill_end_entry);
      end
      if (readmit_valid) begin
        assert (spilled_map[readmit_treelet] && !(map_clear_valid && map_clear_treelet == readmit_treelet))
          else $error("readmission of treelet %0d that is no longer in the spilled map", readmit_treelet);
      end
      assert (block_held == (spill_state == SPILL_TAKE || spill_state == SPILL_RETURN)
              && (!block_held || block_held_entry == (spill_state == SPILL_RETURN ? record_entry[return_pointer] : spill_entry)))
        else $error("spill take or return not announced to ingress");
      assert (spill_data_valid == flight_valid[1] || !link_up)
        else $error("spill read data out of step");
      if (readback_issue) begin
        assert (readback_ready_valid != 2'b00 && readback_lane_room)
          else $error("read-back burst issued without reserved space");
      end
      for (int entry = 0; entry < QUEUES; entry++) begin
        assert (entry_state[entry] == STATE_FREE || !spilled_map[entry_treelet[entry]])
          else $error("treelet %0d both in entry %0d and in the spilled map", entry_treelet[entry], entry);
      end
    end
  end

endmodule
