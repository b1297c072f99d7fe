.. ===========================================================================
.. design_review.rst : findings against the plan and their cover
.. ===========================================================================

=======================================
Olomao-SCD design review
=======================================

1. Findings
===========

The plan was checked against the requirements by working concrete cases
through it. Each finding below has a failing case, a severity, the fix that
the plan now carries and the test or run that covers it.

======  ===============================================  ========  ==============================================  ================================================
Ref     Failing case                                     Severity  Fix                                             Cover
======  ===============================================  ========  ==============================================  ================================================
DR-1    Bitmap window with bits 0 to 4 and 16 to 18 at   high      Lane valid bits on the free clock load valid    Bench run ``collision``; Murphi pipeline model
        W = 8 gives banks 0 to 4, 0, 1, 2. With the                and not granted; only payload, aligner and
        whole lane register behind the stall's clock               expander are gated.
        gate, lanes 0 to 4 are written every cycle and
        lanes 5 to 7 never issue.
DR-2    A single spike register with a registered        medium    Two-entry skid buffer with a registered         Bench run ``workload`` (back-to-back spikes)
        ready takes a spike every other cycle, so                  ``spk_ready``.
        8-target lists give 4 updates a cycle.
DR-3    Segments {0, 4}, {100, 4}, {200, 4} gave one     medium    Run-length targets are packed across the words  Bench run ``workload`` with segments of 4, 12,
        word a cycle, 4 updates a cycle at W = 8.                  of a list, two words are read a cycle.          20 and longer, ``FIGURE updates_per_cycle``
DR-4    Port-1 pins lie on three macro edges. The        high      Channels derived from the pin map; every macro  Floorplan check (pin sides, orientation);
        plan's channels left the high read-address                 uses the gap to its east for its read address;  placed timing of the descriptor-to-weight-address
        bits in the thin edge channels, and the                    slots reassigned; a weight address register     and weight-address-to-macro paths in runs/
        descriptor-to-W1 path was 2.9 mm.                          in the court splits the long path.
DR-5    Segment {1020, 8} emits 1020 to 1023 and 0 to    medium    Weights are stored in emission order, across    Bench run ``wrap``
        3. Weights in ascending target order pair                  segments and the wrap.
        target 1020 with target 0's weight.
DR-6    Enable write pending when ``rst_n`` falls ends   high      The core acts only on a rising edge of its      Bench run ``core_reset``; Murphi handshake model
        with an error, but ``req`` stays high and the              synchronized ``req``, whose previous value
        core carries the write out after its reset.                resets to 1; a core-reset flag in the ``pclk``
                                                                   domain ends the transfer and drops ``req``.
DR-7    ``presetn`` asserts between the core's           medium    The request registers have no reset.            Bench run ``apb_reset`` with a table readback
        synchronizer edges; request fields clear
        unevenly and the core writes descriptor 0x054
        instead of 0x155.
