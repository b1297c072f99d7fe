# Olomao-SCD

Olomao-SCD is the synaptic connectivity decoder of one spiking core of an
event-vision sensor hub. For each spike of the core's 1,024 neurons it reads
the source's list descriptor, walks the fan-out list, expands each list word
into target neurons, pairs every target with its 4-bit weight and delivers the
updates on 16 neuron-bank ports. Tables are loaded, and counters read, over an
APB4 port on its own clock. The block is implemented flat in sky130hd for 80 MHz
under an automotive grade change, with eight sky130 512 x 32 SRAM macros.

![Routed layout](doc/images/scd_routed.png)

The picture was drawn from run R38's layout: the macros round the central
logic court, each turned so that its pins face a channel or an inner gap,
the bank queues in the band along the east edge beside their pins, the
spike link on the west edge, the APB row on the north edge and the supply
straps.

## Status

Release 1.4 (tag v1.4) is the latest release, and release 1.5 is in
progress and not tagged. Release 1.4 is not signed off: the recorded `make
signoff` of commit 3551397 (run R38) gives SIGNOFF OPEN with the die-area
goal open, because the block is built on a 35% outline (2,331.28 x
1,457.92 um, 3.399 mm2), not on the 45% one (3.141 mm2), and its release
run (R39) fails on that goal. Since then a reading of every clock pin in
sign-off's own parasitics found that release 1.4's layout breaks the grade
change's 0.4 ns clock limit at nine pins at ss, up to 0.494 ns (run CT1,
which rebuilt release 1.4 from its tag with the same slack as run R38).
Sign-off's electrical group passes them, because it judges clock pins
against the 0.8 ns data limit only: the timer that it runs leaves the
constraints' `set_max_transition -clock_path` unapplied. That gap stands as
a `tool:` row in `signoff/pending`, and the project's clock transition
check (`make check-clock-transition`, a step of `make signoff`) reads every
clock pin at each corner in its place.

The work of release 1.5 on the main branch keeps release 1.4's RTL,
constraints and floorplan and adds:

* a clock plan (plan section 9.2): the tree builder aims at 0.16 ns at the
  register pins, drivers are sized after the tree, and the routed repair
  mends every clock net whose loads read over 0.38 ns and repairs hold in
  the same round. Run CM35S2 read every clock pin at 0.355 ns or less at ss
  in sign-off's parasitics with setup +0.199 ns and hold +0.049 ns;
* 35 clusters of spare cells (455 cells) for fixes in metal alone, counted
  by cluster and region in the floorplan check (plan section 9.1);
* two benches that apply each reset alone in traffic over 64 release
  phases, with broken RTL copies that each must reject, in CI
  (verification plan, section 9).

The configuration as committed (runs CK35 and CK35S2) closes the routed
repair with setup and hold met on both placement seeds, the first seed
included, but its deeper tree has about 190 trunk nets against 101, and
the trunk repair did not bring every trunk to the double width and spacing
within the time of this work. The record run of release 1.5 (run R40) was
stopped there, so none of its figures exists. The figures below come from
run R38 of commit 3551397 unless a row names another run
(`runs/runs.rst`, `runs/r19_clock_reach.rst`).

RTL freeze was declared at commit 2917394, with the 45% die outline of
2,242.04 x 1,400.80 um (3,140,650 um2). Two RTL changes followed: the table
readback over two 32-bit chains (commit a1e0e1c), and the tables on port 0
alone with the chains along the channels (commits 003d2c3 to 4870d21). Both
passed the bench, coverage, mutants and equivalence. The synthesized
standard-cell area is 342,267 um2 (391,976 um2 with scan).

