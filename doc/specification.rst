Lemgo-PCU specification
=======================

Lemgo-PCU is the conservative-raster cull and viewport front end of one graphics cluster. The geometry block on
the west edge sends binary32 screen-space vertices and primitive descriptors. The block snaps the vertices to signed 14.8
fixed point, forms each triangle's edge equations in exact integer arithmetic, pushes every edge out and in by half
a pixel, bounds the triangle, clips the bound to a scissor rectangle and drops what cannot produce a pixel. Survivors
leave in primitive order as 512-bit records, up to two per cycle, towards the rasterizer on the east edge. The
block is hardened flat on ASAP7 at 1.125 GHz and the GPU places eight copies of it.

Everything that is visible at the ports and registers is in the interface page, which is the reference for
verification. This page covers the structure behind it, the clocking, the floorplan and the budgets.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - job
     - clock section
   * - ``pcu_geo_in``
     - input registers for both geometry streams, ready flops from queue credit
     - free running
   * - ``pcu_vertex_queue`` (two)
     - wrapper of one 64x64 two-port macro, one vertex per entry
     - free running (write), vertex (read)
   * - ``pcu_snap``
     - four binary32 to s14.8 converters with round to nearest even, guard and NaN flags on the rounded value
     - entry register free running behind a leaf gate, converter stage on the vertex section
   * - ``pcu_position_buffer``
     - sixteen 48-bit slots in flops with full bits, six 48-bit read ports (the gather crossbar), slot check and
       release in the gather cycle
     - slots on the vertex section, full bits free running, gather register on the cull section
   * - ``pcu_prim_queue``
     - wrapper of the 128x64 two-port macro, read skid, pairing and dispatch
     - free running (write), cull (read and dispatch)
   * - ``pcu_cull_lane`` (two)
     - edge setup, six 22x22 signed products in three stages, determinant and push, bounding box, scissor clip,
       classification, record assembly
     - cull
   * - ``pcu_compact``
     - steers 0 to 2 survivors to the two banks in primitive order
     - cull
   * - ``pcu_record_store``
     - transport register, four 64x256 macros, bank arbitration, forwarding, in-order two-wide issue, credit for
       dispatch, output registers
     - output section, output registers free running behind leaf gates
   * - ``pcu_ahb_regs``
     - AHB-Lite slave, fabric register file, copy engine, request side of the handshake
     - ``hclk``
   * - ``pcu_config_sync``
     - acknowledge side of the handshake, shadow registers, status and counters
     - free running
   * - ``pcu_clock_gate``, ``pcu_sync``, ``pcu_reset_sync``
     - wrappers of the integrated clock gate, the two-flop synchronizer and the reset synchronizer
     -

``LANES`` is 2. The descriptor stream delivers two descriptors per cycle, and the single-port record banks give
exactly two accesses per cycle, which is what two lanes need at half survival when most records are forwarded.
A third lane would idle a third of the time and would need a third bank.

Data path
---------

Vertex path
~~~~~~~~~~~

``pcu_geo_in`` registers a vertex beat at the edge that takes it (edge 0). At edge 1 each vertex either enters the
snap entry register directly, when both vertex queues are empty and snap can take it, or is written to vertex
queue ``n mod 2``. The queues are read two vertices per cycle, one from each, in vertex order, with one cycle of read
latency and a skid in the snap entry. Snap converts at edge 2 and writes the position buffer at edge 3, into an empty
slot or one that the gather of that edge releases. A vertex whose slot is still full waits in snap, and the
vertices behind it wait in the queues.

Descriptor path
~~~~~~~~~~~~~~~

A descriptor beat is registered at edge 0 and written as one word of the descriptor queue at edge 1 (each 32-bit
half holds a descriptor and its valid bit). Dispatch reads the word at edge 2 and captures it at edge 3 in the
pair register, keeping a leftover single descriptor to pair with the first of the next word. A two-entry skid
behind the macro lets it read every cycle while gathers succeed.

Gather
~~~~~~

At edge 4 the position buffer checks the slots of the pair against the full bits of that edge, reads the three
vertices of each gathered descriptor through the crossbar into the lane input registers, and clears the slots
that the gathered descriptors release. The older descriptor goes to lane 0. The younger one is gathered only with
the older one, when its own slots are full, none of them is released by the older one, and the record store has
room for both. A descriptor that is not gathered becomes the older one of the next pair.

Because the slot check and the release happen at the same edge, a slot released by one pair is never seen as full
by the next pair before its new vertex arrives. A slot that the gather releases counts as empty for the snap stage
at that same edge, so a vertex waiting for it is written at the release edge and the next pair can name it. The
vertex section's gate stays open for a waiting vertex while a descriptor can be gathered, since that gather may
release the slot.

