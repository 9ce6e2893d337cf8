export DESIGN_NAME = malchin_kct
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_DIR := $(PROJECT_DIR)/flow
FLOW_VARIANT ?= base
flow_results := $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/$(FLOW_VARIANT)
flow_logs := $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NAME)/$(FLOW_VARIANT)

export NUM_CORES ?= 8

# synthesis
design_files := $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))")
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(design_files))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_canonicalize.tcl
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT RVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# corners for placement and later
# the macro has only its typical view, which is read at both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# floorplan
# the outline frozen at RTL freeze (plan, Floorplan): a die of 168.666 x 135.733 um; the rows snap to a core of
# 164.592 x 131.490 um from (2.052, 2.16).
export DIE_AREA = 0 0 168.666 135.733
export CORE_AREA = 2 2 166.666 133.733
# scan flops go in before the floorplan, so that every later stage sees them.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_CHANNEL = 5.0
export MACRO_ROW_HALO = 2.0
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# spare cells
# one cluster of SPARE_MIX and its tie cell at each grid point, so that every row point lies within SPARE_REACH um
# of a cluster; none in the port zones along the pin edges or in the mouths below the macro channels
export SPARE_STAGE ?= place
export SPARE_MIX = SDFHx1_ASAP7_75t_L 2 INVx2_ASAP7_75t_L 2 INVx4_ASAP7_75t_L 1 BUFx2_ASAP7_75t_L 1 \
  BUFx4_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 \
  XOR2x1_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 1
export SPARE_TIE = TIELOx1_ASAP7_75t_L
export SPARE_REACH = 14
export SPARE_ROWS = 4
export SPARE_PORT_ZONE = 5
export SPARE_MOUTH_DEPTH = 10
export SPARE_CLOCK_RADIUS = 10

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# the global placer leaves a few cells over the macro row, up to 42 um from the nearest row
# and beyond the legalizer's default reach of 100 rows.
export DETAIL_PLACEMENT_ARGS = -max_displacement {500 200}
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/connect_supplies.tcl

# scan stitching
# chains are stitched by location after global placement, before resizing.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# the stock rules do not list these hooks, so an edit would not rerun the stage.
$(flow_results)/1_1_yosys_canonicalize.rtlil: $(SYNTH_CANONICALIZE_TCL)
$(flow_results)/2_1_floorplan.odb: $(PRE_FLOORPLAN_TCL)
$(flow_results)/2_2_floorplan_macro.odb: $(POST_MACRO_PLACE_TCL)
$(flow_results)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL)
$(flow_results)/3_5_place_dp.odb: $(POST_DETAIL_PLACE_TCL)

# clock tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# a leaf of 60 um across broke the 60 ps clock slew at TT (bank 3 access clock)
export CTS_CLUSTER_DIAMETER = 30
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
# the stock repair runs before the hook has rebuilt the port budgets on the tree, so it is skipped
# and the hook repairs instead. SDC_FILE is no longer set when the hook runs.
export SKIP_CTS_REPAIR_TIMING = 1
export FUNC_SDC = $(PROJECT_DIR)/constraints/func.sdc
# The tree hook re-orders each scan chain by clock leaf before the repair, latest leaf first, because the hold
# repair buffers most hops between leaves. first keeps the leaves in the order the stitch met them, and 0 leaves
# the chains as stitched.
export SCAN_REORDER ?= latest
# ps the macros are clocked ahead of their access registers, for their hold at every corner
export MACRO_CLOCK_LEAD = 80
# ps the reg_clk crossing registers are set ahead of the clk mean on placement estimates. It was 25 while the
# clock trunks were estimated with 32% too much capacitance, and is 0 with the fitted clock RC. The ECO takes
# reg_clk delay stages off on extracted parasitics where reg_clk still ends up late.
export REG_CLK_ESTIMATE_LEAD = 0

# timing repair, ps
# A hold margin of 12 ps took the hold buffers from 3,486 to 7,095, half of them on scan inputs, so the
# margin stays at 5 and the few misses after extraction are left to the ECO.
export HOLD_SLACK_MARGIN = 5
# The ECO repairs hold on extracted parasitics to a margin of its own. Its route lowered the repaired endpoints'
# slack by up to 2.1 ps (5 ps repaired, 2.9 ps signed at FF), and flat timing in a chip reads hold inside the
# block worse than the block alone (runs/flat_hold.rst), so the signed block must keep 6 ps at every corner.
export ECO_HOLD_SLACK_MARGIN = 10
# ps the ECO adds to the hold uncertainty from clk to reg_clk, the largest loss of that class in flat timing
export ECO_CLK_TO_REG_CLK_HOLD_MARGIN = 30
export SETUP_SLACK_MARGIN = 5
# The ECO's sizing brought the bank 6 write-data paths from -2.0 to +5.1 ps on its parasitics, and they signed at
# -0.3 ps after its route (release 1.3 candidate), so the ECO sizes to a margin of its own.
export ECO_SETUP_SLACK_MARGIN = 15
# rounds of setup sizing, each judged again on the extraction (flow/eco_sizing.tcl)
export ECO_SETUP_ROUNDS = 3
# stages before each scan_out port made SLVT after the ECO, up to the port's input buffer (flow/eco_scan_enable.tcl)
export ECO_SCAN_ENABLE_STAGES = 24
# percent; one signal pin was 5% over its slew limit once extracted
export SLEW_MARGIN = 10

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl

# finishing
# M8 and M9 get resistances in the final report session, for the drop analysis.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl

$(flow_results)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) $(FLOW_DIR)/scan_chains_json.tcl $(FLOW_DIR)/spares.tcl
$(flow_results)/2_3_floorplan_tapcell.odb: $(FLOW_DIR)/spares.tcl
$(flow_results)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(FLOW_DIR)/scan_reorder.tcl $(FLOW_DIR)/scan_chains_json.tcl $(FLOW_DIR)/spares.tcl \
  $(LAYER_PARASITICS_FILE)
$(flow_logs)/6_report.log: $(PRE_FINAL_REPORT_TCL)
