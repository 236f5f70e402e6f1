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
| reduced outline (48%) | signed off against the same targets | 48.07% on a strip of 89.76 um (`make outline` passes on its floorplan); does not route yet: global routing overflows by 183 edges, mostly met3 over band B (49.36% use) | strip-14 (strip-1 to strip-13 before) |

## Status

Closed:

- Specification (`doc/spec.rst` with its chapters), interface (`doc/interface.rst`), integration notes for both
  outlines (`doc/integration.rst`) and the review table (`doc/design_review.rst`, with the review of the band
  floorplan, rows F1 to F7, and the rows L1 to L12 from the layout runs), bit-exact reference models with their
  self-tests.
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
- The post-route round (`make eco`) runs through to a routed database with its GDS (eco-8, 2 hours 25 minutes at
  14 threads). On that database run signoff-9 passes DRC, LVS, the routing checks, IR drop, equivalence, the
  gate-level runs, power, the clock checks and the project's own scan, four-state, idle-power, floorplan and
  clock-tree scripts.
- Hand-off views (`make views`), written and read back on eco-8's database in 223 s (`scripts/views.sh` run by hand at six threads, since the committed round is one step ahead of that database).
- The idle-power check prints its breakdown and fails unless the clocks toggle in the idle window
  (`runs/idle-power-route-1.rst`).
- CI (`.ci/run` on a clean clone) passed in 568 s on commit 479c0df.
- `make ci` on a clean clone of commit afeec17 with an empty HOME: exit 0 in 1,343 s (22.4 minutes) at four
  threads, beside a detailed routing run of eleven threads (998 s on commit d14ea99 beside six). The mutant check in
  it left the seven survivors 19, 26, 90, 92, 96, 101 and 108.

Open (each failure stands in `signoff/pending` with its figure and cause):

- Not signed off. Run signoff-9 judged eco-8 and ended SIGNOFF FAIL only on two pending rows that nothing failed
  under any more (clock-pin slew and the `clk` port registers, both now met). With those rows removed, signoff-10
  on commit 2c08171 ends SIGNOFF OPEN with every miss listed (`runs/signoff-10.rst`). Setup misses by 0.314 ns on 56 endpoints, hold by up to 0.499 ns at ss
  into the `u_feat_area` SRAM, 930 pins exceed the slew limit at ss, 8 SRAM read-data pins their capacitance limit,
  and 1 net the antenna ratio (`runs/signoff-9.rst`).
