.. ===========================================================================
.. r06_layout_outline.rst : outline on which the layout is built
.. ===========================================================================

=================================================
Runs U1 to U4: the outline on which routing fits
=================================================

1. Cause
========

Three different attempts on the 45% outline missed a clean global route:
the plan's floorplan (run G1, 87,328 tracks on the earlier netlist, and
53,649 with no capacity kept back for the detailed router), channels kept
clear of logic or a mirrored list row (runs F1 and F2, 77,034 tracks at best)
and a placement density of 0.80 that draws logic into the court (run F3,
42,431 tracks). In run F3 the router found 1,073 nets that must cross the
edge of the region around W2 and L1, from (703.8, 489.9) to
(1428.3, 1380.0) um, with only 612 tracks across that edge.

The macros cover 72% of the 45% outline and block met1 to met4, so every
wire runs in the four channels (151 um of height in all, 66 um for channel A
in the floorplan of runs G1 and F3) and the four gaps (193 um of width in
all, 29 to 77 um each). Overall the
routes ask for 62% of the tracks, but horizontal wires can use only the
channels, and channel A carries the read ports of five macros and the
logic that the court cannot hold. The target of 45% stays open in
``signoff/pending``. The layout is built on the highest utilization found
to route, so that the later stages and the sign-off run on a routed design.

2. Runs
=======

All runs use commit 2917394's netlist, a placement density of 0.80 and the
flow of the working tree, with the outline set by ``layout_utilization``.
Runs U1 to U3 take the channel widths that runs G2 to G4 measured as the
first values (20, 95, 150 and 30 um from south to north, gaps 30, 80, 45 and
80 um) and scale them to the outline. Run U4 moves height from channel B and
the south edge to channel A.

The table gives the outline, the channel heights and the overflow of global
routing by region, in tracks summed over gcells.

=========================  ==============  ==============  ==============  ==============
Figure                     U1              U2              U3              U4
=========================  ==============  ==============  ==============  ==============
utilization                30.08%          27.06%          25.01%          27.06%
outline (um)               2,391 x 1,493   2,439 x 1,523   2,477 x 1,548   2,439 x 1,523
channel A, B (um)          127.9, 74.1     141.8, 87.7     155.5, 94.1     156.2, 74.1
north edge (um)            22.8            25.1            28.9            31.3
setup after the tree (ns)  +0.19           -0.17           -0.20           -0.75
channel A, horizontal      8,764           8,243           2,059           7,164
gap 1/2, vertical          509             1,857           297             2,137
over the SRAMs             2,738           2,836           0               475
total overflow             14,501          16,197          2,596           11,410
=========================  ==============  ==============  ==============  ==============

Overflow is summed over the gcells of the congestion report. Run U3 is the
only one in which no gcell edge was left without free tracks, so global
routing accepted it, with 2,596 tracks over the capacity that it keeps for
the detailed router. Its figures are those of the route after timing repair,
since the stage summarizes regions only when it fails. After antenna and timing repair
it had +0.873 ns of setup slack at the slow corner and +0.117 ns of hold
slack at the fast one. Run U4 shows that the height of channel A is not the
only limit: with the same channel A as run U3 it still overflowed there,
because the narrower gaps and court edge left more logic in the channel.

3. Result
=========

The layout is built at 25% utilization, 2,476.64 x 1,547.68 um (3.833 mm2),
with the first channel values of runs U1 to U3. The RTL freeze names the 45%
outline, 2,242.04 x 1,400.80 um, which stays the target.

4. Unchecked
============

Each run used one placement seed. Utilizations between 25% and 27% were not
tried, so the highest that routes is not known more closely than that. Run U3
was taken through detailed routing but not through finish, the floorplan
check or the trunk listing; the committed flow repeats it in full (run R1).
