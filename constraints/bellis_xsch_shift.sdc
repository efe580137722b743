# bellis_xsch scan shift mode

# Select the shift mode: 10 ns, scan_en and test_mode at 1
set sdc_mode shift

# Read the constraints of both modes
source constraints/bellis_xsch.sdc
