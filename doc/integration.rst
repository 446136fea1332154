============================
Dodger-MTR integration notes
============================

Dodger-MTR is delivered as a hard block of 362.880 x 362.880 um in ASAP7, one
per quad. It has eight stream ports (four array links and the four local ports
of its quad), an APB3 slave, the scan ports and one supply. It runs at 1.47 GHz
(680 ps) at SS, 0.63 V, 100 C. Its ports and registers are specified in the
interface specification, and its design in the specification.

Two revisions are handed over, built from the repaired RTL in one build folder.
A0 is the routed layout: the port of run 139, the crossbar of release 1.0,
whose RTL did not change, and the top of run 149. B0 is a hold and transition
ECO on A0's layouts (runs 148 and 150). Run 165 made every layout of both
revisions from a clean checkout and ran the whole sign-off of every level, and
its records equal the committed ones. B0 keeps A0's outline,
pins, macros and clock trees, so a chip floorplan made for A0 takes B0
unchanged.

Views
=====

``make handoff`` gathers every view of both revisions from their routed
layouts into ``build/handoff/a0/`` and ``build/handoff/b0/``, with a manifest
of each file's size and SHA-256, and fails when a view is missing, empty or
names another level.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - View
     - A0 (``make finish``)
     - B0 (``make b0``)
   * - GDS
     - The die with the layouts of its five partition instances merged. The
       PDK has no layout of the SRAM macro, so the 32 macro outlines are empty
       in it.
     - The same, from the ECO's layouts.
   * - LEF
     - The die's abstract, and those of ``mtr_port`` and ``mtr_crossbar`` on
       which the top was built.
     - The same, from the ECO's layouts.
   * - Liberty
     - The die, ``mtr_port`` and ``mtr_crossbar`` at SS (0.63 V, 100 C), TT
       (0.7 V, 25 C) and FF (0.77 V, 0 C), from the functional constraints
       without the driving cell, written one session a corner. The die's are
       written with the partitions' views of the same corner.
     - The same. The partitions' are written on sign-off's parasitics of their
       last ECO round.
   * - Netlist
     - Verilog of the top and of ``mtr_port`` and ``mtr_crossbar``, as routed,
       with the scan chains stitched.
     - The same, after the ECO.
   * - SPEF
     - One file per level from the layout flow's extraction, for flat timing
       with the partitions' files read under their instance paths.
     - The same.
   * - SDC
     - Constraints by mode, ``func`` and ``shift``, for the top and for each
       partition, in plain SDC that a timer reads alone. The timer writes
       them out after it has read the flow's constraints of the mode as
       sign-off reads them, so every value and object is written out, the
       clocks are propagated and the mode's case analysis is kept. The port
       budgets count from the clock pin of the register that sign-off takes
       as the reference at SS, named as in the hand-off netlist. Each file is
       then read alone with the hand-off's netlist, SPEF and Liberty, and
       ``make handoff`` fails on any warning or on a reference pin that is
       not a register's clock pin.
     - The same, written after ``constraints/b0.sdc``, so they hold B0's
       hold uncertainty and transition limit, and B0's reference registers
       from its own layouts.

The pin positions below are those of the routed DEF, and the die's clock
arrival and port budgets are given in this document. The die's Liberty counts
paths through the partitions from their own views, so its arcs are as good as
those views; sign-off times the top the same way.

Outline
=======

The partitions are placed as below, with their lower left and upper right
corners in um from the die's lower left corner. The die's rows stand 0.54 um
inside its edge.

.. list-table::
   :header-rows: 1
   :widths: 22 14 22 42

   * - Outline
     - Orientation
     - Size (um)
     - Place on the die (um)
   * - die
     -
     - 362.880 x 362.880
     - core 0.54 inside the die edge, 361.80 x 361.80
   * - ``u_port_north``
     - R0
     - 150.066 x 96.930
     - 25.344, 240.624 to 175.410, 337.554
   * - ``u_port_east``
     - MY
     - 150.066 x 96.930
     - 187.350, 240.624 to 337.416, 337.554
   * - ``u_port_west``
     - MX
     - 150.066 x 96.930
     - 25.344, 25.254 to 175.410, 122.184
   * - ``u_port_south``
     - R180
     - 150.066 x 96.930
     - 187.350, 25.254 to 337.416, 122.184
   * - ``u_crossbar``
     - R0
     - 224.856 x 94.500
     - 68.976, 134.160 to 293.832, 228.660

