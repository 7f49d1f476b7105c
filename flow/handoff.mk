# Hand-off views of both levels in both revisions, into build/handoff/<revision>/<level>/, with a
# manifest. The views come from the built stages through their own rules (the layout stages, the
# slice abstract, the GDS streams, the ECO stage), which rerun only when their inputs' content
# changes; the views written here follow the same fingerprints. Read by the Makefile after BUILD
# and the levels' folders are set. Nothing here is committed.

.PHONY: handoff handoff-eco-stage handoff-test

HANDOFF_OUT := build/handoff
ECO_TOP = $(ECO_OUT)/kells_fra

# Set by make release: the manifest then needs each covering sign-off run to have passed at release
HANDOFF_RELEASE ?=

# The checks' own test first: each passes a sound input and fails each bad one
handoff: handoff-test $(HANDOFF_OUT)/manifest.tsv

handoff-test:
	@python3 scripts/handoff_test.py > $(BUILD)/handoff_test.log 2>&1 || { cat $(BUILD)/handoff_test.log; exit 1; }
	@tail -1 $(BUILD)/handoff_test.log

# ---------------------------------------------------------------- ECO stage

# The ECO stage's rules (scripts/eco.mk) always run. Here they run only when the record of the
# inputs and outputs of their last run differs from the files now; without a record, outputs newer
# than every input with a passed netlist proof count as built from them, as make signoff leaves them.
ECO_STAGE_INPUTS = $(SLICE_OUT)/6_final.odb $(SLICE_OUT)/6_final.def $(SLICE_OUT)/synth/synth.v $(TOP_OUT)/6_final.def \
	$(SLICE_FILES) $(ECO_PATCHES) designs/kells_slice_eco.json constraints/kells_slice_func.sdc tools/synth.tcl \
	flow/kit.mk flow/kells_slice/eco.tcl flow/kells_slice/setup.tcl $(FLOW_LIBS) flow/gds.py flow/abstract.tcl \
	flow/band_metal.py scripts/eco.mk tools/eco.mk
ECO_STAGE_OUTPUTS = $(ECO_SLICE)/6_final.odb $(ECO_SLICE)/6_final.def $(ECO_SLICE)/6_final.v $(ECO_SLICE)/6_final.proof.v \
	$(ECO_SLICE)/6_final.gds $(ECO_SLICE)/abstract/kells_slice.lef $(ECO_SLICE)/abstract/kells_slice_ss.lib \
	$(ECO_SLICE)/abstract/kells_slice_tt.lib $(ECO_SLICE)/abstract/kells_slice_ff.lib $(ECO_TOP)/6_final.gds
eco_stage_record = python3 scripts/handoff.py stage --record $(ECO_SLICE)/handoff.record \
	--proof $(ECO_SLICE)/netlist_proof/status --inputs $(ECO_STAGE_INPUTS) --outputs $(ECO_STAGE_OUTPUTS)

# Three lines, so that make -n, which runs the line with $(MAKE), only prints the stage and writes
# no record
handoff-eco-stage: $(SLICE_OUT)/6_final.odb $(TOP_OUT)/6_final.odb
	@mkdir -p $(ECO_SLICE)
	@if $(eco_stage_record); then touch $(ECO_SLICE)/handoff.current; else rm -f $(ECO_SLICE)/handoff.current; fi
	@test -f $(ECO_SLICE)/handoff.current \
	|| $(MAKE) --no-print-directory eco-layout eco-netlist-proof eco-gds eco-abstract eco-top-gds
	@test -f $(ECO_SLICE)/handoff.current || $(eco_stage_record) --write

# The stage's outputs are current once it has run or been found current
$(ECO_STAGE_OUTPUTS): handoff-eco-stage ;

# ---------------------------------------------------------------- views written here

