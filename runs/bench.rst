Testbench on the RTL
====================

The sign-off command built the bench with Verilator and ran its ten runs on the
RTL of commit ``b0dae37`` with the bench of ``f9d7525``
(``signoff run signoff/rss.toml --only lock,design,bench``). All sixteen items
pass.

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - target
   * - bench_in_rate_permille (workload)
     - 860
     - at least 800
   * - bench_out_rate_permille (workload)
     - 819
     - at least 800
   * - bench_peak_rate_permille (peak)
     - 1000
     - at least 1000
   * - bench_cycles (workload)
     - 100,230
     -

On the earlier RTL of ``3ab8eb1`` the workload gave 853 in and 810 out, and
seeds 2 to 5 gave 851 to 861 in and 809 to 820 out. The
output margin is small (1 to 2.5%), and at 64 or 96 queues with a 16-entry
read FIFO the workload reached only 753/719 and 716/684, so the rate depends on
the queue count more than the requirement expects. The cause has not been
found.

Before this run the review run failed at 10,356 ns with ``m_axi outputs during
noc reset: ... rready 1 bready 1``. The bench asserted ``noc_rst_n`` on a
``noc_clk`` edge and judged the outputs at that same edge, where the order of
the reset synchroniser's asynchronous assertion and the flop update is a race in
simulation. The bench now asserts its noc resets a quarter period after an
edge; the interface counts reset values from the first edge after the reset
falls.

Mutants
-------

``signoff run signoff/rss.toml --only lock,design,bench,mutants`` on the RTL of
``b0dae37`` and the bench of ``f9d7525`` passed the mutant check (the bars are 26
of 30 over all modules and 14 of 20 in control logic), with three survivors. We
then added two phases at the start of the spill run and ran the same command
again on the same RTL with the bench of the working tree, which is not yet
committed. All sixteen bench items pass, the workload still gives
860 in and 819 out, and the mutant check gives 30 of 30 over all modules and 19
of 20 in control logic (one mutant of each draw is proved equivalent by the
command).

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - before
     - after
   * - 29 (all)
     - bit 10 of entry 21's spilled count in the queue table stuck at 0
     - survived
     - caught by the spill run
   * - 103 (control)
     - ``entry_wait`` stuck at 1 in ``entry_wait && entry_wait_count == 4'hf``,
       the entry pressure term of the spill engine
     - survived
     - survived, see below
   * - 109 (control)
     - the free test of entry 22 in the queue table's high-end free-entry
       search stuck at 1
     - survived
     - caught by the spill run

The first new phase fills all 32 entries with the output held: a held stream,
a next stream, a third stream of 20 rays and 28 queues of SPILL_MAX (12) rays.
One more treelet, placed in entry 21 by the order of its first ray, is then fed
in batches of 11 rays with SPILL_LOW at 127, so it is the only queue that can be
spilled. It reaches 1,104 rays in memory, and the bench fails any spill burst for
another treelet. When the output opens, every ray of the four streams must leave
within 15,000 cycles. With mutant 29 the grown treelet's entry holds a count 1,024
too low, its stream never ends and the third stream's 20 rays stay inside.

The second phase keeps the small queues in entries 3 to 31, puts two new
streams in entries 0 and 1, and spills a fifth treelet of 22 rays into memory
while every entry is taken. Once the two streams end, their entries are free and
the spilled treelet must be readmitted and stream within 10,000 cycles. With
mutant 109 the high-end search points at the busy entry 22, no readmission
happens, and the run fails with all 22 rays still in memory.

The spill run grew from 25,707 to 43,601 core cycles. The runs take 12.1 s of
simulation together (``rtl_simulation_s``), against 40 s allowed. The spill run
also passed with seeds 2 to 7. The new spill-burst check was seen to fail once,
with the expected treelet set to the wrong one.

The phases rely on the order in which the design hands out entries, so they
test the load path of entries 21 and 1 and the high-end search against entries 2
to 31. A bit 10 fault in the load path of another entry is not exercised.

