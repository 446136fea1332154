B0's windows at the local inputs
================================

B0's top (run 99) missed setup at two die inputs and hold at three, by fractions of a picosecond to 1.5 ps:

::

   fail setup/func/SS -0.000112 ns (at least 0), local_west_in_data[62] to band[7].u_link.port_in_data[62]$_DFF_P_/D;
        2 of 14826 endpoints miss, by 0.000146 ns in all
   fail hold/func/FF -0.001497 ns (at least 0), local_east_in_data[94] to band[5].u_link.port_in_data[94]$_DFF_P_/D;
        3 of 14923 endpoints miss, by 0.001909 ns in all

Each such input reaches an edge band register through a port buffer and a few hold buffers and delay cells. Its
window lies between the 440 ps input delay at SS, counted from the reference register's clock, and hold at FF
against the capture register's clock, which arrives 44 ps after the reference register's at FF. B0's 4 ps of extra
hold uncertainty took that much out of every window, and the clock tree is frozen, so the window can only open on
the data side. Cells lose about 60% of their delay from SS to FF (a BUFx2 in RVT 30.1 ps against 11.9 ps, an
HB3xp67 in LVT 55.6 ps against 24.1 ps), so each picosecond of hold bought with cells costs about 2.5 ps of setup.

The inputs were timed by hand on run 99's layout with sign-off's parasitics of each corner (run 100):

========================== =========== ========== ===========================================================
input                      setup (ps)  hold (ps)  path
========================== =========== ========== ===========================================================
local_east_in_data[94]     +4.80       -1.58      five hold buffers
local_east_in_valid        +0.30       -0.48      BUFx2, HB3xp67, port buffer, AND2
local_east_out_credit      +0.33       -0.10      HB3xp67, port buffer, BUFx4f, AND2
local_west_in_data[62]     +0.08       +5.62      HB4xp67, HB1xp67, BUFx2
local_east_in_data[150]    +6.50       +0.65      hold buffers
========================== =========== ========== ===========================================================

Attempts
--------

Three kinds of change were weighed, in order of cost.

1. Wire instead of cells. A wire's RC delay is the same at SS and FF, but at the top's 32 Ohm/um and 0.17 fF/um a
   30 um detour adds about 2.5 ps of it, while the driving cell's share of the same load still scales with the
   corner. Not tried on the layout, since attempt 3 opened every window by more than that.
2. The capture register resized in place. The registers sit in the fixed edge band, so only their threshold-voltage
   twins fit. Each was tried on the same parasitics:

   ========================== ================ ================ ================
   input                      LVT              RVT              SLVT (as built)
   ========================== ================ ================ ================
   local_east_in_data[94]     +3.07 / -1.98    +1.34 / -3.22    +4.80 / -1.58
   local_east_in_valid        -2.01 / -0.76    -4.09 / -1.96    +0.30 / -0.48
   local_east_out_credit      -1.65 / -0.55    -3.47 / -1.79    +0.33 / -0.10
   local_west_in_data[62]     -2.52 / +5.52    -4.85 / +4.34    +0.08 / +5.62
   ========================== ================ ================ ================

   (setup / hold, ps.) SLVT, which the registers already have, is best at both ends, so this attempt changes nothing.
3. Each stage of the path on the size and threshold voltage with the smallest ratio of SS to FF delay. The ECO's
   window search offered the buffers and delay cells in RVT and LVT only, and left out the port buffers, which A0
   keeps from later repairs. With SLVT, BUFx5 and BUFx6f added and the port buffers included, the best single change
   and the best pair of changes gave these windows (the smaller of setup and hold slack):

   ========================== =========== ================================== ====================================================
   input                      as built    best single                        best pair
   ========================== =========== ================================== ====================================================
   local_east_in_valid        -0.48       +0.89, port buffer to BUFx4 LVT    +3.57, HB4xp67 SLVT and port buffer to BUFx5 SLVT
   local_east_out_credit      -0.10       +1.32, BUFx4f to BUFx4 SLVT        +4.10, HB4xp67 SLVT and port buffer to BUFx4 SLVT
   local_east_in_data[94]     -1.58       +1.12, BUFx4f to BUFx4 LVT         +3.53, HB2xp67 SLVT and BUFx4 SLVT
   ========================== =========== ================================== ====================================================

   The top's ECO (``eco/dodger_mtr.tcl``) now searches that set, and the top takes a third round, so that the last
   round starts from sign-off's parasitics of a layout whose windows are already near their aims.

The gap between the flow and sign-off
-------------------------------------

Run 104 took the top through three rounds with floors of 2.0 ps of setup on the flow's timing, and sign-off still
read -0.59 ps at ``local_east_in_data[144]`` and 1.0 ps over three die inputs: on the same parasitics the flow read
these inputs' setup about 1.5 ps above sign-off's. The cause is the reference register. The die inputs' delays count
from the register nearest the mean clock arrival at the top's registers. Sign-off times each corner in a session of
its own and takes the register nearest that corner's mean, a different one at SS and at FF, while the flow, with both
corners loaded, takes one register for both. On A0's top with sign-off's parasitics (run 109, repeated as run 114):

=========== ======================================== ============================ =============
corner      sign-off's reference register             the flow's                   difference
=========== ======================================== ============================ =============
SS, late    band[4].u_link.port_in_data[38], 450.04  u_cfg.cfg_wdata[91], 449.29  flow 0.75 ps early
FF, early   band[1].u_link.pin_out_data[213], 249.12 u_cfg.cfg_wdata[91], 249.49  flow 0.37 ps late
=========== ======================================== ============================ =============

(clock arrival at the register's clock pin, ps, each read in the flow's own timing.) An input delay counted from an
earlier clock leaves the flow more setup slack than sign-off, and one counted from a later clock at FF leaves it more
hold slack. Each round of the top's ECO now reads sign-off's reference register of each corner from the timing that
sign-off wrote beside the round's parasitics, measures its clock against the flow's reference in the flow's own
timing, and raises the floors and aims by the slack that the flow's reference gives away: the setup ones by the
flow's lead at SS, the hold ones by its lag at FF. With
the gap modelled, the floors are sign-off's own 1.0 ps of setup and 0.5 ps of hold, and the aims 1.5 and 1.0 ps.

Result
------

Run 119 is the top's three rounds on the partitions' B0 views of runs 117 and 118, timed by sign-off's slack and
electrical checks after each round:

======== ====================================================== ================================ =====================
round    floors on the flow's timing (setup, hold)              window repair                    sign-off after it
======== ====================================================== ================================ =====================
1        1.75 and 0.87 ps (0.75 early at SS, 0.37 late at FF)   68 inputs: 75 twins, 83 cells    setup -0.24 ps (1 end), hold +0.79 ps
2        2.51 and 0.76 ps (1.51 early at SS, 0.26 late at FF)   7 inputs: 3 twins, 14 cells      setup +0.75 ps, hold +0.79 ps
3        2.51 and 0.76 ps                                       1 input: 1 cell                  setup +1.17 ps, hold +0.79 ps
======== ====================================================== ================================ =====================

Run 115, the same rounds on the partitions' views of run 104's rules, ended its second round at -1.04 ps of setup
over 4 ends and -0.05 ps of hold at one, and was superseded when the partitions changed.

Sign-off's slack and electrical checks on the last round (run 119) read setup +1.17 ps at ``local_east_in_data[133]``
and hold +0.79 ps at ``local_east_in_data[47]``, both die inputs, with no transition fault, and the top's setup row
left the pending list. The windows are open but narrow: a change to the top's clock tree or to the partitions' views
at the local ports would need the rounds again.
