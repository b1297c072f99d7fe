# Olomao-SCD

Olomao-SCD is the synaptic connectivity decoder of one spiking core of an
event-vision sensor hub. For each spike of the core's 1,024 neurons it reads
the source's list descriptor, walks the fan-out list, expands each list word
into target neurons, pairs every target with its 4-bit weight and delivers the
updates on 16 neuron-bank ports. Tables are loaded, and counters read, over an
APB4 port on its own clock. The block is implemented flat in sky130hd for 80 MHz
under an automotive grade change, with eight sky130 512 x 32 SRAM macros.

![Placed layout](doc/images/scd_placement.png)

## Status

The figures below come from commit 2917394 (RTL, bench and placement) and
from commit fbd548b (clock tree and global routing), each with the run named
in `runs/runs.rst`. The design is not signed off: it has not been routed on
its own outline, and the full sign-off run has not been made.

| Item | State |
|---|---|
| Interface specification, plan, review table, integration notes | closed (first cut of the integration notes) |
| Python reference model and generated test cases | closed |
| Murphi models of the handshake and the collision pipeline | closed, both pass (`make model`) |
| RTL at full size, W = 8 | closed, not frozen |
| Testbench, 12 runs | all pass in the sign-off bench check |
| Mutants | 29 of 30 over all modules, 20 of 20 in control logic |
| Coverage | 99.7% of lines and 99.5% of branches (the counter saturation and the scan bypass of the reset synchronizer are not reached) |
| Constraints by mode with the grade change | closed; the constraint check passes and rejects an SDC without the end-of-life derate |
| Synthesis and sizing | closed, W = 8 (`runs/r01_sizing.rst`) |
| Floorplan and placement at 45% | placed; floorplan miss (channels narrower than their first values) |
| Clock tree | built on run P2's placement (run C1) |
| Routing | open: global routing overflows on the 45% outline (run G1) |
| Scan shift and four-state simulations | pass on the placed, stitched netlist (`make scan-sim xcheck`) |
| Full sign-off, RTL freeze, hand-off views | open |

Open items stand in `signoff/pending` with their figures.

## Targets and results

Timing figures are at the slow corner (ss, 1.60 V, 100 C) with every
grade-change derate and the uncertainty applied, unless stated.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 80 MHz at ss | WNS +0.10 ns at placement, ideal clocks | P3 |
| Core clock after the tree | 80 MHz at ss | setup +0.40 ns, hold +0.39 ns slow, +0.12 ns fast | C1 |
| APB clock | 25 MHz, asynchronous | met at placement | P3 |
| Scan shift | 20 MHz | setup +22.2 ns, hold +0.12 ns after the tree | C1 |
| Sustained throughput | 7.6 updates a cycle (0.95 W) | 8.00 | bench `test=workload`, 2917394 |
| Latency | at most 10 cycles | 10 | bench `test=latency`, 2917394 |
| Size | about 36,000 cells | 33,647 synthesized, 37,535 placed | P3 |
| Outline | 1.6:1 at 45% utilization | 2,242.0 x 1,400.8 um, 1.6005, 45.04% | P3 |
| Macro array fit | array and channels in the outline | miss: 7.3 um of width and 5.8 um of height short | P3 |
| Routing | met1 to met4, no overflow | 87,328 tracks of overflow; 42,431 at a placement density of 0.80 | G1, F3 |
| Clock transition | 0.4 ns | 0.174 ns at the register pins | C1 |
| Scan chains | 7 balanced on clk, 1 on pclk | 7 x 1,116 flops on clk, 98 on pclk; shift simulation passes | P3 |
| Clock trunks | met3 and met4 at double width | not measured on the 45% outline | |
| Static IR drop | 3% per rail | not measured | |
| Sign-off | SIGNOFF PASS | not run in full; CI runs lock, design, bench, mutants, coverage and the early check | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `scd` |
| `tb/` | self-checking testbench and the macro's cycle model |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `formal/` | Murphi models of the control handshake and the collision pipeline |
| `constraints/` | SDC by mode and the grade-change set-up script |
| `flow/` | layout stages (Tcl under make) and floorplan and pin scripts (Python) |
| `scripts/` | project checks: constraints, floorplan and scan targets, CI |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `tools/` | tool commands, synthesis script and versions (see `tools/README.rst`) |
| `doc/` | plan, interface specification, integration notes, verification, review |
| `runs/` | table of runs and a record of each run that decided something |

## Use

The test command, which CI runs on every landing, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks, the
flow through global placement with its checks, the constraint target check,
an equivalence proof of the placed netlist against the RTL, the four-state
reset check and the scan shift simulation on that netlist, and the sign-off
command's early check on the placed design. Each project check also runs on
a broken input that it must reject. It takes about five minutes. It needs the installed sign-off
command (`signoff`), OpenROAD, Verilator, Yosys and the tools listed in
`tools/README.rst`, with the sky130A kit in `$PDK_ROOT`.

Other targets: `make synth`, `make place`, `make timing-place`, `make picture`
and `make model` (the Murphi models, which need the Debian package `rumur`).
