=============================
Bajada-PCE specification
=============================

1. Design
=========

Bajada-PCE is the page copy engine of one slice of a server processor's mesh
system cache. Each of the chip's 64 slices has one engine. It copies a 4 KB
source page to a destination page line by line, reading lines that hit from
the slice's data array and fetching lines that miss from memory. It is built
in ASAP7 for 1.125 GHz (889 ps).

The block ``pce`` is made of a spine of top-level logic and four instances of
one hardened partition, ``pce_lane``. Lane *q* serves data-array quadrant *q*,
which address bits PA[7:6] select. A line's source and destination are
therefore always in the same lane, and every same-line hazard is local to one
lane. The ports, packet formats, ordering rules and reset behaviour are given
in Bajada-PCE interface and behaviour.

The spine accepts descriptors and configuration packets from the mesh stop,
walks each page's 64 lines, and issues one tag lookup a cycle. It routes each
tag response to its lane, sends the lanes' misses to memory, distributes fill
beats to the lanes and returns a completion for each packet. Each lane tracks
its lines in flight, reads hits from its quadrant, collects fill beats in its
staging buffer and writes each destination line whole.

The planned sizes are given in the following table. The estimates came
before the RTL, and the planned figures are those of the first synthesis.

=============== ================================ ========== ========== ===========================
Level           Instances                        Estimate   Planned    Macros
=============== ================================ ========== ========== ===========================
``pce_lane``    4 (``u_lane0`` to ``u_lane3``)   26,000     25,628     2 ``fakeram7_64x256`` each
spine           1 (``pce_spine``, flat in        16,000     21,700     none
                ``pce``)
``pce``         1                                120,000    124,200    8
=============== ================================ ========== ========== ===========================

