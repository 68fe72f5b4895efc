include flow/Makefile

# TEST
# What CI runs: sign-off's function checks at both levels, the reference
# model, the slice through global placement and the early sign-off of
# every level.
.PHONY: test
test:
	bash scripts/ci.sh

# PICTURES
# A placed or routed database of a level drawn as a PNG, for runs/ and the README.
PICTURE_STAGE ?= 3_place
PICTURE_WIDTH ?= 600

.PHONY: slice-picture top-picture
slice-picture top-picture: %-picture:
	mkdir -p $(BUILD)/pictures
	LAYOUT_ODB=$($*_results)/$(PICTURE_STAGE).odb LAYOUT_BOXES=$(BUILD)/pictures/$*_$(PICTURE_STAGE).boxes \
	  openroad -exit -no_init scripts/layout_boxes.tcl
	$${PYTHON_EXE:-/opt/eda/bin/python3} scripts/layout_picture.py $(BUILD)/pictures/$*_$(PICTURE_STAGE).boxes \
	  $(BUILD)/pictures/$*_$(PICTURE_STAGE).png $(PICTURE_WIDTH)

# BUMP PLAN
# The top's supply sources for sign-off's drop analysis, from the M9 straps
# of its routed database, pasted into signoff/mre_top.toml.
.PHONY: bump-sources
bump-sources:
	BUMP_ODB=$(top_eco_grid)/6_final.odb BUMP_OUT=$(BUILD)/bump_sources.toml openroad -exit -no_init scripts/bump_sources.tcl
	@echo "wrote $(BUILD)/bump_sources.toml"

# OWN CHECKS
# Scan shift and reset simulations of the final netlists, flat timing,
# the clock report and the floorplan figures, as `make signoff` runs them.
include scripts/checks_sim.mk
include scripts/checks_measure.mk
