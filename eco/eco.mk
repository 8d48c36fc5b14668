# KIT UPDATE ECO
# A script on the frozen routed database, which it only reads, so the frozen design still rebuilds the same. The ECO
# has its own database, GDS and sign-off configuration with the same limits. This fragment follows the stamp macro,
# the GDS variables and ROUTE_CORES of the Makefile, and takes KIT and KIT_FILES from eco/kit.mk.
ifndef KIT_FILES
include eco/kit.mk
endif

ECO_BUILD ?= build/tsu_eco
ECO_START ?= $(BUILD)/final/tsu.odb
ECO_SDC   ?= constraints/tsu.sdc
ECO_LOGS   = $(ECO_BUILD)/logs
ECO_SIGNOFF = build/signoff/tsu_eco

$(eval $(call stamp,eco,eco/eco.tcl eco/eco_setup.tcl eco/slew_split.tcl flow/clock_leaf_split.tcl flow/spef_filter.tcl flow/shift_hold.tcl flow/route_incremental.tcl flow/routing_layers.tcl eco/extract.tcl eco/start_parasitics.tcl flow/setup.tcl flow/clock_cells.tcl flow/report.tcl $(ECO_SDC)))
$(eval $(call stamp,eco_route,eco/eco_route.tcl eco/eco_setup.tcl flow/route_incremental.tcl flow/routing_layers.tcl eco/extract.tcl flow/setup.tcl flow/clock_cells.tcl flow/report.tcl $(ECO_SDC)))

.PHONY: eco eco-repair eco-gds eco-signoff eco-signoff-run eco-changed-cells eco-insertion-delay eco-check-cells \
  eco-scan-shift
eco: $(ECO_BUILD)/final/tsu.odb
eco-repair: $(ECO_BUILD)/eco_placed.odb
eco-gds: $(ECO_BUILD)/final/tsu.gds

# Repair and legalization in one session; routing, fill and the reports after the ECO in a second, which holds no
# timing data while the router runs. The detailed router checks pin access and every routed region again, so the
# second session takes the routing stages' threads.
ECO_SETTINGS = ECO_INPUT=$(ECO_START) ECO_OUTPUT=$(ECO_BUILD) ECO_KIT=$(KIT) ECO_SDC=$(ECO_SDC)

# The view steps call make again for the view rules; that make is given ECO_BUILD_RULES=no, so it takes the ECO's
# database as it stands and never starts the ECO again, whose repair deletes its own database first.
ifneq ($(ECO_BUILD_RULES),no)
$(ECO_BUILD)/eco_placed.odb: $(ECO_START) $(KIT_FILES) $(STAMPS)/eco.sha
	mkdir -p $(ECO_LOGS)
	$(ECO_SETTINGS) $(OPENROAD) eco/eco.tcl 2>&1 | tee $(ECO_LOGS)/eco.log

$(ECO_BUILD)/final/tsu.odb: $(ECO_BUILD)/eco_placed.odb $(STAMPS)/eco_route.sha
	$(ECO_SETTINGS) openroad -threads $(ROUTE_CORES) -no_init -exit eco/eco_route.tcl 2>&1 | tee $(ECO_LOGS)/eco_route.log
endif

# GDS
# As for the frozen design, from the ECO's DEF.
$(ECO_BUILD)/final/tsu.gds: $(ECO_BUILD)/final/tsu.odb
	cp $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(ECO_BUILD)/final/klayout_tech.lef
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO_BUILD)/final/klayout.lyt --reference-dir $(ECO_BUILD)/final --lef-files $(ECO_BUILD)/final/klayout_tech.lef \
	  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(MACRO_LEFS)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=tsu -rd in_def=$(ECO_BUILD)/final/tsu.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds" -rd seal_file="" -rd out_file=$(ECO_BUILD)/final/tsu_partial.gds \
	  -rd tech_file=$(ECO_BUILD)/final/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  2>&1 | tee $(ECO_LOGS)/gds.log
	mv $(ECO_BUILD)/final/tsu_partial.gds $@

