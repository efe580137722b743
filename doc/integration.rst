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
the block in a chip. The RTL is frozen (README, section RTL freeze), with one
change after the freeze (Run 09, section Sign-off ``rtl``). The release layout
is Run 09: the 2:1 outline, the redesigned power grid and the new clock tree,
routed, with its final files in ``build/flow/results``, its hand-off views in
``build/flow/views``, its reports in ``build/flow/reports`` and its logs in
``build/flow/logs`` (layout of commit 19fcbda; runs/09_closure.rst). Its figures
below are the flow's own (extracted wires) or those of its hand-off views,
and are named Run 09; the whole sign-off run of that layout gives the
sign-off figures (runs/09_closure.rst, section Sign-off). Figures of Run 08 are of its older outline and grid, and are
named so.

Outline and placement grid
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - Figure
     - Value
     - Source
   * - Die
     - 354.780 x 177.390 um, a 2:1 rectangle of 62,934.4 um2, origin at its
       lower-left corner. The height is frozen (``DIE_HEIGHT`` in
       ``flow/config.tcl``)
     - Run 09: ``floorplan.log``, the LEF abstract
   * - Placement grid
     - The die is 6,570 sites of 0.054 um wide and 657 rows of 0.270 um
       tall, the asap7 site and row. Place its origin on your site and row
       grid, so that its rows continue yours.
     - Run 09: ``floorplan.log``
   * - Core
     - 350.460 x 173.070 um (60,654.1 um2), from (2.160, 2.160) to (352.620,
       175.230) um: 2.160 um (8 rows) inside the die on every side; 641 rows
       of 6,490 sites
     - Run 09: ``floorplan.log``
   * - Starting utilization
     - 46.02%: the synthesized netlist, 122,242 standard cells of 17,239.5
       um2, and the 24 memories (10,674.0 um2) over the core. The outline
       was frozen on the netlist of the frozen RTL (45.92%); the netlist
       with the new clock gating fills the same core to 46.02%
     - Run 09: ``measure.rpt`` (``utilization.start``)
   * - Final utilization
     - 53.34%: 146,518 logic cells of 21,481.3 um2 with repair and hold
       buffers, 6,820 taps of 198.9 um2 and the memories, over the core;
       decap and fill (24,246.5 um2) left out
     - Run 09: ``measure.rpt`` (``utilization.final``)
   * - Memories
     - A row of eight tiles of 31.158 x 75.600 um along the top of the core,
       from y = 99.600 to 175.200 um: tiles 0 to 3 from x = 42.714 to
       167.346 um, tiles 4 to 7 from x = 187.434 to 312.066 um, a gap of
       20.088 um at the centre and 40.554 um of core at each end. The
       table below gives each memory
     - Run 09: ``macros.log``
   * - Matching core region
     - 120.91 x 60.48 um, 2 to 1, from (116.91, 23.39) to (237.82, 83.87)
       um, centred in the band below the tiles: the 28,312 cells
       (3,287.1 um2) of ``u_match`` at a density of 0.45
     - Run 09: ``macros.log``

The die was sized from the synthesized area of the frozen RTL: the cells and
memories fill 46% of the core, the die is twice as wide as tall with its
height on the row grid, and the core lies 8 rows inside each edge. That height
is frozen since, so later netlists of the same RTL keep the outline. Runs 04
to 08 had a 2:1 core of 348.030 x 174.150 um in a die of 352.350 x 178.470
um, which was not 2:1. The centre gap was asked at 20.034 um; the side
margins snap down to the site grid, and the gap takes the rest, 20.088 um.

Each tile holds its group's three memories. The table gives the lower-left
corner of each memory's placed outline, as the layout placed it (Run 09,
``macros.log``): the unicast store ``fakeram7_256x32`` (8.36 x 42.0 um,
mirrored, pins east) at y = 133.200 um above the VOQ register file
``fakeregfile_128x64`` (8.36 x 33.6 um, mirrored) at y = 99.600 um, and the
multicast store ``fakeram_256x64`` (16.72 x 42.0 um, pins west) at y =
133.200 um. The memories of group g are those of ``g_group[g].u_group``.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Group
     - Tile, x (um)
     - Unicast store and register file, x (um)
     - Multicast store, x (um)
   * - g0
     - 42.714 to 73.872
     - 42.714
     - 57.152
   * - g1
     - 73.872 to 105.030
     - 73.872
     - 88.310
   * - g2
     - 105.030 to 136.188
     - 105.030
     - 119.468
   * - g3
     - 136.188 to 167.346
     - 136.188
     - 150.626
   * - g4
     - 187.434 to 218.592
     - 187.434
     - 201.872
   * - g5
     - 218.592 to 249.750
     - 218.592
     - 233.030
   * - g6
     - 249.750 to 280.908
     - 249.750
     - 264.188
   * - g7
     - 280.908 to 312.066
     - 280.908
     - 295.346

