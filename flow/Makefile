MRE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 4
BUILD := $(MRE_ROOT)/build

include $(MRE_ROOT)/flow/sources.mk

# The platform's list is replaced, not extended, when given to make, so it
# is repeated here in full. DFFHQx4 has no scan twin, and RVT is kept for
# the clock gate that the RTL instantiates.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

SLICE_STAGE ?= 3_place
TIMING_STAGE ?= 3_place
OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)

# The top's detailed route took 80 minutes for its first pass on four
# threads, and the slice's whole route about three hours, so each has ten.
# Each count is fixed, since the router repeats its result only at the
# same count.
slice_route_cores := 10
top_route_cores := 10

# Each detailed route books the memory that it peaked at with these threads
# (GB), and waits until the routes already running leave room for it
# (scripts/route_slot.sh). The top's first routing ECO round was killed
# for want of memory beside the slice's second (runs/r30). The slice's ECO
# rounds also run at a lower priority, since the top's chain is the longer.
route_slots := $(BUILD)/route_slots
slice_route_memory := 16
top_route_memory := 24
slice_eco_route_memory := 18
top_eco_route_memory := 34

# LEVELS
slice_config := $(MRE_ROOT)/flow/mre_slice/config.mk
top_config := $(MRE_ROOT)/flow/mre_top/config.mk
slice_work := $(BUILD)/flow_slice
top_work := $(BUILD)/flow_top
slice_results := $(slice_work)/results/asap7/mre_slice/base
top_results := $(top_work)/results/asap7/mre_top/base
# Views of the slice are kept by the stage they come from, so that CI's
# views from placement never stand in for the routed ones.
slice_views := $(slice_work)/views/$(SLICE_STAGE)

orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$($(1)_config) WORK_HOME=$($(1)_work) MRE_ROOT=$(MRE_ROOT) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  RTL_ROOT=$(abspath $(RTL_ROOT)) SLICE_UNITS='$(abspath $(SLICE_UNITS))' TOP_UNITS='$(abspath $(TOP_UNITS))' \
  SLICE_VIEWS=$(slice_views) SLICE_GDS=$(slice_results)/6_final.gds

# CONTENT STAMPS
# A stamp holds the digest of a stage's inputs and is rewritten only when
# that digest changes, so that a touched but unchanged file redoes nothing.
section = awk '/^\# [A-Z ]+$$/ { keep = ($$0 == "\# $(2)") } keep' $(1)

define digest
	@mkdir -p $(dir $@)
	@{ $(1); } | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $@) changed"; fi
endef

.PHONY: FORCE
FORCE:

settings = $(call section,flow/common.mk,$(2)); $(call section,flow/mre_$(1)/config.mk,$(2))

$(slice_work)/stamps/netlist: FORCE
	$(call digest,cat $(addprefix $(RTL_ROOT)/,$(SLICE_SOURCES)) flow/sources.mk; $(call settings,slice,DESIGN); $(call settings,slice,LIBRARIES); $(call settings,slice,SYNTHESIS); echo '$(DONT_USE_CELLS)')

$(top_work)/stamps/netlist: FORCE
	$(call digest,cat $(addprefix $(RTL_ROOT)/,$(TOP_SOURCES)) flow/sources.mk; $(call settings,top,DESIGN); $(call settings,top,LIBRARIES); $(call settings,top,SYNTHESIS); echo '$(DONT_USE_CELLS)')

$(slice_work)/stamps/synth: FORCE
	$(call digest,cat constraints/mre_slice*.sdc flow/tcl/setup.tcl)

$(top_work)/stamps/synth: FORCE
	$(call digest,cat constraints/mre_top*.sdc flow/tcl/setup.tcl)

$(slice_work)/stamps/floorplan: FORCE
	$(call digest,$(call settings,slice,FLOORPLAN); cat flow/tcl/pins.tcl flow/tcl/pins_slice.tcl flow/tcl/macros_slice.tcl flow/tcl/pdn_slice.tcl flow/tcl/scan_insert.tcl)

$(top_work)/stamps/floorplan: FORCE
	$(call digest,$(call settings,top,FLOORPLAN); cat flow/tcl/pins.tcl flow/tcl/pins_top.tcl flow/tcl/macros_top.tcl flow/tcl/pdn_top.tcl flow/tcl/scan_insert.tcl)

$(slice_work)/stamps/place: FORCE
	$(call digest,$(call settings,slice,PLACEMENT); cat flow/tcl/global_place.tcl flow/tcl/scan_stitch.tcl flow/tcl/supplies.tcl)

