# KELLS-FRA build: synthesis, layout stages, checks and sign-off runs for both levels.
# A stage reruns only when the content of one of its inputs changes (see fingerprint below).

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

FLOW_HOME ?= /opt/orfs/flow
include flow/kit.mk
include tools/tools.mk

# Rules and tool macros of the project's own checks
include $(filter-out tools/tools.mk,$(wildcard tools/*.mk))
include $(wildcard scripts/*.mk)
include model/model.mk

BUILD := build/flow

# The stand-in slice (STANDIN=1) is a throwaway netlist with the real ports and macros, for
# floorplan work before the RTL reads cleanly; it lives under build/ and is never committed.
ifeq ($(STANDIN),1)
SLICE_OUT := $(BUILD)/standin/kells_slice
SLICE_FILES := $(sort $(wildcard rtl/common/*.v)) $(BUILD)/standin/kells_slice_standin.v
SLICE_CELL_AREA := 3400
else
SLICE_OUT := $(BUILD)/kells_slice
SLICE_FILES = $(shell python3 scripts/design_files.py designs/kells_slice.json)
endif
TOP_OUT := $(BUILD)/kells_fra
TOP_FILES = $(shell python3 scripts/design_files.py designs/kells_fra.json)

FLOW_LIBS := $(wildcard flow/lib/*.tcl) $(LAYOUT_HOOKS)

# $(call fingerprint,FILES): rewrite $@ only when the checksums of FILES change, so that a rebuilt
# input with the same content reruns nothing
define fingerprint
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@echo "$(LAYOUT_THREADS) $(SYNTH_THREADS)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

KIT_LEFS := $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)

# GDS of a final DEF: $(call stream,DEF,GDS,LEFS,BLOCK_GDS,LOG). The SRAM macros have no layout in
# the kit and stay empty cells.
stream = klayout -zz -r flow/gds.py -rd def=$(1) -rd out=$(2) -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	-rd lefs="$(3)" -rd gds="$(KIT_GDS)" -rd empty="fakeram_*" -rd blocks="$(4)" > $(5) 2>&1 \
	|| { tail -20 $(5); exit 1; }; tail -1 $(5)

# A routed block's own metal in its pin-access band, into its abstract: $(call band_metal,GDS,LEF)
band_metal = klayout -zz -r flow/band_metal.py -rd gds=$(1) -rd lef=$(2) -rd setup=flow/kells_slice/setup.tcl

# A routed block's metal beyond its outline, into its abstract: $(call edge_metal,GDS,LEF)
edge_metal = klayout -zz -r flow/edge_metal.py -rd gds=$(1) -rd lef=$(2)

# Environment of every layout session
layout_env = FLOW_PLATFORM=$(PLATFORM_DIR) \
	FLOW_TECH_LEF=$(KIT_TECH_LEF) \
	FLOW_CELL_LEFS="$(KIT_CELL_LEFS)" \
	FLOW_MACRO_LEFS="$(KIT_MACRO_LEFS)" \
	FLOW_LIBS_SS="$(KIT_LIBS_SS)" \
	FLOW_LIBS_FF="$(KIT_LIBS_FF)" \
	FLOW_LIBS_TT="$(KIT_LIBS_TT)" \
	FLOW_MACRO_LIBS="$(KIT_MACRO_LIBS)" \
	FLOW_DONT_USE="$(DONT_USE_CELLS)" \
	FLOW_HOLD_CELLS="$(HOLD_CELLS)"

.PHONY: runs-pictures runs-congestion all slice slice-final top top-final ci congestion early early-slice early-top check-floorplan check-floorplan-top equivalence equivalence-mutant pictures clean signoff-design-slice signoff-design-top FORCE
FORCE:

all: slice top

# ---------------------------------------------------------------- slice

slice: $(SLICE_OUT)/3_place.odb $(SLICE_OUT)/reports/3_place.shift.timing.rpt

slice-final: $(SLICE_OUT)/6_final.gds $(SLICE_OUT)/abstract/kells_slice.lef

$(SLICE_OUT)/synth.inputs: FORCE
	$(call fingerprint,$(SLICE_FILES) constraints/kells_slice_func.sdc tools/synth.tcl flow/kit.mk)

$(SLICE_OUT)/synth/synth.v: $(SLICE_OUT)/synth.inputs
	@mkdir -p $(@D)
	@printf '%s\n' $(SLICE_FILES) > $(SLICE_OUT)/files.f
	@echo "synthesis: $@"
	@$(call synthesize,kells_slice,$(SLICE_OUT)/files.f,constraints/kells_slice_func.sdc,$(@D),,)
	@$(call synth_summary,$(@D)/synth.log)

$(SLICE_OUT)/floorplan.inputs: $(SLICE_OUT)/synth/synth.v FORCE
	$(call fingerprint,$< constraints/kells_slice_func.sdc $(FLOW_LIBS) flow/kells_slice/setup.tcl flow/kells_slice/floorplan.tcl)

$(SLICE_OUT)/2_floorplan.odb: $(SLICE_OUT)/floorplan.inputs
	@echo "layout: $@"
	@$(layout_env) FLOW_OUT=$(SLICE_OUT) FLOW_BLOCK_DIR=flow/kells_slice FLOW_NETLIST=$(SLICE_OUT)/synth/synth.v \
	FLOW_SDC=constraints/kells_slice_func.sdc $(if $(SLICE_CELL_AREA),FLOW_CELL_AREA=$(SLICE_CELL_AREA)) \
	$(call layout,flow/kells_slice/floorplan.tcl,$(SLICE_OUT)/2_floorplan.log)

$(SLICE_OUT)/place.inputs: $(SLICE_OUT)/2_floorplan.odb FORCE
	$(call fingerprint,$< constraints/kells_slice_func.sdc $(FLOW_LIBS) flow/kells_slice/setup.tcl flow/place.tcl)

$(SLICE_OUT)/3_place.odb: $(SLICE_OUT)/place.inputs
	@echo "layout: $@"
	@$(layout_env) FLOW_OUT=$(SLICE_OUT) FLOW_BLOCK_DIR=flow/kells_slice \
	FLOW_SDC=constraints/kells_slice_func.sdc \
	$(call layout,flow/place.tcl,$(SLICE_OUT)/3_place.log)

# Placed timing in shift mode, in a session of its own
$(SLICE_OUT)/reports/3_place.shift.timing.rpt: $(SLICE_OUT)/3_place.odb constraints/kells_slice_shift.sdc flow/report_mode.tcl
	@echo "layout: $@"
	@$(layout_env) FLOW_OUT=$(SLICE_OUT) FLOW_BLOCK_DIR=flow/kells_slice FLOW_STAGE=3_place FLOW_MODE=shift \
	FLOW_SDC=constraints/kells_slice_func.sdc FLOW_MODE_SDC=constraints/kells_slice_shift.sdc \
	$(call layout,flow/report_mode.tcl,$(SLICE_OUT)/3_place.shift.log)

$(SLICE_OUT)/clock.inputs: $(SLICE_OUT)/3_place.odb FORCE
	$(call fingerprint,$< constraints/kells_slice_func.sdc $(FLOW_LIBS) flow/kells_slice/setup.tcl flow/kells_slice/clock.tcl)

$(SLICE_OUT)/4_cts.odb: $(SLICE_OUT)/clock.inputs
	@echo "layout: $@"
	@$(layout_env) FLOW_OUT=$(SLICE_OUT) FLOW_BLOCK_DIR=flow/kells_slice \
	FLOW_SDC=constraints/kells_slice_func.sdc \
	$(call layout,flow/kells_slice/clock.tcl,$(SLICE_OUT)/4_cts.log)

$(SLICE_OUT)/grt.inputs: $(SLICE_OUT)/4_cts.odb FORCE
	$(call fingerprint,$< constraints/kells_slice_func.sdc $(FLOW_LIBS) flow/kells_slice/setup.tcl flow/route.tcl)

$(SLICE_OUT)/5_1_global_route.odb: $(SLICE_OUT)/grt.inputs
	@echo "layout: $@"
	@$(layout_env) FLOW_OUT=$(SLICE_OUT) FLOW_BLOCK_DIR=flow/kells_slice FLOW_STAGE=5_1_global_route \
	FLOW_SDC=constraints/kells_slice_func.sdc \
	$(call layout,flow/route.tcl,$(SLICE_OUT)/5_1_global_route.log)

$(SLICE_OUT)/route.inputs: $(SLICE_OUT)/5_1_global_route.odb FORCE
	$(call fingerprint,$< constraints/kells_slice_func.sdc $(FLOW_LIBS) flow/kells_slice/setup.tcl flow/route.tcl)

$(SLICE_OUT)/5_2_route.odb: $(SLICE_OUT)/route.inputs
	@echo "layout: $@"
	@$(layout_env) FLOW_OUT=$(SLICE_OUT) FLOW_BLOCK_DIR=flow/kells_slice FLOW_STAGE=5_2_route \
	FLOW_SDC=constraints/kells_slice_func.sdc \
	$(call layout,flow/route.tcl,$(SLICE_OUT)/5_2_route.log)

$(SLICE_OUT)/final.inputs: $(SLICE_OUT)/5_2_route.odb FORCE
	$(call fingerprint,$< constraints/kells_slice_func.sdc $(FLOW_LIBS) flow/kells_slice/setup.tcl flow/final.tcl)

$(SLICE_OUT)/6_final.odb: $(SLICE_OUT)/final.inputs
	@echo "layout: $@"
	@$(layout_env) FLOW_OUT=$(SLICE_OUT) FLOW_BLOCK_DIR=flow/kells_slice \
	FLOW_SDC=constraints/kells_slice_func.sdc \
	$(call layout,flow/final.tcl,$(SLICE_OUT)/6_final.log)

$(SLICE_OUT)/6_final.gds: $(SLICE_OUT)/6_final.odb flow/gds.py
	@echo "gds: $@"
	@$(call stream,$(SLICE_OUT)/6_final.def,$@,$(KIT_LEFS),,$(SLICE_OUT)/6_final.gds.log)

# Abstract of the slice for the top: LEF and one timing view per corner, each written in a session
# of its own. It is taken from the routed slice; CI, whose flow ends at placement, takes it from the
# placed slice (ABSTRACT_STAGE=3_place).
ABSTRACT_STAGE ?= 6_final

# The routed slice's metal in the pin-access band (band_metal) and beyond its outline (edge_metal)
# goes into the LEF from its GDS; a placed slice has no routed metal, and the top's flow ends at
# placement where the placed slice's abstract is used.
ABSTRACT_BAND_GDS = $(if $(filter 6_final,$(ABSTRACT_STAGE)),$(SLICE_OUT)/6_final.gds)

$(SLICE_OUT)/abstract.inputs: $(SLICE_OUT)/$(ABSTRACT_STAGE).odb $(ABSTRACT_BAND_GDS) FORCE
	$(call fingerprint,$< constraints/kells_slice_func.sdc $(FLOW_LIBS) flow/kells_slice/setup.tcl flow/abstract.tcl \
	$(if $(ABSTRACT_BAND_GDS),flow/band_metal.py flow/edge_metal.py))

$(SLICE_OUT)/abstract/kells_slice.lef: $(SLICE_OUT)/abstract.inputs
	@mkdir -p $(@D)
	@for corner in ss tt ff; do \
	echo "layout: abstract $$corner"; \
	$(layout_env) FLOW_OUT=$(SLICE_OUT) FLOW_BLOCK_DIR=flow/kells_slice FLOW_STAGE=$(ABSTRACT_STAGE) FLOW_CORNER=$$corner \
	FLOW_SDC=constraints/kells_slice_func.sdc \
	$(call layout,flow/abstract.tcl,$(SLICE_OUT)/abstract/$$corner.log) || exit 1; \
	done
	$(if $(ABSTRACT_BAND_GDS),@$(call band_metal,$(ABSTRACT_BAND_GDS),$@))
	$(if $(ABSTRACT_BAND_GDS),@$(call edge_metal,$(ABSTRACT_BAND_GDS),$@))

# ---------------------------------------------------------------- top

SLICE_ABSTRACT := $(SLICE_OUT)/abstract/kells_slice.lef
SLICE_VIEWS_SS := $(SLICE_OUT)/abstract/kells_slice_ss.lib
SLICE_VIEWS_TT := $(SLICE_OUT)/abstract/kells_slice_tt.lib
SLICE_VIEWS_FF := $(SLICE_OUT)/abstract/kells_slice_ff.lib
SLICE_CLOCKS_SS := $(SLICE_OUT)/abstract/kells_slice_ss.clock

top: $(TOP_OUT)/3_place.odb $(TOP_OUT)/reports/3_place.shift.timing.rpt

top-final: $(TOP_OUT)/6_final.gds

$(TOP_OUT)/synth.inputs: $(SLICE_ABSTRACT) FORCE
	$(call fingerprint,$(TOP_FILES) $(SLICE_VIEWS_SS) constraints/kells_fra_func.sdc tools/synth.tcl flow/kit.mk)

$(TOP_OUT)/synth/synth.v: $(TOP_OUT)/synth.inputs
	@mkdir -p $(@D)
	@printf '%s\n' $(TOP_FILES) > $(TOP_OUT)/files.f
	@echo "synthesis: $@"
	@$(call synthesize,kells_fra,$(TOP_OUT)/files.f,constraints/kells_fra_func.sdc,$(@D),kells_slice,$(SLICE_VIEWS_SS))
	@$(call synth_summary,$(@D)/synth.log)

top_env = FLOW_BLOCK_LEFS=$(SLICE_ABSTRACT) FLOW_BLOCK_LIBS_SS=$(SLICE_VIEWS_SS) FLOW_BLOCK_LIBS_FF=$(SLICE_VIEWS_FF) \
	FLOW_BLOCK_LIBS_TT=$(SLICE_VIEWS_TT) FLOW_BLOCK_CLOCKS_SS=$(SLICE_CLOCKS_SS)

$(TOP_OUT)/floorplan.inputs: $(TOP_OUT)/synth/synth.v FORCE
	$(call fingerprint,$< $(SLICE_ABSTRACT) constraints/kells_fra_func.sdc $(FLOW_LIBS) flow/kells_fra/setup.tcl flow/kells_fra/floorplan.tcl)

$(TOP_OUT)/2_floorplan.odb: $(TOP_OUT)/floorplan.inputs
	@echo "layout: $@"
	@$(layout_env) $(top_env) FLOW_OUT=$(TOP_OUT) FLOW_BLOCK_DIR=flow/kells_fra FLOW_NETLIST=$(TOP_OUT)/synth/synth.v \
	FLOW_SDC=constraints/kells_fra_func.sdc \
	$(call layout,flow/kells_fra/floorplan.tcl,$(TOP_OUT)/2_floorplan.log)

$(TOP_OUT)/place.inputs: $(TOP_OUT)/2_floorplan.odb FORCE
	$(call fingerprint,$< $(SLICE_VIEWS_SS) $(SLICE_VIEWS_FF) constraints/kells_fra_func.sdc $(FLOW_LIBS) flow/kells_fra/setup.tcl flow/place.tcl)

$(TOP_OUT)/3_place.odb: $(TOP_OUT)/place.inputs
	@echo "layout: $@"
	@$(layout_env) $(top_env) FLOW_OUT=$(TOP_OUT) FLOW_BLOCK_DIR=flow/kells_fra \
	FLOW_SDC=constraints/kells_fra_func.sdc \
	$(call layout,flow/place.tcl,$(TOP_OUT)/3_place.log)

# Placed timing in shift mode, in a session of its own
$(TOP_OUT)/reports/3_place.shift.timing.rpt: $(TOP_OUT)/3_place.odb constraints/kells_fra_shift.sdc flow/report_mode.tcl
	@echo "layout: $@"
	@$(layout_env) $(top_env) FLOW_OUT=$(TOP_OUT) FLOW_BLOCK_DIR=flow/kells_fra FLOW_STAGE=3_place FLOW_MODE=shift \
	FLOW_SDC=constraints/kells_fra_func.sdc FLOW_MODE_SDC=constraints/kells_fra_shift.sdc \
	$(call layout,flow/report_mode.tcl,$(TOP_OUT)/3_place.shift.log)

$(TOP_OUT)/clock.inputs: $(TOP_OUT)/3_place.odb FORCE
	$(call fingerprint,$< $(SLICE_VIEWS_SS) $(SLICE_VIEWS_FF) $(SLICE_CLOCKS_SS) constraints/kells_fra_func.sdc $(FLOW_LIBS) flow/kells_fra/setup.tcl flow/kells_fra/clock.tcl)

$(TOP_OUT)/4_cts.odb: $(TOP_OUT)/clock.inputs
	@echo "layout: $@"
	@$(layout_env) $(top_env) FLOW_OUT=$(TOP_OUT) FLOW_BLOCK_DIR=flow/kells_fra \
	FLOW_SDC=constraints/kells_fra_func.sdc \
	$(call layout,flow/kells_fra/clock.tcl,$(TOP_OUT)/4_cts.log)

$(TOP_OUT)/grt.inputs: $(TOP_OUT)/4_cts.odb FORCE
	$(call fingerprint,$< $(SLICE_VIEWS_SS) $(SLICE_VIEWS_FF) constraints/kells_fra_func.sdc $(FLOW_LIBS) flow/kells_fra/setup.tcl flow/route.tcl)

$(TOP_OUT)/5_1_global_route.odb: $(TOP_OUT)/grt.inputs
	@echo "layout: $@"
	@$(layout_env) $(top_env) FLOW_OUT=$(TOP_OUT) FLOW_BLOCK_DIR=flow/kells_fra FLOW_STAGE=5_1_global_route \
	FLOW_SDC=constraints/kells_fra_func.sdc \
	$(call layout,flow/route.tcl,$(TOP_OUT)/5_1_global_route.log)

$(TOP_OUT)/route.inputs: $(TOP_OUT)/5_1_global_route.odb FORCE
	$(call fingerprint,$< $(SLICE_VIEWS_SS) $(SLICE_VIEWS_FF) constraints/kells_fra_func.sdc $(FLOW_LIBS) flow/kells_fra/setup.tcl flow/route.tcl)

$(TOP_OUT)/5_2_route.odb: $(TOP_OUT)/route.inputs
	@echo "layout: $@"
	@$(layout_env) $(top_env) FLOW_OUT=$(TOP_OUT) FLOW_BLOCK_DIR=flow/kells_fra FLOW_STAGE=5_2_route \
	FLOW_SDC=constraints/kells_fra_func.sdc \
	$(call layout,flow/route.tcl,$(TOP_OUT)/5_2_route.log)

$(TOP_OUT)/final.inputs: $(TOP_OUT)/5_2_route.odb FORCE
	$(call fingerprint,$< $(SLICE_VIEWS_SS) $(SLICE_VIEWS_FF) $(SLICE_CLOCKS_SS) constraints/kells_fra_func.sdc $(FLOW_LIBS) flow/kells_fra/setup.tcl flow/final.tcl)

$(TOP_OUT)/6_final.odb: $(TOP_OUT)/final.inputs
	@echo "layout: $@"
	@$(layout_env) $(top_env) FLOW_OUT=$(TOP_OUT) FLOW_BLOCK_DIR=flow/kells_fra \
	FLOW_SDC=constraints/kells_fra_func.sdc \
	$(call layout,flow/final.tcl,$(TOP_OUT)/6_final.log)

# The slice's own GDS goes into the top's
$(TOP_OUT)/6_final.gds: $(TOP_OUT)/6_final.odb $(SLICE_OUT)/6_final.gds flow/gds.py
	@echo "gds: $@"
	@$(call stream,$(TOP_OUT)/6_final.def,$@,$(KIT_LEFS) $(SLICE_ABSTRACT),$(SLICE_OUT)/6_final.gds,$(TOP_OUT)/6_final.gds.log)

# ---------------------------------------------------------------- checks

# Floorplan and scan targets of the placed slice
check-floorplan: $(SLICE_OUT)/3_place.odb
	@for stage in 2_floorplan 3_place; do \
	echo "check_floorplan: $$stage"; \
	$(layout_env) FLOW_OUT=$(SLICE_OUT) FLOW_BLOCK_DIR=flow/kells_slice FLOW_STAGE=$$stage \
	FLOW_SDC=constraints/kells_slice_func.sdc \
	$(call layout,scripts/check_floorplan.tcl,$(SLICE_OUT)/check_$$stage.log) || exit 1; \
	grep -h "^check" $(SLICE_OUT)/check_$$stage.log; \
	done

# Equivalence of the placed slice netlist with the RTL
# Floorplan targets of the placed top
check-floorplan-top: $(TOP_OUT)/3_place.odb
	@$(layout_env) $(top_env) FLOW_OUT=$(TOP_OUT) FLOW_BLOCK_DIR=flow/kells_fra FLOW_STAGE=3_place \
	FLOW_SDC=constraints/kells_fra_func.sdc \
	$(call layout,scripts/check_floorplan_top.tcl,$(TOP_OUT)/check_top_3_place.log) || exit 1; \
	grep -h "^check" $(TOP_OUT)/check_top_3_place.log

equivalence: $(SLICE_OUT)/3_place.odb
	@$(call prove_equal,kells_slice,$(SLICE_OUT),$(SLICE_OUT)/3_place.proof.v,$(SLICE_OUT)/files.f)

# The same proof on a copy of the placed slice netlist with one AND2x2 made an OR2x2, picked by rule
# port-cone from the ring outputs in this netlist (tools/equivalence.mk); passes only on
# NOT-EQUIVALENT, and fails on an equal verdict, no answer or a proof that cannot run.
# EQ_MUTANT_TO=AND2x4_ASAP7_75t_L, a change of drive only, is its bad input and must fail.
# make bench-mutant BENCH_MUTANT=port-cone runs the slice bench on the same change.
equivalence-mutant: $(SLICE_OUT)/3_place.odb
	@$(call prove_mutant,kells_slice,$(SLICE_OUT),$(SLICE_OUT)/3_place.proof.v,$(SLICE_OUT)/files.f)

# Global route of the placed levels, for congestion figures
congestion: $(SLICE_OUT)/3_place.odb $(TOP_OUT)/3_place.odb
	@$(layout_env) FLOW_OUT=$(SLICE_OUT) FLOW_BLOCK_DIR=flow/kells_slice FLOW_STAGE=3_place \
	FLOW_SDC=constraints/kells_slice_func.sdc \
	$(call layout,flow/congestion.tcl,$(SLICE_OUT)/congestion.log)
	@$(layout_env) $(top_env) FLOW_OUT=$(TOP_OUT) FLOW_BLOCK_DIR=flow/kells_fra FLOW_STAGE=3_place \
	FLOW_SDC=constraints/kells_fra_func.sdc \
	$(call layout,flow/congestion.tcl,$(TOP_OUT)/congestion.log)
	@$(call congestion_lines,$(SLICE_OUT)/congestion.log $(TOP_OUT)/congestion.log)

# Congestion maps of the placed levels for runs/, from the reports that 'congestion' writes
runs-congestion: congestion
	@python3 scripts/congestion_map.py --def $(SLICE_OUT)/3_place.def --lef $(KIT_MACRO_LEFS) \
	    --report $(SLICE_OUT)/reports/3_place.congestion.rpt --out runs/kells_slice_congestion.png --scale 3
	@python3 scripts/congestion_map.py --def $(TOP_OUT)/3_place.def --lef $(KIT_MACRO_LEFS) --lef $(SLICE_ABSTRACT) \
	    --report $(TOP_OUT)/reports/3_place.congestion.rpt --out runs/kells_fra_congestion.png --scale 1

# Sign-off runs in early mode on the placed databases
early: early-slice early-top

early-slice: $(SLICE_OUT)/3_place.odb $(SLICE_OUT)/reports/3_place.shift.timing.rpt
	signoff run signoff/kells_slice.toml --early $(SLICE_OUT)/3_place.def --out build/signoff/kells_slice.early

early-top: $(TOP_OUT)/3_place.odb $(TOP_OUT)/reports/3_place.shift.timing.rpt
	signoff run signoff/kells_fra.toml --early $(TOP_OUT)/3_place.def --out build/signoff/kells_fra.early

# Layout pictures of the placed and the final levels
pictures: $(SLICE_OUT)/3_place.png $(TOP_OUT)/3_place.png $(SLICE_OUT)/6_final.png $(TOP_OUT)/6_final.png

$(SLICE_OUT)/%.png: $(SLICE_OUT)/%.def
	@echo "picture: $@"
	@$(layout_env) PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_RESOLUTION=0.1 \
	$(call picture,flow/picture.tcl,$(SLICE_OUT)/$*.picture.log)

$(TOP_OUT)/%.png: $(TOP_OUT)/%.def
	@echo "picture: $@"
	@$(layout_env) $(top_env) PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_RESOLUTION=0.2 \
	$(call picture,flow/picture.tcl,$(TOP_OUT)/$*.picture.log)

# Small pictures of the final levels for runs/ and the README
runs-pictures: $(SLICE_OUT)/3_place.def $(TOP_OUT)/3_place.def $(SLICE_OUT)/6_final.def $(TOP_OUT)/6_final.def
	@$(layout_env) PICTURE_DEF=$(SLICE_OUT)/3_place.def PICTURE_FILE=runs/kells_slice_place.png PICTURE_RESOLUTION=0.4 \
	$(call picture,flow/picture.tcl,$(SLICE_OUT)/runs_picture.log)
	@$(layout_env) $(top_env) PICTURE_DEF=$(TOP_OUT)/3_place.def PICTURE_FILE=runs/kells_fra_place.png PICTURE_RESOLUTION=1.0 \
	$(call picture,flow/picture.tcl,$(TOP_OUT)/runs_picture.log)
	@$(layout_env) PICTURE_DEF=$(SLICE_OUT)/6_final.def PICTURE_FILE=runs/kells_slice_final.png PICTURE_RESOLUTION=0.4 \
	$(call picture,flow/picture.tcl,$(SLICE_OUT)/runs_picture.log)
	@$(layout_env) $(top_env) PICTURE_DEF=$(TOP_OUT)/6_final.def PICTURE_FILE=runs/kells_fra_final.png PICTURE_RESOLUTION=1.0 \
	$(call picture,flow/picture.tcl,$(TOP_OUT)/runs_picture.log)

%.def: %.odb
	@test -f $@

# What CI runs. Every step runs even after one fails, and the last line counts them.
CI_STEPS := signoff-design-slice signoff-design-top signoff-design-eco reset-release ring-check ctx-check fifo-check slice equivalence equivalence-mutant check-floorplan \
	top check-floorplan-top early-slice early-top metal-space-test

ci:
	@passed=0; failed=0; listed=""; \
	for step in $(CI_STEPS); do \
	    echo "ci: $$step"; \
	    if $(MAKE) --no-print-directory ABSTRACT_STAGE=3_place EQ_WALL_S=600 $$step; then passed=$$((passed + 1)); \
	    elif grep -q "^$$step " signoff/pending; then listed="$$listed $$step"; echo "ci: $$step OPEN (a listed miss, see signoff/pending)"; \
	    else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	if [ -n "$$listed" ]; then echo "ci: listed misses:$$listed"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-design-slice:
	signoff run signoff/kells_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff/kells_slice.design

signoff-design-top:
	signoff run signoff/kells_fra.toml --only lock,design,bench,coverage,mutants --out build/signoff/kells_fra.design

# The ECO revision's benches, on the patched copy of the sources
signoff-design-eco: eco-src
	signoff run signoff/kells_slice_eco.toml --only lock,design,bench --out build/signoff/kells_slice_eco.design
	signoff run signoff/kells_fra_eco.toml --only lock,design,bench --out build/signoff/kells_fra_eco.design

# The whole sign-off: both levels from this checkout to GDS, the sign-off command on each (the
# slice first, since the top's levels check reads the slice's run), then the project's own checks.
# Every step runs even after one fails; the last line counts them. A step that fails and has a row
# in signoff/pending is a listed miss, counted apart, as in make ci.
SIGNOFF_STEPS := slice-final top-final signoff-slice signoff-top flat-timing scan-flush idle-power \
	vt-share utilization fourstate eco-layout eco-netlist-proof eco-gds eco-abstract eco-top-gds metal-space \
	signoff-slice-eco signoff-top-eco eco-equivalence eco-equivalence-mutant

.PHONY: signoff signoff-slice signoff-top signoff-slice-eco signoff-top-eco signoff-design-eco release
signoff:
	@passed=0; failed=""; listed=""; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "signoff: $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    elif grep -q "^$$step " signoff/pending; then listed="$$listed $$step"; echo "signoff: $$step OPEN (a listed miss, see signoff/pending)"; \
	    else failed="$$failed $$step"; echo "signoff: $$step FAILED"; fi; \
	done; \
	echo "signoff: $$passed passed, failed:$${failed:- none}, listed misses:$${listed:- none}"; \
	test -z "$$failed"

# Options of the four sign-off runs; make release gives --release
SIGNOFF_RUN_FLAGS ?=

signoff-slice:
	signoff run signoff/kells_slice.toml $(SIGNOFF_RUN_FLAGS)

signoff-top:
	signoff run signoff/kells_fra.toml $(SIGNOFF_RUN_FLAGS)

# The ECO revision: the slice first, since the top's levels check reads the slice's run
signoff-slice-eco:
	signoff run signoff/kells_slice_eco.toml $(SIGNOFF_RUN_FLAGS)

signoff-top-eco:
	signoff run signoff/kells_fra_eco.toml $(SIGNOFF_RUN_FLAGS)

# The release: the whole sign-off with the release bars on each of the four runs, then the hand-off
# (flow/handoff.mk), whose manifest then needs each covering run to have passed at release.
# RELEASE_RUN_FLAGS adds options to the four runs. Sign-off refuses --record with --release: a change
# that moves the figures is recorded first by make signoff SIGNOFF_RUN_FLAGS=--record.
RELEASE_RUN_FLAGS ?=
release:
	@$(MAKE) --no-print-directory signoff SIGNOFF_RUN_FLAGS="--release $(RELEASE_RUN_FLAGS)"
	@$(MAKE) --no-print-directory handoff HANDOFF_RELEASE=1

clean:
	rm -rf $(BUILD)/kells_slice $(BUILD)/kells_fra

# Hand-off views of both levels in both revisions (make handoff)
include flow/handoff.mk
