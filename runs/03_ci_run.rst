Run 03: the CI script end to end
================================

Command: ``bash .ci/run`` on the build machine, with the RTL of ``rtl/``
as it stood at 15:19 on the day of the run (it changed during the run, so
synthesis and placement ran again in the ``synth`` and ``check`` steps).

Stage reached: detailed placement, early sign-off, equivalence, layout
check and its damaged copy.

Steps and times (8 threads):

==============  ======  ========================================================
Step            Time    Outcome
==============  ======  ========================================================
signoff-bench   1274 s  FAIL: lock and design passed; the bench's Verilator
                        build ran 21 minutes and held 32 GB when it was stopped
synth           20 s    PASS: 130,542 cells, 29,445 registers; the estimate met
                        1,024 ps with 3 ps to spare
place           54 s    PASS
early           375 s   PASS (SIGNOFF PARTIAL): lock, placement, exceptions,
                        constrained and sdc
equiv           59 s    PASS: EQUIVALENT, 24 memories at their pins
check           55 s    PASS: 17 passed, 0 failed (with a new synthesis and
                        placement after an RTL change)
check-fault     4 s     PASS: the damaged copy fails memories.tiles,
                        pins.order, scan.chains and scan.coverage
==============  ======  ========================================================

Placed result (SS, estimated wires, ideal clocks): WNS +32.8 ps, TNS 0,
worst hold +8.7 ps; 141,797 cells, 29,445 scan flops, 20,980.4 um2,
utilization 51.1%, SLVT 5.0% of cells; global placement overflow 0.099.
Worst slack by unit: ``u_match`` +32.8, ``u_grant`` +36.5, output ports
+93.8, ``u_group`` +125.6, ``u_enqueue`` +128.7, ``u_ahb`` +132.3,
``u_window`` +161.9, ``u_request`` +170.1, ``u_budget`` +217.4 ps.

What was learnt:

- Without the bench, the project's own steps take about 9 minutes, most
  of it (6 minutes) in the early sign-off's constraint checks.
- The bench step is the one that does not fit: its Verilator build grew
  to 32 GB of the machine's 48 GB.
