Run 23: release 2.3, override marks in the lead rule
====================================================

Release 2.3 repairs the lead rule of budget mode with override marks
(Plan of bellis_xsch, section Release 2.3). The work took two makes in
clean clones, both in release 2.2's frozen floorplan, before the release
run: 23a and 23b below, then Run 23 itself, ``make signoff THREADS=8`` on
a clean clone. Layout figures are the flow's own on extracted wires
unless sign-off is named.

Bench findings
--------------

Release 2.2's RTL and model (commit ded6ad7) with the bench of commit
d4109ab, checks LT1 and LT2 run alone (``+test=lead_rotation
+lead_case=NAME``, seed 12, D = 2):

* LT1 (no frame start runs): at each of the four phases of input 1's
  pair, 19 of input 4's 33 cells granted, 14 still waiting, 19 granted
  later than 131 slots; longest wait 525 slots (8,424 cycles). The run
  fails.
* LT2 (output 0 not ready at the frame starts): phases 0 to 2 served
  within 9 slots; phase 3 as LT1 (19 of 33, longest wait 525 slots). The
  run fails.

With the rule of commit 94dc0c7 (override marks) the same runs pass:
LT1 longest wait 13 slots (232 cycles) at every phase, LT2 9 slots at
phases 0 to 2 and 13 at phase 3, the same at D = 3 (``make
lead-depth3``). The runs ``lead_hold`` (seed 12), ``budget`` (seed 5)
and ``workload`` (seed 1) pass on the new rule before the new checks
were added, with LS1 to LS3, LR1, LR2, A1, L1 to L5 and S1 as in release
2.2; LR1's longest wait stays 35 slots in priority mode.

Scratch copies of the bench (not committed, not part of the bench): LR1,
LS1 and LS2 with every WEIGHT at 255 and CTRL 3 (budget mode), finding
LQ1's case. Release 2.2's rule: LR1 input 3 waited up to 69, 66, 42 and
34 slots at frames of 2, 4, 16 and 17 slots, as row LQ1 records. The
rule of release 2.3: 10 slots at each frame length; LS1 and LS2 5 slots.

Sign-off's ``lock``, ``design``, ``bench``, ``coverage`` and
``mutants`` on commit 94dc0c7 in the working copy (``signoff run
signoff/bellis_xsch_1172.toml --only lock,design,bench,coverage,mutants
-j 4``): all five passed (bench 15 of 15 items, 837 s; mutants 2 of 2).

Run 23a: the flow stops at the threshold stage
----------------------------------------------

``make handoff THREADS=8`` on a clean clone of commit 94dc0c7: global
route 4 crowded places; routed setup +42.2 ps at SS, repaired +41.9 ps;
the threshold stage swapped SLVT cells to LVT down to its floor of 30 ps,
which brought the worst slack to +30.1 ps, and its check, which required
the worst slack not to move, stopped the flow. Commit d6e0053 holds the
worst slack to the lower of its value before the swap and the floor; the
stage then ended at +30.1 ps at SS with 13,714 cells in LVT and the
leakage at SS from 5.570 to 4.800 mW.

Run 23b: make signoff on commit d6e0053
---------------------------------------

``make signoff THREADS=8`` on a clean clone of commit d6e0053, beside the
locked files. Hand-off 447 s, final DEF SHA-256
``68fa0e983d2021d1cc6d4a4784094d7a62bb3c9e469da820da626670f3620390``.
Own checks 19 of 21 and release 1.2's floorplan with pins: ``measure``
and ``spares`` failed on one item, 173 spare groups against the plan's
170 of release 2.2 (every other spare item passed: farthest register
19.06 um from a free spare flop, farthest free spare flop 40.04 um from a
leaf of the ungated clock). Commit 34dabe7 sets the check's figures by
the plan's rule to 173 groups, 21 and 45 um. The recorded run at
1171.875 MHz ended SIGNOFF PASS with 29 checks (power 94.16 mW, setup
+32.5 ps, hold +5.0 ps); the make was then stopped, during the base
grade's run, for Run 23 on the commit with the check's figures.

