BUILD ?= build
THREADS ?= 4
PYTHON ?= python3
OPENROAD ?= openroad
include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export BUILD_ROOT := $(BUILD)
export VIEWS ?= views

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
# The flow platform's copy of the standard-cell Liberty is the one that sign-off reads, so synthesis, layout and
# sign-off all time the cells from one revision.
STDCELL_SLOW := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef

# LEVELS
DESIGN_bf_lane ?= designs/bf_lane.json
SDC_bf_lane ?= constraints/bf_lane_func.sdc
SYNTH_LIBS_bf_lane = $(STDCELL_SLOW) \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
BLACKBOXES_bf_lane =
LAYOUT_INPUTS_bf_lane =

DESIGN_patina ?= design.json
SDC_patina ?= constraints/patina_func.sdc
# The kit's I/O Liberty gives the analog pad a 1,000 ns arc that synthesis refuses, so synthesis takes
# the kit's untimed I/O view and the layout stages time the pads.
SYNTH_LIBS_patina = $(STDCELL_SLOW) \
  $(KIT)/sg13g2_io/lib/sg13g2_io_dummy.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(BUILD)/views/temp_sensor_slow_synth.lib \
  $(BUILD)/bf_lane/bf_lane_slow.lib
BLACKBOXES_patina = bf_lane temp_sensor
SYNTH_DEPS_patina = $(BUILD)/bf_lane/bf_lane_slow.lib $(BUILD)/views/temp_sensor_slow_synth.lib
LAYOUT_INPUTS_patina = $(VIEWS)/temp_sensor.lef $(wildcard $(VIEWS)/temp_sensor_*.lib) \
  $(BUILD)/bf_lane/bf_lane_antenna.lef $(BUILD)/bf_lane/bf_lane_slow.lib $(BUILD)/bf_lane/bf_lane_fast.lib

# The four-lane derivative's levels have build folders of their own and their own lane.
DESIGN_bf_lane_x4 ?= designs/bf_lane_x4.json
SDC_bf_lane_x4 ?= constraints/bf_lane_x4_func.sdc
SYNTH_LIBS_bf_lane_x4 = $(SYNTH_LIBS_bf_lane)
BLACKBOXES_bf_lane_x4 =
LAYOUT_INPUTS_bf_lane_x4 =

DESIGN_patina_x4 ?= designs/patina_x4.json
SDC_patina_x4 ?= constraints/patina_x4_func.sdc
SYNTH_LIBS_patina_x4 = $(STDCELL_SLOW) \
  $(KIT)/sg13g2_io/lib/sg13g2_io_dummy.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(BUILD)/views/temp_sensor_slow_synth.lib \
  $(BUILD)/bf_lane_x4/bf_lane_x4_slow.lib
BLACKBOXES_patina_x4 = bf_lane_x4 temp_sensor
SYNTH_DEPS_patina_x4 = $(BUILD)/bf_lane_x4/bf_lane_x4_slow.lib $(BUILD)/views/temp_sensor_slow_synth.lib
LAYOUT_INPUTS_patina_x4 = $(VIEWS)/temp_sensor.lef $(wildcard $(VIEWS)/temp_sensor_*.lib) \
  $(BUILD)/bf_lane_x4/bf_lane_x4_antenna.lef $(BUILD)/bf_lane_x4/bf_lane_x4_slow.lib $(BUILD)/bf_lane_x4/bf_lane_x4_fast.lib

# Each chip top and the lane that it places.
LANE_patina = bf_lane
LANE_patina_x4 = bf_lane_x4
RELEASED_LEVELS := bf_lane patina
X4_LEVELS := bf_lane_x4 patina_x4
LEVELS := $(RELEASED_LEVELS) $(X4_LEVELS)
rtl_files = $(shell $(PYTHON) flow/design_files.py $(DESIGN_$(1)) files)
include_dirs = $(shell $(PYTHON) flow/design_files.py $(DESIGN_$(1)) inc)
settings = flow/settings/common.tcl flow/settings/$(1).tcl flow/corners.tcl
mode_files = flow/modes.tcl constraints/$(1)_shift.sdc

.PHONY: all FORCE $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) pdn-$(level) place-$(level) picture-$(level)) views-bf_lane tool-versions
all: place-patina picture-bf_lane picture-patina

# INPUT STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so a stage reruns on a change of content and not of time.
# Each stage's output depends on its stamp alone. The stamp's own prerequisites bring the inputs up to date first,
# and an input that was written again with the same content leaves the stamp, and so the stage, alone. Every
# stage that times the design reads the views of the blocks that it places, so each stage's stamp holds them.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_layout
	@mkdir -p $(BUILD)/$(1)/logs
	LEVEL=$(1) $(LAYOUT) $(2) > $(BUILD)/$(1)/logs/$(3).log 2>&1 || { tail -30 $(BUILD)/$(1)/logs/$(3).log; exit 1; }
endef

define level_rules
# SYNTHESIS
$(BUILD)/$(1)/synth.stamp: FORCE $(SYNTH_DEPS_$(1))
	$$(call stamp,$(BLACKBOXES_$(1)) $(SYNTH_LIBS_$(1)),$$(call rtl_files,$(1)) $(SDC_$(1)) $(DESIGN_$(1)) tools/synth.tcl $(SYNTH_LIBS_$(1)))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	SYNTH_TOP=$(1) SYNTH_FILES="$$(call rtl_files,$(1))" SYNTH_INCLUDE="$$(call include_dirs,$(1))" \
	SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" SYNTH_LIBS="$(SYNTH_LIBS_$(1))" SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_SDC=$(SDC_$(1)) SYNTH_REPORTS=$(BUILD)/$(1)/reports \
	SYNTH_STAGES=$(BUILD)/$(1)/stages SYNTH_NETLIST=$$@ $(SYNTHESIZE) > $(BUILD)/$(1)/logs/synth.log 2>&1 || { tail -30 $(BUILD)/$(1)/logs/synth.log; exit 1; }
	cp $(SDC_$(1)) $(BUILD)/$(1)/synth.sdc
	grep -v '^ *set_driving_cell' $(SDC_$(1)) > $(BUILD)/$(1)/views.sdc

