HANDOFF := build/handoff
PORT_HANDOFF := $(HANDOFF)/bf_port
TOP_HANDOFF := $(HANDOFF)/bf_top

# sources of the views, which may name copies, so that views can be written
# while the flow rebuilds
HANDOFF_PORT_ODB ?= $(PORT)/6_final.odb
HANDOFF_PORT_GDS ?= $(PORT)/6_final.gds
HANDOFF_PORT_VIEWS ?= $(VIEWS)
HANDOFF_TOP_ODB ?= $(TOP)/6_final.odb
HANDOFF_TOP_GDS ?= $(TOP)/6_final.gds

HANDOFF_THREADS := 4
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_ENV := PLATFORM_DIR=$(PLATFORM_DIR) ASAP7_VT='$(ASAP7_VT)'
OPENROAD_VERSION = "$$(openroad -version)"

HANDOFF_VIEWS := \
  $(foreach level,bf_port bf_top, \
    $(HANDOFF)/$(level)/$(level).gds \
    $(HANDOFF)/$(level)/$(level).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).lib) \
    $(HANDOFF)/$(level)/$(level).v \
    $(HANDOFF)/$(level)/$(level).spef \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)/$(level)_$(mode).sdc))

.PHONY: handoff help-handoff
handoff: $(HANDOFF_VIEWS)
	@cd $(HANDOFF) && ls -l bf_port bf_top | grep -v '^total'

help: help-handoff
help-handoff:
	@echo "hand-off and sign-off"
	@echo "  handoff         GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, in $(HANDOFF)"
	@echo "  signoff         both levels to GDS, the sign-off command on each, every check and the hand-off views"

# copy SOURCE
define copy
@mkdir -p $(@D)
@cp $(1) $@.new
@mv $@.new $@
@echo "hand-off $(@F) from $(1)"
endef

# session NAME SCRIPT SETTINGS
# runs SCRIPT with OUTPUT set to the target, and keeps the result only when the script ends cleanly
define session
@mkdir -p $(@D) $(HANDOFF)/logs
@echo "hand-off $(1)"
@OUTPUT=$@.new $(HANDOFF_ENV) $(3) /usr/bin/time -f %e -o $(HANDOFF)/logs/$(1).seconds \
  openroad -exit -no_init -threads $(HANDOFF_THREADS) $(2) > $(HANDOFF)/logs/$(1).log 2>&1 \
  || { tail -n 20 $(HANDOFF)/logs/$(1).log; exit 1; }
@mv $@.new $@
@echo "hand-off $(1): $$(cat $(HANDOFF)/logs/$(1).seconds) s"
endef

# netlist_spef LEVEL DATABASE
# the netlist has no supply pins and leaves out taps, fill and decap, which have
# no timing view, and one SPEF serves every corner, as the kit has one set of extraction rules
define netlist_spef
@mkdir -p $(@D) $(HANDOFF)/logs
@echo "hand-off $(1) netlist and SPEF"
@INPUT=$(2) NETLIST=$(HANDOFF)/$(1)/$(1).v.new SPEF=$(HANDOFF)/$(1)/$(1).spef.new PARASITICS=extracted $(HANDOFF_ENV) \
  /usr/bin/time -f %e -o $(HANDOFF)/logs/$(1)_netlist.seconds \
  openroad -exit -no_init -threads $(HANDOFF_THREADS) scripts/level_views.tcl > $(HANDOFF)/logs/$(1)_netlist.log 2>&1 \
  || { grep VIEWS $(HANDOFF)/logs/$(1)_netlist.log || tail -n 20 $(HANDOFF)/logs/$(1)_netlist.log; exit 1; }
@mv $(HANDOFF)/$(1)/$(1).spef.new $(HANDOFF)/$(1)/$(1).spef
@mv $(HANDOFF)/$(1)/$(1).v.new $(HANDOFF)/$(1)/$(1).v
@echo "hand-off $(1) netlist and SPEF: $$(cat $(HANDOFF)/logs/$(1)_netlist.seconds) s"
endef

