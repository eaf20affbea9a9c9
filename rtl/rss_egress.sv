// Egress of the current stream.
// Egress reads one ray a cycle from the head block or the next block of the
// current queue, whichever bank the pool arbiter gives it, and releases blocks
// as they empty (the head, or the head and the next block together), never the
// tail. Reads are issued only against credit in a four-entry output FIFO,
// which feeds the ray_out register. The read requests, releases and slot
// clears all leave from flops, and the control state is decided a cycle ahead
// from pointers that are kept one step along the list.

module rss_egress #(
  parameter int QUEUES = 64,
  parameter int INDEX_WIDTH = $clog2(QUEUES)
) (
  input  logic clock,
  input  logic reset,

  // current stream
  input  logic current_valid,
  input  logic [INDEX_WIDTH-1:0] current_entry,
  input  logic [7:0] current_treelet,
  input  logic stream_start,
  input  logic window_current,

  // queue table and allocator
  input  logic [QUEUES-1:0] entry_has_blocks,
  input  logic [QUEUES-1:0][6:0] entry_head,
  input  logic [QUEUES-1:0][6:0] entry_tail,
  input  logic [QUEUES-1:0][2:0] entry_tail_fill,
  input  logic append_current,
  input  logic append_new_block,
  input  logic [6:0] append_block,
  input  logic readback_link_valid,
  input  logic [INDEX_WIDTH-1:0] readback_link_entry,
  input  logic [6:0] readback_link_block,
  input  logic [2:0] readback_link_fill,
  input  logic [127:0][6:0] link_table,
  input  logic [127:0][3:0] slot_valid,
  output logic read_valid,
  output logic release_valid,
  output logic release_empties,
  output logic [INDEX_WIDTH-1:0] release_entry,
  output logic [6:0] new_head,
  output logic [1:0] block_release_valid,
  output logic [1:0][6:0] block_release_block,
  output logic slot_clear_valid,
  output logic [6:0] slot_clear_block,
  output logic [3:0] slot_clear_mask,

  // pool
  output logic [1:0] egress_banks,
  output logic [1:0][7:0] egress_address,
  input  logic [1:0] egress_grant,
  input  logic egress_data_valid,
  input  logic [255:0] egress_data,

  // ray output port
  output logic ray_out_valid,
  input  logic ray_out_ready,
  output logic [7:0] ray_out_treelet,
  output logic [255:0] ray_out_data,
  output logic ray_sent,

  // treelets still inside egress
  output logic [6:0] pending_valid,
  output logic [6:0][7:0] pending_treelet
);

  logic [6:0] head;
  logic head_valid;
  logic [6:0] next;
  logic next_valid;
  logic [6:0] after;
  logic after_valid;
  logic linked_valid;
  logic [6:0] head_link;
  logic [6:0] next_link;
  logic [6:0] after_link;
  logic [3:0] head_slots;
  logic [3:0] next_slots;
  logic [3:0] after_slots;
  logic active;
  logic [2:0] reserved;

  // tail of the current queue, as flags for this cycle
  logic [6:0] tail;
  logic head_tail;
  logic next_tail;
  logic tail_full;
  logic link_current;
  logic tail_grows;
  logic [6:0] grown_block;
  logic tail_full_after;
  logic head_tail_after;
  logic next_tail_after;

  // read, release and yield
  logic yield_tail;
  logic yield_wanted;
  logic [1:0] bank_request;
  logic granted;
  logic grant_bank;
  logic read_from_head;
  logic [3:0] read_mask;
  logic [1:0] outcome;
  logic [2:0] outcome_release_head;
  logic [2:0] outcome_release_next;
  logic [2:0] outcome_tail_empty;
  logic [2:0][6:0] outcome_head;
  logic [2:0][6:0] outcome_next;
  logic [2:0] outcome_next_known;
  logic [2:0] outcome_next_on_tail;
  logic [2:0] outcome_head_tail;
  logic [2:0] outcome_head_request;
  logic [2:0][1:0] outcome_head_slot;
  logic [2:0] outcome_next_request;
  logic [2:0][1:0] outcome_next_slot;
  logic [2:0][1:0] outcome_bank_request;
  logic release_head;
  logic release_next;
  logic release_tail;
  logic [6:0] head_after;

  // read requests registered one cycle ahead
  logic head_request;
  logic [1:0] head_request_slot;
  logic next_request;
  logic [1:0] next_request_slot;

  // read pipeline and FIFO
  logic [1:0] flight_valid;
  logic [1:0][7:0] flight_treelet;
  logic [3:0][255:0] fifo_data;
  logic [3:0][7:0] fifo_treelet;
  logic [3:0] fifo_valid;
  logic [1:0] fifo_write_pointer;
  logic [1:0] fifo_read_pointer;
  logic fifo_push;
  logic fifo_pop;

  function automatic logic [1:0] first_slot(input logic [2:0] slots);
    if (slots[0]) begin
      return 2'd0;
    end
    if (slots[1]) begin
      return 2'd1;
    end
    if (slots[2]) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  assign active = current_valid && !stream_start && head_valid;

  // Slot masks as egress sees them. The clear of last cycle's read reaches
  // the allocator one cycle late, so it is taken off here.
  always_comb begin
    head_slots = slot_valid[head];
    next_slots = slot_valid[next];
    after_slots = slot_valid[after];
    if (slot_clear_valid && slot_clear_block == head) begin
      head_slots = head_slots & ~slot_clear_mask;
    end
    if (slot_clear_valid && slot_clear_block == next) begin
      next_slots = next_slots & ~slot_clear_mask;
    end
  end

  // Egress waits while its only readable block is the open tail and a window
  // ray of the stream can fill it, so that filling and draining one block do
  // not alternate. The banks and the tail condition are registered, so
  // only window_current is late here.
  assign yield_tail = window_current && yield_wanted;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      egress_banks[bank] = current_valid && !stream_start && bank_request[bank] && !yield_tail;
      if (head_request && head[0] == 1'(bank)) begin
        egress_address[bank] = {head[6:1], head_request_slot};
      end else begin
        egress_address[bank] = {next[6:1], next_request_slot};
      end
    end
  end

  assign granted = egress_grant != 2'b00;
  assign grant_bank = egress_grant[1];
  assign read_from_head = head_request && head[0] == grant_bank;

  always_comb begin
    read_mask = '0;
    if (granted) begin
      read_mask[read_from_head ? head_request_slot : next_request_slot] = 1'b1;
    end
  end

  assign head_link = link_table[head];
  assign next_link = link_table[next];
  assign after_link = link_table[after];
  assign tail = entry_tail[current_entry];

  // The grant comes late from the pool arbiter, so every outcome of this
  // cycle (no read, a read from the head, a read from next) is worked out
  // from flops and the grant only selects among them.
  always_comb begin
    for (int choice = 0; choice < 3; choice++) begin
      logic [3:0] head_read;
      logic [3:0] next_read;
      logic [3:0] head_left;
      logic [3:0] next_left;
      logic head_goes;
      logic next_goes;
      logic head_known;
      logic [3:0] head_slots_new;
      logic next_known;
      logic next_from_after;
      logic [3:0] next_slots_new;
      logic credit;

      head_read = '0;
      next_read = '0;
      if (choice == 1) begin
        head_read[head_request_slot] = 1'b1;
      end
      if (choice == 2) begin
        next_read[next_request_slot] = 1'b1;
      end
      head_left = head_slots & ~head_read;
      next_left = next_slots & ~next_read;
      head_goes = active && !head_tail && head_left == 4'b0000;
      next_goes = head_goes && after_valid && next_left == 4'b0000;

      outcome_release_head[choice] = head_goes;
      outcome_release_next[choice] = next_goes;
      outcome_tail_empty[choice] = active && head_tail && tail_full && head_left == 4'b0000;

      // new head and its tail flag
      if (!head_goes) begin
        outcome_head[choice] = head;
        outcome_head_tail[choice] = head_valid ? head_tail : entry_head[current_entry] == tail;
      end else if (next_goes) begin
        outcome_head[choice] = after;
        outcome_head_tail[choice] = after == tail;
      end else if (next_valid) begin
        outcome_head[choice] = next;
        outcome_head_tail[choice] = next_tail;
      end else if (linked_valid) begin
        outcome_head[choice] = after;
        outcome_head_tail[choice] = after == tail;
      end else begin
        outcome_head[choice] = head_link;
        outcome_head_tail[choice] = head_link == tail;
      end

      // Block behind the new head, where one link lookup from a pointer
      // finds it. Otherwise next stays unknown for a cycle.
      if (!head_goes) begin
        outcome_next[choice] = head_link;
        outcome_next_known[choice] = 1'b1;
        outcome_next_on_tail[choice] = head_link == tail;
      end else if (next_goes || !next_valid) begin
        outcome_next[choice] = after_link;
        outcome_next_known[choice] = next_goes || linked_valid;
        outcome_next_on_tail[choice] = after_link == tail;
      end else begin
        outcome_next[choice] = next_link;
        outcome_next_known[choice] = 1'b1;
        outcome_next_on_tail[choice] = next_link == tail;
      end

      // Requests for the next cycle, from the slots left after this read. A
      // head loaded from the queue table asks one cycle later.
      head_known = active;
      head_slots_new = head_left;
      if (next_goes) begin
        head_slots_new = after_slots;
      end else if (head_goes && next_valid) begin
        head_slots_new = next_left;
      end else if (head_goes && linked_valid) begin
        head_slots_new = after_slots;
      end else if (head_goes) begin
        head_known = 1'b0;
      end
      // After a single release the block behind the new head is after, so
      // it can ask at once.
      next_known = active
                   && ((!head_goes && !head_tail && (next_valid || linked_valid))
                       || (head_goes && !next_goes && next_valid && after_valid));
      next_from_after = head_goes || !next_valid;
      next_slots_new = next_from_after ? after_slots : next_left;
      credit = reserved + 3'(choice != 0) - 3'(fifo_pop) != 3'd4;

      outcome_head_request[choice] = head_known && credit && head_slots_new != 4'b0000;
      outcome_bank_request[choice] = '0;
      if (outcome_head_request[choice]) begin
        outcome_bank_request[choice][outcome_head[choice][0]] = 1'b1;
      end
      outcome_head_slot[choice] = first_slot(head_slots_new[2:0]);
      outcome_next_request[choice] = next_known && credit && next_slots_new != 4'b0000;
      outcome_next_slot[choice] = first_slot(next_slots_new[2:0]);
      if (outcome_next_request[choice]) begin
        outcome_bank_request[choice][next_from_after ? after[0] : next[0]] = 1'b1;
      end
    end
  end

  always_comb begin
    if (!granted) begin
      outcome = 2'd0;
    end else if (read_from_head) begin
      outcome = 2'd1;
    end else begin
      outcome = 2'd2;
    end
  end

  // Block release. The full tail is released only in a cycle in which no new
  // block joins the current queue, because the release reaches the queue
  // table one cycle later and would then drop the new block.
  assign link_current = readback_link_valid && readback_link_entry == current_entry;
  assign tail_grows = append_current ? append_new_block : link_current;
  assign grown_block = append_current ? append_block : readback_link_block;
  assign release_head = outcome_release_head[outcome];
  assign release_next = outcome_release_next[outcome];
  assign release_tail = outcome_tail_empty[outcome] && !tail_grows;
  assign head_after = outcome_head[outcome];

  // Releases and slot clears leave from flops and take effect one cycle
  // later. The release names its entry, since the stream may change in
  // between.
  always_ff @(posedge clock) begin
    if (reset) begin
      release_valid <= 1'b0;
      release_empties <= 1'b0;
      block_release_valid <= '0;
      slot_clear_valid <= 1'b0;
    end else begin
      release_valid <= release_head || release_tail;
      release_empties <= release_tail;
      block_release_valid <= {release_next, release_head || release_tail};
      slot_clear_valid <= granted;
    end
  end

  always_ff @(posedge clock) begin
    new_head <= head_after;
    block_release_block <= {next, head};
    slot_clear_block <= read_from_head ? head : next;
    slot_clear_mask <= read_mask;
    release_entry <= current_entry;
  end

  assign read_valid = granted;

  // Tail flags for the next cycle. A block that joins the queue in this
  // cycle becomes the tail, and it is never one of the pointers below.
  always_comb begin
    if (append_current) begin
      tail_full_after = !append_new_block && entry_tail_fill[current_entry] == 3'd3;
    end else if (link_current) begin
      tail_full_after = readback_link_fill == 3'd4;
    end else begin
      tail_full_after = entry_tail_fill[current_entry] == 3'd4;
    end
    head_tail_after = outcome_head_tail[outcome] && !tail_grows;
    if (outcome_head_tail[outcome]) begin
      next_tail_after = tail_grows;
    end else begin
      next_tail_after = outcome_next_on_tail[outcome] && !tail_grows;
    end
  end

  // Pointers along the list. Next is link_table[head] and after is
  // link_table[next] whenever their flags are set. A block that opens behind
  // the head is taken from ingress, one cycle before the link table shows it.
  // After a release, next is loaded with the link of the block that becomes
  // the head whenever a pointer holds that block. Only a head taken through
  // head_link leaves next unknown for one cycle.
  always_ff @(posedge clock) begin
    if (reset) begin
      head <= '0;
      head_valid <= 1'b0;
      next <= '0;
      next_valid <= 1'b0;
      after <= '0;
      after_valid <= 1'b0;
      linked_valid <= 1'b0;
      head_tail <= 1'b0;
      next_tail <= 1'b0;
      tail_full <= 1'b0;
    end else begin
      if (stream_start || !current_valid) begin
        head_valid <= 1'b0;
      end else if (!head_valid) begin
        head_valid <= entry_has_blocks[current_entry] && !release_valid;
        head <= entry_head[current_entry];
      end else if (release_tail) begin
        head_valid <= 1'b0;
      end else begin
        head <= head_after;
      end
      head_tail <= head_tail_after;
      next_tail <= next_tail_after;
      tail_full <= tail_full_after;
      next <= outcome_head_tail[outcome] ? grown_block : outcome_next[outcome];
      next_valid <= active && (outcome_head_tail[outcome] ? tail_grows : outcome_next_known[outcome]);
      after <= next_link;
      after_valid <= active && next_valid && !next_tail && !release_head;
      linked_valid <= release_head && !release_next && next_valid && !next_tail;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      head_request <= 1'b0;
      next_request <= 1'b0;
      bank_request <= '0;
      yield_wanted <= 1'b0;
    end else begin
      head_request <= outcome_head_request[outcome];
      next_request <= outcome_next_request[outcome];
      bank_request <= outcome_bank_request[outcome];
      yield_wanted <= !tail_full_after
                      && ((outcome_head_request[outcome] && head_tail_after)
                          || (!outcome_head_request[outcome] && outcome_next_request[outcome] && next_tail_after));
    end
  end

  always_ff @(posedge clock) begin
    head_request_slot <= outcome_head_slot[outcome];
    next_request_slot <= outcome_next_slot[outcome];
  end

  // read pipeline
  always_ff @(posedge clock) begin
    if (reset) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[0], granted};
    end
  end

  always_ff @(posedge clock) begin
    flight_treelet <= {flight_treelet[0], current_treelet};
  end

  // credit: reads in flight plus FIFO entries
  assign fifo_push = flight_valid[1];
  assign fifo_pop = fifo_valid[fifo_read_pointer] && (!ray_out_valid || ray_out_ready);

  always_ff @(posedge clock) begin
    if (reset) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 3'(granted) - 3'(fifo_pop);
    end
  end

  // output FIFO
  always_ff @(posedge clock) begin
    if (reset) begin
      fifo_valid <= '0;
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
    end else begin
      if (fifo_push) begin
        fifo_valid[fifo_write_pointer] <= 1'b1;
        fifo_write_pointer <= fifo_write_pointer + 2'd1;
      end
      if (fifo_pop) begin
        fifo_valid[fifo_read_pointer] <= 1'b0;
        fifo_read_pointer <= fifo_read_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (fifo_push) begin
      fifo_data[fifo_write_pointer] <= egress_data;
      fifo_treelet[fifo_write_pointer] <= flight_treelet[1];
    end
  end

  // ray_out register
  always_ff @(posedge clock) begin
    if (reset) begin
      ray_out_valid <= 1'b0;
    end else if (!ray_out_valid || ray_out_ready) begin
      ray_out_valid <= fifo_valid[fifo_read_pointer];
    end
  end

  always_ff @(posedge clock) begin
    if (fifo_pop) begin
      ray_out_data <= fifo_data[fifo_read_pointer];
      ray_out_treelet <= fifo_treelet[fifo_read_pointer];
    end
  end

  assign ray_sent = ray_out_valid && ray_out_ready;

  // treelets inside egress
  always_comb begin
    pending_valid[1:0] = flight_valid;
    pending_treelet[1:0] = flight_treelet;
    pending_valid[5:2] = fifo_valid;
    pending_treelet[5:2] = fifo_treelet;
    pending_valid[6] = ray_out_valid;
    pending_treelet[6] = ray_out_treelet;
  end

  // assertions
  always_ff @(posedge clock) begin
    if (!reset) begin
      assert (!fifo_push || egress_data_valid)
        else $error("egress read data missing");
      assert (!egress_data_valid || fifo_push)
        else $error("egress read data without a read");
      if (fifo_push) begin
        assert (!fifo_valid[fifo_write_pointer])
          else $error("egress FIFO overflow");
      end
      if (active) begin
        assert (head_tail == (head == tail) && tail_full == (entry_tail_fill[current_entry] == 3'd4))
          else $error("egress tail flags wrong");
      end
      assert (bank_request == ((head_request ? 2'(1) << head[0] : 2'b00) | (next_request ? 2'(1) << next[0] : 2'b00)))
        else $error("egress bank request off its pointers");
      assert (yield_wanted == (!tail_full && ((head_request && head_tail) || (!head_request && next_request && next_tail)))
              || !active)
        else $error("egress tail yield condition wrong");
      if (active && next_valid) begin
        assert (next_tail == (next == tail))
          else $error("egress next tail flag wrong");
      end
      if (release_tail) begin
        assert (!next_valid && !release_head)
          else $error("egress released the tail with a block after it");
      end
      if (granted) begin
        assert (read_from_head ? head_slots[head_request_slot] : next_slots[next_request_slot])
          else $error("egress read an empty slot");
      end
      if (active && next_valid) begin
        assert (next == link_table[head])
          else $error("egress next block off the list");
      end
      if (active && after_valid) begin
        assert (after == link_table[next])
          else $error("egress block after next off the list");
      end
      if (active && linked_valid) begin
        assert (after == link_table[head])
          else $error("egress linked block off the list");
      end
    end
  end

endmodule
