Run 10: release 1.0.1, the timing models, review checks F1, F2 and A1, the layout equivalence decided
=====================================================================================================

Design: ``design.json`` with the RTL of release 1.0 (commit 7692534 with
commit 3203534), synthesized and laid out by the flow of commit 19fcbda,
which this release does not change. The layout was rebuilt from committed
files three times on this machine: once on 8 threads and once on 4 threads
from the same checkout, and once more by ``make signoff`` on a clean clone
(below). Each time the final DEF had the SHA-256 of release 1.0's,
``806cfa806017b6e8880a19d86fd2a42aee1ab5d9f67e5c598f579c9d714bd593``: the
layout is release 1.0's. What changes is the hand-off views (the timing
models), the project's own checks, the bench and the documents.

The timing models
-----------------

Release 1.0 said that its Liberty models read up to about 58 ps optimistic
at the ports against flat timing (``clk`` to ``gnt_input[5]``: 562.3 ps in
the model, 599.4 ps flat, on Run 08's views), with the cause not
established.

Method. ``make model-check`` (scripts/check_model.tcl,
scripts/compare_model.tcl) times, at each corner in a session of its own,
a top whose only cell is the block's Liberty model and LEF abstract, and
the hand-off netlist ``bellis_xsch.v`` with the corner's SPEF as that top,
under the same top constraints (constraints/bellis_xsch_top_check.sdc): a
``BUFx2_ASAP7_75t_R`` at every input and at ``clk``, 4 fF on each output,
5% derate early and late on cells and nets, 10% on the memories where they
are cells of the top, the block's uncertainty, and the block's budgets
counted from its mean clock arrival at the flops. It compares the worst
slack through each port, by port group, setup and hold. ``make
model-parts`` leaves out each part of those constraints in turn, on both
sides.

On the release layout's views as release 1.0 wrote them (rebuilt from the
files of commit b382abb, kept aside before the views changed):

- With every part applied, the models agreed with flat timing within
  -3.2 and +3.6 ps at every port group and corner: setup pessimistic up to
  3.2 ps (``ahb_hwdata[2]`` at FF), hold optimistic up to 3.0, 3.6 and
  3.4 ps at SS, TT and FF (``ahb_hwdata[2]``; ``enq_mc[1]`` 2.4 to 3.0 ps),
  outputs within -0.9 and +0.1 ps.
- Without the 5% derate on either side: inputs 15 to 26 ps pessimistic at
  SS (8 to 15 at FF), outputs unchanged. The model writer puts the block's
  derates into the setup and hold checks, which the top cannot derate, and
  none into the clock-to-output arcs, which the top derates as its own
  cells.
- Without the memories' derate or the uncertainty: no change, since no
  port path passes a memory and the uncertainty falls alike on both sides.
- Without the drivers: inputs within 0.05 ps, outputs within -0.8 and
  +0.0 ps.
- ``clk`` to ``gnt_input[5]`` at SS, late rise: 543.2 ps by the model
  against 542.7 ps flat with the top's derate and drivers; 502.7 against
  502.4 ps with neither. Release 1.0's reading set the model's arc, which
  holds no derate, beside a flat arrival that held the 5% derate and the
  clock pin's driver; that accounts for the 37 ps of its example.

The one difference left is the top's driver. The top sees each input pin as
a lumped capacitance, while in the routed net the wire's resistance shields
part of it from the driver, and the model's tables read the slew at the
pin. At ``ahb_hwdata[2]`` (10.8 fF, the longest input net) at TT, a falling
input, early, derated: 18.73 ps through the driver into the lumped pin,
against 14.18 ps into the routed net and 9.20 ps along the wire to the first
buffer; the slews are 40.0 ps at the lumped pin against 46.8 ps at the port
and 54.2 ps at that buffer.

Fix (flow/views.tcl, flow/views_pins.tcl): after writing the model, the
views session times the flat netlist with the limits' driver at every
input, derated, without uncertainty, and writes each port's margins (setup
and hold of a rising and a falling input, the slack less the input's own
arrival; each output's early and late arrivals). A second session times the
written model alike, as the only cell of a top under the top constraints
without uncertainty, and moves each arc by which the model read the more
optimistic; where it read the more pessimistic the arc stays. Moves on the
release layout: hold checks up by at most 2.998, 3.631 and 3.401 ps at SS,
TT and FF (``ahb_hwdata[2]``); early clock-to-output tables down by at most
0.074, 0.074 and 0.093 ps, divided by the top's early derate; setup up by
0.038 ps at one input at FF; 583, 85 and 438 tables moved. Each hand-off
model holds a comment that gives these figures.

