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
STDCELL_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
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
  $(BUILD)/bf_lane/bf_lane.lef $(BUILD)/bf_lane/bf_lane_slow.lib $(BUILD)/bf_lane/bf_lane_fast.lib

LEVELS := bf_lane patina
rtl_files = $(shell $(PYTHON) flow/design_files.py $(DESIGN_$(1)) files)
include_dirs = $(shell $(PYTHON) flow/design_files.py $(DESIGN_$(1)) inc)
settings = flow/settings/common.tcl flow/settings/$(1).tcl flow/corners.tcl

.PHONY: all FORCE $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) pdn-$(level) place-$(level) picture-$(level)) views-bf_lane tool-versions
all: place-patina picture-bf_lane picture-patina

# INPUT STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so a stage reruns on a change of content and not of time.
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
	SYNTH_SDC=$(SDC_$(1)) SYNTH_SDC_DIR=/opt/signoff SYNTH_REPORTS=$(BUILD)/$(1)/reports \
	SYNTH_STAGES=$(BUILD)/$(1)/stages SYNTH_NETLIST=$$@ $(SYNTHESIZE) > $(BUILD)/$(1)/logs/synth.log 2>&1 || { tail -30 $(BUILD)/$(1)/logs/synth.log; exit 1; }
	cp $(SDC_$(1)) $(BUILD)/$(1)/synth.sdc
	grep -v '^ *set_driving_cell' $(SDC_$(1)) > $(BUILD)/$(1)/views.sdc

synth-$(1): $(BUILD)/$(1)/synth.v

# FLOORPLAN
$(BUILD)/$(1)/1_floorplan.stamp: FORCE $(BUILD)/$(1)/synth.v $(LAYOUT_INPUTS_$(1))
	$$(call stamp,,$(BUILD)/$(1)/synth.v $(BUILD)/$(1)/synth.sdc flow/floorplan.tcl flow/floorplan/$(1).tcl $(call settings,$(1)) $(LAYOUT_INPUTS_$(1)))

$(BUILD)/$(1)/1_floorplan.odb: $(BUILD)/$(1)/1_floorplan.stamp $(BUILD)/$(1)/synth.v
	$$(call run_layout,$(1),flow/floorplan.tcl,1_floorplan)

floorplan-$(1): $(BUILD)/$(1)/1_floorplan.odb

# POWER GRID
$(BUILD)/$(1)/2_pdn.stamp: FORCE $(BUILD)/$(1)/1_floorplan.odb
	$$(call stamp,,$(BUILD)/$(1)/1_floorplan.odb flow/pdn.tcl flow/pdn/$(1).tcl $(call settings,$(1)))

$(BUILD)/$(1)/2_pdn.odb: $(BUILD)/$(1)/2_pdn.stamp $(BUILD)/$(1)/1_floorplan.odb
	$$(call run_layout,$(1),flow/pdn.tcl,2_pdn)

pdn-$(1): $(BUILD)/$(1)/2_pdn.odb

# GLOBAL PLACEMENT
$(BUILD)/$(1)/3_place.stamp: FORCE $(BUILD)/$(1)/2_pdn.odb
	$$(call stamp,,$(BUILD)/$(1)/2_pdn.odb flow/place.tcl $(call settings,$(1)))

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/3_place.stamp $(BUILD)/$(1)/2_pdn.odb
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
# Each corner's timing view comes from a session that has only that corner loaded.
$(BUILD)/bf_lane/views.stamp: FORCE $(BUILD)/bf_lane/3_place.odb
	$(call stamp,,$(BUILD)/bf_lane/3_place.odb $(BUILD)/bf_lane/views.sdc flow/abstract.tcl $(call settings,bf_lane))

$(BUILD)/bf_lane/bf_lane.lef: $(BUILD)/bf_lane/views.stamp $(BUILD)/bf_lane/3_place.odb
	for corner in slow fast typ; do \
	  CORNER=$$corner LEVEL=bf_lane $(LAYOUT) flow/abstract.tcl > $(BUILD)/bf_lane/logs/views_$$corner.log 2>&1 \
	    || { tail -30 $(BUILD)/bf_lane/logs/views_$$corner.log; exit 1; }; \
	done

$(BUILD)/bf_lane/bf_lane_slow.lib $(BUILD)/bf_lane/bf_lane_fast.lib: $(BUILD)/bf_lane/bf_lane.lef

views-bf_lane: $(BUILD)/bf_lane/bf_lane.lef

tool-versions:
	@$(TOOL_VERSIONS)

# EQUIVALENCE
# The placed netlist against the RTL, with scan held off.
LIBS_EQUIV_bf_lane = $(STDCELL_SLOW) $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: equiv-bf_lane
equiv-bf_lane: $(BUILD)/bf_lane/3_place.odb
	THREADS=$(THREADS) $(EQUIVALENCE) $(DESIGN_bf_lane) $(BUILD)/bf_lane/3_place.v $(BUILD)/bf_lane/stages \
	  $(BUILD)/bf_lane/equiv $(LIBS_EQUIV_bf_lane)

# FLOORPLAN AND SCAN TARGETS
LEFS_bf_lane = $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
LEFS_patina = $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
  $(KIT)/sg13g2_io/lef/sg13g2_io.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
  $(VIEWS)/temp_sensor.lef $(BUILD)/bf_lane/bf_lane.lef

.PHONY: targets-bf_lane targets-patina
targets-bf_lane: $(BUILD)/bf_lane/3_place.odb
	$(PYTHON) flow/check_targets.py bf_lane $(BUILD)/bf_lane/3_place.def --settings $(call settings,bf_lane) --lef $(LEFS_bf_lane)

targets-patina: $(BUILD)/patina/3_place.odb
	$(PYTHON) flow/check_targets.py patina $(BUILD)/patina/3_place.def --settings $(call settings,patina) --lef $(LEFS_patina)
