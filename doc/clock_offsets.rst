Clock offsets
=============

Every intentional clock offset of the block, in ps ahead of the mean
core_clk register arrival at the same corner. The flow sets them at the slow
corner after the tree is built (flow/clock_offsets.tcl holds the same rows),
through a chain of buffers at most 40 um apart from an earlier tree net, so
the offset is cell delay and scales with the tree's own: about 0.65 of it
at the fast corner. The own clock check holds each measured offset to its
row at each corner within 20 ps and to the specification's bound of
120 ps.

.. list-table::
   :header-rows: 1

   * - instances
     - offset (ps)
     - fast offset (ps)
     - path it pays for
   * - u_pool_bank*.u_macro
     - 80
     - 50
     - pool bank inputs need 50 ps of hold at every corner, met without
       buffer chains on 256 data and 8 address pins; the 218 ps read into
       the egress FIFO gets the time back
   * - u_node_*.u_macro
     - 80
     - 50
     - node cache SRAM inputs need 50 ps of hold at every corner; the read
       into the node response register gets the time back

The spill table (u_spill_table.u_macro) hangs on the register tree with no
offset. Its read path has more than 190 ps of slack after placement and
its inputs meet hold with a few buffers, so nothing pays for an offset
there. No register is offset.
