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

.PHONY: all synth floorplan place check-floorplan clean FORCE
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

clean:
	rm -rf $(BUILD)
