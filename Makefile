FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile
OPENROAD = openroad -exit -threads 4

PART = build/zs_part
CORE = build/zs_core
PART_CONFIG = flow/zs_part/config.mk
CORE_CONFIG = flow/zs_core/config.mk
PART_RESULTS = $(PART)/results/ihp-sg13g2/zs_part/base
CORE_RESULTS = $(CORE)/results/ihp-sg13g2/zs_core/base
PART_VIEWS = $(PART)/zs_part.lef $(PART)/zs_part_slow.lib $(PART)/zs_part_fast.lib $(PART)/zs_part_typ.lib

rtl_of = $(shell MAKEFLAGS= make -s --no-print-directory -f $(1) --eval 'print-rtl: ; @echo $$(VERILOG_FILES)' print-rtl)
PART_RTL := $(call rtl_of,$(PART_CONFIG))
CORE_RTL := $(call rtl_of,$(CORE_CONFIG))

# stage scripts share whatever else lies beside them
STAGE_DIR = flow/tcl
STAGE_SCRIPTS = $(STAGE_DIR)/floorplan.tcl $(STAGE_DIR)/pdn.tcl $(STAGE_DIR)/place.tcl \
  $(STAGE_DIR)/cts.tcl $(STAGE_DIR)/cts_core.tcl $(STAGE_DIR)/route.tcl $(STAGE_DIR)/finish.tcl
STAGE_HELPERS = $(filter-out $(STAGE_SCRIPTS),$(wildcard $(STAGE_DIR)/*.tcl))

.PHONY: synth-part synth-core abstract-part taps-part check-sdc
.PHONY: floorplan-part pdn-part place-part floorplan-core pdn-core place-core
.PHONY: FORCE

synth-part: $(PART)/synth.v
synth-core: $(CORE)/synth.v
abstract-part: $(PART)/zs_part.lef
floorplan-part: $(PART)/floorplan.odb
pdn-part: $(PART)/pdn.odb
place-part: $(PART)/place.odb
floorplan-core: $(CORE)/floorplan.odb
pdn-core: $(CORE)/pdn.odb
place-core: $(CORE)/place.odb

# a stamp holds the hashes of a stage's inputs and is rewritten only when they change, so that a stage
# is redone for new content and never for a new date
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@ changed"; fi
endef

# partition synthesis
$(PART)/synth.stamp: $(PART_CONFIG) $(PART_RTL) constraints/zs_part_flow.sdc FORCE
	$(stamp)

$(PART)/synth.v $(PART)/synth.odb $(PART)/synth.sdc &: $(PART)/synth.stamp
	$(FLOW_MAKE) DESIGN_CONFIG=$(PART_CONFIG) WORK_HOME=$(PART) clean_synth
	$(FLOW_MAKE) DESIGN_CONFIG=$(PART_CONFIG) WORK_HOME=$(PART) synth
	cp $(PART_RESULTS)/1_2_yosys.v $(PART)/synth.v
	cp $(PART_RESULTS)/1_synth.odb $(PART)/synth.odb
	cp $(PART_RESULTS)/1_synth.sdc $(PART)/synth.sdc

# FIR_TAPS study, in variants of their own beside the real run
TAPS = 4 6 8

taps-part:
	for taps in $(TAPS); do \
	  $(FLOW_MAKE) DESIGN_CONFIG=$(PART_CONFIG) WORK_HOME=$(PART) FLOW_VARIANT=taps$$taps VERILOG_TOP_PARAMS="FIR_TAPS $$taps" \
	    clean_synth synth || exit 1; \
	done
	grep -H "Chip area" $(PART)/reports/ihp-sg13g2/zs_part/taps*/synth_stat.txt

# partition views for the top
# the routed partition with each corner's extracted parasitics once it exists, else the placed one.
# Either is taken as it stands, so it is hashed here but not remade, and make finish-part or place-part
# comes first where the stages should run again. The timing models are written with the flow
# constraints less the drivers, which write_timing_model would count into every arc. Each corner gets a
# session of its own, since with several corners loaded every view takes the slow clock-to-output. The
# LEF carries the antenna areas of each pin, and from the placed partition only those of the pin shapes
# and the cells, since it has no wires yet.
PART_ROUTED = $(wildcard $(PART)/final.odb)
PART_ABSTRACT = $(if $(PART_ROUTED),6_final,3_place)
PART_ABSTRACT_FILES = $(if $(PART_ROUTED),$(PART)/final.odb $(PART)/final_slow.spef $(PART)/final_fast.spef \
  $(PART)/final_typ.spef,$(PART)/place.odb)

$(PART)/abstract.stamp: $(PART_CONFIG) constraints/zs_part_flow.sdc scripts/lef_antenna.tcl scripts/lef_antenna.py FORCE
	$(call stamp,$(PART_ABSTRACT_FILES))

$(PART_VIEWS) &: $(PART)/abstract.stamp
	mkdir -p $(PART_RESULTS)
	cp $(firstword $(PART_ABSTRACT_FILES)) $(PART_RESULTS)/$(PART_ABSTRACT).odb
	sed '/^set_driving_cell/d' constraints/zs_part_flow.sdc > $(PART_RESULTS)/$(PART_ABSTRACT).sdc
	for corner in slow fast typ; do \
	  $(if $(PART_ROUTED),cp $(PART)/final_$$corner.spef $(PART_RESULTS)/6_final.spef;) \
	  $(FLOW_MAKE) DESIGN_CONFIG=$(PART_CONFIG) WORK_HOME=$(PART) ABSTRACT_SOURCE=$(PART_ABSTRACT) CORNERS=$$corner \
	    do-generate_abstract || exit 1; \
	done
	DB=$(firstword $(PART_ABSTRACT_FILES)) OUT=$(PART_RESULTS)/zs_part_antenna.tsv $(LEF_ANTENNA) scripts/lef_antenna.tcl \
	  > $(PART_RESULTS)/lef_antenna.log 2>&1 || { tail -5 $(PART_RESULTS)/lef_antenna.log; exit 1; }
	python3 scripts/lef_antenna.py --lef $(PART_RESULTS)/zs_part.lef --table $(PART_RESULTS)/zs_part_antenna.tsv \
	  --output $(PART_RESULTS)/zs_part_antenna.lef
	cp $(PART_RESULTS)/zs_part_antenna.lef $(PART)/zs_part.lef
	cp $(PART_RESULTS)/zs_part_slow.lib $(PART_RESULTS)/zs_part_fast.lib $(PART_RESULTS)/zs_part_typ.lib $(PART)/

# top synthesis
# the partition is a black box here. The database for the physical stages also needs the partition's
# views, so it is written only once they exist.
$(CORE)/synth.stamp: $(CORE_CONFIG) $(CORE_RTL) constraints/zs_core_flow.sdc $(wildcard $(PART_VIEWS)) FORCE
	$(stamp)

$(CORE)/synth.v: $(CORE)/synth.stamp
	rm -f $(CORE)/synth.odb $(CORE)/synth.sdc
	$(FLOW_MAKE) DESIGN_CONFIG=$(CORE_CONFIG) WORK_HOME=$(CORE) clean_synth
	$(FLOW_MAKE) DESIGN_CONFIG=$(CORE_CONFIG) WORK_HOME=$(CORE) $(CORE_RESULTS)/1_2_yosys.v
	cp $(CORE_RESULTS)/1_2_yosys.v $(CORE)/synth.v
	if [ -f $(PART)/zs_part.lef ]; then \
	  $(FLOW_MAKE) DESIGN_CONFIG=$(CORE_CONFIG) WORK_HOME=$(CORE) synth && \
	  cp $(CORE_RESULTS)/1_synth.odb $(CORE)/synth.odb && \
	  cp $(CORE_RESULTS)/1_synth.sdc $(CORE)/synth.sdc; \
	fi

$(CORE)/synth.odb: $(CORE)/synth.v
	@test -f $@ || { echo "$@ needs the partition's views: make place-part abstract-part synth-core"; exit 1; }

# constraints of every mode, read in OpenSTA on the synthesized netlists at the slow corner
# any warning fails the check, which covers unconstrained ports and endpoints and names that match
# nothing. The top is linked flat with the partition's netlist.
SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
STA_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_LIBS)/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM_LIBS)/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM_LIBS)/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
sta_run = printf '%s\n' "$$sta_check" | LIBS="$(STA_LIBS)" NETLISTS="$(1)" TOP=$(2) SDC=$(3) sta -no_init -exit /dev/stdin

define sta_check
foreach lib $$::env(LIBS) { read_liberty $$lib }
foreach netlist $$::env(NETLISTS) { read_verilog $$netlist }
link_design $$::env(TOP)
read_sdc $$::env(SDC)
check_setup -verbose
report_checks -path_delay max -group_path_count 1 -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
endef
export sta_check

check-sdc: $(PART)/synth.v $(CORE)/synth.v
	@for mode in func shift flow; do \
	  echo "zs_part and zs_core, $$mode"; \
	  $(call sta_run,$(PART)/synth.v,zs_part,constraints/zs_part_$$mode.sdc) > $(PART)/sdc_$$mode.log 2>&1 || exit 1; \
	  $(call sta_run,$(PART)/synth.v $(CORE)/synth.v,zs_core,constraints/zs_core_$$mode.sdc) \
	    > $(CORE)/sdc_$$mode.log 2>&1 || exit 1; \
	done
	grep -H "^worst slack" $(PART)/sdc_*.log $(CORE)/sdc_*.log
	! grep -H "Warning\|Error" $(PART)/sdc_*.log $(CORE)/sdc_*.log

# physical stages, each on the previous stage's database, with any further files that the stage reads
# hashed too: the top's stages read the partition's views
define physical_stage
$(1)/$(2).stamp: $(1)/$(3).odb $(STAGE_DIR)/$(2).tcl $(STAGE_HELPERS) constraints/$(4)_flow.sdc FORCE
	$$(call stamp,$(5))

$(1)/$(2).odb: $(1)/$(2).stamp
	LEVEL=$(4) IN=$(1)/$(3).odb OUT=$(1)/$(2).odb $(OPENROAD) $(STAGE_DIR)/$(2).tcl
endef

$(eval $(call physical_stage,$(PART),floorplan,synth,zs_part))
$(eval $(call physical_stage,$(PART),pdn,floorplan,zs_part))
$(eval $(call physical_stage,$(PART),place,pdn,zs_part))

# partition tree, routing and finish, on six threads
PART_OPENROAD = openroad -exit -threads 6

.PHONY: cts-part route-part finish-part route-part-mutated
cts-part: $(PART)/cts.odb
route-part: $(PART)/route.odb
# ECO_PASS=1 takes the routed databases as the ECO built them, for the steps after it
ifeq ($(ECO_PASS),)
finish-part: $(PART)/final.odb
endif

define part_stage
$(PART)/$(1).stamp: $(PART)/$(2).odb $(STAGE_DIR)/$(1).tcl $(STAGE_HELPERS) constraints/zs_part_flow.sdc FORCE
	$$(stamp)

$(addprefix $(PART)/,$(3)) &: $(PART)/$(1).stamp
	LEVEL=zs_part IN=$(PART)/$(2).odb OUT=$(PART)/$(firstword $(3)) $(PART_OPENROAD) $(STAGE_DIR)/$(1).tcl
