Lucerne-FHR interface specification
===================================

Lucerne-FHR replays recorded O-RAN user-plane sections into a radio unit over
eight fronthaul ports. You give it sections on the 512-bit ingest stream, and it
compresses each one to block floating point, wraps it in Ethernet, eCPRI and
O-RAN headers and sends it on its port inside the section's transmit window.
This document gives everything that can be seen at the ports of the two
hardened levels, ``fhr_top`` and ``fhr_port``, and at the registers. A
testbench needs nothing else.

Byte ``k`` of a stream word is ``tdata[8k+7:8k]``. Multi-byte register and
descriptor fields are little-endian. Fields copied into the frame keep the
network (big-endian) order they have on the wire.

Top-level ports
---------------

``N`` is the port number, 0 to 7. Every port named ``egressN_*``,
``port_clk_25_N``, ``port_clk_10_N`` and ``port_rst_n_N`` exists once for each
``N`` as a separate scalar or vector port.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - core_clk
     - in
     - 1
     -
     - 850 MHz core clock
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - ingest_tdata
     - in
     - 512
     - core_clk
     - ingest data
   * - ingest_tkeep
     - in
     - 64
     - core_clk
     - byte enables, ignored on fragments. On a configuration packet bytes 0
       to 11 must be enabled, or it gets MALFORMED, and the other bits are
       ignored.
   * - ingest_tuser
     - in
     - 19
     - core_clk
     - fragment flags and eAxC ID, see below
   * - ingest_tlast
     - in
     - 1
     - core_clk
     - last beat of a fragment or configuration packet
   * - ingest_tvalid, ingest_tready
     - in, out
     - 1
     - core_clk
     - AXI4-Stream handshake
   * - resp_tdata
     - out
     - 32
     - core_clk
     - response words
   * - resp_tkeep
     - out
     - 4
     - core_clk
     - always 4'hF
   * - resp_tlast, resp_tvalid, resp_tready
     - out, out, in
     - 1
     - core_clk
     - AXI4-Stream
   * - time_clk
     - in
     - 1
     -
     - 122.88 MHz timing reference clock
   * - time_rst_n
     - in
     - 1
     - async
     - time-domain reset, active low
   * - time_ref_valid
     - in
     - 1
     - time_clk
     - the reference is locked
   * - time_ref_symbol
     - in
     - 32
     - time_clk
     - the reference's time of this edge, in time_clk ticks
   * - port_clk_25_N, port_clk_10_N
     - in
     - 1
     -
     - 390.625 MHz and 156.25 MHz clocks of port N
   * - port_rst_n_N
     - in
     - 1
     - async
     - port N reset, active low
   * - egressN_clk
     - out
     - 1
     -
     - the selected port clock of port N; the egress stream's clock
   * - egressN_tdata
     - out
     - 64
     - egressN_clk
     - frame bytes
   * - egressN_tkeep
     - out
     - 8
     - egressN_clk
     - byte enables, contiguous from byte 0
   * - egressN_tuser
     - out
     - 1
     - egressN_clk
     - abort, valid with tlast
   * - egressN_tlast, egressN_tvalid, egressN_tready
     - out, out, in
     - 1
     - egressN_clk
     - AXI4-Stream
   * - scan_clk
     - in
     - 1
     -
     - 100 MHz shift clock
   * - test_mode, scan_en
     - in
     - 1
     -
     - 0 in functional use
   * - scan_in, scan_out
     - in, out
     - 18
     - scan_clk
     - scan chains, see Test

``egressN_clk`` is a copy of the clock that runs port N's egress registers,
after the rate mux. The MAC must sample and drive the egress stream on it, and
never on ``port_clk_25_N`` or ``port_clk_10_N`` directly, because only this
clock shows the exact edge at which the rate changes.

Ingest stream
-------------

The ingest stream carries two kinds of packets, told apart by TUSER, which is
sampled on the first beat of each packet and must not change before tlast.

.. list-table::
   :header-rows: 1

   * - TUSER bits
     - Field
     - Meaning
   * - [0]
     - config
     - 1 for a configuration packet, 0 for a section fragment
   * - [1]
     - first
     - this fragment is the first of its section
   * - [2]
     - last
     - this fragment is the last of its section
   * - [18:3]
     - eaxc_id
     - the 16-bit eAxC ID of the section

