Run 21: release 2.1, make signoff from a clean clone
====================================================

Design and flow: commit 27ec2d7, cloned into a clean folder beside the
locked files, ``make signoff THREADS=8`` (22 December 2026, from 21:21).
Against Run 20's commit it changes the register file model's probes only,
so the build gave Run 20's layout again: the final DEF has the SHA-256
``5ac20679d5a192be4e2cce46690d6f72e307afc5249d6b9f124dd20b35a225fe``. The
first make built the hand-off (798 s) and ran the own checks; it was then
stopped by mistake while it built release 1.2's floorplan, and ``make
signoff THREADS=8`` was run again in the same clone at 21:43: the hand-off
was up to date (5 s), and the own checks, release 1.2's floorplan and the
whole sign-off runs followed. Excerpts: runs/21_own_checks.txt,
runs/21_clock_report.txt, runs/21_signoff_excerpt.txt;
runs/signoff.csv is the file that the recorded runs wrote.

Own checks
----------

18 of 20 passed, each fault check on its damaged copy: sim4, measure-fault,
spares-fault, flush and flush-fault (16 chains), equiv-final and
equiv-final-fault, views-check and views-fault, clock and clock-fault,
model-check and model-fault, sdc-views and sdc-views-fault, netlist-bench
and netlist-bench-fault. ``spares`` failed, and ``measure``, which runs the
spare check after its own items, failed with it: 176 groups against the
169 that the check holds, and the free spare flop of group 167 37.66 um
from a leaf of the ungated clock against 37 um (Run 20 gives the cause).
Both stand in signoff/pending. ``make release-1.2-pins`` passed.

Figures of ``make measure``: starting utilization 46.91% of the frozen
core (release 2.0: 46.41%), final 55.49%; 160,550 cells of 22,784.7 um2;
SLVT 8.99% of the cells without the spares; hold buffers 5.57% of the
standard-cell area (15,432 cells). Clock report at SS: flops 234.5 to
301.2 ps, skew over flops and memory clock pins 66.7 ps, memory clock pins
(after their gates) 7.6 to 20.1 ps before the flop mean, port registers
-18.1 to +27.0 ps from it.

Whole sign-off at 1171.875 MHz
------------------------------

``signoff run signoff/bellis_xsch_1172.toml -j 8 --record`` (21:52 to
22:50, beside CI for twelve minutes): SIGNOFF PASS, 29 checks passed; not
applicable: antenna, rebuilt, levels, faults, record.

* ``goals``: power_mw 95.029 (at most 100), setup_slack_ns 0.033406 (at
  least 0.016), 16 cycles a slot, die 62,934 um2.
* Setup +33.4 ps at SS (``g_group[1]``, a ``stage_voq`` register to a
  ``head_ptr`` register), +114.8 ps at TT, +147.9 ps at FF; outputs +57.6
  ps at SS (``scan_out[4]``); shift mode +5.71 ns at SS.
* Hold +15.4 ps at SS, +11.6 ps at TT, +3.7 ps at FF (``ahb_hwdata[8]`` to
  its bus register), both modes.
* ``power``: 95.03 mW at TT on the workload, the clock at 0.854 ns.
  ``ir``: 1.31% on VSS (9.19 mV, at group 6's register file write gate),
  0.88% on VDD.
* ``clocks``: port registers within 24.1 ps of the flop mean at SS (at
  most 42.65), clock slew 37.7 ps at TT (at most 60).
* ``frozen``: 0 changes in pins, pin order and outline against release
  1.2's floorplan with pins.
* ``coverage`` 787 of 787 lines and 237 of 238 branches (the occupancy
  quarter's idle arm); ``mutants`` 30 of 30 and 20 of 20; ``equiv``,
  ``rtl``, ``gatesim``, ``macros``, ``lvs``, ``drc`` and ``routing`` pass.

Power by kind at 0.853 ns (``scripts/power_report.py``, Run 17's release
2.0 beside it):

==================================================  ==========  ==========
Kind (mW)                                           2.0         2.1
==================================================  ==========  ==========
Memories, the specification's estimate              33.60       33.60
Memories, the kit's leakage                         3.09        3.09
Memories, clock pins                                100.93      21.45
Memories, output nets                               0.07        0.06
Clock network                                       11.08       10.32
Registers                                           20.42       16.84
Combinational                                       9.62        9.67
Total                                               178.81      95.03
Standard-cell leakage (within the lines above)      0.33        0.29
==================================================  ==========  ==========

By lever: the memory gates 79.74 mW (Run 18); the occupancy gates and the
threshold stage 4.04 mW together (99.07 to 95.03 mW), of which the
registers' line gives 3.67 mW (``u_request`` 3.46 to 0.95 mW, the groups
13.61 to 12.16 mW) and the standard cells' leakage 0.07 mW.

Whole sign-off at 976.5625 MHz
------------------------------

``signoff run signoff/bellis_xsch.toml -j 8 --record`` (22:51 to 00:12,
4,853 s): SIGNOFF PASS, 28 checks passed; not applicable: frozen (this
configuration freezes nothing), antenna, rebuilt, levels, faults, record.
Setup +204.4 ps at SS, +285.8 ps at TT, +318.9 ps at FF; hold as at
1171.875 MHz; ``power`` 79.79 mW at TT on the workload at 1.024 ns
(release 2.0: 149.67 mW); ``ir`` 1.10%. ``make signoff`` then ended with
its verdicts and exit 1, for the spare check.

The run with the release bars
-----------------------------

Not run in this session. The two recorded runs took 59 and 81 minutes on
this machine (the first beside CI), and the session reached its time
before a third run could end. ``signoff run signoff/bellis_xsch_1172.toml
--release`` in the same clone is the next step; with the spare check in
signoff/pending, the release bars cannot pass until it is mended.

CI
--

``.ci/run`` on a clean clone of commit 27ec2d7 (HOME empty, no standard
input) passed 9 of 10 steps in 718 s: the floorplan check held the
starting utilization to half a point of 46% and read 46.91%. Commit
dc257ef holds it to the plan's band of 44 to 48%, as ``make measure``
does; on a clean clone of dc257ef CI passed 10 of 10 steps in 743 s.
