# ============================================================================
# Makefile : detector build, per level and stage
# ============================================================================

LEVEL     ?= kbd_engine
THREADS   ?= 4
BUILD_DIR ?= build/$(LEVEL)

FLOW_DIR  := flow
export FLOW_HOME ?= /opt/orfs/flow

include tools/flow.mk

# Level settings, such as the checks of the placed design
-include $(FLOW_DIR)/$(LEVEL)/config.mk

.PHONY: ci ci-bench ci-engine ci-top all synth floorplan pdn place cts route eco final views gds \
        sram-views checks early equiv flat handoff picture signoff clean-level help
.DEFAULT_GOAL := help

help:
	@echo "make synth|floorplan|pdn|place|cts|route|final|views|gds LEVEL=kbd_engine|kbd_top"
	@echo "make checks|early|equiv|flat|handoff|signoff LEVEL=kbd_engine|kbd_top"

# ============================================================================
# Sources per level
# ============================================================================

RTL_COMMON := rtl/kbd_pkg.sv $(sort $(wildcard rtl/common/*.sv))
RTL_ENGINE := $(sort $(wildcard rtl/engine/*.sv))
RTL_TOP    := $(sort $(wildcard rtl/top/*.sv))

RTL_FILES_kbd_engine := $(RTL_COMMON) $(RTL_ENGINE)
RTL_FILES_kbd_top    := $(RTL_COMMON) $(RTL_ENGINE) $(RTL_TOP)

# The top sees the engine as a hardened block with its own views.
ENGINE_VIEWS           := $(sort $(wildcard build/kbd_engine/views/*))
BLACKBOXES_kbd_top     := kbd_engine
STAGE_INPUTS_kbd_top   := $(ENGINE_VIEWS)

RTL_FILES    ?= $(RTL_FILES_$(LEVEL))
SDC_FILE     ?= constraints/$(LEVEL).sdc
STAGE_INPUTS ?= $(STAGE_INPUTS_$(LEVEL))
FLOW_COMMON  := $(addprefix $(FLOW_DIR)/common/,platform.tcl procs.tcl scan.tcl vt_budget.tcl)

# Procedures that a level's stage scripts share
FLOW_LEVEL_kbd_engine := $(FLOW_DIR)/kbd_engine/fences.tcl
FLOW_LEVEL   := $(FLOW_LEVEL_$(LEVEL))
HOOK_FILES   := $(sort $(wildcard $(PNR_HOOKS)/*.tcl)) $(sort $(wildcard $(PNR_HOOKS)/$(LEVEL)/*.tcl))

export LEVEL THREADS BUILD_DIR FLOW_DIR SDC_FILE
export RTL_FILES
export RTL_INCLUDE := rtl
export SYNTH_BLACKBOXES := $(BLACKBOXES_$(LEVEL))
export PNR_HOOKS

# ============================================================================
# Stage runner
# ============================================================================

# $(call run_stage,NAME,INPUT FILES,OUTPUT FILES,COMMAND)
# A stage runs only when the hash of its input files' contents and of its
# command differs from the one kept beside its outputs, or an output is
# missing. Dates and paths play no part, so an unchanged netlist stops the
# chain and a copied build folder stays current.
define run_stage
	@mkdir -p $(BUILD_DIR)/logs
	@$(TOOL_CHECK) || { echo "$(1): tool versions differ from tools/flow.mk"; exit 1; }
	@key=$$( { echo '$(4)'; sha256sum $(2) | cut -d' ' -f1; } | sha256sum | cut -d' ' -f1 ); \
	 stamp=$(BUILD_DIR)/$(1).key; \
	 missing=0; for out in $(3); do [ -f $$out ] || missing=1; done; \
	 if [ $$missing = 0 ] && [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$key" ]; then \
	   echo "$(LEVEL) $(1): unchanged"; \
	 else \
	   rm -f $$stamp; start=$$(date +%s); \
	   echo "$(LEVEL) $(1): running, log in $(BUILD_DIR)/logs/$(1).log"; \
	   if $(4) > $(BUILD_DIR)/logs/$(1).log 2>&1; then \
	     echo $$key > $$stamp; \
	     echo "$(LEVEL) $(1): done in $$(( $$(date +%s) - start )) s"; \
	   else \
	     tail -n 30 $(BUILD_DIR)/logs/$(1).log; echo "$(LEVEL) $(1): failed"; exit 1; \
	   fi; \
	 fi
endef

# $(call layout_stage,NAME,PREVIOUS)
# Runs flow/LEVEL/NAME.tcl on the previous stage's database.
define layout_stage
$(call run_stage,$(1),$(FLOW_DIR)/$(LEVEL)/$(1).tcl $(FLOW_COMMON) $(FLOW_LEVEL) $(HOOK_FILES) $(SDC_FILE) \
	$(if $(2),$(BUILD_DIR)/$(2).odb,$(BUILD_DIR)/synth/$(LEVEL).v) $(STAGE_INPUTS),\
	$(BUILD_DIR)/$(1).odb $(BUILD_DIR)/$(1).def,\
	STAGE=$(1) $(PNR_CMD) $(FLOW_DIR)/$(LEVEL)/$(1).tcl)
endef

# ============================================================================
# Stages
# ============================================================================

synth:
	$(call run_stage,synth,tools/synth.tcl $(FLOW_COMMON) $(SDC_FILE) $(RTL_FILES) $(STAGE_INPUTS),\
	  $(BUILD_DIR)/synth/$(LEVEL).v,$(SYNTH_CMD))
	@grep -h 'cells' $(BUILD_DIR)/synth/$(LEVEL).count

floorplan: synth
	$(call layout_stage,floorplan,)

pdn: floorplan
	$(call layout_stage,pdn,floorplan)

place: pdn
	$(call layout_stage,place,pdn)

cts: place
	$(call layout_stage,cts,place)

route: cts
	$(call layout_stage,route,cts)

# Levels with a repair stage on the routed database run it ahead of fill
ROUTED_kbd_engine := eco
ROUTED_kbd_top    := eco
ROUTED            := $(ROUTED_$(LEVEL))

eco: route
	$(call layout_stage,eco,route)

final: $(ROUTED)
	$(call layout_stage,final,$(ROUTED))

# One session a corner for the block's timing views
define view_stage
	$(call run_stage,views_$(1),$(FLOW_DIR)/$(LEVEL)/views.tcl $(FLOW_COMMON) $(SDC_FILE) $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef,\
	  $(BUILD_DIR)/views/$(LEVEL)_$(1).lib,\
	  VIEW_CORNER=$(1) $(PNR_CMD) $(FLOW_DIR)/$(LEVEL)/views.tcl)
endef

views: final
	$(call view_stage,slow)
	$(call view_stage,typical)
	$(call view_stage,fast)

# Hand-off set of a hardened level: abstract, timing views by corner,
# netlist, parasitics, constraints and GDS in one folder
HANDOFF_DIR ?= $(BUILD_DIR)/handoff

handoff: views gds
	@mkdir -p $(HANDOFF_DIR)
	cp $(BUILD_DIR)/views/$(LEVEL).lef $(BUILD_DIR)/views/$(LEVEL)_*.lib $(HANDOFF_DIR)/
	cp $(BUILD_DIR)/final.v $(HANDOFF_DIR)/$(LEVEL).v
	cp $(BUILD_DIR)/final.spef $(HANDOFF_DIR)/$(LEVEL).spef
	cp $(SDC_FILE) $(BUILD_DIR)/$(LEVEL).gds $(HANDOFF_DIR)/
	@ls $(HANDOFF_DIR)

# The top takes the engine's abstract and GDS into its own
GDS_LEFS_kbd_top := build/kbd_engine/views/kbd_engine.lef
GDS_BLOCKS_kbd_top := build/kbd_engine/kbd_engine.gds
GDS_LEFS   := $(GDS_LEFS_$(LEVEL))
GDS_BLOCKS := $(GDS_BLOCKS_$(LEVEL))

gds: final
	$(call run_stage,gds,$(FLOW_DIR)/common/merge_gds.py $(BUILD_DIR)/final.def $(GDS_LEFS) $(GDS_BLOCKS),\
	  $(BUILD_DIR)/$(LEVEL).gds,\
	  $(LAYOUT_CMD) -rd def_file=$(BUILD_DIR)/final.def -rd out=$(BUILD_DIR)/$(LEVEL).gds \
	  -rd level=$(LEVEL) -rd 'block_lefs=$(GDS_LEFS)' -rd 'block_gds=$(GDS_BLOCKS)' \
	  -r $(FLOW_DIR)/common/merge_gds.py)

# ============================================================================
# Checks and sign-off
# ============================================================================

PLACED_DEF ?= $(BUILD_DIR)/place.def
SRAM_VIEWS := build/sram_views/fakeram_256x128.lib build/sram_views/fakeram_256x64.lib

# Run-time SRAM views without internal power, for sign-off
build/sram_views/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/sram_liberty.py
	@mkdir -p $(@D)
	python3 scripts/sram_liberty.py $< $@

sram-views: $(SRAM_VIEWS)

checks: place
	$(if $(LEVEL_CHECKS),$(LEVEL_CHECKS),@echo "$(LEVEL): no floorplan checks in $(FLOW_DIR)/$(LEVEL)/config.mk"; exit 1)
	python3 scripts/check_vt_share.py --netlist $(PLACED_DEF:.def=.v)

early: place $(SRAM_VIEWS)
	signoff run signoff/$(LEVEL).toml -j $(THREADS) --early $(PLACED_DEF) --out $(BUILD_DIR)/so_early

# The routed netlist against the RTL. The netlist is taken as it is, so a
# missing one fails instead of starting the layout.
EQUIV_NETLIST ?= $(BUILD_DIR)/final.v
EQUIV_DIR     ?= build/equiv/$(LEVEL)

equiv:
	$(EQUIV_RUN)

# Flat timing of the routed top with the routed engine's netlist and
# parasitics in all eight places, one session a mode and corner
FLAT_DIR ?= build/flat

flat:
	@for mode in func shift; do for corner in slow fast; do \
	  mkdir -p $(FLAT_DIR); \
	  SIGNOFF_MODE=$$mode FLAT_CORNER=$$corner FLAT_DIR=$(FLAT_DIR) TOP_BUILD=build/kbd_top \
	  ENGINE_BUILD=build/kbd_engine SDC_FILE=constraints/kbd_top.sdc \
	  $(PNR_CMD) $(FLOW_DIR)/common/flat_timing.tcl > $(FLAT_DIR)/$${mode}_$$corner.log 2>&1 \
	    || { tail -n 20 $(FLAT_DIR)/$${mode}_$$corner.log; exit 1; }; \
	  grep '^FLAT' $(FLAT_DIR)/$${mode}_$$corner/summary.txt | head -n 1; \
	done; done

# Layout picture of a level's final DEF, scaled down for the documents
PICTURE_WIDTH_kbd_engine := 800
PICTURE_WIDTH_kbd_top    := 900

picture:
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/final.def PICTURE_LEFS='$(GDS_LEFS)' \
	  PICTURE_PNG=$(BUILD_DIR)/$(LEVEL).png openroad -no_splash -exit $(FLOW_DIR)/common/picture.tcl \
	  > $(BUILD_DIR)/logs/picture.log 2>&1
	convert $(BUILD_DIR)/$(LEVEL).png -resize $(PICTURE_WIDTH_$(LEVEL))x -colors 64 doc/images/$(LEVEL)_final.png

signoff: gds $(SRAM_VIEWS)
	signoff run signoff/$(LEVEL).toml -j $(THREADS) --out $(BUILD_DIR)/signoff

# ============================================================================
# Continuous integration
# ============================================================================

CI_DIR := build/ci

# A level's make is started without the per-level settings that this make
# exports for its own level, so that each level derives its own.
LEVEL_MAKE = env -u BUILD_DIR -u RTL_FILES -u SDC_FILE -u STAGE_INPUTS $(MAKE)

ci-bench:
	signoff run signoff/kbd_engine.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/bench_engine
	signoff run signoff/kbd_top.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/bench_top

ci-engine:
	$(LEVEL_MAKE) views gds checks early LEVEL=kbd_engine
	python3 scripts/check_flow_results.py --level kbd_engine --build build/kbd_engine --stage final
	python3 scripts/scan_shift.py --level kbd_engine --stage place
	scripts/xcheck_reset.sh kbd_engine
	$(LEVEL_MAKE) equiv LEVEL=kbd_engine

ci-top: ci-engine
	$(LEVEL_MAKE) gds checks early LEVEL=kbd_top
	python3 scripts/check_flow_results.py --level kbd_top --build build/kbd_top --stage final
	python3 scripts/scan_shift.py --level kbd_top --stage place
	scripts/xcheck_reset.sh kbd_top
	$(LEVEL_MAKE) equiv LEVEL=kbd_top
	$(LEVEL_MAKE) flat

ci:
	$(MAKE) -j 2 ci-bench ci-top

clean-level:
	rm -rf $(BUILD_DIR)
