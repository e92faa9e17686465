# Tool commands

# Synthesis
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_EFFORT ?= high
export SYNTH_EFFORT
# Choices of an earlier synthesis that a changed level's synthesis follows; empty for a level of its own
SYNTH_LIKE ?=
export SYNTH_LIKE

# Place and route, scripted in OpenROAD's commands
PNR = laypnr
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(THREADS) -log
PNR_RUN_ROUTE = $(PNR) -exit -no_init -no_splash -threads $(ROUTE_THREADS) -log

# Procs that stand for the router's own commands in the layout's scripts, and in the change stage
# of a functional change on a released layout
export PNR_HOOKS = tools/pnr_hooks.tcl
export PNR_CHANGE_HOOKS = tools/pnr_change_hooks.tcl

# Setup repair option that changes only the cells of failing paths
export REPAIR_FAILING_ONLY = -few_cells

# Simulation, four-state
SIM = poppy sim
SIM_TOP = --top tb
SIM_SEED = --seed
SIM_TOP_OPTION = --top
SIM_OPTIONS = --threads $(THREADS)
SIM_NETLIST_OPTIONS = -nospecify
SIM_VERILATE = poppy verilate

# Static timing of the project's own checks, in the place-and-route tool, with the delay model that
# the hooks set (sign-off's by default: inputs one by one)
TIMER = $(PNR) -exit -no_init -no_splash -threads $(THREADS)
export TIMER_HOOKS = tools/timer_hooks.tcl

# Equivalence
EQUIV = eqcheck
EQUIV_RUN = $(EQUIV) --config

# Versions, part of every stage's content stamp
TOOL_VERSIONS = $(SYNTH) --version; $(PNR) --version
