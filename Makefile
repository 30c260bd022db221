# ==============================================================================
# Makefile  Builds, checks and hands off the GMP ingress block
# ==============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS      ?= 8

# Last pass of the detailed router; empty runs it until it converges.
DRT_END_ITER ?=
BUILD        := $(CURDIR)/build
OPENROAD     := openroad -no_init -exit

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stage runs again when the content of its inputs or settings changes, never
# for a date alone. The stamp holds their hashes and is rewritten only when one
# of them differs, so its date moves only then.
define write_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); printf '%s\n' '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

# ==============================================================================
# Partition gmp_port
# ==============================================================================
PORT_BUILD     := $(BUILD)/gmp_port
PORT_ORFS      := $(PORT_BUILD)/orfs
PORT_RTL       := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/gmp_port.json'))['files']))")
PORT_SDC       := constraints/gmp_port/func.sdc constraints/gmp_port/shift.sdc
PORT_LIMITS    := signoff/gmp_port.limits.toml
PORT_TOP_LAYER := $(shell python3 -c "import tomllib; print(tomllib.load(open('$(PORT_LIMITS)', 'rb'))['routing']['top_layer'])")

# RVT comes first because it gives the flops and clock buffers, and the
# registers that launch into the top's SRAMs must be RVT.
PORT_VT        := RVT LVT SLVT
PORT_VT_TAGS   := $(patsubst %VT,%,$(PORT_VT))

# The platform sets its own list, so ours goes on the command line. DFFHQx4
# has no scan twin.
PORT_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# One free site on each cell's right (see flow/common/design.tcl).
PORT_PADDING   := 1

PORT_ENV       := DESIGN_NAME=gmp_port \
                  CELL_PADDING=$(PORT_PADDING) \
                  BUILD_DIR=$(PORT_BUILD) \
                  LEVEL_DIR=$(CURDIR)/flow/gmp_port \
                  COMMON_DIR=$(CURDIR)/flow/common \
                  PLATFORM_DIR=$(PLATFORM_DIR) \
                  ASAP7_USE_VT="$(PORT_VT)" \
                  THREADS=$(THREADS) \
                  SDC_FUNC=$(CURDIR)/constraints/gmp_port/func.sdc \
                  SDC_SHIFT=$(CURDIR)/constraints/gmp_port/shift.sdc \
                  NETLIST=$(PORT_BUILD)/synth.v \
                  TOP_ROUTING_LAYER=$(PORT_TOP_LAYER) \
                  FLOW_MODE=func

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
PORT_SYNTH_INPUTS := designs/gmp_port.json $(PORT_RTL) flow/gmp_port/config.mk constraints/gmp_port/func.sdc

$(PORT_BUILD)/synth.stamp: FORCE
	$(call write_stamp,$(PORT_SYNTH_INPUTS),$(PORT_VT) $(PORT_DONT_USE))

$(PORT_BUILD)/synth.v: $(PORT_BUILD)/synth.stamp
	rm -rf $(PORT_ORFS)
	mkdir -p $(PORT_BUILD)/logs $(PORT_BUILD)/reports
	$(MAKE) -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(CURDIR)/flow/gmp_port/config.mk \
	  WORK_HOME=$(PORT_ORFS) \
	  NUM_CORES=$(THREADS) \
	  ASAP7_USE_VT="$(PORT_VT)" \
	  DONT_USE_CELLS="$(PORT_DONT_USE)" \
	  $(PORT_ORFS)/results/asap7/gmp_port/base/1_2_yosys.v > $(PORT_BUILD)/logs/1_synth.log 2>&1
	cp $(PORT_ORFS)/results/asap7/gmp_port/base/1_2_yosys.v $@
	python3 scripts/netlist_stats.py $@ | tee $(PORT_BUILD)/reports/1_synth.stats

# ------------------------------------------------------------------------------
# Stages in openroad
# ------------------------------------------------------------------------------
# port_stage: database, script, previous database, further inputs, settings
define port_stage
$(PORT_BUILD)/$(1).stamp: $(PORT_BUILD)/$(3) FORCE
	$$(call write_stamp,$(PORT_BUILD)/$(3) flow/common/design.tcl flow/common/$(2).tcl $(4) $(PORT_SDC),$(PORT_VT) $(PORT_TOP_LAYER) padding=$(PORT_PADDING) $(5))

