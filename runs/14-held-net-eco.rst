Run 14: the routed ECO rerouted with every other net held
=========================================================

Run 14 is run 13's clean clone (commit 3b36bf2 to the routed layout) brought to commit d895ce3 and ``make signoff``
run again (1 h 6 min on 8 threads). Only the ECO and what follows reran: every earlier stage's content stamp was unchanged, so the routed
layout is run 13's. It changes how the ECO reroutes, and nothing before it.

What run 13 left open, and why
------------------------------

Run 13's sign-off (``runs/13-split-taps.rst``) was open on one setup endpoint (-2.7 ps, ``u_lane0.out_survive``)
and on two port registers 45.4 ps from the mean clock arrival against 44.4 ps. The ECO mended both in its own
timing, by one pin swap and by moving one leaf gate copy of the output registers to an earlier point of the free
clock, 4 nets in all. Its reroute did not converge, in run 12 and in both attempts of run 13.

The router ran in the ECO's own session on the whole routed database. Its first pass went over the whole die
(track assignment over 740,000 guides, about 12 minutes), it stopped once on DRT-1231 at a scan-enable pin of a
net that the ECO had not changed, and it ended at 15 violations that did not move for 42 passes::

   violation type: Short
        srcs: net:_022056_ net:net12070
        bbox = (51.7990, 33.1560) - (51.8790, 33.1740) on Layer M2
   violation type: Short
        srcs: net:_030602_ net:clk_free_region_44_first_clock
        bbox = (56.8320, 39.8770) - (56.8560, 39.9840) on Layer M5

Each was between a changed net (``net12070``, the pin swap's, or the gate's new clock net) and an untouched one,
along the changed net's whole length.

Change (commits 3a1f6d9 to d895ce3)
-----------------------------------

The ECO now writes its patched layout as DEF and runs the router in a scratch session (``flow/eco_route.tcl``).
There every net that is not rerouted becomes a special net whose wires, vias and patches are special wiring, which
the router keeps fixed. The router then routes only the changed nets, the nets of the cells within 1 um of a new
or moved cell, and the nets whose M1 or M2 wires pass within 0.1 um of one. Their wiring is written as DEF, encoded
into the ECO's database as the DEF reader does, and compared net by net by segments, vias, segment area and
patches. A route that ends with violations, or whose log gives no count, stops the ECO as before.

Two things were found on the way, on a copy of run 13's routed database:

* Run on the ECO's own database, the same held-net route crashed as the router wrote its access points back
  (``Signal 11`` in ``odb::dbITerm::setAccessPoint`` from ``drt::io::Writer::updateDbAccessPoints``). Read from
  DEF it does not, which is why the route runs in a scratch session.
* OpenROAD's wire path iterator gives no patches. Without them the held nets lost 165,822 patches and the router
  would not have kept its spacing to them, so they are read from the DEF. With them the first pass of the 4 nets
  had 29 violations instead of 25, and both ended with none.

``make eco-copy-test``, now part of ``make test``, runs the copy and the route verdict on a two-cell DEF: the copy
must fail without a via or a patch, with a virtual wire or a net that the DEF lacks, patch reading must fail on a
masked patch, and the verdict on a route that ends with violations, gives no count or stops without a pin to blame.

The ECO
-------

From ``5_5_eco.log`` and the scratch session's log::

   eco before: setup -2.7 ps (slow), hold 6.2 ps (fast), 0 slew misses, 0 clock pins over 60 ps at typical (worst 44.7 ps)
   eco_ports: gate _145549__clone_2 onto clk_free_region_44_first_clock, port registers 41.0 to 45.7 ps from the mean, 0.0 ps off the wanted shift
   eco repaired: setup 0.1 ps (slow), hold 6.2 ps (fast), 0 slew misses, 0 clock pins over 60 ps at typical (worst 44.7 ps)
   eco: 4 nets to reroute: 4 changed, 0 beside 0 new or moved cells, 0 with wires over them
   eco_route: 4 nets to route; 104919 nets held as 826356 segments, 1054335 vias and 165822 patches
   [INFO DRT-0199]   Number of violations = 29.
   [INFO DRT-0199]   Number of violations = 0.
   eco: 4 nets rerouted with no violations, and their wiring copied
   [INFO ANT-0002] Found 0 net violations.