Sections and fragments
~~~~~~~~~~~~~~~~~~~~~~

A section is a header word followed by its I/Q words. The header word is the
first beat of the section's first fragment.

.. list-table:: Header word
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 3
     - symbol time ``T``, in time_clk ticks, little-endian
   * - 4 to 11
     - eCPRI header as captured: common header (4 bytes), ecpriPcid (2), ecpriSeqid (2)
   * - 12 to 15
     - O-RAN radio application common header, wire order
   * - 16 to 19
     - O-RAN section header (sectionId, rb, symInc, startPrbu, numPrbu), wire order
   * - 20 to 63
     - zero, ignored

The section carries ``P`` PRBs, where ``P`` is numPrbu, or 273 when numPrbu is 0.
The ``12P`` resource elements follow in order, 16 to a word: RE ``k`` lies in
word ``1 + k/16``, lane ``k mod 16``, with I in bits ``[32*lane+15:32*lane]`` and
Q in bits ``[32*lane+31:32*lane+16]``, both 16-bit two's complement. A section
therefore takes ``1 + ceil(12P/16)`` ring words (19 for 24 PRBs, 206 for 273).
Unused lanes of the last word are ignored. Words after those that the ``P``
PRBs need are read and ignored.

A section is sent as fragments of at most 16 beats, each ending with tlast. Its
first fragment has first set, its last fragment has last set, and a section of
one fragment has both. Every beat is written to one word of the section's ring.

Fragments of different ports may interleave freely. Every fragment of a section
must arrive before any fragment of another section of the same port, because
the port's scheduler finishes one section before it starts the next and cannot
read a ring whose turn has not come. A stream that breaks this rule can stall
the ingest until the port is reset.

Lookup and discard
~~~~~~~~~~~~~~~~~~

The eAxC table has 64 entries. Entry ``i`` belongs to port ``i/8`` and its local
eAxC ``i mod 8``, and holds a 16-bit eAxC ID and an enable bit. A fragment goes
to the lowest-numbered enabled entry whose ID equals TUSER's eaxc_id.

A fragment is discarded, one count per beat in ``DISCARD_COUNT``, when:

* no enabled entry matches its ID;
* its port is in reset (``port_rst_n_N`` low, as seen in the core domain) when
  the lookup reaches the fragment's first beat;
* an earlier fragment of the same section was discarded, or the section's first
  fragment was never accepted. Discarding lasts through the fragment that has
  last set.

The lookup reaches a fragment's first beat in the cycle after
``ingest_tready`` took it, or later while the ingest waits, and the whole
fragment follows the port state seen there. A later beat that must wait on its
full ring while its port is in reset is discarded instead, with the rest of
its fragment and a count for each beat, so the stream behind it moves on.

If a section had words written to its ring before its fragments began to be
discarded, the ring gets an abort mark at that point. A write that disables
the entry or changes its ID marks the ring at once, when it takes effect, and
the rest of the section is discarded even if the entry is enabled again. The
section is then read up to the mark and sent as an aborted frame.

Ring
~~~~

Each eAxC has a ring of 32 words and at most four sections. A fragment beat
whose ring is full, or that would start a fifth section, waits, and so does the
whole ingest stream behind it. Only an enabled eAxC that is not in reset can
hold the stream in this way, and it frees space as its sections are sent.

Flow control
~~~~~~~~~~~~

``ingest_tready`` rises at the third core_clk edge after core_rst_n is
released, or at the fourth when the release falls within the synchronizer's
capture window, so the first beat can be taken at the edge after. It stays
high as long as no beat that the ingest has taken must wait. The ingest holds
at most the three beats that it took last. One of them must wait only while:

* it belongs to a configuration packet that has not been carried out. A
  packet is carried out, and the stream behind it moves on, as soon as its
  response is offered, which waits until every earlier response has been
  taken;
* it is a fragment beat for a ring that is full, or the header word of a
  fifth section in its ring;
* it closes an open section with an abort mark, which takes a cycle of its
  own: the first fragment of a section whose eAxC still has an open section,
  or a fragment of an open section whose port is in reset;
