# checks of release 2.0's placed and routed layouts in their own build tree, as for release 1.3;
# with RELEASE=2.0 in R20_GIVEN, the floorplan and utilization checks take the compact outline,
# its 72% target, its keep-out rule and its macro rows
LEFS_2_0 := $(CELL_LEF) $(SRAM_LEFS) $(R20)/rgn_path/views/rgn_path.lef

.PHONY: release-2.0-floorplan release-2.0-utilization release-2.0-scan release-2.0-views release-2.0-gate \
  spare-share-2.0 spare-share-2.0-fails
ifndef LAYOUTS_GIVEN

release-2.0-floorplan: release-2.0
	$(MAKE) --no-print-directory $(R20_GIVEN) ci-floorplan ci-floorplan-fails

release-2.0-utilization: release-2.0
	$(MAKE) --no-print-directory $(R20_GIVEN) utilization utilization-fails

release-2.0-scan: release-2.0
	$(MAKE) --no-print-directory $(R20_GIVEN) scan-check scan-sim scan-description

release-2.0-views: release-2.0
	$(MAKE) --no-print-directory $(R20_GIVEN) views-check views-check-fails

release-2.0-gate: release-2.0
	$(MAKE) --no-print-directory $(R20_GIVEN) gate

# the share of spare cells among each level's placed cells, and a partition without its spares,
# which must fail
spare_share_2_0 = python3 scripts/spare_share.py --def $(1) $(foreach f,$(LEFS_2_0),--lef $(f)) --low 1.5 --high 2.0

spare-share-2.0: release-2.0
	@status=0; $(foreach l,$(LEVELS),$(call spare_share_2_0,$(R20)/$(l)/final/$(l).def) || status=1;) exit $$status

spare-share-2.0-fails: release-2.0
	@mkdir -p $(R20)/spare_share
	@grep -v '^ *- spare_' $(R20)/rgn_path/final/rgn_path.def > $(R20)/spare_share/no_spares.def
	@if $(call spare_share_2_0,$(R20)/spare_share/no_spares.def) > $(R20)/spare_share/no_spares.log; then \
	  echo "FAIL a partition without spares passed"; exit 1; fi
	@echo "ok   a partition without spares fails: $$(cat $(R20)/spare_share/no_spares.log)"
endif
