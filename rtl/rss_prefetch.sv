// Stream control and node prefetch.
// Buffers A and B are each free, filling or loaded, with the tag of one
// treelet. When no next stream is set and a buffer is free, the scheduler's
// best entry becomes the next stream and its node fetch is written into the
// fetch FIFO; if its nodes are still loaded in the idle buffer, no fetch is
// made. The next stream becomes current when its buffer is loaded and the
// current queue is empty. A buffer that is neither current nor next keeps its
// tag until no ray of its treelet is left in egress and the release count has
// passed with no node request and no ray_out handshake naming it.

module rss_prefetch #(
  parameter int QUEUES = 64,
  parameter int INDEX_WIDTH = $clog2(QUEUES)
) (
  input  logic clock,
  input  logic reset,
  input  logic run_enable,
  input  logic link_up,

  // configuration
  input  logic [39:12] node_base_address,
  input  logic [7:0] release_cycles,
  input  logic [9:0] stream_min,
  input  logic [7:0] age_limit,

  // low-pool start, for the check of the eight-cycle bound
  input  logic full_start,

  // scheduler
  input  logic best_valid,
  input  logic [INDEX_WIDTH-1:0] best_entry,
  input  logic [7:0] best_treelet,

  // queue table
  input  logic [QUEUES-1:0][1:0] entry_state,
  input  logic [QUEUES-1:0][7:0] entry_treelet,
  input  logic [QUEUES-1:0][9:0] entry_resident,
  input  logic [QUEUES-1:0][11:0] entry_spilled,
  input  logic [QUEUES-1:0][7:0] entry_age,
  output logic age_clear_valid,
  output logic [INDEX_WIDTH-1:0] age_clear_entry,

  // read-back activity
  input  logic readback_busy,
  input  logic [INDEX_WIDTH-1:0] readback_busy_entry,

  // streams
  output logic current_valid,
  output logic [INDEX_WIDTH-1:0] current_entry,
  output logic [7:0] current_treelet,
  output logic next_valid,
  output logic [INDEX_WIDTH-1:0] next_entry,
  output logic next_fetch_issued,
  output logic next_choose_valid,
  output logic [INDEX_WIDTH-1:0] next_choose_entry,
  output logic stream_start,
  output logic idle_loaded_valid,
  output logic [7:0] idle_loaded_treelet,

  // buffers
  output logic [1:0][1:0] buffer_state,
  output logic [1:0][7:0] buffer_tag,
  output logic [1:0][6:0] fill_count,

  // fetch requests
  output logic fetch_req_valid,
  input  logic fetch_req_ready,
  output logic fetch_req_buffer,
  output logic [39:0] fetch_req_address,

  // node beats
  input  logic fill_valid,
  input  logic fill_buffer,
  input  logic [1:0] fill_response,
  input  logic fill_last,

  // node requests and ray output, for the release count
  input  logic request_valid,
  input  logic [7:0] request_treelet,
  input  logic ray_sent,
  input  logic [7:0] ray_sent_treelet,
  input  logic [6:0] pending_valid,
  input  logic [6:0][7:0] pending_treelet,

  // events
  output logic fetch_done,
  output logic fetch_failed
);

  localparam logic [1:0] BUFFER_FREE = 2'd0;
  localparam logic [1:0] BUFFER_FILLING = 2'd1;
  localparam logic [1:0] BUFFER_LOADED = 2'd2;

  logic current_buffer;
  logic next_buffer;
  logic [7:0] next_treelet;
  logic [1:0] fetch_pending;
  logic [1:0] fill_error;
  logic [1:0][7:0] idle_count;
  logic [1:0] buffer_is_current;
  logic [1:0] buffer_is_next;
  logic [1:0] buffer_free;
  logic [1:0] buffer_match;
  logic [1:0] buffer_named;
  logic [1:0] buffer_release;
  logic [1:0] buffer_pending_ray;
  logic choose_valid;
  logic choose_loaded;
  logic choose_buffer;
  logic current_done;
  logic switch_stream;
  logic fill_end;
  logic fill_bad;
  logic [1:0] issue_buffer_ready;
  logic issue_valid;
  logic issue_buffer;

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      buffer_is_current[buffer] = current_valid && current_buffer == 1'(buffer);
      buffer_is_next[buffer] = next_valid && next_buffer == 1'(buffer);
      buffer_free[buffer] = buffer_state[buffer] == BUFFER_FREE && !buffer_is_current[buffer];
      buffer_match[buffer] = buffer_state[buffer] == BUFFER_LOADED
                             && !buffer_is_current[buffer]
                             && buffer_tag[buffer] == best_treelet;
      buffer_pending_ray[buffer] = 1'b0;
      for (int pending = 0; pending < 7; pending++) begin
        if (pending_valid[pending] && pending_treelet[pending] == buffer_tag[buffer]) begin
          buffer_pending_ray[buffer] = 1'b1;
        end
      end
      buffer_named[buffer] = (request_valid && request_treelet == buffer_tag[buffer])
                             || (ray_sent && ray_sent_treelet == buffer_tag[buffer])
                             || buffer_is_current[buffer]
                             || buffer_is_next[buffer];
      // An event in the release cycle keeps the buffer, as it would one
      // cycle earlier
      buffer_release[buffer] = buffer_state[buffer] == BUFFER_LOADED
                               && !buffer_named[buffer]
                               && !(choose_valid && choose_loaded && choose_buffer == 1'(buffer))
                               && !buffer_pending_ray[buffer]
                               && idle_count[buffer] >= release_cycles;
    end
  end

  // idle buffer loaded, for the scheduler
  always_comb begin
    idle_loaded_valid = 1'b0;
    idle_loaded_treelet = '0;
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (buffer_state[buffer] == BUFFER_LOADED && !buffer_is_current[buffer] && !buffer_is_next[buffer]) begin
        idle_loaded_valid = 1'b1;
        idle_loaded_treelet = buffer_tag[buffer];
      end
    end
  end

  // choice of the next stream
  assign choose_valid = run_enable
                        && !next_valid
                        && best_valid
                        && entry_state[best_entry] == 2'd1
                        && entry_treelet[best_entry] == best_treelet
                        && !(current_valid && current_entry == best_entry)
                        && (buffer_match != 2'b00 || buffer_free != 2'b00);
  assign choose_loaded = buffer_match != 2'b00;
  assign next_choose_valid = choose_valid;
  assign next_choose_entry = best_entry;
  assign choose_buffer = choose_loaded ? !buffer_match[0] : !buffer_free[0];

  // end of a fill
  assign fill_end = fill_valid && (fill_last || fill_count[fill_buffer] == 7'd127);
  assign fill_bad = fill_error[fill_buffer] || fill_response == 2'b10 || fill_response == 2'b11;

  // stream change
  assign current_done = entry_resident[current_entry] == '0
                        && entry_spilled[current_entry] == '0
                        && entry_state[current_entry] == 2'd1
                        && !(readback_busy && readback_busy_entry == current_entry);
  assign switch_stream = next_valid
                         && buffer_state[next_buffer] == BUFFER_LOADED
                         && (!current_valid || current_done);

  always_ff @(posedge clock) begin
    if (reset) begin
      current_valid <= 1'b0;
      current_entry <= '0;
      current_treelet <= '0;
      current_buffer <= 1'b0;
      next_valid <= 1'b0;
      next_entry <= '0;
      next_treelet <= '0;
      next_buffer <= 1'b0;
      stream_start <= 1'b0;
    end else begin
      stream_start <= switch_stream;
      if (switch_stream) begin
        current_valid <= 1'b1;
        current_entry <= next_entry;
        current_treelet <= next_treelet;
        current_buffer <= next_buffer;
        next_valid <= 1'b0;
      end else if (fill_end && fill_bad && next_valid && next_buffer == fill_buffer) begin
        next_valid <= 1'b0;
      end else if (choose_valid) begin
        next_valid <= 1'b1;
        next_entry <= best_entry;
        next_treelet <= best_treelet;
        next_buffer <= choose_buffer;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      age_clear_valid <= 1'b0;
      age_clear_entry <= '0;
    end else begin
      age_clear_valid <= choose_valid || (fill_end && fill_bad && next_valid && next_buffer == fill_buffer);
      age_clear_entry <= choose_valid ? best_entry : next_entry;
    end
  end

  // buffers
  always_ff @(posedge clock) begin
    if (reset) begin
      buffer_state <= '0;
      buffer_tag <= '0;
      fill_count <= '0;
      fill_error <= '0;
      fetch_pending <= '0;
      idle_count <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (buffer_named[buffer] || buffer_state[buffer] != BUFFER_LOADED) begin
          idle_count[buffer] <= '0;
        end else if (idle_count[buffer] != 8'hff) begin
          idle_count[buffer] <= idle_count[buffer] + 8'd1;
        end

        if (choose_valid && !choose_loaded && choose_buffer == 1'(buffer)) begin
          buffer_state[buffer] <= BUFFER_FILLING;
          buffer_tag[buffer] <= best_treelet;
          fill_count[buffer] <= '0;
          fill_error[buffer] <= 1'b0;
          fetch_pending[buffer] <= 1'b1;
        end else if (buffer_state[buffer] == BUFFER_FILLING && !link_up) begin
          fill_count[buffer] <= '0;
          fill_error[buffer] <= 1'b0;
          fetch_pending[buffer] <= 1'b1;
        end else if (fill_valid && fill_buffer == 1'(buffer)) begin
          fill_count[buffer] <= fill_count[buffer] + 7'd1;
          fill_error[buffer] <= fill_bad;
          if (fill_end) begin
            buffer_state[buffer] <= fill_bad ? BUFFER_FREE : BUFFER_LOADED;
            if (fill_bad) begin
              buffer_tag[buffer] <= '0;
            end
          end
        end else if (buffer_release[buffer]) begin
          buffer_state[buffer] <= BUFFER_FREE;
          buffer_tag[buffer] <= '0;
        end
        if (issue_valid && issue_buffer == 1'(buffer)) begin
          fetch_pending[buffer] <= 1'b0;
        end
      end
    end
  end

  // fetch request register
  assign issue_buffer_ready = fetch_pending & {2{link_up && run_enable && !fetch_req_valid}};
  assign issue_valid = issue_buffer_ready != 2'b00;
  assign issue_buffer = !issue_buffer_ready[0];

  always_ff @(posedge clock) begin
    if (reset) begin
      fetch_req_valid <= 1'b0;
      fetch_req_buffer <= 1'b0;
      fetch_req_address <= '0;
    end else begin
      if (!link_up) begin
        fetch_req_valid <= 1'b0;
      end else if (issue_valid) begin
        fetch_req_valid <= 1'b1;
        fetch_req_buffer <= issue_buffer;
        fetch_req_address <= {node_base_address + 28'(buffer_tag[issue_buffer]), 12'd0};
      end else if (fetch_req_ready) begin
        fetch_req_valid <= 1'b0;
      end
    end
  end

  assign next_fetch_issued = next_valid && buffer_state[next_buffer] != BUFFER_FREE && !fetch_pending[next_buffer];
  assign fetch_done = fill_end && !fill_bad;
  assign fetch_failed = fill_end && fill_bad;

  // Eight-cycle bound to the fetch FIFO write. The ranking's results can be
  // four cycles old, so the bound runs from the edge at which the entry that
  // is best now became the best: by a change of its own count or age, or by
  // a change of another entry (a count, a claim, an eviction or a free) that
  // leaves it the best. The check ranks the entries as the scheduler does, on
  // this cycle's values, and restarts its count whenever that best changes
  // while no next stream is set and a choice can be made (a buffer free, the
  // core enabled and the crossing up). Once the next stream is set, the count
  // runs on until its fetch request is written. Simulation only: its
  // registers are named check_*, which synthesis does not keep, so they and
  // the ranking copy that only they read are removed.
  logic model_best_valid;
  logic [INDEX_WIDTH-1:0] model_best_entry;
  logic [7:0] model_best_treelet;
  logic [17:0] model_best_key;
  logic model_choice_open;
  logic model_fetch_open;
  logic model_fetch_written;
  logic model_restart;
  logic [3:0] check_wait;
  logic [3:0] check_wait_now;
  logic check_choice_open_q;
  logic [INDEX_WIDTH-1:0] check_best_entry_q;
  logic [7:0] check_best_treelet_q;

  always_comb begin
    model_best_valid = 1'b0;
    model_best_entry = '0;
    model_best_treelet = '0;
    model_best_key = '0;
    for (int entry = 0; entry < QUEUES; entry++) begin
      logic [12:0] total;
      logic [9:0] occupancy;
      logic eligible;
      total = 13'(entry_resident[entry]) + 13'(entry_spilled[entry]);
      occupancy = (total > 13'd1023) ? 10'd1023 : total[9:0];
      eligible = entry_state[entry] == 2'd1
                 && !(current_valid && current_entry == INDEX_WIDTH'(entry))
                 && !(next_valid && next_entry == INDEX_WIDTH'(entry))
                 && occupancy != 10'd0
                 && (occupancy >= stream_min
                     || entry_age[entry] >= age_limit
                     || full_start
                     || (idle_loaded_valid && idle_loaded_treelet == entry_treelet[entry]));
      // ties go to the lower index
      if (eligible && (!model_best_valid || {occupancy, entry_age[entry]} > model_best_key)) begin
        model_best_valid = 1'b1;
        model_best_entry = INDEX_WIDTH'(entry);
        model_best_treelet = entry_treelet[entry];
        model_best_key = {occupancy, entry_age[entry]};
      end
    end
  end

  assign model_choice_open = run_enable && link_up && !next_valid && buffer_free != 2'b00 && model_best_valid;
  assign model_fetch_written = fetch_req_valid && fetch_req_ready && fetch_req_buffer == next_buffer;
  assign model_fetch_open = run_enable && link_up && next_valid
                            && (fetch_pending[next_buffer] || (fetch_req_valid && fetch_req_buffer == next_buffer));
  assign model_restart = model_choice_open
                         && !(check_choice_open_q && model_best_entry == check_best_entry_q
                              && model_best_treelet == check_best_treelet_q);
  // cycles since the bound's edge, this one included
  assign check_wait_now = model_restart ? 4'd1 : (check_wait == 4'hf ? 4'hf : check_wait + 4'd1);

  always_ff @(posedge clock) begin
    if (reset) begin
      check_wait <= '0;
      check_choice_open_q <= 1'b0;
      check_best_entry_q <= '0;
      check_best_treelet_q <= '0;
    end else begin
      check_choice_open_q <= model_choice_open;
      check_best_entry_q <= model_best_entry;
      check_best_treelet_q <= model_best_treelet;
      if ((model_choice_open || model_fetch_open) && !model_fetch_written) begin
        check_wait <= check_wait_now;
      end else begin
        check_wait <= '0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset) begin
      if (model_choice_open || model_fetch_open) begin
        assert (check_wait_now <= 4'd8)
          else $error("node fetch request not written within eight cycles of its entry becoming the best");
      end
      if (next_valid) begin
        assert (buffer_state[next_buffer] != BUFFER_FREE)
          else $error("next stream without a buffer");
        assert (entry_state[next_entry] != 2'd0 && entry_treelet[next_entry] == next_treelet)
          else $error("next stream's entry freed or holding another treelet");
      end
      if (current_valid) begin
        assert (entry_state[current_entry] != 2'd0 && entry_treelet[current_entry] == current_treelet)
          else $error("current stream's entry freed or holding another treelet");
      end
      if (current_valid) begin
        assert (buffer_state[current_buffer] == BUFFER_LOADED)
          else $error("current stream without a loaded buffer");
      end
      if (fill_valid) begin
        assert (buffer_state[fill_buffer] == BUFFER_FILLING)
          else $error("node beat for a buffer that is not filling");
      end
    end
  end

endmodule