DR-8    ``rst_n`` clears the port-0 address registers    low       The registers on the address, data and mask     Bench run ``table_reset`` (core reset during
        inside the macro's setup window and another                pins have no reset.                             table loading), then a full readback
        list word is overwritten.
DR-9    In shift mode the flops that drive ``csb0`` and  low       The memory wrapper holds both chip selects      Scan shift simulation followed by a table
        ``web0`` take shifted data and write random                inactive while ``scan_mode`` is high.           readback
        words.
DR-10   At 0.40 mm2 of cells the 45% core is 2,250 x     high      Outline and channels are derived from the       Floorplan stage and the floorplan check
        1,406 um and the drawn array is 3.1 um too                 synthesized area, the pin map and the grid
        tall; two R0 rows cannot both keep the SRAM                rule; a failure to fit is reported as a
        edge grid rule.                                            floorplan miss without changing utilization.
DR-11   W = 7 gives at most 7 updates a cycle, below     medium    The throughput goal is W updates a cycle at     Sizing record in runs/, and the bench's
        the 8 that W = 8 gives.                                    the chosen width, and W is 8.                   workload run, which fails below W
DR-12   An SDC without the end-of-life derate and with   medium    The constraints apply the grade change at each  Constraint target check, seen to fail on an SDC
        10% on the SRAMs passes the sign-off derate                corner, and a project check holds them to the   without the end-of-life derate
        bars.                                                      specification.
======  ===============================================  ========  ==============================================  ================================================

2. Second review
================

A second reading of the plan gave the four cases below. Their status follows
the table.

======  ===============================================  ========  ==============================================  ================================================
Ref     Failing case                                     Severity  Fix                                             Cover
======  ===============================================  ========  ==============================================  ================================================
SR-1    A routed path of 11.3 ns of cell delay passes    high      None needed. The derates and the 0.4 ns clock   Sign-off slack and electrical checks with the
        at 5% OCV but fails by 0.5 ns with the 6%                  limit are in the SDC that sign-off times with,  committed SDC; the constraint target check,
        end-of-life derate; a clock net at 0.6 ns                  so its slack and electrical checks judge the    which holds the SDC to the grade change
        transition passes the 0.8 ns limit. Sign-off               routed design under the grade change.
        alone can pass without the grade change.
SR-2    ``rst_n`` falls while the APB side captures a    high      The core's response registers have no reset     Bench run ``core_reset``; Murphi handshake model
        read response; the cleared response reaches                and are loaded only when a new response is
        the master with ``apb_pslverr`` low.                       produced, before ``ack`` rises.
SR-3    After an abort, the acknowledge of the aborted   high      After an abort the APB side holds new           Bench run ``core_reset``; Murphi handshake model
        request arrives after the next transfer has                transfers for a quiet period of 8 ``pclk``
        raised ``req`` and completes it with old data.             cycles after the flag clears.
SR-4    Segments of 9, 1, 9, 1 targets give 8, 2, 8, 2   medium    The expander packs from three words (the        Bench run ``workload``, which includes the 9, 1
        updates a cycle when packing uses two words.               partly used word and the next two) and retires  pattern
                                                                   up to two words a cycle.
======  ===============================================  ========  ==============================================  ================================================

3. Review of the layout outline
===============================

Building the layout on a larger outline changes the floorplan, so it was
reviewed in the same way. The outlines, channel sums, path lengths and the
router's figures were recomputed from the runs. The cases below were found.

======  ===============================================  ========  ==============================================  ================================================
Ref     Failing case                                     Severity  Fix                                             Cover
======  ===============================================  ========  ==============================================  ================================================
DR-13   Global routing on the 45% outline overflows by   high      The layout is built on the highest utilization  Runs G1, F1 to F4 and U1 to U4; the floorplan
        42,431 tracks at best. 1,073 nets must cross               that routed, 25% (2,476.64 x 1,547.68 um). The  check, which reports the 45% miss as open
        the edge of the region around W2 and L1, which             45% target stays open in ``signoff/pending``.
        has 612 tracks, and channel A needs about
        155 um against 66 um.
DR-14   With the utilization miss listed, the floorplan  medium    The check also holds the design to the layout   CI target ``check-floorplan-open-bad``, which
        check accepted any outline: a placement grown              utilization and counts only the netlist's       must fail on the placed design checked against
        to 31% passed.                                             cells.                                          a layout utilization of 31%
DR-15   On the layout outline, read capture registers    medium    None yet. The read paths are met, and a region  Slack of the read capture paths in each sign-off
        lie up to 1.2 mm from their macro (L0) and the             per capture group is the fix if they are not.   run. Measured again on the 30% layout (run
        spike register sits in the gap between columns             On the 30% layout they are met with the rest    R18X): the registers fed by the read port lie
        1 and 2, not beside their pins as planned.                 of the design.                                  up to 1,145 um from it at L0, 1,195 um at P1
                                                                                                                   and 1,033 um at W3, and within 631 um at the
                                                                                                                   other five macros
DR-16   The path from a W2 read pin to the court is      low       The plan gives about 0.8 mm for the layout      Slack of the weight read paths
        0.78 mm on the layout outline, not 0.7 mm.                 outline.
======  ===============================================  ========  ==============================================  ================================================

4. Review of the channel plan
=============================

The channel plan, the unit regions, the APB row over the column 2/3 gap and
the readback chains were reviewed by a reader who had only the requirements
and the plan, and who recomputed the outlines, channel sums, track counts,
region densities and the readback timing from them. The cases below were
found. Points that checked out include both outlines and their channel sums,
the gap track counts, the 3.2 ``clk`` edges in each ``pclk`` period and the
readback select timing of a single read.

======  ===============================================  ========  ==============================================  ================================================
Ref     Failing case                                     Severity  Fix                                             Cover
======  ===============================================  ========  ==============================================  ================================================
DR-17   The channel met1 count took the rails as 48%     medium    The rails take two of the eight met1 tracks of  Channel plan report in the flow; run W30 at the
        of the tracks and then the router's keep-back              a row, and the keep-back is applied once. The   corrected outline
        again, so the middle column got 325 tracks at              middle column has 396 usable tracks at 45%
        45%, not about 400, and the 30% outline only               (161 short) and 669 at 30% (83% used).
        548.
DR-18   The aligner and queue densities in the table     medium    The plan's region table gives each region in    Channel plan report; placement of run W30
        did not follow from the regions as described,              the flow's band notation, with its density on
        and the queue region stays about 85% full at               both outlines. The queues take the east gap
        30% if it holds only the court and the east                beside the court and the channels' ends (74%
        gap's middle row.                                          at 30%).
DR-19   The 45% run fenced only three units, yet the     medium    The record states that the small units'         Run V45 in ``runs/r09_channel_plan.rst``
        plan called the small regions over 100%, and               regions were refused by global placement at
        it read the court's overflow as the cut                    45% (113% and 145% with padding and the rows
        counts' prediction.                                        beside halos and taps), that no 45% run used
                                                                   every region, and where the overflow lay.
DR-20   The plan gave two layout outlines (25% in the    medium    One layout outline, 30%, in sections 8.1, 8.3   Floorplan check against the layout utilization
        freeze table, 30% in section 8.1).                         and 12.
DR-21   At 45% the 102 um APB row is wider than the      medium    None on the 45% outline, which does not route   Global-route overflow of the north edge channel
        50 um column 2/3 gap, so 33 pins on each side              for the cut above. On the 30% outline the gap   in the routed runs
        sit over W2 and W0 and their wires load the                is 89 um and the row overhangs by 7 um a side.
        north edge channel beside the write bus.
DR-22   A control read of one pointer bank while the     low       None needed. The control block reads tables     Bench run ``table_access`` (readback of every
        datapath reads the other raises two chain                  only while the datapath is disabled and idle,   table); mutants on the select registers
        selects, and the response is the OR of both.               its select is one-hot, and the datapath's
                                                                   reads raise no select. The plan says so.
DR-23   ``apb_pslverr`` from a register without reset    low       None needed. ``apb_pslverr`` is a ``pclk``      Four-state reset simulation (``make xcheck``)
        is unknown after reset.                                    register with reset; only the core's response
                                                                   fields have none.
DR-24   The freeze section said no RTL change followed   low       Section 12 records the readback chains as a     Bench, mutants, coverage and equivalence of
        the freeze, and the plan counted 86 nets                   change after the freeze with its reason. The    commit a1e0e1c
        between APB and control against 53 in the bus              86 nets are both directions (53 and 34).
        table.
======  ===============================================  ========  ==============================================  ================================================

5. Review of the centre arrangement
===================================

The centre arrangement, its pin rows, the candidate table, the clock trunk,
the power grid and the read-capture distances were reviewed by a reader who
had only the requirements and the plan, and who recomputed the usable tracks
of every channel, gap and cut on both outlines and estimated the nets across
each cut from the bus table and the SRAM pin map. The track counts agreed
with the plan's within one track, apart from the two trunk deductions of
DR-29, and the net estimates agreed in order of magnitude. The cases below
were found, DR-36 afterwards on the routed layout. Points that checked out include both outlines, the region
densities, the orientation of every port towards its channel or gap, the
383 pins of the rows, the derates and the half-cycle read into a capture
register beside the pins.

======  ===============================================  ========  ==============================================  ================================================
Ref     Failing case                                     Severity  Fix                                             Cover
======  ===============================================  ========  ==============================================  ================================================
DR-25   The requirements put the spike link on the       high      Closed in release 1.3. The pins are on the      Floorplan check, which takes the edges and the
        west edge and the bank ports on the east edge              specified edges (plan section 8.3): the spike   bank order from the plan's pin table and fails
        in bank order; the rows put them on the north              link west, the bank ports east in bank order,   release 1.2's rows (``runs/r17_pin_edges.rst``);
        and south edges, and the south edge read                   APB and scan north, with the queues in a band   CI moves and reverses the placed bank pins and
        banks 12 to 15 before 6 to 11.                             beside the bank pins. Release 1.2 kept them     the check must fail
                                                                   moved, since the centre array with the
                                                                   specified edges overflowed.
DR-26   ``clk`` and ``pclk`` are met2 pins of default    high      None needed. The pin shape and the wire within  Trunk listing on the routed layout
        width in the APB row, so the root of the trunk             2.5 um of it are pin access, which the trunk
        starts narrow.                                             listing exempts, as on release 1.1's layout.
DR-27   On the 45% outline every pin row is wider than   medium    None on the 45% outline, which does not route.  Floorplan check (clocks over gap 1/2) on the
        its gap (the APB row 102.1 um against 75.9 um),            On the 36% outline each row lies within its     layout outline
        so ``clk`` would lie over W2.                              gap (at most 102.1 um against 106.26 um).
DR-28   The cut metric counts the court's met1 and the   medium    Section 8.5 gives the router's own count of     Global routing of runs O34 to O45
        four gaps of a row cut as free tracks, though              the middle column's edge (1,446 nets against
        the court is planned 68 to 73% full and the                1,039 tracks at 45%, run O45), and section 8.4
        pins fix which gap a net takes.                            says that the cut counts do not see the
                                                                   court's own wiring. The bars screen the
                                                                   candidates, and global routing judges them.
