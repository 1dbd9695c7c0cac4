Run 24: standard-cell power at its causes
=========================================

Run 23 signs off at every target with 104.2 mW at full load, of which 65.56 mW in the standard cells: sign-off's
``clock_power_mw`` 13.26, ``sequential_power_mw`` 22.06 and ``combinational_power_mw`` 30.24. The GPU carries eight
copies, and the aim was 59.0 mW of standard-cell power at unchanged targets, RTL and activity.

How we measured
---------------

Sign-off computes its activity from a gate-level run of the final netlist (``test=workload``, 437.3 to 1774 ns)
and writes it as a Tcl file of pin activities. ``runs/24-stage-power.tcl`` reads that file onto any database of the
flow, with its extraction or with placement estimates, and reports the power by kind at TT. Pins that the file does
not name (cells that a later run added) take OpenSTA's propagated activity. On run 23's final layout it gives
65.52 mW with the extraction and 65.22 mW with placement estimates, against sign-off's 65.56 mW, and on run 21's
tree-stage database 65.12 mW. So every change below was judged at the tree stage or at global route against that
65.12 mW, with the workload's own activity.

Where run 23's power goes
-------------------------

At TT, with run 23's extraction (``runs/24-stage-power.tcl``):

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - internal (mW)
     - switching (mW)
     - total (mW)
   * - registers (SDFHx1)
     - 12,484
     - 18.27
     - 3.75
     - 22.06
   * - logic from synthesis
     - 81,012
     - 12.16
     - 9.89
     - 22.12
   * - clock gates (leaf copies and coarse gate copies)
     - 1,505
     - 3.72
     - 5.47
     - 9.25
   * - clock buffers
     - 563
     - 2.50
     - 1.50
     - 4.01
   * - placement repair buffers (``place*``)
     - 3,773
     - 0.81
     - 4.64
     - 5.45
   * - hold buffers (``hold*``)
     - 6,156
     - 0.85
     - 0.80
     - 1.66
   * - port and wire buffers
     - 1,565
     - 0.24
     - 0.73
     - 0.97

The 8.22 mW of "hold and repair buffers" in the run 23 excerpt are mostly the placement's repair buffers. They sit
on 468 nets that global placement found over their slew or capacitance limit, and most of their switching is the
load that the net would carry without them. The hold buffers themselves take 1.66 mW.

Clock power by level, at TT (``runs/24-clock-power.tcl``). The register clock pins' share of the leaf nets is their
Liberty capacitance at the leaf net's activity; the rest of the leaf nets' switching is the wire.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - internal (mW)
     - switching (mW)
   * - ``clk`` trunk and taps
     - 31
     - 0.59
     - 0.55
   * - ``clk`` regional cells
     - 317
     - 1.20
     - 2.19
   * - ``clk`` leaf cells (1,327 leaf gates, free groups, memory units)
     - 1,464
     - 4.32
     - 4.17: 2.73 in the 11,909 clock pins, 1.44 in the wire
   * - ``hclk``, whole tree
     - 308
     - 0.11
     - 0.06

The registers' own internal power, 18.27 mW, is mostly their clocking: 3,772 flops take 2.0 to 2.1 uW, which is a
clock edge every cycle, and 1,665 flops are clocked at least three cycles in four while their output changes in
fewer than one in forty (2.31 mW, of which 0.63 mW in the 448 scissor shadows that hold through an enable
multiplexer since commit 042e4f6).

Three facts of the kit's Liberty views at TT set the fixes. An SLVT cell takes about a fifth more internal power
than its LVT twin, and an RVT cell about 6% less with 3 to 4% less input capacitance. An ICGx5 takes a third more
internal power than an ICGx3 and every leaf gate clocks every cycle whatever the size of its group. The platform bars
the delay cells (HB1xp67 to HB4xp67) with every ``*xp*`` cell, so hold repair pays with BUFx2.

Hold buffers by the path they serve
-----------------------------------

``runs/24-hold-buffers.tcl`` follows each chain of hold buffers on run 23's final layout at FF, through the design's
own buffers and inverters, to the inputs it reaches, and reads their hold slack and, for a sample of each kind, the
clock arrivals at the launching and capturing registers.