The block has pins only on its north and south edges. The east and west edges
have none.

Pins
----

Every pin is on M5 at the die boundary. Within a span, pins are spread evenly
from west to east, each at the centre of its equal share of the span. Bits of
a bus run from the lowest to the highest, west to east. The order is in
``flow/pin_order.txt`` and is frozen with the RTL. The positions below are the
nominal ones of the 354.780 um die, whose centre is at x = 177.390 um. The
layout puts each pin on an M5 track near its nominal place: in Run 09 every
pin is a rectangle of 0.024 um wide and 0.084 um deep on M5 at the die edge,
with its centre within 0.025 um of the nominal x (``enq_valid[0]`` at 71.340,
``gnt_beat[2]`` at 283.452, ``rst_n`` at 168.060, ``clk`` at 177.372 and
``test_mode`` at 186.732 um). The LEF abstract ``bellis_xsch.lef`` gives
every exact position.

.. list-table::
   :header-rows: 1
   :widths: 20 44 8 28

   * - Interface
     - Ports, west to east
     - Pins
     - Nominal x (um)
   * - Enqueue lane 0 (south)
     - ``enq_valid[0]``, ``enq_mc[0]``, ``enq_input[0:4]``,
       ``enq_dest[0:31]``, ``enq_ptr[0:15]``, ``enq_class[0:1]``
     - 57
     - 71.342 to 114.532
   * - Enqueue lane 1 (south)
     - ``enq_valid[1]``, ``enq_mc[1]``, ``enq_input[5:9]``,
       ``enq_dest[32:63]``, ``enq_ptr[16:31]``, ``enq_class[2:3]``
     - 57
     - 115.303 to 158.494
   * - Drop return (south)
     - ``gnt_drop_valid[0:1]``, ``gnt_drop_ptr[0:31]``
     - 34
     - 159.265 to 184.717
   * - Output ready (south)
     - ``egr_ready[0:31]``
     - 32
     - 185.488 to 209.397
   * - Grant lane l, l = 0 to 3 (south)
     - ``gnt_valid[l]``, ``gnt_input[5l .. 5l+4]``,
       ``gnt_ptr[16l .. 16l+15]``, ``gnt_last[l]``
     - 23 each
     - lane 0 210.169 to 227.136, lane 1 227.908 to 244.875, lane 2
       245.647 to 262.614, lane 3 263.386 to 280.353
   * - Grant beat (south)
     - ``gnt_beat_valid``, ``gnt_beat[0:2]``
     - 4
     - 281.125 to 283.438
   * - Reset (north)
     - ``rst_n``
     - 1
     - 168.075
   * - AHB inputs (north)
     - ``ahb_hsel``, ``ahb_haddr[0:11]``, ``ahb_htrans[0:1]``,
       ``ahb_hwrite``, ``ahb_hsize[0:2]``, ``ahb_hwdata[0:31]``,
       ``ahb_hready``
     - 52
     - 168.245 to 176.905
   * - Clock (north)
     - ``clk``
     - 1
     - 177.390
   * - AHB outputs (north)
     - ``ahb_hrdata[0:31]``, ``ahb_hreadyout``, ``ahb_hresp``
     - 34
     - 177.856 to 182.224
   * - Scan (north)
     - ``scan_en``, ``scan_in[0:15]``, ``scan_out[0:15]``, ``test_mode``
     - 34
     - 182.356 to 186.724

The south edge holds 276 pins over its middle 60%, x = 70.956 to 283.824 um,
so south pin n, counted from 0 at the west end, lies at x = 70.956 + (n +
0.5) x 0.77126 um. The north edge holds the 53 pins of reset and AHB inputs
over 9 um west of ``clk`` (0.170 um a pin), ``clk`` at the centre, and the 68
pins of AHB outputs and scan over 9 um east of it (0.132 um a pin). The north
pins lie over the centre gap between the memory tiles, where their port
registers and the clock trunk sit.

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
ps inside the block.

