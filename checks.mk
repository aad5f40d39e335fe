# PROJECT CHECKS
# Sign-off checks that the sign-off command does not make. Each one fails
# when an input, a tool or a report line is missing.
CHECK_DIR ?= $(BUILD_ROOT)/checks
SIM_TIMEOUT ?= 1800
export SIM SIM_TIMEOUT

# The part's blocks. The half-depth part's checks set these and the inputs
# below to its own (checks_n512.mk).
SLICE_BLOCK ?= lpm_slice
ENGINE_BLOCK ?= lpm_engine

SLICE_NETLIST ?= $(BUILD_ROOT)/lpm_slice/7_finish.v
ENGINE_NETLIST ?= $(BUILD_ROOT)/lpm_engine/7_finish.v
SLICE_SPEF ?= $(BUILD_ROOT)/lpm_slice/7_finish.spef
ENGINE_SPEF ?= $(BUILD_ROOT)/lpm_engine/7_finish.spef
SLICE_CHAIN_REPORT ?= $(BUILD_ROOT)/lpm_slice/reports/scan_chains.txt
ENGINE_CHAIN_REPORT ?= $(firstword $(wildcard $(BUILD_ROOT)/lpm_engine/reports/scan_chains.txt) $(BUILD_ROOT)/lpm_engine/logs/place.log)

.PHONY: checks checks-eco check-sims check-scan-slice check-scan-engine check-reset-x check-status-crossing check-mbist-netlist
.PHONY: check-flat-timing check-clock-engine check-slvt check-utilization check-channels check-ir-hotspots check-spares

checks: check-scan-slice check-scan-engine check-reset-x check-status-crossing check-mbist-netlist check-flat-timing \
  check-clock-engine check-slvt check-utilization check-channels check-ir-hotspots check-spares

# The revision ECO's netlist takes every check that its change can move.
# The spare check stays on the base, where no spare is used yet.
ECO_CHECKS = check-scan-engine check-reset-x check-mbist-netlist check-flat-timing check-clock-engine check-slvt \
  check-ir-hotspots

checks-eco:
	@$(MAKE) --no-print-directory -k $(ECO_CHECKS) CHECK_DIR=$(BUILD_ROOT)/checks/eco \
	  ENGINE_NETLIST=$(BUILD_ROOT)/lpm_engine-eco/7_finish.v ENGINE_SPEF=$(BUILD_ROOT)/lpm_engine-eco/7_finish.spef \
	  ENGINE_DEF=$(BUILD_ROOT)/lpm_engine-eco/7_finish.def ENGINE_IR_DIR=$(BUILD_ROOT)/signoff/lpm_engine-eco/ir

# CELL MODELS
CELL_MODELS = $(CHECK_DIR)/cells/cells.f
SRAM_MODELS = $(SRAMS:%=sim/%.v)
export CELL_MODELS SRAM_MODELS

$(CELL_MODELS): scripts/sim_cell_models.py
	@python3 -B scripts/sim_cell_models.py --kit $(PLATFORM_DIR)/verilog/stdcell --out $(CHECK_DIR)/cells

# NETLIST SIMULATIONS
# Every simulation runs on the netlists that the finish stage writes, after
# routing, ECO and fill.
check-sims: check-scan-slice check-scan-engine check-reset-x check-mbist-netlist

# SCAN SHIFT
# The slice's chains on its own netlist, then all 196 chains through the
# engine's pins, with the slices as their netlists inside the top. Each
# netlist's chain report follows it in the same order.
SCAN_CHAINS_SLICE = 20
SCAN_CHAINS_ENGINE = 196

check-scan-slice: $(CELL_MODELS)
	@scripts/sim_scan_shift.sh $(CHECK_DIR)/scan_slice "$(SLICE_NETLIST)" "$(SLICE_CHAIN_REPORT)" $(SCAN_CHAINS_SLICE)

check-scan-engine: $(CELL_MODELS)
	@scripts/sim_scan_shift.sh $(CHECK_DIR)/scan_engine "$(ENGINE_NETLIST) $(SLICE_NETLIST)" \
	  "$(ENGINE_CHAIN_REPORT) $(SLICE_CHAIN_REPORT)" $(SCAN_CHAINS_ENGINE)

# MBIST STATUS CROSSING
# The bench's crossing run delays one bit of the MBIST run state inside the
# TAP, which sign-off's bench may not reach, so it runs here on the RTL of
# the part's top.
STATUS_DEFINES ?=
STATUS_RUN = --define LPM_STATUS_PROBE=1 $(STATUS_DEFINES) +test=mbist_status_cross +sram_stuck=7

