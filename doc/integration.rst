Integration notes
=================

``rss`` is placed once in each traversal cluster, with its long north edge
abutting the cluster crossbar. It is a flat block of 349.92 x 177.12 um with
one supply (``VDD``, ``VSS``) and seven SRAM macros inside, built with 32
queue entries. Every port is registered inside the block. The ports and
registers are specified in :doc:`interface`, and the floorplan and clocking
in :doc:`spec`.

The block is not signed off yet. The README lists the misses of the latest
sign-off run.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 20 48

   * - clock
     - frequency
     - source
     - relation
   * - ``core_clk``
     - 850 MHz
     - cluster PLL
     - Synchronous to ``cfg_clk``
   * - ``cfg_clk``
     - 425 MHz
     - cluster PLL
     - 2:1 from the same PLL, rising edges aligned with every second
       ``core_clk`` edge at the pins
   * - ``noc_clk``
     - 1.0 GHz
     - fabric PLL
     - Asynchronous to ``core_clk`` and ``cfg_clk``
   * - ``scan_clk``
     - 100 MHz
     - tester
     - Shift mode only

``core_clk`` and ``cfg_clk`` must reach their pins with aligned rising
edges. Paths between them inside the block are timed at one core period,
so chip-level timing must treat the two as synchronous and include the
latency from the PLL to each pin. They must never be declared asynchronous
to each other. The block's constraints define both clocks at their pins
with the same edge time, and the clock uncertainty of the paths between
them (70 ps for setup, 10 ps for hold) is all the margin that these paths
have for skew between the two pins and for jitter. These paths are inside
the block, so they do not appear in the timing models.

Inside the block the ``cfg_clk`` tree drives about 200 registers and
is much shorter than the ``core_clk`` tree. The flow therefore adds a chain
of delay buffers after the ``cfg_clk`` clock mux, which holds the mean
arrival at the ``cfg_clk`` registers within 30 ps of the mean arrival at
the ``core_clk`` registers. The clock check measures this at both corners.
The integrator only has to deliver aligned edges at the two pins.

``noc_clk`` meets the other clocks only in the dual-clock FIFOs and the
synchronisers of the reset handshake, whose paths are bounded inside the
block, so there is no timed path between ``noc_clk`` and the other clocks
at the boundary.

Every clock must run while any reset is asserted and until the block is
ready again (see Resets), because resets are released synchronously and the
core and noc halves finish a handshake after release.

Resets
------

The three resets are active low, asserted asynchronously and released
through a synchroniser in their own domain. Each must be held low for at
least 16 ``cfg_clk`` cycles (37.7 ns) with every clock running. The table
gives that time in cycles of the reset's own clock.

.. list-table::
   :header-rows: 1
   :widths: 14 12 24 50

   * - reset
     - domain
     - minimum low time
     - ready again after release
   * - ``core_rst_n``
     - core_clk
     - 37.7 ns (32 ``core_clk`` cycles)
     - No fixed bound. About ten core cycles with nothing outstanding on
       ``m_axi``, a few hundred with a node fetch in flight, and longer if
       the fabric holds back. STATUS.CORE_RESET stays 1 until then.
   * - ``cfg_rst_n``
     - cfg_clk
     - 37.7 ns (16 ``cfg_clk`` cycles)
     - The AXI4-Lite ready signals are 1 within six ``cfg_clk`` edges.
   * - ``noc_rst_n``
     - noc_clk
     - 37.7 ns (37 ``noc_clk`` cycles)
     - The crossing is up within 32 core cycles, and the block then
       retries what the reset cut off.

A shorter reset has no defined outcome. The resets may be asserted at any
time and in any order, alone or together, but without glitches. What each
reset does alone is given in the interface, section Resets. The cluster
must also keep these rules:

- ``noc_rst_n`` must also reset this block's port of the memory fabric and
  any fabric state that holds transactions of this port. No R beat or B
  response of a transaction issued before a noc reset may reach the block
  after it, and the fabric must not wait for W beats of a burst open at
  that reset. Otherwise a retried node fetch could take old beats as its
  own and answer node reads with wrong data and hit set. Where the fabric
  cannot reset one port, the block's noc domain must not be reset alone.
- The AXI4-Lite master must be reset with ``cfg_rst_n``, or at least must
  not wait for a response to a transaction in progress at a cfg reset.
