.. ===========================================================================
.. r19_clock_reach.rst : clock pin transitions, spare cells and seeds
.. ===========================================================================

=======================================
Run record 19: clock reach and spares
=======================================

1. Cause
========

The grade change limits every clock pin to 0.4 ns. Release 1.4's records
gave the limit as met at sign-off, but nothing had read it there. Run CT1
rebuilt release 1.4's layout (commit 7d77b58, second seed), whose sign-off
slack matched run R38's to the picosecond (+0.60512 ns setup, +0.11236 ns
hold), and read every clock pin in sign-off's own parasitics with the new
clock transition check. Nine pins were over the limit at ss, all inputs or
outputs of the tree's own buffers, and none at tt or ff:

::

    func   pins   9407  nets   730  SRAM clock pins  8  worst 0.4937 ns at clkbuf_leaf_10__00513_/A
    FAIL func   clkbuf_leaf_10__00513_/A                                     0.4937 ns
    FAIL func   clkbuf_3_5__f__00513_/Y                                      0.4895 ns
    FAIL func   clkbuf_4_6_0_clk/A                                           0.4236 ns
    CLOCK TRANSITION FAIL at ss_100C_1v60: 9

Sign-off's electrical group passed the same layout. It runs the timer's
check of slew limits, and that check holds a propagated clock pin to the
design's 0.8 ns and never to the constraints' ``set_max_transition
-clock_path 0.4``, which a session on the same files showed: the worst slew
check named a data pin against 0.8 ns, and with the 0.4 ns applied to the
data paths instead it failed at once. The reading of release 1.3's run
record was right (0.448 ns), and so was the flow's, which reads clock pins 3
to 7% over sign-off's. The gap is recorded as a ``tool:`` row in
``signoff/pending``, and the project's check stands in as a step of ``make
signoff``.

The tree builder aims its slew at the register pins (0.19 ns) and about
doubles it at the inputs of its own buffers, so they read up to 0.36 ns on
placement estimates, and routing adds 30 to 45% on the long nets into the
band and behind the lane payload's clock gate.

2. Trials of the tree
=====================

Runs CA0 to CA10 build the tree on run CT1's placement and read every clock
load pin on placement estimates at ss, without routing. CA0 is release
1.4's tree, CA1 the clock tree stage with repeaters after the tree at a
0.25 ns aim, CA2 to CA8 the tree builder with other options, and CA9 and
CA10 repeaters after the tree at 0.30 and 0.28 ns. The table gives the
worst load pin, the pins over 0.25 ns, the mean latency of a sample of 216
registers, and the SRAM clocks more than 0.30 ns late of their capture
registers.

=====  ==========================================  ========  ========  =========  ==========
Run    Tree                                        Worst ns  Pins over Latency    SRAM clocks
                                                             0.25 ns   mean ns    out of
                                                                                  window
=====  ==========================================  ========  ========  =========  ==========
CA0    aim 0.19 ns (release 1.4)                   0.362     633       2.398      0
CA2    aim 0.19, a buffer every 600 um at most     0.350     590       ..         0
CA3    aim 0.19, new cells at half their load      0.362     633       2.398      0
CA5    aim 0.13 ns                                 0.256     10        3.156      0
CA6    aim 0.19 scaled by 0.4/0.6                  0.259     37        ..         0
CA7    aim 0.13 with clock cells only              0.262     16        3.556      0
CA8    aim 0.12 ns                                 0.234     0         3.541      0
CA1    aim 0.19, repeaters after the tree (0.25)   0.309     1         ..         4 of 8
CA4    as CA1, then the tree evened out again      0.399     103       2.852      0
CA9    aim 0.19, repeaters after the tree (0.30)   0.302     468       2.710      0
CA10   aim 0.19, repeaters after the tree (0.28)   0.302     172       2.834      6
=====  ==========================================  ========  ========  =========  ==========

The only pin left over 0.30 ns in CA1, CA9 and CA10 is the root buffer's
input, which the constraints' driving cell at the ``clk`` port feeds. A
sharper aim costs latency, about 0.8 ns at 0.13 ns and 1.1 ns at 0.12 ns,
and repeaters after the tree move the arrival of the loads behind them:
CA9's latency spread from 2.40 to 3.04 ns, and CA1 put L0's clock 0.90 ns
late of its capture registers at ss.

3. Layout runs
==============

Each change was judged on both placement seeds from one commit. The table
gives the flow's figures after the routed repair or the trunk repair, and
sign-off's where it was run.

========  ==============================================  ====  ===============  ===================  ===================
Run       Change                                          Seed  Global route     Routed               Clock pins at ss
                                                                setup            (setup / hold)       (sign-off)
========  ==============================================  ====  ===============  ===================  ===================
CS35      aim 0.12 ns, repeaters after the tree (0.25)    1     -1.370 ns        stopped              ..
CS35S2    as CS35                                         2     -0.452 ns        -0.188 ns after      ..
                                                                                 detailed routing
