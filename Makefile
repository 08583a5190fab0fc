# ----------------------------------------------------------------------
# Makefile
# Synthesis and layout of Fumaria-SDC by revision
# ----------------------------------------------------------------------

THREADS   ?= 6
BUILD_DIR ?= build
REV       ?= reva
TOP       := fumaria_sdc

# placed netlist for the equivalence check
EQ_LAYOUT_NETLIST ?= $(BUILD_DIR)/$(REV)/$(TOP)_placed.v

include tools/tools.mk

.PHONY: all synth layout floorplan pins scan grid place stitch detail \
        check_floorplan picture early ci clean_layout FORCE

all: layout

synth: $(SYNTH_NETLIST)

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

SETTINGS       := flow/$(REV).mk
SETTINGS_FILES := $(sort flow/reva.mk $(SETTINGS))
include $(SETTINGS)

SETTING_NAMES  := $(sort $(shell sed -n 's/^\([A-Z0-9_]*\) *[:?]*=.*/\1/p' $(SETTINGS_FILES)))
SETTING_VALUES := $(foreach name,$(SETTING_NAMES),$(name)=$($(name)))

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS  := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
NETLIST      ?= $(SYNTH_NETLIST)
SDC          ?= constraints/fumaria_sdc_func.sdc
SCRIPTS_DIR  := scripts
REV_DIR      := $(BUILD_DIR)/$(REV)

export $(SETTING_NAMES)
export TOP THREADS PLATFORM_DIR SRAM_DIR SRAM_MACROS NETLIST SDC SCRIPTS_DIR REV REV_DIR SETTINGS

# ----------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------

# A stage runs again only when the content of its inputs or the settings
# change: its signature file is rewritten only then.
COMMON_INPUTS := flow/common.tcl $(SETTINGS_FILES) $(SDC)
GEOMETRY      := scripts/layout_settings.py scripts/floorplan_geometry.py

1_floorplan_INPUTS := $(NETLIST) flow/floorplan.tcl scripts/place_macros.py $(GEOMETRY)
2_pins_INPUTS      := $(REV_DIR)/1_floorplan.odb flow/pins.tcl scripts/place_pins.py $(GEOMETRY)
3_scan_INPUTS      := $(REV_DIR)/2_pins.odb flow/scan.tcl
4_grid_INPUTS      := $(REV_DIR)/3_scan.odb flow/grid.tcl
5_place_INPUTS     := $(REV_DIR)/4_grid.odb flow/place.tcl
6_stitch_INPUTS    := $(REV_DIR)/5_place.odb flow/stitch.tcl
7_detail_INPUTS    := $(REV_DIR)/6_stitch.odb flow/detail.tcl

define stage
$(REV_DIR)/$(1).sig: $$($(1)_INPUTS) $(COMMON_INPUTS) FORCE
	@mkdir -p $$(@D)/logs
	@{ md5sum $$($(1)_INPUTS) $(COMMON_INPUTS); echo '$(SETTING_VALUES)'; } >$$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi

$(REV_DIR)/$(1).odb: $(REV_DIR)/$(1).sig
	@rm -f $$@
	@echo "layout $(REV) $(1)"
	@start=$$$$(date +%s); \
	$(PNR_RUN) flow/$(2).tcl >$(REV_DIR)/logs/$(1).log 2>&1 || { tail -n 40 $(REV_DIR)/logs/$(1).log; exit 1; }; \
	echo "layout $(REV) $(1): $$$$(( $$$$(date +%s) - start )) s" | tee $(REV_DIR)/logs/$(1).time

$(2): $(REV_DIR)/$(1).odb
endef

$(eval $(call stage,1_floorplan,floorplan))
$(eval $(call stage,2_pins,pins))
$(eval $(call stage,3_scan,scan))
$(eval $(call stage,4_grid,grid))
$(eval $(call stage,5_place,place))
$(eval $(call stage,6_stitch,stitch))
$(eval $(call stage,7_detail,detail))

layout: detail

$(REV_DIR)/7_detail.def $(EQ_LAYOUT_NETLIST): $(REV_DIR)/7_detail.odb

# ----------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------

check_floorplan: $(REV_DIR)/7_detail.odb
	python3 scripts/check_floorplan.py --settings $(SETTINGS) --def $(REV_DIR)/7_detail.def \
	    --lef-dir $(SRAM_DIR)/lef --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    $(if $(PIN_REFERENCE),--pins-of $(BUILD_DIR)/$(PIN_REFERENCE)/7_detail.def)

picture: $(REV_DIR)/7_detail.odb
	QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit flow/picture.tcl \
	    >$(REV_DIR)/logs/picture.log 2>&1 || { tail -n 20 $(REV_DIR)/logs/picture.log; exit 1; }

early: $(REV_DIR)/7_detail.odb
	signoff run $(SIGNOFF_CONFIG) --early $(REV_DIR)/7_detail.def

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench
	$(MAKE) layout
	$(MAKE) check_floorplan
	$(MAKE) early

clean_layout:
	rm -rf $(REV_DIR)

# ----------------------------------------------------------------------
# Scan shift and reset checks
# ----------------------------------------------------------------------

SCAN_NETLIST  ?= $(EQ_LAYOUT_NETLIST)
SCAN_BREAK    ?=
XPROP_NETLIST ?=
XPROP_BREAK   ?=

.PHONY: check_scan check_xprop

check_scan: $(SCAN_NETLIST)
	python3 scripts/check_scan.py --netlist $(SCAN_NETLIST) --stitch-report $(REV_DIR)/stitch/chains.txt \
	    --simulator '$(SIM_CELLS_RUN)' --out $(BUILD_DIR)/scan $(if $(SCAN_BREAK),--break $(SCAN_BREAK))

check_xprop:
	python3 scripts/check_xprop.py --simulator '$(SIM_CELLS_RUN)' --out $(BUILD_DIR)/xprop \
	    $(if $(XPROP_NETLIST),--netlist $(XPROP_NETLIST)) $(if $(XPROP_BREAK),--break $(XPROP_BREAK))