Cull lane
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 4
     - lane input register (gathered vertices and descriptor fields)
   * - 5
     - differences ``A`` and ``B``, operands for the products, bounding box in pixels
   * - 6, 7
     - the six products ``xi * yj`` and ``xj * yi``, 22x22 signed: partial-product rows 0 to 12 reduced by a
       carry-save tree before edge 6, rows 13 to 21 and that sum before edge 7
   * - 8
     - each edge's ``C``: the two sum and carry pairs reduced to two rows by full adders, then one carry-propagate
       add; and ``|A| + |B|``
   * - 9
     - the determinant (a 3:2 reduction and one add) and both pushed constants
   * - 10
     - sign normalization, scissor clip, classification, record assembly
   * - 11
     - compaction steering
   * - 12
     - transport register beside the banks
   * - 13
     - bank write, and forwarding to the output registers

The products are array multipliers with regular sign handling: every partial-product bit is an unsigned
AND except those that involve a sign bit, which are inverted, and one constant corrects the sign extension, as in
"Comparing 2's Complement Multipliers with Binary and Hybrid Operand Encoding", section 3. The reduction is cut
into three pipeline stages, two of carry-save reduction, five full-adder levels each, and one of carry propagation.
A linear array would cost about 70 ps per row and could not fit three stages. Every carry-propagate add of
stages 8 and 9 is an instance of ``pcu_adder``, which synthesis keeps as a block of its own. Mapped together with
the rest of the lane, ABC relaxed those adders to ripple carry, because its area recovery lets every cone grow to
the worst delay in the module, and placed timing missed by up to 200 ps. Kept apart, each adder is mapped for its
own carry network. Every stage register loads only when its valid bit is set, so an idle lane keeps its
operands frozen and its products do not toggle, the detection-and-disable scheme of "Modified Multiply and
Accumulate Unit with Hybrid Encoded Reduced Transition Activity Technique Equipped Multiplier", section 2.

Record store
~~~~~~~~~~~~

Record ``r`` (numbered from 0 after a compute reset) goes to bank ``r mod 2`` at address ``(r / 2) mod 64``, its low
256 bits in ``_lo`` and its high 256 bits in ``_hi``. Compaction hands the store 0 to 2 records per cycle, already
steered by record number, so two records in one cycle always go to different banks.

Every record is written. When no older record waits in the banks and the output registers have room, a record is
also forwarded from the transport register to the output registers at the edge that writes it, and the banks are
read only for a backlog that ``rast_ready`` left. A bank that is written in a cycle is not read in that cycle.
``rast_ready`` drives the load enables of the output registers and the bank read enables directly, so a backlog
drains at two records per cycle while no new record is written. Each record written takes one of the two bank
accesses of its cycle, so at one half survival a backlog left by a stall does not shrink until survivors thin
out. The last record of a backlog leaves together with the oldest transport record
when there is one, so the store returns to forwarding without a gap. Each bank has its own leaf clock gate on the
free clock, enabled by its chip enable, so a refill read after a stall does not wait for the output section's gate.

The store counts records from gather to issue. Dispatch gathers a descriptor only when that count leaves a place
for it, so the lanes and compaction never stall. When the rasterizer holds ``rast_ready`` low, the store fills,
gathering stops, the lanes drain and the descriptor queue fills behind it.

Configuration
~~~~~~~~~~~~~

The registers live in the fabric domain, so a compute reset keeps them. Each write starts a four-phase handshake
(request, acknowledge, release, return) that copies one register into its compute shadow, and the AHB transfer
ends when the acknowledge returns. The request carries the register index, the data and a write bit in holding
registers that hold still from request to acknowledge and are not reset by ``hresetn``, so the compute side
always captures a whole value. Reads of compute registers use the same handshake, with the value held on the
compute side until the request drops.

After either reset ends, the fabric side copies all 18 registers through the handshake. From the synchronized
fabric reset or the compute reset until the last copy arrives, the shadows are invalid, dispatch holds and both
geometry ready outputs stay low.

Resets
------

``rst_n`` is asserted asynchronously into ``pcu_reset_sync`` and released two ``clk`` edges later. Its output is the
synchronous reset of every compute register, because the ASAP7 scan flops have no asynchronous reset. In scan mode
``scan_mode`` selects the port itself. ``hresetn`` is released by the AHB master on an ``hclk`` edge, so it is used
directly as the fabric domain's synchronous reset, and an access in the first cycle after it is served. Each
domain also sees the other's reset through a reset synchronizer of its own clock.

While a domain's reset is asserted, every clock gate of that domain is forced open, so the flops behind closed
gates still see edges that clear them. The minimum reset lengths in the interface page cover the synchronizer,
one gate-open edge and the other domain's synchronizer.

Clock gating and idle power
---------------------------

