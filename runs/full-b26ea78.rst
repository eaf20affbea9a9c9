Layout run of the stream-choice RTL, started
============================================

A clone of ``b26ea78`` (RTL of ``d8f9af0``) in an empty build folder ran
``make grt FLOW_CPUS=0-7`` from 19:25, to go on with ``make final
FLOW_CPUS=0-11`` and ``make -j6 views``. This record gives what it had
reached when the session ended; the run stops with the session.
Synthesis, floorplan and placement were done by 20:02 (3_place.odb); the
clock tree stage was running, at its feed step, when the session ended,
so there is no timing of this run to report.

Two earlier starts of the same run were stopped and are not layout
results: the one of ``9d851f0`` after synthesis showed 147,737 cells and
30,300 um2, because synthesis kept the counter and ranking copy of the
eight-cycle check (``2c8dd5d`` and ``5d33ac3`` mend that), and the one of
``5d33ac3`` (143,252 cells, 29,796 um2 after synthesis; placed in 36
minutes) was stopped in the clock tree stage when the eviction hold-off
was taken out for its rate cost (``d8f9af0``).

.. image:: full-5d33ac3.png
   :alt: Placed database of the 5d33ac3 start: cell density in grey, macros in blue, pins in red

The picture is the placed database of the ``5d33ac3`` start; the RTL of
``d8f9af0`` differs from it only by the eviction condition.

The sign-off command's rtl check, run early with ``files.odb`` set to
that start's global placement (``signoff run ... --only rtl``), passed
its ports, outputs, registers, clocks, resets and macro inputs by proof,
but failed its random comparison: "134 differences from the RTL in 64
random runs of 20000 cycles: u_pool_bank1.u_macro/wd_in[11] in cycle 0"
and more at that macro's write data. The same check on full-2f1d47f's
global placement with the RTL of ``6bd44ef`` passed all seven items. The
cause is not found.

The same rtl check on this run's floorplan database (RTL of ``d8f9af0``)
was started at 19:56 and had not ended when the session ended.
