Lemgo-PCU integration
=====================

Each of the eight copies of ``pcu`` in the GPU is a hardened block of 186.966 x 233.168 um on ASAP7. Its signal pins
sit on the die edge on M4 and M5, and its supply pins are the M8 and M9 straps over the whole block. The geometry
block abuts it on the west edge, the records leave on the east edge towards the rasterizer, and the AHB fabric and
the test controller reach it from the north and the south. This page gives what the top level needs to place,
clock, feed and test one copy. Every figure names the run that made it. Run 09's figures will be replaced by the
release run's.

Views
-----

The hand-off holds the GDS, the netlist and its parasitics, an abstract LEF, one Liberty view at SS and one at FF,
and the block's SDC. The LEF obstructs M1 to M7 over the whole block and leaves M8 and M9 free apart from the supply
pins. The SS view carries the late arcs and serves setup, the FF view the early arcs for hold, with the block's OCV
derates in the arcs. The views are written with ``clk`` and ``hclk`` driven ideally, without the driving cell that the
block's own SDC puts on them, because the top level's tree drives those ports. Every arc therefore contains the
block's own clock tree, and each clock pin carries its tree as ``min_clock_tree_path`` and ``max_clock_tree_path``.

All offsets below are for the block in R0, from its lower-left corner. A copy placed MX keeps its interfaces on
their edges and mirrors every offset along the west and east edges and every M8 strap.

Outline and pins
----------------

The die is 186.966 um wide (north and south edges) and 233.168 um high (west and east edges). The core lies
1.08 um inside the die on every side. A pin is 0.24 um deep into the die and 0.024 um wide, on M4 along the west and
east edges and on M5 along the north and south edges, one pin to a track. Offsets are pin centres, along the edge
from the south (west and east edges) or from the west (north and south edges), from run 09's final layout.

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

``clk`` enters on the south edge and ``hclk`` on the north edge. Each pin drives one BUFx16f placed at the pin, so
the top level sees a single small load (2.41 fF on ``clk`` and 2.53 fF on ``hclk`` in run 09's SS view). Behind the
``clk`` buffer, run 09's tree holds the three coarse clock gates and up to 17 further levels of buffers and gates. The
two clocks are asynchronous, and every path between them is synchronized inside the block.

The port budgets below count from the clock's arrival at the block's register nearest the mean arrival, not from
the pin. The top-level tree must therefore reach the ``clk`` pin of each copy earlier than its own registers on the
same interfaces by the block's mean insertion delay, for example by giving the pin that insertion delay as a sink
offset in its tree builder. The two corners differ by 187 ps on ``clk``, and a top-level tree scales differently
between them, so the top level's timing with both views has the last word.

.. list-table:: Insertion delay from the pin to the register clock pins, run 09, late rise arrivals with the 5% derate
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
     - 446.5
     - 480.5
     - 577.7
     - 131.2
     - 525.1
     - 405.1 to 550.1
   * - ``clk``
     - FF
     - 265.2
     - 293.8
     - 355.2
     - 90.0
     - 328.7
     - 241.9 to 338.3
   * - ``hclk``
     - SS
     - 198.8
     - 202.7
     - 207.4
     - 8.7
     -
     - 178.4 to 197.5
   * - ``hclk``
     - FF
     - 120.9
     - 123.8
     - 127.1
     - 6.2
     -
     - 109.5 to 121.0

The Liberty figures are nominal, without the derate. The project's own bounds for ``clk`` are 355.5 ps of insertion
and 88.9 ps of skew, and run 09 misses both at SS, so these figures are expected to fall in later runs.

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
flop and presents 9.7 fF at SS, the largest input load.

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
     - 16 ns (18 ``clk`` cycles, 6 ``hclk`` cycles)
   * - ``hresetn``
     - 4 ``hclk`` cycles (10 ns)

After both resets have ended, the fabric side copies the 18 configuration registers into the compute domain. With no
traffic this takes about 350 ``clk`` cycles, and the geometry ready outputs stay low until the copy has finished.
While a domain is in reset its ports take nothing: the geometry ready outputs are low, no record is offered, and an
AHB access that needs the compute domain ends with ERROR.

Scan
----

Every flop except the synchronizers is a scan flop, on eight chains stitched by placement.

.. list-table:: Scan chains, run 09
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
is every chain in run 09. In functional use ``scan_en`` and ``scan_mode`` are held low and ``scan_out`` is undefined.

Supply
------

``VDD`` and ``VSS`` are pins on M8 and M9. The M9 straps run north to south over the whole height and the M8 straps
west to east over the core, all 1.6 um wide with 1.6 um between a ``VDD`` and a ``VSS`` strap, each net every
10.8 um. The offsets are the straps' lower or left edges.

.. list-table:: Supply straps, run 09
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

.. list-table:: Static IR drop at full load, 0.7 V, run 09 (estimate)
   :header-rows: 1

   * - rail
     - block's drop
     - worst place (um)
     - left for the levels above
   * - ``VDD``
     - 7.37 mV (1.05%)
     - 117.34, 72.63
     - 6.6 mV (0.95%)
   * - ``VSS``
     - 6.78 mV (0.97%)
     - 63.77, 171.72
     - 7.2 mV (1.03%)

Each copy draws 111.6 mW at full load at TT in run 09's workload, about 160 mA at 0.7 V (estimate).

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
* Run 09 is not signed off. Its listed misses are hold by 2.3 ps in the functional mode and by 21.5 ps in the shift
  mode at FF, data slew on 10 pins (325 ps against 320 ps), one pin 0.45 fF over its capacitance limit, port-register
  skew (55.4 ps at FF against 44 ps) and one clock pin at 93 ps against 60 ps at TT. No routed ECO has run to the end.
* Run 09's Liberty views were written by an earlier hand-off step (their comment line is empty), so they are not the
  views described above. The release run writes them again.
* The pin map was read from run 09's final layout, and the insertion delays from its clock-tree figures on the final
  parasitics. Neither has been checked against a top-level placement.
