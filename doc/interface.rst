==================================
Bajada-PCE interface and behaviour
==================================

1. Conventions
==============

Bajada-PCE (``pce``) copies 4 KB pages within one slice of the mesh system
cache. This document gives what is seen at its ports and registers, fully
enough to verify from. Every port is sampled and driven on the rising edge of
``clk``. Cycle *n* is the clock period that ends with edge *n*, so an input
presented in cycle *n* is sampled at edge *n*, and a register written at edge
*n* drives its output in cycle *n* + 1.

Every channel has a ``_valid`` strobe beside its payload. A payload is
meaningful only in a cycle in which its strobe is high. Reserved output bits
are driven to zero. Reserved input bits must be zero, and a request packet
with a nonzero reserved bit is malformed (section 4.4).

Physical addresses are 47 bits. A line address is PA[46:6] (41 bits) and a
page number is PA[46:12] (35 bits). Line *i* (0 to 63) of page *P* has the line
address {P, i[5:0]}. The quadrant, and with it the lane, of a line is line
address bits [1:0] (PA[7:6]). Line *i* of every page is therefore in lane
i mod 4, and a line's source and destination are always in the same lane.

2. Ports
========

2.1 Port list
-------------

The block's ports are listed in the following table. ``{q}`` is the
quadrant, 0 to 3.

======================== ===== ===== ==========================================
Port                     Dir   Width Function
======================== ===== ===== ==========================================
``clk``                  in    1     the one clock, rising edge
``rst_n``                in    1     synchronous reset, active low
``scan_en``              in    1     scan shift enable, 0 in functional mode
``scan_in``              in    80    scan chain inputs
``scan_out``             out   80    scan chain outputs
``quad{q}_rd_cmd_valid`` out   1     quadrant read command strobe
``quad{q}_rd_cmd``       out   16    location to read
``quad{q}_rd_data``      in    512   read data, 3 cycles after the command
``quad{q}_wr_cmd_valid`` out   1     quadrant write command strobe
``quad{q}_wr_cmd``       out   16    location to write
``quad{q}_wr_data``      out   512   write data, with the write command
``mesh_req_valid``       in    1     request packet strobe
``mesh_req_data``        in    128   descriptor or configuration packet
``mesh_req_credit``      out   1     one request buffer freed
``mesh_mrd_valid``       out   1     memory read strobe
``mesh_mrd_data``        out   64    memory read packet
``mesh_mrd_credit``      in    1     one memory read accepted by the mesh stop
``mesh_fill_valid``      in    1     fill beat strobe
``mesh_fill_data``       in    256   fill beat data
``mesh_fill_tag``        in    10    fill beat tag
``mesh_fill_credit``     out   1     one fill buffer freed
``mesh_cpl_valid``       out   1     completion strobe
``mesh_cpl_data``        out   32    completion packet
``mesh_cpl_credit``      in    1     one completion accepted by the mesh stop
``tag_lkp_valid``        out   1     tag lookup strobe
``tag_lkp_data``         out   48    tag lookup packet
``tag_rsp_valid``        in    1     tag response strobe
``tag_rsp_data``         in    24    tag response packet
======================== ===== ===== ==========================================

Scan chains 0 to 63 belong to the lanes (16 a lane, chain 16q + k in lane q)
and chains 64 to 79 to the spine. The scan ports are valid in shift mode
only (``scan_en`` at 1) and are timed only there. In functional mode
``scan_in`` may take any value without changing a result, and ``scan_out``
carries no information.

2.2 Credits
-----------

Each credit is a one-cycle pulse worth one transfer. A sender may send one
transfer for each credit received and not yet used. The receiver owns the
buffer and returns its whole initial credit after reset (section 7).
The credit counts are given in the following table.

==================== ========== =========== ================================
Channel              Sender     Initial     Notes
==================== ========== =========== ================================
``mesh_req``         mesh stop  4           from the engine
``mesh_fill``        mesh stop  8           from the engine
``mesh_mrd``         engine     1 to 15     from the mesh stop
``mesh_cpl``         engine     1 to 15     from the mesh stop
==================== ========== =========== ================================

The engine's credit counters for ``mesh_mrd`` and ``mesh_cpl`` are 4 bits
wide, so the mesh stop must never hold more than 15 credits of either channel
outstanding with the engine.

3. Packet formats
=================

3.1 Request packet (``mesh_req_data``)
--------------------------------------

The request packet is a descriptor or a configuration packet, selected by
its kind field. The descriptor fields are given in the following table.

