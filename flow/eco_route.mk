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
# The top's rounds hold setup at 20 ps at SS, where they take out hold
# buffers and where their hold repair stops: release 1.0 had +16.5 ps of
# setup (runs/r29), sign-off read 2.4 ps less than the second round's own
# timing in runs/r33, and the first round times its new clock nets without
# wires. Probed on r33's second round before routing, the setup step then
# left +32.4 ps at SS and the hold repair +8.0 ps at FF.
TOP_ECO_SETUP_FLOOR ?= 20
# The branch balance's margin is tight because the port budgets count from
# the mean of all registers: on r26's grid ECO a margin of 20 ps left 38
# port registers over 40 ps late, and advancing them cost 33 ps of setup on
# the enqueue ready paths, while 8 ps left 11 late and setup held.
ECO_BRANCH_MARGIN ?= 8
ECO_CLOCK_SLEW ?= 55
ECO_ROUTE_HALO ?= 0.5
ECO_CLOCK_DELAY_BUFFER ?= BUFx4_ASAP7_75t_L

# The last hold buffers are judged at every corner, and a split leaf's
# second buffer stands beside the first. The top's first round of runs/r15
# judged them at FF alone and put that buffer at its sinks' centroid
# (fast, centroid), which left hold misses at the split leaves' registers.
ECO_HOLD_SCENES ?= fast typical slow
ECO_SPLIT_PLACE ?= driver

# A round's nets in flow/mre_LEVEL/VARIANT.nets lose their wires from the
# first attempt on, as if an earlier attempt had stopped on their pins.
# This serves a round whose stops on DRT-1231 are known from earlier runs
# of the same inputs, since the router repeats them exactly at a fixed
# thread count and each costs a whole detailed route.

# level, flow variant, source database, sign-off configuration and its -D
# options, scope, hold margin, clock nets to delay, threads, further
# prerequisites, the flow's variables for the views that the level
# integrates, the corners of the last hold buffers, the split leaves'
# placement (these two default to the settings above), and the port skew
# in ps beyond which port registers' clocks are delayed (none if empty).
# The first round's parasitics keep their folder's older name.
define eco_route
$(1)_$(2) := $($(1)_work)/results/asap7/mre_$(1)/$(2)
$(1)_$(2)_spef_dir := $(BUILD)/signoff/mre_$(1)_$(if $(filter eco_route,$(2)),eco,$(2))_spef/parasitics
$(1)_$(2)_spefs := $$($(1)_$(2)_spef_dir)/SS.spef $$($(1)_$(2)_spef_dir)/FF.spef $$($(1)_$(2)_spef_dir)/TT.spef
$(1)_$(2)_retry := $($(1)_work)/$(2)_retry.list
$(1)_$(2)_listed := $(wildcard flow/mre_$(1)/$(2).nets)
$(1)_$(2)_settings := ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_SLEW_BUFFER=$(ECO_SLEW_BUFFER) ECO_HOLD_MARGIN=$(6) \
  ECO_SETUP_FLOOR=$(if $(filter top,$(1)),$(TOP_ECO_SETUP_FLOOR),$(ECO_SETUP_FLOOR)) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_ROUTE_HALO=$(ECO_ROUTE_HALO) \
  ECO_ROUTE_SCOPE=$(5) ECO_CLOCK_DELAY='$(7)' ECO_CLOCK_DELAY_BUFFER=$(ECO_CLOCK_DELAY_BUFFER) \
  ECO_HOLD_SCENES='$(or $(11),$(ECO_HOLD_SCENES))' ECO_SPLIT_PLACE=$(or $(12),$(ECO_SPLIT_PLACE)) \
  ECO_PORT_SKEW='$(13)' ECO_BRANCH_MARGIN=$(ECO_BRANCH_MARGIN) ECO_NAME_PREFIX=$(if $(filter eco_route,$(2)),,$(2)_)

$$($(1)_$(2)_spefs) &: $(3)
	signoff run $(4) --only parasitics --out $$(dir $$($(1)_$(2)_spef_dir))

$($(1)_work)/stamps/$(2): FORCE
	$$(call digest,cat flow/tcl/eco_route.tcl $$($(1)_$(2)_listed); echo $(3) $$($(1)_$(2)_settings) $(8) '$(10)')

