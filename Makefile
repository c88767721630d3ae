# ------------------------------------------------------------------------------
# Makefile    Implementation flow of the send scheduler
# ------------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

THREADS   ?= 4
BUILD     ?= build/sched
SCAN_TCL  ?= flow/scan.tcl
FUNC_SDC  ?= constraints/sched_func.sdc
SHIFT_SDC ?= constraints/sched_shift.sdc

# A netlist given here replaces synthesis, for work on the later stages.
NETLIST ?=

export THREADS SCAN_TCL FUNC_SDC SHIFT_SDC
export SCHED_BUILD     = $(BUILD)
export SYNTH_OUT_DIR   = $(BUILD)

OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
FLOW_TCL = flow/lib.tcl flow/rules.tcl flow/sched/setup.tcl

.PHONY: all synth floorplan pdn place_global place report eco \
        check-floorplan check-floorplan-selftest place-global-selftest clean-sched

all: report

# ------------------------------------------------------------------------------
# Stage runner
# ------------------------------------------------------------------------------

# A stage is rebuilt when the content of its inputs changes. The hash of the
# inputs is kept beside the output and written only after the stage passes.
#   $(1) output name in $(BUILD), $(2) input files, $(3) command
define run_stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@sha256sum $(2) > /dev/null || { echo "$(1): missing input"; exit 1; }
	@stamp=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	hash_file=$(BUILD)/$(basename $(1)).inputs.sha; \
	if [ -f $(BUILD)/$(1) ] && [ "$$stamp" = "$$(cat $$hash_file 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, kept"; \
	else \
	  rm -f $$hash_file; \
	  start=$$(date +%s); \
	  echo "$(1): running, log in $(BUILD)/logs/$(notdir $(basename $(1))).log"; \
	  ( $(3) ) > $(BUILD)/logs/$(notdir $(basename $(1))).log 2>&1 \
	    || { tail -n 40 $(BUILD)/logs/$(notdir $(basename $(1))).log; echo "$(1): FAILED"; exit 1; }; \
	  test -f $(BUILD)/$(1) || { echo "$(1): not written"; exit 1; }; \
	  echo "$$stamp" > $$hash_file; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

SYNTH_INPUTS = $(if $(NETLIST),$(NETLIST),flow/synth.tcl design.json $(wildcard rtl/*.sv))
SYNTH_RUN    = $(if $(NETLIST),cp $(NETLIST) $(BUILD)/1_synth.v,yosys -c flow/synth.tcl)

synth:
	$(call run_stage,1_synth.v,$(SYNTH_INPUTS),$(SYNTH_RUN))

floorplan: synth
	$(call run_stage,2_floorplan.odb,$(BUILD)/1_synth.v $(FLOW_TCL) $(SCAN_TCL) \
	  flow/sched/floorplan.tcl,$(OPENROAD) flow/sched/floorplan.tcl)

pdn: floorplan
	$(call run_stage,3_pdn.odb,$(BUILD)/2_floorplan.odb $(FLOW_TCL) flow/sched/pdn.tcl,\
	  $(OPENROAD) flow/sched/pdn.tcl)

place_global: pdn
	$(call run_stage,4_place_global.odb,$(BUILD)/3_pdn.odb $(FLOW_TCL) $(FUNC_SDC) \
	  flow/sched/place.tcl,PLACE_STEP=global $(OPENROAD) flow/sched/place.tcl)

place: place_global
	$(call run_stage,5_place.odb,$(BUILD)/4_place_global.odb $(FLOW_TCL) $(FUNC_SDC) \
	  $(SCAN_TCL) flow/sched/place.tcl,PLACE_STEP=detail $(OPENROAD) flow/sched/place.tcl)

report: place
	$(call run_stage,reports/place.png,$(BUILD)/5_place.odb $(FLOW_TCL) $(FUNC_SDC) \
	  $(SHIFT_SDC) flow/sched/report.tcl flow/sched/image.tcl,\
	  MODE=func $(OPENROAD) flow/sched/report.tcl && \
	  MODE=shift $(OPENROAD) flow/sched/report.tcl && \
	  $(OPENROAD) flow/sched/image.tcl)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check-floorplan:
	$(OPENROAD) scripts/check_floorplan.tcl

# The bad case has the west column of the first macro pair unmirrored. The
# check must fail on it, so this target passes only on that failure.
check-floorplan-selftest:
	@mkdir -p $(BUILD)/logs
	@CHECK_DEF=tests/cases/macro_orientation.def \
	  CHECK_FLOORPLAN_REPORT=tests/cases/macro_orientation_floorplan.txt \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan_selftest.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL)' $(BUILD)/logs/check_floorplan_selftest.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  macro_orientation' $(BUILD)/logs/check_floorplan_selftest.log; then \
	  echo "check_floorplan failed the bad case as it must"; \
	else \
	  echo "check_floorplan did not fail the bad case on macro orientation"; exit 1; \
	fi

# Each bad case must stop the global placement stage with its own message.
# A case is a constraint file read in place of the functional SDC, or a script
# that breaks a copy of the power grid database.
PLACE_CASES = unconstrained_endpoint:unconstrained_endpoints missing_object:missing_objects \
              macro_overlap:macro_placement supply_open:supply_pins

place-global-selftest: pdn
	@for entry in $(PLACE_CASES); do \
	  case_name=$${entry%%:*}; expected=$${entry##*:}; expected=$${expected//_/ }; \
	  case_dir=$(BUILD)/selftest/$$case_name; \
	  rm -rf $$case_dir; mkdir -p $$case_dir; \
	  sdc=$(FUNC_SDC); \
	  if [ -f tests/cases/$$case_name.sdc ]; then \
	    sdc=tests/cases/$$case_name.sdc; cp $(BUILD)/3_pdn.odb $$case_dir/; \
	  else \
	    CASE_IN=$(BUILD)/3_pdn.odb CASE_OUT=$$case_dir/3_pdn.odb \
	      $(OPENROAD) tests/cases/$$case_name.tcl > $$case_dir/case.log 2>&1 || exit 1; \
	  fi; \
	  if SCHED_BUILD=$$case_dir FUNC_SDC=$$sdc PLACE_STEP=global \
	      $(OPENROAD) flow/sched/place.tcl > $$case_dir/place.log 2>&1; then \
	    echo "$$case_name: place_global passed a bad case"; exit 1; \
	  fi; \
	  message=$$(grep -m1 '^Error' $$case_dir/place.log); \
	  if echo "$$message" | grep -q "$$expected"; then \
	    echo "$$case_name: failed as it must ($$message)"; \
	  else \
	    echo "$$case_name: failed for another reason ($$message)"; exit 1; \
	  fi; \
	done

clean-sched:
	rm -rf $(BUILD)

# ------------------------------------------------------------------------------
# Verification
# ------------------------------------------------------------------------------

SIGNOFF       = signoff run signoff/sched.toml -j $(THREADS)
SIGNOFF_FLAGS ?=

.PHONY: bench bench-selftest function formal formal-selftest formal-issued formal-issued-selftest model early ci ci-function ci-flow

# Testbench, coverage and mutants on the RTL
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Rendezvous state proof. sby runs in formal/, where its file paths start.
formal:
	@mkdir -p build/formal
	cd formal && sby -f -d $(CURDIR)/build/formal/sched_rdv sched_rdv.sby > $(CURDIR)/build/formal/sched_rdv.log 2>&1; \
	  status=$$?; tail -n 3 $(CURDIR)/build/formal/sched_rdv.log; exit $$status

# The proof must fail on a completion event that leads to WAIT_CTS.
formal-selftest:
	@rm -rf build/formal/bad && mkdir -p build/formal/bad/rtl
	@cp rtl/sched_pkg.sv rtl/sched_rdv.sv build/formal/bad/rtl/
	@cd build/formal/bad && patch -s -p1 < $(CURDIR)/tests/cases/sched_rdv_wrong_done.patch
	@sed -e 's|^\.\./rtl/|$(CURDIR)/build/formal/bad/rtl/|' -e 's|^sched_rdv_props.sv|$(CURDIR)/formal/sched_rdv_props.sv|' \
	  formal/sched_rdv.sby > build/formal/bad/sched_rdv.sby
	@if (cd build/formal/bad && sby -f -d run sched_rdv.sby > sby.log 2>&1); then \
	  echo "formal: the proof passed a wrong completion transition"; exit 1; \
	elif grep -q "DONE (FAIL" build/formal/bad/sby.log; then \
	  echo "formal: the proof failed the wrong completion transition as it must"; \
	else \
	  tail -n 5 build/formal/bad/sby.log; echo "formal: the bad case did not run"; exit 1; \
	fi

# ISSUED step proof. The copy of sched_regs leaves out its concurrent
# assertion on write_ctx, which yosys-slang does not read.
ISSUED_FORMAL = build/formal/issued

define issued_formal_copy
	@rm -rf $(1) && mkdir -p $(1)
	@cp rtl/sched_pkg.sv rtl/sched_sync.sv formal/sched_issued.sby formal/sched_issued_props.sv $(1)/
	@grep -q 'write_ctx_valid: assert property' rtl/sched_regs.sv \
	  || { echo "formal-issued: the assertion to leave out was not found"; exit 1; }
	@sed '/write_ctx_valid: assert property/,/;$$/d' rtl/sched_regs.sv > $(1)/sched_regs.sv
endef

formal-issued:
	$(call issued_formal_copy,$(ISSUED_FORMAL))
	@cd $(ISSUED_FORMAL) && sby -f sched_issued.sby > sby.log 2>&1; \
	  status=$$?; grep -E 'DONE \(' sby.log; exit $$status

# The proof must fail on an ISSUED that saturates instead of wrapping.
formal-issued-selftest:
	$(call issued_formal_copy,$(ISSUED_FORMAL)_bad)
	@patch -s -d $(ISSUED_FORMAL)_bad -p2 < tests/cases/issued_saturates.patch
	@if (cd $(ISSUED_FORMAL)_bad && sby -f sched_issued.sby prove > sby.log 2>&1); then \
	  echo "formal-issued: the proof passed a saturating count"; exit 1; \
	elif grep -q "DONE (FAIL" $(ISSUED_FORMAL)_bad/sby.log; then \
	  echo "formal-issued: the proof failed the saturating count as it must"; \
	else \
	  tail -n 5 $(ISSUED_FORMAL)_bad/sby.log; echo "formal-issued: the bad case did not run"; exit 1; \
	fi

# Each bad copy in tests/cases must fail its named bench case
bench-selftest:
	BENCH_SELFTEST_JOBS=$(THREADS) tests/bench_selftest.sh

# Murphi models of the credit and rendezvous protocol, outside CI (rumur)
model:
	bash model/protocol/run.sh

# ------------------------------------------------------------------------------
# Landing checks
# ------------------------------------------------------------------------------

early: place
	$(SIGNOFF) --early $(BUILD)/5_place.odb --out build/signoff/early

# The bench checks and the placement flow run side by side. Synthesis skips
# its count by module here, which only feeds a report.
ci:
	$(MAKE) --no-print-directory -j2 ci-function ci-flow
	@echo "ci: function, proofs, placement and floorplan checks passed"

ci-function: function bench-selftest formal formal-selftest formal-issued formal-issued-selftest \
             clock-route-selftest

ci-flow:
	SYNTH_BY_MODULE=0 $(MAKE) --no-print-directory place-global-selftest
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-floorplan-selftest

# ------------------------------------------------------------------------------
# Simulations
# ------------------------------------------------------------------------------

.PHONY: fourstate fourstate-selftest scan-shift scan-shift-selftest

# No control output may be unknown after both resets at minimum length.
fourstate:
	scripts/fourstate_sim.sh

# The bad case removes the synchronous clear of the flop behind work_valid.
fourstate-selftest:
	@mkdir -p build/sims
	@scripts/fourstate_sim.sh tests/cases/fourstate_no_reset.patch > build/sims/fourstate_selftest.log 2>&1; \
	status=$$?; cat build/sims/fourstate_selftest.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL fourstate: work_valid is x' build/sims/fourstate_selftest.log; then \
	  echo "fourstate: failed the bad case as it must"; \
	else \
	  echo "fourstate: did not fail the bad case on work_valid"; exit 1; \
	fi

# Shift through every chain of a placed or routed database
SCAN_DB     ?= $(BUILD)/5_place.odb
SCAN_REPORT ?= $(BUILD)/reports/scan_chains.txt

scan-shift:
	scripts/scan_shift.sh $(SCAN_DB) $(SCAN_REPORT) build/sims/scan

# Each bad case breaks a copy of the database and must fail with its own
# message: a chain shorter than reported, and a flop that loads D in shift.
SCAN_CASES = scan_swapped_si:traced_lengths_differ_from_the_report \
             scan_enable_tied:of_16_chains_gave_wrong_bits

scan-shift-selftest:
	@for entry in $(SCAN_CASES); do \
	  case_name=$${entry%%:*}; expected=$${entry##*:}; expected=$${expected//_/ }; \
	  case_dir=build/sims/scan_selftest/$$case_name; \
	  rm -rf $$case_dir; mkdir -p $$case_dir; \
	  CASE_IN=$(SCAN_DB) CASE_OUT=$$case_dir/case.odb \
	    $(OPENROAD) tests/cases/$$case_name.tcl > $$case_dir/case.log 2>&1 \
	    || { tail -n 5 $$case_dir/case.log; echo "$$case_name: the case did not apply"; exit 1; }; \
	  if scripts/scan_shift.sh $$case_dir/case.odb $(SCAN_REPORT) $$case_dir/run > $$case_dir/scan_shift.log 2>&1; then \
	    echo "$$case_name: scan_shift passed a bad case"; exit 1; \
	  fi; \
	  message=$$(grep -m1 '^FAIL scan_shift' $$case_dir/scan_shift.log); \
	  if echo "$$message" | grep -q "$$expected"; then \
	    echo "$$case_name: failed as it must ($$message)"; \
	  else \
	    echo "$$case_name: failed for another reason ($$message)"; exit 1; \
	  fi; \
	done

# ------------------------------------------------------------------------------
# Clock tree, routing and GDS
# ------------------------------------------------------------------------------

.PHONY: cts repair route_global route_repair route clock_route fix reclock final final-image clock-report clock-report-selftest clock-route-selftest fix-selftest

cts: place
	$(call run_stage,6_cts.odb,$(BUILD)/5_place.odb $(FLOW_TCL) $(FUNC_SDC) \
	  flow/sched/clock_cells.tcl flow/sched/clock.tcl,$(OPENROAD) flow/sched/clock.tcl)

repair: cts
	$(call run_stage,6_repair.odb,$(BUILD)/6_cts.odb $(FLOW_TCL) $(FUNC_SDC) \
	  flow/sched/ports.tcl flow/sched/repair.tcl,$(OPENROAD) flow/sched/repair.tcl)

route_global: repair
	$(call run_stage,7_route_global.odb,$(BUILD)/6_repair.odb $(FLOW_TCL) $(FUNC_SDC) \
	  flow/sched/route_layers.tcl flow/sched/route_global.tcl,$(OPENROAD) flow/sched/route_global.tcl)

route_repair: route_global
	$(call run_stage,7_repair.odb,$(BUILD)/7_route_global.odb $(FLOW_TCL) $(FUNC_SDC) \
	  flow/sched/route_layers.tcl flow/sched/route_repair.tcl,$(OPENROAD) flow/sched/route_repair.tcl)

# The detailed router has no pass cap, and the stage fails when it runs past
# its time bound.
ROUTE_TIME_LIMIT ?= 4h

route: route_repair
	$(call run_stage,8_route.odb,$(BUILD)/7_repair.odb $(FLOW_TCL) $(FUNC_SDC) \
	  flow/sched/route.tcl,timeout $(ROUTE_TIME_LIMIT) $(OPENROAD) flow/sched/route.tcl)

# Repair on the routed layout with extracted parasitics, and routing of the
# nets that it touched, under the same kind of time bound. Extraction and
# each routing restart run in processes of their own (eco_stage.sh).
eco: route
	$(call run_stage,8_eco.odb,$(BUILD)/8_route.odb $(FLOW_TCL) $(FUNC_SDC) \
	  flow/sched/route_layers.tcl flow/sched/ports.tcl flow/sched/clock_cells.tcl flow/sched/eco.tcl \
	  flow/sched/eco_route.tcl flow/sched/eco_extract.tcl flow/sched/eco_stage.sh,\
	  timeout $(ROUTE_TIME_LIMIT) bash flow/sched/eco_stage.sh "$(OPENROAD)")

# Clock nets above the leaf level that the detailed router joined on M2 to M4
# are routed again alone, with M2 to M4 closed to them outside their pins'
# access windows (clock_route.tcl); at the pins of the nets listed in
# clock_route_crowded.txt, the nets in the windows are routed again after
# them. The stage fails on any router violation, on a freed net left without
# a wire and on any change to a held net's wire.
clock_route: eco
	$(call run_stage,8_clock.odb,$(BUILD)/8_eco.odb $(FLOW_TCL) $(FUNC_SDC) \
	  flow/sched/clock_cells.tcl flow/sched/clock_route.tcl flow/sched/clock_route.sh \
	  flow/sched/clock_route_crowded.txt,\
	  timeout $(ROUTE_TIME_LIMIT) bash flow/sched/clock_route.sh "$(OPENROAD)")

# Last slew, capacitance and hold misses of the clock stage's layout, judged on
# its extracted wires: a buffer at the driver of each net over a limit, hold
# buffers under a 10 ps margin, new cells alone legalized and their nets
# routed again (fix.tcl). The stage fails on any limit miss left.
fix: clock_route
	$(call run_stage,8_fix.odb,$(BUILD)/8_clock.odb $(FLOW_TCL) $(FUNC_SDC) \
	  flow/sched/route_layers.tcl flow/sched/fix_extract.tcl flow/sched/fix.tcl flow/sched/fix_stage.sh,\
	  timeout $(ROUTE_TIME_LIMIT) bash flow/sched/fix_stage.sh "$(OPENROAD)")

# The clock stage's routing again on the fix stage's layout, whose routing can
# move clock wires onto M1 to M4 (flow/sched/reclock.sh)
reclock: fix
	$(call run_stage,8_reclock.odb,$(BUILD)/8_fix.odb $(FLOW_TCL) $(FUNC_SDC) \
	  flow/sched/clock_cells.tcl flow/sched/clock_route.tcl flow/sched/clock_route.sh \
	  flow/sched/clock_route_crowded.txt flow/sched/reclock.sh,\
	  timeout $(ROUTE_TIME_LIMIT) bash flow/sched/reclock.sh "$(OPENROAD)")

final: reclock
	$(call run_stage,9_final.odb,$(BUILD)/8_reclock.odb $(FLOW_TCL) flow/sched/final.tcl,\
	  $(OPENROAD) flow/sched/final.tcl)

# Picture of the final layout, supply wiring left out
final-image: final
	IMAGE_STAGE=9_final $(OPENROAD) flow/sched/image.tcl

# Insertion delay and skew of clk, measured on the clock tree database
clock-report: cts
	@mkdir -p $(BUILD)/logs
	$(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(BUILD)/logs/clock_report.log

# The bad case bounds the skew to 1 ps, which no tree meets. The report must
# fail on it, so this target passes only on that failure.
clock-report-selftest: cts
	@mkdir -p $(BUILD)/logs
	@CLOCK_LIMITS=tests/cases/clock_skew_1ps.txt \
	  $(OPENROAD) scripts/clock_report.tcl > $(BUILD)/logs/clock_report_selftest.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL)' $(BUILD)/logs/clock_report_selftest.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  skew' $(BUILD)/logs/clock_report_selftest.log; then \
	  echo "clock_report failed the bad case as it must"; \
	else \
	  echo "clock_report did not fail the bad case on skew"; exit 1; \
	fi

# The clock stage's count of router violations, on made-up router reports:
# one case must count a violation on a routed net, and two must stop
clock-route-selftest:
	@$(OPENROAD) tests/clock_route_selftest.tcl

# The fix stage's leftover-limit check on the clock stage's layout, which is
# over its limits before the fix stage's repair, and on an unparsed line
fix-selftest: fix
	@mkdir -p $(BUILD)/logs
	@$(OPENROAD) tests/fix_limits_selftest.tcl > $(BUILD)/logs/fix_selftest.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL)' $(BUILD)/logs/fix_selftest.log; exit $$status

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

.PHONY: views views-physical views-corner-ss views-corner-ff handoff check-views \
        check-views-physical check-views-ss check-views-ff check-views-sdc-ss check-views-sdc-ff \
        check-views-selftest

VIEW_DIR   = $(BUILD)/views
VIEW_CHECK = $(BUILD)/views_check

# The view sessions run side by side with one thread each, as many as THREADS
# allows, at most three for the views and four for their check.
VIEW_JOBS     = $(shell echo $$(( $(THREADS) < 3 ? $(THREADS) : 3 )))
CHECK_JOBS    = $(shell echo $$(( $(THREADS) < 4 ? $(THREADS) : 4 )))
VIEW_OPENROAD = env THREADS=1 openroad -no_init -no_splash -exit -threads 1
VIEW_STA      = sta -no_init -no_splash -exit

# Each timing view comes from a session that holds its corner alone. With
# several corners loaded, a model takes the slow clock-to-output.
views: final
	@rm -rf $(VIEW_DIR); mkdir -p $(VIEW_DIR) $(BUILD)/logs
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j$(VIEW_JOBS) views-physical views-corner-ss views-corner-ff || exit 1; \
	echo "views: done in $$(( $$(date +%s) - start )) s"; ls -l $(VIEW_DIR)

views-physical:
	@VIEW_STEP=physical $(VIEW_OPENROAD) flow/sched/views.tcl > $(BUILD)/logs/views_physical.log 2>&1 \
	  || { tail -n 20 $(BUILD)/logs/views_physical.log; echo "views physical: FAILED"; exit 1; }

views-corner-ss views-corner-ff: views-corner-%:
	@for entry in sdc:func model:func sdc:shift; do \
	  step=$${entry%%:*}; mode=$${entry##*:}; log=$(BUILD)/logs/views_$${step}_$${mode}_$*.log; \
	  VIEW_STEP=$$step VIEW_MODE=$$mode VIEW_CORNER=$* $(VIEW_OPENROAD) flow/sched/views.tcl > $$log 2>&1 \
	    || { tail -n 20 $$log; echo "views $$step $$mode $*: FAILED"; exit 1; }; \
	done

# The views against the layout: LEF and GDS against the database, each model
# in a wrapper against the block's own slack at its corner, each func SDC view
# against the func SDC on the block, and each SDC view read alone. Every part
# runs even when one before it failed.
check-views:
	@rm -rf $(VIEW_CHECK); mkdir -p $(VIEW_CHECK)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j$(CHECK_JOBS) check-views-physical check-views-ss check-views-ff \
	  check-views-sdc-ss check-views-sdc-ff; \
	status=$$?; \
	for log in $(VIEW_CHECK)/*.log; do \
	  grep -E '^(PASS|FAIL|NONE)  ' $$log; \
	  grep -q -E '^check_views [a-z]+: [0-9]+ failed$$' $$log \
	    || { echo "FAIL  $$(basename $$log .log) did not finish, see $$log"; status=1; }; \
	done; \
	echo "check-views: $$(( $$(date +%s) - start )) s, logs in $(VIEW_CHECK)"; \
	if [ $$status -ne 0 ] || grep -q '^FAIL  ' $(VIEW_CHECK)/*.log; then echo "check-views: FAIL"; exit 1; fi; \
	echo "check-views: PASS"

check-views-physical:
	@CHECK_STEP=physical $(VIEW_OPENROAD) scripts/check_views.tcl > $(VIEW_CHECK)/physical.log 2>&1

check-views-ss check-views-ff: check-views-%:
	@status=0; \
	for mode in func shift; do \
	  CHECK_STEP=sdc CHECK_MODE=$$mode CHECK_CORNER=$* $(VIEW_STA) scripts/check_views.tcl \
	    > $(VIEW_CHECK)/sdc_$${mode}_$*.log 2>&1 || status=1; \
	done; \
	CHECK_STEP=block CHECK_CORNER=$* $(VIEW_OPENROAD) scripts/check_views.tcl > $(VIEW_CHECK)/block_$*.log 2>&1 || status=1; \
	CHECK_STEP=model CHECK_CORNER=$* $(VIEW_STA) scripts/check_views.tcl > $(VIEW_CHECK)/model_$*.log 2>&1 || status=1; \
	exit $$status

check-views-sdc-ss check-views-sdc-ff: check-views-sdc-%:
	@CHECK_STEP=constraints CHECK_SOURCE=mode CHECK_CORNER=$* $(VIEW_OPENROAD) scripts/check_views.tcl \
	  > $(VIEW_CHECK)/constraints_mode_$*.log 2>&1
	@CHECK_STEP=constraints CHECK_SOURCE=view CHECK_CORNER=$* $(VIEW_OPENROAD) scripts/check_views.tcl \
	  > $(VIEW_CHECK)/constraints_view_$*.log 2>&1

# Views and their check, for the sign-off run
handoff: views
	$(MAKE) --no-print-directory check-views

# Two bad views: the LEF with one pin moved by a track, and the SS model with
# the setup arc of its worst event input 20 ps late. The check must fail each on
# its own item, so this target passes only on those failures. The second case
# takes the block figures that check-views wrote.
VIEW_CASES = views_pin_moved:physical:sched.lef:lef_pins \
             views_arc_late:model:sched_ss.lib:SS.event_inputs.+setup

check-views-selftest:
	@for entry in $(VIEW_CASES); do \
	  IFS=: read -r case_name step view expected <<< "$$entry"; \
	  case_dir=$(VIEW_CHECK)/selftest/$$case_name; \
	  rm -rf $$case_dir; mkdir -p $$case_dir; \
	  cp $(VIEW_CHECK)/block_ss.txt $$case_dir/ 2>/dev/null; \
	  CASE_IN=$(VIEW_DIR)/$$view CASE_OUT=$$case_dir/$$view \
	    $(VIEW_OPENROAD) tests/cases/$$case_name.tcl > $$case_dir/case.log 2>&1 \
	    || { tail -n 5 $$case_dir/case.log; echo "$$case_name: the case did not apply"; exit 1; }; \
	  runner="$(VIEW_OPENROAD)"; [ $$step = model ] && runner="$(VIEW_STA)"; \
	  if CHECK_DIR=$$case_dir CHECK_LEF=$$case_dir/sched.lef CHECK_LIBERTY=$$case_dir/sched_ss.lib \
	      CHECK_STEP=$$step CHECK_CORNER=ss $$runner scripts/check_views.tcl > $$case_dir/check.log 2>&1; then \
	    echo "$$case_name: check_views passed a bad view"; exit 1; \
	  fi; \
	  message=$$(grep -m1 -E "^FAIL  $$expected" $$case_dir/check.log); \
	  if [ -n "$$message" ]; then \
	    echo "$$case_name: $$(tail -n 1 $$case_dir/case.log)"; \
	    echo "$$case_name: failed as it must ($$message)"; \
	  else \
	    grep -E '^(FAIL|Error)' $$case_dir/check.log | head -n 3; \
	    echo "$$case_name: failed for another reason"; exit 1; \
	  fi; \
	done

# ------------------------------------------------------------------------------
# Product rules and sign-off
# ------------------------------------------------------------------------------

.PHONY: rule-reports rule-reports-selftest signoff signoff-scripts

RULE_DB ?= $(BUILD)/9_final.odb

# Reserved tracks, clock layers, padding and SLVT share of the final layout
rule-reports: final
	RULE_DB=$(RULE_DB) $(OPENROAD) scripts/rule_reports.tcl 2>&1 | tee $(BUILD)/logs/rule_reports.log

rule-reports-selftest: final
	RULE_SELFTEST_DIR=build/selftest/rules scripts/rule_reports_selftest.sh $(RULE_DB)

# The full sign-off rebuilds every stage whose inputs changed, runs the
# sign-off command and then the project's own scripts on the final layout.
# Every part runs even when one before it failed, and the target fails at the
# end unless the command gave SIGNOFF PASS and every script passed.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
FINAL_SCRIPTS = \
  scan-shift:SCAN_DB=$(BUILD)/9_final.odb \
  fourstate: \
  clock-report:CLOCK_STAGE=9_final@CLOCK_SPEF=$(BUILD)/9_final.spef \
  rule-reports: \
  check-floorplan:CHECK_ODB=$(BUILD)/9_final.odb \
  handoff:

signoff: final
	@mkdir -p build/signoff $(BUILD)/logs; \
	summary=$(BUILD)/reports/signoff_summary.txt; : > $$summary; failed=0; \
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff/sched > build/signoff/sched.log 2>&1; \
	verdict=$$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' build/signoff/sched.log | tail -n 1); \
	echo "signoff         $${verdict:-no verdict}" >> $$summary; \
	echo "$$verdict" | grep -qE '^SIGNOFF PASS( |$$)' || failed=1; \
	for entry in $(FINAL_SCRIPTS); do \
	  target=$${entry%%:*}; settings=$${entry#*:}; \
	  if env $${settings//@/ } $(MAKE) --no-print-directory $$target > $(BUILD)/logs/signoff_$$target.log 2>&1; then \
	    printf "%-15s PASS\n" $$target >> $$summary; \
	  else \
	    printf "%-15s FAIL, see %s\n" $$target $(BUILD)/logs/signoff_$$target.log >> $$summary; failed=1; \
	  fi; \
	done; \
	cat $$summary; exit $$failed

# ------------------------------------------------------------------------------
# ECO 1: issued-request counter and hold margin on release 1.0
# ------------------------------------------------------------------------------

# The ECO 1 and ECO 2 targets work on release 1.0's RTL, constraints and
# stages, which the tree held up to commit 238304e, and run at that commit.
# From then on the tree's RTL carries ISSUED and the repairs of release 2.0,
# so eco1-src no longer applies, and these targets are outside CI.
#
# The ECO takes a patched copy of the sources under build/eco1/src and works
# on 1.0's final database. Its design file names the copy from the project
# root, for signoff.
ECO1_BUILD   = build/eco1
ECO1_SRC     = $(ECO1_BUILD)/src
ECO1_PATCHES = $(sort $(wildcard eco/eco1/*.patch))
ECO1_SIGNOFF = signoff run signoff/sched_eco1.toml -j $(THREADS)

.PHONY: eco1-src eco1-synth eco1-bench eco1-function eco1-formal eco1-formal-selftest

eco1-src:
	@rm -rf $(ECO1_SRC); mkdir -p $(ECO1_SRC)
	@cp -r rtl tb model design.json $(ECO1_SRC)/
	@for patch_file in $(ECO1_PATCHES); do \
	  patch -s -p1 -d $(ECO1_SRC) < $$patch_file || { echo "eco1-src: $$patch_file does not apply"; exit 1; }; \
	done
	@sed -E 's#"(rtl|tb|model)/#"$(ECO1_SRC)/\1/#' $(ECO1_SRC)/design.json > $(ECO1_BUILD)/design.json
	@echo "eco1-src: $(words $(ECO1_PATCHES)) patches applied in $(ECO1_SRC)"

# The patched copy is synthesized with release 1.0's script. The count by
# module only feeds a report and is left out.
eco1-synth: eco1-src
	$(call run_stage,1_synth.v,flow/synth.tcl $(ECO1_SRC)/design.json $(wildcard $(ECO1_SRC)/rtl/*.sv),\
	  DESIGN_JSON=$(ECO1_SRC)/design.json SYNTH_BY_MODULE=0 yosys -c flow/synth.tcl)

eco1-synth: BUILD = $(ECO1_BUILD)

# The layout steps start from release 1.0's final database, which `final`
# rebuilds when its inputs change, and run in a make of their own with the
# ECO's build folder, so that no release stage sees that folder.
ECO1_START     = build/sched/9_final.odb
ECO1_REGISTERS = u_regs.issued* u_regs.acknowledge_rdata*

.PHONY: eco1 eco1-image eco1-frozen-update eco1-stages eco1-guard eco1-patch eco1-hold eco1-route eco1-clock eco1-final

eco1: final
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory BUILD=$(ECO1_BUILD) eco1-stages || exit 1; \
	echo "eco1: done in $$(( $$(date +%s) - start )) s at $(THREADS) threads" | tee $(ECO1_BUILD)/reports/eco1_time.txt
	@python3 flow/eco1/frozen.py $(ECO1_BUILD)/reports/eco1_patch.txt $(ECO1_BUILD)/sched_eco1_frozen.toml
	@cmp -s $(ECO1_BUILD)/sched_eco1_frozen.toml signoff/sched_eco1_frozen.toml \
	  || { echo "eco1: signoff/sched_eco1_frozen.toml differs from this patch, see make eco1-frozen-update"; exit 1; }

# Picture of the ECO's final layout with the cells that release 1.0 lacks
# marked in red
eco1-image:
	@mkdir -p $(ECO1_BUILD)/kit
	SCHED_BUILD=$(ECO1_BUILD) ECO1_START=$(ECO1_START) IMAGE_NAMES_OUT=$(ECO1_BUILD)/kit/released_cells.txt \
	  $(OPENROAD) flow/eco1/image.tcl
	SCHED_BUILD=$(ECO1_BUILD) IMAGE_NAMES_IN=$(ECO1_BUILD)/kit/released_cells.txt $(OPENROAD) flow/eco1/image.tcl

# The frozen check's exceptions follow the patch step's removed cells.
eco1-frozen-update:
	python3 flow/eco1/frozen.py $(ECO1_BUILD)/reports/eco1_patch.txt signoff/sched_eco1_frozen.toml

eco1-stages: eco1-final

# The steps below take BUILD from the make that eco1 starts. Named directly,
# they would write into release 1.0's folder, so they stop.
eco1-guard:
	@[ "$(BUILD)" = "$(ECO1_BUILD)" ] || { echo "eco1: run the ECO steps through 'make eco1'"; exit 1; }

# Fan-in cones of the changed registers copied from the new netlist, dead
# gates removed, new cells placed with every released cell locked, and the
# added registers clocked from leaf nets and stitched into a scan chain
eco1-patch: eco1-guard eco1-synth
	$(call run_stage,8_eco1_patch.odb,$(ECO1_START) build/sched/9_final.v build/sched/reports/scan_chains.txt \
	  $(BUILD)/1_synth.v $(FLOW_TCL) flow/sched/ports.tcl flow/sched/route_layers.tcl \
	  flow/eco1/cones.py flow/eco1/patch.tcl,\
	  python3 flow/eco1/cones.py $(BUILD)/1_synth.v build/sched/9_final.v $(FLOW_HOME)/platforms/asap7/lef \
	    $(BUILD)/eco1_cones.tcl $(BUILD)/reports/eco1_cones.txt $(ECO1_REGISTERS) && \
	  ECO1_START=$(ECO1_START) ECO1_SCAN_REPORT=build/sched/reports/scan_chains.txt \
	    $(OPENROAD) flow/eco1/patch.tcl)

# Buffering of the patch's nets and hold repair with release 1.0's extracted
# parasitics; only added cells move
eco1-hold: eco1-patch
	$(call run_stage,8_eco_placed.odb,$(BUILD)/8_eco1_patch.odb build/sched/9_final.spef $(FLOW_TCL) \
	  $(FUNC_SDC) flow/sched/route_layers.tcl flow/eco1/hold.tcl,\
	  ECO1_SPEF=build/sched/9_final.spef $(OPENROAD) flow/eco1/hold.tcl)

# Release 1.0's ECO routing step on the touched nets, restarted on DRT-1231,
# then the repair on the routed layout's own parasitics
eco1-route: eco1-hold
	$(call run_stage,8_eco.odb,$(BUILD)/8_eco_placed.odb $(FLOW_TCL) $(FUNC_SDC) flow/sched/route_layers.tcl \
	  flow/sched/eco_route.tcl flow/eco1/route.sh flow/eco1/extract.tcl flow/eco1/fix.tcl,\
	  timeout $(ROUTE_TIME_LIMIT) bash flow/eco1/route.sh "$(OPENROAD)")

# Release 1.0's clock stage and final stage, unchanged, on the ECO's folder
eco1-clock: eco1-route
	$(call run_stage,8_clock.odb,$(BUILD)/8_eco.odb $(FLOW_TCL) $(FUNC_SDC) \
	  flow/sched/clock_cells.tcl flow/sched/clock_route.tcl flow/sched/clock_route.sh \
	  flow/sched/clock_route_crowded.txt,\
	  timeout $(ROUTE_TIME_LIMIT) bash flow/sched/clock_route.sh "$(OPENROAD)")

eco1-final: eco1-clock
	$(call run_stage,9_final.odb,$(BUILD)/8_clock.odb $(FLOW_TCL) flow/sched/final.tcl,\
	  $(OPENROAD) flow/sched/final.tcl)

# ISSUED step proof on the patched copy. The copy of sched_regs leaves out its
# concurrent assertion on write_ctx, which yosys-slang does not read.
ECO1_FORMAL = $(ECO1_BUILD)/formal

define eco1_formal_copy
	@rm -rf $(1) && mkdir -p $(1)
	@cp $(ECO1_SRC)/rtl/sched_pkg.sv $(ECO1_SRC)/rtl/sched_sync.sv eco/eco1/formal/* $(1)/
	@grep -q 'write_ctx_valid: assert property' $(ECO1_SRC)/rtl/sched_regs.sv \
	  || { echo "eco1-formal: the assertion to leave out was not found"; exit 1; }
	@sed '/write_ctx_valid: assert property/,/;$$/d' $(ECO1_SRC)/rtl/sched_regs.sv > $(1)/sched_regs.sv
endef

eco1-formal: eco1-src
	$(call eco1_formal_copy,$(ECO1_FORMAL))
	@cd $(ECO1_FORMAL) && sby -f sched_issued.sby > sby.log 2>&1; \
	  status=$$?; grep -E 'DONE \(' sby.log; exit $$status

# The proof must fail on an ISSUED that saturates instead of wrapping.
eco1-formal-selftest: eco1-src
	$(call eco1_formal_copy,$(ECO1_FORMAL)_bad)
	@patch -s -d $(ECO1_FORMAL)_bad -p2 < tests/cases/eco1_issued_saturates.patch
	@if (cd $(ECO1_FORMAL)_bad && sby -f sched_issued.sby prove > sby.log 2>&1); then \
	  echo "eco1-formal: the proof passed a saturating count"; exit 1; \
	elif grep -q "DONE (FAIL" $(ECO1_FORMAL)_bad/sby.log; then \
	  echo "eco1-formal: the proof failed the saturating count as it must"; \
	else \
	  tail -n 5 $(ECO1_FORMAL)_bad/sby.log; echo "eco1-formal: the bad case did not run"; exit 1; \
	fi

eco1-bench: eco1-src
	$(ECO1_SIGNOFF) --only lock,design,bench --out build/signoff/eco1_bench

eco1-function: eco1-src
	$(ECO1_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/eco1_function

# ------------------------------------------------------------------------------
# ECO 1 sign-off and hand-off
# ------------------------------------------------------------------------------

.PHONY: eco1-scan-shift eco1-fourstate eco1-clock-report eco1-rule-reports eco1-check-floorplan \
        eco1-rule-reports-selftest eco1-views eco1-check-views eco1-handoff eco1-scripts signoff-eco1

# These targets read the final files in $(ECO1_BUILD) and build no stage.
# Release 1.0's targets that depend on its stages are not called with BUILD
# changed, because they would rebuild those stages in the ECO's folder.

# Scan shift through every chain
eco1-scan-shift: SCAN_DB     = $(ECO1_BUILD)/9_final.odb
eco1-scan-shift: SCAN_REPORT = $(ECO1_BUILD)/reports/scan_chains.txt

eco1-scan-shift:
	scripts/scan_shift.sh $(SCAN_DB) $(SCAN_REPORT) $(ECO1_BUILD)/sims/scan

# Four-state reset simulation of the patched copy
eco1-fourstate: eco1-src
	FOURSTATE_DESIGN=$(ECO1_BUILD)/design.json FOURSTATE_WORK=$(ECO1_BUILD)/sims/fourstate \
	  scripts/fourstate_sim.sh

# Clock report on the final layout and its SPEF
eco1-clock-report: CLOCK_STAGE = 9_final
eco1-clock-report: CLOCK_SPEF  = $(ECO1_BUILD)/9_final.spef

eco1-clock-report:
	@mkdir -p $(ECO1_BUILD)/logs
	SCHED_BUILD=$(ECO1_BUILD) CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_SPEF=$(CLOCK_SPEF) \
	  $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(ECO1_BUILD)/logs/clock_report.log

# Reserved tracks, clock layers, padding and SLVT share
eco1-rule-reports eco1-rule-reports-selftest: RULE_DB = $(ECO1_BUILD)/9_final.odb

eco1-rule-reports:
	@mkdir -p $(ECO1_BUILD)/logs
	SCHED_BUILD=$(ECO1_BUILD) RULE_DB=$(RULE_DB) \
	  $(OPENROAD) scripts/rule_reports.tcl 2>&1 | tee $(ECO1_BUILD)/logs/rule_reports.log

eco1-rule-reports-selftest:
	SCHED_BUILD=$(ECO1_BUILD) RULE_SELFTEST_DIR=$(ECO1_BUILD)/selftest/rules \
	  scripts/rule_reports_selftest.sh $(RULE_DB)

# The ECO keeps release 1.0's floorplan, so the utilization at the floorplan
# is read from release 1.0's floorplan report.
eco1-check-floorplan: CHECK_ODB              = $(ECO1_BUILD)/9_final.odb
eco1-check-floorplan: CHECK_FLOORPLAN_REPORT = build/sched/reports/floorplan.txt

eco1-check-floorplan:
	SCHED_BUILD=$(ECO1_BUILD) CHECK_ODB=$(CHECK_ODB) CHECK_FLOORPLAN_REPORT=$(CHECK_FLOORPLAN_REPORT) \
	  $(OPENROAD) scripts/check_floorplan.tcl

# Hand-off views and their check, by the sub-targets of views and check-views
eco1-views:
	@rm -rf $(ECO1_BUILD)/views; mkdir -p $(ECO1_BUILD)/views $(ECO1_BUILD)/logs
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j$(VIEW_JOBS) BUILD=$(ECO1_BUILD) \
	  views-physical views-corner-ss views-corner-ff || exit 1; \
	echo "eco1-views: done in $$(( $$(date +%s) - start )) s"; ls -l $(ECO1_BUILD)/views

eco1-check-views:
	@$(MAKE) --no-print-directory BUILD=$(ECO1_BUILD) check-views

eco1-handoff: eco1-views
	@$(MAKE) --no-print-directory eco1-check-views

# Sign-off run
ECO1_SCRIPTS     = eco1-scan-shift eco1-fourstate eco1-clock-report eco1-rule-reports \
                   eco1-check-floorplan eco1-handoff
ECO1_SIGNOFF_OUT = build/signoff/sched_eco1

# Each script target runs in a make of its own with its own log. A failure is
# recorded in the summary and the next target still runs.
define eco1_run_scripts
for target in $(ECO1_SCRIPTS); do \
	  log=$(ECO1_BUILD)/logs/signoff_$$target.log; \
	  if $(MAKE) --no-print-directory $$target > $$log 2>&1; then \
	    printf "%-21s PASS\n" $$target >> $$summary; \
	  else \
	    printf "%-21s FAIL, see %s\n" $$target $$log >> $$summary; failed=1; \
	  fi; \
	done
endef

eco1-scripts:
	@mkdir -p $(ECO1_BUILD)/logs $(ECO1_BUILD)/reports; \
	summary=$(ECO1_BUILD)/reports/scripts_summary.txt; : > $$summary; failed=0; \
	$(eco1_run_scripts); \
	cat $$summary; exit $$failed

# The ECO's stages are reached through eco1, which runs them in a make of their
# own with BUILD set to the ECO's folder. Named directly here, eco1-final would
# build in release 1.0's folder. The sign-off configuration names build/eco1
# itself, so with another ECO1_BUILD the command still judges build/eco1. The
# target fails at the end unless the command gave SIGNOFF PASS and every
# script passed.
signoff-eco1: eco1
	@mkdir -p build/signoff $(ECO1_BUILD)/logs $(ECO1_BUILD)/reports; \
	summary=$(ECO1_BUILD)/reports/signoff_summary.txt; : > $$summary; failed=0; \
	$(ECO1_SIGNOFF) $(SIGNOFF_FLAGS) --out $(ECO1_SIGNOFF_OUT) > $(ECO1_SIGNOFF_OUT).log 2>&1; \
	verdict=$$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' $(ECO1_SIGNOFF_OUT).log | tail -n 1); \
	printf "%-21s %s\n" signoff "$${verdict:-no verdict}" >> $$summary; \
	echo "$$verdict" | grep -qE '^SIGNOFF PASS( |$$)' || failed=1; \
	$(eco1_run_scripts); \
	cat $$summary; exit $$failed

# ------------------------------------------------------------------------------
# ECO 2: spare modules on release 1.1
# ------------------------------------------------------------------------------

# Release 1.1's final database is the start, which eco1 rebuilds when its
# inputs change. The steps run in a make of their own with the ECO's build
# folder, as ECO 1's do. ECO 2 changes no logic, so its design and netlist
# are ECO 1's patched copy.
ECO2_BUILD   = build/eco2
ECO2_START   = $(ECO1_BUILD)/9_final.odb
ECO2_SIGNOFF = signoff run signoff/sched_eco2.toml -j $(THREADS)

.PHONY: eco2 eco2-stages eco2-guard eco2-place eco2-route eco2-final eco2-frozen-update \
        eco2-inventory-update eco2-lock eco2-image

eco2: eco1
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory BUILD=$(ECO2_BUILD) eco2-stages || exit 1; \
	echo "eco2: done in $$(( $$(date +%s) - start )) s at $(THREADS) threads" | tee $(ECO2_BUILD)/reports/eco2_time.txt
	@python3 flow/eco2/frozen.py $(ECO2_BUILD)/reports/eco2_fillers_before.txt $(ECO2_BUILD)/9_final.def \
	  $(ECO2_BUILD)/sched_eco2_frozen.toml
	@cmp -s $(ECO2_BUILD)/sched_eco2_frozen.toml signoff/sched_eco2_frozen.toml \
	  || { echo "eco2: signoff/sched_eco2_frozen.toml differs from this layout, see make eco2-frozen-update"; exit 1; }

eco2-frozen-update:
	python3 flow/eco2/frozen.py $(ECO2_BUILD)/reports/eco2_fillers_before.txt $(ECO2_BUILD)/9_final.def \
	  signoff/sched_eco2_frozen.toml

eco2-stages: eco2-final

eco2-guard:
	@[ "$(BUILD)" = "$(ECO2_BUILD)" ] || { echo "eco2: run the ECO steps through 'make eco2'"; exit 1; }

# Spare modules near their grid points, each spare beside a tie cell of its
# own, on free sites where no held wire of release 1.1 blocks the pins (sites
# chosen by spare_sites.py); every cell of release 1.1 stays where it is and
# fillers are taken out until the final step. A first placement gives the
# router's access points of each class of spare (access.tcl), and the second
# keeps those points clear.
ECO2_PLACE_RUN = openroad -exit -python flow/eco2/spare_sites.py $(ECO2_START) flow/eco2/spare_module.txt \
	    $(BUILD)/reports/eco2_sites_first.txt \
	  && ECO2_START=$(ECO2_START) ECO2_SITES=$(BUILD)/reports/eco2_sites_first.txt $(OPENROAD) flow/eco2/spares.tcl \
	  && ECO2_ACCESS_DB=$(BUILD)/8_eco2_placed.odb ECO2_ACCESS_OUT=$(BUILD)/reports/eco2_access.txt \
	    $(OPENROAD) flow/eco2/access.tcl \
	  && openroad -exit -python flow/eco2/spare_sites.py $(ECO2_START) flow/eco2/spare_module.txt \
	    $(BUILD)/reports/eco2_sites.txt $(BUILD)/reports/eco2_access.txt \
	  && ECO2_START=$(ECO2_START) ECO2_SITES=$(BUILD)/reports/eco2_sites.txt $(OPENROAD) flow/eco2/spares.tcl

eco2-place: eco2-guard
	$(call run_stage,8_eco2_placed.odb,$(ECO2_START) $(FLOW_TCL) flow/eco2/spares.tcl flow/eco2/spare_module.txt \
	  flow/eco2/spare_sites.py flow/eco2/access.tcl,$(ECO2_PLACE_RUN))

# Tie nets routed alone on M2 to M4 with every other wire held
eco2-route: eco2-place
	$(call run_stage,8_clock.odb,$(BUILD)/8_eco2_placed.odb $(FLOW_TCL) flow/sched/route_layers.tcl \
	  flow/eco2/tie_route.tcl,\
	  timeout $(ROUTE_TIME_LIMIT) $(OPENROAD) flow/eco2/tie_route.tcl)

# The spares of flow/eco2/spares_out.txt taken out (fix.tcl), then release
# 1.0's final stage, unchanged, in build/eco2/fix: fill, database, DEF,
# netlist, GDS, SPEF, moved to build/eco2
eco2-final: eco2-route
	$(call run_stage,9_final.odb,$(BUILD)/8_clock.odb $(FLOW_TCL) flow/sched/final.tcl flow/eco2/fix.tcl \
	  flow/eco2/spares_out.txt,\
	  rm -rf $(BUILD)/fix && mkdir -p $(BUILD)/fix/kit \
	  && ECO2_FIX_OUT=$(BUILD)/fix/8_clock.odb $(OPENROAD) flow/eco2/fix.tcl \
	  && SCHED_BUILD=$(BUILD)/fix $(OPENROAD) flow/sched/final.tcl \
	  && for file in 9_final.def 9_final.v 9_final.gds 9_final.spef 9_final.odb; do \
	       mv $(BUILD)/fix/$$file $(BUILD)/$$file || exit 1; done)

# Lock of ECO 2's limits and its design check, for CI. Its design is ECO 1's
# patched copy, whose bench eco1-bench runs. Without a lock source beside the
# checkout the lock check is not applicable, and a run that judges nothing
# fails, so the design check goes with it.
eco2-lock: eco1-src
	$(ECO2_SIGNOFF) --only lock,design --out build/signoff/eco2_lock

# Picture of the final layout with the spares marked
eco2-image:
	@mkdir -p $(ECO2_BUILD)/kit
	SCHED_BUILD=$(ECO2_BUILD) $(OPENROAD) flow/eco2/image.tcl

# ------------------------------------------------------------------------------
# ECO 2 sign-off and hand-off
# ------------------------------------------------------------------------------

.PHONY: eco2-scan-shift eco2-scan-shift-selftest eco2-fourstate eco2-clock-report eco2-rule-reports eco2-check-floorplan \
        eco2-spare-inventory eco2-spare-inventory-selftest eco2-views eco2-check-views eco2-handoff \
        eco2-scripts signoff-eco2

eco2-scan-shift:
	scripts/scan_shift.sh $(ECO2_BUILD)/9_final.odb $(ECO1_BUILD)/reports/scan_chains.txt $(ECO2_BUILD)/sims/scan

# The scan trace leaves out unused spare scan flops only; a spare put to use
# and left out of the chains must fail it.
eco2-scan-shift-selftest:
	@case_dir=$(ECO2_BUILD)/sims/scan_selftest/scan_spare_used; rm -rf $$case_dir; mkdir -p $$case_dir; \
	CASE_IN=$(ECO2_BUILD)/9_final.odb CASE_OUT=$$case_dir/case.odb \
	  $(OPENROAD) tests/cases/scan_spare_used.tcl > $$case_dir/case.log 2>&1 \
	  || { tail -n 5 $$case_dir/case.log; echo "scan_spare_used: the case did not apply"; exit 1; }; \
	if scripts/scan_shift.sh $$case_dir/case.odb $(ECO1_BUILD)/reports/scan_chains.txt $$case_dir/run \
	    > $$case_dir/scan_shift.log 2>&1; then \
	  echo "scan_spare_used: scan_shift passed a bad case"; exit 1; \
	fi; \
	if grep -q '^Error: 1 scan flops in no chain' $$case_dir/scan_shift.log; then \
	  echo "scan_spare_used: failed as it must ($$(grep -m1 '^Error' $$case_dir/scan_shift.log))"; \
	else \
	  echo "scan_spare_used: failed for another reason"; grep -m3 -E '^(Error|FAIL)' $$case_dir/scan_shift.log; exit 1; \
	fi

eco2-fourstate: eco1-src
	FOURSTATE_DESIGN=$(ECO1_BUILD)/design.json FOURSTATE_WORK=$(ECO2_BUILD)/sims/fourstate \
	  scripts/fourstate_sim.sh

eco2-clock-report:
	@mkdir -p $(ECO2_BUILD)/logs
	SCHED_BUILD=$(ECO2_BUILD) CLOCK_STAGE=9_final CLOCK_SPEF=$(ECO2_BUILD)/9_final.spef \
	  $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(ECO2_BUILD)/logs/clock_report.log

eco2-rule-reports:
	@mkdir -p $(ECO2_BUILD)/logs
	SCHED_BUILD=$(ECO2_BUILD) RULE_DB=$(ECO2_BUILD)/9_final.odb \
	  $(OPENROAD) scripts/rule_reports.tcl 2>&1 | tee $(ECO2_BUILD)/logs/rule_reports.log

eco2-check-floorplan:
	SCHED_BUILD=$(ECO2_BUILD) CHECK_ODB=$(ECO2_BUILD)/9_final.odb CHECK_FLOORPLAN_REPORT=build/sched/reports/floorplan.txt \
	  $(OPENROAD) scripts/check_floorplan.tcl

# Spare inventory measured from the layout, compared with the committed one
eco2-spare-inventory:
	@mkdir -p $(ECO2_BUILD)/logs
	SCHED_BUILD=$(ECO2_BUILD) SPARE_DB=$(ECO2_BUILD)/9_final.odb \
	  $(OPENROAD) scripts/spare_inventory.tcl 2>&1 | tee $(ECO2_BUILD)/logs/spare_inventory.log; \
	  exit $${PIPESTATUS[0]}
	@cmp -s $(ECO2_BUILD)/reports/spare_inventory.txt doc/spare_inventory.txt \
	  || { echo "eco2: doc/spare_inventory.txt differs from this layout, see make eco2-inventory-update"; exit 1; }

eco2-inventory-update:
	cp $(ECO2_BUILD)/reports/spare_inventory.txt doc/spare_inventory.txt

eco2-spare-inventory-selftest:
	SCHED_BUILD=$(ECO2_BUILD) scripts/spare_inventory_selftest.sh $(ECO2_BUILD)/9_final.odb

eco2-views:
	@rm -rf $(ECO2_BUILD)/views; mkdir -p $(ECO2_BUILD)/views $(ECO2_BUILD)/logs
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j$(VIEW_JOBS) BUILD=$(ECO2_BUILD) \
	  views-physical views-corner-ss views-corner-ff || exit 1; \
	echo "eco2-views: done in $$(( $$(date +%s) - start )) s"; ls -l $(ECO2_BUILD)/views

eco2-check-views:
	@$(MAKE) --no-print-directory BUILD=$(ECO2_BUILD) check-views

eco2-handoff: eco2-views
	@$(MAKE) --no-print-directory eco2-check-views

ECO2_SCRIPTS     = eco2-scan-shift eco2-fourstate eco2-clock-report eco2-rule-reports \
                   eco2-check-floorplan eco2-spare-inventory eco2-handoff
ECO2_SIGNOFF_OUT = build/signoff/sched_eco2

define eco2_run_scripts
for target in $(ECO2_SCRIPTS); do \
	  log=$(ECO2_BUILD)/logs/signoff_$$target.log; \
	  if $(MAKE) --no-print-directory $$target > $$log 2>&1; then \
	    printf "%-21s PASS\n" $$target >> $$summary; \
	  else \
	    printf "%-21s FAIL, see %s\n" $$target $$log >> $$summary; failed=1; \
	  fi; \
	done
endef

eco2-scripts:
	@mkdir -p $(ECO2_BUILD)/logs $(ECO2_BUILD)/reports; \
	summary=$(ECO2_BUILD)/reports/scripts_summary.txt; : > $$summary; failed=0; \
	$(eco2_run_scripts); \
	cat $$summary; exit $$failed

# The sign-off configuration names build/eco2 itself. The target fails at the
# end unless the command gave SIGNOFF PASS and every script passed.
signoff-eco2: eco2
	@mkdir -p build/signoff $(ECO2_BUILD)/logs $(ECO2_BUILD)/reports; \
	summary=$(ECO2_BUILD)/reports/signoff_summary.txt; : > $$summary; failed=0; \
	$(ECO2_SIGNOFF) $(SIGNOFF_FLAGS) --out $(ECO2_SIGNOFF_OUT) > $(ECO2_SIGNOFF_OUT).log 2>&1; \
	verdict=$$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' $(ECO2_SIGNOFF_OUT).log | tail -n 1); \
	printf "%-21s %s\n" signoff "$${verdict:-no verdict}" >> $$summary; \
	echo "$$verdict" | grep -qE '^SIGNOFF PASS( |$$)' || failed=1; \
	$(eco2_run_scripts); \
	cat $$summary; exit $$failed