* it is an item for a port that is reading its rings, because a ring read
  takes the port's SRAM pair before a write. The beat taken before the three
  counts here as well, since its write can hold the next one. A port reads
  its rings from the time one of its sections becomes eligible until that
  section's frame has left the egress.

In every other cycle ``ingest_tready`` is high, however many sections the
other rings hold.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A configuration packet is one beat with tlast set and TUSER config set.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - opcode: 8'h01 write, 8'h02 read
   * - 1
     - zero, ignored
   * - 2 to 3
     - tag, returned in the response
   * - 4 to 7
     - register address
   * - 8 to 11
     - write data

Packets take effect in stream order: a write affects every section whose first
beat comes after the packet and no section whose first beat comes before it.
A packet of more than one beat, or with another opcode, gets a MALFORMED
response, and its remaining beats are dropped without a count in
``DISCARD_COUNT``.

Responses
---------

Every configuration packet gets exactly one response of two words, in the order
of the packets.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [7:0]
     - opcode of the request
   * - 0
     - [15:8]
     - status: 0 OK, 1 BAD_ADDRESS, 2 REFUSED, 3 MALFORMED
   * - 0
     - [31:16]
     - tag of the request
   * - 1
     - [31:0]
     - read data, zero for a write or an error; tlast set

A configuration packet behind a response held by ``resp_tready`` waits at the
ingest, with the stream behind it.

Registers
---------

Addresses select a top register when bits [31:12] are 0, and a register of port
``p`` when bits [31:12] are 1 and bits [11:8] are ``p``. Other addresses return
BAD_ADDRESS, and so do writes to read-only registers and reads of RING_RESET.
Bits not listed read as 0.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000 + i
     - EAXC_ENTRY[i]
     - RW
     - 0
     - [15:0] eAxC ID, [16] enable
   * - 0x0200 + i
     - RING_RESET[i]
     - W
     -
     - any data: empty the ring of entry i
   * - 0x0300 + i
     - RING_STATUS[i]
     - R
     - 0
     - [5:0] words in the ring, [10:8] sections in the ring
   * - 0x0400
     - DISCARD_COUNT
     - R
     - 0
     - beats discarded, wraps
   * - 0x0401
     - TIME_STATUS
     - R
     - 0
     - [0] core_time valid
   * - 0x0402
     - CORE_TIME
     - R
     -
     - the current core_time
   * - 0x0403
     - VERSION
     - R
     - 0x4648_0001
     - constant

RING_RESET is REFUSED while entry i is enabled. Otherwise the top waits until
the port has finished every read that it issued on that ring, empties the ring
on both sides, and then sends the response. The response is never sent before
the ring is empty.

Port registers
~~~~~~~~~~~~~~

Offsets from 0x1000 + 0x100 * p.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - RATE_SELECT
     - RW
     - 0 by core_rst_n and port_rst_n together
     - [0] 0 for 25G on port_clk_25, 1 for 10G on port_clk_10
   * - 0x01
     - ETH_DST_HI
     - RW
     - 0
     - [15:0] destination MAC bytes 0 and 1, as sent
   * - 0x02
     - ETH_DST_LO
     - RW
     - 0
     - [31:0] destination MAC bytes 2 to 5, byte 2 in [31:24]
   * - 0x03
     - ETH_SRC_HI
     - RW
     - 0
     - [15:0] source MAC bytes 0 and 1
   * - 0x04
     - ETH_SRC_LO
     - RW
     - 0
     - [31:0] source MAC bytes 2 to 5
   * - 0x05
     - VLAN_TCI
     - RW
     - 0
     - [15:0] VLAN tag control information
   * - 0x06
     - LEAD_TIME
     - RW
     - 16
     - [15:0] lead ``L`` in ticks, see Scheduling
   * - 0x08 + e
     - MANTISSA_WIDTH[e]
     - RW
     - 9
     - [3:0] udIqWidth of local eAxC e, 1 to 15, 0 meaning 16
   * - 0x10 + e
     - WINDOW_OPEN[e]
     - RW
     - 0x0200
     - [15:0] ticks before ``T`` at which local eAxC e's window opens
   * - 0x18 + e
     - WINDOW_CLOSE[e]
     - RW
     - 0x0040
     - [15:0] ticks before ``T`` at which the window closes
   * - 0x20 + e
     - SECTIONS_SENT[e]
     - R
     - 0 by core_rst_n
     - frames of local eAxC e whose first beat reached the egress, whole or
       aborted, wraps
   * - 0x30
     - LATE_COUNT
     - R
     - 0 by port_rst_n
     - sections dropped as late, wraps

