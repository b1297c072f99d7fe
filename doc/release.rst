.. ===========================================================================
.. release.rst : contents and state of release 1.0
.. ===========================================================================

=======================================
Olomao-SCD release 1.0
=======================================

1. Contents
===========

Release 1.0 is the synaptic connectivity decoder ``scd`` as one hardened
sky130hd block of 2,392.00 x 1,496.00 um with eight SRAM macros, routed to
GDS for 80 MHz at the slow corner under the automotive grade change. It
contains the items below.

==========================  ===================================================
Item                        Contents
==========================  ===================================================
RTL                         frozen at commit 2917394, with the table readback
                            change of commit a1e0e1c
Testbench                   twelve runs of the functional bench, the
                            four-state and scan shift benches, 30 of 30 and 20
                            of 20 mutants caught
Constraints                 modes ``func`` and ``shift`` with the grade change
Flow                        synthesis to GDS and the hand-off views under
                            ``make signoff`` and ``make handoff``
Views                       GDS, LEF abstract, Liberty models and SPEF at three
                            corners, netlists with and without supply pins,
                            SDC of both modes, clock-trunk listing
Documents                   interface specification, implementation plan,
                            integration notes, verification plan, review table
==========================  ===================================================

The views are built from the committed files and are not committed
themselves (Olomao-SCD integration notes, section 1).

2. Figures
==========

Every figure of the release comes from commit ffce674. The commits after
it add this document's figures, the run records and the README figures,
and change no source, script or constraint that the runs read. Three runs
were made from clean checkouts.

======  ===========================================  ========================
Run     Command                                      Verdict
======  ===========================================  ========================
R21     ``make signoff SIGNOFF_ARGS=--record`` on    SIGNOFF OPEN; the trunk
        commit b5c7bfa, from an empty build folder   listing fails
R23     ``make signoff SIGNOFF_ARGS=--record`` on    SIGNOFF OPEN; the trunk
        commit ffce674, with run R21's build         listing fails
R24     ``signoff run signoff/scd.toml --release``   SIGNOFF FAIL on the
        on commit ffce674 and run R23's build        die-area goal
======  ===========================================  ========================

Commit ffce674 differs from commit b5c7bfa in documents and in the
read-back of the constraint and GDS views. Run R23 took the layout stages of
run R21's build by their content stamps, and its layout, views, figures and
verdict equal run R21's.

The main results of run R23 are below. The README gives the full table of
targets.

=============================  ==============================================
Result                         Run R23
=============================  ==============================================
Setup slack, ss                +0.293 ns (shift mode +21.4 ns)
Hold slack                     +0.094 ns at ff, +0.371 ns at ss
Placed cells                   42,684 (458,649 um2)
Transition                     every limit met, 144.2 ps at the clock sinks
DRC, LVS, antennas             clean
Static IR drop                 0.05% (0.83 mV), an estimate
Power                          117.4 mW on the sustained workload
Throughput and latency         8.00 updates a cycle, 10 cycles
=============================  ==============================================

3. Signed off and open
======================

The release is not signed off. Every check of the sign-off command passes on
run R23 except the goal on the die area, and of the project's own checks
only the clock-trunk listing fails. A release run admits no open item, so
run R24 fails on the goal, while its other 29 groups pass, the comparison
with the recorded figures included. The open items and the weaknesses known at release
are listed below with their figures.

=======================  ==========================================================
Item                     Figure and cause
=======================  ==========================================================
Die area goal and        3,578,432 um2 (30%) against 3,140,650 um2 at 45%. The
utilization              channel plan counts 557 nets across the middle macro
                         column against 396 usable tracks on the 45% outline,
                         and four attempts overflowed global routing, by
                         19,864 tracks at best (run V45).
Clock trunks             2 of 228 trunk nets, ``clknet_2_1_0_clk`` and
                         ``clknet_0__00516_``, keep 18.4 um of met4 at the
                         default width in the aligner's channel beside the
                         court, where data wires fill the double spacing. Six
                         ways of rerouting them were tried (runs K1 to K6).
Model input setup        under the same budgets the models read up to 0.112 ns
                         more setup slack than flat timing at data inputs at
                         the slow corner, since they are written at an ideal
                         input transition (plan section 13.4).
IR drop estimate         the sign-off figure feeds the grid along every met5
                         strap and takes each SRAM at 5 mW. Fed only at both
                         ends of each strap, the block drops 0.32% (run I1).
SRAM timing              the macros have a typical view only, so every macro
                         arc at ss and ff is an estimate under the SRAM
                         derates (integration notes, section 7).
SRAM W3 clock            ``clk1`` of W3 arrives 0.314 ns after its read capture
                         registers at ss, outside the flow's 0.30 ns window,
                         with setup met.
=======================  ==========================================================

The items of the first two rows stand in ``signoff/pending``.
