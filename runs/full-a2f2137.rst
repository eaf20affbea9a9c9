Frozen RTL to GDS with the ECO stage, and the sign-off command
==============================================================

One clean clone, first checked out at ``a2f2137`` (the frozen RTL of
``d6d4fa8``) with an empty build folder, built in three ``make`` calls in
the same folder:

- ``make grt FLOW_CORES=4`` at ``a2f2137``: synthesis to global route
  (grt-a2f2137);
- ``make route FLOW_CORES=12 FLOW_CPUS=0-11`` at ``a2f2137``: detailed
  route and filler cells;
- ``make signoff FLOW_CORES=15 FLOW_CPUS=0-14 SIGNOFF_JOBS=15`` after a
  fast-forward to ``b0643dd``, which changes no input of the stages up to
  routing (their content stamps were unchanged, so make ran none of them):
  the final report and GDS, the whole sign-off command and the project's
  own checks.

Two earlier ``make signoff`` calls in the same folder, at ``c1eb23b`` and
``9ef16b6``, ran the ECO stage (below) and were stopped in its detailed
routing; ``b0643dd`` turns the ECO off by default, so the routed database
went to the final report as it was.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
     - peak memory (GB)
     - result
   * - synthesis
     - 9.7
     - 0.8
     - 140,798 cells with the 7 macros
   * - global placement with scan stitching
     - 21.7
     - 2.7
     -
   * - clock tree, SRAM clocks, setup and hold repair
     - 45.2
     - 3.0
     - setup +0.03 ps, hold +15.0 ps with 8,681 hold buffers
   * - global route and its repair
     - 55.0
     - 4.8
     - no overflow; setup +1.96 ps, hold +5.5 ps with 451 more buffers
   * - detailed route (12 threads)
     - 148
     - 48.6
     - violations after iterations 0 to 5: 58,735 (42 min), 9,025 (48 min),
       7,043 (31 min), 208 (13 min), 6 (1.6 min), 0
   * - filler cells
     - 0.5
     - 1.4
     -
   * - final report and GDS (``FLOW_ECO=0``)
     - about 12
     -
     - extraction of 149,769 nets
   * - sign-off command (``-j 15``)
     - 84
     -
     - see below

Timing of the routed block
--------------------------

The ECO's first two sessions extract the routed wires with the kit's rules
and the platform's via resistances, and time them (both corners loaded,
slow for setup, worst of both for hold). Before any change, from their
logs::

    ECO shift mode, before:       setup WNS +927.5 ps; hold WNS -51.4 ps
    ECO functional mode, before:  setup WNS -83.4 ps, TNS -3047.0 ps (133 endpoints); hold WNS +2.0 ps
    both modes:                   156 slew and capacitance violations

Setup after global route had read +1.96 ps on the same database
(grt-a2f2137): the extracted wires cost about 85 ps on the worst path, in
u_egress (new_head).

The ECO stage, tried and stopped
--------------------------------

``flow/eco_shift.tcl`` and ``flow/eco.tcl`` ran to the end twice, with the
same result::

    shift mode:  hold -51.4 -> +5.1 ps, 44 hold buffers (margin 5 ps)
    functional:  8 scan_out gates and 8 port buffers (scan_in ports already buffered)
                 repair_design: 16 slew violations found with the case analysis
                 on scan_mode and scan_enable lifted, 23 buffers
                 setup -83.4 -> +0.3 ps: 73 cells resized (20 up, 53 Vt), 1 buffer, 1 clone
                 hold +2.0 -> +6.6 ps, 2 buffers
                 slew and capacitance violations 156 -> 5
                 173 cells legalised with every other cell locked (max move 18.7 um),
                 356 nets to route again

These figures take estimated wires (wire-load, that is none) on the changed
nets, so they are a forecast, not a result. Detailed routing of the patch
did not finish: in the functional-mode session (``c1eb23b``) the router
reached 47 GB at a fifth of its first pass, beside that session's timing
data; in a session of its own that reads only the database (``9ef16b6``,
``flow/eco_route.tcl``) it held 48 GB resident and 12 GB of swap at the same
point, with the processors mostly idle. A likely cause, not measured apart:
the router holds its view of every existing wire before it routes the
patch, and the full detailed route of this block ended at 41 GB. Both
sessions were stopped. Ways still open: the patch routed on a database with every wire
destroyed and the guides kept (memory as the full route, about 2.3 hours),
or fewer router threads.

The sign-off command
--------------------

