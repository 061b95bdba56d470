TOP := build/flow/bf_top
TOP_RESULTS := $(TOP)/orfs/results/asap7/bf_top/base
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

$(VIEWS)/keys/slow.key: $(PORT_VIEW_SOURCE) $(VIEWS)/bf_port.sdc FORCE
	@flow/common/key.sh $@ $(PORT_VIEW_SOURCE) $(VIEWS)/bf_port.sdc flow/bf_top/abstract.tcl \
	  -- '$(ASAP7_VT)' "$$(openroad -version)"

$(VIEWS)/bf_port_slow.lib: $(VIEWS)/keys/slow.key
	$(call view,slow)

$(VIEWS)/keys/fast.key: $(PORT_VIEW_SOURCE) $(VIEWS)/bf_port.sdc FORCE
	@flow/common/key.sh $@ $(PORT_VIEW_SOURCE) $(VIEWS)/bf_port.sdc flow/bf_top/abstract.tcl \
	  -- '$(ASAP7_VT)' "$$(openroad -version)"

$(VIEWS)/bf_port_fast.lib: $(VIEWS)/keys/fast.key
	$(call view,fast)

$(VIEWS)/keys/typical.key: $(PORT_VIEW_SOURCE) $(VIEWS)/bf_port.sdc FORCE
	@flow/common/key.sh $@ $(PORT_VIEW_SOURCE) $(VIEWS)/bf_port.sdc flow/bf_top/abstract.tcl \
	  -- '$(ASAP7_VT)' "$$(openroad -version)"

$(VIEWS)/bf_port_typical.lib: $(VIEWS)/keys/typical.key
	$(call view,typical)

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
	  flow/bf_top/config.mk flow/common/asap7.mk \
	  -- '$(ASAP7_DONT_USE)' "$$(yosys -V)" "$$(openroad -version)"

$(TOP)/1_synth.odb: $(TOP)/keys/synth.key
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "bf_top synth"
	@/usr/bin/time -f %e -o $(@D)/logs/synth.seconds \
	  $(call orfs,bf_top) clean_synth synth > $(@D)/logs/synth.log 2>&1 \
	  || { tail -n 30 $(@D)/logs/synth.log; exit 1; }
	@cp $(TOP_RESULTS)/1_2_yosys.v $(TOP)/1_synth.v
	@cp $(TOP)/orfs/reports/asap7/bf_top/base/synth_stat.txt $(@D)/reports/synth_stat.txt
	@cp $(TOP_RESULTS)/1_synth.odb $@
	@echo "bf_top synth: $$(cat $(@D)/logs/synth.seconds) s"

$(TOP)/keys/floorplan.key: $(TOP)/1_synth.odb FORCE
	@flow/common/key.sh $@ $< flow/bf_top/floorplan.tcl -- "$$(openroad -version)"

$(TOP)/2_floorplan.odb: $(TOP)/keys/floorplan.key
	$(call stage,bf_top,floorplan,$(TOP)/1_synth.odb)

$(TOP)/keys/scan.key: $(TOP)/2_floorplan.odb FORCE
	@flow/common/key.sh $@ $< flow/bf_top/scan.tcl flow/common/scan.tcl -- "$$(openroad -version)"

$(TOP)/2_scan.odb: $(TOP)/keys/scan.key
	$(call stage,bf_top,scan,$(TOP)/2_floorplan.odb)

$(TOP)/keys/pdn.key: $(TOP)/2_scan.odb FORCE
	@flow/common/key.sh $@ $< flow/bf_top/pdn.tcl -- "$$(openroad -version)"

$(TOP)/3_pdn.odb: $(TOP)/keys/pdn.key
	$(call stage,bf_top,pdn,$(TOP)/2_scan.odb)

# the timing stages read both corners of the partition views
TOP_TIMING := flow/bf_top/timing.tcl constraints/bf_top.sdc $(VIEWS)/bf_port_slow.lib $(VIEWS)/bf_port_fast.lib

$(TOP)/keys/place.key: $(TOP)/3_pdn.odb $(VIEWS)/bf_port_fast.lib FORCE
	@flow/common/key.sh $@ $< flow/bf_top/place.tcl $(TOP_TIMING) flow/common/scan.tcl flow/common/asap7.mk \
	  -- "$$(openroad -version)"

