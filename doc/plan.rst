Plan of bellis_xsch
===================

bellis_xsch is the unicast and multicast crossbar scheduler of one 32-port
fabric pipe. Each pipe switches 32 ports of 100GE as 256-byte cells with 1.25x
fabric speedup, so a cell slot is 16.384 ns, or 16 cycles of the 1.024 ns
fabric clock. In every slot the block computes one matching of inputs to
outputs: a multicast pass with fanout splitting, a rotating lead output and a
look-ahead window, then at least three iterations of iSLIP over the inputs and
outputs left over. The block is built flat in asap7 from about 50,000 standard
cells and 24 SRAM macros.

What the ports and registers do is in the interface specification
(interface.rst). This plan gives the units, the memories, the slot schedule,
the internal interfaces, and the floorplan, clocking and power grid.

Method
------

The multicast pass follows the look-ahead scheduler of Traffic Management for
Next Generation Transport Networks, Section 4.4: outputs submit their choices,
one output dictates in rotation, the others take their own decision where the
dictator's input does not claim them, and cells behind the head of the window
take part in order. A cell served to part of its fanout keeps its residue in
place. The budgeted share is a weighted round-robin over frames in the manner
of Scheduling Real-Time Messages in Packet-Switched Networks, Chapter 4: each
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

The staging schedule below needs D of at least 2: at D = 1 the commit falls at
edge +4, before the last staged cell lands.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Function
   * - ``bellis_xsch``
     - top
     - Instances and wiring only
   * - ``xsch_reset``
     - ``u_reset``
     - Port register of ``rst_n``; its output ``reset_n`` is the synchronous
       reset of all logic
   * - ``xsch_slot``
     - ``u_slot``
     - Phase counter of the slot
   * - ``xsch_enqueue``
     - ``u_enqueue``
     - Enqueue port registers, admission, per-input counts, the eight enqueue
       FIFOs, drop return
   * - ``xsch_group``
     - ``u_group_0`` .. ``u_group_7``
     - Inputs 4g to 4g + 3: VOQ state engine, unicast store, free list,
       multicast FIFOs, staging reads, dequeues
   * - ``xsch_freelist``
     - one a group
     - 256-entry free bitmap with a find-first-free encoder
   * - ``xsch_window``
     - ``u_window_0`` .. ``u_window_31``
     - One input's window of D cells and its staged cell
   * - ``xsch_request``
     - ``u_request``
     - ``egr_ready`` port register, VOQ occupancy flags, in-flight correction,
       snapshot registers
   * - ``xsch_budget``
     - ``u_budget``
     - Frame counter, frame lead counter, per-output budgets
   * - ``xsch_match``
     - ``u_match``
     - Multicast pass and unicast iterations
   * - ``xsch_rr_arb``
     - in ``xsch_match``
     - 32-way round-robin arbiter in one cycle
   * - ``xsch_grant``
     - ``u_grant``
     - Result copy, pointer collection, grant beats, grant counts
   * - ``xsch_ahb``
     - ``u_ahb``
     - AHB-Lite slave, registers, counters
   * - ``xsch_sram_uc``, ``xsch_sram_mc``, ``xsch_rf_voq``
     - one each a group
     - SRAM wrappers, the only modules that name a macro
   * - ``xsch_cg``
     - where gated
     - Clock gate wrapper (``ICGx1_ASAP7_75t_R``, test enable ``test_mode``)

Memories
--------

Each group has three macros, 24 in all (10,674 um2 of LEF area).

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
       {input[1:0], slot[5:0]})
   * - VOQ state, 128 x 64
     - ``fakeregfile_128x64`` (1R1W, ``rclk`` = ``wclk`` = ``clk``)
     - head[7:0], tail[7:0], count[6:0], head_ptr[15:0] (bits 38:0)
     - One word a VOQ, address {input[1:0], output[4:0]}; whole-word writes,
       ``wmask_in`` tied high

Unused word bits are written 0. A count never passes 64, because each input may
hold at most 64 unicast cells; four inputs can therefore never exhaust the 256
entries of their store.

Unicast enqueue of cell C into VOQ v with tail T: take a free entry E; if v
holds cells, write store[T] = {E, C} and state {head, head_ptr, tail = E,
count + 1}; if v is empty, write no store word and state {head = E,
head_ptr = C, tail = E, count = 1}. Dequeue: the granted pointer is head_ptr;
read store[head] for the new head and head_ptr; free the old head; count - 1.
A state word is valid only while the VOQ's occupancy flag is set, so SRAM
contents need no reset.

