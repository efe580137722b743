Run 18: a clock gate on each memory clock pin
=============================================

Design: release 2.0's RTL with a clock gate in each memory wrapper and the
parameter check (the RTL of commit 595f4fa, before the occupancy gates),
laid out at 0.853 ns by ``make final THREADS=8`` in the working checkout:
the first try by the flow before that commit, the second by its flow.

First try: the gates stayed ``ICGx1``
-------------------------------------

The tree stage took the 32 gates' clock inputs off the tree, moved each
gate to its macro pin and hung the gates of each macro on its branch. The
gates kept synthesis's ``ICGx1``, which drives the 25 fF macro clock pin
slowly: after the tree the memory pins lay up to +153.6 ps from their aim
(20 ps before the flop mean at SS) in the first pass and +151.9 ps at the
end. The ECO stage stopped:

::

    [WARNING RCX-0952] 12 pin(s) are past their library's limit of slew or
    load (12 when the repair began), the worst by 7 %:
    g_group[5].u_group.u_sram_mc.u_clock_gate.u_cell/GCLK.
    Error: eco.tcl, 69 flow: slew or load limits are still broken after the repair

Fix: the tree stage sizes the memory gates by their output slew, as it
sizes the register banks' gates (at most 45 ps at SS on estimated wires).
All 32 took ``ICGx5``.

Second try: sized gates
-----------------------

=========================================  ==============  ==============
Figure                                     First try       Sized gates
=========================================  ==============  ==============
Farthest memory pin from its aim, tree     +151.9 ps       +25.6 ps
Farthest memory pin, global route tuned    (not reached)   +2.3 ps
Setup at SS, flow, routed and repaired     +8.1 ps         +7.6 ps
Hold at FF, flow                           +4.0 ps         +4.7 ps
=========================================  ==============  ==============

Sign-off's ``power`` and ``slack`` ran alone on the sized layout (a copy of
its final DEF and netlists, ``--only power,slack`` at 1171.875 MHz and
``--only power`` at 976.5625 MHz):

==================================================  ==========  ==========
Kind (mW), TT, workload                             0.853 ns    1.024 ns
==================================================  ==========  ==========
Memories, clock pins                                21.45       17.89
Clock network                                       10.85       9.06
Registers                                           20.51       17.11
Combinational                                       9.51        7.97
Total                                               99.07       83.17
==================================================  ==========  ==========

The memory gates took 79.7 mW off the faster grade (178.81 to 99.07 mW),
as the plan's budget from the measured duty had it, and left 0.9 mW of
margin on the goal. Setup +21.8 ps at SS and hold +4.3 ps by sign-off
(release 2.0: +17.0 and +4.1 ps). The gates alone thus meet the goal by
less than a milliwatt, so the occupancy gates and the threshold stage
followed (Run 19).