The block idles in two ways: empty, and stalled with every queue full while the rasterizer waits on shading.
The compute clock has three coarse gates, copied into every region of the core where their registers lie.

.. list-table::
   :header-rows: 1

   * - section
     - registers
     - enable wakes for
   * - vertex
     - snap converter stage, position buffer slots, vertex queue reads
     - a vertex in the input register, the queues, the snap entry or snap, when its slot is empty or a release can
       come
   * - cull
     - dispatch, pair register, gather, lanes, compaction
     - a descriptor in the input register or queue when the shadows are valid and the store has credit, or any valid
       stage
   * - output
     - transport register, bank control and the banks' clock
     - a survivor at edges 10 to 12, or a backlog in the banks when the output registers can take it

Each enable is a flop loaded on every edge from registered state. A gate whose enable flop is set after edge ``k``
passes edge ``k + 1``, so the wake condition looks two stages upstream. A clock gate sees the clock earlier than
the registers below it, and an enable from a flop meets the gate's setup where a late enable from queue logic
would not.

Below the coarse gates, every register group has a leaf gate on its load enable (valid and not stalled), which
also freezes the operands of idle products, and every configuration register has one on its write strobe. The
output registers are outside the coarse gates behind leaf gates enabled by ``rast_ready``. The snap entry register
is on the free clock behind a leaf gate enabled by the input register's valid bit, so a vertex that arrives with its
descriptor while the block is empty still enters snap at edge 1. The ungated remainder is the input registers, queue
pointers, full bits, the enable flops and the synchronizers.

Clock tree
----------

Both clocks enter on a buffer placed at their pins, because the port is specified with a small driver. The fabric
clock has 585 registers near the north edge, and the tree builder builds its tree from that buffer down to the clock
gates. Each gate copy then drives its registers directly, as on the compute clock: with the builder's own tree below
every gate, run 23's gated registers were 79 ps after the ungated ones at SS (``runs/24-hclk-trace.tcl``).

The compute clock is built by the flow itself, down to the registers. Every ``clk`` register is the same number of
gate levels from the pin, and the branches are balanced by their structure: equal levels, groups of nearly equal
size, and one small buffer where a branch has a buffer in place of a gate.

.. list-table:: Levels of the compute clock, from the pin to a register
   :header-rows: 1

   * - level
     - cells
     - placed
   * - root
     - BUFx16f
     - at the ``clk`` pin on the south edge
   * - hub
     - BUFx24
     - at the centre of the core, driven straight from the root
   * - quadrants
     - 4 BUFx24
     - at the centre of each quadrant of the core
   * - taps
     - 16 BUFx24, four below each quadrant buffer; a tap with more than twelve regional cells is two BUFx24
     - at the centre of each quarter of a quadrant, a 4 x 4 grid of regions of about 46 x 58 um; a split tap at
       the centre of each half of its regional cells
   * - regional gate
     - a copy of a coarse gate (ICGx5), or a BUFx4f and a BUFx12 in series on the free clock (two BUFx4f where
       the region drives leaf gates)
     - one for every group of at most seven leaf units of a section in one region, within 30 um, at their centre
   * - leaf unit
     - a copy of a leaf gate (ICGx3, or ICGx5 above ten registers or over more than 20 um); for registers without
       a leaf gate a BUFx4f and a BUFx12
     - one for every group of at most twenty registers within 20 um, at their centre, driving them directly

Groups are formed by bisection: a set larger than the limit, or wider than the span, is cut at its median across
its longer side, and each half again. Groups so come out compact and of nearly equal size, and a set is not cut
below four registers (two units at the regional level) for its width alone, since a single register on its own
leaf is clocked early, unless it is wider than twice the span (40 um for leaves, 60 um for regions): in run 12 leaf
copies of four and five registers spread over up to 69 x 61 um and 8.5 x 117 um, and their clock pins were the
slowest at sign-off, 88.9 ps at TT against the 60 ps limit.

The taps' loads are unequal, since the regions follow the registers: in run 12 they drove 2 to 25 regional cells
each. A tap with more than twelve is split, and its two BUFx24 share the quadrant net, so that the quadrant buffers
drive six or seven taps each.

The four kinds of branch differ only at the two gate levels:

.. list-table::
   :header-rows: 1

   * - branch
     - regional gate
     - leaf unit
   * - coarse-gated and leaf-gated (most registers)
     - coarse gate copy
     - leaf gate copy
   * - leaf-gated on the free clock (output registers, configuration)
     - two BUFx4f and a BUFx12
     - leaf gate copy
   * - coarse-gated without a leaf gate
     - coarse gate copy
     - BUFx4f and BUFx12
   * - free
     - BUFx4f and BUFx12
     - BUFx4f and BUFx12