# Parasitics of each routed level, by the flat check's own extraction (scripts/flat.mk), which then
# reads them too. ASAP7 has one set of extraction rules, so one extraction serves every corner.
$(SLICE_OUT)/spef.inputs: $(SLICE_OUT)/6_final.odb FORCE
	$(call fingerprint,$< flow/spef.tcl)

$(SLICE_OUT)/6_final.spef: $(SLICE_OUT)/spef.inputs
	@$(call flat_extract,$(SLICE_OUT),$@,$(SLICE_OUT)/6_final.spef.log)

$(TOP_OUT)/spef.inputs: $(TOP_OUT)/6_final.odb FORCE
	$(call fingerprint,$< flow/spef.tcl)

$(TOP_OUT)/6_final.spef: $(TOP_OUT)/spef.inputs
	@$(call flat_extract,$(TOP_OUT),$@,$(TOP_OUT)/6_final.spef.log)

$(ECO_SLICE)/spef.inputs: $(ECO_SLICE)/6_final.odb FORCE
	$(call fingerprint,$< flow/spef.tcl)

$(ECO_SLICE)/6_final.spef: $(ECO_SLICE)/spef.inputs
	@$(call flat_extract,$(ECO_SLICE),$@,$(ECO_SLICE)/6_final.spef.log)

# Netlists with supply connections, for a check of the GDS against the netlist
$(SLICE_OUT)/handoff/pwr.inputs: $(SLICE_OUT)/6_final.odb FORCE
	$(call fingerprint,$< flow/handoff_netlist.tcl)

$(SLICE_OUT)/handoff/kells_slice.pwr.v: $(SLICE_OUT)/handoff/pwr.inputs
	@echo "layout: $@"
	@$(layout_env) FLOW_OUT=$(SLICE_OUT) FLOW_NETLIST_OUT=$@ $(call handoff_session,flow/handoff_netlist.tcl,$(@D)/pwr.log)

$(TOP_OUT)/handoff/pwr.inputs: $(TOP_OUT)/6_final.odb FORCE
	$(call fingerprint,$< $(SLICE_ABSTRACT) flow/handoff_netlist.tcl)

$(TOP_OUT)/handoff/kells_fra.pwr.v: $(TOP_OUT)/handoff/pwr.inputs
	@echo "layout: $@"
	@$(layout_env) $(top_env) FLOW_OUT=$(TOP_OUT) FLOW_NETLIST_OUT=$@ $(call handoff_session,flow/handoff_netlist.tcl,$(@D)/pwr.log)

$(ECO_SLICE)/handoff/pwr.inputs: $(ECO_SLICE)/6_final.odb FORCE
	$(call fingerprint,$< flow/handoff_netlist.tcl)

$(ECO_SLICE)/handoff/kells_slice.pwr.v: $(ECO_SLICE)/handoff/pwr.inputs
	@echo "layout: $@"
	@$(layout_env) FLOW_OUT=$(ECO_SLICE) FLOW_NETLIST_OUT=$@ $(call handoff_session,flow/handoff_netlist.tcl,$(@D)/pwr.log)

# Slice views that the eco top's sessions read in place of the base slice's
ECO_SLICE_ABSTRACT = $(ECO_SLICE)/abstract/kells_slice.lef
eco_top_env = FLOW_BLOCK_LEFS=$(ECO_SLICE_ABSTRACT) FLOW_BLOCK_LIBS_SS=$(ECO_SLICE)/abstract/kells_slice_ss.lib \
	FLOW_BLOCK_LIBS_FF=$(ECO_SLICE)/abstract/kells_slice_ff.lib FLOW_BLOCK_LIBS_TT=$(ECO_SLICE)/abstract/kells_slice_tt.lib

