# ==============================================================================
# config.mk  Synthesis settings of the gmp_ingress top
# ==============================================================================

# Expanded at once, while this file is still the last one read.
ifndef PROJECT_ROOT
PROJECT_ROOT          := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
export DESIGN_NAME     = gmp_ingress
export DESIGN_NICKNAME = gmp_ingress
export PLATFORM        = asap7

# Every file of the design is read, since slang elaborates the partition's
# units even for a black box. gmp_port stays a black box here and comes back
# as the hardened block in the floorplan.
export VERILOG_FILES  ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json; \
    print(' '.join(json.load(open('$(PROJECT_ROOT)/designs/gmp_ingress.json'))['files']))"))
export SDC_FILE       ?= $(PROJECT_ROOT)/constraints/gmp_ingress/func.sdc

export SYNTH_BLACKBOXES = gmp_port

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------
MACRO_NAMES            = fakeram_256x64 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
export CORNER                 = WC
export ASAP7_USE_VT          ?= RVT LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1000

# As in the partition: adders go through the final ABC run alone, which met
# the clock where the stock adder map did not.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
