.. ===========================================================================
.. runs.rst : table of flow runs
.. ===========================================================================

=======================================
Olomao-SCD runs
=======================================

1. Table
========

Every run of the flow that decided something is listed below, with the
commit it ran from. Timing is the slow corner in mode ``func`` with every
grade-change derate and uncertainty applied. Hold, overflow and DRC are given
once the stage that measures them has been reached.

======  =========  ==============  ========  ==========  ======  ========  =====  ============  ============================
Run     Commit     Stage reached   WNS ns    TNS ns      Hold    Overflow  DRC    Cell area     Record
======  =========  ==============  ========  ==========  ======  ========  =====  ============  ============================
S1      fbd548b    synthesis       ..        ..          ..      ..        ..     319,775 um2   ``r01_sizing.rst``
P1      (tree)     placement       -1.46     -112.09     ..      ..        ..     379,463 um2   ``r02_first_placement.rst``
P2      fbd548b    placement       -0.13     -0.28       ..      ..        ..     393,699 um2   ``r02_first_placement.rst``
C1      fbd548b    clock tree      +0.40     0.00        +0.12   ..        ..     ..            ``r03_global_route.rst``
G1      fbd548b    global route    ..        ..          ..      87,328    ..     ..            ``r03_global_route.rst``
G4      fbd548b    GDS (20%)       +0.32     0.00        +0.08   0         0      ..            ``r03_global_route.rst``
P3      2917394    placement       +0.10     0.00        ..      ..        ..     416,239 um2   ``r04_rtl_fixes.rst``
F2      2917394    global route    +0.47     ..          ..      77,034    ..     ..            ``r05_floorplan_court.rst``
F3      2917394    global route    +0.36     ..          ..      42,431    ..     ..            ``r05_floorplan_court.rst``
U1      2917394    global route    +0.19     0.00        +0.00   14,501    ..     410,306 um2   ``r06_layout_outline.rst``
U2      2917394    global route    -0.17     -0.17       -0.02   16,197    ..     412,981 um2   ``r06_layout_outline.rst``
U3      2917394    detail route    +1.11     0.00        +0.12   2,596     0      411,868 um2   ``r06_layout_outline.rst``
U4      2917394    global route    -0.75     -1.64       -0.00   11,410    ..     413,361 um2   ``r06_layout_outline.rst``
R1      2f7903e    sign-off        +1.09     0.00        +0.11   2,596     0      456,140 um2   ``r07_first_signoff.rst``
T1      (tree)     detail route    +1.11     0.00        +0.12   2,596     0      ..            ``r07_first_signoff.rst``
R2      995d678    detail route    +0.90     0.00        +0.12   ..        0      ..            ``r07_first_signoff.rst``
R3      (tree)     detail route    +1.14     0.00        +0.11   ..        0      ..            ``r07_first_signoff.rst``
R4      (tree)     detail route    +0.73     0.00        +0.12   ..        0      ..            ``r07_first_signoff.rst``
R5      (tree)     detail route    +0.76     0.00        +0.12   ..        0      ..            ``r07_first_signoff.rst``
R6      (tree)     detail route    +0.93     0.00        +0.12   ..        0      ..            ``r07_first_signoff.rst``
R7      (tree)     routed repair   +0.72     0.00        +0.12   ..        0      ..            ``r07_first_signoff.rst``
R8      36f96c9    sign-off        +0.46     0.00        +0.11   ..        0      459,403 um2   ``r07_first_signoff.rst``
R9      bb67681    routed repair   +0.31     0.00        +0.11   ..        0      ..            ``r07_first_signoff.rst``
R10     (tree)     routed repair   -0.58     -4.95       +0.11   ..        0      ..            ``r07_first_signoff.rst``
R11     (tree)     routed repair   -0.10     -0.18       +0.11   ..        0      ..            ``r07_first_signoff.rst``
R12     (tree)     routed repair   -0.02     -0.03       +0.11   ..        0      ..            ``r07_first_signoff.rst``
R13     b40b0c2    sign-off        +0.18     0.00        +0.11   ..        0      458,819 um2   ``r07_first_signoff.rst``
X1      b40b0c2    routed repair   +0.17     0.00        +0.10   ..        0      ..            ``r08_extraction.rst``
X2      b40b0c2    routed repair   +0.01     0.00        +0.11   ..        0      ..            ``r08_extraction.rst``
X3      (tree)     routed repair   +0.25     0.00        +0.11   ..        0      ..            ``r08_extraction.rst``
A45     c315ea3    global route    ..        ..          ..      86,309    ..     419,412 um2   ``r09_channel_plan.rst``
S35     c315ea3    global route    ..        ..          ..      43,882    ..     418,843 um2   ``r09_channel_plan.rst``
S30     c315ea3    global route    ..        ..          ..      36,912    ..     418,111 um2   ``r09_channel_plan.rst``
V45     (tree)     global route    ..        ..          ..      19,864    ..     411,964 um2   ``r09_channel_plan.rst``
V33     (tree)     global route    -1.03     ..          ..      4,069     ..     413,574 um2   ``r09_channel_plan.rst``
W32     (tree)     global route    ..        ..          ..      9,217     ..     414,650 um2   ``r09_channel_plan.rst``
W31     (tree)     global route    ..        ..          ..      6,378     ..     413,977 um2   ``r09_channel_plan.rst``
W30     (tree)     detail route    +0.33     0.00        +0.09   0         0      415,371 um2   ``r09_channel_plan.rst``
W29     (tree)     global route    -1.37     -149.43     +0.11   0         ..     414,419 um2   ``r09_channel_plan.rst``
V30     (tree)     global route    -1.44     -1720.00    +0.12   0         ..     413,929 um2   ``r09_channel_plan.rst``
C27     (tree)     global route    +0.33     0.00        +0.12   0         ..     415,053 um2   ``r09_channel_plan.rst``
Q30     (tree)     global route    ..        ..          ..      25,591    ..     414,128 um2   ``r09_channel_plan.rst``
R30     (tree)     global route    -1.98     -3650.16    +0.12   0         ..     414,040 um2   ``r09_channel_plan.rst``
M30     (tree)     detail route    ..        ..          ..      0         2,209  415,504 um2   ``r09_channel_plan.rst``
M28     (tree)     detail route    ..        ..          ..      0         4,845  415,385 um2   ``r09_channel_plan.rst``
R14     (tree)     routed repair   +0.04     0.00        +0.09   0         6      415,371 um2   ``r10_routed_repair.rst``
R15     (tree)     global route    -0.69     -2.66       +0.11   0         ..     415,371 um2   ``r10_routed_repair.rst``
N27     (tree)     detail route    ..        ..          ..      0         1,113  ..            ``r10_routed_repair.rst``
B25     (tree)     global route    ..        ..          ..      16,532    ..     414,473 um2   ``r10_routed_repair.rst``
R16     ca61cbc    routed repair   ..        ..          ..      0         20     415,371 um2   ``r10_routed_repair.rst``
R17     b12b377    routed repair   ..        ..          ..      0         ..     415,371 um2   ``r10_routed_repair.rst``
ONE     (tree)     sign-off        -0.39     ..          +0.09   0         0      458,330 um2   ``r10_routed_repair.rst``
R18     547240c    trunk repair    +0.01     0.00        +0.09   0         0      ..            ``r10_routed_repair.rst``
R18X    547240c    sign-off        +0.17     0.00        +0.09   0         0      458,644 um2   ``r10_routed_repair.rst``
K1      (tree)     trunk repair    +0.03     0.00        +0.09   0         0      ..            ``r11_trunks_and_record.rst``
K2      (tree)     trunk repair    ..        ..          ..      0         ..     ..            ``r11_trunks_and_record.rst``
K3      (tree)     trunk repair    +0.01     0.00        +0.09   0         0      ..            ``r11_trunks_and_record.rst``
K4      (tree)     trunk repair    ..        ..          ..      0         ..     ..            ``r11_trunks_and_record.rst``
E1      0d5cf1b    routed repair   +0.01     0.00        +0.09   0         0      ..            ``r11_trunks_and_record.rst``
R19     e80a07c    sign-off        +0.27     0.00        +0.09   0         0      458,646 um2   ``r11_trunks_and_record.rst``
K5      (tree)     trunk repair    -0.05     ..          +0.09   0         0      ..            ``r11_trunks_and_record.rst``
K1S     (tree)     sign-off        ..        ..          ..      0         ..     ..            ``r11_trunks_and_record.rst``
R20     a682fdf    sign-off        +0.29     0.00        +0.09   0         0      458,649 um2   ``r11_trunks_and_record.rst``
K6      (tree)     trunk repair    +0.03     0.00        +0.09   0         0      ..            ``r11_trunks_and_record.rst``
E2      f911735    GDS             +0.03     0.00        +0.09   0         0      ..            ``r12_handoff_views.rst``
R21     b5c7bfa    sign-off        +0.29     0.00        +0.09   0         0      458,649 um2   ``r12_handoff_views.rst``
R22     b5c7bfa    release         +0.29     0.00        +0.09   0         0      458,649 um2   ``r12_handoff_views.rst``
I1      (tree)     sign-off IR     ..        ..          ..      ..        ..     ..            ``r12_handoff_views.rst``
R23     ffce674    sign-off        +0.29     0.00        +0.09   0         0      458,649 um2   ``r12_handoff_views.rst``
R24     ffce674    release         +0.29     0.00        +0.09   0         0      458,649 um2   ``r12_handoff_views.rst``
K7      (tree)     trunk repair    +0.03     0.00        +0.09   0         0      ..            ``r13_trunk_rounds.rst``
K8      (tree)     trunk repair    +0.03     0.00        +0.09   0         0      ..            ``r13_trunk_rounds.rst``
K9      (tree)     trunk repair    +0.03     0.00        +0.09   0         0      ..            ``r13_trunk_rounds.rst``
K10     (tree)     trunk repair    +0.03     0.00        +0.09   0         0      ..            ``r13_trunk_rounds.rst``
K11     (tree)     trunk repair    +0.03     0.00        +0.09   0         0      ..            ``r13_trunk_rounds.rst``
K12     (tree)     trunk repair    +0.03     0.00        +0.09   0         0      ..            ``r13_trunk_rounds.rst``
K13     (tree)     trunk repair    +0.03     0.00        +0.09   0         0      ..            ``r13_trunk_rounds.rst``
K14     (tree)     trunk repair    +0.03     0.00        +0.09   0         0      ..            ``r13_trunk_rounds.rst``
K15     (tree)     trunk repair    +0.03     0.00        +0.09   0         0      ..            ``r13_trunk_rounds.rst``
K16     (tree)     trunk repair    +0.01     0.00        +0.09   0         0      ..            ``r13_trunk_rounds.rst``
K17     (tree)     trunk repair    +0.01     0.00        +0.09   0         0      ..            ``r13_trunk_rounds.rst``
K18     (tree)     trunk repair    +0.03     0.00        +0.09   0         0      ..            ``r13_trunk_rounds.rst``
K19     (tree)     trunk repair    +0.03     0.00        +0.09   0         0      ..            ``r13_trunk_rounds.rst``
R25     e3762bb    sign-off        +0.28     0.00        +0.09   0         0      458,654 um2   ``r13_trunk_rounds.rst``
R26     5f60e22    release         +0.28     0.00        +0.09   0         0      458,654 um2   ``r13_trunk_rounds.rst``
L1      (tree)     trunk spacing   ..        ..          ..      ..        ..     ..            ``r13_trunk_rounds.rst``
L2      e27b633    trunk listing   ..        ..          ..      ..        ..     ..            ``r13_trunk_rounds.rst``
M1      f6c07ea    hand-off views  ..        ..          ..      ..        ..     ..            ``r14_model_slew.rst``
H45     (tree)     global route    ..        ..          ..      54,892    ..     ..            ``r15_centre_court.rst``
H40     (tree)     global route    ..        ..          ..      40,354    ..     ..            ``r15_centre_court.rst``
H35     (tree)     global route    ..        ..          ..      25,667    ..     ..            ``r15_centre_court.rst``
J45     (tree)     global route    ..        ..          ..      30,993    ..     ..            ``r15_centre_court.rst``
J40     (tree)     global route    ..        ..          ..      21,312    ..     ..            ``r15_centre_court.rst``
J35     (tree)     global route    ..        ..          ..      9,859     ..     ..            ``r15_centre_court.rst``
D45     (tree)     global route    ..        ..          ..      26,802    ..     ..            ``r15_centre_court.rst``
D40     (tree)     global route    ..        ..          ..      21,062    ..     ..            ``r15_centre_court.rst``
D35     (tree)     global route    ..        ..          ..      2,778     ..     ..            ``r15_centre_court.rst``
Z35     (tree)     global route    ..        ..          ..      16,504    ..     ..            ``r15_centre_court.rst``
Z36     (tree)     global route    ..        ..          ..      4,507     ..     ..            ``r15_centre_court.rst``
Z37     (tree)     global route    ..        ..          ..      23,785    ..     ..            ``r15_centre_court.rst``
O34     (tree)     global route    ..        ..          ..      752       ..     ..            ``r15_centre_court.rst``
O35     (tree)     global route    ..        ..          ..      3,752     ..     ..            ``r15_centre_court.rst``
O36     (tree)     global route    ..        ..          ..      3,503     ..     ..            ``r15_centre_court.rst``
O37     (tree)     global route    ..        ..          ..      5,966     ..     ..            ``r15_centre_court.rst``
O40     (tree)     global route    ..        ..          ..      14,493    ..     ..            ``r15_centre_court.rst``
O45     (tree)     global route    ..        ..          ..      39,142    ..     ..            ``r15_centre_court.rst``
Y30     (tree)     global route    ..        ..          ..      0         ..     ..            ``r15_centre_court.rst``
E36     3e29337    GDS             +0.55     0.00        +0.11   3,503     0      ..            ``r15_centre_court.rst``
F36     (tree)     global route    ..        ..          ..      4,456     ..     ..            ``r15_centre_court.rst``
F36R    (tree)     global route    ..        ..          ..      5,334     ..     ..            ``r15_centre_court.rst``
G35     (tree)     global route    ..        ..          ..      3,233     ..     ..            ``r15_centre_court.rst``
G34     (tree)     global route    ..        ..          ..      6,192     ..     ..            ``r15_centre_court.rst``
K20     (tree)     detail route    ..        ..          ..      ..        ..     ..            ``r15_centre_court.rst``
R27     4b18230    sign-off        +0.74     0.00        +0.11   0         0      450,306 um2   ``r15_centre_court.rst``
K21     (tree)     trunk repair    +0.57     0.00        +0.11   0         0      ..            ``r15_centre_court.rst``
K22     (tree)     trunk repair    +0.57     0.00        +0.11   0         0      ..            ``r15_centre_court.rst``
K23     (tree)     trunk repair    +0.57     0.00        +0.11   0         0      ..            ``r15_centre_court.rst``
K24     (tree)     trunk repair    +0.57     0.00        +0.11   0         0      ..            ``r15_centre_court.rst``
V1      (tree)     hand-off views  ..        ..          ..      ..        ..     ..            ``r15_centre_court.rst``
V2      (tree)     hand-off views  ..        ..          ..      ..        ..     ..            ``r15_centre_court.rst``
E3      (tree)     routed repair   +0.40     0.00        +0.11   0         0      ..            ``r15_centre_court.rst``
R28     2b8c563    sign-off        +0.77     0.00        +0.11   0         0      450,314 um2   ``r15_centre_court.rst``
I2      (tree)     sign-off IR     ..        ..          ..      ..        ..     ..            ``r15_centre_court.rst``
R29     4b52fe0    release         +0.77     0.00        +0.11   0         0      450,314 um2   ``r15_centre_court.rst``
R30     e9039bb    sign-off        +0.77     0.00        +0.11   0         0      450,314 um2   ``r15_centre_court.rst``
T36     (tree)     global route    ..        ..          ..      3,503     ..     ..            ``r16_router_cuts.rst``
T37     (tree)     global route    ..        ..          ..      5,966     ..     ..            ``r16_router_cuts.rst``
T40     (tree)     global route    ..        ..          ..      14,493    ..     ..            ``r16_router_cuts.rst``
T45     (tree)     global route    ..        ..          ..      39,142    ..     ..            ``r16_router_cuts.rst``
BA34    (tree)     global route    ..        ..          ..      49,570    ..     ..            ``r17_pin_edges.rst``
BB34    (tree)     global route    ..        ..          ..      55,796    ..     ..            ``r17_pin_edges.rst``
BA30    (tree)     global route    ..        ..          ..      32,787    ..     ..            ``r17_pin_edges.rst``
BA28    (tree)     global route    +0.72     0.00        +0.12   30,163    ..     ..            ``r17_pin_edges.rst``
BC33    (tree)     global route    ..        ..          ..      50,492    ..     ..            ``r17_pin_edges.rst``
BC32    (tree)     global route    ..        ..          ..      42,712    ..     ..            ``r17_pin_edges.rst``
BC31    (tree)     global route    ..        ..          ..      45,133    ..     ..            ``r17_pin_edges.rst``
BC30    (tree)     global route    ..        ..          ..      31,187    ..     ..            ``r17_pin_edges.rst``
BC29    (tree)     global route    ..        ..          ..      33,687    ..     ..            ``r17_pin_edges.rst``
BC28    (tree)     global route    ..        ..          ..      36,584    ..     ..            ``r17_pin_edges.rst``
BD30    (tree)     global route    ..        ..          ..      42,166    ..     ..            ``r17_pin_edges.rst``
BD29    (tree)     global route    ..        ..          ..      38,722    ..     ..            ``r17_pin_edges.rst``
BD29S2  (tree)     global route    ..        ..          ..      32,718    ..     ..            ``r17_pin_edges.rst``
BD28    (tree)     global route    ..        ..          ..      28,908    ..     ..            ``r17_pin_edges.rst``
BD28S2  (tree)     global route    ..        ..          ..      29,960    ..     ..            ``r17_pin_edges.rst``
BD45    (tree)     global route    ..        ..          ..      84,792    ..     ..            ``r17_pin_edges.rst``
EF32    (tree)     global route    ..        ..          ..      48,541    ..     ..            ``r17_pin_edges.rst``
EF30    (tree)     global route    ..        ..          ..      39,167    ..     ..            ``r17_pin_edges.rst``
EF28    (tree)     global route    ..        ..          ..      26,953    ..     ..            ``r17_pin_edges.rst``
EA31    (tree)     global route    ..        ..          ..      43,108    ..     ..            ``r17_pin_edges.rst``
EA30    (tree)     global route    ..        ..          ..      44,054    ..     ..            ``r17_pin_edges.rst``
EA30S2  (tree)     global route    ..        ..          ..      52,160    ..     ..            ``r17_pin_edges.rst``
EA29    (tree)     global route    -0.91     ..          ..      41,836    ..     ..            ``r17_pin_edges.rst``
EA29S2  (tree)     global route    ..        ..          ..      48,572    ..     ..            ``r17_pin_edges.rst``
ED30    (tree)     global route    ..        ..          ..      55,374    ..     ..            ``r17_pin_edges.rst``
ED29    (tree)     global route    ..        ..          ..      38,494    ..     ..            ``r17_pin_edges.rst``
ED28    (tree)     global route    ..        ..          ..      39,977    ..     ..            ``r17_pin_edges.rst``
R31     (tree)     sign-off        +0.68     0.00        +0.09   0         0      462,461 um2   ``r17_pin_edges.rst``
I3      (tree)     sign-off IR     ..        ..          ..      ..        ..     ..            ``r17_pin_edges.rst``
R32     1fc0799    sign-off        +0.68     0.00        +0.09   0         0      462,461 um2   ``r17_pin_edges.rst``
BE33    (tree)     global route    ..        ..          ..      47,879    ..     ..            ``r17_pin_edges.rst``
BE32    (tree)     global route    -0.19     -0.52       +0.12   39,775    ..     ..            ``r17_pin_edges.rst``
BE32S2  (tree)     global route    ..        ..          ..      41,256    ..     ..            ``r17_pin_edges.rst``
BE31    (tree)     global route    +0.90     0.00        +0.12   44,493    ..     ..            ``r17_pin_edges.rst``
BE31S2  (tree)     global route    -2.46     ..          ..      48,661    ..     ..            ``r17_pin_edges.rst``
BE30    (tree)     global route    +0.60     0.00        +0.12   42,656    ..     ..            ``r17_pin_edges.rst``
BE30S2  (tree)     global route    -1.68     -6.51       +0.11   49,884    ..     ..            ``r17_pin_edges.rst``
BE29    (tree)     global route    ..        ..          ..      38,605    ..     ..            ``r17_pin_edges.rst``
BE45    (tree)     placement       ..        ..          ..      ..        ..     ..            ``r17_pin_edges.rst``
R33     (tree)     detail route    ..        ..          ..      0         5,180  ..            ``r17_pin_edges.rst``
X32W    (tree)     global route    -1.50     ..          ..      ..        ..     ..            ``r17_pin_edges.rst``
X31     (tree)     detail route    ..        ..          ..      0         2,122  ..            ``r17_pin_edges.rst``
X30     (tree)     detail route    +0.75     0.00        +0.11   0         0      ..            ``r17_pin_edges.rst``
R34     (tree)     sign-off        +0.53     0.00        +0.10   0         0      462,556 um2   ``r17_pin_edges.rst``
P30     (tree)     GDS             +0.84     0.00        +0.12   0         0      ..            ``r17_pin_edges.rst``
R35     8ed6a77    sign-off        +1.00     0.00        +0.11   0         0      453,526 um2   ``r17_pin_edges.rst``
I4      8ed6a77    sign-off IR     ..        ..          ..      ..        ..     ..            ``r17_pin_edges.rst``
R36     b29cb81    release         +1.00     0.00        +0.11   0         0      453,526 um2   ``r17_pin_edges.rst``
B1      (tree)     bench           ..        ..          ..      ..        ..     ..            ``r18_port0_court.rst``
CE45    (tree)     global route    ..        ..          ..      43,202    ..     ..            ``r18_port0_court.rst``
CE45S2  (tree)     global route    ..        ..          ..      47,826    ..     ..            ``r18_port0_court.rst``
CP45    (tree)     global route    ..        ..          ..      48,016    ..     ..            ``r18_port0_court.rst``
CC45    (tree)     global route    ..        ..          ..      55,282    ..     ..            ``r18_port0_court.rst``
CE40    (tree)     global route    ..        ..          ..      30,567    ..     ..            ``r18_port0_court.rst``
CE36    (tree)     global route    ..        ..          ..      31,649    ..     ..            ``r18_port0_court.rst``
CE33    (tree)     global route    ..        ..          ..      19,168    ..     ..            ``r18_port0_court.rst``
CF36    (tree)     placement       ..        ..          ..      ..        ..     ..            ``r18_port0_court.rst``
CC36    (tree)     global route    ..        ..          ..      19,641    ..     ..            ``r18_port0_court.rst``
CC33    (tree)     global route    ..        ..          ..      10,439    ..     ..            ``r18_port0_court.rst``
CG36    (tree)     global route    ..        ..          ..      25,833    ..     ..            ``r18_port0_court.rst``
CG34    (tree)     global route    ..        ..          ..      23,684    ..     ..            ``r18_port0_court.rst``
CG33    (tree)     global route    ..        ..          ..      20,046    ..     ..            ``r18_port0_court.rst``
CG33S2  (tree)     global route    ..        ..          ..      13,300    ..     ..            ``r18_port0_court.rst``
CD33    (tree)     global route    ..        ..          ..      3,664     ..     ..            ``r18_port0_court.rst``
CD33S2  (tree)     global route    ..        ..          ..      4,119     ..     ..            ``r18_port0_court.rst``
CD34    (tree)     global route    -0.235    -1.245      +0.113  2,904     ..     ..            ``r18_port0_court.rst``
CD34S2  (tree)     global route    ..        ..          ..      2,513     ..     ..            ``r18_port0_court.rst``
CV33    (tree)     global route    -0.145    -0.162      +0.122  2,151     ..     ..            ``r18_port0_court.rst``
CV33S2  (tree)     global route    +0.041    +0.000      +0.090  2,453     ..     ..            ``r18_port0_court.rst``
CV34    (tree)     detail route    +0.238    +0.000      +0.116  1,463     4519   ..            ``r18_port0_court.rst``
CV34S2  (tree)     detail route    +0.250    +0.000      +0.121  3,059     6753   ..            ``r18_port0_court.rst``
CV35    (tree)     global route    -0.311    -17.365     +0.117  2,716     ..     ..            ``r18_port0_court.rst``
CV35S2  (tree)     global route    -0.313    -10.631     +0.120  1,543     ..     ..            ``r18_port0_court.rst``
CW34    (tree)     global route    -3.867    -1917.0     +0.115  2,203     ..     ..            ``r18_port0_court.rst``
CW34S2  (tree)     detail route    -0.494    -4.464      +0.113  3,005     2475   ..            ``r18_port0_court.rst``
CW34K   (tree)     detail route    +0.151    +0.000      +0.123  1,216     1227   ..            ``r18_port0_court.rst``
CX34    (tree)     global route    -0.288    -18.892     +0.112  3,121     ..     ..            ``r18_port0_court.rst``
CX34S2  (tree)     global route    ..        ..          ..      10,151    ..     ..            ``r18_port0_court.rst``
CX33    (tree)     detail route    -0.289    -5.470      +0.097  3,153     551    ..            ``r18_port0_court.rst``
CX33S2  (tree)     detail route    -0.365    -0.394      +0.101  4,189     587    ..            ``r18_port0_court.rst``
CY34    (tree)     trunk repair    +0.412    +0.000      +0.108  2,074     0      ..            ``r18_port0_court.rst``
CY34S2  (tree)     finish          +0.975    +0.000      +0.104  2,635     0      ..            ``r18_port0_court.rst``
CY35    (tree)     finish          +0.761    +0.000      +0.087  2,666     0      ..            ``r18_port0_court.rst``
CY35S2  (tree)     finish          +0.827    +0.000      +0.114  2,817     0      ..            ``r18_port0_court.rst``
CY36S2  (tree)     global route    ..        ..          ..      10,555    ..     ..            ``r18_port0_court.rst``
CZ35S2  (tree)     finish          +0.385    +0.000      +0.081  3,249     0      ..            ``r18_port0_court.rst``
R37     d98fab8    sign-off        -0.299    -44.65      +0.077  ..        0      459,260 um2   ``r18_port0_court.rst``
K37     (tree)     trunk repair    -0.421    ..          +0.117  ..        0      ..            ``r18_port0_court.rst``
R38     3551397    sign-off        +0.605    0.00        +0.112  ..        0      462,703 um2   ``r18_port0_court.rst``
I5      3551397    IR drop         ..        ..          ..      ..        ..     ..            ``r18_port0_court.rst``
R39     6d325f0    release         +0.605    0.00        +0.112  ..        0      462,703 um2   ``r18_port0_court.rst``
CT1     7d77b58    sign-off        +0.605    0.00        +0.112  ..        0      ..            ``r19_clock_reach.rst``
CS35    (tree)     global route    -1.370    ..          ..      ..        ..     ..            ``r19_clock_reach.rst``
CS35S2  (tree)     detail route    -0.188    -0.188      +0.107  ..        ..     ..            ``r19_clock_reach.rst``
CR35    15d943a    clock tree      ..        ..          ..      ..        ..     ..            ``r19_clock_reach.rst``
CR35S2  15d943a    clock tree      ..        ..          ..      ..        ..     ..            ``r19_clock_reach.rst``
CN35    787b89d    routed repair   -0.702    ..          ..      ..        ..     ..            ``r19_clock_reach.rst``
CN35S2  787b89d    routed repair   +0.498    ..          ..      ..        ..     ..            ``r19_clock_reach.rst``
CM35    787b89d    routed repair   +0.734    ..          ..      ..        ..     ..            ``r19_clock_reach.rst``
CM35S2  787b89d    sign-off        +0.199    0.00        +0.049  ..        0      ..            ``r19_clock_reach.rst``
CK35    93aa918    trunk repair    +0.058    0.00        +0.165  ..        0      ..            ``r19_clock_reach.rst``
CK35S2  93aa918    trunk repair    +0.084    0.00        +0.147  ..        0      ..            ``r19_clock_reach.rst``
R40     b62b71d    trunk repair    ..        ..          ..      ..        ..     ..            ``r19_clock_reach.rst``
TN35    (tree)     global route    ..        ..          ..      11,174    ..     ..            ``r20_rtl_mends.rst``
TN35S2  (tree)     sign-off        +0.803    0.00        +0.161  ..        0      ..            ``r20_rtl_mends.rst``
RM1     5baada9    GDS             +0.041    0.00        +0.074  ..        0      ..            ``r20_rtl_mends.rst``
H1      b83283a    sign-off        +0.152    0.00        +0.157  ..        0      ..            ``r20_rtl_mends.rst``
R41     b83283a    sign-off        +0.392    0.00        +0.104  ..        0      463,443 um2   ``r20_rtl_mends.rst``
CT2     b83283a    sign-off        ..        ..          ..      ..        ..     ..            ``r20_rtl_mends.rst``
======  =========  ==============  ========  ==========  ======  ========  =====  ============  ============================

