.. ===========================================================================
.. plan.rst : implementation plan, floorplan and clocking
.. ===========================================================================

=======================================
Olomao-SCD implementation plan
=======================================

1. Design
=========

The synaptic connectivity decoder turns each spike of a 1,024-neuron spiking
core into the weighted updates of the neurons that the spike reaches. A spike
names its source neuron and timestep. The decoder reads the source's list
descriptor, walks its fan-out list, expands each list word into target neuron
IDs, pairs every target with its weight and steers each update to one of 16
neuron-bank ports. Ports, tables and registers are specified in the Olomao-SCD
interface specification. This plan adds the implementation: pipeline, clocking,
memories, floorplan and budgets.

The block is implemented flat as one level, ``scd``, in sky130hd with eight
sky130 512 x 32 SRAM macros (``sky130_sram_2kbyte_1rw1r_32x512_8``). The core
clock runs at 80 MHz at the slow corner (ss, 1.60 V, 100 C) under the
automotive grade change of section 10.

2. Clocks, resets and modes
===========================

The block has two clocks and two modes. Their names are used by the
constraints and by the sign-off configuration.

=========  =========  ======  ==================================================
Clock      Period     Mode    Notes
=========  =========  ======  ==================================================
``clk``    12.5 ns    func    core, datapath, tables, registers and counters
``pclk``   40.0 ns    func    APB slave only, asynchronous to ``clk``
both       50.0 ns    shift   scan shift; no chain mixes the two domains
=========  =========  ======  ==================================================

Mode ``func`` holds ``scan_en`` and ``scan_mode`` at 0, and mode ``shift``
holds both at 1. Setup uncertainty is 375 ps and hold uncertainty 50 ps on
every clock. Hold is checked at the slow and the fast corner.

Each reset is asserted asynchronously and released through a two-stage reset
synchronizer (``scd_reset_sync``) of its own domain. With ``scan_mode`` high
the synchronizer is bypassed, so that the pin controls the reset during test.
What each reset alone does is given in the interface specification, section 9.
In short, a core reset drops all traffic and keeps the tables, and an APB reset
leaves the datapath running.

3. Memories
===========

Eight macros sit behind one wrapper, ``scd_sram``. Port 1 (read only) serves
the datapath and APB readback, and port 0 serves APB writes only.

==========  =====================  =========================================
Instances   Contents               Interleave
==========  =====================  =========================================
P0, P1      1,024 descriptors      descriptor ``s`` in ``P[s[0]]``, word ``s[9:1]``
L0, L1      1,024 list words       word ``a`` in ``L[a[0]]``, word ``a[9:1]``
W0 to W3    2,048 weight words     word ``w`` in ``W[w mod 4]``, word ``w / 4``
==========  =====================  =========================================

The macros register their inputs on the rising edge and return read data
after the falling edge on a typical-only model. Every port-1 output is captured
by a register with no logic between the two in the netlist. The register is
left free beside the macro's pins, and the layout's design repair puts
buffers on the read-data nets that are long or over a limit, so that on
the routed layout 101 of the 256 read-data nets pass one or two buffers
(Olomao-SCD design review, DR-36, run R35); the half-cycle read budget
(section 10.2) holds with them at sign-off.
The registers that drive the port-0 address, data and mask pins have no reset,
so that a core reset can drop a write but never move it to another word. The
wrapper holds both chip selects inactive while ``scan_mode`` is high, so that
scan shift and capture never read or write a table.

Two consecutive list addresses, and four consecutive weight words, always lie
in different macros. The sequencer therefore reads two list words a cycle and
the aligner two weight words a cycle without bank conflicts.

4. Units and pipeline
=====================

4.1 Units
---------

Each unit is one module in its own file. The expansion width ``LANES`` (W) is
a parameter of ``scd_pkg``.

=====================  ===========================================================
Module                 Function
=====================  ===========================================================
``scd_spike_in``       two-entry skid buffer, so that a registered ``spk_ready``
                       still takes one spike a cycle
``scd_pointer``        descriptor read from P0 and P1 into a descriptor queue
``scd_list_seq``       list walk, two words a cycle from L0 and L1, into a word
                       queue
``scd_expander``       run-length packing from a three-word window and bitmap
                       prefix counts, up to W targets a cycle
``scd_weight_align``   weight read-ahead from W0 to W3 and pairing of each
                       target with its weight in the lane register
``scd_xbar``           bank-collision check, stall and the W-to-16 crossbar
``scd_bank_queue``     16-entry queue behind each bank port (16 instances)
``scd_ctrl``           core-side registers, table access and counters
``scd_apb``            APB4 slave in the ``pclk`` domain
``scd_sram``           macro wrapper with the capture register
``scd_clock_gate``     wrapper of the kit's integrated clock gate with test enable
``scd_sync``           two-flop synchronizer
``scd_reset_sync``     reset synchronizer with scan bypass
=====================  ===========================================================

4.2 Latency
-----------

The pipeline is fixed by the 10-cycle latency bound, which covers the chain
from pointer read through list read, expansion and crossbar. The table counts
rising edges of ``clk`` after the edge that accepts the spike.

======  ===========================================================================
Edge    Event
======  ===========================================================================
1       pointer address captured by P0 or P1 (driven by the skid buffer register)
2       descriptor in the capture register beside the macro
3       list addresses captured by L0 and L1; first weight address registered
4       list words in their capture registers; weight address captured by W0 to W3
5       expander stage 1; weight words in their capture registers
6       expander stage 2 (lane targets); weight words in the read-ahead buffer
7       aligner lane register (target, weight, timestep)
8       collision check, crossbar and queue write
9       first update sampled at the bank port
======  ===========================================================================

