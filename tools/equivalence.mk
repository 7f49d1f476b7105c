# Settings of the eqcheck proofs of the slice

eq_env = EQ_LIBS="$(SYNTH_LIB_FILES) $(call kit_libs,SLVT,SS) $(KIT_MACRO_LIBS)" EQ_CLOCKS="clk ring_clk" \
	EQ_THREADS=$(LAYOUT_THREADS)

# The mutant's cell: rule port-cone of mutant_netlist.py from the ring outputs, the first AND2x2 in
# netlist order in the combinational input cone of a register that drives ring_out or
# ring_out_frame. The ring station forwards and answers frames within a few ring_clk cycles of
# reset with the data path idle, so the proof's search reaches these ports early. A cell behind the
# data-path outputs can need hundreds of cycles from reset, since the writer builds its block list
# first. EQ_MUTANT_TO names the cell that it becomes; EQ_MUTANT_TO=AND2x4_ASAP7_75t_L is the bad
# input.
EQ_MUTANT_TO ?= OR2x2_ASAP7_75t_L
EQ_MUTANT_PORTS = ring_out*
eq_mutant_env = EQ_MUTANT_RULE=port-cone EQ_MUTANT_LIBS="$(KIT_LIBS_SS) $(KIT_MACRO_LIBS)" \
	EQ_MUTANT_IGNORE='scan_out*' EQ_MUTANT_PORTS='$(EQ_MUTANT_PORTS)' EQ_MUTANT_TO=$(EQ_MUTANT_TO)

# The proof on a copy of NETLIST with the mutant's cell made an OR2; passes only on exit 1 with the
# NOT-EQUIVALENT verdict: $(call prove_mutant,TOP,OUT_DIR,NETLIST,FILE_LIST)
prove_mutant = $(eq_env) $(eq_mutant_env) tools/eqcheck_mutant.sh $(1) $(2)/eqcheck_mutant $(3) $(2)/synth/stages $(4)