Run P1 used the RTL as it stood in the working tree before its first commit,
so it cannot be rebuilt. It is kept because it decided the expander change.
Run G4 is a diagnostic outline at 20% utilization, not the block's outline.
Runs R1, R8 and R13 give sign-off's slack with its own extraction, and their
cell area is sign-off's figure without fill and taps, as do the slack figures
of runs R11 and R12. The other R runs and T1 give the flow's slack after
detailed routing or the routed repair, and ``(tree)`` marks a flow variant
of the working tree that no commit holds. Runs U1 to U4 search for the outline on which the layout routes. Their WNS
and hold are the figures after the clock tree where routing stopped, and
after detailed routing for run U3; their cell area is the placed figure.
Runs F2 and F3 used a copy of the flow settings (a mirrored list row, and a
placement density of 0.80), which the committed flow does not hold. Their WNS
is the placed figure.

Runs X1 and X2 time run R13's routed database again, X1 with the extraction
of commit b40b0c2 and X2 with the extraction by corner. Run X3 is that flow
from run R13's global route; its slack is sign-off's from the slack and
electrical groups alone. Runs A45 to R30 search the floorplan of the channel
plan. Their overflow is the congestion total of the router's final report,
with 0 where no gcell edge was left without a free track and global routing
accepted the route; their WNS and hold are after the repair on global routes,
and for run W30 after detailed routing. Their cell area is the placed
figure.

