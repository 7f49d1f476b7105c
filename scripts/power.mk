# Idle power against full load, from the two windows of the block bench's workload run on the
# final netlists of both levels

# The specification's target ("Targets"): standard-cell idle power at most 15% of full load
IDLE_POWER_MAX_PCT := 15

POWER_OUT = $(BUILD)/checks/power

.PHONY: idle-power

# The layouts are inputs, not prerequisites, so that this check never starts the layout flow
idle-power:
	@for file in $(SLICE_OUT)/6_final.v $(SLICE_OUT)/6_final.odb $(TOP_OUT)/6_final.v $(TOP_OUT)/6_final.odb \
	    $(SLICE_ABSTRACT) $(SLICE_VIEWS_TT); do \
	    test -s $$file || { echo "idle-power: missing $$file; build both levels to the final stage first"; exit 1; }; \
	done
	@mkdir -p $(POWER_OUT)
	@$(layout_env) $(top_env) $(power_tools) python3 scripts/idle_power --slice $(SLICE_OUT) --top $(TOP_OUT) \
	    --out $(POWER_OUT) --max-percent $(IDLE_POWER_MAX_PCT) $(IDLE_POWER_OPTIONS)
