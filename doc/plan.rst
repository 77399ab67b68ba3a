Lucerne-FHR design plan
=======================

Lucerne-FHR replays recorded O-RAN user-plane sections into a radio unit over
eight 25/10GbE fronthaul ports. It is built in ASAP7 as two hardened levels.
``fhr_port`` is the port partition and is placed eight times (``u_port0`` to
``u_port7``). ``fhr_top`` is the shared top. It contains the ingest, the
configuration unit, the timing unit, the eight ring columns and their sixteen
``fakeram7_256x256`` SRAMs. Synthesis counts 29,455 cells in each partition
and 26,239 in the top's own logic, about 262,000 in all (run 38), against the
requirements' estimates of 23,000 and 15,000 (see `Sizes`_).

What can be seen at the ports and registers is given in the Lucerne-FHR
interface specification, which is binding.

Data flow
---------

Sections enter the top on the 512-bit ingest stream as decompressed 16-bit
I/Q with their eCPRI and O-RAN headers. A section longer than 16 ring words
arrives as fragments of at most 16 beats. The sender interleaves fragments of
different ports in transmit order, so that no port waits behind another port's
long section, and it sends the fragments of one port's section back to back.

The ingest looks up the fragment's eAxC ID in the 64-entry table, which gives
the port and the local eAxC, and writes each beat into one word of that eAxC's
ring. The ring lives in the port's SRAM pair in the top. For each word written,
the top sends a write notice to the partition, which reads the words back
across the boundary when its scheduler grants them. The partition compresses
each section to block floating point, builds its Ethernet, eCPRI and O-RAN
headers, packs the frame into 64-bit words and passes it through an
asynchronous FIFO into the port clock. There a gate holds the frame until its
transmit window opens, and the egress sends it to the MAC.

Configuration packets are decoded in the top. They write the eAxC table and the
ring controls in the top, and they travel to a partition on the column's
ordered queue, together with the notices, when they address a port register.
Each packet gets one response on the 32-bit response stream.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 60

   * - Unit
     - Level
     - Clock
     - Job
   * - ingest
     - top
     - core
     - skid buffer, header parse, eAxC lookup, discard rules, abort marks,
       and the write-data pipeline that broadcasts each beat to the eight
       columns in two register stages
   * - configuration
     - top
     - core
     - packet decode, top registers, requests to the partitions, responses
   * - ring column
     - top
     - core
     - the column's ordered queue and write register, read and write
       arbitration with reads first, ring pointers and fill counts, the ring
       reset handshake
   * - SRAM pair
     - top
     - core
     - two macros, A and B, used as one 256 x 512-bit memory
   * - timing unit
     - top
     - time, core
     - tick count, reference offset and the Gray crossing to ``core_time``
   * - section tracker
     - partition
     - core
     - section descriptors per eAxC, word availability, ring reset, free
       notices
   * - scheduler
     - partition
     - core
     - earliest-window selection over eight eAxC, one read granted a cycle
   * - read buffer
     - partition
     - core
     - ring words returned from the top, limited by ``READ_CREDITS``
   * - compressor
     - partition
     - core
     - block floating point per PRB (exponent, shift, round, saturate)
   * - header builder
     - partition
     - core
     - Ethernet, eCPRI and O-RAN headers and the sequence numbers
   * - packer
     - partition
     - core
     - headers and compressed PRBs into 64-bit words
   * - egress FIFO
     - partition
     - core to port
     - 32 entries with Gray pointers
   * - gate
     - partition
     - port
     - window check, late count
   * - egress
     - partition
     - port
     - 64-bit AXI4-Stream to the MAC

Memories and the ring protocol
------------------------------

Ring words
~~~~~~~~~~

Each port has two ``fakeram7_256x256`` macros. A ring word is the 256 bits of
A followed by the 256 bits of B at one address, and the address is
``{local eAxC, word}``. Each eAxC therefore has a ring of 32 words (2 KB),
which holds at most four sections.

Reads have priority over writes at the pair. A write that meets a read waits
in the column's write register, and ``ingest_tready`` falls only while that
register is still full or the target ring is full. The read credits limit a
port's reads to short bursts, so a write waits only a few cycles.

The kit's behavioural model of the macro ORs each write into the old word, so
a ring word that is reused reads as the OR of two sections. Every simulation of
the project therefore uses the project's own model of the macro
(``sim/fakeram7_256x256.sv``), which overwrites the word and returns the old
word on a read during a write.

Notices
~~~~~~~

The write pointer of each ring lives in the top and the read pointer in the
partition. The two sides keep each other informed with notices.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Notice
     - Direction
     - Meaning
   * - word written
     - top to partition
     - one ring word has been written. ``first`` marks the header word,
       which carries ``T``, and ``last`` the section's last word.
   * - abort mark
     - top to partition
     - the section being written on this ring ends at the words already
       noticed and is sent as an aborted frame
   * - ring reset
     - top to partition
     - empty this ring once it is safe
   * - configuration request
     - top to partition
     - a port register access, answered on ``cfg_rvalid``
   * - free
     - partition to top
     - one word has been captured by the partition and may be written.
       ``first`` marks a header word, so the ring holds one section fewer.
   * - ring reset acknowledge
     - partition to top
     - the ring is empty on the partition's side

The top sends notices and configuration requests from one ordered queue per
column, so the partition sees them in stream order. A word's notice leaves the
column in the cycle in which the word is written into the SRAM pair, never when
the beat enters the write register, because the write may still wait behind
reads. Free notices and the ring reset acknowledge share one channel, one
message a cycle, so the top sees every free of a ring before its acknowledge.

The partition sends a free notice when the word's data has been captured in
its input register. A free at issue would let the top overwrite the word
before the SRAM has read it (see `Protocol models`_).

