# ==============================================================================
# checks.mk  Bench, sign-off and CI targets
# ==============================================================================

CI_OUT := $(BUILD)/ci

# ------------------------------------------------------------------------------
# Bench and early checks
# ------------------------------------------------------------------------------
.PHONY: bench early-port early-top
bench:
	signoff run signoff/gmp_ingress.toml --only lock,design,bench --out $(BUILD)/bench/gmp_ingress

early-port: $(PORT_BUILD)/3_place.odb
	signoff run signoff/gmp_port.toml --early $(PORT_BUILD)/3_place.odb --out $(CI_OUT)/early_gmp_port

early-top: $(TOP_BUILD)/synth.v
	signoff run signoff/gmp_ingress.toml --early $(TOP_BUILD)/synth.v --out $(CI_OUT)/early_gmp_ingress

# ------------------------------------------------------------------------------
# Reset release with a late synchronizer stage
# ------------------------------------------------------------------------------
# RESET_SKEW_DEFINES can point the late stage at another synchronizer, for
# example +define+APB_WRITE_LATE_STAGE=dut.u_port5.<stage>.
SKEW_BUILD         := $(BUILD)/reset_skew
SKEW_RTL           := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/gmp_ingress.json'))['files']))")
RESET_SKEW_DEFINES ?=

.PHONY: reset-skew
reset-skew:
	@mkdir -p $(SKEW_BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module reset_skew_tb --Mdir $(SKEW_BUILD)/obj $(RESET_SKEW_DEFINES) \
	  $(SKEW_RTL) tb/models/*.sv tb/reset_skew_tb.sv > $(SKEW_BUILD)/build.log 2>&1 \
	  || { tail -30 $(SKEW_BUILD)/build.log; echo "RESET SKEW FAIL (build)"; exit 1; }
	$(SKEW_BUILD)/obj/Vreset_skew_tb +verilator+quiet | tee $(SKEW_BUILD)/run.log
	@grep -qx "RESET SKEW PASS" $(SKEW_BUILD)/run.log

# ------------------------------------------------------------------------------
# Counter visibility at the rated clocks (interface specification, 7.3, 7.4)
# ------------------------------------------------------------------------------
# VISIBILITY_DEFINES can set another bound: +define+VISIBILITY_LIMIT_PS=20000
VISIBILITY_BUILD   := $(BUILD)/counter_visibility
VISIBILITY_DEFINES ?=

.PHONY: counter-visibility
counter-visibility:
	@mkdir -p $(VISIBILITY_BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module counter_visibility_tb --Mdir $(VISIBILITY_BUILD)/obj $(VISIBILITY_DEFINES) \
	  rtl/common/sync_cell.sv rtl/port/port_regs.sv rtl/top/ingress_regs.sv \
	  tb/counter_visibility_tb.sv > $(VISIBILITY_BUILD)/build.log 2>&1 \
	  || { tail -30 $(VISIBILITY_BUILD)/build.log; echo "VISIBILITY FAIL (build)"; exit 1; }
	$(VISIBILITY_BUILD)/obj/Vcounter_visibility_tb +verilator+quiet | tee $(VISIBILITY_BUILD)/run.log
	@grep -qx "VISIBILITY PASS" $(VISIBILITY_BUILD)/run.log

# ------------------------------------------------------------------------------
# Project measurements outside the sign-off command
# ------------------------------------------------------------------------------
.PHONY: fourstate scan-shift
fourstate: $(PORT_BUILD)/synth.v
	python3 scripts/fourstate_sim.py

scan-shift: $(PORT_BUILD)/6_final.odb
	python3 scripts/scan_shift_sim.py

# ------------------------------------------------------------------------------
# Whole sign-off, partition first
# ------------------------------------------------------------------------------
.PHONY: signoff signoff-port signoff-top
signoff-port: port
	signoff run signoff/gmp_port.toml

signoff-top: signoff-port top
	signoff run signoff/gmp_ingress.toml

signoff: signoff-port signoff-top port-reports top-reports fourstate scan-shift flat-timing sram-advance

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
.PHONY: ci
ci:
	bash scripts/ci_checks.sh
