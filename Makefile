SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := place

NUM_CORES ?= 8
FILES_F ?= rtl/files.f
SDC ?= constraints/vqm_func.sdc

export FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
export BUILD := $(CURDIR)/build/flow
export MACROS := fakeram7_256x256 fakeram7_256x32 fakeregfile_128x64 fakeram7_64x256
export SDC_FILE := $(abspath $(SDC))

OPENROAD := openroad -no_init -exit -threads $(NUM_CORES)
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(BUILD)/orfs \
	FILES_F=$(FILES_F) SDC=$(SDC_FILE) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

rtl_files = $(FILES_F) $(shell grep -v '^\s*\(#\|$$\)' $(FILES_F) 2>/dev/null)

# A stage runs only when the hash of its input files, thread count, SDC
# and file list differs from the one in its stamp. The arguments are the
# stage, its input files, its command and any other setting that its
# result depends on.
define stage
	@mkdir -p $(BUILD)/logs
	@key=$$( { echo "$(NUM_CORES) $(SDC) $(FILES_F)$(if $(4), $(4))"; cat $(2); } | sha256sum | cut -c1-16 ); \
	if [ -f $(BUILD)/$(1).stamp ] && [ "$$(cat $(BUILD)/$(1).stamp)" = "$$key" ]; then \
		echo "$(1): inputs unchanged, skipped"; \
	else \
		rm -f $(BUILD)/$(1).stamp; \
		echo "$(1): running, log in build/flow/logs/$(1).log"; \
		( $(3) ) > $(BUILD)/logs/$(1).log 2>&1 || { tail -n 30 $(BUILD)/logs/$(1).log; exit 1; }; \
		echo $$key > $(BUILD)/$(1).stamp; \
		echo "$(1): done in $$SECONDS s"; \
	fi
endef

.PHONY: synth floorplan global-place place ci-place picture clean-flow

# synthesis
# Only the netlist is built. The constraints reach synthesis through the
# clock period in flow/config.mk alone, so an SDC edit does not start it.
orfs_results := $(BUILD)/orfs/results/asap7/vqm/base
synth_run = rm -rf $(BUILD)/orfs && $(ORFS) $(orfs_results)/1_2_yosys.v && \
	cp $(orfs_results)/1_2_yosys.v $(BUILD)/1_synth.v

synth:
	$(call stage,1_synth,$(rtl_files) flow/config.mk flow/synth_keep.tcl,$(synth_run))
	@awk '/=== design hierarchy ===/ {found = 1} found && $$3 == "vqm" {print "synthesized cells", $$1, "area", $$2, "um2"; exit}' \
		$(BUILD)/orfs/reports/asap7/vqm/base/synth_stat.txt

# floorplan, scan flops and power grid
floorplan: synth
	$(call stage,2_floorplan,$(BUILD)/1_synth.stamp flow/setup.tcl flow/floorplan.tcl,$(OPENROAD) flow/floorplan.tcl)
	$(call stage,2_scan,$(BUILD)/2_floorplan.stamp flow/setup.tcl flow/scan_swap.tcl,$(OPENROAD) flow/scan_swap.tcl)
	$(call stage,2_pdn,$(BUILD)/2_scan.stamp flow/setup.tcl flow/pdn.tcl,$(OPENROAD) flow/pdn.tcl)

# placement
global-place: floorplan
	$(call stage,3_gpl,$(BUILD)/2_pdn.stamp $(SDC) flow/setup.tcl flow/global_place.tcl flow/scan_stitch.tcl,$(OPENROAD) flow/global_place.tcl)

place: global-place
	$(call stage,3_place,$(BUILD)/3_gpl.stamp $(SDC) flow/setup.tcl flow/place.tcl flow/fanout.tcl flow/slvt_swap.tcl,$(OPENROAD) flow/place.tcl)

# clock tree and repair
.PHONY: cts global-route grt-repair route eco final gds views layout-picture

