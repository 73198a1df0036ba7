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
        sram-views checks early equiv flat budgets mode-sdc parasitics handoff notch picture ir-estimate \
        exceptions formal signoff signoff-level clean-level help
.DEFAULT_GOAL := help

help:
	@echo "make synth|floorplan|pdn|place|cts|route|final|views|gds LEVEL=kbd_engine|kbd_top"
	@echo "make checks|early|equiv|flat|handoff|picture|signoff-level LEVEL=kbd_engine|kbd_top"
	@echo "make notch|ir-estimate LEVEL=kbd_top"
	@echo "make notch-route (chip-level route to the channel-estimate pins, after make views LEVEL=kbd_top)"
	@echo "make budgets RUN=NAME ENGINE_RUN=NAME, after make flat"
	@echo "make handoff LEVEL=kbd_top RUN=NAME ENGINE_RUN=NAME"
	@echo "make exceptions"
	@echo "make formal (proofs of the top's mutant survivors)"
	@echo "make signoff (both levels, with the project's own checks)"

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
FLOW_LEVEL_kbd_top    := $(addprefix $(FLOW_DIR)/kbd_top/,setup.tcl regions.tcl scan_chains.tcl)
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
# chain and a copied build folder stays current. The commit that ran a stage
# is kept beside it for the hand-off manifest.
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
	     git describe --always --dirty --abbrev=7 > $(BUILD_DIR)/$(1).commit 2>/dev/null || true; \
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

# One session a corner for the block's timing views. The top reads the
# engine's view of the same corner.
VIEW_INPUTS_kbd_top := $(FLOW_DIR)/kbd_top/setup.tcl $(FLOW_DIR)/kbd_top/abstract.tcl $(ENGINE_VIEWS)
VIEW_INPUTS         := $(VIEW_INPUTS_$(LEVEL))
VIEW_OUTPUTS_kbd_engine = $(BUILD_DIR)/views/$(LEVEL)_$(1).arrival

define view_stage
	$(call run_stage,views_$(1),$(FLOW_DIR)/$(LEVEL)/views.tcl $(FLOW_COMMON) $(HOOK_FILES) $(SDC_FILE) \
	  $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef $(VIEW_INPUTS),\
	  $(BUILD_DIR)/views/$(LEVEL)_$(1).lib $(VIEW_OUTPUTS_$(LEVEL)),\
	  VIEW_CORNER=$(1) $(PNR_CMD) $(FLOW_DIR)/$(LEVEL)/views.tcl)
endef

# $(call mode_view_stage,CORNER,MODE) for the views of a mode besides func
define mode_view_stage
	$(call run_stage,views_$(2)_$(1),$(FLOW_DIR)/$(LEVEL)/views.tcl $(FLOW_COMMON) $(SDC_FILE) $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef $(VIEW_INPUTS),\
	  $(BUILD_DIR)/views/$(LEVEL)_$(2)_$(1).lib,\
	  VIEW_CORNER=$(1) VIEW_MODE=$(2) $(PNR_CMD) $(FLOW_DIR)/$(LEVEL)/views.tcl)
endef

# The top's scan ports are false paths in func, so shift gets views too.
VIEW_MODES_kbd_top := shift
VIEW_MODES         := $(VIEW_MODES_$(LEVEL))

views: final
	$(call view_stage,slow)
	$(call view_stage,typical)
	$(call view_stage,fast)
ifneq ($(VIEW_MODES),)
	$(call mode_view_stage,slow,shift)
	$(call mode_view_stage,typical,shift)
	$(call mode_view_stage,fast,shift)
endif

# Constraints of each sign-off mode, written out as a session reads them
MODE_SDC_DIR  := $(BUILD_DIR)/modes
BLOCK_LIBS_kbd_top := build/kbd_engine/views/kbd_engine_slow.lib
BLOCK_LIBS    := $(BLOCK_LIBS_$(LEVEL))