Timing notation
---------------

Edge +k is edge Z(m) + k of the current slot m (interface.rst, Slots).
``phase`` from ``xsch_slot`` is k mod 16 during the cycle that ends at edge +k.
A register that loads "at edge +k" is enabled by ``phase == k mod 16``. Every
inter-unit signal below is a register output unless marked.

Slot schedule
-------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Work
   * - +0
     - Snapshot registers load (``xsch_request``); lead pointers reload at a
       frame start; budgets reload at a frame start (``xsch_budget``)
   * - +1 to +3D
     - Multicast position p in three cycles: +(3p+1) each output's choice and
       the lead; +(3p+2) the lead's input I is registered; +(3p+3) I takes its
       outputs, reservations are registered
   * - +3D
     - Commit outputs of ``xsch_match`` load (take, position, set, budget
       takes)
   * - +3D+1
     - Windows commit and load their returns (pointer, emptied); budgets
       decrement
   * - +3D+1 to +3D+2U
     - Unicast iteration u: grant registered at the first edge, accept and
       mask update at the second
   * - +3D+2U (at most +15)
     - Match result registers load; held until the next slot's result
   * - +3 to +10
     - Enqueue FIFO pops (one per FIFO per edge)
   * - P+2
     - Group issues the enqueue op popped at edge P
   * - +13 to +16
     - Staging reads, local input j at +13+j (read address registered)
   * - +16
     - ``xsch_grant`` samples the match result and the windows' returns; the
       groups and ``xsch_enqueue`` sample the match result
   * - +17
     - Unicast counts fall (``xsch_enqueue``); grant counts registered
   * - +17 to +20
     - Dequeue of local input j issued at +17+j (regfile read address
       registered)
   * - +18
     - GNT_UC and GNT_MC count
   * - +19
     - Multicast counts fall for the staging of this slot
   * - +19+j
     - Head pointer of local input j's dequeue registered in its group
   * - +23
     - ``xsch_grant`` registers the head pointers
   * - +24 to +31
     - Beat registers load beats 0 to 7; sampled at +25 to +32

One matching starts every 16 cycles at any depth. At D = 3 and U = 3 the core
uses all 16 cycles and its result is sampled in the next slot's snapshot cycle.

Group pipeline
--------------

A group issues at most one operation a cycle into one ordered pipeline. Stage 0
is the op register that drives the regfile read address.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - I
     - Stage 0 loads (regfile read address; multicast store write for a
       multicast op)
   * - I+1
     - Regfile captures the read
   * - I+2
     - State word registered; early fields (count, tail, empty) forwarded
       from older ops still in the pipeline
   * - I+3
     - Flag update registered (to ``xsch_request``); store address
       registered: write store[T] for an enqueue, read store[head] for a
       dequeue
   * - I+4
     - Store captures
   * - I+5
     - Store read data registered
   * - I+6
     - New state word registered; head and head_ptr forwarded from an older
       dequeue of the same VOQ
   * - I+7
     - Regfile captures the write

Only unicast ops use the regfile and the unicast store; a multicast op writes
the multicast store at its issue and passes down the pipeline without a state
read or write. Every unicast op writes at I+7, so writes stay in issue order.
An op's read captured at I+1 misses the writes of the ops issued at I-6 to
I-1 (the one at I-6 writes at the same edge, and its read data is then taken
as stale). The op therefore takes the whole newest word of its VOQ from the
youngest of those ops that used the same VOQ: head, head_ptr, tail and count
of an enqueue, and count, tail and emptiness of a dequeue are known at I+2;
head and head_ptr of a dequeue are known only at I+6 and are merged there. An
enqueue into a VOQ that an older dequeue emptied sets head and head_ptr itself.

The free list allocates an enqueue's entry E at I+2, from the bitmap as it
stands after edge I+1, and a dequeue releases its old head at I+2, straight
from the regfile's read data. A group can be exactly full (four inputs of 64
cells each): the first enqueue that the unicast count admits after a dequeue
is issued at +21 at the earliest and allocates at +23, after the release of
local input 3's dequeue (issued +20) at +22.

