.. ===========================================================================
.. verification.rst : testbench runs and the cases they cover
.. ===========================================================================

=======================================
Olomao-SCD verification
=======================================

1. Testbench
============

The testbench ``scd_tb`` drives the block through its ports alone and checks
it against a Python reference model. The model (``model/scd_model.py``) takes
the three tables and a stream of spikes and gives the update sequence of every
bank, the update count and format-error flag of every spike, and the fewest
and the most collision cycles of every spike at 4 to 8 lanes.
``model/gen_cases.py`` builds each case with fixed seeds and writes the
tables, the spikes and the model's results to ``tests/cases``.
``model/test_model.py`` checks the model against examples worked by hand from
the interface specification.

The collision cycles of a bitmap list are fixed by its map words, so the
fewest and the most are equal. A run-length list can be split into lane
groups in more than one way (interface specification, section 6.3), because a
group may end short of W targets wherever a list word ends while the next
words are still being read. The model takes the fewest and the most cycles
over every such split.

Every case is loaded over APB, one table word at a time, and only the words
that the case uses are written. The bench reads the lane count from
STATUS.lanes and takes the collision counts for that width from the case. The
clock ``clk`` runs at the period given by ``+period_ns`` (12.5 ns by default)
and ``pclk`` at 40 ns with a phase of 7.31 ns. Inputs are driven just after
each clock edge, and every run has a watchdog. The bench judges no output
before both resets have been asserted, so that it also runs from a random
start state.

2. Checks in every run
======================

The checks below run throughout every run.

=======================  ==========================================================
Place                    Check
=======================  ==========================================================
Bank port                The payload is held while ``bank_valid`` is high and the
                         update is not taken.
Bank port                Every update taken matches the next entry of the model's
                         sequence for its bank, belongs to an accepted spike, and
                         no update arrives beyond the sequence.
Core reset               ``spk_ready`` and ``bank_valid`` are low from the fall of
                         ``rst_n`` until an enable write starts. After an enable
                         write cut by the reset, ``spk_ready`` is judged against
                         the readback of CTRL instead (``test=core_reset``).
CTRL                     ``spk_ready`` is low from the third ``clk`` edge after a
                         write of enable = 0 completes, because the write reached
                         the core before it completed.
APB                      ``apb_pslverr`` is high only with ``apb_pready``, and
                         ``apb_prdata`` is 0 except in the cycle that ends a read
                         without error.
APB reset                ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0
                         while ``presetn`` is low.
APB transfer             Without a reset every transfer completes within 16
                         ``pclk`` cycles after its setup phase. Only the first
                         normal transfer after ``rst_n`` or ``presetn`` rises may
                         take 8 more. A transfer cut by a reset, or started less
                         than 5 cycles after ``rst_n`` rises, is given 24 cycles
                         from the later of its start and the reset.
Core reset and APB       A transfer that starts in reset, or less than 1.9
                         ``pclk`` cycles after ``rst_n`` rises, must end with
                         ``apb_pslverr``. One that starts 5 or more cycles after
                         must be carried out. One that is open when ``rst_n``
                         falls may end either way, since the bench cannot see
                         whether the core had answered it. A read that ends
                         without error returns the addressed word, and a table
                         write that ends without error has taken effect.
Tables                   Every table read that ends without error returns the
                         word that the bench last wrote. After a write that may
                         or may not have taken effect, the next read must return
                         the old or the new word, and every later read the same.
=======================  ==========================================================

The 0.1 cycle between 1.9 and 2 ``pclk`` cycles is left unjudged, because the
bench drives the setup phase 0.01 ns after a ``pclk`` edge.
The bench holds the first transfer after ``presetn`` rises to the same rule,
although the interface specification, section 9.1, lets that transfer be
carried out. No case starts one there, since the power-on reset releases
``presetn`` at the first ``pclk`` edge after ``rst_n`` and then waits 17
``pclk`` cycles, so the bench is stricter than the specification in a case
that it never drives.

At the quiet points that a case marks, the bench waits until the updates of
every accepted spike have arrived and STATUS.idle is 1. It then compares the
counters with the model and clears them. A clear reaches the core at some
edge between the start and the end of its transfer, so every counter is held
to a range. Events after the end of the clear must be counted, and events
before its start must not. The ranges are given below.

============  ===========================================================  ==========================================
Counter       Lowest                                                       Highest
============  ===========================================================  ==========================================
SPIKES        spikes accepted after the clear ended                        spikes accepted after the clear started
UPDATES       updates of the spikes accepted after the clear ended         updates taken after the clear started
COLLISIONS    sum of the fewest cycles of those spikes                     sum of the most cycles of every spike
                                                                           still open at the start, with every
                                                                           ``bank_ready`` high since the queues were
                                                                           last empty, and unbounded otherwise