$$($(1)_$(2))/6_final.gds: $(3) $$($(1)_$(2)_spefs) $($(1)_work)/stamps/$(2) $(9)
	rm -rf $$($(1)_$(2)) $($(1)_work)/logs/asap7/mre_$(1)/$(2) $($(1)_work)/reports/asap7/mre_$(1)/$(2) $$($(1)_$(2)_retry)
	$$(if $$($(1)_$(2)_listed),cp $$($(1)_$(2)_listed) $$($(1)_$(2)_retry))
	+for attempt in $$$$(seq $(ECO_ATTEMPTS)); do \
	  listed=$$$$(cat $$($(1)_$(2)_retry) 2>/dev/null | wc -l); \
	  $(if $(filter slice,$(1)),nice -n 10) $$(call orfs,$(1)) FLOW_VARIANT=$(2) CORNERS='slow fast typical' \
	    ECO_SOURCE=$(3) ECO_SPEF_DIR=$$($(1)_$(2)_spef_dir) ECO_RETRY_LIST=$$($(1)_$(2)_retry) \
	    $$($(1)_$(2)_settings) NUM_CORES=$(8) ROUTE_SLOTS=$(route_slots) ECO_ROUTE_MEMORY=$($(1)_eco_route_memory) \
	    RUN_SCRIPT=$(MRE_ROOT)/flow/tcl/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route_$$$$attempt $(10) run && break; \
	  test $$$$(cat $$($(1)_$(2)_retry) 2>/dev/null | wc -l) -gt $$$$listed || exit 1; \
	  test $$$$attempt -lt $(ECO_ATTEMPTS) || exit 1; \
	done
	+$$(call orfs,$(1)) FLOW_VARIANT=$(2) $(10) do-6_report do-gds

$$($(1)_$(2))/6_final.odb: $$($(1)_$(2))/6_final.gds
	@test -f $$@

.PHONY: $(1)-$(subst _,-,$(2))
$(1)-$(subst _,-,$(2)): $$($(1)_$(2))/6_final.gds
endef

# The slice's first round stopped on DRT-1231 at the SI pins of two scan
# flops, on nets _0418_ and then _0440_, in runs/r30 and again in
# runs/r31, and routed clean at its third attempt with both listed
# (runs/r30). Both nets are listed from the start
# (flow/mre_slice/eco_route.nets), since each stop cost about an hour.
#
# The slice's ECO starts from its threshold-swap ECO. Routing only the
# changed nets and their neighbours stopped with DRT-1231 on older nets
# (runs/r10), and routing every net from a new global route moved the clock
# wires and read worse (runs/r11). The round therefore routed every signal
# net but the clock tree's again along the database's global route, in
# 2 h 48 min (runs/r14). Now that a stop on DRT-1231 lists the nets for the
# next attempt, the first round routes only changed nets, as the later
# rounds do (runs/r16, runs/r18), and takes their settings.
$(eval $(call eco_route,slice,eco_route,$(slice_eco)/6_final.odb,signoff/mre_slice.toml -D variant=eco,changed,$(ECO_HOLD_MARGIN),,8,$(slice_eco)/6_final.gds,))

# SLICE ECO VIEWS
# Views of a slice ECO, one corner a tool run: the threshold-swap ECO's,
# with which the top's routing ECO is timed, and the routing ECO's.
define slice_eco_views
$(slice_work)/views/$(1)/mre_slice_%.lib: $(slice_work)/results/asap7/mre_slice/$(1)/6_final.gds flow/tcl/abstract.tcl
	@mkdir -p $(slice_work)/views/$(1)
	+$$(call orfs,slice) FLOW_VARIANT=$(1) CORNERS=$$* VIEW_SOURCE=6_final VIEW_DIR=$(slice_work)/views/$(1) \
	  RUN_SCRIPT=$(MRE_ROOT)/flow/tcl/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$* run

$(slice_work)/views/$(1)/mre_slice.lef: $(slice_work)/views/$(1)/mre_slice_slow.lib
endef
$(foreach variant,eco eco_route eco_route2 eco_route3,$(eval $(call slice_eco_views,$(variant))))
slice_view_names := mre_slice.lef mre_slice_slow.lib mre_slice_fast.lib mre_slice_typical.lib
slice_eco_views := $(slice_work)/views/eco
slice_eco_view_files := $(addprefix $(slice_eco_views)/,$(slice_view_names))

