export DESIGN_NAME = dpe_slice
export PLATFORM = asap7
export DPE_BUILD = build/dpe_slice

export VERILOG_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/dpe_slice.json"))["files"]))')
export SDC_FILE = constraints/dpe_slice.sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# CORNERS
export DPE_SLOW_LIBS = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export DPE_FAST_LIBS = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export DPE_TYPICAL_LIBS = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 909
export SYNTH_SCRIPT = flow/synth/synth.tcl

# FLOORPLAN
# Sized for 54% on the placed slice, which measured 12,468 um2 of cells, taps
# and macros with PARK_DEPTH = 8.
export DIE_AREA = 0 0 126.252 189.378
export CORE_AREA = 1.08 1.08 125.172 188.298
export DPE_UTILIZATION = 54
export DPE_UTILIZATION_TOLERANCE = 2
export DPE_ASPECT = 1.5

# MACRO PLACEMENT
export MACRO_PLACE_HALO = 2 2
export DPE_SRAM_GAP = 0.576
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
# The handle table is raised 40 rows so the port pins below it stay reachable.
export DPE_HANDLE_TABLE_RAISE = 10.8

# PINS
export DPE_PIN_EDGE = bottom
export DPE_PIN_LAYER = M5

# POWER
export DPE_SUPPLY_PIN_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.62

# SCAN
export DPE_SCAN_CHAINS = 2
export DPE_SCAN_MAX_HOP = 30
export DPE_SCAN_BALANCE = 0.02
export DPE_SCAN_COLUMN = 6
export DPE_SCAN_NOT_LAST = *stage1*

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
# The post-route repair's router reaches the two M4 spacing faults at the
# abutting banks within five passes and cannot clear them, so it stops after
# twelve instead of the default 64.
export DPE_ECO_END_ITER = 11
