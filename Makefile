SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS := 13
# the partition's tree stage runs on one thread: at 13 it gave two layouts
# from one placement, and at one thread two runs gave one database byte for
# byte (runs/clean_run_6.rst)
STAGE_THREADS_bf_port_cts := 1

include flow/common/asap7.mk

# orfs LEVEL TARGET...
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/build/flow/$(1)/orfs \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(ASAP7_DONT_USE)'

# stage LEVEL NAME INPUT SCRIPT
# runs SCRIPT on INPUT and keeps its result only when the script ends cleanly
define stage
@mkdir -p build/flow/$(1)/logs build/flow/$(1)/reports
@echo "$(1) $(2)"
@LEVEL=$(1) INPUT=$(3) OUTPUT=$@.new REPORT_DIR=build/flow/$(1)/reports \
  SDC_FILE=constraints/$(1).sdc PLATFORM_DIR=$(PLATFORM_DIR) \
  ASAP7_VT='$(ASAP7_VT)' DONT_USE='$(ASAP7_DONT_USE)' QT_QPA_PLATFORM=offscreen \
  /usr/bin/time -f %e -o build/flow/$(1)/logs/$(2).seconds \
  openroad -exit -no_init -threads $(or $(STAGE_THREADS_$(1)_$(2)),$(THREADS)) $(4) > build/flow/$(1)/logs/$(2).log 2>&1 \
  || { tail -n 30 build/flow/$(1)/logs/$(2).log; exit 1; }
@mv $@.new $@
@echo "$(1) $(2): $$(cat build/flow/$(1)/logs/$(2).seconds) s"
endef

# stage_rules LEVEL NAME INPUT RESULT SCRIPT FILES
# the stage's key hashes INPUT, SCRIPT and the other FILES that the script reads,
# and RESULT is made again whenever the key changes
define stage_rules
build/flow/$(1)/keys/$(2).key: $(3) FORCE
	@flow/common/key.sh $$@ $(3) $(5) $(6) -- "$$$$(openroad -version)" "threads $(or $(STAGE_THREADS_$(1)_$(2)),$(THREADS))"

$(4): build/flow/$(1)/keys/$(2).key
	$$(call stage,$(1),$(2),$(3),$(5))
endef

# synth LEVEL
# runs synthesis by ORFS and copies its netlist, database and statistics out of its work folder
define synth
@mkdir -p $(@D)/logs $(@D)/reports
@echo "$(1) synth"
@/usr/bin/time -f %e -o $(@D)/logs/synth.seconds \
  $(call orfs,$(1)) clean_synth synth > $(@D)/logs/synth.log 2>&1 \
  || { tail -n 30 $(@D)/logs/synth.log; exit 1; }
@cp build/flow/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $(@D)/1_synth.v
@cp build/flow/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(@D)/reports/synth_stat.txt
@cp build/flow/$(1)/orfs/results/asap7/$(1)/base/1_synth.odb $@
@echo "$(1) synth: $$(cat $(@D)/logs/synth.seconds) s"
endef

PORT := build/flow/bf_port

.PHONY: help
help:
	@echo "partition bf_port, in $(PORT)"
	@echo "  synth-port      synthesis by ORFS"
	@echo "  floorplan-port  outline, pins, rows, tracks and taps"
	@echo "  scan-port       scan flops in place of the plain ones"
	@echo "  pdn-port        power grid"
	@echo "  place-port      placement with scan chains and timing repair"
	@echo "  report-port     slack, cells, utilization and a layout picture of the placement"
	@echo "  cts-port        clock trees, then setup and hold repair against the built trees"
	@echo "  grt-port        global route, repair on the routed wires, antennas and a congestion map"
	@echo "  route-port      fill and decap, then detailed route"
	@echo "  final-port      final database with extracted slack and a layout picture"
	@echo "  gds-port        GDS by the platform's KLayout merge"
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
	@echo "  scan-shift-port scan-shift-top scan-selftest (final netlists) flavour-selftest"
	@echo "  scan-shift-port-placed scan-selftest-placed (placed partition, in CI)"
	@echo "  check-shift-si-port check-shift-si-top shift-si-selftest check-shift-si-port-placed"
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
	  flow/bf_port/config.mk flow/common/synth.mk flow/common/asap7.mk \
	  -- '$(ASAP7_DONT_USE)' "$$(yosys -V)" "$$(openroad -version)"

$(PORT)/1_synth.odb: $(PORT)/keys/synth.key
	$(call synth,bf_port)

# the timing stages read the libraries, the constraints and the level's layers
PORT_TIMING := flow/bf_port/timing.tcl flow/common/timing.tcl flow/common/libraries.tcl \
  constraints/bf_port.sdc flow/common/asap7.mk
PORT_FIGURES := flow/bf_port/figures.tcl flow/common/figures.tcl

$(eval $(call stage_rules,bf_port,floorplan,$(PORT)/1_synth.odb,$(PORT)/2_floorplan.odb,flow/bf_port/floorplan.tcl, \
  flow/common/pins.tcl))
$(eval $(call stage_rules,bf_port,scan,$(PORT)/2_floorplan.odb,$(PORT)/2_scan.odb,flow/bf_port/scan.tcl, \
  flow/common/scan.tcl))
$(eval $(call stage_rules,bf_port,pdn,$(PORT)/2_scan.odb,$(PORT)/3_pdn.odb,flow/bf_port/pdn.tcl))
$(eval $(call stage_rules,bf_port,place,$(PORT)/3_pdn.odb,$(PORT)/4_place.odb,flow/bf_port/place.tcl, \
  $(PORT_TIMING) flow/common/place_buffers.tcl flow/common/scan.tcl flow/bf_port/chains.tcl flow/common/place_repair.tcl))
