include $(dir $(DESIGN_CONFIG))../common/synth.mk

export DESIGN_NAME = bf_top
export DESIGN_NICKNAME = bf_top

ROOT_DIR := $(abspath $(dir $(DESIGN_CONFIG))../..)
RTL_DIR := $(ROOT_DIR)/rtl
export VERILOG_FILES = $(RTL_DIR)/bf_pkg.sv \
                       $(RTL_DIR)/bf_icg.sv \
                       $(RTL_DIR)/bf_sync.sv \
                       $(RTL_DIR)/bf_rst_sync.sv \
                       $(ROOT_DIR)/build/flow/bf_top/bf_port_ports.v \
                       $(sort $(wildcard $(RTL_DIR)/bf_ring*.sv)) \
                       $(RTL_DIR)/bf_sram_64x64.sv \
                       $(sort $(wildcard $(RTL_DIR)/bf_top*.sv))
export SDC_FILE = $(ROOT_DIR)/constraints/bf_top.sdc

# hard blocks
# bf_port comes in as its placed abstract and slow-corner model. Its RTL is not
# read, because the black box would keep the DESKEW_DEPTH parameter, which the
# model lacks, so its ports come from the model instead
PORT_VIEWS := $(ROOT_DIR)/build/flow/bf_port/abstract
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PORT_VIEWS)/bf_port.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PORT_VIEWS)/bf_port_slow.lib
export SYNTH_BLACKBOXES = bf_port
