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

Eight macros sit behind one wrapper, ``scd_sram``, and each is used on port 0
alone. A table is read and written over APB only while the block is disabled
and idle (interface specification, section 7.3), and the datapath reads it only
while the block is enabled, so the two never need the macro in the same cycle.
The wrapper gives port 0 to the table access in the cycle after its access
register loads, and to the datapath read at all other times. The address mux is
steered by a port select register beside the macro, which loads with the access
strobe, so that the address pins see one mux behind a register. Port 1 is tied
off (chip select inactive, clock low, address 0). Its chip select is wired to a
tie cell of its own, and its clock, address and read data are left unconnected
in the layout.

With both ports in use, every macro needed routing on all four sides: port 0's
write bus on its bottom edge and its control on its west edge (in R0), and
port 1's read data on its top edge and its read address on its east edge. Edge
channels therefore ringed the array, and each inner gap carried the pins of the
macros on both of its sides. On the 45% outline the router counted 1,446 nets
against 1,039 tracks at the middle column with its gaps (run O45), and 1,192
nets against 711 tracks at the edge of the middle row west of the band (run
BD45). On port 0 alone a macro needs routing only on its west short edge and
its bottom edge (in R0), and its other two sides can face the core edge or
another macro's pin-free side. The arrangement that uses this is given in
section 8.

==========  =====================  =========================================
Instances   Contents               Interleave
==========  =====================  =========================================
P0, P1      1,024 descriptors      descriptor ``s`` in ``P[s[0]]``, word ``s[9:1]``
L0, L1      1,024 list words       word ``a`` in ``L[a[0]]``, word ``a[9:1]``
W0 to W3    2,048 weight words     word ``w`` in ``W[w mod 4]``, word ``w / 4``
==========  =====================  =========================================

The macros register their inputs on the rising edge and return read data
after the falling edge on a typical-only model. Every port-0 output is captured
by a register with no logic between the two in the netlist. The register is
left free beside the macro's pins, and the layout's design repair may put
buffers on read-data nets that are long or over a limit. The half-cycle read
budget (section 10.2) holds with them at sign-off.
The registers that drive the port-0 address, data and mask pins for a table
access have no reset, so that a core reset can drop a write but never move it
to another word. The port select resets to the table access, which it already
holds whenever a write can be under way. The chip select and write enable come
from the access strobes, which a core reset clears at once for the scan exit
(interface specification, section 11), so a reset inside the macro's setup
window can drop the write or turn it into a read of the same word, while the
address, data and mask stay. A table read takes one cycle more than before,
through the access register, and a write is acknowledged as before, once the
macro has captured it. The wrapper holds port 0's chip select inactive while
``scan_mode`` is high, so that scan shift and capture never read or write a
table.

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
the target counts that the aligner takes from the list words as they arrive,
and up to four words ahead of the count while the list is not fully counted.
The list word counted in a cycle already steers that cycle's reads. A new list
takes over the fetch in the cycle in which the previous list is fully counted
and fetched. Words fetched beyond the end of a list are dropped, up to four a
cycle, once the next list has started at the aligner.

A head read takes all four banks, so in each cycle either a head or the tail
fetch reads. The group that spans into word 4 of a list reaches the aligner
three cycles after the list's first group, and a tail word reaches the tail
queue four cycles after its read. A list that starts at the lowest latency
therefore reads word 4 in the cycle in which it takes over the fetch, and
every later word in time only if heads do not take the cycles it needs. The
reads are ordered as follows:

* A head that meets a tail read waits in a hold queue of two entries. Its
  list still starts on time after one cycle of waiting, because the first
  group of a list takes its head words straight from the capture register
  when they have not yet reached the head queue.
* A word needed by the targets counted so far goes ahead of held heads. Its
  group comes before the first group of any later list, so the held heads
  keep their time. The head of the list being fetched is the one exception.
* A word read ahead of the count goes ahead of a new head only while no head
  is held, so that no head waits a second cycle for a word that may not be
  needed.
* While two heads are held, the list sequencer starts no list.