A chain whose inputs are of several kinds is counted with the first of them in the order of the table: a chain
on a net that feeds a memory's write data and a logic gate serves the memory, since the gate's paths end at
registers further on. ``runs/24-hold-kinds.py`` groups the study's rows so. The first version of this table was
grouped by hand and gave 134 chains and 146 buffers to the logic gates and 3 and 5 to the clock gates (with
89.0 ps), where the script puts 5 chains that reach no input on their own row; the table now gives the script's
figures.

.. list-table::
   :header-rows: 1

   * - kind
     - chains
     - buffers
     - power (mW)
     - least hold slack at FF
   * - memory write data (``wd_in``, ``wdata_in``)
     - 2,465
     - 3,382
     - 1.01
     - 8.7 ps
   * - memory address and enables
     - 42
     - 49
     - 0.02
     - 12.6 ps
   * - scan link (SI)
     - 545
     - 698
     - 0.16
     - 8.8 ps
   * - register D
     - 956
     - 1,876
     - 0.43
     - 6.5 ps
   * - logic gate inputs only
     - 130
     - 144
     - 0.04
     - 8.8 ps
   * - clock gate and scan enable pins
     - 2
     - 2
     - 0.00
     - no hold check
   * - no input reached
     - 5
     - 5
     - 0.00
     - no hold check
   * - all
     - 4,145
     - 6,156
     - 1.66
     -

The memories want 13 ps of hold at every input (their Liberty views), on top of the 8 ps of uncertainty and the
tree stage's 12 ps of margin, and their clock pins come about 13 ps after the registers' mean at SS (run 23:
292.7 against 279.9 ps), so almost every write-data bit, driven straight from a register, takes one buffer or
more. The scan links sampled (40 of each kind) have their capture clock 3.7 ps after the launch on average and the
register D paths none, so the chains' leaf order already holds their skew down, and the buffers pay for the
register's short clock-to-output at FF against the margin. Many register D paths start at the AHB and geometry
inputs, whose hold budget is zero. The routed and extracted slack at the buffered inputs is 20 to 50 ps on average
against the 12 ps aimed for, since each BUFx2 adds more than a path lacks. The Liberty hold margin that OpenSTA
reports on these path ends is zero for the flops, so that column of the study is left out.

Fixes
-----

Clock tree (commit f3296ac, ``flow/clock_tree.tcl``, ``flow/eco_vt.tcl``, ``flow/post_cts.tcl``):

* The leaf level keeps LVT: each leaf gate copy and each free group's two buffers. The trunk, taps, regional cells
  and memory units still take SLVT, 279 cells in place of 1,812.
* A leaf gate copy drives up to twenty registers within 20 um, ICGx3 up to ten and ICGx5 above, where run 23 had
  groups of ten with ICGx5 above six.
* An ``hclk`` gate copy drives its registers without a tree below it. In run 23 the builder put two BUFx24 below
  every ``hclk`` gate, and ``runs/24-hclk-trace.tcl`` read the gated registers 79 ps after the ungated ones at SS
  (127.8 to 213.3 ps, 85.5 ps of skew). The leaf of twelve registers is the builder's own H-tree over the 59
  ungated registers, which it does not cluster below 200 sinks, and its pins read 18.9 ps of slew at SS.
* The tree stage's hold repair may use the delay cells. One HB4xp67 gives the delay of several BUFx2 at a fraction
  of the power.

Routed ECO (commit b21f63b, ``flow/eco_setup_vt.tcl``): before the setup and hold swaps, the first round gives every
LVT logic cell and register with at least 200, 150, 110, 80 or 60 ps of setup slack at SS its RVT twin, floor by
floor, and takes the twin back from every cell of a pass whose slack falls under 30 ps and from the registers that
capture a hold path under 8 ps at FF. Like the other swaps it moves no cell and reroutes nothing. A first version
took back only the cells on the worst path of each endpoint under the margin, and on run 23's layout setup fell
to -9.9 ps after four floors, since an endpoint has many paths through swapped cells. The version that landed
checks every cell of the pass by its own worst slack.