One cycle of the bound is left spare. The pointer, list and weight stages are
decoupled from the expander by queues sized for the read latency, and they
issue reads only against registered credit, so the stall never reaches an SRAM
address in the same cycle.

4.3 Expansion
-------------

Run-length targets are packed across the words of one list. The expander
holds a window of three words, the partly used word and the next two, takes
words from a ten-word queue and retires up to three words a cycle. Because the
sequencer delivers two words a cycle, W targets a cycle are issued whenever
every two consecutive words hold at least W targets. A pattern of segments of
9 and 1 targets then still gives 8, 8, 8 updates a cycle at W = 8, where a
two-word window gives 8 and 2. A group is issued short when the list's next
word has not yet been read, so that a list of one-target segments reaches a
bank port within the latency bound instead of waiting for W targets.

A bitmap list is expanded one map word at a time. Each map word belongs to the
lowest set bit of the window mask that has not yet been used, and its targets
are found by prefix counts over its 32 bits, up to W a cycle in ascending
order. The sequencer hands over the first map word beside the mask, so that
the mask is consumed as the list enters the expander.

4.4 Weights
-----------

Weights are stored in emission order, so the weights of a list are one
sequential run of nibbles from the list's weight base. The first four weight
words of every list are read as soon as its descriptor is known and kept in a
head queue, in list order. The later words of a list are fetched in order, by
the target counts that the aligner takes from the list words as they arrive.
A new list takes over that fetch in the cycle in which the previous list is
fully counted and fetched, so that lists follow each other without a bubble
whatever the offset of their weight base. Words fetched beyond the end of a
list are dropped.

5. Flow control, collisions and order
=====================================

At edge 8 the W lanes hold up to W updates. Lane ``k`` is granted when no lower
lane with a valid update targets the same bank and the queue of that bank held
fewer than 16 entries at the start of the cycle. Granted lanes write their
queues. When any valid lane is not granted, the stall is raised and the other
lanes replay in the next cycle. Check and stall close in one cycle, without a
multicycle path.

The W lane valid bits run on the free clock and load "valid and not granted"
during a stall, so that a granted lane is never issued twice. The stall drives
the enables of the clock gates of the lane payload, the aligner and the
expander, which hold. Its load is therefore W valid flops and a few clock-gate
enables.

Updates reach each bank in list order, and spikes in acceptance order. A new
list starts a new lane group, so only the last group of a list can be partly
filled.

6. Control path and crossings
=============================

All tables, registers and counters are in the core domain. The APB side turns
each transfer into one four-phase request and acknowledge handshake across the
two clocks.

==========================  ========================================================
Signal                      Rule
==========================  ========================================================
request fields              held stable while ``req`` is high; registers without reset
``req``                     raised only while the synchronized ``ack`` is low
core request edge           the core acts on a rising edge of its synchronized ``req``;
                            the previous value resets to 1
response data and error     registers without reset, loaded before ``ack`` rises
``ack`` synchronizer        resets to 1 on the APB side
core-reset flag             ``pclk`` register set asynchronously by ``rst_n``, then
                            synchronized; ends open transfers with an error
quiet period                8 ``pclk`` cycles after the flag clears and after an APB
                            reset, in which a new transfer waits before it raises
                            ``req``
==========================  ========================================================

The quiet period covers an acknowledge that is still coming back from an
aborted or abandoned request. Without it, a core reset that ends just after an
abort lets the late acknowledge complete the next transfer with the old data.
After an APB reset it also covers a core that takes up to 16 ``clk`` edges to
answer a request that it had already accepted. Transfers that meet the core
reset itself end at once with an error. These rules were checked with a Murphi
model of the handshake (section 11), which also shows that the handshake needs
at least three ``clk`` edges in every ``pclk`` period.

A table read returns its word over two 32-bit readback chains, one through
the read ports in channel A (P0, L0, W2, L1, W0) and one through channel B
(P1, W3, W1). Each table wrapper ORs its captured word onto the chain when
the control block has read that table, with the select delayed by two
registers so that it marks exactly the cycle in which the capture register
holds the word. The two chain ends are ORed at the control block, whose
response register loads on the same edge as before, so the APB latency is
unchanged. The control block reads a table only while the datapath is
disabled and idle, and its select is one-hot, so one word is on a chain at a
time. The chains replace eight 32-bit words into the control block, so that
32 wires a chain cross each cut of the floorplan (section 8.4).

The only signals that cross the domains are ``req``, ``ack``, the core-reset
flag and the request and response fields. Every crossing is bounded by a
maximum delay of one period of the receiving clock, which is well inside the
two synchronizer stages that the receiver waits before it samples the fields.

7. Sizing
=========

The first synthesis at W = 8 counts the cells, and W is then set within 4 to 8
to come nearest the estimate of 36,000 cells. The bank queues (3,584 storage
bits) and the SRAM capture registers do not scale with W, while the expander,
aligner and crossbar do. The throughput goal is 0.95 W at the chosen width
(7.6 updates a cycle at W = 8). The count at each width tried is recorded in
runs/. Every width from 4 to 8 stays below the estimate (28,893 to 32,393
cells on the first full RTL), so W is 8. The RTL that meets the latency and
throughput targets synthesizes to 33,647 cells and 339,793 um2.

8. Floorplan
============

8.1 Outline
-----------

