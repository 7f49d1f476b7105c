# ECO revision of the slice: patched sources, the ECO stage on the routed base slice, views and proofs

# This file is read ahead of BUILD's setting, so every path that follows BUILD is used in recipes
# only, and the layout files are checked there rather than named as prerequisites.

.PHONY: eco eco-equivalence-mutant eco-src eco-synth eco-changes eco-layout eco-netlist-proof eco-gds eco-abstract eco-equivalence eco-top-gds \
	eco-cases eco-benches

# The eco design descriptions name the patched files by path, and signoff reads them as written,
# so the patched tree sits at one place whatever BUILD is.
ECO_SRC := build/eco/src
# Tree whose rtl/ and tb/ the patches apply to: the RTL that the base slice was built from
ECO_BASE_TREE ?= .
# Routed base slice that the ECO starts from, and the ECO's own outputs
ECO_START ?= $(SLICE_OUT)
ECO_OUT ?= $(BUILD)/eco
ECO_SLICE = $(ECO_OUT)/kells_slice
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SLICE_FILES = $(shell python3 scripts/design_files.py designs/kells_slice_eco.json)
ECO_CHECKS = $(BUILD)/checks/eco

# Each step reads what the one before it wrote, so they run in this order even under make -j
.NOTPARALLEL: eco
eco: eco-layout eco-netlist-proof eco-gds eco-abstract eco-top-gds eco-equivalence

# ---------------------------------------------------------------- sources

# A copy of the base sources with every patch applied; a patch that needs fuzz fails
eco-src:
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/tests
	@cp -r $(ECO_BASE_TREE)/rtl $(ECO_BASE_TREE)/tb $(ECO_SRC)/
	@cp -r tests/cases $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do \
	    echo "eco-src: $$patch"; \
	    patch -d $(ECO_SRC) -p1 --fuzz=0 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done

# ---------------------------------------------------------------- synthesis

# The base slice's synthesis settings on 4 threads. It reruns only when an input's content changes.
eco-synth: SYNTH_THREADS = $(ECO_THREADS)
eco-synth: eco-src
	@mkdir -p $(ECO_SLICE)/synth
	@sha256sum $(ECO_SLICE_FILES) constraints/kells_slice_func.sdc tools/synth.tcl flow/kit.mk \
	    > $(ECO_SLICE)/synth.inputs.new
	@if cmp -s $(ECO_SLICE)/synth.inputs.new $(ECO_SLICE)/synth.inputs && test -f $(ECO_SLICE)/synth/synth.v; then \
	    echo "synthesis: $(ECO_SLICE)/synth/synth.v is up to date"; \
	else \
	    rm -f $(ECO_SLICE)/synth.inputs $(ECO_SLICE)/synth/synth.v; \
	    printf '%s\n' $(ECO_SLICE_FILES) > $(ECO_SLICE)/files.f; \
	    echo "synthesis: $(ECO_SLICE)/synth/synth.v"; \
	    $(call synthesize,kells_slice,$(ECO_SLICE)/files.f,constraints/kells_slice_func.sdc,$(ECO_SLICE)/synth,,); \
	    $(call synth_summary,$(ECO_SLICE)/synth/synth.log); \
	    mv $(ECO_SLICE)/synth.inputs.new $(ECO_SLICE)/synth.inputs; \
	fi

# ---------------------------------------------------------------- layout

# Compare points whose function differs between the base's and the new synthesized netlist, by
# proof with every register paired by name. Points that rest on a new register have no pair, so
# they are left out here and the ECO stage finds them itself.
eco-changes: eco-synth
	@test -f $(ECO_START)/synth/synth.v || { echo "eco-changes: $(ECO_START)/synth/synth.v is missing; build the base slice first"; exit 1; }
	@echo "eco-changes: $(ECO_SLICE)/changes/points.txt"
	@$(call eco_pair,$(ECO_SLICE)/changes,$(ECO_SLICE)/synth/synth.v,$(ECO_START)/synth/synth.v,points)
	@$(call eco_pair_points,$(ECO_SLICE)/changes,$(ECO_SLICE)/changes/points.txt)
	@echo "eco-changes: $$(wc -l < $(ECO_SLICE)/changes/points.txt) points differ"