Trials at the tree stage
------------------------

Each trial is the tree stage (``do-cts``) from run 21's placement in a checkout of its own, with 4 threads. Power
is ``runs/24-stage-power.tcl`` on the tree stage's database with placement estimates, and the hold buffers are
the cells named ``hold*`` there, 158 of them HB4xp67 from the placement's repair. Setup is the tree stage's
repair log after repair (25 ps aimed for); the port registers outside 25 ps and the mean arrival are the tree
stage's own estimates at SS.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - standard cells (mW)
     - clock gates and buffers (mW)
     - hold buffers after the tree stage
     - setup after repair
     - worst clock pin at TT
     - port registers outside 25 ps
     - mean ``clk`` arrival
   * - run 21
     - none (1,327 leaf gates)
     - 65.12
     - 13.44
     - 5,920 BUFx2
     - +8.6 ps
     - 37.9 ps
     - 10
     - 316.6 ps
   * - A
     - leaf level LVT, ICGx3 up to ten
     - 63.57
     - 11.90
     - 5,873
     - -1.7 ps
     - 45.8 ps
     - 11
     - 322.9 ps
   * - B
     - A and ``hclk`` gates without a tree
     - 63.55
     - 11.90
     - 5,781
     - -1.7 ps
     - 45.8 ps
     - 11
     - 322.9 ps
   * - C
     - B and groups of 14, ICGx5 above ten (1,019 leaf gates)
     - 62.43
     - 10.82
     - 5,598
     - +17.8 ps
     - 40.9 ps
     - 10
     - 324.3 ps
   * - D
     - B and groups of 20, ICGx5 above ten (879 leaf gates)
     - 61.64
     - 10.02
     - 5,191
     - +14.8 ps
     - 41.3 ps
     - 1
     - 326.7 ps
   * - E
     - D and the regional level LVT as well
     - 61.48
     - 9.81
     - 5,544
     - +10.9 ps
     - 41.4 ps
     - 16
     - 336.7 ps
   * - F
     - D and delay cells for the tree stage's hold repair
     - 61.01
     - 10.02
     - 2,726 (HB4xp67)
     - +14.6 ps
     - 41.3 ps
     - 1
     - 326.7 ps

With the delay cells the tree stage's log reads ``Inserted 763 hold buffers``, but its database holds 2,568 new
HB4xp67, so the repair's count is not a cell count there, and commit f3296ac's message repeats the log's 763. The
tables here count cells.

A's worst setup endpoint is a leaf gate copy's enable (``_145549__clone_58/ENA``): an LVT ICGx3 checks its enable
against a later clock than an SLVT ICGx5. Groups of fourteen and twenty put fewer gates on those late enables and
gained the slack back. E saved 0.16 mW more than D, but its regional cells, also LVT, took the mean arrival 10 ps
later and left 16 port registers outside 25 ps, so it was dropped. F was not taken to global route, A and D were:

.. list-table::
   :header-rows: 1

   * - at global route
     - run 21
     - A
     - D
   * - standard cells (placement estimates)
     - 65.22 mW
     - 63.72 mW
     - 61.73 mW
   * - setup after the global route's repair
     - +7.9 ps
     - +10.4 ps
     - +2.3 ps
   * - hold buffers inserted there
     - 236
     - 262
     - 277
   * - overflow
     - 0
     - 0
     - 0

The ECO's power swap on run 23's layout
---------------------------------------

``runs/24-rvt-power-study.tcl`` runs the ECO's power swap on run 23's final layout with its extraction at SS and FF,
then the ECO's own setup and hold swaps::

   eco_setup_vt: floor 200 ps, 70837 cells take RVT, 2167 taken back, setup 16.8 ps, hold 8.3 ps
   eco_setup_vt: floor 150 ps, 10301 cells take RVT, 1174 taken back, setup 17.0 ps, hold 11.3 ps
   eco_setup_vt: floor 110 ps, 5018 cells take RVT, 2889 taken back, setup 17.2 ps, hold 11.3 ps
   eco_setup_vt: floor 80 ps, 1840 cells take RVT, 5558 taken back, setup 17.4 ps, hold 11.3 ps
   eco_setup_vt: floor 60 ps, 505 cells take RVT, 7996 taken back, setup 17.5 ps, hold 11.3 ps
   rvt study: 88501 cells take their RVT twins (67 masters)
   rvt study after the setup and hold swaps, mode func: setup 17.5 ps at SS, hold 11.3 ps at FF