endef

$(eval $(call part_stage,cts,place,cts.odb))
$(eval $(call part_stage,route,cts,route.odb))
$(eval $(call part_stage,finish,route,final.odb final.gds final.v final_slow.spef final_fast.spef final_typ.spef))

# the global-route gates must refuse a partition that no net can cross, and one that misses setup
route-part-mutated: $(PART)/cts.odb
	! LEVEL=zs_part MUTATE=overflow IN=$(PART)/cts.odb OUT=$(PART)/route_mutated.odb $(PART_OPENROAD) \
	  $(STAGE_DIR)/route.tcl > $(PART)/route_mutated.log 2>&1
	grep "^ERROR: global route overflow" $(PART)/route_mutated.log
	! LEVEL=zs_part MUTATE=late IN=$(PART)/cts.odb OUT=$(PART)/route_mutated.odb $(PART_OPENROAD) \
	  $(STAGE_DIR)/route.tcl > $(PART)/route_late.log 2>&1
	grep "^ERROR: global route not ready for detailed routing" $(PART)/route_late.log

# the routing and finish stages must refuse a layout that detailed routing left unclean, and the finish
# stage one that still misses a limit after its last round. Each runs in a scratch copy of the project,
# with detailed routing cut to one iteration (the routing stage, which must count DRC markers), skipped
# (the finish stage's repair round, which must find unrouted nets), or with the finish stage's repair
# taken out and the slew limit tightened to 0.2 ns (its final check must find the slew misses).
REFUSAL = build/refusal_bad

.PHONY: route-refusals-bad
route-refusals-bad: $(PART)/cts.odb $(PART)/route.odb
	rm -rf $(REFUSAL)
	mkdir -p $(REFUSAL)/build/zs_part
	cp -r flow constraints scripts $(REFUSAL)/
	cp $(PART)/cts.odb $(PART)/route.odb $(REFUSAL)/build/zs_part/
	cd $(REFUSAL) && ! LEVEL=zs_part MUTATE=one_iteration STAGE=flow/tcl/route.tcl IN=build/zs_part/cts.odb \
	  OUT=build/zs_part/route_bad.odb $(PART_OPENROAD) scripts/route_refusal_bad.tcl > route.log 2>&1
	grep "^mutate:" $(REFUSAL)/route.log | sort | uniq -c
	grep "^ERROR: routing left [1-9][0-9]* DRC markers" $(REFUSAL)/route.log
	cd $(REFUSAL) && ! LEVEL=zs_part MUTATE=no_detail STAGE=flow/tcl/finish.tcl IN=build/zs_part/route.odb \
	  OUT=build/zs_part/final_bad.odb $(PART_OPENROAD) scripts/route_refusal_bad.tcl > finish.log 2>&1
	grep "^mutate:" $(REFUSAL)/finish.log | sort | uniq -c
	grep "^ERROR: the repaired routing is not clean" $(REFUSAL)/finish.log
	cd $(REFUSAL) && ! LEVEL=zs_part MUTATE=no_repair STAGE=flow/tcl/finish.tcl IN=build/zs_part/route.odb \
	  OUT=build/zs_part/final_missed.odb $(PART_OPENROAD) scripts/route_refusal_bad.tcl > finish_missed.log 2>&1
	grep "^mutate:" $(REFUSAL)/finish_missed.log | sort | uniq -c
	grep "^ERROR: the final extraction misses slew" $(REFUSAL)/finish_missed.log
	cd $(REFUSAL) && ! LEVEL=zs_part MUTATE=no_antennas STAGE=flow/tcl/route.tcl IN=build/zs_part/cts.odb \
	  OUT=build/zs_part/route_antennas.odb $(PART_OPENROAD) scripts/route_refusal_bad.tcl > route_antennas.log 2>&1
	grep "^mutate:" $(REFUSAL)/route_antennas.log | sort | uniq -c
	grep "^ERROR: routing left 0 DRC markers and [1-9][0-9]* antenna violations" $(REFUSAL)/route_antennas.log
	test ! -f $(REFUSAL)/build/zs_part/route_bad.odb -a ! -f $(REFUSAL)/build/zs_part/final_bad.odb \
	  -a ! -f $(REFUSAL)/build/zs_part/final_missed.odb -a ! -f $(REFUSAL)/build/zs_part/route_antennas.odb
	@echo "route-refusals-bad: both stages refuse the damaged routing, the routing stage unrepaired antennas, and the finish stage a missed limit"

$(eval $(call physical_stage,$(CORE),floorplan,synth,zs_core,$(PART_VIEWS)))
$(eval $(call physical_stage,$(CORE),pdn,floorplan,zs_core,$(PART_VIEWS)))
$(eval $(call physical_stage,$(CORE),place,pdn,zs_core,$(PART_VIEWS)))

# top clock structure, routing and finish
# the tree stage is the top's own script and balances to the partition's views, which it hashes but does
# not remake. Routing and finish are the shared stages, and the GDS merges the routed partition's.
.PHONY: cts-core route-core finish-core clock-skew-core clock-skew-core-bad
cts-core: $(CORE)/cts.odb
route-core: $(CORE)/route.odb
ifeq ($(ECO_PASS),)
finish-core: $(CORE)/final.odb
endif

$(CORE)/cts.stamp: $(CORE)/place.odb $(STAGE_DIR)/cts_core.tcl $(STAGE_HELPERS) constraints/zs_core_flow.sdc FORCE
	$(call stamp,$(PART_VIEWS))

$(CORE)/cts.odb: $(CORE)/cts.stamp
	LEVEL=zs_core IN=$(CORE)/place.odb OUT=$@ $(OPENROAD) $(STAGE_DIR)/cts_core.tcl

$(eval $(call physical_stage,$(CORE),route,cts,zs_core,$(PART_VIEWS)))

$(CORE)/finish.stamp: $(CORE)/route.odb $(STAGE_DIR)/finish.tcl $(STAGE_HELPERS) constraints/zs_core_flow.sdc FORCE
	$(call stamp,$(PART)/final.gds $(PART_VIEWS))

$(CORE)/final.odb $(CORE)/final.gds $(CORE)/final.v $(CORE)/final_slow.spef $(CORE)/final_fast.spef \
  $(CORE)/final_typ.spef &: $(CORE)/finish.stamp
	LEVEL=zs_core IN=$(CORE)/route.odb OUT=$(CORE)/final.odb $(OPENROAD) $(STAGE_DIR)/finish.tcl

# clock insertion delay and skew across the partition boundary, each corner and mode in a session of its
# own, on the final database once it exists. The damaged run must fail.
SKEW_DB ?= $(if $(wildcard $(CORE)/final.odb),$(CORE)/final.odb,$(CORE)/cts.odb)
SKEW_LOGS = $(CORE)/reports/clock_skew

clock-skew-core:
	mkdir -p $(SKEW_LOGS)
	for corner in slow typ fast; do for mode in func shift; do \
	  LEVEL=zs_core ODB=$(SKEW_DB) PART_LEF=$(PART)/zs_part.lef PART_LIB=$(PART)/zs_part_slow.lib CORNER=$$corner MODE=$$mode \
	    $(OPENROAD) scripts/clock_skew.tcl \
	    > $(SKEW_LOGS)/$${corner}_$$mode.log 2>&1; status=$$?; \
	  grep "^clock_skew: .*\(boundary\|top registers\|flat\|stage to\|PASS\|FAIL\)\|^FAIL\|^ERROR" $(SKEW_LOGS)/$${corner}_$$mode.log; \
	  [ $$status -eq 0 ] || failed=1; \
	done; done; [ -z "$$failed" ]

clock-skew-core-bad:
	mkdir -p $(SKEW_LOGS)
	! LEVEL=zs_core ODB=$(SKEW_DB) PART_LEF=$(PART)/zs_part.lef PART_LIB=$(PART)/zs_part_slow.lib CORNER=fast MODE=func \
	  MUTATE=branch $(OPENROAD) scripts/clock_skew.tcl \
	  > $(SKEW_LOGS)/damaged.log 2>&1
	grep "^mutate\|^FAIL" $(SKEW_LOGS)/damaged.log

# landing checks
# function at both levels, the partition flow through global placement, early sign-off of each level on
# what it has, and the floorplan and scan check, which must also fail on a damaged copy
SIGNOFF = signoff run -j 8
CI_OUT = build/signoff/ci

.PHONY: ci ci-function ci-assertions ci-views ci-flow ci-early ci-floorplan ci-scan ci-own ci-proofs

ci: ci-function ci-assertions ci-views ci-flow ci-early ci-floorplan ci-scan ci-own ci-proofs
	@echo "ci: all steps passed"

# the RTL's immediate assertions, which the sign-off bench build leaves disabled, in every bench run
BENCH_FILES := $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
BENCH_TESTS := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['plusargs']))")
ASSERT_DIR = build/bench_assert
# the macro and cell models as the sign-off bench build writes them
BENCH_MODELS = $(CI_OUT)/zs_core_function/bench/models.sv

ci-assertions: ci-function
	rm -rf $(ASSERT_DIR)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --x-initial unique --x-assign unique -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -j 4 \
	  --Mdir $(ASSERT_DIR) --top-module zs_core_tb -o bench -Itb -Irtl $(BENCH_MODELS) $(BENCH_FILES) \
	  > build/bench_assert.log 2>&1 || { tail -20 build/bench_assert.log; exit 1; }
	for test in $(BENCH_TESTS); do \
	  $(ASSERT_DIR)/bench +verilator+seed+1 $$test +period_ns=8.333 > $(ASSERT_DIR)/run.log 2>&1; \
	  if ! grep -qx "BENCH PASS" $(ASSERT_DIR)/run.log || grep -q "BENCH FAIL\|%Error\|Assertion failed" $(ASSERT_DIR)/run.log; \
	  then tail -5 $(ASSERT_DIR)/run.log; exit 1; fi; \
	  echo "$$test: BENCH PASS with assertions"; \
	done

ci-function:
	$(SIGNOFF) signoff/zs_part.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/zs_part_function
	$(SIGNOFF) signoff/zs_core.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/zs_core_function

# the partition's views come ahead of the top's synthesis, whose database needs them
ci-views: place-part abstract-part

ci-flow: place-part check-sdc

ci-early: place-part abstract-part synth-core
	$(SIGNOFF) signoff/zs_part.toml --early $(PART)/place.odb --out $(CI_OUT)/zs_part_early
	$(SIGNOFF) signoff/zs_core.toml --early $(CORE)/synth.v --out $(CI_OUT)/zs_core_early

# the partition's chains flushed, and a damaged copy that must fail
ci-scan: place-part
	$(MAKE) --no-print-directory scan-flush-part scan-flush-bad

# the project's own checks, with the top's grid for the TopMetal2 spacing
ci-own: place-part pdn-core
	$(MAKE) --no-print-directory check-own

# the equivalence proofs of surviving mutants, each with its failing inputs
ci-proofs:
	$(MAKE) --no-print-directory mutant-proofs