Runs R14 to R18X build the 30% layout. Run R18 is ``make signoff`` from a
clean checkout, which stopped in the trunk repair for lack of time; its
figures are the flow's after the routed repair. Run R18X is sign-off's full
run on run R18's layout before the trunk repair. Run ONE is a variant of
the routed repair with a single round, with sign-off's slack.

Runs K1 to K6 run the trunk repair stage alone on run R18's routed-repair
database, each with another way of routing the last narrowed trunks; their
figures are the flow's after the stage. Run E1 builds the flow from an empty
build folder through the routed repair, and wrote run R18's database byte
for byte. Runs R19 and R20 are ``make signoff --record`` from clean
checkouts, with sign-off's figures, and run K1S is sign-off's electrical
group alone on run K1's layout.

Run E2 builds the layout from an empty build folder, with the flow's
figures after the trunk repair, and the hand-off views were developed on it.
Run R21 is ``make signoff --record`` of the release candidate from a clean
checkout and an empty build folder, and wrote the layout of run E2 byte for
byte. Run R22 is the sign-off command's release run on run R21's build. Run
I1 is sign-off's power and IR groups on run R21's build with a configuration
of the working tree that feeds each met5 strap at its two ends only. Run R23 is
``make signoff --record`` of the release commit from a clean checkout with
run R21's build, whose layout stages it took by their content stamps, and
run R24 is the release run on its build.

