make signoff from a clean checkout on a machine without swap
============================================================

A clean checkout of ``b7f0fa7`` (RTL of ``d8f9af0``; flow content of
``08baba2`` but for the route memory check) with an empty build folder,
``make signoff FLOW_CPUS=0-11 SIGNOFF_JOBS=12``, on a new machine with
47.2 GiB of memory and no swap. Times are the session's clock, from the
results' file times; stage times and memory are the stages' own lines in
the flow's logs. Memory and swap in use were also logged every 20 s from
/proc/meminfo by a monitor outside the flow.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - time
     - figures
   * - synthesis and floorplan
     - 06:30
     - 8.2 min synthesis
     -
   * - placement
     - 06:50
     - global placement 13.0 min
     -
   * - tree stage (4_1_cts, shift hold, branches)
     - 08:18
     - 4_1_cts 72.8 min, 3.2 GB
     - 9,230 functional and 105 shift-mode hold buffers; the refeed fed 31
       groups, core_clk leaf outputs 292.8 / 326.7 / 343.1 / 344.9 ps,
       noc_clk 270.4 / 296.8 / 310.5 / 314.1 ps (mean, SS, earliest,
       median, 99th, latest), as in full-08baba2
   * - global route
     - 09:11
     - 52.4 min, 4.9 GB
     - no overflow, 1,485,149 um; setup +40.56 ps after the Vt swap
       (1,484 cells to SL), hold -9.79 ps after 609 hold buffers (stopped
       at u_axi_master.u_read_data_fifo.storage[1][108] SI, -10.654 ps):
       the same figures as full-08baba2, line for line
   * - route memory check
     - 09:11
     - under a second
     - added a 17 GiB swap file at build/flow/route.swap (below)
   * - detailed route
     - 11:32
     - 141.8 min at 12 threads, peak 48,967,884 KB resident
     - 0 violations after 8 iterations (60,000 reported after the first,
       9,649 after the second); 1,216,369 um, 1,784,465 vias

The route memory check
----------------------

From the top make's output::

    route_memory: detailed routing needs 64 GB of memory and swap, this machine has 47.2 GB; adding a swap file of 17 GB at /work/full-b7f0fa7/build/flow/route.swap
    route_memory: 64.2 GB of memory and swap with /work/full-b7f0fa7/build/flow/route.swap, 64 GB needed

The monitor read at most 47.16 GiB of memory in use (MemTotal less
MemAvailable) and at most 3.01 GiB of swap in use, both during the
router's second iteration; memory and swap together peaked at about
49.5 GiB. The router's own peak line read 47,820 MB in its last
iteration. The hold ECO stage's check then found the swap file enabled
(``route_memory: 64.2 GB of memory and swap, 64 GB needed``).

Detailed route, from its log::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 1216369 um.
    Total number of vias = 1784465.
    Elapsed time: 2:21:49[h:]min:sec. CPU time: user 89897.52 sys 2036.30 (1080%). Peak memory: 48967884KB.

The Vt ECO on the routed database
---------------------------------

On the flow's extraction of the routed database (flow/eco_vt.tcl, log
6_0_eco_vt), functional mode, worst over the corners::

    ECO functional mode, before:
    worst slack max -8.9
    worst slack min -16.3
    ECO functional mode, before: 4 slew and capacitance violations
    ECO: 5 cells swapped to SL
    ECO: 17 cells swapped one flavour slower for hold
    ECO functional mode, after:
    worst slack max 13.4
    worst slack min -8.1
    ECO functional mode, after: 4 slew and capacitance violations

Setup after detailed routing was -8.9 ps, 49.5 ps under the +40.6 ps that
the global router's parasitics had given, and +13.4 ps after the Vt ECO;
hold -8.1 ps and the four slew and capacitance misses are left to the hold
and slew ECO, which was running when the session's work was landed.

Not reached in this session
---------------------------

The run went on into the hold ECO (with the whole block routed again) and
its touch-up, then fill, GDS, the views and the sign-off command; the
session ended those before they finished. So this run has no figure after
the Vt ECO, no GDS, no view, no sign-off verdict and
no own check on the routed database, and the clock tree's routed skew
and insertion delay are not read.

.. image:: full-b7f0fa7.png
   :alt: Detailed-routed layout of full-b7f0fa7: cell density with the filler cells in grey, macros in blue, pins in red
