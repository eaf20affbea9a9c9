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
  output logic [1:0] window_grant_slot,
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
  logic [1:0] ingress_mask;
  logic [3:0] slot_possible;
  logic [1:0] read_egress_q;
  logic [1:0] read_spill_q;
  logic [1:0] read_egress_data_q;
  logic [1:0] read_spill_data_q;

  assign lane_mask = lane_write_valid ? (lane_write_bank ? 2'b10 : 2'b01) : 2'b00;
  assign spill_mask = spill_read_valid ? (spill_read_bank ? 2'b10 : 2'b01) : 2'b00;

  // egress: leave the oldest window ray its bank
  assign egress_open = egress_banks & ~lane_mask;

  always_comb begin
    if (egress_open == 2'b11) begin
      if (window_banks[0] == 2'b01) begin
        egress_pick = 2'b10;
      end else begin
        egress_pick = 2'b01;
      end
    end else begin
      egress_pick = egress_open;
    end
  end

  assign egress_grant = egress_pick;

  // spill ahead of ingress while blocks are low
  assign spill_first = spill_urgent ? (spill_mask & ~lane_mask & ~egress_pick) : 2'b00;

  // ingress: oldest ray whose bank is open
  assign ingress_allowed = lane_busy ? 2'b00 : ~(lane_mask | egress_pick | spill_first);

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_possible[slot] = (window_banks[slot] & ingress_allowed) != 2'b00;
    end
    window_grant_valid = |slot_possible;
    window_grant_slot = 2'd0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (slot_possible[slot]) begin
        window_grant_slot = 2'(slot);
      end
    end
    // a new queue takes its first block from the fuller bank
    if ((window_banks[window_grant_slot] & ingress_allowed) == 2'b11) begin
      window_grant_bank = new_block_bank;
    end else begin
      window_grant_bank = !(window_banks[window_grant_slot][0] && ingress_allowed[0]);
    end
  end

  assign ingress_mask = window_grant_valid ? (window_grant_bank ? 2'b10 : 2'b01) : 2'b00;

  // spill takes what is left
  assign spill_grant = spill_read_valid
                       && ((spill_first != 2'b00)
                           || ((spill_mask & (lane_mask | egress_pick | ingress_mask)) == 2'b00));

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
      if (pool_write_valid && pool_write_bank == 1'(bank)) begin
        bank_address[bank] <= pool_write_address;
        bank_write_data[bank] <= pool_write_data;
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
      assert (read_egress_data_q != 2'b11 && read_spill_data_q != 2'b11)
        else $error("two reads for one requester");
    end
  end

endmodule
