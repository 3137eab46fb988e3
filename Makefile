FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 4
export TMPDIR ?= /tmp
PARTITIONS := lrc_lane lrc_tracker
LEVELS := $(PARTITIONS) lrc_scrub

# The platform sets DONT_USE_CELLS itself, so the whole list goes on the command
# line. DFFHQx4 and DFFLQx4 have no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# REVISION=final builds the final revision into its own variant folders, from
# the final sources (final-rtl), inside the base's outlines and pin maps
REVISION ?= base

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) \
  FLOW_VARIANT=$(REVISION) REVISION=$(REVISION) \
  DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk \
  WORK_HOME=$(CURDIR)/build/$* \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE)'

results = build/$(1)/results/asap7/$(1)/$(REVISION)
reports = build/$(1)/reports/asap7/$(1)/$(REVISION)

.PHONY: $(foreach stage,synth floorplan place,$(addprefix $(stage)-,$(LEVELS)))

$(addprefix synth-,$(LEVELS)): synth-%:
	$(ORFS) synth
	grep -E 'cells$$|Chip area' $(call reports,$*)/synth_stat.txt

$(addprefix floorplan-,$(LEVELS)): floorplan-%:
	$(ORFS) floorplan

$(addprefix place-,$(LEVELS)): place-%:
	$(ORFS) place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl \
	  REPORT_STAGE=3_3_place_gp REPORT_MODE=flow RUN_LOG_NAME_STEM=3_3_report_flow
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl \
	  REPORT_STAGE=3_place REPORT_MODE=flow RUN_LOG_NAME_STEM=3_report_flow
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl \
	  REPORT_STAGE=3_place REPORT_MODE=func RUN_LOG_NAME_STEM=3_report_func

# Clock tree, routing and finishing of a partition. Each target runs its stage
# again from the database that the stage before saved, building any earlier
# stage that is missing or out of date, so a change is taken up from the stage
# that it affects.
ROUTE_CORES := 8
report = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_stage.tcl \
  REPORT_STAGE=$(1) REPORT_MODE=$(2) RUN_LOG_NAME_STEM=$(1)_report_$(2)

.PHONY: $(foreach stage,cts route final,$(addprefix $(stage)-,$(LEVELS))) $(addprefix views-,$(PARTITIONS))

$(addprefix cts-,$(LEVELS)): cts-%:
	$(ORFS) clean_cts
	$(ORFS) cts
	$(call report,4_cts,flow)

$(addprefix route-,$(LEVELS)): route-%:
	$(ORFS) clean_route
	$(ORFS) NUM_CORES=$(ROUTE_CORES) grt
	$(call report,5_1_grt,flow)
	$(ORFS) NUM_CORES=$(ROUTE_CORES) route

# a partition's via cells are renamed apart from the top's (gds_unique_vias.py)
PYTHON_EXE ?= python3
unique_vias = $(if $(filter $(1),$(PARTITIONS)),$(PYTHON_EXE) scripts/gds_unique_vias.py \
  $(call results,$(1))/6_final.gds $(1))

$(addprefix final-,$(LEVELS)): final-%:
	$(ORFS) clean_finish
	$(ORFS) NUM_CORES=$(ROUTE_CORES) finish
	$(call unique_vias,$*)
	$(call report,6_final,func)
	$(call report,6_final,shift)

# ECO on the routed database, then finishing again: fill, extraction, netlist,
# GDS and the reports
.PHONY: $(addprefix eco-,$(LEVELS))
# The repair reads the last extraction, and the wires of the nets that it
# changes are estimated, so it runs again on the new extraction, up to three
# passes, until it finds nothing to repair.
ECO_PASSES := 1 2 3
logs = build/$(1)/logs/asap7/$(1)/$(REVISION)

