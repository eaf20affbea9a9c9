Clean checkout to GDS with the new grid, the RTL change, kept registers and port buffers at their pins
=====================================================================================================

A clean clone of ``e26a2ca`` in an empty build folder: the RTL change of
``443c9f6`` (request FIFOs without aligned address bits, scheduler stage
registers without index bits that their position fixes), every register
kept from merging in synthesis (``e26a2ca``), port buffers moved to their
pins after global placement (``0c83f76``) and one M8/M9 mesh over the
SRAMs (``eb1877f``). ``make grt FLOW_CORES=8 FLOW_CPUS=0-7`` built it
through global route; the clone was then pulled to ``a04215d`` (run records,
README and an emptied signoff/pending only) and ``make signoff
FLOW_CORES=12 FLOW_CPUS=0-11 SIGNOFF_JOBS=12`` ran detailed route, filler
cells, the Vt ECO, the final report and GDS, the whole sign-off command in
both modes at both corners and the own checks beside it. No stamp was set by
hand. Its figures are in runs/signoff.csv.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
     - peak memory (GB)
     - result
   * - synthesis
     - 4.5
     - 1.0
     - 19,950 flops (19,325 in full-a56331d: registers kept from merging)
   * - outline and floorplan
     - 1.2
     - 1.5
     - core 345.60 x 172.80 um at 52.5% (341.28 x 170.64 before); no
       PDN warning
   * - global placement, port buffers, scan stitching, scan ports
     - 7.9
     - 2.8
     - 1,823 port buffers moved to their pins, 513 of them from over
       30 um; 8 chains
   * - resize and detailed placement
     - 2.5
     - 1.8
     - 242 buffers in 87 nets (232 in 81 before); largest move 19.1 um
   * - clock tree, leaf split and functional repair
     - 17.0
     - 3.2
     - 37 leaf buffers in two passes, widest leaf 72.3 -> 29.9 um;
       setup +0.7 ps, hold +12.1 ps with 7,954 hold buffers
   * - hold in scan shift mode
     - (in the tree stage)
     -
     - -60.4 to +14.9 ps with 176 buffers
   * - global route and its repair
     - 22.8
     - 4.9
     - no overflow (26.6% usage); 224 slew violations, 385 buffers in
       206 nets; 2,267 cells to SL; setup +40.8 ps, hold +8.9 ps in that
       session's estimate
   * - detailed route (12 threads)
     - 69.3
     - 49.0 (swap in use)
     - violations after each iteration: 60,461, 9,487, 7,515, 274, 9, 0;
       1,214,790 um of signal wire, 1,753,813 vias
   * - filler cells
     - 0.3
     - 1.5
     -
   * - Vt ECO
     - about 5
     -
     - extracted, functional mode: setup +3.7 ps, hold -11.2 ps; no cell
       to swap for either; 79 slew and capacitance violations
   * - final report and GDS
     - 5.9
     - 5.5
     -
   * - sign-off command (``-j 12``) and own checks beside it
     - 35 (10:20 to 10:55; the routing check alone 35.2)
     -
     - see below

The sign-off command
--------------------

