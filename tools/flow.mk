# ============================================================================
# flow.mk : tool command lines for synthesis, layout and simulation
# ============================================================================

# Versions the flow was built and checked with
SYNTH_VERSION := 0.19.0
PNR_VERSION   := 0.25.0
SIM_VERSION   := 2026-12-14
EQUIV_VERSION := 0.14.0

# Synthesis
# The run record makes a run end nonzero where its own checks fail.
SYNTH_CMD = gatesyn --run-record $(BUILD_DIR)/logs/synth.record.json tools/synth.tcl

# Place and route
# One script a stage, in a fresh session. The hooks of this folder are
# sourced by name from the stage scripts.
PNR_CMD   = laypnr -threads $(THREADS) -no_splash -exit
PNR_HOOKS = tools/hooks

# Layout viewer, GDS merge and pictures
LAYOUT_CMD = klayout -zz

# Simulation and equivalence
SIM_CMD   = poppy sim
EQUIV_CMD = eqcheck --config
include tools/equiv.mk

# Tool version check, run ahead of every stage
TOOL_CHECK = gatesyn --version | grep -q ' $(SYNTH_VERSION) ' \
	&& laypnr -version 2>&1 | grep -q '^$(PNR_VERSION) '
