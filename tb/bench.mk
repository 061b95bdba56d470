BENCH_BUILD ?= build/bench
BENCH_JOBS ?= 2

BENCH_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j $(BENCH_JOBS) \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique
BENCH_TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_PORT_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/bf_port.json"))["files"]))')

# bench LOG
# passes when the run's log ends in BENCH PASS with no error before it
define bench_passed
grep -q '^BENCH PASS$$' $(1) && ! grep -q '^ERROR\|^BENCH FAIL' $(1)
endef

.PHONY: bench-pins pins-selftest wander-selftest

# top bench, as the sign-off builds it
$(BENCH_BUILD)/top/bench: design.json $(BENCH_TOP_RTL) tb/bf_tb_pkg.sv tb/bf_top_tb.sv tb/models/asap7_cells.sv \
  tb/models/fakeregfile_64x64.sv
	@mkdir -p $(@D)
	@$(BENCH_VERILATOR) --Mdir $(@D)/obj --top-module bf_top_tb -o ../bench \
	  tb/models/asap7_cells.sv tb/models/fakeregfile_64x64.sv $(BENCH_TOP_RTL) tb/bf_tb_pkg.sv tb/bf_top_tb.sv \
	  > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

# partition pin bench
$(BENCH_BUILD)/pins/bench: designs/bf_port.json $(BENCH_PORT_RTL) tb/bf_tb_pkg.sv tb/bf_port_tb.sv \
  tb/models/asap7_cells.sv
	@mkdir -p $(@D)
	@$(BENCH_VERILATOR) --Mdir $(@D)/obj --top-module bf_port_tb -o ../bench \
	  tb/models/asap7_cells.sv $(BENCH_PORT_RTL) tb/bf_tb_pkg.sv tb/bf_port_tb.sv \
	  > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

bench-pins: $(BENCH_BUILD)/pins/bench
	@for run in lanes faults; do \
	  $< +test=$$run +period_ns=0.8889 > $(BENCH_BUILD)/pins/$$run.log 2>&1; \
	  grep '^CHECK\|^ERROR' $(BENCH_BUILD)/pins/$$run.log; \
	  $(call bench_passed,$(BENCH_BUILD)/pins/$$run.log) || { echo "bench-pins: run $$run failed"; exit 1; }; \
	done
	@echo "bench-pins: both runs pass"

# the pin bench must fail on a partition whose flush ignores the core reset
PINS_SELFTEST := $(BENCH_BUILD)/pins-selftest

pins-selftest:
	@mkdir -p $(PINS_SELFTEST)
	@sed 's/^  assign flush     = !rst_n || fault_set;$$/  assign flush     = fault_set;/' rtl/bf_port_eb_read.sv \
	  > $(PINS_SELFTEST)/bf_port_eb_read.sv
	@if cmp -s rtl/bf_port_eb_read.sv $(PINS_SELFTEST)/bf_port_eb_read.sv; then \
	  echo "pins-selftest: no flush found to change"; exit 1; fi
	@$(BENCH_VERILATOR) --Mdir $(PINS_SELFTEST)/obj --top-module bf_port_tb -o ../bench tb/models/asap7_cells.sv \
	  $(patsubst rtl/bf_port_eb_read.sv,$(PINS_SELFTEST)/bf_port_eb_read.sv,$(BENCH_PORT_RTL)) \
	  tb/bf_tb_pkg.sv tb/bf_port_tb.sv > $(PINS_SELFTEST)/build.log 2>&1 \
	  || { tail -n 20 $(PINS_SELFTEST)/build.log; exit 1; }
	@$(PINS_SELFTEST)/bench +test=lanes +period_ns=0.8889 > $(PINS_SELFTEST)/lanes.log 2>&1
	@if $(call bench_passed,$(PINS_SELFTEST)/lanes.log); then \
	  echo "pins-selftest: the bench passed a flush that ignores the core reset"; exit 1; fi
	@grep -q '^ERROR .*lane_valid 1 and lane_up 0 at the edge after core_rst_n was sampled low' $(PINS_SELFTEST)/lanes.log
	@echo "pins-selftest: the bench fails on a flush that ignores the core reset"

# the sustained run must report slips once the port clocks wander past the buffer's margin
wander-selftest: $(BENCH_BUILD)/top/bench
	@$< +test=workload +wander_periods=6 +period_ns=0.8889 > $(BENCH_BUILD)/top/wander_selftest.log 2>&1
	@grep '^CHECK\|^FIGURE eb_slips\|^FIGURE misaligned' $(BENCH_BUILD)/top/wander_selftest.log
	@if $(call bench_passed,$(BENCH_BUILD)/top/wander_selftest.log); then \
	  echo "wander-selftest: the sustained run passed a wander of 6 periods"; exit 1; fi
	@grep -q '^CHECK elastic buffers and alignment: FAIL' $(BENCH_BUILD)/top/wander_selftest.log
	@grep -q '^FIGURE eb_slips [1-9]' $(BENCH_BUILD)/top/wander_selftest.log
	@echo "wander-selftest: the sustained run reports slips at a wander of 6 periods"
