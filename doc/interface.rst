.. ===========================================================================
.. interface.rst : ports, protocols, tables and registers of the decoder
.. ===========================================================================

=======================================
Olomao-SCD interface specification
=======================================

1. Overview
===========

The synaptic connectivity decoder (`scd`) takes spike events from the spike
router, looks up the fan-out list of each spike's source neuron and delivers one
update for every target neuron to one of 16 neuron-bank ports. An update holds
the target's index inside its bank, a 4-bit weight and the spike's timestep.
All tables are loaded, and the status and counters are read, over an APB4 slave
port on its own clock.

This document states everything that can be observed at the ports and in the
registers. It is the reference for the testbench and for the reference model.
The expansion width ``LANES`` (W) is a parameter of the design. The release
value is given in the plan and can be read from the status register.

2. Ports
========

The block has the ports below. All single-bit controls are active high unless
the name ends in ``_n``.

=================  =====  =====  ======  ==========================================
Port               Dir    Width  Clock   Function
=================  =====  =====  ======  ==========================================
``clk``            in     1      ..      core clock, 80 MHz
``rst_n``          in     1      async   core reset, active low
``pclk``           in     1      ..      APB clock, 25 MHz, asynchronous to clk
``presetn``        in     1      async   APB reset, active low
``spk_valid``      in     1      clk     spike offered
``spk_src``        in     10     clk     source neuron of the spike
``spk_ts``         in     4      clk     timestep of the spike
``spk_ready``      out    1      clk     spike accepted at this edge if valid
``bank_valid``     out    16     clk     bit b: update offered on bank port b
``bank_index``     out    96     clk     bits [6b+5:6b]: neuron index in bank b
``bank_weight``    out    64     clk     bits [4b+3:4b]: weight of the update
``bank_ts``        out    64     clk     bits [4b+3:4b]: timestep of the update
``bank_ready``     in     16     clk     bit b: bank b takes the update
``apb_psel``       in     1      pclk    APB select
``apb_penable``    in     1      pclk    APB enable
``apb_pwrite``     in     1      pclk    APB direction, 1 for write
``apb_paddr``      in     16     pclk    APB byte address
``apb_pwdata``     in     32     pclk    APB write data
``apb_pstrb``      in     4      pclk    APB write strobes
``apb_prdata``     out    32     pclk    APB read data
``apb_pready``     out    1      pclk    APB transfer complete
``apb_pslverr``    out    1      pclk    APB transfer error
``scan_en``        in     1      both    scan shift enable, 0 in functional use
``scan_mode``      in     1      both    scan test mode, 0 in functional use
``scan_in``        in     8      both    scan chain inputs
``scan_out``       out    8      both    scan chain outputs
=================  =====  =====  ======  ==========================================

Every output is driven from a register, except ``scan_out`` in shift mode.
``scan_en`` and ``scan_mode`` must be held at 0 in functional use. Scan chains 0
to 6 are clocked by ``clk`` and chain 7 by ``pclk``.

3. Neuron numbering
===================

A target neuron ``t`` is a 10-bit number. It belongs to bank ``t[3:0]`` and has
index ``t[9:4]`` inside that bank, so that consecutive targets fall in
consecutive banks. The update for ``t`` leaves on bank port ``t[3:0]`` with
``bank_index`` equal to ``t[9:4]``.

4. Tables
=========

4.1 Contents
------------

Three tables hold the connectivity. They are loaded over APB while the block is
disabled and keep their contents through either reset.

=================  =========  =================  ================================
Table              Entries    APB byte address   Entry
=================  =========  =================  ================================
Descriptor (P)     1,024      0x0000 + 4 s       descriptor of source neuron s
List (L)           1,024      0x1000 + 4 a       list word at list address a
Weight (W)         2,048      0x2000 + 4 w       weights 8w to 8w+7
=================  =========  =================  ================================

4.2 Descriptor
--------------

The descriptor of source ``s`` has the fields below. Bit 31 is reserved, is
ignored by the decoder and reads back as written.

=========  ==============  ==================================================
Bits       Field           Meaning
=========  ==============  ==================================================
[13:0]     weight base     weight index of the list's first target
[23:14]    list base       list address of the list's first word
[29:24]    list length     number of list words, 0 to 63 (0: no targets)
[30]       encoding        0 run-length, 1 bitmap
=========  ==============  ==================================================

The list occupies list addresses ``(base + k) mod 1024`` for ``k`` from 0 to
length - 1, so a list can wrap from address 1,023 to address 0.

4.3 Run-length list
-------------------

Each word of a run-length list is one segment.

=========  ==========  ====================================================
Bits       Field       Meaning
=========  ==========  ====================================================
[9:0]      first       first target of the segment
[20:10]    count       number of targets, 0 to 2,047
[31:21]    ..          ignored
=========  ==========  ====================================================