Abort marks
~~~~~~~~~~~

The ingest places an abort mark on a ring when it begins to discard a section
that already has words in the ring, because the entry has been disabled or
given another ID, or the port has gone into reset. An EAXC_ENTRY write that
disables the entry or changes its ID marks the ring at once, when it takes
effect, and the rest of the section is then discarded even if the entry is
enabled again. A port in reset marks the ring at the section's first discarded
beat. That is the first beat of a fragment that the lookup finds in reset, or
a later beat that must wait on its full ring while the port is in reset.

In the partition, the mark ends the section at the words already noticed. If
the scheduler has issued all of them, it closes the section with an abort
token that passes down the read pipeline in the place of a word. The token
takes a read credit but reads nothing, and the packer ends the frame with an
abort beat.

Ring reset
~~~~~~~~~~

A RING_RESET of an enabled entry is refused at once. For a disabled entry, the
top sends the ring reset on the ordered queue and stalls the ingest until it
completes. The partition applies it when three things hold: the eAxC is
disabled as seen on ``cfg_eaxc_enable``, every read issued on the ring has
returned, and the scheduler is not locked on a section of the ring. It then
clears the ring's read pointer and descriptors and sends the acknowledge. On
the acknowledge the top clears the write pointer and the fill counts and sends
the response. A section of the ring that the scheduler had started is first
read to its end or its abort mark.

Read path
~~~~~~~~~

A read passes four register stages. The budget from issue to data in the
partition is seven cycles, so up to three further registers can be placed on
the boundary wires if placement calls for them.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Edge
     - Level
     - Stage
   * - k
     - partition
     - issue register, driving ``ring_rd_valid`` and ``ring_rd_addr``
   * - k + 1
     - top
     - the column's arbiter register
   * - k + 2
     - top
     - the SRAM pair's clocked read, whose outputs drive ``ring_rd_data``
       directly
   * - k + 3
     - partition
     - input register
   * - k + 4 to k + 6
     - either
     - spare, not used

The latency is fixed at ``READ_LATENCY`` (3), and the partition counts its
``READ_CREDITS`` (4) against it. A credit is taken at issue and returned when
the compressor takes the word from the read buffer. With four credits and a
round trip of four cycles the scheduler can read a word every cycle, against
the one word in eight cycles that the compressor takes at two REs a cycle. If
spare stages are used, ``READ_LATENCY`` and the credit count must change
together.

Scheduler
---------

The scheduler starts one section at a time and then reads it word by word,
one grant a cycle. Its select-and-advance loop, in which the grant moves the
read pointer, closes in one cycle.

Section lock
~~~~~~~~~~~~

A grant is locked to one section from its header word to its last word or
abort mark. The precedence matrix therefore chooses only between section
starts, and the compressor and packer never see two sections mixed. The
section being read is held in the scheduler's own section register, outside
the eAxC's four descriptors, because the top counts the section out of the
ring once its header word is freed and may then accept a fifth header. A
locked section is read to its end even if its eAxC is disabled meanwhile.

Precedence matrix
~~~~~~~~~~~~~~~~~

The order of the eight head sections is kept in a registered 8 x 8 matrix.
Entry ``[a][b]`` is set when the head of eAxC ``a`` opens before that of ``b``,
or at the same time with ``a < b``, compared modulo 2^32. When a head changes,
because a section starts or a header notice arrives at an empty descriptor
list, that eAxC's row and column are rebuilt in the next cycle, and the head is
not eligible until they are. The grant is then one AND-OR level over the
eligible bits, the matrix and the lock.

Eligibility
~~~~~~~~~~~

A head section is eligible when its eAxC is enabled, ``core_time`` is valid,
``core_time`` is not before ``open - L``, its header word has been noticed,
its matrix row is current and a read credit is free. ``L`` is LEAD_TIME, the
fixed latency of the read path, compressor, packer and egress FIFO in ticks, so
that sections enter the in-order egress FIFO in window order. The reset value
of 16 ticks (130 ns, or 111 core cycles) covers the read path, the compressor
and the packer at their fixed latencies with room for the FIFO's crossing.

A section that arrives with an earlier window after another section has
started waits for that section to end. The lead ``L`` keeps this wait within
the window for sections that arrive in window order.

Compressor and packer rates
---------------------------

The egress bus carries 8 bytes each port cycle, which is 25 Gb/s at
390.625 MHz. A compressed PRB is ``1 + 3W`` bytes for 12 REs, so to keep the
bus busy a port needs this many REs a core cycle::

    (25 Gb/s / 8 / 850 MHz) x 12 / (1 + 3W) = 44.1 / (1 + 3W)

This ignores the 36-byte frame header, which needs no REs, so it is the
strictest case. The narrowest width that keeps line rate at a given
``RE_PER_CYCLE`` is the smallest ``W`` with ``1 + 3W >= 44.1 / RE_PER_CYCLE``.

The section reader cuts a beat at the end of a ring word and of a PRB, so the
compressor takes ``RE_PER_CYCLE`` REs a cycle only when the value divides both
the 16 REs of a word and the 12 of a PRB. The parameter is therefore 2 or 4.
At 3, 5 or 6 the cut beats leave the compressor short of ``RE_PER_CYCLE`` REs
a cycle.

.. list-table::
   :header-rows: 1

   * - RE_PER_CYCLE
     - Narrowest W at line rate
   * - 2 (chosen)
     - 8
   * - 4
     - 4

The parameter is set after the first synthesis to bring the partition nearest
23,000 cells. At 2 a width of 7 falls short by 0.3% in the strict case and
holds only with the header's share of a 273-PRB frame, so the plan states 8.

