First clock tree
================

The first pass past placement. ``make place`` on a clean checkout of
``d2b6e41`` (RTL of ``b0dae37``) gave a database byte for byte equal to that
of place-q32b, and the clock tree stage ran on it. The RTL is the one before
the timing rounds, so setup is far from closed; the run is there to build and
measure the clock trees and to carry the layout on to routing.

The stage was run five times; each run changed one thing that the one before
showed.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - core_clk register arrival, slow corner, min / mean / max (ps)
     - what the report showed
   * - 1
     - tree of BUFx12 in LVT, clusters of the stock size
     - mean 410.6
     - 1,458 tree buffers, 8 in every path
   * - 2
     - BUFx12 in SLVT, clusters of up to 30 sinks and 60 um
     - 341.7 / 359.5 / 381.2
     - the port's driver took 56 ps and the clock mux 57 ps: the placer had
       put the mux 80 um from its pin
   * - 3
     - clock muxes moved to their pins
     - 333.5 / 351.6 / 378.6
     - the mux now drove the 14 fF wire to the tree's first buffer: 77 ps
   * - 4
     - a BUFx16f beside each mux drives that wire
     - 306.9 / 324.9 / 352.0
     - the mux in RVT still took 40 ps
   * - 5
     - the muxes in SLVT; setup repair stopped at the worst 5% of endpoints
       (run 4's repair had spent 40 minutes moving WNS from -209 to -166 ps),
       later bounded by repair_timing -max_iterations 150 and run from the stage's saved database
     - mean 312.7
     - kept

Run 5's clock figures, from ``make own_clocks`` on its database with
placement parasitics and clock wires on M5:

.. list-table::
   :header-rows: 1

   * - figure
     - slow corner
     - fast corner
     - target
   * - core_clk skew / insertion delay
     - 45.1 / 340.0 ps
     - 43.0 / 236.9 ps
     - 80 / 350 ps
   * - noc_clk skew / insertion delay
     - 52.8 / 316.3 ps
     - 47.5 / 226.7 ps
     - 80 / 350 ps
   * - cfg_clk mean against core_clk mean
     - -2.1 ps (two delay stages after its mux)
     - -1.6 ps
     - balanced
   * - pool and node cache SRAM clocks ahead of the registers
     - 63.3 to 91.6 ps
     - 14.7 to 57.2 ps
     - 80 ps in the offset table, at most 120 ps
   * - spill table SRAM clock ahead of the registers
     - 7.0 ps
     -
     - no offset
   * - hold buffers
     - 7,192 BUFx2, 2.72% of standard-cell area
     -
     - under 10%
   * - SLVT share
     - 11.0% of 147,064 standard cells
     -
     - at most 35%

The offset check fails: each SRAM hangs on a tap buffer that drives a wire of
19 to 123 um from a higher tree net, so the early arrival is mostly wire
delay, which shrinks less than the tree's cell delay at the fast corner.
The clock schedule now builds the early branch as a chain of buffers no more
than 40 um apart. Tried on this stage's saved database before repair (the
SRAM step alone, not the whole stage), it gave 69.1 to 89.0 ps at the slow
corner and 44.9 to 56.6 ps at the fast one, against 63.3 to 91.6 and 14.7 to
57.2 ps with single taps; the offset table now gives 80 ps at the slow
corner and 50 ps at the fast one. That version has not been through the
whole stage.

Timing after the tree, slow corner for setup and fast for hold, propagated
clocks, placement parasitics::

    before repair   tns max -614459.25   worst slack max -209.28   worst slack min -56.47
    after repair    tns max -439361.50   worst slack max -164.06   worst slack min 14.64

Setup repair (-max_iterations 150: 453 printed rows, 17 minutes) resized 913 cells, 779 of them by
threshold voltage; hold repair found 6,338 endpoints and inserted 7,192 hold
buffers in 5.5 minutes.

.. image:: cts-b0dae37.png
   :width: 600

Global route
------------

The global route stage (``do-5_1_grt``, 8 threads, 55 minutes, 4.8 GB) on
this database routed 149,173 nets with no overflow::

    Layer   Resource   Demand   Usage (%)   Overflow
    M2      1225162    522187     42.62%         0
    M3      1654249    617375     37.32%         0
    M4      1274348    370783     29.10%         0
    M5      1342082    202753     15.11%         0
    M6      1048630    289300     27.59%         0
    M7      1051127     47803      4.55%         0
    Total   7595598   2050201     26.99%         0
    Total wirelength: 1454789 um

Its repair fixed 27 slew violations, then setup on the worst 5% of 6,362
endpoints (final WNS -155.9 ps, TNS -351 ns over 5,694 endpoints, global
route parasitics) and hold with 606 more buffers, but left hold at -29.4 ps on
``u_node_cache.node_rsp_data[493]`` scan input (RSZ-0064, "unable to repair
all hold checks within margin"). Its path starts at a write-pointer
synchroniser output of the read-data FIFO, the flop before it on the chain,
through one hold buffer. Timed on the routed-stage database with placement
parasitics it meets by 25.4 ps at the fast corner, so the miss rests on the
global-route estimate; extraction after detailed routing decides it. The
antenna check found no violation. Detailed routing, GDS and the whole
sign-off run have not been reached.
