# Okanagan-DCU

Okanagan-DCU is the compressed-read response unpacker of a four-port CXL memory-expansion controller. Two response ports
from the memory fabric deliver 64-byte lines, raw or compressed. A 256-tag scoreboard finds each line's host port and order
slot, a distributor steers the line to that port's engine, and the engine expands it eight words a cycle, checks its CRC-32
and returns completions in request order on a credited 256-bit egress port. A register ring on its own 200 MHz clock reaches
the counters of every node. The design is implemented in ASAP7 at 1.125 GHz as one engine partition (`dcu_engine`, eight
SRAMs) placed four times under a top level (`dcu_top`, four SRAMs).

<img src="runs/release_1_0_top.png" width="180" alt="Routed top level of release 1.0: the strip with its register files at the south edge, the near engines under the far engines' M7 buses, and the far engines">

The design is not signed off. The latest clean `make signoff` ran at 9fb3497 ([signoff_9fb3497](runs/signoff_9fb3497.rst)).
Its RTL gives each response port a skid of seven beats, so a port that streams two-beat lines to idle engines keeps
`rsp_ready` high (DR-20 in the design review). The engine gives SIGNOFF PASS, also under the release bars (29 passed).
The top routed clean and gives SIGNOFF FAIL on slack alone: setup -15.4 ps at SS on 32 endpoints, the worst of them bus payload registers of
the engine 3 queue, reached from the response skid through two long nets, with 64 ps of clock skew against the path. Hold
(+8.1 ps), clock slew, port skew, slew, the drop, DRC and LVS pass. The setup miss, which three builds have missed (best
-15.4 ps in this one), and the flat timing miss stand in `signoff/pending`.

The engine's starting utilization is 47.2% by the specification's definition (cells over the core less the SRAMs and
their keep-outs), against 52%. The frozen outline was derived with the budgeted hold buffers counted as cells, and the
miss is listed in `signoff/pending`. The engine's hand-off SDC files, one for each mode and corner, carry their port
budgets and are read outside the checkout by `make handoff`.

Release 1.0 is commit b75ef06, built by `make signoff` from a clean checkout ([release_1_0](runs/release_1_0.rst)). Its
engine gives SIGNOFF PASS, also under the release bars, and its top SIGNOFF OPEN on four pins over the slew limit. The
bus plan and flat timing checks failed on it. Every build since is listed, with its record, in the run table
([index](runs/index.rst)). No ECO script or patch of an earlier layout stands apart from the flow, so none has to be run
at another commit.

## Targets and measured results

The middle column gives the clean build at 9fb3497 ([signoff_9fb3497](runs/signoff_9fb3497.rst)). The right column is
release 1.0 ([release_1_0](runs/release_1_0.rst)). Figures that include the SRAMs rest on their typical-only views and are
estimates.

