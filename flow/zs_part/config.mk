export DESIGN_NAME = zs_part
export PLATFORM = ihp-sg13g2
export NUM_CORES = 4
export WORK_HOME = build/zs_part

export VERILOG_FILES = $(addprefix rtl/, \
  zs_part.v \
  zs_part_regs.v \
  zs_capture.v \
  zs_pedestal.v \
  zs_fir.v \
  zs_baseline.v \
  zs_cluster.v \
  zs_readout.v \
  zs_clock_gate.v \
  zs_sram_1p256x48.v \
  zs_sram_2p512x16.v)
export SDC_FILE = constraints/zs_part_flow.sdc

# memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

# synthesis maps against the slow corner
export LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SLANG_ARGS = --threads 4
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 8333
export ABC_AREA = 1

# floorplan
export REMOVE_ABC_BUFFERS = 1

# timing repair
export HOLD_SLACK_MARGIN = 0.03
