====================
Dodger-MTR interface
====================

Dodger-MTR has eight stream ports, an APB3 slave for configuration and the scan
ports. Each stream port is a valid/credit stream of 256-bit flits with a 6-bit
stream ID and a last flag, one flit per cycle in each direction, on
``core_clk``. Each data and credit bit of a stream port is registered next to
its pin, with no logic between pin and register. The design behind the ports is
described in the specification.

Die ports
=========

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.47 GHz in functional mode, 100 MHz in shift mode.
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - Core reset, active low, asserted asynchronously and released through a
       synchronizer.
   * - ``apb_pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``core_clk`` and never faster than
       it.
   * - ``apb_presetn``
     - in
     - 1
     - asynchronous
     - APB reset, active low, handled like ``core_rst_n``.
   * - ``apb_psel``
     - in
     - 1
     - ``apb_pclk``
     - Slave select.
   * - ``apb_penable``
     - in
     - 1
     - ``apb_pclk``
     - Access phase.
   * - ``apb_pwrite``
     - in
     - 1
     - ``apb_pclk``
     - 1 for a write, 0 for a read.
   * - ``apb_paddr``
     - in
     - 16
     - ``apb_pclk``
     - Byte address. Bits 1 and 0 are ignored.
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_pclk``
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_pclk``
     - Read data, valid in the last cycle of a read, 0 when the read fails.
   * - ``apb_pready``
     - out
     - 1
     - ``apb_pclk``
     - Ends the access phase.
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_pclk``
     - Error, valid with ``apb_pready``.
   * - ``scan_en``
     - in
     - 1
     - shift clocks
     - Scan shift enable. It also holds all clock gates open. 0 in functional
       mode.
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 in shift mode, where both resets come straight from their pins. 0 in
       functional mode.
   * - ``scan_in``
     - in
     - 104
     - shift clocks
     - Chain inputs. Bits ``[16e+15:16e]`` feed the port partition of edge e
       (north 0, east 1, south 2, west 3), ``[95:64]`` the crossbar and
       ``[103:96]`` the top.
   * - ``scan_out``
     - out
     - 104
     - shift clocks
     - Chain outputs, numbered like ``scan_in``.

Each of the eight stream ports has the twelve ports below, with the prefix
``<kind>_<edge>_``, where ``<kind>`` is ``array`` or ``local`` and ``<edge>`` is
``north``, ``east``, ``south`` or ``west``. All are on ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``in_valid``
     - in
     - 1
     - A flit is on the input in this cycle.
   * - ``in_data``
     - in
     - 256
     - Flit data.
   * - ``in_stream``
     - in
     - 6
     - Input stream ID.
   * - ``in_last``
     - in
     - 1
     - Last flag, carried unchanged and not interpreted.
   * - ``in_credit``
     - out
     - 1
     - One flit of space is returned for stream ``in_credit_stream``.
   * - ``in_credit_stream``
     - out
     - 6
     - Input stream ID of the returned space.
   * - ``out_valid``
     - out
     - 1
     - A flit is on the output in this cycle.
   * - ``out_data``
     - out
     - 256
     - Flit data.
   * - ``out_stream``
     - out
     - 6
     - Downstream stream ID, taken from the stream's table.
   * - ``out_last``
     - out
     - 1
     - Last flag.
   * - ``out_credit``
     - in
     - 1
     - The receiver returns one flit of space for stream ``out_credit_stream``.
   * - ``out_credit_stream``
     - in
     - 6
     - Downstream stream ID of the returned space.

.. list-table::
   :header-rows: 1

   * - Router port
     - Prefix
     - Router port
     - Prefix
   * - 0
     - ``array_north_``
     - 4
     - ``local_north_``
   * - 1
     - ``array_east_``
     - 5
     - ``local_east_``
   * - 2
     - ``array_south_``
     - 6
     - ``local_south_``
   * - 3
     - ``array_west_``
     - 7
     - ``local_west_``

Router port numbers are used in fork masks, in the ``CREDIT`` words and in the
register addresses. The data, stream and last outputs are meaningful only while
their valid or credit is 1. The valid, credit, ``apb_pready`` and
``apb_pslverr`` outputs are known from the end of each reset on.

Port timing
-----------

Budgets count from the mean arrival of the port's clock at the registers behind
the pins. Minimum delays are 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - ``array_*``
     - 270 ps
     - 270 ps
   * - ``local_*``
     - 440 ps
     - 440 ps
   * - ``apb_*``
     - 5 ns
     - 5 ns

Stream protocol
===============

