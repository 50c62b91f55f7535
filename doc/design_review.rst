==========================
Bajada-PCE design review
==========================

1. Plan review
==============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Each finding is given in the following
table with its failing case, its severity, the fix that the specification
now carries and the run or script that covers it.

==== ==================================== ========= ======================================== ====================================
ID   Failing case                         Severity  Fix                                      Covered by
==== ==================================== ========= ======================================== ====================================
O1   A write granted in cycle X and a     serious   No read is granted in the cycle after a  ``test=mix``, with the assertion
     read granted in X + 1 both reach               write grant, so commands reach the port  that a quadrant's read and write
     the quadrant port in X + 2.                    in grant order.                          commands are never valid together
O2   A fill beat takes the SRAM in the    serious   A write grant and its SRAM read are one  ``test=fill_busy`` and the
     cycle of a granted write-out, and              decision. Fills use only SRAM cycles     scoreboard on every run
     the write leaves with the previous             with neither a capture write nor a
     line's data.                                   write-out, and a beat waiting 4 cycles
                                                    skips one write grant.
O3   The mesh stop sends all 8 credited   serious   One shared 8-beat fill buffer in the     ``test=fill_busy``
     beats to one busy lane, whose                  spine with an index queue for each
     2-beat queue overflows or blocks               lane, a mesh credit returned when a
     every other lane.                              beat leaves, lane credits for the hop.
O4   An older line's write is granted in  serious   Each match is qualified by the older     ``test=hazards`` and the tracker
     the cycle of the younger line's                line's state in the same cycle, and a    model
     match, so the younger line's bit is            column is cleared again when its entry
     set after the clear and never                  is freed.
     cleared.
L1   Credit pulses sent as the partners   serious   The ports have a stated reset latency,   ``test=reset``, ``test=credits``
     leave reset reach counters still in            and partners send nothing before it
     the pipelined reset and are lost,              ends.
     so the engine stalls.
L2   A memory read outstanding across a   serious   The mesh stop discards the fills of      ``test=reset``
     reset returns a fill whose tag                 reads accepted before its reset, as a
     matches a new entry of generation              rule of the interface.
     0, which copies stale data.
L3   A line with a tag error can never    serious   Every line is entered and retires. A     ``test=errors``
     write, so it holds its entry, lane             source error writes zeros, a
     credit and descriptor slot for                 destination error retires without a
     good.                                          write, and the descriptor fails.
L4   A location returned for a pending    serious   The slice holds a returned location      ``test=hazards``, whose tag model
     write is evicted and given to                  until the engine's command to it         honours and asserts the rule
     another line, whose write lands                reaches the quadrant port.
     first and is overwritten.
L5   A clock gate enabled only by the     minor     Every gate enable includes the internal  ``test=reset``,
     write enable gives its registers no            reset.                                   ``scripts/xcheck.sh``
     edge during reset, so a stale entry
     survives.
B1   6,200 lane flops do not fit 12       serious   16 chains a lane, set again after each   ``scripts/check_floorplan.tcl``
     chains of 500.                                 synthesis to keep every chain at 450     (chain lengths) and
                                                    flops or fewer.                          ``scripts/scan_shift.sh``
B2   26,000 cells and two SRAMs fill an   serious   The lane is 84 by 168 um and the block   ``scripts/check_floorplan.tcl``
     80 by 160 um lane to about 56% and             204 by 344 um, both set again after the
     leave no room for halos.                       first synthesis.
B3   Spine and lane each take half of     serious   The lane takes 150 ps on each side (714  ``scripts/flat_timing.tcl``, run
     the 889 ps cycle, so paths that                ps port delays) and uncertainty, skew    R07: setup -65.7 ps on scan paths,
     meet both budgets fail flat by                 and OCV are set aside, leaving 436 ps    hold -14.9 ps at FF, both open
     about 150 ps.                                  for the spine and the hop.
B4   A 25 fF SRAM clock pin hung on an    minor     Each SRAM clock pin gets its own leaf    ``scripts/clock_report.tcl``, run
     existing leaf delays that leaf's               buffer, balanced to the register mean.   R06: the pins at -1.6 and +15.0 ps
     flops by about 37 ps.                                                                   from the register mean
