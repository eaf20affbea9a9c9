Closure run: the whole-block reroute in the hold ECO, and a split net without guides
====================================================================================

A clean clone of ``986150a`` in an empty build folder, on a machine that
had lost every earlier build folder and its swap file; a 24 GB swap file
was added by hand before the run (runs/drt-memory.rst). ``make final
FLOW_CPUS=0-11`` started at 07:52 and built it through detailed routing,
with detailed route at its fixed 12 threads. The clone was pulled to
``b4bce5f`` during synthesis and to ``99f41b7`` during the clock tree
stage. Those pulls changed only the ECO scripts and the ECO recipe in
flow/flow.mk, which make had already read, so every stage through
detailed routing ran on the inputs of ``986150a``, and the first ECO
attempt ran the recipe of ``986150a`` with the ECO scripts of
``99f41b7``. No stamp was set by hand.

Through detailed routing the run repeated full-2fbc645 and full-bd8ffc7
exactly: the same late branch taken out of core_clk's tree, the same 55
shift-mode endpoints and 128 buffers in the tree stage's shift repair, the
same global-route figures and the same violation counts in every pass of
the detailed route, to the same 1,759,327 vias. Its routed database
(``5_route.odb``, with fill cells), drawn by flow/picture.py from a DEF
written by ``write_def``, gave a picture byte for byte the same as
full-bd8ffc7's, so that picture stands for it: cell density in grey,
macros in blue, pins in red.

.. image:: full-bd8ffc7.png

Stages
------

