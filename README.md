# Okanagan-DCU

Okanagan-DCU is the compressed-read response unpacker of a four-port CXL memory-expansion controller. Two response ports
from the memory fabric deliver 64-byte lines, raw or compressed. A 256-tag scoreboard finds each line's host port and order
slot, a distributor steers the line to that port's engine, and the engine expands it eight words a cycle, checks its CRC-32
and returns completions in request order on a credited 256-bit egress port. A register ring on its own 200 MHz clock reaches
the counters of every node. The design is implemented in ASAP7 at 1.125 GHz as one engine partition (`dcu_engine`, eight
SRAMs) placed four times under a top level (`dcu_top`, four SRAMs).

<img src="runs/release_top.png" width="180" alt="Routed top level of the clean build: four engines over the strip, M7 wires blended in">

The design is not signed off. `make signoff` has built both levels from a clean checkout to GDS and signed each off whole
(see [release_signoff](runs/release_signoff.rst)). The engine gives SIGNOFF OPEN with one miss in `signoff/pending`, the
static drop at its input FIFO's register files. The top gives SIGNOFF OPEN with its misses in `signoff/pending`: setup at
SS (-74.5 ps, on the tag digit registers), hold at FF (-4.9 ps), 476 pins over the slew limit, the clock slew of one ring
register, and the static drop. The drop misses of both levels come from the register files' Liberty power, which sign-off
adds to the specified 2 mW and 3 mW; at the specified power the engine drops 0.47% and the top grid 1.72%. The bus plan and
flat timing checks fail too. The RTL is frozen (see the specification's RTL freeze section).

## Targets and measured results

| Target | Bar | Measured | Run |
|---|---|---|---|
| Setup, engine (placed, ideal clocks) | WNS at least -44 ps at placement | +122.2 ps | [engine_place](runs/engine_place.rst) |
| Setup, engine (routed, sign-off, func SS) | 0 ps | +15.8 ps | [release_signoff](runs/release_signoff.rst) |
| Hold, engine (routed, sign-off, FF) | 0 ps | +2.4 ps | [release_signoff](runs/release_signoff.rst) |
| Setup, top (routed, sign-off, func SS) | 0 ps | -74.5 ps, 248 endpoints (listed) | [release_signoff](runs/release_signoff.rst) |
| Hold, top (routed, sign-off, FF) | 0 ps | -4.9 ps, 17 endpoints (listed) | [release_signoff](runs/release_signoff.rst) |
| Hold and setup, flat (routed, SS and FF) | 0 ps | setup -74.5 ps, hold -4.9 ps (-2.8 ps inside two engines), engine output budgets missed by up to 59.4 ps (listed) | [release_signoff](runs/release_signoff.rst) |
| Slew | 0.32 ns | engine no pin over; top 476 pins over at SS, worst 0.539 ns (listed) | [release_signoff](runs/release_signoff.rst) |
| SLVT share | at most 28% of cells | engine 17.1%, top 14.4% (both routed) | [release_signoff](runs/release_signoff.rst) |
| Engine utilization | 52% at its floorplan | 52.0% | [release_signoff](runs/release_signoff.rst) |
| Channels between engines | at most 12 um | 2.136 um (columns), 4.320 um (rows) | [release_signoff](runs/release_signoff.rst) |
| Static IR drop, engine | 0.5% | 0.773% in sign-off's analysis (listed); 0.471% at the specified SRAM power (estimate) | [release_signoff](runs/release_signoff.rst) |
| Static IR drop, top grid | 2.5% | 3.97% in sign-off's analysis (listed); 1.72% at the specified SRAM power (estimate) | [release_signoff](runs/release_signoff.rst) |
| DRC, LVS | no error | pass at both levels; DRC on sign-off's sample of 36 of 117 windows (engine) and 126 of 627 (top), LVS traced to the pins | [release_signoff](runs/release_signoff.rst) |
| Bus plan against the routed top | match | stations, repeaters, feedthroughs match; 11 buses' layers do not (listed) | [release_signoff](runs/release_signoff.rst) |
| Latency, every engine | at most 22 cycles | 18 cycles, on the RTL and on the routed top's netlist | [release_signoff](runs/release_signoff.rst) |
| Throughput | W/4 = 2 lines a cycle | 2,000 lines per 1,000 cycles (100%), on the RTL and on the routed top's netlist | [release_signoff](runs/release_signoff.rst) |
| Engine cells | 22,000 planned | 24,624 (W = 8) | [trial_synthesis](runs/trial_synthesis.rst) |
| Top cells | 14,000 planned | 22,331 after synthesis, 35,625 placed | [release_signoff](runs/release_signoff.rst) |
| Coverage of the RTL | 90% of lines and branches | 100% of lines and branches | [bench_rtl](runs/bench_rtl.rst) |
| Mutants | 26 of 30, 14 of 20 in control | top 30 of 30 (29 by the design's bench alone), 18 of 20; engine 27 of 30, 19 of 20 | [bench_rtl](runs/bench_rtl.rst) |
| Scan shift | every chain of both levels | pass, both levels routed | [release_signoff](runs/release_signoff.rst) |
| Four-state reset | no unknown control output | pass, RTL and routed netlists | [release_signoff](runs/release_signoff.rst) |
| Sign-off | SIGNOFF PASS at every level | engine SIGNOFF OPEN (drop), top SIGNOFF OPEN (misses in `signoff/pending`) | [release_signoff](runs/release_signoff.rst) |

Figures that include the SRAMs rest on their typical-only views and are estimates. The die is 182.304 x 328.320 um
(59,854 um2), with engines of 88.992 x 127.980 um.

## Tools

The project needs these installed tools, and copies none of their files:

| Tool | Used for |
|---|---|
| `signoff` | The project's sign-off. Only SIGNOFF PASS at every level signs the design off. |
| Verilator 5 | The testbench, through `signoff` |
| Yosys with `read_slang`, OpenROAD-flow-scripts | Synthesis |
| OpenROAD and OpenSTA | Floorplan, power grid, scan, placement, timing |
| Icarus Verilog 13 | The four-state reset check and the scan shift simulation |
| Python 3.11 | The reference model and the project's own checks |
| rumur (Debian package) | The Murphi models, `make model` |

## Test command

`make check` is the test that CI runs (`.ci/run`). It runs the reference model's self-check, the testbench and the lock on both levels, coverage and
mutants, the engine's flow through detailed placement with its checks (unconstrained endpoints, constraints that
match nothing, illegal macros, open supply pins, and the floorplan and scan targets), the top's synthesis, the engine's views
and the early sign-off of both levels. It took 20 min 52 s on a clean checkout with an empty HOME (commit 295c580), with nothing
else running.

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
| `make engine-final` | The engine through clock tree, routing, fill and GDS |
| `make engine-views` | The engine's LEF abstract, Liberty for each corner, netlist and SDC |
| `make engine-signoff` | The whole `signoff` run of the routed engine |
| `make top-final` | The top through clock tree, routing, the post-route ECO, fill and GDS |
| `make top-eco` | Repair of the routed top on its extracted wires, and routing of the changed nets; the finish stage reads its database |
| `make top-signoff` | The whole `signoff` run of the routed top |
| `make signoff` | Every level to GDS, `signoff` on each, then the own checks (`scripts/signoff_all.sh`, hours) |
| `make own-checks` | The four-state reset check, the SLVT share and the scan shift simulation of both levels |
| `make check-ir` | The static drop of both routed levels at the specified SRAM power, after their sign-off runs |
| `make layout-checks` | Channels and utilization, the bus plan against the routed top, and flat timing |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` (wrappers, ring node), `engine/`, `top/`, `models/` (SRAM models) |
| `tb/` | The self-checking top-level testbench |
| `model/`, `tests/cases/` | The Python reference model and the test lines it writes |
| `formal/` | Murphi models of the ordering rules |
| `flow/` | Constraints by level and mode, ORFS synthesis settings, the team's OpenROAD stages, the bus plan |
| `scripts/` | The project's own checks and the CI script |
| `signoff/` | Sign-off configurations and the specification's limits |
| `doc/` | The specification, the interface, the bus plan and the design review |
| `runs/` | The table of runs and a record of each run that decided something |
