# SETUP REPAIR
# Hold repair waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
report_worst_slack -max

# SUPPLY PINS
# Repair buffers join no supply net until the rules from the power grid are applied again.
global_connect