The five Ethernet registers are written only while every eAxC of the port is
disabled and its rings are empty; otherwise the write is REFUSED. An accepted
write is answered at once. Its first response word can be taken at most 24
core_clk edges after the edge that took the packet, unless an earlier
response is still owed or a fragment beat ahead of the packet waits at the
ingest. Frames whose words had left the rings when the write was accepted may
still be in flight, and they keep the header that they were built with. Every
section whose header word is written after the write takes the new value,
and the first of them waits until the frames in flight have left the
compressor and the packer. A frame's Ethernet header is therefore never mixed
from two settings.

LATE_COUNT is a copy of the port-domain counter that the core side refreshes
continuously through a handshake. A read returns the copy at once and never
waits for the port, even when the port is in reset.

A write to RATE_SELECT switches the port's clock under traffic. The egress
domain sees only a pause in its clock: no beat is lost or repeated, and no
pulse on ``egressN_clk`` is shorter than half a port_clk_25 period (1280 ps).
RATE_SELECT keeps its value through a reset of one domain alone and returns
to 0 (25G) only when port_rst_n_N and core_rst_n are asserted together
(Resets, below).

Window tables, the Ethernet header and the mantissa width reach the partition
in stream order with the ring notices, so each section takes the values in
force when its header word was written. A LEAD_TIME write applies at once, to
the sections in the rings as well.

Scheduling and transmission
---------------------------

Windows
~~~~~~~

When a section's header word is written, the partition computes its window from
the header's symbol time ``T`` and the window table of its eAxC::

    open  = T - WINDOW_OPEN[e]
    close = T - WINDOW_CLOSE[e]

All times are 32-bit tick counts compared modulo 2^32: ``a`` is before ``b``
when ``a - b``, read as a signed number, is negative.

Order of release
~~~~~~~~~~~~~~~~

Each port sends one section at a time, in full. Among the head sections of its
eight eAxC, the scheduler starts the one with the earliest window opening that
is eligible, taking the lower local eAxC on a tie. A section is eligible when
its eAxC is enabled, core_time is valid, ``core_time`` is not before
``open - L``, and its header word is in the ring. Once started, a section is
read to its end or its abort mark before any other section of the port is
started, even if its eAxC is disabled meanwhile.

A section arrives at the gate in the port domain ahead of its window. The gate
holds it until the port time is not before ``open`` and sends it then. A section
that reaches the head of the gate when the port time is after ``close`` is
dropped and counted in LATE_COUNT. A section that waits at the gate is dropped
and counted in the same way once the port time is after ``close``, so the gate
sends a section only at a port time that is neither before ``open`` nor after
``close``, and never sends one whose window closes before it opens. While
core_time is invalid no section is released or counted, and sections wait.

Egress frame
~~~~~~~~~~~~

A frame is sent as consecutive 8-byte beats, ``tkeep`` all ones except on the
last beat, where it covers the remaining bytes from byte 0.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 5
     - destination MAC (ETH_DST_HI, ETH_DST_LO)
   * - 6 to 11
     - source MAC (ETH_SRC_HI, ETH_SRC_LO)
   * - 12 to 13
     - 0x81, 0x00
   * - 14 to 15
     - VLAN_TCI, high byte first
   * - 16 to 17
     - 0xAE, 0xFE
   * - 18
     - 0x10 (eCPRI revision 1, no concatenation)
   * - 19
     - 0x00 (IQ data)
   * - 20 to 21
     - payload size ``14 + P(1 + 3W)``, high byte first
   * - 22 to 23
     - ecpriPcid, copied from header bytes 8 and 9
   * - 24
     - ecpriSeqid, the eAxC's 8-bit count of sections read, 0 after core
       reset. A section dropped as late or at a port reset leaves a gap.
   * - 25
     - 0x80 (E bit set, subsequence 0)
   * - 26 to 29
     - O-RAN common header, copied from header bytes 12 to 15
   * - 30 to 33
     - section header, copied from header bytes 16 to 19
   * - 34
     - udCompHdr: udIqWidth in [7:4], 0x1 (block floating point) in [3:0]
   * - 35
     - zero
   * - 36 onwards
     - ``P`` compressed PRBs of ``1 + 3W`` bytes

