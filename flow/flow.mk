# BUILD FOLDERS
FLOW_WORK    := $(CURDIR)/build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/fcrsp_sched/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/fcrsp_sched/$(FLOW_VARIANT)
FLOW_OBJECTS := $(FLOW_WORK)/objects/asap7/fcrsp_sched/$(FLOW_VARIANT)

# The platform assigns DONT_USE_CELLS outright, so it is given on the command
# line. DFFHQx4 has no scan twin, and without it every flop maps to DFFHQN.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# From the clock tree on, the HB delay cells are allowed for hold repair. The
# platform's *xp* pattern also bars them, so the other xp drives are named.
FLOW_DONT_USE_LATE := *x1p*_ASAP7* *xp33_ASAP7* *xp25_ASAP7* *xp5_ASAP7* *xp75_ASAP7* *xp2_ASAP7* \
	*I31xp67_ASAP7* INVxp67_ASAP7* NAND2xp67_ASAP7* NOR2xp67_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Setup at SS lost 58 ps from the global route's estimate (+3.8) to the routed
# extraction (-54.7) on r6, so global route repairs setup with a margin of its
# own, and the routed repair then has little to do.
GRT_SETUP_MARGIN := 25

ORFS_COMMAND = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=8
ORFS = $(ORFS_COMMAND) DONT_USE_CELLS='$(FLOW_DONT_USE)'
ORFS_LATE = $(ORFS_COMMAND) DONT_USE_CELLS='$(FLOW_DONT_USE_LATE)'

# Detailed routing runs alone on the machine and takes most of the flow's time,
# so it gets 14 of the 15 cores. The count is pinned, so that a rebuild routes
# the same way.
ORFS_ROUTE = $(ORFS_LATE) NUM_CORES=14

# TOOLS
OPENROAD_BATCH = openroad -no_init -no_splash -threads 8 -exit

.PHONY: synth floorplan place cts grt route final figures check-floorplan check-floorplan-fails check-placement-fails placed-timing layout-image flow-clean views

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

# The globally placed database in each mode's constraints and the flow's own
CHECK_MODES = for check in func:1:constraints/fcrsp_sched_func.sdc shift:0:constraints/fcrsp_sched_shift.sdc \
	    flow:1:$(FLOW_RESULTS)/2_floorplan.sdc; do \
	  set -- $$(echo $$check | tr : ' '); \
	  FLOW_VARS=$(FLOW_OBJECTS)/vars.tcl PLACED_DB=$(FLOW_RESULTS)/3_3_place_gp.odb \
	    CHECK_SDC=$$3 CHECK_ENDPOINTS=$$2 \
	    $(CHECK_OPENROAD) -log $(FLOW_REPORTS)/check_placement_$$1.log flow/check_placement.tcl || exit 1; \
	done

# Global placement is checked in every mode before the rest of placement runs,
# and the placed design is then held to the floorplan and scan targets.
place:
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) vars
	mkdir -p $(FLOW_REPORTS)
	$(CHECK_MODES)
	$(ORFS) place
	$(CHECK_FLOORPLAN)

# The floorplan check reads the placed database unless CHECK_PLACED_DB names
# another, such as the globally placed one in CI.
CHECK_PLACED_DB ?= $(FLOW_RESULTS)/3_place.odb

# A trial of CI on a busy machine can run the checks and global placement on
# fewer threads.
CI_THREADS ?= 8
CHECK_OPENROAD = openroad -no_init -no_splash -threads $(CI_THREADS) -exit

CHECK_FLOORPLAN = FLOW_VARS=$(FLOW_OBJECTS)/vars.tcl \
	FLOORPLAN_DB=$(FLOW_RESULTS)/2_1_floorplan.odb PLACED_DB=$(CHECK_PLACED_DB) \
	$(CHECK_OPENROAD) -log $(FLOW_REPORTS)/check_floorplan.log scripts/check_floorplan.tcl

check-floorplan:
	$(ORFS) vars
	mkdir -p $(FLOW_REPORTS)
	$(CHECK_FLOORPLAN)

# The check must reject a placed database with a rotated macro and a pin on the
# wrong edge, and name both faults.
FLOW_TESTS := $(FLOW_OBJECTS)/tests
FLOW_BAD_DB := $(FLOW_TESTS)/floorplan_rotated_macro.odb

