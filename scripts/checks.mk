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

# Minimum metal spacing over the whole die of both top GDS files (scripts/metal_space.py): every
# gap between two facing edges, short edges too, against the layer's minimum spacing. The top's GDS
# holds the eight slices, so their own metal and the top's metal beside them are measured too.
METAL_SPACE_DIR = $(BUILD)/checks/metal_space
METAL_SPACE_GDS = $(TOP_OUT)/6_final.gds $(ECO_OUT)/kells_fra/6_final.gds
METAL_SPACE_THREADS := 8

.PHONY: metal-space metal-space-test
metal-space:
	@for file in $(METAL_SPACE_GDS); do \
	test -f $$file || { echo "metal-space: FAIL, $$file does not exist; run make top-final and make eco-top-gds first"; exit 1; }; \
	done
	@mkdir -p $(METAL_SPACE_DIR)
	@status=0; \
	for file in $(METAL_SPACE_GDS); do \
	    report=$(METAL_SPACE_DIR)/$$(echo $$file | tr '/' '_' | sed 's/^build_flow_//; s/\.gds$$//').txt; \
	    klayout -zz -r scripts/metal_space.py -rd gds=$$file -rd report=$$report -rd threads=$(METAL_SPACE_THREADS) \
	        > $$report.log 2>&1 || status=1; \
	    grep -v ' measured, ' $$report.log; \
	    tail -1 $$report | grep -q '^metal-space: PASS' || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "metal-space: FAIL (reports in $(METAL_SPACE_DIR))"; exit 1; fi; \
	echo "metal-space: PASS on $(words $(METAL_SPACE_GDS)) GDS files"

# The spacing check on drawn layouts: three gaps under the minimum at short edges must fail, the
# same shapes at the minimum and two touching shapes must pass
metal-space-test:
	@mkdir -p $(METAL_SPACE_DIR)/cases
	@klayout -zz -r scripts/metal_space_cases.py -rd out=$(METAL_SPACE_DIR)/cases
	@if klayout -zz -r scripts/metal_space.py -rd gds=$(METAL_SPACE_DIR)/cases/bad.gds \
	    -rd report=$(METAL_SPACE_DIR)/cases/bad.txt > $(METAL_SPACE_DIR)/cases/bad.log 2>&1; then \
	    echo "metal-space-test: FAIL, the check passed bad.gds"; exit 1; fi
	@grep -q '^metal-space: FAIL, 3 gaps ' $(METAL_SPACE_DIR)/cases/bad.txt || \
	    { echo "metal-space-test: FAIL, the check did not find the 3 gaps of bad.gds"; cat $(METAL_SPACE_DIR)/cases/bad.log; exit 1; }
	@klayout -zz -r scripts/metal_space.py -rd gds=$(METAL_SPACE_DIR)/cases/good.gds \
	    -rd report=$(METAL_SPACE_DIR)/cases/good.txt > $(METAL_SPACE_DIR)/cases/good.log 2>&1 || \
	    { echo "metal-space-test: FAIL, the check failed good.gds"; cat $(METAL_SPACE_DIR)/cases/good.log; exit 1; }
	@echo "metal-space-test: PASS (bad.gds 3 gaps found, good.gds none)"