synth-$(1): $(BUILD)/$(1)/synth.v

# FLOORPLAN
$(BUILD)/$(1)/1_floorplan.stamp: FORCE $(BUILD)/$(1)/synth.v $(LAYOUT_INPUTS_$(1))
	$$(call stamp,,$(BUILD)/$(1)/synth.v $(BUILD)/$(1)/synth.sdc flow/floorplan.tcl flow/floorplan/$(1).tcl flow/unit_regions.tcl $(call settings,$(1)) $(LAYOUT_INPUTS_$(1)))

$(BUILD)/$(1)/1_floorplan.odb: $(BUILD)/$(1)/1_floorplan.stamp
	$$(call run_layout,$(1),flow/floorplan.tcl,1_floorplan)

floorplan-$(1): $(BUILD)/$(1)/1_floorplan.odb

# POWER GRID
$(BUILD)/$(1)/2_pdn.stamp: FORCE $(BUILD)/$(1)/1_floorplan.odb
	$$(call stamp,,$(BUILD)/$(1)/1_floorplan.odb flow/pdn.tcl flow/pdn/$(1).tcl $(call settings,$(1)) $(LAYOUT_INPUTS_$(1)))

$(BUILD)/$(1)/2_pdn.odb: $(BUILD)/$(1)/2_pdn.stamp
	$$(call run_layout,$(1),flow/pdn.tcl,2_pdn)

pdn-$(1): $(BUILD)/$(1)/2_pdn.odb

# GLOBAL PLACEMENT
$(BUILD)/$(1)/3_place.stamp: FORCE $(BUILD)/$(1)/2_pdn.odb
	$$(call stamp,,$(BUILD)/$(1)/2_pdn.odb flow/place.tcl $(call settings,$(1)) $(LAYOUT_INPUTS_$(1)))

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/3_place.stamp
	$$(call run_layout,$(1),flow/place.tcl,3_place)

place-$(1): $(BUILD)/$(1)/3_place.odb

# PICTURE
$(BUILD)/$(1)/3_place.png: $(BUILD)/$(1)/3_place.odb flow/picture.tcl
	LEVEL=$(1) QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(THREADS) -no_splash -exit flow/picture.tcl \
	  > $(BUILD)/$(1)/logs/picture.log 2>&1 || { tail -30 $(BUILD)/$(1)/logs/picture.log; exit 1; }

picture-$(1): $(BUILD)/$(1)/3_place.png
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# SENSOR VIEW FOR SYNTHESIS
# Synthesis drops connections to Liberty supply pins, which would cut the sensor from its analog pads.
$(BUILD)/views/temp_sensor_slow_synth.lib: $(VIEWS)/temp_sensor_slow.lib flow/liberty_plain_supply.py
	@mkdir -p $(@D)
	$(PYTHON) flow/liberty_plain_supply.py $< $@

# LANE VIEWS
# Each corner's timing view comes from a session that has only that corner loaded. The views come from the
# routed lane and its extraction once they exist, and from its placement before.
view_stage = $(if $(wildcard $(BUILD)/$(1)/final.odb),final,3_place)

define lane_view_rules
$(BUILD)/$(1)/views.stamp: FORCE $(BUILD)/$(1)/$(call view_stage,$(1)).odb
	$$(call stamp,$(call view_stage,$(1)),$(BUILD)/$(1)/$(call view_stage,$(1)).odb $(if $(filter final,$(call view_stage,$(1))),$(BUILD)/$(1)/final.spef) $(BUILD)/$(1)/views.sdc flow/abstract.tcl $(call settings,$(1)))

$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/views.stamp
	for corner in slow fast typ; do \
	  CORNER=$$$$corner VIEW_STAGE=$(call view_stage,$(1)) LEVEL=$(1) $(LAYOUT) flow/abstract.tcl > $(BUILD)/$(1)/logs/views_$$$$corner.log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/logs/views_$$$$corner.log; exit 1; }; \
	done

$(BUILD)/$(1)/$(1)_slow.lib $(BUILD)/$(1)/$(1)_fast.lib $(BUILD)/$(1)/$(1)_typ.lib: $(BUILD)/$(1)/$(1).lef

# The tops place and route with a copy whose gate areas count on every layer, as sign-off's antenna check
# counts them; sign-off and the GDS read the abstract itself.
$(BUILD)/$(1)/$(1)_antenna.lef: $(BUILD)/$(1)/$(1).lef flow/lef_gate_area.py
	$(PYTHON) flow/lef_gate_area.py $$< $$@

views-$(1): $(BUILD)/$(1)/$(1).lef
endef

$(foreach lane,bf_lane bf_lane_x4,$(eval $(call lane_view_rules,$(lane))))

.PHONY: views-bf_lane views-bf_lane_x4

# SCAN, CLOCK TREE, ROUTING AND FINISH
# The top stitches each lane's chains as segments, whose lengths it reads from the lane's chain file.
KLAYOUT ?= klayout
LAYER_MAP = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
SCAN_INPUTS_bf_lane =
SCAN_INPUTS_patina = $(BUILD)/bf_lane/scan_chains.txt
SCAN_INPUTS_bf_lane_x4 =
SCAN_INPUTS_patina_x4 = $(BUILD)/bf_lane_x4/scan_chains.txt
GDS_bf_lane = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_1024x32_c2_bm_bist.gds
GDS_BLACKBOXES_bf_lane =
GDS_BLACKBOXES_patina = temp_sensor
GDS_patina = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds \
  $(KIT)/sg13g2_io/gds/sg13g2_io.gds $(FLOW_HOME)/platforms/ihp-sg13g2/gds/bondpad_70x70.gds $(BUILD)/bf_lane/final.gds
