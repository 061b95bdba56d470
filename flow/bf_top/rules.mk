TOP := build/flow/bf_top
VIEWS := $(PORT)/abstract

# the partition's database that its views come from: its routed one, or the one
# after its clock tree (PORT_VIEW_SOURCE=$(PORT)/5_cts.odb) to start the top
# before the partition is routed
PORT_VIEW_SOURCE ?= $(PORT)/6_final.odb

# view NAME: writes one view of the partition by flow/bf_top/abstract.tcl
define view
@mkdir -p $(VIEWS)/logs
@echo "bf_port $(1) view"
@VIEW=$(1) INPUT=$(PORT_VIEW_SOURCE) OUTPUT=$@.new SDC_FILE=$(VIEWS)/bf_port.sdc \
  PLATFORM_DIR=$(PLATFORM_DIR) ASAP7_VT='$(ASAP7_VT)' \
  /usr/bin/time -f %e -o $(VIEWS)/logs/$(1).seconds \
  openroad -exit -no_init -threads $(THREADS) flow/bf_top/abstract.tcl > $(VIEWS)/logs/$(1).log 2>&1 \
  || { tail -n 30 $(VIEWS)/logs/$(1).log; exit 1; }
@mv $@.new $@
@echo "bf_port $(1) view: $$(cat $(VIEWS)/logs/$(1).seconds) s"
endef

.PHONY: abstract-port synth-top floorplan-top scan-top pdn-top place-top report-top clean-top
abstract-port: $(VIEWS)/bf_port.lef $(VIEWS)/bf_port_slow.lib $(VIEWS)/bf_port_typical.lib $(VIEWS)/bf_port_fast.lib

synth-top: $(TOP)/1_synth.odb
floorplan-top: $(TOP)/2_floorplan.odb
scan-top: $(TOP)/2_scan.odb
pdn-top: $(TOP)/3_pdn.odb
place-top: $(TOP)/4_place.odb
report-top: $(TOP)/reports/place.rpt

# partition views
# write_timing_model counts a driving cell on a clock port into every arc, so the
# views are written from a copy of the constraints without one there
$(VIEWS)/bf_port.sdc: constraints/bf_port.sdc
	@mkdir -p $(@D)
	@sed 's/^\(set_driving_cell .*\) \[all_inputs\]$$/\1 [all_inputs -no_clocks]/' $< > $@.new
	@grep -q -- '-no_clocks' $@.new || { echo "$<: no set_driving_cell on all_inputs to change"; exit 1; }
	@mv $@.new $@

$(VIEWS)/keys/lef.key: $(PORT_VIEW_SOURCE) FORCE
	@flow/common/key.sh $@ $(PORT_VIEW_SOURCE) flow/bf_top/abstract.tcl -- "$$(openroad -version)"

$(VIEWS)/bf_port.lef: $(VIEWS)/keys/lef.key
	$(call view,lef)

# timing views, one a corner; the keys that the pattern makes stay to compare
# the next run with
$(VIEWS)/keys/%.key: $(PORT_VIEW_SOURCE) $(VIEWS)/bf_port.sdc FORCE
	@flow/common/key.sh $@ $(PORT_VIEW_SOURCE) $(VIEWS)/bf_port.sdc flow/bf_top/abstract.tcl \
	  -- '$(ASAP7_VT)' "$$(openroad -version)"

$(VIEWS)/bf_port_%.lib: $(VIEWS)/keys/%.key
	$(call view,$*)

.SECONDARY: $(VIEWS)/keys/slow.key $(VIEWS)/keys/fast.key $(VIEWS)/keys/typical.key

# bf_top
$(TOP)/bf_port_ports.v: $(VIEWS)/bf_port_slow.lib
	@mkdir -p $(@D)
	@yosys -q -p "read_liberty -lib $<; write_verilog -noattr -blackboxes $@.new"
	@mv $@.new $@

# the partition's timing does not change the netlist, so synthesis follows its
# ports and outline only
$(TOP)/keys/synth.key: $(TOP)/bf_port_ports.v $(VIEWS)/bf_port.lef FORCE
	@flow/common/key.sh $@ \
	  $$($(call orfs,bf_top) -s print-VERILOG_FILES | sed 's/^VERILOG_FILES://') \
	  $(VIEWS)/bf_port.lef \
	  flow/bf_top/config.mk flow/common/synth.mk flow/common/asap7.mk \
	  -- '$(ASAP7_DONT_USE)' "$$(yosys -V)" "$$(openroad -version)"

$(TOP)/1_synth.odb: $(TOP)/keys/synth.key
	$(call synth,bf_top)

# the timing stages read the libraries, the constraints, the level's layers and
# both corners of the partition views
TOP_TIMING := flow/bf_top/timing.tcl flow/common/timing.tcl flow/common/libraries.tcl \
  constraints/bf_top.sdc flow/common/asap7.mk $(VIEWS)/bf_port_slow.lib $(VIEWS)/bf_port_fast.lib
TOP_FIGURES := flow/bf_top/figures.tcl flow/common/figures.tcl

$(eval $(call stage_rules,bf_top,floorplan,$(TOP)/1_synth.odb,$(TOP)/2_floorplan.odb,flow/bf_top/floorplan.tcl, \
  flow/common/pins.tcl))
