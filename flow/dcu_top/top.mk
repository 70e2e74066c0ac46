# Top physical flow

FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
TIMED ?= /usr/bin/time -f '%C: %e s, %M kB'
TOP_DIR ?= build/dcu_top
ENGINE_DIR ?= build/dcu_engine

TOP_THREADS = 4
TOP_SDC ?= flow/dcu_top/func.sdc
ENGINE_ODB ?= $(ENGINE_DIR)/6_detail_place.odb
TOP_VIEWS ?= $(TOP_DIR)/views

.PHONY: top-views top-macros top-pdn top-pins top-global-place top-place top-sources

# Engine views
# Each corner is written in a session of its own, and the SS one writes the LEF too.
top-views: $(TOP_VIEWS)/dcu_engine.lef $(TOP_VIEWS)/dcu_engine_TT.lib $(TOP_VIEWS)/dcu_engine_FF.lib

$(TOP_VIEWS)/dcu_engine_%.lib: $(ENGINE_ODB) flow/dcu_top/abstract.tcl flow/dcu_engine/func.sdc flow/dcu_engine/budgets.tcl
	@mkdir -p $(TOP_DIR)/logs
	CORNER=$* VIEWS_DIR=$(TOP_VIEWS) ENGINE_ODB=$(ENGINE_ODB) ENGINE_SDC=flow/dcu_engine/func.sdc \
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(TOP_THREADS) \
	$(TIMED) $(OPENROAD) -no_init -exit -threads $(TOP_THREADS) -log $(TOP_DIR)/logs/views_$*.log flow/dcu_top/abstract.tcl

$(TOP_VIEWS)/dcu_engine.lef: $(TOP_VIEWS)/dcu_engine_SS.lib ;

# Stages
# Each stage reads the database of the one before and writes its own. Scan swap
# and stitching are the engine flow's own scripts.
TOP_ENV = DESIGN=dcu_top STAGE_DIR=$(TOP_DIR) SDC_FILE=$(TOP_SDC) ENGINE_VIEWS=$(TOP_VIEWS) \
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(TOP_THREADS)
top_stage = @mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports && \
	$(TOP_ENV) $(3) $(TIMED) $(OPENROAD) -no_init -exit -threads $(TOP_THREADS) \
	-log $(TOP_DIR)/logs/$(1).log $(2)

top-macros: $(TOP_DIR)/1_macro_place.odb
top-pdn: $(TOP_DIR)/2_pdn.odb
top-pins: $(TOP_DIR)/3_pins.odb
top-global-place: $(TOP_DIR)/4_global_place.odb
top-place: $(TOP_DIR)/6_detail_place.odb

$(TOP_DIR)/1_macro_place.odb: $(TOP_DIR)/synth.v $(TOP_VIEWS)/dcu_engine.lef $(TOP_VIEWS)/dcu_engine_SS.lib \
		$(TOP_SDC) flow/dcu_top/floorplan.tcl flow/dcu_top/bus_plan.json flow/scripts/load.tcl
	$(call top_stage,1_macro_place,flow/dcu_top/floorplan.tcl)

$(TOP_DIR)/2_pdn.odb: $(TOP_DIR)/1_macro_place.odb flow/dcu_top/pdn.tcl
	$(call top_stage,2_pdn,flow/dcu_top/pdn.tcl)

$(TOP_DIR)/3_scan_swap.odb: $(TOP_DIR)/2_pdn.odb flow/scripts/scan_swap.tcl
	$(call top_stage,3_scan_swap,flow/scripts/scan_swap.tcl)

$(TOP_DIR)/3_pins.odb: $(TOP_DIR)/3_scan_swap.odb flow/dcu_top/pins.tcl flow/dcu_top/bus_plan.json
	$(call top_stage,3_pins,flow/dcu_top/pins.tcl)

$(TOP_DIR)/4_global_place.odb: $(TOP_DIR)/3_pins.odb flow/dcu_top/place.tcl
	$(call top_stage,4_global_place,flow/dcu_top/place.tcl,PLACE_STEP=global)

# The chains keep each group of flops that one clock gate copy will drive together.
$(TOP_DIR)/5_scan_stitch.odb: $(TOP_DIR)/4_global_place.odb flow/scripts/scan_stitch.tcl flow/scripts/clock_gates.tcl
	$(call top_stage,5_scan_stitch,flow/scripts/scan_stitch.tcl,SCAN_GATE_CLUSTER=40)