| Item | State |
|---|---|
| Interface specification, plan, review table, integration notes | closed; the review of the clock plan and the spare cells (DR-58 to DR-75) is in the review table with its fixes and covers |
| Python reference model and generated test cases | closed |
| Murphi models of the handshake and the collision pipeline | closed, both pass (`make model`) |
| RTL at full size, W = 8 | frozen at commit 2917394; two changes after it, the readback chains (a1e0e1c) and the tables on port 0 alone (003d2c3 to 4870d21) |
| Testbench, 16 runs | locked since release 1.1; all pass in the sign-off bench check |
| Table port benches | closed: the macro pin bench (port 1 tied off, port 0 off in scan mode) on the RTL and the placed netlist, the disable bench (160 rounds of a spike met by a disable), and three broken RTL copies that they and the bench must reject, all in CI |
| Reset benches | closed: the core reset and APB reset benches pass on the RTL and reject a broken copy each, in CI (`make reset-core reset-apb reset-core-bad reset-apb-bad`) |
| Mutants | 29 of 30 over all modules and 20 of 20 in control logic; survivor 22 (`read_pending` never reset) also survives the core reset bench (`make reset-core-read-pending`, in CI) and is argued equivalent, not proved (`doc/verification.rst`, section 9) |
| Coverage | 99.7% of lines and 99.5% of branches, in CI |
| Constraints by mode with the grade change | closed; the constraint check passes and rejects an SDC without the end-of-life derate |
| Pin edges | closed: spike link west, bank ports east in bank order, APB and scan north; the floorplan check takes them from the plan's pin table |
| Channel plan and macro arrangement | closed: port 0's pins only, with an estimate of design repair's buffers; nine arrangements counted, three of them on port 0 alone (plan section 8.4); the centre court is built |
| Floorplan | open: built at 35%, not at the 45% target (`signoff/pending`) |
| Placement, clock tree, routing, routed repair, GDS | release 1.4 (R38): no router marker, no antenna violation, DRC and LVS clean, every limit that sign-off judges met, nine clock pins over 0.4 ns (CT1). Release 1.5: routed repair closed on both seeds (CK35, CK35S2), trunk repair not finished |
| Clock transitions | open: release 1.4 misses at 9 pins, up to 0.494 ns at ss (CT1); the release 1.5 flow met it in CM35S2 (0.355 ns); the check stands in for sign-off (`tool:` row) |
| Spare cells | closed in placement (455 cells, floorplan check by cluster and region); not yet through sign-off |
| Placement seeds | release 1.5's configuration closes the routed repair on both seeds (CK35 setup +0.058 ns, CK35S2 +0.084 ns, flow figures); release 1.4 closes on the second only (R37) |
| Clock trunks on met3 and met4 at double width and spacing | closed for release 1.4: the trunk repair takes 18 narrowed nets (512.9 um) to none in 8 rounds of 16, and the listing with its spacing check passes (R38). Open for release 1.5: 6 and 8 nets still narrowed when runs CK35 and CK35S2 were stopped |
| Clock arrival by region | open: the band receives `clk` 0.195 ns after the court in R38 and 0.172 ns in CM35S2, against 0.1 ns (`make clock-regions`) |
| Scan shift and four-state simulations | pass on the placed netlist (CI) and on the routed netlist (R38) |
| Full sign-off | release 1.4: SIGNOFF OPEN on R38, 27 groups pass, the die-area goal is open, recorded in `runs/signoff.csv`; the release run R39 fails on that goal, and the clock transition check, which sign-off lacks, fails on the same layout (CT1). Release 1.5: no record run yet (R40 stopped in the trunk repair) |
| Hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC, trunk listing) | closed: built and read back by `make handoff` in R38, one timing session a corner, with the grade change inside the models; under the same budgets the models read at most 0.0011 ns more slack than flat timing |

Open items stand in `signoff/pending` with their figures, and the known
weaknesses in `doc/release.rst`.

## Targets and results

