The top's IR drop along its path
================================

Sign-off's IR check on A0's top (run 91) read 6.80% on VDD at ``u_port_north`` and 6.01% on VSS at
``u_port_west``, against the top's 2%:

::

   fail drop/VDD: 6.8044 % (at most 2), 47.6 mV at u_port_north (100.377, 290.148)
   fail drop/VSS: 6.0113 % (at most 2), 42.1 mV at u_port_west (100.377, 73.044)

The analysis takes each port partition as one load. It draws the port's 112.7 mW (161 mA at 0.7 V) at the middle
of each of its 18 M6 supply straps a net, on one line through the port's centre, so that each strap's 7.6 to 11.0
mA runs along the pin to the nearest M7 crossing. A port's cells draw that current over the whole partition, through
the 14 M7 straps that cross each pin strap.

Split
-----

``tests/ir_path.py`` reads the analysis's own current and voltage files, edge by edge, with the layer resistances of
the analysis and the shapes and via arrays of the layout, and rebuilds every node's voltage. It closes on the
analysis's worst drop within 0.009 mV on VDD and 0.010 mV on VSS. The drop is given along the path that carries the
most current from the worst node to a bump, and as each layer's share, which is the power that layer dissipates
round the port divided by the port's current. The shares add up to the drop.

=========== ===================== ========================= ========== ======== ========== ========
part        from                  to                        path mV    path %   share mV   share %
=========== ===================== ========================= ========== ======== ========== ========
M6 pin      (100.377, 292.848)    (103.780, 292.848)        25.39      3.63     30.41      4.34
V6          (103.780, 292.848)    same point, M7            1.37       0.20     1.02       0.15
M7          (103.780, 292.848)    (103.780, 290.730)        6.07       0.87     5.42       0.77
V7          (103.780, 290.730)    (103.546, 290.808)        0.42       0.06     0.54       0.08
M8          (103.546, 290.808)    (106.911, 289.599)        5.87       0.84     6.55       0.94
V8          (106.911, 289.599)    (107.253, 289.599)        0.38       0.05     0.61       0.09
M9          (107.253, 289.599)    bump (106.740, 282.000)   8.11       1.16     3.04       0.43
total VDD                                                   47.59      6.80     47.58      6.80
=========== ===================== ========================= ========== ======== ========== ========

On VSS the M6 pin holds 4.05 points of the 6.01%, and V6 to M9 1.96 points (the M8 strap lies over the pin, so the
path there has no M7 segment).

The M6 segment lies inside the port's own pin shape, and it is there only because the analysis draws a whole
strap's current at one point: the segments from the strap middles to their first crossings dissipate 27.7 mV (VDD)
and 26.4 mV (VSS) on their own, each above the 14 mV that the limit allows. That part is the tool's. With the current
spread over the pins, the project's own check (``make top-ir``) holds the ports' pins within 0.87% (VDD) and 0.76%
(VSS) on the same grid.

The rest, V6 to M9, lies in the top's grid: 2.46 points on VDD and 1.96 on VSS, with the port's whole current
entering through the two M7 straps beside the feed line. None of its vias can take a larger array: V6 is 4 by 7
cuts, V7 21 by 7 and V8 14 by 14, and V6 and V8 stand at the cut pitch that the deck allows. M7 is at 0.544 um, the
widest width of the technology LEF. The grid's part can only fall with more straps or wider M8 and M9.

Grid trials
-----------

The top's grid was built again on a copy of run 86's routed top, and the own check was run on each version. With the
grid unchanged the copy was identical to run 86 and read 1.858% and 1.582%. The last column is a first-order estimate
from the shares, not a measurement.

=================== ================================= ============== =============== =================
trial               change                            own check      ports' pins     sign-off estimate
                                                      VDD / VSS      VDD / VSS       VDD / VSS
=================== ================================= ============== =============== =================
run 86              none                              1.86% / 1.58%  0.87% / 0.76%   6.80% / 6.01%
wider mesh          M8 2.0 um, M9 2.6 um              1.72% / 1.41%  0.70% / 0.65%   6.4% / 5.7%
denser M8           M8 at 5.4 um, 1.0 um apart        1.70% / 1.47%  0.62% / 0.53%   5.9% / 5.2%
mesh                denser M8, M9 2.6 um              1.63% / 1.36%  0.53% / 0.47%   5.7% / 5.1%
denser M7           M7 at 5.4 um                      1.44% / 1.38%  0.62% / 0.56%   4.6% / 4.6%
all                 denser M7 and M8, M9 2.6 um       1.22% / 1.20%  0.35% / 0.31%   3.9% / 3.9%
=================== ================================= ============== =============== =================

The mesh trial changes only M8, M9 and their vias, above every signal wire of the top, and went into the top's grid
script. A denser M7 was left out: most of its gain in the tool's figure comes from a crossing placed 2 um from the
tool's feed line rather than from the chip's current, and it would take another 11% of M7, the top's highest
routing layer.

Result
------

The top was laid out again with the new mesh (run 101). Its placement, tree and routing changed with it, since the
flow redoes every stage after the grid, and its whole sign-off (run 103) passes every check but IR drop.

