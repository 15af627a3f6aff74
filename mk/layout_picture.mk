# The routed layout as a picture (doc/layout.png), from the database that ODB
# or DEF names, else the flow's final one
.PHONY: layout-picture

LAYOUT_PICTURE_BUILD ?= build/layout_picture
LAYOUT_PICTURE_OUT   ?= doc/layout.png
LAYOUT_PICTURE_DB     = $(or $(DEF),$(ODB),$(FLOW_RESULTS)/6_final.odb)
LAYOUT_PICTURE_TITLE ?= ce_solver layout from $(LAYOUT_PICTURE_DB)
LAYOUT_PICTURE_LEFS   = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram_256x64.lef fakeram7_128x64.lef fakeregfile_128x64.lef)

# Bump sites as the flow's configuration gives them. A database built with an
# older bump array is drawn with its own origin (make layout-picture
# BUMP_X0=30 BUMP_Y0=20 for r09), and the script stops if a site is not
# where the database's mesh puts a bump.
layout_setting = $(or $($(1)),$(shell sed -nE 's/^export $(1) *\??= *//p' $(FLOW_CONFIG)))
LAYOUT_PICTURE_SITES = $(foreach name,OUTLINE_WIDTH OUTLINE_HEIGHT BUMP_PITCH BUMP_X0 BUMP_Y0 BUMP_PAD,$(call layout_setting,$(name)))
LAYOUT_PICTURE_CAPTION ?= Bumps at BUMP_X0 = $(call layout_setting,BUMP_X0), BUMP_Y0 = $(call layout_setting,BUMP_Y0), \
  pitch $(call layout_setting,BUMP_PITCH), each centred between a VDD and a VSS strap of the M8 and M9 mesh.

layout-picture:
	mkdir -p $(LAYOUT_PICTURE_BUILD)
	openroad -python scripts/layout_picture.py $(LAYOUT_PICTURE_DB) $(LAYOUT_PICTURE_BUILD)/shapes.tsv \
	  $(if $(DEF),$(LAYOUT_PICTURE_LEFS))
	echo 'source flow/lib/outline.tcl; foreach site [bump_sites $(LAYOUT_PICTURE_SITES)] { puts $$site }' \
	  | tclsh > $(LAYOUT_PICTURE_BUILD)/bumps.txt
	klayout -zz -r scripts/layout_picture.py -rd shapes=$(LAYOUT_PICTURE_BUILD)/shapes.tsv \
	  -rd bumps=$(LAYOUT_PICTURE_BUILD)/bumps.txt -rd pad=$(call layout_setting,BUMP_PAD) -rd out=$(LAYOUT_PICTURE_OUT) \
	  -rd "title=$(LAYOUT_PICTURE_TITLE)" -rd "caption=$(LAYOUT_PICTURE_CAPTION)"

# Placed cells coloured by unit (doc/layout_units.png), from the database that
# ODB names, else the ECO's final one
.PHONY: layout-units

LAYOUT_UNITS_BUILD ?= build/unit_picture
LAYOUT_UNITS_OUT   ?= doc/layout_units.png
LAYOUT_UNITS_DB     = $(or $(ODB),$(ECO_RESULTS)/6_final.odb)

layout-units:
	mkdir -p $(LAYOUT_UNITS_BUILD)
	sha256sum $(LAYOUT_UNITS_DB) > $(LAYOUT_UNITS_BUILD)/database.sha256
	set -o pipefail; openroad -python scripts/unit_picture.py $(LAYOUT_UNITS_DB) $(LAYOUT_UNITS_BUILD)/cells.tsv \
	  | tee $(LAYOUT_UNITS_BUILD)/units.txt
	klayout -zz -r scripts/unit_picture.py -rd cells=$(LAYOUT_UNITS_BUILD)/cells.tsv -rd out=$(LAYOUT_UNITS_OUT) \
	  -rd "title=make layout-units, $(LAYOUT_UNITS_DB), sha256 $$(cut -c1-8 $(LAYOUT_UNITS_BUILD)/database.sha256)"
