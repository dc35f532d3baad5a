# ORFS is used for synthesis only. Every later stage is a script of this folder.
project_dir := $(abspath $(dir $(DESIGN_CONFIG))..)

export DESIGN_NAME = peace_lpe
export DESIGN_NICKNAME = peace_lpe
export PLATFORM = asap7
export WORK_HOME = $(project_dir)/build/flow
export FLOW_VARIANT = base

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(project_dir)/rtl/*.sv))
export SDC_FILE = $(project_dir)/constraints/peace_lpe_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# synthesis
# Mapped at the slow corner with LVT first, so flops and clock buffers are LVT.
# The stock adder map and Yosys's own ABC pass gave slow multipliers at this
# size, so the final ABC run maps the arithmetic for delay.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
