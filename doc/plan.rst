Plan of bellis_xsch
===================

bellis_xsch is the unicast and multicast crossbar scheduler of one 32-port
fabric pipe. Each pipe switches 32 ports of 100GE as 256-byte cells with 1.25x
fabric speedup, so a cell slot is 16.384 ns, or 16 cycles of the 1.024 ns
fabric clock. In every slot the block computes one matching of inputs to
outputs. A multicast pass with fanout splitting, a rotating lead output and a
look-ahead window comes first. At least three iterations of iSLIP then match
the inputs and outputs left over. The block is built flat in asap7 from about
130,000 standard cells and 24 SRAM macros.

The ports, the registers and their timing are those of the Interface of
bellis_xsch, and nothing here overrides it. This plan tells you how the RTL
builds that behaviour, so that you can read it, change it and lay it out.
Every measured figure names the run that made it.

Method
------

The multicast pass follows the look-ahead scheduler of Traffic Management for
Next Generation Transport Networks, Section 4.4. Outputs submit their choices,
one output dictates in rotation, and the others take their own decision where
the dictator's input does not claim them. Cells behind the head of the window
take part in order. A cell served to part of its fanout keeps its residue in
place. The budgeted share is a weighted round-robin over frames in the manner
of Scheduling Real-Time Messages in Packet-Switched Networks, Chapter 4. Each
output's multicast copies are capped per frame by a weight, and class 3 is
exempt.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Range
     - Meaning
   * - ``LA_DEPTH`` (D)
     - 2
     - 2, 3
     - Multicast cells per input window, head cell included
   * - ``UC_ITERS`` (U)
     - 3
     - 3 up to (15 - 3D) / 2
     - Unicast iterations

The staging schedule needs D of at least 2. At D = 1 the commit would fall at
edge +4, the edge at which the last staged cell of the previous slot lands.
The bench and every layout run use the defaults. Run 06 also synthesized
D = 3 (136,325 cells against 121,892 at D = 2, memories included).

Sizes and margins
-----------------

These are the main sizes of the block. Each is derived once here, and the rest
of the plan refers to this section. The outline has changed to a 2:1 die since
Run 08; the release layout of that outline is Run 09 (layout of commit
19fcbda), and its figures below are named so.

Planned size
~~~~~~~~~~~~

The specification estimated the block at about 50,000 standard cells, and the
first floorplan of the plan at about 8,200 um2 of cells with about 15,000 scan
flops at D = 2. The planned size is instead the count of synthesis. The first
synthesis of the whole RTL (Run 02) gave 129,646 cells with 29,274 registers.
The frozen RTL, with clock gating in synthesis (Run 04, the same netlist in
Runs 06 and 08), gives 121,868 standard cells of 17,178.6 um2 by their LEF
outlines, with 29,445 flops and 617 clock gates, and the outline rests on it.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - Unit
     - Cells, Run 02
     - Cells, frozen RTL
     - Area (um2), frozen RTL
     - Flops, frozen RTL
     - Clock gates, frozen RTL
   * - ``g_group[g].u_group``, each of 8
     - 4,472
     - 4,510
     - 633.2
     - 1,162
     - 17
   * - ``g_window[i].u_window``, each of 32
     - 490 to 510
     - 458 to 487
     - 77.7 to 78.9
     - 170
     - 4
   * - ``u_match``
     - 29,221
     - 27,366
     - 3,207.9
     - 2,977
     - 198
   * - ``u_request``
     - 20,868
     - 20,860
     - 2,865.8
     - 5,297
     - 1
   * - ``u_enqueue``
     - 17,264
     - 12,796
     - 2,295.6
     - 4,544
     - 64
   * - ``u_grant``
     - 4,578
     - 4,083
     - 594.2
     - 937
     - 35
   * - ``u_ahb``
     - 2,752
     - 2,329
     - 366.2
     - 655
     - 51
   * - ``u_budget``
     - 1,407
     - 1,406
     - 187.0
     - 294
     - 4
   * - top-level glue, ``u_slot``, ``u_reset``
     - 1,912
     - 1,820
     - 89.8
     - 5
     - 0
   * - total
     - 129,646
     - 121,868
     - 17,178.6
     - 29,445
     - 617

The frozen figures are those of the floorplan report of Run 08 (cells, area,
and registers with the clock gates among them); flops and gates were told
apart by a count of cell types in the synthesized netlist of that run.

The count and the estimate differ for three reasons:

* The plan keeps in flops much that the estimate did not count: the eight
  enqueue FIFOs of eight entries and the per-input counts (``u_enqueue``),
  the 2,048 VOQ occupancy flags and the request snapshot (``u_request``),
  the 32 windows of D cells and a staged cell, and in each group the 256-bit
  free bitmap and the pipeline words that forwarding reads. That makes
  29,445 flops, about twice the 15,000 of the estimate.
* The kit's flops give only an inverted output (QN). In the Run 08 netlist
  16,355 flops are read through an inverter (10,689 of them through an
  inverter alone), so the flops and their inverters come to about 45,800
  cells before any logic.
* Enabled registers that synthesis does not gate keep a hold multiplexer on
  every bit, most of them among the 13,701 ``AO32x1`` and 7,431 ``AO21x1``
  of that netlist.

The count stands as measured. No function was cut to approach the
estimate; Run 06 kept D = 2 as the supported depth nearest 50,000 cells
(136,325 cells at D = 3).

Outline and margins
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Size
     - Value and derivation
     - Source
   * - Memories
     - 24 macros, 10,674 um2. Per group 351.1 um2 of unicast store (8.36 x
       42.0 um), 280.9 um2 of VOQ register file (8.36 x 33.6 um) and
       702.2 um2 of multicast store (16.72 x 42.0 um)
     - LEF outlines
   * - Core area
     - (17,178.2 + 10,674.0) um2 / 0.46 = 60,548 um2, from the netlist of
       the frozen RTL (121,892 cells)
     - Synthesis of the frozen RTL (runs/09_closure.rst)
   * - Die
     - A 2:1 rectangle with the core 2.16 um (8 rows) inside each edge. Its
       height h solves 2h² - 12.96h + 18.66 = 60,548 (h = 177.238 um) and
       snaps up to the 0.270 um row; the width is 2h, on the 0.054 um site
       grid. Die 354.780 x 177.390 um (62,934.4 um2, under the goal of
       63,000 um2). The height is frozen there (``DIE_HEIGHT`` in
       ``flow/config.tcl``): the netlist with the clock gating of Run 09
       would have asked for 355.320 x 177.660 um, over the goal
     - Floorplan stage formula; Run 09, ``floorplan.log``
   * - Core
     - 350.460 x 173.070 um, 60,654.1 um2: 45.92% starting utilization for
       the frozen netlist, 46.02% for that of Run 09 (122,242 cells of
       17,239.5 um2 and the memories)
     - Run 09, ``floorplan.log`` and ``measure.rpt``
   * - Starting utilization of later netlists
     - Held to 44 to 48% of the frozen core, 2 points either side of the
       46% target (``make measure`` and the floorplan check). 2 points are
       1,213 um2 of cells, 7% of the frozen netlist's 17,178 um2. Added
       registers move the figure within the frozen core (release 2.0:
       46.41%, release 2.1: 46.91%); a netlist outside the band is not the
       one this outline was planned for, and it would need another outline,
       which the frozen die does not allow
     - Release 2.0 and 2.1: Run 16 and Run 21, ``measure.rpt``
   * - Group tile
     - 31.158 x 75.600 um. The west column is 8.37 um wide (unicast store
       above the register file), the pin channel 6.08 um, and the multicast
       store 16.72 um
     - Run 02 to Run 09, macros stage
   * - Centre gap
     - 20.034 um asked between tiles 3 and 4, for the 122 north pins (about
       15 um of M5 tracks) and rows of at least 16 um that keep their
       taps; 20.088 um as built, from x = 167.346 to 187.434 um, since the
       side margins snap down
     - Macros stage; Run 09, ``macros.log``
   * - Side margins
     - (350.460 - 8 x 31.158 - 20.034) / 2 snapped down to the site grid,
       40.554 um at each end of the row of tiles: tiles from x = 42.714 to
       312.066 um, y = 99.600 to 175.200 um
     - Macros stage formula; Run 09, ``macros.log``
   * - Matching core region
     - Holds the 3,287.1 um2 of ``u_match`` (28,312 cells) at a density of
       0.45 with sides of 2 to 1: 120.91 x 60.48 um, from (116.91, 23.39)
       to (237.82, 83.87) um, centred in the band below the tiles. Run 08
       had 124.74 x 46.98 um, 8 to 3 at 0.55; see Floorplan for the reason
     - ``MATCH_DENSITY`` and ``MATCH_ASPECT`` in ``flow/config.tcl``;
       Run 09, ``macros.log``
   * - South pin pitch
     - 276 pins spread evenly over the middle 60% of the 354.780 um edge,
       212.868 um, so 0.7713 um a pin; in Run 09 each pin lies within
       0.025 um of its nominal place
     - Pin order, pins stage formula; Run 09, LEF abstract
   * - North pin pitch
     - 53 pins over 9 um west of ``clk`` (0.170 um a pin) and 68 pins over
       9 um east of it (0.132 um a pin)
     - Pin order
   * - Cycle budget
     - 1,024 ps less 30 ps of setup uncertainty leaves 994 ps. Cells and wires
       are derated by 5% late, memories by 10%. After SDFH clock-to-output
       (103 to 125 ps in RVT at a 40 ps clock slew into 2.9 to 5.8 fF) and
       setup, about 790 ps remain for logic in RVT and 830 ps in LVT
     - Constraints; ``SDFHx1`` in the kit's SS RVT library
   * - Final utilization
     - 53.77% of the core in release 1.1: 148,557 logic cells of 21,740.5
       um2 with repair and hold buffers and the 3,132 spare cells (342.5
       um2), 6,820 taps and the memories; decap and fill left out. Release
       1.0: 53.34%, 146,518 cells of 21,481.3 um2 (53.07% of the Run 08
       core)
     - Run 11 and Run 09, ``measure.rpt``

The outline follows the synthesized area at a starting utilization of 46%.
Run 02 had a 2:1 core of 353.052 x 176.580 um. Runs 04 to 08 had a 2:1 core
of 348.030 x 174.150 um, whose die of 352.350 x 178.470 um was not 2:1. The
floorplan stage now sizes the die itself 2:1, as the outline above, and the
die height is frozen at the figure that the frozen netlist gave, so the
outline is final.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Module
     - Instances
     - Function
   * - ``bellis_xsch``
     - top
     - Instances and wiring only; ties ``scan_out`` to 0
   * - ``xsch_reset``
     - ``u_reset``
     - Port register of ``rst_n``; its output ``reset_n`` is the synchronous
       reset of all logic
   * - ``xsch_slot``
     - ``u_slot``
     - Phase counter of the slot
   * - ``xsch_enqueue``
     - ``u_enqueue``
     - Enqueue port registers, admission, per-input counts, the eight
       enqueue FIFOs in flops, drop return
   * - ``xsch_group``
     - ``g_group[0].u_group`` to ``g_group[7].u_group``
     - Queues of inputs 4g to 4g + 3, with the VOQ pipeline, unicast
       store, free list, multicast FIFOs, staging reads and dequeues
   * - ``xsch_freelist``
     - ``g_group[g].u_group.u_freelist``
     - 256-entry free bitmap with one offered entry
   * - ``xsch_window``
     - ``g_window[0].u_window`` to ``g_window[31].u_window``
     - One input's window of D cells and its staged cell
   * - ``xsch_request``
     - ``u_request``
     - ``egr_ready`` port register, VOQ occupancy flags, in-flight
       correction, snapshot registers
   * - ``xsch_budget``
     - ``u_budget``
     - Frame counter, per-output budgets
   * - ``xsch_match``
     - ``u_match``
     - Multicast pass and unicast iterations
   * - ``xsch_rr_arb``
     - ``u_match.g_column[k].u_column_arb`` (32),
       ``u_match.g_row[i].u_accept_arb`` (32), ``u_match.u_lead_arb``,
       ``u_match.u_overridden_arb``
     - 32-way round-robin arbiter in one cycle
   * - ``xsch_grant``
     - ``u_grant``
     - Result copy, pointer collection, grant beats, grant counts
   * - ``xsch_ahb``
     - ``u_ahb``
     - AHB-Lite slave, registers, counters
   * - ``xsch_sram_uc``, ``xsch_sram_mc``, ``xsch_rf_voq``
     - ``g_group[g].u_group.u_sram_uc``, ``.u_sram_mc``, ``.u_rf_voq``, each
       holding its macro as ``u_macro``
     - SRAM wrappers, the only modules that name a macro
   * - ``xsch_cg``
     - 184 instances, listed under Clock gates
     - Clock gate wrapper around ``ICGx1_ASAP7_75t_R``

The layout finds the groups and their memories by the path
``g_group[g].u_group``, and the matching core by ``u_match``. The cells,
flops and clock gates of each unit are in Sizes and margins, Planned size.

Memories
--------

Each group has three macros, 24 in all.

.. list-table::
   :header-rows: 1

   * - Store
     - Macro
     - Word
     - Content
   * - Unicast store, 256 x 32
     - ``fakeram7_256x32`` (1RW)
     - next_idx[7:0], next_ptr[15:0] (bits 23:0)
     - Link of each queued unicast cell to its successor
   * - Multicast store, 256 x 64
     - ``fakeram_256x64`` (1RW)
     - fanout[31:0], ptr[15:0], class[1:0] (bits 49:0)
     - Four circular FIFOs of 64 words, one a local input (address
       {input[1:0], pointer[5:0]})
   * - VOQ state, 128 x 64
     - ``fakeregfile_128x64`` (1R1W, ``rclk`` = ``wclk`` = ``clk``)
     - head[7:0], tail[7:0], count[6:0], head_ptr[15:0] (bits 38:0)
     - One word a VOQ, address {input[1:0], output[4:0]}; whole-word
       writes, ``wmask_in`` tied high

Unused word bits are written 0. A count never passes 64, because each input
may hold at most 64 unicast cells. Four inputs can therefore never exhaust the
256 entries of their store.

Unicast enqueue of cell C into VOQ v with tail T takes a free entry E. If v
holds cells, the group writes store[T] = {E, C} and the state {head, head_ptr,
tail = E, count + 1}. If v is empty, it writes no store word and the state
{head = E, head_ptr = C, tail = E, count = 1}. A dequeue grants head_ptr,
reads store[head] for the new head and head_ptr, frees the old head and
lowers the count. A state word counts only while the group's occupancy bit of
its VOQ is set, so the SRAM contents need no reset.

The wrappers ``xsch_sram_uc`` and ``xsch_sram_mc`` take ``enable``,
``write``, ``address[7:0]`` and ``write_data``, and give ``read_data`` one
edge after a read. ``xsch_rf_voq`` takes ``read_enable``,
``read_address[6:0]``, ``write_enable``, ``write_address[6:0]`` and
``write_data[38:0]``, and gives ``read_data[38:0]``. Each wrapper holds its
macro's enables low while ``test_mode`` is 1.

