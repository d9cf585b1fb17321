Hand-off timing, mode func at SS
================================

This is an excerpt of ``build/handoff/timing/mqb_func_slow.rpt``, which
``scripts/flat_timing.tcl`` wrote in the hand-off step of ``make release``
from a clean checkout at commit 1360cdb (run R1), from the release layout,
which equals that of run T17. The hand-off step of ``make signoff`` at commit
33198c3 wrote the same report byte for byte. It will be regenerated with every
hand-off. The
constraints were ``mqb_func_slow.sdc``, whose port delays count from
a mean core_clk arrival of 367.2 ps early and 421.5 ps late (9717 registers) and a mean fabric_clk arrival of 166.4 ps early and 191.0 ps late (432 registers).

The slack of each path group and the worst interface path on each side,
in ps, are given below.

::

   group           setup_wns  setup_tns  failing   hold_wns   hold_tns  failing
   core_clk             14.0        0.0        0       19.9        0.0        0
   fabric_clk          822.7        0.0        0       45.4        0.0        0
   asynchronous            -        0.0        0          -        0.0        0
   path delay          176.0        0.0        0          -        0.0        0
   gated clock             -        0.0        0          -        0.0        0

   interface     paths       side     slack  startpoint                               endpoint
   table input   in          setup     20.0  table_tdata[166]                         u_table_in.pin_data[166]$_DFF_P_/D
   table input   in          hold      49.8  table_tdata[4]                           u_table_in.pin_data[4]$_DFF_P_/D
   table input   out         setup     54.1  u_table_in.ready_q$_SDFF_PP0_/QN         table_tready
   table input   out         hold     165.6  u_core_rst_sync.stage[1]$_DFF_P_/QN      table_tready
   write-back    out         setup    116.1  u_wback.wback_tdata[175]$_DFF_P_/QN      wback_tdata[175]
   write-back    out         hold     121.6  u_wback.wback_tdata[133]$_DFF_P_/QN      wback_tdata[133]
   write-back    in          setup    126.4  wback_tready                             u_wback.valid_q$_SDFF_PP0_/D
   write-back    in          hold     133.0  wback_tready                             u_wback.valid_q$_SDFF_PP0_/D
   quotients     out         setup     58.1  u_core_rst_sync.stage[1]$_DFF_P_/QN      quot_tvalid
   quotients     out         hold     191.0  u_quot.head_data[143]$_DFF_P_/QN         quot_tdata[143]
   quotients     in          setup     54.1  quot_tready                              u_quot.gen_q[0].u_sram.u_sram/ce_in
   quotients     in          hold      41.9  quot_tready                              u_quot.head_valid$_SDFF_PP0_/D
   AHB-Lite      in          setup    894.3  ahb_hready                               u_ahb.hreadyout_q$_DFF_P_/D
   AHB-Lite      in          hold      46.4  ahb_hwdata[24]                           u_ahb.write_data_q[24]$_DFF_P_/D
   AHB-Lite      out         setup    822.7  u_ahb.hrdata_q[0]$_SDFFE_PP0P_/QN        ahb_hrdata[0]
   AHB-Lite      out         hold     169.1  u_ahb.hreadyout_q$_DFF_P_/QN             ahb_hreadyout
   scan          in          setup    121.3  scan_in[8]                               u_fold.store_head[7]$_SDFFE_PP0P_/SI
   scan          in          hold      19.9  scan_in[17]                              scan_pipe_in_q[4]$_DFF_P_/D
   scan          out         setup     79.6  u_quot.read_pointer[0]$_SDFFE_PP0P_/QN   scan_out[11]
   scan          out         hold     143.4  scan_pipe_out_q[17]$_DFF_P_/QN           scan_out[30]
   reset pins    in          setup    176.0  core_rst_n                               u_core_rst_sync.stage[0]$_DFF_P_/D
   reset pins    in          hold         -  no path                                  
   crossings     fabric-core setup    288.7  u_ahb.job_levels_q[0]$_DFFE_PP_/QN       u_seq.level_log[4]$_SDFFE_PP0P_/D
   crossings     fabric-core hold         -  no path                                  
   crossings     core-fabric setup    470.4  u_core_rst_sync.stage[1]$_DFF_P_/QN      u_ahb.u_core_reset_sync.stage[0]$_SDFF_PP1_/D
   crossings     core-fabric hold         -  no path                                  
   engine ports  in          setup     19.4  u_coord.mult_b3[130]$_DFF_P_/QN          gen_engine[1].u_engine/u_loop.multiple_three[130]$_DFF_P_/D
   engine ports  in          hold      99.3  u_coord.gen_word[0].word_data[54]$_DFF_P_/QN gen_engine[3].u_engine/u_loop.multiple_one[54]$_DFF_P_/D
   engine ports  out         setup    143.6  gen_engine[1].u_engine/res_valid$_SDFF_PP0_/QN clone_2_u_fold_u_product_gate_u_gate/ENA
   engine ports  out         hold      79.7  gen_engine[7].u_engine/u_loop.sum[236]$_DFF_P_/QN scan_pipe_out_q[23]$_DFF_P_/D
