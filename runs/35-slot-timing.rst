Runs 34 and 35: the position buffer's slot timing, and release 4.0
==================================================================

Commit e8dddd0 changes the position buffer so that a slot released at a gather edge takes its next vertex at that
edge, and keeps the vertex section awake for a waiting vertex while a descriptor can be gathered. The bench's
slot-reuse test (``+test=latency +then=slot_reuse``, 1ad3e9b) reads 14, 13, 15 and 15 edges for its four latency
probes and 0.920 descriptors per cycle for its stream on the RTL before the change, and 13 in every probe and
2.000 descriptors per cycle with it. The RTL change needs a new layout from synthesis at the frozen outline. Both
runs below are ``make signoff`` from a clean checkout with the locked files beside it and an empty build folder, on
8 threads.

Run 34
------

Run 34 was ``make signoff`` from a clean checkout of e8dddd0, the RTL change with the flow of release 4.0's earlier
attempts. Synthesis and placement came through as before (99,855 placed cells, 13,289.0 um\ :sup:`2`, placed setup
+6.2 ps on ``u_lane0.out_record[232]``; the position buffer's full bits, whose path now runs through the gather
decision, read +39.6 ps and later). The tree stage, though, left 75 port registers more than 25 ps after the mean
arrival (run 28: 4, run 25: 1):

::

    port_registers: u_record_store.rast_record\[857\]$_DFFE_PP_ stays at 360.1 ps (mean 332.9)
    port_registers: clk mean 332.9 ps, 5 registers moved, 75 left outside 25 ps

A study on its tree-stage database (placement parasitics, SS) grouped the port registers by the leaf gate above
them: every late group is an output register group of twenty on an ICGx5 leaf gate, below a free region that
carries two stand-in BUFx4f ahead of its BUFx12, and the latest read 28.7 ps after the mean. The second BUFx4f was
added in run 11, when the output registers' leaf gates took the clock 60 ps ahead of the mean; it costs 15.5 ps at
SS in run 34's tree. The regions along the east edge also sit up to 20 um of wire from their taps (first buffer
inputs at 232.8 to 250.7 ps). Since run 28's routed layout read such branches 47 to 62 ps after the mean against
the 44.4 ps window, run 34 would have left the routed ECO to move some thirty leaf gates. It was stopped in
detailed routing, 46 minutes in, when run 35 reached global route, so that the two did not route together.

Two ways to take those branches earlier were tried on the same database:

.. list-table::
   :header-rows: 1

   * - change on run 34's tree-stage database
     - latest port register after the mean
     - worst hold at FF before repair
   * - none
     - 32.3 ps (28.7 ps on a leaf gate)
     - +11.4 ps
   * - each late leaf gate moved onto an earlier point of its tree (the routed ECO's ``advance_port_gates``, window
       15 ps, aimed at the mean)
     - 62.3 ps: 38 gates moved, and the stand-in nets that took them slowed every gate below them
     - -20.7 ps
   * - a free region whose latest port register reads over 10 ps loses its second stand-in buffer
     - 19.0 ps (13.0 ps on a leaf gate): 17 regions
     - +5.3 ps

So 5bee2df takes the second buffer out of such regions at the tree stage (``flow/free_region_bypass.tcl``), before
the single port registers move and before hold repair.

Run 35
------

Run 35 is ``make signoff`` from a clean checkout of 5bee2df. Its tree stage bypassed the same 17 regions and left no
port register more than 25 ps from the mean:

::

    free_regions: 17 free regions without their second buffer
    port_registers: clk mean 331.5 ps, 0 registers moved, 0 left outside 25 ps

The tree stage's hold repair added 1,292 buffers (run 34: 1,268) and left setup at +17.8 ps against its 25 ps aim,
global route had no overflow, and its repair left setup at +14.7 ps and added 87 hold buffers.

Detailed routing ended with no violation in 49.7 min (35.3 GB at the peak). The routed layout needed no port
move: on its extraction the ECO read every port register within 30 ps of the mean (the window at which it moves a
branch) and hold at FF met before any repair.

::

    eco before: setup 27.1 ps (slow), hold 8.3 ps (fast), 0 slew misses, 0 clock pins over 60 ps at typical (worst 52.2 ps)
    port_registers: clk mean 300.1 ps, 0 registers moved, 0 left outside 30 ps
    eco_ports: 0 gates moved, 0 of their registers take RVT twins for hold

The power swap gave 81,620 cells their RVT twins and 10 logic cells their SLVT twins. ``repair_design`` buffered
one net that it read over its slew limit (2 buffers), and the reroute of the 11 nets around them came clean in its
fourth attempt (5, 5 and 5 violations in the checks of the first three, each adding the held nets beside them). The
second round changed nothing.