The kit's simulation models of the three macros do not serve. The register
file's has single-port pins, and all three OR a write into the old word. The
project keeps its own models with the pins of the LEF and Liberty views and
plain writes. The register file model returns unknown data for a read of the
address written at the same edge, so that a use of such data shows in
four-state simulation. The group never makes such a read (see Group
pipeline). For the bench, the register file model also counts from its own
pins, without changing any pin, two cases of the group pipeline: a read
address presented at the edge that writes the same word, by an op whose own
write follows six cycles later, and two enqueues issued in consecutive
cycles into one empty VOQ. The bench reads the counts through a package and
holds checks F1 and F2 to them (Design review, section Review of the
refined specification). The pins and the model are the same in the RTL and
in both netlists, so the counts hold in gate-level simulation too.

Timing notation
---------------

Edge +k is edge Z(m) + k of the current slot m, as defined in the Interface of
bellis_xsch, section Slots. ``phase`` from ``u_slot`` is k mod 16 during the
cycle that ends at edge +k. A register that loads "at edge +k" is enabled by
``phase == k mod 16``. Phase 0 is the cycle after a reset edge, so the first
snapshot is edge 1. Every inter-unit signal is a register output unless the
tables under Internal interfaces mark it combinational.

Slot schedule
-------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Work
   * - +0
     - ``u_request`` loads the snapshot. ``u_budget`` steps the frame
       counter and, at a frame start, reloads the budgets and brings MODE
       and FRAME_LEN into force. ``u_match`` clears its reservations and
       notes whether the slot starts a frame in budget mode, which selects
       the pointers that the slot's passes lead from. It moves the turn
       pointer and its age bit, from the marks that the last take left, and
       loads the turn mask, the output with the turn in budget mode or
       none. SLOTS counts a running slot.
   * - +1 to +3D
     - Multicast position p in three cycles. At +(3p+1) each output's choice
       and the lead are registered. At +(3p+2) the lead's input I and its
       requested outputs are registered. At +(3p+3) I takes its outputs, the
       other outputs take their own choice, and the reservations, the commit
       rows of free inputs, the budgeted copies, the multicast pointers and
       the override marks load. At +(3p+4) the position's lead pointer (its
       frame lead pointer in a slot that starts a frame in budget mode)
       loads one past the lead, unless the output with the turn led.
   * - +3 to +10
     - Enqueue FIFO pops, one per FIFO per edge
   * - P+2
     - The group issues the op popped at edge P (+5 to +12)
   * - +6 to +13
     - Multicast store writes of multicast ops captured
   * - +3D+1
     - Windows commit and load their returns (pointer, emptied). Budgets
       decrement. ``u_match`` registers the multicast outputs and the highest
       output of each input's multicast set. The first unicast grant is
       registered.
   * - +3D+1 to +3D+2U
     - Unicast iteration u (from 0). The grant is registered at +3D+1+2u;
       the accept and the reservations at +3D+2+2u. Grant and accept
       pointers move at +3D+2 only.
   * - +3D+2U (at most +15)
     - Match result registers load, with the last accept joined directly.
       They hold until the next slot's result.
   * - +12
     - Each group samples ``staged_empty`` of its four windows
   * - +13 to +16
     - Staging reads. Local input j's read address is registered at +13+j,
       the store captures at +14+j, the data is registered at +15+j and
       sent on the fill bus at +16+j.
   * - +16
     - ``u_grant`` copies the match result and the windows' emptied flags,
       and loads each input's pointer from the window's return
   * - +17
     - ``u_enqueue`` lowers the unicast counts. ``u_grant`` registers the
       grant counts. Each group reports the inputs whose staging read took
       a cell.
   * - +17+j
     - Window 4g+j loads its staged cell. Group g issues the dequeue of
       local input j.
   * - +18
     - GNT_UC and GNT_MC count
   * - +19
     - Multicast counts fall for the staging of this slot
   * - +19+j
     - Head pointer of local input j's dequeue registered in its group
   * - +22+j
     - The dequeue's flag update reaches the occupancy flags
   * - +23
     - ``u_grant`` loads the head pointer of every input with a unicast
       match
   * - +23 to +30
     - Lane registers of beat b (valid, input, last) load at +23+b
   * - +24 to +31
     - Beat registers load beat b at +24+b; the datapath samples it at
       +25+b
   * - +32
     - Beat registers clear

The phases that depend on the parameters are these. If you change D or U,
only these phases move.

.. list-table::
   :header-rows: 1

   * - Work
     - D = 2, U = 3
     - D = 3, U = 3
   * - Multicast positions (take edges)
     - +1 to +6 (+3, +6)
     - +1 to +9 (+3, +6, +9)
   * - Window commit, budget decrement, highest output
     - +7
     - +10
   * - Unicast grants
     - +7, +9, +11
     - +10, +12, +14
   * - Unicast accepts
     - +8, +10, +12
     - +11, +13, +15
   * - Result
     - +12
     - +15

One matching starts every 16 cycles at any depth. At D = 3 and U = 3 the core
uses all 16 cycles, and its result is read in the next slot's snapshot cycle.

Readers of the match result
---------------------------

The match result holds from +3D+2U until the next slot's result at
+16+3D+2U, which is +28 or later. Units that need the unicast part read it in
place at their own phase instead of copying it.

.. list-table::
   :header-rows: 1
   :widths: 20 22 18 40

   * - Unit
     - Signals
     - Phase read
     - Use
   * - ``u_request``
     - ``uc_valid``, ``uc_output``
     - 0 (edge +16)
     - In-flight correction of the next snapshot
   * - ``u_enqueue``
     - ``uc_valid``
     - 1 (edge +17)
     - Unicast counts fall
   * - group g
     - ``uc_valid[4g +: 4]``, ``uc_output[20g +: 20]``
     - 1 to 4 (edges +17 to +20)
     - Dequeue of local input j issued at phase 1+j
   * - ``u_grant``
     - ``result_valid``, ``result_input``, ``result_mc``,
       ``result_highest``, ``result_run``
     - 0 (edge +16)
     - Copied, since the beats run to +31
   * - ``u_grant``
     - ``uc_valid``
     - 7 (edge +23)
     - Head pointer load of inputs with a unicast match

The grant unit's copy and the match core's registers thus hold two slots at
once, as the beats of slot m leave while slot m + 1 is matched.

Matching core
-------------

``u_match`` is laid out as input rows by output columns. It decodes the phase
of the coming cycle and registers the decoded selects, so that its wide select
nets start from its own flops rather than from ``u_slot``. Each input row also
registers its own request selects from the reservations of the coming cycle.

The core has 66 arbiters of one kind, ``xsch_rr_arb`` (65 up to release
2.2). Each grants the first request at or after its pointer in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Arbiters
     - Pointer
     - Work
   * - 32 column arbiters, one an output
     - multicast pointer in multicast cycles, unicast grant pointer
       otherwise
     - The multicast choice c(k) in multicast cycles and the unicast grant
       in unicast grant cycles. Their choices are registered in every cycle.
       The valid bits are kept only for take and accept cycles.
   * - 32 row arbiters, one an input
     - accept pointer, or 0 in the first grant cycle
     - The unicast accept in accept cycles. In the first grant cycle
       (+3D+1), where they are otherwise idle, each row holds its input's
       multicast set in reverse bit order, so the arbiter finds the highest
       output of the set.
   * - 1 lead arbiter
     - frame lead pointer of the position in a slot that starts a frame in
       budget mode, else its lead pointer
     - The lead output among the outputs with a multicast request, unless
       the output with the turn has one
   * - 1 turn arbiter
     - one past the turn pointer
     - The first output with an override mark, where the turn pointer
       moves at the snapshot (phase 0)

A multicast position runs in three cycles. In the first, the column arbiters
choose and the lead arbiter finds the lead; the lead register takes the turn
mask in its place when the output that the mask names has a request (an
AND-OR of the mask and the requests beside the lead arbiter, and a
multiplexer before the flops). In the second, the lead's choice I
and the outputs that I requests are registered. In the third, every output
that I requests takes I, and every other output with a request takes its own
choice. An output that I requests and whose own choice was I also counts as
having taken its own choice, so its multicast pointer moves. Each output with
a request also loads its override mark: 1 when I took it in place of its own
choice, else 0. In the cycle after the third, the pointer that the pass led
from loads one past the lead, registered at the take, unless the output
with the turn led. No lead pointer is read again before the next slot's
first position, so the step a cycle later changes no lead. At the next
snapshot (phase 0), the turn arbiter finds the first marked output at or
after one past the turn pointer; the turn pointer, its age bit and the
turn mask load there, 16 - 3D edges after the last take of the slot.

Each input has a commit row (take, position, set) behind its own clock gate.
The row loads at every take edge while its input is still free. It therefore
ends with the set that its input took, or none, and is final at +3D. The
windows read the rows at +3D+1.

A slot that does not run frees no output. Nothing is then taken or granted, no
pointer moves, and the result loads with every valid bit 0.

Group pipeline
--------------

A group issues at most one unicast operation a cycle into one ordered
pipeline. Dequeues of local input j issue at +17+j (phases 1 to 4). Enqueues
issue at P+2 (phases 5 to 12), so the two never meet. A multicast op does not
enter the pipeline. Its store write is registered from the op register at its
issue edge P+2, and the store captures it at P+3.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Edge
     - Stage
     - Work
   * - P+1
     - op
     - The op register takes the op from ``u_enqueue``
   * - I
     - 0
     - Stage 0 loads the VOQ {local input, output} and the cell pointer; it
       drives the register file's read address
   * - I+1
     - 1
     - The register file captures the read. If the op issued at I-6 writes
       the same VOQ at this edge, the read is skipped and the word comes
       from stage 7. Match bits register which older ops hold the same VOQ.
   * - I+2
     - 2
     - The state after the op is registered (count, tail, head, head_ptr),
       taken from the youngest older op of the same VOQ, else from the read
       word. An enqueue into an empty VOQ sets head_ptr to its own cell. A
       dequeue's granted pointer is registered for ``u_grant``.
   * - I+3
     - 3
     - The free list takes the allocation (an enqueue takes the offered
       entry as its tail, and as its head if the VOQ was empty) and the
       release of a dequeue's old head. The flag update for ``u_request``
       and the unicast store access (write store[T] for an enqueue into a
       VOQ that holds cells, read store[head] for a dequeue) are registered.
   * - I+4
     - 4
     - The unicast store captures
   * - I+5
     - 5
     - The store's read data is registered. A dequeue's new head and
       head_ptr are known in this stage and pass to younger ops of the same
       VOQ in stages 2 to 4 that wait for them.
   * - I+6
     - 6
     - The new state word is registered
   * - I+7
     - 7
     - The register file captures the write, the group's occupancy bit of
       the VOQ is set or cleared, and the word is kept one more cycle for a
       read that was skipped

Every unicast op writes at I+7, so writes stay in issue order. An op's read
at I+1 misses the writes of the ops issued at I-6 to I-1. The op therefore
takes the whole newest word of its VOQ from the youngest of those ops that
used the same VOQ. Stages 2 to 5 hold the ops issued at I-1 to I-4, and the
word registers 6 and 7 hold those issued at I-5 and I-6. Count and tail are
known from stage 2 on. A dequeue knows its new head only in stage 5, so an
enqueue behind it in the pipeline waits as pending and takes the head there.
An enqueue into a VOQ that an older dequeue emptied sets head and head_ptr
itself.

A dequeue never needs head or head_ptr by forwarding. The enqueue that made
the VOQ visible to the snapshot wrote by edge +1, and the previous dequeue of
the same VOQ wrote at the previous slot's +11 at the latest. It can still need
count and tail from an enqueue popped at +9 or +10 and still in the pipeline.

Each group keeps 128 occupancy bits of its own, one a VOQ, written with each
state word at I+7. A read word counts only while its bit is set, so after
reset every VOQ reads as empty whatever the register file holds.

The free list keeps a bitmap of the free entries and one offered entry. After
reset entry 0 is offered and entries 1 to 255 are in the bitmap. When the
offered entry is taken, or none is offered, the lowest free entry of the
bitmap moves into the offer, found by a search over 16 chunks of 16 bits. A
released entry goes back into the bitmap, or straight into the offer when the
bitmap is empty. A group can be exactly full (four inputs of 64 cells each).
The first enqueue that the unicast count admits after a dequeue is sampled at
+17, popped at +19 and issued at +21 at the earliest, so it allocates at +24.
The release of local input 3's dequeue (issued at +20) comes at +23, one edge
before.

The four multicast FIFOs of a group live in its multicast store, with 7-bit
read and write pointers in flops, so that a full FIFO of 64 differs from an
empty one. Enqueue ops issue at +5 to +12 and their writes capture at +6 to
+13. Staging reads issue at +13 to +16 and capture at +14 to +17, so the two
never meet on the store.

At +12 the group samples which of its windows have an empty staged cell. In
the staging phases it keeps only the inputs whose read found a cell. Those
inputs get their fill at +16+j, and are reported on ``unstaged`` at +17.

The flag update of an enqueue popped at P is registered in the group at P+5,
in ``u_request`` at P+6, and reaches the flags at P+7. A dequeue's flag update
reaches the flags at +22+j, before the next snapshot.

Internal interfaces
-------------------

All modules take ``clk`` and ``reset_n``. Buses are packed, element x at
``[x*W +: W]``. An index (i, p) over inputs and window positions is D*i + p,
and (i, k) over inputs and outputs is 32*i + k. Group g serves inputs 4g to
4g + 3, and local input j of group g is input 4g + j.

Control and registers.

.. list-table::
   :header-rows: 1
   :widths: 20 8 14 22 36

   * - Signal
     - Width
     - Source
     - Readers
     - Packing and timing
   * - ``reset_n``
     - 1
     - ``u_reset``
     - every unit
     - ``rst_n`` as sampled at the previous edge
   * - ``phase``
     - 4
     - ``u_slot``
     - every unit but ``u_reset``
     - k mod 16 in the cycle that ends at edge +k
   * - ``ctrl_enable``
     - 1
     - ``u_ahb``
     - ``u_request``, ``u_ahb``
     - CTRL.ENABLE; the snapshot reads it in phase 0, SLOTS counts from it
   * - ``ctrl_mode``
     - 1
     - ``u_ahb``
     - ``u_budget``
     - CTRL.MODE
   * - ``ctrl_lead_hold``
     - 1
     - ``u_ahb``
     - ``u_match`` (its input ``lead_hold``)
     - CTRL.LEAD_HOLD, from release 1.2; read once for each step of a lead
       or frame lead pointer, at the take of position p in phase 3p + 3
   * - ``frame_length``
     - 16
     - ``u_ahb``
     - ``u_budget``
     - FRAME_LEN
   * - ``weight``
     - 256
     - ``u_ahb``
     - ``u_budget``
     - WEIGHT[k] at [8k +: 8]
   * - ``status_enable``
     - 1
     - ``u_request``
     - ``u_ahb``
     - The snapshot's run bit, STATUS[0]
   * - ``mode_in_force``
     - 1
     - ``u_budget``
     - ``u_ahb``
     - STATUS[1]

Enqueue and groups.

