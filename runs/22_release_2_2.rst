Run 22: release 2.2, the lead rule and the checks in shift mode
===============================================================

Release 2.2 repairs the multicast pass's lead rule and stops the RTL's
assertions in shift mode (Plan of bellis_xsch, section Release 2.2). The
work took four layouts of the flow in working copies, all in release
2.1's frozen floorplan, before the release run: 22a to 22d below, then
Run 22 itself, ``make signoff THREADS=8`` on a clean clone. Layout
figures are the flow's own on extracted wires unless sign-off is named.

Bench findings
--------------

Release 2.1's RTL and model (commit c25c6f0), with the new bench checks
run alone (``+lead_case=NAME``):

* LS1 (FRAME_LEN 1, inputs 1 and 2 with {0, 1} every slot, input 3 with
  {1} every fourth slot): 27 of input 3's 160 cells granted, 71 dropped
  (MC_LIMIT), 62 still waiting; the longest wait 596 slots (9,559
  cycles).
* LS2 (FRAME_LEN 3): 32 of input 4's 92 cells granted, 60 still waiting,
  the longest wait 492 slots (7,895 cycles); the same at LA_DEPTH 3.
* Shift hold: within three shift edges the group's ``!source_empty`` and
  the free list's ``!free_bits[release_index]`` assertions fired (29 and
  38 times over the run, with 6,144 from the enqueue unit's count check),
  and the run ended with exit status 1.

Leaving shift mode with ``test_mode`` falling before the reset, as a
first form of the shift test did, the enqueue unit's count check fired at
the first functional edge on every input, with the mend in place: the
logic ran on the shifted state. The test and the integration notes now
take the reset first (review row LS5).

Run 22a: the first form of the rule
-----------------------------------

Commit b87099e: a frame lead pointer for each position, loaded into the
lead pointer at every frame start and set one past the lead of the frame
start's pass. LS1, LS2 and finding S1's case at every phase passed.
Layout: 154,543 cells, 22,244.7 um2; global route 9 crowded places;
final setup +4.3 ps at SS, hold +3.7 ps at FF. Sign-off ``slack`` alone
on that layout (``--only slack``): setup +18.6 ps at SS, hold +3.2 ps at
FF; so the flow read setup 14.3 ps worse than sign-off (Run 21: 12.3
ps). Spare check: 168 groups, 22.79 and 33.08 um. A review of the rule
as written then found LR1 (the load throws the rotation of each frame
away: with every output requested and frames of 16 slots an output led
again only after 287 slots) and LR2 (a frame start without a lead
freezes the pointer, and with no output ready at the frame starts an
input was never served); doc/design_review.rst, rows LR1 to LR5.

Run 22b: two pointers in both modes
-----------------------------------

Commit 4adeb69: frame starts lead from and step the frame lead pointer,
other slots the lead pointer, in both modes. Final setup -6.5 ps at SS
(TNS -42.5 ps), hold +3.3 ps at FF; 158,753 cells. The routed repair had
ended at +4.3 ps by its own reading, and the next stage read -6.5 ps on
the saved layout: the worst path ran from ``ahb_hwdata[18]`` through five
hold buffers to ``u_ahb.bus_write_data[18]``, and the repair had judged
it with the port budgets counted from the mean clock arrival on estimated
wires, since it read the constraints only before the extraction. Commit
9869cd9 reads them again after each extraction; on the same routed
layout the repair then ended at +4.3 ps and the next stage read +4.3 ps
(+4.5 after the threshold stage). With a repair margin of 10 ps, the
repair ended at +12.0 ps on that layout. The bench check LR1 failed on
this rule at frames of 2, 4 and 16 slots (longest waits 64, 64 and 41
slots against 35): each pointer rotated over its own kind of slot only.

Run 22c: the rule of the release
--------------------------------

