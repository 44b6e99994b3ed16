# ------------------------------------------------------------------------------
# Makefile   Build of the tge level
# ------------------------------------------------------------------------------

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/flow.mk
include tools/sim.mk
include tools/equivalence.mk
include tools/gated.mk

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

DESIGN_TOP      = tge
BUILD_DIR      ?= build/flow
ECO1_DIR       ?= build/eco1
ECO1_BUILD_DIR  = $(ECO1_DIR)/flow
GATED_DIR      ?= build/gated
GATED_BUILD_DIR = $(GATED_DIR)/flow
ECO2_DIR       ?= build/eco2
ECO2_BUILD_DIR  = $(ECO2_DIR)/flow
# Build folders of the 2.0 line: release 2.0 and its ECO 2
GATED_LINE      = $(filter $(BUILD_DIR),$(GATED_BUILD_DIR) $(ECO2_BUILD_DIR))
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
# Current set-up
# ------------------------------------------------------------------------------

# The released layouts build with the set-up script as it is, whose guard
# bounds only the derates that it writes. The current set-up is that script
# with constraints/eol_derate_floors.patch, which bounds every factor on its
# own. make applies the patch to a copy, and the copy's derate file must equal
# the one that every build reads, byte for byte.
SETUP_DIR     = build/constraints/current
SETUP_SCRIPT  = $(SETUP_DIR)/constraints/eol_derate.tcl
SETUP_DERATES = $(SETUP_DIR)/eol_derate.sdc

$(SETUP_SCRIPT): constraints/eol_derate.tcl constraints/eol_derate_floors.patch FORCE
	rm -rf $(SETUP_DIR)/constraints
	mkdir -p $(SETUP_DIR)/constraints
	cp constraints/eol_derate.tcl $(SETUP_DIR)/constraints/
	patch -p1 --fuzz=0 --no-backup-if-mismatch --quiet -d $(SETUP_DIR) < constraints/eol_derate_floors.patch

$(SETUP_DERATES): $(SETUP_SCRIPT) FORCE
	rm -f $@
	tclsh $(SETUP_SCRIPT) $(PLATFORM_DIR) "$(VT_FLAVORS)" "$(MACROS)" $@

derate-current: $(SETUP_DERATES) $(DERATES)
	cmp $(SETUP_DERATES) $(DERATES)
	@echo "derate-current: the current set-up writes the derate file of the builds"

# ------------------------------------------------------------------------------
# Derate guard
# ------------------------------------------------------------------------------

DERATE_BAD_DIR ?= build/constraints/bad
DERATE_SCRIPT  ?= $(SETUP_SCRIPT)

# Four copies of the set-up script loosen its factors, among them ageing at
# 1.00 and clock ageing at 1.02. The target passes only if the guard stops
# every copy with the expected lines and writes no derate file.
# DERATE_SCRIPT=constraints/eol_derate.tcl runs them on the released script.
derate-bad: $(DERATE_SCRIPT)
	rm -rf $(DERATE_BAD_DIR)
	tclsh tests/cases/eol_derate_bad.tcl $(DERATE_SCRIPT) $(DERATE_BAD_DIR) $(PLATFORM_DIR) "$(VT_FLAVORS)" "$(MACROS)"

.PHONY: derate-current derate-bad

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_INPUTS = $(RTL_FILES) rtl/cells/tge_clock_gate.v $(SDC_FUNC) tools/synth.tcl tools/flow.mk

# The 2.0 line infers clock gates, and its stages and hints go to the
# equivalence proof.
ifneq ($(GATED_LINE),)
SYNTH_CMD     = $(SYNTH_GATED_CMD)
SYNTH_INPUTS += tools/synth_gated.tcl tools/gated.mk $(GATED_EXCEPT)
SYNTH_STAGES  = $(BUILD_DIR)/synth_stages
SYNTH_GATE_EXCEPT = $(GATED_EXCEPT)
export SYNTH_STAGES SYNTH_GATE_EXCEPT SYNTH_GATE_CELL SYNTH_GATE_MIN_BITS SYNTH_GATE_MAX_BITS
endif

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

ifneq ($(BUILD_DIR),$(GATED_BUILD_DIR))
$(BUILD_DIR)/floorplan.stamp: FORCE $(BUILD_DIR)/synth.v
	$(call stamp,$(BUILD_DIR)/synth.v $(SDC_FUNC) $(DERATES) $(FLOORPLAN_SCRIPTS) tools/flow.mk,$(PNR_CMD))

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.stamp
	$(PNR_CMD) -log $(BUILD_DIR)/floorplan.log flow/floorplan.tcl
endif

floorplan: $(BUILD_DIR)/floorplan.odb

# ------------------------------------------------------------------------------
# Placement: global, scan stitching, repair and detailed placement
# ------------------------------------------------------------------------------

PLACE_SCRIPTS = flow/settings.tcl flow/read_design.tcl flow/place.tcl flow/scan_stitch.tcl flow/scan_trace.tcl

$(BUILD_DIR)/place.stamp: FORCE $(BUILD_DIR)/floorplan.odb
	$(call stamp,$(BUILD_DIR)/floorplan.odb $(PLACE_SCRIPTS) tools/flow.mk,$(PNR_CMD))

$(BUILD_DIR)/placed.odb $(BUILD_DIR)/placed.def &: $(BUILD_DIR)/place.stamp
	$(PNR_CMD) -log $(BUILD_DIR)/place.log flow/place.tcl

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
PIN_ORDER_SOURCE ?= $(BUILD_DIR)/pin_order.txt

$(VIEWS_DIR)/tge_pin_order.txt: $(PIN_ORDER_SOURCE)
	@mkdir -p $(@D)
	{ echo "# $(@F)   Stream pin order of $(DESIGN_TOP), written by make views from the floorplan"; cat $<; } > $@

pin-order: $(VIEWS_DIR)/tge_pin_order.txt


# VIEWS_DIR is set with the pin order. Any database can stand in for the
# final one in a trial (VIEWS_DATABASE=...).
VIEWS_DATABASE ?= $(BUILD_DIR)/final.odb
VIEWS_WORK     ?= build/views_work
VIEWS_CORNERS   = slow fast
VIEWS_MODES     = $(basename $(notdir $(SDC_FUNC) $(SDC_SHIFT)))
VIEWS_SCRIPT    = flow/views.tcl

VIEWS_LAYOUT    = $(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_DIR)/$(DESIGN_TOP).v $(VIEWS_DIR)/$(DESIGN_TOP)_pg.v
VIEWS_TIMING    = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).lib $(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).spef)
VIEWS_SDC       = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(mode)_$(corner).sdc))

views_env = VIEWS_DATABASE=$(VIEWS_DATABASE) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) VIEWS_STEP=$(1) VIEWS_CORNER=$(2) VIEWS_SDC=$(3)

# Each hand-off view names its generator in its first line, in the comment
# of its format, in place of the line that the tool writes there.
# $(call view_header,FILE,TEXT)
view_header = sed -i -e '1i $(2)' -e '1{/generated-by/d}' $(1) && head -n 1 $(1) | grep -qF 'make views'

# Abstract and netlists, with and without supply pins
$(VIEWS_LAYOUT) &: $(VIEWS_DATABASE) $(VIEWS_SCRIPT)
	@mkdir -p $(VIEWS_WORK)
	$(call views_env,layout,slow,) $(PNR_CMD) -log $(VIEWS_WORK)/layout.log $(VIEWS_SCRIPT)
	$(call view_header,$(VIEWS_DIR)/$(DESIGN_TOP).lef,# $(DESIGN_TOP).lef   Abstract of $(DESIGN_TOP) written by make views (flow/views.tcl))

# The timing models are written from a copy of the functional SDC without
# its driving cells, because the model would otherwise count the clock
# port's driver into every arc.
$(VIEWS_WORK)/$(DESIGN_TOP)_model.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	sed -e '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@
	@if grep -q set_driving_cell $@; then echo "$@: a driving cell is left"; exit 1; fi

# Timing model and parasitics of one corner, each corner in its own session.
# The model writer leaves the derates out of the clock-to-output arcs, so the
# session also measures each output's arrival with and without them, and
# flow/liberty_shift.py adds the difference to those arcs.
$(VIEWS_DIR)/$(DESIGN_TOP)_%.lib $(VIEWS_DIR)/$(DESIGN_TOP)_%.spef: $(VIEWS_DATABASE) $(VIEWS_WORK)/$(DESIGN_TOP)_model.sdc $(DERATES) $(VIEWS_SCRIPT) flow/liberty_shift.py
	@mkdir -p $(VIEWS_WORK)
	$(call views_env,timing,$*,$(VIEWS_WORK)/$(DESIGN_TOP)_model.sdc) $(PNR_CMD) -log $(VIEWS_WORK)/timing_$*.log $(VIEWS_SCRIPT)
	python3 flow/liberty_shift.py $(VIEWS_WORK)/$(DESIGN_TOP)_$*_model.lib $(VIEWS_WORK)/$(DESIGN_TOP)_$*_shift.txt $(VIEWS_DIR)/$(DESIGN_TOP)_$*.lib
	$(call view_header,$(VIEWS_DIR)/$(DESIGN_TOP)_$*.lib,/* $(DESIGN_TOP)_$*.lib   Timing model of $(DESIGN_TOP) at the $* corner written by make views (flow/views.tcl, flow/liberty_shift.py) */)

# Stand-alone constraints of each mode and corner: the corner's derates and
# each clock's mean arrival written out, no file sourced
$(VIEWS_DIR)/%_slow.sdc: constraints/%.sdc $(VIEWS_DATABASE) $(DERATES) $(VIEWS_SCRIPT)
	@mkdir -p $(VIEWS_WORK)
	$(call views_env,constraints,slow,$<) $(PNR_CMD) -log $(VIEWS_WORK)/constraints_$*_slow.log $(VIEWS_SCRIPT)

$(VIEWS_DIR)/%_fast.sdc: constraints/%.sdc $(VIEWS_DATABASE) $(DERATES) $(VIEWS_SCRIPT)
	@mkdir -p $(VIEWS_WORK)
	$(call views_env,constraints,fast,$<) $(PNR_CMD) -log $(VIEWS_WORK)/constraints_$*_fast.log $(VIEWS_SCRIPT)

# An unrouted database gives timing models from placement estimates and no
# SPEF, so the set is complete only from a routed one.
VIEWS_ALL = $(VIEWS_LAYOUT) $(VIEWS_TIMING) $(VIEWS_SDC) $(VIEWS_DIR)/$(DESIGN_TOP)_pin_order.txt

views: $(VIEWS_ALL)
	@for view in $(VIEWS_ALL); do test -s $$view || { echo "views: $$view is missing"; exit 1; }; done
	@echo "views: $(words $(VIEWS_ALL)) views in $(VIEWS_DIR)"

# The small views are committed under views/, and the sign-off holds them
# equal to the ones just built. make views never writes there, so that a
# rebuild from a clean checkout is compared with what was committed.
HANDOFF_DIR   ?= views
HANDOFF_VIEWS  = $(VIEWS_DIR)/$(DESIGN_TOP).lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).lib) \
                 $(VIEWS_SDC) $(VIEWS_DIR)/$(DESIGN_TOP)_pin_order.txt

views-commit: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_VIEWS) $(HANDOFF_DIR)/
	@echo "views-commit: $(words $(HANDOFF_VIEWS)) views copied to $(HANDOFF_DIR)"

.PHONY: views views-commit

# ------------------------------------------------------------------------------
# Equivalence of the last netlist with the RTL
# ------------------------------------------------------------------------------

EQUIV_NETLIST      ?= $(VIEWS_DIR)/$(DESIGN_TOP).v
EQUIV_DIR          ?= build/equivalence
EQUIV_REFERENCE     = $(EQUIV_DIR)/reference/$(DESIGN_TOP).v
EQUIV_CLOCKS        = clk reg_clk
EQUIV_CONSTANTS     = scan_en 0 test_mode 0
EQUIV_REMOVED_PORTS = scan_out
EQUIV_FAULT_PORT    = reg_rdata[0]

