Run 08: detailed route, final files and the first whole sign-off runs
=====================================================================

Design: ``design.json`` with the RTL of commit e58b7a8 (unchanged since
Run 07), synthesized and laid out again by the flow of the commit named
with each layout below, on 8 threads unless a trial says otherwise. This
run adds the stages after global route: decap and fill with detailed
route (``flow/detail_route.tcl``, ``13_route``), repair on extracted wires
(``flow/eco.tcl``, ``14_eco``), final timing and hand-off files
(``flow/final.tcl``, ``final``), the GDS merge (``scripts/gds_merge.py``)
and the timing views (``flow/views.tcl``). Trials ran the same scripts in
folders below ``build/flow/trial`` on 2 to 4 threads.

Timing in this record is the flow's own (both corners in one session,
extracted wires) unless it is named as sign-off's; the clock figures
are from ``final_clock.rpt`` (arrivals midway between early and late).

Detailed route
--------------

First route of the Run 07 layout: 1,790 violations left after three
rounds, when the router judged that the layout would not close: about
1,300 on M4 at the register files' pin edges (signal wire against the
files' M4 supply rails, which stop 0.048 um from the edge), in four of
the eight tiles, and about 350 on M2 in the matching core. The wires
showed why: nets from the register files' pins ran west over the memory
on M5 and M6 and dropped a V4 via onto the pin, whose M4 landing came
within spacing of the rail ends.

- Trial: the register files moved by up to one M5 track step so that a
  track ran through the middle of their pins. 3,789 violations, now at
  all eight register files. Not kept.
- Kept (``flow/macros.tcl``): an M5 obstruction over each register
  file's pin strip, from its edge to where its M4 obstruction begins (0.1
  um). The router then reaches every pin on M4 from the pin channel. The
  next route ended with no violation, the matching core's too, in 91 s.
  The stores' M4 obstruction covers their pin edge, and they get none.

Every later route of this run ended with 0 violations in 74 to 94 s.

Extraction for the flow's timing
--------------------------------

The first final stage timed the routed layout at SS with setup +138.9 ps
and hold -14.6 ps (FF hold -17.4 ps, TNS -1,207 ps), and the clock's
flop mean at 162 ps against 272 ps on global routes. Without
``-for_timing``, the extraction was not handed to the timer, and the
clock nets were timed with no wire. With it, the same layout read SS
setup +30.7 ps and hold +15.8 ps, FF hold +3.8 ps. Sign-off's timing of
that layout (``signoff run --only slack,clocks,electrical,parasitics,corners``,
``build/signoff-timing``) read SS setup +52.8 ps and hold +15.1 ps in
the functional mode; its SPEF read into the flow gave +52.6, +15.2 and
FF hold +4.2 ps. The flow is thus about 22 ps pessimistic on setup at SS
and within 1 ps on hold. The eco and final stages extract with
``-for_timing``.

That timing run passed ``electrical`` (13 of 13), ``parasitics`` (3 of
3), ``slack`` (36 of 36) and ``corners`` (11 of 11); ``clocks`` had not
ended after 28 minutes and was stopped for the whole run below.

Clock tree
----------

Run 07 built the tree with LVT buffers behind regular-threshold gates:
latest flop 415 ps at SS on global routes. A trial with the tree and all
617 clock gates in SLVT (``CLOCK_FLAVOUR SL``, about 2,800 SLVT cells)
took the latest flop to 326 ps (limit 350); kept.

On extracted wires of the first routed layout (``final_clock.rpt``), the
flops at SS spread from 216.6 to 312.5 ps around a mean of 242.6 ps
(skew 95.9), the memory pins lay 28.6 to 57.6 ps before the mean, and
the skew over flops and memories was 127.5 ps. The late tail was 117
registers, all behind the 5-bit inferred gates and three commit gates of
``u_match``, 35 to 70 ps after the mean; 32 flops lay more than 25 ps
before it.

- Kept (``flow/clock_tune.tcl``, called by the global route stage): each
  gate whose registers lie more than 30 ps after the flop mean on global
  routes tries the sizes ``ICGx1`` to ``ICGx5`` and keeps the one that
  brings them nearest the mean (47 gates, 6 to 37 ps each); the buffer
  and then the driver of each memory branch try ten buffer sizes and keep
  the one nearest the aim of 40 ps before the mean (memories then 34.7 to
  41.1 ps ahead on global routes).
- Trial, not kept: hanging each gate still late one tree stage higher.
  With all 18 gates over 30 ps, or with only the 8 over 45 ps, the gates
  gained 3 to 27 ps but their load on the trunk took the latest flop and
  a port register later (port register 36 ps after the mean).
- Trial, not kept: ``repair_clock_tree -max_skew 60`` on the routed
  layout undid its only round (skew 138.9 against 140.2 by its own count,
  setup slack 10.1 against 30.7 ps).