$(addprefix eco-,$(LEVELS)): eco-%:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	for pass in $(ECO_PASSES); do \
	  $(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_repair.tcl \
	    RUN_LOG_NAME_STEM=5_5_eco_repair_$$pass || exit 1; \
	  if [ $$pass -gt 1 ] && grep -q 'FLW-0974' $(call logs,$*)/5_5_eco_repair_$$pass.log; then \
	    break; fi; \
	  if [ $$pass -eq 1 ]; then \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_pdn.tcl RUN_LOG_NAME_STEM=5_6_eco_pdn || exit 1; fi; \
	  $(ORFS) NUM_CORES=$(ROUTE_CORES) do-finish || exit 1; \
	done
	$(ORFS) do-gds
	$(call unique_vias,$*)
	$(call report,6_final,func)
	$(call report,6_final,shift)

# clock means per instance (the top's registers, each partition with its
# view's insertion) on a stage's database, for the routed ECO's clock stages
CLOCK_STAGE ?= 5_route
.PHONY: clock-means-lrc_scrub
clock-means-lrc_scrub: clock-means-%:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_clock_means.tcl \
	  REPORT_STAGE=$(CLOCK_STAGE) RUN_LOG_NAME_STEM=$(CLOCK_STAGE)_clock_means
	grep -E 'FLW-10(09|10|11)' build/$*/logs/asap7/$*/$(REVISION)/$(CLOCK_STAGE)_clock_means.log

# hand-off views from the final database, one corner a session; the timing
# views come from the flow constraints without set_driving_cell, whose cell the
# timing model would count into every arc
VIEWS := build/views/$(REVISION)
final_view = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
  CORNERS= CORNER=$(2) VIEW_ROLE=$(3) VIEW_ODB=$(CURDIR)/$(call results,$(1))/6_final.odb \
  VIEW_SDC=$(CURDIR)/$(VIEWS)/$(1).sdc VIEW_DIR=$(CURDIR)/$(VIEWS) \
  RUN_LOG_NAME_STEM=7_views_$(3)

$(addprefix views-,$(PARTITIONS)): views-%:
	mkdir -p $(VIEWS)
	grep -v '^set_driving_cell' constraints/$*.flow.sdc > $(VIEWS)/$*.sdc
	$(call final_view,$*,WC,slow)
	$(call final_view,$*,TC,typical)
	$(call final_view,$*,BC,fast)
	cp $(call results,$*)/6_final.v $(VIEWS)/$*.v
	cp $(call results,$*)/6_final.spef $(VIEWS)/$*.spef
	cp $(call results,$*)/6_final.gds $(VIEWS)/$*.gds
	echo 6_final > $(VIEWS)/$*.stage

# checks of a placed level
SETTINGS := MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y

.PHONY: $(foreach check,settings check-floorplan check-place early,$(addprefix $(check)-,$(LEVELS)))

$(addprefix settings-,$(LEVELS)): settings-%:
	mkdir -p build/$*
	$(ORFS) $(addprefix print-,$(SETTINGS)) > build/$*/settings.txt

$(addprefix check-floorplan-,$(LEVELS)): check-floorplan-%: settings-% check-pins-%
	openroad -python -exit scripts/check_floorplan.py --level $* \
	  --odb $(call results,$*)/3_place.odb --settings build/$*/settings.txt

# outline, pins and partition places against the frozen pin maps, which
# scripts/pin_maps.py writes from the top's floorplan
.PHONY: $(addprefix check-pins-,$(LEVELS)) check-pins-test
PIN_ODB ?= 3_place

$(addprefix check-pins-,$(LEVELS)): check-pins-%:
	openroad -python -exit scripts/check_pins.py --odb $(call results,$*)/$(PIN_ODB).odb \
	  --map flow/pins/$*.pins

# one lane pin moved by one track must fail
check-pins-test:
	mkdir -p build/lrc_lane
	awk '$$1 == "pin" && ++count == 10 { $$7 = sprintf("%.3f", $$7 + 0.048); $$9 = sprintf("%.3f", $$9 + 0.048) } 1' \
	  flow/pins/lrc_lane.pins > build/lrc_lane/pins_moved.pins
	! openroad -python -exit scripts/check_pins.py --odb $(call results,lrc_lane)/$(PIN_ODB).odb \
	  --map build/lrc_lane/pins_moved.pins > build/lrc_lane/pins_test.log
	cat build/lrc_lane/pins_test.log
	grep -q '^FAIL  pin .* at ' build/lrc_lane/pins_test.log

$(addprefix check-place-,$(LEVELS)): check-place-%:
	for mode in flow func shift; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_checks.tcl CHECK_STAGE=3_place \
	    CHECK_SDC=$(CURDIR)/constraints/$*.$$mode.sdc RUN_LOG_NAME_STEM=3_check_$$mode \
	    || exit 1; \
	done

# The lane's shift constraints without the input delays of scan_in[0], which
# enters chain 0 at a gated flip-flop, must fail on that flip-flop's scan input.
.PHONY: check-place-test check-place-test-lrc_lane
place_test_sdc = $(CHECK_WORK)/$(1)_scan_in_open.shift.sdc

check-place-test: check-place-test-lrc_lane

check-place-test-lrc_lane: check-place-test-%:
	mkdir -p $(CHECK_WORK)
	openroad -python -exit tests/cases/gated_scan_entry.py --odb $(call results,$*)/3_place.odb \
	  --port 'scan_in[0]' > $(CHECK_WORK)/$*_scan_entry.txt
	sed 's/\[all_inputs -no_clocks\]/[lsearch -all -inline -not -exact & [get_ports {scan_in[0]}]]/' \
	  constraints/$*.shift.sdc > $(call place_test_sdc,$*)
	grep -q 'scan_in\[0\]' $(call place_test_sdc,$*)
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_checks.tcl CHECK_STAGE=3_place \
	  CHECK_SDC=$(CURDIR)/$(call place_test_sdc,$*) RUN_LOG_NAME_STEM=3_check_test \
	  > $(CHECK_WORK)/$*_place_test.log 2>&1
	grep '^FAIL ' $(CHECK_WORK)/$*_place_test.log
	grep -qxF "FAIL $(notdir $(call place_test_sdc,$*)): unconstrained endpoint $$(tail -n 1 $(CHECK_WORK)/$*_scan_entry.txt)" \
	  $(CHECK_WORK)/$*_place_test.log

$(addprefix early-,$(LEVELS)): early-%:
	signoff run signoff/$*.toml --early $(call results,$*)/3_place.odb

# The check must fail on a lane whose settings route signals on M7.
.PHONY: check-floorplan-test ci-place

check-floorplan-test: check-pins-test
	! openroad -python -exit scripts/check_floorplan.py --level lrc_lane \
	  --odb $(call results,lrc_lane)/3_place.odb \
	  --settings tests/cases/lrc_lane_settings_m7.txt

ci-place: place-lrc_lane
	$(MAKE) --no-print-directory check-place-lrc_lane
	$(MAKE) --no-print-directory check-floorplan-lrc_lane
	$(MAKE) --no-print-directory check-floorplan-test

$(addprefix early-synth-,$(LEVELS)): early-synth-%:
	signoff run signoff/$*.toml --early $(call results,$*)/1_2_yosys.v --out build/signoff/$*.early-synth

# continuous integration: model, sources, bench and mutants, the lane through
# placement with its checks, and the early sign-off checks of every level
.PHONY: test

test:
	bash scripts/run_checks.sh
include flow/top.mk
include flow/handoff.mk

# own checks
CHECK_WORK ?= build/checks
export CHECK_WORK
UTILIZATION_MAX_lrc_lane := 56
UTILIZATION_MAX_lrc_tracker := 55
# The base revision's partitions are held to the specification's 50%, a
# figure that rounds to it, and the final revision's to its caps.
UTILIZATION_BASE := 50
UTILIZATION_LIMITS_lrc_lane := $(if $(filter final,$(REVISION)),--max $(UTILIZATION_MAX_lrc_lane),--target $(UTILIZATION_BASE))
UTILIZATION_LIMITS_lrc_tracker := $(if $(filter final,$(REVISION)),--max $(UTILIZATION_MAX_lrc_tracker),--target $(UTILIZATION_BASE))
UTILIZATION_LIMITS_lrc_scrub := --aspect 2 --aspect-tolerance 0.25

.PHONY: check-reset-x check-reset-x-test check-scan-test check-utilization-test
.PHONY: $(addprefix check-scan-,$(LEVELS)) $(addprefix check-utilization-,$(LEVELS))

check-reset-x:
	bash scripts/check_reset_x.sh

check-reset-x-test:
	bash scripts/check_reset_x.sh tests/cases/lrc_reset_x_egress_count.patch; test $$? -eq 1

# drain latency, the ingress after hold, the context write buffer, the record
# room, the retirement unit's entries and the re-verify queue's words, bound
# into the tracker on RTL; a lane result one register late must fail, and so
# must aborted stripes granted whatever the buffer holds, a hold limit that
# leaves out the transfers in flight (with the room cut to 24 so that the
# bench reaches it), entries freed before their results leave (with 4 of
# them) and a queue room of one word too many
.PHONY: check-tracker-props check-tracker-props-test

check-tracker-props:
	bash scripts/check_tracker_props.sh

check-tracker-props-test:
	bash scripts/check_tracker_props.sh tests/cases/lrc_tracker_drain_late.patch; test $$? -eq 1
	bash scripts/check_tracker_props.sh tests/cases/lrc_tracker_aborted_grant.patch; test $$? -eq 1
	grep -q 'FAIL .*context writes waiting' $(CHECK_WORK)/tracker_props/results.txt
	bash scripts/check_tracker_props.sh tests/cases/lrc_tracker_record_room.patch; test $$? -eq 1
	grep -q 'FAIL .*records held' $(CHECK_WORK)/tracker_props/results.txt
	bash scripts/check_tracker_props.sh tests/cases/lrc_tracker_stripe_entries.patch; test $$? -eq 1
	grep -q 'FAIL .*stripes. requests held' $(CHECK_WORK)/tracker_props/results.txt
	bash scripts/check_tracker_props.sh tests/cases/lrc_tracker_queue_room.patch; test $$? -eq 1
	grep -q 'FAIL .*re-verify words held' $(CHECK_WORK)/tracker_props/results.txt

# the same with the request kinds, on the final revision's copy; candidate test
# results one register late and a kept re-verify request written over must fail
.PHONY: check-tracker-props-final check-tracker-props-final-test

check-tracker-props-final: final-src
	bash scripts/check_tracker_props.sh -s $(FINAL_SRC)

check-tracker-props-final-test: final-src
	bash scripts/check_tracker_props.sh -s $(FINAL_SRC) tests/cases/lrc_tracker_match_late.patch; test $$? -eq 1
	grep -q 'FAIL .*candidate results' $(CHECK_WORK)/tracker_props_final/results.txt
	bash scripts/check_tracker_props.sh -s $(FINAL_SRC) tests/cases/lrc_tracker_kept_room.patch; test $$? -eq 1
	grep -q 'FAIL .*kept request written over' $(CHECK_WORK)/tracker_props_final/results.txt

# abort_chain_records and failing_chain_records with every fall of in_ready counted
# against the drain and re-drain steps alone, in both revisions, in CI. They stay out of
# the sign-off bench while they fail, because its coverage and mutants need every run to
# pass. The final sources are copied to a folder of their own, so that CI can run this
# beside the checks that use final-src.
STRICT_SRC := build/final/src_strict
.PHONY: test-ingress-strict

test-ingress-strict:
	$(MAKE) --no-print-directory final-src FINAL_SRC=$(STRICT_SRC)
	bash scripts/run_ingress_strict.sh; base=$$?; \
	  bash scripts/run_ingress_strict.sh -s $(STRICT_SRC); final=$$?; \
	  test $$base -eq 0 && test $$final -eq 0

# localize_burst_records with the same count on the final revision alone, in CI. It has a
# source copy and work folder of its own.
BURST_SRC := build/final/src_burst
.PHONY: test-ingress-final-burst test-ingress-final-mixed

test-ingress-final-burst:
	$(MAKE) --no-print-directory final-src FINAL_SRC=$(BURST_SRC)
	CHECK_WORK=$(CHECK_WORK)/final_burst bash scripts/run_ingress_strict.sh -s $(BURST_SRC) \
	  -r "+test=localize_burst_records +seed=25"

# localize_mixed_records, the burst with every other stripe failing two groups, outside CI
# and the sign-off bench while it fails
MIXED_SRC := build/final/src_mixed
test-ingress-final-mixed:
	$(MAKE) --no-print-directory final-src FINAL_SRC=$(MIXED_SRC)
	CHECK_WORK=$(CHECK_WORK)/final_mixed bash scripts/run_ingress_strict.sh -s $(MIXED_SRC) \
	  -r "+test=localize_mixed_records +seed=25"

$(addprefix check-scan-,$(LEVELS)): check-scan-%:
	REVISION=$(REVISION) bash scripts/check_scan.sh $*

# one scan input of the lane tied low must show as wrong bits at its scan_out
check-scan-test:
	mkdir -p $(CHECK_WORK)
	awk '/\.SI\(/ && ++count == 100 { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)") } 1' \
	  $(call results,lrc_lane)/6_final.v > $(CHECK_WORK)/lrc_lane_si_broken.v
	bash scripts/check_scan.sh lrc_lane $(CHECK_WORK)/lrc_lane_si_broken.v; test $$? -eq 1
	grep -q '^SCAN FAIL chain [0-9]* cycle' $(CHECK_WORK)/scan_lrc_lane/run.log

# the limit holds on the placed database, and the routed figure is printed
# beside it when the level has been routed
routed_odb = $(if $(wildcard $(call results,$(1))/6_final.odb),--routed $(call results,$(1))/6_final.odb)

$(addprefix check-utilization-,$(LEVELS)): check-utilization-%:
	openroad -python -exit scripts/check_utilization.py --placed $(call results,$*)/3_place.odb \
	  $(call routed_odb,$*) $(UTILIZATION_LIMITS_$*)

check-utilization-test:
	mkdir -p $(CHECK_WORK)
	! openroad -python -exit scripts/check_utilization.py --placed $(call results,lrc_lane)/3_place.odb \
	  --max 40 > $(CHECK_WORK)/utilization_test.log
	grep '^FAIL  utilization' $(CHECK_WORK)/utilization_test.log
	! openroad -python -exit scripts/check_utilization.py --placed $(call results,lrc_lane)/3_place.odb \
	  --target 49 > $(CHECK_WORK)/utilization_target_test.log
	grep '^FAIL  utilization .* 49% (from 48.5% to under 49.5%)' $(CHECK_WORK)/utilization_target_test.log
	! openroad -python -exit scripts/check_utilization.py --placed $(CHECK_WORK)/no_such.odb \
	  --max 56 > $(CHECK_WORK)/utilization_missing.log
	grep '^FAIL  placed database' $(CHECK_WORK)/utilization_missing.log

# final revision against the base: outlines, pins, the partitions' places and
# their placed utilization (FINAL_VARIANT=base checks the base against itself)
.PHONY: check-revision check-revision-test
FINAL_VARIANT ?= final
final_results = build/$(1)/results/asap7/$(1)/$(FINAL_VARIANT)

check-revision:
	openroad -python -exit scripts/check_revision.py \
	  --partition lrc_lane $(call results,lrc_lane) $(call final_results,lrc_lane) $(UTILIZATION_MAX_lrc_lane) \
	  --partition lrc_tracker $(call results,lrc_tracker) $(call final_results,lrc_tracker) \
	    $(UTILIZATION_MAX_lrc_tracker) \
	  --top lrc_scrub $(call results,lrc_scrub) $(call final_results,lrc_scrub)

# copies of the base with one change each must fail: a lane pin moved by one
# track, the lane's die grown, a lane moved at the top, the lane under a lower
# limit and a missing final database
REVISION_WORK = $(CHECK_WORK)/revision
bad_final = mkdir -p $(REVISION_WORK)/$(1) && \
  ln -sf $(abspath $(call results,$(2)))/3_place.odb $(REVISION_WORK)/$(1)/3_place.odb && \
  openroad -python -exit tests/cases/revision_bad_final.py --odb $(call results,$(2))/6_final.odb \
    --out $(REVISION_WORK)/$(1)/6_final.odb $(3) > $(REVISION_WORK)/$(1).make.log
revision_fails = ! openroad -python -exit scripts/check_revision.py $(1) > $(REVISION_WORK)/$(2).log && \
  grep '$(3)' $(REVISION_WORK)/$(2).log

check-revision-test:
	mkdir -p $(REVISION_WORK)
	$(call bad_final,pin_moved,lrc_lane,--move-pin 'cand_coef[0]' 0.048 0)
	$(call revision_fails,--partition lrc_lane $(call results,lrc_lane) $(REVISION_WORK)/pin_moved 56,pin_moved,^FAIL  lrc_lane pin cand_coef\[0\] at )
	$(call bad_final,die_grown,lrc_lane,--grow-die 0.216 0.270)
	$(call revision_fails,--partition lrc_lane $(call results,lrc_lane) $(REVISION_WORK)/die_grown 56,die_grown,^FAIL  lrc_lane die )
	$(call bad_final,place_moved,lrc_scrub,--move-inst u_lane1 0.432 0)
	$(call revision_fails,--top lrc_scrub $(call results,lrc_scrub) $(REVISION_WORK)/place_moved,place_moved,^FAIL  lrc_scrub partition u_lane1 )
	$(call revision_fails,--partition lrc_lane $(call results,lrc_lane) $(call results,lrc_lane) 50,over_limit,^FAIL  lrc_lane utilization )
	$(call revision_fails,--partition lrc_lane $(call results,lrc_lane) $(REVISION_WORK)/no_such 56,missing,^FAIL  lrc_lane final database .* does not exist)

# flat timing across the hierarchy from every level's final netlist and
# parasitics, one session a corner and a mode
FLAT_WORK := $(CHECK_WORK)/flat$(if $(filter final,$(REVISION)),_final)
print_libs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) print-$(2) \
  | sed 's/^[A-Z_]*: //'
