Interface of bellis_xsch
========================

bellis_xsch schedules the crossbar of one 32-port fabric pipe. Every 16 cycles
(one cell slot) it computes one matching of up to 32 input-output pairs from the
cells that it holds, and sends the 32 grant entries of that matching to the
crossbar datapath as eight beats of four entries. This document gives what you
see at the ports and registers, fully enough to verify the block from. The
microarchitecture is in the Plan of bellis_xsch.

Conventions
-----------

Everything runs on ``clk``. Edges are numbered from the first rising edge at
which ``rst_n`` is sampled high, which is edge 0. An input is *sampled at edge
e* when the value driven before edge e is taken at edge e. An output is
*sampled at edge e* by the receiver in the same way, so an output register
loaded at edge e - 1 is sampled at edge e.

Lane l of a packed bus of lane width W is bits ``[l*W +: W]``.

``D`` is the parameter ``LA_DEPTH`` (multicast cells per input window, default
2, supported values 2 and 3). ``U`` is the parameter ``UC_ITERS`` (unicast
iterations, default 3, at least 3, with 1 + 3D + 2U at most 16). The
1171.875 MHz grade is built and supported at D = 2 and U = 3 only; the
other values belong to the 976.5625 MHz grade, and every value keeps the
one slot schedule that this document gives.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Fabric clock, 1.024 ns (976.5625 MHz), or 0.853 ns (1171.875 MHz)
       in the faster grade. AHB uses it too.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low.
   * - ``enq_valid``
     - in
     - 2
     - Lane l carries a notification.
   * - ``enq_mc``
     - in
     - 2
     - Lane l is multicast (1) or unicast (0).
   * - ``enq_input``
     - in
     - 10
     - Input port of lane l (5 bits a lane).
   * - ``enq_dest``
     - in
     - 64
     - Lane l: multicast fanout (32 bits, bit k for output k), or unicast
       output in bits 4:0 (bits 31:5 are ignored).
   * - ``enq_ptr``
     - in
     - 32
     - Cell pointer of lane l (16 bits a lane).
   * - ``enq_class``
     - in
     - 4
     - Multicast class of lane l (2 bits a lane); ignored for unicast.
   * - ``egr_ready``
     - in
     - 32
     - Bit k: output k can take more cells (see Output ready).
   * - ``gnt_beat_valid``
     - out
     - 1
     - A grant beat is on the port.
   * - ``gnt_beat``
     - out
     - 3
     - Beat number b; lane l carries output 4b + l.
   * - ``gnt_valid``
     - out
     - 4
     - Lane l holds a grant.
   * - ``gnt_input``
     - out
     - 20
     - Input of lane l's grant (5 bits a lane).
   * - ``gnt_ptr``
     - out
     - 64
     - Cell pointer of lane l's grant (16 bits a lane).
   * - ``gnt_last``
     - out
     - 4
     - Lane l is the last copy of its cell.
   * - ``gnt_drop_valid``
     - out
     - 2
     - Lane l returns the pointer of a dropped notification.
   * - ``gnt_drop_ptr``
     - out
     - 32
     - Pointer returned on lane l (16 bits a lane).
   * - ``ahb_hsel`` ... ``ahb_hready``
     - in
     - 
     - AHB-Lite slave inputs: ``ahb_hsel``, ``ahb_haddr[11:0]``,
       ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hwdata[31:0]``, ``ahb_hready``.
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 34
     - AHB-Lite slave outputs.
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 18
     - Scan shift enable, test mode, 16 chain inputs. Held at 0 in
       functional operation.
   * - ``scan_out``
     - out
     - 16
     - Chain outputs. In the RTL they are 0; the chains are stitched in the
       layout.

Port timing
-----------

Budgets in the functional mode count from the mean clock arrival at the
port registers, so the clock's insertion delay cancels in them. The time
given is what the outside uses of the cycle, the same in picoseconds at both
grades (1.024 ns and 0.853 ns); the block has the rest.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Outside delay
   * - ``enq_*``
     - in
     - 460 ps
   * - ``egr_ready``
     - in
     - 410 ps
   * - ``gnt_*`` (grant beats and drop return)
     - out
     - 512 ps
   * - ``ahb_*``, ``rst_n``
     - in and out
     - 560 ps
   * - every port in scan shift (10 ns)
     - in and out
     - 4.0 ns

