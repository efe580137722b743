Run 17: where release 2.0's power goes, and release 2.0 rebuilt
===============================================================

Design and flow: release 2.0, commit eaa8070, in a clean clone on a new
machine, ``make gds THREADS=8`` (22 December 2026, 18:10 to 18:19). The
final DEF has the SHA-256
``99b6801b4e4688c637b225e728665411f57cfa5f8c2658af2349b5b8a9fd3e18``,
release 2.0's, so release 2.0 stays buildable from its commit. Sign-off's
``power`` check then ran alone on that layout under each configuration
(``signoff run CONFIG --only power -j 4 --out ...``, 25 minutes each, side
by side), and ``scripts/power_report.py`` split its figures.

Power by kind
-------------

==================================================  ==========  ==========
Kind (mW), TT, workload                             0.853 ns    1.024 ns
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

Each memory clock pin costs 3.15 mW at 0.853 ns whatever its port does:
the kit's views charge 1.345 pJ on each edge. The logic's 41.1 mW scales
with the clock; its leakage at TT is 0.33 mW, so a threshold swap cannot
give the goal much.

Logic by unit at 0.853 ns (mW): the groups 13.34, the clock tree and
memory branches 10.69, ``u_enqueue`` 4.30, the top level (port and repair
buffers) 3.90, ``u_request`` 3.46, ``u_match`` 3.31, ``u_grant`` 0.77,
hold buffers 0.58, the windows 0.43, ``u_ahb`` 0.28, ``u_budget`` 0.04.
By register, the largest single-bit banks with low-duty enables are the
occupancy flags: ``u_request.occupied`` and ``occupied_two`` and each
group's ``occupied``, 3,072 flops with their own enables, 4.2 mW.

Access duty
-----------

``make memory-duty`` (the RTL of the gated design; the enable pins are the
same with and without the gates, and a scratch copy of commit 4739f08 gave
the same file): register file read 31.1%, write 31.2%, unicast store
18.2%, multicast store 3.7% of 4,399 edges out of reset, each group within
0.5 points of the mean but the multicast stores (3.1% to 4.1%). The check
fails on a wrong instance path, on a design list without a memory
wrapper, on a reset that never ends and on a run that does not end with
BENCH PASS.

The register file model's probes
--------------------------------

The probes of checks F1 and F2 now take their cycles from the block's
clock input. On release 2.0's RTL with only that change (commit 4739f08
and the changed model, Verilator as sign-off builds the bench): F1 reached
96 of 96, F2 56 of 56, every run BENCH PASS, also at 0.853 ns; sign-off
``--only design,bench`` passed. Each check still fails on its planted
faults, each in a scratch copy:

* a bench copy that sends the F1 enqueues of dequeue round 0 one edge
  early: ``F1 reached 0 times at the register file pins, driven 8 times``;
* a bench copy that sends the younger cell of six F2 pairs one edge later:
  ``F2 reached 1 times at the register file pins, driven 7 times``;
* the RTL without the forwarding from the op six cycles older: the group's
  assertion, and built without assertions ``MODEL mismatch ... during
  check F1``;
* the RTL without the forwarding of head and head_ptr from an older
  enqueue: ``MODEL mismatch at 66000 ... during check F2``.

With the read clock gated and the old probe, the forwarding run fails:
``F2 reached 0 times at the register file pins, driven 7 times``. The
gated design with the new probe reaches 96 and 56 in Verilator and in the
simulator of the project.
