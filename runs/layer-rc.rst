Layer RC split on signoff-13
============================

The RC check pairs the layer table's estimate on the global routes with
extraction of the finished design (func, ss, maximum rules) at the 1,000
worst setup endpoints (Technology and flow, section Layer RC). These runs
split that error on signoff-13's databases, the layout of 0d92a0b and
release 1.2. They used the global-route, routed (before the ECO) and
finished databases in a private copy, with the check's libraries,
constraints, rules and endpoints, 4 threads, and no change to the flow.
The table in use (90% of the derived capacitances) reads -0.99% there, as
in signoff-13's own check, and the derived values read +1.36%, both with
100% within 8%.

Where the error lies
--------------------

``scripts/layer_rc_split.tcl`` writes a full path report, launching clock
included, for each endpoint of the check. ``scripts/layer_rc_split.py``
splits every arrival at the launching register's clock pin and sums the
routed wire per layer on the nets of the extracted paths::

    RC_LIBS="$REPORT_SLOW_LIBS" RC_SDC=constraints/ekf_tracker_func.sdc RC_ENDPOINTS=build/flow/rc/extracted.tsv \
    RC_DB=build/flow/finish/ekf_tracker.odb RC_PARASITICS=extract RC_RULES=$REPORT_SLOW_RULES \
    LAYER_PARASITICS_FILE=flow/tech/layer_rc.tcl RC_OUT=extracted.rpt $OPENROAD_EXE -exit -threads 4 scripts/layer_rc_split.tcl
    RC_DB=build/flow/grt/ekf_tracker.odb RC_PARASITICS=estimate LAYER_PARASITICS_FILE=derived.tcl RC_OUT=derived.rpt ...
    scripts/layer_rc_split.py derived.rpt extracted.rpt build/flow/finish/ekf_tracker.def

Here ``derived.tcl`` is a copy of the layer table with the derived
capacitances. Run pair-100 takes the check's pairing with the derived
values, and same-100 and same-90 estimate on the finished database itself:

.. code-block:: text

    pair-100  all endpoints: 1000, mean error +1.36%, launch clock +151.3 ps (+4.03% of 3.757 ns), data +40.0 ps (+0.39% of 10.294 ns)
    same-100  all endpoints: 1000, mean error +1.63%, launch clock +228.7 ps (+6.09% of 3.757 ns), data +0.1 ps (+0.00% of 10.294 ns)
    same-90   all endpoints: 1000, mean error -0.76%, launch clock +85.3 ps (+2.27% of 3.757 ns), data -192.3 ps (-1.87% of 10.294 ns)

On one layout the derived values read the data paths right on average,
and the whole error is the latency of the launching clock. Two merged SPEF
files confirm it. The estimate with the clock nets taken from extraction
reads -0.01% (mix-clock), and extraction with the clock nets taken from the
estimate reads +1.66% (mix-data). The routed design before the ECO splits
the same way (+228.6 ps launch clock, +6.4 ps data, run pre-eco), so the ECO
is not the cause. It made the extracted arrivals 0.50% longer, and the
estimate on the global routes reads 37 ps shorter than on the finished
layout.

By layer and part
-----------------

Run nets extracted the finished design once per layer, with the rules'
tables of every other layer scaled to 1e-9, and once more without the
layer's lateral coupling, and estimated it once per layer with every other
layer at zero. The table gives the 106 clock nets and 2,351 data nets of the
worst paths, with routed lengths from the finished DEF and the vias row
in cuts. The last column is the part of the error that goes away when
the clock nets alone take each layer's ratio of extracted to estimated
capacitance (run clock-layers).

=====  ==============  ==============  ===========  ===========  ===============  ==============  ============
layer  data nets, um   clock nets, um  clock nets,  clock nets,  clock nets,      clock nets,     clock C,
                                       length est/  C est/ext    ground per um,   lateral per     error (ps)
                                       routed                    ext/table        um, ext/table
=====  ==============  ==============  ===========  ===========  ===============  ==============  ============
met1   45,585 (35%)    3,268 (13%)     1.49         1.16         1.66             0.74            +10
met2   28,918 (22%)    4,573 (18%)     1.37         1.15         1.51             0.48            +17
met3   35,666 (28%)    9,820 (38%)     1.21         1.15         1.39             0.44            +103
met4   19,403 (15%)    8,044 (31%)     1.28         1.18         1.19             0.80            +78
vias   21,126          2,918           -            -            -                -               -
=====  ==============  ==============  ===========  ===========  ===============  ==============  ============

