# Commands of the tools behind the idle power check

# Idle power check: an RTL run of the bench finds the windows, a gate-level run writes
# SAIF activity over one window, and the router reports power from it.
# $(call POWER_RTL_SIM,FILE_LIST,BENCH,PLUSARGS)
POWER_RTL_SIM = poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps -f $(1) --top $(2) $(3)

# $(call POWER_SIM,FILE_LIST,BENCH,INSTANCE,FROM_PS,TO_PS,SAIF,PLUSARGS). -timeout ends the
# run at the window's end and the simulator then exits 1, so the caller judges the run by
# its log and its SAIF file, not by its exit status.
POWER_SIM = poppy sim --threads 2 --build-threads 2 --timescale 1ns/1ps -nospecify -f $(1) --top $(2) \
            --activity $(6) --activity-scope $(2).$(3) --activity-from $(4) -timeout $(5) $(7)

POWER_ANALYSIS = laypnr -exit tools/power.tcl
