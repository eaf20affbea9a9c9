First placement at 850 MHz
==========================

The block was synthesised at QUEUES 32 and taken through floorplan, scan flop
replacement, power grid, global placement with scan stitching, timing repair
and detailed placement, with the clock at 1,176.5 ps from the start.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - core
     - 336.96 x 168.48 um, 2:1, long side north
   * - utilisation
     - 53.2% at the floorplan, 54.1% after placement
   * - macros
     - node cache under the node pins, pool banks under the ray output pins,
       spill table next to the AXI4 side, pins facing 19 um channels
   * - floorplan target check
     - every item passes (signoff/check_floorplan.tcl on the placed database)
   * - early sign-off
     - sdc, constrained, exceptions and taps pass (SIGNOFF PARTIAL)

.. image:: place-q32.png
   :width: 600

Timing
------

From the detailed placement report at the slow corner::

    tns max -1676386.50
    wns max -463.14
    Startpoint: u_egress.next[5]$_SDFF_PN0_
    Endpoint: u_alloc.link_table[692]$_DFF_P_
    ...                        1191.88 v _141736_/Y (AO21x2_ASAP7_75t_SL)

The worst path starts at egress's next-block register and runs through egress's
release decision and the allocator's free-map and link-table update, about 37
cells deep, into a link-table flop. The target is a slack no worse than -59 ps,
so this run misses it by about 400 ps. The path was read from the report; the
RTL has not yet been changed for it.

Next step
---------

Register egress's release and link updates before they reach the allocator,
so that a released block becomes free one cycle later, and read the next
worst paths after the next placement.
