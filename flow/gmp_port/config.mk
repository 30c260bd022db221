# ==============================================================================
# config.mk  Synthesis settings of the gmp_port partition
# ==============================================================================

PROJECT_ROOT          := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
export DESIGN_NAME     = gmp_port
export DESIGN_NICKNAME = gmp_port
export PLATFORM        = asap7

export VERILOG_FILES  ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json; \
                           print(' '.join(json.load(open('$(PROJECT_ROOT)/designs/gmp_port.json'))['files']))"))
export SDC_FILE       ?= $(PROJECT_ROOT)/constraints/gmp_port/func.sdc

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
export CORNER                 = WC
export ASAP7_USE_VT          ?= RVT LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 930

# The stock adder map (FAx1, HAxp5) and the ABC pass inside synth both gave
# slow arithmetic at this clock, so adders go through the final ABC run alone.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