FULLSTALLS    0                                                            0 with every ``bank_ready`` high, and
                                                                           unbounded otherwise
INSTALLS      the bench's count of edges with ``spk_valid`` high and       the same count from the start of the clear
              ``spk_ready`` low after the clear ended (3 fewer just after
              a core reset)
============  ===========================================================  ==========================================

A clear at a quiet point therefore gives exact values. STATUS.format must be 1
when a spike accepted after the clear ended has more map words than set mask
bits, and 0 when no such spike was accepted since the last quiet point.
STATUS.lanes must lie between 4 and 8 and must never change.

3. Runs
=======

The bench has the twelve runs below. The findings are those of the Olomao-SCD
design review (DR and SR) and the cases of the protocol models, section 5
(H and P).

========================  ===================================================  ==================
Run                       Cover                                                Findings
========================  ===================================================  ==================
``test=workload``         Back-to-back stream of run-length lists with         DR-2, DR-3, DR-11,
                          segments of 4, 12, 20, 37 to 250 and alternating     SR-4
                          9 and 1, each segment starting in the bank after
                          the previous one, every list a multiple of W
                          targets, every ``bank_ready`` high. Twenty of the
                          fifty lists (eight 4-target segments, 4 and 4,
                          9 and 1, long segments) have weight bases that
                          are not multiples of 8. The stream has 52
                          sections: 250 spikes over all fifty lists, then
                          each list on its own for at least 48 groups and
                          4 spikes, then 64 spikes of one-group lists, which
                          must be accepted at every edge after the first
                          16. Prints ``FIGURE updates_per_cycle`` for the
                          whole stream, fails when the stream or any
                          section delivers fewer than W updates a
                          cycle (to four places) or a section of
                          one-group lists misses the bound of the
                          interface specification, section 6.4, and fails
                          above the W of STATUS.lanes.
``test=latency``          Single spikes into an idle block: one word, three
                          words, bitmap lists, a list across address 1,023,
                          200 targets, window 31 alone, twelve one-target
                          segments, a first segment of count 0, a bitmap
                          list whose first map word is empty, a weight base
                          off a word boundary, and three one-target segments
                          before a long one. Prints
                          ``FIGURE latency_cycles`` as the largest and fails
                          above 10.
``test=bitmap``           Full, sparse and empty windows, windows 0 and 31,
                          a list across address 1,023, missing map words,
                          a mask alone, an empty list, extra map words
                          setting STATUS.format and its clear.
``test=random +seed=N``   Two runs, with seeds 1 and 2 and a case of their     DR-1
                          own each. Random run-length and bitmap lists
                          against the model, with collisions, random
                          ``bank_ready``, spike gaps, enable changes and
                          counter clears during traffic, and counter reads
                          bounded by the traffic seen.
``test=collision``        A bitmap list whose collision count differs at       DR-1, P1
                          every width from 4 to 8, which holds STATUS.lanes
                          to the decoder's own width. Groups that repeat a
                          bank, the DR-1 window at W = 8, partial grants,
                          first with every ``bank_ready`` high and a
                          counter clear while updates flow, then with
                          random ``bank_ready``.
``test=backpressure``     With bank 0 held low, its queue takes exactly 16     DR-1, P2
                          updates, a lane on a free bank passes the stalled
                          lane, the next list waits, STATUS.idle is 0,
                          FULLSTALLS rises one a cycle, and table access is
                          refused while disabled and busy. Then random
                          banks are held until the decoder stops.
``test=core_reset``       Core reset in mid-traffic during a read, access in   DR-6, SR-2, SR-3,
                          reset and in the first cycle after it, a spike       H1, H2, H3
                          offered throughout, CTRL and counters cleared,
                          traffic on the kept tables. Then 120 back-to-back
                          read, write, read, read sequences across pulses of
                          2 to 61 ns, 60 enable writes that start just after
                          ``rst_n`` rises and must leave CTRL at 0 and
                          ``spk_ready`` low, and 120 enable writes cut by a
                          reset. After a cut write CTRL must read 0, or
                          either 0 or 1 when the write ended with
                          ``apb_pslverr``. ``spk_ready`` must have stayed low
                          when it reads 0 and must be high when it reads 1.
                          The value must hold 20 ``pclk`` cycles later,
                          STATUS and the counters must be unchanged, and a
                          repeated enable write and its readback must
                          complete normally. A readback of every loaded word
                          follows. The enable writes repeat each case at the
                          five offsets of the ``clk`` edges from the ``pclk``
                          edge.
