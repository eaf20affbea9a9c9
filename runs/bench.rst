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

``signoff run signoff/rss.toml --only lock,design,bench,mutants`` on the same
commits passed the mutant check (the bars are 26 of 30 over all modules and 14
of 20 in control logic). Three mutants survived, and each still needs a better
test:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - what the bench misses
   * - 29 (all)
     - bit 10 of a loaded spilled count in the queue table stuck at 0
     - no run readmits a treelet with 1,024 or more rays in memory
   * - 103 (control)
     - the entry-wait condition of the spill engine's entry pressure stuck at 1
     - whole-queue spilling after 16 cycles of entry wait is not told apart
       from spilling at once
   * - 109 (control)
     - the free test in the queue table's high-end free-entry search stuck at 1
     - no run fills every entry so that the high-end search must skip a busy one
