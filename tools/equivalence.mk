# Settings of the eqcheck proofs of the slice

eq_env = EQ_LIBS="$(SYNTH_LIB_FILES) $(call kit_libs,SLVT,SS) $(KIT_MACRO_LIBS)" EQ_CLOCKS="clk ring_clk" \
	EQ_THREADS=$(LAYOUT_THREADS)

# The proof on a copy of NETLIST with one AND2 cell made an OR2; passes only on exit 1:
# $(call prove_mutant,TOP,OUT_DIR,NETLIST,FILE_LIST)
prove_mutant = $(eq_env) tools/eqcheck_mutant.sh $(1) $(2)/eqcheck_mutant $(3) $(2)/synth/stages $(4)
