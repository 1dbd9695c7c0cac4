# Lemgo-PCU

Lemgo-PCU is the conservative-raster cull and viewport front end of one graphics cluster of a desktop GPU. It takes
binary32 screen-space vertices and primitive descriptors from the geometry block, snaps the vertices to signed 14.8
fixed point, forms each triangle's edge equations in exact integers, pushes every edge out and in by half a pixel,
bounds and scissors the triangle and drops what can produce no pixel. Survivors leave in primitive order as
512-bit records, up to two per cycle, towards the rasterizer. The block has two cull lanes and seven SRAM macros,
and it is hardened flat on ASAP7 at 1.125 GHz and placed eight times in the GPU.

![Routed layout of run 16, standard cells coloured by unit](doc/layout.png)

**Status: `SIGNOFF PASS` at run 16.** The figures below come from run 16: the routed layout of run 13 (`make
signoff` from a clean checkout of commit 3b36bf2, 2 h 13 min on 8 threads to the routed database), with `make
signoff` resumed in the same clone at the routed ECO with commit fa949fa. Every earlier stage's content stamp was
unchanged, so only the ECO and what follows reran (1 h 36 min). Its own sign-off step ended `SIGNOFF PASS pcu: 28
passed` (`runs/16-eco-rounds.rst`); the clone has no locked limits beside it, so `lock` was judged by `signoff run
--only lock` in the project's checkout, and passed. `make signoff` itself ended with 11 of its 12 steps passed:
the project's clock tree script misses its own insertion bound, which is not a limit of the specification. The
ECO's check boxes and its reroute of held nets after the router's own violations came after fa949fa; run 17,
which added them and moved late clock branches for the insertion bound, stopped in the ECO's first round and was
ended by hand (`runs/17-late-branches.rst`). `signoff run --release` on run 16's layout also ended
`SIGNOFF PASS pcu: 28 passed`, but no release was cut: release 1.0 (commit 7c53088, tagged `v1.0`, run 10) is still
the latest, and its hand-off views are those that `doc/integration.rst` describes. The pending
list has no signoff row and no 'tool:' reason.

| pending row | run 16 figure | cause |
|---|---|---|
| `clock_insertion_slow` (project) | 362.7 ps at SS against 355.5 ps; 242.7 ps at FF passes | distance from the south-edge pin and two gate levels, trunk at normal width; three trees tried (runs 10, 12, 13); moving the late branches in the ECO (run 17) brought 60 hold buffers and a reroute of 606 to 709 nets, and the ECO stopped in its fourth check |

Closed since run 15: setup at SS (+8.1 ps, run 15: -4.4 ps), by ECO rounds that read each round's layout extracted
again. Closed since run 13: the port window (32.7 ps at SS, limit 44.4 ps) and the routed ECO, which reroutes with
every other net held and checks its rerouted nets with the router's checker.

## Targets and measured results

