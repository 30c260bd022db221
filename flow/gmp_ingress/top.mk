# ==============================================================================
# top.mk  Flow targets of the gmp_ingress top
# ==============================================================================

TOP_BUILD     := $(BUILD)/gmp_ingress
TOP_ORFS      := $(TOP_BUILD)/orfs
TOP_SDC       := constraints/gmp_ingress/func.sdc constraints/gmp_ingress/shift.sdc flow/gmp_ingress/func_flow.sdc
TOP_LIMITS    := signoff/gmp_ingress.limits.toml
TOP_TOP_LAYER := $(shell python3 -c "import tomllib; print(tomllib.load(open('$(TOP_LIMITS)', 'rb'))['routing']['top_layer'])")
TOP_VT        := RVT LVT SLVT
TOP_VT_TAGS   := $(patsubst %VT,%,$(TOP_VT))
TOP_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# The partition's hand-off views. Before its final run they can come from an
# abstract of an earlier partition database written into another folder.
PARTITION_VIEWS ?= $(BUILD)/gmp_port/final
TOP_VIEWS       := $(PARTITION_VIEWS)/gmp_port.lef \
                   $(foreach corner,slow typical fast,$(PARTITION_VIEWS)/gmp_port_$(corner).lib) \
                   $(PARTITION_VIEWS)/gmp_port_slow_shift.lib

# One free site on each cell's right, as in the partition.
TOP_PADDING   := 1

TOP_ENV       := DESIGN_NAME=gmp_ingress \
                 CELL_PADDING=$(TOP_PADDING) \
                 BUILD_DIR=$(TOP_BUILD) \
                 LEVEL_DIR=$(CURDIR)/flow/gmp_ingress \
                 COMMON_DIR=$(CURDIR)/flow/common \
                 PLATFORM_DIR=$(PLATFORM_DIR) \
                 ASAP7_USE_VT="$(TOP_VT)" \
                 THREADS=$(THREADS) \
                 SDC_FUNC=$(CURDIR)/flow/gmp_ingress/func_flow.sdc \
                 SDC_SHIFT=$(CURDIR)/constraints/gmp_ingress/shift.sdc \
                 NETLIST=$(TOP_BUILD)/synth.v \
                 TOP_ROUTING_LAYER=$(TOP_TOP_LAYER) \
                 PARTITION_VIEWS=$(PARTITION_VIEWS) \
                 FLOW_MODE=func

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# gmp_port is a black box in the top's netlist, but slang reads the whole
# design, so every source file is an input.
TOP_RTL          := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/gmp_ingress.json'))['files']))")
TOP_SYNTH_INPUTS := designs/gmp_ingress.json $(TOP_RTL) flow/gmp_ingress/config.mk constraints/gmp_ingress/func.sdc

$(TOP_BUILD)/synth.stamp: FORCE
	$(call write_stamp,$(TOP_SYNTH_INPUTS),$(TOP_VT) $(TOP_DONT_USE))

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.stamp
	rm -rf $(TOP_ORFS)
	mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(MAKE) -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(CURDIR)/flow/gmp_ingress/config.mk \
	  PROJECT_ROOT=$(CURDIR) \
	  WORK_HOME=$(TOP_ORFS) \
	  NUM_CORES=$(THREADS) \
	  ASAP7_USE_VT="$(TOP_VT)" \
	  DONT_USE_CELLS="$(TOP_DONT_USE)" \
	  $(TOP_ORFS)/results/asap7/gmp_ingress/base/1_2_yosys.v > $(TOP_BUILD)/logs/1_synth.log 2>&1
	# Modules marked keep_hierarchy (kept_flop.sv) come out of synthesis as
	# modules of their own; flattening them here gives the netlist the flat
	# names that the rest of the flow and sign-off read.
	yosys -q -l $(TOP_BUILD)/logs/1_flatten.log \
	  -p "read_verilog $(TOP_ORFS)/results/asap7/gmp_ingress/base/1_2_yosys.v; hierarchy -top gmp_ingress; setattr -mod -unset keep_hierarchy; flatten; hierarchy -top gmp_ingress; write_verilog -nohex -nodec $@"
	python3 scripts/netlist_stats.py $@ --flop-limit 12000 | tee $(TOP_BUILD)/reports/1_synth.stats