Commit 1bf6001: the frame lead pointer serves the frame starts of budget
mode alone; in priority mode every slot leads from the lead pointer. All
bench runs pass, LR1's longest wait is 35 slots at every frame length.
Layout, with commit 9869cd9's repair: global route 1 crowded place, setup
+22.9 ps at SS; routed +16.3 ps, repair +16.2 ps, final +16.3 ps at SS
and hold +8.3 ps at FF; 157,356 cells, 22,518.6 um2; SLVT 9.1% of cells;
final DEF SHA-256
``fac0e06064afc1dbb15fd8c5f2f95ef5747c15e4851d84e46d7e673c93d219da``.
Spare check at release 2.1's bounds: 170 groups against 169, and a free
spare flop 40.58 um from a leaf of the ungated clock against 37 um; by
the plan's rule the check now holds 170 groups, 20 and 45 um (commit
0a8767e).

Run 22d: the bench in twelve runs
---------------------------------

Sign-off's ``design`` check on the bench of commit df4a8cc failed two
items: 14 runs (at most 12) and the bench's override of the block's
parameter LA_DEPTH. Commit 77f6088 runs the lead rotation checks in the
run ``lead_hold`` and check shift hold in the run ``enable_toggle``, and
instantiates the block with its own parameters; ``make lead-depth3``
builds a copy of the bench that hands the block LA_DEPTH 3. Then
``signoff run signoff/bellis_xsch_1172.toml --only
lock,design,bench,coverage,mutants -j 6``: lock, design (14 of 14),
bench (15 of 15, 259 s), coverage and mutants passed. CI (``.ci/run``)
on a clean clone of commit 77f6088, with an empty home folder and no
standard input: 11 of 11 steps in 842 s.

Run 22: make signoff from a clean clone
---------------------------------------

First attempt, commit 77f6088, cloned beside the locked files (07:21):
the hand-off (504 s) and all 21 own checks passed, then both whole runs
stopped at once with SIGNOFF ERROR, "CI and releases compare figures with
the record; write it in a run of your own": sign-off refuses ``--record``
and ``--release`` in one run, which commit 9d34669 had asked for. Commit
c894595 makes the release run a step of its own (``make
signoff-release``) after the recorded runs.

Second attempt, commit c894595 (07:36): the hand-off (474 s) gave the
same final DEF, and all 21 own checks passed; the recorded run at
1171.875 MHz ended SIGNOFF FAIL with 28 checks passed and ``gatesim``
failed: on the final netlist, from all four starts, the run
``enable_toggle`` failed in check shift hold, "grant or drop output not 0
at cycle 3521 while reset acts". The bench had counted the reset from
rst_n's first low sample, taken in shift mode, where every flop of the
netlist takes its scan input and so the reset does nothing; the RTL,
without scan chains, was reset there. The make was stopped during the
base grade's run. Commit 123b8d9 counts the reset from the first sample
in the functional mode; the final netlist then passed the run in the
simulator (``make netlist-bench`` with ``+test=enable_toggle +seed=7``),
where the bench of c894595 failed it at the same cycle.

Release run, commit 123b8d9, ``make signoff THREADS=8`` in a clean clone
beside the locked files (23 December, 08:37). The make ran twice: this
first make ended with its machine during the run with the release bars,
and a repeat on a new machine follows below. Excerpts:
runs/22_own_checks.txt, runs/22_clock_report.txt (both of the repeat),
runs/22_signoff_excerpt.txt (sign-off logs and reports of the repeat);
runs/signoff.csv is the file that the repeat's recorded runs wrote.

* Hand-off (456 s): final DEF SHA-256
  ``fac0e06064afc1dbb15fd8c5f2f95ef5747c15e4851d84e46d7e673c93d219da``,
  that of Run 22c. Own checks: all 21 passed, each fault check on its
  damaged copy; release 1.2's floorplan with pins built.
* ``make measure``: starting utilization 46.88% of the frozen core, final
  55.05%; 157,356 cells of 22,518.6 um2; SLVT 9.31% of the cells without
  the spares; hold buffers 4.59% of the standard-cell area (12,727
  cells). ``make spares``: 170 groups, 17.28 um and 40.58 um (bounds 20
  and 45). ``make model-check``: 144 of 144 within 0.0 and -1.3 ps.
  ``make flush``: 16 chains.