define mode_sdc_stage
	$(call run_stage,sdc_$(1),$(FLOW_DIR)/common/mode_sdc.tcl $(FLOW_COMMON) $(SDC_FILE) $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef $(BLOCK_LIBS),\
	  $(MODE_SDC_DIR)/$(LEVEL).$(1).sdc,\
	  SIGNOFF_MODE=$(1) MODE_SDC=$(MODE_SDC_DIR)/$(LEVEL).$(1).sdc BLOCK_LIBS="$(BLOCK_LIBS)" $(PNR_CMD) $(FLOW_DIR)/common/mode_sdc.tcl)
endef

mode-sdc: final
	$(call mode_sdc_stage,func)
	$(call mode_sdc_stage,shift)

# Parasitics of each corner as sign-off extracts them. A whole sign-off run
# on the same DEF serves, or else its parasitics group runs alone.
SIGNOFF_DIRS = build/$(1)/signoff build/$(1)/so_parasitics

parasitics:
	$(call run_stage,so_parasitics,$(wildcard signoff/$(LEVEL)*.toml) $(BUILD_DIR)/final.def,\
	  $(BUILD_DIR)/so_parasitics/parasitics/SS.spef $(BUILD_DIR)/so_parasitics/parasitics/TT.spef \
	  $(BUILD_DIR)/so_parasitics/parasitics/FF.spef,\
	  signoff run signoff/$(LEVEL).toml -j $(THREADS) --only parasitics --out $(BUILD_DIR)/so_parasitics)

# Hand-off set of a hardened level from its routed and repaired database:
# GDS, abstract, timing views, netlist, parasitics and constraints, with a
# manifest. RUN and ENGINE_RUN name the runs in the manifest. The top's set
# also holds the engine's parasitics and the flat-timed netlist of both.
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
RUN         ?=
ENGINE_RUN  ?=
HANDOFF_LEVELS_kbd_engine := kbd_engine
HANDOFF_LEVELS_kbd_top    := kbd_top kbd_engine
HANDOFF_ARGS_kbd_top := --engine-build build/kbd_engine --engine-signoff $(call SIGNOFF_DIRS,kbd_engine) \
	--engine-run '$(ENGINE_RUN)' --view-modes $(VIEW_MODES)

# The top's slow views must give no clock pin a minimum period over its
# period, and every port an arc in func or shift. The notch must stay empty
# in the layout and open in the abstract.
HANDOFF_CHECK_kbd_top = python3 scripts/check_timing_views.py --config signoff/kbd_top.toml \
	--view $(BUILD_DIR)/views/kbd_top_slow.lib $(MODE_SDC_DIR)/kbd_top.func.sdc \
	--view $(BUILD_DIR)/views/kbd_top_shift_slow.lib $(MODE_SDC_DIR)/kbd_top.shift.sdc \
	&& $(NOTCH_CHECK) --lef $(BUILD_DIR)/views/kbd_top.lef

# Notch keep-out of the routed top, with the engines merged into its GDS
NOTCH_CHECK = python3 scripts/check_notch.py --def $(BUILD_DIR)/final.def --gds $(BUILD_DIR)/kbd_top.gds

notch:
	$(NOTCH_CHECK)

# Chip-level trial of the top's abstract: a stand-in for the channel-
# estimation block in the notch, and the router joining it to the 114
# channel-estimate pins. NOTCH_CASE=tight leaves the stand-in's obstruction
# touching its pins, and the trial must then fail.
NOTCH_ROUTE_DIR := build/notch_route
NOTCH_CASE      ?= good

notch-route:
	@rm -rf $(NOTCH_ROUTE_DIR) && mkdir -p $(NOTCH_ROUTE_DIR)
	@NOTCH_TOP_LEF=build/kbd_top/views/kbd_top.lef NOTCH_OUT=$(NOTCH_ROUTE_DIR) NOTCH_CASE=$(NOTCH_CASE) \
	  $(PNR_CMD) $(FLOW_DIR)/common/notch_route.tcl > $(NOTCH_ROUTE_DIR)/route.log 2>&1; \
	  status=$$?; grep -E '^(notch:|nets routed|NOTCH ROUTE)' $(NOTCH_ROUTE_DIR)/route.log; \
	  grep -q '^NOTCH ROUTE PASS' $(NOTCH_ROUTE_DIR)/route.log && exit $$status || exit 1