The table gives the clock of the release layout, Run 09, from its clock report
``bellis_xsch_clock.rpt`` (hand-off views): arrivals of the rising edge at
the clock pins from the ``clk`` pin, midway between early and late, on the
extracted wires, each corner in a session of its own. All 12 of its items
pass: skew, insertion, port registers and memory groups at each corner.
The flow's own report of the final layout, ``final_clock.rpt``, reads the
same at SS and FF within 0.1 ps. A memory group is the unicast store,
multicast store and VOQ register file of one ``g_group[g].u_group``.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Clock arrival in ps, Run 09
     - SS
     - TT
     - FF
   * - Flops (29,445 clock pins), insertion
     - 230.2 to 284.9
     - 180.3 to 224.5
     - 154.1 to 193.1
   * - Flop mean
     - 256.0
     - 198.8
     - 168.4
   * - Flop skew
     - 54.7
     - 44.2
     - 39.0
   * - Memory group g0 (4 pins): mean from the flop mean, skew
     - -16.0, 9.3
     - -12.7, 5.5
     - -11.2, 2.4
   * - Memory group g1 (4 pins): mean from the flop mean, skew
     - -17.0, 11.8
     - -14.2, 7.3
     - -13.0, 3.6
   * - Memory group g2 (4 pins): mean from the flop mean, skew
     - -17.4, 9.1
     - -15.2, 5.4
     - -14.4, 2.3
   * - Memory group g3 (4 pins): mean from the flop mean, skew
     - -19.0, 7.9
     - -15.7, 3.2
     - -14.5, 2.4
   * - Memory group g4 (4 pins): mean from the flop mean, skew
     - -12.6, 3.3
     - -11.8, 1.3
     - -12.2, 4.5
   * - Memory group g5 (4 pins): mean from the flop mean, skew
     - -15.5, 2.5
     - -14.0, 2.5
     - -14.0, 4.9
   * - Memory group g6 (4 pins): mean from the flop mean, skew
     - -14.4, 9.5
     - -14.3, 5.2
     - -14.9, 4.1
   * - Memory group g7 (4 pins): mean from the flop mean, skew
     - -19.6, 6.1
     - -14.5, 2.6
     - -12.2, 0.7
   * - All 32 memory clock pins from the flop mean
     - -24.1 to -11.1
     - -18.3 to -10.7
     - -16.8 to -9.9
   * - Skew over flops and memories (target 80)
     - 54.7
     - 44.2
     - 41.5
   * - Latest clock pin (target 350)
     - 284.9
     - 224.5
     - 193.1
   * - Port registers (392 pins) from the flop mean (target within 30)
     - -15.9 to +14.5
     - -11.0 to +11.3
     - -8.6 to +9.5
   * - Port registers' mean
     - 256.9 (+0.9)
     - 199.1 (+0.2)
     - 168.0 (-0.4)

The memories' clock pins are built to come 20 ps before the flop mean at SS
(the memory lead; Plan of bellis_xsch, section Clock and scan). As built they
lie 11.1 to 24.1 ps before it at SS and 9.9 to 16.8 ps at FF, inside the
flops' own spread, so the skew over flops and memories is the flops' own at
SS and TT. On the final layout of Run 08 (older outline, lead 40 ps) the skew
over flops and memories was 93.6 ps at SS, over the target
(``runs/08_clock_report.txt``). The sign-off run's ``clocks`` check
passes 10 of 10 on the release layout: skew 53.5 ps at SS by its count,
clock slew 52.6 ps at TT (limit 60), port registers within 14.8 ps of the
mean at SS, 10.9 ps at TT and 9.2 ps at FF.

Reset and the first access
--------------------------

``rst_n`` is a synchronous reset, active low. One register samples it at the
pin, and every other register resets at the edge after a low sample. The block
has no reset synchronizer, so you must deliver ``rst_n`` synchronous to
``clk``. It is timed as a data input with the budget below.

Hold ``rst_n`` low for at least three cycles after power-up. The AHB response
registers are not reset and need two cycles of known bus inputs to settle.
After that, one low sample resets the block. While the logic is in reset,
the block ignores enqueue notifications, sends no grant beat, and answers an
AHB NONSEQ or SEQ transfer with the ERROR response (Interface of bellis_xsch,
section Reset). Reset the upstream and the crossbar datapath together with
the block, because cells held when reset comes are lost and their pointers
are not returned.

