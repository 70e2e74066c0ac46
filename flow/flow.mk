# Physical flow

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
OPENROAD ?= openroad
TIMED = /usr/bin/time -f '%C: %e s, %M kB'

# ORFS synthesis
# The platform sets DONT_USE_CELLS with '=', so the whole list goes on make's command line.
# DFFHQx4 is added because it has no scan twin.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS_ARGS = WORK_HOME=build/orfs FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) "DONT_USE_CELLS=$(DONT_USE)"
design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")

ENGINE_DIR = build/dcu_engine
TOP_DIR = build/dcu_top
ENGINE_RESULTS = build/orfs/results/asap7/dcu_engine/base
TOP_RESULTS = build/orfs/results/asap7/dcu_top/base

.PHONY: synth engine-synth top-synth
synth: engine-synth top-synth
engine-synth: $(ENGINE_DIR)/synth.v
top-synth: $(TOP_DIR)/synth.v

$(ENGINE_DIR)/synth.v: $(call design_files,dcu_engine) flow/dcu_engine/config.mk flow/dcu_engine/func.sdc
	@mkdir -p $(ENGINE_DIR)
	$(ORFS) DESIGN_CONFIG=flow/dcu_engine/config.mk $(ORFS_ARGS) synth
	cp $(ENGINE_RESULTS)/1_2_yosys.v $@
	cp build/orfs/reports/asap7/dcu_engine/base/synth_stat.txt $(ENGINE_DIR)/synth_stat.txt

# The netlist is all that is built, as the engine has no abstract yet to make a database with.
$(TOP_DIR)/synth.v: $(call design_files,dcu_top) flow/dcu_top/config.mk flow/dcu_top/canonicalize.tcl flow/dcu_top/func.sdc
	@mkdir -p $(TOP_DIR)
	$(ORFS) DESIGN_CONFIG=flow/dcu_top/config.mk $(ORFS_ARGS) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_RESULTS)/1_2_yosys.v $@
	cp build/orfs/reports/asap7/dcu_top/base/synth_stat.txt $(TOP_DIR)/synth_stat.txt

# Engine stages
# Each stage reads the database of the one before and writes its own.
ENGINE_ENV = DESIGN=dcu_engine STAGE_DIR=$(ENGINE_DIR) SDC_FILE=flow/dcu_engine/func.sdc FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES)
engine_stage = @mkdir -p $(ENGINE_DIR)/logs $(ENGINE_DIR)/reports && \
	$(ENGINE_ENV) $(TIMED) $(OPENROAD) -no_init -exit -threads $(NUM_CORES) \
	-log $(ENGINE_DIR)/logs/$(1).log flow/scripts/$(2).tcl

.PHONY: engine-floorplan engine-pdn engine-scan engine-global-place engine-stitch engine-place engine-timing engine-check
engine-floorplan: $(ENGINE_DIR)/1_floorplan.odb
engine-pdn: $(ENGINE_DIR)/2_pdn.odb
engine-scan: $(ENGINE_DIR)/3_scan_swap.odb
engine-global-place: $(ENGINE_DIR)/4_global_place.odb
engine-stitch: $(ENGINE_DIR)/5_scan_stitch.odb
engine-place: $(ENGINE_DIR)/6_detail_place.odb
engine-timing: $(ENGINE_DIR)/reports/timing.rpt

$(ENGINE_DIR)/1_floorplan.odb: $(ENGINE_DIR)/synth.v flow/dcu_engine/func.sdc flow/dcu_engine/budgets.tcl flow/scripts/floorplan.tcl flow/scripts/load.tcl flow/scripts/checks.tcl
	$(call engine_stage,1_floorplan,floorplan)

$(ENGINE_DIR)/2_pdn.odb: $(ENGINE_DIR)/1_floorplan.odb flow/scripts/pdn.tcl
	$(call engine_stage,2_pdn,pdn)

$(ENGINE_DIR)/3_scan_swap.odb: $(ENGINE_DIR)/2_pdn.odb flow/scripts/scan_swap.tcl
	$(call engine_stage,3_scan_swap,scan_swap)

$(ENGINE_DIR)/4_global_place.odb: $(ENGINE_DIR)/3_scan_swap.odb flow/scripts/global_place.tcl
	$(call engine_stage,4_global_place,global_place)

$(ENGINE_DIR)/5_scan_stitch.odb: $(ENGINE_DIR)/4_global_place.odb flow/scripts/scan_stitch.tcl
	$(call engine_stage,5_scan_stitch,scan_stitch)

$(ENGINE_DIR)/6_detail_place.odb: $(ENGINE_DIR)/5_scan_stitch.odb flow/scripts/detail_place.tcl
	$(call engine_stage,6_detail_place,detail_place)

$(ENGINE_DIR)/reports/timing.rpt: $(ENGINE_DIR)/6_detail_place.odb flow/scripts/report_timing.tcl
	$(call engine_stage,7_timing,report_timing)

engine-check: $(ENGINE_DIR)/6_detail_place.odb
	$(ENGINE_ENV) $(OPENROAD) -no_init -exit -threads $(NUM_CORES) -log $(ENGINE_DIR)/logs/check_floorplan.log scripts/check_floorplan.tcl

# Early sign-off of the constraints
.PHONY: engine-early top-early
engine-early: $(ENGINE_DIR)/6_detail_place.odb
	signoff run signoff/dcu_engine.toml --early $(ENGINE_DIR)/6_detail_place.odb

top-early: $(TOP_DIR)/synth.v
	signoff run signoff/dcu_top.toml --early $(TOP_DIR)/synth.v

