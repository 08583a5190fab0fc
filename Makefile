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

.PHONY: all synth layout floorplan pins scan grid place stitch spares detail \
        cts groute route eco final gds handoff check_views model_check power_sources ir_pitch clock_report \
        check_floorplan picture routed_picture floorplan_picture congestion_picture run_pictures \
        early eq_layout ci signoff check_floorplan_final check_targets em_stress check_em clean_layout FORCE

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
COMMON_INPUTS := flow/common.tcl $(LAYOUT_HOOKS) $(SETTINGS_FILES) $(SDC)
GEOMETRY      := scripts/layout_settings.py scripts/floorplan_geometry.py

1_floorplan_INPUTS := $(NETLIST) flow/floorplan.tcl scripts/place_macros.py $(GEOMETRY)
2_pins_INPUTS      := $(REV_DIR)/1_floorplan.odb flow/pins.tcl scripts/place_pins.py $(GEOMETRY)
3_scan_INPUTS      := $(REV_DIR)/2_pins.odb flow/scan.tcl
4_grid_INPUTS      := $(REV_DIR)/3_scan.odb flow/grid.tcl
5_place_INPUTS     := $(REV_DIR)/4_grid.odb flow/place.tcl
6_stitch_INPUTS    := $(REV_DIR)/5_place.odb flow/stitch.tcl
6_spares_INPUTS    := $(REV_DIR)/6_stitch.odb flow/spares.tcl
7_detail_INPUTS    := $(REV_DIR)/6_spares.odb flow/detail.tcl
8_cts_INPUTS       := $(REV_DIR)/7_detail.odb flow/cts.tcl flow/clock_trunk.tcl flow/clock_report.tcl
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
$(eval $(call stage,6_spares,spares))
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

# Hand-off views: the layout, abstract and netlist as built, parasitics at
# maximum and minimum RC, a timing model of each corner and the constraints
# of each mode. The models are written one corner a session, and the delay
# arcs then get the derates that the constraints time the block with.
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift
MODEL_DIR       := $(REV_DIR)/model
HANDOFF_SPEF    := $(HANDOFF_DIR)/$(TOP)_max.spef $(HANDOFF_DIR)/$(TOP)_min.spef
MODEL_SPEF      := $(MODEL_DIR)/$(TOP)_nominal.spef
HANDOFF_VIEWS   := $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .lef .v) $(HANDOFF_SPEF) \
                   $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib) \
                   $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc)

$(HANDOFF_DIR)/$(TOP).lef: $(REV_DIR)/12_final.odb

$(HANDOFF_DIR)/$(TOP).gds: $(FINAL_DIR)/$(TOP).gds
	cp $< $@

$(HANDOFF_DIR)/$(TOP).v: $(FINAL_DIR)/$(TOP).v
	cp $< $@

# parasitics by the open extractor, as sign-off extracts them
$(HANDOFF_SPEF) $(MODEL_SPEF) &: $(FINAL_DIR)/$(TOP).def flow/extract.tcl
	@mkdir -p $(MODEL_DIR)
	EXTRACT_NOMINAL=$(MODEL_SPEF) openroad -no_splash -threads $(THREADS) -exit flow/extract.tcl \
	    >$(REV_DIR)/logs/handoff_spef.log 2>&1 || { tail -n 20 $(REV_DIR)/logs/handoff_spef.log; exit 1; }

$(HANDOFF_DIR)/$(TOP)_%.lib: $(REV_DIR)/12_final.odb $(HANDOFF_SPEF) $(MODEL_SPEF) flow/handoff.tcl scripts/derate_model.py $(SDC)
	HANDOFF_VIEW=liberty HANDOFF_CORNER=$* HANDOFF_MODE=func $(PNR_RUN) flow/handoff.tcl \
	    >$(REV_DIR)/logs/handoff_$*.log 2>&1 || { tail -n 20 $(REV_DIR)/logs/handoff_$*.log; exit 1; }
	python3 scripts/derate_model.py --sdc $(MODEL_DIR)/model_func_$*.sdc --out $@ $(MODEL_DIR)/$(TOP)_$*.lib \
	    >>$(REV_DIR)/logs/handoff_$*.log 2>&1 || { tail -n 5 $(REV_DIR)/logs/handoff_$*.log; exit 1; }

