LIBRARY_SOURCES = rtl/mre_pkg.sv rtl/lib/mre_clock_gate.sv rtl/lib/mre_sync.sv
# RTL_ROOT may name a copy of the checkout's rtl/ parent, to build a snapshot.
RTL_ROOT ?= $(MRE_ROOT)
SLICE_UNITS ?= $(sort $(wildcard $(RTL_ROOT)/rtl/slice/*.sv))
TOP_UNITS ?= $(sort $(wildcard $(RTL_ROOT)/rtl/top/*.sv))

SLICE_SOURCES = $(LIBRARY_SOURCES) rtl/mem/mre_rf_128x64.sv rtl/mem/mre_ram_128x64.sv \
  $(patsubst $(RTL_ROOT)/%,%,$(abspath $(SLICE_UNITS)))
TOP_SOURCES = $(LIBRARY_SOURCES) rtl/mem/mre_ram_256x32.sv rtl/mem/mre_ram_256x64.sv \
  $(patsubst $(RTL_ROOT)/%,%,$(abspath $(TOP_UNITS)))