The ECO took 8 minutes in all, the scratch route about 3 (run 13: 40 minutes and no result), and was applied.

Sign-off
--------

Its own sign-off read run 13's pending list and ended ``SIGNOFF FAIL``: ``routing``, ``drc`` and ``clocks`` failed
(the last only because the port-window row no longer fails), and slack stayed open::

   setup/func/SS fail -0.004711 ns (at least 0), u_lane0.record[488]$_DFFE_PP_/QN to u_lane0.out_survive$_SDFF_PN0_/D; 1 of 27714 endpoints miss
   port_skew/func/SS/clk pass 0.032746 ns (at most 0.04444), u_config_sync.g_scissor[9].scissor_q[2]$_SDFFE_PN0P_/CLK at 0.3356, mean 0.3028
   fail rules/Corner_Spacing/M2: 1 in build/signoff/pcu/routing/violations.txt: _030736_ and _030737_ at 57.882 23.931 um
   fail rules/Corner_Spacing/M3: 1 in build/signoff/pcu/routing/violations.txt: net10681 and net12070 at 59.031 30.270 um
   fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (59.03, 30.27) in pcu

The port window is closed. Two things are not:

* **Corner spacing.** Both violations lie between a rerouted net and a held one, and the scratch route had reported
  none. Against a special net's wiring the router keeps spacing but not its corner-spacing rule. The router's
  checker (``drt::check_drc``) on the patched layout read back from DEF, every net regular as in sign-off's routing
  check, finds exactly these two among the rerouted nets' extents.
* **Setup.** The pin swap that the ECO read at +0.1 ps, with the two swapped nets estimated from placement, reads
  -4.7 ps with sign-off's extraction (run 13: -2.7 ps). ``net12070`` drives 61 loads, and its new route is longer.

The project's clock tree script on the final layout::

   clk_insertion_max_ps   362.7   bound at most 355.5  MISS   (SS; run 13: 373.8)
   clk_skew_ps            60.2    bound at most 88.9  ok      (run 13: 71.3)
   clk_insertion_max_ps   242.7   (FF) ok
   clk_skew_ps            41.1    (FF) ok

.. list-table:: Run 13 against run 14, sign-off figures
   :header-rows: 1

   * - figure
     - run 13 (router's layout)
     - run 14 (ECO applied)
   * - setup at SS, ``func``
     - -2.7 ps on 1 endpoint
     - -4.7 ps on the same endpoint
   * - hold at FF / TT / SS
     - +6.2 / +14.8 / +28.3 ps
     - +6.2 / +14.8 / +24.5 ps
   * - port registers from the mean, SS / TT / FF
     - 45.4 / 36.9 / 31.4 ps
     - 32.7 / 26.8 / 23.4 ps
   * - routing and DRC
     - pass
     - 2 corner-spacing violations (1 in the DRC deck)
   * - ``clk`` insertion and skew at SS, project script
     - 373.8 ps, 71.3 ps
     - 362.7 ps, 60.2 ps
   * - the ECO
     - stopped at 15 violations, not applied
     - applied, 4 nets rerouted in 3 minutes

Fixes that follow (commit 11f80c9)
----------------------------------

* After the copy, the ECO writes the patched layout as DEF and runs the router's checker over each rerouted net's
  extent with every net regular (``flow/eco_check.tcl``). The held net of each violation with a rerouted net is
  rerouted too, up to five attempts; a violation with a supply or between rerouted nets stops the ECO.
* The ECO's setup repair aims 8 ps over zero (``ECO_SETUP_MARGIN``).

A study on the same routed layout, ``ECO_INSERTION_LIMIT_PS`` at 350 ps, moved 19 free groups and 4 leaf gates to
earlier points of their trees and estimated every branch under 350 ps, but it brought 60 hold buffers and a reroute
of 1,234 nets, whose scratch route was stopped by the kernel for memory beside this run's sign-off. It is off in
the flow (the limit is left empty) and is described under the insertion bound in ``signoff/pending``.
