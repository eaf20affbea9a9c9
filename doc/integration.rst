Integration notes
=================

``rss`` is placed once in each traversal cluster, abutting the cluster
crossbar along its long north edge. It is a flat block with one supply
(``VDD``, ``VSS``), seven SRAM macros inside, and every port registered. It
is built with 32 queue entries, and it is about twice the 50,000 cells that
were planned for it (specification, section Size), so its outline is larger
than the first floorplan. The
ports and registers are specified in :doc:`interface`, and the floorplan and
clocking in :doc:`spec`.

Clocks
------

``core_clk`` (850 MHz) and ``cfg_clk`` (425 MHz) must come from the same
cluster PLL with their rising edges aligned at the block's pins. Paths
between them inside the block are timed at one core period, so chip-level
timing must treat the two as synchronous and include the clock latency
from the PLL to each pin; they must not be declared asynchronous to each
other. ``noc_clk`` (1.0 GHz) comes from the fabric PLL and is asynchronous
to both. ``scan_clk`` (100 MHz) is used in shift mode only.

Every clock must run while any reset is asserted and until the block is
ready again (the interface, section Resets), because resets are released
synchronously and the core and noc halves finish a handshake after release.

Resets
------

``core_rst_n``, ``cfg_rst_n`` and ``noc_rst_n`` are active low and may be
asserted at any time and in any order, alone or together, without glitches.
The minimum length of each, what each does alone, and when the ports are
ready again are given in the interface, section Resets.

``noc_rst_n`` must also reset this block's port of the memory fabric, and
any fabric state that holds transactions of this port. No R beat or B
response of a transaction issued before a noc reset may reach the block
after it, and the fabric must not wait for W beats of a burst open at that
reset. Otherwise a retried node fetch could take old beats as its own and
answer node reads with wrong data and hit set. Where the fabric cannot
reset one port, the integrator must not reset the block's noc domain alone.

In the same way, the AXI4-Lite master must be reset with ``cfg_rst_n``, or
at least must not wait for a response to a transaction in progress at a cfg
reset.

A core reset alone needs the fabric to keep working. The block's noc side
completes every transfer that the fabric has started and drops its data,
and the core comes back only when the fabric has answered all of them. The
core reset release therefore has no fixed bound. It lasts as long as the
fabric's slowest response, a few hundred cycles with a node fetch in
flight, and longer if the fabric holds back. A noc reset alone is over
within 32 core cycles of its release.

Address map
-----------

Two regions of ordinary read-write memory are set aside for each block
before it is enabled.

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 54

   * - region
     - base register
     - size
     - contents
   * - spill
     - SPILL_BASE (64 KB aligned)
     - 16 MB
     - 256 rings of 2048 rays, written and read only by this block
   * - nodes
     - NODE_BASE (4 KB aligned)
     - 1 MB
     - 256 treelets of 64 nodes of 64 bytes, written by software and only
       read by the block

The fabric must answer with OKAY in normal operation, and a read issued
after the B response of a write to the same address must return the written
data. The block issues ``cache`` 4'b0011 and ``prot`` 3'b000 on every
transfer and uses IDs 0 to 3. Node data must not change while a treelet may
be fetched, since a buffer keeps its copy until it is released.

Enable sequence
---------------

1. Assert all three resets for at least their minimum length with every
   clock running, then release them.
2. Read STATUS until CORE_RESET and NOC_RESET are both 0.
3. Write SPILL_BASE_LO, SPILL_BASE_HI, NODE_BASE_LO and NODE_BASE_HI, and,
   if the defaults do not suit the traffic, STREAM_MIN, AGE_LIMIT, RELEASE,
   SPILL_LOW and SPILL_MAX.
4. Write CTRL with ENABLE and SPILL_ENABLE at 1 (0x3).
5. Read STATUS until RUNNING is 1. Rays are accepted from then on.

The core takes its copy of the configuration when it is enabled. To change
the configuration, write CTRL.ENABLE to 0, write the registers and enable
again. SPILL_BASE must not change while any ray is in memory. A new
NODE_BASE applies to fetches after the enable, while a node buffer loaded
before it keeps its nodes until it is released. To switch every treelet to
new nodes at once, reset the core before enabling it again. After a cfg
reset alone the core keeps running on its copy; software should write the
registers back with the values in use, so that they read correctly. After a
core reset alone the core comes back enabled if CTRL.ENABLE is still 1, with
an empty pool, and every ray that was in the block or in memory is lost.

An error response from the fabric sets a bit in ERROR. After a spill write
error the block stops spilling until ERROR.SPILL_WRITE is cleared, and
``ray_in_ready`` can stay low meanwhile if the pool is full.

Scan
----

``scan_mode`` and ``scan_enable`` must be tied or driven to 0 in functional
use. In shift mode both are 1 and ``scan_clk`` drives every flop through
the clock muxes. The eight chains run from ``scan_in[c]`` to
``scan_out[c]``: chains 0 to 5 on the core_clk tree, chain 6 on noc_clk and
chain 7 on cfg_clk. The chains are stitched in layout, and the flow reports
each chain's length, order and inversion for the test program. Only
functional and shift modes are timed; capture at ``scan_clk`` is not a
signed-off mode.

Pins and placement
------------------

Every interface lies on the north edge, in the crossbar's order from west
to east: ray input, node port, ray output, AXI4 master and AXI4-Lite slave.
Pin layer, pitch and group positions are given in the specification,
section Floorplan. Clocks, resets and scan are on the south
edge at its centre. The hand-off includes the pin order in that sequence.

The block uses M1 to M7 for signals and M8 and M9 for its power mesh, so the
cluster routes no signals over it. The cluster's M8 and M9 supply meets the
block's mesh at the feed points that stand for the bumps. The block takes
the whole static IR budget below those points (specification, section Power
grid). If the cluster grid adds drop of its own above them, the budget must
be shared out between the two levels.

Constraints for the integrator
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - ports
     - clock
     - budget outside the block
   * - ``ray_in_*``, ``node_*``, ``ray_out_*``
     - core_clk
     - 470 ps input delay and 470 ps output delay
   * - ``m_axi_*``
     - noc_clk
     - 400 ps input and output delay
   * - ``s_axil_*``
     - cfg_clk
     - 1,290 ps input and output delay
   * - ``scan_mode``, ``scan_enable``
     - none
     - Static in each mode, 0 in functional mode
   * - resets
     - none
     - Asynchronous assertion, held for the minimum length

The block's timing assumes that each input is driven by a ``BUFx2`` and each
output sees 10 fF. Every output comes straight from a flop, and every input
goes into a flop with at most a few gates before it.

The kit provides only typical views of its SRAM macros. The block's timing
uses them with a 10% derate, and every timing and power figure that rests
on them, including the block's Liberty abstract where a path involves a
macro, is an estimate and should be checked again with real memory views.
