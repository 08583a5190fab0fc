# ----------------------------------------------------------------------
# tools.mk
# Tool commands for synthesis, layout, simulation, equivalence
# ----------------------------------------------------------------------

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

THREADS   ?= 4
BUILD_DIR ?= build

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

SYNTH_TOP   ?= fumaria_sdc
SYNTH_RTL   ?= $(sort $(wildcard rtl/*.sv))
SYNTH_SDC   ?= constraints/fumaria_sdc_func.sdc
SYNTH_DIR   ?= $(BUILD_DIR)/synth
SYNTH_LANES ?=

SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v
SYNTH_REPORT  := $(SYNTH_DIR)/$(SYNTH_TOP).rpt
SYNTH_LOG     := $(SYNTH_DIR)/$(SYNTH_TOP).log

SYNTH_RUN = SYNTH_TOP='$(SYNTH_TOP)' SYNTH_RTL='$(SYNTH_RTL)' SYNTH_SDC='$(SYNTH_SDC)' \
            SYNTH_DIR='$(SYNTH_DIR)' SYNTH_LANES='$(SYNTH_LANES)' THREADS='$(THREADS)' \
            gatesyn $(TOOLS_DIR)/synth.tcl

$(SYNTH_NETLIST) $(SYNTH_REPORT) &: $(SYNTH_RTL) $(SYNTH_SDC) $(wildcard constraints/*.sdc) $(TOOLS_DIR)/synth.tcl
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) >$(SYNTH_LOG) 2>&1 || { tail -n 30 $(SYNTH_LOG); exit 1; }

# ----------------------------------------------------------------------
# Place and route, timing
# ----------------------------------------------------------------------

# usage: $(PNR_RUN) SCRIPT.tcl
PNR_RUN = laypnr -no_splash -threads $(THREADS) -exit
STA_RUN = laypnr -no_splash -threads $(THREADS) -exit

# steps of the layout stages that only this router has
LAYOUT_HOOKS := $(TOOLS_DIR)/layout_hooks.tcl
export LAYOUT_HOOKS

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

# usage: $(SIM_RUN) -f FILES.f --top TOP +PLUSARGS
SIM_RUN = poppy sim --threads $(THREADS)

# Sources with the kit's cell models: their timing blocks carry only
# zero delays and checks, so they are left out.
# usage: $(SIM_CELLS_RUN) -f FILES.f --top TOP +PLUSARGS
SIM_CELLS_RUN = $(SIM_RUN) -nospecify

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

EQ_DIR ?= $(BUILD_DIR)/eq

# usage: $(EQ_RUN) JOB.yaml (run from the job's own folder)
EQ_RUN = $(TOOLS_DIR)/eq_run.sh

# synthesized netlist against the RTL
EQ_SYNTH_JOB := $(EQ_DIR)/synth/job.yaml

$(EQ_SYNTH_JOB): $(SYNTH_NETLIST) $(TOOLS_DIR)/eq_job.py
	SYNTH_TOP='$(SYNTH_TOP)' SYNTH_RTL='$(SYNTH_RTL)' SYNTH_DIR='$(SYNTH_DIR)' SYNTH_LANES='$(SYNTH_LANES)' \
	THREADS='$(THREADS)' $(TOOLS_DIR)/eq_job.py synth $(SYNTH_NETLIST) $(EQ_DIR)/synth

# scan-stitched layout netlist against the RTL; set EQ_LAYOUT_NETLIST
EQ_LAYOUT_NETLIST ?= $(BUILD_DIR)/pnr/$(SYNTH_TOP).v
EQ_LAYOUT_JOB     := $(EQ_DIR)/layout/job.yaml

$(EQ_LAYOUT_JOB): $(EQ_LAYOUT_NETLIST) $(SYNTH_NETLIST) $(TOOLS_DIR)/eq_job.py
	SYNTH_TOP='$(SYNTH_TOP)' SYNTH_RTL='$(SYNTH_RTL)' SYNTH_DIR='$(SYNTH_DIR)' SYNTH_LANES='$(SYNTH_LANES)' \
	THREADS='$(THREADS)' $(TOOLS_DIR)/eq_job.py layout $(EQ_LAYOUT_NETLIST) $(EQ_DIR)/layout

# ----------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------

# The router's own antenna cure adds diodes, which a metal-only change
# can't place, so the change's route leaves it out.
ECO_ROUTE_ARGS ?= -skip_antennas
export ECO_ROUTE_ARGS

# Held nets that the router found open and left as they were (a wire of
# a held net cut back too far), one line of names per route log. The
# router does not count them among its violations.
# usage: $(ECO_ROUTE_OPENS) ROUTE.log
ECO_ROUTE_OPENS = sed -n 's/.*DRT-9828\].*: open \(.*\)$$/\1/p'

# points where two netlists differ, with witnesses
# usage: $(EQ_POINTS) GOLDEN.v CANDIDATE.v FOLDER OUT.tsv
EQ_POINTS = $(TOOLS_DIR)/eq_points.py