DR-29   No trunk is deducted in gap 1/2 or across the    low       The arrangement names the bands that carry a    Channel plan report
        court, where the tree now runs.                            trunk (channels A and B, the court and both
                                                                   inner gaps), and each loses three tracks.
DR-30   The readback chains keep release 1.1's order     medium    None. An RTL change to reverse the chains is    Sign-off setup slack of the chain paths; bench
        and end in the east column, so each returns                not needed for any cut (all under 85%), and     runs ``table_access`` and ``apb_reset``
        0.8 to 1.5 mm to the control block in gap 1/2              the chain paths are timed at sign-off.
        and crosses the middle column twice.
DR-31   The descriptor-to-L1-address path runs from      medium    None in the floorplan. The path is timed at     Sign-off setup slack at the slow corner
        the pointer in gap 1/2 to L1's address pins in             sign-off with extracted wires.
        the east gap, 2.3 to 3.4 mm on the 36%
        outline; weight addresses reach W0 and W1 over
        1.0 to 1.5 mm.
DR-32   The met3 trunk in channels A and B and across    medium    The trunk repair stage redraws or reroutes      Trunk listing; rounds of the trunk repair in the
        the court crosses every met4 strap, whose via              every narrowed segment. Routing the trunks      layout's record
        stacks leave a 1.8 um band free only between               first (the router's first-nets option, timing
        rows; the repair's twelve rounds were measured             off) left 24 narrowed segments against 26
        on the 30% layout.                                         (run K20), so the repair stays.
DR-33   With the court in the middle, the cells sit      medium    The IR figure is given for both feeds on the    Sign-off IR group; an edge-fed IR run
        1.16 mm from the block's east and west edges,              36% layout: along every met5 strap, and at the
        where a chip can feed met5 straps that run                 strap ends only.
        east to west; the plan gives no IR figure for
        this arrangement.
DR-34   Sections 9, 12 and 13 still described the 30%    medium    The plan's figures are those of the 36%         This review table; the release record
        layout, an overflow figure was missing and                 layout, section 8.5 gives every run, and 8.3
        8.3 spoke of four bank rows where three hold               names three bank rows.
        banks.
DR-35   The spike link region sat 360 to 443 um from     low       None needed. The spike input has the port       Sign-off port budget slack of ``spk_*``
        its pins.                                                  budget's 5.6 ns input delay in a 12.5 ns
                                                                   period.
DR-36   Plan section 3 said that every port-1 output     medium    None in the layout. The netlist has no logic    Sign-off setup slack at the slow corner, which
        reaches its capture register with no logic                 between a macro and its capture register; the   holds the read paths; the count in the layout's
        between the two. On the 36% layout 104 of the              buffers come from repair, and the half-cycle    record
        256 read-data nets pass buffers that design                read is timed with them at sign-off. Plan
        repair added for slew, load or timing: 84 one,             sections 3 and 10.2 and the integration notes
        16 two, 2 three and 2 four (runs R27, R28).                now say so.
======  ===============================================  ========  ==============================================  ================================================

6. Review of the queue band
===========================

The queue band arrangement of release 1.3 (with its queues free, on the 28%
outline of run R31), its pin table, the candidate table, the clock trunk,
the power grid and the read-capture distances were reviewed by a reader who had only the requirements and the plan, and who
recomputed every usable-track figure (within half a track), the region
densities, the three-track trunk deduction, the bank pin pitch (5.92 um on
met3, 94.7 um a bank), the stall loop (about 2.9 mm, 7.4 ns of 12.1 ns at the
slow corner with repeaters), the half-cycle read from L1 and the bank output
budget. The cases below were found.

======  ===============================================  ========  ==============================================  ================================================
Ref     Failing case                                     Severity  Fix                                             Cover
======  ===============================================  ========  ==============================================  ================================================
DR-37   ``clk`` and ``pclk`` stand on met2 in the APB    medium    None needed. As in DR-26, the pin and the wire  Trunk listing on the routed layout (R35)    
        row, so each root net starts as a single-width             within 2.5 um of it are pin access, which the
        met2 stub.                                                 listing exempts.
DR-38   Turning L1 MX puts its port-0 data and mask      medium    The plan now says that channel A over the east  Global routing with two seeds (BD28, BD28S2);
        (36 nets) and the chain A readback into                    column carries W0's read data and L1's port-0   sign-off setup slack of the chain paths
        channel A, so channel A does not carry "only               pins. The router judged the turn: 2,684 tracks
        W0's read data", and chain A (P0, L0, W2, L1,              left at 30% with it, 5,649 without (BC30 and
        W0) bends round L1.                                        BA30). The chain order is unchanged (DR-30).