$(HANDOFF_DIR)/$(TOP)_%.sdc: $(REV_DIR)/12_final.odb $(HANDOFF_SPEF) flow/handoff.tcl constraints/$(TOP)_%.sdc
	HANDOFF_VIEW=sdc HANDOFF_CORNER=slow HANDOFF_MODE=$* $(PNR_RUN) flow/handoff.tcl \
	    >$(REV_DIR)/logs/handoff_$*.log 2>&1 || { tail -n 20 $(REV_DIR)/logs/handoff_$*.log; exit 1; }

handoff: $(HANDOFF_VIEWS)

# Reads every view back as it stands and holds it to the netlist's ports;
# revision B's pins are also held to revision A's.
VIEWS_DIR       ?= $(HANDOFF_DIR)
VIEWS_CHECK_DIR ?= $(REV_DIR)/checks/views

check_views:
	python3 scripts/check_views.py --views $(VIEWS_DIR) --top $(TOP) --timer '$(STA_RUN)' \
	    --out $(VIEWS_CHECK_DIR) $(if $(PIN_REFERENCE),--pins-of $(BUILD_DIR)/$(PIN_REFERENCE)/handoff/$(TOP).lef)

# Each corner's model against the block's own timing at that corner, from
# the parasitics of the last sign-off run where it timed this layout, and
# else from the hand-off views'. The corners pair the model, sign-off's
# name and the hand-off parasitics. The tolerance in ns covers the models'
# table interpolation, which leaves up to 2 ps.
MODEL_VIEWS_DIR ?= $(HANDOFF_DIR)
MODEL_CHECK_DIR ?= $(REV_DIR)/checks/model
MODEL_TOLERANCE ?= 0.005
SIGNOFF_OUT     ?= $(BUILD_DIR)/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
MODEL_CORNERS   := slow:slow_1p08V_125C:$(HANDOFF_DIR)/$(TOP)_max.spef \
                   typ:typ_1p20V_25C:$(MODEL_SPEF) \
                   fast:fast_1p32V_m40C:$(HANDOFF_DIR)/$(TOP)_min.spef

model_check: $(FINAL_DIR)/$(TOP).v $(HANDOFF_SPEF) $(MODEL_SPEF)
	python3 scripts/compare_model.py --timer '$(STA_RUN)' --top $(TOP) --netlist $(FINAL_DIR)/$(TOP).v \
	    --def $(FINAL_DIR)/$(TOP).def --sdc $(SDC) --signoff $(SIGNOFF_OUT) --models $(MODEL_VIEWS_DIR) \
	    --tolerance $(MODEL_TOLERANCE) --out $(MODEL_CHECK_DIR) \
	    $(foreach corner,$(MODEL_CORNERS),--corner $(subst :, ,$(corner)))

# ----------------------------------------------------------------------
# Sign-off supply feed points
# ----------------------------------------------------------------------

POWER_SOURCES := signoff/$(TOP)_power_$(REV).toml

$(POWER_SOURCES): $(REV_DIR)/4_grid.odb scripts/power_sources.py
	python3 scripts/power_sources.py --feeds $(REV_DIR)/grid/feeds.txt --rev $(REV) \
	    --layer $(FEED_LAYER) --nets $(SUPPLY_NETS) --out $@
	signoff validate $(SIGNOFF_CONFIG)

power_sources: $(POWER_SOURCES)

# IR check of the final layout with the chip's straps at PITCH um per net.
# It reads the built DEF as it stands, so that no stage is rebuilt.
PITCH         ?= 200
PITCH_SOURCES := $(BUILD_DIR)/ir_pitch/$(REV)/power_$(PITCH).toml
PITCH_CONFIG  := $(SIGNOFF_CONFIG:.toml=_pitch.toml)
PITCH_OUT     := $(BUILD_DIR)/signoff/ir_$(REV)_$(PITCH)

ir_pitch:
	@mkdir -p $(dir $(PITCH_SOURCES))
	python3 scripts/power_sources.py --feeds $(REV_DIR)/grid/feeds.txt --rev $(REV) \
	    --layer $(FEED_LAYER) --nets $(SUPPLY_NETS) --def $(FINAL_DIR)/$(TOP).def \
	    --pitch $(PITCH) --offset $(CHIP_STRAP_OFFSET) --flow-pitch $(CHIP_STRAP_PITCH) --out $(PITCH_SOURCES)
	signoff run $(PITCH_CONFIG) -D pitch=$(PITCH) --only ir --out $(PITCH_OUT) -j $(THREADS); status=$$?; \
	python3 scripts/ir_drops.py --report $(PITCH_OUT)/report.json --goals signoff/$(TOP)_common.toml \
	    --nets $(SUPPLY_NETS) --label "$(REV) $(PITCH) um" && exit $$status

