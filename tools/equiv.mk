# ============================================================================
# equiv.mk : eqcheck proof of each level's layout netlist
# ============================================================================

# Clocks and scan ports per level
EQUIV_CLOCKS_kbd_engine := clk
EQUIV_CLOCKS_kbd_top    := clk hclk
EQUIV_SCAN_ENABLE       := scan_en
EQUIV_SCAN_OUT          := scan_out

# Budgets
# The engine took 17 s and 0.9 GB at two threads, the placed top 24 s and
# 1.5 GB at four.
EQUIV_WALL_S ?= 1800
EQUIV_RSS_GB ?= 16

# Proof of $(EQUIV_NETLIST) in $(EQUIV_DIR), through $(EQUIV_BRIDGE) where
# that is set, all of which the Makefile sets
EQUIV_RUN = EQUIV_CMD='$(EQUIV_CMD)' EQUIV_VERSION=$(EQUIV_VERSION) SYNTH_VERSION=$(SYNTH_VERSION) \
	EQUIV_CLOCKS='$(EQUIV_CLOCKS_$(LEVEL))' \
	EQUIV_SCAN_ENABLE=$(EQUIV_SCAN_ENABLE) EQUIV_SCAN_OUT=$(EQUIV_SCAN_OUT) \
	EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_RSS_GB=$(EQUIV_RSS_GB) \
	tools/equiv.sh $(LEVEL) $(EQUIV_NETLIST) $(EQUIV_DIR) $(EQUIV_BRIDGE)