GDS_bf_lane_x4 = $(GDS_bf_lane)
GDS_BLACKBOXES_bf_lane_x4 =
GDS_BLACKBOXES_patina_x4 = temp_sensor
GDS_patina_x4 = $(filter-out $(BUILD)/bf_lane/final.gds,$(GDS_patina)) $(BUILD)/bf_lane_x4/final.gds

# A block's GDS is its merged layout. The chip adds the kit's seal ring around the die and the kit's metal fill
# inside it, then fill of our own: Activ and GatPoly, which the kit's script takes hours to place on this die,
# and metal in the routing channels that the kit's grid misses. Metal fill is kept off the sensor by marking
# its outline on each metal's nofill layer before the kit's fill runs. The kit's seal ring script draws its
# width along y and its height along x (3,054.24 um across for a die of 3,052.80 x 3,054.24), so the die's
# height is passed as its width and the reverse.
SG13_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
SG13_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout $(KLAYOUT) -n sg13g2 -zz
sensor_halo = $(shell awk '/^set sensor_halo/ {print $$3}' flow/settings/$(1).tcl)
finish_gds_bf_lane = cp $(1) $(2)
finish_gds_bf_lane_x4 = cp $(1) $(2)
FINISH_SCRIPTS_patina = flow/fill_keepout.py flow/fill.py flow/settings/patina.tcl
FINISH_SCRIPTS_patina_x4 = flow/fill_keepout.py flow/fill.py flow/settings/patina_x4.tcl
finish_gds_patina = $(call finish_gds_chip,$(1),$(2),patina)
finish_gds_patina_x4 = $(call finish_gds_chip,$(1),$(2),patina_x4)
define finish_gds_chip
	size=$$(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000, ($$8 - $$4) / 1000; exit}' $(BUILD)/$(3)/final.def); \
	$(SG13_KLAYOUT) -r $(SG13_SCRIPTS)/sealring.py -rd width=$${size#* } -rd height=$${size% *} \
	  -rd input=$(1) -rd output=$(BUILD)/$(3)/sealed.gds > $(BUILD)/$(3)/logs/sealring.log 2>&1 \
	  || { tail -30 $(BUILD)/$(3)/logs/sealring.log; exit 1; }
	$(KLAYOUT) -zz -r flow/fill_keepout.py -rd gds=$(BUILD)/$(3)/sealed.gds -rd def_file=$(BUILD)/$(3)/final.def \
	  -rd "lefs=$(LEFS_$(3))" -rd instance=u_temp_sensor > $(BUILD)/$(3)/logs/keepout.log 2>&1 \
	  || { tail -30 $(BUILD)/$(3)/logs/keepout.log; exit 1; }
	$(SG13_KLAYOUT) -r $(SG13_SCRIPTS)/filler.py -rd output_file=$(2) -rd no_activ $(BUILD)/$(3)/sealed.gds \
	  > $(BUILD)/$(3)/logs/fill.log 2>&1 || { tail -30 $(BUILD)/$(3)/logs/fill.log; exit 1; }
	$(KLAYOUT) -zz -r flow/fill.py -rd gds=$(2) -rd def_file=$(BUILD)/$(3)/final.def -rd "lefs=$(LEFS_$(3))" \
	  -rd keepout=u_temp_sensor -rd halo=$(call sensor_halo,$(3)) > $(BUILD)/$(3)/logs/own_fill.log 2>&1 \
	  || { tail -30 $(BUILD)/$(3)/logs/own_fill.log; exit 1; }
endef

define finish_rules
$(BUILD)/$(1)/4_scan.stamp: FORCE $(BUILD)/$(1)/3_place.odb $(SCAN_INPUTS_$(1))
	$$(call stamp,,$(BUILD)/$(1)/3_place.odb flow/scan.tcl flow/spares.tcl $(call settings,$(1)) $(SCAN_INPUTS_$(1)) $(LAYOUT_INPUTS_$(1)))

$(BUILD)/$(1)/4_scan.odb: $(BUILD)/$(1)/4_scan.stamp
	$$(call run_layout,$(1),flow/scan.tcl,4_scan)

$(BUILD)/$(1)/scan_chains.txt: $(BUILD)/$(1)/4_scan.odb

$(BUILD)/$(1)/5_cts.stamp: FORCE $(BUILD)/$(1)/4_scan.odb
	$$(call stamp,,$(BUILD)/$(1)/4_scan.odb flow/cts.tcl $(call mode_files,$(1)) $(call settings,$(1)) $(LAYOUT_INPUTS_$(1)))

$(BUILD)/$(1)/5_cts.odb: $(BUILD)/$(1)/5_cts.stamp
	$$(call run_layout,$(1),flow/cts.tcl,5_cts)

$(BUILD)/$(1)/6_route.stamp: FORCE $(BUILD)/$(1)/5_cts.odb
	$$(call stamp,,$(BUILD)/$(1)/5_cts.odb flow/route.tcl $(call mode_files,$(1)) $(call settings,$(1)) $(LAYOUT_INPUTS_$(1)))

$(BUILD)/$(1)/6_route.odb: $(BUILD)/$(1)/6_route.stamp
	$$(call run_layout,$(1),flow/route.tcl,6_route)

$(BUILD)/$(1)/7_finish.stamp: FORCE $(BUILD)/$(1)/6_route.odb
	$$(call stamp,,$(BUILD)/$(1)/6_route.odb flow/finish.tcl flow/extract.tcl $(call mode_files,$(1)) $(call settings,$(1)) $(LAYOUT_INPUTS_$(1)))

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/7_finish.stamp
	$$(call run_layout,$(1),flow/finish.tcl,7_finish)

$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v: $(BUILD)/$(1)/final.odb