Run 23: make signoff from a clean clone
---------------------------------------

Release run, commit 3727802, ``make signoff THREADS=8`` in a clean clone
beside the locked files (23 December, from 21:02). Excerpts:
runs/23_own_checks.txt, runs/23_clock_report.txt,
runs/23_signoff_excerpt.txt (sign-off logs and reports);
runs/signoff.csv is the file that the recorded runs wrote.

* Hand-off (439 s): final DEF SHA-256
  ``68fa0e983d2021d1cc6d4a4784094d7a62bb3c9e469da820da626670f3620390``,
  that of Run 23b and of the clone of Run 23a finished at commit
  d6e0053. Own checks: all 21 passed, each fault check on its damaged
  copy; release 1.2's floorplan with pins built.
* Flow: global route 4 crowded places, setup +28.7 ps at SS after its
  repair; routed +42.2 ps, repaired +41.9 ps, after the threshold stage
  +30.1 ps at SS, hold +9.4 ps at SS and +6.0 ps at FF; 13,714 cells
  to LVT, leakage at SS 5.570 to 4.800 mW.
* ``make measure``: starting utilization 46.95% of the frozen core, final
  55.70%; 160,491 cells of 22,913.9 um2; SLVT 8.02% of the cells without
  the spares; hold buffers 5.19% of the standard-cell area (14,552
  cells). ``make spares``: 173 groups, 19.06 um and 40.04 um (bounds 21
  and 45). ``make model-check``: 144 of 144 within 0.0 and -2.8 ps.
  ``make flush``: 16 chains, 29,493 flops.
* Clock report at SS: flops 236.6 to 290.8 ps, skew over flops and
  memory clock pins 55.0 ps, memory groups 9.1 to 19.8 ps before the
  flop mean, port registers -19.0 to +16.8 ps from it.
* Whole recorded sign-off at 1171.875 MHz (3,250 s): SIGNOFF PASS, 29
  checks passed; not applicable: antenna, rebuilt, levels, faults,
  record. ``goals``: power 94.16 mW (at most 100), setup +32.5 ps (at
  least +16), 16 cycles a slot, die 62,934 um2. Setup +32.5 ps at SS
  (``u_enqueue.mc_count[26][2]`` to an enqueue clock gate's enable),
  +107.4 ps at TT, +143.6 ps at FF; outputs +66.5 ps at SS
  (``scan_out[3]``); shift mode +5.66 ns. Hold +10.1, +8.8 and +5.0 ps
  at SS, TT and FF (``u_match`` registers to the scan inputs of others).
  ``power`` 94.16 mW at TT on the workload, 57.99 mW of it in the
  memories; ``ir`` 1.11% on VSS, 0.87% on VDD; ``clocks``: port
  registers within 18.0 ps of the flop mean at SS, clock slew 35.5 ps
  at TT; ``frozen`` 0 changes; coverage 100% of 806 lines and 246
  branches, mutants 30 of 30 and 20 of 20. The figures equal Run 23b's.
* Whole recorded sign-off at 976.5625 MHz (3,088 s): SIGNOFF PASS, 28
  checks passed; not applicable: frozen (this configuration freezes
  nothing), antenna, rebuilt, levels, faults, record. Setup +203.5 ps at
  SS, +278.4 ps at TT, +314.6 ps at FF; hold as at 1171.875 MHz;
  ``power`` 79.07 mW at TT on the workload at 1.024 ns (release 2.2:
  78.61 mW); ``ir`` 0.93% on VSS, 0.72% on VDD.
* The run with the release bars, ``make signoff-release`` (3,143 s):
  SIGNOFF PASS, 30 checks passed; not applicable: antenna, rebuilt,
  levels, faults. ``lock`` passed (3 of 3 items), and ``record`` passed
  15 of 15 items: every figure equal to runs/signoff.csv. Release 2.3 is
  signed off at both grades.

CI: ``.ci/run`` on a clean clone of commit 3727802 (home folder empty, no
standard input), after the release run: 11 of 11 steps in 1,084 s.

