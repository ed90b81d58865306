=====================================================
Run 10: the outline at 51%, global route not removed
=====================================================

The outline at 51% utilization was derived from the cell area after the
clock tree of run 08 (642,561 um2) with ``make utilization``: the same
margins, the 120 um corridor and the strips, at 1.6:1. With
``die_width 1090.14`` the floorplan gives a die of 1,090.08 by 1,742.58 um
(1,899,541 um2) and a west spine of 145 um. It was placed and given its
clock tree in ``build/txfbB`` and routed globally at 4 threads.

=====================================  ================  ================
figure                                 1,149.6 um die    1,090.08 um die
=====================================  ================  ================
west spine                             204.5 um          145.0 um
utilization at placement, projected    43.8%             50.9%
setup after the tree, placement RC     +0.014 ns         -0.898 ns
clock padding trimmed                  6 buffers         12 buffers
extra iterations to no overflow        18                not reached
=====================================  ================  ================

The router ran its 50 extra iterations, took the double-spacing rule off 18
clock nets and started a second round, and was stopped after 58 more
iterations with the overflow still there. The spine is the only way between
the channels west of the strips, and 60 um less of it takes about 250
vertical tracks away from the cuts A to B and B to C.

This pass therefore stays in the 1,149.6 um outline, and the utilization
target is an open item in ``signoff/pending``. Moving the outline to 51%
needs a floorplan in which fewer nets have to cross the strips, not a
smaller copy of this one.