# A job runs in the real folder of $(1), because build/ is a link.
equiv_run = (cd $$(realpath $(1)) && $(EQUIV_CMD) > run.log 2>&1); status=$$?; tail -n 1 $(1)/run.log

# The RTL ties the scan outputs low and the chains drive them in the
# netlist, so every side leaves them out. Functional mode holds the test
# controls low.
$(EQUIV_REFERENCE): $(SYNTH_RTL) tools/equivalence.mk
	@mkdir -p $(@D)
	$(EQUIV_REF_CMD) --findings $(@D)/findings.txt -o $@ $(SYNTH_RTL) > $(@D)/reference.log 2>&1

# The proof has two steps: the synthesized netlist against the RTL, and the
# last netlist against the synthesized one, register by register. Proved
# against the RTL directly, the placed netlist found no register relation in
# 43 minutes, where the two steps take under two.
equivalence-synthesis: $(EQUIV_REFERENCE) $(BUILD_DIR)/synth.v
	$(EQUIV_JOB_CMD) -folder $(EQUIV_DIR)/synthesis -reference $(EQUIV_REFERENCE) -netlist $(BUILD_DIR)/synth.v $(EQUIV_SYNTH_OPTIONS)
	$(call equiv_run,$(EQUIV_DIR)/synthesis); exit $$status

# The layout step reads the kit's clock gates as enables of their flip-flops,
# because the tree's copies of a gate have no partner in the synthesized
# netlist, and a strict proof then decides no difference.
equivalence-layout: $(BUILD_DIR)/synth.v $(EQUIV_NETLIST)
	$(EQUIV_ENABLES_JOB_CMD) -folder $(EQUIV_DIR)/layout -golden $(BUILD_DIR)/synth.v -netlist $(EQUIV_NETLIST)
	$(call equiv_run,$(EQUIV_DIR)/layout); exit $$status

equivalence: equivalence-synthesis equivalence-layout

# Bad cases
# Each step has its own: the netlist that the step proves gets the driver
# of one output bit inverted, and the step's own job runs on the copy after
# it has passed on the unchanged netlist. Only a proven difference passes a bad
# case. The bit is registered on reg_clk, which has no clock gate, so every
# register in the cone of the changed point pairs by name.
equiv_caught = case " $(EQUIV_DIFFERENT) " in \
    *" $$status "*) echo "$@: the changed netlist was proved different (status $$status)" ;; \
    *) echo "$@: the changed netlist was not proved different (status $$status)"; exit 1 ;; \
esac

equivalence-synthesis-bad: equivalence-synthesis
	tclsh tests/cases/netlist_bad.tcl $(BUILD_DIR)/synth.v $(EQUIV_DIR)/synth_bad.v '$(EQUIV_FAULT_PORT)'
	$(EQUIV_JOB_CMD) -folder $(EQUIV_DIR)/synthesis_bad -reference $(EQUIV_REFERENCE) -netlist $(EQUIV_DIR)/synth_bad.v $(EQUIV_SYNTH_OPTIONS)
	$(call equiv_run,$(EQUIV_DIR)/synthesis_bad); $(equiv_caught)

equivalence-layout-bad: equivalence-layout
	tclsh tests/cases/netlist_bad.tcl $(EQUIV_NETLIST) $(EQUIV_DIR)/netlist_bad.v '$(EQUIV_FAULT_PORT)'
	$(EQUIV_ENABLES_JOB_CMD) -folder $(EQUIV_DIR)/layout_bad -golden $(BUILD_DIR)/synth.v -netlist $(EQUIV_DIR)/netlist_bad.v
	$(call equiv_run,$(EQUIV_DIR)/layout_bad); $(equiv_caught)

equivalence-bad: equivalence-synthesis-bad equivalence-layout-bad

.PHONY: equivalence equivalence-synthesis equivalence-layout equivalence-bad \
        equivalence-synthesis-bad equivalence-layout-bad

# ------------------------------------------------------------------------------
# Clock tree: H-tree trunk, gate copies, leaf trees, balance and repair
# ------------------------------------------------------------------------------

CTS_SCRIPTS = flow/settings.tcl flow/read_design.tcl flow/clock_tree.tcl flow/clock_balance.tcl

ifneq ($(BUILD_DIR),$(GATED_BUILD_DIR))
$(BUILD_DIR)/cts.stamp: FORCE $(BUILD_DIR)/placed.odb
	$(call stamp,$(BUILD_DIR)/placed.odb $(SDC_FUNC) $(CTS_SCRIPTS) tools/flow.mk,$(PNR_CMD))

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.stamp
	$(PNR_CMD) -log $(BUILD_DIR)/cts.log flow/clock_tree.tcl
endif

cts: $(BUILD_DIR)/cts.odb

# ------------------------------------------------------------------------------
# Routing: global route with repair, detailed route with routed repair, filler
# ------------------------------------------------------------------------------

GRT_SCRIPTS = flow/settings.tcl flow/read_design.tcl flow/global_route.tcl
DRT_SCRIPTS = flow/settings.tcl flow/read_design.tcl flow/detail_route.tcl flow/via_keepout.tcl

$(BUILD_DIR)/global_route.stamp: FORCE $(BUILD_DIR)/cts.odb
	$(call stamp,$(BUILD_DIR)/cts.odb $(SDC_FUNC) $(GRT_SCRIPTS) tools/flow.mk,$(PNR_CMD))

$(BUILD_DIR)/global_route.odb: $(BUILD_DIR)/global_route.stamp
	$(PNR_CMD) -log $(BUILD_DIR)/global_route.log flow/global_route.tcl

$(BUILD_DIR)/routed.stamp: FORCE $(BUILD_DIR)/global_route.odb
	$(call stamp,$(BUILD_DIR)/global_route.odb $(SDC_FUNC) $(DRT_SCRIPTS) tools/flow.mk,$(PNR_CMD))

$(BUILD_DIR)/routed.odb $(BUILD_DIR)/routed.def &: $(BUILD_DIR)/routed.stamp
	$(PNR_CMD) -log $(BUILD_DIR)/detail_route.log flow/detail_route.tcl

global-route: $(BUILD_DIR)/global_route.odb
route: $(BUILD_DIR)/routed.odb

# ------------------------------------------------------------------------------
# Final layout: ECO on the routed database, the DEF that sign-off reads and
# the merged GDS
# ------------------------------------------------------------------------------

LYT_FILE  = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS  = $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

ECO_SCRIPTS = flow/settings.tcl flow/read_design.tcl flow/eco.tcl flow/via_keepout.tcl

# The folders of ECO 1 and ECO 2 take their final databases from their ECO
# stages instead.
ifeq ($(filter $(BUILD_DIR),$(ECO1_BUILD_DIR) $(ECO2_BUILD_DIR)),)
$(BUILD_DIR)/final.stamp: FORCE $(BUILD_DIR)/routed.odb
	$(call stamp,$(BUILD_DIR)/routed.odb $(SDC_FUNC) $(ECO_SCRIPTS) tools/flow.mk,$(PNR_CMD))

# The ECO writes the database and the DEF together.
$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def &: $(BUILD_DIR)/final.stamp
	$(PNR_CMD) -log $(BUILD_DIR)/eco.log flow/eco.tcl
endif

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def flow/gds_merge.py
	$(PYTHON_EXE) flow/gds_merge.py $< $@ $(LYT_FILE) $(TECH_LEF) "$(CELL_LEFS)" "$(CELL_GDS)" "$(MACRO_LEFS)"

# The layout and its clock nets
$(BUILD_DIR)/final.png: $(BUILD_DIR)/final.def flow/picture_routed.tcl
	$(VIEWER_CMD) flow/picture_routed.tcl > $(BUILD_DIR)/picture_routed.log 2>&1

final: $(BUILD_DIR)/final.def $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.png

# ------------------------------------------------------------------------------
# ECO 1: register port wait after a main reset
# ------------------------------------------------------------------------------

# The frozen RTL and bench stay as they are. The ECO's changes are patches,
# applied to a copy under build/, which eco/design.json names.
ECO1_SOURCE     = $(ECO1_DIR)/source
ECO1_PATCHES    = eco/rtl.patch eco/tb.patch
ECO1_RTL        = $(addprefix $(ECO1_SOURCE)/,$(RTL_FILES))
ECO1_SYNTH_RTL  = $(subst $(ECO1_SOURCE)/rtl/tge_clock_gate.v,rtl/cells/tge_clock_gate.v,$(filter-out $(addprefix %/,$(addsuffix .v,$(MACROS))),$(ECO1_RTL)))

$(ECO1_DIR)/source.stamp: FORCE
	$(call stamp,$(RTL_FILES) tb/tge_tb.sv $(ECO1_PATCHES),)

# An empty patch stands for no change.
$(ECO1_SOURCE)/ready: $(ECO1_DIR)/source.stamp
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r rtl tb $(ECO1_SOURCE)/
	for patch in $(ECO1_PATCHES); do \
	    if test -s $$patch; then patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO1_SOURCE) < $$patch || exit 1; fi; done
	touch $@

eco1-source: $(ECO1_SOURCE)/ready

# The patched copy is synthesized as the frozen RTL was, into a folder of
# its own.
ifneq ($(BUILD_DIR),$(ECO1_BUILD_DIR))
$(ECO1_BUILD_DIR)/synth.v: $(ECO1_SOURCE)/ready FORCE
	$(MAKE) BUILD_DIR=$(ECO1_BUILD_DIR) RTL_FILES="$(ECO1_RTL)" SYNTH_RTL="$(ECO1_SYNTH_RTL)" $@
endif

eco1-synth: $(ECO1_BUILD_DIR)/synth.v

# The checks of the frozen layout run on the ECO's folders with these
# settings.
ECO1_MAKE = $(MAKE) BUILD_DIR=$(ECO1_BUILD_DIR) RTL_FILES="$(ECO1_RTL)" SYNTH_RTL="$(ECO1_SYNTH_RTL)" \
            VIEWS_DIR=$(ECO1_DIR)/views VIEWS_WORK=$(ECO1_DIR)/views_work NETLIST_DIR=$(ECO1_DIR)/netlist \
            CHECKS_DIR=$(ECO1_DIR)/checks AGEING_DIR=$(ECO1_DIR)/ageing EQUIV_DIR=$(ECO1_DIR)/equivalence \
            PIN_ORDER_SOURCE=build/flow/pin_order.txt ROUTE_LOG=$(ECO1_BUILD_DIR)/eco1.log

# Stage: the changed cones of the synthesized copy go into the final
# database of release 1.0.
ECO1_START   ?= build/flow/final.odb
ECO1_SCRIPTS  = flow/settings.tcl flow/read_design.tcl flow/scan_trace.tcl flow/via_keepout.tcl flow/eco1.tcl

$(ECO1_BUILD_DIR)/eco1_cones.tcl: build/flow/synth.v $(ECO1_BUILD_DIR)/synth.v flow/eco1_cones.py
	python3 flow/eco1_cones.py build/flow/synth.v $(ECO1_BUILD_DIR)/synth.v $@

$(ECO1_BUILD_DIR)/eco1.stamp: FORCE $(ECO1_START) $(ECO1_BUILD_DIR)/eco1_cones.tcl
	$(call stamp,$(ECO1_START) $(basename $(ECO1_START)).def $(ECO1_BUILD_DIR)/eco1_cones.tcl $(SDC_FUNC) $(ECO1_SCRIPTS) flow/eco1_report.py tools/flow.mk,$(PNR_CMD))

$(ECO1_BUILD_DIR)/final.odb $(ECO1_BUILD_DIR)/final.def &: $(ECO1_BUILD_DIR)/eco1.stamp
	ECO1_START=$(ECO1_START) ECO1_START_DEF=$(basename $(ECO1_START)).def BUILD_DIR=$(ECO1_BUILD_DIR) \
	$(PNR_CMD) -log $(ECO1_BUILD_DIR)/eco1.log flow/eco1.tcl

