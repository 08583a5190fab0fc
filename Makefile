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
        cts groute route eco final gds handoff power_sources clock_report \
        check_floorplan picture routed_picture early eq_layout ci signoff check_floorplan_final clean_layout FORCE

all: gds handoff power_sources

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
8_cts_INPUTS       := $(REV_DIR)/7_detail.odb flow/cts.tcl flow/clock_report.tcl
9_groute_INPUTS    := $(REV_DIR)/8_cts.odb flow/groute.tcl flow/clock_report.tcl
10_route_INPUTS    := $(REV_DIR)/9_groute.odb flow/route.tcl flow/clock_report.tcl
11_eco_INPUTS      := $(REV_DIR)/10_route.odb flow/eco.tcl flow/clock_report.tcl
12_final_INPUTS    := $(REV_DIR)/11_eco.odb flow/final.tcl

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
$(eval $(call stage,8_cts,cts))
$(eval $(call stage,9_groute,groute))
$(eval $(call stage,10_route,route))
$(eval $(call stage,11_eco,eco))
$(eval $(call stage,12_final,final))

layout: detail

$(REV_DIR)/7_detail.def $(EQ_LAYOUT_NETLIST): $(REV_DIR)/7_detail.odb

# ----------------------------------------------------------------------
# GDS and hand-off views
# ----------------------------------------------------------------------

FINAL_DIR   := $(REV_DIR)/final
HANDOFF_DIR := $(REV_DIR)/handoff
STDCELL_GDS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds

GDS_LEFS    := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
               $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
GDS_CELLS   := $(STDCELL_GDS) $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

$(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).v $(REV_DIR)/12_final.spef: $(REV_DIR)/12_final.odb

$(FINAL_DIR)/$(TOP).gds: $(REV_DIR)/12_final.odb scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $(FINAL_DIR)/$(TOP).def --top $(TOP) --out $@ \
	    --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	    $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
	    >$(REV_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(REV_DIR)/logs/gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(REV_DIR)/logs/gds.log

gds: $(FINAL_DIR)/$(TOP).gds

# timing models of three corners, one session each, and both modes' constraints
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift
HANDOFF_VIEWS   := $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).spef \
                   $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib) \
                   $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc)

$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).spef: $(REV_DIR)/12_final.odb

$(HANDOFF_DIR)/$(TOP)_%.lib: $(REV_DIR)/12_final.odb flow/handoff.tcl $(SDC)
	HANDOFF_VIEW=liberty HANDOFF_CORNER=$* HANDOFF_MODE=func $(PNR_RUN) flow/handoff.tcl \
	    >$(REV_DIR)/logs/handoff_$*.log 2>&1 || { tail -n 20 $(REV_DIR)/logs/handoff_$*.log; exit 1; }

$(HANDOFF_DIR)/$(TOP)_%.sdc: $(REV_DIR)/12_final.odb flow/handoff.tcl constraints/$(TOP)_%.sdc
	HANDOFF_VIEW=sdc HANDOFF_CORNER=slow HANDOFF_MODE=$* $(PNR_RUN) flow/handoff.tcl \
	    >$(REV_DIR)/logs/handoff_$*.log 2>&1 || { tail -n 20 $(REV_DIR)/logs/handoff_$*.log; exit 1; }

handoff: $(HANDOFF_VIEWS)

# ----------------------------------------------------------------------
# Sign-off supply feed points
# ----------------------------------------------------------------------

POWER_SOURCES := signoff/$(TOP)_power_$(REV).toml

$(POWER_SOURCES): $(REV_DIR)/4_grid.odb scripts/power_sources.py
	python3 scripts/power_sources.py --feeds $(REV_DIR)/grid/feeds.txt --rev $(REV) \
	    --layer $(FEED_LAYER) --nets $(SUPPLY_NETS) --out $@
	signoff validate $(SIGNOFF_CONFIG)

power_sources: $(POWER_SOURCES)

# ----------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------

check_floorplan: $(REV_DIR)/7_detail.odb
	python3 scripts/check_floorplan.py --settings $(SETTINGS) --def $(REV_DIR)/7_detail.def --stage placed \
	    --lef-dir $(SRAM_DIR)/lef --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    $(if $(PIN_REFERENCE),--pins-of $(BUILD_DIR)/$(PIN_REFERENCE)/7_detail.def)

# the same targets held against the routed, filled design
check_floorplan_final: $(FINAL_DIR)/$(TOP).def
	python3 scripts/check_floorplan.py --settings $(SETTINGS) --def $(FINAL_DIR)/$(TOP).def \
	    --lef-dir $(SRAM_DIR)/lef --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    $(if $(PIN_REFERENCE),--pins-of $(BUILD_DIR)/$(PIN_REFERENCE)/final/$(TOP).def)

picture: $(REV_DIR)/7_detail.odb
	QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit flow/picture.tcl \
	    >$(REV_DIR)/logs/picture.log 2>&1 || { tail -n 20 $(REV_DIR)/logs/picture.log; exit 1; }

routed_picture: $(REV_DIR)/12_final.odb
	PICTURE_DEF=$(FINAL_DIR)/$(TOP).def PICTURE_NAME=routed QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -threads $(THREADS) -exit flow/picture.tcl \
	    >$(REV_DIR)/logs/routed_picture.log 2>&1 || { tail -n 20 $(REV_DIR)/logs/routed_picture.log; exit 1; }

# insertion delay, skew and SRAM clock advance of the last stage
clock_report: $(REV_DIR)/11_eco.odb
	CLOCK_REPORT_STAGE=11_eco $(STA_RUN) flow/clock_report.tcl \
	    >$(REV_DIR)/logs/clock_report.log 2>&1 || { tail -n 20 $(REV_DIR)/logs/clock_report.log; exit 1; }
	@cat $(REV_DIR)/reports/clock_11_eco.txt

early: $(REV_DIR)/7_detail.odb
	signoff run $(SIGNOFF_CONFIG) --early $(REV_DIR)/7_detail.def

# placed, scan-stitched netlist against the RTL
eq_layout: $(EQ_LAYOUT_JOB)
	$(EQ_RUN) $(EQ_LAYOUT_JOB)

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

# every integration step, counted; the test command of the README
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
ci:
	CI_FUNCTION_CHECKS=$(CI_FUNCTION_CHECKS) THREADS=$(THREADS) bash scripts/ci_steps.sh

# both revisions from the netlist to GDS, the sign-off command on each, and
# the project's own checks of the routed designs
signoff:
	THREADS=$(THREADS) bash scripts/signoff_steps.sh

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

# stream queue invariants behind the two lag engine mutants that reach no port
LAG_QUEUES_BREAK ?=

.PHONY: check_lag_queues

check_lag_queues:
	python3 tests/lag_queues/check_lag_queues.py --simulator '$(SIM_RUN)' --out $(BUILD_DIR)/lag_queues \
	    $(if $(LAG_QUEUES_BREAK),--break $(LAG_QUEUES_BREAK))
