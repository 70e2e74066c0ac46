# Okanagan-DCU

Okanagan-DCU is the compressed-read response unpacker of a four-port CXL memory-expansion controller. Two response ports
from the memory fabric deliver 64-byte lines, raw or compressed. A 256-tag scoreboard finds each line's host port and order
slot, a distributor steers the line to that port's engine, and the engine expands it eight words a cycle, checks its CRC-32
and returns completions in request order on a credited 256-bit egress port. A register ring on its own 200 MHz clock reaches
the counters of every node. The design is implemented in ASAP7 at 1.125 GHz as one engine partition (`dcu_engine`, eight
SRAMs) placed four times under a top level (`dcu_top`, four SRAMs).

<img src="runs/release_top.png" width="180" alt="Routed top level of the clean build: four engines over the strip, M7 wires blended in">

The design is not signed off. The last `make signoff` from a clean checkout (commit dafed39, see
[release_signoff](runs/release_signoff.rst)) gave SIGNOFF OPEN at both levels: the engine on its static drop alone, the top
on setup at SS (-74.5 ps, on the tag digit registers), hold at FF (-4.9 ps), 476 pins over the slew limit, the clock slew of
one ring register and the static drop. The bus plan and flat timing checks failed too. Every miss stands in
`signoff/pending`.

Since that run, and not yet through a clean `make signoff`, the response, allocation and credit inputs meet plain pin
registers and the tag digits are decoded a stage later (DR-19, latency 19 cycles), the placement stage holds the top's port
registers in a band at their pins ([top_band](runs/top_band.rst): setup at global route -61.0 ps against -81.3 ps, TNS
-183.5 ps against -1,499 ps), the specification's limits no longer add power to the register files
([ir_new_limits](runs/ir_new_limits.rst)), and `make handoff` collects the views of both levels with a generated pin order.
The figures below name the run that made them.

The engine's closure pass is on main: port budgets derived from the routed top, hold and setup margins, clock gates
split over their sinks, scan chains ordered by clock gate and a denser strap grid over the FIFO's register files
([engine_closure](runs/engine_closure.rst)), and a post-route ECO stage that repairs hold against both modes' port
budgets and slew on the extracted wires ([engine_eco_stage](runs/engine_eco_stage.rst): setup +46.7 ps, output hold
+4.2 ps at FF, shift hold +3.5 ps at SS, no slew pin over). The engine's whole sign-off on that build gives SIGNOFF PASS, with an empty list of engine rows in
`signoff/pending`.

The top was built again on that engine to global routing ([top_tree](runs/top_tree.rst)). Its large clock gates are split
over their flops as the engine's are, every clock branch is levelled to the far engines, and the scan chains keep
together the flops of one gate copy, so the tree's hold repair inserts 1,006 cells where the clean build's needed 6,838.
Its global routing is now closed at the stage's own bar ([top_groute](runs/top_groute.rst)): the global router halved
M7's capacity over the engines, where no via can land, which left five far-engine bus nets in gcell columns of four
and took 30 to over 50 congestion iterations, so each global route now reads the engine master as a pad; and with a
tenth of M2 to M6 held back instead of a quarter the strip's crossbar nets are no longer detoured. The stage then
routes in 8 iterations and ends, after repair, at +3.3 ps of setup at SS and +5.3 ps of hold at FF with no slew pin
over, in six minutes (it stopped at -267.1 ps before). Its detailed route on that database ended with 0 DRC markers and 0 antenna violations after eight passes (3 h 12 min on fourteen threads); it has not yet been extracted, repaired by the ECO stage or signed off.

The engine was then built again from the committed files on an empty build folder, with detailed routing and the ECO
on fourteen threads ([engine_rebuild](runs/engine_rebuild.rst)): about 1 h 10 min from synthesis to views, where six
threads took about three hours, and its whole sign-off gives SIGNOFF PASS (setup +42.3 ps, hold +4.4 ps, drop 0.42%).
The ECO's detailed route now runs in a session of its own, so that a route stopped by a pin without access (DRT-1231)
starts again from the saved database. The top was built on these views to global routing (+10.0 ps of setup at SS and
+6.3 ps of hold at FF after repair, no slew pin over). Its detailed route, ECO, finish and sign-off were not run on
this build, and `make signoff` from a clean checkout has not been run on these changes. It needs an estimated five to
six hours, most of them the top's detailed route (3 h 12 min on fourteen threads).

## Targets and measured results