The clock nets' capacitance on met1 to met4 together accounts for +210 ps of
the +229 ps of same-100. Summed over the layers it exceeds extraction by
0.88 pF, of which the longer routes give +1.41 pF and the lateral coupling
+0.68 pF, while the capacitance to the layers above and below reads 1.22 pF
under extraction (in proportion about +340, +160 and -290 ps). Their
resistance reads 14 to 31% low on each layer and gives -4 ps, and the vias
(estimate 3% under extraction) -0.3 ps. The remaining +22 ps is the spread
that one factor per layer does not catch. Over the data nets the estimate
reads 6% more capacitance (met3 42% more, met1 15% less) and 18% less
resistance, which cancel in the arrivals.

Cause
-----

The estimate follows the global routes, which are longer than the routed
wire. Over the whole design its capacitance per layer corresponds to 4.11 m
of wire against 3.22 m routed (1.12, 1.20, 1.46 and 1.41 on met1 to met4),
close to the global router's own 4.27 m against 3.23 m after detailed
routing. The excess grows with the net's length and not with its pins. It
is largest on the clock nets (on the worst paths, trunks read 20% more
capacitance than extracted and leaves 7%), so the tree's latency reads 6%
long.

Per um, extraction at the maximum rules reads 8 to 27% more capacitance over
the design than the table, which is derived from the nominal rules. Against
the values derived in the same way from the maximum rules, the routed wire
of the whole design lies within -8% to +5% (met1 +5%, met2 +3%, met3 -8%,
met4 -6%). Within that total the lateral coupling is well below the
derivation's neighbours at two tracks, and the capacitance to the layers
above and below is higher, as the rules give for sparser neighbours. Those
two terms largely cancel, so coupling at two tracks is not what reads long.
The clock's non-default spacing is not the cause either, since clock nets
have the same capacitance per um on met3 and met4 as signal nets (2.34e-4
and 2.10e-4 against 2.34e-4 and 2.08e-4 pF/um).

Scaling every capacitance to 90% therefore offsets a launch clock error,
which the capture clock largely repeats in slack. Over the 1,000 endpoints
the estimate's slack minus the extracted slack averages -12 ps with the
derived values and +198 ps at 90% in the check's pairing, and the data
paths read 1.5 to 1.9% short.

Per-layer factors, open for the next base
-----------------------------------------

Extraction over the estimate, summed per layer over every net of the
finished design (run nets), gives these factors on the derived values.
Capacitance takes 1.13, 1.04, 0.74 and 0.82 on met1 to met4, and resistance
takes 1.53, 1.32, 1.17 and 1.32, with 1.03 on the vias. Run factors timed
the check's endpoints with a table scaled by them:

=================  ==========  ============  ========  ===========  ===============
table              mean error  launch clock  data      slack error  finished layout
=================  ==========  ============  ========  ===========  ===============
derived            +1.36%      +151 ps       +40 ps    -12 ps       +1.63%
90% (in use)       -0.99%      +13 ps        -152 ps   +198 ps      -0.76%
per-layer factors  -0.41%      -118 ps       +61 ps    +18 ps       -0.19%
=================  ==========  ============  ========  ===========  ===============

The first four columns are the check's pairing, the last one is the
estimate on the finished database. On the routed design before the ECO the
factors read -0.06%. They are not taken into the table now, for three
reasons. They fit the global-route estimate only, while the placement
estimate of the same finished design already reads 0.81 of the extracted
capacitance with the derived values and would read 0.69 with them.
Synthesis reads the table too. They come from one layout. Keeping the
derived values and holding the check to the data part of the arrivals, or
to slack, is the other choice for the next base.

Not checked
-----------

Sign-off's own extraction of signoff-13 (its SPEF at ss) gives arrivals
1.46% shorter at the same endpoints than the check's extraction, which
reads 5.9% more capacitance in all (17% more to ground, 8% less coupling).
The metal fill explains 0.15% of that (run no-fill), and the rest was not
studied. The per-layer extraction leaves 2% of the clock nets' capacitance
on no layer. The committed Tcl script stops on a layout fault, and the
routed database before the ECO has one short, so run pre-eco used a private
script that reads past it. The per-layer runs, merged SPEF files and factor
tables were private scripts and are not in the project. The fast corner,
signoff-11's layout and other blocks were not run. The Python script was
seen to fail on a missing report, a cut report, a report short of one
endpoint and a DEF without nets.
