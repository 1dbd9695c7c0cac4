Run 20: a wider setup margin for the ECO's resizing
===================================================

Run 19 signed off with 1.7 ps of setup slack at SS on one endpoint (``u_lane0.out_survive``). Its ECO had aimed
the resizing repair 8 ps over zero, estimated its two pin swaps at +9.5 ps, and the extraction of its layout read
+1.7 ps. The same gap between the repair's estimate and the extraction was 4.8 ps in run 14, 12.7 ps in run 15 and
7.8 ps in run 19, so we raised ``ECO_SETUP_MARGIN`` from 8 to 16 ps (commit 5222ad7) and ran the ECO again.

Run 20 is the clone of runs 13 and 18, whose routed database is bit for bit run 19's, brought to 5222ad7 with
``make signoff``. Only the ECO's stamp changed. From ``5_5_eco_1.log``::

   eco before: setup 3.6 ps (slow), hold 8.2 ps (fast), 0 slew misses, 0 clock pins over 60 ps at typical (worst 42.0 ps)
   [INFO RSZ-0051] Resized 3 instances: 3 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 3 instances.
   eco repaired: setup 21.0 ps (slow), hold 8.2 ps (fast), 0 slew misses, 0 clock pins over 60 ps at typical (worst 42.0 ps)
   eco: 81 nets to reroute: 16 changed, 71 beside 3 new or moved cells, 22 with wires over them
   eco: the check found 19 violations at the rerouted nets
   eco: the check found 13 violations at the rerouted nets
   eco: the check found 7 violations at the rerouted nets
   eco: the check found 13 violations at the rerouted nets
   eco: the check found 8 violations at the rerouted nets
   Error: eco.tcl, 585 eco: violations or pins without access point left after five attempts: violations _009781_ net11718 ...

At 16 ps the repair also sized up three cells. A larger cell is legalized into its neighbours' space, so the
nets of the three cells' neighbours and the nets over them were rerouted too, 81 nets against run 19's 7. Each of
the five reroutes came out clean in the scratch session, and the router's check with every net regular then found
corner and end-of-line violations against the held wiring around them. The count did not fall, as in run 17 with
its 606 nets. The ECO was not applied, and we stopped the run in the finish.

The fix keeps the ECO from reopening the layout for setup at all (commit d1ac6c4). Before any resizing, the logic
cells on every path under 16 ps at SS take their SLVT twins (``flow/eco_setup_vt.tcl``). A twin has the LVT cell's
outline and pins, so nothing moves, nothing is rerouted and the extraction still holds. A cell whose hold slack is
under 15 ps keeps LVT, since its twin is faster at every corner. The resizing repair goes back to 8 ps and repairs
what is left. On run 19's final layout with its extraction, 16 cells on the worst path took it from +1.7 to
+55.8 ps and the block to +27.3 ps at SS, with hold at FF unchanged at +8.2 ps. After the swap, OpenSTA's worst
slack read -403.8 ps while every path and pin read 27.3 ps or more, until the SDC was read again, so the ECO reads
the SDC again after the swap. ``make eco-copy-test`` has the swap's good and bad cases.

.. list-table::
   :header-rows: 1

   * - figure
     - run 19 (8 ps)
     - run 20 (16 ps)
     - swap on run 19's layout (study)
   * - setup at SS after the repair, estimated
     - +9.5 ps
     - +21.0 ps
     - +27.3 ps
   * - cells changed
     - 2 pin swaps
     - 3 resized, 3 pin swaps
     - 16 SLVT twins
   * - nets rerouted
     - 7
     - 81 to 129, not clean after five checks
     - none
   * - setup at SS at sign-off
     - +1.7 ps
     - not reached
     - see run 21

Run 20's finish and sign-off did not run.
