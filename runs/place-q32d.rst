Placement after the second timing round
=======================================

Synthesis to detailed placement at 850 MHz of the RTL of ``90ffd1c`` (run
from a working branch whose RTL and placement scripts equal those of
``90ffd1c``): the first
round of place-q32c, the egress fix that recovered the workload, and the
allocator, pool, spill-engine and queue-table cuts.

.. list-table::
   :header-rows: 1

   * - figure
     - place-q32b
     - place-q32c
     - place-q32d
   * - cells after synthesis, with the 7 macros
     - 136,370
     -
     - 141,635
   * - area after synthesis, cells and macros (um2)
     - 28,892
     - 29,440
     - 29,422
   * - core_clk WNS / TNS
     - -203 ps / -432 ns
     - -209 ps / -424 ns
     - -131 ps / -130 ns
   * - core_clk violating endpoints
     - 5,472
     - 3,729
     - 2,176
   * - noc_clk WNS
     - -64 ps
     - 0
     - -41 ps (8 endpoints)
   * - core and noc crossings against the 1,000 ps bound
     - -30 ps
     - none violating
     - none violating
   * - hold at the fast corner, before the tree
     - -16 ps
     -
     - -17 ps, 177 endpoints
   * - SLVT share of cells
     - 10.0%
     -
     - 9.4%

Checks on this run's global placement: ``signoff run --early`` gives SIGNOFF
PARTIAL with lock, placement (taps), exceptions, constrained and sdc passing;
``make check_floorplan`` passes (19,241 scan flops in 8 chains: 6 of 2,589 to
2,590 on core_clk, 3,506 on noc_clk, 198 on cfg_clk).

Timing summary of the detailed placement (slow corner for setup, fast for
hold, placement parasitics), and the worst path's tail::

    SUMMARY core_clk wns -130.8 ps tns -130194.1 ps violating 2176
    SUMMARY noc_clk wns -41.0 ps tns -320.8 ps violating 8
    SUMMARY cfg_clk wns 0.0 ps tns 0.0 ps violating 0
    crossing violations 0 worst 0
    HOLD fast violating 177 worst -17.058764
    VT L 39984 R 92573 SL 13795 of 146352 (SLVT 9.4%)

    Startpoint: u_alloc.ingress_ready_valid[0]$_SDFFE_PN0P_
    Endpoint: u_ingress.slot_tail[9]$_DFF_P_
         36   85.8  976.2 ^ place24204/Y (BUFx3_ASAP7_75t_L)
          2   77.9 1054.1 ^ _141630_/Y (AO21x2_ASAP7_75t_R)
                  1243.9   data arrival time
                  1113.0   data required time
                  -130.8   slack (VIOLATED)

.. image:: place-q32d.png
   :width: 600

Placed WNS is still 72 ps short of the -59 ps target. The worst groups all
start at ``u_alloc.ingress_ready_valid`` and go through the pool grant into
the ingress multiplexers: ``u_ingress.slot_tail`` (-131 ps, 28 cell levels,
9 of them placement buffers), ``u_alloc.ingress_ready_block`` (-129 ps),
``u_queue_table.entry_tail`` and ``entry_head`` (-126 and -123 ps),
``u_ingress.window_data`` (-122 ps, 768 endpoints) and ``u_alloc.free_map``
(-121 ps). Next come ``u_queue_table.drain_candidate`` to the release and
state flops (-75 and -64 ps). Violating endpoints by unit: ingress 855,
queue table 618, pool 253, spill 245, allocator 154, scheduler 28, egress 23.

The next cut: a one-hot grant slot from the pool to ingress, so that the
window data, tail and chosen-block multiplexers take a decoded select instead
of the grant's index, and copies of ``ingress_ready_valid`` that synthesis
keeps apart (the RTL's copy is merged back into one flop today).
