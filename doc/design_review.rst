Lucerne-FHR design review
=========================

The design plan was reviewed against the requirements before design work
began. Each finding below was shown with a concrete failing case, and the plan
and the interface specification were then fixed. The first table holds the
review of the architecture (D1 to D11), and the second the cases that a later
review worked through the interface specification (R1 to R6). Runs are named
by their plusargs in ``tb/runs.txt``.

Architecture review
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A 273-PRB section needs 206 ring words but its ring holds 32. Once the
       ring is full the whole ingest waits on that one port, which drains about
       0.1 word a cycle at W = 9, and the other seven ports run dry. The
       workload falls far below 190 Gb/s.
     - critical
     - Sections longer than 16 words arrive as fragments of at most 16 beats,
       interleaved across ports in transmit order, with first and last flags
       and the eAxC ID in TUSER.
     - test=workload (``bench_egress_gbps`` at least 190)
   * - D2
     - An eAxC is disabled and then receives two sections (24 and 12 words).
       Nothing reads a disabled ring, so the second section fills it, and the
       RING_RESET and enable that would free it wait behind the stalled beat.
       Ingest stops for all 64 eAxC.
     - critical
     - Beats for an unknown or disabled entry or a port in reset are
       discarded and counted, so only an enabled entry's full ring can hold
       the ingest. Configuration takes effect in stream order.
     - test=discard
   * - D3
     - The SRAM inputs need 50 ps of hold plus derate and uncertainty, and a
       write register at the fast corner gives about 45 ps. Clocking the pair
       later than its registers, as a balanced tree tends to, makes the
       shortfall larger and calls for hold buffers on over 4,000 inputs.
     - critical
     - Each pair is clocked 25 to 35 ps earlier than its write and arbiter
       registers, within the 80 ps skew, using the write side's spare setup.
     - hold at the fast corner in sign-off, and ``make clocks-top``, which
       judges each pair's lead at both corners
   * - D4
     - Port 2 is reading a 48-PRB section of eAxC 5 when eAxC 1's section for
       the same symbol arrives. A word-level grant gives eAxC 1 the next word,
       so PRB 9 of the first section is compressed with eAxC 1's header word
       and both frames are corrupt. Holding the grant instead makes a later
       section with an earlier window wait and go late.
     - major
     - The grant is locked to a section from its header word to its last
       word. The precedence matrix chooses only between section starts, and
       a header word is eligible from ``open - L``.
     - test=order and the pipeline model
   * - D5
     - An egress FIFO empty at both pointers equal to 12 has its write side
       reset alone. Two Gray bits flip at once, and the read side can see
       stale entries as data and send them again. A port reset alone leaves a
       frame without tlast.
     - major
     - Every crossing is reset as a unit, with each reset synchronized into
       the far side, and the minimum reset length covers that round trip. A
       cut frame ends with tlast and the abort flag. RATE_SELECT is reset by
       its port's reset only.
     - test=reset_alone and test=reset_min
   * - D6
     - After a time reset, core_time is loaded with a new value. A jump from 0
       to 0x0123_4567 flips 15 Gray bits, and a synchronizer that catches one
       of them decodes a time millions of ticks ahead, so every held section
       is dropped as late.
     - major
     - Only a free-running binary tick count crosses as a Gray code. The
       offset crosses by handshake and loads only while the time is invalid,
       and the port sees valid time 50 core cycles and three port cycles
       after the last load, so it sees every loss of time through a
       rate-switch pause. The port counts its time as invalid on the first
       two edges after every pause of its clock, which the rate mux marks,
       so it never acts on a time sampled before the pause.
     - test=time, test=relock_switch, test=relock_pause and the step
       assertions in the time crossings
   * - D7
     - The top applies a ring-pointer reset while the partition, which has not
       yet seen the disable, has granted two words of that ring. The words
       return after the reset, and the two pointers disagree by two words, so
       the partition reads stale words.
     - major
     - The ring reset travels in order with the notices. The partition applies
       it once the eAxC is disabled, its reads have returned and its lock is
       released, and acknowledges on the free channel. The top clears its
       pointer and responds only then.
     - test=ring_reset and the message model
   * - D8
     - The kit's model of ``fakeram7_256x256`` ORs each write into the old word.
       With 24-PRB sections the second section reuses words 0 to 5 of the
       ring, and word 0 reads as the OR of two sections, so every run fails
       from the second section on.
     - major
     - Every simulation uses the project's own model of the macro, which
       overwrites the word.
     - every bench run, because every run reuses each ring
   * - D9
     - At a column pitch of about 96 um, a 66.5 um SRAM pair leaves 29.4 um in
       its column, so either the ring channel or the gap to the next pair is
       wider than the 12 um limit.
     - major
     - Ring channels and gaps of 12 um give a 712 um SRAM row, centred under
       the partitions, with the end pairs about 16 um off their partitions'
       centres.
     - the floorplan check of every top channel width
   * - D10
     - Read from the ideal clock edge, the 530 and 590 ps port budgets leave
       too little for a 595 ps tree. This is not a fault, because the budgets
       count from the mean clock arrival at the port's registers.
     - none
     - The plan states the reference point. The port registers form one group
       within 30 ps of their mean on one branch.
     - sign-off timing of the routed top
   * - D11
     - A port at W = 9 needs only about 1.6 REs a cycle, so a larger
       RE_PER_CYCLE chosen to reach a cell count could look like logic added
       for size.
     - minor
     - The value sets the narrowest width that keeps line rate (8 bits at
       two REs a cycle), which the specification states.
     - test=narrow and the cell counts in the run record

