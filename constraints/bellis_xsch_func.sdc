# bellis_xsch functional mode

# Select the functional mode: 1.024 ns, scan_en and test_mode at 0
set sdc_mode func

# Read the constraints of both modes
source constraints/bellis_xsch.sdc
