.. ===========================================================================
.. r02_first_placement.rst : first placements at full size
.. ===========================================================================

=======================================
Runs P1 and P2: first placements
=======================================

1. Run P1
=========

The first full-size placement ran on the RTL as it stood before its first
commit, at W = 8 with 30,864 cells. After scan swap, global placement with
stitching and transition repair, the slow corner missed by 1.46 ns.

.. code-block:: text

   worst slack max -1.46
   tns max -112.09
   Startpoint: u_expander.head_remaining[6]
   Endpoint:   u_expander.word_data[2][8]

The worst paths ran from the expander's remaining-target count through the
window's word shift, a chain of seven full adders in one cycle. Before the
first commit the expander's window update was reworked, and the stall was
taken off the expander: a two-entry buffer between the expander and the lane
register, whose room is registered, now takes the stall, and the expander is
held only by that room.

2. Run P2
=========

The committed RTL (commit fbd548b, 32,393 cells) was placed on the same
floorplan. The worst path is now the aligner's read pointer into its own
position register, which holds the stall.

.. code-block:: text

   worst slack max -0.13
   tns max -0.28
   Startpoint: u_weight_align.skid_read[0]
   Endpoint:   u_weight_align.position[1]

=======================  ==========  ==========
Figure                   P1          P2
=======================  ==========  ==========
WNS                      -1.46 ns    -0.13 ns
TNS                      -112.09 ns  -0.28 ns
placed cells             34,509      36,352
cell area                379,463     393,699
utilization outside      48.02%      48.31%
macros
=======================  ==========  ==========

The miss of P2 is within the 5% of the period (0.625 ns) that the placement
target allows. The clock tree and routing will cost more, so the RTL is being
changed to leave margin on the stall path. Both runs used ideal clocks and
parasitics estimated from placement.

3. Floorplan
============

Both runs report a floorplan miss. At 45% starting utilization the outline is
2,224.1 x 1,389.9 um, and the macro array with the first channel values
(gaps of 30, 45, 45 and 80 um, channels of 15, 57, 70 and 15 um) needs 200 um
of width and 157 um of height besides the macros, where the outline leaves
174.8 and 140.3 um. The array would fit at 41.4%. The utilization was kept and
the channels were scaled down on the SRAM edge grid, to 26.2, 39.1, 39.6 and
69.9 um of gap and 12.8, 52.0, 60.3 and 15.3 um of channel. Whether these
channels route is decided at global routing.