Mutant 103 cannot be killed by a check the specification supports. The counter
``entry_wait_count`` still needs 16 cycles of waiting, so whole-queue spilling
starts at the same cycle as in the design. The mutant only keeps entry pressure
on for one more cycle after the waiting ray has taken its entry. The design
itself already allows a whole-queue claim in the first cycle after that, and its
``starved`` signal keeps spilling active over that second cycle as well. The
only difference is that a victim claimed in that one cycle is spilled whole
instead of to the SPILL_MAX limit. The specification fixes neither the cycle at
which starvation ends relative to the claim of the entry nor any port event from
which that cycle could be inferred, and the claim itself is not visible at the
ports. The AXI4 traces of all ten runs with and without the mutant were
compared: nine are identical. In the spill run the pool overflow phase spills a slightly
different set of one-ray queues at different times, and every ray still comes
back with consistent counters, which the specification allows.

The second phase showed that the design readmits a spilled treelet only
while two entries are free, whereas the specification (Queue
entries) readmits when one entry is free and no ray claims it. The phase passes
either way, since two entries free before the check. The RTL was not changed for
it; the review table lists it as T7.

After the timing rounds
-----------------------

``signoff run signoff/rss.toml --only lock,design,bench,mutants,coverage`` on
the RTL of ``90ffd1c`` (run on a working branch with the same RTL and bench) with the bench
of ``198a56d``: all five groups pass. Workload 862 in and 821 out, peak 1000,
100,230 workload cycles. Coverage passes its 90% bars on lines and branches
with no exclusion. The mutant check passes with five survivors, each still to be
answered by a better test:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
   * - 7 (all)
     - a bit of a counter's registered total plus one stuck at 1
       (``rss_counters.sv``)
   * - 28 (all)
     - bit 0 of a slot-clear mask in the allocator stuck at 0
   * - 104 (control)
     - ``spill_limit <= !spill_whole`` with ``!spill_whole`` stuck at 1
   * - 106 (control)
     - ``record_count == 0`` stuck at 0 in the spill engine's return state,
       in the logic of ``bursts_outstanding``
   * - 110 (control)
     - the entry-wait term of the spill engine's entry pressure stuck at 1
       (mutant 103 above, renumbered)

The workload figure moves with the seed: over seeds 1 to 8 the mean is 857 in
and 816 out on this RTL and 858 and 816 on ``b0dae37``, while one
intermediate version gave 799 and 761 on seed 7. The bench runs seed 1 only.

After the third timing round
----------------------------