``W`` is the section's mantissa width (16 where udIqWidth is 0). The frame is
``36 + P(1 + 3W)`` bytes long.

Block floating point
~~~~~~~~~~~~~~~~~~~~

Each PRB's 24 values (I and Q of 12 REs) are compressed together.

1. Take each value's magnitude as ``v`` for ``v >= 0`` and ``-v - 1`` (bitwise
   NOT) for ``v < 0``, and let ``m`` be the largest of the 24.
2. Let ``b`` be the number of bits of ``m`` (0 for ``m = 0``). The exponent is
   ``e = max(0, b + 1 - W)``, from 0 to ``16 - W``.
3. Each value becomes ``(v + 2^(e-1)) >>> e`` for ``e > 0`` and ``v`` for ``e = 0``,
   computed without overflow and then saturated to ``-2^(W-1) .. 2^(W-1) - 1``.

A compressed PRB is one byte with the exponent in bits [3:0] and zero above,
then the 24 mantissas in the order I0, Q0, I1, Q1 to Q11, each ``W`` bits,
most significant bit first, packed without gaps into ``3W`` bytes.

Aborted frames
~~~~~~~~~~~~~~

A frame that cannot be finished ends with a beat with tlast and tuser (abort)
set, and the MAC must discard it. This happens when its section reaches an abort
mark, when its last word comes before all ``P`` PRBs are complete, and when a
reset cuts a frame that has started on the egress. The closing beat may carry
no valid byte (``tkeep`` zero). A section cut before its first beat reached the
egress is not sent at all. SECTIONS_SENT counts every frame whose first beat
reached the egress, aborted ones included. A section dropped as late, dropped
at the egress FIFO during a port reset or cut before its first beat is not
counted.

Throughput
~~~~~~~~~~

The compressor takes two REs a cycle (``RE_PER_CYCLE``), so a port keeps its
25G line rate down to a mantissa width of 8 bits. Below 8 bits the compressor
sets the rate, about 14.7 Gb/s a port at 4 bits. The sustained workload with
9-bit mantissas, every port at 25G and the MAC always ready reaches 190 Gb/s
of egress bytes over the eight ports, 95% of line rate.

Time
----

The time domain counts time_clk ticks in a free-running 32-bit register. In the
first cycle with ``time_ref_valid`` high after a reset, or after
``time_ref_valid`` was low, the difference between ``time_ref_symbol`` and that
count is taken as the offset and sent to the core domain by handshake. The core
domain loads the offset only while its time is invalid. ``core_time`` is the
count plus the offset. The count crosses to the core as a Gray code and passes
a two-stage synchronizer, a two-stage decode to binary and the offset add. A
count value appears in ``core_time`` three core_clk cycles after it leaves the
synchronizer. ``core_time`` is valid from the offset load until
``time_ref_valid`` falls or the time domain is reset. Each partition passes
core_time into its port domain as a Gray code and sees it as valid 50 core_clk
cycles and three port cycles after the last load. After every pause of a port
clock, in a rate switch or a reset at 10G, the port counts its time as
invalid on the first five edges, and from then on only once it has sampled
the time valid on three edges after the pause. A loss of time or a new load
inside the pause therefore takes effect before any section is judged.

time_clk must run through every core and time reset and whenever time_rst_n is
high. Hold time_rst_n low while the reference's clock is absent.

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and
released through a two-stage synchronizer in its own clock. Every crossing is
reset as a unit: a reset on either side holds both halves in reset until both
have seen it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
   * - core_rst_n
     - 50 ns
     - the top's core logic, the rings' pointers, all registers but RATE_SELECT
       and LATE_COUNT, each partition's core side and the core half of every
       crossing, with the port half of the egress FIFO and late-count crossings;
       with port_rst_n_N together, RATE_SELECT of port N
   * - time_rst_n
     - 30 ns
     - the tick count and offset handshake; core_time becomes invalid
   * - port_rst_n_N
     - 50 ns
     - port N's egress, gate, LATE_COUNT and the port half of its crossings,
       with their core halves; with core_rst_n together, RATE_SELECT