With this order no weight read of a collision-free run-length stream comes
too late for its group, whatever the offset of the weight base, including
the first list after idle and a list that takes over after a short list.
Nor does a list wait for the words of earlier lists to be dropped. It first
needs word 4 at its fourth group, and the cycles of its second and third
groups drop up to eight words, which is the whole tail queue.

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
core-reset flag             ``pclk`` register set asynchronously by the core's
                            synchronized reset, then synchronized; ends open
                            transfers, and every transfer while the core is in
                            reset, with an error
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
at least three ``clk`` edges in every ``pclk`` period. The model sets the flag
from the pin and keeps ``clk`` running, so a core reset that a stopped ``clk``
prolongs is covered by simulation alone.

A table read returns its word over two 32-bit readback chains, one along
channel A (W0, W2, L0, P0) and one along channel B (L1, W1, W3, P1), each
running from the east column to the west and ending beside the control block
in gap 1/2. A table access is loaded into the wrapper's access registers one
cycle after the control block's select, and the macro reads or writes at the
next edge. Each table wrapper ORs its captured word onto the chain when the
control block has read that table, with the select delayed by three registers
so that it marks exactly the cycle in which the capture register holds the
word. The two chain ends are ORed at the control block, whose response
register loads one cycle later than a write's acknowledge, so a table read
takes one ``clk`` cycle more than a write. The control block reads a table
only while the datapath is disabled and idle, and its select is one-hot, so
one word is on a chain at a time. The chains replace eight 32-bit words into
the control block, so that 32 wires a chain run along each channel
(section 8.4).

The only signals that cross the domains are ``req``, ``ack``, the core's
synchronized reset and the request and response fields. Each handshake crossing
is bounded by a maximum delay of one period of the receiving clock, which is
well inside the two synchronizer stages that the receiver waits before it
samples the fields. The core reset into the flag is held to one ``clk`` period,
so that the APB side sees the end of a core reset within the wait that software
keeps after ``rst_n`` rises. The flag follows the synchronized reset rather
than the pin because a stopped ``clk`` holds the core in reset after ``rst_n``
rises, and a request raised then would never be answered.

7. Sizing
=========

The first synthesis at W = 8 counts the cells, and W is then set within 4 to 8
to come nearest the estimate of 36,000 cells. The bank queues (3,584 storage
bits) and the SRAM capture registers do not scale with W, while the expander,
aligner and crossbar do. The throughput goal is W updates a cycle at the
chosen width, as the requirements state (8 at W = 8). The count at each width tried is recorded in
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
met4, so that 151.2 um of height is left for the horizontal channels and 192.7
um of width for the vertical gaps. With the pins on the edges that the
requirements fix (section 8.3), no arrangement of the macros routes there
(section 8.5). With the tables on port 0 alone (section 3) and the centre court
of section 8.2, detailed routing is clean at 35% with two placement seeds, and
the layout is built at 35%, which gives 2,329.90 x 1,455.20 um (3.390 mm2) for
the RTL of section 12. At 45% the band would need 190.5 um of the 192.7 um of
gap width to hold the queues at the density that routed, so this arrangement
cannot reach the target.
The 45% target stays open, and the floorplan check
and the outline goal report it as a miss.

The channels and gaps take their first widths from the channel plan, and the
floorplan script scales them to the outline on the SRAM edge grid. The table
gives the widths on both outlines.

==============  ==========  =============  =============
Channel         First um    45% outline    35% outline
==============  ==========  =============  =============
south edge      5           5.16           5.86
channel B       70          73.36          100.26
channel A       70          67.16          94.76
north edge      5           5.50           7.42
west gap        6           4.60           6.44
gap 1/2         50          37.72          55.20
gap 2/3         40          29.90          44.16
east gap        160         120.52         176.18
==============  ==========  =============  =============

The east gap is the queue band, which holds the 16 bank queues beside their
pins. Gap 1/2 holds the sequencers and the control logic, and gap 2/3 the
port-0 control of the five macros east and north and south of the court.
Channels A and B carry the port-0 data of every macro, the crossbar lanes
across the east column to the band and the readback chains. The edge channels
and the west gap have no rows and carry only the wire from each macro's port-1
chip select to its tie cell.

