# B0 STEPPING
# B0 starts from the A0 final database in an ORFS variant of its own. The
# B0 constraints are a copy of A0's with eco/b0_constraints.patch applied, and
# flow/b0_eco.tcl repairs the design before the fill cells. A0_VARIANT names
# the A0 build, and A0_DB may name another start database.
A0_VARIANT ?= base
A0_DB      ?= $(FLOW_WORK)/results/asap7/fcrsp_sched/$(A0_VARIANT)/6_final.odb
A0_SPEF    ?= $(patsubst %.odb,%.spef,$(A0_DB))
B0_VARIANT ?= b0
B0_BUILD   := $(CURDIR)/build/eco/$(B0_VARIANT)
B0_SDC     := $(B0_BUILD)/constraints/fcrsp_sched_func.sdc
B0_RESULTS := $(FLOW_WORK)/results/asap7/fcrsp_sched/$(B0_VARIANT)
B0_LOGS    := $(FLOW_WORK)/logs/asap7/fcrsp_sched/$(B0_VARIANT)
B0_OBJECTS := $(FLOW_WORK)/objects/asap7/fcrsp_sched/$(B0_VARIANT)

# REPAIR SETTINGS
# Slew is repaired to 85 ps of the 100 ps limit and hold to 5 ps beyond the
# 10 ps uncertainty, so that the routed nets keep some margin over their
# global-route estimates. Setup keeps 2 ps. The whole-die route after the
# repair moves the slew of pins that the repair left alone: on r12, with a
# 95 ps target, 11,639 data pins over 80 ps at SS moved by 0.3 ps on average
# (2.6 ps standard deviation, -14 to +14 ps), and pins at 87 to 91 ps reached
# 101 to 103 ps.
B0_SLEW_MARGIN   ?= 15
B0_HOLD_MARGIN   ?= 5
B0_SETUP_MARGIN  ?= 2
B0_ROUTE_THREADS ?= 14
# The detailed route after the repair covers the whole die (see flow/b0_eco.tcl).
B0_ROUTE_ALL     ?= 1

ORFS_B0 = env B0_SLEW_MARGIN=$(B0_SLEW_MARGIN) B0_HOLD_MARGIN=$(B0_HOLD_MARGIN) \
	B0_SETUP_MARGIN=$(B0_SETUP_MARGIN) B0_ROUTE_THREADS=$(B0_ROUTE_THREADS) B0_ROUTE_ALL=$(B0_ROUTE_ALL) \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(B0_VARIANT) NUM_CORES=8 \
	DONT_USE_CELLS='$(FLOW_DONT_USE_LATE)' SDC_FILE=$(B0_SDC) PRE_FILLCELL_TCL=$(CURDIR)/flow/b0_eco.tcl

.PHONY: b0 b0-start b0-repair b0-constraints b0-checks b0-checks-fail-cases b0-touched b0-touched-fails b0-targets b0-signoff \
	b0-guides b0-guides-fails

b0-constraints:
	rm -rf $(B0_BUILD)/constraints
	mkdir -p $(B0_BUILD)
	cp -r constraints $(B0_BUILD)/
	patch -p1 -d $(B0_BUILD) < eco/b0_constraints.patch

# The start database is A0's without its fill cells, in the place of the
# routed database, and the flow SDC is written from the B0 constraints.
b0-start: b0-constraints
	test -f $(A0_DB) && test -f $(A0_SPEF)
	$(ORFS_B0) vars
	mkdir -p $(B0_RESULTS) $(B0_LOGS)
	rm -f $(B0_RESULTS)/5_* $(B0_RESULTS)/6_*
	FLOW_VARS=$(B0_OBJECTS)/vars.tcl B0_A0_DB=$(A0_DB) B0_A0_SPEF=$(A0_SPEF) B0_SDC=$(B0_SDC) \
	  $(OPENROAD_BATCH) -log $(B0_LOGS)/5_0_b0_start.log flow/b0_start.tcl

# The repair alone, up to the incremental global route, for a look at its
# figures before the long detailed route
b0-repair: b0-start
	B0_DETAILED_ROUTE=0 $(ORFS_B0) do-5_3_fillcell
	test -f $(B0_RESULTS)/5_3_b0_unrouted.odb
	grep 'FLW-097' $(B0_LOGS)/5_3_fillcell.log