The first rising edge at which ``rst_n`` is sampled high is edge 0. An
enqueue notification or an AHB transfer whose address phase is sampled at
edge 0 is already handled normally, so you need no wait after reset. After
reset ``CTRL.ENABLE`` is 0 and the block grants nothing. Write the weights,
``FRAME_LEN`` and ``CTRL.MODE`` first if you use budget mode, then set
``CTRL.ENABLE``; the first slot whose snapshot finds it set is the first to
grant. Notifications sent before that are queued and counted.

Test modes and scan chains
--------------------------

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

``scan_en`` drives the SE pin of every flop. ``test_mode`` opens all 396
clock gates (184 of the RTL and 212 that synthesis adds over banks of 8 to 64
registers, each with its test pin joined to ``test_mode``; Run 09's
synthesis) and holds the enables of all 24 memories low, so
that shifting neither writes nor reads a memory. The memories are on no
chain, and no memory test is built.

There are 16 chains. Chain c runs from ``scan_in[c]`` to ``scan_out[c]``,
both on the north edge (see Pins). The 29,445 flops are shared out equally,
so each chain holds 1,840 or 1,841 flops. Each chain takes a strip of the
die, runs south through the strip's western half and back north through its
eastern half. Each flop's QN output drives the next flop's SI, so the data
inverts at every flop, and a chain of odd length delivers its input
inverted: chains 3, 6, 9, 12 and 15 (1,841 flops) do. The chains exist only
in the layout. The RTL and the synthesized netlist tie ``scan_out`` to 0 and
leave ``scan_in`` unused. The chains of the release layout, Run 09
(``scan_chains.rpt``, written when the chains are stitched after global
placement: the strip runs from its westernmost to its easternmost flop, and
the length is the sum of the Manhattan distances from flop to flop along the
chain, without the runs to the scan pins):

.. list-table::
   :header-rows: 1
   :widths: 16 20 40 24

   * - Chain
     - Flops
     - Strip, x (um)
     - Length (um)
   * - 0
     - 1,840
     - 2.9 to 38.0
     - 9,839.5
   * - 1
     - 1,840
     - 38.0 to 58.6
     - 5,930.4
   * - 2
     - 1,840
     - 58.6 to 73.5
     - 5,064.8
   * - 3
     - 1,841
     - 73.5 to 89.8
     - 5,648.6
   * - 4
     - 1,840
     - 89.8 to 104.2
     - 5,079.5
   * - 5
     - 1,840
     - 104.2 to 124.0
     - 6,800.0
   * - 6
     - 1,841
     - 124.0 to 153.0
     - 8,259.9
   * - 7
     - 1,840
     - 153.0 to 175.2
     - 7,383.8
   * - 8
     - 1,840
     - 175.2 to 202.4
     - 8,148.2
   * - 9
     - 1,841
     - 202.4 to 229.9
     - 8,483.8
   * - 10
     - 1,840
     - 229.9 to 247.5
     - 5,670.2
   * - 11
     - 1,840
     - 247.5 to 265.6
     - 6,152.2
   * - 12
     - 1,841
     - 265.6 to 283.6
     - 5,862.4
   * - 13
     - 1,840
     - 283.7 to 302.9
     - 6,276.6
   * - 14
     - 1,840
     - 302.9 to 321.9
     - 6,467.7
   * - 15
     - 1,841
     - 322.0 to 350.9
     - 8,697.0

In Run 08 all 16 chains shifted in simulation (``make flush``); the flush of
the Run 09 netlist, run by ``make signoff``, passes for all 16 chains, and
fails, as it must, on a copy with chain 5 broken.

No mode times scan capture, with ``scan_en`` at 0 and ``test_mode`` at 1 on
the test clock. No test patterns exist.

Port budgets
------------

