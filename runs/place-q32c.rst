Placement after the first timing round
======================================

Synthesis to detailed placement at 850 MHz of the first-round RTL, a working
state on the way to ``90ffd1c``: the
registered egress outputs, the ingress tail copies and registered lookup, and
the registered counter events, read-data FIFO output and AXI input slices
(the paths of place-q32b). The bench on this RTL failed the workload goal
(830 in, 790 out); the egress fix in ``90ffd1c`` recovered it (862 in, 821 out) and is not in
this run.

.. list-table::
   :header-rows: 1

   * - figure
     - place-q32b
     - place-q32c
   * - area after synthesis, cells and macros (um2)
     - 28,892
     - 29,440
   * - core_clk WNS / TNS
     - -203 ps / -432 ns
     - -209 ps / -424 ns
   * - core_clk violating endpoints
     - 5,472
     - 3,729
   * - noc_clk WNS
     - -64 ps
     - 0
   * - core and noc crossings against the 1,000 ps bound
     - -30 ps, 20 endpoints
     - none violating

Timing summary of the detailed placement (slow corner for setup, fast for
hold, placement parasitics)::

    SUMMARY core_clk wns -209.0 ps tns -423768.5 ps violating 3729
    SUMMARY noc_clk wns 0.0 ps tns 0.0 ps violating 0
    SUMMARY cfg_clk wns 0.0 ps tns 0.0 ps violating 0
    crossing violations 0 worst 0
    HOLD fast violating 682 worst -17.023687
    VT L 41049 R 100046 SL 8375 of 149470 (SLVT 5.6%)

.. image:: place-q32c.png
   :width: 600

The egress, counter, crossing and AXI input paths are gone from the list. The
worst core paths now all start at ``u_alloc.ingress_ready_valid`` and run
through the allocation loop into ``u_alloc.slot_valid`` (-209 ps, 512
endpoints), ``u_alloc.link_table`` (-192 ps), ``u_pool.bank_write_data``
(-180 ps) and ``u_queue_table.entry_head`` (-180 ps). The worst is 32 cells,
13 of them placement buffers on long wires. The spill engine's updates of the
queue table follow (``u_spill.take_block`` to ``entry_resident`` -126 ps,
``u_spill.record_entry`` to ``entry_tail`` -103 ps). Violating endpoints by
unit: allocator 1,550, queue table 898, ingress 694, pool 529, spill 33,
egress 25.

The cells crowd the north half around the macro row and leave the south
corners nearly empty, so some of the allocation loop's wires are long.
