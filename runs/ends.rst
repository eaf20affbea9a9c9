Late clock tree branches, judged on the tree of full-1e5ad52
============================================================

full-1e5ad52 signed off with core_clk insertion at 352.8 ps at the slow
corner (limit 350, aim 330) and skew 74.7 ps (aim 70). The tree was read
on that run's final database with its extracted parasitics, and three
changes were tried on a copy of its clock tree database (``4_cts.odb`` and
its SDC). Each was measured by the own clock check (signoff/check_clocks.tcl)
at placement parasitics; latency is the mean of early and late arrival
counted from the clock port.

Diagnosis
---------

core_clk passes eight buffers from port to register (root, two trunk
buffers, H-tree levels 2, 3, 5 and 6, leaf), all BUFx12 in SLVT at 27 to
33 ps a stage; port to the root buffer's input takes 56.7 ps. The latest
leaves (``clkbuf_leaf_153``, ``_115``, ``_116``, ``_152``, ``_114`` and one
leaf split, output up to 372 ps extracted) hang on ``clkbuf_6_24__f`` and
``clkbuf_6_25__f`` at (107, 110) um. Both are driven by ``clkbuf_5_12_0``
at (106, 108), in the channel west of ``u_node_b_lo``, where the tree
builder moved the branch point off the SRAM. Their leaves lie 130 to 140
um away, at (150 to 195, 140 to 171) um, east of the SRAM: the leaf inputs
see about 324 ps against about 298 ps in the other branches, 53 ps of it
in wire.

.. list-table::
   :header-rows: 1

   * - trial
     - core_clk skew, slow / fast (ps)
     - core_clk insertion, slow / fast (ps)
     - noc_clk skew / insertion, slow (ps)
     - outcome
   * - baseline (``4_cts.odb`` of full-1e5ad52)
     - 53.4 / 49.3
     - 353.6 / 246.6
     - 54.5 / 316.1
     - latency 300.2 to 353.6 ps
   * - A: move each last-level tree buffer whose farthest leaf is over
       60 um away to the centre of its loads, pushed out of the SRAMs
       (9 buffers moved)
     - 52.9
     - 353.1
     - 60.3 / 322.0
     - rejected: the long wire moved up one level, to the net of
       ``clkbuf_5_12_0``; the input of ``clkbuf_6_24__f`` went from 261
       to 289 ps and its stage from 25 to 40 ps on the slower edge, so the
       leaf inputs went from 329.8 to 338.7 ps
   * - B: bypass ``clkbuf_5_12_0`` (its two loads on its input net, the
       buffer removed)
     - 33.8 / 36.2
     - 333.9 / 233.8
     - not changed
     - kept; latency 300.2 to 333.9 ps
   * - B2: bypass ``clkbuf_5_12_0`` and ``clkbuf_5_13_0``
     - 46.8
     - 339.6
     - not changed
     - worse than B: 71 um more wire on the net of ``clkbuf_3_3_0``
       slowed its other loads

Fix
---

flow/clock_tree_ends.tcl makes trial B a rule, run in the clock tree stage
after the leaf splits. Its first form chose the branches whose loads'
inputs came more than 10 ps after the median of their level; on the tree
of ``abc3094`` the largest such lateness on core_clk was 7.7 ps, so it
tried nothing there, and its helper ``rss_arrival`` replaced the clock
schedule's procedure of that name, which stopped the stage
(``wrong # args: should be "rss_arrival pin"``).

The rule now starts from the leaf buffers: the branch buffers above each
leaf buffer whose output comes within 10 ps of the clock's latest are the
candidates, deepest first. Up to 8 are tried per clock, and a bypass is
kept where the latest leaf buffer output and the spread of all leaf buffer
outputs both shrink by at least 2 ps, and no load of the parent net gets
a slower edge than the slowest leaf buffer input had. On the clock tree
database of ``abc3094`` (same placement as full-1e5ad52), at placement
parasitics with both corners loaded, the stage printed:

.. code-block:: text

   clock branches of core_clk: 541 leaf buffers, leaf outputs 321.0 to 376.4 ps, 654 branch buffers by depth {0: 1, 1: 2, 2: 2, 3: 4, 4: 8, 5: 32, 6: 64, 7: 541}, 5 above leaves within 10.0 ps of the latest
   clock branch clkbuf_5_12_0_u_core_clock_mux_root_net (core_clk, depth 5): leaf outputs 321.0 to 376.4 -> 321.0 to 357.1 ps, parent net's slowest edge 28.7 (bound 132.9) ps: taken out
   clock branch clkbuf_3_3_0_u_core_clock_mux_root_net (core_clk, depth 4): leaf outputs 321.0 to 357.1 -> 306.7 to 357.1 ps, parent net's slowest edge 51.0 (bound 132.9) ps: kept
   clock branch clkbuf_2_1_0_u_core_clock_mux_root_net (core_clk, depth 3): leaf outputs 321.0 to 357.1 -> 313.1 to 357.1 ps, parent net's slowest edge 69.2 (bound 132.9) ps: kept
   clock branch clkbuf_1_0_1_u_core_clock_mux_root_net (core_clk, depth 2): leaf outputs 321.0 to 357.1 -> 294.6 to 357.1 ps, parent net's slowest edge 54.6 (bound 132.9) ps: kept
   clock branch clkbuf_1_0_0_u_core_clock_mux_root_net (core_clk, depth 1): leaf outputs 321.0 to 357.1 -> 305.5 to 362.1 ps, parent net's slowest edge 50.4 (bound 132.9) ps: kept

It takes out the buffer of trial B and keeps every buffer above it, since
those bypasses only pull other leaves earlier. The figures after the
routed tree are recorded with the full run that carries the rule.