cts: place
	$(call stage,4_tree,$(BUILD)/3_place.stamp $(SDC) flow/setup.tcl flow/cts.tcl,$(OPENROAD) flow/cts.tcl)
	$(call stage,4_cts,$(BUILD)/4_tree.stamp $(SDC) flow/setup.tcl flow/cts_repair.tcl,$(OPENROAD) flow/cts_repair.tcl)

# routing
# share of each routing layer held back from the global route
# With a quarter held back the trial route of run p64-4 overflowed by
# 11,623, and with 0.35, 0.30 and 0.20 on M2 to M4 run p64-6's kept its
# overflow through 30 congestion iterations; a tenth routes.
GRT_ADJUSTMENT ?= 0.10
export GRT_ADJUSTMENT

global-route: cts
	$(call stage,5_grt,$(BUILD)/4_cts.stamp $(SDC) flow/setup.tcl flow/global_route.tcl,rm -f $(BUILD)/reports/congestion*.rpt $(BUILD)/reports/grt_overflow.txt && $(OPENROAD) flow/global_route.tcl,adjustment $(GRT_ADJUSTMENT))

# Detailed routing is most of the run and has the machine to itself. Its
# first passes over the whole block take most of an hour each, so it runs
# in chunks of ROUTE_CHUNK passes, each stored with the stage's key: a
# route stopped with its session goes on from its last chunk at the next
# `make route`. It ends with no marker left or after ROUTE_PASSES passes.
# Two passes a chunk: pin access and the first pass took 93 minutes in
# p64-28 and the second was on course for about 90, behind three hours of
# earlier stages in the same session.
ROUTE_CORES ?= 14
ROUTE_CHUNK ?= 2
ROUTE_PASSES ?= 64
export ROUTE_CHUNK ROUTE_PASSES
route_run = while :; do \
	ROUTE_KEY=$$key openroad -no_init -exit -threads $(ROUTE_CORES) flow/detail_route.tcl || exit 1; \
	[ -f $(BUILD)/5_route_partial.txt ] || break; \
	done

# fill, and hold as the global route leaves it
grt-repair: global-route
	$(call stage,5_repair,$(BUILD)/5_grt.stamp $(SDC) flow/setup.tcl flow/grt_repair.tcl,$(OPENROAD) flow/grt_repair.tcl)

route: grt-repair
	$(call stage,5_route,$(BUILD)/5_repair.stamp flow/setup.tcl flow/detail_route.tcl,$(route_run),route threads $(ROUTE_CORES) passes $(ROUTE_PASSES) chunk $(ROUTE_CHUNK))

# ECO on the routed database: its wires are extracted in a stage of their
# own, and on that SPEF the design rules are repaired at the slow
# corner, hold at the fast one in func, shift and capture mode, and setup
# at the slow corner by threshold swaps alone, a session each. The changed
# nets are then routed among the stored wires; a swapped cell keeps its
# wires.
# The test modes read the platform through flow/icg_liberty.sh, whose clock
# gates pass the clock while test_mode holds their test enable high.
ECO_BUFFER_PERCENT ?= 3
ECO_KEEP_WIRES ?= 1
ECO_ROUTE_PASSES ?= 64
export ECO_ROUTE_PASSES
ECO_ROUTE_CORES ?= $(ROUTE_CORES)
export ECO_BUFFER_PERCENT ECO_KEEP_WIRES
test_mode_env = FLOW_HOME=$(BUILD)/test_platform SDC_FILE=$(abspath constraints/vqm_shift.sdc)
eco_run = rm -f $(BUILD)/eco_changed.txt && \
	flow/icg_liberty.sh $(BUILD)/test_platform && \
	ECO_MODE=design ECO_IN=5_route ECO_OUT=5_eco_design $(OPENROAD) flow/eco.tcl && \
	ECO_MODE=func ECO_IN=5_eco_design ECO_OUT=5_eco_func $(OPENROAD) flow/eco.tcl && \
	ECO_MODE=shift $(test_mode_env) ECO_IN=5_eco_func ECO_OUT=5_eco_shift $(OPENROAD) flow/eco.tcl && \
	ECO_MODE=capture SCAN_ENABLE=free $(test_mode_env) ECO_IN=5_eco_shift ECO_OUT=5_eco_hold $(OPENROAD) flow/eco.tcl && \
	ECO_MODE=setup ECO_IN=5_eco_hold ECO_OUT=5_eco_setup $(OPENROAD) flow/eco.tcl && \
	ECO_IN=5_eco_setup openroad -no_init -exit -threads $(ECO_ROUTE_CORES) flow/eco_route.tcl

