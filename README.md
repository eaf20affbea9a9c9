# Damghan-RSS

Damghan-RSS is the treelet ray-stream scheduler of one traversal cluster. Rays
arrive from the cluster crossbar tagged with the treelet they visit next, wait in
one queue per resident treelet in a 512-ray pool of two SRAM banks, and leave one
treelet at a time towards the traversal units, while the next treelet's nodes
are prefetched into a double-buffered node cache. When the pool runs low, whole
queues are spilled over an AXI4 master and read back when their treelet is
scheduled. The block is built flat in ASAP7 at 850 MHz with seven SRAM macros,
four clocks and two modes (func, shift).

![Final layout of full-aff6711: cell density in grey, macros in blue, pins in red](runs/full-aff6711.png)

The design is described in [doc/spec.rst](doc/spec.rst) (the specification, with
floorplan and clocking), [doc/interface.rst](doc/interface.rst) (ports and
registers), [doc/integration.rst](doc/integration.rst),
[doc/throughput.rst](doc/throughput.rst) (budgets from the reference model),
[doc/models.rst](doc/models.rst) (protocol models),
[doc/design_review.rst](doc/design_review.rst) and
[doc/clock_offsets.rst](doc/clock_offsets.rst) (the intentional clock offsets).
Runs are recorded in [runs/runs.rst](runs/runs.rst).

## Targets and results

The current RTL (that of `d8f9af0`) is laid out to GDS and through the
views and the whole sign-off command in full-64190da
(runs/full-64190da.rst): `make signoff` continued on the build folder of
full-b7f0fa7 (runs/full-b7f0fa7.rst), a clean-checkout `make signoff` of
`b7f0fa7` whose synthesis, placement, tree, global route and detailed
routing it kept, so it is not one run from an empty build folder. It is
not signed off:

- own clock check on the final database: noc_clk's skew is 85.4 ps at SS
  against the 80 ps limit (69.3 ps at FF), with insertion 340.4 ps;
  core_clk 61.6 ps and 336.5 ps; the registers under one quarter of the
  noc_clk tree come one buffer late. The branch stage now feeds such a
  subtree past that buffer (`503909c`). The next layout, full-d3bf61b
  (runs/full-d3bf61b.rst), made with it from the branch stage on the same
  build folder, passes the own clock check on its routed database before
  the ECOs: noc_clk 52.4 ps skew and 303.6 ps insertion at SS, core_clk
  64.4 and 340.4 ps, worst SRAM offset miss 18.0 ps (tolerance 20). That
  run stopped in the hold ECO's detailed route, and has no GDS, views or
  sign-off yet;
- the sign-off command's electrical check failed only on two pending
  slew rows of full-aff6711 with nothing failing under them (no slew
  miss); the project has no pending row now;
- the sign-off command's verdict was SIGNOFF FAIL on two checks, clocks
  and electrical, with 27 passed (setup +13.4 ps and hold +10.1 ps worst
  over both modes and the three corners, routing, DRC, LVS, the rtl
  comparison, gate-level simulation, power and IR drop among them): the
  clocks check failed on noc_clk's port skew, 52.7 ps at SS against 50 ps
  (three port registers of u_axi_master.u_r_slice in the same late
  quarter); the electrical check failed only as above;
- on a 47.2 GiB machine without swap, `make signoff` from a clean
  checkout runs through the route memory check, detailed routing and the
  hold ECO's reroute to the sign-off command's verdict (full-b7f0fa7 and
  full-64190da on one build folder).

The views in `views/` are of full-64190da. In the table below, rows that
name full-64190da are of the current RTL; the other layout figures are of
full-aff6711 (runs/full-aff6711.rst), the RTL of `443c9f6`, before the
mends listed next. Its `make signoff` reached GDS and the views; the
sign-off command's verdict was SIGNOFF FAIL on one item, ten loads of one
net at 326.2 ps against the 320 ps slew limit at FF in both modes, with setup (+8.8 ps) and hold (+10.0 ps) met in every
mode and corner and every other check, and every own check, passed.
runs/signoff.csv holds the figures that full-64190da's sign-off run wrote
(not signed off); the last SIGNOFF PASS was full-1e5ad52, of an earlier RTL.

