Clock tree and routing of the top level
=======================================

The top was placed on the routed partitions' views (die 362.88 um, channels 11.94 to 11.98 um) and met setup by
44.5 ps (run 39). After its clock tree it failed hold at 2,244 die inputs by up to 85.2 ps at FF (run 40). The tree
balances the top's registers to the partitions' clock pins, so the edge registers are clocked 535 to 543 ps after the
root at SS. A port's input delay counts from the mean clock arrival, taken with the early derate, while the register's
own clock takes the late one: 46 ps of derate on a 340 ps insertion at FF, with no common path to credit. 6,841 hold
buffers beside the fixed edge registers did not close it.

Routing then overflowed the south-west corner of the edge band (146% at 5.7 um, 17 to 23 um), where the west array
link turns into ``u_port_west``, after the repair on the global routes had added buffers there for 654 setup ends and
the hold misses (run 41). The next attempt goes to detailed routing without that repair. The hold miss comes from the edge registers' long
clock latency, which the port budgets count with opposite derates; a shorter tree to the edge band, with the
edge-to-partition paths timed against it, is the change to try first. It has not been tried.

Detailed routing without that repair (run 42) left 2,325 violations, 1,616 at the south-west corner and about 700
at the north-east one, where the west and east array links turn into their partitions; 420 of them are shorts. The
route was extracted with its faults kept, giving -170.1 ps of setup (an array_east output register driving 17 fF
through the crowded corner) and -91.6 ps of hold, with hold buffers at 14.5% of the top's own cell area. The corner
turns need more room in the floorplan (die pins of the turning links spread away from the corner, or a wider band
there) before the top can route.

Not run: sign-off, flat timing, DRC and LVS of the top's GDS.
