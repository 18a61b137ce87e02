# -----------------------------------------------------------------------------
# config.mk  ORFS settings for the ros block
# -----------------------------------------------------------------------------

# =============================================================================
# Design
# =============================================================================

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = ros
export DESIGN_NICKNAME = ros

ROS_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ROS_WORK ?= $(ROS_ROOT)/build/flow
export ROS_ROOT
export ROS_WORK
export WORK_HOME = $(ROS_WORK)

# RTL file list and include folders come from the design file
ROS_DESIGN_JSON ?= $(ROS_ROOT)/design.json
ifeq ($(origin ROS_RTL_FILES),undefined)
  ROS_RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ROS_DESIGN_JSON))
  ROS_RTL_INCLUDES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(ROS_DESIGN_JSON))
endif
ifeq ($(strip $(ROS_RTL_FILES)),)
  $(error no RTL files: $(ROS_DESIGN_JSON) is missing or lists none)
endif

export VERILOG_FILES        = $(abspath $(addprefix $(ROS_ROOT)/,$(filter-out /%,$(ROS_RTL_FILES))) $(filter /%,$(ROS_RTL_FILES)))
export VERILOG_INCLUDE_DIRS = $(abspath $(addprefix $(ROS_ROOT)/,$(ROS_RTL_INCLUDES)))
export SYNTH_HDL_FRONTEND   = slang
export SDC_FILE             = $(ROS_ROOT)/constraints/ros_flow.sdc

# =============================================================================
# Macros
# =============================================================================

# The kit's views serve all four masters. The platform's own copy of the
# 512x64 Liberty gives A_DOUT a maximum capacitance in farads (6.4e-14),
# which stops the resizer (RSZ-0169). The kit's copy reads 0.064 pF and is
# otherwise the same.
ROS_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ROS_MACROS = \
  RM_IHPSG13_2P_512x32_c2_bm_bist \
  RM_IHPSG13_1P_512x32_c2_bm_bist \
  RM_IHPSG13_1P_256x32_c2_bm_bist \
  RM_IHPSG13_1P_512x64_c2_bm_bist

ROS_SRAM_VIEW = $(foreach macro,$(ROS_MACROS),$(ROS_SRAM_DIR)/$(1)/$(macro)$(2))

export ADDITIONAL_LEFS = $(call ROS_SRAM_VIEW,lef,.lef)
export ADDITIONAL_GDS  = $(call ROS_SRAM_VIEW,gds,.gds)
export ADDITIONAL_LIBS = $(call ROS_SRAM_VIEW,lib,_typ_1p20V_25C.lib)

# =============================================================================
# Corners
# =============================================================================

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(call ROS_SRAM_VIEW,lib,_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(call ROS_SRAM_VIEW,lib,_fast_1p32V_m55C.lib)
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(ADDITIONAL_LIBS)
export LIB_FILES      = $(TYP_LIB_FILES)

# Wire estimates at each corner carry sign-off's RC scaling
export LAYER_PARASITICS_FILE = $(ROS_ROOT)/flow/scripts/rc_corners.tcl

# =============================================================================
# Approved cells
# =============================================================================

# The list is derived at build time and binds every step that adds cells.
# The platform's own bars on the keeper, the spare clock gate and the
# double-drive reset flop stay. The platform also bars sg13g2_slgcp_1, which
# is the RTL's clock gate, so DONT_USE_CELLS is set here in full.
ROS_DONT_USE_FILE = $(ROS_WORK)/cells/dont_use.txt
ifeq ($(wildcard $(ROS_DONT_USE_FILE)),)
  $(error $(ROS_DONT_USE_FILE) is missing: derive the approved list first)
endif
override export DONT_USE_CELLS := $(shell cat $(ROS_DONT_USE_FILE)) \
  sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2

# The platform's minimum buffer is drive 1, which the list removes
override export MIN_BUF_CELL_AND_PORTS = sg13g2_buf_2 A X

# =============================================================================
# Synthesis
# =============================================================================

export ABC_AREA               = 1
export SYNTH_ARGS             = -booth
export ABC_CLOCK_PERIOD_IN_PS = 7500
export REMOVE_ABC_BUFFERS     = 1

# =============================================================================
# Floorplan
# =============================================================================

export ROS_CORE_UTILIZATION = 52
# The outline that release 1.0 sized at 52% is kept, so the chip sees the
# same block. The present netlist starts below 52%, which the floorplan
# check reports as a listed miss.
export ROS_CORE_SIZE        = 2244.00 1481.76
export ROS_ASPECT_RATIO     = 1.5
export ROS_MACRO_HALO       = 40
export MACRO_PLACE_HALO     = $(ROS_MACRO_HALO) $(ROS_MACRO_HALO)

export PRE_FLOORPLAN_TCL   = $(ROS_ROOT)/flow/scripts/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(ROS_ROOT)/flow/scripts/scan_swap.tcl
export MAKE_TRACKS         = $(ROS_ROOT)/flow/scripts/make_tracks.tcl
export MACRO_PLACEMENT_TCL = $(ROS_ROOT)/flow/scripts/macro_place.tcl
export TAPCELL_TCL         = $(ROS_ROOT)/flow/scripts/tapcell.tcl
export PDN_TCL             = $(ROS_ROOT)/flow/scripts/pdn.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_H       = Metal3
export IO_PLACER_V       = Metal2

# =============================================================================
# Placement
# =============================================================================

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ROS_ROOT)/flow/scripts/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(ROS_ROOT)/flow/scripts/io_place.tcl
export POST_GLOBAL_PLACE_TCL         = $(ROS_ROOT)/flow/scripts/port_buffers.tcl
export ROS_PORT_BUFFER_SPAN          = 800
export POST_DETAIL_PLACE_TCL         = $(ROS_ROOT)/flow/scripts/supply_check.tcl
export PLACE_DENSITY                 = 0.60

# Clock tree, routing and finish settings live apart, so that a change there
# leaves synthesis and placement as they are.
include $(ROS_ROOT)/flow/config_route.mk
