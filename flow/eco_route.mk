# SLICE ROUTING ECO
# Hold, data slew and clock slew misses of the threshold-swap ECO are
# mended on its routed database with new cells, and only the nets that
# these touch, with those of their neighbours, are routed again. The script
# reads sign-off's extraction of the eco variant, which the sign-off run
# writes and make does not.
slice_eco_route := $(slice_work)/results/asap7/mre_slice/eco_route
eco_spef_dir := $(BUILD)/signoff/mre_slice_eco/parasitics
eco_spefs := $(eco_spef_dir)/SS.spef $(eco_spef_dir)/FF.spef $(eco_spef_dir)/TT.spef

# Margins in percent of the slew limit and in ps. The clock slew is held
# 5 ps under sign-off's 60 ps at the typical corner. The halo (um) around
# new and moved cells sets which neighbouring nets are routed again.
ECO_SLEW_MARGIN ?= 10
ECO_SLEW_BUFFER ?= BUFx4_ASAP7_75t_L
ECO_HOLD_MARGIN ?= 6
ECO_SETUP_FLOOR ?= 5
ECO_CLOCK_SLEW ?= 55
ECO_ROUTE_HALO ?= 0.5

$(slice_work)/stamps/eco_route: FORCE
	$(call digest,cat flow/tcl/eco_route.tcl; echo $(ECO_SLEW_MARGIN) $(ECO_SLEW_BUFFER) $(ECO_HOLD_MARGIN) $(ECO_SETUP_FLOOR) $(ECO_CLOCK_SLEW) $(ECO_ROUTE_HALO))

$(slice_eco_route)/6_final.gds: $(slice_eco)/6_final.gds $(eco_spefs) $(slice_work)/stamps/eco_route
	rm -rf $(slice_eco_route) $(slice_work)/logs/asap7/mre_slice/eco_route $(slice_work)/reports/asap7/mre_slice/eco_route
	+$(call orfs,slice) FLOW_VARIANT=eco_route CORNERS='slow fast typical' \
	  ECO_SOURCE=$(slice_eco)/6_final.odb ECO_SPEF_DIR=$(eco_spef_dir) \
	  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_SLEW_BUFFER=$(ECO_SLEW_BUFFER) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_SETUP_FLOOR=$(ECO_SETUP_FLOOR) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_ROUTE_HALO=$(ECO_ROUTE_HALO) \
	  NUM_CORES=$(slice_route_cores) \
	  RUN_SCRIPT=$(MRE_ROOT)/flow/tcl/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route run
	+$(call orfs,slice) FLOW_VARIANT=eco_route do-6_report do-gds

.PHONY: slice-eco-route
slice-eco-route: $(slice_eco_route)/6_final.gds