.. list-table::
   :header-rows: 1
   :widths: 20 8 14 22 36

   * - Signal
     - Width
     - Source
     - Readers
     - Packing and timing
   * - ``op_valid``
     - 8
     - ``u_enqueue``
     - group g
     - Bit g, loaded at the pop edge P for one cycle
   * - ``op_input``
     - 16
     - ``u_enqueue``
     - group g
     - Local input at [2g +: 2]. The op data follow the FIFO head in every
       cycle and count only with ``op_valid``.
   * - ``op_mc``
     - 8
     - ``u_enqueue``
     - group g
     - Bit g, multicast
   * - ``op_dest``
     - 256
     - ``u_enqueue``
     - group g
     - [32g +: 32], fanout, or the output in bits 4:0
   * - ``op_ptr``
     - 128
     - ``u_enqueue``
     - group g
     - [16g +: 16]
   * - ``op_class``
     - 16
     - ``u_enqueue``
     - group g
     - [2g +: 2]
   * - ``flag_valid``
     - 8
     - group g
     - ``u_request``
     - Bit g, loaded at I+3
   * - ``flag_voq``
     - 56
     - group g
     - ``u_request``
     - [7g +: 7] = {local input[1:0], output[4:0]}
   * - ``flag_ne``, ``flag_m2``
     - 8 each
     - group g
     - ``u_request``
     - Bit g, the VOQ holds at least one or at least two cells after the
       op; ``u_request`` registers them and writes the flags one edge later
   * - ``unstaged``
     - 32
     - group g
     - ``u_enqueue``
     - [4g +: 4], loaded at +17 for one cycle; ``u_enqueue`` holds it at +18
       and lowers the multicast counts at +19
   * - ``head_ptr``
     - 512
     - group g
     - ``u_grant``
     - [64g +: 64], so input i at [16i +: 16]; local input j loaded at
       +19+j and held to its next dequeue
   * - ``count_enq_uc``, ``count_enq_mc``, ``count_drop_fifo``,
       ``count_drop_fanout``, ``count_drop_uc_limit``,
       ``count_drop_mc_limit``
     - 2 each
     - ``u_enqueue``
     - ``u_ahb``
     - Loaded at e+1 for a notification sampled at e; the counters add them
       at e+2

Groups and windows.

.. list-table::
   :header-rows: 1
   :widths: 20 8 14 22 36

   * - Signal
     - Width
     - Source
     - Readers
     - Packing and timing
   * - ``fill_valid``
     - 32
     - group g
     - window i
     - Bit i = 4g + j, from the group's ``fill_valid[3:0]``; loaded at
       +16+j for one cycle
   * - ``fill_fanout``
     - 256
     - group g
     - windows 4g to 4g+3
     - [32g +: 32], one bus shared by the group's four windows and told
       apart by the valid bits; loaded at +16+j with bit j
   * - ``fill_ptr``
     - 128
     - group g
     - windows 4g to 4g+3
     - [16g +: 16], shared as above
   * - ``fill_class``
     - 16
     - group g
     - windows 4g to 4g+3
     - [2g +: 2], shared as above
   * - ``staged_empty``
     - 32
     - window i
     - group i/4
     - Bit i; the group samples it at +12
   * - ``window_valid``
     - 32D
     - window i
     - ``u_request``
     - Position p of input i at bit D*i + p; loaded at +3D+1
   * - ``window_residue``
     - 1024D
     - window i
     - ``u_request``
     - Position p of input i at [32(D*i + p) +: 32]; loaded at +3D+1
   * - ``window_class``
     - 64D
     - window i
     - ``u_request``
     - Position p of input i at [2(D*i + p) +: 2]; loaded at +3D+1
   * - ``return_ptr``
     - 512
     - window i
     - ``u_grant``
     - [16i +: 16], pointer of the cell sent this slot; loaded at +3D+1
   * - ``return_empty``
     - 32
     - window i
     - ``u_grant``
     - Bit i, the cell sent this slot left the window; loaded at +3D+1

Budgets, snapshot and match.

.. list-table::
   :header-rows: 1
   :widths: 20 8 14 22 36

   * - Signal
     - Width
     - Source
     - Readers
     - Packing and timing
   * - ``budget_zero``
     - 32
     - ``u_budget``
     - ``u_request``
     - Combinational, read in phase 0; taken from WEIGHT when the snapshot
       starts a frame
   * - ``budget_mode``
     - 1
     - ``u_budget``
     - ``u_request``, ``u_match``
     - Combinational; CTRL.MODE when the snapshot starts a frame, else the
       mode in force; ``u_match`` notes it in phase 0 with ``frame_start``
   * - ``frame_start``
     - 1
     - ``u_budget``
     - ``u_match``
     - Combinational (frame counter at 0), read in phase 0 and noted there
       for the slot's passes
   * - ``snap_run``
     - 1
     - ``u_request``
     - ``u_match``
     - Loaded at +0
   * - ``snap_ureq``
     - 1024
     - ``u_request``
     - ``u_match``
     - Bit 32i + j; loaded at +0
   * - ``snap_mreq``
     - 1024D
     - ``u_request``
     - ``u_match``
     - Bit 32(D*i + p) + k; loaded at +0
   * - ``snap_mbudget``
     - 32D
     - ``u_request``
     - ``u_match``
     - Bit D*i + p, cell (i, p) uses the budget; loaded at +0
   * - ``commit_take``
     - 32
     - ``u_match``
     - window i
     - Bit i; commit row, final at +3D, read at +3D+1
   * - ``commit_pos``
     - 64
     - ``u_match``
     - window i
     - [2i +: 2]; as ``commit_take``
   * - ``commit_set``
     - 1024
     - ``u_match``
     - window i
     - [32i +: 32]; as ``commit_take``
   * - ``match_run``
     - 1
     - ``u_match``
     - windows
     - ``snap_run`` passed through
   * - ``budget_take``
     - 32
     - ``u_match``
     - ``u_budget``
     - Budgeted copies, gathered at each take edge and final at +3D;
       budgets decrement at +3D+1

Match result and grant counts.

.. list-table::
   :header-rows: 1
   :widths: 20 8 14 22 36

   * - Signal
     - Width
     - Source
     - Readers
     - Packing and timing
   * - ``result_valid``
     - 32
     - ``u_match``
     - ``u_grant``
     - Bit k, output k has an entry; loaded at +3D+2U
   * - ``result_input``
     - 160
     - ``u_match``
     - ``u_grant``
     - [5k +: 5]
   * - ``result_mc``
     - 32
     - ``u_match``
     - ``u_grant``
     - Bit k, the entry is multicast
   * - ``result_highest``
     - 32
     - ``u_match``
     - ``u_grant``
     - Bit k, k is the highest output of its input's multicast set
   * - ``result_run``
     - 1
     - ``u_match``
     - ``u_grant``
     - The slot ran
   * - ``uc_valid``
     - 32
     - ``u_match``
     - ``u_request``, ``u_enqueue``, groups, ``u_grant``
     - Bit i, input i has a unicast match; group g reads [4g +: 4]
   * - ``uc_output``
     - 160
     - ``u_match``
     - ``u_request``, groups
     - [5i +: 5]; group g reads [20g +: 20]
   * - ``count_uc``, ``count_mc``
     - 6 each
     - ``u_grant``
     - ``u_ahb``
     - Loaded at +17 for one cycle; GNT_UC and GNT_MC add them at +18

The SLOTS counter counts in ``u_ahb`` from ``ctrl_enable`` and ``phase``.

Reset
-----

``rst_n`` goes through one register in ``u_reset``, which has no reset of its
own. Its output ``reset_n`` resets every register behind the port registers at
the next edge. The enqueue, ``egr_ready`` and AHB port registers also have one
stage and no reset, so a transfer sampled with the first high ``rst_n`` meets
logic that is already out of reset.

Control state, valid bits, counts and pointers reset. Data registers that a
valid bit guards do not reset. These are the FIFO entries, op data, pipeline
data, window cells, snapshot requests, commit rows and result data.

``xsch_cg`` opens its gate itself while ``reset_n`` is low, as its cell enable
is the wanted enable or ``!reset_n``. A register behind a clock gate therefore
sees every edge during reset and resets synchronously like the others; no unit
adds the reset to its gate's enable.

The AHB response registers (``ahb_hreadyout``, ``ahb_hresp``,
``ahb_hrdata``) are not reset. They settle from their inputs within two
cycles, and a NONSEQ or SEQ transfer gets the ERROR response while
``reset_n`` is low.

Clock gates
-----------

Every gate of the RTL is an ``xsch_cg`` around ``ICGx1_ASAP7_75t_R``, with
test enable ``test_mode``. Synthesis keeps these gates and also gates the
other enabled register banks of 8 to 64 bits with the same cell, each with
its test enable joined to ``test_mode``. Their enables are the RTL's load
enables, which include the synchronous reset wherever the register is
reset.

The smallest bank worth a gate follows from the clock load. A gate's own
clock pin toggles in every cycle: 2.21 fF on ``ICGx1`` at SS, against
0.48 fF on a flop's clock pin. A bank of N bits whose enable is on in a
share a of the cycles loads the tree with 2.21 + 0.48 N a fF behind a gate
and 0.48 N fF without one, so the gate saves load only for N above
2.21 / (0.48 (1 - a)): 4.6 bits for an enable that is never on, 7.7 for
one on in 40% of cycles. Each gate is also one more stage to its registers
and one more branch for the tree to balance. Run 04 gated banks from 4
bits: 433 inferred gates, 162 of them on the 5-bit banks of ``u_match``,
which came 35 to 65 ps after the flop mean on the routed tree of Run 08.
From Run 09 banks of fewer than 8 bits keep their hold multiplexers:
212 inferred gates, 374 more cells (122,266) and 61 um2 more area.

Each gate is sized by its load once the tree is built: the smallest
``ICGx1`` to ``ICGx5`` whose output slew at SS stays within 45 ps on the
estimated wires (Run 09: 381 ``ICGx1``, 11 ``ICGx2``, 4 ``ICGx3``). On
global routes, each gate whose registers still come more than 30 ps after
the flop mean, and each leaf buffer whose registers come more than 25 ps
from it either way, tries every size and keeps the one nearest the mean
within the same slew bound. Placement puts a gate near the logic of its
enable, a median of 25 um from the centre of its bank (at most 145 um,
``cts_gate_places.rpt``). Moving every gate to its bank before the tree
was tried in Run 09 and not kept: the commit rows' gates then drove
their rows from the middle through deeper subtrees and came 60 to 74 ps
after the flop mean, and the flop skew at SS rose to 111.9 ps.

The gates of the RTL are:

.. list-table::
   :header-rows: 1
   :widths: 22 30 8 40

   * - Unit
     - Instance
     - Count
     - Registers and enable
   * - ``u_request``
     - ``u_snapshot_cg``
     - 1
     - Snapshot registers, phase 0
   * - ``u_budget``
     - ``u_budget_cg``
     - 1
     - The 32 budgets, a frame start in phase 0 or phase 3D+1
   * - ``u_match``
     - ``g_commit[i].u_commit_cg``
     - 32
     - Commit row i, take cycles while input i is free
   * - ``u_match``
     - ``u_result_cg``
     - 1
     - Result registers, phase 3D+2U
   * - ``g_window[i].u_window``
     - ``u_commit_cg``
     - 32
     - Window positions and returns, phase 3D+1
   * - ``g_window[i].u_window``
     - ``u_staged_cg``
     - 32
     - Staged cell data, ``fill_valid``
   * - ``g_group[g].u_group.u_freelist``
     - ``u_cg``
     - 8
     - Bitmap and offered entry, on an allocation, a missing offer or a
       release
   * - ``u_grant``
     - ``u_result_cg``
     - 1
     - Result copy, run bit and emptied flags, phase 0
   * - ``u_grant``
     - ``g_pointer[i].u_pointer_cg``
     - 32
     - Pointer of input i, phase 0, or phase 7 with ``uc_valid[i]``
   * - ``u_grant``
     - ``u_lane_cg``
     - 1
     - Lane registers, phases 7 to 14
   * - ``u_grant``
     - ``u_beat_cg``
     - 1
     - Grant beat output registers, phases 8 to 15 and 0
   * - ``u_ahb``
     - ``u_frame_cg``
     - 1
     - FRAME_LEN, on its write
   * - ``u_ahb``
     - ``g_weight[k].u_weight_cg``
     - 32
     - WEIGHT[k], on its write
   * - ``u_ahb``
     - ``g_counter[c].u_counter_cg``
     - 9
     - Counter c, on its write or a non-zero increment

That makes 184 gates. Release 2.1 adds 32 on the memory clock pins and 64
on the occupancy flags (section Release 2.1), 280 in all. ``u_enqueue``,
the group pipelines and multicast FIFOs, the working registers of
``u_match``, the frame counter and CTRL run on the ungated clock.

Clock and scan
--------------

One tree runs from the ``clk`` pin at the centre of the north edge. The
targets are a skew of at most 80 ps over flops and SRAM clock pins and an
insertion delay of at most 350 ps; registers at ports stay within 30 ps of
the flop mean. The tree builder keeps the same number of stages to every
register (``-balance_levels``), since a gate is one stage more to its
registers. A tree cell whose loads all lie in the matching core's region
joins the region's group before the tree is legalized: the detailed placer
keeps cells of no group out of a region, so until release 1.1 every such
buffer stood at the region's edge, and in the first layout with spare
cells three leaf nets ran 60 um from there and broke the clock slew limit
at TT (runs/11_release_1_1.rst).

The memories' clock pins hang on branches of their own, one driver at a
tree net and one buffer beside the pins, chosen and sized so that the pins
come a set lead before the flop mean at SS. The lead moves four slacks at
once: a lead d ps longer takes d from setup into the memories and from
hold out of them, and gives d to hold into them and to setup out of them.
On the routed layout of Run 08, with a lead of 40 ps, the worst slacks
were (``final_memory_paths.rpt`` of that layout):

==================  ========  =======  =========  ========
Memory              Setup in  Hold in  Setup out  Hold out
                    (SS)      (FF)     (SS)       (SS)
==================  ========  =======  =========  ========
fakeram7_256x32     580.6     18.2     725.3      97.4
fakeram_256x64      448.7     13.3     689.5      100.2
fakeregfile_128x64  193.8     8.1      432.2      128.3
==================  ========  =======  =========  ========

Setup either way and hold out of the memories leave over 90 ps, so only
hold into the memories asks for a lead, and hold repair covers what a
shorter lead takes from it. The skew target asks for the memory pins to
lie inside the flops' own spread, which on global routes runs about 28 ps
either side of the mean at SS; the pins of one lead spread over about 8 ps.
The lead is therefore 20 ps: the memory pins then lie 10 to 25 ps before the
mean, inside the flops' spread, and hold into them loses 20 ps at SS (about
13 ps at FF), which hold repair adds back.

Synthesis maps every register to ``DFFHQNx1`` to ``DFFHQNx3``. After the
floorplan the layout swaps each for the ``SDFHx1`` to ``SDFHx3`` of the same
threshold under the same name, and joins its SE pin to ``scan_en``. After
global placement it stitches 16 chains by location. Each chain takes a strip
of the die with an equal share of the flops, runs south through the strip's
western half and back north through its eastern half, and goes from
``scan_in[c]`` to ``scan_out[c]``. Each flop's QN drives the next SI. Run 02
stitched 16 chains of 1,829 to 1,830 flops. ``test_mode`` opens every clock
gate and holds every memory idle. The memories are on no chain.

Floorplan
---------

The outline is a 2:1 rectangle set from the synthesized area of the frozen
RTL and frozen there: a die of 354.780 x 177.390 um with a core of 350.460 x
173.070 um (see Sizes and margins; ``DIE_HEIGHT`` in ``flow/config.tcl``).