$(PORT_BUILD)/$(1).odb: $(PORT_BUILD)/$(1).stamp
	@mkdir -p $(PORT_BUILD)/logs
	@echo "gmp_port: $(1) ($(2).tcl), log in $(PORT_BUILD)/logs/$(1).log"
	@$(PORT_ENV) $(5) $(OPENROAD) flow/common/$(2).tcl > $(PORT_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -20 $(PORT_BUILD)/logs/$(1).log; exit 1; }
	@cat $(PORT_BUILD)/reports/$(1).summary
endef

# The shift passes repair hold under tclk on the database that the functional
# repair left. Each session times one mode.
SHIFT_AFTER_CTS := FLOW_MODE=shift INPUT_STAGE=4_2_cts_repair OUTPUT_STAGE=4_3_cts_shift
SHIFT_AFTER_ECO := FLOW_MODE=shift INPUT_STAGE=5_3_eco OUTPUT_STAGE=5_4_eco_shift

$(eval $(call port_stage,2_1_floorplan,floorplan,synth.v,flow/common/scan_swap.tcl flow/gmp_port/floorplan.tcl flow/gmp_port/pins.tcl))
$(eval $(call port_stage,2_2_pdn,pdn,2_1_floorplan.odb,flow/gmp_port/pdn.tcl))
$(eval $(call port_stage,3_place,place,2_2_pdn.odb,flow/common/scan_stitch.tcl flow/gmp_port/pins.tcl))
$(eval $(call port_stage,4_1_cts,cts,3_place.odb))
$(eval $(call port_stage,4_2_cts_repair,cts_repair,4_1_cts.odb))
$(eval $(call port_stage,4_3_cts_shift,shift_hold,4_2_cts_repair.odb,flow/gmp_port/shift_balance.tcl,$(SHIFT_AFTER_CTS)))
$(eval $(call port_stage,5_1_grt,grt,4_3_cts_shift.odb))
$(eval $(call port_stage,5_2_route,drt,5_1_grt.odb,,DRT_END_ITER=$(DRT_END_ITER)))
$(eval $(call port_stage,5_3_eco,eco,5_2_route.odb,flow/common/reroute.tcl,DRT_END_ITER=$(DRT_END_ITER)))
$(eval $(call port_stage,5_4_eco_shift,shift_hold,5_3_eco.odb,,$(SHIFT_AFTER_ECO)))
$(eval $(call port_stage,6_final,final,5_4_eco_shift.odb))

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
PORT_FINAL   := $(PORT_BUILD)/final
PORT_CORNERS := slow typical fast
PORT_VIEWS   := $(foreach corner,$(PORT_CORNERS),$(PORT_FINAL)/gmp_port_$(corner).lib $(PORT_FINAL)/gmp_port_$(corner)_min.lib) \
                $(PORT_FINAL)/gmp_port_slow_shift.lib

$(PORT_BUILD)/views.stamp: $(PORT_BUILD)/6_final.odb FORCE
	$(call write_stamp,$(PORT_BUILD)/6_final.odb flow/common/design.tcl flow/common/views.tcl scripts/min_view.py,$(PORT_VT))

$(PORT_FINAL)/gmp_port_%.lib: $(PORT_BUILD)/views.stamp
	$(PORT_ENV) VIEW_CORNER=$* $(OPENROAD) flow/common/views.tcl > $(PORT_BUILD)/logs/6_views_$*.log 2>&1 \
	  || { tail -20 $(PORT_BUILD)/logs/6_views_$*.log; exit 1; }

