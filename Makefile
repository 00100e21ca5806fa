# ----------------------------------------------------------------------------
# Makefile  Sfax-GNN tests, implementation and sign-off
# ----------------------------------------------------------------------------
# Every result lands under build/, which may be a link to a cache folder.

PYTHON    ?= python3
SIGNOFF   ?= signoff
NUM_CORES ?= 8
export PYTHONDONTWRITEBYTECODE := 1

.PHONY: all test ci model-test cases cases-check bench mutants xprop sizes floorplan-check \
        top-floorplan-check early top-early-netlist signoff clean FORCE
all: test

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# $(call content,NAME,FILES) names a stamp that is rewritten only when the
# content of FILES changes, so a fresh checkout with new file dates does not
# redo a stage whose inputs are unchanged. The stamp recipes run under
# make -n too, so that a dry run shows only the stages that would run.
STAMPS := build/stamps
content = $(STAMPS)/$(1).sha$(eval $(call content_rule,$(1),$(2)))

define content_rule
$(STAMPS)/$(1).sha: FORCE
	+@mkdir -p $(STAMPS)
	+@cat $(2) | sha256sum > $$@.new
	+@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FORCE:

# $(call require_files,FILES) stops a recipe when one of the files that it
# should have written is missing or empty
require_files = @for file in $(1); do test -s $$file || { echo "$$file is missing or empty"; exit 1; }; done

include flow/tile.mk
include flow/top/top.mk
include tests/equivalent_mutants/proof.mk
include flow/checks.mk
include flow/handoff.mk

# ----------------------------------------------------------------------------
# Model and test inputs
# ----------------------------------------------------------------------------
model-test:
	$(PYTHON) -m pytest -p no:cacheprovider -q tests/test_model.py

cases:
	$(PYTHON) tests/gen_cases.py

# The committed test inputs must equal what the generator writes now
cases-check:
	rm -rf build/cases-check
	mkdir -p build/cases-check
	$(PYTHON) tests/gen_cases.py --out build/cases-check
	diff -r -q tests/cases build/cases-check

# ----------------------------------------------------------------------------
# Testbench and mutants (sign-off groups run alone)
# ----------------------------------------------------------------------------
# Coverage joins the bench from RTL freeze on
bench:
	$(SIGNOFF) run signoff/gnn_top.toml --only lock,design,bench,coverage -j $(NUM_CORES) --out build/signoff/bench

mutants:
	$(SIGNOFF) run signoff/gnn_top.toml --only mutants -j $(NUM_CORES) --out build/signoff/mutants