notch-route-picture:
	QT_QPA_PLATFORM=offscreen NOTCH_TOP_LEF=build/kbd_top/views/kbd_top.lef NOTCH_OUT=$(NOTCH_ROUTE_DIR) \
	  NOTCH_PICTURE=$(abspath $(NOTCH_ROUTE_DIR))/notch_route.png openroad -gui -exit -no_splash \
	  $(FLOW_DIR)/common/notch_route_picture.tcl > $(NOTCH_ROUTE_DIR)/picture.log 2>&1
	convert $(NOTCH_ROUTE_DIR)/notch_route.png -resize 900x -colors 64 doc/images/notch_route.png

handoff: views gds mode-sdc
	@for level in $(HANDOFF_LEVELS_$(LEVEL)); do \
	  python3 scripts/handoff.py --level $$level --build build/$$level --spef-ready \
	    --signoff build/$$level/signoff build/$$level/so_parasitics \
	    || $(LEVEL_MAKE) parasitics LEVEL=$$level THREADS=$(THREADS) || exit 1; \
	done
	$(HANDOFF_CHECK_$(LEVEL))
	python3 scripts/handoff.py --level $(LEVEL) --build $(BUILD_DIR) --out $(HANDOFF_DIR) \
	  --config signoff/$(LEVEL).toml --sdc $(SDC_FILE) --mode-sdc-dir $(MODE_SDC_DIR) \
	  --signoff $(call SIGNOFF_DIRS,$(LEVEL)) --run '$(RUN)' $(HANDOFF_ARGS_$(LEVEL))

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

# The floorplan checks read the placed design, and the SLVT share the
# delivered netlist, after the tree, routing and repair stages have added
# their buffers.
FINAL_NETLIST ?= $(BUILD_DIR)/final.v

checks: final
	$(if $(LEVEL_CHECKS),$(LEVEL_CHECKS),@echo "$(LEVEL): no floorplan checks in $(FLOW_DIR)/$(LEVEL)/config.mk"; exit 1)
	python3 scripts/check_vt_share.py --netlist $(FINAL_NETLIST)

early: place $(SRAM_VIEWS)
	signoff run signoff/$(LEVEL).toml -j $(THREADS) --early $(PLACED_DEF) --out $(BUILD_DIR)/so_early

# The routed netlist against the RTL. The netlist is taken as it is, so a
# missing one fails instead of starting the layout.
EQUIV_NETLIST ?= $(BUILD_DIR)/final.v
EQUIV_DIR     ?= build/equiv/$(LEVEL)

# The top's tree stage splits the QR spine's middle clock gate into clones,
# which a proof against the RTL cannot pair with the one gate there. The
# placed netlist, the last before the split, is proved against the RTL, and
# the final netlist against the placed one, which pairs the registers by name.
EQUIV_BRIDGE_kbd_top := $(BUILD_DIR)/place.v
EQUIV_BRIDGE  ?= $(EQUIV_BRIDGE_$(LEVEL))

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

# Engine budgets, pin order and flat slack by port group, for the documents.
# RUN and ENGINE_RUN name the top and engine runs in the text.
budgets:
	python3 scripts/engine_budgets.py --flat $(FLAT_DIR) --top-run '$(RUN)' --engine-run '$(ENGINE_RUN)'

# Endpoints that each timing exception of the top covers, per sign-off mode,
# on the routed netlist with the engine's slow view
EXCEPTIONS_DIR ?= build/kbd_top/exceptions

exceptions:
	@mkdir -p $(EXCEPTIONS_DIR)
	@for mode in func shift; do \
	  SIGNOFF_MODE=$$mode COVER_NETLIST=build/kbd_top/final.v \
	  COVER_ENGINE_LIB=build/kbd_engine/views/kbd_engine_slow.lib \
	  COVER_OUT=$(EXCEPTIONS_DIR)/$$mode SDC_FILE=constraints/kbd_top.sdc \
	  sta -no_splash -exit scripts/exception_cover.tcl > $(EXCEPTIONS_DIR)/$$mode.log 2>&1 \
	    || { grep -v '^Warning' $(EXCEPTIONS_DIR)/$$mode.log | tail -n 20; exit 1; }; \
	  grep -v '^Warning' $(EXCEPTIONS_DIR)/$$mode.log | grep -E 'line|exceptions,'; \
	done