DR-39   No on-grid met3 trunk crosses a met4 strap       medium    The trunk repair stage redraws or reroutes      Trunk listing; the trunk repair took 16 narrowed
        pair at double spacing, since the rails' via               each narrowed segment. Twelve rounds left one   nets (161.2 um) to none in 2 rounds of 16 (R35)
        stacks leave windows of 0.44 um between                    net of 0.4 um on the first 30% layout (R34),
        tracks, and the band's trunk is the longest.               so the stage has sixteen.
DR-40   The edge channels and gap 2/3 get no trunk       low       None. The arrangement names the bands that      Channel plan report; global routing
        deduction, though clocked pin registers sit                carry a trunk; the others differ by a few
        there.                                                     tracks, within the spread of the router runs.
DR-41   The APB row of 111 pins and 7 gaps is 107.6 um   medium    The clocks and resets now stand in the middle   Floorplan check on the layout outline, which
        wide, wider than gap 1/2 (91.08 um at 28%), so             of the row, over the gap's centre. On the 30%   failed on run R34's ``clk`` at x = 789.13 um,
        its east end lies over W2.                                 outline the old order put ``clk`` 0.23 um over  past the gap's edge at 788.90 um
                                                                   W2.
DR-42   The pin table gives no bit ranges per bank and   low       Plan section 8.3 now gives the bits of bank k   Floorplan check; its negative test in CI
        says that the requirements fix the edge of                 and marks the clock and reset edge as the
        the clocks and resets, which they do not.                  plan's choice.
