# Lemgo-PCU

Lemgo-PCU is the conservative-raster cull and viewport front end of one graphics cluster of a desktop GPU. It takes
binary32 screen-space vertices and primitive descriptors from the geometry block, snaps the vertices to signed 14.8
fixed point, forms each triangle's edge equations in exact integers, pushes every edge out and in by half a pixel,
bounds and scissors the triangle and drops what can produce no pixel. Survivors leave in primitive order as
512-bit records, up to two per cycle, towards the rasterizer. The block has two cull lanes and seven SRAM macros,
and it is hardened flat on ASAP7 at 1.125 GHz and placed eight times in the GPU.

![Routed layout, run 07](doc/layout.png)

**Status: not signed off.** Run 07 took the frozen RTL from synthesis to GDS, and the full `signoff run` in both
modes passed 23 checks and failed 5 (slack, clocks, electrical, ir, rtl). Every miss stands in `signoff/pending`
with its figure and cause, and none has a 'tool:' reason; the largest is the static IR drop. With the pending list
as committed, a `signoff run --only clocks` on the same layout ended open, and every other failed check of the full
run was already open; the whole run has not been repeated with the final list. The RTL is frozen (see below).

## Targets and measured results

| target (specification) | limit | measured | run |
|---|---|---|---|
| compute clock at SS, 0.63 V, 100 C | 888.8 ps, setup uncertainty 27 ps | setup slack -23.0 ps on 24 of 26,295 endpoints, routed and extracted (listed miss) | run 07, signoff |
| hold at FF | 8 ps uncertainty | -4.9 ps on 5 scan inputs (listed miss); every other hold, recovery and removal item met | run 07, signoff |
| fabric clock | 2.5 ns, asynchronous | met at both corners | run 07, signoff |
| scan shift | 200 MHz on both clocks | met in mode `shift` but for the same 5 hold endpoints; every chain shifts in simulation | run 07, signoff and `make scan-sim` |
| port registers near the mean clock arrival | 5% of the period (44 ps) | 66 ps at SS on 33 of 1,257 port registers (listed miss) | run 07, signoff |
| sustained throughput | at least 1.0 primitive per lane per cycle | 1.0 (`bench_cull_rate`) | bench `test=workload` |
| latency, descriptor to record | at most 13 cycles | 13 (`bench_latency_cycles`) | bench `test=latency` |
| backlog drain | two records per cycle | 2.0 (`bench_drain_rate`) | bench `test=backpressure` |
| outline | 1.25:1, long edges west and east, 46% at the start | 186.966 x 233.168 um die (43,594 um2), 45.6% at the floorplan, 51.5% routed | run 07 |
| routing layers | M1 to M7 signals, M8 and M9 supply | as set; signoff's routing check passed with no violation | run 07, signoff |
| static IR drop | at most 2% per rail, 2 mW per macro | 13.7% on VDD, 13.9% on VSS (listed miss) | run 07, signoff |
| SLVT share | at most 35% of cells | 0% (LVT only) | run 07, `make figures` |
| idle standard-cell power | at most 15% of full load | 3.6% empty (2.50 mW), 2.4% stalled with every queue full (1.71 mW), against 70.4 mW at full load, at TT with the SPEF | run 07, `make figures` |
| flops behind clock gates | at least 90% | 98.1% | run 07, `make figures` |
| planned size | 100,000 cells at most | 82,829 cells after synthesis (signoff's `synth_cells`, with buffers and ties: 89,914) | run 07 |

Timing, power and IR figures that involve the memories rest on their typical-only models and on 2 mW per macro,
so they are estimates. Bench figures come from `make bench-check` at commit 25ce29f; layout and timing figures from
the sign-off of run 07, recorded in `runs/signoff.csv`; the project's own figures from the scripts named. The
records in `runs/` give the tool lines behind each figure.

## RTL freeze

The RTL is frozen at commit 25ce29f. Run 07 measured 10,728.6 um2 of standard cells after synthesis, 12,496.8 um2
with the scan flops at the floorplan, and 6,973.5 um2 of macros. At 46% utilization with the macros counted, and a
1.25:1 rectangle with the long edges west and east, the core is 42,658 um2 and the die 186.966 um wide by
233.168 um high, 43,594 um2. Every RTL change from here on gives its reason from a report, a review or a failing
test.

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
filler cells, GDS), writes the hand-off views, runs the project's own scripts on the final layout, each with its
bad-input case, and then `signoff run signoff/pcu.toml`, every check in both modes `func` and `shift` at SS and FF.
Run 07 took about two and a half hours on 8 threads, most of it in detailed routing; it is not part of CI.

The project needs these tools, which the machine image provides: `signoff` (the sign-off command, which judges
everything that `signoff help checks` lists), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7
platform, Yosys with `read_slang`, Verilator, Icarus Verilog, OpenSTA and KLayout's Python module. `.ci/run`
installs the Debian packages it uses and stops if a tool is missing.

| command | does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | the flow, one stage at a time; a stage reruns when its inputs' content changes |
| `make handoff` | GDS, abstract LEF, Liberty at SS and FF (each written in a session of its own), netlist, SPEF and SDC in `build/handoff/` |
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

* The five sign-off failures in `signoff/pending`: static IR drop (13.9% against 2%), setup (-23 ps) and hold
  (-4.9 ps) slack, port-register skew (66 ps against 44 ps), clock-pin slew (94.7 ps at TT against 60 ps on 15
  pins), slew on 44 data pins, and the RTL check's register matching in `scissor_q`. No ECO stage on the routed database is written yet, and the power grid needs stronger straps over
  the record macros.
* The project's clock-tree script misses its own bounds: 502.8 ps of insertion at SS (bound 355.5 ps) and 105.5 ps
  of skew (bound 88.9 ps).
* The abstract LEF and the Liberty views at SS and FF of run 07 were written, each corner in a session of its own,
  but `make handoff` as one target has not been run. The Liberty views keep the SDC's driving cell on the clock
  ports, which counts that cell into every arc.
* `make signoff` has not been run as one command from a clean checkout. Its stages were run one by one for run 07
  (the flow to GDS, the project's scripts and their bad inputs, and two full `signoff run`s).
* Two mutants survive: a lost reset on a lane's stage-8 valid bit, which the minimum reset length flushes, and a
  stuck bit in a constant of the stage-8 determinant adder of lane 1.
* The four-state simulation covers idle operation after both resets only, and the scan simulation covers shift
  only (no capture, no macros).
* The design is about 80% above the architecture's cell estimate; the lanes' products take most of it.
