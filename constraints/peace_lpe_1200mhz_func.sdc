set timing_mode func
set clk_func_period 833
source constraints/peace_lpe_common.sdc
