# ----------------------------------------------------------------------------
# checks.mk  Own checks of the final databases and netlists
# ----------------------------------------------------------------------------
# Included by the Makefile after the tile and top flows, whose build
# folders it reads.

TILE_BUILD    ?= build/gnn_tile
TOP_BUILD     ?= build/gnn_top
PYTHON        ?= python3
CHECKS        ?= build/checks
CHECK_THREADS ?= 1
CHECK_SDC     ?= flow/constraints/gnn_top.sdc

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
CHECK_TILE_ODB      ?= $(TILE_BUILD)/11_final.odb
CHECK_TILE_NETLIST  ?= $(TILE_BUILD)/11_final.v
CHECK_TILE_SPEF     ?= $(TILE_BUILD)/11_final.spef
CHECK_TILE_LEF      ?= $(TILE_BUILD)/abstract/gnn_tile.lef
CHECK_TILE_LIB_SLOW ?= $(TILE_BUILD)/abstract/gnn_tile_slow.lib
CHECK_TILE_LIB_FAST ?= $(TILE_BUILD)/abstract/gnn_tile_fast.lib
CHECK_TILE_ORDER    ?= $(TILE_BUILD)/reports/scan_chains_order.txt
CHECK_TOP_ODB       ?= $(TOP_BUILD)/14_final.odb
CHECK_TOP_NETLIST   ?= $(TOP_BUILD)/14_final.v
CHECK_TOP_SPEF      ?= $(TOP_BUILD)/14_final.spef
CHECK_TOP_ORDER     ?= $(TOP_BUILD)/reports/7_scan_chains_order.txt

# Netlists, SPEF and chain orders come from the final stages with their
# databases, which are the prerequisites. A script stops on a named file
# that is missing; an empty SPEF name runs without parasitics.
CHECK_OPENROAD = openroad -exit -no_init -threads $(CHECK_THREADS)

# $(call check_run,LOG,COMMAND): runs a check, prints its result lines, and
# fails on a non-zero exit or when the log holds no result line.
define check_run
	@mkdir -p $(dir $(1))
	@$(2) > $(1) 2>&1; status=$$?; \
	  grep -E '^(pass|FAIL|note) |  (pass|FAIL)$$|^SCAN SHIFT' $(1) \
	    || { tail -20 $(1); echo "FAIL  no result in $(1)"; exit 1; }; \
	  exit $$status
endef

# $(call check_bad,LOG,COMMAND,ITEM): runs a check on a bad input, which
# must exit non-zero with a FAIL line that starts with ITEM.
define check_bad
	@mkdir -p $(dir $(1))
	@$(2) > $(1) 2>&1; status=$$?; \
	  grep -E '^(pass|FAIL|note) |  (pass|FAIL)$$|^SCAN SHIFT' $(1); \
	  if [ $$status -eq 0 ] || ! grep -qE '$(3)' $(1); then \
	    tail -20 $(1); echo "FAIL  the check passed the bad input of $(1)"; exit 1; \
	  fi; \
	  echo "bad input failed as it must: $(1)"
endef

.PHONY: checks checks-bad \
        check-vt-share check-vt-share-bad check-tile-area check-tile-area-bad \
        check-channels check-channels-bad check-ir check-ir-bad \
        check-flat-timing check-flat-timing-bad check-scan check-scan-bad \
        check-port-budgets check-port-budgets-bad check-scan-exceptions check-scan-exceptions-bad

checks: check-vt-share check-tile-area check-channels check-ir check-flat-timing check-scan check-port-budgets \
        check-scan-exceptions

checks-bad: check-vt-share-bad check-tile-area-bad check-channels-bad check-ir-bad \
            check-flat-timing-bad check-scan-bad check-port-budgets-bad check-scan-exceptions-bad

