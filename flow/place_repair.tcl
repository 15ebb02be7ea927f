# Setup repair on the global placement

estimate_parasitics -placement
repair_timing_helper -setup