# bf_port
# layout, abstract and timing views are the partition's own, as the top reads them
$(HANDOFF)/keys/bf_port/gds.key: $(HANDOFF_PORT_GDS) FORCE
	@flow/common/key.sh $@ $(HANDOFF_PORT_GDS)

$(PORT_HANDOFF)/bf_port.gds: $(HANDOFF)/keys/bf_port/gds.key
	$(call copy,$(HANDOFF_PORT_GDS))

$(HANDOFF)/keys/bf_port/lef.key: $(HANDOFF_PORT_VIEWS)/bf_port.lef FORCE
	@flow/common/key.sh $@ $(HANDOFF_PORT_VIEWS)/bf_port.lef

$(PORT_HANDOFF)/bf_port.lef: $(HANDOFF)/keys/bf_port/lef.key
	$(call copy,$(HANDOFF_PORT_VIEWS)/bf_port.lef)

$(HANDOFF)/keys/bf_port/%.lib.key: $(HANDOFF_PORT_VIEWS)/bf_port_%.lib FORCE
	@flow/common/key.sh $@ $(HANDOFF_PORT_VIEWS)/bf_port_$*.lib

$(PORT_HANDOFF)/bf_port_%.lib: $(HANDOFF)/keys/bf_port/%.lib.key
	$(call copy,$(HANDOFF_PORT_VIEWS)/bf_port_$*.lib)

$(HANDOFF)/keys/bf_port/netlist.key: $(HANDOFF_PORT_ODB) FORCE
	@flow/common/key.sh $@ $(HANDOFF_PORT_ODB) scripts/level_views.tcl -- $(OPENROAD_VERSION)

$(PORT_HANDOFF)/bf_port.v $(PORT_HANDOFF)/bf_port.spef &: $(HANDOFF)/keys/bf_port/netlist.key
	$(call netlist_spef,bf_port,$(HANDOFF_PORT_ODB))

$(HANDOFF)/keys/bf_port/%.sdc.key: $(HANDOFF_PORT_ODB) $(PORT_HANDOFF)/bf_port.spef FORCE
	@flow/common/key.sh $@ $(HANDOFF_PORT_ODB) $(PORT_HANDOFF)/bf_port.spef constraints/bf_port.sdc \
	  flow/handoff/sdc.tcl flow/common/libraries.tcl -- '$(ASAP7_VT)' $(OPENROAD_VERSION)

$(PORT_HANDOFF)/bf_port_%.sdc: $(HANDOFF)/keys/bf_port/%.sdc.key
	$(call session,bf_port_$*_sdc,flow/handoff/sdc.tcl,LEVEL=bf_port SIGNOFF_MODE=$* \
	  INPUT=$(HANDOFF_PORT_ODB) SPEF=$(PORT_HANDOFF)/bf_port.spef SDC_FILE=constraints/bf_port.sdc)

# bf_top
$(HANDOFF)/keys/bf_top/gds.key: $(HANDOFF_TOP_GDS) FORCE
	@flow/common/key.sh $@ $(HANDOFF_TOP_GDS)

$(TOP_HANDOFF)/bf_top.gds: $(HANDOFF)/keys/bf_top/gds.key
	$(call copy,$(HANDOFF_TOP_GDS))

$(HANDOFF)/keys/bf_top/lef.key: $(HANDOFF_TOP_ODB) FORCE
	@flow/common/key.sh $@ $(HANDOFF_TOP_ODB) flow/handoff/lef.tcl -- $(OPENROAD_VERSION)

$(TOP_HANDOFF)/bf_top.lef: $(HANDOFF)/keys/bf_top/lef.key
	$(call session,bf_top_lef,flow/handoff/lef.tcl,INPUT=$(HANDOFF_TOP_ODB))

$(HANDOFF)/keys/bf_top/netlist.key: $(HANDOFF_TOP_ODB) FORCE
	@flow/common/key.sh $@ $(HANDOFF_TOP_ODB) scripts/level_views.tcl -- $(OPENROAD_VERSION)

