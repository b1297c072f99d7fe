.. ===========================================================================
.. r12_handoff_views.rst : hand-off views, read-back and release run
.. ===========================================================================

=============================================================
Runs E2 to R24: hand-off views, their read-back and release
=============================================================

1. Layout rebuilt
=================

Run E2 built the layout of commit f911735 from an empty build folder in
65 minutes, on 4 threads for placement and routing. Its trunk repair ended
as run R20's did, with two nets and 18.4 um narrowed, and its flow slack
after the stage was +0.030 ns for setup at the slow corner and +0.091 ns
for hold at the fast one. The views below were developed on that layout.

2. Timing models without the grade change
=========================================

The models of run R20 carried the bare delays in their clock-to-output arcs
and clock tree paths, because the model writer sets the design's derating
factors aside while it writes. ``bank_valid[0]`` read 5.23 ns at the slow
corner in the model, where flat timing with the derates gave 5.93 ns late.

Each corner session now writes its delays to SDF, scales each minimum by
the early derate and each maximum by the late derate of its cell or net
(clock and data paths told apart by the clock-tree nets, SRAM macros by
their own factors, SRAM setup checks by their late check factor), and reads
the file back before the model is written. The session compares the worst
slacks of the derated and the annotated design.

========================  ================  =================  ==========
Corner and check          Derated (ns)      Annotated (ns)     Difference
========================  ================  =================  ==========
ss, setup                 +0.0277           +0.0085            -19.2 ps
ss, hold                  +0.2693           +0.2692            -0.1 ps
tt, setup                 +3.7870           +3.7869            -0.1 ps
tt, hold                  +0.2253           +0.2253            0.0 ps
ff, setup                 +4.5985           +4.5986            +0.1 ps
ff, hold                  +0.0551           +0.0554            +0.3 ps
========================  ================  =================  ==========

The slow-corner setup loss comes from 2,021 SDF rows of xor, xnor, adder sum
and mux select arcs, where one row holds the widest delay of the arcs of
both senses. A first guard of 2 ps failed on it, and the guard now allows
50 ps of pessimism and 1 ps of optimism. With the derates left out of the
SDF the typical setup slack moved by +0.280 ns, and the guard stopped the
session. ``bank_valid[0]`` now reads 5.96 ns at the slow corner.

3. Read-back
============

The first flat read-back failed on 294 drivers without parasitics. They
were unused adder carries, tie cells and antenna loads that drive nothing,
and one net whose antenna diode was missing from the netlist, since the
netlist view left the diodes out. The view netlist now keeps the diodes,
and the check counts only drivers with a load.

The first comparison of port slacks converted every reference pin of the
budgets to its clock arrival and failed at every output by 0.03 to 0.58 ns.
That difference is the common clock path credit between the reference pin
and the output's register, which the converted budgets give up, so it is
now reported and not judged. At inputs the conversion was exact to 1 ps. The
model then read 0.18 ns more hold slack than flat timing at the APB inputs.
The sign-off constraints drive the clock ports with a
``sky130_fd_sc_hd__buf_2``, whose slow edge raises the latency of the first
clock buffers, and no scalar arc of the model can follow it. The converted
budgets leave the clock ports without a driver. The table gives run R21's
ranges in ns, model minus flat, without ``rst_n`` and ``presetn``.

========================  ==================  ====================
Corner and check          Same budgets        Sign-off constraints
========================  ==================  ====================
ss, setup                 -0.137 to +0.112    -0.572 to +0.274
ss, hold                  -0.081 to +0.000    -0.698 to +0.449
tt, setup                 -0.082 to +0.046    -0.208 to +0.134
tt, hold                  -0.035 to +0.000    -0.257 to +0.233
ff, setup                 -0.061 to +0.027    -0.172 to +0.069
ff, hold                  -0.020 to +0.001    -0.199 to +0.151
========================  ==================  ====================

The constraint views are read on the supply netlist, and a shift view
without its ``pclk`` clock was rejected. KLayout reads the GDS, and rejected
the hand-made views' GDS, which holds no SRAM macro.

The model is optimistic only at the setup of data inputs, by up to 0.112 ns
at the slow corner on ``scan_in`` and ``bank_ready``, because it is written
at an ideal input transition. This is stated in the integration notes and
not corrected. The abstract obstructed met5 over the whole block, which the
supply straps alone occupy, and now leaves it open.

4. Not checked
==============

The models were not read by a second timer, and the supply netlist was not
compared with the layout outside the sign-off command's LVS. The SDF that
carries the derates is a run-time file and is not handed off.

5. Recorded sign-off and release run
====================================

Run R21 ran ``make signoff SIGNOFF_ARGS=--record`` on commit b5c7bfa from a
clean checkout and an empty build folder in 74 minutes (54 of them for the
layout, 1 for the views and their read-back and 18 for the sign-off
command). Its routed database and DEF equal run E2's byte for byte, and its
views equal those that section 3 describes. The recorded figures equal run
R20's, so ``runs/signoff.csv`` did not change. The project's steps ended as
below.

::

    == layout       passed in 3268 s
    == handoff      passed in 63 s
    == floorplan    passed in 10 s
    == trunks       FAILED in 15 s     clock trunks: 2 faults
    == constraints  passed in 5 s
    == four-state   passed in 2 s
    == scan-shift   passed in 3 s
    == signoff      passed in 1074 s

    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    OPEN  goals        2 of 3 items passed
    SIGNOFF OPEN scd (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Run R22 ran the sign-off command's release run on run R21's build. It
compares the figures with the record and admits no open item.

::

    PASS  record       17 of 17 items passed, 0 s
    FAIL  goals        2 of 3 items passed, 0 s
    SIGNOFF FAIL scd (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

The failing goal is ``die_area_um2``, 3,578,432 um2 against at most
3,140,650 um2, which ``signoff/pending`` lists.

6. IR drop fed at the block's edges
===================================

Sign-off feeds each supply net over every shape of its met5 pins, as if the
chip held each strap at the supply along its whole length. Run I1 ran the
power and IR groups on run R21's build with a configuration, kept out of
the repository, that feeds each of the 54 ``VPWR`` and 55 ``VGND`` straps
only 0.8 um inside its west and east ends.

==========================  ================  ================
Feed                        Drop              Run
==========================  ================  ================
every met5 pin shape        0.05% (0.83 mV)   R21
both ends of each strap     0.32% (5.8 mV)    I1
==========================  ================  ================

Both pass the 3% limit. The figure of run I1 is given in the integration
notes as the block's share when the chip feeds the straps at the edges.

7. Release commit
=================

Commit ffce674 added the read-back of the constraint and GDS views after
runs R21 and R22. Run R23 ran ``make signoff SIGNOFF_ARGS=--record`` on it
from a clean checkout with a copy of run R21's build, so the layout stages
were taken by their content stamps (9 s), the views and their read-back
took 86 s and the sign-off command 1,024 s. The layout, the views, the port
comparison and every recorded figure equal run R21's, and the verdict is
again SIGNOFF OPEN on the die-area goal, with the trunk listing failing.
Run R24, the release run on run R23's build, gives the same result as run
R22.

::

    PASS  record       17 of 17 items passed, 0 s
    FAIL  goals        2 of 3 items passed, 0 s
    SIGNOFF FAIL scd (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults
