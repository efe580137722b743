Run 11: release 1.1, spare cells in the layout at the frozen outline and pin order
==================================================================================

Design: ``design.json`` with the RTL of release 1.0 (commit 7692534 with
commit 3203534), unchanged. The flow of release 1.0 (commit 19fcbda) gains
one stage, ``spares`` (flow/spares.tcl), between the scan stitch and
placement repair, and the clock tree stage puts the matching core's tree
cells into its region (flow/cts.tcl, below); everything else in synthesis
and layout is release 1.0's but for the prefix that the stitch and the
flow's clock report count leave out. The release layout is that of commit
99130aa: built in the working checkout on 4 threads and by ``make
signoff`` on a clean clone of that commit on 8 threads (below), each time
with the final DEF of SHA-256
``7b033e9f005c1a329ca3ef701883cd95ec4a7ed85a07a8c560d43148368a6a96``. The
layout of commit 242a054, before the clock tree fix, was built twice in
the working checkout (8 and 4 threads), each time with the SHA-256
``42cf0192...f208``; the sign-off run that failed on it is under
What failed on the way.
Release 1.0's layout was rebuilt beside it from a checkout of commit
e68d822 (``make final THREADS=8``): its final DEF had release 1.0's SHA-256,
``806cfa806017b6e8880a19d86fd2a42aee1ab5d9f67e5c598f579c9d714bd593``, and its
reports give the "1.0" column below.

The spare cells as measured
---------------------------

The plan (Plan of bellis_xsch, section Spare cells) against the final
layout, by ``make spares`` (scripts/check_spares.tcl, 8 of 8 items) and the
stage's own report (``spares.rpt``):

* 174 groups of 18 RVT cells: 136 on the base grid of 19.44 um, 21 on the
  offset grid inside the matching core's region (116.9 to 237.8 um by 23.4
  to 83.9 um), 15 on the offset grid inside the request builder's box (65.1
  to 282.9 um by 8.4 to 52.8 um, the 10th to 90th percentile of its cells'
  centres after global placement), one at the median place of the 655
  registers of the bus unit (275.45, 71.01 um) and one at the median place
  of the 130 south port registers (147.96, 3.78 um). 26 base points over the
  memory tiles found no free row span within half a pitch.
* 3,132 cells, 348 of them flops, 342.5 um2: 1.60% of the 21,398.0 um2 of
  the final layout's other standard cells (1.70% of the 20,116.0 um2 of
  logic at the spare stage).
* Every input of every prefixed cell on its group's tie net of the plan's
  level; every output open but the ties'; 348 tie nets, each driven by its
  group's tie cell alone and reaching only that group; all 3,132 cells
  fixed, gates, buffers, ties and tie nets dont_touch, the flops not; no
  prefixed pin on the 2,203 nets of the clock tree; no prefixed flop on a
  chain.
* Reach: the farthest register, ``u_enqueue.entry_dest[2][5][16]``, lies
  19.06 um from the nearest free spare flop (``spare_g147_flop_1``); the
  farthest free spare flop, ``spare_g000_flop_0`` in the core's south-west
  corner, lies 51.06 um from the nearest of the 331 leaf buffers of the
  ungated clock. The check holds them at 21 and 57 um.
* ``make spares-fault``: a copy without group g147 fails ``spares.groups``
  (and ``spares.distance_flop``, 27.86 um); a copy with
  ``spare_g000_nand2_0/B`` cut from its tie net fails ``spares.ties``; a
  copy with the logic inverter ``_11570_``, which drives ``net13299``,
  renamed ``spare_g000_inv_3`` fails ``spares.outputs``, naming it, and
  ``spares.groups``, ``spares.ties`` and ``spares.fixed`` as well.

runs/routed.png outlines the 174 groups in white on the routed layout.

The layout before and after
---------------------------

