Layout run of the mended RTL, stopped in detailed routing
=========================================================

A clean clone of ``4139f0c`` in an empty build folder ran ``make final
FLOW_CPUS=0-11`` from 18:31. This RTL carries the spill, read-back,
reset and release mends and the reset structure check (README, Targets and
results). The run was stopped in detailed routing so that the work could
land in time, and its later stages, the views and the sign-off command
were not run. The figures below come from the flow's logs and cover
nothing after global route. From 19:05 to about 19:55, bench builds and
rate runs used three of the twelve cores that the flow was pinned to, so
the stage times of the clock tree stage are longer than they would be alone.

.. image:: full-4139f0c.png
   :alt: Global-route database of full-4139f0c: cell density in grey, macros in blue, pins in red

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
     - result
   * - synthesis
     - 9.0
     - 142,822 cells, 29,782 um2 (141,916 cells in full-b896cac)
   * - floorplan, global and detailed placement
     - 24.9
     - no figure read from these stages
   * - clock tree stage
     - 77.7
     - 8 feed buffers for clock leaves behind a macro (4 in full-aff6711),
       8,474 hold buffers; setup -10.4 ps and hold +12.5 ps at the end of
       the stage (-42.8 and -50.5 ps before its repairs), on placement
       parasitics
   * - global route
     - 42.7
     - no overflow; slew repair at 30% under the limit found 395 violations,
       inserted 650 buffers in 350 nets and resized 97 cells; setup +0.25 ps
       after the timing repair and +40.0 ps after the Vt swap (1,997 cells
       to SL), hold +13.7 ps, all on the router's parasitics

The clock feeds' own summary line::

    clock feeds of core_clk: leaf buffer outputs 315.8 to 369.2 ps before, 314.8 to 369.2 ps after

The repair at global route started from -42.0 ps on 164 endpoints. Its
first and last worst endpoints lay in ``u_egress.head``,
``u_pool.bank_write_data``, ``u_alloc.readback_ready_block`` and
``u_queue_table.entry_tail``. The allocator's read-back refill now also
feeds the exact free-map flag, so that path is the first to read when the
run is repeated. In full-aff6711 the same stage ended at +40.3 ps after
its Vt swap.

Sign-off checks on the global-route database
--------------------------------------------

The sign-off command's structure and crossings checks were run on
``5_1_grt.odb`` through a copy of the configuration that names it in
place of the final database (in the clone, not committed)::

    PASS  structure    7 of 7 items passed, 84 s
    FAIL  crossings    9 of 12 items passed, 179 s
            fail reset/core_rst_n: core_rst_n to u_core_reset_sync.reset_sync_stage1: stage 1 of 2
            (u_core_reset_sync.reset_sync_stage1) must feed one flip-flop of its own clock and nothing
            else, and feeds u_core_reset_sync.reset_clocked_sync_stage1, u_core_reset_sync.reset_out_n

and the same for cfg_rst_n and noc_rst_n. The clocked reset took the
synchroniser's first stage. From ``c4bbf21`` on it takes the second, so
this run's RTL is not the one to sign off, and the next run starts from
that commit or a later one. The same crossings check on the synthesized
netlist of ``c4bbf21`` (``1_synth.odb``, which has no scan yet, so its
structure check fails on the scan ports alone) passed 14 of 14 items, and
the reset structure check passed there too.

Not run
-------

Detailed routing (started 21:10), the hold and slew ECO with its reroute,
the touch-up, GDS, the views, the own checks and the sign-off command.
The slew margin of ``7e29424`` has therefore still not been seen through a
routed block. A whole ``make signoff`` of this RTL is the next run.