# The view for hold: each clock-to-output arc moved to the earliest arrival,
# which views.tcl writes in a session of its own (VIEW_MIN=1), then
# scripts/min_view.py.
$(PORT_FINAL)/gmp_port_%_min.lib: $(PORT_FINAL)/gmp_port_%.lib
	$(PORT_ENV) VIEW_CORNER=$* VIEW_MIN=1 $(OPENROAD) flow/common/views.tcl > $(PORT_BUILD)/logs/6_views_$*_min.log 2>&1 \
	  || { tail -20 $(PORT_BUILD)/logs/6_views_$*_min.log; exit 1; }
	python3 scripts/min_view.py $< $(PORT_FINAL)/gmp_port_$*.min_arrivals $@

# The shift view, at SS alone, gives the top the tclk latency behind the pin.
$(PORT_FINAL)/gmp_port_%_shift.lib: $(PORT_BUILD)/views.stamp
	$(PORT_ENV) VIEW_CORNER=$* VIEW_MODE=shift $(OPENROAD) flow/common/views.tcl > $(PORT_BUILD)/logs/6_views_$*_shift.log 2>&1 \
	  || { tail -20 $(PORT_BUILD)/logs/6_views_$*_shift.log; exit 1; }

# Views from the globally routed partition, so that the top can start before
# the partition is routed: make top PARTITION_VIEWS=build/gmp_port/early
PORT_EARLY := $(PORT_BUILD)/early
PORT_EARLY_VIEWS := $(foreach corner,$(PORT_CORNERS),$(PORT_EARLY)/gmp_port_$(corner).lib) \
                    $(PORT_EARLY)/gmp_port_slow_shift.lib

$(PORT_BUILD)/early.stamp: $(PORT_BUILD)/5_1_grt.odb FORCE
	$(call write_stamp,$(PORT_BUILD)/5_1_grt.odb flow/common/design.tcl flow/common/early_views.tcl $(PORT_SDC),$(PORT_VT))

$(PORT_EARLY)/gmp_port_%.lib: $(PORT_BUILD)/early.stamp
	$(PORT_ENV) VIEW_CORNER=$* $(OPENROAD) flow/common/early_views.tcl > $(PORT_BUILD)/logs/5_1_early_views_$*.log 2>&1 \
	  || { tail -20 $(PORT_BUILD)/logs/5_1_early_views_$*.log; exit 1; }

$(PORT_EARLY)/gmp_port_%_shift.lib: $(PORT_BUILD)/early.stamp
	$(PORT_ENV) VIEW_CORNER=$* VIEW_MODE=shift $(OPENROAD) flow/common/early_views.tcl > $(PORT_BUILD)/logs/5_1_early_views_$*_shift.log 2>&1 \
	  || { tail -20 $(PORT_BUILD)/logs/5_1_early_views_$*_shift.log; exit 1; }

$(PORT_EARLY)/gmp_port.lef: $(PORT_EARLY)/gmp_port_slow.lib

.PHONY: port-early-views
port-early-views: $(PORT_EARLY_VIEWS) $(PORT_EARLY)/gmp_port.lef

