First full pass from a clean checkout
=====================================

``make signoff FLOW_CORES=11 FLOW_CPUS=0-10`` in a clean clone of
``3614cf8`` (RTL of ``90ffd1c``, before the third timing round), with an
empty build folder, started at 09:30 on the 25th. Each stage's time and peak
memory, from the flow's logs:

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
     - peak memory (GB)
     - result
   * - synthesis
     - 10.4
     - 0.8
     - 141,635 cells with the 7 macros
   * - floorplan, macros, taps, grid
     - about 3
     - 1.5
     -
   * - global placement with scan stitching
     - 19.7
     - 2.7
     -
   * - resize and detailed placement
     - 4.6
     - 1.8
     -
   * - clock tree, SRAM clocks, setup and hold repair
     - 32.9
     - 3.0
     - setup WNS -172 ps before repair, -37.9 ps after (120 of the repaired
       5% still violating, TNS -24.2 ns); hold +15.0 ps with 8,125 hold
       buffers (+1.9% area)
   * - global route and its repair
     - 32.3
     - 4.9
     - 150,455 nets, no overflow, 26.6% usage; setup WNS -10.1 ps
       (31 endpoints), hold met with 415 more buffers (one endpoint left
       inside the 15 ps margin)
   * - detailed route
     - 159
     - 46.7
     - violations after iterations 0 to 4: 56,101 (46 min), 8,538 (49 min),
       6,565 (35 min), 234 (15 min), 0 (1.4 min); no antenna violation
   * - filler cells, metal fill
     - 0.9
     - 1.4
     - 202,006 filler and decap cells
   * - final report and GDS
     - about 10
     -
     - extraction of 151,016 nets; GDS merged

The detailed router held 40 to 47 GB through its first iterations, on a
machine of 47 GB: a 24 GB swap file was added by hand during iteration 1
and about 4.7 GB of it was used. The run then stopped itself at the sign-off
command, and ``make signoff`` was started again in the same checkout at
``803b526``, which differs from ``3614cf8`` only in the Makefile (``--record``
and the core count of the sign-off command): every flow stage was found up to
date and only the sign-off command and the own checks ran.

Clock figures of the own clock check (``make own_clocks`` on
``6_final.odb`` with the flow's extracted parasitics, run beside the
sign-off command)::

    CHECK clock_tree PASS core_clk slow skew 51.5 ps insertion 332.0 ps, fast skew 47.1 ps
      insertion 231.2 ps; noc_clk slow skew 76.6 ps insertion 334.9 ps, fast skew 69.6 ps
      insertion 240.8 ps; limits 80 ps skew, 350 ps insertion
    CHECK clock_offsets PASS 6 offsets, largest 87.8 ps (limit 120 ps), worst miss against
      the table 15.9 ps (limit 20 ps) at both corners; 7 of 7 SRAM clocks on the register tree
    CHECK cfg_balance PASS slow cfg_clk mean 303.7 ps, core_clk mean 299.9 ps, difference 3.8 ps;
      fast difference -1.1 ps; limit 30 ps
    CHECK hold_buffers PASS 8540 hold buffers, 622.57 um2 = 3.20% of 19461.21 um2
      standard-cell area (limit under 10%)
    CHECK slvt PASS SLVT 10.7% of 148848 standard cells by count (limit 35%)
    CHECK clock_slew PASS not applicable: no clock-path slew limit in either SDC

At the tree stage the SRAM clocks came out 69.8 to 89.7 ps ahead of the
registers at the slow corner and 44.2 to 62.5 ps at the fast corner (the
chain version of the schedule); the spill table 4.9 ps late.

Sign-off command, as far as it got when the session ended (log lines of the
run; report.json and runs/signoff.csv are written only at its end)::

    PASS  lock, size, placement, design, grid, bench, coverage, equiv, mutants,
          macros, lvs, parasitics, corners, drc
    N/A   frozen, rebuilt, antenna (the kit has no antenna rules)
    FAIL  structure    4 of 6: 42 constant outputs, 18 unread inputs not listed
    FAIL  crossings    1 of 2: 8204 crossings with no [[crossing]] entry
    FAIL  gatesim      10 of 20: final netlist, scan_out d3, expected 0 in functional mode
    FAIL  electrical   6 of 13: slew/func/SS 313 pins over; worst
          scan_enable_buffer_1_32/A 0.9072 ns (at most 0.32); port_buffers:
          scan_in[4], scan_in[6], scan_out[1], scan_out[2]
    FAIL  slack        38 of 42: setup/func/SS -0.063401 ns,
          u_egress.next[0]$_SDFF_PN0_/QN to u_egress.next[1]$_SDFF_PN0_/D;
          183 of 40152 endpoints miss, by 2.991 ns in all; hold/shift/SS
          -0.042512 ns (TT -0.046326, FF -0.050025) into
          u_axi_master.u_write_rsp_fifo.u_read_pointer_sync.value_sync_stage1[0]

The crossings were then listed in signoff/rss.toml (core_clk and cfg_clk
declared related, as the specification has them; Gray pointers and phase bits
as synchronisers; the four resets; FIFO words as qualified), and
``signoff run --only crossings`` of that configuration on this run's final
netlist passed 12 of 12 items. The constant outputs and unread inputs, each
fixed or ignored by the interface specification, were listed under
[[allow]] with their reasons, and ``--only structure`` on the same netlist
then passed 7 of 7 items (42 outputs and 18 inputs listed).

Not finished: the timing audits (clocks, sdc, constrained, exceptions),
power, ir, rtl, routing, goals, faults, levels and record; the own checks
that ``make signoff`` runs after the command (floorplan, four-state, scan
shift and their self-tests) did not start. Each miss above is listed in
signoff/pending.

The worst setup path, at the slow corner after extraction::

     6   23.4167    0.3004    0.1810    0.4985 ^ u_egress.next[0]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
     5   28.9008    0.1605    0.1363    0.6348 v _139609_/Y (INVx4_ASAP7_75t_R)
    40   38.9687    0.0815    0.0915    0.7263 v place30248/Y (BUFx5_ASAP7_75t_L)
     1    0.5850    0.0291    0.2193    0.9456 v _222289_/Y (OA211x2_ASAP7_75t_R)
                                        1.4993   data arrival time

.. image:: full-3614cf8.png
   :width: 600

The picture is the placement of the global-route database (cell density in
grey, macros in blue).

What the run calls for: the stitch gates each scan_out with scan_mode and
buffers the scan ports; the scan-enable tree is repaired after it is built;
shift-mode hold into the synchroniser stages is repaired or given a reasoned
exception; the third timing
round (placed WNS -131 to -50.6 ps) is expected to take most of the setup
miss, and an ECO stage on the routed database the rest.