# Layout picture of a level's final DEF, scaled down for the documents
PICTURE_WIDTH_kbd_engine := 800
PICTURE_WIDTH_kbd_top    := 900

# The top's drop at the engines from the pdn stage, with each engine at its
# sign-off power and the bump points that sign-off reads
IR_ESTIMATE_DIR := $(BUILD_DIR)/ir_estimate
ENGINE_REPORT   := build/kbd_engine/signoff/report.json

ir-estimate: pdn
	@mkdir -p $(IR_ESTIMATE_DIR)
	for net in VDD VSS; do \
	  python3 scripts/make_bump_sources.py --def $(BUILD_DIR)/pdn.def --out $(IR_ESTIMATE_DIR)/bumps.toml \
	    --vsrc $$net $(IR_ESTIMATE_DIR)/$$net.vsrc || exit 1; \
	done
	power=$$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(ENGINE_REPORT)) && \
	for net in VDD VSS; do \
	  LEVEL=$(LEVEL) IR_NET=$$net IR_DIR=$(IR_ESTIMATE_DIR) IR_DEF=$(BUILD_DIR)/pdn.def IR_VSRC=$(IR_ESTIMATE_DIR)/$$net.vsrc \
	    ENGINE_LEF=build/kbd_engine/views/kbd_engine.lef ENGINE_POWER_MW=$$power \
	    openroad -no_init -no_splash -threads 1 -exit $(FLOW_DIR)/$(LEVEL)/ir_estimate.tcl \
	    > $(IR_ESTIMATE_DIR)/$$net.log 2>&1 & \
	done; wait
	for net in VDD VSS; do grep -H "Worstcase IR drop" $(IR_ESTIMATE_DIR)/$$net.log || exit 1; done
	python3 scripts/engine_row_drop.py --ir $(IR_ESTIMATE_DIR) --engine-report $(ENGINE_REPORT)

# The top's view shades its units by highlight group, which needs the GUI,
# and adds a placement density map for the run records.
PICTURE_VIEW_kbd_top := $(FLOW_DIR)/kbd_top/picture_view.tcl
PICTURE_VIEW         := $(PICTURE_VIEW_$(LEVEL))
PICTURE_PNG          := $(abspath $(BUILD_DIR))/$(LEVEL).png
PICTURE_DENSITY_PNG  := $(abspath $(BUILD_DIR))/$(LEVEL)_density.png

picture:
	@mkdir -p $(BUILD_DIR)/logs
	rm -f $(PICTURE_PNG) $(PICTURE_PNG).mvg
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/final.def PICTURE_LEFS='$(GDS_LEFS)' \
	  PICTURE_PNG=$(PICTURE_PNG) PICTURE_VIEW=$(PICTURE_VIEW) PICTURE_WIDTH=$(PICTURE_WIDTH_$(LEVEL)) \
	  $(if $(PICTURE_VIEW),PICTURE_DENSITY_PNG=$(PICTURE_DENSITY_PNG) openroad -gui -exit,openroad -exit) \
	  -no_splash $(FLOW_DIR)/common/picture.tcl > $(BUILD_DIR)/logs/picture.log 2>&1
	convert $(PICTURE_PNG) -resize $(PICTURE_WIDTH_$(LEVEL))x \
	  $(if $(PICTURE_VIEW),-draw "$$(cat $(PICTURE_PNG).mvg)") -colors 64 doc/images/$(LEVEL)_final.png
	$(if $(PICTURE_VIEW),convert $(PICTURE_DENSITY_PNG) -resize $(PICTURE_WIDTH_$(LEVEL))x \
	  -colors 64 doc/images/$(LEVEL)_density.png)

# One level to GDS and its views, and through the sign-off command. The
# top's stages read the engine's views, so a clean build needs them first.
# Only SIGNOFF PASS passes; an open item fails here too.
# SIGNOFF_RECORD names the levels whose figures this run writes into
# runs/signoff.csv in place of comparing them with it.
SIGNOFF_RECORD ?=