ci-floorplan: place-part
	LEVEL=zs_part $(OPENROAD) scripts/check_floorplan.tcl
	! LEVEL=zs_part MUTATE=macro,pin,chain $(OPENROAD) scripts/check_floorplan.tcl > $(PART)/check_floorplan_damaged.log 2>&1
	grep -c "^FAIL" $(PART)/check_floorplan_damaged.log

# scan flush
# Each level's netlist and chain list are written from a database, and every chain is shifted at once in
# Verilator, with cell models read from the typical Liberty. The top runs with the partition's netlist in
# all four instances. SCAN_PART_DB and SCAN_CORE_DB name the databases, for example final.odb once routed.
SCAN_PART_DB ?= $(PART)/place.odb
SCAN_CORE_DB ?= $(CORE)/place.odb
FLUSH = build/scan_flush
FLUSH_OPENROAD = openroad -exit -threads 2
FLUSH_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
VERILATE = verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module scan_flush_tb

# damage for the bad-input run: one scan input left open on chain 0, two flops swapped on chain 1
FLUSH_DAMAGE = si,swap

.PHONY: scan-flush scan-flush-part scan-flush-core scan-flush-bad

scan-flush: scan-flush-part scan-flush-core

$(FLUSH)/cells.v: $(FLUSH_LIB)
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# $(1) folder, $(2) database, $(3) writer environment
define flush_write
	mkdir -p $(1)
	env -u PART $(3) IN=$(2) OUT=$(1) $(FLUSH_OPENROAD) scripts/scan_flush.tcl > $(1)/write.log 2>&1; status=$$?; \
	  grep -E "^(scan|mutate|FAIL|ERROR)" $(1)/write.log; exit $$status
endef

# $(1) folder, $(2) models and netlists
define flush_build
	$(VERILATE) -Mdir $(1)/obj -I$(1) $(2) scripts/scan_flush.sv -o flush > $(1)/build.log 2>&1 || \
	  { tail -20 $(1)/build.log; exit 1; }
	grep "Walltime" $(1)/build.log
endef

define flush_run
	start=$$(date +%s); $(1)/obj/flush > $(1)/flush.log 2>&1; status=$$?; cat $(1)/flush.log; \
	  echo "scan flush: simulation $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status
endef

scan-flush-part: $(FLUSH)/cells.v
	rm -rf $(FLUSH)/zs_part
	$(call flush_write,$(FLUSH)/zs_part,$(SCAN_PART_DB))
	$(call flush_build,$(FLUSH)/zs_part,$(FLUSH)/cells.v $(FLUSH)/zs_part/macros.v $(FLUSH)/zs_part/netlist.v)
	$(call flush_run,$(FLUSH)/zs_part)

scan-flush-core: $(FLUSH)/cells.v
	rm -rf $(FLUSH)/zs_core
	$(call flush_write,$(FLUSH)/zs_core/zs_part,$(SCAN_PART_DB))
	$(call flush_write,$(FLUSH)/zs_core,$(SCAN_CORE_DB),PART=$(FLUSH)/zs_core/zs_part)
	$(call flush_build,$(FLUSH)/zs_core,$(FLUSH)/cells.v $(FLUSH)/zs_core/zs_part/macros.v $(FLUSH)/zs_core/macros.v \
	  $(FLUSH)/zs_core/zs_part/netlist.v $(FLUSH)/zs_core/netlist.v)
	$(call flush_run,$(FLUSH)/zs_core)

# must fail on both damaged chains and on no other
scan-flush-bad: $(FLUSH)/cells.v
	rm -rf $(FLUSH)/zs_part_bad
	$(call flush_write,$(FLUSH)/zs_part_bad,$(SCAN_PART_DB),MUTATE=$(FLUSH_DAMAGE))
	$(call flush_build,$(FLUSH)/zs_part_bad,$(FLUSH)/cells.v $(FLUSH)/zs_part_bad/macros.v $(FLUSH)/zs_part_bad/netlist.v)
	! $(FLUSH)/zs_part_bad/obj/flush > $(FLUSH)/zs_part_bad/flush.log 2>&1
	grep -E "FAIL" $(FLUSH)/zs_part_bad/flush.log
	test "$$(grep -cE 'FAIL$$' $(FLUSH)/zs_part_bad/flush.log)" -eq 2
	grep -qE '^ +0 .*FAIL$$' $(FLUSH)/zs_part_bad/flush.log
	grep -qE '^ +1 .*FAIL$$' $(FLUSH)/zs_part_bad/flush.log
	@echo "scan flush: the damaged partition fails on chains 0 and 1, as it must"

# scan test then reset
# Both levels' routed netlists are written as for the scan flush, with probes of the macro enables, the
# reset stations, the partitions' sample counters and the APB side's state, and simulated with the kit's
# SRAM models. Random data is shifted into every chain, rst_n and preset_n are low while test_mode falls,
# traffic follows the reset, then every register page is read and RESET_BINS pedestal bins of every
# channel are loaded through APB. Each seed of RESET_SEEDS is a run of its own, RESET_JOBS at a time.
RESET_PART_DB ?= $(PART)/final.odb
RESET_CORE_DB ?= $(CORE)/final.odb
RESET_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20
RESET_JOBS ?= 4
RESET_BINS ?= 256
SCAN_RESET = build/scan_reset
SRAM_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_,1P_256x48_c2_bm_bist.v \
  2P_512x16_c2_bm_bist.v 2P_512x32_c2_bm_bist.v 1P_core_behavioral_bm_bist.v 2P_core_behavioral_bm_bist_ideal.v)
RESET_VERILATE = verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 --top-module scan_reset_tb

.PHONY: scan-reset-write scan-reset-build scan-reset-gates scan-reset-apb-bad scan-reset-stale scan-reset-gates-bad

# $(1) folder, $(2) database, $(3) writer environment
define reset_probes
	mkdir -p $(1)
	env -u PART $(3) IN=$(2) OUT=$(1) $(FLUSH_OPENROAD) scripts/scan_reset.tcl > $(1)/probes.log 2>&1; status=$$?; \
	  grep -E "^(scan reset|mutate|ERROR)" $(1)/probes.log; exit $$status
endef

# $(1) folder, $(2) partition folder, $(3) top folder if not the undamaged one
define reset_build
	$(RESET_VERILATE) -Mdir $(1)/obj -I$(2) -I$(or $(3),$(SCAN_RESET)/zs_core) $(FLUSH)/cells.v $(SRAM_MODELS) $(2)/netlist.v \
	  $(or $(3),$(SCAN_RESET)/zs_core)/netlist.v scripts/scan_reset.sv -o reset > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
	grep "Walltime" $(1)/build.log
endef

scan-reset-write:
	rm -rf $(SCAN_RESET)/zs_core
	$(call flush_write,$(SCAN_RESET)/zs_core/zs_part,$(RESET_PART_DB))
	$(call reset_probes,$(SCAN_RESET)/zs_core/zs_part,$(RESET_PART_DB))
	$(call flush_write,$(SCAN_RESET)/zs_core,$(RESET_CORE_DB),PART=$(SCAN_RESET)/zs_core/zs_part)
	$(call reset_probes,$(SCAN_RESET)/zs_core,$(RESET_CORE_DB))

scan-reset-build: $(FLUSH)/cells.v scan-reset-write
	$(call reset_build,$(SCAN_RESET)/zs_core,$(SCAN_RESET)/zs_core/zs_part)

# every seed's checks, then the SRAM writes between the fall of test_mode and each reset over all seeds.
# The seeds' logs are kept apart from the netlists, which every scan-reset-write removes.
scan-reset-gates: scan-reset-build
	@rm -rf $(SCAN_RESET)/seeds && mkdir -p $(SCAN_RESET)/seeds
	@start=$$(date +%s); printf '%s\n' $(RESET_SEEDS) | xargs -P $(RESET_JOBS) -I{} sh -c \
	  '$(SCAN_RESET)/zs_core/obj/reset +seed={} +bins=$(RESET_BINS) > $(SCAN_RESET)/seeds/seed_{}.log 2>&1'; \
	  cat $(SCAN_RESET)/seeds/seed_$(firstword $(RESET_SEEDS)).log; \
	  echo "scan reset: $(words $(RESET_SEEDS)) seeds, $(RESET_JOBS) at a time, simulation $$(( $$(date +%s) - start )) s"; \
	  failed=""; for seed in $(RESET_SEEDS); do \
	    grep -q "^scan reset: PASS" $(SCAN_RESET)/seeds/seed_$$seed.log || failed="$$failed $$seed"; \
	    grep -E "^window " $(SCAN_RESET)/seeds/seed_$$seed.log | sed -e "s/^window */seed $$seed: /" -e "s/, from the fall.*//"; \
	  done; \
	  cat $(addprefix $(SCAN_RESET)/seeds/seed_,$(addsuffix .log,$(RESET_SEEDS))) | awk '/^window / { seeds++; \
	    for (k = 4; k <= 7; k++) { enables += $$k; opened += ($$k + 0 > 0) } \
	    for (k = 10; k <= 13; k++) pedestal += $$k; for (k = 16; k <= 19; k++) pool += $$k; \
	    buffer += $$23; written += ($$23 + 0 > 0) } \
	    END { printf "scan reset: window over %d seeds: %d cycles with a macro enable high in %d of %d partition resets, %d pedestal writes, %d pool writes, %d output buffer writes in %d seeds\n", \
	      seeds, enables, opened, 4 * seeds, pedestal, pool, buffer, written }'; \
	  if [ -n "$$failed" ]; then echo "scan reset: FAIL at seeds$$failed"; exit 1; fi; \
	  echo "scan reset: every seed passed"

# the bridge's request cut from the core side in the top's netlist: the first access to the core must get
# no pready, and the six checks that read no register must pass
scan-reset-apb-bad: $(FLUSH)/cells.v scan-reset-write
	rm -rf $(SCAN_RESET)/apb_bad
	mkdir -p $(SCAN_RESET)/apb_bad/zs_core
	cp $(SCAN_RESET)/zs_core/chains.tsv $(SCAN_RESET)/apb_bad/zs_core/
	$(call reset_probes,$(SCAN_RESET)/apb_bad/zs_core,$(RESET_CORE_DB),MUTATE=request)
	$(call reset_build,$(SCAN_RESET)/apb_bad,$(SCAN_RESET)/zs_core/zs_part,$(SCAN_RESET)/apb_bad/zs_core)
	! $(SCAN_RESET)/apb_bad/obj/reset +seed=1 +bins=8 > $(SCAN_RESET)/apb_bad/reset.log 2>&1
	grep -E "FAIL" $(SCAN_RESET)/apb_bad/reset.log
	grep -qE '^apb +FAIL .*no pready in' $(SCAN_RESET)/apb_bad/reset.log
	grep -qE '^registers +FAIL  ' $(SCAN_RESET)/apb_bad/reset.log
	test "$$(grep -cE '^(scan load|sram enables|stations|release|counters|link) +pass  ' $(SCAN_RESET)/apb_bad/reset.log)" -eq 6
	@echo "scan reset: with the request cut from the core side, the first access to the core gets no pready, as it must"

