Runs 18 and 19: the compute clock's tree in SLVT
================================================

Runs 14 to 16 left one miss, the project's own insertion bound. The clock tree script read the latest ``clk``
register at 362.7 ps at SS against 355.5 ps (40% of the period). Three trees (runs 10, 12 and 13) and moving late
branches in the ECO (run 17) had not closed it. The tree is built in LVT, like every other cell, and the
specification allows up to 35% of the cells in SLVT, so the threshold voltage of the tree's 1,822 buffers and gates
was the next lever.

In the kit's LEF an SLVT cell has the LVT cell's outline, pins and obstructions and differs only in its threshold
implant layers (``LVTN`` and ``LVTP`` against ``SLVTN`` and ``SLVTP``). Swapping a master for its SLVT twin
therefore moves no pin and needs no new wire.

Study on run 16's layout
------------------------

``runs/18-slvt-study.tcl`` reads run 16's final database with its extraction, one corner a session, swaps the
tree's cells as the ECO does and reads the SDC again. It printed::

   study LVT slow: 11899 clk registers, arrival 302.5 to 362.7 ps, setup 8.1 ps, hold 24.9 ps
   study: 1822 cells swapped: BUFx4f_ASAP7_75t_L 183 ICGx5_ASAP7_75t_L 1256 ICGx3_ASAP7_75t_L 192 BUFx12_ASAP7_75t_L 160 BUFx24_ASAP7_75t_L 30 BUFx16f_ASAP7_75t_L 1
   study SLVT slow: 11899 clk registers, arrival 260.2 to 313.1 ps, setup 14.4 ps, hold 33.3 ps
   study LVT typical: 11899 clk registers, arrival 238.8 to 286.3 ps, setup 124.0 ps, hold 14.8 ps
   study SLVT typical: 11899 clk registers, arrival 212.2 to 255.9 ps, setup 137.7 ps, hold 18.4 ps
   study LVT fast: 11899 clk registers, arrival 201.6 to 242.7 ps, setup 175.0 ps, hold 6.2 ps
   study SLVT fast: 11899 clk registers, arrival 186.7 to 226.7 ps, setup 181.7 ps, hold 8.2 ps

The LVT lines equal run 16's sign-off figures. Every arrival moves earlier by a similar fraction, so skew shrinks
and no hold path gets worse. At typical activity the clock group's power rose from 9.35 to 10.7 mW, of 145 mW in
all, and its leakage from 9 to 78 uW. ``signoff run --only timing`` on the swapped database passed every timing
check, with the same setup and hold figures. So the swap went into the ECO, ahead of its timing, with the ECO and
every later stage loading the SLVT views (``flow/eco_vt.tcl``, ``flow/threshold.mk``, commit 33f9b20).

Run 18, resumed from run 16
---------------------------

Run 18 is run 16's clone, with run 16's build restored, brought to 33f9b20 and ``make signoff`` run again. Only the
ECO's stamp changed. Its first round stopped at the fill::

   [ERROR DPL-0050] No fillers found for SLVTN.

The detailed placer fills a gap beside an SLVT cell with SLVT fillers only. The ECO had kept its fill to LVT, so
it now takes the platform's whole list and stops if the list has no SLVT filler (commit afae728). On a copy of the
study's database the fill then placed 141,215 LVT and 2,204 SLVT fillers and decaps. Run 18 was started again in
the same clone with afae728. From ``5_5_eco_1.log`` and ``5_5_eco_2.log``::

   eco: 1822 clk tree cells take their SLVT twins (6 masters: ICGx5_ASAP7_75t_L 1256 BUFx12_ASAP7_75t_L 160 ...)
   eco before: setup 3.6 ps (slow), hold 8.2 ps (fast), 0 slew misses, 0 clock pins over 60 ps at typical (worst 42.0 ps)
   eco_ports: gate _145549__clone_2 onto clk_free_region_41_first_clock, port registers 36.2 to 40.9 ps from the mean, 1.3 ps off the wanted shift
   [INFO RSZ-0043] Swapped pins on 2 instances.
   eco repaired: setup 9.5 ps (slow), hold 8.2 ps (fast), 0 slew misses, 0 clock pins over 60 ps at typical (worst 42.0 ps)
   eco: the check found 3 violations at the rerouted nets
   eco: the check found 0 violations at the rerouted nets
   eco: round 1 rerouted 7 nets
   eco: round 2 on .../5_5_eco_1.odb with .../5_5_eco_1.spef
   eco before: setup 1.7 ps (slow), hold 6.9 ps (fast), 0 slew misses, 0 clock pins over 60 ps at typical (worst 42.0 ps)
   eco: the repair changed nothing, so the routed layout goes on unchanged

