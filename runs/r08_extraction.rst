.. ===========================================================================
.. r08_extraction.rst : routed extraction of the flow against sign-off
.. ===========================================================================

==================================================
Runs X1 to X3: routed extraction against sign-off
==================================================

1. Cause
========

The routed stages extracted the wires once, with the platform's pattern
rules, and handed that one result to every timing scene. The slow, typical
and fast scenes were therefore timed on the same wires. The cut layers kept
the resistances of the platform's RC script, which differ from the kit's
(via3 0.38 ohm against 3.41, via4 0.006 ohm against 0.38). The rules were
also read by a command that is not in OpenROAD's command set.

Sign-off extracts each corner afresh from the routed layout. The table
below gives its set-up, read from the scripts and logs of run R13's full
sign-off.

=================  ==================================================
Item               Sign-off
=================  ==================================================
slow corner        ``rules.openrcx.sky130A.max.calibre`` (max RC)
typical corner     ``rules.openrcx.sky130A.nom.calibre``
fast corner        ``rules.openrcx.sky130A.min.calibre`` (min RC)
rules model        index 0 of each file
cut resistance     mcon 9.3, via 4.5, via2 3.41, via3 3.41, via4 0.38 ohm
resistor merging   50 ohm
coupling           kept above 0.1 fF, grounded below
neighbour search   10 tracks, context depth 5 (the extractor's defaults)
timing             one SPEF a corner, couplings counted as ground
=================  ==================================================

Run R9 found one 950 um net at 0.8077 ns in sign-off that the flow read at
0.68 ns. The routed repair has since kept 25% of the slew limit and 0.1 ns
of setup slack in hand, which cost buffers and setup slack (run R10).

2. Change
=========

The routed stages now extract each corner with its own rules and read the
result into that corner's scene in both modes (``read_spef -corner``). The
kit's cut resistances are set with ``set_layer_rc -via`` first, and the
options are given as sign-off uses them. The rules and options stand in the
extraction part of the flow settings. Each extraction is kept as
``build/flow/spef/STAGE_CORNER.spef``.

The pattern rules had also steered the wire estimates of the routed repair
for the nets that a round changes. These estimates now come from the
platform's RC values. Every round ends with a new extraction, so the loop is
still judged on extracted wires.

3. Runs
=======

Runs X1 and X2 time run R13's routed database (commit b40b0c2, after the
routed repair) again, X1 with the committed extraction and X2 with the new
one. The sign-off figures come from run R13's full sign-off. For the net
figures, sign-off's own SPEF files were read into the flow's timer. Read
that way they gave every setup endpoint under 1 ns of slack within 3 ps of
sign-off's report, and no hold endpoint more than 6 ps above it, so the
flow's timer agrees with sign-off's once the wires are the same.

Run X3 is the changed flow, with the margins of section 5, run from run
R13's global route through detailed routing, the routed repair and finish
on 4 router threads. Sign-off's slack and electrical groups were then run on
its layout.

4. Results
==========

4.1 Slack
---------

The table gives the worst slack of each scene (ns).

==============  ========  ========  ========  ========  ========  ========
Scene           Setup X1  Setup X2  Setup SO  Hold X1   Hold X2   Hold SO
==============  ========  ========  ========  ========  ========  ========
func, slow      +0.171    +0.010    +0.176    +0.460    +0.447    +0.434
func, typical   +3.680    +3.729    +3.728    +0.238    +0.236    +0.229
func, fast      +4.236    +4.354    +4.353    +0.105    +0.110    +0.114
shift, slow     +20.645   +20.479   +20.506   +0.460    +0.447    +0.434
shift, typical  +22.430   +22.479   +22.478   +0.246    +0.253    +0.244
shift, fast     +22.986   +23.104   +23.103   +0.105    +0.110    +0.114
==============  ========  ========  ========  ========  ========  ========

Run X2 matches sign-off at the typical and fast corners within 7 ps. At the
slow corner it is pessimistic. The table below gives the flow's endpoint
slack less sign-off's (ns), grouped by the flow's own slack, over every
endpoint of mode ``func``: setup at the slow corner and hold at the fast one.

