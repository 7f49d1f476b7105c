# Sessions that write the hand-off views: 4 threads each

HANDOFF_THREADS := 4

# $(call handoff_session,SCRIPT,LOG): fails on a non-zero exit or on a message that
# tools/layout_errors.txt lists
handoff_session = laypnr -threads $(HANDOFF_THREADS) -exit $(1) > $(2) 2>&1 \
	|| { tail -40 $(2); exit 1; }; \
	tools/check_log.sh $(2) tools/layout_errors.txt