# ------------------------------------------------------------------------------
# Stages in openroad
# ------------------------------------------------------------------------------
# top_stage: database, stage script, previous database, further inputs, settings
define top_stage
$(TOP_BUILD)/$(1).stamp: $(TOP_BUILD)/$(3) FORCE
	$$(call write_stamp,$(TOP_BUILD)/$(3) flow/common/design.tcl flow/gmp_ingress/level.tcl $(2) $(4) $(TOP_SDC),$(TOP_VT) $(TOP_TOP_LAYER) padding=$(TOP_PADDING) $(5))

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).stamp
	@mkdir -p $(TOP_BUILD)/logs
	@echo "gmp_ingress: $(1) ($(2)), log in $(TOP_BUILD)/logs/$(1).log"
	@$(TOP_ENV) $(5) $(OPENROAD) $(2) > $(TOP_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/$(1).log; exit 1; }
	@cat $(TOP_BUILD)/reports/$(1).summary
endef

TOP_SHIFT_AFTER_CTS := FLOW_MODE=shift INPUT_STAGE=4_2_cts_repair OUTPUT_STAGE=4_3_cts_shift
TOP_SHIFT_AFTER_ECO := FLOW_MODE=shift INPUT_STAGE=5_3_eco_electrical OUTPUT_STAGE=5_4_shift_pass

$(eval $(call top_stage,2_1_floorplan,flow/common/floorplan.tcl,synth.v,$(TOP_VIEWS) flow/common/scan_swap.tcl flow/gmp_ingress/floorplan.tcl flow/gmp_ingress/pins.tcl))
$(eval $(call top_stage,2_2_pdn,flow/common/pdn.tcl,2_1_floorplan.odb,flow/gmp_ingress/pdn.tcl))
$(eval $(call top_stage,3_place,flow/common/place.tcl,2_2_pdn.odb,flow/common/scan_stitch.tcl flow/gmp_ingress/pins.tcl))
$(eval $(call top_stage,4_1_cts,flow/gmp_ingress/cts.tcl,3_place.odb,$(TOP_VIEWS)))
$(eval $(call top_stage,4_2_cts_repair,flow/common/cts_repair.tcl,4_1_cts.odb,))
$(eval $(call top_stage,4_3_cts_shift,flow/common/shift_hold.tcl,4_2_cts_repair.odb,flow/gmp_ingress/shift_balance.tcl,$(TOP_SHIFT_AFTER_CTS)))
$(eval $(call top_stage,5_1_grt,flow/common/grt.tcl,4_3_cts_shift.odb,))
$(eval $(call top_stage,5_2_route,flow/common/drt.tcl,5_1_grt.odb,,DRT_END_ITER=$(DRT_END_ITER)))
$(eval $(call top_stage,5_3_eco,flow/common/eco.tcl,5_2_route.odb,flow/common/reroute.tcl,DRT_END_ITER=$(DRT_END_ITER)))
$(eval $(call top_stage,5_3_eco_electrical,flow/gmp_ingress/eco_electrical.tcl,5_3_eco.odb,flow/common/reroute.tcl flow/gmp_ingress/eco_route.tcl,DRT_END_ITER=$(DRT_END_ITER)))
$(eval $(call top_stage,5_4_shift_pass,flow/common/shift_hold.tcl,5_3_eco_electrical.odb,,$(TOP_SHIFT_AFTER_ECO)))
$(eval $(call top_stage,5_4_eco_shift,flow/gmp_ingress/shift_ports.tcl,5_4_shift_pass.odb,flow/common/reroute.tcl flow/gmp_ingress/eco_route.tcl,FLOW_MODE=shift))
# Run T13: the first sizing round (eco_setup.tcl, since removed) needed a
# full second route after DRT-1231 and stopped on 7 violations left; the
# clock of the registers that miss setup is delayed instead (eco_skew.tcl),
# shift hold is repaired after it, then hold at FF against the partitions'
# _min views (eco_hold.tcl), and last the scan inputs that hold repair left
# (eco_scan_hold.tcl).
$(eval $(call top_stage,5_5_eco_skew,flow/gmp_ingress/eco_skew.tcl,5_4_eco_shift.odb,flow/common/reroute.tcl flow/gmp_ingress/eco_route.tcl flow/gmp_ingress/setup_nets.tcl $(PARTITION_VIEWS)/gmp_port_fast_min.lib,INPUT_STAGE=5_4_eco_shift OUTPUT_STAGE=5_5_eco_skew))
$(eval $(call top_stage,5_5_shift_pass,flow/common/shift_hold.tcl,5_5_eco_skew.odb,$(TOP_BUILD)/5_5_eco_skew.setup_nets,FLOW_MODE=shift INPUT_STAGE=5_5_eco_skew OUTPUT_STAGE=5_5_shift_pass))
$(eval $(call top_stage,5_6_eco_hold,flow/gmp_ingress/eco_hold.tcl,5_5_shift_pass.odb,flow/common/reroute.tcl flow/gmp_ingress/eco_route.tcl $(PARTITION_VIEWS)/gmp_port_fast_min.lib,INPUT_STAGE=5_5_shift_pass OUTPUT_STAGE=5_6_eco_hold))
$(eval $(call top_stage,5_7_eco_scan_hold,flow/gmp_ingress/eco_scan_hold.tcl,5_6_eco_hold.odb,flow/common/reroute.tcl flow/gmp_ingress/eco_route.tcl,FLOW_MODE=shift INPUT_STAGE=5_6_eco_hold OUTPUT_STAGE=5_7_eco_scan_hold))
# Run T14: setup at SS and hold at FF as sign-off times them, each corner
# alone and with the extraction read before the SDC (eco_corners.tcl), then
# the scan inputs again.
TOP_CORNERS_INPUTS := flow/common/reroute.tcl flow/gmp_ingress/eco_route.tcl flow/gmp_ingress/eco_lib.tcl flow/gmp_ingress/eco_corners_fast.tcl \
                      $(PARTITION_VIEWS)/gmp_port_fast_min.lib