On that database ``runs/24-stage-power.tcl`` with run 23's TT extraction reads 62.67 mW against 65.52 mW: the
logic 22.12 to 20.27 mW and the registers 22.06 to 21.37 mW. Hold at FF rose from 6.5 to 11.3 ps because the RVT
cells are slower at FF too.

Run 24
------

Run 24 is ``make signoff`` from a clean clone of b21f63b, which holds every change above, with the locked files
beside it and 8 threads: 2 h 24 min, 34.3 GB at the peak in detailed routing (46 min). Its tree stage equals trial
F, since its placement equals run 21's to the byte. The ECO's first round gave 85,681 cells their RVT twins and 15
their SLVT twins and rerouted 2 nets, and the second changed nothing::

   eco_setup_vt: floor 200 ps, 66760 cells take RVT, 1188 taken back, setup 13.7 ps, hold 5.6 ps
   eco_setup_vt: floor 150 ps, 11354 cells take RVT, 1278 taken back, setup 14.1 ps, hold 9.2 ps
   eco_setup_vt: floor 110 ps, 5611 cells take RVT, 2788 taken back, setup 14.5 ps, hold 9.1 ps
   eco_setup_vt: floor 80 ps, 1692 cells take RVT, 5131 taken back, setup 15.0 ps, hold 9.1 ps
   eco_setup_vt: floor 60 ps, 264 cells take RVT, 7472 taken back, setup 15.2 ps, hold 9.1 ps
   eco before: setup 21.3 ps (slow), hold 10.4 ps (fast), 0 slew misses, 0 clock pins over 60 ps at typical (worst 51.9 ps)

Sign-off ended ``SIGNOFF FAIL pcu (not signed off): 28 passed; failed: record``, the one failure being the
recorded figures of run 23 that the run set out to move::

   fail cell_area_um2: 13679, recorded as 14109 (within 282)
   fail excepted_endpoints: 2802, recorded as 2838 (within 0.02)
   fail power_mw: 97.186, recorded as 104.22 (within 2.08)

Of ``make signoff``'s own steps one more failed: the bad input of the SLVT share, which swapped 40% of the cells
left LVT, now 11,096 of them, and so stayed at 4.9% SLVT and passed. Commit 0e96440 swaps 40% of all standard cells,
LVT or RVT, and stops if it cannot. ``make figures-test`` was then run again in the same clone, and passed: each of its six bad inputs failed as it
must. ``signoff run --record`` on run 24's layout, with the standard-cell power goal of commit 302cf6b, then ended
``SIGNOFF PASS pcu: 28 passed`` with ``goals 4 of 4 items passed`` (``standard_cell_power_mw=58.525``) and renewed
``runs/signoff.csv``. The release run is still to come: one ``make signoff`` from a clean checkout of the commit
that holds the renewed figures.

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless named)
     - run 23
     - run 24
   * - standard-cell power at TT (clock + sequential + combinational)
     - 65.56 mW (13.26 + 22.06 + 30.24)
     - 58.53 mW (9.80 + 21.31 + 27.41)
   * - power at full load, with the macros' 38.66 mW
     - 104.22 mW
     - 97.19 mW
   * - setup at SS
     - +16.9 ps
     - +21.3 ps
   * - hold at FF, TT, SS
     - +6.5, +18.3, +33.7 ps
     - +10.4, +17.6, +32.5 ps
   * - ``clk`` port window at SS, TT, FF
     - 32.6, 27.8, 25.5 ps
     - 27.4, 23.8, 22.6 ps
   * - data slew at SS, FF
     - 293.3, 305.7 ps
     - 295.8, 277.0 ps
   * - clock-pin slew at TT
     - 46.6 ps
     - 51.9 ps
   * - ``clk`` insertion and skew at SS (``make figures``)
     - 259.3 to 320.4 ps, 61.1 ps
     - 259.6 to 319.4 ps, 59.8 ps
   * - ``hclk`` skew at SS (``make figures``)
     - 85.5 ps
     - 43.2 ps
   * - static IR drop
     - 0.95%
     - 0.89%
   * - placed cells
     - 101,138
     - 97,071
   * - hold buffers, tree stage + global route
     - 5,762 + 236 (BUFx2), 6,156 with the placement's 158
     - 2,568 (HB4xp67) + 186 (BUFx2), 2,912 with the placement's 158
   * - leaf gates (``clk``)
     - 1,327
     - 879
   * - SLVT, RVT share (``make figures``)
     - 1.80%, 0.07%
     - 0.30%, 88.3%
   * - idle standard-cell power against full load (``make figures``)
     - 8.4% empty, 7.8% stalled
     - 7.3% empty, 6.7% stalled
   * - flops behind clock gates (``make figures``)
     - 94.5%
     - 94.5%
   * - wire length
     - 718,204 um
     - 710,237 um

