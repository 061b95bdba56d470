POWER := build/power

# shift_power LEVEL
# power of the level's final database while the chains shift
define shift_power
@mkdir -p $(POWER)
@echo "$(1) shift power"
@LEVEL=$(1) INPUT=build/flow/$(1)/6_final.odb SPEF=build/flow/$(1)/reports/final.spef OUTPUT=$@.new \
  SDC_FILE=constraints/$(1).sdc PLATFORM_DIR=$(PLATFORM_DIR) ASAP7_VT='$(ASAP7_VT)' \
  openroad -exit -no_init -threads $(THREADS) scripts/shift_power.tcl > $(POWER)/$(1)_shift.log 2>&1 \
  || { grep 'SHIFT POWER FAIL' $(POWER)/$(1)_shift.log || tail -n 10 $(POWER)/$(1)_shift.log; exit 1; }
@mv $@.new $@
endef

SHIFT_POWER_FILES := scripts/shift_power.tcl flow/common/hold.tcl flow/common/libraries.tcl

$(POWER)/bf_port_shift.rpt: $(PORT)/6_final.odb constraints/bf_port.sdc $(SHIFT_POWER_FILES)
	$(call shift_power,bf_port)

$(POWER)/bf_top_shift.rpt: export PORT_VIEWS = $(VIEWS)
$(POWER)/bf_top_shift.rpt: $(TOP)/6_final.odb constraints/bf_top.sdc \
  $(VIEWS)/bf_port_typical.lib $(SHIFT_POWER_FILES)
	$(call shift_power,bf_top)

.PHONY: shift-power-port shift-power-top
shift-power-port: $(POWER)/bf_port_shift.rpt
	@grep '^SHIFT POWER' $<

# the partition views carry no power, so the block's figure adds the
# partition's own figure once for each partition that the top places
shift-power-top: $(POWER)/bf_top_shift.rpt $(POWER)/bf_port_shift.rpt
	@grep '^SHIFT POWER' $<
	@awk '/^SHIFT POWER bf_top total/ {top = $$5} /^SHIFT POWER bf_top partitions/ {count = $$5} \
	  /^SHIFT POWER bf_port total/ {port = $$5} \
	  END {if (top == "" || count == "" || port == "") {print "SHIFT POWER FAIL a figure is missing"; exit 1} \
	  printf "SHIFT POWER block total %.4f mW (top %.4f + %d x partition %.4f)\n", top + count * port, top, count, port}' $^

# hold buffers by class
$(POWER)/%_hold.rpt: build/flow/%/6_final.odb scripts/hold_classes.tcl flow/common/hold.tcl
	@mkdir -p $(@D)
	@INPUT=$< OUTPUT=$@.new openroad -exit -no_init -threads $(THREADS) scripts/hold_classes.tcl > $(POWER)/$*_hold.log 2>&1 \
	  || { grep 'HOLD FAIL' $(POWER)/$*_hold.log || tail -n 10 $(POWER)/$*_hold.log; exit 1; }
	@mv $@.new $@

.PHONY: hold-classes-port hold-classes-top
hold-classes-port: $(POWER)/bf_port_hold.rpt
	@cat $<

hold-classes-top: $(POWER)/bf_top_hold.rpt
	@cat $<