$(eval $(call stage_rules,bf_port,report,$(PORT)/4_place.odb,$(PORT)/reports/place.rpt,flow/bf_port/report.tcl, \
  $(PORT_TIMING) flow/common/figures.tcl flow/common/picture.tcl))

clean-port:
	rm -rf $(PORT)

# bf_port from the placement to the layout
.PHONY: cts-port grt-port route-port eco-port final-port gds-port
cts-port: $(PORT)/5_cts.odb
grt-port: $(PORT)/5_1_grt.odb
route-port: $(PORT)/5_2_route.odb
eco-port: $(PORT)/5_3_eco.odb
final-port: $(PORT)/6_final.odb
gds-port: $(PORT)/6_final.gds

$(eval $(call stage_rules,bf_port,cts,$(PORT)/4_place.odb,$(PORT)/5_cts.odb,flow/bf_port/cts.tcl, \
  $(PORT_TIMING) $(PORT_FIGURES) flow/common/scan.tcl flow/bf_port/chains.tcl flow/common/hold.tcl))
$(eval $(call stage_rules,bf_port,grt,$(PORT)/5_cts.odb,$(PORT)/5_1_grt.odb,flow/bf_port/grt.tcl, \
  $(PORT_TIMING) $(PORT_FIGURES) flow/common/grt.tcl flow/common/congestion.tcl flow/common/scan.tcl \
  flow/common/hold.tcl))
$(eval $(call stage_rules,bf_port,route,$(PORT)/5_1_grt.odb,$(PORT)/5_2_route.odb,flow/bf_port/route.tcl, \
  $(PORT_TIMING) flow/common/fill.tcl))

# hold and setup repair by flavour on the extracted wires of the routed database
$(eval $(call stage_rules,bf_port,eco,$(PORT)/5_2_route.odb,$(PORT)/5_3_eco.odb,flow/common/eco.tcl, \
  $(PORT_TIMING) $(PORT_FIGURES) flow/common/extract.tcl flow/common/flavour.tcl))
$(eval $(call stage_rules,bf_port,final,$(PORT)/5_3_eco.odb,$(PORT)/6_final.odb,flow/common/final.tcl, \
  $(PORT_TIMING) $(PORT_FIGURES) flow/bf_port/layout.tcl flow/common/layout.tcl))

$(PORT)/keys/gds.key: $(PORT)/6_final.odb FORCE
	@flow/common/key.sh $@ $< flow/bf_port/gds.tcl flow/common/gds.tcl -- "$$(openroad -version)" "$$(klayout -v)"

$(PORT)/6_final.gds: $(PORT)/keys/gds.key
	$(call stage,bf_port,gds,$(PORT)/6_final.odb,flow/bf_port/gds.tcl)

# bf_top
include flow/bf_top/rules.mk
include flow/handoff.mk
include flow/power.mk
-include tb/bench.mk

# flow gate: no constraint that matches nothing, no unconstrained endpoint,
# legal cells and macros, and a connected supply on every pin
.PHONY: gate-port gate-selftest
gate-port: $(PORT)/4_place.odb
	@LEVEL=bf_port INPUT=$(PORT)/4_place.odb SDC_FILE=constraints/bf_port.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  ASAP7_VT='$(ASAP7_VT)' DONT_USE='$(ASAP7_DONT_USE)' \
	  openroad -exit -no_init -threads $(THREADS) flow/common/gate.tcl > $(PORT)/logs/gate.log 2>&1 \
	  || { grep GATE $(PORT)/logs/gate.log; tail -n 5 $(PORT)/logs/gate.log; exit 1; }
	@grep GATE $(PORT)/logs/gate.log

# the gate must fail on a constraint that names a missing pin
gate-selftest: $(PORT)/4_place.odb
	@mkdir -p build/selftest
	@cp constraints/bf_port.sdc build/selftest/unmatched.sdc
	@echo 'set_false_path -from [get_ports no_such_pin]' >> build/selftest/unmatched.sdc
	@if LEVEL=bf_port INPUT=$(PORT)/4_place.odb SDC_FILE=build/selftest/unmatched.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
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

# the same targets on each level's final database, where the plan measures utilization
.PHONY: check-final-port check-final-top
check-final-port:
	@LEVEL=bf_port STAGE=final INPUT=$(PORT)/6_final.odb openroad -exit -no_init scripts/check_floorplan.tcl 2>&1 | grep -E 'FLOORPLAN|utilization'

check-final-top:
	@LEVEL=bf_top STAGE=final INPUT=build/flow/bf_top/6_final.odb openroad -exit -no_init scripts/check_floorplan.tcl 2>&1 | grep -E 'FLOORPLAN|utilization'

# the check must fail on a partition whose port_clk pin stands on the north edge,
# and the final check on the placed partition, which lies more than a point under 58%
floorplan-selftest: $(PORT)/4_place.odb
	@mkdir -p build/selftest
	@INPUT=$< OUTPUT=build/selftest/moved_pin.odb openroad -exit -no_init tests/cases/move_port_clk.tcl > build/selftest/move.log 2>&1
	@if LEVEL=bf_port INPUT=build/selftest/moved_pin.odb openroad -exit -no_init scripts/check_floorplan.tcl > build/selftest/floorplan.log 2>&1; then \
	  echo "floorplan-selftest: the check passed a port_clk pin on the north edge"; exit 1; fi
	@grep -q "FLOORPLAN FAIL pin port_clk is on the north edge" build/selftest/floorplan.log
	@echo "floorplan-selftest: the check fails on a pin moved to the wrong edge"
	@if LEVEL=bf_port STAGE=final INPUT=$< openroad -exit -no_init scripts/check_floorplan.tcl > build/selftest/final.log 2>&1; then \
	  echo "floorplan-selftest: the final check passed the placed partition"; exit 1; fi
	@grep -q "FLOORPLAN FAIL utilization [0-9.]*% not within a point of 58%" build/selftest/final.log
	@echo "floorplan-selftest: the final check fails on a utilization more than a point off"

