Hand-off timing, mode shift at TT
=================================

This is an excerpt of ``build/handoff/timing/mqb_shift_typical.rpt``, which
``scripts/flat_timing.tcl`` wrote in the hand-off step of ``make release``
from a clean checkout at commit 1360cdb (run R1), from the release layout,
which equals that of run T17. The hand-off step of ``make signoff`` at commit
33198c3 wrote the same report byte for byte. It will be regenerated with every
hand-off. The
constraints were ``mqb_shift_typical.sdc``, whose port delays count from
a mean core_clk arrival of 271.0 ps early and 310.8 ps late (9717 registers) and a mean fabric_clk arrival of 123.5 ps early and 141.6 ps late (432 registers).

The slack of each path group and the worst interface path on each side,
in ps, are given below.

::

   group           setup_wns  setup_tns  failing   hold_wns   hold_tns  failing
   core_clk            542.4        0.0        0       17.2        0.0        0
   fabric_clk         2417.1        0.0        0       28.1        0.0        0
   asynchronous            -        0.0        0          -        0.0        0
   path delay          459.7        0.0        0          -        0.0        0
   gated clock             -        0.0        0          -        0.0        0

   interface     paths       side     slack  startpoint                               endpoint
   table input   in          setup   2802.1  table_tdata[0]                           u_table_in.pin_data[0]$_DFF_P_/D
   table input   in          hold      28.0  table_tdata[76]                          u_table_in.pin_data[76]$_DFF_P_/D
   table input   out         setup    706.9  core_rst_n                               table_tready
   table input   out         hold     125.2  u_table_in.ready_q$_SDFF_PP0_/QN         table_tready
   write-back    out         setup    624.2  core_rst_n                               wback_tvalid
   write-back    out         hold      88.7  u_wback.wback_tdata[133]$_DFF_P_/QN      wback_tdata[133]
   write-back    in          setup   2739.2  wback_tready                             u_wback.valid_q$_SDFF_PP0_/D
   write-back    in          hold     107.1  wback_tready                             u_wback.valid_q$_SDFF_PP0_/D
   quotients     out         setup    542.4  core_rst_n                               quot_tvalid
   quotients     out         hold     127.7  u_quot.head_data[18]$_DFF_P_/QN          quot_tdata[18]
   quotients     in          setup   2656.8  quot_tready                              u_quot.gen_q[0].u_sram.u_sram/ce_in
   quotients     in          hold      32.0  quot_tready                              u_quot.head_valid$_SDFF_PP0_/D
   AHB-Lite      in          setup   2726.7  ahb_hready                               u_ahb.hreadyout_q$_DFF_P_/D
   AHB-Lite      in          hold      34.8  ahb_hwdata[24]                           u_ahb.write_data_q[24]$_DFF_P_/D
   AHB-Lite      out         setup   2685.2  u_ahb.hrdata_q[0]$_SDFFE_PP0P_/QN        ahb_hrdata[0]
   AHB-Lite      out         hold     117.3  u_ahb.hreadyout_q$_DFF_P_/QN             ahb_hreadyout
   scan          in          setup   2775.0  scan_in[1]                               u_table_in.pin_ready$_SDFF_PP0_/SI
   scan          in          hold      24.1  scan_in[17]                              scan_pipe_in_q[4]$_DFF_P_/D
   scan          out         setup   2756.6  u_table_in.pin_data[6]$_DFF_P_/QN        scan_out[1]
   scan          out         hold     100.5  scan_pipe_out_q[14]$_DFF_P_/QN           scan_out[27]
   reset pins    in          setup    542.4  core_rst_n                               quot_tvalid
   reset pins    in          hold      65.8  fabric_rst_n                             u_fabric_rst_sync.stage[0]$_DFF_P_/D
   crossings     fabric-core setup    459.7  u_ahb.job_levels_q[0]$_DFFE_PP_/QN       u_seq.level_log[4]$_SDFFE_PP0P_/D
   crossings     fabric-core hold         -  no path                                  
   crossings     core-fabric setup    636.5  u_seq.job_errors[2]$_DFF_P_/QN           u_ahb.error_q[2]$_SDFF_PP0_/D
   crossings     core-fabric hold         -  no path                                  
   engine ports  in          setup   2323.9  core_rst_n                               gen_engine[3].u_engine/u_operand_gate.u_gate/ENA
   engine ports  in          hold      68.1  u_coord.gen_word[0].word_data[54]$_DFF_P_/QN gen_engine[3].u_engine/u_loop.multiple_one[54]$_DFF_P_/D
   engine ports  out         setup   4483.0  gen_engine[1].u_engine/res_valid$_SDFF_PP0_/QN clone_2_u_fold_u_product_gate_u_gate/ENA
   engine ports  out         hold      56.5  gen_engine[7].u_engine/u_loop.sum[236]$_DFF_P_/QN scan_pipe_out_q[23]$_DFF_P_/D
