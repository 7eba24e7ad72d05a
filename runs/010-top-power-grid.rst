Top power grid estimate
=======================

The top's grid has M1 and M2 rails, M5 and M6 straps where it has rows, M7
straps at 10.8 um across the whole die (down onto the partitions' M6 supply
pins), and an M8/M9 mesh at 21.6 um that carries the supply pins. Sign-off
feeds it at the power sources of its configuration. No partition power
figure exists yet, so the drop was estimated with OpenROAD's analyzer on the
placed top after its clock tree, at SS (0.63 V), with each partition taken
as 50 mW (its four SRAMs at the specification's 5 mW and about 30 mW of
logic, a guess) and each register file as 2 mW. Each bump is one 16 um
source on an M9 strap of its net.

The first estimate put the worst VSS drop, 3.05%, on the cells in the gap in
front of the register files' pins. Those rows are 2.5 um long between the
north-west partition and the register files, and the 5.4 um pitch of the M5
straps missed them, so their rails reached the grid only at their ends. The
M5 straps are now offset so that one pair runs down the middle of that gap.

============================================  ========  ========
Sources (bumps of each net)                   VDD drop  VSS drop
============================================  ========  ========
every other M9 strap, 7 rows, M5 as before    2.28%     3.05%
every other M9 strap, 7 rows, M5 on the gap   2.35%     2.80%
every M9 strap, 7 rows (trial)                1.76%     2.79%
============================================  ========  ========

Limit: the top's share of the drop is 2.0%. The worst points are now among
the register file stack. The estimate misses by 0.35 to 0.8 points on the
guessed power; it is to be read again from sign-off once the partition's
own run gives its power, and the grid (M8/M9 width, M7 pitch over the
partitions) is the lever if it still misses.

Not checked: sign-off's ir check was not run, because the top has no routed
layout, and signoff/skua_rs.toml does not name these sources yet.
