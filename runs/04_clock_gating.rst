Run 04: inferred clock gating and the cell count
================================================

Design: ``design.json`` with the RTL of ``rtl/`` as of the last change to
it (15:35 on the day of the run, the column arbiters shared between
multicast choice and unicast grant). The run before in ``runs.csv`` (03)
synthesized an older RTL, so the baseline below was synthesized and
placed again from this RTL with the unchanged synthesis script.

Question: the netlist holds about 129,000 cells against the
specification's planned 50,000 (its limit file sets a ceiling of 100,000,
and the size check allows 1.5 times that). Which synthesis settings take
cells away without taking function away, and what do they cost in timing?

How the trials ran: each trial is a copy of ``tools/synth.tcl`` with one
setting changed, synthesized on 8 threads into a work folder below
``build/``; the chosen ones then ran through the layout stages with
``make place`` (same flow, its own build folder) and through the
equivalence job. Synthesis figures are the synthesis tool's: cells, area with the 24
memories (10,674 um2), and the estimated slack at SS (the tool's own estimate, which
varies by some 50 ps from one build to the next). Placed figures are at
SS with estimated wires and ideal clocks (``placed_timing.rpt``).

Baseline
--------

Synthesis script as committed before this run:

- 129,382 cells, 29,445 registers, area 28,386.8 (17,929.7 um2 of cells
  by their LEF outlines); the estimate missed 1,024 ps by 17 ps.
- Placed: 140,469 cells, 21,113.3 um2, utilization 51.4%, WNS +44.6 ps,
  TNS 0, worst hold +16.9 ps; core 352.674 x 176.580 um.
- The same script with another synthesis seed: 129,016 cells, placed WNS
  +65.5 ps. Placed WNS moves by some 20 ps with the seed alone.
- Equivalence with the RTL: EQUIVALENT (exit 0).

Of the cells, 29,285 are ``DFFHQNx1``, 28,932 ``INVx1``, 11,661
``AO32x1`` and 7,560 ``AO21x1``.

Option 1: clock gating in synthesis
-----------------------------------

Clock gating with ``ICGx1_ASAP7_75t_R`` and bank limits; a gate
replaces the hold multiplexer of each bit of an enabled bank. Gates and
banks are counted from each netlist (inferred gates only; the RTL's own
184 gates stay as they are).

===================  =======  ========  ========  ===========  =========
Bank limits (bits)   Cells    Area      Estimate  Gates        Banks
===================  =======  ========  ========  ===========  =========
4 or more            121,789  27,827.1  -23 ps    1,301        3 to 6
6 or more            124,902  28,093.9  -40 ps    1,220        3 to 6
8 or more            122,445  27,845.4  0 ps      848          4 to 8
16 or more           122,860  27,770.6  -39 ps    472          9 to 16
2 to 64              119,710  27,618.8  -76 ps    1,459        2 to 64
4 to 64              121,892  27,635.4  -75 ps    433          5 to 64
8 to 64              122,266  27,696.6  -33 ps    212          8 to 64
16 to 64             122,122  27,689.5  -40 ps    188          16 to 64
===================  =======  ========  ========  ===========  =========

- Without an upper bank limit the banks stay near the minimum (at most 6,
  8 and 16 bits), which multiplies the gates; an upper limit of 64 bits
  lets a wide bank share one gate.
- From 2 bits on, 1,025 of the 1,459 gates hold 2 bits each (1,024 of
  them the occupancy flag pairs of ``u_request``): about 2,200 cells fewer
  than at 4 bits, but a thousand more gates in the clock tree, so 4 stays
  the least.
- At 4 bits, 2,112 bits of the top and 132 of each group keep their
  multiplexers: mostly the occupancy flags, each pair or single flag with
  an enable of its own.

Placed (``make place``):

======================  ========  =========  =======  ======
Setting                 Cells     Area um2   WNS ps   TNS ps
======================  ========  =========  =======  ======
4 to 64                 132,025   20,133.0   +29.0    0
4 to 64, seed 2         132,764   20,095.0   +31.2    0
8 to 64                 132,084   20,137.6   +27.4    0
4 to 64 but u_match     135,313   20,484.0   +42.7    0
same, seed 2            134,706   20,310.0   +28.1    0
======================  ========  =========  =======  ======

Leaving ``u_match`` ungated gives back 1,700 cells for no clear gain in
slack once the seed is varied. The worst path stays in ``u_match``
(``column_index`` and ``result_input``), not at a gate: the worst
gate-enable check in the chosen layout has +84.4 ps with estimated wires
and ideal clocks. The clock tree below each gate will take from that
margin, since the gate is clocked earlier than its registers.

The tool ties the test pin (SE) of each gate it infers to a constant 0,
which would keep these gates shut during scan shift. The script now joins
each such SE pin to ``test_mode``, as the RTL's own gates are. The
equivalence job then holds ``test_mode`` at 0 (the functional mode);
without that hold the check reports NOT-EQUIVALENT (exit 1), as it must,
since under ``test_mode`` the inferred gates stand open while the RTL's
hold multiplexers do not.

Reset in the gate enables: a trace of the chosen netlist back from each
inferred gate's enable found the reset register ``u_reset.reset_n`` in
all 181 gates whose registers the reset clears; the other 252 gates sit
before registers that the RTL does not reset (enabled registers and
registers with a functional clear such as ``reserved_output``), where a
closed gate in reset holds them just as the RTL's enable does. The trace
was a one-off script in the work folder, not a project check.

