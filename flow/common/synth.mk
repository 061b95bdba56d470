include $(dir $(DESIGN_CONFIG))../common/asap7.mk

export PLATFORM = asap7
export ABC_CLOCK_PERIOD_IN_PS = 888.9

# synthesis
export CORNER = WC
export ASAP7_USE_VT = $(ASAP7_VT)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_REPEATABLE_BUILD = 1

# the stock adder map and the abc pass inside synth leave the arithmetic too slow for 888.9 ps
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# every module is kept, so that placement can find the partition's port and core
# domains by name, and the top's report can count its logic by module
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
