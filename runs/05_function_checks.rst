Run 05: bench, coverage, mutants and the four-state reset run
=============================================================

Design: the RTL, model and bench as committed after the bench's AHB and
reset checks were brought in line with the corrected specification. Each
check ran with its own output folder on the build machine.

========================================  ========  =========================
Check                                     Time      Result
========================================  ========  =========================
``signoff run --only bench`` (-j 4)       77 s      PASS, 13 of 13 items
``signoff run --only coverage`` (-j 6)    99 s      PASS, lines 100%,
                                                    branches 100%
``signoff run --only mutants`` (-j 8)     395 s     PASS, 2 of 2 items
``make sim4`` (reset run, four-state)     2 s       BENCH PASS
========================================  ========  =========================

The workload run prints ``FIGURE slot_cycles 16``, the goal's bound.

Mutants: of 30 over all modules, four survived; of 20 in control logic,
one survived. Two more were set aside by the command's rule (idle RAM
pins, unused reads or scan mode) and redrawn. The survivors:

* 7: ``u_window`` of input 17, class bit stuck at 0. No run serves a
  class-3 cell of input 17 under an exhausted budget.
* 11: the reset value of WEIGHT[22], bit 2. No run reads that weight
  before writing it.
* 12 and 93: the budget of outputs 30 and 25, one bit stuck. No run
  exhausts those two outputs' budgets.
* 31: the update of one VOQ's ``m2`` flag with its condition inverted.

Each survivor is listed as a weakness of the bench. Better tests were
drafted: a read of every register after reset, a budget-mode phase over
every output with all four classes, and uniform unicast traffic over all
1,024 VOQs. With them the ten runs passed the bench check in 96 s, but the
coverage build then spent over 18 minutes compiling one generated function
of the bench's per-edge monitor, which would put CI past its time. They
were set aside. The fix is to keep the port loops of the monitor from
being unrolled (a variable bound, as the model does) before adding them
again.

The four-state run is seen to fail: a copy of the RTL in which
``gnt_beat_valid`` holds its old value ORed into the new one stays unknown
after reset, and the run ends with "BENCH FAIL grant or drop output not 0
at cycle 3 while reset acts".
