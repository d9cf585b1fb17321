T5 to T9 Top closure after the first whole sign-off run
======================================================

Five layouts of the top, each a full flow from synthesis (or the floorplan)
to GDS, answered the findings of the first whole sign-off run (T4). Each was
judged by sign-off's own checks, run with ``--only`` in an output folder of
its own (slack, electrical, clocks, crossings, and on T7 and T8 also routing,
exceptions, sdc and constrained). The last, T9, is the layout of commit
7723f49; its whole sign-off run is T10.

.. list-table::
   :header-rows: 1
   :widths: 8 40 16 36

   * - Layout
     - Change
     - Flow after extraction (setup SS / hold FF)
     - Sign-off findings
   * - T5
     - Bypass as one AO22 cell; port registers on the engine chains; slew
       margin of 15%; repair on the routed, extracted wires
     - +11.2 / +10.1 ps
     - reset crossing and scan-output setup pass; 145 pins over the slew
       limit at SS, all on the scan enable's nets (0.497 ns at
       ``u_ahb.write_data_q[21]/SE``); ``fabric_rst_n`` without a port
       buffer, and its first stage misses shift hold by 54.1 ps
   * - T6
     - Leaf buffers join their registers' region; ten registers a leaf;
       clock tree aimed under 60 ps and evened out on the routed wires;
       scan enable buffers join their loads' regions
     - +5.7 / +10.1 ps
     - 4 pins over the slew limit at SS; hold -0.8 ps at FF into an SRAM
       write-data pin; shift hold -29.5 ps on ``fabric_rst_n``; routed clock
       slew 60.4 ps at SS by the tree's own report
   * - T7
     - A port buffer on each input that reaches a kept cell
     - +13.9 / +10.1 ps
     - 11 pins over at SS, led by the shared bypass inverter's net
       (0.516 ns at ``u_core_rst_sync.u_bypass/B1``); shift hold -0.2 ps on
       ``core_rst_n``; routing passes; flat timing passes
   * - T8
     - An inverter per synchronizer; scan enable free of case analysis in
       the flow; a delay cell before each reset pin's first stage
     - +11.0 / +10.0 ps
     - clocks, exceptions, sdc and constrained pass, setup +22.3 ps; 5 pins
       over at SS on ``test_mode``'s net (0.349 ns); 46 to 58 table input
       registers miss hold by up to 9.5 ps; flat timing misses (setup -2.5,
       hold -25.6 ps, the same table inputs)
   * - T9
     - Strong port buffers; the routed repair finds the mean-arrival
       register again on extracted wires and keeps 18 ps of hold
     - +3.7 / +15.0 ps
     - slack and electrical pass: setup +6.0 ps, hold +12.7 ps, no pin over
       a limit

The T8 hold miss came from the input budgets, which count from the register
at the mean clock arrival. Sign-off picks that register on its own extracted
wires, one corner at a time; the flow had picked it on estimated wires, and
there the table input registers stood 13 ps later than the reference at FF.
On T9 the flow's own finish report, read the same way, gives +3.7 ps setup
and +15.0 ps hold against sign-off's +6.0 and +12.7.

Excerpts of sign-off on T9 (``--only slack,electrical``)::

   FAIL  electrical   13 of 14 items passed, 440 s
           fail pending/slew/*: nothing fails under the pending row mqb:electrical:slew/*: remove the row
   FAIL  slack        36 of 37 items passed, 440 s
           fail pending/output_setup/func/SS: nothing fails under the pending row mqb:slack:output_setup/func/SS: remove the row
   figures: period_ns=0.83333 setup_slack_ns=0.005974 hold_slack_ns=0.0127

and on T8 (the clock and exception checks)::

   FAIL  clocks       16 of 17 items passed, 1521 s
           fail pending/*: nothing fails under the pending row mqb:clocks:*: remove the row
   PASS  constrained  19 of 19 items passed, 1521 s
   FAIL  exceptions   3 of 4 items passed, 1522 s
           fail pending/paths: nothing fails under the pending row mqb:exceptions:paths: remove the row
   PASS  sdc          21 of 21 items passed, 1522 s

The failures left on those runs were only the pending rows that no longer
fail; the rows went with commit 7723f49. The two shift-mode exceptions of T4
that "matched no path" cover 259 paths in shift on T8: the constraints had
been edited while that run went on, so it read other lines.

Project's own checks on T9:

- Scan shift simulation: 37 of 37 chains shift, 4284 cycles, longest chain
  805 stages (the engine chains are two stages longer than the engine's
  own).
- Flat timing (both netlists and SPEF, every mode and corner): passes, with
  setup +3.8 ps at SS and hold +7.5 ps at FF in functional mode, and +312.6
  and +8.2 ps in shift; the worst loop path of each engine is +67.1 ps at
  SS with no exception on it.

A rebuild of every stage from synthesis at commit 7723f49, in an empty build
folder, gave a top DEF identical byte for byte to T9's.

Router markers: 96 after detailed routing and 80 after the router's own
mending, in every layout from T5 to T9. Of the 96, 84 lie on M3 at the
engines' north pin edges. The engine's abstract LEF has one M3 obstruction
from x 1.116 to 74.754 um and y 25.901 to 25.92 um, over the top 19 nm of
every pin, so a wire that meets a pin from the edge comes within spacing of
it; 12 lie between the obstructions of neighbouring SRAMs. Sign-off's
routing check passes (T7); its DRC on the merged GDS reads the engine's
real shapes (T10).
