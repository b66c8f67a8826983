# Command lines of the ECO stages, beside those of tools.mk, which every
# stage of the release 1.1 flow depends on

# The ECO stage runs on the back end's thread count.
PNR_BACKEND_SCRIPT = $(LAYPNR) -exit -no_init -threads $(BACKEND_CORES)

# The equivalence tool's own solver answers the ECO patch's questions, on
# DIMACS files (exit 10 satisfiable, 20 not).
SAT_SOLVER = $(EQCHECK) sat

# Synthesis on the spare cells' masters alone, from which the metal-only
# patch takes its gates; as SYNTHESIZE otherwise.
SYNTHESIZE_SPARES = $(subst tools/synth.tcl,tools/synth_spares.tcl,$(SYNTHESIZE))
