# Okanagan-DCU

Okanagan-DCU is the compressed-read response unpacker of a four-port CXL memory-expansion controller. Two response ports
from the memory fabric deliver 64-byte lines, raw or compressed. A 256-tag scoreboard finds each line's host port and order
slot, a distributor steers the line to that port's engine, and the engine expands it eight words a cycle, checks its CRC-32
and returns completions in request order on a credited 256-bit egress port. A register ring on its own 200 MHz clock reaches
the counters of every node. The design is implemented in ASAP7 at 1.125 GHz as one engine partition (`dcu_engine`, eight
SRAMs) placed four times under a top level (`dcu_top`, four SRAMs).

<img src="runs/release_1_0_top.png" width="180" alt="Routed top level of release 1.0: the strip with its register files at the south edge, the near engines under the far engines' M7 buses, and the far engines">

The design is not signed off. The latest clean `make signoff`, at 7dcf0be ([signoff_7dcf0be](runs/signoff_7dcf0be.rst)),
gave the engine SIGNOFF PASS, also under the release bars (29 passed), with the figures of the build at 5b7aaf5 to the
last digit (setup +36.7 ps, hold +11.3 ps, drop 0.390%). Its top gave no routed database: the detailed router held
one to three markers from its 19th iteration on, and the route stage stops on any marker. That build was to try the
ECO's split of the clock nets over 50 ps of slew at TT (7dcf0be), the fix for the one item that failed sign-off of
the top at 276e043; it has not yet run on a routed top. Main now saves a route with at most ten markers after 32
iterations and lets the ECO route clear and route their nets again (7347c97), and the bus plan check fails on an
item that it cannot check (9fe4258). The paragraphs below give the earlier builds.

Release 1.0 is commit b75ef06, built by `make signoff` from a clean checkout with an
empty build folder, in two invocations and 5 h of wall time, whose stages for one run add up to about 4 h 20 min ([release_1_0](runs/release_1_0.rst)). The engine gives SIGNOFF PASS, also
under the release bars. The top gives SIGNOFF OPEN (SIGNOFF FAIL under the release bars): setup, hold, clocks, drop, DRC, LVS, equivalence, gate-level
simulation, coverage and mutants pass, and four pins over the slew limit at SS (worst 0.369 ns, far-engine bus
inverters whose nets the ECO route laid again) stay listed in `signoff/pending`. Of the own checks, the four-state
reset, the SLVT share, scan shift through every chain, channels and utilization and the drop at the specified SRAM
power pass; the bus plan (5 of 30 items) and flat timing fail. Flat setup and hold pass at SS and FF in both modes, but
the top's paths into and out of the engines use more of the early (hold) side than the engine's port budgets leave
them, by up to 32.5 ps in the functional mode.

The release build took the top's ECO from commit 37b7dbb, which sizes up the drivers that repair leaves over the slew
limit, and its sign-off configuration from a7d8097 and b75ef06 (pending rows only): the record says which stage ran at
which commit. The top's sign-off was run twice, since its first run found no failure under a clock-slew row that
was listed from a short STA session and stopped, so that the row could be removed.

