Run 02: first synthesis and placement of the RTL
================================================

Design: ``design.json`` with the RTL of ``rtl/`` (17 files) as it stood at
14:50 on the day of the run. The groups are ``g_group[g].u_group``
(generate loop) rather than the planned ``u_group_0`` .. ``u_group_7``;
the flow finds them by that path.

Stage reached: detailed placement; then ``signoff run --early`` on the
placed DEF, the equivalence check of the synthesized netlist with the RTL
and the layout check (``scripts/check_layout.tcl``).

Synthesis (medium effort, LVT and RVT at SS, SLVT barred):

- 129,646 cells, 29,274 registers; 17,987 um2 of cells by their LEF
  outlines, 10,674 um2 of memories. The plan estimated about 50,000 cells
  and 8,200 um2.
- By unit (cells, um2): each of the eight ``u_group`` 4,472 and 638.1;
  ``u_match`` 29,221 and 3,357.7; ``u_request`` 20,868 and 2,866.9;
  ``u_enqueue`` 17,264 and 2,718.4; ``u_grant`` 4,578 and 618.7;
  ``u_ahb`` 2,752 and 404.3; ``u_budget`` 1,407 and 186.7; the 32
  ``u_window`` 490 to 510 and about 82 each; top-level glue 1,912 and
  95.8 (the floorplan stage writes ``floorplan_units.rpt``).
- The estimate missed 1,024 ps by 113 ps; the worst path runs from the
  slot phase register ``u_slot.phase`` through its decoders to
  ``u_match``. A higher synthesis effort (tried once) gave
  125,098 cells and missed by 218 ps, so medium stays.
- 30 s on 8 threads.

Outline: 46.0% starting utilization gives a core of 353.052 x 176.580 um
(die 357.372 x 180.900 um). Tiles 31.158 x 75.600 um, centred, with a
20.034 um centre gap and 41.85 um side margins; the ``u_match`` region is
127.6 x 48.1 um at (114.9, 31.5).

Layout (1 min 15 s for all stages on 8 threads):

- 6,940 taps; the shortest row piece 15.98 um.
- 14,800 cells of ``u_match`` swapped to LVT; 29,274 flops to SDFH.
- Global placement: final overflow 0.099; 16 chains of 1,829 to 1,830
  flops.
- After repair with estimated wires, +36.5 ps; legalization then lost
  about 70 ps (-38.2 ps), and a second setup repair with legalization
  brought it back.
- Placed, at SS with estimated wires and ideal clocks: WNS +31.8 ps, TNS
  0, worst hold +16.2 ps. 140,582 cells, 20,978.9 um2, utilization 51.1%,
  SLVT 5.2% of cells.
- Worst slack by unit: ``u_match`` +31.8, ``u_grant`` +47.6, ``u_ahb``
  +56.9, ``u_group`` +95.6, output ports +100.0, ``u_enqueue`` +121.8,
  ``u_window`` +142.5, ``u_request`` +199.6, ``u_budget`` +210.3 ps.

Checks:

- ``signoff run --early``: SIGNOFF PARTIAL; lock, placement (taps),
  exceptions, constrained and sdc passed; 6 minutes, nearly all of it in
  the three constraint checks.
- Equivalence of the synthesized netlist with the RTL: EQUIVALENT (exit
  0), 24 memories compared at their pins, about 40 s.
- Layout check: 17 passed, 0 failed; on the damaged copy it failed
  ``memories.tiles``, ``pins.order``, ``scan.chains`` and
  ``scan.coverage`` as it must.

What was learnt:

- Before the second repair the worst paths (to -77 ps in an earlier RTL
  of the same day) all started at ``u_slot.phase``, a single register
  read across the die.
- Legalizing a repaired placement costs about 70 ps here; the detailed
  placement stage repairs setup once more and legalizes again.
- The chains' order comes from global placement; repair and legalization
  move flops by several um, so the layout check counts crossings between
  the northern and southern thirds of the core rather than every turn.
