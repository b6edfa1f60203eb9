Release 1.5: a new layout or an ECO on release 1.4
===================================================

Release 1.5 mends one fault of release 1.4 (Design review, section Faults
found in release 1.4, H1): a SLAVE_STATUS read in the address phase right
behind the write that clears ABORTED returned ABORTED 1. The mend is one
line of ``rtl/ahb_slave.v`` (commit 86964cf): the read data takes
``aborted_next``, the expression that loads ABORTED, in place of the
register. Two ways to lay it out were tried.

r1: a new layout of the mended RTL
----------------------------------

``make signoff`` in a clone of 58153ca with the mend of 86964cf applied
(not committed), flow and constraints unchanged, 8 cores. Synthesis gave
38,000 cells and 8,793 registers (release 1.4: 38,413 and 8,794) and
differs from release 1.4's netlist all over, not only in ``ahb_slave``, so
placement, the tree and routing start afresh.

The stage margins passed (core clock +1.437, +1.061 and +0.381 ns after
placement, tree and global route, against 1.25, 0.75 and 0.375), but the
layout came out with 70,057 placed cells and 668,663 um2 of cells, against
release 1.4's 57,639 and 583,184 um2, and sign-off ended::

    SIGNOFF FAIL ekf_tracker (not signed off): 25 passed; failed: clocks, electrical; open: goals

- electrical: 15 pins over the slew limit at ss in every mode, the worst
  ``u_proj_array/rebuffer4064/A`` at 0.8854 ns against 0.75, on a chain of
  repair buffers;
- clocks: 6 of 8,793 clock pins at up to 161 ps at tt against 150
  (``u_engine/value[73].place[0].q[12]``), and the core clock's port skew
  0.50898 ns against 0.5 (``u_mat3/din0_q[31]``, 3.151 ns against a mean of
  3.66 ns).

Setup was +0.354 ns and hold +0.093 ns; power 133.61 mW (an estimate). Each
miss needs its own repair in the flow's ECO stage and a new run to show
it, and release 1.4's port skew already passed by only 19 ps. The new
layout was not taken.

e1: an ECO on release 1.4's routed database
-------------------------------------------

In release 1.4's synthesized netlist the a32oi ``_201_`` of ``ahb_slave``
forms the next state of ``hrdata_q[1]``, with B1 the SLAVE_STATUS read
select and B2 the register ``aborted``; ``aborted``'s D net is
``aborted_next``. The mend is that one pin moved: B2 from ``aborted`` to
``_040_``. By proof, the registers whose next state differs between
release 1.4's netlist and the edited one are ``u_ahb_slave.hrdata_q[1]``
alone (``make check-eco``).

Trial e1 took the build of signoff-17 (release 1.4's layout, finished DEF
``d892d96009ac...``), ran the change stage of commit 049179e's flow
(``eco2/layout.tcl``) on the eco stage's routed database, then the finish
stage, and a whole sign-off of the result. The change stage moved the pin,
routed the two nets again with no violation and no antenna violation, and
the finished DEF differs from release 1.4's in the two nets' connections
and wiring only; metal fill is unchanged. Sign-off ended in SIGNOFF OPEN
(29 passed; open: goals, the die area goal alone), with the frozen check's
figures at 0 cells added, moved, resized and removed and 3 nets rerouted,
and setup, hold, port skew, clock pin slew and power as in signoff-16.
Its finished DEF (SHA-256 ``89ac0aaef78e...``) is the one that the closing
run rebuilt from a clean checkout (runs/signoff-18.rst).
