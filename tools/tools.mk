# Commands of the tools behind each step, for the Makefile

# Synthesis: one Tcl script, driven by the exported variables of the level
SYNTH = gatesyn tools/synth.tcl

# Floorplan, placement and views: OpenROAD's commands, run as a script
PNR = laypnr -exit

# Four-state simulation of the reset checks: $(call FOURSTATE_SIM,FILE_LIST,TOP)
FOURSTATE_SIM = poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps -f $(1) --top $(2)

# Scan shift run of a placed netlist: $(call SCAN_SIM,FILE_LIST,TOP). Timing checks
# are off, since the cells' models carry no delays.
SCAN_SIM = poppy sim --threads 2 --build-threads 2 --timescale 1ns/1ps -nospecify -f $(1) --top $(2)

# The router's own settings for placement and repair, and its congestion estimate,
# sourced by the flow's scripts
export PLACE_SETTINGS = tools/place_settings.tcl
export CONGESTION_REPORT = tools/congestion.tcl

# The router's own settings for the clock tree and routing, and its GDS writer
export CLOCK_SETTINGS = tools/clock_settings.tcl
export ROUTE_SETTINGS = tools/route_settings.tcl
export GDS_WRITER = tools/gds.tcl

# Equivalence of each level's netlist with its RTL, and its own test on a bad netlist
include tools/equiv.mk