The spine has no sizing parameter. It synthesizes to about 21,700 cells with
all of its function (the 64-entry lookup table, the shared fill buffer and
the four lanes' output registers make up most of the difference), so its
planned size is that figure, and it is neither padded nor cut to meet the
estimate. The sign-off size limits are ceilings on each level's planned
size, set at twice the estimate because synthesis settings alone move the
count by half.

The number of tracker entries in a lane, ``TRACKER_ENTRIES``, moves the
lane's size more than anything else, because each entry carries two line
addresses, two locations and a row of the dependency matrix. It is planned at
32 and accepted from 24 to 48. It was set after the first synthesis to the
value that brings the lane nearest 26,000 cells. Fewer entries hide less miss
latency (section 4.3). The first synthesis (run R01) gave 25,628 lane cells at
32 entries, the nearest of the sizes tried, so ``TRACKER_ENTRIES`` is 32.

2. Spine pipeline
=================

2.1 Units
---------

The spine units are given in the following table.

================= ==============================================================
Unit              Function
================= ==============================================================
``pce_req_rx``    request register, credit return, packet decode and reserved
                  field check, 4-entry request queue, configuration registers
``pce_walker``    4 descriptor slots, lookup issue in line order, tracker entry
                  credits of each lane
``pce_lookup``    64-entry lookup table indexed by lookup id, tag lookup and
                  response registers, line commands and destination updates to
                  the lanes
``pce_miss_arb``  round-robin arbiter of the four lanes' miss requests, memory
                  read register, ``mesh_mrd`` credit counter
``pce_fill_dist`` fill register, shared 8-beat fill buffer, an index queue and
                  fill credits for each lane, ``mesh_fill`` credit return
``pce_cpl``       line counters and status of each descriptor slot, queue of
                  completions in acceptance order, ``mesh_cpl`` credit counter
================= ==============================================================

2.2 Lookup issue
----------------

The walker takes the descriptor at the head of the request queue into a free
descriptor slot. For lines 0 to 63 in order it issues a source lookup and then
a destination lookup, one lookup a cycle. The lookup id is the index of the
lookup table entry, which records the slot, the line index and the kind until
the response returns.

The walker stops issuing in the cases given in the following table. The
last column gives the edge at which the tag pipeline samples the next
lookup, with edge *n* the edge at which the spine registers the event that
clears the condition.

==================== ============== ================================== ============
Condition            Lookups held   Cleared by                         Next lookup
==================== ============== ================================== ============
lookup table full    both kinds     a tag response (64 are             *n* + 3
                                    outstanding)
no entry credit      source only    ``retire_valid`` from the line's   *n* + 3
                                    lane
no descriptor        both kinds     a descriptor taken into a slot     *n* + 2
==================== ============== ================================== ============

A source lookup takes one tracker entry credit of its line's lane, so the
line always finds a free entry when its response arrives. A destination
lookup needs no credit, and because the walker is strictly sequential it is
always the next lookup after its own source lookup.

The walker takes the next descriptor into a slot at the edge at which it
issues the last lookup of the current one. Line 0 of the next descriptor is
then looked up in the following cycle, so there is no bubble between
descriptors while a slot is free and the next descriptor is in the queue.

A configuration packet or a malformed packet at the head of the queue waits
until no descriptor is in flight, that is until all four slots are empty. A
slot is emptied when its descriptor's completion has been sent. The packet is
then applied (a malformed one changes nothing) and its completion is queued
in ``pce_cpl`` behind those of the descriptors before it.

2.3 Responses and misses
------------------------

A source response is turned into a line command to its lane (``line_valid``
with the slot, both line addresses, the hit and error bits and the location).
A destination response is turned into a destination update (``dst_valid``).
The lane field is dropped on the way to the lane and added back by the spine
on every address and tag that it forwards.

Each lane sends its miss requests against 2 spine miss slots.
``pce_miss_arb`` takes the lanes' requests in round-robin order, builds the
memory read with the fill tag and the ``slice`` configuration register, and
sends it against a ``mesh_mrd`` credit.

2.4 Fill distribution
---------------------

A fill beat is registered at the notch and written into a free entry of the
shared 8-beat buffer. Its buffer index is pushed onto the index queue of the
lane named in its tag. Each queue is 8 deep, so all 8 beats that the mesh
stop may send can wait for one lane.

A lane is ready when its queue holds a beat and the spine holds a fill credit
of that lane (2 at reset). One beat leaves the buffer a cycle, through one
shared read port, for a ready lane chosen in round-robin order. The grant and
the beat's buffer index are registered, and the beat is read into the lane's
output registers in the next cycle, so the arbiter and the wide read select
fall in different cycles. The registered index is held in eight copies, one
for each 32-bit slice of the read data, so that no single index drives all
264 read multiplexers. A released buffer entry is written again at the end
of that read cycle at the earliest, so it is read before it is overwritten. Beats arrive at
most one a cycle, so one leaving a cycle keeps up. A mesh fill credit is
returned in the cycle after each beat leaves, and the 8 initial credits are
sent in cycles with no such return. A lane that is busy with its own quadrant
traffic can fill its queue, but it is not ready without a credit, so the other
lanes' beats still leave as long as the buffer has room.

2.5 Completions
---------------

``pce_cpl`` counts the retirements of each slot and records whether any of
its lines failed. When a slot has retired 64 lines its completion is ready,
and completions leave in the order of acceptance against ``mesh_cpl``
credits.

3. Lane pipeline
================

3.1 Units
---------

The lane units are given in the following table.

=================== ============================================================
Unit                Function
=================== ============================================================
``pce_lane_rx``     input registers for line commands, destination updates and
                    fill beats, a 2-beat fill queue, credit returns to the spine
``pce_tracker``     ``TRACKER_ENTRIES`` entries (line addresses, locations,
                    state, descriptor slot, generation, dependency row), free
                    list, hazard match
``pce_quad_sched``  one quadrant access a cycle, SRAM cycle reservation, miss
                    requests to the spine
``pce_stage``       capture registers, staging buffer on two
                    ``pce_sram_64x256`` wrappers, SRAM port selection, write
                    data output registers
=================== ============================================================

The staging buffer holds one line for each tracker entry, at the entry's
index. Half 0 holds line bits [255:0] and half 1 holds bits [511:256].

3.2 Entry life cycle
--------------------

An entry is allocated when its line command arrives and is freed when the
line is written or retires without a write. The states of an entry are given
in the following table.

============ =========================================== ==============================================
State        Meaning                                     Leaves for
============ =========================================== ==============================================
Free         not in use                                  Read wait, Miss or Data at allocation,
                                                         by the source response
Read wait    source hit, read not yet granted            Reading at the read grant
Reading      read granted, capture write pending         Data at the capture write
Miss         source miss, memory read not yet requested  Fill wait at the miss grant
Fill wait    memory read requested                       Data when the second beat is written
Data         line in the staging buffer, or a source     Free at the write grant, or at retirement
             error (the line is written as zeros)        without a write
============ =========================================== ==============================================

Beside its state an entry records whether its destination location is known
and whether the destination response had the error bit, which beats have been
written, whether the line has failed, and a generation bit that changes at
each allocation. A read grant or a miss request needs an empty dependency
row. A write grant needs the Data state, a known destination location without
error and an empty dependency row. An entry in Data whose destination
response had the error bit retires without a write.

A fill beat is written only if its entry is in Fill wait with the same
generation and that beat has not yet been written. Every other beat is
dropped. Each retirement, with or without a write, sends ``retire_valid``
with the slot and whether the line failed.

3.3 Hazard match
----------------

A new line is compared with every valid entry in the one cycle after its
line command is registered. A match is recorded as a bit in the new entry's
dependency row, in the column of the older entry, in each of the following
cases:

* the new source equals the older destination (read after write),
* the new destination equals the older source (write after read),
* the new destination equals the older destination (write after write).

A set bit holds both the read (quadrant read or memory read) and the write of
the new line. It is cleared in every row when the older line's write is
granted, or when the older line retires without a write. This is the rule of
Bajada-PCE interface and behaviour, section 5.1. One bit must hold both
accesses because a single bit cannot tell which of two release events it is
waiting for. If a read-after-write bit and a write-after-read bit to the same
older line were merged and released on the older line's source data, the new
read would pass the older write.

An older entry that is written or retires in the cycle of the match sets no
bit, so no line waits for an event that has already happened. A grant is
enough to release a younger line because commands reach the quadrant port in
grant order (section 3.4).

3.4 Quadrant and staging buffer scheduling
------------------------------------------

The lane has one quadrant port for reads and writes and one port on each
staging SRAM. A read granted in cycle *g* has its command on the port in
cycle *g* + 1, its data captured at edge *g* + 4 and written to both SRAM
halves in cycle *g* + 5. A write granted in cycle *g* reads both halves in
cycle *g*, loads the output registers at edge *g* + 1 and has its command on
the port in cycle *g* + 2. A miss granted in cycle *g* has its memory read on
the lane's miss port in cycle *g* + 2. The grant is registered first and the
entry's address and generation are selected by that register, which keeps the
hazard match and the arbiter out of the path to the output register. Both
fields hold until the entry's fill arrives. The scheduler's rules are given in
the following table.

==== ================================================= ===============================================
No.  Rule                                              Reason
==== ================================================= ===============================================
1    one grant a cycle, read or write                  one quadrant port
2    no read grant in the cycle after a write grant    both commands would reach the port together
3    a read grant in cycle *g* reserves SRAM cycle     capture data arrive on a fixed schedule and
     *g* + 5 for its capture write                     cannot be refused
4    a write grant and its SRAM read are one           the write data must be read in the cycle
     decision, made only in a cycle without a          of the grant
     reserved capture write
5    fill beats are written in SRAM cycles with        capture writes and write-outs have fixed
     neither a capture write nor a write-out read      timing, fill beats do not
6    a fill beat that has waited 4 cycles makes the    a steady stream of write-outs would otherwise
     scheduler skip one write grant                    hold fills, and with them the lane's entries
==== ================================================= ===============================================

Among ready entries the order is free. Oldest first is preferred, because it
bounds the time for which a line holds its entry.

A source-error line is written out under the same rules, with the output
registers loaded with zeros in place of the SRAM data. The lane takes at most
one fill beat a cycle into its 2-beat fill queue and returns a fill credit to
the spine when the beat is written or dropped.

3.5 Errors
----------

The outcome of each combination of error responses is given in Bajada-PCE
interface and behaviour, section 4.6. The lane produces them as follows. A
source error enters the line directly in Data, without a read or memory read.
A destination error lets the line fetch its source data as usual (the slice
holds the source location until the engine reads it) and then retire without
a write. A dropped fill beat whose entry is in use marks that line failed.

An entry with a destination error is freed only after its source data have
landed in the staging buffer (its capture write, or its second fill beat),
never at its read grant. The capture write arrives five cycles after the
grant and goes to the slot of the entry's index, so an entry freed at the
grant could be reallocated and have its slot overwritten by the old line's
data.

4. Latency and throughput
=========================

4.1 Tag hit to quadrant read
----------------------------

The path from a source hit to its read command is given in the following
table. The tag response is sampled at edge *n*.

======== ==========================================================
Edge     Step
======== ==========================================================
*n*      spine response register
*n* + 1  lookup table read, line command register to the lane
*n* + 2  lane input register
*n* + 3  hazard match, tracker entry written
*n* + 4  read grant, read command register
*n* + 5  read command sampled by the quadrant
======== ==========================================================

The latency is 5 cycles. The hazard match is the only step that has a cycle
to itself, across all ``TRACKER_ENTRIES`` entries.

4.2 Quadrant read data to write-out
-----------------------------------

The path from captured read data to the write command is given in the
following table. The read data are sampled at edge *m*.

======== ==========================================================
Edge     Step
======== ==========================================================
*m*      capture register
*m* + 1  SRAM write, both halves
*m* + 2  write grant, SRAM read
*m* + 3  write data output register
*m* + 4  write command and data sampled by the quadrant
======== ==========================================================

The latency is 4 cycles.

4.3 Throughput
--------------

Each line needs two lookups and the tag pipeline takes one lookup a cycle, so
pages whose source lines hit copy one line every two cycles, which is 500
lines in 1,000 cycles. The rate is reached only if the walker never stops.
Its 64 outstanding lookups cover a tag latency of up to 61 cycles, because
the next lookup after a full table is sampled 3 cycles after the response
that frees it (section 2.2). Section 2.2 also removes the bubble between
descriptors.

Lines are spread evenly over the lanes, so each lane receives one line every
8 cycles. A hit uses its quadrant port for a read and a write and blocks one
more cycle for reads (rule 2 of section 3.4), and uses its SRAMs for a capture
write and a write-out read. A miss uses the SRAMs for two beat writes and a
write-out read. Port and SRAMs therefore stay at or below 3 cycles in 8.

A lane's tracker entry is held from the source lookup to the retirement. The
engine's own part of that loop is about 12 cycles for a hit, to which the tag
latency and, for a miss, the memory latency are added. A lane keeps the full
rate while the loop stays under ``TRACKER_ENTRIES`` × 8 cycles, which is 256
cycles at 32 entries and 192 at 24.

4.4 Targets
-----------

The throughput and latency targets are given in the following table. The
testbench prints each figure under the name given.

=============================== ========== ========== =============================================
Figure                          Derived    Limit      Measurement
=============================== ========== ========== =============================================
``hit_lines_per_kcycle``        500        ≥ 500      lines written in 8,192 steady-state cycles of
                                                      an all-hit stream, scaled to 1,000, rounded
``tag_hit_to_read_cycles``      5          ≤ 6        section 4.1, without contention
``read_data_to_write_cycles``   4          ≤ 6        section 4.2, without contention
=============================== ========== ========== =============================================

Both latencies are measured without contention, as defined in Bajada-PCE
interface and behaviour, section 4.5.

5. Clocking, reset and test
===========================

5.1 Clock
---------

There is one clock, ``clk``, which enters at the south edge. The modes are
given in the following table.

======== ======== =========== ==========================
Mode     Period   ``scan_en`` Use
======== ======== =========== ==========================
func     889 ps   0           functional operation
shift    5 ns     1           scan shift at 200 MHz
======== ======== =========== ==========================

A top-level tree carries the clock from the port to the clock pin of each
lane, which is placed at the centre of the lane's spine-facing edge. Because
every lane is the same partition with its clock pin at the same point, one
partition tree serves all four instances, mirrored or not. The spine's flops
and every SRAM clock pin are balanced to the lane's mean register arrival.
The clock targets at the slow corner are given in the following table.

==================================================== ==========
Quantity                                             Limit
==================================================== ==========
insertion delay, port to any flop or SRAM clock pin  595 ps
of which top-level tree, port to lane clock pin      200 ps
of which lane tree, lane clock pin to its flops      300 ps
of which margin                                      95 ps
skew within one lane or within the spine             80 ps
skew across the block                                100 ps
==================================================== ==========

The SRAM clock pins are kept out of the tree builder's macro tree. Each gets
its own leaf buffer on the register tree, placed and sized so that its
arrival matches the register mean. This is needed because each SRAM clock pin
is 25 fF, as much as 56 flop clock pins, and hung on an existing leaf it would
delay that leaf's flops by about 37 ps.

In the lane every flop hangs two stages below a trunk that the tree builder
makes from the clock pin: a branch (a clock gate, or a buffer for the
ungated flops) and a leaf buffer that drives at most 16 flops. No trunk net
drives more than four loads, so that each trunk wire is short and the trunk
scales between corners as its cells do. The trunk's last buffers, the
branches and the leaves are sized in turn against the median arrival of
their kind at the slow corner. Leaves are never smaller than ``BUFx4f``,
which holds the clock-pin slew under 60 ps at TT, and a leaf or branch that
is still early at the foot of its sizes gets a small buffer in front of its
clock input.

The spine-facing input registers have leaves and branches of their own and
are set 15 ps ahead of the median at SS and at FF, whichever is later. Their
hold budget is the spine's earliest launch of 30 ps after the mean, while
their setup from the spine has about 150 ps to spare before hold repair.

At the block a trunk of the project's own runs from the clock port up the
spine and branches over equal lengths to the four lane clock pins. The
spine's registers hang from a tree built like the lane's, from branches and
16-flop leaves of ``BUFx4f`` to ``BUFx16f`` under a ``BUFx12f`` trunk, which
is delayed at its root until the spine's mean arrival lies on the lanes'
mean register arrival, taken as the mean of the SS and FF figures. The
lanes' tree grows less from FF to SS than the spine's, so the spine is late
at SS and early at FF. The measured offsets, and the hop delay that they
ask of the lanes' hold budget, are given in Bajada-PCE integration notes,
section 2.4.

5.2 Reset
---------

``rst_n`` is registered three times before it reaches the logic. The stages
are given in the following table, with edge 0 the first edge that samples
``rst_n`` low.

======= ================================ ================================
Stage   Register                         Drives
======= ================================ ================================
1       at the south edge                stage 2
2       in the spine                     spine logic (in reset from
                                         edge 2) and stage 3
3       at each lane's ``rst_n`` input   lane logic (in reset from
                                         edge 3)