$(eval $(call top_stage,5_8_eco_corners,flow/gmp_ingress/eco_corners.tcl,5_7_eco_scan_hold.odb,$(TOP_CORNERS_INPUTS),INPUT_STAGE=5_7_eco_scan_hold OUTPUT_STAGE=5_8_eco_corners))
$(eval $(call top_stage,5_9_eco_scan_hold,flow/gmp_ingress/eco_scan_hold.tcl,5_8_eco_corners.odb,flow/common/reroute.tcl flow/gmp_ingress/eco_route.tcl,FLOW_MODE=shift INPUT_STAGE=5_8_eco_corners OUTPUT_STAGE=5_9_eco_scan_hold))

# Capture hold in shift from the partitions' wd_* outputs into the slices,
# which only flat timing sees (eco_capture.tcl): the stage before it is
# timed flat in mode shift at each corner, in sessions side by side, and each
# partition output whose paths miss hold gets a delay chain.
TOP_CAPTURE        := $(TOP_BUILD)/capture
# Endpoints under this hold slack, in ps, go into the tables.
TOP_CAPTURE_MARGIN := 10
TOP_CAPTURE_TABLES := $(foreach corner,slow typical fast,$(TOP_CAPTURE)/capture_$(corner).table)
TOP_CAPTURE_INPUTS := $(TOP_BUILD)/5_9_eco_scan_hold.odb flow/common/design.tcl flow/gmp_ingress/capture_netlist.tcl \
                      scripts/capture_hold_table.tcl scripts/flat_timing.tcl constraints/gmp_ingress/shift.sdc \
                      $(PORT_FINAL)/gmp_port.v $(foreach corner,slow typical fast,$(PORT_FINAL)/gmp_port_$(corner).spef)

$(TOP_CAPTURE)/capture.stamp: $(TOP_BUILD)/5_9_eco_scan_hold.odb $(PORT_BUILD)/6_final.odb FORCE
	$(call write_stamp,$(TOP_CAPTURE_INPUTS),$(TOP_VT) margin=$(TOP_CAPTURE_MARGIN))