$(BUILD)/$(1)/merged.gds: $(BUILD)/$(1)/final.odb flow/gds.py $(GDS_$(1))
	$(KLAYOUT) -zz -r flow/gds.py -rd def=$(BUILD)/$(1)/final.def -rd "lefs=$(TECH_LEF) $$(LEFS_$(1))" \
	  -rd "gds=$(GDS_$(1))" -rd "black_boxes=$(GDS_BLACKBOXES_$(1))" -rd layer_map=$(LAYER_MAP) -rd out=$$@ \
	  > $(BUILD)/$(1)/logs/gds.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/logs/gds.log; exit 1; }

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/merged.gds $(FINISH_SCRIPTS_$(1))
	$$(call finish_gds_$(1),$$<,$$@)

$(BUILD)/$(1)/final.png: $(BUILD)/$(1)/final.odb flow/picture.tcl
	PICTURE_STAGE=final LEVEL=$(1) QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(THREADS) -no_splash -exit flow/picture.tcl \
	  > $(BUILD)/$(1)/logs/picture_final.log 2>&1 || { tail -30 $(BUILD)/$(1)/logs/picture_final.log; exit 1; }

scan-$(1): $(BUILD)/$(1)/4_scan.odb
cts-$(1): $(BUILD)/$(1)/5_cts.odb
route-$(1): $(BUILD)/$(1)/6_route.odb
finish-$(1): $(BUILD)/$(1)/final.odb
gds-$(1): $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.png
endef

$(foreach level,$(LEVELS),$(eval $(call finish_rules,$(level))))

.PHONY: $(foreach level,$(LEVELS),scan-$(level) cts-$(level) route-$(level) finish-$(level) gds-$(level))

tool-versions:
	@$(TOOL_VERSIONS)

# DIE CORNER
# The south-west corner of the chip's GDS: seal ring, bond pad openings, I/O cells and the core ring.
CORNER_LAYERS = 1/0 8/0 9/0 39/0 126/0 134/0
.PHONY: corner-picture corner-picture-x4 corner-picture-patina corner-picture-patina_x4
corner-picture: corner-picture-patina
corner-picture-x4: corner-picture-patina_x4

corner-picture-patina corner-picture-patina_x4: corner-picture-%: $(BUILD)/%/final.gds
	$(PYTHON) flow/corner_picture.py $< $(BUILD)/$*/corner.png --window 0 0 460 460 \
	  --layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --show $(CORNER_LAYERS) --size 600

# Each bond pad opening's distance to the seal ring's Activ, which the kit recommends at 25 um or more
# for wedge bonding (Pad.dR). The extra-rule run reports only the openings under it.
.PHONY: pad-seal-patina pad-seal-patina_x4
pad-seal-patina pad-seal-patina_x4: pad-seal-%: $(BUILD)/%/final.gds
	$(PYTHON) flow/pad_seal_distance.py $<

# BOTH LEVELS TO GDS
# The top is placed on the lane's views, which come from the routed lane only when a new make reads the
# build folder, so each level runs in a make of its own.
.PHONY: layout layout-x4 views
layout:
	$(MAKE) gds-bf_lane
	$(MAKE) views-bf_lane
	$(MAKE) gds-patina
	$(MAKE) power-sources

layout-x4:
	$(MAKE) gds-bf_lane_x4
	$(MAKE) views-bf_lane_x4
	$(MAKE) gds-patina_x4
	$(MAKE) power-sources-x4

# POWER SOURCES
# The top's supply feed points in signoff/patina.sources.toml are written from its final DEF and committed
# with the layout. make layout writes them again after the top's GDS, and so does make power-sources.
.PHONY: power-sources power-sources-x4
power-sources: power-sources-patina
power-sources-x4: power-sources-patina_x4

power-sources-patina power-sources-patina_x4: power-sources-%: $(BUILD)/%/final.def
	$(OPENROAD) -python -no_splash -exit flow/power_sources.py --def $(BUILD)/$*/final.def \
	  --lef $(TECH_LEF) $(LEFS_$*) --out signoff/$*.sources.toml 2>&1 | grep -v '^\[INFO'

# HAND-OFF VIEWS
# make views copies from a complete build folder and rebuilds nothing, so it follows make signoff. The
# parasitics are those that each level's whole sign-off run extracted, one corner at a time with that corner's
# RC, so both runs must exist and be of the GDS in BUILD, which their reports name by its hash. Each corner's
# lane Liberty comes from a session that loaded that corner alone. Next to the committed SDCs, which source the
# sign-off command's helper, each mode's SDC goes out as sign-off's timer wrote it at the slow corner.
HANDOFF = $(BUILD)/handoff
VIEW_CORNERS = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
VIEW_MODES = func shift
view_corner = $(word 1,$(subst :, ,$(1)))
signoff_corner = $(word 2,$(subst :, ,$(1)))

define check_signoff_run
	@for file in $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.v $(SIGNOFF_OUT_$(1))/report.json \
	  $(foreach corner,$(VIEW_CORNERS),$(SIGNOFF_OUT_$(1))/parasitics/$(call signoff_corner,$(corner)).spef); do \
	  test -f $$file || { echo "views: $$file is missing, so no whole sign-off run has been made in $(BUILD)"; exit 1; }; \
	done
	@grep -q "$$(sha256sum < $(BUILD)/$(1)/final.gds | cut -c1-64)" $(SIGNOFF_OUT_$(1))/report.json \
	  || { echo "views: the sign-off run in $(SIGNOFF_OUT_$(1)) is not of $(BUILD)/$(1)/final.gds"; exit 1; }
endef

# A product's views go to a folder of their own, so that no view of one product stands beside the other's.
HANDOFF_X4 = $(BUILD)/handoff_x4