# ----------------------------------------------------------------------------
# SLVT share at each level
# ----------------------------------------------------------------------------
check-vt-share: $(CHECK_TILE_ODB) $(CHECK_TOP_ODB)
	$(call check_run,$(CHECKS)/vt_share/gnn_tile.log,LEVEL=gnn_tile ODB=$(CHECK_TILE_ODB) \
	  $(CHECK_OPENROAD) scripts/check_vt_share.tcl)
	$(call check_run,$(CHECKS)/vt_share/gnn_top.log,LEVEL=gnn_top ODB=$(CHECK_TOP_ODB) \
	  $(CHECK_OPENROAD) scripts/check_vt_share.tcl)

check-vt-share-bad: $(CHECK_TILE_ODB)
	@mkdir -p $(CHECKS)/vt_share
	DAMAGE=vt ODB=$(CHECK_TILE_ODB) BAD_ODB=$(CHECKS)/vt_share/bad_tile.odb \
	  $(CHECK_OPENROAD) scripts/damage_checks.tcl > $(CHECKS)/vt_share/damage.log 2>&1
	$(call check_bad,$(CHECKS)/vt_share/bad_tile.log,LEVEL=gnn_tile ODB=$(CHECKS)/vt_share/bad_tile.odb \
	  $(CHECK_OPENROAD) scripts/check_vt_share.tcl,^FAIL  vt_share/gnn_tile)

# ----------------------------------------------------------------------------
# Tile outline and utilisation
# ----------------------------------------------------------------------------
check-tile-area: $(CHECK_TILE_ODB) $(CHECK_TILE_LEF)
	$(call check_run,$(CHECKS)/tile_area/gnn_tile.log,ODB=$(CHECK_TILE_ODB) LEF=$(CHECK_TILE_LEF) \
	  $(CHECK_OPENROAD) scripts/check_tile_area.tcl)

check-tile-area-bad: $(CHECK_TILE_ODB) $(CHECK_TILE_LEF)
	@mkdir -p $(CHECKS)/tile_area
	DAMAGE=area ODB=$(CHECK_TILE_ODB) BAD_ODB=$(CHECKS)/tile_area/bad_tile.odb \
	  $(CHECK_OPENROAD) scripts/damage_checks.tcl > $(CHECKS)/tile_area/damage.log 2>&1
	$(call check_bad,$(CHECKS)/tile_area/bad_tile.log,ODB=$(CHECKS)/tile_area/bad_tile.odb LEF=$(CHECK_TILE_LEF) \
	  $(CHECK_OPENROAD) scripts/check_tile_area.tcl,^FAIL  utilisation)

# ----------------------------------------------------------------------------
# Channels at the top
# ----------------------------------------------------------------------------
check-channels: $(CHECK_TOP_ODB)
	$(call check_run,$(CHECKS)/channels/gnn_top.log,ODB=$(CHECK_TOP_ODB) \
	  $(CHECK_OPENROAD) scripts/check_channels.tcl)

check-channels-bad: $(CHECK_TOP_ODB)
	@mkdir -p $(CHECKS)/channels
	DAMAGE=channel ODB=$(CHECK_TOP_ODB) BAD_ODB=$(CHECKS)/channels/bad_top.odb \
	  $(CHECK_OPENROAD) scripts/damage_checks.tcl > $(CHECKS)/channels/damage.log 2>&1
	$(call check_bad,$(CHECKS)/channels/bad_top.log,ODB=$(CHECKS)/channels/bad_top.odb \
	  $(CHECK_OPENROAD) scripts/check_channels.tcl,^FAIL  channel/u_tile_n2-u_tile_n3)

# ----------------------------------------------------------------------------
# Static IR drop split between the levels
# ----------------------------------------------------------------------------
# The tile runs first: the top draws the tile's power at each tile and adds
# the tile's drop to its own.
check-ir: $(CHECK_TILE_ODB) $(CHECK_TOP_ODB)
	$(call check_run,$(CHECKS)/ir/gnn_tile.log,LEVEL=gnn_tile ODB=$(CHECK_TILE_ODB) \
	  SPEF=$(CHECK_TILE_SPEF) RESULT=$(CHECKS)/ir/gnn_tile.txt \
	  $(CHECK_OPENROAD) scripts/check_ir_split.tcl)
	$(call check_run,$(CHECKS)/ir/gnn_top.log,LEVEL=gnn_top ODB=$(CHECK_TOP_ODB) \
	  SPEF=$(CHECK_TOP_SPEF) RESULT=$(CHECKS)/ir/gnn_top.txt \
	  TILE_RESULT=$(CHECKS)/ir/gnn_tile.txt BUMPS=$(CHECKS)/ir/bumps \
	  $(CHECK_OPENROAD) scripts/check_ir_split.tcl)

