B0's transition at the partitions
=================================

B0's first build (run 95) left both partitions over the 80 ps transition limit at SS after three ECO rounds:

::

   mtr_port_b0      fail slew/func/SS 17 pins over; worst hold31760/A 0.1116 ns (at most 0.08), hold20395/Y 0.1116 ns
   mtr_crossbar_b0  fail slew/func/SS 21 pins over; worst rebuffer42668/A 0.0867 ns (at most 0.08), rebuffer23553/A 0.08607 ns

Each pin was traced on the last round's layout with sign-off's parasitics. Every one lay on a net that the ECO's
transition steps passed over:

- Nets driven by an input pin (20 in the crossbar, 4 in the port). The steps sized or buffered the driving cell, and
  an input pin's driver is the constraints' own cell. The first cells behind the crossbar's ``in_data`` pins stood 40
  to 70 um from their pins.
- Register outputs (3 in the port). Registers kept their size, since a larger one moved and took its wires with it.
- A delay cell with a slow edge driving a 19 um net (``hold20395``, HB3xp67, on ``local_in_data[81]``).
- A largest cell on a path short of the 30 ps that a buffer beside it needed (``remap18336``).
- A buffer put beside its driver 72 um from its load (the crossbar's ``eco_slew51705``).

Fixes
-----

``eco/b0.tcl`` now takes these steps in each round, after the sizing it already made, and again after hold and setup
repair:

- A register at fault takes its next larger size where the wider cell fits on the free sites to its right, and stays
  locked, so neither it nor a neighbour moves.
- A register or largest cell still at fault takes its twin of the next faster threshold voltage, which has the same
  outline. Delay cells keep theirs.
- A net whose far loads lie more than 15 um from its driver, cell or input pin, gets a buffer about halfway to them,
  where the rows have a gap and the path has 25 ps of setup slack. The buffer is legalized at once with every other
  cell locked, and taken out again if legalization left it where it no longer splits the net.
- A delay cell driving such a net to one load moves next to that load.
- A buffer beside a driver needs a gap in the rows there, and the slack is read afresh for each net.

Trials on the way, each a full ``make b0`` of the partitions that was stopped once its first round showed the fault:

- Repeaters without a slack bound went onto critical nets, and the port's estimate fell from +3.7 ps to -67.7 ps
  after the first step. The bound of 25 ps followed.
- On the routed layout the legalizer put most repeaters far off (``DPL-9537: cell(s) moved over 12 rows,
  eco_repeat30220 by 37.5 um, since no place was free nearer``): 47 of 58 in the port's first round. Gaps between
  cells are not always free for a new cell there. The gap check and the removal of repeaters that no longer split
  their nets followed, and about two in three of the port's repeaters still go again.
- Legalizing every changed cell at once, with the rest locked, moved resized cells off their paths: the port's first
  round read -6.6 ps at sign-off. Only the repeaters and moved delay cells are legalized at once now.
- Two buffers beside their drivers on one path each took the same 30 ps of slack, and the path lost 25 ps. Each net's
  slack is now read after the buffers before it.

Result
------

Run 104 is ``make b0`` with these steps; its rounds were timed by sign-off's slack and electrical checks.

================ ================================= =====================================
level            run 95 (run 96 and 97)            run 104
================ ================================= =====================================
mtr_port         17 pins, up to 111.6 ps           round 1: 11, round 2: 11, last: 1 pin, 80.54 ps
mtr_crossbar     21 pins, up to 86.7 ps            round 1: 8, round 2: 0, last: 0
================ ================================= =====================================

The last pin
------------

The port's last pin, ``load_slew14694/A`` at 80.54 ps, is the only load of the input pin
``xbar_local_out_data[120]``, where the constraints' driving cell (BUFx4 in RVT) drives the whole wire. The record of
run 104 put the load 53 um along the bottom edge from the pin, with 14.5 ps of setup slack on the path, under the 25 ps
that the halfway repeater needs. Read again on run 115, which repeats run 104's layouts, the load, a BUFx3, stands
13.1 um from the pin at (16.12, 0.14) um, on 17.7 um of routed wire that climbs to M6 and back: under the 15 um reach
of the halfway repeater, so that step passes over it at any slack. The load's smaller twins take the pin only to 80.0
to 80.2 ps (BUFx2 in RVT, LVT and SLVT).

Two changes were tried together as run 110, a ``make b0`` of the partitions:

- A repeater behind an input pin at 10 ps of slack instead of 25, since it takes the wire's delay off the pin's stage.
- The room check counting hard placement blockages as taken: replayed by hand on the port's first round, 14 of 23
  repeaters had been aimed into the hold whitespace beside the SRAMs' pin edges and carried 16 to 37 um away by the
  legalizer. With the blockages counted, 9 of 9 stayed.

The repeater went onto ``xbar_local_out_data[120]``, but the setup repair of the same round grew ``_064759_`` from
INVx6 to INVx13, and the legalizer, which places resized cells at the end of the round, carried it 20 um away, so
that the OR4 that drives it broke the limit with 107 ps. After the second round 17 pins were over, and the third
round mended none of them, since the drivers were already at their largest and their paths lacked the slack for a
buffer. The rules of run 104 were restored, and run 115 repeated run 104's partitions exactly. A resized cell carried
far by the legalizer is a weakness of the script that no run here mends.

The port buffer at its pin
--------------------------

A net from an input port to one buffer or inverter is driven over its whole wire by the driving cell outside the
level, which the ECO cannot size. Where such a net breaks the limit and its cell stands more than 4 um from the pin,
the cell now moves next to the pin, legalized at once with every other cell locked, and goes back to its old site if
legalization left it no nearer the pin. The port's wire then becomes a few microns long and the cell, which the ECO
may size, drives the rest. Each move counts against the 2% of moved cells.

Run 117 is the port's three rounds with this step, on run 111's A0 layout and sign-off parasitics. The first round
moved 11 port buffers (9 in its first slew pass, and 2 of 7 in its second, where 5 went back), among them
``load_slew14694``, which ended at (29.13, 1.96) um beside its pin as a BUFx24, on 2.3 um of wire. Sign-off's slack
and electrical checks on each round:

================ ========================================= ===========================================
round            run 115 (run 104's rules)                 run 117 (port buffers to their pins)
================ ========================================= ===========================================
1                11 pins, setup -5.0 ps, hold +0.5 ps      40 pins, setup -18.7 ps, hold +1.1 ps
2                11 pins, setup -6.1 ps, hold +0.2 ps      5 pins, setup +11.2 ps, hold +0.7 ps
3 (last)         1 pin (80.54 ps), setup +11.6, hold +1.3  no pin, setup +11.2 ps, hold +1.3 ps
================ ========================================= ===========================================

The crossbar takes the same scripts, and the first round moved 35 port buffers there (run 118).

================ ========================================= ===========================================
round            run 115 (run 104's rules)                 run 118 (port buffers to their pins)
================ ========================================= ===========================================
1                10 pins, setup +20.8 ps, hold +2.5 ps     22 pins (94.6 ps), setup +19.0, hold +3.0
2                no pin, setup +19.9 ps, hold +2.5 ps      1 pin (80.37 ps), setup +21.0, hold +3.0
3 (last)         no pin, setup +19.9 ps, hold +2.5 ps      no pin, setup +21.0 ps, hold +3.0 ps
================ ========================================= ===========================================

Both partitions' B0 layouts are those of runs 117 and 118.

