include $(dir $(DESIGN_CONFIG))../common/asap7.mk

export PLATFORM = asap7
export DESIGN_NAME = bf_port
export DESIGN_NICKNAME = bf_port

RTL_DIR := $(abspath $(dir $(DESIGN_CONFIG))../../rtl)
export VERILOG_FILES = $(RTL_DIR)/bf_pkg.sv \
                       $(RTL_DIR)/bf_icg.sv \
                       $(RTL_DIR)/bf_sync.sv \
                       $(RTL_DIR)/bf_rst_sync.sv \
                       $(sort $(wildcard $(RTL_DIR)/bf_port*.sv))
export SDC_FILE = $(abspath $(dir $(DESIGN_CONFIG))../../constraints/bf_port.sdc)
export ABC_CLOCK_PERIOD_IN_PS = 888.9

# synthesis
export CORNER = WC
export ASAP7_USE_VT = $(ASAP7_VT)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_REPEATABLE_BUILD = 1

# the stock adder map and the abc pass inside synth leave the trim multipliers too slow for 888.9 ps
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# every module is kept, so that placement can find the port and core domains by name
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