check-ir-bad: $(CHECK_TILE_ODB)
	@mkdir -p $(CHECKS)/ir
	DAMAGE=grid ODB=$(CHECK_TILE_ODB) BAD_ODB=$(CHECKS)/ir/bad_tile.odb \
	  $(CHECK_OPENROAD) scripts/damage_checks.tcl > $(CHECKS)/ir/damage.log 2>&1
	$(call check_bad,$(CHECKS)/ir/bad_tile.log,LEVEL=gnn_tile ODB=$(CHECKS)/ir/bad_tile.odb \
	  SPEF=$(CHECK_TILE_SPEF) RESULT=$(CHECKS)/ir/bad_tile.txt \
	  $(CHECK_OPENROAD) scripts/check_ir_split.tcl,^FAIL  ir/gnn_tile/VDD)

# ----------------------------------------------------------------------------
# Flat timing across the hierarchy
# ----------------------------------------------------------------------------
# One corner a session. Each mode and corner is timed twice: with the
# tile's Liberty view (the top's own timing), then flat, through sixteen
# copies of the tile's netlist and SPEF, against the first. A flat session
# took about 10 minutes on a routed tile.
FLAT_CASES := func_slow func_fast shift_slow shift_fast

# $(call flat_session,VIEW,MODE,CORNER,TILE NETLIST,FOLDER)
flat_session = VIEW=$(1) SIGNOFF_MODE=$(2) CORNER=$(3) SDC=$(CHECK_SDC) \
  TOP_NETLIST=$(CHECK_TOP_NETLIST) TOP_SPEF=$(CHECK_TOP_SPEF) \
  TILE_NETLIST=$(4) TILE_SPEF=$(CHECK_TILE_SPEF) \
  TILE_LIB=$(if $(filter slow,$(3)),$(CHECK_TILE_LIB_SLOW),$(CHECK_TILE_LIB_FAST)) \
  OWN_FIGURES=$(5)/top_$(2)_$(3).txt OUT=$(5) sta -no_init -exit scripts/flat_timing.tcl

define flat_case
.PHONY: check-flat-timing-$(1)
check-flat-timing-$(1): $$(CHECK_TOP_ODB) $$(CHECK_TILE_ODB) $$(CHECK_TILE_LIB_SLOW) $$(CHECK_TILE_LIB_FAST)
	@mkdir -p $$(CHECKS)/flat_timing
	$$(call flat_session,top,$(2),$(3),,$$(CHECKS)/flat_timing) > $$(CHECKS)/flat_timing/top_$(1).log 2>&1 \
	  || { tail -20 $$(CHECKS)/flat_timing/top_$(1).log; exit 1; }
	$$(call check_run,$$(CHECKS)/flat_timing/flat_$(1).log,$$(call flat_session,flat,$(2),$(3),$$(CHECK_TILE_NETLIST),$$(CHECKS)/flat_timing))
endef
$(foreach case,$(FLAT_CASES),$(eval $(call flat_case,$(case),$(word 1,$(subst _, ,$(case))),$(word 2,$(subst _, ,$(case))))))

check-flat-timing: $(addprefix check-flat-timing-,$(FLAT_CASES))

