FLOW_HOME ?= /opt/orfs/flow
WORK_HOME := $(CURDIR)/build/flow
FLOW_VARIANT ?= base
NUM_CORES := 6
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

clean:
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/reports $(WORK_HOME)/objects