RTL freeze is declared at commit `d6d4fa8`, whose placed core_clk WNS
(-50.6 ps) is within its target. From there on, every change to `rtl/` names
in its commit message the report, review finding or failing test that calls
for it. Changes since:

- `9d851f0` and `d8f9af0`: the queue table no longer evicts an entry in
  the cycle in which the stream choice makes it next, and the eight-cycle
  fetch assertion counts from the edge at which its entry became the
  best, as the specification now states. Before it, a next stream's entry
  could be evicted and reused for a treelet with rays in memory, whose
  rays then left under the next stream's treelet (the backpressure run's
  stale-ranking trial, seed 18: "ray 2665 left with tag 3, entered with
  181"; 3 of 2,480 trial seeds failed so). The old assertion's failure on
  legal input was not reproduced by the bench in those 2,480 seeds.
  `9d851f0` also held evictions back while a choice was pending; that
  cost rate at QUEUES 96 (seed 4: 661 rays out per 1,000 cycles against
  768 without it) and `d8f9af0` takes it out again;
- `443c9f6`: the request FIFOs carry no aligned address bits, and the
  scheduler's stage registers hold no index bits that their position
  fixes, for the sign-off rtl check;
- `ba40b9c`, `3feefe9` and `b3e13b2`: a spilling treelet stops before a
  block that could overrun its 2,048-ray ring, a next stream dropped after
  a failed fetch ends its read-back and is neither spilled nor freed
  until it has, the next stream's read-back is gated by an exact free-map
  flag, and a low pool starts the largest candidate while no victim can be
  claimed (bench runs `fetches`, `errors` and `stops`);