Result (``make model-check``, 48 of 48 items): at every port group and
corner the model is at most 0.0006 ps more optimistic than flat timing,
below the comparison's 0.001 ps, and at most 3.22 ps more pessimistic
(``ahb_hwdata[2]`` setup at FF; 2.81 at SS, 3.12 at TT), within the plan's
tolerance of 5 ps. The mean clock arrival at the 392 port registers, 256.9,
199.0 and 168.0 ps at SS, TT and FF, is the clock report's. The worst slacks
by group are in Integration of bellis_xsch, section Timing models. ``make
model-fault`` made the clock-to-output arc of ``ahb_hreadyout`` 20 ps faster
in a copy of the SS model: the check failed at ``ahb_outputs.setup.SS``
(20.5 ps optimistic) and ``ahb_outputs.hold.SS`` (19.0 ps pessimistic) and
named the port.

After the fix, ``make model-parts``: without the derate the inputs read 16
to 26 ps pessimistic at SS, as before; without the drivers the corrected
hold checks read up to 3.0 ps pessimistic, and the port registers' mean
arrival moves by the driver's delay into ``clk``; both are outside the
stated conditions, and the items that hold those conditions fail as they
should.

The clock inside the models: each model's ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs give the clock's arrival at its registers from
the ``clk`` pin: at a clock slew of 0, 210.2 to 277.8 ps at SS (rise),
166.4 to 220.3 ps at TT and 143.0 to 190.7 ps at FF. At SS these equal, to
0.01 ps, the earliest and latest arrival over all register clock pins of
the flat netlist timed from a ``clk`` without driver or derate (210.18 and
277.78 ps, a scratch session of scripts/check_model.tcl): the arcs carry
the block's tree without derate, which the top applies. The clock report
times through the constraints' driver into ``clk``, with derates, midway
between early and late (230.2 to 284.9 ps at SS over flops and memories),
and is not the same measure. ``make model-check`` holds the arrival at the
port registers, through the top's driver and derated, to the clock report:
256.9, 199.0 and 168.0 ps mean at SS, TT and FF against the report's
256.9, 199.1 and 168.0.

With ``BUFx4f_ASAP7_75t_R`` in place of the limits' driver (a run of
scripts/check_model.tcl with ``MODEL_DRIVER`` set): the model read up to
0.6 ps better hold (``enq_mc[1]`` at SS) and 0.1 ps better setup than flat
timing, and the port registers' mean arrival 251.0 ps at SS against the
clock report's 256.9. The integration notes say so and how to allow for it.

The constraints of each mode read back (``make sdc-views``, on the hand-off
netlist with the SS SPEF, each mode alone): one clock, 397 of 397 ports
with a minimum and a maximum budget, no issue from the timer's own check of
the constraints, in both modes. Budgets as written by ``make views``: func
inputs 410, 460 or 560 ps maximum and 0 minimum on 217 ports, outputs 512
or 560 ps and 0 on 180 ports; shift 4,000 ps and 0 on every port. A copy of
the func file without the budgets of ``enq_valid[0]`` failed the reading
(396 of 397 ports, one unconstrained endpoint; ``make sdc-views-fault``).

The layout equivalence on damaged copies
----------------------------------------

In Run 09 the job whose registers the checker paired by its own search
ended undecided on the gate fault, having seen the difference only under a
pairing it guessed, and that end counted as found. No name had changed: all
29,841 registers and clock gates of the release netlists pair by name at
the same polarity (29,445 flops and 396 clock gates). The search pairs
registers by behaviour and, with the golden free to start in any state,
stopped with 477 golden registers unknown. Both jobs are now given the
pairing by name; the job under the checker's rule against glitches on
clocks and clears runs on a copy with the scan inputs tied low, which
nothing reads with ``scan_en`` at 0, since that rule otherwise stops on the
scan input that reads each flop's output. Only a decided difference that
names every damaged register counts. On this layout: the undamaged netlist
proved equal by both jobs (39 s for the target); the gate and flops faults
decided by both jobs, each naming its registers (32 s a fault). An
undecided end fails the target, seen twice (tools/README.rst, Runs of the
layout equivalence).

