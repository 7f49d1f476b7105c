# Which program runs each step. Everything that names a tool, or holds its options, stays in this folder.

SYNTH_THREADS  ?= 8
LAYOUT_THREADS ?= 8

# Synthesis: $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR,BLOCK_MODULES,BLOCK_LIBS)
synthesize = SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(SYNTH_LIB_FILES)" \
	SYNTH_MACRO_LIBS="$(KIT_MACRO_LIBS)" \
	SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	SYNTH_BLOCKS="$(5)" \
	gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) $(6) > $(4)/synth.log 2>&1 \
	|| { tail -40 $(4)/synth.log; exit 1; }

# Summary line of a synthesis log (cells, registers, area, estimated slack): $(call synth_summary,LOG)
synth_summary = grep -h "FLOW-040" $(1)

# Layout stage: $(call layout,SCRIPT,LOG)
# The stage fails on a non-zero exit or on any message that tools/layout_errors.txt lists.
layout = laypnr -threads $(LAYOUT_THREADS) -exit $(1) > $(2) 2>&1 \
	|| { tail -40 $(2); exit 1; }; \
	tools/check_log.sh $(2) tools/layout_errors.txt

# The router's commands and options that OpenROAD lacks, sourced by every layout session
LAYOUT_HOOKS := tools/layout.tcl

# Congestion lines of layout logs: the global router's summaries and the flow's own lines
# $(call congestion_lines,LOGS)
congestion_lines = grep -h "GRT-9010\|GRT-9012\|overflow\|^flow" $(1)

# Pictures and the reading of DEF for other programs
picture = QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(1) > $(2) 2>&1 \
	|| { tail -20 $(2); exit 1; }


# $(call prove_equal,TOP,OUT_DIR,NETLIST,FILE_LIST)
# eq_env is in tools/equivalence.mk
prove_equal = $(eq_env) tools/eqcheck.sh $(1) $(2)/eqcheck $(3) $(2)/synth/stages $(4)