$(TOP_HANDOFF)/bf_top.v $(TOP_HANDOFF)/bf_top.spef &: $(HANDOFF)/keys/bf_top/netlist.key
	$(call netlist_spef,bf_top,$(HANDOFF_TOP_ODB))

# the timing views take the constraints without a driving cell on the clock
# ports, as the partition's do
$(HANDOFF)/work/bf_top.sdc: constraints/bf_top.sdc
	@mkdir -p $(@D)
	@sed 's/^\(set_driving_cell .*\) \[all_inputs\]$$/\1 [all_inputs -no_clocks]/' $< > $@.new
	@grep -q -- '-no_clocks' $@.new || { echo "$<: no set_driving_cell on all_inputs to change"; exit 1; }
	@mv $@.new $@

$(HANDOFF)/keys/bf_top/%.lib.key: $(HANDOFF_TOP_ODB) $(TOP_HANDOFF)/bf_top.spef $(HANDOFF)/work/bf_top.sdc \
  $(PORT_HANDOFF)/bf_port_%.lib FORCE
	@flow/common/key.sh $@ $(HANDOFF_TOP_ODB) $(TOP_HANDOFF)/bf_top.spef $(HANDOFF)/work/bf_top.sdc \
	  $(PORT_HANDOFF)/bf_port_$*.lib flow/handoff/liberty.tcl flow/common/libraries.tcl \
	  -- '$(ASAP7_VT)' $(OPENROAD_VERSION)

$(TOP_HANDOFF)/bf_top_%.lib: $(HANDOFF)/keys/bf_top/%.lib.key
	$(call session,bf_top_$*_lib,flow/handoff/liberty.tcl,LEVEL=bf_top CORNER=$* PORT_VIEWS=$(PORT_HANDOFF) \
	  INPUT=$(HANDOFF_TOP_ODB) SPEF=$(TOP_HANDOFF)/bf_top.spef SDC_FILE=$(HANDOFF)/work/bf_top.sdc)

$(HANDOFF)/keys/bf_top/%.sdc.key: $(HANDOFF_TOP_ODB) $(TOP_HANDOFF)/bf_top.spef \
  $(PORT_HANDOFF)/bf_port_slow.lib $(PORT_HANDOFF)/bf_port_fast.lib FORCE
	@flow/common/key.sh $@ $(HANDOFF_TOP_ODB) $(TOP_HANDOFF)/bf_top.spef constraints/bf_top.sdc \
	  $(PORT_HANDOFF)/bf_port_slow.lib $(PORT_HANDOFF)/bf_port_fast.lib \
	  flow/handoff/sdc.tcl flow/common/libraries.tcl -- '$(ASAP7_VT)' $(OPENROAD_VERSION)

$(TOP_HANDOFF)/bf_top_%.sdc: $(HANDOFF)/keys/bf_top/%.sdc.key
	$(call session,bf_top_$*_sdc,flow/handoff/sdc.tcl,LEVEL=bf_top SIGNOFF_MODE=$* PORT_VIEWS=$(PORT_HANDOFF) \
	  INPUT=$(HANDOFF_TOP_ODB) SPEF=$(TOP_HANDOFF)/bf_top.spef SDC_FILE=constraints/bf_top.sdc)

# one session at a time keeps the thread count, and the keys that pattern rules
# make stay to compare the next run with
.NOTPARALLEL: handoff
.SECONDARY: \
  $(foreach level,bf_port bf_top, \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/keys/$(level)/$(corner).lib.key) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/keys/$(level)/$(mode).sdc.key))

# sign-off
# flow/signoff.sh builds every level to GDS in order, judges it with the
# sign-off command and the project's own checks, and writes its views; the
# steps that judge a level run beside the next build where they can. A failed
# step does not stop the later ones, but a step is not run on a level that
# did not build.

# a dry run (make -n) lists the steps and keeps its summary out of the build folder
DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))
SIGNOFF_LOGS = $(if $(DRY_RUN),$$(mktemp -d),build/signoff_steps)
# cores of the sign-off command, when it runs beside a build; all when unset
SIGNOFF_CORES ?=

