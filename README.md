# Balkhash-DDP defect detector

`ddp` is the dark-field defect detector of a patterned-wafer scanner's detection ASIC. It scores every pixel of
three collection channels by its squared Mahalanobis distance from a running background estimate, groups detected
pixels into 8-connected defects and queues one 64-bit record per defect for the result DMA. Settings sit behind a
32-bit AXI4-Lite slave. The block is built in sky130hd (sky130_fd_sc_hd and seven of the kit's SRAM macros) for
80 MHz, to be signed off at ss, 1.60 V, 100 C with 5% OCV.

![cells of the base after the grt round, run route-16 on the RTL of commit de2fca0](runs/route-16_grt.png)

## RTL freeze

The RTL is frozen at commit de2fca0, with `MULT_COUNT` = 2. It was first frozen at beb0778, then at fdb5637 and
ff3eafe for defects found later at the ports (review rows D1 to D5, E1 and E2). Two more such faults moved it to
de2fca0. A pixel offered at the third `clk` edge after `rst_n` fell was taken and lost, because the port flops
cleared one edge after the unit logic (row E4); every flop of the `clk` domain with a reset now clears with the unit
logic, at the second edge, and the record data flops, whose clear would reach the pins past the record budget, have
no reset (row H1). The swath done event, and with it STATUS[16] and IRQ_STATUS bit 0, waited for the line ends of
the next swath (row E5); it now waits only for the ended swath's own records, except where a marker error on the
last line of one swath and on the first of the next makes their records share one set. The outline stays the one
sized from the netlist of ff3eafe at 42% (`flow/floorplan.mk`), a die of 2,491.36 x 1,569.44 um (3.910 mm², under
the specification's ceiling of 3.93 mm²) around a core of 2,471.12 x 1,544.96 um, because the netlists of the new
RTL fill it to 42.03% (de2fca0, 788,090 um², run route-16; 287c6fb, 788,161 um², run route-15).

## Targets and results

The RTL is that of commit de2fca0. The function figures come from run tbj-3 (`runs/bench-3.rst`). Its base layout,
run route-16, has been built through the grt round without overflow and not yet routed (`runs/route-16.rst`), so the
layout rows give route-16's figures after the grt round on global-route parasitics where it has them, and otherwise
those of sign-off run signoff-11 (signoff 1.6d, work tree of commit 2369ffe) on route-13, the routed base of the
previous RTL, ff3eafe, without the post-route round (`runs/route-13.rst`). Route-15, the same flow on 287c6fb, left
66 edges over after its grt round (`runs/route-15.rst`). Timing is at ss (1.60 V, 100 C) with 5% OCV and 375 ps of
setup uncertainty.

| target (specification) | limit | measured, base outline | run |
|---|---|---|---|
| core clock `clk`, setup | 12.5 ns | -0.511 ns, 81 endpoints (TNS -9.10 ns) after the grt round; on ff3eafe -1.942 ns, 249 endpoints (TNS -92.38 ns) routed without the post-route round | route-16; signoff-11 |
| hold | 50 ps uncertainty | met after the grt round, 0.382 ns at ss, 0.155 ns at tt, 0.058 ns at ff; on ff3eafe -0.112 ns at ss, -0.083 ns at tt, -0.064 ns at ff routed | route-16; signoff-11 |
| global routing | no overflow | 0 edges over after the grt round (route-15 on 287c6fb: 66 along the south row's pin edge) | route-16 |
| detailed routing, DRC, LVS | no violation | not routed on the new RTL; on ff3eafe 395 router violations after iteration 23, 115 KLayout errors, 61 LVS shorts, in three windows filled 74 to 80% | route-13, signoff-11 |
| antennas | within the ratio | not routed on the new RTL; 161 nets over on ff3eafe (no antenna round after routing) | signoff-11 |
| slew, capacitance | 0.5 ns; the pins' limits | 221 pins over at ss (worst 0.914 ns) and 5 over capacitance (worst 96.3 fF) after the grt round; on ff3eafe routed 821 pins over at ss (worst 1.928 ns), 6 SRAM read-data pins (worst 185.5 fF) | route-16; signoff-11 |
| clock tree | 150 ps at clock pins at tt; `aclk` within 0.15 ns of `clk` | 53 pins over (worst 625 ps), means 0.040 ns apart at ss, 0.105 ns at ff after the grt round; on ff3eafe routed 43 pins over (worst 918 ps), means 0.213 ns apart at ss, 0.175 ns at ff | route-16; signoff-11 |
| asynchronous clears (own script) | settle within the port budgets and before the `aclk` capture | 89 `aclk` settings and command flops late after the grt round (placement parasitics), worst -0.705 ns, through the MIN_AREA wait; `rec_valid` +1.038 ns, `pix_ready` +0.342 ns | route-16 |
| static IR drop | 3% per rail | 0.57% VDD, 0.54% VSS on ff3eafe | signoff-11 |
| idle power | at most 15% of full load | 2.4% on ff3eafe (2.755 of 112.687 mW of standard cells, tt, workload activity) | signoff-11 |
| line acceptance | at most 2,064 cycles | 2,048 cycles (`FIGURE line_cycles`, gaps run); no line of any run sees back-pressure | tbj-3 |
| testbench | 12 runs pass | all 12 pass; on ff3eafe core_reset and swaths fail | tbj-3, bench-3 |
| coverage | 90% lines and branches | 99.65% lines (1,718 of 1,724), 97.67% branches (629 of 644) | tbj-3 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 14 of 20; survivors answered in `doc/testbench.rst` | tbj-3 |
| standard cells | about 38,000 (estimate); sign-off bar 114,000 logic cells | 106,377 cells in synthesis (788,090 um² with scan flops) | route-16 synthesis |
| starting utilization | 42% | 42.03% (`flow/utilization.tcl`) | route-16 |
| equivalence | RTL equals the netlist | the placed netlist of de2fca0 equals its RTL (7 of 7 items, 368 of 31,715 points by 20,000 random cycles) and its synthesized netlist (6 of 6), with `scan_en` and `test_mode` at 0; no routed netlist yet | route-16 probe |
| crossings | every crossing has its scheme | 4 of 4 items on the placed netlist of de2fca0 | route-16 probe |
| gate-level runs | as the specification says | not run on the new RTL; 24 of 24 items on ff3eafe's routed netlist | signoff-11 |
| four-state reset check, scan shift simulation | no unknown control output; every chain shifts | pass on the CI placement of de2fca0 (10,335 scan flops in 8 chains of 1,291 to 1,292, 9 lockup latches) | tbj-3 |
| reduced outline (48%) | signed off against the same targets | not routed; trial of ff3eafe through the grt round: 128 edges over, setup -2.541 ns; strip 89.76 um | strip-19 |

## Status

Closed:

- Specification (`doc/spec.rst` with its chapters), interface (`doc/interface.rst`), integration notes for both
  outlines (`doc/integration.rst`) and the review table (`doc/design_review.rst`), bit-exact reference models with
  their self-tests, and the sampling of the d² error by the correlation of the channels (`tests/d2_error.py`).
- The RTL at full size with all seven SRAMs, repaired at ff3eafe (no back-pressure on the pixel link, close line
  ends in the labeler's newer set, MIN_AREA writes and the default after an AXI reset held until the labeler has no
  closure to read, STATUS[16] cleared at the labeler) and at de2fca0 (the `clk` domain and its ports enter reset at
  one edge; the swath done event waits only for the swath's own records; record data flops without reset).
- The testbench, with trials of each defect that fail on the RTL before its repair and pass after it, and a line
  acceptance check of every line in every run (`runs/bench-1.rst`, `runs/bench-2.rst`, `runs/bench-3.rst`).
- A review by hand of the reset and swath done change (review rows H1 to H5), whose findings are in the
  specification, and an own timing check of the asynchronous clears (`scripts/clear_timing.tcl`), seen to fail on
  the ff3eafe and 287c6fb databases.
- The ECO round's guards on its incremental global routing and its setup repair (`tests/eco/run.sh`, run by
  `make ci`). While the global router follows the round's edits, the setup repair removes no buffer, since removing
  one stopped `make signoff` with GRT-0703 where the buffer's input lay part-way along a route restored from the
  saved guides (`runs/eco-11.rst`).
- CI (`.ci/run` on a clean clone with an empty HOME) passed on commit de2fca0 in 1,368 s (local run at three
  threads, beside the layout runs), with the four-state check and the scan shift simulation on the placed netlist.
- The flow from RTL to GDS (`make final`) on the band floorplan, which rebuilt the base's routed database of an
  older RTL from a clean checkout in 4 hours 15 minutes (run route-7). No ECO or metal-change script was retired by
  the new RTL: the post-route round (`flow/eco*.tcl`) and the reduced outline's scripts (`eco/`) serve it unchanged.
- The reduced outline's ECO scripts, its sign-off configuration with `[frozen]` logic and pin order, and the outline
  check (`make outline`).
- Hand-off views (`make ECO_ROUND=0 views`), written from route-13's database of ff3eafe in 199 s and read back by
  its own check (25 items pass), for integration trials only, since that database is not signed off and its RTL is
  no longer the frozen one.

Open (each failure of a sign-off run stands in `signoff/pending` with its figure and cause):

- Not signed off, and no sign-off run has judged the new RTL. `make signoff` from a clean checkout has not been run
  to its end: it takes longer than a working session here, about 4 hours to the grt round, 3 hours of detailed
  routing, the final stage, the post-route round, then the reduced outline's flow and both sign-off runs. The
  figures of signoff-11 on route-13 (RTL ff3eafe) stand in `signoff/pending` until a run on the new RTL renews them.
- Route-16, the base of de2fca0, went through the grt round without overflow, setup -0.511 ns (81 endpoints) and hold
  met on global-route parasitics, and is kept for detailed routing, which did not fit in the session. Route-15, the
  same flow on 287c6fb, left 66 edges over along the south row's pin edge and -1.327 ns after a legalization that
  moved cells up to 471.9 um, so the flow's outcome there still varies from run to run. Route-15's detailed routing
  ran as an information run and had reached 678 violations after its twelfth iteration, of 23 when this README was
  written (`runs/route-15.rst`, `runs/route-16.rst`).
- The post-route round has not yet run on a routed database. Its fix for the GRT-0703 stop of `make signoff` (commit
  794f1ce) was run on a small block (`tests/eco/run.sh`) and, as far as the incremental global routing, on the
  globally routed databases of ff3eafe, where the stop did not occur with or without buffer removal
  (`runs/eco-11.rst`).
- The grt round's legalization undoes most of its setup repair (route-14: cells moved up to 162.6 um, setup from
  -0.009 ns on the repair's estimates to -0.654 ns on global-route parasitics).
- Spreading the crowded windows in legalization, padding every cell, clkbuf_8 leaf buffers and the placer's
  routability mode were tried and left out of the flow (`runs/pad-1.rst`, `runs/spread-1.rst`,
  `runs/route-14.rst`).
- The asynchronous clears of the `clk` domain reach the settings registers of the `aclk` domain through the
  MIN_AREA wait, which a core reset releases, later than the `aclk` edge that can sample them: 89 endpoints, worst
  -0.705 ns, on route-16 after its grt round with placement parasitics (-0.519 ns on 100 endpoints for ff3eafe). The sign-off timer does not time these paths, and no repair of the flow sees them.
- The reduced outline sizes both bands from the base's fill by the ratio of 48 to 42, band B 197.9 um high (review
  row G1). A trial through the grt round from route-12's netlist (strip-19) left 128 edges over capacity in band B's
  labeler and setup at -2.541 ns, so it needs the same placement cure as the base before detailed routing. It has no
  routed database; release 1.0 is not tagged.
- The placer's own repair takes about 36 minutes a round on this netlist (`runs/place-12.rst`).
- A swath's done event waits for records of the next swath when a marker error on the swath's last line and on the
  next swath's first line make their records share one set (review rows E5 and H4). A MIN_AREA write waits as long
  as marker errors keep closing defects or lines shorter than about twelve pixels keep line ends in flight
  (interface chapter, Settings).
- The control-logic mutant score, 14 of 20, is at its bar. Of the six survivors, five are answered as not visible
  at the ports from reading the RTL, and the sixth, `!new_in_flight` in the `swath_old` condition, never decides.
- Labels whose records are read after the next line end return to the free set one line end later than the
  reference model, which shows only under label exhaustion on lines cut short by marker errors.
- The slew pins on the clock tree's upper nets across the feature row, the insertion delay of about 6 ns and the
  SRAM read-data wires of the record queue (over the capacitance limit) need a trunk and a pin-edge routing of their
  own design.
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
| `scripts/clear_timing.tcl` | setup at ss through the asynchronous clears of the `clk` domain to the output ports and the `aclk` flops, which the sign-off timer does not time (run by `make signoff` as `clear-timing`) |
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
