include tools/tools.mk

SHELL = /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:

THREADS_PNR ?= 4
THREADS_SYN ?= 4
BUILD_ROOT ?= build
SIGNOFF_MODE ?= func
SIGNOFF_DIR ?= signoff
export SIGNOFF_MODE

# CLOCK PERIOD
# One layout of each level serves both parts, so it is closed at the
# faster one: the 1.2 GHz grade's core_clk period in ps. Synthesis, every
# layout stage, the revision ECO, the views and the project's checks take it
# from the environment through the SDC, and every stamp counts it, so that a
# step built at one period is never reused at the other. The SDC's own
# default is the specification's 888.8 ps, and each sign-off configuration
# sets the period of its part in its modes.
GRADE_PERIOD_PS = 833.3
SPEC_PERIOD_PS = 888.8
CORE_PERIOD_PS ?= $(GRADE_PERIOD_PS)
export CORE_PERIOD_PS
PERIOD_SETTING = core_period=$(CORE_PERIOD_PS)

# KIT
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB = $(PLATFORM_DIR)/lib/NLDM
KIT_LEF = $(PLATFORM_DIR)/lef
LIB_DIR = build/lib

# The first flavour gives the flip-flops and clock gates.
FLAVOURS = LVT RVT SLVT
VT_SUFFIXES = L R SL
SRAMS = fakeram_256x64 fakeram7_256x32 fakeram7_64x28

corner_libs = $(foreach flavour,$(FLAVOURS),\
  $(KIT_LIB)/asap7sc7p5t_AO_$(flavour)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(flavour)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(flavour)_$(1)_nldm_220123.lib)
SRAM_LIBS = $(SRAMS:%=$(LIB_DIR)/%.lib)
SLOW_LIBS = $(call corner_libs,SS) $(SRAM_LIBS)
LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef $(VT_SUFFIXES:%=$(KIT_LEF)/asap7sc7p5t_28_%_1x_220121a.lef) $(SRAMS:%=$(KIT_LEF)/%.lef)

# BLOCKS OF EACH PART
# A block's SRAMs, constraints, flow period and slice views. The base's
# blocks take the names above; the half-depth part (part_n512.mk) sets its own.
block_srams = $(or $(SRAMS_$(1)),$(SRAMS))
block_slow_libs = $(call corner_libs,SS) $(patsubst %,$(LIB_DIR)/%.lib,$(call block_srams,$(1)))
block_lefs = $(KIT_LEF)/asap7_tech_1x_201209.lef $(VT_SUFFIXES:%=$(KIT_LEF)/asap7sc7p5t_28_%_1x_220121a.lef) \
  $(patsubst %,$(KIT_LEF)/%.lef,$(call block_srams,$(1)))
block_sram_libs = $(patsubst %,$(LIB_DIR)/%.lib,$(call block_srams,$(1)))
block_sdc = constraints/$(or $(SDC_BLOCK_$(1)),$(1)).sdc
block_config = $(or $(CONFIG_$(1)),$(1))
part_periods = $(or $(PART_PERIODS_$(1)),$(PART_PERIODS_PS))
block_period = $(or $(PERIOD_$(1)),$(CORE_PERIOD_PS))
block_period_setting = core_period=$(call block_period,$(1))

