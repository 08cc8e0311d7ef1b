# Team tool commands

# Synthesis: gatesyn runs tools/synth.tcl on the SYNTH_* variables
SYNTHESIZE = gatesyn $(PROJECT_ROOT)/tools/synth.tcl

# Place and route: laypnr takes OpenROAD's command line and scripts, and
# stands in for openroad under the OpenROAD-flow-scripts makefile
ROUTER = /usr/local/bin/laypnr
ROUTER_RUN = $(ROUTER) -exit -no_init -threads $(THREADS)

# Simulation and equivalence
SIMULATOR = poppy
EQUIVALENCE = eqcheck