define handoff_views
	$(call check_signoff_run,$(2))
	$(call check_signoff_run,$(1))
	rm -rf $(3)
	mkdir -p $(3)
	cp $(BUILD)/$(1)/final.gds $(3)/$(1).gds
	cp $(BUILD)/$(2)/final.gds $(3)/$(2).gds
	cp $(BUILD)/$(2)/$(2).lef $(VIEWS)/temp_sensor.lef $(VIEWS)/temp_sensor_model.sv $(BUILD)/$(1)/$(1)_pads.csv $(3)/
	cp $(BUILD)/$(1)/final.v $(3)/$(1).v
	cp $(BUILD)/$(2)/final.v $(3)/$(2).v
	$(foreach mode,$(VIEW_MODES),cp constraints/$(1)_$(mode).sdc $(3)/ && \
	  cp $(SIGNOFF_OUT_$(1))/timing/$(mode)/slow_1p08V_125C/effective.sdc $(3)/$(1)_$(mode)_effective.sdc && \
	  cp constraints/$(2)_$(mode).sdc $(3)/ && \
	  cp $(SIGNOFF_OUT_$(2))/timing/$(mode)/slow_1p08V_125C/effective.sdc $(3)/$(2)_$(mode)_effective.sdc &&) true
	$(foreach corner,$(VIEW_CORNERS),cp $(BUILD)/$(2)/$(2)_$(call view_corner,$(corner)).lib \
	  $(VIEWS)/temp_sensor_$(call view_corner,$(corner)).lib $(3)/ &&) true
	$(foreach corner,$(VIEW_CORNERS),cp $(SIGNOFF_OUT_$(1))/parasitics/$(call signoff_corner,$(corner)).spef \
	  $(3)/$(1)_$(call view_corner,$(corner)).spef && \
	  cp $(SIGNOFF_OUT_$(2))/parasitics/$(call signoff_corner,$(corner)).spef \
	  $(3)/$(2)_$(call view_corner,$(corner)).spef &&) true
endef

.PHONY: views views-x4
views: pad-list-patina
	$(call handoff_views,patina,bf_lane,$(HANDOFF))

views-x4: pad-list-patina_x4
	$(call handoff_views,patina_x4,bf_lane_x4,$(HANDOFF_X4))

# CLOCK TREES
# Each level's tree at the slow and fast corners in both modes, in a session of its own, on the parasitics of
# its whole sign-off run. The reports go to the level's reports folder.
TREE_CORNERS = slow:slow_1p08V_125C fast:fast_1p32V_m40C
TREE_MODES = func shift

.PHONY: clock-tree clock-tree-two-lane clock-tree-x4 $(foreach level,$(LEVELS),clock-tree-$(level))
clock-tree: clock-tree-two-lane clock-tree-x4
clock-tree-two-lane: $(foreach level,$(RELEASED_LEVELS),clock-tree-$(level))
clock-tree-x4: $(foreach level,$(X4_LEVELS),clock-tree-$(level))

$(foreach level,$(LEVELS),clock-tree-$(level)): clock-tree-%:
	@for file in $(BUILD)/$*/final.odb $(foreach corner,$(TREE_CORNERS),$(SIGNOFF_OUT_$*)/parasitics/$(call signoff_corner,$(corner)).spef); do \
	  test -f $$file || { echo "clock-tree: $$file is missing, so no whole sign-off run has been made in $(BUILD)"; exit 1; }; \
	done
	@$(foreach mode,$(TREE_MODES),$(foreach corner,$(TREE_CORNERS),echo "clock tree $* $(mode) $(call view_corner,$(corner))" && \
	  LEVEL=$* MODE=$(mode) CORNER=$(call view_corner,$(corner)) \
	  SPEF=$(SIGNOFF_OUT_$*)/parasitics/$(call signoff_corner,$(corner)).spef $(LAYOUT) flow/clock_tree_report.tcl \
	  > $(BUILD)/$*/logs/clock_tree_$(mode)_$(call view_corner,$(corner)).log 2>&1 \
	  || { tail -5 $(BUILD)/$*/logs/clock_tree_$(mode)_$(call view_corner,$(corner)).log; exit 1; } &&)) true

# SYNCHRONIZER PLACEMENT
# Where each top's reset synchronizers' stages stand in its final DEF, and how far the in_clk one is from the input
# port's registers.
.PHONY: sync-report
sync-report:
	@for level in patina patina_x4; do \
	  test -f $(BUILD)/$$level/final.def || { echo "sync-report: $(BUILD)/$$level/final.def is missing"; exit 1; }; \
	  echo "$$level"; $(PYTHON) flow/sync_report.py $(BUILD)/$$level/final.def || exit 1; \
	done

# PAD LIST
# Written from the top's final DEF and checked against the pinout of the interface document, and written only
# when the two agree. The top's sign-off run holds the committed copy in views/ equal to it, so it is built
# before that run.
PINOUT ?= doc/interface.rst

.PHONY: pad-list pad-list-patina pad-list-patina_x4
pad-list: pad-list-patina

pad-list-patina pad-list-patina_x4: pad-list-%:
	@test -f $(BUILD)/$*/final.def || { echo "pad-list: $(BUILD)/$*/final.def is missing, run the layout first"; exit 1; }
	@rm -f $(BUILD)/$*/$*_pads.csv
	$(OPENROAD) -python -no_splash -exit flow/pad_list.py --def $(BUILD)/$*/final.def --lef $(TECH_LEF) $(LEFS_$*) \
	  --pinout $(PINOUT) --out $(BUILD)/$*/$*_pads.csv 2>&1 | grep -v '^\[INFO'

signoff-patina: pad-list-patina
signoff-patina_x4: pad-list-patina_x4

# EQUIVALENCE
# The placed netlist against the RTL, with scan held off.
LIBS_EQUIV_bf_lane = $(STDCELL_SLOW) $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: equiv-bf_lane equiv-bf_lane_x4
equiv-bf_lane equiv-bf_lane_x4: equiv-%: $(BUILD)/%/3_place.odb
	THREADS=$(THREADS) $(EQUIVALENCE) $(DESIGN_$*) $(BUILD)/$*/3_place.v $(BUILD)/$*/stages \
	  $(BUILD)/$*/equiv $(LIBS_EQUIV_bf_lane)

