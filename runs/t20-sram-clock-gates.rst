T20 to T23 SRAM clock gates in the layout
=========================================

Release 1.2 clocks each SRAM port through its own gate (commit 7615d1a). These
layouts placed the gates and fitted them into the core clock tree. All were
built from the same synthesized netlist and floorplan at commit 7615d1a or
later, and judged after the clock tree on the placement's estimates at SS,
then routed. Figures of the cts stage count ICG clock pins out of the
registers.

Gate size and the buffer behind it
----------------------------------

With the RTL's ICGx2 beside each macro, the tree builder put a BUFx12
behind every SRAM gate, 50 um away in the rows that had room::

   u_coord_store.u_regfile  rclk  456.9  BUFx12(2):383 <- ICGx2(2):324
   u_coord_store.u_regfile  wclk  251.0  BUFx12(2):177 <- ICGx2(2):118

The core tree's skew estimate rose from 73.7 ps (R2) to 114.1 ps and the
fabric tree's from 23.1 to 59.8 ps. An ICGx2 drives the macro's 25 fF clock
pin at 119 ps of slew, an ICGx5 at 53 ps, so the gates take ICGx5 and their
output wire is kept from the tree builder. No buffer is then put behind a
gate, and the fabric tree came back to 27.4 ps.

Balance of the macro pins
-------------------------

Balanced through its gate (layout T20), each macro pin came 3 to 34 ps after
the registers' mean, the core tree's mean moved from 404.1 to 405.2 ps on
the placement's estimates (378.7 to 393.2 ps at SS on the routed wires), and
the SRAMs' write data took 885 hold delay cells after routing (560 in R2).
The bank B and quotient buffer write data registers come up to 40 ps before
their macros' pins.

Three ways of reaching the macro pins earlier were built:

.. list-table::
   :header-rows: 1

   * - Layout
     - SRAM gate clock
     - Skew estimate, core, ps
     - Write data hold cells at cts
     - Write data hold cells, routed
   * - R2
     - macro pin on the tree, no gate
     - 73.7, 64.8 evened
     - 
     - 560
   * - T20
     - tree builder's net
     - 83.3, not evened
     - 632
     - 885
   * - T21 (a)
     - taken off while the tree is built, hung on a net after
     - 154.8
     - not routed
     - not routed
   * - T21
     - up to two levels up, aim 15 ps before the registers' mean
     - 83.3
     - 
     - 927
   * - T22
     - as T21, aim 35 ps before the mean
     - 84.9
     - 632
     - 843
   * - T23
     - as T21, aim 10 ps before the earliest register that drives the
       macro's inputs
     - 95.4, 91.8 evened
     - 221
     - 366

Taken off the tree while it was built (T21 a), the gates left the core tree
later by 20 ps at its registers, since the builder then balanced the
registers alone, and the bank A macros at the core's edges had no tree net
within 60 um. The aim from the earliest driving register (T23) is kept: it
brings the write data's hold cells back under release 1.1's count. Its cost
is the skew estimate, since the earliest macro pin is now the tree's
earliest sink.

Gate sizes of the register clock gates
--------------------------------------

The tree builder gives 254 register clock gates ICGx8DC in SLVT (record
PW0). Sized down after the tree to the smallest LVT size within 30 ps of
output slew, 332 to 339 gates changed. Evened out alone, the core skew
estimate was 90.9 ps against 83.3 ps without the change; with the tree built
again around the resized gates, 118.0 ps, evened to 112.3 ps. The change was
left out; the 0.92 mW that record PW0 estimates for it is not recovered.

Layout T23
----------

T23 (commit 33da1ab) routed with no router marker, setup +12.6 ps at SS
and hold +18.1 ps at FF on the route stage's extraction. Its hold delay
cells at the top are 1,711 (2,047 in R2): 366 at SRAM write data, 13 at
other SRAM pins and 165 at scan inputs. Flat timing of both levels gives the
macro pins at SS from 356.6 to 419.7 ps against the registers' mean of
394.0 ps, and the core clock's spread over all sinks is 70.4 ps at SS and
61.7 ps at FF (56.1 and 46.4 ps in R2). The recording runs of sign-off on
T23 give a clock skew of 77.3 ps at SS (67.6 ps in R2) and a port skew of
33.1 ps (21.5 ps), within its 41.7 ps limit. The skew and the spread stay
open in ``signoff/pending``. Not tried: delaying the gated branches of the
bank B and quotient buffer write data registers, which come up to 40 ps
before the registers' mean and set the macro pins' aim.
