SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS := 8

include flow/common/asap7.mk

# orfs LEVEL TARGET...
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/build/flow/$(1)/orfs \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(ASAP7_DONT_USE)'

# stage LEVEL NAME INPUT
# runs flow/LEVEL/NAME.tcl on INPUT and keeps its result only when the script ends cleanly
define stage
@mkdir -p build/flow/$(1)/logs build/flow/$(1)/reports
@echo "$(1) $(2)"
@INPUT=$(3) OUTPUT=$@.new REPORT_DIR=build/flow/$(1)/reports \
  SDC_FILE=constraints/$(1).sdc PLATFORM_DIR=$(PLATFORM_DIR) \
  ASAP7_VT='$(ASAP7_VT)' DONT_USE='$(ASAP7_DONT_USE)' QT_QPA_PLATFORM=offscreen \
  /usr/bin/time -f %e -o build/flow/$(1)/logs/$(2).seconds \
  openroad -exit -no_init -threads $(THREADS) flow/$(1)/$(2).tcl > build/flow/$(1)/logs/$(2).log 2>&1 \
  || { tail -n 30 build/flow/$(1)/logs/$(2).log; exit 1; }
@mv $@.new $@
@echo "$(1) $(2): $$(cat build/flow/$(1)/logs/$(2).seconds) s"
endef

PORT := build/flow/bf_port
PORT_RESULTS := $(PORT)/orfs/results/asap7/bf_port/base

.PHONY: help
help:
	@echo "partition bf_port, in $(PORT)"
	@echo "  synth-port      synthesis by ORFS"
	@echo "  floorplan-port  outline, pins, rows, tracks and taps"
	@echo "  scan-port       scan flops in place of the plain ones"
	@echo "  pdn-port        power grid"
	@echo "  place-port      placement with scan chains and timing repair"
	@echo "  report-port     slack, cells, utilization and a layout picture of the placement"
	@echo "  clean-port      removes $(PORT)"
	@echo "top bf_top, in build/flow/bf_top"
	@echo "  abstract-port   LEF and slow and fast Liberty views of the placed partition"
	@echo "  synth-top       synthesis by ORFS, with the partition as a hard block"
	@echo "  floorplan-top   outline, partition row, SRAM cluster, pins, M7 reservation, rows and taps"
	@echo "  scan-top        scan flops in place of the plain ones"
	@echo "  pdn-top         power grid"
	@echo "  place-top       placement with scan chains and timing repair"
	@echo "  report-top      slack, cells, utilization and a layout picture of the placement"
	@echo "  clean-top       removes build/flow/bf_top"
	@echo "checks"
	@echo "  gate-port gate-selftest check-floorplan-port check-floorplan-top floorplan-selftest"
	@echo "  scan-shift-port scan-shift-top scan-selftest"
	@echo "a stage runs again only when the content of one of its inputs changed"

# bf_port
.PHONY: synth-port floorplan-port scan-port pdn-port place-port report-port clean-port
synth-port: $(PORT)/1_synth.odb
floorplan-port: $(PORT)/2_floorplan.odb
scan-port: $(PORT)/2_scan.odb
pdn-port: $(PORT)/3_pdn.odb
place-port: $(PORT)/4_place.odb
report-port: $(PORT)/reports/place.rpt

$(PORT)/keys/synth.key: FORCE
	@flow/common/key.sh $@ \
	  $$($(call orfs,bf_port) -s print-VERILOG_FILES | sed 's/^VERILOG_FILES://') \
	  flow/bf_port/config.mk flow/common/asap7.mk \
	  -- '$(ASAP7_DONT_USE)' "$$(yosys -V)" "$$(openroad -version)"

$(PORT)/1_synth.odb: $(PORT)/keys/synth.key
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "bf_port synth"
	@/usr/bin/time -f %e -o $(@D)/logs/synth.seconds \
	  $(call orfs,bf_port) clean_synth synth > $(@D)/logs/synth.log 2>&1 \
	  || { tail -n 30 $(@D)/logs/synth.log; exit 1; }
	@cp $(PORT_RESULTS)/1_2_yosys.v $(PORT)/1_synth.v
	@cp $(PORT)/orfs/reports/asap7/bf_port/base/synth_stat.txt $(@D)/reports/synth_stat.txt
	@cp $(PORT_RESULTS)/1_synth.odb $@
	@echo "bf_port synth: $$(cat $(@D)/logs/synth.seconds) s"

$(PORT)/keys/floorplan.key: $(PORT)/1_synth.odb FORCE
	@flow/common/key.sh $@ $< flow/bf_port/floorplan.tcl -- "$$(openroad -version)"

