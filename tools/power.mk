# Idle power check: commands that scripts/idle_power fills in and runs, in the environment.
# Fields in braces are the script's; the simulator runs the bench from the project's root.

POWER_THREADS ?= 4
POWER_TIME_LIMIT ?= 1800

# Block bench on the final netlists, whole run
POWER_SIMULATE = timeout $(POWER_TIME_LIMIT) poppy sim -F {files} --top {top} --threads $(POWER_THREADS) {plusargs}

# The same with the switching activity of the design under the bench, from a time in ps to the end
POWER_SIMULATE_ACTIVITY = timeout $(POWER_TIME_LIMIT) poppy sim -F {files} --top {top} --threads $(POWER_THREADS) \
	--activity {activity} --activity-scope {scope} --activity-from {from_ps} {plusargs}

# Power report of one level in one window
POWER_LAYOUT = timeout $(POWER_TIME_LIMIT) laypnr -threads $(POWER_THREADS) -exit {script}

power_tools = POWER_SIMULATE='$(POWER_SIMULATE)' POWER_SIMULATE_ACTIVITY='$(POWER_SIMULATE_ACTIVITY)' \
	POWER_LAYOUT='$(POWER_LAYOUT)'