* Clock report at SS: flops 225.7 to 272.3 ps, skew over flops and memory
  clock pins 49.3 ps, memory groups 8.8 to 16.3 ps before the flop mean,
  port registers -18.4 to +18.9 ps from it.
* Whole recorded sign-off at 1171.875 MHz (08:52 to 09:38): SIGNOFF PASS,
  29 checks passed; not applicable: antenna, rebuilt, levels, faults,
  record. ``goals``: power 93.61 mW (at most 100), setup +24.7 ps (at
  least +16), 16 cycles a slot, die 62,934 um2. Setup +24.7 ps at SS
  (``u_enqueue.uc_count[15][0]`` to ``uc_count[0][6]``), +106.8 ps at
  TT, +143.3 ps at FF; outputs +57.4 ps at SS (``scan_out[13]``); shift
  mode +5.71 ns. Hold +18.4, +12.4 and +8.3 ps at SS, TT and FF (a
  ``u_match.column_index`` register to a commit row's scan input).
  ``power`` 93.61 mW at TT on the workload, 57.98 mW of it in the
  memories; ``ir`` 1.16% on VSS, 0.87% on VDD; ``clocks``: port
  registers within 21.0 ps of the flop mean at SS, clock slew 36.3 ps at
  TT; ``frozen`` 0 changes; coverage 100% of lines and branches, mutants
  30 of 30 and 20 of 20.
* Whole recorded sign-off at 976.5625 MHz (2,310 s): SIGNOFF PASS, 28
  checks passed; not applicable: frozen (this configuration freezes
  nothing), antenna, rebuilt, levels, faults, record. Setup +195.7 ps at
  SS, +277.8 ps at TT, +314.3 ps at FF; hold as at 1171.875 MHz; ``power``
  78.61 mW at TT on the workload at 1.024 ns (release 2.1: 79.79 mW);
  ``ir`` 0.97% on VSS, 0.73% on VDD.
* The run with the release bars started after the recorded runs and did
  not end: the machine was shut down during it, and its build folder
  went with it.

Repeat of the make (23 December, from 12:34, on a new machine): commit
123b8d9, ``make signoff THREADS=8`` in a clean clone whose build folder
started empty. This clone did not stand beside the locked files.

* Hand-off (945 s on this machine): the same final DEF SHA-256
  ``fac0e060...c93d219da``. Own checks: all 21 passed, each fault check
  on its damaged copy, with the figures of the first make above (``make
  measure``, ``make spares``, ``make model-check``, the clock report);
  release 1.2's floorplan with pins built.
* Whole recorded sign-off at 1171.875 MHz (5,224 s): SIGNOFF PASS, 28
  checks passed; not applicable: lock ("there is no" locked folder
  beside the clone), antenna, rebuilt, levels, faults, record. Its 13
  figures equal the first make's: power 93.61 mW, setup +24.654 ps and
  hold +8.305 ps, 127,921 cells synthesized, 22,518.6 um2 of cells.
  With the locked folder then linked beside the clone, ``signoff run
  CONFIG --only lock`` under both configurations passed (3 of 3 items
  each).
* Whole recorded sign-off at 976.5625 MHz (6,026 s): SIGNOFF PASS, 27
  checks passed; not applicable: lock (as above), frozen, antenna,
  rebuilt, levels, faults, record. Its 13 figures equal the first
  make's: power 78.61 mW, setup +195.654 ps, ``ir`` 0.97% on VSS and
  0.73% on VDD.
* The run with the release bars, ``make signoff-release``, with the
  locked folder beside the clone: SIGNOFF PASS, 30 checks
  passed (5,349 s); not applicable: antenna, rebuilt, levels, faults.
  ``lock`` passed, and ``record`` passed 15 of 15 items: every figure
  equal to runs/signoff.csv. Release 2.2 is signed off at both grades.

CI: ``.ci/run`` on a clean clone of commit 123b8d9 (home folder empty, no
standard input): 11 of 11 steps in 840 s, beside the hand-off build of
the release run.

CI on a clean clone of commit b1b670e, which records this run, on the new machine
(home folder empty, no standard input): 11 of 11 steps in 1,295 s.
