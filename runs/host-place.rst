Host path placement
===================

These runs placed the first top level, which holds the host path (AHB-Lite
slave, clock-crossing FIFOs, configuration and memory access) and the nine
memories behind their wrappers, with the datapath still absent. They set up
the fences, the scan chains and the floorplan check before the full design
arrives.

Read nets
---------

An earlier placement of a scratch top level, used before the host path
existed and not kept, had the capture registers in their fences but pulled
along the strips toward the channel mouths by timing-driven placement. The
floorplan check reported::

    FAIL read_nets: longest macro read net 691.7 um (_0223_), 16 over 100.0 um

Repair had also put a capacitance buffer on one read net at its pin, which
legalization then moved 520 um into the control strip of the same fence.
The fix places every cell that connects straight to a macro pin on the
nearest free site beside that pin, after global placement and after each
repair, so that legalization has nothing left to move. The host path run
then gave::

    PASS read_nets: longest macro read net 18.8 um (u_mat4/_011_), 0 over 100.0 um

Chain ends
----------

The first host path run ended chain 0 on a capture register of ``u_mat2`` at
the north-west corner, so its func path ran about 1.9 mm to ``scan_out[0]``
and was the worst path of the design. The chains now walk their bands from
north to south and end near the pins.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - func, ss corner
     - host-place-1
     - host-place-2
   * - worst setup slack (ns)
     - 1.371
     - 1.841
   * - worst path
     - ``u_mat2`` capture register to ``scan_out[0]``
     - ``u_cfg_regs`` to ``u_state_ram`` input stage
   * - hold at ff (ns)
     - 0.142
     - 0.060

Both runs are placements with estimated wires and ideal clocks. Hold at this
stage says little, and the clock tree, routing and sign-off have not been
run. Repair warned that neighbours could disturb ``scan_mode`` on its way to
set and reset pins; that net has no buffer tree of its own yet.
