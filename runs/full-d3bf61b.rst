make signoff from the branch stage, with the noc_clk tree fed past its repeater
================================================================================

The working checkout at ``d3bf61b`` (RTL of ``d8f9af0``; flow of
``503909c``, since the later commits change only the run records, the
README and signoff/pending), with ``build`` linked to the build folder of
full-b7f0fa7 and full-64190da. ``make signoff FLOW_CPUS=0-11`` from 21:05.
The stamps hold the inputs' checksums: those of synthesis, the floorplan,
placement and the tree stage had not changed, and the branch stage's had
(``503909c`` changed flow/clock_tree_branches.tcl and
flow/clock_tree_balance.tcl), so make started at the branch stage, on
full-b7f0fa7's ``4_2_cts_shift.odb``. Synthesis, placement and the tree
stage are thus full-b7f0fa7's, from its clean checkout
(runs/full-b7f0fa7.rst), and this is not a run from an empty build folder.
The machine is the same, with 47.2 GiB of memory and the 17 GiB swap file
that the route memory check had added. Memory and swap in use were logged
every minute from /proc/meminfo by a monitor outside the flow.

The branch stage
----------------

The stage (21:05 to 21:21) moved the noc_clk subtree under clkbuf_2_1_0
(the north-west quarter) from the repeater clkbuf_1_0_1 to clkbuf_1_0_0,
as in the trial of full-64190da, and fed 27 groups of late leaves of
both clocks (4_3_cts_branches.log)::

    clock skip noc_clk: clkbuf_2_1_0_u_noc_clock_mux_root_net (42 leaves, median output 344.6 ps against 319.9) fed from clkbuf_1_0_0_u_noc_clock_mux_root_net past clkbuf_1_0_1_u_noc_clock_mux_root_net, subtree median 344.6 -> 326.2 ps, spread 61.6 -> 52.0 ps: kept
    clock skip: 1 subtrees fed one level higher
    clock refeed after round 2 noc_clk: mean of early and late, outputs 270.4 / 300.1 / 311.8 / 314.1 ps
    clock refeed after round 2 core_clk: mean of early and late, outputs 293.6 / 327.6 / 350.0 / 351.6 ps
    clock refeed: 27 groups fed

core_clk's quarters stayed on the buffers that the tree stage gave them,
as the commit intends.

Global route
------------

Global route (21:21 to 22:14, 8 threads) ended with no overflow
(5_1_grt.log)::

    Total          7817282       2076524           26.56%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1485706 um
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 717 hold buffers.
    global route: 1195 cells swapped to SL
    worst slack max 40.44
    worst slack min -16.48

Setup is +40.4 ps after the Vt swap, as in the trial (+40.1). Hold is
-16.5 ps after 717 hold buffers (trial -1.8 ps after 559, full-b7f0fa7
-9.8 ps after 609); the worst endpoint is the scan input of
``u_ingress.beat_data[49]``, and the misses are left to the ECO stage on
the routed database.

The same probe as in full-64190da read every register's clock arrival on
the router's parasitics (estimate_parasitics -global_routing) at SS:

.. list-table::
   :header-rows: 1

   * - global route
     - core_clk earliest / median / latest (ps), spread
     - noc_clk earliest / median / latest (ps), spread
   * - full-b7f0fa7
     - 293.6 / 329.0 / 349.4, 55.8
     - 267.8 / 309.1 / 362.5, 94.7
   * - trial of full-64190da (both clocks moved)
     - 293.4 / 326.0 / 367.1, 73.7
     - 275.7 / 294.4 / 314.5, 38.8
   * - this run (noc_clk moved)
     - 292.5 / 327.1 / 358.0, 65.5
     - 266.9 / 304.7 / 331.8, 64.9

noc_clk's spread fell from 94.7 to 64.9 ps, not to the trial's 38.8 ps.
The latest registers are again those of the north-west quarter
(``u_axi_master.u_read_data_fifo`` on clkbuf_leaf_35 to 47), at 326 to
330 ps against 291 to 294 ps in the trial. The expanded clock path to
``u_axi_master.u_read_data_fifo.storage[7][119]`` (report_checks
-format full_clock_expanded, late arrival, SS) differs in one stage: the
wire from clkbuf_2_1_0 to clkbuf_3_2_0 costs 69.0 ps in this run and
37.7 ps in the trial, and the net after clkbuf_2_1_0 carries 26.4 fF
against 18.5. Its global-route guides take 12 um on each of M2 and M3
and 40 um on M7 here, against 1.7 and 15 um in the trial, with the same
pins at the same places: the router took another path for that net, where
the trial had also moved core_clk's quarter. core_clk's spread, 65.5 ps,
is 9.7 ps over full-b7f0fa7's, with clkbuf_leaf_142 and 144 latest
(355 to 358 ps). On full-64190da's reading the routed registers came
about 20 ps earlier and within 9 ps of the global-route spread.

Detailed route
--------------