# The new cells over the layout, whole and around the register block
$(ECO1_BUILD_DIR)/eco1_cells.png: $(ECO1_BUILD_DIR)/final.def flow/picture_eco1.tcl
	BUILD_DIR=$(ECO1_BUILD_DIR) $(VIEWER_CMD) flow/picture_eco1.tcl > $(ECO1_BUILD_DIR)/picture_eco1.log 2>&1

eco1: $(ECO1_BUILD_DIR)/final.def $(ECO1_BUILD_DIR)/eco1_cells.png
	$(ECO1_MAKE) $(ECO1_BUILD_DIR)/final.gds $(ECO1_BUILD_DIR)/final.png

# Checks of the ECO layout. The floorplan and region checks read the
# placed database of release 1.0, whose placement the ECO keeps, so they
# are not repeated here.
eco1-views: eco1
	$(ECO1_MAKE) views

eco1-route: eco1
	$(ECO1_MAKE) check-route

eco1-equivalence: eco1-views
	$(ECO1_MAKE) equivalence equivalence-bad

eco1-netlist-checks: eco1
	$(ECO1_MAKE) netlist-checks

eco1-layout-checks: eco1
	$(ECO1_MAKE) check-clock-nets check-clock-latency check-slvt check-clock-nets-bad check-clock-latency-bad check-slvt-bad

eco1-ageing: eco1-views
	$(ECO1_MAKE) ageing check-liberty check-liberty-bad check-handoff-sdc check-handoff-sdc-bad

eco1-views-commit: eco1-views
	$(ECO1_MAKE) HANDOFF_DIR=views/eco1 views-commit

ECO1_CHECKS = eco1-route eco1-equivalence eco1-netlist-checks eco1-layout-checks eco1-ageing

.PHONY: eco1-source eco1-synth eco1 eco1-views eco1-route eco1-equivalence eco1-netlist-checks \
        eco1-layout-checks eco1-ageing eco1-views-commit

# ------------------------------------------------------------------------------
# Release 2.0: clock gates inferred by synthesis on the function of ECO 1
# ------------------------------------------------------------------------------

# The 2.0 line synthesizes the ECO's patched copy with inferred gates and
# keeps release 1.0's outline, pins, macros and grid. Its floorplan and
# clock tree have stage files of their own, and every other stage is shared.
GATED_EXCEPT  = flow/gated/ungated_registers.txt
# Pins of release 1.0, from its committed abstract
GATED_PIN_LEF = views/tge.lef
GATED_MAKE   = $(MAKE) BUILD_DIR=$(GATED_BUILD_DIR) RTL_FILES="$(ECO1_RTL)" SYNTH_RTL="$(ECO1_SYNTH_RTL)" \
               VIEWS_DIR=$(GATED_DIR)/views VIEWS_WORK=$(GATED_DIR)/views_work NETLIST_DIR=$(GATED_DIR)/netlist \
               CHECKS_DIR=$(GATED_DIR)/checks AGEING_DIR=$(GATED_DIR)/ageing EQUIV_DIR=$(GATED_DIR)/equivalence

ifneq ($(GATED_LINE),)
# The 2.0 netlist fills release 1.0's core to 57.9% at the start, so the
# region check takes 58% and scales 1.0's 67% density target to 63%.
export CHECK_CORE_UTILIZATION = 0.58
export CHECK_REGION_TARGET    = 0.63

# Test mode stays free in the proofs: only scan_en opens the inferred gates.
EQUIV_CONSTANTS     = scan_en 0
EQUIV_SYNTH_OPTIONS = -hints $(BUILD_DIR)/synth_stages -clock_gates as_enables

# An inferred gate for the reset bad case. The make escape keeps the $ of the
# synthesized name.
RESET_BAD_GATE = clockgate$$_1
endif

ifeq ($(BUILD_DIR),$(GATED_BUILD_DIR))
RESET_X_ORDER_RULE = reg_rst_n first

GATED_FLOORPLAN_SCRIPTS = $(filter-out flow/floorplan.tcl flow/pin_place.tcl,$(FLOORPLAN_SCRIPTS)) \
                          flow/gated/floorplan.tcl flow/gated/pin_copy.tcl flow/gated/test_enable.tcl
GATED_CTS_SCRIPTS       = flow/settings.tcl flow/read_design.tcl flow/gated/settings.tcl flow/gated/clock_tree.tcl \
                          flow/gated/gate_sizes.tcl flow/gated/clock_balance.tcl

$(BUILD_DIR)/floorplan.stamp: FORCE $(BUILD_DIR)/synth.v
	$(call stamp,$(BUILD_DIR)/synth.v $(SDC_FUNC) $(DERATES) $(GATED_FLOORPLAN_SCRIPTS) $(GATED_PIN_LEF) tools/flow.mk,$(PNR_CMD))

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.stamp
	GATED_PIN_LEF=$(GATED_PIN_LEF) $(PNR_CMD) -log $(BUILD_DIR)/floorplan.log flow/gated/floorplan.tcl

$(BUILD_DIR)/cts.stamp: FORCE $(BUILD_DIR)/placed.odb
	$(call stamp,$(BUILD_DIR)/placed.odb $(SDC_FUNC) $(GATED_CTS_SCRIPTS) tools/flow.mk,$(PNR_CMD))

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.stamp
	$(PNR_CMD) -log $(BUILD_DIR)/cts.log flow/gated/clock_tree.tcl
endif

gated-synth: eco1-source
	$(GATED_MAKE) synth

gated-place: eco1-source
	$(GATED_MAKE) place

gated-cts: eco1-source
	$(GATED_MAKE) cts

gated-global-route: eco1-source
	$(GATED_MAKE) global-route

gated: eco1-source
	$(GATED_MAKE) final $(GATED_BUILD_DIR)/gates.png

# The inferred and unit gates over the layout
$(GATED_BUILD_DIR)/gates.png: $(GATED_BUILD_DIR)/final.def flow/gated/picture_gates.tcl
	BUILD_DIR=$(GATED_BUILD_DIR) $(VIEWER_CMD) flow/gated/picture_gates.tcl > $(GATED_BUILD_DIR)/picture_gates.log 2>&1

gated-early: gated-place
	$(SIGNOFF_CMD) run signoff/tge_gated.toml --early $(GATED_BUILD_DIR)/placed.def

# Checks of the 2.0 layout
gated-views: gated
	$(GATED_MAKE) views

gated-route: gated
	$(GATED_MAKE) check-route check-route-bad

gated-floorplan-checks: gated-place
	$(GATED_MAKE) check-floorplan check-floorplan-bad

gated-equivalence-synthesis: eco1-source
	$(GATED_MAKE) equivalence-synthesis equivalence-synthesis-bad

gated-equivalence: gated-views
	$(GATED_MAKE) equivalence equivalence-bad

gated-netlist-checks: gated
	$(GATED_MAKE) netlist-checks

gated-layout-checks: gated
	$(GATED_MAKE) layout-checks layout-checks-bad clock-taps

gated-ageing: gated-views
	$(GATED_MAKE) ageing check-liberty check-liberty-bad check-handoff-sdc check-handoff-sdc-bad

gated-views-commit: gated-views
	$(GATED_MAKE) HANDOFF_DIR=views/gated views-commit

GATED_CHECKS = gated-route gated-floorplan-checks gated-equivalence gated-netlist-checks gated-layout-checks \
               gated-ageing derate-bad check-released check-released-bad

.PHONY: gated-synth gated-place gated-cts gated-global-route gated gated-early gated-views gated-route \
        gated-floorplan-checks gated-equivalence-synthesis gated-equivalence gated-netlist-checks \
        gated-layout-checks gated-ageing gated-views-commit

# ------------------------------------------------------------------------------
# ECO 2: power-up in either reset order, on the routed database of release 2.0
# ------------------------------------------------------------------------------

# The patches of ECO 2 go on top of ECO 1's in a copy of their own, which
# eco2/design.json names.
ECO2_SOURCE    = $(ECO2_DIR)/source
ECO2_PATCHES   = $(ECO1_PATCHES) eco2/rtl.patch eco2/tb.patch
ECO2_RTL       = $(addprefix $(ECO2_SOURCE)/,$(RTL_FILES))
ECO2_SYNTH_RTL = $(subst $(ECO2_SOURCE)/rtl/tge_clock_gate.v,rtl/cells/tge_clock_gate.v,$(filter-out $(addprefix %/,$(addsuffix .v,$(MACROS))),$(ECO2_RTL)))

$(ECO2_DIR)/source.stamp: FORCE
	$(call stamp,$(RTL_FILES) tb/tge_tb.sv $(ECO2_PATCHES),)

$(ECO2_SOURCE)/ready: $(ECO2_DIR)/source.stamp
	rm -rf $(ECO2_SOURCE)
	mkdir -p $(ECO2_SOURCE)
	cp -r rtl tb $(ECO2_SOURCE)/
	for patch in $(ECO2_PATCHES); do \
	    if test -s $$patch; then patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO2_SOURCE) < $$patch || exit 1; fi; done
	touch $@

eco2-source: $(ECO2_SOURCE)/ready

ECO2_MAKE = $(MAKE) BUILD_DIR=$(ECO2_BUILD_DIR) RTL_FILES="$(ECO2_RTL)" SYNTH_RTL="$(ECO2_SYNTH_RTL)" \
            VIEWS_DIR=$(ECO2_DIR)/views VIEWS_WORK=$(ECO2_DIR)/views_work NETLIST_DIR=$(ECO2_DIR)/netlist \
            CHECKS_DIR=$(ECO2_DIR)/checks AGEING_DIR=$(ECO2_DIR)/ageing EQUIV_DIR=$(ECO2_DIR)/equivalence \
            PIN_ORDER_SOURCE=$(GATED_BUILD_DIR)/pin_order.txt ROUTE_LOG=$(ECO2_BUILD_DIR)/eco2.log

# The patched copy, synthesized by the 2.0 line's gated synthesis
ifneq ($(BUILD_DIR),$(ECO2_BUILD_DIR))
$(ECO2_BUILD_DIR)/synth.v: $(ECO2_SOURCE)/ready FORCE
	$(MAKE) BUILD_DIR=$(ECO2_BUILD_DIR) RTL_FILES="$(ECO2_RTL)" SYNTH_RTL="$(ECO2_SYNTH_RTL)" $@
endif

eco2-synth: $(ECO2_BUILD_DIR)/synth.v

# Stage: the changed cones of the synthesized copy go into g4's final
# database. The cones are found against g4's own synthesized netlist.
ECO2_START   ?= $(GATED_BUILD_DIR)/final.odb
ECO2_SCRIPTS  = flow/settings.tcl flow/read_design.tcl flow/scan_trace.tcl flow/via_keepout.tcl flow/gated/eco2.tcl

ifeq ($(BUILD_DIR),$(ECO2_BUILD_DIR))
$(BUILD_DIR)/eco2_cones.tcl: $(GATED_BUILD_DIR)/synth.v $(BUILD_DIR)/synth.v flow/gated/eco2_cones.py
	python3 flow/gated/eco2_cones.py $(GATED_BUILD_DIR)/synth.v $(BUILD_DIR)/synth.v $@

$(BUILD_DIR)/eco2.stamp: FORCE $(ECO2_START) $(BUILD_DIR)/eco2_cones.tcl
	$(call stamp,$(ECO2_START) $(basename $(ECO2_START)).def $(BUILD_DIR)/eco2_cones.tcl $(SDC_FUNC) $(ECO2_SCRIPTS) flow/eco1_report.py tools/flow.mk,$(PNR_CMD))

$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def &: $(BUILD_DIR)/eco2.stamp
	ECO2_START=$(ECO2_START) ECO2_START_DEF=$(basename $(ECO2_START)).def \
	$(PNR_CMD) -log $(BUILD_DIR)/eco2.log flow/gated/eco2.tcl

# The new cells over the layout, whole and around the register block
$(BUILD_DIR)/eco2_cells.png: $(BUILD_DIR)/final.def flow/gated/picture_eco2.tcl
	$(VIEWER_CMD) flow/gated/picture_eco2.tcl > $(BUILD_DIR)/picture_eco2.log 2>&1
