# ----------------------------------------------------------------------
# metal_eco.mk
# Metal-only change of a released base, rebuilt from git
# ----------------------------------------------------------------------

# The base is this checkout's own build unless ECO_BASE names a commit to
# rebuild it from. Either way its final DEF and GDS must match the digests
# of the released layout, so that the change starts from what was released.
ECO_BASE    ?=
ECO_PATCH   ?= tests/cases/eco_revision_0x04.patch
ECO_DIGESTS ?= eco/release_1.3.digests
ECO_DIR     ?= $(BUILD_DIR)/eco

ECO_BASE_SRC    := $(ECO_DIR)/base/src
ifeq ($(ECO_BASE),)
ECO_BASE_BUILD  := $(BUILD_DIR)
ECO_SOURCE      := HEAD
else
ECO_BASE_BUILD  := $(ECO_DIR)/base/build
ECO_SOURCE      := $(ECO_BASE)
endif
ECO_CHANGED_SRC := $(ECO_DIR)/changed/src
ECO_CHANGED_SYN := $(ECO_DIR)/changed/build/synth/$(TOP).v
ECO_REV_DIR     := $(ECO_DIR)/$(REV)
ECO_BASE_REV    := $(ECO_BASE_BUILD)/$(REV)
ECO_PLAN        := $(ECO_REV_DIR)/plan.tsv
ECO_FINAL       := $(ECO_REV_DIR)/12_final.odb
ECO_EQ_DIR      := $(ECO_REV_DIR)/eq