Each input serves 16 streams (``STREAMS``), with stream IDs 0 to 15. The
6-bit stream ID can also name streams 16 to 63, which no input serves.

A flit is transferred in every cycle in which ``in_valid`` is 1. There is no
ready signal, so the sender must hold a credit for the flit's stream. The sender
keeps one credit counter per stream, loaded with the stream's region size
(``TABLE.size`` at this input) and decremented for each flit it sends. Each
cycle with ``in_credit`` at 1 returns one flit of space for stream
``in_credit_stream``. An input returns at most one credit per cycle, and a
credit is returned for each accepted flit and for no dropped flit.

On the output side the router keeps the counters itself (``CREDIT`` words). It
sends a flit of a stream only while all branches of the stream have nonzero
counters, and the receiver returns the space with ``out_credit`` and
``out_credit_stream``, at most one per cycle per output.

An accepted flit is sent on each output in its stream's fork mask with
``out_data`` and ``out_last`` unchanged and ``out_stream`` set to the stream's
downstream stream ID. The flits of one stream leave on each branch in the order
in which they arrived. Flits of different streams may interleave on an output
in the round-robin order given under "Where requests meet".

Latencies
---------

The figures below hold when no other flit competes for the same outputs, no
earlier flit of the same input waits for an output, and all branches have
credit.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Cycle
   * - Flit on the input pin
     - 0
   * - Its copies on the output pins of all branches
     - 10
   * - Its credit on the upstream credit pin
     - 11

The upstream credit of a flit appears one cycle after its last copy appears on
an output pin, also under contention. A flushed flit, which has no copy, returns
its credit 11 or more cycles after it arrived. A stream waiting for a downstream
credit can send its next flit on an output pin 12 cycles after the credit
reaches ``out_credit``.

Each output carries one flit per cycle. A stream forking to any number of
branches sustains one flit per cycle while all branches have credit and no other
input requests its outputs. For that rate the stream's region must cover its
credit loop. With a sender that sends in the cycle after it sees a credit, the
region needs at least 12 flits. With a receiver that returns a credit r cycles
after a copy appears on its output pin, the counter of that branch needs at
least 12 + r. Between two routers of this design the figure is 23 + 2L, where L
is the number of buffer stages in each direction of the link.

Ingress
-------

Each inbound flit is judged once, by the first matching row below. Once the core
domain is ready, each flit is counted in exactly one of ``ACCEPTED``,
``DROPPED`` and ``OVERFLOWED``.

.. list-table::
   :header-rows: 1
   :widths: 46 24 14 16

   * - Condition
     - Outcome
     - Count
     - Credit
   * - Core domain in reset or not yet ready
     - ignored
     - none
     - none
   * - ``PORT_CONTROL.enable`` is 0 in cycle 1 (the cycle after the flit is on
       the pin)
     - dropped
     - ``DROPPED``
     - none
   * - ``in_stream`` is ``STREAMS`` or more
     - dropped
     - ``DROPPED``
     - none
   * - The stream's ``CONTROL.enable`` is 0
     - dropped
     - ``DROPPED``
     - none
   * - The stream's region is full (occupancy equals ``TABLE.size``)
     - dropped
     - ``OVERFLOWED``
     - none
   * - Otherwise
     - written into the region
     - ``ACCEPTED``
     - one, once the slowest branch has taken the flit

A dropped flit is never written. A flit accepted before its stream or port is
disabled is still sent and credited.

APB3 slave
==========

The slave serves one access at a time. It adds wait states (``apb_pready`` at 0
in the access phase) while the access crosses into the core domain and back.
An access is counted in ``apb_pclk`` cycles from its setup cycle to the cycle in
which ``apb_pready`` is 1, both included, so an access without wait states
takes 2 cycles. With the core domain ready and no reset in between, an access
takes at most 16 cycles with ``core_clk`` at its 680 ps period. The crossing
costs core cycles as well, so at any ``core_clk`` period up to that of
``apb_pclk`` an access takes at most 22 cycles. At those periods the first
access after an APB reset takes at most 24 cycles, or 30 if the reset cut an
access, counted from the later of its setup cycle and the first cycle after
``apb_presetn`` rises. The specification derives these bounds in section
Configuration path. ``apb_pslverr`` is valid in the cycle in which
``apb_pready`` is 1. An access that ends with ``apb_pslverr`` changes
no register, and a failed read returns 0. Writes carry all 32 bits. Reads have
no side effects.

An access ends with ``apb_pslverr`` in these cases:

* the core domain is not ready when the access starts, as seen through the
  synchronizer (no wait state),
