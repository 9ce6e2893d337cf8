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
.PHONY: check-hold-coverage check-hold-coverage-fails
.PHONY: cts grt route eco eco-variant eco-finish final images-final views signoff hold-margin spare-trial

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

images-final:
	ODB=$(ECO_RESULTS)/6_final.odb IMAGE_PREFIX=$(REPORTS)/6_final \
	  xvfb-run -a -s "-screen 0 1600x1400x24" openroad -no_splash -gui -no_settings flow/save_images.tcl

flow-gates: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/flow_gates.tcl RUN_LOG_NAME_STEM=flow_gates

check-floorplan: place
	openroad -no_splash -python -exit scripts/check_floorplan.py $(RESULTS)/3_place.odb

# the check must also reject a layout with one macro out of its row, one with a spare cell missing and another in
# a port zone, one with a don't-use delay cell on the scan enable, and the die of release 1.3 (169.218 x 136.174 um),
# and say so.
check-floorplan-fails: place
	! openroad -no_splash -python -exit scripts/check_floorplan.py --move-macro $(RESULTS)/3_place.odb \
	  > $(REPORTS)/check_floorplan_moved.log 2>&1
	grep -q "^floorplan check failed" $(REPORTS)/check_floorplan_moved.log
	grep "^FAIL" $(REPORTS)/check_floorplan_moved.log
	! openroad -no_splash -python -exit scripts/check_floorplan.py --drop-spare $(RESULTS)/3_place.odb \
	  > $(REPORTS)/check_floorplan_spares.log 2>&1
	grep -q "^floorplan check failed" $(REPORTS)/check_floorplan_spares.log
	grep "^FAIL spare cluster .* expected" $(REPORTS)/check_floorplan_spares.log
	grep "^FAIL .* spare cells in the .* port zone" $(REPORTS)/check_floorplan_spares.log
	! openroad -no_splash -python -exit scripts/check_floorplan.py --dont-use $(RESULTS)/3_place.odb \
	  > $(REPORTS)/check_floorplan_dont_use.log 2>&1
	grep -q "^floorplan check failed" $(REPORTS)/check_floorplan_dont_use.log
	grep "^FAIL 1 cells of the don't-use master HB1xp67" $(REPORTS)/check_floorplan_dont_use.log
	grep "^FAIL .* scan flops have SE off scan_en" $(REPORTS)/check_floorplan_dont_use.log
	! openroad -no_splash -python -exit scripts/check_floorplan.py --die 169.218 136.174 $(RESULTS)/3_place.odb \
	  > $(REPORTS)/check_floorplan_die.log 2>&1
	grep -q "^floorplan check failed" $(REPORTS)/check_floorplan_die.log
	grep "^FAIL die .*, expected 169.218 x 136.174 um" $(REPORTS)/check_floorplan_die.log

# The hold-margin script on the placed database, without parasitics, must time every register in both modes, and
# must fail with its own message on the shift mode of before, which held scan_en high and so stopped the clock at
# every clock gate.
HOLD_COVERAGE := $(REPORTS)/hold_coverage

check-hold-coverage: place
	rm -rf $(HOLD_COVERAGE)
	mkdir -p $(HOLD_COVERAGE)
	for mode in func shift; do \
	  HOLD_MARGIN_ODB=$(RESULTS)/3_place.odb HOLD_MARGIN_SPEF=none HOLD_MARGIN_CORNER=SS HOLD_MARGIN_MODE=$$mode \
	    HOLD_MARGIN_OUT=$(HOLD_COVERAGE) openroad -no_splash -exit -threads 4 scripts/hold_margin.tcl \
	    > $(HOLD_COVERAGE)/$$mode.log 2>&1 || { tail -n 5 $(HOLD_COVERAGE)/$$mode.log; exit 1; }; \
	  grep -Ex "registers timed: ([0-9]+) of \1" $(HOLD_COVERAGE)/hold_$${mode}_SS.txt || exit 1; \
	done

