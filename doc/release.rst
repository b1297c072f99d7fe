.. ===========================================================================
.. release.rst : contents and state of release 1.4
.. ===========================================================================

=======================================
Olomao-SCD release 1.4
=======================================

1. Contents
===========

Release 1.4 is the synaptic connectivity decoder ``scd`` as one hardened
sky130hd block of 2,331.28 x 1,457.92 um with eight SRAM macros round a
central logic court, each used on port 0 alone, and the bank queues in a
band along the east edge, routed to GDS for 80 MHz at the slow corner under
the automotive grade change, with its pins on the edges that the interface
specification fixes. It contains the items below.

==========================  ===================================================
Item                        Contents
==========================  ===================================================
RTL                         frozen at commit 2917394, with the table readback
                            change of commit a1e0e1c and the tables on port 0
                            alone of commits 003d2c3 to 4870d21
Testbench                   the locked bench of release 1.1 with its
                            four-state and scan shift benches; the macro pin
                            bench and the disable bench of this release
Constraints                 modes ``func`` and ``shift`` with the grade change
Flow                        synthesis to GDS and the hand-off views under
                            ``make signoff`` and ``make handoff``; the macro
                            arrangement is a flow setting (``FLOORPLAN``),
                            the centre court on port 0 alone
                            (``court_centre``) by default, release 1.3's
                            queue band as ``centre_band``
Views                       GDS, LEF abstract, Liberty models and SPEF at three
                            corners, netlists with and without supply pins,
                            SDC of both modes, clock-trunk listing
Documents                   interface specification, implementation plan,
                            integration notes, verification plan, review table
==========================  ===================================================

The views are built from the committed files and are not committed
themselves (Olomao-SCD integration notes, section 1).

Release 1.4 differs from release 1.3 in the table ports and the floorplan.
Every table memory serves the datapath and the table access on port 0,
selected by the table access itself, and port 1 is tied off with a tie cell
on each input (implementation plan, section 3). A table read takes one
``clk`` cycle more than before, and nothing else changes at the ports
(interface specification, section 7.3). With pins on two sides only, every
macro is turned so that its data faces channel A or B and its control an
inner gap, each bank queue is fenced into its own sixteenth of the band, a
soft blockage keeps the channel mouths into the band free, and the APB row
stands at every met2 track with room round the clocks (plan sections 8.2
and 8.3). Detailed routing is clean at 35% with two placement seeds, so the
die is 3.399 mm2, 5% less than release 1.3's 3.578 mm2. Release 1.3's
arrangement stays buildable with ``FLOORPLAN=centre_band``, but the RTL of
this release ties port 1 off, so that release is built again only from its
tag.

2. Figures
==========

Every figure of the release comes from commit 3551397. The commits after it
add the run records, this document's figures, the README figures, the pin
table and the pictures; no source, script or constraint that run R38 read
changed. One run was made from a clean checkout, and one release run on its
build.

======  ===========================================  ========================
Run     Command                                      Verdict
======  ===========================================  ========================
R38     ``make signoff SIGNOFF_ARGS=--record`` on    SIGNOFF OPEN on the
        commit 3551397, from an empty build          die-area goal; every
        folder                                       project check passes
R39     ``signoff run signoff/scd.toml --release``   SIGNOFF FAIL on the
        on commit 6d325f0 (run R38's records         die-area goal; 28
        added) and run R38's build                   groups pass
======  ===========================================  ========================

The main results of run R38 are below. The README gives the full table of
targets.

=============================  ==============================================
Result                         Run R38
=============================  ==============================================
Outline                        2,331.28 x 1,457.92 um (3,398,820 um2), 35%
Pin edges                      spike link west, bank ports east in bank
                               order, APB and scan north
Setup slack, ss                +0.605 ns (shift mode +21.73 ns)
Hold slack                     +0.112 ns at ff, +0.400 ns at ss
Placed cells                   42,084 (462,703 um2)
Transition                     every limit that sign-off judges met
Clock trunks                   every segment of the 101 trunk nets on met3 or
                               met4 at twice the default width and twice the
                               spacing; the trunk repair ended after eight
                               rounds of sixteen
