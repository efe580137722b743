Run 14: port registers at their pins, spare groups among the logic
====================================================================

Design: as Run 13. Flow of commit c561b65: global placement first fixes
each register that drives a ``gnt_`` or ``ahb_`` output alone (with the
inverter behind its ``QN`` pin), and each register that is the one load
of an ``ahb_`` input, at its pin, places the rest, and releases them to
repair and detailed placement (flow/global_place.tcl); each spare grid
point moves to the median place of the logic within half a pitch of it
and is dropped where no register stands there (flow/spares.tcl). Built in
the working checkout on 8 threads from global placement on.

What it decided
---------------

* A first try moved the registers after global placement: 138 registers
  moved and every ``ahb_`` port was left out, because the timing-driven
  placer had already put its own buffers on those nets. The registers are
  now placed before the placer runs, on the synthesized netlist: 210
  registers; 6 ports left out (``ahb_hready``, ``ahb_hreadyout``,
  ``ahb_hresp``, ``ahb_hsel``, ``ahb_htrans``), whose nets reach more than
  one cell and whose registers stood within 5 um of their pins.
* A first spare rule dropped points with fewer than 100 logic cells within
  half a pitch (169 groups on Run 13's placement); the review of the plan
  (finding GR6) showed it emptied the rows between the memory tiles, so a
  point is now dropped only where no register stands within half a pitch:
  169 groups here, 19 points without a register, 13 without a free row.
* Placed at SS (``scripts/path_classes.tcl``): worst +26.0 ps (the
  ``u_match`` loop, 760 endpoints within 50 ps); ``gnt_`` outputs +145.6,
  ``ahb_`` outputs +117.3, ``ahb_`` inputs +178.4 ps (Run 13: +73.6,
  +39.8, +43.9); the bus unit +65.2 ps (Run 13: +94.9), which now carries
  the wire to the pins.
* Routed (``final_summary.rpt``): setup +4.3 ps and hold +6.6 ps at SS,
  setup +139.5 ps and hold +3.9 ps at FF; detailed route had left -4.3 ps
  at SS, which the stage ``eco`` repaired on the routed database. Grant
  outputs +107.9 ps and bus outputs +76.5 ps at SS (Run 13: +46.6 and
  +42.5). 153,775 cells, 22,221.2 um2, SLVT 11.8% of the logic cells, hold
  buffers 4.55% of the standard-cell area, utilization 54.56%; skew over
  flops and memories 60.3 ps at SS; 0 routing violations; 10 crowded
  places after global route (Run 13: 27).
* ``make spares`` (the check's count and bounds restated from this
  layout): 169 groups, 3,042 cells, 1.52% of the other standard cells;
  the farthest register 20.90 um from a free spare flop, the farthest
  free spare flop 33.56 um from a leaf of the ungated clock (Run 11's
  grid: 51.06 um); 8 of 8 items; ``spares-fault`` fails its three copies.
* Sign-off on this layout, ``signoff run signoff/bellis_xsch_1172.toml
  --only timing,frozen,placement``: ``frozen`` 3 of 3 (pins, pin order and
  outline equal release 1.2's floorplan built from its commit),
  ``placement`` 4 of 4, ``slack`` 36 of 36 (setup +17.0 ps at SS, hold
  +4.1 ps at FF), ``electrical``, ``parasitics`` and ``corners`` pass.
* A synthesis alone of the same RTL at 1.024 ns gave 123,071 cells
  against 125,115 at 0.853 ns, with the same clock gating (217 inferred
  gates, banks of 8 to 64 bits).
* CI on a clean clone of commit 49fba49 passed 9 of its 10 steps in 717
  s: the base grade's lock step judged nothing, since that clone had no
  locked files beside it, and a run that judges nothing fails. The step
  now judges ``design.json`` with the lock (commit 1282f4d).
