# bellis_xsch functional mode at 1171.875 MHz

# Select the functional mode: 0.853 ns, scan_en and test_mode at 0
# The port budgets stay the base grade's figures in ps: they are the
# delays outside the block, which the faster clock does not shorten.
set sdc_mode func
set sdc_func_period 853

# Read the constraints of both modes
source constraints/bellis_xsch.sdc
