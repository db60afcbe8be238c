# PROJECT CHECKS
# Each check reads one database, by default the final one. CHECKS_DB picks
# another stage, for example CHECKS_DB=$(FLOW_RESULTS)/3_place.odb.
FLOW_RESULTS ?= $(CURDIR)/build/flow/results/asap7/fcrsp_sched/base
FLOW_OBJECTS ?= $(CURDIR)/build/flow/objects/asap7/fcrsp_sched/base
CHECKS_OUT   ?= $(CURDIR)/build/checks
CHECKS_DB    ?= $(FLOW_RESULTS)/6_final.odb
CHECKS_SPEF  ?= $(if $(filter %/6_final.odb,$(CHECKS_DB)),$(patsubst %.odb,%.spef,$(CHECKS_DB)))
CHECKS_VARS  ?= $(FLOW_OBJECTS)/vars.tcl

CHECKS_OPENROAD = openroad -no_init -no_splash -threads 4 -exit
CHECKS_MODELS = $(CHECKS_OUT)/cells.v scripts/icg_models.v models/fakeram_256x64.sv models/fakeram7_128x64.sv
CHECKS_CASES = $(CHECKS_OUT)/cases

.PHONY: checks checks-fail-cases checks-netlist scan-chains scan-shift scan-shift-fails xcheck xcheck-fails targets targets-fails

checks: scan-shift xcheck targets

checks-fail-cases: scan-shift-fails xcheck-fails targets-fails

# GATE-LEVEL NETLIST AND CELL MODELS
# The netlist is written from the database, and the cell models from the
# Liberty that the flow reads, into the build folder only.
checks-netlist:
	test -f $(CHECKS_VARS) && test -f $(CHECKS_DB)
	mkdir -p $(CHECKS_OUT)
	FLOW_VARS=$(CHECKS_VARS) CELL_MODELS=$(CHECKS_OUT)/cells.v yosys -q -l $(CHECKS_OUT)/cell_models.log -c scripts/cell_models.tcl
	CHECKS_DB=$(CHECKS_DB) CHECKS_NETLIST=$(CHECKS_OUT)/fcrsp_sched.v \
	  $(CHECKS_OPENROAD) -log $(CHECKS_OUT)/gate_netlist.log scripts/gate_netlist.tcl

# A damaged copy of the database, made by the case script of that name in
# tests/cases, and its netlist
define bad_netlist
	CHECKS_DB=$(CHECKS_DB) BAD_DB=$(CHECKS_CASES)/$(1).odb \
	  $(CHECKS_OPENROAD) -log $(CHECKS_CASES)/$(1).log tests/cases/$(1).tcl
	CHECKS_DB=$(CHECKS_CASES)/$(1).odb CHECKS_NETLIST=$(CHECKS_CASES)/$(1).v \
	  $(CHECKS_OPENROAD) scripts/gate_netlist.tcl
endef

# SCAN SHIFT
# The chains are traced in the database, and the netlist must shift through
# each of them as traced.
scan-chains:
	test -f $(CHECKS_DB)
	mkdir -p $(CHECKS_OUT)
	CHECKS_DB=$(CHECKS_DB) CHECKS_CHAINS=$(CHECKS_OUT)/scan_chains.txt \
	  $(CHECKS_OPENROAD) -log $(CHECKS_OUT)/scan_chains.log scripts/scan_shift.tcl

scan-shift: checks-netlist scan-chains
	iverilog -g2012 -s scan_shift_tb -o $(CHECKS_OUT)/scan_shift.vvp \
	  $(CHECKS_MODELS) $(CHECKS_OUT)/fcrsp_sched.v scripts/scan_shift.sv
	vvp -n $(CHECKS_OUT)/scan_shift.vvp +chains=$(CHECKS_OUT)/scan_chains.txt | tee $(CHECKS_OUT)/scan_shift.log
	grep -q '^scan_shift: PASS' $(CHECKS_OUT)/scan_shift.log

# A netlist with the SI pins of two chains swapped and one chain cut must fail,
# naming those three chains, against the chains of the intact database.
scan-shift-fails: checks-netlist scan-chains
	mkdir -p $(CHECKS_CASES)
	$(call bad_netlist,scan_chain_break)
	iverilog -g2012 -s scan_shift_tb -o $(CHECKS_CASES)/scan_shift.vvp \
	  $(CHECKS_MODELS) $(CHECKS_CASES)/scan_chain_break.v scripts/scan_shift.sv
	if vvp -n $(CHECKS_CASES)/scan_shift.vvp +chains=$(CHECKS_OUT)/scan_chains.txt > $(CHECKS_CASES)/scan_shift.log; then \
	  echo "scan-shift passed a netlist with broken chains"; exit 1; \
	fi
	grep 'FAIL' $(CHECKS_CASES)/scan_shift.log
	grep -q '^chain 3: .* [1-9][0-9]* wrong, 0 unknown, FAIL$$' $(CHECKS_CASES)/scan_shift.log
	grep -q '^chain 4: .* [1-9][0-9]* wrong, 0 unknown, FAIL$$' $(CHECKS_CASES)/scan_shift.log
	grep -q '^chain 11: .* 0 wrong, [1-9][0-9]* unknown, FAIL$$' $(CHECKS_CASES)/scan_shift.log
	test $$(grep -c ' FAIL$$' $(CHECKS_CASES)/scan_shift.log) -eq 3
	echo "scan-shift rejects the swapped chains 3 and 4 and the cut chain 11"