======= ================================ ================================

A reset clears the state listed in Bajada-PCE interface and behaviour,
section 7. Every clock gate's enable includes the internal reset of its
level, so gated registers receive an edge during reset and are cleared too.
After the reset ends the spine holds its ports idle until cycle 4 and its
initial credits until cycle 5, so a partner that leaves reset with the engine
never sends a transfer or credit pulse that a register still in reset would
lose.

The minimum length of ``rst_n`` (8 cycles, Bajada-PCE interface and
behaviour, section 7) is derived from the state that the reset must clear
before it ends. Each item is given in the following table with the edge at
which it is cleared and the number of cycles for which ``rst_n`` must be low
to clear it.

========== ========== ================================================================
Cleared at Cycles low Item
========== ========== ================================================================
edge 2     1          spine logic, through stages 1 and 2
edge 3     1          lane logic, through stage 3
edge 3     2          a retirement or fill credit that the lane wrote at edge 2,
                      before its own reset, is dropped by the spine's input
                      register, so the spine must still be in reset at edge 3
edge 3     1          a miss credit that the spine wrote at edge 1 is dropped by
                      the lane's counter
edge 3     1          read data of the last read command (on the port in cycle 3)
                      arrive at edge 6 and find no capture pending, because the
                      capture schedule was cleared at edge 3