- A core reset alone needs the fabric to keep working. The noc side
  completes every transfer that the fabric has started and drops its data,
  and the core comes back only when the fabric has answered all of them.

Memory and enable
-----------------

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

To start the block, software does the following:

1. Assert all three resets for at least their minimum length with every
   clock running, then release them.
2. Read STATUS until CORE_RESET and NOC_RESET are both 0.
3. Write SPILL_BASE_LO, SPILL_BASE_HI, NODE_BASE_LO and NODE_BASE_HI, and,
   if the defaults do not suit the traffic, STREAM_MIN, AGE_LIMIT, RELEASE,
   SPILL_LOW and SPILL_MAX.
4. Write CTRL with ENABLE and SPILL_ENABLE at 1 (0x3).
5. Read STATUS until RUNNING is 1. Rays are accepted from then on.

The core runs on a copy of the configuration taken when it is enabled, so
a change needs a disable, the register writes and a new enable. The
interface, section Register map, gives the rules for SPILL_BASE and
NODE_BASE changes and for the registers after a cfg reset alone.

Pins and floorplan
------------------

Every interface lies on the north edge, in the crossbar's order from west
to east: ray input, node port, ray output, AXI4 master and AXI4-Lite slave,
1,879 signals in all. Clocks, resets and scan (25 signals) lie at the
centre of the south edge. Signal pins are on M5 and M7.

The pin order file ``views/rss_pins.txt`` is written from the final database
by ``make views``. It has one line per pin in crossbar order, the north
edge from west to east first and then the south edge from west to east.
Lines starting with ``#`` are comments.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - column
     - content
   * - pin
     - Port name, one bit per line (``ray_in_data[0]``)
   * - side
     - ``north`` or ``south``
   * - layer
     - Metal layer of the pin shape
   * - position
     - Pin centre in um from the west edge of the block
   * - group
     - Interface: ``ray_in``, ``node``, ``ray_out``, ``m_axi``, ``s_axil``,
       ``clock``, ``reset`` or ``scan``

Signals route on M2 to M7 inside the block, and its power mesh uses M8 and
M9. The cluster routes nothing over the block. The abstract blocks M1 to M7
over the whole outline and gives the M8 and M9 straps as supply pins, but
it does not block the gaps between those straps, so the cluster must keep
its own M8 and M9 wires off the outline except where they join the block's
supply straps.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - content
   * - ``views/rss.lef``
     - LEF abstract: outline, signal pins, ``VDD`` and ``VSS`` as their M8
       and M9 straps, and obstructions on M1 to M7 over the whole outline
   * - ``views/rss_func_ss.lib``, ``rss_func_tt.lib``, ``rss_func_ff.lib``
     - Timing models of functional mode at SS (0.63 V, 100 C), TT and FF
   * - ``views/rss_shift_ss.lib``, ``rss_shift_tt.lib``, ``rss_shift_ff.lib``
     - Timing models of scan shift mode at the same corners
   * - ``views/rss_pins.txt``
     - Pin order, described above
   * - ``build/views/rss_func_{ss,tt,ff}.sdc``, ``rss_shift_{ss,tt,ff}.sdc``
     - Stand-alone constraints of each mode at each corner, for timing the
       block's netlist with its parasitics
   * - ``build/views/rss.gds``, ``rss.v``, ``rss_supply.v``,
       ``rss_slow.spef``, ``rss_fast.spef``
     - Layout, netlist without and with supply connections, and extracted
       parasitics

The cluster's placement and routing need the LEF abstract and the pin order.
Chip-level timing reads the model of each corner in the mode being timed.
To time the block itself in the cluster's tool, read the netlist, the
parasitics and the constraint file of one corner. The files under
``build/views`` are rebuilt by ``make views`` and are not kept in the
repository. Each constraint file stands alone. It holds the
clocks, exceptions, case analysis, derates, port drivers and loads, and
every port delay as a number. A port delay is the block's budget counted
from the clock arrival at a port register at that corner, so each file
holds at its own corner only.

The views have these limits:

- The SRAM macros have typical views only. The block's timing applies a
  10% derate to them at every corner, and every figure that includes an
  SRAM path, in the models as elsewhere, is an estimate that should be
  checked again with real memory views.
- The models are written from the routed, extracted block with propagated
  clocks, so their arcs include the clock tree's insertion delay. They are
  written from constraints without ``set_driving_cell``, so the chip-level
  tool adds the real driver of each input. The on-chip variation derates of
  the constraints are not in the arcs.