8.2 Macro array
---------------

The macros form a 3 x 3 array whose middle slot is the logic court, and the
east gap is widened into the queue band. On port 0 alone a macro has pins on
two sides only, its data on the south edge and its control on the west edge in
R0. Each macro is turned so that its data faces channel A or B and its control
faces gap 1/2 or gap 2/3, and its two pin-free sides face the core edge, the
court or the band. The table gives the slots and orientations.

=======  ================================  ==========  ===========  ===========
Row      Orientation                       West        Middle       East
=======  ================================  ==========  ===========  ===========
North    MY (west, middle), R0 (east)      P0          W2           W0
Middle   R180 (west), R0 (east)            L0          logic court  L1
South    R180 (west, middle), MX (east)    P1          W3           W1
=======  ================================  ==========  ===========  ===========

P0, L0 and P1 face their control to gap 1/2, beside the pointer and the
sequencer, and the other five macros face theirs to gap 2/3, beside the
aligner's weight addresses and the court. L0's and W2's data face channel A
over the court's west and middle, and L1's and W3's channel B, so that the two
list words reach the expander in the court from above and below. The readback
chains run along the channels from the east column to the west: channel A's
chain runs W0, W2, L0, P0 and channel B's W1, W3, L1, P1, and both end beside
the control logic in gap 1/2.

The expander and the aligner fill the court, with the aligner's east end in
gap 2/3. Each queue, with the crossbar's per-bank selection that feeds it, is
fenced into its own sixteenth of the band beside its pins during global
placement. Fenced as one, the placer drew the selection of the middle banks
together between the mouths of channels A and B, where detailed routing
stopped (section 8.5). The lanes (8 targets, weights, the time stamp and the
grants) cross the east column in channels A and B, and the queue space and
idle signals return. A soft placement blockage 30 um wide runs along the
band's west edge from the bottom of channel B to the top of channel A, so
that the lanes and the east column's port-0 wires can turn north and south
at the channel mouths. Each macro keeps a placement halo, and no routing
blockage is drawn outside a macro.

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

The spike link sits in the west mouth of channel A on met3, since the west
column's pin-free sides face the west edge. The bank ports are spread over
the full height of the east edge on met3, bank 0 northmost, so that each
queue sits in the band beside its own pins. The APB row (APB inputs,
``pclk``, ``presetn``, ``clk``, ``rst_n``, APB outputs, scan inputs, scan
outputs) is centered on gap 1/2 on met2 at every track (0.46 um), and an
empty pin place separates two groups in a row. The clocks stand in the
row's middle, over the gap's centre, where their trunks start. At 0.92 um
the row was 107.6 um wide, 25 um over P0 and W2 on each side of the gap, and
global routing overflowed where its nets turned in the north edge channel
(design review DR-52). At 0.46 um it is 53.8 um wide and stands within the
gap. Release 1.3's queue band with both ports in use stays buildable as
``FLOORPLAN=centre_band``.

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
Channel         Usable 45%  Usable 35%
==============  ==========  ==========
south edge      10          12
channel B       197         274
channel A       179         258
north edge      10          16
==============  ==========  ==========

==============  ==========  ==========
Gap             Usable 45%  Usable 35%
==============  ==========  ==========
west gap        11          16
gap 1/2         85          128
gap 2/3         68          104
east gap        285         417
==============  ==========  ==========

Each unit is found in the netlist by its instance names, and every gate
joins the unit of the register that it feeds, nearest first. A gate that
mostly reads one table wrapper's registers, such as a readback stage, stays
with that wrapper. The table wrappers' pin registers stand beside their
macro pins. Each other unit is planned in a region by data flow, and the
counts place its cells in that region. Only the pins of port 0 count, since
port 1's inputs go to tie cells beside the macro.

