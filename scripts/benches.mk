# The reset release runs in the four-state simulator, from an unknown start. The design
# descriptions hold the same runs for the sign-off's bench, which is two-state.
# In every four-state check below a run passes only with the simulator's exit 0 besides its
# verdict line, since an RTL assertion's $error prints ERROR and leaves BENCH PASS as the last line.

.PHONY: reset-release

# The resets' release at their minimum lengths: ring frames across a station's release, a frame
# that reaches a station late in a slice's core reset, dispatch beats in the slice's clearing
RESET_RELEASE_RUNS := kells_slice_tb:reset_release kells_fra_tb:reset_release

reset-release:
	@rm -rf $(BUILD)/checks/reset_release
	@mkdir -p $(BUILD)/checks/reset_release
	@failed=0; \
	for item in $(RESET_RELEASE_RUNS); do \
	    bench=$${item%%:*}; run=$${item##*:}; \
	    log=$(BUILD)/checks/reset_release/$${bench}_$$run.log; \
	    status=0; $(call bench_simulate,$$bench,$$run,$$log) || status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	        echo "reset-release: $$bench $$run PASS"; \
	    else \
	        failed=$$((failed + 1)); echo "reset-release: $$bench $$run FAIL (simulator exit $$status), see $$log"; \
	        grep -h "ERROR" $$log | head -4; \
	    fi; \
	done; \
	echo "reset-release: $$failed of $(words $(RESET_RELEASE_RUNS)) runs failed"; \
	test $$failed -eq 0

# The ring stations' read-word crossing check (tb/kells_ring_check.sv) in the four-state simulator,
# in both revisions: the runs that reset a station around its read answers, each with the checker
# bound to every station. It asserts the hold that the crossing waiver of the read word states in
# the four sign-off configurations. The checker binds to kells_ring by name, which the sign-off's
# mutant and coverage builds don't keep, so it is not an extra bench there.
.PHONY: ring-check

RING_CHECK_RUNS := kells_slice_tb:ring kells_slice_tb:reset kells_slice_tb:reset_min kells_slice_tb:reset_release \
	kells_fra_tb:ring kells_fra_tb:reset kells_fra_tb:reset_min kells_fra_tb:reset_release

ring-check: eco-src
	@rm -rf $(BUILD)/checks/ring_check
	@mkdir -p $(BUILD)/checks/ring_check
	@failed=0; runs=0; \
	for tree in base:. eco:$(ECO_SRC); do \
	    revision=$${tree%%:*}; root=$${tree##*:}; \
	    for item in $(RING_CHECK_RUNS); do \
	        bench=$${item%%:*}; run=$${item##*:}; runs=$$((runs + 1)); \
	        log=$(CURDIR)/$(BUILD)/checks/ring_check/$${revision}_$${bench}_$$run.log; \
	        status=0; $(call ring_check_simulate,$$root,$$bench,$$run,$$log) || status=$$?; \
	        if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log \
	           && grep -q "ring check: [0-9]* read words loaded" $$log; then \
	            echo "ring-check: $$revision $$bench $$run PASS: $$(grep -h 'ring check: ' $$log | sed 's/.*ring check: //')"; \
	        else \
	            failed=$$((failed + 1)); echo "ring-check: $$revision $$bench $$run FAIL (simulator exit $$status), see $$log"; \
	            grep -h "ERROR" $$log | head -4; \
	        fi; \
	    done; \
	done; \
	echo "ring-check: $$failed of $$runs runs failed"; \
	test $$failed -eq 0

# The slice bench on a gate-level netlist (make bench-netlist), and on a copy of that netlist with
# one AND2x2 made an OR2x2 (make bench-mutant). Every run that the design description lists runs,
# from the project's root, with the cell models of tools/bench.mk; the results go to BENCH_OUT.
# A run passes on 'BENCH PASS' as its last line with no 'BENCH FAIL', and fails on a 'BENCH FAIL'
# line; a run with neither (a crash, a time-out) fails the target in both modes.
# bench-netlist passes when every run passes; bench-mutant passes when at least one run fails,
# that is when the bench sees the change at the slice's ports.
#   BENCH_NETLIST  flat netlist of kells_slice; taps and fillers are taken out
#   BENCH_DESIGN   design description whose bench, include folders and runs are used; the ECO
#                  revision's (designs/kells_slice_eco.json) needs make eco-src first
#   BENCH_MUTANT   rule that picks the cell (tools/mutant_netlist.py): first (the first AND2x2 in
#                  netlist order), or port-cone, the equivalence check's mutant
BENCH_NETLIST ?= $(SLICE_OUT)/3_place.v
BENCH_DESIGN ?= designs/kells_slice.json
BENCH_MUTANT ?= first
BENCH_OUT ?= $(BUILD)/checks/bench_netlist
BENCH_MODELS := $(sort $(wildcard tb/models/*.v))

.PHONY: bench-netlist bench-mutant

bench-netlist: BENCH_RUN_DIR = $(BENCH_OUT)/netlist
bench-netlist: BENCH_RULE =
bench-mutant: BENCH_RUN_DIR = $(BENCH_OUT)/mutant_$(BENCH_MUTANT)
bench-mutant: BENCH_RULE = $(BENCH_MUTANT)

bench-netlist bench-mutant:
	@test -f $(BENCH_NETLIST) || { echo "$@: $(BENCH_NETLIST) is missing"; exit 1; }
	@rm -rf $(BENCH_RUN_DIR)
	@mkdir -p $(BENCH_RUN_DIR)
	@echo "$@: $(BENCH_NETLIST), bench of $(BENCH_DESIGN)"
	@$(call scan_cell_models,$(KIT_LIBS_SS),$(BENCH_RUN_DIR)/cells.v)
	@grep -vE '^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\);\s*$$' $(BENCH_NETLIST) > $(BENCH_RUN_DIR)/netlist.v
	$(if $(BENCH_RULE),@$(call bench_mutant_netlist,$(BENCH_RULE),$(BENCH_RUN_DIR)/netlist.v,$(BENCH_RUN_DIR)/mutant.v,$(BENCH_RUN_DIR)/mutant.log))
	@python3 -c 'import json, sys; bench = json.load(open(sys.argv[1]))["bench"]; \
	    print("\n".join(["+incdir+."] + ["+incdir+" + folder for folder in bench["inc"]] + sys.argv[2:] + bench["files"]))' \
	    $(BENCH_DESIGN) $(BENCH_MODELS) $(BENCH_RUN_DIR)/cells.v $(BENCH_RUN_DIR)/$(if $(BENCH_RULE),mutant.v,netlist.v) \
	    > $(BENCH_RUN_DIR)/files.f
	@python3 -c 'import json, sys; bench = json.load(open(sys.argv[1]))["bench"]; print(bench["top"]); print("\n".join(bench["plusargs"]))' \
	    $(BENCH_DESIGN) > $(BENCH_RUN_DIR)/runs.txt
	@passed=0; failed=0; unjudged=0; \
	{ read -r top; while read -r args; do \
	    run=$$(echo "$$args" | sed -n 's/.*+test=\([A-Za-z0-9_]*\).*/\1/p'); \
	    log=$(BENCH_RUN_DIR)/$$run.log; \
	    start=$$SECONDS; status=0; \
	    $(call bench_netlist_simulate,$(BENCH_RUN_DIR)/files.f,$$top,$$args,$$log) || status=$$?; \
	    took=$$((SECONDS - start)); \
	    if [ $$status -le 1 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	        passed=$$((passed + 1)); echo "$@: $$run PASS ($$took s)"; \
	    elif [ $$status -le 1 ] && grep -q "^BENCH FAIL" $$log; then \
	        failed=$$((failed + 1)); echo "$@: $$run FAIL ($$took s): $$(grep -m1 '^ERROR' $$log || echo 'no ERROR line')"; \
	    else \
	        unjudged=$$((unjudged + 1)); echo "$@: $$run NO VERDICT (exit $$status, $$took s), see $$log"; \
	    fi; \
	done; } < $(BENCH_RUN_DIR)/runs.txt; \
	echo "$@: $$passed passed, $$failed failed, $$unjudged without a verdict"; \
	test $$unjudged -eq 0 || exit 1; \
	if [ -z "$(BENCH_RULE)" ]; then test $$failed -eq 0; \
	elif [ $$failed -gt 0 ]; then echo "$@: the mutant is caught by $$failed of $$((passed + failed)) runs"; \
	else echo "$@: the mutant is not caught"; exit 1; fi

# The runs that measure the last-fragment latency shapes (KELLS-FRA specification and plan,
# section "Latency budget") and the slice's bypass rate of short frames: the block
# bench's latency_multi and latency_idle and the slice bench's bypass_runt, in the four-state
# simulator, every error listed. latency_idle sends the shapes over 18 cycles with the last
# fragment 100 idle cycles after the one before it, and is built with the quiet check, which
# fails a fragment taken while a slice is busy. The slice bench's run_record sends a run of three
# 64-byte pieces in offset order from offset 64 and then the offset-0 piece, judged against the
# slice's own latency budget. They are in no design description, so neither
# the sign-off nor CI runs them; the block bench's workload run, which the sign-off runs,
# checks the same bypass rates at the block's ports. The target prints each shape's
# worst latency by slice position and each rate figure, and fails while any run fails; a run
# that ends without a verdict line, a shape with no latency line, or a latency_idle log without
# a quiet line that counts every fragment sent and none taken while a slice was busy, fails too.
.PHONY: bench-misses

BENCH_MISSES_OUT = $(BUILD)/checks/bench_misses

bench-misses:
	@rm -rf $(BENCH_MISSES_OUT)
	@mkdir -p $(BENCH_MISSES_OUT)
	@failed=0; \
	for item in kells_fra_tb:latency_multi kells_fra_tb:latency_idle kells_slice_tb:bypass_runt kells_slice_tb:run_record; do \
	    bench=$${item%%:*}; run=$${item##*:}; \
	    log=$(BENCH_MISSES_OUT)/$${bench}_$$run.log; \
	    status=0; \
	    if [ "$$run" = latency_idle ]; then \
	        $(call quiet_simulate,$$run +error_limit=100000,$$log) || status=$$?; \
	    else \
	        $(call bench_simulate,$$bench,$$run +error_limit=100000,$$log) || status=$$?; \
	    fi; \
	    if [ "$$run" = latency_multi ] || [ "$$run" = latency_idle ]; then \
	        python3 scripts/latency_shapes.py $$log || failed=$$((failed + 1)); \
	    fi; \
	    grep -h "^FIGURE" $$log | sed "s/^/bench-misses: $$bench $$run /"; \
	    if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	        echo "bench-misses: $$bench $$run PASS"; \
	    elif grep -q "^BENCH FAIL" $$log; then \
	        failed=$$((failed + 1)); echo "bench-misses: $$bench $$run FAIL, $$(grep -c '^ERROR' $$log) errors, see $$log"; \
	    else \
	        failed=$$((failed + 1)); echo "bench-misses: $$bench $$run NO VERDICT, see $$log"; \
	    fi; \
	done; \
	echo "bench-misses: $$failed failed"; \
	test $$failed -eq 0

# The walk sweep of the last-fragment latency (KELLS-FRA specification and plan, section
# "Latency budget"): completion by a walk with 8-byte pieces at every arrival position of the
# completing piece, 256 pieces under every tunnel kind and 16 pieces with offset-0 pieces of 8
# to 40 bytes, and 256 pieces with the others out of offset order (in reverse, or the offset-0
# piece first and then the rest in reverse or in random order), whose completing walk passes
# every piece, in one slice position for each tunnel kind and IHL, and under a 36-byte tunnel
# at IHL 5 in every slice position too (run walks_positions_shuffled), and in base datagrams
# whose fragments overlap: a completing fragment that covers older pieces, of a block each or
# sharing blocks through earlier splits, and older copies of a piece left empty ahead of the
# first stripped beat's last byte (model/gen_cases.py, walk_sweep_runs). The generator writes the runs into the target's folder; they are not
# committed. Each runs in the four-state simulator in both
# revisions (the ECO revision from make eco-src's tree) with the quiet check built in (each
# fragment taken with every slice's writer, ordering engine and reader idle),
# LATENCY_WALKS_JOBS runs at once; the runs named walks_base_* (datagrams whose fragments overlap,
# which the ECO revision discards) run in the base revision alone.
# scripts/latency_walks.py prints each revision's worst by shape and over the sweep, names the
# worst datagrams, and fails on a run without BENCH PASS, a simulator exit other than 0, a quiet
# line that is missing, counts a fragment taken while a slice was busy or another number of
# fragments than were sent, a latency line count other than the datagrams sent, or a datagram
# over 18 cycles: the target fails on this RTL, on the latency. It is in no CI or sign-off step.
.PHONY: latency-walks latency-walks-runs

LATENCY_WALKS_OUT = $(BUILD)/checks/latency_walks
LATENCY_WALKS_JOBS ?= 7

latency-walks: eco-src
	@rm -rf $(LATENCY_WALKS_OUT)
	@mkdir -p $(LATENCY_WALKS_OUT)/cases $(LATENCY_WALKS_OUT)/base $(LATENCY_WALKS_OUT)/eco
	@python3 model/gen_cases.py --walks --out $(LATENCY_WALKS_OUT)/cases > $(LATENCY_WALKS_OUT)/cases.log
	@echo "latency-walks: $$(ls $(LATENCY_WALKS_OUT)/cases/*_cmd.hex | wc -l) runs generated, each in both revisions"
	@runs=$$(cd $(LATENCY_WALKS_OUT)/cases && ls *_cmd.hex | sed 's/^fra_//; s/_cmd\.hex$$//'); \
	$(MAKE) --no-print-directory -j$(LATENCY_WALKS_JOBS) latency-walks-runs LATENCY_WALKS_DIR=$(CURDIR)/$(LATENCY_WALKS_OUT) \
	    LATENCY_WALKS_ECO_TREE=$(CURDIR)/$(ECO_SRC) LATENCY_WALKS_RUNS="$$runs"
	@failed=0; \
	for revision in base eco; do \
	    python3 scripts/latency_walks.py $(LATENCY_WALKS_OUT) --revision $$revision || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# The walk sweep's base-only runs alone (walks_base_*, datagrams whose fragments overlap), in the
# base revision: the same generator, runs and summary as latency-walks, in a folder of their own.
# It fails as latency-walks does, and when the generator writes no base-only run.
.PHONY: latency-walks-base

LATENCY_WALKS_BASE_OUT = $(BUILD)/checks/latency_walks_base

latency-walks-base:
	@rm -rf $(LATENCY_WALKS_BASE_OUT)
	@mkdir -p $(LATENCY_WALKS_BASE_OUT)/all $(LATENCY_WALKS_BASE_OUT)/cases $(LATENCY_WALKS_BASE_OUT)/base
	@python3 model/gen_cases.py --walks --out $(LATENCY_WALKS_BASE_OUT)/all > $(LATENCY_WALKS_BASE_OUT)/cases.log
	@cp $(LATENCY_WALKS_BASE_OUT)/all/fra_walks_base_* $(LATENCY_WALKS_BASE_OUT)/cases/
	@runs=$$(cd $(LATENCY_WALKS_BASE_OUT)/cases && ls *_cmd.hex | sed 's/^fra_//; s/_cmd\.hex$$//'); \
	test -n "$$runs" || exit 1; \
	echo "latency-walks-base: runs $$runs"; \
	$(MAKE) --no-print-directory -j$(LATENCY_WALKS_JOBS) latency-walks-runs \
	    LATENCY_WALKS_DIR=$(CURDIR)/$(LATENCY_WALKS_BASE_OUT) LATENCY_WALKS_RUNS="$$runs"
	@python3 scripts/latency_walks.py $(LATENCY_WALKS_BASE_OUT) --revision base

# the runs, in a make of their own that is given the folders on its command line, since a
# rule's target is expanded where it is read, ahead of BUILD; each runs from its revision's tree
ifdef LATENCY_WALKS_DIR
latency-walks-runs: $(patsubst %,$(LATENCY_WALKS_DIR)/base/%.log,$(LATENCY_WALKS_RUNS)) \
	$(patsubst %,$(LATENCY_WALKS_DIR)/eco/%.log,$(filter-out walks_base_%,$(LATENCY_WALKS_RUNS)))

$(LATENCY_WALKS_DIR)/base/%.log:
	@$(call walks_simulate,$(CURDIR),$*,$(LATENCY_WALKS_DIR)/cases,$@)
	@echo "latency-walks: base $* $$(tail -1 $@) (exit $$(cat $@.status))"

$(LATENCY_WALKS_DIR)/eco/%.log:
	@$(call walks_simulate,$(LATENCY_WALKS_ECO_TREE),$*,$(LATENCY_WALKS_DIR)/cases,$@)
	@echo "latency-walks: eco $* $$(tail -1 $@) (exit $$(cat $@.status))"
endif

# Step check of wr_done_seq and oc_done_idx (tb/kells_step_check.sv) in the four-state simulator,
# in both revisions: the runs that complete datagrams in order and by walks, evict, discard and
# refuse. Each counter must step by exactly one, since the flags of waiting commands and
# completions are set on equality. A run passes on BENCH PASS with at least one step counted.
.PHONY: step-check

STEP_CHECK_RUNS := kells_slice_tb:throughput kells_slice_tb:hazards kells_slice_tb:orders kells_slice_tb:evict \
	kells_slice_tb:refused_runs kells_slice_tb:block_limits kells_fra_tb:random
# runs whose expectations differ between the revisions, as overlap:eco_overlap
STEP_CHECK_REVISED := kells_slice_tb:overlap:eco_overlap kells_fra_tb:orders:eco_orders

step-check: eco-src
	@rm -rf $(BUILD)/checks/step_check
	@mkdir -p $(BUILD)/checks/step_check
	@failed=0; runs=0; \
	for tree in base:. eco:$(ECO_SRC); do \
	    revision=$${tree%%:*}; root=$${tree##*:}; \
	    items="$(STEP_CHECK_RUNS)"; \
	    for revised in $(STEP_CHECK_REVISED); do \
	        bench=$${revised%%:*}; names=$${revised#*:}; \
	        if [ "$$revision" = base ]; then items="$$items $$bench:$${names%%:*}"; \
	        else items="$$items $$bench:$${names##*:}"; fi; \
	    done; \
	    for item in $$items; do \
	        bench=$${item%%:*}; run=$${item##*:}; runs=$$((runs + 1)); \
	        log=$(CURDIR)/$(BUILD)/checks/step_check/$${revision}_$${bench}_$$run.log; \
	        status=0; $(call step_check_simulate,$$root,$$bench,$$run,$$log) || status=$$?; \
	        if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log \
	           && grep -q "step check: [1-9][0-9]* steps" $$log; then \
	            echo "step-check: $$revision $$bench $$run PASS: $$(grep -h 'step check: ' $$log | sed 's/.*step check: //')"; \
	        else \
	            failed=$$((failed + 1)); echo "step-check: $$revision $$bench $$run FAIL (simulator exit $$status), see $$log"; \
	            grep -h "ERROR" $$log | head -4; \
	        fi; \
	    done; \
	done; \
	echo "step-check: $$failed of $$runs runs failed"; \
	test $$failed -eq 0

# Reach check of the ordering engine (tb/kells_reach_check.sv) in the four-state simulator, in
# both revisions: the parked command (an eviction or set-full drop that waits for the writer,
# parked while later commands run) and the completion hold (walk completions that wait for room
# in the reader's job queue). Each run is listed with the states that its cases are written to
# reach, as BENCH:RUN:STATE[,STATE], a state being parked, held, depth=N, swapped or
# swapped_full:
#   parked        a command parked (and resumed)
#   held          a walk completion copied into the hold
#   depth=N       N or more entries held at once in one slice ('at most M at once' with M >= N);
#                 the hold has 4 entries, so depth=4 is the full hold
#   swapped       a walk completion copied into the hold in a cycle in which a held one leaves
#                 it (hold_copy and hold_pop in one cycle)
#   swapped_full  such a cycle with 4 held, in which the copy writes the entry that the pop
#                 reads ('at most 4 at a swap'); no run is listed for it: a copy needs a walk
#                 open when the first completion was held, at most 4 walks are open, and with 4
#                 held every one of them has been copied
#   slice evict         evict_beside_paused_fragment, the own eviction and the set-full drop
#   slice block_limits  walks_under_egress_hold (held), walks_fill_completion_hold (depth=4),
#                       walks_copy_at_hold_pop (swapped, 3 held at the swap)
#   block timeout       own_evictions_in_write and evictions_beside_paused_fragment (parked),
#                       evictions_under_egress_hold (held)
# A run passes on BENCH PASS with the simulator's exit 0, one parsed reach line, a non-zero
# count for each listed parked, held or swapped state, at least N at once for a listed depth=N,
# 4 at a swap for a listed swapped_full, and as many resumed as parked commands (none left
# parked).
# The reach line is 'P parked, R resumed, H held, at most M at once, S swapped, at most K at a
# swap', every figure a decimal number; a reach line that is missing, repeated or not of this
# form fails the run, as does a state in the list that is not one of the above.
.PHONY: reach-check

REACH_CHECK_RUNS := kells_slice_tb:evict:parked kells_slice_tb:block_limits:held,depth=4,swapped \
	kells_fra_tb:timeout:parked,held

reach-check: eco-src
	@rm -rf $(BUILD)/checks/reach_check
	@mkdir -p $(BUILD)/checks/reach_check
	@failed=0; runs=0; \
	for tree in base:. eco:$(ECO_SRC); do \
	    revision=$${tree%%:*}; root=$${tree##*:}; \
	    for item in $(REACH_CHECK_RUNS); do \
	        bench=$${item%%:*}; rest=$${item#*:}; run=$${rest%%:*}; states=$${rest#*:}; \
	        runs=$$((runs + 1)); \
	        log=$(CURDIR)/$(BUILD)/checks/reach_check/$${revision}_$${bench}_$$run.log; \
	        status=0; $(call reach_check_simulate,$$root,$$bench,$$run,$$log) || status=$$?; \
	        faults=""; \
	        if [ $$status -ne 0 ]; then faults="$$faults; simulator exit $$status"; fi; \
	        if [ "$$(tail -1 $$log)" != "BENCH PASS" ] || grep -q "BENCH FAIL" $$log; then \
	            faults="$$faults; no BENCH PASS"; fi; \
	        line=$$(grep -h "reach check: " $$log | sed 's/.*reach check: //'); \
	        counts=$$(echo "$$line" | sed -n 's/^\([0-9][0-9]*\) parked, \([0-9][0-9]*\) resumed, \([0-9][0-9]*\) held, at most \([0-9][0-9]*\) at once, \([0-9][0-9]*\) swapped, at most \([0-9][0-9]*\) at a swap$$/\1 \2 \3 \4 \5 \6/p'); \
	        if [ -z "$$counts" ] || [ "$$(grep -c 'reach check: ' $$log)" -ne 1 ]; then \
	            faults="$$faults; no reach line"; \
	        else \
	            set -- $$counts; parked=$$1; resumed=$$2; held=$$3; most=$$4; swapped=$$5; swapped_most=$$6; \
	            if [ $$parked -ne $$resumed ]; then \
	                faults="$$faults; $$((parked - resumed)) parked commands not resumed"; fi; \
	            for state in $${states//,/ }; do \
	                case $$state in \
	                    parked) if [ $$parked -eq 0 ]; then faults="$$faults; parked command not reached"; fi ;; \
	                    held) if [ $$held -eq 0 ]; then faults="$$faults; completion hold not reached"; fi ;; \
	                    swapped) if [ $$swapped -eq 0 ]; then faults="$$faults; copy in a pop's cycle not reached"; fi ;; \
	                    swapped_full) if [ $$swapped_most -lt 4 ]; then \
	                            faults="$$faults; at most $$swapped_most held at a swap, 4 asked"; fi ;; \
	                    depth=*) \
	                        depth=$${state#depth=}; \
	                        case $$depth in \
	                            "" | *[!0-9]*) faults="$$faults; depth '$$depth' in the list is not a number" ;; \
	                            *) if [ $$most -lt $$depth ]; then \
	                                   faults="$$faults; at most $$most held at once, $$depth asked"; fi ;; \
	                        esac ;; \
	                    *) faults="$$faults; unknown state '$$state' in the list" ;; \
	                esac; \
	            done; \
	        fi; \
	        if [ -z "$$faults" ]; then \
	            echo "reach-check: $$revision $$bench $$run ($$states) PASS: $$line"; \
	        else \
	            failed=$$((failed + 1)); \
	            echo "reach-check: $$revision $$bench $$run ($$states) FAIL$${faults#;}: $${line:-no line}, see $$log"; \
	            grep -h "ERROR" $$log | head -4; \
	        fi; \
	    done; \
	done; \
	echo "reach-check: $$failed of $$runs runs failed"; \
	test $$failed -eq 0

# Order check of the context pipeline (tb/kells_ctx_check.sv) in the four-state simulator, in both
# revisions: a walk result that an eviction write delays into the update cycle of a header of its
# set that took it forwarded, then the next header of that set, whose stale-entry check compares
# the header's entry with the shadow (KELLS-FRA microarchitecture, section "Result write"). The
# run's case file sets the least count of such headers (OP_CCOVER), which the bench judges.
# A run passes on BENCH PASS with the simulator's exit 0 (an RTL assertion's $error makes it 1)
# and one order line that counts at least one such header; a line that is missing, repeated or
# not of its form fails the run.
.PHONY: ctx-check

CTX_CHECK_RUNS := kells_slice_tb:forward_evict

ctx-check: eco-src
	@rm -rf $(BUILD)/checks/ctx_check
	@mkdir -p $(BUILD)/checks/ctx_check
	@failed=0; runs=0; \
	for tree in base:. eco:$(ECO_SRC); do \
	    revision=$${tree%%:*}; root=$${tree##*:}; \
	    for item in $(CTX_CHECK_RUNS); do \
	        bench=$${item%%:*}; run=$${item##*:}; runs=$$((runs + 1)); \
	        log=$(CURDIR)/$(BUILD)/checks/ctx_check/$${revision}_$${bench}_$$run.log; \
	        status=0; $(call ctx_check_simulate,$$root,$$bench,$$run,$$log) || status=$$?; \
	        line=$$(grep -h "^bench [A-Za-z0-9_]*: context order check: " $$log | sed 's/.*context order check: //'); \
	        reads=$$(echo "$$line" | sed -n 's/^[0-9][0-9]* result writes delayed by an eviction write into a header.s update of their set and way, \([0-9][0-9]*\) headers of those sets read after them$$/\1/p'); \
	        if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log \
	           && [ "$$(grep -c "^bench [A-Za-z0-9_]*: context order check: " $$log)" -eq 1 ] && [ -n "$$reads" ] && [ $$reads -gt 0 ]; then \
	            echo "ctx-check: $$revision $$bench $$run PASS: $$line"; \
	        else \
	            failed=$$((failed + 1)); \
	            echo "ctx-check: $$revision $$bench $$run FAIL (simulator exit $$status): $${line:-no order line}, see $$log"; \
	            grep -h "ERROR" $$log | head -4; \
	        fi; \
	    done; \
	done; \
	echo "ctx-check: $$failed of $$runs runs failed"; \
	test $$failed -eq 0

# The reader's FIFO check (tb/kells_fifo_check.sv) in the four-state simulator, in both revisions:
# jobs that the reader's fast start would take while egress holds 6 or more beats in its output
# FIFO of 8 entries (KELLS-FRA microarchitecture, section "Slice operation", the reader). The
# run's case file sets the least count of such states (OP_FCOVER), which the bench judges. A run
# passes on BENCH PASS with the simulator's exit 0 (an RTL assertion's $error, such as the FIFO's
# overflow, makes it 1) and one FIFO line that counts at least one such state and no fast start
# taken in one; a line that is missing, repeated or not of its form fails the run.
.PHONY: fifo-check

# revision:tree:run; the ECO revision's run of the slice bench has its own case files (a recursive
# variable: ECO_SRC is set after this file is read)
FIFO_CHECK_RUNS = base:.:reader_hold eco:$(ECO_SRC):eco_reader_hold

fifo-check: eco-src
	@rm -rf $(BUILD)/checks/fifo_check
	@mkdir -p $(BUILD)/checks/fifo_check
	@failed=0; runs=0; \
	for item in $(FIFO_CHECK_RUNS); do \
	    revision=$${item%%:*}; rest=$${item#*:}; root=$${rest%%:*}; run=$${rest##*:}; runs=$$((runs + 1)); \
	    log=$(CURDIR)/$(BUILD)/checks/fifo_check/$${revision}_kells_slice_tb_$$run.log; \
	    status=0; $(call fifo_check_simulate,$$root,kells_slice_tb,$$run,$$log) || status=$$?; \
	    line=$$(grep -h "^bench [A-Za-z0-9_]*: fifo check: " $$log | sed 's/.*fifo check: //'); \
	    full=$$(echo "$$line" | sed -n 's/^\([0-9][0-9]*\) fast-start states with 6 or more entries in the output FIFO, 0 fast starts taken there$$/\1/p'); \
	    if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log \
	       && [ "$$(grep -c "^bench [A-Za-z0-9_]*: fifo check: " $$log)" -eq 1 ] && [ -n "$$full" ] && [ $$full -gt 0 ]; then \
	        echo "fifo-check: $$revision kells_slice_tb $$run PASS: $$line"; \
	    else \
	        failed=$$((failed + 1)); \
	        echo "fifo-check: $$revision kells_slice_tb $$run FAIL (simulator exit $$status): $${line:-no fifo line}, see $$log"; \
	        grep -h "ERROR" $$log | head -4; \
	    fi; \
	done; \
	echo "fifo-check: $$failed of $$runs runs failed"; \
	test $$failed -eq 0