# scan shift through every chain of each level's final netlist, and in CI,
# which stops at placement, through the partition's placed netlist as an early
# check of the first stitch; the tree stage stitches the chains again and
# rewrites the chain file, so the placed check holds only until then
SCAN := build/scan

# netlists without taps, fill and decap
$(SCAN)/final/%.v: build/flow/%/6_final.odb scripts/scan_netlist.tcl
	@mkdir -p $(@D)
	@INPUT=$< OUTPUT=$@.new openroad -exit -no_init scripts/scan_netlist.tcl > $(@D)/$*_netlist.log 2>&1 \
	  || { tail -n 5 $(@D)/$*_netlist.log; exit 1; }
	@mv $@.new $@

$(SCAN)/placed/%.v: build/flow/%/4_place.odb scripts/scan_netlist.tcl
	@mkdir -p $(@D)
	@INPUT=$< OUTPUT=$@.new openroad -exit -no_init scripts/scan_netlist.tcl > $(@D)/$*_netlist.log 2>&1 \
	  || { tail -n 5 $(@D)/$*_netlist.log; exit 1; }
	@mv $@.new $@

.PHONY: scan-shift-port scan-shift-top scan-selftest scan-shift-port-placed scan-selftest-placed
scan-shift-port: $(SCAN)/final/bf_port.v
	@PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/scan_shift.py --design bf_port --netlist $< \
	  --chains $(PORT)/reports/scan_chains.txt --work $(SCAN)/final/bf_port --threads $(THREADS)

scan-shift-top: $(SCAN)/final/bf_top.v $(SCAN)/final/bf_port.v
	@PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/scan_shift.py --design bf_top --netlist $(SCAN)/final/bf_top.v \
	  --netlist $(SCAN)/final/bf_port.v --macro $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
	  --chains $(TOP)/reports/scan_chains.txt --partition-chains $(PORT)/reports/scan_chains.txt \
	  --work $(SCAN)/final/bf_top --threads $(THREADS)

scan-shift-port-placed: $(SCAN)/placed/bf_port.v
	@PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/scan_shift.py --design bf_port --netlist $< \
	  --chains $(PORT)/reports/scan_chains.txt --work $(SCAN)/placed/bf_port --threads $(THREADS)

# the simulation must fail on the chain whose middle flop lost the driver of its
# SI pin, in the database that the check reads
define scan_selftest
	@mkdir -p build/selftest/$(1)
	@INPUT=$(2) OUTPUT=build/selftest/$(1)/broken_chain.odb openroad -exit -no_init tests/cases/break_chain.tcl \
	  > build/selftest/$(1)/break.log 2>&1 || { tail -n 5 build/selftest/$(1)/break.log; exit 1; }
	@INPUT=build/selftest/$(1)/broken_chain.odb OUTPUT=build/selftest/$(1)/broken_chain.v \
	  openroad -exit -no_init scripts/scan_netlist.tcl > build/selftest/$(1)/broken_netlist.log 2>&1
	@if PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/scan_shift.py --design bf_port --netlist build/selftest/$(1)/broken_chain.v \
	  --chains $(PORT)/reports/scan_chains.txt --work build/selftest/$(1)/scan --threads $(THREADS) \
	  > build/selftest/$(1)/scan.log 2>&1; then \
	  echo "$(1): the simulation passed a broken chain"; exit 1; fi
	@grep -q '^scan_core_in\[1\] .* FAIL' build/selftest/$(1)/scan.log
	@grep -q '^SCAN FAIL bf_port: 5 of 6 chains' build/selftest/$(1)/scan.log
	@echo "$(1): the simulation fails on the chain with a broken link in $(2), and on no other"
endef

scan-selftest: $(PORT)/6_final.odb
	$(call scan_selftest,scan-selftest,$<)

scan-selftest-placed: $(PORT)/4_place.odb
	$(call scan_selftest,scan-selftest-placed,$<)

# every SI pin must have a timed hold and setup check in shift, at each level's
# final database, and in CI at the partition's placement
SHIFT_SI := build/shift_si
define shift_si
	@mkdir -p $(SHIFT_SI)
	@LEVEL=$(1) INPUT=$(2) SDC_FILE=$(3) PORT_VIEWS=$(VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) ASAP7_VT='$(ASAP7_VT)' \
	  DONT_USE='$(ASAP7_DONT_USE)' openroad -exit -no_init -threads $(THREADS) scripts/check_shift_si.tcl \
	  > $(SHIFT_SI)/$(4).log 2>&1 || { grep '^SHIFT SI' $(SHIFT_SI)/$(4).log || tail -n 5 $(SHIFT_SI)/$(4).log; exit 1; }
	@grep '^SHIFT SI' $(SHIFT_SI)/$(4).log
endef

.PHONY: check-shift-si-port check-shift-si-top check-shift-si-port-placed shift-si-selftest
check-shift-si-port: $(PORT)/6_final.odb
	$(call shift_si,bf_port,$<,constraints/bf_port.sdc,bf_port)

check-shift-si-top: $(TOP)/6_final.odb
	$(call shift_si,bf_top,$<,constraints/bf_top.sdc,bf_top)

check-shift-si-port-placed: $(PORT)/4_place.odb
	$(call shift_si,bf_port,$<,constraints/bf_port.sdc,bf_port_placed)

