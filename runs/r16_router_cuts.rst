.. ===========================================================================
.. r16_router_cuts.rst : region edges in the channel plan, against the router
.. ===========================================================================

======================================================
Runs T36 to T45: the edges of the floorplan's regions
======================================================

1. Cause
========

Global routing of run O45 (the centre arrangement on the 45% outline, units
free at a density of 0.60) stopped with the warning below.

::

    [WARNING GRT-1285] 1446 nets must cross the edge of the area from (690.0, 27.6)
    to (1545.6, 1400.8) um, but at these settings the router counts 1039 tracks
    across it, so the route can't finish.

The area is the middle column with both inner gaps, above the south edge
channel. Every net between the court or the inner gaps and the six macros of
the outer columns, with their pin registers, must cross its edge in the
channels. The cuts of the channel plan run through the middle of each macro
column and count only the nets with pins on both sides of that line. They
stayed under the plan's bar of 85% while the area was 407 tracks short.

2. Region edges
===============

``scripts/channel_plan.py`` now also counts the regions of the table below.
For each region it counts the nets with pins inside and outside the
rectangle, and the usable tracks that cross its edge. The regions are given
in the band notation of the flow settings.

======================  =================  ===============================
Region                  Bands              Sides that carry tracks
======================  =================  ===============================
column 1 + gaps         s..n:w..g12        east
column 2 + gaps         s..n:g12..g23      west and east
column 3 + gaps         s..n:g23..e        west
court                   each free slot     all four
south row + channels    s..B:w..e          north
middle row + channels   B..A:w..e          south and north
north row + channels    A..n:w..e          south
edge channels           s:w..e, n:w..e     north, south
west and east gaps      s..n:w, s..n:e     east, west
======================  =================  ===============================

The cells are placed as for the cuts. A unit's cells stand at the middle of
its planned region, and a wrapper's pin registers stand beside the macro
pins that they reach. A macro pin is counted where its wire leaves the halo,
4 um past the macro edge that it lies on, so a region whose edge runs along a
macro holds the pins that face into it. A pin register whose place falls
inside a macro is moved out in the same way. Block pins stand at their
places in the pin commands.

Across a west or east side, each band counts its horizontal tracks (met1 and
met3) where the tiles on both sides of the edge are free of macros. Across a
south or north side, each band counts its vertical tracks (met2 and met4) in
the same way. A side on the die edge carries no tracks. A band's tracks are
counted as in the channel and gap tables of section 8.4 of the
Olomao-SCD implementation plan, after the rails, straps, halo bands, trunks and the
router's keep-back.

An arrangement now misses the plan's bar when a region edge carries more
than 85% of its tracks, as for a cut. With ``--check`` the script prints each
miss and ends with 1, or with 2 when an input cannot be read. ``--placed DEF``
counts the same cuts and regions from a placed DEF, with the nets of the DEF
at their cells' places, and ``--area`` adds a rectangle in um that is not
judged.

Moving pins and pin registers out of the macros changes a few cut counts by
one or two nets. On the target outline, column 1 of the centre arrangement
goes from 233 to 231 nets and its north row from 288 to 287. Column 1 of the
weights arrangement goes from 338 to 336 nets, which takes it from 85.4% to
84.8% of its tracks.

3. The router's counts
======================

Runs T36, T37, T40 and T45 built the placements and global routes of runs
O36 to O45 again, each in a build folder of its own. They gave the recorded
overflows of the first global route (3,503, 5,966, 14,493 and 39,142
tracks), and T36 routed clean after the repair on global routes. The router
named an area in T37, T40 and T45.

::

    [WARNING GRT-1285] 633 nets must cross the edge of the area from (0.0, 0.0)
    to (1600.8, 1441.6) um, but at these settings the router counts 501 tracks
    across it, so the route can't finish.
    [WARNING GRT-1285] 1147 nets must cross the edge of the area from (696.9, 0.0)
    to (1580.1, 1425.3) um, but at these settings the router counts 932 tracks
    across it, so the route can't finish.
    [WARNING GRT-1285] 1446 nets must cross the edge of the area from (690.0, 27.6)
    to (1545.6, 1400.8) um, but at these settings the router counts 1039 tracks
    across it, so the route can't finish.

T37's area is the array west of column 3's macros (s..n:w..g23), T40's is
column 2 + gaps, and T45's is column 2 + gaps above the south edge channel
(S..n:g12..g23). The table compares the router's counts with the plan and
with the clock-tree DEF of each run, which is what global routing reads.
Each area was counted with ``--area``.

=====  ==========  ===========  ==========  =============  ===========
Run    Router      DEF          Plan        Router         Plan
       nets        nets         nets        tracks         tracks
=====  ==========  ===========  ==========  =============  ===========
T37    633         633          543         501            513
T40    1,147       1,150        744         932            933
T45    1,446       1,448        931         1,039          1,012
=====  ==========  ===========  ==========  =============  ===========

