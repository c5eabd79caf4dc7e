# Fillet-CTA synthesis settings

export PLATFORM = asap7
export DESIGN_NAME = fillet_cta
export DESIGN_NICKNAME = $(LEVEL)

# Sources and revision
export VERILOG_FILES = $(RTL_FILES)
ifeq ($(LEVEL),fillet_cta_quota)
export VERILOG_DEFINES = -DCTA_QUOTA
endif

# Constraints, with the clock period for ABC in ps
export SDC_FILE = constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Map at the slow corner (SS, 0.63 V, 100 C); LVT comes first so flip-flops and clock buffers are LVT.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# SRAM macros
SRAMS = fakeram7_256x34 fakeram_256x128 fakeram7_256x32 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

# Map for speed: the stock adder cells and ABC inside synth leave long carry chains at 800 MHz.
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0