==================  ========  ================  ========  ================
Flow slack (ns)     X1 ends   X1 difference     X2 ends   X2 difference
==================  ========  ================  ========  ================
setup, under 1      52        -0.160 to +0.049  77        -0.322 to -0.092
setup, 1 to 3       5,063     -0.232 to +0.139  5,081     -0.362 to -0.020
setup, 3 and over   12,028    -0.355 to +0.419  11,985    -0.396 to +0.210
hold, under 0.2     555       -0.127 to +0.031  671       -0.125 to +0.015
hold, 0.2 and over  16,579    -0.123 to +0.192  16,463    -0.133 to +0.026
==================  ========  ================  ========  ================

Run X2 read no endpoint within 3 ns of failing setup better than sign-off.
Its optimistic endpoints all have over 3 ns of slack, most of them on SRAM
address pins.

4.2 Net slew
------------

The table gives the 20 nets with the greatest slew at the slow corner in
sign-off (ns, mode ``func``), with the total net capacitance (fF), and the
difference of each run from sign-off in percent.

============  =======================================  ========  =====  =====  =====  ====  ==========  ======  ======
Net           Load pin                                 Sign-off  X1     X1 %   X2     X2 %  C sign-off  C X1 %  C X2 %
============  =======================================  ========  =====  =====  =====  ====  ==========  ======  ======
``net34281``  ``_45847_/A2``                           0.649     0.597  -8.0   0.646  -0.5  281.1       +2.3    +1.4
``net27825``  ``_45146_/B2``                           0.638     0.591  -7.3   0.635  -0.4  298.1       -0.2    +0.4
``_00610_``   ``_26690_/B1``                           0.634     0.582  -8.1   0.618  -2.4  33.1        -13.0   -3.7
``net27864``  ``_45817_/A2``                           0.631     0.583  -7.7   0.630  -0.1  273.1       +2.2    +1.8
``net35002``  ``load_slew35576/A``                     0.629     0.564  -10.4  0.588  -6.6  139.7       -10.1   -6.5
``net34280``  ``_45768_/A2``                           0.627     0.549  -12.4  0.604  -3.6  278.1       -3.7    -2.1
``net29722``  ``_28506_/A1``                           0.627     0.526  -16.0  0.578  -7.8  79.3        -16.8   -8.2
``net27860``  ``_45787_/A2``                           0.626     0.590  -5.7   0.615  -1.7  281.6       +2.7    +0.3
``_04901_``   ``_35473_/B2``                           0.626     0.563  -10.1  0.610  -2.5  121.7       -11.3   -2.9
``_09029_``   ``_40989_/B2``                           0.622     0.565  -9.2   0.606  -2.5  62.4        -12.0   -3.3
``_09739_``   ``rebuffer31521/A``                      0.622     0.596  -4.2   0.606  -2.5  36.1        -4.5    -2.8
``net27969``  ``_45817_/B1``                           0.622     0.595  -4.2   0.631  +1.5  318.2       -1.0    +2.2
``net34500``  ``_49697_/B1``                           0.615     0.598  -2.8   0.634  +2.9  70.9        -3.0    +3.5
``_19241_``   ``_48541_/B2``                           0.615     0.587  -4.4   0.619  +0.7  29.6        -7.6    +1.3
``_04624_``   ``_35452_/B2``                           0.613     0.570  -7.1   0.611  -0.4  118.8       -8.0    -0.4
``_04962_``   ``_31504_/A``                            0.613     0.600  -2.2   0.609  -0.7  40.7        -2.8    -0.9
``net30154``  ``_45728_/A1``                           0.613     0.561  -8.5   0.593  -3.3  77.4        -8.8    -3.4
``_00539_``   ``_26537_/B1``                           0.612     0.556  -9.2   0.584  -4.6  35.4        -13.1   -6.6
``net34269``  ``u_sram_l1.read_data[12]$_DFF_P_/SCD``  0.610     0.582  -4.6   0.580  -4.9  134.4       -4.1    -5.0
``_04965_``   ``_35322_/B2``                           0.608     0.547  -10.0  0.593  -2.5  117.4       -11.4   -2.9
============  =======================================  ========  =====  =====  =====  ====  ==========  ======  ======