.. figure:: 24-clock-tree.png
   :alt: Clock trees of run 24 by level, with the clock gates marked

   Clock trees of run 24 by level: 1,317 buffers and gates, 1,004 of them clock gates (``make clock-picture``).

Standard-cell power is 10.7% under run 23 and 0.47 mW under the target. As a trial of the release's steps,
``make handoff handoff-test handoff-test-bad`` with ``HANDOFF_RESULTS`` on run 24's layout put all 12 interface
figures within 17.8 ps of flat timing (the widest 4.3 ps, the ``geo`` and ``rast`` inputs' setup at SS) and
failed on the moved arc, as it must. ``runs/24-stage-power.tcl`` on run 24's
final layout with its own extraction and run 23's activity read 58.41 mW.

Run 24 by cause, against run 23
-------------------------------

The same three studies on run 24's final layout, each with run 24's own sign-off extraction and activity:
``runs/24-stage-power.tcl`` and ``runs/24-clock-power.tcl`` at TT, ``runs/24-hold-buffers.tcl`` at FF grouped by
``runs/24-hold-kinds.py``. Run 23's columns are the tables above. In both runs the logic row counts sign-off's
placed cells less every other kind of the table; the first version of the run 23 table gave 81,012 logic cells, on
a basis that was not recorded.

Power by kind at TT:

.. list-table::
   :header-rows: 1

   * - kind
     - run 23 cells
     - run 23 (mW)
     - run 24 cells
     - run 24 (mW)
   * - registers (SDFHx1)
     - 12,484
     - 22.06
     - 12,484
     - 21.31
   * - logic from synthesis
     - 75,092
     - 22.12
     - 75,040
     - 20.26
   * - clock gates (leaf copies and coarse gate copies)
     - 1,505
     - 9.25
     - 1,004
     - 6.73
   * - clock buffers
     - 563
     - 4.01
     - 305
     - 3.07
   * - placement repair buffers (``place*``)
     - 3,773
     - 5.45
     - 3,773
     - 5.67
   * - hold buffers (``hold*``)
     - 6,156
     - 1.66
     - 2,912
     - 0.49
   * - port and wire buffers
     - 1,565
     - 0.97
     - 1,553
     - 0.96
   * - standard cells
     - 101,138
     - 65.52
     - 97,071
     - 58.49

Clock power by level at TT. The ``clk`` leaf level holds the leaf gate copies, the free groups' buffers and the
memory units; its clock-pin share is the registers' Liberty pin capacitance at the leaf nets' activity.

.. list-table::
   :header-rows: 1

   * - level
     - run 23 cells
     - run 23 internal + switching (mW)
     - run 24 cells
     - run 24 internal + switching (mW)
   * - ``clk`` trunk and taps
     - 31
     - 0.59 + 0.55
     - 29
     - 0.57 + 0.45
   * - ``clk`` regional cells
     - 317
     - 1.20 + 2.19
     - 240
     - 0.93 + 1.51
   * - ``clk`` leaf cells
     - 1,464
     - 4.32 + 4.17 (2.73 clock pins, 1.44 wire)
     - 980
     - 2.14 + 4.08 (2.64 clock pins, 1.43 wire)
   * - ``hclk``, whole tree
     - 308
     - 0.11 + 0.06
     - 68
     - 0.09 + 0.04
   * - clock trees
     - 2,120
     - 13.19
     - 1,317
     - 9.79
   * - registers' own internal power
     - 12,484
     - 18.27
     - 12,484
     - 17.59

The clock trees take 3.40 mW less: the leaf level's cells 2.18 mW less internal power (879 leaf gates for 1,327, in
LVT where the regional level is SLVT), the regional level 0.95 mW less (240 cells for 317), and ``hclk`` 0.04 mW
with 68 cells for 308, since its gates drive their registers without the builder's tree below them. The leaf nets
switch as before (4.08 against 4.17 mW): the clock pins and most of the wire stay. The registers' own internal
power falls 0.68 mW with their RVT twins.