# SLICE HAND-OFF
# The slice's hand-off is the flow variant named here: the first round of
# its routing ECO. Sign-off passes every check on that round of the RTL
# with the dropped reset-edge clear (hold +5.3 ps at FF, runs/r30), so the
# second round, which only widened that hold margin, is left out of the
# build. Release 1.0 took the second round (runs/r22, runs/r29), whose
# first round left hold 0.8 ps short, and the slice of runs/r20, on the
# earlier outline, needed the third.
SLICE_HANDOFF ?= eco_route
slice_final := $(slice_work)/results/asap7/mre_slice/$(SLICE_HANDOFF)
slice_final_views := $(slice_work)/views/$(SLICE_HANDOFF)
slice_final_view_files := $(addprefix $(slice_final_views)/,$(slice_view_names))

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

$(top_eco_grid)/6_final.odb: $(top_eco_grid)/6_final.gds
	@test -f $@

.PHONY: top-eco-grid
top-eco-grid: $(top_eco_grid)/6_final.gds

# The top's hold misses lie on paths out of the slices. The ECO times and
# merges the slice's hand-off, its threshold-swap ECO, whose abstract is the
# routed slice's, so that the top's database needs no change for it. On
# the earlier outline lane 0's gated clock was named for a delay, since its
# port registers came 61.4 ps before the mean at SS against the 55.6 ps
# that sign-off allows (runs/r08). On the frozen outline the early ones
# were ingress entries, 95.6 ps before it (runs/r23), so the round now
# finds the early port registers itself and delays them alone, to within
# TOP_ECO_PORT_SKEW of the mean. The round routed every signal net again along its guides (runs/r15); like the
# slice's first round it now routes only the nets that it changes and their
# neighbours, and takes the later rounds' hold corners and split-leaf
# placement, since the first round's split leaves at their sinks' centroid
# left hold misses at FF (runs/r15, runs/r17).
TOP_ECO_HOLD_MARGIN ?= 8
TOP_ECO_CLOCK_DELAY ?=
TOP_ECO_PORT_SKEW ?= 40
# The top's rounds route alone, after the slice's last round, so they take
# twelve threads where the base route takes ten.
top_eco_route_cores := 12
# A top round whose source already meets sign-off's limits, with 2 ps to
# spare, writes it unchanged and routes nothing: port registers within 5%
# of the period (55.5 ps) of the mean and register clock slew at TT within
# ASAP7's 60 ps.
top_eco_met := ECO_SKIP_MET=1 ECO_MET_GUARD=2 ECO_MET_CLOCK_SLEW=60 ECO_MET_PORT_SKEW=55.5
# The top's first round stopped on DRT-1231 at the SI pin of
# u_egress1/g_entry[9].stored[35], on net u_egress1/_0475_, in runs/r33,
# and routed clean at its second attempt with the net listed: the net is
# listed from the start (flow/mre_top/eco_route.nets).
$(eval $(call eco_route,top,eco_route,$(top_eco_grid)/6_final.odb,signoff/mre_top.toml -D top_variant=eco_grid -D slice_stage=eco -D slice_variant=eco,changed,$(TOP_ECO_HOLD_MARGIN),$(TOP_ECO_CLOCK_DELAY),$(top_eco_route_cores),$(slice_eco_view_files) $(top_eco_grid)/6_final.gds,SLICE_VIEWS=$(slice_eco_views) SLICE_GDS=$(slice_eco)/6_final.gds $(top_eco_met),,,$(TOP_ECO_PORT_SKEW)))

# SECOND ROUNDS
# The first rounds judged the nets that they routed again by placement
# estimates: the slice kept one hold miss (wd_in[35] of the profile memory)
# and 26 slew misses on one net (runs/r14), and the top's hold missed at
# the registers of its split leaves, whose buffers stood at their sinks'
# centroid (runs/r15). A second round starts from each hand-off, timed in
# sign-off's extraction of it, routes again only the nets that it changes
# and their neighbours, places the last hold buffers for every corner, and
# puts any split leaf's second buffer beside the first.
$(eval $(call eco_route,slice,eco_route2,$(slice_eco_route)/6_final.odb,signoff/mre_slice.toml -D variant=eco_route,changed,$(ECO_HOLD_MARGIN),,5,$(slice_eco_route)/6_final.gds,))

# The slice's second round met slew, and its slew buffer at one driver
# left hold 1.2 ps short at one endpoint (sub_state[11] to
# memory_tokens[111], runs/r16), after the round had judged the buffer's
# new net by placement: a third round mended it (runs/r18).
$(eval $(call eco_route,slice,eco_route3,$(slice_eco_route2)/6_final.odb,signoff/mre_slice.toml -D variant=eco_route2,changed,$(ECO_HOLD_MARGIN),,5,$(slice_eco_route2)/6_final.gds,))

