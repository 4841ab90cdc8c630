FLOW_DIR     := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# DESIGN
export DESIGN_NAME     = egilsay_fm
export DESIGN_NICKNAME = egilsay_fm
export PLATFORM        = asap7
export SDC_FILE        = $(PROJECT_ROOT)/constraints/egilsay_fm.sdc

# LIBRARIES AND CORNERS
# Setup is repaired at the slow corner and hold at the fast one. The SRAMs
# have a typical view only, which serves both.
export ASAP7_USE_VT    = LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
MACROS                 = fakeram7_64x256 fakeram_256x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/set_rc.tcl

# FLOORPLAN
# Die 442.80 x 88.56 um, five to one, with the core 2.16 um inside it.
export DIE_AREA           = 0 0 442.8 88.56
export CORE_AREA          = 2.16 2.16 440.64 86.4
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl

# MACROS AND TAPS
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macro_place.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_DIR)/scripts/pins.tcl
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5
export PLACE_DENSITY                 = 0.50

# ROUTING LAYERS
# M8 and M9 carry only the power grid.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
