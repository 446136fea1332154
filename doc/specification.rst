========================
Dodger-MTR specification
========================

Design
======

Dodger-MTR is the multicast stream router of one quad of the baseband
accelerator. It has eight ports, the four array links to the neighbouring
routers and the local ports of the four tiles of its quad. Each port carries a
valid/credit stream of 256-bit flits with a 6-bit stream ID and a last flag, one
flit per cycle in each direction. The ports, the registers and the outcome of
the collisions at them are specified in the interface specification.

Multicast trees are built offline as minimal spanning trees, so a flit is copied
only where its tree branches. The router looks up each inbound stream in the
circuit table of its input and copies the flit to the outputs in the stream's
fork mask. In the tree-based scheme of the reference paper on switch tree-based
multicast (STBA), Section 2.1, one blocked branch blocks the whole tree. Here a
flit leaves the ingress buffer only when every branch of its stream has space
downstream, so a stalled branch holds back its own stream and no other. Long
links between routers are cut by one-flit buffers (same paper, Section 2.2). L
below is the number of such buffer stages on a link in each direction. The
paper's configuration switches are not used.

The router is built in ASAP7 for 680 ps (1.47 GHz) at SS, 0.63 V, 100 C, with
about 370,000 placed instances and 32 two-port SRAM macros. Figures below that
depend on SRAM timing are estimates, because the macro has a typical timing
view only, derated by 10%.

The RTL of revision A0 is frozen. A later RTL change needs a reason from a
sign-off report, a review finding or a failing test, and is recorded with it in
the runs. The outlines that the freeze fixes are given under Outlines.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 12 14 22 10 42

   * - Level
     - Module
     - Instances
     - Planned size
     - Contents
   * - top
     - ``dodger_mtr``
     - 1
     - 20,000 own
     - Edge band registers of all stream port bits (4,336 flops), reset
       synchronizers and reset distribution, APB3 slave and clock-domain
       crossing, configuration bus, scan routing.
   * - port partition
     - ``mtr_port``
     - ``u_port_north``, ``u_port_east``, ``u_port_south``, ``u_port_west``
     - 65,000 each
     - Array input and local input of one edge. Per input: partition input
       register, circuit table, regions, four SRAM macros and the last flags,
       read scheduler with its branch credit counters, read pipeline, retire
       FIFO and upstream credit return, clock gate. Feedthroughs of the edge's
       two outputs and of their returned credits.
   * - crossbar partition
     - ``mtr_crossbar``
     - ``u_crossbar``
     - 90,000
     - Eight holding queues, eight round-robin allocators, 8x8 data crossbar,
       output registers, SENT counters, broadcast of returned credits, one clock
       gate per input.

``mtr_port`` is hardened once and placed four times. It has no parameter and
does not know its edge. The package parameter ``STREAMS`` (streams per input) is
16 and is never overridden per instance. It sets the size of the port
partitions, mostly through the eight branch credit counters of each stream, and
was chosen after the first synthesis (run record First synthesis and the choice
of STREAMS). At 32 streams the port partition synthesized to 88,906 cells and
its clock tree stage held 113,508 placed instances, so placement adds about 28%
(a ratio of 1.28). At 18 streams it synthesized to 53,881 cells (about 69,000
placed) and at 16 to 49,283 (about 63,000 placed), so 16 is the nearest match to
the planned 65,000. The routed port partition at 16 streams holds 62,541 cells
(runs table, run 34).

The crossbar and the top do not depend on ``STREAMS``. The crossbar was planned
at 40,000 instances, but its 20,521 registers (seven queue entries of 263 bits
and a granted data register per input, and the output registers) alone set it
beyond that. It synthesized to 58,204 cells and routed to 90,378 with 5,756 hold
buffers (runs table, run 36), so its planned size is 90,000. The top's own logic
synthesized to 10,280 cells, and to 10,281 with the repaired RTL. Measured
sizes are given under Outlines.

SRAM macros, clock gates and synchronizers are used only through the wrappers
``mtr_sram_128x64``, ``mtr_clock_gate`` and ``mtr_sync``.

Router ports are numbered as follows, and fork masks use these numbers. Branch
b of a stream is output b.

.. list-table::
   :header-rows: 1

   * - Router port
     - Die ports
     - Partition
     - Index k in the partition
   * - 0, 1, 2, 3
     - ``array_north``, ``array_east``, ``array_south``, ``array_west``
     - ``u_port_north``, ``u_port_east``, ``u_port_south``, ``u_port_west``
     - 0
   * - 4, 5, 6, 7
     - ``local_north``, ``local_east``, ``local_south``, ``local_west``
     - ``u_port_north``, ``u_port_east``, ``u_port_south``, ``u_port_west``
     - 1

Port partition ``u_port_<edge e>`` holds inputs e and 4+e and carries the
feedthroughs of outputs e and 4+e.

Pipeline
========