flat_args = --netlist $(call results,lrc_scrub)/6_final.v --spef $(call results,lrc_scrub)/6_final.spef \
  --block lrc_lane $(call results,lrc_lane)/6_final.v $(call results,lrc_lane)/6_final.spef \
  --block lrc_tracker $(call results,lrc_tracker)/6_final.v $(call results,lrc_tracker)/6_final.spef \
  --shift-sdc constraints/lrc_scrub.shift.sdc \
  --slow-libs $(FLAT_WORK)/slow_libs.txt --fast-libs $(FLAT_WORK)/fast_libs.txt

.PHONY: flat-libs flat-timing flat-timing-test

flat-libs:
	mkdir -p $(FLAT_WORK)
	{ $(call print_libs,lrc_lane,SLOW_LIB_FILES); $(call print_libs,lrc_tracker,SLOW_LIB_FILES); } \
	  | tr ' ' '\n' | grep . | sort -u > $(FLAT_WORK)/slow_libs.txt
	{ $(call print_libs,lrc_lane,FAST_LIB_FILES); $(call print_libs,lrc_tracker,FAST_LIB_FILES); } \
	  | tr ' ' '\n' | grep . | sort -u > $(FLAT_WORK)/fast_libs.txt

flat-timing: flat-libs
	python3 scripts/flat_timing.py $(flat_args) --func-sdc constraints/lrc_scrub.func.sdc \
	  --work $(FLAT_WORK)/run > $(FLAT_WORK)/flat_timing.txt; \
	  status=$$?; cat $(FLAT_WORK)/flat_timing.txt; exit $$status

