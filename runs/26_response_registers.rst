Run 26: the response-ready registers ahead of the mean
======================================================

The two registers that take ``resp_tready`` moved, in the tree step, to a net
that clocks them 20 ps ahead of the mean, as the ingest input registers are.
Their clock arrival fell from 522.7 and 525.7 ps to 493.1 and 494.0 ps in the
placement estimate, and the flat func25 setup came back to +123.7 ps at the
slow corner. The scan_clk skew was 80.7 ps (slow, 0.7 ps over) and 70.9 ps
(fast). Flat hold in shift missed by 13.3 ps on four response outputs at the
fast corner.
