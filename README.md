# Balkhash-DDP defect detector

`ddp` is the dark-field defect detector of a patterned-wafer scanner's detection ASIC. It scores every pixel of
three collection channels by its squared Mahalanobis distance from a running background estimate, groups detected
pixels into 8-connected defects and queues one 64-bit record per defect for the result DMA. Settings sit behind a
32-bit AXI4-Lite slave. The block is built in sky130hd (sky130_fd_sc_hd and seven of the kit's SRAM macros) for
80 MHz, to be signed off at ss, 1.60 V, 100 C with 5% OCV.

![placed layout of run place-5](runs/ddp_placed.png)

## Targets and results

Figures come from the commits named in the last column; the RTL and testbench are those of commit beb0778
and have not changed since. Placed timing is at ss (1.60 V, 100 C) with 5% OCV, 375 ps of setup uncertainty,
scan flip-flops and placement parasitics, with ideal clocks.

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| core clock `clk` | 12.5 ns | WNS -0.567 ns after placement and setup repair, 3 failing endpoints | place-5, 211f48f |
| placed WNS bound for the trial netlist | -0.625 ns (5% of the period) | -0.567 ns | place-5 |
| scan shift, both clocks | 50 ns | WNS +19.1 ns | place-5 |
| line acceptance | at most 2,064 cycles | 2,048 cycles (`FIGURE line_cycles`) | bench `workload`, beb0778 |
| standard cells | about 38,000 (estimate); sign-off bar 114,000 logic cells | 103,779 in synthesis, 98,900 without buffers and ties | place-5 synthesis, 211f48f |
| starting utilization | 42% | 41.93% | place-5 |
| outline | about 1.6 to 1 | core 2,456.86 x 1,536.80 um, die 2,477.10 x 1,561.28 um | place-5 |
| testbench | 12 runs pass | 12 of 12, 11 s | `signoff --only bench`, beb0778 |
| coverage | 90% lines and branches | 99.6% lines, 97.6% branches | `signoff --only coverage`, beb0778 |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | `signoff --only mutants`, beb0778 |
| hold, clock tree, routing, IR drop (3%), idle power (15%), DRC, LVS | see the specification | not run yet | |
| reduced outline (48%) | | not built yet | |


## Status

Closed:

- Specification (`doc/spec.rst` with its chapters), interface (`doc/interface.rst`), integration notes and the
  review table (`doc/design_review.rst`), bit-exact reference models with their self-tests.
- The whole RTL at full size with all seven SRAMs, and the top-level testbench: `signoff run signoff/ddp.toml
  --only lock,design,bench,coverage,mutants` passes, and so do `size` and the synthesized part of `gatesim`.
- The four-state reset check in Icarus on the synthesized netlist (`tests/xcheck/run.sh`), seen to fail on a copy
  with the flops' resets cut.
- The flow through placement with its checks, the floorplan check and `signoff run --early` on the placed database
  (SIGNOFF PARTIAL, every early check passing).

Open:

- Not signed off: no clock tree, routing, GDS or full `signoff run` yet; hold, IR drop, idle power, DRC and LVS are
  unmeasured, and the reduced outline is not built.
- Placed setup still fails on three multiplier endpoints in the factor (WNS -0.567 ns, within the trial bound).
- The merge stages of the feature memories are placed by timing, not along their port-0 edges as the plan says
  (`signoff/pending`, `merge-stages`).
- The design is 2.7 times the requirements' estimate of about 38,000 cells (`signoff/pending`, `size-estimate`).
- One labeler unit-bench case (short lines under heavy label exhaustion) differs from the model, only on lines cut
  short by marker errors; it is listed in the labeler chapter.
- `make ci` took 51 minutes on a clean clone of commit 8316a54 (reproducing WNS -0.567 ns), most of it in
  timing-driven global placement and the floorplan stage's repair, against an aim of 20.


## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model self-tests, the sign-off function checks (lock, design, bench, mutants), the flow through global placement with its checks, `signoff run --early` on the placed database and the floorplan check |
| `make synth`, `make floorplan`, `make place` | flow stages; each reruns when the content of its inputs changes |
| `tests/xcheck/run.sh NETLIST` | four-state reset simulation in Icarus on a gate-level netlist |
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
| `tests/` | model self-tests, the case generator and the generated cases, the four-state check |
| `sdc/` | constraints by clock and interface, for the modes `func` and `shift` |
| `flow/` | the Tcl flow: setup, floorplan, power grid, placement, checks |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, integration notes, design review, testbench plan |
| `runs/` | run table, run records, layout pictures and report excerpts |
