# Pilchard-DPL back end: clock trees to hand-off views
# Included by the Makefile, whose checksum, ORFS and variables it uses.

VIEWS := $(BUILD)/views

.PHONY: cts grt route eco finish gds views

# Stage inputs by content
$(BUILD)/sums/cts: $(BUILD)/3_place.odb flow/cts.tcl flow/scan_stitch.tcl flow/regions.tcl \
		flow/load.tcl $(CONSTRAINTS) $(SETTINGS) FORCE
	$(checksum)

$(BUILD)/sums/grt: $(BUILD)/4_cts.odb flow/global_route.tcl flow/regions.tcl flow/load.tcl \
		$(CONSTRAINTS) $(SETTINGS) FORCE
	$(checksum)

$(BUILD)/sums/route: $(BUILD)/5_1_grt.odb flow/route.tcl flow/load.tcl $(CONSTRAINTS) $(SETTINGS) FORCE
	$(checksum)

$(BUILD)/sums/eco: $(BUILD)/5_2_route.odb flow/eco.tcl flow/route_nets.tcl flow/regions.tcl flow/load.tcl \
		$(CONSTRAINTS) $(SETTINGS) FORCE
	$(checksum)

$(BUILD)/sums/finish: $(BUILD)/5_3_eco.odb flow/finish.tcl flow/load.tcl $(CONSTRAINTS) $(SETTINGS) FORCE
	$(checksum)

$(BUILD)/sums/gds: $(BUILD)/6_final.def $(SETTINGS) FORCE
	$(checksum)

$(BUILD)/sums/views: $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(BUILD)/6_final.gds \
		flow/view_timing.tcl flow/view_abstract.tcl $(CONSTRAINTS) $(SETTINGS) FORCE
	$(checksum)

# Scan chains, clock trees and repair after the trees
cts: $(BUILD)/4_cts.odb

$(BUILD)/4_cts.odb: $(BUILD)/sums/cts
	$(ORFS) run RUN_SCRIPT=flow/cts.tcl RUN_LOG_NAME_STEM=4_cts

# Global routing and repair
grt: $(BUILD)/5_1_grt.odb

$(BUILD)/5_1_grt.odb: $(BUILD)/sums/grt
	$(ORFS) run RUN_SCRIPT=flow/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt

# Fill and detailed routing
route: $(BUILD)/5_2_route.odb

$(BUILD)/5_2_route.odb: $(BUILD)/sums/route
	$(ORFS) run RUN_SCRIPT=flow/route.tcl RUN_LOG_NAME_STEM=5_2_route

# Timing repair and the router's last markers, on the routed database
eco: $(BUILD)/5_3_eco.odb

$(BUILD)/5_3_eco.odb: $(BUILD)/sums/eco
	$(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_3_eco

$(BUILD)/5_2_route.spef: $(BUILD)/5_2_route.odb ;

# Final database, netlist, DEF and parasitics
finish: $(BUILD)/6_final.odb

$(BUILD)/6_final.odb: $(BUILD)/sums/finish
	$(ORFS) run RUN_SCRIPT=flow/finish.tcl RUN_LOG_NAME_STEM=6_final

$(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef: $(BUILD)/6_final.odb ;

# Layout, streamed with the platform's layer map
gds: $(BUILD)/6_final.gds

$(BUILD)/6_final.gds: $(BUILD)/sums/gds
	$(ORFS) do-gds

# Hand-off views
# Each timing model is written in a session of its own corner, and each
# mode's constraints in a session of their own.
views: $(VIEWS)/$(DESIGN).lef

$(VIEWS)/$(DESIGN).lef: $(BUILD)/sums/views
	$(ORFS) run RUN_SCRIPT=flow/view_timing.tcl RUN_LOG_NAME_STEM=view_ss VIEW_CORNER=ss
	$(ORFS) run RUN_SCRIPT=flow/view_timing.tcl RUN_LOG_NAME_STEM=view_tt VIEW_CORNER=tt
	$(ORFS) run RUN_SCRIPT=flow/view_timing.tcl RUN_LOG_NAME_STEM=view_ff VIEW_CORNER=ff
	$(ORFS) run RUN_SCRIPT=flow/view_abstract.tcl RUN_LOG_NAME_STEM=view_shift SIGNOFF_MODE=shift
	$(ORFS) run RUN_SCRIPT=flow/view_abstract.tcl RUN_LOG_NAME_STEM=view_func SIGNOFF_MODE=func
	cp $(BUILD)/6_final.gds $(VIEWS)/$(DESIGN).gds
	cp $(BUILD)/6_final.v $(VIEWS)/$(DESIGN).v
	cp $(BUILD)/6_final.spef $(VIEWS)/$(DESIGN).spef