$(PORT)/2_floorplan.odb: $(PORT)/keys/floorplan.key
	$(call stage,bf_port,floorplan,$(PORT)/1_synth.odb)

$(PORT)/keys/scan.key: $(PORT)/2_floorplan.odb FORCE
	@flow/common/key.sh $@ $< flow/bf_port/scan.tcl flow/common/scan.tcl -- "$$(openroad -version)"

$(PORT)/2_scan.odb: $(PORT)/keys/scan.key
	$(call stage,bf_port,scan,$(PORT)/2_floorplan.odb)

$(PORT)/keys/pdn.key: $(PORT)/2_scan.odb FORCE
	@flow/common/key.sh $@ $< flow/bf_port/pdn.tcl -- "$$(openroad -version)"

$(PORT)/3_pdn.odb: $(PORT)/keys/pdn.key
	$(call stage,bf_port,pdn,$(PORT)/2_scan.odb)

$(PORT)/keys/place.key: $(PORT)/3_pdn.odb FORCE
	@flow/common/key.sh $@ $< flow/bf_port/place.tcl flow/common/timing.tcl flow/common/scan.tcl \
	  constraints/bf_port.sdc flow/common/asap7.mk -- "$$(openroad -version)"

$(PORT)/4_place.odb: $(PORT)/keys/place.key
	$(call stage,bf_port,place,$(PORT)/3_pdn.odb)

$(PORT)/keys/report.key: $(PORT)/4_place.odb FORCE
	@flow/common/key.sh $@ $< flow/bf_port/report.tcl flow/common/timing.tcl flow/common/picture.tcl \
	  constraints/bf_port.sdc -- "$$(openroad -version)"

$(PORT)/reports/place.rpt: $(PORT)/keys/report.key
	$(call stage,bf_port,report,$(PORT)/4_place.odb)

clean-port:
	rm -rf $(PORT)

# bf_port from the placement to the layout
.PHONY: cts-port grt-port route-port final-port gds-port
cts-port: $(PORT)/5_cts.odb
grt-port: $(PORT)/5_1_grt.odb
route-port: $(PORT)/5_2_route.odb
final-port: $(PORT)/6_final.odb
gds-port: $(PORT)/6_final.gds

$(PORT)/keys/cts.key: $(PORT)/4_place.odb FORCE
	@flow/common/key.sh $@ $< flow/bf_port/cts.tcl flow/bf_port/figures.tcl flow/common/timing.tcl \
	  constraints/bf_port.sdc flow/common/asap7.mk -- "$$(openroad -version)"

$(PORT)/5_cts.odb: $(PORT)/keys/cts.key
	$(call stage,bf_port,cts,$(PORT)/4_place.odb)

$(PORT)/keys/grt.key: $(PORT)/5_cts.odb FORCE
	@flow/common/key.sh $@ $< flow/bf_port/grt.tcl flow/bf_port/figures.tcl flow/bf_port/congestion.tcl flow/common/timing.tcl \
	  constraints/bf_port.sdc flow/common/asap7.mk -- "$$(openroad -version)"

$(PORT)/5_1_grt.odb: $(PORT)/keys/grt.key
	$(call stage,bf_port,grt,$(PORT)/5_cts.odb)

$(PORT)/keys/route.key: $(PORT)/5_1_grt.odb FORCE
	@flow/common/key.sh $@ $< flow/bf_port/route.tcl flow/common/timing.tcl \
	  constraints/bf_port.sdc -- "$$(openroad -version)"

$(PORT)/5_2_route.odb: $(PORT)/keys/route.key
	$(call stage,bf_port,route,$(PORT)/5_1_grt.odb)

$(PORT)/keys/final.key: $(PORT)/5_2_route.odb FORCE
	@flow/common/key.sh $@ $< flow/bf_port/final.tcl flow/bf_port/figures.tcl flow/bf_port/layout.tcl \
	  flow/common/timing.tcl constraints/bf_port.sdc -- "$$(openroad -version)"

$(PORT)/6_final.odb: $(PORT)/keys/final.key
	$(call stage,bf_port,final,$(PORT)/5_2_route.odb)

$(PORT)/keys/gds.key: $(PORT)/6_final.odb FORCE
	@flow/common/key.sh $@ $< flow/bf_port/gds.tcl -- "$$(openroad -version)" "$$(klayout -v)"

$(PORT)/6_final.gds: $(PORT)/keys/gds.key
	$(call stage,bf_port,gds,$(PORT)/6_final.odb)

# bf_top
include flow/bf_top/rules.mk

