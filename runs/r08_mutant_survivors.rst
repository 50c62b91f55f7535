===========================
R08 Mutant survivors closed
===========================

Every mutant that survived R03 at either level was traced at the ports and
answered with a better test where the interface defines the outcome that it
breaks. Where the interface was silent on a behaviour that a partner can
see, a sentence was added to it first (the entry generation in section 3.3,
the fill-age rule at the lane's ports in section 5.3 and the meaning of the
mesh and tag outputs in reset cycles 1 to 3 in section 7). The RTL was not
changed. Each run is ``signoff run CONFIG --only
lock,design,bench,coverage,mutants -j 2``.

1. Result
=========

The figures before and after are given in the following table.

======================== ================== =========================== ================
Level, draw              Before             After                       Output
======================== ================== =========================== ================
``pce``, all             27 of 30           27 of 30                    verif.pce.gen
``pce``, control         15 of 20           17 of 20                    verif.pce.gen
``pce_lane``, all        29 of 30           30 of 30                    verif.lane.gen
``pce_lane``, control    14 of 20           20 of 20                    verif.lane.gen
Coverage, both levels    100% of lines      100% of lines and branches
Bench, all 12 runs       4.3 s              7.6 s (block), 6.4 s (lane)
======================== ================== =========================== ================

2. New checks
=============

* A tracker-entry hazard sweep in ``test=hazards`` puts the older line of
  each hazard in every entry of every lane (lane mutant 21).
* Late destination responses in ``test=errors`` (block mutant 92).
* A failure sweep in ``test=errors`` fails one line in each of lane 0's
  entries, by destination error and by a wrong-generation beat (lane
  mutants 94, 95 and 101).
* A lane turn round in ``test=credits`` checks that memory reads of two
  busy lanes alternate (block mutant 107).
* The reference model predicts the generation bit of every memory read,
  and the reset runs end with every entry at generation 1 and feed each a
  beat of the previous generation (lane mutants 97 and 108).
* ``test=fill_busy`` checks the write commands and the fill credit around a
  beat that waits 4 cycles in each lane (lane mutant 100).
* The tag model keeps holds through a reset and checks the hold-reset rule,
  and the reference model releases a line behind a destination-error line
  at its retirement, not at its read.

Each new check was seen to fail on a mutant or on a changed copy of the RTL.

3. Survivors
============

The six block survivors change nothing that the interface defines, as the
following table gives.

======== ================================== ==================================================
Mutant   Place and change                   Why no test can catch it
======== ================================== ==================================================
7        ``pce_stage.v``, pending flag      changes ``quad0_wr_data`` only while its strobe is
         resets to 1                        low, and a payload counts only with its strobe
11       ``pce_req_rx.v``, credit register  adds a ``mesh_req_credit`` pulse in reset cycle 3,
         loses its reset                    which carries no meaning (interface section 7)
28, 94   ``pce_quad_sched.v``, round-robin  changes only which ready line is granted first,
         masks                              which is free (interface section 5.2)
91       ``pce_lookup.v``, lane 2           the register is read only with its strobe; traces
         destination register loads always  are equal, but the proof did not finish
99       ``pce_lane.v``, fill data written  the write lands only in a half that still waits for
         with the fill go low               its own beat, which overwrites it; traces are equal
======== ================================== ==================================================

4. Not checked
==============

The generation is predicted only where the entry that a line takes is
known, because the interface leaves the choice of entry free; the
generation round of the reset runs compares every entry. The fill-age case
reads the lane's ports through the block's ports and depends on the spine's
fixed fill timing. The failure sweep covers lane 0's entries only.