# ----------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------

check_floorplan: $(REV_DIR)/7_detail.odb
	python3 scripts/check_floorplan.py --settings $(SETTINGS) --def $(REV_DIR)/7_detail.def --stage placed \
	    --lef-dir $(SRAM_DIR)/lef --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --spares-of $(REV_DIR)/6_spares.def \
	    $(if $(PIN_REFERENCE),--pins-of $(BUILD_DIR)/$(PIN_REFERENCE)/7_detail.def)

# the same targets held against the routed, filled design
check_floorplan_final: $(FINAL_DIR)/$(TOP).def
	@mkdir -p $(REV_DIR)/checks
	python3 scripts/check_floorplan.py --settings $(SETTINGS) --def $(FINAL_DIR)/$(TOP).def \
	    --figures $(REV_DIR)/checks/floorplan.json \
	    --lef-dir $(SRAM_DIR)/lef --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --spares-of $(REV_DIR)/6_spares.def \
	    $(if $(PIN_REFERENCE),--pins-of $(BUILD_DIR)/$(PIN_REFERENCE)/final/$(TOP).def)

picture: $(REV_DIR)/7_detail.odb
	QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit flow/picture.tcl \
	    >$(REV_DIR)/logs/picture.log 2>&1 || { tail -n 20 $(REV_DIR)/logs/picture.log; exit 1; }

routed_picture: $(REV_DIR)/12_final.odb
	PICTURE_DEF=$(FINAL_DIR)/$(TOP).def PICTURE_NAME=routed QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -threads $(THREADS) -exit flow/picture.tcl \
	    >$(REV_DIR)/logs/routed_picture.log 2>&1 || { tail -n 20 $(REV_DIR)/logs/routed_picture.log; exit 1; }

# floorplan at detailed placement and congestion at global route, each
# 2000 px wide with a 1000 px copy
PICTURE_DIR  := $(REV_DIR)/pictures
PICTURE_RUN  ?=
PICTURE_ARGS := --rev $(REV) --lef-dir $(SRAM_DIR)/lef --width 2000 --small-width 1000 \
                $(if $(PICTURE_RUN),--run $(PICTURE_RUN))

floorplan_picture: $(REV_DIR)/7_detail.odb scripts/layout_picture.py
	python3 scripts/layout_picture.py floorplan $(PICTURE_ARGS) --settings $(SETTINGS) \
	    --def $(REV_DIR)/7_detail.def --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    --out $(PICTURE_DIR)/floorplan.png

# the router's capacity and usage per gcell, as the global route stage stored them
$(PICTURE_DIR)/gcell_usage.txt: $(REV_DIR)/9_groute.odb flow/gcell_usage.tcl
	@mkdir -p $(@D) $(REV_DIR)/logs
	$(PNR_RUN) flow/gcell_usage.tcl >$(REV_DIR)/logs/gcell_usage.log 2>&1 \
	    || { tail -n 20 $(REV_DIR)/logs/gcell_usage.log; exit 1; }

congestion_picture: $(PICTURE_DIR)/gcell_usage.txt scripts/layout_picture.py
	python3 scripts/layout_picture.py congestion $(PICTURE_ARGS) --def $(REV_DIR)/9_groute.def \
	    --usage $(PICTURE_DIR)/gcell_usage.txt --out $(PICTURE_DIR)/congestion.png

# the 1000 px copies kept in runs/
run_pictures: floorplan_picture congestion_picture
	cp $(PICTURE_DIR)/floorplan_small.png runs/$(REV)_floorplan.png
	cp $(PICTURE_DIR)/congestion_small.png runs/$(REV)_congestion.png

# The metal-only change's rerouted nets, drawn from its files as they
# stand, so that a picture never starts the change's rebuild. The paths
# are expanded late because flow/metal_eco.mk is read further down.
CHANGE_PICTURE_DIR = $(ECO_REV_DIR)/pictures

.PHONY: change_picture run_change_picture

