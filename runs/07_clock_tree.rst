Run 07: clock tree and global route
===================================

Design: ``design.json`` with the RTL of the working tree on the day of
the run, synthesized and placed again by ``make place THREADS=8`` (the
stamps of the earlier build did not match the present inputs). The placed
layout has the figures of Run 04: 131,925 cells, 20,155.9 um2,
utilization 51.2%, placed WNS +27.2 ps at SS with ideal clocks.

What ran: ``make groute THREADS=8``, which runs the two new stages
``flow/cts.tcl`` (``11_cts``) and ``flow/global_route.tcl``
(``12_groute``) after ``10_placed``. Both stages load the kit's SS and FF
Liberty of LVT, RVT and SLVT in one session, with the one typical view of
each memory in both corners, as ``flow/common.tcl`` reads it for SS. The
SDC is read again after the tree with ``clock_tree_built`` set, so the
port delays count from the mean flop arrival. Timing is by estimated
wires (placement after the tree, global routes after routing); no
extraction, detailed route or sign-off ran. Every figure below is from
this run unless a trial is named; trials ran the same scripts on 2 to 8
threads in folders below ``build/flow/trial``. Arrivals are at the clock
pins, midway between early and late, from ``cts_clock.rpt`` and
``groute_clock.rpt`` in ``build/flow/reports``.

Targets are those of Plan of bellis_xsch, section Clock and scan: skew
at most 80 ps over flops and memory clock pins, insertion at most 350 ps,
memory clock pins about 40 ps before the flop mean, port registers within
30 ps of it.

What the stages do
------------------

``cts``:

1. Takes the 32 memory clock pins (24 macros; each register file has two)
   off ``clk``.
2. Builds the tree with ``clock_tree_synthesis -max_skew 0`` from LVT
   buffers ``BUFx4`` to ``BUFx24``: 2,152 buffers, 1,807 leaves, depth 8
   to 10.
3. Changes the 160 tree buffers of ``BUFx4`` to ``BUFx8`` that drive a net
   of more than 40 um to ``BUFx12f``, and moves the first buffers behind
   the 115 gates with late registers next to their gates.
4. Gives each memory its own branch: a ``BUFx12f`` driver at a tree net
   and a ``BUFx6f`` beside the memory's clock pins. Five passes choose
   each driver's tree net by its arrival and the branch delay measured in
   the pass before; each memory keeps the net that came nearest to 40 ps
   before the flop mean.
5. Reads the SDC again, repairs setup, then hold with a 5 ps margin, at
   both corners with SLVT allowed, legalizes and writes the clock report.

``global_route``: routes with layer adjustments of 0.25 on M2, M3, M5 and
M7 and 0.15 on M4 and M6, clock trunks on M4 to M7; repairs setup (aiming
at +5 ps) and hold at both corners; reroutes the changed nets; repairs
setup once more on the rerouted nets and reroutes again.

Clock tree
----------

=====================================  ==============  ==============
Figure (ps)                            After the tree  Global route
=====================================  ==============  ==============
Flops at SS: insertion                 303.8 to 376.9  327.3 to 415.4
Flops at SS: mean                      331.2           354.3
Flops at SS: skew                      73.0            88.1
Flops and memories at SS: skew         90.5            124.0
Memories at SS, from the flop mean     -44.9 to -16.9  -62.9 to -33.5
Port registers at SS, from the mean    -16.9 to +15.0  -17.7 to +6.2
Flops at FF: insertion                 183.2 to 235.4  195.0 to 255.4
Flops at FF: mean                      202.9           217.3
Flops at FF: skew                      52.2            60.4
Flops and memories at FF: skew         61.8            72.9
Memories at FF, from the flop mean     -29.3 to +2.6   -34.8 to -21.5
Port registers at FF, from the mean    -16.9 to +14.4  -19.3 to +8.1
=====================================  ==============  ==============

"After the tree" is the repaired tree of the ``cts`` stage (placement
estimates). 392 registers sit on port paths; 29,445 flops in all.

Memory clock pins by group, mean arrival less the flop mean (ps):

=====  ==========  ==========  ==========  ==========
Group  Tree, SS    Tree, FF    Route, SS   Route, FF
=====  ==========  ==========  ==========  ==========
g0     -33.5       -19.6       -48.1       -30.5
g1     -20.7       -6.8        -39.1       -22.8
g2     -34.1       -15.0       -47.1       -25.5
g3     -41.7       -23.3       -52.4       -32.9
g4     -38.7       -22.2       -46.7       -30.0
g5     -32.7       -15.6       -46.5       -28.6
g6     -40.2       -19.3       -54.9       -32.8
g7     -39.5       -22.3       -52.9       -33.4
=====  ==========  ==========  ==========  ==========

By macro type at global route, SS: ``fakeram7_256x32`` -52.6,
``fakeram_256x64`` -52.1, ``fakeregfile_128x64`` -44.6; at FF -29.2,
-28.9 and -30.1. After the tree the three branches of g1 stayed 18 to
23 ps after their aim: the choice found no closer fit within its reach of
120 um.

