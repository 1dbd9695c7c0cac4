Lemgo-PCU interface
===================

This page gives everything that is seen at the ports and registers of ``pcu``. A testbench that follows it
and the reference model in ``model/`` needs nothing else. Internal structure is in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - compute clock, 1.125 GHz (888.8 ps)
   * - ``rst_n``
     - in
     - compute reset, active low, asserted asynchronously, released through a synchronizer
   * - ``hclk``
     - in
     - fabric clock for AHB-Lite, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - fabric reset, active low, synchronous to ``hclk``

Each clock may run at its rated frequency or slower, in any ratio to the other, ``clk`` slower than ``hclk``
included. Both clocks run during every reset. The two resets are independent and may be asserted alone or
together. The minimum lengths below hold over that whole range.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum low time
     - why
   * - ``rst_n``
     - the longest of 16 ns, 18 ``clk`` cycles and 6 ``hclk`` cycles
     - two edges through the synchronizer, one edge with every clock gate forced open, and the fabric side must
       see the compute reset through its own two-flop synchronizer before it ends, so that a handshake in flight
       is cut cleanly
   * - ``hresetn``
     - the longest of 4 ``hclk`` cycles and 3 ``clk`` cycles
     - the compute side must see the fabric reset through its two-flop synchronizer (3 ``clk`` cycles, which
       4 ``hclk`` cycles no longer cover once ``clk`` is slow) and the fabric clock gates are forced open during it

What each reset does:

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - ``rst_n`` low
     - Every compute register returns to its reset value within the minimum length: vertex and descriptor queues,
       position buffer, lanes, record store and output registers are emptied, the vertex counter and record counter
       return to 0, the counters ``PRIM_COUNT`` and ``SURVIVOR_COUNT`` clear, and the compute copies of the
       configuration (the shadows) take their reset values and are marked invalid. ``geo_vtx_ready``,
       ``geo_prim_ready`` and ``rast_valid`` are low from the second ``clk`` edge after ``rst_n`` falls (at the first
       they may still be high) until the configuration has been copied again. The fabric registers keep their values.
   * - ``hresetn`` low
     - Every fabric register takes its reset value and the AHB slave is idle (``ahb_hreadyout`` high, ``ahb_hresp``
       low). The compute side sees the fabric reset through a synchronizer and then marks its shadows invalid:
       both geometry ready outputs go low and dispatch holds. Primitives already dispatched finish with the
       configuration they were classified with, and records already in the block are still issued. No geometry
       beat is lost.
   * - either reset ends
     - Once both domains are out of reset, the fabric side copies the whole configuration (18 registers) into the
       shadows, one register per handshake. When the last one has arrived, the shadows are valid, dispatch resumes
       and the geometry ready outputs may rise. At the rated clocks and with no AHB access, the copy takes up to
       556 ``clk`` cycles from the end of the later reset to the rise of the geometry ready outputs, at any phase
       of the two clocks. That bound is 141 ``hclk`` and 159 ``clk`` cycles with every synchronizer taking three
       edges: 5 ``hclk`` cycles to the first request, 8 ``hclk`` and 9 ``clk`` cycles for each of the first 17
       registers, and 6 ``clk`` cycles from the last request to the ready outputs.

No port accepts a transfer while the logic behind it is in reset: the geometry ready outputs are low, no record
is offered, and an AHB access that needs the compute domain while it is in reset ends with ERROR.

Geometry input (west edge)
--------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``geo_vtx_valid``
     - in
     - 1
     - vertex beat offered
   * - ``geo_vtx_ready``
     - out
     - 1
     - vertex beat can be taken, from a flop
   * - ``geo_vtx_mask``
     - in
     - 2
     - bit 0: vertex 0 present, bit 1: vertex 1 present (only with bit 0)
   * - ``geo_vtx_data``
     - in
     - 128
     - ``{y1, x1, y0, x0}``, IEEE binary32 screen-space coordinates in pixels, ``x0`` in bits 31:0
   * - ``geo_prim_valid``
     - in
     - 1
     - descriptor beat offered
   * - ``geo_prim_ready``
     - out
     - 1
     - descriptor beat can be taken, from a flop
   * - ``geo_prim_mask``
     - in
     - 2
     - bit 0: descriptor 0 present, bit 1: descriptor 1 present (only with bit 0)
   * - ``geo_prim_data``
     - in
     - 62
     - descriptor 0 in bits 30:0, descriptor 1 in bits 61:31

A beat is taken at a rising ``clk`` edge where valid and ready are both high. Ready never depends on valid in
the same cycle. Valid, mask and data may change in any cycle whose beat is not taken. A beat with mask ``00`` or ``10`` carries
nothing and is taken and dropped. Within a beat,
vertex 0 is older than vertex 1, and descriptor 0 is older than descriptor 1. Vertices are numbered from 0 after
each compute reset, in arrival order. Descriptors are kept in arrival order, and that order is the primitive order.

