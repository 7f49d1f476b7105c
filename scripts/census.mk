# Power and area census of both levels of a built design: power by group at TT in the sign-off
# power workload, macro accesses and register bank writes from the slice workload's counters, and
# the expected savings of macro and bank clock gates

# A build folder with both final layouts and both levels' sign-off runs (parasitics, activity,
# report); make power-census CENSUS_BUILD=/path/to/build reads another checkout's build
CENSUS_BUILD ?= build
CENSUS_RUN ?= census
CENSUS_OUT = $(BUILD)/checks/census

census_slice_env = CENSUS_LEVEL=kells_slice CENSUS_OUT=$(CENSUS_OUT) \
	CENSUS_DB=$(CENSUS_BUILD)/flow/kells_slice/6_final.odb \
	CENSUS_SPEF=$(CENSUS_BUILD)/signoff/kells_slice/parasitics/TT.spef \
	CENSUS_ACTIVITY=$(CENSUS_BUILD)/signoff/kells_slice/activity/activity.tcl \
	CENSUS_LIBS="$(KIT_LIBS_TT)" CENSUS_MACRO_LIBS="$(KIT_MACRO_LIBS)"

census_top_env = CENSUS_LEVEL=kells_fra CENSUS_OUT=$(CENSUS_OUT) \
	CENSUS_DB=$(CENSUS_BUILD)/flow/kells_fra/6_final.odb \
	CENSUS_SPEF=$(CENSUS_BUILD)/signoff/kells_fra/parasitics/TT.spef \
	CENSUS_ACTIVITY=$(CENSUS_BUILD)/signoff/kells_fra/activity/activity.tcl \
	CENSUS_LIBS="$(KIT_LIBS_TT)" CENSUS_MACRO_LIBS="$(KIT_MACRO_LIBS)" \
	CENSUS_BLOCK_LIBS=$(CENSUS_BUILD)/flow/kells_slice/abstract/kells_slice_tt.lib

.PHONY: power-census

power-census:
	@rm -rf $(CENSUS_OUT)
	@mkdir -p $(CENSUS_OUT)

	@# the workload ends at the bench's end of traffic, as in the sign-off power runs
	@$(call census_bench,$(CENSUS_OUT)/bench.log) || { tail -20 $(CENSUS_OUT)/bench.log; exit 1; }
	@grep -qx "BENCH PASS" $(CENSUS_OUT)/bench.log || { echo "power-census: the throughput run failed, see $(CENSUS_OUT)/bench.log"; exit 1; }
	@end=$$(awk '$$1 == "FIGURE" && $$2 == "load_end_ns" { print $$3 }' $(CENSUS_OUT)/bench.log); \
	test -n "$$end" || { echo "power-census: no load_end_ns figure in $(CENSUS_OUT)/bench.log"; exit 1; }; \
	echo "power-census: counters from 0 to $$end ns"; \
	$(call census_simulate,+census_to_ns=$$end +census_out=$(CENSUS_OUT)/counts.tsv,$(CENSUS_OUT)/counters.log) \
	    || { tail -20 $(CENSUS_OUT)/counters.log; exit 1; }
	@grep -qx "BENCH PASS" $(CENSUS_OUT)/counters.log || { echo "power-census: the counted run failed, see $(CENSUS_OUT)/counters.log"; exit 1; }

	@$(census_slice_env) $(call census_power,$(CENSUS_OUT)/kells_slice.log) || { tail -20 $(CENSUS_OUT)/kells_slice.log; exit 1; }
	@$(census_top_env) $(call census_power,$(CENSUS_OUT)/kells_fra.log) || { tail -20 $(CENSUS_OUT)/kells_fra.log; exit 1; }
	@python3 scripts/power_census.py --census $(CENSUS_OUT) --counts $(CENSUS_OUT)/counts.tsv \
	    --limits signoff/kells_slice.limits.toml --top-report $(CENSUS_BUILD)/signoff/kells_fra/report.json \
	    --run $(CENSUS_RUN) --out $(CENSUS_OUT)/census.txt
