# Hand-off SPEF of the final levels, and flat timing of the top with its slices

.PHONY: spef flat-timing

FLAT_OUT = $(BUILD)/checks/flat

# Clock limits of the specification (architecture, "Clock tree"), over all flops of the flat layout
FLAT_INSERTION_LIMIT := 595
FLAT_SKEW_LIMIT := 100

# Drivers with loads but without parasitics that a design may have; those of nets without a load
# (tie cells and unused outputs) are listed and allowed
FLAT_UNANNOTATED_LIMIT := 0

# $(call flat_need,FILES): stop with a message for each missing input
flat_need = for file in $(1); do \
	    if [ ! -f $$file ]; then echo "flat: $$file is missing; build that level's final layout first"; exit 1; fi; \
	done

# $(call flat_extract,LEVEL_OUT,SPEF,LOG)
flat_extract = echo "flat: SPEF $(2)"; \
	$(layout_env) FLOW_OUT=$(1) FLOW_SPEF=$(2) $(call flat_session,flow/spef.tcl,$(3)) \
	|| { tail -20 $(3); exit 1; }

spef:
	@$(call flat_need,$(SLICE_OUT)/6_final.odb $(TOP_OUT)/6_final.odb)
	@$(call flat_extract,$(SLICE_OUT),$(SLICE_OUT)/6_final.spef,$(SLICE_OUT)/6_final.spef.log)
	@$(call flat_extract,$(TOP_OUT),$(TOP_OUT)/6_final.spef,$(TOP_OUT)/6_final.spef.log)

# $(call flat_spef,LEVEL_OUT,NAME): the level's SPEF for the flat run, named in FLAT_OUT/NAME.spef.path.
# The hand-off view is read where it is newer than the routed database; otherwise the run extracts
# its own copy under FLAT_OUT, so that a frozen layout is never written to.
flat_spef = if [ $(1)/6_final.spef -nt $(1)/6_final.odb ]; then \
	    echo $(1)/6_final.spef > $(FLAT_OUT)/$(2).spef.path; \
	else \
	    $(call flat_extract,$(1),$(FLAT_OUT)/$(2).spef,$(FLAT_OUT)/$(2).spef.log); \
	    echo $(FLAT_OUT)/$(2).spef > $(FLAT_OUT)/$(2).spef.path; \
	fi

# One session a mode and corner: func and shift, each at SS and then FF. All run, and the target
# fails if any verdict does.
flat-timing:
	@$(call flat_need,$(SLICE_OUT)/6_final.odb $(TOP_OUT)/6_final.odb $(SLICE_OUT)/6_final.v $(TOP_OUT)/6_final.v)
	@mkdir -p $(FLAT_OUT)
	@$(call flat_spef,$(SLICE_OUT),kells_slice)
	@$(call flat_spef,$(TOP_OUT),kells_fra)
	@failed=0; \
	for run in func:ss func:ff shift:ss shift:ff; do \
	    mode=$${run%:*}; corner=$${run#*:}; name=$${mode}_$$corner; \
	    echo "flat: timing of $$mode at $$corner"; \
	    $(layout_env) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORT=$(FLAT_OUT)/flat_$$name.rpt \
	    FLAT_TOP_NETLIST=$(TOP_OUT)/6_final.v FLAT_SLICE_NETLIST=$(SLICE_OUT)/6_final.v \
	    FLAT_TOP_SPEF=$$(cat $(FLAT_OUT)/kells_fra.spef.path) FLAT_SLICE_SPEF=$$(cat $(FLAT_OUT)/kells_slice.spef.path) \
	    FLAT_SDC=constraints/kells_fra_$$mode.sdc FLAT_INSERTION_LIMIT=$(FLAT_INSERTION_LIMIT) \
	    FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) \
	    $(call flat_session,scripts/flat_timing.tcl,$(FLAT_OUT)/flat_$$name.log) || failed=1; \
	    if ! grep -q "^flat: [A-Z]* \(PASS\|FAIL\)" $(FLAT_OUT)/flat_$$name.log; then \
	        tail -20 $(FLAT_OUT)/flat_$$name.log; echo "flat: $$name session ended without a verdict"; failed=1; \
	    fi; \
	    grep "^flat: [A-Z]* \(PASS\|FAIL\)" $(FLAT_OUT)/flat_$$name.log; \
	    other=$$($(call flat_other_messages,$(FLAT_OUT)/flat_$$name.log)); \
	    if [ -n "$$other" ]; then \
	        echo "$$other" | head -5; echo "flat: $$name session gave unexpected messages"; failed=1; \
	    fi; \
	    echo "flat: $$name session $$(cat $(FLAT_OUT)/flat_$$name.log.time | tail -1)"; \
	done; \
	echo "flat: reports in $(FLAT_OUT)"; \
	test $$failed -eq 0
