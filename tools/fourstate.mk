# Four-state simulation: $(call fourstate_sim,FILE_LIST,TOP,SEED,LOG)
# The simulator starts every register and memory word at X.
fourstate_sim = poppy sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1 \
	|| { grep -h "FOURSTATE\|rror" $(4) | tail -40; exit 1; }