A cut is a line across the array through the middle of a macro column or
row, where only the channels or gaps (and the court) carry wires, and a net
must cross it when it has pins on both sides. A region edge is the boundary
of a whole macro column with the gaps beside it, of the court, of a row with
its channels, of an edge channel or of an outer gap. A net must cross it
when it has pins inside and outside the region, as the router counts, and
only the tracks that cross the boundary between macros count, none on the
die edge. The track counts are within 3% of the router's. The plan alone
finds 57 to 86% of the router's nets (runs T36 to T45 and CE45 to CC45),
since repair buffers, scan chains and the clock tree add crossings. It
therefore also gives each count with an estimate of design repair's
buffers: one for every 600 um of a net's tree, each load counting as 15 um
of wire, and each buffered stretch counted as a net. On runs R35, CE45,
CE45S2, CP45 and CC45 this finds 99% of the nets that repair added, and
with it the plan reaches 93 to 101% of the router's nets on CE45, CE45S2
and CP45, though only 58% on CC45, whose cells spread beyond their regions.

The bars are 85% of the usable tracks of any cut or region edge and 74%
density in any planned region. The table gives the worst share of each
arrangement on the target outline, without and with the repair estimate.

==============  =========================  =============================
Arrangement     Worst share                With the repair estimate
==============  =========================  =============================
centre          north edge channel, 149%   middle row + channels, 172%
east            column 3 + gaps, 172%      column 3 + gaps, 185%
edges           north edge channel, 128%   column 2 + gaps, 145%
centre_band     north row, 133%            middle row + channels, 158%
mirrored_band   column 3, 174%             column 3, 177%
weights_band    north row, 144%            middle row + channels, 163%
court_east      column 3 + gaps, 207%      column 3 + gaps, 216%
court_pairs     column 3 + gaps, 206%      column 3 + gaps, 206%
court_centre    north row, 139%            north row, 148%
==============  =========================  =============================

The first six arrangements use both ports (``runs/r17_pin_edges.rst``). The
last three use port 0 alone and keep the pin edges of section 8.3. In
court_east and court_pairs the 256 bank pins stand on the east edge from
channel B to channel A, beside the court at the east end of the middle row,
and the queues fill the court's east part. In court_centre the bank pins
spread over the whole east edge and the queues fill the band. In
court_east and court_pairs every net between the west column and the court
crosses the middle column in channels A and B, and the router's overflow lay
there (section 8.5). In court_centre the west column reaches the court
across gap 1/2 and the east column across gap 2/3, and the 256 bank pins and
their queues sit in the band. On the 35% outline court_centre still misses
three bars: the north row cut (101%), where the APB and control nets run
down gap 1/2 past P0 and W2, the edge of column 2 with its gaps (86%) and the
control logic's region at the top of gap 1/2 (84% dense). It routes in
detail with two seeds there, so the bars rank candidates and detailed
routing decides.

The table gives the planned regions of court_centre in the band notation of
the flow settings: rows s S B M A N n from south to north and columns w c1
g12 c2 g23 c3 e from west to east, a share of the width after @, a share of
the height after /, and | joining rectangles. The densities are the
scan-inserted area over the region's area on the 35% outline.

=============  ==================================  ===========  =======
Unit           Region                              Area um2     Density
=============  ==================================  ===========  =======
spike          A:c1@0-0.15                         1,281        13%
pointer        A:g12 | M:g12/0.6-1                 6,060        42%
list           M:g12/0-0.6 | B:g12                 4,928        25%
expander       B..A:c2@0-0.45                      70,659       38%
align          B..A:c2@0.45-1 | B..A:g23           86,847       34%
ctrl, apb      N:g12                               19,397       84%
bank k         s..n:e, its sixteenth (fenced)      11,053 to    69 to
                                                   11,549       72%
=============  ==================================  ===========  =======

Only the queues are fenced, each with its own selection, and the other units
are placed free at a density of 0.60.

8.5 Floorplan attempts
----------------------

Seven attempts were made on the 45% outline. The table gives the overflow of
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
CE45   tables on port 0 alone, court at the east end (court_east)    43,202
CP45   as CE45 with rows and columns facing in pairs (court_pairs)   48,016
CC45   tables on port 0 alone, centre court (court_centre)           55,282
=====  ============================================================  ==========