The outline is a rectangle of aspect ratio 1.6:1. Starting utilization is the
standard-cell area of the scan-inserted netlist over the core area outside the
macros, so at 45% the core area is the macro area (2.276 mm2) plus 2.22 times
the cell area. The outline frozen with the RTL is 2,242.04 x 1,400.80 um
(3.141 mm2), and it stays the target after later netlist changes.

On the target outline the macros cover 72% of the core and block met1 to
met4, so that 151.2 um of height is left for the four horizontal channels
and 192.7 um of width for the four vertical gaps. With the pins on the edges
that the requirements fix (section 8.3), no arrangement of the macros
routes there (section 8.5). With the queue band of section 8.2, global
routing is clean up to 32% with two placement seeds, but detailed routing
closes only at 30% and below, so the layout is built at 30%, which gives
2,392.00 x 1,496.00 um (3.578 mm2). The 45% target stays open, and the floorplan check
and the outline goal report it as a miss.

The channels and gaps take their first widths from the channel plan, and the
floorplan script scales them to the outline on the SRAM edge grid. The table
gives the widths on both outlines.

==============  ==========  =============  =============
Channel         First um    45% outline    30% outline
==============  ==========  =============  =============
south edge      24          19.66          33.46
channel B       60          52.49          86.46
channel A       68          59.02          94.06
north edge      24          20.00          32.40
west gap        16          12.42          22.08
gap 1/2         60          46.92          83.72
gap 2/3         30          23.92          41.86
east gap        140         109.48         195.04
==============  ==========  =============  =============

The east gap is the queue band, which holds the 16 bank queues beside their
pins. Gap 1/2 holds the sequencers and the control logic, and gap 2/3 only
the port-0 control of the east column and the aligner's east end. Channels
A and B carry the crossbar lanes and the east column's read data across the
east column to the band, so they take the height, and the edge channels
carry only the write bus of three macros each.

8.2 Macro array
---------------

The macros form a 3 x 3 array whose middle slot is the logic court, and the
east gap is widened into the queue band. The table gives the slots and
orientations.

=======  ============================  ==========  ===========  ===========
Row      Orientation                   West        Middle       East
=======  ============================  ==========  ===========  ===========
North    MX, port 1 faces channel A    P0          W2           W0
Middle   R0 (west), MX (east)          L0          logic court  L1
South    R0, port 1 faces channel B    P1          W3           W1
=======  ============================  ==========  ===========  ===========

In R0 the macro has port 1's read data on its north edge, port 1's address
on its east edge, port 0's data on its south edge and port 0's control on
its west edge. L0's read port faces channel A. L1 is turned MX, so that its
read port faces channel B and channel A over the east column carries W0's
read data and L1's port-0 pins beside the lanes, not two read buses (run
BC30). Every read port faces the court
or a channel that opens into it. The east column's read address faces the
band, and its port-0 control faces gap 2/3. The readback chains keep their
order: channel A's chain runs P0, L0, W2, L1, W0 and channel B's P1, W3, W1.

The expander and the aligner fill the court, with the aligner's east end in
gap 2/3. The queues, with the crossbar's per-bank selection that feeds them,
are fenced into the band during global placement, over all but the 10% of
its width beside the east column, where the column's read-address pins and
their registers sit. The lanes (8 targets, weights, the time stamp and the
grants) therefore cross the east column in channels A and B, and the queue
space and idle signals return. Left free, the placer spread the crossbar's
gates across the band's edge, and 742 nets crossed that edge against 693
tracks (run BD29S2); fenced, 257 nets crossed it (run BE30). Each macro
keeps a placement halo. The pins on its long edges are on met4, so met3 is
blocked in the halo bands along those edges, which keeps the clock trunks
from running beside the read pins, where the router narrowed them. No other
routing blockage is drawn outside a macro.

8.3 Pins
--------

The requirements fix the edge of every port group and the order of the bank
ports along the east edge, as the table gives. The floorplan check takes the
edges and the bank order from this table, and a port that no row names fails
the check.

=================  ===============================  ======  ====================================
Group              Ports                            Edge    Order
=================  ===============================  ======  ====================================
spike link         ``spk_*``                        west    not fixed
bank ports         ``bank_valid``, ``bank_index``,  east    bank 0 to bank 15 from the north,
                   ``bank_weight``, ``bank_ts``,            the 16 pins of each bank together
                   ``bank_ready``                           with no other pin between them
APB                ``apb_*``                        north   not fixed
scan               ``scan_*``                       north   not fixed
clocks and resets  ``clk``, ``rst_n``, ``pclk``,    north   not fixed
                   ``presetn``
=================  ===============================  ======  ====================================

Bank k has the pins ``bank_valid[k]``, ``bank_index[6k+5:6k]``,
``bank_weight[4k+3:4k]``, ``bank_ts[4k+3:4k]`` and ``bank_ready[k]``. The
requirements put APB and scan on the north edge; the clocks and resets go
there too by the plan's choice, beside the APB and scan pins that they time.

The spike link is centered on L0's slot of the west edge, on met3. The bank
ports are spread over the full height of the east edge on met3, bank 0
northmost, so that each queue sits in the band beside its own pins. The APB
row (APB inputs, ``pclk``, ``presetn``, ``clk``, ``rst_n``, APB outputs, scan
inputs, scan outputs) is centered on gap 1/2 at a pitch of 0.92 um on met2,
and an empty pin place separates two groups in a row. The row is 107.6 um
wide, wider than the gap on the 30% outline (83.72 um), so the clocks stand
in its middle, over the gap's centre, where their trunks start. Release 1.2's
rows on the north and south edges stay buildable as ``FLOORPLAN=centre``, and
the floorplan check fails them.