* North band. The eight group tiles g0 to g7 run west to east along the
  core's top edge. In each tile the unicast store sits above the VOQ register
  file on the west side (mirrored, pins east), then comes a pin channel under
  a placement blockage, and the multicast store on the east side (pins west).
  Tiles 0 to 3 abut west of the centre gap and tiles 4 to 7 east of it. The
  gap carries the north pins, their port registers and the clock trunk. The
  group logic has no region of its own; the pocket below each multicast store
  is open to it.
* Centre band. The matching core is bound to its region at the centre of the
  band between the south strip (8 um) and the tiles. The region holds the
  core's cell area at a density of 0.45 and is twice as wide as tall
  (``MATCH_DENSITY`` and ``MATCH_ASPECT`` in ``flow/config.tcl``, sized in
  ``flow/macros.tcl``): 120.91 x 60.48 um in Run 09. The windows, the request
  builder, budgets and grant unit have no regions.
* South edge. The data ports lie over the middle 60% of the edge. From west
  to east they are ``enq_`` lane 0, lane 1, ``gnt_drop_``,
  ``egr_ready[0..31]``, the ``gnt_`` lanes 0 to 3, then ``gnt_beat_valid``
  and ``gnt_beat``.
* North edge. ``clk`` lies at the centre. West of it lie ``rst_n`` and the
  AHB inputs; east of it the AHB outputs, ``scan_en``, ``scan_in``,
  ``scan_out`` and ``test_mode``.

Pins are on M5. Signals are routed on M2 to M7 and cross the macros on M5 to
M7; M5 is kept off the register files' pin strips, so that their pins are
reached on M4 from the pin channel.

The region's shape and density are set by global route. Run 08's region, 8
wide to 3 tall at a density of 0.55, made the matching core's wires run east
to west: global route ended 575 tracks over the adjusted capacity on 574
gcell edges, all horizontal and all inside the region, while the vertical
layers were used at 20 to 28%. On the 2:1 die a region of 2 to 1 at 0.45
brought the overflow after the first global route from 230 to 156 tracks,
and lower reserves on M4 and M6, which carry no cell pins, to 3
(runs/09_closure.rst, section Global route overflow). A region at 0.40 cut it
only to 2 and cost 5.2 ps of setup, so 0.45 is kept. Run 09 went to
detailed route with 12 gcell edges one track over, each with free tracks, and
detailed route ended with no violation.

Spare cells
-----------

From release 1.1 the layout carries spare cells, so that a functional
change after tape-out can be made in the metal layers alone. They are
created by the stage ``spares`` (``flow/spares.tcl``, settings ``SPARE_*``
in ``flow/config.tcl``) after the scan stitch and before placement repair:
the stitch has then taken every functional flop into its chains, and the
spares stand fixed before repair and detailed placement legalize the logic
around them, so that neither moves them and the clock tree, hold repair
and routing see them from the start.

One group holds 18 cells, all of the standard threshold (RVT), so that the
spares add nothing to the SLVT share, in one row, 7.29 um long and 1.968
um2:

.. list-table::
   :header-rows: 1

   * - Cells
     - Use
   * - 2 ``SDFHx1``
     - the design's own scan flop, for a new register bit
   * - 2 ``INVx1``, 1 ``INVx2``
     - inverters, the synthesized netlist's most used cell
   * - 2 ``NAND2x1``, 2 ``NOR2x1``, 1 ``AND2x2``
     - two-input gates
   * - 1 ``AO21x1``, 1 ``AO32x1``
     - AND-OR: after the inverter, the netlist's two most used types
   * - 1 ``OA211x2``
     - OR-AND, the netlist's most used OR-AND type after ``OA332x1``
   * - 2 ``BUFx2``, 1 ``BUFx4``
     - hold and slew repair by metal; hold repair uses these two sizes
   * - 1 ``TIEHIx1``, 1 ``TIELOx1``
     - the group's own ties

Each spare's inputs are tied through its group's ties: the inputs of
inverting gates (INV, NAND, NOR) high, all others low, among them the
flops' D, clock, scan enable and scan input, so that no input floats and
the output of every spare gate and buffer rests low; the flops, whose clock
is tied low, keep the state they power up in. Outputs are left open. Gates, buffers, ties
and the two tie nets are dont_touch, so that no repair resizes, removes or
buffers them; the flops are not, since a dont_touch flop stops the clock
tree builder (ODB-0370, finding E1). Every spare carries the prefix
``spare_`` and its group's name (``spare_g012_nand2_0``,
``spare_g012_tie_lo``). The scan stitch leaves that prefix out, and so do
the layout check's scan items, the flush, the clock report's flop count,
the layout equivalence's copy of the final netlist and the reading back of
the constraints (finding E2, E3); the spare check below proves that every
cell with the prefix has tied inputs and open outputs, so that the prefix
cannot hide a functional cell.

Where the groups go. A base grid of 19.44 um (72 rows) covers the core,
half a pitch in from its edges. Where the logic is densest a second grid,
offset by half a pitch in x and y, doubles the groups: inside the matching
core's region and inside the box of the request builder's cells (the 10th
to 90th percentile of their centres after global placement, about 65 to
283 um in x and 8 to 53 um in y). One group more stands at the median place
of the bus unit's registers, and one at the median place of the south port
registers (the flops on a net of a south-edge port). Each point takes the
free span of a row nearest to it within half a pitch: the rows are cut
around the memory tiles and their halos, and taps and blockages take their
width out; points with no free span within reach, over the memory tiles,
are dropped.

Count and area. The layout of release 1.1 (Run 11) has 174 groups: 136 on
the base grid, 21 in the matching core's region, 15 in the request
builder's box, and the two beside the bus unit's and the south port
registers; 26 base points over the memory tiles found no place. That is
3,132 cells of 342.5 um2, 1.60% of the 21,398.0 um2 of the final layout's
other standard cells. The figure lies between 1% and 2% of the cell area,
and the pitch sets it: at 19.44 um every register has a group with a free
flop within the reach below, and the dense grids give the matching core and
the request builder, where most changes of the matching would fall, twice
as many. A pitch of 17.28 um gave 214 groups, 2.09% of the cell area at
placement, over 2%; the groups' share also takes the space of about 3,100
logic cells from the placement, which a wider pitch would spare.

From release 2.0 each grid point moves to the median place of the logic
around it and is dropped where no register stands within half a pitch;
the count, reach figures and the check's bounds below are release 1.1's,
and section Release 2.0 gives the new ones (169 groups, 23 and 37 um).
Release 2.1's layout (Run 21) had 176 groups and a free spare flop 37.66
um from the ungated clock, over release 2.0's bound. Release 2.2's layout
(Run 22, ``make spares``) had 170 groups, every register within 17.28 um
of a free spare flop and every free spare flop within 40.58 um of a leaf
of the ungated clock. Release 2.3's layout (Run 23, ``make spares``) had
173 groups, every register within 19.06 um of a free spare flop and every
free spare flop within 40.04 um of a leaf of the ungated clock. Release
2.4's layout (Run 24, ``make spares``) has 178 groups, every register
within 18.74 um of a free spare flop and every free spare flop within
30.24 um of a leaf of the ungated clock; the check holds these at 21 and
34 um by the rule below. The reach to the clock follows where the clock
tree puts the leaves of the ungated clock, fewer since release 2.1 gated
the occupancy flags: 300 in Run 21, 240 in Run 22, 265 in Run 23, 465 in
Run 24. A 34 um net adds about 6 fF and 4 ps of wire delay by the wire
values below.

Reach. On the layout of release 1.1 (Run 11, ``make spares``), no
register lies farther than 19.06 um (Manhattan, centre to centre) from a
free spare flop, and no free spare flop lies farther than 51.06 um from a
leaf buffer of the ungated clock; the farthest are the flops of the groups
in the core's corners, which hold no logic. The spare check holds these at
21 and 57 um, the measured figures and a tenth more, rounded up to a whole
um, so that a later change that moves them is seen. With the kit's wire values
(32.3 ohm and 0.173 fF a um, signal layers), a 20 um net adds about 3.5 fF
and 1 ps of wire delay; even a net of 150 um, across the matching core,
adds about 26 fF and 36 ps before its driver's part, which a spare
``BUFx4`` halves. Against the 1,024 ps period, an ECO net within a group's
reach costs a few picoseconds at SS.

The spare check (``make spares``, run by ``make measure`` and in ``make
signoff``, ``scripts/check_spares.tcl``) holds the final layout to this
section: the count of groups and each group's contents by master, so that
none is resized; every input tied to its own group's tie of the right
level; every output open; fixed placement and dont_touch as stated; the
largest distances above; no spare on the clock tree or on a chain. It
holds every cell with the prefix to tied inputs and open outputs, not only
the cells that the plan lists. ``make spares-fault`` shows it failing on
three damaged copies: one group removed, one spare input left untied, and
a functional cell renamed with the prefix.

Release 1.2: the lead hold by a metal-only change
-------------------------------------------------

Release 1.2 adds CTRL bit 2, ``LEAD_HOLD`` (Interface of bellis_xsch,
section Registers): while it is 1 no lead pointer of the multicast pass
changes. Release 1.1's layout is kept, and the change is made in its metal
and vias alone, from the spare cells of the section above.

Sources. Release 1.1's RTL, model and bench stay as they are, so that make
still rebuilds its layout. The change is the patch ``eco/lead_hold.patch``:
in the RTL, a register ``ctrl_lead_hold`` in the bus unit (``xsch_ahb``),
reset 0, written with CTRL's other bits and read at CTRL[2], and an input
``lead_hold`` of the matching core (``xsch_match``) that takes away both
conditions under which a lead pointer changes (the load at a frame start
and the step after a pass); the model and the bench follow it. ``make
eco-source`` applies the patch to a copy in ``build/eco1/src``,
``eco/design.json`` lists that copy, and ``make ECO=1 synth`` synthesizes
it. That netlist, one register more than release 1.1's, is the reference
of the change's equivalence and sign-off (``signoff/bellis_xsch_eco1.toml``).

Changed cones. The patched netlist differs from release 1.1's in three
places, and the change builds each from spare cells of release 1.1's
final database (stage ``eco_lead_hold``, ``flow/eco_lead_hold.tcl``). The
stage finds each point of attachment by query and checks the structure it
relies on; QN is the new register's inverted output, the only output of
``SDFHx1``:

.. list-table::
   :header-rows: 1

   * - Cone
     - Release 1.1's logic found
     - Added from spares
   * - The register's next state
     - CTRL.ENABLE's next-state gate: an AO32 whose select L is a write of
       CTRL or reset, and whose value is bit 0 of the written data with
       reset applied, the inverse of OR2(reset, QN of
       ``bus_write_data[0]``)
     - D = AO21(L, V2, K), V2 = NOR2(reset, QN of
       ``bus_write_data[2]``), K = NOR2(QN, L): one ``AO21x1``, two
       ``NOR2x1``
   * - Each position's lead pointer enable E(p)
     - the one net of the common fan-in of the position's five pointer
       bits that reads both ``lead_valid`` and ``clear_cycle`` and whose
       driver reads no other such net
     - E'(p) = AND2(E(p), QN), which takes E(p)'s loads: one ``AND2x2``
       for each of the D = 2 positions
   * - ``ahb_hrdata[2]``'s next state
     - NOR2(S, N2): S the read strobe complement, which the other data
       bits read too, N2 the complement of bit 2 of the read value; and the
       two factors of the CTRL word's read select in CTRL.MODE's read
       term: the word select (``word[1:0]`` = 0), whose complement stands
       beside CTRL.MODE's QN in an OR term of its read gate, and the
       control decode (address bits 11 to 4 zero), whose complement stands
       beside that gate's output in the gate that reads it
     - CSELN = NAND2(control, word), N2' = OA211(CSELN, QN, N2, N2) in
       place of N2: one ``NAND2x1``, one ``OA211x2``

The register is the free spare ``SDFHx1`` nearest CTRL.ENABLE. A
``SDFHx1`` alone on the wire to the matching core, about 90 um away,
gave its output a slew of 357 ps at SS against the limit of 320 on a
first route; the stage therefore moves the loads farther than 40 um from
the register (``ECO_DRIVE_REACH``) to a net of their own, driven by the
free spare ``BUFx4`` nearest the register. The plan's estimate is 9
spare cells: the flop, the seven gates and the buffer above, and at most
one more buffer for hold or slew; the spare check bounds them at 10. A
first version took the word select alone for the CTRL word's read select;
the layout equivalence found ``ahb_hrdata[2]`` different (a read of any
word with ``word[1:0]`` = 0 would have returned the bit), and the control
decode was added (runs/12_release_1_2.rst).

Clock. The register joins the leaf net of the ungated clock whose buffer
lies nearest it, as CTRL's other bits are clocked. A leaf behind a clock
gate, such as a weight bank's, would capture only while that gate is open,
that is on a write to the bank (finding E5). The stage walks the tree from
the port ``clk`` through buffers and inverters and stops at clock gates, so
no gated leaf can be chosen.

Scan. The register joins the chain of its nearest chain flop on the same
leaf, ahead of that flop: it takes that flop's scan input net, and its QN
drives that flop's SI. On one leaf the two clock pins lie within a few
picoseconds, so the new link keeps its hold slack without a buffer. The
stage writes the chain report of the changed layout from release 1.1's,
with one flop more on that chain, and the flush checks it.

Equivalence. The spare flop is renamed to the register's synthesized name,
``u_ahb.ctrl_lead_hold$_SDFFE_PP0P_``, so that both the project's layout
equivalence and sign-off pair it with the patched netlist's register by
name; the gates keep their spare names. The stage lists the cells it took
(``spares_used.txt``, each spare's former name and its name now); the
layout equivalence keeps those cells as logic when it drops the unused
spares, and the spare check holds them to being joined to the logic
(``spares.used``) in place of the tie and open rules. Left free, the
synthesis of the patched copy gated other register banks of the matching
core than release 1.1's had (the grant and accept pointers gated, the
unicast outputs not: 14 clock gates in ``u_match`` against 9), while the
changed layout keeps release 1.1's gates; sign-off's equivalence then
found 480 registers' next states different. The patched copy is therefore
synthesized with the grant and accept pointers barred from clock gates
(``SYNTH_GATE_EXCEPT`` in the Makefile, for release 1.2 only), which gives
release 1.1's 212 inferred gates over the same 6,098 registers, and both
jobs of the layout equivalence pair every register and clock gate by name.

Routing. The stage runs the router in its incremental mode: each net whose
pins changed loses its wires and is routed again, and the detailed router
mends them; the other nets keep their wires wherever the router leaves
them. The change touches 26 nets: its 9 new nets; the 9 nets of release
1.1's logic that gain or lose a pin (the write select, reset, the data
bit, the two enables, the read value, the word select, the control decode
and the chain link); the clock leaf and the scan enable net, which gain
the register's pins; and the 6 tie nets of the five groups whose spares
it took. The plan's estimate is 30 nets rerouted at most; the sign-off
configuration bounds the figure there (``[[goal]]`` on ``nets_rerouted``).

Fixed. No cell is added, removed, moved or resized; fill and decap stay.
The sign-off configuration's ``[frozen]`` table starts from release 1.1's
final layout and keeps its base layers, pins, pin order and outline.

If a cell of a needed type had no free spare within reach, or metal could
not close a path, the change would be made with the fewest base-layer
changes and every other cell's placement frozen, and listed as a miss;
release 1.2 needed neither (Run 12, runs/12_release_1_2.rst).