endif

# Layout g5: g4 first, whose build the release guard holds to release 2.0
eco2: eco1-source eco2-source derate-current
	$(GATED_MAKE) final
	$(ECO2_MAKE) $(ECO2_BUILD_DIR)/final.def $(ECO2_BUILD_DIR)/eco2_cells.png $(ECO2_BUILD_DIR)/final.gds \
	    $(ECO2_BUILD_DIR)/final.png

eco2-early: eco2
	$(SIGNOFF_CMD) run signoff/tge_eco2.toml --early $(ECO2_BUILD_DIR)/final.def

# Checks of g5. The floorplan and scan check reads the final database, whose
# placement is g4's, and the region check of g4 is not repeated.
eco2-views: eco2
	$(ECO2_MAKE) views

eco2-route: eco2
	$(ECO2_MAKE) check-route check-route-bad

# The ECO keeps g4's pins, so the check holds them to g4's pin order.
$(ECO2_BUILD_DIR)/pin_order.txt: $(GATED_BUILD_DIR)/pin_order.txt
	cp $< $@

eco2-floorplan-checks: eco2 $(ECO2_BUILD_DIR)/pin_order.txt
	$(ECO2_MAKE) FLOORPLAN_DATABASE=$(ECO2_BUILD_DIR)/final.odb check-floorplan check-floorplan-bad

eco2-equivalence: eco2-views
	$(ECO2_MAKE) equivalence equivalence-bad

eco2-layout-checks: eco2
	$(ECO2_MAKE) check-clock-nets check-clock-latency check-slvt check-clock-nets-bad check-clock-latency-bad \
	    check-slvt-bad clock-taps

eco2-ageing: eco2-views
	$(ECO2_MAKE) ageing check-liberty check-liberty-bad check-handoff-sdc check-handoff-sdc-bad

eco2-power-up-synth: eco2-source eco2-synth
	$(MAKE) check-power-up-eco2-synth

eco2-power-up: eco2
	$(ECO2_MAKE) check-power-up-netlist

# CI keeps the runs at 100 ns in each order on g5.
POWER_UP_CI_CHECKS = check-power-up-netlist-main-100 check-power-up-netlist-register-100

eco2-power-up-ci: eco2
	$(ECO2_MAKE) $(POWER_UP_CI_CHECKS)

# Release 2.0's netlist, with the main reset released first at 100 ns, is
# the bad case. Its toggle count counts changes of a register clock toggle
# that the register port's reset has not reached yet, so the main side
# executes an access from unknown held fields, and the register unit's
# configuration registers and toggle count stay unknown. The target passes
# only if that run fails, with unknown flops, and with faults of the register
# unit alone.
POWER_UP_BAD_LOG = $(GATED_DIR)/netlist/power_up_main_100.log

eco2-power-up-bad: eco1-source
	$(GATED_MAKE) $(POWER_UP_BAD_LOG)
	@if grep -q '^RESET PASS' $(POWER_UP_BAD_LOG); then \
	    echo "eco2-power-up-bad: release 2.0 passed with the main reset released first"; exit 1; fi
	@grep '^RESET FAIL' $(POWER_UP_BAD_LOG)
	@grep -q '^RESET FAIL reset flop unknown at the end: ' $(POWER_UP_BAD_LOG)
	@faults=$$($(call reset_faults,$(POWER_UP_BAD_LOG)) | grep -v -x -e 'reset flop unknown at the end' \
	          -e 'clock gate latch unknown' -e 'clock gate latch unknown at the end'); \
	if [ -n "$$faults" ]; then echo "eco2-power-up-bad: other faults: $$faults"; exit 1; fi
	@registers=$$(sed -n 's/^RESET REGISTER \([^:]*\): .*/\1/p' $(POWER_UP_BAD_LOG) | grep -v '^u_regs\.'); \
	if [ -n "$$registers" ]; then echo "eco2-power-up-bad: unknown flops outside the register unit:" $$registers; exit 1; fi
	@echo "eco2-power-up-bad: release 2.0 fails with the main reset released first"

.PHONY: eco2-power-up-synth eco2-power-up eco2-power-up-ci eco2-power-up-bad

eco2-netlist-checks: eco2
	$(ECO2_MAKE) check-scan check-scan-bad check-power-up-netlist
	$(MAKE) eco2-power-up-synth eco2-power-up-bad

# Every project check of g5, in the order of the release run
ECO2_CHECKS = eco2-route eco2-floorplan-checks eco2-equivalence eco2-netlist-checks eco2-scan-order \
              eco2-scan-order-bad eco2-layout-checks eco2-ageing eco2-activity derate-bad check-released \
              check-released-bad

.PHONY: eco2-netlist-checks

# Scan chain order of g5 against g4: one chain grows by the two new flops,
# which sit together, and every other chain keeps its order and length. The
# bad case swaps the first two flops of chain 3 in g5's list.
ECO2_NEW_FLOPS     = u_regs.u_sync_port_reset.stage1$$_DFF_P_ u_regs.u_sync_port_reset.stage2$$_DFF_P_
SCAN_ORDER_BAD_CHAIN = 3

$(GATED_DIR)/netlist/scan_order.txt: checks/scan_chain_order.py FORCE
	$(GATED_MAKE) $(GATED_DIR)/netlist/tge_netlist.v
	python3 checks/scan_chain_order.py trace $(GATED_DIR)/netlist/tge_netlist.v $@ > $(@:.txt=.log)

$(ECO2_DIR)/netlist/scan_order.txt: checks/scan_chain_order.py FORCE
	$(ECO2_MAKE) $(ECO2_DIR)/netlist/tge_netlist.v
	python3 checks/scan_chain_order.py trace $(ECO2_DIR)/netlist/tge_netlist.v $@ > $(@:.txt=.log)

eco2-scan-order: $(GATED_DIR)/netlist/scan_order.txt $(ECO2_DIR)/netlist/scan_order.txt
	python3 checks/scan_chain_order.py compare $^ --grown 2 --new '$(word 1,$(ECO2_NEW_FLOPS))' '$(word 2,$(ECO2_NEW_FLOPS))'

eco2-scan-order-bad: $(GATED_DIR)/netlist/scan_order.txt $(ECO2_DIR)/netlist/scan_order.txt
	python3 tests/cases/scan_order_swap.py $(ECO2_DIR)/netlist/scan_order.txt $(ECO2_DIR)/netlist/scan_order_bad.txt \
	    $(SCAN_ORDER_BAD_CHAIN)
	@if python3 checks/scan_chain_order.py compare $< $(ECO2_DIR)/netlist/scan_order_bad.txt --grown 2 \
	    --new '$(word 1,$(ECO2_NEW_FLOPS))' '$(word 2,$(ECO2_NEW_FLOPS))' > $(ECO2_DIR)/netlist/scan_order_bad.log; then \
	    echo "eco2-scan-order-bad: the swapped chain passed the check"; exit 1; fi
	@grep 'FAIL chain $(SCAN_ORDER_BAD_CHAIN) changes its start order' $(ECO2_DIR)/netlist/scan_order_bad.log
	@echo "eco2-scan-order-bad: chain $(SCAN_ORDER_BAD_CHAIN) detected"

.PHONY: eco2-scan-order eco2-scan-order-bad

eco2-views-commit: eco2-views
	$(ECO2_MAKE) HANDOFF_DIR=views/eco2 views-commit

.PHONY: eco2-source eco2-synth eco2 eco2-early eco2-views eco2-route eco2-floorplan-checks eco2-equivalence \
        eco2-layout-checks eco2-ageing eco2-views-commit

# ------------------------------------------------------------------------------
# Release 2.0: clock gate activity on the workload
# ------------------------------------------------------------------------------

ACTIVITY_DIR     ?= $(GATED_DIR)/activity
ACTIVITY_NETLIST ?= $(GATED_BUILD_DIR)/synth.v
ACTIVITY_SEED    ?= 1
ACTIVITY_TABLE    = $(ACTIVITY_DIR)/gate_activity.tsv
ACTIVITY_MODELS   = tb/clock_gate_count.sv
ACTIVITY_DESIGN  ?= eco/design.json
# random: the cell models' flops start from random values; unknown: the
# four-state start of ECO 2's runs, in which a gate's latch may stay unknown
# for the edges before the main reset has acted (16 cycles and the 5 edges of
# the reset's synchronizer and pipeline)
ACTIVITY_START        ?= random
ACTIVITY_UNKNOWN_EDGES = 21

# The workload run of the sign-off's bench list, with the period of the main
# clock that the sign-off adds. The bench's define changes only the RTL's
# synchronizers, which the netlist does not hold, so it is left out.
ACTIVITY_BENCH    = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ACTIVITY_DESIGN)"))["bench"]["files"]))')
ACTIVITY_PLUSARGS = $(shell python3 -c 'import json; d = json.load(open("$(ACTIVITY_DESIGN)")); \
                      print(next(a for a in d["bench"]["plusargs"] if a.split()[0] == "+test=workload"), \
                      "+period_ns=%g" % d["clocks"][0]["period_ns"])')

ifneq ($(GATED_LINE),)
$(ACTIVITY_DIR)/netlist.stamp: FORCE $(ACTIVITY_NETLIST)
	$(call stamp,$(ACTIVITY_NETLIST),$(ACTIVITY_NETLIST))

$(ACTIVITY_DIR)/tge_sim.v: $(ACTIVITY_DIR)/netlist.stamp
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(ACTIVITY_NETLIST) > $@

$(ACTIVITY_DIR)/workload.f: $(ACTIVITY_DIR)/tge_sim.v $(ACTIVITY_DESIGN)
	printf '%s\n' $< $(MACRO_MODELS) $(ACTIVITY_MODELS) $(call sim_library,$(CELL_MODELS)) $(ACTIVITY_BENCH) > $@

# The run starts from random register states, as the sign-off's own netlist
# runs do. From an all-unknown start the netlist of release 1.1 itself fails
# the workload (reg_ack unknown at 64.2 ns), through X-pessimism in the
# toggle counter that ECO 1 added.
$(ACTIVITY_DIR)/workload.log: $(ACTIVITY_DIR)/workload.f $(ACTIVITY_MODELS) $(ACTIVITY_BENCH)
	$(if $(filter unknown,$(ACTIVITY_START)),$(call sim_run,$<,tge_tb) --top clock_gate_count_clock,$(call sim_run_random,$<,tge_tb clock_gate_count_clock,$(ACTIVITY_SEED))) $(ACTIVITY_PLUSARGS) \
	    > $@.new 2>&1 || { tail -n 5 $@.new; exit 1; }
	mv $@.new $@

$(ACTIVITY_TABLE): $(ACTIVITY_DIR)/workload.log flow/gated/gate_activity.py
	@grep -E '^(FIGURE|BENCH)' $<
	python3 flow/gated/gate_activity.py $(if $(filter unknown,$(ACTIVITY_START)),--unknown-max $(ACTIVITY_UNKNOWN_EDGES)) \
	    $(ACTIVITY_NETLIST) $< $@
endif

gated-activity: eco1-source
	$(GATED_MAKE) $(ACTIVITY_TABLE)

# ECO 2: the locked workload from an all-unknown start on g5's final netlist
# must pass, and the gate activity of release 2.1 then comes from the same
# start on its synthesized netlist, whose gate cells the counting models
# know (the tree builder resizes them in the final netlist).
ECO2_WORKLOAD = ACTIVITY_DIR=$(ECO2_DIR)/workload_final ACTIVITY_NETLIST=$(ECO2_DIR)/netlist/tge_netlist.v \
                ACTIVITY_DESIGN=eco2/design.json ACTIVITY_START=unknown
ECO2_ACTIVITY = ACTIVITY_DIR=$(ECO2_DIR)/activity ACTIVITY_NETLIST=$(ECO2_BUILD_DIR)/synth.v \
                ACTIVITY_DESIGN=eco2/design.json ACTIVITY_START=unknown

