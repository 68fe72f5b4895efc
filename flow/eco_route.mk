# ROUTING ECO
# Hold, data slew, clock slew and port skew misses of a routed level are
# mended on its database with new cells, and nets are routed again. The
# script times the database in sign-off's own extraction of it. A detailed
# route that stops on a pin without an access point (DRT-1231) lists that
# pin's net, and the script runs again with the net unrouted, up to
# ECO_ATTEMPTS times.
ECO_ATTEMPTS ?= 4

# Margins in percent of the slew limit and in ps. The clock slew is held
# 5 ps under sign-off's 60 ps at the typical corner. The halo (um) around
# new and moved cells sets which neighbouring nets are routed again when
# only changed nets are.
ECO_SLEW_MARGIN ?= 10
ECO_SLEW_BUFFER ?= BUFx4_ASAP7_75t_L
ECO_HOLD_MARGIN ?= 6
ECO_SETUP_FLOOR ?= 5
ECO_CLOCK_SLEW ?= 55
ECO_ROUTE_HALO ?= 0.5
ECO_CLOCK_DELAY_BUFFER ?= BUFx4_ASAP7_75t_L

# level, source database, sign-off configuration and its -D options, scope,
# hold margin, clock nets to delay, threads
define eco_route
$(1)_eco_route := $($(1)_work)/results/asap7/mre_$(1)/eco_route
$(1)_eco_spef_dir := $(BUILD)/signoff/mre_$(1)_eco_spef/parasitics
$(1)_eco_spefs := $$($(1)_eco_spef_dir)/SS.spef $$($(1)_eco_spef_dir)/FF.spef $$($(1)_eco_spef_dir)/TT.spef
$(1)_eco_retry := $($(1)_work)/eco_route_retry.list

$$($(1)_eco_spefs) &: $(2)
	signoff run $(3) --only parasitics --out $$(dir $$($(1)_eco_spef_dir))

$($(1)_work)/stamps/eco_route: FORCE
	$$(call digest,cat flow/tcl/eco_route.tcl; echo $(ECO_SLEW_MARGIN) $(ECO_SLEW_BUFFER) $(5) $(ECO_SETUP_FLOOR) $(ECO_CLOCK_SLEW) $(ECO_ROUTE_HALO) $(4) '$(6)' $(ECO_CLOCK_DELAY_BUFFER) $(7))

$$($(1)_eco_route)/6_final.gds: $(2) $$($(1)_eco_spefs) $($(1)_work)/stamps/eco_route $(8)
	rm -rf $$($(1)_eco_route) $($(1)_work)/logs/asap7/mre_$(1)/eco_route $($(1)_work)/reports/asap7/mre_$(1)/eco_route $$($(1)_eco_retry)
	+for attempt in $$$$(seq $(ECO_ATTEMPTS)); do \
	  listed=$$$$(cat $$($(1)_eco_retry) 2>/dev/null | wc -l); \
	  $$(call orfs,$(1)) FLOW_VARIANT=eco_route CORNERS='slow fast typical' \
	    ECO_SOURCE=$(2) ECO_SPEF_DIR=$$($(1)_eco_spef_dir) ECO_RETRY_LIST=$$($(1)_eco_retry) \
	    ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_SLEW_BUFFER=$(ECO_SLEW_BUFFER) ECO_HOLD_MARGIN=$(5) \
	    ECO_SETUP_FLOOR=$(ECO_SETUP_FLOOR) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_ROUTE_HALO=$(ECO_ROUTE_HALO) \
	    ECO_ROUTE_SCOPE=$(4) ECO_CLOCK_DELAY='$(6)' ECO_CLOCK_DELAY_BUFFER=$(ECO_CLOCK_DELAY_BUFFER) NUM_CORES=$(7) \
	    RUN_SCRIPT=$(MRE_ROOT)/flow/tcl/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route_$$$$attempt run && break; \
	  test $$$$(cat $$($(1)_eco_retry) 2>/dev/null | wc -l) -gt $$$$listed || exit 1; \
	  test $$$$attempt -lt $(ECO_ATTEMPTS) || exit 1; \
	done
	+$$(call orfs,$(1)) FLOW_VARIANT=eco_route do-6_report do-gds

