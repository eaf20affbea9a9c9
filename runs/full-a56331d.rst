Clean checkout to GDS with the clock leaf split, and the sign-off command
========================================================================

The frozen RTL (``d6d4fa8``) from a clean clone and an empty build
folder. The clone was made at ``a56331d`` and built through global route
(run grt-a56331d, ``make grt``, 8 threads); it was then pulled to
``7fc6412``, whose only changes after ``a56331d`` are run records and the
README, so make found every stage current and ran ``make signoff
FLOW_CORES=12 FLOW_CPUS=0-11 SIGNOFF_JOBS=12``: detailed route, filler
cells, the Vt ECO, the final report and GDS, the whole sign-off command in
both modes at both corners, and the own checks beside it. No stamp was set
by hand. Its figures are in runs/signoff.csv.

Stages after global route
-------------------------

Synthesis to global route are in run grt-a56331d.

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
     - peak memory (GB)
     - result
   * - detailed route (12 threads)
     - 62.4
     - 47.9
     - violations after each iteration: 58,415, 8,737, 6,956, 201, 2, 0;
       1,178,803 um of signal wire, 1,710,942 vias
   * - filler cells
     - 0.3
     - 1.4
     -
   * - Vt ECO (flow/eco_vt.tcl, extraction in flow/eco_extract.tcl)
     - about 4
     -
     - extracted, functional mode: setup -15.4 to +3.2 ps (TNS -44.7 ps to
       0; 35 cells to SL in seven rounds), hold -3.4 to +3.9 ps (8 cells
       one flavour slower); one slew violation before and after
   * - final report and GDS
     - 6.4
     - 5.5
     -
   * - sign-off command (``-j 12``) and own checks beside it
     - 34 (07:10 to 07:44; the routing check alone 33.9)
     -
     - see below; the own checks ended at 07:34

The sign-off command
--------------------

``signoff run signoff/rss.toml --out build/signoff/rss -j 12 --record``,
started by ``make signoff``. Its lines, shortened::

    N/A   frozen, rebuilt, antenna (the kit has no antenna rules), levels, faults
    PASS  lock, size, placement, structure, design, grid, coverage, bench 16/16,
          equiv, crossings 12/12, mutants, lvs 7/7, gatesim 20/20, macros,
          parasitics, power (98.0 mW), corners, drc 3/3, exceptions,
          constrained, sdc, goals
    FAIL  slack 42/44     every mode and corner met: setup +3.2 ps (SS,
                          u_alloc.link_pending_block[4] to u_egress.next[4]),
                          hold +5.5 ps (FF, u_alloc.link_state[162] to
                          u_alloc.link_state[165]/SI, both modes);
                          pending/hold/*/FF: nothing fails under the row
    OPEN  electrical 11/13  slew/func/SS and slew/shift/SS: 1 pin over,
                          input263/A 324 ps (at most 320)
    OPEN  ir 0/2          drop/VDD 4.63% (32.4 mV at 144.6 x 123.9 um), drop/VSS
                          5.94% (41.6 mV at 91.1 x 117.2 um), at most 3%
    OPEN  rtl 5/6         registers: 1484 of 22139 registers' next states differ
    FAIL  clocks 16/18    every item met; pending/slew/* and
                          pending/port_skew/func/*: nothing fails under the row
    FAIL  routing 6/7     no marker; pending/rules/Corner_Spacing/M3: nothing
                          fails under the row
    SIGNOFF FAIL rss (not signed off): 22 passed; failed: routing, slack, clocks;
          open: rtl, ir, electrical

The three failures are pending rows of run full-7fecadb whose misses are
gone: hold at FF (-22.3 ps there), the clock-pin slew at TT (93 pins),
noc_clk's port skew (70.2 ps) and the M3 corner-spacing fault. They were
removed from signoff/pending after the run. Figures: clock-pin slew at most
45.0 ps at TT; functional port skew at SS 29.8 ps on core_clk (limit
58.8), 37.5 ps on noc_clk (limit 50) and 4.0 ps on cfg_clk; utilisation 55.2%,
147,582 placed cells, 19,428 um2 of standard cells.

Against full-7fecadb: the hold misses, the clock-pin slew, the port skew
and own_clocks' noc_clk skew (96.9 to 71.0 ps) are mended by the leaf
split; signal slew fell from 100, 46 and 73 pins (SS, TT, FF) to one pin
at SS, by the 20% margin of the repair after global route. Left: the one
slew pin, the IR drop and the rtl comparison.

The remaining slew pin is an input port buffer, input263 on
m_axi_rdata[241], that stood at 135.8 um while its pin is at 266.0 um:
the port's own 130 um of wire, which no repair sees. After global
placement, 505 of 1,822 port buffers stood over 30 um from their pins.
``0c83f76`` moves them to their pins.

The IR drop is the SRAM grid's: its own M8 and M9 straps cut the core
grid's M8 out of the channels between the macros, and its 2.16 um halo
kept the core's M5 straps off the rail of the last row under each macro.
Rebuilding the grid on grt-a56331d's tree database and solving with this
run's instance powers gave VDD 4.61% and VSS 5.89% with the old grid, and
1.38% and 1.24% with the change of ``eb1877f`` (one M8 and M9 mesh, halo
1.08 um). A clean clone of ``eb1877f`` reached global route with no
overflow, setup +31.3 ps and hold +8.6 ps in that session's estimate; it
was not routed further.

The rtl comparison fails on synthesis, not layout (run full-7fecadb).
Trials of the check alone on synthesised netlists found three causes:
synthesis narrows the request FIFOs' storage arrays by their constant
address bits, which renumbers the rest (502 registers differ: the FIFOs
and the AR and AW slices behind them); it removes the scheduler's stage
index bits that follow from a register's group; and it merges registers
with equal next states, which the check does not pair (981 unmatched).
With every register kept from merging, 600 still differed; with the RTL
of ``443c9f6`` and stock synthesis, 989; with both, the check passed
(7 of 7 items, 8 of 62,746 points resting on random cycles). Neither is
in this run.

Own checks
----------

Run beside the command::

    OWN check_floorplan PASS   8 chains (2,593 to 3,519 flops, one of 198),
                               6 on core_clk, 1 on noc_clk, 1 on cfg_clk
    OWN fourstate PASS, fourstate_selftest PASS, scan PASS, scan_selftest PASS
    OWN own_clocks PASS        core_clk skew 60.7 ps slow, 50.6 fast, insertion
                               at most 335.6 ps; noc_clk skew 71.0 and 59.5 ps,
                               insertion at most 308.5 ps (limits 80 and 350);
                               6 offsets, largest 93.4 ps, worst 17.0 ps off the
                               table (20); cfg_clk balance 0.2 and -3.1 ps; hold
                               buffers 3.37% of cell area (8,985); SLVT 11.5%
    OWN own_selftest PASS
    OWN CHECKS DONE

Layout
------

.. image:: full-a56331d.png

Cell density in grey, macros in blue, pins in red (flow/picture.py on
6_final.def).