check-floorplan-fails:
	$(ORFS) vars
	mkdir -p $(FLOW_TESTS)
	PLACED_DB=$(CHECK_PLACED_DB) BAD_DB=$(FLOW_BAD_DB) \
	  $(CHECK_OPENROAD) tests/cases/floorplan_rotated_macro.tcl
	if FLOW_VARS=$(FLOW_OBJECTS)/vars.tcl FLOORPLAN_DB=$(FLOW_RESULTS)/2_1_floorplan.odb PLACED_DB=$(FLOW_BAD_DB) \
	    $(CHECK_OPENROAD) -log $(FLOW_TESTS)/floorplan_rotated_macro.log scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed a rotated macro"; exit 1; \
	fi
	grep -q 'g_bank\[3\].u_xt_bank.u_ram.u_macro is R90' $(FLOW_TESTS)/floorplan_rotated_macro.log
	grep -q 'pin mac_valid is on the south edge' $(FLOW_TESTS)/floorplan_rotated_macro.log
	echo "check_floorplan rejects the rotated macro and the misplaced pin"

# The placement check must reject a constraint that matches nothing.
check-placement-fails:
	$(ORFS) vars
	mkdir -p $(FLOW_TESTS)
	if FLOW_VARS=$(FLOW_OBJECTS)/vars.tcl PLACED_DB=$(FLOW_RESULTS)/3_3_place_gp.odb \
	    CHECK_SDC=tests/cases/unmatched_constraint.sdc CHECK_ENDPOINTS=1 \
	    $(CHECK_OPENROAD) -log $(FLOW_TESTS)/unmatched_constraint.log flow/check_placement.tcl; then \
	  echo "check_placement passed a constraint that matches nothing"; exit 1; \
	fi
	grep -q "pin 'no_such_flop/D' not found" $(FLOW_TESTS)/unmatched_constraint.log
	echo "check_placement rejects the unmatched constraint"

# GLOBAL PLACEMENT FOR CI
# The flow stops after global placement, where the scan chains are stitched.
# The checks of place then run on that database, in each mode and against the
# floorplan and scan targets.
.PHONY: global-place
global-place: CHECK_PLACED_DB = $(FLOW_RESULTS)/3_3_place_gp.odb
global-place:
	$(ORFS) NUM_CORES=$(CI_THREADS) $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) vars
	mkdir -p $(FLOW_REPORTS)
	$(CHECK_MODES)
	$(CHECK_FLOORPLAN)

# Setup at SS in functional mode on the placed database
placed-timing:
	$(ORFS) vars
	FLOW_VARS=$(FLOW_OBJECTS)/vars.tcl PLACED_DB=$(FLOW_RESULTS)/3_place.odb \
	  PROJECT_SDC=constraints/fcrsp_sched_func.sdc \
	  $(OPENROAD_BATCH) -log $(FLOW_REPORTS)/placed_timing.log flow/placed_timing.tcl

# A picture of the placed layout: the macro row and each unit's cells in a
# colour of their own. The DEF is written to LAYOUT_IMAGE_DIR.
LAYOUT_IMAGE_DB ?= $(FLOW_RESULTS)/3_place.odb
LAYOUT_IMAGE_DIR ?= $(FLOW_OBJECTS)
LAYOUT_IMAGE ?= $(FLOW_WORK)/fcrsp_sched_placed.png

layout-image:
	mkdir -p $(LAYOUT_IMAGE_DIR)
	echo 'read_db $(LAYOUT_IMAGE_DB); write_def $(LAYOUT_IMAGE_DIR)/layout_image.def' > $(LAYOUT_IMAGE_DIR)/write_def.tcl
	$(CHECK_OPENROAD) $(LAYOUT_IMAGE_DIR)/write_def.tcl
	$(PYTHON_EXE) flow/layout_image.py $(LAYOUT_IMAGE_DIR)/layout_image.def $(LAYOUT_IMAGE)

# Each later stage starts from the one before, so that make final builds the
# whole flow from a clean checkout.
cts: place
	$(ORFS_LATE) cts

grt: cts
	$(ORFS_LATE) SETUP_SLACK_MARGIN=$(GRT_SETUP_MARGIN) grt

route: grt
	$(ORFS_ROUTE) route

# The routed repair before the fill cells routes the whole die again
# (ECO_ROUTE_ALL), so the finish gets the router's 14 cores too.
final: route
	$(ORFS_ROUTE) finish
	$(MAKE) --no-print-directory figures

# Timing, clock and repair figures of a stage, one session for each corner
FIGURES_STAGE ?= final
FIGURES_DB = $(FLOW_RESULTS)/$(if $(filter final,$(FIGURES_STAGE)),6_final,4_cts).odb
FIGURES_SPEF = $(if $(filter final,$(FIGURES_STAGE)),$(FLOW_RESULTS)/6_final.spef)