Issue phases: enqueue ops at P+2 for pops at +3 to +10 (edges +5 to +12);
multicast store writes then capture at +6 to +13. Staging reads at +13 to +16
capture at +14 to +17, so the two never meet on the multicast store. Dequeues
at +17 to +20 (the next slot's +1 to +4). A dequeue never needs head or
head_ptr by forwarding: the enqueue that made the VOQ visible to the snapshot
was written by edge +1, and the previous dequeue of the same VOQ wrote at the
previous slot's +11 at the latest. It can still need count and tail from an
enqueue popped at +9 or +10 and still in the pipeline.

The flag update of an enqueue popped at P is registered in the group at P+5,
in ``xsch_request`` at P+6, and reaches the flags at P+7. A dequeue's flag
update reaches the flags at +22+j, before the next snapshot.

Internal interfaces
-------------------

All modules take ``clk`` and ``reset_n`` (synchronous, active low, from
``u_reset``). ``phase[3:0]`` comes from ``u_slot``. Buses are packed, element x
at ``[x*W +: W]``; an index (i, p) over inputs and positions is i*D + p, and
(i, k) over inputs and outputs is i*32 + k.

``xsch_enqueue`` to ``xsch_group`` g (loaded at the pop edge P, one cycle wide):
``op_valid``, ``op_input[1:0]`` (local input), ``op_mc``, ``op_dest[31:0]``
(fanout, or output in bits 4:0), ``op_ptr[15:0]``, ``op_class[1:0]``. The
group registers it at P+1 and issues it at P+2.

``xsch_group`` g to ``xsch_request``: ``flag_valid``, ``flag_voq[6:0]``
({local input, output}), ``flag_ne``, ``flag_m2``, loaded at I+3.
``xsch_request`` registers them and writes ``ne`` and ``m2`` of VOQ
(4g + input, output) one edge later.

``xsch_group`` g to ``xsch_window`` 4g+j: ``fill_valid``, ``fill_fanout[31:0]``,
``fill_ptr[15:0]``, ``fill_class[1:0]``, a one-cycle pulse loaded at +16+j;
the window loads its staged cell at +17+j.

``xsch_window`` to ``xsch_group``: ``staged_empty`` (1 when the staged cell is
empty), which the group samples at +12.

``xsch_group`` g to ``xsch_enqueue``: ``unstaged[3:0]``, loaded at +17, one
cycle wide: local inputs whose staging read of this slot took a cell.
``xsch_enqueue`` registers it at +18 and lowers the multicast counts at +19.

``xsch_group`` g to ``xsch_grant``: ``head_ptr[63:0]`` (local input j at
[16j +: 16]), lane j loaded at +19+j and held to the next dequeue of that input.

``xsch_match`` to ``xsch_window`` i (loaded at +3D, held to the next load):
``commit_take[i]``, ``commit_pos[2i +: 2]``, ``commit_set[32i +: 32]``; and
``match_run`` (the slot runs). The window commits at +3D+1 (phase 3D).

``xsch_window`` i to ``xsch_grant``: ``return_ptr[15:0]`` and
``return_empty`` (the cell sent this slot left the window), loaded at +3D+1.

``xsch_window`` i to ``xsch_request``: ``window_valid[D-1:0]``,
``window_residue[32D-1:0]``, ``window_class[2D-1:0]`` (register outputs).

``xsch_budget`` to ``xsch_request`` (combinational in the snapshot cycle):
``budget_zero[31:0]`` and ``budget_mode``, already reloaded when the snapshot
starts a frame. To ``xsch_match``: ``frame_start`` and ``lead_value[4:0]``,
valid in the snapshot cycle (phase 0). To ``xsch_ahb``: ``mode_in_force``.

``xsch_match`` to ``xsch_budget``: ``budget_take[31:0]``, loaded at +3D with
the commit outputs; budgets decrement at +3D+1 in budget mode.

``xsch_request`` to ``xsch_match`` (snapshot registers, loaded at +0):
``snap_run``, ``snap_ureq[1023:0]`` (i, j), ``snap_mreq[32*D*32-1:0]``
((i, p), output), ``snap_mbudget[32*D-1:0]`` (cell (i, p) uses the budget). To
``xsch_ahb``: ``status_enable``.

``xsch_match`` result (loaded at +3D+2U, held until the next): per output
``result_valid[31:0]``, ``result_input[159:0]``, ``result_mc[31:0]``,
``result_highest[31:0]`` (k is the highest output of its input's multicast
set); per input ``uc_valid[31:0]`` and ``uc_output[159:0]``; ``result_run``.
A slot that does not run loads all valid bits as 0. ``xsch_request`` reads
``uc_valid`` and ``uc_output`` in the snapshot cycle (in-flight correction);
``xsch_grant``, the groups and ``xsch_enqueue`` sample them at +16.

``xsch_grant`` to ``xsch_ahb``: ``count_uc[5:0]``, ``count_mc[5:0]``, loaded at
+17 for one cycle. ``xsch_enqueue`` to ``xsch_ahb``: ``count_enq_uc``,
``count_enq_mc``, ``count_drop_fifo``, ``count_drop_fanout``,
``count_drop_uc_limit``, ``count_drop_mc_limit`` (2 bits each), loaded at e+1
for a notification sampled at e; the counters add them at e+2.

``xsch_ahb`` outputs: ``ctrl_enable``, ``ctrl_mode``, ``frame_length[15:0]``,
``weight[255:0]``. The SLOTS counter counts locally from ``ctrl_enable`` and
``phase``.

The kit's simulation models of the three macros do not serve: the regfile's
has single-port pins, and all three OR a write into the old word. The project
keeps its own models with the pins of the LEF and Liberty views and plain
writes. The regfile model returns unknown data for a read of the address
written at the same edge, so that a use of such data shows in four-state
simulation.

SRAM wrappers: ``xsch_sram_uc`` and ``xsch_sram_mc`` take ``enable``,
``write``, ``address[7:0]``, ``write_data`` and give ``read_data`` one edge
after a read; ``xsch_rf_voq`` takes ``read_enable``, ``read_address[6:0]``,
``write_enable``, ``write_address[6:0]``, ``write_data[38:0]`` and gives
``read_data[38:0]``. Each holds its macro's chip enables low while
``test_mode`` is 1.

Reset
-----

``rst_n`` goes through one port register in ``xsch_reset``; its output
``reset_n`` resets every register behind the port registers at the next edge.
The enqueue, ``egr_ready`` and AHB port registers also have one stage and no
reset, so a transfer sampled with the first high ``rst_n`` meets logic that is
already out of reset. Every clock gate's enable includes ``!reset_n``, so
gated registers reset too. The AHB response registers are not reset; they
settle from their inputs within two cycles and take the reset state from
``reset_n``.

Clock, scan and clock gating
----------------------------

One tree from the ``clk`` pin at the centre of the north edge. Skew at most 80
ps over flops and SRAM clock pins; insertion at most 350 ps. The SRAM clock
pins hang on a branch about 40 ps earlier than the flop mean, which covers
most of the 50 ps SRAM input hold; the 218 ps SRAM read leaves setup room.
Registers at ports stay within 30 ps of the flop mean.

Every flop is a scan flop (SDFH), in 16 chains stitched by location after
global placement, ordered so that no chain crosses the die more than once.
Clock gates are ``ICGx1`` behind ``xsch_cg`` with test enable ``test_mode``.
Windows, free bitmaps, AHB registers and counters, and grant registers are
gated.

Floorplan
---------

The outline is a 2:1 rectangle, fixed at RTL freeze from a starting
utilization of 46%. The first estimate is a core of about 286 x 143 um.

* North band: the eight group tiles g0 to g7, west to east, each about 31 x 76
  um: the unicast store above the VOQ regfile on the tile's west side (mirrored,
  pins east), a 6 um pin channel, and the multicast store on the east side
  (pins west). The group engine sits in the pocket below the multicast store. A
  10 um gap between g3 and g4 carries the clock, AHB, reset and scan pins and
  the clock trunk. Signals cross the macros on M5 to M7.
