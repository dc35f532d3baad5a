set timing_mode shift
set clk_func_period 1000
source constraints/peace_lpe_common.sdc
