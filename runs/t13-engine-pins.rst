T13 and T14 Engine pins, pin band and the top around them
=========================================================

The review of the engine's routing layers (review table, L-1a to L-1c) asked
for pins on every second M3 track clear of the strap columns, an abstract
that leaves every pin open, the clock pin on one of the top's clock layers,
and no router marker at either level. Each layout below is a full flow of
the top from synthesis or the floorplan, on an engine rebuilt first, and
was judged at global route and by the flow's own detailed-route report.
The engine itself routed with no marker in every variant, in under a minute.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Layout
     - Change
     - Result
   * - T13a
     - Pins on every second M3 track, 28 M5 straps each on one pin track,
       die 76.896 um; abstract covering M1 to M4 below a 0.54 um pin band;
       strips of 7.56 and 2.16 um
     - Global route failed: a row gap of 4.75 um, where 845 nets had to
       cross the lower engine row on 833 tracks (GRT-1285)
   * - T13b
     - Eleven M5 strap pairs 6.84 um apart (engine drop 0.27% to 0.32%),
       die 76.464 um; strips of 6.48 and 1.08 um, gap 6.48 um; a 0.972 um
       band whose M2 and M4 the top may use
     - Global route 1,139 tracks over (T12: 434); detailed route stopped
       at 940 markers, 400 at the gap's south end and 400 at the
       coordinate store's pins
   * - T13c
     - Rows abut the core's east edge, gap 7.78 um
     - Global route 1,789 tracks over. The cover over the engines took
       about 8% of M2 to M4 from the top, which had routed between the
       engine's wires in T12 (290 to 340 um of M3 in each side margin
       beside the gap)
   * - T13d
     - The abstract keeps the engine's grown obstructions below the band
     - Global route 287 tracks over, no edge short; detailed route
       stopped at 649 markers, 400 of them on M4 at the coordinate store's
       pins, against the ends of its own M4 supply straps
   * - T13e
     - Store on a 0.216 um step, which puts it where T5 to T12 had it
     - Detailed route 0 markers; after the routed repair 2 ``RectOnly``
       markers on M4 where two engines' clock leaves met their M4 pins from
       the side; setup -5.4 ps at SS into the table input's
       ``pin_data[21]``, whose port buffer hold repair had turned into an
       HB1xp67 that drove 7 fF of wire at 136 ps of slew
   * - T14, first
     - Clock pin centred on an M5 track, an M4 ring around each engine's
       clock pin at the top, the table input's port buffers kept as placed
     - 3 markers: a core M5 strap of the top ran over the clock pins of the
       engines in one column and shorted the clock's via onto each
   * - T14
     - The core's M5 straps cut over each engine's clock pin while the grid
       is built
     - Global route 135 tracks over, no edge short; detailed route 0
       markers, and 0 after the routed repair; the flow's own setup +4.0 ps
       at SS and hold +16.7 ps at FF after extraction; no unconstrained
       endpoint in either mode
   * - T15
     - Port buffers kept only after the loop that buffers inputs reaching
       kept cells (in T14 that loop put a second buffer, named with the
       port's brackets, before each kept table-input buffer, and sign-off
       found 512 nets without parasitics, and could not time power)
     - 0 markers; the flow's setup -0.2 ps at SS at the finish, +3.3 ps
       after the routed repair, on a scan output behind a delay cell
   * - T16
     - The routed repair keeps 10 ps of setup in hand
     - 0 markers; the flow's setup +11.0 ps at SS, hold +15.1 ps at FF;
       sign-off's parasitics, slack and the engine's whole run pass; port
       skew 75.8 ps at SS (limit 41.7 ps) on two bank registers clocked
       behind a BUFx2 that repair had put on a long clock net (122 ps of
       slew, 76 ps of delay)
   * - T17
     - Clock repeaters take the tree's largest buffer
     - 0 markers; the flow's setup +11.0 ps at SS, hold +15.2 ps at FF;
       the bank registers behind the repeater clocked 45.5 ps earlier in
       the flow's own timing; whole sign-off runs of both levels pass

Engine and top of T14
---------------------