$(TOP_CAPTURE_TABLES) &: $(TOP_CAPTURE)/capture.stamp
	@mkdir -p $(TOP_BUILD)/logs
	@echo "gmp_ingress: capture tables (capture_netlist.tcl, capture_hold_table.tcl), logs in $(TOP_BUILD)/logs/5_10_capture_*.log"
	@$(TOP_ENV) INPUT_STAGE=5_9_eco_scan_hold CAPTURE_DIR=$(TOP_CAPTURE) $(OPENROAD) flow/gmp_ingress/capture_netlist.tcl \
	  > $(TOP_BUILD)/logs/5_10_capture_netlist.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/5_10_capture_netlist.log; exit 1; }
	@failed=0; \
	for corner in slow typical fast; do \
	  mkdir -p $(TOP_CAPTURE)/$$corner; \
	  PLATFORM_DIR=$(PLATFORM_DIR) TOP_FINAL=$(TOP_CAPTURE) PORT_FINAL=$(PORT_FINAL) REPORT_DIR=$(TOP_CAPTURE)/$$corner \
	    FLAT_CORNER=$$corner FLAT_MODE=shift CAPTURE_MARGIN=$(TOP_CAPTURE_MARGIN) CAPTURE_TABLE=$(TOP_CAPTURE)/capture_$$corner.table.new \
	    sta -no_init -no_splash -threads 2 -exit scripts/capture_hold_table.tcl \
	    > $(TOP_BUILD)/logs/5_10_capture_$$corner.log 2>&1 & \
	done; \
	for job in 1 2 3; do wait -n || failed=1; done; \
	for corner in slow typical fast; do \
	  if [ $$failed -ne 0 ] || ! grep -q "^capture_hold_table: $$corner " $(TOP_BUILD)/logs/5_10_capture_$$corner.log; then \
	    tail -5 $(TOP_BUILD)/logs/5_10_capture_$$corner.log; failed=1; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "capture tables: a session failed"; exit 1; fi; \
	for corner in slow typical fast; do mv $(TOP_CAPTURE)/capture_$$corner.table.new $(TOP_CAPTURE)/capture_$$corner.table; done
	@grep -h "^capture_hold_table:" $(TOP_BUILD)/logs/5_10_capture_*.log

$(TOP_BUILD)/5_10_eco_capture.stamp: $(TOP_CAPTURE_TABLES)
$(eval $(call top_stage,5_10_eco_capture,flow/gmp_ingress/eco_capture.tcl,5_9_eco_scan_hold.odb,flow/common/reroute.tcl flow/gmp_ingress/eco_route.tcl flow/gmp_ingress/eco_lib.tcl $(TOP_CAPTURE_TABLES),INPUT_STAGE=5_9_eco_scan_hold OUTPUT_STAGE=5_10_eco_capture CAPTURE_DIR=$(TOP_CAPTURE)))
# Run T15: eco_capture.tcl read its moved loads' nets without wires and
# left setup at -166.9 ps at SS after extraction; eco_capture_setup.tcl
# takes back the chains on paths under the floor, timed on the extraction.
$(eval $(call top_stage,5_11_eco_capture_setup,flow/gmp_ingress/eco_capture_setup.tcl,5_10_eco_capture.odb,flow/common/reroute.tcl flow/gmp_ingress/eco_route.tcl flow/gmp_ingress/eco_lib.tcl,INPUT_STAGE=5_10_eco_capture OUTPUT_STAGE=5_11_eco_capture_setup))
# After it, T15 read -3.0 ps at SS on u_slice5's queue gate enables and
# u_cell_out's pool, on paths through no chain: eco_corners.tcl and the
# scan-input stage run once more.
$(eval $(call top_stage,5_12_eco_corners,flow/gmp_ingress/eco_corners.tcl,5_11_eco_capture_setup.odb,$(TOP_CORNERS_INPUTS),INPUT_STAGE=5_11_eco_capture_setup OUTPUT_STAGE=5_12_eco_corners))
$(eval $(call top_stage,5_13_eco_scan_hold,flow/gmp_ingress/eco_scan_hold.tcl,5_12_eco_corners.odb,flow/common/reroute.tcl flow/gmp_ingress/eco_route.tcl,FLOW_MODE=shift INPUT_STAGE=5_12_eco_corners OUTPUT_STAGE=5_13_eco_scan_hold))
# tclk in shift (run T16): the partitions' tclk pins and the top's pclk tree
# set against the top's cclk tree at SS, TT and FF at once. The partitions'
# own tclk latency (pin to cclk tree, in ps at SS, TT and FF) comes from flat
# timing of T15 with P11, as eco_tclk.tcl describes; a new partition run
# needs it measured again.
TOP_TCLK_PARTITION_LATENCY := 588.2 410.7 311.1
$(eval $(call top_stage,5_14_eco_tclk,flow/gmp_ingress/eco_tclk.tcl,5_13_eco_scan_hold.odb,flow/common/reroute.tcl flow/gmp_ingress/eco_route.tcl flow/gmp_ingress/eco_lib.tcl,FLOW_MODE=shift INPUT_STAGE=5_13_eco_scan_hold OUTPUT_STAGE=5_14_eco_tclk TCLK_PARTITION_LATENCY="$(TOP_TCLK_PARTITION_LATENCY)"))
# Its first run left u_port1 and u_port3 18 to 30 ps late and u_port7 44 to
# 48 ps early against its prediction (new buffers legalized away from the
# pin, and u_port7's removed buffers slower than the chain's mean), so the
# stage runs once more on its own output and trims.
$(eval $(call top_stage,5_15_eco_tclk_trim,flow/gmp_ingress/eco_tclk.tcl,5_14_eco_tclk.odb,flow/common/reroute.tcl flow/gmp_ingress/eco_route.tcl flow/gmp_ingress/eco_lib.tcl,FLOW_MODE=shift INPUT_STAGE=5_14_eco_tclk OUTPUT_STAGE=5_15_eco_tclk_trim TCLK_PARTITION_LATENCY="$(TOP_TCLK_PARTITION_LATENCY)"))
# Run T17: after the trim, u_port3 read 22.6 / 27.7 / 33.7 ps late and u_port7
# 30.2 / 29.8 / 27.7 ps early at SS / TT / FF, the latest and earliest of the
# partitions; the stage's dry run on that output chose one buffer out of
# u_port3's chain and one into u_port7's, so it runs a third time.
$(eval $(call top_stage,5_16_eco_tclk_trim2,flow/gmp_ingress/eco_tclk.tcl,5_15_eco_tclk_trim.odb,flow/common/reroute.tcl flow/gmp_ingress/eco_route.tcl flow/gmp_ingress/eco_lib.tcl,FLOW_MODE=shift INPUT_STAGE=5_15_eco_tclk_trim OUTPUT_STAGE=5_16_eco_tclk_trim2 TCLK_PARTITION_LATENCY="$(TOP_TCLK_PARTITION_LATENCY)"))

