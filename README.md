# Balkhash-DDP defect detector

`ddp` is the dark-field defect detector of a patterned-wafer scanner's detection ASIC. It scores every pixel of
three collection channels by its squared Mahalanobis distance from a running background estimate, groups detected
pixels into 8-connected defects and queues one 64-bit record per defect for the result DMA. Settings sit behind a
32-bit AXI4-Lite slave. The block is built in sky130hd (sky130_fd_sc_hd and seven of the kit's SRAM macros) for
80 MHz, to be signed off at ss, 1.60 V, 100 C with 5% OCV.

![layout after clock tree synthesis, run cts-9](runs/ddp_cts.png)

## RTL freeze

The RTL is frozen at commit beb0778, with `MULT_COUNT` = 2. The outline frozen with it (`flow/floorplan.mk`) is a
die of 2,477.10 x 1,561.28 um (3.867 mm²) around a core of 2,456.86 x 1,536.80 um (3.776 mm²), which gives the
netlist of that commit a starting utilization of 41.93%.

## Targets and results

The RTL and testbench are those of commit beb0778. Flow figures come from the runs named in the last column
(`runs/runs.rst`), made from the flow of the commit given there. Timing is at ss (1.60 V, 100 C) with 5% OCV,
375 ps of setup uncertainty and scan flip-flops, in the flow's own mode; "placement estimate" means parasitics
estimated from placement, "global-route estimate" those of the global routes.

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| core clock `clk`, setup | 12.5 ns | +0.09 ns after the clock tree (placement estimate); -2.43 ns, TNS -337 ns on the global-route estimate of the same database, all in the factorization unit | cts-9, 27a823b; `runs/route.rst` |
| hold, ss and ff | 50 ps uncertainty | +0.10 ns after the clock tree (placement estimate, repair margin 0.1 ns) | cts-9, 27a823b |
| scan shift, both clocks | 50 ns | WNS +16.3 ns after placement | place-6, 347be7d |
| clock tree | aclk matched to clk | branch means within 0.111 ns; mean insertion 6.66 ns (clk) and 6.65 ns (aclk) at ss, 2.63 and 2.54 ns at ff; clk skew 1.28 ns at ss, 0.60 ns at ff (`scripts/clock_tree.tcl`, placement estimate) | cts-9 |
| scan chains | 8, balanced within 5% | 1,258 to 1,259 flip-flops each, all 10,067 in chains, 167 aclk flip-flops and the lockup latch at the head of chain 0 (`tests/scan/run.sh`) | place-6 |
| idle power | at most 15% of full load | 1.8% (2.027 mW against 109.727 mW at tt, clock-tree database with placement estimate, `scripts/idle_power.sh --estimate`) | cts-9, c450ed3 |
| line acceptance | at most 2,064 cycles | 2,048 cycles (`FIGURE line_cycles`) | bench `workload`, beb0778 |
| standard cells | about 38,000 (estimate); sign-off bar 114,000 logic cells | 103,779 in synthesis, 98,900 without buffers and ties; 128,124 after global routing (taps excluded) | synthesis of place-5; grt-4 |
| starting utilization | 42% | 41.93% | place-6 |
| outline | about 1.6 to 1 | see RTL freeze | |
| global routing on met1 to met4 | no overflow | 0 overflow, 47.6% of resources used | grt-4 |
| detailed routing | no violation | not finished: 93,408 violations after the first pass, 64,908 after the third | route-1 |
| testbench | 12 runs pass | passes, 16 of 16 items | `signoff --only bench`, CI of 27a823b |
| coverage | 90% lines and branches | 99.6% lines, 97.6% branches | `signoff --only coverage`, beb0778 |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | `signoff --only mutants`, beb0778 |
| four-state reset check | no control output unknown after reset | passes on the synthesized netlist | CI of 27a823b |
| IR drop (3%), DRC, LVS, antennas, routed timing and power | see the specification | not measured: no routed database yet | |
| reduced outline (48%) | | not built | |

## Status

Closed:

- Specification (`doc/spec.rst` with its chapters), interface (`doc/interface.rst`), integration notes and the
  review table (`doc/design_review.rst`), bit-exact reference models with their self-tests.
- The whole RTL at full size with all seven SRAMs, and the top-level testbench: `signoff run signoff/ddp.toml
  --only lock,design,bench,coverage,mutants` passes, and so do `size` and the synthesized part of `gatesim`.
- RTL freeze and the frozen outline.
- The flow to global routing: placement with chains stitched in placement order, clock trees with the unit gates at
  the roots of their branches and balanced branches, repair of setup and hold at both corners, global routing
  without overflow and antenna repair. `signoff run --early` on the globally routed database passes (lock,
  placement, exceptions, constrained, sdc).
- The project's own sign-off scripts, each seen to fail on a bad input: scan shift through every chain
  (`tests/scan/run.sh`), four-state reset check (`tests/xcheck/run.sh`), idle-power ratio
  (`scripts/idle_power.sh`), clock skew and insertion delay (`scripts/clock_tree.tcl`), utilization and pins
  (`scripts/check_floorplan.tcl`). `make signoff` (`scripts/signoff.sh`) runs them beside the full sign-off run.

Open:

- Not signed off. Detailed routing of run route-1 had not converged when these figures were taken, so there is no
  GDS and no full `signoff run` yet, and IR drop, DRC, LVS, routed timing and power are unmeasured.
- Setup fails by 2.43 ns on the global-route estimate, all in the factorization unit. Band A, north of the feature
  row, holds 64% of its area in netlist cells against 34% in band B, and the scoring pipeline spreads over band A,
  band B and the east bay, so hundreds of nets cross the feature row (`runs/route.rst`). The band split, or the size
  of the design, has to change before the timing can close.
- The design is 2.7 times the requirements' estimate of about 38,000 cells (`signoff/pending`, `size-estimate`).
- The merge stages of the feature memories are placed by timing, not along their port-0 edges as the plan says
  (`signoff/pending`, `merge-stages`).
- The unit clock gates sit at the roots of their branches, not next to the clock entry as the plan says: locked
  there, the branches took 10.1 to 10.6 ns of insertion delay (review row L1, `runs/cts.rst`).
- One labeler unit-bench case (short lines under heavy label exhaustion) differs from the model, only on lines cut
  short by marker errors; it is listed in the labeler chapter.
- `make ci` takes about 50 minutes, most of it in timing-driven global placement, against an aim of 20. A run that
  placed without timing-driven weighting took 65 minutes, because the resize step then did 53 minutes of slew
  repair.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model self-tests, the sign-off function checks (lock, design, bench, mutants, coverage), the flow through placement with its checks, the scan shift simulation and the four-state check on the placed netlist, `signoff run --early` on the placed database and the floorplan check |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | flow stages; each reruns when the content of its inputs changes |
| `make signoff` | the final database, then `signoff run signoff/ddp.toml` and the project's own scripts (`scripts/signoff.sh`); `RECORD=1` renews `runs/signoff.csv` |
| `tests/scan/run.sh NETLIST` | scan shift simulation through every chain of a gate-level netlist |
| `tests/xcheck/run.sh NETLIST` | four-state reset simulation in Icarus on a gate-level netlist |
| `scripts/idle_power.sh NETLIST SPEF` | idle-power ratio from the workload run on a gate-level netlist |
| `python3 tests/gen_cases.py` | regenerates `tests/cases/` from the reference models |

Tools: the `signoff` command installed on the machine is the project's sign-off, and only its SIGNOFF PASS counts
as signed off. The flow needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3, and the sky130A kit in `$PDK_ROOT`. `.ci/run` checks for them.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference models in Python |
| `tests/` | model self-tests, the case generator and the generated cases, the scan and four-state checks |
| `sdc/` | constraints by clock and interface, for the modes `func` and `shift` and the flow's own mode |
| `flow/` | the Tcl flow: setup, floorplan, power grid, placement, clock tree, routing, checks |
| `scripts/` | the project's own sign-off scripts |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, integration notes, design review, testbench plan |
| `runs/` | run table, run records, layout pictures and report excerpts |
