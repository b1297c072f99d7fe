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
bank, the update count and format-error flag of every spike, and the collision
cycles of every spike at 4 to 8 lanes. ``model/gen_cases.py`` builds each case
with fixed seeds and writes the tables, the spikes and the model's results to
``tests/cases``. ``model/test_model.py`` checks the model against examples
worked by hand from the interface specification.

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
                         ``rst_n`` until an enable write starts.
CTRL                     ``spk_ready`` is low after a write of enable = 0 has
                         completed.
APB                      ``apb_pslverr`` is high only with ``apb_pready``, and
                         ``apb_prdata`` is 0 except in the cycle that ends a read
                         without error.
APB reset                ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0
                         while ``presetn`` is low.
APB transfer             Without a reset every transfer completes within 16
                         ``pclk`` cycles of its setup phase, and near a reset
                         within 8 more.
Core reset and APB       The outcome of each transfer follows the interface
                         specification, section 9.1, from the times at which
                         ``rst_n`` fell and rose. A transfer that is open when
                         ``rst_n`` falls may still end without error if its
                         response was already on its way, and a read that ends
                         without error returns the addressed word.
Tables                   Every table read that ends without error returns the
                         word that the bench last wrote. After a write that may
                         or may not have taken effect, the next read must return
                         the old or the new word, and every later read the same.
=======================  ==========================================================

At the quiet points that a case marks, the bench waits until the updates of
every accepted spike have arrived and STATUS.idle is 1. It then compares the
counters with the model and clears them. SPIKES and UPDATES are compared in
every run. COLLISIONS must equal the model's sum, and FULLSTALLS must be 0,
when every ``bank_ready`` was high since the last clear. INSTALLS must equal
the bench's own count of edges with ``spk_valid`` high and ``spk_ready`` low.
STATUS.format must equal the model's flag and STATUS.lanes must not change.

3. Runs
=======

The bench has the twelve runs below. The findings are those of the Olomao-SCD
design review (DR and SR) and the cases of the protocol models, section 5
(H and P).

========================  ===================================================  ==================
Run                       Cover                                                Findings
========================  ===================================================  ==================
``test=workload``         Back-to-back stream of run-length lists with         DR-2, DR-3, DR-11
                          segments of 4, 12, 20, 37 to 250 and alternating
                          9 and 1, each segment starting in the bank after
                          the previous one, every list a multiple of W
                          targets, every ``bank_ready`` high. Lists of one
                          group must be accepted at every edge. Prints
                          ``FIGURE updates_per_cycle`` and fails below
                          0.95 W.
``test=latency``          Single spikes into an idle block, run-length and  
                          bitmap lists. Prints ``FIGURE latency_cycles``
                          as the largest and fails above 10.
``test=bitmap``           Full, sparse and empty windows, windows 0 and 31, 
                          a list across address 1,023, missing map words,
                          a mask alone, an empty list, extra map words
                          setting STATUS.format and its clear.
``test=random +seed=N``   Two runs, with seeds 1 and 2 and a case of their     DR-1
                          own each. Random run-length and bitmap lists
                          against the model, with collisions, random
                          ``bank_ready``, spike gaps, enable changes during
                          traffic and counter reads bounded by the traffic
                          seen.
``test=collision``        Groups that repeat a bank, the DR-1 window at        DR-1, P1
                          W = 8, partial grants. COLLISIONS is exact with
                          every ``bank_ready`` high, then random.
``test=backpressure``     With bank 0 held low, its queue takes exactly 16     DR-1, P2
                          updates, a lane on a free bank passes the stalled
                          lane, the next list waits, STATUS.idle is 0,
                          FULLSTALLS rises one a cycle, and table access is
                          refused while disabled and busy. Then random
                          banks are held until the decoder stops.
``test=core_reset``       Core reset in mid-traffic during a read, access      DR-6, SR-2, SR-3,
                          in reset and in the first cycle after it, a spike    H1, H2, H3
                          offered throughout, CTRL and counters cleared,
                          traffic on the kept tables. Then 120 back-to-back
                          read, write, read, read sequences across pulses of
                          2 to 61 ns, enable writes cut by a reset and
                          enable writes that start just after ``rst_n``
                          rises.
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
                          disabled.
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

4. Case files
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
0x04    collisions   lanes                collision cycles of each spike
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
update       [5:0]    neuron index in the bank
update       [9:6]    weight
update       [13:10]  timestep
update       [29:14]  number of the spike in the case
===========  =======  =====================================================

5. Limits
=========

The runs do not reach the counters' saturation at 0xFFFFFFFF, and they do not
time a counter clear against a counter event in the same cycle. Scan is held
off throughout, so the scan paths and the table guard in shift mode are left
to the scan simulation. Runs known to fail are listed with their reason in
``tb/pending``.
