Closing the first sign-off runs
===============================

The first whole sign-off runs of every level (runs 76 to 78) left slew at the scan enable trees, hold at a few die
and partition inputs, IR drop at the port, and the port's own mutant draw. Runs 79 to 89 closed what the layout could
close and measured the rest.

Scan enable and scan mode
-------------------------

Both modes hold scan enable and scan mode by case analysis, so the flow's timer saw their nets as constant and
reported no slew on them, while sign-off reads slew on every net (run 76: 1,085 port pins up to 262 ps). The rounds
on the extracted wires now count slew with both ports free, and repair those trees with the ports free and their
buffers released, then keep them again. The first round of run 79 found 1,223 faults at the port and 34 at the
crossbar; the next round left none, and sign-off found none (runs 81 and 82).

Die inputs of the top
---------------------

A die input's path is its port buffer, one or two delay cells and an SLVT capture register, and its window between
hold at FF and setup at SS is 10 to 30 ps wide. The repairs stopped at whichever end they reached first. Each round
now swaps the path's cells among the buffer and delay-cell sizes and both threshold voltages to centre the input, and
a last pass on the final parasitics swaps cells only to their twin of the other threshold voltage, which has the same
outline and pins and moves no wire.

Sign-off's timing of the same layout still read the die inputs lower than the flow's. Both tools read the same cell
delays, but their extractions differ: the flow's network of ``clknet_1_0_0_register_clock`` has 64 resistors and only
grounded capacitance, sign-off's has 23 resistors and 39 coupling capacitors, for the same total. Read by the same
timer, sign-off's network clocks the capture register of ``local_east_in_data[243]`` 5.4 ps later at FF:

======================================== =========== ==============
``local_east_in_data[243]``, FF          flow (run 80) sign-off (run 83)
======================================== =========== ==============
reference register, early clock          240.9 ps    241.6 ps
capture register, late clock             274.9 ps    280.3 ps
hold slack                               +4.3 ps     -1.0 ps
======================================== =========== ==============

The die inputs are therefore held to floors of 3 ps setup and 5.5 ps hold in the flow (runs 84 and 86), and a round
ends only when every die input clears them. Where a single cell's step is too coarse, two cells change together. In
run 84 a path's cells were listed twice, once per pin, so paired swaps undid each other and the rounds swung by up to
20 ps; run 86 lists each cell once.

Clock balance
-------------

The top's register tree is padded at its root until its placed estimate meets the partitions' latency. On the
extracted wires it came out 25 to 29 ps faster than that estimate (runs 75 and 79), so the padding now aims 27 ps
later, midway between the earliest and the latest partition. The partitions' registers moved from 56.9 ps (SS) and
30.7 ps (FF) after the top's mean to 24.3 ps and 10.8 ps (run 80).

IR drop
-------

At the port the worst drop sat at the SRAM clock buffers beside each SRAM's pin edge. With each layer made ideal in
turn, the rails took the drop (1.14% to 0.40% with M1 and M2 ideal, 1.05% with M5 ideal, no change with M6 ideal):
the core's M5 straps stop at the SRAMs, so those rows reach a strap from one end only, up to 4 um away. An M5 pair in
the hold whitespace 2.8 um beside each pin edge brought the drop to 0.79% (VDD) and 0.86% (VSS) in run 85. Half a
micron into the rows, the pair crowded the SRAM pins and the route missed setup by 212 ps.

At the top, sign-off read 11.5% (run 83). Its four worst nodes are the port partitions, each at the exact centre of the
bounding box of its supply pins (``u_port_north`` at 100.377, 290.148): the analysis draws each port's 112.8 mW at one
node of one M6 strap. The project's own check (``make top-ir``) draws each partition's power over tiles of its supply
pins instead. In a scratch analysis of run 80's layout with the partitions drawing nothing, the top's own cells
still read 2.16% at the die corners on the 21.6 um M8 and M9 mesh, and 1.78% with the mesh's resistance halved, so
the mesh is now at 10.8 um (run 86).

Mutants
-------

The port's own draw caught 21 of 30. The bench now drives every branch counter of one port partition to zero and
releases it credit by credit, with a 12-cycle bound from credit to flit, and clears each port's statistics in turn
with the partner input read first. The draw catches 27 of 30 and 19 of 20 control mutants. The survivors are the
clock-gate enable held at 1, which changes nothing at the pins, and two faults of a branch counter at 255, which the
configuration rules exclude.

Result
------

The partitions are signed off on run 86's layout, and the top meets setup and hold at sign-off:

================================ ================ ================ ================
figure                           runs 76 to 78    runs 81 to 83    runs 87 to 89
================================ ================ ================ ================
mtr_port verdict                 FAIL             FAIL (rows only) PASS
mtr_port slew, worst             262 ps           met              96.2 ps
mtr_port hold at FF              -0.6 ps          met              +1.4 ps
mtr_port IR, VDD / VSS           1.14% / 1.16%    1.14% / 1.16%    0.79% / 0.86%
mtr_port mutants                 21 of 30         21 of 30         27 of 30
mtr_crossbar verdict             FAIL             FAIL (row only)  PASS
top setup at SS                  -1.3 ps          met              +0.9 ps
top hold at FF                   -0.9 ps          -1.0 ps          +0.9 ps
top slew, worst                  158 ps           met              94.6 ps
top IR, VDD / VSS                not reached      11.5% / 11.3%    7.69% / 7.89%
================================ ================ ================ ================

"Rows only" marks runs whose sole failures were pending rows with nothing left under them. The top's IR at sign-off
draws each port's current on one column of points across it, and stays open with the tool named as its cause. On run 89's bump array of 43.2 um the
project's own check read 1.90% (VDD) and 2.31% (VSS), with the VSS node at the die's south-east corner 33 um from the
nearest VSS bump. At 32.4 um it reads 1.86% and 1.58%, and sign-off's figure fell to 6.80% and 6.01% (run 90, the ir check alone). The top's own hold buffers rose to 12.80% of its cell area with the 5.5 ps floor (2.11%
of the chip's).

The top's whole run on the 32.4 um array (run 91) gives SIGNOFF OPEN, with 29 checks passed and IR drop the only open
item, at 6.80% and 6.01% as in run 90. Its current file shows where the analysis feeds a port: 161 mA of the north
port's VDD leaves 18 points at x = 100.377 um, the middle of each of the port's 18 M6 straps, about 9 mA each, and
reaches the top's nearest M7 strap 3.4 um away along a 0.288 um strap. The earlier records of runs 83, 89 and 90 call
this one node; it is one column of nodes, and the cause stays the same.