The flow's own figures, on extracted wires after routing unless named
otherwise; "1.0" is release 1.0's layout rebuilt from commit e68d822 (its
figures equal Run 09's), "1.1" this run's.

=======================================  ====================  ====================
Figure                                   1.0                   1.1
=======================================  ====================  ====================
Placed cells (spares included)           132,281               135,412
Placed SLVT share                        3.5%                  4.6%
Setup at SS after legalization           -25.5 ps              -39.1 ps
Setup at SS after the second repair      +24.4 ps              +27.5 ps
Tree cells of the matching core's        97, all outside,      108, all inside,
registers, where they stand              at its edges          amid their loads
Clock tree stage: hold buffers added     7,006                 5,725
Global route: gcell edges over           12                    8
Final cells                              146,518               148,557
Final cell area                          21,481.3 um2          21,740.5 um2
                                                               (342.5 of spares)
Final utilization                        53.34%                53.77%
SLVT share of cells (spares left out)    5.79%                 8.05%
Hold buffers                             11,566, 4.29%         10,810, 3.98%
Setup SS / FF                            +22.9 / +256.4 ps     +57.9 / +260.5 ps
Hold SS / FF                             +19.2 / +6.4 ps       +9.8 / +5.9 ps
Clock skew SS / TT / FF                  54.7 / 44.2 / 41.5    57.4 / 45.3 / 41.7
Latest clock pin SS / FF                 284.9 / 193.1 ps      284.2 / 185.6 ps
Port registers from the flop mean, SS    -15.9 to +14.5 ps     -18.6 to +14.8 ps
Memory pins before the flop mean, SS     11.1 to 24.1 ps       6.2 to 26.8 ps
Worst hold into the memories, FF         +14.6 ps              +14.7 ps
Worst setup into the memories, SS        +203.8 ps             +201.8 ps
Detailed route violations                0                     0
Scan chains                              16 of 1,840 or 1,841  the same, line for
                                                               line
=======================================  ====================  ====================

Outline, core and pins are release 1.0's: ``make check`` passes
``outline.aspect`` (die 354.780 x 177.390 um, 657 rows, 6,570 sites) and
``pins.order`` (398 pins on M5 in the order of flow/pin_order.txt), and
``make views-check`` holds the new abstract to the final DEF and the pin
order (8 of 8).

What moved and why. The spare groups stand fixed from before placement
repair, 7.29 um long each, in rows that global placement had filled. The
detailed placer moves the logic out of them: after legalization the worst
setup at SS fell to -39.1 ps against release 1.0's -25.5 ps, and the
second setup repair, which may use SLVT, swapped more cells to SLVT to
bring it back (+27.5 ps). The SLVT share of the placed cells rose from
3.5% to 4.6%, and at the end from 5.79% to 8.05% (the cap is 28%), since
later setup repairs start from that placement. From the clock tree on, the
layouts differ also by the fix below: the matching core's 108 tree cells
now stand amid their flops, not at the region's edge. The worst setup path
of 1.0, ``u_match.multicast_pointer[144]`` to ``u_match.column_index[140]``
(+22.95 ps at SS), no longer binds; 1.1's worst is
``u_match.multicast_cycle`` to ``u_match.column_index[57]`` (+57.89 ps).
Hold at FF ends near the repair margin of 5 ps in both layouts (hold
repair works to that margin at the clock tree stage and at global route),
so the worst hold path is whichever ends last above it, here
``u_match.grant_pointer[136]`` to ``u_match.multicast_pointer[139]``
(+5.94 ps; 1.0: ``column_index[57]`` to ``column_index[56]``, +6.42 ps).
Hold at SS fell from +19.2 to +9.8 ps; its worst path is now a scan
connection (``QN`` to ``SI``) from ``u_match.row_search[5]``, clocked at
240.0 ps, to ``u_match.g_commit[6].taken_set[14]``, clocked through its
gate at 280.2 ps, above the repair margin of 5 ps. The memory pins
spread 2.7 ps further either way, within the targets. Global route found 8
crowded gcell edges against 12.

