Run 15: release 2.0, make signoff from a clean clone of commit 1282f4d
======================================================================

Design and flow: commit 1282f4d, cloned into a clean folder beside the
locked files, ``make signoff THREADS=8`` (22 December 2026, from 05:49).
The build reproduced Run 14's layout: the final DEF has the SHA-256
``99b6801b4e4688c637b225e728665411f57cfa5f8c2658af2349b5b8a9fd3e18``, the
same as the working build's. The own checks' excerpts are in
runs/15_own_checks.txt, the clock report in runs/15_clock_report.txt, the
whole sign-off at 1171.875 MHz failed ``power`` and ``ir`` (below). The
machine stopped before the run's last two steps ended, and their builds
were lost; Run 16 (runs/16_release_2_0.rst) repeated ``make signoff`` on a
clean clone of the fixed commit and gives release 2.0's sign-off.

Build, hand-off and own checks
------------------------------

The hand-off (732 s) and all 20 own checks passed, each fault check on its
damaged copy: sim4, measure and measure-fault, spares and spares-fault,
flush and flush-fault (16 chains of 1,840 or 1,841 flops), equiv-final and
equiv-final-fault (both jobs equal; both decide the gate and flops faults),
views-check and views-fault, clock and clock-fault (12 of 12 items),
model-check (144 of 144 items: the functional models at 853 and 1,024 ps,
the shift models at 10 ns) and model-fault (a damaged arc of each mode's
model), sdc-views and sdc-views-fault (three views), netlist-bench and
netlist-bench-fault (check L1 passes on the final netlist and fails with
the LEAD_HOLD register's input tied low). ``make release-1.2-pins`` built
release 1.2's floorplan with pins from commit 4de84c5.

Whole sign-off at 1171.875 MHz
------------------------------

``signoff run signoff/bellis_xsch_1172.toml -j 8 --record`` (4,303 s)
ended SIGNOFF FAIL with 27 checks passed and two failed: ``power`` (2 of 3
items) and ``ir`` (its run needs the workload's power). The workload had
run the bench's clock at design.json's 1.024 ns, while the functional mode
signs off at 0.853 ns; the configuration did not pass the bench the
grade's period. Every other check passed, among them ``frozen`` (0
changes in pins, pin order and outline against release 1.2's floorplan
from its commit), ``goals`` (16 cycles a slot, die area 62,934.4 um2),
``slack`` (36 of 36), ``clocks`` (10 of 10, clock slew 38.4 ps at TT),
``equiv``, ``rtl``, ``gatesim``, ``lvs``, ``drc``, ``routing``,
``coverage`` (786 of 786 lines, 238 of 238 branches) and ``mutants`` (30
of 30, 20 of 20).

* Setup: +17.0 ps at SS (``u_match.column_index[48]`` to
  ``result_input[82]``), +113.3 ps at TT, +147.6 ps at FF; outputs +74.2
  ps at SS; shift +5.70 ns at SS.
* Hold: +8.3 ps at SS, +4.9 ps at TT, +4.1 ps at FF, both modes (within
  ``u_match``, a ``column_index`` register to a commit row's scan input).

Commit eaa8070 gives the grade's configuration the workload with the
clock at 0.853 ns (``[power] workload``). The same clone took that file
alone and ran ``signoff run signoff/bellis_xsch_1172.toml --only power,ir
--record -j 4`` on the same layout; that run, and the whole sign-off at
976.5625 MHz after it, had not ended when the machine stopped, and left
no verdict. The same two checks had
passed on the working build's identical layout (178.8 mW at TT, 137.7 mW of
it in the memories; static drop 1.95% on VDD and 1.93% on VSS, 13.6 mV at
tile 6's register file; the workload's clock measured at 0.854 ns).

Not finished
------------

The whole sign-off under signoff/bellis_xsch.toml (its ``ir`` check had
passed) and the run with the release bars were not run to their end in
this clone; Run 16 ran both.