# The technology file names its LEFs relative to the DEF's folder, so it is
# written beside the DEF, or the GDS loses its vias with only a warning.
$(PORT_FINAL)/gmp_port.gds: $(PORT_BUILD)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template      $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output        $(PORT_FINAL)/klayout.lyt \
	  --lef-files     $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	                  $(foreach tag,$(PORT_VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	  --reference-dir $(PORT_FINAL)
	klayout -zz \
	  -rd design_name=gmp_port \
	  -rd in_def=$(PORT_FINAL)/gmp_port.def \
	  -rd in_files="$(foreach tag,$(PORT_VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)" \
	  -rd seal_file= \
	  -rd out_file=$@ \
	  -rd tech_file=$(PORT_FINAL)/klayout.lyt \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(PORT_BUILD)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(PORT_BUILD)/logs/6_gds.log; exit 1; }

$(PORT_BUILD)/layout.png: $(PORT_FINAL)/gmp_port.gds scripts/layout_png.py
	klayout -zz \
	  -rd gds=$< \
	  -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyp \
	  -rd png=$@ \
	  -r scripts/layout_png.py

# ------------------------------------------------------------------------------
# Measurements
# ------------------------------------------------------------------------------
PORT_MEASURE := $(PORT_ENV) STAGE=6_final HOLD_AREA_LIMIT=8

.PHONY: port-reports
port-reports: $(PORT_BUILD)/6_final.odb
	@failed=0; \
	python3 scripts/netlist_stats.py $(PORT_FINAL)/gmp_port.v --flop-limit 8000 --slvt-limit 35 \
	  | tee $(PORT_BUILD)/reports/6_final.stats || failed=1; \
	python3 scripts/scan_report.py $(PORT_BUILD)/scan_chains.json --chains 4 --max-length 2000 \
	  | tee $(PORT_BUILD)/reports/scan_chains.txt || failed=1; \
	$(PORT_MEASURE) $(OPENROAD) scripts/utilization.tcl | tee $(PORT_BUILD)/reports/utilization.txt || failed=1; \
	$(PORT_MEASURE) FLOW_MODE=func $(OPENROAD) scripts/hold_report.tcl | tee $(PORT_BUILD)/reports/hold_func.txt || failed=1; \
	$(PORT_MEASURE) FLOW_MODE=shift $(OPENROAD) scripts/hold_report.tcl | tee $(PORT_BUILD)/reports/hold_shift.txt || failed=1; \
	$(PORT_MEASURE) $(OPENROAD) scripts/clock_report.tcl | tee $(PORT_BUILD)/reports/clock_trees.txt || failed=1; \
	if [ $$failed -ne 0 ]; then echo "port-reports: a measurement misses its target"; exit 1; fi

# ------------------------------------------------------------------------------
# Partition targets
# ------------------------------------------------------------------------------
.PHONY: port-synth port-floorplan port-pdn port-place port-cts port-grt port-route \
        port-eco port-final port-views port-gds port clean-port
port-synth:     $(PORT_BUILD)/synth.v
port-floorplan: $(PORT_BUILD)/2_1_floorplan.odb
port-pdn:       $(PORT_BUILD)/2_2_pdn.odb
port-place:     $(PORT_BUILD)/3_place.odb
port-cts:       $(PORT_BUILD)/4_3_cts_shift.odb
port-grt:       $(PORT_BUILD)/5_1_grt.odb
port-route:     $(PORT_BUILD)/5_2_route.odb
port-eco:       $(PORT_BUILD)/5_4_eco_shift.odb
port-final:     $(PORT_BUILD)/6_final.odb
port-views:     $(PORT_VIEWS)
port-gds:       $(PORT_FINAL)/gmp_port.gds $(PORT_BUILD)/layout.png
port:           port-final port-views port-gds

clean-port:
	rm -rf $(PORT_BUILD)

# ------------------------------------------------------------------------------
# Placement checks
# ------------------------------------------------------------------------------
# Through global placement from a clean checkout: the tool's own checks of
# constraints, placement and supplies, then the floorplan and scan targets.
.PHONY: ci-place
ci-place: $(PORT_BUILD)/3_place.odb
	for mode in func shift; do \
	  $(PORT_ENV) FLOW_MODE=$$mode STAGE=3_place $(OPENROAD) scripts/check_place.tcl \
	    > $(PORT_BUILD)/logs/check_place_$$mode.log 2>&1 \
	    || { grep -E "^check_place" $(PORT_BUILD)/logs/check_place_$$mode.log | head -40; exit 1; }; \
	  grep -E "^check_place" $(PORT_BUILD)/logs/check_place_$$mode.log; \
	done
	$(PORT_ENV) STAGE=3_place LIMITS_FILE=$(PORT_LIMITS) $(OPENROAD) scripts/check_targets.tcl > $(PORT_BUILD)/logs/check_targets.log 2>&1 \
	  || { tail -30 $(PORT_BUILD)/logs/check_targets.log; exit 1; }
	@grep -E "^check_targets" $(PORT_BUILD)/logs/check_targets.log

# ==============================================================================
# Top gmp_ingress
# ==============================================================================
# The top's flow reuses flow/common with its own level scripts in
# flow/gmp_ingress, and reads the partition's views from build/gmp_port/final.
include flow/gmp_ingress/top.mk

# ==============================================================================
# Bench and sign-off
# ==============================================================================
include flow/checks.mk