# The top's abstract for the chip, one session per corner: $(call top_views,VIEW_DIR,SLICE_VIEWS_ENV)
top_views = for corner in ss tt ff; do \
	    echo "layout: top abstract $$corner in $(1)"; \
	    $(layout_env) $(2) FLOW_OUT=$(TOP_OUT) FLOW_BLOCK_DIR=flow/kells_fra FLOW_CORNER=$$corner \
	    FLOW_SDC=constraints/kells_fra_func.sdc FLOW_VIEW_DIR=$(1) \
	    $(call handoff_session,flow/top_abstract.tcl,$(1)/$$corner.log) || exit 1; \
	done; \
	python3 scripts/handoff.py libs --ss $(1)/kells_fra_ss.lib --tt $(1)/kells_fra_tt.lib --ff $(1)/kells_fra_ff.lib

TOP_VIEW_FILES = constraints/kells_fra_func.sdc /opt/signoff/sdc.tcl $(FLOW_LIBS) flow/kells_fra/setup.tcl flow/top_abstract.tcl

$(TOP_OUT)/abstract.inputs: $(TOP_OUT)/6_final.odb $(SLICE_ABSTRACT) FORCE
	$(call fingerprint,$< $(SLICE_ABSTRACT) $(SLICE_VIEWS_SS) $(SLICE_VIEWS_TT) $(SLICE_VIEWS_FF) $(TOP_VIEW_FILES))

$(TOP_OUT)/abstract/kells_fra.lef: $(TOP_OUT)/abstract.inputs
	@mkdir -p $(@D)
	@$(call top_views,$(@D),$(top_env))

$(ECO_TOP)/abstract.inputs: $(TOP_OUT)/6_final.odb $(ECO_SLICE_ABSTRACT) FORCE
	$(call fingerprint,$< $(ECO_SLICE_ABSTRACT) $(ECO_SLICE)/abstract/kells_slice_ss.lib \
	$(ECO_SLICE)/abstract/kells_slice_tt.lib $(ECO_SLICE)/abstract/kells_slice_ff.lib $(TOP_VIEW_FILES))

$(ECO_TOP)/abstract/kells_fra.lef: $(ECO_TOP)/abstract.inputs
	@mkdir -p $(@D)
	@$(call top_views,$(@D),$(eco_top_env))

# One standalone SDC per mode from the final database, each read back on that database against the
# constraint file it came from (and, in func mode, against the final stage's own report when given):
# $(call handoff_sdc,DATABASE_OUT,DESIGN,VIEWS_ENV,SDC_DIR,FINAL_LOG)
handoff_sdc = for mode in func shift; do \
	    source=constraints/$(2)_$$mode.sdc; \
	    out=$(4)/$(2)_$$mode.sdc; \
	    git diff --quiet HEAD -- $$source \
	    || { echo "handoff: $$source differs from the last commit; commit it before the hand-off"; exit 1; }; \
	    changed=$$(git log -1 --abbrev=12 --format=%h -- $$source); \
	    test -n "$$changed" || { echo "handoff: $$source is in no commit"; exit 1; }; \
	    echo "layout: SDC $$out"; \
	    $(layout_env) $(3) FLOW_OUT=$(1) FLOW_BLOCK_DIR=flow/$(2) FLOW_MODE_SDC=$$source FLOW_SDC_OUT=$$out \
	    FLOW_SDC_HEADER="$(2) $$mode mode: built from commit $(handoff_commit); $$source last changed in commit $$changed" \
	    $(call handoff_session,flow/handoff_sdc.tcl,$(4)/$$mode.log) || exit 1; \
	    python3 scripts/handoff.py sdc $$out --source $$source --commit "$(handoff_commit)" || exit 1; \
	    for kind in source written; do \
	        sdc=$$source; \
	        if [ $$kind = written ]; then sdc=$$out; fi; \
	        $(layout_env) $(3) FLOW_OUT=$(1) FLOW_BLOCK_DIR=flow/$(2) FLOW_CHECK_KIND=$$kind FLOW_CHECK_SDC=$$sdc \
	        FLOW_CHECK_OUT=$(4)/$$mode.$$kind.slack \
	        $(call handoff_session,flow/handoff_check_sdc.tcl,$(4)/$$mode.$$kind.log) || exit 1; \
	    done; \
	    final=""; \
	    if [ $$mode = func ] && [ -n "$(5)" ]; then final="--flow-log $(5)"; fi; \
	    python3 scripts/handoff.py slack --source $(4)/$$mode.source.slack --written $(4)/$$mode.written.slack $$final \
	    | tee $(4)/$$mode.readback.txt || exit 1; \
	done