A gate copy takes 10 to 15 ps longer than a BUFx12 at SS, and the BUFx4f stands in for that. In a study at the clock
tree stage, a single BUFx12 on the free regions left the output registers' leaves 45 ps ahead of the mean, and
two BUFx12 (run 10's tree) left them late. A free region that drives leaf gates has a second BUFx4f: those are the
output registers' gates, whose enable follows ``rast_ready``, and in run 11 they took the clock 60 ps ahead of the
mean and their gating checks missed before routing. A gate nested below a leaf gate, or a leaf gate that drives more than
registers, keeps its own tree from the builder.

The memories are clocked at about the depth of the registers, one cell below a regional gate or buffer as a
register is. A register file's clock pin hangs one BUFx12 below the regional gate of its section, beside the pin.
The two bank gates of the record store are copied so that each record macro has its own gate beside its clock pin,
taken up to ICGx5 for the macro's 25 fF pin, and each gate hangs straight on a regional buffer of the free clock.
In run 25 the bank pins came 3.3 ps after the registers' mean at SS, and 1,266 write-data bits took a hold buffer
against the banks' 13 ps of hold. An ICGx8DC drives the pin about 14 ps sooner at SS (28.0 against 42.1 ps in the
SLVT views), but its enable needs 20 to 30 ps more setup; in run 26 the bank enables, which follow ``rast_ready``,
became the worst setup endpoint at global route for 228 hold buffers fewer at the tree stage, so the gates stay
ICGx5.
Their enable follows ``rast_ready``, which arrives 400 ps into the cycle, and a bank gate takes the clock 13 to
22 ps ahead of the registers' mean at SS (run 21). Run 19's tree had two BUFx12 ahead of a register file's pin and
one ahead of a bank gate, and clocked the memories 32 ps after the registers' mean at SS, 20 to 50 ps after the
registers beside them (``runs/19-clock-trace.tcl``). In run 21 the memories' clock pins average 292.7 ps against
279.9 ps for the registers.

The coarse gates exist only as their copies, so each gate sits beside the registers that it clocks. Its enable
flop stays where placement put it and reaches its copies over a net that repair buffers after the tree. A copy
takes the clock at its tap, about 220 ps after the pin at SS, while the enable flop is clocked at about 330 ps (the
tree stage study above), so the enable has the cycle less about 110 ps and its wire.

The leaf gate copies take the clock about 40 ps ahead of their registers. Where a leaf gate's enable is late, as
for the output registers behind ``rast_ready``, that is the margin the gate's setup check loses against a
register's.

The tree is built in LVT, and once it is built each buffer, inverter and gate of the ``clk`` tree above its leaf
level takes its SLVT twin (``flow/post_cts.tcl`` with ``flow/eco_vt.tcl``): in the kit's LEF the twin has the LVT
cell's outline, pins and obstructions and differs only in its threshold implants, so the swap moves no pin. The leaf
level, the leaf gate copies and each free group's two buffers, keeps LVT. It holds most of the tree's cells, every
leaf gate clocks every cycle, and an SLVT cell takes about a fifth more internal power than its LVT twin. That
leaves 279 SLVT cells in the tree (run 24) against run 23's 1,812, far under the specification's bound of 35%. The
swap comes before the SDC is read again after the tree, so the port registers, hold repair and routing all see the
tree that is signed off, and the tree stage and every stage after it load the SLVT views beside LVT
(``flow/threshold.mk``). Every repair keeps to LVT, and the fill takes SLVT fillers in the gaps beside SLVT cells, as
the detailed placer requires. The routed ECO swaps any tree cell above the leaf level that has joined since. The
fabric clock's tree stays LVT. Runs 18 and 19 made the swap of the whole tree only in the routed ECO: on run 16's
layout with its extraction it took the ``clk`` registers' arrivals at SS from 302.5 to 362.7 ps to 260.2 to
313.1 ps, and the tree's power at typical activity rose by about a seventh (``runs/18-slvt-clock-tree.rst``). The
tree stage's hold repair may use the kit's delay cells (HB1xp67 to HB4xp67), which the platform bars with every
``*xp*`` cell: one HB4xp67 holds as much as several BUFx2, and it inserted 2,568 of them where run 21 inserted 5,762
BUFx2 (``runs/24-power-recovery.rst``).

The flow's clock nets are routed on M4 to M7 and estimated on M5 (19.3 ohm/um and 0.17 fF/um). The six trunk nets,
from the root to the quadrant buffers, carry a non-default rule of twice the spacing. The root's wire to the centre
is about 150 um and each quadrant's about 100 um. Twice the width as well would halve their resistance, and took
about 40 ps off the insertion at the tree stage, but every routing layer of the kit takes rectangles only and the
router could not clear the wide wires' vias and corners (run 11). The routed ECO takes the rule off these nets and
the tree builder's root nets before it reroutes, and keeps their wires: with the rule, its router reported
spacing violations at their pins next to the rails that the main route had left clean (run 13). The SDC is read
again after the tree, so that the port budgets count from the mean arrival at the registers.

