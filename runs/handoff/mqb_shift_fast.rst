Hand-off timing, mode shift at FF
=================================

This is an excerpt of ``build/handoff/timing/mqb_shift_fast.rpt``, which
``scripts/flat_timing.tcl`` wrote in the hand-off step of ``make release``
from a clean checkout at commit 52c479b (run R3), from the release layout.
That layout equals layout T23 (commit 33da1ab) byte for byte at both levels,
since the finished DEFs of the top (MD5 ``cf1f7491...``) and of the engine
(MD5 ``b543efed...``) equal T23's. The excerpt will be regenerated with
every hand-off. The constraints were ``mqb_shift_fast.sdc``, whose port
delays count from a mean core_clk arrival of 219.5 ps early and 252.0 ps
late (9717 registers) and a mean fabric_clk arrival of 109.0 ps early and
124.7 ps late (432 registers).

The slack of each path group and the worst interface path on each side,
in ps, are given below.

::

   group           setup_wns  setup_tns  failing   hold_wns   hold_tns  failing
   core_clk            655.5        0.0        0       11.2        0.0        0
   fabric_clk         2568.2        0.0        0       18.1        0.0        0
   asynchronous            -        0.0        0          -        0.0        0
   path delay          545.5        0.0        0          -        0.0        0
   gated clock             -        0.0        0          -        0.0        0

   interface     paths       side     slack  startpoint                               endpoint
   table input   in          setup   2844.4  table_tdata[72]                          u_table_in.pin_data[72]$_DFF_P_/D
   table input   in          hold      18.3  table_tdata[45]                          u_table_in.pin_data[45]$_DFF_P_/D
   table input   out         setup    798.1  core_rst_n                               table_tready
   table input   out         hold      65.1  u_table_in.ready_q$_SDFF_PP0_/QN         table_tready
   write-back    out         setup    730.0  core_rst_n                               wback_tvalid
   write-back    out         hold      51.5  u_wback.wback_tdata[222]$_DFF_P_/QN      wback_tdata[222]
   write-back    in          setup   2782.1  wback_tready                             u_wback.valid_q$_SDFF_PP0_/D
   write-back    in          hold      81.9  wback_tready                             u_wback.valid_q$_SDFF_PP0_/D
   quotients     out         setup    655.5  core_rst_n                               quot_tvalid
   quotients     out         hold      38.6  u_quot.head_data[24]$_DFF_P_/QN          quot_tdata[24]
   quotients     in          setup   2780.9  quot_tready                              clone_2_clone_102_u_quot_u_second_gate_u_gate/ENA
   quotients     in          hold      18.0  quot_tready                              u_quot.head_valid$_SDFF_PP0_/D
   AHB-Lite      in          setup   2746.0  ahb_htrans[1]                            u_ahb.hreadyout_q$_DFF_P_/D
   AHB-Lite      in          hold      25.6  ahb_hwdata[30]                           u_ahb.write_data_q[30]$_DFF_P_/D
   AHB-Lite      out         setup   2764.2  u_ahb.hrdata_q[0]$_SDFFE_PP0P_/QN        ahb_hrdata[0]
   AHB-Lite      out         hold      93.8  u_ahb.hrdata_q[31]$_SDFFE_PP0P_/QN       ahb_hrdata[31]
   scan          in          setup   2788.1  scan_in[0]                               u_ahb.coord_wdata_q[0]$_DFFE_PP_/SI
   scan          in          hold      19.5  scan_in[33]                              scan_pipe_in_q[20]$_DFF_P_/D
   scan          out         setup   2803.6  scan_pipe_out_q[19]$_DFF_P_/QN           scan_out[32]
   scan          out         hold      48.0  scan_pipe_out_q[10]$_DFF_P_/QN           scan_out[23]
   reset pins    in          setup    655.5  core_rst_n                               quot_tvalid
   reset pins    in          hold      41.2  fabric_rst_n                             u_fabric_rst_sync.stage[0]$_DFF_P_/D
   crossings     fabric-core setup    545.5  u_ahb.job_levels_q[1]$_DFFE_PP_/QN       u_seq.level_log[4]$_SDFFE_PP0P_/D
   crossings     fabric-core hold         -  no path
   crossings     core-fabric setup    671.0  u_seq.job_errors[2]$_DFF_P_/QN           u_ahb.error_q[2]$_SDFF_PP0_/D
   crossings     core-fabric hold         -  no path
   engine ports  in          setup   2449.7  core_rst_n                               gen_engine[2].u_engine/u_operand_gate.u_gate/ENA
   engine ports  in          hold      43.2  u_coord.mult_b3[44]$_DFF_P_/QN           gen_engine[2].u_engine/u_loop.multiple_three[44]$_DFF_P_/D
   engine ports  out         setup   4607.7  gen_engine[2].u_engine/res_valid$_SDFF_PP0_/QN u_fold.res_ready[0]$_SDFF_PP0_/D
   engine ports  out         hold      37.1  gen_engine[5].u_engine/in_flight[0]$_SDFF_PP0_/QN scan_pipe_out_q[17]$_DFF_P_/D
