Run 19: occupancy gates and threshold recovery
==============================================

Design: Run 18's with the occupancy flags gated (64 more clock gates,
commit 066bc3c) and the threshold recovery stage after the ECO
stage (commit 1b67c64), ``make final THREADS=8`` in the working checkout;
then sign-off's ``power`` and ``slack`` on a copy of the layout, and the
logic checks (``--only coverage,mutants,size,equiv,rtl,structure,crossings``)
in the checkout.

Layout
------

==============================================  ==============  ==============
Figure (flow timing)                            Run 18          Run 19
==============================================  ==============  ==============
Setup at SS after the tree and repair           +14.3 ps        (not kept)
Setup at SS, routed and repaired                +7.6 ps         +25.4 ps
Hold at FF, routed and repaired                 +4.7 ps         +7.3 ps
Flop skew at SS, global route                   (not kept)      56.9 ps
Skew over flops and memories at SS, global      (not kept)      60.2 ps
Latest flop at SS, global route                 (not kept)      324.9 ps
SLVT share, final                               13.9%           8.2%
==============================================  ==============  ==============

The threshold stage swapped 17,710 SLVT data cells to LVT, put 10,118 back
in its first round (paths under 30 ps at SS) and none in its second: 7,592
cells stayed LVT, setup at SS stayed +25.4 ps, hold at FF rose from +6.0
to +7.3 ps, and leakage at SS fell from 5.16 to 4.74 mW. On release 2.0's
routed database the same stage swapped 5,836 cells, 4.95 to 4.63 mW.

Sign-off: ``slack`` passed at +29.4 ps setup and +7.0 ps hold. ``power``
did not measure:

::

    error run: the workload +test=workload +seed=1 +period_ns=0.853 fails on the
    final netlist: BENCH FAIL MODEL mismatch at 70000, edge 76 (slot 4 phase 11),
    beat 2 lane 3 (output 11): gnt_ptr expected ...

The synthesized netlist passed the workload in the simulator of the
project; the final netlist failed there with an unknown value on an output
at edge 76. Sign-off's ``equiv`` named the cause:

::

    fail registers: 2 of 29479 registers' next states differ from the
    synthesised netlist: g_group[3].u_group.u_rf_voq.u_read_clock_gate.u_cell,
    g_group[3].u_group.u_rf_voq.u_write_clock_gate.u_cell

The tree stage had hung group 3's register file branch on a tap below a
clock gate of ``u_enqueue`` (``clknet_0_u_enqueue__04114_``), so both of
its gates also took that gate's enable. Fix (commit 367b2c3): memory
branches hang only on taps of the free clock, above every gate.

``rtl`` could not read the RTL: the occupancy flags, written as unpacked
arrays, were taken for memories (``$mem_v2``) that the reader cannot
model. Fix (commit 49867f1): each gated row keeps its flags in a register
of its own generate scope, joined into the packed vectors by assignments.

The other logic checks passed: ``coverage`` 100% of lines and 99.6% of
branches (the one arm not reached is the occupancy quarter's idle arm,
which only an open gate in test mode takes), ``mutants`` 28 of 30 and 20
of 20, ``size`` 128,438 cells, ``structure``, ``crossings``.
