.. ===========================================================================
.. r17_pin_edges.rst : pins on the specified edges, queue band
.. ===========================================================================

==============================================================
Runs BA34 to R36: the pins on the specified edges
==============================================================

1. Cause
========

Release 1.2 routed at 36% with the spike link and the bank ports on the north
and south edges, while the requirements put the spike link on the west edge,
the 16 bank ports on the east edge in bank order and APB and scan on the
north edge. The floorplan check took the edges from the flow settings and so
passed them. It now takes the edges and the bank order from the plan's pin
table (plan section 8.3). On a placement of ``FLOORPLAN=centre`` it fails:

::

    FAIL: 256 of the 256 pins of the bank ports are not on the east edge (96 on the north, 160 on the south), such as bank_index[0]
    FAIL: 16 of the 16 pins of the spike link are not on the west edge (16 on the south), such as spk_ready
    FAIL: the east edge holds no bank pins, not banks 0 to 15 from the north
    floorplan check: 3 failed, 1 open

On ``FLOORPLAN=east`` (release 1.1's pins) it passes every pin rule and
reports the utilization as open. CI moves the placed bank pins to the
opposite edge and reverses their order, and the check must fail on both.

2. Candidates
=============

Four arrangements were added to the flow settings, all with the specified
edges: ``east_free`` (release 1.1's array with free units at a density of
0.60 and 28 um edge channels), ``centre_band`` (the centre court with the bank
queues in a band along the east edge), ``mirrored_band`` (the same with the
east column mirrored) and ``weights_band`` (the same with only weight banks
in the east column). With ``east`` and ``edges`` they make six. The channel
plan with its region edges (``runs/r16_router_cuts.rst``) was counted on the
target outline, on release 1.2's 36% outline and on the 28% outline; plan
section 8.4 gives the worst share of each. No candidate is under the bars
on the first two, and edges, centre_band and weights_band are under them at
28%, with edges lowest (70%). Since the shares lie within a few points, the
candidates were judged by global routing.

3. Global routing with the specified edges
==========================================

Every run below places the arrangement with its units free at 0.60 (east:
fenced at 0.80, as in release 1.1) and routes it globally. "Clean" means that
the stage ended with no overflow after its congestion rounds and the repair
on global routes; otherwise the overflow left is given.

======  ==============================================  ===========  ====  ==========  ==============
Run     Arrangement                                     Utilization  Seed  Overflow    Left
======  ==============================================  ===========  ====  ==========  ==============
BA34    centre_band, queues also in A and B of col. 3   33.96%       1     49,570      16,746
BB34    BA34, queues in the band only, A/B taller       33.96%       1     55,796      18,657
BA30    as BB34                                         29.94%       1     32,787      5,649
BA28    as BB34                                         27.96%       1     30,163      clean
BC33    L1 turned MX, channels 24/64/64/24 first        33.08%       1     50,492      14,621
BC32    as BC33                                         32.06%       1     42,712      11,446
BC31    as BC33                                         31.06%       1     45,133      9,634
BC30    as BC33                                         29.94%       1     31,187      2,684
BC29    as BC33                                         29.01%       1     33,687      clean
BC28    as BC33                                         27.96%       1     36,584      5,955
BD30    channels 24/60/68/24 first (as built)           29.94%       1     42,166      9,270
BD29    as BD30                                         29.01%       1     38,722      clean
BD29S2  as BD30                                         29.01%       2     32,718      3,506
BD28    as BD30                                         27.96%       1     28,908      clean
BD28S2  as BD30                                         27.96%       2     29,960      clean
BD45    as BD30                                         45.10%       1     84,792      49,529
BE33    BD30 with the queues fenced into the band       33.08%       1     47,879      overflow
BE32    as BE33                                         32.06%       1     39,775      clean
BE32S2  as BE33                                         32.06%       2     41,256      clean
BE31    as BE33                                         31.06%       1     44,493      clean
BE31S2  as BE33                                         31.06%       2     48,661      clean
BE30    as BE33                                         29.94%       1     42,656      clean
BE30S2  as BE33                                         29.94%       2     49,884      clean
BE29    as BE33                                         29.01%       1     38,605      clean
BE45    as BE33                                         45.10%       1     ..          not placed
EF32    east_free                                       32.06%       1     48,541      15,621
EF30    east_free                                       29.94%       1     39,167      7,983
EF28    east_free                                       27.96%       1     26,953      3,950
EA31    east, fenced at 0.80                            31.06%       1     43,108      4,071
EA30    east, fenced at 0.80                            29.94%       1     44,054      clean
EA30S2  east, fenced at 0.80                            29.94%       2     52,160      12,322
EA29    east, fenced at 0.80                            29.01%       1     41,836      clean
EA29S2  east, fenced at 0.80                            29.01%       2     48,572      6,722
ED30    edges                                           29.94%       1     55,374      25,849
ED29    edges                                           29.01%       1     38,494      18,158
ED28    edges                                           27.96%       1     39,977      16,051
======  ==============================================  ===========  ====  ==========  ==============

BA34's congestion map put the overflow in channels A and B over the east
column, where W0's and L1's read ports and the lanes met, and the placer had
filled the channel ends with queue cells. Keeping the queues in the band and
making A and B taller did not help (BB34), and the router named the band's
west edge. Turning L1 MX took its read data into channel B (BC30: 2,684 left
against BA30's 5,649), and channel A was then still the fuller, so it took
8 um from B (BD series). The runs that failed name the band's edge or the
east column, for example:

::

    [WARNING GRT-1285] 758 nets must cross the edge of the area from (0.0, 0.0)
    to (2194.2, 1504.2) um, but at these settings the router counts 658 tracks
    across it, so the route can't finish.                             (BD29S2)
    [WARNING GRT-1285] 1011 nets must cross the edge of the area from (1863.0, 455.4)
    to (2422.8, 1055.7) um, but at these settings the router counts 645 tracks
    across it, so the route can't finish.                             (ED28)

The plan reads the band's edge at 390 nets against 724 tracks at 28%, half
the router's count, since design repair splits the long lanes with buffers
that sit on both sides of the edge (``runs/r16_router_cuts.rst``).

The result is noisy from one utilization to the next (BC29 routed where BC28
did not), so a result counts only where a second placement seed agrees. The
centre_band arrangement with its queues free routes at 28% with both seeds
and at 29% with the first only.

BD29S2's clock-tree DEF shows why the band's edge fills. Of the 762 nets
that cross it, 194 join two unnamed gates outside and inside the band, 84
more run the other way, and most of the rest are design repair's buffers on
such nets: the placer spread the crossbar's per-bank selection and the grant
logic across the edge, so a net of the crossbar crossed it where only the
lanes had to. The channel plan puts every gate that feeds a queue register
with the queues, so fencing the queues unit puts those gates in the band.
The BE series fences it over the band but for the 10% of its width beside
the east column, where that column's read-address pins and their registers
sit. On BE30's clock-tree DEF 257 nets cross the band's edge (38% of its
tracks), and the arrangement routes clean up to 32% with both seeds; 33%
overflowed (GRT-0232). The second seed's placements routed clean but were
not ready for detailed routing: at 30% and 31% setup missed by 1.68 and
2.46 ns at global route, on a path from the lane registers, which the
placer had drawn into the band, through the collision check to the
aligner's ``tail_old`` registers, launched 1.2 ns later in the band than
the capture in the court, and at 32% the SRAM clocks of L1, W0 and W1 stood
0.39 to 0.41 ns later than their capture registers, against the stage's
0.30 ns. BE29 routed clean and missed the same SRAM check on P0 by
0.03 ns. Release 1.1's east array routed at 30% with its first seed,
as in release 1.1, but not with the second at 30% or 29%, and at 29% its
first seed missed setup by 0.91 ns, more than the stage's allowance. The
edges arrangement, which the plan ranks first at 28%, overflowed by 16,051
tracks there, since its 256 bank nets leave the court across the east
column. The layout was first built with centre_band at 28% (runs R31 and R32),
2,422.82 x 1,515.04 um (3.671 mm2). With the queues fenced, run R33 built
the 32% outline, whose global routes were clean, and detailed routing left
5,180 violations after its five rounds, 4,870 of them in the band beside
L1 (x over 2,200 um, y from 600 to 1,000 um), where the lanes from channels
A and B fan out to the queues of the middle banks and the bank pins run
along the edge. Global routing had cleared its last overflow there by
routing upper layers off their tracks. Run X31 left 2,122 violations at 31%,
and run X30 routed clean at 30% with +0.748 ns of setup after detailed
routing. A 32% outline with the band widened to 170 um first width (run
X32W) missed setup by 1.50 ns at global route. The layout is built at 30%
(runs R34 to R36), 2,392.00 x 1,496.00 um (3.578 mm2), the size of release
1.1's outline and 6% more than release 1.2's 3.361 mm2 with its pins off
their edges.

The sixth attempt at the 45% outline, the arrangement as built (BE45),
could not be placed: the fenced queues need 177,744 um2 of rows where the
fence has 135,733 um2 (GPL-0301, 131%). With the queues free (BD45) it
overflowed by 84,792 tracks and left 49,529, and the router named the middle
row with its channels west of the band:

::

    [WARNING GRT-1285] 1192 nets must cross the edge of the area from (0.0, 427.8)
    to (1614.6, 966.0) um, but at these settings the router counts 711 tracks
    across it, so the route can't finish.

4. The layout at 28%
====================

Run R31 is ``make signoff`` of the working tree that became commit 1fc0799,
from synthesis to GDS and the sign-off run, in 24 minutes. Every project
check passed, and the sign-off command gave SIGNOFF FAIL on the record group
alone, whose figures are release 1.2's until a recorded run renews them, with
the die-area goal open. All other 28 groups passed, the electrical group
included, so no class needed an ECO.

=========================  ====================  ====================
Figure                     R28 (release 1.2)     R31
=========================  ====================  ====================
outline                    2,318.40 x 1,449.76   2,422.82 x 1,515.04
setup, ss                  +0.768 ns             +0.679 ns
hold, ff / tt / ss         +0.105 / +0.191 /     +0.094 / +0.243 /
                           +0.357 ns             +0.358 ns
shift setup, ss            +21.97 ns             +21.58 ns
placed cells               40,620                39,480
cell area                  450,314 um2           462,461 um2
clock sink slew            137.7 ps              118.6 ps
power                      118.3 mW              123.7 mW
IR drop, along the straps  0.05%                 0.05% (0.83 mV)
wire length                ..                    2.75 m
=========================  ====================  ====================

The trunk repair found 39 narrowed trunk nets (69.1 um) after the routed
repair and took them to none in its tenth round of twelve. The routed repair
found no detoured net in this layout and ended after two rounds (78 slew and
load violations against the 0.76 ns aim, then none against 0.8 ns), so the
detour reroute was left where it is. The flow's own extraction left 30 clock
pins over 0.4 ns (at most 0.45 ns, inputs of the level-4 clock buffers in the
band fed by one level-3 inverter over 1 mm of band), which sign-off's
electrical group read under the limit. A tree built with a buffer every
250 um cut the pins over 0.38 ns at global route from 33 to 9 but was not
taken, since sign-off passed and the tree would change. Of the 256 SRAM
read-data nets, 170 pass buffers from design repair (144 one, 24 two, 2
three), against 104 on release 1.2's layout, and the read paths hold at
sign-off.

5. The layout at 30%
====================

Run R34 is ``make signoff`` of the 30% outline with the queues fenced. The
sign-off command passed every group but the record (release 1.2's figures)
with the die-area goal open, but two project checks failed:

::

    FAIL: pin clk at x 789.13 um is over neither inner gap (705.18 to 788.90, 1472.00 to 1513.86)
    narrowed trunk segments after 12 rounds: 1 nets, 0.4 um (from 7 nets, 126.4 um)
    clock trunks: 3 faults

The APB row is 107.6 um wide and gap 1/2 83.72 um on this outline, and
``clk`` stood eleven places from the row's east end (design review DR-41).
The clocks and resets now stand in the middle of the row, over the gap's
centre. The trunk that stayed narrowed ran 0.597 um from a ``VPWR`` via in
the court, and the trunk repair gets sixteen rounds. Run P30 built the
layout again with both changes, and run R35, ``make signoff
SIGNOFF_ARGS=--record`` of commit 8ed6a77 from a clean checkout and an
empty build folder, wrote run P30's final DEF byte for byte in 28 minutes.
Every project check passed, and the sign-off command gave SIGNOFF OPEN with
the die-area goal open and every other group passed. No class needed an
ECO: the routed repair ended after five rounds with no data net over its
limit, and the trunk repair took 16 narrowed nets (161.2 um) to none in its
second round. The flow's extraction left clock pins up to 0.44 ns, inside
the band, which sign-off's electrical group read under the 0.4 ns limit.
Run R36, the release run on commit b29cb81 (run R35's records added) with
run R35's build, failed on the die-area goal alone and passed its other 28
groups, the comparison with the recorded figures included.

=========================  ====================  ====================  ====================
Figure                     R28 (release 1.2)     R32 (28%, free)       R35 (30%, fenced)
=========================  ====================  ====================  ====================
outline                    2,318.40 x 1,449.76   2,422.82 x 1,515.04   2,392.00 x 1,496.00
setup, ss                  +0.768 ns             +0.679 ns             +1.004 ns
hold, ff / tt / ss         +0.105 / +0.191 /     +0.094 / +0.243 /     +0.113 / +0.206 /
                           +0.357 ns             +0.358 ns             +0.413 ns
shift setup, ss            +21.97 ns             +21.58 ns             +22.02 ns
placed cells               40,620                39,480                41,890
cell area                  450,314 um2           462,461 um2           453,526 um2
clock sink slew            137.7 ps              118.6 ps              137.0 ps
power                      118.3 mW              123.7 mW              117.4 mW
IR drop, along the straps  0.05%                 0.05%                 0.05% (0.83 mV)
IR drop, strap ends        0.28% (I2)            0.29% (I3)            0.27% (I4)
trunk repair               9 nets to none in 5   39 nets to none in    16 nets to none in
                           rounds                10 rounds             2 rounds
read-data nets buffered    104 of 256            170 of 256            101 of 256
=========================  ====================  ====================  ====================

6. Unchecked and open
=====================

* The 45% outline, and 33% and above.
* The second seed's placements at 30% to 32% routed clean and were not
  closed; the layout uses the first seed's.
* The plan's net counts are about half the router's on the band edge, so the
  bars could not choose between the edges, centre_band and weights_band
  arrangements, and global routing did.
* weights_band and mirrored_band were counted and not routed.
