# Balkhash-DDP defect detector

`ddp` is the dark-field defect detector of a patterned-wafer scanner's detection ASIC. It scores every pixel of
three collection channels by its squared Mahalanobis distance from a running background estimate, groups detected
pixels into 8-connected defects and queues one 64-bit record per defect for the result DMA. Settings sit behind a
32-bit AXI4-Lite slave. The block is built in sky130hd (sky130_fd_sc_hd and seven of the kit's SRAM macros) for
80 MHz, to be signed off at ss, 1.60 V, 100 C with 5% OCV.

![cells of the routed base, run route-13 on the RTL of commit ff3eafe](runs/route-13_final.png)

## RTL freeze

The RTL is frozen at commit ff3eafe, with `MULT_COUNT` = 2. It was first frozen at beb0778. Four defects found
later at the ports (the line-end hold, the swath restart of the background loop, a swath-ending short bin, and
MIN_AREA at close line ends, review rows D1 to D4) moved the freeze to fdb5637. Two cases in which that line-end hold
still delayed a full line past 2,064 cycles (review row D5), and two faults that a review of the repair found (rows
E1 and E2), moved it to ff3eafe: the block applies no back-pressure on the pixel link, close line ends share the
labeler's newer set of closures, a MIN_AREA write waits until the labeler has no closure to read, and STATUS[16] is
cleared when a swath end reaches the labeler. The outline was sized again from the netlist of ff3eafe at 42%
(`flow/floorplan.mk`): a die of 2,491.36 x 1,569.44 um (3.910 mm², under the specification's ceiling of 3.93 mm²)
around a core of 2,471.12 x 1,544.96 um.

## Targets and results

The RTL is that of commit ff3eafe. The function figures come from runs tbh-full-3 and tbi-3 (`runs/bench-2.rst`)
on the testbench of commit fda6ecb. The layout figures come from sign-off run signoff-11 (signoff 1.6d, work tree of
commit 2369ffe) on route-13, the routed base of this RTL without the post-route round (`runs/route-13.rst`, flow of
commit f2d71a5), and from route-12's grt round where marked. Timing is at ss (1.60 V, 100 C) with 5% OCV and 375 ps
of setup uncertainty.

| target (specification) | limit | measured, base outline | run |
|---|---|---|---|
| core clock `clk`, setup | 12.5 ns | -1.942 ns, 249 endpoints (TNS -92.38 ns), no post-route round; -1.289 ns after the grt round on global-route parasitics | signoff-11, route-12 |
| hold | 50 ps uncertainty | -0.112 ns at ss, -0.083 ns at tt, -0.064 ns at ff (10, 17, 7 endpoints) | signoff-11 |
| global routing | no overflow | 0 edges in the grt round | route-12 |
| detailed routing, DRC, LVS | no violation | 395 router violations after iteration 23, 115 KLayout errors, 61 LVS shorts, all in three windows filled 74 to 80% | route-13, signoff-11 |
| antennas | within the ratio | 161 nets over (no antenna round after routing) | signoff-11 |
| slew, capacitance | 0.5 ns; the pins' limits | 821 pins over at ss (worst 1.928 ns); 6 SRAM read-data pins of the line memory (worst 185.5 fF) | signoff-11 |
| clock tree | 150 ps at clock pins at tt; `aclk` within 0.15 ns of `clk` | 43 pins over (worst 918 ps); means 0.213 ns apart at ss, 0.175 ns at ff | signoff-11 |
| static IR drop | 3% per rail | 0.57% VDD, 0.54% VSS | signoff-11 |
| idle power | at most 15% of full load | 2.4% (2.755 of 112.687 mW of standard cells, tt, workload activity) | signoff-11 |
| line acceptance | at most 2,064 cycles | 2,048 cycles (`FIGURE line_cycles`, gaps run, with full lines behind short lines that close defects and behind one-pixel lines); no line of any run sees back-pressure | tbh-full-3, tbi-3 |
| testbench | 12 runs pass | all 12 pass | tbh-full-3, tbi-3 |
| coverage | 90% lines and branches | 99.6% lines (1,704 of 1,710), 97.6% branches (621 of 636) | tbh-full-3 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 15 of 20; survivors answered in `doc/testbench.rst` | tbh-full-3 |
| standard cells | about 38,000 (estimate); sign-off bar 114,000 logic cells | 106,824 cells in synthesis (787,137 um² with scan flops) | route-10 synthesis |
| starting utilization | 42% | 41.98% (`flow/utilization.tcl`) | route-10 |
| equivalence | RTL equals the netlist | equal to the routed netlist (6 of 6 items, with `scan_en` and `test_mode` at 0) | signoff-11 |
| gate-level runs | as the specification says | 24 of 24 items pass on the routed netlist | signoff-11 |
| four-state reset check, scan shift simulation | no unknown control output; every chain shifts | pass on the routed netlist (10,333 scan flops in 8 chains of 1,291 to 1,292) | signoff-11 |
| reduced outline (48%) | signed off against the same targets | not routed; trial through the grt round: 128 edges over, setup -2.541 ns; strip 89.76 um | strip-19 |

## Status

Closed:

- Specification (`doc/spec.rst` with its chapters), interface (`doc/interface.rst`), integration notes for both
  outlines (`doc/integration.rst`) and the review table (`doc/design_review.rst`), bit-exact reference models with
  their self-tests, and the sampling of the d² error by the correlation of the channels (`tests/d2_error.py`).
- The RTL at full size with all seven SRAMs, repaired at ff3eafe: no back-pressure on the pixel link, close line
  ends in the labeler's newer set, MIN_AREA writes and the default after an AXI reset held until the labeler has no
  closure to read, STATUS[16] cleared at the labeler; swaths numbered modulo 8; the start-up P, exponent and fold
  count reach the shadow set four cycles after a swath start.
- The testbench, with trials of each defect that fail on the RTL before its repair and pass on ff3eafe, and a line
  acceptance check of every line in every run (`runs/bench-1.rst`, `runs/bench-2.rst`).
- The outline sized from the netlist of ff3eafe at 42% under the new die-area ceiling.
- The ECO round's guards on its incremental global routing and its setup repair (`tests/eco/run.sh`, run by
  `make ci`). While the global router follows the round's edits, the setup repair removes no buffer, since removing
  one stopped `make signoff` with GRT-0703 where the buffer's input lay part-way along a route restored from the
  saved guides (`runs/eco-11.rst`).
- CI (`.ci/run` on a clean clone with an empty HOME) passed on commit 7a22286 in 1,594 s (local run at three
  threads, beside the grt round at eight), with the four-state check and the scan shift simulation on the placed netlist of
  the new outline.
- The flow from RTL to GDS (`make final`) on the band floorplan, which rebuilt the base's routed database of the
  old RTL from a clean checkout in 4 hours 15 minutes (run route-7). No ECO or metal-change script was retired by
  the new RTL. On route-13, the routed base of ff3eafe, `make eco` has run only as `ECO_ROUND=0`, and the reduced
  outline's scripts (`eco/`) ran through the grt round in trial strip-19.
- The reduced outline's ECO scripts, its sign-off configuration with `[frozen]` logic and pin order, and the outline
  check (`make outline`).
- Hand-off views (`make ECO_ROUND=0 views`), written from route-13's database of ff3eafe in 199 s and read back by its own check (25 items pass), for integration
  trials only, since that database is not signed off.

Open (each failure stands in `signoff/pending` with its figure and cause):

- Not signed off. Signoff-11 judged route-13, the base of ff3eafe routed without the post-route round, and gave
  SIGNOFF FAIL: DRC, LVS and the clock-pin slew fail, and routing, antennas, slack and electrical stay open, each
  listed in `signoff/pending` with its figure. Detailed routing ended at 395 violations in three windows of 100 x 100
  um whose cells filled 74 to 80% of their area after the grt round, two in the labeler and one in the factor. Every
  DRC error and LVS short lies there.
- The flow now places at a target density of 0.55 (commit 5c3cd01). Route-14, its base from a clean checkout, went
  through the grt round without overflow, with setup at -0.654 ns (98 endpoints, TNS -16.29 ns) on global-route
  parasitics, hold met at every corner, and those three windows at 70, 74 and 68% (route-13: 77, 74 and 74%). Its
  densest windows (up to 83%) now lie elsewhere in band A and under the feature row's read pins. Its detailed routing
  had not finished when this README was written, so the new flow has no routed database, DRC or LVS figure yet
  (`runs/route-14.rst`).
- `make signoff` from a clean checkout of commit 326c208 stopped in the post-route round's setup repair with
  GRT-0703. The cause is fixed, and the fix was run on a small block (`tests/eco/run.sh`) and, as far as the
  incremental global routing, on the globally routed databases of the rebuilt base (commit 794f1ce), where the stop
  did not occur with or without buffer removal. No post-route round has yet run on a routed database of ff3eafe,
  and `make signoff` has not been run to its end since (`runs/eco-11.rst`).
- The post-route round (`make eco`) has not run on route-13. Setup (-1.942 ns), hold, slew, the clock leaves, the
  `aclk` match and the 161 antenna nets are those of a database that no repair has seen since global routing.
- The grt round's legalization undoes most of its setup repair. On route-14 it moved cells up to 162.6 um, and setup
  went from -0.009 ns on the repair's estimates to -0.654 ns on global-route parasitics.
- Spreading the crowded windows in legalization, padding every cell, clkbuf_8 leaf buffers and the placer's
  routability mode were tried and left out of the flow (`runs/pad-1.rst`, `runs/spread-1.rst`,
  `runs/route-14.rst`).
- The reduced outline now sizes both bands from the base's fill by the ratio of 48 to 42, band B 197.9 um high
  (review row G1). A trial through the grt round from route-12's netlist (strip-19) left 128 edges over capacity in
  band B's labeler and setup at -2.541 ns, so it needs the same placement cure as the base before detailed routing.
- The placer's own repair takes about 36 minutes a round on this netlist, and the repair after a placement without
  timing-driven weighting slowed to 1,000 nets in eight minutes (`runs/place-12.rst`).
- A pixel offered at the third `clk` edge after `rst_n` falls is taken, one edge after the unit logic was cleared,
  and lost (review row E4, from before this repair).
- While one-pixel lines with a detected pixel follow one another, the swath-complete flag of the swath before them
  waits until they stop (review row E5). A MIN_AREA write waits as long as marker errors keep closing defects or
  lines shorter than about twelve pixels keep line ends in flight (interface chapter, Settings).
- Labels whose records are read after the next line end return to the free set one line end later than the
  reference model, which shows only under label exhaustion on lines cut short by marker errors.
- The slew pins on the clock tree's upper nets across the feature row, the 7.7 ns insertion delay and the SRAM
  read-data wires of the record queue (over the capacitance limit) need a trunk and a pin-edge routing of their own
  design (figures of the old RTL).
- The reduced outline has no routed database of ff3eafe (strip of 89.76 um); release 1.0 is not tagged.
- The design is 2.8 times the requirements' estimate of about 38,000 cells (`size-estimate`).
- The peak and sum merge stages lie away from their port-0 edges (`merge-stages`, CI's placement check).

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model self-tests, the sign-off function checks (lock, design, bench, mutants, coverage), the flow through global placement (without timing-driven weighting or repair) with its checks, the scan shift simulation and the four-state check on the placed netlist, `signoff run --early` on the placed database, and on the synthesized netlist for the reduced outline |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | flow stages of the base outline; each reruns when the content of its inputs changes; `make grt` includes the repair round on global-route parasitics (`flow/eco.tcl` with `ECO_STAGE=grt`) |
| `make eco` | one post-route repair round on the final database (`flow/eco.tcl`): extraction at three corners, then slew and load repair at a 10% margin, clock leaves, the `aclk` match, setup and hold repair on the extracted wires; only the nets that the round changed get new guides (incremental global routing, `flow/eco_reroute.tcl`), detailed routing to the flow's last iteration follows, with antenna rounds when it ends clean (`flow/eco_route.tcl`); overflow and violations left go on to the sign-off run, as in the flow's own routing, and the round is measured again in a session of its own. The result goes into `build/flow/results/sky130hd/ddp/base_eco`; `ECO_ROUND=0` puts the final database there as it is, without the round |
| `make final VARIANT=strip`, `make eco VARIANT=strip` | the reduced outline: `eco/strip.tcl` takes the base's ECO result (`BASE_FINAL`) without its clock tree and buffers, and the same stages run with `eco/strip.mk` |
| `make views` (`VARIANT=strip`) | GDS, LEF abstract, Liberty at ss, tt and ff, netlists with and without supply pins, SPEF per corner and SDC per mode (`scripts/views.sh`) from the ECO result into `build/handoff/` |
| `make macros` | the run-time copies of the SRAMs' Liberty and LEF that the flow reads |
| `make outline` | the reduced outline's pins, strip depth, met5 straps and utilization against the base (`scripts/check_outline.tcl`) |
| `make signoff` | both outlines through the ECO round and their views, then `signoff run` of `signoff/ddp.toml` and `signoff/ddp_strip.toml` and the project's own scripts (`scripts/signoff.sh`); `RECORD=1` renews `runs/signoff.csv` |
| `tests/scan/run.sh NETLIST` | scan shift simulation through every chain of a gate-level netlist |
| `tests/xcheck/run.sh NETLIST` | four-state reset simulation in Icarus on a gate-level netlist |
| `tests/eco/run.sh` | the ECO round's guards: its incremental global routing on a good and a bad router output, violations left with and without `ALLOW_VIOLATIONS`, and its setup repair on a small routed block (`tests/cases/eco_chain.v`) with and without buffer removal |
| `scripts/idle_power.sh NETLIST SPEF` | idle-power ratio from the workload run on a gate-level netlist, with its breakdown and the clock toggles of each window |
| `python3 tests/gen_cases.py` | regenerates the stimulus and record files in `tests/cases/` from the reference models |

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
