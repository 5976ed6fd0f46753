# the top's flow on the patched sources, for synthesis and the last steps
# after the ECO; every other setting is release 1.1's
include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../flow/nio_top/config.mk)

REFUSED_SOURCES = $(NIO_ROOT)/build/refused
export VERILOG_FILES = $(REFUSED_SOURCES)/rtl/common/nio_pkg.sv \
  $(filter-out %/nio_pkg.sv,$(wildcard $(REFUSED_SOURCES)/rtl/common/*.sv)) \
  $(wildcard $(REFUSED_SOURCES)/rtl/slice/*.sv) \
  $(wildcard $(REFUSED_SOURCES)/rtl/io/*.sv) \
  $(wildcard $(REFUSED_SOURCES)/rtl/top/*.sv)
