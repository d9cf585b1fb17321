Runs
====

Each run below decided something, and its record gives the failing paths or
report lines, the cause, the fix and the figures before and after. WNS is the
slow corner's setup, hold the fast corner's, both in ps. Overflow is the
global router's, in tracks.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - S1
     - 1731095
     - both
     - synthesis
     -
     -
     -
     -
     -
     - 13,905 over all levels
   * - E1
     - b3963ac
     - ``mqb_engine``
     - GDS
     - +27.8
     - 0
     - +8.9
     - 5, cleared
     - 0
     - 1,243
   * - E2
     - ddcb5fd
     - ``mqb_engine``
     - sign-off
     - +36.3
     - 0
     - +8.5
     - 0
     - 0
     - 1,235
   * - B1
     - f3c7b4a
     - ``mqb``
     - bench
     -
     -
     -
     -
     -
     -
   * - T1
     - 19a53c2
     - ``mqb``
     - global placement
     -
     -
     -
     - 28,228
     -
     -
   * - T2
     - 81fb8bd
     - ``mqb``
     - clock tree
     - +7.1
     - 0
     - +10.0
     - 6,492
     - not routed
     - 6,511 placed, own cells

   * - E3
     - af7361c
     - ``mqb_engine``
     - sign-off, SIGNOFF PASS
     - +46.0
     - 0
     - +9.6
     - 2, cleared
     - 0
     - 1,235
   * - T3
     - 532be9d
     - ``mqb``
     - GDS
     - -35.6
     - -225.3
     - +3.1
     - 343
     - 96
     - 59,788 with macros
   * - T4
     - 532be9d
     - ``mqb``
     - sign-off, first run
     - -0.0175 at the scan outputs
     -
     -
     -
     - 0 in its routing check
     -
   * - T5
     - RTL of 3ee3e9f, flow uncommitted
     - ``mqb``
     - GDS, sign-off checks by group
     - +11.2
     - 0
     - +10.1
     - 
     - 96, 80 after mending
     - 
   * - T6
     - RTL of 3ee3e9f, flow uncommitted
     - ``mqb``
     - GDS, sign-off checks by group
     - +5.7
     - 0
     - +10.1
     - 
     - 96, 80 after mending
     - 
   * - T7
     - RTL of 3ee3e9f, flow uncommitted
     - ``mqb``
     - GDS, sign-off checks by group
     - +13.9
     - 0
     - +10.1
     - 
     - 96, 80 after mending
     - 
   * - T8
     - RTL of 5ef9b60, flow uncommitted
     - ``mqb``
     - GDS, sign-off checks by group
     - +22.3 (sign-off)
     - 0
     - -9.5 (sign-off)
     - 
     - 96, 80 after mending
     - 
   * - T9
     - 7723f49
     - ``mqb``
     - GDS, sign-off slack and electrical
     - +6.0 (sign-off)
     - 0
     - +12.7 (sign-off)
     - 
     - 96, 80 after mending
     - 59,841 with macros
   * - T10
     - 7723f49
     - both
     - make signoff, whole sign-off of both levels
     - +6.0
     - 0
     - +12.7
     - 0 short of tracks
     - 0 judged, 0 router
     - 6,971 top cells, 52,641 macros
   * - T11
     - e562d06
     - ``mqb``
     - recording run, levels failed
     - +6.0
     - 0
     - +12.7
     - 
     - 0 judged
     - 
   * - T12
     - ccf550f
     - both
     - whole sign-off, SIGNOFF PASS, recorded
     - +6.0
     - 0
     - +12.7
     - 0 short of tracks
     - 0 judged, 0 router
     - 6,971 top cells, 52,641 macros
   * - EQ1
     - 7f27141
     - ``mqb``
     - equivalence of the cts, route and finish netlists of T12, proved
     - 
     - 
     - 
     - 
     - 
     - 
   * - M1
     - 694e474
     - both
     - mutants and benches, survivors of T12 retested
     - 
     - 
     - 
     - 
     - 
     - 
   * - W1
     - 694e474
     - ``mqb``
     - benches and coverage, sustained workload figures
     - 
     - 
     - 
     - 
     - 
     - 
   * - F1
     - e3cff9c
     - both
     - sign-off faults, 11 of 11 (top) and 1 of 1 (engine) caught
     - 
     - 
     - 
     - 
     - 
     - 
   * - H1
     - 8f10795
     - both
     - hand-off views and flat timing of both modes at three corners (T12)
     - +3.8
     - 0
     - +9.5
     - 
     - 
     - 
   * - T13a
     - 4a2abcd, uncommitted variants
     - both
     - global route, failed
     - 
     - 
     - 
     - 845 nets on 833 tracks in the row gap
     - 
     - 
   * - T13b to T13e
     - 4a2abcd to 8e2ad6a, with variants
     - both
     - detailed route
     - -5.4 (flow, T13e)
     - -25.2
     - +15.2
     - 1,789 to 287
     - 940, 649, 0 then 2 after repair
     - 
   * - T14
     - cc7f90b
     - both
     - GDS and views, flow gates pass
     - +4.0 (flow)
     - 0
     - +16.7 (flow)
     - 135, 0 short of tracks
     - 0 router, both levels
     - 
   * - T15, T16
     - 95b10d2 and uncommitted variant
     - both
     - GDS; sign-off clocks and parasitics of T16
     - +11.0 (flow, T16)
     - 0
     - +15.1 (flow, T16)
     - 
     - 0 router
     - 
   * - T17
     - 5b96f02
     - both
     - whole sign-off, SIGNOFF PASS at both levels, top recorded
     - +22.7
     - 0
     - +13.4
     - 0 short of tracks
     - 0 judged, 0 router
     - 7,349 top cells, 52,765 macros
   * - T17, make signoff
     - 33198c3
     - both
     - make signoff from a clean checkout, 16 passed, 0 failed
     - +22.7
     - 0
     - +13.4
     - 0 short of tracks
     - 0 judged, 0 router
     - 7,349 top cells, 52,765 macros
   * - R1
     - 1360cdb
     - both
     - make release from a clean checkout, 16 passed, 0 failed, SIGNOFF PASS
       at both levels under the release bars; release 1.0
     - +22.7
     - 0
     - +13.4
     - 0 short of tracks
     - 0 judged, 0 router
     - 7,349 top cells, 52,765 macros
   * - FM1
     - 5646e10
     - ``mqb_engine``
     - formal proofs: mutants 0 and 100 equivalent at the interface
       (k-induction), mutant 17 fails, a one-edge reset gives a wrong product
     -
     -
     -
     -
     -
     - 
   * - BR1
     - 047bc01
     - ``mqb``
     - GDS and views, planned broadcast repeaters
     - +10.9 (flow)
     - 0
     - +18.0 (flow)
     - 38, 0 short of tracks
     - 0 router
     - 7,421 top cells
   * - SL1
     - 53642f1
     - both
     - finish; chains ordered after the clock tree with 68 lockup latches at
       the top and 5 in each engine; scan shift 37 and 3 chains pass;
       sign-off slack and structure only
     - +11.7
     - 0
     - +11.7
     - 1 short of tracks
     - not judged, 0 router
     - 7,101 top cells, 52,765 macros

   * - C1
     - ce29330
     - ``mqb``
     - GDS and views, clock gates copied at 45 um and the tree evened; flat
       timing
     - +6.4 (flow)
     - 0
     - +18.0 (flow)
     - not kept
     - 0 router
     - not read
   * - C2
     - 57be842
     - ``mqb``
     - GDS and views, 6,939 flops made SDFHx3 for hold
     - +9.6 (flow)
     - 0
     - +18.0 (flow)
     - not kept
     - not read
     - not read
   * - C3
     - 207db42 (layout H, engine minimum still 0)
     - both
     - GDS and views, gate parts of at most 40 registers, chains behind the
       evened tree; flat timing
     - +12.9 (flow), +13.7 (flat)
     - 0
     - +17.0 (flow), +12.6 (flat)
     - not kept
     - 0 router
     - not read
   * - EB1
     - 207db42 (layout I)
     - both
     - GDS and views, the engine's broadcast minimum of 40 ps; flat timing
       in both modes at SS, TT and FF
     - +24.8 (flow), +24.8 (flat)
     - 0
     - +18.1 (flow), +12.1 (flat)
     - not kept
     - 0 router
     - not read
   * - T18
     - 6a0ac3e
     - both
     - whole sign-off of both levels, recorded in ``signoff.csv``; engine
       SIGNOFF PASS, top 29 passed and the slew of two broadcast hops failed
     - +23.0
     - 0
     - +13.5
     - 0 router markers after mending
     - 0 judged in sign-off's default draw
     - 7,340 top cells
   * - CI
     - d39f5a9
     - both
     - ``.ci/run`` with an empty HOME on a fresh clone, 15 passed, 0 failed
       in 2,026 s
     - flow only
     -
     -
     -
     - 0 router markers after mending
     -
   * - R2
     - c70e2c5
     - both
     - make release from a clean checkout, 16 passed, 0 failed, SIGNOFF PASS
       at both levels under the release bars; release 1.1, layout T19
     - +23.1
     - 0
     - +13.4
     - 0 router markers after mending
     - 0 judged in sign-off's default draw
     - 7,349 top cells
   * - PW0
     - c70e2c5 (R2's sign-off)
     - both
     - power by part, class and cause from the sign-off of R2 against R1,
       no layout run; 171.9 mW at TT, logic +3.09 mW over R1
     -
     -
     -
     -
     -
     -
   * - T20
     - 7615d1a
     - ``mqb``
     - GDS, SRAM gates beside their macros, balanced through them;
       quick sign-off of power, slack and electrical
     - +23.5
     - 0
     - +18.0
     - 0 router markers
     - not run
     - not kept
   * - T21
     - working tree of 642b1f7
     - ``mqb``
     - routed; SRAM gates taken off the tree while it is built (stopped
       at cts), then aimed 15 ps before the registers' mean
     - +16.1
     - 0
     - +18.1
     - 0 router markers
     - not run
     - not kept
   * - T22
     - 5723c58
     - ``mqb``
     - routed, SRAM gates aimed 35 ps before the registers' mean
     - +24.0
     - 0
     - +18.0
     - 0 router markers
     - not run
     - not kept
   * - T23
     - 33da1ab
     - both
     - GDS, SRAM gates aimed 10 ps before their earliest driving register;
       recording runs of sign-off at both levels in ``signoff.csv``:
       engine SIGNOFF PASS, top 29 passed and fault ``transfer_in_reset``
       failed to build
     - +42.9
     - 0
     - +14.5
     - 0 router markers
     - 0 judged in sign-off's default draw
     - 7,478.1 (top), 1,163.8 (engine)
   * - PW1
     - 52c479b (T23's sign-off)
     - both
     - power by part, class and cause of T23 against R2, no layout run;
       121.3 mW at TT, logic 38.76 mW
     -
     -
     -
     -
     -
     -
   * - R3
     - 52c479b
     - both
     - make release from a clean checkout, 16 passed, 0 failed, SIGNOFF PASS
       at both levels under the release bars; release 1.2, layout T23
     - +42.9
     - 0
     - +14.5
     - 0 router markers
     - 0 judged in sign-off's default draw
     - 7,478.1 (top), 1,163.8 (engine)
   * - T24
     - 0cff23c with ``t24-tree-attempts.patch``
     - ``mqb``
     - GDS; no SRAM gate move, no clock port buffer, every SRAM writer's branch delayed
     - +1.0
     - 0
     - +18.0
     - 0 router markers
     - not run
     - not kept
   * - T25
     - 0cff23c with ``t24-tree-attempts.patch``
     - ``mqb``
     - GDS; as T24, only bank B's and the quotient buffer's gated writer branches
     - +10.4
     - 0
     - +17.8
     - 0 router markers
     - not run
     - not kept
   * - T26
     - 0cff23c with ``t24-tree-attempts.patch``
     - ``mqb``
     - GDS; as T25, routed tree evened against 30 ps of skew
     - +4.8
     - 0
     - +17.9
     - 0 router markers
     - not run
     - not kept
   * - T27
     - 0cff23c with ``t24-tree-attempts.patch``
     - ``mqb``
     - GDS; as T26, routed hold margin 12 ps
     - +4.8
     - 0
     - +12.1
     - 0 router markers
     - not run
     - not kept
   * - T28
     - 0cff23c, routed evening and setup margins
     - ``mqb``
     - GDS; release 1.2's tree, routed evening, setup margins 10 and 25 ps
     - +4.8
     - 0
     - +18.0
     - 0 router markers
     - not run
     - not kept
   * - T29
     - a0be99f with ``t24-tree-attempts.patch``'s tree
     - both
     - GDS; release 1.3's netlist with T26's tree; flat timing
     - +18.2
     - 0
     - +18.1
     - 0 router markers
     - not run
     - not kept
   * - T30
     - a0be99f
     - both
     - GDS; release 1.3's netlist with spare cells, fixed outline and pins,
       release 1.2's tree; recording runs of sign-off at both levels in
       ``signoff.csv``: engine SIGNOFF PASS, top 28 passed and macros, DRC
       and LVS failed on a GDS merged with a stale engine LEF path and on
       the clock gate probe's model, LVS then passed on a corrected GDS
     - +29.4
     - 0
     - +15.5
     - 0 router markers
     - judged in run R4
     - 7,446.2 (top), 1,170.6 (engine)
   * - R4
     - 30c3359
     - both
     - make release from a clean checkout, 16 passed, 0 failed, SIGNOFF PASS
       at both levels under the release bars; release 1.3, layout T30
     - +29.4
     - 0
     - +15.5
     - 0 router markers
     - 0 judged in sign-off's default draw
     - 7,446.2 (top), 1,170.6 (engine)
   * - T31
     - 9f88bf0
     - ``mqb`` (repaired)
     - GDS; layout T30 with the register port repair in metal (eleven
       spares, 35 nets rerouted, no cell added, removed, resized or moved);
       recording run of sign-off in ``signoff.csv``: 28 passed, coverage
       failed on the gated-clock check (mended at 6d3df8c), levels on no
       engine run in the build folder, and two faults on their patch and
       build
     - +28.9
     - 0
     - +15.9
     - 0 router markers
     - 0 judged in sign-off's default draw
     - 7,446.2 (top)
   * - R5
     - 0244342
     - both
     - make release from a clean checkout, 17 passed, 1 failed (the
       four-state run on the gated-clock check's delay), SIGNOFF PASS at
       both levels under the release bars; layout T31
     - +28.9
     - 0
     - +15.9
     - 0 router markers
     - 0 judged in sign-off's default draw
     - 7,446.2 (top), 1,170.6 (engine)
   * - R6
     - f547624
     - both
     - make release from a clean checkout, 18 passed, 0 failed, SIGNOFF PASS
       at both levels under the release bars; release 1.4, layout T31
     - +28.9
     - 0
     - +15.9
     - 0 router markers
     - 0 judged in sign-off's default draw
     - 7,446.2 (top), 1,170.6 (engine)

Records: S1 ``s1-first-synthesis.rst``, E1 ``e1-engine-layout.rst``, E2
``e2-engine-signoff.rst``, B1 ``b1-backpressure.rst``, T1
``t1-top-floorplan.rst``, T2 ``t2-top-placement.rst``, E3
``e3-engine-layers.rst``, T3 ``t3-top-route.rst``, T4 ``t4-top-signoff.rst``,
T5 to T9 ``t5-top-closure.rst``, T10 to T12 ``t10-top-signoff.rst``, EQ1
``equiv-final-netlist.rst``, M1 ``mutant-survivors.rst``, W1
``workload.rst``, F1 ``faults.rst``, H1 ``h1-handoff.rst`` with
``loop-report.rst`` and the timing excerpts in ``handoff/``, T13 to T17
``t13-engine-pins.rst``, the make signoff of T17 ``t17-make-signoff.rst``,
R1 ``r1-release.rst``, FM1 ``formal-mutants.rst``, BR1
``br1-broadcast-repeaters.rst``, SL1 ``sl1-scan-lockup.rst``, C1 and C3
``c1-clock-tree.rst``, C2 ``c2-hold-flop-size.rst``, EB1
``eb1-engine-budget.rst``, R2 ``r2-release.rst``, PW0
``pw0-power-baseline.rst``, T20 to T23 ``t20-sram-clock-gates.rst``, PW1
``pw1-power-1.2.rst``, R3 ``r3-release.rst``, T24 to T30
``t24-clock-tree-cause.rst``, PW2 ``pw2-power-1.3.rst``, R4
``r4-release.rst``, T31 ``t31-register-port-repair.rst``, R5
``r5-release.rst``, PW3 ``pw3-power-1.4.rst``, R6 ``r6-release.rst``. The placed cells by class and stage are in
``cell-classes.rst`` for layout T12, ``cell-classes-r1.rst`` for release R1
``cell-classes-1.1.rst`` for layout T18, ``cell-classes-1.2.rst`` for
layout T23 and ``cell-classes-1.3.rst`` for layout T30. The figures of the recorded sign-off
runs are in ``signoff.csv``.