# The built commit, as the manifest names it, in a file that is rewritten only when it changes. Each
# SDC's header names it, so the SDCs' fingerprints read it and the SDCs are written again at a new
# commit.
HANDOFF_COMMIT_FILE = $(BUILD)/handoff.commit

$(HANDOFF_COMMIT_FILE): FORCE
	@mkdir -p $(@D)
	@echo "$(handoff_commit)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

SDC_FILES = /opt/signoff/sdc.tcl $(FLOW_LIBS) flow/handoff_sdc.tcl flow/handoff_check_sdc.tcl scripts/handoff.py \
	$(HANDOFF_COMMIT_FILE)

$(SLICE_OUT)/handoff/sdc.inputs: $(SLICE_OUT)/6_final.odb $(HANDOFF_COMMIT_FILE) FORCE
	$(call fingerprint,$< $(SLICE_OUT)/6_final.log constraints/kells_slice_func.sdc constraints/kells_slice_shift.sdc \
	flow/kells_slice/setup.tcl $(SDC_FILES))

$(SLICE_OUT)/handoff/kells_slice_func.sdc: $(SLICE_OUT)/handoff/sdc.inputs
	@$(call handoff_sdc,$(SLICE_OUT),kells_slice,,$(@D),$(SLICE_OUT)/6_final.log)

$(TOP_OUT)/handoff/sdc.inputs: $(TOP_OUT)/6_final.odb $(SLICE_ABSTRACT) $(HANDOFF_COMMIT_FILE) FORCE
	$(call fingerprint,$< $(TOP_OUT)/6_final.log $(SLICE_ABSTRACT) $(SLICE_VIEWS_SS) $(SLICE_VIEWS_FF) \
	constraints/kells_fra_func.sdc constraints/kells_fra_shift.sdc flow/kells_fra/setup.tcl $(SDC_FILES))

$(TOP_OUT)/handoff/kells_fra_func.sdc: $(TOP_OUT)/handoff/sdc.inputs
	@$(call handoff_sdc,$(TOP_OUT),kells_fra,$(top_env),$(@D),$(TOP_OUT)/6_final.log)

$(ECO_SLICE)/handoff/sdc.inputs: $(ECO_SLICE)/6_final.odb $(HANDOFF_COMMIT_FILE) FORCE
	$(call fingerprint,$< $(ECO_SLICE)/6_final.log constraints/kells_slice_func.sdc constraints/kells_slice_shift.sdc \
	flow/kells_slice/setup.tcl $(SDC_FILES))

$(ECO_SLICE)/handoff/kells_slice_func.sdc: $(ECO_SLICE)/handoff/sdc.inputs
	@$(call handoff_sdc,$(ECO_SLICE),kells_slice,,$(@D),$(ECO_SLICE)/6_final.log)

# The eco top has no final stage of its own: its database is the base top's. Its SDC is read back
# against the constraint file only.
$(ECO_TOP)/handoff/sdc.inputs: $(TOP_OUT)/6_final.odb $(ECO_SLICE_ABSTRACT) $(HANDOFF_COMMIT_FILE) FORCE
	$(call fingerprint,$< $(ECO_SLICE_ABSTRACT) $(ECO_SLICE)/abstract/kells_slice_ss.lib $(ECO_SLICE)/abstract/kells_slice_ff.lib \
	constraints/kells_fra_func.sdc constraints/kells_fra_shift.sdc flow/kells_fra/setup.tcl $(SDC_FILES))

