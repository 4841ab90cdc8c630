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

# CLOCK TREE
# In trial trees on one placement, SLVT buffers gave a mean register latency
# of 321 ps at the slow corner, where LVT ones gave 367. With no inverters in
# the tree, every net of its free part carries the clock upright, so an SRAM
# chain can tap any of them.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_ROOT_BUFFER        = BUFx24_ASAP7_75t_SL
export CLOCK_SKEW_TARGET      = 30
export CLOCK_WIRE_LAYER       = M5
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/clock_tree.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_FILE       = $(SDC_FILE)

# Repair pads endpoints that meet hold only narrowly, against coupling that
# sign-off does not model, unless the margin is just under zero. That padding
# took 4,210 buffers in two calls on the global routes.
export HOLD_SLACK_MARGIN      = -0.1

# SRAM CLOCKS
# Each SRAM clock pin gets a chain from a free net of the tree within 150 um,
# a strong cell at the tap and up to two delay cells at the pin, tuned to
# arrive 60 ps before the register mean at the slow corner. Taps over 30 um
# away get a delay cell at the pin, which keeps the edge there sharp.
export SRAM_CLOCK_LEAD        = 60
export SRAM_CLOCK_CORNER      = slow
export SRAM_CLOCK_DRIVER      = BUFx12_ASAP7_75t_SL
export SRAM_CLOCK_BUFFER      = BUFx4_ASAP7_75t_L
export SRAM_CLOCK_RADIUS      = 150
export SRAM_CLOCK_NEAR        = 30

# CELLS
# The platform bars every cell with xp in its name, the HB delay cells among
# them, and every clock gate. From the clock tree on the flow takes these
# lists instead. They free the delay cells for hold repair, and the clock
# gates for the tree builder alone (a mean latency of 380 ps became 321),
# since a gate's size moves the latency of its whole branch.
export TREE_DONT_USE_CELLS  = *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* \
  N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF*
export ROUTE_DONT_USE_CELLS = $(TREE_DONT_USE_CELLS) ICG*

# GLOBAL ROUTE
# The SRAM row blocks M1 to M4, so every horizontal wire across it runs on
# M6. With the platform's 25% held back, M6 overflowed by one track on 28
# edges at the banks' pin edges, where real tracks were still free, and with
# 15% on one or two. M4 and M6 hold back 10%.
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/scripts/pre_global_route.tcl
export ROUTE_LAYER_ADJUSTMENTS = M4 0.10 M6 0.10

# SRAM CLOCK TRIM
# The cell that drives each SRAM clock pin is sized again on the global
# routes, to the size nearest the lead whose slew at the pin stays under
# 70 ps at the slow corner. Sign-off allows 60 at the typical corner.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/post_global_route.tcl
export SRAM_CLOCK_TRIM_CELLS = BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_L \
  BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_SL
export SRAM_CLOCK_SLEW       = 70

# DETAILED ROUTE
# The router reaches the scoreboard's 24 nm pins on M4 only, through a strip
# kept clear on V4 and M5 in front of them.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/pre_detail_route.tcl
export PIN_ACCESS_MACROS    = fakeregfile_128x64
export PIN_ACCESS_KEEPOUT   = 0.04
export PIN_ACCESS_LAYERS    = V4 M5

# FILLERS
# Rows are filled after routing, with plain fillers only, since the decap
# cells hold M1 shapes that can meet routed M1 wires.
export ROUTE_FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
