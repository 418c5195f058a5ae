export DESIGN_NAME = fle_top
export DESIGN_NICKNAME = fle
export PLATFORM = asap7

# SOURCES
# The hash package comes first because the units import it, and the other files follow in name order.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = rtl/fle_h3_pkg.sv $(sort $(filter-out rtl/fle_h3_pkg.sv,$(wildcard rtl/*.sv)))
export SDC_FILE = constraints/fle_flow.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# SYNTHESIS
# Map at the slow corner, which sets the clock. The stock full and half adder cells make slow carry chains at
# this period, so the adder map stays empty and ABC maps adders with the rest, once, with its delay script.
# The first flavor gives the flops, ties and taps.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0

export NUM_CORES = 4
