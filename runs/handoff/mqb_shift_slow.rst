Hand-off timing, mode shift at SS
=================================

This is an excerpt of ``build/handoff/timing/mqb_shift_slow.rpt``, which
``scripts/flat_timing.tcl`` wrote in the hand-off step of ``make release``
from a clean checkout at commit 52c479b (run R3), from the release layout.
That layout equals layout T23 (commit 33da1ab) byte for byte at both levels,
since the finished DEFs of the top (MD5 ``cf1f7491...``) and of the engine
(MD5 ``b543efed...``) equal T23's. The excerpt will be regenerated with
every hand-off. The constraints were ``mqb_shift_slow.sdc``, whose port
delays count from a mean core_clk arrival of 366.3 ps early and 421.7 ps
late (9717 registers) and a mean fabric_clk arrival of 186.9 ps early and
214.8 ps late (432 registers).

The slack of each path group and the worst interface path on each side,
in ps, are given below.

::

   group           setup_wns  setup_tns  failing   hold_wns   hold_tns  failing
   core_clk            505.9        0.0        0       18.8        0.0        0
   fabric_clk         2293.7        0.0        0       47.2        0.0        0
   asynchronous            -        0.0        0          -        0.0        0
   path delay          284.1        0.0        0          -        0.0        0
   gated clock             -        0.0        0          -        0.0        0

   interface     paths       side     slack  startpoint                               endpoint
   table input   in          setup   2750.8  table_tdata[252]                         u_table_in.pin_data[252]$_DFF_P_/D
   table input   in          hold      22.4  table_tdata[27]                          u_table_in.pin_data[27]$_DFF_P_/D
   table input   out         setup    695.8  core_rst_n                               table_tready
   table input   out         hold     135.8  u_table_in.ready_q$_SDFF_PP0_/QN         table_tready
   write-back    out         setup    556.2  core_rst_n                               wback_tvalid
   write-back    out         hold     112.9  u_wback.wback_tdata[177]$_DFF_P_/QN      wback_tdata[177]
   write-back    in          setup   2662.2  wback_tready                             u_wback.valid_q$_SDFF_PP0_/D
   write-back    in          hold     140.8  wback_tready                             u_wback.valid_q$_SDFF_PP0_/D
   quotients     out         setup    505.9  core_rst_n                               quot_tvalid
   quotients     out         hold      78.3  u_quot.head_data[140]$_DFF_P_/QN         quot_tdata[140]
   quotients     in          setup   2635.8  quot_tready                              clone_3_clone_101_u_quot_u_second_gate_u_gate/ENA
   quotients     in          hold      26.0  quot_tready                              u_quot.head_valid$_SDFF_PP0_/D
   AHB-Lite      in          setup   2592.8  ahb_htrans[1]                            u_ahb.hreadyout_q$_DFF_P_/D
   AHB-Lite      in          hold      52.9  ahb_hwrite                               u_ahb.write_q$_DFF_P_/D
   AHB-Lite      out         setup   2609.4  u_ahb.hrdata_q[0]$_SDFFE_PP0P_/QN        ahb_hrdata[0]
   AHB-Lite      out         hold     178.1  u_ahb.hrdata_q[31]$_SDFFE_PP0P_/QN       ahb_hrdata[31]
   scan          in          setup   2683.4  scan_in[0]                               u_ahb.coord_wdata_q[0]$_DFFE_PP_/SI
   scan          in          hold      18.8  scan_in[23]                              scan_pipe_in_q[10]$_DFF_P_/D
   scan          out         setup   2714.6  scan_pipe_out_q[0]$_DFF_P_/QN            scan_out[13]
   scan          out         hold     101.1  u_fold.store_head[13]$_SDFFE_PP0P_/QN    scan_out[6]
   reset pins    in          setup    505.9  core_rst_n                               quot_tvalid
   reset pins    in          hold      78.6  fabric_rst_n                             u_fabric_rst_sync.stage[0]$_DFF_P_/D
   crossings     fabric-core setup    284.1  u_ahb.job_levels_q[1]$_DFFE_PP_/QN       u_seq.level_log[4]$_SDFFE_PP0P_/D
   crossings     fabric-core hold         -  no path
   crossings     core-fabric setup    539.9  u_seq.job_errors[2]$_DFF_P_/QN           u_ahb.error_q[2]$_SDFF_PP0_/D
   crossings     core-fabric hold         -  no path
   engine ports  in          setup   2150.2  core_rst_n                               gen_engine[2].u_engine/u_operand_gate.u_gate/ENA
   engine ports  in          hold      92.4  u_coord.mult_b3[219]$_DFF_P_/QN          gen_engine[2].u_engine/u_loop.multiple_three[219]$_DFF_P_/D
   engine ports  out         setup   4336.3  gen_engine[6].u_engine/u_post.result[254]$_DFF_P_/QN u_fold.product[254]$_DFF_P_/D
   engine ports  out         hold      62.3  gen_engine[5].u_engine/in_flight[0]$_SDFF_PP0_/QN scan_pipe_out_q[17]$_DFF_P_/D