Vertex numbering and slots
~~~~~~~~~~~~~~~~~~~~~~~~~~

Vertex ``n`` is stored in position slot ``n mod 16`` once the vertex that used that slot before it has been
released. A descriptor names its three vertices by slot number and releases each slot at the last use of its
vertex. The producer must keep these rules:

* every vertex is released exactly once, by the last descriptor that names it;
* a descriptor that names vertex ``n`` must come after the descriptors that release every vertex numbered
  ``n - 16`` or lower (for ``n`` of 16 or more). A vertex needed for longer, such as the hub of a long fan, is sent
  again and counted as a new vertex. Vertices enter their slots in order, so vertex ``n`` waits for the slot of
  vertex ``n - 16`` and every vertex behind it waits too;
* the vertices that a descriptor names are sent no later than the beat of that descriptor.

Within the two descriptors gathered in one cycle, if the older one releases a slot that the younger one names,
the younger one waits for the next vertex in that slot. Under the rules above the gathered vertices are always
the ones the producer meant. A producer that breaks them gets undefined records, and the descriptor stream can
stop for good: a descriptor that names a slot whose vertex never arrives waits forever, and a vertex that is never
released blocks every later vertex. The AHB port keeps working in either case, and a compute reset clears it.

Descriptor format
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 3:0
     - ``slot0``
     - slot of vertex 0
   * - 7:4
     - ``slot1``
     - slot of vertex 1
   * - 11:8
     - ``slot2``
     - slot of vertex 2
   * - 14:12
     - ``release``
     - bit k releases ``slotk`` after this primitive has gathered it
   * - 15
     - ``winding``
     - 0: front faces have a positive determinant, 1: front faces have a negative determinant
   * - 18:16
     - ``scissor``
     - scissor rectangle index
   * - 30:19
     - ``order``
     - order tag, copied to the record

A descriptor may name one slot more than once. Release bits that name one slot twice release it once.

Snap
~~~~

Each binary32 coordinate ``f`` becomes a 22-bit two's-complement value ``N`` in signed 14.8 fixed point
(``N = f * 256``), rounded to nearest with ties to even. Denormals and zeros give 0. The flags are judged on the
rounded value:

.. list-table::
   :header-rows: 1

   * - input
     - ``N``
     - flags
   * - NaN
     - 0
     - ``nan``
   * - +infinity, or rounded value at least 2\ :sup:`21`
     - 2\ :sup:`21` - 1
     - ``guard``
   * - -infinity, or rounded value below -2\ :sup:`21`
     - -2\ :sup:`21`
     - ``guard``
   * - otherwise
     - rounded value
     - none

For example 8191.998046875 lies halfway between two codes, rounds to 2\ :sup:`21` and is outside the guard band,
while 8191.99609375 gives 2\ :sup:`21` - 1 and is inside. A vertex carries ``guard`` and ``nan`` if either of its
coordinates does.

Culling arithmetic
------------------

For a primitive with vertices ``(x0, y0)``, ``(x1, y1)``, ``(x2, y2)`` (snapped integers, unit 1/256 pixel), the
three edges are e0 = 0 to 1, e1 = 1 to 2 and e2 = 2 to 0. For edge i to j:

* ``A = yi - yj`` and ``B = xj - xi``, 23-bit signed;
* ``C = xi * yj - xj * yi``, exact;
* the determinant ``D = C0 + C1 + C2`` (twice the signed area, unit 1/65536 pixel squared).

If ``D`` is negative, ``A``, ``B`` and ``C`` of every edge are negated, so that inside points give
``A * x + B * y + C > 0`` for a survivor in both windings. With ``P = (|A| + |B|) * 128`` for each edge, which is
half a pixel in x and half a pixel in y at this scale:

* the outer constant is ``C + P`` (the edge pushed outward, for conservative coverage);
* the inner constant is ``C - P`` (the edge pushed inward, for inner coverage).

The bounding box in whole pixels is ``floor(min(x) / 256)`` to ``floor(max(x) / 256)``, and likewise for y,
inclusive (arithmetic shift right by 8). It is clipped to the scissor rectangle that the descriptor names:
``max`` of the lower bounds and ``min`` of the upper bounds, both inclusive.

