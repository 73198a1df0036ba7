# ============================================================================
# config.mk : engine settings for the make flow
# ============================================================================

# Database that the checks and the early sign-off run read
PLACED_DEF ?= $(BUILD_DIR)/place.def

# Floorplan and scan targets of the placed engine
LEVEL_CHECKS = python3 scripts/check_engine_floorplan.py --def $(PLACED_DEF) \
	--pin-order $(FLOW_DIR)/kbd_engine/pin_order.txt --chains 8 \
	--util-min 0.54 --util-max 0.65