``signoff run signoff/rss.toml --out build/signoff/rss -j 15 --record``,
started by ``make signoff`` at 20:21. Its summary lines, with the failing
items shortened (the full text is in the run's log and report.json, not
committed)::

    N/A   frozen, rebuilt, antenna (the kit has no antenna rules)
    PASS  lock 2/2, size 2/2, structure 7/7, placement 4/4, design 14/14, grid 7/7,
          coverage 3/3, bench 16/16, equiv 6/6, mutants 2/2, crossings 12/12, lvs 7/7,
          macros 15/15, parasitics 3/3, corners 11/11, drc 3/3 (126 of 630 windows),
          exceptions 3/3, constrained 19/19, sdc 25/25
    OPEN  gatesim 10/20      final/test=*: BENCH FAIL 6.551 ns: scan_out bd, expected 0 in functional mode
    ERROR power 0/1, ir 0/1  run: the workload test=workload fails on the final netlist (same check)
    OPEN  electrical 6/13    slew/func/SS: 148 pins over; worst scan_enable_buffer_1_32/A 0.6352 ns (at most 0.32)
                             (TT 59, FF 71, the same in shift mode)
                             port_buffers: scan_out[1], scan_out[2]
    OPEN  slack 38/42        setup/func/SS: -0.083355 ns, u_egress.head[1]/QN to u_egress.new_head[5]/D;
                               146 of 40218 endpoints miss, by 3.047 ns in all
                             hold/shift/SS: -0.051434 ns, u_axi_master.u_write_req_fifo.read_gray[1]/QN to
                               ...u_read_pointer_sync.value_sync_stage1[1]/D; 15 of 40211 endpoints
                             hold/shift/TT -0.039929 ns (18), hold/shift/FF -0.035839 ns (23)
    FAIL  rtl 5/6            registers: 1485 of 22139 registers' next states differ from the RTL
                               (note: 133 registers of the RTL have no partner)
    FAIL  clocks 14/16       slew/func/TT: 131.55 ps (at most 60), u_alloc.link_state[842]/CLK;
                               55 of 19325 pins over (the same in shift mode)
    PASS  routing 6/6 (OpenROAD's rule check marked tiles 17 and 21 and passed them in smaller tiles)
    PASS  goals 3/3
    N/A   levels (no hardened block), faults (none listed), record (first run: 18 figures
          written to runs/signoff.csv, not compared)
    SIGNOFF FAIL rss (not signed off): 21 passed; failed: rtl, power, ir, clocks;
          open: gatesim, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

runs/signoff.csv holds the 18 figures that ``--record`` wrote (among them
setup_slack_ns -0.083355, hold_slack_ns -0.051434, cell_area_um2 19415.2,
die_area_um2 60466.2, wire_length_um 1.18e6), copied from the run's
checkout.

The pending list in that checkout was the one of full-3614cf8, so the new
misses (rtl, clocks, power, ir) were reported as FAIL and ERROR there; the
list committed after this run names every miss of this run.

Worst setup path at SS (functional mode), from timing/func/SS/setup.rpt::

    0.3278 ^ u_egress.head[1]/CLK (SDFHx1_ASAP7_75t_L)
    0.4404 ^ u_egress.head[1]/QN   fanout 3
    0.4840 v _138732_/Y (INVx4)   fanout 7
    0.5787 v place29134/Y (BUFx6f) fanout 38
    0.7326 v place29133/Y (BUFx5)  fanout 38
    ...    OR3, OA211, OR3, AND3, OR3, AND3, OR3, NAND2, two buffers, OA211, AOI21, OAI21, AO22, OA21, buffer
    1.4754 ^ u_egress.new_head[5]/D; required 1.3921 (period 1.1765, uncertainty 35 ps, setup 31 ps)
    slack -0.0834

The head select reaches its loads through two buffers in series of 38
loads each (250 ps of the path); the ECO's forecast above fixed it by resizing and Vt swaps.

The project's own checks
------------------------

``signoff/own_checks.sh`` with the same list as ``make signoff``, started by
hand in the same checkout at 20:36 while the sign-off command ran, on the
same final database::

    OWN check_floorplan PASS
    OWN fourstate PASS
    OWN fourstate_selftest PASS
    OWN scan PASS          SCAN PASS: 8 chains flushed, 8062 cycles, lengths 2592 2593 2593 2593 2593 2593 3519 198
    OWN scan_selftest PASS (the gate part did not run: this netlist has no scan_out gate)
    OWN own_clocks FAIL
      CHECK clock_tree FAIL core_clk slow skew 92.0 ps insertion 344.4 ps, fast skew 74.7 ps insertion 241.0 ps;
        noc_clk slow skew 54.1 ps insertion 302.4 ps, fast skew 50.1 ps insertion 217.6 ps;
        limits 80 ps skew, 350 ps insertion
      CHECK clock_offsets FAIL 6 offsets, largest 94.6 ps (limit 120 ps), worst miss against the table
        21.0 ps (limit 20 ps) at both corners; u_pool_bank1.u_macro offset 59.0 ps at slow against 80 ps
      CHECK cfg_balance PASS difference 0.9 ps (slow), -3.0 ps (fast); limit 30 ps
      CHECK hold_buffers PASS 9132 hold buffers, 665.72 um2 = 3.43% of 19415.15 um2 (limit under 10%)
      CHECK slvt PASS SLVT 10.3% of 147602 standard cells by count (limit 35%)
      CHECK clock_slew PASS not applicable: no clock-path slew limit in either SDC
    OWN own_selftest PASS

``make signoff`` ran the same list again after the sign-off command, from
21:45: check_floorplan, fourstate, fourstate_selftest and scan passed again;
scan_selftest, own_clocks and own_selftest were still running when the
session had to stop, so their results above are those of the run by hand.

Layout
------

.. image:: full-a2f2137.png
   :width: 600

The final DEF (cell density in grey, fillers included, macros in blue, pins
in red).
