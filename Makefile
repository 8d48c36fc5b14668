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

.PHONY: test synth floorplan pdn global-place place cts ci-flow check-floorplan check-cells insertion-delay scan-shift picture

# INPUT STAMPS
# Each stage depends on a stamp of its inputs' content, so a fresh checkout with new file dates rebuilds nothing.
STAMPS = $(BUILD)/stamps

define stamp
$(STAMPS)/$(1).sha: FORCE
	@scripts/stamp.sh $$@ $(2)
endef

$(eval $(call stamp,synth,$(sort $(wildcard rtl/*.sv)) flow/config.mk flow/synth.tcl constraints/tsu.sdc))
$(eval $(call stamp,floorplan,flow/setup.tcl flow/floorplan.tcl flow/clock_gates.tcl flow/pins.tcl))
$(eval $(call stamp,pdn,flow/pdn.tcl))
$(eval $(call stamp,global_place,flow/global_place.tcl flow/scan_swap.tcl flow/pins.tcl flow/report.tcl constraints/tsu.sdc))
$(eval $(call stamp,place,flow/place.tcl flow/scan_stitch.tcl flow/report.tcl constraints/tsu.sdc))
$(eval $(call stamp,cts,flow/cts.tcl flow/report.tcl constraints/tsu.sdc))

.PHONY: FORCE
FORCE:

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

# OWN CHECKS
# Insertion delay at SS to every clock pin, SRAMs and clock gates included, against the 350 ps cap.
insertion-delay: $(BUILD)/cts.odb
	INSERTION_ODB=$(BUILD)/cts.odb $(OPENROAD) scripts/insertion_delay.tcl 2>&1 | tee $(LOGS)/insertion_delay.log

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

# CI
# The flow through global placement stops on an unconstrained endpoint, a constraint that names
# nothing or an unconnected supply; the floorplan check then judges the placed macros.
ci-flow: $(BUILD)/place_global.odb
	CHECK_ODB=$(BUILD)/floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl
	CHECK_ODB=$(BUILD)/place_global.odb $(OPENROAD) scripts/check_floorplan.tcl
	$(PYTHON) scripts/banned_cells.py $(BUILD)/synth/tsu.v
	$(PYTHON) scripts/banned_cells.py $(BUILD)/place_global.v
	$(PYTHON) scripts/slvt_share.py $(BUILD)/place_global.v

test:
	bash scripts/test.sh

# PICTURE
picture: $(BUILD)/placed.odb
	PICTURE_ODB=$(BUILD)/placed.odb PICTURE_BOXES=$(BUILD)/boxes.txt $(OPENROAD) scripts/layout_boxes.tcl
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(BUILD)/boxes.txt -rd png=runs/placed.png
