Integration of bellis_xsch
==========================

bellis_xsch is one flat asap7 block that schedules the crossbar of one 32-port
fabric pipe. It runs on one clock of 976.5625 MHz. Enqueue notifications and
egress ready bits come in at its south edge, and grant beats and returned
pointers leave from the same edge. The AHB-Lite slave, the reset, the clock
and the scan ports sit at the centre of its north edge. The behaviour at the
ports is given in the Interface of bellis_xsch, and the microarchitecture in
the Plan of bellis_xsch.

These notes give what you need to place, clock, reset, power, time and test
the block in a chip. They come from the layout flow as it stands and from
its runs, the last being Run 08 (route, final files and the whole sign-off
run). The RTL and the outline are frozen (README, section RTL freeze), so
the outline and the pin positions below are final.

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Figure
     - Value
     - Source
   * - Die
     - 352.350 x 178.470 um, a 2:1 rectangle
     - Run 04
   * - Core
     - 348.030 x 174.150 um, 2.16 um inside the die on every side
     - Run 04
   * - Starting utilization
     - 45.95% of the core filled by the synthesized cells (17,178 um2) and
       the 24 memories (10,674 um2)
     - Run 04
   * - Placed utilization
     - 51.2%, with repair buffers and taps
     - Run 03
   * - Memories
     - A row of eight tiles of 31.158 x 75.600 um along the top of the core,
       with a 20.034 um gap at the centre
     - Run 02

The block has pins only on its north and south edges. The east and west edges
have none.

Pins
----

Every pin is on M5 at the die boundary. Within a span, pins are spread evenly
from west to east, each at the centre of its equal share of the span. Bits of
a bus run from the lowest to the highest, west to east. The positions below
are for the Run 02 die, whose centre is at x = 178.686 um.

.. list-table::
   :header-rows: 1
   :widths: 13 27 40 8 12

   * - Edge
     - Span
     - Ports, west to east
     - Pins
     - Pitch
   * - South
     - Middle 60% of the edge, x = 71.474 to 285.898 um
     - Enqueue lane 0, enqueue lane 1, ``gnt_drop_valid[0:1]``,
       ``gnt_drop_ptr[0:31]``, ``egr_ready[0:31]``, grant lanes 0 to 3,
       ``gnt_beat_valid``, ``gnt_beat[0:2]``
     - 276
     - 0.777 um
   * - North, west part
     - 9.4 um to 0.4 um west of the centre, x = 169.286 to 178.286 um
     - ``rst_n``, ``ahb_hsel``, ``ahb_haddr[0:11]``, ``ahb_htrans[0:1]``,
       ``ahb_hwrite``, ``ahb_hsize[0:2]``, ``ahb_hwdata[0:31]``,
       ``ahb_hready``
     - 53
     - 0.170 um
   * - North, centre
     - x = 178.686 um
     - ``clk``
     - 1
     -
   * - North, east part
     - 0.4 um to 9.4 um east of the centre, x = 179.086 to 188.086 um
     - ``ahb_hrdata[0:31]``, ``ahb_hreadyout``, ``ahb_hresp``, ``scan_en``,
       ``scan_in[0:15]``, ``scan_out[0:15]``, ``test_mode``
     - 68
     - 0.132 um

The lanes on the south edge hold these ports in this order.

.. list-table::
   :header-rows: 1
   :widths: 20 64 16

   * - Lane
     - Ports, west to east
     - Pins
   * - Enqueue lane l
     - ``enq_valid[l]``, ``enq_mc[l]``, ``enq_input[5l .. 5l+4]``,
       ``enq_dest[32l .. 32l+31]``, ``enq_ptr[16l .. 16l+15]``,
       ``enq_class[2l .. 2l+1]``
     - 57
   * - Grant lane l
     - ``gnt_valid[l]``, ``gnt_input[5l .. 5l+4]``,
       ``gnt_ptr[16l .. 16l+15]``, ``gnt_last[l]``
     - 23

South pin n, counted from 0 at the west end, lies at x = 71.474 + (n + 0.5) x
0.7769 um. The north pins lie over the centre gap between the memory tiles,
where their port registers and the clock trunk sit.

Clock
-----

``clk`` is the only clock. The AHB-Lite slave runs on it too, so the AHB bus
that drives the block must run on the fabric clock.

.. list-table::
   :header-rows: 1

   * - Figure
     - Functional mode
     - Shift mode
   * - Period
     - 1.024 ns (976.5625 MHz)
     - 10 ns (100 MHz)
   * - Setup uncertainty
     - 30 ps
     - 30 ps
   * - Hold uncertainty
     - 8 ps
     - 8 ps