$(top_work)/stamps/place: FORCE
	$(call digest,$(call settings,top,PLACEMENT); cat flow/tcl/global_place.tcl flow/tcl/scan_stitch.tcl flow/tcl/supplies.tcl)

$(slice_work)/stamps/cts: FORCE
	$(call digest,$(call settings,slice,CLOCK TREE); cat flow/tcl/clock_prepare.tcl flow/tcl/clock.tcl)

$(top_work)/stamps/cts: FORCE
	$(call digest,$(call settings,top,CLOCK TREE); cat flow/tcl/clock_prepare.tcl flow/tcl/clock.tcl flow/tcl/clock_balance.tcl)

$(slice_work)/stamps/route: FORCE
	$(call digest,$(call settings,slice,ROUTING))

$(top_work)/stamps/route: FORCE
	$(call digest,$(call settings,top,ROUTING); cat flow/tcl/global_route_top.tcl)

%/stamps/finish: FORCE
	$(call digest,$(call section,flow/common.mk,FINISH); cat flow/tcl/final_report.tcl)

# STAGES
define stages
$($(1)_results)/1_2_yosys.v: $($(1)_work)/stamps/netlist | $(2)
	+$(call orfs,$(1)) do-yosys-canonicalize do-yosys

$($(1)_results)/1_synth.odb: $($(1)_results)/1_2_yosys.v $($(1)_work)/stamps/synth $(2)
	cp $(MRE_ROOT)/constraints/mre_$(1).sdc $($(1)_results)/1_2_yosys.sdc
	+$(call orfs,$(1)) do-1_synth

$($(1)_results)/2_floorplan.odb: $($(1)_results)/1_synth.odb $($(1)_work)/stamps/floorplan
	+$(call orfs,$(1)) do-floorplan