Against the targets:

- Port registers within 30 ps of the flop mean: met at both corners and
  both steps.
- Memory pins ahead of the flop mean: 17 to 45 ps after the tree at SS,
  33 to 63 ps at global route. The branches have strong drivers and gain
  little delay from routing, while the flops gain 23 ps on the mean. At
  FF the lead shrinks with all delays: from 29 ps ahead to 3 ps behind
  after the tree, 22 to 35 ps ahead at global route. Hold into the memories is met at both corners by
  the repair.
- Skew at most 80 ps over flops and memories: met at FF (61.8, 72.9), not
  met at SS (90.5 after the tree, 124.0 at global route).
- Insertion at most 350 ps: met at FF, not met at SS: the latest flop
  arrives at 376.9 ps after the tree and 415.4 ps at global route, and the
  flop mean at global route is 354.3 ps.

Why the tree misses at SS: the late flops sit behind clock gates whose
registers lie far apart. In the first run of the stages (the same tree
before the long-net buffers were strengthened), the latest 1,000 flops at
global route were 839 of ``u_request``, 155 of ``u_match`` and 6 of
``u_budget``, and 3,137 registers of ``u_request`` arrived at 380 to
400 ps. The latest of them, ``u_request.snap_mbudget[40]``, is clocked
through the snapshot gate ``u_request.u_snapshot_cg`` (202.6 ps at its
output) and four tree stages of ``BUFx8``, ``BUFx6f``, ``BUFx6f`` and
``BUFx4`` of about 50 ps each, with wires of up to 51 um, to 396.9 ps at
the leaf. The inferred gate ``u_match.clockgate$_41`` feeds
``accept_pointer`` registers 73 um east of it through a ``BUFx4``, 67 ps
for that stage. In this run, the latest gated registers are banks of
five in ``u_match``, one gate each (386 to 422 ps in a fresh global route
of ``12_groute`` in a session of its own). The tree
builder balances such branches on its estimate; routed, long clock wires
gain 40 to 50 ps where the rest gain about 23.

Trials of the tree
------------------

Tree builder options, flops only, SS, placement estimates, memories off
the tree (``build/flow/trial/cts``):

==========================================  ==============  =====  =====
Option                                      Flops (ps)      Mean   Skew
==========================================  ==============  =====  =====
``-max_skew 0``                             308.2 to 376.5  330.0  68.3
``-max_skew 60``                            308.2 to 376.5  331.8  68.3
``-max_skew 60 -max_slew 60``               291.3 to 386.2  312.3  94.9
``-no_timing``                              338.7 to 413.7  364.3  75.0
``-no_insertion_delay``                     244.7 to 541.7  344.5  297.1
``BUFx12f`` to ``BUFx24`` only              283.2 to 379.1  304.6  95.9
``BUFx8`` to ``BUFx24``                     309.8 to 389.9  334.0  80.1
``BUFx12f`` to ``BUFx24``, clusters of 32   305.8 to 379.2  329.1  73.4
Gates moved to the middle of their flops    304.7 to 394.5  325.1  89.8
==========================================  ==============  =====  =====

- ``-max_skew 30`` kept 48 ps back for routing (CTS-0911) and left the
  latest flop at 420 ps; ``-max_skew 60`` gave the same flops as 0 with
  hold at SS 14 ps worse before repair. 0 is kept.
- ``-sink_clustering_max_diameter 20``, ``-sink_clustering_size 24`` and
  ``-max_slew 30`` gave 99 to 103 ps of skew by the tree builder's own
  report (CTS-0901), against 69 with the defaults.
- ``-clone_clock_gates`` made no copies; ``repair_clock_tree`` after the
  tree undid its own round (skew 115 against 89 by its measure); at global
  route it kept a round that raised the flop mean to 392 ps.
- Hanging late leaves on earlier nets of their own gate made the
  ``ICGx1`` drive more wire, and the latest flop came 86 ps later; each
  leaf went back, and the step is not in the stage.
- The kit's clock wire value in place of M5's built the same tree to the
  picosecond: this tree builder prices its nets by their routing layers.
- Gates moved to the middle of their flops before the tree, through both
  stages (``build/flow/trial/move``): at global route the flops at SS
  spread from 314.9 to 421.0 ps (skew 106.1) and a port register came
  45.4 ps after the mean. Not kept.
- Hanging the clock pins of late gates on earlier nets of the ungated
  tree, at global route (``build/flow/trial/g3``): 105 to 166 gates moved
  a round, their wires loaded the trunk, and the flop mean rose from 354.3
  to 373.9 ps and the latest flop to 456.2 ps. The step is not in the
  stage.

Buffers on long tree nets, at global route, all with the stage's first
global route script (one round of repair; ``build/flow/trial/big`` and
``span*``):