eco: route
	$(call stage,5_extract,$(BUILD)/5_route.stamp flow/setup.tcl flow/extract.tcl,EXTRACT_DB=5_route $(OPENROAD) flow/extract.tcl)
	$(call stage,5_eco,$(BUILD)/5_extract.stamp $(SDC) constraints/vqm_shift.sdc flow/setup.tcl flow/icg_liberty.sh flow/eco.tcl flow/eco_route.tcl,$(eco_run),route threads $(ECO_ROUTE_CORES) passes $(ECO_ROUTE_PASSES) buffers $(ECO_BUFFER_PERCENT) keep $(ECO_KEEP_WIRES))

# final database, netlist, abstract and parasitics
final: eco
	$(call stage,6_final,$(BUILD)/5_eco.stamp flow/setup.tcl flow/finish.tcl,$(OPENROAD) flow/finish.tcl)

# The cells' layouts and the macros' come from the kit. The macros have no
# layout there and stay empty cells, which the merge allows by name.
gds_files := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
	$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds
gds_run = mkdir -p $(BUILD)/klayout && \
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--output $(BUILD)/klayout/vqm.lyt \
		--lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
			$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
			$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
			$(foreach m,$(MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(m).lef) \
		--reference-dir $(BUILD) && \
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=vqm -rd in_def=$(BUILD)/6_final.def \
		-rd in_files="$(gds_files)" -rd seal_file="" \
		-rd out_file=$(BUILD)/6_final.gds -rd tech_file=$(BUILD)/klayout/vqm.lyt \
		-rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py

gds: final
	$(call stage,6_gds,$(BUILD)/6_final.stamp,$(gds_run))

# the routed layout as a picture, M3 to M7
layout-picture: gds
	$(PYTHON_EXE) flow/layout_picture.py $(BUILD)/6_final.gds $(BUILD)/6_final.png

# where the detailed router left its markers, per 5 um tile
.PHONY: marker-map
marker-map: route picture
	$(PYTHON_EXE) flow/marker_map.py $(BUILD)/3_place.boxes $(BUILD)/reports/route_drc.rpt $(BUILD)/5_route_markers.png

# how full each layer of the repaired global route is, as a table and as
# maps of the core and of the north band
.PHONY: usage-map
usage-map: grt-repair
	USAGE_DB=5_repair openroad -no_init -exit -threads $(NUM_CORES) -python flow/usage_map.py
	$(PYTHON_EXE) flow/usage_picture.py $(BUILD)/5_repair_usage.npz $(BUILD)/5_repair_usage.png $(BUILD)/5_repair_usage_north.png

# hand-off views
# They are written to build/views from VIEW_DB, the final database unless
# named. VIEW_PARASITICS=placement times a database that has no route on
# placement estimates and writes no SPEF, to try the scripts before a
# final database exists.
VIEW_DB ?= 6_final
VIEW_PARASITICS ?= extracted
export VIEWS := $(CURDIR)/build/views
export VIEW_DB VIEW_PARASITICS
view_db := $(BUILD)/$(VIEW_DB).stamp
view_setting := view $(VIEW_DB) $(VIEW_PARASITICS)
view_session := flow/setup.tcl flow/view_parasitics.tcl
spef_run = $(if $(filter placement,$(VIEW_PARASITICS)),rm -f $(VIEWS)/vqm_SS.spef $(VIEWS)/vqm_FF.spef,$(OPENROAD) flow/spef_view.tcl)
# The test modes read the platform through flow/icg_liberty.sh, as the ECO
# and sign-off do, or every register behind a dividing gate goes untimed.
test_views_run = flow/icg_liberty.sh $(BUILD)/test_platform && \
	VIEW_MODE=func $(OPENROAD) flow/sdc_view.tcl && \
	for mode in shift capture; do VIEW_MODE=$$mode FLOW_HOME=$(BUILD)/test_platform $(OPENROAD) flow/sdc_view.tcl || exit 1; done
# The cross-ratio pairs are timed in a session for each corner, and the
# report puts the two together.
skew_run = VIEW_CORNER=slow $(OPENROAD) flow/cross_ratio_view.tcl && \
	VIEW_CORNER=fast $(OPENROAD) flow/cross_ratio_view.tcl && \
	$(OPENROAD) flow/cross_ratio_report.tcl

views: final gds
	@$(MAKE) --no-print-directory view-files

# no prerequisite, so that the views can be built from an earlier database
view-files:
	@mkdir -p $(VIEWS)
	$(call stage,6_view_gds,$(BUILD)/$(VIEW_DB).gds,cp $(BUILD)/$(VIEW_DB).gds $(VIEWS)/vqm.gds,$(view_setting))
	$(call stage,6_view_netlist,$(view_db) flow/setup.tcl flow/netlist_view.tcl,$(OPENROAD) flow/netlist_view.tcl,$(view_setting))
	$(call stage,6_view_lef,$(view_db) flow/setup.tcl flow/lef_view.tcl,$(OPENROAD) flow/lef_view.tcl,$(view_setting))
	$(call stage,6_view_spef,$(view_db) flow/setup.tcl flow/spef_view.tcl,$(spef_run),$(view_setting))
	$(call stage,6_view_sdc,$(BUILD)/6_view_spef.stamp constraints/vqm_func.sdc constraints/vqm_shift.sdc $(view_session) flow/sdc_view.tcl flow/icg_liberty.sh,\
		$(test_views_run),$(view_setting))
	$(call stage,6_view_slow,$(BUILD)/6_view_sdc.stamp $(view_session) flow/timing_view.tcl,VIEW_CORNER=slow $(OPENROAD) flow/timing_view.tcl,$(view_setting))
	$(call stage,6_view_fast,$(BUILD)/6_view_sdc.stamp $(view_session) flow/timing_view.tcl,VIEW_CORNER=fast $(OPENROAD) flow/timing_view.tcl,$(view_setting))
	$(call stage,6_view_skew,$(BUILD)/6_view_spef.stamp constraints/vqm_func.sdc $(view_session) flow/cross_ratio_view.tcl flow/cross_ratio_report.tcl,\
		$(skew_run),$(view_setting))

# Each view read once by the tool that uses it: the abstract and the
# physical netlist by OpenROAD against the database, the GDS by KLayout,
# the logical netlist with its parasitics and each mode's SDC by OpenSTA,
# and the Liberty model by OpenSTA against the netlist's port slacks,
# within MODEL_TOLERANCE ps.
MODEL_TOLERANCE ?= 1
export MODEL_TOLERANCE
.PHONY: view-files views-read
views-read:
	@mkdir -p $(VIEWS)/checks
	@status=0; \
	openroad -no_init -exit -threads 1 flow/read_lef.tcl > $(VIEWS)/checks/lef.log 2>&1 || status=1; \
	grep -E '^(abstract|routing|PASS|FAIL)' $(VIEWS)/checks/lef.log || true; \
	openroad -no_init -exit -threads 1 flow/read_physical.tcl > $(VIEWS)/checks/physical.log 2>&1 || status=1; \
	grep -E '^(/|PASS|FAIL)' $(VIEWS)/checks/physical.log || true; \
	klayout -b -r flow/read_gds.py -rd gds=$(VIEWS)/vqm.gds -rd lef=$(VIEWS)/vqm.lef -rd netlist=$(VIEWS)/vqm_physical.v \
		> $(VIEWS)/checks/gds.log 2>&1 || status=1; \
	grep -E '^(top|PASS|FAIL)' $(VIEWS)/checks/gds.log || true; \
	flow/icg_liberty.sh $(BUILD)/test_platform || status=1; \
	for mode in func shift capture; do \
		platform=$(BUILD)/test_platform; [ $$mode = func ] && platform=$(FLOW_HOME); \
		FLOW_HOME=$$platform VIEW_MODE=$$mode sta -no_init -exit flow/read_views.tcl > $(VIEWS)/checks/sdc_$$mode.log 2>&1 || status=1; \
		grep -E '^(Found|constraints|Warning|worst|tns|Error)' $(VIEWS)/checks/sdc_$$mode.log || true; \
	done; \
	for corner in slow fast; do \
		for side in block model; do \
			VIEW_CORNER=$$corner MODEL_SIDE=$$side sta -no_init -exit flow/model_check.tcl \
				> $(VIEWS)/checks/model_$${side}_$$corner.log 2>&1 || status=1; \
		done; \
		VIEW_CORNER=$$corner MODEL_SIDE=compare sta -no_init -exit flow/model_check.tcl > $(VIEWS)/checks/model_$$corner.log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL|  )' $(VIEWS)/checks/model_$$corner.log || true; \
	done; \
	exit $$status

