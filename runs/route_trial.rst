Routing trial on the abc placement
==================================

The ``abc`` placement (360 x 90 um, RTL of 06:57, 87,718 cells) was taken through the
stock clock tree, global routing and detailed routing on six threads, with no timing
repair after the tree, to find the back-end problems early. It did not finish.

Clock tree (propagated clocks, placement parasitics)::

  core_clk: 12729 register clock pins, latency min 537 p10 584 median 624 p90 686 max 700 mean 626 ps
  fabric_clk: 2177 register clock pins, latency min 307 p10 311 median 329 p90 338 max 345 mean 326 ps
  deq_valid[10] (output)       611.00 1155.30 -544.30 (VIOLATED)
  _154011_/ENA (ICGx1_ASAP7_75t_R) 1382.97 1749.53 -366.56 (VIOLATED)

The tree has the faults of the trial on place4 (record "Clock tree trial on place4"): about 620 ps of
insertion delay from nested gating padded with delay buffers, gate enables that lose
the early part of the cycle, and the reset gating of the dequeue valid outputs.

Global routing converged with no overflow::

  M2  45.98%   M3  40.87%   M4  34.00%   M5  14.00%   M6  28.98%   M7  1.98%
  Total 29.34%, overflow 0 / 0 / 0, wirelength 889,386 um

Detailed routing reached 70% of its first pass with 18,966 violations (normal for a
first pass), using about 29 GB, and was then ended by the kernel's out-of-memory killer
while two large Verilator builds ran on the same machine. Detailed routing of this
design must run alone, with about 30 GB free.

Not reached: the later routing passes, fill, GDS, the final report and sign-off.