The channels between partitions are 11.940 um between the port columns and
11.964 um and 11.976 um above and below the crossbar. The edge band between the
partitions and the die edge is 25.25 to 25.46 um wide.

The block may be flipped but not turned, because ASAP7 cells have one
direction. Edge names below refer to the unflipped block. The router routes
signals on M1 to M7 and carries its power mesh on M8 and M9 over the whole die,
so no chip signal crosses it.

Pins
====

Each edge carries the array link and the local port of that side, 1,084 stream
pins in two groups. One group faces the port partition that serves it, each pin
facing its partner pin on the partition. The other turns a corner of the edge
band and lies within 37 um of a die corner. The APB port, both clocks and resets
and the scan pins stand at the middle of the west edge. Positions along the
north and south edges are measured from the west edge, and along the east and
west edges from the south edge. The table is read from the routed DEF of run 111,
whose pins the top of run 149 repeats. B0's pins are A0's, which sign-off's
frozen check confirms at every level (run 165).

.. list-table::
   :header-rows: 1
   :widths: 8 26 18 20 28

   * - Edge
     - Pins
     - Along the edge (um)
     - Layers
     - Pitch on one layer (um)
   * - north
     - ``local_north`` data, 512
     - 1.980 to 34.704
     - ``in_*`` M7, ``out_*`` M5
     - M7 0.128, M5 0.096 to 0.144
   * - north
     - ``local_north`` valid, last, stream, credit, 30
     - 30.108 to 36.624
     - ``in_*`` M7, ``out_*`` M5
     - M7 0.128, M5 0.096 to 0.144
   * - north
     - ``array_north`` data, 512
     - 114.768 to 167.244
     - ``in_*`` M5, ``out_*`` M7
     - M5 0.096 to 0.240, M7 0.128 to 0.256
   * - north
     - ``array_north`` valid, last, stream, credit, 30
     - 170.412 to 173.392
     - M5 21, M7 9
     - as the data
   * - east
     - ``local_east`` data, 512
     - 242.700 to 291.756
     - M4
     - 0.096
   * - east
     - ``local_east`` valid, last, stream, credit, 30
     - 291.852 to 294.636
     - M4
     - 0.096
   * - east
     - ``array_east`` data, 512
     - 331.216 to 362.832
     - ``in_*`` M4, ``out_*`` M6
     - M4 0.096 to 0.144, M6 0.064 to 0.128
   * - east
     - ``array_east`` valid, last, stream, credit, 30
     - 359.340 to 361.744
     - M4 15, M6 15
     - as the data
   * - south
     - ``array_south`` valid, last, stream, credit, 30
     - 189.372 to 192.348
     - M5 21, M7 9
     - as the data
   * - south
     - ``array_south`` data, 512
     - 195.516 to 248.016
     - ``in_*`` M5, ``out_*`` M7
     - M5 0.096 to 0.240, M7 0.128 to 0.256
   * - south
     - ``local_south`` valid, last, stream, credit, 30
     - 331.216 to 333.008
     - ``in_*`` M7, ``out_*`` M5
     - as the data
   * - south
     - ``local_south`` data, 512
     - 332.892 to 362.832
     - ``in_*`` M7, ``out_*`` M5
     - M7 0.064 to 0.128, M5 0.096 to 0.144
   * - west
     - ``array_west`` valid, last, stream, credit, 30
     - 1.980 to 3.856
     - M4 15, M6 15
     - as the data
   * - west
     - ``array_west`` data, 512
     - 3.660 to 36.624
     - ``in_*`` M4, ``out_*`` M6
     - M4 0.096 to 0.144, M6 0.128
   * - west
     - ``local_west`` valid, last, stream, credit, 30
     - 68.172 to 70.956
     - M4
     - 0.096
   * - west
     - ``local_west`` data, 512
     - 71.052 to 120.108
     - M4
     - 0.096
   * - west
     - ``scan_in``, 104, and ``scan_out``, 104
     - 173.292 to 186.512
     - ``scan_in`` M6, ``scan_out`` M4
     - M6 0.128, M4 0.096 to 0.144
   * - west
     - APB port, 85
     - 185.052 to 192.272
     - M4 43, M6 42
     - M6 0.128, M4 0.096 to 0.144

