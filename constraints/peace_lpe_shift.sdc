set timing_mode shift
source constraints/peace_lpe_common.sdc