# Line-input hold in shift (run T18), which only flat timing sees
# (eco_line_hold.tcl): the stage before it is timed flat from every line
# input in shift at SS, TT and FF and in func at SS, two sessions side by
# side (about 20 GB each while they load), and line_port_room.py gives each
# input under +10 ps of shift hold at some corner the delay it needs at SS.
# line-port-room below runs the same sessions (line_room_tables) on the
# final netlist.
TOP_LINE        := $(TOP_BUILD)/line_hold
TOP_LINE_SCENES := shift_slow shift_typical shift_fast func_slow
TOP_LINE_NEED   := $(TOP_LINE)/line_need.table
TOP_LINE_INPUTS := $(TOP_BUILD)/5_16_eco_tclk_trim2.odb flow/common/design.tcl flow/gmp_ingress/capture_netlist.tcl \
                   scripts/line_port_room.tcl scripts/line_port_room.py scripts/flat_timing.tcl $(TOP_SDC) \
                   $(PORT_FINAL)/gmp_port.v $(foreach corner,slow typical fast,$(PORT_FINAL)/gmp_port_$(corner).spef)

# After flat sessions run in the background with failed=1 on any that
# failed: each scene's table must exist (scenes, the tables' path and
# prefix, the logs' path and prefix, a name for the message).
define check_session_tables
for scene in $(1); do \
  if [ $$failed -ne 0 ] || [ ! -f $(2)$$scene.table ]; then \
    tail -5 $(3)$$scene.log; failed=1; \
  fi; \
done; \
if [ $$failed -ne 0 ]; then echo "$(4): a session failed"; exit 1; fi
endef