A reset reaches the far side of each crossing through a plain two-stage
synchronizer, so it must stay low for three edges of the slowest clock on that
far side. For core_rst_n and port_rst_n_N this is a port clock that is being
switched into 10G, which pauses for up to 24.32 ns before its first 6.4 ns
period, giving 24.32 + 3 x 6.4 = 43.52 ns, rounded up to 50 ns. time_rst_n
reaches only the time and core domains, and three time_clk edges take 24.4 ns,
rounded up to 30 ns. Every synchronous-reset register behind a synchronizer
then sees at least two clock edges in reset.

Both port clocks of port N must run from the assertion of each reset of port
N until its release, so a power-up reset begins only once they run.

During a reset of one domain alone:

* core_rst_n: ``ingest_tready`` and ``resp_tvalid`` are low. Each port ends a
  frame in progress on the egress with an abort beat and then sends nothing
  until new sections arrive. The port clocks keep their rates.
* time_rst_n: core_time is invalid, so no section is released or counted late.
  Traffic otherwise continues, and sections wait in the rings and the FIFOs.
* port_rst_n_N: ``egressN_tvalid`` is low and RATE_SELECT keeps its value. A
  port at 25G keeps its clock through the reset. A port at 10G gets two or
  three slow edges in reset, then its clock stops until the reset ends and
  restarts at 10G through the handshake of the glitch-free mux, with no
  configuration write. Through the stop and the restart no pulse on
  ``egressN_clk`` is shorter than half a port_clk_25 period (1280 ps). A
  frame cut by the port reset gets no abort beat, because the MAC that drives
  the reset discards it. Fragments for port N are discarded at the ingest
  (Lookup and discard), and sections that its scheduler reads are dropped at
  the egress FIFO's write side. After the reset the FIFO accepts data again
  only from the start of a section, and the scheduler continues with the
  sections still in the rings.

No port accepts a transfer while the logic behind it is in reset. A transfer in
the first cycle after a reset ends is accepted normally.

RATE_SELECT and the two resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

RATE_SELECT of port N returns to 0 (25G) only when core_rst_n and
port_rst_n_N are asserted together, as at power-up. A reset of either domain
alone leaves it as it was, so a port that was at 10G sends at 10G again after
the reset with no configuration write.

* Together: each reset is low for at least its minimum low time (50 ns) and
  the two low times overlap by at least 50 ns. RATE_SELECT is then 0 when
  both are released, and the port restarts at 25G.
* The partition sees core_rst_n through its reset synchronizer, which asserts
  at once, and port_rst_n_N through a two-stage synchronizer in core_clk, and
  clears RATE_SELECT in any core_clk cycle in which it sees both. An overlap of
  at least three core_clk periods (3.53 ns) always clears it.
* A shorter overlap, under 3.53 ns, may or may not clear it. RATE_SELECT then
  holds either its old value or 0, and the port's clock follows the value held
  through the handshake of the glitch-free mux, with no pulse shorter than
  half a port_clk_25 period.
* Staggered resets, with the second asserted at least three core_clk periods
  (3.53 ns) after the first is released, are two resets of one domain alone:
  RATE_SELECT keeps its value. A shorter gap counts as a short overlap, since
  the partition sees the port reset two to three core_clk cycles after the
  pin.

Where a request meets a reset:

* A RATE_SELECT write during a port reset alone is accepted, since the core
  side is out of reset, and answered as usual. The value written is kept and
  the port leaves the reset at the rate written. A port at 25G written to
  10G stops its clock once the write reaches the rate mux, as a port at 10G
  does in reset, and restarts at 10G when the reset ends. A port at 10G
  written to 25G may restart on port_clk_25 before its reset ends. A write in
  the same core_clk cycle as the port reset is first seen is kept as well.
* A write during a core reset is not accepted: ``ingest_tready`` is low and
  the partition's configuration interface is in reset.
* A RATE_SELECT write in the first cycle after both resets are released is
  accepted and kept, whichever release the partition sees first, because the
  clear needs the core reset to be seen in the same cycle.
