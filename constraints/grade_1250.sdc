# the 1,250 MHz speed grade: read ahead of func.sdc, whose period-derived figures follow this period in ps
set ::clk_period_ps 800
