# Testbench runs

BENCH_RUNS ?= workload errors retry capture resets mbist mixed mbist_entry reset_edge mbist_crossings apb_reset apb_reset_answer mbist_reset_status
BENCH_THREADS ?= 3
BENCH_DIR := $(BUILD)/bench
BENCH_RTL := $(wildcard rtl/common/*.sv) $(wildcard rtl/channel/*.sv) $(wildcard rtl/top/*.sv) \
             $(wildcard rtl/models/*.sv)
BENCH_FILES := model/stettler_model_pkg.sv $(wildcard tb/cells/*.v) $(BENCH_RTL) tb/stettler_tb.sv
BENCH_BINARY := $(BENCH_DIR)/verilated/stettler_tb

# A run passes when its last line of its own is BENCH PASS; the simulator's closing lines start with "- ".
define bench_verdict
grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS'
endef

.PHONY: bench bench-four-state xcheck

$(BENCH_BINARY): $(BENCH_FILES) tb/tb.mk
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module stettler_tb --Mdir $(BENCH_DIR)/verilated -o stettler_tb $(BENCH_FILES) \
	  > $(BENCH_DIR)/build.log 2>&1 || { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }

bench: $(BENCH_BINARY)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s%N); \
	  $(BENCH_BINARY) +test=$$run +period_ns=1 > $(BENCH_DIR)/$$run.log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if $(call bench_verdict,$(BENCH_DIR)/$$run.log); then \
	    echo "bench $$run: pass in $$milliseconds ms"; \
	  else \
	    echo "bench $$run: FAIL in $$milliseconds ms, see $(BENCH_DIR)/$$run.log"; failed=1; \
	  fi; \
	done; \
	grep -h '^FIGURE' $(BENCH_DIR)/workload.log 2>/dev/null || true; \
	exit $$failed

# Move an unread APB pin inside a capture window and require the bench to fail on it
.PHONY: bench-fault-apb-capture
bench-fault-apb-capture: $(BENCH_BINARY)
	@$(BENCH_BINARY) +test=resets +period_ns=1 +apb_moves_in_capture > $(BENCH_DIR)/apb-capture-fault.log 2>&1 || true
	@if $(call bench_verdict,$(BENCH_DIR)/apb-capture-fault.log); then \
	  echo "the bench passed with an APB pin moving in capture"; exit 1; fi
	@grep -q "ERROR.*apb_steady_in_capture" $(BENCH_DIR)/apb-capture-fault.log && echo "apb_steady_in_capture caught the moving pin"

# Pulse the core reset inside a shift and require the bench to fail on it
.PHONY: bench-fault-reset-shift
bench-fault-reset-shift: $(BENCH_BINARY)
	@$(BENCH_BINARY) +test=resets +period_ns=1 +reset_moves_in_shift > $(BENCH_DIR)/reset-shift-fault.log 2>&1 || true
	@if $(call bench_verdict,$(BENCH_DIR)/reset-shift-fault.log); then \
	  echo "the bench passed with core_rst_n moving in shift"; exit 1; fi
	@grep -q "ERROR.*core_reset_steady_in_shift" $(BENCH_DIR)/reset-shift-fault.log && echo "core_reset_steady_in_shift caught the moving reset"

bench-four-state: $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)/four-state
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(SIM_RUN) -top stettler_tb $(BENCH_FILES) +test=$$run +period_ns=1 \
	    > $(BENCH_DIR)/four-state/$$run.log 2>&1; \
	  if $(call bench_verdict,$(BENCH_DIR)/four-state/$$run.log); then \
	    echo "four-state bench $$run: pass"; \
	  else \
	    echo "four-state bench $$run: FAIL, see $(BENCH_DIR)/four-state/$$run.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

xcheck: $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)/four-state
	$(SIM_RUN) -top stettler_tb $(BENCH_FILES) +test=xcheck +period_ns=1 \
	  > $(BENCH_DIR)/four-state/xcheck.log 2>&1 || true
	@if $(call bench_verdict,$(BENCH_DIR)/four-state/xcheck.log); then \
	  echo "xcheck: no control output unknown after reset"; \
	else \
	  tail -n 20 $(BENCH_DIR)/four-state/xcheck.log; echo "xcheck: FAIL"; exit 1; \
	fi