The budgets come from the locked sign-off limits and the constraints of each
mode. "Outside" is the time that the chip may take, counted from the mean
clock arrival at the block's registers. The last column is what that leaves
inside the block after the 30 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 10 14 18 18 10

   * - Ports
     - Mode
     - Direction
     - Outside, at most
     - Outside, at least
     - Left inside
   * - ``enq_*``
     - func
     - in
     - 460 ps
     - 0 ps
     - 534 ps
   * - ``egr_ready``
     - func
     - in
     - 410 ps
     - 0 ps
     - 584 ps
   * - ``gnt_*`` (beats and drop lanes)
     - func
     - out
     - 512 ps
     - 0 ps
     - 482 ps
   * - ``ahb_*`` inputs, ``rst_n``, ``scan_in``
     - func
     - in
     - 560 ps
     - 0 ps
     - 434 ps
   * - ``ahb_*`` outputs, ``scan_out``
     - func
     - out
     - 560 ps
     - 0 ps
     - 434 ps
   * - ``scan_en``, ``test_mode``
     - func
     - in
     - held by case analysis
     - held by case analysis
     -
   * - every port
     - shift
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

On the release layout, Run 09 (propagated clocks, extracted wires, the flow's
own timing in the functional mode, ``final_outputs.rpt``), the margins left
to the budgets above are these:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Outputs
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - ``gnt_`` (beats and drop lanes)
     - +111.5 ps
     - +84.9 ps
     - +307.8 ps
     - +29.8 ps
   * - ``ahb_`` outputs
     - +99.5 ps
     - +105.8 ps
     - +256.4 ps
     - +44.0 ps

Over all paths of the block, inputs into their port registers included, the
same timing gives setup +22.9 ps and hold +19.2 ps at SS, setup +256.4 ps and
hold +6.4 ps at FF (``final_summary.rpt``). The worst setup path at SS and
the worst hold paths lie inside ``u_match``; the worst setup path at FF is
the ``ahb_hrdata[22]`` output. Run 08 gave the ``gnt_`` outputs +103.2 and
+76.9 ps at SS and the ``ahb_`` outputs +73.0 and +109.2 ps. The sign-off
timing of the release layout (Run 09): setup +34.3 ps at SS, +225.2 ps at TT
and +277.7 ps at FF in the functional mode, +5.62 ns at SS in shift; hold
+18.7 ps at SS, +12.0 ps at TT and +5.0 ps at FF in both modes; output setup
+131.2 ps and output hold +49.9 ps at their worst corners.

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
     - The block's M9 straps, running north to south over the core's height
       (y = 2.151 to 175.239 um): 16 of ``VSS`` and 16 of ``VDD``, each
       1.6 um wide, in pairs whose straps stand 3.2 um apart centre to
       centre (``VSS`` west, ``VDD`` east), one pair every 21.6 um; the
       first ``VSS`` strap spans x = 6.76 to 8.36 um (Run 09, LEF abstract)
   * - Grid
     - Rails on M1 and M2 along the rows; M5 straps of 0.12 um, a pair
       every 5.4 um; M6 straps of 0.288 um, a pair every 10.8 um; M7
       straps of 0.288 um every 10.8 um, under each M9 strap and halfway
       between; M8 straps of 1.6 um over each M6 strap of the same net;
       the M9 straps above. Every joint between layers is the crossing of
       two straps, one layer step at a time, and M5 straps 2.16 um apart
       over each memory join its M4 supply pins to the grid
       (``flow/grid.tcl``; Plan of bellis_xsch, section Power grid)
   * - Memory power assumed
     - 1.5 mW per ``fakeram_256x64`` (8 of them), 1.0 mW per
       ``fakeram7_256x32`` (8) and per ``fakeregfile_128x64`` (8), 28 mW in
       all, the specification's estimates
   * - Power
     - 148.1 mW at TT on the bench's workload, 115.3 mW of it in the
       memories (Run 08); release layout, Run 09: 149.5 mW at TT on the
       same workload, 115.3 mW of it in the memories (sign-off)
   * - Static drop limit
     - At most 3% on each rail, measured from the block's M9 supply pins
   * - Static drop
     - Release layout, Run 09: 1.63% on VDD (11.4 mV, at the register
       file of tile 6) and 1.61% on VSS (11.3 mV, at the register file of
       tile 1), by sign-off; the rest of the 3% is the chip's. Run 08's
       older grid read 2.82% on VDD and 2.76% on VSS
   * - Corners
     - The kit's SS (0.63 V, 100 C), TT and FF

