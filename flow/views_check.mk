# VIEW CHECKS
# Each view is checked once against the final database: the LEF against its pins, each Liberty corner against the
# block's own timing at that corner, and the netlist against its instances and connections. Every check runs even
# after one fails, and the target fails if any did. Included after HAND-OFF VIEWS, whose names it uses.
VIEW_CHECKS = views-check-lef views-check-netlist $(foreach corner,$(VIEW_CORNERS),views-check-liberty-$(corner))

define check_session
	mkdir -p $(VIEW_LOGS)
	CHECK_VIEW=$(1) CHECK_FILE=$(2) CHECK_CORNER=$(3) CHECK_SPEF=$(4) CHECK_ODB=$(FINAL_ODB) \
	  $(OPENROAD) scripts/check_views.tcl 2>&1 | tee $(VIEW_LOGS)/views_check_$(1)$(if $(3),_$(3)).log
endef

.PHONY: views-check $(VIEW_CHECKS)
views-check: $(VIEWS)/tsu.lef $(VIEWS)/tsu.v $(VIEW_LIBS)
	failed=""; \
	for step in $(VIEW_CHECKS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "view checks failed:$$failed"; exit 1; fi; \
	echo "view checks passed: $(VIEW_CHECKS)"

views-check-lef: $(VIEWS)/tsu.lef
	$(call check_session,lef,$<)

views-check-netlist: $(VIEWS)/tsu.v
	$(call check_session,netlist,$<)

$(filter views-check-liberty-%,$(VIEW_CHECKS)): views-check-liberty-%: $(VIEWS)/tsu_%.lib $(VIEWS)/tsu_%.spef
	$(call check_session,liberty,$<,$*,$(VIEWS)/tsu_$*.spef)