DR-43   L1's list address runs from the sequencer in     low       None in the floorplan. Both paths are timed at  Sign-off setup slack at the slow corner (+1.004
        gap 1/2 to L1's address pins in the band,                  sign-off with extracted wires.                  ns, R35)
        about 2.9 mm; W0 and W1's weight addresses go
        round to the band, about 1 mm. Section 10.2 did
        not list them.
DR-44   With met5 the SoC's layer, current enters the    medium    The IR figure is given for both feeds on the    Sign-off IR group (0.05%, R35); edge-fed IR run
        straps at their ends, and the plan gave no                 30% layout.                                     I4 (0.27%, 4.90 mV)
        figure for that feed.
DR-45   The SRAM's late derate of 1.325 leaves out the   low       None. The SRAM factor takes the place of the    Sign-off timing with the constraints' derates
        5% OCV that every other late factor carries.               OCV for the macro, since the typical-only
                                                                   model's 25% covers it; section 10.1 says so.
DR-46   Sections 3, 12 and 13 gave release 1.2's         low       The plan's figures are those of the 30% layout  This review table; the release record
        figures (outline, read buffers, views).                    (R35).
======  ===============================================  ========  ==============================================  ================================================


7. Review of the single-port tables and the centre court
=========================================================

The tables on port 0 alone (plan section 3) and the centre court with every
macro turned toward it (plan section 8) were reviewed before the layout was
built, by a reader who had only the requirements, the plan, the interface
specification's sections on table access, resets and scan, and the wrapper
and control RTL. The reader recomputed the outline, the orientations, the tie
reach of every port-1 chip select, the readback timing, the half-cycle read,
the stall loop (about 2.2 mm) and the lanes across the east column (about 242
nets against 578 usable tracks). The cases below were found.