eco2-activity: eco2
	$(ECO2_MAKE) $(ECO2_DIR)/netlist/tge_netlist.v
	$(ECO2_MAKE) $(ECO2_WORKLOAD) $(ECO2_DIR)/workload_final/workload.log
	@grep -E '^(FIGURE|BENCH)' $(ECO2_DIR)/workload_final/workload.log
	$(ECO2_MAKE) $(ECO2_ACTIVITY) $(ECO2_DIR)/activity/gate_activity.tsv

# ------------------------------------------------------------------------------
# Release 2.0: power estimate from the sign-off of release 1.1
# ------------------------------------------------------------------------------

# The instance power, activity and report of the e1 sign-off (release run of
# release 1.1), its netlist and final database, and the trial tree
E1_SIGNOFF_DIR       ?= build/signoff/tge_eco1
E1_POWER_REPORT      ?= $(E1_SIGNOFF_DIR)/report.json
E1_POWER_INSTANCES   ?= $(E1_SIGNOFF_DIR)/power/instances.tsv
E1_POWER_ACTIVITY    ?= $(E1_SIGNOFF_DIR)/activity/activity.tcl
E1_NETLIST           ?= $(ECO1_DIR)/netlist/tge_netlist.v
E1_TREE_DATABASE     ?= $(ECO1_BUILD_DIR)/final.odb
GATED_TREE_DATABASE  ?= $(GATED_BUILD_DIR)/cts.odb
GATED_TREE_TABLE      = $(ACTIVITY_DIR)/tree_buffers.tsv
E1_TREE_TABLE         = $(ACTIVITY_DIR)/tree_buffers_e1.tsv
GATED_POWER_TABLE    ?= $(ACTIVITY_DIR)/power_estimate.rst
GATED_LATER_TABLE    ?= $(ACTIVITY_DIR)/later_enables.rst
GATED_POWER_MEASURED ?=
GATED_POWER_LIBERTY   = $(foreach vt,$(VT_FLAVORS),$(wildcard $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_*.lib) \
                          $(wildcard $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_*.lib.gz)) $(MACRO_LIBS)

# The e1 sign-off's power check, if its report is gone
$(E1_POWER_INSTANCES) $(E1_POWER_REPORT) $(E1_POWER_ACTIVITY) &:
	$(MAKE) eco1-views
	$(SIGNOFF_CMD) run signoff/tge_eco1.toml --only power -j $(SIGNOFF_JOBS) --out $(E1_SIGNOFF_DIR)

# Clock buffers and gates of both trees by what they drive. Both tables are
# rewritten on every run, since they carry the gate activity's open
# fractions. e1's database is read as it stands, like its sign-off's files,
# and is never rebuilt from here.
$(GATED_TREE_TABLE): gated-activity $(GATED_TREE_DATABASE) flow/gated/tree_buffers.tcl
	TREE_DATABASE=$(GATED_TREE_DATABASE) TREE_GATES=$(ACTIVITY_TABLE) TREE_TABLE=$@ \
	    $(CHECK_PNR_CMD) -log $(@:.tsv=.log) flow/gated/tree_buffers.tcl

$(E1_TREE_TABLE): gated-activity flow/gated/tree_buffers.tcl
	TREE_DATABASE=$(E1_TREE_DATABASE) TREE_GATES=$(ACTIVITY_TABLE) TREE_TABLE=$@ \
	    $(CHECK_PNR_CMD) -log $(@:.tsv=.log) flow/gated/tree_buffers.tcl

gated-power-estimate: gated-activity $(GATED_TREE_TABLE) $(E1_TREE_TABLE) $(E1_POWER_INSTANCES)
	python3 flow/gated/power_estimate.py \
	    --report $(E1_POWER_REPORT) --instances $(E1_POWER_INSTANCES) --activity $(E1_POWER_ACTIVITY) \
	    --e1-netlist $(E1_NETLIST) --netlist $(ACTIVITY_NETLIST) --gates $(ACTIVITY_TABLE) \
	    --liberty $(GATED_POWER_LIBERTY) --tree $(GATED_TREE_TABLE) --e1-tree $(E1_TREE_TABLE) \
	    $(if $(GATED_POWER_MEASURED),--measured-report $(GATED_POWER_MEASURED)/report.json \
	        --measured-instances $(GATED_POWER_MEASURED)/power/instances.tsv) \
	    --output $(GATED_POWER_TABLE)

# Registers that stay clocked and rarely change, for enables in a later
# release, priced from a 2.0 layout's power check
gated-later-enables: gated-activity $(E1_POWER_ACTIVITY)
	$(if $(GATED_POWER_MEASURED),,$(error gated-later-enables needs GATED_POWER_MEASURED, a 2.0 power check))
	python3 flow/gated/later_enables.py --activity $(E1_POWER_ACTIVITY) --netlist $(ACTIVITY_NETLIST) \
	    --except-list $(GATED_EXCEPT) --measured-instances $(GATED_POWER_MEASURED)/power/instances.tsv \
	    --measured-activity $(GATED_POWER_MEASURED)/activity/activity.tcl --output $(GATED_LATER_TABLE)

.PHONY: gated-activity eco2-activity gated-power-estimate gated-later-enables

# ------------------------------------------------------------------------------
# Released builds against releases 1.1 and 2.0
# ------------------------------------------------------------------------------

# The dry runs of make final and make eco1 on this tree and on release 1.1's
# commit, and of make gated on this tree and on release 2.0's, must list the
# same commands in the same recipe environments, and every file that they
# read must equal its release version.
RELEASED_COMMIT     = e28ea4f
RELEASED_2_0_COMMIT = 3cf8f52
RELEASED_2_0_GUARD  = --release $(RELEASED_2_0_COMMIT) --goals gated \
                      --layouts $(GATED_BUILD_DIR)/final.def,$(GATED_BUILD_DIR)/final.gds

check-released:
	python3 checks/released_build.py --release $(RELEASED_COMMIT)
	python3 checks/released_build.py $(RELEASED_2_0_GUARD)

# The bad cases of release 1.1 change one byte of the clock tree script, the
# released clock tree recipe, and the 2.0 line's make include (an exported
# setting that the settings script reads, and .ONESHELL). Each must fail and
# name its change, a change to a 2.0 stage file alone must pass, and a
# repository without the release commit must stop the check. Those of
# release 2.0 do the same to g4's clock tree script and recipe, and a change
# to the ECO 2 stage alone must pass.
check-released-bad:
	python3 tests/cases/released_build_bad.py --release $(RELEASED_COMMIT)
	python3 tests/cases/released_build_bad.py --cases 2.0 $(RELEASED_2_0_GUARD)

.PHONY: check-released check-released-bad

# ------------------------------------------------------------------------------
# Netlist checks: scan shift and reset from an unknown state
# ------------------------------------------------------------------------------

NETLIST_DIR      ?= build/netlist
NETLIST_DATABASE ?= $(BUILD_DIR)/final.odb
GATE_NETLIST      = $(NETLIST_DIR)/tge_netlist.v
SIM_NETLIST       = $(NETLIST_DIR)/tge_sim.v
SCAN_CHAIN_TABLE  = $(NETLIST_DIR)/scan_chains.txt
GATE_LATCHES      = $(NETLIST_DIR)/gate_latches.svh
CELL_MODELS       = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
MACRO_MODELS      = $(addprefix rtl/,$(addsuffix .v,$(MACROS)))

# Faults of the bad cases
SCAN_BAD_CHAIN    = 9
RESET_BAD_PORT    = in_grant
RESET_BAD_FLOP    = u_input.grant_level
RESET_BAD_GATE   ?= u_gate_solver.u_cell

# $(call sim_files,NETLIST,TESTBENCH): file list of one run
sim_files = printf '%s\n' $(1) $(MACRO_MODELS) $(CELL_MODELS) $(2) > $@

$(GATE_NETLIST) $(SCAN_CHAIN_TABLE) &: $(NETLIST_DATABASE) flow/write_netlist.tcl flow/scan_trace.tcl flow/settings.tcl
	@mkdir -p $(NETLIST_DIR)
	NETLIST_DATABASE=$(NETLIST_DATABASE) NETLIST_FILE=$(GATE_NETLIST) SCAN_CHAIN_FILE=$(SCAN_CHAIN_TABLE) \
	$(CHECK_PNR_CMD) -log $(NETLIST_DIR)/write_netlist.log flow/write_netlist.tcl

# The kit's cell models name only the RVT cells. The LVT and SLVT cells have
# the same functions, so the simulation copy takes the RVT names.
$(SIM_NETLIST): $(GATE_NETLIST)
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $< > $@

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

$(NETLIST_DIR)/scan_shift.f: $(SIM_NETLIST) tb/scan_shift_tb.sv
	$(call sim_files,$(SIM_NETLIST),tb/scan_shift_tb.sv)

check-scan: $(NETLIST_DIR)/scan_shift.f $(SCAN_CHAIN_TABLE)
	$(call sim_run,$<,scan_shift_tb) +chains=$(SCAN_CHAIN_TABLE) 2>&1 | tee $(NETLIST_DIR)/scan_shift.log
	@grep -q '^SCAN PASS' $(NETLIST_DIR)/scan_shift.log

# The bad case ties the SI pin of one chain's middle flop to 0. The target
# passes only if that chain alone fails.
$(NETLIST_DIR)/scan_bad.v: $(SIM_NETLIST) $(SCAN_CHAIN_TABLE) tests/cases/netlist_fault.py
	python3 tests/cases/netlist_fault.py scan-tie --chains $(SCAN_CHAIN_TABLE) --chain $(SCAN_BAD_CHAIN) $< $@

$(NETLIST_DIR)/scan_bad.f: $(NETLIST_DIR)/scan_bad.v tb/scan_shift_tb.sv
	$(call sim_files,$<,tb/scan_shift_tb.sv)

check-scan-bad: $(NETLIST_DIR)/scan_bad.f $(SCAN_CHAIN_TABLE)
	@if $(call sim_run,$<,scan_shift_tb) +chains=$(SCAN_CHAIN_TABLE) > $(NETLIST_DIR)/scan_bad.log 2>&1; then \
	    echo "check-scan-bad: the cut chain passed the check"; exit 1; fi
	@grep '^SCAN FAIL chain' $(NETLIST_DIR)/scan_bad.log
	@test "$$(grep -c '^SCAN FAIL chain' $(NETLIST_DIR)/scan_bad.log)" -eq 1
	@grep -q '^SCAN FAIL chain $(SCAN_BAD_CHAIN):' $(NETLIST_DIR)/scan_bad.log
	@echo "check-scan-bad: chain $(SCAN_BAD_CHAIN) detected"

# ------------------------------------------------------------------------------
# Reset from an unknown state
# ------------------------------------------------------------------------------

# Every clock gate of the netlist, whose latch the bench checks after reset.
# The bad netlists have the same gates and take the same list.
$(GATE_LATCHES): $(SIM_NETLIST) flow/gated/gate_latches.py
	python3 flow/gated/gate_latches.py $< $@

$(NETLIST_DIR)/reset_x.f: $(SIM_NETLIST) $(GATE_LATCHES) tb/reset_x_tb.sv
	$(call sim_files,$(call sim_include,$(NETLIST_DIR)) $(SIM_NETLIST),tb/reset_x_tb.sv)

# The log is kept when the run fails, because the bad cases compare with it.
# A run that ends without its result fails here.
$(NETLIST_DIR)/reset_x.log: $(NETLIST_DIR)/reset_x.f
	$(call sim_run,$<,reset_x_tb) > $@.part 2>&1 || true
	@grep -q '^RESET \(PASS:\|FAIL \)' $@.part || { tail -5 $@.part; echo "$@: the run gave no result"; exit 1; }
	@mv $@.part $@