CR35      aim 0.19, repeaters after the tree (0.30),      1     ..               stopped, P1 clock    ..
          spare cells                                                            +0.443 ns
CR35S2    as CR35                                         2     ..               stopped, P1 +0.389,  ..
                                                                                 W1 +0.348 ns
CN35      aim 0.19, drivers sized after the tree,         1     -0.702 ns        stopped for time     ..
          clock nets mended in the routed repair
CN35S2    as CN35                                         2     +0.498 ns        stopped for time     ..
CM35      as CN35 with the aim at 0.16 ns                 1     +0.734 ns        ..                   ..
CM35S2    as CM35                                         2     +0.235 ns        +0.199 / +0.049 ns   0.355 ns
                                                                                 (sign-off)
CK35      commit 93aa918: as CM35 with hold repair in     1     -0.145 ns        +0.058 / +0.165 ns   ..
          the routed rounds, repeaters clear of macros,                          (flow); 6 trunks
          a clock buffer in each spare cluster                                   narrowed after 17
                                                                                 rounds
CK35S2    as CK35                                         2     +0.390 ns        +0.084 / +0.147 ns   ..
                                                                                 (flow); 8 trunks
                                                                                 narrowed after 4
                                                                                 rounds
========  ==============================================  ====  ===============  ===================  ===================

The tree stage of CR35 and CR35S2 stops on an SRAM clock more than 0.30 ns
late of its capture registers, so repeaters moved to the routed repair,
which mends a clock net in the round that finds it and repairs hold with
it. In CM35S2 the routed repair mended five clock nets against 0.38 ns on
the flow's extraction, and every clock pin read 0.355 ns or less in
sign-off's parasitics at ss, 0.218 ns at tt and 0.163 ns at ff, the worst
at the root buffer's input. Its band received ``clk`` 0.172 ns after the
court, with the latency 0.77 ns longer than in run R38:

::

    region                 registers      min     mean      max vs court  levels
    court                       2141    3.550    3.641    3.727   +0.000   10-12
    east gap (band)             4032    3.691    3.812    4.045   +0.172      10
    channel B                    588    3.578    3.690    3.990   +0.050   10-13
    channel A                    779    3.557    3.651    4.426   +0.010   10-14

4. Spare cells
==============

The spares are created after global placement (plan section 9.1). On the
first placement with them the legalizer moved a spare 10.96 um at most, and
16 of the 18 spares that moved more than 5 um stood in the band, whose bank
fences were 72 to 85% full. The routed repair took every spare buffer out
as a buffer behind a tie, since ``remove_buffers`` removes named cells even
when they are kept from optimization, so the stage now passes over cells
kept from optimization. Equivalence of the placed netlist, the four-state
and scan shift benches of the placed netlist and the early sign-off run
passed with the first 420 spares in place.

5. The final configuration and the record run
=============================================

Runs CK35 and CK35S2 build commit 93aa918, the configuration that the
review left, on both seeds. Both closed the routed repair with no clock
pin over 0.38 ns on the flow's extraction and with setup and hold met:
+0.058 ns and +0.165 ns at ff on the first seed, whose routed repair
started from 300 slew and load violations and closed the mouth of channel
A after one retry, and +0.084 ns and +0.147 ns on the second. The first
seed no longer misses setup as in run R37. Neither finished the trunk
repair in the time of this release. The sharper aim gives the tree 179 to
194 trunk nets against 101 in run R38 and a mean latency of about 4.4 ns
at ss, and a round of the trunk repair took about 10 minutes. The first
seed went from 15 narrowed nets to 2 by the ninth round and back to 6
after the seventeenth, and the second from 24 to 8 by the fourth:

::

    narrowed nets by round, CK35    15 8 4 5 5 4 4 4 3 2 2 2 2 3 7 7 6 6
    narrowed nets by round, CK35S2  24 9 12 8 8

Run CM35S2, with 182 trunk nets, had ended the trunk repair with every
trunk at the rule after nine rounds. Run R40, ``make signoff
SIGNOFF_ARGS=--record`` of commit b62b71d from a clean checkout and an
empty build folder, followed run CK35S2 and was in the fourth round of the
trunk repair when the release work stopped, so no record run, release run
or tag was made for release 1.5.

6. Unchecked and open
=====================

* The record run, the release run and the tag of release 1.5 (section 5).
* The trunk repair on a tree of about 190 trunk nets: fewer levels (the
  aim at 0.19 ns with the routed repair mending more nets, run CN35 was
  stopped before it) or a rule only above the leaf drivers would be the
  next attempts, and the second needs the plan's trunk rule changed.
* The band receives ``clk`` 0.172 ns after the court in run CM35S2, against
  0.1 ns. No branch was built from the reach tables (design review DR-58).
* The spares were not taken through sign-off, and no trial metal-only fix
  was made (DR-69, DR-71).
* Mutant 22 survives the core reset bench (verification plan, section 9).