======  ===============================================  ========  ==============================================  ================================================
Ref     Failing case                                     Severity  Fix                                             Cover
======  ===============================================  ========  ==============================================  ================================================
DR-47   The block is idle with ``spk_valid`` high and    high      The wrapper selects port 0 by the table access  Directed bench ``make disable-race``, which
        CTRL.enable is written to 0. The port select               itself: a port select register loaded with the  sweeps the disable over the spike offers and
        followed the table mode (disabled and idle) on             access strobe steers the address mux, and the   fails on the table-mode select
        a stale idle flag, so a spike accepted before              datapath has the port at all other times. The   (``make disable-race-bad``)
        ``spk_ready`` fell lost its descriptor read.               control block starts an access only while
                                                                   disabled and idle.
DR-48   Only port 1's chip select was wired. Its clock   high      Every port-1 input is wired to a tie cell of    Macro pin bench on the placed netlist
        and address floated, so the macro's registered             its own beside the macro, at the level that     (``make pins-netlist``): ``csb1`` high and
        chip select was undefined in silicon and 80                synthesis tied it to; the read data stays       ``clk1`` low after reset; sign-off equivalence
        gates drew crowbar current.                                unconnected.                                    and LVS of the routed layout
DR-49   With the pins left open, the placed netlist      medium    As DR-48. The CI flow's equivalence check of    CI equivalence of the placed netlist, which
        no longer matches the RTL's constants.                     the placed netlist passes with the ties.        failed with the pins open (80 differing points)
DR-50   The channel plan's track tables and its          medium    Plan section 8.4 gives court_centre's counts    Channel plan report of the layout
        candidate table did not cover the new                      with the repair estimate, and the unit regions
        arrangement, and the spike region was M:w,                 of the built arrangement.
        where the west gap has no rows.
DR-51   The band held the queues at 73.7% against the    medium    The band is fenced over its whole width, and    Global and detailed routing at 34% with two
        74% bar, and the 34% outline rested on global              each queue with its selection is fenced into    placement seeds (runs CW34, CW34S2 and their
        routing alone. A band at 74% needs 190.5 um of             its own sixteenth of the band. The plan says    detailed routes)
        the 192.7 um of gap width at 45%.                          that the 45% outline cannot hold the band.
DR-52   The APB row (107.6 um) is wider than gap 1/2     medium    The row stands at every met2 track (0.46 um),   Global routing of runs CW34 and CW34S2, whose
        (57.04 um at 34%), so 28 pins a side stand over            with five empty places round each clock and     tightest area was at the row (745.2, 1,421.4
        P0 and W2, whose nets must turn in the 6.66 um             its reset, 57.5 um wide against 55.2 um of      um); the trunk listing, which failed on ``pclk``
        north edge channel.                                        gap on the 35% outline.                         at every track without the empty places (CY35)
DR-53   A core reset inside the macro's setup window     low       The address mux has a port select register of   Table write reset bench
        clears the chip select and write enable                    its own, loaded with the strobe and set by the  (``make table-write-reset``), which steps the
        asynchronously. The address mux followed the               core reset, so it holds the table access        fall of ``rst_n`` through a P0 write and fails
        same strobe, so port 0's address moved to the              through the reset, and the address, data and    when ``addr0``, ``din0`` or ``wmask0`` move
        datapath read address at that moment (P0 word              mask stay until the capture edge. The strobes   before the capture edge. Scan shift bench
        0x015 to 0x1EA after a lookup of source 0x3D4),            keep their asynchronous clear, which the scan   (``make scan-sim``), which failed on the
        and the macro could write the data to another              exit needs (DR-54). A synchronous clear was     synchronous clear (CI on commit 0013a5b).
        word.                                                      tried and let the first edge after shift write
                                                                   shifted data.
DR-54   When ``scan_mode`` falls with ``rst_n`` high,    low       The interface specification, section 11, now    Scan shift bench: every word of all eight
        shifted data in the access registers can                   requires ``clk`` to stay stopped after shift    macros unchanged after scan and reset
        write a table word at the first edge.                      until ``rst_n`` is asserted, as the scan shift
                                                                   bench does.
