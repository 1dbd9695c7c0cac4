# Lemgo-PCU

Lemgo-PCU is the conservative-raster cull and viewport front end of one graphics cluster of a desktop GPU. It takes
binary32 screen-space vertices and primitive descriptors from the geometry block, snaps the vertices to signed 14.8
fixed point, forms each triangle's edge equations in exact integers, pushes every edge out and in by half a pixel,
bounds and scissors the triangle and drops what can produce no pixel. Survivors leave in primitive order as
512-bit records, up to two per cycle, towards the rasterizer. The block has two cull lanes and seven SRAM macros,
and it is hardened flat on ASAP7 at 1.125 GHz and placed eight times in the GPU.

![Routed layout, run 09](doc/layout.png)

**Status: not signed off.** Run 09 is the second `make signoff` from a clean checkout, and the first on the frozen
outline. Setup and the static IR drop are now met. The whole `signoff run` of its layout with the updated pending
list gives `SIGNOFF OPEN`: 24 checks pass, and slack, clocks and electrical are open on listed misses only. Those
misses are small: hold by 2.3 ps in `func` and by 21.5 ps in `shift` at FF, data slew on 10 pins (325 ps against
320 ps), one pin 0.45 fF over its capacitance limit, port-register skew (55 ps against 44 ps) and one clock pin at
93 ps against 60 ps. `signoff/pending` names each with its figure; none has a 'tool:' reason. The routed ECO stage
repairs all of them in its own timing, but its detailed routing has not yet run to the end, so they stand as
routing left them.

## Targets and measured results

