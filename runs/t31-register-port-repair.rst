T31 Register port repair in metal on layout T30
===============================================

Layout T31 is release 1.3's top (layout T30, rebuilt by make at commit
9f88bf0 byte for byte: top DEF MD5 ``9fcf127a...``, engine ``2c5797d8...``)
with one metal-only change (``make mqb_eco``, finished DEF MD5
``dbc6f463...``). It answers two faults of
release 1.3. A register transfer whose address phase was taken at the first
or second fabric edge after ``fabric_rst_n`` fell got OKAY and was then
cleared by the reset, so a COORD write left the old word and a read of ID
returned 0. And the fabric judged a job's end from the core reset state of
the same cycle in which it saw the acknowledge fall, so only the layout, not
a constraint, kept a core reset from being read as a normal end.

Change
------

The repaired RTL (``eco/mqb_rtl.patch``) refuses a transfer once the
internal reset is active in its first data phase cycle, gives the request
and the coordinate write enable a reset one edge later than the other
registers (``rst_held_q``), and judges the end one fabric cycle after the
fall is seen (``end_seen_q``). ``eco/mqb.tcl`` reads T30's finished database,
finds each gate by its connections to named registers, connects eleven
spares of the register port's cluster, destroys the wires of the touched
nets and routes them incrementally. The spares, their places and the
farthest cell of the logic they join are given below.

.. list-table::
   :header-rows: 1
   :widths: 26 14 20 40

   * - Spare
     - Cell
     - Place (um)
     - Joins, farthest cell
   * - ``spare_register_port_12``
     - NAND2x1
     - 173.50, 55.08
     - the accept gate ``_48924_``, 52 um
   * - ``spare_register_port_4``
     - INVx2
     - 172.96, 56.16
     - the accept gate, 55 um
   * - ``spare_register_port_32``
     - SDFHx1
     - 171.34, 55.89
     - ``req_q`` on its chain, 20 um
   * - ``spare_register_port_13``
     - NAND2x1
     - 172.96, 57.51
     - the reset inverter ``_49143_``, 55 um
   * - ``spare_register_port_5``
     - INVx2
     - 174.58, 54.54
     - the write enable's gate ``_51991_``, 24 um
   * - ``spare_register_port_17``
     - NOR2x1
     - 172.91, 54.81
     - ``fill_q``, 21 um
   * - ``spare_register_port_14``
     - NAND2x1
     - 176.20, 55.35
     - ``ack_sync``, 20 um
   * - ``spare_register_port_2``
     - INVx2
     - 174.58, 55.35
     - ``end_seen_q``, 2 um
   * - ``spare_register_port_30``
     - SDFHx1
     - 174.58, 53.46
     - ``job_q``, 19 um
   * - ``spare_register_port_0``
     - INVx2
     - 174.58, 55.89
     - the normal end gate, 19 um
   * - ``spare_register_port_10``
     - NAND2x1
     - 176.20, 55.89
     - the busy gate, 21 um

The 30 nets whose connections change are the 11 new nets on the spares'
outputs, the 4 tie nets that the spares leave, the fabric clock's leaf
``clknet_leaf_41_net4011``, the scan enable net ``net7074`` and 13 signal
nets of the register port. The router also re-laid the wires of five
neighbouring signal nets (``_04125_``, ``_05685_``, ``net12881``,
``net12912``, ``net9463``), so 35 nets differ from T30 in all. The
components, pins and special nets of the DEF equal T30's. The worst paths
through the five neighbours moved by 0.2 ps at most, as the flow's timing
with the extracted parasitics gives them below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Net
     - Setup at SS, T30
     - Setup at SS, T31
     - Hold at FF, T30
     - Hold at FF, T31
   * - ``_04125_``
     - +78.9 ps
     - +78.8 ps
     - +57.0 ps
     - +57.0 ps
   * - ``_05685_``
     - +149.0 ps
     - +149.0 ps
     - +20.7 ps
     - +20.6 ps
   * - ``net12881``
     - +178.1 ps
     - +177.9 ps
     - +115.4 ps
     - +115.5 ps
   * - ``net12912``
     - +170.5 ps
     - +170.6 ps
     - +166.9 ps
     - +166.8 ps
   * - ``net9463``
     - +447.6 ps
     - +447.6 ps
     - +39.0 ps
     - +39.0 ps

Attempts
--------

The first form refused a transfer from the reset synchronizer's first
stage, which is low one edge before the internal reset. It routed clean,
but sign-off's crossing check refused it:

::

  FAIL  crossings    7 of 8 items passed
        fail reset/core_rst_n: fabric_rst_n to u_fabric_rst_sync.stage[0]: stage 1 of 2
        (u_fabric_rst_sync.stage[0]) must feed one flip-flop of its own clock and nothing
        else, and feeds u_ahb.commit_q, u_ahb.error_first_q, u_ahb.hrdata_q[0] and 34 more