# a clock of 600 ps, which no level is built for, must fail on setup, and the
# stitching of the parasitics must fail on a line that it does not parse
flat-timing-test: flat-libs
	sed 's/-period 943/-period 600/' constraints/lrc_scrub.func.sdc > $(FLAT_WORK)/func_600ps.sdc
	! python3 scripts/flat_timing.py $(flat_args) --func-sdc $(FLAT_WORK)/func_600ps.sdc \
	  --work $(FLAT_WORK)/test > $(FLAT_WORK)/flat_timing_test.txt
	grep -q '^FAIL  slow func  setup' $(FLAT_WORK)/flat_timing_test.txt
	{ cat $(call results,lrc_tracker)/6_final.spef; echo 'not a parasitics line'; } \
	  > $(FLAT_WORK)/bad_tracker.spef
	! python3 scripts/spef_stitch.py --top $(call results,lrc_scrub)/6_final.spef \
	  --block lrc_tracker $(FLAT_WORK)/bad_tracker.spef --out $(FLAT_WORK)/bad_stitched.spef \
	  2> $(FLAT_WORK)/spef_stitch_test.txt
	grep -q 'line outside a net' $(FLAT_WORK)/spef_stitch_test.txt
	rm -f $(FLAT_WORK)/bad_tracker.spef $(FLAT_WORK)/bad_stitched.spef

