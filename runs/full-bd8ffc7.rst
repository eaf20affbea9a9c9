Closure run: late clock tree branches taken out
===============================================

A clean clone of ``9adb092`` in an empty build folder, on a machine that
had lost its earlier build folders, pulled to ``357b81a`` and ``abc3094``
during synthesis and placement and to ``bd8ffc7`` before the clock tree
stage was started again. The first clock tree run, at ``abc3094``, stopped
on the name clash recorded in runs/ends.rst; the pulls before it changed
only the clock tree scripts, flow/flow.mk (not a stage input) and the
README, so every stage ran on the inputs of ``bd8ffc7``. ``make grt
FLOW_CPUS=0-11`` (8 threads) built it through global route, ``make final``
went on from there with detailed route at its fixed 12 threads. Its first
ECO stage found 12 slew misses on the routed wires and was stopped during
the hold ECO's reroute; the clone was pulled to ``d943a10``, which adds the
slew repair to the hold ECO, and to ``7d4b29b``, which moves that repair
out of flow/eco_procs.tcl. ``d943a10`` had changed eco_procs.tcl, which the
clock tree stage reads, so the make started at ``d943a10`` rewrote the
clock tree stamp and began the clock tree stage again; it was stopped
within a minute, before it wrote anything. At ``7d4b29b`` eco_procs.tcl has
the content of ``bd8ffc7`` again, and the clock tree stamp was written back
by hand with the checksums of its inputs at ``7d4b29b`` (the same as at
``bd8ffc7``) and its earlier date, so that the stage was not made again.
That is the only stamp set by hand. ``make final`` then ran the ECO stage
and the final report at ``7d4b29b``, and ``make -j6 views`` and ``make
views_commit`` built and copied the views. A 24 GB swap file was added by
hand before detailed routing (runs/drt-memory.rst).

The run has no final database yet (see Status). The picture is its routed
database before the ECOs (``5_route.odb``, with fill cells), drawn by
flow/picture.py from a DEF written by ``write_def``: cell density in grey,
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
     - 6.5
     - 0.8
     - same netlist as full-1e5ad52
   * - floorplan
     - 1.8
     - 1.5
     - the fixed outline, 345.60 x 172.80 um core
   * - global placement, resize, detailed placement
     - 16.6
     - 2.8
     - same placement as full-1e5ad52 (same HPWL after legalisation,
       981,129.5 um)
   * - clock tree, leaf split, late branches and functional repair
     - 39.3
     - 3.2
     - 37 leaf buffers, widest leaf 72.3 -> 29.9 um; ``clkbuf_5_12_0`` of
       core_clk taken out, 9 other trials kept (runs/ends.rst); fanout
       bound 64: 126 nets over it, 326 buffers in 169 nets; 7,938 hold
       buffers; 938 port-path endpoints under 45 ps of hold slack, 1,237
       delay buffers; setup -3.1 ps, hold +12.1 ps. The ten bypass trials,
       each with two parasitic estimates and a full timing update, cost
       about 20 minutes of the stage against full-1e5ad52's 18.3.
   * - hold in scan shift mode
     - (in the tree stage)
     -
     - 128 buffers; no scan input path under 45 ps
   * - global route and its repair
     - 34.9
     - 4.9
     - no overflow (26.6% usage); 1,162 cells to SL in three rounds; setup
       +40.7 ps, hold -7.2 ps in that session's estimate
   * - detailed route (12 threads)
     - 89.9
     - 49.0 (swap in use)
     - violations after each iteration: 60,403, 9,057, 7,296, 216, 0;
       1,759,327 vias, 1,215,420 um of wire
   * - extraction and Vt ECO
     - 6.5
     -
     - before: setup -0.7 ps, hold -11.1 ps, 12 slew misses (functional,
       flow's extraction); 7 cells to SL for setup, 3 one flavour slower
       for hold; after: setup +9.5 ps, hold -0.8 ps, 12 slew misses
   * - hold in scan shift mode, read
     - 2.3
     -
     - shift hold -3.0 ps before the hold ECO
   * - hold and slew ECO, attempt 1 (at ``7d4b29b``)
     - 17.4
     - 47 (swap in use)
     - 44 endpoints under 10 ps in either mode, 47 buffers; slew: three
       drivers mended (below); 99 nets routed again; detailed route stopped
       with ``DRT-1231`` on ``u_alloc.free_map[64]$_SDFF_PN1_/SE``
   * - attempt 2
     - 29.3
     - 47 (swap in use)
     - 100 nets; the first pass ran to its end and stopped with
       ``DRT-1231`` on ``u_node_cache.write_data[207]$_DFFE_PP_/SE``
   * - attempt 3
     - over 45, stopped with the session
     - 46 (swap in use)
     - 100 nets; the first pass ended with 150 violations and no
       ``DRT-1231``; the second iteration was at 40% (135 violations,
       about 25 minutes an iteration with swap in use) when the session
       ended it

The slew ECO's lines (the same in every attempt), with the worst load slew
on the wires of the routed database before the cells move:

.. code-block:: text

   slew ECO: net net30328, 1 loads, driver place30329 BUFx2_ASAP7_75t_L -> BUFx5_ASAP7_75t_L, worst load slew 384.6 -> 275.3 ps
   slew ECO: net net26784, 49 loads, driver place26785 BUFx10_ASAP7_75t_SL: a larger driver gave 324.2 ps at best, so 24 loads over 288.0 ps moved to buffer eco_slew_142033 at (261.2, 154.3) um
   slew ECO: net net1463, 1 loads, driver _140657_ INVx1_ASAP7_75t_R -> INVx2_ASAP7_75t_R, worst load slew 323.8 -> 176.0 ps

The 49-load net's driver had 27 ps at its output and its loads up to 329
ps, so its wire (18.6 fF, loads up to 27 um from the driver), not its drive,
set the slew; that is why a stronger driver did not mend it and the far
half of its loads moved to a buffer. In a trial session on the Vt ECO's
database with these changes and the old wires, no pin was over the limit;
the new wires are not extracted yet.

Diagnosis of the new slew misses
--------------------------------

The placement and the repair before routing are those of full-1e5ad52,
which had no slew miss at the flow's extraction. The three nets were within
the repair's 20% margin on estimates and came out of this run's routing over
the limit. Which route change pushed them over was not traced; the clock
tree change (one buffer fewer and its two nets) is the only difference in
the inputs of global route. The repair before routing is not
changed by this run; the ECO on the routed wires mends what the router
adds.

Status
------

The retry loop of ``make eco`` (three attempts) took a different pin
without access point each time: the incremental detailed route finds the
scan-enable pins of flops next to the placed ECO cells unreachable, and
adding that pin's net to the reroute does not keep the next from failing.
On full-1e5ad52, with 15 buffers and 30 nets, the first attempt passed.
The third attempt got past pin access but was stopped in its second
iteration when the session ended; the final report,
the views and the sign-off command have not run on this database, so no
sign-off figure of this run exists. The clock figures of this run are the
own clock check's at the clock tree stage (runs/ends.rst): core_clk
insertion 333.9 ps and skew 33.7 ps at the slow corner (353.6 and 53.4 ps
for full-1e5ad52 at the same stage, which signed off at 352.8 ps).