# With the main reset released first, the register unit's write decode of
# release 2.0 is unknown for a few cycles, because the register port's
# reset has not reached the main side yet. Release 2.0 keeps the power-up
# order of its integration notes for that reason (ECO 2 removes the fault in
# release 2.1), so the target passes on that fault alone where
# RESET_X_ORDER_RULE is set.
check-reset-x: $(NETLIST_DIR)/reset_x.log
	@grep '^RESET' $<
	@if grep -q '^RESET PASS' $<; then exit 0; fi; \
	faults=$$(sed -n 's/^RESET FAIL \([^:]*\): .*/\1/p' $< | sort -u); \
	if [ "$$faults" = "clock gate latch unknown" ] && [ -n "$(RESET_X_ORDER_RULE)" ]; then \
	    echo "check-reset-x: gate latches unknown after reset, as the power-up order rule of release 2.0 allows"; exit 0; fi; \
	echo "check-reset-x: faults that no power-up order rule covers: $$faults"; exit 1

# Power-up order of the integration notes: the register port reset rises
# first, and every control output and gate latch must be known.
$(NETLIST_DIR)/reset_x_power_up.log: $(NETLIST_DIR)/reset_x.f
	$(call sim_run,$<,reset_x_tb) +register_first > $@.part 2>&1 || true
	@grep -q '^RESET \(PASS:\|FAIL \)' $@.part || { tail -5 $@.part; echo "$@: the run gave no result"; exit 1; }
	@mv $@.part $@

check-reset-x-power-up: $(NETLIST_DIR)/reset_x_power_up.log
	@grep '^RESET' $<
	@grep -q '^RESET PASS' $<

# The bad case feeds the grant register's QN back to its D, so it never
# leaves the unknown start state. The target passes only if in_grant is
# reported unknown.
$(NETLIST_DIR)/reset_bad.v: $(SIM_NETLIST) tests/cases/netlist_fault.py
	python3 tests/cases/netlist_fault.py reset-hold --port $(RESET_BAD_PORT) --register $(RESET_BAD_FLOP) $< $@

$(NETLIST_DIR)/reset_bad.f: $(NETLIST_DIR)/reset_bad.v $(GATE_LATCHES) tb/reset_x_tb.sv
	$(call sim_files,$(call sim_include,$(NETLIST_DIR)) $<,tb/reset_x_tb.sv)

check-reset-x-bad: $(NETLIST_DIR)/reset_bad.f
	@if $(call sim_run,$<,reset_x_tb) > $(NETLIST_DIR)/reset_bad.log 2>&1; then \
	    echo "check-reset-x-bad: the register without reset passed the check"; exit 1; fi
	@grep '^RESET FAIL' $(NETLIST_DIR)/reset_bad.log
	@grep -q '^RESET FAIL $(RESET_BAD_PORT) unknown' $(NETLIST_DIR)/reset_bad.log
	@echo "check-reset-x-bad: $(RESET_BAD_PORT) detected"

# The second bad case leaves one gate's ENA on an undriven wire, so its latch
# stays unknown. The target passes only if the check reports that gate, and
# no other gate or fault, differently from the unchanged netlist. Whole gate
# lines are compared, because the gate may already be unknown there for a
# few cycles.
$(NETLIST_DIR)/reset_gate_bad.v: $(SIM_NETLIST) tests/cases/netlist_fault.py
	python3 tests/cases/netlist_fault.py gate-open --gate '$(RESET_BAD_GATE)' $< $@

$(NETLIST_DIR)/reset_gate_bad.f: $(NETLIST_DIR)/reset_gate_bad.v $(GATE_LATCHES) tb/reset_x_tb.sv
	$(call sim_files,$(call sim_include,$(NETLIST_DIR)) $<,tb/reset_x_tb.sv)

# $(call reset_faults,LOG) and $(call reset_gates,LOG): sorted fault names
# and unknown gate latches of one reset run
reset_faults = sed -n 's/^RESET FAIL \([^:]*\): .*/\1/p' $(1) | sort -u
reset_gates  = sed -n 's/^RESET LATCH //p' $(1) | sort -u

check-reset-gates-bad: $(NETLIST_DIR)/reset_gate_bad.f $(NETLIST_DIR)/reset_x.log
	@if $(call sim_run,$<,reset_x_tb) > $(NETLIST_DIR)/reset_gate_bad.log 2>&1; then \
	    echo "check-reset-gates-bad: the open gate passed the check"; exit 1; fi
	@grep '^RESET FAIL' $(NETLIST_DIR)/reset_gate_bad.log
	@grep -q '^RESET FAIL clock gate latch unknown: ' $(NETLIST_DIR)/reset_gate_bad.log
	@faults=$$(comm -13 <($(call reset_faults,$(NETLIST_DIR)/reset_x.log)) <($(call reset_faults,$(NETLIST_DIR)/reset_gate_bad.log)) \
	           | grep -v -x 'clock gate latch unknown'); \
	if [ -n "$$faults" ]; then echo "check-reset-gates-bad: other faults: $$faults"; exit 1; fi
	@gates=$$(comm -13 <($(call reset_gates,$(NETLIST_DIR)/reset_x.log)) <($(call reset_gates,$(NETLIST_DIR)/reset_gate_bad.log)) \
	        | sed 's/: unknown in [0-9]* cycles.*//'); \
	if [ "$$gates" != '$(RESET_BAD_GATE)' ]; then \
	    echo "check-reset-gates-bad: latches reported unlike the unchanged netlist:" $$gates; exit 1; fi
	@echo 'check-reset-gates-bad: $(RESET_BAD_GATE) detected'

netlist-checks: check-scan check-scan-bad check-reset-x check-reset-x-power-up check-reset-x-bad check-reset-gates-bad

.PHONY: check-scan check-scan-bad check-reset-x check-reset-x-power-up check-reset-x-bad check-reset-gates-bad netlist-checks

# ------------------------------------------------------------------------------
# Power-up from an unknown state
# ------------------------------------------------------------------------------

# Both resets are low from time zero for their minimum lengths and are then
# released in each order at each register clock period. Every control
# output, gate latch and flop with a reset must be known at the end. The
# flops with a reset are found in the netlist's own RTL (RTL_FILES, which the
# line's make sets to its patched copy).
POWER_UP_PERIODS = 4.0 16 100
POWER_UP_ORDERS  = main register

# $(call power_up_options,ORDER,PERIOD): plusargs of one run
power_up_options = +reg_period_ns=$(2)$(if $(filter register,$(1)), +register_first)

# $(call power_up_run,NAME,DIR,ORDER,PERIOD): one run and its check. The log
# is kept when the run fails, because the bad case reads it. A run that ends
# without its result fails here.
define power_up_run
$(2)/power_up_$(3)_$(4).log: $(2)/power_up_x.f
	$$(call sim_run,$$<,power_up_x_tb) $$(call power_up_options,$(3),$(4)) > $$@.part 2>&1 || true
	@grep -q '^RESET \(PASS:\|FAIL \)' $$@.part || { tail -5 $$@.part; echo "$$@: the run gave no result"; exit 1; }
	@mv $$@.part $$@

check-power-up-$(1)-$(3)-$(4): $(2)/power_up_$(3)_$(4).log
	@grep '^RESET' $$< | grep -v '^RESET LATCH '
	@grep -q '^RESET PASS' $$<
	@! grep -q '^RESET FAIL' $$<

.PHONY: check-power-up-$(1)-$(3)-$(4)
endef

# $(call power_up_rules,NAME,DIR,NETLIST,RTL): flop list, file list, runs and
# check-power-up-NAME of the simulation netlist NETLIST, whose gate latch
# list is DIR/gate_latches.svh
define power_up_rules
$(2)/reset_flops.svh: $(3) $(4) flow/gated/reset_flops.py
	python3 flow/gated/reset_flops.py --work $(2)/reset_flops --report $(2)/reset_flops.txt $(3) $$@ $(4)

$(2)/power_up_x.f: $(3) $(2)/gate_latches.svh $(2)/reset_flops.svh tb/power_up_x_tb.sv
	$$(call sim_files,$$(call sim_include,$(2)) $(3),tb/power_up_x_tb.sv)

$$(foreach order,$$(POWER_UP_ORDERS),$$(foreach period,$$(POWER_UP_PERIODS),$$(eval $$(call power_up_run,$(1),$(2),$$(order),$$(period)))))

check-power-up-$(1): $$(foreach order,$$(POWER_UP_ORDERS),$$(foreach period,$$(POWER_UP_PERIODS),check-power-up-$(1)-$$(order)-$$(period)))

.PHONY: check-power-up-$(1)
endef

# The line's own netlist, with the gate latch list of the reset_x rules
$(eval $(call power_up_rules,netlist,$(NETLIST_DIR),$(SIM_NETLIST),$(RTL_FILES)))

# The ECO's synthesized netlist in a folder of its own, with its gate list
ECO2_SYNTH_SIM_DIR = $(ECO2_DIR)/synth_netlist

ifneq ($(BUILD_DIR),$(ECO2_BUILD_DIR))
$(ECO2_SYNTH_SIM_DIR)/tge_sim.v: $(ECO2_BUILD_DIR)/synth.v
	@mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $< > $@

$(ECO2_SYNTH_SIM_DIR)/gate_latches.svh: $(ECO2_SYNTH_SIM_DIR)/tge_sim.v flow/gated/gate_latches.py
	python3 flow/gated/gate_latches.py $< $@

$(eval $(call power_up_rules,eco2-synth,$(ECO2_SYNTH_SIM_DIR),$(ECO2_SYNTH_SIM_DIR)/tge_sim.v,$(ECO2_RTL)))
endif

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

FLOORPLAN_DATABASE ?= $(BUILD_DIR)/placed.odb
FLOORPLAN_DEF       = $(basename $(FLOORPLAN_DATABASE)).def

check-floorplan: $(FLOORPLAN_DATABASE)
	FLOORPLAN_DEF=$(FLOORPLAN_DEF) $(CHECK_PNR_CMD) flow/check_floorplan.tcl

# The bad case turns a west bank away from the channel and moves in_valid to
# the north edge. The target passes only if the check fails and names both.
check-floorplan-bad: $(FLOORPLAN_DATABASE)
	@mkdir -p $(BUILD_DIR)
	@if CHECK_CASE=tests/cases/floorplan_bad.tcl FLOORPLAN_DEF=$(FLOORPLAN_DEF) $(CHECK_PNR_CMD) flow/check_floorplan.tcl > $(BUILD_DIR)/check_floorplan_bad.log 2>&1; then \
	    echo "check-floorplan-bad: the bad case passed the check"; exit 1; fi
	@grep -q "must face the channel" $(BUILD_DIR)/check_floorplan_bad.log
	@grep -q "in_valid is on the north edge" $(BUILD_DIR)/check_floorplan_bad.log
	@echo "check-floorplan-bad: both faults detected"


# Each check takes the routed
# database unless CHECK_DATABASE names another, and the clock checks extract
# it unless CHECK_SPEF names a SPEF of it. The region check takes the
# floorplan and placed databases.
CHECKS_DIR       ?= build/checks
CHECK_DATABASE   ?= $(BUILD_DIR)/final.odb
CHECK_EXTRACTED   = $(CHECKS_DIR)/$(basename $(notdir $(CHECK_DATABASE))).spef
CHECK_SPEF       ?= $(CHECK_EXTRACTED)
REGIONS_DATABASE ?= $(BUILD_DIR)/placed.odb
CLOCK_RUNS        = slow-func slow-shift fast-func fast-shift

check_env = CHECK_DATABASE=$(CHECK_DATABASE) CHECK_SPEF=$(CHECK_SPEF) CHECK_CORNER=$(1) CHECK_MODE=$(2)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit has one extraction corner, so one SPEF serves every corner and mode.
$(CHECK_EXTRACTED): $(CHECK_DATABASE) checks/read_layout.tcl
	@mkdir -p $(CHECKS_DIR)
	rm -f $@
	CHECK_DATABASE=$(CHECK_DATABASE) CHECK_SPEF=$@ CHECK_DIR=$(CHECKS_DIR) \
	$(CHECK_PNR_CMD) -log $(CHECKS_DIR)/extract.log checks/read_layout.tcl
	@test -s $@ || { echo "$@: extraction wrote no SPEF"; exit 1; }

# ------------------------------------------------------------------------------
# Clock nets: layers and transitions at each corner and mode
# ------------------------------------------------------------------------------

