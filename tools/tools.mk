# Tool binding for the make flow

# synthesis, place and route, simulation, equivalence
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

# place-and-route runs a Tcl script and exits
PNR_RUN = $(PNR) -exit -no_init

# open tools for pictures, timing reads and the GDS merge
OPENROAD ?= openroad
KLAYOUT ?= klayout
