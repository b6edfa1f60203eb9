Clock and scan enable trees to the slew limit
=============================================

signoff-5 left 71 pins over the 0.75 ns slew limit at ss. 27 of them were
on the core clock tree's trunks (``clkbuf_6_0_0``, ``clkbuf_7_0__f`` to
``clkbuf_7_6__f``) and their leaves, and 13 on the scan enable tree's trunk
inputs. One ``u_mat2`` capture register was clocked 0.507 ns after the mean
of the port registers, against 0.5 ns. These runs changed the tree hook
(``flow/cts_repair.tcl``) and the ECO (``flow/eco.tcl``). They were judged
on the tree stage's estimate, then on routed layouts with ``signoff --only
clocks,electrical`` and ``make finish-timing``. Slews per level were read
with the layout tool on the finished database with sign-off's own ss
extraction. Every run used 4 threads.

Cause
-----

The tree builder times at ss, and its own tree was within the limit: on the
signoff-5 placement no trunk net was over 0.32 ns on the placement
estimate. The fence rule then takes every leaf whose registers all lie in
one macro fence into that fence. The builder had legalized such leaves
outside the fences, up to 480 um from their registers (``clkbuf_leaf_55``
at (856, 498) for a noise memory register at (921, 955)), so the rule moved
them next to their registers and stretched the trunk nets above them to
boxes of 600 um:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - net (signoff-5 placement)
     - builder alone
     - after the fence rule
     - extracted, sign-off
   * - ``clknet_6_0_0_core_clk``
     - 0.174 ns
     - 0.415 ns
     - 0.875 ns
   * - ``clknet_7_1__f_core_clk`` (``clkbuf_8``)
     - 0.229 ns
     - 0.549 ns
     - 0.900 ns
   * - ``clknet_7_5__f_core_clk`` (``clkbuf_8``)
     - 0.321 ns
     - 0.575 ns
     - 0.713 ns

The estimate also reads low on these nets. Their wire capacitance extracted
at 1.1 to 1.9 times the estimate (0.444 against 0.238 pF on
``clknet_6_0_0``), because the routes into the channels go round the
macros, while the top nets of the tree, in the open, extracted within 10%
of it. A trunk ``clkbuf_16`` at (907, 495) that fed one leaf in the channel
between the noise and state memories, 460 um north across the state memory,
was routed with 3.7 mm of wire (trees-4). The scan enable misses were on the
net of ``scan_en_mid_0``, one ``buf_16`` driving 12 trunks over a box of 759
by 615 um.

Fix
---

The tree hook now repairs the clock nets after the fence rule, to 0.30 ns
on trunk nets and 0.40 ns on leaf nets at ss on the placement estimate: the
largest cell size, then copies of the driver for loads cut off by a wide
gap, or a driver with one load moved next to it. Nets at the fences and the
scan enable tree are left as built. The ECO's repair pass resizes the
drivers of every pin over 0.64 ns in place of 0.75 ns, because sign-off's
extraction reads up to 18% more slew than the flow's on long nets. The aims
and rules are derived in the specification, section Clock trees.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 11 47 42

   * - run
     - change
     - result
   * - trees-1
     - none (flow of signoff-5), tree stage only
     - trunk nets up to 0.575 ns estimated at ss
   * - trees-2
     - every tree net to 0.30 ns, copies for equal shares of the loads
     - stopped in the ECO, a copy with three near leaves and one 480 um away
       extracted at 1.10 ns
   * - trees-3
     - fences opened to the tree builder
     - tree stage only: the builder's skew rose from 317 to 575 ps and setup
       after the tree fell to +0.671 ns against 0.75
   * - trees-4
     - copies at wide gaps, trunks held out of the fences, scan enable
       leaves taken into them (d6b7c94)
     - stopped in the ECO: setup -3.904 ns on the noise memory's input
       register enables
   * - trees-5
     - no fence changes, no copies at the fences
     - global route only: setup +0.433 ns (signoff-5 +0.228)
   * - trees-6
     - as trees-5, a copy for each fence's loads
     - global routing failed on the channel row at y = 900 to 1000 um
   * - trees-7
     - as trees-6, for trunk nets only
     - legalization failed in global routing, the fences being full
   * - trees-8
     - trees-5 on the present placement (f79b012), to GDS
     - 14 slew misses at ss, none on a tree; setup -2.151 ns at ss
   * - trees-9
     - as trees-8, scan enable trunks and leaves left as built
     - 32 slew misses at ss; setup -0.517 ns at ss; one register clock pin
       at 173 ps at tt
   * - trees-10
     - the hook of signoff-5 on the present placement, to GDS
     - setup +0.437 ns at ss, hold +0.105 ns at ff; not signed off
   * - trees-11
     - trees-9 with the ECO at 0.64 ns
     - setup -0.522 ns at ss; sign-off stopped unfinished
   * - trees-12
     - the hook of 3278f1a (the layout of trees-10 up to the ECO, since
       the hook changes no cell there) and the ECO at 0.64 ns (5c5f178)
     - see below
   * - trees-13
     - trees-12 with a scan enable mid for every 6 trunks in place of 16
     - 4 mids in place of 3; 10 slew misses at ss (5 scan enable leaf
       inputs at 0.79 ns, no mid); setup -1.365 ns at ss, so not kept

