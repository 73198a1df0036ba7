# ============================================================================
# config.mk : top settings for the make flow
# ============================================================================

# Database that the checks and the early sign-off run read
PLACED_DEF ?= $(BUILD_DIR)/place.def

# Floorplan targets of the placed top
LEVEL_CHECKS = python3 scripts/check_top_floorplan.py --def $(PLACED_DEF) \
	--engine-lef build/kbd_engine/views/kbd_engine.lef