$($(1)_results)/3_3_place_gp.odb: $($(1)_results)/2_floorplan.odb $($(1)_work)/stamps/place
	+$(call orfs,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$($(1)_results)/3_place.odb: $($(1)_results)/3_3_place_gp.odb
	+$(call orfs,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$($(1)_results)/4_cts.odb: $($(1)_results)/3_place.odb $($(1)_work)/stamps/cts
	+$(call orfs,$(1)) do-cts

$($(1)_results)/5_1_grt.odb: $($(1)_results)/4_cts.odb $($(1)_work)/stamps/route
	+$(call orfs,$(1)) do-5_1_grt

$($(1)_results)/5_route.odb: $($(1)_results)/5_1_grt.odb
	+ROUTE_SLOTS=$(route_slots) bash $(MRE_ROOT)/scripts/route_slot.sh $($(1)_route_memory) && \
	  $(call orfs,$(1)) NUM_CORES=$($(1)_route_cores) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$($(1)_results)/6_final.odb: $($(1)_results)/5_route.odb $($(1)_work)/stamps/finish
	+$(call orfs,$(1)) do-finish

$($(1)_results)/6_final.gds: $($(1)_results)/6_final.odb
	+$(call orfs,$(1)) do-gds

.PHONY: $(1)-netlist $(1)-synth $(1)-floorplan $(1)-global-place $(1)-place $(1)-cts
.PHONY: $(1)-global-route $(1)-route $(1)-final $(1)-gds
$(1)-netlist: $($(1)_results)/1_2_yosys.v
$(1)-synth: $($(1)_results)/1_synth.odb
$(1)-floorplan: $($(1)_results)/2_floorplan.odb
$(1)-global-place: $($(1)_results)/3_3_place_gp.odb
$(1)-place: $($(1)_results)/3_place.odb
$(1)-cts: $($(1)_results)/4_cts.odb
$(1)-global-route: $($(1)_results)/5_1_grt.odb
$(1)-route: $($(1)_results)/5_route.odb
$(1)-final: $($(1)_results)/6_final.odb
$(1)-gds: $($(1)_results)/6_final.gds

# checks and reports on the level's latest database of a stage
.PHONY: $(1)-check-floorplan $(1)-timing
$(1)-check-floorplan:
	+$(call orfs,$(1)) CHECK_ODB=$(or $(CHECK_PLACED),$($(1)_results)/3_place.odb) RUN_SCRIPT=$(MRE_ROOT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan run

$(1)-timing:
	+$(call orfs,$(1)) REPORT_ODB=$($(1)_results)/$$(TIMING_STAGE).odb REPORT_MODE=func \
	  RUN_SCRIPT=$(MRE_ROOT)/flow/tcl/report_timing.tcl RUN_LOG_NAME_STEM=timing_func run
	+$(call orfs,$(1)) REPORT_ODB=$($(1)_results)/$$(TIMING_STAGE).odb REPORT_MODE=shift \
	  RUN_SCRIPT=$(MRE_ROOT)/flow/tcl/report_timing.tcl RUN_LOG_NAME_STEM=timing_shift run
endef

slice_view_files := $(slice_views)/mre_slice.lef $(slice_views)/mre_slice_slow.lib $(slice_views)/mre_slice_fast.lib \
  $(slice_views)/mre_slice_typical.lib

$(eval $(call stages,slice,))
$(eval $(call stages,top,$(slice_view_files)))

# The top's GDS merges the routed slice's.
$(top_results)/6_final.gds: $(slice_results)/6_final.gds

# SLICE ECO
# The routed slice's last setup misses, as sign-off's run on the routed
# database finds them in its parasitics, are mended by threshold swaps
# alone. These keep every cell's footprint and so every routed wire.
# The result is a flow variant of its own, whose 6_final.* then stand for
# the slice.
slice_eco := $(slice_work)/results/asap7/mre_slice/eco
ECO_SETUP_MARGIN ?= 12
slice_spef_dir := $(BUILD)/signoff/mre_slice_spef/parasitics
slice_spefs := $(slice_spef_dir)/SS.spef $(slice_spef_dir)/FF.spef

$(slice_spefs) &: $(slice_results)/6_final.odb
	signoff run signoff/mre_slice.toml -D variant=base --only parasitics --out $(dir $(slice_spef_dir))

$(slice_work)/stamps/eco: FORCE
	$(call digest,cat flow/tcl/eco.tcl; echo $(ECO_SETUP_MARGIN))

# The extraction follows the routed database, which is a prerequisite of
# its own, so it is only ordered before the ECO.
$(slice_eco)/6_final.gds: $(slice_results)/6_final.gds $(slice_work)/stamps/eco | $(slice_spefs)
	rm -rf $(slice_eco)
	+$(call orfs,slice) FLOW_VARIANT=eco ECO_SOURCE=$(slice_results)/6_final.odb ECO_SPEF_DIR=$(slice_spef_dir) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  RUN_SCRIPT=$(MRE_ROOT)/flow/tcl/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	+$(call orfs,slice) FLOW_VARIANT=eco do-6_report do-gds

# A later stage starts from the database that the GDS is written from.
$(slice_eco)/6_final.odb: $(slice_eco)/6_final.gds
	@test -f $@

.PHONY: slice-eco
slice-eco: $(slice_eco)/6_final.gds

include $(MRE_ROOT)/flow/eco_route.mk

# SLICE VIEWS
# Each corner is written in a tool run of its own, because with both loaded
# the fast view takes the slow corner's clock-to-output.
$(slice_views)/mre_slice_%.lib: $(slice_results)/$(SLICE_STAGE).odb flow/tcl/abstract.tcl
	@mkdir -p $(slice_views)
	+$(call orfs,slice) CORNERS=$* VIEW_SOURCE=$(SLICE_STAGE) VIEW_DIR=$(slice_views) \
	  RUN_SCRIPT=$(MRE_ROOT)/flow/tcl/abstract.tcl RUN_LOG_NAME_STEM=abstract_$* run

$(slice_views)/mre_slice.lef: $(slice_views)/mre_slice_slow.lib

.PHONY: slice-views
slice-views: $(slice_view_files)

# TOP VIEWS
# From the top's hand-off, for chip integration.
top_views := $(top_work)/views/$(TOP_HANDOFF)
top_view_files := $(top_views)/mre_top.lef $(top_views)/mre_top_slow.lib $(top_views)/mre_top_fast.lib \
  $(top_views)/mre_top_typical.lib

$(top_views)/mre_top_%.lib: $(top_final)/6_final.gds flow/tcl/abstract.tcl
	@mkdir -p $(top_views)
	+$(call orfs,top) FLOW_VARIANT=$(TOP_HANDOFF) SLICE_VIEWS=$(top_slice_views_$(TOP_HANDOFF)) \
	  SLICE_GDS=$(top_slice_gds_$(TOP_HANDOFF)) CORNERS=$* VIEW_SOURCE=6_final VIEW_DIR=$(top_views) \
	  RUN_SCRIPT=$(MRE_ROOT)/flow/tcl/abstract.tcl RUN_LOG_NAME_STEM=abstract_$* run

$(top_views)/mre_top.lef: $(top_views)/mre_top_slow.lib

# HAND-OFF
# GDS, abstract, Liberty by corner, netlist, parasitics and constraints of
# each level's hand-off variant (SLICE_HANDOFF, TOP_HANDOFF). The slice's
# routing and ECO rounds run beside the top's layout, three jobs at a time,
# and every flow run is serial in itself (-j1 in orfs), since the flow's
# do- targets must run in the order given. HANDOFF_GOALS adds targets,
# such as the slice's sign-off step of make signoff.
#
# The top is laid out against the views of the slice's clock tree stage
# (HANDOFF_SLICE_STAGE), so that it need not wait for the slice's detailed
# route. Its routing ECO rounds time and merge the routed slice. Against
# the routed slice's views, the clock tree stage's views are 5 to 6 ps
# later in insertion delay at SS and within 3 ps at FF, and its outputs
# come a median 27 ps later at SS and 14 ps at FF, since their wires are
# estimated from placement (runs/r32). Every slice input and output is registered, and the top's
# setup slack at SS on those paths was over 350 ps in runs/r31, so only
# hold out of the slices moves, and the first routing ECO round mends it.
handoff := $(BUILD)/handoff
HANDOFF_JOBS ?= 3
HANDOFF_SLICE_STAGE ?= 4_cts
HANDOFF_GOALS ?=

.PHONY: handoff
handoff:
	$(MAKE) -j$(HANDOFF_JOBS) SLICE_STAGE=$(HANDOFF_SLICE_STAGE) slice-views slice-final-views $(top_final)/6_final.gds \
	  $(top_view_files) $(HANDOFF_GOALS)
	rm -rf $(handoff)
	mkdir -p $(handoff)/mre_slice $(handoff)/mre_top
	cp $(slice_final)/6_final.gds $(slice_final)/6_final.v $(slice_final)/6_final.spef $(handoff)/mre_slice/
	cp $(slice_final_view_files) constraints/mre_slice*.sdc $(handoff)/mre_slice/
	cp $(top_final)/6_final.gds $(top_final)/6_final.v $(top_final)/6_final.spef $(handoff)/mre_top/
	cp $(top_view_files) constraints/mre_top*.sdc $(handoff)/mre_top/
	ls -l $(handoff)/*

# SIGN-OFF
# Every level from a clean checkout to GDS, then the sign-off command and
# the project's own checks. This runs outside CI. The slice's sign-off
# runs as soon as its hand-off is built, beside the top's ECO rounds, and
# records its status as scripts/signoff.sh does for every step.
signoff_steps := $(BUILD)/signoff_all

.PHONY: slice-signoff-step
slice-signoff-step: $(slice_final)/6_final.gds $(slice_final_view_files)
	rm -rf $(BUILD)/signoff/mre_slice
	bash scripts/step.sh $(signoff_steps) slice_signoff signoff run signoff/mre_slice.toml --out $(BUILD)/signoff/mre_slice

.PHONY: signoff
signoff:
	SLICE_HANDOFF=$(SLICE_HANDOFF) TOP_HANDOFF=$(TOP_HANDOFF) bash scripts/signoff.sh

# CHECKS
.PHONY: cell-count check-macros
cell-count:
	tclsh scripts/cell_count.tcl $(slice_results)/1_2_yosys.v $(wildcard $(top_results)/1_2_yosys.v)

check-macros:
	tclsh scripts/check_macros.tcl $(wildcard $(slice_results)/1_2_yosys.v $(slice_results)/6_final.v $(top_results)/1_2_yosys.v $(top_results)/6_final.v)

# CI
# The slice from a clean build through global placement, in a flow variant
# of its own with the placer's timing and routability modes off, for time.
# It fails on an illegal macro, on a constraint that matches nothing or
# leaves an endpoint unconstrained in either mode, and on a supply pin off
# the grid.
ci_results := $(slice_work)/results/asap7/mre_slice/ci
ci_orfs = $(call orfs,slice) FLOW_VARIANT=ci GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0

.PHONY: ci-flow
ci-flow:
	rm -rf $(ci_results)
	+$(ci_orfs) do-yosys-canonicalize do-yosys do-1_synth do-floorplan \
	  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	tclsh scripts/check_macros.tcl $(ci_results)/1_2_yosys.v
	+$(ci_orfs) CHECK_ODB=$(ci_results)/3_3_place_gp.odb CHECK_SDC=$(MRE_ROOT)/constraints/mre_slice.func.sdc \
	  RUN_SCRIPT=$(MRE_ROOT)/scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow_func run
	+$(ci_orfs) CHECK_ODB=$(ci_results)/3_3_place_gp.odb CHECK_SDC=$(MRE_ROOT)/constraints/mre_slice.shift.sdc \
	  RUN_SCRIPT=$(MRE_ROOT)/scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow_shift run