* a core reset cuts the access before the core domain has answered it,
* the address is unmapped (below),
* a write to a read-only word,
* a write refused by the register's own condition (below).

Register map
============

All words are 32 bits. The word address is ``apb_paddr[15:2]``.

``apb_paddr = input << 13 | slot << 7 | word << 2``

``input`` (0 to 7) is the router port number. Slots 0 to ``STREAMS``-1 (0 to 15)
are the streams of that input, and slot 63 is the port slot. Slots 16 to 62 and
unlisted words are unmapped. A bit that is not a field reads 0 and is ignored on
write. All registers reset to 0.

.. list-table:: Examples
   :header-rows: 1

   * - Register
     - Address
   * - ``TABLE`` of stream 5 of input 4
     - ``0x8280``
   * - ``CREDIT`` of branch 2 of stream 0 of input 1
     - ``0x2028``
   * - ``PORT_CONTROL`` of input 2
     - ``0x5F80``
   * - ``SENT`` of output 7
     - ``0xFF94``

Stream slot
-----------

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 10 56

   * - Word
     - Offset
     - Name
     - Access
     - Fields
   * - 0
     - ``0x00``
     - ``TABLE``
     - rw
     - ``[7:0]`` fork mask, bit b for router output b. ``[14:8]`` region base,
       0 to 127. ``[23:16]`` region size in flits, 1 to 128. ``[29:24]``
       downstream stream ID.
   * - 1
     - ``0x04``
     - ``CONTROL``
     - rw
     - ``[0]`` enable. ``[1]`` flush, which acts only while enable is 0.
   * - 2
     - ``0x08``
     - ``STATUS``
     - ro
     - ``[0]`` empty (occupancy is 0). ``[15:8]`` occupancy, the flits accepted
       and not yet credited upstream. ``[23:16]`` unread, the flits in the
       buffer not yet sent on to the crossbar.
   * - 8 to 15
     - ``0x20`` to ``0x3C``
     - ``CREDIT`` b
     - rw
     - ``[7:0]`` space left in the downstream region of branch b = word - 8,
       counted modulo 256.

``STATUS`` reads ``0x00000001`` after reset, because an empty stream has its
empty bit set.

A successful ``TABLE`` write also sets the stream's read and write pointers to
the new region base. A region runs from base to base + size - 1, and the
pointers wrap from its last entry to its first.

A stream with ``CONTROL.flush`` at 1 and ``CONTROL.enable`` at 0 sends its unread
flits nowhere. Each is discarded without a downstream credit and returns its
upstream credit as usual, after which the stream becomes empty. Flits sent on to
the crossbar before the flush keep their branches.

Port slot
---------

Slot 63 of input p.

.. list-table::
   :header-rows: 1
   :widths: 10 10 16 18 46

   * - Word
     - Offset
     - Name
     - Access
     - Fields
   * - 0
     - ``0x1F80``
     - ``PORT_CONTROL``
     - rw
     - ``[0]`` enable of input p.
   * - 1
     - ``0x1F84``
     - ``PORT_STATUS``
     - ro
     - ``[0]`` busy: a stream of input p has nonzero occupancy, or a flit is in
       the input's ingress or read pipeline, including a flit that is then
       dropped, until it is judged.
   * - 2
     - ``0x1F88``
     - ``DROPPED``
     - rw, write clears
     - ``[31:0]`` flits dropped at input p for a disabled port, a stream ID of
       ``STREAMS`` or more, or a disabled stream.
   * - 3
     - ``0x1F8C``
     - ``OVERFLOWED``
     - rw, write clears
     - ``[31:0]`` flits dropped at input p for a full region.
   * - 4
     - ``0x1F90``
     - ``ACCEPTED``
     - rw, write clears
     - ``[31:0]`` flits accepted at input p.
   * - 5
     - ``0x1F94``
     - ``SENT``
     - rw, write clears
     - ``[31:0]`` flits sent on output p. Each copy of a multicast flit counts
       on its own output.

The counts wrap at 2\ :sup:`32`. A write of any value clears the count.

Refused writes
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Word
     - Refused when
   * - ``TABLE``
     - The stream is enabled or not empty, or the size is 0 or more than 128,
       or base + size is more than 128, or the downstream stream ID is
       ``STREAMS`` or more.
   * - ``CONTROL``
     - The write sets enable while the fork mask in ``TABLE`` is 0.
   * - ``CREDIT`` b
     - The stream is enabled or not empty.
   * - ``STATUS``, ``PORT_STATUS``
     - Always, because they are read-only.

