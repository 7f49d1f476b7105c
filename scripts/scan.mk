# Scan flush of the final netlists: every chain of the slice and of the top, traced from the netlist
# and shifted in simulation. Results go to $(BUILD)/checks/scan/.

SCAN_CHECK = $(BUILD)/checks/scan
SCAN_MODELS := tb/models/ICGx2_ASAP7_75t_L.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v

.PHONY: scan-flush

# Each run's log is read back against the trace. A simulator's own failure fails the run even
# when its log reads well.
scan-flush:
	@for netlist in $(SLICE_OUT)/6_final.v $(TOP_OUT)/6_final.v; do \
	    test -f $$netlist || { echo "scan_flush: FAIL $$netlist is missing; the final layout of that level comes first"; exit 1; }; \
	done
	@test -n "$(filter four-state two-state,$(SCAN_RUNS))" || { echo "scan_flush: FAIL no run in SCAN_RUNS"; exit 1; }
	@mkdir -p $(SCAN_CHECK)/kells_slice $(SCAN_CHECK)/kells_fra
	@rm -f $(SCAN_CHECK)/summary.txt

	@echo "scan_flush: cell models"
	@$(call scan_cell_models,$(KIT_LIBS_SS),$(SCAN_CHECK)/cells.v)

	@echo "scan_flush: chain trace"
	@python3 scripts/scan_flush.py trace --top kells_slice --netlist $(SLICE_OUT)/6_final.v \
	    --models $(SCAN_CHECK)/cells.v $(SCAN_MODELS) --bench scripts/scan_flush_tb.sv \
	    --out $(SCAN_CHECK)/kells_slice | tee $(SCAN_CHECK)/kells_slice/trace.log
	@python3 scripts/scan_flush.py trace --top kells_fra --netlist $(TOP_OUT)/6_final.v --netlist $(SLICE_OUT)/6_final.v \
	    --models $(SCAN_CHECK)/cells.v $(SCAN_MODELS) --bench scripts/scan_flush_tb.sv \
	    --out $(SCAN_CHECK)/kells_fra | tee $(SCAN_CHECK)/kells_fra/trace.log

	@for design in kells_slice kells_fra; do \
	    run=$(SCAN_CHECK)/$$design; \
	    if [ -n "$(filter four-state,$(SCAN_RUNS))" ]; then \
	        echo "scan_flush: $$design, four-state run from an unknown start"; \
	        $(call scan_four_state,$$run/files.f,$$run/four_state.log); \
	        status=$$?; \
	        python3 scripts/scan_flush.py check --label "$$design four-state" --chains $$run/chains.json \
	            --log $$run/four_state.log --exit $$status --time $$run/four_state.log.time \
	            | tee -a $(SCAN_CHECK)/summary.txt || exit 1; \
	    fi; \
	    if [ -n "$(filter two-state,$(SCAN_RUNS))" ]; then \
	        echo "scan_flush: $$design, two-state build and run from a random start"; \
	        $(call scan_verilate,$$run/files.f,$$run/verilator,$$run/verilator_build.log); \
	        $(call scan_verilator_run,$$run/verilator,$$run/verilator.log); \
	        status=$$?; \
	        python3 scripts/scan_flush.py check --label "$$design two-state" --chains $$run/chains.json \
	            --log $$run/verilator.log --exit $$status --time $$run/verilator_build.log.time --time $$run/verilator.log.time \
	            | tee -a $(SCAN_CHECK)/summary.txt || exit 1; \
	    fi; \
	done
	@echo "scan_flush: PASS both levels" | tee -a $(SCAN_CHECK)/summary.txt
