Run 01: first synthesis and placement of the partition
======================================================

The partition was synthesized at 1176 ps at the slow corner and placed with
scan flops swapped in and stitched by location, ideal clocks, 5% OCV and
uncertainty in. Synthesis gave 30,628 cells (10,583 registers, 5,149 um2,
1.8% SLVT) against the plan's 23,000. The sweep of ``RE_PER_CYCLE`` gave these
counts:

.. list-table::
   :header-rows: 1

   * - RE_PER_CYCLE
     - 2
     - 3
     - 4
     - 5
     - 6
   * - cells
     - 28,401
     - 31,739
     - 30,628
     - 36,326
     - 35,222

Two REs a cycle come nearest to 23,000, but they would raise the narrowest
mantissa at line rate from 4 to 8 bits, which breaks the specification's four
REs a cycle. ``RE_PER_CYCLE`` therefore stays at 4, and the partition stands
above the plan and within its limit of 46,000 cells.

The placed core was 116.5 x 87.5 um at 58% with scan. Setup met in every mode
(core_clk +150.8 ps, the port clock through the mux +789.4 ps at 25G). Hold
missed by 6.5 ps on scan links and the first flop behind ``scan_in``, which
hold repair after the clock tree must fix. The deepest paths, about 31 cells,
run from the scheduler's window compares into its precedence matrix and from
``lead_time`` into ``time_limit``, with more than 150 ps to spare.

A direct equivalence proof of the placed netlist against the RTL ended with
no answer after 13 to 25 minutes under five settings. It is split into two
proofs: placed against synthesized netlist, register by register (13 s), and
synthesized netlist against the RTL (34 s). Both prove equivalence.
