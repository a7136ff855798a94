# Written by scripts/sram_power.py (make sram-power) from the testbench run test=workload, 530310 to 575310 ns; do not edit
[power]
macro_mw.RM_IHPSG13_2P_256x32_c2_bm_bist = 0.6365