Without contention a flit moves as in the table below. Cycle 0 is the cycle in
which the flit is on its input pin, and edge n is the rising edge of
``core_clk`` that ends cycle n-1. Half edges are falling edges inside the SRAM
wrapper.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Edge
     - Where
     - Registered
   * - 1
     - top edge band
     - Inbound flit.
   * - 2
     - port
     - Partition input register (raw flit).
   * - 3
     - port
     - Table lookup and the accept or drop decision. SRAM write address (the
       region's write pointer), write data and last flag. The stream's occupancy
       and unread count rise and its write pointer advances.
   * - 3.5
     - port, wrapper
     - SRAM write inputs on the falling edge.
   * - 4
     - port
     - SRAM write. Read scheduler pick, in which the stream counted at edge 3 is
       already eligible. The pick takes one credit from each branch in the fork
       mask and one holding-queue credit, lowers the unread count, advances the
       read pointer and pushes the input stream ID into the retire FIFO.
   * - 4.5
     - port, wrapper
     - SRAM read address on the falling edge.
   * - 5
     - port
     - SRAM read in the macro.
   * - 6
     - port
     - Read data, fork mask, downstream stream ID and last flag, which are the
       partition's outputs to the crossbar.
   * - 7
     - crossbar
     - Holding-queue entry, written from the partition inputs.
   * - 8
     - crossbar
     - Per-output grant. Each granted input's head is copied into that input's
       granted data register. The retire pulse is registered when the head's
       remaining mask is fully granted.
   * - 9
     - crossbar
     - Output register, loaded from the granted data register of the input
       granted at edge 8.
   * - 10
     - top edge band
     - Outbound flit, on the output pin in cycle 10.

Latencies
---------

The first branch reaches its output pin in cycle 10. This is one edge in the
edge band on the way in, five in the port partition (edges 2 to 6), three in the
crossbar (edges 7 to 9) and one in the edge band on the way out. The limit is 10
cycles, so no stage can be added on this path. The partition input register at
edge 2 is there because each partition input is registered at the partition
edge, which gives the corner turn between the edge band and the port partition
a full cycle. The granted data register is loaded at the same edge as the
grant, so the output multiplexer reads registers rather than the queue's head
select, and it adds no cycle.

The retire pulse registered at edge 8 reaches the port's input register at edge
9. The port looks up the retire FIFO's head (the input stream ID) and registers
the credit output at edge 10, where the stream's occupancy falls. The edge band
registers the credit at edge 11, so the credit is on the pin in cycle 11, 3
cycles after the slowest branch's grant. The limit is 6 cycles.

A returned downstream credit on a die pin in cycle 0 is registered in the edge
band at edge 1, passes the output's port partition as a feedthrough, is
registered at the crossbar input at edge 2 and in the crossbar's four broadcast
copies at edge 3, enters the port partitions at edge 4 and increments the branch
counter at edge 5. It can be used by a pick registered at edge 6.

Read scheduler and branch credits
---------------------------------

Each input keeps, for each stream s and branch b, an 8-bit counter of the space
left in branch b's downstream region. Software loads it with that region's size.
A stream is eligible when its unread count is nonzero, a holding-queue credit is
free, and the counters of all branches in its fork mask are nonzero. The stream
enable does not matter here, so a disabled stream drains what it accepted. The
scheduler picks one eligible stream per cycle in round-robin order, and after a
pick of stream s the order starts at s+1 (modulo ``STREAMS``). A pick takes one
credit from every branch in the fork mask at once, so a flit that leaves the
SRAM holds space on all its branches and waits only for arbitration. A pick and
a returned credit on one counter in one cycle both apply, and the counter does
not change. The counters take a pick's credits one edge after it is registered,
and a read of a ``CREDIT`` word subtracts a credit still to be taken.

Eligibility reads registered values only. Each counter has registered "nonzero"
and "greater than one" flags, computed from the counter's next value, so that
eligibility in the next cycle does not wait for an adder. A pick registered at
edge n is seen by the eligibility at edge n+1, and a returned credit that reaches
its counter at edge 5 can be used by the pick at edge 6.

A stream with ``CONTROL.flush`` set and ``CONTROL.enable`` clear is eligible with
a nonzero unread count and a free holding-queue credit, without a downstream
credit check. Its flits go on with fork mask 0 and take no branch credit. Such a
flit retires when it reaches the head of the holding queue, without a grant and
behind the flits ahead of it. It returns its holding-queue credit and its
upstream credit as usual, so the retire FIFO stays in step with the queue.

A returned credit for output o and downstream stream d increments counter
``[s][o]`` of every stream s, enabled or not, whose fork mask holds bit o and
whose downstream stream ID is d. Credits of a stream are therefore conserved
through disable, drain and flush. The configuration rules in the interface
specification allow at most one such stream in the router.

A stream's occupancy counts each accepted flit until its upstream credit is
registered. A stream with occupancy 0 (``STATUS.empty``) has nothing in the SRAM,
the read pipeline, the holding queue or the retire FIFO. Its copies can still be
on the output links or in the downstream regions, so empty does not mean that
its branch counters are back at their loaded sizes.

Holding queue and allocation
----------------------------

The holding queue of each input is a FIFO of ``QUEUE_DEPTH`` entries, each with
256 data bits, the downstream stream ID, the last flag and the remaining mask
(271 bits). Only the head is offered to the allocators, which keeps each stream
in order on each branch. Each output has a round-robin arbiter over the eight
inputs that request it (head valid and remaining mask bit set). Its order moves
past an input only when it grants that input, so an output with a single
requester grants it at once, and a head waits at most one cycle for each other
input that requests the same output (at most 7). One head can be granted by any
subset of outputs in one cycle. The granted bits are cleared from the remaining
mask, and the head retires when the mask is empty. A head with mask 0 (a flushed
flit) retires at once. Because a queued flit already holds a credit on each of
its branches, allocation is arbitration alone and takes one cycle, so streams
are sent back to back.

The read scheduler holds ``QUEUE_DEPTH`` holding-queue credits per input. A pick
registered at edge 4 takes one. With no contention its flit retires at edge 8,
the retire reaches the port at edge 9 and returns the credit into a registered
counter at edge 10, which the pick at edge 11 can use. A credit is therefore out
for the picks at edges 4 to 10, which is seven picks, and a depth of 7 sustains
one flit per cycle from one input. The queue cannot overflow, because it holds
no more flits than there are credits, and the crossbar has no backpressure
towards the port. The retire FIFO of the upstream credit return holds one entry
per outstanding holding-queue credit, flushed flits included, so it is exactly
as deep as the queue (``QUEUE_DEPTH``) and cannot overflow either.

No bypasses
-----------

The pipeline forwards no value around a register. Three cases are safe without
one.

* The accept decision at edge 3 reads the registered occupancy. A slot freed by
  an upstream credit at edge 10 is never needed by a flit at edges 1 to 3,
  because the sender could not have sent that flit before it saw the credit. A
  full region is therefore reached only when the sender's counter is wrong, and
  the flit is dropped and counted in ``OVERFLOWED``.
* The pick at edge 4 may select the stream whose flit was counted at edge 3. That
  flit is written at edge 4 and read at edge 5, and a read never meets the write
  address of the same edge, because the slot being read stays occupied (see
  Memories).
* A holding-queue entry written at edge 7 can be granted at edge 8, with no
  extra stage.

Credit loop and region size
---------------------------

Software splits the 128 entries of each input into per-stream regions (base and
size). The sender's credit counter for a stream starts at the region's size. A
stream sustains one flit per cycle only when its region covers the round trip of
its credit loop.

Between two routers of this design the loop is counted from a pick in the
upstream router U to the first pick that can use the same credit again.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - U's pick (edge 4) to the flit on U's output pin (cycle 10)
     - 6
   * - Link buffer stages from U to the downstream router R
     - L
   * - R's input pin to R's upstream credit pin, no contention
     - 11
   * - Link buffer stages from R back to U
     - L
   * - Credit on U's pin to a pick that can use it
     - 6
   * - Total
     - 23 + 2L

The minimum region size for full rate is therefore N = 23 + 2L, which is 23
flits for L = 0 and 25 flits for L = 1. A smaller region of N flits gives N /
(23 + 2L) flits per cycle. In general N = 11 + t + 2L, where t is the number of
cycles from a credit on the sender's credit pin to the flit that uses it on the
sender's data pin (12 for this design).

Configuration path
------------------

The APB3 slave in the top runs on ``apb_pclk`` and serves one access at a time.
It holds address, direction and write data and raises a four-phase request,
which is synchronized into the core domain. The core side runs one transfer on
the registered configuration bus to the owning partition and returns read data
and an error flag with an acknowledge, which is synchronized back. The slave
then completes the access and drops the request, and the core side drops the
acknowledge. The top decodes the owner from the word address. The SENT word of
a port slot belongs to the crossbar, and all other words of input i belong to
``u_port_<edge i mod 4>``.

On the configuration bus, ``cfg_valid`` is a one-cycle pulse that already
selects the partition, with ``cfg_write``, ``cfg_address[13:0]`` (the word
address) and ``cfg_wdata[31:0]``. The partition answers within 8 cycles with a
one-cycle ``cfg_ready`` pulse and ``cfg_rdata[31:0]`` and ``cfg_error``. All of
these are registered at both ends. Address bit 13 (input number divided by 4)
tells a port partition whether the access is for its array input (0) or its
local input (1).

The length of an access follows from these stages. Each crossing is sampled at
the first edge of the receiving clock that comes at least its delay (up to 680
ps) after the sending edge. The slave raises the request at the end of the
setup cycle, and the master starts at the third ``core_clk`` edge after the
request has crossed. A port partition's answer raises acknowledge ten edges
later (the crossbar's nine), and the slave completes the access at the third
``apb_pclk`` edge after acknowledge has crossed. With ``core_clk`` as slow as
``apb_pclk``, the cycle with ``apb_pready`` at 1 therefore begins 15 edges after
the request rises, or 16 when the edges of the two clocks come within a
crossing delay of each other, so an access takes 17 or 18 cycles. The master
drops busy and acknowledge at the third ``core_clk`` edge after the request
falls, and the slave raises no new request until both have crossed back. An
access that follows another with ``apb_psel`` held high therefore waits 3 more
cycles, or 4 with close edges, which gives at most 22. A faster ``core_clk``
only shortens these figures.

After an APB reset the slave leaves reset on the second or third edge after
``apb_presetn`` rises and then waits four edges (``SETTLE_CYCLES``), so that the
busy flag of a request cut by the reset has crossed back while ``core_clk`` is
at least as fast as ``apb_pclk``. An access held over the reset is therefore
raised by the eighth edge after the rise and takes at most 24 cycles. A cut
request is high for one cycle at least, and the core domain can take it up to
680 ps after it falls. Its busy flag then falls 13 ``core_clk`` edges later,
and the next request is raised at the third ``apb_pclk`` edge after that, at
most 17 edges after the cut request rose. The reset can begin up to 680 ps
before that rise and last only four cycles, so the first cycle after it begins
4 edges after the rise at the earliest. The first access after such a reset
therefore takes at most 17 - 4 + 16 + 1 = 30 cycles.

Restarting a stream
-------------------

Flits that reach a disabled stream are dropped without a credit, so while a
stream is disabled its sender's counter falls short of the free space. Enabling
a stream again therefore always rewrites the sender's counter for it with the
stream's region size at this input. The sender can write that counter only
while its own stream is disabled and empty, so a stream is stopped from its
sender downwards and started again from its receivers upwards.

#. Disable the stream at its sender and wait until ``STATUS.empty`` is set
   there.
#. Disable the stream here and wait until it is empty. A stream that cannot
   drain, because a branch returns no credits, also gets its flush bit set, at
   the sender as well as here.
#. Wait until the link between them is quiet (below).
#. Rewrite the sender's counter of the branch towards this input with
   ``TABLE.size`` here. Rewrite this input's table and counters if they change.
#. Enable the stream here, then at the sender.

Only the counter of the branch towards the restarted input is rewritten. The
sender's other branches are left to return to their loaded sizes by themselves.
When the sender is itself a router, its own sender drops the stream's flits
while it is disabled, so the stream is restarted in the same way on the whole
path from the tile that sends it.

Quiet links
-----------

Flits and credits of the old traffic can still be on a link when a stream reads
empty. If a counter is written or a stream enabled before they land, a stale
flit is accepted and its credit raises the rewritten counter, or a stale credit
does. With L buffer stages on the link in each direction, the last of them lands
as below. Edges are counted from the edge at which the read samples ``STATUS``,
or from the fall of the reset router's ``core_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 30 24 22 24

   * - Old traffic
     - Counted from
     - Lands by
     - Before
   * - Flits from the sender
     - empty at the sender
     - edge L + 3, judged at the receiver's input
     - the stream or port is enabled at the receiver
   * - Upstream credits from the receiver
     - empty at the receiver
     - edge L + 6, at the sender's counter
     - the sender's counter is written
   * - Credits from a router in core reset
     - fall of its ``core_rst_n``
     - edge L + 8, at the sender's counter
     - the sender's counter is written

Software therefore lets at least L + 10 ``core_clk`` cycles pass between those
edges and the edge at which the write takes effect. A read ends at least 20 ns
after the edge at which it samples, because its answer crosses a two-flop
synchronizer into the APB domain and is registered there at 100 MHz. That is 29
``core_clk`` cycles, so for links of up to 19 stages a write that starts after
the read has ended keeps this rule. In a recovery the third case is covered
the same way, because the sender's counter is written only after an access to
the reset router that started after the fall has succeeded.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Use
   * - ``core_clk``
     - 1.47 GHz (680 ps)
     - 100 MHz
     - All flops but the APB slave's. All flops capture on the rising edge,
       except the SRAM input registers inside the wrapper.
   * - ``apb_pclk``
     - 100 MHz, asynchronous to ``core_clk``
     - 100 MHz
     - APB slave and its side of the crossing.

No port of the die or of a partition is timed from the falling edge or from a
divided clock.

Core reset
----------

``core_rst_n`` is asserted asynchronously. The top synchronizes it with
``mtr_sync`` and distributes it through registered stages to every partition,
where it is a synchronous active-low reset on control state (valids, pointers,
counters, tables, enables). Wide data registers have no reset. The reset must be
held for at least 16 ``core_clk`` cycles with the clock running, which covers
the distribution stages, the clock gates' latency and two more edges at each
gated flop.

A core reset clears the tables, regions, counters, enables, queues and buffers
of the core domain. From the fourth ``core_clk`` edge after the assertion until
the reset has been released in all partitions, the edge band holds all inbound
valids and outbound credits at 0, so no inbound flit is taken and no credit
leaves the router. Returned downstream credits are ignored.

The configuration master drops ready, busy and acknowledge at that fourth edge
and raises ready at the 13th or 14th edge after ``core_rst_n`` rises (two
synchronizer edges, the ten stages of the reset tree and the master's own
edge). Its response changes only at the edge at which acknowledge rises for a
request that has had none, and a flag without reset records that the request
now high has had its acknowledge. A request still high when the reset ends is
acknowledged again at that edge and not run, with the answer that it already had
or, if it had none, with an error. A request that first reaches the master after
its reset is run as usual.

The APB slave takes ready through a two-flop synchronizer and judges an access
at the end of its setup cycle by the ready sampled at the ``apb_pclk`` edge
before the one that started the access. The windows in the interface
specification follow from these edges and from the 680 ps bound on each
crossing and on each reset pin's path to its synchronizer. Ready falls at most
four ``core_clk`` cycles plus 680 ps after ``core_rst_n`` falls and crosses
within 680 ps, so an access that starts one ``apb_pclk`` period after that is
refused at once, and an access can be passed on only within four ``core_clk``
cycles plus two ``apb_pclk`` cycles of the fall. An access in the first
``apb_pclk`` cycle after the rise is judged by the ready of an edge less than one
period before the rise. It is refused at once when the reset lasts at least
four ``core_clk`` cycles plus 11.36 ns, which is 14.1 ns or 21 cycles at 680 ps.
The interface specification gives 24 cycles, which leaves 2 ns for clock
latency and setup, and a slower ``core_clk`` only lengthens the reset. Ready
rises at most 14 ``core_clk`` cycles after the rise and crosses within 680 ps,
so an access that starts one ``apb_pclk`` period after that is served. A request
still high is acknowledged at that edge, and the access ends at the fourth
``apb_pclk`` edge after the acknowledge has crossed. Both lie within 16
``core_clk`` cycles plus four ``apb_pclk`` cycles of the rise, because two
``core_clk`` cycles exceed 680 ps.

Because the buffered flits and the branch counters are lost, the credit state of
the neighbours for streams through the router is stale afterwards. An inbound
flit for a full region is dropped and counted rather than written, so a wrong
counter upstream cannot overwrite buffered flits.

APB reset
---------

While ``apb_presetn`` is asserted the core domain keeps its state and its
traffic. The APB slave drops its request. If the core side had already seen the
request, it finishes the transfer and its handshake, so an access that was in
flight is executed once or not at all. After the APB reset the slave raises no
new request until the acknowledge of the old one has fallen.

Recovery after a core reset
---------------------------

After router R had a core reset alone, every stream through R is restarted as
under Restarting a stream. U is a neighbour that feeds a stream S into R, and D
is a neighbour that R feeds.

#. The tile that sends S stops it. Then each router on the path of S from that
   tile to U, in order, disables S and sets its flush bit (``CONTROL`` = flush 1,
   enable 0). The flits of S in U's SRAM would wait for credits that R will not
   return, and those further up would wait for U. The flush discards them,
   returns their upstream credits, and lets S become empty without a downstream
   credit. It acts on all branches of S, so the whole tree of S is restarted.
#. Wait until ``STATUS.empty`` of S is set at each of these routers.
#. At D, disable the streams that R fed and wait until each is empty, so that
   D returns no more credits for flits sent before the reset. Credits that
   reach R before its tables are written match no stream and are ignored.
#. At R, wait until an APB access that starts after ``core_rst_n`` falls
   succeeds, then write each stream's ``TABLE`` and its ``CREDIT`` words (each
   branch's downstream region size).
#. At U, rewrite only the ``CREDIT`` word of the branch of S towards R, with
   R's region size for S. Each router further up rewrites the counter of its
   branch towards the next router on the path. The other branches of S are not
   rewritten. Their receivers keep the flits already sent and return the
   credits, and a counter written before they are back over-credits the branch.
#. Enable from downstream to upstream: the streams at D, then the streams and
   ports at R (``CONTROL.enable``, ``PORT_CONTROL.enable``), then S at U with its
   flush bit cleared, and on along the path to the tile.

Each counter write and each enable in steps 4 to 6 keeps the waits under Quiet
links. Four rules make this sequence and any reconfiguration safe.

#. Per-stream flush. A disabled stream with its flush bit set drains without
   downstream credits, as described under the read scheduler.
#. An (output, downstream stream) pair, or a stream's table and counters, may be
   reused or rewritten only after every branch counter of the old stream has
   returned to its downstream region size. The hardware cannot see that size,
   so software keeps this rule. Two counters are exempt, because their credits
   will never return. One is the counter of a branch whose receiver disabled the
   stream, which is rewritten as under Restarting a stream. The other is the
   counter of a branch towards a neighbour that had a core reset, which is
   rewritten in its recovery.
#. A disabled port drops and counts inbound flits on the ungated clock before
   any count changes. Flits accepted earlier keep the port's clock gate open
   until they are credited. The port enable that decides a flit's acceptance is
   the value in force when the flit is captured in the partition input register,
   which is the same value that opened or closed the clock gate for that edge.
#. Returned credits match disabled streams too, and the uniqueness rule covers
   every stream with a nonzero fork mask, enabled or not. Software clears the
   old stream's fork mask before another stream takes its pair.

The configuration rules in the interface specification state these rules for
software.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - ``scan_en``
     - ``scan_mode``
     - Clock gates
   * - ``func``
     - ``core_clk`` 680 ps, ``apb_pclk`` 10 ns
     - 0
     - 0
     - Enabled by their own terms.
   * - ``shift``
     - Both 10 ns (100 MHz)
     - 1
     - 1
     - Held open by ``scan_en``.

In shift mode ``scan_mode`` takes both resets straight from their pins instead
of from the synchronizers, so no scan flop depends on a synchronizer. The 12
synchronizer flops of the top have an asynchronous reset and no scan twin, and
stay out of the chains. Both reset pins are held high while shifting. Setup
uncertainty is 20 ps in both modes. Hold uncertainty is 6 ps for A0 and 10 ps
for B0, at SS and FF.

Clock gating
------------

Each input of a port partition has one ``mtr_clock_gate`` that covers its data
path only: the raw data register, the write data register, the four SRAM
wrappers and the read data register. Its enable is the port enable, or the input
being busy (any stream with nonzero occupancy, any valid in the ingress or read
pipeline, an inbound valid in the partition input register), or the reset, or
``scan_en``. Its test enable is ``scan_en``. Counters, tables, pointers, the
retire FIFO, the credit logic and the configuration registers run on the
ungated ``core_clk``, so no retire or credit is lost while a data path is gated.
A port therefore closes its gate only when it is disabled and idle, and all
gated flops see clock edges during reset.

The crossbar has one gate per input that covers that input's holding-queue
storage. Its enable is an inbound valid at the partition input, a nonempty queue,
the reset, or ``scan_en``.

Memories
========

Each input has four ``fakeregfile_128x64`` macros side by side in width, so one
address holds one 256-bit flit. The last flags (128 per input) are kept in
flops. The write mask is tied high. ``mtr_sram_128x64`` captures inputs
presented in cycle t on the falling edge, the macro writes or reads at edge t+1,
and the caller registers the read data at edge t+2. The macro's typical view
gives 218 ps clock to data and 50 ps setup and hold. Derated by 10% these become
240 ps and 55 ps, which leaves about 370 ps of the read cycle for the wire to the
read data register, and half a cycle of hold margin at the macro inputs.

A read never targets the address written at the same edge. A write goes to the
slot at the region's write pointer, which is free because the region is not
full. A read goes to an unread slot, which stays occupied until its upstream
credit leaves, at least five cycles after the read. Regions of different streams
do not overlap (a configuration rule), so a read of one stream and a write of
another do not meet on one address.

Protocol models
===============

The credit and allocation protocol was model-checked in Murphi before its RTL
was written. ``make model`` runs both models with the explicit-state checker
rumur, outside CI, and fails on any error or a missing tool. Both use one input
with two streams at the smallest size at which requests collide. Stream A forks
to outputs 0 and 1 and stream B goes to output 1, so the two meet at the read
scheduler, in the holding queue and on output 1. Every region, every downstream
region and the holding queue hold 2 flits. Both models pass all their checks.

.. list-table::
   :header-rows: 1
   :widths: 12 32 30 26

   * - Model
     - Contents
     - Checks
     - Left out
   * - Message model
     - An upstream sender, the input's regions, pointers and counts, the read
       scheduler with a counter per stream and branch, the holding queue with
       its credits and retire FIFO, and a receiver per branch. Flits, retires
       and credits in flight are messages, and a message that its receiver
       does not expect is an error. Software disables, flushes and restarts A,
       and the neighbour on output 0 can have a core reset at any time.
     - Ownership (a slot is held exactly while its flit is uncredited, and the
       credits of each loop are conserved), data and order on every branch,
       the empty status, and deadlock as the invariant that a waiting flit
       always has a next step.
     - A core reset of the upstream sender, disable and flush of B, and a reset
       of the neighbour on output 1. With them the state count passed 15
       million within five minutes.
   * - Pipeline model
     - One rule per rising edge of ``core_clk``, edges 3 to 10 of the pipeline
       table, with registered counters, unread counts and queue credits and no
       stall or bypass beyond those of this specification. A second input
       requests output 1 in any cycle, and the receiver on output 0 can be set
       never to return a credit.
     - As above, and that a granted branch held a credit, the queue never
       overflows, no read meets the write address of its edge, a head waits at
       most one cycle for one other input, B always drains while A's branch on
       output 0 is stalled, and the router drains unless a receiver stalls.
     - Disable, flush and reset, another input on output 0, edges 1, 2 and 11
       (folded into the sender), and credits that wait longer than one register
       on their way back.

The full rate with a queue depth of 7 is derived under Holding queue and
allocation, not checked. The upstream sender's own reset is argued from
symmetry with the downstream case under Quiet links, not checked. The notes kept
with the models give their state counts and the faulty copies on which each
check was seen to fail. Each counterexample that the models produced is
reproduced by a bench run in the design review table.

Floorplan
=========

Outlines
--------

The die is square, with the crossbar partition at the centre, one port partition
in each corner and a 25 um edge band around the perimeter. Standard-cell
partitions in ASAP7 may be flipped but not turned, so the four copies of
``mtr_port`` are placed R0 (``u_port_north``, north-west), MY (``u_port_east``,
north-east), MX (``u_port_west``, south-west) and R180 (``u_port_south``,
south-east). The crossbar lies between the two rows, with top-level regions to
its west (APB, configuration, clocks and resets) and east (configuration
repeaters). Channels between facing partitions are 12 um wide.

::

   +------------------------- edge band 25 um -------------------------+
   |   u_port_north (R0)  150.1 x 96.9     | 12 |  u_port_east (MY)     |
   +---------------------------------------+----+-----------------------+
   |                          12 um channel                             |
   |  west region   |   u_crossbar  224.9 x 94.5    |   east region     |
   |  43.6 x 94.5   |                               |   43.6 x 94.5     |
   |                          12 um channel                             |
   +---------------------------------------+----+-----------------------+
   |   u_port_west (MX)                    | 12 |  u_port_south (R180)  |
   +--------------------------------------------------------------------+

The sketch gives the outlines that RTL freeze fixed (below). The floorplan
scripts derive every size from the synthesized netlist and print it in the
floorplan log. The derivation in the next table was made on trial netlists at
32 streams, in which the allocator, the read scheduler and the branch credit
counters were simple stand-ins, so its sizes are those of the trial. Cell areas
are counted after the scan swap, without taps, and each SRAM counts with its
outline of 8.36 x 33.6 um (280.9 um2).

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - Item
     - Size
     - Derivation
   * - ``mtr_port``
     - 174.4 x 121.2 um
     - 10,870 um2 of cells (12,096 scan flops) and eight SRAMs (2,247 um2) at
       63% need 20,820 um2 inside a core margin of 0.54 um. The die is square
       when two port widths and a channel match two port heights, the crossbar
       and two channels, so the width is about the height plus (94.5 + 12) / 2
       = 53.25 um.
   * - ``mtr_crossbar`` height
     - 94.5 um
     - 2,104 wires cross its vertical centre line (eight 263-bit buses) on M4
       and M6. Of their 20.8 + 15.6 tracks per um the M6 straps take 14% of M6,
       which leaves 34.3. At 65% use the wires need 94.3 um, rounded up to the
       0.27 um row.
   * - ``mtr_crossbar`` width
     - 228.9 um
     - 12,769 um2 of cells (20,274 scan flops) at 60% in that height. Wires set
       the height and cells the width.
   * - Edge band
     - 25 um
     - A corner turn carries 542 wires on M4 and M6 (or M5 and M7), 36.5 tracks
       per um, while M1 and M2 serve the edge registers. At 65% use this is
       22.9 um, and power straps bring it to 25 um.
   * - Channels
     - 12 um
     - The partitions are snapped to the track lattice (below) towards the
       narrower channel, which leaves 11.87 to 11.98 um.
   * - Die
     - 412.6 x 412.6 um
     - Width 25 + 174.4 + 12 + 174.4 + 25 = 410.7 um. Height 25 + 121.2 + 12 +
       94.5 + 12 + 121.2 + 25 = 411.0 um. Rounded up to a multiple of 2.16 um.
       The partitions cover 62% of the die.

Every level uses one set of routing tracks, with M3, M4 and M5 starting at
0.012 um. The partitions stand at positions that keep their M3, M4 and M5 pins
on the top's tracks in every orientation.

RTL freeze fixed the outlines below, which the floorplan scripts derive from the
synthesized netlists at ``STREAMS`` = 16 and the utilization targets (63% for
the port partitions, 60% for the crossbar). Coordinates are the lower left and
upper right corners on the die, in um.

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

Each port partition's core (148.99 x 95.85 um) holds its cells and SRAMs at
62.9% and the crossbar's (223.78 x 93.42 um) at 60.0%. The channels are 11.94
um between the port columns and 11.96 and 11.98 um above and below the
crossbar.

The synthesized figures below are those of the repaired RTL's synthesis at SS,
with SRAM macros included in the area. Routed figures are those of A0's final
stage: run 139 for the port, run 86 for the crossbar, whose RTL and layout the
repairs left as they were, and run 149 for the top. The locked limits hold each level's
synthesized cells to a planned count of 130,000 for ``mtr_port``, 80,000 for
``mtr_crossbar`` and 40,000 for the top, twice each level's own estimate, so
that no synthesis setting can fail the size check. The comparison with the
requirements' estimates is made here.

.. list-table:: Measured sizes
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesized cells
     - Registers
     - Routed cells
     - Routed cells in the die
     - Utilization at the outline
   * - ``mtr_port``
     - about 65,000
     - 49,274
     - 7,792
     - 61,226
     - 244,904 (four copies)
     - 63.0%
   * - ``mtr_crossbar``
     - 40,000
     - 58,204
     - 20,521
     - 87,076
     - 87,076
     - 60.0%
   * - ``dodger_mtr`` (own)
     - 20,000
     - 10,281
     - 5,039
     - 29,960
     - 29,960
     - 63.9%
   * - die
     - about 320,000
     -
     -
     -
     - 361,940
     -

The port partition is 6% under its estimate, since ``STREAMS`` moves its size in
steps of about 6,000 cells and 16 is the nearest match. The crossbar is more
than twice its estimate. Its 20,521 registers (seven queue entries of 263 bits
and a granted data register per input, and the output registers) are set by
the link width and queue depth of the architecture, not by ``STREAMS``, and
repair adds about 29,000 cells to its 58,204 synthesized ones, mostly buffers on
the sixteen buses that cross it. The top is half again its estimate because
every die port bit has an edge band register, and its 5,437 hold buffers (11.56%
of its own cell area) hold the die inputs against the derated clock insertion.
Together the die holds about 13% more than the requirements' estimate. No logic
is added to reach a size.

Pins
----

In the frame of the R0 copy, ``mtr_port`` has the pins below. Partitions route
on M1 to M6, so pins on the top and bottom sides use the vertical layers M3 and
M5, and pins on the left side the horizontal layer M4. Pins take at most 40% of
the M3 and M5 tracks (a pitch of 0.0514 um) and 50% of the M4 tracks (0.096 um).

.. list-table::
   :header-rows: 1
   :widths: 22 42 10 10 16

   * - Side
     - Signals
     - Pins
     - Layers
     - Span
   * - bottom, from the inner corner outwards
     - Crossbar: flits to the crossbar, retires, credit broadcast, outbound
       flits and returned credits of the feedthroughs
     - 1,144
     - M5, M3
     - 58.8 um
   * - bottom, outer end
     - ``core_rst_n``, ``scan_en``, ``scan_mode``, configuration bus, 16 scan
       inputs and outputs
     - 117
     - M5, M3
     - 6.0 um
   * - top
     - Array port: inbound flit, upstream credit, outbound flit, returned
       credit, each pin over its partner among the crossbar pins
     - 542
     - as the partner
     - over the crossbar pins
   * - left, below the SRAM block
     - Local port, the same signals, inbound and outbound bit by bit
     - 542
     - M4
     - 52 um
   * - right, middle
     - ``core_clk``
     - 1
     - M4
     - 

An array pin stands straight over the crossbar pin that carries the same bit,
so the feedthroughs run straight across the partition. Each copy has one port on
its own die edge and one that reaches it around a corner of the edge band: the
north local port turns into the left side of ``u_port_north``, the east array
link into the top of ``u_port_east``, the south local port into the right side
of ``u_port_south`` and the west array link into the bottom of ``u_port_west``.
On a straight link each die pin faces its partner. Round a corner the die pin
nearest the die corner takes the partner farthest from the partition's corner,
so the wires do not cross, and no corner turn is longer than about 130 um.

Die pins on the north and south edges use M5 and M7, and those on the east and
west edges use M4 and M6, at 50% of the tracks (a pitch of 0.055 um). Each edge
has 1,084 stream pins, which fill 60 um. The west edge also has the APB port,
both clocks and resets and the scan pins at its middle.

Each crossbar pin on its top and bottom sides stands at the position of its
partner on the port copy above or below, so bit b of a port faces bit b of the
crossbar. With the trial outlines all 2,288 pins of each side fall within it.
A pin that falls beyond a corner enters the left or right side on M4, in the
same order. The reset, scan and configuration pins are at the middle of the
crossbar's left side, facing the west region. Its clock pin is in the middle of
its top side, where the channel between the port columns meets it, so the four
port copies' clock pins (each in the middle of the copy's inner side) and the
crossbar's lie within about 60 um of the die centre.

Crossbar bit slices
-------------------

The four copies mirror each other, so bit b of the north-west and south-west
copies lies on one vertical line and bit b of the other two on its mirror about
the die's vertical centre line. On its bottom side a port partition orders its
crossbar pins by bit from the inner corner outwards. The control group (valid,
mask, last, stream, retire, credits) is nearest the corner, then data bits 0 to
255, with the four pins of one bit (both inputs, both feedthroughs) side by
side. The crossbar mirrors this order. Its slice for bit b in the west half lies
under the pins of bit b and holds that bit of the holding queues and granted
data registers of the four western inputs and that bit's multiplexer and output
register for the four western outputs. The east half is the mirror. Each output
multiplexer takes four inputs from its own slice and four from the mirror slice,
which gives the 2,104 wires across the centre line. The allocators and retire
logic sit in the centre, next to the control groups.

Macros
------

The eight macros of a port partition (signal pins on M4 along one long side,
obstruction up to M4) form one block of two rows in the outer top corner of the
R0 frame. The array input's four banks are in the upper row, nearer the array
pins, and the local input's four in the lower row, bank 0 at the outer side. A
column of four banks (134.4 um) would not fit the height. All macros are MY, so
their pins face the inner side, with the read data end low, towards the
crossbar pins. Only M6 runs horizontally over a macro, so in the corner the
block stops no horizontal traffic. Lower on the left side it put the
configuration and scan pins under it, left a dead-end strip beside it, and
overflowed the global route.

The block is 61.44 x 70.32 um, flush with the left and top row keep-outs of
1.08 um. The channel at each pin edge is 7.0 um and holds the falling-edge
input registers and the read data register. A strip of 3 um beside each pin
edge is kept at most 50% dense for hold buffers, and the rest of a channel
between two banks is a soft placement blockage. It carries the pins' wires, and
the last flags of the array input stay beside the read stage with their 128 to
1 read multiplexer instead of spreading over the block. The rows are 3.12 um apart (a
row pitch of 36.72 um), so that both start on a multiple of 2.16 um and the M4
pins lie on the M4 tracks. The local pins stand on the left side below the
block, where the local ingress and the configuration logic sit.

Hold repair on partition-to-partition paths is done inside the receiving
partition, so the 12 um channels carry wires and few cells. Placement keeps
whitespace near the SRAM inputs and the partition edges for the ECO.

Clock tree
==========

``core_clk`` enters at the middle of the west edge. The partitions' clock pins
stand near the die centre: each port copy's in the middle of its inner side,
facing the channel between the port columns, and the crossbar's in the middle of
its top side. Each partition builds its own tree.

The top splits the clock at the die pin into two trees. One feeds the five
partition clock pins and is balanced by the insertion delays in the partitions'
timing views. The other feeds the top's own registers (edge band, configuration
and reset logic). The register tree is then delayed at its root, by buffers of
about 16 ps, until its registers' mean arrival matches the partitions' register
latency at SS within 8 ps. A single tree over both balanced the registers behind
13 levels of buffers, 510 ps at SS, and the 5% derates on that insertion left no
window at the local inputs (below). With the clock pins at the centre and the two
trees, the insertion delay at the top's registers is 425 ps at SS and 267 ps at
FF (mean arrival, ``make targets`` in run 165).

Edge band registers are kept within 30 ps of the mean clock arrival, because the
die port budgets count from it. Clock slew at register pins stays within 60 ps at
the typical corner. B0 keeps A0's clock trees and holds every pin to 80 ps at
SS, so the top's tree aims at 45 ps: with the libraries' aim, one net of the
register tree, whose loads sit in the channels above and below the crossbar, was
routed over the crossbar and reached 83.7 ps at SS against 55 ps in the tree's
own estimate (run 148). With the aim, the top's worst clock pin on the extracted
wires is 59.4 ps at SS (run 149). Each clock gate sits at the root of the group it drives.
SRAM clock pins are joined to the gated tree of their input after the tree is
built. The falling-edge registers in the SRAM wrapper are falling-edge flops on
the same tree, with no inverted branch. ``apb_pclk`` enters beside ``core_clk``
and has a small tree in the west region. Shift mode uses the same pins and trees.

Power grid and IR drop
======================

The router has one supply, ``VDD`` and ``VSS``. Each partition has M1 and M2
rails, M5 and M6 straps, and supply pins on M6. The M5 straps pass over the
macros and join their M4 supply stripes. The top has the same rails and straps
in its own regions, M7 straps over the whole die joined to the partitions' M6
pins, and an M8 and M9 mesh. The chip's bumps land on the M9 straps, and their
positions are given to sign-off as the power sources.