============ ========= ============================================
Bits         Field     Meaning
============ ========= ============================================
[127:126]    kind      2'b00 descriptor
[125:118]    req_id    requester's identifier, returned in the completion
[117:83]     src_page  source page number, PA[46:12]
[82:48]      dst_page  destination page number, PA[46:12]
[47:0]       reserved  must be zero
============ ========= ============================================

The configuration packet fields are given in the following table.

============ ========= ============================================
Bits         Field     Meaning
============ ========= ============================================
[127:126]    kind      2'b01 configuration
[125:118]    req_id    requester's identifier, returned in the completion
[117:112]    slice     slice number placed in every memory read
[111:0]      reserved  must be zero
============ ========= ============================================

Kinds 2'b10 and 2'b11 are reserved, and a packet with either is malformed.

3.2 Memory read packet (``mesh_mrd_data``)
------------------------------------------

One memory read is sent for each source line that misses. Its fields are
given in the following table.

============ ========= ============================================
Bits         Field     Meaning
============ ========= ============================================
[40:0]       line      source line address, PA[46:6]
[50:41]      tag       fill tag (section 3.3) with beat = 0
[56:51]      slice     slice number from the configuration register
[63:57]      reserved  zero
============ ========= ============================================

3.3 Fill beat (``mesh_fill_data``, ``mesh_fill_tag``)
-----------------------------------------------------

Each memory read returns two fill beats, in either order, interleaved in any
way with the beats of other reads. Beat 0 carries line bits [255:0] (bytes
0 to 31) and beat 1 carries line bits [511:256]. The tag fields are given in
the following table.

============ ========= ============================================
Bits         Field     Meaning
============ ========= ============================================
[9:8]        lane      lane of the tracker entry (line address [1:0])
[7:2]        entry     tracker entry index
[1]          gen       generation of the tracker entry
[0]          beat      0 for line bits [255:0], 1 for [511:256]
============ ========= ============================================

The generation of every tracker entry is 0 after a reset and is inverted at
each allocation of the entry. The first line in an entry after a reset
therefore carries generation 1, and a beat that carries the generation of
the entry's previous allocation is dropped.

3.4 Completion packet (``mesh_cpl_data``)
-----------------------------------------

One completion is returned for every request packet, in the order in which
the packets were accepted. Its fields are given in the following table.

============ ========= ======================================================
Bits         Field     Meaning
============ ========= ======================================================
[31:30]      kind      kind field of the request packet, as received
[29:22]      req_id    bits [125:118] of the request packet, whatever its kind
[21:20]      status    2'b00 done, 2'b01 failed, 2'b10 malformed
[19:0]       reserved  zero
============ ========= ======================================================

3.5 Tag lookup and response (``tag_lkp_data``, ``tag_rsp_data``)
----------------------------------------------------------------

The lookup fields are given in the following table.

============ ========= ============================================
Bits         Field     Meaning
============ ========= ============================================
[40:0]       line      line address
[46:41]      id        lookup identifier
[47]         kind      0 source lookup, 1 destination lookup
============ ========= ============================================

The response fields are given in the following table.

============ ========= ============================================
Bits         Field     Meaning
============ ========= ============================================
[15:0]       location  data-array location within the line's quadrant
[21:16]      id        identifier of the lookup answered
[22]         error     lookup failed, location not valid
[23]         hit       source lookup: the line is in the slice
============ ========= ============================================

The engine numbers lookups 0 to 63 in issue order, wrapping, and starts
from 0 after each reset. A lookup is outstanding from the cycle in which it
is sampled up to and including the cycle in which its response is sampled,
and the engine never has more than 64 outstanding. It ignores the hit bit of
a destination response.

3.6 Quadrant commands
---------------------

``quad{q}_rd_cmd`` and ``quad{q}_wr_cmd`` carry the 16-bit location from a
tag response. ``quad{q}_wr_data`` carries the whole 512-bit line, bit *k*
being line bit *k*.

4. Normal operation
===================

4.1 Descriptors
---------------

A descriptor copies the 64 lines of its source page to its destination page.
The engine accepts request packets into a 4-entry queue and takes
descriptors from its head, in order, into 4 descriptor slots. For each
descriptor, lines 0 to 63 are looked up in order, each with a source lookup
followed by a destination lookup, one lookup a cycle.

A source response with the hit bit set makes the lane read the location from
its quadrant. A source response without it makes the engine send a memory
read for the line. A destination response gives the location that the
line is written to. When the source data of a line is complete and its
destination location is known, the line is written whole to its quadrant with
one write command.

When all 64 lines of a descriptor have been written or retired (section
4.6), its completion is returned with status done, or failed if any of its
lines failed. Completions are returned in the order in which request packets
were accepted, each against a ``mesh_cpl`` credit.