8.4 Channel plan
----------------

The channel plan counts, before anything is placed, the tracks that each
channel and gap carries and the nets that must cross each cut and each
region edge of the floorplan. ``scripts/channel_plan.py`` computes it from
the synthesized netlist, the floorplan and the pin places of any arrangement
in the flow settings, the flow writes it to
``build/flow/reports/channel_plan.txt``, and ``make channel-candidates``
writes it for every arrangement on the target outline, or on another outline
with ``CANDIDATES_UTILIZATION``, together with the table of candidates.

A channel carries met1 and met3 along it. The rails take two of the eight
met1 tracks of each 2.72 um row, and met3 loses the 4 um halo band beside
each macro edge and three tracks for each double-width clock trunk. A gap
carries met2 and met4, and met4 loses each supply strap pair (1.6 + 2.0 +
1.6 um and a track each side) and three tracks for a trunk. Global routing
keeps back 30% of met1 and met2 and 10% of met3 and met4, so the usable
tracks are those that remain. The tables give them on the target and layout
outlines of the chosen arrangement.

==============  ==========  ==========
Channel         Usable 45%  Usable 30%
==============  ==========  ==========
south edge      51          91
channel B       137         235
channel A       156         256
north edge      52          88
==============  ==========  ==========

==============  ==========  ==========
Gap             Usable 45%  Usable 30%
==============  ==========  ==========
west gap        31          48
gap 1/2         108         200
gap 2/3         53          98
east gap        264         464
==============  ==========  ==========

Each unit is found in the netlist by its instance names, and every gate
joins the unit of the register that it feeds, nearest first. A gate that
mostly reads one table wrapper's registers, such as a readback stage, stays
with that wrapper. The table wrappers' pin registers stand beside their
macro pins. Each other unit is planned in a region by data flow, and the
counts place its cells in that region.

A cut is a line across the array through the middle of a macro column or
row, where only the channels or gaps (and the court) carry wires, and a net
must cross it when it has pins on both sides. A region edge is the boundary
of a whole macro column with the gaps beside it, of the court, of a row with
its channels, of an edge channel or of an outer gap. A net must cross it
when it has pins inside and outside the region, as the router counts, and
only the tracks that cross the boundary between macros count, none on the
die edge. The region edges were added after run O45, whose router counted
1,446 nets across the edge of the middle column with its gaps against 1,039
tracks while every cut stayed under the bar (``runs/r16_router_cuts.rst``).
On that outline the plan reads the same edge at 777 nets against 793 tracks
(98%) and fails it, and on the 36% outline, which routed, at 744 against
1,074 (69%). The track counts are within 3% of the router's. The plan finds
64 to 86% of the router's nets, since it cannot see the repair buffers, the
scan chains and the clock tree, so it is a necessary check and not a
sufficient one.

An arrangement is taken only when no cut or region edge carries more than
85% of its usable tracks and no planned region is denser than 74%, the
densest region that routed on the 30% layout of release 1.1. Six
arrangements keep the pins on the specified edges: the array of release 1.1
with the court at the east end of the middle row and its units fenced
(east) or free at a density of 0.60 with wider edge channels (east_free),
the court in the middle with the queues in the court and gap 2/3 (edges),
the court in the middle with the queues in the east band (centre_band), the
same with the east column mirrored (mirrored_band), and the same with only
weight banks in the east column and L1 north of the court (weights_band).
A 2 x 4 array was not counted: in R0 four macros side by side need
2,732 um of the target's 2,242 um width, and in R90 two rows leave 35 um of
its height for three channels.
The table gives the worst share of each on the target outline, on release
1.2's 36% outline, on the 32% outline and on the 30% outline that is built,
with the cut or edge that sets it.

==============  =====================  =====================  =====================  =====================
Arrangement     45% outline            36% outline            32% outline            30% outline
==============  =====================  =====================  =====================  =====================
east            column 3 + gaps, 163%  column 3 + gaps, 119%  column 3 + gaps, 103%  column 3 + gaps, 94%
east_free       column 3 + gaps, 163%  column 3 + gaps, 119%  column 3 + gaps, 103%  column 3 + gaps, 94%
edges           column 2 + gaps, 130%  column 2 + gaps, 95%   column 2 + gaps, 83%   column 2 + gaps, 76%
centre_band     column 2 + gaps, 135%  column 3, 99%          column 3, 86%          column 3, 79%
mirrored_band   column 3, 164%         column 3, 121%         column 3, 106%         column 3, 97%
weights_band    column 3, 138%         column 3, 102%         column 3, 89%          column 3, 82%
==============  =====================  =====================  =====================  =====================

No arrangement with the specified edges is under the bars on the target or
on the 36% outline. On the 32% outline only the edges arrangement is under
them, and centre_band misses three bars by one point each (column 3 and the
edge of column 2 + gaps at 86%, the band at 75% density). On the 30% outline
edges, centre_band and weights_band are under them. Since the counts rank
candidates whose shares lie within a few points of each other but do not
predict routing, the candidates were judged by global routing on small
outlines (section 8.5). The edges arrangement overflowed by 16,051 tracks
even at 28%, in channels A and B and the east gap, where its 256 bank nets
leave the court across the east column, and the router named the east half
of the middle row (1,011 nets against 645 tracks), a rectangle that the
plan does not count. The centre_band arrangement with its queues fenced
routed globally at 32% with two seeds and in detail at 30%, and is the
arrangement built. On its placed
cells the band's edge carries 257 nets, where the plan, which puts every
crossbar gate with the queues, counts 390. The weights_band arrangement
carries the readback chains across column 3 as well and was not routed. No
RTL change was needed: the crossbar's per-bank selection already joins the
queues in the band, so only the lanes cross the east column, and splitting
it further would not take any net off that crossing.

