make signoff continued from full-b7f0fa7's routed database
==========================================================

A clean checkout of ``64190da`` (RTL of ``d8f9af0``; flow content of
``b7f0fa7``, since the commits between them change only the README, the
run records and the route memory self-test of ``make ci``), with ``build``
linked to full-b7f0fa7's build folder, which still held that run's results
up to detailed routing and the Vt ECO. ``make signoff FLOW_CPUS=0-11
SIGNOFF_JOBS=12`` from 13:15. The stamps hold the inputs' checksums, which
had not changed, so make started at the ECO stage, which the end of the
earlier session had stopped: synthesis, placement, the tree stage, global
route and detailed routing are full-b7f0fa7's (runs/full-b7f0fa7.rst), and
this is not a run from a clean checkout with an empty build folder. The
machine is the one of full-b7f0fa7, with 47.2 GiB of memory and the 17 GiB
swap file that the route memory check had added; memory and swap in use
were logged every minute from /proc/meminfo by a monitor outside the flow.

The routed clock tree
---------------------

The own clock check (``make own_clocks``, signoff/check_clocks.tcl) was run
on a copy of the routed database before the ECOs (``5_route.odb``) with the
flow's extraction of it (``6_1_eco.spef``) at both corners, on 3 cores
beside the run::

    CHECK clock_tree FAIL core_clk slow skew 58.5 ps insertion 333.6 ps, fast skew 45.7 ps insertion 227.3 ps; noc_clk slow skew 85.8 ps insertion 340.7 ps, fast skew 69.8 ps insertion 241.8 ps; limits 80 ps skew, 350 ps insertion; ...
    CHECK clock_offsets PASS 6 offsets, largest 92.6 ps (limit 120 ps), worst miss against the table 15.0 ps (limit 20 ps) at both corners; 7 of 7 SRAM clocks on the register tree; ...
    CHECK cfg_balance PASS slow cfg_clk mean 285.8 ps, core_clk mean 307.9 ps, difference -22.1 ps; ...
    CHECK hold_buffers PASS 9944 hold buffers, 724.92 um2 = 3.59% of 20219.44 um2 standard-cell area (limit under 10%); ...
    CHECK slvt PASS SLVT 12.8% of 153265 standard cells by count (limit 35%); ...

core_clk is within both limits at SS (58.5 ps skew, 333.6 ps insertion).
noc_clk's insertion delay (340.7 ps) is within 350 ps, and its skew,
85.8 ps at SS, misses the 80 ps limit; at FF it is 69.8 ps.

A probe (not kept) read every noc_clk register's clock arrival at SS on
the same extraction and grouped the registers by the branch of the tree
above them:

.. list-table::
   :header-rows: 1

   * - branch (suffix ``_u_noc_clock_mux_root_net`` left out)
     - registers
     - earliest / median / latest (ps)
   * - clkbuf_2_1_0 (north-west quarter), on clkbuf_1_0_1
     - 1,023
     - 288.5 / 320.5 / 340.7
   * - clkbuf_2_0_0 (south-west quarter), on clkbuf_1_0_1
     - 1,082
     - 267.3 / 278.9 / 303.0
   * - clkbuf_2_2_0 (through clkbuf_3_4_0)
     - 813
     - 264.9 / 282.0 / 289.5
   * - clkbuf_2_3_0 (through clkbuf_3_6_0 and clkbuf_3_7_0)
     - 634
     - 254.8 / 265.2 / 274.8

The latest registers are ``u_axi_master.u_read_data_fifo`` and
``u_axi_master.u_r_slice`` on clkbuf_leaf_35 to 39, 51 and 52 at x 8 to
19 um (336 to 341 ps), the leaves that the branch stage had fed from
``clkbuf_refeed_2_3``; the earliest are ``u_axi_master.u_ar_slice`` on
clkbuf_leaf_87 at (203.4, 172.5) um (254.8 ps). The whole north-west
quarter is late, not a few leaves: on the way from the root it passes
clkbuf_1_0_0 at (106.6, 88.3) um and then clkbuf_1_0_1, a repeater that
clkbuf_1_0_0 drives alone, 15 um away, so it has one buffer more than the
east half. The branch stage's refeed cannot mend a quarter, since its
feeds hang on buffers below that repeater; on its own route it had put
noc_clk's leaf outputs at 270.4 to 314.1 ps (mean of early and late),
while the routed registers spread over 85.8 ps.