The value is 2. At 2 the partition synthesizes to 28,382 cells against 30,522
at 4 (``make synth-port``), the nearer to 23,000, and the workload reaches
199.22 Gb/s against the 190 Gb/s goal. The layout is built at 2, and the
landing checks run the testbench's eighteen runs with the ports at 4 as well
(``make bench-re4``; all pass at commit 10431b1, workload 198.68 Gb/s at 850
MHz). The interface specification states line rate for widths of 8 bits and
more, and the bench's narrow run checks it at 8. At 4 bits the formula gives
14.7 Gb/s a port, and a run at that width measured 14.98 and 14.76 Gb/s on
ports 0 and 7.

At ``RE_PER_CYCLE = 2`` and ``W = 8`` the compressor produces 4.17 bytes a
cycle, 28.3 Gb/s, against the 25 Gb/s bus. At ``W = 9`` a port needs 1.6 REs a
cycle, so the workload keeps the compressor busy four cycles in five. The packer
writes one 8-byte word a core cycle (54.4 Gb/s), so it never limits a port. The
compressor holds a PRB's words while it finds the exponent over the 24 values,
which adds a fixed latency but no loss of rate.

The ingest carries 48 bytes of I/Q for each PRB that leaves as 28 bytes at
``W = 9``. The workload's 190 Gb/s of egress thus needs about 326 Gb/s of the
435 Gb/s ingest (75%), before header words and padding.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Source
     - Reaches
   * - core_clk
     - 850 MHz, 1 GHz in the 1 GHz grade
     - 1176 ps, 1000 ps
     - chip PLL
     - the top, the SRAMs and the core side of every partition
   * - port_clk_25_N
     - 390.625 MHz
     - 2560 ps
     - MAC of port N
     - partition N through its rate mux
   * - port_clk_10_N
     - 156.25 MHz
     - 6400 ps
     - MAC of port N
     - partition N through its rate mux
   * - time_clk
     - 122.88 MHz
     - 8138 ps
     - timing reference
     - the timing unit in the top
   * - scan_clk
     - 100 MHz
     - 10000 ps
     - tester
     - every register, in shift only

The five clocks are asynchronous to each other. Each partition selects its port
clock with the glitch-free mux ``fhr_clock_mux_rate``. Its select comes from
RATE_SELECT in the core domain and is synchronized in each port clock, and each
side enables itself only after it has seen the other side's enable low. The
mux output is created as ``port_clk_25_mux`` in func25 and as
``port_clk_10_mux`` in func10. No register of the mux has an asynchronous
reset, so a port at 25G keeps its clock through every reset. A port reset alone
at 10G stops the clock until the reset ends. A port reset together with the
core reset, as at power-up, selects port_clk_25 from any start state: the fast
side sets its enable after 12 port_clk_25 cycles of that reset, once the slow
side has stopped its clock, so the port clock is known and running within the
50 ns minimum. The slow side has no reset and is cleared only by port_clk_10
edges, so both port clocks of port N must run from the assertion of each reset
of port N until its release, and a power-up reset begins only once they run.
port_clk_10_N therefore runs on a port that never uses 10G as well. A test mux
(``fhr_clock_mux_test``) follows on every clock root, core and time in the top
and the port clock in each partition, and selects ``scan_clk`` while
``test_mode`` is 1.

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode, scan_en
     - Port clocks
     - Use
   * - func25
     - 0, 0
     - every port on port_clk_25
     - main functional mode
   * - func10
     - 0, 0
     - every port on port_clk_10
     - functional at 10G
   * - shift
     - 1, 1
     - scan_clk
     - scan shift at 100 MHz

The port domains share nothing, so the two rate modes also cover every mix of
rates. All three modes are closed on one layout.

Each clock domain has its own active-low reset, asserted asynchronously and
released through ``fhr_reset_sync`` in its own clock. A crossing is reset as a
unit, because each reset is also synchronized into the far side of every
crossing that it touches, and both halves stay in reset until both have seen
it. Registers behind a synchronizer use a synchronous reset, because ASAP7 has
no scan flop with an asynchronous reset. Only the synchronizers themselves have
an asynchronous reset.

The minimum low time covers three edges of the slowest clock on the far side
of every crossing that a reset touches. For core_rst_n and port_rst_n_N that is
a port clock in a switch into 10G. The last fast pulse ends 1.28 ns after the
fast enable drops, and the first slow pulse comes up to four port_clk_10
periods after that edge, so the clock pauses for up to 4 x 6.4 - 1.28 =
24.32 ns. Three slow edges then take 24.32 + 3 x 6.4 = 43.52 ns, so they must
stay low for 50 ns. time_rst_n needs three time_clk edges, so 30 ns.
RATE_SELECT keeps its value through a reset of either domain alone and
returns to 25G only in a core_clk cycle in which the partition sees both
resets, so neither reset alone switches a running port.

Only a free-running binary tick count crosses from the time domain, as a Gray
code, so the value seen in the core can step by one at most. The offset to the
reference crosses by handshake and is loaded only while the core time is
invalid. Each partition passes ``core_time`` into its port domain as a Gray
code again. The valid bit beside it stays low for 50 core_clk cycles after the
last load, longer than the 43.52 ns that a port clock in a switch into 10G
needs for three edges, so the port domain sees every loss of time however
short it is. The port sees the time valid three port cycles after that. A
stopped port clock samples nothing, so its synchronizer still holds the
time from before a pause on the first two edges after it. The rate mux
therefore marks those two edges from flops of the clock that restarts. After
every pause the port counts its time as invalid on the first five edges, the
two marked ones and three more, and after them only once it has sampled the
time valid on three edges since the pause. A loss of time or a new load
inside the pause thus takes effect before any section is judged.