edge 3     4          the engine's last credit pulse or transfer to a partner is
                      in cycle 3, so a partner that applies ``rst_n`` without a
                      register must still be in reset at edge 3
========== ========== ================================================================

The longest item needs 4 cycles, and the minimum of 8 cycles leaves as much
again as margin.

5.3 Scan and clock gating
-------------------------

Every flop is a scan flop. The scan arrangement is given in the following
table.

================================ ====== ==========================================
Quantity                         Value  Note
================================ ====== ==========================================
chains in each lane              16     ``scan_in[15:0]`` and ``scan_out[15:0]``
                                        of ``pce_lane``
chains in the spine              16     chains 64 to 79 of the block
flops in a chain, planned        450    at most, the chain count being set again
                                        after each synthesis
flops in a chain, limit          500
================================ ====== ==========================================

A lane holds 6,902 flops at 32 entries (first synthesis, run R01), so its 16
chains hold 431 or 432 flops. The spine's 6,325 flops fill its 16 chains
with 395 or 396 each. Chains never cross a lane boundary. Scan flops are swapped in by
the project's own script after the floorplan and the chains are stitched by
location after global placement, because the flow's ``scan_replace`` step
fails on ASAP7. Each chain walks its band out and back, and the flops of
one clock net (one clock gate's output, or the free clock) follow each
other within that walk, so that few shift hops cross between branches of
the clock tree that the tree builder balances apart: 737 of the lane's
6,886 hops change clock net, against 3,811 stitched by location alone. The
spine regroups within windows of 24 flops of the walk, since one of its
clock nets spans a whole band of its narrow column (1,775 of 6,309 hops).
In ``shift`` mode every flop is clocked.

Clock gates are ``ICGx*_ASAP7_75t_R`` cells behind the ``pce_clock_gate``
wrapper, with ``SE`` tied to ``scan_en``. They gate the capture and output
registers, each tracker entry, the request queue, the lookup table, the
shared fill buffer and the fill queues.

6. Partition boundary
=====================

6.1 Lane ports
--------------

The lane partition ``pce_lane`` is instantiated four times (``u_lane0`` to
``u_lane3``) with no parameter override, so a lane does not know its own
index. The spine adds the lane bits to every address and tag that it
forwards. Every lane input is registered at the lane's pin, and every lane
output leaves a register, so each spine-to-lane signal is registered at both
ends. The lane's ports are given in the following table.

===================== ===== ===== ==================================================
Port                  Dir   Width Function
===================== ===== ===== ==================================================
``clk``               in    1     clock
``rst_n``             in    1     reset from the spine, registered once more in the lane
``scan_en``           in    1     scan shift enable
``scan_in``           in    16    scan chain inputs
``scan_out``          out   16    scan chain outputs
``quad_rd_cmd_valid`` out   1     quadrant read command strobe
``quad_rd_cmd``       out   16    location to read
``quad_rd_data``      in    512   read data, 3 cycles after the command
``quad_wr_cmd_valid`` out   1     quadrant write command strobe
``quad_wr_cmd``       out   16    location to write
``quad_wr_data``      out   512   write data
``line_valid``        in    1     new line, sent on its source response
``line_slot``         in    2     descriptor slot of the line
``line_src``          in    39    source line address [40:2]
``line_dst``          in    39    destination line address [40:2]
``line_hit``          in    1     source response hit bit
``line_err``          in    1     source response error bit
``line_loc``          in    16    source location (valid on a hit without error)
``dst_valid``         in    1     destination response of the line last sent
``dst_err``           in    1     destination response error bit
``dst_loc``           in    16    destination location
``fill_valid``        in    1     fill beat for this lane
``fill_data``         in    256   fill beat data
``fill_entry``        in    6     tracker entry from the fill tag
``fill_gen``          in    1     generation from the fill tag
``fill_beat``         in    1     beat from the fill tag
``fill_credit``       out   1     one lane fill slot freed
``miss_valid``        out   1     memory read request
``miss_line``         out   39    source line address [40:2]
``miss_entry``        out   6     tracker entry
``miss_gen``          out   1     generation of the tracker entry
``miss_credit``       in    1     one spine miss slot freed
``retire_valid``      out   1     a line retired and its tracker entry freed
``retire_slot``       out   2     descriptor slot of the retired line
``retire_failed``     out   1     the retired line failed
===================== ===== ===== ==================================================

6.2 Boundary rules
------------------

The credits across the boundary are given in the following table. Each
counter resets to its initial value, so no initial pulses cross the
boundary.

=================== ========== =================== =================================
Credit              Counted in Initial value       Returned by
=================== ========== =================== =================================
tracker entries     spine      ``TRACKER_ENTRIES`` ``retire_valid``
lane fill slots     spine      2                   ``fill_credit``
spine miss slots    lane       2                   ``miss_credit``
=================== ========== =================== =================================

The following rules hold at the boundary.

* The spine reserves a tracker entry of the line's lane before it issues the
  line's source lookup, so ``line_valid`` always finds a free entry.
* Tag responses are in issue order and each line's destination lookup
  directly follows its source lookup, so ``dst_valid`` always belongs to the
  line most recently sent to that lane. It arrives at least one cycle after
  that line's ``line_valid``.
* ``retire_valid`` is high for at most one cycle per line, and at most once a
  cycle.
* ``TRACKER_ENTRIES`` (default 32, accepted 24 to 48) is defined once in
  ``rtl/pce_params.vh`` and read by both levels.
* The lane's ``rst_n`` is the spine's second reset register. The lane
  registers it once more, so the lane is in reset one edge after the spine.

7. Floorplan
============

7.1 Lane outline
----------------

The lane outline is derived from its area at 52% utilization (standard cells,
taps and macros over the core area, which is the whole lane outline). The
estimated area is given in the following table.

=================== ======== ========================= ============
Item                Count    Area each (um²)           Area (um²)
=================== ======== ========================= ============
scan flops          6,200    0.365                     2,260
other cells         19,800   0.09                      1,782
staging SRAMs       2        1,556 (33.25 × 46.8 um)   3,112
total                                                  7,154
=================== ======== ========================= ============

At 52% the lane needs 7,154 / 0.52 = 13,760 um² of core, or 83 × 166 um at
2:1. Across the lane the outward strip (16 um), an SRAM (33.25 um), its halo
(2 um) and the inner logic (32 um) take 83.25 um, so the lane is 84 × 168 um
(14,112 um²), which is 50.7% at the estimate.

The first synthesis gave 25,628 cells with 6,902 flops. Placement, the
clock tree, hold repair and routing add about 27% of the synthesized area,
so the flow sizes the core from the synthesized area (scan flops counted at
their own area) times 1.27, at 52%, and the routed lane lands at or just
under 52%. Because the core follows the synthesized area, a change to the
lane's RTL moves the outline slightly. The measured outlines are given in
the following table.

=================== ====================== ==================================
Item                Measured               Source
=================== ====================== ==================================
lane die            93.58 × 186.30 um      routed lane, runs R06 to R12
lane core           92.50 × 185.22 um      routed lane, runs R06 to R12
used area           8,812 um²              cells, taps and SRAMs, routed R06
utilization         47.6% placed, 51.4%    run R06
                    routed
lane die            93.474 × 186.03 um     RTL of runs R14 and R15
=================== ====================== ==================================

The regions and positions below are those of the plan's 84 × 168 um
estimate. The flow places the SRAMs 16 um from the outward edge and centres
the stack on the lane's height in the measured outline.

7.2 Lane placement
------------------

The lane is drawn with its outward edge to the west and its spine-facing edge
to the east. Its regions are given in the following table, in the lane's own
frame with the origin at its south-west corner.

================= ============== ============== =============================================
Region            x (um)         y (um)         Content
================= ============== ============== =============================================
outward strip     0 to 16        0 to 168       capture registers, SRAM write multiplexers,
                                                write data output registers
SRAM half 0       16 to 49.25    35.2 to 82.0   ``fakeram7_64x256``, R0, line bits [255:0]
SRAM half 1       16 to 49.25    86.0 to 132.8  ``fakeram7_64x256``, R0, line bits [511:256]
inner logic       52 to 84       0 to 168       tracker, quadrant scheduler, spine interface
================= ============== ============== =============================================

Every signal pin of the SRAM is on its west edge (M4), so R0 turns the pins
toward the strip. Each SRAM has a 2 um halo, and the space above, below and
between the SRAMs takes standard cells. The SRAM supply stripes (M4) are
connected to the lane's M5 straps.

7.3 Lane pins
-------------

The lane's pins are given in the following table.

=================================================== ============ ========================= ==========
Pins                                                Edge         Position                  Layers
=================================================== ============ ========================= ==========
``quad_*`` (1,058)                                  outward      whole length              M4, M6
``fill_*``, ``miss_*`` (314)                        spine-facing north end                 M4, M6
``line_*``, ``dst_*``, ``retire_*`` (121)           spine-facing south end                 M4, M6
``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``   spine-facing south end                 M4, M6
``clk``                                             spine-facing centre (y = 84 um)        M6
=================================================== ============ ========================= ==========

7.4 Block outline
-----------------

The plan's block of 204 × 344 um follows from the estimated lane. With the
measured lane the block is 214.87 × 368.01 um (run R02.b2), with a notch
16 um wide and 20 um deep at the centre of its north edge for the mesh stop.
The derivation below uses the plan's figures; the measured lane origins are
(4.00, 186.03) and (4.00, 4.05) for ``u_lane0`` and ``u_lane2``, and
(121.45, 186.03) and (121.45, 4.05) for ``u_lane1`` and ``u_lane3``, with
channels of 4.0 to 4.05 um. Across the block the width is
4 um of channel, a lane (84 um), the spine (28 um), a lane and 4 um of
channel. Along it the height is a 2 um band, a lane (168 um), a 4 um channel,
a lane and a 2 um band. The placement of the lanes is given in the following
table, with the origin at the block's south-west corner.

=========== =========== =============== ============
Instance    Position    Origin (um)     Orientation
=========== =========== =============== ============
``u_lane0`` north-west  (4, 174)        R0
``u_lane2`` south-west  (4, 2)          R0
``u_lane1`` north-east  (116, 174)      MY
``u_lane3`` south-east  (116, 2)        MY
=========== =========== =============== ============

The north and south lanes are not mirrored about the horizontal axis. The
fill pins of the north pair are therefore near the notch and those of the
south pair at mid-height, and no spine-to-lane hop exceeds about 170 um. The
spine is the 28 um column between the lane pairs (x from 88 to 116 um), from
the notch to the south edge. Its mesh-stop logic (``pce_req_rx``,
``pce_fill_dist``, ``pce_miss_arb``, ``pce_cpl``) is at the north end and its
tag-pipeline logic (``pce_walker``, ``pce_lookup``) at the south end. The 4 um
channels at the east and west edges hold the top-level quadrant port
buffers. No channel is wider than 12 um.

The four lane clock pins lie symmetric about the point (102, 172). The
top-level tree therefore runs from the clock port at the centre of the south
edge up the spine to that point and branches to the four pins over equal
lengths.

The block's pins are given in the following table.

================================== ======================================== ==========
Pins                               Edge                                     Layers
================================== ======================================== ==========
``quad0_*``, ``quad2_*``           west, beside lane 0 and lane 2           M4, M6
``quad1_*``, ``quad3_*``           east, beside lane 1 and lane 3           M4, M6
``mesh_cpl_*``, ``mesh_fill_*``    notch, west side and floor               M4, M6 (side),
                                                                            M5, M7 (floor)
``mesh_req_*``, ``mesh_mrd_*``     notch, east side and floor               M4, M6 (side),
                                                                            M5, M7 (floor)
``tag_*``, ``rst_n``, ``scan_*``   south, within the spine column           M5, M7
``clk``                            south, centre (x = 102 um)               M7
================================== ======================================== ==========

7.5 Routing and power
---------------------

The routing and supply layers of each level are given in the following
table.

========== ================ ========================================================
Level      Signal layers    Supply
========== ================ ========================================================
lane       M1 to M6         M1 and M2 rails, M5 straps 2.7 um apart and M6 straps
                            5.4 um apart, supply pins on the M6 straps
block      up to M7         M7, M8 and M9 straps, fed at points on the M9 straps on
                            a 40 um grid for each rail
========== ================ ========================================================

Over the spine column the block's M7 straps are half as dense as over the
lanes and channels (a pair every 10.8 um against 5.4 um). Every mesh stop
net and the north lanes' upper fill pins pass down the spine through the
band under the notch floor, where the denser straps left the detailed
route unfinished (run R17). For the same reason the cells in the 16 um
band under the notch floor are placed with a free site on each side.

The feed points stand in for the chip's bump array. Static drops of the two
levels add, so the limit of 2.5% per rail is shared out as given in the
following table, in millivolts at the 0.7 V against which sign-off
states each drop as a share (R12: 2.13 mV read as 0.304%). Each staging
SRAM is taken as 4 mW, which is an estimate, and so is every drop figure
that rests on it.

========== ========== ===========
Level      Limit      At 0.7 V
========== ========== ===========
lane       0.5%       3.5 mV
block      2.0%       14.0 mV
========== ========== ===========

8. Timing budgets
=================

8.1 Conditions
--------------

The timing conditions are given in the following table.

============================ ====================================
Quantity                     Value
============================ ====================================
setup corner                 SS, 0.63 V, 100 °C
hold corners                 SS and FF
on-chip variation            5%
setup uncertainty            25 ps
hold uncertainty             8 ps
SLVT cells                   at most 32% of cells
hold buffers                 under 8% of standard-cell area
============================ ====================================

8.2 Block port budgets
----------------------

The block's port budgets are given in the following table. All are relative
to the mean clock arrival at the registers, at the slow corner with 5% OCV.

============================================ =========== ============ ==============
Interface                                    Input delay Output delay Minimum delay
============================================ =========== ============ ==============
quadrant (``quad*``)                         480 ps      400 ps       0 ps
mesh stop (``mesh_*``)                       355 ps      355 ps       0 ps
tag pipeline (``tag_*``), reset and scan     445 ps      445 ps       0 ps
every port in ``shift``                      2.0 ns      2.0 ns       0 ps
============================================ =========== ============ ==============

8.3 Partition port budgets
--------------------------

Every spine-to-lane signal is registered at both ends. The lane takes 150 ps
from an input pin to its register, and from a register to an output pin, so
its boundary registers are placed at their pins. The cycle of a path between
a spine register and a lane register is shared out as given in the following
table.

================================================================ ==========
Share                                                            Time
================================================================ ==========
lane side, pin to register or register to pin                    150 ps
spine side, register and its buffer                              150 ps
setup uncertainty                                                25 ps
skew between a spine register and a lane register                80 ps
OCV on the unshared clock paths (5% of about 480 ps at each end) 48 ps
spine logic and the top-level hop of up to 170 um                436 ps
total                                                            889 ps
================================================================ ==========

The lane's input and output delays on its spine-facing ports are therefore
889 − 25 − 150 = 714 ps. The 80 ps of skew holds while the spine's mean
arrival matches each lane's. The block skew limit allows 100 ps, and any
top-level imbalance beyond 80 ps comes out of the 436 ps.

The lane's quadrant budgets are the block's plus about 20 ps for the
top-level port buffer and wire, which gives an input delay of 500 ps on
``quad_rd_data`` and an output delay of 420 ps on the other ``quad_*``
ports.

8.4 Hold
--------

Hold is closed at the fast corner with the lane tree late against the spine.
That is the case on the short hops from the spine's fill outputs to the north
lanes, where a lane register clocked late can take the spine's next value.

The lane's minimum input delay on its spine-facing ports is 30 ps, which is
the part of the spine's launch that the lane counts on. A spine register's
clock-to-output at FF is at least 25.5 ps (``SDFHx1_ASAP7_75t_L`` at the
lightest load and input slew, with the 5% early derate), and the block's
hold repair adds the rest on the spine side of each hop, where a hop from a
register to a lane pin has several hundred ps of setup slack. A lane input
whose hold the lane would have to pad itself takes delay cells out of its
150 ps of setup at SS, which the line inputs did not have (the budget was
20 ps up to release 1.2; see the integration notes, section 2.4). Flat
timing checks every such path. The lane's hold check
against its reference register carries the OCV of both clock paths, about
14 ps at FF, because the two share only the clock port.

9. Verification
===============

9.1 Reference model and testbench
---------------------------------

The testbench is self-checking and drives the block through models of its
partners. Its scoreboard is the reference model, a sequential copy that
applies every accepted request packet in order to a model of the slice's
lines and of memory. It predicts the contents of every destination line, the
memory reads and the status and order of every completion. Destination lines
are compared whenever the engine is idle and at the end of every run, and
every memory read and completion is compared as it leaves.

The checks made by the reference model, by each partner model and by the
testbench itself are given in the following table.

=============== =================================================================
Model           Checks
=============== =================================================================
reference model contents of every destination line, lookups in line order for
                each descriptor, every quadrant read and write after the write
                of each older line of its lane that shares an address, and
                after the source data of such a line with a destination error
                (whose retirement is not seen at the ports), every memory read
                after the source data of such older lines, the line, lane,
                beat, slice and reserved fields of every memory read, and the
                status and order of every completion
reference model the generation bit in the tag of every memory read, 0 after a
                reset and inverted at each allocation of the entry, wherever no
                line that hits or has a source error (and so names no entry)
                can have taken the entry since its last memory read or the
                reset
tag pipeline    random latency from 1 cycle, responses in order, lookup ids in
                sequence with at most 64 outstanding, allocation on a
                destination lookup, counted holds kept until edge 3 of a reset,
                every quadrant command to a held location, those of cycles 1
                to 3 of a reset included
mesh stop       credits on every channel, fill beats in random order, fills of
                reads from before a reset discarded, no credit pulse taken
                before cycle 5 and every initial pulse present, every pulse
                counted, no memory read naming an entry that still waits for a
                fill
quadrant        data 3 cycles after a read, read and write commands never valid
                together, contents of every location
testbench       no valid output or credit pulse from cycle 4 of a reset to cycle
                4 after its release, every credit, hold and lookup returned
                at the end of every run and after its idle phases, and
                ``scan_en`` low in every cycle while ``scan_in`` takes fresh
                random values
=============== =================================================================

9.2 Testbench runs
------------------

The testbench runs and what each covers are given in the following table.
The sign-off configuration runs the hazard and reset tests with two seeds and
the mix test with three. The functional constraints declare the scan inputs
false paths, so every run drives ``scan_in`` with new random values in every
cycle and asserts that ``scan_en`` stays low. A scan input that reaches a
result is then seen as a mismatch in the gate-level runs. The run
``+test=workload +scan_pulse=3000`` raises ``scan_en`` for one cycle and must
fail (``tests/cases/scan_enable_pulse.sh``).

==================== ==============================================================
Run                  Covers
==================== ==============================================================
``test=hazards``     read after write, write after read and write after write
                     between descriptors with misses, the older write swept from 2
                     cycles before to 10 cycles after the younger source response
                     so that it falls in the match cycle, swapped pages, a page
                     copied onto itself, overlapping pages while the slice evicts,
                     held locations returned to two lines, counted holds while
                     every unheld location is evicted and reassigned, one
                     dependency bit with two release events (the older line's
                     last fill beat beside a hit's capture write), and every
                     tracker entry as the older line of each hazard, with younger
                     misses whose memory reads wait for the older source data
``test=fill_busy``   8 beats to one busy lane while the other lanes progress, a
                     fill beat waiting in the cycle of a write grant, in each lane
                     at most 8 write commands between two fill credits while
                     beats wait (4 from the fill-age rule, 4 for a beat's trip
                     from the spine), and in each lane the fill-age rule at the
                     lane's ports (Bajada-PCE interface and behaviour, section
                     5.3), seen through the block's ports: a beat that reaches the
                     empty fill queue in cycle *t* of a write-out burst gives
                     write commands in *t* + 3 to *t* + 6, none in *t* + 7, and
                     its ``fill_credit`` in *t* + 6
``test=errors``      source, destination and double errors on whole pages, a
                     destination error with its read data still in flight, random
                     errors among configuration and malformed packets with stale
                     and duplicate beats, stray and stale beats with no line in
                     flight, destination errors whose reads wait on a hazard with
                     the tracker full and whose younger lines are released at
                     their retirement, destination responses 10 cycles after
                     their source responses, one failed line (a destination error
                     or a beat of the previous generation) in each descriptor in
                     every tracker entry of every lane, completion status
``test=credits``     1 and 15 credits on ``mesh_mrd`` and ``mesh_cpl``, credits
                     withheld, credit pulses from cycle 5, credit counts after
                     each run, every lane filled to exactly ``TRACKER_ENTRIES``
                     lines in flight and released in three orders with the walker
                     stopping only at a full lane, and the memory reads of two
                     missing lanes taken in turn under one ``mesh_mrd`` credit
``test=reset``       minimum-length resets from a random state and while idle,
                     back-to-back resets released for 1 to 6 cycles, a reset in
                     mid-traffic with memory reads outstanding, resets at 48
                     points after a descriptor is taken with the next descriptor
                     sent in the first allowed cycle, a 30-cycle reset in random
                     traffic, quadrant commands in cycles 1 to 3 of a reset that
                     remove holds, and every tracker entry at generation 1 when a
                     reset comes, then allocated twice more with each memory
                     read's generation checked and a beat of the previous
                     generation dropped ahead of the entry's own beats
``test=workload``    back-to-back descriptors, an all-hit phase that gives
                     ``hit_lines_per_kcycle`` and a phase with misses and
                     out-of-order fills that gives the activity for power
``test=latency``     ``tag_hit_to_read_cycles`` and ``read_data_to_write_cycles``
                     without contention, then the same pace with misses
``test=mix``         pages that mix hits and misses, overlapping pages,
                     configuration and malformed packets between descriptors,
                     random partner latencies and credit counts, evictions,
                     errors, stale and duplicate beats, completions held back and
                     one reset in mid-traffic
==================== ==============================================================

9.3 Protocol models
-------------------

The copy protocol is model-checked in Murphi before the RTL, and ``make
model`` runs the models with Rumur outside CI. The message model covers one
lane's copy protocol with the tag holds, memory reads, fill beats and
completions, and checks destination data against a sequential copy, holds
and deadlock. It has 3 tracker entries, 2 descriptors of 2 lines, 3 pages and
one lookup error, so it leaves out full pages, which cannot add a match
because the lines of one page never match each other. A variant with the
rule in which an older line's source data also releases its column is
expected to fail. The tracker model follows the lane pipeline cycle by cycle
with its tables, the hazard match, the dependency rows and the scheduler
rules of section 3.4. Every counterexample becomes a directed case of
``test=hazards``.

9.4 Project scripts
-------------------

The targets that ``signoff`` does not measure are checked by the project's
own scripts, which are given in the following table. A script fails when a
tool, file or report section that it needs is missing.

=================================== =================================================== ============
Script                              Check                                               Limits
=================================== =================================================== ============
``scripts/scan_shift.sh``           a pattern shifted from the ports through every      section 5.3
                                    chain, the block's lane chains through the lane
                                    netlist, with LVT and SLVT cells on RVT models
                                    where Liberty gives them the same logic
``scripts/xcheck.sh``               no control output unknown after a minimum-length    section 5.2
                                    reset (Icarus, four-state)
``scripts/flat_timing.tcl``         setup and hold across both levels from the final    section 8
                                    netlists and extracted parasitics, both modes, SS
                                    and FF
``scripts/flat_clocks.tcl``         arrival at every flop and SRAM clock pin of all     section 5.1
                                    four lanes and the spine at SS, TT and FF,
                                    insertion delay and skew, from the lane netlist
                                    and SPEF that the block was assembled from
``scripts/clock_report.tcl``        arrival at every flop and SRAM clock pin of the     section 5.1
                                    lane alone at one corner, its insertion delay and
                                    skew, and the spine-facing input registers against
                                    the mean
``scripts/check_budgets.py``        the lane's port budgets in the integration notes    section 8.3
                                    against the lane's SDCs
``scripts/check_floorplan.tcl``     placed utilization, halos, pin sides, macro         section 7
                                    orientation, routing layers and chain lengths
``scripts/check_final_layout.tcl``  routed lane utilization and top channel widths      section 7
``scripts/cell_shares.tcl``         SLVT share of cells and hold-buffer share of        section 8.1
                                    standard-cell area, at each level and for the
                                    block, with hold buffers taken from the lists that
                                    every hold repair writes
=================================== =================================================== ============

With ``SCAN_CUT=N`` the scan shift script ties the scan input of the middle
flop of chain *N* to 0 in its simulated netlist, and must then fail.

The constraints set no transition limit on clock paths, so no own script
reads the slew along the clock trees. The sign-off command's clock check
reads the slew at every clock pin at TT.

9.5 Sign-off
------------

``signoff`` runs at two levels, ``pce_lane`` and ``pce``, against the limits
in ``signoff/pce_lane.limits.toml`` and ``signoff/pce.limits.toml``. The
block level reads the lane's abstract and timing views, and flat timing
across both levels is left to the project's script.
