H1 Hand-off views from the T12 layout
=====================================

``make handoff`` ran at commit 8f10795 in a build folder that held the
layouts of run T12 (commit ccf550f). Their stage checksums matched the
checkout, so no stage was rebuilt, and the run took 10 min 56 s: 30 s for the
three extractions of the top and 3 s for the engine's, 607 s for the flat
timing of both modes at SS, TT and FF (four timer sessions at once), and the
rest for the copies, the checks and the manifest. It wrote the 29 files of
``build/handoff``, each listed with its size and SHA-256 in ``MANIFEST.txt``.
Short excerpts of the six timing reports are in ``runs/handoff/``, and the
loop report is in ``runs/loop-report.rst``. Both now come from the release
run R1, the hand-off step of ``make release`` from a clean checkout at commit
1360cdb, which wrote the 29 files from the release layout in 646 s. Its
timing reports and loop report equal, byte for byte, those of the hand-off
step of ``make signoff`` at commit 33198c3 on the layout of run T17. Of the
other files, only the GDS (its records' date stamps), the notes (the commit
named in their first line), the timing summary (the seconds that each timer
session took) and the manifest differ.

Timing of the hand-off
----------------------

The hand-off is timed flat with its own netlists, SPEF and flattened SDC.
Flat timing of the same layout with the committed SDC (``make flat-timing``
at the same commit) is given beside it, in ps.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, committed SDC
     - Setup, hand-off SDC
     - Hold, committed SDC
     - Hold, hand-off SDC
   * - func, SS
     - +3.8
     - +3.8
     - +13.6
     - +26.8
   * - func, TT
     - +92.7
     - +80.8
     - +13.7
     - +17.2
   * - func, FF
     - +133.3
     - +122.7
     - +7.5
     - +9.5
   * - shift, SS
     - +312.6
     - +312.6
     - +18.2
     - +21.8
   * - shift, TT
     - +469.0
     - +469.0
     - +16.2
     - +18.7
   * - shift, FF
     - +558.8
     - +558.8
     - +8.2
     - +10.2

The worst setup path at SS, into an engine's operand register, and the
engines' loop paths (+67.1 ps, no exception on them) are the same in both.
The port paths differ because the two SDC forms count the port budgets from
different registers. Read by the timer with the engines as netlists, the
committed SDC's ``at_mean_arrival`` takes as its reference the register
nearest the mean clock arrival over all 22,717 registers, those inside the
engines included. The hand-off SDC takes the mean over the top's own 9,717
registers, as where the top is timed with the engine's views. It counts the
late mean in a ``-max`` delay and the early mean in a ``-min`` delay, as the
timer does with a reference register (checked on one port, where both forms
gave the same four slacks). At SS the core clock's means are 383.6 ps early
and 438.5 ps late, around sign-off's 409.4 ps of latency on the same layout.
The table input's setup slack at SS therefore reads +4.4 ps with the
hand-off SDC against +18.2 ps, and the scan inputs' hold +26.8 ps against
+13.6 ps::

   interface     paths       side     slack  startpoint                               endpoint
   table input   in          setup      4.4  table_tdata[191]                         u_table_in.pin_data[191]$_DFF_P_/D
   scan          in          hold      26.8  scan_in[13]                              scan_pipe_in_q[0]$_DFF_P_/D

Registers untimed in shift
--------------------------

In shift, the timer passes no rising edge through a clock gate whose scan
enable is held at 1, so 21,407 of the 22,717 register clock pins get no
clock, and their registers are untimed in the shift figures above, in the
hand-off and in every earlier flat timing run alike. The timing summary and
every report now give this count. The shift SDC's mean arrival is taken over
the 726 top registers that the clock still reaches. Sign-off's own timing
covers these registers. The flat timing of shift stays incomplete until the
gates' case analysis is dealt with, and its verdict does not yet fail on it.

Parasitics
----------

The kit's extraction rules hold one model, so each level's slow, typical and
fast SPEF carry the same nominal RC and differ only in their comment lines,
which say so. Re-extracted from ``finish.odb``, the top's SPEF differs from
the finish stage's ``finish.spef`` only in the node numbers of a few coupled
nets, and the engine's in the last digit of a few values.

Checks
------

Each new check was seen to fail once on a bad input: ``make handoff`` with
the top's typical Liberty moved away (exit 2, ``cp: cannot stat``); the
manifest script on a copy without one SPEF and with a ``source`` line in an
SDC (two faults, exit 1); the SDC flattening on an SDC whose
``set_false_path`` lost its comment, and on one that sources another file;
and the loop report with an exception on engine 0's loop (see the loop
report).

Not checked: the hand-off SDC files were read by the flat timer alone, not
by the sign-off command; the SPEF by no other reader. The GDS, LEF and
Liberty are byte copies of run T12's, which sign-off judged.
