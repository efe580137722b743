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

Mutants: of 30 over all modules, four survived at first; of 20 in control
logic, one survived. Two more were set aside by the command's rule (idle
RAM pins, unused reads or scan mode) and redrawn. The survivors were:

* 7: ``u_window`` of input 17, class bit stuck at 0.
* 11: the reset value of WEIGHT[22], bit 2.
* 12 and 93: the budget of outputs 30 and 25, one bit stuck.
* 31: the update of one VOQ's ``m2`` flag with its condition inverted.

Better tests followed: the ``ahb`` run reads every register after reset,
after writing non-reset values, and after a second reset; the ``budget``
run adds a budget-mode phase over all 32 inputs with all four classes that
runs until every output has spent its budget while a budgeted cell waited
and every input has had a class-3 copy pass a spent output; the
``uc_saturation`` run adds bursts over all 1,024 VOQs until every VOQ has
been granted in consecutive slots and held back by the in-flight
correction. A first draft of these made the coverage build compile one
generated function for over 18 minutes, because its port loops were
unrolled; with variable loop bounds the build is as fast as before.

================================================  ========  ===============
Check, with the better tests                      Time      Result
================================================  ========  ===============
``signoff run --only bench`` (-j 4)               79 s      PASS, 10 runs
``signoff run --only coverage,mutants`` (-j 8)    267 s     PASS: lines and
                                                            branches 100%;
                                                            mutants 30 of
                                                            30, 20 of 20
================================================  ========  ===============

The five earlier survivors are caught by the runs named above, by the model
comparison.

The four-state run is seen to fail: a copy of the RTL in which
``gnt_beat_valid`` holds its old value ORed into the new one stays unknown
after reset, and the run ends with "BENCH FAIL grant or drop output not 0
at cycle 3 while reset acts".