KIT_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_LIBERTY := $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(foreach macro,$(SRAM_MACROS),$(KIT_LIB)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

.PHONY: metal_eco eco_check_settings eco_base eco_changed eco_plan eco_layout eco_views eco_equivalence

metal_eco: eco_views $(ECO_REV_DIR)/design.json eco_equivalence

# Every step reruns when the content of its inputs changes: a signature
# file holds their checksums and is rewritten only then.
define content_signature
	@mkdir -p $(@D)
	@{ $(1); } >$@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

eco_check_settings:
	@test -n "$(ECO_PATCH)" || { echo "ECO_PATCH names the change as a patch file"; exit 1; }
	@test -f "$(ECO_PATCH)" || { echo "$(ECO_PATCH) does not exist"; exit 1; }
	@test -f "$(ECO_DIGESTS)" || { echo "$(ECO_DIGESTS) does not exist"; exit 1; }

# ----------------------------------------------------------------------
# Base: the release rebuilt from its commit
# ----------------------------------------------------------------------

$(ECO_DIR)/base/commit.sig: eco_check_settings FORCE
	$(call content_signature,git rev-parse --verify '$(ECO_SOURCE)^{commit}')

# the archive dates its files at the commit, so a stamp marks the export
$(ECO_DIR)/base/exported: $(ECO_DIR)/base/commit.sig
	rm -rf $(ECO_BASE_SRC)
	mkdir -p $(ECO_BASE_SRC)
	git archive $$(cat $<) | tar -x -C $(ECO_BASE_SRC)
	touch $@

# The base's own make keeps its stages by content, so it is always asked.
# It must not inherit this make's netlist, which is exported. The change
# stops here when the base differs from the released layout.
ifeq ($(ECO_BASE),)
eco_base: eco_check_settings
	$(MAKE) all handoff REV=$(REV) THREADS=$(THREADS)
	python3 scripts/layout_digest.py check --digests $(ECO_DIGESTS) --rev $(REV) \
	    --def $(ECO_BASE_REV)/final/$(TOP).def --gds $(ECO_BASE_REV)/final/$(TOP).gds
else
eco_base: $(ECO_DIR)/base/exported
	env -u NETLIST $(MAKE) -C $(ECO_BASE_SRC) all handoff REV=$(REV) BUILD_DIR=../build THREADS=$(THREADS)
	python3 scripts/layout_digest.py check --digests $(ECO_DIGESTS) --rev $(REV) \
	    --def $(ECO_BASE_REV)/final/$(TOP).def --gds $(ECO_BASE_REV)/final/$(TOP).gds
endif

# ----------------------------------------------------------------------
# Changed copy and its synthesis
# ----------------------------------------------------------------------

# The copy is made again only when the sources of its synthesis and bench
# or the patch change, not at every commit of documents or run records.
ECO_COPY_PATHS := rtl tb tests/cases design.json constraints tools

$(ECO_DIR)/changed/source.sig: eco_check_settings FORCE
	$(call content_signature,for path in $(ECO_COPY_PATHS); do git rev-parse --verify '$(ECO_SOURCE):'$$path; done; md5sum < $(ECO_PATCH))

$(ECO_DIR)/changed/exported: $(ECO_DIR)/changed/source.sig
	rm -rf $(ECO_CHANGED_SRC)
	mkdir -p $(ECO_CHANGED_SRC)
	git archive $$(git rev-parse --verify '$(ECO_SOURCE)^{commit}') | tar -x -C $(ECO_CHANGED_SRC)
	patch -p1 -d $(ECO_CHANGED_SRC) <$(ECO_PATCH) || { rm -rf $(ECO_CHANGED_SRC); exit 1; }
	touch $@

eco_changed: $(ECO_DIR)/changed/exported
	env -u NETLIST $(MAKE) -C $(ECO_CHANGED_SRC) synth BUILD_DIR=../build THREADS=$(THREADS)

# ----------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------

ECO_PLAN_INPUTS = $(ECO_BASE_BUILD)/synth/$(TOP).v $(ECO_CHANGED_SYN) $(ECO_BASE_REV)/final/$(TOP).v \
                  scripts/eco_plan.py scripts/liberty.py $(TOOLS_DIR)/eq_points.py

$(ECO_PLAN).sig: eco_base eco_changed FORCE
	$(call content_signature,md5sum $(ECO_PLAN_INPUTS))

# The equivalence check names the points where the changed netlist
# differs from the base, with witnesses. The plan's edits, made to a copy
# of the base netlist, are then checked against the changed netlist, and
# any witness left over goes into the next round.
ECO_PLAN_ARGS = --base $(ECO_BASE_BUILD)/synth/$(TOP).v --changed $(ECO_CHANGED_SYN) \
                --layout $(ECO_BASE_REV)/final/$(TOP).v --liberty $(word 1,$(ECO_LIBERTY)) \
                $(addprefix --macro-liberty ,$(wordlist 2,9,$(ECO_LIBERTY))) \
                --points $(ECO_REV_DIR)/points/points.tsv --patched $(ECO_REV_DIR)/points/patched.v
ECO_PLAN_ROUNDS ?= 3

$(ECO_PLAN): $(ECO_PLAN).sig
	@rm -rf $(ECO_REV_DIR)/points
	@mkdir -p $(ECO_REV_DIR)/logs $(ECO_REV_DIR)/points
	SYNTH_TOP='$(TOP)' THREADS='$(THREADS)' $(EQ_POINTS) $(ECO_BASE_BUILD)/synth/$(TOP).v $(ECO_CHANGED_SYN) \
	    $(ECO_REV_DIR)/points/base $(ECO_REV_DIR)/points/points.tsv
	@witnesses=; round=1; \
	while :; do \
	    python3 scripts/eco_plan.py $(ECO_PLAN_ARGS) $$witnesses --out $@.new \
	        >$(ECO_REV_DIR)/logs/plan_$$round.log 2>&1 || { cat $(ECO_REV_DIR)/logs/plan_$$round.log; rm -f $@.new; exit 1; }; \
	    grep '^eco_plan: ' $(ECO_REV_DIR)/logs/plan_$$round.log; \
	    SYNTH_TOP='$(TOP)' THREADS='$(THREADS)' $(EQ_POINTS) $(ECO_CHANGED_SYN) $(ECO_REV_DIR)/points/patched.v \
	        $(ECO_REV_DIR)/points/check_$$round $(ECO_REV_DIR)/points/check_$$round.tsv || exit 1; \
	    grep -q '^point' $(ECO_REV_DIR)/points/check_$$round.tsv || break; \
	    [ $$round -lt $(ECO_PLAN_ROUNDS) ] || { echo "the plan still differs after $$round rounds"; rm -f $@.new; exit 1; }; \
	    witnesses="$$witnesses --witnesses $(ECO_REV_DIR)/points/check_$$round.tsv"; \
	    round=$$((round + 1)); \
	done
	mv -f $@.new $@

eco_plan: $(ECO_PLAN)

# ----------------------------------------------------------------------
# Layout: plan applied, touched nets routed, final files
# ----------------------------------------------------------------------

ECO_LAYOUT_INPUTS = $(ECO_PLAN) flow/metal_eco.mk scripts/eco_prune.py $(ECO_BASE_REV)/12_final.odb $(ECO_BASE_REV)/12_final_max.spef \
                    $(ECO_BASE_REV)/12_final_min.spef flow/metal_eco.tcl flow/common.tcl $(SETTINGS_FILES) $(SDC)

ifneq ($(abspath $(REV_DIR)),$(abspath $(ECO_REV_DIR)))
$(ECO_FINAL).sig: $(ECO_PLAN) FORCE
	$(call content_signature,md5sum $(ECO_LAYOUT_INPUTS); echo '$(SETTING_VALUES)')

# A spare pin that the router can't reach without breaking a held wire
# leaves markers on its net. Each attempt takes the router's next seed, and
# a spare (or a loaded base net whose markers lie away from any spare) that
# was marked in two attempts is avoided from then on, as a far spare costs
# slew and slack. The router's exit status counts the held wires' markers
# too, so the route step is judged by the markers on the rerouted nets
# alone.
ECO_ATTEMPTS ?= 6

$(ECO_FINAL): $(ECO_FINAL).sig
	@rm -rf $@ $(ECO_REV_DIR)/final $(ECO_REV_DIR)/handoff $(ECO_REV_DIR)/model $(ECO_REV_DIR)/reports
	@rm -f $(ECO_REV_DIR)/eco_avoid.txt $(ECO_REV_DIR)/eco_marked.txt
	@mkdir -p $(ECO_REV_DIR)/logs
	@start=$$(date +%s); attempt=1; \
	while :; do \
	    for step in apply route; do \
	        echo "metal_eco $(REV) $$step, attempt $$attempt"; \
	        rm -f $(ECO_REV_DIR)/eco_route_markers.txt; \
	        ECO_STEP=$$step ECO_PLAN=$(ECO_PLAN) ECO_BASE_DIR=$(ECO_BASE_REV) REV_DIR=$(ECO_REV_DIR) \
	        ECO_ROUTE_SEED=$$((attempt - 1)) \
	        $(PNR_RUN) flow/metal_eco.tcl >$(ECO_REV_DIR)/logs/metal_eco_$${step}_$$attempt.log 2>&1; \
	        status=$$?; \
	        if [ $$step = apply ] && [ $$status -ne 0 ]; then \
	            tail -n 40 $(ECO_REV_DIR)/logs/metal_eco_apply_$$attempt.log; exit 1; fi; \
	        if [ $$step = apply ]; then \
	            python3 scripts/eco_prune.py --partial --def $(ECO_REV_DIR)/eco_patched.def --pruned $(ECO_REV_DIR)/eco_pruned.txt \
	                --touched $(ECO_REV_DIR)/eco_touched.txt >$(ECO_REV_DIR)/logs/eco_prune_$$attempt.log 2>&1 \
	                || { cat $(ECO_REV_DIR)/logs/eco_prune_$$attempt.log; exit 1; }; \
	            tail -n 1 $(ECO_REV_DIR)/logs/eco_prune_$$attempt.log; fi; \
	    done; \
	    cp -f $(ECO_REV_DIR)/reports/metal_eco_drc.rpt $(ECO_REV_DIR)/reports/metal_eco_drc_$$attempt.rpt 2>/dev/null; \
	    opens="$$($(ECO_ROUTE_OPENS) $(ECO_REV_DIR)/logs/metal_eco_route_$$attempt.log)"; \
	    if [ -n "$$opens" ]; then echo "held nets left open by the route: $$opens"; exit 1; fi; \
	    [ -f $(ECO_REV_DIR)/eco_route_markers.txt ] \
	        || { tail -n 40 $(ECO_REV_DIR)/logs/metal_eco_route_$$attempt.log; exit 1; }; \
	    [ "$$(cat $(ECO_REV_DIR)/eco_route_markers.txt)" = 0 ] && break; \
	    [ $$attempt -lt $(ECO_ATTEMPTS) ] || { echo "router markers on rerouted nets after $$attempt attempts"; exit 1; }; \
	    { cat $(ECO_REV_DIR)/eco_blocked.txt; echo; } >>$(ECO_REV_DIR)/eco_marked.txt; \
	    grep -v '^$$' $(ECO_REV_DIR)/eco_marked.txt | sort | uniq -d >$(ECO_REV_DIR)/eco_avoid.txt; \
	    attempt=$$((attempt + 1)); \
	done; \
	echo "metal_eco $(REV) finish"; \
	ECO_STEP=finish ECO_PLAN=$(ECO_PLAN) ECO_BASE_DIR=$(ECO_BASE_REV) REV_DIR=$(ECO_REV_DIR) ECO_ROUTE_SEED=0 \
	$(PNR_RUN) flow/metal_eco.tcl >$(ECO_REV_DIR)/logs/metal_eco_finish.log 2>&1 \
	    || { tail -n 40 $(ECO_REV_DIR)/logs/metal_eco_finish.log; rm -f $@; exit 1; }; \
	echo "attempts $$attempt" >>$(ECO_REV_DIR)/reports/metal_eco.txt; \
	echo "total $$(( $$(date +%s) - start )) s" >>$(ECO_REV_DIR)/reports/metal_eco.txt
	@cat $(ECO_REV_DIR)/reports/metal_eco.txt

endif

eco_layout: $(ECO_FINAL)

# GDS and hand-off views by the Makefile's own rules, pointed at the
# change's folder. Its database is taken as built, and a new one clears
# the views, so that they are made again.
eco_views: $(ECO_FINAL)
	$(MAKE) -o $(ECO_FINAL) REV=$(REV) REV_DIR=$(ECO_REV_DIR) THREADS=$(THREADS) gds handoff

# ----------------------------------------------------------------------
# Design file for sign-off and equivalence with the changed RTL
# ----------------------------------------------------------------------

$(ECO_REV_DIR)/design.json: scripts/eco_design.py $(ECO_DIR)/changed/exported
	python3 scripts/eco_design.py --design $(ECO_CHANGED_SRC)/design.json --root $(ECO_CHANGED_SRC) --out $@

# test_mode is a functional input of the changed RTL, so the proof leaves
# it free; only scan_en is held off. The routed netlist holds the clock
# stage's gate copies, so registers are paired one to one.
eco_equivalence: $(ECO_FINAL)
	EQ_FREE_INPUTS=test_mode \
	SYNTH_TOP='$(TOP)' SYNTH_RTL="$$(ls $(ECO_CHANGED_SRC)/rtl/*.sv | sort | tr '\n' ' ')" \
	SYNTH_DIR='$(dir $(ECO_CHANGED_SYN))' SYNTH_LANES='$(SYNTH_LANES)' THREADS='$(THREADS)' \
	    $(TOOLS_DIR)/eq_job.py layout --gate-copies $(ECO_REV_DIR)/final/$(TOP).v $(ECO_EQ_DIR)
	$(EQ_RUN) $(ECO_EQ_DIR)/job.yaml >$(ECO_REV_DIR)/logs/equivalence.log 2>&1; status=$$?; \
	    tail -n 8 $(ECO_REV_DIR)/logs/equivalence.log; exit $$status