Over all 697 nets that sign-off reads above 0.5 ns, run X1 read between
16.1% less and 9.6% more slew than sign-off, and run X2 between 7.8% less
and 9.5% more (median +2.5%). Nets that the flow reads above 0.5 ns read at
most 19.0% higher in sign-off in run X1, and at most 8.4% higher in run X2
(``net29722``, 0.578 ns against 0.627 ns). Under 0.5 ns the spread widens:
nets that run X2 reads above 0.4 ns read up to 15.8% higher in sign-off.
These nets carry much coupling capacitance (30 to 50 fF in sign-off), of
which the flow's extraction finds about a quarter less.

4.3 Wire delay
--------------

The table gives the 20 nets with the greatest Elmore delay from driver to
the farthest load at the slow corner in sign-off's SPEF (ps), with the
difference of each run in percent.

============  ===========  =====  =====  =====  =====  =============  ======  ======
Net           Sign-off ps  X1 ps  X1 %   X2 ps  X2 %   C sign-off fF  C X1 %  C X2 %
============  ===========  =====  =====  =====  =====  =============  ======  ======
``net27864``  166.6        149.7  -10.2  200.0  +20.0  273.1          +2.2    +1.8
``net27825``  165.4        124.2  -24.9  174.7  +5.6   298.1          -0.2    +0.4
``net31947``  157.5        175.8  +11.6  223.8  +42.1  283.1          +5.3    +2.3
``net27860``  157.2        142.7  -9.2   180.9  +15.1  281.6          +2.7    +0.3
``net27842``  155.0        126.6  -18.3  169.9  +9.6   244.9          -1.7    -1.6
``net28588``  151.5        128.0  -15.5  178.9  +18.1  288.3          -5.0    -1.2
``net29770``  147.5        141.3  -4.2   182.2  +23.6  265.6          +3.8    +2.1
``net28234``  138.1        114.6  -17.0  144.3  +4.5   246.9          +3.4    -0.1
``net32108``  133.0        139.9  +5.2   182.6  +37.3  253.5          +1.6    +2.4
``net29763``  132.6        129.2  -2.5   167.3  +26.2  283.6          +4.0    +0.8
``net34281``  130.2        167.3  +28.5  221.2  +69.9  281.1          +2.3    +1.4
``net29881``  126.2        113.5  -10.0  151.4  +20.0  194.0          -0.8    -1.4
``_26490_``   120.5        83.9   -30.4  122.6  +1.8   255.2          -5.2    -2.9
``net34280``  119.5        143.8  +20.3  196.1  +64.1  278.1          -3.7    -2.1
``net27959``  118.8        98.3   -17.3  131.9  +11.0  303.5          +0.1    -0.3
``net31078``  118.5        118.4  -0.1   147.2  +24.2  194.0          +8.3    +7.3
``net30963``  118.3        117.8  -0.5   153.0  +29.4  212.8          +3.4    +2.0
``net27953``  118.2        105.0  -11.2  141.4  +19.6  229.8          -1.1    +0.2
``net27612``  115.2        96.9   -15.9  122.4  +6.2   209.5          +4.7    +2.0
``net31083``  114.5        125.1  +9.2   158.2  +38.1  249.3          +4.5    +1.4
============  ===========  =====  =====  =====  =====  =============  ======  ======

On these long nets run X2 reads the capacitance within 8% of sign-off but up
to 70% more wire delay, although its resistance is 3% below sign-off's in
the median. Over all nets its capacitance is 5% above sign-off's in total
(15% in the median of the small nets) and its coupling capacitance 8% below.
On the double-width clock trunks it reads 17 to 37% less resistance and up
to 12% more capacitance than sign-off. Extraction options have no effect on
this in the flow's extractor: a neighbour search of 20 tracks or a context
depth of 10 gave the same figures as 10 and 5. The remaining difference lies
in the extractors themselves.