$(TOP_DIR)/6_detail_place.odb: $(TOP_DIR)/5_scan_stitch.odb flow/dcu_top/place.tcl
	$(call top_stage,6_detail_place,flow/dcu_top/place.tcl,PLACE_STEP=detail)

# Supply bumps for sign-off
# The grid stage lists them for the die it built, and this copies the list into
# the repository, where the sign-off configuration includes it.
top-sources: $(TOP_DIR)/2_pdn.odb
	cp $(TOP_DIR)/power_sources.toml flow/dcu_top/power_sources.toml

# Back end
# These stages time the slow and fast corners together, on six threads unless set below, pinned
# to the cores in TOP_CPUS when it is set (taskset's list, such as 9-14).
BACKEND_THREADS ?= 6
TOP_CPUS ?=
ENGINE_GDS ?= $(ENGINE_DIR)/final.gds
TOP_SIGNOFF ?= build/signoff/dcu_top
pin_cores = $(if $(TOP_CPUS),taskset -c $(TOP_CPUS))
TOP_BACKEND_ENV = DESIGN=dcu_top STAGE_DIR=$(TOP_DIR) SDC_FILE=$(TOP_SDC) ENGINE_VIEWS=$(TOP_VIEWS) \
	ENGINE_GDS=$(ENGINE_GDS) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(BACKEND_THREADS)
top_backend = @mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports && \
	$(TOP_BACKEND_ENV) $(3) $(TIMED) $(pin_cores) $(OPENROAD) -no_init -exit -threads $(BACKEND_THREADS) \
	-log $(TOP_DIR)/logs/$(1).log $(2)

.PHONY: top-cts top-route top-final top-signoff
top-cts: $(TOP_DIR)/7_cts.odb
top-route: $(TOP_DIR)/9_route.odb
top-final: $(TOP_DIR)/final.gds

$(TOP_DIR)/7_cts.odb: $(TOP_DIR)/6_detail_place.odb $(TOP_VIEWS)/dcu_engine_FF.lib flow/dcu_top/cts.tcl flow/scripts/clock_gates.tcl \
		flow/dcu_top/bus_plan.json flow/scripts/load_corners.tcl
	$(call top_backend,7_cts,flow/dcu_top/cts.tcl)

# Global routing stops before writing 8_global_route.odb when the register paths
# are not nearly met, and keeps 8_global_route_failed.odb for diagnosis. Both
# bars are wide for now, so that the design is routed and signed off with its
# misses listed: the distributor's buses into the engines are about 80 ps short
# of setup on global-route wires, and the response ports' pin registers up to
# 35 ps short of hold at FF, where hold buffers would break the input budget.
TOP_ROUTE_SETUP_LIMIT ?= -150
TOP_ROUTE_HOLD_LIMIT ?= -60
$(TOP_DIR)/8_global_route.odb: $(TOP_DIR)/7_cts.odb flow/dcu_top/route.tcl
	$(call top_backend,8_global_route,flow/dcu_top/route.tcl,ROUTE_STEP=global \
	  ROUTE_SETUP_LIMIT=$(TOP_ROUTE_SETUP_LIMIT) ROUTE_HOLD_LIMIT=$(TOP_ROUTE_HOLD_LIMIT))

# The clock tree and global routing run beside the engine's sign-off on eight
# threads. Detailed routing of the top has three times the engine's wire and
# runs alone, so it and the ECO take fourteen. The counts are fixed, since the
# results depend on them.
TOP_ROUTE_THREADS ?= 8
TOP_DETAIL_THREADS ?= 14
$(TOP_DIR)/7_cts.odb $(TOP_DIR)/8_global_route.odb: BACKEND_THREADS = $(TOP_ROUTE_THREADS)
$(TOP_DIR)/9_route.odb $(TOP_DIR)/9_route.spef $(TOP_DIR)/9_eco_placed.odb $(TOP_DIR)/9_eco.odb: BACKEND_THREADS = $(TOP_DETAIL_THREADS)
$(TOP_DIR)/8_global_route.odb $(TOP_DIR)/9_eco_placed.odb: flow/dcu_top/route_layers.tcl flow/dcu_top/slew_sizing.tcl
# A route that leaves at most ten markers goes on to the ECO, whose route must
# clear them.
$(TOP_DIR)/9_route.odb: $(TOP_DIR)/8_global_route.odb flow/dcu_top/route.tcl
	$(call top_backend,9_route,flow/dcu_top/route.tcl,ROUTE_STEP=detail ROUTE_MARKER_LIMIT=10)