# the checks run every time, whatever the stamps say
ci-place: global-place
	$(OPENROAD) flow/checks.tcl 2>&1 | tee $(BUILD)/logs/ci_checks.log

picture: place
	$(OPENROAD) flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1
	$(PYTHON_EXE) flow/picture.py $(BUILD)/3_place.boxes $(BUILD)/3_place.png

# failing setup endpoints of one database, grouped by register array or
# macro pin bus; TIMING_NO_WIRE=1 times it without wire parasitics
.PHONY: timing-families
TIMING_DB ?= 3_place
TIMING_NO_WIRE ?= 0
timing_tag = $(TIMING_DB)$(if $(filter 1,$(TIMING_NO_WIRE)),_nowire)
timing-families:
	TIMING_DB=$(TIMING_DB) TIMING_NO_WIRE=$(TIMING_NO_WIRE) $(OPENROAD) flow/timing_families.tcl \
		> $(BUILD)/logs/$(timing_tag)_endpoints.log 2>&1
	$(PYTHON_EXE) flow/timing_families.py $(BUILD)/reports/$(timing_tag)_endpoints.txt

# setup margin without wire parasitics against a quarter of each path's
# window, before a netlist is placed; fails when a path keeps less
.PHONY: timing-gate
timing-gate:
	TIMING_DB=$(TIMING_DB) $(OPENROAD) flow/timing_gate.tcl > $(BUILD)/logs/$(TIMING_DB)_gate.log 2>&1 || \
		{ tail -n 3 $(BUILD)/logs/$(TIMING_DB)_gate.log; $(PYTHON_EXE) flow/timing_families.py $(BUILD)/reports/$(TIMING_DB)_gate.txt 40 gate; exit 1; }
	@tail -n 1 $(BUILD)/logs/$(TIMING_DB)_gate.log

