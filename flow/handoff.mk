# ----------------------------------------------------------------------------
# handoff.mk  Hand-off views of the tile and the top
# ----------------------------------------------------------------------------
# Included by the Makefile: make handoff NUM_CORES=4
#
# Each level is handed off from its final database: GDS, abstract, Liberty
# at SS, TT and FF, netlists with and without power pins, SPEF, and its SDC
# resolved for each mode and corner, collected in build/handoff/LEVEL with
# a manifest. The views stages of tile.mk and top.mk write the abstract,
# Liberty and netlists; the constraints are written here by the same
# scripts, one session a mode and corner.
#
# Port timing in the Liberty models counts from the clock pin. The views
# are written with the clock tree built, so their clocks are propagated,
# and write_timing_model sets the SDC's port delays aside: a clock-to-output
# arc holds the insertion delay, and an input's setup and hold are shifted
# by it. The resolved SDC gives each top port delay from the clock port,
# as the budget plus the corner's mean register arrival, which the source
# SDC measures on the loaded layout and writes out as a number.
#
# The platform has one set of extraction rules (rcx_patterns.rules, one
# model) and no rules for a corner, so the final stage's one extraction is
# handed off for all three corners.
#
# To hand off a build that an earlier commit made, name its final
# databases old, so that make neither rebuilds them nor the stages behind
# them: make handoff -o build/gnn_tile/11_final.odb -o build/gnn_top/14_final.odb
# HANDOFF_SOURCE then says in the manifests where the databases came from.

HANDOFF_DIR     := build/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift
HANDOFF_SOURCE  ?= built in this build folder
HANDOFF_SCRIPT  := scripts/handoff_manifest.py

.PHONY: handoff handoff-tile handoff-top

ifneq ($(filter handoff%,$(MAKECMDGOALS)),)
ifneq ($(TILE_SOURCE),)
$(error handoff: the tile is handed off from its own final views, so TILE_SOURCE must be unset)
endif
endif

# ----------------------------------------------------------------------------
# Constraints by mode and corner
# ----------------------------------------------------------------------------
TILE_MODE_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(TILE_VIEWS)/gnn_tile_$(mode)_$(corner).sdc))
TOP_MODE_SDCS  := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/gnn_top_$(mode)_$(corner).sdc))
TILE_MODES_IN  := $(call content,tile_modes,$(TILE_SCRIPTS)/views.tcl flow/common/handoff.tcl $(TILE_SDC))

# Mode, corner
define tile_mode_rule
$(TILE_VIEWS)/gnn_tile_$(1)_$(2).sdc: $(TILE_BUILD)/11_final.odb $(TILE_MODES_IN)
	mkdir -p $(TILE_VIEWS)
	$$(call tile_stage,views.tcl,12_sdc_$(1)_$(2),VIEW_CORNER=$(2) VIEW_MODE=$(1))
	$$(call require_files,$$@)
endef

define top_mode_rule
$(TOP_VIEWS)/gnn_top_$(1)_$(2).sdc: $(TOP_BUILD)/14_final.odb $(TOP_EXPORT_IN) $(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_FAST) $(TILE_LIB_TYP)
	mkdir -p $(TOP_VIEWS)
	$$(call top_stage,export_views.tcl,15_sdc_$(1)_$(2),VIEW_CORNER=$(2) VIEW_MODE=$(1))
	$$(call require_files,$$@)
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call tile_mode_rule,$(mode),$(corner)))$(eval $(call top_mode_rule,$(mode),$(corner)))))

# ----------------------------------------------------------------------------
# Views of each level
# ----------------------------------------------------------------------------
# Hand-off name, kind, corner or mode, built file
TILE_HANDOFF := \
  gnn_tile.gds layout all $(TILE_BUILD)/11_final.gds \
  gnn_tile.lef abstract all $(TILE_VIEWS)/gnn_tile.lef \
  $(foreach corner,$(HANDOFF_CORNERS),gnn_tile_$(corner).lib liberty $(corner) $(TILE_VIEWS)/gnn_tile_$(corner).lib) \
  gnn_tile.v netlist all $(TILE_VIEWS)/gnn_tile.v \
  gnn_tile_power.v netlist_power all $(TILE_VIEWS)/gnn_tile_power.v \
  gnn_tile.spef parasitics slow,typical,fast $(TILE_BUILD)/11_final.spef \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    gnn_tile_$(mode)_$(corner).sdc constraints $(mode)/$(corner) $(TILE_VIEWS)/gnn_tile_$(mode)_$(corner).sdc))

TOP_HANDOFF := \
  gnn_top.gds layout all $(TOP_BUILD)/14_final.gds \
  gnn_top.lef abstract all $(TOP_VIEWS)/gnn_top.lef \
  $(foreach corner,$(HANDOFF_CORNERS),gnn_top_$(corner).lib liberty $(corner) $(TOP_VIEWS)/gnn_top_$(corner).lib) \
  gnn_top.v netlist all $(TOP_VIEWS)/gnn_top.v \
  gnn_top_power.v netlist_power all $(TOP_VIEWS)/gnn_top_power.v \
  gnn_top.spef parasitics slow,typical,fast $(TOP_BUILD)/14_final.spef \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    gnn_top_$(mode)_$(corner).sdc constraints $(mode)/$(corner) $(TOP_VIEWS)/gnn_top_$(mode)_$(corner).sdc))

# The top's SS and FF models time the SRAMs with their TT view, and a
# Liberty model sets the SDC's corner derate of the SRAMs aside.
TOP_ESTIMATES := gnn_top_slow.lib gnn_top_fast.lib

# Every fourth word of a list is a built file
handoff_paths = $(foreach index,$(shell seq 4 4 $(words $(1))),$(word $(index),$(1)))
handoff_args  = $(foreach index,$(shell seq 1 4 $(words $(1))),--file $(wordlist $(index),$(shell expr $(index) + 3),$(1)))

$(HANDOFF_DIR)/gnn_tile/MANIFEST.tsv: $(call handoff_paths,$(TILE_HANDOFF)) $(HANDOFF_SCRIPT)
	$(PYTHON) $(HANDOFF_SCRIPT) --level gnn_tile --out $(dir $@) --source "$(HANDOFF_SOURCE)" \
	  $(call handoff_args,$(TILE_HANDOFF))

$(HANDOFF_DIR)/gnn_top/MANIFEST.tsv: $(call handoff_paths,$(TOP_HANDOFF)) $(HANDOFF_SCRIPT)
	$(PYTHON) $(HANDOFF_SCRIPT) --level gnn_top --out $(dir $@) --source "$(HANDOFF_SOURCE)" \
	  $(call handoff_args,$(TOP_HANDOFF)) $(foreach name,$(TOP_ESTIMATES),--estimate $(name))

handoff-tile: $(HANDOFF_DIR)/gnn_tile/MANIFEST.tsv

handoff-top: $(HANDOFF_DIR)/gnn_top/MANIFEST.tsv

handoff: handoff-tile handoff-top
	$(PYTHON) $(HANDOFF_SCRIPT) --readme $(HANDOFF_DIR)
	$(call require_files,$(HANDOFF_DIR)/README.txt)
