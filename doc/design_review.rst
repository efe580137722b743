Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone. Concrete cases were worked through it for three kinds of failure:
ordinary operation; limits, errors and mode changes; budgets. A second reading
of the plan and the requirements added cases S1 to S4. The plan was then
fixed. The table keeps each failing case, its severity, the fix, the bench
check or layout run that covers it, and its last result. Bench checks are
named in the bench output of the run given (``test=NAME``); a check fails the
run with its name. Bench results are those of the sign-off bench, coverage and
mutants checks and of the four-state reset run (``make sim4``) on the RTL and
bench of commit 5007c54: all ten runs pass, 100% of lines and branches are
covered, 30 of 30 mutants and 20 of 20 in control logic are caught, and the
four-state run passes. Rows F1, F2 and A1 give the bench of commit
4eae171, which adds the forwarding run and checks F1, F2 and A1, on
the RTL of release 1.0: in sign-off's lock, design, bench, coverage and
mutants checks all eleven runs pass (3.6 s together in Verilator, the
forwarding run 0.26 s, the budget run 0.45 s), 100% of lines (784) and
branches (238) are covered, and 30 of 30 mutants and 20 of 20 in control
logic are caught; the four-state simulator passes the reset, forwarding and
budget runs; sign-off's ``gatesim`` alone passes all eleven runs on a
synthesized netlist and a final layout built from the release RTL and flow,
from three random starts and from all ones (22 of 22, 15 s a start on the
synthesized netlist and 77 s on the final one for all runs together).
Layout results are those of Run 09, the release
layout (RTL of commit 7692534 with the one change after the freeze of finding
L1, layout of commit 19fcbda), by the flow's own timing on extracted wires;
sign-off figures are those of the whole sign-off run of that layout (Run 09,
runs/09_closure.rst, section Sign-off). The findings of the layout and sign-off runs follow the
review of the refined specification. Rows E1 to E3 come from the review
of the plan's spare cells (release 1.1, Plan of bellis_xsch, section Spare
cells); their results are those of Run 11 (runs/11_release_1_1.rst). Rows
E4 to E17 come from the review of release 1.2's change (Plan of
bellis_xsch, section Release 1.2), read from the requirements and the
changed plan alone; row E5 was found before it, when the plan was
written. Their results are those of Run 12 (runs/12_release_1_2.rst).
Rows GS1 to GS5 and GR1 to GR11 come from the reviews of release 2.0,
the speed grade at 1171.875 MHz; rows P1 to P5 and PR1 to PR7 from the
reviews of release 2.1, its power recovery; rows LS1 to LS5, LR1 to LR5
and LQ1 to LQ8 from release 2.2, its lead rule and its checks in shift
mode; rows LT1 to LT10, in the last section, from release 2.3, the
override marks of the lead rule.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 25 20 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Last result
   * - R1
     - LA_DEPTH 2: input 3 holds A (ptr 0x0100, {7}) and B (0x0200, {9}). A
       is served to output 7 and leaves the window at commit, so the grant
       unit later reads B's pointer for output 7. Slot n+1's result also
       arrives while slot n's beats leave.
     - high
     - At commit each window returns the pointer and emptied flag of the cell
       it sent; the grant unit copies the result and the returns at +16, so
       the match core's registers and the grant unit's copy hold two slots.
     - Check R1 in ``test=mc_split``: the model compares every beat's pointer
       and last flag.
     - Pass, bench of commit 5007c54.
   * - R2
     - The first unicast cell after reset into VOQ (4, 9) set only tail and
       count, so the dequeue read an unwritten head_ptr; a one-cell VOQ
       dequeued and refilled in one pipeline re-granted an old cell.
     - high
     - An enqueue into an empty VOQ writes head, head_ptr, tail and count 1;
       count, tail and emptiness are forwarded between ops in flight, and
       head and head_ptr from an older dequeue.
     - Check R2 in ``test=reset``: enqueue into an empty VOQ right after
       reset, and a one-cell VOQ granted while a new cell for it arrives.
     - Pass, bench of commit 5007c54.
   * - R3
     - LA_DEPTH 3, input 0 holds A {1}, B {2}, C {3}; output 1 not ready, B
       served, refill E {3} put in B's place ahead of C reaches output 3
       first.
     - medium
     - Commit closes the window up in order, and the staged cell enters the
       lowest free position.
     - Check R3 in ``test=window_order`` at the default depth: a middle cell
       served first and a refill behind the older cell; the scoreboard checks
       per input-output order.
     - Pass, bench of commit 5007c54.
   * - R4
     - Cell P with fanout {1, 30} served in one slot: beats 0 and 7 both
       carried last, so the datapath could free P before output 30's copy.
     - medium
     - Exactly one entry per cell carries last: the highest output in the
       slot where its residue empties.
     - Check R4 in ``test=mc_split`` and the scoreboard in every run.
     - Pass, bench of commit 5007c54.
   * - R5
     - Budget mode with budget[5] = 0: input 0's class-3 cell B at position 1
       took output 5 ahead of its older cell A {5} at position 0.
     - medium
     - The lead's input takes only outputs in its own masked request (order
       rule, ready and budget applied).
     - Check R5 in ``test=budget``.
     - Pass, bench of commit 5007c54.
   * - R6
     - With every input and output registered, an AHB read in cycle k
       completed in k+1 with stale data.
     - high
     - ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` also feed one gate
       into the ``ahb_hreadyout`` register, so every transfer has one wait
       state.
     - Check R6 in ``test=ahb``: back-to-back reads and writes, unmapped,
       non-word and read-only accesses.
     - Pass, bench of commit 5007c54.
   * - R7
     - ``rst_n`` high in cycle k with an enqueue and an AHB write in cycle k:
       reset port registers lost both.
     - high
     - Port registers carry no reset; the logic behind them is reset through
       one register stage, the same depth.
     - Check R7 in ``test=reset``.
     - Pass, bench of commit 5007c54.
   * - R8
     - An AHB write to WEIGHT[5] during reset got OKAY and was lost.
     - high
     - During reset NONSEQ and SEQ get the ERROR response; the response
       registers are not reset.
     - Check R8 in ``test=reset``.
     - Pass, bench of commit 5007c54.
   * - R9
     - Enable cleared at slot n+1's t4 either sent 64 entries after the
       enable fell or suppressed cells that had left their queues.
     - high
     - The enable is read only at the snapshot; a slot that started
       completes; grants stop within 32 cycles.
     - Check R9 in ``test=enable_toggle``; the scoreboard counts every cell
       once.
     - Pass, bench of commit 5007c54.
   * - R10
     - LA_DEPTH 3: four serial reads of one multicast store after the commit
       landed the fourth refill after the next snapshot.
     - medium
     - Each input keeps one staged cell, moved into the window at commit;
       staging reads run at +13 to +16 and land by +20.
     - Check R10 in ``test=window_order``: four inputs of one group each lose
       a cell every slot and the windows stay full. The bench runs the
       default LA_DEPTH of 2 only, so the depth-3 case itself is not run.
     - Pass at LA_DEPTH 2, bench of commit 5007c54. Not run at LA_DEPTH 3.
   * - R11
     - 3,552 flops and 65 arbiters of the matching core did not fit the
       planned 60 x 40 um; the one-cycle lead-and-take step spanned 100 to
       140 um.
     - high
     - Core planned at about 5,500 um2 as input rows by output columns; each
       multicast position takes three cycles.
     - Placed timing of ``u_match`` paths at SS and the core's placed
       region, in Run 02 and Run 04 of the run table. Run 09, routed and
       extracted: the region is 120.91 x 60.48 um (7,312.6 um2, 2 to 1 at
       a density of 0.45) for 28,312 cells of 3,287.1 um2; ``u_match``
       holds the worst setup slack of the block, +22.9 ps at SS by the
       flow's extraction (``multicast_pointer[144]`` to
       ``column_index[140]``); by the sign-off timing +34.3 ps at SS on
       the same path (Run 09). Run 08 gave +32.7 ps in a region of 124.74 x 46.98
       um.
     - Met in Run 09 by the flow's timing, figures in the column before.
   * - R12
     - The cycle budget was stated as 850 ps; SDFH clock-to-output and setup
       leave 790 ps in RVT and 830 ps in LVT.
     - medium
     - Budget restated; matching core in LVT from the first synthesis.
     - Placed timing at SS, worst slack by unit, in Run 02. Run 09, routed
       and extracted, worst setup slack by unit over SS and FF
       (``final_unit_slack.rpt``): ``u_match`` +22.9 ps, ``u_enqueue``
       +52.2, ``u_grant`` +60.6, the windows +94.8 and more, ``u_request``
       +99.5, the groups +106.7 and more, ``u_budget`` +130.5, ``u_ahb``
       +148.8.
     - Met in Run 09 by the flow's timing: every unit has positive setup
       slack at SS.
   * - R13
     - Outputs timed from an ideal outside clock needed insertion under 300
       ps.
     - none
     - Port budgets count from the mean clock arrival at the registers, so
       insertion cancels; port registers stay within 30 ps of the mean.
     - ``gnt_`` and ``ahb_`` output slack with propagated clocks, Run 09
       (routed, extracted, ``final_outputs.rpt``): ``gnt_`` setup +111.5
       ps and hold +84.9 ps at SS, +307.8 and +29.8 ps at FF; ``ahb_``
       +99.5 and +105.8 ps at SS, +256.4 and +44.0 ps at FF. Port
       registers lie -15.9 to +14.5 ps from the flop mean at SS, -11.0 to
       +11.3 at TT and -8.6 to +9.5 at FF (``bellis_xsch_clock.rpt``).
     - Met in Run 09 by the flow's timing, figures in the column before.
   * - R14
     - Refill at LA_DEPTH 3 needed nine cycles where eight were free.
     - medium
     - As R10.
     - As R10.
     - As R10: not run at LA_DEPTH 3.
   * - S1
     - Budget mode, frame of 4 slots, weights 1, 2, 2 on outputs 0 to 2:
       input 1 queues {0,1,2} then {1,2} every frame and input 4 waits with
       {0}. The lead rotation skips output 0 in every frame, so input 4 is
       never served.
     - high
     - In budget mode the slots that start a frame, where the budgets are
       reloaded, lead from a pointer of their own (release 2.2), and from
       release 2.3 every step in budget mode goes to the first output whose
       own choice was overridden at its last pass, so an output whose budget
       the lead's input spent leads next, wherever its pass falls (rows LT1
       and LT2 show release 2.2's rule failing; up to release 2.1 every
       frame start loaded the lead pointers from a frame lead counter that
       stepped by one output a frame, which rows LS1 and LS2 show failing).
     - Check S1 in ``test=budget``: the case above, input 4 served within
       8 frames of 4 slots; from release 2.2 also check LS3, the case at
       every phase of the frame, within 24 slots; from release 2.3 also
       checks LT1 and LT2.
     - Pass (Run 23).
   * - S2
     - One notification in ten slots dropped: each drop kept one datapath
       buffer for ever, and all 65,536 pointers were gone after 10.7 ms.
     - high
     - Drops are decided at admission only, and each dropped pointer is
       returned on the drop lane of its enqueue lane (``gnt_drop_valid``,
       ``gnt_drop_ptr``) two edges after it was sampled.
     - Check S2 in ``test=drops``: every dropped pointer returned once; the
       upstream model loses no pointer in any run.
     - Pass, bench of commit 5007c54.
   * - S3
     - Output 31 with room for one cell and ready high: the snapshots at t0,
       t16 and t32 each grant it before egress sees the first grant, and two
       cells overflow.
     - medium
     - ``egr_ready`` high promises room for three cells beyond those
       received; stated in the interface.
     - Check S3 in ``test=ready_mask``: egress buffer model with that rule
       never overflows.
     - Pass, bench of commit 5007c54.
   * - S4
     - Inputs 0 and 4 at line rate to output 5: VOQ (0, 5) fills nearly all
       256 entries of group 0's store and inputs 1 to 3 lose half their
       cells.
     - medium
     - Each input may hold at most 64 unicast and 64 multicast cells; the
       notification above a limit is dropped, counted and returned. Four
       inputs can then never exhaust their group's 256 entries. A congested
       VOQ still shares its own input's 64 entries with that input's other
       VOQs; no per-VOQ limit is built.
     - Check S4 in ``test=drops``.
     - Pass, bench of commit 5007c54.

Review of the refined specification
------------------------------------

The specification and plan that added the drop return, the admission limits
and the frame lead counter were reviewed in the same way before the RTL was
complete. Faults found and their fixes:

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 25 20 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Last result
   * - F1
     - The op issued six cycles earlier writes the regfile at the edge that
       captures a new op's read. VOQ (0, 5) with A and B, dequeued at +1 and
       enqueued with C popped at +5: C read the old word and A was granted
       twice.
     - high
     - Forward from every op issued at I-6 to I-1 on the same VOQ.
     - Check F1 in ``test=forwarding``: 96 ops issued six cycles after an
       op of the same VOQ, in every group and from every local input: 32
       enqueues after a dequeue that leaves one cell, 32 after a dequeue
       that empties the VOQ, 16 enqueues after an enqueue into an empty
       VOQ and 16 dequeues after an enqueue. Each cell must be granted in
       the slot worked out for it, in VOQ order and once, and nothing else
       in those slots; the model comparison and the scoreboard run
       throughout. The register file model counts from its own pins each
       read address presented at the edge that writes the same word, by an
       op whose own write follows six cycles later; a round whose count
       falls short of the cases it drove fails the run. The pins and the
       model are the same in the RTL and in both netlists.
     - Pass on the RTL of release 1.0, bench of commit 4eae171: reached 96 times, driven 96 times (bench run
       ``test=forwarding,seed=11`` in Verilator). Planted in a scratch copy
       of the RTL and run in Verilator as the bench check builds it: the
       forwarding from the op issued at I-6 removed, and the same
       forwarding one stage late (from the op issued at I-7). Each fails
       the forwarding run in check F1, first on the group's assertion that
       a dequeue finds its VOQ holding cells; built without assertions, as
       at gate level, on the check: "MODEL mismatch at 902000, edge 874
       (slot 54 phase 9), beat 0 lane 0 (output 0): gnt_ptr expected
       0x4568 got 0xd2ba [test forwarding, during check F1, ...]". Both
       faults also fail the workload, uc_saturation, ready_mask, drops and
       reset runs. A copy of the bench that sends each enqueue of the
       first round one edge early fails on the reach count: "F1 reached 0
       times at the register file pins, driven 8 times: dequeue round 0
       (two cells before)". Gate level (sign-off ``gatesim`` alone, 22 of
       22, on a synthesized netlist and final layout built from the
       release RTL and flow): reached 96 times, driven 96 times, on both
       netlists from each of the four starts.
   * - F2
     - Two cells popped at +3 and +4 into one empty VOQ: the second took
       head and head_ptr from an unwritten word and overwrote the first's
       correct word.
     - high
     - Forward the whole newest word of the VOQ; merge a dequeue's head and
       head_ptr at I+6.
     - Check F2 in ``test=forwarding``, before check F1: 56 pairs of cells
       for one empty VOQ popped in consecutive cycles, seven pairs a round
       at +3 and +4 up to +9 and +10, in every group and from every local
       input. The older cell must be granted in the first slot that counts
       it and the younger in the slot after, each once, and nothing else
       in those slots. The register file model counts from its own pins two
       state words of one VOQ written in consecutive cycles, the older
       leaving one cell where the VOQ's latest word had none, the younger
       two; a round whose count falls short of the pairs it drove fails the
       run.
     - Pass on the RTL of release 1.0, bench of commit 4eae171: reached 56 times, driven 56 times (bench run
       ``test=forwarding,seed=11`` in Verilator). Planted in a scratch copy
       of the RTL, run in Verilator as the bench check builds it: head and
       head_ptr no longer taken from an older enqueue in stages 2 to 5
       (count and tail still are), and the same forwarding one stage late
       (from the op issued at I-2 on). Each fails the forwarding run in
       check F2: "MODEL mismatch at 66000, edge 58 (slot 3 phase 9), beat 0
       lane 0 (output 0): gnt_ptr expected 0x44f7 got 0x0000 [test
       forwarding, during check F2, ...]". The first fault also fails the
       workload, ready_mask, enable_toggle, drops and reset runs, the second
       only workload and drops. A copy of the bench that sends each younger cell one
       edge later fails on the reach count: "F2 reached 0 times at the
       register file pins, driven 7 times: pair round 0". Gate level (as
       F1): reached 56 times, driven 56 times, on both netlists from each
       of the four starts.
   * - F3
     - The kit's macro models OR writes into the old word, and the regfile's
       has single-port pins.
     - medium
     - The project keeps its own macro models.
     - Every bench run uses them.
     - Pass, bench of commit 5007c54.
   * - F4
     - Four inputs of 64 unicast cells fill the group's 256 entries; an
       enqueue admitted on a freed count could allocate before the release.
     - medium
     - The group allocates and releases entries in one pipeline stage, and a
       released entry is handed straight out when the bitmap is empty; the
       first enqueue admitted on the freed count allocates at +24 at the
       earliest, after the release of local input 3's dequeue at +23.
     - Check F4 in ``test=drops``: from reset, group 0 takes 256 unicast
       cells, so its store has no free entry. For six slots input 3 loses
       one cell a slot, a notification at Z + 16 must be dropped and one at
       Z + 17 admitted into VOQ (3, 5), whose tail holds the last entry
       taken. The drain checks every pointer and each VOQ's order.
     - Pass, bench of commit 5007c54 (22 items checked). Two faults planted
       in a scratch copy of the RTL each fail it: a released entry not handed
       straight out when the bitmap is empty, and the release moved one stage
       after the allocation. The drops run without check F4 passed on both.
   * - F5
     - About 26,500 flops against the 15,000 behind the first outline; the
       group engine did not fit below its multicast store.
     - medium
     - The outline is set from the synthesized area at 46% starting
       utilization. The cell count is recorded, and stays a listed miss
       against the estimate.
     - Run 02 and Run 04: cells, area and outline.
     - Listed miss: 122,242 standard cells in the synthesis of Run 09
       (121,868 in Run 08) against the estimate of 50,000 (Plan of
       bellis_xsch, Planned size).
   * - F6
     - The ERROR response for ``rst_n`` first sampled low at a + 1 cannot be
       built from registered inputs.
     - medium
     - ERROR only for ``rst_n`` low at the address edge; a write whose data
       edge falls in reset completes with OKAY and is lost, as specified.
     - Check R8 in ``test=reset``.
     - Pass, bench of commit 5007c54.
   * - F7
     - Outputs were specified as 0 one edge before their registers reset.
     - medium
     - Outputs are sampled 0 from edge r + 2.
     - The model comparison in ``test=reset``.
     - Pass, bench of commit 5007c54.
   * - F8
     - LA_DEPTH 1 commits at +4, the edge at which the last staged cell lands.
     - low
     - LA_DEPTH 1 is not supported by this schedule; 2 and 3 are.
     - None: no build uses LA_DEPTH 1.
     - Not covered: nothing builds or runs LA_DEPTH 1.
   * - F9
     - Registering ``scan_en`` and ``test_mode`` at the port contradicts full
       scan; unreset AHB response registers need known inputs to settle.
     - low
     - Scan ports are exempt from port registers; ``rst_n`` is held low for
       three cycles after power-up.
     - The four-state simulation after reset.
     - Pass, ``make sim4`` on commit 5007c54.
   * - A1
     - A frame start in a slot that does not run could be read as doing
       nothing.
     - low
     - Frame starts happen at every snapshot, running or not.
     - Check A1 in ``test=budget``, first after reset, FRAME_LEN 3 and MODE
       1 written in slot 0: STATUS must read MODE 0 in slot 15 and 1 in
       slot 16, whose frame start brings MODE and FRAME_LEN into force, and
       MODE 0, written in slot 16, 1 in slot 18 and 0 in slot 19. From
       release 2.2 it also judges the pointers of frame starts in budget
       mode, with every WEIGHT at 255 so that no budget runs out: a pass in
       slot 21 sets the lead pointer apart from the frame lead pointer,
       which the budget-mode frame start of slot 22 sets; slots 24 and 25
       do not run, and 25 starts a frame; probes at slots 26 and 29 must
       find the lead pointer and at slot 28 the frame lead pointer as those
       passes left them, which fails if a frame start that does not run
       loads or steps a pointer. MODE 0, in force from the frame start of
       slot 34, and MODE 1, written too late for slot 37 and in force from
       slot 40, must make the frame start of slot 34 lead from the lead
       pointer and that of slot 40 from the frame lead pointer.
     - Pass (Run 22). On scratch copies of the RTL and model: the first
       two forms of release 2.2's rule fail it at slot 34, a copy that
       takes the mode in force before the frame start fails it at slot 26,
       and one whose frame starts lead from the lead pointer but step the
       frame lead pointer at slot 28. Up to release 2.1 it expected the
       frame lead counter's value at slot 28 (bench of commit 4eae171).
   * - A2
     - The read value's edge was stated one edge late.
     - low
     - A read returns the register as it stands after the address edge.
     - Check R6 in ``test=ahb``.
     - Pass, bench of commit 5007c54.

Findings of the layout and sign-off runs
----------------------------------------

The whole sign-off run of Run 08 and its layout found these; Run 09 closes
them or changes their last result (runs/09_closure.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 25 20 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Last result
   * - L1
     - Sign-off ``rtl`` in Run 08: 72 registers of ``u_enqueue`` (the 64
       bits of ``entry_mc`` and the 8 of ``op_mc`` that read them) differed
       in next state from the RTL. ``logic entry_mc [8][8]``, two unpacked
       dimensions of single bits, was read by the check with entry 0 as
       the highest bit of each group's word and named by synthesis with
       entry k as bit k, so the check paired mirrored entries. The
       equivalence checker and the bench passed the same netlist.
     - high
     - ``logic [7:0] entry_mc [8]``: one packed byte a group, bit k for
       entry k, which every reader orders alike (commit 3203534), the only
       RTL change after the freeze.
     - Sign-off ``rtl`` run alone on the synthesized netlist of Run 09
       (``signoff run --only rtl``); the bench, coverage and mutants in the
       whole sign-off run.
     - Pass, 7 of 7 items, 29,445 registers (Run 09, ``rtl`` alone, 697 s).
       Bench, coverage and mutants on the changed RTL: 13 of 13, 100% of
       lines and branches, 30 of 30 and 20 of 20; ``rtl`` in the whole
       run: every register proved (Run 09, sign-off).
   * - L2
     - Clock skew over flops and memories at SS in Run 08: 93.6 ps against
       80 ps. The latest flops sat behind the five-bit clock gates of
       ``u_match``, and the memory lead of 40 ps put the memory pins below
       the earliest flops.
     - high
     - Synthesis gates banks of 8 bits or more; the tree gives every
       register as many stages; gates and leaf buffers are sized by load;
       the memory lead is 20 ps (L5); a gate still over 30 ps late hangs
       one tree stage higher where that brings its registers nearer the
       mean.
     - Clock report of the final layout at SS, TT and FF (``make clock``,
       ``bellis_xsch_clock.rpt``) and the flow's ``final_clock.rpt``; the
       clock figures of the sign-off run.
     - Met in Run 09 by the flow's extracted figures: 54.7 ps at SS, 44.2
       ps at TT (clock report), 41.5 ps at FF. The sign-off run's ``clocks``
       check passes 10 of 10: skew 53.5 ps at SS by its count, clock slew
       52.6 ps at TT (limit 60), port registers within 14.8 ps of the mean.
   * - L3
     - The outline of Runs 04 to 08 had a 2:1 core of 348.030 x 174.150 um
       in a die of 352.350 x 178.470 um, which was not 2:1.
     - medium
     - The floorplan stage sizes the die itself 2:1 from the synthesized
       area at 46%, on the row and site grid; ``DIE_HEIGHT`` freezes the
       height it gave for the frozen netlist, 177.390 um.
     - The layout check's item ``outline.aspect`` (``make check``), seen
       to fail on a copy one site wider (``make check-fault``).
     - Run 09: die 354.780 x 177.390 um, 62,934.4 um2 (``floorplan.log``);
       ``make check`` was not run on the release layout's folder.
   * - L4
     - Global route of Run 08 ended 575 tracks over the adjusted capacity
       on 574 gcell edges before detailed route, all horizontal and inside
       the matching core's region (8 wide to 3 tall at a density of 0.55).
     - medium
     - The matching core's region is 2 to 1 at a density of 0.45, and the
       route reserves are M2 0.20, M4 and M6 0.10.
     - The congestion report of global route (``groute_congestion.rpt``)
       and detailed route.
     - Run 09: 12 gcell edges one track over before detailed route, each
       with free tracks; detailed route ends with 0 violations.
   * - L5
     - The memory clock lead of 40 ps (Run 08) put the memory pins 22 to
       43 ps before the flop mean at SS, below the earliest flops, and
       widened the skew over flops and memories.
     - medium
     - Lead of 20 ps, derived from the paths into and out of the memories:
       only hold into the memories asks for a lead (Plan of bellis_xsch,
       section Clock and scan).
     - ``final_memory_paths.rpt`` and the clock report of the final
       layout.
     - Run 09: memory pins 11.1 to 24.1 ps before the flop mean at SS;
       worst hold into the memories +14.6 ps at FF, worst setup into them
       +203.8 ps at SS.
   * - L6
     - The tree builder and the detailed placer keep cells of no group out
       of a region, so every tree buffer of the matching core's registers
       stood at the region's edge (97 of 97 in release 1.0). With the spare
       cells a group stood where three of them had stood, and they went to
       the far edge: leaf nets of 120 um, clock slew 75.8 ps at TT against
       60 ps in a sign-off run of the first layout of release 1.1.
     - high
     - A tree cell whose loads all lie in one group joins that group and
       moves to the middle of its loads before the tree is legalized
       (flow/cts.tcl; Plan of bellis_xsch, section Clock and scan).
     - Sign-off ``clocks`` (slew at TT) in the whole sign-off run; the
       flow's clock slews at TT on the final layout.
     - Run 11: 108 tree cells inside the region; no clock pin over 55 ps
       at TT by the flow's extraction; sign-off ``clocks`` 10 of 10, clock
       slew 34.4 ps at TT (the recorded run).
   * - E1
     - Spare cells (release 1.1): a spare flop set dont_touch, as the spare
       gates are, stops the clock tree builder (ODB-0370), as the sign-off
       command's closing notes record.
     - high
     - Spare gates, buffers, ties and tie nets are dont_touch; spare flops
       are not, and their clock, scan enable, scan input and D are tied low
       (Plan of bellis_xsch, section Spare cells).
     - The clock tree stage of release 1.1 with the spares present, and the
       spare check's item ``spares.fixed`` (``make spares``).
     - Run 11: the clock tree stage ran with the 348 spare flops present and
       not dont_touch; ``spares.fixed`` passes (3,132 cells fixed; gates,
       buffers, ties and the 348 tie nets dont_touch, flops not).
   * - E2
     - Spare cells: the scan stitch and the scan checks take every scan
       flop, so they would stitch the spare flops into chains or count
       them as flops missing from a chain; the prefix that leaves them out
       could also hide a functional cell from those checks.
     - medium
     - The spares are created after the stitch, and the stitch, the layout
       check's scan items, the flush, the clock report's flop count and the
       reading back of the constraints leave the prefix ``spare_`` out. The
       spare check proves over every cell with the prefix that its inputs
       are tied and its outputs open.
     - ``make check`` and ``make flush`` with the spares; the spare check
       fails on a copy where a functional cell carries the prefix and
       drives a net (``make spares-fault``).
     - Run 11: ``make check`` 17 of 17 (29,445 scan flops on 16 chains,
       348 spare flops left out), ``check-fault`` fails its copy; ``make
       flush`` passes all 16 chains, ``flush-fault`` fails chain 5; the
       copy with a logic inverter renamed ``spare_g000_inv_3`` fails
       ``spares.outputs``, naming it.
   * - E3
     - Spare cells: the layout equivalence pairs registers one to one by
       name, and the final netlist's spare flops have no partner in the
       synthesized netlist.
     - medium
     - The layout equivalence drops the unconnected spare cells from its
       copy of the final netlist, as it drops the scan outputs; a cell with
       the prefix that drives a kept cell stops it.
     - ``make equiv-final`` and ``make equiv-final-fault`` on the layout
       of release 1.1.
     - Run 11: ``make equiv-final`` drops the 3,132 spare cells by
       connectivity and both jobs end EQUIVALENT with 29,841 registers
       paired; ``equiv-final-fault`` ends NOT-EQUIVALENT on the gate and
       flops faults, naming the damaged registers; a copy with a logic
       buffer renamed ``spare_g999_buf_0`` stops the run.
   * - E4
     - Release 1.2 (CTRL.LEAD_HOLD from spares): if synthesis had folded
       the synchronous reset into a lead pointer's update enable E(p), as
       it folds it into CTRL.ENABLE's select, then E'(p) = E(p) & !hold
       would keep the pointers from resetting while the bit is 1, and from
       an unknown spare flop at power-up.
     - medium
     - The change's stage stops unless E(p)'s fan-in is free of the reset
       register; reset then acts after the gated enable, as before.
     - The stage's check; ``make equiv-final`` on the changed layout
       (reset free in the proof); the bench's run ``lead_hold``, check of a
       reset while the bit is 1.
     - Run 12: the enables of positions 0 and 1 (``u_match._11248_``,
       ``_11266_``) read no reset register; ``make equiv-final`` proves the
       changed layout equal to the patched netlist in both jobs; the
       bench's check L4 passes (sign-off bench of the patched copy, 15 of
       15).
   * - E5
     - A spare flop joined to the nearest clock leaf could be clocked from
       a gated leaf, such as a weight bank's, and would then capture only
       on a write to that bank.
     - high
     - The stage walks the tree from the port ``clk`` through buffers and
       inverters only and stops at clock gates, so it takes a leaf of the
       ungated clock, as CTRL's other bits have.
     - The bench's check of a LEAD_HOLD write and read back, on the RTL and
       on the changed layout's netlist (``make netlist-bench``); ``make
       equiv-final`` on the changed layout with the used spare paired.
     - Run 12: the register is on ``clknet_leaf_385_clk``, a leaf of the
       ungated clock that also clocks CTRL.ENABLE and CTRL.MODE; check L1
       passes on the RTL (sign-off bench) and on the changed layout's
       netlist (``make netlist-bench``) and fails on release 1.1's (``make
       netlist-bench-fault``); ``make equiv-final`` pairs the register by
       its synthesized name in both jobs.
   * - E6
     - The enable E(p) that the stage gates could also drive logic other
       than position p's lead pointer (other pointers loaded at the same
       take edge), which the hold would then freeze too.
     - medium
     - The stage stops unless every load of E(p) lies in the fan-in of
       position p's five pointer bits.
     - The stage's check; ``make equiv-final``; the bench's checks of the
       other pointers under the hold.
     - Run 12: every load of both enables lies in its position's pointer
       cones (the stage's check); ``make equiv-final`` passes; check L2's
       model comparison holds the other pointers.
   * - E7
     - A write of LEAD_HOLD lands at the edge of a frame start or between
       the take edges of two positions; the plan did not say from which
       edge the bit acts, nor what a write at a frame start does.
     - medium
     - The Interface gives the edges at which the bit is read (section Lead
       hold), and the bench checks a write in the cycle of a frame start.
     - The bench's run ``lead_hold``, named checks of hold and release in
       mid-traffic, a write at a frame start, a reset while the bit is 1
       and an access in the first cycle after it.
     - Run 12: the run ``lead_hold`` (checks L1 to L5) passes in sign-off's
       bench of the patched copy, and each check fails on a planted fault
       of its own; the probes judge position 0 alone, position 1 rests on
       the model comparison.
   * - E8
     - The hand-off views, the clock report and the model check of the
       changed layout were not stated.
     - medium
     - ``make ECO=1 signoff-own`` (run by ``make signoff``) builds every
       view of the changed layout and runs every own check on it: the
       views and model checks, the clock report, the flush, the layout
       equivalence, the spare check; and the abstract is held to release
       1.1's (``make views-equal``).
     - The own checks of ``make signoff`` for release 1.2.
     - Run 12: the hand-off and all 22 own checks of release 1.2 pass in
       ``make signoff`` (runs/12_own_checks.txt), the model check within
       0.0 and -3.3 ps, the abstract equal to release 1.1's.
   * - E9
     - The nearest clock leaf could be a memory's branch, whose buffer is
       sized for the memory pins' lead; a flop there would upset it and
       have no chain flop beside it.
     - low
     - The stage takes only leaves that drive flop clock pins and no
       memory.
     - The stage's leaf choice (``eco_lead_hold.rpt``); the clock report's
       memory lead.
     - Run 12: the leaf drives 25 flop clock pins and no memory pin.
   * - E10
     - The clock leaf that the register joins loses its wires and is routed
       again, and every sink on it with it.
     - low
     - The stage records each sink's arrival on that leaf at SS and FF
       before and after the change.
     - ``eco_lead_hold.rpt``; the clock report and sign-off ``clocks``.
     - Run 12: the 24 other pins of the leaf arrive 0.2 to 1.1 ps later at
       SS and FF (``eco_lead_hold.rpt``).
   * - E11
     - The change makes two new scan links: from the chain flop's former
       feeder to the register, and from the register to that chain flop.
       Hold in shift mode holds on both only if the clock pins are close.
     - low
     - The register joins the chain on its own leaf, ahead of a flop of that
       leaf.
     - Sign-off ``slack`` in the shift mode at every corner.
     - Run 12: sign-off ``slack`` passes in both modes at every corner (see
       runs/12_release_1_2.rst).
   * - E12
     - The chain that takes the register grows to 1,842 flops, two more
       than the shortest.
     - low
     - Accepted: shift time follows the longest chain, one flop longer.
       The chain report of the changed layout gives the count, and the
       flush shifts through it.
     - ``make flush`` and ``make flush-fault`` on the changed layout.
     - Run 12: chain 12 holds 1,842 flops; ``make flush`` passes all 16
       chains and ``flush-fault`` fails chain 5.
   * - E13
     - Once a spare is used, the spare check's rules (every group's
       contents by prefix, tied inputs, open outputs) fail on the cells that
       the change took, and the renamed flop leaves its group one short.
     - low
     - The stage lists the cells it took (``spares_used.txt``); the spare
       check counts them in their groups by their former names and holds
       them to being joined to the logic (``spares.used``), at most 10
       cells.
     - ``make spares``, ``make spares-fault`` and ``make
       spares-used-fault`` (a list naming a free spare) on the changed
       layout.
     - Run 12: ``make spares`` 9 of 9 items, ``spares.used`` 9 cells;
       ``spares-fault`` fails its three copies and ``spares-used-fault``
       fails, naming ``spare_g000_inv_0``.
   * - E14
     - Renaming the spare flop to its register's name may count as one cell
       removed and one added in the frozen comparison.
     - low
     - The comparison of base layers is by geometry; the rename is listed
       in the change's record.
     - Sign-off ``frozen`` (base_layers, pins, pin_order, outline).
     - Run 12: sign-off ``frozen`` 4 of 4 items, 0 changes in base layers,
       pins, pin order and outline; its figures count the rename as one
       cell added and one removed.
   * - E15
     - The AND2 on each lead pointer enable adds a gate of the standard
       threshold in the matching core, which holds the worst setup path.
     - low
     - Each AND2 is the free spare nearest E(p)'s driver; the stage
       records the slack at every endpoint the change reaches, before and
       after.
     - ``eco_lead_hold.rpt``; sign-off ``slack`` at SS, TT and FF.
     - Run 12: worst setup at the lead pointers' data pins went from +362.9
       to +310.0 ps and at ``ahb_hrdata[2]`` from +234.0 to +149.5 ps
       (worst of SS and FF, ``eco_lead_hold.rpt``); the flow's worst slacks
       are unchanged.
   * - E16
     - The new net from the spare ``BUFx4`` to the two AND2s is about 90 um
       long, and no diode can be added.
     - low
     - The router's own antenna rules; no cell may be added.
     - Sign-off ``antenna``.
     - Run 12: sign-off ``antenna`` is N/A (the kit has no antenna rules);
       not judged.
   * - E17
     - The plan's tables of internal signals lacked ``ctrl_lead_hold``, and
       its figures of the change named no run.
     - low
     - The table of control signals lists it; the change's figures name
       Run 12.
     - This table and the plan.
     - Done with this table and the plan's sections Internal interfaces and
       Release 1.2.

Review of the speed grade at 1171.875 MHz (release 2.0)
-------------------------------------------------------

Two reviews read the grade's plan. The first, before the limits were
locked, read the requirements, the plan of the grade and the proposed
limits, and found cases S1 to S5; they stand here as GS1 to GS5, apart
from S1 to S4 of the first review above. The second read the changed plan
(Plan of bellis_xsch, section Release 2.0, with the Interface of
bellis_xsch) and the requirements alone, with no part in writing the plan,
and ran nothing; its findings stand as GR1 to GR11, and its twelfth entry
checked the budget arithmetic, the slot schedule, the die area, the
utilization and the SLVT share and found them right. Results name the run
that gave them: Run 13 (the release 1.2 RTL with the patch folded in, laid
out at 0.853 ns by the flow of release 1.2), Run 14 (the layout of release
2.0: port registers at their pins, spare groups among the logic) and the
sign-off runs of release 2.0 (Run 15, runs/15_release_2_0.rst, and Run
16, runs/16_release_2_0.rst, which landed).

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 25 20 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Last result
   * - GS1
     - Port budgets scaled with the period gave the chip's time to the
       block: 45 to 55% of 853 ps outside would have passed the ``gnt_``
       and ``ahb_`` outputs that the specification's absolute budgets fail.
     - high
     - The locked limits keep 460, 410, 512 and 560 ps outside; the output
       stage is a path class with its own lever (GR2).
     - The grade's constraints (``constraints/bellis_xsch_1172_func.sdc``
       through ``bellis_xsch.sdc``); sign-off ``sdc`` and ``slack``; the
       flow's ``final_outputs.rpt``.
     - Run 14, routed at SS: ``gnt_`` outputs +107.9 ps, ``ahb_`` outputs
       +76.5 ps (Run 13: +46.6 and +42.5 ps).
   * - GS2
     - The path classes left out units as short as the matching core, and
       the per-cycle budget was stated from the middle of the flop's range.
     - medium
     - Every unit with less than 171 ps of base slack is a class; the budget
       is 626 ps (Plan of bellis_xsch, section Release 2.0).
     - ``scripts/path_classes.tcl`` on the placed layout: worst slack,
       endpoints within 50 ps and depth by class.
     - Run 13: 19 classes, worst -205.4 ps before repair (the groups) and
       +25.1 ps placed (the ``u_match`` loop, 720 endpoints within 50 ps).
   * - GS3
     - The limits did not hold the outline or the pin order: another die of
       the same area, or the frozen die with lanes moved, passes a goal of
       area alone.
     - medium
     - die_area_um2 between 62,934 and 62,935 um2; a ``[frozen]`` table of
       pins, pin order and outline against release 1.2's floorplan with
       pins, built from its commit (``make release-1.2-pins``).
     - Sign-off ``goals`` and ``frozen``; ``make check``.
     - Run 16: ``frozen`` passes with 0 changes in pins, pin order and
       outline; ``goals`` passes, die 62,934 um2 (runs/16_release_2_0.rst).
   * - GS4
     - The locked pending row ``*`` lets any failing check land.
     - not a fault
     - A failing check stays in, listed; a listed item is open and the
       release bars reject it. Open items stand in ``signoff/pending``.
     - Sign-off ``--release``.
     - ``signoff/pending`` is empty; the bench passes all twelve runs
       (the function sign-off of release 2.0).
   * - GS5
     - Three-cycle unicast iterations would break U = 4 at D = 2, which the
       interface allows, and leave no cycle at D = 3.
     - low
     - The grade is built and supported at D = 2 and U = 3 only (Interface
       of bellis_xsch, section Conventions); release 2.0 makes no
       three-cycle iteration, so every allowed value keeps the base
       schedule.
     - Elaboration by the simulator at D = 3, U = 3 and at D = 2, U = 4.
     - Run 13: both elaborate, with the one schedule of the RTL (result at
       +15 and +14). See GR4 for values outside the interface.
   * - GR1
     - For most classes repair with SLVT is the only lever that closes
       them, against the plan of the grade's rule that SLVT repair alone is
       no plan: the groups are the worst class before repair (-205.4 ps),
       the matching core's region dates from Run 09, and no RTL lever is
       made.
     - high
     - Open. The plan states per class the lever used and the one held in
       reserve (three-cycle unicast iterations, the column pointer
       selected a cycle ahead, the free-list search over two cycles), and
       that the rule is not met. The layout closes without the RTL levers;
       they would change internal schedules that the locked bench checks
       only at the ports.
     - The placed and routed timing by class; sign-off ``slack``.
     - Run 14: routed +4.3 ps at SS (``u_match`` loop), SLVT 11.8% of
       cells. Not run: a placement with SLVT barred from repair.
   * - GR2
     - The output stage was not applied: the worst ``ahb_`` output ran
       through four repair buffers from a register far from its pin, and
       the ``ahb_`` inputs had the same fault.
     - high
     - Global placement fixes each register that drives a ``gnt_`` or
       ``ahb_`` output alone, and each register that is the one load of an
       ``ahb_`` input, at its pin, then releases it to repair and detailed
       placement (``flow/global_place.tcl``): 210 registers.
     - The flow's ``final_outputs.rpt``; the class report; sign-off
       ``slack`` and ``clocks`` (port registers near the mean).
     - Run 14: placed ``gnt_`` +145.6, ``ahb_`` outputs +117.3, ``ahb_``
       inputs +178.4 ps (Run 13: +73.6, +39.8, +43.9); routed +107.9 and
       +76.5 ps; port registers -20.9 to +10.4 ps from the flop mean at SS.
   * - GR3
     - The reserve lever for ``u_enqueue`` (the destination decoded before
       the notification register) would put logic before a port register
       or move the admission and drop edges; the plan called the per-input
       counts per-output.
     - medium
     - The lever is withdrawn; the plan names the counts per input and
       holds no RTL lever for ``u_enqueue``.
     - The plan, section Release 2.0.
     - Done in the plan; no RTL change.
   * - GR4
     - D = 3 with U = 4 (18 cycles) and D = 2 with U = 5 lie outside the
       interface yet elaborate without a message, and would give wrong
       grants; nothing enforces the grade's D = 2, U = 3.
     - medium
     - Closed in release 2.1: ``bellis_xsch`` stops at elaboration by
       ``$fatal`` in a generate branch on D outside 2 and 3, U under 3 or
       1 + 3D + 2U over 16 (Plan of bellis_xsch, section Release 2.1).
     - Elaboration by the sign-off RTL reader at D = 3, U = 4; D = 2,
       U = 5; D = 4, U = 1; D = 2, U = 2; D = 1, U = 3; and at the
       allowed values.
     - Release 2.1 (sessions of Runs 18 and 20): each outside value stops
       with the message; D = 2 with U = 3 or 4 and D = 3 with U = 3
       elaborate. Run 13 (before the check): both elaborated.
   * - GR5
     - The memory clock lead of 20 ps was set at 1.024 ns; at 0.853 ns the
       setup into the memories may not hold it.
     - medium
     - The lead stays; the routed layout's memory paths show it holds.
     - ``final_memory_paths.rpt`` at SS and FF.
     - Run 14: worst setup into a memory +114.0 ps at SS and worst hold
       into one +9.7 ps at FF (both the register files); out of them +192.3
       ps setup at SS; memory pins 8.3 to 26.4 ps before the flop mean at
       SS.
   * - GR6
     - Dropping spare grid points by a count of cells empties the rows
       between the memory tiles and the centre gap, and the reach bounds
       and count of release 1.1 are not restated.
     - medium
     - A point is dropped only where no register stands within half a pitch
       of it; the two groups beside the bus unit's and the south port
       registers stay; the check's count and bounds are restated from the
       final layout.
     - ``make spares`` and ``make spares-fault``.
     - Run 14: 169 groups; farthest register 20.90 um from a free spare
       flop (bound 23), farthest free flop 33.56 um from a clock leaf
       (bound 37); 8 of 8 items; the three damaged copies fail.
   * - GR7
     - No timing model or constraints for each mode and grade; the model
       check's period and tolerance were the base grade's.
     - medium
     - Liberty models at SS, TT and FF for the functional and the shift
       mode, constraints of each mode at each grade, the model check at
       both periods and in both modes.
     - ``make views``, ``make model-check`` and ``make model-fault``.
     - Run 16: ``make model-check`` 144 of 144 items (at most 1.4 ps
       pessimistic, never optimistic); ``make model-fault`` fails the damaged arc of
       each mode's model.
   * - GR8
     - Power and drop at the grade were not stated, nor which memory power
       the drop takes.
     - medium
     - The plan states the limits' memory powers (1.8 and 1.2 mW) and the
       expected figures (about 179 mW, about 2% drop).
     - Sign-off ``power`` and ``ir`` under both configurations.
     - Run 16: 178.8 mW at 0.853 ns (137.7 mW in the memories) and 149.7
       mW at 1.024 ns; drop 1.95% and 1.63% on VDD. Run 15 had failed
       ``power``: its workload ran at 1.024 ns under the faster grade.
   * - GR9
     - ``scan_out`` is timed in the functional mode against a budget that
       the interface does not give, and repair spends buffers on it.
     - low
     - Kept: the functional constraints time the scan ports with the
       560 ps of the control ports, which costs a few buffers; no
       exception is added, since an exception inside the clock needs a
       proof that the chip never reads ``scan_out`` in the functional mode.
     - The class report (scan and reset ports).
     - Run 14: +41.8 ps placed.
   * - GR10
     - The plan called the synthesized logic release 1.2's, yet the grade's
       netlist has 2,873 more cells; the gating setting and the locked
       pending list were not stated.
     - low
     - The plan gives the counts at both periods, the gating and the list.
     - A synthesis of the same RTL at 1.024 ns.
     - Run 14: 123,071 cells at 1.024 ns and 125,115 at 0.853 ns, 29,446
       registers, 217 inferred gates, banks of 8 to 64 bits.
   * - GR11
     - The pin freeze is held to a rebuild of release 1.2, not to what it
       delivered.
     - low
     - The rebuild is shown to be release 1.2's own: the whole flow from a
       clean checkout of its commit gives its delivered final DEF.
     - SHA-256 of the rebuilt final DEF against the delivered one.
     - Run 13: equal (8ff5a57b...7716); the floorplan with pins is the
       same file on 4 and on 8 threads.

Review of power recovery at 1171.875 MHz (release 2.1)
-------------------------------------------------------

Two reviews read the power plan. The first, before the goals were locked,
read the requirements, the plan's part on power recovery, the proposed
goals and the repository, and found cases P1 to P5; all five hold and
were fixed in the plan and the goals. The second read the changed plan
(Plan of bellis_xsch, section Release 2.1) and the requirements alone,
with no part in writing the plan, and ran nothing; its findings stand as
PR1 onward. Results name the run that gave them: Run 17 (release 2.0
rebuilt, its power split), Run 18 (the memory gates alone), Run 19 (with
the occupancy gates and the threshold stage) and Run 20 (release 2.1 by
``make signoff`` from a clean clone).

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 25 20 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Last result
   * - P1
     - A read clock gated by the read enable fails the locked bench: the
       register file model's F1 and F2 probes counted each ``rclk`` edge
       as a cycle, and a skipped read or a write-only cycle has no edge.
     - high
     - The model left the lock for this release; its probes take their
       cycles from the block's clock input. Storage, read and write lines
       are unchanged.
     - The forwarding run on release 2.0's RTL with the changed model, and
       on the gated design; each check on its planted faults.
     - Run 17: 96 of 96 and 56 of 56 on both; the four planted faults each
       fail their check; the old probe on the gated design fails F2 (0 of
       7).
   * - P2
     - The 100 mW arithmetic had no margin and no figure for levers 2 and
       3.
     - high
     - Each lever is budgeted in mW from sign-off's figures and the
       instances by unit before any change (Plan of bellis_xsch, section
       Release 2.1).
     - Sign-off ``power`` split by ``scripts/power_report.py`` on release
       2.0 and after each lever.
     - Run 17: 178.81 mW, clock pins 100.93 mW. Run 18: 99.07 mW with the
       memory gates alone (budget 99.4).
   * - P3
     - Register gating below the break-even size costs power and repeats
       the skew failure of Runs 04 to 08.
     - medium
     - Only the occupancy flags are gated, in banks of 64 and 32 bits at
       about 8% duty; the matching core's small banks and the port
       registers stay ungated.
     - The clock report (skew, gates from the flop mean) and ``power``.
     - Run 19: flop skew 56.9 ps and 60.2 ps over flops and memories at
       SS on global routes.
   * - P4
     - A threshold swap of the SLVT cells would slow the clock tree, which
       is built in SLVT.
     - medium
     - ``flow/vt_recovery.tcl`` leaves every cell on a clock net and every
       clock gate as built; it writes the clock report again and stops on
       negative hold.
     - The stage's clock report and hold at FF; sign-off ``slack``.
     - Run 19: 7,592 data cells to LVT, 2,713 clock cells kept; hold at FF
       +6.0 to +7.3 ps (flow).
   * - P5
     - A first judgement on the placed layout cannot decide a goal with 1
       mW and 2 ps of margin; the setup goal of 15 ps would have spent 2 ps
       of release 2.0's margin.
     - medium
     - Power and setup are judged after the tree with propagated clocks
       and hold buffers in, and by sign-off on the layouts that look
       closed; the setup goal is locked at 16 ps.
     - Sign-off ``power`` and ``slack`` on each layout.
     - Run 18: 99.07 mW, +21.8 ps. Run 19: +29.4 ps (its power run failed
       on a fault of the layout, fixed).
   * - PR1
     - With the read clock gated, a read that meets a write has no
       ``rclk`` edge, so F1 would count nothing and F2 might count reads
       two cycles apart as consecutive.
     - not a fault
     - P1's fix, which the reviewed plan did not yet state: the probes
       count the block's clock edges. The plan now says so (section
       Release 2.1, Bench probes).
     - The forwarding run on the gated design in Verilator and in the
       simulator of the project.
     - Run 17: 96 of 96 and 56 of 56, the counts of release 2.0.
   * - PR2
     - The first judgement had no rule: the flow read release 2.0's setup
       12.7 ps worse than sign-off, against 1 ps of room on the goal, and
       no setup lever was held back; no activity was named for power.
     - medium
     - Every routed layout without a miss by the flow goes to sign-off's
       ``power`` and ``slack``, which decide both goals; the flow's offset
       is recorded for each layout; release 2.0's RTL levers of the
       matching core are held back.
     - Sign-off ``slack`` and ``power`` on each routed layout.
     - Run 18: +21.8 ps (flow +7.6); Run 19: +29.4 ps (flow +25.4).
   * - PR3
     - The plan said 36 occupancy gates; 32 in the request builder and 4
       in each of 8 groups make 64, 40% of the 162 gates that broke skew
       in Runs 04 to 08.
     - low
     - The plan gives 64.
     - The clock report of the routed layout.
     - Run 19: flop skew 56.9 ps at SS on global routes.
   * - PR4
     - The parameter check's cases never test the clause on D alone.
     - low
     - D = 1 with U = 3 and with U = 6 added to the cases.
     - Elaboration by the sign-off RTL reader.
     - Both stop with the message (session of Run 20).
   * - PR5
     - The gates open during reset, so reset cycles clock every memory
       pin, which the duty (counted out of reset) leaves out.
     - low
     - Kept: the workload holds reset for 7 of its 4,406 edges, about
       0.13 mW; sign-off's power covers the whole run, reset included.
     - Sign-off ``power`` on the whole run.
     - Run 20 (see the README).
   * - PR6
     - The threshold stage accepts a setup fall of up to 0.5 ps at SS,
       half the room above the goal, for under 0.1 mW.
     - low
     - Kept as a tolerance for the timer's rounding; the stage keeps a
       30 ps floor on every path through a swapped cell.
     - The stage's setup at SS before and after.
     - Run 19: no fall (+25.4 ps); Run 20: 0.1 ps (+21.2 to +21.1 ps).
   * - PR7
     - The insertion figure of 326 ps named no run and did not match
       release 2.0's 277.8 ps.
     - low
     - The plan names Run 09's first SLVT tree on global routes.
     - The clock report of the routed layout.
     - Run 20 (see the README).

Review of the lead rule and the checks in shift mode (release 2.2)
-------------------------------------------------------------------

Rows LS1 to LS5 are the failing cases that led to release 2.2 (Plan of
bellis_xsch, section Release 2.2). A review then read the requirements,
the interface, the plan, this record and Section 4.4 of Traffic Management
for Next Generation Transport Networks, with no part in writing the change
and running nothing, and worked cases by hand through a first form of the
new rule: a frame lead pointer for each position, loaded into the lead
pointer at every frame start and set one past the lead of the frame
start's pass. Its findings stand as LR1 to LR5. LR1 and LR2 led to a
second form, two pointers for each position, one for the slots that start
a frame and one for the others; its bench check LR1 failed (row LR1), and
the rule of release 2.2 keeps the two pointers for budget mode alone. A
second review, in the same way, read the rule of release 2.2 as written
in the interface, the plan and this record; its findings stand as LQ1 to
LQ8. Results name the run that gave them: Run 22 (release 2.2).

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 25 20 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Last result
   * - LS1
     - Priority mode, D = 2, every ``egr_ready`` bit 1, FRAME_LEN 1. In
       every slot m: input 1 with fanout {0, 1} at edge Z(m), input 2 with
       {0, 1} at Z(m) + 1, and in every fourth slot input 3 with {1} at
       Z(m) + 2. With the frame lead counter, the lead is the first
       requesting output at or after a counter that steps by one a frame;
       output 1 follows output 0 and almost never leads, and input 3, which
       only output 1 chooses, waits until it does. Of input 3's 160 cells
       over 640 slots, 28 were granted, 70 dropped (MC_LIMIT) and 62 still
       waiting 60 slots later; the longest wait was 9,524 cycles.
     - high
     - Release 2.2's lead rule: no frame start loads a pointer; in priority
       mode every slot leads from the lead pointer, the algorithm's
       dictator pointer; in budget mode the slots that start a frame lead
       from the frame lead pointers and the others from the lead pointers,
       each set one past the lead of its own slots' passes.
     - Check LS1 in ``test=lead_hold``: every cell of input 3 granted,
       none dropped, each within 35 slots of its notification (32 grants
       of output 1 at one a slot, and three slots from notification to
       window).
     - Run 22.
   * - LS2
     - Priority mode, FRAME_LEN 3, both depths. In every slot input 2 with
       {0..5}, input 6 with {3, 5} and input 3 with {4}, on three
       consecutive edges; input 4 with {3, 5} every seventh slot. With the
       counter, 31 of input 4's 92 cells were granted and 61 still waited
       after 700 slots; the longest wait was 7,925 cycles.
     - high
     - As LS1.
     - Check LS2 in ``test=lead_hold``, at D = 2 and, by ``make
       lead-depth3`` (the lead rotation checks on a copy of the bench that
       gives the block D = 3), at D = 3: every cell of input 4 granted
       within 35 slots, none dropped.
     - Run 22.
   * - LS3
     - Finding S1's case with the frame-start load taken out and nothing
       in its place: with input 1's pair at one of the four phases of the
       frame and input 4 sending {0} every 16 slots, 19 of input 4's 33
       cells were granted and the longest wait was 8,312 cycles.
     - high
     - As LS1: in budget mode the frame starts, where the budgets are
       reloaded, rotate their own lead among their requesting outputs.
     - Check LS3 in ``test=lead_hold``: finding S1's case with input
       1's pair at each of the four phases of the frame.
     - Run 22.
   * - LS4
     - Shift mode entered with cells held: the memory wrappers hold every
       enable low while the functional pipeline runs on outputs that do
       not change, and within about ten shift cycles the free list's
       ``release_valid |-> !free_bits[release_index]`` and the group's
       source checks fire, and the run fails.
     - medium
     - The assertions of the enqueue unit, the free lists and the groups
       are disabled with ``test_mode`` as with reset; no synthesized logic
       changes.
     - Check shift hold in ``test=enable_toggle``: 40 slots of traffic, 256
       shift cycles at 10 ns with cells held, reset, then a checked run.
     - Run 22.
   * - LS5
     - Leaving shift mode with ``test_mode`` falling before the reset: for
       the edges between, the logic runs functionally on the shifted
       state, and the enqueue unit's count checks fire at the first such
       edge.
     - medium
     - The integration notes ask for ``rst_n`` sampled low at two edges or
       more before ``test_mode`` falls (Integration notes of bellis_xsch,
       section Test modes and scan chains); the assertions stay on in the
       functional mode, where they guard that rule.
     - Check shift hold leaves shift mode under reset.
     - Run 22.
   * - LR1
     - First form, FRAME_LEN 16: inputs 1 and 2 with every output in every
       slot, input 3 with {1} every 64th slot. Every frame-start lead is
       the frame lead pointer itself, which rises by one a frame, so each
       frame's leads are F to F + 15 and output 1 leads again only after
       287 slots ((34 - n)n - 1 slots at frames of n); input 3 waits about
       290 slots, against about 34 under the algorithm's rotation. The
       counter had the same fault.
     - high
     - Release 2.2's rule: no pointer is loaded. The second form, two
       pointers in both modes, still failed the check below: each pointer
       rotated over its own kind of slot, and at frames of 2, 4 and 16
       slots input 3 waited up to 64, 64 and 41 slots. In release 2.2
       priority mode leads every slot from the lead pointer. In budget mode
       the two pointers stay, and an output requested in every slot leads
       once in 32 frame starts and once in 32 other slots.
     - Check LR1 in ``test=lead_hold``, priority mode, at FRAME_LEN 2,
       4, 16 and 17: every cell of input 3 within 35 slots.
     - Run 22.
   * - LR2
     - First form, FRAME_LEN 2: every ``egr_ready`` bit 0 at the frame
       starts and 1 in the other slots (egress at half rate), LS1's
       traffic with input 3 every 16th slot. The frame starts have no
       lead, so the frame lead pointer stays 0, every other slot loads 0
       and leads with output 0, and input 3 is never served and drops
       (MC_LIMIT).
     - high
     - Release 2.2's rule: a frame start without a lead leaves a pointer
       that only frame starts read.
     - Check LR2 in ``test=lead_hold``: every cell of input 3 within
       35 slots.
     - Run 22.
   * - LR3
     - The review record still described the counter: row A1 expected
       the lead pointer 5 at slot 28, and row S1's fix named the counter.
     - medium
     - Rows A1 and S1 restated for release 2.2's rule.
     - Checks A1 and S1 in ``test=budget``.
     - Run 22.
   * - LR4
     - The interface gave one lead rule for every release, though releases
       1.1 to 2.1 use the counter; the change moves grants against release
       2.1 for the same traffic.
     - medium
     - The interface names release 2.2 as the one that brings the two
       pointers and states the counter of the releases before; the
       integration notes' section Release 2.2 tells software what moves.
     - Reading of both documents.
     - Run 22.
   * - LR5
     - Leftover text: the plan's clock gates named "the frame counters",
       the ``ctrl_lead_hold`` row said "in release 1.2 only", the frame
       lead pointer was said to step where it is set, and the first form's
       departure bullet hid what frames longer than one slot cost.
     - low
     - Each corrected with the rule of release 2.2.
     - Reading of the plan and the interface.
     - Run 22.
   * - LQ1
     - Budget mode with budgets that never run out, LR1's traffic: the
       frame starts lead from the frame lead pointer and the other slots
       from the lead pointer, so each pointer goes round over its own kind
       of slot, and how far apart the two stand decides the wait, which
       software can neither read nor set. On a scratch copy of check LR1
       in budget mode with every WEIGHT at 255 (not part of the bench):
       input 3 waited up to 69, 66, 42 and 34 slots at frames of 2, 4, 16
       and 17 slots, against 35 in priority mode; every cell was granted
       and none dropped.
     - high
     - Open. The interface states the cost in budget mode (an output
       requested in every slot leads once in 32 frame starts and once in
       32 other slots); no rule was found that serves finding S1 and
       rotates as one pointer. Proposed test: LR1, LS1 and LS2 in budget
       mode from equal pointers, with a bound that the rule gives. Release
       2.3's marks send both pointers to the overridden output (row LT7):
       on the same scratch copy input 3 waited at most 10 slots at each
       frame length, and LS1 and LS2 in budget mode at most 5.
     - Not in the bench.
     - Served on scratch runs of release 2.3; no bench check (README).
   * - LQ2
     - "No output is skipped as lead in every frame" holds when the frame
       start runs and the output takes part in it. Finding S1's case with
       ``egr_ready[0]`` 0 at every frame-start snapshot, or ENABLE 0 at
       every frame start, falls back on the lead pointer of the other
       slots.
     - medium
     - Release 2.3's override marks (rows LT1 and LT2). On a scratch copy
       of check LS3 with output 0 not ready at every frame start, release
       2.2 served input 4 within 5 slots at every phase; that copy kept
       LS3's traffic, which sends input 1's next pair only when the last
       is done, and with a pair in every fourth slot release 2.2 failed at
       one phase (row LT2).
     - Checks LT1 (ENABLE 0) and LT2 (output 0 not ready) in
       ``test=lead_hold``.
     - Run 23.
   * - LQ3
     - The interface's section Requests still said that lead pointers are
       reloaded at a frame start.
     - medium
     - It now says that no frame start loads a lead pointer.
     - Reading of the interface.
     - Done.
   * - LQ4
     - Row A1 still expected the counter's lead pointer at slot 28, rows
       A1 and S1 gave results of the counter's bench, and S1 stated no
       bound.
     - medium
     - Rows A1 and S1 restated for the check of release 2.2, with S1's
       bound of 8 frames and LS3's of 24 slots.
     - Checks A1, S1 and LS3.
     - Run 22.
   * - LQ5
     - The integration notes said that unicast grants and budgets are as in
       release 2.1; the unicast pass takes what the multicast pass leaves
       free, and multicast copies spend the budgets, so a different lead
       moves both.
     - medium
     - The integration notes' section Release 2.2 says so.
     - Reading of the integration notes.
     - Done.
   * - LQ6
     - LEAD_HOLD set, then MODE changed: a frame lead pointer held since an
       earlier budget-mode frame leads the budget-mode frame starts again.
     - low
     - Open: it follows from the rule as written; no Outcomes row and no
       check covers it.
     - Not in the bench.
     - Open.
   * - LQ7
     - Wording: the reset paragraph of Lead hold named slot 0's pass, which
       never happens; LR2's reason holds in budget mode only; the Outcomes
       row for MODE did not say that the MODE chooses the frame start's
       pointer.
     - low
     - The interface's Lead hold and Outcomes rows corrected; row LR2's
       reason holds as written for the first form, which had no mode.
     - Reading of the interface.
     - Done.
   * - LQ8
     - The bus-timing sentence on cycles with ``ahb_hready`` 0 read as if it
       also covered the block's own wait-state and ERROR cycles.
     - low
     - The sentence excepts the cycles of the block's own responses.
     - Reading of the interface.
     - Done.

Review of the override marks (release 2.3)
-------------------------------------------

Rows LT1 and LT2 are the failing cases that led to release 2.3 (Plan of
bellis_xsch, section Release 2.3). A review then read the requirements,
the interface, the plan, this record, the RTL and the model of the lead
rule and Section 4.4 of Traffic Management for Next Generation Transport
Networks, with no part in writing the change and running nothing, and
worked cases by hand through the rule of release 2.3; its findings stand
as LT3 to LT10. Results name the run that gave them: Run 23 (release
2.3).

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 25 20 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Last result
   * - LT1
     - Budget mode, FRAME_LEN 4, WEIGHT 1, 2 and 2 on outputs 0 to 2,
       both depths. Input 1 sends {0, 1, 2} and {1, 2} at edge Z(s) of
       every fourth slot, input 4 {0} every sixteenth slot, and CTRL is
       written 2 and then 3 around every frame start, so no frame start
       runs. Release 2.2's frame lead pointer never steps, the lead
       pointer comes back to output 2 at the first running slot of every
       frame, input 1 takes output 0 there and spends its budget, and of
       input 4's 33 cells 19 were granted and 14 still waited at the end,
       the longest for 525 slots, at all four phases of input 1's pair.
     - high
     - Release 2.3's override marks: an output that the lead's input took
       in place of its own choice is marked, and in budget mode every step
       of a lead or frame lead pointer goes to the first marked output at
       or after one past the lead.
     - Check LT1 in ``test=lead_hold`` at every phase, at D = 2 and by
       ``make lead-depth3`` at D = 3: every cell of input 4 granted, none
       dropped, each within 131 slots (32 frames of output 0 and three
       slots from notification to window).
     - Run 23: longest wait 13 slots at every phase and both depths.
   * - LT2
     - As LT1 with ENABLE 1 throughout and ``egr_ready[0]`` 0 when sampled
       at edges Z(s) - 1 to Z(s) + 13 of every frame start s: the frame
       starts run without output 0. With input 1's pair in the slots just
       before the frame starts, release 2.2 gave the same result as LT1.
     - high
     - As LT1.
     - Check LT2 in ``test=lead_hold``, as LT1.
     - Run 23: longest wait 9 to 13 slots.
   * - LT3
     - The output's requesters reserved at a lower position. The marks
       serve it, since every position and both kinds of pointer read the
       same marks, but a waiting cell can move between positions, so with
       one output marked it can be overridden once at each of the 2D
       pointers that has not stepped since the first override: up to 2D -
       1 more times. A waiting cell at a position above 0 whose output a
       lower position's requesters take is served by the output's own
       choice, which clears its mark: that is the order of positions with
       one multicast pointer an output, not the lead rule.
     - low
     - The bound of 2D - 1 is stated in the interface (section Matching)
       and the plan. Proposed test: finding S1's case with output 0 not
       ready at the frame starts of every other frame, so that its passes
       alternate between the two kinds of pointer, bound about 17 slots.
     - Not in the bench.
     - Open.
   * - LT4
     - Variants of the rule. Keyed to one slot of the frame (the first
       pass of each frame with a lead): serves LT1, not LT2, where that
       pass is the frame start without the output. Keyed to one pointer's
       position alone: led round by finding S1's own traffic (LS3). Marked
       outputs first in the lead search: a second search and select in the
       first cycle of the position, and led round by the traffic of row
       LT6. A pointer that stays on a marked output until it leads: a
       paused output freezes the leads, and the lead is then always the
       first requesting output after it.
     - none
     - Release 2.3 keeps the step to the first marked output; the plan's
       section Release 2.3 gives the variants.
     - Reading of the plan.
     - Done.
   * - LT5
     - Wording of the interface's first text of the rule: the departure
       bullet said the marks make the output the next lead of either
       pointer and that it is overridden at most once more, which holds at
       one position and not at a pointer that has not stepped; step 6 left
       out the outputs without a request; the slots that do not run, the
       time at which a mark takes effect, the step after the lead hold and
       the MODE row of Outcomes did not name the marks; the reset of the
       marks was stated twice.
     - medium
     - Each corrected in the interface's sections Requests, Matching,
       Budgets and frames, Lead hold and Outcomes.
     - Reading of the interface.
     - Done.
   * - LT6
     - The rule can be led round. Budget mode, FRAME_LEN 1, D = 2: input 1
       waits with {2}; inputs 10 and 20 keep {1, 2} cells; input 25 has a
       {0, 1} cell in the window only in slots 4q + 1 and input 15 only in
       slots 4q + 3; ``egr_ready[2]`` is 0 at the snapshots of the odd
       slots. The leads repeat 1, 0, 1, 0 with the marks of outputs 1 and
       2 alternating, output 2 is overridden in every even slot and input
       1 is never served. With FRAME_LEN 3, LT1's ENABLE writes and
       WEIGHT[2] 1, the budget takes the place of the ready toggling
       (period of 6 slots). Each form needs four inputs timed to the slot
       and an output's absence locked to the pointers; any change of it
       ends the cycle, and the marks then serve input 1 within a few
       passes. Release 2.2's rule, and priority mode, are led round by
       simpler forms of the same traffic.
     - high
     - Release 2.4's turn pointer (row LU1): the marked output that the
       turn pointer names leads at every pass in which it takes part, and
       the turn moves on when that output's mark clears or at the second
       frame start after it came.
     - Check LT6 in ``test=lead_hold`` at D = 2 and by ``make
       lead-depth3`` at D = 3, the budget form of this row's case (row
       LU1); the form with ``egr_ready[2]`` toggled is not in the bench.
     - Release 2.4: longest wait 21 slots at both depths (row LU1).
   * - LT7
     - Finding LQ1 under the marks: with budgets that never run out and
       LR1's traffic, the overridden output's mark sends both pointers to
       it, so it leads within two passes of the first override, whatever
       the distance between the pointers that decided LQ1.
     - low
     - None needed. Proposed test: LR1 in budget mode with every WEIGHT at
       255, bound about 10 slots.
     - Scratch copy of check LR1 in budget mode (not in the bench).
     - Release 2.3: at most 10 slots at frames of 2, 4, 16 and 17 (release
       2.2: 69, 66, 42 and 34).
   * - LT8
     - A mark stays while its output takes no part (a paused port, or
       WEIGHT 0 with no class 3 cells); while it is the only one every
       step in budget mode returns to it, and the lead is the first
       requesting output after it. Other overridden outputs are still
       served through their own marks.
     - low
     - Stated in the interface's section Matching.
     - Reading of the interface.
     - Done.
   * - LT9
     - The documents were behind the change: no section of this record for
       release 2.3, the integration notes without the change of grants,
       the README's open list with release 2.2's LQ1 and LQ2, and the
       bound argument in the bench's comment of case LS3, which describes
       release 2.2's step to one past the lead.
     - medium
     - This section, the integration notes' section Release 2.3 and the
       README. The bench's comment of case LS3 argues its bound from the
       turn pointer since release 2.4.
     - Reading of the documents.
     - Done.
   * - LT10
     - The bench does not reach the weak cases: LT1 and LT2 never put an
       override at one kind of pointer before a pass at the other, no
       check moves the waiting cell between positions or has two marked
       outputs, and the bound of 131 slots would pass a rule that serves
       input 4 once in eight frames.
     - low
     - Open: the checks LT1 and LT2 keep the bound of the failing case's
       statement, and print the longest wait (13 slots in Run 23).
       Proposed tests as in rows LT3 and LT6.
     - Not in the bench.
     - Open.


Review of the turn pointer (release 2.4)
-----------------------------------------

Row LU1 is the failing case that led to release 2.4 (Plan of bellis_xsch,
section Release 2.4). A review then read the requirements' lead rule, the
interface's sections Slots, Requests, Matching, Budgets and frames, Lead
hold, Registers, Reset and Outcomes, the RTL of the matching core and of
the units it reads, the model's turn, rows LT1 to LT10 and the change's
commits, with no part in writing the change and running nothing, and
worked the case and its variants by hand through the rule of release 2.4;
its findings stand as LU2 to LU9. Results name the run that gave them:
Run 24 (release 2.4).

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 25 20 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Last result
   * - LU1
     - Budget mode, both depths, every output ready. WEIGHT 1, 2 and 1 on
       outputs 0 to 2, FRAME_LEN 3, and CTRL written 2 and then 3 around
       every frame start f from slot 25 on, so no frame start runs.
       Inputs 10 and 20 keep {1, 2} cells; input 25 or 15, in alternate
       frames, sends {0, 1} at edge Z(f) + 1; input 1 sends {2} every
       sixteenth slot. In slot f + 1 the lead 1's input takes output 2 in
       place of its own choice, input 1, and marks it; in slot f + 2
       output 2 has no budget, the lead 0's input overrides output 1, and
       release 2.3's step goes to output 1 again: output 2 is marked in
       every frame and never leads. Release 2.3's RTL and model: of input
       1's 39 cells none was granted during the 600 slots of traffic; by
       the check's end 9 were, 30 still waited, the longest for 621 slots.
     - high
     - The turn pointer: at each snapshot it moves from an output whose
       mark is 0, or at the second frame start after it came, to the first
       marked output after it; in budget mode the marked output it names
       leads at every pass in which it takes part, and such a pass steps
       no lead pointer. Every other step is one past the lead, in both
       modes.
     - Check LT6 in ``test=lead_hold`` at D = 2 and by ``make
       lead-depth3`` at D = 3: every cell of input 1 granted, none
       dropped, each within 99 slots (32 frames of output 2 and three
       slots from notification to window); each notification is checked
       to be sampled at its stated edge.
     - Release 2.3 (commit d7a0254): fails at both depths. Release 2.4:
       longest wait 21 slots at both depths (Run 24).
   * - LU2
     - The case by hand through the rule: output 2, overridden in slot
       f + 1, gets the turn at the snapshot of f + 2, where it takes no
       part; the frame start f + 3 sets the age bit, and at f + 4 output 2
       leads and takes input 1. Output 2 is never overridden in two frames
       running, and its own choice goes round inputs 1, 10 and 20, so each
       of input 1's cells is served within six frames (18 slots) of
       reaching the window.
     - none
     - None needed.
     - Reading of the rule; the bench's figure of 21 slots fits it.
     - Done.
   * - LU3
     - The interface's guarantees, tried by hand with outputs absent from
       alternate passes, several marked outputs, marks that clear and come
       back, frame starts that do not run, readiness locked to the
       pointers, D = 3 and reset: the output with the turn is never
       overridden; an overridden output gets the turn after at most 31
       moves; one that takes part in a pass in every frame leads or takes
       its own choice before the 63rd frame start, a bound that is tight;
       a lone marked output has the turn from the next slot; ``LEAD_HOLD``
       does not change any of it. No case broke them. The bound does not
       hold across a MODE change: frame starts in priority mode age the
       turn and give no lead.
     - low
     - The interface (section Matching) states the bound while budget
       mode stays in force.
     - Reading of the interface and the RTL.
     - Done.
   * - LU4
     - A marked output that takes part in no pass (a paused port, or
       WEIGHT 0 with no class 3 cells) holds the turn up to two frame
       starts at each round of the turn pointer, so the bound, in frames,
       grows by two frames for each; with a long ``FRAME_LEN`` it is long
       in slots. Skipping outputs that are not ready would let readiness
       locked to the turn lead it round again.
     - low
     - Stated in the interface (section Matching).
     - Reading of the interface.
     - Done.
   * - LU5
     - Variants of the rule. Ageing at every frame start: led round by the
       same traffic with FRAME_LEN 4 and a fourth output, as the turn
       comes to output 2 in a slot where it has no budget and leaves at
       the frame start before its pass. Ageing after a count of passes:
       beaten by a frame longer than the count. A turn that moves only when
       its output leads: one paused marked output freezes it, and the rule
       is release 2.2's, which LT1 and LT2 defeat. Keeping release 2.3's
       step to the first marked output as well: the step arbiter again,
       unmarked outputs skipped by the rotation, no better bound. Marked
       outputs first in the lead search: loops on row LU1's case as
       release 2.3 does, and adds a search to the first cycle. The turn
       also stepping the pointer: the dictator pointer jumps, further from
       the algorithm, with no gain.
     - none
     - Release 2.4 keeps the rule; the plan's section Release 2.4 gives
       the variants.
     - Reading of the plan.
     - Done.
   * - LU6
     - Timing of the lead search: the output with the turn is found by an
       AND-OR of 32 bits beside the lead arbiter, and a multiplexer stands
       after the arbiter before the lead register, in the first cycle of
       the position; the turn arbiter, its decoder and the turn mask form
       a new path in phase 0. Neither was timed before the layout.
     - medium
     - None in the RTL; judged on the layout. If the first cycle had
       tightened, the select would move to the second cycle, beside the
       lead's input.
     - Flow timing at SS on the extracted wires of the final layouts,
       worst setup slack at the D pins (a session outside ``make``, on
       release 2.3's and release 2.4's ``final.odb``).
     - Run 24: lead register +41.7 ps (release 2.3, Run 23: +63.3 ps),
       turn mask +77.3 ps, turn pointer +116.7 ps; the grant-accept loop
       (``grant_pointer``, +25.1 ps) stays the matching core's worst, and
       sign-off's worst setup is a port path, +21.0 ps.
   * - LU7
     - Wording of the interface's first text of the rule: step 7 said no
       pointer changes at a pass led by the turn (the multicast pointers
       do); step 2 wrote R(., k) for the turn's output; the turn's stay
       with one marked output, the slots that do not run, the Outcomes'
       MODE row, a bullet of Budgets and frames that restated the rule,
       the history of releases 1.1 and 1.2 in Lead hold and the register
       table, and the reset values stated twice.
     - medium
     - Each corrected in the interface.
     - Reading of the interface.
     - Done.
   * - LU8
     - Documents behind the change: row LT6 and the README's open list
       still named the rule as proposed, and the integration notes'
       section Release 2.3 said an overridden output leads at its next
       pass, which row LU1 refutes.
     - medium
     - Row LT6, the README and the integration notes' sections Release
       2.3 and Release 2.4.
     - Reading of the documents.
     - Done.
   * - LU9
     - The bench's reach: check LT6 has two marked outputs and one absent
       from alternate passes, but no check moves an override between the
       two kinds of pointer (row LT3), toggles readiness with the turn (row
       LT6's first form), pauses a marked output, or changes MODE with
       outputs marked; LT1, LT2 and LT6 keep the bounds of their failing
       cases (131 and 99 slots) where the rule serves them in 13 and 21.
       Budget mode with budgets that never run out (row LT7) is measured
       on a scratch copy only.
     - low
     - Open.
     - Not in the bench.
     - Open.
