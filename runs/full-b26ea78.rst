Layout run of the stream-choice RTL
===================================

A clone of ``b26ea78`` (RTL of ``d8f9af0``) in an empty build folder ran
``make grt FLOW_CPUS=0-7`` from 19:25 on the first day, to go on with
``make final FLOW_CPUS=0-11`` and ``make -j6 views``. Synthesis, floorplan
and placement were done by 20:02 (3_place.odb); the session ended in the
clock tree stage. In the next session the same clone, brought to
``ce99378`` (documents and bench only since ``b26ea78``; ``rtl/`` and
``flow/`` unchanged), started again from the saved placement with ``make
grt FLOW_CPUS=0-11``.

Two earlier starts of the same run were stopped and are not layout
results: the one of ``9d851f0`` after synthesis showed 147,737 cells and
30,300 um2, because synthesis kept the counter and ranking copy of the
eight-cycle check (``2c8dd5d`` and ``5d33ac3`` mend that), and the one of
``5d33ac3`` (143,252 cells, 29,796 um2 after synthesis; placed in 36
minutes) was stopped in the clock tree stage when the eviction hold-off
was taken out for its rate cost (``d8f9af0``).

.. image:: full-5d33ac3.png
   :alt: Placed database of the 5d33ac3 start: cell density in grey, macros in blue, pins in red

The picture is the placed database of the ``5d33ac3`` start; the RTL of
``d8f9af0`` differs from it only by the eviction condition.

Early rtl checks
----------------

The sign-off command's rtl check, run early with ``files.odb`` set to
the ``5d33ac3`` start's global placement (``signoff run ... --only
rtl``), passed its ports, outputs, registers, clocks, resets and macro
inputs by proof, but failed its random comparison: "134 differences from
the RTL in 64 random runs of 20000 cycles: u_pool_bank1.u_macro/wd_in[11]
in cycle 0" and more at that macro's write data. The same check on
full-2f1d47f's global placement with the RTL of ``6bd44ef`` passed all
seven items. The cause of that failure is not found.

On this run's databases (RTL of ``d8f9af0``) the same check passed: on
the floorplan database in 1,671 s, and on the placed database
(3_place.odb) in 1,581 s, each with::

    PASS  rtl          7 of 7 items passed
            note: compared only with scan_mode = 0, scan_enable = 0
            note: not a full proof: 8 of 62668 compare points rest on 20000
            random cycles (u_spill.record_beats[11], u_spill.record_beats[17],
            u_spill.record_beats[23] and 5 more)

First try: tree, global route, stopped in detailed routing
----------------------------------------------------------

The tree stage took 83 minutes (to 22:36) and its shift-mode hold repair
4 more; global route with its repair ended at 23:48 (67 minutes), with:

- no overflow (M2 42.9%, M3 37.5%, M4 28.5% used);
- setup +40.58 ps after the Vt swap (1,322 cells to SLVT; -5.56 ps
  before it), hold -10.27 ps; the stock repair added 594 hold buffers and
  stopped with "Unable to repair all hold checks within margin" at
  ``u_ingress.skid_main_data[123]$_DFFE_PP_/SI`` (-11.4 ps);
- core_clk's latest register clock at 493.3 ps at SS with the late
  derate (``report_clock_latency``), against 391.0 ps on the tree
  stage's estimate.

