Lemgo-PCU integration
=====================

Each of the eight copies of ``pcu`` in the GPU is a hardened block of 186.966 x 233.168 um on ASAP7. Its signal pins
sit on the die edge on M4 and M5, and its supply pins are the M8 and M9 straps over the whole block. The geometry
block abuts it on the west edge, the records leave on the east edge towards the rasterizer, and the AHB fabric and
the test controller reach it from the north and the south. This page gives what the top level needs to place,
clock, feed and test one copy. Every figure names the run that made it. They come from run 35, the release run of
release 4.0 (``runs/35-slot-timing.rst``), and run 25 (release 3.0) is named only for comparison. Run 35's views
replace those of release 3.0. Release 4.0 adds the spare modules and the position buffer's new slot timing, and its
layout was built afresh from synthesis at the same outline and pins, so the clock arrivals and the arcs have moved.
The mean ``clk`` arrival at SS from an ideal pin is 266.15 ps in run 35 against 258.40 ps in run 25, and a top level
set up for release 3.0 must take the arrivals given under Clocks.

Views
-----

The hand-off holds the GDS, the netlist and its parasitics, an abstract LEF, one Liberty view at SS and one at FF,
and the block's SDC. The LEF obstructs M1 to M7 over the whole block and leaves M8 and M9 free apart from the supply
pins. The SS view carries the late arcs and serves setup, the FF view the early arcs for hold, with the block's OCV
derates in the arcs. The views are written with ``clk`` and ``hclk`` driven ideally, without the driving cell that the
block's own SDC puts on them, because the top level's tree drives those ports. Every arc therefore contains the
block's own clock tree, and each clock pin carries its tree as ``min_clock_tree_path`` and ``max_clock_tree_path``.
The views were written with the kit's LVT, SLVT and RVT libraries loaded. In run 35 the netlist's 98,271 standard
cells are 81,620 RVT (83.1%), 16,411 LVT and 240 SLVT (0.24%): the ``clk`` tree above its leaf level and 10 logic
cells are SLVT, the routed ECO gave every cell with ample setup slack its RVT twin, and the 1,680 spare cells are
LVT. The top level needs the
kit's cell views in all three flavours.

Run 35's views were checked by timing one copy at a top level from its LEF and Liberty views, with the port budgets
below, against flat timing of the same netlist and parasitics. The limit is 2% of the compute period (17.8 ps) at
every interface. The twelve interface figures agree to within 4.3 ps:

.. list-table:: Top-level check of the views, run 35, slack in ps
   :header-rows: 1

   * - corner and check
     - interface
     - worst port
     - views
     - flat
   * - SS, setup
     - ``geo_*`` in, out
     - ``geo_vtx_data[88]``, ``geo_prim_ready``
     - 218.2, 228.9
     - 215.1, 228.3
   * - SS, setup
     - ``rast_*`` in, out
     - ``rast_ready``, ``rast_record[756]``
     - 38.4, 126.6
     - 35.4, 125.7
   * - SS, setup
     - ``ahb_*`` in, out
     - ``ahb_hready``, ``ahb_hrdata[31]``
     - 779.8, 1006.9
     - 775.5, 1006.0
   * - FF, hold
     - ``geo_*`` in, out
     - ``geo_vtx_mask[1]``, ``geo_vtx_ready``
     - 18.2, 76.7
     - 16.8, 76.7
   * - FF, hold
     - ``rast_*`` in, out
     - ``rast_ready``, ``rast_record[314]``
     - 25.5, 42.0
     - 24.2, 42.1
   * - FF, hold
     - ``ahb_*`` in, out
     - ``ahb_hwdata[10]``, ``ahb_hrdata[20]``
     - 24.0, 47.0
     - 22.1, 47.2

The same check fails, as it must, on an FF view whose clock-to-output arc of ``rast_record[314]`` was moved 20 ps
early (20.2 ps off).

All offsets below are for the block in R0, from its lower-left corner. A copy placed MX keeps its interfaces on
their edges and mirrors every offset along the west and east edges and every M8 strap.

Outline and pins
----------------

The die is 186.966 um wide (north and south edges) and 233.168 um high (west and east edges). The core lies
1.08 um inside the die on every side. A pin is 0.24 um deep into the die and 0.024 um wide, on M4 along the west and
east edges and on M5 along the north and south edges, one pin to a track. Offsets are pin centres, along the edge
from the south (west and east edges) or from the west (north and south edges), from run 25's final layout; the pin
and floorplan scripts have not changed since. Every signal pin stands where it stood in run 19, and the pin order, the first and last offset of every group and the pin
spacings are the same as run 10's.