# Both levels through placement
.PHONY: place flow-check
place: engine-place engine-timing top-place

# Flow check for CI
# The engine's stages stop on unmatched constraints, unconstrained endpoints,
# illegal macros and open supply pins. The faults run shows each check failing once.
.PHONY: flow-faults
flow-faults: $(ENGINE_DIR)/6_detail_place.odb
	bash scripts/flow_faults.sh

flow-check: engine-timing engine-check flow-faults engine-early

# Engine back end
# These stages time the slow and fast corners together, on six threads, so that
# the engine's sign-off can run beside the top's build. Detailed routing and
# the ECO run alone (the top's synthesis takes minutes) and take fourteen. The
# counts are fixed, since the routed result depends on them.
BACKEND_THREADS = 6
ENGINE_DETAIL_THREADS ?= 14
ENGINE_VIEWS = $(ENGINE_DIR)/views
ENGINE_SIGNOFF = build/signoff/dcu_engine
BACKEND_ENV = DESIGN=dcu_engine STAGE_DIR=$(ENGINE_DIR) SDC_FILE=flow/dcu_engine/func.sdc FLOW_HOME=$(FLOW_HOME) \
	NUM_CORES=$(BACKEND_THREADS)
engine_backend = @mkdir -p $(ENGINE_DIR)/logs $(ENGINE_DIR)/reports && \
	$(BACKEND_ENV) $(TIMED) $(OPENROAD) -no_init -exit -threads $(BACKEND_THREADS) \
	-log $(ENGINE_DIR)/logs/$(1).log flow/scripts/$(2).tcl

.PHONY: engine-cts engine-route engine-eco engine-final engine-views engine-signoff
engine-cts: $(ENGINE_DIR)/7_cts.odb
engine-route: $(ENGINE_DIR)/9_route.odb
engine-eco: $(ENGINE_DIR)/9_eco.odb
engine-final: $(ENGINE_DIR)/final.gds
engine-views: $(ENGINE_VIEWS)/dcu_engine.lef $(ENGINE_VIEWS)/dcu_engine_TT.lib $(ENGINE_VIEWS)/dcu_engine_FF.lib

$(ENGINE_DIR)/7_cts.odb: $(ENGINE_DIR)/6_detail_place.odb flow/scripts/cts.tcl flow/scripts/clock_gates.tcl flow/scripts/load_corners.tcl
	$(call engine_backend,7_cts,cts)

# Global routing saves 8_global_route.odb on the way.
$(ENGINE_DIR)/9_route.odb: $(ENGINE_DIR)/7_cts.odb flow/scripts/route.tcl
	$(call engine_backend,9_route,route)

$(ENGINE_DIR)/9_route.odb $(ENGINE_DIR)/9_route.spef $(ENGINE_DIR)/9_eco_placed.odb $(ENGINE_DIR)/9_eco.odb: BACKEND_THREADS = $(ENGINE_DETAIL_THREADS)

# ECO on the routed engine
# Repairs slew and hold on an extraction of the routed engine, with every port
# held to the earlier of the two modes' times, and routes the changed nets
# alone. The extraction runs in a session of its own.
$(ENGINE_DIR)/9_route.spef: $(ENGINE_DIR)/9_route.odb flow/scripts/extract.tcl
	$(call engine_backend,9_extract,extract)

$(ENGINE_DIR)/9_eco_placed.odb: $(ENGINE_DIR)/9_route.odb $(ENGINE_DIR)/9_route.spef flow/scripts/eco.tcl flow/dcu_engine/budgets.tcl
	$(call engine_backend,9_eco,eco)

$(ENGINE_DIR)/9_eco.odb: $(ENGINE_DIR)/9_eco_placed.odb flow/scripts/eco_route.tcl
	@bash flow/scripts/eco_route.sh $(ENGINE_DIR) $(BACKEND_THREADS) M2-M6 M4-M6 $(BACKEND_ENV)

# The finish stage writes the database, DEF, netlist and GDS together.
$(ENGINE_DIR)/final.odb: $(ENGINE_DIR)/9_eco.odb flow/scripts/finish.tcl
	$(call engine_backend,10_finish,finish)

$(ENGINE_DIR)/final.gds: $(ENGINE_DIR)/final.odb ;

# Each corner's Liberty is written in a session of its own, and the SS one
# writes the LEF, netlist and SDC as well.
$(ENGINE_VIEWS)/dcu_engine_%.lib: $(ENGINE_DIR)/final.odb flow/scripts/views.tcl flow/dcu_engine/func.sdc flow/dcu_engine/budgets.tcl
	@mkdir -p $(ENGINE_DIR)/logs
	CORNER=$* VIEWS_DIR=$(ENGINE_VIEWS) ENGINE_ODB=$(ENGINE_DIR)/final.odb ENGINE_SDC=flow/dcu_engine/func.sdc \
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(BACKEND_THREADS) \
	$(TIMED) $(OPENROAD) -no_init -exit -threads $(BACKEND_THREADS) -log $(ENGINE_DIR)/logs/views_$*.log flow/scripts/views.tcl

$(ENGINE_VIEWS)/dcu_engine.lef: $(ENGINE_VIEWS)/dcu_engine_SS.lib ;

# The top takes its engine views from the routed engine.
ENGINE_ODB = $(ENGINE_DIR)/final.odb

# Whole sign-off of the routed engine
# Each whole run writes its figures to runs/signoff.csv, which is committed.
engine-signoff: $(ENGINE_DIR)/final.gds
	signoff run signoff/dcu_engine.toml --out $(ENGINE_SIGNOFF) -j $(BACKEND_THREADS) --record