# APB states that a last pattern can leave, shifted in through the APB clock chain. pready left high
# ends the first transfer at once with the pattern's read data unless preset_n is low while test_mode
# falls. A wait for the core with the request flag low ends at the core reset, preset_n high or not.
scan-reset-stale: scan-reset-build
	! $(SCAN_RESET)/zs_core/obj/reset +seed=1 +stale=ready +preset_high +bins=8 > $(SCAN_RESET)/zs_core/ready_high.log 2>&1
	grep -E "FAIL|^stale " $(SCAN_RESET)/zs_core/ready_high.log
	grep -qE '^stale +pass  ' $(SCAN_RESET)/zs_core/ready_high.log
	grep -qE '^registers +FAIL .*first ID at 0x0000 read' $(SCAN_RESET)/zs_core/ready_high.log
	test "$$(grep -cE '^[a-z ]+ FAIL  ' $(SCAN_RESET)/zs_core/ready_high.log)" -eq 1
	$(SCAN_RESET)/zs_core/obj/reset +seed=1 +stale=ready +bins=8 > $(SCAN_RESET)/zs_core/ready.log 2>&1
	grep -E "^(apb|registers|stale) " $(SCAN_RESET)/zs_core/ready.log
	$(SCAN_RESET)/zs_core/obj/reset +seed=1 +stale=wait +preset_high +bins=8 > $(SCAN_RESET)/zs_core/wait_high.log 2>&1
	grep -E "^(apb|registers|stale) " $(SCAN_RESET)/zs_core/wait_high.log
	@echo "scan reset: a stale pready ends the first transfer with preset_n high and is cleared with preset_n low, and a stale wait for the core ends at the core reset, as they must"

# test_mode cut from the enables of one pedestal macro in the partition: must fail on the enables alone
scan-reset-gates-bad: $(FLUSH)/cells.v scan-reset-write scan-reset-apb-bad scan-reset-stale
	rm -rf $(SCAN_RESET)/bad
	$(call reset_probes,$(SCAN_RESET)/bad/zs_part,$(RESET_PART_DB),MUTATE=sram)
	$(call reset_build,$(SCAN_RESET)/bad,$(SCAN_RESET)/bad/zs_part)
	! $(SCAN_RESET)/bad/obj/reset +bins=8 > $(SCAN_RESET)/bad/reset.log 2>&1
	grep -E "FAIL" $(SCAN_RESET)/bad/reset.log
	test "$$(grep -cE '^[a-z ]+ FAIL  ' $(SCAN_RESET)/bad/reset.log)" -eq 1
	grep -qE '^sram enables +FAIL  ' $(SCAN_RESET)/bad/reset.log
	@echo "scan reset: the damaged partition fails on the macro enables, as it must"

# own checks
# what sign-off leaves out: unknown control outputs after either reset, the ADC and stream latencies,
# the partition's utilization against the floorplan's target and the spacing beside wide TopMetal2 at
# the top. Each is also run once on a damaged input (MUTATE), which must fail for the reason shown.
OWN_OUT = build/own_checks
OWN_OPENROAD = openroad -exit -no_init -threads 1
OWN_PYTHON = $(or $(PYTHON_EXE),$(error PYTHON_EXE is not set))
UTIL_DB ?= $(PART)/place.odb
DESIGN_JSON ?= design.json
TM2_DB ?= $(CORE)/pdn.odb

.PHONY: check-own check-xprop check-latency check-util check-tm2 check-own-bad

check-own: check-xprop check-latency check-util check-tm2 check-own-bad
	@echo "check-own: all steps passed"

check-xprop:
	DESIGN=$(DESIGN_JSON) scripts/check_xprop.sh

check-latency:
	DESIGN=$(DESIGN_JSON) $(OWN_PYTHON) scripts/check_latency.py

check-util:
	IN=$(UTIL_DB) $(OWN_OPENROAD) scripts/check_utilization.tcl

check-tm2:
	$(OWN_PYTHON) scripts/check_tm2_spacing.py $(TM2_DB)

check-own-bad:
	@mkdir -p $(OWN_OUT)
	! DESIGN=$(DESIGN_JSON) MUTATE=reset scripts/check_xprop.sh > $(OWN_OUT)/xprop_damaged.log 2>&1
	grep -m 3 "FAIL: .*pready is x" $(OWN_OUT)/xprop_damaged.log
	! DESIGN=$(DESIGN_JSON) MUTATE=stages $(OWN_PYTHON) scripts/check_latency.py > $(OWN_OUT)/latency_damaged.log 2>&1
	grep "^FAIL: adc latency differs" $(OWN_OUT)/latency_damaged.log
	grep "^FAIL: stream latency of u_part1" $(OWN_OUT)/latency_damaged.log
	grep "^FAIL: calibration latency" $(OWN_OUT)/latency_damaged.log
	! IN=$(UTIL_DB) MUTATE=cells $(OWN_OPENROAD) scripts/check_utilization.tcl > $(OWN_OUT)/util_damaged.log 2>&1
	grep "^FAIL: utilization" $(OWN_OUT)/util_damaged.log
	! MUTATE=strap $(OWN_PYTHON) scripts/check_tm2_spacing.py $(TM2_DB) > $(OWN_OUT)/tm2_damaged.log 2>&1
	grep "^FAIL: .* gap at" $(OWN_OUT)/tm2_damaged.log
	printf '\000\006\000\002\002\130' > $(OWN_OUT)/header_only.gds
	! python3 scripts/gds_undate.py $(OWN_OUT)/header_only.gds > $(OWN_OUT)/gds_undate_damaged.log 2>&1
	grep "^FAIL: .*no ENDLIB record" $(OWN_OUT)/gds_undate_damaged.log

# equivalence proofs of two of the top's surviving mutants, which the mutants check leaves undecided:
# the capture index bit that only the other arm of its register uses, on the capture-pedestal-filter
# scope with every input free, and the pool SRAM read enable held at 1, on the readout-pool scope with
# test_mode at 0 as in functional mode. Five inputs must fail: the index bit changed where it is used, an
# unknown value where the pedestal read data is 0, the read enable held at 0, a changed byte mask of the pool's
# write port, and the read enable held at 1 with test_mode free.
PROOFS_OUT = build/own_checks/mutant_proofs
MUTANT_PROOFS = capture_index_hold pool_read_enable

.PHONY: mutant-proofs mutant-proofs-bad

mutant-proofs: mutant-proofs-bad
	@mkdir -p $(PROOFS_OUT)
	for case in $(MUTANT_PROOFS); do scripts/prove_mutant.sh $$case $(PROOFS_OUT) || exit 1; done

mutant-proofs-bad:
	@mkdir -p $(PROOFS_OUT)/damaged
	! scripts/prove_mutant.sh capture_index_load $(PROOFS_OUT)/damaged > $(PROOFS_OUT)/damaged/capture_index_load.log 2>&1
	grep "^FAIL: capture_index_load changes an output" $(PROOFS_OUT)/damaged/capture_index_load.log
	! scripts/prove_mutant.sh capture_rdata_unknown $(PROOFS_OUT)/damaged > $(PROOFS_OUT)/damaged/capture_rdata_unknown.log 2>&1
	grep "^FAIL: capture_rdata_unknown changes an output" $(PROOFS_OUT)/damaged/capture_rdata_unknown.log
	! scripts/prove_mutant.sh pool_write_mask $(PROOFS_OUT)/damaged > $(PROOFS_OUT)/damaged/pool_write_mask.log 2>&1
	grep "^FAIL: pool_write_mask changes an output" $(PROOFS_OUT)/damaged/pool_write_mask.log
	! scripts/prove_mutant.sh pool_read_never $(PROOFS_OUT)/damaged > $(PROOFS_OUT)/damaged/pool_read_never.log 2>&1
	grep "^FAIL: pool_read_never changes an output" $(PROOFS_OUT)/damaged/pool_read_never.log
	! FREE_TEST_MODE=1 scripts/prove_mutant.sh pool_read_enable $(PROOFS_OUT)/damaged > $(PROOFS_OUT)/damaged/pool_test_mode.log 2>&1
	grep "^FAIL: pool_read_enable changes an output" $(PROOFS_OUT)/damaged/pool_test_mode.log

# spare cells of both levels on their final databases: every group complete, tied and open, and the
# distance bound met, with a table and a map of each level for the run record. A copy with one spare
# removed and one with a floating spare input must fail.
SPARES_OUT = build/own_checks/spares
SPARES_PART_DB ?= $(PART)/final.odb
SPARES_CORE_DB ?= $(CORE)/final.odb

.PHONY: check-spares check-spares-bad
check-spares:
	@mkdir -p $(SPARES_OUT)
	LEVEL=zs_part IN=$(SPARES_PART_DB) OUT=$(SPARES_OUT) $(OWN_OPENROAD) scripts/check_spares.tcl
	LEVEL=zs_core IN=$(SPARES_CORE_DB) OUT=$(SPARES_OUT) $(OWN_OPENROAD) scripts/check_spares.tcl
	$(OWN_PYTHON) scripts/layout_png.py --spares --width 600 $(SPARES_PART_DB) $(SPARES_OUT)/spares_zs_part.png
	$(OWN_PYTHON) scripts/layout_png.py --spares --width 1200 $(SPARES_CORE_DB) $(SPARES_OUT)/spares_zs_core.png

check-spares-bad:
	@mkdir -p $(SPARES_OUT)/damaged
	! LEVEL=zs_part IN=$(SPARES_PART_DB) OUT=$(SPARES_OUT)/damaged MUTATE=removed $(OWN_OPENROAD) \
	  scripts/check_spares.tcl > $(SPARES_OUT)/damaged/removed.log 2>&1
	grep "^FAIL: group .*: flop missing" $(SPARES_OUT)/damaged/removed.log
	! LEVEL=zs_core IN=$(SPARES_CORE_DB) OUT=$(SPARES_OUT)/damaged MUTATE=floating $(OWN_OPENROAD) \
	  scripts/check_spares.tcl > $(SPARES_OUT)/damaged/floating.log 2>&1
	grep "^FAIL: group .*: mux/S floating" $(SPARES_OUT)/damaged/floating.log

# the top's layout with the register stations of the long buses in colour
STATIONS_PNG ?= runs/zs_core_stations.png

.PHONY: picture-stations
picture-stations:
	$(OWN_PYTHON) scripts/layout_png.py --stations $(CORE)/final.odb $(STATIONS_PNG)

# stricter antenna deck on both levels' final GDS, from the kit's deck at run time. The partition
# without its antenna diodes must fail it.
ANTENNA_OUT = build/antenna_strict

.PHONY: antenna-strict antenna-strict-bad
antenna-strict:
	PART_GDS=$(PART)/final.gds CORE_GDS=$(CORE)/final.gds $(OWN_PYTHON) scripts/antenna_strict.py

antenna-strict-bad:
	@mkdir -p $(ANTENNA_OUT)
	! PART_GDS=$(PART)/final.gds CORE_GDS=$(CORE)/final.gds MUTATE=no_diodes $(OWN_PYTHON) scripts/antenna_strict.py \
	  > $(ANTENNA_OUT)/no_diodes.log 2>&1
	grep "^mutate:" $(ANTENNA_OUT)/no_diodes.log
	grep "^FAIL: zs_part: [1-9][0-9]* nets over 200" $(ANTENNA_OUT)/no_diodes.log

