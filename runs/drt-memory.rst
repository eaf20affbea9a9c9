Detailed-route memory against thread count and allocator settings
=================================================================

Detailed routing of full-e26a2ca peaked at 49.0 GB (48,959,816 KB in the
stage's own line) at 12 threads, on a 48 GB machine with a swap file. To
find a thread count at which it fits in about 40 GB, the first pass was
run again on that run's global route (``5_1_grt.odb``) and on its routed
database in the hold ECO (flow/eco_hold.tcl, 67 buffers, 128 nets
rerouted), and the memory that the router prints at each tenth of its
first pass was read. Each trial was stopped once the trend was clear.

.. list-table::
   :header-rows: 1

   * - run
     - threads
     - allocator setting
     - memory after 10% (GB)
     - after 20% (GB)
   * - full-e26a2ca, detailed route
     - 12
     - none
     - 14.3
     - 26.9 (45.6 at the end of the pass, 49.0 peak)
   * - same global route, first pass
     - 8
     - MALLOC_ARENA_MAX=2
     - 13.6
     - 26.2
   * - hold ECO on the routed database
     - 4
     - none
     - 21.0
     - 34.3
   * - hold ECO on the routed database
     - 4
     - MALLOC_MMAP_THRESHOLD_=1048576
     - 21.0
     - 39.3

Neither the thread count nor glibc's arena count or mmap threshold moves
the memory. It grows with the share of the chip that the first pass has
covered, and an ECO that reroutes 128 nets covers the whole chip too, from
a larger start because every net is already routed. The pin-access step
before it takes 2 to 8 GB.

Decision: detailed routing is pinned at 12 threads (``ROUTE_CORES`` in
flow/flow.mk), which sets its run time and makes it repeat exactly, and no
setting was found that bounds its memory. The stage still needs about
46 to 49 GB at this size, so a machine with 48 GB needs a swap file for
``make signoff``. This stays open.

Cause, from the router's source
-------------------------------

The detailed router's source (OpenROAD, ``src/drt/src/dr/FlexDR.cpp``, as
read in a public copy of the repository, not necessarily the 26Q2 build
installed here) cuts each pass into checkerboard groups and each group
into batches of up to ``BATCHSIZE`` workers, fixed at 1,024 in its router
configuration. Every worker of a batch is routed, in parallel at the
thread count, and keeps its result until the whole batch is written back
(``processWorkersBatch`` and then ``endWorkersBatch``). The memory that a
batch holds would then follow the number of its workers, not the thread
count, which fits the trials above; this is read from the source, not
measured inside the router. The Tcl command
``detailed_route`` of the installed build offers no option for the batch
size (``help detailed_route``), so no flow setting can bound it. Three
different settings were tried above (thread count, arena count, mmap
threshold); none moved the peak, and the stage stays at about 49 GB.

Since a machine without swap would kill the stage about an hour in, the
flow now checks first: ``make route_memory`` (run before detailed routing
and before the ECO stage, whose reroute covers the whole chip too) stops
at once unless memory and swap together hold 52 GB. Without its swap file
this 47.2 GB machine was refused with that message; with a 24 GB swap file
(71.2 GB together) the check passed.

full-2fbc645, on the same global route as full-bd8ffc7, peaked at 49.0 GB
again (48,984,480 KB in the stage's own line) at 12 threads, in 101.4
minutes with swap in use, and its hold ECO's reroute at 8 threads held
47.8 GB; nothing in that run changed a setting that bears on memory.

full-986150a, on a replaced machine with the same 47.2 GB and a new 24 GB
swap file, peaked at 49.0 GB again (49,000,356 KB in the stage's own line)
at 12 threads, in 78.5 minutes, and the hold ECO's reroute of the whole
block from its guides, also at 12 threads, held 47.8 GB at its peak (the
router's own line), with swap in use in both.

full-b896cac, on the same replaced machine and swap file, peaked at 49.0
GB again (48,985,580 KB) at 12 threads, in 58.7 minutes, and the hold
ECO's reroute of the whole block held 47.8 GB at its peak, in 52.0 minutes
(the router's own line).

Fourth setting: another allocator
---------------------------------

If the peak were memory that the router frees but glibc keeps, a
different allocator would give it back. The first pass was run again on
full-b896cac's global route (``5_1_grt.odb``), in a scratch build folder,
at 3 threads on the cores that the run did not use, with
``LD_PRELOAD=/usr/lib/x86_64-linux-gnu/libjemalloc.so.2`` (Debian's
libjemalloc2 5.3.0, shown to be active by its statistics print in a short
session), and stopped after a fifth of the pass so as not to crowd the
sign-off command beside it:

.. list-table::
   :header-rows: 1

   * - allocator
     - threads
     - pin access peak (GB)
     - after 10% (GB)
     - after 20% (GB)
   * - glibc (full-e26a2ca)
     - 12
     - 2 to 8
     - 14.3
     - 26.9
   * - glibc, MALLOC_ARENA_MAX=2
     - 8
     - not read
     - 13.6
     - 26.2
   * - jemalloc
     - 3
     - 4.0
     - 12.0
     - 24.0

jemalloc held 8 to 16% less at the same share of the pass. Scaled to the
whole stage that would be about 44 GB, still over the 40 GB aimed at, and
the growth with the share of the chip covered is unchanged, so the memory
is data that the router keeps, not memory lost to the allocator. The flow
keeps glibc's allocator. With four settings tried (thread count, arena
count, mmap threshold, allocator), none bounds the stage near 40 GB, and
``make signoff`` on a 48 GB machine still needs a swap file; this stays
open.

full-aff6711, on the same machine and swap file, from the clock tree stage
on full-b896cac's placement, peaked at 49.0 GB again (48,958,208 KB in the
stage's own line) at 12 threads, in 59.2 minutes, and the hold ECO's
reroute of the whole block held 47.8 GB at its peak, in 52.7 minutes (the
router's own line).

Swap added by the flow
----------------------

The resident peak of 46.7 GiB in the stage's own line leaves out what was
swapped out, so the check asks for 64 GiB of memory and swap, and
flow/route_memory.sh adds a swap file of the shortfall where the machine
has less (root only). full-b7f0fa7, a clean checkout on a machine with
47.2 GiB and no swap, got a 17 GiB swap file from the check and routed
with no violation in 141.8 minutes at 12 threads; its resident peak was
48,967,884 KB again, and a monitor on /proc/meminfo read at most 47.16 GiB
of memory and 3.01 GiB of swap in use, about 49.5 GiB together. A
swap file of 5 GiB (the 52 GiB of the earlier check) would have held that
with about 2.7 GiB to spare; 64 GiB leaves 14.7.
