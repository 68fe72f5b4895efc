# MEASUREMENTS
# Flat timing and the clock report read sign-off's netlists and SPEF
# (MEASURE_SOURCE = signoff), the flow's final results (final), or netlists
# and placement parasitics written from the flow's databases (estimate).
# Each report lands in build/ms, and a target fails with its report.
MEASURE_SOURCE ?= signoff
MEASURE_OUT ?= build/ms
FIGURES_STAGE ?= 6_final
BENCH_LOG ?= build/signoff/mre_top/bench/run.test=workload.log

# The final databases are those of each level's hand-off.
final_variant_slice := $(SLICE_HANDOFF)
final_variant_top := $(TOP_HANDOFF)
measure_results = build/flow_$(1)/results/asap7/mre_$(1)/$(if $(filter 6_final,$(FIGURES_STAGE)),$(final_variant_$(1)),base)
measure_flow_home = $(or $(FLOW_HOME),/opt/orfs/flow)
centre_column = $(shell $(MAKE) -s --no-print-directory -f scripts/config_value.mk CONFIG=flow/mre_top/config.mk MRE_ROOT=$(CURDIR) NAME=CENTRE_COLUMN)

.PHONY: flat-timing clock-report floorplan-figures
flat-timing clock-report:
	@mkdir -p $(MEASURE_OUT)
	FINAL_SLICE_VARIANT=$(SLICE_HANDOFF) FINAL_TOP_VARIANT=$(TOP_HANDOFF) FLAT_WORK=$(abspath $(MEASURE_OUT)) FLOW_HOME=$(measure_flow_home) bash scripts/$(subst -,_,$@).sh $(MEASURE_SOURCE) > $(MEASURE_OUT)/$(subst -,_,$@).rpt; \
	  status=$$?; cat $(MEASURE_OUT)/$(subst -,_,$@).rpt; exit $$status

floorplan-figures:
	@mkdir -p $(MEASURE_OUT)
	FIGURES_SLICE_ODB=$(call measure_results,slice)/$(FIGURES_STAGE).odb FIGURES_TOP_ODB=$(call measure_results,top)/$(FIGURES_STAGE).odb \
	  CENTRE_COLUMN='$(centre_column)' openroad -exit -no_init -threads 1 scripts/floorplan_figures.tcl > $(MEASURE_OUT)/floorplan_figures.rpt 2>&1; \
	  layout=$$?; \
	  bash scripts/floorplan_figures_bench.sh '$(BENCH_LOG)' > $(MEASURE_OUT)/bench_figures.rpt 2>&1; \
	  bench=$$?; \
	  grep -v -E '^(OpenROAD|Features|This program|Components|\[INFO ORD)' $(MEASURE_OUT)/floorplan_figures.rpt; \
	  cat $(MEASURE_OUT)/bench_figures.rpt; \
	  grep -q '^floorplan_figures: pass' $(MEASURE_OUT)/floorplan_figures.rpt || layout=1; \
	  [ $$layout -eq 0 ] && [ $$bench -eq 0 ]

# The command draws each slice's power at one node, so the top's own cells
# and memories are judged apart, from its voltage files, against the top's
# 2.5% share at the typical corner's 0.7 V. The top's cells around each
# slice, with the slice's own drop added, are judged against the 3% of
# both levels.
IR_DIR ?= build/signoff/mre_top/ir
IR_SLICE_DIR ?= build/signoff/mre_slice/ir
IR_TOP_DEF ?= build/signoff/mre_top/layout/final.def
IR_SLICE_DEF ?= build/signoff/mre_slice/layout/final.def

.PHONY: ir-cells
ir-cells:
	@mkdir -p $(MEASURE_OUT)
	/usr/bin/python3 scripts/ir_cells.py $(IR_DIR) --supply 0.7 --limit 2.5 --exclude 'u_slice*' \
	  --top-def $(IR_TOP_DEF) --slice-def $(IR_SLICE_DEF) --slice-ir-dir $(IR_SLICE_DIR) --edge 10 --total-limit 3.0 > $(MEASURE_OUT)/ir_cells.rpt; \
	  status=$$?; cat $(MEASURE_OUT)/ir_cells.rpt; exit $$status
