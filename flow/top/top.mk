# ----------------------------------------------------------------------------
# top.mk  Make targets for the gnn_top implementation
# ----------------------------------------------------------------------------
# Included by the Makefile; run from the repository root (make top-place)

TOP_BUILD     := build/gnn_top
TOP_SCRIPTS   := flow/top
TOP_SDC       := flow/constraints/gnn_top.sdc
TOP_CONFIG    := flow/top/config.mk
TOP_COMMON    := flow/common/asap7.tcl $(TOP_SCRIPTS)/views.tcl
TOP_RTL       := $(sort $(wildcard rtl/*.sv))
TILE_BUILD    ?= build/gnn_tile
NUM_CORES     ?= 8

# Tile views. By default the top reads the views that the tile's own flow
# writes (make tile-views). Given TILE_SOURCE, a tile database, the top
# writes views of that tile into its own build folder and reads those, so
# that it can start before the tile is finished.
TILE_SOURCE   ?=
ifeq ($(TILE_SOURCE),)
TOP_TILE_VIEWS := $(TILE_BUILD)/abstract
else
TOP_TILE_VIEWS := $(TOP_BUILD)/tile_early
endif
TILE_LEF      := $(TOP_TILE_VIEWS)/gnn_tile.lef
TILE_LIB_SLOW := $(TOP_TILE_VIEWS)/gnn_tile_slow.lib
TILE_LIB_FAST := $(TOP_TILE_VIEWS)/gnn_tile_fast.lib
TILE_LIB_TYP  := $(TOP_TILE_VIEWS)/gnn_tile_typical.lib
TILE_GDS      := $(TILE_BUILD)/11_final.gds

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
# DFFHQx4 has no scan twin, so it is barred from mapping. It must be given
# on the command line, because the platform's config.mk overwrites it.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) \
  RESULTS_DIR=$(abspath $(TOP_BUILD))/synth \
  LOG_DIR=$(abspath $(TOP_BUILD))/logs/synth \
  REPORTS_DIR=$(abspath $(TOP_BUILD))/reports/synth \
  OBJECTS_DIR=$(abspath $(TOP_BUILD))/objects \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(TOP_DONT_USE)"

# One OpenROAD stage: script, log name, optional environment settings,
# optional thread count
define top_stage
	mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	FLOW_DIR=$(CURDIR)/flow BUILD_DIR=$(TOP_BUILD) SDC_FILE=$(TOP_SDC) $(3) \
	  TILE_LEF=$(TILE_LEF) TILE_LIB_SLOW=$(TILE_LIB_SLOW) TILE_LIB_FAST=$(TILE_LIB_FAST) TILE_LIB_TYP=$(TILE_LIB_TYP) \
	  openroad -exit -no_init -threads $(if $(4),$(4),$(NUM_CORES)) $(TOP_SCRIPTS)/$(1) \
	  > $(TOP_BUILD)/logs/$(2).log 2>&1 || { tail -40 $(TOP_BUILD)/logs/$(2).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# Committed inputs count by content, so that a fresh checkout does not redo
# a stage; databases under build/ count by date.
TOP_SYNTH_IN  := $(call content,top_synth,$(TOP_RTL) $(TOP_CONFIG))
TOP_COMMON_IN := $(call content,top_common,$(TOP_COMMON))
TOP_SDC_IN    := $(call content,top_sdc,$(TOP_SDC))
TOP_VIEWS_IN  := $(call content,top_tile_views,$(TOP_SCRIPTS)/tile_views.tcl flow/constraints/gnn_tile.sdc scripts/asap7_cells.tcl)
top_script     = $(call content,top_$(basename $(1)),$(TOP_SCRIPTS)/$(1))
TOP_HOLD_IN   := $(call top_script,hold_cells.tcl)
TOP_REPAIR_IN := $(call top_script,hold_repair.tcl)
TOP_DRIVERS_IN := $(call top_script,drivers.tcl)

# ----------------------------------------------------------------------------
# Tile views
# ----------------------------------------------------------------------------
# The abstract and one Liberty view a corner, each written in an OpenROAD
# session of its own, so that the fast view keeps its own clock-to-output.
.PHONY: top-tile-views

top-tile-views: $(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_FAST) $(TILE_LIB_TYP)

ifeq ($(TILE_SOURCE),)
$(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_FAST) $(TILE_LIB_TYP) $(TILE_NETLISTS) &: $(TILE_BUILD)/11_final.odb \
    $(call content,tile_views,flow/tile/views.tcl flow/common/handoff.tcl)
	$(tile_views_stages)
else
define tile_view
	mkdir -p $(TOP_TILE_VIEWS)
	FLOW_DIR=$(CURDIR)/flow TILE_SOURCE=$(TILE_SOURCE) TILE_VIEWS=$(TOP_TILE_VIEWS) \
	  TILE_SDC=flow/constraints/gnn_tile.sdc VIEW_CORNER=$(1) \
	  openroad -exit -no_init -threads $(NUM_CORES) $(TOP_SCRIPTS)/tile_views.tcl \
	  > $(TOP_TILE_VIEWS)/views_$(1).log 2>&1 || { tail -40 $(TOP_TILE_VIEWS)/views_$(1).log; exit 1; }
endef

$(TILE_LEF) $(TILE_LIB_SLOW) &: $(TILE_SOURCE) $(TOP_VIEWS_IN)
	$(call tile_view,slow)

$(TILE_LIB_FAST): $(TILE_SOURCE) $(TOP_VIEWS_IN)
	$(call tile_view,fast)

# The typical view serves sign-off's power and typical-corner checks only
$(TILE_LIB_TYP): $(TILE_SOURCE) $(TOP_VIEWS_IN)
	$(call tile_view,typical)
endif

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: top-synth top-floorplan top-pins top-macros top-taps top-pdn top-place top-cts \
        top-groute top-repair top-route top-eco top-fill top-final top-gds top-views \
        top-report top-groute-report top-clock top-image top-tree-image top-final-image top-early top-clean

top-synth:     $(TOP_BUILD)/synth/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pins:      $(TOP_BUILD)/3_pins.odb
top-macros:    $(TOP_BUILD)/4_macros.odb
top-taps:      $(TOP_BUILD)/5_taps.odb
top-pdn:       $(TOP_BUILD)/6_pdn.odb
top-place:     $(TOP_BUILD)/7_place.odb
top-cts:       $(TOP_BUILD)/8_cts.odb
top-groute:    $(TOP_BUILD)/9_groute.odb
top-repair:    $(TOP_BUILD)/10_repair.odb
top-route:     $(TOP_BUILD)/11_route.odb
top-eco:       $(TOP_BUILD)/12_eco.odb
top-fill:      $(TOP_BUILD)/13_fill.odb
top-final:     $(TOP_BUILD)/14_final.odb
top-gds:       $(TOP_BUILD)/14_final.gds

# Yosys's slang front end gives each black-box tile instance the tile's
# generate variable as a parameter, which no netlist reader accepts. The
# netlist that the top reads (1_synth.v) is Yosys's without it.
$(TOP_BUILD)/synth/1_2_yosys.v: $(TOP_SYNTH_IN)
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) $(abspath $(TOP_BUILD))/synth/1_2_yosys.v

$(TOP_BUILD)/synth/1_synth.v: $(TOP_BUILD)/synth/1_2_yosys.v
	perl -0pe 's/\bgnn_tile\s*#\((?:[^()]|\([^()]*\))*\)\s*/gnn_tile /g' $< > $@
	! grep -n 'gnn_tile *#' $@

# The floorplan reads every corner's tile view, not only the abstract
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/synth/1_synth.v $(call top_script,floorplan.tcl) $(TOP_COMMON_IN) \
                              $(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_FAST) $(TILE_LIB_TYP)
	$(call top_stage,floorplan.tcl,2_floorplan)

$(TOP_BUILD)/3_pins.odb: $(TOP_BUILD)/2_floorplan.odb $(call top_script,pins.tcl)
	$(call top_stage,pins.tcl,3_pins)

$(TOP_BUILD)/4_macros.odb: $(TOP_BUILD)/3_pins.odb $(call top_script,macros.tcl)
	$(call top_stage,macros.tcl,4_macros)

$(TOP_BUILD)/5_taps.odb: $(TOP_BUILD)/4_macros.odb $(call top_script,taps.tcl)
	$(call top_stage,taps.tcl,5_taps)

$(TOP_BUILD)/6_pdn.odb: $(TOP_BUILD)/5_taps.odb $(call top_script,pdn.tcl)
	$(call top_stage,pdn.tcl,6_pdn)

# Scan chains are stitched here, after global placement
$(TOP_BUILD)/7_1_place_global.odb: $(TOP_BUILD)/6_pdn.odb $(call top_script,place_global.tcl) $(TOP_SDC_IN) \
                                   $(TILE_LIB_SLOW) $(TILE_LIB_FAST) $(call content,top_scan_chains,flow/common/scan_chains.tcl)
	$(call top_stage,place_global.tcl,7_1_place_global)

$(TOP_BUILD)/7_2_place_resize.odb: $(TOP_BUILD)/7_1_place_global.odb $(call top_script,place_resize.tcl) \
                                   $(TOP_DRIVERS_IN)
	$(call top_stage,place_resize.tcl,7_2_place_resize)

$(TOP_BUILD)/7_place.odb: $(TOP_BUILD)/7_2_place_resize.odb $(call top_script,place_detail.tcl)
	$(call top_stage,place_detail.tcl,7_3_place_detail)

$(TOP_BUILD)/8_cts.odb: $(TOP_BUILD)/7_place.odb $(call top_script,cts.tcl) $(call top_script,clock_report.tcl) \
                        $(call top_script,tile_clock.tcl) $(call top_script,clock_trunk.tcl) $(call top_script,gate_clock.tcl) $(call top_script,sram_clock.tcl) \
                        $(call top_script,clock_wires.tcl) $(TOP_DRIVERS_IN) $(TOP_HOLD_IN) \
                        $(TOP_SDC_IN)
	$(call top_stage,cts.tcl,8_cts)
	$(call top_stage,clock_report.tcl,8_clock_slow,CLOCK_STAGE=8_cts CLOCK_CORNER=slow)
	$(call top_stage,clock_report.tcl,8_clock_fast,CLOCK_STAGE=8_cts CLOCK_CORNER=fast)

# Global route and the repair on its wires share one session, since the
# incremental routes of the repair need the router's own state
$(TOP_BUILD)/9_groute.odb $(TOP_BUILD)/10_repair.odb &: $(TOP_BUILD)/8_cts.odb $(call top_script,groute.tcl) \
                                                     $(TOP_DRIVERS_IN) $(TOP_HOLD_IN) $(TOP_REPAIR_IN)
	$(call top_stage,groute.tcl,9_groute)

# TOP_ROUTE_ITERATIONS caps the detailed router's rounds. Detailed routing
# runs on its own pinned thread count, since its result depends on it:
# fourteen from P18 on (twelve from P15, eight before), which leaves one
# core to the rest of the machine; by then the tile's sign-off, which make
# signoff runs beside the top's build, has ended. P17's route took 85
# minutes at twelve threads and 22 GB.
TOP_ROUTE_ITERATIONS ?= 20
TOP_ROUTE_CORES      ?= 14

$(TOP_BUILD)/11_route.odb: $(TOP_BUILD)/10_repair.odb $(call top_script,route.tcl)
	$(call top_stage,route.tcl,11_route,ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS),$(TOP_ROUTE_CORES))

# TOP_ECO=0 passes the routed database through without repair
TOP_ECO ?= 1

# eco.tcl runs the extraction script in a session of its own. Three
# rounds: each reads the one before's routed database, extracted again, so
# that the cells that a round inserted are timed with their wires (P12's
# one round timed its hold buffers without them, EST-0027, and sign-off
# then missed setup by 69 ps through them; P20's second round upsized
# output1507 on its estimate, and sign-off read the far end of its 173 um
# net at 326.2 ps against 320). A round whose timing, slew and clock pins
# are met passes its database through unchanged.
# Each detailed route of a round runs in a session of its own
# (eco_route.tcl), from a saved database.
# TOP_ECO_ROUTE_ITERATIONS caps each ECO route's rounds: 11_route reached
# no marker in 7, and P17's first ECO route in 10, the last that a cap of
# 10 allowed.
TOP_ECO_ROUTE_ITERATIONS ?= 16
# TOP_ECO_HOLD_MARGIN is the ECO's hold aim in ps. Sign-off needs hold met
# at every corner; the second round passes a met database through. P20's
# first round at 10 ps inserted 72 delay cells (59 endpoints were under 10
# ps, hold WNS -4.2 ps) and its route stalled twice at 222 and 224 markers
# beside them, in the west strip and the columns.
TOP_ECO_HOLD_MARGIN ?= 4
TOP_ECO_IN := $(call top_script,eco.tcl) $(call top_script,eco_route.tcl) $(call top_script,grid_markers.tcl) \
              $(TOP_HOLD_IN) $(TOP_REPAIR_IN) \
              $(call content,top_extract,flow/tile/extract.tcl flow/common/eco.tcl)

$(TOP_BUILD)/12_1_eco.odb: $(TOP_BUILD)/11_route.odb $(TOP_ECO_IN)
	$(call top_stage,eco.tcl,12_1_eco,ECO_REPAIR=$(TOP_ECO) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_FROM=11_route ECO_TO=12_1_eco ROUTE_ITERATIONS=$(TOP_ECO_ROUTE_ITERATIONS),$(TOP_ROUTE_CORES))

$(TOP_BUILD)/12_2_eco.odb: $(TOP_BUILD)/12_1_eco.odb $(TOP_ECO_IN)
	$(call top_stage,eco.tcl,12_2_eco,ECO_REPAIR=$(TOP_ECO) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_FROM=12_1_eco ECO_TO=12_2_eco ROUTE_ITERATIONS=$(TOP_ECO_ROUTE_ITERATIONS),$(TOP_ROUTE_CORES))

$(TOP_BUILD)/12_eco.odb: $(TOP_BUILD)/12_2_eco.odb $(TOP_ECO_IN)
	$(call top_stage,eco.tcl,12_3_eco,ECO_REPAIR=$(TOP_ECO) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_FROM=12_2_eco ECO_TO=12_eco ECO_LOG=12_3_eco ROUTE_ITERATIONS=$(TOP_ECO_ROUTE_ITERATIONS),$(TOP_ROUTE_CORES))

$(TOP_BUILD)/13_fill.odb: $(TOP_BUILD)/12_eco.odb $(call top_script,fill.tcl)
	$(call top_stage,fill.tcl,13_fill)

# Final database, DEF, netlist and SPEF come from one run
$(TOP_BUILD)/14_final.odb: $(TOP_BUILD)/13_fill.odb $(call top_script,final.tcl) $(TILE_LIB_TYP) \
                           $(call content,top_final_common,flow/common/final.tcl)
	$(call top_stage,final.tcl,14_final)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The platform's KLayout technology with its LEF paths counted from the
# DEF's folder, as the stream-out reads them. The SRAMs have no layout in
# the platform, so their cells stay empty.
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_LEFS     := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(TOP_PLATFORM)/lef/fakeram_256x128.lef $(TOP_PLATFORM)/lef/fakeram7_256x32.lef \
                $(abspath $(TILE_LEF))
TOP_GDS_IN   := $(foreach vt,R L SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TILE_GDS)

$(TOP_BUILD)/objects/klayout.lyt: $(TOP_PLATFORM)/KLayout/asap7.lyt $(TILE_LEF)
	mkdir -p $(dir $@)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $< --output $@ --lef-files $(TOP_LEFS) --reference-dir $(TOP_BUILD)

$(TOP_BUILD)/14_final.gds: $(TOP_BUILD)/14_final.odb $(TOP_BUILD)/objects/klayout.lyt $(TILE_GDS)
	mkdir -p $(TOP_BUILD)/logs
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=gnn_top \
	  -rd in_def=$(TOP_BUILD)/14_final.def \
	  -rd in_files="$(TOP_GDS_IN)" \
	  -rd seal_file="" \
	  -rd out_file=$@ \
	  -rd tech_file=$(TOP_BUILD)/objects/klayout.lyt \
	  -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/14_gds.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/14_gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# One session a corner; the slow one writes the abstract and both netlists
# too. The tiles are read through their own views, as sign-off reads them.
TOP_VIEWS      := $(TOP_BUILD)/views
TOP_VIEW_FILES := $(TOP_VIEWS)/gnn_top.lef $(TOP_VIEWS)/gnn_top.v $(TOP_VIEWS)/gnn_top_power.v \
                  $(foreach corner,slow typical fast,$(TOP_VIEWS)/gnn_top_$(corner).lib)
TOP_EXPORT_IN  := $(call top_script,export_views.tcl) $(TOP_SDC_IN) $(call content,top_handoff,flow/common/handoff.tcl)

$(TOP_VIEW_FILES) &: $(TOP_BUILD)/14_final.odb $(TOP_EXPORT_IN) $(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_FAST) $(TILE_LIB_TYP)
	mkdir -p $(TOP_VIEWS)
	$(call top_stage,export_views.tcl,15_views_slow,VIEW_CORNER=slow)
	$(call top_stage,export_views.tcl,15_views_typical,VIEW_CORNER=typical)
	$(call top_stage,export_views.tcl,15_views_fast,VIEW_CORNER=fast)
	$(call require_files,$(TOP_VIEW_FILES))

top-views: $(TOP_VIEW_FILES)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
top-report: $(TOP_BUILD)/7_place.odb
	$(call top_stage,report_place.tcl,7_report)

top-groute-report: $(TOP_BUILD)/10_repair.odb
	$(call top_stage,report_place.tcl,10_report,REPORT_STAGE=10_repair REPORT_GLOBAL_ROUTE=1)

top-clock: $(TOP_BUILD)/14_final.odb
	$(call top_stage,clock_report.tcl,14_clock_slow,CLOCK_STAGE=14_final CLOCK_CORNER=slow \
	  CLOCK_SPEF=$(TOP_BUILD)/14_final.spef)
	$(call top_stage,clock_report.tcl,14_clock_fast,CLOCK_STAGE=14_final CLOCK_CORNER=fast \
	  CLOCK_SPEF=$(TOP_BUILD)/14_final.spef)

top-image: $(TOP_BUILD)/7_place.odb
	$(call top_stage,image.tcl,7_image,IMAGE_STAGE=7_place QT_QPA_PLATFORM=offscreen)
	$(PYTHON) $(TOP_SCRIPTS)/layout_image.py $(TOP_BUILD)/reports/7_place_boxes.txt $(TOP_BUILD)/reports/7_place.png

top-tree-image: $(TOP_BUILD)/8_cts.odb
	$(call top_stage,image.tcl,8_image,IMAGE_STAGE=8_cts QT_QPA_PLATFORM=offscreen)
	$(PYTHON) $(TOP_SCRIPTS)/layout_image.py $(TOP_BUILD)/reports/8_cts_boxes.txt $(TOP_BUILD)/reports/8_cts.png

top-final-image: $(TOP_BUILD)/14_final.odb
	$(call top_stage,image.tcl,14_image,IMAGE_STAGE=14_final QT_QPA_PLATFORM=offscreen)
	$(PYTHON) $(TOP_SCRIPTS)/layout_image.py $(TOP_BUILD)/reports/14_final_boxes.txt $(TOP_BUILD)/reports/14_final.png

top-early: $(TOP_BUILD)/7_place.odb
	signoff run signoff/gnn_top.toml --early $(TOP_BUILD)/7_place.odb

top-clean:
	rm -rf $(TOP_BUILD)
