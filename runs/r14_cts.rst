.. ==================================================================
.. r14_cts.rst    Trial of a clock tree without gated subtrees
.. ==================================================================

============================================
r14 Clock tree without buffers behind gates
============================================

A count on the global-route database of r12 found 1,718 clock buffers,
1,152 of them in three-buffer subtrees (one BUFx12 root and two BUFx12
leaves) under each of the 384 clock gates, which drive 7 to 13 flops
each. A density count in 5 um bins put the fullest bins (90 to 100% of
cell area) south of the centre, at x = 85 to 115 um and y = 5 to 20 um,
among the command buffer's link registers, 117 of their clock gates and
353 of those BUFx12. That region is the likely cause of the slow
iterations of detailed routing in r11.

1 Trial
=======

The tree builder was given only the two root nets (``-clk_nets``), so
that each gate drives its flops directly, and each gate's clock pin was
then moved to its leaf's branch or to one of the two above it, to bring
its flops' mean arrival to that of the ungated flops. The clock stage
reported::

   clock  384 gates, ungated flop mean 287.6 ps at the slow corner
   clock  gates on their leaf 105, one branch up 58, two up 221
   clock  gated flop means 251.4 to 601.3 ps, ungated mean 287.6 ps
   clock  flop mean arrival 350.3 ps over 7689 clock pins, slow corner

An ICGx1 driving a dozen flops spread over the block without a buffer
arrives up to 300 ps late, beyond any branch choice, and setup repair
after the tree stood at -41 ps. The run was stopped in the tree stage.

2 Decision
==========

The stock subtrees stay. Fewer or smaller buffers behind the gates need
the gated flops placed near their gate first, which is left for a later
run. The flow was restored and the tree stage rerun on the placement of
r12.