* A RATE_SELECT read in the first cycle after a reset of one domain alone
  returns the kept value. A fragment for port N is still discarded at the
  ingest until the core domain sees port_rst_n_N released, two to three
  core_clk cycles after the pin rises (Lookup and discard).

Test
----

Every clock root passes a test mux that selects scan_clk while test_mode is 1.
Clock gates are enabled by test_mode. Scan chains stay within one clock domain
and one level.

.. list-table::
   :header-rows: 1

   * - Chain
     - Level
     - Domain
   * - scan_in[0], scan_out[0]
     - fhr_top
     - core_clk
   * - scan_in[1], scan_out[1]
     - fhr_top
     - time_clk
   * - scan_in[2+2p], scan_out[2+2p]
     - u_port{p}
     - core_clk
   * - scan_in[3+2p], scan_out[3+2p]
     - u_port{p}
     - port clock

Partition ports
---------------

``fhr_port`` has the egress, port clock, test and core clock ports of the top
without the port number (``egress_clk``, ``egress_tdata`` and so on,
``scan_in[1:0]``, ``scan_out[1:0]``) and the core-side ports below. Each is
registered on its own side of the boundary. Every signal is in core_clk.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ring_rd_valid
     - out
     - 1
     - read request
   * - ring_rd_addr
     - out
     - 8
     - {local eAxC, word}
   * - ring_rd_data
     - in
     - 512
     - the SRAM pair's output, valid ``READ_LATENCY`` (3) cycles after the request
   * - ring_wr_valid
     - in
     - 1
     - a notice
   * - ring_wr_kind
     - in
     - 2
     - 0 word written, 1 ring reset, 2 abort mark
   * - ring_wr_eaxc
     - in
     - 3
     - local eAxC
   * - ring_wr_first, ring_wr_last
     - in
     - 1
     - the word is the section's header word, or its last word
   * - ring_wr_time
     - in
     - 32
     - ``T`` with the header word's notice
   * - ring_free_valid
     - out
     - 1
     - a word has been read and its place may be written
   * - ring_free_eaxc
     - out
     - 3
     - local eAxC
   * - ring_free_first
     - out
     - 1
     - the freed word was a header word (one section fewer in the ring)
   * - ring_free_reset
     - out
     - 1
     - acknowledges a ring reset (no word freed)
   * - cfg_valid, cfg_write
     - in
     - 1
     - configuration request and its direction
   * - cfg_addr
     - in
     - 8
     - register offset
   * - cfg_wdata
     - in
     - 32
     - write data
   * - cfg_rvalid
     - out
     - 1
     - response to a request, reads and writes alike
   * - cfg_rdata
     - out
     - 32
     - read data
   * - cfg_rerror
     - out
     - 1
     - bad address
   * - cfg_eaxc_enable
     - in
     - 8
     - enable bits of the port's eight entries
   * - core_time, core_time_valid
     - in
     - 32, 1
     - the core timestamp
   * - port_active
     - out
     - 1
     - the port side is out of reset, in core_clk

A read request registered at edge ``k`` has its data on ``ring_rd_data`` for
the partition's input register at edge ``k + 3``. A section whose header
notice the top registers at edge ``k`` can be started by a read request
registered at edge ``k + 6`` or later. The top sends notices, ring resets and
configuration requests from one ordered queue per column, so the partition
sees them in stream order. At most one of ``ring_wr_valid`` and ``cfg_valid``
is high in a cycle. A request registered by the top at edge ``k`` is answered
on ``cfg_rvalid`` at edge ``k + 2``. A ring reset is applied once the eAxC
is disabled, every read issued on its ring has returned and the section being
read from it, if any, has ended, and is then acknowledged by
``ring_free_reset``. The ring then holds no word on either side.

``core_time_valid`` is low while core_rst_n or time_rst_n is low and until the
timing unit loads an offset after the release. Once it falls, it stays low for
at least two time_clk periods less two core_clk periods (13.9 ns at 850 MHz).
The partition needs one core_clk cycle of it. Its port side counts the time as
invalid from that cycle until core_time_valid has been high for 50 core_clk
cycles (50 ns at 1 GHz), so a port clock that pauses for up to 24.32 ns in a
switch into 10G still samples the loss on three of its 6.4 ns edges.
