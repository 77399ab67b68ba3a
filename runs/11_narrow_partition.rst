Run 11: a narrow partition over its SRAM pair
=============================================

The routed top of run 08 overflowed by 21,268 global-route tracks, most of
them on M6 in the 4.6 um gap between the SRAM row and the partitions. The
partitions were 108.4 um wide, so the partition row (918 um) was far longer
than the SRAM row (707 um, held by the 12 um channel limit), and the end pairs
stood up to 80 um off their partitions' centres. Every 512-bit read bus then
had to run sideways over the SRAMs on M6, the one horizontal layer there,
next to the write-data broadcast.

The partition core was redrawn with an aspect of 1.5 at the same 58%
utilization, so that its width (84.6 um) fits the pair pitch (89.9 um). Its
ring ports take the centre 56 um of the south edge, right over the ring
channel. The same run added three fixes that the partition's sign-off of
run 09 and its slew check asked for: a buffer on every port, the scan enable
and test mode nets buffered with their case-analysis constants lifted during
repair, and a 30% slew margin at the repair on global routes. The RTL is that
of commit 3eccec1 and the scripts those of commit 1d62a14; the results are
built by ``make final-port`` and ``make timing-route-port``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09
     - Run 11
   * - die
     - 108.4 x 98.0 um
     - 84.6 x 125.8 um
   * - synthesized cells
     - 30,542
     - 30,523
   * - utilization, sized and routed
     - 58%, 65.4%
     - 58.0%, 66.6%
   * - core_clk setup, slow corner, extracted
     - +165.1 ps
     - +132.4 ps
   * - core_clk hold, fast corner
     - +5.7 ps
     - +4.2 ps
   * - core_clk skew, insertion (slow)
     - 44.3 ps, about 315 ps
     - 52.5 ps, 268 to 321 ps
   * - port clock skew (slow)
     - 21.5 ps
     - 10.4 ps (25G), 10.8 ps (10G)
   * - router DRC
     - 0
     - 0
   * - pins over the 160 ps slew limit (slow)
     - 174
     - 0

Before the scan enable was freed from its constant for the repair, sign-off's
electrical check found 170 pins over the slew limit at the slow corner, all on
the scan enable tree (worst 336 ps at ``load_slew1/A``). The flow had seen no
slew there, because a net held constant by case analysis carries none in its
timing, while sign-off reports the slew of every net.

Hold at the fast corner is 4.2 ps after routing for a repair margin of 10 ps.
Flat timing of the top reads hold inside a partition a few picoseconds worse
than the partition alone, so the margin may have to grow.
