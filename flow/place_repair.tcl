# Setup repair before legalisation

# Synthesis leaves minimum-size drivers on nets that placement makes long.
# We size and buffer them here against placement parasitics, so that the
# placed figures judge the logic and not the first guess at drive strength.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -repair_tns 30 -skip_last_gasp -verbose
report_worst_slack -max -digits 3
report_tns -digits 3