The seventh attempt is the first to change what the macros ask of the
channels: on port 0 alone every macro has pins on two sides only (section 3).
In court_east and court_pairs the overflow lay over the middle column, where
every net between the west column and the court crosses in channels A and B
(channel A 7,355 and channel B 7,175 tracks in run CE45). In court_centre it
lay over the east column and the band, which on this outline has 120.5 um of
width for 177,744 um2 of queues.

The outline search then placed court_east and court_centre on smaller
outlines and judged each at the repair on global routes, where the stage
fails on overflow that the repair leaves, on setup short by more than
0.8 ns, or on an SRAM clock more than 0.30 ns late of its capture
registers, and then at detailed routing. Every run that passed was repeated
with a second placement seed. court_east overflowed at 33% with both seeds
(runs CG33, CG33S2). The table gives the runs of court_centre as built
(``runs/r18_port0_court.rst`` has the others).

======  ================================  ===========  ====  ==========  =================================
Run     court_centre                      Utilization  Seed  Overflow    Result
======  ================================  ===========  ====  ==========  =================================
CV34    queues fenced in the whole band   34%          1     1,463       detailed routing 4,519 markers
CV34S2  as CV34                           34%          2     3,059       detailed routing stopped
CV35    as CV34                           35%          1     2,716       clean, setup -0.311 ns
CV35S2  as CV34                           35%          2     1,543       SRAM clocks 0.33 ns late
CW34S2  each queue in its own sixteenth   34%          2     3,005       detailed routing 2,475 markers
CX33    CW34S2, APB row at every track    33%          1     3,153       detailed routing 551 markers
CX33S2  as CX33                           33%          2     4,189       detailed routing 587 markers
CY34    CX33, band keep-out from B to A   34%          1     2,074       detailed routing clean
CY34S2  as CY34                           34%          2     2,635       detailed routing clean
CY35    as CY34                           35%          1     2,666       detailed routing clean
CY35S2  as CY34                           35%          2     2,817       detailed routing clean
CY36S2  as CY34                           36%          2     10,555      overflow left (GRT-0116)
======  ================================  ===========  ====  ==========  =================================

Detailed routing of CV34 stopped with most of its markers in 40 by 70 um of
the band beside L1, where the placer had drawn the crossbar selection of the
middle banks together between the mouths of channels A and B, as in release
1.3's run R33 at 32%. With each queue and its selection fenced into its own
sixteenth of the band, the markers moved to the mouth of channel A, where the
lanes and W0's port-0 wires leave the channel between the corners of W0 and
L1 and turn along the band, and the soft blockage along the band's west edge
from channel B to channel A cleared them. At 36% the second seed
overflowed in global routing. At 35% both seeds closed timing in runs CY35
and CY35S2, whose trunk repair left ``pclk`` narrowed beside its pin, and
with five empty pin places round each clock the second seed closed again
(run CZ35S2), while the first seed's routed repair detoured round the mouth
of channel A and left the stall path to the aligner 0.299 ns short at
sign-off (run R37). The layout is built at 35% on the second seed.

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
so the stage now has sixteen. On release 1.3's layout it took 16 narrowed
nets (161.2 um) to none in two rounds (run R35), and on this release's 35%
layout 18 nets (512.9 um) in eight (run R38). Where a trunk stays narrowed
beside a cell of its own after the rounds, the stage routes every net of
that cell again from global routes, moving the cell clear of a met4 strap
if it stands under one, and runs four more rounds; this freed the last
narrowed trunk of run R37 (``runs/r18_port0_court.rst``). A
first-nets route of the trunks, with the router's timing off, left as many
narrowed segments as the default route (run K20), so the trunks get their
corridors from this stage and the halo bands of section 8.2.

9.1 Spare cells
---------------

