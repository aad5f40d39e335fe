# BENCH AGAINST RELEASE 1.5
# The base part's bench must print exactly what it printed for release 1.5
# at the same seeds: every FIGURE line, every summary and count, and the
# verdict of every run of the slice, the top and the top's revision ECO.
# tests/bench_release15.txt holds those lines, written by
# scripts/bench_compare.py --write from release 1.5's bench runs.
BENCH_REFERENCE ?= tests/bench_release15.txt
# Runs added to the bench since, which the comparison lists and leaves out.
BENCH_NEW_RUNS = test=mbist_reset_status,sram_stuck=7
COMPARE_CONFIGS ?= lpm_slice lpm_engine lpm_engine-eco
COMPARE_DIR = $(BUILD_ROOT)/signoff

bench-compare: $(SRAM_LIBS) $(ECO_SOURCE)/patches.txt
	@status=0; for config in $(COMPARE_CONFIGS); do \
	  echo "bench of $$config, log in $(COMPARE_DIR)/$$config.compare.log"; \
	  signoff run $(SIGNOFF_DIR)/$$config.toml --only lock,design,bench --out $(COMPARE_DIR)/$$config.compare \
	    > $(COMPARE_DIR)/$$config.compare.log 2>&1 || { tail -3 $(COMPARE_DIR)/$$config.compare.log; status=1; }; \
	done; \
	python3 -B scripts/bench_compare.py $(BENCH_REFERENCE) $(BENCH_NEW_RUNS:%=--new %) \
	  $(foreach config,$(COMPARE_CONFIGS),--bench $(config) $(COMPARE_DIR)/$(config).compare/bench) || status=1; \
	exit $$status

# The comparison must fail on a run log with one FIGURE line changed.
bench-compare-case:
	@mkdir -p $(CHECK_DIR)
	@python3 -B scripts/bench_compare.py $(BENCH_REFERENCE) \
	  --run lpm_engine test=workload tests/cases/bench_workload_throughput_changed.log \
	  > $(CHECK_DIR)/bench_compare_case.log 2>&1; status=$$?; cat $(CHECK_DIR)/bench_compare_case.log; \
	if [ $$status -eq 1 ] && grep -q "expected 'FIGURE lookups_per_kcycle 2000.0', got 'FIGURE lookups_per_kcycle 1999.0'" \
	  $(CHECK_DIR)/bench_compare_case.log; then echo "CASE PASS: the comparison fails on the changed line"; \
	else echo "CASE FAIL: the comparison did not fail on the changed line"; exit 1; fi

# CI compares the bench logs of its own runs of the three configurations,
# and make signoff those of its whole runs (COMPARE_SUFFIX empty).
COMPARE_SUFFIX ?= .bench

bench-compare-logs:
	@python3 -B scripts/bench_compare.py $(BENCH_REFERENCE) $(BENCH_NEW_RUNS:%=--new %) \
	  $(foreach config,$(COMPARE_CONFIGS),--bench $(config) $(COMPARE_DIR)/$(config)$(COMPARE_SUFFIX)/bench)

.PHONY: bench-compare bench-compare-case bench-compare-logs

# HALF-DEPTH BENCH ON A TABLE PORT THAT DROPS BIT 9 ON WRITES
# The half-depth part's bench runs tables on a copy of the RTL whose table
# port loses address bit 9 on writes, so a write past the part's node words
# lands 0x200 lower. The case passes only when the real RTL passes the run
# and the copy fails it on a register read.
BIT9_DIR = $(CHECK_DIR)/bench_bit9
BIT9_UNIT = rtl/slice/lpm_table_port.sv
BIT9_PATCH = tests/cases/table_write_bit9_dropped.patch
BIT9_RUN = --define LPM_N512=1 +test=tables
N512_BENCH_FILES = -f $(BIT9_DIR)/cells/cells.f $(N512_SRAMS:%=sim/%.v) $(N512_ENGINE_RTL) $(sort $(wildcard model/*.sv)) \
  $(sort $(wildcard tb/*.sv))

bench-case-write-bit9:
	@$(MAKE) --no-print-directory CHECK_DIR=$(BIT9_DIR) $(BIT9_DIR)/cells/cells.f
	@rm -rf $(BIT9_DIR)/bad && mkdir -p $(BIT9_DIR)/bad
	@cp $(BIT9_UNIT) $(BIT9_DIR)/bad/
	@patch --batch --fuzz=0 $(BIT9_DIR)/bad/$(notdir $(BIT9_UNIT)) $(BIT9_PATCH) > /dev/null
	@printf '%s\n' $(N512_BENCH_FILES) > $(BIT9_DIR)/good.f
	@printf '%s\n' $(patsubst $(BIT9_UNIT),$(BIT9_DIR)/bad/$(notdir $(BIT9_UNIT)),$(N512_BENCH_FILES)) > $(BIT9_DIR)/bad.f
	@echo "bench run tables on the real RTL, log in $(BIT9_DIR)/good.log"
	@scripts/sim_check.sh $(BIT9_DIR)/good.log "BENCH PASS" $(BIT9_DIR)/good.f lpm_tb $(BIT9_RUN)
	@echo "bench run tables on the copy, log in $(BIT9_DIR)/bad.log"
	@timeout $(SIM_TIMEOUT) $(SIM) $(BIT9_DIR)/bad.f lpm_tb $(BIT9_RUN) > $(BIT9_DIR)/bad.log 2>&1; status=$$?; \
	grep -m 3 "^ERROR" $(BIT9_DIR)/bad.log; \
	if [ $$status -eq 124 ]; then echo "CASE FAIL: the run on the copy timed out after $(SIM_TIMEOUT) s"; exit 1; fi; \
	if grep -q "^BENCH FAIL" $(BIT9_DIR)/bad.log && grep -q "^ERROR at .*register read" $(BIT9_DIR)/bad.log \
	  && ! grep -q "^BENCH PASS" $(BIT9_DIR)/bad.log; then echo "CASE PASS: the bench fails on the copy"; \
	else echo "CASE FAIL: the bench did not fail on the copy with a register read"; exit 1; fi

.PHONY: bench-case-write-bit9