# setup of a tree database on placement and on global-route parasitics,
# in one session, without the global-route stage's repairs
.PHONY: grt-timing
GRT_DB ?= 4_cts
grt-timing:
	GRT_DB=$(GRT_DB) $(OPENROAD) flow/grt_timing.tcl > $(BUILD)/logs/$(GRT_DB)_grt_timing.log 2>&1
	$(PYTHON_EXE) flow/timing_families.py $(BUILD)/reports/$(GRT_DB)_grt_placement_endpoints.txt 20
	$(PYTHON_EXE) flow/timing_families.py $(BUILD)/reports/$(GRT_DB)_grt_route_endpoints.txt 20

clean-flow:
	rm -rf $(BUILD)

# simulation
.PHONY: sim sim-more model

sim:
	bash tb/run.sh

# sign-off's design check allows twelve runs in design.json, so these run
# here only. The seeds once failed the staged-bundle check of the random
# run, and the two counter cases also run inside directed_3 and directed_5.
# chase_cases (six targets) and line_rate (egress below 288 Gb/s) are
# listed misses (runs/directed_cases.rst, runs/egress_short_table.rst).
MORE_RUNS = "+test=random +seed=7" "+test=random +seed=12" "+test=random +seed=36" "+test=random +seed=52" \
  "+test=byte_count_limit" "+test=staged_count_limit" \
  "+test=chase_cases" "+test=dram_cases" "+test=enqueue_cases" "+test=descriptor_cases" \
  "+test=release_time_zero" \
  "+test=release_time_low +release_time=0" "+test=release_time_low +release_time=1" \
  "+test=release_time_low +release_time=2" "+test=release_time_low +release_time=94" \
  "+test=release_time_low +release_time=1024" "+test=hbm_write_rate" "+test=line_rate" "+test=reset_at_departure" \
  "+test=grant_after_last_read" "+test=div_sync_departure" "+test=div_sync_eviction" \
  "+test=div_sync_bundle_write"

