# Sessions of the flat timing check and the SPEF views: 4 threads each, timed

FLAT_THREADS := 4

# $(call flat_session,SCRIPT,LOG): fails on a non-zero exit or on a message that
# tools/layout_errors.txt lists; wall time and peak memory go to LOG.time
flat_session = /usr/bin/time -f "%e s wall, %M KB peak" -o $(2).time \
	laypnr -threads $(FLAT_THREADS) -exit $(1) > $(2) 2>&1 \
	&& tools/check_log.sh $(2) tools/layout_errors.txt

# Warnings that a flat timing session gives on a sound input: no LEF read (the netlists link from
# Liberty alone), and fillers and taps without a timing view, which the script tells apart from
# other cells. $(call flat_other_messages,LOG) prints every other warning and error.
flat_expected := LPN-0068 STA-0198
flat_other_messages = grep "\[\(WARNING\|ERROR\) " $(1) | grep -v $(foreach code,$(flat_expected),-e "\[WARNING $(code)\]") || true