5. Repair margins
=================

The table gives the margins before and after. Each is set from run X2's
remaining difference to sign-off.

=====================  =======  =======  ==========================================
Setting                Before   After    Reason
=====================  =======  =======  ==========================================
``eco_slew_margin``    25%      10%      covers 8.4% over the flow on nets > 0.5 ns
``eco_setup_margin``   0.1 ns   0 ns     the flow reads setup 0.02 to 0.36 ns low
``route_slew_margin``  10%      10%      estimates against extraction, not measured
``hold_margin``        0.12 ns  0.12 ns  the flow reads hold at most 0.026 ns high
=====================  =======  =======  ==========================================

With a margin of 10% the routed repair works against 0.72 ns. A net that
the flow reads at that limit and that sign-off reads 8.4% higher stays at
0.78 ns, under the limit of 0.8 ns.

6. Changed flow (X3)
====================

Detailed routing of run X3 ended with no router marker and no antenna
violation, and setup of +0.725 ns at the slow corner. The routed repair
then saw 444 slew and load violations against 0.72 ns (run R13: 10,230
against 0.6 ns) and added 26 buffers and resized 18 cells over six rounds
(run R13: 132 and 171). Its last rounds could not clear two clock trunk
nets, which the flow reads at 0.41 ns against the clock-path limit of
0.4 ns, so the stage stopped with 18 pins over that limit in every scene.
The table gives the slew of the two nets at their worst load.

=========================  ======  ======  ========  =======  ============
Net, slow corner (ns)      R13 X1  R13 X2  R13 SO    X3 flow  X3 sign-off
=========================  ======  ======  ========  =======  ============
``clknet_2_0__f__00513_``  0.366   0.413   0.390     0.413    0.389
``clknet_3_0__f__00516_``  0.386   0.408   0.391     0.408    0.392
=========================  ======  ======  ========  =======  ============

Design repair does not touch clock nets, so no round can mend these. Sign-off
reads them under the limit on both layouts. Finish and sign-off's slack
and electrical groups were run on the layout that the stage saved before
it stopped. The lines below are from that report.

::

    PASS  electrical   19 of 19 items passed, 128 s
    PASS  slack        45 of 45 items passed, 128 s
    figures: period_ns=12.5 setup_slack_ns=0.24942 hold_slack_ns=0.11407

The greatest data slew of run X3 is 0.723 ns in sign-off, where the flow
reads 0.715 ns. On the 50 nets that the flow reads above 0.65 ns, sign-off
reads at most 2.2% more, so the 10% margin held with room.

The table gives run X3 against run R13 (sign-off figures, mode ``func``).

===================================  ==========  ==========
Figure                               R13         X3
===================================  ==========  ==========
setup slack, slow (ns)               +0.176      +0.249
setup slack, typical (ns)            +3.728      +3.440
hold slack, fast (ns)                +0.114      +0.114
flow setup slack, slow (ns)          +0.171      +0.097
greatest data slew, slow (ns)        0.649       0.723
buffers of the routed repair         132         26
===================================  ==========  ==========

7. Unchecked
============

The figures come from one layout, run R13's, on which the routed repair had
held data slew to 0.6 ns. Only 34 nets there lie above 0.6 ns in sign-off,
so the ratio between 0.6 and 0.72 ns rests on few nets. Run R9's 950 um net
is no longer in the layout and was not measured again.

The clock trunks that the flow reads over 0.4 ns stop the routed repair,
although sign-off passes them. The margin belongs to the clock tree stage,
which this change leaves as it is, so the change must not go in before the
trunks meet the clock-path limit at max RC in the flow.

Run X3 routed on 4 threads, so its wires differ from run R13's for that
reason too. It was judged with sign-off's slack and electrical groups only,
not with a full run, and its routing, DRC, LVS and trunk listing are
unchecked. The net figures of section 4 read sign-off's SPEF through the
flow's timer, not sign-off's own.