# ----------------------------------------------------------------------------
# Four-state simulation: no control output unknown after reset
# ----------------------------------------------------------------------------
# The run with +bad leaves core_rst_n unknown and must fail.
XPROP_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RTL_FILES   := rtl/gnn_pkg.sv $(filter-out rtl/gnn_pkg.sv,$(sort $(wildcard rtl/*.sv)))

xprop:
	mkdir -p build/xprop
	iverilog -g2012 -o build/xprop/sim.vvp -s gnn_top_xprop_tb $(RTL_FILES) tb/models/*.v \
	  $(XPROP_CELLS) tests/xprop/gnn_top_xprop_tb.sv
	vvp -n build/xprop/sim.vvp > build/xprop/good.log
	grep "^XPROP" build/xprop/good.log
	grep -q "^XPROP PASS" build/xprop/good.log
	vvp -n build/xprop/sim.vvp +bad > build/xprop/bad.log
	grep -q "^XPROP FAIL" build/xprop/bad.log

# ----------------------------------------------------------------------------
# Cells and flops by instance at synthesis
# ----------------------------------------------------------------------------
# Prints the figures of the specification's size tables from each level's
# synthesis report and netlist.
sizes: build/gnn_tile/synth/1_2_yosys.v build/gnn_top/synth/1_synth.v
	$(PYTHON) scripts/synth_sizes.py --level gnn_tile build/gnn_tile/reports/synth/synth_stat.txt \
	  --netlist build/gnn_tile/synth/1_2_yosys.v
	$(PYTHON) scripts/synth_sizes.py --level gnn_top build/gnn_top/reports/synth/synth_stat.txt \
	  --netlist build/gnn_top/synth/1_synth.v

# ----------------------------------------------------------------------------
# Floorplan and scan targets of the placed tile
# ----------------------------------------------------------------------------
# The check must pass on the placed tile and fail on a copy with one pin
# moved to the wrong edge.
FLOORPLAN_ODB ?= build/gnn_tile/6_1_place_global.odb

floorplan-check: $(FLOORPLAN_ODB)
	mkdir -p build/floorplan-check
	LEVEL=gnn_tile ODB=$(FLOORPLAN_ODB) openroad -exit -no_init scripts/check_floorplan.tcl \
	  > build/floorplan-check/tile.log 2>&1 || { cat build/floorplan-check/tile.log; exit 1; }
	grep -E "^(pass|FAIL)|CHECK" build/floorplan-check/tile.log
	LEVEL=gnn_tile ODB=$(FLOORPLAN_ODB) BAD_ODB=build/floorplan-check/bad_tile.odb \
	  openroad -exit -no_init scripts/damage_floorplan.tcl > build/floorplan-check/damage.log 2>&1
	! LEVEL=gnn_tile ODB=build/floorplan-check/bad_tile.odb openroad -exit -no_init \
	  scripts/check_floorplan.tcl > build/floorplan-check/bad_tile.log 2>&1
	grep -q "FAIL  pins/side" build/floorplan-check/bad_tile.log

top-floorplan-check: $(TOP_BUILD)/7_place.odb
	mkdir -p build/floorplan-check
	LEVEL=gnn_top ODB=$(TOP_BUILD)/7_place.odb openroad -exit -no_init scripts/check_floorplan.tcl \
	  > build/floorplan-check/top.log 2>&1 || { cat build/floorplan-check/top.log; exit 1; }
	grep -E "^(pass|FAIL)|CHECK" build/floorplan-check/top.log

# ----------------------------------------------------------------------------
# Early constraint checks of both levels
# ----------------------------------------------------------------------------
# CI places only the tile, so the top's constraints are judged on its
# synthesised netlist there.
early: tile-early top-early

top-early-netlist: $(TOP_BUILD)/synth/1_synth.v
	$(SIGNOFF) run signoff/gnn_top.toml --early $(TOP_BUILD)/synth/1_synth.v -j $(NUM_CORES) \
	  --out build/signoff/gnn_top.early_netlist

# ----------------------------------------------------------------------------
# Full rebuild and sign-off of both levels
# ----------------------------------------------------------------------------
# Thread counts are pinned a level, since a run repeats exactly only at the
# same count. The tile's sign-off runs beside the top's build, and the own
# checks beside the top's sign-off, each on its own threads. A level whose
# sign-off fails does not stop the rest; the target fails at the end if
# any run or check failed, and a top that did not build is not signed off.
# The top's sign-off has the machine to itself but for the own checks, so
# it takes more threads than the top's build (P12's took 1 h 46 min at 6).
# The tile's build has the machine to itself too: at 8 threads its detailed
# route took 65 of its 80 minutes (T14). The top's build shares the machine
# only with the tile's sign-off, which runs beside its placement. Detailed
# routing repeats exactly only at a fixed thread count, so these stay pinned.
TILE_CORES         ?= 14
TOP_CORES          ?= 12
TILE_SIGNOFF_CORES ?= 3
TOP_SIGNOFF_CORES  ?= 11
CHECK_JOBS         ?= 4
# TOP_SIGNOFF_FLAGS=--record renews the top's rows in runs/signoff.csv in
# the same run, after a change that moves its figures
TOP_SIGNOFF_FLAGS  ?=

# Under make -n, make still runs each recipe line that names $(MAKE), and
# the sign-off commands share those lines: a dry run of this target would
# run them (P17 lost 30 minutes to one). It prints the stages instead.
DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))

signoff:
ifneq ($(DRY_RUN),)
	@echo "signoff: not run under make -n; the stages that would run:"
	$(MAKE) tile-gds top-tile-views top-gds top-views
else
	$(MAKE) tile-gds top-tile-views NUM_CORES=$(TILE_CORES)
	mkdir -p build/signoff
	status=0; \
	$(SIGNOFF) run signoff/gnn_tile.toml -j $(TILE_SIGNOFF_CORES) --out build/signoff/gnn_tile \
	  > build/signoff/gnn_tile.log 2>&1 & tile_run=$$!; \
	if $(MAKE) top-gds top-views NUM_CORES=$(TOP_CORES); then \
	  $(MAKE) -k -j $(CHECK_JOBS) checks xprop > build/signoff/checks.log 2>&1 & checks_run=$$!; \
	  $(SIGNOFF) run signoff/gnn_top.toml -j $(TOP_SIGNOFF_CORES) $(TOP_SIGNOFF_FLAGS) --out build/signoff/gnn_top || status=1; \
	  wait $$checks_run || status=1; \
	  cat build/signoff/checks.log; \
	else \
	  echo "signoff: the top did not build, so it is not signed off"; status=1; \
	fi; \
	wait $$tile_run || status=1; \
	tail -40 build/signoff/gnn_tile.log; \
	exit $$status
endif

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
test: model-test cases-check bench

ci: test mutants mutant-proof mutant-proof-bad xprop tile-gplace tile-early floorplan-check top-early-netlist

clean:
	rm -rf build/*
