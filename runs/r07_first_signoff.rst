.. ===========================================================================
.. r07_first_signoff.rst : first routed runs and full sign-off
.. ===========================================================================

=======================================================
Runs R1 to R13: routed layout and the first sign-offs
=======================================================

1. First routed layout (R1)
===========================

The committed flow took the netlist of commit 2917394 to GDS on the 25%
outline (commit 2f7903e). Detailed routing ended with no router marker and
no antenna violation. The full sign-off run on it (SO1) passed every check
but two: DRC, LVS, routing, antennas, the grid, IR drop, power, equivalence,
gate simulation and slack in both modes at all three corners. The lines
below are from its report.

::

    FAIL  electrical   16 of 19 items passed, 190 s
            fail slew/func/ss_100C_1v60: 39 pins over; worst u_sram_w1.write_data_pin[21]$_DFFE_PP_/SCE 0.9804 ns (at most 0.8)
            fail port_buffers: 89 ports meet logic with no buffer or pad between: apb_paddr[10], ...
    PASS  slack        45 of 45 items passed, 195 s
    PASS  drc          3 of 3 items passed, 1230 s
    ERROR record       runs/signoff.csv has no row for scd: run once with --record, and commit it

2. Causes and fixes
===================

The flow placed no buffer on the ports, so timing-driven placement left
89 of them wired straight to logic. The placement stage now runs
``buffer_ports`` (run R2).

The scan ports are held constant by case analysis in both modes, so design
repair saw no slew on their trees, while sign-off judges it. In run R2 the
placement stage repaired them with the ports free, but timing repair after
the clock tree then rebuilt the ``scan_en`` tree with the smallest inverters,
and the slew reached 2.95 ns at 224 pins. Keeping the trees untouched after
placement (run R3) made it worse, 6.14 ns, because timing repair moved the
chip-select gates that ``scan_mode`` drives. Asking repair to buffer the
nets of ports under case analysis (run R4) changed nothing. The fix that
holds is a second design repair on global routes, after timing repair,
with the scan ports free in every scene and their case analysis restored
from each mode's SDC (run R5). Two pins were then 2% over the limit after
extraction. Keeping 10% of the limit in hand on global routes (run R6) moved
the layout and left 11 other pins over, up to 0.894 ns, on long channel nets
whose routed wires the estimate missed by up to 12%. A stage after detailed
routing now repairs slew and load on the extracted wires and routes the
changed nets again. One round (run R7) left one pin at 0.8045 ns, where the
round's own wires had moved, so the stage repeats its rounds against the
limit less 15% until none is left. In run R8 that took four rounds
(846, 54, 36 and 12 violations by pin and scene before each) and left none.

Routing the clock trunks ahead of other nets (run T1, on run R1's placement)
left the same 13 narrowed trunk segments, so the trunk miss is not a matter
of routing order. In run R8 most of the narrowed length lay on met3 in the
halo beside a macro's read pins, 87 um of it on one net. The pins of the long
edges are on met4, so global routing now keeps met3 out of those halo bands
(run R9), which left 14 segments and 32 um, all near buffer pins.

Run R9 then had one pin at 0.8077 ns in sign-off, on a 950 um net from L0's
read capture registers toward the expander, which the flow's extraction read
at 0.68 ns, 19% lower. Repairing against the limit less 25% (run R10) fixed
it but cost 0.58 ns of setup slack on the same paths, and less 20% (run R11)
left -0.099 ns. Each round of the routed repair now also repairs setup, with
the modes' case analysis back in place: without a margin sign-off read
-0.015 ns where the flow read +0.019 ns (run R12), so the rounds keep 0.1 ns
in hand (run R13).

3. Results
==========

The table gives the slow-corner setup slack and the fast-corner hold slack
after detailed routing (the flow's extraction), the trunk segments that the
listing fails and the electrical items of sign-off.

=====  ========  =========  ================  ===================================================
Run    Setup ns  Hold ns    Trunk segments    Electrical (sign-off)
=====  ========  =========  ================  ===================================================
R1     +1.11     +0.12      13                39 pins at 0.98 ns, 89 ports without a buffer
T1     +1.11     +0.12      13                not run
R2     +0.90     +0.12      41                224 pins at up to 2.95 ns
R3     +1.14     +0.11      20                256 pins at up to 6.14 ns
R4     +0.73     +0.12      40                224 pins at up to 2.96 ns
R5     +0.76     +0.12      21                2 pins at up to 0.816 ns
R6     +0.93     +0.12      36                11 pins at up to 0.894 ns
R7     +0.72     +0.12      36                1 pin at 0.8045 ns
R8     +0.45     +0.12      36 (213 um)       none
R9     +0.31     +0.11      14 (32 um)        1 pin at 0.8077 ns
R10    -0.58     +0.11      14 (32 um)        not run
R11    -0.08     +0.11      14 (32 um)        none; setup -0.099 ns in sign-off
R12    +0.02     +0.11      14 (32 um)        none; setup -0.015 ns in sign-off
R13    +0.17     +0.11      14 (32 um)        none
=====  ========  =========  ================  ===================================================

4. Full sign-off of runs R8 and R13
===================================

Run R8 (commit 36f96c9) was the first to pass every check of the sign-off
command. Its report ends as follows.

::

    PASS  electrical   19 of 19 items passed, 152 s
    PASS  slack        45 of 45 items passed, 156 s
    PASS  lvs          10 of 10 items passed, 781 s
    PASS  drc          3 of 3 items passed, 1178 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS scd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Run R13 (commit b40b0c2) repeats it with the halo bands and the setup repair
in the rounds of the routed repair.

::

    PASS  electrical   19 of 19 items passed, 149 s
    PASS  slack        45 of 45 items passed, 154 s
    PASS  ir           2 of 2 items passed, 494 s
    PASS  lvs          10 of 10 items passed, 772 s
    PASS  drc          3 of 3 items passed, 1118 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS scd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The design is still not signed off, because two of the project's own checks
do not pass on the same layout: the floorplan check reports the 45%
utilization target as open, and the clock-trunk listing fails on the
narrowed segments. Both stand in ``signoff/pending``.

The table gives sign-off's main figures for both runs.

=========================================  ==============  ==============
Figure                                     R8              R13
=========================================  ==============  ==============
setup slack, func, ss (ns)                 +0.462          +0.176
hold slack, func, ff (ns)                  +0.112          +0.114
setup slack, shift, ss (ns)                +20.65          +20.51
clock latency of clk, ss (ns)              2.669           2.673
clock transition at the sinks (ps)         122.1           122.6
placed cells                               41,046          40,989
cell area (um2)                            459,403         458,819
wire length (m)                            2.688           2.679
power at 80 MHz, typical (mW)              124.2           124.2
static IR drop                             0.05%           0.05%
router markers and DRC results             0               0
narrowed trunk segments                    36 (213 um)     14 (32 um)
=========================================  ==============  ==============

5. Unchecked
============

Runs R3, R4, R10, R11 and R12 were flow variants in the working tree and
are not kept.
Runs T1 to R7, R9, R11 and R12 were judged with the electrical and slack
checks of sign-off alone, not with a full run, and run R10 with the flow's
timing alone. The IR drop is static, with the supplies fed at
every met5 pin of the block, and the macros' power rests on their Liberty
views and the 5 mW each that the limits give, so both are estimates.