.. list-table::
   :header-rows: 1

   * - Layer
     - Level
     - Width
     - Pitch of a pair
   * - M1, M2 rails
     - all
     - 0.018 um
     - every row
   * - M5 straps
     - all
     - 0.12 um
     - 5.4 um
   * - M6 straps
     - all
     - 0.288 um
     - 5.4 um
   * - M7 straps
     - top
     - 0.544 um
     - 10.8 um
   * - M8 mesh
     - top
     - 1.6 um
     - 5.4 um
   * - M9 mesh
     - top
     - 2.6 um
     - 10.8 um

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add: 2% in the top and 1% in each partition. Each SRAM is counted at
3 mW, so the eight macros of a port partition draw 24 mW and all 32 draw 96 mW.
Cell power comes from the activity of the workload simulation. Strap pitches are
set by the first IR analysis. The M8 pitch was then halved and the M9 straps
widened, since the M7 straps are at their widest and the top's share of the drop
at the ports could fall only through the mesh (runs 101 to 103).

Scan
====

Scan is full scan with mux-D flops swapped in after the floorplan and stitched
by location after the first global placement. A chain stays in one clock domain
and one edge, is at most about 800 flops long, and never ends on a
synchronizer's first stage. The synchronizers have no scan twin and are left
out. Each partition has its own ``scan_in`` and ``scan_out`` ports, which the top
routes to the die pins. The flop counts below are those of the routed netlists
of runs 139 (port), 86 (crossbar) and 149 (top), as ``make scan-sim`` traced
them in run 165.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Die pins
     - Scan flops
     - Flops per chain
   * - ``mtr_port``
     - 16
     - ``scan_in[16e+15:16e]`` for edge e
     - 7,792
     - 320 on each of two falling-edge chains (the SRAM input registers), at
       most 511 on each of 14 rising-edge chains
   * - ``mtr_crossbar``
     - 32
     - ``scan_in[95:64]``
     - 20,521
     - at most 642
   * - ``dodger_mtr``
     - 8
     - ``scan_in[103:96]``
     - 5,027
     - at most 706 on each of 7 ``core_clk`` chains, 87 on one ``apb_pclk``
       chain

