Smaller clock buffers, rejected
===============================

The slice's tree was built with ``-buf_list`` limited to BUFx4f, BUFx6f and
BUFx8 in place of the tree builder's own choice (mostly BUFx12f, BUFx16f and
BUFx24), to cut the trunk's internal power. The slice met timing (setup +22.6
ps, hold +9.8 ps in the flow) with its insertion delay up from 336 to 410 ps.

Power was taken with the activity files of run 022 on both slices (96.2% and
98.2% of pins annotated): the eight slices drew 75.77 mW against 75.94 mW,
0.17 mW less in all. The tree builder already sizes its cells by their load,
so the trunk's power is that of its wires and sinks, and the change was not
kept. The gain has to come from fewer sinks on the ungated trunk and from
registers that are clocked less, as run 024 does.
