Loop report: worst loop path of every engine copy
==================================================

This is an excerpt of ``build/handoff/loop_report.txt``, which
``scripts/flat_timing.tcl`` wrote in the hand-off step of ``make release``
from a clean checkout at commit 1360cdb (run R1), from the release layout,
which equals that of run T17. ``make flat-timing`` at commit 5b96f02 wrote the
same report into ``build/flat_timing/loop_report.txt`` from the layouts of run
T17, and the release run's flat-timing step did so again. The excerpt is of that layout alone;
on the layout of run T12 (hand-off run H1) every copy's worst loop path had
+67.1 ps, from ``u_loop.digit[0]``, with no exception on it either.

The loop is each engine's carry-save accumulate with its quotient-digit
selection, which sets the core clock. Its endpoints are the data pins of the
engine's report group ``loop`` (``u_loop.sum*/D``, ``u_loop.carry*/D`` and
``u_loop.quotient*/D``, 512 in each copy). The flat design was timed in mode
func at SS with the final netlists and SPEF of both levels and
``constraints/mqb.func.sdc`` flattened at SS from the mean clock arrival at
the top's own registers, once with the SDC's 14 exceptions held back and
once with them applied. An exception touches a copy's loop where the slack of
any of its 512 endpoints differs between the two.

The worst path into the loop endpoints of each copy is given below, with its
slack in ps.

.. list-table::
   :header-rows: 1

   * - Instance
     - Startpoint
     - Endpoint
     - Slack
     - Exceptions held back
     - Exceptions
   * - ``gen_engine[0].u_engine``
     - ``u_loop.digit[1]``
     - ``u_loop.quotient[1]``
     - +73.7
     - +73.7
     - none touches it
   * - ``gen_engine[1].u_engine``
     - ``u_loop.digit[1]``
     - ``u_loop.quotient[1]``
     - +73.7
     - +73.7
     - none touches it
   * - ``gen_engine[2].u_engine``
     - ``u_loop.digit[1]``
     - ``u_loop.quotient[1]``
     - +73.7
     - +73.7
     - none touches it
   * - ``gen_engine[3].u_engine``
     - ``u_loop.digit[1]``
     - ``u_loop.quotient[1]``
     - +73.7
     - +73.7
     - none touches it
   * - ``gen_engine[4].u_engine``
     - ``u_loop.digit[1]``
     - ``u_loop.quotient[1]``
     - +73.7
     - +73.7
     - none touches it
   * - ``gen_engine[5].u_engine``
     - ``u_loop.digit[1]``
     - ``u_loop.quotient[1]``
     - +73.7
     - +73.7
     - none touches it
   * - ``gen_engine[6].u_engine``
     - ``u_loop.digit[1]``
     - ``u_loop.quotient[1]``
     - +73.7
     - +73.7
     - none touches it
   * - ``gen_engine[7].u_engine``
     - ``u_loop.digit[1]``
     - ``u_loop.quotient[1]``
     - +73.7
     - +73.7
     - none touches it

The report's verdict line::

   loop paths: PASS, every copy meets the clock with no exception on its loop

Every copy is the same hardened layout, so the copies differ by less than
0.1 ps, and ``gen_engine[0].u_engine`` is reported as the worst. Its whole
path is in the report; these lines of it give the launch, the arrival and the
capture::

   Startpoint: gen_engine[0].u_engine/u_loop.digit[1]$_DFF_P_
   Endpoint: gen_engine[0].u_engine/u_loop.quotient[1]$_DFF_P_
                33.3    1.3  395.4 ^ gen_engine[0].u_engine/u_loop.digit[1]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
    21   13.0   83.0  112.0  507.4 v gen_engine[0].u_engine/u_loop.digit[1]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
                17.5    0.0 1108.0 v gen_engine[0].u_engine/u_loop.quotient[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                            1108.0   data arrival time
                29.6    2.4 1181.4 ^ gen_engine[0].u_engine/u_loop.quotient[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                      -25.0 1156.4   clock uncertainty
                       41.6 1198.0   clock reconvergence pessimism
                      -16.3 1181.7   library setup time
                              73.7   slack (MET)

Before this report, flat timing took the loop as the paths between the
registers ``u_loop.sum``, ``u_loop.carry``, ``u_loop.quotient`` and
``u_loop.digit`` (840 endpoints a copy). It gave the same worst path and slack
on the layout of T12, and the with-and-without comparison found no exception on it
either.

The check was seen to fail once on a bad input. With a ``set_multicycle_path
2 -setup`` on engine 0's ``u_loop.quotient`` data pins added to a copy of the
functional SDC, the row of ``gen_engine[0].u_engine`` read +153.8 ps as
constrained against +67.1 ps held back (layout T12), "touch it, 2 endpoints change", and
the run ended ``FAIL func SS: an exception changes 2 loop endpoints of engine
0``.