``scan_out`` uses the same bits. The top's chains run along the edge band. Its
``apb_pclk`` chain must stay on bit 103, because the constraints time that bit
on ``apb_pclk`` and every other bit on ``core_clk``.

Timing budgets
==============

Logic depth
-----------

At 680 ps, 20 ps of setup uncertainty, 5% OCV (about 34 ps), about 55 ps of clock
to output and 25 ps of setup leave about 545 ps. At about 29 ps per LVT stage at
SS, with about a fifth of the cycle for wire and fanout, this is at most about
14 LVT logic levels between flops. Two one-cycle loops set the clock. The read
scheduler's pick (the registered flags of up to eight branches, a round robin
over ``STREAMS``, the counter update) and the crossbar's allocation (eight-way
round robin over the heads and retire) are each about 12 levels.

Two paths are half a cycle (340 ps) long. The SRAM write inputs go from rising
edge registers to the wrapper's falling-edge registers with no logic between.
The read address is selected from the read pointers by the pick registered at
edge 4 and must reach the wrapper by edge 4.5, so that selection is limited to
about 5 levels.

Partition budgets
-----------------

The die port budgets (array 270 ps, local 440 ps, APB 5 ns, in and out, counted
from the mean clock arrival) are met in the edge band, where each bit is
registered. That leaves 390 ps inside the router for an array port bit and
220 ps for a local port bit, after 20 ps of uncertainty. The registers of a
local link and of a straight array link stand next to their die pins. Where an
array link turns a corner of the band, its registers stand in the band beside
the partition pins instead, so that the corner carries wires alone and the
array port's 390 ps covers the corner turn. The registers of neighbouring pins
stand in four columns of different depth in the band, which leaves room beside
each for the hold cells of its die input.

