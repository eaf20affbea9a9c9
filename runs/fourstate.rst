Four-state reset check
======================

This check simulates ``rss`` in Icarus Verilog 13.0 with every flop that has
no reset starting at X, and fails if any control output is unknown (X or Z)
after reset. It ran on the RTL of commit ``d2b6e41`` with ``make fourstate``
(the fragment ``signoff/fourstate.mk``) and took about 30 s on one core.

How it runs
-----------

Icarus cannot read the RTL itself. It stops with ``Array index expressions
must be constant here`` in ``rss_alloc.sv`` and ``rss_ingress.sv``. So Yosys
reads the RTL with ``read_slang`` (assertions ignored, hierarchy kept), runs
``proc``, and writes plain Verilog that Icarus compiles. No ``setundef`` and no
``-zinit`` are used, and the script fails if the written netlist contains an
``initial`` block, so every flop without reset stays an uninitialised reg. Two
more passes keep unknowns from being hidden. A ``$pmux`` is written out as a
``casez`` and a memory write as an ``if``, and both take an X select as 0, so
``pmuxtree`` and ``memory_map`` turn them into multiplexers, which pass the X
on. The written netlist is therefore somewhat more pessimistic than the RTL
(an X select of a multiplexer gives X wherever its inputs differ).

The kit cell models of the bench (``AO22x2``, ``INVx2``) are plain gates and
correct in four states. The bench's SRAM models take an unknown chip enable or
write enable as 0 and drop a write to an unknown address, which would hide an
X. The check uses its own SRAM models instead, in which an unknown enable
makes the read data X and an unknown address spoils every word. The arrays
start at X.

The testbench runs the clocks at their periods (core_clk 1.1765 ns, cfg_clk
2.353 ns rising with every second core_clk edge, noc_clk 1.0 ns offset by
0.37 ns) with scan_clk, scan_mode and scan_enable at 0. Every valid input is
0, every ready input 1, and every other input 0. All three resets are low
from time 0 for the specification's minimum of 37.7 ns, and then the run goes
on for 120 ns (102 core, 51 cfg and 120 noc edges). Four cases are run, each
from an unknown power-up state:

.. list-table::
   :header-rows: 1

   * - case
     - released at 37.7 ns
     - held low to the end
   * - all
     - core_rst_n, cfg_rst_n, noc_rst_n
     -
   * - core
     - core_rst_n
     - cfg_rst_n, noc_rst_n
   * - cfg
     - cfg_rst_n
     - core_rst_n, noc_rst_n
   * - noc
     - noc_rst_n
     - core_rst_n, cfg_rst_n

Outputs are sampled at every rising edge of their own clock. While a domain's
reset input is low, from the second edge on (the first edge loads the reset
value), each output must be known and equal to its reset value in the
interface's port tables. After the release it must be known.

Outputs checked
---------------

.. list-table::
   :header-rows: 1

   * - outputs
     - clock
     - in reset
     - after release
   * - ``ray_in_ready``, ``ray_out_valid``, ``node_rsp_hit``
     - core_clk
     - known, 0
     - known
   * - ``node_rsp_data``
     - core_clk
     - known, 0
     - known (it is 0 whenever hit is 0)
   * - ``node_rsp_valid``
     - core_clk
     - known and 0 from edge 4, in every reset state (it follows
       ``node_req_valid``, which is 0)
     - known, 0
   * - ``scan_out``
     - core_clk edges
     - known, 0
     - known, 0
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
       ``s_axil_bvalid``, ``s_axil_rvalid``
     - cfg_clk
     - known, 0
     - known
   * - ``s_axil_bresp``, ``s_axil_rresp``
     - cfg_clk
     - known, 0
     - known, 0
   * - ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_arvalid``,
       ``m_axi_bready``, ``m_axi_rready``
     - noc_clk
     - known, 0
     - known
   * - ``m_axi_aw*`` and ``m_axi_ar*`` fixed fields (``size``, ``burst``,
       ``lock``, ``cache``, ``prot``, ``qos``)
     - noc_clk
     - known, the constant
     - known, the constant
   * - ``ray_out_treelet``, ``ray_out_data``
     - core_clk
     - known while ``ray_out_valid`` is 1
     - the same
   * - ``s_axil_rdata``
     - cfg_clk
     - known while ``s_axil_rvalid`` is 1
     - the same
   * - ``m_axi_awid``, ``m_axi_awaddr``, ``m_axi_awlen``; ``m_axi_wdata``,
       ``m_axi_wstrb``, ``m_axi_wlast``; ``m_axi_arid``, ``m_axi_araddr``,
       ``m_axi_arlen``
     - noc_clk
     - known while their channel's valid is 1
     - the same