.PHONY: $(1)-eco-route
$(1)-eco-route: $$($(1)_eco_route)/6_final.gds
endef

# The slice's ECO starts from its threshold-swap ECO. Routing only the
# changed nets and their neighbours stopped with DRT-1231 on older nets
# (runs/r10), so every signal net of the slice is routed again.
$(eval $(call eco_route,slice,$(slice_eco)/6_final.odb,signoff/mre_slice.toml -D variant=eco,all,$(ECO_HOLD_MARGIN),,8,))

# FINAL SLICE VIEWS
# Views of the slice after its threshold-swap ECO, one corner a tool run,
# for its hand-off. The routing ECO is not handed off (runs/r11).
slice_final_views := $(slice_work)/views/eco
slice_final_view_files := $(addprefix $(slice_final_views)/,mre_slice.lef mre_slice_slow.lib mre_slice_fast.lib \
  mre_slice_typical.lib)

$(slice_final_views)/mre_slice_%.lib: $(slice_eco)/6_final.gds flow/tcl/abstract.tcl
	@mkdir -p $(slice_final_views)
	+$(call orfs,slice) FLOW_VARIANT=eco CORNERS=$* VIEW_SOURCE=6_final VIEW_DIR=$(slice_final_views) \
	  RUN_SCRIPT=$(MRE_ROOT)/flow/tcl/abstract.tcl RUN_LOG_NAME_STEM=abstract_$* run

$(slice_final_views)/mre_slice.lef: $(slice_final_views)/mre_slice_slow.lib

.PHONY: slice-final-views
slice-final-views: $(slice_final_view_files)

# TOP GRID ECO
# The chip grid on M8 and M9 of the routed top is built again at a finer
# pitch. Signals stop at M7, so no wire is routed again, and the top's
# routing ECO follows on this database.
top_eco_grid := $(top_work)/results/asap7/mre_top/eco_grid
TOP_CHIP_GRID_PITCH ?= 6.25

$(top_work)/stamps/eco_grid: FORCE
	$(call digest,cat flow/tcl/eco_grid.tcl flow/tcl/pdn_top.tcl; echo $(TOP_CHIP_GRID_PITCH))

# The top integrates the routed slice, through its views and GDS, as its
# own flow and its routing ECO do. The slice after its threshold-swap ECO
# has not yet been integrated.
top_final_orfs = $(call orfs,top) FLOW_VARIANT=eco_grid

$(top_eco_grid)/6_final.gds: $(top_results)/6_final.gds $(top_work)/stamps/eco_grid $(slice_view_files)
	rm -rf $(top_eco_grid) $(top_work)/logs/asap7/mre_top/eco_grid $(top_work)/reports/asap7/mre_top/eco_grid
	+$(top_final_orfs) ECO_SOURCE=$(top_results)/6_final.odb CHIP_GRID_PITCH=$(TOP_CHIP_GRID_PITCH) \
	  RUN_SCRIPT=$(MRE_ROOT)/flow/tcl/eco_grid.tcl RUN_LOG_NAME_STEM=6_0_eco_grid run
	+$(top_final_orfs) do-6_report do-gds

.PHONY: top-eco-grid
top-eco-grid: $(top_eco_grid)/6_final.gds

# The top's hold misses lie on paths out of the slices, timed against the
# routed slice's views. Lane 0's gated clock is delayed, since its port
# registers come 61.4 ps before the mean at SS against the 55.6 ps that
# sign-off allows (runs/r08).
TOP_ECO_HOLD_MARGIN ?= 8
TOP_ECO_CLOCK_DELAY ?= u_lane0/gated_clk
$(eval $(call eco_route,top,$(top_eco_grid)/6_final.odb,signoff/mre_top.toml -D top_variant=eco_grid -D slice_stage=6_final -D slice_variant=base,changed,$(TOP_ECO_HOLD_MARGIN),$(TOP_ECO_CLOCK_DELAY),7,$(slice_view_files) $(top_eco_grid)/6_final.gds))