Runs K7 to K19 run the trunk repair stage with other ways of routing the
last two narrowed trunks: K7 to K13, K18 and K19 on run R21's finished
trunk-repair database, K14 to K17 from its routed-repair database, as the
flow does; their figures are the flow's after the stage. Run K17's stage is
commit e3762bb. Run R25 is ``make signoff --record`` of that commit from a
clean checkout and an empty build folder, run R26 the release run on its
build, run L1 a measurement of the trunks' spacing on run R25's layout, and
run L2 the trunk listing with its spacing check on that layout.

Run M1 writes the hand-off views of run R25's layout again with the timing
models' data inputs at the transition of the port budgets' driver, and
reads them back under the corner's grade change.

Runs H45 to K20 place the macros round a central logic court (plan section
8.2). Their overflow is the congestion total of the first global route;
whether the repair on global routes left any is given in the record. Runs
H45 to O45 and F36 to G34 stopped at global routing, apart from O34 and
O36, which routed clean after the repair. Run Y30 is ``make global-route
FLOORPLAN=east`` from an empty build folder, which wrote run R25's DEF files
through global routing again. Run E36 builds commit 3e29337 to GDS from its
global routes, and its figures are the flow's after the trunk repair; the
sign-off command's run on its layout failed only the electrical group, on
one tie net and one SRAM read-data net. Run K20 routes run E36's global
routes with the trunk nets first and counts the narrowed trunk segments
before any repair.

