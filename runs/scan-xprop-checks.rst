Scan shift and unknown-output checks
====================================

These runs brought up the scan shift check and the unknown-output check on
the placed netlist of commit a5d257d. The netlist was built from a clean
export of that commit with ``make tech synth place`` at 4 threads (38,653
synthesized cells, 8,793 scan registers). Both checks were then run there as
``make check-scan`` and ``make check-xprop``.

Results
-------

Every chain of the placed netlist shifted its stream out unchanged after
exactly its reported length::

    PASS chain 2: 1217 registers, walking one out after 1217 cycles, 2562 bits matched
    PASS chain 7: 278 registers, walking one out after 278 cycles, 2562 bits matched
    SCAN PASS: build/flow/place/ekf_tracker.v

Each broken copy failed on the chain that it changes::

    CAUGHT chain_crossed: FAIL chain 2: 1217 registers, walking one out after 471 cycles, 790 of 2562 bits wrong, first at bit 487 (expected 0, got 1)
    CAUGHT chain_cut: FAIL chain 7: 278 registers, walking one out after -1 cycles, 505 of 2562 bits wrong, first at bit 1233 (expected 1, got 0)
    CAUGHT clock_mixed: FAIL chain 2: 1217 registers, walking one out after 1216 cycles, 456 of 2562 bits wrong, first at bit 1232 (expected 0, got 1)
    CAUGHT outputs_swapped: FAIL chain 0: 1216 registers, walking one out after 1216 cycles, 79 of 2562 bits wrong, first at bit 1252 (expected 0, got 1)

In ``outputs_swapped`` both chains keep their walking one at the right
cycle, so only the chain number in the counter shows the fault. In
``clock_mixed`` the register on the fabric clock takes its neighbour's new
value and the chain is one stage short.

No control output was unknown on the RTL or on the placed netlist (413 core
and 257 fabric samples each). Both copies without the ``est_valid`` reset
failed from the first sample::

    CAUGHT est_valid_reset_cut: XPROP unknown est_valid = x at 75.0 ns
    CAUGHT est_valid_unreset: XPROP unknown est_valid = x at 75.0 ns

``make check-scan`` took 967 s and ``make check-xprop`` 4 s.

Build time
----------

The first scan build, on the placed netlist of commit 77ef835, used
Verilator's default C++ optimization and took 14 minutes, almost all of it
in the C++ compiler. The run is only 3,779
cycles (13 s), so the model is now compiled at ``-O0``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - scan bench, placed netlist
     - default optimization
     - ``-O0``
   * - C++ compile
     - 725 s
     - 41 s
   * - whole build
     - 839 s
     - 170 s
   * - run
     - 6 s
     - 13 s

The two builds ran on different commits at different machine loads, so the
run times are not a fair comparison. The model's speed was not measured
apart.

Flags of a calling make
-----------------------

The first ``make check-scan`` on the export failed every build::

    make[1]: *** No rule to make target 'scripts/checks.mk'.  Stop.
    SCAN FAIL: build ended with status 2 (see build/checks/scan/netlist/build.log)
    MISS chain_crossed: exit 1, no line starting 'FAIL chain'

The outer make had been started with an extra include, and its flags
reached the make that Verilator starts in its build folder. The check
failed as it should, and the cases were reported as misses because no chain
was simulated. ``scripts/check_scan.sh`` now clears the make variables
before the build, and the run above followed.

Clock tree netlist
------------------

The netlist after the clock tree of commit 05e9071, from another export,
was also run through both checks on their own, without the cases. Every
chain passed with the lengths above, through the clock tree in zero-delay
simulation, and no control output was unknown (413 and 257 samples).

Not run
-------

Neither check has been run on a routed netlist. The broken copies were run
on the placed netlist only. Capture mode is not simulated. The order of
registers inside a chain is not compared with the flow's, which does not
write it.
