Closure run: late branch taken out, slew ECO, scan-enable nets rerouted in the hold ECO
=======================================================================================

A clean clone of ``c4b5f04`` in an empty build folder, on a machine that
had again lost its earlier build folders and swap file, pulled to
``2fbc645`` during placement. That pull changed only flow/eco_hold.tcl,
which the ECO stage reads after detailed routing, so every stage ran on
the inputs of ``2fbc645``. ``make grt FLOW_CPUS=0-11`` built it through
global route, and ``make final`` and ``make -j6 views`` went on from there,
with detailed route at its fixed 12 threads. A 24 GB swap file was added by
hand before the run (runs/drt-memory.rst). No stamp was set by hand.

The run has no final database (see Status): the hold ECO's first attempt
stopped with ``DRT-1231`` in its third pass, and the second attempt was
stopped by hand in pin access, once the findings below had changed the ECO
stage and the tree stage's shift-mode hold margin. The clone was then
pulled to ``fc943ad`` and ``make grt`` started again from the placement;
that trial of the margin was stopped in the tree stage and reverted
(below). Its routed database before
the ECOs (``5_route.odb``, with fill cells), drawn by flow/picture.py from a
DEF written by ``write_def``, gave a picture byte for byte the same as
full-bd8ffc7's, so that picture stands for both: cell density in grey,
macros in blue, pins in red.

.. image:: full-bd8ffc7.png

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
     - peak memory (GB)
     - result
   * - synthesis
     - 6.9
     - 0.8
     - same netlist as full-bd8ffc7
   * - floorplan
     - 2.0
     - 1.5
     - the fixed outline, 345.60 x 172.80 um core
   * - global placement, resize, detailed placement
     - 18.0
     - 2.8
     - same placement as full-bd8ffc7
   * - clock tree, leaf split, late branches and functional repair
     - 44.7
     - 3.2
     - the late-branch rule took out ``clkbuf_5_12_0`` of core_clk (latest
       leaf output 376.4 -> 357.1 ps) and kept its nine other trials, as
       in full-bd8ffc7
   * - global route and its repair
     - 36.1
     - 4.9
     - no overflow; setup +40.7 ps, hold -7.2 ps in that session's
       estimate (the same as full-bd8ffc7)
   * - detailed route (12 threads)
     - 101.4
     - 49.0 (swap in use)
     - violations after each iteration: 60,403, 9,057, 7,296, 216, 0;
       1,759,327 vias
   * - extraction and Vt ECO
     - 8.0
     -
     - 7 cells to SL for setup, 3 one flavour slower for hold; setup at SS
       -0.7 -> +9.6 ps
   * - hold ECO in shift mode (the list of misses)
     - 3.1
     -
     -
   * - hold and slew ECO, attempt 1 (placed and routed, 8 threads)
     - 71.8
     - 47.8 (swap in use)
     - 44 endpoints under 10 ps in either mode, 47 buffers; slew: the same
       three nets as in full-bd8ffc7 mended (four drivers replaced, one
       split); 98 nets touched by the ECO and 839 scan-enable nets routed
       again, 937 in all; violations 10,870 after the first pass (28.2
       min) and 1,320 after the second (25.1 min); the third pass stopped
       with ``DRT-1231`` on two SI pins (below)
   * - hold and slew ECO, attempt 2
     - stopped by hand after 12 minutes, in pin access
     -
     - the same, with the nets of the two SI pins routed again too (939
       nets); stopped once the ECO stage had been changed
   * - final report, GDS, views, sign-off command and own checks
     - not run
     -
     -