Spare cells stand in the base layout, so that a fault found after tape-out
can be fixed in the metal layers alone. A fault in the port-0 control of one
memory wrapper is the kind meant, such as the table write that a core reset
in the macro's setup window could move to another word in release 1.4's
layout (design review DR-53). Such a fix takes a register or two, one of
them with an asynchronous clear, which with its data and output inverted
also stands for a register that a reset sets, a few two-input gates to
merge the change into the chip select and write enable, an inverter, a
multiplexer on a select and a buffer to drive the macro pin. A cluster
holds that set once, with a tie cell of its own, as the table gives.

==============================  =====  ==========================================
Cell                            Count  Use in a fix
==============================  =====  ==========================================
``sky130_fd_sc_hd__dfrtp_1``    1      register with an asynchronous clear
``sky130_fd_sc_hd__dfxtp_1``    1      register
``sky130_fd_sc_hd__nand2_1``    2      two-input gates
``sky130_fd_sc_hd__nor2_1``     2      two-input gates
``sky130_fd_sc_hd__and2_1``     1      two-input gate
``sky130_fd_sc_hd__or2_1``      1      two-input gate
``sky130_fd_sc_hd__inv_2``      1      inverter
``sky130_fd_sc_hd__mux2_1``     1      multiplexer
``sky130_fd_sc_hd__buf_2``      1      buffer on a long net or a macro pin
``sky130_fd_sc_hd__clkbuf_2``   1      clock of a spare flop from a leaf net
``sky130_fd_sc_hd__conb_1``     1      ties every input low and the reset high
==============================  =====  ==========================================

A cluster is 13 cells and 102.6 um2. Each macro has a cluster of its own
beside its port-0 control pins (``clk0``, ``csb0`` and ``web0``), so that
all eight wrappers can take the same change. The other 27 clusters follow
the logic. Each region gets a share of them in proportion to its cells at
global routing of the 35% layout, rounded by the largest remainder, as the
table gives. The 35 clusters hold 455 cells (1.1% of the 41,874 cells at
global routing) and 3,591 um2, which adds 0.3 points to the starting
utilization. They are there for fixes and are not logic added to reach a
size.

==============================  ==========  =====  ========  ===========
Region                          Cells at    Share  Clusters  Spare cells
                                global
                                routing
==============================  ==========  =====  ========  ===========
band                            17,090      40.8%  11        143
court                           14,878      35.5%  10        130
channel B                       4,439       10.6%  3         39
channel A                       3,778       9.0%   3         39
gaps 1/2 and 2/3                1,689       4.0%   8         104
total                           41,874             35        455
==============================  ==========  =====  ========  ===========

The court's clusters are planned on a grid of five by two over the court,
the band's on a grid of two by six over the band, and each channel's near
the middle of each macro column. A macro's own cluster is planned in the
half of the gap that its control pins face, level with the pins. The
spares are created after global placement and the scan chains, and each
cell takes the free site nearest its cluster's point before the placement
is made legal. No spare flop is therefore on a scan chain.

The tie cell's low output drives every input of its cluster, the flops'
``D`` and ``CLK`` included, and its high output the reset of the
``dfrtp``. Every output is left open. Every spare except the flops is set
dont_touch, and no later stage may resize or remove a spare. The flops
stay free, since the tree builder stops on a dont_touch flop.
Their clock is a tie, so the tree never reaches them. A fix that uses a
spare flop takes its clock from the nearest leaf net of the tree through
the cluster's ``clkbuf_2``, and the leaf's slew and the flop's hold must be
judged again with the fix. Each spare is named
``spare_REGION_CLUSTER_KIND_N``, such as ``spare_court_3_nand2_1``, where
``N`` counts the cells of one kind in the cluster and is no drive strength,
with
the regions ``court``, ``band``, ``channel_a``, ``channel_b`` and
``sram_p0`` to ``sram_w3``, so that a query such as
``get_cells spare_band_*`` finds the spares of a region.

The floorplan check counts the spares of the placed design by region. A
cell east of the east column is in the band, a cell between two rows of
macros in channel A or B, a cell in the middle slot in the court, and any
other cell beside the nearest macro. The check fails when a region holds no
spare, when a spare stands outside the region of its name, when a cluster
lacks a cell of the table above or the layout lacks a planned cluster, or
when the spares are fewer than 0.9% of the placed cells. The CI target
``check-floorplan-spares-bad`` takes channel B's spares out of a copy of
the placed design, and the check must fail on that region.

