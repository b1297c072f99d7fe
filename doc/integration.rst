.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

=======================================
Olomao-SCD integration notes
=======================================

1. Block
========

The synaptic connectivity decoder is delivered as one hardened block,
``scd``, built flat in sky130hd for 80 MHz at the slow corner under the
automotive grade change. Its behaviour is given in the Olomao-SCD interface
specification and its implementation in the Olomao-SCD implementation plan.

The outline is 2,329.90 x 1,455.20 um (3.390 mm2), at 35% utilization, with
the macros round a central logic court, each used on port 0 alone, and the
bank queues in a band along the east edge (Olomao-SCD implementation plan,
sections 3 and 8.2). The
2,242.04 x 1,400.80 um outline of the 45% target did not route and stays
open (plan section 8.1), so a chip floorplan should reserve the larger
outline. In run R38 the block contains eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros and 42,084 placed cells
(462,703 um2) with both clock trees, among them 7,943 scan flip-flops.
Port 1 of every macro is tied off inside the block.

``make handoff`` writes the views below into ``build/views`` from the
finished layout and reads each one back. The corners are ``ss_100C_1v60``
(slow), ``tt_025C_1v80`` (typical) and ``ff_n40C_1v95`` (fast).

================================  ===========================================
View                              Contents
================================  ===========================================
``scd.gds``                       layout with cells, macros, fill and taps
``scd.lef``                       abstract with pins and obstructions
``scd_<corner>.lib``              timing model of one corner, mode ``func``
``scd_<corner>.spef``             routed parasitics of one corner
``scd.v``                         netlist without supplies or physical cells
``scd_power.v``                   netlist with supply pins and every cell
``scd.sdc``, ``scd_shift.sdc``    constraints of modes ``func`` and ``shift``
``scd_trunks.txt``                listing of the clock-trunk segments
================================  ===========================================

2. Pins
=======

Pin positions are centres measured from the lower left corner of the
outline. The budget of an input is the delay outside the block after the
clock edge, and that of an output is the time that the logic outside needs
before the next edge. Both count from the mean arrival of the clock at the
registers inside, which the written constraints name as a reference pin.
Every input was timed with a ``sky130_fd_sc_hd__buf_2`` driving it, clocks
included, and every output with a 10 fF load. For ``rst_n`` and ``presetn``
(clock ``async``) the maximum bounds the wire inside the block from the pin
to the registers that it reaches, and the chip level needs no budget for
them. ``scan_en`` and ``scan_mode`` are held by case analysis and carry no
budget (section 4). The tables below list the pins by edge, as the abstract
of run R38 gives them.

The pins are on the edges that the Olomao-SCD interface specification
names. The spike link is on the west edge, beside the middle macro row. The
16 bank ports are on the east edge over its full height, bank 0 northmost,
each bank's 16 pins together, beside the band that holds their queues. APB,
scan, both clocks and both resets are in one row on the north edge over the
gap west of the court.

.. include:: pins.rst

3. Clocks and resets
====================

The block takes the two clocks below. Each was timed with 375 ps of setup
and 50 ps of hold uncertainty.

=========  ==========  ========  ===========================================
Clock      Frequency   Period    Domain
=========  ==========  ========  ===========================================
``clk``    80 MHz      12.5 ns   datapath, tables, registers and counters
``pclk``   25 MHz      40.0 ns   APB slave, asynchronous to ``clk``
=========  ==========  ========  ===========================================

Every APB transfer is passed to the ``clk`` domain and back, and the
handshake needs at least three rising edges of ``clk`` in every ``pclk``
period, so ``clk`` must run at least three times as fast as ``pclk``. While
``clk`` is stopped, a transfer that the core has not answered waits, and one
that meets a core reset ends with ``apb_pslverr`` (Olomao-SCD interface
specification, section 9.1).

Each reset is asserted asynchronously and released through a two-stage
synchronizer on its own clock. The table gives what each does alone
(Olomao-SCD interface specification, section 9).

===========  =========  =====================================================
Reset        Clock      Clears
===========  =========  =====================================================
``rst_n``    ``clk``    datapath, bank queues, counters, CTRL and the core
                        side of the APB handshake, but not the tables
``presetn``  ``pclk``   the APB side only, while the datapath keeps running
===========  =========  =====================================================

