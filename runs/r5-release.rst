R5 Release 1.4 attempt: make release from a clean checkout
===========================================================

``make release FLOW_THREADS=8`` ran from a fresh clone of commit 0244342
with an empty build folder, as for releases 1.0 to 1.3: it rebuilt release
1.3's layout, made the register port repair on it (layout T31), wrote the
hand-off views from the repaired top, ran the sign-off command's whole runs
of the engine and then of the repaired top with the release bars, and then
the project's own checks (``scripts/signoff.sh``). CI ran beside it for the
first 33 minutes. The whole run took 4,816 s.

The finished DEFs equal layout T30's at both levels (top MD5
``9fcf127a...``, engine ``2c5797d8...``) and layout T31's for the repaired
top (``dbc6f463...``). Both sign-off runs ended SIGNOFF PASS: the engine's
30 checks and the repaired top's 32, with ``record`` 16 of 16 and 17 of 17
against ``runs/signoff.csv``.

::

  SIGNOFF PASS mqb_eco: 32 passed; not applicable: antenna, rebuilt

One of the project's own checks failed, so the run did not make a release:

::

  FAIL  fourstate_rtl  1 s
        FAIL simulator error: ERROR: build/eco/rtl/mqb_clock_check.sv:26: gated clock rose
        without its port clock (fourstate_tb.dut.u_unit_clock_check.gen_clock[0])
  17 passed, 1 failed

The four-state run compiles the kit's cell models first, under a timescale
of 1 ns with a precision of 10 ps, which the RTL files then inherit. The
gated-clock check's copy of the port clock, one picosecond late, was
rounded to no delay there, so the copy was already high when each gated
clock rose. Commit f547624 gives the check a time unit and precision of its
own. The four-state run on the repaired copy then passed, and the plain and
coverage builds of the bench passed all twelve runs under three simulator
seeds. Release run R6 repeats the whole run at that commit.

The steps, with their results and seconds, are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Step
     - Result
     - Seconds
   * - ``engine_build``
     - PASS
     - 29
   * - ``top_build``
     - PASS
     - 290
   * - ``repair_build``
     - PASS
     - 80
   * - ``handoff``
     - PASS
     - 306
   * - ``engine_signoff``
     - PASS
     - 348
   * - ``top_signoff``
     - PASS
     - 3,070
   * - ``engine_floorplan``
     - PASS
     - 3
   * - ``top_floorplan``
     - PASS
     - 8
   * - ``engine_scan_shift``
     - PASS
     - 44
   * - ``top_scan_shift``
     - PASS
     - 246
   * - ``fourstate_rtl``
     - FAIL
     - 1
   * - ``register_port_bench``
     - PASS
     - 49
   * - ``fourstate_netlist``
     - PASS
     - 2
   * - ``area``
     - PASS
     - 3
   * - ``flat_timing``
     - PASS
     - 207
   * - ``ir_budget``
     - PASS
     - 0
   * - ``equiv_engine``
     - PASS
     - 7
   * - ``equiv_top``
     - PASS
     - 123