# ECO on the routed top
# Repairs slew, setup and hold on the stage's own extraction, moves far clock
# sinks to nearer leaves and routes the changed nets alone, each along its
# first global route where its pins allow (eco_guides.tcl). The finish stage
# reads its database. make top-eco-placed stops after legalization, for a trial.
.PHONY: top-eco top-eco-placed
top-eco: $(TOP_DIR)/9_eco.odb
top-eco-placed: $(TOP_DIR)/9_eco_placed.odb
# The extraction runs in a session of its own.
$(TOP_DIR)/9_route.spef: $(TOP_DIR)/9_route.odb flow/dcu_top/extract.tcl
	$(call top_backend,9_extract,flow/dcu_top/extract.tcl)

# The clock slew session times the routed top at TT alone, and lists the clock
# nets over 50 ps for the ECO to split (the limit is 60 ps at TT).
TOP_CLOCK_SLEW_BAR ?= 50
clock_slew_env = CLOCK_SLEW_ODB=$(TOP_DIR)/$(1).odb CLOCK_SLEW_SPEF=$(TOP_DIR)/$(1).spef \
	CLOCK_SLEW_BAR=$(TOP_CLOCK_SLEW_BAR) CLOCK_SLEW_OUT=$(TOP_DIR)/reports/clock_slew_$(2).txt \
	CLOCK_SLEW_REPORT=$(TOP_DIR)/reports/clock_slew_$(2).rpt
$(TOP_DIR)/9_eco_placed.odb: $(TOP_DIR)/9_route.odb $(TOP_DIR)/9_route.spef $(TOP_VIEWS)/dcu_engine_TT.lib \
		flow/dcu_top/eco.tcl flow/dcu_top/clock_slew.tcl flow/dcu_top/clock_split.tcl flow/scripts/clock_gates.tcl \
		flow/dcu_top/marker_moves.tcl flow/dcu_top/eco_guides.tcl flow/dcu_top/eco_wires.tcl
	$(call top_backend,9_clock_slew,flow/dcu_top/clock_slew.tcl,$(call clock_slew_env,9_route,route))
	$(call top_backend,9_eco,flow/dcu_top/eco.tcl)

$(TOP_DIR)/9_eco.odb: $(TOP_DIR)/9_eco_placed.odb flow/scripts/eco_route.tcl
	@bash flow/scripts/eco_route.sh $(TOP_DIR) $(BACKEND_THREADS) M2-M7 M4-M7 $(TOP_BACKEND_ENV)

# The finish stage writes the database, DEF, netlist, GDS and bus plan report
# together. The engine's GDS is merged once the engine flow has written it.
# The clock slew session reports the final database at TT for the record.
$(TOP_DIR)/final.odb: $(TOP_DIR)/9_eco.odb flow/dcu_top/finish.tcl $(wildcard $(ENGINE_GDS)) \
		$(TOP_VIEWS)/dcu_engine_TT.lib flow/dcu_top/clock_slew.tcl
	$(call top_backend,10_finish,flow/dcu_top/finish.tcl)
	$(call top_backend,10_clock_slew,flow/dcu_top/clock_slew.tcl,$(call clock_slew_env,final,final))

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb ;

# Whole sign-off of the top
# The levels check reads the engine's own whole run from build/signoff. The
# power and drop analysis is timed at TT, whose view no flow stage needs. Its
# DRC takes most of the run and only the own checks run beside it, so it takes twelve
# threads.
TOP_SIGNOFF_THREADS ?= 12
top-signoff: $(TOP_DIR)/final.gds $(TOP_VIEWS)/dcu_engine_TT.lib
	$(pin_cores) signoff run signoff/dcu_top.toml --out $(TOP_SIGNOFF) -j $(TOP_SIGNOFF_THREADS) --record