No order is required between the resets, and either can be asserted
alone. Assertion needs no clock, and release takes two edges of the clock
in the table. ``pclk`` must also run for the APB side to see the end of a
core reset. Software must wait 5 ``pclk`` cycles after ``rst_n`` rises
before its first APB transfer, because earlier transfers can end with
``apb_pslverr``. A core reset ends only at the synchronizer's second
``clk`` edge, so if ``clk`` is stopped when ``rst_n`` rises, every transfer
ends with ``apb_pslverr`` until ``clk`` runs, and the wait counts from the
first ``clk`` edge. Once that wait has passed, the first transfer after
``presetn`` rises is carried out normally. With ``scan_mode`` high both
synchronizers are bypassed and the pins drive the resets directly, so
``scan_mode`` must be held at 0 in functional use.

4. Scan
=======

The block has the eight scan chains below. The synchronizer flip-flops are
on chains 6 and 7.

=========  =========  ================  =================  ================
Chains     Clock      Input             Output             Flip-flops
=========  =========  ================  =================  ================
0 to 5     ``clk``    ``scan_in[5:0]``  ``scan_out[5:0]``  1,118 each
6          ``clk``    ``scan_in[6]``    ``scan_out[6]``    1,117
7          ``pclk``   ``scan_in[7]``    ``scan_out[7]``    98
=========  =========  ================  =================  ================

No chain mixes the two clocks, so the block has no lock-up latch, and hold
inside each chain is met by timing. Both clocks shift at up to 20 MHz as
unrelated clocks, and the inputs below must be held during shift.

=============  =====  =======================================================
Input          Value  Effect
=============  =====  =======================================================
``scan_mode``  1      bypasses the reset synchronizers and holds every SRAM
                      chip select inactive, so the tables keep their contents
``scan_en``    1      selects the scan input of every flip-flop and opens
                      every clock gate
``rst_n``      1      drives the ``clk`` resets directly while bypassed
``presetn``    1      drives the ``pclk`` resets directly while bypassed
=============  =====  =======================================================

``scan_mode`` and ``scan_en`` are set by case analysis in each mode, so no
path from them is timed. To enter shift mode, stop ``clk`` and ``pclk``,
raise ``scan_mode`` and ``scan_en`` with both resets high, and start
shifting. To leave it, stop the clocks, lower both and apply both resets,
since the state after a scan test is arbitrary.

Mode ``shift`` times both clocks at 50.0 ns with the uncertainty, crossings
and grade change of mode ``func``. ``scan_in`` and ``scan_out`` get 20.0 ns
outside the block (40% of the period), the functional ports keep their
budgets, and ``rst_n`` and ``presetn`` reach their registers directly
within one period, without a hold check. Run R38 closes the mode with
+21.73 ns of setup and +0.112 ns of hold slack.

5. Supply
=========

The supply pins of the block are its met5 straps, ``VPWR`` and ``VGND``,
which run west to east across the whole outline (section 2). The chip grid
connects to the block through them alone, on met5. The pins also hold the ends of
the met1 rails at the east and west edges, which need no connection. The
static IR drop limit of 3% per rail (54 mV at 1.80 V) runs from the chip's
supply to every cell and is shared with the level above. In run R38 the
drop inside the block, from its met5 pins to its cells, is 0.035%
(0.634 mV), so the chip level may take the rest, about 53 mV (2.96%), for
its own grid.

This figure is an estimate. It takes each SRAM at 5 mW, as the limits of
the block give, and feeds the grid at every point of the met5 pins, so it
assumes that each strap is held at the supply along its whole length. A
strap is 1.6 um of met5 across 2,331.3 um, so a chip that reaches the
straps only at the block's east and west edges sees more drop inside the
block, whose logic court lies in the middle, 0.8 to 1.4 mm from both edges.
Fed at both ends of every strap alone, the block drops 0.24% (4.36 mV)
under the same power (run I5), which leaves the chip level 2.76% (50 mV).

6. Clock domain crossings
=========================

The reset pins enter through their synchronizers, and the signals that
cross between ``pclk`` and ``clk`` are the core's synchronized reset, the
request and acknowledge of the APB handshake and the request and response
fields. Every synchronizer has two stages. Each crossing is bounded by a
maximum delay with ``-ignore_clock_latency`` and a false path for hold, as
the table shows.