Sign-off on that layout (``signoff run --record``, since ``make signoff``'s own comparison was with release 3.0's
figures) passed every check but one: ``routing`` failed ``top_layer: 1 nets above M7: net9915 on M8 at 134.224
182.276 um``. net9915 was one of the rerouted nets. The ECO's scratch reroute reads the layout as DEF, which carries
no routing layers, so its router was free to use M8 and M9, the supply layers; earlier reroutes had not needed
them. 2af568a and 43bdbb0 hold that router to MIN_ROUTING_LAYER and MAX_ROUTING_LAYER (``set_routing_layers``;
``detailed_route``'s own layer options are deprecated and stopped the first try at the ECO's first reroute,
DRT-0509). ``make signoff`` in run 35's clone, taken to that commit, then ran the routed ECO again from the router's
database and every step after it; the stages before the ECO were up to date, since their inputs had not changed.

The second pass repeated the first round's decisions figure for figure (the same swaps, the same two slew buffers,
0 gates moved); its reroute of 11 nets came clean in the fourth attempt again, now with 20 nets, and the second
round changed nothing. ``signoff run signoff/pcu.toml --release`` on that layout, from the main checkout at
43bdbb0, passed:

::

    PASS  routing      6 of 6 items passed, 805 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS pcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff``'s own steps in the clone at 43bdbb0, from the ECO on, took 1 h 28 min (13.2 GB at the peak) and
ended:

::

    SIGNOFF PASS pcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    checks: 14 passed, 0 failed

The project's own figures on the final layout: 80 complete spare modules (211.1 um\ :sup:`2`, 1.53% of the
standard-cell area, the farthest cell 25.5 um from a module), 8 chains shifted without a mismatch (1,699 flops on
each of seven, 581 on the eighth, 160 spare flops on none), idle standard-cell power 7.1% of full load empty and
6.5% stalled, 94.6% of flops gated, SLVT 0.24%, and the views' twelve interface figures within 4.3 ps of flat
timing at a top level.

.. list-table:: Release 3.0 against release 4.0, sign-off figures
   :header-rows: 1

   * - figure
     - run 25 (release 3.0)
     - run 35 (release 4.0)
   * - setup at SS / hold at FF, TT, SS
     - +21.3 / +10.4, +17.6, +32.5 ps
     - +27.1 / +8.3, +19.8, +32.3 ps
   * - ``clk`` port window at SS (limit 44.4)
     - 27.4 ps
     - 21.9 ps
   * - standard-cell power at TT (clock + sequential + combinational)
     - 58.53 mW (9.80 + 21.31 + 27.41)
     - 58.17 mW (9.54 + 21.41 + 27.22)
   * - power with the macros
     - 97.19 mW
     - 96.88 mW
   * - synthesized cells, placed cells
     - 92,077, 97,071
     - 93,122, 98,271 (1,680 spare cells)
   * - IR drop
     - 0.89%
     - 0.99%

The hold margin at FF fell to 8.3 ps, on the scan link from ``u_record_store.rast_record[789]`` to
``rast_record[914]``: the output registers below the bypassed regions are clocked about 15 ps earlier than in run
34's tree, and the tree stage's hold repair aims only at 12 ps on placement estimates.

The metal-only ECO trial, ``runs/29-trial/run.sh``, ran in a clean clone of d61c13b on the first pass's layout (the
one with net9915 on M8), not on the final one. ``make metal-eco`` put the trial's inverter on ``CULL_MODE.BACK`` into
``spare_x03y02_inv_0``, 12.1 um from its connections, and rerouted 4 nets with every other net held. Its sign-off
against that layout passed frozen, equiv, rtl, structure, lvs, drc, slack, clocks and the other layout and timing
checks; the bench failed, and with it gatesim, coverage, mutants, power and ir, as they must for a change of
function that the testbench's reference model does not make, and routing failed on net9915, which the change had
not touched.

The trial ran again on release 4.0's final layout (run 35's results after its ECO at 43bdbb0), in a clean clone of
43bdbb0 with a build folder of its own, 27 min in all. ``make metal-eco`` put the inverter into the same
``spare_x03y02_inv_0``, 12.1 um from its connections; the reroute's first check found 2 violations, one net beside
them was rerouted as well, and the second check found none, so 4 nets were rerouted with every other net held. Its
sign-off (``SIGNOFF FAIL pcu-trial``, 21 passed) passed frozen, equiv, rtl, structure, lvs, drc, routing, slack,
clocks and the other layout and timing checks. The bench (0 of 12), gatesim (0 of 24), coverage, mutants, power
and ir failed, as they must for a change of function that the testbench's reference model does not make.

Not run for run 35: the by-cause power and hold studies of earlier runs, and the report excerpts of
``runs/24-reports.rst``.

