# Written by scripts/sram_power.py (make sram-power) from the testbench run test=idle, 36330 to 81330 ns; do not edit
[power]
macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 0.0033
macro_mw.RM_IHPSG13_2P_256x32_c2_bm_bist = 0.0040
