Closure run: the hold ECO's whole-block reroute to GDS, and three late clock leaves
===================================================================================

A clean clone of ``b896cac`` in an empty build folder, on a replaced
machine with 47 GB of memory and a 24 GB swap file added by hand (the flow's
``route_memory`` check wants 52 GB of memory and swap together).
``make final FLOW_CPUS=0-11`` and ``make -j6 views FLOW_CPUS=0-11`` ran
from 15:36 to 19:06, with detailed routing and the hold ECO's reroute at
their fixed 12 threads. Nothing was pulled during the run, so every stage
ran on the inputs of ``b896cac``, whose flow is that of ``09d6ca2``. The
Liberty models that it built differed from the committed ones (the LEF
abstract and the pin order did not), so they were committed as
``b463707``, the clone was pulled to that commit, and ``make signoff
FLOW_CPUS=0-11 SIGNOFF_JOBS=12`` ran the whole sign-off command and the own
checks on the built database (19:09 to 19:43); it rebuilt nothing. No
stamp was set by hand.

Through detailed routing the run repeated full-986150a exactly (the same
tree-stage lines, 55 shift-mode endpoints and 128 buffers, global-route
slack, and violation counts 60,403, 9,057, 7,296, 216 and 0), and the ECO
stage repeated the parts of full-986150a's ECO that it reached.

The final database (``6_final.odb``, with fill), drawn by flow/picture.py
from a DEF written by ``write_def``: cell density in grey, macros in blue,
pins in red. The striped areas are filler cells.

.. image:: full-b896cac.png

Stages
------

