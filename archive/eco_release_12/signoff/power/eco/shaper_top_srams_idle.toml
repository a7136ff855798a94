# Written by scripts/sram_power.py (make sram-power) from the testbench run test=idle, 36330 to 81330 ns; do not edit
# No SRAM of shaper_top is accessed in the window.