Floorplan
---------

The outline lies between the SerDes and MAC ring to the north and the DDR
subsystem to the south. Its long axis runs east to west.

::

    north   egress0 ... egress7, each with its port clocks and reset
           +-------+-------+-------+-------+-------+-------+-------+-------+
           | port0 | port1 | port2 | port3 | port4 | port5 | port6 | port7 |
           +-------+-------+-------+-------+-------+-------+-------+-------+
           |A|:|B| |A|:|B| |A|:|B| |A|:|B| |A|:|B| |A|:|B| |A|:|B| |A|:|B| |
           +-----------------------------------------------------------------+
    south   ingest band: input registers, parser, configuration, timing unit,
            write-data pipeline, with the ingest, response, core and time pins
            at the centre

Sizes
~~~~~

The figures below rest on an average of 0.15 um2 for a placed ASAP7 cell with
its share of flops, and they are estimates until the first placed partition
corrects them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Derivation
   * - partition core area
     - 23,000 cells x 0.15 um2 = 3,450 um2 of cells, at 58% utilization
       5,950 um2
   * - partition size
     - 89 x 67 um (5,963 um2), 248 rows of 0.27 um
   * - column pitch
     - 89 um partition + 6 um channel = 95 um
   * - SRAM pair
     - two macros of 33.25 x 84 um with a 12 um ring channel between them,
       78.5 um
   * - SRAM row length
     - 8 x 78.5 um + 7 gaps of 12 um = 712 um, at a pair pitch of 90.5 um
   * - outline width
     - 8 x 89 um + 7 x 6 um + 2 x 3 um edge bands = 760 um
   * - outline height
     - 3 um north band + 67 um + 3 um gap + 84 um + 12 um ingest band = 169 um
   * - aspect ratio
     - 760 / 169 = 4.5

The placed partitions corrected these estimates. Synthesis gave about 30,500
cells with 5,906 um2 of cell area with scan, 1.3 times the planned count, so
at 58% the partition core is 10,190 um2. Drawn square (run 03), the partition
was 108.5 um wide, the partition row 918 um long against an SRAM row of
707 um, and the end pairs stood 80 um off their partitions' centres. The
512-bit read buses then ran sideways over the SRAMs on M6, and the top's first
global route overflowed (run 08). The core is therefore drawn at 1.5 height to
width, which fits the pair pitch of 89.86 um (run 11). At ``RE_PER_CYCLE = 2``
the partition of run 38 synthesizes to 29,455 cells with 5,731 um2 of cell
area with scan. Its core is 80.136 x 123.390 um, a die of 82.296 x 125.550 um
(10,332 um2), at 57.95% utilization. The outline is 730.512 x 234.630 um
(3.11:1, 171,400 um2), with every pair centred under its partition and every
channel between macros at 11.68 um or less (run 38). The SRAM row is 4.1 um
shorter than the partition row and centred under it, so its end bays are the
side band and about 2.05 um. The side bands are 9.50 and 9.72 um (run 38),
because the 10 um bands of runs 20 to 22 gave end bays of 12.10 and 12.11 um,
0.11 um over the channel limit. The end bays of run 38 are 11.66 and
11.68 um.

This misses the requirements' outline of about 4.5:1. The bound is set by
the 12 um channels along the SRAM row and not by the die area, as the
following derivation from the built sizes shows.

.. list-table:: Outline bound at the built sizes of run 38
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Derivation
   * - SRAM pair
     - 2 x 33.25 um + a ring channel of at most 12 um = 78.5 um at most
       (78.18 um built)
   * - SRAM row with its end bays
     - 8 x 78.5 um + 7 gaps and 2 end bays of at most 12 um = 736 um at most
   * - height
     - 10.8 um south band + 84 um SRAM + 11.04 um row gap + 3.24 um north
       band = 109.08 um, plus the partition
   * - partition
     - 10,332 um2 of die at 58%. In a 736 um row with the built 7.56 um
       channels and 10 um side bands it is at most 82.9 um wide and so at
       least 124.7 um tall
   * - widest outline
     - 736 x 233.7 um, 3.15:1. Partitions of 92 um with no channel or side
       band would give 736 x 221.4 um, 3.32:1
   * - 4.5:1 at the built sizes
     - partitions of 108.4 x 95.3 um with 7.56 um channels in an outline of
       920 x 204 um (188,000 um2)
   * - openings at 4.5:1
     - the built SRAM row of 707.2 um leaves end bays of about 106 um. With
       each pair centred under its partition (115.9 um pitch) the gaps
       between pairs are about 38 um

An outline wider than 736 um leaves an opening over 12 um at the ends of the
SRAM row or between its pairs. Turning the macros by 90 degrees would
lengthen the row, but it puts their M4 pins across the M4 routing direction,
so the macros keep their native orientation. Within 736 um, 4.5:1 allows a
height of at most 163.6 um, which leaves 54.5 um for the partition. A
partition of 10,332 um2 would then be 190 um wide, twice the 92 um that each
partition has in the row.
The 4.5:1 outline and the 12 um channels therefore conflict at any die area.
The 920 x 204 um outline would also be 6.8% over the die-area goal of
176,000 um2, but a larger goal would not remove the conflict. The floorplan
keeps the channel limit and the die-area goal, and the outline is listed as
a miss. The 3.11:1 of run 38 lies close to the 3.15:1 that the built channels
allow. Note that the first estimate above reached 4.5:1 only because its
760 um outline left bays of 24 um at the ends of its 712 um SRAM row.

