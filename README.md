# Olomao-SCD

Olomao-SCD is the synaptic connectivity decoder of one spiking core of an
event-vision sensor hub. For each spike of the core's 1,024 neurons it reads
the source's list descriptor, walks the fan-out list, expands each list word
into target neurons, pairs every target with its 4-bit weight and delivers the
updates on 16 neuron-bank ports. Tables are loaded, and counters read, over an
APB4 port on its own clock. The block is implemented flat in sky130hd for 80 MHz
under an automotive grade change, with eight sky130 512 x 32 SRAM macros.

![Routed layout](doc/images/scd_routed.png)

The picture was drawn from run R35's layout: the macros round the central
logic court, the bank queues in the band along the east edge beside their
pins, the spike link on the west edge, the APB row on the north edge and the
supply straps.

## Status

Release 1.3 is not signed off. The recorded `make signoff` of commit
8ed6a77 from a clean checkout and an empty build folder (run R35) gives
SIGNOFF OPEN: all 27 groups of the sign-off command that apply pass, timing,
electrical, DRC, LVS, antennas and IR drop included, and the goal on the die
area stays open because the block is built on a 30% outline (2,392.00 x
1,496.00 um, 3.578 mm2), not on the 45% one (3.141 mm2). The sign-off
command's release run (run R36, see `doc/release.rst`) fails on that open
goal, as a release admits no open item. Every one of the project's own
checks on the routed design passes: the floorplan and scan check, which now
takes the pin edges and the bank order from the plan's pin table and reports
the utilization miss as open, the clock-trunk listing (every segment of the
118 trunk nets on met3 or met4 at twice the default width and twice the
spacing), the hand-off views and their read-back, the constraint check and
the four-state and scan shift simulations of the routed netlist. The open
items stand in `signoff/pending` and in `doc/release.rst`. The figures below
come from run R35 of commit 8ed6a77 (`runs/runs.rst`), unless a row names
another run, and `runs/signoff.csv` holds its recorded figures.

Release 1.3 puts the pins back on the edges that the interface
specification fixes: the spike link on the west edge, the 16 bank ports on
the east edge in bank order, and APB, scan, clocks and resets on the north
edge. Release 1.2 had moved the spike link and bank ports to the north and
south edges to reach 36%. The bank queues now sit in a band along the east
edge beside their pins, fenced there with the crossbar gates that feed them,
so that only the crossbar lanes cross the east macro column (plan sections
8.2 and 8.3). The channel plan counts the edges of each region as the
router does (run O45's shortfall is reproduced), and six arrangements with
the specified edges were counted and routed (plan sections 8.4 and 8.5,
`runs/r17_pin_edges.rst`). Global routing is clean up to 32% with two
placement seeds, detailed routing closes at 30% and not at 31% or 32%, so
the die is 3.578 mm2, the size of release 1.1 and 6% more than release 1.2.
The 45% outline was tried a sixth time and the fenced queues did not fit
there (run BE45).

RTL freeze was declared at commit 2917394, with the 45% die outline of
2,242.04 x 1,400.80 um (3,140,650 um2). One RTL change followed, for the
channel plan: the table readback over two 32-bit chains (commit a1e0e1c),
which passed the bench, coverage, mutants and equivalence. The queue band
needed no RTL change. The synthesized standard-cell area is 340,215 um2
(389,799 um2 with scan).

| Item | State |
|---|---|
| Interface specification, plan, review table, integration notes | closed; the integration notes give the pins by edge, clocks and resets, scan, supply, crossings, SRAM estimates and the views |
| Python reference model and generated test cases | closed |
| Murphi models of the handshake and the collision pipeline | closed, both pass (`make model`) |
| RTL at full size, W = 8 | frozen at commit 2917394; one change after it, the table readback over two chains (commit a1e0e1c), for the channel plan |
| Testbench, 16 runs | locked since release 1.1; all pass in the sign-off bench check |
| Mutants | 30 of 30 over all modules, 20 of 20 in control logic |
| Coverage | 99.7% of lines and 99.5% of branches, in CI |
| Constraints by mode with the grade change | closed; the constraint check passes and rejects an SDC without the end-of-life derate |
| Pin edges | closed: spike link west, bank ports east in bank order, APB and scan north; the floorplan check takes them from the plan's pin table and fails release 1.2's pins (`FLOORPLAN=centre`) |
| Channel plan and macro arrangement | closed: region edges counted as the router counts them; six arrangements with the specified edges in plan sections 8.4 and 8.5; the queue band is built |
| Floorplan | open: built at 30%, not at the 45% target (`signoff/pending`) |
| Placement, clock tree, routing, routed repair, GDS | closed on the 30% outline: no router marker, no antenna violation, DRC and LVS clean, every slew and load limit met (R35) |
| Clock trunks on met3 and met4 at double width and spacing | closed: the trunk repair takes 16 narrowed nets (161.2 um) to none in 2 rounds of 16, and the listing with its spacing check passes (R35) |
| Extraction | the flow extracts each corner with the kit's rules, as sign-off does (`runs/r08_extraction.rst`) |
| Scan shift and four-state simulations | pass on the synthesized netlist (CI) and on the routed netlist (R35) |
| Full sign-off | SIGNOFF OPEN on R35: 27 groups pass, the die-area goal is open; recorded in `runs/signoff.csv`. The release run R36 fails on that goal |
| Hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC, trunk listing) | closed: built and read back by `make handoff` in R35, one timing session a corner, with the grade change inside the models and each data input at the port driver's transition (plan section 13); under the same budgets the models read at most 0.0011 ns more slack than flat timing |