The table gives the planned regions of the centre_band arrangement in the
band notation of the flow settings: rows s S B M A N n from south to north
and columns w c1 g12 c2 g23 c3 e from west to east, a share of the width
after @, a share of the height after /, and | joining rectangles. The
densities are the scan-inserted area over the region's area on the 30%
outline.

=========  ==================================  ===========  =======
Unit       Region                              Area um2     Density
=========  ==================================  ===========  =======
spike      M:w                                 1,249        14%
pointer    S:g12/0.5-1 | B:g12                 6,150        25%
list       M:g12/0-0.4                         4,726        34%
expander   B..A:c2@0-0.45                      68,960       38%
align      B..A:c2@0.45-1 | B..A:g23           86,551       35%
queues     s..n:e@0.1-1 (fenced)               177,744      68%
ctrl, apb  M:g12/0.4-1 | A:g12 | N:g12/0-0.5   19,363       42%
=========  ==================================  ===========  =======

Only the queues are fenced, and the other units are placed free at a
density of 0.60. The main buses between units follow. A net is counted once for each
unit that it reaches.

==========================================  ======
Bus                                         Nets
==========================================  ======
queues to bank ports                        240
aligner and crossbar to queues              155
expander to aligner                         119
aligner to control (counters, idle)         110
pointer to list sequencer                   106
queues to control (counts, idle)            87
aligner to expander (stall, credit)         80
weight wrapper to aligner, each             64
APB to control                              53
list sequencer to aligner (weight base)     51
control to each table wrapper (write bus)   40 to 50
==========================================  ======

8.5 Floorplan attempts
----------------------

Six attempts were made on the 45% outline. The table gives the overflow of
the first global route, in tracks summed over gcells.

=====  ============================================================  ==========
Run    Change                                                        Overflow
=====  ============================================================  ==========
G1     the plan's floorplan, placement free                          87,328
F2     channels kept clear of logic, a mirrored list row             77,034
F3     a placement density of 0.80 that draws logic into the court   42,431
V45    channel plan: units fenced by data flow, readback chains,     19,864
       APB row over the column 2/3 gap
O45    centre court, pins on the north and south edges, units free   39,142
BE45   queue band with the specified pin edges, queues fenced        not placed
BD45   as BE45 with the queues free                                  84,792
=====  ============================================================  ==========

The sixth attempt is the arrangement as built. In run BE45 the queues need
177,744 um2 of rows in a fence that has 135,733 um2 on this outline (131%),
so global placement stopped (GPL-0301). With the queues free (run BD45) the
band holds them at 116% of its area, and 49,529 tracks of overflow were left
after the congestion rounds. The router named the middle row with its
channels west of the band:

::

    [WARNING GRT-1285] 1192 nets must cross the edge of the area from (0.0, 427.8)
    to (1614.6, 966.0) um, but at these settings the router counts 711 tracks
    across it, so the route can't finish.

The outline search then placed each arrangement with the specified edges on
smaller outlines and judged it after the repair on global routes, where the
stage fails on overflow that the repair leaves. A run that routed clean was
repeated with a second placement seed. The table gives the runs of the
arrangements as built (``runs/r17_pin_edges.rst`` has the others).

======  ===========  ===========  ====  ==========  =================================
Run     Arrangement  Utilization  Seed  Overflow    After the repair
======  ===========  ===========  ====  ==========  =================================
EA31    east         31%          1     43,108      4,071 left
EA30    east         30%          1     44,054      clean
EA30S2  east         30%          2     52,160      12,322 left
EA29    east         29%          1     41,836      clean, setup short by 0.91 ns
EA29S2  east         29%          2     48,572      6,722 left
EF30    east_free    30%          1     39,167      7,983 left
EF28    east_free    28%          1     26,953      3,950 left
ED30    edges        30%          1     55,374      25,849 left
ED28    edges        28%          1     39,977      16,051 left
BD30    centre_band  30%          1     42,166      9,270 left
BD29    centre_band  29%          1     38,722      clean
BD29S2  centre_band  29%          2     32,718      3,506 left
BD28    centre_band  28%          1     28,908      clean
BD28S2  centre_band  28%          2     29,960      clean
BE33    centre_band  33%          1     47,879      overflow left (GRT-0232)
        (fenced)
BE32    as BE33      32%          1     39,775      clean
BE32S2  as BE33      32%          2     41,256      clean, SRAM clocks 0.39 to
                                                    0.41 ns late
BE31    as BE33      31%          1     44,493      clean
BE31S2  as BE33      31%          2     48,661      clean, setup short by 2.46 ns
BE30    as BE33      30%          1     42,656      clean
BE30S2  as BE33      30%          2     49,884      clean, setup short by 1.68 ns
======  ===========  ===========  ====  ==========  =================================

