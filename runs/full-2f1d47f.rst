Layout run of the current RTL, first try stopped at detailed routing
=====================================================================

A clean clone of ``2f1d47f`` (RTL of ``c4bbf21``) in an empty build folder
ran ``make final FLOW_CPUS=0-11`` from 22:00. It reached global route and
was stopped one minute into detailed routing, because global route showed
a noc_clk leaf and a core_clk leaf routed round a macro, which no later
stage mends. The clock tree stage was changed three times after that
(``ce23f4a``, ``993c0bb``, ``e9f9c7f``). Make kept synthesis, floorplan
and placement, whose inputs had not changed, and each later try started
at the clock tree stage. Three cores of the machine ran other work beside
the flow throughout. No try reached detailed routing, so there are no
routed figures, GDS, views or sign-off for this RTL.

.. image:: full-2f1d47f.png
   :alt: Global-route database of the first try: cell density in grey, macros in blue, pins in red

First try
---------

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
     - result
   * - synthesis
     - 9
     - 142,822 cells, 29,782 um2
   * - floorplan and placement
     - 26
     - timing-driven global placement at -1.29 ns on its own estimate,
       as in full-4139f0c
   * - clock tree stage
     - 85.3
     - 6 feed buffers for clock leaves behind a macro, 9,231 hold buffers;
       setup -12.4 ps and hold +12.0 ps at the end (placement parasitics)
   * - global route
     - 57
     - no overflow; slew repair at 30% under the limit found 464
       violations and inserted 801 buffers in 420 nets; the timing
       repair took setup to +0.1 ps and inserted 1,333 hold buffers, but
       stopped at -51.2 ps (RSZ-0064); after the Vt swap (1,438 cells to
       SL) setup +40.3 ps and hold -50.9 ps, on the router's parasitics

The hold misses at global route lay on scan inputs of the AXI4 read path:
-50.9 ps at ``u_axi_master.u_r_slice.output_data[134]``, -46.8 and
-46.1 ps at two ``u_read_data_fifo.storage`` registers, all at FF. Their
capture clock came through ``clkbuf_leaf_30`` of noc_clk, 327.5 ps at
the register against 210.1 ps for the launching register on the
neighbouring leaf. That leaf buffer stood at (22.8, 122.6) um, west of
``u_node_a_lo``, and its parent ``clkbuf_4_6_0`` at (95.8, 119.3) um,
east of it. The clock tree stage had found it across the macro, but its
best feed came 17.9 ps from the target, and the tolerance was 10 ps, so
it stayed on its parent. Global route took the wire round the macro's
north edge: 87.7 ps of wire delay and 262 ps of input slew at FF. Clock
latency at SS on the router's parasitics (``report_clock_latency``, SRAM
clock pins included) was 253.3 to 434.1 ps for noc_clk, 277.4 to 382.9 ps
for cfg_clk, and up to 452.5 ps for core_clk. The latest core_clk
register hung on ``clkbuf_leaf_63``, another leaf that had stayed on its
parent: its target read -INF, since a pin without an arrival entered it,
so no feed could meet it. Leaves kept on a parent across a macro had come
30 to 37 ps late in full-b896cac; here the detour cost about 100 ps.

The flow's log of global route, after the repair and the Vt swap::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 1333 hold buffers.
    global route: 1438 cells swapped to SL
    worst slack max 40.34
    worst slack min -50.89

The worst hold path's capture clock at FF, on the router's parasitics
(``report_checks -path_delay min -format full_clock_expanded``)::

     9   62.0   14.6   20.9  211.7 ^ clkbuf_4_6_0_u_noc_clock_mux_root_net/Y (BUFx12_ASAP7_75t_SL)
                262.0   87.7  299.4 ^ clkbuf_leaf_30_u_noc_clock_mux_root_net/A (BUFx12_ASAP7_75t_SL)
     8    6.4   23.6   27.8  327.2 ^ clkbuf_leaf_30_u_noc_clock_mux_root_net/Y (BUFx12_ASAP7_75t_SL)
                             -50.9   slack (VIOLATED)

The clock tree stage's own summary of its feeds in the first try::

    clock feeds of core_clk: leaf buffer outputs 319.5 to 392.3 ps before, 320.7 to 392.3 ps after
    clock feeds of noc_clk: leaf buffer outputs 285.2 to 347.5 ps before, 285.2 to 347.5 ps after
    clock feeds: 6 buffers added

Second try
----------

``ce23f4a`` set the feed tolerance to 25 ps and the bound on each clock's
leaf output spread to 5 ps, and left pins without an arrival out of the
target. Its clock tree stage, started at 01:13, fed 14 groups, among them
noc_clk's ``clkbuf_leaf_30`` from ``clkbuf_4_5_0`` 17.9 ps from its
target. core_clk's leaf buffer outputs went from 319.5 to 392.3 ps before
the feeds to 315.6 to 377.4 ps after them on the stage's estimate. But
``clkbuf_leaf_37`` and ``clkbuf_leaf_63`` still stayed on their parents:
their parents drive no other leaf with an arrival, the fallback target
over all leaves still took -INF, and their best feeds lay about 56 ps off.
The try was stopped in the stage at 02:31.

Third try
---------

``993c0bb`` drops the tolerance, so that every group takes its best feed
unless the 5 ps bound stops it, and filters the fallback target too. Its
clock tree stage started at 02:31 and fed 23 groups (of 29 groups of 83
leaves across a macro), among them ``clkbuf_leaf_37`` and
``clkbuf_leaf_63``, 50.1 and 60.8 ps from their targets. core_clk's leaf
buffer outputs went from 319.5 to 392.3 ps to 315.6 to 395.6 ps, and
noc_clk's from 285.2 to 347.5 ps to 281.8 to 347.5 ps, on the stage's
estimate. The groups were taken in the order found, so feeds 41 to 77 ps
off came first and used up the bound on core_clk's latest leaf output.
The group of ``clkbuf_leaf_71``, 72 and 87, whose best feed lay 3.2 ps
from its target, would then have taken it to 403.1 ps and stayed on its
parent across the macro (it was fed in the first two tries). ``e9f9c7f``
takes the groups nearest-first; it has not been run. The third try was
stopped at 03:50 in the stage's hold repair. Before its repairs it read
setup -72.4 ps and hold -73.1 ps on placement parasitics, against -75.8
and -66.0 ps at the same point of the first try.
