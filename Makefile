# Pielinen-SRSA

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW := $(ROOT)/flow
BUILD := $(ROOT)/build/flow

# Runs are pinned to 8 threads so that they repeat exactly.
NUM_CORES := 8
OPENROAD := openroad -no_init -exit -threads $(NUM_CORES)

# ---------------------------------------------------------------------------
# Flow: ORFS synthesis, then our own stages, one database each
# ---------------------------------------------------------------------------

RTL := $(wildcard $(ROOT)/rtl/*.v)
COMMON := $(FLOW)/settings.tcl $(FLOW)/load.tcl
TIMED := $(COMMON) $(FLOW)/srsa_func.sdc
SYNTH := $(BUILD)/results/asap7/srsa/base/1_synth.odb

# The platform sets DONT_USE_CELLS after the design configuration, so
# DFFHQx4 (no scan twin) is added here on make's command line.
ORFS := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW)/config.mk NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*"

# stage script, database written
define stage
	mkdir -p $(BUILD)/log
	$(OPENROAD) -log $(BUILD)/log/$(2).log $(FLOW)/$(1).tcl
endef

.PHONY: flow ci-flow synth floorplan macros pins grid taps scan slices global stitch place report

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
stitch: $(BUILD)/10_stitched.odb
place: $(BUILD)/11_placed.odb
report: $(BUILD)/report/placed_summary.txt

$(SYNTH): $(RTL) $(FLOW)/config.mk $(FLOW)/srsa_func.sdc
	$(ORFS) clean_synth
	$(ORFS) synth

$(BUILD)/2_floorplan.odb: $(SYNTH) $(FLOW)/floorplan.tcl $(COMMON)
	$(call stage,floorplan,2_floorplan)

$(BUILD)/3_macros.odb: $(BUILD)/2_floorplan.odb $(FLOW)/macros.tcl $(COMMON)
	$(call stage,macros,3_macros)

$(BUILD)/4_pins.odb: $(BUILD)/3_macros.odb $(FLOW)/pins.tcl $(COMMON)
	$(call stage,pins,4_pins)

$(BUILD)/5_grid.odb: $(BUILD)/4_pins.odb $(FLOW)/grid.tcl $(COMMON)
	$(call stage,grid,5_grid)

$(BUILD)/6_taps.odb: $(BUILD)/5_grid.odb $(FLOW)/taps.tcl $(COMMON)
	$(call stage,taps,6_taps)

$(BUILD)/7_scan.odb: $(BUILD)/6_taps.odb $(FLOW)/scan.tcl $(COMMON)
	$(call stage,scan,7_scan)

$(BUILD)/8_slices.odb: $(BUILD)/7_scan.odb $(FLOW)/slice_place.tcl $(COMMON)
	$(call stage,slice_place,8_slices)

$(BUILD)/9_global.odb: $(BUILD)/8_slices.odb $(FLOW)/global_place.tcl $(TIMED)
	$(call stage,global_place,9_global)

$(BUILD)/10_stitched.odb: $(BUILD)/9_global.odb $(FLOW)/scan_stitch.tcl $(COMMON)
	$(call stage,scan_stitch,10_stitched)

$(BUILD)/11_placed.odb: $(BUILD)/10_stitched.odb $(FLOW)/detail_place.tcl $(TIMED)
	$(call stage,detail_place,11_placed)

$(BUILD)/report/placed_summary.txt: $(BUILD)/11_placed.odb $(FLOW)/report.tcl $(TIMED)
	$(call stage,report,12_report)

# ---------------------------------------------------------------------------
# Flow checks
# ---------------------------------------------------------------------------

.PHONY: check-floorplan early

check-floorplan: $(BUILD)/11_placed.odb
	$(OPENROAD) $(FLOW)/check_floorplan.tcl

early: $(BUILD)/11_placed.odb
	signoff run signoff/srsa.toml --early $(BUILD)/11_placed.odb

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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

# Checks of the placed database that need no routing
logic: $(BUILD)/11_placed.odb
	signoff run $(SIGNOFF_CONFIG) --only size,structure,crossings,placement,macros,grid

test: model-test cases-test bench report check-floorplan early logic
