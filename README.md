# Olomao-SCD

Olomao-SCD is the synaptic connectivity decoder of one spiking core of an
event-vision sensor hub. For each spike of the core's 1,024 neurons it reads
the source's list descriptor, walks the fan-out list, expands each list word
into target neurons, pairs every target with its 4-bit weight and delivers the
updates on 16 neuron-bank ports. Tables are loaded, and counters read, over an
APB4 port on its own clock. The block is implemented flat in sky130hd for 80 MHz
under an automotive grade change, with eight sky130 512 x 32 SRAM macros.

![Routed layout](doc/images/scd_routed.png)

The picture was drawn from run R41's layout: the macros round the central
logic court, each turned so that its pins face a channel or an inner gap,
the bank queues in the band along the east edge beside their pins, the
spike link on the west edge, the APB row on the north edge and the supply
straps.

## Status

Release 1.4 (tag v1.4) is the latest release. The main branch has since
mended three defects of the RTL, each with a bench that fails on the RTL
before the mend, and laid the block out again once with all three:

* the weight fetch let a head read of a later spike override every tail
  read and dropped old words two a cycle, so the workload gave 7.9975
  updates a cycle, below the W = 8 of the requirements. Head and tail reads
  are now ordered and up to four old words are dropped a cycle (plan section
  4.4). The workload gives 8.0000 updates a cycle over the stream and in all
  52 sections, and the 18-spike stream of the rate bench 744 updates in 93
  cycles (`make rate-stream`);
* the APB side took the core reset from the `rst_n` pin, so a transfer
  issued while a stopped `clk` still held the core in reset never ended.
  It now follows the core's synchronized reset, and such a transfer ends
  with `apb_pslverr` (interface specification, section 9.1; `make
  clock-stop`);
* port 0's address mux followed the table strobe that a core reset clears,
  so a write cut by a reset could land on another word. A port select
  register that the reset sets now holds the table access (plan section 3;
  `make table-write-reset`).

The flow was changed so that the layout finishes: the clock tree aims at
0.19 ns at the register pins, and the trunk repair routes every narrowed
trunk of a round in one pass of the router, with 32 rounds
(`runs/r20_rtl_mends.rst`). The figures below come from run R41, `make
signoff SIGNOFF_ARGS=--record` of commit b83283a from a clean checkout and
an empty build folder, unless a row names another run. Run R41 gives
SIGNOFF OPEN with the die-area goal alone open, and every project check
passes, the clock transition check included. The block is not signed off,
because it is built on a 35% outline (2,329.90 x 1,455.20 um, 3.390 mm2)
and not on the 45% one (3.141 mm2).

