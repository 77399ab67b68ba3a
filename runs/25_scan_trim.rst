Run 25: scan pins trimmed on the extracted wires
================================================

The tree step aimed each scan pin 20 ps early, and the ECO step added delay
buffers at the pins on the extracted wires to bring the middle of each
partition's register latency to the top's mean arrival. A variable of the
trim took the name of the ECO's list of unchanged cells, so the step counted
every cell as new and routed all 56,834 nets again; the router left no
marker. The scan_clk skew fell to 84.8 ps (slow) and 74.5 ps (fast), short of
the target because the view's latency carries no OCV derate while the clock
check reads late arrivals with the 5% derate. Flat hold in shift missed by
6.3 ps on three response outputs at the fast corner. The variable was renamed
before the next run.
