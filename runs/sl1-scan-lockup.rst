Scan chains ordered after the clock tree, run SL1
=================================================

Release 1.0 (run R1) holds 9,956 hold delay cells at the top, 6,187 of them
on scan inputs, and 250 of the engine's 1,047 stand on its scan inputs. The
chains were stitched after the first placement, before the tree existed, and
passed between the branches of clock gates that the tree reaches up to about
160 ps apart, so most shift paths between two branches took delay cells.

Fix
---

The cts stage now stitches each clock's chains again once the tree is built
(``scan_reorder`` in ``flow/scan.tcl``). The flip-flops of one clock gate's
branch, or of the ungated clock, follow each other, leaf by leaf of the tree,
and the whole order is cut into balanced chains with the old port ends, the
ungated end registers of the top and no synchronizer stage at a tail. A
``DLLx1`` lockup latch, clocked from the leaf net of the flip-flop before it
and placed beside it, stands wherever a chain passes between branches. At the
top the leaves of a branch go from late clock arrival to early, and the
flip-flops of a leaf from the latest to the earliest
(``scan_lateness_weight``), because ordered by location alone 1,657 scan
inputs still took delay cells after routing, 1,123 of them behind a
flip-flop of their own leaf. The engine orders by location alone.

The scan shift check follows a chain through a latch and fails where a latch
is not clocked from the net of the flip-flop before it. Sign-off lists the
latches under ``[[allow]] what = "latch"``. The equivalence netlist bridges
them, since with the latches in place the engine's proof ended undecided
(``control-hazard scan_lockup_0_0 has no partner of its own in the golden``).

Results
-------

Each level was rebuilt through finish in one build folder. Every engine
change also changes the top's synthesized netlist, so the reference column
is the same top netlist and tree with the chains left in their placement
order.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - R1
     - Reference
     - SL1
   * - Top, hold delay cells on scan inputs, cts
     - 614
     - 698
     - 36
   * - Top, hold delay cells on scan inputs, finish
     - 6,187
     - 1,431
     - 477
   * - Top, hold delay cells, finish
     - 9,956
     - 6,333
     - 5,077
   * - Top, lockup latches
     - 0
     - 0
     - 68
   * - Top, flow setup WNS at SS after route and finish (ps)
     - +14.1, +11.0
     - +14.0, +11.2
     - +12.2, +3.5
   * - Top, flow hold WNS at FF after route and finish (ps)
     - +16.0, +15.2
     - +10.4, +10.4
     - +15.0, +14.4
   * - Top, sign-off setup at SS and hold at FF, func (ps)
     - +22.7, +13.4
     - not run
     - +11.7, +11.7
   * - Engine, hold delay cells on scan inputs, finish
     - 250
     - 
     - 6
   * - Engine, hold delay cells, finish
     - 1,047
     - 
     - 895
   * - Engine, sign-off setup at SS and hold at FF (ps)
     - +52.2, +9.0
     - 
     - +56.1, +11.1

The top's worst setup path at the finish, in the flow and in sign-off, is
the table input ``table_tdata[102]`` to ``u_table_in.pin_data[102]``, with
two delay cells of hold repair on it. Its budget counts from the registers'
mean clock arrival, which rose from 501.9 ps in the reference to 511.8 ps
at SS after the routed tree was evened out. No scan path is among the worst.

Checks
------

``scripts/scan_shift.py`` passed all 37 chains of the top and the 3 of the
engine on the layouts of SL1. With ``--break 'scan_in[2]'``, which clocks the
engine chain's first latch from the scan enable, it failed as it must::

   scan_in[2]     scan_out[2]        524        3        no FAIL       FAIL       none
   FAIL chain scan_in[2]: lockup latch scan_lockup_2_0 is not clocked from the net of u_loop.quotient[0]$_DFF_P_, the flip-flop before it
   scan_shift mqb_engine: FAIL

Sign-off's structure check passed at both levels with the latches listed, and
its slack check at both levels, its equiv, rtl and crossings checks at the
engine. ``make mqb_engine-equiv`` passed, and the floorplan checks of both
levels passed. The top's equivalence, its crossings and every other sign-off
check were not run on SL1.

A first try that also ordered the engine by clock arrival gave another top
netlist, whose cts repair ended at -239 ps of setup and whose detailed
routing left two shorts on M6, so extraction refused the route stage.