=========================  ========  ===================================  ======
Source                     To        Structure                            Max ns
=========================  ========  ===================================  ======
``rst_n``                  ``clk``   reset synchronizer ``u_core_reset``  12.5
``presetn``                ``pclk``  reset synchronizer ``u_apb_reset``   40.0
``u_core_reset.stage2``    ``pclk``  sets ``u_apb.core_reset_flag``,      12.5
                                     then ``u_apb.u_core_reset_sync``
``u_apb.req``              ``clk``   ``u_ctrl.u_req_sync``, resets to 1   12.5
``u_ctrl.ack``             ``pclk``  ``u_apb.u_ack_sync``, resets to 1    40.0
``u_apb.request_*``        ``clk``   held while ``req`` is high           12.5
``u_ctrl.response_*``      ``pclk``  held while ``ack`` is high           40.0
=========================  ========  ===================================  ======

The receiving side samples the fields two synchronizer stages after ``req``
or ``ack``, so one period leaves a period spare. The core's synchronized
reset sets the APB side's core-reset flag at once and releases it at a
``pclk`` edge, which the two stages of ``u_apb.u_core_reset_sync`` follow.
Its wire is held to one ``clk`` period, so that with ``clk`` running the
flag is released at most 50 ns after ``rst_n`` rises (up to three ``clk``
periods in the synchronizer, one of them for a metastable first stage, and
one for the wire). The 5-cycle wait of section 3 allows up to 80 ns, since
the APB side aborts transfers until the fourth ``pclk`` edge after the one
that releases the flag. In scan mode the synchronizer is bypassed and
``rst_n`` sets the flag directly. The crossings need no chip-level
constraint, but ``rst_n`` and ``presetn`` must be treated there as
asynchronous inputs.

7. SRAM timing
==============

The macros have a typical view only (TT, 1.80 V, 25 C). At every corner
their arcs and checks are the typical ones under the wider SRAM derates of
the grade change (Olomao-SCD implementation plan, section 10), which
replace the cell variation on the macros. The table gives the factors.

================================  ============  ============  ============
SRAM derate                       Slow          Typical       Fast
================================  ============  ============  ============
late, delays and setup checks     1.325         1.10          1.10
early, data                       0.90          0.90          0.90
early, clock                      0.90          0.90          0.846
================================  ============  ============  ============

The slow-corner factor is 1.25 times the end-of-life derate of 1.06, and the
fast clock factor 0.90 times the early end-of-life derate of 0.94. Every
figure that rests on a macro arc at the slow or fast corner is therefore an
estimate, such as the read path (clock to ``dout`` 0.53 ns typical, 0.70 ns
derated at the slow corner) and the slack of the paths through the macros.
Every output is driven from a register and every macro output is captured
by a register inside the block, so no clock-to-output arc of the models
passes through a macro. The capture registers are not all beside their
macro: design repair buffers the longer read-data nets (design review
DR-36), and the half-cycle read is timed with those buffers. The macros' view caps the transition on their address and mask pins
at 0.04 ns, which no cell meets, so the block holds them to its 0.8 ns
limit, and a chip that times the block flat must do the same.

8. Reading the views
====================

The abstract ``scd.lef`` has the pins of section 2. The wells, li1 and
met1 to met4 are each one obstruction over the whole outline, and met5 holds
only the supply straps, which are pins, so the chip level can route met5
over the block clear of the straps. The obstructions reach 0.24 um beyond
the lower and upper edges, where half of the 0.48 um met1 rails of the outer rows lie, so the
chip level must keep its own shapes that far off those edges. In the GDS
the n-well of the row ends also reaches 0.19 um beyond the east and west
edges, which the abstract does not show.

Each model ``scd_<corner>.lib`` is written in mode ``func`` with only its
own corner loaded. The grade-change derates of that corner are carried
inside the model's delays and checks, so the chip level must not derate the
block instance again, and must set its own derates on the ``scd`` cell to
1.0, for example as below.

::

    set_timing_derate -early -cell_delay -cell_check 1.0 [get_lib_cells */scd]
    set_timing_derate -late  -cell_delay -cell_check 1.0 [get_lib_cells */scd]

