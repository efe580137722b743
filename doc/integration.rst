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
the block in a chip. The RTL is frozen (README, section RTL freeze); release
2.0 folds release 1.2's change, CTRL.LEAD_HOLD, into it. These notes are
those of release 2.0 (section Release 2.0) with the changes of release
2.1 (section Release 2.1), one layout for two grades,
1171.875 MHz and 976.5625 MHz: release 1.2's die, pins and pin order, with
the cells placed, clocked and routed again at 0.853 ns. Release 2.1's
layout is Run 21's (runs/21_release_2_1.rst), final DEF SHA-256
``5ac20679d5a192be4e2cce46690d6f72e307afc5249d6b9f124dd20b35a225fe``,
built by ``make signoff`` from a clean clone, whose whole sign-off runs
give the sign-off figures; its final files are in ``build/flow/results``,
its hand-off views in ``build/flow/views``, its reports in
``build/flow/reports``. Figures named Run 20 or Run 21 are release 2.1's.
Figures named Run 15 or Run 16 (or Run 13, Run 14, whose layouts led to
it) are release 2.0's layout (final DEF SHA-256
``99b6801b4e4688c637b225e728665411f57cfa5f8c2658af2349b5b8a9fd3e18``),
which release 2.1 keeps at its edge and in its floorplan; where a section
gives only release 2.0's figures, release 2.1's were not restated.
Sections that still give release 1.1's layout (Run 11, final DEF SHA-256
``7b033e9f005c1a329ca3ef701883cd95ec4a7ed85a07a8c560d43148368a6a96``) or
release 1.0's (Run 09) name those runs: where a figure is not restated for
release 2.0, it is of that older layout, whose outline, pins, memories,
power grid and floorplan release 2.0 keeps. Figures of Run 08 are of its
older outline and grid, and are named so.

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
     - Runs 09 and 11: ``floorplan.log``, the LEF abstract
   * - Placement grid
     - The die is 6,570 sites of 0.054 um wide and 657 rows of 0.270 um
       tall, the asap7 site and row. Place its origin on your site and row
       grid, so that its rows continue yours.
     - Runs 09 and 11: ``floorplan.log``
   * - Core
     - 350.460 x 173.070 um (60,654.1 um2), from (2.160, 2.160) to (352.620,
       175.230) um: 2.160 um (8 rows) inside the die on every side; 641 rows
       of 6,490 sites
     - Runs 09 and 11: ``floorplan.log``
   * - Starting utilization
     - 46.41%: the synthesized netlist of release 2.0 at 0.853 ns, 125,115
       standard cells of 17,478.4 um2, and the 24 memories (10,674.0 um2)
       over the core. The outline was frozen on the netlist of the frozen
       RTL (45.92%); release 1.1's netlist filled the same core to 46.02%
     - Run 15: ``measure.rpt`` (``utilization.start``)
   * - Final utilization
     - 54.56%: 153,775 logic cells of 22,221.2 um2 with repair and hold
       buffers and the 3,042 spare cells (332.6 um2), 6,820 taps of 198.9
       um2 and the memories, over the core; decap and fill (23,506.6 um2)
       left out. Release 1.1's layout (Run 11) read 53.77%, with 148,557
       logic cells of 21,740.5 um2
     - Run 15: ``measure.rpt`` (``utilization.final``)
   * - Threshold and hold buffers
     - 17,800 SLVT cells of the 150,733 logic cells without the spares,
       11.81% (at most 28%); the spares are all RVT. 12,390 hold buffers of
       995.3 um2, 4.55% of the 21,888.6 um2 of standard cells without the
       spares (under 10%). Release 1.1 (Run 11): 8.05% and 3.98%
     - Run 15: ``measure.rpt`` (``slvt``, ``hold_buffers``)
   * - Memories
     - A row of eight tiles of 31.158 x 75.600 um along the top of the core,
       from y = 99.600 to 175.200 um: tiles 0 to 3 from x = 42.714 to
       167.346 um, tiles 4 to 7 from x = 187.434 to 312.066 um, a gap of
       20.088 um at the centre and 40.554 um of core at each end. The
       table below gives each memory
     - Runs 09 and 11: ``macros.log``
   * - Matching core region
     - 120.91 x 60.48 um, 2 to 1, from (116.91, 23.39) to (237.82, 83.87)
       um, centred in the band below the tiles: the 28,312 cells
       (3,287.1 um2) of ``u_match`` at a density of 0.45
     - Runs 09 and 11: ``macros.log``

The die was sized from the synthesized area of the frozen RTL: the cells and
memories fill 46% of the core, the die is twice as wide as tall with its
height on the row grid, and the core lies 8 rows inside each edge. That height
is frozen since, so later netlists of the same RTL keep the outline. Runs 04
to 08 had a 2:1 core of 348.030 x 174.150 um in a die of 352.350 x 178.470
um, which was not 2:1. The centre gap was asked at 20.034 um; the side
margins snap down to the site grid, and the gap takes the rest, 20.088 um.

Each tile holds its group's three memories. The table gives the lower-left
corner of each memory's placed outline, as the layout placed it (Runs 09
and 11, ``macros.log``): the unicast store ``fakeram7_256x32`` (8.36 x 42.0
um, mirrored, pins east) at y = 133.200 um above the VOQ register file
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
layout puts each pin on an M5 track near its nominal place: in Runs 09 and
11 every pin is a rectangle of 0.024 um wide and 0.084 um deep on M5 at the
die edge, with its centre within 0.025 um of the nominal x (``enq_valid[0]``
at 71.340, ``gnt_beat[2]`` at 283.452, ``rst_n`` at 168.060, ``clk`` at
177.372 and ``test_mode`` at 186.732 um). The LEF abstract
``bellis_xsch.lef`` gives every exact position; ``make views-check`` holds
it to the final DEF of Run 11 and to ``flow/pin_order.txt`` (8 of 8 items).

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
     - 0.853 ns (1171.875 MHz) or 1.024 ns (976.5625 MHz), by grade
     - 10 ns (100 MHz) at both grades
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

The tree is built as release 1.1's (Plan of bellis_xsch, section Clock
and scan), at 0.853 ns since release 2.0: each tree cell whose loads all
lie in the matching core's region joins the region's group and moves to
the middle of its loads before the tree is legalized.