# The four flat sessions from the line inputs, two side by side: the folder
# with the top's netlist and extraction, the folder for the tables (a
# report folder for each scene in it), and the logs' path and prefix.
# Fails when a session fails or leaves no table.
define line_room_tables
failed=0; \
for pair in "shift_slow shift_typical" "shift_fast func_slow"; do \
  for scene in $$pair; do \
    mode=$${scene%_*}; corner=$${scene#*_}; mkdir -p $(2)/$$scene; \
    PLATFORM_DIR=$(PLATFORM_DIR) TOP_FINAL=$(1) PORT_FINAL=$(PORT_FINAL) REPORT_DIR=$(2)/$$scene \
      FLAT_MODE=$$mode FLAT_CORNER=$$corner LINE_TABLE=$(2)/line_$$scene.table \
      sta -no_init -no_splash -threads 2 -exit scripts/line_port_room.tcl > $(3)$$scene.log 2>&1 & \
  done; \
  for job in 1 2; do wait -n || failed=1; done; \
done; \
$(call check_session_tables,$(TOP_LINE_SCENES),$(2)/line_,$(3),line tables)
endef

$(TOP_LINE)/line.stamp: $(TOP_BUILD)/5_16_eco_tclk_trim2.odb $(PORT_BUILD)/6_final.odb FORCE
	$(call write_stamp,$(TOP_LINE_INPUTS),$(TOP_VT))

$(TOP_LINE_NEED): $(TOP_LINE)/line.stamp
	@mkdir -p $(TOP_BUILD)/logs $(TOP_LINE)
	@rm -f $(TOP_LINE)/line_*.table
	@echo "gmp_ingress: line tables (capture_netlist.tcl, line_port_room.tcl), logs in $(TOP_BUILD)/logs/5_17_line_*.log"
	@$(TOP_ENV) INPUT_STAGE=5_16_eco_tclk_trim2 CAPTURE_DIR=$(TOP_LINE) $(OPENROAD) flow/gmp_ingress/capture_netlist.tcl \
	  > $(TOP_BUILD)/logs/5_17_line_netlist.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/5_17_line_netlist.log; exit 1; }
	@$(call line_room_tables,$(TOP_LINE),$(TOP_LINE),$(TOP_BUILD)/logs/5_17_line_)
	python3 scripts/line_port_room.py $(TOP_LINE) --need-table $@.new | tee $(TOP_BUILD)/reports/5_17_line_room.txt
	@mv $@.new $@

$(TOP_BUILD)/5_17_eco_line_hold.stamp: $(TOP_LINE_NEED)
$(eval $(call top_stage,5_17_eco_line_hold,flow/gmp_ingress/eco_line_hold.tcl,5_16_eco_tclk_trim2.odb,flow/common/reroute.tcl flow/gmp_ingress/eco_route.tcl flow/gmp_ingress/eco_lib.tcl $(TOP_LINE_NEED),INPUT_STAGE=5_16_eco_tclk_trim2 OUTPUT_STAGE=5_17_eco_line_hold LINE_NEED=$(TOP_LINE_NEED)))

# Shift hold that only flat timing sees, left after the line-input stage
# (run T19, eco_flat_hold.tcl): the stage before it is timed flat in shift at
# SS, TT and FF side by side, then in func at SS for the setup at the pins
# found (flat_hold_table.tcl, which traces each endpoint under +10 ps to one
# top-level pin), and flat_hold_need.py gives each pin under +3 ps at some
# corner the delay it needs at SS.
TOP_FLAT        := $(TOP_BUILD)/flat_hold
TOP_FLAT_NEED   := $(TOP_FLAT)/flat_need.table
TOP_FLAT_INPUTS := $(TOP_BUILD)/5_17_eco_line_hold.odb flow/common/design.tcl flow/gmp_ingress/capture_netlist.tcl \
                   scripts/flat_hold_table.tcl scripts/flat_hold_need.py scripts/flat_timing.tcl \
                   constraints/gmp_ingress/func.sdc constraints/gmp_ingress/shift.sdc \
                   $(PORT_FINAL)/gmp_port.v $(foreach corner,slow typical fast,$(PORT_FINAL)/gmp_port_$(corner).spef)
# One flat session: mode, corner, and further settings.
define flat_hold_session
mkdir -p $(TOP_FLAT)/$(1)_$(2); \
PLATFORM_DIR=$(PLATFORM_DIR) TOP_FINAL=$(TOP_FLAT) PORT_FINAL=$(PORT_FINAL) REPORT_DIR=$(TOP_FLAT)/$(1)_$(2) \
  FLAT_MODE=$(1) FLAT_CORNER=$(2) HOLD_TABLE=$(TOP_FLAT)/hold_$(1)_$(2).table $(3) \
  sta -no_init -no_splash -threads 2 -exit scripts/flat_hold_table.tcl > $(TOP_BUILD)/logs/5_18_flat_$(1)_$(2).log 2>&1
endef

$(TOP_FLAT)/flat.stamp: $(TOP_BUILD)/5_17_eco_line_hold.odb $(PORT_BUILD)/6_final.odb FORCE
	$(call write_stamp,$(TOP_FLAT_INPUTS),$(TOP_VT))