9.2 Clock net reach
-------------------

Every pin of every clock net, the gated clocks, their leaves and the SRAM
clock pins included, must see a transition of 0.4 ns or less at every corner
in sign-off's parasitics, and the band must receive ``clk`` within 0.1 ns of
the court at ss. The tree builder aims only at the register pins and about
doubles that aim at the inputs of its own buffers. With an aim of 0.19 ns it
left those inputs at up to 0.36 ns on placement estimates, and on release
1.4's layout sign-off's parasitics read nine clock pins over the limit at ss,
up to 0.494 ns at the leaves of the lane payload's gated clock (run CT1).
The band hung off nets of 1,000 to 1,800 um, each driven by one inverter of
size 16, and received ``clk`` 0.195 ns after the court.

The reach of each driver follows from the wires as sign-off extracts them.
On that layout a clock net reads 0.16 to 0.22 fF/um. Its resistance has a
part that does not grow with length, from the vias and pin access at its
ends, so a trunk net at double width on met3 and met4 is taken as 300 ohm
and 0.18 ohm/um and a leaf net on met1 and met2 as 100 ohm and 2.2 ohm/um,
which bounds the trunks of 300 um to 1.8 mm and the leaves of 200 to 400 um
read at ss. The tables give the longest wire that each driver takes to its
far load within 0.36 ns at ss, from 0.38 ns at the driver input, with every
load lumped at the far end. The 0.04 ns below the limit cover the flow's
extraction, which reads clock pins 3 to 7% apart from sign-off's.
``scripts/clock_reach.py`` computes them with the timer on a generated net.
The tree is built from buffers and inverters of sizes 12 and 16, and the
first table takes inverters of size 16 as loads, the second buffers.

============  ======  =======  =======  =======
Trunk driver  1 load  2 loads  4 loads  8 loads
============  ======  =======  =======  =======
buf_12        702     546      148      0
buf_16        804     640      234      0
inv_16        882     718      398      0
clkinv_16     1,077   929      640      0
sdlclkp_4     163     0        0        0
============  ======  =======  =======  =======

============  ======  =======  =======  =======
Trunk driver  1 load  2 loads  4 loads  8 loads
============  ======  =======  =======  =======
buf_12        804     742      609      351
buf_16        906     835      710      452
inv_16        976     913      781      531
clkinv_16     1,171   1,109    992      757
sdlclkp_4     265     194      69       0
============  ======  =======  =======  =======

The leaf loads are flops.

============  =======  ========  ========  ========
Leaf driver   8 flops  16 flops  24 flops  32 flops
============  =======  ========  ========  ========
buf_8         546      484       421       359
buf_12        663      601       546       484
buf_16        702      640       585       523
inv_16        694      632       569       515
clkinv_16     742      687       632       577
============  =======  ========  ========  ========

A clock gate (``sdlclkp_4``) therefore drives one buffer beside it, no
driver of the tree takes more than four inverters of size 16, and a branch
into the band of more than about 1,000 um needs a repeater on the way. The
flow meets this at three points:

* the tree builder aims at 0.19 ns at the register pins, where its buffer
  inputs read up to 0.36 ns before routing. At 0.16 ns the tree grows to
  about 190 trunk nets, and at 0.12 ns its inputs read up to 0.24 ns but
  with 1.5 ns more latency and 0.9 ns less setup at global routing (run
  CS35S2);
* after the tree, on placement estimates, a clock net whose loads read over
  0.30 ns at ss gets a larger driver, up to size 16. Repeaters added there,
  after the tree was balanced, left the SRAM clocks of P1 and W1 up to
  0.44 ns late of their capture registers (runs CR35 and CR35S2);
* in each round of the routed repair, a clock net whose loads read over
  0.38 ns on the flow's extraction gets a larger driver or, at size 16 or
  behind a clock gate, a repeater (``clkbuf_16``) halfway to the centre of
  its farther half of loads, clear of the macros, and the round repairs
  hold as well as setup.

