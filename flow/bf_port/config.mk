include $(dir $(DESIGN_CONFIG))../common/synth.mk

export DESIGN_NAME = bf_port
export DESIGN_NICKNAME = bf_port

RTL_DIR := $(abspath $(dir $(DESIGN_CONFIG))../../rtl)
export VERILOG_FILES = $(RTL_DIR)/bf_pkg.sv \
                       $(RTL_DIR)/bf_icg.sv \
                       $(RTL_DIR)/bf_sync.sv \
                       $(RTL_DIR)/bf_rst_sync.sv \
                       $(sort $(wildcard $(RTL_DIR)/bf_port*.sv))
export SDC_FILE = $(abspath $(dir $(DESIGN_CONFIG))../../constraints/bf_port.sdc)