| Target | Bar | 9fb3497 | Release 1.0 (b75ef06) |
|---|---|---|---|
| Setup, engine (routed, sign-off, func SS) | 0 ps | +36.7 ps | +42.3 ps |
| Hold, engine (routed, sign-off, FF and shift) | 0 ps | +11.3 ps | +4.4 ps |
| Setup, top (routed, sign-off, func SS) | 0 ps | -15.4 ps (fail, listed; 32 endpoints) | +12.0 ps |
| Hold, top (routed, sign-off, FF, both modes) | 0 ps | +8.1 ps | +6.4 ps |
| Flat setup and hold, with every boundary check within the engine's budget | 0 ps | setup -15.4 ps, hold +8.1 ps; early boundary checks outside the budget by up to 18.0 ps (fail, listed) | setup +12.0 ps, hold +6.4 ps; early boundary checks outside the budget by up to 32.5 ps (fail) |
| Slew | 0.32 ns | no pin over at either level | engine no pin over; top 4 pins over at SS, worst 0.369 ns |
| Clock slew at registers' clock pins (sign-off judges TT only) | 60 ps | engine 20.6 ps; top met (no register over 60 ps at TT; port skew met) | met at both levels |
| SLVT share | at most 28% of cells | engine 17.1%, top 17.5% | engine 17.1%, top 16.4% |
| Engine utilization at its floorplan | 52% | 47.2% (miss, listed; 46.8% with the keep-outs as placed) | 47.2% by the same outline |
| Top strip utilization (planned 55%) | at most 60% | 58.2% at the frozen outline | not measured |
| Channels between engines | at most 12 um | 2.16 um (columns) and 4.32 um (rows) (check passes) | 2.136 um (columns), 4.320 um (rows) |
| Static IR drop, engine | 0.5% | 0.390% (sign-off) | 0.425% (sign-off) |
| Static IR drop, top grid | 2.5% | 2.428% (sign-off, estimate); at the specified SRAM power not reported | 2.425% (sign-off), 1.370% at the specified SRAM power |
| DRC, LVS | no error | pass at both levels | pass at both levels |
| Bus plan against the routed top | match | 30 of 30 pass | fail |
| Latency, every engine | at most 22 cycles | 19 cycles on the RTL and the engine's netlist (sign-off); routed netlists not run | 19 cycles on the RTL and on the routed netlists |
| Throughput | W/4 = 2 lines a cycle | 2,000 lines per 1,000 cycles on the RTL (sign-off); routed netlists not run | 2,000 lines per 1,000 cycles, RTL and routed netlists |
| Response port streaming two-beat lines to idle engines | a beat every cycle | 199 beats in 199 edges on each port, alone and together (RTL, `test=stream`) | not tested (one edge in seven lost) |
| Engine cells | 22,000 planned | 24,624 (W = 8, [trial_synthesis](runs/trial_synthesis.rst)) | 24,624 |
| Top cells | 14,000 planned | 24,752 after synthesis | 23,372 after synthesis |
| Coverage of the RTL | 90% of lines and branches | 100% of lines and branches, both levels ([bench_rtl](runs/bench_rtl.rst)) | 100% |
| Mutants | 26 of 30, 14 of 20 in control | engine 28 of 30, 17 of 20 (survivors 4, 23; 91, 97, 103); top 29 of 30, 16 of 20 (survivors 3; 91, 97, 101, 109) | engine 27 of 30, top 29 of 30 |
| Scan shift, every chain | pass | pass at both levels | pass |
| Four-state reset | no unknown control output | RTL and routed netlists pass | pass |
| Sign-off | SIGNOFF PASS at every level | engine SIGNOFF PASS, also with `--release`; top SIGNOFF FAIL (slack) | engine SIGNOFF PASS; top SIGNOFF OPEN |

The die is 182.304 x 328.320 um (59,854 um2), with engines of 88.992 x 127.980 um.

## Tools

The project needs these installed tools, and copies none of their files:

| Tool | Used for |
|---|---|
| `signoff` | The project's sign-off. Only SIGNOFF PASS at every level signs the design off. |
| Verilator 5 | The testbench, through `signoff` and in the bench on the routed netlists (`make check-gatesim-netlists`) |
| Yosys with `read_slang`, OpenROAD-flow-scripts | Synthesis |
| OpenROAD and OpenSTA | Floorplan, power grid, scan, placement, timing |
| Icarus Verilog 13 | The four-state reset check (on the RTL also in CI) and the scan shift simulation |
| Python 3.11 | The reference model and the project's own checks |
| rumur (Debian package) | The Murphi models, `make model` |

## Test command

`make check` is the test that CI runs (`.ci/run`). It runs the reference model's self-check, the four-state reset check
on the RTL, the testbench and the lock on both levels, coverage and mutants, the engine's flow through detailed
placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, open supply pins,
and the floorplan and scan targets), the top's synthesis, the engine's views and the early sign-off of both levels. On a
clean checkout with an empty HOME it passed at commit e9c8788 in about 9 minutes.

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
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels (the engine's for each mode and corner, with its budgets), with the pin order, into `build/handoff`, and reads each engine SDC file outside the checkout |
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