=====================  ==============  =====  =====
Nets strengthened      Flops (ps)      Mean   Skew
=====================  ==============  =====  =====
none                   328.3 to 428.1  353.6  99.9
over 40 um (160)       328.1 to 418.6  354.7  90.5
over 20 um (474)       323.1 to 415.2  351.7  92.0
over 10 um (1,117)     316.0 to 412.1  352.6  96.1
=====================  ==============  =====  =====

40 um is kept: the least skew, and fewer cells changed.

Moving the buffers next to the late gates took the latest flop at the tree
from 374.2 to 373.2 ps.

Timing
------

======================  ==========  ==========  ==========  ==========
Step                    Setup SS    Hold SS     Setup FF    Hold FF
======================  ==========  ==========  ==========  ==========
Placed, ideal clocks    +27.2       +8.8        +216.6      -1.6
Tree, before repair     -48.7       -50.9       +188.9      -43.5
Tree, repaired          +34.3       +15.3       +195.5      +6.2
Routed, before repair   -121.7      -18.0       +231.1      -19.0
Routed, repaired        +31.5       +12.4       +222.7      +6.2
======================  ==========  ==========  ==========  ==========

Worst slack in ps; total negative slack is 0 in every repaired row. The
first repair at global route ended at +29 ps by its own count, but
rerouting the repaired nets around the crowded core left -23.6 ps (TNS
-88.1 ps) at SS; the second setup repair on the rerouted nets took it to
+31.5 ps and hold stayed met.

Cells, hold buffers and threshold mix:

- Hold buffers: 5,885 in the tree stage (464.1 um2) and 5,376 at global
  route (428.0 um2), 11,261 cells and 892.1 um2 in all: 4.1% of the
  21,629.2 um2 of standard cells at global route (limit 10%). The worst
  hold end before the repair at global route was a scan input,
  ``u_request.snap_ureq[155]/SI``, behind the late snapshot gate.
- SLVT: 4.4% of cells after the tree, 5.9% at global route (limit 28%).
- Cells: 141,268 and 21,108.3 um2 after the tree, 147,054 and
  21,629.2 um2 at global route; utilization 53.7% of the core.

Global route
------------

With the kit's 0.25 on every layer (trial on an earlier tree of the same
placement), 526 tracks on 515 gcell edges stayed over the adjusted
capacity: M4 309, M6 149, M2 47, M7 12, M5 5, M3 4, with free tracks under
each. M4 and M6 were used at 40% and 39%, the vertical layers at 20 to
25%. The crowded places lie in the matching core (the tightest at
(176.7, 58.1) um). After its repair the overflow was 3,011 tracks on
2,912 edges.

With 0.15 on M4 and M6 (this run): 97 tracks on 97 edges after routing
(M4 47, M6 21, M2 17, M7 6, M3 5, M5 1), and 453 tracks on 449 edges after
the repairs and the second reroute, with free tracks under every edge
(GRT-9010). The tightest place is at (182.4, 47.9) um, 116% of what
detailed routing can fill; 4.9% of the die is above 100%. The congestion
report (``groute_congestion.rpt``) lists 396 places. Wire by layer: M2
12%, M3 20%, M4 24%, M5 13%, M6 19%, M7 10%.

Run times
---------

On 8 threads, in the last run of ``make groute``: the tree stage 84 s
after reading its inputs (about 10 s of tree building, 40 s of memory
branch passes, 19 s of repair), global route 36 s (8 s of the first
routing); 2 min 11 s for both stages with their reading. ``make place``
before them took 1 min 34 s with synthesis. Repeated runs of the same
scripts gave the same figures.

The clock report stops the stage where a flop is not clocked by the
rising edge of ``clk`` or has no arrival. On a copy of ``11_cts`` with the
clock taken off one flop it stopped with "1 of 29445 flops are not
clocked by the rising edge of clk" (``build/flow/trial/bad``).

What went wrong and what is open
--------------------------------

- Skew and insertion at SS miss the targets (above). The tail comes from
  deep branches behind clock gates with far-spread registers: the
  snapshot gate of ``u_request`` and the five-bit banks of ``u_match``.
  Not tried: a tree of our own for the snapshot registers (its own trunk
  of strong buffers, built with ``-clk_nets``), a placement that keeps
  each gate's registers together (moving the gates alone made the tail
  later), and splitting that gate in the RTL.
- The memory branches run up to 23 ps further ahead at global route than
  aimed; their aim is set on placement estimates.
- Hold repair adds 11,261 buffers, about half at global route, where the
  routed tree moves the late registers further.
- Global routing ends with overflow against the adjusted capacity (453
  tracks); no detailed route has tested it.
- ``flow/cts.tcl`` sets the clock wire value as M5 as asked, but the tree
  builder does not use it (same tree with the kit's value).
- The SS and FF libraries of ``XNOR2x2`` and ``XOR2x2`` (RVT) differ in
  one arc, which the timer passes by at FF (STA-1122).
- No sign-off ran on these layouts; the slacks are the flow's own, on
  estimated wires.