Release 2.0: the speed grade at 1171.875 MHz
--------------------------------------------

Release 2.0 is the same pipe at a fabric speedup of 1.5 instead of 1.25.
A 256-byte cell at 150 Gb/s takes 13.653 ns, still 16 cycles, so the clock
rises to 1171.875 MHz (0.8533 ns; the constraints and limits take 0.853
ns). The block drops into the same place in the chip: the same die
(354.780 x 177.390 um), pins and pin order, the same 24 memories, ports and
registers, and every edge of the Interface of bellis_xsch unchanged.
CTRL.LEAD_HOLD (release 1.2) is part of the RTL now. One layout, built at
1171.875 MHz, is signed off at both grades: under
``signoff/bellis_xsch_1172.toml`` and under ``signoff/bellis_xsch.toml``
(976.5625 MHz).

Sources. Release 1.2's patch is folded into the RTL (``xsch_ahb``,
``xsch_match``, ``bellis_xsch``), the reference model and the bench, which
are locked as they stand; ``design.json`` keeps release 1.2's twelve bench
runs and seeds. No RTL change was made for the grade (Run 13 below), so the
RTL and the slot schedule are release 1.2's. Synthesis works at 0.853 ns
with release 1.1's clock gating (banks of 8 to 64 bits, no exception): the
folded RTL gives 125,115 cells and 29,446 registers at 0.853 ns, against
123,071 cells for the same RTL at 1.024 ns (Run 14, a synthesis alone) and
122,242 for release 1.1's RTL (Run 11); the faster clock adds 2,044 cells.
The locked pending list of the bench (``tb/pending``, the one row ``*``)
stays; open items stand in ``signoff/pending`` alone.

Parameters. The grade is built and supported at D = 2 and U = 3 only; the
other values of the Interface of bellis_xsch (section Conventions) belong
to the base grade. Since this release moves no phase, the RTL has one slot
schedule at every value: elaborated by the simulator at D = 3, U = 3 and at
D = 2, U = 4 (Run 13), both build, with the schedule of section Slot
schedule (the result loads at +3D+2U, +15 and +14, before ``u_grant``
copies it at +16). The RTL holds no check of its parameters: D = 2, U = 5
(1 + 3D + 2U = 17) and D = 4 elaborate too, though the interface does not
allow them. That gap is older than this release and is listed as open in
the README.

Budget per cycle at SS. 853 ps less 30 ps of uncertainty, the slowest
``SDFH`` clock-to-output (125 ps) and setup (41 ps) leave 657 ps, and over
1.05 for the OCV derate 626 ps of logic and wire (789 ps at 1,024 ps).
Uncertainty, flop figures and derate do not scale with the period, so every
single-cycle path loses 171 ps against its slack at the base grade. Hold,
skew (80 ps), insertion (350 ps), hold buffers (10%), OCV (5%) and
uncertainty (30 and 8 ps) are absolute and unchanged.

Ports. The functional budgets outside the block stay the specification's
picoseconds: 460 ps for ``enq_``, 410 ps for ``egr_``, 512 ps for ``gnt_``
and 560 ps for ``ahb_``, since the neighbours' registers and wires do not
get faster with the block's clock. Inside the block that leaves, less the
uncertainty, 363 ps for ``enq_``, 413 ps for ``egr_``, 311 ps for ``gnt_``
and 263 ps for ``ahb_`` (Interface of bellis_xsch, section Port timing).
The scan shift mode is unchanged at 100 MHz.

Path classes. Run 13 placed release 1.2's RTL, with the patch folded in,
at 0.853 ns: scan flops, clock gates, 5% OCV and 30 ps of uncertainty, SS,
placement parasitics (``scripts/path_classes.tcl``, which sorts every setup
endpoint into a class by the first rule that its start and end match). The
table gives each class before placement repair (``8_spares``) and after
repair and detailed placement (``10_placed``): worst slack, endpoints within
50 ps of it and the logic depth of the worst path.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 10 8 36

   * - Class
     - Before repair (ps)
     - Placed (ps)
     - Within 50 ps
     - Depth
     - Worst placed path
   * - ``u_match`` grant-accept-mask loop
     - -119.0
     - +25.1
     - 720
     - 24
     - ``column_index`` to ``work_input``
   * - ``u_match`` column arbiter and lead
     - -140.6
     - +30.7
     - 143
     - 19
     - ``row_position`` to ``column_index``
   * - ``u_enqueue``
     - -92.1
     - +45.7
     - 85
     - 23
     - ``port_dest`` to ``mc_count``
   * - ``u_grant``
     - -48.4
     - +37.0
     - 12
     - 16
     - ``entry_valid`` to ``count_uc``
   * - windows
     - -43.8
     - +68.1
     - 320
     - 17
     - ``u_request.snap_run`` to a window's ``pointer``
   * - ``u_request``
     - -78.1
     - +56.7
     - 39
     - 17
     - ``u_budget.frame_count`` to ``snap_mreq``
   * - groups
     - -205.4
     - +61.2
     - 188
     - 18
     - ``stage1_voq`` to ``stage_head_ptr``
   * - ``u_budget``
     - +7.0
     - +112.0
     - 34
     - 11
     - ``u_match.budget_take`` to ``budget``
   * - bus unit (``u_ahb``)
     - -66.5
     - +94.9
     - 29
     - 16
     - ``bus_address`` to ``ahb_hrdata``
   * - memory writes
     - +25.6
     - +83.1
     - 3
     - 9
     - ``stage0_voq`` to a register file's read enable
   * - memory reads
     - +479.7
     - +479.6
     - 168
     - 1
     - a memory's output to ``mc_read_held``
   * - ``gnt_`` outputs
     - +76.5
     - +73.6
     - 69
     - 4
     - ``u_grant.gnt_ptr`` to its port
   * - ``ahb_`` outputs
     - -19.6
     - +39.8
     - 32
     - 6
     - ``u_ahb.ahb_hrdata`` to its port
   * - ``enq_`` inputs
     - +246.5
     - +236.0
     - 66
     - 1
     - ``enq_dest`` to ``u_enqueue.port_dest``
   * - ``egr_`` inputs
     - +275.1
     - +291.3
     - 17
     - 1
     - ``egr_ready`` to ``u_request.ready``
   * - ``ahb_`` inputs
     - -4.6
     - +43.9
     - 37
     - 3
     - ``ahb_hwdata`` to ``u_ahb.bus_write_data``
   * - scan and reset ports
     - -132.5
     - +35.5
     - 18
     - 6
     - a group's ``uc_write_data`` to ``scan_out``

Other endpoints (the matching core's inputs from outside it, the slot
counter) are +102.0 ps and more after repair. Before repair the worst path
is 205 ps short (24% of the period); repair by sizing, buffering and SLVT
cells, with SLVT at 7.6% of the cells against the 28% allowed, brings every
class positive: the placed layout is at +25.1 ps, inside the period, which
is the first judgement's aim (within about 5% of 0.853 ns). The cells rise
from 125,115 synthesized to 140,077 placed (spares, scan flops and repair
buffers among them), 20,803.3 um2.

Levers. The order of the levers is: RTL restructuring that keeps every port
and register edge; the slot's spare cycles; the output stage; the
floorplan; SLVT in repair. This release applies the output stage (new in
Run 14) and otherwise closes on repair with SLVT, inside the floorplan of
release 1.1, whose matching core region (density 0.45) stands since Run 09
and was in place for the figures above. Section 12 of the plan of the
grade asks a lever of its own for each class and holds SLVT repair alone
to be no plan; for the classes inside the units that rule is not met, and
the RTL levers below are held in reserve, not made: the layout closes
without them (section Results, release 2.0), and each would change the
matching core's or a group's internal schedule, which the locked bench
checks only at the ports and registers, with its bench, coverage and
mutant runs to repeat. This is listed as open in the README. For each
class the lever that this release uses, and the one held in reserve:

* ``u_match`` loop and column arbiter (the two classes with the most
  endpoints near their worst, 720 and 143): the matching core's own region
  at density 0.45 (section Floorplan) keeps the 32 column arbiters and the
  accept logic together, and repair sizes the loop. In reserve, the slot's
  spare cycles: at D = 2 and U = 3 the result loads at +12 and may load as
  late as +15, since ``u_grant`` copies it at +16, so each unicast
  iteration may take three cycles (grant, accept, mask update) with no port
  or register edge moving, giving the loop a whole cycle more; and, for the
  column arbiter, the multicast/unicast pointer select registered a cycle
  ahead (the phase is known) and the one-hot grant encoded a cycle later.
  Neither is made: placement repair closed both classes, and each would
  change the matching core's internal schedule, which the locked bench
  checks only at the ports and registers.
* ``u_enqueue`` (the per-input counts ``uc_count`` and ``mc_count``
  behind the notification registers ``port_dest`` and ``port_input``):
  sizing in repair; no RTL lever is held, since the notification must
  land in a register at the port before any logic and its admission and
  drop edges (Interface of bellis_xsch, section Enqueue) leave no cycle
  to move.
* ``u_grant``, the windows, ``u_request``, the groups (the free-list search
  ``free_bits``, depth 16 before repair and the worst class at -205.4 ps),
  ``u_budget`` and the bus unit: sizing and SLVT in repair; after repair
  each has 37 ps or more (Run 13). In reserve for the groups: the free-list
  search split over two cycles of the group pipeline.
* ``gnt_`` and ``ahb_`` ports: the output stage. Each output comes
  straight from its register (Interface of bellis_xsch, section Port
  timing), and each ``ahb_`` input goes straight into one. In Run 13 the
  placer had left them where their logic pulled: the bus unit's read data
  registers 216 to 248 um from their pins behind up to four repair
  buffers, the ``gnt_`` registers up to 117 um (median 60 um). From Run 14
  global placement first fixes each register that drives a ``gnt_`` or
  ``ahb_`` output alone (with the inverter behind its ``QN`` pin), and each
  register that is the one load of an ``ahb_`` input, at its pin, lets the
  placer place the rest towards them, and releases them to repair, which
  sizes them for the pin's load (4 fF), and to detailed placement: 210
  registers; the 6 ports left out (``ahb_hready``, ``ahb_hreadyout``,
  ``ahb_hresp``, ``ahb_hsel``, ``ahb_htrans``) drive or load more than
  one cell and already stood within 5 um of their pins. Placed (Run 14), the
  ``gnt_`` outputs have +145.6 ps, the ``ahb_`` outputs +117.3 ps and the
  ``ahb_`` inputs +178.4 ps, against +73.6, +39.8 and +43.9 ps in Run 13;
  the bus unit's inner paths, which now carry the wire, have +65.2 ps. The
  clock report holds the port registers within the flops' spread. The
  base grade's routed +118.9 and +121.6 ps (Run 11), less 171 ps, would
  have been about -50 ps.
* ``enq_`` and ``egr_`` inputs: each lands in a register (depth 1), with
  229 and 280 ps placed (Run 14); no lever.
* Memory paths: the memories are clocked 20 ps before the flop mean
  (section Clock and scan), a lead chosen at 1.024 ns. The placed figures
  take no clock tree and so leave the lead out; at 0.853 ns the lead
  still takes its 20 ps from the setup into the memories, which the
  routed layout reports (``final_memory_paths.rpt``): at SS the worst
  setup into a memory was +114.0 ps and at FF the worst hold into one
  +9.7 ps, both at the register files (Run 14, routed). The register files' read
  paths run from their output pins, and the class memory reads holds them
  with the other memories' (+472 ps and more placed).

Slot schedule. Unchanged: no phase moves. At D = 2 and U = 3 the
multicast positions take +1 to +6, the window commit is at +7, the unicast
grants at +7, +9 and +11 and the accepts at +8, +10 and +12, the result
loads at +12 and ``u_grant`` copies it at +16 (section Slot schedule).

Utilization. The synthesized netlist (125,115 cells, 17,478.4 um2, and the
24 memories, 10,674.0 um2) fills the frozen core (350.460 x 173.070 um,
60,654.1 um2) to 46.41% at the start, against 46.02% for release 1.1; the
spare groups, scan flops and repair bring it to 52.2% placed (Run 13).

SLVT budget. At most 28% of the cells. Synthesis maps to LVT and RVT with
SLVT barred; only repair and the clock tree use SLVT. Run 13 used 7.6% at
placement; the clock tree and the repairs after it raise the share, which
the final layout reports (section Results, release 2.0).

Spare cells. Release 1.1's plan (section Spare cells) is made again in
this layout, with its check and damaged copies. Release 1.1 put each group
at its grid point, and the groups in the core's corners stood in rows with
no logic, up to 51.06 um from a leaf of the ungated clock. From release 2.0
each grid point moves to the median place of the logic cells within half a
pitch of it after global placement, and a point with no register within
half a pitch is dropped (the core's empty corners, and the rows over the
memory tiles that hold none), so that every group stands among the cells
it serves; the two groups beside the bus unit's and the south port
registers stand at their registers' median as before. Moving a point by up
to half a pitch can widen the gap between two groups, so the reach figures
of the spare check are measured again on the final layout and its count
and bounds restated (section Results, release 2.0).

Outline and pins. The die, the pins and their order are held by the
locked goal (die area between 62,934 and 62,935 um2), by the ``[frozen]``
table of ``signoff/bellis_xsch_1172.toml`` (pins, pin order and outline)
against release 1.2's floorplan with pins, which ``make release-1.2-pins``
builds from that release's commit, and by the own layout check (``make
check``). That rebuild is release 1.2's own: from a clean checkout of its
commit the whole flow gave a final DEF equal, byte for byte, to the one
release 1.2 delivered (SHA-256 8ff5a57b...7716, Run 13), and its floorplan
with pins is the same file on 4 threads and on 8.

Power. The locked limits of the grade scale the memory estimates with the
clock, to 1.8 mW for each 256x64 SRAM and 1.2 mW for each other SRAM, and
keep the static drop at most 3% per rail. Scaling release 1.2's sign-off
figures by 1171.875 / 976.5625 = 1.2 gives about 179 mW at the workload
and about 2.0% of drop, before the leakage of the added SLVT cells; the
same layout under the base grade's limits keeps the base figures. The
sign-off runs of release 2.0 measure both (section Results, release 2.0).

Hand-off. The views of release 2.0 add the shift mode and the grade: a
Liberty model at SS, TT and FF for each mode, one functional model for
both grades (a model holds no period), the constraints of each mode at
each grade, and the model check at both periods and in both modes
(section Timing models; Integration of bellis_xsch, section Timing
models).

Release 2.1: power recovery at 1171.875 MHz
-------------------------------------------

The chip gives its four pipes 400 mW at the faster grade, so each block
may draw at most 100 mW at TT on the bench's run ``test=workload``, seed
1, over the whole run, with the clock at 0.853 ns. Release 2.0 drew 178.8
mW there. Release 2.1 keeps everything else of release 2.0: die, pins, pin
order, the 24 memories, ports, registers and their behaviour cycle for
cycle, one layout signed off at both grades, and every target of both. The
locked limits of the faster grade add two goals: ``power_mw`` at most 100
and ``setup_slack_ns`` at least 0.016 (release 2.0: +17.0 ps), so the
recovery may not spend the timing margin.

Where the power goes. Release 2.0's layout, rebuilt from its commit (Run
17), measured by sign-off's ``power`` check at TT and split by
``scripts/power_report.py`` from the check's figures and its
``power/instances.tsv``:

