008: the skew bound of the tree builder
=======================================

The layout tool's tree builder spends skew on data paths unless ``-max_skew`` bounds it, so the hook gave it
the tighter of the two clocks' targets, 20 ps. The tree came out later than the first one
(``runs/005-clock-tree.rst``), and we built it again with the core clock's own target of 40 ps. The fabric
clock has 86 flops under six buffers and stays within 2 ps either way. The tree builder's own summary is in
``tools/log-excerpts.rst``.

The tighter bound balances every leaf to the latest one, and the extra 30 ps of insertion carries the 5%
derate on both sides of every path that does not share it.

===================================  ===============  ===============
Figure                               Bound 20         Bound 40
===================================  ===============  ===============
clk latency at SS (tree builder)     253-265 ps       223-245 ps
WNS after global route               +20.4 ps         +42.3 ps
WNS routed (our extraction)          +31.0 ps         +57.7 ps
Hold after the ECO                   +8.4 ps          +9.3 ps
Hold cells: tree, global route, ECO  1,491, 972, 247  1,658, 991, 159
Cells at the end                     53,867           54,578
===================================  ===============  ===============

The hook now passes the core clock's target. Both layouts routed without a violation.
