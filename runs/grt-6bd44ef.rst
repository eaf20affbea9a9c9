Clock tree and global route of the nearest-first feed rule
==========================================================

A clone of ``6bd44ef`` (flow of ``e9f9c7f``, RTL of ``c4bbf21``) in the
build folder of full-2f1d47f ran ``make grt FLOW_CPUS=8-14`` from 14:35.
Make kept full-2f1d47f's synthesis, floorplan and placement, whose inputs
had not changed, and ran the clock tree stage and global route. The run
judges the clock tree stage's feed rule for leaves behind a macro; its RTL
is older than that of ``9d851f0``, so it goes no further. Other work ran on
the machine's other cores throughout.

.. image:: grt-6bd44ef.png
   :alt: Global-route database: cell density in grey, macros in blue, pins in red

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
     - result
   * - clock tree stage
     - 97
     - 22 feed buffers; core_clk leaf buffer outputs 315.6 to 397.2 ps,
       noc_clk 281.8 to 347.5 ps, cfg_clk 224.5 to 295.5 ps (the stage's
       own estimate); 7,623 hold endpoints before repair, 9,189 hold
       buffers; setup -24.1 ps and hold +12.5 ps at the end (placement
       parasitics)
   * - global route
     - 49
     - no overflow; slew repair found 460 violations and inserted 785
       buffers; the timing repair inserted 18 setup and 519 hold buffers
       and stopped at hold -6.8 ps (RSZ-0064); after the Vt swap (799
       cells to SL) setup +41.3 ps and hold -6.6 ps, on the router's
       parasitics

Against the first try of full-2f1d47f (setup +40.3 ps, hold -50.9 ps at
global route), hold improved by 44 ps. Clock latency at SS on the router's
parasitics (``report_clock_latency -scene slow``, SRAM clock pins
included): core_clk 201.6 to 412.3 ps (452.5 ps at most in full-2f1d47f),
noc_clk 228.2 to 355.9 ps (253.3 to 434.1), cfg_clk 277.5 to 387.7 ps
(277.4 to 382.9). The earliest core_clk pins are the SRAMs', which the
clock offsets put early on purpose.

The worst hold path is a scan shift path inside ingress, at FF:

.. code-block:: text

   Startpoint: u_ingress.window_data[375]$_DFF_P_
   Endpoint: u_ingress.window_data[895]$_DFF_P_
     8   17.3   18.5   51.7  207.6 ^ clkbuf_feed_4_clkbuf_6_20__f_u_core_clock_mux_root_net/Y
    30   19.9   16.2   19.2  226.9 ^ clkbuf_leaf_54_u_core_clock_mux_root_net/Y
     9   49.5   12.2   16.9  169.3 ^ clkbuf_6_17__f_u_core_clock_mux_root_net/Y
    30   23.4   26.5  106.6  275.9 ^ clkbuf_leaf_55_u_core_clock_mux_root_net/Y
                              -6.6   slack (VIOLATED)

``clkbuf_leaf_55`` belongs to the one core_clk group of eight leaves that
stayed on a parent across a macro (``clkbuf_6_17__f``): its best feed
would have taken the leaf outputs to 398.4 ps, past the 5 ps bound on the
latest leaf output (397.2 ps), so the stage kept it. The router took its
parent's wire round the macro, 106.6 ps to the leaf's output against 19.2
ps for the neighbouring leaf on a feed buffer. The miss is within reach of
the routed hold ECO; the rule that keeps such a group is the remaining
weakness of the tree stage.