| Target | Bar | Measured | Run |
|---|---|---|---|
| Setup, engine (placed, ideal clocks) | WNS at least -44 ps at placement | +122.2 ps | [engine_place](runs/engine_place.rst) |
| Setup, engine (routed, sign-off, func SS) | 0 ps | +42.3 ps (commit 2a9e7a8) | [engine_rebuild](runs/engine_rebuild.rst) |
| Hold, engine (routed, sign-off, FF and shift) | 0 ps | +4.4 ps, worst of both modes and corners (commit 2a9e7a8) | [engine_rebuild](runs/engine_rebuild.rst) |
| Setup, top (routed, sign-off, func SS) | 0 ps | -74.5 ps, 248 endpoints (listed) | [release_signoff](runs/release_signoff.rst) |
| Hold, top (routed, sign-off, FF) | 0 ps | -4.9 ps, 17 endpoints (listed) | [release_signoff](runs/release_signoff.rst) |
| Hold and setup, flat (routed, SS and FF) | 0 ps | clean build: setup -74.5 ps, hold -4.9 ps (-2.8 ps inside two engines); every port group within its new budget by 15.6 ps, which that engine misses (listed) | [engine_closure](runs/engine_closure.rst) |
| Slew | 0.32 ns | engine no pin over, worst 0.286 ns; top 476 pins over at SS, worst 0.539 ns (listed) | [engine_eco_stage](runs/engine_eco_stage.rst), [release_signoff](runs/release_signoff.rst) |
| SLVT share | at most 28% of cells | engine 17.3%, top 14.4% (both routed) | [engine_closure](runs/engine_closure.rst), [release_signoff](runs/release_signoff.rst) |
| Engine utilization | 52% at its floorplan | 52.0% | [release_signoff](runs/release_signoff.rst) |
| Channels between engines | at most 12 um | 2.136 um (columns), 4.320 um (rows) | [release_signoff](runs/release_signoff.rst) |
| Static IR drop, engine | 0.5% | 0.423% in sign-off's analysis and at the specified SRAM power (estimate), passes again after the ECO | [engine_closure](runs/engine_closure.rst), [engine_eco_stage](runs/engine_eco_stage.rst) |
| Static IR drop, top grid | 2.5% | 3.97% in sign-off's analysis (listed); 1.72% at the specified SRAM power (estimate) | [release_signoff](runs/release_signoff.rst) |
| DRC, LVS | no error | pass at both levels; DRC on sign-off's sample of 36 of 117 windows (engine) and 126 of 627 (top), LVS traced to the pins | [release_signoff](runs/release_signoff.rst) |
| Bus plan against the routed top | match | stations, repeaters, feedthroughs match; 11 buses' layers do not (listed) | [release_signoff](runs/release_signoff.rst) |
| Latency, every engine | at most 22 cycles | 19 cycles on the RTL with pin registers ([bench_rtl](runs/bench_rtl.rst)); 18 cycles on the clean build's routed netlist, before them | [release_signoff](runs/release_signoff.rst) |
| Throughput | W/4 = 2 lines a cycle | 2,000 lines per 1,000 cycles (100%), on the RTL and on the routed top's netlist | [release_signoff](runs/release_signoff.rst) |
| Engine cells | 22,000 planned | 24,624 (W = 8) | [trial_synthesis](runs/trial_synthesis.rst) |
| Top cells | 14,000 planned | 22,331 after synthesis, 35,625 placed (clean build); 23,380 after synthesis at the current RTL | [release_signoff](runs/release_signoff.rst) |
| Coverage of the RTL | 90% of lines and branches | 100% of lines and branches | [bench_rtl](runs/bench_rtl.rst) |
| Mutants | 26 of 30, 14 of 20 in control | top 29 of 30, 17 of 20 (survivors 3, 91, 100, 108); engine 27 of 30, 17 of 20 (survivors 1, 4, 23; 91, 97, 103), at the current RTL | [bench_rtl](runs/bench_rtl.rst) |
| Scan shift | every chain of both levels | pass, both levels routed | [release_signoff](runs/release_signoff.rst) |
| Four-state reset | no unknown control output | pass, RTL and routed netlists | [release_signoff](runs/release_signoff.rst) |
| Sign-off | SIGNOFF PASS at every level | engine SIGNOFF PASS (rebuilt from the committed files at 2a9e7a8 on an empty build folder, not by `make signoff`; [engine_rebuild](runs/engine_rebuild.rst)); top SIGNOFF OPEN on the clean build (misses in `signoff/pending`) | [engine_eco_stage](runs/engine_eco_stage.rst), [release_signoff](runs/release_signoff.rst) |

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
and the early sign-off of both levels. It took 15 min 10 s on a clean checkout with an empty HOME (commit e050cfc), while a global route and a sign-off run
shared the machine.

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
| `flow/` | Constraints by level and mode, ORFS synthesis settings, the team's OpenROAD stages, the bus plan |
| `scripts/` | The project's own checks and the CI script |
| `signoff/` | Sign-off configurations and the specification's limits |
| `doc/` | The specification, the interface, the bus plan and the design review |
| `runs/` | The table of runs and a record of each run that decided something |