Interface review
----------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two long sections of eAxC 0 and eAxC 3 on port 4 arrive with their
       fragments interleaved. The scheduler is locked on eAxC 0's section and
       waits for its next fragment, which sits behind an eAxC 3 fragment that
       waits for room in a full ring. The ingest deadlocks.
     - critical
     - Fragments interleave only between ports. Every fragment of a section
       arrives before any fragment of another section of the same port, a
       rule of the specification.
     - test=workload (the stimulus keeps the rule), and the message model's
       liveness properties
   * - R2
     - Discarding single beats of a section, for example after a port reset
       in mid-section, leaves a ring with the section's head and later
       fragments but no middle. The frame is sent cut and never ends.
     - major
     - Discarding lasts through the fragment with last set. A section with
       words already in the ring gets an abort mark and is sent as an aborted
       frame. After a port reset the egress FIFO accepts data again only at
       the start of a section.
     - test=discard and test=reset_alone
   * - R3
     - The MAC samples the egress stream on ``port_clk_25_N`` while the port
       has switched to 10G. Beats are then taken twice or not at all.
     - major
     - The partition drives ``egressN_clk``, the rate mux output, and the MAC
       must use it for the egress stream.
     - test=rate
   * - R4
     - A MANTISSA_WIDTH write arrives while earlier sections of that eAxC are
       still in the ring, and they are compressed at the new width. An
       Ethernet write during traffic gives a frame a header mixed from two
       settings.
     - major
     - The width and the window are taken into the section at its header
       word's notice, in stream order. Ethernet writes are accepted only while
       the port's entries are disabled and their rings empty, and they take
       effect once no frame header is still to be built.
     - test=order and test=config
   * - R5
     - A read of LATE_COUNT of a port in reset waits for the port domain
       forever, and so do every later configuration packet and the ingest
       behind it.
     - major
     - The core side keeps a copy of the counter, refreshed by a handshake.
       A read returns the copy at once.
     - test=config and test=reset_alone
   * - R6
     - A RING_RESET of an enabled eAxC waits for a disable that can only come
       in a later packet, which waits behind it. The ingest stops.
     - major
     - A ring reset of an enabled entry is REFUSED at once.
     - test=ring_reset and test=config