# the check must fail where the constraints hold scan_en itself at 1 in shift
shift-si-selftest: $(PORT)/6_final.odb
	@mkdir -p $(SHIFT_SI)/selftest
	@{ cat constraints/bf_port.sdc; echo 'set_case_analysis 1 [get_ports scan_en]'; } > $(SHIFT_SI)/selftest/scan_en_high.sdc
	@if LEVEL=bf_port INPUT=$< SDC_FILE=$(SHIFT_SI)/selftest/scan_en_high.sdc PLATFORM_DIR=$(PLATFORM_DIR) ASAP7_VT='$(ASAP7_VT)' \
	  DONT_USE='$(ASAP7_DONT_USE)' openroad -exit -no_init -threads $(THREADS) scripts/check_shift_si.tcl \
	  > $(SHIFT_SI)/selftest/scan_en_high.log 2>&1; then \
	  echo "shift-si-selftest: the check passed scan_en held at 1"; exit 1; fi
	@grep -q '^SHIFT SI FAIL bf_port: [0-9]* SI pins without a timed hold check' $(SHIFT_SI)/selftest/scan_en_high.log \
	  || { tail -n 5 $(SHIFT_SI)/selftest/scan_en_high.log; echo "shift-si-selftest: the check failed for another cause"; exit 1; }
	@echo "shift-si-selftest: the check fails with scan_en held at 1, $$(grep -m 1 'timed hold check at FF' $(SHIFT_SI)/selftest/scan_en_high.log | sed 's/^SHIFT SI bf_port: //')"

# the eco stage's hold repair by flavour must swap a plain flop and keep a
# synchronizer's, on a case where both launch paths under its margin
.PHONY: flavour-selftest
flavour-selftest:
	@mkdir -p build/selftest
	@PLATFORM_DIR=$(PLATFORM_DIR) ASAP7_VT='$(ASAP7_VT)' openroad -exit -no_init tests/cases/sync_flavour.tcl \
	  > build/selftest/flavour.log 2>&1 || { grep 'FLAVOUR FAIL' build/selftest/flavour.log || tail -n 5 build/selftest/flavour.log; exit 1; }
	@grep '^FLAVOUR PASS' build/selftest/flavour.log

# continuous integration
.PHONY: ci test-model bench-top bench-port early-port early-top
# CI stops at the partition's placement, so the top's views of it come from there
ci:
	@$(MAKE) --no-print-directory PORT_VIEW_SOURCE=$(PORT)/4_place.odb ci-steps

.PHONY: ci-steps
ci-steps: test-model bench-top bench-port gate-port gate-selftest check-floorplan-port floorplan-selftest \
  early-port early-top check-xstate xstate-selftest check-latency latency-selftest scan-shift-port-placed scan-selftest-placed \
  check-shift-si-port-placed \
  flavour-selftest

test-model:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py

bench-top:
	signoff run signoff/bf_top.toml --only lock,design,bench,coverage,mutants,faults --out build/signoff/ci_bf_top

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

# checks across the hierarchy
# each level's final database gives its netlist and extracted parasitics; the
# databases and the partition views are only named here, never built, so a
# missing one fails the check
HIER := build/hier
HIER_PORT_DB ?= $(PORT)/6_final.odb
HIER_TOP_DB ?= $(TOP)/6_final.odb
# the partition views that the top was built with, or those of the hand-off
HIER_PORT_VIEWS ?= $(VIEWS)
# placement gives estimated parasitics on clock-tree databases, for work on the
# trees before routing; flat timing and the reports refuse them
HIER_PARASITICS ?= extracted
# the run that made the databases, named in the Gray-bus report
HIER_RUN ?=
HIER_THREADS := 4
HIER_ENV := PLATFORM_DIR=$(PLATFORM_DIR) ASAP7_VT='$(ASAP7_VT)'
HIER_STA := sta -no_init -no_splash -threads $(HIER_THREADS) -exit
HIER_FLAT := $(HIER)/flat/slow/figures.txt $(HIER)/flat/fast/figures.txt
HIER_PARTITION := $(HIER)/partition/slow/figures.txt $(HIER)/partition/fast/figures.txt
HIER_PARTITION_TYPICAL := $(HIER)/partition/typical/figures.txt

# level_views LEVEL DATABASE
# writes the level's netlist and parasitics, and names the database they come from
define level_views
@mkdir -p $(@D)
@rm -f $(@D)/$(1).v $(@D)/$(1).spef $(@D)/$(1).source
@echo "$(1) netlist and $(HIER_PARASITICS) parasitics from $(2)"
@INPUT=$(2) NETLIST=$(@D)/$(1).v.new SPEF=$(@D)/$(1).spef PARASITICS=$(HIER_PARASITICS) $(HIER_ENV) \
  openroad -exit -no_init -threads $(HIER_THREADS) scripts/level_views.tcl > $(@D)/$(1).log 2>&1 \
  || { grep VIEWS $(@D)/$(1).log || tail -n 5 $(@D)/$(1).log; exit 1; }
@echo "$(HIER_PARASITICS) $(2) $$(cat $<)" > $(@D)/$(1).source
@mv $(@D)/$(1).v.new $(@D)/$(1).v
endef

$(HIER)/keys/bf_port.key: FORCE
	@flow/common/key.sh $@ $(HIER_PORT_DB) scripts/level_views.tcl -- $(HIER_PORT_DB) $(HIER_PARASITICS) "$$(openroad -version)" \
	  || { rm -f $(HIER)/views/bf_port.*; exit 1; }

$(HIER)/views/bf_port.v: $(HIER)/keys/bf_port.key
	$(call level_views,bf_port,$(HIER_PORT_DB))

$(HIER)/keys/bf_top.key: FORCE
	@flow/common/key.sh $@ $(HIER_TOP_DB) scripts/level_views.tcl -- $(HIER_TOP_DB) $(HIER_PARASITICS) "$$(openroad -version)" \
	  || { rm -f $(HIER)/views/bf_top.*; exit 1; }