Results on the final layout (commit 072486d, ``08_clock_report.txt``):
flops at SS 221.3 to 298.7 ps, mean 248.3, skew 77.4; memory pins 21.9
to 43.2 ps before the mean; port registers -19.9 to +17.6 ps from it;
skew over flops and memories 93.6 ps; at FF 66.5 ps. Insertion at
most 350 ps is met at both corners; skew at most 80 ps over flops and
memories is met at FF and missed at SS by 14 ps. With the memories
about 40 ps ahead inside an 80 ps budget, the flops would have to lie
within 40 ps after the mean; the latest are the ``u_match`` banks.

Static drop
-----------

The first whole sign-off run (below) failed ``ir``: 3.53% on VDD and
3.76% on VSS (limit 3%), at cells in the rows east of the register files'
north ends (around x 114, y 132 um and x 83, y 132 um). The 78 pins over
3% all lay in three tiles' strips between a register file and its
tile's multicast store. The core's M5 strap nearest each register file's
east edge fell in its halo and stopped at the file's south end, so rows
about 10 um wide along the file had no M5 strap; 99.9% of pins read under
2.3%. Kept (commit 91c469f): M5 straps 5.4 um apart (M6 stays 10.8 um).

Repair on the routed layout
---------------------------

With the M5 straps at 5.4 um the extracted FF hold came to +1.1 ps, under
the stage's 3 ps margin, and the eco stage repaired it (one buffer, FF
hold +5.9 ps). It removed all 186,848 decap and filler cells to make room
and filled the rows again with fillers only, so the layout lost its decap.
The stage now fills the rows with decap and fillers again after the
repair and routes once more, which mends any spacing that the decap cells
break beside the routed wires (commit 69aa423: 186,819 decap and filler
cells in the final layout, 0 violations after the second route).

Whole sign-off runs
-------------------

First run (``make signoff THREADS=4``, layout of commit ca2645a with the
clock tree before tuning, 10.8 um M5 straps), stopped after 53 minutes
to start the next layout. Verdicts as printed: ``lock``, ``size``,
``design``, ``placement``, ``grid``, ``equiv``, ``crossings``, ``lvs``,
``bench``, ``coverage``, ``power``, ``electrical``, ``parasitics``,
``slack``, ``corners`` and ``macros`` passed; ``antenna`` was N/A (the
kit has no antenna rules); ``structure`` failed on the unread input
``ahb_htrans[0]``, which the bus unit does not need (the configuration
now lists it under ``[[allow]]`` with its reason); ``ir`` failed as
above. ``drc``, ``gatesim``, ``rtl``, ``mutants``, ``clocks``, ``goals``
and ``record`` had not ended.

Second run (layout of commit 91c469f, 5.4 um M5 straps, with the decap
lost by the routed repair): stopped after ``lock``, ``size``,
``design``, ``structure`` (now passing), ``bench``, ``coverage``,
``placement`` and ``equiv`` had passed, to start the layout with its
decap restored.

Third run (layout of commit 69aa423), stopped after 61 minutes to start
the next layout: ``lock``, ``size``, ``design``, ``structure``,
``placement``, ``grid``, ``coverage``, ``crossings``, ``lvs``, ``bench``,
``equiv``, ``macros``, ``parasitics``, ``slack``, ``corners`` and
``power`` passed; ``electrical`` failed at SS in both modes: 27 pins over
the 320 ps slew limit, the worst the test enable of
``u_match.clockgate$_74`` at 333 ps. The clock tree tuning had made late
gates larger, and their test enables load the ``test_mode`` tree, which
the timer holds by case analysis, so that no repair had buffered it again
(``repair_design`` leaves held ports' nets alone without
``-case_ports``). Commit ed5fc14 repairs slew and load after the tuning,
held nets too, with 10% margins, and has the routed repair run on any
broken slew or load limit as well.

Fourth run (layout of commit ed5fc14), stopped after 35 minutes:
``electrical`` still failed at SS in both modes, 36 pins at up to 332 ps:
inverters of the ``scan_en`` and ``test_mode`` trees. With those ports
held by case analysis the timer computes no slew on their nets, so
neither the repair after the tuning nor the routed repair saw them, while
sign-off checks them. Commit 072486d repairs slew and load with the two
ports free of their case analysis (17 slew misses found and mended on
global routes), and the routed repair checks the same and stops on any
limit left broken. The other items that had ended passed, as in the
third run, and ``macros``.

The whole run on the final layout of commit 072486d is the one recorded
(``signoff run signoff/bellis_xsch.toml -j 6 --record``, 59 minutes; its
lines and figures are in ``signoff_excerpt.txt`` and ``signoff.csv``
beside this record). It ended SIGNOFF FAIL with 26 checks passed, two
failed and six not applicable:

- Passed: ``lock``, ``size``, ``design``, ``structure``, ``placement``,
  ``grid``, ``coverage``, ``crossings``, ``equiv``, ``bench``, ``lvs``,
  ``electrical``, ``parasitics``, ``slack``, ``corners``, ``macros``,
  ``routing``, ``power``, ``gatesim`` (20 of 20), ``ir``, ``exceptions``,
  ``constrained``, ``clocks``, ``sdc``, ``mutants`` and ``goals``.
- Slack in both modes at every corner: setup +43.0 ps at SS (``u_match``),
  +200.8 ps at TT and +230.1 ps at FF in the functional mode, over 5.6 ns
  in shift; hold +14.1 ps at SS, +9.0 ps at TT and +2.2 ps at FF in both
  modes. The flow's own timing of the same layout read setup +26.4 ps at
  SS and hold +3.3 ps at FF.
- ``clocks``: port registers within 18.0 ps of the mean (limit 51.2 ps),
  clock slew 46.4 ps at most (limit 60). ``ir``: 2.82% on VDD and 2.76% on
  VSS (limit 3%). ``power``: 148.1 mW at TT on the bench's workload, 115.3
  mW of it the memories' estimates. ``routing``: no violation, open or
  short, 1.28 m of wire.
- Failed ``drc``: 1,350 markers of V6 spacing (45 nm) and 125 of M7
  width (0.64 um) in the 130 windows that the deck sampled, all at the
  grid's stacks from the M6 straps to the M9 mesh, whose V6 cuts stand
  0.114 um apart and whose M7 landings are as wide as the 1.6 um M9
  straps. Not yet mended.
- Failed ``rtl``: 72 registers of ``u_enqueue`` (``entry_mc``,
  ``op_mc``) differ in next state from the RTL by the check's proof, and
  14 more points are undecided and rest on its random runs. The
  equivalence checker proves the synthesized netlist equal to the RTL,
  ``equiv`` proves the final netlist equal to the synthesized one, and
  ``gatesim`` passes. The cause is not found.
- Not applicable: ``frozen``, ``rebuilt``, ``antenna`` (the kit has no
  antenna rules), ``levels``, ``faults`` and ``record`` (the figures were
  written, not compared).

Both failures are listed in signoff/pending.

Trial after the landing run, not kept: the grid with M7 straps of 0.544
um under the M9 straps (21.6 um pitch), joined from M6 with V6 cuts at
0.078 um pitch (46 nm spacing) and on to M8 and M9 at 0.114 um, in place
of the direct stacks from M6 to M9 (``build/flow`` of that trial, the
same scripts otherwise). The layout routed with no violation, and the
flow's skew over flops and memories at SS fell to 87.9 ps (flops alone
69.4 ps). Its whole sign-off run passed ``slack``, ``electrical``,
``gatesim``, ``routing`` and the rest that had ended after 52 minutes,
but failed ``ir``, at 4.01% on VDD and 3.63% on VSS at the register
files (the M6 straps now reach the mesh only through M7 straps and their
crossings with M8, 21.6 um apart), and ``clocks``, with 10 clock pins of
``u_match`` at up to 73.5 ps of slew at TT (limit 60). Its ``drc`` found no V6 spacing or M7 width marker in the sampled
windows (it failed only because the two pending rows no longer had a
failure under them), and ``rtl`` stayed open as listed. The
grid of the landing run was kept. Next: M7 straps and M8 straps at 10.8
um with the same cut pitches, and a slew bound on the tuned gates.

Own checks
----------

On the final layout of commit 072486d (``08_own_checks.txt``):
``make measure`` gives starting utilization 45.95% (121,868 cells of
17,178.2 um2 and 24 memories of 10,674.0 um2 in a core of 348.030 x
174.150 um), final utilization 53.07% (144,504 cells of 21,294.0 um2,
6,690 taps and the memories; 187,952 decap and filler cells left out),
SLVT 9.22% of cells (cap 28%) and hold buffers of 9,082 cells and 722.5
um2, 3.39% of the standard-cell area (cap 10%). ``make flush``: all 16
chains pass (1,840 or 1,841 flops; the chains of odd length invert).
``make equiv-final``: the layout netlist equals the synthesized one in the
functional mode, in both jobs. The ``-fault`` targets of the three ran on
the same layout and each damaged copy failed; ``08_own_checks.txt`` has
their lines.

Final timing by the flow (``08_final_timing.txt``): SS setup +26.4 ps and
hold +14.4 ps, FF setup +237.1 ps and hold +3.3 ps; ``u_match`` holds the
worst setup slack; ``gnt_`` outputs +103.2 ps setup at SS, ``ahb_``
outputs +73.0 ps. Global route ended 575 tracks over the adjusted
capacity on 574 gcell edges, each with free tracks under it (none over
the real capacity); detailed route ended with no violation in 101 s.

Run times
---------

On 8 threads, synthesis to the final files and views: about 11 minutes,
detailed route 74 to 94 s of it. The timing-only sign-off took 28
minutes (about 8 minutes a mode and corner); the first whole run was
stopped at 53 minutes with seven checks still running, at up to about 25
GB.