``CONTROL`` and ``PORT_CONTROL`` can be written at any time.

Configuration rules
===================

The hardware does not check the rules below. Software keeps them. The testbench
configures within them, except in runs that break one on purpose to show its
outcome.

#. Regions of the streams of one input that have a nonzero fork mask do not
   overlap.
#. For every output o and downstream stream ID d, at most one stream in the
   router, enabled or not, has bit o in its fork mask and d as its downstream
   stream ID. Software clears an old stream's fork mask before another stream
   takes its pair.
#. ``CREDIT`` b of a stream is loaded with the size of the region of its
   downstream stream at the receiver on output b, at most 128.
#. A stream's table and counters are rewritten, and its (output, downstream
   stream) pairs are given to another stream, only after every branch counter
   of the old stream is back at its loaded size. Two counters are exempt,
   because their credits will never return. The counter of a branch whose
   receiver disabled the stream is rewritten under rule 5, and the counter of a
   branch towards a neighbour that had a core reset is rewritten in that
   neighbour's recovery. No other branch of the stream is rewritten in either
   case.
#. A stream that was disabled is enabled again only after its sender has
   rewritten its counter for this input with ``TABLE.size``, because flits that
   arrive while the stream is disabled are dropped without a credit. The sender
   writes it only while the stream is disabled and empty at the sender and
   here. The stream is therefore disabled at the sender before it is disabled
   here, and enabled here before it is enabled at the sender.
#. A counter is written, and a stream or port is enabled, only when the link
   that carried the old traffic is quiet. At least L + 10 ``core_clk`` cycles
   pass from the edge at which a read samples ``STATUS.empty`` at one end of the
   link, or from the fall of ``core_rst_n`` at a neighbour, to the edge at which
   the write takes effect at the other end. L is the number of buffer stages in
   each direction of the link. A read ends at least 20 ns after it samples, so
   for L up to 19 a write that starts after the read has ended keeps this rule.
#. After a core reset of a router, every stream through it is restarted in the
   order of the recovery sequence in the specification, section Recovery after
   a core reset. Flushed streams are stopped from the tile that sends them, and
   streams are enabled again from downstream to upstream.

Resets
======

Core reset
----------

From the fourth rising edge of ``core_clk`` after ``core_rst_n`` falls until the
core domain is ready, all ``out_valid`` and ``in_credit`` pins are 0, and inbound
flits and returned credits are ignored. Until that edge flits and credits go on
leaving, at most one per cycle on each pin, and an inbound flit or credit may or
may not be taken. Everything taken is lost with the reset, because the reset
clears the tables, counters, enables, queues and buffers of the core domain.
``core_rst_n`` must be held low for at least 16 ``core_clk`` cycles with the
clock running.

The core domain is ready no earlier than the third and no later than the
sixteenth rising edge of ``core_clk`` after ``core_rst_n`` rises. A flit or
returned credit in the first cycle after the rise is ignored, with no count and
no credit. After the ready edge all ports and streams are disabled, so inbound
flits are dropped and counted in ``DROPPED`` until software enables them.

The APB slave judges an access at the end of its setup cycle by the core
domain's ready as it crossed the synchronizer about one ``apb_pclk`` period
before the access started. An access judged not ready ends in its access phase
with ``apb_pslverr`` and no wait state. Any other access is passed on to the
core domain and held with wait states until the core domain answers it. Ready
falls at the fourth rising edge of ``core_clk`` after ``core_rst_n`` falls, so
an access that starts after the fall, within four ``core_clk`` cycles plus two
``apb_pclk`` cycles of it, can still be passed on. It is then refused with
``apb_pslverr``, or served once the core domain is ready. An access passed on
before the fall ends as given under "Where requests meet".

An access that starts in the first ``apb_pclk`` cycle after ``core_rst_n`` rises
is always refused at once when ``core_rst_n`` was held low for at least 24
``core_clk`` cycles. After a shorter reset it is refused, or served once the
core domain is ready. An access that starts at least 16 ``core_clk`` cycles
plus four ``apb_pclk`` cycles after the rise is served. The specification
derives these windows in section Core reset.

APB reset
---------

