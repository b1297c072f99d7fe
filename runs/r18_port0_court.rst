.. ===========================================================================
.. r18_port0_court.rst : tables on port 0, centre court outline
.. ===========================================================================

==============================================================
Runs B1 to CY36S2: the tables on port 0 alone
==============================================================

1. Cause
========

Release 1.3 (run R35) used both ports of every table memory: port 0 for the
table writes on the bottom and west edges (in R0), and port 1 for the
datapath reads on the top and east edges. Every macro therefore needed
routing on all four sides, edge channels ringed the array, and each inner
gap carried the pins of the macros on both of its sides. A table is read and
written over APB only while the block is disabled and idle, and the datapath
reads it only while enabled, so port 0 alone can serve both (plan
section 3).

2. The single-port wrapper
==========================

The first wrapper selected port 0 by a registered table mode (disabled and
idle). With the table read moved through the wrapper's access register, a
write was first acknowledged one cycle later too, and run B1 (the bench on
that RTL) failed one check of ``test=apb_reset``:

::

    ERROR at 1230316.310 ns: no update was delivered while presetn was low

The check needs an update to leave during an APB reset pulse of 6 to 13
cycles while 32 or more are outstanding, so it depends on the phase of the
traffic, which the longer table load moved. Writes are acknowledged as
before, and only a table read takes one cycle more, after which every run
passed. The check's dependence on phase is listed as a weakness of the
bench in section 7.

The fresh review (design review DR-47 to DR-57) then showed that the table
mode followed a stale idle flag: a spike accepted in the cycles before
``spk_ready`` falls lost its descriptor read. The wrapper now selects port 0
by the table access itself, whose strobe steers the address mux. The
directed bench ``scd_disable_tb`` sweeps a disabling write over 16 clock
phases against spike offers in 160 rounds. It passes on the access select
and fails on the table-mode select in 30 rounds:

::

    ERROR at 83860.150 ns: round 80, bank 9, spike 416 (source 3 ts 2): update index 0 weight 15 missing at idle

The review also asked for a synchronous clear of the access strobes, so that
a core reset could not move the chip select inside the macro's setup window
(DR-53). With it the scan shift bench found four table words written by the
first edge after scan (CI on commit 0013a5b), since the bench keeps the
clocks stopped until the reset is asserted and only an asynchronous clear
removes a shifted strobe before that edge. The asynchronous clear stays, and
the interface specification, section 11, states the procedure.

Port 1 was first left open in the layout except for its chip select. CI on
commit dfa749a then failed the equivalence of the placed netlist (80 points,
``u_sram_p0.u_macro.addr1[8] (pin) net a constant``), the placement check
and the early sign-off run (8 SRAM ``clk1`` pins without a clock, 72
unconstrained ``addr1`` endpoints), and the review showed the floating gates
(DR-48). Every port-1 input now has a tie cell of its own beside the macro,
and only the read data is open.

The table gives the checks of the RTL as built (commit 4870d21).

========================================  ==========================================
Check                                     Result
========================================  ==========================================
bench, 12 runs                            pass, 8.00 updates a cycle, latency 10
coverage                                  pass (3 of 3 items)
mutants (sign-off draw)                   pass, survivor 22 (``read_pending`` never
                                          reset)
equivalence, synthesis against RTL        equivalent
equivalence, placed netlist against RTL   equivalent
port select inverted (bench)              ``workload`` and ``table_access`` fail
port 1 selected (macro pin bench)         fails, ``csb1 0``
scan mode not holding port 0 (pin bench)  fails, ``csb0 0 in scan mode``
table-mode select (disable bench)         fails, 30 of 160 rounds
========================================  ==========================================

Mutant 22 keeps ``read_pending`` through a core reset. A table read under way
then answers once after the reset, and ``ack`` rises for a cycle or two. The
APB side's core-reset flag ends every transfer until it has seen the reset
end through its synchronizer, at least two ``pclk`` periods, by which time
``req`` has been low in the core and ``ack`` has fallen again. No port shows
the difference, so the mutant is taken as equivalent by this reasoning; the
sign-off tool did not decide it.

3. Arrangements
===============

