Runs
====

One row per run of the flow that decided something. Timing is at the slow corner in the functional mode, from
OpenSTA on the placed database with placement parasitics and ideal clocks. Hold is at the fast corner before any
hold repair. Overflow is from a global route, where one was run. Power is sign-off's ``power_mw`` at full load at
TT, with the macros' estimate, as ``runs/signoff.csv`` recorded it at the run's record commit or the run's sign-off
printed it; the standard cells' share (clock, sequential and combinational power) is given where the run's sign-off
report was still at hand. Each power figure rests on the testbench and workload of the run's own commit.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - standard-cell area
     - hold buffers, tree + global route
     - cells at the end, without fill and tap
     - power at full load, TT (signoff)
     - record
   * - 01
     - 2351342
     - global route (study)
     - -181.8 ps, no repair
     - -12.8 ns
     - not measured
     - 0
     - not run
     - 11,611 um\ :sup:`2`
     - no tree
     - not recorded
     - not measured
     - first placement of the full RTL
   * - 02
     - 2351342 with scan and repair
     - placement and repair
     - -146.3 ps
     - -10.0 ns
     - not measured
     - not run
     - not run
     - 12,000 um\ :sup:`2` at the floorplan
     - no tree
     - not recorded
     - not measured
     - scan flops and timing repair at placement
   * - 03
     - a97417a
     - placement and repair
     - -141.3 ps
     - -3.3 ns
     - -0.2 ps
     - not run
     - not run
     - 12,443 um\ :sup:`2` at the floorplan, 13,113 placed
     - no tree
     - not recorded
     - not measured
     - stage-9 adders as kept blocks
   * - 04
     - fc2d557
     - placement and repair
     - -4.8 ps
     - -0.04 ns
     - 0.0 ps
     - not run
     - not run
     - 12,542 um\ :sup:`2` at the floorplan, 13,025 placed
     - no tree
     - not recorded
     - not measured
     - stage-8 constants through a kept adder
   * - 06
     - RTL of 600e94b, flow of 25ce29f
     - global route; detailed route stopped
     - -59.8 ps at global route
     - -0.59 ns
     - -48.1 ps at global route, repair running
     - 0
     - 20,170 at 90% of the first pass, stopped
     - 12,942 um\ :sup:`2` placed, +9.0% in hold buffers at the clock tree
     - 1,743 + not run
     - not recorded
     - not measured
     - first clock tree and global route
   * - 07
     - RTL of 25ce29f, flow of 9b7a79d
     - GDS and full sign-off
     - -23.0 ps (signoff, extracted)
     - -0.13 ns
     - -4.9 ps (signoff, FF)
     - 0
     - 0 (router); signoff's drc passed
     - 14,818 um\ :sup:`2` (signoff), 12,497 at the floorplan
     - 1,294 + 563
     - 113,648 (signoff)
     - 109.1 mW (standard cells 70.4)
     - first full pass to GDS and sign-off
   * - 08
     - d55b5bf from a clean checkout (``make signoff``)
     - GDS and full sign-off; the ECO stopped in detailed routing
     - -24.9 ps (signoff, extracted)
     - -0.28 ns
     - -27.0 ps (signoff, SS)
     - 0
     - 0 (router); signoff's drc passed
     - 15,124 um\ :sup:`2` (signoff), 13,105 placed
     - 1,052 + 1,766
     - 117,361
     - 111.1 mW
     - new power grid (IR 13.9% to 2.61%), port registers, RTL check proved
   * - 09
     - 11a0a9a from a clean checkout (``make signoff``)
     - GDS and full sign-off; the ECO stopped in detailed routing and was not applied
     - +6.6 ps (signoff, extracted)
     - 0
     - -21.5 ps (signoff, FF, shift); -2.3 ps in func
     - 0
     - 0 (router); signoff's drc passed
     - 15,099 um\ :sup:`2` (signoff)
     - 19,763 + 657
     - 116,727
     - 111.6 mW
     - frozen outline, M8 and M9 every 10.8 um (IR 2.61% to 1.05%), memory leaves split, margins before routing

   * - 10
     - 7c53088 from a clean checkout (``make signoff``), release 1.0
     - GDS and full sign-off; the ECO stopped on GRT-0703 and was not applied
     - +18.6 ps (signoff, extracted)
     - 0
     - -2.5 ps (signoff, FF, func and shift, 1 endpoint)
     - 0
     - 0 (router); signoff's drc passed
     - 14,439 um\ :sup:`2` (signoff)
     - 12,125 + 740
     - 107,349
     - 102.0 mW
     - the flow's own tree on clk (insertion at SS 577.7 to 449.5 ps), flow mode covers shift's hold, hand-off views

   * - 11
     - c07a349 from a clean checkout (``make signoff``)
     - stopped in detailed routing, no sign-off
     - -16.3 ps at global route (func, SS, placement parasitics)
     - not measured
     - met at the global route's repair (12 ps margin)
     - 0
     - 30 rect-only on the double-width trunk nets after 31 passes
     - not measured
     - 9,628 + 500
     - not measured
     - not measured
     - shallower tree with bisected groups and stand-in buffers, double-width trunk

   * - 12
     - 2af9e5c from a clean checkout (``make signoff``)
     - GDS and full sign-off; the ECO's reroute was stopped in its third pass and not applied
     - +1.2 ps (signoff, extracted)
     - 0
     - +4.6 ps (signoff, FF, func and shift)
     - 0
     - 0 (router); signoff's drc passed
     - 14,190 um\ :sup:`2` (signoff)
     - 7,392 + 388
     - 102,754 (signoff's placed cells)
     - 102.9 mW
     - balanced tree at normal width with stand-in buffers, scan chains by leaf; hold and port skew met
   * - 13
     - 3b36bf2 from a clean checkout, resumed at the ECO with c994b31 (``make signoff``)
     - GDS and full sign-off; the ECO's reroute ended with 15 violations and was not applied
     - -2.7 ps on 1 endpoint (signoff, extracted)
     - -0.003 ns (signoff, the one endpoint)
     - +6.2 ps (signoff, FF, func and shift)
     - 0
     - 0 (router); signoff's drc passed
     - 14,282 um\ :sup:`2` (signoff)
     - 8,065 + 276
     - 103,496 (signoff's placed cells)
     - 103.2 mW
     - wide leaves cut, heavy taps split, 35% slew margin at global route; both slew classes and the tree's skew met
   * - 14
     - run 13's clone resumed at the ECO with d895ce3 (``make signoff``)
     - GDS and full sign-off; the ECO rerouted 4 nets with every other net held and was applied
     - -4.7 ps on 1 endpoint (signoff, extracted)
     - -0.005 ns (signoff, the one endpoint)
     - +6.2 ps (signoff, FF, func and shift)
     - 0
     - 2 corner-spacing violations at rerouted nets (signoff's routing; 1 in its drc)
     - 14,282 um\ :sup:`2` (signoff)
     - 8,065 + 276
     - run 13's, no cell added
     - 103.2 mW
     - held-net reroute in a scratch session; port window met (32.7 ps)
   * - 15
     - run 13's clone resumed at the ECO with 1a5c075 (``make signoff``)
     - GDS and full sign-off; the ECO rerouted 77 nets in three checked attempts and was applied
     - -4.4 ps on 1 endpoint (signoff, extracted)
     - -0.004 ns (signoff, the one endpoint)
     - +6.2 ps (signoff, FF, func and shift)
     - 0
     - 0 (router and ECO's check); signoff's routing and drc passed
     - 14,282 um\ :sup:`2` (signoff)
     - 8,065 + 276
     - run 13's, 2 cells resized
     - 103.2 mW
     - ECO checked at its rerouted nets, setup repair 8 ps over zero; only setup and the insertion bound open
   * - 16
     - run 13's clone resumed at the ECO with fa949fa (``make signoff``)
     - GDS and full sign-off, ``SIGNOFF PASS``; the ECO ran three rounds (77, 7 and 0 nets rerouted) and was applied
     - +8.1 ps (signoff, extracted)
     - 0 (signoff)
     - +6.2 ps (signoff, FF, func and shift)
     - 0
     - 0 (router and ECO's check); signoff's routing and drc passed
     - 14,282 um\ :sup:`2` (signoff)
     - 8,065 + 276
     - 103,496 (signoff's placed cells)
     - 103.2 mW
     - ECO rounds, each reading the last round's layout extracted; only the project's insertion bound open
   * - 17
     - run 13's clone resumed at the ECO with a75ae62 (``make signoff``, stopped by hand after the ECO)
     - ECO stopped in its first round at the fourth check, on a violation between two rerouted nets; router's layout went on
     - not run
     - not run
     - not run
     - 0
     - 80 two-net markers in the ECO's fourth check
     - not measured
     - 8,065 + 276 (60 more in the ECO, not applied)
     - run 13's
     - not measured
     - late branches moved for the insertion bound (fourth attempt); 606 to 709 nets rerouted in four attempts
   * - 18
     - run 16's clone (its build restored) resumed at the ECO with afae728 (``make signoff``; sign-off run again alone)
     - GDS and full sign-off, ``SIGNOFF PASS``; the ECO ran two rounds (7 and 0 nets rerouted) and was applied
     - +1.7 ps (signoff, extracted)
     - 0 (signoff)
     - +8.2 ps (signoff, FF, func and shift)
     - 0
     - 0 (router and ECO's check); signoff's routing and drc passed
     - 14,282 um\ :sup:`2` (signoff)
     - 8,065 + 276
     - 103,496 (signoff's placed cells)
     - 104.8 mW
     - the ``clk`` tree's 1,822 cells swapped to SLVT in the ECO; insertion 326.2 ps at SS, within the project's bound
   * - 19
     - 33f9b20 from a clean checkout, taken to afae728 in placement (``make signoff``)
     - GDS and full sign-off, ``SIGNOFF PASS``, every step of ``make signoff`` passed; the ECO ran two rounds (7 and 0 nets rerouted)
     - +1.7 ps (signoff, extracted)
     - 0 (signoff)
     - +8.2 ps (signoff, FF, func and shift)
     - 0
     - 0 (router and ECO's check); signoff's routing and drc passed
     - 14,282 um\ :sup:`2` (signoff)
     - 8,065 + 276
     - 103,496 (signoff's placed cells)
     - 104.8 mW (standard cells 66.1)
     - run 18's flow from a clean checkout, the same figures; the verdict run
   * - 20
     - runs 13 and 18's clone (run 19's routed database) resumed at the ECO with 5222ad7 (``make signoff``)
     - ECO stopped: its reroute's check found 19, 13, 7, 13 and 8 violations in five attempts; not applied, stopped in the finish
     - +21.0 ps (ECO's estimate after its repair)
     - not measured
     - +8.2 ps (ECO, FF, func)
     - 0
     - not reached
     - not measured
     - 8,065 + 276 (run 19's)
     - not measured
     - not measured
     - the ECO's resizing aimed at 16 ps sized up three cells and rerouted 81 to 129 nets (``runs/20-eco-margin.rst``)
   * - 21
     - bd24733 from a clean checkout, taken to d1ac6c4 in routing and to 13b9698 after its first ECO round stopped (``make signoff``)
     - GDS and full sign-off, ``SIGNOFF PASS``, every step of ``make signoff`` passed; the ECO ran two rounds (2 and 0 nets rerouted)
     - +16.9 ps (signoff, extracted)
     - 0 (signoff)
     - +1.5 ps (signoff, FF, func)
     - 0
     - 0 (router and ECO's check); signoff's routing and drc passed
     - 14,109 um\ :sup:`2` (signoff)
     - 5,762 + 236
     - 101,138 (signoff's placed cells)
     - 104.2 mW (standard cells 65.6)
     - ``clk`` tree in SLVT from the tree stage, memories one cell below their regional cells, setup repaired by SLVT twins in the ECO (``runs/21-slvt-tree-stage.rst``)
   * - 22
     - runs 13 and 18's clone (run 19's routed database) resumed at the ECO with f19583f less bd24733 (``make signoff``, study)
     - GDS and full sign-off, ``SIGNOFF FAIL`` on ``record`` alone (setup moved from the recorded +1.7 ps)
     - +27.3 ps (signoff, extracted)
     - 0 (signoff)
     - +8.2 ps (signoff, FF, func)
     - 0
     - 0 (router and ECO's check); signoff's routing and drc passed
     - 14,282 um\ :sup:`2` (signoff)
     - 8,065 + 276 (run 19's)
     - 103,496 (signoff's placed cells)
     - 104.8 mW
     - the ECO's setup swap alone on run 19's layout, 16 SLVT logic cells; not a verdict (``runs/21-slvt-tree-stage.rst``)
   * - 23
     - run 21's clone resumed at the ECO with a6dd0ac (``make signoff``)
     - GDS and full sign-off, ``SIGNOFF PASS``, every step of ``make signoff`` passed; the ECO ran two rounds (2 and 0 nets rerouted)
     - +16.9 ps (signoff, extracted)
     - 0 (signoff)
     - +6.5 ps (signoff, FF, func and shift)
     - 0
     - 0 (router and ECO's check); signoff's routing and drc passed
     - 14,109 um\ :sup:`2` (signoff)
     - 5,762 + 236 (run 21's)
     - 101,138 (signoff's placed cells)
     - 104.2 mW (standard cells 65.6)
     - run 21 with the ECO's hold swap, 67 RVT logic cells; the verdict run (``runs/21-slvt-tree-stage.rst``)

   * - 24
     - b21f63b from a clean checkout, with the locked files beside it (``make signoff``)
     - GDS and full sign-off, ``SIGNOFF FAIL`` on ``record`` alone (28 passed), the recorded figures being run 23's; 11 of 12 steps (the SLVT-share bad input, corrected in 0e96440); the ECO ran two rounds (2 and 0 nets rerouted)
     - +21.3 ps (signoff, extracted)
     - 0 (signoff)
     - +10.4 ps (signoff, FF, func and shift)
     - 0
     - 0 (router and ECO's check); signoff's routing and drc passed
     - 13,679 um\ :sup:`2` (signoff)
     - 2,568 HB4xp67 + 186
     - 97,071 (signoff's placed cells)
     - 97.2 mW (standard cells 58.5)
     - leaf level LVT, leaf gates of up to twenty registers, delay cells for hold, RVT twins for 85,681 cells in the ECO; standard cells 65.56 to 58.53 mW at full load (``runs/24-power-recovery.rst``)
   * - 25
     - 7375028 from a clean checkout, with the locked files beside it (``make signoff``), release 3.0
     - GDS and full sign-off, ``SIGNOFF PASS`` (29 passed), 12 of 12 steps; ``signoff run --release`` passed; the ECO ran two rounds (2 and 0 nets rerouted)
     - +21.3 ps (signoff, extracted)
     - 0 (signoff)
     - +10.4 ps (signoff, FF, func and shift)
     - 0
     - 0 (router and ECO's check); signoff's routing and drc passed
     - 13,679 um\ :sup:`2` (signoff)
     - 2,568 HB4xp67 + 186
     - 97,071 (signoff's placed cells)
     - 97.2 mW (standard cells 58.5)
     - release 3.0; the same layout as run 24 byte for byte but for the writers' dates, and the same sign-off figures but for the RTL simulation time (``runs/25-release-3.0.rst``)
   * - 26
     - ac58c5a, begun at placement (``make signoff``), sign-off configuration of be1af0b
     - GDS and full sign-off, ``SIGNOFF FAIL`` (25 passed; clocks, constrained, goals, record), 13 of 14 steps; the ECO ran two rounds (3 and 0 nets rerouted)
     - +20.5 ps (signoff, extracted)
     - 0 (signoff)
     - +9.6 ps (signoff, FF)
     - 0
     - 0 (router and ECO's check); signoff's routing and drc passed
     - 13,890 um\ :sup:`2` (signoff), 211.1 of them in 80 spare modules
     - 2,498 hold cells at the tree (study) + 297
     - 98,682 (signoff's placed cells)
     - 97.7 mW (standard cells 59.05, over the 59.0 goal)
     - the first layout with spare modules: spare flops on the chains left 67 endpoints unconstrained, the spare gates as leaf units took 13 more free regions and put one port register 1 ps outside the window, ICGx8DC bank gates cost their enables setup; all four were changed (``runs/26-spare-cells.rst``)
   * - 27
     - d907b60 from a clean checkout (``make signoff``)
     - stopped in detailed routing
     - not measured
     - not measured
     - not measured
     - not measured
     - not run
     - not measured
     - not measured
     - not measured
     - not measured
     - stopped once run 26's sign-off showed that its spare flops on the chains fail ``constrained`` and ``record``
   * - 28
     - 407b5bc from a clean checkout, with the locked files beside it (``make signoff``)
     - routed ECO, first round stopped; the run was stopped there
     - +23.8 ps (ECO's estimate on the router's extraction, after the swaps)
     - 0
     - +0.9 ps (ECO's estimate, FF, after the swaps)
     - 0
     - 0 (router); the ECO's reroute left 12 violations after five attempts
     - not measured
     - 859 + 571 (the repairs' counts)
     - not measured
     - not measured
     - spare flops on no chain and spare gates on the taps (4 port registers outside 25 ps at the tree stage, run 25: 1); hold at FF ended the swap at 0.9 ps and the repair's reroute did not converge, so 57a5c6f put the interface cells back in LVT; traced later to the routed layout's own hold misses and the ECO's move of a port-register gate, not to the interface cells (``runs/26-spare-cells.rst``)
   * - 28b
     - run 28's clone taken to 14ba9ed and resumed at the ECO (``make signoff``)
     - routed ECO, first round; stopped in its fourth reroute attempt
     - +23.8 ps (ECO's estimate, after the swaps)
     - 0
     - +0.9 ps (ECO's estimate, FF, after the swaps)
     - 0
     - 0 (router); the ECO's reroute of 80 nets left violations
     - not measured
     - 859 + 571 (run 28's)
     - not measured
     - not measured
     - with the interface cells in LVT the swap ended at the same +0.9 ps as in run 28; the port-gate move took a scan link to -46.8 ps, and six hold buffers brought the reroute (``runs/33-release-4.0.rst``)
   * - 28c
     - run 28's clone taken to 55d9d57 and resumed at the ECO
     - routed ECO, first round; stopped in its second reroute attempt
     - +23.8 ps (ECO's estimate)
     - 0
     - +3.8 ps (ECO's estimate, FF, after the gate moves)
     - 0
     - 0 (router); the check found 15 violations at 69 rerouted nets
     - not measured
     - 859 + 571 (run 28's)
     - not measured
     - not measured
     - hold-aware gate moves: no hold buffer, but a slew buffer and two twin swaps counted as moved cells
   * - 28d
     - run 28's clone taken to 54aceae and resumed at the ECO
     - routed ECO, second round; stopped in its second reroute attempt (memory beside run 33)
     - +20.1 ps (second round, on the first round's extraction)
     - 0
     - -7.1 ps (second round, FF, extracted)
     - 0
     - 0 (router); first round clean (5 nets); second round's check found 15 violations at 60 nets
     - not measured
     - 859 + 571 (run 28's) + 4 in the ECO
     - not measured
     - not measured
     - slew take-back and footprint comparison made the first round clean; the extraction read the moved gates' scan link 14 ps worse than their estimate
   * - 30
     - 67d73b2 from a clean checkout, with the locked files beside it (``make signoff``)
     - stopped at the tree stage
     - not measured
     - not measured
     - not measured
     - not measured
     - not run
     - not measured
     - not measured
     - not measured
     - not measured
     - stopped once the scan simulation failed on run 28's final netlist (160 spare flops on no chain); 3a724d4 and 14ba9ed count them apart
   * - 31
     - 14ba9ed from a clean checkout, with the locked files beside it
     - stopped at the tree stage
     - not measured
     - not measured
     - not measured
     - not measured
     - not run
     - not measured
     - not measured
     - not measured
     - not measured
     - stopped once run 28b showed the same ECO stop
   * - 32
     - 55d9d57 from a clean checkout, with the locked files beside it
     - stopped in detailed routing
     - not measured
     - not measured
     - not measured
     - not measured
     - not run
     - not measured
     - not measured
     - not measured
     - not measured
     - stopped once run 28c showed the slew buffer's reroute
   * - 33
     - 54aceae from a clean checkout, with the locked files beside it
     - routed ECO, second round; stopped in its fourth reroute attempt
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - the same routed layout and first round as run 28d (clean, 5 nets); the second round's reroute around four hold buffers left 15, 12 and 5 violations in its first three checks (``runs/33-release-4.0.rst``)
   * - 34
     - e8dddd0 from a clean checkout, with the locked files beside it
     - detailed routing; stopped
     - +6.2 ps
     - 0.0 ns
     - not measured
     - 0
     - not run
     - 13,289.0 um\ :sup:`2` placed
     - 1,268 at the tree stage
     - not measured
     - not measured
     - the position buffer's slot timing; the tree stage left 75 port registers more than 25 ps after the mean, on output register leaf gates below free regions with two stand-in buffers (``runs/35-slot-timing.rst``)
   * - 35
     - 5bee2df from a clean checkout, with the locked files beside it; its routed ECO and the steps after it again at 2af568a
     - GDS and full sign-off; ``signoff run --release`` passed (29 passed); ``make signoff`` at 43bdbb0 from the ECO on: ``SIGNOFF PASS`` (29 passed), 14 of 14 steps; the ECO ran two rounds (20 and 0 nets rerouted)
     - +27.1 ps (signoff, extracted)
     - 0 (signoff)
     - +8.3 ps (signoff, FF, func and shift)
     - 0
     - 0 (router and ECO's check); signoff's routing and drc passed
     - 13,842 um\ :sup:`2` (signoff)
     - 1,292 + 87
     - 98,271 (signoff's placed cells)
     - 96.9 mW (standard cells 58.2)
     - release 4.0: spare modules and the position buffer's slot timing; 17 free regions without their second stand-in buffer, no port register outside 25 ps at the tree stage and none moved by the ECO; the first pass's ECO put one net on M8 (``runs/35-slot-timing.rst``)

From run 06 on, timing is signoff's or OpenROAD's with propagated clocks, as each row says.
