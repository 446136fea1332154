Configuration response and CREDIT reads repaired
=================================================

Two faults of release 1.0 were mended in the RTL, and both revisions were laid out and signed off again from it.

The configuration master cleared its response (``response_error``, ``response_rdata``) whenever ``ready`` was 0, so
a core reset changed it while the APB slave could still complete on an acknowledge already inside its synchronizer
and load it. The response now changes only at the edge at which acknowledge rises for a request that has had none. A
flag that is not reset records that the request now high has had its acknowledge, and a request still high when the
core reset ends is acknowledged again, with the answer that it had or, with none, with an error.

A pick takes its branch credits one edge after its grant, and the configuration read took the counter register
alone, so a ``CREDIT`` read returned one more than the counter for a cycle when a pick and a returned credit met on
it. Each input now passes its pending picks to the configuration block, which gathers the addressed stream's bit with
the counters and takes it from each branch of the fork.

Tests
-----

A core reset swept across the slave's loading edge of a read was added at the end of ``test=core_reset``, and
``CREDIT`` reads while picks and returned credits meet at the end of ``test=stream_config``, since sign-off takes at
most twelve runs. An assertion bound into the configuration master (``make bench`` only) holds the response from its
acknowledge until the request falls. Both runs were made in the four-state simulator on the RTL of release 1.0 and on
the repaired RTL:

=================================== ============================================== ==========================
run                                 RTL of release 1.0                             repaired RTL
=================================== ============================================== ==========================
``test=core_reset``, 140 steps      26 reads fail at the pins (``apb_pslverr`` 1    BENCH PASS: 39 reads loaded
                                    and 0 for a read answered before the reset),    before the fall, 37 during
                                    73 failures of the response assertion           the reset, 42 after it with
                                                                                    the answer, 22 refused
``test=stream_config``, 260 reads   21 reads fail (2 where the counter held 0 or    BENCH PASS
                                    1 over the access)
=================================== ============================================== ==========================

The other runs of the bench all pass on the repaired RTL in the four-state simulator.

Port layouts
------------

The first form of the ``CREDIT`` repair gathered a pending flag for each branch, about 200 cells, and the port's layout
(run 135) missed setup by 457 ps. The placer had spread the array input's 128 last flags through the channels between
the SRAM banks, so that their read multiplexer spanned the block. Each extracted round's slew repair then put more
buffers on those nets, until one flag reached ``stage_last`` through 30 buffers. With the gather cut to one bit the
netlist was within one cell of release 1.0's, but the layout (run 136) missed by 84 ps on the global routes and the
router left 34 violations. Lower target densities (runs 137 and 138) made it worse. A soft placement blockage over
each channel between two banks, beyond the hold buffers' whitespace, keeps the flags beside the read stage (run 139):

====================================== =========== =========== ============ ========== ============
run                                    global      routed      hold (ps)    slew       cell area
                                       route (ps)  setup (ps)               faults     (um2)
====================================== =========== =========== ============ ========== ============
135, eight pending flags                -21.7       -457.1      +0.9         13         7,977
136, one pending bit                    -83.8       -96.2       -3.9         305        7,922
139, channel blockages                  +0.5        +5.0        +2.6         0          7,761
====================================== =========== =========== ============ ========== ============

Sign-off's slack and electrical checks passed on run 139's port with setup +16.7 ps and hold +1.7 ps.

Top shift mode
--------------

On the new top, sign-off's slack check failed in shift mode alone, at 32 of the APB slave's request address and data
registers:

::

   fail setup/shift/SS: -0.051928 ns (at least 0), apb_presetn to u_apb.request_address[5]$_DFFE_PP_/D;
        32 of 14833 endpoints miss, by 1.479 ns in all

With ``scan_mode`` high the reset pins bypass their synchronizers, and ``apb_presetn`` reaches the slave's request
enable through logic. The shift constraints had the functional mode's 680 ps bound on the reset pins, while the clocks
run at the 10 ns shift rate there. The bound is now one shift period. The flow times the functional mode only, so
the margin of this path in release 1.0 was not held by any repair.

Top clock tree for B0
---------------------

B0 freezes A0's clock trees and holds every pin to 80 ps at SS. Every round of the top's B0 ECO on run 141 failed
sign-off's electrical check on one clock pin (run 148):

::

   fail slew/func/SS: 1 pins over; worst clkbuf_7_1__f_register_clock/A 0.08369 ns (at most 0.08)

The net ``clknet_6_0_0_register_clock`` runs from a BUFx12f left of the crossbar to two tree buffers in the channels
below and above it. The router took it down the left channel, along the lower channel and up over the crossbar on M7,
193 um in all, where the tree had estimated 55 ps. On the flow's extraction the pin read 84.3 ps; a BUFx16f or BUFx24
in place of the driver gave 81.1 and 79.2 ps, since the wire, not the driver, sets the edge. The next tree buffer input of
the top read 71.3 ps. Two trees were built from run 141's placement (run 149): one with at most 60 um between
its cells, which left setup at -6.7 ps in the seventh of eight rounds and was stopped, and one aimed at 45 ps of
slew, whose 5,263 clock pins are all within 59.4 ps at SS and which sign-off's slack and electrical checks pass at
+0.7 and +3.1 ps. The top's clock tree now takes that aim (commit 62e6875), and its first B0 round passes both
checks (run 150). B0's whole run on that top (run 156) passes every check but IR drop, the tool's row as in A0: its
worst pin is ``u_port_west/local_in_data[118]`` at 75.9 ps, and its clock trees are A0's (frozen check).
