Routing the top level
=====================

Runs 45 to 57 and 62 took the top from 2,325 router violations (run 42) to a clean route. Three causes were found
and fixed, in this order.

Corner turns
------------

In run 42 the registers of every link stood next to their die pins. Where the west and east array links turn a
corner of the edge band into their partitions, 542 registers, their hold cells and 542 wires met in a 25 x 30 um
corner, and the router left 1,616 and about 700 faults there. The array links' registers now stand in the band
beside their partition pins, and the corner carries wires alone. The array port's budget (270 ps at the die pin)
leaves 410 ps for that wire. The local ports' budget (440 ps) leaves only 240 ps, so their registers stay at the die
pins: in run 45, with the local registers moved as well, the local outputs missed setup by 97 ps behind the corner.
The first route after the change (run 57) had no violation.

Insertion delay and the local input window
------------------------------------------

A die input's delay counts from a reference register's clock arrival, and OpenSTA gives that path no common-path
credit (checked in the sign-off timer as well as the router's), so the 5% derates on both insertion delays count in
full. In run 46 the insertion delay was 513 ps at SS and 322 ps at FF:

======================================= ============
local input, before hold cells          run 46
======================================= ============
hold at FF, delay needed                about 55 ps
setup at SS, room for that delay        128 ps
delay cell, SS over FF                  2.5
======================================= ============

So 1,076 local inputs missed setup once hold was met. The insertion delay came from one tree over the partitions
and the top's registers: the east copies' clock pins were 335 um from the clock pin at the west edge, and the
registers sat behind 13 levels of buffers. The partitions' clock pins now stand near the die centre (each port copy's
in the middle of its inner side, the crossbar's in the middle of its top side), and the top builds two trees from
its clock pin, one to the partitions and one to its registers, the second padded at its root to match. Insertion
fell to 452 ps at SS and 285 ps at FF (run 53).

The window was still a few ps short. The registers that take the local inputs became SLVT (setup 15 ps shorter at
SS), the registers of neighbouring pins were spread over four depth columns of the band to leave room for hold
cells, and port buffers went in before the hold repair, so that it counts their delay (runs 54 and 56). Hold cells
in LVT or SLVT alone (run 55) needed twice as many cells and left ends at -51 ps, and were dropped.

Hold on the extracted wires
---------------------------

Hold cells added on the placed tree's estimates stayed after the extracted tree turned out faster, and cost setup
(seen in the partitions, run 60). Hold is now only roughed in after the tree and repaired last on the extracted
wires, in up to six rounds at the top.

Result
------

Where a local input's window is shut, the extracted rounds now meet hold first and let the next round's setup repair
win the slack back (run 66). The last top (run 75) on the final partitions:

============================== ========== ==========
figure                         run 42     run 75
============================== ========== ==========
router violations              2,325      0
setup WNS                      -170.1 ps  0.0 ps
hold WNS                       -91.6 ps   +0.1 ps
hold buffers                   6,830      4,931
insertion delay, SS            540 ps     408 ps
============================== ========== ==========

The hold buffers are 10.4% of the top's own cell area and 1.78% of the chip's. The figures are the flow's own; the
top's sign-off run is run 78.
