Run 28: outputs held to the flat mean
=====================================

The ECO step's hold repair now holds the outputs to the flat mean arrival,
which it estimates at both corners from the scan pins and the shift views
(14.1 ps after the top's own at the fast corner), each scan pin's delay
buffer takes the size and threshold nearest its target, and the tree step
aims each pair's mean lead at 85 ps, near where the ECO step's trims had
settled. The first ECO run stopped at the trim, which looked up its new
buffer by the name that it had asked for while the tool appends a number;
the step ran again with the name read from the pin's driver. This is the
layout of the scripts of commit 949bb9f, which the release run 29 builds
again from a clean checkout.

Every clock check passed in every mode at both corners: scan_clk skew over
all registers 62.3 ps (slow) and 50.5 ps (fast), every SRAM pair's earliest
register 52.2 to 64.9 ps ahead at the fast corner, and 4 hold buffers on the
SRAM inputs' paths. Flat timing passed in every mode at both corners, with
shift hold +28.0 ps (slow) and +8.6 ps (fast). Flat func25 setup was
+31.6 ps, on ``resp_tready`` to the response gate's enable through 200 ps
of hold cells that the shift-mode repair placed ahead of the fork; the two
registers behind the fork are clocked ahead of the mean, and which shift
check called for the padding was not traced. The end bays measured 11.664
and 11.678 um in the layout check.
