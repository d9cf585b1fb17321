Hand-off timing, mode shift at FF
=================================

This is an excerpt of ``build/handoff/timing/mqb_shift_fast.rpt``, which
``scripts/flat_timing.tcl`` wrote in the hand-off step of ``make release``
from a clean checkout at commit 1360cdb (run R1), from the release layout,
which equals that of run T17. The hand-off step of ``make signoff`` at commit
33198c3 wrote the same report byte for byte. It will be regenerated with every
hand-off. The
constraints were ``mqb_shift_fast.sdc``, whose port delays count from
a mean core_clk arrival of 216.9 ps early and 248.8 ps late (9717 registers) and a mean fabric_clk arrival of 99.4 ps early and 114.0 ps late (432 registers).

The slack of each path group and the worst interface path on each side,
in ps, are given below.

::

   group           setup_wns  setup_tns  failing   hold_wns   hold_tns  failing
   core_clk            610.5        0.0        0        9.2        0.0        0
   fabric_clk         2517.7        0.0        0       18.1        0.0        0
   asynchronous            -        0.0        0          -        0.0        0
   path delay          556.0        0.0        0          -        0.0        0
   gated clock             -        0.0        0          -        0.0        0

   interface     paths       side     slack  startpoint                               endpoint
   table input   in          setup   2844.3  table_tdata[0]                           u_table_in.pin_data[0]$_DFF_P_/D
   table input   in          hold      16.8  table_tvalid                             u_table_in.pin_valid$_DFF_P_/D
   table input   out         setup    751.5  core_rst_n                               table_tready
   table input   out         hold      91.6  u_table_in.ready_q$_SDFF_PP0_/QN         table_tready
   write-back    out         setup    683.2  core_rst_n                               wback_tvalid
   write-back    out         hold      68.1  u_wback.wback_tdata[237]$_DFF_P_/QN      wback_tdata[237]
   write-back    in          setup   2780.0  wback_tready                             u_wback.valid_q$_SDFF_PP0_/D
   write-back    in          hold      89.4  wback_tready                             u_wback.valid_q$_SDFF_PP0_/D
   quotients     out         setup    610.5  core_rst_n                               quot_tvalid
   quotients     out         hold      89.9  u_quot.head_data[18]$_DFF_P_/QN          quot_tdata[18]
   quotients     in          setup   2711.0  quot_tready                              u_quot.gen_q[0].u_sram.u_sram/ce_in
   quotients     in          hold      26.3  quot_tready                              u_quot.head_valid$_SDFF_PP0_/D
   AHB-Lite      in          setup   2771.1  ahb_hready                               u_ahb.hreadyout_q$_DFF_P_/D
   AHB-Lite      in          hold      25.1  ahb_hwdata[24]                           u_ahb.write_data_q[24]$_DFF_P_/D
   AHB-Lite      out         setup   2748.4  u_ahb.hrdata_q[0]$_SDFFE_PP0P_/QN        ahb_hrdata[0]
   AHB-Lite      out         hold      86.5  u_ahb.hreadyout_q$_DFF_P_/QN             ahb_hreadyout
   scan          in          setup   2812.5  scan_in[1]                               u_table_in.pin_ready$_SDFF_PP0_/SI
   scan          in          hold      25.8  scan_in[17]                              scan_pipe_in_q[4]$_DFF_P_/D
   scan          out         setup   2790.1  u_table_in.pin_data[6]$_DFF_P_/QN        scan_out[1]
   scan          out         hold      71.9  scan_pipe_out_q[14]$_DFF_P_/QN           scan_out[27]
   reset pins    in          setup    610.5  core_rst_n                               quot_tvalid
   reset pins    in          hold      50.9  fabric_rst_n                             u_fabric_rst_sync.stage[0]$_DFF_P_/D
   crossings     fabric-core setup    556.0  u_ahb.job_levels_q[0]$_DFFE_PP_/QN       u_seq.level_log[4]$_SDFFE_PP0P_/D
   crossings     fabric-core hold         -  no path                                  
   crossings     core-fabric setup    679.0  u_seq.job_errors[2]$_DFF_P_/QN           u_ahb.error_q[2]$_SDFF_PP0_/D
   crossings     core-fabric hold         -  no path                                  
   engine ports  in          setup   2440.5  core_rst_n                               gen_engine[3].u_engine/u_operand_gate.u_gate/ENA
   engine ports  in          hold      46.5  u_coord.gen_word[0].word_data[54]$_DFF_P_/QN gen_engine[3].u_engine/u_loop.multiple_one[54]$_DFF_P_/D
   engine ports  out         setup   4582.0  gen_engine[1].u_engine/res_valid$_SDFF_PP0_/QN clone_2_u_fold_u_product_gate_u_gate/ENA
   engine ports  out         hold      42.6  gen_engine[7].u_engine/u_loop.carry[87]$_DFF_P_/QN scan_pipe_out_q[21]$_DFF_P_/D