# B0's whole-die route needs a guide on every signal net of the A0 database.
b0-guides:
	mkdir -p $(B0_CHECKS_OUT)
	GUIDES_DB=$(A0_DB) $(B0_OPENROAD) -log $(B0_CHECKS_OUT)/guides.log scripts/guides.tcl > /dev/null \
	  || { grep '^GUIDES' $(B0_CHECKS_OUT)/guides.log; exit 1; }
	grep '^GUIDES' $(B0_CHECKS_OUT)/guides.log

# A copy of the A0 database with one net's guides cleared must fail, naming it.
b0-guides-fails:
	mkdir -p $(B0_CHECKS_OUT)/cases
	CHECKS_DB=$(A0_DB) BAD_DB=$(B0_CHECKS_OUT)/cases/b0_unguided_net.odb \
	  $(B0_OPENROAD) -log $(B0_CHECKS_OUT)/cases/b0_unguided_net.log tests/cases/b0_unguided_net.tcl > /dev/null
	if GUIDES_DB=$(B0_CHECKS_OUT)/cases/b0_unguided_net.odb \
	    $(B0_OPENROAD) -log $(B0_CHECKS_OUT)/cases/guides_b0_unguided_net.log scripts/guides.tcl > /dev/null; then \
	  echo "guides passed a net without a guide"; exit 1; \
	fi
	net=$$(sed -n 's/^GUIDES cleared on //p' $(B0_CHECKS_OUT)/cases/b0_unguided_net.log); \
	  test -n "$$net" && grep -qF "GUIDES no guide: $$net" $(B0_CHECKS_OUT)/cases/guides_b0_unguided_net.log
	grep '^GUIDES' $(B0_CHECKS_OUT)/cases/guides_b0_unguided_net.log
	echo "guides rejects the net without a guide"

# After the fill stage, the routed ECO (flow/b0_route_eco.tcl) adds port
# buffers and routes again the nets of the router's spacing markers, and
# writes 5_3_b0_eco.odb. b0-route-eco runs it again on a B0 fill database.
# Each of its routes ends after 8 passes: on r13's B0 two trials had 420
# and 439 markers from the fifth pass on and the same at the 19th, at one to
# two minutes a pass, markers that the loaded routed database held from its
# first pass. The whole-die routes of A0 and B0 reached 0 in 8 passes.
B0_ECO_ROUTE_ITERATIONS ?= 8

.PHONY: b0-route-eco
b0-route-eco:
	test -f $(B0_RESULTS)/5_3_fillcell.odb && test -f $(B0_RESULTS)/5_3_b0.spef
	rm -f $(B0_RESULTS)/5_3_b0_eco.* $(B0_RESULTS)/5_3_b0_pin.* $(B0_RESULTS)/5_route.odb $(B0_RESULTS)/6_*
	B0_SLEW_MARGIN=$(B0_SLEW_MARGIN) B0_ROUTE_THREADS=$(B0_ROUTE_THREADS) B0_ECO_ROUTE_ITERATIONS=$(B0_ECO_ROUTE_ITERATIONS) \
	  FLOW_VARS=$(B0_OBJECTS)/vars.tcl \
	  $(OPENROAD_BATCH) -log $(B0_LOGS)/5_3_b0_route_eco.log flow/b0_route_eco.tcl
	test -f $(B0_RESULTS)/5_3_b0_eco.odb && test -f $(B0_RESULTS)/5_3_b0_eco.spef

# The pin-access ECO (flow/b0_pin_eco.tcl) then routes again the nets at the
# router's markers between a signal wire and a kept clock wire, and writes
# 5_3_b0_pin.odb. b0-pin-eco runs it again on a routed ECO database. Its
# second round takes the cells within B0_PIN_ECO_REACH um of a marker left.
B0_PIN_ECO_REACH ?= 1.0

.PHONY: b0-pin-eco
b0-pin-eco:
	test -f $(B0_RESULTS)/5_3_b0_eco.odb && test -f $(B0_RESULTS)/5_3_b0_eco.spef
	rm -f $(B0_RESULTS)/5_3_b0_pin.* $(B0_RESULTS)/5_route.odb $(B0_RESULTS)/6_*
	B0_ROUTE_THREADS=$(B0_ROUTE_THREADS) B0_ECO_ROUTE_ITERATIONS=$(B0_ECO_ROUTE_ITERATIONS) B0_PIN_ECO_REACH=$(B0_PIN_ECO_REACH) \
	  FLOW_VARS=$(B0_OBJECTS)/vars.tcl \
	  $(OPENROAD_BATCH) -log $(B0_LOGS)/5_3_b0_pin_eco.log flow/b0_pin_eco.tcl
	test -f $(B0_RESULTS)/5_3_b0_pin.odb && test -f $(B0_RESULTS)/5_3_b0_pin.spef