# FLOORPLAN AND SCAN TARGETS
LEFS_bf_lane = $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
LEFS_patina = $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
  $(KIT)/sg13g2_io/lef/sg13g2_io.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
  $(VIEWS)/temp_sensor.lef $(BUILD)/bf_lane/bf_lane.lef
LEFS_bf_lane_x4 = $(LEFS_bf_lane)
LEFS_patina_x4 = $(filter-out $(BUILD)/bf_lane/bf_lane.lef,$(LEFS_patina)) $(BUILD)/bf_lane_x4/bf_lane_x4.lef

.PHONY: targets-bf_lane targets-patina targets-bf_lane_x4 targets-patina_x4
# The targets read the scanned layout, which holds the chains and the spare cells, and judge utilization at
# placement, where its target is set.
targets-bf_lane targets-bf_lane_x4: targets-%: $(BUILD)/%/4_scan.odb
	$(PYTHON) flow/check_targets.py $* $(BUILD)/$*/4_scan.def --settings $(call settings,$*) --lef $(LEFS_$*) \
	  --chains $(BUILD)/$*/scan_chains.txt

targets-patina targets-patina_x4: targets-%: $(BUILD)/%/4_scan.odb
	$(PYTHON) flow/check_targets.py $* $(BUILD)/$*/4_scan.def --settings $(call settings,$*) --lef $(LEFS_$*) \
	  $(LEFS_$(LANE_$*)) --block $(LANE_$*)=$(BUILD)/$(LANE_$*)/3_place.def --placement $(BUILD)/$*/3_place.def \
	  --chains $(BUILD)/$*/scan_chains.txt

