# The reset release runs in the four-state simulator, from an unknown start. The design
# descriptions hold the same runs for the sign-off's bench, which is two-state.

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
	    $(call bench_simulate,$$bench,$$run,$$log); \
	    if [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	        echo "reset-release: $$bench $$run PASS"; \
	    else \
	        failed=$$((failed + 1)); echo "reset-release: $$bench $$run FAIL, see $$log"; \
	        grep -h "ERROR" $$log | head -4; \
	    fi; \
	done; \
	echo "reset-release: $$failed of $(words $(RESET_RELEASE_RUNS)) runs failed"; \
	test $$failed -eq 0
