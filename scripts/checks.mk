# Own checks

PYTHON ?= python3
CHECKS_DIR ?= build/checks
SLVT_INPUTS ?= build/dcu_engine/6_detail_place.odb
X_RESET_NETLISTS ?= build/dcu_top/synth.v build/dcu_engine/synth.v
SCAN_DATABASE ?= build/dcu_engine/6_detail_place.odb
SCAN_TOP_DATABASE ?= build/dcu_top/final.odb
GATESIM_TOP_NETLIST ?= build/dcu_top/final.v
GATESIM_ENGINE_NETLIST ?= build/dcu_engine/final.v

.PHONY: own-checks check-x-reset check-x-reset-netlist check-slvt check-scan check-gatesim-netlists
own-checks: check-x-reset check-slvt check-scan

# Unknown outputs after reset, on the RTL and on the synthesized netlists
check-x-reset:
	X_RESET_DIR=$(CHECKS_DIR)/x_reset scripts/check_x_reset.sh

check-x-reset-netlist:
	X_RESET_DIR=$(CHECKS_DIR)/x_reset_netlist scripts/check_x_reset.sh $(X_RESET_NETLISTS)

# SLVT share of every level
check-slvt:
	@status=0; for input in $(SLVT_INPUTS); do $(PYTHON) scripts/slvt_share.py $$input || status=1; done; exit $$status

# Scan shift through the chains of both levels
# Set SCAN_TOP_DATABASE empty to check the engine alone.
check-scan:
	SCAN_SHIFT_DIR=$(CHECKS_DIR)/scan_shift scripts/scan_shift.sh $(SCAN_DATABASE) $(SCAN_TOP_DATABASE)

# Bench tests on the top's netlist with the engine's netlist in all four places
check-gatesim-netlists:
	GATESIM_DIR=$(CHECKS_DIR)/gatesim_netlists FLOW_HOME=$(FLOW_HOME) \
	scripts/gatesim_netlists.sh $(GATESIM_TOP_NETLIST) $(GATESIM_ENGINE_NETLIST)

# Layout checks of the top and its engines
# Each reads the routed databases once they exist and the placed ones until then.
OPENROAD ?= openroad

.PHONY: layout-checks check-flat-timing check-channels check-bus-plan
layout-checks: check-channels check-bus-plan check-flat-timing

# Flat timing with every engine copy linked in, both modes at SS and FF
check-flat-timing:
	FLAT_DIR=$(CHECKS_DIR)/flat_timing scripts/flat_timing.sh

# Engine places, channels, die outline and the engine's utilization
check-channels:
	$(OPENROAD) -no_init -no_splash -exit -threads 2 scripts/check_channels.tcl

# Pins, stations, feedthroughs and routed layers against the bus plan
check-bus-plan:
	$(OPENROAD) -no_init -no_splash -exit -threads 2 scripts/check_bus_plan.tcl

# The same check on damaged copies of the routed top, which it must fail
.PHONY: check-bus-plan-faults
check-bus-plan-faults:
	BUS_PLAN_FAULTS_DIR=$(CHECKS_DIR)/bus_plan_faults scripts/bus_plan_faults.sh

# Static IR drop at the specified register-file power
# Logic cells draw what each level's sign-off run reported on its workload, so
# these run after sign-off. The limits are the specification's shares.
ir_limit = $(shell $(PYTHON) -c "import tomllib; print(tomllib.load(open('signoff/$(1).limits.toml', 'rb'))['limits']['ir_drop_pct'])")
IR_ENGINE_POWER ?= build/signoff/dcu_engine/power/instances.tsv
IR_TOP_POWER ?= build/signoff/dcu_top/power/instances.tsv

.PHONY: check-ir check-ir-engine check-ir-top
check-ir: check-ir-engine check-ir-top

check-ir-engine:
	IR_DB=build/dcu_engine/final.odb IR_POWER=$(IR_ENGINE_POWER) IR_LIMIT_PCT=$(call ir_limit,dcu_engine) \
	IR_DIR=$(CHECKS_DIR)/ir_engine FLOW_HOME=$(FLOW_HOME) \
	$(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/ir_drop.tcl

check-ir-top:
	IR_DB=build/dcu_top/final.odb IR_POWER=$(IR_TOP_POWER) IR_LIMIT_PCT=$(call ir_limit,dcu_top) \
	IR_SOURCES=flow/dcu_top/power_sources.toml IR_BLOCKS="dcu_engine=$(IR_ENGINE_POWER)" \
	IR_DIR=$(CHECKS_DIR)/ir_top FLOW_HOME=$(FLOW_HOME) \
	$(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/ir_drop.tcl