``test=apb_reset``        APB resets in mid-transfer while traffic runs, the   DR-7, H4, H5, H6
                          first read in the first cycle after each, and 90
                          table writes and reads abandoned by ``presetn``
                          with the first transfer at once. Full readback of
                          all 4,096 table words.
``test=table_reset``      110 table writes cut by ``rst_n`` pulses of 1.9 to   DR-8
                          40 ns, some followed at once by a second write,
                          then a full readback of all 4,096 table words.
``test=table_access``     Reset values, strobes on each table, the reserved
                          descriptor bit, ``apb_paddr[1:0]``, CTRL strobes
                          and fields, table access while enabled, 15
                          unmapped addresses, writes to read-only registers,
                          counters, clear and its strobe, INSTALLS while
                          disabled. Then 150 spikes of an empty list, during
                          which every STATUS read that falls within a run
                          of acceptances at every edge must give idle = 0.
``test=wrap``             Segment {1020, 8}, descending segments, a list       DR-5
                          across address 1,023, weight index wrap, a count
                          of 1,030, empty segments and ignored bits, then a
                          readback of every loaded word.
========================  ===================================================  ==================

The throughput figure is the number of updates taken at all bank ports divided
by the number of cycles from the first such transfer to the last, as the
interface specification, section 6.4, defines it. The latency figure counts
rising edges of ``clk`` from the acceptance of a spike to the transfer of its
first update.

Case H7 of the protocol models has one to four ``clk`` edges in a ``pclk``
period, below the three that the interface specification, section 8,
requires. It documents that clock assumption and has no bench case, since the
bench runs the clocks at their specified periods.

4. Results
==========

The sign-off bench check of run R41 (commit b83283a) gave the results below.
All twelve runs pass.

========================  ======  ================================
Run                       Result  Figure
========================  ======  ================================
``test=workload``         pass    ``updates_per_cycle`` 8.0000
``test=latency``          pass    ``latency_cycles`` 10
``test=bitmap``           pass
``test=random +seed=1``   pass
``test=random +seed=2``   pass
``test=collision``        pass
``test=backpressure``     pass
``test=core_reset``       pass
``test=apb_reset``        pass
``test=table_reset``      pass
``test=table_access``     pass
``test=wrap``             pass
========================  ======  ================================

``test=workload`` streams 52 sections, and every section reaches W on its
own, including the lists whose weights start off a word boundary. Before the
weight fetch was changed, the list of source 48 (alternating 9 and 1 targets,
136 in all, weight base 7,722) gave 7.56 updates a cycle streamed on its own.
The latency figure is set by a bitmap list whose first map word is empty.

In run R21 (RTL of commit a1e0e1c), an enable write cut by a 4.1 ns
``rst_n`` pulse 2.9 ns into its setup phase
ends with ``apb_pslverr`` and is carried out after the reset at 3 of the 5
``clk`` offsets. The interface specification, section 9.1, allows this for a
write that ends with an error, so ``test=core_reset`` reads CTRL back and
holds ``spk_ready`` to the value read.

.. code-block:: text

   25 enable writes ended with pslverr, 3 of them carried out

With every run passing on the RTL of commit a1e0e1c, the bench caught all 30
mutants drawn over all modules and all 20 in control logic, and no mutant
survives. Two control mutants (93 and 103) were set aside as changing only
idle RAM pins or reads that no output uses, and were drawn again. In run R41
the bench caught 28 of 30 and all 20 in control logic. Its survivors are
mutant 6, a bit of the window that a list takes from the capture register,
which the rate bench's capture streams catch (section 10), and mutant 21,
``read_pending`` never reset, which earlier draws numbered 22 (section 9).

Three checks were added for survivors of this and earlier draws. The
STATUS.idle reads in ``test=table_access`` catch an idle flag that ignores a
spike held before the expander. The section rates of ``test=workload`` catch
a delayed first tail read of a list (mutant 18). The bound on sections of
one-group lists in ``test=workload`` catches mutant 28, which counts an extra
head read in flight in the weight aligner, so that its head queue admits one
list fewer. With the mutant the sections of one-group lists fall below W: the 48
spikes of source 35 take 49 cycles and the 64 spikes of the last section take
65 (7.84 and 7.88 updates a cycle), against one cycle a spike without it.

5. Case files
=============

A case file is read with ``$readmemh``. Its first line states that it was
written by ``model/gen_cases.py``. The first word is 0x5CD00001, and sections
follow until the end section. Each section starts with a header word, whose
bits [31:24] hold the tag and [23:0] the count, and a parameter word. The
sections are listed below.