$(HIER)/views/bf_top.v: $(HIER)/keys/bf_top.key | $(HIER)/views/bf_port.v
	$(call level_views,bf_top,$(HIER_TOP_DB))

# the top's parasitics with the partition's side of every net across the boundary
$(HIER)/views/flat_top.spef: $(HIER)/views/bf_top.v $(HIER)/views/bf_port.v scripts/flat_spef.py
	@python3 scripts/flat_spef.py --top $(HIER)/views/bf_top.spef --partition $(HIER)/views/bf_port.spef \
	  --instances u_port_0,u_port_1,u_port_2,u_port_3,u_port_4,u_port_5,u_port_6,u_port_7 --output $@.new
	@mv $@.new $@

# flat sessions, one a corner, each timing both modes
$(HIER)/flat/%/figures.txt: $(HIER)/views/flat_top.spef scripts/flat_session.tcl scripts/gray_bus.tcl \
  scripts/scan_inputs.tcl constraints/bf_top.sdc
	@mkdir -p $(@D)
	@rm -f $@
	@echo "flat session at the $* corner"
	@CORNER=$* OUTPUT_DIR=$(@D) VIEWS=$(HIER)/views SDC_FILE=constraints/bf_top.sdc $(HIER_ENV) \
	  /usr/bin/time -f %e -o $(@D)/seconds $(HIER_STA) scripts/flat_session.tcl > $(@D)/session.log 2>&1 \
	  || { tail -n 5 $(@D)/session.log; exit 1; }
	@echo "flat session at the $* corner: $$(cat $(@D)/seconds) s"

# one session at a time keeps the thread count
$(HIER)/flat/fast/figures.txt: | $(HIER)/flat/slow/figures.txt

# the partition's constraints as its timing views are written, without a
# driving cell on the clock ports
$(HIER)/partition/bf_port_views.sdc: constraints/bf_port.sdc
	@mkdir -p $(@D)
	@sed 's/^\(set_driving_cell .*\) \[all_inputs\]$$/\1 [all_inputs -no_clocks]/' $< > $@.new
	@grep -q -- '-no_clocks' $@.new || { echo "$<: no set_driving_cell on all_inputs to change"; exit 1; }
	@mv $@.new $@

# the partition alone, for its Gray bus, the scan inputs of its port chains
# and the clock trees that its views describe
$(HIER)/partition/%/figures.txt: $(HIER)/views/bf_port.v $(HIER)/partition/bf_port_views.sdc \
  scripts/partition_session.tcl scripts/gray_bus.tcl scripts/scan_inputs.tcl constraints/bf_port.sdc
	@mkdir -p $(@D)
	@rm -f $@
	@CORNER=$* OUTPUT_DIR=$(@D) VIEWS=$(HIER)/views SDC_FILE=constraints/bf_port.sdc \
	  CLOCK_SDC_FILE=$(HIER)/partition/bf_port_views.sdc $(HIER_ENV) \
	  /usr/bin/time -f %e -o $(@D)/seconds $(HIER_STA) scripts/partition_session.tcl > $(@D)/session.log 2>&1 \
	  || { tail -n 5 $(@D)/session.log; exit 1; }
	@echo "partition session at the $* corner: $$(cat $(@D)/seconds) s"

$(HIER)/partition/fast/figures.txt: | $(HIER)/partition/slow/figures.txt
$(HIER)/partition/typical/figures.txt: | $(HIER)/partition/fast/figures.txt

# each check judges whatever its sessions left, so that a session that could not
# run, or a database that is missing, ends in a failed report and not in none
HIER_JUDGE := HIER=$(HIER) DATABASES='bf_port $(HIER_PORT_DB) bf_top $(HIER_TOP_DB)'

.PHONY: check-flat-timing check-clocks check-gray gray-report check-slvt
check-flat-timing:
	-@$(MAKE) --no-print-directory $(HIER_FLAT) $(HIER_PARTITION)
	@$(HIER_JUDGE) FIGURES='$(HIER_FLAT)' PARTITION_FIGURES='$(HIER_PARTITION)' REPORT=$(HIER)/flat_timing.rpt \
	  $(HIER_STA) scripts/check_flat_timing.tcl

# insertion and skew across both levels, and the partition views' clock-tree
# arcs against the partition's own trees; both reports are written before the verdict
check-clocks:
	-@$(MAKE) --no-print-directory $(HIER_FLAT) $(HIER_PARTITION) $(HIER_PARTITION_TYPICAL)
	@status=0; \
	$(HIER_JUDGE) FIGURES='$(HIER_FLAT)' REPORT=$(HIER)/clocks.rpt $(HIER_STA) scripts/check_clocks.tcl || status=1; \
	HIER=$(HIER) DATABASES='bf_port $(HIER_PORT_DB)' PARTITION_FIGURES='$(HIER_PARTITION) $(HIER_PARTITION_TYPICAL)' \
	  PORT_VIEWS=$(HIER_PORT_VIEWS) REPORT=$(HIER)/view_clocks.rpt $(HIER_STA) scripts/check_view_clocks.tcl || status=1; \
	exit $$status

# the bus lies inside the partition, and the flat sessions add its eight copies when they stand
check-gray:
	-@$(MAKE) --no-print-directory $(HIER_PARTITION)
	@HIER=$(HIER) DATABASES='bf_port $(HIER_PORT_DB)' PARTITION_FIGURES='$(HIER_PARTITION)' FLAT_FIGURES='$(HIER_FLAT)' \
	  REPORT=$(HIER)/gray_bus.rpt $(HIER_STA) scripts/check_gray.tcl