The table gives the clock of the release layout of 2.0, Run 15, from its
clock report ``bellis_xsch_clock.rpt`` (hand-off views;
runs/15_clock_report.txt): arrivals of the rising edge at the clock pins
from the ``clk`` pin, midway between early and late, on the extracted
wires, each corner in a session of its own. All 12 of its items pass:
skew, insertion, port registers and memory groups at each corner. A
memory group is the unicast store, multicast store and VOQ register file
of one ``g_group[g].u_group``. The flops are the 29,446 registers of the
design; the 338 spare flops, whose clock pins are tied low, are not
counted (section Spare cells). The clock does not depend on the grade.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Clock arrival in ps, Run 15
     - SS
     - TT
     - FF
   * - Flops (29,446 clock pins), insertion
     - 217.5 to 277.8
     - 167.4 to 212.8
     - 140.6 to 180.5
   * - Flop mean
     - 249.3
     - 192.4
     - 162.2
   * - Flop skew
     - 60.3
     - 45.3
     - 39.9
   * - Memory group g0 (4 pins): mean from the flop mean, skew
     - -14.4, 4.0
     - -13.1, 2.3
     - -13.3, 1.5
   * - Memory group g1 (4 pins): mean from the flop mean, skew
     - -15.8, 5.8
     - -12.5, 3.6
     - -11.4, 0.9
   * - Memory group g2 (4 pins): mean from the flop mean, skew
     - -15.2, 18.1
     - -13.4, 10.5
     - -13.2, 5.5
   * - Memory group g3 (4 pins): mean from the flop mean, skew
     - -13.4, 2.3
     - -11.9, 1.5
     - -11.4, 1.9
   * - Memory group g4 (4 pins): mean from the flop mean, skew
     - -12.9, 4.7
     - -12.0, 0.9
     - -12.3, 2.2
   * - Memory group g5 (4 pins): mean from the flop mean, skew
     - -14.9, 5.9
     - -13.3, 2.9
     - -12.6, 1.4
   * - Memory group g6 (4 pins): mean from the flop mean, skew
     - -21.0, 7.9
     - -17.0, 3.2
     - -15.2, 2.0
   * - Memory group g7 (4 pins): mean from the flop mean, skew
     - -18.6, 9.1
     - -15.2, 3.0
     - -13.9, 1.5
   * - All 32 memory clock pins from the flop mean
     - -26.4 to -8.3
     - -20.1 to -9.7
     - -17.0 to -10.4
   * - Skew over flops and memories (target 80)
     - 60.3
     - 45.3
     - 39.9
   * - Latest clock pin (target 350)
     - 277.8
     - 212.8
     - 180.5
   * - Port registers (393 pins) from the flop mean (target within 30)
     - -20.9 to +10.4
     - -14.9 to +8.3
     - -11.4 to +6.4
   * - Port registers' mean
     - 242.1 (-7.2)
     - 187.8 (-4.6)
     - 159.2 (-3.0)

The port register farthest from the flop mean is
``g_group[3].u_group.mc_write_data[34]`` at every corner, before the mean.
The port registers now stand at their pins (section Release 2.0), at the
ends of the tree, and their mean comes 3.0 to 7.2 ps before the flop mean;
release 1.1's (Run 11) came 0.3 ps after it, with a skew over flops and
memories of 57.4, 45.3 and 41.7 ps and the latest clock pin at 284.2 ps at
SS.

The memories' clock pins are built to come 20 ps before the flop mean at SS
(the memory lead; Plan of bellis_xsch, section Clock and scan). As built
they lie 8.3 to 26.4 ps before it at SS, 9.7 to 20.1 ps at TT and 10.4 to
17.0 ps at FF, all inside the flops' spread, so the skew over both is the
flops' own. Sign-off's ``clocks`` check on this layout passes under both
configurations (Run 16): port registers within 21.4 ps of the flop mean
at SS (at most 42.65 ps at 0.853 ns, 51.2 ps at 1.024 ns), clock slew
38.4 ps at TT (at most 60 ps).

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

Shifting loses the functional state: the memories are held while the
logic around them shifts. Leave shift mode under reset: drive ``rst_n`` low
so that it is sampled low at two clock edges or more before ``test_mode``
returns to 0, and hold it low for at least three cycles of the functional
clock after that (Interface of bellis_xsch, section Reset). In shift mode
every flop takes its scan input, so in the layout netlist the samples of
``rst_n`` there reset nothing: the reset acts from the first edge after
``scan_en`` falls, and the grant and drop outputs are 0 from the second
edge after shift mode ends (the RTL, which has no scan chains, is reset in
shift mode already). The RTL's assertions in the enqueue unit, the free
lists and the groups are off while ``test_mode`` is 1; in a simulation
where ``test_mode`` falls before the reset, the logic runs on the shifted
state and they fire.

``scan_en`` drives the SE pin of every flop. ``test_mode`` opens every clock
gate (those of the RTL and those that synthesis adds over banks of 8 to 64
registers, each with its test pin joined to ``test_mode``) and holds the
enables of all 24 memories low, so that shifting neither writes nor reads a
memory. The
memories are on no chain, and no memory test is built.

There are 16 chains. Chain c runs from ``scan_in[c]`` to ``scan_out[c]``,
both on the north edge (see Pins). The 29,445 flops are shared out equally,
so each chain holds 1,840 or 1,841 flops. Each chain takes a strip of the
die, runs south through the strip's western half and back north through its
eastern half. Each flop's QN output drives the next flop's SI, so the data
inverts at every flop, and a chain of odd length delivers its input
inverted: chains 3, 6, 9, 12 and 15 (1,841 flops) do. The chains exist only
in the layout. The RTL and the synthesized netlist tie ``scan_out`` to 0 and
leave ``scan_in`` unused. Release 2.0 (Run 15) stitches its chains on its
own placement: 16 chains of 1,840 or 1,841 flops, chains 2, 5, 7, 10, 13
and 15 of 1,841 (``scan_chains.rpt``; the flush shifts all 16), so its
chains differ from the table below. The chains of release 1.1's layout,
Run 11
(``scan_chains.rpt``, written when the chains are stitched after global
placement: the strip runs from its westernmost to its easternmost flop, and
the length is the sum of the Manhattan distances from flop to flop along the
chain, without the runs to the scan pins), are those of Run 09: the spare
cells are placed after the stitch, and the two runs' chain reports are the
same, line for line. No spare flop is on a chain.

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
fails, as it must, on a copy with chain 5 broken. The flush leaves the
spare flops out by their prefix. The flush of the Run 11 netlist in the
recorded run of ``make signoff``: all 16 chains pass (29,445 flops,
348 spare flops left out); on a copy with chain 5 broken, chain 5 fails
and the other 15 pass (runs/11_own_checks.txt).

No mode times scan capture, with ``scan_en`` at 0 and ``test_mode`` at 1 on
the test clock. No test patterns exist.

Spare cells
-----------

