Loop report: worst loop path of every engine copy
==================================================

This is an excerpt of ``build/handoff/loop_report.txt``, which
``scripts/flat_timing.tcl`` wrote in the hand-off step of ``make release``
from a clean checkout at commit c70e2c5 (run R2), from the release layout,
layout T19. That layout equals layout T18 (commit 6a0ac3e) but for one
broadcast hop that the route stage splits with a buffer
(``broadcast_mult_b3_74_chain1_912``), and its engine equals that of T18 byte
for byte. The report will be regenerated with every hand-off.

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
     - +65.5
     - +65.5
     - none touches it
   * - ``gen_engine[1].u_engine``
     - ``loop_first``
     - ``u_loop.quotient[1]``
     - +65.5
     - +65.5
     - none touches it
   * - ``gen_engine[2].u_engine``
     - ``loop_first``
     - ``u_loop.quotient[1]``
     - +65.5
     - +65.5
     - none touches it
   * - ``gen_engine[3].u_engine``
     - ``loop_first``
     - ``u_loop.quotient[1]``
     - +65.5
     - +65.5
     - none touches it
   * - ``gen_engine[4].u_engine``
     - ``loop_first``
     - ``u_loop.quotient[1]``
     - +65.5
     - +65.5
     - none touches it
   * - ``gen_engine[5].u_engine``
     - ``loop_first``
     - ``u_loop.quotient[1]``
     - +65.5
     - +65.5
     - none touches it
   * - ``gen_engine[6].u_engine``
     - ``loop_first``
     - ``u_loop.quotient[1]``
     - +65.5
     - +65.5
     - none touches it
   * - ``gen_engine[7].u_engine``
     - ``loop_first``
     - ``u_loop.quotient[1]``
     - +65.5
     - +65.5
     - none touches it

The report's verdict line::

   loop paths: PASS, every copy meets the clock with no exception on its loop

Every copy is the same hardened layout, so the copies differ by less than
0.1 ps, and ``gen_engine[2].u_engine`` is reported as the worst. Its whole
path is in the report. These lines of it give the launch, the arrival and the
capture::

   Startpoint: gen_engine[2].u_engine/loop_first$_SDFF_PP0_
   Endpoint: gen_engine[2].u_engine/u_loop.quotient[1]$_DFF_P_
                   21.1    0.4  393.6 ^ gen_engine[2].u_engine/loop_first$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
        3    3.2   47.6   78.1  471.7 v gen_engine[2].u_engine/loop_first$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
                   14.2    0.0 1110.5 v gen_engine[2].u_engine/u_loop.quotient[1]$_DFF_P_/D (SDFHx3_ASAP7_75t_L)
                               1110.5   data arrival time
                   30.1    2.8 1183.7 ^ gen_engine[2].u_engine/u_loop.quotient[1]$_DFF_P_/CLK (SDFHx3_ASAP7_75t_L)
                         -25.0 1158.7   clock uncertainty
                          32.9 1191.7   clock reconvergence pessimism
                         -15.7 1176.0   library setup time
                                 65.5   slack (MET)

The worst loop path of the earlier hand-offs is compared below with that of
run R2, in ps. In every one no exception touches the loop.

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

In run R2 the worst path starts at the engine's first-iteration flag
``loop_first``, which feeds the loop, and takes 716.9 ps from its clock pin.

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
