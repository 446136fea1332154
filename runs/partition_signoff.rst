Sign-off of the partitions
==========================

The first whole sign-off runs of the partitions (runs 44, 58 and 67) found faults that the layout flow's own reports
did not show. Each was traced to its cause in the flow and fixed there.

Netlist names
-------------

The SRAM clock buffers and their nets had the same names (``sram_clock_0`` and so on). The router wrote the netlist
without complaint, but sign-off's Yosys refused it, so the rtl, structure, crossings, equivalence, power and IR checks
of run 44 could not run, and the eight nets read as unannotated. The buffers are now ``sram_clock_buffer_N``.

Slew
----

Sign-off read up to 20% more slew than the flow on long nets (run 58, 132 ps against 79 ps on one crossbar net). Its
extraction gives each via layer a resistance, which the technology LEF lacks: extraction in the flow now sets the
platform's values (17.2 ohm a cut on V1 to V3 down to 6.3 on V8 and V9) before it runs. The remaining slew faults were
on scan enable pins (run 67, 210 ps at SS in both modes): the functional constraints hold scan enable at 0, and a
repair leaves the net of a port under case analysis with all its loads, so the scan flops hung on BUFx2 leaves with
25 loads each. Placement now repairs those nets too. Holding slew to 80% of its limit on the extracted wires instead
(run 59) strung buffers along critical nets and lost 260 ps, and was dropped.

Port buffers
------------

Sign-off wants a buffer or inverter at every port that switches: an input whose loads include logic (a register's
D pin counts as logic) and an output whose driver is logic. The flow now inserts these ports' buffers after the clock
tree, those into gates ahead of the timing repair so that it counts their delay, and checks them again on each round
on the extracted wires. The buffers are kept from later repairs.

Hold
----

Hold cells added on the placed tree's estimates stayed after the extracted tree turned out faster, and took setup
from the partition inputs (run 60, -16.2 ps at ``local_in_data``, with hold 35 ps over at FF). Hold is now only roughed
in after the tree and repaired last on the extracted wires. Hold buffers fell from 2.06% to 1.21% of the port's cell
area and from 2.71% to 1.09% of the crossbar's.

IR drop
-------

With 3 mW a macro, the port's innermost local SRAM bank dropped 1.34% on VDD against the 1% share of a partition
(run 67), through the two M5 straps of the core grid that cross each macro. A macro grid now puts M5 straps at four
times that density over each SRAM, joined to its M4 stripes and to the M6 grid. The drop fell to 1.14% on VDD and
1.16% on VSS (run 76), now at the SRAM clock buffers on the top edge of the SRAM block, still over the share.

Result
------

=========================== =========== =========== ==========================
figure                      run 61      run 74      sign-off on run 74
=========================== =========== =========== ==========================
mtr_port setup / hold       +6.5 / +1.8 +5.2 / +0.4 met / -0.6 ps (run 76)
mtr_crossbar setup / hold   +9.6 / +5.6 +15.4 / +4.4 met / met (run 77)
mtr_port hold buffers       1.21%       1.05%
mtr_crossbar hold buffers   1.09%       1.13%
=========================== =========== =========== ==========================

Still open after runs 76 and 77: the scan enable trees. Placement builds them by repairing the nets of ports under
case analysis, but after that the functional constraints hold scan enable at 0 and no repair sees those nets again.
Kept from later resizing, the trees' leaves were still too weak once their wires were extracted: 1,085 scan enable
pins of the port over 110 ps at SS (262 ps at worst) and 4 buffer inputs of the crossbar's tree (136 ps). The next
change is a repair of the scan nets on the extracted wires, with those nets free.