======  ===========  ===================  ================================================
Tag     Section      Parameter            Payload
======  ===========  ===================  ================================================
0x01    table        first byte address   count words for consecutive word addresses
0x02    spikes       0                    two words a spike, the spike word and its
                                          update count
0x03    expect       bank                 count updates in arrival order
0x04    collisions   lanes                two words a spike, the fewest and the most
                                          collision cycles
0xFF    end          0                    none
======  ===========  ===================  ================================================

The fields of the spike word and of an expected update are given below.

===========  =======  =====================================================
Word         Bits     Field
===========  =======  =====================================================
spike        [9:0]    source neuron
spike        [13:10]  timestep
spike        [14]     the list has more map words than set mask bits
spike        [15]     quiet point after this spike
spike        [16]     accepted at the edge after the previous spike
spike        [17]     first spike of a section of the throughput stream
update       [5:0]    neuron index in the bank
update       [9:6]    weight
update       [13:10]  timestep
update       [29:14]  number of the spike in the case
===========  =======  =====================================================

6. Limits
=========

The runs do not reach the counters' saturation at 0xFFFFFFFF, which needs
2^32 events. The cycle in
which a clear reaches the core cannot be seen at the ports, so the rule that
a clear wins over an event of the same cycle is checked only through the
ranges of section 2. The bound on ``spk_ready`` after a disabling write is
checked from the end of the transfer, which the decoder reaches about 10
cycles after ``spk_ready`` falls. Scan is held off throughout, so the scan
paths and the table guard in shift mode are left to the scan simulation.
Runs known to fail are listed with their reason in ``signoff/pending``.

The 10-cycle latency bound of the interface specification, section 6.4,
covers lists whose first two words emit a target. A list whose first target
lies behind words that emit nothing is bound there by the word m of that
target: 10 + m/2 cycles for a run-length list, whose words are read two a
cycle, and 9 + m for a bitmap list, whose map words are expanded one a cycle.
A probe gave 11 cycles for a list of four segments of count 0 before a
one-target segment (bound 12), 19 cycles for twenty such segments (bound 20),
and 11 cycles for a bitmap list with two empty map words before its first
target (bound 12). ``test=latency`` leaves such lists out, and no bench
checks the bound on m.

7. Netlist simulations
======================

Two further benches run on the placed netlist after scan stitching, with the
kit's cell models, and are part of CI. Each is also run on a broken input that
it must reject. ``make signoff`` runs both again on the routed netlist, whose
scan paths then hold the hold-fixing delay cells.

=====================  ======================================================  ===============================
Bench                  Check                                                   Broken input
=====================  ======================================================  ===============================
``scd_xcheck_tb``      four-state start, both resets pulsed; no control        a control register without its
                       output (``spk_ready``, ``bank_valid``, ``apb_pready``,  reset
                       ``apb_pslverr``, ``scan_out``) is unknown for 400
                       cycles, on the RTL and on the netlist
``scd_scan_tb``        tables loaded over APB, a pattern shifted through all   two scan-data inputs swapped in
                       eight chains at 50 ns, each output after exactly its    one chain
                       chain's length, then every word of all eight macros
                       unchanged (design review DR-9)
=====================  ======================================================  ===============================

The first run of the four-state bench on the netlist found ``scan_out``
unknown after reset, because every chain ended on a flop without a reset. The
stitching now ends each chain on a flop with an asynchronous reset or set.

8. Table ports
==============

Each table memory is used on port 0 alone (plan section 3), and three more
benches of the project's own cover that change. They run in CI in the
simulator, each with a broken copy of the RTL that it must reject.

=====================  ======================================================  ===============================
Bench                  Check                                                   Broken input
=====================  ======================================================  ===============================
``scd_pins_tb``        four-state start, both resets; at every edge after      port 1's chip select tied
                       reset each macro's ``csb1`` is high and ``clk1`` low,   active; ``scan_mode`` no longer
                       and ``csb0`` stays high in scan mode through a table    holding port 0's chip select
                       read and a spike; on the RTL and the placed netlist     off
``scd_disable_tb``     160 rounds in which CTRL.enable is written to 0 at 16   the port selected by a
                       ``clk`` phases while a spike is offered 0 to 9 cycles   registered table mode (disabled
                       later; every accepted spike delivers exactly its        and idle), as first built
                       updates, and ``spk_ready`` is low 2 cycles after the
                       write reaches the core
``scd_tb``             the locked bench, ``test=workload`` and                 the port select inverted
                       ``test=table_access``
=====================  ======================================================  ===============================

Port 1 never samples while its clock is held low, so no output of the block
shows a change of its tie-off and the locked bench cannot catch one. The
macro pin bench judges the pins instead.