With its queues free, the centre_band arrangement routed at 28% with both
seeds and at 29% with the first only. The router named the edge of the
queue band in the runs that failed (758 nets against 658 tracks in BD29S2),
and on BD29S2's placement 742 nets crossed it, most of them between gates
of the crossbar that the placer had spread across the edge. Fencing the
queues, with the crossbar gates that feed them, into the band took that
count to 257 (BE30) and let the arrangement route clean at 32% with both
seeds, while 33% overflowed. Global routing there resolved its last
overflow by routing upper layers off their tracks, and detailed routing of
the 32% layout left 5,180 violations in the band beside L1, where the lanes
from channels A and B fan out to the queues of the middle banks (run R33);
at 31% it left 2,122 (run X31), and at 30% none (run X30). The layout is
therefore built at 30%, the size of release 1.1's outline. The second seed
left timing that the repair on global routes did not close at 30% and 31%
(a path from the lane registers, which the placer had drawn into the band,
through the collision check to the aligner, with the band's clock 1.2 ns
later than the court's) and SRAM clocks late of their capture registers at
32%, so only the first seed's placement was ready for detailed routing.
Release 1.1's array (east) routed at 30% with its first seed, as in release
1.1, but not with the second at 30% or 29%, so release 1.1's 30% rested on
one seed.


9. Power and clock structure
============================

Signals route on met1 to met4. The grid has met1 rails, met4 vertical straps in
the channels and gaps, and met5 horizontal straps over the whole block, which
meet the macros' met4 rings with via4. The met5 straps are the block's supply
pins, since met5 is otherwise the SoC's. Static IR drop is at most 3% per rail
with each SRAM at 5 mW.

The ``clk`` pin stands in the APB row over gap 1/2 at the north edge. The
tree's trunk runs from it on met4 in gap 1/2 and the queue band and on met3
along channels A and B, across the court and across the east column to the
band, at double width and double spacing, through the last buffer level. Only leaf nets use met1 and
met2. The router narrows a trunk to the default width where it cannot keep
the double spacing, mostly beside the supply via stacks under the met4
straps, so a stage after the routed repair redraws such segments at the
rule's width where the spacing is free and routes the rest again with
keep-outs round the shapes in the way. Where a round leaves a trunk with the
narrowed segments of any earlier round, the data wires near it are taken
off and routed again with another seed, while the other trunks keep theirs.
The same stage routes again, from a new global route, any net drawn more
than four times the half perimeter of its pins and over a millimetre
longer, as the router can do in the crowded court and edge channels,
before the rounds and after each one. Once no trunk is narrowed, data nets
that the rounds left over the slew limit less half the routed repair's
margin are repaired and routed, and the trunks are checked again in another
round. On the 30% layout twelve rounds routed every trunk at the rule's
width, the last two needing the ninth to twelfth rounds (run K17,
``runs/r13_trunk_rounds.rst``). On release 1.2's 36% layout the stage
ended after five rounds of twelve (run R28). On the first 30% layout with
the queue band twelve rounds left one net with 0.4 um narrowed (run R34),
so the stage now has sixteen, and on the layout as built it takes 16
narrowed nets (161.2 um) to none in two rounds (run R35,
``runs/r17_pin_edges.rst``). A
first-nets route of the trunks, with the router's timing off, left as many
narrowed segments as the default route (run K20), so the trunks get their
corridors from this stage and the halo bands of section 8.2.

10. Timing budgets
==================

10.1 Grade change
-----------------

The constraints apply the grade change over the installed kit at each corner.
The derates below are multiplied into the delays that the timer computes.

===========================  ===========  ===========  ===========
Derate                       slow         typical      fast
===========================  ===========  ===========  ===========
cell delay, late             1.113        1.05         1.05
cell delay, early            0.95         0.95         0.95
net delay, late              1.05         1.05         1.05
net delay, early             0.95         0.95         0.95
clock path, early            0.95         0.95         0.893
SRAM arcs, late              1.325        1.10         1.10
SRAM arcs, early             0.90         0.90         0.90
===========================  ===========  ===========  ===========

The slow-corner cell derate is the 5% OCV times the 6% end-of-life derate, and
the fast-corner clock-path derate is the 5% OCV times the 6% early end-of-life
derate. The SRAMs have only a typical model, so their arcs take 25% at the slow
corner, times the end-of-life derate, in place of the 5% OCV, which the wider
factor covers. Maximum transition is 0.8 ns on data nets
and 0.4 ns on clock nets.

10.2 Paths
----------

The main budgets at the slow corner follow.

===================================  ==========================================================
Path                                 Budget
===================================  ==========================================================
SRAM read                            6.25 ns half cycle; clock to ``dout`` up to 0.53 ns,
                                     0.70 ns derated; wire, the repair's buffers
                                     (section 3) and the capture register
spike inputs                         5.6 ns outside, about 6.5 ns inside to the first register
bank outputs                         5.0 ns outside, about 7 ns from queue register to pin
APB                                  16 ns in and 18 ns out of 40 ns; outputs from registers
collision check and stall            one cycle, including the clock gates' enable setup; the
                                     queue space crosses the east column from the band, about
                                     2.9 mm round the loop
descriptor to weight address         about 1.8 mm from P0 or P1 to the court, one cycle
list address to L1                   about 2.9 mm from the sequencer in gap 1/2 to L1's address
                                     pins in the band, one cycle
weight address to W0 to W3           within one column of the court for W2 and W3, about 1 mm
                                     round to the band for W0 and W1
===================================  ==========================================================

11. Verification and sign-off
=============================

The interface specification and a Python reference model come before the RTL.
The self-checking testbench is written from the specification, and its runs are
listed in the verification document. Two Murphi models check the control
handshake across both resets and the collision and replay pipeline at two lanes
and two banks.

Sign-off uses the installed sign-off command with the configuration
``signoff/scd.toml``, modes ``func`` and ``shift``, and the locked limits. The
project's own scripts cover the scan shift through all eight chains, a
four-state simulation in which no control output is unknown after reset, the
floorplan, scan and grade-change targets and the clock-trunk listing. The
design is one level, so flat timing across a hierarchy does not apply.

12. RTL freeze
==============

The RTL was frozen at commit 2917394, and the die outline at 45% was fixed
from it. The table gives the figures of the freeze and of the RTL that the
layout is built from.

===================================  ==========================  ==========================
Figure                               Freeze (2917394)            Layout (a1e0e1c)
===================================  ==========================  ==========================
Synthesized standard-cell area       339,793 um2 (33,647 cells)  340,215 um2 (33,686 cells)
Scan-inserted standard-cell area     389,296 um2                 389,799 um2
Die outline at 45%, 1.6:1            2,242.04 x 1,400.80 um      the same (3,140,650 um2)
Layout outline (section 8.1)         ..                          2,392.00 x 1,496.00 um
                                                                 (3,578,432 um2) at 30%
===================================  ==========================  ==========================

After the freeze every RTL change needs a reason from a report, a review or
a failing test. One change followed: the table readback over two chains
(section 6, commit a1e0e1c), for the cut counts of the channel plan
(section 8.4). It passed the bench, coverage, mutants and equivalence, as
``runs/r09_channel_plan.rst`` records. The centre arrangement and the queue
band needed no change: the crossbar's per-bank selection already joins the
queues, so only the lanes cross the east column (section 8.4).

13. Hand-off views
==================

13.1 Views
----------

The block is handed to the chip level as the views below. ``make handoff``
writes them into ``build/views`` from the finished layout, rebuilds a view
when the layout's content, its script or the constraints change, and reads
every view back (section 13.4). The GDS and the supply netlist are copies of
the flow's final ones, the trunk listing is that of the project's trunk
check, and the other views are written by the place-and-route tool from the
finished database. The sizes are those of the 30% layout in run R35.

================================  ====================================================  =============
View                              Contents                                              Size
================================  ====================================================  =============
``scd.lef``                       abstract: 383 signal pins, with antenna areas where   0.2 MB
                                  they reach a cell, the ``VPWR`` and ``VGND`` straps
                                  on met5, and the wells, li1 and met1 to met4
                                  obstructed
``scd_<corner>.lib``              timing model of one corner, cell ``scd``, mode        0.7 to 0.8 MB
                                  ``func``, with the grade change in its delays and
                                  checks
``scd_<corner>.spef``             routed parasitics of one corner                       86 to 92 MB
``scd.sdc``, ``scd_shift.sdc``    constraints of modes ``func`` and ``shift``           0.17 MB each
``scd.v``                         netlist without supply pins, tap and fill cells,      6.3 MB
                                  with the antenna diodes
``scd_power.v``                   netlist with supply pins and every cell               22 MB
``scd.gds``                       layout with the cells and macros merged in            87 MB
``scd_trunks.txt``                every clock-trunk segment with its net, layer,        0.4 MB
                                  width and length
================================  ====================================================  =============

The corners are those of the flow settings: ``ss_100C_1v60``,
``tt_025C_1v80`` and ``ff_n40C_1v95``. The wells, li1 and met1 to met4 are
each one obstruction over the whole outline in the abstract, since met1 to
met4 are full of signal wires. Met5 carries only the supply straps, which
are pins, so it is left open to the chip level between them. The
obstructions reach 0.24 um beyond the lower and upper edges of the outline,
where half of the 0.48 um met1 rails of the outer rows lie, so the chip
level must keep its own shapes that far off. The constraints are written
from the loaded design at the slow corner, so the port budgets name their
reference pins (Olomao-SCD integration notes, section 2) and nothing is
sourced from outside the file.

13.2 Timing views
-----------------

Each corner's model and parasitics are written in a session of their own,
in which only that corner's cell library and the SRAM view are loaded. The
routed wires are extracted with that corner's rules and the flow's
extraction settings, and the functional constraints are read from a
run-time copy without the ``set_driving_cell`` line, with the grade change
of the corner's role. This keeps the fast model from taking the slow
corner's clock-to-output, and keeps a port driver out of every arc.

Each data input is then given the transition that the port budgets'
driver, ``sky130_fd_sc_hd__buf_2``, gives into that port's own load at the
corner, by edge, read from a second scene of the full constraints on the
same parasitics; the clock ports stay ideal. The model writer fills each
input check with one value whatever the transition, so the checks hold at
those transitions: 0.027 to 0.300 ns at ss, 0.016 to 0.168 ns at tt and
0.011 to 0.114 ns at ff in run R35, the slowest at ``bank_ready[9]``, whose
input runs from the middle of the east edge into the band. On release 1.1's
30% layout they reached 0.309 ns at ss (run M1).

The model writer sets the design's derating factors aside while it writes
the model. Each delay of the corner is therefore written to SDF, scaled by
the early and late derate that timing gives its cell or net (clock or data
path, SRAM or cell), and read back as an annotation, which the writer keeps.
The SRAM setup checks take their late check factor the same way. The
models thus carry the grade change in their clock-to-output arcs, checks
and clock tree paths, and the chip level must not derate the block again.
An SDF row holds one rise and one fall delay for a pin pair, the widest
over the arcs of both senses, so the paths through xor, xnor, adder sum and
mux select arcs come out pessimistic. The session compares the worst
slacks before and after the annotation, over all paths and over the paths
from the inputs and to the outputs, which the model is made of. It fails
when any of them times better by more than 1 ps, or when a port path times
worse by more than 50 ps. In run R21 the annotated design timed 19 ps worse
for setup at the slow corner and within 0.3 ps otherwise, and an SDF copied
without the derates moved the typical setup slack by +0.280 ns, which the
session rejected. On the centre arrangement's layout an expander path
through four adder sums and five xor and xnor gates reads 0.279 ns worse at
the slow corner (run R27), while the port paths move by less than 1 ps; a
table with the late cell derate raised from 1.113 to 1.2 moved the input
setup slack by -0.580 ns, which the session rejected.

The table gives some arcs of the models of run R35, read by the timer's
delay calculation at 0.1 ns transition on the clock and data pins and a
10 fF load, the later edge of each (ns), and the clock tree paths of the
models.

=================================  ========  ========  ========
Arc                                ss        tt        ff
=================================  ========  ========  ========
``clk`` to ``bank_valid[0]``       4.87      2.47      1.61
``clk`` to ``spk_ready``           6.05      3.07      1.99
``clk`` to ``scan_out[0]``         7.35      3.73      2.43
``pclk`` to ``apb_prdata[0]``      2.56      1.30      0.85
setup of ``spk_valid``             1.43      0.56      0.36
setup of ``bank_ready[0]``         1.37      0.45      0.28
setup of ``apb_psel``              4.46      1.96      1.17
``clk`` tree, earliest to latest   2.28 to   1.27 to   0.80 to
                                   3.81      1.98      1.32
=================================  ========  ========  ========

The models leave out the path exceptions given with ``-to``, which here are
the crossings inside the block, so they can be tighter than the block. The
inputs ``apb_paddr[1:0]`` reach no cell and have no arc. Every model gives
the nominal 25 C and 1.80 V in its header and an area of 2,729,834 um2,
that of the cells and macros without fill and tap cells, rather than the
3,578,432 um2 of the outline. A driver at the chip level slower than the
budgets' driver needs its own margin at the inputs, since the checks do not
follow the transition.

13.3 Check
----------

``make check-views`` reads every view and fails when a port of the netlist
is missing from the LEF, the GDS labels, a model or a parasitics file, or
has another direction there, when a constraint names a port that the
netlist lacks, when a clocked port has no setup, hold or clock-to-output
arc in a model, or when an output is not faster at a faster corner. A view
that it cannot read fails it too. ``make check-views-bad`` runs it on a
small hand-made set of views with one LEF pin renamed, on which it must
fail.

13.4 Read-back
--------------

``make handoff`` reads each view with a tool that uses it. The supply
netlist is linked by the timer, which checks that every supply pin of every
cell is on ``VPWR`` or ``VGND``, and reads each constraint view on it, which
must make both clocks. KLayout reads the GDS, whose only top cell must be
``scd`` with its eight SRAM macros inside the abstract's outline. The flat netlist is timed with each
corner's parasitics, and fails when a net with a load has none. The
abstract and each model are linked by the timer in a wrapper of the same
ports, which fails when a port reaches no pin of either. The netlist runs
the four-state bench in the simulator. ``make readback-bad`` links the
hand-made views of section 13.3, and the read-back must reject the renamed
abstract pin.

The port slacks are compared in three runs a corner. The flat netlist is
timed under the sign-off constraints, and again under the same budgets
moved to the clock edge at the port, with each reference pin replaced by its
clock arrival and no driver on the clock ports. The model in its wrapper
is timed under the second set, with the corner's grade change on the
wrapper and the model cell at 1.0, as the chip level reads it (Olomao-SCD
integration notes, section 8). The read-back fails where a model reads more
than 0.005 ns over flat timing under the same budgets at any port with a
budget, and ``make readback-compare-bad`` gives it a made-up model 0.010 ns
over at one input, which it must reject. The table gives the ranges over
the port groups in run R35, in ns, model minus flat.

============================  ==========================  ==========================
Corner and check              Same budgets                Sign-off constraints
============================  ==========================  ==========================
ss, setup                     -0.139 to -0.000            -0.376 to +0.224
ss, hold                      -0.091 to +0.001            -0.790 to +0.425
tt, setup                     -0.083 to +0.000            -0.213 to +0.145
tt, hold                      -0.023 to +0.001            -0.316 to +0.235
ff, setup                     -0.061 to +0.000            -0.138 to +0.076
ff, hold                      -0.013 to +0.001            -0.247 to +0.162
============================  ==========================  ==========================

Under the same budgets the model is within 0.14 ns of flat timing and reads
at most 0.0011 ns more slack (hold of ``bank_ready[9]`` at ss). The models
of runs R21 to R25 were written at an ideal input transition and read up to
0.112 ns more setup slack at the data inputs at the slow corner (Run M1:
timing models at the port driver's transition, section 3). The larger differences against the sign-off
constraints come from the budgets and not from the model. An output budget
that refers to a register clock pin gets the common clock path credit
between that pin and the output's register, which no model can give, and
the sign-off constraints drive the clock ports with a
``sky130_fd_sc_hd__buf_2`` as well. Together they move the flat port slacks
by up to 0.79 ns at the slow corner. ``rst_n`` and ``presetn`` are bounded
by a maximum delay that ignores the clock latency, which the model turns
into a check against the clock, so they read up to 1.15 ns better in the
model and are left out of the table.
