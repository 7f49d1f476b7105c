# Control outputs of the block and of one slice from an X start: known in every cycle after reset

.PHONY: fourstate

# The design's files; a run on a changed copy of one file gives the whole list here
FOURSTATE_RTL ?= $(TOP_FILES)
FOURSTATE_SEED ?= 1

fourstate:
	@mkdir -p $(BUILD)/checks/fourstate
	@printf '%s\n' $(FOURSTATE_RTL) > $(BUILD)/checks/fourstate/files.f
	@cat tb/kells_fourstate_tb.f >> $(BUILD)/checks/fourstate/files.f
	@echo "fourstate: $(BUILD)/checks/fourstate/fourstate.log"
	@$(call fourstate_sim,$(BUILD)/checks/fourstate/files.f,kells_fourstate_tb,$(FOURSTATE_SEED),$(BUILD)/checks/fourstate/fourstate.log)
	@grep -h "^FOURSTATE" $(BUILD)/checks/fourstate/fourstate.log | tail -20
	@grep -q "^FOURSTATE PASS" $(BUILD)/checks/fourstate/fourstate.log \
	|| { echo "fourstate: FAIL, no verdict in the log"; exit 1; }
