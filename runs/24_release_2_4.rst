Run 24: release 2.4, the turn pointer in the lead rule
======================================================

Release 2.4 repairs the lead rule of budget mode again, with a turn
pointer over the override marks (Plan of bellis_xsch, section Release
2.4). The work took one make of the hand-off in a clean clone, Run 24a,
whose layout showed two faults of the flow's settings, before the release
run: Run 24 itself, ``make signoff THREADS=8`` on a clean clone. Layout
figures are the flow's own on extracted wires unless sign-off is named.

Bench findings
--------------

Release 2.3's RTL and model (commit d7a0254) with the bench of commit
2cc1efc, check LT6 run alone (``+lead_case=LT6``), in the run
``lead_hold`` (seed 12, D = 2) and in ``lead_rotation`` at D = 3 (seed
13, as ``make lead-depth3`` runs it): input 1 sent 39 cells, 9 were
granted by the check's end, 30 still waited, 9 were granted later than
99 slots; longest wait 621 slots (9,960 cycles). None was granted during
the 600 slots of traffic: the first, sent in slot 8, was granted in slot
629. Both runs fail, and the model and the block agreed at every edge.
Every other case of the lead rotation passed with release 2.3's figures.

With the turn pointer (commit 932b8e8) the same runs pass: longest wait
21 slots (360 cycles) at both depths. The twelve runs of the bench at
D = 2 and ``make lead-depth3`` pass; LT1 13 slots at every phase, LT2 9
slots at phases 0 to 2 and 13 at phase 3, LS3 8 slots at every phase, LS1
5, LS2 6, LR1 35 at every frame length (priority mode), LR2 9: the
figures of release 2.3.

Scratch copy of the bench (not committed, not part of the bench): LR1,
LS1 and LS2 with every WEIGHT at 255 and CTRL 3 (budget mode), row LT7's
case. The turn pointer: LR1 8 slots at frames of 2, 4, 16 and 17 slots
(release 2.3: 10), LS1 and LS2 5 slots (release 2.3: 5).

Sign-off's ``lock``, ``design``, ``bench``, ``coverage`` and
``mutants`` on the working copy at commit 2cc1efc (``signoff run
signoff/bellis_xsch_1172.toml --only lock,design,bench,coverage,mutants
-j 4``): all five passed (bench 15 of 15 items, 694 s; mutants 2 of 2,
950 s in all).

Run 24a: the first layout, and the flow's settings
--------------------------------------------------

``make handoff THREADS=8`` on a clean clone of commit 932b8e8 (9 min 21
s): global route 3 crowded places, setup +16.4 ps at SS after its repair;
routed +13.1 ps at SS, where the routed repair, at its margin of 10 ps,
made no setup change (hold at FF from +0.4 to +3.7 ps); threshold stage
+13.1 ps, 12,090 cells to LVT. ``make spares`` failed on one item, 178
groups against release 2.3's 173, every other item passing (18.74 and
30.24 um). Sign-off's ``slack`` alone on that layout (``--only slack``,
758 s): pass, setup +18.6 ps, hold +3.76 ps, 2.6 ps above the goal of
+16 ps.

The flow's setup at SS had stood 12 to 15 ps under sign-off's on two
earlier layouts, which set the margin of 10 ps, and 2.4 ps under on
release 2.3's; here it was 5.5 ps under. Commit ec69b0f repairs the
routed layout to 20 ps by the flow's reading. In the same clone, with
that margin, the routed repair brought setup at SS to +24.4 ps, and the
threshold stage's swap then took it to +21.3 ps and its check stopped the
flow: a swapped cell's LVT twin loads the drivers of its inputs
otherwise, and slowed the worst path through a shared driver, although
every path through the swapped cells kept the floor of 30 ps. Commit
8e06c41 keeps the drivers of a swapped cell's inputs at the floor too;
the stage then moved 10,699 cells to LVT (leakage at SS 5.719 to 5.144
mW) and ended at +24.2 ps. Sign-off's ``slack`` on that layout (734 s):
pass, setup +21.0 ps (``scan_in[12]`` to a scan input of
``g_group[6]``), hold +3.76 ps. Commit d2bbb5e sets the spare check to
178 groups, 21 and 34 um by the plan's rule.

Timing of the new logic (a session outside ``make``: the flow's timing
at SS on extracted wires of the final layouts, worst setup slack at the D
pins): the lead register +41.7 ps on Run 24's layout against +63.3 ps on
Run 23's, the turn mask +77.3 ps, the turn pointer +116.7 ps, the flag of
a lead with the turn +114.0 ps; the grant-accept loop, the matching
core's worst, +25.1 ps (Run 23: +30.4 ps).