check-status-crossing: $(CELL_MODELS)
	@mkdir -p $(CHECK_DIR)/status_crossing
	@printf '%s\n' "-f $(CELL_MODELS)" $(SRAM_MODELS) $(RESET_RTL) $(sort $(wildcard model/*.sv)) \
	  $(sort $(wildcard tb/*.sv)) > $(CHECK_DIR)/status_crossing/rtl.f
	@echo "MBIST status crossing on $(ENGINE_BLOCK), log in $(CHECK_DIR)/status_crossing/rtl.log"
	@scripts/sim_check.sh $(CHECK_DIR)/status_crossing/rtl.log "BENCH PASS" $(CHECK_DIR)/status_crossing/rtl.f lpm_tb \
	  $(STATUS_RUN)
	@grep "^mbist_status_cross:" $(CHECK_DIR)/status_crossing/rtl.log

# RESET FROM AN UNKNOWN STATE
# The engine's RTL, then the final netlists of both levels, each from
# unknown flops and memories. A probe bound to the kit's clock-gate cells
# also fails either run on any gate whose enable is unknown after reset.
# RESET_RTL can name changed copies of the RTL.
RESET_NETLISTS ?= $(ENGINE_NETLIST) $(SLICE_NETLIST)
RESET_RTL ?= $(ENGINE_RTL)
RESET_PROBES = tests/gate_enable_probe.sv

check-reset-x: $(CELL_MODELS)
	@mkdir -p $(CHECK_DIR)/reset_x
	@printf '%s\n' "-f $(CELL_MODELS)" $(SRAM_MODELS) $(RESET_RTL) tests/reset_x_tb.sv $(RESET_PROBES) \
	  > $(CHECK_DIR)/reset_x/rtl.f
	@printf '%s\n' "-f $(CELL_MODELS)" $(SRAM_MODELS) $(RESET_NETLISTS) tests/reset_x_tb.sv $(RESET_PROBES) \
	  > $(CHECK_DIR)/reset_x/netlist.f
	@status=0; \
	for run in rtl netlist; do \
	  log=$(CHECK_DIR)/reset_x/$$run.log; \
	  if [ $$run = rtl ]; then echo "reset from unknown state, RTL"; options=; \
	  else echo "reset from unknown state, netlists $(RESET_NETLISTS)"; options=--gates; fi; \
	  options="$$options --define ENGINE_TOP=$(ENGINE_BLOCK)"; \
	  scripts/sim_check.sh $$log "RESET X PASS" $(CHECK_DIR)/reset_x/$$run.f reset_x_tb $$options || status=1; \
	  verdict=$$(grep -hoE "GATE ENABLE (PASS|FAIL).*" $$log 2>/dev/null | head -1); \
	  echo "$${verdict:-GATE ENABLE FAIL: no verdict in $$log}"; \
	  case "$$verdict" in "GATE ENABLE PASS"*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status

# MBIST ON THE NETLISTS
# Good memories, then a stuck bit in every node bank, every result bank
# and every descriptor bank (the memory models' fault mask). A run written
# MASK:WORD moves the stuck bit from word 5 to that word. Each run must
# also count every macro of the engine as tested at every word it holds,
# by a tally bound into each SRAM macro that the netlists instantiate.
MBIST_FAULTS ?= 0 1 2 4
MBIST_SRAMS = 48

check-mbist-netlist: $(CELL_MODELS)
	@mkdir -p $(CHECK_DIR)/mbist
	@for file in $(ENGINE_NETLIST) $(SLICE_NETLIST); do \
	  [ -s $$file ] || { echo "MBIST FAIL: missing input $$file"; exit 1; }; \
	done
	@python3 -B scripts/sram_binds.py $(foreach file,$(ENGINE_NETLIST) $(SLICE_NETLIST),--netlist $(file)) \
	  $(SRAM_MODELS:%=--model %) --out $(CHECK_DIR)/mbist/sram_binds.sv \
	  || { echo "MBIST FAIL: no tally for the SRAM macros of $(ENGINE_NETLIST)"; exit 1; }
	@printf '%s\n' "-f $(CELL_MODELS)" $(SRAM_MODELS) $(ENGINE_NETLIST) $(SLICE_NETLIST) tests/mbist_netlist_tb.sv \
	  $(CHECK_DIR)/mbist/sram_binds.sv > $(CHECK_DIR)/mbist/netlist.f
	@status=0; \
	for fault in $(MBIST_FAULTS); do \
	  mask=$${fault%%:*}; word=; where=; name=$$mask; \
	  case $$fault in *:*) word=+sram_stuck_word=$${fault#*:}; where=" at word $${fault#*:}"; name=$${mask}_word_$${fault#*:};; esac; \
	  log=$(CHECK_DIR)/mbist/stuck_$$name.log; \
	  echo "MBIST through the TAP, stuck-bit mask $$mask$$where"; \
	  scripts/sim_check.sh $$log "MBIST PASS" $(CHECK_DIR)/mbist/netlist.f mbist_netlist_tb --gates \
	    --define ENGINE_TOP=$(ENGINE_BLOCK) +sram_stuck=$$mask $$word $(MBIST_ARGS) || status=1; \
	  grep -E "^MBIST SRAMS" $$log; \
	  grep -q "^MBIST SRAMS: $(MBIST_SRAMS) of $(MBIST_SRAMS) tested" $$log \
	    || { echo "MBIST FAIL: not all $(MBIST_SRAMS) SRAMs tested, log in $$log"; status=1; }; \
	done; \
	exit $$status

# FLAT TIMING AND CLOCK TREE
# The top's netlist with every slice copy's netlist and parasitics, timed
# in the layout tool. FLAT_TOP set to the slice's block times the slice
# alone.
FLAT_TOP ?= $(ENGINE_BLOCK)
flat_inputs = FLAT_TOP=$(FLAT_TOP) FLAT_SDC=$(call block_sdc,$(FLAT_TOP)) BUILD=$(CHECK_DIR)/flat \
  SLICE_NETLIST=$(SLICE_NETLIST) SLICE_SPEF=$(SLICE_SPEF) ENGINE_NETLIST=$(ENGINE_NETLIST) ENGINE_SPEF=$(ENGINE_SPEF)

# Both run at each part's period, since the base's layouts serve both parts.
CHECK_PERIODS ?= $(PART_PERIODS_PS)
CHECK_SRAM_LIBS ?= $(SRAM_LIBS)

check-flat-timing: $(CHECK_SRAM_LIBS)
	@mkdir -p $(CHECK_DIR)/flat
	@status=0; for period in $(CHECK_PERIODS); do \
	  log=$(CHECK_DIR)/flat/timing_$(FLAT_TOP)_$$period.log; \
	  echo "flat timing of $(FLAT_TOP) at $$period ps, log in $$log"; \
	  CORE_PERIOD_PS=$$period $(flat_inputs) CHECK_REPORT=$(CHECK_DIR)/flat/paths_$(FLAT_TOP)_$$period.txt timeout 1800 \
	    $(PNR) scripts/check_flat_timing.tcl > $$log 2>&1; \
	  code=$$?; grep -E "^(PASS|FAIL) |^FLAT" $$log; \
	  grep -q "^FLAT TIMING PASS" $$log && [ $$code -eq 0 ] \
	    || { [ $$code -eq 124 ] && echo "FLAT TIMING FAIL: timed out"; echo "log in $$log"; status=1; }; \
	done; exit $$status

# Skew and insertion delay at the slow corner, where the limits stand.
check-clock-engine: $(CHECK_SRAM_LIBS)
	@mkdir -p $(CHECK_DIR)/flat
	@status=0; for period in $(CHECK_PERIODS); do \
	  log=$(CHECK_DIR)/flat/clock_$(FLAT_TOP)_$$period.log; \
	  echo "clock tree of $(FLAT_TOP) at $$period ps, log in $$log"; \
	  CORE_PERIOD_PS=$$period $(flat_inputs) CORNERS=slow timeout 1800 \
	    $(PNR) scripts/check_clock_tree.tcl > $$log 2>&1; \
	  code=$$?; grep -E "^(PASS|FAIL) |^FLAT|^CLOCK" $$log; \
	  grep -q "^CLOCK TREE PASS" $$log && [ $$code -eq 0 ] \
	    || { [ $$code -eq 124 ] && echo "CLOCK TREE FAIL: timed out"; echo "log in $$log"; status=1; }; \
	done; exit $$status

# CELL MIX AND FLOORPLAN
check-slvt:
	@python3 -B scripts/check_slvt.py --netlist $(SLICE_NETLIST) --netlist $(ENGINE_NETLIST)

# The floorplan check holds the slice's utilization. Its figure is taken
# from a run on the placed design, whatever its other checks say.
UTILIZATION_DEF ?= $(BUILD_ROOT)/lpm_slice/4_place.def

check-utilization:
	@mkdir -p $(CHECK_DIR)/utilization
	@BLOCK=$(SLICE_BLOCK) BUILD=$(CHECK_DIR)/utilization CHECK_DEF=$(UTILIZATION_DEF) timeout 600 \
	  $(PNR) scripts/check_floorplan.tcl > $(CHECK_DIR)/utilization/check_floorplan.log 2>&1; \
	  line=$$(grep -E "^(PASS|FAIL) +utilization " $(CHECK_DIR)/utilization/check_floorplan.log); \
	  if [ -z "$$line" ]; then \
	    tail -3 $(CHECK_DIR)/utilization/check_floorplan.log; \
	    echo "UTILIZATION FAIL: no utilization figure, log in $(CHECK_DIR)/utilization/check_floorplan.log"; exit 1; \
	  fi; \
	  echo "$$line on $(UTILIZATION_DEF)"; \
	  case "$$line" in PASS*) echo "UTILIZATION PASS";; *) echo "UTILIZATION FAIL"; exit 1;; esac

# The whole floorplan check on the slice's placed DEF as it stands. The
# level's own check-floorplan target would first rebuild the placement
# from any flow input that has changed.
FLOORPLAN_DEF ?= $(UTILIZATION_DEF)

check-floorplan-placed:
	@mkdir -p $(CHECK_DIR)/floorplan
	@BLOCK=$(SLICE_BLOCK) BUILD=$(CHECK_DIR)/floorplan CHECK_DEF=$(FLOORPLAN_DEF) timeout 600 \
	  $(PNR) scripts/check_floorplan.tcl > $(CHECK_DIR)/floorplan/check_floorplan.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|NOTE) |^FLOORPLAN" $(CHECK_DIR)/floorplan/check_floorplan.log; \
	  grep -q "^FLOORPLAN CHECK PASS" $(CHECK_DIR)/floorplan/check_floorplan.log && [ $$status -eq 0 ] \
	    || { echo "FLOORPLAN CHECK FAIL: exit status $$status, log in $(CHECK_DIR)/floorplan/check_floorplan.log"; exit 1; }
.PHONY: check-floorplan-placed

# The slice abstract that the top was placed with names the copies.
CHANNELS_DEF ?= $(BUILD_ROOT)/lpm_engine/4_place.def
SLICE_LEF ?= $(SLICE_VIEW_DIR)/$(SLICE_BLOCK).lef

check-channels:
	@python3 -B scripts/check_channels.py --def $(CHANNELS_DEF) --lef $(SLICE_LEF)

# IR DROP AT THE HOT SPOTS
# Sign-off's static drop files of both levels, added at each slice copy.
# The node banks are the slice's SRAMs with 64-bit words, each read from
# its master's LEF in the kit.
SLICE_IR_DIR ?= $(BUILD_ROOT)/signoff/lpm_slice/ir
ENGINE_IR_DIR ?= $(BUILD_ROOT)/signoff/lpm_engine/ir
SLICE_DEF ?= $(BUILD_ROOT)/lpm_slice/7_finish.def
ENGINE_DEF ?= $(BUILD_ROOT)/lpm_engine/7_finish.def

check-ir-hotspots:
	@python3 -B scripts/check_ir_hotspots.py --slice-ir $(SLICE_IR_DIR) --slice-def $(SLICE_DEF) \
	  --lef-dir $(KIT_LEF) --top-ir $(ENGINE_IR_DIR) --top-def $(ENGINE_DEF) --slice-lef $(SLICE_LEF)

# SPARE CELLS
# Every planned spare of both levels in the final databases, as the plan in
# flow/spares.tcl gives it. SLICE_SPARE_DB and ENGINE_SPARE_DB can name
# other databases.
SLICE_SPARE_DB ?= $(BUILD_ROOT)/lpm_slice/7_finish.odb
ENGINE_SPARE_DB ?= $(BUILD_ROOT)/lpm_engine/7_finish.odb

check-spares: $(CHECK_SRAM_LIBS)
	@mkdir -p $(CHECK_DIR)/spares
	@status=0; \
	for pair in $(SLICE_BLOCK):$(SLICE_SPARE_DB) $(ENGINE_BLOCK):$(ENGINE_SPARE_DB); do \
	  level=$${pair%%:*}; log=$(CHECK_DIR)/spares/$$level.log; \
	  BLOCK=$$level BUILD=$(BUILD_ROOT)/$$level CHECK_DB=$${pair#*:} timeout 600 \
	    $(PNR) scripts/check_spares.tcl > $$log 2>&1 || status=1; \
	  grep -E "^(fault|SPARES)" $$log | tail -6 | grep . || { echo "SPARES FAIL: no verdict for $$level, log in $$log"; status=1; }; \
	done; \
	exit $$status

# A layout case script writes its bad input under build/checks/bad.
layout-case:
	@test -n "$(CASE)" || { echo "name the case script: make layout-case CASE=tests/cases/NAME.tcl"; exit 1; }
	@mkdir -p $(CHECK_DIR)/bad
	$(PNR) $(CASE) > $(CHECK_DIR)/bad/$(notdir $(basename $(CASE))).log 2>&1 \
	  || { tail -20 $(CHECK_DIR)/bad/$(notdir $(basename $(CASE))).log; exit 1; }
.PHONY: layout-case

# LOCKSTEP WITH RELEASE 1.3
# Release 1.3's RTL, taken from git with every module and package renamed,
# runs beside the current RTL on the same random stimulus. Each run fails on
# any output that differs where release 1.3 gives a known value.
# LOCKSTEP_SLICE_RTL and LOCKSTEP_ENGINE_RTL can name changed copies.
LOCKSTEP_RELEASE = 816616e
LOCKSTEP_PREFIX = r13_
LOCKSTEP_DIR = $(CHECK_DIR)/lockstep
LOCKSTEP_SEEDS = 1 2 3
LOCKSTEP_SLICE_CYCLES = 200000
LOCKSTEP_SLICE_RTL ?= $(SLICE_RTL)

.PHONY: check-lockstep-slice lockstep-release

lockstep-release:
	@python3 -B scripts/release_rtl.py --revision $(LOCKSTEP_RELEASE) --prefix $(LOCKSTEP_PREFIX) \
	  --out $(LOCKSTEP_DIR)/release rtl/lpm_pkg.sv rtl/common rtl/mem rtl/slice rtl/top

# $(1) bench, $(2) file list, $(3) cycles
define lockstep_runs
	@status=0; for seed in $(LOCKSTEP_SEEDS); do \
	  echo "lockstep $(1), seed $$seed, $(3) cycles, log in $(LOCKSTEP_DIR)/$(1)_$$seed.log"; \
	  scripts/sim_check.sh $(LOCKSTEP_DIR)/$(1)_$$seed.log "LOCKSTEP PASS" $(2) $(1) +seed=$$seed +cycles=$(3) \
	    || status=1; \
	  grep "^lockstep: " $(LOCKSTEP_DIR)/$(1)_$$seed.log | grep -v " unknown in "; \
	done; exit $$status
endef

check-lockstep-slice: $(CELL_MODELS) lockstep-release
	@{ echo "-f $(CELL_MODELS)"; printf '%s\n' $(SRAM_MODELS); grep -v "/rtl/top/" $(LOCKSTEP_DIR)/release/files.f; \
	  printf '%s\n' $(LOCKSTEP_SLICE_RTL) tests/lockstep_slice_tb.sv; } > $(LOCKSTEP_DIR)/slice.f
	$(call lockstep_runs,lockstep_slice_tb,$(LOCKSTEP_DIR)/slice.f,$(LOCKSTEP_SLICE_CYCLES))

LOCKSTEP_ENGINE_CYCLES = 200000
LOCKSTEP_ENGINE_RTL ?= $(ENGINE_RTL)

.PHONY: check-lockstep-engine

check-lockstep-engine: $(CELL_MODELS) lockstep-release
	@{ echo "-f $(CELL_MODELS)"; printf '%s\n' $(SRAM_MODELS); cat $(LOCKSTEP_DIR)/release/files.f; \
	  printf '%s\n' $(LOCKSTEP_ENGINE_RTL) tests/lockstep_engine_tb.sv; } > $(LOCKSTEP_DIR)/engine.f
	$(call lockstep_runs,lockstep_engine_tb,$(LOCKSTEP_DIR)/engine.f,$(LOCKSTEP_ENGINE_CYCLES))

include checks_n512.mk
