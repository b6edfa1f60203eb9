Seventeenth whole sign-off, release 1.4's layout with the extended RC check
==========================================================================

signoff-17 is ``make signoff`` in one call from a clean clone of commit
5c47047, on 8 cores, with ``build/`` empty; it took 40 minutes. The commit
changes only the project's RC check (runs/layer-rc-3.rst), so the run
rebuilt release 1.4's layout: its finished DEF is signoff-16's (SHA-256
``d892d96009ac...``), and the figures that it recorded in runs/signoff.csv
are signoff-16's, figure for figure.

Sign-off ended as signoff-16 did::

    SIGNOFF OPEN ekf_tracker (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

The goals check is open on the die area goal alone, which is on
``signoff/pending``. The release bars were not run again; on the same
layout they ended in SIGNOFF FAIL on the die area goal alone (signoff-16).

Own checks
----------

================  =============================================================
check             result
================  =============================================================
floorplan         pass: 30.8% start utilization; 9 doctored cases caught
place             pass; 4 doctored cases caught
margins           pass: +1.309, +1.428 and +0.496 ns (core clock) against
                  1.25, 0.75 and 0.375 ns, with the table's estimates
rc                FAIL, global-route estimate: 100% within 8%, mean +0.18%;
                  launching clock part +182.8 ps (+4.92% of 3.712 ns) on each
                  timing's own worst path, another start at 313 endpoints;
                  on the extracted worst paths +64.1 ps (+1.73%) and data
                  -53.2 ps (-0.52%); data part -157.0 ps (-1.54%); slack
                  error +29.1 ps
                  FAIL, placement estimate: 17.0% within 8%, mean -8.80%;
                  launching clock part -479.3 ps (-12.91%), data part
                  -747.0 ps (-7.31%); on the extracted worst paths -12.89%
                  and -7.44%; slack error +764.3 ps
                  15 doctored cases caught, the control passes
scan              pass; 4 doctored chains caught
xprop             pass, on the RTL and the placed netlist; doctored cases
                  caught
views             FAIL: at ff the setup arc of ``ahb_hwdata[25]`` reads
                  0.0003 ns in the view and flat, 3.45% apart; every other
                  arc within 0.181%; every doctored view caught
test-enable       pass: ``scan_en`` timed into all 8,939 test enables in
                  capture at both corners, in the constraints and the
                  hand-off copies; doctored cases caught
================  =============================================================

``make signoff`` therefore exited 2. The misses are on ``signoff/pending``
(``rc_correlation``, ``stage_margins`` and ``view_arcs``).

The margins check passes with the flow's own estimates. The placement and
tree margins rest on the placement estimate, which the RC check fails
here; read with a placement table fitted on this layout they are +0.772
and +0.693 ns (run rc3-0).