The clock tree of these layouts is worse than release 2.3's: the tree
builder's first tree spans 285.9 to 401.3 ps (release 2.3: 264.4 to
376.3 ps) with 1,952 leaf buffers (1,699), 72 clock gates and 335 leaf
buffers over their limits from the flop mean at global route (5 and 35),
and the routed skew at SS is 78.8 ps against the target of 80 ps. The
placement's size and utilization are release 2.3's (143,706 cells placed,
52.9%); no cause in the RTL change was found, and the flow's clock
settings are unchanged.

Run 24: make signoff from a clean clone
---------------------------------------

Release run, commit 75262af, ``make signoff THREADS=8`` in a clean clone
beside the locked files (24 December, from 02:16). Excerpts:
runs/24_own_checks.txt, runs/24_clock_report.txt,
runs/24_signoff_excerpt.txt (sign-off logs and reports);
runs/signoff.csv is the file that the recorded runs wrote.

* Hand-off (623 s): final DEF SHA-256
  ``98941ccee0e52eb0a051a4de093e2757d94e01fa3bfe8ca2cbd5239715444a40``.
  Own checks: all 21 passed, each fault check on its damaged copy;
  release 1.2's floorplan with pins built.
* Flow: global route 3 crowded places, setup +16.4 ps at SS after its
  repair; routed +13.1 ps, repaired +24.4 ps, after the threshold stage
  +24.2 ps at SS, hold +9.0 ps at SS and +3.8 ps at FF; 10,699 cells to
  LVT, leakage at SS 5.719 to 5.144 mW.
* ``make measure``: starting utilization 47.05% of the frozen core, final
  56.42%; 165,586 cells of 23,346.7 um2; SLVT 11.33% of the cells without
  the spares; hold buffers 6.68% of the standard-cell area (18,739
  cells). ``make spares``: 178 groups, 18.74 um and 30.24 um (bounds 21
  and 34). ``make model-check``: 144 of 144 within 0.0 and -2.2 ps.
  ``make flush``: 16 chains, 29,531 flops. ``make lead-depth3``: LT6
  longest wait 21 slots, every case passed.
* Clock report at SS: flops 237.2 to 316.0 ps, skew over flops and
  memory clock pins 78.8 ps (TT 66.7, FF 61.2), memory groups 5.7 to
  20.1 ps before the flop mean, port registers -19.9 to +26.8 ps from
  it.
* Whole recorded sign-off at 1171.875 MHz (2,779 s): SIGNOFF PASS, 29
  checks passed; not applicable: antenna, rebuilt, levels, faults,
  record. ``goals``: power 95.48 mW (at most 100), setup +21.0 ps (at
  least +16), 16 cycles a slot, die 62,934 um2. Setup +21.0 ps at SS
  (``scan_in[12]`` to a scan input of ``g_group[6]``), +96.9 ps at TT,
  +134.6 ps at FF; outputs +57.9 ps at SS (``scan_out[11]``); shift mode
  +5.69 ns. Hold +11.5, +10.8 and +3.8 ps at SS, TT and FF (``u_match``
  registers to the scan inputs of others). ``power`` 95.48 mW at TT on
  the workload, 58.00 mW of it in the memories; ``ir`` 1.36% on VSS,
  0.85% on VDD; ``clocks``: port registers within 28.2 ps of the flop
  mean at SS, clock slew 38.2 ps at TT; ``frozen`` 0 changes; coverage
  100% of 814 lines and 251 branches, mutants 30 of 30 and 20 of 20.
* Whole recorded sign-off at 976.5625 MHz (3,220 s): SIGNOFF PASS, 28
  checks passed; not applicable: frozen (this configuration freezes
  nothing), antenna, rebuilt, levels, faults, record. Setup +192.0 ps at
  SS, +267.9 ps at TT, +305.6 ps at FF; hold as at 1171.875 MHz;
  ``power`` 80.18 mW at TT on the workload at 1.024 ns (release 2.3:
  79.07 mW); ``ir`` 1.13% on VSS, 0.71% on VDD.
* The run with the release bars, ``make signoff-release`` (3,500 s):
  SIGNOFF PASS, 30 checks passed; not applicable: antenna, rebuilt,
  levels, faults. ``lock`` passed (3 of 3 items), and ``record`` passed
  15 of 15 items: every figure equal to runs/signoff.csv. Release 2.4 is
  signed off at both grades.

The layout picture (runs/routed.png) was drawn in the same clone after
the hand-off, with ``make picture-final THREADS=2`` while the base
grade's sign-off ran. The stamps hold the thread count, so that make ran
the final stage again (03:44) and wrote ``final.def``, ``final.odb``,
``final.v`` and ``final.sdc`` anew; the new ``final.def`` has the same
SHA-256, and the base grade's run and the release run passed after it.
The GDS was not rewritten.

CI: ``.ci/run`` on a clean clone of commit eb97329 (home folder empty, no
standard input), after the release run: 11 of 11 steps in 1,154 s.
