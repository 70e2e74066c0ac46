# Hand-off views and pin order

PYTHON ?= python3
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow
TIMED ?= /usr/bin/time -f '%C: %e s, %M kB'
CHECKS_DIR ?= build/checks

# Pin order of both levels
# pin-order rewrites the committed table from the routed databases, and
# check-pin-order reads them again, or the table in PIN_ORDER_TABLE, and holds
# the order against the specification's and against the committed table.
PIN_ORDER_TOP_DB ?= build/dcu_top/final.odb
PIN_ORDER_ENGINE_DB ?= build/dcu_engine/final.odb
PIN_ORDER_TABLE ?=
pin_order_read = PIN_ORDER_TOP_DB=$(PIN_ORDER_TOP_DB) PIN_ORDER_ENGINE_DB=$(PIN_ORDER_ENGINE_DB) PIN_ORDER_OUT=$(1) \
	$(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/pin_order.tcl

.PHONY: pin-order check-pin-order
pin-order:
	$(call pin_order_read,doc/pin_order.csv)

check-pin-order:
ifeq ($(PIN_ORDER_TABLE),)
	@mkdir -p $(CHECKS_DIR)/pin_order
	$(call pin_order_read,$(CHECKS_DIR)/pin_order/pin_order.csv)
	$(PYTHON) scripts/pin_order.py $(CHECKS_DIR)/pin_order/pin_order.csv --reference doc/pin_order.csv
else
	$(PYTHON) scripts/pin_order.py $(PIN_ORDER_TABLE) --reference doc/pin_order.csv
endif

# Hand-off of both levels
# GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF at each corner and
# the SDC of each mode. HANDOFF_ENGINE_DIR and HANDOFF_TOP_DIR may name another
# build, which is then only read: its files have no rule here and must exist.
HANDOFF_DIR ?= build/handoff
HANDOFF_ENGINE_DIR ?= build/dcu_engine
HANDOFF_TOP_DIR ?= build/dcu_top
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS = SS TT FF
HANDOFF_ENGINE_VIEWS = $(HANDOFF_ENGINE_DIR)/views
ENGINE_HANDOFF = $(HANDOFF_DIR)/dcu_engine
TOP_HANDOFF = $(HANDOFF_DIR)/dcu_top

# The modes as sign-off times them
ENGINE_FUNC_SDC = flow/dcu_engine/func.sdc flow/dcu_engine/func_mode.sdc
ENGINE_SHIFT_SDC = flow/dcu_engine/shift.sdc
TOP_FUNC_SDC = flow/dcu_top/func.sdc flow/dcu_top/func_mode.sdc
TOP_SHIFT_SDC = flow/dcu_top/shift.sdc

ENGINE_HANDOFF_SDC = $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(ENGINE_HANDOFF)/dcu_engine_$(mode)_$(corner).sdc))
ENGINE_HANDOFF_FILES = $(addprefix $(ENGINE_HANDOFF)/dcu_engine,.gds .lef .v \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef)) $(ENGINE_HANDOFF_SDC)
TOP_HANDOFF_FILES = $(addprefix $(TOP_HANDOFF)/dcu_top,.gds .lef .v _func.sdc _shift.sdc \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))