A wider trial at 3.77:1 (run 19, 810.86 x 214.92 um with 95 um partitions)
left 58 markers after detailed routing, with one column's registers 250 ps
late after the tree. Its SRAM row kept the 89.86 um pair pitch, which left
bays of about 52 um at both ends of the row. The layout check did not measure
the end bays then.

.. list-table:: Synthesized cell counts
   :header-rows: 1

   * - Level or unit
     - Instances
     - Cells each
     - Registers each
     - Estimate
   * - partition ``fhr_port``
     - 8
     - 29,455
     - 10,443
     - 23,000
   * - top's own logic, flat
     - 1
     - 26,239
     - 9,470
     - 15,000
   * - ingest ``fhr_ingest``, alone
     - 1
     - 11,029
     - 2,929
     -
   * - configuration ``fhr_config``, alone
     - 1
     - 4,135
     - 1,217
     -
   * - ring column ``fhr_ring_column``, alone, without its SRAMs
     - 8
     - 1,407
     - 621
     -
   * - timing unit ``fhr_time_unit``, alone
     - 1
     - 923
     - 304
     -
   * - glue in ``fhr_top``
     - 1
     - 18
     - 2
     -

The partition's count comes from ``make synth-port`` and the top's from
``make synth-top``, less the eight partitions and sixteen SRAMs (run 38). The
unit rows come from ``make sizes-top-units`` on the RTL of runs 18 and 19,
which synthesizes each unit alone with the top's script and clock, and were
not measured again. They add up to 27,361 cells, 5.7% over the 25,889 of the
flat top of that RTL: alone, each unit keeps an inverter between each
register and its output port (3,341 in all), which the flat top folds into
the next unit's logic. Their register counts agreed exactly with that flat
top.

The SRAM row is centred under the partition row, and the partitions stand on
the pair pitch, so every pair is centred under its partition. Every top
channel is at most 12 um wide: the ring channels, the
gaps between pairs, the channels between partitions, the gap between the rows,
the bands along the north and south edges, and the end bays between the
west and east edges and the ends of each row.

Placement
~~~~~~~~~

The partitions stand in one row along the north edge in port order from west
to east, each with its egress pins, port clocks and port reset above it. Each
SRAM pair stands under its partition. B keeps its native orientation, whose
pins are on its west edge, and A is mirrored so that its pins face east. Both
pin edges thus face the ring channel between them, which holds the column's
write register, arbiter register and notice registers. The macros leave M5 to
M7 free, and the 512-bit buses from the ingest band and to the partitions run
over them on those layers.

The partition's core-side boundary has 688 pins on M5 along its 82.30 um
south edge (run 38). The ring ports take the centre 56 um, right over the ring
channel, so that the read buses rise straight from the channel to the pins;
spread over the whole edge they overflowed the row gap's M6 in the top's
global route (run 12). Inside a partition
the data flows from south to north. The core-side logic fills the southern
part, the egress FIFO sits in the middle, and the gate and egress registers
sit along the north edge beside the egress and port clock pins.

The ingest band along the south edge holds the ingest, the configuration unit,
the timing unit and the write-data pipeline, which broadcasts each 512-bit beat
to the eight columns in two register stages. The ingest, response, core clock
and time reference pins are at the centre of the south edge, and the test pins
are on the west and east edges.

Clock tree
----------

``core_clk`` enters at the centre of the south edge. A trunk runs east and
west along the ingest band and gives one tap to each column at the column's
centre. The tap clocks the SRAM pair, the ring channel registers and the
partition's ``core_clk`` pin, whose own tree is inside the partition's timing
view. The ingest and response port registers form one group on one branch of
the trunk, within 30 ps of their mean arrival, because their port budgets count
from that mean.

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
   * - core_clk insertion delay
     - 595 ps
   * - core_clk skew across partitions
     - 100 ps
   * - skew within any domain
     - 80 ps
   * - port clock insertion through the rate and test muxes
     - 420 ps
   * - SRAM pair clock against its write and arbiter registers
     - 32 to 150 ps early (fast corner), 0 to 150 ps early (slow corner)

The lead is a difference of two clock paths, so it changes from corner to
corner, while the macro's 50 ps hold, from its typical-only model, does not.
Every write and arbiter register must therefore lead its pair by bounds that
are derived for each corner. The leads are read as the clock check reads them,
on the late arrivals with the 5% OCV derates in, from the latest SRAM of the
pair to the earliest register (lower bound) and from the earliest SRAM to the
latest register (upper bound).

The lower bound comes from hold at the SRAM inputs with no hold buffer. Every
input sits behind a scan flop (SDFHx1, which has only QN) and an inverter, so
the shortest data path is their clock-to-output with the early derate. The
early derate also takes 10% of the register's clock branch below the point
that it shares with the pair (about 105 ps at the fast corner and 170 ps at
the slow one):

.. list-table::
   :header-rows: 1

   * - Term
     - Fast corner
     - Slow corner
   * - macro hold
     - 50 ps
     - 50 ps
   * - hold uncertainty
     - 8 ps
     - 8 ps
   * - register branch, 10% of it
     - 10.5 ps
     - 17 ps
   * - SDFHx1 clock to QN and INVx1, times 0.95
     - -36.6 ps
     - -76.7 ps
   * - lower bound
     - 32 ps
     - 0 ps (-1.7 ps)