Run R27 is ``make signoff SIGNOFF_ARGS=--record`` of commit 4b18230 from a
clean checkout and an empty build folder, with sign-off's figures; its trunk
listing and hand-off views failed. Runs K21 to K24 run the trunk repair
stage alone on run R27's routed-repair database with the changes that
followed, with the flow's figures after the stage, and run E3 the routed
repair of the working tree on run R27's detailed-route database, which wrote
run R27's DEF again. Runs V1 and V2 write the slow corner's views of run
R27's layout, V2 with a derate table made wrong on purpose. Run R28 is
``make signoff SIGNOFF_ARGS=--record`` of commit 2b8c563 from a clean
checkout and an empty build folder, and run I2 is sign-off's power and IR
groups on run R28's build with the met5 straps fed at their ends only.
Run R29 is the sign-off command's release run on commit 4b52fe0, which adds
run R28's records, with run R28's build.
Run R30 is ``make signoff`` of commit e9039bb, which gathers the routed
stages' detailed routing into one procedure and the wrappers' pin groups
into one list, from a clean checkout and an empty build folder.

Runs T36 to T45 build runs O36 to O45 again to compare the router's counts
with the region edges of the channel plan. Runs BA34 to BE45 place the
arrangements with the pins on the specified edges (plan section 8.5): BA,
BB, BC, BD and BE are the queue band (``centre_band``) as it was changed
from series to series, BE with the queues fenced into the band, EF is
``east_free``, EA release 1.1's fenced array (``east``) and ED ``edges``;
S2 marks the second placement seed. Their overflow is the congestion total
of the first global route, and whether the repair on global routes left any
is given in the record; their WNS is after that repair where the stage got
there. Run BE45 stopped in global placement. Run R31 is ``make signoff`` of
the working tree that became commit 1fc0799 (queue band at 28%), with
sign-off's figures, run I3 the edge-fed IR run on its build, and run R32
``make signoff SIGNOFF_ARGS=--record`` of commit 1fc0799 from a clean
checkout and an empty build folder, which wrote run R31's final DEF byte for
byte.
Run R33 is ``make signoff`` of the working tree with the queues fenced at
32%, which stopped in detailed routing with 5,180 router markers; runs X31
and X30 route the 31% and 30% outlines to detailed routing, and run X32W
the 32% outline with a wider band to global routing. Run R34 is ``make
signoff`` of the 30% outline, whose floorplan check and trunk listing
failed, run P30 the layout again with the clocks in the middle of the APB
row and sixteen trunk repair rounds, with the flow's figures after the
trunk repair, and run R35 ``make signoff SIGNOFF_ARGS=--record`` of commit
8ed6a77 from a clean checkout and an empty build folder, which wrote run
P30's final DEF byte for byte. Run I4 is sign-off's power and IR groups on
run R35's build with the met5 straps fed at their ends only.
Run R36 is the sign-off command's release run on commit b29cb81, which adds
run R35's records, with run R35's build; it failed on the die-area goal
alone, and its other 28 groups passed, the recorded figures included.