$(eval $(call stage_rules,bf_top,scan,$(TOP)/2_floorplan.odb,$(TOP)/2_scan.odb,flow/bf_top/scan.tcl, \
  flow/common/scan.tcl))
$(eval $(call stage_rules,bf_top,pdn,$(TOP)/2_scan.odb,$(TOP)/3_pdn.odb,flow/bf_top/pdn.tcl))
$(eval $(call stage_rules,bf_top,place,$(TOP)/3_pdn.odb,$(TOP)/4_place.odb,flow/bf_top/place.tcl, \
  $(TOP_TIMING) flow/common/place_buffers.tcl flow/common/scan.tcl flow/bf_top/chains.tcl flow/common/place_repair.tcl))
$(eval $(call stage_rules,bf_top,report,$(TOP)/4_place.odb,$(TOP)/reports/place.rpt,flow/bf_top/report.tcl, \
  $(TOP_TIMING) flow/common/figures.tcl))

# the partition views are written ahead of placement
$(TOP)/keys/place.key: $(VIEWS)/bf_port_fast.lib

clean-top:
	rm -rf $(TOP) $(VIEWS)

# bf_top from the placement to the layout
.PHONY: cts-top grt-top route-top eco-top final-top gds-top
cts-top: $(TOP)/5_cts.odb
grt-top: $(TOP)/5_1_grt.odb
route-top: $(TOP)/5_2_route.odb
eco-top: $(TOP)/5_3_eco.odb
final-top: $(TOP)/6_final.odb
gds-top: $(TOP)/6_final.gds $(TOP)/reports/clock_slew.rpt

$(eval $(call stage_rules,bf_top,cts,$(TOP)/4_place.odb,$(TOP)/5_cts.odb,flow/bf_top/cts.tcl, \
  $(TOP_TIMING) $(TOP_FIGURES) flow/common/hold.tcl flow/common/scan.tcl flow/bf_top/chains.tcl \
  flow/common/flavour.tcl flow/bf_top/hold.tcl))
$(eval $(call stage_rules,bf_top,grt,$(TOP)/5_cts.odb,$(TOP)/5_1_grt.odb,flow/bf_top/grt.tcl, \
  $(TOP_TIMING) $(TOP_FIGURES) flow/common/hold.tcl flow/common/grt.tcl flow/common/congestion.tcl \
  flow/common/scan.tcl flow/bf_top/hold.tcl))
$(eval $(call stage_rules,bf_top,route,$(TOP)/5_1_grt.odb,$(TOP)/5_2_route.odb,flow/bf_top/route.tcl, \
  $(TOP_TIMING) flow/common/fill.tcl))

# setup repair on the extracted wires of the routed database, by flavour only
$(eval $(call stage_rules,bf_top,eco,$(TOP)/5_2_route.odb,$(TOP)/5_3_eco.odb,flow/common/eco.tcl, \
  $(TOP_TIMING) $(TOP_FIGURES) flow/common/extract.tcl flow/common/flavour.tcl))
$(eval $(call stage_rules,bf_top,final,$(TOP)/5_3_eco.odb,$(TOP)/6_final.odb,flow/common/final.tcl, \
  $(TOP_TIMING) $(TOP_FIGURES) flow/bf_top/layout.tcl flow/common/layout.tcl))

# every stage from placement on reads the partition views
$(TOP)/4_place.odb $(TOP)/reports/place.rpt $(TOP)/5_cts.odb $(TOP)/5_1_grt.odb $(TOP)/5_2_route.odb \
  $(TOP)/5_3_eco.odb $(TOP)/6_final.odb $(TOP)/6_final.gds: export PORT_VIEWS = $(VIEWS)

# worst register clock pin slew of every leaf at TT
$(TOP)/reports/clock_slew.rpt: $(TOP)/6_final.odb flow/bf_top/clock_slew.tcl
	@INPUT=$< SPEF=$(TOP)/reports/final.spef OUTPUT=$@.new SDC_FILE=constraints/bf_top.sdc PORT_VIEWS=$(VIEWS) \
	  PLATFORM_DIR=$(PLATFORM_DIR) ASAP7_VT='$(ASAP7_VT)' \
	  openroad -exit -no_init -threads $(THREADS) flow/bf_top/clock_slew.tcl > $(TOP)/logs/clock_slew.log 2>&1 \
	  || { tail -n 30 $(TOP)/logs/clock_slew.log; exit 1; }
	@mv $@.new $@
	@head -n 1 $@

# the partition's layout joins the merge once it stands, and the key notes
# whether it does, so that the merge runs again when it appears
PORT_GDS := $(PORT)/6_final.gds

$(TOP)/keys/gds.key: $(TOP)/6_final.odb FORCE
	@flow/common/key.sh $@ $< flow/bf_top/gds.tcl flow/common/gds.tcl $(VIEWS)/bf_port.lef \
	  -- "$$(openroad -version)" "$$(klayout -v)" "$$(sha256sum $(PORT_GDS) 2>/dev/null || echo missing)"

$(TOP)/6_final.gds: export PORT_GDS := $(PORT_GDS)
$(TOP)/6_final.gds: $(TOP)/keys/gds.key
	$(call stage,bf_top,gds,$(TOP)/6_final.odb,flow/bf_top/gds.tcl)
