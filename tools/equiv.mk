# Equivalence of a level's last netlist with its RTL

# Newest netlist of the level, final or placed
EQUIV_NETLIST ?= $(firstword $(if $(wildcard $(BUILD)/6_final.v $(BUILD)/3_place.v), \
  $(shell ls -t $(wildcard $(BUILD)/6_final.v $(BUILD)/3_place.v))) $(BUILD)/6_final.v)

# Hardened blocks are black boxes from their RTL, so their timing views stay out
EQUIV_MACRO_LIBS = $(filter-out $(foreach box,$(BLACKBOXES),%/$(box)_slow.lib),$(MACRO_LIBS_SLOW))

# Fill and tap cells carry no logic
EQUIV_IGNORED = $(FILL_CELLS) $(TAP_CELL)

# Scan controls held in functional mode
EQUIV_HELD ?= scan_en test_mode

# Wall-clock budget of the check in seconds
EQUIV_BUDGET ?= 600

.PHONY: equiv
equiv:
	SYNTH="$(SYNTH)" EQUIV_RUN="$(EQUIV_RUN)" EQUIV_NETLIST="$(EQUIV_NETLIST)" \
	  EQUIV_MACRO_LIBS="$(EQUIV_MACRO_LIBS)" EQUIV_IGNORED="$(EQUIV_IGNORED)" EQUIV_HELD="$(EQUIV_HELD)" \
	  EQUIV_BUDGET=$(EQUIV_BUDGET) tools/equiv.sh

# Wrappers that read a module as its neighbours read it
PROOF_FILES ?= $(wildcard tb/proofs/*.sv)

# Proofs that the surviving mutants change no output
.PHONY: mutant_proofs
mutant_proofs:
	SYNTH="$(SYNTH)" EQUIV_RUN="$(EQUIV_RUN)" EQUIV_BUDGET=$(EQUIV_BUDGET) MUTANTS="$(MUTANTS)" PROOF_FILES="$(PROOF_FILES)" \
	  tools/mutant_proofs.sh