Run B1 is the bench on the first single-port wrapper, with table writes
acknowledged one cycle later. Runs CE45 to CY36S2 place the arrangements on
port 0 alone (plan section 8.5): CE is court_east with its units free, CF
and CG court_east with fenced units, CP court_pairs, CC court_centre with the
first gap widths, CD court_centre with centre_band's regions and a clock tree
with a buffer every 300 um, CV court_centre with the queues fenced in the
whole band, CW with each queue in its own sixteenth of the band (CW34K with a
24 um soft blockage beside L1), CX with the APB row at every met2 track, and
CY with the soft blockage along the band's west edge from channel B to
channel A; S2 marks the second placement seed. Their overflow is the
congestion total of the first global route, and their WNS, TNS and hold are
after the repair on global routes, or after the trunk repair for the runs
that reached the finish. Run CY34 was stopped in the trunk repair. Runs CY35
and CY35S2 ended the trunk repair with ``pclk`` narrowed for 4.9 um beside
its pin, which the empty pin places round the clocks then addressed.
Run CZ35S2 builds the 35% outline of commit d98fab8 on the second seed, and
run R37 is ``make signoff SIGNOFF_ARGS=--record`` of that commit from a
clean checkout and an empty build folder on the first seed, with sign-off's
figures. Run K37 is the trunk repair's new step on run R37's database with
one round before it.
Run R38 is ``make signoff SIGNOFF_ARGS=--record`` of commit 3551397 from a
clean checkout and an empty build folder on the second seed, which wrote
run CZ35S2's final DEF byte for byte, run I5 is sign-off's power and IR
groups on run R38's build with the met5 straps fed at their ends only
(0.24%, 4.36 mV), and run R39 is the sign-off command's release run on
commit 6d325f0, which adds run R38's records, with run R38's build.