check-hold-coverage-fails: place
	mkdir -p $(HOLD_COVERAGE)_held
	sed '/^# derates$$/i set_case_analysis 1 [get_ports scan_en]' constraints/shift.sdc \
	  > $(HOLD_COVERAGE)_held/shift_scan_en_high.sdc
	grep -q "^set_case_analysis 1 \[get_ports scan_en\]$$" $(HOLD_COVERAGE)_held/shift_scan_en_high.sdc
	! HOLD_MARGIN_ODB=$(RESULTS)/3_place.odb HOLD_MARGIN_SPEF=none HOLD_MARGIN_CORNER=SS HOLD_MARGIN_MODE=shift \
	  HOLD_MARGIN_SDC=$(HOLD_COVERAGE)_held/shift_scan_en_high.sdc HOLD_MARGIN_OUT=$(HOLD_COVERAGE)_held \
	  openroad -no_splash -exit -threads 4 scripts/hold_margin.tcl > $(HOLD_COVERAGE)_held/shift.log 2>&1
	grep "^registers timed: " $(HOLD_COVERAGE)_held/shift.log
	grep "^FAIL .* registers have no clock arrival in the shift mode" $(HOLD_COVERAGE)_held/shift.log

ci-flow: flow-gates check-floorplan check-floorplan-fails check-hold-coverage check-hold-coverage-fails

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
# and final steps go on. Its final database is the one that is signed.
ECO_RESULTS := $(WORK_HOME)/results/asap7/malchin_kct/eco

eco: route
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/5_2_route_drt.odb $(RESULTS)/5_1_grt.sdc $(RESULTS)/scan_chains.json $(ECO_RESULTS)/
	$(MAKE) --no-print-directory FLOW_VARIANT=eco eco-variant
	$(MAKE) --no-print-directory FLOW_VARIANT=eco clock-report-6_final

eco-variant:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_2_extract \
	  EXTRACT_ODB=5_2_route_drt.odb EXTRACT_SDC=5_1_grt.sdc EXTRACT_SPEF=5_2_route_drt.spef
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco
	@# the stock run target pipes through tee, so the last message stands for the exit status
	grep -q "FLW-0956" $(LOGS)/5_2_eco.log
	$(MAKE) --no-print-directory eco-finish

# from the ECO's routed database on: the scan enable stage, fill, the final report and the GDS
eco-finish:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_scan_enable.tcl RUN_LOG_NAME_STEM=5_2_eco_scan_enable
	grep -q "FLW-0976" $(LOGS)/5_2_eco_scan_enable.log
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-final do-gds

final:
	$(ORFS) final
	$(MAKE) --no-print-directory clock-report-6_final

# hand-off views, each timed view in an openroad session of one corner. views-only writes them from an existing
# final database, so VIEWS_FROM can name another run's results and VIEWS another folder.
VIEWS := $(CURDIR)/build/views
VIEWS_FROM := $(ECO_RESULTS)

.PHONY: views-only

views: eco
	$(MAKE) --no-print-directory views-only

views-only:
	rm -rf $(VIEWS)/work
	rm -f $(VIEWS)/malchin_kct* $(VIEWS)/arc_check.txt
	mkdir -p $(VIEWS)/work
	for corner in slow fast; do \
	  for mode in func shift; do \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/write_sdc_views.tcl RUN_LOG_NAME_STEM=views_sdc_$${mode}_$$corner \
	      CORNERS=$$corner VIEWS_MODE=$$mode VIEWS_DIR=$(VIEWS) VIEWS_CHECK=$(VIEWS)/work \
	      VIEWS_ODB=$(VIEWS_FROM)/6_final.odb VIEWS_SPEF=$(VIEWS_FROM)/6_final.spef || exit 1; \
	  done; \
	  suffix=$$(test $$corner = slow && echo ss || echo ff); \
	  grep -v -e set_driving_cell -e set_case_analysis $(VIEWS)/malchin_kct_func_$$suffix.sdc \
	    > $(VIEWS)/work/model_$$suffix.sdc || exit 1; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner VIEWS_DIR=$(VIEWS) VIEWS_MODEL_SDC=$(VIEWS)/work/model_$$suffix.sdc \
	    VIEWS_ODB=$(VIEWS_FROM)/6_final.odb VIEWS_SPEF=$(VIEWS_FROM)/6_final.spef || exit 1; \
	done
	openroad -no_splash -threads 4 -python -exit scripts/write_scan_chains.py \
	  $(VIEWS_FROM)/6_final.odb $(VIEWS_FROM)/scan_chains.json $(VIEWS)/malchin_kct.scan
	openroad -no_splash -threads 4 -python -exit scripts/write_spares.py $(VIEWS_FROM)/6_final.odb \
	  --list $(VIEWS)/malchin_kct_spares.csv
	cp $(VIEWS_FROM)/6_final.v $(VIEWS)/malchin_kct.v
	cp $(VIEWS_FROM)/6_final.spef $(VIEWS)/malchin_kct.spef
	cp $(VIEWS_FROM)/6_final.gds $(VIEWS)/malchin_kct.gds
	scripts/check_views.sh $(VIEWS)

