// Rays from the cluster crossbar: hot treelets with coherent traffic, a share outside them, or directed lists
module rss_tb_ray_source
  import rss_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         ray_in_valid,
  input  logic         ray_in_ready,
  output logic [7:0]   ray_in_treelet,
  output logic [255:0] ray_in_data
);

  logic [7:0] hot[$];
  int unsigned rays_since_roll = 0;
  int unsigned number = 0;
  bit holding = 0;
  bit reset_at_edge = 0;

  initial begin
    ray_in_valid = 0;
    ray_in_treelet = 0;
    ray_in_data = 0;
  end

  realtime edge_time = 0.0;

  always @(posedge core_clk) begin
    reset_at_edge = !core_rst_n;
    edge_time = $realtime;
    #(core_step);
    step();
  end

  function automatic bit is_hot(logic [7:0] treelet);
    foreach (hot[i]) begin
      if (hot[i] == treelet) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic logic [7:0] outside_hot();
    logic [7:0] treelet;
    do begin
      treelet = 8'(random_below(256));
    end while (is_hot(treelet));
    return treelet;
  endfunction

  // The hot set rolls: every hot_roll rays the oldest hot treelet is replaced by one outside the set
  function automatic logic [7:0] hot_treelet();
    while (hot.size() < int'(hot_count)) begin
      hot.push_back(outside_hot());
    end
    rays_since_roll++;
    if (rays_since_roll >= hot_roll) begin
      rays_since_roll = 0;
      void'(hot.pop_front());
      hot.push_back(outside_hot());
    end
    if (!chance(cold_permille)) begin
      return hot[random_below(hot.size())];
    end
    return outside_hot();
  endfunction

  function automatic bit next_treelet(output logic [7:0] treelet);
    case (source_mode)
      SOURCE_HOT: begin
        treelet = hot_treelet();
        return 1;
      end
      SOURCE_LIST: begin
        if (treelet_list.size() == 0) begin
          treelet = 0;
          return 0;
        end
        treelet = treelet_list.pop_front();
        return 1;
      end
      SOURCE_SET: begin
        if (treelet_set.size() == 0) begin
          treelet = 0;
          return 0;
        end
        treelet = treelet_set[random_below(treelet_set.size())];
        return 1;
      end
      default: begin
        treelet = 0;
        return 0;
      end
    endcase
  endfunction

  task automatic step();
    logic [7:0] treelet;
    if (reset_at_edge && ray_in_ready) begin
      fail($sformatf("ray_in_ready loaded at the edge at %0.3f ns, core_rst_n fell at %0.3f ns (Interface, Resets)", edge_time,
                     core_resets[core_resets.size() - 1].fall));
    end
    if (ray_in_ready && core_cycle > 4 && !enable_allows(core_cycle)) begin
      fail($sformatf("ray_in_ready loaded at core edge %0d, the core is disabled from edge %0d (Interface, Ray streams; CTRL reaches the core three core edges after its write)", core_cycle, enable_edge));
    end

    // A ray once offered stays until it is taken
    if (!holding && source_mode != SOURCE_IDLE && chance(source_offer_permille)) begin
      if (next_treelet(treelet)) begin
        number = rss_tb_scoreboard::new_number();
        ray_in_treelet = treelet;
        ray_in_data = ray_data(number, treelet);
        holding = 1;
      end
    end
    ray_in_valid = holding;
    // A handshake at an edge where the core is already in reset does not count
    if (ray_in_valid && ray_in_ready && core_rst_n) begin
      rss_tb_scoreboard::accepted(number, ray_in_treelet);
      rays_in_total++;
      expect_rays_in++;
      holding = 0;
    end
  endtask

  function automatic bit busy();
    return holding;
  endfunction

endmodule