change_picture: scripts/layout_picture.py
	python3 scripts/layout_picture.py change $(PICTURE_ARGS) --def $(ECO_REV_DIR)/final/$(TOP).def \
	    --touched $(ECO_REV_DIR)/eco_touched.txt --report $(ECO_REV_DIR)/reports/metal_eco.txt \
	    --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --out $(CHANGE_PICTURE_DIR)/change.png

run_change_picture: change_picture
	cp $(CHANGE_PICTURE_DIR)/change_small.png runs/$(REV)_change.png

# Clock cells of clk and s_axi_aclk with flylines from each driver, drawn
# from the routed DEF as it stands, so that a picture never starts a rebuild.
.PHONY: clock_picture run_clock_picture grid_picture run_grid_picture

clock_picture: scripts/layout_picture.py
	python3 scripts/layout_picture.py clock $(PICTURE_ARGS) --def $(FINAL_DIR)/$(TOP).def \
	    --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --out $(PICTURE_DIR)/clock.png

run_clock_picture: clock_picture
	cp $(PICTURE_DIR)/clock_small.png runs/$(REV)_clock.png

# supply grid with the highest current densities of the check's report
# (make check_em), at the stress currents
grid_picture: scripts/layout_picture.py
	python3 scripts/layout_picture.py grid $(PICTURE_ARGS) --def $(FINAL_DIR)/$(TOP).def \
	    --em $(REV_DIR)/checks/em.json --case stress --out $(PICTURE_DIR)/grid.png

run_grid_picture: grid_picture
	cp $(PICTURE_DIR)/grid_small.png runs/$(REV)_grid.png

# spares that the metal-only change uses, with the pins they drive
.PHONY: eco_spares
eco_spares:
	REV_DIR=$(ECO_REV_DIR) $(STA_RUN) flow/eco_spares.tcl >$(ECO_REV_DIR)/logs/eco_spares.log 2>&1 \
	    || { tail -n 20 $(ECO_REV_DIR)/logs/eco_spares.log; exit 1; }
	@tail -n 1 $(ECO_REV_DIR)/logs/eco_spares.log

# Clock tree depth, insertion delay by register group, cell area by level,
# hold cells and SRAM clock advance of one stage database, also in another
# folder (REV_DIR=...). The stage is read as it stands and never rebuilt,
# since the stages from the clock tree on list clock_report.tcl among
# their inputs.
CLOCK_REPORT_STAGE ?= 11_eco

clock_report:
	@test -f $(REV_DIR)/$(CLOCK_REPORT_STAGE).odb || { echo "no $(REV_DIR)/$(CLOCK_REPORT_STAGE).odb"; exit 1; }
	@mkdir -p $(REV_DIR)/logs
	CLOCK_REPORT_STAGE=$(CLOCK_REPORT_STAGE) $(STA_RUN) flow/clock_report.tcl \
	    >$(REV_DIR)/logs/clock_report.log 2>&1 || { tail -n 20 $(REV_DIR)/logs/clock_report.log; exit 1; }
	@cat $(REV_DIR)/reports/clock_$(CLOCK_REPORT_STAGE).txt

# Release 1.3's clock, hold and utilization targets of the routed layout,
# from the clock report and the final floorplan check; a miss passes only
# while signoff/pending lists it with its figure.
check_targets:
	python3 scripts/check_targets.py --rev $(REV) \
	    --clock-report $(REV_DIR)/reports/clock_11_eco.json --figures $(REV_DIR)/checks/floorplan.json \
	    --pending signoff/pending

# Current density of the supply grid at the workload's currents (the
# revision's whole sign-off run) and at the stress workload's (its own
# power and IR run, em_stress). Both read the final layout as it stands.
STRESS_CONFIG   := $(SIGNOFF_CONFIG:.toml=_stress.toml)
STRESS_OUT      ?= $(BUILD_DIR)/signoff/$(basename $(notdir $(STRESS_CONFIG)))
EM_WORKLOAD_DIR ?= $(SIGNOFF_OUT)/ir
EM_STRESS_DIR   ?= $(STRESS_OUT)/ir

em_stress:
	signoff run $(STRESS_CONFIG) --only power,ir -j $(THREADS) --out $(STRESS_OUT)

