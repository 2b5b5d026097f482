rtl/shell/clock_reset.sv
rtl/shell/sdram_idle.sv
rtl/shell/canoas_top.sv
