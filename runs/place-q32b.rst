Placement after the egress request was registered
=================================================

Second run from synthesis to detailed placement at 850 MHz, on the RTL of
``3ab8eb1`` with an intermediate version of the egress change that became
``b0dae37`` (egress read request from flops). A later run of ``make place``
on a clean checkout of ``d2b6e41`` (RTL of ``b0dae37``) wrote a database
byte for byte equal to this one's, so this run's RTL was in fact that of
``b0dae37``. The flow now also builds a
placed buffer tree for ``scan_enable`` after the chains are stitched; before
that, the port drove all 18,424 scan-enable pins, because design repair leaves
a net under case analysis alone.

.. list-table::
   :header-rows: 1

   * - figure
     - place-q32
     - place-q32b
   * - cells after synthesis (with the 7 macros)
     - 132,176
     - 136,370
   * - cells after detailed placement
     -
     - 146,036
   * - core
     - 336.96 x 168.48 um
     - 341.28 x 170.64 um
   * - utilisation, floorplan / after global placement
     - 53.2% / 54.1%
     - 52.7% / 53.6%
   * - core_clk WNS / TNS (ps)
     - -463 / -1,676,387 (all groups)
     - -203 / -431,616
   * - noc_clk WNS / TNS (ps)
     -
     - -64 / -4,470
   * - core and noc crossings against the 1,000 ps bound
     -
     - -30 ps, 20 endpoints
   * - hold at the fast corner, not yet repaired
     -
     - -16 ps, 768 endpoints
   * - SLVT share after placement
     -
     - 10.0%

From the detailed placement report::

    tns max -436114.66
    wns max -203.26

.. image:: place-q32b.png
   :width: 600

The worst core paths now start at ``u_egress.head`` and
``u_prefetch.current_entry`` and end in the queue table, the allocator and the
pool. ``ray_in_valid`` reaches the ray counter through about 20 cells after its
470 ps budget, so that input does not meet a register after a few gates as the
interface requires. The read-data FIFO output feeds the error decode and the
counters with no core register between, which is the crossing that misses its
bound by 30 ps. ``m_axi_rvalid`` drives about 530 enables in the read slice.
Each of these needs an RTL change; none has been made yet.