The corner groups of the north-east and south-east corners run to 0.048 um from
the die corner, where their M6 and M7 pins close up to one track (0.064 um).
The clock, reset and test pins stand singly among the scan and APB pins.

.. list-table::
   :header-rows: 1

   * - Pin
     - West edge (um)
     - Layer
   * - ``scan_mode``
     - 184.716
     - M4
   * - ``core_rst_n``
     - 184.812
     - M4
   * - ``apb_pclk``
     - 184.908
     - M4
   * - ``scan_en``
     - 186.640
     - M6
   * - ``core_clk``
     - 186.768
     - M6
   * - ``apb_presetn``
     - 186.896
     - M6

Pin shapes are 0.084 x 0.024 um on M4, 0.024 x 0.084 um on M5, 0.070 x 0.032
um on M6 and 0.032 x 0.070 um on M7, at the die edge.

Power
=====

The router has one supply, ``VDD`` and ``VSS``, at 0.7 V nominal. Its grid
ends in an M8 and M9 mesh over the whole die, with straps 1.6 um wide and one
pair every 10.8 um. The M9 straps run north to south, ``VSS`` centred at 5.94 +
10.8k um and ``VDD`` 3.6 um to its east, 33 straps of each. Inside, the mesh
feeds M7 straps over the whole die and the partitions' M6 supply pins. The
chip's bumps land on the M9 straps, every third strap of a rail, at a pitch of
32.4 um in both directions. Sign-off takes these bumps as the power sources,
each fed at three points 6 um apart along its strap under a 12 um pad.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump columns, x (um)
     - Bump rows, y (um)
     - Bumps
     - Points at sign-off
   * - ``VDD``
     - 9.54 to 333.54, 11 columns
     - 16.2 to 340.2, 11 rows
     - 121
     - 363
   * - ``VSS``
     - 27.54 to 351.54, 11 columns
     - 32.4 to 356.4, 11 rows
     - 121
     - 363

The router keeps its own static IR drop within 3% of the supply from the bumps
to the cells, 2% in the top and 1% in each partition. The drop in the chip up to
the bumps is not part of it. Power is sign-off's, with the workload simulation's
activity.

.. list-table::
   :header-rows: 1

   * - Level
     - Power
     - IR drop, ``VDD``
     - IR drop, ``VSS``
     - Share
     - Source
   * - ``mtr_port``, each copy
     - 113.0 mW
     - 0.59%
     - 0.54%
     - 1%
     - run 165
   * - ``mtr_crossbar``
     - 34.7 mW
     - 0.39%
     - 0.38%
     - 1%
     - run 165
   * - top, at sign-off
     - 518.5 mW for the die
     - 5.49% (open, the tool's row)
     - 4.84%
     - 2%
     - run 165
   * - top, partitions spread over their pins
     -
     - 1.65%
     - 1.40%
     - 2%
     - ``make top-ir`` in run 165

Clocks
======

Both clocks enter at the middle of the west edge. The top splits ``core_clk``
at its pin into two trees, one to the five partition clock pins near the die
centre and one to the top's own registers, which is delayed at its root to
match the partitions' register latency. ``apb_pclk`` has a small tree in the
west region. Shift mode uses the same pins and trees. B0 keeps A0's trees.

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Arrival at SS
     - At TT
     - At FF
   * - ``core_clk``
     - 680 ps
     - 10 ns
     - 416.4 ps
     - 318.9 ps
     - 263.8 ps
   * - ``apb_pclk``
     - 10 ns, asynchronous
     - 10 ns
     - 77.0 ps
     - 57.2 ps
     - 46.4 ps

The arrivals are sign-off's, midway between early and late, at the register that
it takes as the reference of each corner, the one nearest the mean arrival at
the top's registers (run 151, A0). The port budgets count from that register's
clock. B0's reference registers are others, with arrivals within 0.03 ps of
A0's (sign-off's timing checks on the last round of run 150). The layout flow's
figures for ``core_clk`` on its own extraction, without derates, are below
(``make targets`` in run 165).