$(TOP_FLAT_NEED): $(TOP_FLAT)/flat.stamp
	@mkdir -p $(TOP_BUILD)/logs $(TOP_FLAT)
	@rm -f $(TOP_FLAT)/hold_*.table
	@echo "gmp_ingress: flat hold tables (capture_netlist.tcl, flat_hold_table.tcl), logs in $(TOP_BUILD)/logs/5_18_flat_*.log"
	@$(TOP_ENV) INPUT_STAGE=5_17_eco_line_hold CAPTURE_DIR=$(TOP_FLAT) $(OPENROAD) flow/gmp_ingress/capture_netlist.tcl \
	  > $(TOP_BUILD)/logs/5_18_flat_netlist.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/5_18_flat_netlist.log; exit 1; }
	@failed=0; \
	{ $(call flat_hold_session,shift,slow,) & $(call flat_hold_session,shift,typical,) & \
	  $(call flat_hold_session,shift,fast,) & \
	  for job in 1 2 3; do wait -n || failed=1; done; }; \
	$(call flat_hold_session,func,slow,SETUP_KEYS="$(foreach corner,slow typical fast,$(TOP_FLAT)/hold_shift_$(corner).table)") || failed=1; \
	$(call check_session_tables,shift_slow shift_typical shift_fast func_slow,$(TOP_FLAT)/hold_,$(TOP_BUILD)/logs/5_18_flat_,flat hold tables)
	python3 scripts/flat_hold_need.py $(TOP_FLAT) --need-table $@.new | tee $(TOP_BUILD)/reports/5_18_flat_need.txt
	@mv $@.new $@

$(TOP_BUILD)/5_18_eco_flat_hold.stamp: $(TOP_FLAT_NEED)
$(eval $(call top_stage,5_18_eco_flat_hold,flow/gmp_ingress/eco_flat_hold.tcl,5_17_eco_line_hold.odb,flow/common/reroute.tcl flow/gmp_ingress/eco_route.tcl flow/gmp_ingress/eco_lib.tcl $(TOP_FLAT_NEED),INPUT_STAGE=5_17_eco_line_hold OUTPUT_STAGE=5_18_eco_flat_hold FLAT_NEED=$(TOP_FLAT_NEED)))
$(eval $(call top_stage,6_final,flow/common/final.tcl,5_18_eco_flat_hold.odb,,INPUT_STAGE=5_18_eco_flat_hold))

# ------------------------------------------------------------------------------
# Layout and picture
# ------------------------------------------------------------------------------
# The memories have no GDS in the kit and come in as empty cells, which the
# merge must be told to allow. The partition's GDS is merged as a whole.
TOP_FINAL := $(TOP_BUILD)/final

$(TOP_FINAL)/gmp_ingress.gds: $(TOP_BUILD)/6_final.odb $(BUILD)/gmp_port/final/gmp_port.gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template      $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output        $(TOP_FINAL)/klayout.lyt \
	  --lef-files     $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	                  $(foreach tag,$(TOP_VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	                  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef \
	                  $(PARTITION_VIEWS)/gmp_port.lef \
	  --reference-dir $(TOP_FINAL)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz \
	  -rd design_name=gmp_ingress \
	  -rd in_def=$(TOP_FINAL)/gmp_ingress.def \
	  -rd in_files="$(foreach tag,$(TOP_VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds) $(BUILD)/gmp_port/final/gmp_port.gds" \
	  -rd seal_file= \
	  -rd out_file=$@ \
	  -rd tech_file=$(TOP_FINAL)/klayout.lyt \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/6_gds.log; exit 1; }

# The picture comes from the latest database, so it also serves before the
# layout is routed. TOP_PICTURE_STAGE names another stage.
TOP_PICTURE_STAGE ?= 6_final

$(TOP_BUILD)/layout.png: $(TOP_BUILD)/$(TOP_PICTURE_STAGE).odb flow/gmp_ingress/picture.tcl
	$(TOP_ENV) STAGE=$(TOP_PICTURE_STAGE) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/gmp_ingress/picture.tcl \
	  > $(TOP_BUILD)/logs/layout_png.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/layout_png.log; exit 1; }

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------
# Both levels' final netlists and parasitics in sta, a session a corner.
.PHONY: flat-timing
flat-timing: $(TOP_BUILD)/6_final.odb $(PORT_BUILD)/6_final.odb
	PLATFORM_DIR=$(PLATFORM_DIR) TOP_FINAL=$(TOP_FINAL) PORT_FINAL=$(PORT_FINAL) REPORT_DIR=$(TOP_BUILD)/reports \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl

# The memories' clock advance over the registers that launch into them, and
# their input hold, flat at FF in func (sram_advance.tcl; plan, section 6).
.PHONY: sram-advance
sram-advance: $(TOP_BUILD)/6_final.odb $(PORT_BUILD)/6_final.odb
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports/sram
	@PLATFORM_DIR=$(PLATFORM_DIR) TOP_FINAL=$(TOP_FINAL) PORT_FINAL=$(PORT_FINAL) REPORT_DIR=$(TOP_BUILD)/reports/sram \
	  sta -no_init -no_splash -threads 2 -exit scripts/sram_advance.tcl > $(TOP_BUILD)/logs/sram_advance.log 2>&1; \
	rc=$$?; grep -E "^(sram_advance:|Error)" $(TOP_BUILD)/logs/sram_advance.log | tee $(TOP_BUILD)/reports/sram_advance.txt; \
	grep -q "^sram_advance: fast .* PASS" $(TOP_BUILD)/reports/sram_advance.txt && exit $$rc; exit 1

# The delay that each line input would need at the top to meet shift hold
# flat, against its setup in func at SS: four flat sessions, two side by
# side (about 20 GB each while they load), then line_port_room.py.
TOP_ROOM := $(TOP_BUILD)/line_room
.PHONY: line-port-room
line-port-room: $(TOP_BUILD)/6_final.odb $(PORT_BUILD)/6_final.odb
	@mkdir -p $(TOP_ROOM) && rm -f $(TOP_ROOM)/line_*.table
	@$(call line_room_tables,$(TOP_FINAL),$(TOP_ROOM),$(TOP_ROOM)/)
	python3 scripts/line_port_room.py $(TOP_ROOM) | tee $(TOP_BUILD)/reports/line_port_room.txt

# ------------------------------------------------------------------------------
# Measurements
# ------------------------------------------------------------------------------
# The clock trees are measured through the hierarchy by flat-timing.
TOP_MEASURE := $(TOP_ENV) STAGE=6_final HOLD_AREA_LIMIT=10

.PHONY: top-reports
top-reports: $(TOP_BUILD)/6_final.odb
	@failed=0; \
	python3 scripts/netlist_stats.py $(TOP_FINAL)/gmp_ingress.v --flop-limit 12000 --slvt-limit 35 \
	  | tee $(TOP_BUILD)/reports/6_final.stats || failed=1; \
	python3 scripts/scan_report.py $(TOP_BUILD)/scan_chains.json --chains 6 --max-length 2000 \
	  | tee $(TOP_BUILD)/reports/scan_chains.txt || failed=1; \
	$(TOP_MEASURE) $(OPENROAD) scripts/utilization.tcl | tee $(TOP_BUILD)/reports/utilization.txt || failed=1; \
	$(TOP_MEASURE) FLOW_MODE=func $(OPENROAD) scripts/hold_report.tcl | tee $(TOP_BUILD)/reports/hold_func.txt || failed=1; \
	$(TOP_MEASURE) FLOW_MODE=shift $(OPENROAD) scripts/hold_report.tcl | tee $(TOP_BUILD)/reports/hold_shift.txt || failed=1; \
	if [ $$failed -ne 0 ]; then echo "top-reports: a measurement misses its target"; exit 1; fi

# ------------------------------------------------------------------------------
# Top targets
# ------------------------------------------------------------------------------
.PHONY: top-synth top-floorplan top-pdn top-place top-cts top-grt top-route \
        top-eco top-final top-gds top-picture top clean-top
top-synth:     $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/2_1_floorplan.odb
top-pdn:       $(TOP_BUILD)/2_2_pdn.odb
top-place:     $(TOP_BUILD)/3_place.odb
top-cts:       $(TOP_BUILD)/4_3_cts_shift.odb
top-grt:       $(TOP_BUILD)/5_1_grt.odb
top-route:     $(TOP_BUILD)/5_2_route.odb
top-eco:       $(TOP_BUILD)/5_18_eco_flat_hold.odb
top-final:     $(TOP_BUILD)/6_final.odb
top-gds:       $(TOP_FINAL)/gmp_ingress.gds
top-picture:   $(TOP_BUILD)/layout.png
top:           top-final top-gds top-picture

clean-top:
	rm -rf $(TOP_BUILD)
