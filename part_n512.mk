# HALF-DEPTH PART
# lpm_slice_n512 and lpm_engine_n512 share the base's units and level scripts.
# Their node banks are fakeram7_128x64, their top is revision 1 with its own
# IDCODE, and they are closed and signed off at 1.125 GHz alone.
N512_SRAMS = fakeram7_128x64 fakeram7_256x32 fakeram7_64x28
N512_CONSTRAINTS = func_1125mhz.sdc shift.sdc

SRAMS_lpm_slice_n512 = $(N512_SRAMS)
SRAMS_lpm_engine_n512 = $(N512_SRAMS)
SDC_BLOCK_lpm_engine_n512 = lpm_engine
PERIOD_lpm_slice_n512 = $(SPEC_PERIOD_PS)
PERIOD_lpm_engine_n512 = $(SPEC_PERIOD_PS)
PART_PERIODS_lpm_slice_n512 = $(SPEC_PERIOD_PS)
PART_PERIODS_lpm_engine_n512 = $(SPEC_PERIOD_PS)
CONFIG_lpm_slice_n512 = lpm_slice-n512
CONFIG_lpm_engine_n512 = lpm_engine-n512
LEVEL_BLOCK_lpm_slice_n512 = lpm_slice
LEVEL_BLOCK_lpm_engine_n512 = lpm_engine
STAGES_lpm_slice_n512 = $(STAGES_lpm_slice)
STAGES_lpm_engine_n512 = $(STAGES_lpm_engine)
input_finish_lpm_slice_n512 = $(output_eco)
input_finish_lpm_engine_n512 = $(output_eco)

lib: $(LIB_DIR)/fakeram7_128x64.lib