A segment emits the targets ``(first + i) mod 1024`` for ``i`` from 0 to
count - 1, in that order. A count of 0 emits nothing. A count above 1,024 wraps
round the neuron space more than once and emits each of those targets again,
with its own weight. Segments are emitted in list order.

4.4 Bitmap list
---------------

The 1,024 targets form 32 windows of 32 neurons. Window ``v`` holds targets
``32 v`` to ``32 v + 31``. Word 0 of a bitmap list is the window mask, in which
bit ``v`` is set when window ``v`` has targets. Each following word is the
32-bit target map of one window: word 1 belongs to the lowest set bit of the
mask, word 2 to the next set bit, and so on. Bit ``i`` of the map of window
``v`` emits target ``32 v + i``. Targets are emitted in ascending order within
each word, and words in list order.

When the list has more map words than the mask has set bits, the extra words
emit nothing and set the format-error flag (section 7.2). When it has fewer,
the windows without a word emit nothing, and no error is flagged. A list of
length 1 holds only the mask and emits nothing.

4.5 Weights
-----------

A weight is 4 bits. Weight ``i`` (0 to 16,383) is bits ``[4 (i mod 8) + 3 :
4 (i mod 8)]`` of weight word ``i / 8``. The ``j``-th target that a list emits,
counting from 0 across all its words, is paired with weight
``(weight base + j) mod 16384``. The weights of a list are therefore stored in
emission order, segment after segment and across the wrap of a segment from
target 1,023 to target 0.

5. Spike link
=============

A spike is transferred at a rising edge of ``clk`` at which ``spk_valid`` and
``spk_ready`` are both high. ``spk_src`` and ``spk_ts`` are sampled at that
edge. The sender may change or withdraw an offer at any edge at which it was not
taken. ``spk_ready`` comes from a register. It is low while the core logic is in
reset and while the block is disabled. When enabled, the block takes a spike at
every edge for as long as its internal buffers have room, so a stream of spikes
can be accepted at one per cycle. A write to CTRL.enable reaches the core more
than two ``pclk`` cycles before it completes, and ``spk_ready`` follows it
within 2 cycles after that, rising only while the buffers have room.

Spikes are processed in acceptance order. The lookup uses the descriptor of
``spk_src``, and every update of the spike carries ``spk_ts``.

6. Bank ports
=============

6.1 Link
--------

Each of the 16 bank ports is a valid/ready link behind its own 16-entry queue.
An update is transferred at a rising edge of ``clk`` at which ``bank_valid[b]``
and ``bank_ready[b]`` are both high. While ``bank_valid[b]`` is high and the
update has not been taken, ``bank_index``, ``bank_weight`` and ``bank_ts`` of
that bank are held. ``bank_valid[b]`` stays high until its update is taken,
except at a core reset. ``bank_valid`` is low while the core logic is in reset.
The update offered on a bank port is one of the 16 in its queue, and an update
is offered on its port from the edge that writes it into an empty queue. The
payload bits of a bank whose ``bank_valid`` is low carry no meaning.

6.2 Order
---------

The updates that reach one bank arrive in acceptance order of their spikes, and
within one spike in emission order (section 4). No order is defined between
different banks.

6.3 Expansion and collisions
----------------------------

The decoder expands a list in lane groups of up to W targets, taken in emission
order. The targets of a run-length list are packed across its words, and a
group holds fewer than W targets only at the end of the list or when the next
words of the list have not yet been read. The targets of each bitmap map word
form groups of their own. A new list always starts a new group. Because the
split of a run-length list into groups can depend on when its words arrive,
the COLLISIONS count of a run-length list is not fixed by the tables alone. It
is fixed for bitmap lists.

The W lanes of a group are checked against the bank queues in one cycle. Lane k
is granted when no lower lane of the group with an update still to issue
targets the same bank, and the queue of its bank held fewer than 16 updates at
the start of the cycle. Granted lanes are written into their queues. When any
lane with an update still to issue is not granted, the group stalls and the
remaining lanes are checked again in the next cycle, so that each update is
written exactly once. Each cycle of a stall delays every later group by that
one cycle. A bank whose ``bank_ready`` is held low therefore stops
the whole decoder once its queue is full.

6.4 Throughput and latency
--------------------------

