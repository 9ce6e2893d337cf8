FLOW_HOME ?= /opt/orfs/flow
WORK_HOME := $(CURDIR)/build/flow
FLOW_VARIANT ?= base
NUM_CORES := 8
RESULTS := $(WORK_HOME)/results/asap7/malchin_kct/$(FLOW_VARIANT)
REPORTS := $(WORK_HOME)/reports/asap7/malchin_kct/$(FLOW_VARIANT)

# the platform assigns DONT_USE_CELLS outright, so only the command line can extend it.
# DFFHQx4 is added because it has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

.PHONY: synth floorplan place images clean ci-flow flow-gates check-floorplan check-floorplan-fails
.PHONY: cts grt route eco eco-variant final images-final views signoff

synth floorplan:
	$(ORFS) $@

place:
	$(ORFS) place
	$(MAKE) --no-print-directory $(REPORTS)/3_place_setup.rpt

$(REPORTS)/3_place_setup.rpt: $(RESULTS)/3_place.odb flow/place_report.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_place_report

images: place
	ODB=$(RESULTS)/3_place.odb IMAGE_PREFIX=$(REPORTS)/3_place \
	  xvfb-run -a -s "-screen 0 1600x1400x24" openroad -no_splash -gui -no_settings flow/save_images.tcl

images-final: final
	ODB=$(RESULTS)/6_final.odb IMAGE_PREFIX=$(REPORTS)/6_final \
	  xvfb-run -a -s "-screen 0 1600x1400x24" openroad -no_splash -gui -no_settings flow/save_images.tcl

flow-gates: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/flow_gates.tcl RUN_LOG_NAME_STEM=flow_gates

check-floorplan: place
	openroad -no_splash -python -exit scripts/check_floorplan.py $(RESULTS)/3_place.odb

# the check must also reject a layout with one macro out of its row, and say so.
check-floorplan-fails: place
	! openroad -no_splash -python -exit scripts/check_floorplan.py --move-macro $(RESULTS)/3_place.odb \
	  > $(REPORTS)/check_floorplan_moved.log 2>&1
	grep -q "^floorplan check failed" $(REPORTS)/check_floorplan_moved.log
	grep "^FAIL" $(REPORTS)/check_floorplan_moved.log

ci-flow: flow-gates check-floorplan check-floorplan-fails

# clock tree, with the clock report at each corner
cts:
	$(ORFS) cts
	$(MAKE) --no-print-directory clock-report-4_cts

# one corner a session, as sign-off reads it
clock-report-%:
	for corner in slow fast; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=$*_clock_$$corner \
	    CORNERS=$$corner CLOCK_REPORT_ODB=$*.odb CLOCK_REPORT_SDC=$*.sdc \
	    $(if $(filter 6_final,$*),CLOCK_REPORT_SPEF=$(RESULTS)/6_final.spef) || exit 1; \
	done

LOGS := $(WORK_HOME)/logs/asap7/malchin_kct/$(FLOW_VARIANT)

grt:
	$(ORFS) $(RESULTS)/5_1_grt.odb

# detailed route, with a copy kept as the input of the ECO
route:
	$(ORFS) $(RESULTS)/5_2_route.odb
	test $(RESULTS)/5_2_route_drt.odb -nt $(RESULTS)/5_1_grt.odb || cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_drt.odb
	$(ORFS) route

# ECO on the routed database, in a flow variant of its own so that the routed variant stays whole. The
# parasitics are extracted in a session of their own, and the ECO writes 5_2_route.odb, from which the stock fill
# and final steps go on. On this design its detailed route still stops with DRT-1231, so the signed flow does not
# use it yet.
ECO_RESULTS := $(WORK_HOME)/results/asap7/malchin_kct/eco

eco: route
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/5_2_route_drt.odb $(RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/
	$(MAKE) --no-print-directory FLOW_VARIANT=eco eco-variant
	$(MAKE) --no-print-directory FLOW_VARIANT=eco clock-report-6_final

eco-variant:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_2_extract \
	  EXTRACT_ODB=5_2_route_drt.odb EXTRACT_SDC=5_1_grt.sdc EXTRACT_SPEF=5_2_route_drt.spef
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco
	@# the stock run target pipes through tee, so the last message stands for the exit status
	grep -q "FLW-0956" $(LOGS)/5_2_eco.log
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-final

final:
	$(ORFS) final
	$(MAKE) --no-print-directory clock-report-6_final

# hand-off views, a Liberty view per corner in a session of its own
VIEWS := $(CURDIR)/build/views

views: final
	mkdir -p $(VIEWS)
	grep -v set_driving_cell constraints/func.sdc > $(VIEWS)/views.sdc
	for corner in slow fast; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner VIEWS_DIR=$(VIEWS) VIEWS_SDC=$(VIEWS)/views.sdc || exit 1; \
	done
	cp $(RESULTS)/6_final.v $(VIEWS)/malchin_kct.v
	cp $(RESULTS)/6_final.spef $(VIEWS)/malchin_kct.spef
	cp $(RESULTS)/6_final.sdc $(VIEWS)/malchin_kct.sdc
	cp $(RESULTS)/6_final.gds $(VIEWS)/malchin_kct.gds

# the whole flow, then sign-off and the project's own checks; every check runs before the verdict
signoff: views
	status=0; \
	signoff run signoff/malchin_kct.toml --out build/signoff -j $(NUM_CORES) || status=1; \
	tests/taps/elaborate.sh || status=1; \
	tests/taps/run.sh || status=1; \
	tests/xprop/run.sh || status=1; \
	FINAL_ODB=$(RESULTS)/6_final.odb tests/scan/run.sh || status=1; \
	python3 scripts/check_vt.py $(RESULTS)/1_2_yosys.v || status=1; \
	python3 scripts/check_utilization.py --start-utilization 56 $(RESULTS)/6_final.odb || status=1; \
	openroad -no_splash -python -exit scripts/check_floorplan.py $(RESULTS)/6_final.odb || status=1; \
	exit $$status

clean:
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/reports $(WORK_HOME)/objects
