Revision B0: the hold and transition ECO
=========================================

B0 takes 10 ps of hold uncertainty at SS and FF and 80 ps of maximum transition, against A0's 6 ps and 110 ps, with
the clock trees, macros, outlines and pins of A0 frozen. Its constraints are each mode's own followed by
``constraints/b0.sdc``, and its sign-off configurations (``signoff/LEVEL_b0.toml``) keep the locked limits, freeze
the clock tree, ports, pins and outline against A0's routed DEF, and hold each level's added and resized cells to 4%
and its moved cells to 2% of the level's instances as goals.

Measured on A0
--------------

A0's routed layouts were first timed with B0's constraints on the flow's own parasitics:

============== ============ ============== ===================
level          setup (ps)   hold (ps)      pins over 80 ps
============== ============ ============== ===================
mtr_port       +6.9         -5.0 (57 ends) 201
mtr_crossbar   +17.7        -1.9 (4 ends)  418
dodger_mtr     see below    +1.0           34
============== ============ ============== ===================

With scan enable and scan mode free, the port had 1,698 pins over 80 ps on sign-off's parasitics and the crossbar
4,623, nearly all of them on those two trees, which sign-off's slew check reads.

Trials (run 92 to 94)
---------------------

The first drafts of ``eco/b0.tcl`` were run by hand on the partitions and the top. What each showed, and what the
script does instead:

- The scan trees were repaired with every net free, as A0's flow does. ``repair_design`` then also buffered
  functional nets on placement estimates and strung buffers along critical ones: the port read -388 ps after the
  repair and -59 ps once routed. The trees are now repaired with every other net held.
- With unchanged cells locked during the repairs, no driver could be resized, and slew repair built chains of
  buffers instead. Only the clock tree's cells and the registers are locked now.
- Hold repair with a margin of 0 ps or more pads every end that meets hold narrowly: the crossbar got 1,272 hold
  buffers for 34 failing ends, and 1,257 more in a round on the flow's own extraction. The margin now goes into the
  uncertainty, with the repair's own margin just below zero, and the crossbar's first round adds 94.
- Rounds on the flow's own extraction chased its slews, which read higher than sign-off's, and its hold, which reads
  up to 5.4 ps above sign-off's at the top's die inputs. Each round now starts from parasitics that sign-off
  extracted.
- A register given a larger cell moved, and its output wire with it: the port's ``local_in_credit_stream[5]``
  output lost 36 ps. Registers keep their size.
- A whole sign-off of a crossbar trial (run 93) failed ``frozen`` on one leaf clock buffer that the legalizer had
  moved by 0.54 um. The clock tree's leaf nets carry no clock type, so the script now traces the tree from the clock
  ports. In the port two more leaf buffers moved inside the repairs, which legalize as they go, so the tree's cells
  and the registers are locked for the whole round.
- At the top (run 94) two edge-band inverters, fixed in place by the floorplan, grew in place and overlapped their
  neighbours. Fixed cells are now held.

The top's local inputs
----------------------

At the top, A0 left each die input in a window between setup at SS and hold at FF. B0's 4 ps of extra hold
uncertainty closes it at one input: after the threshold-voltage twins and the other sizes of its path's cells had
been tried, ``local_east_in_data[7]`` met setup by 0.04 ps and missed hold by 5.5 ps on sign-off's parasitics of A0.
Its capture register's clock is part of the frozen tree.

Results
-------

``make b0`` (run 95) built every level from A0's layouts: three rounds at each partition, two at the top, with the
partitions' views written on sign-off's parasitics of their last round. Whole sign-off runs followed:

================================ ================ ================ ================
figure                           mtr_port         mtr_crossbar     dodger_mtr
================================ ================ ================ ================
run                              96 and 98        97               99
setup at SS                      -0.13 ps         +19.0 ps         -0.11 ps
hold at FF, 10 ps uncertainty    +1.1 ps          +2.5 ps          -1.5 ps
pins over 80 ps                  17, to 111.6 ps  21, to 86.7 ps   none
added and resized cells          0.77%            1.02%            1.77%
moved cells                      0.76%            0.41%            0.17%
frozen items, equivalence        pass             pass             pass
verdict                          OPEN (run 98)    FAIL             FAIL
================================ ================ ================ ================

The partitions' transition misses sit on three kinds of net. At the port, the worst is the output of the delay cell
that gives the local input ``local_in_data[81]`` its hold delay, where the slow edge is the delay itself, and the same
input misses setup by 0.13 ps. Nets driven by input pins (20 of the crossbar's 21 pins, 4 of the port's) are passed
over by the ECO's slew buffering, which works from a driving cell, and register outputs keep their size. A buffer at
each such input pin is the next step. The top's misses are die inputs whose windows B0's hold uncertainty closed,
as above.
