# bellis_xsch functional mode at 976.5625 MHz

# Select the functional mode: 1.024 ns, scan_en and test_mode at 0
set sdc_mode func
set sdc_func_period 1024

# Read the constraints of both modes
source constraints/bellis_xsch.sdc