From release 1.1 the layout holds spare cells, so that a change of function
after tape-out can be made in the metal and via layers alone. The Plan of
bellis_xsch, section Spare cells, gives their design and why; this section
gives what you need to use them. Release 1.2 made the first such change,
CTRL.LEAD_HOLD, from 9 of them (section Release 1.2 below); the figures of
this section are those of release 1.1's layout (Run 11), where all spares
were free. Release 2.0 makes the groups again in its own layout, each grid
point moved to the median place of the logic around it and dropped where
no register stands within half a pitch: 169 groups, 3,042 cells of 332.6
um2, 1.52% of the other standard cells, numbered 000 to 168; every
register within 20.90 um of a free spare flop and every free spare flop
within 33.56 um of a leaf of the ungated clock (Run 15, ``make spares``;
the check's bounds are 23 and 37 um). The groups' contents and rules
below are unchanged.

The release layout, Run 11, holds 174 groups of 18 cells, 3,132 cells of
342.5 um2, 1.60% of the 21,398.0 um2 of its other standard cells (``make
spares``, ``spares_check.rpt``). All of them are of the standard threshold
(RVT). A group stands in one row, 7.29 um long, and holds these cells, all
``_ASAP7_75t_R``; NNN is the group's number, 000 to 173:

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Cells
     - Instances
     - Use
   * - 2 ``SDFHx1``
     - ``spare_gNNN_flop_0``, ``_flop_1``
     - a new register bit; the design's own scan flop, output ``QN``
   * - 2 ``INVx1``, 1 ``INVx2``
     - ``spare_gNNN_inv_0``, ``_inv_1`` (``INVx1``), ``_inv_2``
       (``INVx2``)
     - inverters
   * - 2 ``NAND2x1``, 2 ``NOR2x1``, 1 ``AND2x2``
     - ``spare_gNNN_nand2_0``, ``_nand2_1``, ``_nor2_0``, ``_nor2_1``,
       ``_and2_0``
     - two-input gates
   * - 1 ``AO21x1``, 1 ``AO32x1``, 1 ``OA211x2``
     - ``spare_gNNN_ao21_0``, ``_ao32_0``, ``_oa211_0``
     - AND-OR and OR-AND gates
   * - 2 ``BUFx2``, 1 ``BUFx4``
     - ``spare_gNNN_buf_0``, ``_buf_1`` (``BUFx2``), ``_buf_2``
       (``BUFx4``)
     - hold and slew repair
   * - 1 ``TIEHIx1``, 1 ``TIELOx1``
     - ``spare_gNNN_tie_hi``, ``spare_gNNN_tie_lo``
     - the group's ties, driving the nets ``spare_gNNN_high`` and
       ``spare_gNNN_low``

Every spare cell and tie net carries the prefix ``spare_``, and no other
cell or net does: the spare check counts 3,132 cells and 348 nets with the
prefix, the groups' cells and tie nets.

Ties. Every input of a spare is on a tie net of its own group: the inputs
of the inverting gates (``INV``, ``NAND2``, ``NOR2``) on ``spare_gNNN_high``,
every other input on ``spare_gNNN_low``, the flops' ``D``, ``CLK``, ``SE``
and ``SI`` among them. No input floats, and the output of every spare gate
and buffer rests low; the spare flops, whose clock stays low, keep the
state in which they power up. The outputs are open: the tie cells drive
their group's tie nets alone, and no other spare drives a net.

Places. A base grid with a pitch of 19.44 um (72 rows) covers the core,
half a pitch in from its edges. Where the logic is densest, a second grid
offset by half a pitch in x and y doubles the groups: inside the matching
core's region (116.9 to 237.8 um in x, 23.4 to 83.9 um in y) and inside the
box of the request builder's cells (65.1 to 282.9 um in x, 8.4 to 52.8 um
in y). One group more stands beside the bus unit's registers, at (275.45,
71.01) um, and one beside the south port registers, at (147.96, 3.78) um.
Each point takes the free span of a row nearest to it within half a pitch;
points over the memory tiles find none and are dropped. In Run 11 that
gives 136 groups on the base grid, 21 in the matching core's region, 15 in
the request builder's box and the two beside the registers; 26 base points
were dropped (``spares.log``). ``spares.rpt`` lists each group with its
grid and the lower-left corner of its row.

Protection. The spares are fixed in place (``FIXED`` in the DEF) before
placement repair, so that no later step of the flow moved them. Their
gates, buffers and ties and the 348 tie nets are dont_touch, so that no
repair resized, removed or buffered them; the flops are not, since a
dont_touch flop stops the clock tree builder. The dont_touch marks are
settings of the block's database; the hand-off netlist and DEF do not
carry them. No spare pin is on a scan chain or on any of the 2,203 nets of
the clock tree.

What leaves them out. The scan stitch runs before the spares exist. The
layout check's scan items, the scan flush, the clock report's count of
flops and the reading back of the constraints leave them out by their
prefix; the copies of the final and placed netlists that the equivalence
checks compare drop them by connectivity, as cells whose outputs drive
nothing kept, and stop if a kept cell reads a cell with the prefix. The
spare check proves, over every cell with the prefix, that its inputs are
tied and its outputs open, so that the prefix hides no cell of the
function. If you time the block flat with ``bellis_xsch.v``, your timer
lists the spare flops' pins as unclocked register pins or unconstrained
endpoints: ``make sdc-views`` left out 348 such pins in each mode (Run 11)
and found no other.

Reach (``make spares``, Run 11; Manhattan distances from centre to centre):

* No register lies farther than 19.06 um from a free spare flop: the
  farthest is ``u_enqueue.entry_dest[2][5][16]``, 19.06 um from
  ``spare_g147_flop_1``. The spare check holds this to at most 21 um.
* No free spare flop lies farther than 51.06 um from a leaf of the ungated
  clock, a buffer or inverter of the clock tree with no clock gate between
  it and the ``clk`` pin, whose output net reaches flop clock pins directly
  (331 of them): the farthest is ``spare_g000_flop_0``, 51.06 um from
  ``clkbuf_leaf_89_clk``. The spare check holds this to at most 57 um.

All 348 spare flops are free in Run 11. The plan estimates the cost of a
new net within this reach at a few picoseconds at SS against the 1,024 ps
period (Plan of bellis_xsch, section Spare cells); no such net has been
built or timed.

Using them in a metal-only change:

* Take the cells from a group near the logic that changes. Move each input
  that the change uses from its tie net to the logic's net, and join the
  output; leave every input that the change does not use on its tie net.
* A change that adds a register uses a spare ``SDFHx1`` and joins its
  ``CLK`` to a leaf of the ungated clock near it, never to a leaf behind a
  clock gate, whose clock stops when the gate's enable is low. Its output
  is ``QN``, inverted. Release 1.2 joined its register to the scan chain of
  a flop on the same leaf, ahead of that flop, and wrote the chain report
  anew; a register left on the tie-low net at ``SE`` and ``SI`` is on no
  chain, and the chains do not reach it.
* The spare ``BUFx2`` and ``BUFx4`` serve hold and slew repair by metal.
* Extract and time the changed layout again at SS and FF, in both modes,
  and read the clock again: a new clock load on a leaf moves the arrivals
  of that leaf's registers.