Hold buffers by the path they serve, at FF:

.. list-table::
   :header-rows: 1

   * - kind
     - run 23 chains, buffers
     - run 23 (mW)
     - run 24 chains, buffers
     - run 24 (mW)
     - run 24 least hold slack at FF
   * - memory write data (``wd_in``, ``wdata_in``)
     - 2,465, 3,382
     - 1.01
     - 1,141, 1,266
     - 0.18
     - 23.9 ps
   * - memory address and enables
     - 42, 49
     - 0.02
     - 29, 29
     - 0.01
     - 20.8 ps
   * - scan link (SI)
     - 545, 698
     - 0.16
     - 396, 408
     - 0.08
     - 21.6 ps
   * - register D
     - 956, 1,876
     - 0.43
     - 1,053, 1,068
     - 0.17
     - 24.8 ps
   * - logic gate inputs only
     - 130, 144
     - 0.04
     - 140, 140
     - 0.05
     - 26.2 ps
   * - clock gate and scan enable pins
     - 2, 2
     - 0.00
     - 1, 1
     - 0.00
     - no hold check
   * - no input reached
     - 5, 5
     - 0.00
     - 0, 0
     - 0.00
     - 
   * - all
     - 4,145, 6,156
     - 1.66
     - 2,760, 2,912
     - 0.49
     - 

The memories' write data took 2,116 fewer buffers (0.83 mW). Two causes act together, and the study does not part
them. The registers that drive the write data are now clocked at the leaf level in LVT while the memories' clock
pins stay one SLVT cell below the regional level, so at SS the memories come 3.3 ps after the registers' mean
(294.6 against 291.3 ps) where they came 12.8 ps after in run 23 (292.7 against 279.9 ps). And each HB4xp67 gives
a chain more delay than a BUFx2: 1.11 buffers a chain in run 24 against 1.37. The register D and scan link chains
keep their number but not their length (1.01 and 1.03 buffers a chain against 1.96 and 1.28). Every kind's least
slack at FF is now 20.8 to 26.2 ps, against the 12 ps that the tree stage aims at, so each delay cell still gives
more than a path lacks.

What failed or was not done
---------------------------

* The first version of the power swap's back-off (above) let setup fall to -9.9 ps on run 23's layout. It did not
  land.
* Trial C was stopped in global route once D had replaced it. F, the combination that run 24 builds, was judged at
  the tree stage only, and run 24 was its first global route.
* The first three runs of ``runs/24-hold-buffers.tcl`` stopped or read no clock arrivals: a Tcl function that does
  not exist, the startpoint taken as the register's output pin, and a path end read after a pin's arrival, which
  crashed OpenSTA as in run 21's ECO. The table is from the fourth. It reads no capture arrival at the register
  files, whose clock pins are ``wclk`` and ``rclk``, and no launch arrival for paths from ports.
* The resizer's power recovery (``repair_timing -recover_power``) was not tried. Synthesis maps the XOR and XNOR
  gates to their x2 sizes, whose input capacitance equals the xp5's, and the platform bars the xp5 sizes.
* The tree stage's hold margin (12 ps) was not lowered, although the routed layouts read 20 to 27 ps on average at
  the buffered endpoints. The scan links and memory inputs were not restitched or reclocked, and no RTL changed.