A die input has no common clock path with the register that takes it, since its
delay counts from another register's arrival, so the 5% derates on both
insertion delays count in full. At a local input this leaves a narrow window:
hold at FF needs about 40 ps of delay (half of it derates), while setup at SS
leaves about 130 ps, and a delay cell is 1.9 to 2.5 times slower at SS than at
FF. The registers that take the local inputs are therefore SLVT scan flops,
whose setup time at SS is about 15 ps shorter than in RVT.

All partition pins are registered except the two feedthroughs of the port
partition. A transfer from register to register has 660 ps after the setup
uncertainty, and the partition constraints give each level its share, counted
from the mean clock arrival with minimum delays of 0. The shares rest on these
figures at SS: a buffered wire on M4 or M5 at about 0.65 ps per um (0.6 ps per
um with LVT buffers, plus the 5% derate and detours), about 55 ps of clock to
output, 25 ps of setup and 25 ps for a port buffer. The longest wires follow
from the floorplan's pins.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Wire
     - Length
     - Delay
   * - Corner turn, edge band register to the port partition's pins
     - 130 um
     - 85 ps
   * - Channel crossing, pin to facing pin
     - 12 um
     - 10 ps
   * - Array feedthrough in the port partition, straight across
     - 121 um
     - 79 ps
   * - Local feedthrough in the port partition, bottom to the left side
     - 295 um
     - 192 ps
   * - Register in a crossbar bit slice to its pin
     - 160 um
     - 104 ps
   * - Configuration bus and reset, west region to the farthest partition pin
     - 410 um
     - 267 ps