==================================================  ==========  ==========
Kind (mW)                                           0.853 ns    1.024 ns
==================================================  ==========  ==========
Memories, the specification's estimate              33.60       28.00
Memories, the kit's leakage                         3.09        3.09
Memories, clock pins                                100.93      84.17
Memories, output nets                               0.07        0.05
Clock network                                       11.08       9.26
Registers                                           20.42       17.03
Combinational                                       9.62        8.06
Total                                               178.81      149.67
Standard-cell leakage (within the lines above)      0.33        0.33
==================================================  ==========  ==========

The estimate is added to each memory whatever it does (8 x 1.8 + 16 x 1.2
mW at 0.853 ns). The clock pins' figure comes from the kit's memory views,
which charge 1.345 pJ on each edge of each of the 32 memory clock pins
(the register files have two), whether the port is enabled or not: 3.15
mW a pin at 0.853 ns. The logic's 41.1 mW is mostly dynamic: it scales
with the clock, and the standard cells leak 0.33 mW at TT.

Access duty. ``make memory-duty`` runs the workload on the RTL at 0.853 ns
and counts, at each clock edge out of reset, the enable pins of every
memory port (4,399 edges):

===============================  ========  ===================
Port                             Duty      Groups
===============================  ========  ===================
Register file, read              31.1%     30.8% to 31.4%
Register file, write             31.2%     30.9% to 31.4%
Unicast store                    18.2%     17.7% to 18.6%
Multicast store                  3.7%      3.1% to 4.1%
===============================  ========  ===================

Levers. Each lever is budgeted at 0.853 ns from the figures above, before
any change:

.. list-table::
   :header-rows: 1
   :widths: 22 12 30 36

   * - Lever
     - Budget (mW)
     - Risk
     - Check
   * - 1. A clock gate on each memory clock pin
     - -79.5
     - The enable reaches the gate's latch earlier than the macro pin;
       the gate adds a stage to each memory branch; the bench's forwarding
       probes counted read clock edges (they now count the block's clock
       edges, see below).
     - Sign-off ``power`` and ``slack``; memory paths at SS and FF; the
       clock report; bench checks F1 and F2.
   * - 2. Clock gates on the occupancy flags
     - -3.5
     - 64 more gates for the tree to balance.
     - The clock report (skew, gates from the flop mean); ``power``.
   * - 3. Threshold recovery of data cells after closure
     - under -0.1
     - Setup margin, hold at FF.
     - The stage's own checks; ``slack`` at every corner.
   * - Total
     - 95.8 expected
     - 4.2 mW of margin on the goal.
     -

Lever 1 alone leaves the block at about 99.4 mW (21.4 mW for the gated
pins and about 0.1 mW for the 32 gates' own clock pins), so levers 2 and 3
must give the margin. With the read clocks left free the block would stay
near 116 mW.

Memory clock gates. Each memory wrapper (``xsch_sram_uc``,
``xsch_sram_mc``, ``xsch_rf_voq``) gates the macro's clock through an
``xsch_cg`` opened by that port's access enable: the chip enable of each
store, the read and write enables of the register file apart. The gate's
test enable is ``test_mode``, as for every gate, and the memory enables
stay held low in test mode. During reset the gate opens (``xsch_cg``
ORs in the reset) while the enables are low. A port whose enable is low
gets no edge, which the memory models treat as no access, so no port or
register edge moves. The read enable of the register file is
``stage0_valid`` without a collision, formed from registers in the same
cycle; it has a whole cycle less the gate's latency to reach the gate, so
no enable is decided a cycle earlier.

In each tile the gates stand beside their macros. The clock tree stage
takes the gates' clock inputs off the tree with the macros' own pins,
moves each gate to its macro pin, and hangs the gates of one macro on that
macro's branch: a driver at a tree tap and a buffer beside the gates. The
gates are sized by their macro pin (25 fF): ``ICGx1`` broke the slew limit
of 45 ps at SS (Run 18, first try), ``ICGx5`` holds it. The memory lead
(20 ps before the flop mean at SS) is counted at the macro pins, after the
gates, and skew (80 ps) and insertion (350 ps) still cover flops and
memory clock pins.

Register gating. A gate saves clock load only on a bank of more than
2.21 / (0.48 (1 - a)) bits (section Clock gates). Run 17's power by
instance shows that the largest ungated registers with low-duty enables
are the occupancy flags: the request builder's 32 x 32 ``occupied`` and
``occupied_two`` flags and each group's 128 ``occupied`` flags, 3,072
single-bit banks with their own enables that loaded through multiplexers
on every edge and drew 4.2 mW. A group writes one flag a cycle at most,
in 31% of cycles, so a row of one local input is written in about 8% of
cycles: each row of 64 flags (32 in the groups) gets its own gate, 32
gates in the request builder and 4 in each of the 8 groups (64 gates in
all), well above the
break-even size at that duty (5.0 bits at 7.8%). The matching core's small banks stay
ungated (162 such gates took the skew to 90 to 124 ps in Runs 04 to 08),
and so do the port registers, which load every cycle behind their pins.
Each gate's enable includes reset through ``xsch_cg``.

Threshold recovery. ``flow/vt_recovery.tcl`` runs on the routed database
after the ECO stage. It swaps each SLVT data cell to its LVT twin where
every path through the cell keeps at least 30 ps of setup slack at SS on
extracted wires, puts back the cells that fall under that floor round by
round, and stops with an error if setup at SS falls by more than 0.5 ps
or hold turns negative at either corner. Clock tree cells, memory branch
cells and clock gates keep their flavour: the tree is built in SLVT,
whose latest flop came at 326 ps at SS against 415 ps with LVT on the
global routes of the first SLVT tree (Run 09; release 2.0's routed tree
has its latest flop clock pin at 277.8 ps). The stage
writes the clock report again and checks the wires. At TT the standard
cells leak only 0.33 mW, so the swap saves little power; it lowers the
SLVT share and the leakage at SS, where leakage is about seven times
TT's.

First judgement. Setup and the memory enable paths are first judged after
the clock tree, with propagated clocks and the hold buffers in: placed
figures have no tree, no gate latency and none of the hold buffers. Every
routed layout with no setup or hold miss by the flow then goes to
sign-off's ``power`` and ``slack``, which decide both goals: the flow
reads setup at SS from 4 to 14 ps worse than sign-off on the same layout
(Runs 16, 18 and 19), too far apart for a goal with 1 ps of room, and
power takes its activity from the workload run on the final netlist,
which only sign-off's ``power`` check simulates. The flow's own power
estimate with the workload's activity was not run. Should setup fall
short, the levers held back are release 2.0's RTL levers of the matching
core (section Release 2.0).

Bench probes. A read that meets a write is skipped, so its gated read
clock has no edge in exactly the cycles that checks F1 and F2 count. The
register file model's probes therefore read the pins at the first edge of
either port in a cycle and count the cycles between such edges from the
time between them and the run's clock period (``+period_ns``), entering a
cycle without an edge as one that neither wrote nor met a write. Storage,
read and write lines of the model are unchanged.

Reset cycles. The gates open during reset, so the workload's reset edges
(7 of 4,406) clock every memory pin: about 0.13 mW of the whole run.

Parameter check. ``bellis_xsch`` stops at elaboration, by ``$fatal`` in a
generate branch, on values that the interface does not allow: D outside 2
and 3, U under 3, or 1 + 3D + 2U over 16. Under the sign-off RTL reader
(``read_slang``) D = 3 with U = 4, D = 2 with U = 5, D = 4 with U = 1,
D = 2 with U = 2 and D = 1 with U = 3 or 6 stop with the message; D = 2 with U = 3 or 4 and D = 3
with U = 3 elaborate. The bench and every layout use the defaults.

The memories' gain is by the kit's views, which charge every clock edge
the same. A compiled SRAM draws most of its energy per access and little
when idle, so in silicon the gain of lever 1 would be smaller.

Release 2.2: the lead rule and the checks in shift mode
-------------------------------------------------------

Release 2.2 changes the lead rule of the multicast pass and the RTL's
checks in shift mode. It keeps everything else of release 2.1: die, pins,
pin order, the 24 memories, ports, registers, the slot schedule, the port
and register edges, one layout signed off at both grades, and every target
of both.

Lead rule. Up to release 2.1 a frame start loaded every lead pointer from
a frame lead counter that stepped by one output a frame, so that no output
was skipped as lead in every frame (finding S1). With short frames that
load replaced the rotation: the lead was the first requesting output at or
after a counter that moved by one a frame. An output that follows a gap of
idle outputs then led for most counter values, one right after another
requesting output almost never, and an input that only such an output
chose waited until it led (findings LS1 and LS2 of the design review:
frames of 1 and 3 slots in priority mode, an input starved and its cells
dropped). Taking the load out brings back finding S1 (LS3). Two forms were
tried before the rule of the release. A frame lead pointer that every
frame start loads into the lead pointer, and that the frame start's pass
sets one past its lead, serves these three cases, but throws away the
rotation made within each frame (LR1) and freezes when a frame start has
no lead (LR2). Two pointers, one for the frame starts and one for the
other slots, in both modes, serve LR1 and LR2 too, but each pointer
rotates over its own kind of slot only, so with every output requested
and frames of 2 slots an output led once in 64 slots (LR1 at 35 slots
failed at frames of 2, 4 and 16). In release 2.2 the two pointers are used
in budget mode alone: a slot that starts a frame in budget mode leads from
the frame lead pointer, every other slot from the lead pointer, and the
pass sets the pointer it read one past its lead; no frame start loads a
pointer (Interface of bellis_xsch, sections Matching, Budgets and frames
and Lead hold). In priority mode the lead pointer is the algorithm's
dictator pointer. In budget mode the frame starts, where the budgets are
reloaded, rotate their lead among their requesting outputs, which serves
S1; the cost is that an output requested in every slot leads once in 32
frame starts and once in 32 other slots.

RTL. ``u_match`` holds the D frame lead pointers of 5 bits beside the lead
pointers, and a flag, loaded in phase 0 from the frame start and the mode
that it brings into force (``budget_mode``), that the slot leads from the
frame lead pointers. The flag selects, for each position, the pointer that
the lead arbiter reads and the pointer that loads in phase 3p + 3.
``u_budget`` loses the frame lead counter and its port ``lead_value``. At
D = 2 that is 11 flops in and 5 out; the lead arbiter's pointer input
gains one select level, from flops, beside a request input that is much
deeper.

Checks in shift mode. In shift mode the memory wrappers hold every enable
low, while the functional pipeline runs on memory outputs that do not
change; its state is lost, and a functional reset follows (Integration
notes of bellis_xsch, section Test modes and scan chains, which now asks
for ``rst_n`` low before ``test_mode`` falls). The assertions of
``u_enqueue``, the free lists and the groups check invariants of that
pipeline, so they are disabled with ``test_mode`` as with reset (finding
LS4). ``u_enqueue`` gains a ``test_mode`` input that only its assertions
read; no synthesized logic changes.

Layout. A new run of the flow from the new synthesis, in the frozen die,
pins and pin order, in place of an ECO of release 2.1's layout: the lead
change adds and removes registers in the matching core and their enables,
the flow rebuilds the whole layout with every stage's checks, and the own
checks and sign-off then judge the result as for any release. No ECO or
metal-change script is added for release 2.2.

Results. Run 22 (runs/22_release_2_2.rst) gives the release's figures,
which the README's section Targets and results lists against release
2.1's: setup +24.7 ps at SS at 0.853 ns by sign-off against the goal of
+16 ps, power 93.61 mW against 100 mW, and 157,356 cells in the final
layout against release 2.1's 160,550.

Release 2.3: override marks in the lead rule
--------------------------------------------

Release 2.3 changes how a lead pointer steps in budget mode. It keeps
everything else of release 2.2: die, pins, pin order, the 24 memories,
ports, registers, the slot schedule, the port and register edges, the
frame lead pointers, priority mode, one layout signed off at both grades,
and every target of both.

Lead rule. In release 2.2 the frame lead pointer served finding S1 only
when the frame start's pass ran and the starved output took part in it:
the pointer is read and stepped by that pass alone. Where an output's
first pass with its budget falls elsewhere, in a slot that reads the lead
pointer, the lead pointer's rotation over the other slots can come back to
the same value at that pass in every frame and skip the output every
frame. Findings LT1 (ENABLE 0 at every frame start, so no frame start
runs) and LT2 (the output not ready at every frame start) of the design
review show it, with the cell waiting for the whole run. What starves the
output is always the same event: the lead's input takes the output in
place of its own choice and spends its budget. Release 2.3 records that
event for each output, in an override mark, and makes the next step of
whichever pointer a pass reads go to the first marked output after the
lead (Interface of bellis_xsch, section Matching, steps 6 and 7). The mark
does not depend on which slot of the frame the pass falls in or on which
pointer it reads, so it serves the frame starts that do not run, the
outputs not ready at them and the outputs whose requesters a lower
position reserved alike; with one output marked, it can be overridden at
most 2D - 1 more times, once at each pointer that has not stepped since
the first override, before it leads. With no output marked, each pointer steps to
one past its lead as in release 2.2. In priority mode the marks are not
read, and the lead pointer stays the algorithm's dictator pointer.

The review of the change (design review, section Review of the override
marks) worked cases LT1 and LT2 by hand through the rule, and the
variants. A rule keyed to one slot of the frame (the first pass of each
frame with a lead, say) serves LT1 but not LT2, where that pass is the
frame start without the output; a rule keyed to one pointer's position
alone is led round by finding S1's own traffic; a search that puts marked
outputs first adds a search and select to the first cycle of the
position, the matching core's critical one, and is led round by the same
timed traffic as the rule of the release; a pointer that stays on a
marked output until it leads freezes the leads while that output is
paused. The marks do not close every case: with several marked outputs,
traffic timed to the slot can keep one of them from leading (finding
LT6), which stays open.

RTL. ``u_match`` gains 32 mark flops, loaded at each take from the own
choice flags that already move the multicast pointers; a step request,
the position, and one past the lead, registered at the take; a 66th
round-robin arbiter (``u_overridden_arb``) on the marks from one past the
lead; and a flag of the slot's mode, loaded in phase 0 beside the frame
lead flag. The lead or frame lead pointer loads the arbiter's result one
edge after the take, at +(3p+4), from flops alone. No lead pointer is read
between that edge and the next slot's first position, so the leads of
every slot are those of the rule. At D = 2 that is 41 flops and one
arbiter more. The lead arbiter and its select are unchanged.

Layout. A new run of the flow from the new synthesis, in the frozen die,
pins and pin order, as for release 2.2. The threshold recovery stage
allows the worst setup slack at SS to come down to its floor of 30 ps when
it starts above it (41.9 ps on this layout); it had held the worst slack
where it stood, which only held while that slack was under the floor. No
ECO or metal-change script is added for release 2.3.

Results. Run 23 (runs/23_release_2_3.rst) gives the release's figures,
which the README's section Targets and results lists against release
2.2's: setup +32.5 ps at SS at 0.853 ns by sign-off against the goal of
+16 ps, power 94.16 mW against 100 mW, and 160,491 cells in the final
layout against release 2.2's 157,356.

Release 2.4: the turn pointer in the lead rule
----------------------------------------------

Release 2.4 changes which output leads a pass in budget mode and how the
lead pointers step. It keeps everything else of release 2.3: die, pins,
pin order, the 24 memories, ports, registers, the slot schedule, the port
and register edges, the override marks, the frame lead pointers,
priority mode, one layout signed off at both grades, and every target of
both.

Lead rule. Release 2.3 sent the next step of every lead pointer to the
first marked output after the lead. That serves one marked output. With
two outputs overridden in turn, the step can go to the other output
whenever the first has its turn at a pass in which it takes no part, and
the first output is then never led (design review, row LU1: budget mode,
no frame start run, output 2 overridden at the first running slot of every
frame and absent at the second for want of budget). Release 2.4 gives one
marked output at a time the turn (Interface of bellis_xsch, section
Matching, The turn and step 2): a turn pointer, moved at every snapshot,
running or not, from an output whose mark is 0, or at the second frame
start after it came, to the first marked output after it. In budget mode
the marked output that it names leads at every pass in which it takes
part, so it takes its own choice and its mark clears; a pass so led steps
no lead pointer, and every other pass steps its pointer to one past the
lead, as the algorithm's dictator pointer does. The turn does not depend
on which slot of the frame, which kind of pointer or which position a pass
reads, and the second frame start lets an output that takes part once a
frame keep the turn for a whole frame, whether the frame start runs or
not. An overridden output that then takes part in a pass in every frame
leads or takes its own choice before the 63rd frame start; a lone marked
output has the turn from the next slot on.

The review of the change (design review, section Review of the turn
pointer) worked row LU1's case by hand through the rule, the guarantees
and the variants. Ageing the turn at every frame start is led round when
the turn comes to an output in a slot where it has no budget and leaves
at the frame start before its pass; ageing after a count of passes is
beaten by a longer frame; a turn that moves only when its output leads is
frozen by one paused marked output; keeping release 2.3's step as well
adds the step arbiter back and no bound; a lead search that puts marked
outputs first loops on row LU1's case as release 2.3 does; a turn that
also steps the pointer moves the dictator pointer away from the algorithm
for no gain.

RTL. ``u_match`` keeps release 2.3's 32 mark flops and its 66th
round-robin arbiter, which now searches the marks from one past the turn
pointer in phase 0 (``u_overridden_arb``, the turn arbiter), 16 - 3D edges
after the last take of the slot. The turn pointer (5 flops), its age bit
and a 32-bit turn mask, zero outside budget mode and with no mark, load
there beside the frame lead flag. In the first cycle of each position an
AND-OR of the mask and the outputs' requests, beside the lead arbiter,
selects the mask in place of the arbiter's grant before the lead register,
and a flop notes the pass led by the turn, which clears its step. The step
is one past the lead, registered at the take and loaded at +(3p+4) as in
release 2.3. Release 2.3's flag of the slot's mode goes. At D = 2 that is
38 flops more than release 2.3 and the same arbiters.

Layout. A new run of the flow from the new synthesis, in the frozen die,
pins and pin order, as for releases 2.2 and 2.3. The routed repair's setup
margin rises from 10 to 20 ps by the flow's reading: the flow read 13.1 ps
at SS on the first layout of the release, where sign-off read +18.6 ps,
2.6 ps above the goal, and the gap between the two readings has been 2 to
15 ps. No ECO or metal-change script is added for release 2.4.

Results. Run 24 (runs/24_release_2_4.rst) gives the release's figures,
which the README's section Targets and results lists against release
2.3's: setup +21.0 ps at SS at 0.853 ns by sign-off against the goal of
+16 ps, power 95.48 mW against 100 mW, clock skew 78.8 ps at SS against
80 ps, and 165,586 cells in the final layout against release 2.3's
160,491. The tree that the clock tree builder gave on this placement is
wider than release 2.3's (skew 55.0 ps), with 18,739 hold buffers against
14,552; the flow's clock settings are unchanged.

Power grid
----------

The grid is fed over the block's pins, its M9 straps. Below M9 every layer
of the grid carries the current of its neighbourhood to the next layer up,
and the static drop limit is 3% per rail (21 mV at 0.7 V), with an aim of
2.5% to leave room for the layout's changes.

Loads. Run 08's sign-off read 148.1 mW at TT, 211.6 mA on each net; 115.3
mW of it are the memories. The sign-off drop run of Run 08's trial grid
(below), with the same power, gave each register file 6.39 mW (9.13 mA)
over 8.36 x 33.6 um, each multicast store 4.26 mW over 16.72 x 42.0 um and
each unicast store 3.76 mW over 8.36 x 42.0 um; the cells share 32.7 mW
over about 50,000 um2. A register file thus draws 22.7
uW/um2, 35 times the cells' 0.65 uW/um2, and sets the grid: its current
enters through its M4 supply pins from M5 straps over it, and those reach
M6, M7, M8 and M9 in turn.

Resistance of one strap or via array, from sign-off's sheet and cut values:

.. list-table::
   :header-rows: 1

   * - Element
     - Value
     - Resistance
   * - M9 or M8 strap, 1.6 um
     - 0.401 ohm/sq
     - 0.25 ohm/um
   * - M7 strap, 0.288 um
     - 0.401 ohm/sq
     - 1.39 ohm/um
   * - M6 strap, 0.288 um
     - 0.38 ohm/sq
     - 1.32 ohm/um
   * - M5 strap, 0.12 um
     - 0.463 ohm/sq
     - 3.86 ohm/um
   * - V8, 14 x 14 cuts (M8 x M9)
     - 6.3 ohm/cut
     - 0.03 ohm
   * - V7, 14 x 3 cuts (M7 0.288 x M8)
     - 8.2 ohm/cut
     - 0.20 ohm
   * - V6, 4 x 4 cuts (M6 x M7, both 0.288)
     - 8.2 ohm/cut
     - 0.51 ohm
   * - V5, two bar cuts (M5 0.12 x M6 0.288)
     - 11.8 ohm/cut
     - 5.9 ohm

What failed. M6 and M8 both run east to west, so an M6 strap reaches the
mesh only where a vertical M7 piece joins it to M8. In Run 08's grid the M6
straps joined M9 by stacks at the M9 straps, 21.6 um apart, and the M8 mesh
joined only M9, so no layer but M6 carried current sideways: a register file
halfway between two M9 straps drew 3.0 mA over each of its three M6 straps
(one each 10.8 um of its height) along 6.5 um of 0.288 um M6, about 25 mV on
the solver's terms. The stacks' M7 landings took the M9 strap's 1.6 um
width (M7 widths are 0.032 to 0.544 um) and their V6 cuts stood 0.114 um
apart in arrays the deck flagged. The trial grid of Run 08 joined each M6
strap to an M7 strap under each M9 strap, but reached M8 only every 21.6 um
in y, so half the M6 straps' current ran up to 10.8 um along M7 (0.74
ohm/um at 0.544 um) first; sign-off read 4.01%.

