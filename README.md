# Olomao-SCD

Olomao-SCD is the synaptic connectivity decoder of one spiking core of an
event-vision sensor hub. For each spike of the core's 1,024 neurons it reads
the source's list descriptor, walks the fan-out list, expands each list word
into target neurons, pairs every target with its 4-bit weight and delivers the
updates on 16 neuron-bank ports. Tables are loaded, and counters read, over an
APB4 port on its own clock. The block is implemented flat in sky130hd for 80 MHz
under an automotive grade change, with eight sky130 512 x 32 SRAM macros.

![Routed layout](doc/images/scd_routed.png)

## Status

The design is routed to GDS, and the full sign-off run on it gives SIGNOFF
PASS in both modes at every corner. It is not signed off, because two of the
project's own target checks do not pass on the same layout: the layout is
built on a 25% outline, since the 45% target outline does not route, and the
router narrows 14 short pieces of the clock trunks. Both misses are open in
`signoff/pending`. The figures below come from commit b40b0c2 (run R13 in
`runs/runs.rst`, with its sign-off run), unless a row names another run.

RTL freeze is declared at commit 2917394. The synthesized standard-cell area
is 339,793 um2 (389,296 um2 with scan), and the die outline that 45%
starting utilization gives at 1.6:1 is 2,242.04 x 1,400.80 um
(3,140,650 um2). After freeze every RTL change needs a reason from a report,
a review or a failing test.

| Item | State |
|---|---|
| Interface specification, plan, review table, integration notes | closed; the plan was reviewed again for the layout outline (DR-13 to DR-16) |
| Python reference model and generated test cases | closed |
| Murphi models of the handshake and the collision pipeline | closed, both pass (`make model`) |
| RTL at full size, W = 8 | frozen at commit 2917394 |
| Testbench, 12 runs | all pass in the sign-off bench check, and on the synthesized and routed netlists in its gate-simulation check |
| Mutants | 29 of 30 over all modules, 20 of 20 in control logic (survivor 28 listed) |
| Coverage | 99.7% of lines and 99.5% of branches, in CI |
| Constraints by mode with the grade change | closed; the constraint check passes and rejects an SDC without the end-of-life derate |
| Floorplan | open: built at 25%, not at the 45% target (`signoff/pending`) |
| Placement, clock tree, routing, GDS | closed on the 25% outline: no router marker, no antenna violation |
| Clock trunks on met3 and met4 at double width | open: 14 segments (32 um of 47.0 mm) narrowed by the router (`signoff/pending`) |
| Scan shift and four-state simulations | pass on the routed netlist |
| Full sign-off | SIGNOFF PASS, 29 checks passed (`runs/r07_first_signoff.rst`, `runs/signoff.csv`) |
| Hand-off views (LEF, Liberty, SPEF, SDC) | open, not built yet |

Open items stand in `signoff/pending` with their figures.

## Targets and results

Timing figures are sign-off's, with extracted parasitics, every
grade-change derate and the uncertainty applied, at the slow corner
(ss, 1.60 V, 100 C) for setup and the fast corner (ff, 1.95 V, -40 C) for
hold, unless stated.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 80 MHz at ss | setup slack +0.176 ns | R13 |
| Hold | every corner | +0.114 ns at ff, +0.434 ns at ss | R13 |
| APB clock | 25 MHz, asynchronous | met in both modes at every corner | R13 |
| Scan shift | 20 MHz | setup +20.5 ns, hold +0.114 ns (mode `shift`) | R13 |
| Sustained throughput | 7.6 updates a cycle (0.95 W) | 8.00 | bench `test=workload` |
| Latency | at most 10 cycles | 10 | bench `test=latency` |
| Size | about 36,000 cells | 33,647 synthesized; 40,989 placed with repair and the clock tree (458,819 um2) | R13 |
| Outline | 1.6:1 at 45% utilization | miss: 2,476.64 x 1,547.68 um (3.833 mm2) at 25.0%; 45% overflowed global routing by 42,431 tracks at best | U3, F3 |
| Routing | met1 to met4, met5 for supplies only | no router marker, no antenna violation, DRC and LVS clean | R13 |
| Transition | 0.8 ns data, 0.4 ns clock | no pin over its limit; 122.6 ps at the clock sinks | R13 |
| Clock trunks | met3 and met4 at double width | miss: 14 segments, 32 um of 47.0 mm, at the default width | R13 |
| Scan chains | 7 balanced on clk, 1 on pclk | 7 x 1,116 flops on clk, 98 on pclk; shift and table readback pass on the routed netlist | R13 |
| Static IR drop | 3% per rail | 0.05% (0.83 mV), an estimate: macro power from Liberty and the limits' 5 mW | R13 |
| Sign-off | SIGNOFF PASS and the project's checks | SIGNOFF PASS; floorplan and trunk checks open | R13 |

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

rebuilds the design from synthesis to GDS, runs the project's own checks on
the routed design (floorplan and scan targets, clock-trunk listing,
constraint targets, four-state and scan shift simulations of the routed
netlist) and then the full sign-off run, and ends with a summary and the
verdict. It takes about 40 minutes on 8 cores. `SIGNOFF_ARGS=--record`
renews `runs/signoff.csv`.

Both need the installed sign-off command (`signoff`), OpenROAD, KLayout,
Verilator, Yosys and the tools listed in `tools/README.rst`, with the sky130A
kit in `$PDK_ROOT`. Other targets: `make synth`, `make place`, `make route`,
`make picture-routed` and `make model` (the Murphi models, which need the
Debian package `rumur`).