Classes and culling
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - class
     - condition
     - outcome
   * - NaN
     - a vertex has ``nan``
     - culled
   * - degenerate
     - ``D = 0``
     - culled
   * - back-facing
     - ``(D > 0) = winding``
     - culled when ``CULL_MODE.BACK`` is 1
   * - front-facing
     - ``(D > 0) != winding``
     - culled when ``CULL_MODE.FRONT`` is 1
   * - empty
     - clipped box has no pixel (lower bound above upper bound in x or in y)
     - culled
   * - guard band
     - a vertex has ``guard``
     - flagged, culled when ``CULL_MODE.GUARD`` is 1
   * - inner coverage
     - ``|D| > P`` for all three edges
     - flagged

A primitive that is not culled is a survivor. Every primitive counts once in ``PRIM_COUNT``, and every survivor
once in ``SURVIVOR_COUNT``.

Record format
~~~~~~~~~~~~~

A record is 512 bits. Signed fields are two's complement. Bits not listed are 0.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 22:0, 162:140, 302:280
     - ``A`` of edges 0, 1, 2 (23 bits, after the sign normalization)
   * - 45:23, 185:163, 325:303
     - ``B`` of edges 0, 1, 2 (23 bits)
   * - 92:46, 232:186, 372:326
     - outer constant of edges 0, 1, 2 (47 bits)
   * - 139:93, 279:233, 419:373
     - inner constant of edges 0, 1, 2 (47 bits)
   * - 433:420
     - clipped box, x lower bound (14 bits)
   * - 447:434
     - clipped box, x upper bound
   * - 461:448
     - clipped box, y lower bound
   * - 475:462
     - clipped box, y upper bound
   * - 487:476
     - order tag
   * - 490:488
     - scissor index
   * - 491
     - front-facing
   * - 492
     - inner coverage
   * - 493
     - guard band

Edge ``e`` starts at bit ``140 * e``.

Raster output (east edge)
-------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``rast_valid``
     - out
     - 2
     - bit 0: slot 0 holds a record, bit 1: slot 1 holds a record (only with bit 0)
   * - ``rast_record``
     - out
     - 1024
     - slot 0 in bits 511:0, slot 1 in bits 1023:512
   * - ``rast_ready``
     - in
     - 1
     - the rasterizer takes every offered record at this edge

At a rising ``clk`` edge where ``rast_ready`` is high, every record that ``rast_valid`` offers is taken. While
``rast_ready`` is low, ``rast_valid`` and ``rast_record`` hold. Records leave in primitive order, and slot 0 is
always older than slot 1. ``rast_ready`` may be high when nothing is offered. A slot's record bits change only when that slot
loads a new record, and are undefined from reset until its first record. ``rast_ready`` is the one input that drives logic
before a flop, because it decides the output registers' next state in its own cycle.

With ``rast_ready`` high, the block offers up to two records per cycle. A backlog in the record store drains at
two records per cycle while no new record is written, since each record written takes one of the two bank
accesses of its cycle. The store holds 128 records, the output registers included. When it is full the block
stops gathering, and the descriptor queue then fills and ``geo_prim_ready`` falls.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Latency counts ``clk`` edges from the edge that takes a descriptor (edge 0) to the edge after which its record is
first offered on ``rast_record``. It is at most 13 when the record store is empty, ``rast_ready`` is high, no
older descriptor is held back for a vertex, for room in the store or for the configuration copy, and the
primitive's vertices arrived no later than its own beat.

With both streams offered every cycle, two descriptors per beat, at most one new vertex per primitive, and
``rast_ready`` high, the block takes a descriptor beat every cycle: two primitives per cycle, one per lane. This
holds for any pattern of survivors up to one half once no backlog from a stall remains.

Both promises leave out one case. A descriptor that names the vertex entering a slot that the descriptor just
before it releases is gathered at least a cycle late when the two meet in one pair, because the younger one then
waits for the next vertex in that slot (Requests that meet) and 16 slots cannot hold that vertex before the older
one is gathered. Such a descriptor's latency is 14, and a stream in which every descriptor does this runs at one
descriptor per cycle.

Configuration (north edge)
--------------------------

The slave is AHB-Lite, 32 bits, clocked by ``hclk``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1
   * - ``ahb_haddr``
     - in
     - 12
   * - ``ahb_htrans``
     - in
     - 2
   * - ``ahb_hsize``
     - in
     - 3
   * - ``ahb_hwdata``
     - in
     - 32
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1
   * - ``ahb_hrdata``
     - out
     - 32

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CONTROL``
     - RW
     - 0x00000001
     - bit 0 ``ENABLE``: the geometry ports may take beats; work already taken completes. After a write of 0 ends,
       each port may still take a beat at the next ``clk`` edge.
   * - 0x004
     - ``CULL_MODE``
     - RW
     - 0x00000001
     - bit 0 ``BACK``, bit 1 ``FRONT``, bit 2 ``GUARD``
   * - 0x008
     - ``STATUS``
     - RO, compute
     - 0x00000000
     - bit 0 ``IDLE``, bit 1 ``CONFIG_VALID``
   * - 0x00C
     - ``PRIM_COUNT``
     - RO, compute
     - 0
     - primitives classified since the compute reset, wrapping at 32 bits
   * - 0x010
     - ``SURVIVOR_COUNT``
     - RO, compute
     - 0
     - survivors since the compute reset, wrapping at 32 bits
   * - 0x100 + 8n
     - ``SCISSOR_X[n]``
     - RW
     - 0x1FFF2000
     - bits 13:0 ``MIN``, bits 29:16 ``MAX``, signed pixels, inclusive
   * - 0x104 + 8n
     - ``SCISSOR_Y[n]``
     - RW
     - 0x1FFF2000
     - bits 13:0 ``MIN``, bits 29:16 ``MAX``, signed pixels, inclusive

