# ofe_top after power recovery (release 1.2)
#
# The level is the changed top of release 1.1, with the recovered tile in place of the released one.
# Its layout starts from the changed top's final layout (flow/recovery.tcl).

# The recovered tile's views and layout
TILE_VIEWS = views/ofe_tile_recovery
include flow/ofe_top_eco/config.mk
export MACRO_GDS = build/ofe_tile_recovery/6_final.gds

# The recovery starts from the changed top's final layout, with the recovered tile's views built first
export RECOVERY_START = build/ofe_top_eco/6_final.odb
RECOVERY_BEFORE = ofe_top_eco:final ofe_tile_recovery:views

# The synthesized netlist of the level that the recovery starts from
START_SYNTH = build/ofe_top_eco/1_synth.v

# Equivalence compares the recovered netlist with the patched RTL, through the changed top's synthesis
export EQUIV_STAGES = build/ofe_top_eco/1_synth_stages

# Parasitics as sign-off extracts them, in the recovery stage and in the final stage, whose SPEF the
# views, the handoff and the flat timing read
export RECOVERY_RC = flow/signoff_rc.tcl
export FINAL_RC = flow/signoff_rc.tcl

# Margins in ps: sign-off's worst slack of release 1.1 (setup 13.2, hold 7.6) and the largest residual
# between this timing and sign-off's (2 for setup; 7 for hold, because a session with both corners
# drops the fast arcs of RVT XOR2 and XNOR2 that the slow library lacks)
export RECOVERY_SETUP_MARGIN = 15.2
export RECOVERY_HOLD_MARGIN = 14.6

# Slack in ps that a removed delay cell's neighbours keep beyond the margins, for the wires that
# the estimate leaves out
export RECOVERY_SAFETY = 1

# Setup slack in ps above the margin that the nets of a downsized cell and the input net of a removed
# delay cell keep, for their new routes; the tile's first trial lost 1.9 ps there without it
export RECOVERY_REROUTE_GUARD = 10

# Slack in ps that the routes of joined nets may cost where it is already under a margin
export RECOVERY_TOLERANCE = 0.5

# Functions whose corner libraries differ in their arcs keep their threshold and size
export RECOVERY_KEEP = XOR2* XNOR2*

# Hold delay cells may come out. Cells keep their sizes: on the tile's trial, the routes of the
# 1,057 nets of 880 downsized cells cost 0.6 ps at the worst setup endpoint, which they do not touch,
# for at most 0.14 mW (the breakdown's bound for downsizing every cell of the tile)
export RECOVERY_DOWNSIZE = 0

# Delay cells stay at the top. The routes of the joined nets move the clock arrival of registers near
# them by up to 2 ps, and the constraints count the port delays from the latest register's arrival:
# with 1,335 delay cells out, sign-off read the isp_valid input 1.9 ps and the axi_wdata inputs'
# hold 0.2 ps below release 1.1, for 0.03 mW.
export RECOVERY_DELAY_CELLS = 0

# Committed views of the recovered top
VIEW_COPY = views/ofe_top_recovery
