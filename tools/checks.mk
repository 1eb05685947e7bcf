# Tools for the project checks

# four-state simulation, compiled and run in one call
CHECK_SIM ?= poppy sim

# gate-level runs use the kit's cell models without their timing
CHECK_SIM_GATE ?= poppy sim -nospecify

# layout tool, which alone reads its own databases and writes them as DEF for the checks
CHECK_LAYOUT_TOOL ?= laypnr -no_splash -exit
