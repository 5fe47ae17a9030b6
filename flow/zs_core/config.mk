export DESIGN_NAME = zs_core
export PLATFORM = ihp-sg13g2
export NUM_CORES = 4
export WORK_HOME = build/zs_core

export SDC_FILE = constraints/zs_core_flow.sdc

# memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist
PARTITION_SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist

# partition
# the partition is a black box. Its views come from the placed partition (make abstract-part), and until
# they exist its synthesized netlist stands in for its ports, which serves synthesis but not the later
# stages.
PARTITION = build/zs_part/zs_part
export SYNTH_BLACKBOXES = zs_part
ifneq ($(wildcard $(PARTITION).lef),)
  PARTITION_LEF = $(PARTITION).lef
  PARTITION_SLOW_LIB = $(PARTITION)_slow.lib
  PARTITION_FAST_LIB = $(PARTITION)_fast.lib
  PARTITION_TYP_LIB = $(PARTITION)_typ.lib
else
  PARTITION_NETLIST = build/zs_part/synth.v
  PARTITION_NETLIST_LIBS = $(foreach sram,$(PARTITION_SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
endif

export VERILOG_FILES = $(addprefix rtl/, \
  zs_core.v \
  zs_reset_sync.v \
  zs_sync.v \
  zs_calpipe.v \
  zs_station.v \
  zs_outbuf.v \
  zs_sram_2p512x32.v \
  zs_merge.v \
  zs_apb.v \
  zs_cfgbus.v) $(PARTITION_NETLIST)

export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) $(PARTITION_LEF)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) $(PARTITION_SLOW_LIB)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) $(PARTITION_SLOW_LIB)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) $(PARTITION_FAST_LIB)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib) $(PARTITION_TYP_LIB)

# synthesis maps against the slow corner
# the reader checks every module in the files, the partition's netlist too, so the partition's memories
# are listed while the netlist stands in
export LIB_FILES = $(SLOW_LIB_FILES) $(PARTITION_NETLIST_LIBS)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SLANG_ARGS = --threads 4
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 8333
export ABC_AREA = 1

# floorplan
export REMOVE_ABC_BUFFERS = 1

# timing repair
export HOLD_SLACK_MARGIN = 0.03
