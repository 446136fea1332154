Hold-buffer share and planned cell counts
=========================================

Two pending rows judged a target on the wrong base, and one stood with nothing failing under it.

Failing lines
-------------

Before the change, the pending list held (runs 86 and 95, ``make targets`` and ``make targets-b0``)::

   dodger_mtr_hold_buffers      the top's hold buffers are 12.80% of its own cell area (limit under 7%); over the
                                chip they are 2.11% ...
   dodger_mtr_b0_hold_buffers   in B0 the top's hold buffers are 12.72% of its own cell area (limit under 7%) ...
                                and 2.14% over the chip
   limits_planned_cells         the locked limits plan 130,000 cells for mtr_port, 80,000 for mtr_crossbar and
                                40,000 for the top ...

Diagnosis
---------

- The requirements hold hold buffers under 7% of the design's cell area, all levels together. ``make targets``
  judged each level against its own cell area, so the top, whose own cells are mostly edge band registers and whose
  die inputs each need about 40 ps of hold delay at FF against the derated insertion delay, failed a figure that the
  requirement does not set.
- ``cells`` in the locked limits is the planned count that sign-off's size check holds the synthesized cells to, at
  twice each level's own estimate. The size check passes at every level against it, so nothing failed under
  ``limits_planned_cells``; the comparison with the requirements' estimates belongs in the specification.

Fix
---

- ``tests/target_cells.tcl`` judges the chip's share, each partition counted once a copy, and reports each level's
  own share as a figure. The bad case ``tests/cases/mtr_port_extra_hold_buffers.tcl`` (8,000 more hold buffers in
  each port copy) fails the chip's verdict at 8.05%.
- The specification (Outlines, Measured sizes; Timing, hold buffers) states the chip-wide count and keeps each
  level's share with its cause, and compares the routed cells with the requirements' estimates.
- The three rows left the pending list.

Before and after
----------------

============================== ===================================== =============================================
Figure                         before (runs 86 and 95)               after (runs 101 and 104)
============================== ===================================== =============================================
hold buffers, verdict          per level: top FAIL at 12.80% (A0),   over the chip: A0 2.01%, B0 2.05%, both pass
                               12.72% (B0)
hold buffers, top's own share  12.80% (verdict)                      11.57% (figure, A0)
planned cells row              pending, nothing failing under it     removed; size check passes at every level
routed cells against estimates not stated                            port 61,470 (about 65,000), crossbar 87,076
                                                                     (40,000), top 29,578 (20,000), 362,534 in all
                                                                     (about 320,000), with reasons in the
                                                                     specification
============================== ===================================== =============================================

The B0 figure is ``make targets-b0`` on run 104; the rebuilt B0 of this revision gives its own figure in the runs
table.