DR-55   No met4 strap pair fits in the 6.90 um west      low       None needed. The grid script puts straps only   Sign-off grid and IR groups
        gap, though section 9 says every gap.                      in gaps with rows, and the west gap has none.
DR-56   Chain B (W1, W3, L1, P1) zigzags across gap      low       Chain B now runs L1, W1, W3, P1.                Bench run ``table_access`` (full readback)
        2/3 three times, about 1.2 mm more wire.
DR-57   Plan sections 6, 8.4, 10.2, 12 and 13 and the    low       The plan and the wrapper's comments follow the  This table; the release record
        wrapper's comments disagreed with the RTL and              RTL and the 34% layout.
        with section 8.1.
======  ===============================================  ========  ==============================================  ================================================

8. Review of the clock plan and the spare cells
===============================================

The clock plan of plan section 9.2 with its scripts, the clock transition
check and the spare cells of plan section 9.1 were reviewed by a reader who
had the requirements, the plan and the changed scripts. The reader ran the
check on run R38's layout, the reach script with other loads and a tie
repair on a copy of the spare layout. The cases below were found.

======  ===============================================  ========  ==============================================  ================================================
Ref     Failing case                                     Severity  Fix                                             Cover
======  ===============================================  ========  ==============================================  ================================================
DR-58   The branch into the band is left to the tree     high      Plan section 9.2 states the 0.1 ns rule and     ``make clock-regions`` on the built layout
        builder and mended afterwards, and the band                derives the reach, and ``make clock-regions``   (release record)
        received ``clk`` 0.195 ns after the court.                 reports the band against it. No branch is
                                                                   built from the tables. The band stays late
                                                                   (release notes, open items).
DR-59   A clock net mended in the routed repair moves    high      A round that mends a clock net repairs hold     Sign-off hold of the record run; the routed
        the arrival at its loads, and the round                    too. The routed repair reports the SRAM         repair's SRAM clock report
        repairs setup only. An SRAM window miss made               windows, and the trunk repair fails on a new
        there passed unreported.                                   miss.
DR-60   The reach tables took clock buffers and          high      The tables are computed again with the tree's   Plan section 9.2; the clock transition check of
        ``clkbuf_16`` loads at 0.3 ns, while the tree              own cells, ``inv_16`` and ``buf_16`` loads and  the record run
        is built from ``buf_16`` and ``inv_16`` at                 0.38 ns at the driver input.
        up to 0.38 ns.
DR-61   The resistance per um held only for nets over    medium    Each wire is a fixed part at the driver for     Plan section 9.2
        1 mm, since vias and pin access add about                  its vias and pin access and a part per um
        350 ohm to any trunk net.                                  (300 ohm and 0.18 ohm/um on a trunk, 100 ohm
                                                                   and 2.2 ohm/um on a leaf).
DR-62   A placement aim of 0.30 ns times the 1.45 of     medium    The tree builder aims at 0.19 ns, the stage     Clock transition check of runs CM35S2 and the
        routing is over the limit, so the routed                   after the tree only sizes drivers, and the      record run
        repair carries the fix.                                    routed repair mends the rest. The text says
                                                                   so.
DR-63   A clock port's net is skipped without a          medium    The rounds end when no net is left that can be  Routed repair log; clock transition check
        failure, and a net that cannot be mended                   mended, and the port net is reported. Its pin
        keeps every routed round going.                            reads 0.355 ns at ss in sign-off's parasitics
                                                                   (run CM35S2), set by the constraints' driving
                                                                   cell.
DR-64   Nothing reads clock pins after the routed        medium    The routed repair and the trunk repair report   Stage reports ``8_eco_clock_pins.txt`` and
        repair, and two comments said sign-off judged              every clock pin over the aim, the comments are  ``8_trunk_clock_pins.txt``; the check step of
        the clock limit.                                           corrected, and the clock transition check is a  ``make signoff``
                                                                   step of ``make signoff``.
DR-65   A repeater halfway to its loads can land on a    medium    The point moves clear of the macros and their   Trial on run CA1's tree (largest move 15.8 um);
        macro, and legalizing moved cells up to                    halos before the buffer is placed. A leaf that  the trunk listing of the record run
        196 um.                                                    becomes a trunk is routed to the rule by the
                                                                   trunk repair.
