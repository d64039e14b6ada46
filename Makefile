# Pielinen-SRSA

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW := $(ROOT)/flow
# BUILD can name another folder for a second run beside the first.
BUILD ?= $(ROOT)/build/flow
export FLOW_BUILD := $(BUILD)

# Runs are pinned to 8 threads so that they repeat exactly.
NUM_CORES := 8
OPENROAD := openroad -no_init -exit -threads $(NUM_CORES)

# RUN labels the run excerpt of a run record (make signoff RUN=r12).
RUN ?= local

# ---------------------------------------------------------------------------
# Flow: ORFS synthesis, then our own stages, one database each
# ---------------------------------------------------------------------------

# Each step is keyed on the content of what it reads, never on dates. The
# key is one md5 over the earlier step's key, the step's settings, and each
# file that it runs, sources or reads (flow/stage_key.sh). A step runs when
# its result is missing or its key differs from the one stored in
# $(BUILD)/stamps. The earlier result is an order-only prerequisite, so its
# date plays no part either. Liberty, LEF, RC rules and the tools themselves
# are taken as fixed with the installation.
STAMPS := $(BUILD)/stamps
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: FORCE
FORCE:

# key name, result, earlier key name, settings, files read
define keyed
KEY_$(1) := $$(shell $(FLOW)/stage_key.sh '$$(KEY_$(3))' '$(4)' $(5))
RESULT_$(1) := $(2)
KEYED += $(1)
$(2): $$(if $$(filter $$(KEY_$(1)),$$(file <$(STAMPS)/$(1).key)),,FORCE) | $$(RESULT_$(3))
endef

# A step's key is dropped before it runs and stored once it has succeeded,
# so that a result left by a failed run is redone.
forget = @rm -f $(STAMPS)/$(1).key
store = @mkdir -p $(STAMPS) && echo $(KEY_$(1)) > $(STAMPS)/$(1).key

# The constraints source a script of the sign-off installation.
sdc = $(1) $(shell sed -n 's/^source //p' $(1))