# One session for each corner and mode, since figures of several loaded
# corners mix.
clock-nets-%: $(CHECK_SPEF)
	@mkdir -p $(CHECKS_DIR)
	$(call check_env,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))) CHECK_DIR=$(CHECKS_DIR) \
	$(CHECK_PNR_CMD) checks/clock_nets.tcl 2>&1 | tee $(CHECKS_DIR)/clock_nets_$(subst -,_,$*).log

check-clock-nets: $(addprefix clock-nets-,$(CLOCK_RUNS))

# The bad case puts an M4 run on the clock port's net and weakens the root
# buffer. The target passes only if the check fails and names both.
check-clock-nets-bad: $(CHECK_SPEF)
	@mkdir -p $(CHECKS_DIR)/bad
	@if $(call check_env,slow,func) CHECK_DIR=$(CHECKS_DIR)/bad CHECK_CASE=tests/cases/clock_nets_bad.tcl \
	    $(CHECK_PNR_CMD) checks/clock_nets.tcl > $(CHECKS_DIR)/bad/clock_nets.log 2>&1; then \
	    echo "check-clock-nets-bad: the bad case passed the check"; exit 1; fi
	@grep -q "FAIL: clk is above the leaf buffers and has wire on M4 away from its pins" $(CHECKS_DIR)/bad/clock_nets_slow_func.txt
	@grep -q "over the 50 ps clock limit" $(CHECKS_DIR)/bad/clock_nets.log
	@echo "check-clock-nets-bad: both faults detected"

# ------------------------------------------------------------------------------
# Clock latency and skew at the slow corner
# ------------------------------------------------------------------------------

check-clock-latency: $(CHECK_SPEF)
	@mkdir -p $(CHECKS_DIR)
	$(call check_env,slow,func) CHECK_DIR=$(CHECKS_DIR) \
	$(CHECK_PNR_CMD) checks/clock_latency.tcl 2>&1 | tee $(CHECKS_DIR)/clock_latency.log

# Insertion delay under each tap of the main clock at SS, a report for the
# run record (build/checks/clock_taps.txt)
clock-taps: $(CHECK_SPEF)
	@mkdir -p $(CHECKS_DIR)
	$(call check_env,slow,func) CHECK_DIR=$(CHECKS_DIR) \
	$(CHECK_PNR_CMD) checks/clock_taps.tcl 2>&1 | tee $(CHECKS_DIR)/clock_taps.log

.PHONY: clock-taps

# The bad case cuts one register from its clock.
check-clock-latency-bad: $(CHECK_SPEF)
	@mkdir -p $(CHECKS_DIR)/bad
	@if $(call check_env,slow,func) CHECK_DIR=$(CHECKS_DIR)/bad CHECK_CASE=tests/cases/clock_latency_bad.tcl \
	    $(CHECK_PNR_CMD) checks/clock_latency.tcl > $(CHECKS_DIR)/bad/clock_latency.log 2>&1; then \
	    echo "check-clock-latency-bad: the bad case passed the check"; exit 1; fi
	@grep -q "clock_latency: 1 clock pins get no clock" $(CHECKS_DIR)/bad/clock_latency.log
	@echo "check-clock-latency-bad: unclocked register detected"

# ------------------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------------------

check-slvt: $(CHECK_DATABASE)
	@mkdir -p $(CHECKS_DIR)
	CHECK_DATABASE=$(CHECK_DATABASE) $(CHECK_PNR_CMD) checks/slvt_share.tcl 2>&1 | tee $(CHECKS_DIR)/slvt_share.log

# The bad case swaps every second LVT cell for its SLVT twin.
check-slvt-bad: $(CHECK_DATABASE)
	@mkdir -p $(CHECKS_DIR)/bad
	@if CHECK_DATABASE=$(CHECK_DATABASE) CHECK_CASE=tests/cases/slvt_share_bad.tcl \
	    $(CHECK_PNR_CMD) checks/slvt_share.tcl > $(CHECKS_DIR)/bad/slvt_share.log 2>&1; then \
	    echo "check-slvt-bad: the bad case passed the check"; exit 1; fi
	@grep -q "is over the 32% limit" $(CHECKS_DIR)/bad/slvt_share.log
	@echo "check-slvt-bad: SLVT excess detected"

# ------------------------------------------------------------------------------
# Starting utilization and region densities
# ------------------------------------------------------------------------------

check-regions: $(BUILD_DIR)/floorplan.odb $(REGIONS_DATABASE)
	@mkdir -p $(CHECKS_DIR)
	CHECK_FLOORPLAN_DATABASE=$(BUILD_DIR)/floorplan.odb CHECK_DATABASE=$(REGIONS_DATABASE) \
	$(CHECK_PNR_CMD) checks/regions.tcl 2>&1 | tee $(CHECKS_DIR)/regions.log

# The bad case moves the cells of lane band 0 into the solver column.
check-regions-bad: $(BUILD_DIR)/floorplan.odb $(REGIONS_DATABASE)
	@mkdir -p $(CHECKS_DIR)/bad
	@if CHECK_FLOORPLAN_DATABASE=$(BUILD_DIR)/floorplan.odb CHECK_DATABASE=$(REGIONS_DATABASE) \
	    CHECK_CASE=tests/cases/regions_bad.tcl $(CHECK_PNR_CMD) checks/regions.tcl > $(CHECKS_DIR)/bad/regions.log 2>&1; then \
	    echo "check-regions-bad: the bad case passed the check"; exit 1; fi
	@grep -q "lane bands density" $(CHECKS_DIR)/bad/regions.log
	@echo "check-regions-bad: emptied lane band detected"

# ------------------------------------------------------------------------------
# Pin order, within the floorplan check
# ------------------------------------------------------------------------------

# The bad case swaps out_data[3] and out_data[4] on the east edge.
check-pin-order-bad: $(BUILD_DIR)/placed.odb
	@mkdir -p $(CHECKS_DIR)/bad
	@if CHECK_CASE=tests/cases/pin_order_bad.tcl $(CHECK_PNR_CMD) flow/check_floorplan.tcl > $(CHECKS_DIR)/bad/pin_order.log 2>&1; then \
	    echo "check-pin-order-bad: the bad case passed the check"; exit 1; fi
	@grep -q "east pin order differs" $(CHECKS_DIR)/bad/pin_order.log
	@echo "check-pin-order-bad: swapped pins detected"

# ------------------------------------------------------------------------------
# All layout checks
# ------------------------------------------------------------------------------

layout-checks: check-clock-nets check-clock-latency check-slvt check-regions

layout-checks-bad: check-clock-nets-bad check-clock-latency-bad check-slvt-bad check-regions-bad check-pin-order-bad

.PHONY: check-clock-nets check-clock-nets-bad check-clock-latency check-clock-latency-bad check-slvt check-slvt-bad \
        check-regions check-regions-bad check-pin-order-bad layout-checks layout-checks-bad

# ------------------------------------------------------------------------------
# Ageing: fresh and end-of-life timing of the final layout
# ------------------------------------------------------------------------------

# Each corner, mode and age has its own session, on the parasitics that make
# views extracted for that corner. The clock checks run at each corner and
# mode on the same parasitics, and their results join the table.
AGEING_DIR      ?= build/ageing
AGEING_DATABASE ?= $(VIEWS_DATABASE)
AGEING_RUNS      = slow_func_fresh slow_func_aged slow_shift_fresh slow_shift_aged fast_func_fresh fast_shift_fresh
AGEING_CLOCKS    = slow_func slow_shift fast_func fast_shift
AGEING_RESULTS   = $(foreach run,$(AGEING_RUNS),$(AGEING_DIR)/ageing_$(run).txt) \
                   $(foreach run,$(AGEING_CLOCKS),$(AGEING_DIR)/clock_nets_$(run).log $(AGEING_DIR)/clock_latency_$(run).log)

# $(call ageing_env,CORNER,MODE)
ageing_env = CHECK_DATABASE=$(AGEING_DATABASE) CHECK_SPEF=$(VIEWS_DIR)/$(DESIGN_TOP)_$(1).spef \
             CHECK_CORNER=$(1) CHECK_MODE=$(2) CHECK_DIR=$(AGEING_DIR)
ageing_word = $(word $(1),$(subst _, ,$(2)))

$(AGEING_DIR)/ageing_%.txt: $(AGEING_DATABASE) $(VIEWS_TIMING) $(DERATES) $(SDC_FUNC) $(SDC_SHIFT) checks/ageing.tcl
	@mkdir -p $(@D)
	$(call ageing_env,$(call ageing_word,1,$*),$(call ageing_word,2,$*)) CHECK_AGE=$(call ageing_word,3,$*) \
	$(CHECK_PNR_CMD) -log $(AGEING_DIR)/ageing_$*.log checks/ageing.tcl > /dev/null

# A clock check that fails still gives its figures, so its log keeps the
# exit status for the table.
$(AGEING_DIR)/clock_%.log: $(AGEING_DATABASE) $(VIEWS_TIMING) $(DERATES) $(SDC_FUNC) $(SDC_SHIFT) \
                           checks/clock_nets.tcl checks/clock_latency.tcl checks/read_layout.tcl
	@mkdir -p $(@D)
	@status=0; $(call ageing_env,$(call ageing_word,2,$*),$(call ageing_word,3,$*)) \
	$(CHECK_PNR_CMD) checks/clock_$(call ageing_word,1,$*).tcl > $@.new 2>&1 || status=$$?; \
	echo "exit status $$status" >> $@.new; mv $@.new $@

$(AGEING_DIR)/ageing.txt: $(AGEING_RESULTS) checks/ageing_report.tcl signoff/pending
	tclsh checks/ageing_report.tcl $(AGEING_DIR) $(AGEING_DATABASE) signoff/pending $@

# The target fails on a miss that no open item lists, after the table is
# written.
ageing: $(AGEING_DIR)/ageing.txt
	@cat $<
	@if grep -q '^result: FAIL' $<; then echo "ageing: misses without an open item"; exit 1; fi

.PHONY: ageing

# ------------------------------------------------------------------------------
# Hand-off constraints in a fresh timing session
# ------------------------------------------------------------------------------

# Each hand-off SDC is read with the hand-off netlist and the corner's SPEF
# in a fresh session without the sign-off helper, and its worst slacks are
# held to the flow's on the same parasitics. The open timer serves too
# (HANDOFF_TIMER="sta -threads 4 -no_init -no_splash -exit"), but it leaves
# the registers behind a clock gate untimed when the gate's test enable is
# held at 1, so its shift mode times fewer paths than the flow.
HANDOFF_TIMER     ?= $(CHECK_PNR_CMD)
HANDOFF_CHECK_DIR ?= $(AGEING_DIR)/handoff
HANDOFF_CHECKS    = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))

handoff_env = CHECK_NETLIST=$(VIEWS_DIR)/$(DESIGN_TOP).v CHECK_SPEF=$(VIEWS_DIR)/$(DESIGN_TOP)_$(2).spef \
              CHECK_SDC=$(3) CHECK_CORNER=$(2) CHECK_REFERENCE=$(AGEING_DIR)/ageing_$(2)_$(1)_$(if $(filter slow,$(2)),aged,fresh).txt \
              CHECK_DIR=$(HANDOFF_CHECK_DIR)

handoff-sdc-%: $(VIEWS_SDC) $(VIEWS_DIR)/$(DESIGN_TOP).v $(VIEWS_TIMING) $(AGEING_DIR)/ageing.txt checks/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_CHECK_DIR)
	$(call handoff_env,$(call ageing_word,2,$*),$(call ageing_word,3,$*),$(VIEWS_DIR)/$*.sdc) \
	$(HANDOFF_TIMER) checks/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_CHECK_DIR)/$*.log

check-handoff-sdc: $(addprefix handoff-sdc-,$(HANDOFF_CHECKS))

