# Flow settings of the functional ECO's synthesis: the release's, on the patched RTL

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export VERILOG_FILES = $(sort $(wildcard $(DPD_ROOT)/build/clip/src/rtl/*.sv))