.PHONY: signoff signoff-port signoff-top
# each level's figures replace its rows in runs/signoff.csv
signoff-port:
	signoff run signoff/bf_port.toml --record $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES))

signoff-top:
	signoff run signoff/bf_top.toml --record $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES))

signoff:
	@logs=$(SIGNOFF_LOGS); mkdir -p $$logs; rm -f $$logs/*.log $$logs/summary.txt; \
	MAKE="$(MAKE)" bash flow/signoff.sh $$logs '$(DRY_RUN)' $(THREADS)

# release bars
# the release bars of each level, judged on the databases that make signoff
# built; each level runs even if the other fails, and the target fails if
# either does
.PHONY: release
release:
	@status=0; \
	for level in bf_port bf_top; do \
	  signoff run signoff/$$level.toml --release --out build/release/$$level || status=1; \
	done; \
	exit $$status

# the partition's views against a release's digest
# releases 1.2 and 1.3 re-implement the partition, so their views differ from
# those of the release before, and make signoff writes their digest instead
# (port-views-digest); a later release that keeps the partition compares its
# views with the digest of the release named in PORT_VIEWS_DIGEST, date stamps
# aside (scripts/view_digest.py)
PORT_HANDOFF_VIEWS := $(filter $(PORT_HANDOFF)/%,$(HANDOFF_VIEWS))
PORT_VIEWS_DIGEST ?= runs/bf_port_views_1_3.digest
VIEWS_DIGEST_SELFTEST := build/selftest/view_digest

.PHONY: port-views port-views-digest check-port-views view-digest-selftest
port-views: $(PORT_HANDOFF_VIEWS)

port-views-digest: $(PORT_HANDOFF_VIEWS)
	python3 scripts/view_digest.py $(PORT_HANDOFF) > $(HANDOFF)/bf_port_views.digest
	@cat $(HANDOFF)/bf_port_views.digest

check-port-views: $(PORT_HANDOFF_VIEWS)
	python3 scripts/view_digest.py $(PORT_HANDOFF) $(PORT_VIEWS_DIGEST)

# the check must pass on a copy whose dates alone changed, and fail on a copy
# with one coordinate of the GDS moved by one database unit
view-digest-selftest: $(PORT_HANDOFF_VIEWS)
	@rm -rf $(VIEWS_DIGEST_SELFTEST) && mkdir -p $(VIEWS_DIGEST_SELFTEST)/dates $(VIEWS_DIGEST_SELFTEST)/moved
	@python3 scripts/view_digest.py $(PORT_HANDOFF) > $(VIEWS_DIGEST_SELFTEST)/reference.digest
	@cp $(PORT_HANDOFF_VIEWS) $(VIEWS_DIGEST_SELFTEST)/dates/
	@cp $(PORT_HANDOFF_VIEWS) $(VIEWS_DIGEST_SELFTEST)/moved/
	@python3 scripts/view_digest_mutate.py dates $(VIEWS_DIGEST_SELFTEST)/dates/bf_port.gds
	@python3 scripts/view_digest_mutate.py moved $(VIEWS_DIGEST_SELFTEST)/moved/bf_port.gds
	@python3 scripts/view_digest.py $(VIEWS_DIGEST_SELFTEST)/dates $(VIEWS_DIGEST_SELFTEST)/reference.digest \
	  > $(VIEWS_DIGEST_SELFTEST)/dates.log || { echo "view-digest-selftest: a change of dates alone failed"; exit 1; }
	@if python3 scripts/view_digest.py $(VIEWS_DIGEST_SELFTEST)/moved $(VIEWS_DIGEST_SELFTEST)/reference.digest \
	  > $(VIEWS_DIGEST_SELFTEST)/moved.log; then echo "view-digest-selftest: a moved coordinate passed"; exit 1; fi
	@grep -q '^DIGEST bf_port.gds .*FAIL (differs)' $(VIEWS_DIGEST_SELFTEST)/moved.log
	@echo "view-digest-selftest: dates alone pass, a coordinate moved by one unit fails"