$(TOP)/4_place.odb: export PORT_VIEWS = $(VIEWS)
$(TOP)/4_place.odb: $(TOP)/keys/place.key
	$(call stage,bf_top,place,$(TOP)/3_pdn.odb)

$(TOP)/keys/report.key: $(TOP)/4_place.odb FORCE
	@flow/common/key.sh $@ $< flow/bf_top/report.tcl $(TOP_TIMING) -- "$$(openroad -version)"

$(TOP)/reports/place.rpt: export PORT_VIEWS = $(VIEWS)
$(TOP)/reports/place.rpt: $(TOP)/keys/report.key
	$(call stage,bf_top,report,$(TOP)/4_place.odb)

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

$(TOP)/keys/cts.key: $(TOP)/4_place.odb FORCE
	@flow/common/key.sh $@ $< flow/bf_top/cts.tcl flow/common/hold.tcl flow/bf_top/figures.tcl $(TOP_TIMING) flow/common/asap7.mk \
	  -- "$$(openroad -version)"

$(TOP)/5_cts.odb: export PORT_VIEWS = $(VIEWS)
$(TOP)/5_cts.odb: $(TOP)/keys/cts.key
	$(call stage,bf_top,cts,$(TOP)/4_place.odb)

$(TOP)/keys/grt.key: $(TOP)/5_cts.odb FORCE
	@flow/common/key.sh $@ $< flow/bf_top/grt.tcl flow/common/hold.tcl flow/bf_top/figures.tcl flow/bf_top/congestion.tcl $(TOP_TIMING) \
	  flow/common/asap7.mk -- "$$(openroad -version)"

$(TOP)/5_1_grt.odb: export PORT_VIEWS = $(VIEWS)
$(TOP)/5_1_grt.odb: $(TOP)/keys/grt.key
	$(call stage,bf_top,grt,$(TOP)/5_cts.odb)

$(TOP)/keys/route.key: $(TOP)/5_1_grt.odb FORCE
	@flow/common/key.sh $@ $< flow/bf_top/route.tcl $(TOP_TIMING) -- "$$(openroad -version)"

$(TOP)/5_2_route.odb: export PORT_VIEWS = $(VIEWS)
$(TOP)/5_2_route.odb: $(TOP)/keys/route.key
	$(call stage,bf_top,route,$(TOP)/5_1_grt.odb)

# setup repair on the extracted wires of the routed database, by flavour only
$(TOP)/keys/eco.key: $(TOP)/5_2_route.odb FORCE
	@flow/common/key.sh $@ $< flow/bf_top/eco.tcl flow/bf_top/extract.tcl flow/bf_top/figures.tcl $(TOP_TIMING) \
	  -- "$$(openroad -version)"

$(TOP)/5_3_eco.odb: export PORT_VIEWS = $(VIEWS)
$(TOP)/5_3_eco.odb: $(TOP)/keys/eco.key
	$(call stage,bf_top,eco,$(TOP)/5_2_route.odb)

$(TOP)/keys/final.key: $(TOP)/5_3_eco.odb FORCE
	@flow/common/key.sh $@ $< flow/bf_top/final.tcl flow/bf_top/figures.tcl flow/bf_top/layout.tcl $(TOP_TIMING) \
	  -- "$$(openroad -version)"

$(TOP)/6_final.odb: export PORT_VIEWS = $(VIEWS)
$(TOP)/6_final.odb: $(TOP)/keys/final.key
	$(call stage,bf_top,final,$(TOP)/5_3_eco.odb)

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
	@flow/common/key.sh $@ $< flow/bf_top/gds.tcl $(VIEWS)/bf_port.lef \
	  -- "$$(openroad -version)" "$$(klayout -v)" "$$(sha256sum $(PORT_GDS) 2>/dev/null || echo missing)"

$(TOP)/6_final.gds: export PORT_VIEWS = $(VIEWS)
$(TOP)/6_final.gds: export PORT_GDS := $(PORT_GDS)
$(TOP)/6_final.gds: $(TOP)/keys/gds.key
	$(call stage,bf_top,gds,$(TOP)/6_final.odb)
