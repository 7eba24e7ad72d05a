Sizing the pending-update table
===============================

The partition was synthesized at several values of ``PUT_ENTRIES`` without
any other change. Each entry costs about 590 cells and 140 flops.

===========  ======  =====  ======================
PUT_ENTRIES  Cells   Flops  Eviction records (cap)
===========  ======  =====  ======================
24           22,013  5,685  16
28           24,363  6,257  20
32           26,498  6,836  24
===========  ======  =====  ======================

With the RTL as it stands, 28 entries bring the partition nearest to the
25,000 cells of the plan (637 below). It still leaves 20 eviction records,
above the 13 that the sustained workload needs. An earlier version of the
RTL gave 30,627 cells at 32 entries and 25,688 at 24, so this figure must be
taken again when the RTL changes. The value is the RTL's own default and is
not set by the flow.