Both bounds are hold bounds, so neither depends on the core period, and they
serve the 850 MHz and the 1 GHz grade alike. The upper bound comes from the
read data's hold. A pair that switches earlier gives its read data more setup
time (439 ps of setup slack at the slow corner in run 22, so setup gives no
bound above), but less hold at the partitions' read pins, where the macro's clock-to-output (218 ps, 196 ps with the 10% early
derate that its typical-only model carries) is all the delay there is. Run
22 had 182 ps of read hold slack at the fast corner and 219 ps at the slow one
over mean leads of about 44 ps, which puts the limit near 225 ps. The bound is
set at 150 ps at both corners, which leaves room for the spread of a pair's
registers (up to 45 ps) and for shift, where the partitions' read registers
run on their scan pins. The write and address paths lose setup as the lead
grows, and had 595 ps to spare at the slow corner in run 22, which leaves
about 318 ps at a 150 ps lead in the 1 GHz grade.

The tree step aims each pair's mean lead at 85 ps on estimated wires. The
routed layout then moves each pair's buffer to the net and size that bring the
earliest register 20 ps over the lower bound at both corners, and once the
wires are extracted a last trim swaps only the buffer's threshold flavour,
which keeps every wire, so that the figures that the check reads are those
that the trim chose. Hold buffers on the SRAM inputs are counted by the clock
check, and the aim is none.

The port clocks enter on the north edge beside their egress pins and travel a
few micrometres into their partition. ``time_clk`` reaches only the timing unit
in the ingest band.