Join the chip's supply to the block on M9, where the block's M9 straps are
its pins. The sign-off analysis feeds each rail over those pins as ideal
sources, so the block takes the whole 3% of the specification for its own
grid, from its pins to its cells. The specification gives no share of it to
the chip. The chip's own drop down to the block's M9 pins adds to the
block's, so plan your grid for that sum.

The power figure is the sign-off power check of Run 08; the release layout's
comes from its own sign-off run. Its activity comes
from the bench's workload run (``test=workload``, seed 1) on the RTL
simulated without cell delays, at 1.024 ns in the functional mode: about
0.8 notifications an input a slot for 240 slots, one in ten of them
multicast to two or three outputs and a quarter of those of class 3, with
each output's egress buffer of eight cells drained by one cell a slot, and
then the drain of every held cell. Glitch power is
left out. The memories' part is only what their typical Liberty views and
the estimates above give, so the memory power, the total and the static drop
are estimates.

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
     - Signals, the top signal layer, and supply straps of 0.288 um every
       10.8 um
   * - M8
     - Supply straps only, 1.6 um, east to west over the M6 straps
   * - M9
     - Supply straps only, 1.6 um, north to south; they are the supply pins

Route no chip signal across the block on M1 to M7: the LEF abstract blocks
those layers over the whole die. On M8 it blocks each of the block's M8
straps, and on M9 it has the supply pins alone; what lies between them is
left open in the abstract.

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

Neighbours
----------

The upstream must keep to the contract of the Interface of bellis_xsch,
section Enqueue. The datapath must honour ``egr_ready`` as that document's
section Output ready defines it, where a 1 promises room for three cells
beyond those the datapath has received. A dropped notification's pointer comes
back on ``gnt_drop_valid`` and ``gnt_drop_ptr``, and the chip must return it
to the pointer pool.

Estimates
---------

The kit's three memories come with one typical Liberty view each and no
layout. These figures rest on them and are estimates:

* Every timing figure of a path that starts or ends at a memory pin, at
  every corner. Both corners read the one typical view, which the
  constraints derate by 10% (1.10 late, 0.90 early). The setup at SS, the
  hold into the memories at FF, the 218 ps read and the memories' internal
  clock latency behind their clock pins all come from that view. On the
  release layout (Run 09, ``final_memory_paths.rpt``) the worst of them are
  +203.8 ps of setup into the register files at SS and +14.6 ps of hold
  into the 256 x 32 stores at FF.
* The same arcs in the block's Liberty views (``bellis_xsch_ss.lib``,
  ``_tt.lib``, ``_ff.lib``).
* The memory power of 115.3 mW and the total of 148.1 mW (Run 08), and every
  static drop figure, which takes that power.
* The GDS and the LVS of the memories: the GDS holds them as empty cells of
  their LEF outline, and LVS takes them as their LEF pins.

Glitch power is also left out of the power figure. No figure in these notes
is a measurement of silicon.

Hand-off views
--------------

