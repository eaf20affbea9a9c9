// Egress of the current stream.
// Egress reads one ray a cycle from the head block or the next block of the
// current queue, whichever bank the pool arbiter gives it, and releases blocks
// as they empty (the head, or the head and the next block together). Reads are
// issued only against credit in a four-entry output FIFO, which feeds the
// ray_out register. After each release the next block is loaded again from the
// link table, so for one cycle only the head can be read. The read request
// to the pool leaves from flops, set a cycle ahead from the slots that this
// cycle's read leaves.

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
  input  logic [127:0][6:0] link_table,
  input  logic [127:0][3:0] slot_valid,
  output logic read_valid,
  output logic release_valid,
  output logic release_empties,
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
  logic [6:0] tail;
  logic tail_full;
  logic head_is_tail;
  logic next_is_tail;
  logic [3:0] head_slots;
  logic [3:0] next_slots;
  logic head_readable;
  logic next_readable;
  logic active;
  logic [2:0] reserved;
  logic [1:0] head_first_slot;
  logic [1:0] next_first_slot;
  logic granted;
  logic grant_bank;
  logic read_from_head;
  logic [3:0] read_mask;
  logic [3:0] head_remaining;
  logic [3:0] next_remaining;
  logic release_head;
  logic release_next;

  // read requests registered one cycle ahead
  logic head_request;
  logic [1:0] head_request_slot;
  logic next_request;
  logic [1:0] next_request_slot;
  logic [2:0] reserved_after;
  logic head_known_after;
  logic [3:0] head_slots_after;
  logic next_known_after;
  logic [3:0] next_slots_after;
  logic [6:0] linked_block;
  logic [3:0] linked_slots;
  logic [6:0] after_next_block;
  logic [3:0] after_next_slots;
  logic head_open_after;
  logic next_open_after;
  logic yield_tail;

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

  assign active = current_valid && !stream_start && head_valid;
  assign tail = entry_tail[current_entry];
  assign tail_full = entry_tail_fill[current_entry] == 3'd4;
  assign head_is_tail = head == tail;
  assign next_is_tail = next == tail;
  assign head_slots = slot_valid[head];
  assign next_slots = slot_valid[next];

  // Egress waits while its only readable block is the open tail and a window
  // ray of the stream can fill it, so that filling and draining one block do
  // not alternate.
  assign yield_tail = window_current
                      && !tail_full
                      && ((head_request && head_is_tail) || (!head_request && next_request && next_is_tail));

  // A request implies a valid head in this cycle.
  assign head_readable = current_valid && !stream_start && head_request && !yield_tail;
  assign next_readable = current_valid && !stream_start && next_request && !yield_tail;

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

  assign head_first_slot = head_request_slot;
  assign next_first_slot = next_request_slot;

  // bank options
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (head_readable && head[0] == 1'(bank)) begin
        egress_banks[bank] = 1'b1;
        egress_address[bank] = {head[6:1], head_first_slot};
      end else begin
        egress_banks[bank] = next_readable && next[0] == 1'(bank);
        egress_address[bank] = {next[6:1], next_first_slot};
      end
    end
  end

  assign granted = egress_grant != 2'b00;
  assign grant_bank = egress_grant[1];
  assign read_from_head = head_readable && head[0] == grant_bank;

  always_comb begin
    read_mask = '0;
    if (granted) begin
      read_mask[read_from_head ? head_first_slot : next_first_slot] = 1'b1;
    end
  end

  assign head_remaining = head_slots & ~(granted && read_from_head ? read_mask : 4'b0000);
  assign next_remaining = next_slots & ~(granted && !read_from_head ? read_mask : 4'b0000);

  // block release
  assign release_head = active && head_remaining == 4'b0000 && (!head_is_tail || tail_full);
  assign release_next = release_head && next_valid && !next_is_tail && next_remaining == 4'b0000;

  assign read_valid = granted;
  assign release_valid = release_head;
  assign release_empties = release_head && head_is_tail;
  assign new_head = release_next ? link_table[next] : link_table[head];
  assign block_release_valid[0] = release_head;
  assign block_release_block[0] = head;
  assign block_release_valid[1] = release_next;
  assign block_release_block[1] = next;
  assign slot_clear_valid = granted;
  assign slot_clear_block = read_from_head ? head : next;
  assign slot_clear_mask = read_mask;

  // head and next pointers
  always_ff @(posedge clock) begin
    if (reset) begin
      head <= '0;
      head_valid <= 1'b0;
      next <= '0;
      next_valid <= 1'b0;
    end else begin
      if (stream_start || !current_valid) begin
        head_valid <= 1'b0;
      end else if (!head_valid) begin
        head_valid <= entry_has_blocks[current_entry];
        head <= entry_head[current_entry];
      end else if (release_head) begin
        head_valid <= !head_is_tail;
        head <= new_head;
      end
      next <= link_table[head];
      next_valid <= head_valid && !head_is_tail && !release_head && !stream_start;
    end
  end

  // Requests for the next cycle, from the slots left after this cycle's read.
  // A block not yet loaded is looked up through the link table. A head loaded
  // from the queue table asks one cycle later.
  assign reserved_after = reserved + 3'(granted) - 3'(fifo_pop);
  assign linked_block = link_table[head];
  assign linked_slots = slot_valid[linked_block];
  assign after_next_block = link_table[next];
  assign after_next_slots = slot_valid[after_next_block];

  always_comb begin
    head_known_after = active && !(release_head && head_is_tail);
    head_slots_after = head_remaining;
    if (release_head) begin
      if (!next_valid) begin
        head_slots_after = linked_slots;
      end else begin
        head_slots_after = next_remaining;
        if (release_next) begin
          head_slots_after = after_next_slots;
        end
      end
    end
  end

  assign next_known_after = active && !release_head && !head_is_tail;
  assign next_slots_after = next_valid ? next_remaining : linked_slots;
  assign head_open_after = head_known_after && reserved_after != 3'd4 && head_slots_after != 4'b0000;
  assign next_open_after = next_known_after && reserved_after != 3'd4 && next_slots_after != 4'b0000;

  always_ff @(posedge clock) begin
    if (reset) begin
      head_request <= 1'b0;
      next_request <= 1'b0;
    end else begin
      head_request <= head_open_after;
      next_request <= next_open_after;
    end
  end

  always_ff @(posedge clock) begin
    head_request_slot <= first_slot(head_slots_after[2:0]);
    next_request_slot <= first_slot(next_slots_after[2:0]);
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
    end
  end

endmodule
