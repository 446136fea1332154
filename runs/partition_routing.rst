Clock trees and routing of the partitions
=========================================

Both partitions were taken through clock tree, routing and finishing (``make build/<level>/final.gds``, 4 threads),
with the SS and FF corners loaded in every stage, hold uncertainty 6 ps plus 5 ps of margin, and the functional
constraints read again after the tree so that port budgets count from the registers' mean arrival. Figures are the
layout flow's own (runs 20 to 38 of the runs table).

Crossbar
--------

The tree builder first chose RVT buffers: 351 to 362 ps of insertion, and the per-input clock gate sat 266 ps up the
tree, so ``in_valid`` missed the gate's enable check by 14.5 ps (run 20). Tree buffers are now LVT only: 297 to 307 ps
of insertion, 9.6 ps of skew, and setup met (run 21). Detailed routing took 57 s with no violation (run 22). Hold
repair on the extracted wires added 1,157 buffers that broke setup and slew (run 35), so hold keeps the margin given on
the global routes and the last repair on the extracted wires is setup and slew only (run 36).

Port partition
--------------

At 32 streams the read data registers sat beside the SRAM block, 50 to 110 um from their pins, and 115 crossbar
outputs missed (run 27). Moving them to their pins with their hold multiplexers overflowed the global route, because
2,491 nets had to leave the SRAM block across 1,944 tracks (run 28). Detailed routing then stopped with 979 violations,
all at the M4 pin edge of one SRAM bank, whose origin was an even number of sites, half an M3 track off its pins (run
30). Every bank now stands at an odd count of sites, and the port routed clean (run 31). At 16 streams the partition
is 150.1 x 96.9 um and routes with no violation in 14 passes (run 33).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Router violations
     - Cells
     - Hold buffers (share of cell area)
     - SLVT
   * - 36
     - ``mtr_crossbar``
     - +4.4
     - +7.6
     - 0
     - 90,378
     - 5,756 (2.84%)
     - 0.01%
   * - 38
     - ``mtr_port``
     - -0.3 (``xbar_local_mask[0]``)
     - +4.6
     - 0
     - 62,455
     - 2,012 (2.13%)
     - 0.09%

The port partition keeps a 0.3 ps setup miss on one crossbar output and one slew of 113 ps on a repair buffer's input,
both listed as open. Not run: sign-off, flat timing, DRC and LVS of the GDS, IR drop.
