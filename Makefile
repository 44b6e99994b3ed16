# ------------------------------------------------------------------------------
# Makefile   Build of the tge level
# ------------------------------------------------------------------------------

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/flow.mk

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR       = $(PLATFORM_DIR)/lib/NLDM
VT_FLAVORS    = LVT SLVT
MACROS        = fakeram7_128x64 fakeregfile_64x64

lib_set = $(foreach vt,$(VT_FLAVORS),$(wildcard $(addprefix $(LIB_DIR)/asap7sc7p5t_,$(addsuffix _$(vt)_$(1)_nldm_*.lib*,AO INVBUF OA SEQ SIMPLE))))

SLOW_CELL_LIBS = $(call lib_set,SS)
FAST_CELL_LIBS = $(call lib_set,FF)
MACRO_LIBS     = $(addprefix $(LIB_DIR)/,$(addsuffix .lib,$(MACROS)))
TECH_LEF       = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS      = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS     = $(addprefix $(PLATFORM_DIR)/lef/,$(addsuffix .lef,$(MACROS)))

# Routing congestion and scan: no fractional-drive cells, no flop without a
# scan twin, no latch and no asynchronous flop; scan flops come in after the
# floorplan.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASR* DHLx* DLLx* SDF*

export PLATFORM_DIR SLOW_CELL_LIBS FAST_CELL_LIBS MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE_CELLS

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

DESIGN_TOP  = tge
BUILD_DIR  ?= build/flow
RTL_FILES  ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
# The macros' behavioral models serve simulation; synthesis takes the macros
# from their Liberty views.
# The clock gate wrapper is read as its cell view.
SYNTH_RTL   = $(subst rtl/tge_clock_gate.v,rtl/cells/tge_clock_gate.v,$(filter-out $(addprefix %/,$(addsuffix .v,$(MACROS))),$(RTL_FILES)))
SDC_FUNC    = constraints/tge_func.sdc
SDC_SHIFT   = constraints/tge_shift.sdc
DERATES     = build/constraints/eol_derate.sdc

export DESIGN_TOP BUILD_DIR
export DESIGN_HOME := $(CURDIR)

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp holds the hash of its stage's inputs and is rewritten only when that
# hash changes, so a stage reruns when an input's content changes and never
# for a new date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) ; echo '$(2)' ; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp $@ changed"; fi
endef

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

build/constraints/eol_derate.stamp: FORCE
	$(call stamp,constraints/eol_derate.tcl $(SLOW_CELL_LIBS) $(call lib_set,TT) $(FAST_CELL_LIBS) $(MACRO_LIBS),$(VT_FLAVORS) $(MACROS))

$(DERATES): build/constraints/eol_derate.stamp
	tclsh constraints/eol_derate.tcl $(PLATFORM_DIR) "$(VT_FLAVORS)" "$(MACROS)" $@

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_INPUTS = $(RTL_FILES) rtl/cells/tge_clock_gate.v $(SDC_FUNC) tools/synth.tcl tools/flow.mk

$(BUILD_DIR)/synth.stamp: FORCE $(DERATES)
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json is missing"; exit 1; }
	$(call stamp,$(SYNTH_INPUTS) $(DERATES),$(SYNTH_CMD) $(DONT_USE_CELLS) $(VT_FLAVORS) $(SYNTH_EFFORT))

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.stamp
	SYNTH_NETLIST=$@ SYNTH_RTL="$(SYNTH_RTL)" SYNTH_SDC=$(SDC_FUNC) \
	SYNTH_CELL_LIBS="$(SLOW_CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	$(SYNTH_CMD) 2>&1 | tee $(BUILD_DIR)/synth.log

synth: $(BUILD_DIR)/synth.v

# ------------------------------------------------------------------------------
# Floorplan: macros, pins, taps, power grid and scan flops
# ------------------------------------------------------------------------------

FLOORPLAN_SCRIPTS = flow/settings.tcl flow/read_design.tcl flow/floorplan.tcl flow/macro_place.tcl \
                    flow/pin_place.tcl flow/taps.tcl flow/power_grid.tcl flow/scan_swap.tcl

