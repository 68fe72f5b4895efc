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
PICTURE_VARIANT ?= base
PICTURE_WIDTH ?= 600

.PHONY: slice-picture top-picture
slice-picture top-picture: %-picture:
	mkdir -p $(BUILD)/pictures
	LAYOUT_ODB=$($*_work)/results/asap7/mre_$*/$(PICTURE_VARIANT)/$(PICTURE_STAGE).odb \
	  LAYOUT_BOXES=$(BUILD)/pictures/$*_$(PICTURE_VARIANT)_$(PICTURE_STAGE).boxes openroad -exit -no_init scripts/layout_boxes.tcl
	$${PYTHON_EXE:-/opt/eda/bin/python3} scripts/layout_picture.py $(BUILD)/pictures/$*_$(PICTURE_VARIANT)_$(PICTURE_STAGE).boxes \
	  $(BUILD)/pictures/$*_$(PICTURE_VARIANT)_$(PICTURE_STAGE).png $(PICTURE_WIDTH)

# The static drop on the top's own cells, from sign-off's voltage file of
# one rail, binned at 2 um in steps of 0.5% of the typical corner's 0.7 V.
DROP_RAIL ?= VSS
DROP_DIE ?= 262.8 351.27

.PHONY: drop-picture
drop-picture:
	mkdir -p $(BUILD)/pictures
	$${PYTHON_EXE:-/opt/eda/bin/python3} scripts/drop_picture.py build/signoff/mre_top/ir/$(DROP_RAIL).voltage.csv \
	  $(BUILD)/pictures/top_drop_$(DROP_RAIL).png $(PICTURE_WIDTH) 0.7 $(if $(filter VSS,$(DROP_RAIL)),vss,vdd) $(DROP_DIE)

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