| target (specification) | limit | measured | run |
|---|---|---|---|
| compute clock at SS, 0.63 V, 100 C | 888.8 ps, setup uncertainty 27 ps | met: setup slack +8.1 ps, routed and extracted | run 16, signoff |
| hold at SS, TT and FF | 8 ps uncertainty | met: +24.9 ps at SS, +14.8 ps at TT, +6.2 ps at FF | run 16, signoff |
| fabric clock | 2.5 ns, asynchronous | met at every corner | run 16, signoff |
| scan shift | 200 MHz on both clocks | setup and hold met; every chain shifts in simulation | run 16, signoff and `make scan-sim` |
| port registers near the mean clock arrival | 5% of the period (44 ps) | met: 32.7 ps at SS, 26.8 ps at TT, 23.4 ps at FF | run 16, signoff |
| clock-pin slew | 60 ps at TT | met: 44.7 ps | run 16, signoff |
| data slew | 320 ps at SS | met: 278.3 ps | run 16, signoff |
| sustained throughput | at least 1.0 primitive per lane per cycle | 1.0 (`bench_cull_rate`) | bench `test=workload` |
| latency, descriptor to record | at most 13 cycles | 13 (`bench_latency_cycles`, judged by the goals check) | bench `test=latency`, run 16 |
| backlog drain | two records per cycle | 2.0 (`bench_drain_rate`) | bench `test=backpressure` |
| outline | 1.25:1, long edges west and east, at most 43,600 um2 | 186.966 x 233.168 um (43,594 um2), the frozen outline; 50.2% routed | run 16, signoff and `make figures` |
| routing layers | M1 to M7 signals, M8 and M9 supply | as set; signoff's routing and drc checks passed | run 16, signoff |
| static IR drop | at most 2% per rail, 2 mW per macro | 0.89% (6.2 mV) | run 16, signoff |
| power at full load | estimate | 103.2 mW at TT | run 16, signoff |
| SLVT share | at most 35% of cells | 0% (LVT only) | run 16, `make figures` |
| idle standard-cell power | at most 15% of full load | 7.5% empty, 6.9% stalled | run 16, `make figures` |
| flops behind clock gates | at least 90% | 94.5% | run 16, `make figures` |
| clock tree (project's bound) | insertion 355.5 ps, skew 88.9 ps | 362.7 ps (listed miss) and 60.2 ps at SS, 242.7 ps and 41.1 ps at FF | run 16, `make figures` |
| planned size | 100,000 cells at most | 92,077 cells after synthesis with buffers and ties (signoff's `synth_cells`); 103,496 placed at run 16's sign-off, as at run 13's | runs 13 and 16 |

Timing, power and IR figures that involve the memories rest on their typical-only models and on 2 mW per macro,
so they are estimates. Bench figures come from `make bench-check` and the sign-off of run 16; layout and timing
figures from the sign-off of run 16, recorded in `runs/signoff.csv`; the project's own figures from the scripts
named. The records in `runs/` give the tool lines behind each figure, and `runs/10-reports.rst` the power split and
the IR drop map of run 10 (those of runs 12 and 13 were not excerpted).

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
stitching and placement with timing repair, the floorplan and scan-chain check with its three bad-input cases (a
moved pin, a broken chain, a grown die), `signoff run --early` on the placed database, and the routed ECO's wiring
copy, route verdict and check reading on good and bad inputs (`make eco-copy-test`). It ends with a line
`checks: N passed, N failed`.

The whole sign-off is

    make signoff

which builds everything from a clean checkout to GDS (synthesis, scan, floorplan, placement, clock tree, routing,
the routed ECO, filler cells, GDS), writes the hand-off views, runs the project's own scripts on the final layout,
each with its bad-input case, and then `signoff run signoff/pcu.toml`, every check in both modes `func` and `shift`
at SS, TT and FF. Run 13, from a clean checkout of 3b36bf2, took 2 h 13 min on 8 threads up to the finished
layout, of which 53 min in detailed routing; run 16, resumed in the same clone at the ECO with fa949fa, took
1 h 36 min, of which 53 min in the ECO (three rounds) and 13 min for the sign-off itself. When a round of the ECO
stops, ends a reroute or its check with violations that it cannot hand to another attempt, or runs past
`ECO_TIME_LIMIT` (120 min a round), the layout of the last round that finished goes on (the router's, if none
did) and the step `eco-applied` fails; so does a last round that still changed nets.
It is not part of CI. A stage's content stamps hold its input files' paths, so a checkout in another folder
builds every stage afresh.

The project needs these tools, which the machine image provides: `signoff` (the sign-off command, which judges
everything that `signoff help checks` lists), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7
platform, Yosys with `read_slang`, Verilator, Icarus Verilog, OpenSTA, KLayout's Python module and ImageMagick's
`convert` for the pictures. `.ci/run` installs the Debian packages it uses and stops if a tool is missing.

| command | does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `finish` | the flow, one stage at a time; a stage reruns when its inputs' content changes |
| `make eco` | on the routed database, in up to three rounds: port-register gates moved towards the mean clock arrival, long clock leaves split, `repair_design`, setup repair 8 ps over zero and, where it misses, hold repair on extracted parasitics; then the changed nets and their neighbours rerouted in a scratch session with every other net held, copied back, and checked with the router's checker until no violation touches them; each later round reads the layout of the round before extracted again and repairs only what that extraction misses, and the rounds end at the first that changes nothing; every run starts again from a kept copy of the router's database |
| `make handoff` | the hand-off views in `build/handoff/`, listed below |
| `make handoff-test`, `make handoff-test-bad` | the views timed at a top level against flat timing, and the same check failing on a model with one arc moved by 20 ps |
| `make bench-check`, `make early-check` | signoff's bench checks, and its early checks on the placed database |
| `make scan-sim`, `make four-state-sim`, `make figures` | the project's own checks on the final layout, and `*-test` for each bad-input case |
| `make signoff` | everything above, then the full `signoff run` |
| `make picture`, `make clock-picture` | the layout picture by unit for this page, and the clock tree by level for a run record |
| `make report-excerpts` | the power split by kind and by unit, idle power and the IR drop per rail with its map, from a sign-off folder |
| `make cases` | regenerates `tests/cases/` from the reference model |

## Hand-off views

The cluster places eight copies of `pcu` from views that `make handoff` writes into `build/handoff/`. They are
taken from the flow's final layout, or from another finished results folder given as `HANDOFF_RESULTS=...`, and
the target lists them when it ends. None of them is committed. `doc/integration.rst` is written for the engineer
who places the copies.

| view | file |
|---|---|
| layout | `pcu.gds` |
| abstract | `pcu.lef`: signal pins as placed on their edges, obstructions on M1 to M7, VDD and VSS on M8 and M9 |
| timing, mode `func` | `pcu_ss.lib` for setup, `pcu_ff.lib` for hold |
| netlist | `pcu.v` |
| parasitics | `pcu.spef`, one file for SS, TT and FF, since the kit has one RC set |
| constraints | `pcu_func.sdc` and `pcu_shift.sdc`, plain SDC of each mode |
| notes | `notes.txt`, with the clock arrivals that the port budgets count from |

Each model is written in an openroad session of its own, with the clock ports driven ideally, and every arc
includes the block's own clock insertion. `write_timing_model` sets the SDC's derates aside, so the flow times every
port with and without them and adds the difference to the arcs. The SS model therefore holds the late figures and
the FF model the early ones. The resets keep the nominal arcs, because `set_max_delay` bounds their paths.

`make handoff-test` checks the views the way a top level uses them. It places one `pcu` from the abstract LEF in a
small top netlist, loads both models and applies the `func` budgets at the instance pins, counted from the arrivals
in `notes.txt`. It then compares the worst input and output slack of each interface (setup at SS, hold at FF) with
flat timing of the hand-off netlist and SPEF, read as sign-off reads it. Each figure may differ by 2% of the
compute period (17.8 ps). `make handoff-test-bad` moves one clock-to-output arc of the FF model by 20 ps and passes
only when the check fails on it.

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

* The project's miss of run 16 in the table at the top. It eases no target of the specification.
* While it repairs, the ECO estimates each net that it changes from placement: in run 16 its second round
  estimated its pin swaps at +14.9 ps and the extraction of its layout read +8.1 ps. The rounds make up for that
  from extraction, but a round's repair still aims from the estimate. Its scratch route holds every other net as
  special wiring, against which the router keeps its spacing but not its corner-spacing rule, so each reroute is
  followed by the router's checker with every net regular, and the held nets of its violations are rerouted too.
  Since run 16 the checker runs over boxes around the rerouted wiring rather than over each net's extent, and the
  held net of a violation that the router itself leaves is rerouted as well (commits 34164f9 and 10af274); both
  ran in run 17 and did their part, but that run's ECO stopped, and neither has run in a `make signoff` that
  finished. A violation between two rerouted nets stopped run 17's ECO, at an 18 x 14 nm patch that the router
  wrote and its own count of zero left out; since then both nets of such a violation are routed afresh in the
  next attempt, which has not run yet.
* The clock tree misses the project's insertion bound at SS (362.7 ps against 355.5 ps); its skew bound is met
  (60.2 ps). The Clock tree section of the specification says what limits the insertion. A double-width trunk took
  about 40 ps off at the tree stage, but the router could not clear its rect-only violations (run 11). The latest
  registers at SS are 19 free groups behind two stand-in BUFx4f. The ECO can take them to earlier points of their
  trees in its first round (`ECO_INSERTION_LIMIT_PS`, left empty). In run 17 a limit of 350 ps moved 22 branches
  and one leaf gate, at the cost of 60 hold buffers and a reroute of 606 nets, which grew to 709 over four
  attempts as held neighbours of violations joined it (69, then 35 violations with held nets); the fourth check
  stopped the ECO on the patch above, and the router's layout went on. The same round with those two nets routed
  afresh, run alone outside `make signoff`, stopped after its fifth attempt with 12 violations left (15 at the
  fourth), so this way to the bound needs fewer rerouted nets or a route that keeps those rules against held
  wiring.
* The output registers' leaf gates take their enable from `rast_ready`, 400 ps into the cycle, along the east edge;
  their gating checks are the closest setup paths (run 11 missed them before routing), and moving the gate copies'
  clock later moves the output registers against the port window.
* The fabric clock's builder no longer balances its gated and ungated registers: 85.7 ps of skew at SS against a
  bound of 250 ps (run 16).
* Mutant 95, a lost reset on lane 0's stage-8 valid bit, survives. The reset synchronizer holds the internal reset
  for at least two edges (and the interface asks for 16 ns, at least 18 edges), and two edges flush that bit, so
  no input sequence that the specification allows can show it.
* The four-state simulation covers idle operation after both resets only, and the scan simulation covers shift
  only (no capture, no macros).
* The design is about 80% above the architecture's cell estimate; the lanes' products take most of it.
