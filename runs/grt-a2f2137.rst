Frozen RTL through global route
===============================

``make grt FLOW_CORES=4 FLOW_CPUS=11-14`` in a clean clone of ``a2f2137``
(the frozen RTL of ``d6d4fa8`` with the global route saved as a stage of its
own), with an empty build folder, run beside the detailed routing of
full-3614cf8. Figures from the flow's logs (slow corner for setup, fast for
hold, placement parasitics after the tree, global-route parasitics after
global route).

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
     - result
   * - synthesis
     - 9.7
     - 140,798 cells with the 7 macros, as in place-q32e
   * - global placement with scan stitching
     - 21.7
     -
   * - clock tree, SRAM clocks, setup and hold repair
     - 45.2
     - setup WNS +0.03 ps after repair, no violating endpoint; hold +15.0 ps
       with 8,681 hold buffers (+2.0% area)
   * - global route and its repair
     - 55.0
     - no overflow, 26.6% usage; setup WNS +1.96 ps, no violating endpoint;
       hold +5.5 ps with 451 more buffers

Excerpts of the logs (repair tables' final rows: setup columns Removed,
Resized, Inserted, Cloned, Pin swaps, Area, WNS (ps), StTNS, EnTNS, violating
endpoints; hold columns Resized, Buffers, Cloned, Area, WNS (ps), TNS)::

    4_1_cts setup  final | 1 | 268 | 2 | 0 | 1 | +0.0% |  0.025 | -23931.5 | 0.0 | 0 | u_axi_master.u_read_data_fifo.storage[6][157]/D
    4_1_cts hold   final | 0 | 8681 | 0 | +2.0% | 15.001 | 0.000 | u_spill.staging_data[505]/SI
    5_1_grt        Total  7590484  2016602  26.57%  0 / 0 / 0
    5_1_grt setup  final | 3 | 581 | 3 | 0 | 0 | +0.0% |  1.961 | -24285.9 | 0.0 | 0 | u_egress.next[4]/D
    5_1_grt hold   final | 0 | 451 | 0 | +0.1% |  5.498 | 0.000 | u_axi_master.u_read_data_fifo.storage[2][64]/SI

Against full-3614cf8 (the RTL before the third round), setup after global
route moved from -10.1 ps on 31 endpoints to +1.96 ps. Detailed routing,
extraction and the sign-off command are not run on it yet; the build folder
keeps the stage databases, so ``make signoff`` in the same clone starts at
detailed routing.

.. image:: grt-a2f2137.png
   :width: 600

The picture is the placement of the global-route database (cell density in
grey, macros in blue).