# flow gate: no constraint that matches nothing, no unconstrained endpoint,
# legal cells and macros, and a connected supply on every pin
.PHONY: gate-port gate-selftest
gate-port: $(PORT)/4_place.odb
	@INPUT=$(PORT)/4_place.odb SDC_FILE=constraints/bf_port.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  ASAP7_VT='$(ASAP7_VT)' DONT_USE='$(ASAP7_DONT_USE)' \
	  openroad -exit -no_init -threads $(THREADS) flow/common/gate.tcl > $(PORT)/logs/gate.log 2>&1 \
	  || { grep GATE $(PORT)/logs/gate.log; tail -n 5 $(PORT)/logs/gate.log; exit 1; }
	@grep GATE $(PORT)/logs/gate.log

# the gate must fail on a constraint that names a missing pin
gate-selftest: $(PORT)/4_place.odb
	@mkdir -p build/selftest
	@cp constraints/bf_port.sdc build/selftest/unmatched.sdc
	@echo 'set_false_path -from [get_ports no_such_pin]' >> build/selftest/unmatched.sdc
	@if INPUT=$(PORT)/4_place.odb SDC_FILE=build/selftest/unmatched.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  ASAP7_VT='$(ASAP7_VT)' DONT_USE='$(ASAP7_DONT_USE)' \
	  openroad -exit -no_init -threads $(THREADS) flow/common/gate.tcl > build/selftest/gate.log 2>&1; then \
	  echo "gate-selftest: the gate passed a constraint on a missing pin"; exit 1; fi
	@grep -q "no_such_pin" build/selftest/gate.log
	@echo "gate-selftest: the gate fails on a constraint that matches nothing"

# floorplan and scan targets of each level's placed database
.PHONY: check-floorplan-port check-floorplan-top floorplan-selftest
check-floorplan-port: $(PORT)/4_place.odb
	@LEVEL=bf_port INPUT=$< openroad -exit -no_init scripts/check_floorplan.tcl 2>&1 | grep FLOORPLAN

check-floorplan-top: build/flow/bf_top/4_place.odb
	@LEVEL=bf_top INPUT=$< openroad -exit -no_init scripts/check_floorplan.tcl 2>&1 | grep FLOORPLAN

# the check must fail on a partition whose port_clk pin stands on the north edge
floorplan-selftest: $(PORT)/4_place.odb
	@mkdir -p build/selftest
	@INPUT=$< OUTPUT=build/selftest/moved_pin.odb openroad -exit -no_init tests/cases/move_port_clk.tcl > build/selftest/move.log 2>&1
	@if LEVEL=bf_port INPUT=build/selftest/moved_pin.odb openroad -exit -no_init scripts/check_floorplan.tcl > build/selftest/floorplan.log 2>&1; then \
	  echo "floorplan-selftest: the check passed a port_clk pin on the north edge"; exit 1; fi
	@grep -q "FLOORPLAN FAIL pin port_clk is on the north edge" build/selftest/floorplan.log
	@echo "floorplan-selftest: the check fails on a pin moved to the wrong edge"

# scan shift through every chain of each level's placed netlist
SCAN := build/scan

# placed netlists, without the taps
$(SCAN)/%.v: build/flow/%/4_place.odb
	@mkdir -p $(SCAN)
	@INPUT=$< OUTPUT=$@.new openroad -exit -no_init scripts/scan_netlist.tcl > $(SCAN)/$*_netlist.log 2>&1 \
	  || { tail -n 5 $(SCAN)/$*_netlist.log; exit 1; }
	@mv $@.new $@

.PHONY: scan-shift-port scan-shift-top scan-selftest
scan-shift-port: $(SCAN)/bf_port.v
	@PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/scan_shift.py --design bf_port --netlist $< \
	  --chains $(PORT)/reports/scan_chains.txt --work $(SCAN)/bf_port --threads $(THREADS)

scan-shift-top: $(SCAN)/bf_top.v $(SCAN)/bf_port.v
	@PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/scan_shift.py --design bf_top --netlist $(SCAN)/bf_top.v --netlist $(SCAN)/bf_port.v \
	  --macro $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef --chains $(TOP)/reports/scan_chains.txt \
	  --partition-chains $(PORT)/reports/scan_chains.txt --work $(SCAN)/bf_top --threads $(THREADS)

