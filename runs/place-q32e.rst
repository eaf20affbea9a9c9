Placement after the third timing round
======================================

Synthesis to detailed placement at 850 MHz of the RTL of ``d6d4fa8`` (run
in a working copy whose RTL and flow files equal that commit's, 4 threads):
the window copy of the ingress ready bit, the one-hot grant from the pool,
and the registered FIFO write selects.

.. list-table::
   :header-rows: 1

   * - figure
     - place-q32d
     - place-q32e
   * - cells after synthesis, with the 7 macros
     - 141,635
     - 140,798
   * - area after synthesis, cells and macros (um2)
     - 29,422
     - 29,420
   * - core_clk WNS / TNS
     - -131 ps / -130 ns
     - -50.6 ps / -4.5 ns
   * - core_clk violating endpoints
     - 2,176
     - 238 (allocator 138, pool 46, ingress 43, egress 11)
   * - noc_clk WNS
     - -41 ps (8 endpoints)
     - +22.7 ps
   * - hold at the fast corner, before the tree
     - -17 ps, 177 endpoints
     - -17 ps, 252 endpoints

The core_clk target (no worse than -59 ps, 5% of the period) is met at
placement. Checks on this run's global placement: ``make check_floorplan``
passes (floorplan utilisation 53.7%, placed 53.6%; 19,274 scan flops in 8
chains, 6 of 2,592 to 2,593 on core_clk, 3,519 on noc_clk, 198 on cfg_clk);
``signoff run --early`` gives SIGNOFF PARTIAL with lock, placement (taps),
exceptions, constrained and sdc passing.

Timing summary of the detailed placement (slow corner for setup, fast for
hold, placement parasitics), and the worst path::

    SUMMARY core_clk wns -50.6 ps tns -4543.3 ps violating 238
    SUMMARY noc_clk wns 0.0 ps tns 0.0 ps violating 0
    SUMMARY cfg_clk wns 0.0 ps tns 0.0 ps violating 0
    HOLD fast violating 252 worst -17.104845

    Startpoint: u_ingress.slot_tail_banks[2]$_SDFF_PN0_
    Endpoint: u_alloc.ingress_ready_block[9]$_SDFFCE_PP1P_
         1   30.5   79.6   79.5  210.6 v place27956/Y (BUFx3_ASAP7_75t_L)
         1    7.8   65.4  224.3  434.9 v _141601_/Y (OA211x2_ASAP7_75t_R)
         2   29.5   29.5   41.4  889.7 ^ place23474/Y (BUFx10_ASAP7_75t_L)
         3    3.2   77.6  139.6 1029.3 v _224377_/Y (NOR2x1_ASAP7_75t_R)
                  1168.4   data arrival time
                  1117.9   data required time
                   -50.6   slack (VIOLATED)

Worst slack by endpoint group (start point of the worst path)::

    u_alloc.ingress_ready_block   -50.6  u_ingress.slot_tail_banks[2]
    u_alloc.free_map              -43.9  u_ingress.slot_tail_banks[2]
    u_ingress.slot_tail           -40.4  u_ingress.readback_consume_valid
    u_pool.bank_write_data        -20.2  u_ingress.readback_consume_valid
    u_egress                      -15.6  u_alloc.link_pending_block[6]
    u_ingress.window_data          +6.7
    u_queue_table.entry_tail       +8.1
    u_alloc.ingress_ready_valid   +54.0

.. image:: place-q32e.png
   :width: 600

The paths now start at the window's own bank-request flops and end at the
allocator's ready block and free map through the take and refill; the worst
still crosses from ingress to the allocator with a 224 ps stage on a long
wire (OA211 into 7.8 fF), which the tree stage's setup repair is left to
size. The window copy of the ready bit stays a flop of its own (+54 ps).
