# OWN SIMULATIONS
ifndef MRE_ROOT
MRE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif

SIM_SLICE_NETLIST ?= $(MRE_ROOT)/build/flow_slice/results/asap7/mre_slice/$(SLICE_HANDOFF)/6_final.v
SIM_TOP_NETLIST ?= $(MRE_ROOT)/build/flow_top/results/asap7/mre_top/$(TOP_HANDOFF)/6_final.v
SIM_WORK ?= $(MRE_ROOT)/build/gs
SIM_TIMEOUT ?= 2400
SIM_PYTHON := /usr/bin/python3

.PHONY: scan-shift-slice scan-shift-top reset-simulation
scan-shift-slice:
	$(SIM_PYTHON) $(MRE_ROOT)/scripts/scan_shift.py --level slice --netlist $(SIM_SLICE_NETLIST) \
	  --work $(SIM_WORK)/scan_slice --timeout $(SIM_TIMEOUT)

scan-shift-top:
	$(SIM_PYTHON) $(MRE_ROOT)/scripts/scan_shift.py --level top --netlist $(SIM_TOP_NETLIST) \
	  --slice-netlist $(SIM_SLICE_NETLIST) --work $(SIM_WORK)/scan_top --timeout $(SIM_TIMEOUT)

reset-simulation:
	$(SIM_PYTHON) $(MRE_ROOT)/scripts/reset_sim.py --netlist $(SIM_TOP_NETLIST) --slice-netlist $(SIM_SLICE_NETLIST) \
	  --work $(SIM_WORK)/reset --timeout $(SIM_TIMEOUT)
