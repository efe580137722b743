Run 01: layout flow on a placeholder top
========================================

Design: a private placeholder of ``bellis_xsch`` in ``build/flow/`` (not
committed) with the real ports, eight ``xsch_group`` instances
``u_group_0`` .. ``u_group_7`` each holding the three memory wrappers, an
``xsch_match`` instance ``u_match`` and an ``xsch_cg`` clock gate per
group; about 10,100 cells, 3,134 registers.

Settings: ``flow/config.tcl`` with ``CORE_UTILIZATION=30`` given in the
environment, since the placeholder has about 1,600 um2 of cells against
the planned 8,200; this gives the planned core of 286 x 143 um.

Stage reached: detailed placement, then ``signoff run --early`` on the
placed DEF.

Results:

- synthesis: 10,118 cells, 12,063 um2 with the memories; the estimate met
  1,024 ps with 10 ps to spare.
- floorplan: core 286.146 x 143.100 um, die 290.466 x 147.420 um; tiles
  31.158 um wide; the centre gap between tiles 3 and 4 is 36.9 um (the
  remainder of the core width, with tiles 0 to 3 flush west and 4 to 7
  flush east).
- taps: 4,346 tap and end cells; the shortest row piece 18.74 um.
- global placement: final overflow 0.091.
- placed, at SS with estimated wires: WNS +71.1 ps, TNS 0 (after
  detailed placement), worst hold +20.7 ps; SLVT 3.9% of cells.
- 16 scan chains of 195 to 196 flops.
- ``signoff run --early``: SIGNOFF PARTIAL with lock, placement (taps),
  exceptions, constrained and sdc all passed.

What was learnt:

- M6 and M8 both run east to west, so a connection between them finds no
  crossing and the whole grid was cut off from its pins (PDN-0179); the
  M6 straps now join the M9 mesh through stacked vias.
- The repair buffers the scan enable through inverter pairs; the layout
  check follows buffers and inverter pairs with their parity.
- Legalization moves scan flops by up to about 15 um after stitching, so
  neighbouring chain strips overlap by that much; the layout check orders
  chains by their median x instead of by strip edges.
- openroad's ``save_image`` fails under ``-gui`` with an offscreen
  platform; without ``-gui`` it writes the picture, and its display
  options are given to ``save_image`` itself.

Checks seen to fail on bad input (same run):

- ``scripts/check_layout.tcl`` on a copy damaged by
  ``scripts/damage_layout.tcl`` (one unicast store turned to R0, two
  south pins swapped, one scan input cut): exit 1, with ``memories.tiles``,
  ``pins.order``, ``scan.chains``, ``scan.coverage`` and ``scan.balance``
  failing; on the undamaged layout 16 passed, 0 failed.
- ``tools/equiv.tcl`` on a copy of the netlist with one AND2 cell changed
  to an OR2: the checker answered NOT-EQUIVALENT (exit 1) and the job
  failed; on the netlist itself it answered EQUIVALENT (exit 0) with 24
  memories compared at their pins.