Closure review
--------------

Once both levels had passed sign-off, the design and its tests were reviewed
again against the targets that the sign-off command does not judge. The
findings below changed the RTL after its freeze, the clock trees and the
tests.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - At power-up a port at 25G left ``egressN_clk`` unknown for about
       30 ns after its reset, because the rate mux's fast enable has no reset
       so that a running port keeps its clock through a later reset.
     - major
     - A port reset together with the core reset selects port_clk_25 within
       12 port_clk_25 cycles from any start state. A port reset alone keeps
       its old behaviour.
     - ``make xprop-top`` and test=rate
   * - C2
     - The partition answered an Ethernet write at once, while the interface
       specification had the answer follow the headers in flight.
     - minor
     - The specification now states the RTL's behaviour: the answer comes
       within 24 core cycles, frames in flight keep the old header, and every
       section written later takes the new one.
     - test=config (three frames held in flight across the write)
   * - C3
     - Seven mutants survived on the argument that no legal stimulus can
       show them, which rests on the bench's own stimulus.
     - minor
     - The crossing handshake of LATE_COUNT, the rule for ``ingest_tready``
       and the stream rules that the gate and compressor rely on are checked
       in every run; four mutants are proven equal under those rules.
     - the bound checks of ``make bench``, test=ring_reset, ``make formal``
   * - C4
     - The trees missed the 595 ps insertion target by over 150 ps and the
       80 ps skew target in the top and in shift, and the own clock check
       printed insertion without a limit.
     - major
     - SLVT trees in both levels, clock gates placed among their registers,
       the partitions' scan pins fed with their core pins; the clock check
       judges every clock target.
     - ``make clocks-top`` and ``make clocks-port``
   * - C5
     - Flat timing missed setup on 17 ingest inputs by 9.1 ps, while the
       sign-off view passed.
     - major
     - The ingest input registers are clocked ahead of the mean clock
       arrival, so that the inputs need no hold padding, and the shorter tree
       narrows the spread of OCV.
     - ``make flat-top``
   * - C6
     - The outline is 3.1:1 against about 4.5:1.
     - minor
     - A third floorplan was built (run 19). The miss stays listed. Its
       cause is the 12 um channels along the SRAM row, as finding F2 below
       shows, and not the die-area goal that this row first gave.
     - run 19 record

Review of release 1.0
---------------------

