Runs
====

Each layout run that decided something, with the figures of its last stage. Timing is the layout flow's own: setup at
SS, hold at FF, 5% derates, placement or extracted parasitics as the stage gives them, 680 ps. Runs 1 to 19 used the
trial netlists at ``STREAMS`` = 32 (runs 1 to 13 with stand-ins for the allocator, scheduler and branch credits), runs
20 to 31 the whole RTL at 32, and runs 32 to 42 the RTL at 16. Overflow is the global router's, against the capacity left
by its 0.25 layer adjustment; DRC is the detailed router's count. Area is standard cells without fill and taps.
Records of the runs that decided the floorplan and flow are beside this file.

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
