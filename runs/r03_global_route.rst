.. ===========================================================================
.. r03_global_route.rst : first clock tree and global routing
.. ===========================================================================

=======================================
Runs C1 and G1 to G4: tree and routing
=======================================

1. Clock tree (C1)
==================

The tree stage ran on the placement of run P2 (commit fbd548b). Each SRAM
clock pin got a driver of its own, because a shared leaf net left those pins
at 0.18 ns of transition at the typical corner.

=====================  ==================================================
Figure                 Value after the tree and repair
=====================  ==================================================
clk latency            2.73 to 2.76 ns, 37 ps of skew
pclk latency           1.02 ns, 4.5 ps of skew
clock-pin transition   0.174 ns slow, 0.116 ns typical
SRAM clock pins        11 to 36 ps early against their capture registers
setup, slow            +0.40 ns
hold, slow and fast    +0.39 ns and +0.12 ns
shift mode             +22.2 ns setup, +0.12 ns hold
=====================  ==================================================

2. Global routing on the 45% outline (G1)
=========================================

Global routing stopped with 87,328 tracks of overflow. About 35% of the die
was over capacity, and the worst spot (500%) lay at the east side of the gap
between columns 1 and 2, near (745 to 773, 800 to 842) um.

==============================  ===================
Region and direction            Overflow (tracks)
==============================  ===================
over the SRAMs                  28,900
channel A, horizontal           15,289
channel B, horizontal           8,823
gap 1/2, vertical               5,835
west gap                        2,156
north edge                      1,768
==============================  ===================

Signals may use met1 to met4 only and the macros block all four, so every
wire runs in the channels. met1 was 98% used. With no capacity kept back for
the detailed router the overflow was still 53,649 tracks, so the demand of the
netlist exceeds what the channels of the 45% outline carry, whatever the
router's settings. Placement density moved the figure (39,526 tracks at a
target density of 0.80, 124,788 at 0.45) but never near zero.

3. Diagnostic outlines (G2 to G4)
=================================

To find the channel widths that the design needs, the same netlist was placed
on larger outlines with the same macro array. These runs are diagnostic only.
The starting utilization of the block stays at 45%.

=====  ============  =========================================  ==============
Run    Utilization   Channels (A, B, gap 1/2)                   Overflow
=====  ============  =========================================  ==============
G2     35%           87, 67, 58 um                              18,029
G3     25%           128, 101 um                                3,367
G4     20%           channel A 150, B 80, edges 20 and 30 um    within the
                                                                kept tracks
=====  ============  =========================================  ==============

Run G4 routed with no violation and no antenna fault. Extracted, its setup
slack at the slow corner was +0.32 ns and its hold slack at the fast corner
+0.08 ns, against -1.72 ns of setup that the global-route estimate gave. The
trunk listing still found three tapered met3 pieces of 0.15 to 1.65 um on one
gated tree net.

4. Result
=========

The design does not route on the 45% outline. Channel A needs about 150 um,
channel B 90 to 100 um, the gap between columns 1 and 2 about 80 um and the
north edge about 30 um, against the 60, 52, 39 and 15 um that the outline
leaves. The miss is listed as open. The next attempts are a floorplan that
brings the read buses to the court more directly, and a placement that keeps
logic out of the channels that only carry buses.