DR-66   The check passed a clock port net without        medium    Input ports count as drivers, the SRAM view is  CI cases ``no_port`` and ``no_sram_view``
        parasitics and a layout without the SRAM view.             required, and each mode is read in a session
                                                                   of its own.
DR-67   The failing case read 4.69 ns, so it did not     low       A branch at 0.455 ns must fail and one at       CI cases ``over_limit`` and ``under_limit``
        show the 0.4 ns limit.                                     0.361 ns pass, in both modes.
DR-68   The figures came from the routed repair's        medium    Run CT1 is the final layout of release 1.4 (9   Run record of this release
        database, the run name clashed with an older               pins, 0.494 ns), and the trials are recorded.
        one, and the trials were not recorded.
DR-69   A spare flop has no planned clock connection.    medium    Each cluster has a ``clkbuf_2`` for its flops,  Floorplan check of the cluster content. No trial
                                                                   taken from the nearest leaf net. A fix must     ECO was made.
                                                                   judge that leaf's slew and the flop's hold.
DR-70   The check counted regions, so half the spares    medium    Each cluster is held to the planned content     Floorplan check, which fails on the
        could go unseen.                                           and count, and the floor is 0.9%. Ties and      12-cell clusters of the first spare layout
                                                                   dont_touch are not checked.
DR-71   The spares had not been through routing or       medium    The record run is built with them.              Record run of this release
        sign-off.
DR-72   ``spare_court_0_buf_1`` reads as a ``buf_1``.    low       The plan says that the last number counts the   Plan section 9.1
                                                                   cells of a kind. The names stay.
DR-73   A settings comment pointed to the plan.          low       Removed.                                        Review
DR-74   The same figures stood in the settings, the      low       The figures stand in plan section 9.2 only.     Review
        clock tree stage and the plan.
DR-75   A value in pF per um was named ``farads``.       low       Renamed.                                        Review
DR-76   Lists of segments 4, 4, 4, 4, 4, 12, 0 at a      high      The aligner drops up to four words of earlier   Rate bench streams ``drop`` and ``overrun``
        weight base of 1 mod 8 each read words beyond              lists a cycle, so no list waits on them (plan   (``make rate-drop rate-overrun``, in CI), which
        their end. Dropped two a cycle from the cycle              section 4.4).                                   fail on the two-word drop and on release 1.4's
        after the next list's first group, they delay                                                              aligner
        its fourth group, and the back-to-back stream
        loses a cycle a list.
DR-77   The words read beyond a list's end stay in the   medium    The faster drop clears them before the next     Rate bench stream ``idle-overrun`` (``make
        tail queue through idle, so the first list                 list's fourth group. STATUS.idle reads 1 in     rate-idle-overrun``, in CI), which fails on an
        after a gap of 100 cycles waits a cycle at its             the gap, and table reads after it complete.     aligner kept busy by its tail queue
        fourth group, and STATUS.idle might never rise.
DR-78   Lists of 0, 8 and 0 targets meet the two-word    medium    None in the RTL, which would need a faster      Rate bench streams ``odd-words`` and
        condition of the interface specification,                  list read. The interface specification,         ``odd-words-5`` (``make rate-odd-words``), which
        section 6.4, but the list words are read two a             section 6.4, gives the condition on list        fail, outside CI
        cycle, so each list takes two cycles: 4.1290               length, and the rate on such lists is listed
        updates a cycle, and 5.5652 for lists of 0, 8,             as a miss.
        0, 8 and 0.
DR-79   The read-ahead limit of four words can be        low       The limit counts from the last word that the    Rate bench stream ``overrun``
        counted from the next target's word or from the            counted targets need, so a list reads at most
        last counted target's, and the first reading               four words beyond it.
        reads five words beyond a list's end.
DR-80   Neither the tail queue depth nor the head queue  low       The tail queue holds 8 words and the head       Bench run ``workload`` (long segments)
        depth is given, and a segment of 2,047 targets             queue 6 entries. A tail read waits while the
        makes 256 words needed at once.                            tail queue has no room.
DR-81   The list word counted in a cycle steers that     low       Judged at layout: the path is timed with the    Sign-off slack of the record run
        cycle's weight reads, a one-cycle path from the            rest of the court.
        list capture registers to the weight address
        register.
======  ===============================================  ========  ==============================================  ================================================
