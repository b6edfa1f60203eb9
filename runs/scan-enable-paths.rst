=========================================
Paths moved by the scan enable tree levels
=========================================

Setup slack at sign-off fell from +0.895 ns (signoff-4, flow of 308a6e7) to
+0.682 ns (signoff-5, flow of c54d420) when the scan enable tree got its mid
and top levels after the clock tree. To see which paths moved, both flows were
run again from the same synthesized netlist with 2 threads each, to the
finished layout and the flow's extracted timing (``make finish-timing``):
scan-paths-4 with the flow of 308a6e7 and scan-paths-5 with the flow of
98caae1, whose layout scripts are those of c54d420.

The placed designs of the two runs are identical (the same DEF). They part
at the tree stage, where the five new scan enable buffers are inserted and
legalized ahead of the stage's timing repair. Repair then takes another
course: 7,083 repair cells of scan-paths-4 have no counterpart in
scan-paths-5, which has 7,770 of its own, and legalization moves the cells
of the engine's lanes by 8 um on average, those of the function unit by
16 um and those of the projection array by 11 um.

Worst setup paths at ss in func, by unit, on the finished layouts (each report
lists its 50 worst paths, so "over" gives the 50th path's slack):

=================================  ==============  ==============
from and to unit                    scan-paths-4    scan-paths-5
=================================  ==============  ==============
function unit, CORDIC steps         +0.678 ns       +0.379 ns
lane multipliers (``u_mul``)        over +1.13 ns   +0.470 ns
projection MAC 3                    over +1.13 ns   +0.575 ns
output CORDIC                       +0.998 ns       +0.675 ns
lanes into engine registers         +1.026 ns       over +0.70 ns
=================================  ==============  ==============

The endpoint ``u_engine/u_func/y_q[23]`` shows the mechanism: its capture
clock arrives 0.32 ns later in scan-paths-5, which helps, but its data path
from a different CORDIC step register is 0.72 ns longer (78 cells against
70), so its slack falls from +0.783 ns to +0.379 ns. The paths that moved are
therefore the engine's function unit, the lane multipliers and the
projection MACs, which are packed densely and lose most to cells that
legalization and repair move at the tree stage. A later change to the scan
enable tree is to be judged on those three groups, at the tree stage and
after global routing.

The same flows at 8 threads gave +0.895 and +0.682 ns at sign-off. With 2
threads the finished layouts read +0.678 and +0.379 ns in the flow's own
timing, so the thread count alone moves the worst slack by about 0.3 ns.
Results are compared only between runs at the same thread count, and the
flow pins 8.
