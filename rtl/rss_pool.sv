// Pool bank arbitration and SRAM command registers.
// Each bank does one access a cycle. The priority per bank is read-back write,
// egress read, ingress write, spill read, with the spill read moved ahead of the
// ingress write while free blocks are low. Egress may read either of two banks
// and takes the one that leaves the oldest window ray its bank; ingress then
// writes any window ray whose bank is still free. Commands leave from flops and
// read data is routed back two cycles after the decision.

module rss_pool (
  input  logic clock,
  input  logic reset,

  // requests
  input  logic lane_busy,
  input  logic lane_write_valid,
  input  logic lane_write_bank,
  input  logic [3:0][1:0] window_banks,
  input  logic new_block_bank,
  input  logic [1:0] egress_banks,
  input  logic [1:0][7:0] egress_address,
  input  logic spill_read_valid,
  input  logic spill_read_bank,
  input  logic [7:0] spill_read_address,
  input  logic spill_urgent,

  // grants
  output logic window_grant_valid,
  output logic [3:0] window_grant_hot,
  output logic [3:0] window_grant_upto,
  output logic window_grant_bank,
  output logic [1:0] egress_grant,
  output logic spill_grant,

  // the one write of this cycle
  input  logic pool_write_valid,
  input  logic pool_write_bank,
  input  logic [7:0] pool_write_address,
  input  logic [255:0] pool_write_data,

  // SRAM banks
  output logic [1:0] bank_ce,
  output logic [1:0] bank_we,
  output logic [1:0][7:0] bank_address,
  output logic [1:0][255:0] bank_write_data,
  input  logic [1:0][255:0] bank_read_data,

  // read data
  output logic egress_data_valid,
  output logic [255:0] egress_data,
  output logic spill_data_valid,
  output logic [255:0] spill_data
);

  logic [1:0] lane_mask;
  logic [1:0] egress_open;
  logic [1:0] egress_pick;
  logic [1:0] spill_mask;
  logic [1:0] spill_first;
  logic [1:0] ingress_allowed;
  logic first_single_low;
  logic [1:0] pick_if_low;
  logic [1:0] pick_if_not;
  logic [1:0] allowed_if_low;
  logic [1:0] allowed_if_not;
  logic [1:0] spill_first_if_low;
  logic [1:0] spill_first_if_not;
  logic [2:0][3:0] case_possible;
  logic [2:0][3:0] case_upto;
  logic [2:0][3:0] case_hot;
  logic [2:0] case_valid;
  logic [2:0] case_bank;
  logic [2:0] case_spill_clash;
  logic write_data_load;
  logic [1:0] read_egress_q;
  logic [1:0] read_spill_q;
  logic [1:0] read_egress_data_q;
  logic [1:0] read_spill_data_q;

  assign lane_mask = lane_write_valid ? (lane_write_bank ? 2'b10 : 2'b01) : 2'b00;
  assign spill_mask = spill_read_valid ? (spill_read_bank ? 2'b10 : 2'b01) : 2'b00;

  // Egress leaves the oldest window ray its bank. Only the bank request of
  // window slot 0 is late here, so the egress pick, the spill pick and the
  // banks left to ingress are worked out for both of its values and slot 0
  // only selects.
  assign egress_open = egress_banks & ~lane_mask;
  assign first_single_low = window_banks[0] == 2'b01;
  assign pick_if_low = egress_open == 2'b11 ? 2'b10 : egress_open;
  assign pick_if_not = egress_open == 2'b11 ? 2'b01 : egress_open;
  assign egress_pick = first_single_low ? pick_if_low : pick_if_not;
  assign egress_grant = egress_pick;

  // spill ahead of ingress while blocks are low
  assign spill_first_if_low = spill_urgent ? (spill_mask & ~lane_mask & ~pick_if_low) : 2'b00;
  assign spill_first_if_not = spill_urgent ? (spill_mask & ~lane_mask & ~pick_if_not) : 2'b00;
  assign spill_first = first_single_low ? spill_first_if_low : spill_first_if_not;
  assign allowed_if_low = lane_busy ? 2'b00 : ~(lane_mask | pick_if_low | spill_first_if_low);
  assign allowed_if_not = lane_busy ? 2'b00 : ~(lane_mask | pick_if_not | spill_first_if_not);
  assign ingress_allowed = first_single_low ? allowed_if_low : allowed_if_not;

  // Ingress takes the oldest ray whose bank is open. The choice is made for
  // each of the three sets of open banks (bank 0, bank 1, both) straight
  // from the window requests, and the open banks select one at the end. The
  // slot goes out as a one-hot word and as its prefix (this slot or an older
  // one), which ingress uses as selects without decoding an index.
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      case_possible[0][slot] = window_banks[slot][0];
      case_possible[1][slot] = window_banks[slot][1];
      case_possible[2][slot] = window_banks[slot] != 2'b00;
    end
    for (int open = 0; open < 3; open++) begin
      case_upto[open][0] = case_possible[open][0];
      case_hot[open][0] = case_possible[open][0];
      for (int slot = 1; slot < 4; slot++) begin
        case_upto[open][slot] = case_upto[open][slot - 1] | case_possible[open][slot];
        case_hot[open][slot] = case_possible[open][slot] && !case_upto[open][slot - 1];
      end
      case_valid[open] = case_upto[open][3];
    end
  end

  // a new queue takes its first block from the fuller bank
  always_comb begin
    case_bank[0] = 1'b0;
    case_bank[1] = 1'b1;
    case_bank[2] = 1'b0;
    for (int slot = 0; slot < 4; slot++) begin
      if (case_hot[2][slot] && window_banks[slot][1] && (!window_banks[slot][0] || new_block_bank)) begin
        case_bank[2] = 1'b1;
      end
    end
    for (int open = 0; open < 3; open++) begin
      case_spill_clash[open] = spill_read_valid && case_valid[open] && case_bank[open] == spill_read_bank;
    end
  end

  always_comb begin
    case (ingress_allowed)
      2'b01: begin
        window_grant_valid = case_valid[0];
        window_grant_hot = case_hot[0];
        window_grant_upto = case_upto[0];
        window_grant_bank = case_bank[0];
      end
      2'b10: begin
        window_grant_valid = case_valid[1];
        window_grant_hot = case_hot[1];
        window_grant_upto = case_upto[1];
        window_grant_bank = case_bank[1];
      end
      2'b11: begin
        window_grant_valid = case_valid[2];
        window_grant_hot = case_hot[2];
        window_grant_upto = case_upto[2];
        window_grant_bank = case_bank[2];
      end
      default: begin
        window_grant_valid = 1'b0;
        window_grant_hot = 4'b0000;
        window_grant_upto = 4'b0000;
        window_grant_bank = 1'b0;
      end
    endcase
  end

  // spill takes what is left
  always_comb begin
    logic ingress_clash;
    case (ingress_allowed)
      2'b01: ingress_clash = case_spill_clash[0];
      2'b10: ingress_clash = case_spill_clash[1];
      2'b11: ingress_clash = case_spill_clash[2];
      default: ingress_clash = 1'b0;
    endcase
    spill_grant = spill_read_valid
                  && ((spill_first != 2'b00)
                      || ((spill_mask & (lane_mask | egress_pick)) == 2'b00 && !ingress_clash));
  end

  // Write data is loaded whenever a write can happen this cycle, in both
  // banks, so the late grant does not reach the 512 data flops as an enable.
  // A bank ignores its data register while it does not write.
  assign write_data_load = lane_write_valid || window_banks != '0;

  // command registers
  always_ff @(posedge clock) begin
    if (reset) begin
      bank_ce <= '0;
      bank_we <= '0;
      read_egress_q <= '0;
      read_spill_q <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (pool_write_valid && pool_write_bank == 1'(bank)) begin
          bank_ce[bank] <= 1'b1;
          bank_we[bank] <= 1'b1;
          read_egress_q[bank] <= 1'b0;
          read_spill_q[bank] <= 1'b0;
        end else if (egress_pick[bank]) begin
          bank_ce[bank] <= 1'b1;
          bank_we[bank] <= 1'b0;
          read_egress_q[bank] <= 1'b1;
          read_spill_q[bank] <= 1'b0;
        end else if (spill_grant && spill_read_bank == 1'(bank)) begin
          bank_ce[bank] <= 1'b1;
          bank_we[bank] <= 1'b0;
          read_egress_q[bank] <= 1'b0;
          read_spill_q[bank] <= 1'b1;
        end else begin
          bank_ce[bank] <= 1'b0;
          bank_we[bank] <= 1'b0;
          read_egress_q[bank] <= 1'b0;
          read_spill_q[bank] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (write_data_load) begin
        bank_write_data[bank] <= pool_write_data;
      end
      if (pool_write_valid && pool_write_bank == 1'(bank)) begin
        bank_address[bank] <= pool_write_address;
      end else if (egress_pick[bank]) begin
        bank_address[bank] <= egress_address[bank];
      end else if (spill_read_bank == 1'(bank)) begin
        bank_address[bank] <= spill_read_address;
      end
    end
  end

  // read data one cycle after the access
  always_ff @(posedge clock) begin
    if (reset) begin
      read_egress_data_q <= '0;
      read_spill_data_q <= '0;
    end else begin
      read_egress_data_q <= read_egress_q;
      read_spill_data_q <= read_spill_q;
    end
  end

  assign egress_data_valid = |read_egress_data_q;
  assign egress_data = read_egress_data_q[1] ? bank_read_data[1] : bank_read_data[0];
  assign spill_data_valid = |read_spill_data_q;
  assign spill_data = read_spill_data_q[1] ? bank_read_data[1] : bank_read_data[0];

  // assertions
  always_ff @(posedge clock) begin
    if (!reset) begin
      assert (egress_pick != 2'b11)
        else $error("egress granted both banks");
      if (pool_write_valid) begin
        assert (!egress_pick[pool_write_bank])
          else $error("pool write and egress read in one bank");
      end
      assert (!pool_write_valid || write_data_load)
        else $error("pool write without its data loaded");
      assert (read_egress_data_q != 2'b11 && read_spill_data_q != 2'b11)
        else $error("two reads for one requester");
      assert ($onehot0(window_grant_hot) && window_grant_upto[3] == window_grant_valid)
        else $error("window grant is not one slot");
      for (int slot = 0; slot < 4; slot++) begin
        assert (window_grant_upto[slot] == ((window_banks[slot] & ingress_allowed) != 2'b00
                                            || (slot > 0 && window_grant_upto[slot > 0 ? slot - 1 : 0])))
          else $error("window grant prefix differs from the open requests");
        assert (window_grant_hot[slot] == (window_grant_upto[slot] && !(slot > 0 && window_grant_upto[slot > 0 ? slot - 1 : 0])))
          else $error("window grant slot differs from its prefix");
      end
    end
  end

endmodule