* Centre band: windows and the request builder below the tiles; the matching
  core at the centre, about 5,500 um2, laid out as input rows by output
  columns; budgets beside it.
* South strip: port registers at their pins. South edge, west to east, over
  its middle 60%: ``enq_`` lane 0, lane 1, ``gnt_drop_``, ``egr_ready[0..31]``,
  ``gnt_`` lanes 0 to 3 with ``gnt_beat``. North edge: ``clk`` at the centre,
  then ``rst_n``, ``ahb_``, ``scan_``, ``test_mode``.

Power grid
----------

Rails on M1 and M2; sparse straps on M5 and M6; a mesh on M8 and M9; supply
pins on M9 over the whole block. Macro supply pins (M4) are joined by M5
straps over each macro. Static drop at most 3% per rail, with 1.5 mW per
``fakeram_256x64`` and 1.0 mW per other macro.

Timing budget
-------------

At SS, 1,024 ps less 30 ps uncertainty, SDFH clock-to-output (103 to 125 ps in
RVT) and setup, less 5% OCV on the data path, leaves about 790 ps in RVT and
830 ps in LVT. A 32-way round-robin grant fits one cycle with its requests
registered beside it; the lead-and-take step of a multicast position needs the
three cycles of the schedule. The matching core is synthesized in LVT.