Open items stand in `signoff/pending` with their figures, and the known
weaknesses in `doc/release.rst`.

## Targets and results

Timing figures are sign-off's, with extracted parasitics, every
grade-change derate and the uncertainty applied, at the slow corner
(ss, 1.60 V, 100 C) for setup and the fast corner (ff, 1.95 V, -40 C) for
hold, unless stated.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock | 80 MHz at ss | setup slack +1.004 ns | R35 | 8ed6a77 |
| Hold | every corner | +0.113 ns at ff, +0.206 ns at tt, +0.413 ns at ss | R35 | 8ed6a77 |
| APB clock | 25 MHz, asynchronous | met in both modes at every corner | R35 | 8ed6a77 |
| Scan shift | 20 MHz | setup +22.02 ns, hold +0.113 ns (mode `shift`) | R35 | 8ed6a77 |
| Sustained throughput | 7.6 updates a cycle (0.95 W) | 8.00 | R35 bench, `test=workload` | 8ed6a77 |
| Latency | at most 10 cycles | 10 | R35 bench, `test=latency` | 8ed6a77 |
| Size | about 36,000 cells | 33,686 synthesized; 41,890 placed with repair and the clock tree (453,526 um2) | R35 | 8ed6a77 |
| Pin edges | spike link west, bank ports east in bank order, APB and scan north | met; floorplan check from the plan's pin table | R35 | 8ed6a77 |
| Outline | 1.6:1 at 45% utilization | miss: 2,392.00 x 1,496.00 um (3.578 mm2) at 30%; global routing clean at 32% with two seeds and detailed routing not (R33); the sixth attempt at 45% could not place the fenced queues (BE45) | R35, R33, BE45 | 8ed6a77; R33 and BE45 ran from working trees |
| Routing | met1 to met4, met5 for supplies only | no router marker, no antenna violation, DRC and LVS clean | R35 | 8ed6a77 |
| Transition | 0.8 ns data, 0.4 ns clock | met; 137.0 ps at the clock sinks | R35 | 8ed6a77 |
| Clock trunks | met3 and met4 at double width and double spacing | met: all 118 trunk nets at double width and at least 0.600 um (twice the spacing) from other nets, supplies and SRAM shapes, pin access within 2.5 um of a pin excepted | R35 | 8ed6a77 |
| Scan chains | 7 balanced on clk, 1 on pclk | 7 x 1,118 flops on clk (one of 1,117), 98 on pclk | R35 | 8ed6a77 |
| Static IR drop | 3% per rail | 0.05% (0.83 mV), an estimate: macro power from Liberty and the limits' 5 mW, the grid fed along every met5 strap; 0.27% (4.90 mV) fed at the strap ends only (run I4) | R35, I4 | 8ed6a77 |
| Power | | 117.4 mW on the sustained workload | R35 | 8ed6a77 |
| Mutants | 85% of 30, 70% of 20 in control | 100% and 100% | R35 | 8ed6a77 |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.5% of branches | R35 | 8ed6a77 |
| Sign-off | SIGNOFF PASS and the project's checks | SIGNOFF OPEN (die-area goal); floorplan utilization open; release run SIGNOFF FAIL | R35, R36 | 8ed6a77; R36 on b29cb81 |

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
the four-state reset check and the scan shift simulation on that netlist,
and the sign-off command's early check on the placed design. Each project
check also runs on a broken input that it must reject. It takes about five
minutes.

    make signoff

rebuilds the design from synthesis to GDS, builds the hand-off views and
reads them back (`make handoff`), runs the project's own checks on the
routed design (floorplan and scan targets, clock-trunk listing, constraint
targets, four-state and scan shift simulations of the routed netlist) and
then the full sign-off run, and ends with a summary and the verdict. From an
empty build folder it took 28 minutes in run R35, with placement and
routing on 4 threads. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.

    make handoff

builds every view of the finished layout into `build/views` (GDS, LEF
abstract, a Liberty model and a SPEF file for each corner, the netlist with
and without supply pins, the SDC of each mode and the clock-trunk listing),
checks them against each other and reads each one back, and compares the
models' port slacks with flat timing (plan section 13, integration notes).

Both need the installed sign-off command (`signoff`), OpenROAD, KLayout,
Verilator, Yosys and the tools listed in `tools/README.rst`, with the sky130A
kit in `$PDK_ROOT`. Other targets: `make synth`, `make place`, `make route`,
`make views` and `make check-views` (the views alone and their cross-check),
`make picture-routed` and `make model` (the Murphi models, which need the
Debian package `rumur`).