The sustained rate is W updates per cycle. It is reached with every
``bank_ready`` high on a stream of spikes whose lists are run-length lists in
which no two targets of one group share a bank (for example segments that each
start in the bank after the previous segment's last target), in which every two
consecutive words hold at least W targets, and in which a list of n words holds
at least W times n/2, rounded up, targets. Only the last group of each list can
then hold fewer than W updates. The decoder keeps up with this whatever the
segment lengths, including alternating segments of 9 and 1 targets. The list
words are read two a cycle, so a list with fewer targets, such as three words of
0, 8 and 0 targets, takes longer to read than to deliver.

For the throughput figure, the workload is a back-to-back stream of such spikes
whose lists each hold a multiple of W targets, and the rate is the number of
updates transferred at all bank ports divided by the number of cycles from the
first such transfer to the last, inclusive.

Lists of a single group are delivered at one list a cycle. With every
``bank_ready`` high and a spike offered at every edge, the updates of N
consecutive spikes whose lists are run-length lists of exactly W targets in one
or two words, no two of them in one bank, are transferred within N cycles,
from the first such transfer to the last inclusive, whatever the weight base
of each list.

The latency of a spike is the number of rising edges of ``clk`` from the edge at
which it is accepted to the edge at which its first update is transferred at a
bank port, when the block was idle and every ``bank_ready`` is high. It is at
most 10 cycles for every list whose first two words emit a target, whatever
its encoding and segment lengths. For a bitmap list that is a list whose first
map word has a bit set. Words that emit nothing are read two a cycle like any
other. A list whose first target comes from word m, counted from 0 with the
mask of a bitmap list as word 0, has a latency of at most 10 + m/2 cycles,
rounded down, for a run-length list and 9 + m cycles for a bitmap list.

7. Registers
============

7.1 Address map
---------------

APB addresses are byte addresses. Bits [1:0] of ``apb_paddr`` are ignored.
Accesses to addresses that the table below does not list end with
``apb_pslverr`` and have no effect.

=================  ==========  =========  =======================================
Address            Name        Access     Contents
=================  ==========  =========  =======================================
0x0000 to 0x0FFF   P table     R/W        descriptors (section 4.2)
0x1000 to 0x1FFF   L table     R/W        list words (sections 4.3 and 4.4)
0x2000 to 0x3FFF   W table     R/W        weight words (section 4.5)
0x4000             CTRL        R/W        control
0x4004             STATUS      R          status
0x4008             SPIKES      R          accepted spikes
0x400C             UPDATES     R          updates written into the bank queues
0x4010             COLLISIONS  R          collision stall cycles
0x4014             FULLSTALLS  R          queue-full stall cycles
0x4018             INSTALLS    R          input stall cycles
=================  ==========  =========  =======================================

7.2 Fields
----------

The register fields are listed below. Bits not listed read 0 and ignore writes.

==========  ======  ==========  =======  ==========================================
Register    Bits    Field       Reset    Meaning
==========  ======  ==========  =======  ==========================================
CTRL        [0]     enable      0        1 lets the decoder take spikes
CTRL        [1]     clear       0        writing 1 clears the five counters and
                                         the format-error flag; reads 0
STATUS      [0]     idle        1        no spike is held anywhere in the block
                                         and every bank queue is empty
STATUS      [1]     format      0        a bitmap list had more map words than
                                         set mask bits
STATUS      [11:8]  lanes       W        expansion width
counters    [31:0]  count       0        saturating at 0xFFFFFFFF
==========  ======  ==========  =======  ==========================================

The counters count the events below, once per cycle of ``clk`` unless stated.

============  ==============================================================
Counter       Event
============  ==============================================================
SPIKES        a spike is accepted
UPDATES       an update is written into a bank queue (up to W in a cycle)
COLLISIONS    a lane is refused because a lower lane targets the same bank
FULLSTALLS    a lane that no lower lane blocks is refused because its queue
              is full
INSTALLS      ``spk_valid`` is high and ``spk_ready`` is low, outside reset
============  ==============================================================

A write to CTRL takes effect only on the bytes whose ``apb_pstrb`` bit is set,
and CTRL's fields are in byte 0. A write to STATUS or to a counter ends with
``apb_pslverr`` and has no effect.

7.3 Table access
----------------

A table read or write is carried out only while the block is disabled
(CTRL.enable is 0) and idle (STATUS.idle is 1). At any other time the transfer
ends with ``apb_pslverr`` and has no effect. A table write writes the bytes
whose ``apb_pstrb`` bit is set. A table read returns the whole word.

Because a table access and a spike lookup never meet, each table memory serves
both on one port, and its second port is tied off. This halves the memory pins
that the floorplan must reach (plan, section 3), and it is not seen at the
ports, apart from the latency of a table read, which is one ``clk`` cycle
longer than that of a write.

8. APB transfers
================

The port is an APB4 slave without ``pprot``. A transfer has a setup phase and an
access phase, and the access phase lasts until ``apb_pready`` is high. Every
transfer is passed to the core clock domain and back, so a transfer takes
several ``pclk`` cycles. Without a reset, every transfer completes within 16
``pclk`` cycles of its setup phase, counted in rising edges of ``pclk`` from
the edge that samples the setup phase to the edge that samples
``apb_pready`` high. The handshake needs at least three rising
edges of ``clk`` in every ``pclk`` period, which the 80 MHz and 25 MHz clocks
give. ``apb_prdata`` carries the read data in the
cycle in which ``apb_pready`` is high for a read that ends without an error, and
is 0 otherwise. ``apb_pslverr`` is only high together with ``apb_pready``.

Transfers are carried out one at a time and in order. A transfer sees the
effect of every earlier transfer that ended without an error.

9. Resets
=========

9.1 Core reset
--------------

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer on ``clk``. A core reset alone clears the datapath, the bank
queues, the counters, CTRL, the format-error flag and the core side of the APB
handshake. Every update in flight is dropped. ``spk_ready`` and every
``bank_valid`` are low from the assertion of ``rst_n`` until the block is
enabled again, and the tables keep their contents. A table write that is under
way when ``rst_n`` falls either completes or has no effect, and no other word
changes.

An APB transfer that is open when ``rst_n`` falls completes normally if the
core had answered it before the reset, and otherwise ends with ``apb_pslverr``.
A transfer that starts while the core is in reset ends with ``apb_pslverr``,
and so does one that starts within 2 ``pclk`` cycles after ``rst_n`` rises,
unless it is the first after ``presetn`` rises (section 9.2). A write that ends
so may or may not have taken effect, even when the core carried it out after
its own reset had ended, so software reads the register or table word back
after such an error before it writes again. A read that ends without an error
always returns the addressed word. Transfers that start 5 or more ``pclk``
cycles after ``rst_n`` rises are carried out normally, although the first of
them can wait up to 8 ``pclk`` cycles longer than usual while an acknowledge of
an aborted request dies away. A transfer that is open when ``rst_n`` falls, or
that starts while the core is in reset or less than 5 ``pclk`` cycles after
``rst_n`` rises, completes within 24 ``pclk`` cycles, counted in rising edges
of ``pclk`` from the later of the edge that samples its setup phase and the
first ``pclk`` edge after ``rst_n`` falls, to the edge that samples
``apb_pready`` high.

While ``clk`` is stopped after ``rst_n`` rises, the core stays in reset, so
every transfer ends with ``apb_pslverr`` within that bound and has no effect,
also when ``clk`` never starts again. The cycle counts after the rise of
``rst_n`` then run from the first rising edge of ``clk`` instead.

9.2 APB reset
-------------

``presetn`` is asserted asynchronously and released through a two-stage
synchronizer on ``pclk``. An APB reset alone clears only the APB side of the
block. The datapath keeps running, and the tables, CTRL and the counters keep
their values. While ``presetn`` is low, ``apb_pready``, ``apb_pslverr`` and
``apb_prdata`` are 0. A transfer that is open when ``presetn`` falls is
abandoned. If it was a write, it either takes effect at its own address or has
no effect, and no other word changes. A write that takes effect does so before
the first transfer after ``presetn`` rises is carried out. That first
transfer, even one whose setup phase is in the first ``pclk`` cycle, is
carried out normally, although it can wait up to 8 ``pclk`` cycles longer than
usual, unless it starts while the core is in reset, when it ends with
``apb_pslverr``, or less than 5 ``pclk`` cycles after ``rst_n`` rises, when it
can also end with ``apb_pslverr``.

10. Requests that meet
======================

The table below gives the outcome wherever two requests can meet on one address
or resource.

=============================================  ===================================
Requests                                       Outcome
=============================================  ===================================
two lanes of a group on one bank               the lower lane, earlier in emission
                                               order, is written first, and the
                                               other stalls to the next cycle
a lane and a full bank queue                   the lane stalls until the queue has
                                               room at the start of a cycle
a table access and a spike lookup              the access is refused with
                                               ``apb_pslverr`` unless the block is
                                               disabled and idle, so the two never
                                               meet
CTRL.enable cleared and a spike on the link    spikes accepted before
                                               ``spk_ready`` falls are processed
                                               in full; ``spk_ready`` falls within
                                               2 cycles after the write reaches
                                               the core
counter clear and a counter event              the clear wins and the event of that
                                               cycle is not counted
format-error flag set and cleared together     the clear wins
APB transfer and core reset                    section 9.1
APB transfer and APB reset                     section 9.2
=============================================  ===================================

11. Scan
========

With ``scan_mode`` high, both reset synchronizers are bypassed so that ``rst_n``
and ``presetn`` control the resets directly, and both chip selects of every
table memory are held inactive, so that scan shift and capture never read or
write a table. ``scan_en`` selects the shift path of every scan flip-flop and
opens every clock gate.

Shifted data is left in every register when ``scan_mode`` falls, including the
table access registers, so ``clk`` must stay stopped after shift until
``rst_n`` is asserted. A table may otherwise take one write of shifted data at
the first edge of ``clk`` in functional mode.