.PHONY: handoff
handoff: $(ENGINE_HANDOFF_FILES) $(TOP_HANDOFF_FILES) $(HANDOFF_DIR)/pin_order.csv
	cd $(HANDOFF_DIR) && md5sum dcu_engine/* dcu_top/* pin_order.csv > manifest.md5
	@echo "handoff: $(words $^) files in $(HANDOFF_DIR) from $(HANDOFF_ENGINE_DIR) and $(HANDOFF_TOP_DIR)"
	bash scripts/handoff_read.sh $(ENGINE_HANDOFF) $(HANDOFF_DIR)/logs

# Read each engine SDC file in a session outside the checkout
.PHONY: handoff-read
handoff-read:
	bash scripts/handoff_read.sh $(ENGINE_HANDOFF) $(HANDOFF_DIR)/logs

# Engine views
# They come from make engine-views, and the GDS from the engine's finish stage.
$(ENGINE_HANDOFF)/dcu_engine.gds: $(HANDOFF_ENGINE_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ENGINE_HANDOFF)/dcu_engine_%.lib: $(HANDOFF_ENGINE_VIEWS)/dcu_engine_%.lib
	@mkdir -p $(@D)
	cp $< $@

# Each corner's session writes its SPEF beside its Liberty, and the SS one the
# LEF and netlist.
$(ENGINE_HANDOFF)/dcu_engine_%.spef: $(HANDOFF_ENGINE_VIEWS)/dcu_engine_%.lib
	@mkdir -p $(@D)
	cp $(HANDOFF_ENGINE_VIEWS)/dcu_engine_$*.spef $@

$(ENGINE_HANDOFF)/dcu_engine.lef $(ENGINE_HANDOFF)/dcu_engine.v: $(HANDOFF_ENGINE_VIEWS)/dcu_engine_SS.lib
	@mkdir -p $(@D)
	cp $(HANDOFF_ENGINE_VIEWS)/$(@F) $@

# Each mode and corner gets a file of its own with the budget table in it, so
# that it reads outside the checkout.
$(ENGINE_HANDOFF)/dcu_engine_func_%.sdc: $(ENGINE_FUNC_SDC) flow/dcu_engine/budgets.tcl scripts/handoff_sdc.tcl
	@mkdir -p $(@D)
	tclsh scripts/handoff_sdc.tcl $@ $* flow/dcu_engine/budgets.tcl $(ENGINE_FUNC_SDC)

$(ENGINE_HANDOFF)/dcu_engine_shift_%.sdc: $(ENGINE_SHIFT_SDC) flow/dcu_engine/budgets.tcl scripts/handoff_sdc.tcl
	@mkdir -p $(@D)
	tclsh scripts/handoff_sdc.tcl $@ $* flow/dcu_engine/budgets.tcl $(ENGINE_SHIFT_SDC)

# Top views
# Each corner is written in a session of its own against the engine's view of
# the same corner, and the SS one writes the LEF and netlist too.
$(TOP_HANDOFF)/dcu_top_%.lib: $(HANDOFF_TOP_DIR)/final.odb $(HANDOFF_ENGINE_VIEWS)/dcu_engine_%.lib \
		flow/dcu_top/views.tcl flow/dcu_top/func.sdc
	@mkdir -p $(HANDOFF_DIR)/logs
	CORNER=$* VIEWS_DIR=$(TOP_HANDOFF) TOP_ODB=$(HANDOFF_TOP_DIR)/final.odb TOP_SDC=flow/dcu_top/func.sdc \
	ENGINE_VIEWS=$(HANDOFF_ENGINE_VIEWS) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(HANDOFF_THREADS) \
	$(TIMED) $(OPENROAD) -no_init -exit -threads $(HANDOFF_THREADS) -log $(HANDOFF_DIR)/logs/views_top_$*.log \
	flow/dcu_top/views.tcl

$(TOP_HANDOFF)/dcu_top_%.spef: $(TOP_HANDOFF)/dcu_top_%.lib ;

$(TOP_HANDOFF)/dcu_top.lef $(TOP_HANDOFF)/dcu_top.v: $(TOP_HANDOFF)/dcu_top_SS.lib ;

# The top's GDS has the engine's merged in.
$(TOP_HANDOFF)/dcu_top.gds: $(HANDOFF_TOP_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(TOP_HANDOFF)/dcu_top_func.sdc: $(TOP_FUNC_SDC)
	@mkdir -p $(@D)
	cat $^ > $@

$(TOP_HANDOFF)/dcu_top_shift.sdc: $(TOP_SHIFT_SDC)
	@mkdir -p $(@D)
	cat $^ > $@

# Pin order of the handed-off databases
$(HANDOFF_DIR)/pin_order.csv: $(HANDOFF_TOP_DIR)/final.odb $(HANDOFF_ENGINE_DIR)/final.odb scripts/pin_order.tcl
	PIN_ORDER_TOP_DB=$(HANDOFF_TOP_DIR)/final.odb PIN_ORDER_ENGINE_DB=$(HANDOFF_ENGINE_DIR)/final.odb PIN_ORDER_OUT=$@ \
	$(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/pin_order.tcl