.. list-table::
   :header-rows: 1

   * - Registers
     - SS
     - FF
   * - The top's own, 4,944
     - 416.2 to 431.0 ps, mean 424.9 ps
     - 257.1 to 272.8 ps, mean 267.2 ps
   * - ``mtr_port`` copies, at the clock pin
     - 206.0 to 207.3 ps
     - 132.8 to 137.1 ps
   * - ``mtr_port``, mean from the clock pin
     - 231.3 ps
     - 136.0 ps
   * - ``mtr_crossbar``, at the clock pin
     - 169.2 ps
     - 112.3 ps
   * - ``mtr_crossbar``, mean from the clock pin
     - 278.1 ps
     - 165.6 ps

Each partition's registers lie within 22.3 ps of the top's mean at SS and 10.7
ps at FF. ``apb_pclk`` must never be faster than ``core_clk``, because the APB
slave relies on that after its own reset. Jitter of ``core_clk`` must fit in
the 20 ps of setup uncertainty.

Resets
======

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain. The release is timed to one core
period (680 ps) from the pin to the synchronizer. Either reset can be asserted
alone at any time, and the other domain keeps working. The windows at the pins
are given in the interface specification, section Resets. A power-up runs as
below.

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - Step
     - Action
   * - 1
     - Start ``core_clk`` and ``apb_pclk`` with ``core_rst_n`` and
       ``apb_presetn`` low, and ``scan_en`` and ``scan_mode`` at 0.
   * - 2
     - Hold ``core_rst_n`` low for at least 16 ``core_clk`` cycles and
       ``apb_presetn`` for at least 4 ``apb_pclk`` cycles.
   * - 3
     - Release both, in either order.
   * - 4
     - The APB slave leaves reset on the second or third rising edge of
       ``apb_pclk`` after ``apb_presetn`` rises. The core domain is ready on the
       3rd to 16th rising edge of ``core_clk`` after ``core_rst_n`` rises.
   * - 5
     - Software waits until an APB access succeeds. The interface
       specification, section Resets, gives the time after the rise of
       ``core_rst_n`` from which an access is served.

The testbench releases ``apb_presetn`` first, and the four-state reset
simulation of the top (``make reset-sim``) releases ``core_rst_n`` first, after
32 core and 8 APB cycles. In that simulation all 130 valid, last and credit
outputs, ``apb_pready``, ``apb_pslverr`` and ``scan_out`` bits are known from
the first cycle after each release. Both reset pins are held high in shift mode,
where ``scan_mode`` takes the resets straight from the pins.

Port budgets
============

Every die port is registered next to its pin, and the budgets below count from
the mean arrival of the port's clock at the top's registers (above). An input
delay is the neighbour's share from that arrival to the pin, and an output delay
the share from the pin to the neighbour's capture, setup included. Skew between
the router's clock and the neighbour's comes out of the neighbour's share.
Minimum delays are 0, so the router meets hold for an input that changes at the
mean arrival, and a neighbour must meet hold for an output that changes one
clock to output after it. The last column is what remains inside the router
after the 20 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Mode
     - Input delay
     - Output delay
     - Left inside the router
   * - ``array_*``
     - ``core_clk``
     - both
     - 270 ps
     - 270 ps
     - 390 ps
   * - ``local_*``
     - ``core_clk``
     - both
     - 440 ps
     - 440 ps
     - 220 ps
   * - ``apb_*``
     - ``apb_pclk``
     - both
     - 5 ns
     - 5 ns
     - about 5 ns
   * - ``scan_in[102:0]``, ``scan_out[102:0]``, ``scan_en``, ``scan_mode``
     - ``core_clk``
     - shift
     - 100 ps
     - 100 ps
     - 9.88 ns
   * - ``scan_in[103]``, ``scan_out[103]``
     - ``apb_pclk``
     - shift
     - 100 ps
     - 100 ps
     - 9.88 ns
   * - ``scan_*``
     - as in shift
     - func
     - 20 ps
     - 20 ps
     - hold only
   * - ``core_rst_n``, ``apb_presetn``
     - none
     - both
     - 680 ps to the synchronizer
     -
     - no hold check