sim-more:
	bash tb/run.sh $(MORE_RUNS)

# proofs
# the eviction engine's held cell write, unbounded, with div_sync free
.PHONY: formal

formal:
	mkdir -p build/formal
	cd formal && sby -f --prefix $(CURDIR)/build/formal/evict_hold evict_hold.sby

# models
model:
	bash model/murphi/run.sh

# continuous integration
SIGNOFF_CORES ?= 8
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-layout check-files ci-signoff ci-early check-floorplan check-floorplan-faults

check-files:
	python3 scripts/check_files.py

ci-signoff: check-files
	signoff run signoff/vqm.toml -j $(SIGNOFF_CORES) --only $(CI_CHECKS) --out build/signoff-ci

ci-early: global-place
	signoff run signoff/vqm.toml -j $(SIGNOFF_CORES) --early $(BUILD)/3_gpl.odb --out build/signoff-early

# no prerequisite, so that the sign-off faults can run it on a planted copy
check-floorplan:
	PLACED_DB=$(BUILD)/3_gpl.odb openroad -no_init -exit -threads 4 scripts/check_floorplan.tcl

check-floorplan-faults:
	tests/check_floorplan_faults.sh

# The sign-off checks and the layout half run side by side, and the
# layout half runs its steps in order.
ci: ci-signoff ci-layout formal

ci-layout: ci-place
	$(MAKE) --no-print-directory ci-early
	$(MAKE) --no-print-directory check-floorplan

# sign-off
# The command and the project's own scripts both run, and the target fails
# if either does. SIGNOFF_ARGS=--record renews runs/signoff.csv.
.PHONY: signoff

signoff: gds views
	@status=0; \
	signoff run signoff/vqm.toml -j $(SIGNOFF_CORES) --out build/signoff $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# own sign-off scripts
# The targets have no prerequisites, so that the sign-off faults can run
# them on a planted copy. own-checks runs every script and fails if one does.
FINAL_DB ?= build/flow/6_final.odb
NETLIST ?= build/flow/6_final.v

.PHONY: own-checks scan-shift-sim four-state-sim slvt-share clock-report

scan-shift-sim:
	NETLIST=$(NETLIST) scripts/scan_shift_sim

four-state-sim:
	FILES_F=$(FILES_F) scripts/four_state_sim

slvt-share:
	FINAL_DB=$(FINAL_DB) openroad -no_init -exit -threads 4 scripts/slvt_share.tcl

clock-report:
	FINAL_DB=$(FINAL_DB) openroad -no_init -exit -threads 4 scripts/clock_report.tcl

own-checks:
	@failed=""; \
	for target in scan-shift-sim four-state-sim slvt-share clock-report; do \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi
