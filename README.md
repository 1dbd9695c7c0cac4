# Lemgo-PCU

Lemgo-PCU is the conservative-raster cull and viewport front end of one graphics cluster of a desktop GPU. It takes
binary32 screen-space vertices and primitive descriptors from the geometry block, snaps the vertices to signed 14.8
fixed point, forms each triangle's edge equations in exact integers, pushes every edge out and in by half a pixel,
bounds and scissors the triangle and drops what can produce no pixel. Survivors leave in primitive order as
512-bit records, up to two per cycle, towards the rasterizer. The block has two cull lanes and seven SRAM macros,
and it is hardened flat on ASAP7 at 1.125 GHz and placed eight times in the GPU.

![Routed layout, run 08](doc/layout.png)

**Status: not signed off.** Run 08 is the first `make signoff` from a clean checkout. It built the RTL to GDS with a
new power grid, and a whole `signoff run` of its layout passed 22 checks and gave `SIGNOFF FAIL`: slack failed on
hold misses at SS and TT that the pending list did not yet name, rtl failed only because its pending row had become
stale (every register is now proved), and ir, clocks and electrical stayed open. `signoff/pending` now names every
miss of run 08 with its figure; none has a 'tool:' reason. A routed ECO stage repairs setup, hold, slew, clock-pin
slew and part of the port skew in its own timing, but its first run on run 08 stopped in detailed routing, so
these misses stand as routing left them.

## Targets and measured results

| target (specification) | limit | measured | run |
|---|---|---|---|
| compute clock at SS, 0.63 V, 100 C | 888.8 ps, setup uncertainty 27 ps | setup slack -24.9 ps on 34 of 26,279 endpoints, routed and extracted (listed miss) | run 08, signoff |
| hold at SS, TT and FF | 8 ps uncertainty | -27.0 ps at SS, -25.1 ps at FF, on the first scan inputs behind `scan_in[6]` (listed miss); every other hold, recovery and removal item met | run 08, signoff |
| fabric clock | 2.5 ns, asynchronous | met at every corner | run 08, signoff |
| scan shift | 200 MHz on both clocks | met in mode `shift` but for the same hold endpoints; every chain shifts in simulation | run 08, signoff and `make scan-sim` |
| port registers near the mean clock arrival | 5% of the period (44 ps) | 59 ps at SS on 90 of 1,256 port registers (listed miss) | run 08, signoff |
| sustained throughput | at least 1.0 primitive per lane per cycle | 1.0 (`bench_cull_rate`) | bench `test=workload` |
| latency, descriptor to record | at most 13 cycles | 13 (`bench_latency_cycles`) | bench `test=latency` |
| backlog drain | two records per cycle | 2.0 (`bench_drain_rate`) | bench `test=backpressure` |
| outline | 1.25:1, long edges west and east, 46% at the start | frozen at 186.966 x 233.168 um (43,594 um2); run 08's die is 44,041 um2 (listed miss), 51.6% routed | run 07, run 08 |
| routing layers | M1 to M7 signals, M8 and M9 supply | as set; signoff's routing and drc checks passed | run 08, signoff |
| static IR drop | at most 2% per rail, 2 mW per macro | 2.61% on both rails, at a register file (listed miss; 13.9% in run 07) | run 08, signoff |
| SLVT share | at most 35% of cells | 0% (LVT only) | run 08, `make figures` |
| idle standard-cell power | at most 15% of full load | not judged in run 08: the script's activity coverage was 98.91% against its own 99% (listed miss); run 07: 3.6% empty, 2.4% stalled | run 07 and run 08, `make figures` |
| flops behind clock gates | at least 90% | 94.5% | run 08, `make figures` |
| planned size | 100,000 cells at most | 92,077 cells after synthesis with buffers and ties (signoff's `synth_cells`) | run 08 |

Timing, power and IR figures that involve the memories rest on their typical-only models and on 2 mW per macro,
so they are estimates. Bench figures come from `make bench-check` and the sign-off of run 08; layout and timing
figures from the sign-off of run 08, recorded in `runs/signoff.csv`; the project's own figures from the scripts
named. The records in `runs/` give the tool lines behind each figure.

## RTL freeze

The RTL is frozen at commit 25ce29f. Run 07 measured 10,728.6 um2 of standard cells after synthesis, 12,496.8 um2
with the scan flops at the floorplan, and 6,973.5 um2 of macros. At 46% utilization with the macros counted, and a
1.25:1 rectangle with the long edges west and east, the core is 42,658 um2 and the die 186.966 um wide by
233.168 um high, 43,594 um2. Every RTL change from here on gives its reason from a report, a review or a failing
test.

| commit | change | reason |
|---|---|---|
| 042e4f6 | the 16 scissor shadows of `pcu_config_sync` become one vector per generate block | signoff's RTL check of run 07 could not pair 87 registers with the netlist, which named the unpacked array's flops after the 56-bit table entries; run 08's RTL check proves every register |

The change costs 448 flops their clock gate (the shadows now hold through an enable multiplexer), and run 08's
floorplan, which still sizes the core from the netlist, came out 1% larger than the frozen outline. The outline is
to be fixed in the floorplan settings before the next run.

## Building and testing

The test command is

    make test

It runs the reference model's unit tests, `signoff run signoff/pcu.toml --only lock,design,bench,coverage,mutants`
(the bench's twelve runs, line and branch coverage over all of them, and the mutants), the flow through scan
stitching and placement with timing repair, the floorplan and scan-chain check with its two bad-input cases, and
`signoff run --early` on the placed database. It ends with a line `checks: N passed, N failed`.

The whole sign-off is

    make signoff

which builds everything from a clean checkout to GDS (synthesis, scan, floorplan, placement, clock tree, routing,
the routed ECO, filler cells, GDS), writes the hand-off views, runs the project's own scripts on the final layout,
each with its bad-input case, and then `signoff run signoff/pcu.toml`, every check in both modes `func` and `shift`
at SS, TT and FF. Run 08, from a clean checkout of d55b5bf, which had no ECO stage yet, took 2 h 57 min on 8
threads up to the sign-off step, most of it in detailed routing, and the sign-off itself takes about 19 minutes.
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

* The misses of run 08 in `signoff/pending`: setup (-24.9 ps) and hold (-27.0 ps) slack, data slew on 76 pins,
  clock-pin slew (102.5 ps at TT against 60 ps on 11 pins), port-register skew (59 ps against 44 ps), and the
  static IR drop (2.61% against 2%, at a register file, where the grid study on run 07's layout gave 1.19%).
* The routed ECO stage has not yet routed to the end. Its runs on run 08 repaired every timing and slew miss
  above in their own timing, with setup at -2.0 ps, and then stopped in the third pass of detailed routing on
  `DRT-1231`, on scan pins of untouched nets. The first run's retry did not recognise the message. The second
  run's retry rerouted those nets and stopped again on another scan pin, and its last attempt was stopped by hand
  for time. A retry by pin repeats the whole detailed route and does not converge; see the run 08 record.
* The project's clock-tree script misses its own bounds: 547.6 ps of insertion at SS (bound 355.5 ps) and
  123.2 ps of skew (bound 88.9 ps). The port-register moves add to the skew.
* The idle power script gave no idle figures on run 08: 4,106 pins behind the register files' read data keep no
  activity after `read_saif`, and its coverage of 98.91% is under its own 99%. Its bad-input case failed on the
  same coverage first. Run 07's idle figures (3.6% and 2.4%) are the last ones.
* The floorplan still sizes the core from the netlist, so run 08's die (44,041 um2) is not the frozen outline
  (43,594 um2).
* The hand-off views are written with the clock ports driven ideally; the top level has not read them yet.
* Mutant 95, a lost reset on lane 0's stage-8 valid bit, survives. The reset synchronizer holds the internal reset
  for at least two edges (and the interface asks for 16 ns, at least 18 edges), and two edges flush that bit, so
  no input sequence that the specification allows can show it. Mutant 22 is now caught by the directed runs.
* The four-state simulation covers idle operation after both resets only, and the scan simulation covers shift
  only (no capture, no macros).
* The design is about 80% above the architecture's cell estimate; the lanes' products take most of it.
