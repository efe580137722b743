Run 12: release 1.2, CTRL.LEAD_HOLD by a metal-only change of release 1.1
===========================================================================

Design: release 1.1's sources with ``eco/lead_hold.patch`` applied to a
copy (``make eco-source``, ``eco/design.json``): CTRL bit 2, LEAD_HOLD
(Interface of bellis_xsch, sections Registers and Lead hold). Layout:
release 1.1's final database (Run 11), changed by the stage
``eco_lead_hold`` (flow/eco_lead_hold.tcl) in metal and vias alone, then
timed and written by the stage ``final`` (Plan of bellis_xsch, section
Release 1.2). Release 1.1's layout was rebuilt first by the same make, with
its final DEF of SHA-256
``7b033e9f005c1a329ca3ef701883cd95ec4a7ed85a07a8c560d43148368a6a96``, as in
Run 11. The changed layout's final DEF has the SHA-256
``8ff5a57b3b334e75b4dd7ceb872ac5de60912f207bc114f1e419b11e7fe03716``,
built twice in the working checkout on 8 threads (the stage of commit
99dd1d2, and again after release 1.1's layout had been rebuilt) and by
``make signoff`` on a clean clone of commit 5aebfb6 (below).

The change as built
-------------------

The stage found its points of attachment by query (``eco_lead_hold.log``):

* CTRL.ENABLE's next-state gate ``u_ahb._3152_`` (AO32): select
  ``u_ahb._1559_`` (a write of CTRL or reset), reset ``net12355``; bit 2
  of the written data is the QN of ``u_ahb.bus_write_data[2]``,
  ``u_ahb._0303_``.
* The lead pointer update enables: ``u_match._11248_`` (position 0) and
  ``u_match._11266_`` (position 1), each from an AO21, neither reading the
  reset register, each driving only its position's pointer cones.
* ``ahb_hrdata[2]``'s next state, NOR2 ``u_ahb._3521_`` of the read strobe
  complement ``net21731`` and the read value complement ``u_ahb._1924_``;
  the word select ``u_ahb._1159_`` and the control decode ``u_ahb._1166_``,
  the factors of CTRL.MODE's read term.

Spare cells taken (``eco_lead_hold.rpt``, ``spares_used.txt``), each the
free spare of its type nearest its target:

============================  ===================  ==================  =================================
Spare, at (um)                Cell                 Now                 Role
============================  ===================  ==================  =================================
spare_g103_flop_1 (267.5,     SDFHx1               the register (1)    the register, 4.9 um from
70.1)                                                                  CTRL.ENABLE
spare_g103_nor2_1             NOR2x1               its own name        V2 = NOR(reset, data bit 2 QN)
spare_g103_nor2_0             NOR2x1               its own name        K = NOR(QN, L)
spare_g103_ao21_0             AO21x1               its own name        D = L & V2 | K
spare_g103_buf_2              BUFx4                its own name        QN to the two AND2s, 90 um away
spare_g095_and2_0 (177.1,     AND2x2               its own name        E'(0) = E(0) & QN, 9.5 um from
79.8)                                                                  E(0)'s driver
spare_g117_and2_0 (186.8,     AND2x2               its own name        E'(1) = E(1) & QN, 9.5 um
89.5)
spare_g172_nand2_0 (277.5,    NAND2x1              its own name        CSELN = NAND(control, word)
71.1)
spare_g121_oa211_0 (265.7,    OA211x2              its own name        N2' = N2 & (CSELN | QN)
89.5)
============================  ===================  ==================  =================================

(1) renamed to the register's synthesized name,
``u_ahb.ctrl_lead_hold$_SDFFE_PP0P_``.

Nine cells of five groups, against the plan's estimate of 9 and its bound
of 10 (``spares.used``). The register is on ``clknet_leaf_385_clk``, the
leaf of the ungated clock whose buffer stands 1.8 um from it, which also
clocks CTRL.ENABLE and CTRL.MODE (331 leaves in all). It joined scan chain
12 ahead of ``u_ahb.ctrl_mode``, which stands on the same leaf 3.6 um
away; chain 12 now holds 1,842 flops (1,841 in release 1.1), and its
estimated length grew by 5.4 um. The other 15 chains are unchanged.

Routing: 26 nets changed pins (9 new, 9 of release 1.1's logic, the
clock leaf, the scan enable net ``net15191`` and 6 tie nets); each lost its
wires and was routed again by the router's incremental mode. Sign-off's
``frozen`` counts 26 nets rerouted, so no other net's wiring moved;
detailed route ended with 0 violations. The stage took about 30 s.

Timing before and after
-----------------------

The flow's figures on extracted wires (``final_summary.rpt``) are equal
before and after: setup +57.9 ps and hold +9.8 ps at SS, setup +260.5 ps
and hold +5.9 ps at FF. At the endpoints that the change reaches, worst of
SS and FF (``eco_lead_hold.rpt``):

====================================  ====================  ====================
Endpoint                              Setup before, after   Hold before, after
====================================  ====================  ====================
``ahb_hrdata[2]``                     +234.0, +149.5        +71.4, +70.9
``ctrl_enable``, ``ctrl_mode``        +321.0, +321.0;       +69.3, +69.4;
                                      +337.1, +336.8        +59.0, +58.9
lead pointers, worst of 10 bits       +362.9, +310.0        +37.8, +37.8
``ctrl_lead_hold`` (new)              +445.3                +63.7
====================================  ====================  ====================

The 24 other clock pins on the leaf arrive 0.2 to 1.1 ps later at SS and
FF. The clock report of the changed layout (``make clock``, 12 of 12):
skew over flops and memories 57.4 ps at SS, latest clock pin 284.2 ps,
port registers -18.6 to +14.9 ps from the flop mean at SS, the memory
groups as in release 1.1.

What failed on the way
----------------------

* First route: the register's ``SDFHx1`` alone drove the wire to the
  matching core, about 90 um: output slew 357 ps at SS against the limit of
  320 at five pins. The stage now moves the loads farther than 40 um to a
  net of their own, driven by a spare ``BUFx4`` beside the register
  (``ECO_DRIVE_REACH``), and stops if any slew or load limit is broken.
* The first read path took, for the CTRL word's read select, the word
  select alone (``word[1:0]`` = 0), found beside CTRL.MODE's QN. The
  layout equivalence, run with clock gates as enables, decided
  ``u_ahb.ahb_hrdata[2]`` different: the control decode is applied one gate
  later in release 1.1's netlist, so a read of any word with ``word[1:0]``
  = 0 would have returned the bit. The stage now finds both factors and
  adds a spare NAND2.
* The patched copy's first synthesis gated the matching core's grant and
  accept pointers (5 more clock gates) and left its unicast outputs with
  their multiplexers, the reverse of release 1.1's synthesis, whose gates
  the layout keeps. The layout equivalence's jobs pair clock gates by name
  and ended INCONCLUSIVE (unmatched registers: ``u_match.clockgate$_10``
  to ``_14``); with clock gates taken as enables its paired job passed, but
  a trial sign-off run failed ``equiv``: 480 registers' next states
  differed from the synthesized netlist (the 320 pointers and the 160
  unicast outputs). The patched copy is now synthesized with those
  pointers barred from clock gates (``SYNTH_GATE_EXCEPT``): 212 inferred
  gates over 6,098 registers, as in release 1.1, and both equivalence jobs
  and sign-off's ``equiv`` pass. The clock-gates-as-enables setting was
  taken out again.
* The same trial run (signoff/bellis_xsch_eco1.toml, all checks, 8 jobs,
  on the layout of commit 99dd1d2 with the patch's RTL alone) failed
  ``bench``, ``coverage`` and ``gatesim`` in the run ``ahb``: the model of
  release 1.1 expected CTRL to read 0x2 after a write of bit 2, and the RTL
  kept the bit (0x6). The model and bench of the patch follow the change
  since commit 536ac4f.
* ``make model-check`` failed when run before the clock report of the
  changed layout existed ("no mean arrival at the port registers"); in
  ``make signoff`` the hand-off builds that report first.
* A make of release 1.2's views on 4 threads started rebuilding release
  1.1's layout, since the stamps hold the thread count; it was stopped and
  the layout rebuilt on 8 threads with the same DEF.

Review findings E4 to E17
-------------------------

The review of the changed plan (doc/design_review.rst, rows E4 to E17)
found no failing case in the change as built; its fixes went in before the
recorded run: the stage stops if a lead pointer enable reads the reset
register (E4) or drives other logic (E6), and takes no memory branch as the
register's leaf (E9); it records the leaf's arrivals and the endpoints'
slack before and after (E10, E15); the plan lists ``ctrl_lead_hold`` among
the internal signals (E17).

Own checks
----------

``make signoff THREADS=8`` in a clean clone of commit 4de84c5 (from 23:34
on 21 December; runs/12_own_checks.txt). Release 1.2 first (``ECO=1``):
the hand-off (release 1.1's synthesis and layout, the patched copy's
synthesis, the change, final files, GDS, views and clock report; 662 s)
and all 22 own checks passed:

* ``measure``: utilization 53.77%, SLVT 8.05%, hold buffers 3.98%, as in
  release 1.1; ``spares``: 9 of 9 items, ``spares.used`` 9 cells (at most
  10); ``spares-fault`` and ``spares-used-fault`` fail their copies.
* ``flush``: 16 chains, chain 12 of 1,842 flops passes (1,906 bits
  checked); ``flush-fault`` fails chain 5.
* ``equiv-final``: both jobs EQUIVALENT, 29,842 registers and clock gates
  paired, 3,123 unused spares dropped; ``equiv-final-fault`` decides the
  gate and flops faults, naming the damaged registers
  (tools/equiv_final_runs.txt).
* ``views-check`` 8 of 8 and its faults; ``views-equal``: outline and all
  400 pins equal release 1.1's abstract, and its two damaged copies fail.
* ``clock`` 12 of 12 (runs/12_clock_report.txt) and ``clock-fault``;
  ``model-check``: every port group at SS, TT and FF within 0.0 and -3.3 ps
  of flat timing; ``model-fault``; ``sdc-views`` (397 of 397 ports with
  budgets in each mode, 347 pins of spare flops left out) and its fault.
* ``netlist-bench``: check L1 passes on the changed layout's netlist;
  ``netlist-bench-fault``: it fails on release 1.1's.
* ``sim4``: the reset run of the patched copy passes four-state.

Release 1.1 (``ECO=0``): its hand-off (98 s, the layout already built) and
all 17 own checks passed, beside release 1.2's whole sign-off.

Sign-off
--------

Release 1.2's whole sign-off, ``signoff run signoff/bellis_xsch_eco1.toml -j
8 --record``, in the same make (00:00 to 01:16 on 22 December): **SIGNOFF
PASS**, 29 checks passed, not applicable: antenna (the kit has no antenna
rules), rebuilt, levels, faults, record (the run wrote its 13 figures to
runs/signoff.csv). runs/12_signoff_excerpt.txt holds its verdict lines and
items. Among them:

* ``frozen`` 4 of 4: base layers, pins, pin order and outline with 0
  changes from release 1.1's final DEF; figures cells_added 1 and
  cells_removed 1 (the renamed spare flop), cells_resized 0, cells_moved 0,
  nets_rerouted 26; ``goals``: nets_rerouted 26, at most 30.
* ``equiv`` 6 of 6: 29,446 of 29,446 registers' next states, clocks and
  resets proved equal to the patched copy's netlist; ``rtl`` 7 of 7;
  ``gatesim`` 24 of 24 (12 runs, the run ``lead_hold`` among them, on the
  synthesized and the final netlist); ``bench`` 15 of 15; ``coverage``
  786 of 786 lines and 238 of 238 branches; ``mutants`` 30 of 30 and 20 of
  20.
* ``slack`` 36 of 36: setup +69.2 ps at SS, +238.3 ps at TT, +288.2 ps at
  FF (outputs +279.7 ps at FF); hold +11.1, +10.1 and +5.6 ps, both modes;
  shift setup +5.60 ns at SS.
* ``clocks`` 10 of 10: clock slew 34.4 ps at TT, port registers within 18.7
  ps of the mean; ``ir``: 1.631% on VDD, 1.610% on VSS; ``power`` 149.35
  mW; ``drc``, ``lvs``, ``routing`` with no violation.

Release 1.1's whole sign-off, ``signoff run signoff/bellis_xsch.toml -j 8
--record``, last in the same make (01:16 to 02:34): **SIGNOFF PASS**, 28
checks passed, not applicable: frozen, antenna, rebuilt, levels, faults,
record; its 13 figures written to runs/signoff.csv are those of Run 11,
unchanged. The make ended with exit 0 after 10,769 s.

The run with the release bars, ``signoff run signoff/bellis_xsch_eco1.toml
-j 8 --release --out build/signoff-release``, in the same clone right
after the make (02:34 to 03:46): **SIGNOFF PASS**, 30 checks passed, its
``record`` check 15 of 15 against runs/signoff.csv; not applicable:
antenna, rebuilt, levels, faults (runs/12_release_excerpt.txt).

CI
--

``.ci/run`` on a clean clone of commit 4de84c5, with an empty home folder
and no standard input, beside the recorded make signoff above: 11 of 11
steps passed in 934 s (release 1.1's function sign-off 756 s, the patch
applied 2 s, the patched copy's lock, design and bench 173 s, in one lane;
synthesis 65 s, placement 112 s, early sign-off 532 s, placed equivalence
77 s and its fault 196 s, layout check 7 s and its fault 5 s, the reset run
3 s).