# The bad tile's flops see the clock over 1 ns late, so the paths from
# the top's flops into the tiles miss hold
check-flat-timing-bad: $(CHECK_TOP_ODB) $(CHECK_TILE_ODB) $(CHECK_TILE_LIB_SLOW)
	@mkdir -p $(CHECKS)/flat_timing_bad
	$(PYTHON) scripts/delay_tile_clock.py $(CHECK_TILE_NETLIST) $(CHECKS)/flat_timing_bad/bad_tile.v
	$(call flat_session,top,func,slow,,$(CHECKS)/flat_timing_bad) > $(CHECKS)/flat_timing_bad/top_func_slow.log 2>&1 \
	  || { tail -20 $(CHECKS)/flat_timing_bad/top_func_slow.log; exit 1; }
	$(call check_bad,$(CHECKS)/flat_timing_bad/flat_func_slow.log,$(call flat_session,flat,func,slow,$(CHECKS)/flat_timing_bad/bad_tile.v,$(CHECKS)/flat_timing_bad),^FAIL  flat/func/slow/hold)

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
# The tile alone on its 18 ports, then the top, whose tile chains run
# through the tile's netlist in each of the sixteen tiles. The top's
# simulation took 13 minutes and 8 GB in Icarus.
CHECK_SCAN_TILE = $(PYTHON) scripts/scan_shift_sim.py --netlist $(CHECK_TILE_NETLIST) \
  --order $(CHECK_TILE_ORDER) --first-port 0 --chains 18
CHECK_SCAN_TOP  = $(PYTHON) scripts/scan_shift_top.py --top-netlist $(CHECK_TOP_NETLIST) \
  --tile-netlist $(CHECK_TILE_NETLIST) --top-order $(CHECK_TOP_ORDER) --tile-order $(CHECK_TILE_ORDER)

check-scan: $(CHECK_TILE_ODB) $(CHECK_TOP_ODB)
	$(call check_run,$(CHECKS)/scan/gnn_tile.log,$(CHECK_SCAN_TILE) --build $(CHECKS)/scan/gnn_tile)
	$(call check_run,$(CHECKS)/scan/gnn_top.log,$(CHECK_SCAN_TOP) --build $(CHECKS)/scan/gnn_top)

check-scan-bad: $(CHECK_TILE_ODB) $(CHECK_TOP_ODB)
	$(call check_bad,$(CHECKS)/scan/bad_tile.log,$(CHECK_SCAN_TILE) --break 0 --build $(CHECKS)/scan/bad_tile,^SCAN SHIFT FAIL)
	$(call check_bad,$(CHECKS)/scan/bad_top.log,$(CHECK_SCAN_TOP) --break 290 --build $(CHECKS)/scan/bad_top,^SCAN SHIFT FAIL)

# ----------------------------------------------------------------------------
# Structure behind the scan ports' multicycle paths
# ----------------------------------------------------------------------------
# In the functional mode every SE pin is 0, scan_in reaches only SI pins
# and scan_out only the last flop of a chain, at each level (the script's
# header gives the argument). Under a minute for both levels.
check-scan-exceptions: $(CHECK_TILE_ODB) $(CHECK_TOP_ODB) $(CHECK_TILE_LIB_SLOW)
	$(call check_run,$(CHECKS)/scan_exceptions/gnn_tile.log,LEVEL=gnn_tile NETLIST=$(CHECK_TILE_NETLIST) \
	  sta -no_init -exit scripts/scan_exceptions.tcl)
	$(call check_run,$(CHECKS)/scan_exceptions/gnn_top.log,LEVEL=gnn_top NETLIST=$(CHECK_TOP_NETLIST) \
	  TILE_LIB=$(CHECK_TILE_LIB_SLOW) sta -no_init -exit scripts/scan_exceptions.tcl)