# FOUR-STATE RESET CHECK
xcheck: checks-netlist
	iverilog -g2012 -s xcheck_tb -o $(CHECKS_OUT)/xcheck.vvp \
	  $(CHECKS_MODELS) $(CHECKS_OUT)/fcrsp_sched.v scripts/xcheck.sv
	vvp -n $(CHECKS_OUT)/xcheck.vvp | tee $(CHECKS_OUT)/xcheck.log
	grep -q '^xcheck: PASS' $(CHECKS_OUT)/xcheck.log

# A netlist whose xc_valid register has lost its data input must fail on
# xc_valid.
xcheck-fails: checks-netlist
	mkdir -p $(CHECKS_CASES)
	$(call bad_netlist,xcheck_lost_reset)
	iverilog -g2012 -s xcheck_tb -o $(CHECKS_CASES)/xcheck.vvp \
	  $(CHECKS_MODELS) $(CHECKS_CASES)/xcheck_lost_reset.v scripts/xcheck.sv
	if vvp -n $(CHECKS_CASES)/xcheck.vvp > $(CHECKS_CASES)/xcheck.log; then \
	  echo "xcheck passed a netlist with an unknown xc_valid"; exit 1; \
	fi
	grep 'FAIL' $(CHECKS_CASES)/xcheck.log
	grep -q '^xc_valid .* FAIL$$' $(CHECKS_CASES)/xcheck.log
	echo "xcheck rejects the unknown xc_valid"

# TARGETS THAT SIGN-OFF DOES NOT MEASURE
# One timing session for each corner, then the database figures and the total.
TARGETS = FLOW_VARS=$(CHECKS_VARS) TARGETS_SDC=constraints/fcrsp_sched_func.sdc TARGETS_SPEF=$(CHECKS_SPEF)

targets:
	test -f $(CHECKS_VARS) && test -f $(CHECKS_DB)
	mkdir -p $(CHECKS_OUT)/targets
	rm -f $(CHECKS_OUT)/targets/*.txt
	for corner in slow fast none; do \
	  $(TARGETS) TARGETS_DB=$(CHECKS_DB) TARGETS_OUT=$(CHECKS_OUT)/targets TARGETS_CORNER=$$corner \
	    $(CHECKS_OPENROAD) -log $(CHECKS_OUT)/targets/targets_$$corner.log scripts/targets.tcl > /dev/null \
	    || { tail -n 20 $(CHECKS_OUT)/targets/targets_$$corner.log; exit 1; }; \
	done
	sed -n '/^pin /p; /^B0 /p; /^TARGET/p' $(CHECKS_OUT)/targets/targets_none.log

# A copy with mac_valid on the south edge, and one with every second LVT cell
# swapped to SLVT, must read MISS on those two targets.
targets-fails: targets
	mkdir -p $(CHECKS_CASES)
	for case in pin_wrong_edge slvt_swap; do \
	  CHECKS_DB=$(CHECKS_DB) BAD_DB=$(CHECKS_CASES)/$$case.odb \
	    $(CHECKS_OPENROAD) -log $(CHECKS_CASES)/$$case.log tests/cases/$$case.tcl || exit 1; \
	  mkdir -p $(CHECKS_CASES)/$$case; \
	  cp $(CHECKS_OUT)/targets/b0_*.txt $(CHECKS_OUT)/targets/targets_slow.txt $(CHECKS_OUT)/targets/targets_fast.txt $(CHECKS_CASES)/$$case/; \
	  $(TARGETS) TARGETS_DB=$(CHECKS_CASES)/$$case.odb TARGETS_OUT=$(CHECKS_CASES)/$$case TARGETS_CORNER=none \
	    $(CHECKS_OPENROAD) -log $(CHECKS_CASES)/$$case/targets_none.log scripts/targets.tcl > /dev/null \
	    || { tail -n 20 $(CHECKS_CASES)/$$case/targets_none.log; exit 1; }; \
	done
	grep '^pin \|pins_off_edge' $(CHECKS_CASES)/pin_wrong_edge/targets_none.log
	grep -q '^pin mac_valid is on the south edge, north expected' $(CHECKS_CASES)/pin_wrong_edge/targets_none.log
	grep -q '^TARGET pins_off_edge  *1  *0  *MISS' $(CHECKS_CASES)/pin_wrong_edge/targets_none.log
	grep 'slvt_share_pct' $(CHECKS_CASES)/slvt_swap/targets_none.log
	grep -q '^TARGET slvt_share_pct  *[0-9.]*  *35  *MISS' $(CHECKS_CASES)/slvt_swap/targets_none.log
	echo "targets reads MISS for the misplaced pin and the SLVT share"
