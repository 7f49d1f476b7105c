# One bench run in the four-state simulator, from the project's root, every register and
# memory word starting at X: $(call bench_simulate,BENCH,RUN,LOG)
bench_simulate = poppy sim -f tb/$(1).f --top $(1) --seed 1 +test=$(2) > $(3) 2>&1

# The block bench's run in the four-state simulator with the quiet check of tb/kells_fra_tb.sv built
# in (each fragment taken with every slice's writer, ordering engine and reader idle), from the
# project's root: $(call quiet_simulate,RUN,LOG)
quiet_simulate = poppy sim -f tb/kells_fra_tb.f -D KELLS_QUIET_CHECKS --top kells_fra_tb --seed 1 +test=$(1) > $(2) 2>&1

# The same with the ring stations' read-word crossing check bound in (tb/kells_ring_check.sv), from
# the root of a source tree: $(call ring_check_simulate,TREE,BENCH,RUN,LOG)
ring_check_simulate = (cd $(1) && poppy sim -f tb/$(2).f tb/kells_ring_check.sv -D KELLS_RING_CHECKS --top $(2) --seed 1 \
	+test=$(3)) > $(4) 2>&1

# The same with the reader's FIFO check bound in (tb/kells_fifo_check.sv), from the root of a
# source tree: $(call fifo_check_simulate,TREE,BENCH,RUN,LOG)
fifo_check_simulate = (cd $(1) && poppy sim -f tb/$(2).f tb/kells_fifo_check.sv -D KELLS_FIFO_CHECKS --top $(2) --seed 1 \
	+test=$(3)) > $(4) 2>&1

# The same with the done-counter step check bound in (tb/kells_step_check.sv), from the root of a
# source tree: $(call step_check_simulate,TREE,BENCH,RUN,LOG)
step_check_simulate = (cd $(1) && poppy sim -f tb/$(2).f tb/kells_step_check.sv -D KELLS_STEP_CHECKS --top $(2) --seed 1 \
	+test=$(3)) > $(4) 2>&1

# The same with the ordering engine's reach check bound in (tb/kells_reach_check.sv), from the root
# of a source tree: $(call reach_check_simulate,TREE,BENCH,RUN,LOG)
reach_check_simulate = (cd $(1) && poppy sim -f tb/$(2).f tb/kells_reach_check.sv -D KELLS_REACH_CHECKS --top $(2) --seed 1 \
	+test=$(3)) > $(4) 2>&1

# The same with the context pipeline's order check bound in (tb/kells_ctx_check.sv), from the root
# of a source tree: $(call ctx_check_simulate,TREE,BENCH,RUN,LOG)
ctx_check_simulate = (cd $(1) && poppy sim -f tb/$(2).f tb/kells_ctx_check.sv -D KELLS_CTX_CHECKS --top $(2) --seed 1 \
	+test=$(3)) > $(4) 2>&1

# Gate-level bench runs: zero-delay cell models from the kit's Liberty (as the scan flush makes
# them, tools/scan.mk) and one run in the four-state simulator, every register and memory word
# starting at X, specify blocks off. A run ends after BENCH_TIME_LIMIT seconds.
BENCH_THREADS ?= 4
BENCH_TIME_LIMIT ?= 1800

# $(call bench_netlist_simulate,FILE_LIST,BENCH,ARGS,LOG)
bench_netlist_simulate = timeout $(BENCH_TIME_LIMIT) poppy sim -f $(1) --top $(2) --seed 1 --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) \
	-nospecify $(3) < /dev/null > $(4) 2>&1

# Copy of a netlist with one AND2x2 made an OR2x2 by a rule of mutant_netlist.py, the scan outputs
# off the rule as off the equivalence proof, and rule port-cone from the proof's mutant ports
# (EQ_MUTANT_PORTS): $(call bench_mutant_netlist,RULE,NETLIST,OUT,LOG)
bench_mutant_netlist = python3 tools/mutant_netlist.py --rule $(1) --netlist $(2) --out $(3) \
	$(foreach lib,$(KIT_LIBS_SS) $(KIT_MACRO_LIBS),--lib $(lib)) --ignore-port 'scan_out*' \
	$(if $(filter port-cone,$(1)),$(foreach glob,$(EQ_MUTANT_PORTS),--port '$(glob)')) > $(4) 2>&1 \
	|| { cat $(4); exit 1; }; cat $(4)

# One run of the walk sweep (make latency-walks) in the four-state simulator, from the root of a
# source tree, with the quiet check of tb/kells_fra_tb.sv built in, its cases read from a folder
# of generated runs; the simulator's exit status goes to LOG.status:
# $(call walks_simulate,TREE,RUN,CASES,LOG)
WALKS_THREADS ?= 2
walks_simulate = status=0; (cd $(1) && poppy sim -f tb/kells_fra_tb.f -D KELLS_QUIET_CHECKS --top kells_fra_tb --seed 1 \
	--threads $(WALKS_THREADS) +test=$(2) +cases=$(3) +error_limit=100000) < /dev/null > $(4) 2>&1 || status=$$?; \
	echo $$status > $(4).status