# RTL
SLICE_RTL ?= rtl/lpm_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/mem/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
ENGINE_RTL ?= $(SLICE_RTL) $(sort $(wildcard rtl/top/*.sv))

# FLOW
# Stage scripts live in flow/BLOCK; FLOW_DIR points elsewhere only to try scripts out.
# Each stage reads the file before it and writes its own database.
FLOW_DIR ?= flow
STAGES = floorplan pdn place cts route finish
output_floorplan = 2_floorplan.odb
output_pdn = 3_pdn.odb
output_place = 4_place.odb
output_cts = 5_cts.odb
output_route = 6_route.odb
output_eco = 6_eco.odb
output_finish = 7_finish.odb
input_floorplan = 1_synth.v
input_pdn = $(output_floorplan)
input_place = $(output_pdn)
input_cts = $(output_place)
input_route = $(output_cts)
input_finish = $(output_route)
input_eco = $(output_route)

# Both levels repair their last misses on the routed database before the fill.
STAGES_lpm_slice = floorplan pdn place cts route eco finish
input_finish_lpm_slice = $(output_eco)
STAGES_lpm_engine = floorplan pdn place cts route eco finish
input_finish_lpm_engine = $(output_eco)
# $(1) block, $(2) stage
stage_input = $(or $(input_$(2)_$(1)),$(input_$(2)))

stamp = python3 scripts/stamp.py

.PHONY: all lib synth-slice synth-engine count ci signoff views-slice FORCE
.PHONY: check-placed-slice check-placed-engine equiv-slice equiv-engine clean-slice clean-engine
.PHONY: bench-slice bench-engine early-slice early-engine check-floorplan-slice check-floorplan-engine
all: synth-slice synth-engine

# LIBERTY COPIES
# The SRAM views lose their power groups, so the planned SRAM power is the whole of it.
lib: $(SRAM_LIBS)

$(LIB_DIR)/stamps/%.sum: FORCE
	@$(stamp) $@ $(KIT_LIB)/$*.lib scripts/strip_liberty_power.py

$(LIB_DIR)/%.lib: $(LIB_DIR)/stamps/%.sum
	python3 scripts/strip_liberty_power.py $(KIT_LIB)/$*.lib $@

# SYNTHESIS RULES
# $(1) block, $(2) build folder, $(3) RTL, $(4) black boxes, $(5) resets
define synth_rules
$(2)/stamps/synth.sum: FORCE $$(call block_slow_libs,$(1))
	@$$(stamp) $$@ --setting "$$(call block_period_setting,$(1)) $$(call synth_command,$(2)) $$(SYNTH_EFFORT) $$(SYNTH_NEEDED_ARMS) $(4) $(5) $$(FLAVOURS) $$(TOOL_VERSIONS)" \
	  $(3) $$(call block_sdc,$(1)) tools/synth.tcl $$(call block_slow_libs,$(1))

$(2)/1_synth.v: $(2)/stamps/synth.sum
	@mkdir -p $(2)/logs $(2)/reports
	@rm -rf $$@ $(2)/synth_stages $(2)/reports/synth_record.json
	@echo "synthesis of $(1), log in $(2)/logs/synth.log"
	@BLOCK=$(1) BUILD=$(2) THREADS_SYN=$(THREADS_SYN) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_NEEDED_ARMS=$(SYNTH_NEEDED_ARMS) \
	  CORE_PERIOD_PS=$$(call block_period,$(1)) SYNTH_SDC=$$(call block_sdc,$(1)) \
	  SYNTH_FILES="$(3)" SYNTH_BLACKBOXES="$(4)" SYNTH_RESETS="$(5)" SYNTH_LIBS="$$(call block_slow_libs,$(1))" SYNTH_LEFS="$$(call block_lefs,$(1))" \
	  VT_SUFFIXES="$$(VT_SUFFIXES)" PLATFORM_DIR=$$(PLATFORM_DIR) \
	  $$(call synth_command,$(2)) > $(2)/logs/synth.log 2>&1 \
	  || { tail -20 $(2)/logs/synth.log; exit 1; }
	@cp $$(call block_sdc,$(1)) $(2)/1_synth.sdc
	@python3 scripts/count_cells.py $$@ --top $(1) | tee $(2)/reports/synth_count.txt
endef

# BLOCK RULES
# $(1) block, $(2) short name, $(3) RTL, $(4) black boxes, $(5) clocks, $(6) resets
define block_rules
$(call synth_rules,$(1),$(BUILD_ROOT)/$(1),$(3),$(4),$(6))

synth-$(2): $(BUILD_ROOT)/$(1)/1_synth.v

$(foreach stage,$(or $(STAGES_$(1)),$(STAGES)),$(eval $(call stage_rules,$(1),$(2),$(stage))))

equiv-$(2): $(BUILD_ROOT)/$(1)/4_place.v
	@echo "equivalence of $(1), log in $(BUILD_ROOT)/$(1)/logs/equiv.log"
	@EQ_LIBS="$$(call block_slow_libs,$(1))" EQ_FILES="$(3)" EQ_BLACKBOXES="$(4)" EQ_CLOCKS="$(5)" \
	  EQ_THREADS=$$(EQUIV_THREADS) EQ_WALL=$$(EQUIV_WALL) \
	  $$(EQUIV) $(1) $$< $(BUILD_ROOT)/$(1)/synth_stages $(BUILD_ROOT)/$(1)/equiv \
	  > $(BUILD_ROOT)/$(1)/logs/equiv.log 2>&1 || { tail -20 $(BUILD_ROOT)/$(1)/logs/equiv.log; exit 1; }
	@tail -1 $(BUILD_ROOT)/$(1)/logs/equiv.log

$(BUILD_ROOT)/$(1)/4_place.v: $(BUILD_ROOT)/$(1)/4_place.odb
	@STAGE=4_place BLOCK=$(1) BUILD=$(BUILD_ROOT)/$(1) CORE_PERIOD_PS=$$(call block_period,$(1)) $$(PNR) scripts/write_netlist.tcl > $(BUILD_ROOT)/$(1)/logs/write_netlist.log 2>&1 \
	  || { tail -20 $(BUILD_ROOT)/$(1)/logs/write_netlist.log; exit 1; }

# The placed design is checked with the constraints of each part's period.
check-placed-$(2): $(BUILD_ROOT)/$(1)/4_place.odb
	@status=0; for period in $$(call part_periods,$(1)); do \
	  log=$(BUILD_ROOT)/$(1)/logs/check_placed_$$$$period.log; \
	  echo "placed checks of $(1) at $$$$period ps, log in $$$$log"; \
	  CORE_PERIOD_PS=$$$$period BLOCK=$(1) BUILD=$(BUILD_ROOT)/$(1) $$(PNR) scripts/check_placed.tcl > $$$$log 2>&1 \
	    || { grep -h "^CHECK\|^macro\|^supply\|^VDD\|^VSS" $$$$log; status=1; continue; }; \
	  grep -h "^CHECK" $$$$log; \
	done; exit $$$$status

bench-$(2): $$(call block_sram_libs,$(1))
	signoff run $(SIGNOFF_DIR)/$$(call block_config,$(1)).toml --only lock,design,bench,coverage,mutants --out $(BUILD_ROOT)/signoff/$$(call block_config,$(1)).bench

# The grade's configuration runs the same bench at its own period.
bench-$(2)-1200mhz: $(SRAM_LIBS)
	signoff run $(SIGNOFF_DIR)/$(1)-1200mhz.toml --only lock,design,bench --out $(BUILD_ROOT)/signoff/$(1)-1200mhz.bench

check-floorplan-$(2): $(BUILD_ROOT)/$(1)/4_place.odb
	BLOCK=$(1) BUILD=$(BUILD_ROOT)/$(1) CORE_PERIOD_PS=$$(call block_period,$(1)) $$(PNR) scripts/check_floorplan.tcl > $(BUILD_ROOT)/$(1)/logs/check_floorplan.log 2>&1 \
	  || { tail -30 $(BUILD_ROOT)/$(1)/logs/check_floorplan.log; exit 1; }
	@tail -5 $(BUILD_ROOT)/$(1)/logs/check_floorplan.log

clean-$(2):
	rm -rf $(BUILD_ROOT)/$(1)
endef

# $(1) block, $(2) short name, $(3) stage
define stage_rules
$(BUILD_ROOT)/$(1)/stamps/$(3).sum: FORCE $(BUILD_ROOT)/$(1)/$(call stage_input,$(1),$(3)) $$(SLICE_VIEWS_$(1))
	@$$(stamp) $$@ --setting "$$(call block_period_setting,$(1)) $$(PNR) $$(TOOL_VERSIONS) $$(SIGNOFF_MODE)" \
	  $(FLOW_DIR)/$(1)/$(3).tcl $(if $(LEVEL_BLOCK_$(1)),$(FLOW_DIR)/$(LEVEL_BLOCK_$(1))/$(3).tcl) flow/setup.tcl $$(wildcard flow/scan.tcl flow/spares.tcl) \
	  $$(call block_sdc,$(1)) $$(call block_sram_libs,$(1)) \
	  $(BUILD_ROOT)/$(1)/$(call stage_input,$(1),$(3)) $$(SLICE_VIEWS_$(1))

$(BUILD_ROOT)/$(1)/$(output_$(3)): $(BUILD_ROOT)/$(1)/stamps/$(3).sum
	@mkdir -p $(BUILD_ROOT)/$(1)/logs $(BUILD_ROOT)/$(1)/reports
	@rm -f $$@
	@echo "$(3) of $(1), log in $(BUILD_ROOT)/$(1)/logs/$(3).log"
	@BLOCK=$(1) BUILD=$(BUILD_ROOT)/$(1) THREADS_PNR=$(THREADS_PNR) SLICE_VIEW_DIR=$$(call slice_view_dir,$(1)) \
	  CORE_PERIOD_PS=$$(call block_period,$(1)) $$(PNR) $(FLOW_DIR)/$(1)/$(3).tcl > $(BUILD_ROOT)/$(1)/logs/$(3).log 2>&1 \
	  || { tail -30 $(BUILD_ROOT)/$(1)/logs/$(3).log; exit 1; }
	@test -s $$@ || { echo "$(3) of $(1) wrote no $$@"; exit 1; }

$(3)-$(2): $(BUILD_ROOT)/$(1)/$(output_$(3))
.PHONY: $(3)-$(2)
endef

# The top's stages take the slice's views as inputs, so their names stand
# before the block rules.
SLICE_VIEW_DIR ?= $(BUILD_ROOT)/lpm_slice/views
SLICE_VIEWS = $(SLICE_VIEW_DIR)/lpm_slice.lef $(foreach corner,slow fast typical,$(SLICE_VIEW_DIR)/lpm_slice_$(corner).lib)
SLICE_VIEWS_lpm_engine = $(SLICE_VIEWS)
slice_view_dir = $(or $(SLICE_VIEW_DIR_$(1)),$(SLICE_VIEW_DIR))

$(eval $(call block_rules,lpm_slice,slice,$(SLICE_RTL),,core_clk,core_rst_n))
ENGINE_BLACKBOXES = lpm_slice
ENGINE_RESETS = core_rst_n cfg_rst_n trst_n
$(eval $(call block_rules,lpm_engine,engine,$(ENGINE_RTL),$(ENGINE_BLACKBOXES),core_clk cfg_clk tck,$(ENGINE_RESETS)))

# SLICE VIEWS
# Each corner's Liberty comes from a session of its own, because with
# several corners loaded the fast view takes the slow clock-to-output. The
# function-mode sessions write the Liberty and the LEF, and a fourth session
# writes the shift mode's constraints.
# The function mode's constraints are written once for each part, at its
# own period, in sessions that write nothing else.
VIEW_SESSIONS = slow:func fast:func typical:func slow:shift
PART_PERIODS_PS = $(SPEC_PERIOD_PS) $(GRADE_PERIOD_PS)
PART_CONSTRAINTS = func_1125mhz.sdc func_1200mhz.sdc shift.sdc

# $(1) block, $(2) view folder, $(3) build folder if not the block's own
define write_views
	@for session in $(VIEW_SESSIONS) $(patsubst %,slow:func:%,$(call part_periods,$(1))); do \
	  corner=$${session%%:*}; rest=$${session#*:}; mode=$${rest%%:*}; period=$(call block_period,$(1)); only=0; \
	  case $$rest in *:*) period=$${rest#*:}; only=1;; esac; \
	  log=$(or $(3),$(BUILD_ROOT)/$(1))/logs/abstract_$${corner}_$${mode}_$$period.log; \
	  echo "views of $(1) at $$corner in $$mode mode at $$period ps$$( [ $$only = 1 ] && echo ', constraints only'), log in $$log"; \
	  CORNERS=$$corner SIGNOFF_MODE=$$mode CORE_PERIOD_PS=$$period VIEW_CONSTRAINTS_ONLY=$$only VIEW_DIR=$(2) \
	    SLICE_VIEW_DIR=$(call slice_view_dir,$(1)) BLOCK=$(1) BUILD=$(or $(3),$(BUILD_ROOT)/$(1)) \
	    $(PNR) flow/abstract.tcl > $$log 2>&1 || { tail -30 $$log; exit 1; }; \
	done
endef

SLICE_CONSTRAINTS = $(PART_CONSTRAINTS:%=$(SLICE_VIEW_DIR)/lpm_slice_%)

$(BUILD_ROOT)/lpm_slice/stamps/views.sum: FORCE $(BUILD_ROOT)/lpm_slice/7_finish.odb
	@$(stamp) $@ --setting "$(PERIOD_SETTING) $(PART_PERIODS_PS) $(PNR) $(TOOL_VERSIONS) $(VIEW_SESSIONS)" \
	  flow/abstract.tcl flow/setup.tcl constraints/lpm_slice.sdc $(BUILD_ROOT)/lpm_slice/7_finish.odb

$(SLICE_VIEWS) $(SLICE_CONSTRAINTS) &: $(BUILD_ROOT)/lpm_slice/stamps/views.sum
	$(call write_views,lpm_slice,$(SLICE_VIEW_DIR))

views-slice: $(SLICE_VIEWS) $(SLICE_CONSTRAINTS)

# SLICE GDS
# The kit's cell layouts are merged into the final DEF. The kit has no SRAM
# layout, so the banks stay empty cells, which sign-off takes as their LEF pins.
PYTHON_EXE ?= python3
KIT_GDS = $(VT_SUFFIXES:%=$(PLATFORM_DIR)/gds/asap7sc7p5t_28_%_220121a.gds)
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt

$(BUILD_ROOT)/lpm_slice/stamps/gds.sum: FORCE $(BUILD_ROOT)/lpm_slice/7_finish.odb
	@$(stamp) $@ scripts/merge_gds.py $(BUILD_ROOT)/lpm_slice/7_finish.def $(LEFS) $(KIT_GDS) $(KLAYOUT_TECH)

$(BUILD_ROOT)/lpm_slice/7_finish.gds: $(BUILD_ROOT)/lpm_slice/stamps/gds.sum
	@echo "GDS of lpm_slice, log in $(BUILD_ROOT)/lpm_slice/logs/gds.log"
	@$(PYTHON_EXE) scripts/merge_gds.py --def $(BUILD_ROOT)/lpm_slice/7_finish.def --top lpm_slice \
	  --tech $(KLAYOUT_TECH) $(LEFS:%=--lef %) $(KIT_GDS:%=--gds %) --allow-empty 'fakeram.*' \
	  --out $@ > $(BUILD_ROOT)/lpm_slice/logs/gds.log 2>&1 || { tail -20 $(BUILD_ROOT)/lpm_slice/logs/gds.log; exit 1; }

gds-slice: $(BUILD_ROOT)/lpm_slice/7_finish.gds
.PHONY: gds-slice

# ENGINE GDS
# The slices' own GDS fills each lpm_slice cell, and the SRAMs inside it stay
# black boxes as in the slice.
ENGINE_GDS_INPUTS = $(BUILD_ROOT)/lpm_engine/7_finish.def $(LEFS) $(SLICE_VIEW_DIR)/lpm_slice.lef $(KIT_GDS) $(KLAYOUT_TECH) \
  $(BUILD_ROOT)/lpm_slice/7_finish.gds

$(BUILD_ROOT)/lpm_engine/stamps/gds.sum: FORCE $(BUILD_ROOT)/lpm_engine/7_finish.odb $(BUILD_ROOT)/lpm_slice/7_finish.gds
	@$(stamp) $@ scripts/merge_gds.py $(ENGINE_GDS_INPUTS)

$(BUILD_ROOT)/lpm_engine/7_finish.gds: $(BUILD_ROOT)/lpm_engine/stamps/gds.sum
	@echo "GDS of lpm_engine, log in $(BUILD_ROOT)/lpm_engine/logs/gds.log"
	@$(PYTHON_EXE) scripts/merge_gds.py --def $(BUILD_ROOT)/lpm_engine/7_finish.def --top lpm_engine \
	  --tech $(KLAYOUT_TECH) $(LEFS:%=--lef %) --lef $(SLICE_VIEW_DIR)/lpm_slice.lef $(KIT_GDS:%=--gds %) \
	  --block-gds $(BUILD_ROOT)/lpm_slice/7_finish.gds --allow-empty 'fakeram.*' \
	  --out $@ > $(BUILD_ROOT)/lpm_engine/logs/gds.log 2>&1 || { tail -20 $(BUILD_ROOT)/lpm_engine/logs/gds.log; exit 1; }

gds-engine: $(BUILD_ROOT)/lpm_engine/7_finish.gds
.PHONY: gds-engine

# ENGINE VIEWS
# The top's own abstract, timing views and constraints, written as the
# slice's are.
ENGINE_VIEW_DIR ?= $(BUILD_ROOT)/lpm_engine/views
ENGINE_VIEWS = $(ENGINE_VIEW_DIR)/lpm_engine.lef $(foreach corner,slow fast typical,$(ENGINE_VIEW_DIR)/lpm_engine_$(corner).lib) \
  $(PART_CONSTRAINTS:%=$(ENGINE_VIEW_DIR)/lpm_engine_%)

$(BUILD_ROOT)/lpm_engine/stamps/views.sum: FORCE $(BUILD_ROOT)/lpm_engine/7_finish.odb
	@$(stamp) $@ --setting "$(PERIOD_SETTING) $(PART_PERIODS_PS) $(PNR) $(TOOL_VERSIONS) $(VIEW_SESSIONS)" \
	  flow/abstract.tcl flow/setup.tcl constraints/lpm_engine.sdc $(SLICE_VIEWS) $(BUILD_ROOT)/lpm_engine/7_finish.odb

$(ENGINE_VIEWS) &: $(BUILD_ROOT)/lpm_engine/stamps/views.sum
	$(call write_views,lpm_engine,$(ENGINE_VIEW_DIR))

views-engine: $(ENGINE_VIEWS)
.PHONY: views-engine

# REVISION ECO
# The revision is a metal change of the base's final top. Its sources are a
# copy of rtl/, model/, tb/ and the interface note with every patch in eco/
# applied in name order, and the copy is synthesized as the base top is.
# A patch that does not apply exactly, or was applied already, stops the
# step and removes the copy, so that nothing runs on a partly patched one.
ECO_BUILD = $(BUILD_ROOT)/lpm_engine-eco
ECO_SOURCE = $(ECO_BUILD)/source
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_ORIGINALS = $(shell find rtl model tb -type f | LC_ALL=C sort) doc/interface.rst
ECO_RTL = $(ENGINE_RTL:%=$(ECO_SOURCE)/%)

$(ECO_BUILD)/stamps/source.sum: FORCE
	@$(stamp) $@ $(ECO_PATCHES) $(ECO_ORIGINALS)

$(ECO_SOURCE)/patches.txt: $(ECO_BUILD)/stamps/source.sum
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)/doc $(ECO_BUILD)/logs
	@cp -r rtl model tb $(ECO_SOURCE)/
	@cp doc/interface.rst $(ECO_SOURCE)/doc/
	@: > $(ECO_BUILD)/logs/patch.log
	@for file in $(ECO_PATCHES); do \
	  echo "patch $$file, log in $(ECO_BUILD)/logs/patch.log"; \
	  echo "$$file" >> $(ECO_BUILD)/logs/patch.log; \
	  patch -d $(ECO_SOURCE) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    < $$file >> $(ECO_BUILD)/logs/patch.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/logs/patch.log; echo "ECO PATCH FAIL: $$file does not apply"; rm -rf $(ECO_SOURCE); exit 1; }; \
	done
	@printf '%s\n' $(ECO_PATCHES) > $@

$(eval $(call synth_rules,lpm_engine,$(ECO_BUILD),$(ECO_RTL),$(ENGINE_BLACKBOXES),$(ENGINE_RESETS)))
$(ECO_BUILD)/stamps/synth.sum: $(ECO_SOURCE)/patches.txt

source-engine-eco: $(ECO_SOURCE)/patches.txt

synth-engine-eco: $(ECO_BUILD)/1_synth.v

bench-engine-eco: $(ECO_SOURCE)/patches.txt $(SRAM_LIBS)
	signoff run $(SIGNOFF_DIR)/lpm_engine-eco.toml --only lock,design,bench --out $(BUILD_ROOT)/signoff/lpm_engine-eco.bench

bench-engine-eco-1200mhz: $(ECO_SOURCE)/patches.txt $(SRAM_LIBS)
	signoff run $(SIGNOFF_DIR)/lpm_engine-eco-1200mhz.toml --only lock,design,bench --out $(BUILD_ROOT)/signoff/lpm_engine-eco-1200mhz.bench
.PHONY: source-engine-eco synth-engine-eco bench-engine-eco bench-engine-eco-1200mhz bench-slice-1200mhz

# REVISION ECO OF THE TOP
# Revision 1 is made on the base's final database, fill and decaps in
# place: the logic goes onto spare gates, the changed nets are routed with
# every other wire held, and the finish writes the views without placing
# fill. The base's own rules are left as they are.
ECO_BASE = $(BUILD_ROOT)/lpm_engine
# The changed nets aim at M2 to M4. At M3 the revision's one net through the
# channel mouth at u_slice5's corner climbed to M6 on the grade's base, which
# the frozen table holds; the route step now stops on any changed net above M5.
ECO_TOP_LAYER ?= M4
ECO_ENV = BLOCK=lpm_engine BUILD=$(ECO_BUILD) ECO_BUILD=$(ECO_BUILD) SLICE_VIEW_DIR=$(SLICE_VIEW_DIR) ECO_HOOKS=$(ECO_HOOKS)

$(ECO_BUILD)/stamps/eco_edit.sum: FORCE $(ECO_BASE)/7_finish.odb $(SLICE_VIEWS)
	@$(stamp) $@ --setting "$(PERIOD_SETTING) $(PNR) $(TOOL_VERSIONS)" flow/lpm_engine-eco/eco.tcl flow/setup.tcl $(SRAM_LIBS) \
	  $(SLICE_VIEWS) $(ECO_BASE)/7_finish.odb

$(ECO_BUILD)/6_eco_edit.def: $(ECO_BUILD)/stamps/eco_edit.sum
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@rm -f $@ $(ECO_BUILD)/eco_nets.txt
	@echo "ECO edit of lpm_engine, log in $(ECO_BUILD)/logs/eco_edit.log"
	@$(ECO_ENV) ECO_BASE=$(ECO_BASE)/7_finish.odb $(PNR) flow/lpm_engine-eco/eco.tcl > $(ECO_BUILD)/logs/eco_edit.log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/logs/eco_edit.log; exit 1; }
	@grep "^ECO:" $(ECO_BUILD)/logs/eco_edit.log

$(ECO_BUILD)/stamps/eco_route.sum: FORCE $(ECO_BUILD)/6_eco_edit.def
	@$(stamp) $@ --setting "$(PERIOD_SETTING) $(PNR) $(TOOL_VERSIONS) $(ECO_TOP_LAYER)" flow/lpm_engine-eco/route.tcl flow/setup.tcl $(ECO_HOOKS) \
	  $(ECO_BUILD)/6_eco_edit.def $(ECO_BUILD)/eco_nets.txt

$(ECO_BUILD)/6_eco_routed.def: $(ECO_BUILD)/stamps/eco_route.sum
	@rm -f $@ $(ECO_BUILD)/eco_routed_nets.txt
	@echo "ECO route of lpm_engine up to $(ECO_TOP_LAYER), log in $(ECO_BUILD)/logs/eco_route.log"
	@$(ECO_ENV) ECO_TOP_LAYER=$(ECO_TOP_LAYER) $(PNR) flow/lpm_engine-eco/route.tcl > $(ECO_BUILD)/logs/eco_route.log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/logs/eco_route.log; exit 1; }

$(ECO_BUILD)/6_eco_spliced.def: $(ECO_BUILD)/6_eco_routed.def scripts/splice_def.py
	@python3 -B scripts/splice_def.py --target $(ECO_BUILD)/6_eco_edit.def --routes $< \
	  --nets $(ECO_BUILD)/eco_routed_nets.txt --out $@

$(ECO_BUILD)/stamps/eco_finish.sum: FORCE $(ECO_BUILD)/6_eco_spliced.def
	@$(stamp) $@ --setting "$(PERIOD_SETTING) $(PNR) $(TOOL_VERSIONS) $(SIGNOFF_MODE)" flow/lpm_engine-eco/finish.tcl flow/setup.tcl $(ECO_HOOKS) \
	  constraints/lpm_engine.sdc $(SRAM_LIBS) $(SLICE_VIEWS) $(ECO_BUILD)/6_eco_spliced.def

$(ECO_BUILD)/7_finish.odb: $(ECO_BUILD)/stamps/eco_finish.sum
	@rm -f $@
	@echo "ECO finish of lpm_engine, log in $(ECO_BUILD)/logs/eco_finish.log"
	@$(ECO_ENV) $(PNR) flow/lpm_engine-eco/finish.tcl > $(ECO_BUILD)/logs/eco_finish.log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/logs/eco_finish.log; exit 1; }
	@cat $(ECO_BUILD)/reports/finish_checks.txt

$(ECO_BUILD)/7_finish.def $(ECO_BUILD)/7_finish.v $(ECO_BUILD)/7_finish.spef: $(ECO_BUILD)/7_finish.odb

ECO_GDS_INPUTS = $(ECO_BUILD)/7_finish.def $(LEFS) $(SLICE_VIEW_DIR)/lpm_slice.lef $(KIT_GDS) $(KLAYOUT_TECH) \
  $(BUILD_ROOT)/lpm_slice/7_finish.gds

$(ECO_BUILD)/stamps/eco_gds.sum: FORCE $(ECO_BUILD)/7_finish.odb $(BUILD_ROOT)/lpm_slice/7_finish.gds
	@$(stamp) $@ scripts/merge_gds.py $(ECO_GDS_INPUTS)

$(ECO_BUILD)/7_finish.gds: $(ECO_BUILD)/stamps/eco_gds.sum
	@echo "GDS of lpm_engine-eco, log in $(ECO_BUILD)/logs/gds.log"
	@$(PYTHON_EXE) scripts/merge_gds.py --def $(ECO_BUILD)/7_finish.def --top lpm_engine \
	  --tech $(KLAYOUT_TECH) $(LEFS:%=--lef %) --lef $(SLICE_VIEW_DIR)/lpm_slice.lef $(KIT_GDS:%=--gds %) \
	  --block-gds $(BUILD_ROOT)/lpm_slice/7_finish.gds --allow-empty 'fakeram.*' \
	  --out $@ > $(ECO_BUILD)/logs/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/gds.log; exit 1; }

eco-engine: $(ECO_BUILD)/7_finish.gds $(ECO_BUILD)/1_synth.v

# The release's top views come from the revision's database, written as
# the base's are.
ECO_VIEW_DIR = $(ECO_BUILD)/views
ECO_VIEWS = $(ENGINE_VIEWS:$(ENGINE_VIEW_DIR)/%=$(ECO_VIEW_DIR)/%)

$(ECO_BUILD)/stamps/views.sum: FORCE $(ECO_BUILD)/7_finish.odb
	@$(stamp) $@ --setting "$(PERIOD_SETTING) $(PART_PERIODS_PS) $(PNR) $(TOOL_VERSIONS) $(VIEW_SESSIONS)" \
	  flow/abstract.tcl flow/setup.tcl constraints/lpm_engine.sdc $(SLICE_VIEWS) $(ECO_BUILD)/7_finish.odb

$(ECO_VIEWS) &: $(ECO_BUILD)/stamps/views.sum
	$(call write_views,lpm_engine,$(ECO_VIEW_DIR),$(ECO_BUILD))

views-engine-eco: $(ECO_VIEWS)
.PHONY: views-engine-eco

.PHONY: eco-engine

# PICTURE
# The router draws no picture, so the open viewer draws the routed top.
picture-engine: $(BUILD_ROOT)/lpm_engine/7_finish.odb
	QT_QPA_PLATFORM=offscreen BLOCK=lpm_engine BUILD=$(BUILD_ROOT)/lpm_engine CORNERS=typical \
	  openroad -exit -no_init -threads $(THREADS_PNR) flow/lpm_engine/picture.tcl > $(BUILD_ROOT)/lpm_engine/logs/picture.log 2>&1 \
	  || { tail -20 $(BUILD_ROOT)/lpm_engine/logs/picture.log; exit 1; }

# The drop map takes no layout prerequisite, because it must show the layout
# that sign-off analysed rather than one rebuilt after it.
IR_PICTURE ?= doc/images/lpm_engine_vdd_drop.png

picture-ir:
	python3 -B scripts/ir_map.py $(ENGINE_SIGNOFF_DIR)/ir/VDD.voltage.csv --net VDD --supply 0.70 \
	  --def $(ENGINE_SIGNOFF_DIR)/layout/final.def --lef $(SLICE_VIEW_DIR)/lpm_slice.lef \
	  --sources $(ENGINE_SOURCES) -o $(IR_PICTURE)
.PHONY: picture-engine picture-ir

# The global router's congestion markers after repair on a map of the die,
# with those at the table hub listed, on the outline that the routed DEF gives.
congestion-engine: $(BUILD_ROOT)/lpm_engine/6_route.odb
	@python3 -B scripts/congestion_map.py $(BUILD_ROOT)/lpm_engine/reports/route_congestion.rpt \
	  --die $$(awk '/^DIEAREA/ {print $$7 / 1000, $$8 / 1000}' $(BUILD_ROOT)/lpm_engine/6_route.def)
.PHONY: congestion-engine

# ROUTING DEMAND
# The top's final global route, read from the route stage's guides: the
# band's horizontal demand by column, the hub, the channel mouths and the
# channels, each net by class.
DEMAND_DIR ?= $(BUILD_ROOT)/lpm_engine/demand

demand-engine: $(BUILD_ROOT)/lpm_engine/6_route.odb
	@mkdir -p $(DEMAND_DIR)
	@ROUTE_DB=$< GUIDES_OUT=$(DEMAND_DIR)/guides.txt BLOCK=lpm_engine BUILD=$(DEMAND_DIR) \
	  $(PNR) scripts/route_guides.tcl > $(DEMAND_DIR)/route_guides.log 2>&1 \
	  || { tail -20 $(DEMAND_DIR)/route_guides.log; exit 1; }
	@python3 -B scripts/route_demand.py --guides $(DEMAND_DIR)/guides.txt --def $(BUILD_ROOT)/lpm_engine/6_route.def \
	  $(foreach lef,$(LEFS) $(SLICE_VIEW_DIR)/lpm_slice.lef,--lef $(lef)) $(DEMAND_ARGS)
.PHONY: demand-engine

# BUMP FEED POINTS
# Sign-off must read its configuration before anything is built, so it takes
# the feed points that the power grid stage writes from a committed copy.
# sources-engine refreshes the copy, and check-sources-engine fails while the
# two differ.
ENGINE_SOURCES = $(SIGNOFF_DIR)/lpm_engine.sources.toml
ENGINE_SOURCES_NOTE = \# Copied from $(BUILD_ROOT)/lpm_engine/power_sources.toml by make sources-engine

sources-engine: $(BUILD_ROOT)/lpm_engine/3_pdn.odb
	{ echo "$(ENGINE_SOURCES_NOTE)"; cat $(BUILD_ROOT)/lpm_engine/power_sources.toml; } > $(ENGINE_SOURCES)

check-sources-engine: $(BUILD_ROOT)/lpm_engine/3_pdn.odb
	@{ echo "$(ENGINE_SOURCES_NOTE)"; cat $(BUILD_ROOT)/lpm_engine/power_sources.toml; } | cmp -s - $(ENGINE_SOURCES) \
	  || { echo "$(ENGINE_SOURCES) differs from the grid's bumps: run make sources-engine"; exit 1; }
	@echo "$(ENGINE_SOURCES) matches the grid's bumps"
.PHONY: sources-engine check-sources-engine

# COUNTS
count: synth-slice synth-engine
	@python3 scripts/count_cells.py $(BUILD_ROOT)/lpm_slice/1_synth.v --top lpm_slice
	@python3 scripts/count_cells.py $(BUILD_ROOT)/lpm_engine/1_synth.v --top lpm_engine

# The cells that hold repair left in each level's layout, by master and
# area. HOLD_BEFORE can name an earlier DEF of the same level, which is
# printed beside it.
HOLD_STAGE ?= 7_finish
HOLD_LEFS = $(VT_SUFFIXES:%=$(KIT_LEF)/asap7sc7p5t_28_%_1x_220121a.lef)
hold_cells = python3 -B scripts/count_hold_cells.py --def $(BUILD_ROOT)/$(1)/$(HOLD_STAGE).def \
  $(if $(HOLD_BEFORE),--before $(HOLD_BEFORE)) $(HOLD_LEFS:%=--lef %)

hold-cells-slice: $(BUILD_ROOT)/lpm_slice/$(HOLD_STAGE).odb
	@$(call hold_cells,lpm_slice)

hold-cells-engine: $(BUILD_ROOT)/lpm_engine/$(HOLD_STAGE).odb
	@$(call hold_cells,lpm_engine)
.PHONY: hold-cells-slice hold-cells-engine

# Each clock gate's tree: a gate whose registers hang on its own output
# fails, and every gate's lead over its registers is reported. GATES_DB
# can name another database, which is then timed on estimated wires and
# reported under the checks folder.
GATES_STAGE ?= 7_finish

# $(1) block, $(2) short name
define gated_trees
check-gates-$(2): $(BUILD_ROOT)/$(1)/$(GATES_STAGE).odb
	@work=$$(if $$(GATES_DB),$$(CHECK_DIR)/gates,$(BUILD_ROOT)/$(1)/reports); mkdir -p $$$$work; \
	  BLOCK=$(1) BUILD=$(BUILD_ROOT)/$(1) CORNERS=slow SLICE_VIEW_DIR=$$(SLICE_VIEW_DIR) GATES_REPORT=$$$$work/gated_trees_$(2).txt \
	  GATES_DB=$$(or $$(GATES_DB),$(BUILD_ROOT)/$(1)/$(GATES_STAGE).odb) \
	  GATES_SPEF=$$(if $$(GATES_DB),,$$(wildcard $(BUILD_ROOT)/$(1)/$(GATES_STAGE).spef)) \
	  $$(PNR) scripts/check_gated_trees.tcl > $$$$work/check_gates_$(2).log 2>&1; status=$$$$?; \
	  grep -E "^(fault|gates of|GATED)" $$$$work/check_gates_$(2).log | tail -12; \
	  grep -q "^GATED TREES PASS" $$$$work/check_gates_$(2).log && [ $$$$status -eq 0 ] \
	    || { echo "GATED TREES FAIL: exit status $$$$status, log in $$$$work/check_gates_$(2).log"; exit 1; }
.PHONY: check-gates-$(2)
endef
$(eval $(call gated_trees,lpm_slice,slice))
$(eval $(call gated_trees,lpm_engine,engine))

# The spare cells of both final layouts by region and type, as the
# integration notes list them.
spare-table:
	@python3 -B scripts/spare_table.py --def $(BUILD_ROOT)/lpm_slice/7_finish.def --def $(BUILD_ROOT)/lpm_engine/7_finish.def
.PHONY: spare-table

# Each level's synthesized cells by RTL unit, flops by name and the rest by
# the units that their cones feed.
UNIT_LIBS = $(call corner_libs,TT)

count-units: synth-slice synth-engine $(SLICE_VIEWS)
	@python3 -B scripts/cells_by_unit.py $(BUILD_ROOT)/lpm_slice/1_synth.v --top lpm_slice --fold \
	  --liberty $(UNIT_LIBS) $(SRAM_LIBS) --counter scripts/count_cells.py
	@python3 -B scripts/cells_by_unit.py $(BUILD_ROOT)/lpm_engine/1_synth.v --top lpm_engine --fold \
	  --liberty $(UNIT_LIBS) $(SRAM_LIBS) $(SLICE_VIEW_DIR)/lpm_slice_typical.lib --counter scripts/count_cells.py
.PHONY: count-units

# POWER AT THE WORKLOAD WINDOW
# The sign-off power analysis pointed at the workload window (signoff/measure/),
# on the final netlists and parasitics, then its table of instances divided
# by RTL unit and by kind. The slice and the base top are read at 1.125 GHz,
# the slice and the revision at the grade.
MEASURE_DIR ?= $(BUILD_ROOT)/measure
MEASURE_CLOCKS_lpm_slice = core_clk
MEASURE_CLOCKS_lpm_engine = core_clk cfg_clk tck

# $(1) configuration, $(2) top, $(3) build folder of the netlist
define power_workload
	@mkdir -p $(MEASURE_DIR)
	@echo "power at the workload window: $(1), log in $(MEASURE_DIR)/$(1).log"
	@$(SIGNOFF_RUN) signoff/measure/$(1).toml --only power --out $(MEASURE_DIR)/$(1) > $(MEASURE_DIR)/$(1).log 2>&1 \
	  || { tail -20 $(MEASURE_DIR)/$(1).log; exit 1; }
	@python3 -B scripts/power_by_unit.py $(MEASURE_DIR)/$(1)/power/instances.tsv $(BUILD_ROOT)/$(3)/7_finish.v \
	  --top $(2) --fold --clocks $(MEASURE_CLOCKS_$(2)) --liberty $(UNIT_LIBS) $(SRAM_LIBS) $(SLICE_VIEW_DIR)/lpm_slice_typical.lib \
	  | tee $(MEASURE_DIR)/$(1).txt
endef

power-workload-slice:
	$(call power_workload,lpm_slice-workload,lpm_slice,lpm_slice)
	$(call power_workload,lpm_slice-1200mhz-workload,lpm_slice,lpm_slice)

power-workload-engine:
	$(call power_workload,lpm_engine-workload,lpm_engine,lpm_engine)
	$(call power_workload,lpm_engine-eco-1200mhz-workload,lpm_engine,lpm_engine-eco)
.PHONY: power-workload-slice power-workload-engine

# WORST PATHS BY CLASS
# The worst setup endpoints of the slice, the top or the flat engine at
# the flow's period, sorted into the timing plan's classes. PATH_STAGE is
# 4_place (estimated wires) or 7_finish (extracted); the flat run reads the
# final netlists and parasitics of both levels.
# PATHS_PERIOD_PS reads them at the other part's period. Setting
# CORE_PERIOD_PS instead would rebuild both levels at that period, since it
# is the flow's own.
PATH_STAGE ?= 7_finish
PATHS_PERIOD_PS ?= $(CORE_PERIOD_PS)
PATHS_DIR ?= $(BUILD_ROOT)/paths/$(PATHS_PERIOD_PS)
path_spef = $(if $(filter 7_finish,$(PATH_STAGE)),$(BUILD_ROOT)/$(1)/7_finish.spef)

# $(1) block, $(2) level name
define path_classes_block
	@mkdir -p $(PATHS_DIR)
	@CORE_PERIOD_PS=$(PATHS_PERIOD_PS) LEVEL=block BLOCK=$(1) BUILD=$(PATHS_DIR)/$(1)_work STAGE=$(PATH_STAGE) \
	  STAGE_DB=$(BUILD_ROOT)/$(1)/$(PATH_STAGE).odb \
	  SPEF=$(call path_spef,$(1)) PATHS_OUT=$(PATHS_DIR)/$(2)_$(PATH_STAGE).txt SLICE_VIEW_DIR=$(SLICE_VIEW_DIR) \
	  $(PNR) scripts/path_classes.tcl > $(PATHS_DIR)/$(2)_$(PATH_STAGE).log 2>&1 \
	  || { tail -20 $(PATHS_DIR)/$(2)_$(PATH_STAGE).log; exit 1; }
	@python3 -B scripts/path_classes.py $(PATHS_DIR)/$(2)_$(PATH_STAGE).txt --level $(2)
endef

path-classes-slice: $(BUILD_ROOT)/lpm_slice/$(PATH_STAGE).odb
	$(call path_classes_block,lpm_slice,slice)

path-classes-engine: $(BUILD_ROOT)/lpm_engine/$(PATH_STAGE).odb
	$(call path_classes_block,lpm_engine,top)

path-classes-flat: $(SRAM_LIBS)
	@mkdir -p $(PATHS_DIR)
	@CORE_PERIOD_PS=$(PATHS_PERIOD_PS) LEVEL=flat FLAT_TOP=lpm_engine BUILD=$(PATHS_DIR)/flat_work \
	  SLICE_NETLIST=$(SLICE_NETLIST) SLICE_SPEF=$(SLICE_SPEF) \
	  ENGINE_NETLIST=$(ENGINE_NETLIST) ENGINE_SPEF=$(ENGINE_SPEF) PATHS_OUT=$(PATHS_DIR)/flat.txt \
	  $(PNR) scripts/path_classes.tcl > $(PATHS_DIR)/flat.log 2>&1 || { tail -20 $(PATHS_DIR)/flat.log; exit 1; }
	@python3 -B scripts/path_classes.py $(PATHS_DIR)/flat.txt --level flat
.PHONY: path-classes-slice path-classes-engine path-classes-flat

# EARLY SIGN-OFF
# The slice is judged on its placed DEF, the top on its netlist.
early-slice: $(BUILD_ROOT)/lpm_slice/4_place.odb
	signoff run $(SIGNOFF_DIR)/lpm_slice.toml --early $(BUILD_ROOT)/lpm_slice/4_place.def

early-engine: $(BUILD_ROOT)/lpm_engine/1_synth.v
	signoff run $(SIGNOFF_DIR)/lpm_engine.toml --early $<

# BENCH RUNS IN THE SIMULATOR
# Runs of the engine's bench that CI and sign-off leave out: any run by
# BENCH_RUN, the long run without the workload's response stall, the
# workload with probes that count SRAM and context activity in every slice,
# and the power virus with those probes and the round-robin checks.
# BENCH_RTL and BENCH_TB can name changed copies of RTL and bench files.
BENCH_DIR ?= $(BUILD_ROOT)/bench
BENCH_RTL ?= $(ENGINE_RTL)
BENCH_TB ?= $(sort $(wildcard tb/*.sv))
BENCH_RUN ?= +test=workload
LONG_CYCLES ?= 20000
ACTIVITY_PROBE ?= tests/probe_pkg.sv tests/activity_probe.sv
ARBITER_PROBE ?= tests/arbiter_probe.sv
VIRUS_SLICE ?= 0
VIRUS_PLUSARGS ?=

# $(1) run name, $(2) further files, $(3) plusargs
define bench_run
	@$(MAKE) --no-print-directory $(CELL_MODELS)
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' "-f $(CELL_MODELS)" $(SRAM_MODELS) $(BENCH_RTL) $(sort $(wildcard model/*.sv)) $(BENCH_TB) \
	  $(2) > $(BENCH_DIR)/$(1).f
	@echo "bench run $(3), log in $(BENCH_DIR)/$(1).log"
	@scripts/sim_check.sh $(BENCH_DIR)/$(1).log "BENCH PASS" $(BENCH_DIR)/$(1).f lpm_tb $(3)
endef

bench-sim:
	$(call bench_run,sim,,$(BENCH_RUN))

bench-long:
	$(call bench_run,long,,+test=long +long_cycles=$(LONG_CYCLES))
	@grep "^long:" $(BENCH_DIR)/long.log

# The workload run has two measured windows, the workload's and the
# ceiling's, and the bank and context probes report at the end of each. The
# figures are the workload window's, which end with the packet bus's line.
bench-activity:
	$(call bench_run,activity,$(ACTIVITY_PROBE),+test=workload)
	@sed '/^activity: packet bus/q' $(BENCH_DIR)/activity.log > $(BENCH_DIR)/activity_workload.log
	@banks=$$(grep -c "^activity: node bank " $(BENCH_DIR)/activity_workload.log); \
	  [ $$banks -eq 32 ] && grep -q "^FIGURE workload_window_end_ns" $(BENCH_DIR)/activity_workload.log \
	  && grep -q "^activity: packet bus" $(BENCH_DIR)/activity_workload.log \
	  || { echo "ACTIVITY FAIL: $$banks of 32 node-bank figures in the workload window, log in $(BENCH_DIR)/activity.log"; exit 1; }
	@grep "^activity: \(packet\|contexts\|result\|descriptor\)" $(BENCH_DIR)/activity_workload.log
	@awk '$$1 == "activity:" && $$2 == "node" { split($$4, part, "."); slice = part[3]; rates[slice] = rates[slice] " " $$5; \
	  sum[slice] += $$5; count[slice]++ } \
	  END { for (slice in sum) printf "activity: node banks of %s read%s a cycle, %.3f on average\n", slice, rates[slice], \
	  sum[slice] / count[slice] }' $(BENCH_DIR)/activity_workload.log | sort

# The run fails without the probes' figures, as it does on any error.
bench-virus:
	$(call bench_run,virus,$(ACTIVITY_PROBE) $(ARBITER_PROBE),+test=virus +virus_slice=$(VIRUS_SLICE) $(VIRUS_PLUSARGS))
	@arbiters=$$(grep -c "^arbiter: .*grants a cycle" $(BENCH_DIR)/virus.log); \
	  [ $$arbiters -eq 6 ] && grep -q "^FIGURE virus_busy_contexts_mean" $(BENCH_DIR)/virus.log \
	  && [ $$(grep -c "^contexts: virus slice" $(BENCH_DIR)/virus.log) -eq 6 ] \
	  || { echo "VIRUS FAIL: $$arbiters of 6 arbiter figures or no context figures, log in $(BENCH_DIR)/virus.log"; exit 1; }
	@grep "^\(FIGURE\|virus:\|full tries:\|arbiter:\|contexts:\|intake:\)" $(BENCH_DIR)/virus.log
	@grep "^activity: \(node\|result\|descriptor\) bank .*u_slice$(VIRUS_SLICE)\." $(BENCH_DIR)/virus.log | cut -c1-140

# The workload run with a probe on every clock gate and on each register
# group that a gate could take. The group part names release 1.3's
# registers and runs only on that RTL, with GATE_GROUPS=672 (its number of
# group lines). By default only the clock gates are read.
GATE_PROBE ?= tests/gate_probe.sv
GATE_GROUPS ?= 0
GATE_SUMMARY ?= $(BENCH_DIR)/gates.txt

bench-gates:
	$(call bench_run,gates,$(GATE_PROBE),$(if $(filter 0,$(GATE_GROUPS)),--define LPM_GATES_ONLY=1) +test=workload)
	@set -o pipefail; python3 -B scripts/gate_share.py $(BENCH_DIR)/gates.log --groups $(GATE_GROUPS) | tee $(GATE_SUMMARY)

.PHONY: bench-sim bench-long bench-activity bench-virus bench-gates

# CONTINUOUS INTEGRATION
ci:
	scripts/ci.sh

# SIGN-OFF
# Every level from a clean checkout to GDS, closed at the grade's period,
# then the sign-off command on each configuration: the slice, the base top
# and the revision at 1.125 GHz, and the slice and the revision at the
# 1.2 GHz grade. Each top counts its slice copies with the power of the
# slice's run at its own period, and the level-power and hot-spot checks
# take the same pair of runs. The slice's runs go beside the top's build,
# which reads only the slice's views; then one top run at a time.
SIGNOFF_RUN = signoff run
ENGINE_SIGNOFF_DIR ?= $(BUILD_ROOT)/signoff/lpm_engine
SLICE_SIGNOFF_REPORT ?= $(BUILD_ROOT)/signoff/lpm_slice/report.json

check-level-power:
	python3 -B scripts/check_level_power.py $(ENGINE_SIGNOFF_DIR) --block lpm_slice --block-report $(SLICE_SIGNOFF_REPORT)
.PHONY: check-level-power

# The revision ECO is made on the base's final top and signed off after it,
# and its netlist takes the netlist checks again.
ECO_SIGNOFF_DIR ?= $(BUILD_ROOT)/signoff/lpm_engine-eco
GRADE_SLICE_SIGNOFF_DIR = $(BUILD_ROOT)/signoff/lpm_slice-1200mhz
GRADE_ECO_SIGNOFF_DIR = $(BUILD_ROOT)/signoff/lpm_engine-eco-1200mhz

# Each part's pair of sign-off runs, for the level-power and hot-spot checks.
check-parts:
	@status=0; \
	$(MAKE) --no-print-directory check-level-power || status=1; \
	$(MAKE) --no-print-directory check-level-power ENGINE_SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) || status=1; \
	$(MAKE) --no-print-directory check-level-power ENGINE_SIGNOFF_DIR=$(GRADE_ECO_SIGNOFF_DIR) \
	  SLICE_SIGNOFF_REPORT=$(GRADE_SLICE_SIGNOFF_DIR)/report.json || status=1; \
	echo "IR hot spots of the revision at 1.2 GHz"; \
	$(MAKE) --no-print-directory check-ir-hotspots SLICE_IR_DIR=$(GRADE_SLICE_SIGNOFF_DIR)/ir \
	  ENGINE_IR_DIR=$(GRADE_ECO_SIGNOFF_DIR)/ir ENGINE_DEF=$(ECO_BUILD)/7_finish.def || status=1; \
	exit $$status
.PHONY: check-parts

# The slices' runs run side by side, each with its log and four cores: the
# base slice at both parts and the half-depth slice. With their default
# cores three runs need about 45 GB early on, and the third was killed for
# memory. They read the slices' GDS, which the views targets do not build.
SLICE_CONFIGS = lpm_slice lpm_slice-1200mhz lpm_slice-n512

signoff-slices: gds-slice views-slice gds-slice-n512 views-slice-n512
	@mkdir -p $(BUILD_ROOT)/signoff
	@status=0; pids=; \
	for config in $(SLICE_CONFIGS); do \
	  echo "$(SIGNOFF_RUN) $(SIGNOFF_DIR)/$$config.toml -j 4, log in $(BUILD_ROOT)/signoff/$$config.log"; \
	  $(SIGNOFF_RUN) $(SIGNOFF_DIR)/$$config.toml -j 4 > $(BUILD_ROOT)/signoff/$$config.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(SLICE_CONFIGS); do \
	  grep -v "^        note" $(BUILD_ROOT)/signoff/$$config.log | grep -E "^(FAIL|ERROR|OPEN) |^        (fail|error) |^SIGNOFF" \
	    || { echo "no verdict for $$config"; status=1; }; \
	done; \
	exit $$status
.PHONY: signoff-slices

# Both parts from a clean checkout. The three slice runs go beside the two
# tops' builds, which read only the slices' views; then one top run at a
# time, since each needs about 28 GB at its start.
signoff:
	rm -rf $(BUILD_ROOT)/lpm_slice $(BUILD_ROOT)/lpm_engine $(ECO_BUILD) $(BUILD_ROOT)/lpm_slice_n512 $(BUILD_ROOT)/lpm_engine_n512
	$(MAKE) gds-slice
	$(MAKE) views-slice
	$(MAKE) gds-slice-n512
	$(MAKE) views-slice-n512
	@echo "the slices' sign-off runs beside the tops' builds, log in $(BUILD_ROOT)/signoff-slices.log"
	@$(MAKE) --no-print-directory signoff-slices > $(BUILD_ROOT)/signoff-slices.log 2>&1 & slices=$$!; \
	status=0; \
	{ $(MAKE) gds-engine && $(MAKE) check-sources-engine; } || status=1; \
	{ $(MAKE) gds-engine-n512 && $(MAKE) check-sources-engine-n512; } || status=1; \
	wait $$slices || status=1; \
	cat $(BUILD_ROOT)/signoff-slices.log; \
	exit $$status
	$(SIGNOFF_RUN) $(SIGNOFF_DIR)/lpm_engine.toml
	$(MAKE) eco-engine
	$(MAKE) check-slice-release
	$(SIGNOFF_RUN) $(SIGNOFF_DIR)/lpm_engine-eco.toml
	$(SIGNOFF_RUN) $(SIGNOFF_DIR)/lpm_engine-eco-1200mhz.toml
	$(SIGNOFF_RUN) $(SIGNOFF_DIR)/lpm_engine-n512.toml
	$(MAKE) check-parts
	$(MAKE) -k checks
	$(MAKE) -k checks-eco
	$(MAKE) -k checks-n512
	$(MAKE) bench-compare-logs COMPARE_SUFFIX=
	$(MAKE) views

# RELEASE RUNS
# The release bars on each configuration of a finished build, scheduled by
# memory: a top run needs about 28 GB in its first 15 minutes and 12.5 GB
# after, and a slice run about 7 GB with four cores. So the three slices run
# together with four cores each, and then the four tops one at a time,
# each into its own folder.
TOP_CONFIGS = lpm_engine lpm_engine-eco lpm_engine-eco-1200mhz lpm_engine-n512
RELEASE_DIR ?= $(BUILD_ROOT)/release

release-runs:
	@mkdir -p $(RELEASE_DIR)
	@status=0; pids=; \
	for config in $(SLICE_CONFIGS); do \
	  echo "$(SIGNOFF_RUN) $(SIGNOFF_DIR)/$$config.toml --release -j 4, log in $(RELEASE_DIR)/$$config.log"; \
	  $(SIGNOFF_RUN) $(SIGNOFF_DIR)/$$config.toml --release -j 4 --out $(RELEASE_DIR)/$$config \
	    > $(RELEASE_DIR)/$$config.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(TOP_CONFIGS); do \
	  echo "$(SIGNOFF_RUN) $(SIGNOFF_DIR)/$$config.toml --release, log in $(RELEASE_DIR)/$$config.log"; \
	  $(SIGNOFF_RUN) $(SIGNOFF_DIR)/$$config.toml --release --out $(RELEASE_DIR)/$$config \
	    > $(RELEASE_DIR)/$$config.log 2>&1 || status=1; \
	done; \
	grep -h "^SIGNOFF" $(RELEASE_DIR)/*.log; \
	exit $$status
.PHONY: release-runs

include part_n512.mk

# HAND-OFF VIEWS
# Both levels from their final databases: GDS, LEF, Liberty of each corner,
# netlist, parasitics, the SDC of each mode, and the database itself with
# its DEF. Every source is looked for before the folder is emptied, and the
# view checks below run on the copies.
HANDOFF_DIR ?= $(BUILD_ROOT)/views

# $(1) block, $(2) view folder, $(3) build folder: pairs of source and hand-off name
handoff_files = $(foreach type,gds v spef odb def,$(3)/7_finish.$(type):$(1).$(type)) \
  $(foreach name,$(1).lef $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib $(patsubst %,$(1)_%,$(or $(4),$(PART_CONSTRAINTS))),$(2)/$(name):$(name))
HANDOFF_FILES = $(call handoff_files,lpm_slice,$(SLICE_VIEW_DIR),$(BUILD_ROOT)/lpm_slice) \
  $(call handoff_files,lpm_engine,$(ECO_VIEW_DIR),$(ECO_BUILD)) \
  $(call handoff_files,lpm_slice_n512,$(N512_SLICE_VIEW_DIR),$(BUILD_ROOT)/lpm_slice_n512,$(N512_CONSTRAINTS)) \
  $(call handoff_files,lpm_engine_n512,$(N512_ENGINE_VIEW_DIR),$(BUILD_ROOT)/lpm_engine_n512,$(N512_CONSTRAINTS))

# The base top is handed off as revision 1, and the base's views stay
# buildable by views-engine. The half-depth part is handed off beside it.
views: gds-slice views-slice eco-engine views-engine-eco gds-slice-n512 views-slice-n512 gds-engine-n512 views-engine-n512
	@for pair in $(HANDOFF_FILES); do \
	  test -s $${pair%%:*} || { echo "hand-off view missing: $${pair%%:*}"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)
	@for pair in $(HANDOFF_FILES); do cp $${pair%%:*} $(HANDOFF_DIR)/$${pair#*:}; done
	@cd $(HANDOFF_DIR) && sha256sum $(foreach pair,$(HANDOFF_FILES),$(lastword $(subst :, ,$(pair)))) > SHA256SUMS
	@ls $(HANDOFF_DIR)
	@$(MAKE) --no-print-directory check-views-slice check-views-engine check-views-slice-n512 check-views-engine-n512 \
	  VIEWS_CHECK_DIR=$(HANDOFF_DIR)
.PHONY: views

# The hand-off folder is a copy, so it is checked against the final files
# it was copied from.
check-handoff: $(foreach pair,$(HANDOFF_FILES),$(firstword $(subst :, ,$(pair))))
	@for pair in $(HANDOFF_FILES); do \
	  cmp -s $${pair%%:*} $(HANDOFF_DIR)/$${pair#*:} \
	    || { echo "HANDOFF FAIL: $(HANDOFF_DIR)/$${pair#*:} is missing or differs from $${pair%%:*}, run make views"; exit 1; }; \
	done
	@echo "HANDOFF PASS: $(words $(HANDOFF_FILES)) views in $(HANDOFF_DIR) equal the final files"
.PHONY: check-handoff

# VIEW CHECKS
# The slice's hand-off views in a fresh session of the timer: LEF, netlist
# and the three Liberty files must agree on every pin, link into a wrapper
# and carry every arc, and clock to output must fall from slow to fast.
# scan_en and test_mode are held by case analysis in both modes, so they
# have no arcs.
VIEWS_CHECK_DIR ?= $(HANDOFF_DIR)
VIEWS_CHECK_WORK ?= $(BUILD_ROOT)/checks/views

# $(1) block, $(2) log name, $(3) period in ps
define check_slice_views
	@mkdir -p $(VIEWS_CHECK_WORK)
	@echo "views of $(1) in $(VIEWS_CHECK_DIR), log in $(VIEWS_CHECK_WORK)/$(2).log"
	@BLOCK=$(1) VIEWS_DIR=$(VIEWS_CHECK_DIR) WORK=$(VIEWS_CHECK_WORK) CLOCK_PINS=core_clk STATIC_PINS="scan_en test_mode" \
	  CHECK_PERIOD=$(3) TECH_LEF=$(KIT_LEF)/asap7_tech_1x_201209.lef timeout 600 \
	  $(PNR) scripts/check_views.tcl > $(VIEWS_CHECK_WORK)/$(2).log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL) |^VIEWS" $(VIEWS_CHECK_WORK)/$(2).log; \
	  if grep -E "^\[(WARNING|ERROR)|^Error" $(VIEWS_CHECK_WORK)/$(2).log; then \
	    echo "VIEWS FAIL: the timer warned or stopped while reading, log in $(VIEWS_CHECK_WORK)/$(2).log"; exit 1; fi; \
	  grep -q "^VIEWS PASS" $(VIEWS_CHECK_WORK)/$(2).log && [ $$status -eq 0 ] \
	  || { echo "VIEWS FAIL: exit status $$status, log in $(VIEWS_CHECK_WORK)/$(2).log"; exit 1; }
endef

check-views-slice:
	$(call check_slice_views,lpm_slice,slice,$(CORE_PERIOD_PS))

check-views-slice-n512:
	$(call check_slice_views,lpm_slice_n512,slice_n512,$(SPEC_PERIOD_PS))

# The merged top GDS must hold the eight slice copies where the DEF places
# them, and the slice cell must hold its layout.
check-views-engine:
	@$(PYTHON_EXE) -B scripts/check_top_gds.py --gds $(VIEWS_CHECK_DIR)/lpm_engine.gds --def $(VIEWS_CHECK_DIR)/lpm_engine.def \
	  --top lpm_engine --block lpm_slice --copies 8

check-views-engine-n512:
	@$(PYTHON_EXE) -B scripts/check_top_gds.py --gds $(VIEWS_CHECK_DIR)/lpm_engine_n512.gds --def $(VIEWS_CHECK_DIR)/lpm_engine_n512.def \
	  --top lpm_engine_n512 --block lpm_slice_n512 --copies 8
.PHONY: check-views-slice check-views-engine check-views-slice-n512 check-views-engine-n512

include checks.mk
include bench_compare.mk
