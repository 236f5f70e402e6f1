# Balkhash-DDP defect detector

`ddp` is the dark-field defect detector of a patterned-wafer scanner's detection ASIC. It scores every pixel of
three collection channels by its squared Mahalanobis distance from a running background estimate, groups detected
pixels into 8-connected defects and queues one 64-bit record per defect for the result DMA. Settings sit behind a
32-bit AXI4-Lite slave. The block is built in sky130hd (sky130_fd_sc_hd and seven of the kit's SRAM macros) for
80 MHz, to be signed off at ss, 1.60 V, 100 C with 5% OCV.

![cells of the routed band floorplan after the post-route round, run eco-8](runs/eco-8_routed.png)

## RTL freeze

The RTL is frozen at commit beb0778, with `MULT_COUNT` = 2. The outline frozen with it (`flow/floorplan.mk`) is a
die of 2,477.10 x 1,561.28 um (3.867 mm²) around a core of 2,456.86 x 1,536.80 um (3.776 mm²), which gives the
netlist of that commit a starting utilization of 41.93%.

## Targets and results

The RTL is that of commit beb0778, and the testbench's cases those of commit 5b753c2. Layout figures come from the
runs named in the last column (`runs/runs.rst`). The latest full sign-off runs are signoff-9 and signoff-10 (the same figures, SIGNOFF OPEN in the second). Signoff-9 is `RECORD=1
scripts/signoff.sh base` on the work tree of commit 394aa1f, judging eco-8, route-6 after the post-route round of
commit 0071ac5's flow (`runs/signoff-9.rst`). Rows without a signoff-9 figure come from the runs they name.
Timing is at ss (1.60 V, 100 C) with 5% OCV and 375 ps of setup uncertainty unless a corner is named.

| target (specification) | limit | measured, base outline | run |
|---|---|---|---|
| core clock `clk`, setup | 12.5 ns | -0.314 ns on 56 of 22,897 endpoints (TNS -6.04 ns), the worst inside the labeler (`u_label/allocated` to `recent_valid` and `ending`); route-6 had -0.308 ns on 9 before the round | signoff-9 on eco-8 |
| hold, every corner | 50 ps uncertainty | -0.499 ns at ss, -0.272 ns at tt, -0.162 ns at ff in func mode, worst into the `u_feat_area` SRAM's `csb0` (typical timing view only); in shift mode -0.198 ns at tt on labeler scan paths | signoff-9 on eco-8 |
| scan shift, both clocks | 50 ns | setup met in shift mode; the hold misses above show in shift mode too | signoff-9 on eco-8 |
| clock tree | aclk matched to clk | `clk` 6.844 ns, `aclk` 6.868 ns mean insertion at ss (0.024 ns apart), 2.689 and 2.594 ns at ff (0.096 ns); `clk` skew 2.670 ns at ss, 1.135 ns at ff (`scripts/clock_tree.tcl` on the round's SPEF) | signoff-9 on eco-8 |
| port registers near the mean arrival | 0.5 ns (`clk`, func), 0.75 ns (`aclk`, func), 1.5 ns (shift) | met: 0.350 ns (`clk`), 0.157 ns (`aclk`) at ss in func mode, 1.163 ns in shift mode | signoff-9 on eco-8 |
| clock-pin slew at tt | 150 ps | met, 145.5 ps on the worst of 10,076 clock pins | signoff-9 on eco-8 |
| slew and capacitance | Liberty and 0.5 ns | 930 pins over the slew limit at ss (worst 1.686 ns at antenna diodes added after detailed routing), 8 SRAM read-data pins of the record queue over their capacitance limit | signoff-9 on eco-8 |
| antennas | no net over the ratio | 1 net over (ratio 797 against 400); eco-7 left none | signoff-9 on eco-8 |
| scan chains | 8, balanced within 5% | 1,258 to 1,259 flip-flops each, all 10,067 in chains, ordered by clock branch with nine lockup latches (`tests/scan/run.sh` on the final netlist) | signoff-9 on eco-8 |
| static IR drop | 3% per rail | 0.516% on VDD, 0.507% on VSS | signoff-9 on eco-8 |
| idle power | at most 15% of full load | 2.7% (2.978 mW against 111.518 mW at tt, routed netlist with the round's SPEF; both clocks toggle through the idle window, no unit gate runs, the ungated trunk is 2.775 mW) | signoff-9 on eco-8 |
| line acceptance | at most 2,064 cycles | 2,048 cycles (`FIGURE line_cycles`) | CI bench run, commit b44b42d |
| standard cells | about 38,000 (estimate); sign-off bar 114,000 logic cells | 103,779 in synthesis, 98,900 without buffers and ties; 123,910 in the final database (taps, fill and diodes excluded) | synthesis of place-5; signoff-6 |
| starting utilization | 42% | 41.93% | place-7 |
| routing on met1 to met4 | no violation | routing checks pass | signoff-9 on eco-8 |
| LVS | every pin on its net | passes (SRAMs as black boxes) | signoff-9 on eco-8 |
| DRC | no marker | passes (SRAMs as black boxes, density not checked) | signoff-9 on eco-8 |
| testbench, gate-level runs | 12 runs pass | bench and all 24 gate-level items pass | signoff-9 on eco-8 |
| coverage | 90% lines and branches | passes (99.6% lines, 1,677 of 1,683; 97.6% branches, 611 of 626) | coverage check on the work tree of commit 5b753c2 |
| mutants | 26 of 30, 14 of 20 | passes; the survivors are answered in `doc/testbench.rst` | signoff-6 |
| four-state reset check | no control output unknown after reset | passes on the final netlist | signoff-9 on eco-8 |
| reduced outline (48%) | signed off against the same targets | 48.07% on a strip of 89.76 um (`make outline` passes on its floorplan); global routing without overflow since met1 keeps a 20% reserve (0 edges, 45.21% use), setup -0.701 ns after the grt round on global-route parasitics; not yet detailed-routed | strip-18 (strip-1 to strip-17 overflowed) |

## Status

Closed:

- Specification (`doc/spec.rst` with its chapters), interface (`doc/interface.rst`), integration notes for both
  outlines (`doc/integration.rst`) and the review table (`doc/design_review.rst`, with the review of the band
  floorplan, rows F1 to F7, and the rows L1 to L12 from the layout runs), bit-exact reference models with their
  self-tests.
- The ECO round's guard on its incremental global routing (`tests/eco/run.sh`, run by `make ci`) passes on a
  router output that routed only the changed nets and stops the round on one that routed every net.
- The whole RTL at full size with all seven SRAMs, and the top-level testbench, frozen at beb0778.
- The flow from RTL to GDS (`make final`) on the band floorplan: bands sized from their own logic, pins from
  `flow/ddp.pins`, chains ordered by clock branch with lockup latches between branches, unit clock gates sized up
  and placed at their registers' centroid, a placement density above the bands' own density (run place-10), slew,
  load and setup repair before the tree on the wire estimate calibrated against global routing
  (`flow/wire_rc.tcl`), the tree built on the calibrated clock wire, global routing without overflow, detailed
  routing and antenna repair.
- The diagnosis of the first routed pass (`runs/diagnosis-route-1.rst`): three factorization nets that the global
  router took out of band A set its worst paths, not the wire estimate or the clock.
- The reduced outline's ECO scripts (`eco/strip.tcl`, `eco/strip.mk`), its sign-off configuration
  (`signoff/ddp_strip.toml` with `[frozen]` logic and pin order), and the outline check (`make outline`), which
  passes on the reduced floorplan and was seen to fail on a moved pin and on a strip of the wrong depth.
- `make final` on a clean checkout of commit c98cc05 rebuilt the base's routed database with route-6's figures
  throughout, in 4 hours 15 minutes (run route-7, `runs/route-7.rst`).
- The post-route round of commit 0071ac5 ran through to a routed database with its GDS (eco-8, 2 hours 25 minutes
  at 14 threads). On that database run signoff-9 passes DRC, LVS, the routing checks, IR drop, equivalence, the
  gate-level runs, power, the clock checks and the project's own scan, four-state, idle-power, floorplan and
  clock-tree scripts.
- Hand-off views (`make views`), written and read back on eco-8's database in 223 s (`scripts/views.sh` run by
  hand at six threads).
- The idle-power check prints its breakdown and fails unless the clocks toggle in the idle window
  (`runs/idle-power-route-1.rst`).
- CI (`.ci/run` on a clean clone) passed in 568 s on commit 479c0df.
- `make ci` on a clean clone of commit afeec17 with an empty HOME: exit 0 in 1,343 s (22.4 minutes) at four
  threads, beside a detailed routing run of eleven threads (998 s on commit d14ea99 beside six). The mutant check in
  it left the seven survivors 19, 26, 90, 92, 96, 101 and 108.

Open (each failure stands in `signoff/pending` with its figure and cause):

- Not signed off. The latest sign-off runs, signoff-9 and signoff-10, judged eco-8, whose database no longer
  exists (the machine that held `build/` was replaced); the table above gives their figures. Signoff-10 ended
  SIGNOFF OPEN with every miss listed: setup -0.314 ns on 56 endpoints, hold up to -0.499 ns at ss into the
  `u_feat_area` SRAM, 930 slew pins at ss, 8 SRAM read-data pins over their capacitance limit, 1 antenna net
  (`runs/signoff-9.rst`, `runs/signoff-10.rst`).
- Since commit cbe6456 (with 56aa346) `make eco` is one light round on the final database in place of the two
  rounds of fb9dbb7, because routing afresh after the repairs made hold and slew worse than the input (eco-9: hold
  -0.604 ns and 940 slew pins at ss against route-7's -0.172 ns and 637). Route-7's own extracted figures are
  setup -0.308 ns on 9 endpoints, hold -0.172/-0.194/-0.129 ns at ss/tt/ff, 637 slew pins and 5 capacitance pins
  at ss. On them the round resized 243 cells and added 50 slew buffers, 6 clock-leaf buffers and 138 hold
  buffers, and met setup (+0.049 ns) and hold (+0.050 ns at ff) on its estimates; only 729 changed nets got new
  guides (run eco-10, `runs/eco-10.rst`). The detailed router nevertheless routes every net again in a new
  session, along the kept guides, and does not converge as route-7's own routing did: 372 violations after
  iteration 38 (run eco-10, flow of commit 56aa346, at 10:23 UTC). Its result, antenna rounds, extracted figures and
  sign-off are still to come.
- The slew pins that the round leaves are on the clock tree's upper-level nets that cross the feature row (for
  example a `clkbuf_16` at y = 590 um driving leaf buffers at y = 1,064 to 1,142 um), which the round does not
  touch, about 125 pins on estimates. The mean insertion delay is about 6.9 ns at ss against the 4.5 ns aimed
  at, and the `clk` skew 2.67 ns at ss on eco-8 (signoff-9). Both need a trunk of their own design.
- The read data of `u_queue_lo` exceed the SRAM's 27.56 fF because their wires detour around the taken tracks at
  the south row's pin edge, which the load repair cannot change (5 pins on route-7).
- The reduced outline has no routed database yet. Seventeen runs overflowed in global routing (strip-1 to
  strip-17). With met1 keeping 20% of its tracks for pin access instead of the base's 30% (commit 7365835,
  `eco/strip_global_route.tcl`), run strip-18 routed it globally without overflow, with setup at -0.701 ns after
  the grt round; its detailed routing, at five threads in a scratch clone, was converging (7,804 violations after
  iteration 9 at 10:23 UTC) but did not finish within the session. Its sign-off, idle power and hand-off views do not exist, `make signoff`
  stops at it, and release 1.0 is not tagged.
- The flow's own repair on global-route parasitics stops with DRT-9419 and stays off (`runs/grt-6.rst`). The grt
  stage of `flow/eco.tcl` repairs on those parasitics instead.
- The design is 2.7 times the requirements' estimate of about 38,000 cells (`size-estimate`).
- The peak and sum merge stages lie away from their port-0 edges (`merge-stages`, CI's placement check).
- One labeler unit-bench case (short lines under heavy label exhaustion) differs from the model, only on lines cut
  short by marker errors; it is listed in the labeler chapter.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model self-tests, the sign-off function checks (lock, design, bench, mutants, coverage), the flow through global placement (without timing-driven weighting or repair) with its checks, the scan shift simulation and the four-state check on the placed netlist, `signoff run --early` on the placed database, and on the synthesized netlist for the reduced outline |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | flow stages of the base outline; each reruns when the content of its inputs changes; `make grt` includes the repair round on global-route parasitics (`flow/eco.tcl` with `ECO_STAGE=grt`) |
| `make eco` | one post-route repair round on the final database (`flow/eco.tcl`): extraction at three corners, then slew and load repair at a 10% margin, clock leaves, the `aclk` match, setup and hold repair on the extracted wires; only the nets that the round changed get new guides (incremental global routing, `flow/eco_reroute.tcl`), detailed routing and antenna rounds follow (`flow/eco_route.tcl`), and the round is measured again in a session of its own. The result goes into `build/flow/results/sky130hd/ddp/base_eco` |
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