- `3596123`, `9107862` and `346939f`: a cfg reset alone keeps ERROR, a
  node request in the release cycle keeps its buffer, and the logic of
  each domain takes a clocked reset, so that a reset falling between edges
  reaches every flop at one edge (bench runs `stops` and `node`, and the
  reset structure check `signoff/check_resets.tcl`, which fails on the
  earlier netlist with 6,082, 144 and 1,340 registers behind the core, cfg
  and noc reset synchronisers' asynchronous outputs);
- `c4bbf21`: the clocked reset samples the synchroniser's second stage, so
  that its first stage feeds only the second (the sign-off crossings check
  on full-4139f0c's global-route database).

| target | specification | result | run, commit |
|---|---|---|---|
| sustained workload, rays in | at least 800 per 1,000 cycles | 854 to 870 over seeds 1 to 12 at QUEUES 32 | `tests/rate/rates.sh 32 12` on `d8f9af0` |
| sustained workload, rays out | at least 800 per 1,000 cycles | 812 to 827 over seeds 1 to 12 at QUEUES 32 | `tests/rate/rates.sh 32 12` on `d8f9af0` |
| sustained workload at other QUEUES | at least 800 each way for every legal QUEUES | missed at 48, 64 and 96 (lowest out 783, 770 and 736 over seeds 1 to 8; other draws fall lower, 764 in and 732 out seen at 96); the specification now limits the rate to QUEUES 32 | `tests/rate/rates.sh` on `4139f0c`; at 96 the same figures, seed for seed, with the RTL of `d8f9af0` |
| peak rate | 1000 | 1000 | bench on `d6d4fa8` |
| bench runs passing | all | 18 of 18 items in 12 runs, with the runs for the spill, read-back, reset and release defects (runs/bench.rst) | sign-off function checks on `4d87877` (RTL of `d8f9af0`) |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 in control; the one survivor, mutant 28, argued in runs/bench.rst | sign-off function checks on `4d87877` (RTL of `d8f9af0`) |
| line and branch coverage | 90% each | pass, 99.4% of lines and 98.9% of branches (sign-off coverage check, no exclusion) | sign-off function checks on `4d87877` (RTL of `d8f9af0`) |
| no control output unknown after reset (Icarus, four states) | none | none in four reset cases | runs/fourstate.rst, `d6d4fa8` RTL |
| scan chains flush | every chain | 8 of 8 on the final database (chains of 2,693 to 2,694, one of 3,525 and one of 198) | full-aff6711 (own check); earlier full-b896cac, full-1e5ad52 and runs/scan_shift.rst |
| setup at SS, placed, core_clk | WNS no worse than -59 ps at placement | -50.6 ps (TNS -4.5 ns, 238 endpoints) | place-q32e, `d6d4fa8` |
| setup at SS, placed, noc_clk | met | +22.7 ps | place-q32e |
| core/noc crossings | within the 1,000 ps bound | met; crossings check 12 of 12 | full-64190da |
| cells | about 140,000 planned at QUEUES 32, at most 280,000 | 143,173 synthesised, 153,332 standard cells in the final database | full-64190da |
| starting utilisation, outline | 53%, 2:1, die at most 62,000 um2 | 52.8%, fixed 345.60 x 172.80 um core, 61,978 um2 die | full-b896cac (own check and sign-off goals pass) |
| pin order and sides, macro orientation and keep-outs, chains | as specified | all pass (own check); pin order in views/rss_pins.txt | full-b896cac |
| constraints (sdc, constrained, exceptions, taps) | sign-off early run | pass (SIGNOFF PARTIAL) | early run on the full-7fecadb global placement, with the scan port cells |
| SLVT share | at most 35% of cells | 12.8% of 153,332 cells in the final database | full-64190da, own check |
| skew, core_clk and noc_clk | at most 80 ps (built to 70) | missed: noc_clk 85.4 ps (slow), 69.3 ps (fast); core_clk 61.6 and 45.7 ps | full-64190da, own check |
| insertion delay, core_clk and noc_clk | at most 350 ps (built to 330) | core_clk 336.5 ps, noc_clk 340.4 ps at the slow corner: within the limit, over the 330 ps aim | full-64190da, own check |
| scheduled SRAM offsets | at most 120 ps, as tabled | largest 92.7 ps; worst miss against the table 14.9 ps (tolerance 20) | full-64190da, own check |
| cfg_clk balanced to core_clk | within 30 ps | -22.4 ps (slow), -21.9 ps (fast) | full-64190da, own check |
| hold buffers | under 10% of cell area | 3.58% (9,944 buffers) | full-64190da, own check |
| global route overflow | none | none | full-b7f0fa7 |
| detailed route | no violation | 0 after 8 iterations (60,000 after the first), 141.8 min at 12 threads, 46.7 GiB resident and 3.0 GiB of swap at the peak; the hold ECO's whole-block reroute 0 after 8 iterations, 147.8 min, 47.8 GB | full-b7f0fa7 and full-64190da |
| DRC (flow's deck), LVS, routing rules, macros, grid, placement, equivalence to the synthesised netlist, structure, corners, parasitics, sdc, constrained, exceptions, goals, rebuilt views | pass | pass | full-64190da |
| final netlist against the RTL (sign-off rtl check) | match | pass (7 of 7 items; 8 of 62,668 compare points rest on random cycles) | full-64190da |
| setup after extraction | met | met in both modes at SS, TT and FF (+13.4 ps worst, functional SS) | full-64190da |
| hold after extraction | met | met in both modes at SS, TT and FF (+10.1 ps worst, functional FF), after the Vt ECO, the hold ECO's 67 buffers with the whole block routed again, and the touch-up | full-64190da |
| slew, port buffers | within Liberty and SDC limits, a buffer at each port | pass: no slew miss in either mode at any corner (sign-off electrical check; it failed only on the two pending rows that no longer applied, since removed); every port buffered | full-64190da |
| clock-pin slew at TT, port skew | at most 60 ps (built to 55); port registers within 50 ps of the mean | missed: noc_clk port skew 52.7 ps at SS (u_axi_master.u_r_slice.output_data[107] at 340.4 ps against a mean of 287.7 ps, 3 of 932 port registers over); the other 15 items of the sign-off clocks check pass | full-64190da |
| gate-level simulation | bench passes on both netlists | pass (24 of 24) | full-64190da |
| power, IR drop | drop at most 3% | 100.9 mW; static drop 1.67% | full-64190da |

Clock figures come from the own check on the final database and the
flow's extraction. Figures that include an SRAM path rest on the kit's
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
core_clk, clock muxes at their pins), hold repair in scan shift mode after
the tree, scan ports gated and buffered at placement, global and detailed
routing, the Vt-only ECO on the routed database, the hold and slew ECO with the
whole block routed again from its guides and the Vt touch-up after it
(clean in full-b896cac, 12 slew pins mended), the feed buffers for clock
leaves behind a macro that brought core_clk's skew, insertion delay and
port skew within their limits (full-aff6711), fill and GDS of the full
block, the four-state reset check, the scan shift simulation and the own
clock check, and `make signoff` runs on the frozen RTL to GDS and through
the whole sign-off command (full-a2f2137, full-a56331d, full-e26a2ca,
full-1e5ad52 and full-b896cac from clean checkouts, full-7fecadb in the working checkout,
full-aff6711 from the clock tree stage on full-b896cac's placement), with the
clock leaf split that mended clock-pin slew and port skew, the grid that
mended the IR drop, and the RTL change and kept registers that mended the
rtl comparison.

Open:

- the current RTL is laid out (full-64190da) but not signed off (see
  Targets and results);
- noc_clk's skew is 85.4 ps at SS on full-64190da's final database
  against the 80 ps limit: the registers under clkbuf_2_1_0, the
  north-west quarter of its tree, come 288 to 340 ps after the port
  against 255 to 303 ps for the rest, since that quarter hangs on one
  repeater more. The branch stage now feeds such a subtree past the
  repeater (`503909c`, flow/clock_tree_balance.tcl), for noc_clk alone,
  since in a trial it made core_clk's spread worse. In full-d3bf61b,
  made with it, noc_clk's skew is 52.4 ps on the routed database before
  the ECOs; the run has not yet reached the final database or the
  sign-off command, and core_clk's insertion delay there, 340.4 ps, is
  within the limit but over the 330 ps that the trees are built to;
- the stream choice rejects a ranking result that names an entry evicted
  or reused since it was sampled and waits for a later one; the
  eight-cycle bound holds from the edge at which the best entry became
  the best, but evictions in a row can make the choice wait longer than
  eight cycles from the first cycle in which it could act. Holding
  evictions back while a choice is pending removes that, at a rate cost
  at QUEUES 96 (`9d851f0`, taken out by `d8f9af0`); no run has shown such
  a wait;
- the sign-off rtl check, run early on the global placement of the
  `5d33ac3` start (runs/full-b26ea78.rst), failed its random comparison
  with 134 differences at `u_pool_bank1`'s write data in cycle 0, while
  its proofs passed; on full-2f1d47f's placement with the RTL of
  `6bd44ef` it passed, and so it did on full-b26ea78's floorplan and
  placed databases (RTL of `d8f9af0`, 7 of 7 items each). The cause of the
  one failure is not found;
- the sustained workload misses 800 rays out per 1,000 cycles at QUEUES 48,
  64 and 96 (lowest 783, 770 and 736 over seeds 1 to 8, and 732 with
  another draw at 96), so the specification limits the
  rate to QUEUES 32. The cause is located but not mended: at 96 entries
  the spill engine keeps each block on its four-entry record list until
  the write response, so the pool is low in 51% of the window against the
  reference model's 39% (seed 1), and the model with the same limit falls
  to 793 to 815 rays out (specification, Size);
- at the first noc edge of a noc reset the RTL takes a B response and the
  core commits its burst, as the interface counts a transfer at that edge
  as accepted, while the bench's memory model drops such a burst; the bench
  has not hit that case;
- a reset falling close to an edge can make the one flop per domain that
  holds the port outputs go metastable; it reaches no other flop;
- with STREAM_MIN 1, AGE_LIMIT 0 and SPILL_LOW 127, a pool of many small
  spilled queues drains at about one stream per 260 cycles, each stream
  waiting for a node buffer to be released and refilled;
- the bench's misses and weaknesses for the new runs are listed in
  runs/bench.rst;
- one mutant survives the bench, argued unreachable at the ports
  (runs/bench.rst); review row T7 (the readmission rule) is settled, as the
  specification, the reference model and the queue table model now state
  the RTL's rule of two free entries, and a phase of the bench's spill run
  shows it;
- core_clk's insertion delay is 336.5 ps and noc_clk's 340.4 ps in
  full-64190da, within the 350 ps limit but over the 330 ps that the
  trees are built to;
- keeping every register from merging costs about 631 flops and 1% of cell
  area (measured on the old RTL), the price of a netlist that the rtl check
  can pair register by register;
- detailed routing holds about 47 GiB resident at its peak on this block,
  swap not counted, whatever its thread count, and no setting of the
  installed router was found that bounds it (runs/drt-memory.rst); on a
  machine whose memory and swap hold less than 64 GiB the flow adds a swap
  file, which needs root;
- a whole `make signoff` from an empty build folder took 3.5 hours to the
  views and 34 minutes of sign-off in full-b896cac on a machine of this kind; a
  release run from the release commit has not been made;
- release 1.0 is not made, since the block is not signed off.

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
early sign-off on the placed database, the floorplan and scan target check
(`signoff/check_floorplan.tcl`) and the reset structure check on the
synthesized netlist (`signoff/check_resets.tcl`, which `make signoff` also
runs on the final database).

`tests/rate/rates.sh QUEUES SEEDS [CPUS]` builds the bench at any QUEUES
value and runs the sustained workload over seeds 1 to SEEDS, failing where
either rate is under 800 per 1,000 cycles. It runs outside CI, and a build
takes about 8 minutes on 3 cores.

`make ci` runs the function checks beside the flow, and the early sign-off
beside the target check once global placement is done. The CI flow builds
under `build/ci/flow`, and its global placement leaves out the
timing-driven and routability-driven passes, which nothing in CI judges.
Synthesis and the floorplan are those of `make signoff`, and their
databases come out bit-identical. `.ci/run` gives the flow the CPUs that
the job runs on.

A run of `.ci/run` from a clean clone of commit `b940b3f`, with the
twelve bench runs and the reset structure check, took 18.8 minutes on 12
cores of an otherwise idle machine and passed every step; the mutant check
alone took 6.7 minutes of it. Pinned to 3 cores beside a clock tree
stage on the other cores, a clean-clone run of `1574a3f` took 34 minutes
and passed every step (the mutant check 26 minutes of it), so a loaded
machine stays well inside CI's 180 minutes. The step
times below come from a clean-clone run of `1695df9` on 4 cores, with the
earlier ten bench runs, which took 12.5 minutes; the same checks one after
another took 28.0 minutes on those cores.

| Step (minutes) | One after another | `make ci` |
|---|---|---|
| Function checks | 5.4 | 12.4, beside the flow |
| Synthesis | 4.6 | 4.9 |
| Floorplan | 1.3 | 1.4 |
| Global placement and chain stitching | 9.4 | 2.7 |
| Early sign-off | 3.1 | 3.0 |
| Floorplan and scan target check | 4.2 | 0.1 |
| Whole run | 28.0 | 12.5 |

Other targets: `make bench`, `make synth`, `make floorplan`, `make place`,
`make cts` (the tree with its leaf split and late branches taken out, functional repair with a fanout
bound, hold repair with a larger margin on the paths from the ports, and
hold repair in scan shift mode), `make grt` (global route), `make route`
(detailed route at a fixed 12 threads), `make eco` (on the routed
database: setup and hold by threshold voltage alone, then delay buffers
for the hold misses left in either mode and stronger drivers or a split
for nets whose loads are over the slew limit, placed, and routed with the
whole block again from its global-route guides (`ECO_REROUTE`), then a
touch-up of hold by threshold voltage alone on the new wires, with the
slack at SS, TT and FF in both modes before and after in
`build/flow/reports/eco_slack.rpt`; each step keeps its result, so a run
stopped in the reroute starts again at the reroute), `make final` (GDS), `make views` and
`make signoff`, which builds the design to GDS and the views, and runs the
whole sign-off command in both modes at all corners with the project's own
checks beside it: the floorplan and scan targets
(`signoff/check_floorplan.tcl`), the four-state reset simulation (`make
fourstate`), the scan shift simulation (`make scan`) and the clock check
(`make own_clocks`: skew, insertion delay, offsets against the table, cfg_clk
balance, hold-buffer area, SLVT share, clock-pin slew), each with a self-test
that is seen to fail on a bad input. Each flow stage is made again only when
the content of its inputs changes. Build products go under `build/`.

Detailed routing holds about 47 GiB resident at its peak at this size,
whatever its thread count (runs/drt-memory.rst). Detailed routing and the
ECO stage start only where memory and swap together hold 64 GiB (`make
route_memory`, `ROUTE_MEMORY_GB`). Where they hold less, flow/route_memory.sh
adds a swap file of the shortfall, rounded up to whole GiB, at
`ROUTE_SWAP_FILE` (`build/flow/route.swap` by default) and enables it; it
stays enabled after the run (`swapoff build/flow/route.swap` takes it off).
That needs root and a file system that takes swap files; run as another
user, or with `ROUTE_SWAP_FILE=` empty, the stage stops at once with the
figures instead. On a 47.2 GiB machine without swap the file is 17 GiB.
`make route_memory_selftest`, part of `make ci`, shows the check refuse a
need that the machine cannot meet without a swap file, a need that is not
a number and a meminfo without its swap line.

## Hand-off views

`make views` writes every view from the final database into `build/views/`
and reads each one back into OpenROAD, failing on a view that cannot be read
or that lacks a port or a timing arc of the block (`make views_selftest`
shows both checks fail on a damaged view):

| view | file | committed |
|---|---|---|
| layout | `rss.gds` | no |
| LEF abstract: outline, signal pins, VDD and VSS on M8 and M9, M1 to M7 blocked | `rss.lef` | `views/rss.lef` |
| Liberty timing models, func and shift at SS, TT and FF, from the routed and extracted block | `rss_{func,shift}_{ss,tt,ff}.lib` | `views/` |
| netlist without and with supply pins | `rss.v`, `rss_supply.v` | no |
| parasitics at the slow and fast extraction corners | `rss_slow.spef`, `rss_fast.spef` | no |
| stand-alone constraints, each port delay a number, one file a mode and corner | `rss_{func,shift}_{ss,tt,ff}.sdc` | no |
| pin order, north edge then south edge, west to east, with side, layer, position and group | `rss_pins.txt` | `views/rss_pins.txt` |

`make views_commit` copies the committed views into `views/`, and the
sign-off command compares them with the views just built ([[rebuilt]] rows
in signoff/rss.toml). The Liberty models leave out the 5% OCV derate, which
`write_timing_model` sets aside, so port hold read through them is 13 to
23 ps more optimistic than flat timing (full-e26a2ca's database). The
integration notes say how to use the views.