# RTL
# The base's units without its slice, top, register port and TAP, then the
# part's own files.
N512_UNITS = rtl/lpm_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(filter-out rtl/mem/lpm_sram_256x64.sv,$(sort $(wildcard rtl/mem/*.sv))) \
  $(filter-out rtl/slice/lpm_slice.sv,$(sort $(wildcard rtl/slice/*.sv)))
N512_SLICE_RTL = $(N512_UNITS) rtl/n512/lpm_sram_128x64.sv rtl/n512/lpm_slice_n512.sv
N512_TOP_UNITS = $(filter-out rtl/top/lpm_engine.sv rtl/top/lpm_cfg_port.sv rtl/top/lpm_tap.sv,$(sort $(wildcard rtl/top/*.sv)))
N512_ENGINE_RTL = $(N512_SLICE_RTL) $(N512_TOP_UNITS) rtl/n512/lpm_cfg_port_rev1.sv rtl/n512/lpm_tap_rev1.sv \
  rtl/n512/lpm_engine_n512.sv

# SLICE VIEWS FOR THE TOP
N512_SLICE_VIEW_DIR = $(BUILD_ROOT)/lpm_slice_n512/views
N512_SLICE_VIEWS = $(N512_SLICE_VIEW_DIR)/lpm_slice_n512.lef \
  $(foreach corner,slow fast typical,$(N512_SLICE_VIEW_DIR)/lpm_slice_n512_$(corner).lib)
SLICE_VIEW_DIR_lpm_engine_n512 = $(N512_SLICE_VIEW_DIR)
SLICE_VIEWS_lpm_engine_n512 = $(N512_SLICE_VIEWS)

$(eval $(call block_rules,lpm_slice_n512,slice-n512,$(N512_SLICE_RTL),,core_clk,core_rst_n))
$(eval $(call block_rules,lpm_engine_n512,engine-n512,$(N512_ENGINE_RTL),lpm_slice_n512,core_clk cfg_clk tck,$(ENGINE_RESETS)))

# VIEWS
N512_SLICE_CONSTRAINTS = $(N512_CONSTRAINTS:%=$(N512_SLICE_VIEW_DIR)/lpm_slice_n512_%)
N512_SLICE_PERIOD_SETTING = $(call block_period_setting,lpm_slice_n512)

$(BUILD_ROOT)/lpm_slice_n512/stamps/views.sum: FORCE $(BUILD_ROOT)/lpm_slice_n512/7_finish.odb
	@$(stamp) $@ --setting "$(N512_SLICE_PERIOD_SETTING) $(SPEC_PERIOD_PS) $(PNR) $(TOOL_VERSIONS) $(VIEW_SESSIONS)" \
	  flow/abstract.tcl flow/setup.tcl constraints/lpm_slice_n512.sdc $(BUILD_ROOT)/lpm_slice_n512/7_finish.odb

$(N512_SLICE_VIEWS) $(N512_SLICE_CONSTRAINTS) &: $(BUILD_ROOT)/lpm_slice_n512/stamps/views.sum
	$(call write_views,lpm_slice_n512,$(N512_SLICE_VIEW_DIR))

views-slice-n512: $(N512_SLICE_VIEWS) $(N512_SLICE_CONSTRAINTS)

N512_ENGINE_VIEW_DIR = $(BUILD_ROOT)/lpm_engine_n512/views
N512_ENGINE_VIEWS = $(N512_ENGINE_VIEW_DIR)/lpm_engine_n512.lef \
  $(foreach corner,slow fast typical,$(N512_ENGINE_VIEW_DIR)/lpm_engine_n512_$(corner).lib) \
  $(N512_CONSTRAINTS:%=$(N512_ENGINE_VIEW_DIR)/lpm_engine_n512_%)

$(BUILD_ROOT)/lpm_engine_n512/stamps/views.sum: FORCE $(BUILD_ROOT)/lpm_engine_n512/7_finish.odb
	@$(stamp) $@ --setting "$(call block_period_setting,lpm_engine_n512) $(SPEC_PERIOD_PS) $(PNR) $(TOOL_VERSIONS) $(VIEW_SESSIONS)" \
	  flow/abstract.tcl flow/setup.tcl constraints/lpm_engine.sdc $(N512_SLICE_VIEWS) $(BUILD_ROOT)/lpm_engine_n512/7_finish.odb

$(N512_ENGINE_VIEWS) &: $(BUILD_ROOT)/lpm_engine_n512/stamps/views.sum
	$(call write_views,lpm_engine_n512,$(N512_ENGINE_VIEW_DIR))

views-engine-n512: $(N512_ENGINE_VIEWS)
.PHONY: views-slice-n512 views-engine-n512

# GDS
N512_LEFS = $(call block_lefs,lpm_slice_n512)

$(BUILD_ROOT)/lpm_slice_n512/stamps/gds.sum: FORCE $(BUILD_ROOT)/lpm_slice_n512/7_finish.odb
	@$(stamp) $@ scripts/merge_gds.py $(BUILD_ROOT)/lpm_slice_n512/7_finish.def $(N512_LEFS) $(KIT_GDS) $(KLAYOUT_TECH)

$(BUILD_ROOT)/lpm_slice_n512/7_finish.gds: $(BUILD_ROOT)/lpm_slice_n512/stamps/gds.sum
	@echo "GDS of lpm_slice_n512, log in $(BUILD_ROOT)/lpm_slice_n512/logs/gds.log"
	@$(PYTHON_EXE) scripts/merge_gds.py --def $(BUILD_ROOT)/lpm_slice_n512/7_finish.def --top lpm_slice_n512 \
	  --tech $(KLAYOUT_TECH) $(N512_LEFS:%=--lef %) $(KIT_GDS:%=--gds %) --allow-empty 'fakeram.*' \
	  --out $@ > $(BUILD_ROOT)/lpm_slice_n512/logs/gds.log 2>&1 || { tail -20 $(BUILD_ROOT)/lpm_slice_n512/logs/gds.log; exit 1; }

N512_ENGINE_GDS_INPUTS = $(BUILD_ROOT)/lpm_engine_n512/7_finish.def $(N512_LEFS) $(N512_SLICE_VIEW_DIR)/lpm_slice_n512.lef \
  $(KIT_GDS) $(KLAYOUT_TECH) $(BUILD_ROOT)/lpm_slice_n512/7_finish.gds

$(BUILD_ROOT)/lpm_engine_n512/stamps/gds.sum: FORCE $(BUILD_ROOT)/lpm_engine_n512/7_finish.odb $(BUILD_ROOT)/lpm_slice_n512/7_finish.gds
	@$(stamp) $@ scripts/merge_gds.py $(N512_ENGINE_GDS_INPUTS)

$(BUILD_ROOT)/lpm_engine_n512/7_finish.gds: $(BUILD_ROOT)/lpm_engine_n512/stamps/gds.sum
	@echo "GDS of lpm_engine_n512, log in $(BUILD_ROOT)/lpm_engine_n512/logs/gds.log"
	@$(PYTHON_EXE) scripts/merge_gds.py --def $(BUILD_ROOT)/lpm_engine_n512/7_finish.def --top lpm_engine_n512 \
	  --tech $(KLAYOUT_TECH) $(N512_LEFS:%=--lef %) --lef $(N512_SLICE_VIEW_DIR)/lpm_slice_n512.lef $(KIT_GDS:%=--gds %) \
	  --block-gds $(BUILD_ROOT)/lpm_slice_n512/7_finish.gds --allow-empty 'fakeram.*' \
	  --out $@ > $(BUILD_ROOT)/lpm_engine_n512/logs/gds.log 2>&1 || { tail -20 $(BUILD_ROOT)/lpm_engine_n512/logs/gds.log; exit 1; }

gds-slice-n512: $(BUILD_ROOT)/lpm_slice_n512/7_finish.gds
gds-engine-n512: $(BUILD_ROOT)/lpm_engine_n512/7_finish.gds
.PHONY: gds-slice-n512 gds-engine-n512

# BENCH IN CI
# Lock, design and bench alone; coverage and mutants run in bench-slice-n512
# and bench-engine-n512.
ci-bench-slice-n512: $(call block_sram_libs,lpm_slice_n512)
	signoff run $(SIGNOFF_DIR)/lpm_slice-n512.toml --only lock,design,bench --out $(BUILD_ROOT)/signoff/lpm_slice-n512.ci

ci-bench-engine-n512: $(call block_sram_libs,lpm_engine_n512)
	signoff run $(SIGNOFF_DIR)/lpm_engine-n512.toml --only lock,design,bench --out $(BUILD_ROOT)/signoff/lpm_engine-n512.ci
.PHONY: ci-bench-slice-n512 ci-bench-engine-n512

# EARLY SIGN-OFF
early-slice-n512: $(BUILD_ROOT)/lpm_slice_n512/4_place.odb
	signoff run $(SIGNOFF_DIR)/lpm_slice-n512.toml --early $(BUILD_ROOT)/lpm_slice_n512/4_place.def

early-engine-n512: $(BUILD_ROOT)/lpm_engine_n512/1_synth.v
	signoff run $(SIGNOFF_DIR)/lpm_engine-n512.toml --early $<
.PHONY: early-slice-n512 early-engine-n512

# SLICES AGAINST THEIR RELEASES
# Both slices keep their layouts, byte for byte: the base's from release 1.5
# and the half-depth part's from its first build.
SLICE_DIGESTS = runs/slices.sha256

check-slice-release:
	@python3 -B scripts/check_digests.py --build $(BUILD_ROOT) --list $(SLICE_DIGESTS)
.PHONY: check-slice-release

# TOP OF THE HALF-DEPTH PART
# Bump feed points. Sign-off reads a committed copy of the ones that the
# top's grid stage writes: sources-engine-n512 refreshes it, and
# check-sources-engine-n512 fails while the two differ.
N512_ENGINE_SOURCES = $(SIGNOFF_DIR)/lpm_engine-n512.sources.toml
N512_ENGINE_SOURCES_NOTE = \# Copied from $(BUILD_ROOT)/lpm_engine_n512/power_sources.toml by make sources-engine-n512

sources-engine-n512: $(BUILD_ROOT)/lpm_engine_n512/3_pdn.odb
	{ echo "$(N512_ENGINE_SOURCES_NOTE)"; cat $(BUILD_ROOT)/lpm_engine_n512/power_sources.toml; } > $(N512_ENGINE_SOURCES)

check-sources-engine-n512: $(BUILD_ROOT)/lpm_engine_n512/3_pdn.odb
	@{ echo "$(N512_ENGINE_SOURCES_NOTE)"; cat $(BUILD_ROOT)/lpm_engine_n512/power_sources.toml; } | cmp -s - $(N512_ENGINE_SOURCES) \
	  || { echo "$(N512_ENGINE_SOURCES) differs from the grid's bumps: run make sources-engine-n512"; exit 1; }
	@echo "$(N512_ENGINE_SOURCES) matches the grid's bumps"
.PHONY: sources-engine-n512 check-sources-engine-n512

# Hold cells, congestion markers and routing demand of the top, as for the
# base. The hub box follows the centre channel of this outline.
hold-cells-engine-n512: $(BUILD_ROOT)/lpm_engine_n512/$(HOLD_STAGE).odb
	@$(call hold_cells,lpm_engine_n512)

N512_HUB ?= 166 159 196 209

congestion-engine-n512: $(BUILD_ROOT)/lpm_engine_n512/6_route.odb
	@python3 -B scripts/congestion_map.py $(BUILD_ROOT)/lpm_engine_n512/reports/route_congestion.rpt --window $(N512_HUB) \
	  --die $$(awk '/^DIEAREA/ {print $$7 / 1000, $$8 / 1000}' $(BUILD_ROOT)/lpm_engine_n512/6_route.def)

N512_DEMAND_DIR ?= $(BUILD_ROOT)/lpm_engine_n512/demand

demand-engine-n512: $(BUILD_ROOT)/lpm_engine_n512/6_route.odb
	@mkdir -p $(N512_DEMAND_DIR)
	@ROUTE_DB=$< GUIDES_OUT=$(N512_DEMAND_DIR)/guides.txt BLOCK=lpm_engine_n512 BUILD=$(N512_DEMAND_DIR) \
	  $(PNR) scripts/route_guides.tcl > $(N512_DEMAND_DIR)/route_guides.log 2>&1 \
	  || { tail -20 $(N512_DEMAND_DIR)/route_guides.log; exit 1; }
	@python3 -B scripts/route_demand.py --guides $(N512_DEMAND_DIR)/guides.txt --def $(BUILD_ROOT)/lpm_engine_n512/6_route.def \
	  $(foreach lef,$(call block_lefs,lpm_engine_n512) $(N512_SLICE_VIEW_DIR)/lpm_slice_n512.lef,--lef $(lef)) --hub $(N512_HUB) $(DEMAND_ARGS)
.PHONY: hold-cells-engine-n512 congestion-engine-n512 demand-engine-n512

# PICTURE
# The base top's drawing script on the half-depth top.
picture-engine-n512: $(BUILD_ROOT)/lpm_engine_n512/7_finish.odb
	QT_QPA_PLATFORM=offscreen BLOCK=lpm_engine_n512 BUILD=$(BUILD_ROOT)/lpm_engine_n512 CORNERS=typical CORE_PERIOD_PS=$(SPEC_PERIOD_PS) \
	  SLICE_VIEW_DIR=$(N512_SLICE_VIEW_DIR) openroad -exit -no_init -threads $(THREADS_PNR) flow/lpm_engine/picture.tcl \
	  > $(BUILD_ROOT)/lpm_engine_n512/logs/picture.log 2>&1 || { tail -20 $(BUILD_ROOT)/lpm_engine_n512/logs/picture.log; exit 1; }
.PHONY: picture-engine-n512