The project's own figure bounds the insertion delay at 40% of the period (355.5 ps) and the skew at 10% (88.9 ps),
over every ``clk`` register at SS and at FF. Distance and the two gate levels limit the insertion: the pin is on the
south edge, 135 um from the centre of the core, and the root, hub and the two four-way levels take about 270 ps at
SS before the regional gates, which with the leaf units add 110 to 150 ps. A study at the clock tree stage on one
placement, with wires estimated from placement, gave 335 to 423 ps at SS over every ``clk`` register for run 12's
tree, against 361 to 441 ps for run 10's tree with its four levels of two and a buffer midway to the centre, and
339 to 407 ps with the split taps and wide leaves of run 13 (``runs/13-split-taps.rst``). Run 13's sign-off layout
reads 373.8 ps of insertion and 71.3 ps of skew at SS, 251.2 ps and 49.6 ps at FF (run 12: 396.1 and 95.0 ps at
SS; run 10: 449.5 and 114.2 ps). Its latest registers at SS are the output registers of one leaf gate copy on the
free clock, behind the region's two stand-in BUFx4f. The ECO moves that leaf to an earlier point of the free
clock, and on the layouts of runs 14, 15 and 16 the script reads 362.7 ps and 60.2 ps at SS, 242.7 ps and 41.1 ps at
FF. The latest registers are then 19 free groups behind the same two stand-ins. In run 17 the ECO took 22 of
those groups and one leaf gate to earlier points of their trees, every branch estimated under 350 ps, with 60 hold
buffers, but its reroute did not finish clean and the layout was not written (``runs/17-late-branches.rst``).
With the tree's cells in SLVT (runs 18 and 19) the script reads 260.2 to 326.2 ps and 65.9 ps of skew at SS, and
231.9 ps and 45.1 ps at FF, within both bounds. Run 21, with the swap at the tree stage and the memories one cell
below their regional cells, reads 259.3 to 320.4 ps and 61.1 ps at SS, and 226.9 ps and 41.3 ps at FF. Run 24,
with the leaf level in LVT and leaf gates of up to twenty registers, reads 259.6 to 319.4 ps and 59.8 ps at SS,
and 228.4 ps and 43.1 ps at FF, and its fabric clock 43.2 ps of skew at SS against run 23's 85.5 ps.

Test
----

Every flop except the synchronizers is a scan flop. Chains are built per clock domain and stitched by placement:
chains 0 to 6 on ``clk`` and chain 7 on ``hclk``. No chain ends on a synchronizer's first stage. ``scan_en`` drives
the test enable of every clock gate and ``scan_mode`` bypasses the ``rst_n`` synchronizer.

The flow swaps every plain flop for a scan flop at the floorplan and ties each scan input to the flop's own
output. After global placement, the flops of each domain are cut into vertical strips of equal count, west to east,
one strip a chain. A chain climbs the west half of its strip in rows of 2.16 um, serpentine, and comes down the
east half, so both of its ends lie near the scan ports on the south edge. ASAP7's scan flop has only an inverted
output, so the chain inverts at every stage. A buffer sits at each scan port. The floorplan check in ``make test``
traces every chain back from its scan output and fails unless each scan flop lies on exactly one chain of one
domain.

Spare cells
-----------

The block carries spare cells from release 4.0 on, so that a logic fix found after any of the eight copies is taped
out can be made in metal alone. The cells stand in spare modules, all alike, on a regular grid over the standard-cell
area. Every spare cell's name starts with ``spare_``, then its module's grid place and its kind and number, as in
``spare_x03y05_nand2_1``. The kinds were chosen for the fixes that this design would most likely need:

.. list-table::
   :header-rows: 1

   * - kind
     - cells a module
     - for
   * - SDFHx1 (scan flop)
     - 2
     - one more register bit: a delayed valid, a held configuration bit, a stage added to a path
   * - ICGx1 (clock gate)
     - 1
     - clocks the module's two flops; an ECO gives it the enable of the new register, or the tie-high
   * - INVx2
     - 2
     - a wrong polarity of an enable or a select in a lane's classification, an inverted configuration bit,
       the select of a multiplexer
   * - BUFx2
     - 2
     - a new connection across a module's reach, or a few picoseconds of hold
   * - NAND2x1, NOR2x1
     - 2 each
     - a changed configuration decode
   * - AND2x2
     - 1
     - a missing qualifier on a record's valid, in one cell
   * - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 1 each
     - a decode or select of three or four terms in one cell
   * - AO22x1
     - 1
     - a two-input multiplexer, with one of the inverters on its select (the kit has no multiplexer cell)
   * - XOR2x2
     - 1
     - a reversed comparison or sign test, as in a lane's edge or facing test
   * - TIELOx1, TIEHIx1
     - 2, 1
     - the module's ties; the tie-high gives an ECO a constant 1