The port budgets count from the mean arrival of ``clk`` at the block's
registers, not from the ``clk`` pin. Balance the chip's clock tree to that
point. The block's own insertion delay from the ``clk`` pin is part of your
tree; the plan sets it at no more than 350 ps, with a skew of no more than 80
ps inside the block. On the final layout (Run 08, extracted wires) the flops
see 221.3 to 298.7 ps at SS (mean 248.3 ps) and 142.3 to 198.9 ps at FF
(mean 160.7 ps); the memory clock pins run 22 to 43 ps ahead of the flop
mean at SS, and the skew over flops and memories is 93.6 ps at SS (over
the plan's 80 ps) and 66.5 ps at FF. The port registers lie within 20 ps
of the mean at both corners. ``runs/08_clock_report.txt`` gives each group
and macro type.

Reset
-----

``rst_n`` is a synchronous reset, active low. One register samples it at the
pin, and every other register resets at the edge after a low sample. The block
has no reset synchronizer, so you must deliver ``rst_n`` synchronous to
``clk``. It is timed as a data input with the budget below.

Hold ``rst_n`` low for at least three cycles after power-up. The AHB response
registers are not reset and need two cycles of known bus inputs to settle.
After that, one low sample resets the block. Reset the upstream and the
crossbar datapath together with the block, as the Interface of bellis_xsch
requires in its sections Enqueue and Reset. That section also gives what
happens to AHB transfers around reset.

Test modes
----------

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 14 44

   * - Mode
     - Clock period
     - ``scan_en``
     - ``test_mode``
     - Use
   * - func
     - 1.024 ns
     - 0
     - 0
     - Mission operation
   * - shift
     - 10 ns
     - 1
     - 1
     - Shifting the scan chains

The constraints hold ``scan_en`` and ``test_mode`` at these values by case
analysis. In functional operation you must tie or drive both ports to 0.

``scan_en`` drives the SE pin of every flop. ``test_mode`` opens every clock
gate and holds the enables of all 24 memories low. The memories are on no
chain, and no memory test is built.

There are 16 chains. Chain c runs from ``scan_in[c]`` to ``scan_out[c]``.
Run 02 stitched chains of 1,829 to 1,830 flops. Each flop's QN output drives
the next flop's SI, so the data inverts at every flop of a chain. The chains
exist only in the layout. The RTL and the synthesized netlist tie
``scan_out`` to 0 and leave ``scan_in`` unused.

No mode times scan capture, with ``scan_en`` at 0 and ``test_mode`` at 1 on
the test clock. No test patterns exist.

Port budgets
------------

The budgets come from the locked sign-off limits and the functional-mode
constraints. "Outside" is the time that the chip may take, counted from the
mean clock arrival at the block's registers. The last column is what that
leaves inside the block after the 30 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 34 10 18 18 20

   * - Ports
     - Direction
     - Outside, at most
     - Outside, at least
     - Left inside
   * - ``enq_*``
     - in
     - 460 ps
     - 0 ps
     - 534 ps
   * - ``egr_ready``
     - in
     - 410 ps
     - 0 ps
     - 584 ps
   * - ``gnt_*`` (beats and drop lanes)
     - out
     - 512 ps
     - 0 ps
     - 482 ps
   * - ``ahb_*`` inputs, ``rst_n``, ``scan_in``
     - in
     - 560 ps
     - 0 ps
     - 434 ps
   * - ``ahb_*`` outputs, ``scan_out``
     - out
     - 560 ps
     - 0 ps
     - 434 ps
   * - ``scan_en``, ``test_mode``
     - in
     - held by case analysis
     - held by case analysis
     -
   * - every port, shift mode
     - in, out
     - 4.0 ns of 10 ns
     - 0 ps
     - 5.97 ns

Every input is driven by a ``BUFx2_ASAP7_75t_R`` in the constraints, and every
output is loaded with 4 fF. Keep the chip's drivers at least that strong and
its loads no larger. Every input except ``clk`` and the scan ports goes into
a register at the pin, and every ``gnt_`` and ``ahb_`` output comes straight
from a register. The ``ahb_hreadyout`` register also sees ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` through one gate.

On the final layout (Run 08, propagated clocks, extracted wires by the
flow's own timing) the ``gnt_`` outputs have +103.2 ps of setup and +76.9 ps
of hold slack at SS (+305.8 and +27.7 ps at FF), and the ``ahb_`` outputs
+73.0 and +109.2 ps at SS (+237.1 and +48.7 ps at FF).

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Supplies
     - ``VDD`` and ``VSS``, one domain
   * - Supply pins
     - The M9 stripes of the block's mesh, 1.6 um wide at a 21.6 um pitch,
       over the whole block
   * - Mesh
     - M8 and M9, 1.6 um wide at a 21.6 um pitch
   * - Straps
     - M5 (0.12 um) at a 5.4 um pitch and M6 (0.288 um) at a 10.8 um
       pitch; M5 at a 2.16 um pitch over each memory, joined to its M4
       supply pins
   * - Rails
     - M1 and M2 along the rows
   * - Memory power
     - 1.5 mW per ``fakeram_256x64`` (8 of them), 1.0 mW per
       ``fakeram7_256x32`` (8) and per ``fakeregfile_128x64`` (8), 28 mW in
       all
   * - Static drop
     - At most 3% on each rail
   * - Corners
     - The kit's SS (0.63 V, 100 C), TT and FF

Join the chip's supply to the block on M9, where the block's mesh stripes are
its pins. The memory figures are the limits' estimates. The sign-off run of
Run 08 gives 148.1 mW at TT on the bench's workload (115.3 mW of it the
memories' estimates) and a static drop of 2.82% on VDD and 2.76% on VSS.

Routing layers
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Layer
     - Use in the block
   * - M1
     - Cell pins and supply rails. The limits allow signals on M1; the flow
       routes signals from M2 up.
   * - M2
     - Supply rails and signals
   * - M3, M4
     - Signals. The memories have their signal and supply pins on M4.
   * - M5
     - Signals, the block's pins, supply straps
   * - M6
     - Signals, supply straps
   * - M7
     - Signals, the top signal layer
   * - M8, M9
     - Supply mesh only; M9 carries the supply pins

Route no chip signal across the block on M1 to M7. M8 and M9 over the block
carry its supply mesh.

Registers
---------

The block is an AHB-Lite slave with a 12-bit byte address, word accesses
only, and one wait state on every transfer. The register map, the bus timing
and the error responses are those of the Interface of bellis_xsch, sections
Registers and Bus timing. The address windows are these.

.. list-table::
   :header-rows: 1

   * - Offsets
     - Registers
   * - 0x000 to 0x00C
     - CTRL, FRAME_LEN, STATUS, PARAMS
   * - 0x080 to 0x0FC
     - WEIGHT[0] to WEIGHT[31]
   * - 0x100 to 0x120
     - SLOTS and the eight event counters
   * - any other
     - Refused with an ERROR response

After reset CTRL.ENABLE is 0, so the block grants nothing until you set it.

Neighbours
----------

The upstream must keep to the contract of the Interface of bellis_xsch,
section Enqueue. The datapath must honour ``egr_ready`` as that document's
section Output ready defines it, where a 1 promises room for three cells
beyond those the datapath has received. A dropped notification's pointer comes
back on ``gnt_drop_valid`` and ``gnt_drop_ptr``, and the chip must return it
to the pointer pool.

Hand-off views
--------------

All are written below ``build/flow/results`` by the targets named; Run 08
records the layout of commit 072486d.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - View
     - Made by
     - State
   * - Synthesized netlist, flat Verilog with module paths in the cell names
     - ``make synth``
     - Built; it holds no scan chains
   * - Equivalence of that netlist with the RTL
     - ``make equiv``
     - EQUIVALENT (Run 04), with the 24 memories compared at their pins
   * - Final netlist ``final.v`` (no decap, filler or tap cells), scan
       chains stitched
     - ``make final``
     - Built (Run 08); proved equal to the synthesized netlist in the
       functional mode by ``make equiv-final``; all 16 chains shift in
       ``make flush``
   * - Final database and DEF, ``final.odb`` and ``final.def``
     - ``make final``
     - Built (Run 08): routed with no violation, decap and fill
   * - GDS ``final.gds``
     - ``make gds``
     - Built (Run 08) from the final DEF with the kit's cell layouts; the
       kit has no layout of the three memories, which stay empty cells of
       their LEF outline
   * - LEF abstract ``bellis_xsch.lef``
     - ``make views``
     - Built (Run 08); pins on M5, blockages over every layer in use
   * - Liberty timing models ``bellis_xsch_ss.lib``, ``_tt.lib``,
       ``_ff.lib``
     - ``make views``
     - Built (Run 08), each corner in a session of its own, from the
       constraints without the input driving cell, so that the top adds
       its own
   * - Constraints with propagated clocks ``final.sdc``
     - ``make final``
     - Written by the final stage; the sources are
       ``constraints/bellis_xsch_func.sdc`` and ``_shift.sdc``
   * - Clock report
     - ``make final`` (``final_clock.rpt``)
     - Built (Run 08; ``runs/08_clock_report.txt``): insertion and skew at
       SS and FF for the flops, for the memory pins of each group and each
       macro type, and the port registers
   * - SPEF
     - The sign-off run
     - The flow writes none; the sign-off run extracts its own per corner
       into ``build/signoff/bellis_xsch/parasitics``
   * - Full sign-off
     - ``make signoff``
     - Run 08: see ``runs/signoff_excerpt.txt`` and signoff/pending

Not built yet
-------------

* A timing mode for scan capture, test patterns and any memory test.
* A proof of the scan mode: the layout netlist is proved equal to the
  synthesized one with ``scan_en`` and ``test_mode`` at 0; the chains are
  only shifted in simulation.

The synthesized count of 121,892 cells (Run 04) is above the planned
100,000 cells of the sign-off limits, and far above the estimate of about
50,000. The size check itself allows 150,000.