``n`` is 0 to 7. Bits not listed read 0 and ignore writes. ``IDLE`` is 1 when no vertex is in the input registers,
vertex queues or snap, and no descriptor or record is anywhere in the block, output registers included. Vertices
waiting in the position buffer do not count. ``CONFIG_VALID`` is 1 while the shadows are valid.

Transfers
~~~~~~~~~

* ``htrans`` IDLE or BUSY, or ``hsel`` low: OKAY with no wait state.
* NONSEQ or SEQ with ``hsel`` and ``hready`` high starts an access. Every access has at least one wait state
  (``hreadyout`` low in the first data-phase cycle).
* ``hsize`` other than 2 (word), ``haddr[1:0]`` other than 0, an unmapped address, or a write to a read-only
  register: ERROR, with no effect.
* Write to a RW register: the fabric register takes ``hwdata``, and the value is copied to its shadow by a
  four-phase handshake. The transfer ends OKAY when the compute side holds the new value. If the compute domain is
  in reset when the access starts, or a compute reset cuts the handshake, the transfer ends ERROR. The fabric
  register keeps the new value in either case, and the copy after the compute reset delivers it.
* Read of a RW register: from the fabric register, OKAY after one wait state.
* Read of a compute register (``STATUS``, ``PRIM_COUNT``, ``SURVIVOR_COUNT``): through the same handshake, OKAY with
  the value sampled when the request arrived; ERROR with ``hrdata`` 0 if the compute domain is in reset or the
  handshake is cut.
* While the copy after a reset runs, an access waits until the copy has finished, then proceeds as above.
* An access whose address phase is at the first ``hclk`` edge after ``rst_n`` rises counts as in reset, one at the
  second or third edge may count either way, and one from the fourth edge on does not. An access that counts as in
  reset updates the fabric register and ends ERROR if it is a write, ends ERROR if it reads a compute register,
  and ends OKAY if it reads a RW register.
* ERROR takes the usual two cycles: ``hresp`` high with ``hreadyout`` low, then both high.
* ``hrdata`` is 0 in every cycle except the last data-phase cycle of a read that ends OKAY, and ``hresp`` is
  low except during an ERROR response.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - the older of two descriptors gathered together releases a slot that the younger names
     - the younger waits for the next vertex in that slot
   * - a descriptor names a slot that the previous pair releases
     - it is gathered no earlier than the cycle after the release, and sees the new vertex
   * - the snap stage writes a slot in the cycle it is released
     - the write takes place in that cycle, so a descriptor that names the new vertex can be gathered in the next
       cycle
   * - two survivors in one cycle
     - they go to the two banks (record number mod 2), never to one bank
   * - a bank is written and a backlog read needs it in one cycle
     - the write wins and the read waits a cycle, so order is kept
   * - an AHB access while a handshake or the copy is busy
     - it waits (``hreadyout`` low)
   * - a configuration write while primitives are in flight
     - each primitive uses the shadow values present when it is classified. Which primitives in flight see the
       new value is free. ``IDLE`` stays 0 while a
       vertex waits for its slot, so software that needs a clean switch stops the producer where every vertex
       sent can enter its slot (at the end of a draw, for example) and then waits for ``STATUS.IDLE``.
   * - ``hresetn`` during a write handshake
     - the compute side takes either the written value or nothing, never a mix, and the copy that follows
       the reset overwrites it with reset values

Test ports (south edge)
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``scan_en``
     - in
     - 1
     - shift enable of every scan flop, test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     - test mode: ``rst_n`` bypasses its synchronizer
   * - ``scan_in``
     - in
     - 8
     - chain inputs, chains 0 to 6 on ``clk``, chain 7 on ``hclk``
   * - ``scan_out``
     - out
     - 8
     - chain outputs

``scan_en`` and ``scan_mode`` are held low in functional use. Each ``scan_out`` bit is then the inverted state of
the last flop of its chain, which is a data register without reset, so its value is undefined and it must be
ignored outside test.
