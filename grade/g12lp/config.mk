# The low-power grade's flow settings are the grade's, on its own netlist.
# Settings below override the grade's.

include $(dir $(lastword $(MAKEFILE_LIST)))../g12/config.mk

GRADE_ROOT := $(PROJECT_ROOT)/build/g12lp

# DESIGN

export SYNTH_NETLIST_FILES = $(GRADE_ROOT)/synth/dms.v

# MACRO CLOCK GATES
# Each macro clock pin hangs on a clock gate of its own (ICGx4), and the
# gate's clock pin, not the macro's, comes off the tree and hangs on a tap
# of its own (flow/cts.tcl, flow/post_cts.tcl): one group a gate, so a span
# of 0. The gate's delay counts in the choice of tap, so the earliest taps
# within a wider reach are tried. The lead below warns in the flow log;
# the clock-skew check holds the bar of doc/specification.rst.

export MACRO_CLOCK_GATE = ICGx4_ASAP7_75t_L
export MACRO_CLOCK_SPAN = 0
export MACRO_CLOCK_REACH = 250
export MACRO_CLOCK_TRIALS = 12
export MACRO_CLOCK_LEAD = 32

# The gate's delay and the wire from the root take about as long as the
# register tree's depth (run L1: 4 to 20 ps of lead from the root net), so
# buffers at the root delay every register, and the gates hang on the root
# net ahead of them, each through a buffer beside the root that drives the
# long wire.

export MACRO_CLOCK_ROOT_DELAY = 3
export MACRO_CLOCK_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export MACRO_CLOCK_BUFFER_AT_TAP = 1

# CLOSING ECO
# The hold repair padded scan_in[15] towards the APB side's chain head for
# the shift mode, and left the functional mode 0.8 ps of setup at SS on that
# input against the grade's 15 ps (run H2). It now keeps 25 ps of setup on
# the paths that it pads.
export ECO_HOLD_SETUP_MARGIN = 25
