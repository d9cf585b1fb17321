EB1 The engine's minimum input delay on the broadcast buses
===========================================================

Until release 1.1 every engine input had a minimum input delay of 0, so the
engine assumed that ``op_a``, ``mult_b`` and ``mult_b3`` could change at its
mean register arrival. Each goes through a port buffer straight to a loop
register, and at the fast corner each needed about 25 ps of hold that no
logic gave it. In R1 the engine held 531 hold delay cells fed from these
pins, and hold repair had made 553 of its port buffers delay cells.

Once the top's buses were buffered by plan (run BR1) and its tree evened
(runs C1 and C3), flat timing read the earliest data arrival at each of
these pins of every copy, counted from the mean early clock arrival at that
copy's flip-flops (``scripts/flat_timing.tcl``, the budget table).

Figure
------

The budget was fixed on layout H, where the engine still had a minimum of 0,
and is derived below in ps.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Term
     - ps
   * - Earliest arrival at ``op_a``, ``mult_b`` or ``mult_b3``, FF, layout H
       (``gen_engine[2]`` ``mult_b3[103]``)
     - +66.8
   * - Hold uncertainty
     - -8.0
   * - On-chip variation of the top's clock path to the engine's pin, which
       the engine's own analysis does not see (10% of the pins' mean arrival
       of 148.5 ps at FF, before the shared path is credited)
     - -14.9
   * - Left for the top's tree moving between layouts
     - -3.9
   * - Minimum input delay of the three buses, both modes
     - 40

``op_valid`` and ``mult_load`` are not on planned repeaters, and their
earliest arrival moved by 14 ps between two layouts, so they keep the
minimum of 0 (review finding C-2). The engine's SDCs carry the figure as
``budget_min_broadcast``, its sign-off entries allow it, and flat timing
fails where a bus bit arrives earlier than it, which its own bad-input case
shows (40 ps against an earliest of 32.5 ps on layout C: 5 pins below).

Figures
-------

The engine's cells come from ``scripts/cell_classes.py`` at finish, the
arrivals from flat timing at FF, in ps.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - R1
     - H (budget 0)
     - I (budget 40)
     - T18
   * - Engine placed cells
     - 8,369
     - 8,248
     - 7,380
     - 7,379
   * - Hold delay cells
     - 1,047
     - 918
     - 50
     - 49
   * - Of them fed from ``op_a``, ``mult_b``, ``mult_b3``
     - 531
     - 656
     - 44
     - 45
   * - Port buffers made delay cells
     - 553
     - not read
     - 63
     - 67
   * - Earliest bus arrival from the copy's mean, FF
     - not read
     - +66.8
     - +71.8
     - +51.9
   * - Hold into the engines, flat, FF
     - +46.5
     - +59.1
     - +59.2
     - +38.2
   * - Setup at SS, engine's own flow report
     - +56.9 (C2)
     - not read
     - +45.9
     - +44.6

The earliest arrival fell from +66.8 ps on layout H to +51.9 ps on T18,
so T18 holds the budget by 11.9 ps, less than the 22.9 ps of hold
uncertainty and uncredited clock variation above, and the 3.9 ps left for
the tree's movement is spent. Flat timing's hold into the engines at FF,
which credits the shared clock path (11.5 ps on its worst path), is +38.2
ps on T18, and every layout from I on passed the flat budget check. A
lower budget would restore the margin at the price of some of the engine's
hold cells; it was not tried in this release.