Times and peak memory are the stages' own lines in the flow's logs
(``Elapsed time``, ``Peak memory``).

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
     - peak memory (GB)
     - result
   * - synthesis
     - 4.9
     - 1.0
     - same netlist as full-2fbc645
   * - floorplan
     - 1.2
     - 1.5
     - the fixed outline, 345.60 x 172.80 um core
   * - global placement, resize, detailed placement
     - 11.8
     - 2.8
     -
   * - clock tree, leaf split, late branches and functional repair
     - 28.5
     - 3.2
     - ``clkbuf_5_12_0`` of core_clk taken out (latest leaf output 376.4
       -> 357.1 ps); 7,938 hold buffers; setup -3.1 ps, hold +12.1 ps
   * - hold in scan shift mode
     - 1.6
     -
     - 55 endpoints under 15 ps, 128 buffers
   * - global route and its repair
     - 25.2
     - 4.9
     - no overflow (26.64% usage); setup +40.7 ps, hold -7.2 ps in that
       session's estimate
   * - detailed route (12 threads)
     - 78.5
     - 49.0 (49,000,356 KB; swap in use)
     - violations after each iteration: 60,403, 9,057, 7,296, 216, 0;
       1,759,327 vias
   * - extraction, Vt ECO and the hold ECO's shift-mode list
     - 9 (10:24 to 10:33)
     -
     - 7 cells to SL for setup, 3 one flavour slower for hold; functional
       setup at SS -0.7 -> +9.5 ps, hold (worst corner) -11.1 -> -0.8 ps;
       44 shift-mode endpoints under 10 ps
   * - hold and slew ECO, whole block routed again from its guides
     - 87 (10:33 to 12:00; the router's own line: 79.9)
     - 47.8 (the router's peak line; swap in use)
     - 44 endpoints, 47 buffers; slew: four drivers replaced, one of them
       by a split (below); 152,834 nets routed again; violations 60,678
       after the first pass and 9,326 after the second, 0 at the end,
       1,759,746 vias; then ``FLW-0046`` (below), so no database was
       written

The routed database was reached 2.5 hours after the start, against 3.5
hours for the same stages in full-2fbc645 on the machine before.

The hold ECO's whole-block reroute
----------------------------------

This was the first run of the ECO stage's whole-block reroute
(``ECO_REROUTE=all``, the default since ``986150a``): after the hold
buffers and the slew repair were placed, the wires of every signal and
clock net were destroyed and the detailed router routed the block again
from its global-route guides. The router ran clean, with no ``DRT-1231``
stop. Its last lines and the stage's check after it::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 14:18:50, elapsed time = 01:19:57, memory = 41544.75 (MB), peak = 47830.50 (MB)
    [INFO DRT-0180] Post processing.
    [ERROR FLW-0046] hold ECO: unrouted nets

The stage's log was overwritten by the next make (below), so these lines
are kept here as they were read from it.

Diagnosis. A probe session ran the hold ECO's steps on this run's Vt ECO
database up to the end of the incremental global route, without the
detailed route, and listed every net of two pins or more that had neither
wires nor guides. It found one: ``eco_slew_net_142032``, the net that the
slew repair made when it moved 24 loads of ``net26784`` (49 loads on a
``BUFx10_ASAP7_75t_SL``, 324.2 ps at best with any driver size) to a new
buffer::

    slew ECO: net net26784, 49 loads, driver place26785 BUFx10_ASAP7_75t_SL: a larger driver gave 324.2 ps at best, so 24 loads over 288.0 ps moved to buffer eco_slew_142033 at (261.2, 154.3) um
    PROBE no guide: eco_slew_net_142032 SIGNAL wire NULL _253828_/A1(OAI21x1_ASAP7_75t_R) ...
    PROBE nets with two or more terms and no guide: 1

The slew repair ran before ``global_route -start_incremental``, so the
incremental global route never saw the new net and gave it no guide, and
the detailed router routes only nets with guides. The hold buffers, made
after the start, had guides. full-2fbc645's ECO made the same split, but
its touched-nets attempt stopped with ``DRT-1231`` before the check after
the router was reached.

Fix (commit ``09d6ca2``): the slew repair runs after the incremental
global route has started, and before the detailed route the stage now
stops on any net of two pins or more with neither wires nor guides, so
that such a fault costs minutes, not a full detailed route. The probe's
listing, on the old order, is that check's failing case: one net.

Runs of make
------------

- The first make's ECO recipe (of ``986150a``) stopped after the hold ECO
  session failed, at 12:00.
- A second make, started then on the recipe of ``99f41b7``, found no hold
  ECO result and began the ECO stage again from its extraction; it was
  stopped by hand at 12:11, in the hold ECO's loading, once the cause was
  known.
- A third make on ``09d6ca2`` started the ECO stage again from its
  extraction at 12:19 (Status).

The hold touch-up
-----------------

The touch-up after the reroute (flow/eco_touch_shift.tcl,
flow/eco_touch.tcl, commit ``b4bce5f``) was tried once before the hold ECO
had run, in a scratch build on this run's routed database and its
extraction (``5_route.odb`` and ``6_1_eco.spef``) standing in for the
rerouted ones, at cores the flow did not use. In shift mode it found 46
endpoints under 10 ps with 147 cells on their paths, and gave 46 of them
a slower flavour, none being kept back for functional setup; the
functional rounds then found no cell to swap (worst functional hold -11.1
-> -0.8 ps, the shift-mode swaps having covered that path), and the
session wrote its database. That trial shows that the two sessions run and
write a database; since its input had not been through the hold ECO, it
says nothing of what the touch-up does after a reroute.

Status
------

The third make's ECO stage, on ``09d6ca2``, repeated the extraction, the
Vt ECO and the shift-mode list with the same results (44 endpoints under
10 ps). The hold ECO session then placed the same 47 buffers and four
driver changes, the slew split now after the start of the incremental
global route, and its new check before the detailed route found no net
without wires or guides, which the old order had left on this database.
Its detailed route of the whole block from its guides had ended its first
pass (61,147 violations, 27.5 minutes, 47.8 GB peak) and was in the next
passes when it was stopped at 13:37, since the working session ends; that stop ends
the run. So this run has no hold ECO database, no touch-up, no final
database, views or sign-off, and the whole-block reroute's result after
the fix, the touch-up on rerouted wires and the slew repair on new wires
are still to be seen. The last signed-off figures stay those of
full-1e5ad52.

The build folder, if it survives on this machine, holds the routed
database and the ECO stage's first sessions, so a later ``make final``
starts again at the hold ECO (about 90 minutes), then the touch-up, the
final report and the views; from an empty build folder the whole
``make signoff`` needs about 2.5 hours to the routed database, 1.5 hours
of ECO and about an hour for the final report, the views and the
sign-off command.