- The post-route round (`make eco`) took four routing schemes to reach this. Routing the block afresh only after
  global routing among the kept wires overflowed undid the repairs (eco-5, setup -1.237 ns). Detailed routing among
  the kept wires stalled (eco-2, eco-4, eco-6). Routing every net again in detail along guides made among the kept
  wires converged, but those guides sent the nets routed again far around (eco-7, setup -1.719 ns, hold -0.872 ns,
  `runs/signoff-8.rst`). Since commit 0071ac5 the round clears every wire and routes the block globally afresh
  before detailed routing (eco-8, `runs/eco-8.rst`). Since commit 394aa1f that global routing gives the 30% of nets
  of worst slack preference, because without it a labeler net across a feature-row gap went around for 0.568 pF on
  global-route parasitics. Run eco-9 tested it, by hand in a scratch folder: on global-route parasitics setup came to -0.372 ns
  against eco-8's -1.216 ns, and after routing to -0.436 ns on 14 endpoints (eco-8: -0.314 ns on 56), with hold
  -0.604 ns at ss and no antenna net left (`runs/eco-9.rst`, the round's own figures, not signed off). Neither
  database dominates. Neither database survived the replacement of the machine that held `build/`. Since commit
  fb9dbb7 `make eco` runs two rounds. The first is the round of eco-9. The second repairs on the first round's
  wires and routes only the nets it changed, falling back to routing afresh. Its routing, tried on route-7
  (reroute-1, `runs/reroute-1.rst`), cleared 6,955 nets, and global routing among the kept wires overflowed by
  3,821 edges, so it fell back. The second round has to change far fewer nets before it can keep the first
  round's wires. The first round of `make eco` on route-7 was running when these figures were written.
- The round's repairs met setup (+0.051 ns) and hold (+0.050 ns at ff) on their estimates, and the routing then
  loses some of that. The antenna rounds after detailed routing add diodes to long nets (517 in eco-8), which no
  repair follows, and these are the worst slew pins.
- The read data of `u_queue_lo` exceed the SRAM's 27.56 fF because their wires detour around the taken tracks at
  the south row's pin edge (629 um to a buffer 50 um away on route-6), which the load repair cannot change.
- The mean insertion delay is 6.84 ns at ss, not the 4.5 ns aimed at, and the `clk` skew 2.67 ns at ss and
  1.14 ns at ff after routing (signoff-9). The `clk_regs` trunk alone carries sixteen delay buffers. That needs a
  trunk of its own design.
- The reduced outline does not route yet. Moving the feature row flush east and opening a 298 um bay at the west
  edge brought global routing from 2,510 edges over capacity (strip-5, strip-7) to 240 at 49.75% of the
  resources, with the factorization unit and the scoring pipeline in band A without any region (run strip-12,
  `eco/strip_floorplan.tcl`). Probes on that database (strip-13) placed the rest in layer assignment and along the
  south row's pin edge, which the strip's depth had moved 0.68 um against the global router's tiles. The depth is
  now the shallowest whole number of rows that reaches 48% on the reduced floorplan's own keep-outs: 89.76 um,
  48.07% (commit b4a2405, `make outline` passes on the new floorplan and fails on the 95.20 um one). Placed with
  it, run strip-14 ends global routing 183 edges over capacity, almost all met3 in layer assignment over band B
  above `u_queue_lo`, with 5 edges left in the two-dimensional routing. Global routing probes on its database
  (strip-15) showed met1 carrying 58.6% of its capacity as routing, so a larger met1 reserve or signals above met1
  only make the overflow far worse. Half placement density in band B over `u_queue_lo` (strip-16, from eco-8's
  database) left 1,191 cells that detailed placement could not place, and was reverted. Band B at the base's height
  (strip-17, on the rebuilt base's placement netlist) gave 287 edges against 316 for the committed floorplan on the
  same netlist, pushed the reciprocal unit into band B and cost 0.75 ns of setup after the tree, so it was dropped.
  The overflow follows the netlist that the base hands over (183 edges from route-6's, 316 from the placement's)
  about as much as the bands. The floorplan had its review by a reviewer who read only the requirements and the floorplan chapter
  (rows S1 to S8 of `doc/design_review.rst`). It stays open as `ddp_strip:*`, so its sign-off, idle power and
  hand-off views do not exist, and `make signoff` stops at it. Release 1.0 is not tagged.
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
| `make eco` | two post-route repair rounds on the final database (`flow/eco.tcl`), each with extraction at three corners and slew, load, clock-leaf, `aclk`, setup and hold repair. The first routes the whole block afresh (global routing with the nets of worst slack first, antenna diodes, detailed routing along the new guides, `flow/eco_route.tcl`). The second repairs on the first round's wires and routes only the nets it changed (`flow/eco_reroute.tcl`). The result goes into `build/flow/results/sky130hd/ddp/base_eco` |
| `make final VARIANT=strip`, `make eco VARIANT=strip` | the reduced outline: `eco/strip.tcl` takes the base's ECO result (`BASE_FINAL`) without its clock tree and buffers, and the same stages run with `eco/strip.mk` |
| `make views` (`VARIANT=strip`) | GDS, LEF abstract, Liberty at ss, tt and ff, netlists with and without supply pins, SPEF per corner and SDC per mode (`scripts/views.sh`) from the ECO result into `build/handoff/` |
| `make macros` | the run-time copies of the SRAMs' Liberty and LEF that the flow reads |
| `make outline` | the reduced outline's pins, strip depth, met5 straps and utilization against the base (`scripts/check_outline.tcl`) |
| `make signoff` | both outlines through the ECO round and their views, then `signoff run` of `signoff/ddp.toml` and `signoff/ddp_strip.toml` and the project's own scripts (`scripts/signoff.sh`); `RECORD=1` renews `runs/signoff.csv` |
| `tests/scan/run.sh NETLIST` | scan shift simulation through every chain of a gate-level netlist |
| `tests/xcheck/run.sh NETLIST` | four-state reset simulation in Icarus on a gate-level netlist |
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