9. Resets alone
===============

Two more benches of the project's own apply one reset at a time in the middle
of transfers and traffic. They run in CI in the simulator
(``make reset-core reset-apb``), each with a broken copy of the RTL that it
must reject (``make reset-core-bad reset-apb-bad``).

Each round stretches one ``pclk`` period so that a ``pclk`` edge falls at one
of 16 phases of ``clk``, 0.78 ns apart, and releases the reset 1.7 to 38.8 ns
after a ``pclk`` edge in 16 steps, so the reset ends at 64 distinct phases of
the two clocks in each bench. The first transfer after the rise has its setup
phase driven at the rise itself, or as soon as an open transfer ends. The
benches check the interface specification, sections 8 and 9, as listed
below.

=====================  ======================================================  ===============================
Bench                  Sweep and check                                         Broken input
=====================  ======================================================  ===============================
``scd_reset_core_tb``  128 rounds of ``rst_n`` alone, ``presetn`` high, with   the APB side's core-reset flag
                       a table read, a table write or a CTRL read in traffic   taken through one stage instead
                       (random ``bank_ready``) open at the fall, or an idle    of two
                       bus whose first read starts after the second ``pclk``
                       edge. Half of the rounds step the fall through the
                       transfer in 19.1 ns steps with pulses of 3 to 340 ns,
                       and half step it through the access phase in 9.7 ns
                       steps with pulses of 3 to 27 ns. A spike is offered
                       from the first ``clk`` cycle after the core's
                       synchronizer releases. ``spk_ready`` and
                       ``bank_valid`` are low until the enable write starts,
                       CTRL, STATUS and four counters read their reset
                       values, no update in flight arrives, a cut write
                       either took effect or not and its table block is
                       otherwise unchanged, every read without error returns
                       its word, a transfer that starts in reset or within 2
                       cycles of the rise ends with ``apb_pslverr``, so does
                       one whose setup edge follows the fall, and one that
                       starts 5 cycles after the rise is carried out. Every
                       transfer keeps its bound, and the spike taken after
                       the enable gives exactly its updates.
``scd_reset_apb_tb``   64 rounds of ``presetn`` alone, ``rst_n`` high: a       the transfer registers reset at
                       register read in traffic, or a table write with the     the next ``pclk`` edge instead
                       block disabled, open at the fall. In traffic, every     of at once
                       ``bank_ready`` is held low until the decoder stalls on
                       64 or more waiting updates, and all are raised at the
                       fall. Half of the rounds step the fall through the
                       transfer, and half place it 1.3 to 36.6 ns into the
                       cycle in which ``apb_pready`` is high.
                       ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are
                       0 while ``presetn`` is low, at least one update
                       leaves during every pulse that spans a ``clk`` edge,
                       the first transfer is carried out within 24 cycles,
                       CTRL and the tables keep their values, SPIKES and
                       UPDATES match the spikes and updates seen, and the
                       other counters never fall. An abandoned write reads
                       back old or new at once and the same later, and its
                       table block is otherwise unchanged.
=====================  ======================================================  ===============================

On the RTL both benches pass in about a second each. With its broken input
the core reset bench fails in 37 of the 128 rounds, among them 16 of the 32
whose first read starts after the second ``pclk`` edge, since the APB side
then sees the reset end one cycle early and carries the read out. In the
other 16 of those rounds ``rst_n`` rose so shortly before a ``pclk`` edge
that the core's synchronizer releases the flag only after that edge, which
hides the missing stage. The APB reset
bench fails in 36 of the 64 rounds, every round in which ``presetn`` falls
while ``apb_pready`` is high. The first error of each is given below.

.. code-block:: text

   ERROR at 61315.150 ns: round 0, read at 2098 started 1.98 pclk cycles after rst_n rose ended without pslverr
   ERROR at 195237.891 ns: round 18, apb_pready 1, apb_pslverr 0, apb_prdata 00000800 while presetn is low, just after its fall

The sign-off draw of mutants on this RTL leaves one survivor, mutant 22,
which keeps ``read_pending`` through a core reset.
``tests/cases/read_pending_no_reset.patch`` makes that mutant, and
``make reset-core-read-pending`` runs the core reset bench on it. The bench
passes. In 7 of the 128 rounds ``rst_n`` fell while a table read was pending
in the core (rounds 16, 20, 24, 80, 84, 88 and 92), and in rounds 16 and 80
the mutant raised ``ack`` 30.4 and 38.7 ns after ``rst_n`` rose, as an
inspection of the internal signals showed. The APB side's core-reset flag is
set at the fall of ``rst_n`` and passes the same two ``pclk`` stages as
``ack``, so it ended both transfers with ``apb_pslverr`` first, as on the
RTL and as the interface specification requires for a transfer that the core
had not answered before the reset. No port shows the difference, so the
mutant is taken as equivalent, which no tool has proved. The reset benches
are not among the benches of the sign-off mutant draw.

