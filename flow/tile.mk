# ----------------------------------------------------------------------------
# tile.mk  Make targets for the gnn_tile implementation
# ----------------------------------------------------------------------------
# Included by the root Makefile: make tile-place NUM_CORES=8

TILE_BUILD   := build/gnn_tile
TILE_SCRIPTS := flow/tile
TILE_SDC     := flow/constraints/gnn_tile.sdc
TILE_CONFIG  := flow/tile/config.mk
TILE_COMMON  := flow/common/asap7.tcl
TILE_SCAN    := flow/common/scan_chains.tcl
TILE_RTL     := rtl/gnn_pkg.sv rtl/gnn_clock_gate.sv $(sort $(wildcard rtl/gnn_tile*.sv))
NUM_CORES    ?= 8

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
# The platform's list of cells barred from mapping, with DFFHQx4 added: it
# has no scan twin. It must be given on the command line, because the
# platform's config.mk overwrites a design's setting.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TILE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(TILE_CONFIG) \
  RESULTS_DIR=$(CURDIR)/$(TILE_BUILD)/synth \
  LOG_DIR=$(CURDIR)/$(TILE_BUILD)/logs/synth \
  REPORTS_DIR=$(CURDIR)/$(TILE_BUILD)/reports/synth \
  OBJECTS_DIR=$(CURDIR)/$(TILE_BUILD)/objects \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(TILE_DONT_USE)"