The present placement came with another change of the flow (9574c4a). On
it the tree builder made a different tree (1,427 nets against 869), whose
clock nets were all under their aims after the fence rule, so the hook of
3278f1a changes no cell there (worst 0.353 ns estimated at ss).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - signoff-5
     - trees-8
     - trees-12
   * - slew misses, ss / tt
     - 71 / 7
     - 14 / 1
     - 28 / 4
   * - of them on a tree, ss
     - 40
     - 0
     - 13 (scan enable mid)
   * - load misses, ss
     - 1
     - 0
     - 0
   * - port skew, ss
     - 0.507 ns
     - 0.178 ns
     - 0.096 ns
   * - clock pin slew, tt
     - 137 ps
     - 140 ps
     - 135 ps
   * - setup at ss, finish stage
     - +0.682 ns (sign-off)
     - -2.151 ns
     - +0.439 ns
   * - hold at ff, finish stage
     - +0.093 ns (sign-off)
     - +0.090 ns
     - +0.105 ns

Worst load slew by level of the core clock tree at ss, extracted by
sign-off (level 1 is the root's net, and the two layouts have different
trees):

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - level
     - signoff-5 nets
     - signoff-5 worst (ns)
     - trees-12 nets
     - trees-12 worst (ns)
   * - 1
     - 1
     - 0.334
     - 1
     - 0.200
   * - 2
     - 2
     - 0.108
     - 1
     - 0.371
   * - 3
     - 3
     - 0.329
     - 2
     - 0.329
   * - 4
     - 5
     - 0.125
     - 6
     - 0.295
   * - 5
     - 7
     - 0.069
     - 18
     - 0.233
   * - 6
     - 9
     - 0.301
     - 69
     - 0.459
   * - 7
     - 13
     - 0.875
     - 147
     - 0.667
   * - 8
     - 43
     - 0.900
     - 1141
     - 0.202
   * - 9
     - 250
     - 0.472
     - 41
     - 0.143
   * - 10
     - 477
     - 0.212
     -
     -
   * - 11
     - 58
     - 0.175
     -
     -

The scan enable tree at ss, worst load slew by level:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - level
     - signoff-5 (ns)
     - trees-9 (ns)
     - trees-12 (ns)
   * - root
     - 0.506
     - 0.057
     - 0.415
   * - top
     - 0.341
     - 0.242
     - 0.359
   * - mid
     - 0.759
     - 0.355
     - 0.803
   * - trunk
     - 0.725
     - 0.703
     - 0.620
   * - leaf
     - 0.730
     - 0.759
     - 0.688

In trees-12 the net of ``scan_en_mid_0``, a ``buf_16`` driving 12 trunks
over a box of 745 by 645 um, is still over the limit, as in signoff-5.
trees-9 mended it with copies of the mid but lost 0.95 ns of setup.

Open
----

- The scan enable mid net above is over 0.75 ns at ss in trees-12, 13 of
  its 28 slew misses. The other 15 are data nets: the ``scan_mode`` input
  and the repair buffers on it (1.44 ns), the nets into the ``u_mat2`` and
  noise memory input registers, a few repair buffers and one antenna diode.
- In trees-12 sign-off's clocks check passes every item but the pending
  row of the port skew, which it asks to remove.
- The setup losses of trees-8 and trees-9 were not traced to a single
  cause. The worst paths were the enables of the SRAM input registers, and
  setup after global routing moved by more than a nanosecond for changes
  of a few cells in the tree stage (one more scan enable mid cost 1.8 ns in
  trees-13), so no repair of the scan enable tree is kept in the hook.
- The trunk aim was derived on the signoff-5 placement. On the present one
  three trunks under the aim at the tree stage reached 0.69 to 0.81 ns at
  ss after routing, and the ECO resized them.
- No whole sign-off was run. The clocks check of trees-12 is given above;
  timing was judged with ``make finish-timing`` only.
