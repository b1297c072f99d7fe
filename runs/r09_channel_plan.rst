.. ===========================================================================
.. r09_channel_plan.rst : channel plan, unit regions and the outline search
.. ===========================================================================

=============================================================
Runs A45 to W32: the channel plan and the outline it supports
=============================================================

1. Cause
========

Runs G1, F2 and F3 kept the plan's floorplan with placement free of any
unit assignment and varied a mirror, blockages and a density. Run F3 showed
the cause that they did not act on: 1,073 nets had to cross the edge of the
region around W2 and L1, which has 612 tracks, and read capture registers
were placed up to 1.2 mm from L0. The records below act on it in four
steps: a channel plan that counts the tracks and the nets across each cut
before placement, units fenced into regions by data flow, an RTL change that
takes a bus off the cuts, and the APB row moved beside the control logic.

2. Channel plan
===============

``scripts/channel_plan.py`` reads the synthesized netlist, finds each unit
by its instance names, gives every gate the unit of the register that it
feeds, and counts the nets with pins on both sides of a line through the
middle of each macro column and row. The flow runs it with the floorplan and
writes ``build/flow/reports/channel_plan.txt``. On the 45% outline the
middle column is crossed by 557 nets against 396 usable tracks in the four
channels (141%), and the regions of the aligner, the queues and the control
logic need 87 to 95% density. On the 30% outline the same cut has 669
usable tracks (83%). Section 8.4 of the plan gives the tables.

A first version of the script applied the router's keep-back to met1
twice, which gave 325 tracks across the middle column on the 45% outline.
The fresh review found it (DR-17) and the figures above are corrected.

3. RTL change: readback chains
==============================

The control block read every table's 32-bit capture register over its own
wires, 256 in all, so that each cut of the floorplan carried the readback of
every macro on its far side. Each table wrapper now ORs its captured word
onto one of two chains, one through the read ports in channel A and one
through channel B, and the control block ORs the two chain ends. A kept
32-bit word in each wrapper stops synthesis from merging a chain into one
wide OR at the control block, which it did without it. The APB latency is
unchanged. The table gives the checks of commit a1e0e1c.

=====================================  ================  ================
Check                                  Before (c315ea3)  After (a1e0e1c)
=====================================  ================  ================
bench (sign-off function step)         16 of 16          16 of 16
line and branch coverage               99.7%, 99.5%      99.7%, 99.5%
mutants, all and control               29 of 30, 20      29 of 30, 20
equivalence to the RTL                 proved            proved
synthesized cells, area                33,647, 339,793   33,686, 340,215
=====================================  ================  ================

The survivor is mutant 28, as before. Three further mutants of the new
logic (the select stuck at 1, its first stage stuck at 0, and the chain
input dropped) were each caught by 6 of the 16 bench runs on a scratch copy.

4. Runs
=======

All runs use a placement density of 0.80 and one placement seed, on 4 router
threads. Runs A45, S35 and S30 use the netlist of commit c315ea3, the later
runs that of the readback chains. The regions are those of the flow
settings' unit table, in three versions. Version 1 put the expander in
channels A and B over the middle column. Version 2 puts it in the court's
west part and the gap beside it, the aligner in a slice of the court and the
channels over the court, the queues in the court's east part and the east
gap, and the control and APB logic in the north end of the column 2/3 gap.
Version 3 gives the aligner a wider slice of the court and moves queues into
the channels over the court.

The table gives the outline, the regions, the congestion total of the
router's final report (tracks over the capacity that it keeps for detailed
routing, summed over gcells), the gcell edges left without a free track,
and setup at the slow corner after the repair on global routes.

=====  ===========  ================================  ==========  ======  ==========
Run    Outline      Regions                           Congestion  Short   Setup ns
=====  ===========  ================================  ==========  ======  ==========
A45    45.0%        version 1                         86,309      43,438  ..
S35    35.0%        version 1                         43,882      19,463  ..
S30    30.1%        version 1                         36,912      15,711  ..
V45    45.1%        version 2, large units only       19,864      4,224   ..
V33    33.1%        version 2                         4,069       90      -1.03
W32    32.1%        version 2, queues compact         9,217       7       ..
W31    31.1%        version 2, queues compact         6,378       99      ..
W30    29.9%        version 2, queues compact         6,843       0       -0.26
W29    29.0%        version 2, queues compact         4,422       0       -1.37
V30    29.9%        version 2                         2,579       0       -1.44
C27    26.9%        version 2                         5,004       0       +0.33
Q30    29.9%        small units only                  25,591      9,599   ..
R30    29.9%        version 3                         3,280       0       -1.98
M30    29.9%        version 2, 8 threads              7,062       0       -1.16
M28    28.0%        version 2, 8 threads              5,959       0       -0.11
=====  ===========  ================================  ==========  ======  ==========

Run V45 is the fourth attempt on the 45% outline. The control, APB,
pointer, list and spike regions of version 2 are too small there once the
placer counts cell padding and the rows beside the halos and taps (113% for
the control region, 145% for the pointer's), so global placement refused
them, and the run fenced the expander, the aligner and the queues alone.
Its congestion is in channel A (4,217), the court (3,381 vertical, 1,770
horizontal), the column 2/3 gap (2,514) and over the SRAMs (3,713), where
the router had to take wires that found no channel. No 45% run used every
region of the plan.

Version 1 made routing worse than a free placement (run S30 against run U1
at the same outline, 14,501), because the expander filled the channels
that carry the wires between the columns. Run Q30 shows the other side:
with only the small units fenced, the placer again filled channel A. Version
2 routes at 30% and not above: runs W31 and W32 were clean before the timing
repair on global routes and overflowed after it. Run V30 placed queues in
the whole east gap, up to 400 um from the court, and missed setup by 1.44 ns
on the collision paths from the queue counts. Keeping the queues beside the
court (run W30) left four aligner endpoints at -0.26 ns, through a clock
skew of 0.74 ns between two aligner registers.

Run W30 was taken on through detailed routing: no router marker, no antenna
violation, and +0.330 ns of setup at the slow corner and +0.089 ns of hold at
the fast one on extracted wires. Global-route estimates were 0.59 ns
pessimistic on it, so the flow's gate before detailed routing now allows
0.35 ns.

Runs M30 and M28 repeat the flow on 8 threads, at 30% and 28%, and the
placement differs with the thread count. Both routed globally, but detailed
routing stopped with 2,209 and 4,845 violations, 90% of them in a 100 x
200 um patch of the queue region in the court's east part, where the
router found the count falling too slowly. The flow is therefore pinned to
4 threads, at which run W30 routed, and the margin of the queue region is
thin: its density is 74% at 30%, and a placement that packs the queue logic
tighter does not route.

5. Result
=========

The layout is built at 30% with the version 2 regions: 2,392.00 x
1,496.00 um (3.578 mm2), against 3.833 mm2 at 25% before. The 45% outline
stays open in ``signoff/pending``, with run V45 as its best attempt at
19,864 tracks. The middle-column cut is the limit: it carries 557 nets and
has 396 usable tracks on the 45% outline, 161 short.

6. Unchecked
============

Each run used one placement seed, and runs between 30% and 31% were not
tried. The 30% layout routes at the pinned thread count and not at 8
threads, so the result rests on one placement. The channel plan's gate grouping is an estimate, and the cut counts
give a lower bound for each net. The regions of the small units were not
resized for the 45% outline. The congestion totals of runs G1, F2 and F3
came from the congestion report's regions and are not the same figure as
the router's total used here.