Review findings F1, F2 and A1
-----------------------------

The bench of commit 4eae171 adds the run ``+test=forwarding +seed=11``
with checks F2 and F1, and check A1 first in ``test=budget``; the RTL does
not change. doc/design_review.rst gives each check, what it drives and what
it judges, and the planted faults with the messages they fail on.

- Reach counts: the register file's simulation model
  (tb/macros/fakeregfile_128x64.sv) counts each case from its own pins
  into a package that the bench reads, since sign-off refuses a bind into
  the design and the model and its pins are the same in the RTL and in
  both netlists. F1 reached 96 times of 96 driven, F2 56 of 56, on the RTL
  (Verilator, as sign-off builds the bench) and at gate level on the
  synthesized and the final netlists from each of sign-off's four starts
  (``gatesim`` alone, 22 of 22). A round whose count falls short of what it
  drove fails the run; two scratch copies of the bench that send the case
  one edge off failed so ("F1 reached 0 times at the register file pins,
  driven 8 times", "F2 reached 0 times ..., driven 7 times").
- Planted faults, each in a scratch copy of the RTL, run in Verilator: F1's
  forwarding from the op issued at I-6 removed, and the same forwarding one
  stage late; F2's forwarding of head and head_ptr from an older enqueue
  removed, and one stage late; A1's frame start skipped in a slot that
  does not run. Each failed its named check in its run.
- The eleven runs took 3.55 s together (the forwarding run 0.26 s, the
  budget run 0.45 s), against sign-off's 40 s. Coverage 100% of 784 lines
  and 238 branches, mutants 30 of 30 and 20 of 20 in control logic, as in
  release 1.0 (``signoff run --only lock,design,bench,coverage,mutants``,
  11 min 43 s).

Sign-off
--------

Recorded run: a clean clone of commit 9dc3cc2, ``make signoff THREADS=8``
(21 December, 11:45 to 13:27). The build of the layout and hand-off took
697 s; the final DEF's SHA-256 is release 1.0's (above), and the three
Liberty models equal, byte for byte, those of the 4-thread build in the
working checkout. All 16 own checks passed (runs/10_own_checks.txt). The
whole sign-off, ``signoff run signoff/bellis_xsch.toml -j 8 --record``,
took 4,630 s and ended ``SIGNOFF PASS bellis_xsch: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record`` (record:
13 figures written). The runs/signoff.csv that it wrote equals the file
committed for release 1.0, figure for figure, so the file does not change.

Figures of that run (report.json), all equal to Run 09's:

- Setup: +34.3 ps SS, +225.2 ps TT, +277.7 ps FF in func; +5.62, +5.72 and
  +5.78 ns in shift. Hold: +18.7 ps SS, +12.0 ps TT, +5.0 ps FF, both modes.
- Clocks 10 of 10: skew 53.5 ps, clock pin slew 52.6 ps at TT, port
  registers within 14.8 ps of the mean; mean arrival 256.6, 199.7 and
  169.5 ps at SS, TT and FF.
- Static drop 1.63% (11.4 mV); power 149.5 mW (memories 115.3 mW, clock
  9.1 mW).
- drc 3 of 3 with no violation; the router left none; lvs 7 of 7; equiv 6
  of 6; rtl 7 of 7; gatesim 22 of 22 (eleven runs on two netlists); bench
  14 of 14; coverage 100% of lines and branches; mutants 30 of 30 and 20 of
  20 in control logic.
- Die 62,934.4 um2, core 60,654.1 um2, 122,242 synthesized cells, 146,518
  placed, utilization 53.34%; slot 16 cycles.

Release run: ``signoff run signoff/bellis_xsch.toml -j 8 --release`` on
this machine, 21 December, 13:55 to 15:19, on the layout rebuilt by ``make
handoff THREADS=8`` from the files of commit a80e782 (the layout, views and
checks of commit 9dc3cc2; later commits change documents only). The final
DEF had release 1.0's SHA-256 once more. It ended ``SIGNOFF PASS
bellis_xsch: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults``, with the figures above; its verdict lines and slack, clock and
drop items are in runs/signoff_excerpt.txt.