Read from the worst hold path at FF (a probe session on 5_1_grt.odb with
the global router's parasitics)::

    Startpoint: u_ingress.skid_main_data[132]$_DFFE_PP_  clock at 232.4 ps
    Endpoint:   u_ingress.skid_main_data[123]$_DFFE_PP_  clock at 366.2 ps
    seven hold buffers, 355.5 ps arrival, 364.1 ps required, -8.6 ps

and on the late clock path at SS::

    Fanout  Cap   Slew  Delay   Time
         9  42.3  16.1   21.8  270.2 ^ clkbuf_6_21__f_u_core_clock_mux_root_net/Y
               339.2  102.0  372.2 ^ clkbuf_leaf_75_u_core_clock_mux_root_net/A
        30  17.9  42.3   49.5  421.7 ^ clkbuf_leaf_75_u_core_clock_mux_root_net/Y

clkbuf_6_21__f stood at (95.3, 134.2) um, at its H-tree branch point
between ``u_node_a_lo`` and ``u_node_b_lo``, next to its own parent, and
drove nine leaf buffers (leaf_72 to leaf_79 and leaf_84) of the ray_in
skid and window registers at x 9 to 32 um, y 163 to 172 um, in the
channel above ``u_node_a_lo``. The clock tree stage's rule for leaves
across a macro did not take them, since one L-shaped route (north in the
gap between the two macros, then west above ``u_node_a_lo``) crosses no
macro; four other leaves of the same parent had been fed from another
branch buffer by that rule. Over the core_clk registers (mean of early
and late arrival, latest corner, global router's parasitics) those nine
leaves' registers came at 399.7 to 407.1 ps, the next leaves at 350.5 to
358.1 ps and the median register at 275.1 ps. Such port registers also
set the sign-off command's port skew, so this tree could not pass.

The detailed route had run 73 minutes (60,943 violations after the first
pass, 46,359 at 30% of the second, 45 GB) when it was stopped for the
change below.

The branch stage
----------------

``7d1f5e1`` adds a stage after the tree and its shift-mode hold repair
(flow/clock_tree_branches.tcl, specification, Clocking): each buffer
whose loads are all leaf buffers and that stands more than 40 um from the
centre of its loads' box is moved to that centre, 2 um off any macro.
On this run's tree it moved seven buffers::

    clkbuf_6_7__f  (core_clk)  7 loads,  67.5 um, (95.2, 50.1) -> (107.7, 90.2) um
    clkbuf_6_22__f (core_clk)  4 loads,  62.8 um, (92.6, 157.0) -> (42.0, 169.3) um
    clkbuf_6_21__f (core_clk)  9 loads, 108.3 um, (95.7, 134.3) -> (20.9, 167.8) um
    clkbuf_6_15__f (core_clk) 11 loads,  54.6 um, (179.0, 77.6) -> (202.1, 109.1) um
    clkbuf_1_1_0   (cfg_clk)   4 loads,  70.1 um, (324.2, 113.5) -> (337.0, 170.8) um
    clkbuf_4_8__f  (noc_clk)  10 loads,  47.8 um, (263.8, 144.9) -> (294.5, 162.0) um
    clkbuf_4_1__f  (noc_clk)  12 loads,  42.0 um, (39.0, 85.2) -> (21.0, 109.2) um

A probe that ran the global router alone (no repair) on the result read
core_clk's latest register at 344.4 ps (mean of early and late, latest
corner) against 407.1 ps, and the 99th percentile at 339.9 ps against
402.5 ps; the median stayed at 274.5 ps. On the tree stage's placement
estimate the latest moved only from 391.0 to 384.7 ps with the late
derate, since that estimate draws the long wire as a straight M5 line.

Second try: from the tree with the branch stage
-----------------------------------------------

The clone, brought to ``7d1f5e1``, kept the tree stage's database
(renamed 4_2_cts_shift.odb, as the new rule names it) and ran the branch
stage from 01:11, then global route.
Global route ended at 02:10, 59 minutes after the branch stage began:

- no overflow (M2 42.6%, M3 37.1%, M4 28.2% used), 1,478,196 um of
  global-route wire;
- setup +0.14 ps before the Vt swap and +40.01 ps after it (1,395 cells
  to SLVT), hold +3.78 ps; the stock repair added 638 hold buffers and
  ended at +2.99 ps, under its 15 ps margin, at
  ``u_ingress.beat_data[178]$_DFFE_PP_/D``;
- core_clk's register clock arrivals (mean of early and late, latest
  corner, the global router's parasitics, probe session on 5_1_grt.odb):
  252.1 ps earliest, 274.0 ps median, 351.7 ps at the 99th percentile and
  355.7 ps latest, at leaf_63; the nine leaves of clkbuf_6_21__f are no
  longer among the 25 latest. The latest leaves (leaf_51 to leaf_68, 350 to
  356 ps) read 337 to 344 ps in the router-only probe and stand where they
  stood in the first try; they are the ones to read on the routed
  database, against the 350 ps insertion limit.

.. image:: full-b26ea78.png
   :alt: Global-route database of the second try: cell density in grey, macros in blue, pins in red

Detailed route
--------------

Detailed routing began at 02:10 with ``make final FLOW_CPUS=0-11`` and was
stopped with the session. In the next session a fresh clone of
``4d87877`` (documents only since ``7d1f5e1``) took the same build folder;
every stage stamp matched, and make started again at detailed routing at
02:59. It ended at 05:49:

- 0 violations after six iterations (59,648 after the first, 9,244,
  7,228, 291 and 7), 2 h 35 min at 12 threads, 47.7 GB peak with up to
  11 GB of it in swap, which made it slower than full-aff6711's 59
  minutes;
- 1,211,450 um of wire and 1,779,244 vias;
- on the flow's extraction of the routed wires (6_0_eco_vt.log), setup
  +6.8 ps on core_clk and +37.2 ps on noc_clk at SS, hold +4.4 ps on
  core_clk, +5.7 ps on noc_clk and +15.9 ps on cfg_clk at FF in
  functional mode; no slew or capacitance violation; the Vt ECO found no
  cell to swap;
- in scan shift mode, hold -6.2 ps at FF, with 65 endpoints under the
  ECO's 10 ps target.

Hold ECO
--------

The ECO added 84 delay buffers at those 65 endpoints and replaced two
port input buffers whose loads were within 10% of the 320 ps slew limit
(313.0 to 273.9 ps and 288.3 to 246.4 ps), and routed their 153 nets
again. This run set ``ECO_REROUTE="touched touched all"``, so that the
ECO first routes only the touched nets, since a whole-block reroute under
this swap load would take about as long as the first detailed route. The
first attempt stopped after 35 minutes with DRT-1231 at
``u_queue_table.entry_age[47]$_SDFFE_PP0P_/SE``, a scan-enable pin that
the ECO had not touched. The second attempt, with that pin's net routed
again as well, stopped the same way after 37 minutes at two more
scan-enable pins (``u_ingress.skid_main_data[40]$_DFFE_PP_/SE`` and
``u_ingress.skid_extra_data[115]$_DFFE_PP_/SE``), at 80% of its first
iteration. The whole-block reroute began at 07:32 and was stopped at half
of its first iteration (11,769 violations), since it could not end within
the session. No 6_1_hold.odb, GDS, views or sign-off exist for this run yet.
Both touched attempts stopped on scan-enable pins near new buffers, as
in earlier runs.

Clock tree on the routed wires
------------------------------

The reroute was then stopped so that the own clock check could run on the
routed database before the ECO (6_1_vt.odb, with the flow's extraction
6_1_eco.spef given for both corners and 5_route.sdc), through ``make
own_clocks``::

    CHECK clock_tree FAIL core_clk slow skew 103.8 ps insertion 383.6 ps,
      fast skew 84.6 ps insertion 270.2 ps; noc_clk slow skew 58.8 ps
      insertion 314.6 ps, fast skew 47.5 ps insertion 218.7 ps; limits
      80 ps skew, 350 ps insertion
    CHECK clock_offsets PASS 6 offsets, largest 95.1 ps (limit 120 ps),
      worst miss against the table 18.0 ps (limit 20 ps)
    CHECK cfg_balance PASS ... difference -22.4 ps (slow), -23.1 ps (fast)
    CHECK hold_buffers PASS 9973 hold buffers ... 3.60% of 20193.30 um2
    CHECK slvt PASS SLVT 12.8% of 153153 standard cells

Over the 16,195 core_clk registers at SS (mean of early and late), a
probe session on the same inputs read 279.8 ps earliest, 301.5 ps median,
379.9 ps at the 99th percentile and 383.6 ps latest, against 252.1,
274.0, 351.7 and 355.7 ps on the global router's parasitics. So the whole
tree came about 28 ps later once routed, and the spread of about 104 ps
was already there at global route, where only the latest register had
been read against its limit. The latest registers hang on leaf_63,
leaf_64, leaf_54 and leaf_68, in the ingress skid, beat and window
registers, the read-data FIFO of the AXI4 master and the node cache's
write data. With both clock limits missed, this tree cannot be signed
off. The next run has to pull those leaves in (or the whole tree's
spread) at the tree stage and read skew, not only the latest register,
at global route before the detailed route is started.

Not run: the touch-up, the final report, GDS, the views and the sign-off
command.
