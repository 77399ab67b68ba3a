Run 02: first placement of the top
==================================

The top was synthesized with the partitions and SRAMs as instances (25,889
cells against the plan's 15,000, within the limit of 30,000) and placed with
estimated views of the partition written from run 01, one corner a session.

Without setup repair in placement, the 512-bit broadcast from the ingest to
the column write registers missed by 289 ps::

    u_ingest.item_data -> u_column0.write_data   slack -289 ps

Placement then only built weak buffer chains on these 700 um nets. With
``repair_timing -setup`` after ``repair_design`` the same path had +312 ps and
core_clk WNS was +137.2 ps in every mode.

The partition of run 01 was 118.5 um wide, so the partition row came to
997.5 um while the SRAM row, with every channel at 11.68 um, is 707 um long.
The outline was 997.5 x 191.4 um, 5.2:1 against about 4.5:1, and the end SRAM
pairs stood 115 um off their partitions' centres. A partition of the same area
at about 107 x 100 um gives 4.5:1, which run 03 takes up.
