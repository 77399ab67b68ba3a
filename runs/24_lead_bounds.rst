Run 24: SRAM leads for the bounds, and the end bays
===================================================

The top was built from its floorplan with side bands of 9.6 um, which brings
the SRAM row's end bays to 11.66 and 11.68 um (12.10 and 12.11 um in run 22),
and an outline of 730.51 x 231.66 um. The tree step aimed each pair's mean
lead at 60 ps, and the ECO step chose each pair buffer's net and size for the
earliest register to lead by the lower bound plus 20 ps at both corners.

Every pair met its bounds at both corners, and the hold buffers on the SRAM
inputs fell to 539. Two checks failed. The flat func25 setup missed by
29.7 ps at the slow corner on ``resp_tready`` to the response gate's enable:
the two registers that take ``resp_tready`` sat on a late leaf, 60 ps after
the mean at the fast corner, and hold repair padded the port's net with three
hold cells ahead of its fork to the gate. Flat hold in shift missed by
9.0 ps on nine response outputs at the fast corner. The scan_clk skew was
86.9 ps (slow) and 76.4 ps (fast).
