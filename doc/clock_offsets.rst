Clock offsets
=============

Every intentional clock offset of the block, in ps ahead of the mean
core_clk register arrival at the same corner. The offsets are cell delay:
each SRAM clock pin hangs on an earlier net of the register tree through a
chain of buffers at most 40 um apart, so an offset scales with the tree's
own delay and is about 0.65 of its slow value at the fast corner. No
register is offset, and every offset stays within the specification's bound
of 120 ps.

The flow builds each chain for 80 ps at the slow corner on placement
estimates (flow/clock_offsets.tcl holds the same rows as the table), and
routing takes some of it back. The routed tree of full-1e5ad52 built 61.7
to 71.3 ps (39.0 to 46.7 ps at the fast corner), that of full-e26a2ca
60.0 to 72.9 ps, and that of full-b896cac 58.7 to 80.1 ps (37.4 to 49.4
ps), per instance below. The own clock check holds each measured offset to
its row within 20 ps at both corners. full-b896cac misses that by 1.3 ps
at u_pool_bank1 (58.7 ps at the slow corner, 37.4 ps at the fast one),
whose offset is measured from a register mean that three late clock
leaves pull up (runs/full-b896cac.rst); this stands open in
signoff/pending.

.. list-table::
   :header-rows: 1

   * - instances
     - offset (ps)
     - fast offset (ps)
     - path it pays for
   * - u_pool_bank*.u_macro
     - 80
     - 50
     - pool bank inputs (256 data, 8 address and the enables) need 50 ps of
       hold at every corner; the read into the egress FIFO and the W FIFO
       gets the time back
   * - u_node_*.u_macro
     - 80
     - 50
     - node cache inputs need 50 ps of hold at every corner; the read into
       the node response register gets the time back

With the smallest offset built, 37.4 ps at FF in full-b896cac, the hold
of an SRAM input needs 50 + 10 - 37.4 = 22.6 ps from the launching flop, whose clock to output
is about 37 ps at FF, so these inputs meet hold without buffer chains. At
SS the read path gains 59 to 80 ps against the 218 ps read (240 ps with
the 10% derate of the typical-only view), and the path into the SRAM loses
as much, which leaves about 1,010 ps of the 1,176 ps period for flop, logic
and wire. Hold and setup of every SRAM pin are judged by the sign-off command
in both modes; the figures here rest on the typical-only SRAM views and are
estimates.

The spill table (u_spill_table.u_macro) hangs on the register tree with no
offset. Its read path has more than 190 ps of slack after placement and
its inputs meet hold with a few buffers, so nothing pays for an offset
there.

Offsets built in full-b896cac
-----------------------------

The own clock check's lines on that run's final database with the flow's
extraction: each SRAM's offset at both corners, and the buffers of its own
chain below the register tree buffer that it hangs on (named here
without their suffix ``_u_core_clock_mux_root_net``).

.. list-table::
   :header-rows: 1

   * - instance
     - slow (ps)
     - fast (ps)
     - own buffers, below
   * - u_node_a_hi.u_macro
     - 65.1
     - 41.8
     - 4, clkbuf_1_1_0
   * - u_node_a_lo.u_macro
     - 65.3
     - 45.5
     - 3, clkbuf_1_0_1
   * - u_node_b_hi.u_macro
     - 66.6
     - 44.2
     - 4, clkbuf_1_1_0
   * - u_node_b_lo.u_macro
     - 80.1
     - 49.4
     - 3, clkbuf_1_0_0
   * - u_pool_bank0.u_macro
     - 70.3
     - 46.2
     - 4, clkbuf_1_0_0
   * - u_pool_bank1.u_macro
     - 58.7 (1.3 ps outside the tolerance)
     - 37.4
     - 4, clkbuf_1_0_0
   * - u_spill_table.u_macro
     - no offset
     - no offset
     - 3, clkbuf_3_5_0
