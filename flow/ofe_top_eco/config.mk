# ofe_top after the engineering change of release 1.1 (the JOB_CYCLES register)
#
# The level is the released ofe_top: the same floorplan, constraints, macros and scan segments.
# Its RTL is the released RTL with the patches of eco/ applied, in a copy under build/eco/src. Its
# layout is not built from scratch: the change stage takes the released top's final layout and
# changes only what the patched RTL needs (flow/ofe_top_eco/change.tcl).

ECO_SRC = build/eco/src
RTL_FILES = $(ECO_SRC)/rtl/ofe_lane_pkg.sv $(ECO_SRC)/rtl/ofe_tile_pkg.sv $(ECO_SRC)/rtl/ofe_clk_gate.sv \
  $(ECO_SRC)/rtl/ofe_sync.sv $(ECO_SRC)/rtl/ofe_reset_sync.sv $(ECO_SRC)/rtl/ofe_reset_ctrl.sv \
  $(ECO_SRC)/rtl/ofe_event_hold.sv $(ECO_SRC)/rtl/ofe_axil_regs.sv $(ECO_SRC)/rtl/ofe_seq.sv \
  $(ECO_SRC)/rtl/ofe_isp_rx.sv $(ECO_SRC)/rtl/ofe_sram_256x64.sv $(ECO_SRC)/rtl/ofe_sram_256x256.sv \
  $(ECO_SRC)/rtl/ofe_frame_buf.sv $(ECO_SRC)/rtl/ofe_warp_delay.sv $(ECO_SRC)/rtl/ofe_warp_fetch.sv \
  $(ECO_SRC)/rtl/ofe_warp_interp.sv $(ECO_SRC)/rtl/ofe_warp.sv $(ECO_SRC)/rtl/ofe_npu_tx.sv \
  $(ECO_SRC)/rtl/ofe_job_timer.sv $(ECO_SRC)/rtl/ofe_tile.sv $(ECO_SRC)/rtl/ofe_top.sv
include flow/ofe_top/config.mk

# Synthesis reads the patched copy, which make writes first, and builds the operators as the
# released top's synthesis did, so that the unchanged logic keeps its form
SYNTH_DEPS = eco_sources eco_start
export SYNTH_LIKE = build/ofe_top/1_synth.choices

# The job counter's increment is built for a tighter budget than the clock, because the change stage
# can only size its cells once they sit in the released layout
export SYNTH_SDC = constraints/ofe_top_eco.synth.sdc

# The change starts from the released top's final layout, which make builds first
export ECO_START = build/ofe_top/6_final.odb
ECO_START_LEVEL = ofe_top
ECO_START_SYNTH = build/ofe_top/1_synth.v
ECO_START_NETLIST = build/ofe_top/6_final.v

# Change stage: the edit list from the netlists, then the edits on the layout
CHANGE_EDITS_SCRIPT = scripts/eco/edits.py
# An endpoint that the solver leaves open: keep (left as released) or change (taken as changed)
CHANGE_UNDECIDED ?= keep
export CHANGE_SCRIPT = flow/ofe_top_eco/change.tcl
CHANGE_HOOKS = $(PNR_CHANGE_HOOKS)

# The change stage reads the edit list that the Makefile names
export CHANGE_EDITS

# Hold uncertainty at the new registers that capture from the other clock: the constraints' 8 ps and
# 6 ps more, the excess of sign-off's 14 to 15 ps gap on those paths over the ports' 9.9 ps
export CHANGE_CROSSING_HOLD_UNCERTAINTY = 14

# Committed views of the changed top, beside those of release 1.0
VIEW_COPY = views/ofe_top_eco