One check of ``test=apb_reset`` requires an update to leave during an APB
reset pulse while 32 or more are outstanding, and it depends on the phase of
the traffic (``runs/r18_port0_court.rst``, run B1). ``scd_reset_apb_tb``
checks the same rule independent of that phase. The locked bench is
unchanged for this release, so its check stays as it is.

10. Stream rate, stopped clock and table write
==============================================

Three more benches of the project's own run in CI in the simulator
(``make rate-stream clock-stop table-write-reset``), each with a broken copy
of the RTL that it must reject (``make rate-stream-bad clock-stop-bad
table-write-reset-bad``). Each runs in about a second.

``scd_rate_tb`` measures the sustained rate of the interface specification,
section 6.4, at W = 8. Its default stream runs on the four run-length lists
below, and the other streams are described at the end of this section. Every segment
starts in the bank after the last target of the segment before, every two
consecutive words hold at least 8 targets, every list holds a multiple of 8
targets, and no weight base is a multiple of 8. Each word is given as its
first target and count.

======  ===========  =========  ==============================================
Source  Weight base  List base  Words
======  ===========  =========  ==============================================
195     6,247        39         (253, 50), (159, 6)
306     15,044       56         (937, 40)
232     1,980        42         (508, 1), (77, 7), (484, 1), (645, 7),
                                (588, 1), (157, 7), (468, 1), (293, 7)
84      1,876        20         (798, 4), (402, 4), (310, 4), (730, 4),
                                (158, 4), (258, 4)
======  ===========  =========  ==============================================

The benches check the interface specification, sections 6.4 and 9.1, and
the rule that no port accepts a transfer while the logic behind it is in
reset, as listed below.

=============================  ======================================================  ===============================
Bench                          Sweep and check                                         Broken input
=============================  ======================================================  ===============================
``scd_rate_tb``                With the block enabled and idle and every               the head read of a later spike
                               ``bank_ready`` high, a spike is offered at every        overriding the tail reads of
                               edge, sources 195, 306, 195, 232, 84 and 306 three      the list that takes over the
                               times over. Every update must match its target,         weight fetch
                               weight and timestep, the 744 updates must take
                               exactly 93 cycles from the first transfer to the
                               last, and every cycle in between must carry 8.
                               SPIKES, UPDATES, COLLISIONS and FULLSTALLS then read
                               18, 744, 0 and 0.
``scd_clock_stop_tb``          1,620 cases in which ``clk`` stops low, ``rst_n`` is    the APB side's core-reset flag
                               low for 1 to 4 ``pclk`` cycles, a CTRL read, STATUS     taken from the ``rst_n`` pin
                               read or CTRL write starts 5 to 9 cycles after the       instead of the core's own reset
                               rise, and ``clk`` restarts at 80 MHz 4 to 30 cycles
                               after that. The transfer must complete within 24
                               ``pclk`` cycles of the restart, either carried out
                               or with ``apb_pslverr``, and is never carried out
                               before the restart. A read without error returns its
                               register, and CTRL reads 1 after a write carried out
                               and 0 after one that ended with ``apb_pslverr``. A
                               CTRL and a STATUS read 5 cycles after the core
                               leaves reset must be carried out. A transfer still
                               open 64 cycles after the restart is reported as hung,
                               and both resets then clear the bus for the next case.
``scd_table_write_reset_tb``   With the block disabled and idle after a lookup of      port 0's address selected by the
                               source 0x3D4, which leaves P0's datapath address at     table strobe, which the core
                               0x1EA, the descriptor of source 0x02A (P0 word 0x015)   reset clears at once
                               is written while ``rst_n`` falls in 0.25 ns steps from
                               the setup phase to the end of the transfer, as timed
                               by a write without reset, with ``pclk`` at one phase
                               of ``clk`` (957 rounds). At P0's pins, ``addr0``,
                               ``din0`` and ``wmask0`` must hold from the ``clk0``
                               edge after which ``csb0`` and ``web0`` are both low
                               until the next rising edge. The word then reads back
                               new after a write without error and old or new after
                               ``apb_pslverr``, and every other P0 word, read in the
                               macro model, is unchanged. Every loaded word is read
                               back at the end.
=============================  ======================================================  ===============================