.. list-table::
   :header-rows: 1
   :widths: 34 34 32

   * - Transfer
     - Shares (need / budget, ps)
     - Partition delays
   * - Edge band register to port input register, through the corner turn
       (inbound flit, edges 1 to 2)
     - top 140 / 400, port 70 / 260
     - port input 400 ps
   * - Port output register to edge band register (upstream credit, edges 10
       to 11)
     - port 100 / 260, top 110 / 400
     - port output 400 ps
   * - Port output register to crossbar holding queue (flit, edges 6 to 7)
     - port 100 / 180, channel 10 / 100, crossbar 250 / 380
     - port output 480 ps, crossbar input 280 ps
   * - Crossbar register to port input register (retires, credit broadcast)
     - crossbar 100 / 280, channel 10 / 100, port 70 / 280
     - crossbar output 380 ps, port input 380 ps
   * - Outbound flit: crossbar output register, port feedthrough, edge band
       register (edges 9 to 10)
     - crossbar 184 / 250, channel 10 / 40, port 192 / 220, top 110 / 150
     - crossbar output 410 ps, port feedthrough input 290 ps and output 150 ps
   * - Returned credit: edge band register, port feedthrough, crossbar input
       register (edges 1 to 2)
     - top 140 / 150, port 192 / 220, channel 10 / 40, crossbar 154 / 250
     - port feedthrough input 150 ps and output 290 ps, crossbar input 410 ps
   * - Top configuration and reset registers to partition registers, and back
     - top 322 / 400, partition 70 / 260
     - input 400 ps, output 400 ps at both partitions

