.. ===========================================================================
.. release.rst : contents and state of release 1.3
.. ===========================================================================

=======================================
Olomao-SCD release 1.3
=======================================

1. Contents
===========

Release 1.3 is the synaptic connectivity decoder ``scd`` as one hardened
sky130hd block of 2,392.00 x 1,496.00 um with eight SRAM macros round a
central logic court and the bank queues in a band along the east edge,
routed to GDS for 80 MHz at the slow corner under the automotive grade
change, with its pins on the edges that the interface specification fixes.
It contains the items below.

==========================  ===================================================
Item                        Contents
==========================  ===================================================
RTL                         frozen at commit 2917394, with the table readback
                            change of commit a1e0e1c; unchanged since
                            release 1.1
Testbench                   the locked bench of release 1.1: the functional
                            runs, the four-state and scan shift benches, 30
                            of 30 and 20 of 20 mutants caught
Constraints                 modes ``func`` and ``shift`` with the grade change
Flow                        synthesis to GDS and the hand-off views under
                            ``make signoff`` and ``make handoff``; the macro
                            arrangement is a flow setting (``FLOORPLAN``),
                            the queue band by default, release 1.2's court as
                            ``centre`` and release 1.1's array as ``east``
Views                       GDS, LEF abstract, Liberty models and SPEF at three
                            corners, netlists with and without supply pins,
                            SDC of both modes, clock-trunk listing
Documents                   interface specification, implementation plan,
                            integration notes, verification plan, review table
==========================  ===================================================

The views are built from the committed files and are not committed
themselves (Olomao-SCD integration notes, section 1).

Release 1.3 differs from release 1.2 in the pins and the floorplan. The
spike link is on the west edge, the 16 bank ports on the east edge in bank
order and APB, scan, clocks and resets on the north edge, where release 1.2
had put the spike link and the bank ports on the north and south edges. The
floorplan check takes the pin edges and the bank order from the plan's pin
table and fails release 1.2's pins. The bank queues sit in a band along the
east edge beside their pins, fenced there with the crossbar gates that feed
them, so that only the crossbar lanes cross the east macro column
(implementation plan, sections 8.2 and 8.3). The channel plan counts the
edges of each region as the router does, and six arrangements with the
specified edges were counted and routed (plan sections 8.4 and 8.5). Global
routing of the queue band is clean up to 32% with two placement seeds, and
detailed routing closes at 30%, so the die is 3.578 mm2, the size of
release 1.1 and 6% more than release 1.2's 3.361 mm2. The clocks and resets
stand in the middle of the APB row, and the trunk repair has sixteen
rounds. Release 1.2's layout stays buildable with ``FLOORPLAN=centre`` and
release 1.1's with ``FLOORPLAN=east``, both now with the clocks in the
middle of the APB row, so neither is written again byte for byte.

2. Figures
==========

Every figure of the release comes from commit 8ed6a77. The commits after it
add the run records, this document's figures, the README figures, the pin
table and the routed picture; no source, script or constraint that run R35
read changed. One run was made from a clean checkout, and one release run
on its build.

======  ===========================================  ========================
Run     Command                                      Verdict
======  ===========================================  ========================
R35     ``make signoff SIGNOFF_ARGS=--record`` on    SIGNOFF OPEN on the
        commit 8ed6a77, from an empty build          die-area goal; every
        folder                                       project check passes
R36     ``signoff run signoff/scd.toml --release``   SIGNOFF FAIL on the
        on commit b29cb81 (run R35's records         die-area goal; 28
        added) and run R35's build                   groups pass
======  ===========================================  ========================

The main results of run R35 are below. The README gives the full table of
targets.

=============================  ==============================================
Result                         Run R35
=============================  ==============================================
Outline                        2,392.00 x 1,496.00 um (3,578,432 um2), 30%
Pin edges                      spike link west, bank ports east in bank
                               order, APB and scan north
Setup slack, ss                +1.004 ns (shift mode +22.02 ns)
Hold slack                     +0.113 ns at ff, +0.413 ns at ss
Placed cells                   41,890 (453,526 um2)
Transition                     every limit met
Clock trunks                   every segment of the trunk nets on met3 or
                               met4 at twice the default width and twice the
                               spacing; the trunk repair ended after two
                               rounds of sixteen
DRC, LVS, antennas             clean
Static IR drop                 0.05% (0.83 mV), an estimate; 0.27%
                               (4.90 mV) fed at the strap ends only (run I4)
Power                          117.4 mW on the sustained workload
Timing models                  under the same budgets at most 0.0011 ns
                               more slack than flat timing
Throughput and latency         8.00 updates a cycle, 10 cycles
=============================  ==============================================

3. Signed off and open
======================

The release is not signed off. Every check of the sign-off command passes on
run R35 except the goal on the die area, and every one of the project's own
checks passes, the floorplan check reporting the utilization miss as open.
A release run admits no open item, so run R36 fails on the goal, while its
other 28 groups pass, the comparison with run R35's recorded figures
included. The open
items and the weaknesses known at release are listed below with their
figures.

=======================  ==========================================================
Item                     Figure and cause
=======================  ==========================================================
Die area goal and        3,578,432 um2 (30%) against 3,140,650 um2 at 45%. Six
utilization              attempts failed on the 45% outline: five overflowed
                         global routing, by 19,864 tracks at best (run V45,
                         with the pins off their edges), and in the sixth the
                         fenced queues need 131% of the band's rows (run
                         BE45). With the pins on the specified edges global
                         routing is clean at 32% with two seeds, but detailed
                         routing left 5,180 violations in the band at 32%
                         (run R33) and 2,122 at 31% (run X31).
Second seed              at 30% the second placement seed routed clean on
                         global routes and missed setup by 1.68 ns there
                         (run BE30S2), so the layout rests on the first
                         seed's placement.
Channel plan             the plan counts half the router's nets on the band's
                         edge and could not choose between the candidates
                         under its bars; global routing chose (plan section
                         8.4).
Read-data buffers        101 of the 256 SRAM read-data nets pass buffers that
                         design repair added between macro and capture
                         register (design review DR-36).
Readback chains          the table readback chains keep release 1.1's order and
                         cross the middle column twice; chain A bends round
                         L1, which is turned MX (design review DR-30, DR-38).
Band clock               the clock arrives in the band up to 1.2 ns later than
                         in the court on some placements (run BE31S2); on the
                         layout built the skew is 0.48 ns and setup holds.
IR drop estimate         the sign-off figure feeds the grid along every met5
                         strap and takes each SRAM at 5 mW. Fed only at both
                         ends of each strap, the block drops 0.27% (4.90 mV,
                         run I4).
SRAM timing              the macros have a typical view only, so every macro
                         arc at ss and ff is an estimate under the SRAM
                         derates (integration notes, section 7).
=======================  ==========================================================

The item of the first row stands in ``signoff/pending``.
