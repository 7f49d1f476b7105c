# SLVT share and slice utilization, read from the final DEFs. No layout stage file is a prerequisite,
# so that a check never starts the flow; each rule stops with a message when a DEF is missing.

.PHONY: vt-share utilization

# SLVT at most 35 % of the cells of the whole block: six slices and the top's own cells
SLVT_LIMIT_PCT := 35

vt-share:
	@for file in $(SLICE_OUT)/6_final.def $(TOP_OUT)/6_final.def; do \
	test -f $$file || { echo "vt-share: FAIL, $$file does not exist; finish the layout of both levels first"; exit 1; }; \
	done
	@mkdir -p $(BUILD)/checks/vt_share
	@python3 scripts/vt_share.py --slice $(SLICE_OUT)/6_final.def --top $(TOP_OUT)/6_final.def \
	--lef $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) --limit $(SLVT_LIMIT_PCT) | tee $(BUILD)/checks/vt_share/vt_share.txt

# Slice utilization, 52 % of the core. The specification gives no tolerance, and repair and the clock
# tree add cells after the floorplan, so both the floorplan and the final figure get 3 points either side.
UTILIZATION_PCT := 52
UTILIZATION_TOLERANCE := 3

utilization:
	@test -f $(SLICE_OUT)/6_final.def || { echo "utilization: FAIL, $(SLICE_OUT)/6_final.def does not exist; finish the slice layout first"; exit 1; }
	@mkdir -p $(BUILD)/checks/utilization
	@python3 scripts/utilization.py --final $(SLICE_OUT)/6_final.def --floorplan $(SLICE_OUT)/2_floorplan.def \
	--lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) \
	--target $(UTILIZATION_PCT) --tolerance $(UTILIZATION_TOLERANCE) | tee $(BUILD)/checks/utilization/utilization.txt
