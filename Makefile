SHELL := bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
BUILD     ?= build/tsu
NUM_CORES := 4
export NUM_CORES
export TSU_BUILD = $(BUILD)

OPENROAD = openroad -threads $(NUM_CORES) -no_init -exit
PYTHON   = python3
LOGS     = $(BUILD)/logs

.PHONY: test synth floorplan pdn global-place place cts global-route route route-repair close final gds ci-flow check-floorplan check-cells insertion-delay scan-shift picture hold-study

# INPUT STAMPS
# Each stage depends on a stamp of its inputs' content, so a fresh checkout with new file dates rebuilds nothing.
STAMPS = $(BUILD)/stamps

define stamp
$(STAMPS)/$(1).sha: FORCE
	@scripts/stamp.sh $$@ $(2)
endef

# Synthesis takes the clock period from flow/config.mk, not from the constraints, which every later stage reads.
$(eval $(call stamp,synth,$(sort $(wildcard rtl/*.sv)) flow/config.mk flow/synth.tcl))
$(eval $(call stamp,floorplan,flow/setup.tcl flow/floorplan.tcl flow/clock_gates.tcl flow/pins.tcl))
$(eval $(call stamp,pdn,flow/pdn.tcl))
$(eval $(call stamp,global_place,flow/global_place.tcl flow/scan_swap.tcl flow/pins.tcl flow/report.tcl constraints/tsu.sdc))
$(eval $(call stamp,place,flow/place.tcl flow/scan_stitch.tcl flow/report.tcl constraints/tsu.sdc))
$(eval $(call stamp,cts,flow/cts.tcl flow/clock_cells.tcl flow/report.tcl constraints/tsu.sdc))
$(eval $(call stamp,global_route,flow/global_route.tcl flow/shift_hold.tcl flow/routing_layers.tcl flow/clock_cells.tcl flow/report.tcl constraints/tsu.sdc))
$(eval $(call stamp,global_route_report,flow/global_route_report.tcl flow/routing_layers.tcl flow/clock_cells.tcl flow/report.tcl constraints/tsu.sdc))
$(eval $(call stamp,route,flow/detail_route.tcl))
$(eval $(call stamp,route_repair,flow/route_extract.tcl flow/route_repair.tcl flow/clock_leaf_split.tcl flow/spef_filter.tcl flow/shift_hold.tcl flow/scan_out_gate.tcl flow/route_incremental.tcl flow/port_skew.tcl flow/routing_layers.tcl flow/clock_cells.tcl flow/extract.tcl flow/report.tcl constraints/tsu.sdc))
$(eval $(call stamp,route_repair_route,flow/route_repair_route.tcl flow/routing_layers.tcl))
$(eval $(call stamp,close,flow/close_extract.tcl flow/close_repair.tcl flow/shift_hold.tcl flow/routing_layers.tcl flow/clock_cells.tcl flow/extract.tcl flow/report.tcl constraints/tsu.sdc))
$(eval $(call stamp,close_route,flow/close_route.tcl flow/route_incremental.tcl flow/routing_layers.tcl))
$(eval $(call stamp,final,flow/final.tcl flow/clock_cells.tcl flow/extract.tcl flow/report.tcl constraints/tsu.sdc))

.PHONY: FORCE
FORCE:

include eco/kit.mk

# SYNTHESIS
# The platform bars sub-1x drive cells, scan flops and clock gates. We keep the first bar, free the
# others, and add DFFHQx4, which has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*
ORFS_WORK = $(abspath $(BUILD))/orfs
ORFS_NETLIST = $(ORFS_WORK)/results/asap7/tsu/base/1_2_yosys.v
ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk TSU_ROOT=$(CURDIR) \
	WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

synth: $(BUILD)/synth/tsu.v

$(BUILD)/synth/tsu.v: $(STAMPS)/synth.sha
	rm -f $(ORFS_NETLIST)
	$(ORFS) $(ORFS_NETLIST)
	mkdir -p $(dir $@)
	cp $(ORFS_NETLIST) $@
	cp $(ORFS_WORK)/reports/asap7/tsu/base/synth_stat.txt $(BUILD)/synth/stat.txt

# PHYSICAL STAGES
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
global-place: $(BUILD)/place_global.odb
place: $(BUILD)/placed.odb
cts: $(BUILD)/cts.odb
global-route: $(BUILD)/grt.odb $(BUILD)/reports/routed_global.txt
route: $(BUILD)/route.odb
route-repair: $(BUILD)/route_repaired.odb
close: $(BUILD)/route_closed.odb
final: $(BUILD)/final/tsu.odb
gds: $(BUILD)/final/tsu.gds

$(BUILD)/floorplan.odb: $(BUILD)/synth/tsu.v $(STAMPS)/floorplan.sha
	mkdir -p $(LOGS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log

$(BUILD)/pdn.odb: $(BUILD)/floorplan.odb $(STAMPS)/pdn.sha
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/pdn.log

$(BUILD)/place_global.odb: $(BUILD)/pdn.odb $(STAMPS)/global_place.sha
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/global_place.log

$(BUILD)/placed.odb: $(BUILD)/place_global.odb $(STAMPS)/place.sha
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/place.log

$(BUILD)/cts.odb: $(BUILD)/placed.odb $(STAMPS)/cts.sha
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/cts.log

$(BUILD)/grt.odb: $(BUILD)/cts.odb $(STAMPS)/global_route.sha
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOGS)/global_route.log

# The stage's report, in a session of its own. The detailed route waits for it but is not redone when only it changes.
$(BUILD)/reports/routed_global.txt: $(BUILD)/grt.odb $(STAMPS)/global_route_report.sha
	$(OPENROAD) flow/global_route_report.tcl 2>&1 | tee $(LOGS)/global_route_report.log

# Detailed routing takes most of the run and runs alone, so it gets 14 threads. Each of its passes over the die spends
# most of its time setting up each region's costs from the power grid, the pins and the kept wires, and that scales
# with the threads: on route_repaired.odb of r15, a pass reached 20% of the die in 4 min 47 s on 14 threads against
# 8 min 30 s on 8, for 35.3 GB against 33.2 GB. The router's memory follows the die, not the threads.
ROUTE_CORES := 14
$(BUILD)/route.odb: $(BUILD)/grt.odb $(STAMPS)/route.sha | $(BUILD)/reports/routed_global.txt
	openroad -threads $(ROUTE_CORES) -no_init -exit flow/detail_route.tcl 2>&1 | tee $(LOGS)/detail_route.log

# The routed database is extracted in a session of its own. Any setup, hold or electrical miss left is then repaired on
# those parasitics, and the repaired placement is routed again in detail along its global routes, every net anew
# (flow/route_repair_route.tcl).
$(BUILD)/route_repair_placed.odb: $(BUILD)/route.odb $(STAMPS)/route_repair.sha
	$(OPENROAD) flow/route_extract.tcl 2>&1 | tee $(LOGS)/route_extract.log
	$(OPENROAD) flow/route_repair.tcl 2>&1 | tee $(LOGS)/route_repair.log

$(BUILD)/route_repaired.odb: $(BUILD)/route_repair_placed.odb $(STAMPS)/route_repair_route.sha
	openroad -threads $(ROUTE_CORES) -no_init -exit flow/route_repair_route.tcl 2>&1 | tee $(LOGS)/route_repair_route.log

# CLOSING ROUND
# The routed repair is extracted in a session of its own, and hold, setup and the electrical limits are repaired once
# more on those parasitics; the few nets changed are then routed incrementally beside the kept wires, on the routing
# stages' threads (flow/close_repair.tcl).
$(BUILD)/close_placed.odb: $(BUILD)/route_repaired.odb $(STAMPS)/close.sha
	$(OPENROAD) flow/close_extract.tcl 2>&1 | tee $(LOGS)/close_extract.log
	$(OPENROAD) flow/close_repair.tcl 2>&1 | tee $(LOGS)/close_repair.log

$(BUILD)/route_closed.odb: $(BUILD)/close_placed.odb $(STAMPS)/close_route.sha
	openroad -threads $(ROUTE_CORES) -no_init -exit flow/close_route.tcl 2>&1 | tee $(LOGS)/close_route.log

$(BUILD)/final/tsu.odb: $(BUILD)/route_closed.odb $(STAMPS)/final.sha
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/final.log

# GDS
# The platform's KLayout technology is written with the LEF paths of this build; cells come from the LVT library and
# the clock trunk's buffers from the SLVT one, and the SRAMs, which have no layout in the platform, stay empty.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
MACRO_LEFS = $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_64x28,$(PLATFORM_DIR)/lef/$(macro).lef)

$(BUILD)/final/tsu.gds: $(BUILD)/final/tsu.odb
	cp $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(BUILD)/final/klayout_tech.lef
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/final/klayout.lyt --reference-dir $(BUILD)/final --lef-files $(BUILD)/final/klayout_tech.lef \
	  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(MACRO_LEFS)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=tsu -rd in_def=$(BUILD)/final/tsu.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds" -rd seal_file="" -rd out_file=$(BUILD)/final/tsu_partial.gds \
	  -rd tech_file=$(BUILD)/final/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  2>&1 | tee $(LOGS)/gds.log
	mv $(BUILD)/final/tsu_partial.gds $@

# OWN CHECKS
# Insertion delay at SS to every clock pin, SRAMs and clock gates included, against the 350 ps cap.
insertion-delay: $(BUILD)/cts.odb
	INSERTION_ODB=$(BUILD)/cts.odb $(OPENROAD) scripts/insertion_delay.tcl 2>&1 | tee $(LOGS)/insertion_delay.log

# Hold repair at the tree stage: its buffers taken out, the paths under its margin sorted by cause.
hold-study: $(BUILD)/cts.odb
	mkdir -p $(BUILD)/reports
	HOLD_STUDY_ODB=$(BUILD)/cts.odb HOLD_STUDY_OUT=$(BUILD)/reports/hold_study_paths.txt $(OPENROAD) scripts/hold_study.tcl \
	  2>&1 | tee $(LOGS)/hold_study.log
	$(PYTHON) scripts/hold_study.py $(BUILD)/reports/hold_study_paths.txt | tee $(BUILD)/reports/hold_study.txt

check-floorplan: $(BUILD)/floorplan.odb
	CHECK_ODB=$(BUILD)/floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log
	if [ -f $(BUILD)/placed.odb ]; then \
	  CHECK_ODB=$(BUILD)/placed.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_placed.log; fi

check-cells: $(BUILD)/synth/tsu.v
	for netlist in $(BUILD)/synth/tsu.v $(wildcard $(BUILD)/place_global.v $(BUILD)/placed.v); do \
	  echo "$$netlist"; \
	  $(PYTHON) scripts/banned_cells.py $$netlist && $(PYTHON) scripts/slvt_share.py $$netlist || exit 1; \
	done

# SCAN SHIFT
# A pattern is shifted through every chain of the placed netlist, or of the one named by SCAN_NETLIST.
SCAN_NETLIST ?= $(BUILD)/placed.v

scan-shift: $(BUILD)/placed.odb
	mkdir -p $(LOGS)
	$(PYTHON) tests/scan_shift/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(BUILD)/scan_chains.txt \
	  --work $(BUILD)/scan_shift 2>&1 | tee $(LOGS)/scan_shift.log

# HAND-OFF VIEWS
# Each Liberty and SPEF corner is written in a session of its own, and the Liberty and SDC views read the SPEF of
# their corner back. Sessions run one at a time, since each takes NUM_CORES threads.
# The ECO's views come from the same rules, with VIEWS, FINAL_ODB, VIEW_RULES and VIEW_LOGS set for its database.
$(eval $(call stamp,views,flow/views.tcl flow/views_setup.tcl flow/via_resistance.tcl constraints/tsu.sdc))
VIEWS        ?= $(BUILD)/views
FINAL_ODB    ?= $(BUILD)/final/tsu.odb
VIEW_RULES   ?=
VIEW_LOGS    ?= $(LOGS)
VIEW_CORNERS = slow typical fast
VIEW_MODES   = func shift
VIEW_SPEFS   = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/tsu_$(corner).spef)
VIEW_LIBS    = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/tsu_$(corner).lib)
VIEW_SDCS    = $(foreach mode,$(VIEW_MODES),$(VIEWS)/tsu_$(mode).sdc)

define view_session
	mkdir -p $(VIEW_LOGS)
	VIEW=$(1) VIEW_CORNER=$(2) VIEW_MODE=$(3) VIEW_ODB=$(FINAL_ODB) VIEW_OUT=$(VIEWS) VIEW_RULES=$(VIEW_RULES) \
	  $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEW_LOGS)/views_$(1)$(if $(2),_$(2))$(if $(3),_$(3)).log || { rm -f $@; exit 1; }
endef

.PHONY: views views-gds views-lef views-liberty views-netlist views-spef views-sdc
.NOTPARALLEL: views views-liberty views-spef
views: views-gds views-lef views-liberty views-netlist views-spef views-sdc
views-gds: $(BUILD)/final/tsu.gds
views-lef: $(VIEWS)/tsu.lef
views-liberty: $(VIEW_LIBS)
views-netlist: $(VIEWS)/tsu.v
views-spef: $(VIEW_SPEFS)
views-sdc: $(VIEW_SDCS)

$(VIEWS)/tsu.lef: $(FINAL_ODB) $(STAMPS)/views.sha
	$(call view_session,lef)

$(VIEWS)/tsu.v: $(FINAL_ODB) $(STAMPS)/views.sha
	$(call view_session,netlist)

$(VIEW_SPEFS): $(VIEWS)/tsu_%.spef: $(FINAL_ODB) $(STAMPS)/views.sha
	$(call view_session,spef,$*)

$(VIEW_LIBS): $(VIEWS)/tsu_%.lib: $(VIEWS)/tsu_%.spef
	$(call view_session,liberty,$*)

$(VIEW_SDCS): $(VIEWS)/tsu_%.sdc: $(VIEWS)/tsu_slow.spef
	$(call view_session,sdc,slow,$*)

# Each view is checked once: the LEF against the database's pins, each Liberty against the block's own timing at its
# corner, and the netlist against the final database.
include flow/views_check.mk

# FOUR-STATE RESET CHECK
# A short Icarus run of the RTL from unknown flops and inputs: no control output may be unknown once its reset asserts.
xprop:
	mkdir -p $(LOGS)
	$(PYTHON) tests/xprop/xprop.py --work $(BUILD)/xprop 2>&1 | tee $(LOGS)/xprop.log

# COUNTER WRAP
# test=registers on the RTL, with TILES_IN, TILES_OUT and DROPPED preset near 2^32 by a patch to a copy of the bench.
counter-wrap:
	mkdir -p $(LOGS)
	$(PYTHON) tests/counter_wrap/counter_wrap.py --work $(BUILD)/counter_wrap 2>&1 | tee $(LOGS)/counter_wrap.log

# SIGN-OFF
# The whole sign-off run on the final database and GDS, which writes its figures to runs/signoff.csv, the project's own
# checks on the same build and the frozen block's views; then the kit-update ECO on that database with its own sign-off
# run, checks and views. The steps run in three phases, each phase's steps side by side (make -k, so every step runs
# even after one fails; the target fails if any did), so that the ECO overlaps the frozen block's checks:
#   1. the sign-off run (8 threads), and in two slots beside it the ECO's repair session (4 threads), the checks that
#      need no sign-off output and the frozen block's views (4 threads, one session at a time);
#   2. the ECO's route (14 threads, 40 to 45 GB) and GDS, alone;
#   3. the ECO's sign-off steps beside the view checks, then the insertion delay on the sign-off SPEF.
OWN_CHECKS = xprop counter-wrap scan-shift-final scan-shift-sees-bad scan-shift-sees-ungated insertion-delay-final check-floorplan-final check-cells-final views-check
SIGNOFF_FIRST  = signoff-run eco-repair xprop counter-wrap scan-shift-final scan-shift-sees-bad scan-shift-sees-ungated \
  check-floorplan-final check-cells-final views
SIGNOFF_SECOND = eco-gds
SIGNOFF_THIRD  = eco-signoff views-check insertion-delay-final

.PHONY: signoff signoff-run counter-wrap eco-repair $(OWN_CHECKS)
signoff: $(BUILD)/final/tsu.gds
	failed=""; \
	$(MAKE) --no-print-directory -k -j 3 $(SIGNOFF_FIRST) || failed="$$failed phase-1"; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_SECOND) || failed="$$failed phase-2"; \
	$(MAKE) --no-print-directory -k -j 2 $(SIGNOFF_THIRD) || failed="$$failed phase-3"; \
	if [ -n "$$failed" ]; then echo "sign-off steps failed in:$$failed (make names each failed step above)"; exit 1; fi; \
	echo "sign-off steps passed: $(SIGNOFF_FIRST) $(SIGNOFF_SECOND) $(SIGNOFF_THIRD)"

signoff-run: $(BUILD)/final/tsu.gds
	signoff run signoff/tsu.toml -j 8 --record 2>&1 | tee $(LOGS)/signoff.log

scan-shift-final: $(BUILD)/final/tsu.odb
	$(PYTHON) tests/scan_shift/scan_shift.py --netlist $(BUILD)/final/tsu.v --chains $(BUILD)/scan_chains.txt \
	  --work $(BUILD)/scan_shift_final --scan-out-low 2>&1 | tee $(LOGS)/scan_shift_final.log

# The scan shift simulation, with its functional-mode check on scan_in, must fail on a copy of the final netlist where
# one chain's first flop has its scan enable stuck at 1.
scan-shift-sees-bad: $(BUILD)/final/tsu.odb
	$(PYTHON) tests/cases/scan_enable_stuck.py --netlist $(BUILD)/final/tsu.v --chains $(BUILD)/scan_chains.txt \
	  --output $(BUILD)/scan_enable_stuck/tsu.v
	if $(PYTHON) tests/scan_shift/scan_shift.py --netlist $(BUILD)/scan_enable_stuck/tsu.v --chains $(BUILD)/scan_chains.txt \
	  --work $(BUILD)/scan_enable_stuck/work > $(LOGS)/scan_shift_sees_bad.log 2>&1; then \
	  echo "scan shift passed a stuck scan enable"; exit 1; fi
	grep -q "flops differ from scan_in held, at position 0 (" $(LOGS)/scan_shift_sees_bad.log

# The check that every scan_out stays low in functional mode must fail on a copy of the final netlist where one
# scan-out gate has its scan_en input tied high.
scan-shift-sees-ungated: $(BUILD)/final/tsu.odb
	$(PYTHON) tests/cases/scan_out_ungated.py --netlist $(BUILD)/final/tsu.v --output $(BUILD)/scan_out_ungated/tsu.v
	if $(PYTHON) tests/scan_shift/scan_shift.py --netlist $(BUILD)/scan_out_ungated/tsu.v --chains $(BUILD)/scan_chains.txt \
	  --work $(BUILD)/scan_out_ungated/work --scan-out-low > $(LOGS)/scan_shift_sees_ungated.log 2>&1; then \
	  echo "scan shift passed an ungated scan output"; exit 1; fi
	grep -q "SCAN SHIFT FAIL: scan_out not low" $(LOGS)/scan_shift_sees_ungated.log

# The SPEF is the sign-off run's, so this step follows signoff-run.
insertion-delay-final: $(BUILD)/final/tsu.odb
	INSERTION_ODB=$(BUILD)/final/tsu.odb INSERTION_SPEF=build/signoff/tsu/parasitics/SS.spef INSERTION_LIMIT_PS=320 \
	  $(OPENROAD) scripts/insertion_delay.tcl \
	  2>&1 | tee $(LOGS)/insertion_delay_final.log

check-floorplan-final: $(BUILD)/final/tsu.odb
	CHECK_ODB=$(BUILD)/final/tsu.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan_final.log

check-cells-final: $(BUILD)/final/tsu.odb
	$(PYTHON) scripts/banned_cells.py $(BUILD)/final/tsu.v
	$(PYTHON) scripts/slvt_share.py $(BUILD)/final/tsu.v

# CI
# The flow through placement stops on an unconstrained endpoint, a constraint that names nothing or an unconnected
# supply; the floorplan check then judges the placed macros, the scan enables and the stitched design.
ci-flow: $(BUILD)/placed.odb
	CHECK_ODB=$(BUILD)/floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl
	CHECK_ODB=$(BUILD)/placed.odb $(OPENROAD) scripts/check_floorplan.tcl
	$(PYTHON) scripts/banned_cells.py $(BUILD)/synth/tsu.v
	$(PYTHON) scripts/banned_cells.py $(BUILD)/placed.v
	$(PYTHON) scripts/slvt_share.py $(BUILD)/placed.v

# KIT-UPDATE ECO
include eco/eco.mk

test:
	bash scripts/test.sh

# PICTURE
# Flops by unit over the final layout, or over the database named by PICTURE_DB.
PICTURE_DB  ?= $(BUILD)/final/tsu.odb
PICTURE_PNG ?= runs/layout.png

picture: $(PICTURE_DB)
	PICTURE_ODB=$(PICTURE_DB) PICTURE_BOXES=$(BUILD)/boxes.txt $(OPENROAD) scripts/layout_boxes.tcl
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(BUILD)/boxes.txt -rd png=$(PICTURE_PNG)