The insertion target holds at the slow corner with the late OCV derate of
5%, so a register's clock path may take 567 ps before the derate. It is
shared out as follows, with the figures of the build of run 21 at the slow
corner before derates:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Budget
     - Run 21
   * - clock pin and test mux
     - 60 ps
     - about 45 ps
   * - the trunk's five stages and two feed repeaters to a partition pin
     - 250 ps
     - about 230 ps
   * - the partition's own tree, from its pin to its registers
     - 230 ps
     - 222 ps (its view's latency)
   * - margin for routing and the spread of the registers
     - 27 ps
     -

The trunk is binary with arms of equal length: a root buffer at the centre
of the ingest band, two repeaters on each of the two 180 um arms, one on each
90 um arm and one tap under each column, so that every tap has the same
stages. Each tap feeds its partition's core pin through two repeaters, and its
column's registers through a root of their own, under
which the tree builder builds the column tree once the gated branches of the
column stand. Every buffer of both levels' trees is a super-low-threshold
cell: against regular-threshold buffers this took a quarter off the
insertion delay and off the early-to-late spread of OCV (run 18). Each clock
gate of the top is placed at the centre of its registers before the tree,
because a write gate left 130 um from its registers built a six-level branch
of over 200 ps, to which its column tree then delayed every plain register.

A column's registers come in as late as its deepest gated branch, and a
partition's registers a view's latency after its pin. Delay buffers at each
column root and each partition feed bring all of them to the latest, which
in run 21 are the partitions, at 495 ps at the slow corner in the placement
estimate. A gated branch that still comes in more than 10 ps after that is
moved to an earlier net of the tree. The ingest input registers are moved to
a net that clocks them ahead of the mean: their inputs may change at the
mean clock arrival itself, and a register clocked after it would need hold
padding on all its inputs, which grows to half the 530 ps setup budget at
the slow corner. The two registers that take ``resp_tready`` are moved the
same way. On a late leaf they drew hold padding onto the port's net ahead of
its fork to the response gate, whose enable then missed setup (run 24).

In shift both the core tree and the time tree carry scan_clk. The time tree
is a few buffers deep, so its scan input at the test mux is delayed to the
core registers' shift-mode arrival (17 buffers in run 21), and the time
unit's crossings into its core copies then need only ordinary hold repair.
Each partition's scan pin lies beside its core pin on the core side and
takes scan_clk from a trunk of its own, built like the core trunk: a line of
BUFx16f repeaters from the scan_clk pin on the west edge to the centre of the
ingest band, where it also feeds the two test muxes, then the same binary
trunk with one tap under each column, a repeater in the ring channel and one
in the row gap under the pin, 8.64 um above the core trunk. The scan path
then equals the core pin's path less the test mux, so delay buffers at the
pin alone set it. Every register of a partition runs on its scan pin in shift
(the partition has a test mux on its core root as well as on its port root),
so the pin's target is its core pin's shift arrival plus the core pin's
latency from the timing view (222 ps at the slow corner) less the mean of the
registers' latency from the scan pin in shift (247 ps, within 213 to 255 ps),
which the shift view of the partition gives. The partition's registers then
share the top's mean arrival, so the flat mean arrival over every register,
from which the tester's zero minimum delays count, equals the top's own. The
tree step aims each pin 20 ps early, since the routed scan path came out 11 to
38 ps slower than the placement estimate, and the ECO step adds delay buffers
at the pin on the extracted wires, with the 5% late derate applied to the
view's latency. The partitions' registers still come in about 20 ps after the
top's own at the fast corner, where the two paths scale differently, so the
ECO step's hold repair holds the outputs to the flat mean arrival that it
estimates from the scan pins and the shift views of both corners. Left to the tree builder (run 22), the
port net and the scan pins took trees of six and seven levels, the scan pins
came in 115 to 130 ps after their core pins, and no delay could undo that.
Fed from the core feed instead, the scan pins switched with the top's
registers (run 20), but the layout then differed from the RTL, and the RTL
cannot make that connection because the partition's scan pin would run at
the core clock's period in the functional modes. The top's chains are
stitched again by clock leaf after the tree.

Each SRAM pair is hung on the register tree by a buffer of its own, on the
net whose arrival gives the 85 ps mean lead in the placement estimate. The
ECO step measures the leads again on the extracted wires at both corners and
moves the buffer to another net of the tree within 60 um, or resizes it, and
trims its threshold flavour once the wires are extracted again, as described
above.

Power grid
----------

The partitions route M1 to M6 and carry their supply pins on M6. The top routes
M1 to M7 and straps M7 over the whole outline. The M7 straps join the
partitions' M6 pins through M6 to M7 vias, and they reach the SRAMs' M4 supply
pins through a macro grid on M5 and M6 over each macro. The chip grid feeds the
top at via points on its M7 straps.

The static IR drop limit of 3% a rail is shared as 2% in the top and 1% in
each partition, because the drops of the two levels add. The SRAMs are assumed
at 3.5 mW each, 56 mW for the sixteen. The partitions' power comes from the
workload's activity. Both figures are estimates until the SRAM has more than a
typical model.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Figure
   * - setup uncertainty, 3% of the period
     - 35.3 ps core, 76.8 ps port at 25G, 192 ps port at 10G, 244.1 ps time,
       300 ps scan
   * - hold uncertainty
     - 8 ps
   * - OCV derate
     - 5% on cells and nets, 10% on the SRAMs
   * - ingest inputs, response outputs
     - 530 ps, which leaves 610.7 ps for logic after uncertainty
   * - ingest_tready, resp_tready
     - 590 ps, which leaves 550.7 ps
   * - egress outputs
     - 45% of the port period, 1152 ps at 25G and 2880 ps at 10G
   * - egress tready
     - 50% of the port period, 1280 ps at 25G and 3200 ps at 10G
   * - time_ref inputs
     - 40% of the time_clk period (3255 ps), against the clock pin
   * - partition boundary
     - 40% of the core period on each side (470.4 ps) and 20% for the top's
       wire (235.2 ps), so each side's port delay is 705.6 ps
   * - SLVT
     - at most 28% of cells
   * - partition utilization
     - 58%

Port delays count from the mean clock arrival at the registers on the port's
paths, so the 595 ps insertion cancels out of them. The time reference sends
its clock with its data, which is why its budget counts from the clock pin.
The SRAM read (218 ps from clock to output in the typical model) fits the top's
share of the boundary path as an estimate. Placed timing at the slow corner,
with scan flops, clock gates, OCV and uncertainty in, must be within about 5%
of the period (59 ps for core_clk) before the first full pass. Long paths are
fixed in the RTL, not by the flow.

1 GHz grade
-----------

The 1 GHz grade runs core_clk at 1000 ps with 30 ps of setup uncertainty, on
the same function, outline and other clocks. One layout, built at 1 GHz,
serves both grades. The fabric's port budgets stay in picoseconds, because
its clock-to-output and wire delays do not shrink with the core period.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 850 MHz
     - 1 GHz
   * - core_clk period, setup uncertainty
     - 1176 ps, 35.3 ps
     - 1000 ps, 30.0 ps
   * - ingest inputs and response outputs, after uncertainty
     - 530 ps, 610.7 ps left
     - 530 ps, 440 ps left
   * - ingest_tready and resp_tready, after uncertainty
     - 590 ps, 550.7 ps left
     - 590 ps, 380 ps left
   * - partition boundary, 40% / 20% / 40%
     - 470.4 / 235.2 / 470.4 ps
     - 400 / 200 / 400 ps
   * - SRAM power for the IR drop
     - 3.5 mW a macro
     - 4.12 mW a macro, scaled with the clock

A path inside one level loses 176.5 ps of period less 5.3 ps of uncertainty,
171 ps in all. A path from a partition's input pin is held to 40% of the
period and loses about 65 ps. Release 1.2's layouts timed at 1 GHz (run 34)
failed by up to 65.4 ps inside the top, 18.5 ps inside the partition and
139 ps on resp_tready, whose padding came from the layout. The timing unit's
decode, the ingest's ID compare and the scheduler's window compare were cut
in the RTL. The placed timing target before the first full pass is 50 ps at
1 GHz. Insertion, skew, the SRAM lead's bounds, the SLVT share, utilization,
channels and die area keep their figures.

The partition's width is fixed at 82.30 um by the 12 um channels, so a larger
partition grows in height only, and the top carries that height. Each percent
of partition area costs the top about 917 um2, and the top's 4,600 um2 of
headroom under the die-area goal allows about 5% in the partition (run 38).

Protocol models
---------------

The ring protocol is model-checked in Murphi before the ring and scheduler RTL
is trusted. Run ``make model`` to check both models. Each is built with rumur,
compiled with ``gcc -O2 -mcx16`` and run with four threads, and the target fails
on any error, violated invariant or liveness property, or a run past five
minutes. The logs are written to ``build/model``.

The models are at the smallest size at which requests collide: two eAxC of one
port, rings of four words that hold at most two sections, sections of one to
three words and two read credits. Sequence tags are kept modulo 2, because a
word is undefined in the model once it has been read, and any read of a stale
word is an error. Idle fields are undefined.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Model
     - What it contains
   * - ``ring_messages.m``
     - the messages between top and partition, in any interleaving: word
       notices with first and last, abort marks, ring reset and its
       acknowledge, free notices, table and Ethernet writes with their
       responses, and the enable wires with their own latency. The stream
       sends three sections and two configuration packets, from a start with
       every entry enabled or with one.
   * - ``ring_pipeline.m``
     - the scheduler and ring column cycle by cycle: the write register with
       reads first, the notice registers on both sides of the boundary, the
       descriptor tables, the precedence matrix, the section lock, the four
       read stages, the credits and the free path. The stream sends three
       sections and one enable write.

The message model checks that the top writes only words that the partition
has read, that every word read holds the section and index expected, that
frames are whole and never mixed, that each section takes the tables in force
when its header word was written, that no Ethernet header is built from two
settings, and that every message is expected in the state in which it arrives.
Two liveness properties require that from every state the stream and the
configuration can finish and the rings of enabled entries can empty.

The pipeline model checks the same ownership, data and frame properties at
cycle level, and also that a section is never started ahead of an eligible
section with an earlier window, and that the credits always equal the reads in
flight and buffered. From any state the stream may stop, after which the
compressor takes every word and time passes. A pipeline that then stops short
of empty repeats its state, which the checker reports as a deadlock.

Cover properties make sure that each model reaches the collisions it is meant
for: a write waiting behind a read, two heads eligible in one cycle, a full
ring holding the stream, a ring at its section limit while another section is
read, an abort token in flight, and a ring reset or an Ethernet write waiting
in the partition. A cover that is never reached fails the run.

.. list-table:: Results of ``make model``
   :header-rows: 1

   * - Model
     - States
     - Time (4 threads)
     - Result
   * - ring_messages
     - 5,071,776
     - 96 s
     - no error, every cover reached
   * - ring_pipeline
     - 11,807,536
     - 171 s
     - no error, every cover reached

The models leave out the following, which the bench covers:

* More than two eAxC, and the other ports.
* Longer streams than three sections and two packets.
* Time and its wrap, because a section becomes due when an abstract time
  reaches its window.
* A port reset, which the models see only through the discards it causes, as
  with a disabled entry.
* The port domain beyond the FIFO write, the compressor's contents and
  configuration reads.
* A ring reset in the pipeline model, whose race with reads is left to the
  message model.

Findings
~~~~~~~~

Each rule below was checked by running the model without it. The failing case
is given so that the bench can cover it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 55

   * - No.
     - Rule
     - Failing case without it
   * - M1
     - Disabling an entry places the abort mark at once.
     - eAxC 1 has two of three words of a section written, and the scheduler
       is locked on it. The stream then sends a disable of eAxC 1 and a
       RING_RESET of eAxC 1 before the section's last fragment. The reset
       waits for the lock, the lock waits for a word or a mark, and the mark
       waits for a beat behind the reset's response. The ingest stops.
   * - M2
     - The section being read is held outside the four descriptors.
     - A section's header word is freed, so the top counts it out of the
       ring and accepts the header of another section while the first is
       still being read. The partition then needs one more descriptor than
       the ring's section limit.
   * - M3
     - An Ethernet write takes effect in the partition only when the scheduler
       is unlocked and the read path, read buffer and frame builder are empty.
     - The last words of a section are captured and freed, so the top sees
       every ring empty and accepts an Ethernet write. The header word is
       still in the read buffer, and its frame is built with the new address.
   * - M4
     - A ring reset waits for every read issued on the ring.
     - A read is in flight when the reset is applied. The reset returns the
       word to the top, and the read then finds a word that the partition no
       longer owns.
   * - M5
     - A word is freed when its data is captured, not when its read is issued.
     - The free reaches the top before the SRAM reads the word, and the top
       writes the next section over it.
   * - M6
     - A head whose matrix row is not yet rebuilt is not eligible.
     - eAxC 0's section with the later window is noticed, then eAxC 1's
       with the earlier window in the next cycle. Both become eligible at once
       while the matrix still holds eAxC 1's old row, and eAxC 0 is started
       first.

The models also confirmed the rules that the design already had. A write waits
behind reads and its notice leaves with the write, free notices and the reset
acknowledge keep their order on one channel, a locked section runs to its end
or mark, and the credits never let the read buffer overflow.

Verification plan
-----------------

The specification and a Python reference model (``model/fhr_ref.py``) come
before the RTL. The model computes the frame bytes of each section from the
header word, the block floating point rules and the egress frame table, and the
order of release of a port. ``tests/cases/gen_vectors.py`` writes a directed set
of sections with their expected frames, including widths 1, 4, 9 and 16 and the
rounding and saturation corners, which the bench reads at run time.

The self-checking top-level testbench (``tb/fhr_tb.sv``) is written from the
specification by an engineer other than the RTL's authors. It checks every
egress byte against its own scoreboard. Each run is one line of
``tb/runs.txt``. All runs together take under 40 seconds in Verilator.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it covers
   * - test=workload
     - every port at 25G with W = 9, sections of 24, 106 and 273 PRBs in
       fragments interleaved across ports, the MAC always ready. It prints
       ``FIGURE egress_gbps``, whose target is 190.
   * - test=narrow
     - W = 8 keeps line rate on a port
   * - test=config
     - every register kind, bad addresses, REFUSED and MALFORMED cases,
       response backpressure, and an Ethernet write right after a port's
       last section (M3)
   * - test=discard
     - unknown and disabled eAxC, a disable in mid-section (M1), a port in
       reset, and DISCARD_COUNT
   * - test=order
     - an earlier-window section arriving during another's read, late
       sections, width and window writes between sections, and two heads
       noticed in consecutive cycles (M6)
   * - test=ring_reset
     - a ring reset with reads in flight (M4) and behind an open section (M1),
       and a ring reset of an enabled entry
   * - test=reset_alone
     - each reset alone in mid-traffic, with a transfer in the first cycle
       after it ends
   * - test=reset_min
     - resets at their minimum length, alone and together, from a random start and across
       each cycle of a clock crossing
   * - test=time
     - time_rst_n and a loss of time_ref_valid in mid-traffic
   * - test=rate
     - rate switches under traffic on every port, with monitors for pulses
       shorter than 1280 ps and for lost or repeated beats
   * - test=backpressure
     - random egress tready, full rings holding the ingest with four sections
       waiting behind one being read (M2), and response backpressure
   * - test=vectors
     - the generated sections against the reference model's frames

Every run reuses each ring many times, which covers M5 and the SRAM model's
overwrite. Beyond the bench, the project's own scripts run a scan shift
simulation through every chain in shift mode, and a short four-state simulation
from reset in which no control output may be unknown. The sign-off checks
cover the rest.