$(ECO_TOP)/handoff/kells_fra_func.sdc: $(ECO_TOP)/handoff/sdc.inputs
	@$(call handoff_sdc,$(TOP_OUT),kells_fra,$(eco_top_env),$(@D),)

# Both modes come out of one rule
$(SLICE_OUT)/handoff/kells_slice_shift.sdc: $(SLICE_OUT)/handoff/kells_slice_func.sdc ;
$(TOP_OUT)/handoff/kells_fra_shift.sdc: $(TOP_OUT)/handoff/kells_fra_func.sdc ;
$(ECO_SLICE)/handoff/kells_slice_shift.sdc: $(ECO_SLICE)/handoff/kells_slice_func.sdc ;
$(ECO_TOP)/handoff/kells_fra_shift.sdc: $(ECO_TOP)/handoff/kells_fra_func.sdc ;

# The timing views and register arrivals of the slice abstracts come out of the LEF's rule
$(SLICE_VIEWS_SS) $(SLICE_VIEWS_TT) $(SLICE_VIEWS_FF) $(SLICE_CLOCKS_SS): $(SLICE_ABSTRACT) ;
$(TOP_OUT)/abstract/kells_fra_ss.lib $(TOP_OUT)/abstract/kells_fra_tt.lib $(TOP_OUT)/abstract/kells_fra_ff.lib: \
	$(TOP_OUT)/abstract/kells_fra.lef ;
$(ECO_TOP)/abstract/kells_fra_ss.lib $(ECO_TOP)/abstract/kells_fra_tt.lib $(ECO_TOP)/abstract/kells_fra_ff.lib: \
	$(ECO_TOP)/abstract/kells_fra.lef ;

# ---------------------------------------------------------------- the hand-off tree

# $(call handoff_copy,DEST,SOURCE,SIGNOFF_CONFIG): a file of the tree, copied from the build; its
# manifest entry names the source and the sign-off configuration whose run covers it
define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	@test -s $$< || { echo "handoff: $$< is missing or empty"; exit 1; }
	@cp $$< $$@.part && mv $$@.part $$@
HANDOFF_FILES += $(1)
HANDOFF_ENTRIES += $(patsubst $(HANDOFF_OUT)/%,%,$(1))=$(2)=$(3)
endef

# $(call handoff_level,REVISION,DESIGN,DATABASE_OUT,GDS,ABSTRACT_DIR,SPEF,VIEW_DIR,SIGNOFF_CONFIG)
define handoff_level
$(call handoff_copy,$(HANDOFF_OUT)/$(1)/$(2)/$(2).odb,$(3)/6_final.odb,$(8))
$(call handoff_copy,$(HANDOFF_OUT)/$(1)/$(2)/$(2).def,$(3)/6_final.def,$(8))
$(call handoff_copy,$(HANDOFF_OUT)/$(1)/$(2)/$(2).gds,$(4),$(8))
$(call handoff_copy,$(HANDOFF_OUT)/$(1)/$(2)/$(2).lef,$(5)/$(2).lef,$(8))
$(foreach corner,ss tt ff,$(call handoff_copy,$(HANDOFF_OUT)/$(1)/$(2)/$(2)_$(corner).lib,$(5)/$(2)_$(corner).lib,$(8))
)
$(call handoff_copy,$(HANDOFF_OUT)/$(1)/$(2)/$(2).v,$(3)/6_final.v,$(8))
$(call handoff_copy,$(HANDOFF_OUT)/$(1)/$(2)/$(2).pwr.v,$(7)/$(2).pwr.v,$(8))
$(foreach corner,ss tt ff,$(call handoff_copy,$(HANDOFF_OUT)/$(1)/$(2)/$(2)_$(corner).spef,$(6),$(8))
)
$(foreach mode,func shift,$(call handoff_copy,$(HANDOFF_OUT)/$(1)/$(2)/$(2)_$(mode).sdc,$(7)/$(2)_$(mode).sdc,$(8))
)
endef