.. list-table:: West edge, M4 (198 pins)
   :header-rows: 1

   * - ports, north to south
     - first offset (um)
     - last offset (um)
   * - ``geo_vtx_valid``, ``geo_vtx_ready``
     - 165.372
     - 164.892
   * - ``geo_vtx_mask[1:0]``
     - 164.364
     - 163.884
   * - ``geo_vtx_data[63:0]``
     - 163.404
     - 132.108
   * - ``geo_prim_valid``, ``geo_prim_ready``
     - 131.628
     - 131.100
   * - ``geo_prim_mask[1:0]``
     - 130.620
     - 130.140
   * - ``geo_prim_data[61:0]``
     - 129.612
     - 99.372
   * - ``geo_vtx_data[127:64]``
     - 98.844
     - 67.596

The west pins stand 0.48 or 0.528 um apart and span the height of the block's west macro column.

.. list-table:: East edge, M4 (1,027 pins)
   :header-rows: 1

   * - ports, north to south
     - first offset (um)
     - last offset (um)
   * - ``rast_record`` bit 255 of slot 1 (767), bit 255 of slot 0 (255), and so on in pairs down to bit 0 of
       slot 1 (512) and of slot 0 (0)
     - 230.796
     - 116.940
   * - ``rast_valid[1]``, ``rast_valid[0]``, ``rast_ready``
     - 116.748
     - 116.268
   * - ``rast_record`` bit 256 of slot 0 (256) and of slot 1 (768), and so on in pairs down to bit 511 of slot 0
       (511) and of slot 1 (1023)
     - 116.076
     - 2.172

The low halves of both slots leave from the north half of the edge and the high halves from the south half, where
the record macros that hold them stand. The east pins are 0.192 or 0.24 um apart, a pin on every fourth or fifth
M4 track over 229 um.

.. list-table:: North edge, M5 (88 pins)
   :header-rows: 1

   * - ports, west to east
     - first offset (um)
     - last offset (um)
   * - ``ahb_hsel``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hready``
     - 22.092
     - 27.996
   * - ``ahb_haddr[11:0]``
     - 28.860
     - 38.220
   * - ``ahb_hwdata[31:16]``
     - 39.036
     - 51.804
   * - ``hclk``, ``hresetn``
     - 52.668
     - 53.484
   * - ``ahb_hwdata[15:0]``
     - 54.348
     - 67.068
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - 67.932
     - 68.796
   * - ``ahb_hrdata[31:0]``
     - 69.612
     - 95.964

.. list-table:: South edge, M5 (20 pins)
   :header-rows: 1

   * - ports, west to east
     - first offset (um)
     - last offset (um)
   * - ``scan_in[0]`` to ``scan_in[7]``
     - 23.532
     - 49.692
   * - ``scan_en``
     - 53.388
     - 53.388
   * - ``rst_n``
     - 57.132
     - 57.132
   * - ``clk``
     - 60.876
     - 60.876
   * - ``scan_mode``
     - 64.620
     - 64.620
   * - ``scan_out[0]`` to ``scan_out[7]``
     - 68.364
     - 94.524

Clocks
------