Release 1.0 and the plan's clock and floorplan sections were reviewed again
after the release runs. The findings below changed the floorplan, the clock
trees, the clock check and the delayed simulation, and one of them waits for
an RTL change after release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The SRAM pair's 25 to 35 ps lead held at one corner only. The lead is
       a difference of clock paths and scales with the corner while the
       macro's 50 ps hold does not, and routing after each trim moved the
       lead by up to 15 ps.
     - critical
     - Bounds for each corner in the specification: every register leads
       its pair by 32 ps at the fast corner and 0 ps at the slow one, from
       hold at the SRAM inputs, and by at most 150 ps, from the read path's
       hold at the partitions' pins. The last trim on the extracted wires
       swaps only the pair buffer's threshold, which keeps every wire.
     - ``make clocks-top`` (every pair at both corners and the count of hold
       buffers on the SRAM inputs)
   * - F2
     - At 4.5:1 the SRAM row leaves openings over 12 um at its ends or
       between its pairs, and the floorplan check did not measure the end
       bays. Release 1.0's end bays were 12.10 and 12.11 um.
     - major
     - The specification derives the outline's bound from the channels. The
       side bands are 9.6 um, which gives end bays of 11.66 and 11.68 um.
       The outline stays listed as a miss.
     - ``make check-layout-top`` and its planted wide bay
       (``check-layout-top-bad``)
   * - F3
     - Scan pins within 80 ps of their core pins still leave about 130 ps of
       shift skew, since moving the partitions' registers earlier by d lowers
       the skew by at most d.
     - major
     - A scan trunk built like the core trunk feeds the scan pins. Each pin
       is aimed at its core pin's shift arrival plus the view's core latency
       less the partition's mean register latency from the scan pin in
       shift, and trimmed on the extracted wires.
     - ``make clocks-top`` (scan_clk over every register in shift at both
       corners) and ``make flat-top`` (shift hold)
   * - F4
     - Any rise and fall difference along a clock path makes one phase
       shorter than 1280 ps in every cycle (1262 ps at the egress clocks at
       the slow corner).
     - major
     - The pulse rule is judged on the final netlists without cell delays.
       The delayed runs keep the literal check as a listed miss, check that
       no pulse in a switch window is shorter than the clock's own steady
       phase, and report each egress clock's distortion.
     - ``make rate-switch-final``, ``make rate-switch-sdf`` and
       ``make rate-switch-sdf-fast``
   * - F5
     - Port 3 runs at 10G and port_rst_n_3 pulses at its minimum length.
       RATE_SELECT returns to 25G while the window tables, enables and
       mantissa widths stay, so the port then sends on port_clk_25 with no
       configuration write.
     - major
     - Closed in release 1.2 (run 33). RATE_SELECT keeps its value through
       either reset alone and returns to 25G only in a core_clk cycle in
       which the partition sees both resets, as the interface specification
       now defines. The change is an ECO on the routed partition of release
       1.1: the new fan-in cone of the register, 35 cells from the patched
       netlist, in place of 4 cells that fed only the old one.
     - ``make reset-rate`` (45 cases on every port), ``make
       reset-rate-netlist`` (the final netlists) and ``make
       reset-rate-bad-clear`` (fails on the old clear, planted by patch),
       with the bench's ``+test=rate``. The change is in the RTL since
       release 1.3.

Review of the 1 GHz grade plan
------------------------------

The plan for the 1 GHz grade was reviewed against the grade's limits and the
measured release 1.2. Each finding below names the run or test that settles
it. Run 34 timed release 1.2's routed layouts with the grade's constraints
before any change.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - ID
     - Case
     - Severity
     - Resolution
     - Test
   * - S1
     - A register after ``count_core`` leaves the path from the timing
       unit's synchronizer through the Gray decode as it is (-65.4 ps at
       1 GHz in run 34).
     - major
     - The decode is cut by a register inside its XOR levels, and core_time
       reaches the core one core_clk cycle later, as the interface
       specification now states.
     - run 34, the top's timing at 1 GHz, and the bench's ``+test=time`` at
       1 GHz on the locked bench
   * - S2
     - A flat 171 ps loss overstates the boundary paths and misses the
       paths inside each level.
     - major
     - The failing list comes from run 34, each path against its own
       budget, at both levels and flat. The ring read data into the read
       buffer keeps +56.7 ps, so the read path keeps four stages.
     - run 34 (``make grade-paths``)
   * - S3
     - The ready budget leaves 380 ps at 1 GHz, not 410, and the hold
       padding on ``resp_tready`` ahead of the fork to the response gate
       takes 255 ps of it.
     - minor
     - Every hold repair of the top keeps the nets that the enable shares
       with the response registers, and their drivers, out of its reach
       (``flow/fhr_top/keep_enable.tcl``).
     - the top's sign-off and ``make flat-top`` at 1 GHz, with the path
       through ``resp_tready`` among the worst paths
   * - S4
     - The die-area allowances of the two levels are one budget, since the
       12 um channels fix the partition's width.
     - minor
     - The partition's core keeps 1484 sites across (82.30 um die) and
       grows in rows only.
     - the die-area goals of both levels
   * - S5
     - The SRAM lead's upper bound comes from the read data's hold, not from
       setup.
     - minor
     - Both bounds are stated as hold bounds in the plan, independent of the
       period: 32 (fast) and 0 (slow) to 150 ps.
     - ``make clocks-top``, lead bounds at both corners
