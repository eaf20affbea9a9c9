// Every accepted ray leaves exactly once with its tag and data, or is counted lost
package rss_tb_scoreboard;

  import rss_tb_pkg::*;

  typedef enum logic [2:0] {
    RAY_INSIDE,
    RAY_LEFT,
    RAY_VOID,
    RAY_MAY_BE_LOST
  } ray_state_t;

  typedef struct {
    logic [7:0] treelet;
    ray_state_t state;
    int unsigned noc_resets_at_loss;
  } ray_entry_t;

  ray_entry_t rays[int unsigned];
  int unsigned next_number = 1;
  int unsigned inside_count = 0;
  int unsigned inside_per_treelet[256];
  longint first_inside_cycle[256];
  int unsigned may_be_lost_count = 0;

  function automatic void clear();
    rays.delete();
    inside_count = 0;
    may_be_lost_count = 0;
    foreach (inside_per_treelet[i]) begin
      inside_per_treelet[i] = 0;
      first_inside_cycle[i] = 0;
    end
  endfunction

  function automatic int unsigned new_number();
    int unsigned number;
    number = next_number;
    next_number++;
    return number;
  endfunction

  function automatic void accepted(int unsigned number, logic [7:0] treelet);
    ray_entry_t entry;
    entry.treelet = treelet;
    entry.state = RAY_INSIDE;
    entry.noc_resets_at_loss = 0;
    rays[number] = entry;
    inside_count++;
    if (inside_per_treelet[treelet] == 0) begin
      first_inside_cycle[treelet] = core_cycle;
    end
    inside_per_treelet[treelet]++;
  endfunction

  function automatic void left(logic [7:0] treelet, logic [255:0] data);
    int unsigned number;
    ray_entry_t entry;
    number = data[31:0];
    if (!is_ray(data)) begin
      fail($sformatf("ray_out_data is no ray that entered (data %h), interface ray output", data[63:0]));
      return;
    end
    if (!rays.exists(number)) begin
      fail($sformatf("ray %0d left but never entered", number));
      return;
    end
    entry = rays[number];
    if (data[39:32] != treelet || entry.treelet != treelet) begin
      fail($sformatf("ray %0d left with tag %0d, entered with %0d", number, treelet, entry.treelet));
      return;
    end
    case (entry.state)
      RAY_INSIDE: begin
        entry.state = RAY_LEFT;
        inside_count--;
        inside_per_treelet[treelet]--;
      end
      RAY_LEFT: begin
        fail($sformatf("ray %0d (treelet %0d) left twice", number, treelet));
      end
      RAY_VOID: begin
        fail($sformatf("ray %0d (treelet %0d) left after a core reset had cleared the pool", number, treelet));
      end
      RAY_MAY_BE_LOST: begin
        if (noc_reset_count == entry.noc_resets_at_loss) begin
          fail($sformatf("ray %0d (treelet %0d) left although its read-back beat had an error response", number, treelet));
        end
        entry.state = RAY_LEFT;
        may_be_lost_count--;
      end
      default: begin
        fail("scoreboard state");
      end
    endcase
    rays[number] = entry;
  endfunction

  // A read-back beat with an error response carried this ray
  function automatic void read_back_error(logic [255:0] data);
    int unsigned number;
    number = data[31:0];
    if (!is_ray(data) || !rays.exists(number)) begin
      return;
    end
    if (rays[number].state == RAY_INSIDE) begin
      rays[number].state = RAY_MAY_BE_LOST;
      rays[number].noc_resets_at_loss = noc_reset_count;
      inside_count--;
      inside_per_treelet[rays[number].treelet]--;
      may_be_lost_count++;
    end
  endfunction

  // A core reset clears the pool and the spilled map: every ray inside is gone
  function automatic void core_reset();
    foreach (rays[number]) begin
      if (rays[number].state == RAY_INSIDE || rays[number].state == RAY_MAY_BE_LOST) begin
        rays[number].state = RAY_VOID;
      end
    end
    inside_count = 0;
    may_be_lost_count = 0;
    foreach (inside_per_treelet[i]) begin
      inside_per_treelet[i] = 0;
    end
  endfunction

  // Pool blocks that the rays inside need when every queue packs its blocks and nothing has left
  function automatic int unsigned blocks_needed();
    int unsigned blocks;
    blocks = 0;
    foreach (inside_per_treelet[i]) begin
      blocks += (inside_per_treelet[i] + 3) / 4;
    end
    return blocks;
  endfunction

  function automatic bit is_inside(int unsigned number);
    return rays.exists(number) && rays[number].state == RAY_INSIDE;
  endfunction

endpackage