# The bad tile has the first scan flop's SE tied high; the edit must match
check-scan-exceptions-bad: $(CHECK_TILE_ODB)
	@mkdir -p $(CHECKS)/scan_exceptions_bad
	sed '0,/\.SE([^)]*)/s//.SE(1'"'"'b1)/' $(CHECK_TILE_NETLIST) > $(CHECKS)/scan_exceptions_bad/bad_tile.v
	@test "$$(grep -c "SE(1'b1)" $(CHECKS)/scan_exceptions_bad/bad_tile.v)" = 1 \
	  || { echo "FAIL  the bad tile netlist has no SE tied high: the edit did not match"; exit 1; }
	$(call check_bad,$(CHECKS)/scan_exceptions_bad/bad_tile.log,LEVEL=gnn_tile \
	  NETLIST=$(CHECKS)/scan_exceptions_bad/bad_tile.v sta -no_init -exit scripts/scan_exceptions.tcl,^FAIL  gnn_tile/se)

# ----------------------------------------------------------------------------
# Port budgets in the flow's mode against sign-off's
# ----------------------------------------------------------------------------
# The flow times the ports with both corners loaded and a reference
# register; sign-off with one corner and the mean as a number. The flow
# must read no port better than sign-off (P17's SDC read the outputs 93 ps
# better at SS). Three sessions of about three minutes on the routed top.
# $(call port_budget_session,MODE,CORNERS,SDC,FOLDER)
port_budget_session = MODE=$(1) CORNERS="$(2)" SDC=$(3) TOP_NETLIST=$(CHECK_TOP_NETLIST) \
  TOP_SPEF=$(CHECK_TOP_SPEF) TILE_LIB_SLOW=$(CHECK_TILE_LIB_SLOW) TILE_LIB_FAST=$(CHECK_TILE_LIB_FAST) \
  OUT=$(4) sta -no_init -exit scripts/port_budgets.tcl > $(4)/$(1)_$(subst $(space),_,$(2)).log 2>&1 \
  || { tail -20 $(4)/$(1)_$(subst $(space),_,$(2)).log; exit 1; }
space := $(subst ,, )

check-port-budgets: $(CHECK_TOP_ODB) $(CHECK_TILE_LIB_SLOW) $(CHECK_TILE_LIB_FAST)
	@mkdir -p $(CHECKS)/port_budgets
	$(call port_budget_session,func,slow,$(CHECK_SDC),$(CHECKS)/port_budgets)
	$(call port_budget_session,func,fast,$(CHECK_SDC),$(CHECKS)/port_budgets)
	$(call port_budget_session,flow,slow fast,$(CHECK_SDC),$(CHECKS)/port_budgets)
	$(call check_run,$(CHECKS)/port_budgets/compare.log,$(PYTHON) scripts/port_budgets_compare.py \
	  --flow $(CHECKS)/port_budgets/flow_slow_fast.txt \
	  --signoff $(CHECKS)/port_budgets/func_slow.txt $(CHECKS)/port_budgets/func_fast.txt)

# The bad SDC is this SDC with P17's output budgets, the early side for
# the max delays and the late side for the min; the edit must match.
check-port-budgets-bad: check-port-budgets
	@mkdir -p $(CHECKS)/port_budgets_bad
	sed -e 's/output_max $$late_most output_min \[expr {-$$early_most}\]/output_max [expr {-$$early_least}] output_min $$late_least/' \
	  $(CHECK_SDC) > $(CHECKS)/port_budgets_bad/bad_top.sdc
	@! cmp -s $(CHECK_SDC) $(CHECKS)/port_budgets_bad/bad_top.sdc \
	  || { echo "FAIL  the bad SDC equals the SDC: the edit did not match"; exit 1; }
	$(call port_budget_session,flow,slow fast,$(CHECKS)/port_budgets_bad/bad_top.sdc,$(CHECKS)/port_budgets_bad)
	$(call check_bad,$(CHECKS)/port_budgets_bad/compare.log,$(PYTHON) scripts/port_budgets_compare.py \
	  --flow $(CHECKS)/port_budgets_bad/flow_slow_fast.txt \
	  --signoff $(CHECKS)/port_budgets/func_slow.txt $(CHECKS)/port_budgets/func_fast.txt,^FAIL  port_budgets/slow/setup)

# ----------------------------------------------------------------------------
# The top's ECO route cap, on a bad input
# ----------------------------------------------------------------------------
# The tile's routed database without the signal wires of its lower left
# quarter, routed again under a cap of one round, must stop route_eco on
# its markers. Not part of checks-bad: it reroutes a quarter of the tile.
ECO_ROUTE_BAD_THREADS ?= 4
.PHONY: eco-route-bad
eco-route-bad: $(TILE_BUILD)/9_route.odb
	$(call check_bad,$(CHECKS)/eco_route_bad/route.log,FLOW_DIR=$(CURDIR)/flow TILE_ROUTED=$(TILE_BUILD)/9_1_droute.odb \
	  OUT=$(CHECKS)/eco_route_bad LOG_PATH=$(CHECKS)/eco_route_bad/route.log ROUTE_ITERATIONS=1 \
	  openroad -exit -no_init -threads $(ECO_ROUTE_BAD_THREADS) tests/eco_route/route_cap_bad.tcl,^FAIL  eco route: eco: route (ended with|stalled at))

# The top's ECO route runs each try in a session of its own
# (route_eco_sessions in flow/top/eco.tcl); its stop on markers is seen on
# the same kind of bad input, a sixteenth of the tile's core unrouted
.PHONY: eco-route-sessions-bad
eco-route-sessions-bad: $(TILE_BUILD)/9_route.odb
	$(call check_bad,$(CHECKS)/eco_route_sessions_bad/route.log,FLOW_DIR=$(CURDIR)/flow TILE_ROUTED=$(TILE_BUILD)/9_1_droute.odb \
	  OUT=$(CHECKS)/eco_route_sessions_bad ROUTE_ITERATIONS=1 \
	  openroad -exit -no_init -threads $(ECO_ROUTE_BAD_THREADS) tests/eco_route/route_sessions_bad.tcl,^FAIL  eco route: eco: route ended with)

# ----------------------------------------------------------------------------
# The tile's Liberty views against its routed netlist
# ----------------------------------------------------------------------------
# A measurement, not a check: times the tile alone at SS and FF from its
# final netlist and SPEF and from a wrapper around its Liberty view, with
# the same constraints (scripts/view_accuracy.tcl), and prints the view's
# slack minus the netlist's over the timed inputs. A positive hold figure
# means the view is optimistic (run record Tile views against the netlist).
VIEW_ACCURACY := $(CHECKS)/view_accuracy
.PHONY: view-accuracy
view-accuracy: $(CHECK_TILE_NETLIST) $(CHECK_TILE_LIB_SLOW) $(CHECK_TILE_LIB_FAST)
	@mkdir -p $(VIEW_ACCURACY)
	$(PYTHON) scripts/tile_wrapper.py $(CHECK_TILE_NETLIST) $(VIEW_ACCURACY)/wrapper.v
	for corner in slow fast; do \
	  VIEW=netlist CORNER=$$corner TILE_NETLIST=$(CHECK_TILE_NETLIST) TILE_SPEF=$(CHECK_TILE_SPEF) \
	    OUT=$(VIEW_ACCURACY)/netlist_$$corner.txt sta -no_init -exit scripts/view_accuracy.tcl \
	    > $(VIEW_ACCURACY)/netlist_$$corner.log 2>&1 || { tail -20 $(VIEW_ACCURACY)/netlist_$$corner.log; exit 1; }; \
	  VIEW=view CORNER=$$corner TILE_LIB=$(TILE_BUILD)/abstract/gnn_tile_$$corner.lib WRAPPER=$(VIEW_ACCURACY)/wrapper.v \
	    OUT=$(VIEW_ACCURACY)/view_$$corner.txt sta -no_init -exit scripts/view_accuracy.tcl \
	    > $(VIEW_ACCURACY)/view_$$corner.log 2>&1 || { tail -20 $(VIEW_ACCURACY)/view_$$corner.log; exit 1; }; \
	  $(PYTHON) scripts/view_accuracy_summary.py $$corner $(VIEW_ACCURACY)/netlist_$$corner.txt \
	    $(VIEW_ACCURACY)/view_$$corner.txt || exit 1; \
	done