# The ECO stage on the routed base slice: the changed cones of the patched RTL go into a copy of its
# final database, and the ECO's final database, DEF, netlist and proof netlist come out
eco-layout: eco-changes
	@for file in $(ECO_START)/6_final.odb $(ECO_START)/6_final.def $(ECO_START)/synth/synth.v; do \
	    test -f $$file || { echo "eco-layout: $$file is missing; build the base slice first"; exit 1; }; \
	done
	@# A stage that fails must leave no earlier ECO database behind, since the later steps only
	@# test that their inputs exist
	@rm -rf $(ECO_SLICE)/6_final.odb $(ECO_SLICE)/6_final.def $(ECO_SLICE)/6_final.v $(ECO_SLICE)/6_final.proof.v \
	    $(ECO_SLICE)/6_final.gds $(ECO_SLICE)/abstract $(ECO_SLICE)/netlist_proof $(ECO_SLICE)/reports/eco.rpt \
	    $(ECO_OUT)/kells_fra/6_final.gds
	@mkdir -p $(ECO_SLICE)/reports
	@echo "layout: $(ECO_SLICE)/6_final.odb"
	@$(layout_env) FLOW_OUT=$(ECO_SLICE) FLOW_BLOCK_DIR=flow/kells_slice FLOW_SDC=constraints/kells_slice_func.sdc \
	FLOW_ECO_START=$(ECO_START)/6_final.odb \
	FLOW_ECO_NETLIST=$(ECO_SLICE)/synth/synth.v FLOW_ECO_CHANGES=$(ECO_SLICE)/changes/points.txt \
	$(call eco_layout,flow/kells_slice/eco.tcl,$(ECO_SLICE)/6_final.log)
	@cat $(ECO_SLICE)/reports/eco.rpt

# GDS of the ECO's final DEF, as the base slice's is streamed
eco-gds:
	@test -f $(ECO_SLICE)/6_final.def || { echo "eco-gds: $(ECO_SLICE)/6_final.def is missing; run eco-layout first"; exit 1; }
	@echo "gds: $(ECO_SLICE)/6_final.gds"
	@$(call stream,$(ECO_SLICE)/6_final.def,$(ECO_SLICE)/6_final.gds,$(KIT_LEFS),,$(ECO_SLICE)/6_final.gds.log)

# Abstract of the ECO slice for the top: LEF and one timing view per corner, each in a session of its own
eco-abstract:
	@test -f $(ECO_SLICE)/6_final.odb || { echo "eco-abstract: $(ECO_SLICE)/6_final.odb is missing; run eco-layout first"; exit 1; }
	@mkdir -p $(ECO_SLICE)/abstract
	@for corner in ss tt ff; do \
	    echo "layout: abstract $$corner"; \
	    $(layout_env) FLOW_OUT=$(ECO_SLICE) FLOW_BLOCK_DIR=flow/kells_slice FLOW_STAGE=6_final FLOW_CORNER=$$corner \
	    FLOW_SDC=constraints/kells_slice_func.sdc \
	    $(call eco_layout,flow/abstract.tcl,$(ECO_SLICE)/abstract/$$corner.log) || exit 1; \
	done
	@test -f $(ECO_SLICE)/6_final.gds || { echo "eco-abstract: $(ECO_SLICE)/6_final.gds is missing; run eco-gds first"; exit 1; }
	@$(call band_metal,$(ECO_SLICE)/6_final.gds,$(ECO_SLICE)/abstract/kells_slice.lef)
	@$(call edge_metal,$(ECO_SLICE)/6_final.gds,$(ECO_SLICE)/abstract/kells_slice.lef)

# The ECO's final netlist against the new synthesized netlist, register by register; only a proof passes
eco-netlist-proof:
	@test -f $(ECO_SLICE)/6_final.proof.v || { echo "eco-netlist-proof: $(ECO_SLICE)/6_final.proof.v is missing; run eco-layout first"; exit 1; }
	@$(call eco_pair,$(ECO_SLICE)/netlist_proof,$(ECO_SLICE)/synth/synth.v,$(ECO_SLICE)/6_final.proof.v,all)
	@tail -2 $(ECO_SLICE)/netlist_proof/run.log
	@status=$$(cat $(ECO_SLICE)/netlist_proof/status); \
	if [ "$$status" -eq 0 ]; then echo "eco-netlist-proof: equivalent"; else echo "eco-netlist-proof: FAIL (exit $$status)"; exit 1; fi

# Equivalence of the ECO's final netlist with the patched RTL; no answer is no pass
eco-equivalence: LAYOUT_THREADS = $(ECO_THREADS)
eco-equivalence:
	@test -f $(ECO_SLICE)/6_final.proof.v || { echo "eco-equivalence: $(ECO_SLICE)/6_final.proof.v is missing; run eco-layout first"; exit 1; }
	@$(call prove_equal,kells_slice,$(ECO_SLICE),$(ECO_SLICE)/6_final.proof.v,$(ECO_SLICE)/files.f)