The block has no interrupt or status output. Each control output must be
checked at least 8 times in reset and, in a case that releases its domain,
at least 32 times after the release, or the case fails.

Result
------

Every case passed, with no unknown and no wrong value.

.. list-table::
   :header-rows: 1

   * - case
     - core edges checked (reset / after)
     - cfg edges (reset / after)
     - noc edges (reset / after)
     - result
   * - all
     - 31 / 102
     - 15 / 51
     - 37 / 120
     - pass
   * - core
     - 31 / 102
     - 66 / 0
     - 157 / 0
     - pass
   * - cfg
     - 133 / 0
     - 15 / 51
     - 157 / 0
     - pass
   * - noc
     - 133 / 0
     - 66 / 0
     - 37 / 120
     - pass

At the end of case all the block is idle and disabled: ``ray_in_ready`` 0,
the three ``s_axil`` readies 1, ``m_axi_bready`` and ``m_axi_rready`` 1, every
valid 0. With noc_rst_n released alone, ``m_axi_bready`` and ``m_axi_rready``
stay 0, since the crossing's handshake cannot end while the core is in reset.

Some payloads stay unknown while their valid is 0, which the interface allows
(reset "none"): ``ray_out_treelet``, ``ray_out_data`` and ``m_axi_wdata``. The
pool and spill table SRAMs also keep X contents. No valid went to 1 in this
quiet run, so the payload checks were never exercised.

Self-test
---------

``make fourstate_selftest`` copies ``rtl/`` and ``design.json`` into
``build/fourstate/selftest`` and deletes the line
``read_address_held <= 1'b0;`` from the cfg reset of ``rss_regs.sv`` in the
copy. The check then fails as it must:

.. code-block:: text

   FOURSTATE X s_axil_arready at 45.295 ns, after release: 1 of 1 bits unknown
   FOURSTATE X s_axil_rvalid at 47.648 ns, after release: 1 of 1 bits unknown
   FOURSTATE CASE all FAIL: 95 unknown, 0 wrong value
   FOURSTATE CASE core PASS
   FOURSTATE CASE cfg FAIL: 95 unknown, 0 wrong value
   FOURSTATE CASE noc PASS
   FOURSTATE FAIL: see .../no_reset/run/case_*.log

Cases core and noc pass there, because cfg_rst_n stays low in them and holds
``s_axil_arready`` and ``s_axil_rvalid`` at 0 whatever the unreset flop holds. The self-test also removes
``rtl/rss_sync.sv`` from a second copy and requires ``FOURSTATE FAIL: missing
.../rss_sync.sv``. It prints ``FOURSTATE SELFTEST PASS`` only when both
failures are seen. A compile error (Icarus has no model of the ``$bwmux``
cell, so ``bwmuxmap`` is now part of the conversion) and a time-out (the
simulator limit cut to 1 s by hand) were each seen to fail the check once
while it was written. Neither is part of the self-test.

Not covered
-----------

Only a quiet environment was run, with resets at the minimum length from time
0. No reset was applied in mid-traffic or in the middle of a crossing
transfer, and scan shift (scan_mode 1) was not run. The RTL's own ``if``
semantics were not simulated in four states, only the Yosys conversion.

On the RTL of ``90ffd1c`` (after the timing rounds), ``make fourstate``
passes again in all four cases.

On the RTL of ``d6d4fa8`` (the third timing round, RTL freeze), ``make fourstate``
passes in all four cases.
