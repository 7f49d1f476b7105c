# ECO revision of the slice: the commands of its steps, 4 threads each

ECO_THREADS := 4

# Layout session: $(call eco_layout,SCRIPT,LOG)
eco_layout = laypnr -threads $(ECO_THREADS) -exit $(1) > $(2) 2>&1 \
	|| { tail -40 $(2); exit 1; }; \
	tools/check_log.sh $(2) tools/layout_errors.txt

# One bench run in the four-state simulator, from the root of a source tree:
# $(call eco_simulate,TREE,BENCH,RUN,LOG)
eco_simulate = (cd $(1) && poppy sim -f tb/$(2).f --top $(2) --seed 1 +test=$(3)) > $(4) 2>&1

# Netlist against netlist with every register paired by name, the scan outputs taken off both and
# scan_en held low: $(call eco_pair,WORK_DIR,GOLDEN,CANDIDATE,SEARCH)
# SEARCH "all" proves; "points" lists every compare point that differs in work/points.txt.
eco_pair = rm -rf $(1) && mkdir -p $(1)/in \
	&& gatesyn ref --top kells_slice $(foreach lib,$(ECO_PROOF_LIBS),--lib $(lib)) --remove-port scan_out \
	   -o $(1)/in/golden.v $(2) > $(1)/golden.log 2>&1 \
	&& gatesyn ref --top kells_slice $(foreach lib,$(ECO_PROOF_LIBS),--lib $(lib)) --remove-port scan_out \
	   -o $(1)/in/candidate.v $(3) > $(1)/candidate.log 2>&1 \
	&& printf '%s\n' "input_paths:" "  - ['in/golden.v', 'in/golden.v.boxes']" "  - ['in/candidate.v', 'in/golden.v.boxes']" \
	   "verilog_design1_top: 'kells_slice'" "verilog_design2_top: 'kells_slice'" \
	   "liberty_files: [$(subst $(eco_space),$(eco_comma) ,$(foreach lib,$(ECO_PROOF_LIBS),'$(lib)'))]" \
	   "registers: paired" "clock: ['clk', 'ring_clk']" "constants: {scan_en: 0}" "control_rule: off" "search: $(4)" \
	   "max_reported_differences: 100000" "report_json: 'report.json'" "log_file: 'eqcheck.log'" \
	   "threads: $(ECO_THREADS)" "budget_wall_s: 1500" > $(1)/job.yaml \
	&& (cd $(1) && eqcheck --config job.yaml > run.log 2>&1; echo $$? > status)

# Compare points that differ, one a line, from the report of a "points" search:
# $(call eco_pair_points,WORK_DIR,OUT). Exit 3 and up is a check that could not run. The points
# come from the proof's own reasons (eco_points.py): a point left open, a list cut short or
# another reason fails too. The report's diagnosis section is not read: its "undecided" count
# is not the proof's, which on layout L9 stated 0 points not decided where it counted 156.
eco_pair_points = status=$$(cat $(1)/status); \
	if [ "$$status" -gt 2 ]; then tail -5 $(1)/run.log; echo "eco-changes: the check could not run (exit $$status)"; exit 1; fi; \
	python3 tools/eco_points.py $(1)/report.json > $(2) || { cat $(2); echo "eco-changes: points left open"; exit 1; }

ECO_PROOF_LIBS = $(SYNTH_LIB_FILES) $(call kit_libs,SLVT,SS) $(KIT_MACRO_LIBS)
eco_space := $(subst ,, )
eco_comma := ,