Since release 1.0, main has changed the flow and the checks, and the new figures come from partial runs, not from a
clean `make signoff`. The top's ECO now sizes every driver above 70% of the slew limit; run again on the release build's
routed top, it leaves one pin over the limit (0.322 ns, the strip end of an engine output's net) instead of four
([top_slew_margin](runs/top_slew_margin.rst)). The bus plan now counts split clock gates and the DR-19 credit gate as
station registers and lets engine 1's inputs run partly over engine 3, and passes 30 of 30 items on both routed tops.
The engine's port budgets give the earliest time per corner; flat timing passes with them at SS and FF in both modes,
and the engine, rebuilt on them, gives SIGNOFF PASS with setup +43.2 ps and hold +10.0 ps
([partition_budgets](runs/partition_budgets.rst)). The bench on the routed top's netlist with the four engine netlists
passes ([gatesim_netlists](runs/gatesim_netlists.rst)). An attempt to close the last slew pin in the engine, with
its outputs constrained for the far engines' wire, raised the engine's drop to 0.85% and was taken out again.

A clean `make signoff` at deef0c6 ([signoff_deef0c6](runs/signoff_deef0c6.rst)) gave the engine SIGNOFF PASS, also
under the release bars (29 passed), but was stopped in the top's ECO route, which stayed at 120 violations for sixteen
iterations: re-laid far-engine bus bits shorted on the full M7 tracks over the near engines
([eco_route_stall](runs/eco_route_stall.rst)). Main now gives the engine's outputs BUFx4 buffers instead of BUFx2
([engine_output_drive](runs/engine_output_drive.rst)) and sizes the drivers of the engines' input nets at global routing
instead of in the ECO.

The clean `make signoff` at 2c74643 ([signoff_2c74643](runs/signoff_2c74643.rst)) gave the engine SIGNOFF
PASS, also under the release bars (29 passed), with setup +40.2 ps, hold +10.3 ps and a drop of 0.387%. The top's ECO
changed 43 nets (760 at deef0c6) and routed clean at its second attempt. The top gives SIGNOFF FAIL on setup alone:
-15.1 ps at SS on two endpoints of one top path (skid 0's read index to a bus register of engine 1), which the flow's
own extraction read at +16.5 ps; the row for it stands in `signoff/pending`, which makes the top SIGNOFF OPEN.
No pin is over the slew limit at any corner, so the last slew row is removed. Hold is +5.6 ps, the drop 2.427%, and
DRC, LVS, gate-level simulation, coverage and mutants pass. Of the own checks, the four-state reset, the SLVT share,
scan shift, channels and utilization, the bus plan (30 of 30) and its fault cases, the bench on the routed netlists
(19 cycles in every engine, 2,000 lines per 1,000 cycles) and the drop at the specified SRAM power (top 1.490%) pass;
flat timing fails on that
setup path and on six early boundary checks outside the engine's budgets (worst `ring_rst_n` of engine 0, -23.6 ps at
SS), with flat hold met. The top's `--release` run was not made, since its sign-off fails.

The latest clean `make signoff` ([signoff_5b7aaf5](runs/signoff_5b7aaf5.rst)) was started at 5b7aaf5 and, after the
top's ECO stopped with GRT-0703 during setup repair, resumed at 276e043 in the same build folder; the two commits differ
only in the top's ECO script. It lowers the engine's earliest budgets where the 2c74643 top met them by less than the
margin ([partition_budgets](runs/partition_budgets.rst)), and its ECO now estimates the nets that it changes and repairs
setup to +30 ps ([top_eco_estimate](runs/top_eco_estimate.rst)). The engine gives SIGNOFF PASS, also under the release
bars (29 passed): setup +36.7 ps, hold +11.3 ps, drop 0.390%. The top meets setup (+22.2 ps at SS, -15.1 ps at
2c74643) and hold (+5.8 ps at FF), and its drop is 2.428%; it gives SIGNOFF FAIL on one item, clock slew at TT
(90.7 ps against 60 ps on 6 of 9,546 clock pins of one distributor queue's leaf, cause not read). `signoff/pending` is
now empty. Flat timing passes at SS and FF in both modes with every boundary check inside the engine's budgets, and
the bus plan (30 of 30), four-state reset, SLVT share, scan shift, channels and the bus-plan fault cases pass. The
bench on the routed netlists and the drop at the specified SRAM power were not finished on this build when it was
recorded. The top's `--release` run was not made, so release 1.0 stays b75ef06.

## Targets and measured results

| Target | Bar | Measured | Run |
|---|---|---|---|
| Setup, engine (placed, ideal clocks) | WNS at least -44 ps at placement | +122.2 ps | [engine_place](runs/engine_place.rst) |
| Setup, engine (routed, sign-off, func SS) | 0 ps | +42.3 ps (release build, commit b75ef06); +43.2 ps rebuilt on the per-corner budgets (commit 0f96c84); +40.2 ps in the clean build at 2c74643; +36.7 ps at 5b7aaf5 | [release_1_0](runs/release_1_0.rst), [partition_budgets](runs/partition_budgets.rst), [signoff_2c74643](runs/signoff_2c74643.rst), [signoff_5b7aaf5](runs/signoff_5b7aaf5.rst) |
| Hold, engine (routed, sign-off, FF and shift) | 0 ps | +4.4 ps (release build); +10.0 ps rebuilt (commit 0f96c84); +10.3 ps at 2c74643; +11.3 ps at 5b7aaf5 | [release_1_0](runs/release_1_0.rst), [partition_budgets](runs/partition_budgets.rst), [signoff_2c74643](runs/signoff_2c74643.rst), [signoff_5b7aaf5](runs/signoff_5b7aaf5.rst) |
| Setup, top (routed, sign-off, func SS) | 0 ps | +12.0 ps (release build); -15.1 ps at 2c74643, 2 endpoints of one top path (listed); +22.2 ps at 276e043 | [release_1_0](runs/release_1_0.rst), [signoff_2c74643](runs/signoff_2c74643.rst), [signoff_5b7aaf5](runs/signoff_5b7aaf5.rst) |
| Hold, top (routed, sign-off, FF) | 0 ps | +6.4 ps, both modes (release build); +5.6 ps at 2c74643; +5.8 ps at 276e043 | [release_1_0](runs/release_1_0.rst), [signoff_2c74643](runs/signoff_2c74643.rst), [signoff_5b7aaf5](runs/signoff_5b7aaf5.rst) |
| Hold and setup, flat (routed, SS and FF) | 0 ps, every boundary check within the engine's budget | setup +12.0 ps at SS, hold +6.4 ps at FF, both modes; with the per-corner budgets (commit bde309c) every boundary check within its budget, by at least 10.2 ps on the release layouts and 5.8 ps with the rebuilt engine in the release top; at 2c74643 setup -15.1 ps at SS (the top path), hold +5.6 ps at FF, 6 early boundary checks outside the budget, worst -23.6 ps; at 276e043 setup +22.2 ps at SS, hold +5.8 ps at FF, every boundary check within its budget (smallest early margin 7.9 ps at FF, 15.4 ps at SS), both modes | [partition_budgets](runs/partition_budgets.rst), [signoff_2c74643](runs/signoff_2c74643.rst), [signoff_5b7aaf5](runs/signoff_5b7aaf5.rst) |
| Slew | 0.32 ns | engine no pin over; top 4 pins over at SS in release 1.0, worst 0.369 ns; 1 pin, 0.322 ns, after the ECO of commit 1e2d5c5 on the same routed top (listed); no pin over at either level at 2c74643; no pin over at either level at 5b7aaf5/276e043 | [top_slew_margin](runs/top_slew_margin.rst), [signoff_2c74643](runs/signoff_2c74643.rst), [signoff_5b7aaf5](runs/signoff_5b7aaf5.rst) |
| Clock slew | 60 ps at registers' clock pins at TT (sign-off does not judge SS and FF) | top at 276e043: 90.7 ps at TT on 6 of 9,546 pins (one distributor queue gate copy); engine 20.6 ps at 7dcf0be; the ECO's TT split (commit 7dcf0be) was not run on a routed top yet | [signoff_5b7aaf5](runs/signoff_5b7aaf5.rst), [signoff_7dcf0be](runs/signoff_7dcf0be.rst) |
| SLVT share | at most 28% of cells | engine 17.1%, top 16.4% (both routed) | [release_1_0](runs/release_1_0.rst) |
| Engine utilization | 52% at its floorplan | 52.0% | [release_1_0](runs/release_1_0.rst) |
| Channels between engines | at most 12 um | 2.136 um (columns), 4.320 um (rows) | [release_1_0](runs/release_1_0.rst) |
| Static IR drop, engine | 0.5% | 0.425% in release 1.0, 0.484% rebuilt (commit 0f96c84), in sign-off's analysis and at the specified SRAM power (estimates); 0.387% at 2c74643; 0.390% at 5b7aaf5 | [partition_budgets](runs/partition_budgets.rst), [signoff_2c74643](runs/signoff_2c74643.rst), [signoff_5b7aaf5](runs/signoff_5b7aaf5.rst) |
| Static IR drop, top grid | 2.5% | 2.425% in sign-off's analysis at 327.4 mW; 1.370% at the specified SRAM power (estimates); 2.427% at 2c74643 in sign-off's analysis; 2.428% at 276e043 in sign-off's analysis | [release_1_0](runs/release_1_0.rst), [signoff_2c74643](runs/signoff_2c74643.rst), [signoff_5b7aaf5](runs/signoff_5b7aaf5.rst) |
| DRC, LVS | no error | pass at both levels (sign-off's DRC samples its windows; LVS traced to the pins) | [release_1_0](runs/release_1_0.rst) |
| Bus plan against the routed top | match | 30 of 30 items with the corrected plan and check (commit 60055c4), on the release 1.0 top and after the new ECO; 30 of 30 at 2c74643; 30 of 30 at 276e043 | [top_slew_margin](runs/top_slew_margin.rst), [signoff_2c74643](runs/signoff_2c74643.rst), [signoff_5b7aaf5](runs/signoff_5b7aaf5.rst) |
| Latency, every engine | at most 22 cycles | 19 cycles on the RTL, on the routed engine's netlist, and on the routed top's netlist with the four engine netlists (release build); 19 cycles again at 2c74643 on the routed netlists | [gatesim_netlists](runs/gatesim_netlists.rst), [signoff_2c74643](runs/signoff_2c74643.rst) |
| Throughput | W/4 = 2 lines a cycle | 2,000 lines per 1,000 cycles (100%), on the RTL and on the routed top's netlist with the four engine netlists; 2,000 lines per 1,000 cycles again at 2c74643 on the routed netlists | [gatesim_netlists](runs/gatesim_netlists.rst), [signoff_2c74643](runs/signoff_2c74643.rst) |
| Engine cells | 22,000 planned | 24,624 (W = 8) | [trial_synthesis](runs/trial_synthesis.rst) |
| Top cells | 14,000 planned | 23,372 after synthesis (release build) | [release_1_0](runs/release_1_0.rst) |
| Coverage of the RTL | 90% of lines and branches | 100% of lines and branches | [bench_rtl](runs/bench_rtl.rst) |
| Mutants | 26 of 30, 14 of 20 in control | top 29 of 30, 17 of 20 (survivors 3, 91, 100, 108); engine 27 of 30, 17 of 20 (survivors 1, 4, 23; 91, 97, 103), at the current RTL | [bench_rtl](runs/bench_rtl.rst) |
| Scan shift | every chain of both levels | pass, both levels routed | [release_1_0](runs/release_1_0.rst) |
| Four-state reset | no unknown control output | pass, RTL and routed netlists | [release_1_0](runs/release_1_0.rst) |
| Sign-off | SIGNOFF PASS at every level | release 1.0: engine SIGNOFF PASS (also with `--release`), top SIGNOFF OPEN on slew alone; since: engine SIGNOFF PASS rebuilt, top SIGNOFF OPEN on one slew pin; at 2c74643: engine SIGNOFF PASS (also with `--release`), top SIGNOFF FAIL on setup (-15.1 ps) and on the slew row left with nothing under it; with that row removed and the setup row listed, OPEN on setup alone | [release_1_0](runs/release_1_0.rst), [top_slew_margin](runs/top_slew_margin.rst), [signoff_2c74643](runs/signoff_2c74643.rst) |

Figures that include the SRAMs rest on their typical-only views and are estimates. The die is 182.304 x 328.320 um
(59,854 um2), with engines of 88.992 x 127.980 um.

## Tools

The project needs these installed tools, and copies none of their files:

| Tool | Used for |
|---|---|
| `signoff` | The project's sign-off. Only SIGNOFF PASS at every level signs the design off. |
| Verilator 5 | The testbench, through `signoff` and in the bench on the routed netlists (`make check-gatesim-netlists`) |
| Yosys with `read_slang`, OpenROAD-flow-scripts | Synthesis |
| OpenROAD and OpenSTA | Floorplan, power grid, scan, placement, timing |
| Icarus Verilog 13 | The four-state reset check and the scan shift simulation |
| Python 3.11 | The reference model and the project's own checks |
| rumur (Debian package) | The Murphi models, `make model` |

## Test command

`make check` is the test that CI runs (`.ci/run`). It runs the reference model's self-check, the testbench and the lock on both levels, coverage and
mutants, the engine's flow through detailed placement with its checks (unconstrained endpoints, constraints that
match nothing, illegal macros, open supply pins, and the floorplan and scan targets), the top's synthesis, the engine's views
and the early sign-off of both levels. On a clean checkout with an empty HOME it passed at commit 404459f in 574 s.

## Make targets

| Target | What it does |
|---|---|
| `make check` | The CI test above |
| `make bench` | The testbench on the RTL |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make model-test` | The reference model's self-check |
| `make model` | The Murphi models (outside CI) |
| `make synth` | ORFS synthesis of both levels |
| `make place` | Both levels through detailed placement |
| `make engine-eco` | Repair of the routed engine on its extracted wires, and routing of the changed nets; the finish stage reads its database |
| `make engine-final` | The engine through clock tree, routing, the post-route ECO, fill and GDS |
| `make engine-views` | The engine's LEF abstract, Liberty for each corner, netlist and SDC |
| `make engine-signoff` | The whole `signoff` run of the routed engine |
| `make top-final` | The top through clock tree, routing, the post-route ECO, fill and GDS |
| `make top-eco` | Repair of the routed top on its extracted wires, and routing of the changed nets; the finish stage reads its database |
| `make top-eco-placed` | The top's ECO to legalization and the global route of the changed nets, for a trial |
| `make top-signoff` | The whole `signoff` run of the routed top |
| `make signoff` | Every level to GDS, `signoff` on each, then the own checks (`scripts/signoff_all.sh`, hours) |
| `make own-checks` | The four-state reset check, the SLVT share and the scan shift simulation of both levels |
| `make check-gatesim-netlists` | The bench's latency, workload and credits tests on the routed top's netlist with the routed engine's netlist in all four places (Verilator, about half an hour) |
| `make check-ir` | The static drop of both routed levels at the specified SRAM power, after their sign-off runs |
| `make layout-checks` | Channels and utilization, the bus plan against the routed top, and flat timing |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels, with the pin order, into `build/handoff` |
| `make pin-order` | Writes `doc/pin_order.csv` from the routed databases (generated, committed) |
| `make check-pin-order` | Holds the routed pin order against the specification's order and the committed table |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` (wrappers, ring node), `engine/`, `top/`, `models/` (SRAM models) |
| `tb/` | The self-checking top-level testbench |
| `model/`, `tests/cases/` | The Python reference model and the test lines it writes |
| `formal/` | Murphi models of the ordering rules |
| `flow/` | Constraints by level and mode, ORFS synthesis settings, the project's OpenROAD stages, the bus plan |
| `scripts/` | The project's own checks and the CI script |
| `signoff/` | Sign-off configurations and the specification's limits |
| `doc/` | The specification, the interface, the bus plan and the design review |
| `runs/` | The table of runs and a record of each run that decided something |
