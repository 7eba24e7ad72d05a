First synthesis
===============

Both levels were synthesized at the SS corner with the functional SDC, the
register keep policy and the LVT and SLVT libraries (synthesis chose 9% SLVT
at the partition and 2% at the top). The partition was built at the RTL's
``PUT_ENTRIES`` of 32, the top with ``filter_bank`` as a black box.

=============  ======  =====  ===========  =======  ===========  ==========
Level          Cells   Flops  Clock gates  Buffers  Logic        Area (um2)
=============  ======  =====  ===========  =======  ===========  ==========
filter_bank    30,627  6,632  107          4        23,884       4,816
skua_rs        15,756  6,396  41           6        9,313        2,839
=============  ======  =====  ===========  =======  ===========  ==========

Macros come on top: 5,618 um2 for the four directory SRAMs of a partition and
936 um2 for the four register files of the top. The top's count leaves out the
four partitions, so its netlist holds none of the banks' logic. Both levels
stay under their ceilings of 50,000 and 22,000 cells.

The partition is 23% above the 25,000 cells that the plan sizes it for.
Run 004 sizes ``PUT_ENTRIES`` for that target.

::

   Note: [FLOW-040] 30631 cells, 6632 of them registers, area 10320.1; the clock of 943 ps
   is met with 2 ps to spare, by an estimate of the layout
