# Pilchard-DPL build

DESIGN := pilchard_dpl
BUILD := build/$(DESIGN)
FLOW_HOME ?= /opt/orfs/flow

# Placement depends on the thread count, so it is fixed.
NUM_CORES := 8

SOURCES := $(sort $(wildcard rtl/*.sv))
CONSTRAINTS := constraints/$(DESIGN).sdc
SETTINGS := flow/config.mk

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 is barred because it has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(SETTINGS) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
	WORK_HOME=$(BUILD) RESULTS_DIR=$(BUILD) LOG_DIR=$(BUILD)/logs \
	REPORTS_DIR=$(BUILD)/reports OBJECTS_DIR=$(BUILD)/objects \
	DONT_USE_CELLS='$(DONT_USE)'

.PHONY: all synth floorplan place check-floorplan check-placed clean FORCE
.PHONY: model-test bench function early reset-x check-keepout vt-census clock-tree scan-shift
.PHONY: own-checks signoff ci
.DELETE_ON_ERROR:

all: place

# Stage inputs by content
# Each stage depends on a checksum of its inputs, rewritten only when the
# content changes, so that a checkout or a touch does not redo a stage.
define checksum
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@echo '$(NUM_CORES) $(MAKEOVERRIDES)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/sums/synth: $(SOURCES) $(CONSTRAINTS) $(SETTINGS) FORCE
	$(checksum)

$(BUILD)/sums/floorplan: $(BUILD)/1_synth.odb flow/floorplan.tcl flow/load.tcl flow/scan_swap.tcl \
		flow/pins.tcl flow/lanes.tcl flow/pdn.tcl $(CONSTRAINTS) $(SETTINGS) FORCE
	$(checksum)

$(BUILD)/sums/place: $(BUILD)/2_floorplan.odb flow/place.tcl flow/load.tcl flow/pins.tcl \
		$(CONSTRAINTS) $(SETTINGS) FORCE
	$(checksum)

FORCE:

# Synthesis
synth: $(BUILD)/1_synth.odb

$(BUILD)/1_synth.odb: $(BUILD)/sums/synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

# Floorplan, scan flops, pins, taps and power grid
floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_floorplan.odb: $(BUILD)/sums/floorplan
	$(ORFS) run RUN_SCRIPT=flow/floorplan.tcl RUN_LOG_NAME_STEM=2_floorplan

# Global and detailed placement
place: $(BUILD)/3_place.odb

$(BUILD)/3_place.odb: $(BUILD)/sums/place
	$(ORFS) run RUN_SCRIPT=flow/place.tcl RUN_LOG_NAME_STEM=3_place

# Floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/3_place.odb
	$(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# Constraints, macros and supplies on the placed design
check-placed: $(BUILD)/3_place.odb
	$(ORFS) run RUN_SCRIPT=scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed

include flow/backend.mk

# Function
SIGNOFF := signoff run signoff/$(DESIGN).toml -j $(NUM_CORES)

model-test:
	mkdir -p $(BUILD)/model
	verilator --binary --timing -j $(NUM_CORES) -Wno-fatal --top-module model_tb -Itests/cases \
		--Mdir $(BUILD)/model rtl/pdl_dither_pkg.sv tb/pdl_model_pkg.sv tests/model_tb.sv > $(BUILD)/model/build.log
	$(BUILD)/model/Vmodel_tb

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Constraints and taps on the placed design
early: $(BUILD)/3_place.odb
	$(SIGNOFF) --early $(BUILD)/3_place.odb --out build/signoff/early

# Own checks of targets that sign-off does not measure
reset-x:
	tclsh scripts/reset_x.tcl

check-keepout: $(BUILD)/6_final.odb
	DATABASE=$< openroad -exit -no_init -no_splash scripts/check_keepout.tcl

vt-census: $(BUILD)/6_final.odb
	DATABASE=$< openroad -exit -no_init -no_splash scripts/vt_census.tcl

clock-tree: $(BUILD)/6_final.odb
	DATABASE=$< SPEF=$(BUILD)/6_final.spef MAX_SKEW_PS=60 MAX_BALANCE_PS=30 SRAM_LEAD_PS="0 130" \
		openroad -exit -no_init -no_splash scripts/clock_tree.tcl

scan-shift: $(BUILD)/6_final.odb
	tclsh scripts/scan_shift.tcl -netlist $(BUILD)/6_final.v -chains $(BUILD)/reports/scan_chains.txt

own-checks: reset-x check-keepout vt-census clock-tree scan-shift check-views

# Everything from a clean checkout to GDS, the views and the whole sign-off.
# Each step runs even when an earlier check fails, and the target fails at the end.
signoff: place gds views
	status=0; \
	$(MAKE) -k --no-print-directory own-checks || status=1; \
	$(SIGNOFF) --out build/signoff/$(DESIGN) || status=1; \
	exit $$status

# Continuous integration: function, the flow through placement and the early run
ci:
	status=0; \
	$(MAKE) --no-print-directory model-test || status=1; \
	$(MAKE) --no-print-directory reset-x || status=1; \
	$(MAKE) --no-print-directory function || status=1; \
	$(MAKE) --no-print-directory place || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory check-placed || status=1; \
	$(MAKE) --no-print-directory early || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)