# TOP INTEGRATION
# The top's routing ECO is timed with the slice's threshold-swap ECO. Both
# slice ECOs keep the routed slice's abstract, so the top's routed
# database stands for the slice's hand-off when the hand-off's pins are
# drawn as before and its obstructions lie inside the older ones
# (scripts/lef_within.py; the refilled rows move only the implant layers'
# obstructions). On the frozen outline the rounds' abstract reaches 36 nm
# further west on every layer, so a grown abstract is also taken when no
# shape of the routed top on M1 to M5 lies within 0.1 um of what it adds
# at any slice (scripts/obstruction_clear.py, on the top's GDS). An
# integrated variant merges the GDS of the slice variant that it names,
# and its report times it with that variant's views.
# top variant, top ECO variant, slice variant
define top_integrate
top_integrated_$(1) := $(top_work)/results/asap7/mre_top/$(1)
top_slice_views_$(1) := $(slice_work)/views/$(3)
top_slice_gds_$(1) := $(slice_work)/results/asap7/mre_slice/$(3)/6_final.gds

$$(top_integrated_$(1))/6_final.gds: $$(top_$(2))/6_final.gds $(slice_eco_view_files) $$(addprefix $$(top_slice_views_$(1))/,$(slice_view_names)) $$(top_slice_gds_$(1))
	/usr/bin/python3 scripts/lef_within.py $(slice_eco_views)/mre_slice.lef $$(top_slice_views_$(1))/mre_slice.lef || \
	  $$$${PYTHON_EXE:-/opt/eda/bin/python3} scripts/obstruction_clear.py $(slice_eco_views)/mre_slice.lef \
	    $$(top_slice_views_$(1))/mre_slice.lef $$(top_$(2))/6_final.gds
	rm -rf $$(top_integrated_$(1)) $(top_work)/logs/asap7/mre_top/$(1) $(top_work)/reports/asap7/mre_top/$(1)
	mkdir -p $$(top_integrated_$(1))
	cp $$(top_$(2))/6_1_fill.odb $$(top_$(2))/6_1_fill.sdc $$(top_$(2))/6_final.sdc $$(top_integrated_$(1))/
	+$$(call orfs,top) FLOW_VARIANT=$(1) SLICE_VIEWS=$$(top_slice_views_$(1)) SLICE_GDS=$$(top_slice_gds_$(1)) \
	  do-6_report do-gds

$$(top_integrated_$(1))/6_final.odb: $$(top_integrated_$(1))/6_final.gds
	@test -f $$@

.PHONY: top-integrate-$(1)
top-integrate-$(1): $$(top_integrated_$(1))/6_final.gds
endef

# The first round's top with the slice's first routing ECO (runs/r15)
$(eval $(call top_integrate,final,eco_route,eco_route))
top_integrated := $(top_integrated_final)

.PHONY: top-integrate
top-integrate: $(top_integrated)/6_final.gds

# The top's second round starts from that, timed with the same slice, and
# integrates the slice's hand-off.
$(eval $(call eco_route,top,eco_route2,$(top_integrated)/6_final.odb,signoff/mre_top.toml -D top_variant=final -D slice_stage=eco_route -D slice_variant=eco_route,changed,$(TOP_ECO_HOLD_MARGIN),,$(top_eco_route_cores),$(addprefix $(slice_work)/views/eco_route/,$(slice_view_names)) $(top_integrated)/6_final.gds,SLICE_VIEWS=$(slice_work)/views/eco_route SLICE_GDS=$(slice_eco_route)/6_final.gds $(top_eco_met),,,$(TOP_ECO_PORT_SKEW)))
$(eval $(call top_integrate,final2,eco_route2,eco_route2))

# The same top with the slice's third round, which met hold (runs/r18),
# merged in: the hand-off.
$(eval $(call top_integrate,final3,eco_route2,$(SLICE_HANDOFF)))

# TOP HAND-OFF
# The top's hand-off is the flow variant named here. Each variant
# integrates one slice, through its views and its GDS.
TOP_HANDOFF ?= final3
top_final := $(top_work)/results/asap7/mre_top/$(TOP_HANDOFF)
top_slice_views_eco_grid := $(slice_work)/views/6_final
top_slice_gds_eco_grid := $(slice_results)/6_final.gds
top_slice_views_eco_route := $(slice_eco_views)
top_slice_gds_eco_route := $(slice_eco)/6_final.gds