| target (specification) | limit | measured | run |
|---|---|---|---|
| compute clock at SS, 0.63 V, 100 C | 888.8 ps, setup uncertainty 27 ps | setup slack +6.6 ps, routed and extracted | run 09, signoff |
| hold at SS, TT and FF | 8 ps uncertainty | met at SS and TT; -2.3 ps at FF on 11 of 26,243 endpoints (listed miss) | run 09, signoff |
| fabric clock | 2.5 ns, asynchronous | met at every corner | run 09, signoff |
| scan shift | 200 MHz on both clocks | setup met; hold -21.5 ps at FF and -10.4 ps at TT on `hresetn` into one register (listed miss); every chain shifts in simulation | run 09, signoff and `make scan-sim` |
| port registers near the mean clock arrival | 5% of the period (44 ps) | 55.4 ps at FF, 48.1 ps at SS, on 12 to 18 of 1,260 port registers (listed miss) | run 09, signoff |
| sustained throughput | at least 1.0 primitive per lane per cycle | 1.0 (`bench_cull_rate`) | bench `test=workload` |
| latency, descriptor to record | at most 13 cycles | 13 (`bench_latency_cycles`) | bench `test=latency` |
| backlog drain | two records per cycle | 2.0 (`bench_drain_rate`) | bench `test=backpressure` |
| outline | 1.25:1, long edges west and east, 46% at the start | 186.966 x 233.168 um (43,594 um2), the frozen outline; 52.2% routed | run 09, signoff and `make figures` |
| routing layers | M1 to M7 signals, M8 and M9 supply | as set; signoff's routing and drc checks passed | run 09, signoff |
| static IR drop | at most 2% per rail, 2 mW per macro | 1.05% | run 09, signoff |
| SLVT share | at most 35% of cells | 0% (LVT only) | run 09, `make figures` |
| idle standard-cell power | at most 15% of full load | 5.1% empty, 4.0% stalled | run 09, `make figures` |
| flops behind clock gates | at least 90% | 94.5% | run 09, `make figures` |
| planned size | 100,000 cells at most | 92,077 cells after synthesis with buffers and ties (signoff's `synth_cells`); 116,720 placed at sign-off | run 09 |

Timing, power and IR figures that involve the memories rest on their typical-only models and on 2 mW per macro,
so they are estimates. Bench figures come from `make bench-check` and the sign-off of run 09; layout and timing
figures from the sign-off of run 09, recorded in `runs/signoff.csv`; the project's own figures from the scripts
named. The records in `runs/` give the tool lines behind each figure.

## RTL freeze

The RTL is frozen at commit 25ce29f. Run 07 measured 10,728.6 um2 of standard cells after synthesis, 12,496.8 um2
with the scan flops at the floorplan, and 6,973.5 um2 of macros. At 46% utilization with the macros counted, and a
1.25:1 rectangle with the long edges west and east, the core is 42,658 um2 and the die 186.966 um wide by
233.168 um high, 43,594 um2. Since run 09 the floorplan takes exactly that outline. Every RTL change from here on
gives its reason from a report, a review or a failing test.

| commit | change | reason |
|---|---|---|
| 042e4f6 | the 16 scissor shadows of `pcu_config_sync` become one vector per generate block | signoff's RTL check of run 07 could not pair 87 registers with the netlist, which named the unpacked array's flops after the 56-bit table entries; run 08's RTL check proves every register |

The change costs 448 flops their clock gate (the shadows now hold through an enable multiplexer), and the netlist
grew by 1%, so run 09's floorplan starts at 46.0% of the frozen core.

## Building and testing

The test command is

    make test

It runs the reference model's unit tests, `signoff run signoff/pcu.toml --only lock,design,bench,coverage,mutants`
(the bench's twelve runs, line and branch coverage over all of them, and the mutants), the flow through scan
stitching and placement with timing repair, the floorplan and scan-chain check with its three bad-input cases (a moved pin, a broken chain, a grown die), and
`signoff run --early` on the placed database. It ends with a line `checks: N passed, N failed`.

The whole sign-off is

    make signoff

which builds everything from a clean checkout to GDS (synthesis, scan, floorplan, placement, clock tree, routing,
the routed ECO, filler cells, GDS), writes the hand-off views, runs the project's own scripts on the final layout,
each with its bad-input case, and then `signoff run signoff/pcu.toml`, every check in both modes `func` and `shift`
at SS, TT and FF. Run 09, from a clean checkout of 11a0a9a, took 3 h 29 min on 8 threads up to the finished
layout, most of it in detailed routing and in the ECO, which was stopped; the sign-off itself takes about
20 minutes. When the ECO stops, the router's layout goes on unchanged and the step `eco-applied` fails.
It is not part of CI. A stage's content stamps hold its input files' paths, so a checkout in another folder
builds every stage afresh.

The project needs these tools, which the machine image provides: `signoff` (the sign-off command, which judges
everything that `signoff help checks` lists), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7
platform, Yosys with `read_slang`, Verilator, Icarus Verilog, OpenSTA and KLayout's Python module. `.ci/run`
installs the Debian packages it uses and stops if a tool is missing.

| command | does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `finish` | the flow, one stage at a time; a stage reruns when its inputs' content changes |
| `make eco` | on the routed database: port-register gates moved towards the mean clock arrival, long clock leaves split, `repair_design` and setup and hold repair on extracted parasitics, then only the changed nets rerouted; every run starts again from a kept copy of the router's database |
| `make handoff` | GDS, abstract LEF, Liberty at SS and FF (each written in a session of its own, with the clock ports driven ideally), netlist, SPEF and SDC in `build/handoff/` |
| `make bench-check`, `make early-check` | signoff's bench checks, and its early checks on the placed database |
| `make scan-sim`, `make four-state-sim`, `make figures` | the project's own checks on the final layout, and `*-test` for each bad-input case |
| `make signoff` | everything above, then the full `signoff run` |
| `make picture` | the layout picture from the final DEF |
| `make cases` | regenerates `tests/cases/` from the reference model |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the behavioural models of the macros |
| `tb/` | the self-checking top-level testbench, twelve runs |
| `model/` | the bit-exact reference model, its unit tests and the case generator |
| `tests/cases/` | generated stimulus and expected records, and the bad inputs of the project's own checks |
| `constraints/` | the SDC, one file for the modes `func` and `shift` (and `flow`, the flow's own) |
| `flow/` | the Tcl flow on OpenROAD-flow-scripts: settings by stage, pins, macros, scan swap and stitching, power grid, clock tree |
| `scripts/` | floorplan and chain check, scan shift and four-state simulations, figure scripts, CI and sign-off drivers |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | the run table, a record of each run that decided something, and the recorded sign-off figures |

## Open items

* The misses of run 09 in `signoff/pending`: hold at FF (-2.3 ps in `func`, -21.5 ps in `shift` on `hresetn`),
  data slew on 10 pins at FF (325 ps against 320 ps), one output at 23.49 fF against 23.04 fF, port-register skew
  (55.4 ps against 44.4 ps) and one clock pin at 93.2 ps against 60 ps.
* The routed ECO stage has not yet routed to the end. On run 09 it repaired every miss above in its own timing
  (setup +4.2 ps, hold +5.0 ps, no slew or clock-pin miss) and then stopped in the third pass of detailed routing
  on `DRT-1231`, on a scan-enable pin of an untouched net, as both runs on run 08 did. Run 09's retry was stopped
  for time. The router seems to give access points only to the pins of the nets that it reroutes, so a ripped-up
  neighbour outside that set stops it; see the run 08 and run 09 records.
* The project's clock-tree script misses its own bounds: 577.7 ps of insertion at SS (bound 355.5 ps) and
  131.2 ps of skew at SS, 90.0 ps at FF (bound 88.9 ps).
* The clock-tree stage of run 09 inserted 19,763 hold buffers in the flow's own mode (1,052 in run 08), so the
  layout has 116,720 cells. The cause is not yet understood.
* The hand-off views are written with the clock ports driven ideally; the top level has not read them yet.
* Mutant 95, a lost reset on lane 0's stage-8 valid bit, survives. The reset synchronizer holds the internal reset
  for at least two edges (and the interface asks for 16 ns, at least 18 edges), and two edges flush that bit, so
  no input sequence that the specification allows can show it.
* The four-state simulation covers idle operation after both resets only, and the scan simulation covers shift
  only (no capture, no macros).
* The design is about 80% above the architecture's cell estimate; the lanes' products take most of it.