The track model is within 2.6% of the router's count on all three areas,
and the nets of the DEF are within 3 of the router's, so the router counts a
net as crossing when it has pins inside and outside the area, as the plan
does. The plan finds 86%, 65% and 64% of the router's nets. The next table
follows the nets across each area from the plan to the clock tree. T36,
whose router named no area, is counted on column 2 + gaps. The second column
counts the synthesized netlist with its cells at their places after global
placement. The last three count the nets of the DEF after global placement
(scan chains stitched), after design repair and after the clock tree.

=====  ======  ===========  ==========  ==========  ==========
Run    Plan    Synthesized  Scan        Design      Clock
               at places    chains      repair      tree
=====  ======  ===========  ==========  ==========  ==========
T36    744     649          679         918         963
T37    543     512          531         617         633
T40    744     847          888         1,125       1,150
T45    931     1,052        1,126       1,420       1,448
=====  ======  ===========  ==========  ==========  ==========

The planned places give from 15% more nets (T36) to 12% fewer (T40) than the
placed cells, since the free units spread beyond their regions on the
smaller outlines. Design repair adds the most, from 86 to 294 nets. In T45,
821 of the 1,420 nets across the area after repair join a synthesized cell
to a slew buffer, and 146 slew buffers have both their input and output
nets crossing the edge, so one crossing became two. The scan chains add 19
to 74 nets and the clock tree 16 to 45.

4. The bar on the outlines of the outline search
================================================

The plan was counted on the outline of each run of the outline search. The
table gives the share of column 2 + gaps, the region with the largest
share, beside the result of global routing.

===========  ==========  ======  =========================================
Utilization  Nets and    Share   Global routing
             tracks
===========  ==========  ======  =========================================
33.96%       744/1,152   65%     clean after the repair (O34)
35.03%       744/1,105   67%     226 gcell edges over after the repair (O35)
35.93%       744/1,074   69%     clean after the repair (O36, T36)
37.08%       744/1,027   72%     stopped (O37, T37)
40.01%       750/933     80%     stopped (O40, T40)
42.09%       762/871     88%     not run
45.10%       777/793     98%     stopped (O45, T45)
===========  ==========  ======  =========================================

The region edges fail the target outline and pass the 36% layout, but they
pass 37% and 40% too, which stopped in global routing. Since the plan finds
64 to 86% of the router's nets, a plan share of 85% stands for about 100 to
130% in the router's terms. On the routed T36 the clock-tree DEF gives
column 2 + gaps 90% of the plan's tracks. The bar for region edges was left
at the cut bar. A bar of 70% would separate 36% from 37% on these figures,
but the 35% outline failed at 67%, so the figures do not support it.

5. Candidates
=============

``make channel-candidates`` prints the region edges below the cuts. On the
target outline every arrangement of the flow settings now misses a bar, and
the centre arrangement misses on column 2 + gaps. The table gives the
verdicts of the five arrangements that the plan compares, before and after
the region edges.

==========  ===================================  ===================================
Candidate   Cuts and regions                     With the region edges
==========  ===================================  ===================================
centre      meets both bars                      column 2 + gaps at 98%
east        column 2 at 141%, north row at       and column 1 + gaps at 97%,
            99%, a region at 95%                 column 3 + gaps at 163%
edges       column 3 at 127%                     and column 2 + gaps at 130%, east
                                                 gap at 91%
mirrored    column 3 at 93%                      and column 2 + gaps at 90%
weights     column 1 at 85%                      column 2 + gaps at 97% (column 1
                                                 now at 84.8%)
==========  ===================================  ===================================

6. Open points
==============

The points below were seen or left open.

* All 784 rectangles of the band grid were counted once. On the 36% layout
  the plan puts small rectangles beside the east column at up to 124%, and
  the clock-tree DEF of T36 puts the north edge channel above W2 at 113%,
  yet T36 routed. Such rectangles are not judged.
* T37's area, the array west of column 3's macros, reads 101% in the plan on
  the 36% layout and 94% on the 34% outline, and 101% from T36's clock-tree
  DEF. It is not among the judged regions.
* A spread of each unit over the rectangles of its region, one bank queue to
  a rectangle, counted column 2 + gaps at 91% on the 36% layout (979 nets),
  against 649 synthesized nets at T36's placed cells. With whole banks in
  the column 3 channels, 129 nets between queue cells crossed the edge,
  while placement left 12% of the queue cells outside the region. It was
  dropped.
* The queue unit stands at the middle of its six rectangles, which lies in
  the court on the target outline (x = 1,452 um) and in gap 2/3 on the 36%
  layout (x = 1,518 um). Column 3 + gaps therefore reads 720 nets on the
  one and 889 on the other.
* Design repair, the scan chains and the clock tree are not in the plan.
* Only the centre arrangement was compared with the router here. The
  arrangements with the specified pin edges were judged by global routing
  (``runs/r17_pin_edges.rst``).
