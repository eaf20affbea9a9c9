Scan shift simulation on the placed database
============================================

``make scan`` writes the flat netlist of a flow database with OpenROAD,
traces the eight chains on that netlist from ``scan_in[c]`` through each
flop's SI and QN to ``scan_out[c]``, and then flushes a pseudo-random
pattern through all of them at once in shift mode (``scan_mode`` and
``scan_enable`` at 1, ``scan_clk`` on every clock root). Each ``scan_out``
must follow its own ``scan_in`` delayed by the traced length, inverted once
for every flop and inverter on the way, from the cycle in which the chain is
full to the end of the run. The standard cells are simulated from models
written at run time from the kit's Liberty functions, and the SRAMs from
``tb/models``.

It ran on the placed database of place-q32b, because no routed database
exists yet. The run used a copy of ``build/flow/results/3_place.odb`` in the
scan build folder, with the console output of the placement run as the
stitch report, since the flow folder was being rebuilt meanwhile::

    make scan SCAN_ODB=build/scan/input/3_place.odb SCAN_STITCH_LOG=build/scan/input/place.out

That netlist has 146,043 instances, 18,424 of them scan flops.

Chains
------

The shift constraints leave the resets free, so the testbench holds all
three asserted for the first half of the run and released for the second.
It shifts 7,820 cycles, so the longest chain compares 4,422 bits and every
other chain more.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - scan_in to scan_out
     - bits compared
     - result
   * - 0
     - core_clk
     - 2,471
     - inverting
     - 5,349
     - pass
   * - 1
     - core_clk
     - 2,471
     - inverting
     - 5,349
     - pass
   * - 2
     - core_clk
     - 2,472
     - non-inverting
     - 5,348
     - pass
   * - 3
     - core_clk
     - 2,471
     - inverting
     - 5,349
     - pass
   * - 4
     - core_clk
     - 2,471
     - inverting
     - 5,349
     - pass
   * - 5
     - core_clk
     - 2,472
     - non-inverting
     - 5,348
     - pass
   * - 6
     - noc_clk
     - 3,398
     - non-inverting
     - 4,422
     - pass
   * - 7
     - cfg_clk
     - 198
     - non-inverting
     - 7,622
     - pass

The trace agrees with the stitch report of global placement for every
chain (length and last flop), and every scan flop is on exactly one chain.
No chain passes an inverter, so each inverts exactly when its length is odd.
From the run::

    SCAN PASS: 8 chains flushed, 7820 cycles, lengths 2471 2471 2472 2471 2471 2472 3398 198

Self-test
---------

``make scan_selftest`` swaps the SI nets of two flops of chain 3, a third
and two thirds of the way along (``u_alloc.link_table[54]`` and
``u_alloc.slot_valid[24]``). The chain then skips 824 flops, which form a
loop of their own. The trace rejects the copy, and the flush of the copy
against the intact trace fails chain 3 alone and finds the length that the
chain now has::

    FAIL 824 scan flops on no chain
    FAIL chain 3: stitch log has 2471 {u_sched.stage1_worst_key[18]$_DFFE_PP_}, netlist has 1647 u_sched.stage1_worst_key[18]$_DFFE_PP_
    chain 3: 2471 flops, 2640 mismatches and 0 unknown bits at scan_out[3] FAIL
    chain 3: scan_out[3] follows scan_in[3] after 1647 cycles, inverting
    SCAN SELFTEST PASS: chain 3 with two links swapped fails the trace and the flush

Run time
--------

Two threads (cores 11 and 12), Verilator 5.046 with ``-O2`` for the model.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - netlist from the database (OpenROAD)
     - 4 s
   * - cell models from the Liberty files
     - 6 s
   * - chain trace and stitch report check
     - 26 s
   * - Verilator, translation
     - 2 min
   * - C++ compile
     - 4 min 40 s
   * - flush, 7,820 cycles
     - 1.3 s
   * - ``make scan`` from an empty build folder
     - 7 min 24 s
   * - ``make scan_selftest`` after ``make scan``
     - 7 min 21 s

``make scan SCAN_RUN_TIMEOUT=1`` stops the flush and fails with the status
of ``timeout`` (124), and a missing database stops the netlist step.

Icarus 13.0 compiles the same netlist in 45 s but runs at about 0.2 s a
cycle, so ``make scan SCAN_SIMULATOR=icarus`` took 28 minutes. It ran
once on the same database, because it is the only one of the two that sees
X, and it passed with the same lengths and no unknown bit. Verilator
is two-state, so there a bit that does not shift through shows up as a
mismatch against the random pattern rather than as X. Flops start from
random values in the Verilator run, which keeps an unloaded bit from
matching by chance.

Observations
------------

No chain is broken. Two things in the chain ends are worth a look in the
stitch script:

- The scan pins sit at the centre of the south edge (x from 150 to 196 um),
  but the chain ends are spread over the core. The core chains start and
  end near the south edge across its whole width (chain 0 starts at y =
  111 um), chain 6 lies in the middle of the core, and chain 7 in the
  north-east corner. Placement repair put BUFx16f wire buffers on six of
  the ``scan_out`` nets and on ``scan_in[0]`` and ``scan_in[7]``. The
  distances below run from the pin to the centre of the first or last flop
  (Manhattan, placed database).

  .. list-table::
     :header-rows: 1

     * - chain
       - first flop (um)
       - last flop (um)
       - scan_in to first (um)
       - last to scan_out (um)
     * - 0
       - 21, 111
       - 74, 13
       - 240
       - 121
     * - 1
       - 144, 3
       - 173, 3
       - 10
       - 14
     * - 2
       - 174, 3
       - 214, 3
       - 23
       - 30
     * - 3
       - 227, 3
       - 275, 3
       - 74
       - 90
     * - 4
       - 276, 2
       - 304, 2
       - 121
       - 116
     * - 5
       - 306, 3
       - 318, 9
       - 149
       - 134
     * - 6
       - 100, 51
       - 106, 51
       - 112
       - 139
     * - 7
       - 300, 152
       - 319, 159
       - 289
       - 283

- Chain 3 ends at ``u_sched.stage1_worst_key[18]``, which also feeds the
  scheduler's compare. Placement repair hung that functional fanout behind
  the ``scan_out[3]`` port net (a BUFx2 from the port net), so a functional
  path now sees the port's load.

Chain 6 sets the shift length: at 3,398 flops it is 37% longer than the core
chains, as the specification expects for the noc_clk tree.

Not covered
-----------

The flush is zero-delay, so it checks connectivity and the shift function of
the netlist, not shift timing. Hold on the QN to SI paths belongs to the
shift-mode timing check. Capture is not simulated. The routed database does
not exist yet, so the run on ``build/flow/results/6_final.odb`` (the
default) is still to be made; clock-tree and hold buffers added after
placement are traced like any other buffer.

After the clock tree
--------------------

``make scan SCAN_ODB=build/flow_b/results/4_cts.odb`` on the database of
cts-b0dae37 (clock trees built, 7,192 hold buffers inserted): all eight
chains flush with the same lengths and inversions as on the placed database,
7,820 cycles, 4,422 to 7,622 bits compared a chain. SCAN PASS.
