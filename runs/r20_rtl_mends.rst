.. ===========================================================================
.. r20_rtl_mends.rst : layout of the mended RTL and the trunk repair
.. ===========================================================================

=======================================
Run record 20: the mended RTL laid out
=======================================

1. Cause
========

Three defects of the RTL were mended after release 1.4, and the block was
laid out again once with all three (plan sections 3, 4.4 and 6):

* the weight fetch let a head read of a later spike override every tail
  read, so a list that took over the fetch read its fifth and sixth words
  late, and the aligner dropped old words at most two a cycle. The bench's
  workload gave 7.9975 updates a cycle and the 18-spike stream of four lists
  96 cycles for 744 updates;
* the APB side took the core reset from the ``rst_n`` pin, so a transfer
  issued while a stopped ``clk`` still held the core in reset waited for an
  acknowledge that never came once ``clk`` ran;
* port 0's address mux followed the table strobe, which a core reset clears
  asynchronously, so a write cut by a reset could move to the datapath's
  read address inside the macro's setup window.

The layout of the 0.16 ns tree aim (runs CK35 and CK35S2, record 19) had
not finished its trunk repair. Each round routed every narrowed trunk in a
pass of its own, about 10 minutes a round on a tree of about 190 trunk nets.

2. Flow changes
===============

The trunk repair now routes every narrowed trunk of a round in one pass of
the router. The tree aim went back to 0.19 ns at the register pins, which
gives a tree of 112 trunk nets, and the routed repair mends any clock net
whose loads read over 0.38 ns. Run TN35S2 tried both on the RTL before the
mends (commit 9600804 with the new trunk repair):

::

    narrowed trunk segments after 16 rounds: 0 nets, 0.0 um (from 12 nets, 537.8 um)
    func   pins   9551  nets   802  SRAM clock pins  8  worst 0.3702 ns at clkbuf_leaf_84_clk/A
    CLOCK TRANSITION PASS at ss_100C_1v60

Sign-off read setup +0.803 ns and hold +0.161 ns on it. Run RM1 laid out
the first two mends (commit 5baada9) and left two trunks of 10.1 um going
back and forth after 16 rounds of about a minute, so the stage now has 32
rounds.

3. Runs
=======

The table gives the flow's figures after the routed repair, and sign-off's
where it ran.

========  =======  ====  ===================  ======================  ==================  ==============
Run       Commit   Seed  Setup / hold, flow   Setup / hold, sign-off  Trunk repair        Clock pins, ss
========  =======  ====  ===================  ======================  ==================  ==============
TN35      9600804  1     ..                   ..                      ..                  ..
TN35S2    9600804  2     +0.785 / +0.164 ns   +0.803 / +0.161 ns      12 nets to 0 in 16  0.370 ns
                                                                      rounds
RM1       5baada9  2     +0.046 / +0.162 ns   ..                      17 nets to 2 in 16  ..
                                                                      rounds
H1        b83283a  1     +0.099 / +0.153 ns   +0.152 / +0.157 ns      9 nets to 0 in 9    0.381 ns
                                                                      rounds
R41       b83283a  2     +0.046 / +0.111 ns   +0.392 / +0.104 ns      10 nets to 0 in 29  0.356 ns
                                                                      rounds
========  =======  ====  ===================  ======================  ==================  ==============

Run TN35 stopped in global routing with 11,174 tracks of overflow at the
east edge of the band, up to 242% near (2125.2, 1035.0) um; the first seed
at the 0.19 ns aim has not been tried again on the old RTL. In run RM1 the
routed repair took setup from +0.761 ns after detailed routing to +0.046 ns:
it mended five clock nets, and the hold repair of the same rounds put two
delay buffers on the worst path, from the aligner's lane targets to the
valid flag of bank queue 12, whose capture clock arrives 1.42 ns before the
launch clock.

Run H1 receives ``clk`` in the band 0.451 ns after the court (``make
clock-regions``), against 0.117 ns in run TN35S2, so the band's arrival
still follows the placement of the tree.

Run CT2 is sign-off 1.6d's electrical group alone on run R41's build, with
the constraints' ``set_max_transition -clock_path`` set to 0.3 ns in a
scratch copy of the constraints. The group passed with no pin over, and
named the SRAM write masks as the worst slews (0.2969 ns at ss against
0.8 ns), while the project's check reads R41's clock pins up to 0.356 ns.
The timer still leaves the clock-path limit unapplied, so the ``tool:`` row
of the pending list stands.

4. Record run
=============

Run R41 is ``make signoff SIGNOFF_ARGS=--record`` of commit b83283a from a
clean checkout and an empty build folder, with placement and routing on 4
threads. The layout took 53 minutes and the sign-off run 13. Every project
check passed, and sign-off gave SIGNOFF OPEN with the die-area goal alone
open:

::

    PASS  bench        16 of 16 items passed, 21 s
    PASS  crossings    9 of 9 items passed, 78 s
    PASS  electrical   19 of 19 items passed, 93 s
    PASS  slack        45 of 45 items passed, 97 s
    PASS  lvs          10 of 10 items passed, 497 s
    PASS  drc          3 of 3 items passed, 757 s
    OPEN  goals        2 of 3 items passed, 0 s
    SIGNOFF OPEN scd (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check found no locked files beside that checkout and had nothing to
compare. ``signoff lock`` passes in the project's own tree. The bench's
workload gave ``78024 updates in 9753 cycles at 8 lanes`` (8.0000 a cycle),
and its section of spikes 717 to 720 544 updates in 68 cycles. The trunk
listing found 87 trunk nets and 453 leaf nets, every trunk segment on met3
or met4 at twice the default width and spacing, after 29 rounds of the
trunk repair (10 nets and 599.7 um narrowed at the start). The clock
transition check read every clock pin at 0.356 ns or less at ss
(``clock_repeater38202/A``), 0.229 ns at tt and 0.170 ns at ff.

The band receives ``clk`` 0.320 ns after the court at ss, against the plan's
0.1 ns, with a mean latency of 2.68 ns in the court.

======================  ======================  ================
Figure                  Run R38 (release 1.4)   Run R41
======================  ======================  ================
Setup slack, ss         +0.605 ns               +0.392 ns
Hold slack, ff          +0.112 ns               +0.104 ns
Worst clock pin, ss     0.494 ns (run CT1)      0.356 ns
Trunk nets              101                     87
Placed cells            42,084                  43,003
Outline                 3,398,820 um2           3,390,470 um2
Workload rate           7.9975 a cycle          8.0000 a cycle
Power                   104.8 mW                100.0 mW
======================  ======================  ================

5. Unchecked and open
=====================

* The first seed was laid out at the final commit in the flow only (run H1);
  sign-off's slack, electrical and clock groups and the clock transition
  check passed on it, the other groups were not run.
* The band's clock arrival misses the plan's 0.1 ns in every run (0.117 to
  0.451 ns).
* Lists with more words than their targets fill at two words a cycle, such
  as 0, 8 and 0 targets, give 4.1290 updates a cycle (``make
  rate-odd-words``, design review DR-78). The interface specification,
  section 6.4, now states the condition on list length.
* Run TN35's global routing overflow with the first seed on the RTL before
  the mends was not looked into further.
