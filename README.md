# Balkhash-DDP defect detector

`ddp` is the dark-field defect detector of a patterned-wafer scanner's detection ASIC. It scores every pixel of
three collection channels by its squared Mahalanobis distance from a running background estimate, groups detected
pixels into 8-connected defects and queues one 64-bit record per defect for the result DMA. Settings sit behind a
32-bit AXI4-Lite slave. The block is built in sky130hd (sky130_fd_sc_hd and seven of the kit's SRAM macros) for
80 MHz, to be signed off at ss, 1.60 V, 100 C with 5% OCV.

![cells of the base after global routing, run route-18 on the RTL of commit 10dd317](runs/route-18_grt.png)

## RTL freeze

The RTL is frozen at commit 10dd317, with `MULT_COUNT` = 2. It was first frozen at beb0778, then at fdb5637,
ff3eafe and de2fca0 for defects found later at the ports (review rows D1 to D5, E1, E2, E4 and H1). It moved to
e22fa77 because the swath done event, and with it STATUS[16] and IRQ_STATUS bit 0, still waited for records of the
next swath when marker errors on the last line of a swath and on the first lines of the next put their records in
one set of closures (rows H4 and J1 to J4). The labeler now marks the ended swath's own labels. Commit 10dd317 takes
the marks from registered state, off the labeler's decision path, where e22fa77 placed at -1.94 ns (run route-17),
with the same behaviour at the ports. The 256 marks bring
the netlist to 800,336 um² with the scan flops, 42.68% of the outline sized at ff3eafe (`flow/floorplan.mk`: a die
of 2,491.36 x 1,569.44 um, 3.910 mm², around a core of 2,471.12 x 1,544.96 um, run route-18). That is inside the
floorplan check's 42% +- 1. A core sized to 42.0% exactly by `flow/outline.tcl` would give a die of about 2,501.5 x
1,574.9 um (3.94 mm²), above the specification's ceiling of 3.93 mm², so the outline stays.

## Targets and results

The RTL is that of commit 10dd317. The function figures come from runs tbk-4 and CI (`runs/bench-4.rst`). Its base
layout, run route-18, was built from synthesis through the flow's global routing and not routed in detail
(`runs/route-18.rst`), so the layout rows give route-18's figures after global routing, before the grt round's
repairs, on global-route parasitics where it has them, and otherwise
those of sign-off run signoff-11 (signoff 1.6d, work tree of commit 2369ffe) on route-13, the last routed base,
whose RTL is ff3eafe, without the post-route round (`runs/route-13.rst`). Timing is at ss (1.60 V, 100 C) with 5%
OCV and 375 ps of setup uncertainty.

| target (specification) | limit | measured, base outline | run |
|---|---|---|---|
| core clock `clk`, setup | 12.5 ns | -1.139 ns, 777 endpoints (TNS -288.65 ns) after global routing, most of the failing endpoints in the labeler's label bookkeeping; on ff3eafe -1.942 ns, 249 endpoints (TNS -92.38 ns) routed without the post-route round | route-18; signoff-11 |
| hold | 50 ps uncertainty | 0.293 ns at ss, 0.051 ns at tt, -0.028 ns at ff (2 endpoints) after global routing; on ff3eafe -0.112 ns at ss, -0.083 ns at tt, -0.064 ns at ff routed | route-18; signoff-11 |
| global routing | no overflow | 0 edges over in the flow's global routing | route-18 |
| detailed routing, DRC, LVS | no violation | not routed on the frozen RTL; on ff3eafe 395 router violations after iteration 23, 115 KLayout errors, 61 LVS shorts, in three windows filled 74 to 80% | route-13, signoff-11 |
| antennas | within the ratio | not routed on the frozen RTL; 161 nets over on ff3eafe (no antenna round after routing) | signoff-11 |
| slew, capacitance | 0.5 ns; the pins' limits | 613 pins over at ss (worst 2.803 ns) and 15 over capacitance (worst 631.2 fF) after global routing; on ff3eafe routed 821 pins over at ss (worst 1.928 ns), 6 SRAM read-data pins (worst 185.5 fF) | route-18; signoff-11 |
| clock tree | 150 ps at clock pins at tt; `aclk` within 0.15 ns of `clk` | 48 pins over (worst 583 ps), means 0.187 ns apart at ss, 0.154 ns at ff after global routing; on ff3eafe routed 43 pins over (worst 918 ps), means 0.213 ns apart at ss, 0.175 ns at ff | route-18; signoff-11 |
| asynchronous clears (own script) | settle within the port budgets and before the `aclk` capture | 4 of 139 endpoints late with placement parasitics: `rec_valid` -0.720 ns against its 6.2 ns budget, `irq` -0.536 ns, two EXCL_THRESHOLD flops -0.068 ns | route-18 |
| static IR drop | 3% per rail | 0.57% VDD, 0.54% VSS on ff3eafe | signoff-11 |
| idle power | at most 15% of full load | 2.4% on ff3eafe (2.755 of 112.687 mW of standard cells, tt, workload activity) | signoff-11 |
| line acceptance | at most 2,064 cycles | 2,048 cycles (`FIGURE line_cycles`, gaps run); no line of any run sees back-pressure | tbk-4 |
| testbench | 12 runs pass | all 12 pass; on de2fca0 swaths fails (STATUS[16] 120 edges after the swath's last record is queued) | tbk-4, tbk-1 |
| coverage | 90% lines and branches | 99.65% lines (1,713 of 1,719), 97.66% branches (627 of 642) | tbk-4 |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 15 of 20; survivors answered in `doc/testbench.rst` | tbk-4 |
| standard cells | about 38,000 (estimate); sign-off bar 114,000 logic cells | 107,491 cells in synthesis (800,336 um² with scan flops) | route-18 synthesis |
| starting utilization | 42% | 42.68% (`flow/utilization.tcl`) in the outline sized at ff3eafe | route-18 |
| equivalence | RTL equals the netlist | the placed netlist of 10dd317 equals its RTL (7 of 7 items, 360 of 32,488 points by 20,000 random cycles) and its synthesized netlist (6 of 6), with `scan_en` and `test_mode` at 0; no routed netlist | route-18 probe |
| crossings | every crossing has its scheme | 4 of 4 items on the placed netlist of 10dd317 | route-18 probe |
| gate-level runs | every run passes on the synthesized and the final netlist | 24 of 24 items on the synthesized and the placed netlist of 10dd317 (from three random starts and all ones), which include the reset-entry checks of the core_reset run; no routed netlist | route-18 probe |
| four-state reset check, scan shift simulation | no unknown control output; every chain shifts | pass on the CI placement of cd2025c (10,591 scan flops in 8 chains of 1,323 to 1,324, 9 lockup latches) | CI, local |
| reduced outline (48%) | signed off against the same targets | not routed; trial of ff3eafe through the grt round: 128 edges over, setup -2.541 ns; strip 89.76 um | strip-19 |

## Status

Closed:

- Specification (`doc/spec.rst` with its chapters), interface (`doc/interface.rst`), integration notes for both
  outlines (`doc/integration.rst`) and the review table (`doc/design_review.rst`), bit-exact reference models with
  their self-tests, and the sampling of the d² error by the correlation of the channels (`tests/d2_error.py`).
- The RTL at full size with all seven SRAMs, repaired at ff3eafe (no back-pressure on the pixel link, close line
  ends in the labeler's newer set, MIN_AREA writes and the default after an AXI reset held until the labeler has no
  closure to read, STATUS[16] cleared at the labeler), at de2fca0 (the `clk` domain and its ports enter reset at one
  edge; record data flops without reset) and at e22fa77 and 10dd317 (the swath done event follows marks on the
  swath's own labels, so no record of the next swath delays it).
- The testbench, with trials of each defect that fail on the RTL before its repair and pass after it, and a line
  acceptance check of every line in every run (`runs/bench-1.rst` to `runs/bench-4.rst`).
- Reviews by hand of the reset and swath done change (review rows H1 to H5) and of the swath marks (rows J1 to J4),
  whose findings are in the specification, and an own timing check of the asynchronous clears
  (`scripts/clear_timing.tcl`), seen to fail on the ff3eafe and 287c6fb databases.
- On the placed netlist of 10dd317 (route-18) the sign-off logic checks pass through a scratch configuration that
  points at the placed database: structure, equivalence, crossings, the RTL comparison and the gate-level runs.
  These include the reset entry of de2fca0 (no pixel taken at the third `clk` edge after `rst_n` falls) at gate
  level, without delays. No routed netlist of the frozen RTL exists.
- The ECO round's guards on its incremental global routing and its setup repair (`tests/eco/run.sh`, run by
  `make ci`). While the global router follows the round's edits, the setup repair removes no buffer, since removing
  one stopped `make signoff` with GRT-0703 where the buffer's input lay part-way along a route restored from the
  saved guides (`runs/eco-11.rst`).
- CI (`.ci/run` on a clean clone with an empty HOME) passed on commit cd2025c in 741 s (local run at three threads),
  with the four-state check and the scan shift simulation on the placed netlist. Later commits change only documents.
- The flow from RTL to GDS (`make final`) on the band floorplan, which rebuilt the base's routed database of an
  older RTL from a clean checkout in 4 hours 15 minutes (run route-7). No ECO or metal-change script was retired by
  the new RTL: the post-route round (`flow/eco*.tcl`) and the reduced outline's scripts (`eco/`) serve it unchanged.
- The reduced outline's ECO scripts, its sign-off configuration with `[frozen]` logic and pin order, and the outline
  check (`make outline`).
- Hand-off views (`make ECO_ROUND=0 views`), written from route-13's database of ff3eafe in 199 s and read back by
  its own check (25 items pass), for integration trials only, since that database is not signed off and its RTL is
  not the frozen one.

Open (each failure of a sign-off run stands in `signoff/pending` with its figure and cause):

- Not signed off. `make signoff` from a clean checkout has not been run to its end on any commit since the GRT-0703
  stop of the post-route round was fixed (794f1ce). It takes longer than a working session here: about 2 hours to
  the flow's global routing at 11 threads (route-18), the grt round, about 3 hours of detailed routing, the final stage, the
  post-route round, then the reduced outline's flow and both sign-off runs. The last finished layout is route-13, of
  commit ff3eafe, whose sign-off run signoff-11 failed. Its figures stand in `signoff/pending` until a run on the
  frozen RTL renews them.
- The post-route round has not yet run on a routed database, so its fix for the GRT-0703 stop is shown only on a
  small block (`tests/eco/run.sh`) and, as far as the incremental global routing, on the globally routed databases
  of ff3eafe (`runs/eco-11.rst`).
- Setup of the frozen RTL is far from met in the placed base: -1.139 ns on 777 endpoints (TNS -288.65 ns) after
  global routing, before the grt round's repairs. Most failing endpoints are the `ending`, `touched` and `owner`
  flags of the label bookkeeping, whose 256 slices are each reached from the pixel decision in one cycle and spread
  0.7 to 1.9 mm east of it along band B. The 256 swath marks enlarge that logic. The RTL of de2fca0, without them,
  placed at -0.55 ns after the placement repair (route-16), and e22fa77, with the marks loaded from the decision
  cone, at -1.94 ns (route-17). On route-18 the grt round's setup repair made no progress in 50 minutes and was
  stopped, and detailed routing was not started, since timing is not nearly met (`runs/route-18.rst`).
- The reset entry and the swath done repairs are in no routed netlist and were timed in no sign-off run.
- The grt round's legalization undoes part of its setup repair (route-14: cells moved up to 162.6 um, setup from
  -0.009 ns on the repair's estimates to -0.654 ns on global-route parasitics).
- Spreading the crowded windows in legalization, padding every cell, clkbuf_8 leaf buffers and the placer's
  routability mode were tried and left out of the flow (`runs/pad-1.rst`, `runs/spread-1.rst`,
  `runs/route-14.rst`).
- The asynchronous clears of the `clk` domain settle late at some endpoints, which the sign-off timer does not time
  and no repair of the flow sees (`clear-timing`). On route-18 the clear reaches `rec_valid` 0.720 ns past its
  output budget and `irq` 0.536 ns late (placement parasitics). On route-16 it reached 89 settings flops of the `aclk`
  domain through the MIN_AREA wait instead, so the class moves with the placement.
- The reduced outline sizes both bands from the base's fill by the ratio of 48 to 42, band B 197.9 um high (review
  row G1). A trial through the grt round from route-12's netlist (strip-19) left 128 edges over capacity in band B's
  labeler and setup at -2.541 ns. No reduced outline of the frozen RTL was built, and release 1.0 is not tagged.
- The starting utilization is 42.68%, inside the floorplan check's 42% +- 1, because an outline sized to 42.0% for
  the frozen netlist would exceed the specification's die ceiling of 3.93 mm² (section RTL freeze).
- A MIN_AREA write waits as long as marker errors keep closing defects or lines shorter than about twelve pixels keep
  line ends in flight (interface chapter, Settings).
- The mutant `live_any` stuck at 0 in `records_pending` survives and is answered as not visible at the ports from
  reading the RTL and a side-by-side copy, not from a proof (`doc/testbench.rst`).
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