The 44 endpoints of the hold ECO are all on the shift-mode list
(flow/eco_hold_shift.tcl at FF): three below 0 (-3.0 ps at a
synchroniser's first stage in the AXI fetch FIFO, -0.8 ps at a scan input
of the pool's write data and -0.7 ps at another synchroniser), the
other 41 between +4.7 and +10.0 ps, scan inputs (SI) and data inputs of
the ingress window and the AXI FIFOs. The ECO's 10 ps target, set by the
4.8 to 6.3 ps that the flow's extraction read better than the sign-off
command on full-e26a2ca, asks for most of the 47 buffers; full-1e5ad52
needed 15. Scan shift mode's hold repair after the tree
(flow/cts_shift.tcl) aims at the flow's 15 ps margin on placement
estimates, so these endpoints lost up to about 18 ps between that
estimate and the routed extraction at FF (not traced endpoint by
endpoint). At that margin the repair found 55 endpoints under it and
inserted 128 buffers.

A larger margin there was tried and taken back (commit ``671ae26``,
reverted). With the clone pulled to it and the tree stage run again from
the same placement, the shift repair at 25 ps found 13,031 endpoints under
its margin, against 55 at 15 ps: most scan chain hops sit between 15 and
25 ps of hold slack at placement, so a uniform margin would buy thousands
of buffers for the 41 endpoints that routing pushed under the ECO's
target. The run was stopped there. A fix has to aim at the endpoints that
routing erodes, not at every chain hop. The repair's own lines, at 15 ps
(this run) and at 25 ps (the trial)::

    15 ps:  [INFO RSZ-0046] Found 55 endpoints with hold violations.
            final |  0 |  128 |  0 | +0.0% | 15.000 | 0.000 | u_node_cache.node_rsp_data[33]$_SDFF_PN0_/SI
            [INFO RSZ-0032] Inserted 128 hold buffers.
    25 ps:  worst slack min -61.0
            [INFO RSZ-0046] Found 13031 endpoints with hold violations.

The hold ECO's reroute
----------------------

In the hold ECOs of full-e26a2ca (runs/eco-hold-test.rst) and full-bd8ffc7
the incremental detailed route stopped five times with ``DRT-1231`` (a pin
without access point), naming three different SE pins of scan flops whose
nets the ECO had not touched, and no other kind of pin. Each stop cost an
attempt of 10 to 30 minutes, and in full-bd8ffc7 the third attempt did not
finish within the session. In the router's source (as read in a public
copy, not necessarily the build installed here) ``DRT-1231`` is raised
when a routing worker takes in a pin of a net and none of that pin's access
points lies inside the worker's routing box. In each earlier stop, the next
attempt passed the stopped pin once its net's wires had been destroyed, so
that the router routed it from its guides. This run's ECO (commit ``2fbc645``) destroyed the
wires of every scan-enable net as well as the nets that it touched:
scan_enable is a constant in both modes, so a new route of its tree
changes no timed path.

That did not serve. No SE pin stopped the router, but the first pass ended
with 10,870 violations against 150 in full-bd8ffc7's third attempt, and
the third pass stopped at two SI pins, again of scan flops that the ECO
had not touched::

    [INFO DRT-0199]   Number of violations = 10870.
    [INFO DRT-0267] cpu time = 03:21:25, elapsed time = 00:28:11, memory = 44986.29 (MB), peak = 47832.01 (MB)
    [INFO DRT-0199]   Number of violations = 1320.
    [INFO DRT-0267] cpu time = 02:58:10, elapsed time = 00:25:08, memory = 45088.11 (MB), peak = 47832.01 (MB)
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_axi_master.u_read_data_fifo.storage\[7\]\[255\]$_DFFE_PP_/SI does not have access point
    [ERROR DRT-1231] Pin u_queue_table.entry_spilled\[21\]$_SDFF_PP0_/SI does not have access point

The stopped flops are not beside the ECO's cells. A script on this run's
Vt ECO database (the same placement and the same 44 endpoints as
full-bd8ffc7) measured each stopped flop's distance to the nearest ECO
endpoint, beside which the hold buffers go: 9.8 um for
``u_alloc.free_map[64]`` and 46.5 um for ``u_node_cache.write_data[207]``
(full-bd8ffc7's stops), 32.7 um for
``u_axi_master.u_read_data_fifo.storage[7][255]`` and 122.0 um for
``u_queue_table.entry_spilled[21]`` (this run's). So the stop is not in
the ECO's neighbourhood, which fits the earlier trial on full-e26a2ca that
rerouted every net within 2 um of a new buffer and stopped at the same
pin. All five stopped flops are ``SDFHx1_ASAP7_75t_L``, but so are 19,880
of the block's 19,934 flops, so the cell type tells little. A likely
reading, not checked inside the router, is that the ECO's pin-access step
gives some instances access points other than those that their existing
wires reach.

Six stops in three ECOs have now named five different pins, all SE or SI
pins of scan flops, and always on a database that already held wires;
no detailed route of the whole block from its guides has stopped so. The
cause inside the router was not traced further. The ECO stage is changed
for the next run (commits ``a458425`` and ``129295c``): the first attempt
routes again only the nets that it touches, as in full-1e5ad52 (15 buffers,
one attempt, no stop); after a ``DRT-1231`` stop the second attempt
destroys every net's wires and routes the whole block from its guides, at
the detailed-route stage's 12 threads. That second attempt costs a full
detailed route (about 100 minutes and 49 GB here) and has not run yet.
After such a full reroute every wire differs from the wires on which the
ECO measured its misses; the ECO's 10 ps target is the only margin for
that, and the reports after the ECO and the sign-off command are what
will show whether it holds on this block. Attempt 2 of this run, still on
the old stage with the two SI nets added, was stopped by hand in pin
access.

Status
------

No final database, views or sign-off of this run exist. Through detailed
routing it repeated full-bd8ffc7 exactly (same tree, same global-route
figures, same violation counts in every pass), so it adds no new clock or
timing figure: the last signed-off figures are full-1e5ad52's, and the
tree-stage figure of the late-branch rule stays 333.9 ps insertion and
33.7 ps skew (runs/ends.rst). The run took 4.9 hours to reach the hold
ECO's second attempt, so a whole ``make signoff`` from an empty build
folder (3.5 hours to the routed database here, then the ECOs, the final
report, the views and about 35 minutes of sign-off) does not fit in one
working session on this machine unless the ECO's first attempt passes.
