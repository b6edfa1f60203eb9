Release 1.3: functional ECO on release 1.2
==========================================

Release 1.3 makes the two fields of ERRORS hold at 0xFFFF and reads
VERSION as 0x00E4_0002 (Tracker specification, section Release 1.3: error
counts that hold). It is an ECO on release 1.2's finished database, which
make rebuilds from the frozen sources: in the closing runs signoff-14 and
signoff-15 the finished DEF of release 1.2 again had the SHA-256 of
signoff-13 (``9d6a90e66e37...``). Release 1.3 is the ECO's layout of
signoff-15 (commit d6ce03b).

Logic delta
-----------

``make eco-delta`` synthesizes the patched RTL with the base's settings and
compares it with the base's synthesized netlist. Synthesis maps the whole
design anew, so 48 of 53 modules differ in their cells (``cfg_regs`` 748 to
762 cells, ``mem_host`` 781 to 727) and two variants of an SRAM wrapper are
merged. The proof of one netlist against the other (``equiv-delta``, every
point decided) lists the registers whose next state differs::

    registers whose next state differs: 34
      u_cfg_regs.framing_errors[0] ... [15]
      u_cfg_regs.estimates_dropped[0] ... [15]
      u_mem_host.rsp_rdata_q[0]
      u_mem_host.rsp_rdata_q[1]
    PASS

These are the two counts and the two bits of the host path's read data
register that capture ``cfg_regs``' combinational read data of VERSION.
Every other register of the design has the same next state, so the delta
lies in ``cfg_regs``. The patched synthesized netlist is proved equal to
the patched RTL (``make eco-equiv``, EQUIVALENT).

Cells and nets
--------------

``eco/layout.tcl`` found the registers by name, FRAMING's carry chain by
the fan-out of its bit 0 (``u_cfg_regs/_0950_/A`` and ``_0952_/B`` reach
only bits 1 to 15), the read data bits through the port map of
``u_cfg_regs``, and the offset copies that ``cfg_regs`` reads (``net796``,
``net787`` inverted, ``net784``, ``net10612``). It added 31 cells and
removed, moved or resized none:

==========================  =====  ==============================================
cell                        count  use
==========================  =====  ==============================================
``and4_1``                  9      all-ones terms (8 partial, FRAMING's full term)
``and4_4``                  1      DROPPED's full term, 17 loads
``or2_1``                   18     DROPPED's 16 next states, FRAMING's bit 0, VERSION bit 1
``and2b_1``                 2      FRAMING's chain bit 0, VERSION bit 0
``and4bb_2``                1      offset 7
==========================  =====  ==============================================

Metal fill (238,038 shapes) and the filler cells came off first, and the
1,297 clock nets were held as special nets while the ECO routed 86 nets;
the nets that only gained a load kept their wires and got a branch.
Sign-off's frozen check counts 89 nets routed again (at most 110): 31 new
nets, 55 whose pins changed and 2 neighbours that the router moved, among
them no clock net. The finish stage then filled the die again. The
changed wires lie in one window over ``cfg_regs`` and ``mem_host``, x from
1514.5 to 1857.7 um and y from 423.1 to 793.0 um, on every routing layer
(``eco/layout_delta.py``, wire of the changed nets before and after):

=======  ==========  ==========
layer    before, um  after, um
=======  ==========  ==========
met1     886.3       1461.6
met2     1559.4      1973.5
met3     592.4       777.9
met4     370.2       396.1
=======  ==========  ==========

.. image:: ../doc/eco1_area.png

The picture (``make eco-picture``) shows the window with the new cells and
the nets that they drive highlighted: DROPPED's OR gates along the count
registers below, FRAMING's few gates above, and the offset decode on the
left with its one net to the two read data gates.

The flow's own check of every corner (``eco/layout_check.tcl``, functional
constraints, flow extraction) found no slew, load or fanout miss, so no
repair pass ran; the repair pass was exercised in trial eco1-h.

Before and after
----------------

