# Balkhash-DDP defect detector

`ddp` is the dark-field defect detector of a patterned-wafer scanner's detection ASIC. It scores every pixel of
three collection channels by its squared Mahalanobis distance from a running background estimate, groups detected
pixels into 8-connected defects and queues one 64-bit record per defect for the result DMA. Settings sit behind a
32-bit AXI4-Lite slave. The block is built in sky130hd (sky130_fd_sc_hd and seven of the kit's SRAM macros) for
80 MHz, to be signed off at ss, 1.60 V, 100 C with 5% OCV.

![cells of the band floorplan after global routing, run route-8 on the RTL of commit fdb5637](runs/route-8_grt.png)

## RTL freeze

The RTL is frozen at commit fdb5637, with `MULT_COUNT` = 2. It was first frozen at beb0778; four defects found
later at the ports (the line-end hold, the swath restart of the background loop, a swath-ending short bin, and
MIN_AREA at close line ends, review rows D1 to D4) moved the freeze to the repair. The outline frozen with the
first freeze (`flow/floorplan.mk`) stays: a die of 2,477.10 x 1,561.28 um (3.867 mm², the specification's die
area ceiling) around a core of 2,456.86 x 1,536.80 um. The repaired netlist starts at 43.02% utilization in it.

## Targets and results

The RTL is that of commit fdb5637, and the testbench's cases those of commit ac4661c. The function figures come
from runs bench-m4 and func-1 (`runs/bench-1.rst`), the layout figures from run route-8 (`make VARIANT=base grt` on
commit ab58bb1) and its detailed routing, run route-9 (`make route` at fourteen threads on commit 169295d), which
stalled at 302 violations and was stopped. No routed database of this RTL exists, and no sign-off run has judged a
layout of it. Timing is at ss (1.60 V, 100 C) with 5% OCV and 375 ps of setup
uncertainty unless a corner is named; route-8's figures are on global-route parasitics after the flow's repair
round on them (`flow/eco.tcl`, grt stage).

| target (specification) | limit | measured, base outline | run |
|---|---|---|---|
| core clock `clk`, setup | 12.5 ns | -0.737 ns on 266 endpoints (TNS -58.0 ns) on global-route parasitics; the round met +0.051 ns on its estimates before legalization moved its cells | route-8, grt round |
| hold, every corner | 50 ps uncertainty | -0.202 ns at ss, -0.389 ns at tt, -0.382 ns at ff on global-route parasitics | route-8, grt round |
| clock tree | aclk matched to clk | mean insertion 7.688 ns (`clk`) and 7.518 ns (`aclk`) at ss, 0.171 ns apart; 2.997 and 2.840 ns at ff | route-8, grt round |
| slew and capacitance | Liberty and 0.5 ns | 505 slew pins over at ss (worst 2.520 ns at antenna diodes on a labeler merge-stage net), 13 SRAM read-data pins of the record queue over their capacitance limit | route-8, grt round |
| clock-pin slew at tt | 150 ps | 7 clock pins over (worst 827 ps at `u_queue_lo`'s `clk0`) | route-8, grt round |
| global routing | no overflow | 0 edges, 44.78% of the resources | route-8 |
| detailed routing | no violation | 302 violations from iteration 23 to 26, all in one 125 x 60 um cluster of the factor's operand selects; stopped (130,568 after iteration 0) | route-9 |
| line acceptance | at most 2,064 cycles | 2,048 cycles (`FIGURE line_cycles`, gaps run: 20 trials after 200 closures with idle gaps of 0 to 240 cycles, a swath end, and short lines of 24 and 100 pixels) | bench-m4 on commit ac4661c |
| testbench | 12 runs pass | all 12 pass | bench-m4 on commit ac4661c |
| coverage | 90% lines and branches | 99.7% lines (1,711 of 1,717), 97.7% branches (624 of 639) | func-1 on commit d72b0eb |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 15 of 20; survivors answered in `doc/testbench.rst` | func-1 on commit d72b0eb |
| standard cells | about 38,000 (estimate); sign-off bar 114,000 logic cells | about 106,800 in synthesis | route-8 |
| starting utilization | 42% | 43.02% in the frozen die (788,447 um²) | route-8 floorplan, CI |
| scan chains | 8, balanced within 5% | 1,294 to 1,295 flip-flops each, nine lockup latches | route-8 placement |
| equivalence, gate-level runs, DRC, LVS, antennas, IR drop, idle power, four-state check | as the specification says | not run on this RTL | none |
| reduced outline (48%) | signed off against the same targets | not rebuilt from the new base | none |

## Status

Closed:

- Specification (`doc/spec.rst` with its chapters), interface (`doc/interface.rst`), integration notes for both
  outlines (`doc/integration.rst`) and the review table (`doc/design_review.rst`), bit-exact reference models with
  their self-tests, and the sampling of the d² error by the correlation of the channels (`tests/d2_error.py`).
- The RTL at full size with all seven SRAMs, repaired at fdb5637: the last pixel of a line waits only until the
  previous line end has reached the labeler, or while two earlier line ends both have records to read; the
  labeler reads two line ends' records in order, each with its own MIN_AREA; swaths are numbered modulo 8; the
  start-up P, exponent and fold count reach the shadow set four cycles after a swath start.
- The testbench, with trials of each defect that fail on beb0778 and pass on fdb5637, and a line acceptance
  check in every run (`runs/bench-1.rst`).
- The ECO round's guard on its incremental global routing (`tests/eco/run.sh`, run by `make ci`).
- CI (`.ci/run` on a clean clone with an empty HOME, two threads) passed on commit 169295d in 629 s, with the
  utilization miss printed as open.
- The flow from RTL to GDS (`make final`) on the band floorplan, which rebuilt the base's routed database of the
  old RTL from a clean checkout in 4 hours 15 minutes (run route-7). No ECO or metal-change script was retired by
  the new RTL; `make eco` and the reduced outline's scripts (`eco/`) stay as they are and have not run on a layout of it.
- The reduced outline's ECO scripts, its sign-off configuration with `[frozen]` logic and pin order, and the outline
  check (`make outline`).
- Hand-off views (`make views`), written and read back on eco-8's database of the old RTL.

Open (each failure stands in `signoff/pending` with its figure and cause):

- Not signed off. The last sign-off runs (signoff-9 and signoff-10) judged eco-8, a layout of the old RTL; their
  rows in `signoff/pending` give its figures. The base has no routed database of the repaired netlist. Route-8's
  grt round left setup -0.737 ns on 266 endpoints and hold -0.389 ns at tt, against -0.426 ns on 43 endpoints for
  route-7 on the old netlist, and its detailed routing (run route-9) stalled at 302 violations in one cluster of
  the factor's operand selects at 74% cell density and 0.6 pins per um² (`runs/route-9.rst`). Global placement
  diverges about 15 iterations after its second timing-driven repair and falls back to an overflow of 0.19, which
  leaves such clusters, and it keeps the labeler's per-label state (1,017 flops and their logic) north of the feature
  row, where 82 of the failing endpoints lie. A higher target density (0.66, run place-11) changed neither and
  made global routing fail, so the target stayed at 0.60, and a smaller placement step removed the divergence
  warning but not the 3.7-fold wirelength jump after the second timing-driven repair (`runs/place-11.rst`). The post-route round (`make eco`),
  the sign-off run, the idle power and the hand-off views of the new layout follow a routed database.
- Starting utilization is 43.02% against 42% (`utilization`): the repair adds 20,373 um² of standard cells and the
  die is at the specification's area ceiling.
- A full line behind two short lines (marker errors) that both close defects, while an earlier line end's records
  are still read, waits at its first pixels for up to about 300 cycles (191 cycles in a probe outside the bench),
  so it can take longer than 2,064 cycles. No run drives this case.
- Labels whose records are read after the next line end return to the free set one line end later than the
  reference model, which shows only under label exhaustion on lines cut short by marker errors.
- The slew pins on the clock tree's upper nets across the feature row, the 7.7 ns insertion delay and the SRAM
  read-data wires of the record queue (over the capacitance limit) need a trunk and a pin-edge routing of their own
  design.
- The reduced outline has no routed database. Its global routing ran without overflow on the old netlist with a
  20% met1 reserve (strip-18). It must be rebuilt from the new base; its strip depth for 48% falls to about 77.5 um
  with the new netlist, and `signoff/ddp_strip.toml`'s die area goal still gives the old strip's figure. Release
  1.0 is not tagged.
- The design is 2.8 times the requirements' estimate of about 38,000 cells (`size-estimate`).
- The peak and sum merge stages lie away from their port-0 edges (`merge-stages`, CI's placement check).

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model self-tests, the sign-off function checks (lock, design, bench, mutants, coverage), the flow through global placement (without timing-driven weighting or repair) with its checks, the scan shift simulation and the four-state check on the placed netlist, `signoff run --early` on the placed database, and on the synthesized netlist for the reduced outline |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | flow stages of the base outline; each reruns when the content of its inputs changes; `make grt` includes the repair round on global-route parasitics (`flow/eco.tcl` with `ECO_STAGE=grt`) |
| `make eco` | one post-route repair round on the final database (`flow/eco.tcl`): extraction at three corners, then slew and load repair at a 10% margin, clock leaves, the `aclk` match, setup and hold repair on the extracted wires; only the nets that the round changed get new guides (incremental global routing, `flow/eco_reroute.tcl`), detailed routing and antenna rounds follow (`flow/eco_route.tcl`), and the round is measured again in a session of its own. The result goes into `build/flow/results/sky130hd/ddp/base_eco`; `ECO_ROUND=0` puts the final database there as it is, without the round |
| `make final VARIANT=strip`, `make eco VARIANT=strip` | the reduced outline: `eco/strip.tcl` takes the base's ECO result (`BASE_FINAL`) without its clock tree and buffers, and the same stages run with `eco/strip.mk` |
| `make views` (`VARIANT=strip`) | GDS, LEF abstract, Liberty at ss, tt and ff, netlists with and without supply pins, SPEF per corner and SDC per mode (`scripts/views.sh`) from the ECO result into `build/handoff/` |
| `make macros` | the run-time copies of the SRAMs' Liberty and LEF that the flow reads |
| `make outline` | the reduced outline's pins, strip depth, met5 straps and utilization against the base (`scripts/check_outline.tcl`) |
| `make signoff` | both outlines through the ECO round and their views, then `signoff run` of `signoff/ddp.toml` and `signoff/ddp_strip.toml` and the project's own scripts (`scripts/signoff.sh`); `RECORD=1` renews `runs/signoff.csv` |
| `tests/scan/run.sh NETLIST` | scan shift simulation through every chain of a gate-level netlist |
| `tests/xcheck/run.sh NETLIST` | four-state reset simulation in Icarus on a gate-level netlist |
| `tests/eco/run.sh` | the ECO round's guard on its incremental global routing, on a good and a bad router output |
| `scripts/idle_power.sh NETLIST SPEF` | idle-power ratio from the workload run on a gate-level netlist, with its breakdown and the clock toggles of each window |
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
| `flow/` | the Tcl flow: setup, floorplan, power grid, placement, clock tree, routing, checks, and the pin order (`flow/ddp.pins`) |
| `eco/` | the reduced outline as an ECO on the base's final database |
| `scripts/` | the project's own sign-off scripts |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, integration notes, design review, testbench plan |
| `runs/` | run table, run records, layout pictures and report excerpts |