# flat timing of both levels and the bus plan
# FLAT_INPUTS=routed reads the sign-off runs of both levels. FLAT_INPUTS=placed writes netlists and
# placement estimates of the wires from the placed databases, for development only.
FLAT_INPUTS ?= routed
FLAT = build/flat_timing
FLAT_OUT = $(FLAT)/$(FLAT_INPUTS)
FLAT_STA = sta -no_init -no_splash -threads 2 -exit
FLAT_OPENROAD = openroad -exit -no_splash -threads 2
PART_SIGNOFF ?= build/signoff/zs_part
CORE_SIGNOFF ?= build/signoff/zs_core

ifeq ($(FLAT_INPUTS),placed)
BUS_DB = $(CORE)/place.odb
flat_netlists = PART_NETLIST=$(FLAT_OUT)/zs_part.v CORE_NETLIST=$(FLAT_OUT)/zs_core.v \
  PART_SPEF=$(FLAT_OUT)/zs_part.spef CORE_SPEF=$(FLAT_OUT)/zs_core.spef
else
BUS_DB = $(CORE)/final.odb
flat_netlists = PART_NETLIST=$(PART_SIGNOFF)/layout/final.v CORE_NETLIST=$(CORE_SIGNOFF)/layout/final.v \
  PART_SPEF=$(PART_SIGNOFF)/parasitics/$$(corner_name $$corner).spef \
  CORE_SPEF=$(CORE_SIGNOFF)/parasitics/$$(corner_name $$corner).spef
endif

define flat_export
foreach library $$::env(LIBS) { read_liberty $$library }
read_db $$::env(DB)
source $$::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement -spef_file $$::env(SPEF)
write_verilog $$::env(NETLIST)
endef
export flat_export

.PHONY: flat-timing flat-export bus-plan flat-damaged

# the placed databases are taken as they stand
flat-export:
ifeq ($(FLAT_INPUTS),placed)
	@mkdir -p $(FLAT_OUT)
	@for level in zs_part zs_core; do \
	  test -f build/$$level/place.odb || { echo "build/$$level/place.odb is missing"; exit 1; }; \
	  libs="$(STA_LIBS)"; [ $$level = zs_core ] && libs="$$libs $(PART)/zs_part_slow.lib"; \
	  printf '%s\n' "$$flat_export" | LIBS="$$libs" DB=build/$$level/place.odb NETLIST=$(FLAT_OUT)/$$level.v \
	    SPEF=$(FLAT_OUT)/$$level.spef $(FLAT_OPENROAD) /dev/stdin > $(FLAT_OUT)/export_$$level.log 2>&1 || exit 1; \
	done
	@echo "flat: netlists and estimated parasitics of the placed databases in $(FLAT_OUT)"
endif

flat-timing: flat-export
	@mkdir -p $(FLAT_OUT)
	@corner_name() { case $$1 in slow) echo slow_1p08V_125C;; fast) echo fast_1p32V_m40C;; esac; }; \
	status=0; for mode in func shift; do for corner in slow fast; do \
	  $(flat_netlists) MODE=$$mode CORNER=$$corner INPUTS=$(FLAT_INPUTS) OUT=$(FLAT_OUT) \
	    $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_OUT)/flat_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -v "^Warning" $(FLAT_OUT)/flat_$${mode}_$$corner.log; \
	done; done; exit $$status

# the bus plan writes doc/bus_plan.rst and then fails on any difference from the Long buses plan
# BUS_RUN names the run that built the databases in the document
BUS_RUN ?=
bus-plan: flat-timing
	@test -f $(BUS_DB) || { echo "$(BUS_DB) is missing"; exit 1; }
	DB=$(BUS_DB) INPUTS=$(FLAT_INPUTS) OUT=$(FLAT_OUT) $(FLAT_OPENROAD) scripts/bus_plan.tcl > $(FLAT_OUT)/bus_plan.log 2>&1 \
	  || { grep -v "^\[" $(FLAT_OUT)/bus_plan.log | tail -20; exit 1; }
	python3 scripts/bus_plan.py --inputs $(FLAT_INPUTS) --database $(BUS_DB) --trace $(FLAT_OUT) --timing $(FLAT_OUT) \
	  --command "make bus-plan FLAT_INPUTS=$(FLAT_INPUTS)$(if $(BUS_RUN), BUS_RUN=$(BUS_RUN))" --run "$(BUS_RUN)" \
	  --output doc/bus_plan.rst

# each must fail on a damaged input: the top linked without the partition, a cut bus, a plan with a
# station moved far from its registers, and budgets with a top share below the routed top path, the last
# two with the traces and timing of make bus-plan
flat-damaged: flat-export
	@mkdir -p $(FLAT)/damaged
	corner_name() { echo slow_1p08V_125C; }; corner=slow; ! $(flat_netlists) MODE=func CORNER=slow INPUTS=$(FLAT_INPUTS) OUT=$(FLAT)/damaged MUTATE=unlinked \
	  $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT)/damaged/flat_unlinked.log 2>&1
	grep "^MISS" $(FLAT)/damaged/flat_unlinked.log | head -5
	! DB=$(BUS_DB) INPUTS=$(FLAT_INPUTS) OUT=$(FLAT)/damaged MUTATE=cut $(FLAT_OPENROAD) scripts/bus_plan.tcl \
	  > $(FLAT)/damaged/bus_cut.log 2>&1
	grep "^FAIL" $(FLAT)/damaged/bus_cut.log
	! python3 scripts/bus_plan.py --inputs $(FLAT_INPUTS) --database $(BUS_DB) --trace $(FLAT_OUT) --timing $(FLAT_OUT) \
	  --command "make flat-damaged FLAT_INPUTS=$(FLAT_INPUTS)" --plan tests/cases/long_buses_moved.rst \
	  --output $(FLAT)/damaged/bus_plan.rst > $(FLAT)/damaged/bus_moved.log 2>&1
	grep -E "^FAIL: station mid-strip \(calibration pass-through\): ([0-9]+) of \1 registers outside" $(FLAT)/damaged/bus_moved.log
	! python3 scripts/bus_plan.py --inputs $(FLAT_INPUTS) --database $(BUS_DB) --trace $(FLAT_OUT) --timing $(FLAT_OUT) \
	  --command "make flat-damaged FLAT_INPUTS=$(FLAT_INPUTS)" --budgets tests/cases/budgets_tight.rst \
	  --output $(FLAT)/damaged/bus_plan_budgets.rst > $(FLAT)/damaged/bus_budgets.log 2>&1
	grep -E "^FAIL: budget stream_data, stream_valid in func: top part [0-9.]+ ns over the top share of 3.00 ns" \
	  $(FLAT)/damaged/bus_budgets.log

# sign-off of record
# both levels from their RTL to GDS, the sign-off command on each (the partition first, since the top's
# levels check reads its run), then the project's own scripts on the routed databases and the hand-off
# views. Each step is a make of its own, since the partition's views are taken from the routed partition
# only where it exists when make starts. Every step runs, and the target fails at the end if any of them
# failed. SIGNOFF_FLAGS=--record writes the figures of both runs to runs/signoff.csv.
SIGNOFF_RUN = signoff run -j 8
SIGNOFF_OUT = build/signoff

.PHONY: signoff signoff-part signoff-core signoff-scripts handoff

# the partition's sign-off runs beside the top's build, and the own scripts that read only the layout beside
# the top's sign-off. Both sign-off runs are started by the command itself, since two makes that check the
# same stamps at once can each take the other's half-written stamp as a change (route_9 rebuilt the
# partition's views twice at once that way). The own scripts write their output to build/signoff_logs.
# Each level's views come ahead of its sign-off, which compares them with the committed ones.
SIGNOFF_LOGS = build/signoff_logs