The same command on the RTL of ``d6d4fa8`` (run in a working copy whose RTL
equals that commit's): all five groups pass. Workload 862 in and 821 out,
peak 1000. Coverage passes with no exclusion. The mutant check passes with four
survivors, the same faults as above under new numbers: 7 (a counter's total
plus one), 28 (the allocator's slot-clear mask), 105 (``spill_limit``, was
104) and 107 (``record_count`` in the return state, was 106). The entry-wait
mutant was not drawn in this run. Each new assertion of the round (window
ready copy, one-hot grant and its prefix, append select and current-stream
match, FIFO write select, RUN copy) was seen to fail on a broken copy of the
RTL built outside the repository.

Tests for the four survivors
----------------------------

We took the four survivors of the run above one at a time, worked out from
the specification what each changes at the ports, and added checks to the
spill and errors runs. Each fault was then applied by hand to a copy of the
RTL of ``d6d4fa8`` outside the repository, built with Verilator without
assertions (as the mutant check builds it), and the affected run was repeated
with seed 1. The same runs pass on the unchanged RTL.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - run
     - first failure with the fault
   * - 7 (all)
     - bit 1 of the low byte of WRITE_ERRORS' total plus one read as 1 by
       its adder
     - errors
     - ``register 058 reads 00000004, expected 00000002``
   * - 28 (all)
     - bit 0 of the egress slot clear of block 38 lost where the spill clear
       of the same block joins it
     - none
     - not visible at the ports, see below
   * - 105 (control)
     - ``spill_limit <= !spill_whole`` with ``!spill_whole`` stuck at 1
     - spill
     - ``treelet 240 has 0 rays committed to memory after 2000 cycles, 4
       expected``
   * - 107 (control)
     - issue pointer and outstanding count of the write path not restarted
       when the held blocks have gone back after a write error
     - errors
     - ``ray 663 of treelet 103 spilled into the region of treelet 68``

Mutant 7 leaves the first event right, since the count reads the total of 1,
but the total plus one becomes 4 instead of 2, so only a second event shows
it. The errors run had one write error per core reset. It now clears
ERROR.SPILL_WRITE, waits for four more spill bursts, fails a second burst and
reads WRITE_ERRORS, which must be 2.

Mutant 107 keeps the burst issue pointer where it stood when spilling
stopped, while the take and response pointers restart at record 0. The next
victim's first block is then not the first one issued, and the responses are
matched to the wrong blocks. The same change to the errors run catches it,
because spilling now starts again after each error is cleared (the run waits
for eight spill bursts after the second one).

Mutant 105 limits a whole-queue spill under entry pressure to SPILL_MAX. The
spill run has a third phase for it. After a core reset, which frees the entry
that the last stream keeps, the output is held and 31 queues of 8 rays and one
of 4 fill all 32 entries with SPILL_MAX at 4 and the pool never low. No burst
may go out while they fill. One ray of a new treelet then needs an entry. The
specification (Queue entries) has the smallest spillable queue spilled whole,
and the first spill burst must be for that treelet, with all its 4 rays
committed within 2,000 cycles. The design then spills two more queues whole
before the first write response frees the entry, which the specification
allows, since spilling runs while ingress is starved. With the mutant the
victim is claimed over and over, but no block is taken, and nothing reaches
memory. The phase ends by streaming every queue out and checking the counters.
The spill run grew from 43,601 to 52,259 core cycles. The first-burst check was
seen to fail once, with the expected treelet set to the wrong one.

Mutant 28 cannot be caught at the ports. The faulty OR gate is the one that
adds the spill engine's slot clear of block 38 to the egress clear of the same
block, and its output is used only when both name block 38 in one cycle. Egress
clears a slot one cycle after it reads it from the head or next block of the
current stream, so the block is on the current queue. The spill engine clears
slots only of a block on its held list, after the OKAY response to the first
of its two bursts, and a held block is on no queue from its take until its
release or its return after a write error. One block therefore never gets
both clears in one cycle, and the lost bit never reaches ``slot_state``. The
mutant check's proof starts from zeros with latches and instances cut out, so
it cannot use this invariant and leaves the mutant undecided.

With these changes, ``signoff run signoff/rss.toml --only lock,design,bench``
on the RTL of ``d6d4fa8`` passes all 16 bench items. The workload gives 862 in
and 821 out, peak 1000, 100,230 workload cycles, and the runs take 16.1 s of
simulation together against 40 s allowed. ``signoff run signoff/rss.toml
--only lock,design,bench,mutants,coverage`` on the new bench then passed all
five groups with one survivor, mutant 28, argued above. Each new check was run
with seed 1 only.

Runs for the spill, read-back, reset and release defects
--------------------------------------------------------

Three runs were added or widened for defects seen at the ports, and one
phase was added to ``node``. Each was run first on the RTL of ``a4eb9e9``,
before the mends, and fails there at seed 1.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
     - first failure on ``a4eb9e9``
   * - ``fetches``
     - 2,200 rays of one treelet while the next stream's fetch is held, paced
       and at every edge: no spill burst overwrites a committed ray of its
       2,048-ray ring, spilling goes on while a block fits, every ray comes
       back. Four trials of a next stream whose first four fetches fail
       while its read-back runs, and one of a hot treelet whose every fetch
       fails. A spill burst and a read-back of one treelet never overlap,
       and a ray never waits 10,000 cycles with nothing moving.
     - a spill burst of treelet 5 at ring index 0 overwrites a committed ray
   * - ``stops``
     - ERROR kept through a cfg reset alone, and no spill burst until
       SPILL_WRITE is cleared; a low pool with spilling stopped by an error
       or disabled starts a stream within 1,000 cycles; one failing-fetch
       trial
     - a spill burst after a write error, during the cfg reset
   * - ``errors``
     - the earlier error checks, then two failing-fetch trials
     - a spill burst of treelet 201 while its read-back is outstanding
   * - ``node``
     - for RELEASE 2 to 8, requests at exactly RELEASE and RELEASE + 1
       edges after the leaving treelet's last ray both hit
     - a miss at RELEASE 2

On the RTL of ``4139f0c`` with the bench of ``a624b73``,
``signoff run signoff/rss.toml --only lock,design,bench,mutants,coverage``
passed every group: bench 18 of 18 items, 861 in and 819 out per 1,000
cycles, mutants 29 of 30 over all modules and 20 of 20 in control logic
with mutant 28 again the one survivor, coverage 3 of 3. The twelve runs
take 56 s of simulation together against 40 s that the command advises.

Misses and weaknesses of these runs:

- the four trials of a next stream whose fetches fail pass on the RTL
  before the mends, so the read-back defect is shown only by the
  failing-fetch trials of a hot treelet;
- the next stream's read-back taking the last reserve block is not shown
  apart from the read-back defect, since on the earlier RTL that fails
  first;
- the failing-fetch trials drain in 51,500 to 56,900 cycles against the
  bench's limit of 60,000, so another seed could fail with no defect;
- the 1,000-cycle bound in ``stops`` and the floor of 2,040 rays in the
  ring are the bench's own choices, not limits of the specification.

Stale ranking results and the stream choice
-------------------------------------------

The ``backpressure`` run now ends with a trial of its own seed
(``+stale_ranking_seed``, 18 by default): two hot treelets take 70% of the
rays and the rest are spread over all 256, one at every edge, while the
fabric holds AR, AW or W at 0 or leaves R beats at random, for phases of
1,000 to 4,000 cycles, over 10,000 cycles; the block then drains with
STREAM_MIN 1, AGE_LIMIT 0 and RELEASE 2. With Verilator builds of the
bench outside the sign-off command:

- on the RTL of ``6bd44ef``, trial seed 18 fails at 27,392 ns: "ray 2665
  left with tag 3, entered with 181". The queue table evicted entry 10
  (treelet 3, two rays in memory) in the cycle in which the stream choice
  made it next; treelet 181 claimed the free entry, the next stream's
  read-back brought 181's rays into it, and they left as treelet 3.
  Over trial seeds 1 to 2,480 (14,000-cycle trials) three seeds failed so
  (4, 18, 1,737), and none failed the eight-cycle fetch assertion of that
  RTL;
- on the RTL of ``9d851f0``, trial seeds 1 to 300 and 1,737 pass
  (14,000-cycle trials), and 1 to 150 pass with the 10,000-cycle trial
  and quick drain; every one of the twelve runs passes at seed 1. The
  backpressure run takes 57,445 cycles (14,395 before the trial).

Misses and weaknesses of this trial:

- the failure of the earlier eight-cycle assertion on legal input was not
  reproduced, so no run shows that the assertion's new starting edge was
  needed. The new assertion was seen to fail on a bad design: a copy of
  the RTL of ``2c8dd5d`` whose choice may act only in one cycle of four
  stops the workload run at 8,278 ns and the backpressure run at
  17,428 ns with "node fetch request not written within eight cycles of
  its entry becoming the best";
- the corruption shows in about one trial seed in 800, and the default
  seed reproduces it only because the trial's own draws and the core's
  reset leave it independent of the runs before it.

Sustained workload with and without the eviction hold-off
(``tests/rate/rates.sh``, seeds 1 to 8 at QUEUES 96, 1 to 12 at 32):

.. list-table::
   :header-rows: 1

   * - RTL
     - QUEUES
     - rays in per 1,000 cycles
     - rays out per 1,000 cycles
   * - ``2c8dd5d`` (eviction held while a choice is pending)
     - 96
     - 690 to 820 (seed 4: 690)
     - 661 to 782 (seed 4: 661)
   * - ``2c8dd5d`` with that condition taken out (as ``d8f9af0``)
     - 96
     - 771 to 823
     - 736 to 786
   * - ``2c8dd5d``
     - 32
     - 849 to 871
     - 806 to 828
   * - ``d8f9af0``
     - 32
     - 854 to 870
     - 812 to 827
