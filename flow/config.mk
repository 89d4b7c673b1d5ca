# Contour tracer flow settings

ifndef PROJECT_DIR
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
export VIEWS_DIR ?= $(WORK_HOME)/views

# Design
export DESIGN_NAME = contour_tracer
export DESIGN_NICKNAME = contour_tracer
export PLATFORM = sky130hd
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/func.sdc

# Macros
# The LEF copies carry antenna gate areas. The Liberty copies hold the
# address and mask pins to 0.5 ns in place of the kit's 0.04 ns, which no
# driver meets (see the Makefile's views rule).
SRAM_NAMES = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(VIEWS_DIR)/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(VIEWS_DIR)/$(name)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(SRAM_KIT)/gds/$(name).gds)

# Corners
# The SRAMs have only a typical view, so it serves both corners.
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Synthesis
# The area script with -noabc and no adder map gave the fastest logic on
# sky130hd at this size, for about 9% more area.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 12500
export SKIP_REPORT_METRICS = 1

# Register arrays
# The rename table and the release queue become flip-flops before synthesis
# widens them, so that their flip-flops keep the names the RTL gives them.
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/scripts/register_arrays.tcl

# Floorplan outline
# Fixed at RTL freeze: 46% starting utilization of the synthesized cells and
# macros, with a 4:1 die and 417 rows.
export DIE_WIDTH = 4580.48
export DIE_HEIGHT = 1145.12
export CORE_MARGIN = 5.44
export TAP_CELL_NAME = sky130_fd_sc_hd__tapvpwrvgnd_1

# Macro keep-outs and the GCell grid
# The SRAMs' top edges sit 0.575 um above a boundary of the global router's
# 6.9 um GCells, which start at the die's origin. Their obstructions end
# 0.62 um and their north pins' centres 0.53 um below the top edge, so the
# boundary falls between the two.
export MACRO_HALO = 5
export MACRO_GRID = 6.9
export MACRO_GRID_OFFSET = 0.575

# Pins
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# Placement
# Timing-driven global placement repeats repair over the whole netlist. At
# 73,000 cells its first round alone ran past 25 minutes, so it is left for
# timing-closure runs (GPL_TIMING_DRIVEN=1).
export PLACE_DENSITY ?= 0.50
export GPL_TIMING_DRIVEN ?= 0

# Cell padding during global placement, in sites on each side
# Two sites on each side spread the cells' pins. With one, W24's detailed
# routes still had 2,672 violations after nine passes and 46,961 after three,
# on met1 and met2 inside the join unit's region and the matcher beside it;
# with two, the detailed route of the same netlist ended clean after twelve
# passes in 35 minutes, with 6,928 violations after the fourth (G13, W25).
# The wider spread costs timing before the global repair (clock tree -0.89 ns
# against -0.15 ns). Without padding, the routability step inflated the join
# unit's cells by 20% inside a region that cannot grow, and the detailed
# router found about 130,000 violations on its first pass (G11).
export GPL_PAD_SITES ?= 2

# Join unit region during global placement (x0 y0 x1 y1, um)
# In the join band of the floorplan, from the front end's east edge at x 1,150
# um to 60 um west of the fragment macros, and 700 um of the strip's height
# around the central channel. The placer spreads a region's cells over all of
# it, so its size sets the unit's density: its 16,345 cells with scan flops
# (157,000 um2) fill it to 42%. At 600 um high (48%) a global route of the
# padded clock-tree database with 40% of met1 and 35% of met2 held back left
# edges over, and at 700 um none (G12).
export JOIN_REGION = 1150 220 1690 920

# Routability-driven placement inflates cells where the wiring estimate
# crowds. Without it, global routing overflowed by 77 tracks over the run
# queue, whose cells were spread evenly at the density target.
export GPL_ROUTABILITY_DRIVEN ?= 1

# Routing layers
# Signals stay on met1 to met4. Met5 carries only the power grid.
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# Floorplan check
# Utilization after placement: the planned 46% with room for scan, taps and repair.
export UTILIZATION_MAX = 55