Timing figures are sign-off's, with extracted parasitics, every
grade-change derate and the uncertainty applied, at the slow corner
(ss, 1.60 V, 100 C) for setup and the fast corner (ff, 1.95 V, -40 C) for
hold, unless stated.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock | 80 MHz at ss | setup slack +0.605 ns | R38 | 3551397 |
| Hold | every corner | +0.112 ns at ff, +0.199 ns at tt, +0.400 ns at ss | R38 | 3551397 |
| APB clock | 25 MHz, asynchronous | met in both modes at every corner | R38 | 3551397 |
| Scan shift | 20 MHz | setup +21.73 ns, hold +0.112 ns (mode `shift`) | R38 | 3551397 |
| Sustained throughput | 7.6 updates a cycle (0.95 W) | 8.00 | R38 bench, `test=workload` | 3551397 |
| Latency | at most 10 cycles | 10 | R38 bench, `test=latency` | 3551397 |
| Size | about 36,000 cells | 33,932 synthesized; 42,084 placed with repair and the clock tree (462,703 um2) | R38 | 3551397 |
| Pin edges | spike link west, bank ports east in bank order, APB and scan north | met; floorplan check from the plan's pin table | R38 | 3551397 |
| Outline | 1.6:1 at 45% utilization | miss: 2,331.28 x 1,457.92 um (3.399 mm2) at 35%; detailed routing clean at 35% with two seeds, global routing overflowed at 36% with the second (CY36S2); the seventh attempt at 45% overflowed by 43,202 tracks at best (CE45) | R38, CY35, CY35S2, CY36S2, CE45 | 3551397; the CY and CE runs ran from working trees |
| Routing | met1 to met4, met5 for supplies only | no router marker, no antenna violation, DRC and LVS clean | R38 | 3551397 |
| Transition | 0.8 ns data, 0.4 ns clock | data met at sign-off; clock miss: 9 clock pins over 0.4 ns at ss in sign-off's parasitics, up to 0.494 ns (the command judges clock pins against 0.8 ns only); release 1.5's flow read 0.355 ns at most in CM35S2; 122.4 ps at the clock sinks (R38) | CT1, CM35S2 | 7d77b58; 787b89d |
| Clock trunks | met3 and met4 at double width and double spacing | met: all 101 trunk nets at double width and at least 0.600 um (twice the spacing) from other nets, supplies and SRAM shapes, pin access within 2.5 um of a pin excepted | R38 | 3551397 |
| Scan chains | 7 balanced on clk, 1 on pclk | 5 x 1,121 and 2 x 1,120 flops on clk, 98 on pclk | R38 | 3551397 |
| Static IR drop | 3% per rail | 0.035% (0.634 mV), an estimate: macro power from Liberty and the limits' 5 mW, the grid fed along every met5 strap; 0.24% (4.36 mV) fed at the strap ends only (run I5) | R38, I5 | 3551397 |
| Power | | 104.8 mW on the sustained workload | R38 | 3551397 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30) and 100% | R38 | 3551397 |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.5% of branches | R38 | 3551397 |
| Sign-off | SIGNOFF PASS and the project's checks | SIGNOFF OPEN (die-area goal); floorplan utilization open; release run SIGNOFF FAIL; clock transition check FAIL (CT1) | R38, R39, CT1 | 3551397; R39 on 6d325f0; CT1 on 7d77b58 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `scd` |
| `tb/` | self-checking testbench and the macro's cycle model |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `formal/` | Murphi models of the control handshake and the collision pipeline |
| `constraints/` | SDC by mode and the grade-change set-up script |
| `flow/` | layout stages (Tcl under make) and floorplan and pin scripts (Python) |
| `scripts/` | project checks: constraints, floorplan and scan targets, clock trunks, CI and sign-off |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `tools/` | tool commands, synthesis script and versions (see `tools/README.rst`) |
| `doc/` | plan, interface specification, integration notes, verification, review |
| `runs/` | table of runs, a record of each run that decided something, `signoff.csv` |

## Use

The test command, which CI runs on every landing, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks, the flow through global placement with its checks, the constraint
target check, an equivalence proof of the placed netlist against the RTL,
the four-state reset check, the macro pin bench and the scan shift
simulation on that netlist, the disable bench, the reset benches, the rate
bench's streams, the clock-stop and table-write-reset benches and the
table-port and start-window mutants on the RTL, the clock transition check
on cases that must fail and pass, and the sign-off command's early check on
the placed design. Each project check also runs on a broken input that it
must reject. It takes about three minutes.

    make signoff

rebuilds the design from synthesis to GDS, builds the hand-off views and
reads them back (`make handoff`), runs the project's own checks on the
routed design (floorplan and scan targets, clock-trunk listing, constraint
targets, four-state and scan shift simulations of the routed netlist), then
the full sign-off run and the clock transition check on sign-off's
parasitics, and ends with a summary and the verdict. From an
empty build folder it took 65 minutes in run R38, with placement
and routing on 4 threads. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.

    make handoff

builds every view of the finished layout into `build/views` (GDS, LEF
abstract, a Liberty model and a SPEF file for each corner, the netlist with
and without supply pins, the SDC of each mode and the clock-trunk listing),
checks them against each other and reads each one back, and compares the
models' port slacks with flat timing (plan section 13, integration notes).

Both need the installed sign-off command (`signoff`), OpenROAD and its timer (`sta`), KLayout,
Verilator, Yosys and the tools listed in `tools/README.rst`, with the sky130A
kit in `$PDK_ROOT`. Other targets: `make synth`, `make place`, `make route`,
`make views` and `make check-views` (the views alone and their cross-check),
`make clock-regions` (clock arrival by region of the floorplan),
`make picture-routed` and `make model` (the Murphi models, which need the
Debian package `rumur`).