In functional mode ``scan_en`` and ``scan_mode`` are held at 0 and only the hold
of the scan ports is checked. Every input is driven by a ``BUFx4_ASAP7_75t_R``
and every output drives 10 fF. The constraints derate cell and net delays by 5%
early and late. The local budget fits the tile's stream engine, which launches
late and uses a credit in the cycle in which it arrives.

Scan
====

The router has 104 scan chains and 56,716 scan flops, with ``scan_in[i]``
feeding chain i and ``scan_out[i]`` ending it. Chains stay within one level,
one clock and one edge of the clock. Each flop feeds the next from its inverted
output, so a chain with an odd number of flops delivers its input inverted. The
12 synchronizer flops of the top are in no chain, and the SRAM macros have no
test logic of their own. The table gives the chains of the routed netlists of
the repaired design (the port of run 139, the crossbar of run 111 and the top of
run 149), as ``make scan-sim`` traced and shifted them in run 165.

.. list-table::
   :header-rows: 1

   * - Bits
     - Level
     - Clock
     - Chains
     - Flops per chain
     - Inverted
   * - 16e to 16e+12 (north e = 0, east 1, south 2, west 3)
     - ``mtr_port``
     - ``core_clk`` rising
     - 13 per copy
     - 511
     - yes
   * - 16e+13
     - ``mtr_port``
     - ``core_clk`` rising
     - 1 per copy
     - 509
     - yes
   * - 16e+14, 16e+15
     - ``mtr_port`` (SRAM input registers)
     - ``core_clk`` falling
     - 2 per copy
     - 320
     - no
   * - 64 to 94
     - ``mtr_crossbar``
     - ``core_clk`` rising
     - 31
     - 642
     - no
   * - 95
     - ``mtr_crossbar``
     - ``core_clk`` rising
     - 1
     - 619
     - yes
   * - 96 to 101
     - top
     - ``core_clk`` rising
     - 6
     - 706
     - no
   * - 102
     - top
     - ``core_clk`` rising
     - 1
     - 704
     - no
   * - 103
     - top
     - ``apb_pclk`` rising
     - 1
     - 87
     - yes

Shift runs with both clocks at 100 MHz, ``scan_en`` at 1, ``scan_mode`` at 1 and
both reset pins high. ``scan_en`` holds every clock gate open, and
``scan_mode`` takes the resets straight from their pins. The longest chain has
706 flops, so a load takes 706 shift cycles, 7.06 us at 100 MHz. The
falling-edge chains of the port partitions shift on the falling edge of
``core_clk``. In
``make scan-sim`` every chain shifted 962 cycles with its traced and simulated
lengths equal to the stitched ones. In functional mode ``scan_en`` and
``scan_mode`` are held at 0. The ECO does not stitch the chains again, and
B0's netlists have not been shifted in simulation.

Revisions
=========

B0 is built by ``make b0`` from A0's routed layouts in three rounds a level,
each on the parasitics that sign-off extracted from the layout it starts from.
It changes cells only, within the budget of the specification, section ECO
plan. The figures are sign-off's, from the runs named.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - A0
     - B0
   * - Hold uncertainty at SS and FF
     - 6 ps
     - 10 ps
   * - Maximum transition
     - 110 ps
     - 80 ps
   * - Setup uncertainty
     - 20 ps
     - 20 ps
   * - Outline, pins, macros, clock trees
     - runs 139, 148 (crossbar, as release 1.0) and 149
     - A0's, unchanged at every level (frozen check, run 165)
   * - Logic
     - equivalent to the RTL
     - equivalent to the RTL at every level (equiv check, run 165)
   * - Cells added and resized, share of the level's instances
     -
     - port 63 and 270 (0.54%), crossbar 108 and 830 (1.08%), top 2 and 75
       (0.26%), against a limit of 4%
   * - Existing cells moved
     -
     - port 212 (0.35%), crossbar 387 (0.44%), top 105 (0.35%), against a
       limit of 2%
   * - Placed cells
     - port 61,226, crossbar 87,076, top 29,960
     - port 61,289, crossbar 87,184, top 29,962
   * - Worst setup at SS
     - port +16.7 ps, crossbar +20.1 ps, top +0.7 ps
     - port +16.2 ps, crossbar +21.0 ps, top +1.5 ps
   * - Worst hold at FF
     - port +1.7 ps, crossbar +2.3 ps, top +3.1 ps
     - port +1.3 ps, crossbar +3.0 ps, top +0.6 ps
   * - Worst transition
     - port 95.0 ps, crossbar 96.9 ps, top 94.5 ps
     - port 76.1 ps, crossbar 76.1 ps, top 75.9 ps
   * - Sign-off verdict
     - port PASS, crossbar PASS, top OPEN on IR drop alone, the tool's row,
       so the top is not signed off (run 165)
     - port PASS and crossbar PASS (run 165), top OPEN on IR drop alone, the
       tool's row, so the top is not signed off (run 165)