Figures from signoff-13 (release 1.2) and signoff-15 (release 1.3, the
same run's second level).

==================================  =============  =============
figure                              release 1.2    release 1.3
==================================  =============  =============
setup slack, every mode and corner  +0.249 ns      +0.249 ns
hold slack, every mode and corner   +0.046 ns      +0.046 ns
port skew, core clock, func, ss     0.159 ns       0.159 ns
clock pin slew at tt                149.5 ps       149.5 ps
workload power at tt (estimate)     128.84 mW      128.84 mW
static IR drop (estimate)           0.34%          0.34%
placed cells (sign-off's count)     52,959         52,990
synthesized cells                   37,986         38,414
coverage, lines and branches        98.6%, 97.9%   98.6%, 97.6%
mutants, all and control            90%, 95%       90%, 95%
==================================  =============  =============

The views of release 1.3 (``make eco-views``) pass their own check against
flat timing of the ECO's layout (21 of 21, worst 0.175%). Against
release 1.2's views (``eco/compare_views.py``) the LEF is equal line for line and every pin
capacitance is unchanged, but not every timing table stays within 2%:

================  ======  ============  ===========================
corner            tables  over 2%       largest change of any entry
================  ======  ============  ===========================
ss_100C_1v60      843     27            9.8 ps
tt_025C_1v80      843     33            5.2 ps
ff_n40C_1v95      843     22            3.7 ps
================  ======  ============  ===========================

The tables over 2% are setup and hold constraints of ``ahb_hwdata`` and
``scan_in`` on the fabric clock whose values lie near zero, where a change
of 0.3 to 1.3 ps is more than 2% of the value; the largest change of any
table, 9.8 ps at ss, is on a setup constraint of ``probe_valid`` of about
2.4 ns (0.4%). New and moved wires in the window run beside clock wires:
in signoff-14, with every touched net routed anew, a new route coupled
up to 5.7 fF to a clock net (2.5 fF more on that net in all), and 40 to
49 tables were over 2% by up to 6.3 ps. Four
attempts narrowed this but did not bring every table within 2%: holding
the clock nets (none is routed again, trials eco1-e and eco1-f), taking
the offset bits from the copies beside ``cfg_regs`` (eco1-m), routing the
new and moved nets on met1 and met2 alone (eco1-n, not taken: 39
neighbours moved), and keeping the wires of nets that only gain a load
(eco1-q, taken). The miss is on ``signoff/pending`` (``eco_view_arcs``),
and ``make signoff`` exits non-zero on it.

Trials
------

Each trial ran the ECO's layout stage on release 1.2's finished database
(8 threads, about a minute each), and the sign-off checks named ran on
the result.

========  =================================================  ========================================================
trial     change                                             result
========  =================================================  ========================================================
eco1-a    45 cells (an OR gate on every count bit), 115      routed clean, but 4 clock nets routed again, among them
          nets routed                                        ``clknet_leaf_94_core_clk`` at the count registers
eco1-b    clock nets ``dont_touch``                          the same 4 clock nets moved
eco1-c    clock wires on li1 to met2 kept clear of the new   the same 4 moved, by short jogs at the registers' D pins
          cells while they are legalized
eco1-d    clock nets special, their wires copied into        the route closed, but the full check counted 34,814 cut
          special shapes                                     shorts, each held via read twice
eco1-e    clock nets special alone                           no clock net moved by the ECO's route; the antenna cure,
                                                             routed with the clocks free, moved
                                                             ``clknet_1_0_0_fabric_clk``
eco1-f    antenna cure routed with the clocks held           no clock net moved; 46 cells with one diode. Sign-off
                                                             (frozen, slack, clocks, electrical): a cell and a net of
                                                             one name stopped the netlist reader, and OR gates drawn
                                                             together 75 um from their registers put 0.82 ns of slew
                                                             on six drivers at ss
eco1-g    names apart, cells placed among the base's cells   45 cells, 120 nets routed again; frozen, slack, clocks,
          that they join                                     placement, routing, antenna, equiv, structure and
                                                             parasitics pass; 0.80 ns of slew at ss on the offset
                                                             decode (``and4b_1`` over 234 um)
eco1-h    ``and4b_1`` kept, to exercise the repair pass      the check found 3 slew misses of 0.85 ns; the repair pass
                                                             took the decode to ``and4b_2`` and routed 5 nets; the
                                                             check then passed
eco1-i    ``and4b_2`` from the start                         whole ECO sign-off: 28 passed, goals open; the views'
                                                             setup arcs of ``probe_valid`` and ``probe_last`` 0.58 ns
                                                             longer at ss (29%), from the OR gate after FRAMING's
                                                             carry chain
eco1-j,k  offset decode among its loads, then beside the     no gain: the register of offset bit 3 lies 450 um south,
          offset registers                                   and its net grew by 300 to 560 um
eco1-l    FRAMING's chain reads bit 0 cleared by the term,   31 cells; the probe arcs within 0.25% of release 1.2's;
          OR on bit 0 only                                   fabric clock arcs up to 7 ps later
eco1-m    offset bits from the copies that ``cfg_regs``      changes within y 423 to 793 um; 15 of 832 arcs at the
          reads                                              operating point over 2%, at most 13 ps; taken
eco1-n    new and moved nets on met1 and met2 only           8 arcs over 2%, at most 15 ps, and 39 neighbours routed
                                                             again; not taken
eco1-o    both counts take the term where their chains       17 cells; 15 arcs over 2%, at most 13.2 ps: an offset
          read bit 0, OR on bit 0 only                       copy routed anew beside ``clknet_5_1__f_core_clk``
                                                             added 5.7 fF to it; not taken
eco1-p    eco1-o, and nets that only gain a load keep        26 arcs over 2%, at most 10.0 ps: DROPPED's bit 0,
          their wires                                        routed anew, added 3.4 fF to the fabric clock's root
                                                             net; not taken
eco1-q    eco1-m, and nets that only gain a load keep        31 cells, 57 nets routed again (2 neighbours); 5 arcs
          their wires                                        over 2%, each by 0.7 ps on a value under 0.033 ns, at
                                                             most 9.8 ps on any arc; taken (commit d6ce03b)
========  =================================================  ========================================================

signoff-14 (commit 7418e28) was the closing run of eco1-m's form; its
figures are in runs/signoff-14.rst. The own equivalence proof of the
layout in eco1-i's run failed because the
make rule of the proof synthesized the base's RTL into the ECO's folder (a
sub-make without the ECO's sources); with the sources passed on, the proof
of every later layout passed.

Not checked
-----------

The unit benches of release 1.3 (``tb_cfg_regs`` and the patched host
benches) run in CI and in ``make signoff``, not in sign-off. DROPPED's hold
is simulated only on the RTL; on the netlists it rests on the equivalence
proofs. No view of release 1.3 was compared with release 1.2's at the
chip level.