# hold margin for a chip that times the block flat, at each corner and mode, two sessions at a time. Each report
# must time every register and count no endpoint under the bound.
HOLD_MARGIN_BOUND_PS := 6
HOLD_MARGIN_OUT := $(CURDIR)/build/hold_margin

hold-margin:
	rm -rf $(HOLD_MARGIN_OUT)
	mkdir -p $(HOLD_MARGIN_OUT)
	for corner in FF SS TT; do \
	  for mode in func shift; do \
	    HOLD_MARGIN_ODB=$(ECO_RESULTS)/6_final.odb HOLD_MARGIN_SPEF=$(ECO_RESULTS)/6_final.spef \
	      HOLD_MARGIN_CORNER=$$corner HOLD_MARGIN_MODE=$$mode HOLD_MARGIN_BOUND_PS=$(HOLD_MARGIN_BOUND_PS) \
	      HOLD_MARGIN_OUT=$(HOLD_MARGIN_OUT) openroad -no_splash -exit -threads 4 scripts/hold_margin.tcl \
	      > $(HOLD_MARGIN_OUT)/$${mode}_$$corner.log 2>&1 & \
	  done; \
	  wait; \
	done
	status=0; \
	for corner in FF SS TT; do \
	  for mode in func shift; do \
	    summary=$(HOLD_MARGIN_OUT)/hold_$${mode}_$$corner.txt; \
	    grep -Eqx "registers timed: ([0-9]+) of \1" $$summary \
	      || { echo "hold margin: $$mode $$corner has registers without a clock arrival, or no coverage line"; status=1; }; \
	    grep -qx "endpoints under $(HOLD_MARGIN_BOUND_PS) ps: 0" $$summary \
	      || { echo "hold margin: $$mode $$corner has endpoints under $(HOLD_MARGIN_BOUND_PS) ps, or no report"; status=1; }; \
	  done; \
	done; \
	exit $$status

# the spare clusters added to a copy of a signed database, as a flow variant that sign-off can read
# (signoff run ... -D variant=spare_trial)
SPARE_TRIAL_FROM ?= $(ECO_RESULTS)
SPARE_TRIAL := $(WORK_HOME)/results/asap7/malchin_kct/spare_trial

spare-trial:
	mkdir -p $(SPARE_TRIAL)
	cp $(SPARE_TRIAL_FROM)/6_final.gds $(SPARE_TRIAL)/
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/spare_trial.tcl RUN_LOG_NAME_STEM=spare_trial \
	  SPARE_TRIAL_ODB=$(SPARE_TRIAL_FROM)/6_final.odb SPARE_TRIAL_OUT=$(SPARE_TRIAL)/6_final.odb

# the whole flow, then sign-off and the project's own checks; every check runs before the verdict
signoff: views
	status=0; \
	signoff run signoff/malchin_kct.toml --out build/signoff -j $(NUM_CORES) || status=1; \
	$(MAKE) --no-print-directory hold-margin || status=1; \
	openroad -no_splash -threads 4 -python -exit scripts/write_spares.py $(ECO_RESULTS)/6_final.odb \
	  --same-as $(RESULTS)/5_2_route_drt.odb || status=1; \
	tests/taps/elaborate.sh || status=1; \
	tests/taps/run.sh || status=1; \
	tests/xprop/run.sh || status=1; \
	FINAL_ODB=$(ECO_RESULTS)/6_final.odb tests/scan/run.sh || status=1; \
	VIEWS_DIR=$(VIEWS) VIEWS_RESULTS=$(VIEWS_FROM) tests/views/run.sh || status=1; \
	python3 scripts/check_vt.py $(ECO_RESULTS)/6_final.odb || status=1; \
	python3 scripts/check_utilization.py $(RESULTS)/3_place.odb || status=1; \
	openroad -no_splash -python -exit scripts/check_floorplan.py $(ECO_RESULTS)/6_final.odb || status=1; \
	exit $$status

clean:
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/reports $(WORK_HOME)/objects