The engine of T14 is 76.464 x 25.920 um with a core of 74.304 x 23.760 um
(59.5% of it holds the synthesized cells). Its 1,038 pins take every free
track of the 1,060 pin tracks, 22 lying under M5 straps. It routes with no
marker (flow's setup +50.6 ps at SS, hold +9.2 ps at FF). Its static drop
read 0.32% in sign-off's IR check alone on the engine of T13b and 0.381% in
the whole sign-off run of T14, with the straps 6.84 um apart, against 0.268%
at 5.4 um in T12 (share 0.5%). The top keeps its core of 320.220 x
256.500 um in a die of 324.540 x 260.820 um (84,647 um2, locked at 84,675
um2 at most), each engine row leaves a 7.78 um gap, and the utilization of
all levels' synthesized cells and SRAMs is 61.9%.

Last hop of the clock
---------------------

The top's clock reaches each engine's M4 clock pin by a via from M5, read
in the routed top's DEF of T17 (``build/mqb/finish.def``); the line given is
the via that lands on each pin:

.. code-block:: text

   engine 0 (FS) pin centre (46.956, 141.834)   clknet_leaf_0  NEW M4 ( 46956 141804 ) VIA45
   engine 1 (N)  pin centre (46.956, 117.096)   clknet_leaf_0  NEW M4 ( 46956 117136 ) VIA45
   engine 2 (FS) pin centre (284.124, 141.834)  clknet_leaf_5  NEW M4 ( 284124 141852 ) VIA45
   engine 3 (N)  pin centre (284.124, 117.096)  clknet_leaf_6  NEW M4 ( 284124 117072 ) VIA45
   engine 4 (FS) pin centre (123.420, 141.834)  clknet_leaf_1  NEW M4 ( 123420 141804 ) VIA45
   engine 5 (FS) pin centre (207.660, 141.834)  clknet_leaf_7  NEW M4 ( 207660 141804 ) VIA45
   engine 6 (N)  pin centre (123.420, 117.096)  clknet_leaf_2  NEW M4 ( 123420 117136 ) VIA45
   engine 7 (N)  pin centre (207.660, 117.096)  clknet_leaf_7  NEW M4 ( 207660 117136 ) VIA45

Every engine's clock is met within the top's clock layers M4 to M7.

Sign-off of T17
---------------

Both levels were signed off at commit 5b96f02, in one build folder holding
the layouts of T17: first the engine's whole run, then the top's whole run
with ``--record``, which wrote the top's row of ``signoff.csv``. The verdict
lines were::

   SIGNOFF PASS mqb_engine: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS mqb: 30 passed; not applicable: frozen, antenna, rebuilt, record

The checks marked not applicable gave these reasons: frozen, "the
configuration freezes nothing"; antenna, "the kit has no antenna rules";
rebuilt, "no [[rebuilt]] view is listed"; macros at the engine, "the layout
holds no macro"; levels at the engine, "no macro is a hardened block with a
gds and no netlist"; record at the top, "15 figures were written to
runs/signoff.csv, not compared". Lines of the top's run::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 179 of the die's 891 windows; --seed draws others
   PASS  faults       11 of 11 items passed

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - T12 (top)
     - T17 (top)
     - T17 (engine)
   * - Setup slack at SS, func
     - +6.0 ps
     - +22.7 ps
     - +52.2 ps
   * - Hold slack at FF
     - +12.7 ps
     - +13.4 ps
     - +9.0 ps
   * - Clock slew at TT
     - 31.1 ps
     - 26.0 ps
     - 25.8 ps
   * - Port skew of core_clk at SS
     - 36.9 ps
     - 37.7 ps
     - 7.5 ps
   * - Static IR drop
     - 2.115%
     - 2.115%
     - 0.381%
   * - Power (workload)
     - 168.8 mW
     - 168.8 mW
     - 3.76 mW
   * - Placed cells
     - 45,660
     - 50,651
     - 8,369
   * - Die area
     - 84,674.7 um2
     - 84,646.5 um2
     - 1,981.9 um2
   * - DRC markers judged, router markers
     - 0, 0
     - 0, 0
     - 0, 0

The project's own checks on the same layouts all passed: flat timing of
both levels in both modes at three corners from the top's own mean clock
arrival (func setup +14.0 ps at SS, hold +9.2 ps at FF, every engine's loop
+73.7 ps with no exception on it), scan shift through all 37 chains of the
top and 3 of the engine, the four-state runs on the RTL and on both final
netlists, equivalence of both final netlists, both floorplan checks, the
area report (117,603 placed cells, 4.78% SLVT) and the IR budget (2.115% and
0.381%, 2.496% of the 3% budget).

Placed cells grew from 45,660 to 50,651 at the top, mostly hold delay cells
on the scan chains' inputs (9,956 hold delay cells at the top against 4,600
in T12, ``scripts/cell_classes.py``), which the wider skew of this clock
tree between neighbouring chain registers asks for (166.7 ps of skew in the
tree builder's own estimate, against 110.6 ps in T12).

DRC with further seeds
----------------------

Sign-off's DRC of the final top of T17 samples 179 of the die's 891 windows
of 10 um; ``--seed`` draws others. Besides the whole run's default draw, the
check was run alone with seeds 2 and 4 on the build of T17, and with seeds
3, 5 and 6 on the build of the release run R1, whose layout is the same byte
for byte
(``signoff run signoff/mqb.toml --only drc --seed N``, each with its own
output folder). The windows were placed by the centre of the bounding box of
every layer of a window's layout that is under 30 um wide and high (the
window's own clip, without the rails and straps that run on past it). A
window lies across an engine pin edge when its centre is within 5.5 um of
the pin edge of either engine row (y 117.18 and 141.75 um), over bank A's row
when its centre lies between y 172.8 and 256.8 um, and over the south row
(bank B, the coordinate store and the quotient pair) when it lies between y
2.16 and 86.16 um. The SRAM channels are the pin channels between each facing
pair and the backs between pairs, inside those rows.

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 20 22

   * - Seed
     - Result
     - Windows
     - Across an engine pin edge
     - Over bank A, and the south row
   * - default
     - PASS, 0 judged markers
     - 179
     - 29
     - 17 and 82
   * - 2
     - PASS, 0 judged markers
     - 179
     - 25
     - 12 and 66
   * - 3
     - PASS, 0 judged markers
     - 179
     - 38
     - 12 and 77
   * - 4
     - PASS, 0 judged markers
     - 179
     - 29
     - 15 and 75
   * - 5
     - PASS, 0 judged markers
     - 179
     - 34
     - 13 and 74
   * - 6
     - PASS, 0 judged markers
     - 179
     - 29
     - 15 and 76

The six draws judged 445 distinct windows of the 891, half of the die; the
other 446 windows were not judged by any draw. An earlier count of the
default draw and of seeds 2 and 4, which took each window's centre from a
different set of layers, gave 31, 28 and 32 windows across an engine pin
edge; the table above is the recount of all six draws with one method. The runs
of seeds 3, 5 and 6 took 2,165, 2,044 and 2,123 s with 8 cores, and about
158,000 markers lay in the 14 rules that the command does not judge in each.
