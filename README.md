# Lemgo-PCU

Lemgo-PCU is the conservative-raster cull and viewport front end of one graphics cluster of a desktop GPU. It takes
binary32 screen-space vertices and primitive descriptors from the geometry block, snaps the vertices to signed 14.8
fixed point, forms each triangle's edge equations in exact integers, pushes every edge out and in by half a pixel,
bounds and scissors the triangle and drops what can produce no pixel. Survivors leave in primitive order as
512-bit records, up to two per cycle, towards the rasterizer. The block has two cull lanes and seven SRAM macros,
and it is hardened flat on ASAP7 at 1.125 GHz and placed eight times in the GPU.

![Routed layout of run 35, standard cells coloured by unit](doc/layout.png)

**Status: release 4.0 (run 35) is the current release.** Run 35 is `make signoff` from a clean checkout of 5bee2df
with the locked files beside it. Its routed ECO and every step after it ran again in the same clone at 43bdbb0, which
holds the ECO's reroute to the signal layers, and ended `SIGNOFF PASS pcu: 29 passed` and `checks: 14 passed, 0
failed` (`runs/35-slot-timing.rst`). `signoff run signoff/pcu.toml --release` on that layout passed too, with
`release` true. `doc/integration.rst` gives release 4.0's hand-off views. The pending list is empty.

Release 4.0 carries two changes against release 3.0. The layout holds 80 spare modules of 21 cells (1,680 cells on a
23.1 um grid), which every stage checks and leaves alone, and `make metal-eco` makes a logic change in them with
only the changed nets rerouted (specification, Spare cells). The position buffer lets a slot released at a gather
edge take its next vertex at that edge, so streams that reuse a slot released one or two descriptors earlier keep
the 13-cycle latency and a descriptor beat every cycle (RTL freeze, e8dddd0). The runs since release 3.0 are in
`runs/26-spare-cells.rst`, `runs/33-release-4.0.rst` and `runs/35-slot-timing.rst`. The earlier runs with spare
modules stopped at the routed ECO, whose moves of late port-register gates cost hold that its reroute could not
mend; since 5bee2df the tree stage takes those branches earlier (a free region whose port registers read late loses
its second stand-in buffer), and run 35's routed layout needed no gate move.

## Releases

A release is cut from one `make signoff` from a clean checkout of its commit, followed by
`signoff run signoff/pcu.toml --release` on that layout when every check passes. Its hand-off views are the ones
that `doc/integration.rst` describes. The landed history carries no tags, so this table is the record.

| version | commit | run | verdict | what changed |
|---|---|---|---|---|
| 1.0 | 7c53088 | run 10, from a clean checkout | `SIGNOFF OPEN`, 25 passed; hold at FF -2.5 ps on one endpoint and the clock checks listed as pending, so `--release` was not run | first hand-off views; the flow's own `clk` tree (insertion at SS 577.7 to 449.5 ps); the flow's mode covers shift's hold |
| 2.0 | afae728 | run 19, from a clean checkout of 33f9b20 taken to afae728 in placement | `SIGNOFF PASS`, 28 passed; `--release` passed | the `clk` tree's cells in SLVT; the routed ECO in rounds, each on the last round's extraction; hold met at every corner (+8.2 ps at FF); 103,496 cells, 104.8 mW |
| 3.0 | 7375028 | run 25, from a clean checkout, with the locked files beside it | `SIGNOFF PASS`, 29 passed (lock included); `--release` passed | standard cells 65.56 to 58.53 mW at full load (goal 59.0), 97.2 mW with the macros: the `clk` tree's leaf level in LVT with leaf gates of up to twenty registers, hold repair with delay cells at the tree stage, RVT twins for 85,681 cells in the routed ECO; setup +21.3 ps at SS, hold +10.4 ps at FF; 97,071 cells, 2,912 hold buffers; `hclk` skew 43.2 ps |
| 4.0 | 43bdbb0 | run 35, from a clean checkout of 5bee2df with the locked files beside it, its routed ECO and the steps after it again at 43bdbb0 | `--release`: `SIGNOFF PASS`, 29 passed; `make signoff` at 43bdbb0 (from the ECO on): `SIGNOFF PASS`, 29 passed, 14 of 14 steps | 80 spare modules of 21 cells and the metal-only ECO stage; the position buffer's slot timing (e8dddd0); free regions whose port registers read late lose their second stand-in buffer at the tree stage; the ECO's reroute held to M2 to M7; setup +27.1 ps at SS, hold +8.3 ps at FF, `clk` port window 21.9 ps; standard cells 58.17 mW, 96.9 mW with the macros; 98,271 cells |

## Targets and measured results

| target (specification) | limit | measured | run |
|---|---|---|---|
| compute clock at SS, 0.63 V, 100 C | 888.8 ps, setup uncertainty 27 ps | met: setup slack +27.1 ps, routed and extracted | run 35, signoff |
| hold at SS, TT and FF | 8 ps uncertainty | met: +32.3 ps at SS, +19.8 ps at TT, +8.3 ps at FF | run 35, signoff |
| fabric clock | 2.5 ns, asynchronous | met at every corner | run 35, signoff |
| scan shift | 200 MHz on both clocks | setup and hold met; every chain shifts in simulation | run 35, signoff and `make scan-sim` |
| port registers near the mean clock arrival | 5% of the period (44 ps) | met: 21.9 ps at SS, 20.9 ps at TT, 20.6 ps at FF | run 35, signoff |
| clock-pin slew | 60 ps at TT | met: 52.2 ps | run 35, signoff |
| data slew | 320 ps at SS | met: 285.2 ps at SS, 258.2 ps at FF | run 35, signoff |
| sustained throughput | at least 1.0 primitive per lane per cycle | 1.0 (`bench_cull_rate`); 2.000 descriptors per cycle on the slot-reuse stream | bench `test=workload` and `test=latency +then=slot_reuse` |
| latency, descriptor to record | at most 13 cycles | 13 (`bench_latency_cycles`, judged by the goals check); 13 in each of the four slot-reuse probes | bench `test=latency +then=slot_reuse`, run 35 |
| backlog drain | two records per cycle while no new record is written | 2.0 (`bench_drain_rate`) | bench `test=backpressure` |
| outline | 1.25:1, long edges west and east, at most 43,600 um2 | 186.966 x 233.168 um (43,594 um2), the frozen outline; 49.2% routed | run 35, signoff and `make figures` |
| routing layers | M1 to M7 signals, M8 and M9 supply | as set; signoff's routing and drc checks passed | run 35, signoff |
| static IR drop | at most 2% per rail, 2 mW per macro | 0.99% (6.9 mV) | run 35, signoff |
| standard-cell power at full load | at most 59.0 mW at TT (clock, sequential and combinational power) | met: 58.17 mW (9.54 + 21.41 + 27.22); release 3.0: 58.53 mW | run 35, signoff |
| power at full load | estimate | 96.9 mW at TT, with 38.71 mW in the macros | run 35, signoff |
| SLVT share | at most 35% of cells | 0.24% (the `clk` tree above its leaf level, and logic cells); RVT 83.1% | run 35, `make figures` |
| idle standard-cell power | at most 15% of full load | 7.1% empty, 6.5% stalled | run 35, `make figures` |
| flops behind clock gates | at least 90% | 94.6% | run 35, `make figures` |
| clock tree (project's bound) | insertion 355.5 ps, skew 88.9 ps | 329.9 ps and 56.0 ps at SS, 235.0 ps and 39.9 ps at FF; `hclk` skew 42.7 ps at SS (bound 250 ps) | run 35, `make figures` |
| planned size | 100,000 cells at most | 93,122 cells after synthesis with buffers and ties (signoff's `synth_cells`); 98,271 placed at run 35's sign-off (release 3.0: 97,071), 1,680 of them spare cells | run 35 |

Timing, power and IR figures that involve the memories rest on their typical-only models and on 2 mW per macro,
so they are estimates. Bench figures come from `make bench-check` and the sign-off of run 35; layout and timing
figures from the sign-off of run 35; the project's own figures from the scripts named. The records in `runs/` give
the tool lines behind each figure, and `runs/24-reports.rst` the power split and the IR drop map of run 24
(`runs/23-reports.rst`, `runs/19-reports.rst` and `runs/10-reports.rst` those of runs 23, 19 and 10); no such
excerpts were made for run 35.

## RTL freeze

The RTL is frozen at commit 25ce29f. Run 07 measured 10,728.6 um2 of standard cells after synthesis, 12,496.8 um2
with the scan flops at the floorplan, and 6,973.5 um2 of macros. At 46% utilization with the macros counted, and a
1.25:1 rectangle with the long edges west and east, the core is 42,658 um2 and the die 186.966 um wide by
233.168 um high, 43,594 um2. Since run 09 the floorplan takes exactly that outline. Every RTL change from here on
gives its reason from a report, a review or a failing test.

| commit | change | reason |
|---|---|---|
| 042e4f6 | the 16 scissor shadows of `pcu_config_sync` become one vector per generate block | signoff's RTL check of run 07 could not pair 87 registers with the netlist, which named the unpacked array's flops after the 56-bit table entries; run 08's RTL check proves every register |
| e8dddd0 | a position slot that the gather releases takes its next vertex at the release edge, and the vertex section stays awake for a waiting vertex while a descriptor can be gathered | a stream that reuses a slot released one or two descriptors earlier missed both promises of the interface (Latency and throughput): latency 14 and 15 where the limit is 13, and 0.920 descriptors per cycle where a beat of two every cycle is promised; the bench's slot-reuse test (`+test=latency +then=slot_reuse`) fails on the RTL before it |

Commit 042e4f6 costs 448 flops their clock gate (the shadows now hold through an enable multiplexer), and the netlist
grew by 1%, so run 09's floorplan starts at 46.0% of the frozen core.

## Building and testing

The test command is

    make test

It runs the reference model's unit tests, `signoff run signoff/pcu.toml --only lock,design,bench,coverage,mutants`
(the bench's twelve runs, then line and branch coverage and the mutants over them and over the workload run of
`tb/pcu_gate_tb.sv`, which checks that no section clock gate passes an edge in the idle windows), the flow through scan
stitching and placement with timing repair, the floorplan and scan-chain check with its three bad-input cases (a
moved pin, a broken chain, a grown die), the spare modules' report on the placed layout with its bad input,
`signoff run --early` on the placed database, the routed ECO's wiring copy, route verdict and check reading, its swap
of the clock tree to SLVT, and its setup, hold and power swaps by threshold voltage and the slew take-back after them, on good and bad
inputs (`make eco-copy-test`), and the metal-only ECO on a small design with its bad changes (`make metal-eco-test`). It
ends with a line `checks: N passed, N failed`.

The whole sign-off is

    make signoff

which builds everything from a clean checkout to GDS (synthesis, scan, floorplan, placement, clock tree, routing,
the routed ECO, filler cells, GDS), writes the hand-off views, runs the project's own scripts on the final layout,
each with its bad-input case, and then `signoff run signoff/pcu.toml`, every check in both modes `func` and `shift`
at SS, TT and FF. Run 35, the release run of 4.0, took 2 h 21 min on 8 threads from a clean checkout to the GDS, of
which 50 min in detailed routing (35.3 GB at the peak), and its sign-off takes about 18 min. When a round of the ECO stops,
ends a reroute or its check with violations that it cannot hand to another attempt, or runs past `ECO_TIME_LIMIT`
(120 min a round), the layout of the last round that finished goes on (the router's, if none did) and the step
`eco-applied` fails; so does a last round that still changed nets.
It is not part of CI. A stage's content stamps hold its input files' paths, so a checkout in another folder
builds every stage afresh.

The project needs these tools, which the machine image provides: `signoff` (the sign-off command, which judges
everything that `signoff help checks` lists), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7
platform, Yosys with `read_slang`, Verilator, Icarus Verilog, OpenSTA, KLayout's Python module and ImageMagick's
`convert` for the pictures. `.ci/run` installs the Debian packages it uses and stops if a tool is missing.

| command | does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `finish` | the flow, one stage at a time; a stage reruns when its inputs' content changes |
| `make eco` | on the routed database, in up to three rounds: any LVT buffer or gate that has joined the `clk` tree above its leaf level given its SLVT twin; in the first round every LVT logic cell and register with ample setup slack at SS given its RVT twin, floor by floor, and taken back where its slack falls under 30 ps; the logic cells on paths under 16 ps of setup at SS given their SLVT twins and those on paths under 8 ps of hold at FF their RVT twins (same outline and pins, so nothing is rerouted), the drivers of pins over a slew limit after the swaps given their LVT cells back, port-register gates moved towards the mean clock arrival (each to the point that leaves the most hold on the paths out of its branch, and a register of the branch whose paths out still lack hold given its RVT twin), long clock leaves split, `repair_design`, setup repair 8 ps over zero and, where it misses, hold repair on extracted parasitics; then the changed nets and their neighbours rerouted in a scratch session with every other net held, copied back, and checked with the router's checker until no violation touches them; each later round reads the layout of the round before extracted again and repairs only what that extraction misses, and the rounds end at the first that changes nothing; every run starts again from a kept copy of the router's database |
| `make handoff` | the hand-off views in `build/handoff/`, listed below |
| `make handoff-test`, `make handoff-test-bad` | the views timed at a top level against flat timing, and the same check failing on a model with one arc moved by 20 ps |
| `make bench-check`, `make early-check` | signoff's bench checks, and its early checks on the placed database |
| `make scan-sim`, `make four-state-sim`, `make figures` | the project's own checks on the final layout, and `*-test` for each bad-input case |
| `make signoff` | everything above, then the full `signoff run` |
| `make spare-report`, `make spare-report-test` | the spare modules' count, kinds, area share and reach on the final layout (`SPARE_DB=` another), and the same report failing on a layout with one module's NAND2 removed |
| `make metal-eco METAL_ECO_CHANGE=FILE` | a metal-only ECO on a routed results folder (`METAL_ECO_RESULTS=`, default the flow's): each new cell of the change on the nearest free spare cell of its master, only the changed nets rerouted with every other net held and checked, written as the flow variant `METAL_ECO_VARIANT` with its final report and GDS (`doc/integration.rst`, Spare cells and metal-only ECOs) |
| `make metal-eco-test` | the metal-only ECO on a small routed design: a change that needs a NAND2 and a flop passes and leaves every other net's wiring as it was, applied again it changes nothing, and a change that needs a kind without a spare cell or that would resize a cell fails |
| `make picture`, `make clock-picture` | the layout picture by unit for this page, with the spare modules, and the clock tree by level for a run record |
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
| `tb/` | the self-checking top-level testbench, twelve runs, and `pcu_gate_tb.sv`, which wraps it to check the section clock gates in the idle windows |
| `model/` | the bit-exact reference model, its unit tests and the case generator |
| `tests/cases/` | generated stimulus and expected records, and the bad inputs of the project's own checks |
| `constraints/` | the SDC, one file for the modes `func` and `shift` (and `flow`, the flow's own) |
| `flow/` | the Tcl flow on OpenROAD-flow-scripts: settings by stage, pins, macros, scan swap and stitching, power grid, clock tree |
| `scripts/` | floorplan and chain check, scan shift and four-state simulations, figure scripts, CI and sign-off drivers |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | the run table, a record of each run that decided something, the recorded sign-off figures, and the study scripts and the metal-only ECO trial, outside the build and CI: each study runs at the commit and on the layout that its record names, and `runs/29-trial/run.sh` on a release's layout at its release commit |

## Open items

* The routed ECO's move of late port-register gates (`flow/eco_ports.tcl`) is chosen on estimated parasitics of
  the moved nets; on run 28's layout the extraction read the scan link that it shortens 14 ps worse than that
  estimate, and the repair's hold buffers then brought reroutes that did not come clean (runs 28 to 33). Run 35
  needed no move, since the tree stage now takes late free regions earlier (5bee2df); the threshold of 10 ps and the
  15.5 ps that the bypass gains come from run 34's tree-stage study, and a layout that reads a branch more than
  30 ps late after routing would still take the ECO's move.
* The ECO's scratch reroute around the two slew buffers of run 35 came clean only in its fourth attempt: the router
  keeps its spacing to the held wiring but not its corner-spacing rule, and each check adds the held nets beside
  its violations. A fifth failed attempt stops the round.
* Mutant 12 (`|gather_valid` stuck at 1 in the cull section's wake) changes no port and is caught only by
  `tb/pcu_gate_tb.sv`, which sign-off counts for coverage and mutants but not at a release, where the design's own
  bench reads 29 of 30 mutants.
* Run 28's 0.9 ps of hold at FF after the power swap did not come from the interface cells: with them in LVT the
  swap ended at the same 0.9 ps on the same layout (run 28b). Keeping them in LVT keeps the interface paths at
  77.8 ps or more at SS inside their budgets (run 26), for at most 0.110 mW against giving all 3,902 of them RVT
  (`runs/26-interface-power.tcl` on run 26's layout).

* Hold at FF has 8.3 ps of margin in release 4.0 (release 3.0: 10.4 ps), on a scan link between two output
  registers, since the ECO's RVT twins are slower at FF too. Flat timing of a block within its top level can read hold inside the block some picoseconds worse than the
  block alone. The tree stage still repairs hold to 12 ps, and at FF every buffered input of run 24 has 20.8 ps or
  more (run 23: 6.5 ps or more), so each delay cell gives more than its path lacks.
* The tree stage's hold repair uses the kit's delay cells, which the platform bars with every `*xp*` cell: run 24
  routed 2,719 HB4xp67 without a violation, and sign-off's drc passed. Every other `*xp*` cell stays barred.
* The memories' write data still take the most hold buffers (1,266 of run 24's 2,912, 0.18 of 0.49 mW; run 23:
  3,382 of 6,156): the memories want 13 ps of hold and their clock pins come after the registers that feed them
  (294.6 against 291.3 ps on average at SS in run 24, 292.7 against 279.9 ps in run 23). In run 26 the record
  banks' gates were ICGx8DC, which drive a bank's pin about 14 ps sooner at SS than ICGx5: the write data took
  1,175 buffers for 1,266, 0.18 mW either way (`runs/24-hold-buffers.tcl` and `runs/24-hold-kinds.py` on run 26's
  final layout), while the gate's enable needs 20 to 30 ps more setup and the bank enables, which follow
  `rast_ready`, became global route's worst endpoint. The gates went back to ICGx5 (`runs/26-spare-cells.rst`).
* The spare flops stand on no chain. Behind a clock gate whose enable is tied low, sign-off's timer gives them no
  clock in either mode, so on the chains (run 26) the 67 scan inputs and scan outputs that they fed were
  unconstrained, and clocking them in functional mode would cost clock power against the goal. The chains' check
  and the scan shift simulation count them apart (on run 28's final netlist: 160 spare flops on no chain, every
  chain shifted). A metal-only ECO that uses a spare flop must stitch it into a chain in the same change if it is to
  be tested by scan; the stage allows that, and no run has done it.
* The spare modules' reach is bounded at 30 um (x plus y, centre to centre) in the specification, not the 25 um
  aimed at first: the cells beside the record banks' outer corners lie up to 25.5 um from a module in run 26.
* Two repeats that this work added are not shared yet (`duplicates --change`): the power swap's walks forward from
  the `geo_` inputs and back from the `rast_` outputs (`interface_cells` in `flow/eco_setup_vt.tcl`), and the test
  of a free spare cell in `flow/metal_eco.tcl` and `scripts/spare_report.tcl`. The testbench's `restart_run`, which
  puts every stream, record and window variable back before a second test, repeats their start values in runs of
  the same shape.
* The metal-only ECO stage has run on the small test design and on run 26's layout; its scratch
  route's handling of a pin without access, of violations between two rerouted nets and of antenna repair has
  not run there, and it adds no diode (ASAP7 has no antenna rules, and the stage's `check_antennas` report is not
  judged).
* 1,665 flops are clocked at least three cycles in four at full load while their output changes in fewer than one
  in forty (2.31 mW in run 23), 448 of them the scissor shadows, which hold through an enable multiplexer since
  commit 042e4f6. The RTL is frozen and was not changed for them.
* The ECO's power swap takes the RVT twin back from every cell of a pass whose own slack falls under 30 ps. Its five
  passes took about 12 minutes of run 24's first ECO round, and the last two floors gave only 1,956 cells.
* Data slew reaches 285.2 ps at SS against 320 ps (run 35; run 24: 295.8 ps).
* While it resizes, the ECO estimates each net that it changes from placement, and the extraction has read the
  worst endpoint 4.8 to 12.7 ps later (runs 14, 15 and 19). Aiming the resizing at 16 ps (run 20) rerouted 81 to
  129 nets, whose check did not come clean. Setup is now repaired first by SLVT twins, which reroute nothing, and
  the resizing keeps to 8 ps and repairs only a miss in later rounds. Its scratch route holds every other net as
  special wiring, against which the router keeps its spacing but not its corner-spacing rule, so each reroute is
  followed by the router's checker with every net regular, over boxes around the rerouted wiring, and the held
  nets of its violations are rerouted too. Two paths of the reroute have run only in run 17, whose ECO stopped: the
  held net of a violation that the router itself leaves is rerouted (commit 10af274), and both nets of a violation
  between two rerouted nets are routed afresh (commit f62c8b3, which has run only in a study on run 13's layout
  outside `make signoff`).
* OpenSTA's worst slack read -403.8 ps after cells were swapped on run 19's layout where every path and pin read
  27.3 ps or more, until the SDC was read again, and reading a path end after a swap or a hold query aborted run
  21's first ECO round. The ECO reads the SDC again after each swap and reads every path before it swaps; the cause
  in the timer was not traced.
* Moving late clock branches in the ECO (`ECO_INSERTION_LIMIT_PS`, left empty) rerouted 606 to 709 nets in run 17
  and did not converge in five attempts. It is no longer needed for the insertion bound.
* The output registers' leaf gates take their enable from `rast_ready`, 400 ps into the cycle, along the east edge;
  their gating checks are the closest setup paths (run 11 missed them before routing), and moving the gate copies'
  clock later moves the output registers against the port window.
* The ECO's threshold-voltage swaps read the RVT LEF by a procedure of their own that repeats the tree swap's
  reading of the SLVT LEF, which stays in `flow/eco_vt.tcl` because the tree stage's stamp holds that file. The
  study scripts of runs 18 to 21 repeat their Liberty loading (those of run 24 share `runs/study_setup.tcl`). The
  ECO's test cases share their pass-or-fail helper (`tests/cases/case_checks.tcl`), and the setup and power swap
  cases still open alike.
* Mutant 95, a lost reset on lane 0's stage-8 valid bit, survives. The reset synchronizer holds the internal reset
  for at least two edges (and the interface asks for 16 ns, at least 18 edges), and two edges flush that bit, so
  no input sequence that the specification allows can show it.
* The four-state simulation covers idle operation after both resets only, and the scan simulation covers shift
  only (no capture, no macros).
* The design is about 80% above the architecture's cell estimate; the lanes' products take most of it.