signoff:
	@failed=""; mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/*.log; \
	for step in finish-part abstract-part views-part; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	{ $(SIGNOFF_RUN) $(PART_TOML) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/zs_part || echo "failed: signoff-part"; } \
	  > $(SIGNOFF_LOGS)/part.log 2>&1 & part=$$!; \
	for step in finish-core views-core; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	{ $(MAKE) --no-print-directory signoff-scripts-layout || echo "failed: signoff-scripts-layout"; } \
	  > $(SIGNOFF_LOGS)/scripts.log 2>&1 & \
	wait $$part; echo "== zs_part sign-off"; cat $(SIGNOFF_LOGS)/part.log; \
	$(SIGNOFF_RUN) $(CORE_TOML) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/zs_core || failed="$$failed signoff-core"; \
	for step in signoff-scripts-flat handoff check-abstract; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	wait; \
	echo "== own scripts on the layout"; cat $(SIGNOFF_LOGS)/scripts.log; \
	for log in part scripts; do \
	  failed="$$failed$$(grep '^failed: ' $(SIGNOFF_LOGS)/$$log.log | sed 's/^failed:/ /' | tr -d '\n')"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: all steps passed"

PART_TOML ?= signoff/zs_part.toml
CORE_TOML ?= signoff/zs_core.toml

signoff-part: finish-part abstract-part
	$(SIGNOFF_RUN) $(PART_TOML) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/zs_part

signoff-core: finish-part abstract-part finish-core
	@test -f $(SIGNOFF_OUT)/zs_part/report.json || { echo "run make signoff-part first: the levels check reads it"; exit 1; }
	$(SIGNOFF_RUN) $(CORE_TOML) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/zs_core

# the own scripts on the routed databases, in three groups side by side, each with its log, shown when all
# have ended; then those that read the sign-off runs' parasitics
.PHONY: signoff-scripts-layout signoff-scripts-flat

signoff-scripts: signoff-scripts-layout signoff-scripts-flat

signoff-scripts-layout: finish-part finish-core $(FLUSH)/cells.v
	@mkdir -p $(SIGNOFF_LOGS); failed=""; \
	{ $(MAKE) --no-print-directory check-own UTIL_DB=$(PART)/final.odb TM2_DB=$(CORE)/final.odb || echo "failed: check-own"; \
	  $(MAKE) --no-print-directory scan-flush SCAN_PART_DB=$(PART)/final.odb SCAN_CORE_DB=$(CORE)/final.odb || echo "failed: scan-flush"; \
	  $(MAKE) --no-print-directory check-spares check-spares-bad || echo "failed: check-spares"; \
	  $(MAKE) --no-print-directory clock-skew-core clock-skew-core-bad || echo "failed: clock-skew"; \
	  $(MAKE) --no-print-directory lef-antenna-bad || echo "failed: lef-antenna-bad"; } > $(SIGNOFF_LOGS)/scripts_checks.log 2>&1 & \
	{ $(MAKE) --no-print-directory scan-reset-gates scan-reset-gates-bad || echo "failed: scan-reset"; } \
	  > $(SIGNOFF_LOGS)/scripts_reset.log 2>&1 & \
	{ $(MAKE) --no-print-directory antenna-strict antenna-strict-bad || echo "failed: antenna-strict"; } \
	  > $(SIGNOFF_LOGS)/scripts_antenna.log 2>&1 & \
	wait; \
	for group in checks reset antenna; do \
	  echo "== signoff-scripts: $$group"; cat $(SIGNOFF_LOGS)/scripts_$$group.log; \
	  failed="$$failed$$(grep '^failed: ' $(SIGNOFF_LOGS)/scripts_$$group.log | sed 's/^failed:/ /' | tr -d '\n')"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-scripts-layout: failed:$$failed"; exit 1; fi; \
	echo "signoff-scripts-layout: all passed"

signoff-scripts-flat: finish-part finish-core
	@failed=""; \
	$(MAKE) --no-print-directory bus-plan FLAT_INPUTS=routed || failed="$$failed bus-plan"; \
	$(MAKE) --no-print-directory flat-damaged FLAT_INPUTS=routed || failed="$$failed flat-damaged"; \
	if [ -n "$$failed" ]; then echo "signoff-scripts-flat: failed:$$failed"; exit 1; fi; \
	echo "signoff-scripts-flat: all passed"

# hand-off views for chip integration, from the routed databases and the sign-off runs of both levels
# GDS, LEF, Liberty at each corner, netlist, the sign-off run's SPEF at each corner and an SDC for each
# mode and corner that stands alone. Every view is made afresh, and the manifest lists them all.
HANDOFF = build/handoff
HANDOFF_VIEWS = build/views
HANDOFF_LOGS = build/handoff_logs
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
HANDOFF_SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
HANDOFF_STA = sta -no_init -no_splash -threads 2 -exit
VIEWS = views

# corner names of the kit: the SRAMs have no fast view at -40 C and take the one at -55 C
corner_names = full() { case $$1 in slow) echo slow_1p08V_125C;; typ) echo typ_1p20V_25C;; fast) echo fast_1p32V_m40C;; \
  *) echo "no corner $$1" >&2; return 1;; esac; }; \
  sram() { case $$1 in fast) echo fast_1p32V_m55C;; *) full $$1;; esac; }; \
  kit_libs() { echo $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$$(full $$1).lib; \
    for macro in $(HANDOFF_SRAMS); do echo $(SRAM_LIBS)/$${macro}_$$(sram $$1).lib; done; }

# marks a Liberty view as generated in its own comment attribute
comma := ,
liberty_mark = sed '1,/^ *comment *: "";/s/^\( *comment *:\) "";/\1 "generated by make views: $(1)";/' $(2) > $(3) && \
  grep -q 'generated by make views' $(3) || { echo "$(3) has no comment line"; exit 1; }

# LEF and Liberty of both levels, which sign-off compares with the committed ones, so they are made
# before it, from the routed databases and the flow's parasitics. The top's timing views are written
# like the partition's.
.PHONY: views views-part views-core handoff handoff-timing handoff-timing-bad handoff-views handoff-manifest

views: views-part views-core

# the partition's alone, so that its sign-off can start while the top is built
views-part: finish-part abstract-part
	rm -rf $(HANDOFF_VIEWS)/zs_part
	mkdir -p $(HANDOFF_VIEWS)/zs_part
	{ echo "# generated by make views: abstract of the routed zs_part with the antenna areas of its pins"; \
	  cat $(PART)/zs_part.lef; } > $(HANDOFF_VIEWS)/zs_part/zs_part.lef
	@for corner in $(HANDOFF_CORNERS); do \
	  $(call liberty_mark,timing model of the routed zs_part$(comma) '$$corner' corner,$(PART)/zs_part_$$corner.lib,$(HANDOFF_VIEWS)/zs_part/zs_part_$$corner.lib); \
	done

views-core: finish-part abstract-part finish-core
	rm -rf $(HANDOFF_VIEWS)/zs_core $(HANDOFF_LOGS)/views
	mkdir -p $(HANDOFF_VIEWS)/zs_core $(HANDOFF_LOGS)/views
	printf '%s\n' "$$core_abstract" | IN=$(CORE)/final.odb OUT=$(HANDOFF_LOGS)/views/zs_core.lef \
	  openroad -exit -no_init -threads 2 /dev/stdin > $(HANDOFF_LOGS)/views/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/views/abstract.log; exit 1; }
	DB=$(CORE)/final.odb PART_LEF=$(PART)/zs_part.lef OUT=$(HANDOFF_LOGS)/views/zs_core_antenna.tsv $(LEF_ANTENNA) \
	  scripts/lef_antenna.tcl > $(HANDOFF_LOGS)/views/lef_antenna.log 2>&1 || { tail -5 $(HANDOFF_LOGS)/views/lef_antenna.log; exit 1; }
	python3 scripts/lef_antenna.py --lef $(HANDOFF_LOGS)/views/zs_core.lef --table $(HANDOFF_LOGS)/views/zs_core_antenna.tsv \
	  --output $(HANDOFF_LOGS)/views/zs_core_antenna.lef
	{ echo "# generated by make views: abstract of the routed zs_core with the antenna areas of its pins"; \
	  cat $(HANDOFF_LOGS)/views/zs_core_antenna.lef; } > $(HANDOFF_VIEWS)/zs_core/zs_core.lef
	sed '/^set_driving_cell/d' constraints/zs_core_flow.sdc > $(HANDOFF_LOGS)/views/model.sdc
	@$(corner_names); for corner in $(HANDOFF_CORNERS); do \
	  printf '%s\n' "$$core_model" | LIBS="$$(kit_libs $$corner) $(PART)/zs_part_$$corner.lib" IN=$(CORE)/final.odb \
	    SDC=$(HANDOFF_LOGS)/views/model.sdc SPEF=$(CORE)/final_$$corner.spef CORNER=$$corner \
	    OUT=$(HANDOFF_LOGS)/views/zs_core_$$corner.lib openroad -exit -no_init -threads 2 /dev/stdin \
	    > $(HANDOFF_LOGS)/views/model_$$corner.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/views/model_$$corner.log; exit 1; }; \
	  grep -q 'cell ("zs_core")' $(HANDOFF_LOGS)/views/zs_core_$$corner.lib || { echo "no zs_core cell in the $$corner view"; exit 1; }; \
	  $(call liberty_mark,timing model of the routed zs_core$(comma) '$$corner' corner,$(HANDOFF_LOGS)/views/zs_core_$$corner.lib,$(HANDOFF_VIEWS)/zs_core/zs_core_$$corner.lib); \
	done
	@echo "views: LEF and Liberty of both levels in $(HANDOFF_VIEWS)"

handoff: views
	@$(corner_names); for level in zs_part zs_core; do for corner in $(HANDOFF_CORNERS); do \
	  test -f $(SIGNOFF_OUT)/$$level/parasitics/$$(full $$corner).spef \
	    || { echo "$(SIGNOFF_OUT)/$$level/parasitics/$$(full $$corner).spef is missing: make signoff-part signoff-core"; exit 1; }; \
	done; done
	rm -rf $(HANDOFF) $(HANDOFF_LOGS)/sdc
	mkdir -p $(HANDOFF)/zs_part $(HANDOFF)/zs_core $(HANDOFF_LOGS)/sdc
	@$(corner_names); for level in zs_part zs_core; do \
	  cp $(HANDOFF_VIEWS)/$$level/* $(HANDOFF)/$$level/; \
	  folder=$$([ $$level = zs_part ] && echo $(PART) || echo $(CORE)); \
	  cp $$folder/final.gds $(HANDOFF)/$$level/$$level.gds; \
	  cp $$folder/final.v $(HANDOFF)/$$level/$$level.v; \
	  for corner in $(HANDOFF_CORNERS); do \
	    sed 's/^\*DATE .*/*DATE ""/' $(SIGNOFF_OUT)/$$level/parasitics/$$(full $$corner).spef \
	      > $(HANDOFF)/$$level/$${level}_$$corner.spef; \
	  done; \
	done

# constraints that stand alone, one file a mode and corner
	@$(corner_names); for level in zs_part zs_core; do for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  libs="$$(kit_libs $$corner)"; [ $$level = zs_core ] && libs="$$libs $(HANDOFF)/zs_part/zs_part_$$corner.lib"; \
	  LEVEL=$$level CORNER=$$corner SDC=constraints/$${level}_$$mode.sdc LIBS="$$libs" \
	    NETLIST=$(HANDOFF)/$$level/$$level.v SPEF=$(HANDOFF)/$$level/$${level}_$$corner.spef \
	    OUT=$(HANDOFF)/$$level/$${level}_$${mode}_$$corner.sdc $(HANDOFF_STA) scripts/handoff_sdc.tcl \
	    > $(HANDOFF_LOGS)/sdc/$${level}_$${mode}_$$corner.log 2>&1 \
	    || { grep -v "^Warning" $(HANDOFF_LOGS)/sdc/$${level}_$${mode}_$$corner.log | tail -5; exit 1; }; \
	  grep "^wrote" $(HANDOFF_LOGS)/sdc/$${level}_$${mode}_$$corner.log; \
	done; done; done

