# HALF-DEPTH PART CHECKS
# The project's checks on the final outputs of lpm_slice_n512 and
# lpm_engine_n512, run by the base's recipes with this part's inputs. The
# part is closed at 888.8 ps alone, so flat timing and the clock tree run
# at that period only.
N512_CHECK_DIR ?= $(BUILD_ROOT)/checks/n512
N512_SLICE_BUILD ?= $(BUILD_ROOT)/lpm_slice_n512
N512_ENGINE_BUILD ?= $(BUILD_ROOT)/lpm_engine_n512
N512_SIGNOFF_DIR ?= $(BUILD_ROOT)/signoff
N512_ENGINE_CHAIN_REPORT = $(firstword $(wildcard $(N512_ENGINE_BUILD)/reports/scan_chains.txt) \
  $(N512_ENGINE_BUILD)/logs/place.log)

# MBIST adds two moved faults to the base's runs: above word 127 in the
# result banks, and at word 127, the last that a half-depth node bank holds.
N512_MBIST_FAULTS = 0 1 2 4 1:127 2:200

# Each input is the part's own unless make's command line names another,
# as the bad cases in tests/cases do.
n512_input = $(1)='$(if $(filter command line,$(origin $(1))),$($(1)),$(2))'

N512_CHECK_VARIABLES = $(call n512_input,CHECK_DIR,$(N512_CHECK_DIR)) \
  $(call n512_input,SLICE_BLOCK,lpm_slice_n512) $(call n512_input,ENGINE_BLOCK,lpm_engine_n512) \
  $(call n512_input,SLICE_NETLIST,$(N512_SLICE_BUILD)/7_finish.v) \
  $(call n512_input,ENGINE_NETLIST,$(N512_ENGINE_BUILD)/7_finish.v) \
  $(call n512_input,SLICE_SPEF,$(N512_SLICE_BUILD)/7_finish.spef) \
  $(call n512_input,ENGINE_SPEF,$(N512_ENGINE_BUILD)/7_finish.spef) \
  $(call n512_input,SLICE_CHAIN_REPORT,$(N512_SLICE_BUILD)/reports/scan_chains.txt) \
  $(call n512_input,ENGINE_CHAIN_REPORT,$(N512_ENGINE_CHAIN_REPORT)) \
  $(call n512_input,SRAM_MODELS,$(N512_SRAMS:%=sim/%.v)) \
  $(call n512_input,CHECK_SRAM_LIBS,$(call block_sram_libs,lpm_slice_n512)) \
  $(call n512_input,RESET_RTL,$(N512_ENGINE_RTL)) \
  $(call n512_input,STATUS_DEFINES,--define LPM_N512=1) \
  $(call n512_input,MBIST_FAULTS,$(N512_MBIST_FAULTS)) \
  $(call n512_input,CHECK_PERIODS,$(call part_periods,lpm_engine_n512)) \
  $(call n512_input,UTILIZATION_DEF,$(N512_SLICE_BUILD)/4_place.def) \
  $(call n512_input,CHANNELS_DEF,$(N512_ENGINE_BUILD)/4_place.def) \
  $(call n512_input,SLICE_LEF,$(N512_SLICE_VIEW_DIR)/lpm_slice_n512.lef) \
  $(call n512_input,SLICE_IR_DIR,$(N512_SIGNOFF_DIR)/lpm_slice-n512/ir) \
  $(call n512_input,ENGINE_IR_DIR,$(N512_SIGNOFF_DIR)/lpm_engine-n512/ir) \
  $(call n512_input,SLICE_DEF,$(N512_SLICE_BUILD)/7_finish.def) \
  $(call n512_input,ENGINE_DEF,$(N512_ENGINE_BUILD)/7_finish.def) \
  $(call n512_input,SLICE_SPARE_DB,$(N512_SLICE_BUILD)/7_finish.odb) \
  $(call n512_input,ENGINE_SPARE_DB,$(N512_ENGINE_BUILD)/7_finish.odb)

N512_CHECKS = check-scan-slice check-scan-engine check-reset-x check-status-crossing check-mbist-netlist check-flat-timing \
  check-clock-engine check-slvt check-utilization check-floorplan-placed check-channels check-ir-hotspots \
  check-spares check-level-power-n512

checks-n512:
	@$(MAKE) --no-print-directory -k $(N512_CHECKS) $(N512_CHECK_VARIABLES)

# Any one of the part's checks, for example make n512-check-mbist-netlist.
n512-%:
	@$(MAKE) --no-print-directory $* $(N512_CHECK_VARIABLES)

# LEVEL POWER
# The top's sign-off run against the half-depth slice's own run, whose
# report names the block.
N512_ENGINE_SIGNOFF_DIR ?= $(N512_SIGNOFF_DIR)/lpm_engine-n512
N512_SLICE_SIGNOFF_REPORT ?= $(N512_SIGNOFF_DIR)/lpm_slice-n512/report.json

check-level-power-n512:
	@python3 -B scripts/check_level_power.py $(N512_ENGINE_SIGNOFF_DIR) --block-report $(N512_SLICE_SIGNOFF_REPORT)

.PHONY: checks-n512 check-level-power-n512