# the Gray-bus report for hand-off, which needs the partition and flat sessions
gray-report:
	-@$(MAKE) --no-print-directory $(HIER_FLAT) $(HIER_PARTITION)
	@$(HIER_JUDGE) PARTITION_FIGURES='$(HIER_PARTITION)' FLAT_FIGURES='$(HIER_FLAT)' RUN='$(HIER_RUN)' \
	  DOCUMENT=$(HIER)/gray_bus_report.rst REPORT=$(HIER)/gray_report.rpt $(HIER_STA) scripts/check_gray.tcl

check-slvt:
	@LEVELS='bf_port $(HIER_PORT_DB) bf_top $(HIER_TOP_DB)' REPORT=$(HIER)/slvt.rpt \
	  openroad -exit -no_init -no_splash scripts/check_slvt.tcl

# failing cases
# the views must refuse a placed database and the flat session a missing top SPEF,
# the clock check a limit below the measured figure, the view check clock-tree arcs
# that are early, the proof on the port chains' scan inputs a scan_en that is not
# held at 0, the Gray check a pointer bit with a long wire, the Gray report a limit
# below its figures and a missing figure, and the SLVT check a partition with 40%
# SLVT cells
HIER_SELFTEST := $(HIER)/selftest
HIER_PLACED_DB ?= $(PORT)/4_place.odb
# views whose clock-tree arcs are known to be wrong, judged besides a copy of
# fresh views with every arc moved 30 ps early
VIEWS_SELFTEST_OLD ?=
HIER_FRESH_VIEWS := $(foreach corner,slow typical fast,$(HIER_SELFTEST)/views/fresh/bf_port_$(corner).lib)

