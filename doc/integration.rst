============================
Dodger-MTR integration notes
============================

Dodger-MTR is delivered as a hard block of about 412.6 x 412.6 um in ASAP7, one
per quad. It has eight stream ports (four array links and the four local ports
of its quad), an APB3 slave, the scan ports and one supply. It runs at 1.47 GHz
(680 ps) at SS, 0.63 V, 100 C. Its ports and registers are specified in the
interface specification, and its design in the specification.

Views
=====

Both revisions are handed over, A0 and B0. B0 is built from A0 by an ECO that
keeps A0's outline, pins, macros and clock trees, so a chip floorplan made with
A0's abstract takes B0 unchanged.

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - View
     - Contents
     - In B0
   * - GDS
     - The die with the layouts of its five partition instances merged. The
       PDK has no layout of the SRAM macro, so the 32 macro outlines are empty
       in it.
     - new
   * - LEF
     - Abstract of the die. Signal pins on M4 to M7 at the die boundary,
       ``VDD`` and ``VSS`` pins on the M9 straps, and obstructions on M1 to M9
       over the whole die.
     - unchanged
   * - Liberty
     - Timing of the die at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF
       (0.77 V, 0 C), written from the functional constraints. Setup is signed
       off at SS and hold at SS and FF.
     - new
   * - Netlist
     - Verilog of the top and of ``mtr_port`` and ``mtr_crossbar``, as routed,
       with the scan chains stitched.
     - new
   * - SPEF
     - One file per level, for flat timing with the partitions' files read
       under their instance paths.
     - new
   * - SDC
     - Constraints by mode, ``func`` and ``shift``, for the top and for each
       partition.
     - hold uncertainty 10 ps, maximum transition 80 ps

A0 is constrained with 6 ps of hold uncertainty and 110 ps of maximum
transition. Setup uncertainty is 20 ps in both revisions and modes.

Outline and pins
================

The block may be flipped but not turned, because ASAP7 cells have one
direction. Edge names below refer to the unflipped block. The router routes
signals on M1 to M7 and carries its power mesh on M8 and M9 over the whole die,
so no chip signal crosses it.

Each edge carries the array link and the local port of that side. Die pins use
M5 and M7 on the north and south edges and M4 and M6 on the east and west
edges, at a pitch of 0.055 um. Each edge has 1,084 stream pins in two groups,
one within about 32 um of a die corner and one facing the port partition that
serves it.

.. list-table::
   :header-rows: 1
   :widths: 10 12 28 30 20

   * - Edge
     - Layers
     - Near a die corner
     - Facing the port partition
     - Middle
   * - north
     - M5, M7
     - ``local_north``, north-west corner
     - ``array_north``, over the inner end of ``u_port_north``
     -
   * - east
     - M4, M6
     - ``array_east``, north-east corner
     - ``local_east``, beside the lower end of ``u_port_east``
     -
   * - south
     - M5, M7
     - ``local_south``, south-east corner
     - ``array_south``, under the inner end of ``u_port_south``
     -
   * - west
     - M4, M6
     - ``array_west``, south-west corner
     - ``local_west``, beside the upper end of ``u_port_west``
     - APB port, both clocks and resets, ``scan_en``, ``scan_mode``,
       ``scan_in`` and ``scan_out``

The exact positions are those of the LEF. They follow the synthesized netlist
until RTL freeze, when the outline and pins are fixed.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Pin
     - Supply and timing
   * - ``core_clk``
     - 1.47 GHz (680 ps) in functional mode, 100 MHz in shift mode. Jitter must
       fit in the 20 ps of setup uncertainty. The Liberty view gives the
       insertion delay from the pin to the edge registers, which the chip
       balances against the neighbours' registers.
   * - ``apb_pclk``
     - 100 MHz, asynchronous to ``core_clk``. It must never be faster than
       ``core_clk``, because the APB slave relies on that after its own reset.
   * - ``core_rst_n``
     - Active low, asserted and released asynchronously. Held low for at least
       16 ``core_clk`` cycles with the clock running. The core domain is ready
       on the 3rd to 16th rising edge after the release.
   * - ``apb_presetn``
     - Active low, asserted and released asynchronously. Held low for at least
       4 ``apb_pclk`` cycles.

Either reset can be asserted alone at any time, and the other domain keeps
working. The windows at the pins are given in the interface specification,
section Resets. Both reset pins are held high in shift mode.

Port budgets
============

Every die port is registered next to its pin, and the budgets below count from
the mean arrival of the port's clock at those registers. An input delay is the
neighbour's share from that arrival to the pin, and an output delay the share
from the pin to the neighbour's capture, setup included. Skew between the
router's clock and the neighbour's comes out of the neighbour's share. Minimum
delays are 0, so the router meets hold for an input that changes at the mean
arrival, and a neighbour must meet hold for an output that changes one clock to
output after it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Left inside the router
   * - ``array_*``
     - ``core_clk``
     - 270 ps
     - 270 ps
     - 390 ps
   * - ``local_*``
     - ``core_clk``
     - 440 ps
     - 440 ps
     - 220 ps
   * - ``apb_*``
     - ``apb_pclk``
     - 5 ns
     - 5 ns
     - about 5 ns
   * - ``scan_*``
     - both, shift mode
     - 100 ps
     - 100 ps
     - 9.9 ns

The local budget fits the tile's stream engine, which launches late and uses a
credit in the cycle in which it arrives.

Power
=====

The router has one supply, ``VDD`` and ``VSS``, at 0.63 V at SS. Its pins are
the M9 straps, 1.6 um wide, one pair every 21.6 um, and the chip's bumps land
on them. Inside, the M9 and M8 mesh feeds M7 straps over the whole die and the
partitions' M6 pins. The router keeps its own static IR drop within 3% of the
supply from the bumps to the cells, 2% in the top and 1% in each partition. The
drop in the chip up to the bumps is not part of it. The IR analysis counts 3 mW
for each of the 32 SRAMs and takes cell power from the workload simulation.

Scan
====

The router has 104 scan chains, with ``scan_in[i]`` feeding chain i and
``scan_out[i]`` ending it. The chain lengths below come from the trial netlists.

.. list-table::
   :header-rows: 1

   * - Bits
     - Level
     - Chains
     - Longest chain
   * - 0 to 63
     - ``mtr_port``, 16 per edge (north 0 to 15, east 16 to 31, south 32 to 47,
       west 48 to 63)
     - 64
     - 764
   * - 64 to 95
     - ``mtr_crossbar``
     - 32
     - 634
   * - 96 to 103
     - top, one chain on ``apb_pclk``
     - 8
     - 700

Shift runs with both clocks at 100 MHz, ``scan_en`` at 1, ``scan_mode`` at 1 and
both reset pins high. ``scan_en`` holds every clock gate open, and ``scan_mode``
takes the resets straight from their pins. A load takes as many shift cycles as
the longest chain. Each port partition has one chain of falling-edge flops (the
SRAM input registers), which shifts on the falling edge of ``core_clk``. Each
flop feeds the next from its inverted output, so a chain inverts at every flop.
The 12 synchronizer flops are in no chain, and the SRAM macros have no test
logic of their own. In functional mode ``scan_en`` and ``scan_mode`` are held
at 0.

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
the router, its sign-off and every timing report use that view derated by 10%
(240 ps clock to data, 55 ps setup and hold). Every figure on a path through an
SRAM, the read data path of the port partitions and the hold at the SRAM inputs
in particular, is therefore an estimate in both revisions. The outline and pin
positions rest on trial netlists until RTL freeze, and the IR drop on 3 mW per
SRAM.
