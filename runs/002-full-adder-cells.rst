Full adder cells barred
=======================

Cause
-----

The first top placement missed ``clk_ring`` by 718 ps and ``clk_agent`` by
862 ps. Both worst paths ended in the agent queues' byte parity, which
synthesis had mapped onto the sum outputs of ``FAx1``. The kit has this one
weak size of full adder, so neither repair nor resizing could mend a sum output
that drives a long wire.

::

   1   18.5  660.0  459.4  753.8 v _26661_/SN (FAx1_ASAP7_75t_L)
   1   17.3  618.5  596.9 1350.7 v _26664_/SN (FAx1_ASAP7_75t_L)

Fix
---

``FAx1`` joined the don't-use list of the technology set-up. Parity trees are
now built from XOR gates.

Result
------

============  ===========  ===========  ==========
Level         Clock        Before (ps)  After (ps)
============  ===========  ===========  ==========
skua_rs       clk_ring     -717.9       -175.3
skua_rs       clk_agent    -862.5       -56.0
filter_bank   clk_ring     +48.2        +79.1
============  ===========  ===========  ==========

The partition's cell count rose by 1% (30,627 to 30,951). The RTL changed
between these runs as well, so the partition's figures are not a clean
comparison; the top's worst paths are.
