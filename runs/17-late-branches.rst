Run 17: late branches moved in the ECO, stopped in its first round
==================================================================

Run 17 is run 13's clean clone, after run 16, brought to commit a75ae62 and ``make signoff`` run again. Against
run 16 it has the ECO's check boxes around the rerouted wiring (34164f9), the reroute of held nets after the
router's own violations (10af274), and ``ECO_INSERTION_LIMIT_PS`` = 350: the first round moves each ``clk`` branch
whose latest register is later than 350 ps at SS to an earlier point of its tree, for the project's insertion
bound of 355.5 ps. It was the fourth attempt at that bound. The run was stopped by hand once the ECO had failed,
in the scan shift simulation of the router's layout, since its sign-off could only repeat run 13's.

The ECO
-------

From ``5_5_eco_1.log``::

   eco before: setup -2.7 ps (slow), hold 6.2 ps (fast), 0 slew misses, 0 clock pins over 60 ps at typical (worst 44.7 ps)
   eco_late: 22 nets changed, 0 branches over 350.0 ps left
   [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 3 instances.
   [INFO RSZ-0032] Inserted 60 hold buffers.
   eco repaired: setup 8.3 ps (slow), hold 5.1 ps (fast), 0 slew misses, 0 clock pins over 60 ps at typical (worst 44.7 ps)
   eco: 606 nets to reroute: 151 changed, 546 beside 62 new or moved cells, 177 with wires over them
   eco_route (1): [INFO DRT-0199]   Number of violations = 0.
   eco: 56 check boxes over the rerouted nets' wiring, 15194 um2
   eco: the check found 69 violations at the rerouted nets
   eco_route (2): eco_route: 674 nets to route; ...
   eco_route (2): [INFO DRT-0199]   Number of violations = 1.
   eco: eco: detailed routing ended with 1 violations, with 1 held nets
   eco_route (3): eco_route: 675 nets to route; ...
   eco_route (3): [INFO DRT-0199]   Number of violations = 0.
   eco: 63 check boxes over the rerouted nets' wiring, 18281 um2
   eco: the check found 35 violations at the rerouted nets
   eco: 1 of the nets to reroute no longer carry a non-default rule
   eco_route (4): eco_route: 709 nets to route; ...
   eco_route (4): [INFO DRT-0199]   Number of violations = 0.
   eco: 65 check boxes over the rerouted nets' wiring, 20883 um2
   Error: eco.tcl, 558 eco: a violation at a rerouted net that rerouting another signal net cannot clear: net:clknet_0__145535__clone_clock_1 net:net9521

``eco.status``::

   not applied: round 1 stopped, see .../5_5_eco_1.log
   layout after the ECO: .../5_3_route_unfixed.odb

The new parts did what they were written for: each check took 4.5 to 6 minutes over 56 to 65 boxes, and the second
attempt's route, which left one violation against a held net, handed that net to the third. The first round ran
72 minutes, from 19:08 to 20:20, of its 120-minute limit, and the flow went on with the router's layout, so the
step ``eco-applied`` failed.

Cause
-----

The fourth check found, among 645 markers, 80 between two nets. One of them stopped the ECO: an end-of-line
keep-out on M3 at (50.634, 223.434) um between ``net9521`` and ``clknet_0__145535__clone_clock_1``, both rerouted.
At the same point the check reports a minimum-width marker on ``net9521`` alone. The clock net was a held net of a
third-check violation and carried the tree builder's non-default rule, which the ECO takes off before it reroutes
(the line "1 of the nets to reroute no longer carry a non-default rule"); the scratch route of the fourth attempt
ended with no violation. The copy back is not the cause: the scratch route's own DEF (``routed_4.def``) and the
checked layout (``checked_4.def``) both hold, on ``net9521``, the patch ``NEW M3 ( 50661 223407 ) RECT ( -9 14 9
28 )``, 18 x 14 nm, whose box is the minimum-width marker's. So the router wrote a patch that its own count of
zero does not include, and the checker, with every net regular, finds it and the end-of-line keep-out beside it.
Whether the router adds such patches after its last count was not looked into.

The attempts also converge slowly at this size: 69 violations with held nets after the first route, 35 after the
third, and 80 two-net markers after the fourth, where run 16's 62 nets went 14, 3, 0. Each attempt adds the held
nets of its violations, and their reroute meets new held neighbours.

What next
---------

After this run, a violation between two rerouted nets has both nets' wiring removed, and they are routed afresh in
the next attempt, in place of stopping the ECO (commit f62c8b3; ``make eco-copy-test`` has the case). The same first
round with that commit, run alone on run 13's layout at 8 threads outside ``make signoff``, went as run 17 through
the fourth check, which then named 12 held nets and the 2 rerouted nets of that violation, and stopped at the
fifth::

   eco: the check found 15 violations at the rerouted nets
   eco: 12 nets beside violations at the rerouted nets are rerouted as well, and 2 rerouted nets afresh
   eco_route (5): eco_route: wiring of 721 nets written
   eco: the check found 12 violations at the rerouted nets
   Error: eco.tcl, 561 eco: violations or pins without access point left after five attempts: ...

So the checked reroute of some 700 nets among held wiring converges too slowly for five attempts (69, 35, 15, 12
violations with held nets), and the way to the insertion bound through this ECO needs fewer rerouted nets or a
route that keeps the corner and end-of-line rules against held wiring. ``ECO_INSERTION_LIMIT_PS`` is empty again
in the flow.

.. list-table:: Runs 16 and 17
   :header-rows: 1

   * - figure
     - run 16
     - run 17
   * - ECO
     - applied, three rounds, 77 + 7 + 0 nets rerouted
     - stopped in round 1, fourth attempt, 709 nets
   * - branches moved, hold buffers
     - none, 0
     - 22 free groups and one leaf gate, 60 (not applied)
   * - ``clk`` insertion at SS, project script
     - 362.7 ps
     - not measured: the ECO's layout was not written
   * - sign-off
     - ``SIGNOFF PASS``, 28 passed
     - not run