- Paths between ``core_clk`` and ``cfg_clk`` inside the block are not in
  the models (see Clocks).

Port budgets
~~~~~~~~~~~~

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

Each budget counts from the mean clock arrival at the block's registers, so
the crossbar's registers should see about the same clock arrival as the
block's. The block's timing assumes that each input is driven by a
``BUFx2`` and each output sees 10 fF. Every output comes straight from a
flop, and every input goes into a flop with at most a few gates before it.

Scan
----

``scan_mode`` and ``scan_enable`` are static. They must be tied or driven
to 0 in functional use and are both 1 in shift mode, where ``scan_clk``
drives every flop through the clock mux at each clock root and the SRAMs
are not enabled. Each ``scan_out`` bit is gated with ``scan_mode``, so it is
0 in functional mode. In shift mode every scan and interface port is timed
on ``scan_clk`` with 2 ns outside the block.

There are eight chains, each from ``scan_in[c]`` to ``scan_out[c]`` and each
on one clock tree. They are stitched after placement, so their lengths move
a little with each layout. Since the scan flops give only an inverted
output, each chain inverts according to its flops, and the flow reports
every chain's order and inversion for the test program.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - chain
     - clock tree
     - flops (full-986150a)
   * - 0 to 5
     - core_clk
     - 2,693 to 2,694 each
   * - 6
     - noc_clk
     - 3,525
   * - 7
     - cfg_clk
     - 198

Chain 6 sets the shift length, 3,525 cycles or 35.3 us at 100 MHz. The
lengths are the stitching stage's own lines (``scan chain c: n flops``) in
the placement log of full-986150a, 19,883 flops in all. The ECO stages
after it add delay buffers and change cell flavours, and are not meant to
change a chain; the scan check on that run's final database has not run,
since the run stopped in its hold ECO.

Power and IR drop
-----------------

The static IR analysis holds each supply ideal at the block's M9 straps,
which stand for the cluster's feed. The limit is 3% of the supply per rail,
and it applies to the sum of the drops of both levels. The block's own drop
(in the table below) therefore leaves the rest of the 3% for the cluster
grid between its bumps and the block's M9 straps. If the cluster grid needs
more than that, the block's share must be cut and its grid checked again.

Measured figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 44 32 24

   * - figure
     - value
     - run
   * - power at the sustained workload (bench activity, TT)
     - 100.3 mW
     - full-aff6711
   * - static IR drop, ``VDD`` and ``VSS``
     - 1.60% and 1.43%
     - full-aff6711
   * - IR drop left for the cluster grid, ``VDD`` and ``VSS``
     - 1.40% and 1.57%
     - full-aff6711
   * - ``cfg_clk`` mean arrival minus ``core_clk``, slow and fast corner
     - -8.7 ps and -10.6 ps
     - full-aff6711
   * - insertion delay at the slow corner, ``core_clk`` and ``noc_clk``
     - 342.0 ps and 321.3 ps
     - full-aff6711
   * - skew, ``core_clk`` and ``noc_clk``, slow and fast corner
     - 64.5 ps and 56.7 ps; 68.2 and 58.7 ps
     - full-aff6711

These are the figures of the latest full run, which the sign-off command
did not pass on one net's slew at FF; the last run that it passed,
full-1e5ad52, gave the same power, 1.61% and 1.43% of drop, 352.8 ps of
core_clk insertion and 74.7 ps of skew. A top that balances to this block
should take its clock latency from the released views, not from these
figures.

The power and IR figures are estimates. The SRAM power is the stated figure
for each macro, and the activity comes from a simulation without cell
delays, so glitch power is left out.

What was not run
----------------

- Capture at ``scan_clk`` is not a signed-off mode and was not simulated.
  Only functional and shift modes are timed, and the scan simulation
  checks shifting only.
- No chip-level timing was run, flat or with the models, so the pin skew
  between ``core_clk`` and ``cfg_clk`` and the port budgets are checked
  only against the block's own assumptions.
- No crosstalk analysis (delay or noise) was run.
- No electromigration check was run, on signal or supply wires.
- No dynamic IR-drop analysis was run, only the static one.
- The antenna check had nothing to judge, since the kit has no antenna
  rules.
- No timing or power uses real SRAM views (see Hand-off views).