The route memory check passed ("route_memory: 64.2 GB of memory and swap,
64 GB needed"), and detailed routing ran from 22:15 to 00:50 at 12
threads with nothing else on the machine but the probes above, which
ended within the first quarter of its first pass. It ended with no violation
after eight iterations (60,392, 9,290, 7,019, 205, 17, 5, 5 and 0; the
router 2:23:39, the stage 155.9 minutes, 48,900,840 KB at the peak by the
stage's own line, 47,754 MB by the router's). The monitor read up to
3.6 GiB of swap in use. The router took about as long as in full-b7f0fa7
(141.8 minutes).

.. image:: full-d3bf61b.png
   :alt: Detailed-routed database of the run: cell density with the filler cells in grey, macros in blue, pins in red

The routed clock tree
---------------------

The own clock check (``make own_clocks``, signoff/check_clocks.tcl) ran on
copies of the routed database before the ECOs (``5_route.odb`` and its
constraints) with the ECO stage's extraction of it (``6_1_eco.spef``) at
both corners, on 3 cores beside the ECO stage, and passed::

    CHECK clock_tree PASS core_clk slow skew 64.4 ps insertion 340.4 ps, fast skew 45.8 ps insertion 229.0 ps; noc_clk slow skew 52.4 ps insertion 303.6 ps, fast skew 44.6 ps insertion 214.7 ps; limits 80 ps skew, 350 ps insertion; ...
    CHECK clock_offsets PASS 6 offsets, largest 88.4 ps (limit 120 ps), worst miss against the table 18.0 ps (limit 20 ps) at both corners; 7 of 7 SRAM clocks on the register tree; ...
    CHECK cfg_balance PASS slow cfg_clk mean 284.6 ps, core_clk mean 305.3 ps, difference -20.7 ps; ...
    CHECK hold_buffers PASS 10052 hold buffers, 732.79 um2 = 3.62% of 20219.46 um2 standard-cell area (limit under 10%); ...
    CHECK slvt PASS SLVT 12.7% of 153350 standard cells by count (limit 35%); ...
    OWN CLOCKS PASS

Against full-64190da's routed database on the same reading, noc_clk's
skew at SS fell from 85.8 to 52.4 ps and its insertion delay from 340.7
to 303.6 ps; core_clk's skew rose from 58.5 to 64.4 ps and its insertion
delay from 333.6 to 340.4 ps, within the limits of 80 and 350 ps but over
the 70 and 330 ps that the trees are built to. The worst SRAM offset miss
rose from 15.0 to 18.0 ps against a tolerance of 20 ps. In full-64190da
the ECOs and their reroute moved these figures by up to 3.1 ps (core_clk
skew 58.5 to 61.6 ps).

The ECO stage
-------------

The make of 21:05 had read the ECO rules before ``0d3fa3e``, which gives
each step of the stage a result of its own and runs the hold ECO's
detailed route in a session of its own (flow/eco_hold_route.tcl). It was
stopped at 00:50, as the ECO stage's extraction began, and ``make signoff
FLOW_CPUS=0-11`` started again at 00:51 with those rules on the same
build folder (``0de41df``); routing and everything before it were up to
date and were not made again.

The flow's extraction (00:51 to 00:54), the Vt ECO (to 01:01), the
shift-mode misses (to 01:05) and the hold ECO up to its global route (to
01:10) ran. Functional mode on the flow's extraction, worst over the
corners (6_0_eco_vt.log, 6_0_eco_hold.log)::

    ECO functional mode, before:
    worst slack max 2.9
    worst slack min -11.7
    ECO: 5 cells swapped to SL
    ECO: 13 cells swapped one flavour slower for hold
    ECO functional mode, after:
    worst slack max 10.8
    worst slack min -1.9
    hold ECO: 31 endpoints under 10 ps in either mode
    slew ECO: net node_write_data\[116\], 3 loads, driver _142218_ INVx2_ASAP7_75t_R -> INVx4_ASAP7_75t_R, worst load slew 373.3 -> 284.1 ps
    hold ECO: 33 buffers added
    hold ECO: 155560 nets routed again

Against full-64190da's ECO (66 endpoints, 67 buffers, two drivers, seven
output ports left to the touch-up) this layout needs half the buffers and
leaves no port. The hold ECO's session wrote ``6_1_hold_guides.odb``, with
the 33 buffers placed and every signal and clock net's wires destroyed
and its guides kept; its detailed route, in the new session of its own,
read that database, took its guides and began its pin access at 01:10.

Where the run stopped
---------------------

The detailed route of the hold ECO reached 10% of its first pass with no
violation (2:33 in, 12,943 MB, against 18,760 MB at the same point when
the route ran in the ECO's own session in full-64190da, where the same
session also held the design's timing data). It was stopped there at 01:23, since the rest of the
stage, the final report, the views and the sign-off command (about 290
minutes on full-64190da's figures) could not end within the session.
``6_1_hold_guides.odb`` and every result before it are kept in the build
folder, and ``make signoff`` starts again at that detailed route.

Not made in this run: the hold ECO's detailed route, the touch-up, the
slack after the ECOs, fill, GDS, the views, the own checks on the final
database and the sign-off command. The current RTL is not signed off.
