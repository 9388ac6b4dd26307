# Satun-WF block settings read by make

BLOCK := satun_wf
RTL := $(sort $(wildcard rtl/*.sv))

# Constraints
# The constraints owner's functional SDC, or a minimal local one with the two clocks until it lands
SDC := $(firstword $(wildcard constraints/$(BLOCK)_func.sdc) $(BUILD)/minimal.sdc)
# Every file that the SDC reads, for the stages' stamps
CONSTRAINTS := $(SDC) $(wildcard constraints/$(BLOCK)_common.tcl)

# ABC delay target
# The 13.333 ns period less the 0.4 ns setup uncertainty and about 1.4 ns for wires and OCV
ABC_DELAY_PS := 11500