* The spare check (``make spares``) fails on a spare whose output drives
  a net, and the equivalence copies stop on one that the logic reads,
  unless the change lists the cell it took in the file that
  ``SPARES_USED`` names (each spare's former name and its name now), as
  release 1.2's stage does (``spares_used.txt``).

Release 1.2
-----------

Release 1.2 adds CTRL bit 2, ``LEAD_HOLD`` (Interface of bellis_xsch,
sections Registers and Lead hold), to release 1.1's layout by a change in
metal and vias alone (Plan of bellis_xsch, section Release 1.2). For the
chip:

* The outline, pins and pin order are release 1.1's: the abstract's
  outline and every pin equal release 1.1's (``make views-equal``), and no
  cell moved (sign-off ``frozen``). The abstract's obstructions follow the
  wiring and are not compared.
* The netlist has one register more, ``u_ahb.ctrl_lead_hold``, made from
  the spare flop ``spare_g103_flop_1``; 8 spare gates and one spare buffer
  joined the logic and keep their spare names. The hand-off netlist,
  SPEF, Liberty models, constraints, GDS and clock report are rebuilt
  from the changed layout.
* Scan: the new register stands on chain 12, ahead of
  ``u_ahb.ctrl_mode``; chain 12 has 1,842 flops, one more than in
  release 1.1, and the other 15 chains are unchanged, so a full shift
  takes one cycle more.
* Software: a write of CTRL with bit 2 set holds every lead pointer; on
  release 1.1 the bit reads 0.

Release 2.0: the speed grade at 1171.875 MHz
--------------------------------------------

Release 2.0 is one layout that serves two grades: 1171.875 MHz (0.853 ns,
a fabric speedup of 1.5) and 976.5625 MHz (1.024 ns), signed off under
``signoff/bellis_xsch_1172.toml`` and ``signoff/bellis_xsch.toml``. It
drops into release 1.2's place (Plan of bellis_xsch, section Release 2.0):

* Outline, pins and pin order are release 1.2's: sign-off ``frozen`` holds
  pins, pin order and outline to release 1.2's floorplan with pins, built
  from its commit, and passes with 0 changes (Run 14). The cells, the
  clock tree, the routing and the spare groups are new; the hand-off
  netlist, SPEF, models, constraints, GDS and clock report are this
  layout's.
* Function: every port and register edge is unchanged; CTRL.LEAD_HOLD is
  part of the RTL. The grade is supported at ``LA_DEPTH`` 2 and
  ``UC_ITERS`` 3 only, the values the block is built with.
* Budgets: outside the block the functional budgets are the same
  picoseconds at both grades (460, 410, 512 and 560 ps); inside, at
  0.853 ns, 363 ps are left for ``enq_``, 413 ps for ``egr_``, 311 ps for
  ``gnt_`` and 263 ps for ``ahb_`` (section Port budgets). The shift mode
  is the same at both grades.
* Port registers: each register that drives a ``gnt_`` or ``ahb_`` output
  alone, and each that is the one load of an ``ahb_`` input, stands at its
  pin (210 registers), so the wire to the chip's neighbour starts at the
  block's edge.
* Scan: 16 chains, restitched on this placement (section Test modes and
  scan chains gives the lengths of ``scan_chains.rpt``).
* Spare cells: 169 groups, each among the logic it serves (section Spare
  cells).
* Views: the constraints of each mode at each grade
  (``bellis_xsch_func_1172.sdc``, ``bellis_xsch_func_976.sdc``,
  ``bellis_xsch_shift.sdc``) and Liberty models at SS, TT and FF of each
  mode (``bellis_xsch_func_<corner>.lib``,
  ``bellis_xsch_shift_<corner>.lib``); a model holds no period, so one
  functional model serves both grades (section Timing models).
* Power and drop at each grade: section Power.

Release 2.1: power recovery at 1171.875 MHz
-------------------------------------------

Release 2.1 is release 2.0 at lower power (Plan of bellis_xsch, section
Release 2.1). For the chip nothing changes at the block's edge: die, pins,
pin order, ports, registers, their behaviour cycle for cycle, the port
budgets and the test modes are release 2.0's. Its layout is Run 21's
(runs/21_release_2_1.rst), final DEF SHA-256
``5ac20679d5a192be4e2cce46690d6f72e307afc5249d6b9f124dd20b35a225fe``; the
figures of this section are that layout's, those of release 2.0 are Run
17's rebuild of its layout.

* Each memory clock pin has its own clock gate beside the macro, opened by
  that port's access enable; the register file's read and write clocks
  are gated apart. In the clock report the memory clock pins are the
  macro pins, after their gates: 7.6 to 20.1 ps before the flop mean at
  SS, skew 66.7 ps over flops and memories and the latest clock pin at
  301.2 ps. In test mode every gate is open and the memory enables are
  held low, as before.
* The occupancy flags of the request builder and of each group load
  behind their own gates (64 more gates).
* Data cells with at least 30 ps of setup at SS were swapped from SLVT to
  LVT on the routed layout; the clock tree is as built.
* The hand-off views are rebuilt on this layout: GDS, netlist, LEF, SPEF,
  the Liberty models of both modes at SS, TT and FF, and the constraints
  of each mode at each grade; ``make model-check`` holds the models
  within its tolerance (Run 21).

Power by kind and by unit, from sign-off's power runs at TT on the bench's
workload (``scripts/power_report.py`` over each run's figures and
``power/instances.tsv``). The memories' line is split into the
specification's estimate, added to each instance whatever it does; the
kit's leakage; and the energy of the kit's views at the clock pins. Every
line but the last includes its cells' leakage.

================================================  =============  =============  =============  =============
Power by kind (mW)                                2.0, 0.853 ns  2.1, 0.853 ns  2.0, 1.024 ns  2.1, 1.024 ns
================================================  =============  =============  =============  =============
memories, the specification's estimate                    33.60          33.60          28.00          28.00
memories, leakage                                          3.09           3.09           3.09           3.09
memories, clock pins                                     100.93          21.45          84.17          17.89
memories, output nets                                      0.07           0.06           0.05           0.05
clock network                                             11.08          10.32           9.26           8.62
registers                                                 20.42          16.84          17.03          14.05
combinational                                              9.62           9.67           8.06           8.09
total                                                    178.81          95.03         149.67          79.79
leakage of the standard cells (within the above)           0.33           0.29           0.33           0.29
================================================  =============  =============  =============  =============

==============================  =============  =============  =============  =============
Logic power by unit (mW)        2.0, 0.853 ns  2.1, 0.853 ns  2.0, 1.024 ns  2.1, 1.024 ns
==============================  =============  =============  =============  =============
g_group[*].u_group                      13.34          12.16          11.13          10.15
clock tree and memory branches          10.69           9.75           8.93           8.14
u_enqueue                                4.30           4.28           3.59           3.57
top (ports, repair buffers)              3.90           3.92           3.27           3.27
u_match                                  3.31           3.61           2.78           3.03
u_request                                3.46           0.95           2.88           0.79
u_grant                                  0.77           0.74           0.64           0.62
hold buffers                             0.58           0.66           0.48           0.55
g_window[*].u_window                     0.43           0.42           0.36           0.36
u_ahb                                    0.28           0.27           0.23           0.22
u_budget                                 0.04           0.04           0.03           0.03
u_slot                                   0.02           0.02           0.02           0.02
u_reset                                  0.00           0.00           0.00           0.00
spare cells                              0.00           0.00           0.00           0.00
fill and taps                            0.00           0.00           0.00           0.00
==============================  =============  =============  =============  =============

The memories' gain is by the kit's views, which charge every clock edge
the same, enabled or not. A compiled SRAM draws most of its energy per
access and little when idle, so in silicon the gain of the memory gates
would be smaller than these tables show, and the release 2.0 figures
would have been lower too. Plan your supply for the figures of this
section as estimates.

Release 2.2: the lead rule and the checks in shift mode
-------------------------------------------------------

Release 2.2 changes which output leads the multicast pass and stops the
RTL's assertions in shift mode (Plan of bellis_xsch, section Release 2.2).
Die, pins, pin order, ports, registers, their edges, the port budgets and
the test modes are release 2.1's. Its layout is a new run of the flow in
that frozen floorplan: Run 22 (runs/22_release_2_2.rst), final DEF SHA-256
``fac0e06064afc1dbb15fd8c5f2f95ef5747c15e4851d84e46d7e673c93d219da``; the figures of this section are that layout's.

* Multicast grants. In priority mode every slot's lead comes from one
  rotating pointer per position, as in the published algorithm; in budget
  mode the slots that start a frame rotate a pointer of their own
  (Interface of bellis_xsch, sections Matching and Budgets and frames).
  No frame start loads a pointer, and the frame lead counter of release
  2.1 is gone. For the same traffic, the multicast grants differ from
  release 2.1's, and with them the unicast grants, which take what the
  multicast pass leaves free, and the budgets, which the multicast copies
  spend; every port and register edge is as before.
* Software. ``CTRL.LEAD_HOLD`` holds both pointers of every position; in
  budget mode the held leads are two, one for the slots that start a
  frame and one for the others (section Lead hold of the interface).
* Test. Leave shift mode under reset, with ``rst_n`` sampled low at two
  edges or more before ``test_mode`` falls (section Test modes and scan
  chains above). The assertions of the RTL are off while ``test_mode`` is
  1; no synthesized logic changed for it.
* The hand-off views are rebuilt on this layout: GDS, netlist, LEF, SPEF,
  the Liberty models of both modes at SS, TT and FF, and the constraints
  of each mode at each grade; the scan chains are stitched again on its
  placement (``scan_chains.rpt``): 29,452 flops, chains 0, 4, 8 and 12 of 1,840 flops and the other twelve of 1,841, so twelve chains deliver their input inverted.
* Figures (Run 22, sign-off at 1171.875 MHz): power 93.61 mW at TT on
  the workload (release 2.1: 95.03 mW), of which the memories 57.98 mW;
  setup +24.7 ps at SS, hold +8.3 ps at FF; static drop 1.16% on VSS and
  0.87% on VDD; clock skew 49.3 ps and latest clock pin 272.3 ps at SS by
  the clock report. At 976.5625 MHz: 78.61 mW (release 2.1:
  79.79 mW), setup +195.7 ps at SS.

Release 2.3: override marks in the lead rule
--------------------------------------------

Release 2.3 changes how the lead pointers step in budget mode (Plan of
bellis_xsch, section Release 2.3). Die, pins, pin order, ports,
registers, their edges, the port budgets and the test modes are release
2.2's. Its layout is a new run of the flow in that frozen floorplan: Run
23 (runs/23_release_2_3.rst), final DEF SHA-256 ``68fa0e983d2021d1cc6d4a4784094d7a62bb3c9e469da820da626670f3620390``; the figures of
this section are that layout's.

* Multicast grants in budget mode. Each output keeps an override mark,
  set when the lead's input takes it in place of its own choice; every
  step of a lead or frame lead pointer in budget mode goes to the first
  marked output after the lead (interface of release 2.3, section
  Matching). While it is the only marked output, an output whose budget
  another output's lead spent leads at its next pass from a pointer that
  stepped after the override (after at most 2D - 1 more overrides), also
  where no frame start runs or the output is not ready at the frame
  starts. With two outputs overridden in turn, one of them can be passed
  over at every step and never lead (design review, finding LT6, and
  section Release 2.4 below). For the same traffic in budget mode the
  multicast grants differ from release 2.2's wherever an output was
  overridden, and with them the unicast grants and the budgets; in
  priority mode, and in budget mode while no output has been overridden,
  they are release 2.2's. Every port and register edge is as before.
* Software. ``CTRL.LEAD_HOLD`` holds the pointers but not the marks, so
  the first steps after the hold read the marks of the held passes; marks
  left by priority mode are read by the first steps in budget mode (section
  Lead hold of the interface).
* Open: traffic timed to the slot, with an output's readiness or budget
  locked to the pointers, can still keep one overridden output from
  leading (design review, finding LT6), as it can under the published
  algorithm's single rotation in priority mode.
* The hand-off views are rebuilt on this layout: GDS, netlist, LEF, SPEF,
  the Liberty models of both modes at SS, TT and FF, and the constraints
  of each mode at each grade; the scan chains are stitched again on its
  placement (``scan_chains.rpt``).
* Figures (Run 23, sign-off at 1171.875 MHz): power 94.16 mW at TT on
  the workload (release 2.2: 93.61 mW), of which the memories 57.99 mW;
  setup +32.5 ps at SS, hold +5.0 ps at FF; static drop 1.11% on VSS and
  0.87% on VDD; clock skew 55.0 ps and latest clock pin 290.8 ps at SS by
  the clock report. At 976.5625 MHz: 79.07 mW (release 2.2: 78.61 mW),
  setup +203.5 ps at SS. The scan chains hold 29,493 flops: chains 3,
  6, 9, 12 and 15 of 1,844 flops and the other eleven of 1,843, which
  deliver their input inverted.

Release 2.4: the turn pointer in the lead rule
----------------------------------------------

Release 2.4 changes which output leads a multicast pass in budget mode
(Plan of bellis_xsch, section Release 2.4). Die, pins, pin order, ports,
registers, their edges, the port budgets and the test modes are release
2.3's. Its layout is a new run of the flow in that frozen floorplan: Run
24 (runs/24_release_2_4.rst), final DEF SHA-256
``98941ccee0e52eb0a051a4de093e2757d94e01fa3bfe8ca2cbd5239715444a40``; the
figures of this section are that layout's.

* Multicast grants in budget mode. One marked output at a time has the
  turn: in budget mode it leads every pass in which it takes part, and the
  turn moves on when its mark clears or at the second frame start after it
  came (Interface of bellis_xsch, section Matching). Every other pass
  steps its lead or frame lead pointer to one past the lead, as in
  priority mode. An overridden output that takes part in a pass in every
  frame now leads or takes its own choice before the 63rd frame start,
  and a lone marked output from the next slot on, also where no frame
  start runs, the output is not ready at the frame starts, or two outputs
  are overridden in turn (design review, row LU1). For the same traffic
  in budget mode the multicast grants differ from release 2.3's wherever
  an output was overridden, and with them the unicast grants and the
  budgets; in priority mode they are release 2.3's. Every port and
  register edge is as before.
* Software. ``CTRL.LEAD_HOLD`` holds the lead and frame lead pointers but
  not the turn: in budget mode the output with the turn still leads the
  passes in which it takes part while the bit is 1 (section Lead hold of
  the interface). Marks and the turn change in priority mode too, so the
  first slots in budget mode after a MODE change can give the turn to an
  output that priority mode marked.
* The hand-off views are rebuilt on this layout: GDS, netlist, LEF, SPEF,
  the Liberty models of both modes at SS, TT and FF, and the constraints
  of each mode at each grade; the scan chains are stitched again on its
  placement (``scan_chains.rpt``): 29,531 flops in 16 chains of 1,845 and
  1,846 flops.
* Clock (Run 24, ``make clock``): skew 78.8 ps at SS over flops and
  memory clock pins against the target of 80 ps (release 2.3: 55.0 ps),
  latest clock pin 316.0 ps at SS, port registers -19.9 to +26.8 ps from
  the flop mean of 272.9 ps. The mean arrival at the flops is 272.9,
  212.9 and 181.1 ps at SS, TT and FF; the timing models carry it.
* Figures (Run 24, sign-off at 1171.875 MHz): power 95.48 mW at TT on
  the workload (release 2.3: 94.16 mW), of which the memories 58.00 mW;
  setup +21.0 ps at SS (from ``scan_in[12]``), hold +3.8 ps at FF;
  static drop 1.36% on VSS and 0.85% on VDD; port registers within 28.2
  ps of the flop mean by sign-off's ``clocks``. At 976.5625 MHz: 80.18 mW
  (release 2.3: 79.07 mW), setup +192.0 ps at SS.

Port budgets
------------

The budgets come from the locked sign-off limits and the constraints of each
mode. "Outside" is the time that the chip may take, counted from the mean
clock arrival at the block's registers, the same picoseconds at both
grades. The last two columns are what that leaves inside the block after
the 30 ps setup uncertainty at 1.024 ns and at 0.853 ns.

.. list-table::
   :header-rows: 1
   :widths: 28 8 12 16 14 11 11

   * - Ports
     - Mode
     - Direction
     - Outside, at most
     - Outside, at least
     - Inside, 1.024 ns
     - Inside, 0.853 ns
   * - ``enq_*``
     - func
     - in
     - 460 ps
     - 0 ps
     - 534 ps
     - 363 ps
   * - ``egr_ready``
     - func
     - in
     - 410 ps
     - 0 ps
     - 584 ps
     - 413 ps
   * - ``gnt_*`` (beats and drop lanes)
     - func
     - out
     - 512 ps
     - 0 ps
     - 482 ps
     - 311 ps
   * - ``ahb_*`` inputs, ``rst_n``, ``scan_in``
     - func
     - in
     - 560 ps
     - 0 ps
     - 434 ps
     - 263 ps
   * - ``ahb_*`` outputs, ``scan_out``
     - func
     - out
     - 560 ps
     - 0 ps
     - 434 ps
     - 263 ps
   * - ``scan_en``, ``test_mode``
     - func
     - in
     - held by case analysis
     - held by case analysis
     -
     -
   * - every port
     - shift
     - in, out
     - 4.0 ns of 10 ns
     - 0 ps
     - 5.97 ns
     - 5.97 ns

Every input is driven by a ``BUFx2_ASAP7_75t_R`` in the constraints, and every
output is loaded with 4 fF. Keep the chip's drivers at least that strong and
its loads no larger. Every input except ``clk`` and the scan ports goes into
a register at the pin, and every ``gnt_`` and ``ahb_`` output comes straight
from a register. The ``ahb_hreadyout`` register also sees ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` through one gate.

On the release layout of 2.0, Run 15 (propagated clocks, extracted wires,
the flow's own timing in the functional mode at 0.853 ns,
``final_outputs.rpt``), the margins left to the budgets above are these;
at 1.024 ns every setup margin is 171 ps larger and every hold margin the
same:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Outputs
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - ``gnt_`` (beats and drop lanes)
     - +107.9 ps
     - +74.8 ps
     - +211.1 ps
     - +26.4 ps
   * - ``ahb_`` outputs
     - +76.5 ps
     - +76.0 ps
     - +170.2 ps
     - +26.3 ps

The registers of these outputs, and of the ``ahb_`` inputs, stand at their
pins (section Release 2.0). Over all paths of the block, inputs into their
port registers included, the same timing gives setup +4.3 ps and hold +6.6
ps at SS, setup +139.5 ps and hold +3.9 ps at FF (Run 15,
``final_summary.rpt``). The worst setup path at SS lies inside
``u_match``, from ``column_index[50]`` to ``accept_pointer[61]`` (the
grant-accept-mask loop), and no other unit's worst setup slack is as small
(``u_enqueue`` +29.6 ps, ``final_unit_slack.rpt``). The worst hold paths
at SS and FF lie inside ``u_match``, from a ``column_index`` register to a
commit row's ``taken_set``; the worst setup path at FF is the
``scan_out[13]`` output. Release 1.1's layout (Run 11, at 1.024 ns) gave
the ``gnt_`` outputs +118.9 ps and the ``ahb_`` outputs +121.6 ps of setup
at SS, with its registers where their logic pulled them. The sign-off
timing of the release layout at both grades is in runs/16_release_2_0.rst
and the README's table of targets: setup +17.0 ps at SS at 0.853 ns and
+188.0 ps at 1.024 ns, outputs +74.2 and +245.2 ps, hold +8.3 ps at SS
and +4.1 ps at FF (Run 16, sign-off ``slack``).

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
       first ``VSS`` strap spans x = 6.76 to 8.36 um (Runs 09 and 11, LEF
       abstract)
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
     - At 976.5625 MHz: 1.5 mW per ``fakeram_256x64`` (8 of them), 1.0 mW
       per ``fakeram7_256x32`` (8) and per ``fakeregfile_128x64`` (8), 28
       mW in all, the specification's estimates; at 1171.875 MHz the same
       scaled with the clock, 1.8 and 1.2 mW (33.6 mW in all)
   * - Power
     - Release 2.1 (Run 21, sign-off): 95.0 mW at TT on the bench's
       workload with the clock at 0.853 ns, 58.2 mW of it in the memories;
       79.8 mW with the clock at 1.024 ns (section Release 2.1). Release
       2.0 (Run 16, sign-off): 178.8 mW at TT on the bench's
       workload with the clock at 0.853 ns, 137.7 mW of it in the
       memories; 149.7 mW with the clock at 1.024 ns, 115.3 mW in the
       memories. Release 1.1's layout, Run 11: 149.3 mW at TT on the bench's workload,
       115.3 mW of it in the memories (sign-off). Release 1.0's layout, Run 09: 149.5 mW at TT
       on the same workload, 115.3 mW of it in the memories (sign-off);
       Run 08: 148.1 mW, 115.3 mW of it in the memories
   * - Static drop limit
     - At most 3% on each rail, measured from the block's M9 supply pins
   * - Static drop
     - Release 2.1 (Run 21, sign-off): at 1171.875 MHz 1.31% on VSS (9.2
       mV, at a write clock gate of tile 6's register file) and 0.88% on
       VDD; at 976.5625 MHz 1.10%. Release 2.0 (Run 16, sign-off): at 1171.875 MHz 1.95% on VDD (13.6
       mV, at the register file of tile 6) and 1.93% on VSS (13.5 mV, at
       the register file of tile 1); at 976.5625 MHz 1.63% on VDD (11.4
       mV) and 1.62% on VSS (11.3 mV), at the same places. Release 1.1's
       layout, Run 11:
       1.63% on VDD (11.4 mV, at the register file of tile 6) and 1.61%
       on VSS (11.3 mV, at the register file of tile 1), by sign-off. Release 1.0's layout, Run 09: 1.63% on VDD
       (11.4 mV, at the register file of tile 6) and 1.61% on VSS (11.3
       mV, at the register file of tile 1). Run 08's older grid read 2.82%
       on VDD and 2.76% on VSS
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
simulated without cell delays, at 1.024 ns in the functional mode, and
for the faster grade the same run with the clock at 0.853 ns
(``+period_ns=0.853``; sign-off measured the clock at 0.854 ns): about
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
  release layout (Run 11, ``final_memory_paths.rpt``) the worst of them are
  +201.8 ps of setup into the register files at SS and +14.7 ps of hold
  into the 256 x 32 stores (``fakeram7_256x32``) and into the register
  files at FF; on release 1.0's layout (Run 09) they were +203.8 ps and
  +14.6 ps, the latter into the 256 x 32 stores.
* The same arcs in the block's Liberty views of both modes
  (``bellis_xsch_func_ss.lib``, ``bellis_xsch_shift_ss.lib`` and their TT
  and FF files).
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
written. The release layout's views are those of Run 11 (release 1.1),
but for the timing models, the SPEF and the constraints, which are named
by mode and grade since release 2.0: their rows give Run 13, ``make
views`` on its final layout, built at 0.853 ns (1171.875 MHz), and
the checks of those views. ``make views`` took 139 s with 4 threads in Run
14: about 20 s for each corner's functional session with the extraction,
15 s for its shift session, and about 1 s for each correction and each
constraints view.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - View
     - Made by
     - State
   * - GDS ``bellis_xsch.gds``
     - ``make gds``, ``make handoff``
     - Built (Run 11) from the final DEF with the kit's cell layouts; the
       kit has no layout of the three memories, which stay empty cells of
       their LEF outline
   * - Netlist ``bellis_xsch.v``
     - ``make views``
     - Built (Run 11): the final netlist, scan chains stitched, with the
       3,132 spare cells and their tie nets, without the decap, filler and
       tap cells
   * - LEF abstract ``bellis_xsch.lef``
     - ``make views``
     - Built (Run 11): the 354.780 x 177.390 um outline, the signal pins on
       M5 at the die edge, the M9 supply pins; blocked on M1 to M7 over
       the whole die and on M8 over the block's M8 straps, with M9 open
       but for the supply pins. ``make views-check`` holds it to the final
       DEF and to ``flow/pin_order.txt``, and ``make views-fault`` shows
       that check failing on damaged copies. ``make views-check`` passed
       its 8 items on Run 11; both run in ``make signoff``, whose recorded
       run passed both: 8 of 8 items, and each of the 8
       damaged copies failed under its item (runs/11_own_checks.txt)
   * - Liberty timing models of the functional mode,
       ``bellis_xsch_func_ss.lib``, ``_tt.lib``, ``_ff.lib``, for both
       grades, and of the scan shift mode, ``bellis_xsch_shift_ss.lib``,
       ``_tt.lib``, ``_ff.lib``
     - ``make views``; judged by ``make model-check``
     - Built (Run 13), each corner and mode in a session of its own, on the
       corner's SPEF below, from the constraints without the input driving
       cell, so that the top adds its own, and corrected at the pins for
       the limits' port driver (section Timing models). The functional
       models are written under the 1171.875 MHz constraints; a model
       holds no clock period, and the model check holds them to flat
       timing at 0.853 and at 1.024 ns
   * - SPEF ``bellis_xsch_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - ``make views``
     - Built (Run 13) by each corner's functional session, of the routed
       wires with coupling; the corner's shift session reads the written
       file. The three files carry the same resistances and capacitances:
       the kit's extraction rules hold one RC model, which serves every
       corner
   * - Constraints ``bellis_xsch_func_1172.sdc`` (functional mode, 0.853
       ns), ``bellis_xsch_func_976.sdc`` (functional mode, 1.024 ns),
       ``bellis_xsch_shift.sdc`` (scan shift, 10 ns, the same at both
       grades)
     - ``make views``; judged by ``make sdc-views``
     - Built (Run 13): each view self-contained, as the timer holds it on
       the final netlist, every port budget a number against ``clk``
       (sources ``constraints/bellis_xsch_1172_func.sdc``,
       ``constraints/bellis_xsch_func.sdc`` and
       ``constraints/bellis_xsch_shift.sdc``); each header names its mode,
       period and grade
   * - Clock report ``bellis_xsch_clock.rpt``
     - ``make handoff``; judged by ``make clock``
     - Built (Run 11): insertion and skew at SS, TT and FF for the flops,
       each memory group and macro type, and the port registers (section
       Clock)
   * - Final database and DEF, ``final.odb`` and ``final.def``, in
       ``build/flow/results``
     - ``make final``
     - Built (Run 11): routed with no violation, decap and fill, the spare
       cells fixed in place
   * - Equivalence of the synthesized netlist with the RTL
     - ``make equiv``
     - EQUIVALENT (Run 04), with the 24 memories compared at their pins;
       Run 11 reuses that synthesized netlist unchanged
   * - Equivalence of the final netlist with the synthesized one
     - ``make equiv-final``
     - In the functional mode, every register paired by name, the
       unconnected spare cells dropped from the copy of the final netlist.
       Release 1.0.1 (Run 10, in ``make signoff``): proved, and failing,
       as it must, with a decided difference that names the damaged
       registers on each of its damaged copies. Run 11, in the recorded
       run of ``make signoff``: both jobs EQUIVALENT with 29,841 registers
       paired and the 3,132 spare cells dropped; on the damaged copies:
       every job NOT-EQUIVALENT, naming the damaged registers
       (tools/equiv_final_runs.txt); sign-off's own ``equiv``:
       6 of 6 items, 29,445 of 29,445 registers' next states proved
   * - Full sign-off
     - ``make signoff``
     - Release 2.0 (Run 16): SIGNOFF PASS in the recorded runs of ``make
       signoff`` under both configurations (29 checks at 1171.875 MHz, 28
       at 976.5625 MHz; runs/16_signoff_excerpt.txt), and SIGNOFF PASS, 30
       checks, with the release bars under the faster grade's
       configuration (``runs/signoff_excerpt.txt``). Release 1.1 (Run 11):
       SIGNOFF PASS, 28 checks, in the recorded run of ``make signoff``,
       and SIGNOFF PASS, 29 checks, with the release bars. Release 1.0.1: SIGNOFF PASS in
       the recorded run of ``make signoff`` and with the release bars (Run
       10; runs/10_release_1_0_1.rst)

Timing models
-------------

The Liberty models hold the block's ports, their capacitance, setup and
hold checks of every input against the rising edge of ``clk``, and early
and late clock-to-output arcs of every output, each over the slew at
``clk`` and the load. There is one set of models for each mode, each at
SS, TT and FF:

* ``bellis_xsch_func_ss.lib``, ``_tt.lib`` and ``_ff.lib`` (libraries
  ``bellis_xsch_func_ss`` and so on): the functional mode, ``scan_en`` and
  ``test_mode`` at 0, for both grades. A Liberty model holds no clock
  period, so the one functional model serves 1171.875 and 976.5625 MHz; it
  is written under the 1171.875 MHz constraints, and the same model was
  written byte for byte under the 976.5625 MHz ones (Run 13, trial sessions
  outside ``make``, at each corner).
* ``bellis_xsch_shift_ss.lib``, ``_tt.lib`` and ``_ff.lib``: the scan shift
  mode, ``scan_en`` and ``test_mode`` at 1, the same at both grades. Time
  the scan connections with it: ``scan_in`` to the chains and the chains to
  ``scan_out``. Its other inputs hold checks too, as flat timing does: with
  ``scan_en`` held at 1 the timer still checks the data pins of the scan
  flops, which the kit's library conditions on ``scan_en``; they are the
  functional mode's checks, and at the shift budgets they hold with more
  than 5.7 ns of setup slack.

A model is of its mode alone: its arcs were computed with ``scan_en`` and
``test_mode`` held, so time each mode with its own model, with the same
two ports held as the model's mode holds them.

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
  8 ps for hold, in both modes);
* a ``BUFx2_ASAP7_75t_R`` or its equal at every input and at ``clk``, and
  at most 4 fF on each output, as the limits' port driver and load;
* the mode's clock period (0.853 or 1.024 ns in the functional mode, 10 ns
  in the shift mode) and its case analysis on ``scan_en`` and
  ``test_mode``;
* the budgets of section Port budgets in the functional mode, 4,000 ps at
  every port in the shift mode, counted from the clock edge at the
  block's ``clk`` pin plus the block's mean clock arrival at its flops
  (the clock report of Run 13: 251.6, 194.5 and 164.2 ps at SS, TT and
  FF).

The top's timer sees each input pin as a lumped capacitance, while inside
the block the wire's resistance shields part of it from the driver; with a
``BUFx2_ASAP7_75t_R`` that made the model read up to 3.6 ps better hold at
the longest input net than flat timing on Run 10's views. The views step
measures this with that driver at every port, in each mode at the mode's
period, and moves the model's arcs where the model read the more
optimistic (Plan of bellis_xsch, section Timing models). On Run 13's views
it moved hold checks up by at most 1.35, 1.58 and 1.71 ps at SS, TT and FF
(``ahb_haddr[6]``), early clock-to-output tables down by at most 0.08,
0.08 and 0.10 ps, and setup checks up by at most 0.06 ps (``scan_in[15]``
at FF); 513, 245 and 545 tables in the functional models, 513, 244 and 546
in the shift models (``views_pins_func_ss.log``, ``views_pins_shift_ss.log``
and so on).

Under the conditions above (Run 13, ``make model-check``, 144 of 144 items
in 68 s with 4 threads), the models agree with flat timing of
``bellis_xsch.v`` with the corner's SPEF at every port group and corner:
the functional models at 853 ps and at 1024 ps, the shift models at 10 ns.
They are never more optimistic (at most 0.0006 ps in the functional mode
and 0.0010 ps in the shift mode, below the comparison's resolution of
0.001 and 0.0018 ps) and at most 1.2 ps more pessimistic (the setup check
of ``ahb_haddr[6]``: 0.9, 1.2 and 1.2 ps at SS, TT and FF, in each mode),
against the plan's tolerance of 5 ps. In the shift mode every scan port is
timed on both sides, and every other port but ``scan_en``, ``test_mode``
and the unread ``ahb_htrans[0]`` is timed too. At 1024 ps every functional
setup slack is 171.0 ps above the one at 853 ps, flat and by the model
alike, and every hold slack is the same:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Functional mode at 853 ps: worst slack, flat / model (ps), Run 13
     - Setup, SS
     - Hold, SS
     - Setup, TT
     - Hold, TT
     - Setup, FF
     - Hold, FF
   * - ``enq_`` inputs
     - 170.9 / 170.8
     - 46.7 / 46.7
     - 234.7 / 234.7
     - 27.5 / 27.5
     - 269.1 / 269.1
     - 14.7 / 14.6
   * - ``egr_`` inputs
     - 234.0 / 233.9
     - 51.4 / 51.4
     - 294.1 / 294.0
     - 30.1 / 30.1
     - 324.6 / 324.6
     - 17.7 / 17.7
   * - ``ahb_`` inputs
     - 85.4 / 85.3
     - 43.1 / 43.1
     - 134.0 / 133.9
     - 32.6 / 32.6
     - 160.5 / 160.4
     - 20.0 / 19.9
   * - ``rst_n``, ``scan_in``
     - 78.1 / 78.0
     - 27.9 / 27.9
     - 130.7 / 130.7
     - 22.6 / 22.6
     - 157.2 / 157.2
     - 16.6 / 16.6
   * - ``gnt_`` outputs
     - 58.9 / 58.4
     - 97.6 / 97.6
     - 138.0 / 137.6
     - 60.6 / 60.6
     - 179.0 / 178.9
     - 39.0 / 39.0
   * - ``ahb_`` outputs
     - 54.8 / 54.2
     - 92.5 / 92.5
     - 111.1 / 110.7
     - 59.5 / 59.5
     - 142.4 / 142.0
     - 38.9 / 38.9
   * - ``scan_out``
     - 57.1 / 56.6
     - 93.1 / 93.1
     - 116.4 / 116.0
     - 59.6 / 59.6
     - 149.6 / 149.3
     - 38.8 / 38.8

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Shift mode at 10 ns: worst slack, flat / model (ps), Run 13
     - Setup, SS
     - Hold, SS
     - Setup, TT
     - Hold, TT
     - Setup, FF
     - Hold, FF
   * - ``scan_in``
     - 5785.1 / 5785.0
     - 27.9 / 27.9
     - 5837.7 / 5837.7
     - 22.6 / 22.6
     - 5864.2 / 5864.2
     - 16.6 / 16.6
   * - ``scan_out``
     - 5764.1 / 5763.6
     - 93.1 / 93.1
     - 5823.4 / 5823.0
     - 59.6 / 59.6
     - 5856.6 / 5856.3
     - 38.8 / 38.8

In the shift mode the other ports read as in the functional mode in hold
(the same checks; ``rst_n`` 60.2 ps at SS in both) and above 5.7 ns in
setup, flat and model within the same bounds. These slacks are under the top's constraints above, whose
budgets count from the mean arrival at the flops; sign-off's own port
timing counts them from a register at that mean and reads a little
differently. The mean clock arrival at the 390 port registers, from the
top's ``clk`` port through its driver, is 248.5, 192.3 and 162.6 ps (Run
14, the same in both modes), as the clock report gives (248.5, 192.2 and
162.6 ps). ``make model-fault`` (Run 13, 3 s) damages one clock-to-output
arc of each mode's SS model by 20 ps: the check failed the functional
model at ``ahb_hreadyout`` and the shift model at ``scan_out[15]``, 20.5
ps optimistic in setup and 19.0 and 19.2 ps pessimistic in hold, naming
the port each time.

With a stronger driver the correction is not exact: with a
``BUFx4f_ASAP7_75t_R`` at every input the models read up to 0.6 ps better
hold and 0.1 ps better setup than flat timing (Run 10's views; not repeated
on Run 11's or Run 13's). Where a top drives the block's inputs otherwise,
add 1 ps to its hold uncertainty at the block's inputs, or time the block
flat with ``bellis_xsch.v`` and the SPEF.

The 1.0 release notes said that the models read up to 58 ps optimistic
(``clk`` to ``gnt_input[5]``: 562.3 ps in the model against 599.4 ps flat,
on Run 08's views). That reading set a model arc, which holds no derate,
beside a flat path that held the 5% derate and the clock pin's driver.
Timed as above, the 1.0 models of release 1.0's layout read ``clk`` to
``gnt_input[5]`` at 543.2 ps late against 542.7 ps flat at SS, and agreed
within -3.2 and +3.6 ps at every port group.

The constraints views, ``bellis_xsch_func_1172.sdc`` (functional mode at
0.853 ns), ``bellis_xsch_func_976.sdc`` (functional mode at 1.024 ns) and
``bellis_xsch_shift.sdc`` (shift mode at 10 ns, the same at both grades),
are the block's own as the timer holds them: the block's clock,
uncertainty, derates, driver and loads, and every port budget as a number
against ``clk``. They serve to time the block flat; they are not the top's
constraints for the model. ``make sdc-views`` read each of them back alone
on ``bellis_xsch.v`` with the SS SPEF (Run 13, 13 s): one clock, of 853,
1024 and 10,000 ps as each view's grade asks, all 397 ports but ``clk``
with a minimum and a maximum budget (``enq_`` 460 ps, ``egr_`` 410 ps,
``gnt_`` 512 ps, ``ahb_``, control and scan ports 560 ps in both
functional views; 4,000 ps on every port in shift; 0 ps minimum), and no
unconstrained or unclocked endpoint but the 356 pins of the spare flops
(section Spare cells). A copy of ``bellis_xsch_func_1172.sdc`` without the
budgets of ``enq_valid[0]`` failed that reading, with 396 of 397 ports
budgeted and ``u_enqueue.port_valid[0]`` unconstrained, while the other
two views passed beside it (Run 13, ``make sdc-views-fault``; Run 11 and
Run 10 failed the copy of their one functional view alike).

Not built yet
-------------

* A timing mode for scan capture, test patterns and any memory test.
* A proof of the scan mode: the layout netlist is proved equal to the
  synthesized one with ``scan_en`` and ``test_mode`` at 0; the chains are
  only shifted in simulation.
* Any change made with the spare cells: no ECO has been made on this
  layout, and the flow has no ECO step. As built, the spare check and the
  equivalence copies stop on a spare joined to the logic (section Spare
  cells).

The synthesized count of 122,242 standard cells (Run 09's synthesis, reused
by Run 11, with the clock gating of banks of 8 bits or more; 121,868 in Runs
04 to 08) is the planned size: the Plan of bellis_xsch, section Sizes and
margins, gives the count by unit and why it is far above the
specification's estimate of about 50,000. The sign-off limits' setting of
100,000 cells is not a plan but a figure at twice that estimate, and the
size check allows 150,000 against it; the release layout holds 148,557
logic cells, 3,132 of them spare cells (Run 11, ``final_summary.rpt``);
release 1.0's layout held 146,518 (Run 09).