The ECOs on the routed database
-------------------------------

The ECO stage ran again from its start, on the flow's extraction
(13:15 to 16:43). The Vt ECO repeated full-b7f0fa7's figures (functional
setup -8.9 -> +13.4 ps, hold -16.3 -> -8.1 ps). The hold ECO listed 66
endpoints under its 10 ps target in either mode, replaced two drivers for
slew (``node_write_data[101]`` 379.0 -> 282.5 ps, ``node_write_data[165]``
337.0 -> 279.3 ps), added 67 hold buffers and left seven output ports
(``m_axi_arid``, ``m_axi_arlen``, ``m_axi_araddr[11]``), which it does not
buffer, to the touch-up. Its whole-block reroute took 2:27:48 at 12
threads with a peak of 47,829 MB; violations after each iteration were
60,535, 9,425, 7,602, 297, 8, 2, 2 and 0. The monitor read up to 6.9 GiB
of swap in use during its first two iterations. The touch-up slowed 19
cells for shift-mode hold and 13 for functional hold.

Worst slack after the ECOs on the flow's extraction (flow/eco_report.tcl,
reports/eco_slack.rpt of the build), ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - hold TT
     - hold FF
   * - functional
     - +13.4 (core_clk)
     - +35.5
     - +19.9
     - +10.0 (noc_clk)
   * - scan shift
     - +918.9
     - +28.6
     - +18.5
     - +10.1

The final report stage and GDS ended at 16:55 (``6_report`` 11.6 min).
The views stage then stopped at the read-back of the functional SS model:
the model's stand-alone constraints carried the reset ports' exception to
the registers inside, which the read-back reports as cells not found.
``7e5b3a6`` gives that exception from the ports alone once the ports are
shown to reach no other endpoint; all six models and their read-backs
then passed, and ``f595009`` commits the models (the abstract and the pin
order did not change). The clone was pulled to ``f595009``, and
``make -j6 views`` and ``make signoff FLOW_CPUS=0-11 SIGNOFF_JOBS=12`` ran
from 18:40 on the same build folder.

.. image:: full-64190da.png
   :alt: Final layout of the run: cell density with the filler cells in grey, macros in blue, pins in red

The final database
------------------

The own checks ran beside the sign-off command (build/own/summary.log):
check_floorplan, check_resets_final, fourstate, fourstate_selftest,
scan, scan_selftest and own_selftest passed, and own_clocks failed::

    CHECK clock_tree FAIL core_clk slow skew 61.6 ps insertion 336.5 ps, fast skew 45.7 ps insertion 227.1 ps; noc_clk slow skew 85.4 ps insertion 340.4 ps, fast skew 69.3 ps insertion 241.4 ps; limits 80 ps skew, 350 ps insertion; ...
    CHECK clock_offsets PASS 6 offsets, largest 92.7 ps (limit 120 ps), worst miss against the table 14.9 ps (limit 20 ps) at both corners; 7 of 7 SRAM clocks on the register tree; ...
    CHECK cfg_balance PASS slow cfg_clk mean 285.5 ps, core_clk mean 307.9 ps, difference -22.4 ps; ...
    CHECK hold_buffers PASS 9944 hold buffers, 724.92 um2 = 3.58% of 20224.38 um2 standard-cell area (limit under 10%); ...
    CHECK slvt PASS SLVT 12.8% of 153332 standard cells by count (limit 35%); ...

