# Damghan-RSS

Damghan-RSS is the treelet ray-stream scheduler of one traversal cluster. Rays
arrive from the cluster crossbar tagged with the treelet they visit next, wait in
one queue per resident treelet in a 512-ray pool of two SRAM banks, and leave one
treelet at a time towards the traversal units, while the next treelet's nodes
are prefetched into a double-buffered node cache. When the pool runs low, whole
queues are spilled over an AXI4 master and read back when their treelet is
scheduled. The block is built flat in ASAP7 at 850 MHz with seven SRAM macros,
four clocks and two modes (func, shift).

![Placed block at QUEUES 32 after the third timing round: cell density in grey, macros in blue, pins in red](runs/place-q32e.png)

The design is described in [doc/spec.rst](doc/spec.rst) (the specification, with
floorplan and clocking), [doc/interface.rst](doc/interface.rst) (ports and
registers), [doc/integration.rst](doc/integration.rst),
[doc/throughput.rst](doc/throughput.rst) (budgets from the reference model),
[doc/models.rst](doc/models.rst) (protocol models),
[doc/design_review.rst](doc/design_review.rst) and
[doc/clock_offsets.rst](doc/clock_offsets.rst) (the intentional clock offsets).
Runs are recorded in [runs/runs.rst](runs/runs.rst).

## Targets and results

The design is not signed off. The clock trees are built, measured and
globally routed on the RTL before the timing rounds; detailed routing, GDS and
the whole sign-off run have not been reached.

RTL freeze is declared at commit `d6d4fa8`, whose placed core_clk WNS
(-50.6 ps) is within its target. From there on, every change to `rtl/` names
in its commit message the report, review finding or failing test that calls
for it.

| target | specification | result | run, commit |
|---|---|---|---|
| sustained workload, rays in | at least 800 per 1,000 cycles | 862 | bench on `d6d4fa8` (runs/bench.rst) |
| sustained workload, rays out | at least 800 per 1,000 cycles | 821 | bench on `d6d4fa8` |
| peak rate | 1000 | 1000 | bench on `d6d4fa8` |
| bench runs passing | all | 16 of 16 items | bench on `d6d4fa8` |
| mutants | 26 of 30, 14 of 20 in control | pass, four survivors listed in runs/bench.rst | bench on `d6d4fa8` |
| line and branch coverage | 90% each | pass (sign-off coverage check, no exclusion) | bench on `d6d4fa8` |
| no control output unknown after reset (Icarus, four states) | none | none in four reset cases | runs/fourstate.rst, `d6d4fa8` RTL |
| scan chains flush | every chain | 8 of 8, 18,424 flops, before and after the clock tree | runs/scan_shift.rst, place-q32b and cts-b0dae37 databases |
| setup at SS, placed, core_clk | WNS no worse than -59 ps at placement | -50.6 ps (TNS -4.5 ns, 238 endpoints) | place-q32e, `d6d4fa8` |
| setup at SS, placed, noc_clk | met | +22.7 ps | place-q32e |
| core/noc crossings | within the 1,000 ps bound | met | place-q32d |
| cells | about 50,000 planned, at most 150,000 synthesised | 140,798 at QUEUES 32 | place-q32e |
| starting utilisation, outline | 53%, 2:1 | 53.7%, 341.28 x 170.64 um core | place-q32e (own check passes) |
| pin order and sides, macro orientation and keep-outs, chains | as specified | all pass (own check) | place-q32e |
| constraints (sdc, constrained, exceptions, taps) | sign-off early run | pass (SIGNOFF PARTIAL) | early run on the place-q32e global placement |
| SLVT share | at most 35% of cells | 9.4% placed, 11.0% after the tree | place-q32d, cts-b0dae37 |
| skew, core_clk and noc_clk | at most 80 ps | 45 and 53 ps (slow corner) | cts-b0dae37, own check |
| insertion delay, core_clk and noc_clk | at most 350 ps | 340 and 316 ps (slow corner) | cts-b0dae37, own check |
| scheduled SRAM offsets | 60 to 100 ps, at most 120 ps, as tabled | 63 to 92 ps slow, 15 to 57 ps fast: missed at the fast corner | cts-b0dae37, own check |
| hold buffers | under 10% of cell area | 2.72% | cts-b0dae37, own check |
| hold at FF after the tree | met | +14.6 ps after the tree, -29.4 ps on one scan input after global route: missed | cts-b0dae37 |
| global route overflow | none | none (27% usage) | cts-b0dae37 |
| DRC, LVS, antennas, IR drop, sign-off in both modes | as specified | not reached | |

Clock figures come from placement parasitics with clock wires estimated on M5;
none is extracted yet. Figures that include an SRAM path rest on the kit's
typical-only SRAM views and are estimates.

The block is flat, so there is no timing across a hierarchy to check with a
script of its own.

## What is closed and open

Closed: the specification and interface, the review table, the reference model
and its throughput budget, the two protocol models (`make model`), the RTL of
every unit at QUEUES 32 with two rounds of timing cuts, the testbench with all
runs passing, coverage and mutants in CI, the constraints of both modes, the
flow through detailed placement with the floorplan, pin order, power grid, scan
flop replacement and chain stitching by script, the clock tree stage (SRAM
clocks on the register tree with scheduled offsets, cfg_clk balanced to
core_clk, clock muxes at their pins), the four-state reset check, the scan
shift simulation and the own clock check.

Open:

- the SRAM clock offsets shrink to 15 to 57 ps at the fast corner; the clock
  schedule now builds the early branch as a buffer chain, not yet run through
  the stage;
- the cell count is about 2.8 times the plan, and the outline is sized from it;
- four mutants survive the bench (runs/bench.rst), and review row T7 (the
  readmission rule) is undecided;
- hold after global route misses by 29 ps on one node-cache scan input;
- detailed routing, GDS, the whole sign-off run in both modes at both corners and
  `make signoff` from a clean checkout have not been run; no signoff/pending
  list exists yet, since the only sign-off runs so far are partial.

## Building and testing

Tools needed on the machine: `signoff` (the sign-off command, which judges
every result), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3.
`make model` also needs `rumur` (Debian package) and runs outside CI.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/rss.toml --only lock,design,bench,mutants,coverage`, the
flow through global placement (failing on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply), the
early sign-off on the placed database, and the floorplan and scan target check
(`signoff/check_floorplan.tcl`).

A run of `.ci/run` from a clean clone of commit `57ea98f` took about 95
minutes on 8 cores (function checks 13, synthesis about 25, global placement
with chain stitching about 40, early sign-off 6, target check 10). Every step
passed except the start-utilisation check, whose tolerance was then widened
to one point for the outline's 2.16 um grid (53.6% on that run).

Other targets: `make bench`, `make synth`, `make floorplan`, `make place`,
`make cts`, `make grt` (global route), `make route`, `make final` (GDS), and `make signoff`, which builds
the design to GDS, runs the whole sign-off command in both modes at both
corners and then the project's own checks: the floorplan and scan targets
(`signoff/check_floorplan.tcl`), the four-state reset simulation (`make
fourstate`), the scan shift simulation (`make scan`) and the clock check
(`make own_clocks`: skew, insertion delay, offsets against the table, cfg_clk
balance, hold-buffer area, SLVT share, clock-pin slew), each with a self-test
that is seen to fail on a bad input. Each flow stage is made again only when
the content of its inputs changes. Build products go under `build/`.