A first stage can be metastable, so no logic may read it. The second form
took the late reset on every register of the port. The top testbench then
failed run ``reset_fabric``, since ``irq`` must be low from the third edge
(``ERROR 941.433 ns irq high during a fabric reset``). The late reset was
kept to the two registers that a transfer taken at the first edge writes.

Run ``reset_fabric`` seed 2 also stopped in the gated-clock check of the
coordinate store's write clock (``gated clock rose without its port
clock``). A trace showed the gated clock rising with the port clock at
80,445.699 ns, and the check's block on the port clock's falling edge not
run at 80,444.449 ns. A display in that block made the run pass, so the
simulator's order of processes, not the gate, had failed. The check now
compares with a copy of the port clock one picosecond late, and passes all
twelve runs under three simulator seeds in the plain and the coverage build.

Equivalence of the repaired layout with the repaired RTL was undecided
twice (``INCONCLUSIVE ... no relation between the registers was found``).
The request's gate keeps the withdrawal at the internal reset's first edge,
through a term that ``ack_last_q`` shares, and the gate of the job's end
holds ``~ack_sync``. Both agree with the first RTL in every reachable state,
but not from every state of the registers. The RTL now says both, and the
normal end's gate takes ``end_seen_q`` on the two inputs that held the
previous acknowledge and the refill count. The proof then took 17 s.

Results
-------

Before and after, from the flow's finished reports, flat timing
(``make flat-timing``) and sign-off:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - T30
     - T31
   * - Setup at SS and hold at FF, flow's report
     - +25.8 and +16.3 ps
     - +25.8 and +16.3 ps
   * - Flat setup at SS, func and shift
     - +27.3 and +431.8 ps
     - +27.2 and +431.8 ps
   * - Flat hold at FF
     - +11.1 ps
     - +11.1 ps
   * - AHB-Lite ports, flat setup at SS and hold at FF (T30 from run R4's
       hand-off)
     - +859.5 and +34.5 ps
     - +859.3 and +34.6 ps
   * - Setup into the engines, flat, SS
     - +71.5 ps
     - +71.5 ps
   * - Every engine's loop, flat, SS
     - +75.9 ps
     - +75.9 ps
   * - Earliest broadcast arrival at FF, room over 40 ps
     - +56.2 ps, 2.6 ps
     - +56.2 ps, 2.6 ps
   * - Cells added, removed, resized and moved
     -
     - 0, 0, 0 and 0
   * - Router markers
     - 0
     - 0

Sign-off
--------

The recording run of ``signoff/mqb_eco.toml`` (``--record``, 2,841 s) on
this layout passed 28 checks, among them ``frozen`` (7 of 7: base layers,
ports, pins, pin order, outline, clock tree with the two listed spare
flip-flops, and cells added, removed, resized and moved all 0), ``equiv``,
``rtl``, ``crossings``, ``slack`` (+28.9 ps setup at SS, +15.9 ps hold at
FF), ``drc``, ``lvs`` and ``mutants``. It failed three:

::

  ERROR coverage     1 of 2 items passed
        error run: run test=reset_fabric,seed=2 of mqb_tb does not pass: %Error:
        mqb_clock_check.sv:34: Assertion failed in ... gated clock rose without its port clock
  FAIL  levels       0 of 1 items passed
        fail mqb_engine: no run of its own has judged this GDS
  FAIL  faults       17 of 19 items passed
        fail status_synchronizers: no item of crossings went from pass to fail
        fail transfer_in_reset: the command exited with 0 and did not print 'ERROR response to'

The coverage build missed a port clock fall in the gated-clock check again,
which commit 6d3df8c mends (above). The engine had no run of its own in
that build folder, so the top's power also left the engines out (91.5 mW
against 121.3 mW with them). The fault ``status_synchronizers`` was planted
in the repaired copy, but its build made the copy again from release 1.3's
files and the patch, which took the fault out; its build now takes the copy
as it stands. ``transfer_in_reset`` named release 1.3's patch while its
command ran the repaired copy. A second run of design, bench, coverage,
faults, equiv and frozen then passed (faults 20 of 20). The engine's whole
run passed in the same build folder (SIGNOFF PASS, 30 checks), and the
top's power, run again beside it with ``--record``, came to 121.33 mW
(est.), which ``runs/signoff.csv`` holds.

The mutants check drew the same six survivors as release 1.3, numbered 10,
23, 24, 25, 94 and 99 (99 is release 1.3's 98, ``operand_waiting &
~prime`` in the engine), and none in the register port.