A module is 21 cells in two rows, about 4.9 um wide. Its logic inputs alternate between its two tie-low cells,
its flops' data and scan inputs and its clock gate's enable take the first, and every output stays open. The logic
cells, the tie cells and the tie nets are dont_touch. The flops and the clock gate are not, since the clock tree
reconnects the gate's clock (odb refuses that on a dont_touch cell); the flow's own scripts leave them out by name.
The clock gate hangs on the nearest tap buffer of ``clk`` once the heavy taps are split, and drives the module's two
flops without a tree. Its enable is tied low and its test enable is ``scan_en``, so the flops cost no functional
clock power beyond the gate's own clock pin and the tap's wire to it. As leaf units of their own the 80 gates took
13 more free regions and 0.24 mW more in the tree's buffers at the tree stage, and on the nearest free regional
buffer they left 31 port registers more than 25 ps from the mean (run 26 and its study).

The spare flops are scan flops on no chain. Behind a gate whose enable is tied low, sign-off's timer gives them no
clock in either mode, so in run 26, where the chains took them in, the 67 scan inputs and scan outputs that they
fed were unconstrained; a flop clocked in functional mode instead would cost clock power against the goal. The
chains' check counts them apart and fails on a chain that reaches one, and the scan shift simulation of the
final netlist counts them apart as well and fails on any other scan flop on no chain. A flop used by an ECO takes its data from the
new logic, and its module's gate takes the new register's enable, or the tie-high for every cycle; to be tested by
scan, the same ECO stitches it into a chain (its scan input from a chain link, the next flop's from its output).

The grid has 8 columns and 10 rows, evenly over the core: a pitch of 23.1 um both ways. Each module stands at its
grid point, or at the nearest place within 16 um (x plus y) that lies on rows (so off the macros and their
halos), clear of hard blockages, other modules and the core's outer 2.16 um, where the pins are. The channels
between the record banks have soft blockages, which keep the placer's logic out; modules may stand there, since the
banks' write-data hold buffers lie there. Every standard cell has a complete, free module within 30 um, counted in
x plus y from centre to centre: about 25 um in the open, more in the corners beside the record banks. The spare
cells take between 1% and 2% of the standard-cell area (fill, decap and tap cells left out). ``make spare-report``
measures the count, kinds, area and reach on the final layout and fails outside these bounds.

The modules are placed, FIXED, after global placement and before the chains are stitched. The manifest that this
step writes lists every spare cell's master, place and orientation, and every later stage that could touch a spare
cell (resizing, detailed placement, the placement's timing repair, the clock tree and its repair, global and
detailed routing with their repairs, filler insertion, each round of the routed ECO and its threshold-voltage swaps,
and the final report) checks every spare cell against it, prints how many it found and left alone, and stops on any
change. Sign-off's logic checks compare in functional mode, where a spare flop holds and feeds nothing. The equivalence check still leaves a register of the final netlist undecided that the synthesized
netlist lacks (in run 26, 93 spare flops that fed a design flop's scan input), so sign-off reads the synthesized netlist with
the spare modules written in as placement made them (``scripts/synth_with_spares.py``, from the manifest). The
comparison with the RTL rests on its random runs for the spare flops, as for any register that the RTL lacks.

A metal-only ECO (``make metal-eco``) makes a change, written as new cells of the kit's masters and the
connections to make and break, in the nearest free spare cells of those masters, and reroutes only the nets that
it changes, with every other net held, as the routed ECO does. It moves, adds, removes and resizes no cell, and it
stops on a master with no free spare cell within 30 um of the cells that the new cell connects.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - role
   * - ``u_vertex_queue0``, ``u_vertex_queue1``
     - fakeregfile_64x64
     - vertex queues
   * - ``u_prim_queue``
     - fakeregfile_128x64
     - descriptor queue, one beat per word
   * - ``u_record_bank0_lo``, ``u_record_bank0_hi``, ``u_record_bank1_lo``, ``u_record_bank1_hi``
     - fakeram7_64x256
     - record store

The wrappers hold the macros, so their full instance names are ``u_vertex_queue0/u_ram``,
``u_vertex_queue1/u_ram``, ``u_prim_queue/u_ram`` and ``u_record_store/u_record_bank0_lo`` and so on. None of these
macros has a vendor simulation model. ``rtl/models/`` holds one behavioural model for each, with
the pins of its LEF. The only Liberty view of each macro is typical, so every timing figure on a macro pin is an
estimate, and the macros carry a 10% derate.

Floorplan
---------

The data flows west to east, and so does the floorplan. The outline is a 1.25:1 rectangle with its long edges
west and east, sized at 46% utilization, where utilization counts standard cells and macros over the core. Until
the outline is frozen the flow sizes the core from the synthesized netlist.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - west strip, 10 um
     - ``geo_`` pins and their input registers
   * - west column
     - ``u_vertex_queue0`` (north), ``u_prim_queue``, ``u_vertex_queue1`` (south), stacked about the middle
       height, mirrored (MY) so their pins face east toward snap and dispatch
   * - centre
     - snap, position buffer and dispatch in the west, the two lanes north and south (placement puts lane 1 north),
       the crossbar between them
   * - north-east pair
     - ``u_record_bank0_lo`` and ``u_record_bank1_lo``, R0, flush with the north core edge, pins facing west
   * - south-east pair
     - ``u_record_bank0_hi`` and ``u_record_bank1_hi``, MX, flush with the south core edge, pins facing west
   * - corridor
     - the mid-height band between the two pairs, free of macros, for the forwarded records and read data
   * - east strip, 10 um
     - output registers and ``rast_`` pins along the whole edge
   * - north edge
     - ``ahb_``, ``hclk`` and ``hresetn`` pins between the west column and the record macros
   * - south edge
     - ``clk``, ``rst_n`` and ``scan_`` pins in the same span

The first plan put the four record macros in a 2x2 block at mid height. That block stood in the path of the
widest single-cycle buses: the 1,024 forwarded bits from the transport registers to the output registers and the
1,024 read bits, 2,048 wires against the 1,462 M6 tracks over a column of two macros (ASAP7 macros block M1 to M4,
and M5 and M7 run north to south). With the pairs split north and south, the lo halves of both banks sit in the
north pair and the hi halves in the south pair, so bit i of either output slot always comes from one pair, and the
``rast_`` pins are ordered to match. The forwarded records run straight east through the corridor.

.. list-table:: Track supply and demand at the first placed outline (180.6 x 225.2 um)
   :header-rows: 1

   * - cut
     - wires
     - tracks
     - use
   * - north-south line through the east record column, whole height
     - 2,048
     - 4,867 (corridor M4 and M6, and M6 over two macros)
     - 42%
   * - over ``u_record_bank1_lo`` or ``_hi``, both read buses taken straight east
     - 512
     - 731 (M6)
     - 70%
   * - over the west column
     - 198
     - 1,628
     - 12%

Global route of the first placement gave no overflow and 17.6% usage. The busiest record macro had 304 nets over it
on M6, 42% of its tracks. Every macro has a 2.16 um keep-out, and the channels between the record columns carry
soft placement blockages, because the placer would otherwise fill them and choke the east column's pins.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - edge length at the first outline
     - tracks on the edge
   * - west
     - 198
     - M4 (48 nm pitch)
     - 225 um
     - 4,690
   * - east
     - 1,027
     - M4
     - 225 um
     - 4,690
   * - north
     - 88
     - M5 (48 nm pitch)
     - 181 um
     - 3,760
   * - south
     - 20
     - M5
     - 181 um
     - 3,760

The east edge is the only crowded one, at one pin in every fourth track.

Power
-----

M8 and M9 carry the block's supply and are its supply pins. Signals route on M1 to M7. The M1 and M2 rails reach M8
through sparse M5 and M6 straps, and the macros' M4 supply pins join M5 straps over them. No M6 strap crosses a
record macro, so its M6 tracks stay free for signals. The static drop limit is 2% of the supply per rail, counting
2 mW for each SRAM macro.

At full load the standard cells may take at most 59.0 mW at TT, the sum of sign-off's clock, sequential and
combinational power on the workload's window, which sign-off judges as a goal. The GPU carries eight copies, so
every milliwatt counts eight times. Three choices carry most of that budget: the ``clk`` tree's leaf level stays
LVT with leaf gates of up to twenty registers, the tree stage repairs hold with delay cells, and the routed ECO
gives every cell with enough setup slack its RVT twin (``runs/24-power-recovery.rst``). Run 24 reads 58.53 mW,
against 65.56 mW in run 23. The cells of the interface paths keep LVT: from each ``geo_`` input through its logic
to the first registers, and from the last registers through their logic to each ``rast_`` output. Their budgets
are the cluster's estimate and the eight copies sit at different distances from the rasterizer, so those paths keep
at least 60 ps of setup at SS inside their budgets; the swap took the worst ``rast_record`` output from 103.4 ps (run
19) to 30.0 ps (run 24) when they were swapped too.

Budgets
-------

The architecture estimated 47,000 cells. The first full synthesis gave 86,665 cells and 12,306 flops at
``LANES`` = 2, with 11,330 um\ :sup:`2` of standard cells before scan. Each cull lane alone takes about 27,000
cells, 15,200 of them in the six products, against 15,000 planned for the whole lane. The planned size is
therefore about 90,000 cells, which the limit of 100,000 cells still covers, and the function stays as it is.

.. list-table::
   :header-rows: 1

   * - item
     - first synthesis
     - basis
   * - cells
     - 86,665
     - two lanes of about 27,000, position buffer and crossbar 5,800, record store 6,100, compaction 3,400,
       snap 2,600, the rest about 15,000
   * - flops
     - 12,306
     - record registers at edges 10 to 12, output registers 2,048, lane stages about 5,500, fabric registers and
       shadows about 1,170, position buffer 1,092
   * - standard-cell area
     - 11,330 um\ :sup:`2`
     - before scan; scan flops (0.3645 um\ :sup:`2` against 0.29 for the plain flop) add about 900
   * - macro area
     - 6,973 um\ :sup:`2`
     - 4 x 1,556 + 2 x 234 + 281, from the LEF outlines
   * - outline at 46%
     - about 181 x 225 um
     - (11,330 + 6,973) / 0.46 = 39,800 um\ :sup:`2`, before scan and repair; fixed at RTL freeze

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit 25ce29f, whose last change registers the counters' inputs after run 06 showed them as
the only setup failures. The outline follows from the frozen netlist of run 07 at the planned 46% utilization, with
macros counted, and from then on it stays as it is. Every later RTL change must give its reason from a report, a
review or a failing test.

.. list-table::
   :header-rows: 1

   * - item
     - run 07
   * - cells after synthesis
     - 82,829
   * - standard-cell area after synthesis
     - 10,728.6 um\ :sup:`2`
   * - standard-cell area with scan flops, at the floorplan
     - 12,496.8 um\ :sup:`2`
   * - macro area
     - 6,973.5 um\ :sup:`2`
   * - core at 46%
     - 42,658.3 um\ :sup:`2` (45.6% at the floorplan after rounding to rows and sites)
   * - die
     - 186.966 um wide (north and south edges) by 233.168 um high (west and east edges), 43,594.5 um\ :sup:`2`,
       aspect 1.247

Timing plan
~~~~~~~~~~~

The compute clock has 888.8 ps, less 27 ps of uncertainty and 5% derate on cells and nets. A flop costs about 55 ps
of clock to output and 16 to 30 ps of setup (the scan flop's), so about 730 ps remain for logic and wire in each
stage at the SS corner. A fakeram read
costs 218 ps in its typical view, 240 ps with the 10% derate, so read data goes straight into flops. ``rast_ready``
arrives 400 ps into the cycle and drives only the output-stage control and the bank read enables.

What the routed layout still misses is repaired by an ECO on its extracted parasitics (``make eco``), in up to three
rounds. Each round first gives the logic cells on every path with less than 16 ps of setup slack at SS their SLVT
twins, except a cell whose hold slack is under 15 ps, since the twin is faster at every corner, and then gives the
logic cells on every path with less than 8 ps of hold slack at FF their slower RVT twins, except a cell whose setup
slack at SS is under 60 ps. Neither moves a cell or changes a wire, so the extraction still holds and the margins
are kept at sign-off (runs 20, 21 and 23). The first round then moves port-register gates towards the mean clock
arrival and splits long clock leaves, and repairs slew, setup (8 ps over zero) and, where it misses, hold. At 16 ps
over zero the resizing repair sized up three cells in run 20 and rerouted 81 to 129 nets, and the check of that
reroute never came clean. We reroute only the nets that it changed, the nets of the cells within 0.2 um of a new or
moved cell, and the nets whose M1 or M2 wires pass within 0.1 um of one. The router runs in a scratch session on the
patched layout written as DEF, in which every other net is held as fixed special wiring with its vias and patches,
so it can move nothing else. Their wiring is then copied back and compared shape by shape. Against held wiring the
router keeps its spacing but not its corner-spacing rule (run 14), so the router's checker then runs around each
rerouted net's wiring with every net regular, and the held net of each violation is rerouted as well; so is the held
net of a violation that the router itself leaves, and where both nets of a violation are rerouted ones, both are
routed afresh (run 17 stopped on such a violation, at a patch that the router wrote and did not count). In the ECO's
own session the router reworked untouched nets over the whole die, about 12 minutes a pass, and ended runs 12 and 13
with violations. While it repairs, the ECO estimates each net that it changes from placement, and in run 15 it read
its one setup endpoint at +8.3 ps where sign-off's extraction read -4.4 ps. So each round's layout is extracted
again, and the next round repairs only what that extraction still misses; the rounds end at the first that changes
nothing (run 16).
