# ORFS settings for synthesis of dbf_chip; the stages after it are our own scripts under flow/

export DESIGN_NAME = dbf_chip
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(abspath $(BUILD_DIR)/platform/ihp-sg13g2)

DESIGN_JSON ?= design.json
export VERILOG_FILES = $(abspath $(shell jq -r '.files[]' $(DESIGN_JSON)))
export SDC_FILE = $(abspath constraints/func.sdc)

# Libraries
sram_1024 = $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist
sram_256 = $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                         $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                         $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef \
                         $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(sram_1024)_slow_1p08V_125C.lib \
                        $(sram_256)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(sram_1024)_fast_1p32V_m55C.lib \
                        $(sram_256)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                       $(sram_1024)_typ_1p20V_25C.lib \
                       $(sram_256)_typ_1p20V_25C.lib

# Map for the slow corner, where the setup paths are
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
# The RTL imports its package in module headers, which only the slang frontend reads.
export SYNTH_HDL_FRONTEND = slang
export YOSYS_FLAGS = -v 3 -m slang
# ABC would use input pads as buffers, so every pad is kept out of mapping.
export DONT_USE_CELLS += sg13g2_IOPad*
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 0
export REMOVE_ABC_BUFFERS = 1
export DONT_BUFFER_PORTS = 1
export NUM_CORES ?= 6
