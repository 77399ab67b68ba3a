Run 10: function checks of the landing
======================================

The landing checks of commit 106b2f6 ran the top's design, bench and mutant
checks (``make function-top``) on a clean checkout::

    PASS  bench        33 of 33 items passed, 169 s
    mutants  all: 86.667 % (at least 85), 26 of 30 caught
             control: 85 % (at least 70), 17 of 20 caught
    figures: bench_egress_gbps=198.99

Against run 05 the bench now enables all eight eAxC on every port, queues
sections to the four-section limit, reads LATE_COUNT and SECTIONS_SENT on
every port, disables an entry in mid-section on every port and checks each
egress clock's rate before, during and after a port reset at 10G. That last
check first failed with every egress clock stopped after the reset. The cause
was the bench: a port reset forked from a loop was never released in the
simulator, so the run now drives those resets in line, and the rate mux
restarts at 25G as specified.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 10
   * - bench runs passing
     - 11 of 12
     - 12 of 12
   * - mutants caught, all modules
     - 18 of 30
     - 26 of 30
   * - mutants caught, control logic
     - 12 of 20
     - 17 of 20
   * - bench_egress_gbps
     - 182.03
     - 198.99

Four survivors stay over all modules: the reader's abort token on port 6 and a
read-buffer token constant on port 3, which the next header masks; the abort
mark of one ingest entry on a disable, which the discard run does not reach;
and the gate of port 0 ending a frame whose close passes while it is sent,
which the scoreboard does not judge within 4096 ticks of the close. The
twelve runs take about 45 s together on a quiet machine, over the 40 s that
the bench aims at, because Verilator evaluates about 700 gated clocks.