What failed on the way
----------------------

* The first build stopped at the clock tree stage: "348 of 29793 flops are
  not clocked by the rising edge of clk". The flow's clock report counted
  every flop against those that the clock reaches, the spare flops among
  them. It now leaves the prefix out (flow/corners.tcl).
* On the second build, sign-off's netlist reader stopped ``structure`` and
  ``equiv``: "Cannot add cell spare_g000_tie_hi because a signal with the
  same name was already created". The tie nets had the tie cells' names.
  They are now ``spare_gNNN_high`` and ``spare_gNNN_low``.
* A sign-off run of ``structure``, ``lvs``, ``equiv``, ``electrical``,
  ``parasitics``, ``slack``, ``corners``, ``routing``, ``constrained``,
  ``clocks`` and ``sdc`` on that layout (4 jobs) failed ``clocks``: clock
  slew 75.8 ps at TT against 60 ps, at
  ``u_match.g_commit[17].taken_position[0]/CLK``, 56 of 29,445 clock pins
  over; the others passed (worst setup +65.5 ps, worst hold +3.0 ps). The
  pins over hung on three leaf nets of the matching core, each driven from
  the region's top edge (``clkbuf_leaf_0_u_match__01395_`` at 178.2, 84.8
  um, its flops down to 24.4 um; 120.9 um of wire). The tree builder and
  the detailed placer keep cells of no group out of a region, and the tree
  buffers join no group: in release 1.0 all 97 tree buffers whose loads
  lie in the region stood outside it, those of ``g_commit[17]`` just below
  its bottom edge (175.2, 22.4 um), beside their gate; in this layout the
  spare group g014 of the request builder's grid stands there (173.45 to
  180.74 um at 21.33 um, just under the region), and the tree builder put
  them at the top edge instead. A first fix put every tree cell whose
  loads all lie in one group into that group before the first
  legalization after the tree; the legalizer then kept the three buffers
  just inside the top edge (worst clock slew at SS on estimated wires
  after the tree 104 ps). The fix kept (flow/cts.tcl) also moves each
  joined cell to the middle of its loads, leaves first: worst slew 46.8
  ps there (release 1.0: 88 ps), 108 tree cells inside the region. The
  layout was built again from the clock tree stage on.
* ``make picture-final THREADS=4`` rebuilt the whole layout, since the
  stamps hold the thread count; the rebuild on 4 threads gave the same
  final DEF, byte for byte.
* The first grid pitch tried, 17.28 um, gave 214 groups, 2.09% of the cell
  area at the spare stage, over the plan's 2%; 19.44 um gave 174.

Review findings E1 to E3
------------------------

* E1, a dont_touch spare flop stops the tree builder: the clock tree stage
  ran with the 348 spare flops present and not dont_touch, and the spare
  check's ``spares.fixed`` passes (gates, buffers, ties and tie nets
  dont_touch, flops not).
* E2, the stitch and the scan checks count every scan flop: ``make check``
  passes 17 of 17 on the placed layout with spares (``scan.flops``: 29,445
  flops, 348 spare flops left out; ``scan.coverage`` 29,445 of 29,445), and
  ``make check-fault`` fails its damaged copy under all five items; ``make
  flush`` passes all 16 chains (29,445 flops, 348 spare flops left out) and
  ``make flush-fault`` fails chain 5; the spare check fails the copy where
  a logic inverter carries the prefix and drives a net.
* E3, the final-netlist equivalence pairs registers one to one by name:
  ``make equiv-final`` drops the 3,132 spare cells (and 348 nets) by
  connectivity and both jobs end EQUIVALENT with 29,841 registers paired;
  ``make equiv-final-fault`` ends NOT-EQUIVALENT on the gate and flops
  faults, each job naming the damaged registers. The placed netlist's
  proof against the RTL (``make equiv-place``) drops the same cells and
  passes; it had also passed without the drop, since its job leaves
  registers free, so what the drop adds there is that a spare joined to the
  logic stops the run (seen on a copy with a logic buffer renamed
  ``spare_g999_buf_0``, which stops both jobs).

