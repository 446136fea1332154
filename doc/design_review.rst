=============
Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it and recomputing its budgets. Findings 1 to 10 come
from that review. Cases 11 to 14 come from a second review of the plan and held
for it. Each row gives the failing case, its severity, the fix now in the
specification or the reason for none, and the test or run that covers it. The
counterexamples of the protocol models are covered by bench runs in the rows
they belong to. Bench runs are named by their ``+test`` argument and layout runs
by their number in the runs table. An entry marked not yet run has no test so
far.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Input 0 carries stream A to output 5 and stream B to output 2. Tile 5
       stops returning credits, A's flits still enter the shared holding queue
       and block its head, and B delivers nothing. In a ring of three routers
       the heads block each other for good.
     - high
     - The downstream credit check moved to the read scheduler's pick, with a
       counter per stream and branch. A queued flit has credit on every branch
       and waits only for arbitration.
     - Protocol models (``make model``), both passing. Bench run test=stall.
       An assertion bound into the branch credit counters of every input
       requires each granted stream that is not being flushed to hold a
       nonzero counter on every branch of its fork, beyond the credit that its
       previous pick has still to take. It held in all fourteen runs of
       ``make bench``. A bad input that makes the pick of ``array_north``
       ignore its counters stopped at the assertion in test=stall before any
       check at the pins. Sign-off's bench runs without it.
   * - 2
     - About 17,000 scan flops (6,250 um2) in a crossbar of 150 x 55 um with room
       for 4,950 um2 of cells at 60%, and about 2,100 wires across its centre
       line against about 1,850 tracks.
     - high
     - The counters moved to the port partitions. The crossbar's height is set
       by its centre-line wires (94.5 um) and its width by its cells at 60%,
       which gives 228.9 x 94.5 um and a die of 412.6 um with the trial
       netlists.
     - Runs table, run 36. The crossbar holds 90,378 cells at 224.9 x 94.5 um,
       and its global and detailed routes have no violation.
   * - 3
     - Router B resets while router C holds 8 of B's flits in a 20-entry region.
       B's counter is rewritten to 20, B sends 20 flits into 12 free entries, and
       C's write pointer overwrites unread flits.
     - high
     - A flit for a full region is dropped and counted in ``OVERFLOWED``, never
       written. The specification gives the recovery sequence after a core
       reset, with waits for the links to be quiet.
     - Bench run test=core_reset (recovery) and bench run test=regions
       (over-credit). Bench run test=link_reset, with 4 and with 19 buffer
       stages on each array link in each direction, passes. A neighbour that
       resets while 8 unread flits are held and 3 are on the link, and then
       rewrites its counter at once, loses exactly 11 flits, which
       ``OVERFLOWED`` counts, and the held flits leave intact. After a
       neighbour reset and after a core reset of the router, each with flits
       and credits on the links, the recovery sequence is followed. Every flit
       sent afterwards is accepted and delivered, none overflows, and every
       sender's counter returns to its region size. With 19 stages the last
       old credit reached the neighbour 25 cycles before its counter was
       written, so the quiet-link rule was not reached at its limit.
   * - 4
     - Port 4 is disabled with three flits in the holding queue and credits
       still owed. Retires and returned credits reach registers behind the
       closed gate and are lost, or a frozen head is granted twice.
     - high
     - Credit, retire and configuration registers run on the ungated clock. The
       gate covers the data path only and stays open while the input is busy.
     - Bench run test=port_enable.
   * - 5
     - Port enables reset to 0, so the gates stay closed during reset and the
       control flops behind them stay unknown.
     - high
     - The gate enable includes the reset and ``scan_en``, and the reset lasts at
       least 16 cycles, beyond the gate's latency.
     - Four-state reset simulation of the top's RTL (``make reset-sim``), run
       with no access and again with every port enable held at 0 from time 0,
       so that only the reset opens the port gates. Both pass. Every valid,
       last and credit output is known from the first cycle after each
       release, and so are the 8 gate enables of the port inputs and the write
       and read enables of their 32 SRAM wrappers, which run on the gated
       clock. With the gates held closed as well (the bad input) the 64
       enables stay unknown and the run fails.
   * - 6
     - The enable bit sat in the table word, which is writable only while the
       stream is disabled, so a running stream could not be stopped. A flit
       still queued after a region shrank from 24 to 8 overfilled it by one.
     - medium
     - The enable has its own word, writable at any time. A stream is empty when
       every accepted flit has been credited upstream, and table and counters
       are writable only while it is disabled and empty.
     - Bench run test=stream_config.
   * - 7
     - One stream per input with one broadcast leaves seven outputs shared by
       two inputs. The output that carries only the broadcast is served every
       other cycle and shows 188 Gb/s.
     - medium
     - The workload has two phases that oversubscribe no output, a broadcast to
       all eight outputs and a permutation of eight unicast streams. The figure
       is the slowest output over both.
     - Bench run test=workload, 376.5 Gb/s on the slowest output against at
       least 376.
   * - 8
     - About 29,000 instances per port partition at the 32 streams then
       planned, and 40 streams add only about 830 flops.
     - medium
     - The branch counters add about 4,100 flops per port partition. The first
       synthesis counted each level and ``STREAMS`` was set to 16, the nearest
       match. The crossbar's planned size, which ``STREAMS`` cannot reach, was
       corrected to 90,000. No logic is added to reach a size.
     - First synthesis and the choice of STREAMS (run record).
   * - 9
     - The 542 wires of a corner turn fit a 13 um band only when M2 is counted,
       but M1 and M2 serve the edge registers. On M4 and M6 alone they need
       about 23 um, and 25 um with power straps.
     - medium
     - The edge band is 25 um wide.
     - Runs table, run 19, the top's global route with an overflow of 300
       (tightest 105%).
   * - 10
     - Head select, a counter lookup over the 32 streams then planned, request,
       an eight-way round robin and update make about 18 levels, about 705 ps at
       SS in LVT before wire.
     - medium
     - With the credit check at the pick, the allocation loop is head select,
       round robin and retire, and the pick loop reads registered counter flags.
       Each is about 12 levels.
     - Runs table, run 34 (port, routed, worst -0.3 ps at one output port) and
       run 36 (crossbar, routed, +4.4 ps), timed at SS.
   * - 11
     - A downstream router resets while 6 flits of a stream wait in the upstream
       SRAM with its branch counter at 0. The stream is disabled but cannot
       become empty, and its counter cannot be rewritten until it is, so the
       recovery sequence hangs.
     - high
     - Per-stream flush. With ``CONTROL.flush`` set and the stream disabled, its
       unread flits are discarded without downstream credits and credited
       upstream, and the stream becomes empty.
     - Bench run test=review, case 1.
   * - 12
     - A stream is empty here while its 24 flits still fill a stalled downstream
       region. Its pair is given to a stream of another input loaded with 24
       credits, which overruns the region, and the old stream's late credits
       raise the new counter too.
     - medium
     - None in hardware, which cannot see the downstream region. Software
       reuses a pair or rewrites counters only when every branch counter of the
       old stream is back at its loaded size.
     - Bench run test=review, case 2, with the early rewrite, where the
       neighbour must drop exactly 4 flits.
   * - 13
     - A flit reaches a disabled, idle port whose gate is closed. The gated
       registers miss it, and either stale register contents are forwarded as
       a flit or the flit vanishes uncounted and its credit is lost.
     - high
     - A disabled port drops and counts the flit on the ungated clock before any
       count changes. The port enable is taken with the flit at the partition
       input, the same value that sets the gate for that edge.
     - Bench run test=review, case 3.
   * - 14
     - Two streams on different inputs share an output and downstream stream ID
       and are enabled one at a time. Credits for one also raise the other's
       counter, and matching only enabled streams would lose the credits of a
       stream disabled with flits outstanding.
     - medium
     - Credits match disabled streams too, and the uniqueness rule covers every
       stream with a nonzero fork mask.
     - Bench run test=review, case 4.