``make views`` writes the views below into ``build/flow/views`` from the
final layout; ``make handoff`` also builds the GDS and the clock report and
gathers them there with the views. ``files.txt`` lists the views as
written. The release layout's views are those of Run 09 (layout of commit
19fcbda).

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - View
     - Made by
     - State
   * - GDS ``bellis_xsch.gds``
     - ``make gds``, ``make handoff``
     - Built (Run 09) from the final DEF with the kit's cell layouts; the
       kit has no layout of the three memories, which stay empty cells of
       their LEF outline
   * - Netlist ``bellis_xsch.v``
     - ``make views``
     - Built (Run 09): the final netlist, scan chains stitched, without
       the decap, filler and tap cells
   * - LEF abstract ``bellis_xsch.lef``
     - ``make views``
     - Built (Run 09): the 354.780 x 177.390 um outline, the signal pins on
       M5 at the die edge, the M9 supply pins; blocked on M1 to M7 over
       the whole die and on M8 over the block's M8 straps, with M9 open
       but for the supply pins. ``make views-check`` holds it to the final
       DEF and to ``flow/pin_order.txt``, and ``make views-fault`` shows
       that check failing on damaged copies; both run in ``make signoff``
       and passed on the release layout (Run 09)
   * - Liberty timing models ``bellis_xsch_ss.lib``, ``_tt.lib``,
       ``_ff.lib``
     - ``make views``; judged by ``make model-check``
     - Built (Run 10 of the release layout), each corner in a session of
       its own, on the corner's SPEF below, from the constraints without
       the input driving cell, so that the top adds its own, and corrected
       at the pins for the limits' port driver (section Timing models)
   * - SPEF ``bellis_xsch_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - ``make views``
     - Built (Run 09), of the routed wires with coupling. The three files
       carry the same resistances and capacitances: the kit's extraction
       rules hold one RC model, which serves every corner
   * - Constraints ``bellis_xsch_func.sdc``, ``bellis_xsch_shift.sdc``
     - ``make views``
     - Built (Run 09): each mode self-contained, as the timer holds it on
       the final netlist, every port budget a number against ``clk``
       (sources ``constraints/bellis_xsch_func.sdc`` and ``_shift.sdc``)
   * - Clock report ``bellis_xsch_clock.rpt``
     - ``make handoff``; judged by ``make clock``
     - Built (Run 09): insertion and skew at SS, TT and FF for the flops,
       each memory group and macro type, and the port registers (section
       Clock)
   * - Final database and DEF, ``final.odb`` and ``final.def``, in
       ``build/flow/results``
     - ``make final``
     - Built (Run 09): routed with no violation, decap and fill
   * - Equivalence of the synthesized netlist with the RTL
     - ``make equiv``
     - EQUIVALENT (Run 04), with the 24 memories compared at their pins
   * - Equivalence of the final netlist with the synthesized one
     - ``make equiv-final``
     - In the functional mode, every register paired by name; proved on
       the release layout (Run 10, in ``make signoff``), and failing, as it
       must, with a decided difference that names the damaged registers on
       each of its damaged copies; sign-off's own ``equiv`` passes too
   * - Full sign-off
     - ``make signoff``
     - Release layout: SIGNOFF PASS in the recorded run of ``make
       signoff`` and with the release bars (Run 10;
       runs/10_release_1_0_1.rst and ``runs/signoff_excerpt.txt``)

Timing models
-------------

The Liberty models ``bellis_xsch_ss.lib``, ``_tt.lib`` and ``_ff.lib`` hold
the block's ports, their capacitance, setup and hold checks of every input
against the rising edge of ``clk``, and early and late clock-to-output arcs
of every output, each over the slew at ``clk`` and the load. The models are
of the functional mode (``scan_en`` and ``test_mode`` at 0).

What the model carries: the block's cells and wires, its clock tree from
the ``clk`` pin (no latency has to be added for it), the derates of the
block's constraints in its setup and hold checks (5% on cells and wires,
10% on the memories), and a correction at the pins for the top's driver
(below). What the top applies itself, as constraints/bellis_xsch_top_check.sdc
does:

* its derate of 5%, early 0.95 and late 1.05, on cell and wire delays,
  which reaches the model's clock-to-output arcs as any cell's
  (``set_timing_derate -cell_delay``); no ``-cell_check`` derate on the
  model, whose checks already hold the block's;
* its clock uncertainty (the block's constraints use 30 ps for setup and
  8 ps for hold);
* a ``BUFx2_ASAP7_75t_R`` or its equal at every input and at ``clk``, and
  at most 4 fF on each output, as the limits' port driver and load;
* the budgets of section Port budgets, counted from the clock edge at the
  block's ``clk`` pin plus the block's mean clock arrival at its flops
  (the clock report: 256.0, 198.8 and 168.4 ps at SS, TT and FF).

