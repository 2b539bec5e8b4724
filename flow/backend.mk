# Pilchard-DPL back end: clock trees to hand-off views
# Included by the Makefile, whose checksum, ORFS and variables it uses.

VIEWS := $(BUILD)/views

.PHONY: cts grt route eco recover finish gds views check-views

# Stage inputs by content
$(BUILD)/sums/cts: $(BUILD)/3_place.odb flow/cts.tcl flow/clock_cells.tcl flow/clock_balance.tcl flow/clock_routes.tcl \
		flow/scan_stitch.tcl flow/load.tcl $(CONSTRAINTS) $(SETTINGS) FORCE
	$(checksum)

$(BUILD)/sums/grt: $(BUILD)/4_cts.odb flow/balance.tcl flow/global_route.tcl flow/clock_cells.tcl \
		flow/clock_balance.tcl flow/clock_routes.tcl flow/load.tcl $(CONSTRAINTS) $(SETTINGS) FORCE
	$(checksum)

$(BUILD)/sums/route: $(BUILD)/5_1_grt.odb flow/route.tcl flow/load.tcl $(CONSTRAINTS) $(SETTINGS) FORCE
	$(checksum)

$(BUILD)/sums/eco: $(BUILD)/5_2_route.odb flow/eco.tcl flow/eco_route.tcl flow/clock_balance.tcl \
		flow/clock_routes.tcl flow/load.tcl scripts/clock_sinks.tcl \
		$(CONSTRAINTS) $(SETTINGS) FORCE
	$(checksum)

$(BUILD)/sums/recover: $(BUILD)/5_3_eco.odb $(BUILD)/5_3_eco.spef flow/recover.tcl flow/load.tcl \
		scripts/clock_sinks.tcl scripts/vt_census.tcl $(CONSTRAINTS) $(SETTINGS) FORCE
	$(checksum)

$(BUILD)/sums/finish: $(BUILD)/5_4_recover.odb flow/finish.tcl flow/load.tcl $(CONSTRAINTS) $(SETTINGS) FORCE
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

# Clock balance on global routes, then global routing and repair in a
# session of their own
grt: $(BUILD)/5_1_grt.odb

$(BUILD)/5_1_grt.odb: $(BUILD)/sums/grt
	$(ORFS) run RUN_SCRIPT=flow/balance.tcl RUN_LOG_NAME_STEM=5_1_balance
	$(ORFS) run RUN_SCRIPT=flow/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt

# Fill and detailed routing
route: $(BUILD)/5_2_route.odb

$(BUILD)/5_2_route.odb: $(BUILD)/sums/route
	$(ORFS) run RUN_SCRIPT=flow/route.tcl RUN_LOG_NAME_STEM=5_2_route

# Timing repair and the router's last markers, on the routed database
eco: $(BUILD)/5_3_eco.odb

# The router may stop on a pin without access point (DRT-1231) on a net that
# the repair did not touch. That pin's net then loses its wire as well and the
# routing runs again, at most six times.
ECO_ROUTE_ATTEMPTS := 1 2 3 4 5 6

$(BUILD)/5_3_eco.odb: $(BUILD)/sums/eco
	$(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_3_eco
	rm -f $(BUILD)/5_3_eco_pins.txt
	@for attempt in $(ECO_ROUTE_ATTEMPTS); do \
	  log=$(BUILD)/logs/5_3_eco_route_$$attempt.log; \
	  if $(ORFS) run RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=5_3_eco_route_$$attempt \
	      && grep -q 'FLW-0747' $$log && ! grep -q 'ERROR' $$log; then \
	    exit 0; \
	  fi; \
	  pin=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log | head -1); \
	  if [ -z "$$pin" ]; then \
	    echo "repair routing failed without DRT-1231, see $$log"; rm -f $@; exit 1; \
	  fi; \
	  echo "attempt $$attempt: pin $$pin without access point, its net is routed again"; \
	  echo "$$pin" >> $(BUILD)/5_3_eco_pins.txt; \
	done; \
	echo "repair routing failed after $(words $(ECO_ROUTE_ATTEMPTS)) attempts"; rm -f $@; exit 1

$(BUILD)/5_2_route.spef: $(BUILD)/5_2_route.odb ;

$(BUILD)/5_3_eco.spef: $(BUILD)/5_3_eco.odb ;

# Leakage recovery by Vt swaps, with the census and TT leakage before and after
recover: $(BUILD)/5_4_recover.odb

