Runs
====

Each layout run that decided something, with the figures of its last stage. Timing is the layout flow's own (setup at
SS, hold at FF, 5% derates, placement or extracted parasitics as the stage gives them, 680 ps), except in the rows of
sign-off runs, whole or in part, which give sign-off's figures. Runs 1 to 19 used the
trial netlists at ``STREAMS`` = 32 (runs 1 to 13 with stand-ins for the allocator, scheduler and branch credits), runs
20 to 31 the whole RTL at 32, and runs 32 and later the RTL at 16. From run 60 on, extraction takes the platform's via resistance. Overflow is the global router's, against the capacity left
by its 0.25 layer adjustment; DRC is the detailed router's count. Area is standard cells without fill and taps.
Records of the runs that decided the floorplan and flow are beside this file. ``signoff.csv`` holds the main figures of
the last whole sign-off run of each level, written by the sign-off command's record option, which its record check
compares with later runs.

.. csv-table::
   :header: "Run", "Level", "Stage reached", "WNS (ps)", "TNS (ps)", "Hold WNS (ps)", "Overflow", "DRC", "Area (um2)", "Utilization", "Decided"
   :widths: 4, 8, 12, 8, 7, 6, 10, 5, 6, 5, 29

   "1","mtr_port","place","failed","","","","","","","check_placement: row end caps lay under the 50% whitespace blockages beside the SRAM pins; the blockage now starts past the end cap"
   "2","mtr_crossbar","place","-236.5","-584,350","","","","16,167","76%","out_data registers sit mid-slice, far from their pins, against a 150 ps output budget; stand-in allocator is combinational from its inputs"
   "3","mtr_port","place","-321.3","-1,445,899","","","","15,526","75%","worst paths are RTL depth: cfg write data into the region pointers (24 levels); placement alone does not reach the target, so repair_timing joins the placement stage"
   "4","dodger_mtr","place","failed","","","","","","","check_placement: taps under the 30% channel blockages; tried soft blockages"
   "5","dodger_mtr","place","-985.8","-192,594","","","","111,396","66%","soft channel blockages pushed the crossing nets' buffers round the partitions (10 buffers on a 12 um net, 31,606 buffers in all); channels left open"
   "6","dodger_mtr","place","-649.9","-51,618","","","","110,836","65%","2,373 die pins lost their edge register behind timing-driven buffers; edge registers are now fixed at their pins before the timing-driven placement"
   "7","dodger_mtr","place","-676.0","-37,736","","","","110,174","65%","all 4,336 registers at their pins, but their Q inverters stayed behind, and the snake scan order hopped across the die; the gates between pin and register move with it, and chains follow a Hilbert curve"
   "8","dodger_mtr","place","-743.1","-34,626","","","","109,825","65%","buffers down from 31,606 to 1,934; remaining misses are scan ports timed in func mode, the feedthrough (crossbar out + port local feedthrough), cfg bus and reset fan-out (RTL)"
   "9","mtr_port","place + repair_timing","-161.8","-1,063,821","","","","14,801","71%","repair_timing halves the miss; left are stand-in branch credit counters and RTL paths into region pointers and tables"
   "10","mtr_crossbar","place + repair_timing","-52.7","-32,645","","","","14,981","70%","left: out_data to its pin (150 ps budget) and queue write pointers"
   "11","mtr_port","global route after place","","","","","","","","overflow 22,436 (tightest 179% at the left edge of the SRAM block; cfg and scan pins routed under the block, dead-end strip beside it); the SRAM block moves to the outer top corner, local pins below it"
   "12","mtr_port","place + repair_timing, block in the corner","-153.3","-953,197","","","","14,740","71%","global route overflow 1,344 (tightest 113%), wire 854,902 um; kept"
   "13","dodger_mtr","place + repair_timing, on the views of runs 10 and 12","-229.0","-1,613","","","","110,218","65%","functional worst -46.7 ps (outbound feedthrough, crossbar register to edge register); the rest are scan ports timed in func mode (SDC)"
   "14","mtr_port","place","-179.6 (scan_out[15]); functional -152.4","-676,103","","1,174, tightest 111%, 972,376 um","","16,133","70%","outline 181.386 x 128.25 um; misses are RTL: returned credit stream into the scheduler's ready flags (22 levels), core_rst_n (input delay 400) fanning out to 4,000 counters, 32-bit drop counter (13 levels); scan_out[15] launches from the falling-edge chain against a 300 ps output delay in func mode (SDC)"
   "15","mtr_crossbar","place","+36.3","0","","2,621, tightest 107%, 986,052 um","","14,925","71%","meets; M4 at 65% as planned for the centre line"
   "16","dodger_mtr","place","-291.5 (scan ports); functional -17.2","-1,326","","390, tightest 104%, 713,125 um","","118,276","66%","die 425.52 um; functional misses are array_in_valid of the west and east copies (edge register round the corner to the partition, against a 400 ps input budget); scan ports in func mode need an SDC exception"
   "17","mtr_port","place, RTL of 06:27","-143.4 (scan_out[15]); functional -2.5","-159","","1,559, tightest 111%, 943,714 um","","15,572","71%","outline 178.416 x 125.28 um; the RTL changes took the functional misses to xbar_*_data outputs (-2.5 ps); left: scan_out[15] and one SI pin of the falling-edge chain (-11 ps), both timed in func mode only"
   "18","mtr_crossbar","place","+16.5","0","","2,324, tightest 109%, 986,918 um","","14,909","71%","meets"
   "19","dodger_mtr","place","-251.3 (scan ports); functional met","-779","","300, tightest 105%, 707,571 um","","114,621","65%","die 421.2 um; every miss is a scan port in func mode (scan_out of the ports' falling-edge chains routed to the west edge, scan_in into them)"
   "20","mtr_crossbar","cts, tree buffers left to the builder","-14.5","-36.6","+5.4","","","15,302","74%","the builder took RVT buffers: insertion 351 to 362 ps, and the per-input clock gate sits 266 ps up the tree, so in_valid into its enable misses (-14.5 ps); the 5% derates on 350 ps also cost the out_data ports; tree buffers limited to LVT"
   "21","mtr_crossbar","cts, LVT tree","+7.6","0","+6.7","","","15,415","74%","insertion 297 to 307 ps, tree skew 9.6 ps, the gate 212 ps up the tree; 4,044 hold buffers, nearly all on scan SI pins; kept"
   "22","mtr_crossbar","route","+0.7 (global routes)","0","+6.9","2,412 edges over by 2,484 tracks, 1,109 after repair","0","15,517","74.5%","detailed route 57 s, no violation; filler placement stopped on DPL-0050 (no LVT filler): fillers of every threshold voltage"
   "23","mtr_crossbar","final","+4.3","0","+4.3","","0","15,517","74.5%","one slew violation (110.09 ps) on an extracted net; slew and setup are now repaired once more on the extracted wires and the changed nets routed again"
   "24","mtr_crossbar","final, port outline of 07:19 (pins moved with it)","+6.0","0","+6.8","3,199 edges over by 3,257 tracks, 1,186 after repair","0","15,575","74.8%","48 buffers and 41 resizes after detailed routing took three nets of 113 to 121 ps (80 um wires from BUFx4f and INVx6) under the limit; slew, capacitance and fanout clean; kept"
   "25","mtr_port","cts (06:52 netlist)","-227.6 (scan_out[15]); functional -11.9","-773","+1.2","","","15,694","72%","the repair works on the worst end, a scan port timed on a half cycle in func mode, and leaves 130 ends; the layout stages now close every end within reach (set_opt_config -close_reachable in the router's stage settings)"
   "26","mtr_port","cts, ends within reach","-222.1 (scan_out[15]); functional -9.2 (xbar_local_last)","-271","+5.7","","","15,675","72%","3 ends left; insertion 258 to 281 ps"
   "27","mtr_port","cts, route (07:14 netlist)","-199.6 (scan_out); functional -16.5","-890","+5.7","","905 after 5 passes, stopped","","72%","115 crossbar outputs miss: the read data registers sit at x = 67 um beside the SRAM block, their pins at 120 to 178 um, and the registers clock 20 ps after the mean with 5% derates on 260 ps; on the global routes TNS -12,007 after repair"
   "28","mtr_port","cts, registered outputs moved to their pins","-111 (scan_out); functional +1.9","-150","+6.6","8,737 edges over by 11,085 tracks","","","72%","global route failed after its repair (GRT-0232: 2,491 nets must leave the SRAM block across 1,944 tracks): the move left each register's hold multiplexer at the SRAM (two long nets a bit), and 4,254 slew buffers at a 20% margin went into the SRAM channels"
   "29","mtr_port","cts and route, registers moved halfway with their hold multiplexer","+1.1","0","+5.4","1,345 edges over by 1,358","2,379 after 6 passes, stopped","","72%","the repair on the global routes took WNS from -49 to -478 and hold to -98 (the incremental route was re-run in full and the clock nets lost their rule); repair_timing alone on the global routes gave -265 (cells put in the SRAM channels, nets across a macro with 660 ps slew)"
   "30","mtr_port","route without repair on the global routes (scratch)","","","","","979 after 4 rounds","","","all at the M4 pin edge of SRAM bank 1 (x = 25.27 um, 900 spacing and end-of-line faults); 906 with wires off the tracks; bank 1 stood at an even count of sites (16.956 um), which leaves its pins half an M3 track off"
   "31","mtr_port","route, banks at odd site counts (scratch)","-78.9 (extracted)","-9,870","+1.7","2,007 edges over by 2,117","0","","","routes clean; the local_out feedthrough misses by 79 ps, 39 ps of it the partition's own clock derates (input delay from the late, output delay from the early mean arrival), and 455 crossbar outputs by up to 55 ps"
   "32","mtr_port","cts","+13.5","0","+5.1","","","10,212","72%","insertion 235 to 256 ps, tree skew 21 ps; 1,522 hold buffers"
   "33","mtr_port","route, timing repair on the global routes, slew, setup and hold on the extracted wires","-3.5 (global routes)","-6.1","+5.2","3,745 edges over by 5,078, 5,159 after repair","0","","","first detailed route clean after 14 passes; the second (86 hold buffers, 4 slew buffers) clean"
   "34","mtr_port","final","-0.3 (xbar_local_mask[0])","-0.3","+7.7","","0","8,054","72.7%","62,541 cells (7,791 registers, 242 clock, 2,098 hold), hold buffers 2.21%, SLVT 0.09%, slew and load clean; 509,874 um of wire"
   "35","mtr_crossbar","final, same flow","-3.0","-8.6","+8.6","","0","15,646","75.1%","1,157 hold buffers on the extracted wires broke setup and left 5 slew faults (140 ps); hold keeps the margin given on the global routes (run 24 met without them), so the last repair is setup only"
   "36","mtr_crossbar","final, slew repaired on the global routes without margin, setup only on the extracted wires","+4.4","0","+7.6","2,883 edges over by 3,196, 2,843 after repair","0","15,570","74.8%","on the global routes -15.7 before and -67.5 (TNS -1,636) after the repair, yet +4.4 once routed and repaired on the extracted wires; 90,378 cells, 5,756 hold buffers (2.84%), SLVT 0.01%, slew and load clean; kept"
   "37","mtr_port","route with the crossbar's flow","","","","","stopped","","","the first detailed route left shorts and extraction refused the layout (RCX-0577, 150 faults); the only change from run 33 is the slew repair on the global routes, so the port now repairs slew on the extracted wires only (flow/mtr_port/route.tcl)"
   "38","mtr_port","final, slew on the extracted wires only, setup only there","-0.3 (xbar_local_mask[0])","-0.3","+4.6","3,745 edges over by 5,078, 5,159 after repair","0","8,047","72.7%","62,455 cells (7,791 registers, 242 clock, 2,012 hold), hold buffers 2.13%, SLVT 0.09%, one slew fault (113 ps at rebuffer6217/A); kept, with the two misses listed"
   "39","dodger_mtr","place","+44.5","0","","","","83,186","64%",""
   "40","dodger_mtr","cts","-16.0","-807","-85.2","","","83,812","64%","the tree balances to the views: partition clock pins at about 255 ps, the top's registers at 535 to 543 ps (SS), apb_pclk 83 to 85 ps; hold fails at 2,244 die inputs: the input delay counts from the mean arrival with the early derate (318 ps at FF) against the register's late one (364 ps), 46 ps of derate on a 340 ps insertion with no common-path credit; 6,841 hold buffers beside the fixed edge registers did not close it"
   "41","dodger_mtr","route","-216.5 (global routes)","","-96.7","4,350 edges over by 6,566, none over the real capacity","stopped","","","the repair on the global routes (654 setup ends, hold) overflowed the south-west corner of the edge band (GRT-0232, 146% at (5.7, 17 to 23) um), where the west array link turns into `u_port_west`; the top now goes to detailed routing without that repair"
   "42","dodger_mtr","route without repair on the global routes, final (dirty)","-170.1","-1,342","-91.6","4,350 edges over by 6,566","2,325","4,122 own","64.0%","the router does not close the two corners where a link turns (1,616 faults at the south-west corner, about 700 at the north-east one, 420 of them shorts; M4 1,098, M2 707), so extraction refused the route and the last repair was skipped; the final figures come from an extraction that keeps the faults. Misses: one array_east output register whose QN drives 17 fF through the crowded corner (-170 ps), 112 local_south and 16 local_east outputs (-32 ps, derates on 540 ps of insertion), hold at 2,244 die inputs (-92 ps), 172 slew faults; 32,125 cells of its own (5,038 registers, 299 clock, 6,830 hold buffers, 14.5% of its own cell area). GDS merged with the partitions' GDS, checked by reading it back (the four port copies R0, MY, MX, R180 in place, die outline)"
   "43","mtr_port, mtr_crossbar","final, rebuilt from a clean build folder","-0.3; +4.4","-0.3; 0","+4.6; +7.6","","0; 0","8,047; 15,570","72.7%; 74.8%","the flow repeats runs 38 and 36 exactly"
   "44","mtr_port","whole sign-off on run 43","","","","","","","","rtl, structure, crossings, equiv, power and ir could not read the netlist (a cell and a wire both named sram_clock_0); 53 pins over the slew limit in sign-off's extraction (worst 242 ps), 8 ports without a buffer; lock, placement, grid, macros, lvs, corners, slack, routing, bench and coverage passed"
   "45","dodger_mtr","cts, every turning link's registers beside its partition pins","-97.1","-59,316","+0.8","","","","64%","local outputs then cross the corner behind their register, in 240 ps: only array links (410 ps) keep that placement"
   "46","dodger_mtr","cts, array turning links only, delay cells for hold","-45.4","-21,040","+0.8","","","","64%","hold met, but 1,076 local inputs miss setup: hold at FF needs about 55 ps of delay and setup at SS leaves 128 ps, at 2.5 times the delay a cell has at FF; the insertion delay (513 ps SS) and its derates set that window, with no common-path credit for the reference pin (seen in OpenSTA too)"
   "47","dodger_mtr","cts, two trees (partitions, registers)","","","","","","","","the partition tree alone reached the east copies' clock pins, 335 um from the clock pin, at 305 ps: 551 ps of insertion; the clock pins of all partitions move to the die centre"
   "48","mtr_port, mtr_crossbar","place, a buffer at every port that meets logic","-34.7; +4.6","","","","","","","1,104 and 1,987 buffers when placed, against the 8 and 28 ports sign-off finds without one; the buffers now go in after the tree's repair"
   "49","mtr_port","final, clock pin at the inner corner of the bottom side","-0.3","-0.3","+5.1","","94","7,931","71.9%","the tree from that corner crowds the crossbar pins' escape; 103 slew faults on a route that extraction refused"
   "50","mtr_port","final, clock pin on the inner side 8 um above the crossbar corner","+3.2","0","+6.1","","449","7,953","72.0%","same place of the faults: the pin moves to the middle of the inner side"
   "51","mtr_port","final, clock pin in the middle of the inner side","-1.6","-2.6","+6.6","","0","7,989","72.3%","clean route; setup misses at local inputs behind six small hold buffers, and two SRAM clock buffers at 113 ps slew; delay cells for hold and a strong SRAM clock buffer follow"
   "52","mtr_port, mtr_crossbar","final, delay cells for hold","+0.6; +14.3","0; 0","+6.1; +0.8","","0; 0","7,957; 15,727","72.1%; 75.5%","both partitions clean"
   "53","dodger_mtr","cts, clock pins at the centre, two trees","-17.3","-629","-11.3","","","","64%","insertion 452 ps at SS (513 before); 1,722 local inputs miss hold, the hold cells find the rows beside the die pins full"
   "54","dodger_mtr","cts, edge registers in four depth columns","+0.2","0","-10.9","","","","64%","948 hold ends give up for setup: the local input window is still a few ps short"
   "55","dodger_mtr","cts, hold cells in LVT or SLVT only (three trials)","-3.4 to -7.8","","-51.0 to -51.7","","","","","6,700 hold cells where 3,400 did with RVT, and ends left at -51 ps; dropped"
   "56","dodger_mtr","cts, SLVT registers at the local inputs, port buffers before the repair","0.0","0","-8.0","","","","64%","setup met; 72 local inputs miss hold by up to 8 ps, each with 30 ps of setup slack that the repair does not spend"
   "57","dodger_mtr","final","+1.0","0","-3.3","","0","3,772 own","63.8%","the top routes without a fault: the corners carry wires alone; 3,476 hold buffers, 7.44% of the top's own cell area"
   "58","mtr_crossbar","whole sign-off on run 52","","","","","","","","slack, corners, parasitics, power, ir, routing, drc, lvs, equiv, crossings, rtl, bench, coverage and gatesim pass; slew 43 pins over (132 ps), 28 ports without a buffer, 33 unread inputs, and the bench then reached inside the design"
   "59","mtr_port","final, slew held to 80% of its limit on the extracted wires","-260.8","-983","+7.0","","0","7,991","72.3%","repair_design strings slew buffers along critical nets; dropped. Sign-off's 20% higher slew came from via resistance, which extraction now takes"
   "60","mtr_port","final, via resistance in extraction","-16.2","-342","+6.8","","0","7,986","72.3%","local inputs carry hold cells added on the placed tree's estimates (35 ps too pessimistic at FF), and they cost setup: hold is now roughed in early and repaired last on the extracted wires"
   "61","mtr_port, mtr_crossbar","final, hold repaired last","+6.5; +9.6","0; 0","+1.8; +5.6","","0; 0","8,020; 15,418","72.5%; 74.0%","hold buffers 1.21% and 1.09% of cell area (2.06% and 2.71% before); kept for sign-off"
   "62","dodger_mtr","final on run 61's views, six extracted rounds","0.0","0","-0.7","","0","3,958 own","63.9%","five local inputs miss hold by up to 0.7 ps with no setup slack left; 5,066 hold buffers, 10.2% of the top's own cell area and 1.9% of the chip's"
   "63","dodger_mtr","final, scan enable and scan mode free in every layout stage","-43.2","-7,141","+2.2","","0","3,923 own","63.9%","the repairs chased paths that only shift mode has (the reset bypass into the APB state machine), and the local inputs lost their setup; dropped"
   "64","dodger_mtr","final, a third tree for the local input registers, 20 ps ahead at SS","+0.2","0","-9.0","","0","4,121 own","64.0%","the lead measured on the placed tree's estimates was gone after extraction, and at FF those registers came 16 ps after the reference register; led at FF instead, -10.7 ps; dropped"
   "65","dodger_mtr","final, turning die pins at a fifth of the tracks","-4.6","-462","-8.8","","0","4,288 own","64.2%","the local registers had filled the band's corners (100% of the rows within 10 um); spreading them alone did not close the window; dropped"
   "66","dodger_mtr","final, hold before setup on the extracted wires","0.0","0","+0.2","","0","3,950 own","63.9%","where a local input's window is shut, hold is met first and the next round's setup repair wins the slack back; kept"
   "67","mtr_port","whole sign-off on run 61 (testbench before the coverage work)","","","","","","","","slack, clocks, constrained, sdc, drc, lvs, equiv, crossings, gatesim, power, bench and coverage pass; fails: mutants (21 of 30 in the port's own draw), IR 1.34% at the innermost SRAM (limit 1%), 26 scan enable pins at 210 ps (their held nets had no buffer tree), 6 unread inputs, no runs/signoff.csv"
   "68","mtr_port","final, scan nets repaired free in every stage","-105.3","-1,504","-0.3","","0","7,863","71.4%","slew repair on the extracted wires strung buffers along critical nets; the scan nets now get their trees in placement only, by repairing ports under case analysis"
   "69","mtr_port, mtr_crossbar","final, scan trees from placement, port buffers by sign-off's rule, dense M5 over the SRAMs","+2.9; +3.0","0; 0","+0.1; +0.9","","0; 0","7,789; 15,482","70.9%; 74.4%","61,509 and 87,590 cells, hold buffers 1.13% and 1.06%; both clean. Their sign-off runs were stopped once the top's showed the next two faults (run 70)"
   "70","dodger_mtr","final on run 69's views","0.0","0","0.0","","0","3,781 own","63.8%","28,983 cells, 4,635 hold buffers (9.87% of the top's own cell area, 1.77% of the chip's); flat timing: setup -1.7 ps at SS inside the port copies (SRAM write data, half a cycle), hold +0.2 ps at FF. Sign-off could not read its netlist: the clock padding buffers and their nets shared names; sign-off of the partitions then showed scan enable leaves sized down to the weakest delay cell"
   "71","mtr_port, mtr_crossbar","final, hold repair apart from setup, delay cells only inside it, scan trees kept","-42.9; +4.9","","+0.3; +6.8","","0; 0","","","the port's extracted rounds did not converge (196 slew faults after the first route); the combined repair of run 69 was restored"
   "72","mtr_port","final, run 69's repairs with the scan trees kept","-51.8","-124","+0.3","","0","7,807","71.0%","a BUFx2 port buffer went in front of a clock-tree inverter on a feedthrough, which the rule did not count as a buffer, and cost 55 ps"
   "73","mtr_port","final, BUFx4 port buffers","","","","","1,755","","","the detailed route did not close; BUFx2 restored"
   "74","mtr_port, mtr_crossbar","final","+5.2; +15.4","0; 0","+0.4; +4.4","","0; 0","7,806; 15,363","71.0%; 73.8%","60,876 and 86,919 cells, hold buffers 1.05% and 1.13%, SLVT 0.05% and 0.01%; signed off as runs 76 and 77"
   "75","dodger_mtr","final on run 74's views","0.0","0","+0.1","","0","3,805 own","63.8%","29,114 cells, 4,931 hold buffers (10.4% of the top's own cell area, 1.78% of the chip's); flat timing -0.7 ps setup at SS and -0.8 ps hold at FF; signed off as run 78"
   "76","mtr_port","whole sign-off on run 74","","","-0.6","","","","","24 checks pass (lock, placement, grid, structure, macros, lvs, crossings, equiv, rtl, routing, parasitics, corners, bench, power, coverage, drc, gatesim, exceptions, clocks, constrained, sdc and more); fails: slew at 1,085 scan enable pins (262 ps), hold -0.6 ps at one local input at FF, IR 1.14% and 1.16% (share 1%), mutants 21 of 30 in the port's own draw"
   "77","mtr_crossbar","whole sign-off on run 74","","","","","","","","slack, clocks, ir, power, routing, drc, lvs, gatesim, equiv, crossings, structure, bench and coverage pass; fails: slew at 4 pins of the scan enable tree (136 ps)"
   "78","dodger_mtr","whole sign-off on run 75","-1.3","-9.0","-0.9","","","","","lock, size, structure, design, equiv, placement, rtl, bench, coverage, gatesim, grid, power, parasitics, corners, lvs and macros pass; setup -1.3 ps at SS and hold -0.9 ps at FF at local inputs of the south link, slew at 6 pins (158 ps), and 96 scan inputs into the partitions as unlisted crossings, now listed with their reason; IR, DRC, mutants and the levels had not finished when the session ended; a first attempt was stopped by the machine running out of memory with three runs and CI side by side"
   "79","mtr_port, mtr_crossbar, dodger_mtr","final, scan nets repaired free on the extracted wires, hold kept 2 ps over zero, die-input windows centred by cell swaps","+5.1; +15.4; +4.1","0; 0; 0","+2.6; +2.1; +4.0","","0; 0; 0","7,827; 15,374; 3,834 own","71.2%; 73.8%; 63.8%","no slew fault left in the partitions with scan enable and scan mode free; the top's registers came out 56.9 ps ahead of the crossbar's at SS, because the padding aimed midway between the partitions on placed estimates that the extracted tree beat by 28 ps"
   "80","dodger_mtr","final on run 79's views, the register tree's padding aimed 27 ps later","+3.1","0","+3.4","","0","3,874 own","63.8%","partitions' registers within 24.3 ps (SS) and 10.8 ps (FF) of the top's mean; hold buffers 9.82% of the top's own area; flat timing +1.1 ps setup at SS and +2.1 ps hold at FF; signed off as run 83"
   "81","mtr_port","whole sign-off on run 79","","","","","","","","every timing, electrical, layout, DRC, LVS and equivalence check passes; electrical and slack fail only on their two pending rows, which had nothing left under them; open: IR 1.14% and 1.16% (share 1%), mutants 21 of 30"
   "82","mtr_crossbar","whole sign-off on run 79","","","","","","","","25 checks pass, mutants and IR among them; electrical fails only on its pending row, which had nothing left under it"
   "83","dodger_mtr","whole sign-off on run 80","met","","-1.0","","","","","setup met; hold -0.975 ps at FF at 51 die inputs (TNS -19.9 ps), where sign-off's extraction clocks the capture registers 5.4 ps later than the flow's; IR 11.5% (VDD) and 11.3% (VSS), with each port's 112.8 mW drawn at one node, the centre of its supply pins; electrical, crossings, lvs, grid, power, parasitics and equivalence pass"
   "84","mtr_port, dodger_mtr","final, an M5 pair beside each SRAM's pin edge; die inputs held to floors of 3 ps setup and 5.5 ps hold","+7.0; -1.3","0; -1.3","+2.4; +4.7","","0; 0","7,824; 3,893 own","71.1%; 63.9%","the port left two slew faults after four extracted rounds; the top's rounds swung by up to 20 ps, since a path's cells were listed twice and paired swaps undid each other"
   "85","mtr_port","final with the SRAM-edge straps, and sign-off's ir, grid, drc and routing checks","+7.3","0","+1.2","","0","","","IR 0.79% (VDD) and 0.86% (VSS) against the 1% share; grid, drc and routing pass; half a micron into the rows instead, the pair crowded the SRAM pins and the route missed setup by 212 ps"
   "86","mtr_port, mtr_crossbar, dodger_mtr","final, six extracted rounds at the port, the top's mesh at 10.8 um, threshold-voltage swaps on the final parasitics","+7.1; +15.4; +1.9","0; 0; 0","+2.4; +2.1; +5.0","","0; 0; 0","7,824; 15,374; 3,886 own","71.1%; 73.8%; 63.8%","61,470, 87,076 and 29,862 cells; 6 die inputs remain under the floors; hold buffers 12.80% of the top's own area; flat timing in func +0.6 ps setup at SS (a west array output) and +2.1 ps hold at FF, in shift +83.4 ps and +2.1 ps; signed off as runs 87 to 89"
   "87","mtr_port","whole sign-off on run 86","+14.8","","+1.4","","","","","SIGNOFF PASS: 28 checks pass; IR 0.79% (VDD) and 0.86% (VSS), mutants 27 of 30 and 19 of 20, worst slew 96.2 ps"
   "88","mtr_crossbar","whole sign-off on run 86","+20.1","","+2.3","","","","","SIGNOFF PASS: 26 checks pass; IR 0.39% and 0.37%, mutants 26 of 30 and 15 of 20, worst slew 96.9 ps"
   "89","dodger_mtr","whole sign-off on run 86","+0.9","","+0.9","","","","","SIGNOFF FAIL on IR alone: 28 checks pass, setup and hold in both modes among them, slew 94.6 ps, DRC 0 on 274 windows, LVS, mutants 27 of 30 and 19 of 20, levels; IR 7.69% (VDD) and 7.89% (VSS) at the ports' single nodes, listed with the tool as cause; the project's own spread check reads 1.90% and 2.31%"
   "90","dodger_mtr","sign-off's ir check alone on run 86, bump array at 32.4 um","","","","","","","","6.80% (VDD) and 6.01% (VSS) at the ports' single nodes, open as a fault of the tool; the own spread check reads 1.86% and 1.58% (2.31% on VSS at the die's south-east corner with the 43.2 um array)"
   "91","dodger_mtr","whole sign-off on run 86, bump array at 32.4 um","+0.9","","+0.9","","","","","SIGNOFF OPEN: 29 checks pass, the levels and the record among them; IR 6.80% (VDD) and 6.01% (VSS) open as a fault of the tool, which feeds each port's current at the middle of each of its 18 supply straps"
   "92","mtr_port, mtr_crossbar","B0 ECO trials by hand on A0's layouts","-59.3; +16.0","","-0.4; +1.4","","0; 0","","","scan trees repaired with every net free strung buffers along critical nets (-388 ps on estimates); locking unchanged cells kept drivers at their size; hold repair with a margin of 0 ps or more padded every narrowly met end (1,272 hold buffers for 34 misses in the crossbar); rounds on the flow's own extraction chased its slews; a register given a larger cell moved and cost 36 ps; see runs/b0_eco.rst"
   "93","mtr_crossbar","whole B0 sign-off on a trial","","","","","","","","stopped after frozen failed: the legalizer had moved one leaf clock buffer by 0.54 um; the clock tree is now traced from the clock ports and locked"
   "94","dodger_mtr","B0 ECO trial by hand","-8.2","-388.7","+1.3","","0","","","two edge-band inverters fixed by the floorplan grew in place and overlapped; fixed cells are now held. local_east_in_data[7] left with +0.04 ps setup and -5.5 ps hold on sign-off's parasitics"
   "95","mtr_port, mtr_crossbar, dodger_mtr","B0 by make b0: three ECO rounds at the partitions, two at the top, each on sign-off's parasitics of the round before","-5.0; +15.4; -4.6","-5.0; 0; -388.1","+1.7; +1.2; +1.3","","0; 0; 0","7,845; 15,401; 3,886 own","71.3%; 74.0%; 63.8%","figures on the flow's own extraction, which differs from sign-off's at the top's die inputs by several picoseconds (the top's first round: -8.2 ps of setup there, -2.8 ps in sign-off's timing checks); the partitions' views are written on sign-off's parasitics, after the port's view on the flow's extraction gave the top a 688 ps minimum period"
   "96","mtr_port","whole B0 sign-off on run 95","-0.1","","+1.1","","","7,844","71.3%","SIGNOFF FAIL on two checks: setup -0.13 ps at local_in_data[81], and 17 pins over 80 ps, up to 111.6 ps behind the delay cell on that input; frozen, equivalence, goals (0.77% changed, 0.76% moved), IR 0.87%, DRC, LVS and mutants (27 of 30, 19 of 20) pass; both misses then listed"
   "97","mtr_crossbar","whole B0 sign-off on run 95","+19.0","","+2.5","","","15,401","74.0%","SIGNOFF FAIL on transition alone: 21 pins over 80 ps, up to 86.7 ps, 20 of them behind in_data input pins; frozen, equivalence, goals (1.02% changed, 0.41% moved), IR 0.41%, DRC, LVS and mutants (26 of 30, 15 of 20) pass; the miss then listed"
   "98","mtr_port","whole B0 sign-off on run 95 with its misses listed","-0.1","","+1.1","","","7,844","71.3%","SIGNOFF OPEN: 28 checks pass, slack and electrical open on their rows"
   "99","dodger_mtr","whole B0 sign-off on run 95","-0.1","","-1.5","","","3,886 own","63.8%","SIGNOFF FAIL on slack: setup -0.11 ps at 2 local inputs and hold -1.5 ps at 3 in both modes; transition, frozen, equivalence, goals (1.77% changed, 0.17% moved), DRC, LVS and mutants (27 of 30, 19 of 20) pass; IR open on the tool's row (6.80%) and the levels open (port OPEN, crossbar FAIL); the slack misses then listed"
   "100","dodger_mtr","B0 window trials by hand on run 99's layout and sign-off parasitics","","","","","","","","the capture registers' LVT and RVT twins narrow every window, and SLVT, as built, is best at both ends; with SLVT, BUFx5, BUFx6f and the port buffers in the window search, the best pair of changes opens the three shut windows to +3.5 to +4.1 ps, so the top's ECO searches that set (record b0_windows.rst)"
   "101","dodger_mtr","final, the M8 mesh at 5.4 um and M9 straps of 2.6 um","+3.5","0","+5.4","","0","3,879 own","63.8%","29,578 cells, hold buffers 11.57% of the top's own area, 2.01% of the chip's; every stage after the grid changed with it; flat timing in func +3.5 ps setup at SS and +2.1 ps hold at FF, in shift +68.3 ps and +2.1 ps; own IR check 1.66% (VDD) and 1.42% (VSS)"
   "102","dodger_mtr","sign-off's slack, electrical and ir checks on run 101","+2.8","","+2.5","","","","","IR 5.47% (VDD) and 4.83% (VSS) at u_port_west, from 6.80% and 6.01% in run 91; the mesh is kept (record top_ir_split.rst)"
   "103","dodger_mtr","whole sign-off on run 101","+2.8","","+2.5","","","3,879 own","63.8%","SIGNOFF OPEN: 28 checks pass, among them DRC, LVS, equivalence, mutants (27 of 30, 19 of 20), levels and power (514.7 mW); IR 5.47% and 4.83% open on the tool's row, of which 4.07 points on VDD lie in the port's own M6 pin"
   "104","mtr_port, mtr_crossbar, dodger_mtr","B0 by make b0 at commit 6581869, three rounds a level on runs 86 and 101; figures from sign-off's slack and electrical checks on each last round","+11.6; +19.9; -0.6","","+1.3; +2.5; +0.4","","","","","port: one pin over 80 ps (80.54 ps at load_slew14694/A behind the input pin xbar_local_out_data[120]); crossbar: no transition fault; top: setup -0.59 ps at local_east_in_data[144] and 1.0 ps over 3 die inputs, with the die-input floors at 2.0 ps on the flow's timing; hold buffers 2.05% over the chip (make targets-b0)"
   "105","mtr_port","whole B0 sign-off on run 104","+11.6","","+1.3","","","","","SIGNOFF OPEN: 28 checks pass, electrical open on its one listed pin; 108 cells added and 392 resized (0.81%), 402 moved (0.65%), IR 0.79% and 0.86%, mutants 27 of 30 and 19 of 20"
   "106","mtr_crossbar","whole B0 sign-off on run 104","","","","","","","","every check that had finished passed (drc and gatesim among them) when the machine was replaced; the verdict and the build folder were lost with it, and no figure of this run is used"
   "107","mtr_port, mtr_crossbar, dodger_mtr","A0 from a clean checkout at commit 171b521: make finish and the partitions' views, three levels side by side at four threads, in 17 minutes","+7.1; +15.4; +3.5","0; 0; 0","+2.4; +2.1; +5.4","","0; 0; 0","7,824; 15,374; 3,879 own","71.1%; 73.8%; 63.8%","61,470, 87,076 and 29,578 cells and every stage figure as in runs 86 and 101: the flow repeats exactly at its pinned thread count"
   "108","mtr_port","whole sign-off on run 107","+14.8","","+1.4","","","7,824","71.1%","SIGNOFF PASS: 28 checks pass, as run 87; IR 0.79% and 0.86%, mutants 27 of 30 and 19 of 20, power 112.7 mW"
   "109","dodger_mtr","sign-off's slack, electrical and ir checks on run 107","+2.8","","+2.5","","","","","IR 1.60% (VDD) and 1.30% (VSS), both at the die's east edge, against 2%: passes with sign-off 1.6d, which run 103's 5.47% had failed on the tool's row; the tool's and the share rows left the pending list (record top_ir_split.rst). Sign-off's reference registers for the die inputs differ by corner (band[4].u_link.port_in_data[38] at SS, band[1].u_link.pin_out_data[213] at FF) from the flow's one (u_cfg.cfg_wdata[91]), whose late clock at SS comes 0.75 ps earlier and early clock at FF 0.37 ps later; the top's ECO now measures that difference each round; the whole run 123 showed that this figure leaves out the partitions' current, and the rows stand again"
   "110","mtr_port, mtr_crossbar","B0 trial of the partitions: repeaters behind input pins at 10 ps of slack, placement blockages counted as taken","","","","","","","","port: xbar_local_out_data[120] took its repeater, but the first round's setup repair grew _064759_ to INVx13 and the legalizer carried it 20 um away; 17 pins over 80 ps after the second round (107 ps), which the third could not mend; stopped, and run 104's rules restored (record b0_transition.rst)"
   "111","mtr_port, mtr_crossbar, dodger_mtr","A0 from a clean checkout at commit 9ebf2d1: make finish and the partitions' views, three levels side by side at four threads, in 16 minutes","+7.1; +15.4; +3.5","0; 0; 0","+2.4; +2.1; +5.4","","0; 0; 0","7,824; 15,374; 3,879 own","71.1%; 73.8%; 63.8%","every figure as in runs 86, 101 and 107: the flow repeats exactly at its pinned thread count; the layouts of every later run here"
   "112","mtr_port","whole sign-off on run 111","+14.8","","+1.4","","","7,824","71.1%","SIGNOFF PASS: 28 checks pass, as runs 87 and 108; IR 0.79% and 0.86%, mutants 27 of 30 and 19 of 20, power 112.7 mW"
   "113","mtr_crossbar","whole sign-off on run 111","+20.1","","+2.3","","","15,374","73.8%","SIGNOFF FAIL: 22 checks pass, drc, lvs, gatesim and mutants among them; the constraint audit of func at SS passed the tool's hour with the cores busy, which failed clocks, sdc, constrained and exceptions and left record without their figures; the crossbar's configurations now give the tool three times its time-outs"
   "114","dodger_mtr","sign-off's slack, electrical and ir checks on run 111","+2.8","","+2.5","","","","","as run 109: IR 1.60% (VDD) and 1.30% (VSS), a figure of the ir check run without the power check and not the top's drop (run 123); the parasitics and reference registers from which the top's ECO starts"
   "115","mtr_port, mtr_crossbar","B0 by make b0 at commit 9ebf2d1 on runs 111 to 114, with run 104's rules; sign-off's slack and electrical checks on each round","+11.6; +19.9","","+1.3; +2.5","","","","","the partitions repeat run 104: the port's rounds leave 11, 11 and 1 pins over 80 ps (80.54 ps at load_slew14694/A), the crossbar's 10, 0 and 0; traced again, that load is a BUFx3 13.1 um from its input pin on 17.7 um of wire, under the halfway repeater's 15 um reach (record b0_transition.rst)"
   "116","mtr_port","whole B0 sign-off on run 115","+11.6","","+1.3","","","","","SIGNOFF FAIL: 28 checks pass, electrical open on its one listed pin, and record fails because runs/signoff.csv still held run 98's ECO counts (eco_changed_pct 0.77, eco_moved_pct 0.76 against 0.81 and 0.65): B0's whole runs now write their figures with --record"
   "117","mtr_port","B0's three rounds with the port buffers moved to their pins, on runs 111 and 112","+11.2","","+1.3","","","","","11 port buffers moved in the first round, load_slew14694 among them (now beside its pin as a BUFx24 on 2.3 um of wire); rounds leave 40, 5 and 0 pins over 80 ps at sign-off, and setup -18.7, +11.2 and +11.2 ps; the pending row goes (record b0_transition.rst)"
   "118","mtr_crossbar","B0's three rounds with the same scripts, on runs 111 and 113","+21.0","","+3.0","","","","","35 port buffers moved in the first round; rounds leave 22, 1 and 0 pins over 80 ps at sign-off (rebuffer512/A 94.6 ps after the first); the crossbar's B0 layout"
   "119","dodger_mtr","B0's three rounds on the partitions' B0 views of runs 117 and 118, on runs 111 and 114; sign-off's slack and electrical checks on each round","+1.2","","+0.8","","","","","setup -0.24 ps (1 end), +0.75 and +1.17 ps and hold +0.79 ps after the three rounds, with the window floors raised by the flow's reference-register gap (1.51 ps at SS); no transition fault; the pending row goes (record b0_windows.rst)"
   "120","mtr_crossbar","whole sign-off on run 111, at three times the tool's time-outs","+20.1","","+2.3","","","15,374","73.8%","SIGNOFF PASS: 27 checks pass; the constraint audit of func at SS took 59 minutes; IR 0.39% and 0.37%, mutants 26 of 30 and 15 of 20, power 33.2 mW"
   "121","mtr_port","whole B0 sign-off on run 117, with --record","+11.2","","+1.3","","","7,845","","SIGNOFF PASS: 29 checks pass; 104 cells added and 407 resized (0.83%), 437 moved (0.71%), every frozen item unchanged, IR 0.79% and 0.87%, worst transition 79.1 ps, power 112.8 mW"
   "122","mtr_crossbar","whole B0 sign-off on run 118, with --record","+21.0","","+3.0","","","15,400","","SIGNOFF PASS: 28 checks pass; 108 cells added and 830 resized (1.08%), 387 moved (0.44%), every frozen item unchanged, IR 0.40% and 0.41%, worst transition 76.1 ps, mutants 26 of 30 and 15 of 20, power 33.3 mW"
   "123","dodger_mtr","whole sign-off on run 111","","","","","","","","stopped by the machine's memory limit (the sign-off process at 14 GB beside B0's top run) after 25 checks: 24 pass, slack, lvs, equivalence, gatesim and routing among them, and ir fails at 5.47% (VDD) and 4.83% (VSS) at u_port_west, as in run 103, whose rows were not listed at its start; drc, mutants, levels and the record were not reached"
   "124","dodger_mtr","whole B0 sign-off on run 119, with --record","+1.2","","+0.8","","","3,880 own","","SIGNOFF FAIL: 27 checks pass, frozen, equivalence, lvs, drc, mutants, gatesim and routing among them; power, ir and levels stopped with an error, since each read the crossbar's B0 report, which run 122 had not yet written when this run started; 0 cells added and 196 resized (0.66%), 117 moved (0.40%), worst transition 77.0 ps"
   "125","dodger_mtr","whole sign-off on run 111 by make signoff, alone on the machine's memory, with --record","+2.8","","+2.5","","","3,879 own","63.8%","SIGNOFF OPEN: 28 checks pass, drc, lvs, equivalence, gatesim, mutants (27 of 30, 19 of 20), levels (port and crossbar PASS) and power (514.7 mW) among them; IR open on the tool's row at 5.47% (VDD) and 4.83% (VSS), the same figures with sign-off 1.6d as runs 103 and 123; worst transition 94.0 ps; 82 minutes, its sign-off process at up to 14.6 GB"
   "126","dodger_mtr","B0's three rounds again by make signoff, from run 125's parasitics","+1.2","","+0.8","","","","","sign-off's slack after each round as in run 119 (setup -0.24, +0.75 and +1.17 ps, hold +0.79 ps), with 186, 18 and 1 cells resized by the rounds: the whole A0 run gives the ECO the same start as the timing checks of run 114"
   "127","dodger_mtr","whole B0 sign-off on run 126 by make signoff, after the partitions' B0 runs 121 and 122 and alone on the machine's memory, with --record","+1.2","","+0.8","","","3,880 own","","SIGNOFF OPEN: 29 checks pass, frozen, equivalence, lvs, drc, mutants (27 of 30, 19 of 20), levels (port and crossbar PASS), goals and power (515.0 mW) among them; IR open on the tool's row at 5.47% and 4.83%; 0 cells added and 196 resized (0.66%), 117 moved (0.40%), as in run 124, so the ECO repeats exactly; worst transition 77.0 ps"
   "128","mtr_crossbar","sign-off's bench, coverage and mutants checks with the bench of commit a82ae6c (tags XOR a random key, round robin checked on every output and after an idle gap)","","","","","","","","mutants 29 of 30 and 20 of 20 caught, from 26 of 30 and 15 of 20 with the earlier bench (runs 120 and 122); the survivor is the reset value of one credit copy to the west port (bit 2 of credit_west_valid), which the port takes while every fork mask is still 0, so it never reaches the die pins"
   "129","dodger_mtr","sign-off's lock, design, bench, coverage and mutants checks with the bench of commit a82ae6c","","","","","","","","lines 781 of 781 and branches 269 of 269 covered; mutants 27 of 30 and 19 of 20, the same survivors as run 125: the APB slave's wait after its reset shortened, two clock gates held open, and the configuration master's held write flag loaded outside its capture cycle, none of which breaks the interface specification at the die pins"
   "130","mtr_port","sign-off's bench, coverage and mutants checks with the bench of commit a82ae6c","","","","","","","","mutants 27 of 30 and 19 of 20, the same survivors as run 112: two flags of one branch counter at the wrap from 255, which configuration rule 3 excludes, and the local input's clock gate held open"
   "131","mtr_port, mtr_crossbar, dodger_mtr","make -j4 signoff from a clean checkout at commit 6f0bccf, with the current bench, stopped before its tops' whole runs had ended","+14.8; +20.1; ","","+1.4; +2.3; ","","","","","every layout of A0 and B0 (final.def) identical byte for byte to runs 111, 117, 118 and 126, which runs 112 to 127 signed off; the top's B0 rounds as in run 119; A0 port SIGNOFF PASS (29 checks, power 113.4 mW and IR 0.80% and 0.90% with the bench's keyed tags, from 112.7 mW and 0.79% and 0.86%); B0 port SIGNOFF PASS (30 checks); A0 crossbar SIGNOFF FAIL on record alone: its power rose with the keyed tags to 34.7 mW against the 33.2 mW recorded (2% allowed), 27 checks pass, mutants 29 of 30 and 20 of 20; the figures must be recorded again (SIGNOFF_RECORD=--record); B0 crossbar and A0 top stopped; the first attempt at commit 983b6fe stopped after the crossbar's finish on a missing build/signoff folder"
   "132","mtr_port, mtr_crossbar, dodger_mtr","make -j4 signoff SIGNOFF_RECORD=--record from a clean checkout at commit 3f0628c on a fresh machine: synthesis, A0 to GDS, B0 by its ECO, the six whole sign-off runs and the project's checks, in 3 hours 36 minutes","+14.8; +20.1; +2.8; B0 +11.2; +1.2","","+1.4; +2.3; +2.5; B0 +1.3; +0.8","","0","","","the release run. A0: port SIGNOFF PASS (28 checks), crossbar SIGNOFF PASS (27 checks, mutants 29 of 30 and 20 of 20), top SIGNOFF OPEN (28 checks pass; IR 5.50% and 4.86% on the tool's row, retried with 1.6d). B0: port SIGNOFF PASS (29 checks), top SIGNOFF OPEN (29 checks pass; IR 5.51% and 4.86%); the crossbar's B0 run was stopped four minutes in by the kernel's out-of-memory killer with four whole runs side by side beside the top's layout (run 133). Every recorded figure but power equal to runs 112 to 127; power with the keyed-tag bench 113.4, 34.7 and 520.2 mW (A0), 113.5, 34.8 and 520.5 mW (B0), recorded. The top's picture identical to the pixel to the committed one. Project checks: all pass but make targets' ir_share (6.31% with sign-off's top figure, a pending row), so make signoff ended with an error. final.def MD5: A0 port 9a7554a2, crossbar 45db8067, top 6d87bdd0; B0 port fd61afac, crossbar da736c80, top b96e714a"
   "133","mtr_crossbar","whole B0 sign-off on run 132's B0 layout, made again by hand with make's own command and --record","+21.0","","+3.0","","","15,400","","SIGNOFF PASS: 28 checks pass; 108 cells added and 830 resized (1.08%), 387 moved (0.44%), every frozen item unchanged, IR 0.40% and 0.42%, worst transition 76.1 ps, mutants 29 of 30 and 20 of 20, power 34.8 mW; it ended before the top's B0 run started, whose levels check read it. make signoff now starts each partition's B0 run after its A0 run (commit 363fbe6)"
   "134","mtr_port (RTL)","make credit-wrap: the port input's branch counters and read scheduler alone, outside configuration rule 3 (commits ce2f7dd to be32709)","","","","","","","","passes on the RTL: 40,000 cycles, 3,088 wraps from 255 to 0, 10,220 grants (5,364 with one stream on); rejects its five bad inputs, among them the exact changes of sign-off's surviving port mutants 2 and 18 (run 132). Mutant 2 is the flag of a returned credit read as 0, which costs a cycle of eligibility within the rules, not a wrap as the rows of runs 112 and 130 put it; the first version of the bench, with every stream always on, missed both"
   "135","mtr_port","final, repaired RTL at commit 7a86fbe (a pending flag gathered for each branch)","-457.1","-1,399.7","+0.9","","0","7,977","72.2%","the extracted rounds diverged: -14.0, -77.9, -227.8, -180.1, -252.0 and -457.1 ps. Each round's slew repair put more buffers on the array input's last flags, which the placer had spread through the channels between the SRAM banks, until one flag reached stage_last through 30 buffers; sign-off's slack and electrical checks read -440 ps and 13 pins over 110 ps. The gather is cut to one bit (commit 7708e72)"
   "136","mtr_port","final, at commit 7708e72 (one pending bit, 49,274 synthesized cells against 49,275 in run 132)","-96.2","-6,408.8","-3.9","overflow 10,539 after the repair on the global routes","34","7,922","71.8%","setup -83.8 ps on the global routes after their repair; the router left 34 violations, so the route could not be extracted (RCX-0577) and no round ran"
   "137","mtr_port","global route, target density lowered by 0.03","-96.0","","-24.9","","","","","spreading does not help: last_flags to stage_last again; stopped"
   "138","mtr_port","global route, target density lowered by 0.05","-128.0","","-8.6","","","","","stopped"
   "139","mtr_port","final, a soft placement blockage over each channel between two SRAM banks beyond the hold whitespace (commit c79d71d)","+5.0","0","+2.6","overflow 990, then 400 after the repair","0","7,761","70.7%","kept: the flags sit beside the read stage; +0.5 ps on the global routes, rounds at -4.3, +4.1, +5.0 and +5.0 ps with 580, 12, 0 and 0 slew faults"
   "140","mtr_port","global route, the same blockages hard and clear of the end caps","-74.3","","","","","","","worse than the soft ones (read_address to stage_last); stopped"