# One OpenROAD stage: script, log name, optional environment settings
define tile_stage
	mkdir -p $(TILE_BUILD)/logs $(TILE_BUILD)/reports
	FLOW_DIR=$(CURDIR)/flow BUILD_DIR=$(TILE_BUILD) SDC_FILE=$(TILE_SDC) $(3) \
	  openroad -exit -no_init -threads $(NUM_CORES) $(TILE_SCRIPTS)/$(1) \
	  > $(TILE_BUILD)/logs/$(2).log 2>&1 || { tail -40 $(TILE_BUILD)/logs/$(2).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Scripts, constraints and RTL count by content, so that a fresh checkout
# does not redo a stage. The databases in between count by date.
.PHONY: tile-synth tile-floorplan tile-pins tile-taps tile-pdn tile-gplace tile-place tile-cts \
        tile-groute tile-route tile-eco tile-final tile-gds tile-views \
        tile-report tile-clock tile-clock-final tile-image tile-final-image tile-early tile-clean

tile-synth:     $(TILE_BUILD)/synth/1_2_yosys.v
tile-floorplan: $(TILE_BUILD)/2_floorplan.odb
tile-pins:      $(TILE_BUILD)/3_pins.odb
tile-taps:      $(TILE_BUILD)/4_taps.odb
tile-pdn:       $(TILE_BUILD)/5_pdn.odb
tile-gplace:    $(TILE_BUILD)/6_1_place_global.odb
tile-place:     $(TILE_BUILD)/6_place.odb
tile-cts:       $(TILE_BUILD)/7_cts.odb
tile-groute:    $(TILE_BUILD)/8_groute.odb
tile-route:     $(TILE_BUILD)/9_route.odb
tile-eco:       $(TILE_BUILD)/10_eco.odb
tile-final:     $(TILE_BUILD)/11_final.odb
tile-gds:       $(TILE_BUILD)/11_final.gds

$(TILE_BUILD)/synth/1_2_yosys.v: $(call content,tile_synth,$(TILE_RTL) $(TILE_CONFIG))
	$(TILE_ORFS) clean_synth
	$(TILE_ORFS) synth

$(TILE_BUILD)/2_floorplan.odb: $(TILE_BUILD)/synth/1_2_yosys.v \
  $(call content,tile_floorplan,$(TILE_SCRIPTS)/floorplan.tcl $(TILE_COMMON))
	$(call tile_stage,floorplan.tcl,2_floorplan)

$(TILE_BUILD)/3_pins.odb: $(TILE_BUILD)/2_floorplan.odb $(call content,tile_pins,$(TILE_SCRIPTS)/pins.tcl)
	$(call tile_stage,pins.tcl,3_pins)

$(TILE_BUILD)/4_taps.odb: $(TILE_BUILD)/3_pins.odb $(call content,tile_taps,$(TILE_SCRIPTS)/taps.tcl)
	$(call tile_stage,taps.tcl,4_taps)

$(TILE_BUILD)/5_pdn.odb: $(TILE_BUILD)/4_taps.odb $(call content,tile_pdn,$(TILE_SCRIPTS)/pdn.tcl)
	$(call tile_stage,pdn.tcl,5_pdn)

$(TILE_BUILD)/6_1_place_global.odb: $(TILE_BUILD)/5_pdn.odb \
  $(call content,tile_place_global,$(TILE_SCRIPTS)/place_global.tcl $(TILE_SCAN) $(TILE_SDC))
	$(call tile_stage,place_global.tcl,6_1_place_global)

$(TILE_BUILD)/6_2_place_resize.odb: $(TILE_BUILD)/6_1_place_global.odb \
  $(call content,tile_place_resize,$(TILE_SCRIPTS)/place_resize.tcl)
	$(call tile_stage,place_resize.tcl,6_2_place_resize)

$(TILE_BUILD)/6_place.odb: $(TILE_BUILD)/6_2_place_resize.odb \
  $(call content,tile_place_detail,$(TILE_SCRIPTS)/place_detail.tcl)
	$(call tile_stage,place_detail.tcl,6_3_place_detail)

$(TILE_BUILD)/7_cts.odb: $(TILE_BUILD)/6_place.odb $(call content,tile_cts,$(TILE_SCRIPTS)/cts.tcl $(TILE_SDC))
	$(call tile_stage,cts.tcl,7_cts)

$(TILE_BUILD)/8_groute.odb: $(TILE_BUILD)/7_cts.odb $(call content,tile_groute,$(TILE_SCRIPTS)/groute.tcl)
	$(call tile_stage,groute.tcl,8_groute)

$(TILE_BUILD)/9_route.odb: $(TILE_BUILD)/8_groute.odb $(call content,tile_route,$(TILE_SCRIPTS)/route.tcl)
	$(call tile_stage,route.tcl,9_route)

# TILE_ECO_ROUTE_ITERATIONS caps the ECO route's rounds: the tile's own
# route reached no marker in 7
TILE_ECO_ROUTE_ITERATIONS ?= 10

$(TILE_BUILD)/10_eco.odb: $(TILE_BUILD)/9_route.odb \
  $(call content,tile_eco,$(TILE_SCRIPTS)/extract.tcl $(TILE_SCRIPTS)/eco.tcl flow/common/eco.tcl $(TILE_SDC))
	$(call tile_stage,extract.tcl,10_1_extract,EXTRACT_STAGE=9_route)
	$(call tile_stage,eco.tcl,10_eco,ROUTE_ITERATIONS=$(TILE_ECO_ROUTE_ITERATIONS))

# Final database, DEF, netlist and SPEF come from one run
$(TILE_BUILD)/11_final.odb: $(TILE_BUILD)/10_eco.odb $(call content,tile_final,$(TILE_SCRIPTS)/final.tcl flow/common/final.tcl $(TILE_SDC))
	$(call tile_stage,final.tcl,11_final)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The platform's KLayout technology with its LEF paths counted from the
# DEF's folder, as the stream-out reads them, and the platform's layer map
TILE_PLATFORM := $(FLOW_HOME)/platforms/asap7
TILE_LEFS     := $(TILE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,R L SL,$(TILE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_GDS_IN   := $(foreach vt,R L SL,$(TILE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TILE_BUILD)/objects/klayout.lyt: $(TILE_PLATFORM)/KLayout/asap7.lyt
	mkdir -p $(dir $@)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $< --output $@ --lef-files $(TILE_LEFS) --reference-dir $(TILE_BUILD)

$(TILE_BUILD)/11_final.gds: $(TILE_BUILD)/11_final.odb $(TILE_BUILD)/objects/klayout.lyt
	mkdir -p $(TILE_BUILD)/logs
	klayout -zz -rd design_name=gnn_tile \
	  -rd in_def=$(TILE_BUILD)/11_final.def \
	  -rd in_files="$(TILE_GDS_IN)" \
	  -rd seal_file="" \
	  -rd out_file=$@ \
	  -rd tech_file=$(TILE_BUILD)/objects/klayout.lyt \
	  -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TILE_BUILD)/logs/11_gds.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/logs/11_gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------
# One session a corner; the slow one writes the abstract and both netlists
# too. The view files are not make targets here, because top.mk has rules
# for the same names, and make would add this flow's prerequisites to
# those rules. Those rules run the same stages.
TILE_VIEWS      := $(TILE_BUILD)/abstract
TILE_NETLISTS   := $(TILE_VIEWS)/gnn_tile.v $(TILE_VIEWS)/gnn_tile_power.v
TILE_VIEW_FILES := $(TILE_VIEWS)/gnn_tile.lef $(TILE_NETLISTS) \
                   $(foreach corner,slow typical fast,$(TILE_VIEWS)/gnn_tile_$(corner).lib)

define tile_views_stages
	mkdir -p $(TILE_VIEWS)
	$(call tile_stage,views.tcl,12_views_slow,VIEW_CORNER=slow)
	$(call tile_stage,views.tcl,12_views_typical,VIEW_CORNER=typical)
	$(call tile_stage,views.tcl,12_views_fast,VIEW_CORNER=fast)
	$(call require_files,$(TILE_VIEW_FILES))
endef

tile-views: $(TILE_BUILD)/11_final.odb
	$(tile_views_stages)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
tile-report: $(TILE_BUILD)/6_place.odb
	$(call tile_stage,report_place.tcl,6_report)
	cat $(TILE_BUILD)/reports/place_summary.txt

# Clock latency, skew and port-register spread after the tree
tile-clock: $(TILE_BUILD)/7_cts.odb
	$(call tile_stage,report_clock.tcl,7_clock,CLOCK_STAGE=7_cts)
	cat $(TILE_BUILD)/reports/7_cts_clock.txt

tile-clock-final: $(TILE_BUILD)/11_final.odb
	$(call tile_stage,report_clock.tcl,11_clock,CLOCK_STAGE=11_final CLOCK_SPEF=$(TILE_BUILD)/11_final.spef)
	cat $(TILE_BUILD)/reports/11_final_clock.txt

tile-image: $(TILE_BUILD)/6_place.odb
	$(call tile_stage,write_views.tcl,6_views)
	klayout -zz -r $(TILE_SCRIPTS)/layout_image.py \
	  -rd boxes=$(TILE_BUILD)/reports/6_place_boxes.txt -rd image=$(TILE_BUILD)/reports/6_place.png

tile-final-image: $(TILE_BUILD)/11_final.odb
	$(call tile_stage,write_views.tcl,11_views,IMAGE_STAGE=11_final)
	klayout -zz -r $(TILE_SCRIPTS)/layout_image.py \
	  -rd boxes=$(TILE_BUILD)/reports/11_final_boxes.txt -rd image=$(TILE_BUILD)/reports/11_final.png

# Constraints and taps on the globally placed tile, where CI stops the flow
tile-early: $(TILE_BUILD)/6_1_place_global.odb
	signoff run signoff/gnn_tile.toml --early $(TILE_BUILD)/6_1_place_global.odb --out $(TILE_BUILD)/signoff_early

tile-clean:
	rm -rf $(TILE_BUILD)