# flat static IR drop: every level's cells and supply grid in the top's
# database, fed only at the controller's points
FLAT_IR_WORK := build/flat_ir$(if $(filter final,$(REVISION)),_final)
flat_ir = FLAT_IR_REVISION=$(REVISION) timeout 1h openroad -no_init -threads 2 -exit scripts/flat_ir.tcl

.PHONY: flat-ir flat-ir-test

flat-ir:
	mkdir -p $(FLAT_IR_WORK)
	FLAT_IR_WORK=$(FLAT_IR_WORK) $(flat_ir) > $(FLAT_IR_WORK)/run.log 2>&1; \
	  status=$$?; grep '^FLAT_IR' $(FLAT_IR_WORK)/run.log; \
	  test $$status -eq 0 && grep -qx 'FLAT_IR PASS' $(FLAT_IR_WORK)/run.log

# without the top's M8 to M9 vias no cell reaches a feed point, which must fail
flat-ir-test:
	mkdir -p $(FLAT_IR_WORK)/test
	! FLAT_IR_WORK=$(FLAT_IR_WORK)/test FLAT_IR_BREAK=m9_vias $(flat_ir) \
	  > $(FLAT_IR_WORK)/test/run.log 2>&1
	grep -q '^FLAT_IR ERROR VDD grid not connected' $(FLAT_IR_WORK)/test/run.log