Times and peak memory are the stages' own lines in the flow's logs, or the
logs' times where a session prints none.

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
     - peak memory (GB)
     - result
   * - synthesis
     - 5.4
     - 1.0
     - 141,916 cells
   * - floorplan
     - 1.5
     - 1.5
     - the fixed outline
   * - placement
     - 11.3
     - 2.8
     - scan chains of 2,693 to 2,694 flops (0 to 5), 3,525 (6) and 198 (7)
   * - clock tree stage and shift-mode hold
     - 26
     - 3.2
     - as full-986150a: 55 shift-mode endpoints, 128 buffers
   * - global route
     - 20.4
     - 4.9
     - no overflow; setup +40.7 ps, hold -7.2 ps (estimates)
   * - detailed route (12 threads)
     - 58.7
     - 49.0 (48,985,580 KB)
     - 0 violations after 5 iterations
   * - extraction, Vt ECO, shift-mode list
     - 6
     -
     - 7 cells to SL for setup, 3 one flavour slower for hold; 44
       endpoints under 10 ps
   * - hold and slew ECO, whole block routed again from its guides
     - 58 (17:46 to 18:44; the router's own line 52.0)
     - 47.8 (the router's peak line)
     - 47 buffers; slew: 4 drivers replaced, one by a split; the check
       before the router found no net without wires or guides; 152,834
       nets routed, violations 61,147 after the first pass, 0 at the end,
       1,758,489 vias
   * - touch-up after the reroute
     - 8 (18:44 to 18:52)
     -
     - shift mode: 7 endpoints under 10 ps, 7 cells one flavour slower, none
       kept back for functional setup; functional mode: no cell left to
       swap, its worst hold at FF having risen from +6.9 to +10.0 ps with
       the shift-mode swaps
   * - ECO reports, final report, GDS, views
     - 14
     - 5.5
     -

From an empty build folder to the views took 3 hours 30 minutes, and the
sign-off command 34 minutes more.

Slack after each ECO step
-------------------------

Worst slack in ps, from the ECO sessions' own reports on the flow's
extraction (build/flow/reports/eco_slack.rpt, written by
flow/eco_slack.awk; the grep that wrote it before this run kept only the
table headings, so full-986150a's copy held no figures). Functional mode,
worst of the three clock groups:

.. list-table::
   :header-rows: 1

   * - step
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - routed, before the ECOs
     - -0.7
     - not reported
     - +232.6
     - +27.5
     - not reported
     - -11.1
   * - after the Vt ECO, the hold ECO and its reroute
     - +15.9
     - +168.5
     - +231.4
     - +31.1
     - +18.7
     - +6.9
   * - after the touch-up (final)
     - +15.9
     - +168.5
     - +231.4
     - +31.1
     - +18.7
     - +10.0

Shift mode (scan_clk): hold +18.1 ps at SS before the ECOs, and +31.1 (SS),
+18.7 (TT) and +10.0 ps (FF) after them. The sign-off command's own figures
on its extraction: setup +15.9 ps and hold +8.1 ps at the worst mode and
corner.

Slew: 12 pins over the 320 ps limit on the routed wires before the ECO
(worst 384.6 ps at ``place30328/A``); none after the reroute, in either
mode, in the flow's report, and the sign-off command's electrical check
passed in both modes at every corner.

Sign-off
--------

``SIGNOFF FAIL rss (not signed off): 28 passed; failed: clocks; not
applicable: frozen, antenna, levels, faults, record``. The failing item::

    FAIL  clocks       15 of 16 items passed, 1622 s
            fail port_skew/func/SS/core_clk: 0.062239 ns (at most 0.058825), u_egress.ray_out_data[214]$_DFFE_PP_/CLK at 0.362, mean 0.2998; 1 of 1362 port registers over

Every other check passed: slack (42 of 42), electrical (13 of 13),
crossings (12 of 12), rtl (7 of 7), drc, lvs, ir (1.61% on VDD, 1.41% on
VSS), power (100.3 mW), gatesim, equiv, routing, rebuilt (8 of 8) and the
rest. ``--record`` rewrote runs/signoff.csv; since the run did not pass,
that file keeps full-1e5ad52's figures.

Own checks: the floorplan, four-state, scan flush and self-test checks
passed. The own clock check failed two of its six items::

    CHECK clock_tree FAIL core_clk slow skew 84.7 ps insertion 364.8 ps, fast skew 70.5 ps insertion 254.7 ps; noc_clk slow skew 76.6 ps insertion 329.4 ps, fast skew 68.7 ps insertion 237.0 ps; limits 80 ps skew, 350 ps insertion
    CHECK clock_offsets FAIL 6 offsets, largest 80.1 ps (limit 120 ps), worst miss against the table 21.3 ps (limit 20 ps) at both corners; ... u_pool_bank1.u_macro offset 58.7 ps at slow against 80 ps in the table
    CHECK cfg_balance PASS slow cfg_clk mean 292.2 ps, core_clk mean 299.8 ps, difference -7.6 ps; fast ... -10.1 ps
    CHECK hold_buffers PASS 8584 hold buffers, 625.77 um2 = 3.14% of 19946.40 um2 standard-cell area
    CHECK slvt PASS SLVT 9.3% of 150663 standard cells by count

Diagnosis: three clock leaves far from their parents
----------------------------------------------------

A probe session on the final database with the flow's extraction
(6_1_after.spef) listed every core_clk register's late arrival at the slow
corner and walked each clock path back to the root. All clock buffers of
the tree are already of the SL flavour, so no swap of flavour can speed a
branch. The latest 90 sinks hang on three leaves, 25 to 35 ps later than
any other:

.. list-table::
   :header-rows: 1

   * - leaf buffer (``clkbuf_leaf_N_u_core_clock_mux_root_net``)
     - parent
     - leaf at (um)
     - parent at (um)
     - input slew (ps)
     - leaf output (ps, slow)
   * - 145
     - ``clkbuf_6_27__f``
     - (195.5, 138.8)
     - (155.7, 138.8)
     - 97.3
     - 384.2
   * - 138
     - ``clkbuf_6_26__f``
     - (199.8, 126.6)
     - (153.5, 132.6)
     - 94.2
     - 382.6
   * - 137
     - ``clkbuf_6_26__f``
     - (195.5, 124.7)
     - (153.5, 132.6)
     - 93.9
     - 381.8

The parents' other leaves stand within 8 um of them, with 39 to 45 ps of
input slew and outputs at 348.6 to 353.5 ps. The three far leaves serve a
column of registers at x = 194.5 to 207.9 um (``u_pool.bank_write_data``
and ``u_alloc.link_state`` among them), 40 to 46 um east of the parents,
so each parent drives a 40 um wire to one leaf beside short ones to the
rest. In the same way ``clkbuf_6_28__f`` at (92.1, 146.9) drives eight
leaves about 45 um to its west with 110 to 113 ps of input slew (outputs
353.8 to 356.0 ps). The port register over its limit,
``u_egress.ray_out_data[214]`` at (196.7, 137.7) um, hangs on leaf 145,
one of the three. A third probe walked its clock path to the root, with
the late arrival and slew at each buffer's input at the slow corner:
``u_core_clock_mux_root`` at (172.4, 2.2) um, 27.8 ps; ``clkbuf_0`` at
(175.8, 77.5), 57.1 ps; ``clkbuf_1_0_0`` at (145.3, 79.7), 89.7 ps;
``clkbuf_1_0_1`` at (97.1, 79.9), 123.8 ps; ``clkbuf_2_1_0`` at (92.1,
112.3), 157.9 ps; ``clkbuf_3_3_0`` at (106.6, 135.8), 191.1 ps;
``clkbuf_5_13_0`` at (106.6, 116.4), 224.8 ps; ``clkbuf_6_27__f`` at
(155.7, 138.8), 272.8 ps (65.7 ps slew); leaf 145 at (195.5, 138.8),
342.1 ps (97.3 ps slew); the register, 386.7 ps. Every stage up to the
parent has 23 to 28 ps of input slew; the path runs 100 um west from
the trunk and back 100 um east, and its last hop is the long one. At the tree stage of
full-bd8ffc7, on placement estimates with clock wires on M5, the same tree
read 333.9 ps insertion and 33.7 ps skew; the routed wires and the slews
on these long leaf inputs add the rest.

Why the tree stage does not see them: ``u_pool_bank0.u_macro`` stands at
x = 159 to 194 um (placed at (158.976, 79.920) um, flipped, so that its
pins face east), between the parents, just west of it, and the three
leaves, just east of it at its pin edge. The routed net of
``clkbuf_6_27__f`` (five loads) is 135.6 um long in the final DEF (85.6 um
on M5, 47.4 on M6, 2 um below), where the straight distance to its far
leaf is 40 um. A second probe loaded the tree stage's database
(``4_cts.odb``) with the clock wires estimated on M5 as that stage does
(``set_wire_rc -clock -layer M5``, ``estimate_parasitics -placement``):
there leaf 145 has 28.9 ps of input slew and its output is at 347.5 ps,
among its siblings (343.4 to 346.4 ps), and leaves 137 and 138 are at
352.9 and 354.2 ps with 38 ps of slew; the latest register on that
estimate is at 357.5 ps with a mean of 337.7 ps. So the estimate draws a
straight wire over the macro, routing takes a longer one, and the three
leaves come out 30 to 37 ps later than the tree stage saw. A fourth probe
loaded the global route's database (``5_1_grt.odb``) with the global
router's parasitics (``estimate_parasitics -global_routing``): there leaf
145 has 115.7 ps of input slew and its output is at 407.5 ps, leaves 137
and 138 have 89 ps and 395 ps, and their siblings 38 to 44 ps and 365 to
368 ps. So a change to the tree can be judged at global route, about 45
minutes after placement, before a full run.

Fix, for the next run. A first idea, to hang each leaf whose straight
line to its parent crosses a macro on another parent of leaves on its own
side, was tried as a script on the tree stage's database (probe only, with
placement parasitics; not kept): 76 leaves of core_clk and noc_clk cross a
macro to their parent, and 14 found a parent of leaves at most half as
far, with an output within -10 to +5 ps of their own parent's. The three
late leaves did not: no parent of leaves on their side of
``u_pool_bank0`` stands within half their parents' distance (20 to 26 um)
with an output in that window. The plan in the specification's clocking section is now
to split the sinks before the tree is built, so that the registers at a
pool bank's pin edge join the branch on their own side, and to judge it at
global route. That is a change to the clock tree stage and needs a run
from there (about 3 hours on this machine); it was not made in this run.

Detailed-route memory
---------------------

Detailed routing peaked at 49.0 GB at 12 threads again, and the hold
ECO's reroute at 47.8 GB (runs/drt-memory.rst). A trial of the first pass
on this run's global route with jemalloc in place of glibc's allocator is
recorded there.