============================================== ======================== ========================
figure                                         run 86 (sign-off run 91) run 101 (sign-off run 103)
============================================== ======================== ========================
sign-off's drop, VDD / VSS                     6.80% / 6.01%            5.47% / 4.83%
the port's M6 pin in it (share, VDD)           4.34 points              4.07 points
vias, M7, M8 and M9 in it (share, VDD)         2.46 points              1.40 points
own check with the current spread, VDD / VSS   1.86% / 1.58%            1.66% / 1.42%
setup at SS / hold at FF, sign-off             +0.9 ps / +0.9 ps        +2.8 ps / +2.5 ps
============================================== ======================== ========================

Run 103's split, from ``make ir-path`` on its own files:

::

   VDD: worst u_port_west at (100.377, 72.660), 0.661709 V, drop 38.29 mV (5.47% of 0.7 V); 18 strap middles draw 160.99 mA
   part   from                     to                            mV      %  share mV  share %
   M6     M6 (100.377, 75.360)     M6 (103.780, 75.360)       27.51   3.93     28.49     4.07
   V6     M6 (103.780, 75.360)     M7 (103.780, 75.360)        1.62   0.23      1.18     0.17
   M7     M7 (103.780, 75.360)     M7 (103.780, 73.730)        4.13   0.59      2.92     0.42
   V7     M7 (103.780, 73.730)     M8 (103.546, 73.808)        0.35   0.05      0.37     0.05
   M8     M8 (103.546, 73.808)     M8 (105.486, 73.055)        4.22   0.60      3.53     0.50
   V8     M8 (105.486, 73.055)     M9 (105.486, 73.055)        0.14   0.02      0.41     0.06
   M9     M9 (105.486, 73.055)     M9 (105.942, 73.967)        0.31   0.04      1.38     0.20
   total  M6 (100.377, 75.360)     M9 (105.942, 73.967)       38.28   5.47     38.29     5.47

On VSS (4.83%) the port's M6 pin holds 3.63 points, V6 to M9 1.20 points.

Run 103's grid brought a new case into the split: the wider M9 straps' via arrays have a middle row of sub-vias that
carry a few tens of nA, and the script had signed each current below the file's rounding after the others, so that
at one M8 node the right directions were thrown away and VSS stopped at ``the currents at M7 (81.540, 49.530) cannot
be directed consistently``. It now tries every signing of those small currents with the larger ones; run 91's split
is unchanged by it.

The tool's row stays in the pending list with the figure that remains and this split, and ``make top-ir`` stands in.
The top's and the worst partition's drops add to 6.26% with sign-off's figure and to 2.45% (VDD) and 2.28% (VSS) with
the own check, against the 3% that the two levels share.

Sign-off 1.6d
-------------

Sign-off's slack, electrical and ir checks alone on A0's top (run 109, and run 114 on run 111's rebuild) read 1.60% on
VDD at ``band[6].u_link.port_in_data[227]`` (361.557, 1.35) and 1.30% on VSS at ``clkbuf_leaf_134_register_clock``
(355.968, 5.94), both among the top's own cells at the die's east edge, and that check passed. The top's whole run
on the same layout with the same version 1.6d (run 123) reads 5.47% and 4.83% at ``u_port_west`` again, as run 103
did: run without its power check, the ir check's worst nodes lie away from the partitions, so that figure is not the
top's drop. The tool's rows of A0 and B0 and the share row stand in the pending list again with run 123's figures,
and ``make ir-path`` is part of ``make signoff`` again.

================ ============================ ============================== ============================
Figure           run 103 (whole run)          runs 109 and 114 (ir alone)    run 123 (whole run, 1.6d)
================ ============================ ============================== ============================
top, VDD         5.47% at u_port_west's pin   1.60% at the east edge         5.47% at u_port_west's pin
top, VSS         4.83% at u_port_west's pin   1.30% at the east edge         4.83% at u_port_west's pin
top + port, VDD  6.26%                        2.39%                          6.26%
================ ============================ ============================== ============================

The top's whole runs alone on the machine, A0's (run 125) and B0's (run 127), read the same 5.47% and 4.83% at
``u_port_west`` with version 1.6d, and each ends SIGNOFF OPEN on these rows alone.

Run 132
-------

The release run (run 132, a clean checkout's ``make signoff`` on a fresh machine) tried the rows again with the same
version 1.6d, on layouts that repeat runs 111 and 119 in every recorded figure. The bench's keyed tags (commit
a82ae6c) toggle more data bits, so that the port draws 113.4 mW instead of 112.7 mW, and the figures rise with it:

============================================== ============================ ============================
figure                                         run 125 (A0) and 127 (B0)    run 132, A0 and B0
============================================== ============================ ============================
port power at TT                               112.7 mW                     113.4 mW
sign-off's drop at the top, VDD / VSS          5.47% / 4.83%                5.50% / 4.86% (A0), 5.51% / 4.86% (B0)
the port's M6 pin in it (share, VDD)           4.07 points                  4.10 points
vias, M7, M8 and M9 in it (share, VDD)         1.40 points                  1.40 points
own check with the current spread, VDD / VSS   1.66% / 1.42%                1.67% / 1.43%
top and port added, VDD, sign-off / own check  6.26% / 2.45%                6.31% / 2.47%
============================================== ============================ ============================

Each top run ends SIGNOFF OPEN on these rows alone, whose figures the pending list now gives from run 132.