RTL := $(sort $(wildcard $(ROOT)/rtl/*.v))
FUNC_SDC := $(call sdc,$(FLOW)/srsa_func.sdc)
SHIFT_SDC := $(call sdc,$(FLOW)/srsa_shift.sdc)
COMMON := $(FLOW)/settings.tcl $(FLOW)/load.tcl
LIBERTY := $(COMMON) $(PLATFORM_DIR)/liberty_suppressions.tcl $(PLATFORM_DIR)/setRC.tcl
TIMED := $(LIBERTY) $(FUNC_SDC)
SYNTH := $(BUILD)/results/asap7/srsa/base/1_synth.odb

# The platform sets DONT_USE_CELLS after the design configuration, so
# DFFHQx4 (no scan twin) is added here on make's command line.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW)/config.mk NUM_CORES=$(NUM_CORES) WORK_HOME=$(BUILD) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)"
GDS_ALLOW_EMPTY := fakeram.*

# step keys
$(eval $(call keyed,1_synth,$(SYNTH),,NUM_CORES=$(NUM_CORES) DONT_USE_CELLS=$(DONT_USE_CELLS),$(FLOW)/config.mk $(RTL) $(FUNC_SDC)))
$(eval $(call keyed,2_floorplan,$(BUILD)/2_floorplan.odb,1_synth,$(OPENROAD),$(FLOW)/floorplan.tcl $(COMMON) $(PLATFORM_DIR)/openRoad/make_tracks.tcl))
$(eval $(call keyed,3_macros,$(BUILD)/3_macros.odb,2_floorplan,$(OPENROAD),$(FLOW)/macros.tcl $(COMMON)))
$(eval $(call keyed,4_pins,$(BUILD)/4_pins.odb,3_macros,$(OPENROAD),$(FLOW)/pins.tcl $(COMMON)))
$(eval $(call keyed,5_grid,$(BUILD)/5_grid.odb,4_pins,$(OPENROAD),$(FLOW)/grid.tcl $(COMMON)))
$(eval $(call keyed,6_taps,$(BUILD)/6_taps.odb,5_grid,$(OPENROAD),$(FLOW)/taps.tcl $(COMMON)))
$(eval $(call keyed,7_scan,$(BUILD)/7_scan.odb,6_taps,$(OPENROAD),$(FLOW)/scan.tcl $(COMMON)))
$(eval $(call keyed,8_slices,$(BUILD)/8_slices.odb,7_scan,$(OPENROAD),$(FLOW)/slice_place.tcl $(COMMON)))
$(eval $(call keyed,9_global,$(BUILD)/9_global.odb,8_slices,$(OPENROAD),$(FLOW)/global_place.tcl $(TIMED)))
$(eval $(call keyed,10_spares,$(BUILD)/10_spares.odb,9_global,$(OPENROAD),$(FLOW)/spares.tcl $(COMMON)))
$(eval $(call keyed,10_stitched,$(BUILD)/10_stitched.odb,10_spares,$(OPENROAD),$(FLOW)/scan_stitch.tcl $(COMMON)))
$(eval $(call keyed,11_placed,$(BUILD)/11_placed.odb,10_stitched,$(OPENROAD),$(FLOW)/detail_place.tcl $(TIMED)))
$(eval $(call keyed,12_report,$(BUILD)/report/placed_summary.txt,11_placed,$(OPENROAD),$(FLOW)/report.tcl $(TIMED)))
$(eval $(call keyed,12_cts,$(BUILD)/12_cts.odb,11_placed,$(OPENROAD),$(FLOW)/cts.tcl $(FLOW)/clock_balance.tcl $(FLOW)/sram_inputs.tcl $(FLOW)/scan_restitch.tcl $(FLOW)/scan_trace.tcl $(TIMED)))
$(eval $(call keyed,13_shift,$(BUILD)/13_shift.odb,12_cts,$(OPENROAD),$(FLOW)/shift_hold.tcl $(LIBERTY) $(SHIFT_SDC)))
$(eval $(call keyed,14_trim,$(BUILD)/14_trim.odb,13_shift,$(OPENROAD),$(FLOW)/clock_trim.tcl $(FLOW)/clock_balance.tcl $(FLOW)/sram_inputs.tcl $(TIMED)))
$(eval $(call keyed,14_groute_func,$(BUILD)/14_groute_func.odb,14_trim,$(OPENROAD),$(FLOW)/global_route.tcl $(FLOW)/groute_end.tcl $(TIMED)))
$(eval $(call keyed,14_groute,$(BUILD)/14_groute.odb,14_groute_func,$(OPENROAD),$(FLOW)/groute_shift.tcl $(FLOW)/groute_end.tcl $(LIBERTY) $(SHIFT_SDC)))
$(eval $(call keyed,15_routed,$(BUILD)/15_routed.odb,14_groute,$(OPENROAD),$(FLOW)/detail_route.tcl $(COMMON)))
$(eval $(call keyed,16_eco_func,$(BUILD)/16_eco_func.odb,15_routed,ECO_MODE=func $(OPENROAD),$(FLOW)/eco.tcl $(FLOW)/extract.tcl $(FLOW)/groute_end.tcl $(TIMED)))
$(eval $(call keyed,16_eco,$(BUILD)/16_eco.odb,16_eco_func,ECO_MODE=shift $(OPENROAD),$(FLOW)/eco.tcl $(FLOW)/extract.tcl $(FLOW)/groute_end.tcl $(LIBERTY) $(SHIFT_SDC)))
$(eval $(call keyed,17_final,$(BUILD)/17_final.odb,16_eco,$(OPENROAD),$(FLOW)/final.tcl $(COMMON)))
$(eval $(call keyed,gds,$(BUILD)/srsa_final.gds,17_final,GDS_ALLOW_EMPTY=$(GDS_ALLOW_EMPTY),$(FLOW)/def_for_stream.py $(FLOW)/config.mk))
$(eval $(call keyed,18_report,$(BUILD)/report/final_summary.txt,17_final,$(OPENROAD),$(FLOW)/report_final.tcl $(TIMED)))

# stage script, key and log name
define stage
	$(call forget,$(2))
	mkdir -p $(BUILD)/log
	$(OPENROAD) -log $(BUILD)/log/$(2).log $(FLOW)/$(1).tcl
	$(call store,$(2))
endef

.PHONY: flow ci-flow synth floorplan macros pins grid taps scan slices global stitch place report \
	spares cts shift groute route repair final gds final-report adopt-keys

flow: report
ci-flow: global

synth: $(SYNTH)
floorplan: $(BUILD)/2_floorplan.odb
macros: $(BUILD)/3_macros.odb
pins: $(BUILD)/4_pins.odb
grid: $(BUILD)/5_grid.odb
taps: $(BUILD)/6_taps.odb
scan: $(BUILD)/7_scan.odb
slices: $(BUILD)/8_slices.odb
global: $(BUILD)/9_global.odb
spares: $(BUILD)/10_spares.odb
stitch: $(BUILD)/10_stitched.odb
place: $(BUILD)/11_placed.odb
report: $(BUILD)/report/placed_summary.txt
cts: $(BUILD)/12_cts.odb
shift: $(BUILD)/13_shift.odb
groute: $(BUILD)/14_groute.odb
route: $(BUILD)/15_routed.odb
repair: $(BUILD)/16_eco.odb
final: $(BUILD)/17_final.odb
gds: $(BUILD)/srsa_final.gds
final-report: $(BUILD)/report/final_summary.txt

# The prerequisites of each step come from its key above.
$(SYNTH):
	$(call forget,1_synth)
	$(ORFS) clean_synth
	$(ORFS) synth
	$(call store,1_synth)

$(BUILD)/2_floorplan.odb:
	$(call stage,floorplan,2_floorplan)

$(BUILD)/3_macros.odb:
	$(call stage,macros,3_macros)

$(BUILD)/4_pins.odb:
	$(call stage,pins,4_pins)

$(BUILD)/5_grid.odb:
	$(call stage,grid,5_grid)

$(BUILD)/6_taps.odb:
	$(call stage,taps,6_taps)

$(BUILD)/7_scan.odb:
	$(call stage,scan,7_scan)

$(BUILD)/8_slices.odb:
	$(call stage,slice_place,8_slices)

$(BUILD)/9_global.odb:
	$(call stage,global_place,9_global)

$(BUILD)/10_spares.odb:
	$(call stage,spares,10_spares)

$(BUILD)/10_stitched.odb:
	$(call stage,scan_stitch,10_stitched)

$(BUILD)/11_placed.odb:
	$(call stage,detail_place,11_placed)

$(BUILD)/report/placed_summary.txt:
	$(call stage,report,12_report)

$(BUILD)/12_cts.odb:
	$(call stage,cts,12_cts)

$(BUILD)/13_shift.odb:
	$(call stage,shift_hold,13_shift)

$(BUILD)/14_trim.odb:
	$(call stage,clock_trim,14_trim)

$(BUILD)/14_groute_func.odb:
	$(call stage,global_route,14_groute_func)

$(BUILD)/14_groute.odb:
	$(call stage,groute_shift,14_groute)

$(BUILD)/15_routed.odb:
	$(call stage,detail_route,15_routed)

$(BUILD)/16_eco_func.odb:
	$(call forget,16_eco_func)
	mkdir -p $(BUILD)/log
	ECO_MODE=func $(OPENROAD) -log $(BUILD)/log/16_eco_func.log $(FLOW)/eco.tcl
	$(call store,16_eco_func)

$(BUILD)/16_eco.odb:
	$(call forget,16_eco)
	mkdir -p $(BUILD)/log
	ECO_MODE=shift $(OPENROAD) -log $(BUILD)/log/16_eco.log $(FLOW)/eco.tcl
	$(call store,16_eco)

$(BUILD)/17_final.odb:
	$(call stage,final,17_final)

# The ORFS step streams the DEF in its results folder. The SRAM views have
# no layout, so the stream keeps them as empty cells.
$(BUILD)/srsa_final.gds:
	$(call forget,gds)
	python3 $(FLOW)/def_for_stream.py $(BUILD)/srsa_final.def $(BUILD)/results/asap7/srsa/base/6_final.def \
		$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
	$(ORFS) do-gds GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)'
	cp $(BUILD)/results/asap7/srsa/base/6_final.gds $@
	$(call store,gds)

$(BUILD)/report/final_summary.txt:
	$(call stage,report_final,18_report)

# ---------------------------------------------------------------------------
# Hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC by
# mode, the slice placement script, the scan chain table and the spare
# table. The LEF, the Liberty files and both tables are committed under
# views/ from the signing run.
# ---------------------------------------------------------------------------

.PHONY: views read-views read-views-negative
VIEWS := $(BUILD)/views

views: $(VIEWS)/srsa_ss.lib $(VIEWS)/srsa_ff.lib $(VIEWS)/srsa_func.sdc $(VIEWS)/srsa_shift.sdc $(BUILD)/srsa_final.gds
	cp $(BUILD)/srsa_final.gds $(VIEWS)/srsa.gds
	cp $(BUILD)/srsa_final.v $(VIEWS)/srsa.v
	cp $(BUILD)/17_final.spef $(VIEWS)/srsa.spef
	ls -l $(VIEWS)

# The views read the SPEF that the final report writes. Their headers name
# the final stage's key, which follows from the sources, so two builds of
# one commit write equal views. The SS session also writes the LEF, the
# slice placement script, the scan chain table and the spare table.
VIEW_FILES := $(FLOW)/views.tcl $(FLOW)/slice_place.tcl $(FLOW)/settings.tcl $(FLOW)/scan_trace.tcl \
	$(PLATFORM_DIR)/liberty_suppressions.tcl
$(eval $(call keyed,19_views_ss,$(VIEWS)/srsa_ss.lib,18_report,VIEW=ss $(OPENROAD),$(VIEW_FILES) $(FUNC_SDC)))
$(eval $(call keyed,19_views_ff,$(VIEWS)/srsa_ff.lib,18_report,VIEW=ff $(OPENROAD),$(VIEW_FILES) $(FUNC_SDC)))
$(eval $(call keyed,19_views_func,$(VIEWS)/srsa_func.sdc,18_report,VIEW=func $(OPENROAD),$(VIEW_FILES) $(FUNC_SDC)))
$(eval $(call keyed,19_views_shift,$(VIEWS)/srsa_shift.sdc,18_report,VIEW=shift $(OPENROAD),$(VIEW_FILES) $(SHIFT_SDC)))

# one session a view, since the timing model must see one corner only
define view
	$(call forget,19_views_$(1))
	mkdir -p $(VIEWS) $(BUILD)/log
	VIEW=$(1) FLOW_KEY=$(KEY_17_final) $(OPENROAD) -log $(BUILD)/log/19_views_$(1).log $(FLOW)/views.tcl
	$(call store,19_views_$(1))
endef

$(VIEWS)/srsa_%.lib:
	$(call view,$*)

$(VIEWS)/srsa_%.sdc:
	$(call view,$*)

# The views read as the top level reads them, and each of those checks
# failing on a damaged copy
read-views: views
	$(ROOT)/tests/views/read_views.sh $(VIEWS) $(BUILD)

read-views-negative: views
	$(ROOT)/tests/views/run_negative.sh $(VIEWS) $(BUILD)

# The top level places two instances against release 1.2's LEF, so the
# new LEF keeps its boundary.
.PHONY: check-boundary check-boundary-negative
check-boundary: views
	python3 $(ROOT)/tests/views/check_boundary.py $(VIEWS)/srsa.lef

check-boundary-negative: views
	$(ROOT)/tests/views/boundary_negative.sh $(VIEWS)/srsa.lef

# ---------------------------------------------------------------------------
# Restored build folders
# ---------------------------------------------------------------------------

# For a build folder copied or restored beside this checkout, whose inputs
# are known to match it: stores the current key of every result present,
# without running its step. Nothing checks that match, so a result made
# from other sources is then taken as current until its key changes.
adopt-keys:
	@mkdir -p $(STAMPS)
	@$(foreach step,$(KEYED),if [ -f $(RESULT_$(step)) ]; then echo $(KEY_$(step)) > $(STAMPS)/$(step).key && echo "adopted $(step)"; fi;)

# ---------------------------------------------------------------------------
# Flow checks
# ---------------------------------------------------------------------------

.PHONY: check-floorplan early

check-floorplan: $(BUILD)/11_placed.odb
	$(OPENROAD) $(FLOW)/check_floorplan.tcl

early: $(BUILD)/11_placed.odb
	signoff run signoff/srsa.toml --out build/signoff-early --early $(BUILD)/11_placed.odb

# ---------------------------------------------------------------------------
# Own checks of the final database
# ---------------------------------------------------------------------------

.PHONY: check-final check-clocks check-negative

check-final: $(BUILD)/17_final.odb
	$(OPENROAD) $(FLOW)/check_final.tcl

check-clocks: $(BUILD)/17_final.odb
	$(OPENROAD) $(FLOW)/check_clocks.tcl

check-negative: $(BUILD)/17_final.odb
	$(ROOT)/tests/checks/run_negative.sh

# Spare field of release 2.0. The negative test of a database from before
# the spare stage takes SPARES_FIELD=synthetic.
.PHONY: check-spares check-spares-negative spare-reach
check-spares: $(BUILD)/17_final.odb
	$(OPENROAD) $(FLOW)/check_spares.tcl

check-spares-negative: $(BUILD)/17_final.odb
	$(ROOT)/tests/checks/spares_negative.sh

# Final placement with the spare clusters in red, for the run record
.PHONY: spare-picture
spare-picture: $(BUILD)/17_final.odb
	mkdir -p $(BUILD)/report
	python3 $(FLOW)/spare_picture.py $(BUILD)/srsa_final.def $(BUILD)/report/spares.png

# Setup slack of the search, report and ring node registers at SS on the
# sign-off parasitics, and the detour two spare gates can take on it
spare-reach: $(BUILD)/17_final.odb
	$(OPENROAD) $(FLOW)/report_spare_reach.tcl

# ---------------------------------------------------------------------------
# Own simulations of netlist and RTL
# ---------------------------------------------------------------------------

.PHONY: scan-sim scan-sim-negative xprop xprop-negative sram-hold

scan-sim: $(BUILD)/17_final.odb
	$(ROOT)/tb/scan/run_scan.sh $(BUILD)/srsa_final.v $(BUILD)/scan_chains.tsv

scan-sim-negative: $(BUILD)/17_final.odb
	$(ROOT)/tb/scan/run_negative.sh $(BUILD)/srsa_final.v $(BUILD)/scan_chains.tsv

xprop:
	$(ROOT)/tb/xprop/run_xprop.sh

xprop-negative:
	$(ROOT)/tb/xprop/run_negative.sh

# Hold cells by endpoint class after each stage that adds them
# The final database alone is held to limits, set above trial c3's 2,668
# cells and 277 on scan links and well under r10's 4,362 and 2,200.
.PHONY: hold-cells
hold-cells: $(BUILD)/17_final.odb
	for stage in 12_cts 13_shift 14_groute; do \
		REPORT_DB=$(BUILD)/$$stage.odb $(OPENROAD) $(FLOW)/report_hold_cells.tcl || exit 1; \
	done
	REPORT_DB=$(BUILD)/17_final.odb HOLD_CELLS_MAX_TOTAL=3000 HOLD_CELLS_MAX_SCAN=300 \
		$(OPENROAD) $(FLOW)/report_hold_cells.tcl

# Hold cells that the final timing no longer needs
.PHONY: hold-surplus
hold-surplus: $(BUILD)/17_final.odb
	$(OPENROAD) $(FLOW)/report_hold_surplus.tcl

# Scan links by the clock leaf nets of their flops
.PHONY: scan-links
scan-links: $(BUILD)/17_final.odb
	$(OPENROAD) $(FLOW)/report_scan_links.tcl

# Hold at the SRAM inputs after the tree
sram-hold: $(BUILD)/12_cts.odb
	$(OPENROAD) $(FLOW)/report_sram_hold.tcl

# ---------------------------------------------------------------------------
# Sign-off: every result from a clean checkout to the GDS, the sign-off run
# and our own scripts.
# A step that fails does not stop the rest; the summary lists each with its
# time, and the target fails if any did.
# ---------------------------------------------------------------------------

.PHONY: signoff sign-off-run
SUMMARY := $(ROOT)/build/summary

# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
sign-off-run: $(BUILD)/srsa_final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS)

OWN_STEPS := run-excerpt hold-cells final-report read-views read-views-negative check-boundary check-boundary-negative \
	check-final check-clocks sram-hold check-negative check-spares check-spares-negative spare-reach spare-picture \
	scan-sim scan-sim-negative xprop xprop-negative

# Worst paths from the sign-off run and the global route congestion, for
# the run record
.PHONY: run-excerpt
run-excerpt:
	mkdir -p $(BUILD)/report
	python3 $(FLOW)/run_excerpt.py $(RUN) --signoff build/signoff/srsa --flow $(BUILD) > $(BUILD)/report/run_excerpt.txt

# Sign-off compares the committed views with the built ones, so the views
# come before it.
signoff:
	@rm -rf $(SUMMARY) && mkdir -p $(SUMMARY)
	@status=0; \
	for step in gds views sign-off-run $(OWN_STEPS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step > $(SUMMARY)/$$step.log 2>&1; then result=done; else result=FAILED; status=1; fi; \
		line="$$(printf '%-18s %-7s %6d s' $$step $$result $$(( $$(date +%s) - start )))"; \
		if [ $$step = gds ]; then line="$$line  $$(cat $(BUILD)/report/eco_status_func.txt $(BUILD)/report/eco_status_shift.txt 2>/dev/null | paste -sd' ' || echo 'no ECO status')"; fi; \
		if [ $$step = sign-off-run ]; then line="$$line  $$(grep -E '^SIGNOFF ' $(SUMMARY)/$$step.log | tail -n 1)"; fi; \
		echo "$$line" | tee -a $(SUMMARY)/summary.txt; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# Housekeeping
# ---------------------------------------------------------------------------

.PHONY: clean-flow

clean-flow:
	rm -rf $(BUILD)

# ---------------------------------------------------------------------------
# Tests (the README's test command, run by CI)
# ---------------------------------------------------------------------------

.PHONY: test model-test cases-test bench logic

SIGNOFF_CONFIG := signoff/srsa.toml
CASES_CHECK := $(ROOT)/build/cases-check

model-test:
	python3 model/srsa_model.py --self-test

# The committed cases must be exactly what the generator writes.
cases-test:
	rm -rf $(CASES_CHECK)
	python3 tests/gen_cases.py --out $(CASES_CHECK) > /dev/null
	diff -r --exclude=README.rst $(CASES_CHECK) tests/cases

bench:
	signoff run $(SIGNOFF_CONFIG) --out build/signoff-bench --only lock,design,bench,mutants,coverage

# Checks of the placed database that need no routing
logic: $(BUILD)/11_placed.odb
	signoff run $(SIGNOFF_CONFIG) -D database=11_placed --out build/signoff-logic \
		--only size,structure,crossings,placement,macros,grid

# The mutant that drops fail from the spread-limited flag's set term is
# equivalent at the ports; the proof must also fail with decide dropped.
.PHONY: limited-term
limited-term:
	tests/formal/limited_set_term.sh

test: model-test cases-test limited-term bench report check-floorplan early logic