# The threshold swaps on the routed database (flow/b0_routed.tcl) then write
# 5_route.odb, and the finish reads it. b0-swaps runs them again on a
# pin-access ECO database. The swaps take paths under 5 ps of setup slack and leave
# alone cells with a pin under 10 ps of hold slack.
B0_SWAP_SETUP_MARGIN ?= 5
B0_SWAP_HOLD_GUARD   ?= 10

.PHONY: b0-swaps
b0-swaps:
	test -f $(B0_RESULTS)/5_3_b0_pin.odb && test -f $(B0_RESULTS)/5_3_b0_pin.spef
	rm -f $(B0_RESULTS)/5_route.odb $(B0_RESULTS)/6_*
	B0_SWAP_SETUP_MARGIN=$(B0_SWAP_SETUP_MARGIN) B0_SWAP_HOLD_GUARD=$(B0_SWAP_HOLD_GUARD) FLOW_VARS=$(B0_OBJECTS)/vars.tcl \
	  $(OPENROAD_BATCH) -log $(B0_LOGS)/5_4_b0_swaps.log flow/b0_routed.tcl
	test -f $(B0_RESULTS)/5_route.odb
	$(ORFS_B0) do-5_route.sdc do-finish do-gds
	test -f $(B0_RESULTS)/6_final.odb && test -f $(B0_RESULTS)/6_final.gds

b0: b0-start
	B0_DETAILED_ROUTE=1 $(ORFS_B0) do-5_3_fillcell
	grep 'FLW-097' $(B0_LOGS)/5_3_fillcell.log
	$(MAKE) --no-print-directory b0-route-eco
	$(MAKE) --no-print-directory b0-pin-eco
	$(MAKE) --no-print-directory b0-swaps

# CHECKS
B0_CHECKS_OUT := $(CURDIR)/build/checks/$(B0_VARIANT)
B0_FINAL      := $(B0_RESULTS)/6_final.odb
B0_OPENROAD    = openroad -no_init -no_splash -threads 4 -exit

b0-checks: b0-touched b0-targets

b0-checks-fail-cases: b0-touched-fails b0-marker-report-fails

b0-touched:
	mkdir -p $(B0_CHECKS_OUT)
	TOUCHED_A0_DB=$(A0_DB) TOUCHED_B0_DB=$(B0_FINAL) \
	  $(B0_OPENROAD) -log $(B0_CHECKS_OUT)/touched.log scripts/touched.tcl > /dev/null \
	  || { grep '^TOUCHED' $(B0_CHECKS_OUT)/touched.log; exit 1; }
	grep '^TOUCHED' $(B0_CHECKS_OUT)/touched.log

# The ECO stages' reader of the router's marker report, on reports written
# by the case script, three of them bad
.PHONY: b0-marker-report-fails
b0-marker-report-fails:
	mkdir -p $(B0_CHECKS_OUT)/cases
	MARKER_CASES_OUT=$(B0_CHECKS_OUT)/cases/marker_report \
	  openroad -no_init -no_splash -threads 1 -exit -log $(B0_CHECKS_OUT)/cases/marker_report.log \
	  tests/cases/b0_marker_report.tcl > /dev/null || { grep '^MARKER REPORT' $(B0_CHECKS_OUT)/cases/marker_report.log; exit 1; }
	grep '^MARKER REPORT' $(B0_CHECKS_OUT)/cases/marker_report.log