Run CT1 is release 1.4's layout built again from commit 7d77b58 on the
second seed, whose sign-off slack equals run R38's, with the clock
transition check on sign-off's parasitics. Runs CS35 to CK35S2 are the
layout runs of the clock plan (``r19_clock_reach.rst``): CS with the tree's
aim at 0.12 ns, CR with repeaters after the tree, CN with the drivers sized
after the tree and the clock nets mended in the routed repair, CM as CN
with the aim at 0.16 ns (set in the environment on commit 787b89d), and CK
the configuration after the review. Their WNS and hold are after the
routed repair, or sign-off's for CM35S2; CN35, CN35S2 and CM35 were stopped
in the routed repair, and CK35 and CK35S2 in the trunk repair. Run R40 is
``make signoff SIGNOFF_ARGS=--record`` of commit b62b71d from a clean
checkout, stopped in the trunk repair.

Runs TN35 to R41 lay out the RTL with the mends of record 20
(``r20_rtl_mends.rst``). TN35 and TN35S2 ran on commit 9600804 with the
trunk repair's single pass a round and the tree's aim at 0.19 ns set in the
environment. RM1 built the first two mends, H1 the final commit on the first
seed, in the flow only and with sign-off's slack, electrical and clock
groups. Run R41 is ``make signoff SIGNOFF_ARGS=--record`` of commit b83283a
from a clean checkout. Sign-off's figures are given for TN35S2, H1 and R41,
the flow's after the trunk repair for RM1. Run CT2 is sign-off's electrical group
alone on run R41's build with a clock-path limit of 0.3 ns.
