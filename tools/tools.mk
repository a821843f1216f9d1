# Tool commands for the Makefile. Thread counts are pinned so that runs repeat and share the machine.
THREADS := 4
export THREADS

# Synthesis: gatesyn runs tools/synth.tcl, which reads RTL_FILES, SYNTH_SDC and SYNTH_OUT from the environment.
SYNTH := gatesyn tools/synth.tcl

# Place and route: laypnr takes OpenROAD's commands and runs one script of flow/ per stage.
PNR := laypnr -threads $(THREADS) -no_splash -exit

# Procedures that the layout scripts call for checks of the place and route tool's own.
FLOW_HOOKS := tools/hooks.tcl
export FLOW_HOOKS

# Simulation and equivalence.
SIM := poppy sim
EQUIV := eqcheck --config

# Pictures: laypnr draws none, so OpenROAD renders the DEF off screen.
PICTURE := QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit

# Versions, stamped so that a tool update reruns the stages.
TOOL_VERSIONS := gatesyn --version; laypnr --version; poppy --version; eqcheck --version; openroad -version