# A copy of A0 with every 25th logic cell swapped to its other Vt must fail
# on the share, one with a macro moved by a site on the macro, and one with a
# stub on a clock net's wire on that net alone.
b0-touched-fails:
	mkdir -p $(B0_CHECKS_OUT)/cases
	for case in b0_touched_excess b0_macro_moved b0_clock_wire_changed; do \
	  CHECKS_DB=$(A0_DB) BAD_DB=$(B0_CHECKS_OUT)/cases/$$case.odb \
	    $(B0_OPENROAD) -log $(B0_CHECKS_OUT)/cases/$$case.log tests/cases/$$case.tcl || exit 1; \
	  if TOUCHED_A0_DB=$(A0_DB) TOUCHED_B0_DB=$(B0_CHECKS_OUT)/cases/$$case.odb \
	      $(B0_OPENROAD) -log $(B0_CHECKS_OUT)/cases/touched_$$case.log scripts/touched.tcl > /dev/null; then \
	    echo "touched passed the case $$case"; exit 1; \
	  fi; \
	  grep '^TOUCHED' $(B0_CHECKS_OUT)/cases/touched_$$case.log; \
	done
	grep -q '^TOUCHED [0-9]* of [0-9]* A0 instances .*, [3-9]\.[0-9]*% (at most 3%)' $(B0_CHECKS_OUT)/cases/touched_b0_touched_excess.log
	! grep -q '^TOUCHED macro' $(B0_CHECKS_OUT)/cases/touched_b0_touched_excess.log
	grep -q '^TOUCHED [1-9][0-9]* clock nets compared, 0 with wires' $(B0_CHECKS_OUT)/cases/touched_b0_touched_excess.log
	grep -q '^TOUCHED macro g_bank\[3\].u_xt_bank.u_ram.u_macro moved' $(B0_CHECKS_OUT)/cases/touched_b0_macro_moved.log
	grep -q '^TOUCHED [1-9][0-9]* clock nets compared, 1 with wires that differ from A0, 0 missing in B0' \
	  $(B0_CHECKS_OUT)/cases/touched_b0_clock_wire_changed.log
	net=$$(sed -n 's/^TOUCHED case: clock net \(.*\) gains a stub on .*/\1/p' $(B0_CHECKS_OUT)/cases/b0_clock_wire_changed.log); \
	  test -n "$$net" && grep -qF "TOUCHED clock net $$net: wires differ from A0" $(B0_CHECKS_OUT)/cases/touched_b0_clock_wire_changed.log
	echo "touched rejects 4% of the cells resized, the moved macro and the changed clock wire"

# Hold-cell share, SLVT share and pin edges on the B0 database, by the
# project's target script with the B0 constraints
B0_TARGETS = FLOW_VARS=$(B0_OBJECTS)/vars.tcl TARGETS_SDC=$(B0_SDC) TARGETS_SPEF=$(B0_RESULTS)/6_final.spef \
	TARGETS_DB=$(B0_FINAL) TARGETS_OUT=$(B0_CHECKS_OUT)/targets

b0-targets: b0-constraints
	test -f $(B0_OBJECTS)/vars.tcl && test -f $(B0_FINAL)
	mkdir -p $(B0_CHECKS_OUT)/targets
	rm -f $(B0_CHECKS_OUT)/targets/*.txt
	for corner in slow fast none; do \
	  $(B0_TARGETS) TARGETS_CORNER=$$corner \
	    $(B0_OPENROAD) -log $(B0_CHECKS_OUT)/targets/targets_$$corner.log scripts/targets.tcl > /dev/null \
	    || { tail -n 20 $(B0_CHECKS_OUT)/targets/targets_$$corner.log; exit 1; }; \
	done
	sed -n '/^pin /p; /^B0 /p; /^TARGET/p' $(B0_CHECKS_OUT)/targets/targets_none.log
	grep -q '^TARGET hold_buffer_area_pct .* PASS$$' $(B0_CHECKS_OUT)/targets/targets_none.log
	grep -q '^TARGET slvt_share_pct .* PASS$$' $(B0_CHECKS_OUT)/targets/targets_none.log
	grep -q '^TARGET pins_off_edge .* PASS$$' $(B0_CHECKS_OUT)/targets/targets_none.log

# SIGN-OFF
# The configuration takes A0's synthesized netlist and frozen start from the
# A0 build.
b0-signoff: b0-constraints
	status=0; \
	signoff run signoff/fcrsp_sched_b0.toml -D variant=$(B0_VARIANT) -D a0=$(A0_VARIANT) -j $(JOBS) $(SIGNOFF_FLAGS) \
	  --out $(CURDIR)/build/signoff_$(B0_VARIANT) || status=1; \
	$(MAKE) --no-print-directory b0-checks b0-checks-fail-cases || status=1; \
	exit $$status

# HAND-OFF VIEWS
# The views of flow.mk, from the B0 database with the B0 constraints, beside
# the verdict of b0-signoff
.PHONY: b0-views
b0-views: VIEWS_OUT = $(CURDIR)/build/views/$(B0_VARIANT)
b0-views: VIEWS_RESULTS = $(B0_RESULTS)
b0-views: VIEWS_CONSTRAINTS = $(B0_BUILD)/constraints
b0-views: VIEWS_VERDICT = $(CURDIR)/build/signoff_$(B0_VARIANT)/report.json
b0-views: VIEWS_ORFS = $(ORFS_B0)
b0-views: VIEWS_VARS = $(B0_OBJECTS)/vars.tcl
b0-views: b0-constraints
	$(VIEWS_RECIPE)