# The same proof on a copy of the ECO netlist with one AND2x2 made an OR2x2, picked by rule port-cone
# from the ring outputs in this netlist, as in equivalence-mutant; passes only on NOT-EQUIVALENT. make bench-mutant
# BENCH_MUTANT=port-cone with the ECO's netlist and bench runs the bench on the same change.
eco-equivalence-mutant: LAYOUT_THREADS = $(ECO_THREADS)
eco-equivalence-mutant:
	@test -f $(ECO_SLICE)/6_final.proof.v || { echo "eco-equivalence-mutant: $(ECO_SLICE)/6_final.proof.v is missing; run eco-layout first"; exit 1; }
	@$(call prove_mutant,kells_slice,$(ECO_SLICE),$(ECO_SLICE)/6_final.proof.v,$(ECO_SLICE)/files.f)

# ---------------------------------------------------------------- top

# GDS of the eco top: the base top's final DEF, unchanged, with the ECO slice's GDS merged in
eco-top-gds:
	@for file in $(TOP_OUT)/6_final.def $(ECO_SLICE)/6_final.gds $(ECO_SLICE)/abstract/kells_slice.lef; do \
	    test -f $$file || { echo "eco-top-gds: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(ECO_OUT)/kells_fra
	@echo "gds: $(ECO_OUT)/kells_fra/6_final.gds"
	@$(call stream,$(TOP_OUT)/6_final.def,$(ECO_OUT)/kells_fra/6_final.gds,$(KIT_LEFS) $(ECO_SLICE)/abstract/kells_slice.lef,$(ECO_SLICE)/6_final.gds,$(ECO_OUT)/kells_fra/6_final.gds.log)

# ---------------------------------------------------------------- cases and benches

# The committed cases of both revisions are the generator's output, and no eco case is left over
eco-cases:
	@rm -rf $(ECO_CHECKS)/cases
	@mkdir -p $(ECO_CHECKS)/cases/base $(ECO_CHECKS)/cases/eco
	@python3 model/gen_cases.py --out $(ECO_CHECKS)/cases/base > $(ECO_CHECKS)/cases/base.log
	@python3 model/gen_cases.py --rev eco --out $(ECO_CHECKS)/cases/eco > $(ECO_CHECKS)/cases/eco.log
	@for file in $(ECO_CHECKS)/cases/base/* $(ECO_CHECKS)/cases/eco/*; do \
	    cmp -s $$file tests/cases/$$(basename $$file) \
	    || { echo "eco-cases: tests/cases/$$(basename $$file) differs from the generator's output"; exit 1; }; \
	done
	@for file in tests/cases/*_eco_*; do \
	    test -f $(ECO_CHECKS)/cases/eco/$$(basename $$file) \
	    || { echo "eco-cases: $$file is not written by the generator"; exit 1; }; \
	done
	@echo "eco-cases: $$(ls $(ECO_CHECKS)/cases/base | wc -l) base and $$(ls $(ECO_CHECKS)/cases/eco | wc -l) eco files equal the generator's output"

# Both benches in the four-state simulator: the eco revision from the patched tree with its design
# descriptions' runs, and the base revision from the checkout with its own, unchanged. A run
# passes on BENCH PASS as its last line, no BENCH FAIL and the simulator's exit 0, which an RTL
# assertion's $error makes 1.
eco-benches: eco-src
	@rm -rf $(ECO_CHECKS)/benches
	@mkdir -p $(ECO_CHECKS)/benches
	@failed=0; passed=0; \
	for item in eco:$(ECO_SRC):kells_slice_tb:designs/kells_slice_eco.json eco:$(ECO_SRC):kells_fra_tb:designs/kells_fra_eco.json \
	            base:.:kells_slice_tb:designs/kells_slice.json base:.:kells_fra_tb:designs/kells_fra.json; do \
	    IFS=: read revision tree bench design <<< "$$item"; \
	    for run in $$(python3 -c 'import json, sys; print(" ".join(p.split("=", 1)[1] for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $$design); do \
	        log=$(ECO_CHECKS)/benches/$${revision}_$${bench}_$$run.log; \
	        status=0; $(call eco_simulate,$$tree,$$bench,$$run,$$log) || status=$$?; \
	        if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	            passed=$$((passed + 1)); echo "eco-benches: $$revision $$bench $$run PASS"; \
	        else \
	            failed=$$((failed + 1)); echo "eco-benches: $$revision $$bench $$run FAIL (simulator exit $$status), see $$log"; \
	        fi; \
	    done; \
	done; \
	echo "eco-benches: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