$(BUILD_DIR)/floorplan.stamp: FORCE $(BUILD_DIR)/synth.v
	$(call stamp,$(BUILD_DIR)/synth.v $(SDC_FUNC) $(DERATES) $(FLOORPLAN_SCRIPTS) tools/flow.mk,$(PNR_CMD))

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.stamp
	$(PNR_CMD) -log $(BUILD_DIR)/floorplan.log flow/floorplan.tcl

floorplan: $(BUILD_DIR)/floorplan.odb

# ------------------------------------------------------------------------------
# Placement: global, scan stitching, repair and detailed placement
# ------------------------------------------------------------------------------

PLACE_SCRIPTS = flow/settings.tcl flow/read_design.tcl flow/place.tcl flow/scan_stitch.tcl flow/scan_trace.tcl

$(BUILD_DIR)/place.stamp: FORCE $(BUILD_DIR)/floorplan.odb
	$(call stamp,$(BUILD_DIR)/floorplan.odb $(PLACE_SCRIPTS) tools/flow.mk,$(PNR_CMD))

$(BUILD_DIR)/placed.odb: $(BUILD_DIR)/place.stamp
	$(PNR_CMD) -log $(BUILD_DIR)/place.log flow/place.tcl

$(BUILD_DIR)/placed.def: $(BUILD_DIR)/placed.odb

# Cells, placement density and estimated congestion
$(BUILD_DIR)/placed.png: $(BUILD_DIR)/placed.def flow/picture.tcl
	$(VIEWER_CMD) flow/picture.tcl > $(BUILD_DIR)/picture.log 2>&1

place: $(BUILD_DIR)/placed.odb $(BUILD_DIR)/placed.png

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

VIEWS_DIR ?= build/views

$(BUILD_DIR)/pin_order.txt: $(BUILD_DIR)/floorplan.odb

# Pin order of the west and east stream edges, as the floorplan wrote it
$(VIEWS_DIR)/tge_pin_order.txt: $(BUILD_DIR)/pin_order.txt
	@mkdir -p $(@D)
	cp $< $@

pin-order: $(VIEWS_DIR)/tge_pin_order.txt

# ------------------------------------------------------------------------------
# Later stages
# ------------------------------------------------------------------------------

cts route final:
	@echo "$@: not implemented yet"; exit 1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check-floorplan: $(BUILD_DIR)/placed.odb
	$(PNR_CMD) flow/check_floorplan.tcl

# The bad case turns a west bank away from the channel and moves in_valid to
# the north edge. The target passes only if the check fails and names both.
check-floorplan-bad: $(BUILD_DIR)/placed.odb
	@mkdir -p $(BUILD_DIR)
	@if CHECK_CASE=tests/cases/floorplan_bad.tcl $(PNR_CMD) flow/check_floorplan.tcl > $(BUILD_DIR)/check_floorplan_bad.log 2>&1; then \
	    echo "check-floorplan-bad: the bad case passed the check"; exit 1; fi
	@grep -q "must face the channel" $(BUILD_DIR)/check_floorplan_bad.log
	@grep -q "in_valid is on the north edge" $(BUILD_DIR)/check_floorplan_bad.log
	@echo "check-floorplan-bad: both faults detected"

early: $(BUILD_DIR)/placed.def
	$(SIGNOFF_CMD) run signoff/tge.toml --early $(BUILD_DIR)/placed.def

validate:
	$(SIGNOFF_CMD) validate signoff/tge.toml

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

CI_JOBS ?= 8

# Bench, coverage and mutants on the RTL, then the flow as far as it goes, the
# floorplan check with its bad case, and the early sign-off on the placed DEF.
ci:
	$(SIGNOFF_CMD) run signoff/tge.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out build/signoff/ci
	$(MAKE) place
	$(MAKE) check-floorplan check-floorplan-bad
	$(MAKE) early

.PHONY: synth floorplan place pin-order cts route final check-floorplan check-floorplan-bad early validate ci
