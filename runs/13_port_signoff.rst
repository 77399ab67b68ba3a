Run 13: whole sign-off of the narrow partition
==============================================

The partition of run 11 (RTL of commit 3eccec1, scripts of commit 1d62a14,
sign-off configuration of that commit with the scheduler and section tracker
listed as retimed) went through ``signoff run signoff/fhr_port.toml --record``
with 4 cores. It took 73 minutes. The run recorded its figures in
``runs/signoff.csv``.

::

    PASS  lvs          7 of 7 items passed
    PASS  equiv        5 of 5 items passed
    PASS  crossings    11 of 11 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        63 of 63 items passed
    PASS  corners      14 of 14 items passed
    PASS  bench        18 of 18 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          6 of 6 items passed
    PASS  routing      6 of 6 items passed
    FAIL  gatesim      23 of 24 items passed
            fail final/test=rate,seed=10: fails from seed3: ... egress5_clk ran
            58 cycles in a port reset at 10G
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF FAIL fhr_port (not signed off): 25 passed; failed: gatesim

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09
     - Run 13
   * - setup WNS, worst mode and corner
     - +165.1 ps
     - +133.7 ps (func25 and func10, slow)
   * - hold WNS, worst mode and corner
     - +5.7 ps
     - +2.1 ps (shift, fast)
   * - core_clk skew, latency
     - 44.3 ps
     - 26.3 ps, 340 ps (slow)
   * - clock slew at registers
     -
     - 28.5 ps (limit 60)
   * - static IR drop
     - 0.195%
     - 0.344% (2.4 mV) at 6.37 mW
   * - lines, branches covered
     - 98.96%, 98.95%
     - 99.58%, 99.21%
   * - mutants caught, all and control
     - 63%, 70%
     - 90%, 90%
   * - die, cell area, utilization
     - 108.4 x 98.0 um
     - 84.56 x 125.82 um, 6,806 um2, 67.2%
   * - placed cells, synthesized cells
     - 37,704
     - 40,243, 30,541
   * - open items
     - rtl, electrical, mutants, record
     - gatesim

The register check passes once the scheduler and the section tracker are
listed as retimed: the check pairs ``credits[0]`` of the scheduler with
nothing and counts that bit's fan-out as changed, while the project's
two-step equivalence proof shows both modules equal to the RTL. The rate
mux's four registers that run 09's check still listed are equal once the
mux's fast enable is cleared in a reset at 10G (commit 3eccec1). The
electrical check passes now that every port has a buffer and the scan enable
tree is repaired with its constant lifted (run 11).

The one miss is a gate-level run from a random start state. In the third of
its start states the 10G egress clock of port 5 kept running for 58 cycles in
a port reset at 10G, 5 us into the run; the RTL runs, the other random states
and the all-ones state pass. Its cause is not found. The hold slack of 2.1 ps
in shift at the fast corner is positive but under the few picoseconds that
flat timing may take from it.