# GATE-LEVEL CHECKS
# Scan shift and reset simulations and flat timing of the final netlists in BUILD, which these targets only read.
GATE_WORK ?= $(BUILD)/gate
SRAM_MODELS = $(KIT)/sg13g2_sram/verilog
GATE_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_io/verilog/sg13g2_io.v checks/gate/bondpad_70x70.v $(VIEWS)/temp_sensor_model.sv \
  $(SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: scan-sim xprop-sim flat-timing lane-gate-sim lane-gate-sim-x4 lane-gate-sim-bf_lane lane-gate-sim-bf_lane_x4
# Each lane's own bench on the lane's final netlist, at every lane id of its product. Its last line must be
# BENCH PASS.
LANE_GATE_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
LANE_IDS_bf_lane = 0 1
LANE_IDS_bf_lane_x4 = 0 1 2 3
PACKAGE_bf_lane = rtl/patina_pkg.sv
PACKAGE_bf_lane_x4 = rtl/patina_x4_pkg.sv

lane-gate-sim: lane-gate-sim-bf_lane
lane-gate-sim-x4: lane-gate-sim-bf_lane_x4

lane-gate-sim-bf_lane lane-gate-sim-bf_lane_x4: lane-gate-sim-%:
	@mkdir -p $(GATE_WORK)
	@failed=0; \
	for lane in $(LANE_IDS_$*); do \
	  log=$(GATE_WORK)/$*_tb_lane$$lane.log; \
	  $(SIMULATE_GATE) $*_tb $(LANE_GATE_MODELS) $(PACKAGE_$*) $(BUILD)/$*/final.v tb/$*_tb.sv \
	    +lane=$$lane +seed=$$((lane + 1)) > $$log 2>&1 || failed=1; \
	  if [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then echo "PASS  $*_tb +lane=$$lane on $(BUILD)/$*/final.v"; \
	  else failed=1; echo "FAIL  $*_tb +lane=$$lane on $(BUILD)/$*/final.v"; tail -5 $$log; fi; \
	done; \
	exit $$failed

scan-sim:
	SIMULATE_GATE="$(SIMULATE_GATE)" $(PYTHON) checks/gate/scan_sim.py --build $(BUILD) --work $(GATE_WORK) \
	  --levels bf_lane patina --models $(GATE_MODELS)

xprop-sim:
	SIMULATE_GATE="$(SIMULATE_GATE)" $(PYTHON) checks/gate/xprop_sim.py --build $(BUILD) --work $(GATE_WORK) \
	  --models $(GATE_MODELS)

# Flat timing reads the parasitics that each level's whole sign-off run extracted, so it follows those runs.
flat-timing:
	LAYOUT="$(LAYOUT)" $(PYTHON) checks/gate/flat_timing.py --build $(BUILD) --work $(GATE_WORK)/flat \
	  --signoff-top $(SIGNOFF_OUT_patina) --signoff-lane $(SIGNOFF_OUT_bf_lane)

.PHONY: scan-sim-x4 xprop-sim-x4 flat-timing-x4
scan-sim-x4:
	SIMULATE_GATE="$(SIMULATE_GATE)" $(PYTHON) checks/gate/scan_sim.py --build $(BUILD) --work $(GATE_WORK) \
	  --levels bf_lane_x4 patina_x4 --models $(GATE_MODELS)

xprop-sim-x4:
	SIMULATE_GATE="$(SIMULATE_GATE)" $(PYTHON) checks/gate/xprop_sim.py --build $(BUILD) --work $(GATE_WORK) \
	  --top patina_x4 --models $(GATE_MODELS)

flat-timing-x4:
	LAYOUT="$(LAYOUT)" $(PYTHON) checks/gate/flat_timing.py --build $(BUILD) --work $(GATE_WORK)/flat_x4 \
	  --top patina_x4 --lane bf_lane_x4 --lanes 4 \
	  --signoff-top $(SIGNOFF_OUT_patina_x4) --signoff-lane $(SIGNOFF_OUT_bf_lane_x4)

# CONTINUOUS INTEGRATION
# Every step runs, and the last line counts them, so one failure does not hide another.
CI_STEPS = model-check sensor-model-check sim-function-bf_lane sim-function-patina place-bf_lane equiv-bf_lane early-bf_lane targets-bf_lane \
  place-patina early-patina targets-patina \
  sim-function-bf_lane_x4 sim-function-patina_x4 place-bf_lane_x4 equiv-bf_lane_x4 early-bf_lane_x4 targets-bf_lane_x4 \
  place-patina_x4 early-patina_x4 targets-patina_x4 bound-checks
SIGNOFF_JOBS ?= 8
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci model-check sim-function-bf_lane sim-function-patina early-bf_lane early-patina
.PHONY: sim-function-bf_lane_x4 sim-function-patina_x4 early-bf_lane_x4 early-patina_x4
ci:
	@mkdir -p $(BUILD)/ci; passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(BUILD)/ci/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "PASS  $$step ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$step ($$(( $$(date +%s) - start )) s)"; tail -40 $(BUILD)/ci/$$step.log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

model-check:
	$(PYTHON) -m unittest model/test_model.py
	$(PYTHON) model/make_vectors.py --check

sim-function-bf_lane sim-function-patina sim-function-bf_lane_x4 sim-function-patina_x4: sim-function-%:
	signoff run signoff/$*.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$*.function

# BOUND ASSERTIONS
# Each chip's runs with the assertions that tb/ binds into its units (the surviving mutants' conditions, and the
# refill-restart flag's set term against the generator's restart), in a scratch copy of the bench.
.PHONY: bound-checks bound-checks-patina bound-checks-patina_x4
bound-checks: bound-checks-patina bound-checks-patina_x4
bound-checks-patina bound-checks-patina_x4: bound-checks-%:
	BOUND_JOBS=$(SIGNOFF_JOBS) checks/bound_checks.sh $* $(BUILD)/bound/$*

# SENSOR MODEL
# The model judges a rising start at the edge that samples it. An on-time launch and one made while the clock is
# held low must pass, and a late launch must be reported.
SENSOR_LAUNCHES = on_time:pass late:fail held:pass

.PHONY: sensor-model-check
sensor-model-check:
	@mkdir -p $(BUILD)/sensor_model
	@failed=0; \
	for case in $(SENSOR_LAUNCHES); do \
	  launch=$${case%:*}; expected=$${case#*:}; log=$(BUILD)/sensor_model/$$launch.log; \
	  $(SIMULATE_GATE) sensor_model_tb checks/sensor_model_tb.sv $(VIEWS)/temp_sensor_model.sv \
	    +launch=$$launch > $$log 2>&1; status=$$?; \
	  if grep -q "outside its launch window" $$log; then seen=fail; \
	  elif [ $$status -eq 0 ] && grep -q "^SENSOR MODEL DONE" $$log; then seen=pass; \
	  else seen=error; fi; \
	  if [ $$seen = $$expected ]; then echo "PASS  sensor model, $$launch launch: $$seen as expected"; \
	  else failed=1; echo "FAIL  sensor model, $$launch launch: $$seen, expected $$expected"; tail -5 $$log; fi; \
	done; \
	exit $$failed

# REFILL-RESTART FLAG MUTANTS
# The sign-off mutants check draws from the whole chip and seldom lands in the flag's few gates, so each patch in
# checks/flag_mutants goes onto the RTL in a scratch tree, and the bench must catch every one but those that
# checks/flag_mutants/equivalent.txt lists with their reasons. The bench first runs without a mutant.
FLAG_MUTANT_JOBS ?= 4

.PHONY: flag-mutants flag-mutants-patina flag-mutants-patina_x4
flag-mutants: flag-mutants-patina flag-mutants-patina_x4

flag-mutants-patina flag-mutants-patina_x4: flag-mutants-%:
	checks/flag_mutants/run.sh $* $(abspath $(BUILD))/flag_mutants/$* $(FLAG_MUTANT_JOBS)

early-bf_lane early-bf_lane_x4: early-%: $(BUILD)/%/3_place.odb
	signoff run signoff/$*.toml --early $(BUILD)/$*/3_place.def -D build=$(BUILD) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$*.early

early-patina early-patina_x4: early-%: $(BUILD)/%/synth.v
	signoff run signoff/$*.toml --early $(BUILD)/$*/synth.v -D build=$(BUILD) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$*.early

# OWN CHECKS
# What the sign-off command does not judge, read from each level's final layout and from the power-grid
# solutions of its whole sign-off run. Every script runs, and the target fails if any of them failed.
SIGNOFF_OUT_bf_lane ?= $(BUILD)/signoff/bf_lane
SIGNOFF_OUT_patina ?= $(BUILD)/signoff/patina
SIGNOFF_OUT_bf_lane_x4 ?= $(BUILD)/signoff/bf_lane_x4
SIGNOFF_OUT_patina_x4 ?= $(BUILD)/signoff/patina_x4
# The utilization target, in percent, which the core was sized to at the RTL freeze.
UTILIZATION_TARGET ?= 52

.PHONY: checks checks-bf_lane checks-patina
checks:
	@failed=0; \
	$(MAKE) --no-print-directory checks-bf_lane || failed=1; \
	$(MAKE) --no-print-directory checks-patina || failed=1; \
	exit $$failed

LANE_INSTANCES_patina = u_lane0 u_lane1
LANE_INSTANCES_patina_x4 = u_lane0 u_lane1 u_lane2 u_lane3

checks-bf_lane checks-bf_lane_x4: checks-%:
	@failed=0; \
	$(OPENROAD) -python -no_splash -exit checks/current_density.py --def $(BUILD)/$*/final.def \
	  --lef $(TECH_LEF) $(LEFS_$*) --ir $(SIGNOFF_OUT_$*)/ir 2>&1 | grep -v '^\[INFO' || failed=1; \
	$(PYTHON) checks/topmetal2_spacing.py $(BUILD)/$*/final.gds --may-be-empty || failed=1; \
	exit $$failed

checks-patina checks-patina_x4: checks-%:
	@failed=0; lane=$(LANE_$*); \
	$(OPENROAD) -python -no_splash -exit checks/current_density.py --def $(BUILD)/$*/final.def \
	  --lef $(TECH_LEF) $(LEFS_$*) --ir $(SIGNOFF_OUT_$*)/ir 2>&1 | grep -v '^\[INFO' || failed=1; \
	$(PYTHON) checks/topmetal2_spacing.py $(BUILD)/$*/final.gds || failed=1; \
	$(PYTHON) checks/lane_gds.py --chip $(BUILD)/$*/final.gds --lane $(BUILD)/$$lane/final.gds \
	  --instances $(LANE_INSTANCES_$*) || failed=1; \
	$(PYTHON) checks/ir_levels.py --top $(SIGNOFF_OUT_$*) --block $(SIGNOFF_OUT_$(LANE_$*)) \
	  --top-def $(BUILD)/$*/final.def --master $$lane || failed=1; \
	$(PYTHON) checks/utilization.py --def $(BUILD)/$*/final.def --block $$lane=$(BUILD)/$$lane/final.def \
	  --lef $(TECH_LEF) $(LEFS_$*) $(LEFS_$(LANE_$*)) $(if $(UTILIZATION_TARGET),--target $(UTILIZATION_TARGET)) || failed=1; \
	$(PYTHON) checks/sensor_keepout.py --def $(BUILD)/$*/final.def --gds $(BUILD)/$*/final.gds \
	  --lef $(TECH_LEF) $(LEFS_$*) --layer-map $(LAYER_MAP) || failed=1; \
	$(OPENROAD) -python -no_splash -exit checks/sensor_supply.py --def $(BUILD)/$*/final.def \
	  --lef $(TECH_LEF) $(LEFS_$*) 2>&1 | grep -v '^\[INFO' || failed=1; \
	exit $$failed

.PHONY: checks-x4 checks-bf_lane_x4 checks-patina_x4
checks-x4:
	@failed=0; \
	$(MAKE) --no-print-directory checks-bf_lane_x4 || failed=1; \
	$(MAKE) --no-print-directory checks-patina_x4 || failed=1; \
	exit $$failed

# THE KIT'S EXTRA DRC RULES AT THE TOP
# Whole runs leave the extra rules out at the top, as a release over 10,000 cells does. This runs the DRC check
# alone with them, from a copy of the configuration that turns them on, on the GDS in BUILD. Alone on the
# machine a top takes 33 to 37 minutes on four cores and under 4 GB a job; beside other runs it took up to 3.6
# hours. Run one top at a time.
.PHONY: drc-extra-patina drc-extra-patina_x4
drc-extra-patina drc-extra-patina_x4: drc-extra-%: $(BUILD)/%/final.gds
	sed -e 's/^extra_rules = false$$/extra_rules = true/' signoff/$*.toml > $(BUILD)/$*_extra.toml
	grep -q '^extra_rules = true$$' $(BUILD)/$*_extra.toml
	signoff run $(BUILD)/$*_extra.toml -D build=$(BUILD) --only drc -j 4 --out $(BUILD)/signoff/$*.extra

# SIGN-OFF
# make signoff builds both products to GDS and signs off every level, one sign-off run at a time, each lane before
# its top, because the top's run needs the lane's. Both products are laid out side by side. Our own scripts only
# read what the runs before them wrote, so each group runs beside the next sign-off run, with its log in
# $(BUILD)/steps. The last line gives the verdict of the whole repository, and every step runs, so one failure
# does not hide another. signoff-two-lane and signoff-x4 do the same for one product.
STEPS_LOG = $(BUILD)/steps
own_steps = $(subst $(space),+,$(strip $(1)))
space := $(subst ,, )
# Steps that need only the sources start at once, in the background.
EARLY_STEPS_TWO_LANE = bound-checks-patina flag-mutants-patina
EARLY_STEPS_X4 = bound-checks-patina_x4 flag-mutants-patina_x4
SIGNOFF_PLAN_TWO_LANE = signoff-bf_lane \
  signoff-patina+$(call own_steps,checks scan-sim xprop-sim lane-gate-sim flat-timing)
SIGNOFF_PLAN_X4 = signoff-bf_lane_x4 \
  signoff-patina_x4+$(call own_steps,checks-x4 scan-sim-x4 xprop-sim-x4 lane-gate-sim-x4 flat-timing-x4)

.PHONY: signoff signoff-two-lane signoff-x4 signoff-bf_lane signoff-patina signoff-bf_lane_x4 signoff-patina_x4
# The sensor's synthesis view is made once here, since both products read it.
signoff:
	$(MAKE) --no-print-directory $(BUILD)/views/temp_sensor_slow_synth.lib
	$(MAKE) --no-print-directory -j 2 layout layout-x4
	STEPS_LOG=$(STEPS_LOG) flow/signoff_order.sh "bound-checks flag-mutants" $(SIGNOFF_PLAN_TWO_LANE) $(SIGNOFF_PLAN_X4)

signoff-two-lane:
	$(MAKE) --no-print-directory layout
	STEPS_LOG=$(STEPS_LOG) flow/signoff_order.sh "$(EARLY_STEPS_TWO_LANE)" $(SIGNOFF_PLAN_TWO_LANE)

signoff-x4:
	$(MAKE) --no-print-directory layout-x4
	STEPS_LOG=$(STEPS_LOG) flow/signoff_order.sh "$(EARLY_STEPS_X4)" $(SIGNOFF_PLAN_X4)

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff-bf_lane signoff-patina signoff-bf_lane_x4 signoff-patina_x4: signoff-%:
	signoff run signoff/$*.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT_$*)