At the aim of 0.19 ns the routed repair of run R41 mended two clock nets, and
sign-off's parasitics read every clock pin at 0.356 ns or less at ss, 0.229 ns
at tt and 0.170 ns at ff. The tree has 87 trunk nets, which the trunk repair
brought to the rule in 29 rounds, each routing every narrowed trunk in one
pass of the router. At 0.16 ns the tree had about 190 trunk nets, and with a
pass for each narrowed net the trunk repair did not finish on either seed
(runs CK35 and CK35S2). The band receives ``clk`` 0.320 ns after the court at
ss in run R41: the tree builder balances on placement estimates, and routing
adds more to the band's long branches than to the court's. The clock
transition check of section 11 reads every clock pin in sign-off's parasitics
at each corner, since sign-off's own electrical group judges clock pins only
against the 0.8 ns data limit (``signoff/pending``).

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
                                     2.2 mm round the loop
descriptor to weight address         about 1.8 mm from P0 or P1 to the court, one cycle
list address to L1                   about 1.5 mm from the sequencer in gap 1/2 across the
                                     court to L1's control in gap 2/3, one cycle
weight address to W0 to W3           every weight bank's control faces gap 2/3 beside the
                                     aligner, within 0.5 mm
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
floorplan, scan and grade-change targets, the clock-trunk listing and the
transition of every clock pin in sign-off's parasitics against the grade
change's 0.4 ns (section 9.2). The design is one level, so flat timing
across a hierarchy does not apply.

12. RTL freeze
==============

The RTL was frozen at commit 2917394, and the die outline at 45% was fixed
from it. The table gives the figures of the freeze and of the RTL that the
layout is built from.

===================================  ==========================  ==========================
Figure                               Freeze (2917394)            Layout (run R41)
===================================  ==========================  ==========================
Synthesized standard-cell area       339,793 um2 (33,647 cells)  341,167 um2 (33,776 cells)
Scan-inserted standard-cell area     389,296 um2                 390,936 um2
Die outline at 45%, 1.6:1            2,242.04 x 1,400.80 um      the same (3,140,650 um2)
Layout outline (section 8.1)         ..                          2,329.90 x 1,455.20 um
                                                                 (3,390,470 um2) at 35%
===================================  ==========================  ==========================

After the freeze every RTL change needs a reason from a report, a review or
a failing test. Two changes followed. The table readback over two chains
(section 6, commit a1e0e1c) came from the cut counts of the channel plan
(section 8.4), as ``runs/r09_channel_plan.rst`` records. The tables on
port 0 alone (section 3, commits 003d2c3 to 4870d21) came from the router's
counts at the 45% outline (runs O45 and BD45), and the port select by the
table access itself and the chains along the channels from the review of
that change (design review DR-47 and DR-56). Both passed the bench,
coverage, mutants and equivalence, as ``runs/r18_port0_court.rst`` records
for the second.

Three defects were mended after release 1.4, each with a bench of its own
that fails on the RTL before the mend: the weight fetch's read order and its
faster drop (section 4.4, commits 0e4638d and 9f39d40), the APB side's core
reset taken from the core's synchronized reset (section 6, commit 4f06af6),
and port 0's address select set by a core reset (section 3, commit
f319d37). Run R41 laid them out and passed the bench, coverage, mutants and
equivalence (``runs/r20_rtl_mends.rst``).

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
finished database. The sizes are those of the 35% layout in run R38.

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
``scd_<corner>.spef``             routed parasitics of one corner                       87 to 93 MB
``scd.sdc``, ``scd_shift.sdc``    constraints of modes ``func`` and ``shift``           0.17 MB each
``scd.v``                         netlist without supply pins, tap and fill cells,      6.4 MB
                                  with the antenna diodes
``scd_power.v``                   netlist with supply pins and every cell               19 MB
``scd.gds``                       layout with the cells and macros merged in            86 MB
``scd_trunks.txt``                every clock-trunk segment with its net, layer,        0.45 MB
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