The grid, by layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Pitch a net
     - Role
   * - M1, M2
     - 0.018 um rails
     - one row
     - the cells' pins
   * - M5
     - 0.12 um, VSS and VDD 0.072 apart
     - 5.4 um; 2.16 um over the memories
     - joins the rails and the memories' M4 pins to M6
   * - M6
     - 0.288 um, centres 3.2 um apart
     - 10.8 um
     - carries current from the M7 straps to the M5 straps
   * - M7
     - 0.288 um, under each M9 strap and halfway between
     - 10.8 um
     - joins M6 and M8 where an M8 strap lies over an M6 strap
   * - M8
     - 1.6 um, 1.6 um apart, one over each M6 strap
     - 10.8 um
     - carries current sideways from M9 to the M7 straps halfway
   * - M9
     - 1.6 um, 1.6 um apart; the block's pins
     - 21.6 um
     - source

Why these figures.

* M8 over M6. Each M6 strap lies under the middle of an M8 strap of its own
  net, so the V6 and V7 arrays at an M7 strap stand one over the other and
  M7 carries no current along itself. The M6 straps of a pair therefore
  stand as far apart as the M8 straps' centres (3.2 um), not 0.384 um.
* M7 at half the M9 pitch. With a joint to M8 every 10.8 um along each M6
  strap, no point of M6 lies more than 5.4 um from one. A register file
  (8.36 um) between two joints leaves at most 1.22 um of M6 on either side,
  and each of its M6 straps carries 1.5 mA from each side: about 6.6 mV
  from the joint to the file's middle (1.5 mA x 1.32 ohm/um x 3.3 um).
  With M7 under the M9 straps alone, the same file sits up to 10.8 um
  from a joint, as in Run 08.
* M8 at the M6 pitch, 1.6 um wide. The joints halfway between M9 straps are
  fed along M8 over 10.8 um from each side: a file's 3.0 mA per M8 strap,
  1.5 mA a side, gives 1.5 mA x 0.25 ohm/um x 10.8 um = 4.1 mV. M8 carries
  no signals, so its width costs no track.
* M7 width 0.288 um. The straps only join M6 to M8, so their width sets the
  via arrays: V6 of 16 cuts (0.51 ohm) and V7 of 42 cuts (0.20 ohm), 2.1 mV
  at 3.0 mA. Straps of 0.544 um gave 0.09 points less drop in the estimate
  below (2.85% against 2.94%) for 60% more M7 tracks.
* Via arrays. Every connection joins adjacent layers, so each landing is
  the crossing of two straps and keeps both widths. V6: cuts of 32 nm at 78
  nm leave 46 nm (rule 45 nm), square cuts 4 by 4 with 11 nm enclosure; the
  kit's bar cuts for this crossing are barred from the grid, as no run has
  taken them through the deck. V7: 32 nm at 114 nm leave 82 nm (46 nm). V8:
  40 nm at 114 nm leave 74 nm (57 nm). M8 and M9 at 1.6 um are below the
  M8 maximum width (2.0 um) and below the 1.805 um at which two cuts are
  needed.
* M5 and the memories. Unchanged: M5 straps 5.4 um apart in the core and
  2.16 um apart over each memory; a register file has four VDD straps, each
  crossing three M6 straps. Its 9.13 mA pass twelve V5 crossings (0.76 mA
  each, 4.5 mV) and M5 spans of 10.8 um fed from both ends (0.76 mA x 3.86
  ohm/um x 10.8/8 um, 4.0 mV).

Drop budget at the worst register file, on the solver's terms (sheet and cut
values above, the memories' power of that drop run): M8 4.1 mV, V7 and
V6 2.1 mV, M6 6.6 mV, V5 4.5 mV, M5 4.0 mV, the file's M4 pins and V4 about
1 mV; 22 mV in all, an upper bound that takes the worst position of the file
between two joints. Sign-off's drop check reads about 0.55 of the solver's
figure (below).

M7 tracks. The 64 M7 straps (0.288 um) take 448 of the 5,543 vertical M7
tracks within 0.072 um spacing, 8.1% of M7; signals keep 91.9%. Straps of
0.544 um at the same pitch would take about 13%.

Estimates. OpenROAD's analyze_power_grid on a copy of Run 08's routed
layout with its supply wiring removed and each grid below rebuilt, sign-off's
sheet and cut values, the memories' power of that drop run and the cells'
timer power at TT scaled to 32.7 mW, fed over the M9 straps. The solver read
the Run 08 grid at 5.21% and the trial grid at 7.49%, where sign-off read
2.82% and 4.01%: both 0.54 times the estimate. The cause of the factor was
not found; the estimates serve to compare grids only.

.. list-table::
   :header-rows: 1

   * - Grid
     - M7 tracks
     - VDD, estimate
     - VDD, sign-off
   * - Run 08: stacks from M6 to M9
     - landings only
     - 5.21%
     - 2.82%
   * - Run 08 trial: M7 0.544 um at 21.6 um, M8 at 21.6 um
     - about 6.5%
     - 7.49%
     - 4.01%
   * - M7 0.544 um at 21.6 um, M8 at 10.8 um over M6
     - 6.5%
     - 5.56%
     -
   * - M7 0.544 um at 10.8 um, M8 at 10.8 um over M6
     - 13%
     - 2.85%
     -
   * - M7 0.288 um at 10.8 um, M8 at 10.8 um over M6 (kept)
     - 8.1%
     - 2.94%
     - 1.63%
   * - the previous with 0.544 um M7, plus M6 (5.4 um) and M7 (4.32 um)
       straps over each memory
     - over 13%
     - 2.34%
     -
   * - M7 0.544 um at 21.6 um plus the memories' M6 and M7 straps
     - 6.5% and about 4% over the memories
     - 3.35%
     -

Result. The layout of commit d6ba644 (the grid above on the present
floorplan, routed with no violation; global route ended 276 tracks over the
adjusted capacity on 271 gcell edges, none short of real tracks) read
1.63% on VDD (11.4 mV, at the register file of tile 6) and 1.61% on VSS
(11.2 mV) in sign-off's drop check, with the same power as before (148.2
mW, 115.3 mW of it the memories): 0.55 times the estimate of 2.94%, as
the two reference layouts had given, and 1.4 points under the limit. Its
drc passed on the 130 of 648 windows the deck sampled (seed of the run):
no judged marker, so no V6 spacing or M7 width marker. Of the 91,434
markers in the 13 rules that sign-off does not judge, V7.M8.AUX.2 (9,228)
and V6.M7.AUX.2 (3,485) lie at the grid's V7 and V6 arrays, which are four
times as many as in the trial grid; they are listed here, not judged.

Straps over the memories lower the drop at the register files further, but
cost more M7 than the straps at 10.8 um. A denser M9 would lower the drop
only because sign-off feeds every M9 strap as a source, and the M9 pitch
stays at 21.6 um.

Timing budget
-------------

The cycle budget is in Sizes and margins. A 32-way round-robin grant fits one
cycle with its requests registered beside it. The lead-and-take step of a
multicast position needs the three cycles of the schedule. Synthesis maps to
LVT and RVT at SS with SLVT barred. The layout swaps every RVT cell of
``u_match`` to its LVT twin after the floorplan, and only timing repair may
use SLVT.

Timing models
-------------

The hand-off holds Liberty models of the block for each mode at SS, TT and
FF, written from the final layout with the corner's SPEF (``make views``):

* ``bellis_xsch_func_ss.lib``, ``_tt.lib``, ``_ff.lib``: the functional
  mode (``scan_en`` and ``test_mode`` at 0), for both grades;
* ``bellis_xsch_shift_ss.lib``, ``_tt.lib``, ``_ff.lib``: the scan shift
  mode (``scan_en`` and ``test_mode`` at 1), where chip integration times
  its scan connections, ``scan_in`` to the chains and the chains to
  ``scan_out``;
* beside them the constraints of each mode at each grade,
  ``bellis_xsch_func_1172.sdc`` (0.853 ns), ``bellis_xsch_func_976.sdc``
  (1.024 ns) and ``bellis_xsch_shift.sdc`` (10 ns, the same at both
  grades), and each corner's SPEF, the netlist and the abstract;
  ``files.txt`` lists them all.

Each corner's models come from sessions of their own, since with several
corners loaded a fast view took the slow corner's clock-to-output. The
functional session extracts the routed wires, writes the corner's SPEF,
reads it back and times the model, under the layout's own constraints
(1171.875 MHz); the shift session reads that SPEF and times the model under
the shift constraints. A Liberty model holds no clock period: its checks
and arcs count from the ``clk`` pin. So one functional model serves both
grades. The figures below are Run 13's: ``make views`` and the checks below
on its final layout, built at 0.853 ns. In trial sessions of Run 13 (outside ``make``)
that read each corner's SPEF and wrote the functional model, the model
written under the 976.5625 MHz constraints was the same file, byte for
byte, as under the 1171.875 MHz ones at SS, TT and FF; ``make
model-check`` holds the handed-off model to flat timing at both periods.

