Run 16: the ECO in rounds, each reading its layout extracted
============================================================

Run 16 is run 13's clean clone (commit 3b36bf2 to the routed layout) brought to commit fa949fa and ``make signoff``
run again. Every stage before the ECO kept its content stamp, so the routed layout is run 13's. Against run 15 the
ECO runs in rounds: the first is run 15's ECO; each later round reads the layout that the round before wrote,
extracted again with the kit's rules, and repairs only what that extraction still misses; the rounds end at the
first that changes nothing (``flow/flow.mk``, ``ECO_ROUNDS`` = 3). The pending list was written before the run:
the setup row removed, the project's insertion bound kept.

Cause
-----

Run 15's ECO read its one setup endpoint at +8.3 ps after its repair, and sign-off read -4.4 ps. While it
repairs, the ECO estimates each net that it changes from placement, and extracts nothing after its reroute. The
second round below reads that same endpoint at -4.4 ps from the extraction of the first round's layout, as
sign-off did.

The ECO
-------

From ``5_5_eco_1.log``, ``5_5_eco_2.log`` and ``5_5_eco_3.log``::

   eco: round 1 on .../5_3_route_unfixed.odb with .../5_4_eco_unfixed.spef
   eco before: setup -2.7 ps (slow), hold 6.2 ps (fast), 0 slew misses, 0 clock pins over 60 ps at typical (worst 44.7 ps)
   [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 3 instances.
   eco repaired: setup 8.3 ps (slow), hold 6.2 ps (fast), 0 slew misses, 0 clock pins over 60 ps at typical (worst 44.7 ps)
   eco: the check found 14 violations at the rerouted nets
   eco: the check found 3 violations at the rerouted nets
   eco: the check found 0 violations at the rerouted nets
   eco: round 1 rerouted 77 nets
   eco: round 2 on .../5_5_eco_1.odb with .../5_5_eco_1.spef
   eco before: setup -4.4 ps (slow), hold 6.2 ps (fast), 0 slew misses, 0 clock pins over 60 ps at typical (worst 44.7 ps)
   [INFO RSZ-0043] Swapped pins on 3 instances.
   eco repaired: setup 14.9 ps (slow), hold 6.2 ps (fast), 0 slew misses, 0 clock pins over 60 ps at typical (worst 44.7 ps)
   eco: 4 nets to reroute: 4 changed, 0 beside 0 new or moved cells, 0 with wires over them
   eco: the check found 4 violations at the rerouted nets
   eco: 3 nets beside violations at the rerouted nets are rerouted as well
   eco: the check found 0 violations at the rerouted nets
   eco: round 2 rerouted 7 nets
   eco: round 3 on .../5_5_eco_2.odb with .../5_5_eco_2.spef
   eco before: setup 8.1 ps (slow), hold 6.2 ps (fast), 0 slew misses, 0 clock pins over 60 ps at typical (worst 44.7 ps)
   eco: setup is met at the slow corner, so it is not repaired
   eco: the repair changed nothing, so the routed layout goes on unchanged

The first round is run 15's ECO, line for line. The second round's pin swaps were estimated at +14.9 ps and
extracted at +8.1 ps, so the estimate of a rerouted net was again 6.8 ps early; the round repairs to 8 ps over zero
for that reason. The ECO took 53 minutes from the first extraction to the end of the third round (41 for the first
round, 8 for the second, 3 for the third), and the whole ``make signoff`` 1 h 36 min, with a peak of 13.5 GB.

Sign-off
--------

Its own sign-off step::

   PASS  slack        42 of 42 items passed, 192 s
   PASS  routing      6 of 6 items passed, 766 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS pcu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone lies where no locked copy of the limits stands beside it, so ``lock`` had nothing to compare there;
``signoff run signoff/pcu.toml --only lock`` in the project's own checkout, at the same commit's limits, passed
(2 of 2 items). ``make signoff`` itself ended with ``checks: 11 passed, 1 failed``: the step ``figures`` failed on
the project's clock tree script, which reads 362.7 ps of insertion at SS against its bound of 355.5 ps, as in runs
14 and 15; no branch was moved for it (``ECO_INSERTION_LIMIT_PS`` was empty).

.. list-table:: Runs 15 and 16, sign-off figures
   :header-rows: 1

   * - figure
     - run 15
     - run 16
   * - setup at SS, ``func``
     - -4.4 ps on 1 endpoint
     - +8.1 ps, same endpoint (``u_lane0.out_survive``)
   * - hold at FF / TT / SS
     - +6.2 / +14.8 / +24.9 ps
     - +6.2 / +14.8 / +24.9 ps
   * - port registers from the mean, SS / TT / FF
     - 32.7 / 26.8 / 23.4 ps
     - 32.7 / 26.8 / 23.4 ps
   * - clock-pin slew at TT; data slew at SS
     - 44.7 ps; 278.3 ps
     - 44.7 ps; 278.3 ps
   * - routing and DRC
     - pass
     - pass
   * - ``clk`` insertion and skew at SS, project script
     - 362.7 ps, 60.2 ps
     - 362.7 ps, 60.2 ps
   * - IR drop; power at TT
     - 0.89%; 103.2 mW
     - 0.89%; 103.2 mW
   * - cell area; wire
     - 14,282 um2; 724,190 um
     - 14,282 um2; 724,187 um
   * - idle power, empty and stalled; gated flops
     - 7.5% and 6.9%; 94.5%
     - 7.5% and 6.9%; 94.5%

``signoff run signoff/pcu.toml --record`` on the same layout and pending list then wrote ``runs/signoff.csv``::

   SIGNOFF PASS pcu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Against run 15's record only the setup slack (-0.004387 to +0.008092 ns) and the wire length (724,186 to
724,187 um) moved. The layout picture is ``doc/layout.png`` (``make picture`` on the final database).

The ECO's check, and moving late branches
-----------------------------------------

Run 16 did not move late branches for the insertion bound. A study of that step on run 13's layout, with the
commit of run 16's rounds and ``ECO_INSERTION_LIMIT_PS`` = 350, moved 22 free groups and one leaf gate, inserted 60
hold buffers and rerouted 606 nets (151 changed, 546 beside 62 new or moved cells, 177 with wires over them). Its
check of the rerouted nets, one call of the router's checker over each net's whole extent grown by 0.5 um on one
thread, had covered 180 of 606 extents (52,695 um2 in all) after 14 minutes. Timed on run 13's layout with
run 15's first patch::

   check of a 2 x 2 um box:   6.1 s on one thread, 2.5 s on four
   check of a 20 x 20 um box: 34.8 s on one thread, 11.8 s on four
   check of a 60 x 60 um box: 215.9 s on one thread
   check of the whole die:    stopped by the kernel for memory at 40.8 GB

So the check's boxes became each rerouted shape grown by 0.3 um, merged while that adds at most 64 um2 and stays
within 2,500 um2, on all the ECO's threads (commit 34164f9): on the study's 606 nets, 56 boxes of 15,194 um2 took
4 min 50 s with a peak of 8.9 GB, and found 69 violations between rerouted and held nets. The study's second
attempt then routed 674 nets and ended after 64 passes on one metal-spacing violation on M2 between a rerouted net
and a held one, ``_033864_``, which stopped the ECO: the scratch route now ends after 16 passes, and the held net
of each violation that it leaves is rerouted in the next attempt (commit 10af274). Neither change has run in a
``make signoff`` yet; run 16's ECO used the check of run 15.

``signoff run signoff/pcu.toml --release`` on the same layout, after the closing run::

   SIGNOFF PASS pcu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

No release was cut from it: the integration guide describes release 1.0's views (run 10).