signoff-level: views gds $(SRAM_VIEWS)
	signoff run signoff/$(LEVEL).toml -j $(THREADS) $(if $(filter $(LEVEL),$(SIGNOFF_RECORD)),--record) \
	  --out $(BUILD_DIR)/signoff 2>&1 | tee $(BUILD_DIR)/signoff.log
	grep -q '^SIGNOFF PASS' $(BUILD_DIR)/signoff.log

# Both levels from RTL to sign-off, with the project's own checks. Every
# step runs, the list of steps and results is written to build/signoff.txt,
# and the target fails if any step failed.
SIGNOFF_STEPS := build/signoff.txt

define signoff_step
	@if $(2); then echo "PASS  $(1)" >> $(SIGNOFF_STEPS); else echo "FAIL  $(1)" >> $(SIGNOFF_STEPS); fi
endef

signoff:
	@mkdir -p build
	@rm -f $(SIGNOFF_STEPS)
	$(call signoff_step,kbd_engine sign-off,$(LEVEL_MAKE) signoff-level LEVEL=kbd_engine)
	$(call signoff_step,kbd_engine floorplan and SLVT share,$(LEVEL_MAKE) checks LEVEL=kbd_engine)
	$(call signoff_step,kbd_engine flow results,python3 scripts/check_flow_results.py --level kbd_engine --build build/kbd_engine --stage final)
	$(call signoff_step,kbd_engine scan shift,python3 scripts/scan_shift.py --level kbd_engine --stage final)
	$(call signoff_step,kbd_engine four-state reset,scripts/xcheck_reset.sh kbd_engine)
	$(call signoff_step,kbd_top sign-off,$(LEVEL_MAKE) signoff-level LEVEL=kbd_top)
	$(call signoff_step,kbd_top floorplan and SLVT share,$(LEVEL_MAKE) checks LEVEL=kbd_top)
	$(call signoff_step,kbd_top flow results,python3 scripts/check_flow_results.py --level kbd_top --build build/kbd_top --stage final)
	$(call signoff_step,kbd_top scan shift,python3 scripts/scan_shift.py --level kbd_top --stage final)
	$(call signoff_step,kbd_top four-state reset,scripts/xcheck_reset.sh kbd_top)
	$(call signoff_step,route to the channel-estimate pins,$(LEVEL_MAKE) notch-route)
	$(call signoff_step,drop at each engine,python3 scripts/engine_row_drop.py --ir build/kbd_top/signoff/ir --engine-report build/kbd_engine/signoff/report.json)
	$(call signoff_step,flat timing,$(LEVEL_MAKE) flat && python3 scripts/check_flat.py --flat build/flat)
	@cat $(SIGNOFF_STEPS)
	@! grep -q '^FAIL' $(SIGNOFF_STEPS)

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
	BUILD=$(CI_DIR)/formal tests/formal/run_proofs.sh

# Proofs that the top's mutant survivors change no output that is read
formal:
	tests/formal/run_proofs.sh

ci-engine:
	$(LEVEL_MAKE) views gds checks early LEVEL=kbd_engine
	python3 scripts/check_flow_results.py --level kbd_engine --build build/kbd_engine --stage final
	python3 scripts/scan_shift.py --level kbd_engine --stage final
	scripts/xcheck_reset.sh kbd_engine
	$(LEVEL_MAKE) equiv LEVEL=kbd_engine

ci-top: ci-engine
	$(LEVEL_MAKE) gds views checks early LEVEL=kbd_top
	python3 scripts/check_flow_results.py --level kbd_top --build build/kbd_top --stage final
	$(LEVEL_MAKE) notch LEVEL=kbd_top
	$(LEVEL_MAKE) notch-route
	python3 scripts/scan_shift.py --level kbd_top --stage final
	scripts/xcheck_reset.sh kbd_top
	$(LEVEL_MAKE) equiv LEVEL=kbd_top
	$(LEVEL_MAKE) flat

ci:
	$(MAKE) -j 2 ci-bench ci-top

clean-level:
	rm -rf $(BUILD_DIR)
