# Balkhash-DDP defect detector

`ddp` is the dark-field defect detector of a patterned-wafer scanner's detection ASIC. It scores every pixel of
three collection channels by its squared Mahalanobis distance from a running background estimate, groups detected
pixels into 8-connected defects and queues one 64-bit record per defect for the result DMA. Settings sit behind a
32-bit AXI4-Lite slave. The block is built in sky130hd (sky130_fd_sc_hd and seven of the kit's SRAM macros) for
80 MHz, to be signed off at ss, 1.60 V, 100 C with 5% OCV.

![cells of the routed band floorplan, run route-4](runs/route-4_routed.png)

## RTL freeze

The RTL is frozen at commit beb0778, with `MULT_COUNT` = 2. The outline frozen with it (`flow/floorplan.mk`) is a
die of 2,477.10 x 1,561.28 um (3.867 mm²) around a core of 2,456.86 x 1,536.80 um (3.776 mm²), which gives the
netlist of that commit a starting utilization of 41.93%.

## Targets and results

The RTL is that of commit beb0778, and the testbench's cases those of commit 5b753c2. Layout figures come from the runs named in the last column
(`runs/runs.rst`). Route-2 is the band floorplan made by the flow of commit 74c8a0c, which run signoff-3 judged with
the logic, layout, LVS and timing checks. Route-3 is the same floorplan placed at density 0.60 by the flow of commit
37d2e3f (runs place-10 and route-3), which run signoff-4 judged with the timing checks only. Route-4 is that
placement with the clock trees of commit 9468749, routed by the flow of commit 95986f9, which run signoff-5 judged
with the timing checks only. Rows without a route-3 or route-4 figure still come from route-2. DRC, the RTL checks
and gate-level simulation were left out of these runs.
Timing is at ss (1.60 V, 100 C) with 5% OCV and 375 ps of setup uncertainty unless a corner is named.

| target (specification) | limit | measured, base outline | run |
|---|---|---|---|
| core clock `clk`, setup | 12.5 ns | -0.554 ns after routing, 20 of 22,895 endpoints (TNS -2.389 ns), worst inside the labeler; route-3 had -1.131 ns on 10 endpoints | signoff-5 on route-4 (signoff-4) |
| hold, every corner | 50 ps uncertainty | met in func mode at every corner; in shift mode `rst_n` to the reset synchronizer misses by 0.064 ns at tt and 0.084 ns at ff (route-3: 0.341 ns at ss) | signoff-5 on route-4 |
| scan shift, both clocks | 50 ns | setup met in shift mode; the hold misses above show in shift mode too | signoff-3 |
| clock tree | aclk matched to clk | clk 6.014 ns, aclk 6.075 ns mean insertion at ss after routing (0.062 ns apart), 2.358 and 2.286 ns at ff (0.073 ns); clk skew 1.220 ns at ss, 0.556 ns at ff (`scripts/clock_tree.tcl` with the flow's SPEF) | route-4 |
| port registers near the mean arrival | 0.5 ns (`clk`, func), 0.75 ns (`aclk`, func), 1.5 ns (shift) | met for both clocks in both modes (route-3: `aclk` 1.187 ns in func mode) | signoff-5 on route-4 |
| clock-pin slew at tt | 150 ps | 594 ps on 29 of 10,076 clock pins, worst `u_regs/ar_full` (route-3: 761 ps on 28) | signoff-5 on route-4 |
| slew and capacitance | Liberty and 0.5 ns | 1,242 pins over the slew limit at ss (worst 2.911 ns at antenna diodes), 4 over their capacitance (route-3: 1,247 and 7) | signoff-5 on route-4 |
| scan chains | 8, balanced within 5% | 1,258 to 1,259 flip-flops each, all 10,067 in chains, ordered by clock branch with nine lockup latches (`tests/scan/run.sh` on the final netlist) | signoff-3 |
| static IR drop | 3% per rail | 0.47% (8.5 mV), fed at both ends of every met5 strap | signoff-3 |
| idle power | at most 15% of full load | 2.1% (2.210 mW against 106.837 mW at tt, routed netlist with the flow's SPEF; the clocks toggle 8,000 and 4,000 times in the idle window, no unit gate runs, the ungated trunk is 2.007 mW) | route-4 (`runs/signoff-5.rst`) |
| line acceptance | at most 2,064 cycles | 2,048 cycles (`FIGURE line_cycles`) | CI bench run, commit b44b42d |
| standard cells | about 38,000 (estimate); sign-off bar 114,000 logic cells | 103,779 in synthesis, 98,900 without buffers and ties; 129,482 in the final database (taps and fill excluded) | synthesis of place-5; route-2 |
| starting utilization | 42% | 41.93% | place-7 |
| routing on met1 to met4 | no violation | global routing without overflow (45.2% of resources), detailed routing clean, antennas clean; sign-off's routing and antenna checks pass | grt-7, route-2, signoff-3 |
| LVS | every pin on its net | passes (Magic extraction, SRAMs as black boxes) | signoff-3 |
| DRC | no marker | passed on route-1 (signoff-1); not run on route-2 | signoff-1 |
| testbench, gate-level runs | 12 runs pass | bench passes in CI; gate-level runs passed on route-1's netlist, not run on route-2's | CI, signoff-1 |
| coverage | 90% lines and branches | passes (99.6% lines, 1,677 of 1,683; 97.6% branches, 611 of 626) | coverage check on the work tree of commit 5b753c2 |
| mutants | 26 of 30, 14 of 20 | passes, 28 of 30 and 15 of 20; the four survivors in control logic and two elsewhere are answered in `doc/testbench.rst` | CI, commit afeec17 |
| four-state reset check | no control output unknown after reset | passes on the final netlist | signoff-3 |
| reduced outline (48%) | signed off against the same targets | does not route: global routing overflows by 2,510 edges at best (53.2% use), with the feature row spread over the core | strip-5 (strip-1 to strip-4 before, strip-6 after) |

## Status

Closed:

- Specification (`doc/spec.rst` with its chapters), interface (`doc/interface.rst`), integration notes for both
  outlines (`doc/integration.rst`) and the review table (`doc/design_review.rst`, with the review of the band
  floorplan, rows F1 to F7, and the rows L1 to L11 from the layout runs), bit-exact reference models with their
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
- Hand-off views (`make views`), written and read back on the first routed database in 203 s.
- The idle-power check prints its breakdown and fails unless the clocks toggle in the idle window
  (`runs/idle-power-route-1.rst`).
- `make ci` on a clean clone of commit afeec17 with an empty HOME: exit 0 in 1,343 s (22.4 minutes) at four
  threads, beside a detailed routing run of eleven threads (998 s on commit d14ea99 beside six). The mutant check in
  it left the seven survivors 19, 26, 90, 92, 96, 101 and 108.

Open (each failure stands in `signoff/pending` with its figure and cause):

- Not signed off. On route-4 (signoff-5, timing checks only, before any ECO round) setup misses by 0.554 ns on 20
  endpoints inside the labeler, hold in shift mode at the reset pin by 0.084 ns, and slew (1,242 pins),
  capacitance (4) and clock-pin slew (29 pins) miss. The port skew of both clocks now passes, and its two pending
  rows are removed (`runs/signoff-5.rst`). Route-3 took 4 hours 47 minutes to route, two antenna rounds included. DRC, LVS and the
  gate-level runs were not run on route-3, and DRC and gate-level runs not on route-2.
- The post-route repair round (`make eco`) has not finished on any database. Rounds eco-2 and eco-4 met setup and
  hold on their estimates but could not route their changed nets (12,624 and 2,826) among the kept wires
  (`runs/eco-2.rst`, `runs/eco-4.rst`). Since commit e4718c1 the repairs that change most nets run first on
  global-route parasitics, before detailed routing (`make grt`, run grt-11): on the rebuilt base they met hold at
  every corner (+0.046 ns at ff) and left setup 0.368 ns short on 43 endpoints, 446 pins over the slew limit (most
  at antenna diodes) and 43 clock pins over 150 ps, whose split waits for routed wires. The post-route round now
  also clears kept wires that pass over a new, resized or moved cell. Route-5, the detailed routing of that
  database, reached no violation in 1 hour 35 minutes. Measured with OpenRCX before any post-route repair, setup
  misses by 0.622 ns on 15 endpoints, hold by 0.052 ns at tt and 0.042 ns at ff on three endpoints, and 826 pins
  exceed the slew limit (`runs/route-5.rst`, flow of commit e4718c1). The post-route round on route-5 met setup and
  hold on its estimates and then stopped in placement, where two resized flip-flops found no room among their
  locked neighbours (DPL-0036).
- The reduced outline does not route after five attempts. Global routing overflowed by 3,685 edges at a
  placement density of 0.50 (strip-1), 60,502 in the placer's routability mode (strip-2), 6,856 at 0.66
  (strip-3), 6,911 with the base's buffers removed (strip-4) and 2,510 with the feature row spread over the core
  in three 159 um gaps (strip-5). At 48% the cells fill the block at about the placer's target everywhere, the
  labeler keeps a third of its cells in band A, and the block needs 17% more wire than the base on 11% fewer
  routing resources (`runs/strip-5.rst`). A sixth attempt kept the placer's timing-driven repairs virtual, which
  saved 4.9% of cell area but left setup 2.28 ns short in the placement repair (`runs/strip-6.rst`). It stays
  open as `ddp_strip:*` in `signoff/pending`, so its sign-off, idle power and hand-off views do not exist. The
  flow takes strip-5's placement on with its congestion (`eco/strip.mk`), but in run strip-7 the antenna repair
  after global routing wrote nothing for 1 hour 40 minutes among the congestion and was stopped
  (`runs/strip-7.rst`). The reduced outline needs a floorplan that routes globally without overflow.
- `make signoff` now builds both outlines through the ECO round, so it stops where the reduced outline fails global
  routing. Release 1.0 is not tagged.
- The clock trees' mean insertion delay is about 6.5 ns at ss, not the 4.5 ns aimed at (`runs/cts-10.rst`). Since
  commit 9468749 the balance script gives the early free registers on the trunk a buffer of their own with delay
  cells ahead of it, and every branch ends within 0.158 ns on placement estimates (run cts-14, review row L11).
  Route-4, the first routed database with these trees, was cut once by the end of a session. Its repeat went
  through the same violation count in every iteration, reached no violation in the 35th (12,580 s at eleven
  threads), needed three antenna rounds (378 diodes, about 2 hours 10 minutes) and wrote the final database after
  5 hours 41 minutes of routing. On it `scripts/clock_tree.tcl` at ss gives `clk` a mean insertion of 6.014 ns
  with 1.220 ns of skew and `aclk` 0.062 ns from `clk` (`runs/cts-14.rst`), so insertion and skew still miss
  their aims.
- The flow's own repair on global-route parasitics stops with DRT-9419 and stays off (`runs/grt-6.rst`). The grt
  stage of `flow/eco.tcl` repairs on those parasitics instead and routes the repaired netlist globally again.
- Clock nets above the leaves break the slew limit (review row L12): `clkbuf_16` cells of the tree drive 10 to 24
  leaf buffers. Neither buffers every 200 um in the tree nor a repair of long clock wires fixed them in scratch
  runs (`runs/grt-11.rst`).
- The design is 2.7 times the requirements' estimate of about 38,000 cells (`size-estimate`).
- The peak and sum merge stages lie away from their port-0 edges (`merge-stages`, CI's placement check).
- One labeler unit-bench case (short lines under heavy label exhaustion) differs from the model, only on lines cut
  short by marker errors; it is listed in the labeler chapter.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model self-tests, the sign-off function checks (lock, design, bench, mutants, coverage), the flow through global placement (without timing-driven weighting or repair) with its checks, the scan shift simulation and the four-state check on the placed netlist, `signoff run --early` on the placed database, and on the synthesized netlist for the reduced outline |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | flow stages of the base outline; each reruns when the content of its inputs changes; `make grt` includes the repair round on global-route parasitics (`flow/eco.tcl` with `ECO_STAGE=grt`) |
| `make eco` | the post-route repair round on the final database (`flow/eco.tcl`): extraction at three corners, slew, load, clock-leaf, `aclk`, setup and hold repair, then routing of the changed nets (of the whole block if that overflows), into `build/flow/results/sky130hd/ddp/base_eco` |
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
