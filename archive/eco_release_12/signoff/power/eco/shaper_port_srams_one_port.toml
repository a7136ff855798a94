# Written by scripts/sram_power.py (make sram-power) from the testbench run test=one_port, 137190 to 182190 ns; do not edit
[power]
macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 1.3644
macro_mw.RM_IHPSG13_2P_256x32_c2_bm_bist = 1.2178