While ``apb_presetn`` is low the core domain keeps its state and its traffic.
From the first rising edge of ``apb_pclk`` after ``apb_presetn`` falls,
``apb_pready`` and ``apb_pslverr`` are 0. The slave leaves reset on the second
or third rising edge of ``apb_pclk`` after ``apb_presetn`` rises. An access
that starts while ``apb_presetn`` is low, or in the first cycle after it rises,
is held with wait states until the slave has left reset, and is then served, or
refused with ``apb_pslverr`` if the core domain is not ready by then.
``apb_presetn`` must be held low for at least 4 ``apb_pclk`` cycles.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Heads of two or more inputs request one output in one cycle.
     - The output's round robin grants one of them, and the others wait. After
       reset input 0 has the first priority, then 1 to 7 in order. After a grant
       to input i the priority starts at input i+1 (modulo 8). Each output
       arbitrates independently, so a multicast head can be granted by some
       outputs and wait for others.
   * - Two or more streams of one input are ready to be sent on in one cycle.
     - The input's round robin takes one per cycle. After reset stream 0 has the
       first priority. After stream s is taken the priority starts at s+1
       (modulo ``STREAMS``).
   * - A flit is taken for sending and a credit returns on the same counter in
       one cycle.
     - Both apply, and the counter does not change.
   * - A software write to a ``CREDIT`` word and a returned credit on the same
       counter in one cycle.
     - The written value wins and the credit is lost. Rules 4 and 6 ensure that
       no credit is outstanding when the write is allowed. A flit cannot be taken
       in that cycle, because the stream is empty.
   * - An APB write to a stream's words while the stream receives flits.
     - ``TABLE`` and ``CREDIT`` writes are refused while the stream is enabled
       or not empty. A ``CONTROL`` or ``PORT_CONTROL`` write takes effect at one
       edge. Flits that reach the input pin before the access starts are judged
       with the old value and flits that reach it after the access completes
       with the new one. For flits in between the order is free. Disabling a
       stream or port does not affect flits already accepted.
   * - An APB read of ``STATUS``, ``PORT_STATUS``, a count or a ``CREDIT`` word
       while it changes.
     - The read returns the value at one edge between the start and the end of
       the access. A ``CREDIT`` word then counts every flit taken for sending up
       to that edge. The order is free.
   * - A write that clears a count and an increment of it in one cycle.
     - The clear wins and the event is not counted. For events during the
       access the order is free.
   * - A read and a write of one SRAM address.
     - Never happens. A write goes to the free entry at the region's write
       pointer. A read goes to an unread entry, which stays occupied until its
       upstream credit leaves, at least five cycles after the read. Regions do
       not overlap (rule 1). If software breaks rule 1, the data of both streams
       is undefined.
   * - An APB reset during an access.
     - The master's access is abandoned. A write is executed once or not at all,
       and a read has no effect. The next access after the reset waits until the
       core domain has finished the old handshake. Reading the word back shows
       whether a cut write took effect.
   * - A core reset during an access.
     - An access passed on to the core domain before ``core_rst_n`` falls ends
       at the latest 16 ``core_clk`` cycles plus four ``apb_pclk`` cycles after
       ``core_rst_n`` rises. It ends with ``apb_pslverr``, unless the core
       domain had answered it before its reset, in which case it ends with that
       answer. The register it addressed holds its reset value afterwards. An
       access passed on after the fall is given under "Resets".
   * - An access in the first cycle after a reset ends.
     - The access is held, served or refused as given under "Resets" for each
       reset. Flits and returned credits in the first ``core_clk`` cycle after a
       core reset are ignored.
   * - A flit for a full region.
     - Dropped, counted in ``OVERFLOWED``, not written and not credited. The
       buffered flits and the occupancy do not change.
   * - A flit for a disabled stream.
     - Dropped, counted in ``DROPPED``, not credited. Flits accepted earlier
       drain and are credited.
   * - A flit for a disabled port.
     - Dropped and counted in ``DROPPED`` on the ungated clock, also while the
       input's clock gate is closed, and not credited. The port enable that
       counts is the one held in cycle 1, the cycle after the flit is on the pin,
       which also decides whether the gate opens for it.
   * - A stream ID of ``STREAMS`` or more.
     - On an inbound flit the flit is dropped and counted in ``DROPPED``. In an
       APB address (slot ``STREAMS`` to 62) the access ends with
       ``apb_pslverr``. As a downstream stream ID in a ``TABLE`` write the write
       is refused. On a returned credit it matches no stream and is ignored.
       The input number in an address has three bits, so any value names a
       router port.
   * - A returned credit for a disabled stream.
     - It is counted like any other. It matches every stream, enabled or not,
       whose fork mask holds the output and whose downstream stream ID equals
       ``out_credit_stream``. A credit that matches no stream is ignored.
   * - A flush set while flits of the stream are in the crossbar.
     - Those flits keep their branches and are sent. Only flits still unread
       are discarded. A discarded flit returns its upstream credit after the
       credits of the flits accepted before it.