figures:
	$(ORFS) vars
	for corner in slow fast typical; do \
	  FLOW_VARS=$(FLOW_OBJECTS)/vars.tcl FIGURES_DB=$(FIGURES_DB) FIGURES_SPEF=$(FIGURES_SPEF) \
	    FIGURES_CORNER=$$corner PROJECT_SDC=constraints/fcrsp_sched_func.sdc \
	    FIGURES_LIST=$(FLOW_REPORTS)/b0_hold_endpoints_$(FIGURES_STAGE)_$$corner.txt \
	    $(OPENROAD_BATCH) -log $(FLOW_REPORTS)/figures_$(FIGURES_STAGE)_$$corner.log flow/figures.tcl || exit 1; \
	done
	grep -h '^FIGURE' $(foreach corner,slow fast typical,$(FLOW_REPORTS)/figures_$(FIGURES_STAGE)_$(corner).log)
	echo "FIGURE b0_hold_endpoints at SS or FF: $$(cat $(FLOW_REPORTS)/b0_hold_endpoints_$(FIGURES_STAGE)_{slow,fast}.txt | sed '/^$$/d' | sort -u | wc -l)"

# The global-route estimate of the database that the detailed router started
# from, held net by net against the routed extraction (the routed repair
# stage's 5_2_route.spef)
RC_COMPARE_OUT = $(FLOW_REPORTS)/rc_compare
RC_COMPARE_SPEF ?= $(FLOW_RESULTS)/5_2_route.spef
.PHONY: rc-compare
rc-compare:
	$(ORFS) vars
	test -f $(FLOW_RESULTS)/5_1_grt_repaired.odb && test -f $(RC_COMPARE_SPEF)
	mkdir -p $(RC_COMPARE_OUT)
	FLOW_VARS=$(FLOW_OBJECTS)/vars.tcl RC_COMPARE_DB=$(FLOW_RESULTS)/5_1_grt_repaired.odb RC_COMPARE_OUT=$(RC_COMPARE_OUT) \
	  $(OPENROAD_BATCH) -log $(RC_COMPARE_OUT)/rc_compare.log flow/rc_compare.tcl
	$(PYTHON_EXE) flow/rc_compare.py $(RC_COMPARE_OUT)/estimate.spef $(RC_COMPARE_SPEF) \
	  $(RC_COMPARE_OUT)/clock_nets.txt | tee $(RC_COMPARE_OUT)/rc_compare.txt

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects

# HAND-OFF VIEWS
# A0 by default. eco/b0.mk sets the same variables for B0 in b0-views.
VIEWS_OUT ?= $(CURDIR)/build/views/a0
VIEWS_RESULTS ?= $(FLOW_RESULTS)
VIEWS_DB ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_CONSTRAINTS ?= $(CURDIR)/constraints
VIEWS_ORFS ?= $(ORFS)
VIEWS_VARS ?= $(FLOW_OBJECTS)/vars.tcl
VIEWS_THREADS ?= 8
VIEWS_OPENROAD = openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit

# The views stand beside the verdict of the configuration's last whole
# sign-off run on the same database, and the target fails without one.
# VIEWS_VERDICT may name another run's report.json, or none for a trial.
VIEWS_VERDICT ?= $(CURDIR)/build/signoff/report.json

# GDS, netlist and SPEF come only with the final database. Another VIEWS_DB
# gives the timing views and the abstract alone, on estimated parasitics
# unless a VIEWS_SPEF is named. The timing reports need a SPEF.
VIEWS_FINAL = $(filter $(abspath $(VIEWS_RESULTS))/6_final.odb,$(abspath $(VIEWS_DB)))
VIEWS_SPEF ?= $(if $(VIEWS_FINAL),$(abspath $(VIEWS_RESULTS))/6_final.spef)
VIEWS_MODES = func shift
VIEWS_CORNERS = slow fast typical
VIEWS_TIMING = $(if $(VIEWS_SPEF),timing/summary.txt fcrsp_sched_func_resolved.sdc fcrsp_sched_shift_resolved.sdc \
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(foreach check,setup hold transition,timing/$(mode)_$(corner)_$(check).rpt))))
VIEWS_FILES = signoff_verdict.txt fcrsp_sched_func.sdc fcrsp_sched_shift.sdc fcrsp_sched.lef \
	fcrsp_sched_slow.lib fcrsp_sched_fast.lib fcrsp_sched_typical.lib \
	$(if $(VIEWS_FINAL),fcrsp_sched.gds fcrsp_sched.v fcrsp_sched.spef) $(VIEWS_TIMING)