Option 2: the inverters behind the flops
----------------------------------------

- The flops have only QN. In the baseline, 9,871 flops are read through
  a single inverter alone and 7,088 through an inverter and other cells;
  of the first, 2,210 inverters feed only the data pin of another flop
  (register to register copies), which needs the true value under the
  same polarity. 12,485 flops are read from QN directly already.
- Without the same-polarity rule the netlist is byte for byte the same:
  with every register kept no register is
  complemented anyway, so the polarity rule costs no cell here. It stays.
- Freeing the weakest sizes (``*xp*``, ``*x1p*``), which hold most of
  the kit's inverting complex gates: 128,766 cells (-616), ``INVx1`` from
  28,932 to 1,897, but 17,660 ``INVxp33`` and 20,202 ``OAI22xp33`` take
  their place; area 26,559.5 (-6.4%), estimate missed by 112 ps. The
  count hardly moves, and the bar (pin access) stays.
- ``signoff run --only size,equiv,rtl`` was not run as such: the
  polarity rule was not dropped, and the files for the equiv and rtl
  checks (the final netlist, ``files.def``) do not exist yet. The size
  check alone ran on the chosen netlist (below).

Option 3: other settings of the script
--------------------------------------

- Flat synthesis (no kept hierarchy): 129,929 cells (+547).
- Without keeping every register: 127,473 cells (-1,909), 266 registers
  fewer (233 joined with equal ones, 33 more removed).
  Sign-off's rtl check pairs registers by name and cannot follow joined
  ones, so the setting stays.
- Synthesis aimed at area beside the chosen gating: 121,598 cells
  (-294), estimate missed by 120 ps, 1.5 times the CPU. Not taken.
- Buffers and tie cells: about 160 buffers and 17 tie cells in the whole
  netlist; nothing to gain there.

Chosen and committed
--------------------

``tools/synth.tcl``: clock gating with ``ICGx1_ASAP7_75t_R``, banks of 4
to 64 bits, the synthesis hints written for equivalence, and the SE pins of the
inferred gates joined to ``test_mode`` in the written netlist.
``tools/equiv.tcl``: the hints in place of the stages, the keys that the
hints ask for (clock gates taken as enables) and ``test_mode`` held at 0.

``make synth place early equiv check THREADS=8`` (8 minutes 19 s):

- Synthesis: 121,892 cells (-7,490, -5.8%), 29,445 registers, area
  27,635.4; 17,178.2 um2 of cells by their LEF outlines (-4.2%). 433
  inferred gates over 7,042 registers, banks of 5 to 64 bits (162 of 5,
  115 of 16, 66 of 32, one of 64); 433 SE pins joined to ``test_mode``,
  no tie cell left unread (the tie nets also drive memory data pins).
  Estimate: missed by 75 ps.
- Cells by unit (baseline, now): ``u_enqueue`` 17,074 and 12,796;
  ``u_match`` 28,830 and 27,366; the 32 ``u_window`` 16,243 and 15,128;
  top-level glue 2,235 and 1,813; ``u_ahb`` 2,533 and 2,329; the eight
  ``u_group`` 36,112 and 36,080; ``u_request`` 20,863 and 20,860;
  ``u_grant`` 4,048 and 4,083; ``u_budget`` 1,411 and 1,406.
- Outline: core 348.030 x 174.150 um, die 352.350 x 178.470 um (was
  352.674 x 176.580 and 356.994 x 180.900).
- Placed: 131,925 cells, 20,155.9 um2, utilization 51.2%, SLVT 2.3% of
  cells, overflow 0.099; WNS +27.2 ps, TNS 0, worst hold +8.8 ps; worst
  slack by unit ``u_match`` +27.2, ``u_enqueue`` +48.4, ``u_grant``
  +58.8, output ports +75.8, ``u_group`` +92.2, ``u_ahb`` +94.2,
  ``u_window`` +108.2, ``u_request`` +145.2, ``u_budget`` +175.5 ps.
- Early sign-off: SIGNOFF PARTIAL; lock, placement, exceptions,
  constrained and sdc passed.
- Equivalence: EQUIVALENT (exit 0), ``test_mode`` held at 0, clock gates
  taken as enables, 24 memories at their pins. On a copy of the netlist
  with the enables of two inferred gates swapped the job failed (exit 2,
  no answer), as it must.
- Layout check: 16 passed, 1 failed: ``scan.enable``, 96 scan flops. The
  baseline layout of this RTL fails it too (416 flops): placement repair
  puts ``CKINVDCx16`` inverters into the ``scan_en`` tree, and the check
  follows only ``BUF*`` and ``INV*`` cells back to the port. Open.
- ``signoff run --only size``: PASS, ``synth_cells`` 121,868 and
  ``logic_cells`` 121,643 against the bar of 150,000.

What was learnt:

- Clock gating takes about 7,500 cells, nearly all from ``u_enqueue``,
  ``u_match`` and the windows; the rest of the count is logic that the
  function needs and the flops' inverters.
- Placed WNS went from +44.6 (+65.5 with another seed) to +27.2 to +31.2
  ps; the worst path is in ``u_match``, not at a gate.
- The sign-off rtl check compares with ``scan_en`` held at 0 only; with
  the inferred gates' SE on ``test_mode`` it also needs ``test_mode`` held
  at 0 (an ``[[inserted]]`` entry of stage ``synthesis``). Not yet run.
- The cell count stays above the planned 50,000 and the ceiling of
  100,000; the size check passes at 1.5 times the ceiling.
