set timing_mode func
set clk_func_period 1000
source constraints/peace_lpe_common.sdc