Each data input of a model is timed at the transition that the budgets'
driver, a ``sky130_fd_sc_hd__buf_2``, gives into that pin's own load at the
model's corner (0.028 to 0.286 ns at ss, 0.016 to 0.166 ns at tt and 0.011
to 0.118 ns at ff in run R38), and the clock pins at an ideal edge. The setup
and hold checks keep those values whatever the transition, so a slower
driver needs its own margin. Under the same budgets a model reads at most
0.0011 ns more slack than flat timing of the block (run R38).

The models leave out the exceptions given with ``-to``, which are the
crossings of section 6, so they can be tighter than the block. Every model
gives 25 C and 1.80 V in its header and the area of the cells and macros
alone (2,739,010 um2 in run R38), so a model is chosen by its file name and
the outline is taken from the abstract.

``scd.v`` has no supply pins and no taps or fill, but keeps the antenna
diodes, whose pin loads belong with the parasitics. It is the netlist to simulate and to time flat with
``scd_<corner>.spef``. ``scd_power.v`` has the supply pins and every cell,
for layout versus schematic and power analysis. ``scd.sdc`` and
``scd_shift.sdc`` are written from the finished layout at the slow corner.
Their port budgets name their reference pins, nothing is sourced from
outside them, and they hold the derates of the slow corner. Flat timing at
another corner takes the derates of that corner from the Olomao-SCD
implementation plan, section 10.1.

``scd_trunks.txt`` lists every segment of the trunk nets of ``clk`` and
``pclk``, from each clock pin through buffers and clock gates to the last
buffer level. A line gives a status, the net, the layer, the width and
length in um and the two end points. The status is blank for a segment on
met3 or met4 at twice the default width, at least twice the layer's spacing
(0.6 um) from every wire, via and patch of another net, every supply shape
and every SRAM pin and obstruction on its layer, ``PIN`` for pin access
within 2.5 um of a pin shape of its net, where the router narrows the rule,
and ``FAIL`` for any other segment off those layers, narrower or closer,
with the fault at the end of the line. ``FAIL`` also marks a trunk net
without wire or width rule, or with a rule that spaces a trunk layer at
less than twice its spacing. The lengths by layer, the count of trunk and
leaf nets and the nearest shape to a segment at the rule's width follow,
and the last line reads ``clock trunks: every segment on met3 or met4 at
twice the default width and twice the spacing`` or ``clock trunks: N
faults``. On run R38's layout every segment of the 101 trunk nets passes,
and the nearest shape stands 0.600 um from a trunk.

``make handoff`` reads every view back, the netlists, the constraints, the
abstract and the models in the timer, the netlist in the simulator and the
GDS in KLayout, and compares the
models' port slacks with flat timing under the same budgets (figures in
the Olomao-SCD implementation plan, section 13.4).

9. Spare cells
==============

The base layout holds 35 clusters of spare cells for fixes in the metal
layers alone, one beside the port-0 control pins of each of the eight
memory wrappers and the rest spread over the court, the bank-queue band and
channels A and B with the logic. A cluster holds the cells below, with
every input on its own tie cell and every output open.

=============================  =====
Cell                           Count
=============================  =====
``sky130_fd_sc_hd__dfrtp_1``   1
``sky130_fd_sc_hd__dfxtp_1``   1
``sky130_fd_sc_hd__nand2_1``   2
``sky130_fd_sc_hd__nor2_1``    2
``sky130_fd_sc_hd__and2_1``    1
``sky130_fd_sc_hd__or2_1``     1
``sky130_fd_sc_hd__inv_2``     1
``sky130_fd_sc_hd__mux2_1``    1
``sky130_fd_sc_hd__buf_2``     1
``sky130_fd_sc_hd__clkbuf_2``  1
``sky130_fd_sc_hd__conb_1``    1
=============================  =====

A spare is named ``spare_REGION_CLUSTER_KIND_N``, where the region is
``court``, ``band``, ``channel_a``, ``channel_b`` or ``sram_p0`` to
``sram_w3`` and ``N`` counts the cells of one kind in the cluster, so
``get_cells spare_sram_w1_*`` finds the cluster beside W1. The tie's low
output holds the inputs and the flops' clock, and its high output the
``dfrtp`` reset. A fix that uses a spare flop takes its clock from the
nearest leaf net of the tree through the cluster's ``clkbuf_2``, and the
leaf's transition against the 0.4 ns limit and the flop's hold must be
judged again (Olomao-SCD implementation plan, section 9.1).