The top's timer sees each input pin as a lumped capacitance, while inside
the block the wire's resistance shields part of it from the driver; with a
``BUFx2_ASAP7_75t_R`` that made the model read up to 3.6 ps better hold at
the longest input net than flat timing. The views step measures this with
that driver at every port and moves the model's arcs where the model read
the more optimistic (Plan of bellis_xsch, section Timing models). Under the
conditions above, on the release layout's views (Run 10, ``make
model-check``), the models agree with flat timing of ``bellis_xsch.v`` with
the corner's SPEF at every port group and corner, never more optimistic
(at most 0.0006 ps, below the 0.001 ps of the comparison) and at most
3.2 ps more pessimistic (the setup check of ``ahb_hwdata[2]``), against the
plan's tolerance of 5 ps:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Worst slack, flat / model (ps)
     - Setup, SS
     - Hold, SS
     - Setup, TT
     - Hold, TT
     - Setup, FF
     - Hold, FF
   * - ``enq_`` inputs
     - 202.6 / 202.5
     - 75.3 / 75.3
     - 300.2 / 300.2
     - 47.1 / 47.1
     - 354.0 / 354.0
     - 31.6 / 31.5
   * - ``egr_`` inputs
     - 368.7 / 368.7
     - 77.2 / 77.2
     - 442.8 / 442.7
     - 46.2 / 46.1
     - 478.6 / 478.6
     - 29.9 / 29.9
   * - ``ahb_`` inputs
     - 188.7 / 186.6
     - 68.3 / 68.3
     - 264.9 / 263.5
     - 48.0 / 48.0
     - 306.0 / 304.8
     - 30.3 / 30.3
   * - ``rst_n``, ``scan_in``
     - 194.0 / 193.9
     - 64.0 / 64.0
     - 274.4 / 274.4
     - 45.6 / 45.6
     - 318.2 / 318.2
     - 30.5 / 30.5
   * - ``gnt_`` outputs
     - 123.5 / 123.0
     - 97.0 / 97.0
     - 245.0 / 244.5
     - 59.7 / 59.7
     - 315.0 / 314.7
     - 37.1 / 37.1
   * - ``ahb_`` outputs
     - 105.1 / 104.5
     - 117.9 / 117.9
     - 204.7 / 204.1
     - 75.8 / 75.7
     - 259.3 / 258.8
     - 51.2 / 51.2
   * - ``scan_out``
     - 138.7 / 138.4
     - 86.3 / 86.2
     - 231.0 / 230.7
     - 55.5 / 55.5
     - 283.0 / 282.9
     - 37.9 / 37.9

These slacks are under the top's constraints above, whose budgets count
from the mean arrival at the flops; sign-off's own port timing counts them
from a register at that mean and reads a little differently. The mean clock
arrival at the 392 port registers, from the top's ``clk`` port through its
driver, is 256.9, 199.0 and 168.0 ps, as the clock report gives.

With a stronger driver the correction is not exact: with a
``BUFx4f_ASAP7_75t_R`` at every input the models read up to 0.6 ps better
hold and 0.1 ps better setup than flat timing (Run 10). Where a top drives
the block's inputs otherwise, add 1 ps to its hold uncertainty at the
block's inputs, or time the block flat with ``bellis_xsch.v`` and the SPEF.

The 1.0 release notes said that the models read up to 58 ps optimistic
(``clk`` to ``gnt_input[5]``: 562.3 ps in the model against 599.4 ps flat,
on Run 08's views). That reading set a model arc, which holds no derate,
beside a flat path that held the 5% derate and the clock pin's driver.
Timed as above, the 1.0 models of the release layout read ``clk`` to
``gnt_input[5]`` at 543.2 ps late against 542.7 ps flat at SS, and agreed
within -3.2 and +3.6 ps at every port group.

The constraints of each mode, ``bellis_xsch_func.sdc`` and
``bellis_xsch_shift.sdc``, are the block's own as the timer holds them: the
block's clock, uncertainty, derates, driver and loads, and every port
budget as a number against ``clk``. They serve to time the block flat; they
are not the top's constraints for the model. ``make sdc-views`` read each
of them back alone on ``bellis_xsch.v`` with the SS SPEF (Run 10): one
clock, all 397 ports but ``clk`` with a minimum and a maximum budget
(``enq_`` 460 ps, ``egr_`` 410 ps, ``gnt_`` 512 ps, ``ahb_``, control and
scan ports 560 ps in func; 4,000 ps on every port in shift; 0 ps minimum),
and no unconstrained or unclocked endpoint; a copy without the budgets of
``enq_valid[0]`` fails that reading (``make sdc-views-fault``).

Not built yet
-------------

* A timing mode for scan capture, test patterns and any memory test.
* A proof of the scan mode: the layout netlist is proved equal to the
  synthesized one with ``scan_en`` and ``test_mode`` at 0; the chains are
  only shifted in simulation.

The synthesized count of 122,242 standard cells (Run 09's synthesis, with the
clock gating of banks of 8 bits or more; 121,868 in Runs 04 to 08) is the
planned size: the Plan of bellis_xsch, section Sizes and margins, gives the
count by unit and why it is far above the specification's estimate of about
50,000. The sign-off limits' setting of 100,000 cells is not a plan but a
figure at twice that estimate, and the size check allows 150,000 against it;
the release layout holds 146,518 logic cells (Run 09).