$(BUILD)/5_4_recover.odb: $(BUILD)/sums/recover
	DATABASE=$(BUILD)/5_3_eco.odb VT_REPORT_ONLY=1 openroad -exit -no_init -no_splash scripts/vt_census.tcl \
		> $(BUILD)/reports/5_4_census_before.txt
	$(ORFS) run RUN_SCRIPT=flow/recover.tcl RUN_LOG_NAME_STEM=5_4_recover
	DATABASE=$@ VT_REPORT_ONLY=1 openroad -exit -no_init -no_splash scripts/vt_census.tcl \
		> $(BUILD)/reports/5_4_census_after.txt
	rm -f $(BUILD)/reports/5_4_slack.txt
	for stage in 5_3_eco 5_4_recover; do for mode in func shift; do for corner in slow fast; do \
	  DATABASE=$(BUILD)/$$stage.odb SPEF=$(BUILD)/$$stage.spef MODE=$$mode CORNER=$$corner \
	    openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/mode_slack.tcl | grep '^mode_slack' \
	    >> $(BUILD)/reports/5_4_slack.txt || exit 1; \
	done; done; done
	! grep -q FAIL $(BUILD)/reports/5_4_slack.txt

$(BUILD)/5_4_recover.spef: $(BUILD)/5_4_recover.odb ;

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
# mode's constraints in a session of their own. A model may be at most
# VIEW_PESSIMISM_PS pessimistic at any port against flat timing, and never
# optimistic; its header states the figure.
VIEW_PESSIMISM_PS := 2

views: $(VIEWS)/$(DESIGN).lef

$(VIEWS)/$(DESIGN).lef: $(BUILD)/sums/views
	$(ORFS) run RUN_SCRIPT=flow/view_timing.tcl RUN_LOG_NAME_STEM=view_ss VIEW_CORNER=ss \
		VIEW_PESSIMISM_PS=$(VIEW_PESSIMISM_PS)
	$(ORFS) run RUN_SCRIPT=flow/view_timing.tcl RUN_LOG_NAME_STEM=view_tt VIEW_CORNER=tt \
		VIEW_PESSIMISM_PS=$(VIEW_PESSIMISM_PS)
	$(ORFS) run RUN_SCRIPT=flow/view_timing.tcl RUN_LOG_NAME_STEM=view_ff VIEW_CORNER=ff \
		VIEW_PESSIMISM_PS=$(VIEW_PESSIMISM_PS)
	$(ORFS) run RUN_SCRIPT=flow/view_abstract.tcl RUN_LOG_NAME_STEM=view_shift SIGNOFF_MODE=shift
	$(ORFS) run RUN_SCRIPT=flow/view_abstract.tcl RUN_LOG_NAME_STEM=view_func SIGNOFF_MODE=func
	cp $(BUILD)/6_final.gds $(VIEWS)/$(DESIGN).gds
	cp $(BUILD)/6_final.v $(VIEWS)/$(DESIGN).v
	cp $(BUILD)/6_final.spef $(VIEWS)/$(DESIGN).spef

# Each view read once by the tool that uses it: the abstract and the netlist
# in OpenROAD, each Liberty model in OpenSTA on a one-instance top, next to
# the flat timing of the same database at the same corner. All three fail on
# a fault. The port timing fails at every port where a model is optimistic,
# or more than VIEW_PESSIMISM_PS pessimistic, in setup or hold at any corner.
check-views: $(VIEWS)/$(DESIGN).lef
	VIEWS=$(VIEWS) PART=abstract KEEPOUT_UM=$$(sed -n 's/^export KEEPOUT_SIZE = //p' $(SETTINGS)) \
		openroad -exit -no_init -no_splash scripts/check_views.tcl
	VIEWS=$(VIEWS) PART=netlist KEEPOUT_UM=0 openroad -exit -no_init -no_splash scripts/check_views.tcl
	rm -f $(VIEWS)/check_ports.txt $(VIEWS)/check_flat_*.txt
	for corner in ss tt ff; do \
	  DATABASE=$(BUILD)/6_final.odb SPEF=$(BUILD)/6_final.spef CORNER=$$corner VIEWS=$(VIEWS) \
	    openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/view_ports.tcl \
	    | grep '^view_ports' >> $(VIEWS)/check_ports.txt || exit 1; \
	  MODEL=1 PESSIMISM_PS=$(VIEW_PESSIMISM_PS) CORNER=$$corner VIEWS=$(VIEWS) \
	    sta -exit scripts/view_ports.tcl \
	    | grep '^view_ports' >> $(VIEWS)/check_ports.txt || exit 1; \
	done
	cat $(VIEWS)/check_ports.txt
	! grep -q FAIL $(VIEWS)/check_ports.txt
	test $$(grep -c ' \(inputs\|outputs\) setup .* hold ' $(VIEWS)/check_ports.txt) -eq 12
	test $$(grep -c '^view_ports: compared ' $(VIEWS)/check_ports.txt) -eq 3