The figures are from those runs. Hold uncertainty and transition are the only
constraint changes, and both come from ``constraints/b0.sdc``, read after each
mode's own constraints. B0 keeps A0's clock trees, so the top's tree is built
for B0's 80 ps: its worst clock pin is 59.4 ps at SS on the flow's extraction
(run 149).

Open items
==========

The pending list of sign-off holds three rows, all on the top's static IR
drop. Both partitions of both revisions are SIGNOFF PASS. Each revision's top
is SIGNOFF OPEN on its IR drop alone (run 165), so neither top is
signed off. Pin names are the die's.

.. list-table::
   :header-rows: 1
   :widths: 22 8 36 22 12

   * - Item
     - Rev.
     - Figure
     - Cause
     - Source
   * - Top IR drop at sign-off
     - both
     - 5.49% on ``VDD`` and 4.84% on ``VSS`` at ``u_port_west`` (A0;
       B0 5.49% and 4.85% at the same nodes), against the top's 2%; 6.08%
       with the port's 0.59%, against 3%
     - The analysis draws each port's 113.0 mW at the middle of each of its
       18 M6 supply straps, one column across the port: 4.08 of the 5.48
       points that the path split counts lie in the port's own M6 pin. The
       project's check with the current drawn along the pins reads 1.65% and
       1.40%, and 2.24% and 1.94% with the port.
     - run 165; ``make top-ir`` and ``make ir-path`` in run 165
   * - Hold buffers of the top's own cells
     - A0
     - 11.56% of the top's own cell area; 2.06% over the chip, against
       under 7%
     - Each die input needs about 40 ps of hold delay at FF against the
       derated insertion delay, and the top's own cells are mostly edge
       registers. The requirement counts the design's cell area, all
       levels together.
     - ``make targets`` in run 165
   * - Hold buffers of the top's own cells
     - B0
     - 11.57% of the top's own cell area; 2.11% over the chip
     - As in A0.
     - ``make targets-b0`` in run 165
   * - Narrowest die-input windows
     - both
     - A0 setup +0.7 ps at ``local_south_in_data[210]``; B0 setup +1.5 ps
       and hold +0.6 ps, the top's worst ends
     - B0's 4 ps of extra hold uncertainty narrows the window between the
       input delay at SS and hold at FF, and the capture registers' clocks
       are frozen.
     - run 165
   * - SRAM timing
     - both
     - every path through an SRAM
     - The PDK gives the macro a typical view only, derated by 10% for SS
       and FF (section Estimates).
     - specification

Software
========

After both resets, software waits until an APB access succeeds. It then writes,
for each stream, the ``TABLE`` word and the ``CREDIT`` words of its branches,
and sets ``CONTROL.enable``, working from the receivers towards the senders. It
sets ``PORT_CONTROL.enable`` of each input in use, and loads each sender's
counter with the stream's region size at the receiving input. A stream runs at
one flit per cycle when its region holds at least 23 + 2L flits, where L is the
number of buffer stages in each direction of the link.

After a core reset of one router, software stops and flushes every stream that
feeds it, from the tile that sends the stream, and disables the streams that it
fed. It waits until they are empty and the links are quiet, rewrites the reset
router's tables and counters and, at each neighbour, only the counters of the
branches towards it. It then enables again from downstream to upstream. The
registers and the rules that these sequences keep are given in the interface
specification, sections Register map and Configuration rules.

Estimates
=========

The PDK gives the SRAM macro a typical timing view only. The SS and FF views of
the partitions, their sign-off and every timing report use that view derated by
10% (240 ps clock to data, 55 ps setup and hold). Every figure on a path through
an SRAM, the read data path of the port partitions and the hold at the SRAM
inputs in particular, is therefore an estimate in both revisions.