$(eval $(call handoff_level,base,kells_slice,$(SLICE_OUT),$(SLICE_OUT)/6_final.gds,$(SLICE_OUT)/abstract,$(SLICE_OUT)/6_final.spef,$(SLICE_OUT)/handoff,signoff/kells_slice.toml))
$(eval $(call handoff_level,base,kells_fra,$(TOP_OUT),$(TOP_OUT)/6_final.gds,$(TOP_OUT)/abstract,$(TOP_OUT)/6_final.spef,$(TOP_OUT)/handoff,signoff/kells_fra.toml))
$(eval $(call handoff_level,eco,kells_slice,$(ECO_SLICE),$(ECO_SLICE)/6_final.gds,$(ECO_SLICE)/abstract,$(ECO_SLICE)/6_final.spef,$(ECO_SLICE)/handoff,signoff/kells_slice_eco.toml))
# The eco top: the base top's database, netlist and parasitics, with the ECO slice in its GDS and views
$(eval $(call handoff_level,eco,kells_fra,$(TOP_OUT),$(ECO_TOP)/6_final.gds,$(ECO_TOP)/abstract,$(TOP_OUT)/6_final.spef,$(ECO_TOP)/handoff,signoff/kells_fra_eco.toml))

# The eco top's power-connected netlist is the base top's: the top's own cells with the slices as blocks
$(ECO_TOP)/handoff/kells_fra.pwr.v: $(TOP_OUT)/handoff/kells_fra.pwr.v
	@mkdir -p $(@D)
	@cp $< $@

# Pin sides and layers of the abstracts (KELLS-FRA integration notes, "Hand-off views"): the slice's on its north edge on M5 with
# its supply on its M6 straps; the top's ingress on the west and egress on the east edge on M4 and M6,
# the rest on the south edge on M7, and its supply as one bump port on M9 for each of the 14 bump
# sites of each net
# The slice's edge rails and the supply via landings on them reach 23 nm past its south and
# north edges (M5 landings; M1 and M2 rails 9 nm), read from its routed GDS; the abstract's
# obstructions of that metal carry a margin of 6 nm more (flow/edge_metal.py)
SLICE_LEF_RULES := --edge 'N:*:M5' --supply-layer M6 --rail-overhang 0.029
TOP_LEF_RULES := --edge 'W:ig*:M4,M6' --edge 'E:eg*:M4,M6' --edge 'S:*:M7' --bumps VDD:14 --bumps VSS:14

handoff_commit = $(shell git rev-parse --short=12 HEAD)$(shell git diff --quiet HEAD || echo +modified)

$(HANDOFF_OUT)/manifest.tsv: $(HANDOFF_FILES) FORCE
	@for revision in base eco; do \
	    python3 scripts/handoff.py lef $(HANDOFF_OUT)/$$revision/kells_slice/kells_slice.lef $(SLICE_LEF_RULES) || exit 1; \
	    python3 scripts/handoff.py lef $(HANDOFF_OUT)/$$revision/kells_fra/kells_fra.lef $(TOP_LEF_RULES) || exit 1; \
	    for design in kells_slice kells_fra; do \
	        folder=$(HANDOFF_OUT)/$$revision/$$design; \
	        python3 scripts/handoff.py libs --ss $$folder/$${design}_ss.lib --tt $$folder/$${design}_tt.lib \
	        --ff $$folder/$${design}_ff.lib || exit 1; \
	    done; \
	done
	@python3 scripts/handoff.py manifest --root $(HANDOFF_OUT) --out $@ --commit "$(handoff_commit)" \
	    $(addprefix --entry ,$(HANDOFF_ENTRIES)) $(if $(HANDOFF_RELEASE),--require-release)
