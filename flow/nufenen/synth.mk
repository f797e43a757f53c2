# ==============================================================================
# synth.mk : synthesis settings
# ==============================================================================

export SYNTH_HDL_FRONTEND     = slang
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8000
export REMOVE_ABC_BUFFERS     = 1

# Input pads would otherwise be taken as buffers. Flops are kept to the one
# cell with a scan twin, sg13g2_dfrbpq_1, so that every flop can be replaced.
export DONT_USE_CELLS += sg13g2_IOPad* \
                         sg13g2_dfrbp_1 \
                         sg13g2_dfrbpq_2
