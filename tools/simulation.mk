# Simulator options of the project's own checks

# The simulator starts a thread for every core unless told otherwise.
simulate_options = --threads $(NUM_CORES) --build-threads $(NUM_CORES)
