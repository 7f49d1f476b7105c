# Power census: the commands that scripts/census.mk runs, 2 threads each, with a time limit

CENSUS_THREADS := 2
CENSUS_TIME_LIMIT := 1800

# Slice bench's throughput run on the RTL: $(call census_bench,LOG)
census_bench = timeout $(CENSUS_TIME_LIMIT) poppy sim -f tb/kells_slice_tb.f --top kells_slice_tb --seed 1 \
	--threads $(CENSUS_THREADS) +test=throughput > $(1) 2>&1

# The same with the storage counters bound in:
# $(call census_simulate,PLUSARGS,LOG)
census_simulate = timeout $(CENSUS_TIME_LIMIT) poppy sim -f tb/kells_slice_tb.f scripts/census_counters.sv \
	--top kells_slice_tb --seed 1 --threads $(CENSUS_THREADS) +test=throughput $(1) > $(2) 2>&1

# Census run of one level, with its inputs in the environment: $(call census_power,LOG)
census_power = timeout $(CENSUS_TIME_LIMIT) laypnr -threads $(CENSUS_THREADS) -exit scripts/power_census.tcl > $(1) 2>&1
