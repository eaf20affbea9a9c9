Runs
====

One row for each run that decided something. Slack figures are at the slow
corner (SS, 0.63 V, 100 C) with 5% derate and the specification's
uncertainty and placement parasitics; ideal clocks before the clock tree,
propagated after it. The SRAM views are typical
only, so every figure that includes a macro path is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synth-q64
     - working copy before ``d4488cf``, QUEUES 64
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 20,900 (178,450 cells)
     - :doc:`synth-q64`
   * - place-q32
     - working copy before ``d4488cf``, QUEUES 32
     - detailed placement
     - -463
     - -1,676
     - not run
     - not run
     - not run
     - 15,880 (132,176 cells)
     - :doc:`place-q32`
   * - place-q32b
     - ``3ab8eb1`` with an intermediate egress change
     - detailed placement
     - -203
     - -436
     - -16 (fast corner, not repaired)
     - not run
     - not run
     - 16,379 (136,370 cells)
     - :doc:`place-q32b`
   * - bench-b0dae37
     - ``b0dae37`` with bench ``f9d7525``
     - RTL simulation
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - :doc:`bench`
   * - place-q32c
     - first timing round (working state before ``90ffd1c``)
     - detailed placement
     - -209
     - -424
     - not run
     - not run
     - not run
     - 16,927 (after synthesis, without macros)
     - :doc:`place-q32c`
   * - place-q32d
     - ``90ffd1c`` (second timing round)
     - detailed placement
     - -131
     - -130
     - -17 (fast corner, before the tree)
     - not run
     - not run
     - 16,909 (after synthesis, without macros; 141,635 cells)
     - :doc:`place-q32d`
   * - place-q32e
     - ``d6d4fa8`` (third timing round)
     - detailed placement
     - -50.6
     - -4.5
     - -17 (fast corner, before the tree)
     - not run
     - not run
     - 16,907 (after synthesis, without macros; 140,798 cells)
     - :doc:`place-q32e`
   * - grt-a2f2137
     - ``a2f2137`` (clean checkout, frozen RTL ``d6d4fa8``)
     - global route
     - +1.96 (global route parasitics)
     - 0
     - +5.5 after global route repair
     - 0
     - not run
     - see record
     - :doc:`grt-a2f2137`
   * - grt-a56331d
     - ``d6d4fa8`` (frozen; clean checkout of ``a56331d``, leaf split)
     - global route
     - +29.1 (global route parasitics, after the Vt swap)
     - 0
     - +8.7 after global route repair
     - 0
     - not run
     - see record
     - :doc:`grt-a56331d`
   * - full-1e5ad52
     - ``443c9f6`` (clean checkout of ``0856cc4``, flow of ``1e5ad52``, sign-off at ``65da969``)
     - GDS, views, whole sign-off command, own checks
     - +5.8 (flow extraction, SS, after the ECOs); met at every corner in sign-off
     - 0
     - met at every corner in both modes (+9.8 at FF by the flow's extraction)
     - 0
     - 0 (router, and after the hold ECO); deck passes; routing check clean; SIGNOFF PASS, own clock check misses core_clk insertion by 2.8 ps
     - 19,948 (150,652 cells)
     - :doc:`full-1e5ad52`
   * - cts-trunk B2
     - ``443c9f6`` (full-e26a2ca's placement; trunk on M5 to M7, clusters of 30)
     - global route
     - -18.3 (global-route parasitics, after the Vt swap)
     - not read
     - -15.3 (with a 40 ps uncertainty on port-register clocks)
     - 0
     - not run
     - not read
     - :doc:`cts-trunk`
   * - cts-trunk B1
     - ``443c9f6`` (as B2, clusters of 40)
     - global route
     - not read
     - not read
     - -32.3 on a chain endpoint
     - 0
     - not run
     - not read
     - :doc:`cts-trunk`
   * - eco-hold-test
     - full-e26a2ca's routed database
     - hold ECO, detailed route stopped by hand in the second attempt
     - not applicable
     - not applicable
     - -11.2 before (flow's extraction, FF); not read after
     - not applicable
     - 47 router violations at 30% of the first pass
     - not read
     - :doc:`eco-hold-test`
   * - drt-memory
     - full-e26a2ca's global route and routed database
     - first pass of detailed route, stopped
     - not applicable
     - not applicable
     - not applicable
     - not read
     - not read
     - not applicable
     - :doc:`drt-memory`
   * - grt-7e29424
     - ``443c9f6`` (``7e29424`` from full-aff6711's clock tree database)
     - global route only, with the repair to 30% under the slew limit: 428 slew violations found, 710 buffers; load pins over 224 ps on the router's parasitics 2,245 -> 60, net26784 251.5 -> 21.0 ps
     - +41.4 (estimate)
     - 0
     - -8.4 (estimate, before the hold repair after routing)
     - 0
     - not run
     - not read
     - :doc:`grt-7e29424`
   * - full-aff6711
     - ``443c9f6`` (``aff6711`` from the clock tree stage on full-b896cac's placement, views of ``97ea0d0``)
     - GDS, views and the whole sign-off command: SIGNOFF FAIL on electrical, 10 loads of one net at 326.2 ps against 320 at FF after the hold ECO's reroute, and on a pending row under which nothing fails any more (27 checks pass); port skew passes; own checks all pass: core_clk skew 64.5 ps and insertion 342.0 ps at SS, worst SRAM offset miss 18.6 ps
     - +8.8 (sign-off, worst mode and corner); +2.2 -> +8.8 in the ECOs (flow's extraction, SS)
     - 0
     - +10.0 (sign-off); FF -6.8 -> +10.0 in the ECOs (flow's extraction)
     - 0
     - 0 (router, 6 iterations, 59.2 min, 49.0 GB); hold ECO's whole-block reroute 0 after 52.7 min, 47.8 GB; sign-off drc and lvs pass
     - 19,950
     - :doc:`full-aff6711`
   * - full-4139f0c
     - clean checkout of ``4139f0c`` (the spill, read-back, reset and release mends)
     - global route, then stopped in detailed routing: 142,822 cells synthesised, 8 clock feed buffers, 8,474 hold buffers at the tree stage; slew repair at global route found 395 violations and inserted 650 buffers; the sign-off crossings check on that database fails the three reset items (mended in ``c4bbf21``)
     - +40.0 after global route and its Vt swap (estimate); -42.0 before the repair at global route
     - 0
     - +13.7 after global route (estimate)
     - 0
     - not run
     - not read
     - :doc:`full-4139f0c`
   * - rate-q96
     - ``4d87877`` with counters in a scratch copy; the reference model with the RTL's spill record limit
     - RTL simulation of the sustained workload at 96 entries, and the model
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - :doc:`rate-q96`
   * - full-b26ea78
     - ``d8f9af0`` (clean clone of ``b26ea78``; from the tree, ``7d1f5e1``)
     - first try: global route, then detailed routing stopped after 73 minutes, since one core_clk branch buffer 63 to 86 um from its nine leaves put those port registers 50 ps after any other (407.1 ps mean arrival on the router's parasitics); second try from the tree with the branch stage (seven buffers moved): global route with no overflow, setup +40.01 ps, hold +3.78 ps, latest core_clk register 355.7 ps (407.1 in the first try); detailed route 0 violations (setup +6.8 ps, hold +4.4 ps functional, -6.2 ps shift at FF, flow's extraction); hold ECO (84 buffers) stopped: two touched-net routes ended with DRT-1231, the whole-block reroute was stopped unfinished; own clock check on the routed database fails core_clk skew 103.8 ps and insertion 383.6 ps at SS (limits 80 and 350)
     - +40.6 (first try, router's parasitics, after the Vt swap)
     - 0 (first try)
     - -10.3 (first try, FF; repair stopped at a port register's scan input)
     - 0 (first try)
     - stopped (first try)
     - 29,796 after synthesis (143,252 cells, start of ``5d33ac3``)
     - :doc:`full-b26ea78`
   * - full-08baba2
     - ``d8f9af0`` (clean checkout of ``08baba2``; from the tree, ``58d52a8``)
     - global route with the refeed of late clock leaves in the branch stage: no overflow, core_clk registers 294.9 to 349.8 ps (spread 54.9 ps) and noc_clk 275.3 to 359.2 ps (84.0 ps) at SS on the router's parasitics (probe, mean of early and late); a second refeed after the global route stage's repair stopped with an error and was taken out
     - +40.6 (router's parasitics, after the Vt swap)
     - 0
     - -9.8 (repair stopped at a read-data FIFO scan input, -10.7 ps)
     - 0
     - not run
     - not read
     - :doc:`full-08baba2`
   * - full-b7f0fa7
     - ``d8f9af0`` (clean checkout of ``b7f0fa7``, ``make signoff`` on a 47.2 GiB machine without swap)
     - detailed route: the route memory check added a 17 GiB swap file; 0 violations after 8 iterations, 141.8 min at 12 threads, 46.7 GiB resident and 3.0 GiB of swap at the peak; global route the same as full-08baba2; the ECO stage, GDS, views and sign-off were ended unfinished with the session
     - +40.6 (router's parasitics, after the Vt swap)
     - 0
     - -9.8 at global route (as full-08baba2); routed hold not read
     - 0
     - 0 (router)
     - not read
     - :doc:`full-b7f0fa7`
   * - full-64190da
     - ``d8f9af0`` (clean checkout of ``64190da``, ``make signoff`` continued on full-b7f0fa7's build folder from the ECO stage)
     - GDS, views and the whole sign-off command: SIGNOFF FAIL on clocks (noc_clk port skew 52.7 ps against 50) and electrical (two pending slew rows with nothing under them, removed); 27 checks passed; own clock check: noc_clk skew 85.4 ps and insertion 340.4 ps at SS (limits 80 and 350), core_clk 61.6 and 336.5 ps
     - +13.4 (sign-off, functional SS)
     - 0
     - +10.1 (sign-off, functional FF)
     - 0
     - 0
     - 20,224.4
     - :doc:`full-64190da`
   * - full-d3bf61b
     - ``d8f9af0`` (working checkout of ``d3bf61b``, then ``0de41df`` for the ECO stage; ``make signoff`` on full-64190da's build folder from the branch stage, with the noc_clk subtree fed past its repeater)
     - hold ECO's detailed route, stopped at 10% of its first pass: global route with no overflow (setup +40.4 ps, hold -16.5 ps after 717 buffers); detailed route 0 violations (143.7 min at 12 threads); own clock check on the routed database passes: noc_clk skew 52.4 ps and insertion 303.6 ps at SS (85.8 and 340.7 in full-64190da), core_clk 64.4 and 340.4 ps, worst offset miss 18.0 ps; Vt ECO setup +2.9 -> +10.8 ps, hold -11.7 -> -1.9 ps; hold ECO 31 endpoints, 33 buffers; no GDS, no sign-off
     - +10.8 (flow's extraction, after the Vt ECO)
     - 0
     - -1.9 (flow's extraction, before the hold ECO)
     - 0
     - 0 (router, before the ECO)
     - not read
     - :doc:`full-d3bf61b`
   * - grt-6bd44ef
     - ``c4bbf21`` (flow of ``e9f9c7f`` on full-2f1d47f's placement)
     - global route
     - +41.3 (router's parasitics, after the Vt swap)
     - 0
     - -6.6 (FF, scan shift path under a leaf group kept across a macro)
     - 0
     - not run
     - not read
     - :doc:`grt-6bd44ef`
   * - full-2f1d47f
     - clean checkout of ``2f1d47f`` (RTL of ``c4bbf21``)
     - global route, then stopped: 142,822 cells synthesised, 6 clock feed buffers, 9,231 hold buffers at the tree stage; a noc_clk and a core_clk leaf buffer left on a parent across a macro routed round it, about 100 and 110 ps late; the tree stage then changed (``ce23f4a``, ``993c0bb``, ``e9f9c7f``); two more tries of that stage were stopped, and none reached detailed routing
     - +40.3 after global route and its Vt swap (estimate)
     - 0
     - -50.9 after global route (estimate), on scan inputs behind the late noc_clk leaf
     - 0
     - not run
     - not read
     - :doc:`full-2f1d47f`
   * - full-b896cac
     - ``443c9f6`` (clean checkout of ``b896cac``, views of ``b463707``)
     - GDS, views and the whole sign-off command: SIGNOFF FAIL on one item, core_clk port skew 62.2 ps against 58.8 at SS (28 checks pass); own clock check fails core_clk insertion 364.8 ps and skew 84.7 ps at SS, and u_pool_bank1's offset 58.7 ps against 80; three leaves 40 to 46 um from their parents are 25 to 35 ps late
     - +15.9 (sign-off, worst mode and corner); -0.7 -> +15.9 in the ECOs (flow's extraction, SS)
     - 0
     - +8.1 (sign-off); FF -11.1 -> +10.0 in the ECOs (flow's extraction)
     - 0
     - 0 (router, 5 iterations, 58.7 min, 49.0 GB); hold ECO's whole-block reroute 0 after 52 min, 47.8 GB; sign-off drc and lvs pass
     - 19,946
     - :doc:`full-b896cac`
   * - full-986150a
     - ``443c9f6`` (clean checkout of ``986150a``, ECO of ``99f41b7``, then of ``09d6ca2``)
     - hold and slew ECO with the whole block routed again from its guides: router clean (0 violations, 79.9 min, no DRT-1231), then FLW-0046 on one net that the slew repair's split left without guides; fixed in ``09d6ca2`` and the ECO started again
     - +40.7 after global route (estimate); -0.7 -> +9.5 in the Vt ECO (flow's extraction, SS); the same as full-2fbc645
     - 0
     - 44 endpoints under 10 ps for the hold ECO, as in full-2fbc645
     - 0
     - 0 (router, 5 iterations, 78.5 min, 49.0 GB); hold ECO's whole-block reroute 0 after 80 min, 47.8 GB
     - not read
     - :doc:`full-986150a`
   * - full-2fbc645
     - ``443c9f6`` (clean checkout of ``c4b5f04``, ECO of ``2fbc645``)
     - hold and slew ECO on the routed database, attempt 1 stopped by DRT-1231 in its third pass, attempt 2 stopped by hand; then a tree-stage trial of a 25 ps shift hold margin (13,031 endpoints under it), stopped and reverted; no final database, no sign-off
     - +40.7 after global route (estimate); -0.7 -> +9.6 in the Vt ECO (flow's extraction, SS); the same as full-bd8ffc7
     - 0
     - 44 endpoints under 10 ps for the hold ECO, as in full-bd8ffc7
     - 0
     - 0 (router, 5 iterations, 101 min, 49.0 GB); hold ECO reroute with every scan-enable net: 10,870 violations after the first pass, stopped on two SI pins
     - not read
     - :doc:`full-2fbc645`
   * - full-bd8ffc7
     - ``443c9f6`` (clean checkout of ``9adb092``, clock tree stage of ``bd8ffc7``, ECO of ``7d4b29b``)
     - hold and slew ECO on the routed database, third attempt stopped in its second iteration; no final database, no sign-off
     - -3.1 after the tree's repair, +40.7 after global route (estimates); -0.7 -> +9.5 in the Vt ECO (flow's extraction, SS)
     - 0
     - -11.1 -> -0.8 in the Vt ECO (flow's extraction); 44 endpoints under 10 ps for the hold ECO
     - 0
     - 0 (router, 5 iterations); 12 slew misses on the routed wires, mended in the hold ECO's session; hold ECO reroute stopped twice by DRT-1231
     - not read
     - :doc:`full-bd8ffc7`
   * - ends
     - clock tree databases of full-1e5ad52 and of ``abc3094`` (same placement)
     - clock tree stage; own clock check at placement parasitics: core_clk insertion 353.6 -> 333.9 ps, skew 53.4 -> 33.7 ps
     - not read
     - not read
     - not read
     - not applicable
     - not applicable
     - not read (one clock buffer taken out)
     - :doc:`ends`
   * - full-e26a2ca
     - ``443c9f6`` (RTL change for the rtl check; clean checkout of ``e26a2ca``, sign-off at ``a04215d``)
     - GDS, whole sign-off command, own checks
     - +3.7 (extracted, SS); met at every corner in sign-off
     - 0
     - -17.5 (FF) on one endpoint, scan_in[6] to a chain head
     - 0
     - 0 (router); deck passes; routing check clean
     - 19,790 (149,110 cells)
     - :doc:`full-e26a2ca`
   * - full-a56331d
     - ``d6d4fa8`` (frozen; clean checkout of ``a56331d``, sign-off at ``7fc6412``)
     - GDS, whole sign-off command, own checks
     - +3.2 (extracted, SS, after the Vt ECO); met at every corner in sign-off
     - 0
     - +5.5 (FF) in both modes
     - 0
     - 0 (router); deck passes; routing check clean
     - 19,428 (147,582 cells)
     - :doc:`full-a56331d`
   * - full-7fecadb
     - ``d6d4fa8`` (frozen; working checkout, flow of ``cc97c3b`` to ``7fecadb``)
     - GDS, whole sign-off command, own checks
     - +5.3 (extracted, SS, after the Vt ECO); met at every corner in sign-off
     - 0
     - -22.3 (FF) on 5 endpoints in both modes
     - 0
     - 0 (router); deck passes; one M3 corner-spacing fault in the routing check
     - 19,446 (147,949 cells)
     - :doc:`full-7fecadb`
   * - full-a2f2137
     - ``d6d4fa8`` (frozen; clean checkout of ``a2f2137``, sign-off at ``b0643dd``)
     - GDS, whole sign-off command, own checks
     - -83.4 (extracted, SS)
     - -3.05
     - func met (FF +0.4 ps); shift -51.4 (SS) to -35.8 (FF)
     - 0
     - 0 (router); kit deck passes
     - see record
     - :doc:`full-a2f2137`
   * - full-3614cf8
     - ``3614cf8`` (clean checkout, RTL before the third round)
     - GDS, sign-off command partly run
     - -63.4 (extracted)
     - -3.0
     - func met; shift -50.0 (FF)
     - 0
     - 0 (router); kit deck passes
     - see record
     - :doc:`full-3614cf8`
   * - cts-b0dae37
     - ``b0dae37`` (placement of a clean checkout of ``d2b6e41``)
     - global route
     - -156 (global route parasitics)
     - -351
     - -29.4 after global route repair (+14.6 after the tree)
     - 0
     - not run
     - see record
     - :doc:`cts-b0dae37`
   * - bench-90ffd1c
     - ``90ffd1c`` with bench ``198a56d``
     - RTL simulation, mutants, coverage
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - :doc:`bench`