CI
--

``.ci/run`` on a clean clone of commit ca86cff, with an empty home folder
and no standard input, on this machine while a sign-off run of 4 jobs ran
beside it: 9 of 9 steps passed in 878 s (function sign-off 765 s beside
synthesis 72 s and placement 123 s; then the early sign-off 681 s beside
the placed proofs, 75 + 6 + 7 + 228 s). The steps now run in lanes side by
side; the same steps took 1,443 s one after another for commit c90d06e.
On a clean clone of commit 0df769e (later commits change only the README
and this record), with the machine otherwise idle: 9 of 9 in
636 s (function sign-off 634 s beside synthesis 40 s and placement 69 s;
then the early sign-off 504 s beside the placed proofs, 48 + 6 + 5 + 180
s).

Sign-off
--------

Recorded run: a clean clone of commit 99130aa, ``make signoff THREADS=8``
(18:35 to 20:20, 21 December). The final DEF had the SHA-256 of the working
build, ``7b033e9f...6a96``. The hand-off and all 17 own checks passed,
``spares`` and ``spares-fault`` among them (runs/11_own_checks.txt;
the layout equivalence's lines in tools/equiv_final_runs.txt), and the
whole sign-off run (``--record``, 8 jobs, 4,641 s) ended ``SIGNOFF PASS
bellis_xsch: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record``; it wrote the 13 figures of runs/signoff.csv.

=======================================  ====================  ====================
Sign-off figure                          1.0 (Run 10)          1.1 (Run 11)
=======================================  ====================  ====================
Setup SS / TT / FF, func                 +34.3 / +225.2 /      +69.2 / +237.3 /
                                         +277.7 ps             +288.8 ps
Setup SS, shift                          +5.62 ns              +5.60 ns
Hold SS / TT / FF, both modes            +18.7 / +12.0 /       +11.1 / +10.1 /
                                         +5.0 ps               +5.6 ps
Clock skew by sign-off's count, SS       53.5 ps               56.5 ps
Clock slew at TT (limit 60 ps)           52.6 ps               34.4 ps
Port registers from the mean, SS         14.8 ps               18.7 ps
Static drop VDD / VSS                    1.63% / 1.61%         1.63% / 1.61%
Power at TT, bench workload              149.5 mW              149.3 mW
Cell area (sign-off's figure)            21,481.3 um2          21,740.5 um2
Wire length                              1,375,840 um          1,377,290 um
Routing, DRC, LVS                        0, 0, pass            0, 0, pass
Coverage, mutants                        100%, 30/30, 20/20    100%, 30/30, 20/20
=======================================  ====================  ====================

The worst setup path by sign-off runs from ``u_match.multicast_cycle`` to
``u_match.column_index[57]`` at SS; the worst hold path at FF from
``u_match.grant_pointer[136]`` to ``u_match.multicast_pointer[139]`` (its
SI), at SS from ``u_match.row_search[5]`` to
``u_match.g_commit[6].taken_set[14]`` (its SI), both scan connections.
The equivalence check (``equiv``) proved all 29,445 registers of the final
netlist with its spare cells against the synthesized netlist, and ``lvs``
traced all 147,754 nets.

Release run: ``signoff run signoff/bellis_xsch.toml -j 8 --release --out
build/signoff-release`` in the same clone, right after ``make signoff``
(20:20 to 21:31), ended ``SIGNOFF PASS bellis_xsch: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults``; its ``record``
check compared the 13 figures of runs/signoff.csv and passed 15 of 15,
and its slack, clock and drop items equal the recorded run's
(runs/signoff_excerpt.txt).