The write is presented at P0's pins for one 12.5 ns period, so 50 rounds of
the table write bench assert ``rst_n`` inside it, the last 0.15 ns before the
capture edge, and the bench fails when none does. The macro model registers
its inputs at the edge, so it cannot show a write to a word that was not
addressed, and the pins are judged instead.

On its broken input each bench fails with the first errors below. The rate
bench counts 96 cycles for the 744 updates (7.75 a cycle), with no update in
three cycles, and the clock stop bench finds 1,548 of the 1,620 transfers
hung. The 72 that complete are those in which ``clk`` restarts before the APB
side raises its request.

.. code-block:: text

   ERROR at 27968.750 ns: stream cycle 3 at 26756.250 ns carries 0 updates, expected 8, after 24 updates of spike 0 (source 195)
   ERROR at 27968.750 ns: 744 updates took 96 cycles from the first transfer to the last, expected 93
   ERROR at 7908.310 ns: case 3 (rst_n low 1 pclk cycles, CTRL read 5 cycles after the rise, clk restarted 7 cycles later): apb_pready still 0 64 pclk cycles after clk restarted
   ERROR at 691156.350 ns: round 334 (rst_n fell 83.50 ns after the setup phase): addr0 left the write address 015 for 1ea with csb0 1 web0 1, 12.40 ns before the capture edge

The rate bench has seven more streams, chosen with ``+stream=NAME``. Each is
judged as the default stream is: every update must match its target, weight
and timestep, the updates must take exactly one cycle for every 8 from the
first transfer to the last, every cycle in between must carry 8, and the
counters must read the spikes and updates of the stream with no collision
and no full queue. The streams start with the block enabled and idle, and
their lists are given below.

==============  ======  ===========  =========  ==========================================
Stream          Source  Weight base  List base  Words
==============  ======  ===========  =========  ==========================================
capture         17      0            100        (100, 4), (200, 4), (300, 8)
capture         418     40           110        (517, 8)
capture         645     72           120        (734, 8)
capture-offset  17      1            100        (100, 4), (200, 4), (300, 4), (400, 4),
                                                (500, 4), (600, 4)
capture-offset  418     40           110        (517, 8)
capture-offset  645     72           120        (734, 8)
drop            831     3,354        582        (158, 12), (362, 4), (814, 16)
drop            314     8,519        570        (383, 5), (36, 3), (327, 5), (268, 3),
                                                (591, 5), (996, 5), (537, 6)
drop            263     7,380        591        (317, 5), (658, 5), (759, 8), (351, 3),
                                                (882, 5), (279, 3), (186, 3)
idle-overrun    701     5,113        510        (600, 32)
==============  ======  ===========  =========  ==========================================

Both capture streams offer source 17 once and then sources 418 and 645 in
turn, four times each. In them the first group of a list is taken before
its head words have reached the head queue, so its window comes straight
from the weight capture register (plan section 4.4). A probe on the aligner
counts these starts, and each capture stream fails when there is none. The
probe names signals inside the aligner, so it is compiled only into the
capture runs (``make rate-capture``), which run in CI. Their broken input
inverts bit 15 of the low capture register word in that window
(``make mutant-start-window``), which turns the weight of update 3 of every
list that starts from the capture register from 2 to 10.

The drop stream offers sources 831, 831, 314 and 263. The list of source 314
reads four weight words beyond its end, and the fourth group of source 263 is
the first that needs a word beyond its head. That group must not wait. The
stream runs in CI (``make rate-drop``). Its broken input drops at most two
old words a cycle, on which that group waits one cycle and the stream takes
17 cycles (``make rate-drop-bad``).

The overrun, idle-overrun and odd-words streams use lists in which each
segment starts 64 targets after the end of the segment before, and so in the
bank after its last target. Their lists are given below by the first target
of the first segment and the counts of all segments.

=============  ======  ===========  =========  ============  ========================
Stream         Source  Weight base  List base  First target  Counts
=============  ======  ===========  =========  ============  ========================
overrun        37      2,049        300        5             4, 4, 4, 4, 4, 12, 0
overrun        158     2,089        307        102           4, 4, 4, 4, 4, 12, 0
overrun        279     2,129        314        199           4, 4, 4, 4, 4, 12, 0
overrun        400     2,169        321        296           4, 4, 4, 4, 4, 12, 0
overrun        521     2,209        328        393           4, 4, 4, 4, 4, 12, 0
overrun        642     2,249        335        490           4, 4, 4, 4, 4, 12, 0
overrun        763     2,289        342        587           4, 4, 4, 4, 4, 12, 0
overrun        884     2,329        349        684           4, 4, 4, 4, 4, 12, 0
overrun        1005    2,369        356        781           4, 4, 4, 4, 4, 12, 0
overrun        102     2,409        363        878           4, 4, 4, 4, 4, 12, 0
idle-overrun   700     5,001        500        33            4, 4, 4, 4, 4, 12, 0
odd-words      811     9,001        600        40            0, 8, 0
odd-words      822     9,043        603        250           0, 8, 0
odd-words      833     9,085        606        460           0, 8, 0
odd-words      844     9,128        609        670           0, 8, 0
odd-words-5    855     9,201        620        20            0, 8, 0, 8, 0
odd-words-5    866     9,251        625        330           0, 8, 0, 8, 0
odd-words-5    877     9,301        630        640           0, 8, 0, 8, 0
odd-words-5    888     9,344        635        950           0, 8, 0, 8, 0
=============  ======  ===========  =========  ============  ========================

