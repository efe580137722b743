#!/bin/bash
# Write an excerpt of the own checks of make signoff for runs/
# Usage: bash scripts/excerpt_own_checks.sh SIGNOFF_OWN_DIR HEADER > FILE
# From the folder of the own checks' logs (build/signoff-own): the header,
# the verdicts, then the lines of each check's log that give its result;
# a missing log stops the script.
set -euo pipefail
d=$1
echo "$2"
echo "Written by scripts/excerpt_own_checks.sh from $d."
echo
echo "Verdicts of the build, the own checks and the whole sign-off runs (build/signoff-own/verdicts):"
echo
cat $d/verdicts
echo
echo "make measure:"
grep -E "^(measure|spares):" $d/measure.log
echo
echo "make spares-fault (last lines):"
grep "^make:" $d/spares-fault.log | tail -4
echo
echo "make flush / flush-fault:"
grep -E "^make: scan flush|^scan flush:|^FLUSH" $d/flush.log
grep -E "^make: scan flush|^ERROR|^make: the broken" $d/flush-fault.log
echo
echo "make equiv-final / equiv-final-fault:"
grep -E "^(make|equiv-final):" $d/equiv-final.log
grep -E "^(make|equiv-final):" $d/equiv-final-fault.log
echo
echo "make views-check / views-fault (last lines):"
grep -E "^make:|^abstract: [0-9]+ passed" $d/views-check.log
grep "^make:" $d/views-fault.log
echo
echo "make clock: see runs/15_clock_report.txt, which Run 16 wrote again but for its time; make clock-fault (last lines):"
grep "^make:" $d/clock-fault.log
echo
echo "make model-check (each mode and period at SS, then the count):"
grep -E "^make:" $d/model-check.log
grep -E "^[0-9]+ passed" $d/model-check.log
grep -E "^model: .*\.SS:" $d/model-check.log | grep -E "func_853|func_1024|shift_10000" | head -40
echo
echo "make model-fault:"
grep -E "^(make|damage|model):" $d/model-fault.log
echo
echo "make sdc-views / sdc-views-fault:"
grep -E "^(make|sdc):|passed" $d/sdc-views.log
grep -E "^(make|sdc):|passed" $d/sdc-views-fault.log
echo
echo "make netlist-bench / netlist-bench-fault:"
grep -E "^(make|BENCH|CHECK|damage)" $d/netlist-bench.log
grep -E "^(make|BENCH|CHECK|damage)" $d/netlist-bench-fault.log