DRC, LVS, antennas             clean
Static IR drop                 0.035% (0.634 mV), an estimate; 0.24% (4.36 mV)
                               fed at the strap ends only (run I5)
Power                          104.8 mW on the sustained workload
Timing models                  under the same budgets at most 0.0011 ns
                               more slack than flat timing
Throughput and latency         7.9975 updates a cycle (78,024 in 9,756
                               cycles), below W = 8; 10 cycles
=============================  ==============================================


3. Signed off and open
======================

The release is not signed off. Every check of the sign-off command passes on
run R38 except the goal on the die area, and every one of the project's own
checks passes, the floorplan check reporting the utilization miss as open.
A release run admits no open item, so run R39 fails on the goal, while its
other 28 groups pass, the comparison with run R38's recorded figures
included. The open items and the weaknesses known at release are listed
below with their figures.

=======================  ==========================================================
Item                     Figure and cause
=======================  ==========================================================
Die area goal and        3,398,820 um2 (35%) against 3,140,650 um2 at 45%. Seven
utilization              attempts failed on the 45% outline, the seventh with
                         the tables on port 0 alone (43,202 tracks of overflow
                         at best, run CE45). The centre court routes in detail
                         at 35% with two seeds, and at 36% the second seed
                         overflowed in global routing (run CY36S2). At 45% the
                         band would need 190.5 um of the 192.7 um of gap width.
First seed               at 35% with the final APB row the first placement
                         seed missed setup by 0.299 ns after the routed repair
                         (run R37), so the layout rests on the second seed.
Clock buffer slew        the flow's extraction reads clock buffer inputs up to
                         0.54 ns against the 0.4 ns clock limit, at a leaf of
                         the lane payload's gated clock; sign-off's electrical
                         group passes (``runs/r18_port0_court.rst``). Read
                         after the release in sign-off's own parasitics, nine
                         clock pins are over the limit at ss, up to 0.494 ns,
                         since that group judges clock pins against the
                         0.8 ns data limit only (run CT1,
                         ``runs/r19_clock_reach.rst``).
Channel plan             the plan's bars are missed at 35% by the north row
                         (101%), the edge of column 2 + gaps (86%) and the
                         control logic's region (84% dense), where the layout
                         routes; the bars rank candidates and detailed
                         routing decides (plan section 8.4).
Read-data buffers        design repair adds buffers on some SRAM read-data
                         nets between macro and capture register (design
                         review DR-36); the read paths hold at sign-off.
Sustained rate           7.9975 updates a cycle on the bench's workload
                         against the W = 8 of the requirements, and 7.7714 in
                         its section of spikes 717 to 720 (544 updates in 70
                         cycles). A head read of a later spike overrode every
                         tail read of the weight fetch, so a list could read
                         its fifth and sixth weight words too late for its
                         group. The bench of this release failed only below
                         0.95 W and printed the rate to two places, so the
                         miss was reported as 8.00. The RTL after this release
                         orders head and tail reads and drops up to four old
                         words a cycle (plan section 4.4), and gives 8.0000
                         updates a cycle (78,024 in 9,753 cycles, run R41).
Mutant 22                ``read_pending`` never reset survives the sign-off
                         draw; it is argued equivalent, not proved
                         (verification plan, section 8).
Core reset in a write    a core reset asserted within the macro's setup window
                         during a table write can write its data to the word at the
                         datapath read address instead, since port 0's address mux
                         follows the strobe that the reset clears (design review
                         DR-53). Release 1.3 held the address in a register and
                         could not move a write to another word. The RTL after this
                         release holds the port select on the table access through
                         the reset.
IR drop estimate         the sign-off figure feeds the grid along every met5
                         strap and takes each SRAM at 5 mW. Fed only at both
                         ends of each strap, the block drops 0.24% (4.36 mV) (run
                         I5).
SRAM timing              the macros have a typical view only, so every macro
                         arc at ss and ff is an estimate under the SRAM
                         derates (integration notes, section 7).
=======================  ==========================================================

The item of the first row stands in ``signoff/pending``.