.PHONY: flat-selftest clocks-selftest views-selftest exception-selftest gray-selftest gray-report-selftest slvt-selftest
flat-selftest: $(HIER)/views/flat_top.spef
	@mkdir -p $(HIER_SELFTEST)/flat/views
	@if INPUT=$(HIER_PLACED_DB) NETLIST=$(HIER_SELFTEST)/flat/placed.v SPEF=$(HIER_SELFTEST)/flat/placed.spef \
	  PARASITICS=extracted $(HIER_ENV) openroad -exit -no_init -threads $(HIER_THREADS) scripts/level_views.tcl \
	  > $(HIER_SELFTEST)/flat/placed.log 2>&1; then \
	  echo "flat-selftest: views were written from a placed database"; exit 1; fi
	@grep -q "VIEWS FAIL .* is not routed" $(HIER_SELFTEST)/flat/placed.log
	@rm -rf $(HIER_SELFTEST)/flat/views/* $(HIER_SELFTEST)/flat/slow
	@mkdir -p $(HIER_SELFTEST)/flat/slow
	@ln -s $(CURDIR)/$(HIER)/views/bf_port.v $(CURDIR)/$(HIER)/views/bf_port.spef $(CURDIR)/$(HIER)/views/bf_port.source \
	  $(CURDIR)/$(HIER)/views/bf_top.v $(CURDIR)/$(HIER)/views/bf_top.source $(HIER_SELFTEST)/flat/views/
	@if CORNER=slow OUTPUT_DIR=$(HIER_SELFTEST)/flat/slow VIEWS=$(HIER_SELFTEST)/flat/views SDC_FILE=constraints/bf_top.sdc \
	  $(HIER_ENV) $(HIER_STA) scripts/flat_session.tcl > $(HIER_SELFTEST)/flat/slow/session.log 2>&1; then \
	  echo "flat-selftest: the flat session ran without the top's parasitics"; exit 1; fi
	@if $(HIER_JUDGE) FIGURES=$(HIER_SELFTEST)/flat/slow/figures.txt PARTITION_FIGURES='$(HIER_PARTITION)' \
	  REPORT=$(HIER_SELFTEST)/flat/flat_timing.rpt $(HIER_STA) scripts/check_flat_timing.tcl > /dev/null 2>&1; then \
	  echo "flat-selftest: the check passed without a session"; exit 1; fi
	@grep -q "^FLAT TIMING FAIL session.log: Error: cannot read file .*flat_top.spef" $(HIER_SELFTEST)/flat/flat_timing.rpt
	@echo "flat-selftest: the views refuse a placed database, and flat timing fails without the top's parasitics"

clocks-selftest: $(HIER_FLAT)
	@mkdir -p $(HIER_SELFTEST)/clocks
	@if $(HIER_JUDGE) FIGURES='$^' CLOCK_LIMITS='core_skew 1 port_insertion 1' REPORT=$(HIER_SELFTEST)/clocks/clocks.rpt \
	  $(HIER_STA) scripts/check_clocks.tcl > /dev/null 2>&1; then \
	  echo "clocks-selftest: the check passed limits of 1 ps"; exit 1; fi
	@grep -q "^CLOCKS FAIL core_clk skew .* limit 1 ps" $(HIER_SELFTEST)/clocks/clocks.rpt
	@grep -q "^CLOCKS FAIL port_clk_0 insertion .* limit 1 ps" $(HIER_SELFTEST)/clocks/clocks.rpt
	@echo "clocks-selftest: the check fails on skew and insertion limits below the measured figures"

# fresh views of the partition database, written as flow/bf_top/rules.mk writes them
$(HIER_SELFTEST)/views/fresh/bf_port_%.lib: $(HIER)/keys/bf_port.key $(HIER)/partition/bf_port_views.sdc flow/bf_top/abstract.tcl
	@mkdir -p $(@D)
	@VIEW=$* INPUT=$(HIER_PORT_DB) OUTPUT=$@.new SDC_FILE=$(HIER)/partition/bf_port_views.sdc $(HIER_ENV) \
	  /usr/bin/time -f %e -o $(@D)/$*.seconds openroad -exit -no_init -threads $(HIER_THREADS) flow/bf_top/abstract.tcl \
	  > $(@D)/$*.log 2>&1 || { tail -n 5 $(@D)/$*.log; exit 1; }
	@mv $@.new $@
	@echo "bf_port $* view in $(@D): $$(cat $(@D)/$*.seconds) s"

$(HIER_SELFTEST)/views/fresh/bf_port_typical.lib: | $(HIER_SELFTEST)/views/fresh/bf_port_slow.lib
$(HIER_SELFTEST)/views/fresh/bf_port_fast.lib: | $(HIER_SELFTEST)/views/fresh/bf_port_typical.lib

views-selftest: $(HIER_PARTITION) $(HIER_PARTITION_TYPICAL) $(HIER_FRESH_VIEWS)
	@rm -rf $(HIER_SELFTEST)/views/early $(HIER_SELFTEST)/views/*.rpt
	@python3 tests/cases/early_clock_arcs.py $(HIER_SELFTEST)/views/fresh $(HIER_SELFTEST)/views/early 30
	@HIER=$(HIER) DATABASES='bf_port $(HIER_PORT_DB)' PARTITION_FIGURES='$(HIER_PARTITION) $(HIER_PARTITION_TYPICAL)' \
	  PORT_VIEWS=$(HIER_SELFTEST)/views/fresh REPORT=$(HIER_SELFTEST)/views/fresh.rpt \
	  $(HIER_STA) scripts/check_view_clocks.tcl > /dev/null 2>&1 \
	  || { grep FAIL $(HIER_SELFTEST)/views/fresh.rpt; echo "views-selftest: the check failed on fresh views"; exit 1; }
	@for views in $(HIER_SELFTEST)/views/early $(VIEWS_SELFTEST_OLD); do \
	  report=$(HIER_SELFTEST)/views/$$(basename $$(dirname $$views))_$$(basename $$views).rpt; \
	  if HIER=$(HIER) DATABASES='bf_port $(HIER_PORT_DB)' PARTITION_FIGURES='$(HIER_PARTITION) $(HIER_PARTITION_TYPICAL)' \
	    PORT_VIEWS=$$views REPORT=$$report $(HIER_STA) scripts/check_view_clocks.tcl > /dev/null 2>&1; then \
	    echo "views-selftest: the check passed $$views"; exit 1; fi; \
	  grep -q "^VIEW CLOCKS FAIL slow core_clk rise: the view's max clock-tree arc" $$report \
	    || { echo "views-selftest: $$views failed for another cause"; exit 1; }; \
	  echo "views-selftest: the check fails on $$views, $$(grep -c '^VIEW CLOCKS FAIL' $$report) arcs beyond the limit"; \
	done
	@echo "views-selftest: the check passes fresh views and fails on views whose clock-tree arcs are early"

# the proof must fail where the partition's constraints leave scan_en free, and
# where they hold it at 1 as in shift, and hold on the constraints themselves
exception-selftest: $(HIER_FLAT) $(HIER_PARTITION)
	@mkdir -p $(HIER_SELFTEST)/exception
	@sed '/set_case_analysis 0 \[get_ports scan_en\]/d' constraints/bf_port.sdc > $(HIER_SELFTEST)/exception/scan_en_free.sdc
	@if cmp -s constraints/bf_port.sdc $(HIER_SELFTEST)/exception/scan_en_free.sdc; then \
	  echo "exception-selftest: no case analysis on scan_en found to remove"; exit 1; fi
	@{ cat constraints/bf_port.sdc; echo 'set_case_analysis 1 [get_ports scan_en]'; } > $(HIER_SELFTEST)/exception/scan_en_high.sdc
	@for case in scan_en_free:X scan_en_high:1; do \
	  name=$${case%:*}; value=$${case#*:}; \
	  CORNER=slow OUTPUT_DIR=$(HIER_SELFTEST)/exception/$$name VIEWS=$(HIER)/views SDC_FILE=$(HIER_SELFTEST)/exception/$$name.sdc \
	    $(HIER_ENV) $(HIER_STA) scripts/partition_session.tcl > $(HIER_SELFTEST)/exception/$$name.log 2>&1 \
	    || { tail -n 5 $(HIER_SELFTEST)/exception/$$name.log; exit 1; }; \
	  if $(HIER_JUDGE) FIGURES='$(HIER_FLAT)' PARTITION_FIGURES=$(HIER_SELFTEST)/exception/$$name/figures.txt \
	    REPORT=$(HIER_SELFTEST)/exception/$$name.rpt $(HIER_STA) scripts/check_flat_timing.tcl > /dev/null 2>&1; then \
	    echo "exception-selftest: flat timing passed with $$name.sdc"; exit 1; fi; \
	  grep -q "^FLAT TIMING FAIL bf_port slow func: scan_port_in\[0\] reaches .*/SI, whose SE pin is $$value and not held at 0" \
	    $(HIER_SELFTEST)/exception/$$name.rpt || { echo "exception-selftest: the proof did not fail with $$name.sdc"; exit 1; }; \
	  echo "exception-selftest: the proof fails with $$name.sdc, SE pins at $$value"; \
	done
	@$(HIER_JUDGE) FIGURES='$(HIER_FLAT)' PARTITION_FIGURES='$(HIER_PARTITION)' REPORT=$(HIER_SELFTEST)/exception/constraints.rpt \
	  $(HIER_STA) scripts/check_flat_timing.tcl > /dev/null 2>&1 || true
	@grep -q "^  bf_top   slow     func " $(HIER_SELFTEST)/exception/constraints.rpt \
	  || { echo "exception-selftest: the check gave no proof on the constraints"; exit 1; }
	@if grep -q "^FLAT TIMING FAIL .*scan_port_in" $(HIER_SELFTEST)/exception/constraints.rpt; then \
	  echo "exception-selftest: the proof fails on the constraints themselves"; exit 1; fi
	@echo "exception-selftest: the proof fails where scan_en is free or high in func, and holds on the constraints"