# the simulation must fail on the chain whose middle flop lost the driver of its SI pin
scan-selftest: $(PORT)/4_place.odb
	@mkdir -p build/selftest
	@INPUT=$< OUTPUT=build/selftest/broken_chain.odb openroad -exit -no_init tests/cases/break_chain.tcl > build/selftest/break.log 2>&1
	@INPUT=build/selftest/broken_chain.odb OUTPUT=build/selftest/broken_chain.v \
	  openroad -exit -no_init scripts/scan_netlist.tcl > build/selftest/broken_netlist.log 2>&1
	@if PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/scan_shift.py --design bf_port --netlist build/selftest/broken_chain.v \
	  --chains $(PORT)/reports/scan_chains.txt --work build/selftest/scan --threads $(THREADS) > build/selftest/scan.log 2>&1; then \
	  echo "scan-selftest: the simulation passed a broken chain"; exit 1; fi
	@grep -q '^scan_core_in\[1\] .* FAIL' build/selftest/scan.log
	@grep -q '^SCAN FAIL bf_port: 5 of 6 chains' build/selftest/scan.log
	@echo "scan-selftest: the simulation fails on the chain with a broken link, and on no other"

# continuous integration
.PHONY: ci test-model bench-top bench-port early-port early-top
# CI stops at the partition's placement, so the top's views of it come from there
ci:
	@$(MAKE) --no-print-directory PORT_VIEW_SOURCE=$(PORT)/4_place.odb ci-steps

.PHONY: ci-steps
ci-steps: test-model bench-top bench-port gate-port gate-selftest check-floorplan-port floorplan-selftest \
  early-port early-top check-xstate xstate-selftest check-latency latency-selftest scan-shift-port scan-selftest

test-model:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py

bench-top:
	signoff run signoff/bf_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_bf_top

bench-port:
	signoff run signoff/bf_port.toml --only lock,design,bench --out build/signoff/ci_bf_port

early-port: $(PORT)/4_place.odb
	signoff run signoff/bf_port.toml --early $< --out build/signoff/ci_early_bf_port

early-top: build/flow/bf_top/1_synth.odb abstract-port
	signoff run signoff/bf_top.toml --early build/flow/bf_top/1_synth.v --out build/signoff/ci_early_bf_top

.PHONY: FORCE
FORCE:

# four-state reset simulation of the control outputs
.PHONY: check-xstate xstate-selftest
check-xstate:
	@scripts/check_xstate.sh

# the check must fail on an fft_valid that lost its reset
xstate-selftest:
	@mkdir -p build/selftest/xstate
	@sed '/^ *fft_valid <= 1.b0;$$/d' rtl/bf_ring_rotate.sv > build/selftest/xstate/bf_ring_rotate.sv
	@if cmp -s rtl/bf_ring_rotate.sv build/selftest/xstate/bf_ring_rotate.sv; then \
	  echo "xstate-selftest: no reset of fft_valid found to remove"; exit 1; fi
	@if BUILD_DIR=build/selftest/xstate scripts/check_xstate.sh build/selftest/xstate/bf_ring_rotate.sv \
	  > build/selftest/xstate/check.log 2>&1; then \
	  echo "xstate-selftest: the check passed an fft_valid without reset"; exit 1; fi
	@grep -q "^XSTATE fft_valid .* FAIL$$" build/selftest/xstate/check.log
	@echo "xstate-selftest: the check fails on an fft_valid without reset"

# register stages of the read path in the synthesized top
LATENCY_LIBERTY := $(foreach vt,$(ASAP7_VT),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_*.lib*)) \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(VIEWS)/bf_port_slow.lib

.PHONY: check-latency latency-selftest
check-latency: $(TOP)/1_synth.odb
	@python3 scripts/check_latency.py $(TOP)/1_synth.v build/latency $(LATENCY_LIBERTY)

# the check must fail on a netlist whose sample register is bypassed in one bit
latency-selftest: $(TOP)/1_synth.odb
	@mkdir -p build/selftest/latency
	@sed '/^  DFF[A-Za-z0-9]*_ASAP7_75t_[A-Z]* \\sample\[100\]\$$/,/);/{s/DFF[A-Za-z0-9]*_ASAP7_75t_[A-Z]*/INVx1_ASAP7_75t_L/;/\.CLK(/d;s/\.D(/.A(/;s/\.QN(/.Y(/}' \
	  $(TOP)/1_synth.v > build/selftest/latency/1_synth.v
	@grep -q 'INVx1_ASAP7_75t_L \\sample\[100\]' build/selftest/latency/1_synth.v \
	  || { echo "latency-selftest: no register sample[100] found to bypass"; exit 1; }
	@if python3 scripts/check_latency.py build/selftest/latency/1_synth.v build/selftest/latency $(LATENCY_LIBERTY) \
	  > build/selftest/latency/check.log 2>&1; then \
	  echo "latency-selftest: the check passed a bypassed register"; exit 1; fi
	@grep -q "^LATENCY FAIL fft_data\[100\] 3 registers after the SRAM, expected 4" build/selftest/latency/check.log
	@echo "latency-selftest: the check fails on a bypassed register"