The top times the block by a model, so the model must carry what belongs
to the block and leave out only what the top applies itself:

* The block's part: its cells and wires, its clock tree from the ``clk``
  pin (the clock-to-output arcs and the setup and hold checks count from
  that pin), the capacitance of each pin, and the derates of its own
  constraints on its setup and hold checks (5% on cells and wires, 10% on
  the memories), which the top cannot apply to a check. The model writer
  puts these derates into the checks and none into the delay arcs.
* The top's part: its driver at each input and the clock pin, its loads,
  its 5% derate of cell and wire delays, which it applies to the model's
  clock-to-output arcs as to its own cells, its clock uncertainty, and the
  mode's period and case analysis. constraints/bellis_xsch_top_check.sdc
  states this part for the check below, for the functional mode at 853 or
  1024 ps and for the shift mode at 10 ns with the shift budgets of 4,000
  ps; Integration of bellis_xsch, section Timing models, tells the top.

Measured on release 1.0.1's views (Run 10, ``make model-parts``): with
the top's derate and driver applied, the models as the writer leaves them
agreed with flat timing of the hand-off netlist with its SPEF within -3.2
and +3.6 ps at every port group and corner; leaving the derate out of both
sides made the model 15 to 26 ps pessimistic at the inputs (its checks keep
the block's derate) and left the outputs unchanged; leaving the drivers out
made them agree within 0.05 ps at the inputs. The remaining
difference is the top's driver: the top sees each input pin as one lumped
capacitance, while in the routed net the wire's resistance shields part of
it from the driver, and the model's tables read the slew at the pin, not
along the net. At the longest input net (``ahb_hwdata[2]``, 10.8 fF) a
``BUFx2_ASAP7_75t_R`` reads 18.7 ps into the lumped pin against 14.2 ps into
the routed net at TT (a falling input, early, derated), so the model read up to 3.6 ps better hold there, and
a tenth of a picosecond better output hold through the clock pin.

The views step therefore times the flat netlist at each corner and mode
with the limits' port driver at every input, derated, without uncertainty,
and the written model alike inside a top of its own under the top's
constraints of the same mode and period, and moves each arc by which the
model reads the more optimistic: the hold checks of an input up by its
difference, a clock-to-output arc's early tables down. An arc where the
model reads the more pessimistic stays as it is (flow/views.tcl,
flow/views_pins.tcl). The model is thus exact for the limits' driver in
hold and pessimistic in setup, at most by the shielding at the longest
input net. A setup margin holds the period, so the flat margins name the
mode and period they were taken at and the model is timed at the same: the
views step of commit f7d047e took the margins at 0.853 ns and timed the
model at 1.024 ns, and on Run 13's layout raised the setup checks of every
timed input by up to 171.0 ps (its SS sessions, run in Run 13). On Run 13's
views the step moved the hold checks up by at most 1.35, 1.58 and 1.71 ps
at SS, TT and FF (``ahb_haddr[6]``), early clock-to-output tables down by at
most 0.08, 0.08 and 0.10 ps, and setup checks up by at most 0.06 ps (at
``scan_in[15]``, FF), alike in both modes: 513, 245 and 545 tables in the
functional models, 513, 244 and 546 in the shift models.

Tolerance: 5 ps. Under the top's constraints with the limits' driver the
model may be at most as optimistic as flat timing and at most 5 ps more
pessimistic. The comparison resolution is 0.001 ps, that of the figures and
tables, or two steps of the timer's single-precision times at the period
where that is larger: 0.0018 ps at 10 ns, where flat and model slacks of
the same path were seen 0.0010 ps apart. On Run 13's layout the
largest pessimism is the setup check of ``ahb_haddr[6]`` (0.9, 1.2 and 1.2
ps at SS, TT and FF, in each mode), the driver's delay into the lumped pin;
5 ps leaves that margin and about 4 ps more for a pin whose net grows, and
stays small against the port margins (the least is 14.7 ps, input hold of
``enq_`` at FF). ``make model-check`` compares the models with flat timing
by port group at each corner against this tolerance: the functional models
at 853 and at 1024 ps, the shift models at 10 ns with ``scan_en`` and
``test_mode`` at 1, each mode with its own groups. A port timed on one
side and not on the other fails, and so does a group without a timed port;
in the shift mode every scan port must be timed. The functional inputs are
timed in the shift mode too, on both sides: with ``scan_en`` held at 1 the
timer still checks the data pins of the scan flops, whose checks the
kit's library conditions on ``scan_en``. The check also holds the mean
clock arrival at the port registers to the clock report, once a corner.
``make model-fault`` shows it failing, and naming the port, on a
functional model with one clock-to-output arc 20 ps faster and on a shift
model with one ``scan_out`` arc 20 ps faster. Both run in ``make signoff``.

Run 13 (``make model-check``, 144 of 144 items): every port group agreed
at every corner, in each mode and at each period, never more optimistic
than 0.0006 ps in the functional mode and 0.0010 ps in the shift mode
(both below the resolution) and at most 1.2 ps more pessimistic. The
functional setup slacks at 1024 ps are those at 853 ps plus 171.0 ps on
both sides, and the hold slacks are the same. ``make model-fault`` failed
the damaged functional model at ``ahb_hreadyout`` (20.5 ps optimistic in
setup) and the damaged shift model at ``scan_out[15]`` (20.5 ps optimistic
in setup). Each compare rule was also seen to fail once on an edited copy
of Run 13's figures: a scan input untimed on the model side, a scan input
untimed on both sides, a group untimed on both sides, and a model timed at
another period than the flat side. The model side refuses a Liberty file
whose library is of another mode or corner, and ``make sdc-views`` a view
whose clock has another period than its name's grade; both were seen to
fail once (Run 13).

The correction is measured under the same top constraints that the check
applies (without the uncertainty, which falls alike on both sides), so for
the limits' driver the check's agreement follows from it; the check shows
that the handed-off models and netlist are the ones corrected, and fails
when an arc changes. With another driver the correction does not hold exactly: with
``BUFx4f_ASAP7_75t_R`` at every input the model read up to 0.6 ps better
hold and 0.1 ps better setup than flat timing (Run 10), and the port
registers' mean clock arrival moves with the driver of the clock pin.

The functional session times its model on the parasitics it extracted and
then read back from the SPEF, and the shift session, like the check, on
the SPEF alone. The two differ at the last digit of the file: a functional
model written in a session that read the SPEF alone differed from the
handed-off one in the sixth decimal of pin capacitances, in the second
decimal of some table values, and in some index points of the load tables
(Run 13, SS). Both pass the check.

Results
-------

Release 2.0
~~~~~~~~~~~

The release layout of 2.0 is Run 16: ``make signoff`` on a clean clone of
commit eaa8070, the layout of Runs 14 and 15 built again, the same final
DEF (runs/16_release_2_0.rst).
Its figures are the flow's own, on extracted wires in the functional mode
at 0.853 ns, unless named otherwise.

* Synthesis: 125,115 standard cells of 17,478.4 um2 and 24 memories of
  10,674.0 um2; 29,446 registers; 217 inferred clock gates over banks of 8
  to 64 registers and the RTL's 184.
* Outline: release 1.2's die, pins and pin order; starting utilization
  46.41%, final 54.56% (``measure.rpt``).
* Final layout: 153,775 logic cells of 22,221.2 um2, 3,042 spare cells of
  332.6 um2 among them; SLVT 11.81% of the other cells; 12,390 hold buffers, 4.55% of the standard cell area without the spares.
* Timing (``final_summary.rpt``): setup +4.3 ps and hold +6.6 ps at SS, setup +139.5 ps and hold +3.9 ps at FF; the worst setup path is the ``u_match`` grant-accept-mask loop (``column_index`` to ``accept_pointer``). Sign-off timing
  (``slack``, Run 16): setup +17.0 ps at SS, +113.3 ps at TT, +147.6 ps at
  FF at 0.853 ns and +188.0 ps at SS at 1.024 ns; outputs +74.2 ps at SS
  at 0.853 ns; hold +8.3 ps at SS, +4.9 ps at TT, +4.1 ps at FF; shift
  setup +5.70 ns.
* Clock (``bellis_xsch_clock.rpt``): skew over flops and memories 60.3 ps at SS, 45.3 ps at TT, 39.9 ps at FF; latest clock pin 277.8 ps at SS; memory pins 8.3 to 26.4 ps before the flop mean at SS; port registers -20.9 to +10.4 ps from it.
* Port registers at their pins: 210; outputs routed at SS +107.9 ps (``gnt_``) and +76.5 ps (``ahb_``).
* Memory paths (``final_memory_paths.rpt``): worst setup into the memories
  +114.0 ps at SS, worst hold into them +9.7 ps at FF (the register files).
* Route: 10 crowded places after global route; detailed route and the
  repair after it end with 0 violations.
* Spare cells: 169 groups, 1.52% of the other standard cells; farthest
  register 20.90 um from a free spare flop, farthest free spare flop 33.56
  um from a leaf of the ungated clock.
* Sign-off (Run 16): the whole recorded run under each configuration ended
  SIGNOFF PASS (29 checks at 1171.875 MHz, 28 at 976.5625 MHz); power at
  the workload 178.8 mW at 0.853 ns and 149.7 mW at 1.024 ns, static IR
  drop 1.95% and 1.63%; the run with the release bars under the faster grade's configuration ended
  SIGNOFF PASS (30 checks).

Release 1.1
~~~~~~~~~~~

The release layout of 1.1 is Run 11: the frozen RTL with the one
change after the freeze (``entry_mc``, runs/09_closure.rst), laid out by the
flow of commit 99130aa with the spare cells. Its figures are the flow's own,
on extracted wires in the functional mode, unless named otherwise; the whole
sign-off run of that layout gives those named sign-off's. Release 1.0's
figures (Run 09) stand beside them in runs/11_release_1_1.rst.

* Synthesis: 122,242 standard cells of 17,239.5 um2 and 24 memories of
  10,674.0 um2; 29,445 flops; 396 clock gates, 184 of the RTL and 212
  inferred over banks of 8 to 64 registers.
* Outline: die 354.780 x 177.390 um, core 350.460 x 173.070 um; starting
  utilization 46.02%, final utilization 53.77% (``measure.rpt``).
* Final layout: 148,557 logic cells of 21,740.5 um2, 3,132 spare cells of
  342.5 um2 among them; SLVT 8.05% of the other cells; 10,810 hold
  buffers, 3.98% of the standard cell area without the spares
  (``measure.rpt``).
* Timing (``final_summary.rpt``): setup +57.9 ps and hold +9.8 ps at SS,
  setup +260.5 ps and hold +5.9 ps at FF; worst setup by unit in
  ``u_match``. Sign-off timing: setup +69.2 ps at SS, +237.3 ps at TT,
  +288.8 ps at FF; hold +11.1, +10.1 and +5.6 ps, both modes.
* Clock (``bellis_xsch_clock.rpt``): skew over flops and memories 57.4 ps at
  SS, 45.3 ps at TT, 41.7 ps at FF; latest clock pin 284.2 ps at SS; memory
  pins 6.2 to 26.8 ps before the flop mean at SS; port registers -18.6 to
  +14.8 ps from it.
* Memory paths (``final_memory_paths.rpt``): worst setup into the memories
  +201.8 ps at SS, worst hold into them +14.7 ps at FF.
* Route: 8 gcell edges one track over before detailed route, each with free
  tracks; detailed route and the repair after it end with 0 violations.
* Scan: 16 chains of 1,840 or 1,841 flops (``scan_chains.rpt``), the spare
  flops on none.
* Spare cells: 174 groups, 1.60% of the other standard cells; no register
  farther than 19.06 um from a free spare flop (``make spares``).
* Sign-off: static drop 1.63% on VDD and 1.61% on VSS, power 149.3 mW at
  TT, clock slew 34.4 ps at TT; the recorded whole sign-off run ended
  SIGNOFF PASS with 28 checks, and the run with the release bars with 29
  (runs/11_release_1_1.rst).

Release 1.2 (Run 12, runs/12_release_1_2.rst) changes that layout in metal
and vias alone, and its flow figures above are unchanged: the same cells,
utilization, SLVT share, hold buffers, worst slacks and clock skew. What
differs: 9 spare cells joined to the logic (8 gates and buffers, and the
spare flop that became ``u_ahb.ctrl_lead_hold``), 26 nets routed again,
chain 12 of 1,842 flops, and at the endpoints that the change reaches a
worst setup of +149.5 ps at ``ahb_hrdata[2]`` and +310.0 ps at the lead
pointers (before: +234.0 and +362.9 ps).

The figures below are those of Runs 02 and 03, whose RTL predates the sharing
of the column arbiters between multicast choice and unicast grant, so the
figures of ``u_match`` may differ for the present RTL.

Synthesis by unit (Run 02, medium effort).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - ``g_group[g].u_group``, each of 8
     - 4,472
     - 638.1
   * - ``u_match``
     - 29,221
     - 3,357.7
   * - ``u_request``
     - 20,868
     - 2,866.9
   * - ``u_enqueue``
     - 17,264
     - 2,718.4
   * - ``u_grant``
     - 4,578
     - 618.7
   * - ``u_ahb``
     - 2,752
     - 404.3
   * - ``u_budget``
     - 1,407
     - 186.7
   * - ``g_window[i].u_window``, each of 32
     - 490 to 510
     - about 82
   * - top-level glue
     - 1,912
     - 95.8
   * - total
     - 129,646
     - 17,987

Placement at SS with estimated wires and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 03
   * - Synthesized cells
     - 129,646
     - 130,542
   * - Registers
     - 29,274
     - 29,445
   * - Placed cells
     - 140,582
     - 141,797
   * - Placed cell area (um2)
     - 20,978.9
     - 20,980.4
   * - Utilization
     - 51.1%
     - 51.1%
   * - Worst setup slack (ps)
     - +31.8
     - +32.8
   * - Total negative slack (ps)
     - 0
     - 0
   * - Worst hold slack (ps)
     - +16.2
     - +8.7
   * - SLVT share of cells
     - 5.2%
     - 5.0%
   * - Global placement overflow
     - 0.099
     - 0.099

Worst setup slack by unit in Run 03 (ps).

.. list-table::
   :header-rows: 1

   * - Unit
     - Slack
   * - ``u_match``
     - +32.8
   * - ``u_grant``
     - +36.5
   * - output ports
     - +93.8
   * - ``u_group``
     - +125.6
   * - ``u_enqueue``
     - +128.7
   * - ``u_ahb``
     - +132.3
   * - ``u_window``
     - +161.9
   * - ``u_request``
     - +170.1
   * - ``u_budget``
     - +217.4

Open points.

* The synthesized count of 122,242 cells (Run 09; 121,892 in Run 04) is
  above the planned 100,000 cells of the sign-off limits, which were set
  from the first estimate of 50,000. The count stands as measured, and the
  miss is listed.
* The slacks of Runs 02 and 03 use ideal clocks and estimated wires; the
  routed and extracted figures are Run 09's, above.
* The bench step of Run 03 was stopped after 21 minutes of its simulator
  build at 32 GB, so no run records the bench passing.
