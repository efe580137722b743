Run 16: release 2.0, make signoff from a clean clone, and the run with the release bars
=========================================================================================

Design and flow: commit eaa8070, cloned into a clean folder beside the
locked files, ``make signoff THREADS=8`` (22 December 2026, from 11:25, on
a new machine: Run 15's builds were gone). Against Run 15's commit,
1282f4d, it changes only the faster grade's sign-off configuration, whose
power workload now runs the clock at 0.853 ns. The build reproduced the
layout of Runs 14 and 15: the final DEF has the SHA-256
``99b6801b4e4688c637b225e728665411f57cfa5f8c2658af2349b5b8a9fd3e18``, and
the clock report equals Run 15's but for its time of writing
(runs/15_clock_report.txt). Excerpts: the own checks in
runs/16_own_checks.txt, the two whole sign-off runs in
runs/16_signoff_excerpt.txt, the run with the release bars in
runs/signoff_excerpt.txt. runs/signoff.csv is the file that the two
recorded runs wrote.

Build, hand-off and own checks
------------------------------

The hand-off (392 s: synthesis, the layout from floorplan to the final
database, GDS, views and clock report) and all 20 own checks passed,
each fault check on its damaged copy: sim4, measure and measure-fault,
spares and spares-fault, flush and flush-fault (16 chains of 1,840 or
1,841 flops; chain 5 broken fails), equiv-final and equiv-final-fault
(both jobs equal; both decide the gate and flops faults and name the
damaged registers), views-check and views-fault, clock and clock-fault
(12 of 12 items), model-check (144 of 144 items: the functional models at
853 and 1,024 ps, the shift models at 10 ns; model less flat from -1.4 to
0.0 ps) and model-fault (a damaged arc of each mode's model), sdc-views
and sdc-views-fault (three views), netlist-bench and netlist-bench-fault
(check L1 passes on the final netlist and fails with the LEAD_HOLD
register's input tied low). ``make release-1.2-pins`` built release 1.2's
floorplan with pins from commit 4de84c5.

Figures of ``make measure`` (the same as Run 15's): starting utilization
46.41%, final 54.56%; 153,775 cells of 22,221.2 um2; SLVT 11.81% of the
cells without the spares; hold buffers 4.55% of the standard cell area;
169 spare groups, farthest register 20.90 um from a free spare flop,
farthest free spare flop 33.56 um from a leaf of the ungated clock.

Whole sign-off at 1171.875 MHz
------------------------------

``signoff run signoff/bellis_xsch_1172.toml -j 8 --record`` (2,088 s):
SIGNOFF PASS, 29 checks passed; not applicable: antenna, rebuilt, levels,
faults, record (the recorded run writes the figures).

* Setup: +17.0 ps at SS (``u_match.column_index[48]`` to
  ``result_input[82]``), +113.3 ps at TT, +147.6 ps at FF; outputs +74.2
  ps at SS; shift mode +5.70 ns at SS.
* Hold: +8.3 ps at SS, +4.9 ps at TT, +4.1 ps at FF, both modes (within
  ``u_match``, a ``column_index`` register to a commit row's scan input).
* ``frozen``: 0 changes in pins, pin order and outline against release
  1.2's floorplan with pins from its commit. ``goals``: 16 cycles a slot,
  die 62,934 um2 within 62,934 and 62,935.
* ``power``: 178.8 mW at TT on the workload with the clock at 0.853 ns
  (the command measured 0.854 ns), 137.7 mW of it in the memories.
  ``ir``: 1.95% on VDD (13.6 mV, tile 6's register file), 1.93% on VSS.
* ``clocks``: port registers within 21.4 ps of the flop mean at SS (at
  most 42.65 ps), clock slew 38.4 ps at TT (at most 60).
* ``coverage`` 786 of 786 lines and 238 of 238 branches; ``mutants`` 30
  of 30 and 20 of 20; ``equiv``, ``rtl``, ``gatesim``, ``lvs``, ``drc``
  and ``routing`` (0 violations, 0 opens) pass.

Whole sign-off at 976.5625 MHz
------------------------------

``signoff run signoff/bellis_xsch.toml -j 8 --record`` (2,076 s):
SIGNOFF PASS, 28 checks passed; not applicable: frozen (this
configuration freezes nothing), antenna, rebuilt, levels, faults, record.

* Setup: +188.0 ps at SS, +284.3 ps at TT, +318.6 ps at FF; outputs
  +245.2 ps at SS; shift mode +5.70 ns at SS. Hold as at 1171.875 MHz.
* ``power``: 149.7 mW at TT on the workload at 1.024 ns, 115.3 mW in the
  memories; ``ir``: 1.63% on VDD, 1.62% on VSS.
* ``clocks``: port registers within 21.4 ps of the flop mean at SS (at
  most 51.2 ps); clock slew 38.4 ps at TT. ``goals``: 16 cycles a slot,
  die 62,934 um2 (at most 63,000).

The run with the release bars
-----------------------------

``signoff run signoff/bellis_xsch_1172.toml --release -j 8 --out
build/signoff-release``, in the same clone right after the make (14:16 to
14:50): SIGNOFF PASS, 30 checks passed; not applicable: antenna, rebuilt,
levels, faults. Its ``record`` check found the 13 recorded figures of the
faster grade equal to runs/signoff.csv within their tolerances, and the
release bars found no listed item: signoff/pending is empty. The verdict
lines and chosen items are in runs/signoff_excerpt.txt.