# The final revision is the base's sources with the patches in eco/ applied,
# in order, to a copy. Its description files name the copy's paths. The copy
# is made in a folder of its own and a file of FINAL_SRC is written only when
# its content changes, so that a sign-off report stays later than the RTL
# that it read when the copy is made again from the same sources.
FINAL_SRC := build/final/src
FINAL_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: final-src
final-src:
	mkdir -p $(FINAL_SRC)
	copy=$$(mktemp -d $(dir $(FINAL_SRC))src-copy.XXXXXX) && \
	  cp -r rtl sim tb tests model designs design.json $$copy/ && \
	  for patch in $(FINAL_PATCHES); do patch -s -p1 -d $$copy < $$patch || exit 1; done && \
	  (cd $$copy && for file in design.json designs/*.json; do \
	    sed -i 's#"\(rtl\|tb\|sim\|tests\)/#"$(FINAL_SRC)/\1/#' $$file; done) && \
	  rsync -rc --delete $$copy/ $(FINAL_SRC)/ && rm -rf $$copy

# The final revision's layout flows read its RTL from a folder of their own,
# where a file is written only when its content changes, so that a new copy
# of the sources builds again only the stages that the change reaches.
# The copy is made in a folder of its own, so that flows of two levels may
# start side by side.
FINAL_RTL := build/final/rtl
FINAL_RTL_STAMP := build/final/rtl.stamp

.PHONY: final-rtl
final-rtl: $(FINAL_RTL_STAMP)

$(FINAL_RTL_STAMP): $(FINAL_PATCHES) $(wildcard rtl/*.sv)
	mkdir -p $(FINAL_RTL)
	copy=$$(mktemp -d build/final/copy.XXXXXX) && \
	  cp -r rtl sim tb tests model designs design.json $$copy/ && \
	  for patch in $(FINAL_PATCHES); do patch -s -p1 -d $$copy < $$patch || exit 1; done && \
	  rsync -rc --delete $$copy/rtl/ $(FINAL_RTL)/ && rm -rf $$copy
	touch $@

ifeq ($(REVISION),final)
$(foreach stage,synth floorplan place,$(addprefix $(stage)-,$(LEVELS))): final-rtl
endif

# every level of both revisions from a clean checkout to GDS and hand-off
# views, the sign-off command on each, and the own checks
.PHONY: signoff
signoff:
	bash scripts/signoff_all.sh
