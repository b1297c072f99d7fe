.. ===========================================================================
.. r05_floorplan_court.rst : second floorplan attempt on the 45% outline
.. ===========================================================================

=======================================================
Runs F0 to F4: floorplan changes judged at global route
=======================================================

1. Cause
========

On the floorplan of run G1 global routing overflows by about 87,000 tracks,
worst in channel A. Few of the nets on the overflowing gcells of channel A
are buses. In run F0, 92% of the nets listed there are unnamed local nets of
placed logic, and most of the named ones are the aligner's ``head_data`` and
``tail_data`` registers. The placed layout shows why. The court holds about
170,000 um2 of cells at the placement density of 0.60, so the other 59% of
the logic is spread evenly along channels A and B and the gaps, where its
own wiring competes with the read buses for the only tracks that the macros
leave.

All runs start from the current netlist (339,793 um2 synthesized, 416,000
um2 after repair) on the same 2,242 x 1,401 um outline at 45% starting utilization, so
the channels keep 193 um of width and 151 um of height in all. Run F0 is the
floorplan of run G1 on this netlist.

2. Changes
==========

Two floorplan changes were tried.

Run F1 put hard placement blockages over channels A and B along the two
macro columns beside the court, so that those channels carried wires only,
and raised the placement density to 0.72. Global placement succeeded, but
repair then inserted 21,309 buffers against 3,879 in run F0, which raised the
cell area to 597,375 um2, and detailed placement ended 3,299 sites short. The
rows left outside the blocked channels cannot hold the logic and its repair,
so logic must stay in the channels. This variant is not kept.

Run F2 mirrors the list row (L0 and L1 in MX). Their read ports then face
channel B and their write ports channel A, which leaves channel A with three
read buses instead of five. Because the list row's buses no longer cross
between the channels, gap 1/2 takes 8 um from gap 2/3, whose overflow in run
F0 was a twelfth of that of gap 1/2. The change was made in a copy of the flow
settings as the setting ``list_row_mx``, which the floorplan script reads
through the settings. It is not kept in the flow.

Runs F3 and F4 repeat F0 and F2 at a placement density of 0.80, at which the
court takes more of the logic and leaves the channels emptier. The settings
keep 0.60, so these two runs used a copy of the settings.

3. Results
==========

The table gives the overflow by region after global routing, in tracks
summed over gcells, and the slow-corner slack after placement.

=======================  ========  ========  ========  ========
Region and direction     F0        F2        F3        F4
=======================  ========  ========  ========  ========
placement density        0.60      0.60      0.80      0.80
list row                 R0        MX        R0        MX
over the SRAMs           27,965    26,259    18,908    21,340
channel A, horizontal    14,475    10,344    7,213     3,650
channel B, horizontal    10,345    11,045    4,043     6,186
gap 1/2, vertical        6,390     7,773     5,246     6,406
west gap, vertical       1,863     2,614     0         0
gap 2/3, vertical        529       438       2,608     1,927
north edge, horizontal   2,143     678       1,502     1,218
total overflow           86,570    77,034    42,431    44,581
placed WNS, slow         +0.10 ns  +0.47 ns  +0.36 ns  +0.30 ns
=======================  ========  ========  ========  ========

At a density of 0.60, mirroring the list row takes 4,100 tracks off channel
A and 1,500 off the north edge, and it cuts the overflow by 11%. The placer
did not follow the new pin sides, though. The sequencer and the list capture
registers moved into channel A beside the pointer logic, so the list read
buses still climb the gaps, and gap 1/2 and the west gap got worse in spite of
the wider gap. At 0.80 the same change halves the overflow of channel A but
adds about the same to channel B, gap 1/2 and the SRAMs, so the total rises by
5%. The change moves demand from channel A to channel B and does not reduce
it.

Gap 1/2 stays the worst vertical region in every run. Besides the aligner's
``head_data``, it carries the table read-back of every macro to the control
registers (``u_ctrl.response_data``), their write bus (``table_write_data``)
and the APB bus, which no slot assignment removes.

4. Result
=========

No floorplan change of this kind makes the 45% outline route. The mirrored
list row gains 11% at a density of 0.60 and loses 5% at 0.80, so
``list_row_mx`` is not adopted, and the floorplan of run G1 stays. The
placement density does more than any slot change (42,431 tracks at 0.80
against 86,570 at 0.60), because it draws logic out of the channels. The
remaining overflow is set by the logic that stays in the channels and by the
read-back and APB buses in gap 1/2. The channels would need about twice their
height, as run G4 showed.

5. Unchecked
============

Every run stopped at global routing on its overflow, with one placement
seed, so timing after routing and the SRAM clock window were not measured.
The floorplan and placement checks of ``make ci-flow`` were not run on runs
F2 and F4. The mirrored list row keeps the SRAM edge offset of the north row
(0.8 um above the 6.9 um grid), which no routed run has confirmed for that
row.
