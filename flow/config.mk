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
# The six-engine derivative gives ENGINE_COUNT=6, which reaches the RTL as a
# define. The five-engine block sets no define, so its netlists stay as they were.
ENGINE_COUNT ?= 5
ifneq ($(ENGINE_COUNT),5)
export VERILOG_DEFINES = -D LPE_ENGINES=$(ENGINE_COUNT)
endif
engine_count := $(ENGINE_COUNT)

# Flat synthesis merges the copies of registers that each lane and engine keeps on purpose.
# slang names the module of every instance after its path, so each copy is listed.
export SYNTH_KEEP_MODULES = \
  $(foreach l,0 1 2 3 4 5 6 7,lpe_ingress_lane$$peace_lpe.lane[$(l)].u_ingress lpe_history_lane$$peace_lpe.lane[$(l)].u_history lpe_lane_aligner$$peace_lpe.lane[$(l)].u_aligner) \
  $(foreach e,$(shell seq 0 $$(($(engine_count) - 1))),lpe_pair_engine$$peace_lpe.engine[$(e)].u_engine)