# manifest
	@cd $(HANDOFF) && { echo "# generated by make handoff: every hand-off file under build/handoff, its size in bytes and SHA-256"; \
	  for file in $$(find zs_part zs_core -type f | sort); do \
	    printf '%s\t%s\t%s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); \
	  done; } > manifest.tsv
	@echo "handoff: $$(grep -vc '^#' $(HANDOFF)/manifest.tsv) files listed in $(HANDOFF)/manifest.tsv"
	@$(MAKE) --no-print-directory handoff-timing pin-table

# the top's LEF abstract
define core_abstract
read_db $$::env(IN)
write_abstract_lef -bloat_occupied_layers $$::env(OUT)
endef
export core_abstract

# antenna areas of the LEF views
# the case pins of the partition must be annotated, and every damage refused: a table written without the
# libraries' areas, a pin left out of the table, a row of a pin that the LEF lacks, an unparsed line in
# the table and in the LEF, and a LEF that already carries the areas
LEF_ANTENNA = openroad -exit -no_init -threads 1
LEF_ANTENNA_CASE = tests/cases/lef_antenna
LEF_ANTENNA_CHECK = $(HANDOFF_CHECK)/lef_antenna
lef_antenna_refused = ! python3 scripts/lef_antenna.py --lef $(2) --table $(3) --output $(LEF_ANTENNA_CHECK)/$(1).lef \
	  > $(LEF_ANTENNA_CHECK)/$(1).log 2>&1 && grep "^FAIL: $(4)" $(LEF_ANTENNA_CHECK)/$(1).log \
	  && test ! -f $(LEF_ANTENNA_CHECK)/$(1).lef

.PHONY: lef-antenna-bad
lef-antenna-bad:
	@test -f $(PART)/final.odb || { echo "$(PART)/final.odb is missing: make finish-part"; exit 1; }
	rm -rf $(LEF_ANTENNA_CHECK)
	mkdir -p $(LEF_ANTENNA_CHECK)
	python3 scripts/lef_antenna.py --lef $(LEF_ANTENNA_CASE).lef --table $(LEF_ANTENNA_CASE).tsv \
	  --output $(LEF_ANTENNA_CHECK)/case.lef
	DB=$(PART)/final.odb OUT=$(LEF_ANTENNA_CHECK)/no_gates.tsv MUTATE=no_gates $(LEF_ANTENNA) scripts/lef_antenna.tcl \
	  > $(LEF_ANTENNA_CHECK)/no_gates_table.log 2>&1 || { tail -5 $(LEF_ANTENNA_CHECK)/no_gates_table.log; exit 1; }
	grep "^mutate:" $(LEF_ANTENNA_CHECK)/no_gates_table.log
	$(call lef_antenna_refused,no_gates,$(LEF_ANTENNA_CASE).lef,$(LEF_ANTENNA_CHECK)/no_gates.tsv,.* no gate or diffusion area)
	grep -v "^stream_valid" $(LEF_ANTENNA_CASE).tsv > $(LEF_ANTENNA_CHECK)/missing_pin.tsv
	$(call lef_antenna_refused,missing_pin,$(LEF_ANTENNA_CASE).lef,$(LEF_ANTENNA_CHECK)/missing_pin.tsv,pin stream_valid of the LEF is not in the table)
	{ cat $(LEF_ANTENNA_CASE).tsv; printf 'stream_ready\tINPUT\t1\t%s\tMetal2\t0.18070\n' gate diff; } \
	  > $(LEF_ANTENNA_CHECK)/extra_pin.tsv
	$(call lef_antenna_refused,extra_pin,$(LEF_ANTENNA_CASE).lef,$(LEF_ANTENNA_CHECK)/extra_pin.tsv,pins of the table that the LEF lacks: stream_ready)
	sed '/^clk\tINPUT\t2\tgate/s/\t/ /' $(LEF_ANTENNA_CASE).tsv > $(LEF_ANTENNA_CHECK)/unparsed.tsv
	$(call lef_antenna_refused,unparsed,$(LEF_ANTENNA_CASE).lef,$(LEF_ANTENNA_CHECK)/unparsed.tsv,.* unparsed line 'clk INPUT)
	sed '0,/USE SIGNAL ;/s/USE SIGNAL ;/USE SIGNAL/' $(LEF_ANTENNA_CASE).lef > $(LEF_ANTENNA_CHECK)/damaged.lef
	$(call lef_antenna_refused,unparsed_lef,$(LEF_ANTENNA_CHECK)/damaged.lef,$(LEF_ANTENNA_CASE).tsv,.* unparsed line 'USE SIGNAL')
	$(call lef_antenna_refused,annotated,$(LEF_ANTENNA_CHECK)/case.lef,$(LEF_ANTENNA_CASE).tsv,.* already carries antenna areas)
	@echo "lef-antenna-bad: the case pins annotated, and all six damages refused"

# the top's timing view of one corner, in a session of its own, since with several corners loaded a
# view takes the slow corner's delays. It is written from the flow constraints less the drivers, which
# write_timing_model would count into every arc, as the partition's views are, with the sign-off run's
# parasitics of that corner and the partition's view of the same corner.
define core_model
foreach library $$::env(LIBS) { read_liberty $$library }
read_db $$::env(IN)
set ::clock_tree_built 1
read_sdc $$::env(SDC)
set_propagated_clock [all_clocks]
read_spef $$::env(SPEF)
write_timing_model -library_name zs_core_$$::env(CORNER) $$::env(OUT)
endef
export core_model

# both levels timed from the hand-off files alone in plain OpenSTA, each mode and corner, and compared
# with their sign-off runs within 10 ps. The top reads the partition by its Liberty view, as its sign-off
# does. Linked flat with the partition's netlist and SPEF, it sees paths that neither sign-off run
# times, so there each slack must only be met.
HANDOFF_CHECK = build/handoff_check
HANDOFF_TOLERANCE = 0.010
handoff_timing = $(corner_names); status=0; for mode in $(2); do for corner in $(HANDOFF_CORNERS); do \
	  LIBS="$$(kit_libs $$corner) $(HANDOFF)/zs_part/zs_part_$$corner.lib" TOP=zs_core NETLISTS=$(HANDOFF)/zs_core/zs_core.v \
	    SPEF=$(HANDOFF)/zs_core/zs_core_$$corner.spef SDC=$(1)/zs_core_$${mode}_$$corner.sdc LABEL=model_$${mode}_$$corner \
	    $(HANDOFF_STA) scripts/handoff_timing.tcl > $(3)/model_$${mode}_$$corner.log 2>&1 || status=1; \
	  [ -z "$(4)" ] || { INSERTION=1 LIBS="$$(kit_libs $$corner)" TOP=zs_core NETLISTS="$(HANDOFF)/zs_part/zs_part.v $(HANDOFF)/zs_core/zs_core.v" \
	    SPEF=$(HANDOFF)/zs_core/zs_core_$$corner.spef PART_SPEF=$(HANDOFF)/zs_part/zs_part_$$corner.spef \
	    SDC=$(1)/zs_core_$${mode}_$$corner.sdc LABEL=flat_$${mode}_$$corner \
	    $(HANDOFF_STA) scripts/handoff_timing.tcl > $(3)/flat_$${mode}_$$corner.log 2>&1 || status=1; \
	  LIBS="$$(kit_libs $$corner)" TOP=zs_part NETLISTS=$(HANDOFF)/zs_part/zs_part.v \
	    SPEF=$(HANDOFF)/zs_part/zs_part_$$corner.spef SDC=$(HANDOFF)/zs_part/zs_part_$${mode}_$$corner.sdc \
	    LABEL=part_$${mode}_$$corner $(HANDOFF_STA) scripts/handoff_timing.tcl > $(3)/part_$${mode}_$$corner.log 2>&1 || status=1; }; \
	done; done; \
	python3 scripts/check_handoff_timing.py --report zs_core=$(SIGNOFF_OUT)/zs_core/report.json \
	  --report zs_part=$(SIGNOFF_OUT)/zs_part/report.json --tolerance $(HANDOFF_TOLERANCE) $(3)/*.log && [ $$status = 0 ]

handoff-timing: handoff-timing-bad
	@rm -rf $(HANDOFF_CHECK)/good && mkdir -p $(HANDOFF_CHECK)/good
	@echo "handoff-timing: the top and the partition in plain OpenSTA from the hand-off files, logs in $(HANDOFF_CHECK)/good"
	@$(call handoff_timing,$(HANDOFF)/zs_core,$(HANDOFF_MODES),$(HANDOFF_CHECK)/good,all)

# must fail: a copy whose clk input delays at -min lack the clock arrival, as if the budgets had been
# taken from the mode's own SDC
handoff-timing-bad:
	@rm -rf $(HANDOFF_CHECK)/damaged && mkdir -p $(HANDOFF_CHECK)/damaged
	@for corner in $(HANDOFF_CORNERS); do \
	  sed -E 's/^(set_input_delay -clock clk -min) [-0-9.]+ /\1 0.0 /' $(HANDOFF)/zs_core/zs_core_func_$$corner.sdc \
	    > $(HANDOFF_CHECK)/damaged/zs_core_func_$$corner.sdc; \
	done
	@echo "handoff-timing-bad: the top's func constraints with damaged hold delays, which must fail"
	@! { $(call handoff_timing,$(HANDOFF_CHECK)/damaged,func,$(HANDOFF_CHECK)/damaged,); } > $(HANDOFF_CHECK)/damaged.log 2>&1
	grep "MISMATCH\|^FAIL" $(HANDOFF_CHECK)/damaged.log

# pin table of the integration notes against the top's LEF, and a copy of the LEF with one pin moved to
# another layer, which must fail
PIN_LEF = $(HANDOFF)/zs_core/zs_core.lef

.PHONY: pin-table pin-table-bad integration-notes port-cells

pin-table: pin-table-bad
	python3 scripts/pin_table.py check --lef $(PIN_LEF) --doc doc/integration.rst

pin-table-bad:
	@mkdir -p $(HANDOFF_CHECK)
	awk '/PIN link_ready/ { moved = 1 } moved && /^ *LAYER Metal2 ;/ { sub("Metal2", "Metal3"); moved = 0 } { print }' \
	  $(PIN_LEF) > $(HANDOFF_CHECK)/zs_core_moved_pin.lef
	! python3 scripts/pin_table.py check --lef $(HANDOFF_CHECK)/zs_core_moved_pin.lef --doc doc/integration.rst \
	  > $(HANDOFF_CHECK)/pin_table_damaged.log 2>&1
	grep "^DIFF\|^FAIL" $(HANDOFF_CHECK)/pin_table_damaged.log

# cells on the top's ports, for the antenna table of the integration notes
port-cells:
	DB=$(CORE)/final.odb openroad -exit -no_splash -threads 1 scripts/port_cells.tcl | grep "^ports:"

# tables of the integration and release notes from the hand-off files, their timing check, the sign-off
# runs and the scan chain reports of the named run. The generator refuses port windows whose every-corner
# column is not the intersection of the corners for an input and their union for an output.
RUN ?= route_3
WINDOWS_CASE = tests/cases/windows_intersection.rst

.PHONY: integration-notes-bad

integration-notes: handoff-timing integration-notes-bad
	python3 scripts/integration_notes.py --doc doc/integration.rst --run $(RUN) --handoff $(HANDOFF) \
	  --timing $(HANDOFF_CHECK)/good --signoff $(SIGNOFF_OUT) --limits signoff \
	  --part-chains $(PART)/reports/scan_chains.tsv --core-chains $(CORE)/reports/scan_chains.tsv \
	  --release-notes doc/release_notes.rst --spares $(SPARES_OUT)
	python3 scripts/integration_notes.py --check --doc doc/integration.rst
	$(MAKE) --no-print-directory pin-table

# the spare cell table alone, from the last make check-spares
.PHONY: integration-spares
integration-spares:
	python3 scripts/integration_notes.py --doc doc/integration.rst --run $(RUN) --spares $(SPARES_OUT)

# windows whose outputs hold the intersection of their corners, as 1.1 wrote them: must fail on every output
integration-notes-bad:
	@mkdir -p $(HANDOFF_CHECK)
	! python3 scripts/integration_notes.py --check --doc $(WINDOWS_CASE) > $(HANDOFF_CHECK)/windows_damaged.log 2>&1
	grep "^FAIL" $(HANDOFF_CHECK)/windows_damaged.log
	test "$$(grep -c '^FAIL: .* output on .*, where the union of its corners is' $(HANDOFF_CHECK)/windows_damaged.log)" -eq 7
	! grep -q "input on" $(HANDOFF_CHECK)/windows_damaged.log

# the block's abstract against release 1.2's, so that the chip floorplan and the bus plan's channels stand:
# outline, pins, their shapes, layers and order of both levels, antenna areas and obstructions aside. A copy
# of the top's LEF with one pin moved by one track must fail.
ABSTRACT_REFERENCE = views/release_1_2
ABSTRACT_CHECK = $(HANDOFF_CHECK)/abstract

.PHONY: check-abstract check-abstract-bad abstract-reference
# the reference, written once from the views of release 1.2's commit
abstract-reference:
	mkdir -p $(ABSTRACT_REFERENCE)
	for level in zs_part zs_core; do \
	  { echo "# release 1.2 (commit 7f74fbe), written by make abstract-reference: the reference of make check-abstract"; \
	    git show 7f74fbe:views/$$level/$$level.lef; } > $(ABSTRACT_REFERENCE)/$$level.lef || exit 1; \
	done

check-abstract: check-abstract-bad
	@test -d $(HANDOFF_VIEWS)/zs_part -a -d $(HANDOFF_VIEWS)/zs_core || { echo "run make views first"; exit 1; }
	python3 scripts/check_abstract.py --reference $(ABSTRACT_REFERENCE)/zs_part.lef --lef $(HANDOFF_VIEWS)/zs_part/zs_part.lef --macro zs_part
	python3 scripts/check_abstract.py --reference $(ABSTRACT_REFERENCE)/zs_core.lef --lef $(HANDOFF_VIEWS)/zs_core/zs_core.lef --macro zs_core

check-abstract-bad:
	@mkdir -p $(ABSTRACT_CHECK)
	awk '/^  PIN link_data\[5\]$$/ { moved = 1 } moved && /^ *RECT / { $$2 += 0.48; $$4 += 0.48; $$0 = "        " $$0; moved = 0 } { print }' \
	  $(ABSTRACT_REFERENCE)/zs_core.lef > $(ABSTRACT_CHECK)/zs_core_moved_pin.lef
	! python3 scripts/check_abstract.py --reference $(ABSTRACT_REFERENCE)/zs_core.lef --lef $(ABSTRACT_CHECK)/zs_core_moved_pin.lef \
	  --macro zs_core > $(ABSTRACT_CHECK)/moved_pin.log 2>&1
	cat $(ABSTRACT_CHECK)/moved_pin.log
	grep -q "^DIFF: zs_core: pin link_data\[5\]: shapes " $(ABSTRACT_CHECK)/moved_pin.log
	test "$$(grep -c '^DIFF' $(ABSTRACT_CHECK)/moved_pin.log)" -eq 1

# the committed views, taken from the last make views, and the committed manifest, from the last make
# handoff. The views are compared by sign-off, so a layout that changes them needs make views
# handoff-views and a commit ahead of its sign-off run.
handoff-views:
	@test -d $(HANDOFF_VIEWS)/zs_part -a -d $(HANDOFF_VIEWS)/zs_core || { echo "run make views first"; exit 1; }
	mkdir -p $(VIEWS)/zs_part $(VIEWS)/zs_core
	cp $(HANDOFF_VIEWS)/zs_part/* $(VIEWS)/zs_part/
	cp $(HANDOFF_VIEWS)/zs_core/* $(VIEWS)/zs_core/

handoff-manifest:
	@test -f $(HANDOFF)/manifest.tsv || { echo "run make handoff first"; exit 1; }
	cp $(HANDOFF)/manifest.tsv $(VIEWS)/manifest.tsv


# cells and utilization of both levels after synthesis, placement and finish, for the run records
.PHONY: size-figures
size-figures:
	@for level in zs_part zs_core; do for stage in synth floorplan place final; do \
	  test -f build/$$level/$$stage.odb || { echo "build/$$level/$$stage.odb is missing"; exit 1; }; \
	  LEVEL=$$level STAGE=$$stage ODB=build/$$level/$$stage.odb openroad -exit -no_init -no_splash -threads 1 \
	    scripts/size_figures.tcl | grep "^size:" || exit 1; \
	done; done

# output slew of the top's station registers on the routed database, largest first
.PHONY: station-drive
station-drive:
	LEVEL=zs_core ODB=$(CORE)/final.odb SPEF=$(CORE)/final_slow.spef openroad -exit -no_splash -threads 2 \
	  scripts/station_drive.tcl | grep "^station drive\|^ERROR"

# functional ECO on the routed databases, as release 1.2's channel mask was made
# rtl/ and tb/ stay as frozen; eco/ holds a change as patches, applied here to copies. Its sign-off
# configurations are signoff/zs_part_eco.toml and zs_core_eco.toml, with designs/zs_part_eco.json and
# designs/zs_core_eco.json for the patched sources. Release 2.0 has no ECO, so eco/ is empty.
ECO_SRC = build/eco/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources

eco-sources: $(ECO_SRC)/applied.stamp

$(ECO_SRC)/applied.stamp: $(ECO_PATCHES) $(wildcard rtl/*.v) $(wildcard tb/*.sv) FORCE
	$(call stamp)
	@if [ ! -f $(ECO_SRC)/applied ] || ! cmp -s $@ $(ECO_SRC)/applied; then \
	  rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb && mkdir -p $(ECO_SRC) && cp -r rtl tb $(ECO_SRC)/ && \
	  for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done && \
	  cp $@ $(ECO_SRC)/applied && echo "eco-sources: $(words $(ECO_PATCHES)) patches applied"; fi

# The ECO runs the frozen stage scripts unchanged, with the ECO's own, from a root of its own whose build
# folders are the ECO's, so that nothing of the frozen build is written. Its routed databases are only
# read, and nothing of the frozen build depends on the ECO.
ECO_ROOT = build/eco/root
PART_START = build/zs_part
CORE_START = build/zs_core
PART_ECO = build/zs_part_eco
CORE_ECO = build/zs_core_eco
ECO_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_LEFS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
PART_SRAM_LEFS = $(SRAM_LEFS)/RM_IHPSG13_1P_256x48_c2_bm_bist.lef $(SRAM_LEFS)/RM_IHPSG13_2P_512x16_c2_bm_bist.lef
CORE_SRAM_LEFS = $(SRAM_LEFS)/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
ECO_ROOT_FILES = $(wildcard flow/tcl/*.tcl) $(wildcard flow/eco/*.tcl) $(wildcard constraints/*.sdc) scripts/gds_undate.py
PART_ECO_VIEWS = $(PART_ECO)/zs_part.lef $(PART_ECO)/zs_part_slow.lib $(PART_ECO)/zs_part_fast.lib $(PART_ECO)/zs_part_typ.lib
PART_ECO_FINAL = $(PART_ECO)/final.odb $(PART_ECO)/final.gds $(PART_ECO)/final.v $(PART_ECO)/final_slow.spef \
  $(PART_ECO)/final_fast.spef $(PART_ECO)/final_typ.spef
CORE_ECO_FINAL = $(CORE_ECO)/final.odb $(CORE_ECO)/final.gds $(CORE_ECO)/final.v $(CORE_ECO)/final_slow.spef \
  $(CORE_ECO)/final_fast.spef $(CORE_ECO)/final_typ.spef

.PHONY: eco-root eco-part eco-part-views eco-core eco-signoff

eco-root: $(ECO_ROOT)/root.stamp

$(ECO_ROOT)/root.stamp: $(ECO_ROOT_FILES) FORCE
	$(stamp)
	rm -rf $(ECO_ROOT)/flow $(ECO_ROOT)/constraints $(ECO_ROOT)/scripts
	mkdir -p $(ECO_ROOT)/flow/tcl $(ECO_ROOT)/scripts $(ECO_ROOT)/build $(PART_ECO) $(CORE_ECO)
	cp flow/tcl/*.tcl flow/eco/*.tcl $(ECO_ROOT)/flow/tcl/
	cp -r constraints $(ECO_ROOT)/
	cp scripts/gds_undate.py $(ECO_ROOT)/scripts/
	ln -sfn ../../../zs_part_eco $(ECO_ROOT)/build/zs_part
	ln -sfn ../../../zs_core_eco $(ECO_ROOT)/build/zs_core

# $(1) level, $(2) start folder, $(3) ECO folder, $(4) configuration, $(5) RTL, $(6) macro LEFs, $(7) other
# inputs of the patch, $(8) OpenROAD
define eco_level
# synthesis of the patched RTL, with the frozen settings
$(3)/synth.stamp: $(4) $(ECO_SRC)/applied.stamp constraints/$(1)_flow.sdc $(7) FORCE
	$$(stamp)

$(3)/synth.v: $(3)/synth.stamp
	$(FLOW_MAKE) DESIGN_CONFIG=$(4) WORK_HOME=$(3) clean_synth
	$(FLOW_MAKE) DESIGN_CONFIG=$(4) WORK_HOME=$(3) VERILOG_FILES="$(addprefix $(ECO_SRC)/,$(5))" synth
	cp $(3)/results/ihp-sg13g2/$(1)/base/1_2_yosys.v $$@

# the patch from the routed netlist to the resynthesized one
$(3)/patch.stamp: $(3)/synth.v $(2)/final.odb $(2)/final.v $(2)/final.def $(2)/reports/scan_chains.tsv scripts/eco_patch.py $(7) FORCE
	$$(stamp)

$(3)/patch.tcl: $(3)/patch.stamp
	mkdir -p $(3)/reports
	python3 scripts/eco_patch.py --old $(2)/final.v --def $(2)/final.def --new $(3)/synth.v --lef $(6) \
	  --liberty $(ECO_LIBERTY) --chains $(2)/reports/scan_chains.tsv --chains-out $(3)/reports/scan_chains.tsv \
	  --tcl $$@ --report $(3)/patch.rpt

# the patch placed and routed on the routed database, then the frozen finish stage
$(3)/eco.stamp: $(3)/patch.tcl $(2)/final.odb $(ECO_ROOT)/root.stamp $(7) FORCE
	$$(stamp)

$(3)/eco.odb: $(3)/eco.stamp
	LEVEL=$(1) PATCH=$(3)/patch.tcl IN=$(2)/final.odb OUT=$$@ $(8) $(ECO_ROOT)/flow/tcl/eco.tcl

$(3)/finish.stamp: $(3)/eco.odb $(ECO_ROOT)/root.stamp $(7) FORCE
	$$(stamp)

$(3)/final.odb $(3)/final.gds $(3)/final.v $(3)/final_slow.spef $(3)/final_fast.spef $(3)/final_typ.spef &: $(3)/finish.stamp
	LEVEL=$(1) IN=$(3)/eco.odb OUT=$(3)/final.odb $(8) $(ECO_ROOT)/flow/tcl/finish.tcl
endef

ifeq ($(ECO_PASS),)
$(eval $(call eco_level,zs_part,$(PART_START),$(PART_ECO),$(PART_CONFIG),$(PART_RTL),$(PART_SRAM_LEFS),,$(PART_OPENROAD)))
$(eval $(call eco_level,zs_core,$(CORE_START),$(CORE_ECO),$(CORE_CONFIG),$(CORE_RTL),$(CORE_SRAM_LEFS) $(PART_ECO)/zs_part.lef,$(PART_ECO_VIEWS) $(PART_ECO)/final.gds,$(OPENROAD)))
endif

eco-part: $(PART_ECO)/final.odb

# the ECO'd partition's views, made by the partition's own rule on the ECO's folder
eco-part-views: eco-part
	$(MAKE) --no-print-directory ECO_PASS=1 PART=$(PART_ECO) abstract-part

eco-core: eco-part-views
	$(MAKE) --no-print-directory $(CORE_ECO)/final.odb

# views, sign-off, own scripts and hand-off of the ECO'd design, by the main targets on the ECO's folders
ECO_SIGNOFF_OUT = build/signoff_eco
ECO_VARS = ECO_PASS=1 PART=$(PART_ECO) CORE=$(CORE_ECO) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) PART_TOML=signoff/zs_part_eco.toml \
  CORE_TOML=signoff/zs_core_eco.toml PART_SIGNOFF=$(ECO_SIGNOFF_OUT)/zs_part CORE_SIGNOFF=$(ECO_SIGNOFF_OUT)/zs_core \
  DESIGN_JSON=designs/zs_core_eco.json
