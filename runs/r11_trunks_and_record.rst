.. ===========================================================================
.. r11_trunks_and_record.rst : trunk repair, detour and recorded sign-off
.. ===========================================================================

=============================================================
Runs K1 to R20: trunk repair, a detoured net and the record
=============================================================

1. Cause
========

Run R18X left one pin over the slew limit at sign-off,
``load_slew41246/A`` at 0.997 ns against 0.8 ns. Its net, ``net40111``,
joins a ``clkbuf_16`` at (1,757, 893) um to a ``buf_6`` at (1,629, 937) um,
178 um apart, and its global route stayed within those two gcells on li1 to
met2. The router drew it 2,483 um long instead, up met3 and met4 to the
die's north edge and back, round the crowded court. The routed repair saw
the slew (0.93 ns in its own extraction) but its buffering follows the
global route, which is short, so no round mended it.

::

    net net40111: wire capacitance 0.337 pF, 3 pins
    load_slew41242/X (clkbuf_16) -> load_slew41246/A (buf_6), antload115/A
    wire 2483.3 um, pins 177.5 um apart (half perimeter)

Run R18's trunk repair stage had in fact finished its six rounds, from 26
trunk nets and 715.9 um of narrowed wire down to one net and three segments
(17 um), and then stopped on its own check: SRAM W3's ``clk1`` arrived
+0.314 ns after its read capture registers at the slow corner, outside the
flow's 0.30 ns window. The routed repair had left W3 at +0.320 ns already,
and does not judge the window, so the trunk stage failed on a state that it
had not made. Its log was lost with the session, and the trunk listing of
its database (written to DEF) gave the figure above.

2. Fix
======

The trunk repair stage now starts by routing again, from a new global
route, every net whose wire is more than four times the half perimeter of
its pins and more than a millimetre longer. On run R18's layout that is
``net40111`` alone, which came back at 181.6 um. The stage fails on an SRAM
clock outside its window only where the routed repair left it inside, and on
lost slack only where a scene ends with negative slack, since the reroutes
move clock arrivals by a few picoseconds either way.

Five ways of routing the last narrowed trunks were tried, each from run R18's
database after the routed repair, which run E1 later rebuilt bit for bit
from an empty build folder.

=====  ==============================================================  ===============  ============================
Run    Rounds after the first                                          Left narrowed    Outcome
=====  ==============================================================  ===============  ============================
K1     the trunk's own wire near the segment, as before                2 nets, 18.4 um  every data pin within limit
K2     also every net within the 10 um window, whenever the trunk      11 nets after    stopped
       stayed narrowed                                                 round 2
K3     also the nets in the trunk's spacing, near it                   2 nets, 5.3 um   two data nets over the limit
K4     the trunk redrawn over the nets in its spacing, those nets      ..               router held at 54 spacing
       routed again from new global routes                                              violations, stopped
K5     the nets in the trunk's spacing routed again from new global    3 nets, 44.4 um  setup -0.054 ns in the flow
       routes
K6     as K1, then keep-out strips in the spacing of each segment      1 net, 34.4 um   the nets came back beside
       left, while the nets there are routed again from new global                      the strips' ends, and the
       routes, and the segment redrawn                                                  last check rerouted the
                                                                                        trunk
=====  ==============================================================  ===============  ============================

Run K6 was made after run R20, on the same database, and left the stage as
run K1 has it. Run K3's rule went into commit 3dbd945, and run R19 is ``make signoff
--record`` of commit e80a07c with it. Sign-off then read two data nets over
the slew limit, ``_01149_`` (2,079 um of wire for 430 um between its pins,
462 um in run K1) and ``_01350_`` (332 um for 106 um, 113 um in run K1):
the router had joined their pieces round the court again after they were
taken off near the trunk.

::

    fail slew/func/ss_100C_1v60: 6 pins over; worst rebuffer34755/A 1.03 ns (at most 0.8), _27104_/A1 0.9994 ns
    fail pending/*: nothing fails under the pending row scd:record: remove the row
    SIGNOFF FAIL scd (not signed off): 27 passed; failed: record; open: electrical, goals

Commit a682fdf goes back to run K1's rule. Sign-off's electrical group on
run K1's layout (run K1S, ``--only electrical``) passed every slew item and
failed only on the pending row that still listed the slew miss, so that row
and the record row were taken out before run R20.

3. Result
=========

Run R20 is ``make signoff --record`` from a clean checkout of commit
a682fdf. Its build folder held the stamps and databases of run R18's
checkout up to detailed routing, and the routed repair was built again in
that checkout, with the same result as run R18. Run E1 built the same
commit's flow (0d5cf1b, whose layout scripts equal a682fdf's up to the routed
repair) from an empty build folder and wrote the same routed-repair database,
byte for byte, in 46 minutes.

The table gives its figures against run R18X's, on the same outline.

==================================  ===========  ===========
Figure                              R18X         R20
==================================  ===========  ===========
setup slack, ss (ns)                +0.171       +0.293
hold slack, ff (ns)                 +0.091       +0.094
shift setup slack, ss (ns)          +21.4        +21.4
placed cells                        42,682       42,684
cell area (um2)                     458,644      458,649
wire length (m)                     2.836        2.833
power (mW)                          117.4        117.4
clock sink slew, tt (ps)            144.3        144.2
pins over a slew limit              1            0
narrowed trunk wire                 716 um on    18.4 um on
                                    26 nets      2 nets
==================================  ===========  ===========

Every group of the sign-off command passes except the outline goal, which
stays open, and the recorded figures are in ``runs/signoff.csv``. Of the
project's own checks on the routed design, the floorplan check reports the
utilization miss as open, the constraint check, the four-state and scan
shift simulations of the routed netlist and the hand-off views check pass,
and the trunk listing fails on the two nets.

::

    PASS  electrical   19 of 19 items passed, 132 s
    PASS  slack        45 of 45 items passed, 139 s
    PASS  lvs          10 of 10 items passed, 744 s
    PASS  drc          3 of 3 items passed, 1102 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 3.5784e+06 (at most 3.1406e+06) [open: ...]
    SIGNOFF OPEN scd (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

    FAIL clknet_0__00516_   met4  0.300  14.145  (1598.230 800.455) (1598.230 814.600)
    FAIL clknet_2_1_0_clk   met4  0.300   4.305  (1599.460 1044.610) (1599.460 1048.915)
    clock trunks: 2 faults

    XCHECK PASS
    scan: 8 chains, 1182 shift cycles, 0 errors
    views: 383 ports agree in every view, arcs checked at ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95

From the routed repair on, ``make signoff`` took 37 minutes: the trunk
repair 17, the finish, GDS, views and own checks 2, and the sign-off command
18. From an empty build folder the stages up to the routed repair take 46
minutes (run E1), synthesis included, so a run from a clean checkout with an
empty build folder takes about 85 minutes on 4 router threads.

4. Unchecked
============

Two trunk nets keep 18.4 um of narrowed wire, so the trunk listing fails
(``signoff/pending``). The detour rule of the trunk stage (four times the
half perimeter and a millimetre more) would not catch a short net drawn
three times its span, as ``_01350_`` was in run R19; only sign-off's slew
check judges such a net. The 45% outline and the die area goal stay open. Each
run used one placement seed, and the 30% layout routes only at the pinned
thread count.