Every port is taken as driven by a ``BUFx2_ASAP7_75t_R`` and loaded by 4 fF.

Every input except ``clk`` and the scan ports (``scan_en``, ``test_mode``,
``scan_in``) goes into a register at the port before any logic.
``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` also feed the
``ahb_hreadyout`` register directly. Every ``gnt_`` and ``ahb_`` output comes
straight from a register.

Slots
-----

Slot m has its *snapshot* at edge Z(m) = 16m + 1. At the snapshot the block
records every request, and the slot's matching is computed from that record
alone. The matching of slot m is sent as grant beats 0 to 7, which the datapath
samples at edges Z(m) + 25 to Z(m) + 32.

A slot runs only if ``CTRL.ENABLE`` is 1 after edge Z(m) - 1. A slot that does
not run grants nothing, sends no beats, and has no multicast or unicast
pass: no lead, frame lead, multicast, grant or accept pointer moves, no
override mark changes and no budget is spent. Frame starts (see Budgets and
frames) and the move of the turn pointer (see Matching) happen at every
snapshot, running or not.
A slot that runs always sends all eight beats, even with no grant. The enable
is read at no other time, so a slot that started completes whatever
``ENABLE`` does later. Grants therefore stop within 32 cycles after
``ENABLE`` is cleared, and resume with the first snapshot after it is set.

Enqueue
-------

A notification on lane l is sampled at edge e when ``enq_valid[l]`` is 1 at
edge e and ``rst_n`` is 1 at edge e. A notification sampled while ``rst_n`` is
sampled low is ignored. Lane 0 is handled before lane 1 of the same edge in
every respect below, including the order of two cells of one queue.

Inputs are in groups of four: group g holds inputs 4g to 4g + 3. Each group has
an *enqueue FIFO* of 8 entries. A notification is *admitted* when none of the
following holds, checked in this order:

1. Multicast with a fanout of zero (reason FANOUT).
2. Its group's enqueue FIFO is full (reason FIFO). The FIFO's fill is taken
   after edge e, plus lane 0's admission to the same FIFO at edge e; a pop at
   edge e + 1 does not make room.
3. Unicast, and the input's unicast count is 64 (reason UC_LIMIT).
4. Multicast, and the input's multicast count is 64 (reason MC_LIMIT).

The input's counts in rules 3 and 4 are those after edge e, plus lane 0's
admission at edge e. The unicast count of an input rises by one for each
admitted unicast notification (at edge e + 1) and falls by one for each
unicast grant to the input in slot m, at edge Z(m) + 17. The multicast count
rises by one for each admitted multicast notification (at edge e + 1) and falls
by one for each cell that slot m's staging (below) moves out of the input's
multicast FIFO, at edge Z(m) + 19.

A notification that is not admitted is dropped. Its pointer is returned on the
same lane: ``gnt_drop_valid[l]`` is 1 and ``gnt_drop_ptr`` lane l holds
``enq_ptr`` lane l, sampled at edge e + 2. Otherwise both are 0. The drop
counter of its reason counts it at edge e + 2.

An admitted notification enters its group's enqueue FIFO at edge e + 1. Each
FIFO is popped in arrival order, one entry at each edge Z(m) + 3 to Z(m) + 10
at which it holds an entry (eight pops a slot). An entry that entered at edge
e can be popped from edge e + 1 on.

Contract. The upstream sends at most one notification per input per slot on
average (line rate). Bursts within the FIFO depth are held. The upstream is
reset together with the block.

Unicast queues
--------------

Each input has one queue per output (a VOQ, 1,024 in all). A unicast cell
popped at edge P joins the tail of VOQ (input, output) at once in order, and
*counts for requests* from edge P + 7. A snapshot at edge Z counts the cells
that count for requests after edge Z - 1, so cells popped at Z(m) + 3 to
Z(m) + 8 can be granted in slot m + 1 and cells popped at Z(m) + 9 and
Z(m) + 10 in slot m + 2.

A unicast grant of VOQ (i, j) in slot m takes the VOQ's head cell and stops
counting it after edge Z(m + 1) and by edge Z(m + 2) - 1. Multicast cells never
enter a VOQ. At the snapshot of
slot m + 1 the cell is still counted, so the VOQ requests in slot m + 1 only if
it counts at least two cells (the in-flight correction). From slot m + 2 on the
cell is gone.

Multicast queues
----------------

Each input has a multicast FIFO of up to 64 cells, one *staged* cell, and a
*window* of D positions. A multicast cell holds its residue (the outputs that
still need a copy, initially the fanout), its pointer and its class. The window
holds cells in arrival order with no gap: position 0 holds the oldest.

A multicast cell popped at edge P joins the tail of its input's multicast FIFO
in time for the staging of the same slot. In each slot m, after that slot's
commit (below), every input whose staged cell is empty and whose multicast FIFO
is not empty moves the FIFO's head into the staged cell (the *staging*). The
staged cell does not request.

At the commit of each running slot, served outputs leave the residues, cells
whose residue is empty leave the window, the remaining cells close up in order,
and then the staged cell, if any, moves into the lowest free position. In a
slot that does not run, only the staged cell moves into a free position.

A cell popped in slot m is thus staged in slot m, at the earliest, enters the
window at the commit of slot m + 1, and requests from slot m + 2 on.

Output ready
------------

The snapshot of slot m uses ``egr_ready`` as sampled at edge Z(m) - 1; the port
is read at no other time. An output with ``egr_ready`` 0 takes no part in the
slot.

The grant of slot m to output k reaches the datapath by edge Z(m) + 32. Output
k can be granted by the snapshots of slots m + 1 and m + 2 before the datapath
has seen slot m's grant for it. So ``egr_ready[k]`` sampled 1 must promise room
for three cells beyond those that the datapath has received for output k. The
scheduler grants each output at most one cell a slot.

Requests
--------

At the snapshot of slot m the block forms these requests. Budgets are first
reloaded if the slot starts a frame (see Budgets and frames); no frame
start loads a lead pointer.

Multicast request of input i at window position p (p = 0 to D - 1), a 32-bit
set: the residue of the cell at position p, less every output in the residues
of i's cells at positions below p, less every output with ``egr_ready`` 0, and,
if the mode in force is budget mode and the cell's class is not 3, less every
output whose budget is 0. An empty position requests nothing.

Unicast request of input i for output j: VOQ (i, j) counts at least one cell
(at least two if it was granted unicast in slot m - 1), and ``egr_ready[j]``
is 1.

Matching
--------

Pointers: each position p has a lead pointer and a frame lead pointer, each
output k a multicast pointer, each output j a unicast grant pointer and each
input i a unicast accept pointer, and the block has one turn pointer, all of
5 bits. Each output k also has an override mark, and the turn pointer an
age bit, of 1 bit each (see Reset for their values after reset). "The first x at
or after pointer v" means the lowest x >= v with the property, else the
lowest x < v with it.

The turn. At the snapshot of every slot, running or not, after the frame
start's loads (see Budgets and frames), the turn pointer T moves if the
override mark of output T is 0, or if the slot starts a frame and the age
bit is 1. When it moves, it becomes the first output at or after T + 1
whose override mark is 1 (T itself when no other output is marked, and T
unchanged when no output is marked), and the age bit becomes 0. When it
does not move and the slot starts a frame, the age bit becomes 1. So a
turn pointer that names a marked output stands until that output's mark is
0 or until the second frame start after it moved there. The output with the
turn of slot m is output T, after this step, if the mode in force for slot
m is budget mode and the override mark of output T is 1; otherwise slot m
has no output with the turn. The move reads the override marks as the last
pass before the snapshot left them, and applies to slot m itself. The turn
pointer, its age bit and the override marks change in both modes.

Multicast pass, for p = 0, 1, ..., D - 1 in turn. Inputs and outputs reserved
at a lower position take no part. R(i, k) is 1 when input i takes part, output
k takes part, and k is in input i's multicast request at p.

1. Every output k with some R(i, k) chooses c(k), the first input i at or after
   its multicast pointer with R(i, k).
2. The lead is the output with the turn, if slot m has one and it has some
   R(., T). Otherwise the lead is the first output at or after position p's
   frame lead pointer, if slot m starts a frame and the mode that comes
   into force with it is budget mode, or else its lead pointer, that has
   some R(., k). If no output has some R(., k), position p does nothing.
3. The lead's choice I = c(lead) takes every output k with R(I, k).
4. Every other output k with a request takes its own choice c(k).
5. Every output that took an input is reserved. Every input that took at least
   one output is reserved, and sends its position-p cell to those outputs.
6. The multicast pointer of each output that took its own choice c(k) (in
   step 3 or 4) becomes c(k) + 1, and its override mark becomes 0. An output
   whose choice was overridden in step 3 (I took it and I is not c(k)) keeps
   its multicast pointer, and its override mark becomes 1. An output with
   no R(., k) keeps both.
7. If the lead came from a pointer, that pointer becomes lead + 1, unless
   ``CTRL.LEAD_HOLD`` holds it (see Lead hold). If the output with the turn
   led, no lead or frame lead pointer changes.

The multicast pass is the Multi-Level Round-Robin Multicast Scheduling
algorithm of Traffic Management for Next Generation Transport Networks,
Section 4.4. Step 1 is its submission and decision, step 2 its dictator
assignment (the lead), step 3 its sync, and the positions are its
look-ahead. A cell served to part of its fanout keeps the rest as its
residue, which is the fan-out splitting of that document's Section 4.3.1.
The block departs from the algorithm in these points:

* Every position runs in every slot, also when all outputs are reserved.
  D counts the head cell, so D is one more than the maximum look-ahead
  depth of that document's Section 4.5.1.
* Each output keeps one multicast pointer for all positions, where the
  algorithm keeps a decision pointer for each position.
* The request at position p leaves out the outputs in the residues of the
  input's cells below p, so that the cells of one input reach each output
  in arrival order. It also leaves out outputs whose ``egr_ready`` is 0 and,
  in budget mode, outputs whose budget is spent.
* In budget mode each position keeps two dictator pointers: the frame
  lead pointer for the slots that start a frame, where the budgets are
  reloaded, and the lead pointer for the other slots. In budget mode the
  lead's input can take an output in place of its own choice and spend
  the output's budget, so the output's own choice loses its copy, and an
  output that takes part in few passes could be overridden in each of
  them while the dictator pointers pass it by. The override marks and the
  turn pointer stop that: the output with the turn leads at every pass in
  which it takes part, whichever slot of the frame, kind of pointer and
  position the pass reads, and the algorithm's dictator pointer does not
  step at that pass. What the rule guarantees in budget mode, whatever the
  other inputs and outputs do and with ``LEAD_HOLD`` 0 or 1:

  - The output with the turn is never overridden: at the first pass of
    the slot in which it takes part it leads, so it takes its own choice,
    and its mark becomes 0.
  - An output that is overridden is marked, and its mark stays until it
    takes its own choice. The turn pointer moves in ring order over the
    marked outputs and passes none of them, so an overridden output gets
    the turn after at most 31 moves. The turn pointer leaves an output at
    the first snapshot after its mark became 0, or at the second frame
    start after the turn pointer came to it, whichever is first.
  - So an output that is overridden, and that then takes part in at least
    one pass in every frame, leads or takes its own choice before the
    63rd frame start after the override, while budget mode stays in
    force: at most 31 outputs hold the turn before it, each to at most the
    second frame start after it came, and it then holds the turn for a
    whole frame. While it is the only marked output, it has the turn from
    the next slot on and is not overridden again before it leads or takes
    its own choice. Each own choice moves the output's multicast pointer
    past the input it served, so an input that requests the output at
    every pass in which the output takes its own choice is served within
    32 of them.
  - An output that takes part in no pass (not ready, or with its budget
    spent in every pass) keeps its mark. While another output is marked
    too, it gets the turn at each round of the turn pointer and holds it
    to at most the second frame start each time, so each such output adds
    at most two frames to the bound above, which is stated in frames and
    so grows with ``FRAME_LEN``.

  Class 3 copies, which use no budget, follow the same passes. In priority
  mode there is no output with the turn, every slot leads from the lead
  pointer, which steps one past the lead as the algorithm's dictator
  pointer does, and the frame lead pointer is neither read nor changed; a
  MODE change can give the turn, in the first slots in budget mode, to an
  output that priority mode marked.
* The unicast pass below follows the multicast pass in the same slot.

Unicast pass: iSLIP over the inputs and outputs not reserved, U iterations.
In each iteration, every unmatched output j with a request from an unmatched
input grants the first such input at or after its grant pointer; every
unmatched input with grants accepts the first granting output at or after its
accept pointer; each accepted pair is matched. After the first iteration only,
for each accepted pair (i, j), output j's grant pointer becomes i + 1 and input
i's accept pointer becomes j + 1.

Every change that a pass makes takes effect for the next slot; the turn
pointer moves at the snapshot, for the slot itself (see The turn). Pointer
arithmetic is modulo 32.

Commit and grant entries
------------------------

The matching gives each output k at most one entry: valid, input, pointer and
last.

* Unicast match (i, k): the pointer of VOQ (i, k)'s head cell, last = 1.
* Multicast: input i sends the cell at position p to the set S of outputs it
  took. Each k in S gets the cell's pointer. The residue loses S. If the
  residue is now empty, the entry of the highest output in S has last = 1 and
  the others 0; otherwise all have last = 0.
* In budget mode each copy of a cell whose class is not 3 takes one from its
  output's budget.

Grant beats
-----------

For a running slot m, the datapath samples beat b (b = 0 to 7) at edge
Z(m) + 25 + b: ``gnt_beat_valid`` = 1, ``gnt_beat`` = b, and lane l holds
output 4b + l's entry (``gnt_valid`` = 1, ``gnt_input``, ``gnt_ptr``,
``gnt_last``), or zeros where the output has no entry. At every other edge all
``gnt_`` outputs other than the drop lanes are 0.

Budgets and frames
------------------

A frame is ``FRAME_LEN`` slots (0 is taken as 1). A frame counter steps at
every snapshot, running or not. The slot whose snapshot finds the counter at 0
starts a frame. At that snapshot, before the requests are formed:

* ``CTRL.MODE`` and ``FRAME_LEN``, as they stand after edge Z(m) - 1, come into
  force for the frame;
* every output's budget is set to its ``WEIGHT`` register as it stands after
  edge Z(m) - 1;
* if the mode that comes into force is budget mode, the multicast pass of
  the slot leads from the frame lead pointers (steps 2 and 7 of the
  multicast pass); a slot that does not run has no pass and changes no
  pointer or override mark;
* the frame start counts for the turn pointer's age bit, running or not
  (see Matching, The turn).

The counter then steps: it becomes 0 when it reaches the frame length in force
less one, else it counts up. The first slot after reset starts a frame.

In priority mode (``MODE`` = 0) budgets are neither read nor changed.
Class 3 multicast cells and unicast cells never use a budget.

Budget mode follows the budgeted weighted round-robin of Scheduling
Real-Time Messages in Packet-Switched Networks, Chapter 4, section
Budgeted-Weighted-Round-Robin Scheduling: each output's budget is
replenished to its weight at every frame start and spent one copy at a
time. The block applies it per output and to multicast copies only, exempts
class 3, and lets the multicast pass above decide which budgeted cell an
output takes.

Lead hold
---------

``CTRL.LEAD_HOLD`` (bit 2) lets software keep the leads where they stand
while it measures an output's multicast service.

While ``LEAD_HOLD`` is 1, no lead pointer and no frame lead pointer
changes: none steps after a pass (step 7 of the multicast pass). In budget
mode the slots that start a frame still lead from the frame lead pointers
and the other slots from the lead pointers, so the held leads are two, one
for each kind of slot (one with ``FRAME_LEN`` 1); in priority mode there is
one. In budget mode the output with the turn still leads at a pass in
which it takes part (step 2), in place of the held lead. The multicast,
grant and accept pointers, the override marks, the turn pointer and its
age bit, the budgets, the mode, the frame length and the frame counter run
as with ``LEAD_HOLD`` 0. A step that the bit holds is not made later. Once
the bit is 0 again, each pointer steps again by step 7 after the next pass
that leads from it.

The bit is read once for each step: the step of position p's pointer after
the pass of slot m is decided at edge Z(m) + 3p + 3, the pass's take, and
reads ``LEAD_HOLD`` as
it stands after edge Z(m) + 3p + 2. With D = 2 these are edges Z(m) + 3
(position 0) and Z(m) + 6 (position 1); with D = 3 also Z(m) + 9 (position
2). No other edge reads it.

A write to CTRL whose address phase is sampled at edge a takes effect at
edge a + 2 (see Bus timing), so the new value stands after edge a + 2.
Let a = Z(n) + d with d from 0 to 15, so that edge a lies in slot n. The
write applies to the step of position p after the pass of slot m when a <=
Z(m) + 3p. The first such pass is slot n's when d <= 3p, else slot n + 1's.
So with d = 0 it applies from slot n at every position, with d > 3(D - 1)
from slot n + 1 at every position, and in between from slot n at the
positions p with 3p >= d and from slot n + 1 at the others (with D = 2 and
d from 1 to 3: position 1 from slot n, position 0 from slot n + 1). Whether
slot m starts a frame does not change these edges.

Reset. ``LEAD_HOLD`` is 0 after reset, like the rest of CTRL; a reset while
it is 1 clears it, and sets the lead pointers and the frame lead pointers to
0 (see Reset). A transfer whose address phase is sampled at edge 0 is
handled normally: a read of CTRL returns 0, and a write takes effect at
edge 2, before any step: slot 0 never runs, as ``ENABLE`` is 0 after edge
0, so it has no pass and no step, and the write applies to every step from
the first pass on.

Registers
---------

AHB-Lite slave, word accesses only. Addresses are byte offsets in
``ahb_haddr``. A counter is 32 bits, counts up, stops at 0xFFFFFFFF, and loads
the written value on a write. A write to a counter in the same cycle as an
increment wins.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - rw
     - 0
     - [0] ENABLE, [1] MODE (0 priority, 1 budget), [2] LEAD_HOLD (see
       Lead hold)
   * - 0x004
     - FRAME_LEN
     - rw
     - 16
     - [15:0] frame length in slots (0 reads back 0 and is taken as 1)
   * - 0x008
     - STATUS
     - ro
     - 0
     - [0] ENABLE as read at the latest snapshot, [1] MODE in force
   * - 0x00C
     - PARAMS
     - ro
     - D, U
     - [3:0] LA_DEPTH, [7:4] UC_ITERS
   * - 0x080 + 4k
     - WEIGHT[k]
     - rw
     - 0
     - [7:0] budget of output k per frame (k = 0 to 31)
   * - 0x100
     - SLOTS
     - counter
     - 0
     - running slots, at edge Z(m)
   * - 0x104
     - ENQ_UC
     - counter
     - 0
     - admitted unicast notifications
   * - 0x108
     - ENQ_MC
     - counter
     - 0
     - admitted multicast notifications
   * - 0x10C
     - DROP_FIFO
     - counter
     - 0
     - dropped, enqueue FIFO full
   * - 0x110
     - DROP_FANOUT
     - counter
     - 0
     - dropped, zero fanout
   * - 0x114
     - DROP_UC_LIMIT
     - counter
     - 0
     - dropped, unicast count at 64
   * - 0x118
     - DROP_MC_LIMIT
     - counter
     - 0
     - dropped, multicast count at 64
   * - 0x11C
     - GNT_UC
     - counter
     - 0
     - unicast grant entries of slot m, at edge Z(m) + 18
   * - 0x120
     - GNT_MC
     - counter
     - 0
     - multicast grant entries of slot m, at edge Z(m) + 18

Unused bits read 0 and ignore writes. Every other address, any access whose
``ahb_hsize`` is not 2 or whose ``ahb_haddr[1:0]`` is not 0, and any write to
STATUS or PARAMS is refused with an ERROR response. A refused write changes
nothing. Enqueue and drop counters count at edge e + 2 of their notification
(sampled at edge e); both lanes can add to one counter at the same edge, and the
sum saturates.

Bus timing
----------

A transfer is NONSEQ or SEQ with ``ahb_hsel`` and ``ahb_hready`` 1, sampled at
edge a (its address phase). Every transfer has one wait state:

.. list-table::
   :header-rows: 1

   * - Edge
     - OKAY
     - ERROR
   * - a + 1
     - hreadyout 0, hresp 0
     - hreadyout 0, hresp 0
   * - a + 2
     - hreadyout 1, hresp 0, hrdata for a read
     - hreadyout 0, hresp 1
   * - a + 3
     - (next transfer)
     - hreadyout 1, hresp 1

A write's data is taken from ``ahb_hwdata`` at edge a + 1 and takes effect at
edge a + 2. A read returns the register as it stands after edge a, so an
update at edge a is seen and one at edge a + 1 is not. ``ahb_hrdata`` is 0
except at the completing edge of an OKAY read. IDLE and BUSY transfers, and
cycles with ``ahb_hsel`` 0 or ``ahb_hready`` 0, get OKAY with no wait state,
except the cycles of the block's own responses in the table above.
The next address phase can be sampled at the completing edge.

Reset
-----

The logic is reset at every edge that follows an edge at which ``rst_n`` is
sampled low. So one low sample resets the block, and edge 0 is itself a reset
edge. After reset: every queue and FIFO is empty, every count is 0, every
window and staged cell is empty, every pointer, override mark, age bit,
budget and counter is 0, the frame counter is 0, and the registers hold
their reset values. Cells held when reset came are lost and are not returned. The datapath
is reset with the scheduler. SRAM contents are kept but never read before they
are written again.

When ``rst_n`` is first sampled low at edge r, the output registers are reset
at edge r + 1, so ``gnt_beat_valid``, ``gnt_valid`` and ``gnt_drop_valid`` are
sampled 0 from edge r + 2 until the logic runs again. Values loaded at edge r
are still delivered at edge r + 1.

A notification sampled together with ``rst_n`` high at edge 0 is handled
normally, and so is an AHB transfer whose address phase is sampled at edge 0.

AHB during reset. A NONSEQ or SEQ transfer whose address phase is sampled at
edge a gets the ERROR response when ``rst_n`` is sampled low at edge a. When
``rst_n`` is first sampled low at edge a + 1, the transfer completes with OKAY
but a write is lost, because the logic is reset at edge a + 2. IDLE and BUSY
get OKAY with no wait state. The response registers are not reset; they keep
working through reset and settle within two cycles of known bus inputs, so
hold ``rst_n`` low for at least three cycles after power-up.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Both lanes into one group at one edge
     - Lane 0 is checked and enters the FIFO first; lane 1 is dropped
       (FIFO) if lane 0 took the last entry.
   * - Both lanes into one VOQ or one multicast FIFO
     - Lane 0's cell is ahead of lane 1's. Lane 0 counts against the input's
       limit before lane 1 is checked.
   * - Enqueue and dequeue of one VOQ in one slot
     - The grant takes the head cell; the new cell joins the tail. Which cells
       a snapshot counts follows Unicast queues.
   * - Full enqueue FIFO, unicast or multicast count at 64, zero fanout
     - The notification is dropped, returned on its lane at edge e + 2, and
       counted by reason.
   * - Counter increment and AHB access to it in one cycle
     - A read at address edge a sees increments up to edge a. A write takes
       effect at edge a + 2 and replaces that edge's increment.
   * - CTRL.MODE, WEIGHT or FRAME_LEN written mid-frame
     - Comes into force at the next frame start; the MODE that comes into
       force also chooses the pointer that the frame start's pass leads
       from and whether the frame's slots have an output with the turn
       (steps 2 and 7 of the multicast pass).
   * - CTRL.ENABLE written mid-slot
     - Read only at snapshots; a slot that started completes.
   * - CTRL.LEAD_HOLD written mid-slot or at a frame start
     - The step of position p reads it after edge Z(m) + 3p + 2, in every
       slot; see Lead hold.
   * - FRAME_LEN = 0
     - Taken as 1: every slot starts a frame.
   * - ``egr_ready`` changing mid-slot
     - Only the value sampled at edge Z(m) - 1 counts.
   * - Reset in mid-traffic
     - All held cells are lost; nothing is returned; grants stop.
   * - First edge after reset, AHB during reset
     - See Reset.
   * - Unicast and multicast cells of one input-output pair
     - Their order is free. Cells of one VOQ leave in order; a multicast cell
       reaches each output after every older multicast cell of its input that
       also goes there.
