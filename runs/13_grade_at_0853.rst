Run 13: release 1.2's RTL laid out at 1171.875 MHz, release 1.2 rebuilt, first views of both modes
======================================================================================================

Design: ``design.json`` with release 1.2's patch folded into the RTL, the
model and the bench (CTRL.LEAD_HOLD), no other RTL change. Flow: release
1.2's (commit 4de84c5) with the functional constraints at 0.853 ns
(``constraints/bellis_xsch_1172_func.sdc``) and the ECO machinery retired:
the layout of commit f7d047e, built in the working checkout on 8 threads
(``make final THREADS=8``). Nothing of this run was committed as a build
product; the figures come from the flow's logs and reports and from
``scripts/path_classes.tcl``.

What it decided
---------------

* The grade closes without RTL changes: placed at +25.1 ps (SS, placement
  parasitics), routed at +20.2 ps setup and +6.6 ps hold at SS, +134.4 ps
  setup and +1.8 ps hold at FF, with 0 routing violations and SLVT 16.3%
  of cells. So the plan holds the RTL levers in reserve (Plan of
  bellis_xsch, section Release 2.0).
* The port registers stood where their logic pulled them: the bus unit's
  read data registers 216 to 248 um from their pins, behind up to four
  repair buffers, the ``gnt_`` registers up to 117 um (median 60 um).
  Routed, the grant outputs had +46.6 ps and the bus outputs +42.5 ps at
  SS. Run 14 places them at their pins.
* Release 1.2 rebuilds exactly: in a clean clone at commit 4de84c5, ``make
  ECO=1 final THREADS=8`` gave ``build/eco1/flow/results/final.def`` with
  the SHA-256 8ff5a57b3b334e75b4dd7ceb872ac5de60912f207bc114f1e419b11e7fe03716,
  release 1.2's. ``make release-1.2-pins`` (a worktree at that commit,
  4 threads) gave a ``3_pins.def`` equal to that clone's (8 threads),
  SHA-256 05df7b4c...2526.
* Elaboration by the simulator (``poppy elab`` of the RTL with the memory
  models and the clock gate cell, each parameter by ``-G``): D = 2, U = 3;
  D = 3, U = 3; D = 2, U = 4 all build (exit 0). So do D = 2, U = 5 and
  D = 4, U = 1, which the interface does not allow: the RTL holds no check
  of its parameters (review finding GR4).

Path classes
------------

``scripts/path_classes.tcl`` on ``8_spares`` (before repair) and
``10_placed``, SS, placement parasitics; worst slack (ps), endpoints within
50 ps of it, depth of the worst path:

==============  =======================  =======================
Class           Before repair            Placed
==============  =======================  =======================
groups          -205.4, 95, 16           +61.2, 188, 18
match_column    -140.6, 17, 21           +30.7, 143, 19
other_ports     -132.5, 3, 2             +35.5, 18, 6
match_loop      -119.0, 432, 23          +25.1, 720, 24
enqueue         -92.1, 46, 23            +45.7, 85, 23
request         -78.1, 1, 10             +56.7, 39, 17
bus             -66.5, 11, 16            +94.9, 29, 16
grant           -48.4, 36, 14            +37.0, 12, 16
windows         -43.8, 23, 18            +68.1, 320, 17
ahb_outputs     -19.6, 32, 5             +39.8, 32, 6
ahb_inputs      -4.6, 5, 2               +43.9, 37, 3
budget          +7.0, 17, 17             +112.0, 34, 11
memory_writes   +25.6, 1, 7              +83.1, 3, 9
gnt_outputs     +76.5, 38, 3             +73.6, 69, 4
match_inputs    +151.3, 18, 14           +102.0, 5, 13
enq_inputs      +246.5, 49, 0            +236.0, 66, 1
egr_inputs      +275.1, 9, 2             +291.3, 17, 1
memory_reads    +479.7, 169, 1           +479.6, 168, 1
==============  =======================  =======================

Synthesis: 125,115 cells, 29,446 registers, 27,935.6 um2 with the
memories; its own estimate misses 853 ps by 58 ps. Placement: 140,077
cells, 20,803.3 um2, utilization 52.2%, SLVT 7.6%; starting utilization
46.41% of the frozen core.

Views of both modes
-------------------

On this layout's final database, ``make views`` and the model checks of
the views' new form (merged in commit dee081a) ran first: 139 s for the
views on 4 threads, ``make model-check`` 144 of 144 items in 68 s, both
damaged models failing at their ports, the three constraints views read
back. The functional model written under the 976.5625 MHz constraints was
the same file, byte for byte, as under the 1171.875 MHz ones at SS, TT and
FF. The base commit's correction at the pins had held setup margins
taken at 853 ps to a top at 1,024 ps and raised every input's setup
checks by up to 171 ps; the views now take both at the same period
(Plan of bellis_xsch, section Timing models).