``signoff run signoff/rss.toml --out build/signoff/rss -j 12 --record``,
started by ``make signoff``. Its lines, shortened::

    N/A   frozen, rebuilt, antenna (the kit has no antenna rules), levels, faults
    PASS  lock, size, structure, placement, design, bench 16/16, equiv, coverage,
          mutants, grid, lvs 7/7, gatesim 20/20, macros, parasitics, corners,
          power (100.3 mW), drc 3/3, exceptions, constrained, sdc, goals
    PASS  ir 2/2          drop/VDD 1.43% (10.0 mV at output1572), drop/VSS 1.61%
                          (11.2 mV at the spill table SRAM), at most 3%
    PASS  rtl 7/7         the final netlist against the RTL
    PASS  clocks 16/16    clock-pin slew at most 59.8 ps at TT; core_clk port skew
                          56.6 ps at SS (limit 58.8)
    PASS  routing 6/6     no marker, no open, short or outside wire
    FAIL  crossings 10/12 unlisted/func: 2 crossings (the fetch FIFO's Gray top
                          bits); synchroniser entry: 12 names match no crossing
    FAIL  slack 38/42     setup met in every mode and corner (+3.7 ps at SS,
                          u_ingress.readback_consume_valid to
                          u_pool.bank_write_data[445]); hold/func/SS -3.2 ps,
                          TT -11.0, FF -17.5, hold/shift/FF -10.4, each on one
                          endpoint: scan_in[6] to
                          u_axi_master.u_read_data_fifo.storage[5][105]/SI
    FAIL  electrical 7/13 slew/*/SS 52 pins, TT 59, FF 79 in each mode, worst
                          place30307/A 351.4 ps (SS), 365.5 ps (FF)
    N/A   record (19 figures written to runs/signoff.csv)
    SIGNOFF FAIL rss (not signed off): 25 passed; failed: crossings, slack,
          electrical

The misses were listed in signoff/pending after the run (the crossings
entry was mended instead). Utilisation 54.4%, 149,110 placed cells,
19,790 um2 of standard cells, 19,956 registers, die 61,978 um2.

New passes against full-a56331d: ir (the grid of ``eb1877f``), rtl on the
final netlist (7 of 7 items: the RTL change with the kept registers), and
the one slew pin at an input port buffer is gone. New misses:

- crossings: with the registers kept, each FIFO's Gray pointer top bit is
  its own register again, while the configuration's crossing entry named
  the binary pointer bits that synthesis had merged it into. ``988b8e2``
  names the Gray buses instead; the crossings check alone on this run's
  final netlist then passed (12 of 12 items).
- hold on one endpoint, scan_in[6] to the chain head
  u_axi_master.u_read_data_fifo.storage[5][105]/SI: -3.2 ps (SS), -11.0
  (TT), -17.5 (FF) in functional mode, -10.4 (FF) in shift mode. The port's
  input delay follows the tree to a port register whose clock arrives at
  180.4 ps (FF), 42.4 ps before the chain head's; the path holds one hold
  buffer and the scan_in buffer, both RVT already, so the Vt ECO had
  nothing to slow.
- signal slew on 52 (SS), 59 (TT) and 79 (FF) pins in each mode, worst
  351 ps (SS) and 366 ps (FF) at place30307/A against 320: the loads of
  two high-fanout nets, net30308 (97 loads, driven by place30309,
  BUFx10, 12 x 25 um) and net22429 (99 loads, place22430), which the
  repair after global route left within its 20% margin by the estimate.
  Neither Liberty nor the SDC limits fanout.
- own_clocks: core_clk insertion 363.0 ps at the slow corner (limit 350;
  335.6 ps in full-a56331d, now with 16,185 core_clk registers against
  15,582 and a core 1.3% wider), and the u_node_a_hi SRAM's offset 60.0 ps
  against 80 ps in the table (20.0 ps off, limit 20). Skew 78.7 ps
  (core_clk, slow) and 64.1 ps (noc_clk) pass.

Own checks
----------

Run beside the command::

    OWN check_floorplan PASS, fourstate PASS, fourstate_selftest PASS,
        scan PASS, scan_selftest PASS, own_selftest PASS
    OWN own_clocks FAIL  clock_tree: core_clk skew 78.7 ps slow, 71.4 fast,
                         insertion 363.0 ps slow (350): missed; noc_clk skew
                         64.1 and 52.9 ps, insertion 310.8 ps;
                         clock_offsets: 6 offsets, largest 72.9 ps, worst
                         20.0 ps off the table (20): missed; cfg_balance
                         -8.4 and -9.8 ps; hold buffers 3.17% (8,611);
                         SLVT 9.9% of 149,110 cells

Layout
------

.. image:: full-e26a2ca.png

Cell density in grey, macros in blue, pins in red (flow/picture.py on
6_final.def).