Three arrangements turn every macro so that its port-0 data faces channel A
or B and its control an inner gap, and put the pin-free sides against the
core edge, the court or the band: ``court_east`` (release 1.1's array, the
court at the east end of the middle row), ``court_pairs`` (the same with the
north and middle rows facing each other across channel A) and
``court_centre`` (the centre court with the queue band). The channel plan now
counts port 0's pins only and estimates design repair's buffers on long nets
(a buffer every 600 um of a net's tree, each load counting as 15 um), which
finds 99% of the nets that repair added in runs R35, CE45, CE45S2, CP45 and
CC45. The table gives the worst share on the target outline.

==============  =========================  =========================
Arrangement     Worst share                With the repair estimate
==============  =========================  =========================
court_east      column 3 + gaps, 207%      column 3 + gaps, 216%
court_pairs     column 3 + gaps, 206%      column 3 + gaps, 206%
court_centre    north row, 139%            north row, 148%
centre_band     north row, 133%            middle row + channels, 158%
==============  =========================  =========================

In court_east and court_pairs every net between the west column and the
court crosses the middle column in channels A and B, which the router
confirmed: their overflow lay over column 2 (channel A 7,355 and channel B
7,175 tracks in run CE45). In court_centre the west column reaches the court
across gap 1/2 and the east column across gap 2/3, and only the lanes and
the bank pins' queues meet the east column.

4. Global and detailed routing
==============================

The table gives the search. Overflow is the congestion total of the first
global route; the stage then runs its congestion rounds and the repair on
global routes, and fails on overflow left (GRT-0116 or GRT-0232) or on a
layout not ready for detailed routing (setup short by more than 0.8 ns, or
an SRAM clock more than 0.30 ns late of its capture registers).

======  =========================================  ======  ====  ========  ===================================
Run     Arrangement                                Util.   Seed  Overflow  Result
======  =========================================  ======  ====  ========  ===================================
CE45    court_east, units free                     45.4%   1     43,202    overflow left
CE45S2  as CE45                                    45.4%   2     47,826    overflow left
CP45    court_pairs                                45.4%   1     48,016    overflow left
CC45    court_centre, gaps 6/55/55/76              45.4%   1     55,282    overflow left
CE40    as CE45                                    40.1%   1     30,567    overflow left
CE36    as CE45                                    36.0%   1     31,649    overflow left
CE33    as CE45                                    33.0%   1     19,168    overflow left
CF36    court_east, units fenced in the gaps       36.0%   1     ..        not placed, expander at 363%
CC36    as CC45                                    36.0%   1     19,641    overflow left
CC33    as CC45                                    33.0%   1     10,439    overflow left
CG36    court_east, expander in gap 2/3            36.0%   1     25,833    overflow left
CG34    as CG36                                    34.1%   1     23,684    overflow left
CG33    as CG36                                    33.0%   1     20,046    overflow left
CG33S2  as CG36                                    33.0%   2     13,300    overflow left
CD33    court_centre as centre_band, tree buffers  33.0%   1     3,664     overflow left
        every 300 um
CD34    as CD33                                    34.1%   1     2,904     clean, setup -0.235 ns
CD34S2  as CD33                                    34.1%   2     2,513     overflow left
CV33    court_centre, queues in the whole band     33.0%   1     2,151     clean, setup -0.145 ns
CV33S2  as CV33                                    33.0%   2     2,453     clean, setup +0.041 ns
CV34    as CV33                                    34.1%   1     1,463     clean; detailed route 4,519 markers
CV34S2  as CV33                                    34.1%   2     3,059     clean; detailed route stopped
CV35    as CV33                                    34.9%   1     2,716     clean, setup -0.311 ns
CV35S2  as CV33                                    34.9%   2     1,543     SRAM clocks 0.33 ns late
CW34    CV34 with each queue fenced in its bank    34.0%   1     2,203     setup short by 3.89 ns
CW34S2  as CW34                                    34.0%   2     3,005     clean; detailed route 2,475 markers
CW34K   CW34, 24 um soft blockage beside L1        34.0%   1     1,216     clean; detailed route 1,227 markers
CX34    CW34, APB row at every met2 track          34.0%   1     3,121     SRAM clocks 0.31 and 0.33 ns late
CX34S2  as CX34                                    34.0%   2     10,151    overflow left
CX33    as CX34                                    32.9%   1     3,153     clean; detailed route 551 markers
CX33S2  as CX34                                    32.9%   2     4,189     clean; detailed route 587 markers
CY34    CX34, 30 um soft blockage from B to A      34.0%   1     2,074     clean; detailed route clean
CY34S2  as CY34                                    34.0%   2     2,635     clean; detailed route clean
CY35    as CY34                                    35.0%   1     2,666     clean; detailed route clean
CY35S2  as CY34                                    35.0%   2     2,817     clean; detailed route clean
CY36S2  as CY34                                    36.0%   2     10,555    overflow left
======  =========================================  ======  ====  ========  ===================================

Run CY36 (the first seed at 36%) was stopped in detailed routing once CY36S2
had failed, since a 36% outline could no longer close with both seeds.
Runs CY34S2, CY35 and CY35S2 ran to the finish, with setup +0.975, +0.761
and +0.827 ns and hold +0.104, +0.087 and +0.114 ns at the fast corner after
the trunk repair (the flow's extraction). CY34S2's trunk repair took 13
narrowed nets to none in 7 rounds, but CY35 and CY35S2 ended their sixteen
rounds with ``pclk`` narrowed for 4.9 um beside its pin:

::

    pclk met3 (712.015 1454.815) (716.910 1454.815) is in the spacing of 0 fixed shapes and nets {apb_pwdata[2] clk}
    narrowed trunk segments after 16 rounds: 1 nets, 4.9 um (from 14 nets, 133.6 um)

At every met2 track the double-width trunk leaving ``pclk`` had no room
beside its neighbours, ``clk`` 0.92 um away among them. Five empty pin
places now stand round each clock and its reset, which puts ``clk`` 3.2 um
from ``pclk`` and makes the row 57.5 um wide against 55.2 um of gap.

Runs CD33 to CD34S2 built the clock tree with a buffer at least every 300 um
of wire, to take the long trunk into the band apart (section 5). The tree's
latency rose from about 2.5 ns to 4.4 to 5.2 ns, the port budgets and the
derates followed it, and CD33S2 missed setup by 2.23 ns, so the option was
dropped.

5. The hotspot beside L1
========================

Detailed routing of run CV34 stopped after five rounds with 4,519 markers,
most of them in 40 by 70 um of the band beside L1:

::

    390 at ( 2189.30 802.13 ) - ( 2203.33 816.51 ): more nets than tracks
    371 at ( 2189.76 815.05 ) - ( 2203.33 829.52 ): more nets than tracks
    [INFO DRT-9984] Why: the count falls too slowly to reach 0 (6089 to 6068 in 16 passes).

The 576 cells there were the crossbar selection of the middle banks
(``o22ai`` and ``a22oi`` trees, 66 repair cells and 86 rebuffers), which the
placer had drawn together between the mouths of channels A and B, since the
queues were fenced into the band as one. This is the same place as release
1.3's 4,870 of 5,180 markers at 32% (run R33). Each queue, with the
selection that feeds it, is now fenced into its own sixteenth of the band
beside its pins (runs CW34 on). The markers then moved to the mouth of
channel A into the band:

::

    244 at ( 2161.99 934.98 ) - ( 2175.86 951.91 ): more nets than tracks
    145 at ( 2148.84 935.61 ) - ( 2162.34 951.89 ): an obstruction takes the tracks

where the lanes, W0's port-0 pins and the chain leave the channel between
the corners of W0 and L1 and turn north and south. A soft blockage 30 um
wide along the band's west edge from channel B to channel A keeps that turn
free of cells, and detailed routing was clean at 34% and 35% with both seeds
(runs CY34 to CY35S2). A blockage of 24 um beside L1 alone (CW34K) left
1,227 markers at the mouth. The APB row had also stood 25 um over P0 and W2
on each side of gap 1/2 (DR-52), and run CW34's tightest global-route area
was there (745.2, 1,421.4 um); at every met2 track the row fits the gap.

6. The 35% layout
=================

Run R37 is ``make signoff SIGNOFF_ARGS=--record`` of commit d98fab8 (the
35% outline with the empty places round the clocks, first seed) from a clean
checkout and an empty build folder. Detailed routing was clean, after 25
optimization iterations that hovered near 200 markers at the mouth of channel A
before they fell to none. The routed repair then started from 252 slew and
load violations, against 18 to 174 in runs CY35 to CZ35S2, and the reroutes
of its first round knotted at the same mouth (596 markers in one retry)
before they closed. After five rounds the collision stall path from the lane
registers to the aligner's ``tail_old`` registers missed setup by 0.42 ns
(+0.464 ns after detailed routing), and the trunk repair left one trunk
narrowed for 0.4 um beside its driver next to the strap pair of gap 2/3:

::

    func_slow          -0.422     -196.149      0.466        0.000
    clknet_2_0__f__00513_ met3 (1448.770 608.335) (1448.770 608.575) is in the spacing of 3 fixed shapes and nets {}
    narrowed trunk segments after 16 rounds: 1 nets, 0.4 um (from 14 nets, 461.3 um)

The trunk repair now routes every net of a cell beside a trunk that stays
narrowed after its rounds again from global routes, moving the cell clear
of a met4 strap where it stands under one. Run K37, that step on run R37's
database with one round before it, took the last trunk to the rule width in
one more round with no change of slack (-0.421 ns). Run CZ35S2, the same
commit on the second seed, routed clean, started the routed repair from 174
violations, closed it, and took the trunks from 18 narrowed nets (512.9 um)
to none in 8 rounds, with setup +0.385 ns and hold +0.081 ns at the fast
corner after the trunk repair. The layout is built on the second seed.
Sign-off on run R37's build gave SIGNOFF FAIL on the slack group alone, with
the die-area goal open and its other 26 groups passed, and the trunk listing
failed on the narrowed segment:

::

    fail setup/func/ss_100C_1v60: -0.29927 ns (at least 0), u_weight_align.lane_target[40]$_DFF_P_/Q to u_weight_align.tail_old[3]$_DFF_P_/D; 498 of 16253 endpoints miss, by 44.65 ns in all

7. The layout as built
======================

Run R38 is ``make signoff SIGNOFF_ARGS=--record`` of commit 3551397 from a
clean checkout and an empty build folder, in 65 minutes. It wrote run
CZ35S2's final DEF byte for byte. Every project check passed, and the
sign-off command gave SIGNOFF OPEN with the die-area goal open and every
other group passed. The routed repair ended after five rounds with no data
net over its limit, and the trunk repair took 18 narrowed nets (512.9 um) to
none in its eighth round. Run R39, the release run on commit 6d325f0 (run
R38's records added) with run R38's build, failed on the die-area goal alone
and passed its other 28 groups, the comparison with the recorded figures
included.

The worst setup path at the slow corner runs from a lane register of the
aligner through the collision check and the stall to the aligner's
``tail_old`` registers. Its largest stages are the lane register's
clock-to-output and the repair buffers that carry the lane across the court:

::

    Startpoint: u_weight_align.lane_same_bank[22]$_DFF_P_
    Endpoint:   u_weight_align.tail_old[6]$_DFF_P_ (clk, func, ss_100C_1v60)
         0.7258    3.9633 ^ u_weight_align.lane_same_bank[22]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
         0.5413    6.4357 ^ load_slew36134/X (sky130_fd_sc_hd__buf_4)
         0.6564    8.5145 v _27046_/X (sky130_fd_sc_hd__and3_1)
         0.7284   12.3624 v _52422_/X (sky130_fd_sc_hd__maj3_2)
         1.1595   13.5218 ^ _52423_/SUM (sky130_fd_sc_hd__fa_2)
                                        0.6051   slack (MET)

The worst hold path at the fast corner runs from the spike link's
timestep input to the skid buffer:

::

    Startpoint: spk_ts[0] (input port clocked by clk)
    Endpoint:   u_spike_in.skid_ts[0]$_DFFE_PP_ (clk, func, ff_n40C_1v95)
         0.0315    0.9158 ^ spk_ts[0] (in)
         0.1159    1.0316 ^ input25341/X (sky130_fd_sc_hd__buf_6)
         0.0976    1.1292 ^ _30507_/X (sky130_fd_sc_hd__a22o_1)
                                        0.1124   slack (MET)

The table gives sign-off's figures of release 1.3 and of this layout.

=========================  ====================  ====================
Figure                     R35 (release 1.3)     R38 (35%, port 0)
=========================  ====================  ====================
outline                    2,392.00 x 1,496.00   2,331.28 x 1,457.92
die area                   3.578 mm2             3.399 mm2
setup, ss                  +1.004 ns             +0.605 ns
hold, ff / tt / ss         +0.113 / +0.206 /     +0.112 / +0.199 /
                           +0.413 ns             +0.400 ns
shift setup, ss            +22.02 ns             +21.73 ns
placed cells               41,890                42,084
cell area                  453,526 um2           462,703 um2
clock sink slew            137.0 ps              122.4 ps
clock skew                 0.48 ns               0.49 ns
power                      117.4 mW              104.8 mW
IR drop, along the straps  0.05%                 0.035% (0.634 mV)
IR drop, strap ends        0.27% (I4)            0.24% (4.36 mV) (I5)
trunk nets                 118                   101
trunk repair               16 nets to none in    18 nets to none in
                           2 rounds              8 rounds
wire length                ..                    2.52 m
=========================  ====================  ====================

8. Clock arrival by region
==========================

``make clock-regions`` reports the clock arrival at the register clock pins
by region of the floorplan and at each SRAM's clock pin. On release 1.3's
layout (run R35) at the slow corner the band receives ``clk`` 0.084 ns after
the court on average (3.507 against 3.423 ns) and 0.099 ns at the latest,
where the placement estimates that the tree was balanced on had it 0.022 ns
early. The tree reached the band through one 1,632 um net with three loads
(``clknet_2_1_0_clk``), driven from the court's south-east corner, and ran
along the band in nets of 852 and 510 um. Routed, the band's trunk nets are
1.39 times their half perimeter against 1.16 in the court, and the routes
add 0.503 ns to the band's arrival against 0.398 ns to the court's. The
1.2 ns of run BE31S2 came from the same path with the lane registers drawn
into the band by the placer; its database was not kept, so that figure was
not measured again.

At the band's clock buffer inputs the flow's extraction reads up to 0.474 ns
and sign-off's 0.448 ns, 7% apart on average. The two timers agree within
0.002 ns on either parasitics file, and each extraction reproduces itself
with the other's settings, so the difference is in the extractors (+15%
ground capacitance and -20% resistance on the clock trunks). Both are over
the 0.4 ns clock limit at six buffer inputs, which sign-off's electrical
group did not report; the record of release 1.3 gave 0.44 ns, and the flow's
own reports give 0.47 ns. A tree with a buffer every 300 um would take the
long nets apart but moved the latency by 2 ns (section 4), so it was not
taken.

On this release's layout (run CZ35S2, which run R38 wrote again byte for
byte) the band receives ``clk`` 0.195 ns after the court on average at the
slow corner and 0.063 ns at the fast corner, L1's clock pin 0.154 ns after
it, and the flow's extraction reads clock buffer inputs up to 0.54 ns
(``clkbuf_leaf_11__00513_/A``, a leaf of the gated clock of the lane
payload), while sign-off's electrical group passes:

::

    region                 registers      min     mean      max vs court  levels
    court                       2147    2.768    2.872    3.083   +0.000     7-9
    east gap (band)             4034    2.970    3.067    3.262   +0.195     7-9
    channel B                    585    2.792    2.929    3.291   +0.057     7-9
    channel A                    776    2.830    2.881    3.262   +0.009     7-9
    gap 1/2                      120    2.788    2.845    2.881   -0.027       7
    gap 2/3                      183    2.932    2.983    3.083   +0.111     7-9

9. Unchecked and open
=====================

- The check of ``test=apb_reset`` that an update leaves during a short APB
  reset depends on the phase of the traffic (run B1). The bench is locked for
  this release, so the check stays as it is.
- Mutant 22 survives the sign-off draw and is taken as equivalent by
  reasoning, not by proof (section 2).
- A core reset asserted within the macro's setup window during a table write
  can still disturb that write (DR-53), as in release 1.3.
- Clock buffer inputs read over 0.4 ns in the flow's extraction, up to
  0.47 ns on release 1.3's layout and 0.54 ns on this one, and release 1.3's
  read 0.448 ns in sign-off's extraction too (section 8). Sign-off's
  electrical group passes both layouts. The tree was not changed.
- The first seed at 35% missed setup by 0.299 ns after its routed repair
  (run R37), so the layout rests on the second seed (section 6).