4.2 Configuration packets
-------------------------

A configuration packet waits at the head of the request queue until no
descriptor is in flight, and is then applied and completed with status done.
Descriptors behind it wait until it has been applied, so the settings never
change under a copy. The configuration registers are given in the following
table.

============ ===== ======= ========================================
Register     Bits  Reset   Function
============ ===== ======= ========================================
``slice``    6     0       slice field of every memory read
============ ===== ======= ========================================

4.3 Memory reads and fills
--------------------------

Memory reads are sent against ``mesh_mrd`` credits, with the four lanes'
requests taken in turn. A fill beat is accepted into a shared buffer of
8 beats, which the ``mesh_fill`` credits count, and returned to the mesh stop
as a credit when the beat has been sent on to its lane. A lane busy with its
own quadrant traffic can therefore hold beats in the shared buffer, but never
stops the beats of other lanes while the buffer has room.

4.4 Malformed packets
---------------------

A request packet with a reserved kind, or with a nonzero bit in its reserved
field, is malformed. It is handled like a configuration packet that changes
nothing: it waits until no descriptor is in flight and is completed with
status malformed. No line of it is copied.

4.5 Throughput and latency
--------------------------

The tag pipeline takes one lookup a cycle, and each line needs two, so pages
whose source lines hit copy one line every two cycles (500 lines in 1,000
cycles) up to a tag latency of 61 cycles (section 6.1). Beyond it the 64
outstanding lookups of section 3.5 limit the rate.

A path is without contention when no other access of its lane's quadrant
port or staging SRAMs falls in the cycles of the path, as in one descriptor
of hits at a fixed tag latency. Without contention, a source hit is on
``quad{q}_rd_cmd`` 5 cycles after its tag response: the response is sampled
at edge *n* and the command at edge *n* + 5. Read data sampled at edge *m* is
on ``quad{q}_wr_data`` with its write command, sampled at edge *m* + 4 at the
earliest. The bounds are 6 cycles for each.

No delay is specified for the return of a request or fill credit, for a
completion after the last line of its descriptor, for a descriptor's first
lookup after its request, or for a memory read after its source response.
Their timing is free within the ordering rules of section 5.

4.6 Errors
----------

Every line is entered into its lane's tracker, whatever its responses say, so
that each line retires and its descriptor completes. The outcomes are given in
the following table.

===================== ===================== ==========================================
Source response       Destination response  Outcome
===================== ===================== ==========================================
hit or miss           no error              line copied
error                 no error              zeros written to the destination location
hit or miss           error                 source read or fetched, no write, line failed
error                 error                 no read, no write, line failed
===================== ===================== ==========================================

A line with a destination error retires only once its source data is in
the staging buffer (after the capture write of a hit, or after both fill
beats of a miss), never at its read grant, so its tracker entry is not
reused while its read data is still on the way. A line with a source error
is failed too. A fill beat whose tag names a
tracker entry that is not waiting for that beat, or whose generation differs,
is dropped. If the named entry is in use, its line is marked failed and
still waits for its own beat. A failed line makes its descriptor's
completion failed, and every other line is copied normally.

5. Ordering
===========

5.1 Lines of different descriptors
----------------------------------

Lines in flight are matched by line address when they enter the tracker. A
new line N is held behind an older line O in flight in the same lane in each
of the following cases:

* N's source is O's destination (read after write),
* N's destination is O's source (write after read),
* N's destination is O's destination (write after write).

A held line issues neither its read nor its write until O's write command has
been granted, or O has retired without a write. Each destination line
therefore ends with the value of a sequential copy, in acceptance order, of
every accepted descriptor, with each line's outcome of section 4.6 applied (a
line with a source error copies zeros, and one with a destination error
copies nothing), whatever the status of its descriptor. A match is made against
O's state in the cycle of the match, including an event in that cycle, so N
is never held for an event that has already happened.

The write grant is enough to release N's read only because of the hold rule
of section 6.1. Once O's destination lookup has returned a location, the line
stays in the slice until O's write reaches the quadrant port, so N's source
lookup of that line hits and N reads the quadrant after O's write. A tag
pipeline that answered such a lookup with a miss would let N's memory read
pass O's write.

Lines of one descriptor never match each other, because a page's 64 lines are
distinct. A page copied onto itself (equal source and destination pages)
reads each line and writes it back unchanged.

5.2 Quadrant port
-----------------

Each lane makes one quadrant access a cycle at most. The read and write
commands of one quadrant are never valid in the same cycle, and commands reach
the port in the order in which the lane granted them. Which ready line is
granted first is otherwise free.

5.3 Staging buffer
------------------

