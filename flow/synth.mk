# Synthesis settings shared by both levels

export PLATFORM = asap7

# Mapping
# The stock adder map and RVT-first mapping leave the multipliers far short
# of the period, so we map without the adder cells and let yosys-abc choose
# among three threshold flavours. The first one named gives the flops and
# clock buffers.
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export ABC_CLOCK_PERIOD_IN_PS = 888.8
