Loop report: worst loop path of every engine copy
==================================================

This is an excerpt of ``build/handoff/loop_report.txt``, which
``scripts/flat_timing.tcl`` wrote in the hand-off step of ``make release``
from a clean checkout at commit f547624 (run R6), from the release layout,
layout T31: the top's finished DEF has MD5 ``dbc6f463...`` and the engine's
``2c5797d8...``, the engine of release 1.3. The report will be regenerated
with every hand-off.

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
     - ``loop_first``
     - ``u_loop.quotient[1]``
     - +76.0
     - +76.0
     - none touches it
   * - ``gen_engine[1].u_engine``
     - ``loop_first``
     - ``u_loop.quotient[1]``
     - +76.0
     - +76.0
     - none touches it
   * - ``gen_engine[2].u_engine``
     - ``loop_first``
     - ``u_loop.quotient[1]``
     - +75.9
     - +75.9
     - none touches it
   * - ``gen_engine[3].u_engine``
     - ``loop_first``
     - ``u_loop.quotient[1]``
     - +75.9
     - +75.9
     - none touches it
   * - ``gen_engine[4].u_engine``
     - ``loop_first``
     - ``u_loop.quotient[1]``
     - +76.0
     - +76.0
     - none touches it
   * - ``gen_engine[5].u_engine``
     - ``loop_first``
     - ``u_loop.quotient[1]``
     - +76.0
     - +76.0
     - none touches it
   * - ``gen_engine[6].u_engine``
     - ``loop_first``
     - ``u_loop.quotient[1]``
     - +76.0
     - +76.0
     - none touches it
   * - ``gen_engine[7].u_engine``
     - ``loop_first``
     - ``u_loop.quotient[1]``
     - +76.0
     - +76.0
     - none touches it

The report's verdict line::

   loop paths: PASS, every copy meets the clock with no exception on its loop

Every copy is the same hardened layout, so the slacks of the copies lie
between 75.9 and 76.0 ps, and ``gen_engine[3].u_engine`` is reported as the
worst. Its whole path is in the report. These lines of it give the launch,
the arrival and the capture::

   Startpoint: gen_engine[3].u_engine/loop_first$_SDFF_PP0_
   Endpoint: gen_engine[3].u_engine/u_loop.quotient[1]$_DFF_P_
                   30.3    0.6  396.3 ^ gen_engine[3].u_engine/loop_first$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
        3    3.9   53.5   84.0  480.4 v gen_engine[3].u_engine/loop_first$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
                   17.7    0.0 1097.2 v gen_engine[3].u_engine/u_loop.quotient[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                               1097.2   data arrival time
                   30.2    1.8 1180.7 ^ gen_engine[3].u_engine/u_loop.quotient[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                         -25.0 1155.7   clock uncertainty
                          33.6 1189.2   clock reconvergence pessimism
                         -16.2 1173.0   library setup time
                                 75.9   slack (MET)

The worst loop path of the earlier hand-offs is compared below with that of
run R4, in ps. In every one no exception touches the loop.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Startpoint
     - Endpoint
     - Slack
   * - H1
     - T12
     - ``u_loop.digit[0]``
     - ``u_loop.quotient[1]``
     - +67.1
   * - R1, commit 1360cdb
     - T17
     - ``u_loop.digit[1]``
     - ``u_loop.quotient[1]``
     - +73.7
   * - R2, commit c70e2c5
     - T19
     - ``loop_first``
     - ``u_loop.quotient[1]``
     - +65.5
   * - R3, commit 52c479b
     - T23
     - ``u_loop.digit[0]``
     - ``u_loop.quotient[1]``
     - +82.0
   * - R4, commit 30c3359
     - T30
     - ``loop_first``
     - ``u_loop.quotient[1]``
     - +75.9

In run R4 the worst path starts again at the engine's first-iteration flag
``loop_first``, as in R2, and takes 700.8 ps from its clock pin (703.2 ps
from ``u_loop.digit[0]`` in R3). Its endpoint keeps the kit's SDFHx1, as in
R3. The data arrive 4.9 ps earlier than in R3, but the slack is 6.1 ps
less, mainly because the clock reconvergence pessimism given back is
33.6 ps against 42.5 ps.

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