The staging buffer of a lane has one port. A capture write of quadrant read
data always takes its cycle, because the lane reserves it when it grants the
read. A ready write-out takes the remaining cycles before a fill beat does,
except that a beat that has waited 4 cycles makes the lane skip write-outs
until the beat is written.

The rule can be seen at the lane's own ports (Bajada-PCE specification,
section 6). Let a beat be taken at the lane's ``fill_valid`` in cycle *t*
while the lane's fill queue is empty, and let the lane have a write-out
ready and no read, capture write or retirement without a write due in each
cycle from *t* + 1 to *t* + 5. The lane then
gives write commands on ``quad_wr_cmd_valid`` in cycles *t* + 3 to *t* + 6
and none in cycle *t* + 7, writes the beat in that gap, and gives the beat's
``fill_credit`` pulse in cycle *t* + 6.

5.4 Shared fill buffer
----------------------

The order in which beats for different lanes leave the shared buffer is free.
Beats for one lane leave in arrival order.

5.5 Completions
---------------

Completions leave in the order in which request packets were accepted,
whether they are descriptors, configuration packets or malformed packets.

6. Partner obligations
======================

6.1 Tag pipeline
----------------

The tag pipeline must meet the following rules.

* It accepts a lookup in every cycle, and returns exactly one response for
  each lookup, in issue order, after any latency of 1 cycle or more. A
  response sampled *L* edges after the edge that sampled its lookup has a
  latency of *L* cycles.
* A destination lookup allocates the line if it is absent and returns its
  location, so that a later source lookup of the line hits.
* Holds are counted. Each response that returns a location without error
  adds one hold on that location, and each read or write command of the
  engine to the location, when it reaches the quadrant port, removes one. A
  location with holds is never evicted or given to another line. The engine
  accesses every location returned to it without error exactly once, unless
  a reset drops its line (section 7).
* Responses to lookups issued before a reset are discarded by the tag
  pipeline, which is reset with the engine, and reset clears every hold.
  Because the engine's quadrant commands stay live until its lanes enter
  reset (section 7), the slice clears its holds at edge 3 after the edge that
  first samples ``rst_n`` low, not earlier. Until then it evicts no held
  location, and commands in cycles 0 to 3 remove holds as usual.

6.2 Mesh stop
-------------

The mesh stop must meet the following rules.

* It returns two fill beats for every memory read, tagged as section 3.3
  gives.
* It discards the fills of memory reads that it accepted before a reset.
* It sends request packets and fill beats only against the engine's
  credits, and returns ``mesh_mrd`` and ``mesh_cpl`` credits as section 2.2
  gives.

6.3 Quadrant
------------

Each quadrant returns ``quad{q}_rd_data`` exactly 3 cycles after sampling
``quad{q}_rd_cmd_valid``: a command sampled at edge *n* has its data sampled
by the engine at edge *n* + 3. A write command and its data are taken in the
cycle in which they are valid. The data at a location are those of the line
that the tag pipeline maps to it.

7. Reset
========

``rst_n`` is synchronous and active low, and must be held low for at least
8 cycles. The engine registers it three times (at the south edge, in the
spine and at each lane) before it reaches the logic, so the reset takes
effect in stages. Let edge 0 be the first edge that samples ``rst_n`` low.

* Every register of the engine is in reset from edge 3.
* Every ``_valid`` output, and every credit output, is low from cycle 4.
* The mesh and tag outputs of cycles 0 to 3 carry no meaning, because the
  mesh stop and the tag pipeline are reset with the engine. Quadrant
  commands in those cycles count, as section 6.1 states.
* A reset clears every queue, table, tracker entry, credit counter and
  configuration register. In-flight descriptors are dropped without
  completion, and quadrant read data of reads issued before the reset is
  ignored.
* A destination line that a dropped descriptor's lookup allocated in the
  slice, and that the engine did not write, keeps the contents that the
  slice gave it at allocation.

Let edge 0 now be the first edge that samples ``rst_n`` high after a reset.

* The engine drives no transfer and no credit pulse before cycle 5. Its
  initial credits, 4 pulses on ``mesh_req_credit`` and 8 on
  ``mesh_fill_credit``, are returned one in every cycle on each port from
  cycle 5 until all are sent.
* The partners, which are reset with the engine, send no transfer and no
  credit pulse before cycle 4, and must accept the engine's credit pulses
  from cycle 5.
* The engine drops every request, fill beat, tag response and credit pulse
  presented from cycle 0 of the reset to cycle 3 after its release, and
  takes those presented in cycle 4 or later.

The engine has one clock and one reset, so no reset of a part of it alone
exists.
