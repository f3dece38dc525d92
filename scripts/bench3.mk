.PHONY: latency-check

# RTL PROBES
# The runs of bench-sim also measure each bank's way select, which only the RTL can show.
# The sign-off command's bench and the netlist runs are built without the probes.
bench-sim: export BENCH_DEFINES := BANK_PROBES

# LATENCY CHECK
# The bench's fixed latencies against the specification's limits, from the logs of bench-sim.
latency-check: bench-sim
	$(PYTHON) scripts/check_latency.py build/bench_sim