B5   The quadrant edge carries 1,058      minor     The count is corrected.                  ``scripts/check_floorplan.tcl``
     pins, not 1,056.
==== ==================================== ========= ======================================== ====================================

2. Second review
================

A second review of the hazard and reset rules found the cases given in the
following table.

==== ==================================== ========= ======================================== ====================================
ID   Failing case                         Severity  Fix                                      Covered by
==== ==================================== ========= ======================================== ====================================
S1   A location returned both to an       serious   Holds are counted (Bajada-PCE interface  ``test=hazards``, whose tag model
     older line's destination write and             and behaviour, section 6.1), and the     counts holds and asserts that every
     to a younger line's source read                engine accesses each returned location   command goes to a held location
     loses its single hold bit at the               exactly once.
     first access, and the slice may
     release it too early.
S2   One dependency bit waits for two     serious   A set bit holds both the read and the    ``test=hazards`` directed case and
     release events, so a read can pass             write of the new line and is cleared     the tracker model
     the older write.                               only by the older line's write grant or
                                                    its retirement without a write.
S3   An entry with a destination error    serious   Such an entry is freed only after its    ``test=errors`` directed case
     is freed at its read grant and                 capture write.
     reused before its read data arrive.
S4   Initial credits sent while the mesh  serious   The engine holds its initial credits     ``test=reset``, ``test=credits``,
     stop is still in reset are lost.               until cycle 5 after reset, and partners  whose mesh model rejects pulses
                                                    accept credit pulses from cycle 5.       before cycle 5 and counts them all
==== ==================================== ========= ======================================== ====================================

3. Review of later changes
==========================

The changes made after the plan review (the single dependency bit, the shared
fill read port with its registered grant, the retirement of a line with a
destination error, and the balance of the block's clock tree) were reviewed
in the same way. Deadlock, starvation, lost
or overwritten fill beats, the fill credit count and entry reuse were worked
through cycle by cycle, and no fault was found in the design. The findings
are given in the following table.

==== ==================================== ========= ======================================== ====================================
ID   Failing case                         Severity  Fix                                      Covered by
==== ==================================== ========= ======================================== ====================================
R1   The engine's quadrant commands stay  serious   The slice clears its holds at edge 3     ``test=reset``, whose tag model keeps
     live until cycle 3 of a reset, and             after the edge that first samples        holds past edge 0, has each command
     a slice that clears its holds at               ``rst_n`` low, and evicts no held        of cycles 0 to 3 remove one and
     edge 0 can give a location away                location before then (interface,         clears them at edge 3 (run R08)
     before the engine's write reaches              section 6.1).
     it.
R2   The interface stated the final       minor     The rule now names every accepted        the reference model, which already
     destination value as a copy of the             descriptor with each line's outcome      applied the corrected rule
     descriptors that completed done,               applied (interface, section 5.1).
     which a source error in a failed
     descriptor contradicts.
R3   The spine's registers balanced to    serious   The spine's mean is matched to the       ``scripts/flat_clocks.tcl`` and
     the lanes' mean at SS arrive 17 ps             lanes' over SS and FF. The offset        ``scripts/flat_timing.tcl``, run R07:
     early at FF, because the lane trunk            left at each corner is measured          skew 73.8 ps in the spine and 83.5 ps
     slows less from FF to SS than the              (integration notes, section 2.4).        across pass, lane-to-spine hold
     spine tree, and 1,820 quadrant                                                          -14.9 ps at FF is open
     inputs then miss hold.
R4   The lane's spine-facing line inputs  serious   The lane's hold budget on its            the lane's whole sign-off and flat
     close setup at SS and hold at FF               spine-facing inputs is 30 ps, and the    timing of the next full build from
     with about 1 ps each (R18), so a               block's hold repair sets the rest of     synthesis (not yet run)
     lane rebuilt from synthesis missed             each hop's delay on the spine side
     hold at FF by 4.7 ps on 29 of them             (integration notes, section 2.4).
     with no cell left to slow.
==== ==================================== ========= ======================================== ====================================

R4 was not found by a review. It comes from the rebuild of release 1.2 from
synthesis, and the change of the budget has had no review of its own.

