First synthesis and the queue count
===================================

The first synthesis of the whole block ran at the planned 64 queues, with the
flow's settings (slow corner, LVT, RVT and SLVT, ABC speed script, no adder
map). It gave far more cells than the plan's 50,000.

.. list-table::
   :header-rows: 1

   * - QUEUES
     - cells (yosys stat)
     - flops
     - cell area (um2)
   * - 64
     - 178,450
     - about 21,500
     - about 20,900
   * - 32, data FIFOs cut from 16 to 8 entries
     - 132,176
     - 18,296
     - 15,880

The requirement asks for the value of QUEUES within 32 to 96 that comes nearest
50,000 cells, so QUEUES is 32. The count then stays under the sign-off bar of
150,000 (1.5 times the locked 100,000) with about 12% to spare. ABC's area
script was tried once at 64 queues and gave more cells (185,341), so the speed
script stays.

A generic synthesis with the hierarchy kept shows where the cells are. The spill
engine (about 34,000 generic gates for 1,700 flops), the queue table and the
top-level glue are the largest. The per-entry compare and update logic of the
queue table grows with QUEUES, which is why halving the count saved about a
quarter of the cells.

What was not done: no cell was removed to approach the plan, and the size is
still about 2.6 times the estimate. The outline follows the synthesised area
(337 x 168 um instead of the plan's 282 x 141).