``clk`` enters on the south edge and ``hclk`` on the north edge. Each pin drives one BUFx16f, so the top level sees
a single small load (2.50 fF on ``clk`` and 4.62 fF on ``hclk`` in run 35's SS view). The ``clk`` buffer sits at the
pin. The ``hclk`` buffer sits 16 um inside the north edge, and its wire is most of the difference. The two clocks are
asynchronous, and every path between them is synchronized inside the block.

The flow builds the ``clk`` tree itself, so every ``clk`` register is the same number of gate levels from the pin.
The root BUFx16f at the pin drives a BUFx24 hub at the centre of the core. Two four-way levels of BUFx24 follow, one
buffer at the centre of each quadrant and below each of those one at the centre of each quarter of the quadrant.
These are the 16 taps, one for each region of a 4 x 4 grid of about 46 x 58 um. A tap with more than twelve regional
cells is split into two BUFx24 that share the quadrant's net, and five of the 16 taps are split in run 35. Each tap
drives regional copies of the coarse gates (ICGx5), or on the free clock a BUFx4f and a BUFx12 in series that stand
in for a gate (two BUFx4f where the region drives leaf gates, unless that region's port registers read more than
10 ps after the mean at the tree stage, as 17 of them do in run 35). Each regional cell drives at most seven leaf units. A
leaf unit is a copy of a leaf gate (ICGx3, or ICGx5 above ten registers or over more than 20 um), or a BUFx4f and a
BUFx12 where the registers have no leaf gate, and it drives a group of at most twenty registers within 20 um
directly. Run 35 has 777 leaf gate copies, and its largest leaf unit drives twenty registers. The memory clock
pins hang below the regional level beside each macro.

The tree is built, placed and routed in LVT. Once it is built, each of its buffers and gates above the leaf level
takes its SLVT twin, which has the same outline and pins, so no pin moves and no wire changes: 247 cells in run 35.
The leaf level keeps LVT, since every leaf gate clocks every cycle and an SLVT cell takes about a fifth more power.
The ``hclk`` tree is the tree builder's, in LVT, from its buffer near the pin to the 585 fabric registers, and the
fabric domain's clock gates drive their registers without the builder's buffers below them.

The port budgets below count from the clock's arrival at the block's register nearest the mean arrival, not from
the pin. The top-level tree must therefore reach the ``clk`` pin of each copy earlier than its own registers on the
same interfaces by that register's arrival, for example by giving the pin that delay as a sink offset in its tree
builder. The hand-off notes give the arrival with the clock pins driven ideally, as the Liberty views see them:

.. list-table:: Arrival at the reference register from an ideal clock pin, run 35
   :header-rows: 1

   * - clock
     - corner
     - reference register
     - early (ps)
     - late (ps)
     - mean of the clock's registers (ps)
   * - ``clk``
     - SS
     - ``u_lane1.stage6_fields[129]``
     - 243.59
     - 288.72
     - 266.15
   * - ``clk``
     - FF
     - ``u_lane0.out_record[460]``
     - 176.06
     - 206.86
     - 191.46
   * - ``hclk``
     - SS
     - ``u_ahb_regs.wdata_q[14]``
     - 125.21
     - 146.88
     - 136.30
   * - ``hclk``
     - FF
     - ``u_ahb_regs.scissor_q[3][14]``
     - 78.73
     - 91.52
     - 85.13

At the pin, an input's external delay is its budget plus the late arrival at SS for setup, or plus the early
arrival at FF for hold, and an output's is its budget less that arrival. For example, a ``geo_`` input with its
356 ps budget may arrive up to 644.7 ps after the ``clk`` edge at the pin at SS. On ``clk`` the late arrival at SS
and the early one at FF differ by 113 ps, and a top-level tree scales differently between the corners, so the top
level's timing with both views has the last word.

Over every register, with the driving cell on the clock pin that the block's own SDC gives it, the tree spreads as
follows:

.. list-table:: Insertion delay from the pin to the register clock pins, run 35, late rise arrivals with the 5% derate
   :header-rows: 1

   * - clock
     - corner
     - minimum (ps)
     - mean (ps)
     - maximum (ps)
     - skew (ps)
     - memory clock pins, mean (ps)
     - clock tree path in the Liberty view, min to max (ps)
   * - ``clk``
     - SS
     - 273.8
     - 300.1
     - 329.9
     - 56.0
     - 302.1
     - 235.0 to 302.4
   * - ``clk``
     - FF
     - 195.1
     - 212.7
     - 235.0
     - 39.9
     - 215.7
     - 170.4 to 217.8
   * - ``hclk``
     - SS
     - 135.7
     - 169.1
     - 178.4
     - 42.7
     -
     - 103.4 to 148.9
   * - ``hclk``
     - FF
     - 83.0
     - 101.7
     - 107.9
     - 24.9
     -
     - 66.3 to 93.2

The Liberty figures are the rise arcs as the view writer gives them, nominal and without the derate. The project's
own bounds for ``clk`` are 355.5 ps of insertion and 88.9 ps of skew, at SS and at FF. Run 35 meets both at both
corners, with 25.6 ps of insertion to spare at SS, where run 25 gave 319.4 ps and 59.8 ps and run 10 449.5 ps and
114.2 ps. The distance from the south-edge pin to the centre of the core and the two gate levels set most of the
insertion.

Port budgets
------------

The block was closed to these budgets in the functional mode. An input delay is the time after the clock edge, as
seen at the block's mean register, at which the outside delivers the signal, and an output delay is the time
before the next edge that the outside needs for itself. Each input is driven by a BUFx2_ASAP7_75t_L at the pin,
and each output sees at most the load given, so the top level must buffer longer wires.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max / min (ps)
     - output delay, max / min (ps)
     - output load
   * - ``geo_*``
     - ``clk``
     - 356 / 0
     - 356 / 0
     - 2 fF
   * - ``rast_*``
     - ``clk``
     - 400 / 0 (``rast_ready``)
     - 400 / 0
     - 10 fF
   * - ``ahb_*``
     - ``hclk``
     - 1,250 / 0
     - 1,250 / 0
     - 5 fF
   * - ``hresetn``
     - ``hclk``
     - 1,250 / 0
     -
     -
   * - ``rst_n``
     - ``clk``
     - 355.5 / 0
     -
     -
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 355.5 / 0
     - 355.5 / 0
     - 5 fF
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``hclk``
     - 1,000 / 0
     - 1,000 / 0
     - 5 fF
   * - ``scan_en``, ``scan_mode``
     - both
     - 355.5 / 0 on ``clk``, 1,000 / 0 on ``hclk``
     -
     -

The compute clock has 888.8 ps with 27 ps of setup and 8 ps of hold uncertainty, the fabric clock 2.5 ns with 75 ps
and 8 ps. Cells and nets carry a 5% derate, the memories 10%. ``rst_n`` is asserted asynchronously, and its paths are
bounded to 1.4 compute periods (1,244.3 ps) with no hold check. ``hresetn`` also reaches the compute domain's reset
synchronizer, and that path is bounded to 2,138.8 ps. ``rast_ready`` is the one input that drives logic before a
flop, and it presents 13.7 fF in run 35's SS view, the largest input load.

Resets
------

Both clocks must run during every reset, and the two resets may be asserted alone or together. ``rst_n`` is
asserted asynchronously and released through a two-flop synchronizer on ``clk``. ``hresetn`` is released by the AHB
master on an ``hclk`` edge and used directly as the fabric domain's synchronous reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
   * - ``rst_n``
     - the longest of 16 ns, 18 ``clk`` cycles and 6 ``hclk`` cycles
   * - ``hresetn``
     - the longest of 4 ``hclk`` cycles and 3 ``clk`` cycles

These lengths hold with either clock at its rated frequency or slower, in any ratio. After both resets have ended,
the fabric side copies the 18 configuration registers into the compute domain. At the rated clocks and with no
AHB access this takes up to 556 ``clk`` cycles from the end of the later reset, at any phase of the two clocks (141
``hclk`` and 159 ``clk`` cycles with every synchronizer taking three edges), and the geometry ready outputs stay
low until the copy has finished.
While a domain is in reset its ports take nothing: the geometry ready outputs are low, no record is offered, and an
AHB access that needs the compute domain ends with ERROR.

Scan
----

Every flop except the synchronizers is a scan flop, and every scan flop but the spare modules' 160 stands on one
of eight chains stitched by placement.

.. list-table:: Scan chains, run 35
   :header-rows: 1

   * - chain
     - clock
     - flops
     - input
     - output
   * - 0 to 6
     - ``clk``
     - 1,699 each
     - ``scan_in[0]`` to ``scan_in[6]``
     - ``scan_out[0]`` to ``scan_out[6]``
   * - 7
     - ``hclk``
     - 581
     - ``scan_in[7]``
     - ``scan_out[7]``

The shift mode holds ``scan_en`` and ``scan_mode`` at 1. ``scan_en`` is the shift enable of every scan flop and the
test enable of every clock gate, and ``scan_mode`` bypasses the reset synchronizers, so ``rst_n`` and ``hresetn``
act directly. Both clocks run at 5 ns (200 MHz) with 75 ps of setup and 8 ps of hold uncertainty, every port has a
budget of 1.0 ns against a 5 ns period, and every output sees 5 fF. The ASAP7 scan flop has only an inverted output,
so each chain inverts at every stage, and a bit comes out of any chain with an odd number of flops inverted, which
is every chain in run 35. In functional use ``scan_en`` and ``scan_mode`` are held low and ``scan_out`` is undefined.

Spare cells and metal-only ECOs
-------------------------------

Release 3.0 has no spare cells. From release 4.0 on, each copy carries 80 spare modules of 21 cells, 1,680 spare
cells in all, on an 8 by 10 grid of 23.1 um over the core. In run 35 they take 211.1 um\ :sup:`2`, 1.53% of the standard-cell
area, and every standard cell has a complete, free module within 25.5 um (x plus y, centre to centre; the specification's bound is 30 um). Every spare cell's name is ``spare_xCCyRR_KIND_N``, with the module's column and row on the grid. A module
holds:

.. list-table::
   :header-rows: 1

   * - kind
     - master
     - count
   * - ``flop``
     - SDFHx1 (scan flop, inverted output)
     - 2
   * - ``icg``
     - ICGx1, which clocks the module's two flops
     - 1
   * - ``inv``, ``buf``
     - INVx2, BUFx2
     - 2 each
   * - ``nand2``, ``nor2``
     - NAND2x1, NOR2x1
     - 2 each
   * - ``and2``, ``aoi21``, ``oai21``, ``aoi22``, ``oai22``, ``ao22``, ``xor2``
     - AND2x2, AOI21x1, OAI21x1, AOI22x1, OAI22x1, AO22x1 (the multiplexer, with an inverter on its select), XOR2x2
     - 1 each
   * - ``tielo``, ``tiehi``
     - TIELOx1, TIEHIx1
     - 2, 1

Every input is tied low by the module's tie cells and every output is open, all in LVT. The spare flops are
scan flops on no chain, clocked by their module's clock gate, whose clock comes from the nearest tap buffer of
``clk``, whose enable is tied low and whose test enable is ``scan_en``. They cost no functional clock power beyond
the gates' own clock pins and the taps' wire to them, and the chains are those of release 3.0. A metal-only ECO that
uses a spare flop stitches it into a chain in the same change if it is to be tested by scan.

A metal-only ECO on a taped-out copy is asked for with the change written against the release's netlist, as new
cells of the kit's masters and the connections to make and break, one statement a line::

    cell NAME MASTER         a new cell, made by the nearest free spare cell of MASTER
    connect INST/PIN NET     the pin leaves its net and joins NET, created if the layout has none
    disconnect INST/PIN      the pin leaves its net
    enable NAME NET          a new flop's clock gate takes NET (or tiehi) as its enable

with the RTL change that it makes. ``make metal-eco METAL_ECO_CHANGE=FILE METAL_ECO_RESULTS=<the release's
results> METAL_ECO_VARIANT=<name>`` makes it on the release layout: each new cell takes the nearest free spare cell
of its master within 30 um of the cells that it connects, its ties are cut, and only the changed nets are rerouted,
with every other net held and the router's checker over the rerouted wiring. It moves, adds, removes and resizes no
cell, and stops on a master with no free spare cell in reach. Sign-off then judges the result with ``[frozen]``
keeping the base layers, the pins and the outline against the release layout, and with the RTL change resynthesised
as the netlist for the equivalence check. For the top level only metal and via masks change; the outline, the pins
and the abstract LEF stay as released, and the netlist, parasitics and timing views are written anew. A change that
needs more cells of a kind than a module's reach holds, a new port or a new clock takes a base-layer release.
The trial of ``runs/29-trial/run.sh`` ran on release 4.0's final layout (``runs/35-slot-timing.rst``): the RTL
change inverts ``CULL_MODE.BACK`` at the lanes, and the stage put the inverter into ``spare_x03y02_inv_0``, 12.1 um
from its connections, and rerouted 4 nets with every other net held. Sign-off of the result against that layout
passed frozen (base layers, pins and outline), equiv, rtl, structure, lvs, drc, routing, slack, clocks and the other
layout and timing checks. The bench and every check that runs it (gatesim, coverage, mutants, power, ir) failed, as
they must for a change of function that the testbench's reference model does not make.

Supply
------

``VDD`` and ``VSS`` are pins on M8 and M9. The M9 straps run north to south over the whole height and the M8 straps
west to east over the core, all 1.6 um wide with 1.6 um between a ``VDD`` and a ``VSS`` strap, each net every
10.8 um. The offsets are the straps' lower or left edges, read from run 25's final layout, and they are the same as
run 19's and run 10's; the grid script has not changed since.

.. list-table:: Supply straps, run 25
   :header-rows: 1

   * - net
     - layer
     - direction
     - straps
     - offsets (um)
     - extent (um)
   * - ``VSS``
     - M9
     - north to south
     - 17
     - x = 2.28 + 10.8 k, k = 0 to 16
     - y = 1.071 to 231.939
   * - ``VDD``
     - M9
     - north to south
     - 17
     - x = 5.48 + 10.8 k, k = 0 to 16
     - y = 1.071 to 231.939
   * - ``VSS``
     - M8
     - west to east
     - 22
     - y = 2.28 + 10.8 k, k = 0 to 21
     - x = 1.08 to 185.868
   * - ``VDD``
     - M8
     - west to east
     - 21
     - y = 5.48 + 10.8 k, k = 0 to 20
     - x = 1.08 to 185.868

A top-level M9 strap that crosses the block must lie on one of its M9 straps, of the same net, so the block's origin
sits on the top grid's 10.8 um pitch, or on a multiple of it. Two copies side by side are then a multiple of 10.8 um
apart. For example, a pitch of 194.4 um leaves 7.434 um between them, and 237.6 um one above the other leaves
4.432 um.

The specification allows a static drop of 2% of the supply per rail, and the drops of the block and of the levels
above it add. Sign-off solved the block with every M9 pin held at the ideal supply, so the block's own drop is the
share it takes, and the rest is left for the top-level grid and the package up to the block's M9 pins.

.. list-table:: Static IR drop at full load, 0.7 V, run 35 (estimate)
   :header-rows: 1

   * - rail
     - block's drop
     - worst place (um)
     - left for the levels above
   * - ``VDD``
     - 6.90 mV (0.99%)
     - 79.54, 161.19
     - 7.1 mV (1.01%)
   * - ``VSS``
     - 6.75 mV (0.97%)
     - 79.54, 161.46
     - 7.3 mV (1.03%)

Both worst places are at the tap buffer ``clk_h1_9_second`` of the ``clk`` tree in the west half of the core.

Each copy draws 96.9 mW at full load at TT in run 35's workload, about 138 mA at 0.7 V (estimate). The standard
cells take 58.2 mW of it, the clock trees 9.5 mW of those, and the memories 38.7 mW (run 25: 97.2 mW, of which
9.8 mW in the clock trees).

Placement
---------

The block keeps its own keep-outs inside the die: the 1.08 um between the die and the core holds no cell, and each
macro inside has a 2.16 um keep-out. The specification sets no halo around the block at the top level. The west
edge is meant to abut the geometry block, whose pins meet the 198 ``geo_`` pins between 67.6 and 165.4 um. The
``geo_`` budgets (356 ps with 2 fF of load) rest on that short connection, so the geometry block's output and input
registers must sit close to the west edge. The other three edges need room outside the block for the top level's
wires to reach the pins, most of all the east edge with a pin on every fourth or fifth M4 track.

Not checked and estimates
-------------------------

* The memories have typical Liberty views only. Every timing figure at a memory pin is an estimate with a 10% derate,
  and the power and the IR drop rest on these views and on 2 mW assumed for each of the seven macros.
* The IR drop is static with ideal M9 pins. Dynamic drop and current density were not judged.
* Timing has no crosstalk analysis, and ASAP7 has no antenna rules, so the pins carry no antenna figures.
* Run 35 is signed off: ``signoff run --release`` on its layout ended with the verdict PASS, with 29 checks passed
  and five not applicable (frozen, antenna, rebuilt, levels and faults).
  Setup at SS is met by 27.1 ps (into ``u_lane0.stage5_fields[140]``), hold at FF by 8.3 ps (a scan link into
  ``u_record_store.rast_record[914]``), and the ``clk`` port registers lie within 21.9 ps of the mean arrival at SS
  against the 44.4 ps allowed.
* The routed ECO's power swap gives cells with ample setup slack their RVT twins and takes the twin back from a
  cell whose own worst slack at SS then falls under 30 ps, so paths that had room end near that figure. The worst
  ``rast_record`` output has 125.7 ps of setup slack at SS within its 400 ps budget, since the output paths' cells
  stay LVT.
* The routed ECO ran to the end in run 35, and its layout is the final one. Its first round gave 81,620 logic cells
  and registers their RVT twins and 10 logic cells their SLVT twins, buffered one net for slew and rerouted 20 nets,
  with no violation left at them. Its second round changed nothing.
* Run 35's Liberty views were written by the hand-off step and checked at a top level against flat timing (see
  Views). The clock tree path figures in them are nominal.
* The pin map and the straps were read from run 25's final layout, and the insertion delays from run 35's
  clock-tree figures on the final parasitics and from its hand-off notes. None of them has been checked against a top-level
  placement.