# The models are written without the input driving cell, because
# write_timing_model adds the clock port's driver to every arc, and the chip
# would then read hold at the outputs 10 to 24 ps too optimistic. Each corner
# has a session of its own, because with several corners loaded the fast model
# takes the slow corner's clock-to-output delay. The timing reports take the
# whole SDC of each mode, one session for each mode and corner.
define VIEWS_RECIPE
test -f $(VIEWS_DB) || { echo "VIEWS: there is no database $(VIEWS_DB)"; exit 1; }
mkdir -p $(VIEWS_OUT)/work
rm -rf $(addprefix $(VIEWS_OUT)/,$(VIEWS_FILES)) $(VIEWS_OUT)/timing
$(PYTHON_EXE) flow/views_verdict.py $(VIEWS_VERDICT) $(abspath $(VIEWS_DB)) $(VIEWS_OUT)/signoff_verdict.txt
$(VIEWS_ORFS) vars
grep -v '^set_driving_cell' $(VIEWS_CONSTRAINTS)/fcrsp_sched_func.sdc > $(VIEWS_OUT)/work/fcrsp_sched_func_model.sdc
for corner in $(VIEWS_CORNERS); do \
  FLOW_VARS=$(VIEWS_VARS) VIEWS_DB=$(abspath $(VIEWS_DB)) VIEWS_SPEF=$(VIEWS_SPEF) \
    VIEWS_SDC=$(VIEWS_OUT)/work/fcrsp_sched_func_model.sdc VIEWS_CORNER=$$corner VIEWS_OUT=$(VIEWS_OUT) \
    $(VIEWS_OPENROAD) -log $(VIEWS_OUT)/work/views_$$corner.log flow/views.tcl || exit 1; \
done
if [ -n "$(VIEWS_SPEF)" ]; then \
  mkdir -p $(VIEWS_OUT)/timing; \
  for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
    FLOW_VARS=$(VIEWS_VARS) VIEWS_DB=$(abspath $(VIEWS_DB)) VIEWS_SPEF=$(VIEWS_SPEF) \
      VIEWS_SDC=$(abspath $(VIEWS_CONSTRAINTS))/fcrsp_sched_$$mode.sdc VIEWS_MODE=$$mode VIEWS_CORNER=$$corner \
      VIEWS_OUT=$(VIEWS_OUT) $(VIEWS_OPENROAD) -log $(VIEWS_OUT)/work/timing_$${mode}_$$corner.log \
      flow/views_timing.tcl > /dev/null || { tail -n 20 $(VIEWS_OUT)/work/timing_$${mode}_$$corner.log; exit 1; }; \
  done; done; \
  { printf '%-6s %-8s %-9s %10s %12s %8s\n' mode corner check worst_ps tns_ps count; \
    sed -n 's/^TIMING //p' $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/work/timing_$(mode)_$(corner).log)); \
  } > $(VIEWS_OUT)/timing/summary.txt; \
  cat $(VIEWS_OUT)/timing/summary.txt; \
else \
  echo "VIEWS: no SPEF, so no timing reports were written"; \
fi
cp $(VIEWS_CONSTRAINTS)/fcrsp_sched_func.sdc $(VIEWS_CONSTRAINTS)/fcrsp_sched_shift.sdc $(VIEWS_OUT)/
$(if $(VIEWS_FINAL),cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_OUT)/fcrsp_sched.gds)
$(if $(VIEWS_FINAL),cp $(VIEWS_RESULTS)/6_final.v $(VIEWS_OUT)/fcrsp_sched.v)
$(if $(VIEWS_FINAL),cp $(VIEWS_RESULTS)/6_final.spef $(VIEWS_OUT)/fcrsp_sched.spef)
$(if $(VIEWS_FINAL),,echo "VIEWS: $(VIEWS_DB) is not the final database, so no GDS, netlist or SPEF was written")
for file in $(VIEWS_FILES); do \
  test -s $(VIEWS_OUT)/$$file || { echo "VIEWS: $$file is missing or empty"; exit 1; }; \
done
cat $(VIEWS_OUT)/signoff_verdict.txt
echo "VIEWS: $(words $(VIEWS_FILES)) files in $(VIEWS_OUT)"
endef

views:
	$(VIEWS_RECIPE)
