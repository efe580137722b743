Run 20: the first make signoff of release 2.1
=============================================

Design and flow: commit 48eb46d, ``make signoff THREADS=8`` in a clean
clone (22 December 2026, from 20:36). The build and hand-off took 661 s;
the final DEF has the SHA-256
``5ac20679d5a192be4e2cce46690d6f72e307afc5249d6b9f124dd20b35a225fe``.

Layout
------

The memory branches hung only on taps of the free clock (farthest memory
pin +10.8 ps from its aim after the tree, +4.0 ps after global route
tuning). Flow timing on extracted wires: setup +21.1 ps at SS, hold +3.7
ps at FF. The threshold stage took setup at SS from +21.2 to +21.1 ps and
swapped 7,098 data cells to LVT (SLVT 8.8% of cells), leakage at SS 5.15
to 4.77 mW. 160,550 cells of 22,784.7 um2.

Own checks
----------

18 of 20 own checks passed, each fault check on its damaged copy. The
spare check (run by ``spares`` and again by ``measure``) failed two of its
items:

::

    spares: FAIL spares.groups: 3168 prefixed cells in 176 groups, plan 169 groups ...
    spares: FAIL spares.distance_clock: 352 free spare flops, 300 leaves of the
    ungated clock: the farthest flop spare_g167_flop_1 lies 37.66 um from the
    nearest leaf, clkbuf_leaf_389_clk, at most 37 um

The spare groups stand where the registers stand, so release 2.1's RTL,
whose occupancy flags moved behind 64 new gates, gives 176 groups where
the check holds release 2.0's 169. The free spare flop of group 167, at
the east end of the core beside tile 7 (x = 340.7, y = 142.3 um), lies
0.66 um beyond the check's bound from the nearest leaf of the ungated
clock. Neither is mended in this release: both stand in signoff/pending.

Whole sign-off at 1171.875 MHz
------------------------------

``signoff run signoff/bellis_xsch_1172.toml -j 8 --record`` ran for 43
minutes and was then stopped, with its verdict certain to fail:

::

    ERROR macros       14 of 15 items passed, 1313 s
            error model/fakeregfile_128x64: the model cannot be read: %Error:
            tb/macros/fakeregfile_128x64.sv:79:20: Can't find definition of
            scope/variable: 'bellis_xsch'

The check compiles each memory's model alone, where the probes' upward
reference to the block's clock has nothing to find. Commit 27ec2d7 gives
the probes a cycle count of their own (the time between port edges over
the run's clock period); the bench and ``macros`` pass with it, and F1
and F2 still reach 96 of 96 and 56 of 56 and fail on their planted
faults.

Every other check that had ended passed: ``lock``, ``design``, ``bench``,
``coverage``, ``size``, ``structure``, ``equiv``, ``frozen``,
``crossings``, ``placement``, ``grid``, ``lvs``, ``electrical``,
``parasitics``, ``slack``, ``corners``, ``power``, ``gatesim``, ``rtl``,
``ir`` and ``routing``. ``power`` wrote no figure before the stop; its
instance list sums to 95.0 mW with the memories' estimates. ``drc``,
``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``mutants`` and
``goals`` had not ended. The base grade's run was not started.