A registered input delay is 660 ps less the receiving share, and an output delay
660 ps less the launching share. The crossbar writes an inbound flit straight
into its holding queue, so the valid fans out to the write enables of 7 x 263
queue bits through a buffer tree and the write select, and the crossbar takes
the larger share of that transfer. The crossbar's output registers and its
returned-credit input registers belong to its bit slices, which run across its
whole width, so it takes 250 ps of both feedthrough transfers. The feedthrough's
own budget is 220 ps from pin to pin (680 - 20 - 290 - 150). The longest
transfer is the outbound flit of a local output in a copy whose local port turns
the corner, about 496 of 660 ps. Each level sees only its own share, so flat
timing across the hierarchy covers the sum.

Scan ports have 300 ps at the partitions in both modes. At the die pins they
have 100 ps in shift mode and 20 ps in functional mode, where only their hold is
checked (see Crossings and exceptions). ``scan_en`` and ``scan_mode`` have the
configuration budget of 400 ps at the partitions, so that a flow that leaves
them free still times them.

Crossings and exceptions
------------------------

The APB request, the acknowledge, the core-ready status and the held address,
data and response buses cross between ``apb_pclk`` and ``core_clk``. Each
crossing path has a maximum delay of 680 ps without clock latency and no hold
check. The held buses are stable for at least two cycles of the receiving clock
before they are used, because they are read only after the synchronized request
or acknowledge. ``core_rst_n`` and ``apb_presetn`` have the same bound to their
synchronizers.

The functional constraints of every level leave the setup of the scan ports
unchecked, with a false path for setup from ``scan_in`` and to ``scan_out``, and
keep their hold check. ``scan_en`` is held at 0 in functional mode, so no scan
input reaches the data of a flop, and ``scan_out`` is sampled only by a tester
in shift mode, whose constraints time these ports. Without the exception the
falling-edge chains of the SRAM input registers, which reach ``scan_out`` half
a cycle late, and the long wires to the scan pins at the middle of the west edge
would fail setup in functional mode.

No multicycle path is planned. Every exception has its reason written beside it
in the constraints.

Cells and hold
--------------

SLVT cells are at most 28% of the cells of each level. Synthesis and repair use
RVT and LVT first, and SLVT only where a path needs it (about 23 ps per stage at
SS against 29 ps in LVT). A project script measures the share at each level.

Hold buffers stay under 7% of the design's cell area, counted over all levels
together with each partition once a copy, as the requirements count it. A0 has
2.06% and B0 2.11% (``make targets`` and ``make targets-b0`` in run 165).
Each level's own share is kept as a figure: 1.28% in the port partition and
1.21% in the crossbar, and 11.56% of the top's own cell area (run 165), where
most cells are edge band registers and each die input needs about 40 ps of hold
delay at FF against the derated insertion delay. The SRAM inputs need
about 55 ps of hold and get half a cycle from the falling-edge launch. The
largest group at risk is the 2,168 inbound die-port bits, whose minimum input
delay is 0 ps. One hold buffer on each (about 0.07 um2) would cost about 150
um2, more than 7% of the top's 2,071 um2 of own cells in the trial netlist and
so the whole budget. The edge band clock is therefore balanced to the mean
arrival, and the pin-to-register wire is kept as delay, before any buffer is
added.

ECO plan
========

A0 tapes out at 6 ps of hold uncertainty and 110 ps of maximum transition. B0
takes the revised fast-corner and slew guidance, 10 ps of hold uncertainty at SS
and FF and 80 ps of maximum transition, and is built by scripts from A0's routed
databases. The frozen design's RTL and scripts stay as they are, so that its
databases can be rebuilt. No RTL change is planned for B0, and its sign-off
configuration has the same limits with a table of the frozen items.

.. list-table::
   :header-rows: 1

   * - Item
     - B0
   * - Clock trees, macros, partition outlines, pins
     - frozen
   * - Cells added or resized
     - at most 4% of the level's instances
   * - Existing cells moved
     - at most 2%
   * - Setup
     - stays met
   * - Logic
     - proved equivalent to the frozen RTL

The ECO runs per level, the port and crossbar partitions first and the top last
on their new views, with pins unchanged. It works in rounds, each on the
parasitics that sign-off extracted from the layout it starts from: A0's
sign-off run for the first round, and sign-off's timing checks on the round
before for each later one. Every level takes three rounds, so that the last one
mends what the routing of the one before moved. The partitions' B0 timing views
are written on sign-off's parasitics of their last round, since the flow's own
extraction reads their setup a few picoseconds worse and a view carries that
into its minimum period.

A round first gives each driver that breaks 76 ps of transition (80 ps less a 5%
margin) the next larger cell of its function and threshold voltage. A register
at fault takes its next larger size only where the wider cell fits on the free
sites to its right, so that neither it nor a neighbour moves, and a register or
largest cell still at fault takes its twin of the next faster threshold voltage,
which has the same outline. A net whose far loads lie more than 15 um from its
driver, or from the input pin that drives it, gets a buffer about halfway to
them where the rows have room and the path has 25 ps of setup slack, whether a
cell or an input pin drives the net. A buffer that legalization then puts where
it no longer splits its net is taken out again. A delay cell that drives such a
net is moved next to its load instead, since its slow edge is what gives its
delay. A net from an input port to a single buffer or inverter more than 4 um
from the pin, whose slew breaks the limit, has that cell moved next to the pin:
the constraints' driving cell, outside the level, then drives a short wire, and
the cell, which the ECO may size, drives the rest. A cell that legalization puts
no nearer its pin goes back to its old site. A net whose driver is at its
largest cell gets one buffer beside the driver where its path has 30 ps of setup
slack and the rows there have room. The scan enable and scan mode trees are
repaired with those ports free and every other net held, since both modes hold
them constant. Hold is then repaired to 1 ps over the 10 ps uncertainty, and
setup by sizing and buffering only, without restructuring logic or touching the
clock tree, each followed by the transition steps again.

At the top, a die input short of its window first tries the threshold-voltage
twins of its path's buffers and delay cells, then each of them and each pair of
them on every size and threshold voltage of the buffers and delay cells, SLVT
included, before hold repair adds cells. The port buffers on those paths join
the search. The capture registers are SLVT already, which left these inputs
more setup and more hold slack than LVT or RVT did (run 100). The windows aim
at 1.5 ps of setup and 1 ps of hold in sign-off's timing, with floors of 1 ps
and 0.5 ps. Sign-off times each corner in a session of its own and counts the
die inputs' delays from the register nearest that corner's mean clock arrival,
while the flow, with both corners loaded, takes one register for both, so each
round reads sign-off's reference registers and moves its floors and aims by
the difference in their clocks. The legalizer keeps
every legal cell in place unless a new or resized cell needs its site, and
clock tree cells and registers are locked. Nets whose pins changed or moved are
routed again.

Hold on partition-to-partition paths is repaired inside the receiving
partition. A0 is prepared for this. Its placement leaves whitespace near the
SRAM inputs and the partition edges, and its repair targets 100 ps of
transition and 2 ps of extra hold margin. The ECO reports its added, resized and
moved instances for each level, and sign-off holds each level to the budget.
