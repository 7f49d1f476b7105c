# One bench run in the four-state simulator, from the project's root, every register and
# memory word starting at X: $(call bench_simulate,BENCH,RUN,LOG)
bench_simulate = poppy sim -f tb/$(1).f --top $(1) --seed 1 +test=$(2) > $(3) 2>&1