# The bad case drops the mean arrival of clk from the functional SS
# constraints. The target passes only if the check fails on the input and
# output paths.
check-handoff-sdc-bad: $(VIEWS_SDC) $(VIEWS_DIR)/$(DESIGN_TOP).v $(VIEWS_TIMING) $(AGEING_DIR)/ageing.txt checks/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_CHECK_DIR)/bad
	tclsh tests/cases/handoff_sdc_bad.tcl $(VIEWS_DIR)/tge_func_slow.sdc $(HANDOFF_CHECK_DIR)/bad/tge_func_slow.sdc
	@if $(call handoff_env,func,slow,$(HANDOFF_CHECK_DIR)/bad/tge_func_slow.sdc) CHECK_DIR=$(HANDOFF_CHECK_DIR)/bad \
	    $(HANDOFF_TIMER) checks/handoff_sdc.tcl > $(HANDOFF_CHECK_DIR)/bad/handoff_sdc.log 2>&1; then \
	    echo "check-handoff-sdc-bad: the bad case passed the check"; exit 1; fi
	@grep '^handoff_sdc: FAIL' $(HANDOFF_CHECK_DIR)/bad/handoff_sdc.log
	@grep -q '^handoff_sdc: FAIL input_setup' $(HANDOFF_CHECK_DIR)/bad/handoff_sdc.log
	@echo "check-handoff-sdc-bad: missing clock latency detected"

.PHONY: check-handoff-sdc check-handoff-sdc-bad

# ------------------------------------------------------------------------------
# Liberty views against the layout's port timing
# ------------------------------------------------------------------------------

# The layout's port arcs are measured at each corner from the same SDC and
# parasitics as the timing model, and every stream and register port arc of
# the model must agree within 2 ps or 2%.
LIBERTY_DIR ?= $(AGEING_DIR)/liberty

$(LIBERTY_DIR)/port_arcs_%.txt: $(VIEWS_DATABASE) $(VIEWS_DIR)/$(DESIGN_TOP)_%.spef $(VIEWS_WORK)/$(DESIGN_TOP)_model.sdc $(DERATES) checks/port_arcs.tcl
	@mkdir -p $(@D)
	CHECK_DATABASE=$(VIEWS_DATABASE) CHECK_SPEF=$(VIEWS_DIR)/$(DESIGN_TOP)_$*.spef CHECK_SDC=$(VIEWS_WORK)/$(DESIGN_TOP)_model.sdc \
	CHECK_CORNER=$* CHECK_ARCS=$@ $(CHECK_PNR_CMD) -log $(LIBERTY_DIR)/port_arcs_$*.log checks/port_arcs.tcl > /dev/null

.PRECIOUS: $(LIBERTY_DIR)/port_arcs_%.txt

liberty-arcs-%: $(VIEWS_DIR)/$(DESIGN_TOP)_%.lib $(LIBERTY_DIR)/port_arcs_%.txt checks/liberty_arcs.py
	python3 checks/liberty_arcs.py $(word 1,$^) $(word 2,$^)

check-liberty: $(addprefix liberty-arcs-,$(VIEWS_CORNERS))

# The bad case adds 10 ps to the setup arc of in_data[5] rising in a copy of
# the SS view. The target passes only if the check fails on the copy, and its
# failures are those of the unchanged view, if any, and that arc alone.
check-liberty-bad: $(VIEWS_DIR)/$(DESIGN_TOP)_slow.lib $(LIBERTY_DIR)/port_arcs_slow.txt checks/liberty_arcs.py
	@mkdir -p $(LIBERTY_DIR)/bad
	python3 tests/cases/liberty_arcs_bad.py $< $(LIBERTY_DIR)/bad/$(DESIGN_TOP)_slow.lib
	@if python3 checks/liberty_arcs.py $(LIBERTY_DIR)/bad/$(DESIGN_TOP)_slow.lib $(LIBERTY_DIR)/port_arcs_slow.txt \
	    > $(LIBERTY_DIR)/bad/liberty_arcs.log 2>&1; then \
	    echo "check-liberty-bad: the changed view passed the check"; exit 1; fi
	@python3 checks/liberty_arcs.py $< $(LIBERTY_DIR)/port_arcs_slow.txt > $(LIBERTY_DIR)/bad/liberty_arcs_unchanged.log 2>&1 || true
	@grep '^liberty_arcs: FAIL' $(LIBERTY_DIR)/bad/liberty_arcs.log | sed 's/ view .*//' | sort > $(LIBERTY_DIR)/bad/failures.txt
	@{ grep '^liberty_arcs: FAIL' $(LIBERTY_DIR)/bad/liberty_arcs_unchanged.log || true; } | sed 's/ view .*//' | sort > $(LIBERTY_DIR)/bad/failures_unchanged.txt
	@comm -23 $(LIBERTY_DIR)/bad/failures.txt $(LIBERTY_DIR)/bad/failures_unchanged.txt > $(LIBERTY_DIR)/bad/failures_new.txt
	@cat $(LIBERTY_DIR)/bad/failures_new.txt
	@test "$$(wc -l < $(LIBERTY_DIR)/bad/failures_new.txt)" -eq 1
	@grep -qF 'liberty_arcs: FAIL in_data[5] setup rise (clk)' $(LIBERTY_DIR)/bad/failures_new.txt
	@test "$$(comm -13 $(LIBERTY_DIR)/bad/failures.txt $(LIBERTY_DIR)/bad/failures_unchanged.txt | wc -l)" -eq 0
	@echo "check-liberty-bad: changed arc detected"

.PHONY: check-liberty check-liberty-bad

# ------------------------------------------------------------------------------
# Routed result against the open items
# ------------------------------------------------------------------------------

ROUTE_LOG ?= $(BUILD_DIR)/eco.log

check-route: $(BUILD_DIR)/final.odb
	python3 checks/route_result.py $(ROUTE_LOG) signoff/pending

# The bad case is a log excerpt with router markers and negative setup slack,
# judged against no open items.
check-route-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	@if python3 checks/route_result.py tests/cases/route_result_bad.log /dev/null > $(CHECKS_DIR)/bad/route_result.log 2>&1; then \
	    echo "check-route-bad: the bad case passed the check"; exit 1; fi
	@grep -q "FAIL router markers" $(CHECKS_DIR)/bad/route_result.log
	@grep -q "FAIL setup slack" $(CHECKS_DIR)/bad/route_result.log
	@echo "check-route-bad: markers and setup miss detected"

.PHONY: check-route check-route-bad

early: $(BUILD_DIR)/placed.def
	$(SIGNOFF_CMD) run signoff/tge.toml --early $(BUILD_DIR)/placed.def

# The ECO has no placed stage: its early run reads the final DEF.
eco1-early: eco1
	$(SIGNOFF_CMD) run signoff/tge_eco1.toml --early $(ECO1_BUILD_DIR)/final.def

validate:
	$(SIGNOFF_CMD) validate signoff/tge.toml

# Any script in the flow's setting: make pnr-script SCRIPT=FILE
pnr-script:
	$(PNR_CMD) $(SCRIPT)

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

CI_JOBS      ?= 4
SIGNOFF_JOBS ?= 4

# The released builds are held to their release commits first, and the
# current set-up to the builds' derate file and its bad cases. Then the
# bench, coverage and mutants run on the patched copy of ECO 2, and beside
# them g4's flow through detailed routing, the ECO 2 stage, and on g5 the
# routed result against the open items, the floorplan and scan check, the
# scan shift simulation, the four-state power-up run at 100 ns in each order,
# both equivalence steps with their bad cases and the early sign-off. The
# other periods, the other bad cases and the released lines are left to the
# release run. The two parts share no file and run side by side, the
# sign-off on four jobs and the layout on its eight threads.
ci:
	$(MAKE) check-released check-released-bad derate-current derate-bad
	$(MAKE) eco1-source eco2-source
	$(MAKE) -j 2 ci-rtl ci-layout

ci-rtl:
	$(SIGNOFF_CMD) run signoff/tge_eco2.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out build/signoff/ci_eco2

# CI stops both layouts at their final DEF and database: the GDS merges and
# pictures are left to the release run.
ci-layout:
	$(GATED_MAKE) -j 1 $(GATED_BUILD_DIR)/final.def
	$(ECO2_MAKE) -j 1 $(ECO2_BUILD_DIR)/final.def
	$(ECO2_MAKE) -j 1 check-route check-route-bad
	$(MAKE) -j 1 $(ECO2_BUILD_DIR)/pin_order.txt
	$(ECO2_MAKE) -j 1 FLOORPLAN_DATABASE=$(ECO2_BUILD_DIR)/final.odb check-floorplan check-floorplan-bad
	$(ECO2_MAKE) -j 1 check-scan check-scan-bad $(POWER_UP_CI_CHECKS)
	$(ECO2_MAKE) -j 1 equivalence-synthesis equivalence-synthesis-bad
	$(ECO2_MAKE) -j 1 EQUIV_NETLIST=$(ECO2_DIR)/netlist/tge_netlist.v equivalence-layout equivalence-layout-bad
	$(SIGNOFF_CMD) run signoff/tge_eco2.toml --early $(ECO2_BUILD_DIR)/final.def

# Release run: from a clean checkout, releases 1.0 (r09), 1.1 (e1) and 2.0
# (g4) are rebuilt to the layouts of their release notes, and release 2.1
# (g5) is built with its views, signed off whole and checked by every project
# check. Each check runs even when an earlier one fails, and the target fails
# unless the sign-off ends in SIGNOFF PASS and every check passes.
# SIGNOFF_FLAGS passes --release or --record to the sign-off.
PROJECT_CHECKS = check-route check-route-bad check-floorplan check-floorplan-bad netlist-checks \
                 layout-checks layout-checks-bad equivalence equivalence-bad ageing \
                 check-liberty check-liberty-bad check-handoff-sdc check-handoff-sdc-bad derate-bad
SIGNOFF_FLAGS ?=

released-layouts:
	$(MAKE) final eco1 gated
	sha256sum -c runs/released_layouts.sha256

signoff: released-layouts
	$(MAKE) eco2-views
	$(SIGNOFF_CMD) run signoff/tge_eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff_eco2.log
	@status=0; for check in $(ECO2_CHECKS); do \
	    $(MAKE) $$check || { echo "signoff: $$check failed"; status=1; }; done; \
	tail -n 1 build/signoff_eco2.log | grep -q "SIGNOFF PASS" || { echo "signoff: the sign-off of release 2.1 did not pass"; status=1; }; \
	exit $$status

# Sign-off of the released layouts again, outside the release run
resign-1.0:
	$(MAKE) final views
	$(SIGNOFF_CMD) run signoff/tge.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff.log
	@status=0; for check in $(PROJECT_CHECKS); do \
	    $(MAKE) $$check || { echo "resign-1.0: $$check failed"; status=1; }; done; \
	tail -n 1 build/signoff.log | grep -q "SIGNOFF PASS" || { echo "resign-1.0: the sign-off did not pass"; status=1; }; \
	exit $$status

resign-1.1:
	$(MAKE) final views eco1 eco1-views
	$(SIGNOFF_CMD) run signoff/tge_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff_eco1.log
	@status=0; for check in $(ECO1_CHECKS); do \
	    $(MAKE) $$check || { echo "resign-1.1: $$check failed"; status=1; }; done; \
	tail -n 1 build/signoff_eco1.log | grep -q "SIGNOFF PASS" || { echo "resign-1.1: the sign-off did not pass"; status=1; }; \
	exit $$status

resign-2.0:
	$(MAKE) final eco1 gated-views
	$(SIGNOFF_CMD) run signoff/tge_gated.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff_gated.log
	@status=0; for check in $(GATED_CHECKS); do \
	    $(MAKE) $$check || { echo "resign-2.0: $$check failed"; status=1; }; done; \
	tail -n 1 build/signoff_gated.log | grep -q "SIGNOFF PASS" || { echo "resign-2.0: the sign-off did not pass"; status=1; }; \
	exit $$status

.PHONY: synth floorplan place pin-order cts global-route route final check-floorplan check-floorplan-bad early eco1-early \
        validate ci ci-rtl ci-layout released-layouts signoff resign-1.0 resign-1.1 resign-2.0 pnr-script
