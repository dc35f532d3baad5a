set timing_mode func
source constraints/peace_lpe_common.sdc
