Run 15: the ECO checked at its rerouted nets
============================================

Run 15 is run 13's clean clone (commit 3b36bf2 to the routed layout) brought to commit 1a5c075 and ``make signoff``
run again. Only the ECO and what follows reran, so the routed layout is run 13's. Against run 14 the ECO aims its
setup repair 8 ps over zero and, after each copy of the rerouted wiring, runs the router's checker at the rerouted
nets with every net regular, rerouting the held net of each violation too (``runs/14-held-net-eco.rst``). Its
pending list was written before the run: the setup, port-window and ECO rows removed, the insertion bound kept.

The ECO
-------

From ``5_5_eco.log``::

   eco before: setup -2.7 ps (slow), hold 6.2 ps (fast), 0 slew misses, 0 clock pins over 60 ps at typical (worst 44.7 ps)
   eco_ports: gate _145549__clone_2 onto clk_free_region_44_first_clock, port registers 41.0 to 45.7 ps from the mean, 0.0 ps off the wanted shift
   eco_late: no insertion limit is set, so no branch is moved
   [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 3 instances.
   eco repaired: setup 8.3 ps (slow), hold 6.2 ps (fast), 0 slew misses, 0 clock pins over 60 ps at typical (worst 44.7 ps)
   eco: 62 nets to reroute: 12 changed, 52 beside 2 new or moved cells, 19 with wires over them
   eco_route (1): [INFO DRT-0199]   Number of violations = 141.
   eco_route (1): [INFO DRT-0199]   Number of violations = 0.
   eco: the check found 14 violations at the rerouted nets
   eco: 13 nets beside violations at the rerouted nets are rerouted as well
   eco_route (2): [INFO DRT-0199]   Number of violations = 0.
   eco: the check found 3 violations at the rerouted nets
   eco: 2 nets beside violations at the rerouted nets are rerouted as well
   eco_route (3): [INFO DRT-0199]   Number of violations = 0.
   eco: the check found 0 violations at the rerouted nets
   [INFO ANT-0002] Found 0 net violations.

The ECO took 44 minutes (run 14: 8): three scratch routes of 62, 75 and 77 nets, each with its check, which
took about 5 minutes of the 9 an attempt. It was applied. The whole ``make signoff`` took 1 h 35 min.

Sign-off
--------

Its own sign-off ended ``SIGNOFF FAIL``, 27 passed, on one item only::

   setup/func/SS fail -0.004387 ns (at least 0), u_lane0.record[488]$_DFFE_PP_/QN to u_lane0.out_survive$_SDFF_PN0_/D; 1 of 27714 endpoints miss

Routing, DRC and clocks pass: the check closed the two corner-spacing violations of run 14, and the port window is
32.7 ps at SS. The setup endpoint is the same as in runs 13 and 14. The ECO read it at +8.3 ps after its repair,
with the rerouted nets estimated from placement; sign-off's extraction reads it 12.7 ps later. The path runs from
``place12071`` (BUFx10, 61 loads, the net that the ECO's pin swaps rerouted) into ``_092028_``, an OA211x2 that
takes 151 ps at SS with its input wire. An ECO that times its rerouted nets from extraction, and repairs again,
is not written yet.

The project's clock tree script on the final layout reads 362.7 ps of insertion and 60.2 ps of skew at SS, and
242.7 ps and 41.1 ps at FF, as in run 14: the ECO moved the same gate and no branch for the insertion bound.

.. list-table:: Runs 13, 14 and 15, sign-off figures
   :header-rows: 1

   * - figure
     - run 13 (router's layout)
     - run 14
     - run 15
   * - setup at SS, ``func``
     - -2.7 ps on 1 endpoint
     - -4.7 ps, same endpoint
     - -4.4 ps, same endpoint
   * - hold at FF / TT / SS
     - +6.2 / +14.8 / +28.3 ps
     - +6.2 / +14.8 / +24.5 ps
     - +6.2 / +14.8 / +24.9 ps
   * - port registers from the mean, SS / TT / FF
     - 45.4 / 36.9 / 31.4 ps
     - 32.7 / 26.8 / 23.4 ps
     - 32.7 / 26.8 / 23.4 ps
   * - routing and DRC
     - pass
     - 2 corner-spacing violations
     - pass
   * - ``clk`` insertion and skew at SS, project script
     - 373.8 ps, 71.3 ps
     - 362.7 ps, 60.2 ps
     - 362.7 ps, 60.2 ps
   * - IR drop; power at TT
     - 0.89%; 103.2 mW
     - 0.89%; 103.2 mW
     - 0.89%; 103.2 mW
   * - cell area; wire
     - 14,282 um2; 724,169 um
     - 14,282 um2; 724,180 um
     - 14,282 um2; 724,190 um
   * - idle power, empty and stalled; gated flops
     - 7.5% and 6.9%; 94.5%
     - 7.5% and 6.9%; 94.5%
     - 7.5% and 6.9%; 94.5%

Closing run
-----------

``signoff run signoff/pcu.toml --record`` on the same layout, with ``signoff/pending`` listing the setup endpoint
beside the insertion bound::

   OPEN  slack        41 of 42 items passed, 285 s
   SIGNOFF OPEN pcu (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds the figures of this run. The layout picture is ``doc/layout.png`` (``make picture`` on
the final database); the clock tree is run 13's with one leaf gate moved, so ``runs/13-clock-tree.png`` stands.

Not checked: the ECO's move of late branches for the insertion bound (``ECO_INSERTION_LIMIT_PS``) was left off and
ran only as a study on run 13's layout, and no ECO yet extracts its rerouted nets again before it ends.