The overrun stream offers its ten sources once each, in the order above.
Every list holds 32 targets from a weight base of 1 mod 8, so it needs five
weight words, and its empty last word keeps it from being fully counted until
the end. Each list therefore reads words beyond its end, which must be
dropped before the fourth group of the next list. Its broken input is
release 1.4's weight aligner, on which the overrun stream takes 45 cycles
for its 320 updates (``make rate-overrun-bad``). With either the read order
or the faster drop alone it keeps the rate.

The idle-overrun stream offers source 700, and source 701 only 100 cycles
after the last update of source 700. Each of the two bursts is judged on its
own, from its first transfer to its last. In the gap STATUS is read over APB
and must read idle, and the read must end within the gap. After the stream
the block is disabled, STATUS must again read idle, and every loaded table
word is read back and compared. The broken input counts the aligner as busy
while its tail queue holds words (``make rate-idle-overrun-bad``), so the
words read beyond the end of the first list keep STATUS.idle at 0 and every
table read after the stream ends with ``apb_pslverr``.

The odd-words stream offers sources 811, 822, 833 and 844 four times over,
and the odd-words-5 stream sources 855, 866, 877 and 888 twice over. Their
lists meet the two-word condition of the interface specification, section
6.4, as every two consecutive words hold 8 targets, but not its condition on
list length, which asks 16 targets of a three-word list and 24 of a
five-word one. Their figures below match a list sequencer that reads two
words a cycle, empty words included. They fail on the RTL and are listed as
a miss of the requirements' rate on such lists.

The overrun streams run in CI with ``make rate-overrun`` and ``make
rate-idle-overrun``. The odd-words streams run with ``make rate-odd-words``,
outside CI.

On the RTL of commit 2d6eb28 the streams give the figures below.

==============  ======  =======  ======  ==============  =======
Stream          Spikes  Updates  Cycles  Capture starts  Verdict
==============  ======  =======  ======  ==============  =======
given           18      744      93      not probed      pass
capture         9       80       10      7               pass
capture-offset  9       88       11      8               pass
drop            4       128      16      not probed      pass
overrun         10      320      40      not probed      pass
idle-overrun    2       64       4, 4    not probed      pass
odd-words       16      128      31      not probed      fail
odd-words-5     8       128      23      not probed      fail
==============  ======  =======  ======  ==============  =======

The idle-overrun stream reads STATUS as 0x801 in the gap and reads every
table word back. Before the faster drop, the drop stream took 17 cycles
(7.5294 updates a cycle), and the second burst of the idle-overrun stream 5
cycles (6.4000), because the words that source 700 read beyond its end
stayed in the tail queue through the gap and were dropped only once source
701 had started.

The odd-words streams give one list every two cycles on three-word lists
(4.1290 updates a cycle, 15 empty cycles) and two groups every three cycles
on five-word lists (5.5652 updates a cycle, 7 empty cycles). The first errors
of each are the following.

.. code-block:: text

   ERROR at 14993.750 ns: stream cycle 1 at 14568.750 ns carries 0 updates, expected 8, after 8 updates of spike 0 (source 811)
   ERROR at 14993.750 ns: 128 updates took 31 cycles from the first transfer to the last, expected 16
   ERROR at 21856.250 ns: stream cycle 2 at 21543.750 ns carries 0 updates, expected 8, after 16 updates of spike 0 (source 855)
   ERROR at 21856.250 ns: 128 updates took 23 cycles from the first transfer to the last, expected 16

With the broken input both capture streams keep the rate and fail on the
weights, the first error of each being the following.

.. code-block:: text

   ERROR at 8193.750 ns: bank 1, spike 2 (source 645) update 3: expected index 46 weight 2 ts 13, seen index 46 weight 10 ts 13
   ERROR at 11081.250 ns: bank 8, spike 1 (source 418) update 3: expected index 32 weight 2 ts 8, seen index 32 weight 10 ts 8
