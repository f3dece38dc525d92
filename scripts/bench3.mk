.PHONY: latency-check

# The bench's fixed latencies against the specification's limits, from the logs of bench-sim.
latency-check: bench-sim
	$(PYTHON) scripts/check_latency.py build/bench_sim
