Sustained rate at 96 entries
============================

At 96 entries the RTL's sustained workload gives 736 to 786 rays out per
1,000 cycles over seeds 1 to 8, where the reference model gives 826 to
836. This run looked for the place where the RTL departs from the model.
The RTL of ``4d87877`` was built as ``tests/rate/rates.sh`` builds it,
with counters and trace lines added in a scratch copy under a define.
They gave the same rates as the plain build, seed for seed (781, 778 and
768 out on seeds 1, 2 and 4), and they are not in the tree. The model
cannot take the bench's ray sequence, so the two were compared over the
same 80,000-cycle window by their statistics.

What differs
------------

At 96 entries, seed 1:

.. list-table::
   :header-rows: 1

   * - share of the window's cycles
     - model
     - RTL
   * - pool below its low-water mark
     - 0.390
     - 0.511
   * - ingress finds no ready block for its bank
     - 0.037
     - 0.064
   * - egress waits for the next fill
     - 0.093
     - 0.115

.. list-table::
   :header-rows: 1

   * - count in the window
     - model
     - RTL
   * - rays in / out per 1,000 cycles
     - 867 / 826
     - 818 / 781
   * - spill victims claimed
     - 4,853
     - 3,301
   * - stream choices on occupancy, low pool, idle buffer, age
     - 70, 53, 77, 22
     - 82, 23, 94, 24

Seeds 2 and 4 gave the same picture (pool low in 55% and 56% of cycles).
The out rate follows the in rate: fewer hot rays arrive during each
stream, so streams are shorter and egress waits longer for the next fill.

At 96 entries most victims are small cold queues of one block that
already have rays in memory. A block taken for spilling stays on one of
the spill engine's four records until the write response of its burst,
and the counters found all four records held in 15% to 16% of the
window's cycles while the pool was low, and four bursts outstanding in
11% to 12%. The model frees a record once the block's rays are read from
the pool. ``tests/rate/held_records.py`` runs the model with the RTL's
limit::

    QUEUES 96 seed 1 model        in  867 out  826 streams 222 victims 4853
    QUEUES 96 seed 1 held records in  853 out  815 streams 223 victims 4702
    QUEUES 96 seed 2 model        in  869 out  828 streams 222 victims 4750
    QUEUES 96 seed 2 held records in  850 out  814 streams 222 victims 4571
    QUEUES 96 seed 3 model        in  877 out  836 streams 212 victims 4909
    QUEUES 96 seed 3 held records in  832 out  793 streams 232 victims 4642
    QUEUES 32 seed 1 model        in  906 out  860 streams 218 victims 4996
    QUEUES 32 seed 1 held records in  902 out  856 streams 220 victims 4883
    QUEUES 32 seed 2 model        in  904 out  859 streams 229 victims 4860
    QUEUES 32 seed 2 held records in  905 out  862 streams 221 victims 4738
    QUEUES 32 seed 3 model        in  901 out  855 streams 237 victims 4947
    QUEUES 32 seed 3 held records in  896 out  852 streams 219 victims 4812

So the limit costs the model 11 to 43 rays out at 96 entries and at most 4
at 32, the same dependence on QUEUES that the RTL shows. Copying only the
limit of four victims in flight into the model did not lower it (837 out
on seed 1).

The second, smaller departure is the low-pool start. The model withdraws
it for about one cycle after each claim; the RTL withdraws it while the
spill engine is out of its idle state (about five cycles a victim) and
while the ranking still names the victim just claimed. In those cycles a
small queue whose nodes are in the idle buffer can win the choice, which
is never undone, hence the 94 idle-buffer choices against 77. Holding the
model's condition off for 8 and 16 cycles after each claim lowered its
mean over seeds 1 to 4 from 831 to 815 and 793 rays out.

Ruled out: the ranking takes three stages at every QUEUES, and the choice
followed a buffer release by one cycle; fill time (192 to 206 cycles
from choice to loaded buffer) and buffer hold (91 to 119 cycles) match the
model; short streams (28 under 32 rays, against the model's 21) cost
about the same in both.

A trial mend
------------

A scratch change to ``rss_spill`` set the low-pool start whenever the pool
is low and the ranking's victim cannot be claimed in this cycle, without
waiting for the engine to be idle. With ``tests/rate/rates.sh``:

.. list-table::
   :header-rows: 1

   * - QUEUES
     - seeds
     - unchanged, rays out
     - trial, rays in
     - trial, rays out
   * - 96
     - 1 to 8
     - 736 to 786
     - 817 to 842
     - 780 to 801
   * - 32
     - 1 to 12
     - 812 to 827
     - 843 to 865
     - 800 to 822

It raised the lowest seeds at 96 by up to 59 rays out but left every seed
at 801 or below, and it cost seed 2 at 32 entries 14 rays out. It was not
kept. The bench's other runs were not run on it, and 48 and 64 entries
were not run. A mend of the first cause needs more spill records, bursts
and contexts in flight in ``rss_spill`` and ``rss_axi_master``. It was
not tried, so the rate at more than 32 entries stays open.