gray-selftest: $(HIER)/views/bf_port.v $(HIER)/partition/fast/figures.txt
	@mkdir -p $(HIER_SELFTEST)/gray/views
	@rm -rf $(HIER_SELFTEST)/gray/views/* $(HIER_SELFTEST)/gray/slow
	@ln -s $(CURDIR)/$(HIER)/views/bf_port.v $(CURDIR)/$(HIER)/views/bf_port.source $(HIER_SELFTEST)/gray/views/
	@python3 tests/cases/long_gray_wire.py $(HIER)/views/bf_port.spef $(HIER_SELFTEST)/gray/views/bf_port.spef 2
	@CORNER=slow OUTPUT_DIR=$(HIER_SELFTEST)/gray/slow VIEWS=$(HIER_SELFTEST)/gray/views SDC_FILE=constraints/bf_port.sdc \
	  $(HIER_ENV) $(HIER_STA) scripts/partition_session.tcl > $(HIER_SELFTEST)/gray/session.log 2>&1 \
	  || { tail -n 5 $(HIER_SELFTEST)/gray/session.log; exit 1; }
	@if HIER=$(HIER) DATABASES='bf_port $(HIER_PORT_DB)' FLAT_FIGURES= \
	  PARTITION_FIGURES='$(HIER_SELFTEST)/gray/slow/figures.txt $(HIER)/partition/fast/figures.txt' \
	  REPORT=$(HIER_SELFTEST)/gray/gray_bus.rpt $(HIER_STA) scripts/check_gray.tcl > /dev/null 2>&1; then \
	  echo "gray-selftest: the check passed a pointer bit with a long wire"; exit 1; fi
	@grep -q "^GRAY FAIL bf_port slow: bit-to-bit skew" $(HIER_SELFTEST)/gray/gray_bus.rpt
	@echo "gray-selftest: the check fails on a pointer bit whose wire is five hundred times longer"

# the report must not be written, and a stale one must go, when a skew exceeds
# its limit (here a limit below the measured figures), when one bit of one copy
# is missing, and when the flat session of a corner is missing
gray-report-selftest: $(HIER_FLAT) $(HIER_PARTITION)
	@mkdir -p $(HIER_SELFTEST)/gray_report
	@grep -v '^gray u_port_5 2 ' $(HIER)/flat/fast/figures.txt > $(HIER_SELFTEST)/gray_report/fast_figures.txt
	@if cmp -s $(HIER)/flat/fast/figures.txt $(HIER_SELFTEST)/gray_report/fast_figures.txt; then \
	  echo "gray-report-selftest: no figure of u_port_5 found to remove"; exit 1; fi
	@for case in limit bit session; do \
	  limits=; flat='$(HIER_FLAT)'; \
	  case $$case in \
	    limit) limits='skew 50' ;; \
	    bit) flat='$(HIER)/flat/slow/figures.txt $(HIER_SELFTEST)/gray_report/fast_figures.txt' ;; \
	    session) flat='$(HIER)/flat/slow/figures.txt $(HIER_SELFTEST)/gray_report/no_session/figures.txt' ;; \
	  esac; \
	  echo stale > $(HIER_SELFTEST)/gray_report/$$case.rst; \
	  if $(HIER_JUDGE) PARTITION_FIGURES='$(HIER_PARTITION)' FLAT_FIGURES="$$flat" GRAY_LIMITS="$$limits" \
	    DOCUMENT=$(HIER_SELFTEST)/gray_report/$$case.rst REPORT=$(HIER_SELFTEST)/gray_report/$$case.rpt \
	    $(HIER_STA) scripts/check_gray.tcl > /dev/null 2>&1; then \
	    echo "gray-report-selftest: the report was written in the $$case case"; exit 1; fi; \
	  if [ -e $(HIER_SELFTEST)/gray_report/$$case.rst ]; then \
	    echo "gray-report-selftest: a report was left in the $$case case"; exit 1; fi; \
	done
	@grep -q "^GRAY FAIL bf_port slow: bit-to-bit skew .* limit 50 ps" $(HIER_SELFTEST)/gray_report/limit.rpt
	@grep -q "^GRAY FAIL u_port_5 fast: 4 bits measured, expected 5" $(HIER_SELFTEST)/gray_report/bit.rpt
	@grep -q "^GRAY FAIL .*no_session/figures.txt is missing" $(HIER_SELFTEST)/gray_report/session.rpt
	@echo "gray-report-selftest: no report is written with a skew beyond its limit, a bit or a session missing"

slvt-selftest:
	@mkdir -p build/selftest/slvt
	@INPUT=$(HIER_PORT_DB) OUTPUT=build/selftest/slvt/bf_port.odb openroad -exit -no_init tests/cases/swap_slvt.tcl \
	  > build/selftest/slvt/swap.log 2>&1 || { tail -n 5 build/selftest/slvt/swap.log; exit 1; }
	@if LEVELS='bf_port build/selftest/slvt/bf_port.odb' REPORT=build/selftest/slvt/slvt.rpt \
	  openroad -exit -no_init -no_splash scripts/check_slvt.tcl > /dev/null 2>&1; then \
	  echo "slvt-selftest: the check passed a partition with 40% SLVT cells"; exit 1; fi
	@grep -q "^SLVT FAIL bf_port: .* SLVT without taps" build/selftest/slvt/slvt.rpt
	@echo "slvt-selftest: the check fails on a partition with 40% SLVT cells"