Sign-off's electrical group judges clock pins against the 0.8 ns data limit
only, since the timer that it runs leaves the constraints'
`set_max_transition -clock_path` unapplied (tried again with sign-off 1.6d
on run R41's layout, run CT2). That gap stands as a `tool:` row in
`signoff/pending`, and the project's clock transition check (`make
check-clock-transition`, a step of `make signoff`) reads every clock pin at
each corner in its place. Release 1.4's layout breaks the 0.4 ns clock limit
at nine pins at ss, up to 0.494 ns (run CT1); run R41's worst clock pin
reads 0.356 ns.

Two misses remain that sign-off does not judge. A stream of lists whose
words hold fewer targets than two words a cycle can deliver, such as 0, 8
and 0 targets, gives 4.1290 updates a cycle, since list words are read two
a cycle (`make rate-odd-words`, outside CI; design review DR-78). The
interface specification, section 6.4, states the condition on list length
under which the rate holds. The band receives `clk` 0.320 ns after the
court at ss in run R41, against the plan's 0.1 ns (`make clock-regions`).

RTL freeze was declared at commit 2917394, with the 45% die outline of
2,242.04 x 1,400.80 um (3,140,650 um2). The changes after it (the table
readback chains, the tables on port 0 alone and the three mends above) are
listed in plan section 12. The synthesized standard-cell area is 341,167
um2 (390,936 um2 with scan).

| Item | State |
|---|---|
| Interface specification, plan, review table, integration notes | closed; the reviews of the clock plan and the spare cells (DR-58 to DR-75) and of the weight fetch's read order (DR-76 to DR-81) are in the review table with their fixes and covers |
| Python reference model and generated test cases | closed |
| Murphi models of the handshake and the collision pipeline | closed, both pass (`make model`); the handshake model still takes the core reset from the pin, and a transfer met by a stopped `clk` is covered by simulation alone |
| RTL at full size, W = 8 | frozen at commit 2917394; the changes after it are listed in plan section 12 |
| Testbench, 16 runs | locked; all pass in the sign-off bench check of R41, the workload at 8.0000 updates a cycle; it holds the first transfer after `presetn` rises to an error within 1.9 `pclk` cycles after `rst_n` rises, stricter than the interface specification, section 9.1, in a case that none of its runs drives (verification plan, section 2) |
| Rate bench | closed for the streams within the interface specification's conditions: the given 18-spike stream, lists that start from the capture register, the word drop, lists that read beyond their end and the same before an idle gap pass and reject their broken inputs, in CI; open for lists with empty words, 4.1290 and 5.5652 updates a cycle (`make rate-odd-words`, outside CI) |
| Table port benches | closed: the macro pin bench, the disable bench and the table-write-reset bench (a core reset at every phase of a P0 write, the macro's pins watched) reject broken RTL copies, in CI |
| Reset benches | closed: the core reset, APB reset and clock-stop benches (1,620 cases of a transfer after a core reset released with `clk` stopped) pass on the RTL and reject a broken copy each, in CI |
| Mutants | 28 of 30 over all modules and 20 of 20 in control logic (R41). Survivor 6 (a bit of the start window from the capture register) is caught by the rate bench's capture streams (`make mutant-start-window`, in CI); survivor 21 (`read_pending` never reset) also survives the core reset bench (`make reset-core-read-pending`, in CI) and is argued equivalent, not proved (`doc/verification.rst`, section 9) |
| Coverage | 99.6% of lines and 99.2% of branches (R41) |
| Constraints by mode with the grade change | closed; the constraint check passes and rejects an SDC without the end-of-life derate; the core reset's crossing into the APB side is bounded by one `clk` period |
| Pin edges | closed: spike link west, bank ports east in bank order, APB and scan north; the floorplan check takes them from the plan's pin table |
| Channel plan and macro arrangement | closed: port 0's pins only, with an estimate of design repair's buffers; nine arrangements counted, three of them on port 0 alone (plan section 8.4); the centre court is built |
| Floorplan | open: built at 35%, not at the 45% target (`signoff/pending`) |
| Placement, clock tree, routing, routed repair, GDS | closed in R41: no router marker, no antenna violation, DRC and LVS clean, every limit that sign-off judges met |
| Clock transitions | closed in R41: every clock pin at 0.356 ns or less at ss in sign-off's parasitics; the project's check stands in for sign-off (`tool:` row) |
| Spare cells | closed: 455 cells in 35 clusters, through routing, LVS and sign-off in R41 |
| Placement seeds | the final commit closes on the second seed (R41, sign-off) and on the first (H1, sign-off's slack, electrical and clock groups only) |
| Clock trunks on met3 and met4 at double width and spacing | closed in R41: the trunk repair takes 10 narrowed nets (599.7 um) to none in 29 rounds of 32, and the listing of 87 trunk nets with its spacing check passes |
| Clock arrival by region | open: the band receives `clk` 0.320 ns after the court in R41, against 0.1 ns (`make clock-regions`) |
| Scan shift and four-state simulations | pass on the placed netlist (CI) and on the routed netlist (R41) |
| Full sign-off | SIGNOFF OPEN on R41, 27 groups pass, the die-area goal is open, recorded in `runs/signoff.csv`; no release run was made of it |
| Hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC, trunk listing) | closed: built and read back by `make handoff` in R41, one timing session a corner, with the grade change inside the models; under the same budgets the models read at most 0.0005 ns more slack than flat timing |

Open items stand in `signoff/pending` with their figures, and the known
weaknesses in `doc/release.rst`.

## Targets and results

Timing figures are sign-off's, with extracted parasitics, every
grade-change derate and the uncertainty applied, at the slow corner
(ss, 1.60 V, 100 C) for setup and the fast corner (ff, 1.95 V, -40 C) for
hold, unless stated.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock | 80 MHz at ss | setup slack +0.392 ns | R41 | b83283a |
| Hold | every corner | +0.104 ns at ff, +0.233 ns at tt, +0.440 ns at ss | R41 | b83283a |
| APB clock | 25 MHz, asynchronous | met in both modes at every corner | R41 | b83283a |
| Scan shift | 20 MHz | setup +22.21 ns, hold +0.104 ns (mode `shift`) | R41 | b83283a |
| Sustained throughput | W = 8 updates a cycle | 8.0000 on the workload (78,024 updates in 9,753 cycles) and in each of its 52 sections; 4.1290 on lists of 0, 8 and 0 targets, outside the interface specification's condition on list length (miss) | R41 bench, `test=workload`; `make rate-odd-words` | b83283a |
| Latency | at most 10 cycles | 10 for lists whose first two words emit a target; the bound of the interface specification, section 6.4, for lists whose first target lies behind empty words is checked by no bench | R41 bench, `test=latency` | b83283a |
| Size | about 36,000 cells | 33,776 synthesized; 43,003 placed with repair, spares and the clock tree (463,443 um2) | R41 | b83283a |
| Pin edges | spike link west, bank ports east in bank order, APB and scan north | met; floorplan check from the plan's pin table | R41 | b83283a |
| Outline | 1.6:1 at 45% utilization | miss: 2,329.90 x 1,455.20 um (3.390 mm2) at 35%; detailed routing clean at 35% with two seeds, global routing overflowed at 36% with the second (CY36S2); the seventh attempt at 45% overflowed by 43,202 tracks at best (CE45) | R41, CY35, CY35S2, CY36S2, CE45 | b83283a; the CY and CE runs ran from working trees of release 1.4 |
| Routing | met1 to met4, met5 for supplies only | no router marker, no antenna violation, DRC and LVS clean | R41 | b83283a |
| Transition | 0.8 ns data, 0.4 ns clock | data met at sign-off; every clock pin at 0.356 ns or less at ss in sign-off's parasitics (the project's check; sign-off judges clock pins against 0.8 ns only); 142.6 ps at the clock sinks | R41 | b83283a |
| Clock trunks | met3 and met4 at double width and double spacing | met: all 87 trunk nets at double width and at least twice the spacing from other nets, supplies and SRAM shapes, pin access within 2.5 um of a pin excepted | R41 | b83283a |
| Scan chains | 7 balanced on clk, 1 on pclk | 7 chains of 1,122 or 1,121 flops on clk, 98 on pclk | R41 | b83283a |
| Static IR drop | 3% per rail | 0.035% (0.634 mV), an estimate: macro power from Liberty and the limits' 5 mW, the grid fed along every met5 strap; 0.24% (4.36 mV) fed at the strap ends only on release 1.4's layout (run I5) | R41, I5 | b83283a; I5 on 3551397 |
| Power | | 100.0 mW on the sustained workload | R41 | b83283a |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30) and 100% | R41 | b83283a |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.2% of branches | R41 | b83283a |
| Sign-off | SIGNOFF PASS and the project's checks | SIGNOFF OPEN (die-area goal); floorplan utilization open; every project check passes, the clock transition check included | R41 | b83283a |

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
empty build folder it took 70 minutes in run R41, with placement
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