The ECO took 13 minutes. The two pin swaps were estimated at +9.5 ps and extracted at +1.7 ps. That is met, so the
second round changed nothing. Its own sign-off step was stopped by the kernel for memory while run 19's detailed
route ran beside it, and ``signoff run signoff/pcu.toml`` was run again alone on the same layout::

   PASS  slack        42 of 42 items passed, 329 s
   PASS  clocks       16 of 16 items passed, 779 s
   PASS  drc          3 of 3 items passed, 796 s
   PASS  routing      6 of 6 items passed, 954 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS pcu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Run 19, from a clean checkout
-----------------------------

Run 19 is ``make signoff`` from a clean clone of 33f9b20, taken to afae728 with ``git pull`` while the run was in
placement. The two commits differ only in the ECO's fill, a comment and the specification, and the ECO's stamp was computed
after the routed layout was written, so every stage ran from afae728's inputs, as from a clean checkout of it. The
router's database is bit for bit run 13's (the same MD5 as run 16's copy of it), and the ECO's log lines equal run
18's, but for the order in which the swapped masters are listed. Its own sign-off gave the same figures as run 18::

   figures: ... cell_area_um2=14282 wire_length_um=7.2416e+05 power_mw=104.79 period_ns=0.8888 setup_slack_ns=0.001727 hold_slack_ns=0.008215 ...
   SIGNOFF PASS pcu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   === signoff passed in 739 s
   checks: 12 passed, 0 failed

Every step of ``make signoff`` passed, the project's clock tree script included. The run took 2 h 27 min on 8
threads: 1 h 22 min to the routed layout (55 min of it in detailed routing, 36.6 GB at the peak), 14 min in the
ECO, 13 min for the project's figures and 12 min for the sign-off. ``signoff run --only lock`` in the project's
checkout passed, since the clone has no locked limits beside it. The power and IR excerpts are in
``runs/19-reports.rst`` and the layout picture is ``doc/layout.png``.

The closing ``signoff run signoff/pcu.toml --record`` on the same layout wrote ``runs/signoff.csv``::

   SIGNOFF PASS pcu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Against run 16's record the setup slack (+0.008092 to +0.001727 ns), the hold slack (+0.006165 to +0.008215 ns),
the power (103.224 to 104.795 mW) and the wire length (724,187 to 724,164 um) moved. ``signoff run signoff/pcu.toml --release``
on the same layout then ended ``SIGNOFF PASS pcu: 28 passed``, and release 2.0 is cut from run 19.

Figures
-------

.. list-table:: Runs 16 and 19, sign-off figures and the project's own
   :header-rows: 1

   * - figure
     - run 16
     - run 19
   * - ``clk`` insertion at SS, project script
     - 302.5 to 362.7 ps (bound 355.5 ps)
     - 260.2 to 326.2 ps
   * - ``clk`` skew at SS; insertion and skew at FF
     - 60.2 ps; 242.7 and 41.1 ps
     - 65.9 ps; 231.9 and 45.1 ps
   * - setup at SS, ``func``
     - +8.1 ps
     - +1.7 ps, same endpoint (``u_lane0.out_survive``)
   * - hold at FF / TT / SS
     - +6.2 / +14.8 / +24.9 ps
     - +8.2 / +18.4 / +33.7 ps
   * - port registers from the mean, SS / TT / FF
     - 32.7 / 26.8 / 23.4 ps
     - 42.1 / 32.9 / 27.7 ps (limit 44.4 ps)
   * - clock-pin slew at TT; data slew at SS
     - 44.7 ps; 278.3 ps
     - 42.0 ps; 278.5 ps
   * - IR drop, VDD; power at TT
     - 0.89%; 103.2 mW
     - 0.95%; 104.8 mW
   * - SLVT share
     - 0%
     - 1.76%
   * - idle power, empty and stalled; gated flops
     - 7.5% and 6.9%; 94.5%
     - 8.5% and 7.9%; 94.5%
   * - cell area; wire; cells
     - 14,282 um2; 724,187 um; 103,496
     - 14,282 um2; 724,160 um; 103,496

The insertion bound is met at SS with 29 ps to spare. The latest register is 13 ps later than in the study,
because the ECO's port step moved one leaf gate of output registers onto another free region (above). The port
window at SS grew from 32.7 to 42.1 ps. Its latest register, ``u_config_sync.g_scissor[9].scissor_q[2]``, is
clocked at 302.8 ps against the port registers' mean of 260.7 ps. Which branches gained less from the swap was not
traced. Setup came out at +1.7 ps, less than run 16's +8.1 ps. The ECO's second
round repairs only a miss, and its first round's estimate was again 8 ps early.

Not done
--------

- The tree is still built in LVT and swapped in the ECO. Building it in SLVT at the tree stage would let hold repair
  and the port step see the final tree, but it needs a run from the tree stage and has not been tried.
- The port window at SS has 2.3 ps of margin, and setup at SS 1.7 ps.
- The memories' clock pins average 314.3 ps at SS against 282.1 ps for the registers, 32 ps later, where the
  specification places them at about the registers' depth. This was read from the clock tree script and not traced.
- One leaf unit, ``clk_free_group_38``, drives twelve registers against the tree builder's limit of ten. It is so
  in the tree stage's database already, and was not traced further.