# HAND-OFF VIEWS
# The frozen block's view rules, on the ECO's database and with the updated kit's extraction rules, each view then
# checked once as the frozen block's are.
ECO_VIEWS = $(ECO_BUILD)/views
ECO_VIEW_SETTINGS = VIEWS=$(ECO_VIEWS) FINAL_ODB=$(ECO_BUILD)/final/tsu.odb VIEW_RULES=$(KIT)/rcx_patterns.rules \
  VIEW_LOGS=$(ECO_LOGS) ECO_BUILD_RULES=no

.PHONY: eco-views eco-views-check
eco-views: $(ECO_BUILD)/final/tsu.gds
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory views-lef views-liberty views-netlist views-spef \
	  views-sdc $(ECO_VIEW_SETTINGS)

eco-views-check: $(ECO_BUILD)/final/tsu.odb
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory views-check $(ECO_VIEW_SETTINGS)

# SIGN-OFF
# The sign-off run of the ECO, then the project's own checks on it. Every step runs even after one fails; the target
# fails if any did.
ECO_CHECKS = eco-signoff-run eco-changed-cells eco-insertion-delay eco-check-cells eco-scan-shift eco-views eco-views-check

eco-signoff: $(ECO_BUILD)/final/tsu.gds
	failed=""; \
	for step in $(ECO_CHECKS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "ECO sign-off steps failed:$$failed"; exit 1; fi; \
	echo "ECO sign-off steps passed: $(ECO_CHECKS)"

# The [frozen] exception of the configuration is the ECO run's own list of the start cells that it moved or removed.
eco-signoff-run: $(ECO_BUILD)/final/tsu.gds
	mkdir -p $(ECO_LOGS)
	$(PYTHON) eco/frozen_except.py $(ECO_BUILD)/final/frozen_except.toml signoff/tsu_eco.toml
	signoff run signoff/tsu_eco.toml -j 8 --record 2>&1 | tee $(ECO_LOGS)/signoff.log

# The share is the sign-off run's [frozen] figures over the placed standard cells of the frozen DEF, so this step and
# the next follow eco-signoff-run.
eco-changed-cells: $(ECO_BUILD)/final/tsu.odb
	$(PYTHON) scripts/changed_cells.py $(ECO_SIGNOFF)/report.json --frozen-def $(BUILD)/final/tsu.def \
	  $(foreach lef,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(MACRO_LEFS),--lef $(lef)) \
	  2>&1 | tee $(ECO_LOGS)/changed_cells.log

eco-insertion-delay: $(ECO_BUILD)/final/tsu.odb
	INSERTION_ODB=$(ECO_BUILD)/final/tsu.odb INSERTION_SPEF=$(ECO_SIGNOFF)/parasitics/SS.spef INSERTION_LIMIT_PS=350 \
	  $(OPENROAD) scripts/insertion_delay.tcl 2>&1 | tee $(ECO_LOGS)/insertion_delay.log

# The frozen block's scan shift simulation, with its check that every scan_out stays low in functional cycles, on the
# ECO netlist: the ECO adds buffers on functional nets and hold buffers that can sit on a chain's scan inputs.
eco-scan-shift: $(ECO_BUILD)/final/tsu.odb
	mkdir -p $(ECO_LOGS)
	$(PYTHON) tests/scan_shift/scan_shift.py --netlist $(ECO_BUILD)/final/tsu.v --chains $(BUILD)/scan_chains.txt \
	  --work $(ECO_BUILD)/scan_shift --scan-out-low 2>&1 | tee $(ECO_LOGS)/scan_shift.log

eco-check-cells: $(ECO_BUILD)/final/tsu.odb
	$(PYTHON) scripts/banned_cells.py $(ECO_BUILD)/final/tsu.v
	$(PYTHON) scripts/slvt_share.py $(ECO_BUILD)/final/tsu.v
