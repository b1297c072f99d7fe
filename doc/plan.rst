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
by a register that is placed beside the macro, with no logic between the two.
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
the cell area. The floorplan script derives the outline from the synthesized
area.

The scan-inserted cell area of 389,296 um2 gives a target outline of 2,242.04
x 1,400.80 um (3.141 mm2). The macros then cover 72% of the core and block
met1 to met4, so that 151.2 um of height is left for the four horizontal
channels and 192.7 um of width for the four vertical gaps. Global routing on
this outline overflowed in three different attempts, by 42,431 tracks at
best, and channel A alone needs about 155 um. The layout is therefore built
on the highest utilization that routed, 25%, which gives 2,476.64 x
1,547.68 um (3.833 mm2). The 45% target stays open, and the floorplan check
reports it as a miss.

The channels and gaps start from the widths that global routing needed on
larger outlines, and the script scales them to the outline on the SRAM edge
grid. The table gives both.

==============  ==========  ===================
Channel         First um    On the 25% outline
==============  ==========  ===================
south edge      20          19.66
channel B       95          94.06
channel A       150         155.46
north edge      30          28.88
west gap        30          54.74
gap 1/2         80          145.36
gap 2/3         45          81.88
east gap        80          145.36
==============  ==========  ===================

8.2 Macro array
---------------

The macros form a 3 x 3 array with one slot left free for logic. The table
gives the slots and orientations.

=======  ============================  ==========  ==========  ===========
Row      Orientation                   West        Middle      East
=======  ============================  ==========  ==========  ===========
North    MX, port 1 faces channel A    P0          W2          W0
Middle   R0, port 1 faces channel A    L0          L1          logic court
South    R0, port 1 faces channel B    P1          W3          W1
=======  ============================  ==========  ==========  ===========

Channel A runs between the north and middle rows and channel B between the
middle and south rows. The spike register sits in the west gap between P0 and
P1. The sequencer and expander run along channel A from L0 and L1 toward the
court. Two weight banks face each of channels A and B within one column of the
court, so that no weight word travels more than about 0.8 mm on the layout
outline. The court holds the weight address register and the aligner on its
west side, the crossbar in its middle and the 16 queues along the east edge
beside their pins. The APB logic sits at the north end of the gap between
columns 1 and 2.

These places are aims of the timing-driven placer, which no region fences.
On the layout outline the spike register was placed in the gap between
columns 1 and 2, and some read capture registers up to 1.2 mm from their
macro (L0), with the read paths still met. A region for each capture group
would hold them beside the macro.

Each macro keeps a placement halo. The pins on its long edges are on met4, so
met3 is blocked in the halo bands along those edges, which keeps the clock
trunks from running beside the read pins, where the router narrowed them. No
other routing blockage is drawn outside a macro. The channel widths are
derived from the macros' pin map and a track count by the floorplan script,
which prints them.

8.3 Pins
--------

The pins are placed by interface, as the table shows.

============================  ======  ===========================================
Group                         Edge    Order
============================  ======  ===========================================
spike link (``spk_*``)        west    beside L0
bank ports (``bank_*``)       east    bank 0 north to bank 15 south, 16 pins each
APB (``apb_*``), scan         north   APB over the column 1/2 gap
``clk``, ``rst_n``            north   over the column 2/3 gap
``pclk``, ``presetn``         north   over the column 1/2 gap
============================  ======  ===========================================

9. Power and clock structure
============================

Signals route on met1 to met4. The grid has met1 rails, met4 vertical straps in
the channels and gaps, and met5 horizontal straps over the whole block, which
meet the macros' met4 rings with via4. The met5 straps are the block's supply
pins, since met5 is otherwise the SoC's. Static IR drop is at most 3% per rail
with each SRAM at 5 mW.

The ``clk`` trunk enters at the north edge over the column 2/3 gap and runs
down that gap on met4 and along channels A and B on met3, at double width and
double spacing, through the last buffer level. Only leaf nets use met1 and
met2.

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
corner, times the end-of-life derate. Maximum transition is 0.8 ns on data nets
and 0.4 ns on clock nets.

10.2 Paths
----------

The main budgets at the slow corner follow.

===================================  ==========================================================
Path                                 Budget
===================================  ==========================================================
SRAM read                            6.25 ns half cycle; clock to ``dout`` up to 0.53 ns,
                                     0.70 ns derated; only wire and the capture register
spike inputs                         5.6 ns outside, about 6.5 ns inside to the first register
bank outputs                         5.0 ns outside, about 7 ns from queue register to pin
APB                                  16 ns in and 18 ns out of 40 ns; outputs from registers
collision check and stall            one cycle, including the clock gates' enable setup
descriptor to weight address         about 1.8 mm from P0 or P1 to the court, one cycle
weight address to W0 to W3           within one column of the court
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

The RTL is frozen at commit 2917394. The full routed runs and the sign-off
run on them called for no RTL change: the bench, gate simulation,
equivalence, structure and crossing checks all pass. The table gives the
figures that the freeze fixes.

===================================  ========================================
Figure                               Value
===================================  ========================================
Synthesized standard-cell area       339,793 um2 (33,647 cells)
Scan-inserted standard-cell area     389,296 um2
Die outline at 45%, 1.6:1            2,242.04 x 1,400.80 um (3,140,650 um2)
Layout outline (section 8.1)         2,476.64 x 1,547.68 um (3,833,046 um2)
===================================  ========================================

After the freeze every RTL change needs a reason from a report, a review or
a failing test.