The sign-off command (``signoff run signoff/rss.toml --out build/signoff/rss
-j 12 --record``, 18:50 to 20:07), its verdict and failures::

    FAIL  electrical   13 of 15 items passed, 1568 s
            fail pending/slew/func/FF: nothing fails under the pending row rss:electrical:slew/func/FF: remove the row
            fail pending/slew/shift/FF: nothing fails under the pending row rss:electrical:slew/shift/FF: remove the row
    PASS  slack        42 of 42 items passed, 1578 s
    FAIL  clocks       15 of 16 items passed, 3849 s
            fail port_skew/func/SS/noc_clk: 0.052711 ns (at most 0.05), u_axi_master.u_r_slice.output_data[107]$_DFFE_PP_/CLK at 0.3404, mean 0.2877; 3 of 932 port registers over
    SIGNOFF FAIL rss (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, antenna, levels, faults, record

Its figures (report.json): setup slack +13.4 ps (functional SS), hold
+10.1 ps (functional FF), shift mode +918.9 ps setup and +28.6 ps hold at
SS; 153,332 placed cells, 20,224 um2 of cell area (55.2% utilisation of
the core), 1,216,539 um of wire and 1,783,876 vias, 0 router and 0 DRC
violations; 100.9 mW and a static IR drop of 1.67%. The two pending rows
are removed (signoff/pending): the slew misses of full-aff6711 are gone
after the hold ECO's reroute, with the repair margin of ``7e29424``. The
port skew miss comes from the same late quarter of the noc_clk tree as
the skew miss.

A later tree change
-------------------

``503909c`` makes the branch stage feed a late noc_clk subtree from the
buffer above its repeater. A trial of it (with core_clk's subtree moved
too) ran the branch stage and global route from this build's
``4_2_cts_shift.odb`` in a build folder of its own on 3 cores
(16:15 to 17:45): the branch stage moved clkbuf_2_1_0 of both clocks, and
global route ended with no overflow, setup +40.1 ps after the Vt swap and
hold -1.8 ps after 559 hold buffers. The probe read the registers on the
router's parasitics (estimate_parasitics -global_routing) of both global
routes, at SS:

.. list-table::
   :header-rows: 1

   * - global route
     - core_clk earliest / median / latest (ps), spread
     - noc_clk earliest / median / latest (ps), spread
   * - full-b7f0fa7
     - 293.6 / 329.0 / 349.4, 55.8
     - 267.8 / 309.1 / 362.5, 94.7
   * - trial
     - 293.4 / 326.0 / 367.1, 73.7
     - 275.7 / 294.4 / 314.5, 38.8

On the same reading this layout's routed registers came about 20 ps
earlier than at global route. The commit applies the step to noc_clk alone;
that configuration has not been run.

The trial's global-route database (cell density in grey, macros in blue,
pins in red), and excerpts of its logs (4_3_cts_branches.log and
5_1_grt.log of the trial's build folder)::

    clock skip noc_clk: clkbuf_2_1_0_u_noc_clock_mux_root_net (42 leaves, median output 344.6 ps against 319.9) fed from clkbuf_1_0_0_u_noc_clock_mux_root_net past clkbuf_1_0_1_u_noc_clock_mux_root_net, subtree median 344.6 -> 326.2 ps, spread 61.6 -> 52.0 ps: kept
    clock skip: 2 subtrees fed one level higher
    clock refeed: 16 groups fed
    Total          7817282       2077867           26.58%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1487401 um
    [INFO RSZ-0032] Inserted 559 hold buffers.
    worst slack max 40.13
    worst slack min -1.76

.. image:: grt-trial-503909c.png
   :alt: Global-route database of the branch-stage trial: cell density in grey, macros in blue, pins in red

The views fix was seen to fail once: with the noc reset synchroniser left
out of the functional constraints' reset-sampling list, the model session
stopped with "set_max_delay from cfg_rst_n core_rst_n noc_rst_n: endpoint
u_noc_reset_sync.reset_out_n$_DFF_PN0_/RESETN lies outside the cells that
it names".