check_em:
	@mkdir -p $(REV_DIR)/checks
	python3 scripts/check_em.py --def $(FINAL_DIR)/$(TOP).def $(addprefix --lef ,$(GDS_LEFS)) \
	    --case workload=$(EM_WORKLOAD_DIR) --case stress=$(EM_STRESS_DIR) \
	    --label $(REV) --json $(REV_DIR)/checks/em.json --pins-csv $(REV_DIR)/checks/em_pins.csv

early: $(REV_DIR)/7_detail.odb
	signoff run $(SIGNOFF_CONFIG) --early $(REV_DIR)/7_detail.def

# Placed, scan-stitched netlist against the RTL. test_mode holds the SRAMs
# idle, so the proof leaves it free and holds only scan_en off.
eq_layout: export EQ_FREE_INPUTS = test_mode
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
RELEASE ?= 0

signoff:
	SIGNOFF_RELEASE=$(RELEASE) THREADS=$(THREADS) bash scripts/signoff_steps.sh

clean_layout:
	rm -rf $(REV_DIR)

# ----------------------------------------------------------------------
# Scan shift and reset checks
# ----------------------------------------------------------------------

SCAN_NETLIST  ?= $(EQ_LAYOUT_NETLIST)
SCAN_BREAK    ?=
XPROP_NETLIST ?=
XPROP_BREAK   ?=

# the SRAM idle test under test_mode; SCAN_MACRO_IDLE= leaves it out, for
# netlists of release 1.1 and earlier
SCAN_STITCH_REPORT ?= $(REV_DIR)/stitch/chains.txt
SCAN_MACRO_IDLE    ?= 1
SCAN_IDLE_SEED     ?= 1

.PHONY: check_scan check_xprop

check_scan: $(SCAN_NETLIST)
	python3 scripts/check_scan.py --netlist $(SCAN_NETLIST) --stitch-report $(SCAN_STITCH_REPORT) \
	    --simulator '$(SIM_CELLS_RUN)' --out $(BUILD_DIR)/scan $(if $(SCAN_BREAK),--break $(SCAN_BREAK)) \
	    $(if $(SCAN_MACRO_IDLE),--macro-idle) $(if $(SCAN_IDLE_SEED),--idle-seed $(SCAN_IDLE_SEED))

check_xprop:
	python3 scripts/check_xprop.py --simulator '$(SIM_CELLS_RUN)' --out $(BUILD_DIR)/xprop \
	    $(if $(XPROP_NETLIST),--netlist $(XPROP_NETLIST)) $(if $(XPROP_BREAK),--break $(XPROP_BREAK))

# stream queue invariants behind the two lag engine mutants that reach no port
LAG_QUEUES_BREAK ?=

.PHONY: check_lag_queues

check_lag_queues:
	python3 tests/lag_queues/check_lag_queues.py --simulator '$(SIM_RUN)' --out $(BUILD_DIR)/lag_queues \
	    $(if $(LAG_QUEUES_BREAK),--break $(LAG_QUEUES_BREAK))

# ----------------------------------------------------------------------
# Metal-only change of a released base
# ----------------------------------------------------------------------

include flow/metal_eco.mk

# ----------------------------------------------------------------------
# Mutants of the change's new RTL lines
# ----------------------------------------------------------------------

ECO_MUTANTS_DIR  ?= $(BUILD_DIR)/eco_mutants
ECO_MUTANTS_RUNS ?=

.PHONY: check_eco_mutants

# Two simulations run at a time, so each gets two threads.
check_eco_mutants: THREADS = 2
check_eco_mutants:
	@test -f "$(ECO_PATCH)" || { echo "$(ECO_PATCH) does not exist"; exit 1; }
	rm -rf $(ECO_MUTANTS_DIR)/src $(ECO_MUTANTS_DIR)/unchanged $(ECO_MUTANTS_DIR)/mutants
	mkdir -p $(ECO_MUTANTS_DIR)/src
	git archive HEAD | tar -x -C $(ECO_MUTANTS_DIR)/src
	patch -p1 -s -d $(ECO_MUTANTS_DIR)/src <$(ECO_PATCH)
	python3 tests/eco_mutants/check_eco_mutants.py --patch $(ECO_PATCH) --src $(ECO_MUTANTS_DIR)/src \
	    --simulator '$(SIM_CELLS_RUN)' --jobs 2 --out $(ECO_MUTANTS_DIR) \
	    $(if $(ECO_MUTANTS_RUNS),--runs $(ECO_MUTANTS_RUNS))
