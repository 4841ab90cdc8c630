# AREA RECOVERY
# Release 1.7 is the derivative of release 1.6 (the function of release 1.5)
# laid out from synthesis to GDS at 800 ps in a die of at most 80% of 1.6's
# area. Its changes are compact/area.patch, applied after the patches of
# releases 1.1 to 1.6 to a copy of the checkout in build/compact/tree, whose
# build folder is build/compact. The copy's own targets then build and check
# it, and it sees the routed layout of release 1.0 as build/base, whose ports
# it keeps.
COMPACT_PATCHES := $(NARROW_PATCHES) compact/area.patch
COMPACT_OUT     := build/compact
COMPACT_TREE    := $(COMPACT_OUT)/tree
COMPACT_FLOW    := $(COMPACT_OUT)/flow
COMPACT_SIZE    := 247.698 126.63
COMPACT_MAKE     = $(MAKE) --no-print-directory -C $(COMPACT_TREE) PENDING_NAME=release-1.7 HANDOFF_SIZE='$(COMPACT_SIZE)'
COMPACT_CONFIG  := signoff/egilsay_fm_compact.toml
# The starting utilization that the area-recovery note derives, within the
# utilization check's point either side.
COMPACT_UTILIZATION := 0.67

.PHONY: compact compact-tree compact-place compact-signoff compact-handoff compact-picture ci-compact \
  compact-regions narrow-regions region-area

# PATCHED COPY
$(COMPACT_OUT)/tree.sha256: FORCE
	$(call hash_stamp,$(ECO_FILES) | xargs -0 sha256sum,$(COMPACT_PATCHES))

$(COMPACT_TREE)/Makefile: $(COMPACT_OUT)/tree.sha256
	rm -rf $(COMPACT_OUT)/tree.new
	mkdir -p $(COMPACT_OUT)/tree.new $(COMPACT_TREE)
	$(ECO_FILES) | xargs -0 tar -cf - | tar -xf - -C $(COMPACT_OUT)/tree.new
	for patch in $(COMPACT_PATCHES); do patch -p1 -s -d $(COMPACT_OUT)/tree.new < $$patch || exit 1; done
	rsync -rlc --delete --exclude /build $(COMPACT_OUT)/tree.new/ $(COMPACT_TREE)/
	rm -rf $(COMPACT_OUT)/tree.new
	ln -sfn .. $(COMPACT_TREE)/build
	ln -sfn ../flow $(COMPACT_OUT)/base
	touch $@

compact-tree: $(COMPACT_TREE)/Makefile

# LAYOUT
compact: $(COMPACT_TREE)/Makefile
	$(COMPACT_MAKE) final

compact-place: $(COMPACT_TREE)/Makefile
	$(COMPACT_MAKE) place

# SIGN-OFF OF RELEASE 1.7
# The sign-off command in the copy, then the project's checks on the same
# database, as for release 1.6: equivalence of the routed netlist to the 1.5
# RTL, power with the switch at 0 against the goals and at 1 for the figure
# alone, gating, Vt share, scan shift, utilization of its floorplan against
# the note's figure, reset, buffers, the spare check with its planted fault,
# the power breakdown and the cell area by region. The frozen check reads the
# ports of the routed 1.0 layout.
COMPACT_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)

compact-signoff: compact | $(FLOW_OUT)/final.gds
	cd $(COMPACT_TREE) && signoff run $(COMPACT_CONFIG) -j 8 $(COMPACT_SIGNOFF_ARGS)
	$(COMPACT_MAKE) eq EQ_NETLIST=build/flow/final.v EQ_NAME=final
	$(COMPACT_MAKE) power POWER_STAGE=6_final
	$(COMPACT_MAKE) power POWER_STAGE=6_final CHECK_OUT=build/checks/orient_off POWER_PLUSARGS=+orient_off=1 \
	  POWER_CONFIRM='FIGURE orient_off 1' POWER_NO_GOALS=1
	$(COMPACT_MAKE) gating vt-share CHECK_DESIGN=build/flow/6_final.odb
	$(COMPACT_MAKE) scan-shift SCAN_STAGE=6_final
	$(COMPACT_MAKE) utilization UTILIZATION_TARGET=$(COMPACT_UTILIZATION)
	$(COMPACT_MAKE) reset-x buffers
	$(COMPACT_MAKE) spares
	$(COMPACT_MAKE) spare-fault
	$(COMPACT_MAKE) power-breakdown POWER_STAGE=6_final
	$(COMPACT_MAKE) region-area CHECK_DESIGN=build/flow/6_final.odb

# HAND-OFF OF RELEASE 1.7
# The views of the copy with its spare list, written from the routed
# database. The LEF is its own: the check holds it to the size of 1.7, with
# the ports of 1.0.
compact-handoff: compact
	$(COMPACT_MAKE) handoff
	$(COMPACT_MAKE) --no-print-directory spare-handoff-list

# PICTURE
compact-picture: doc/layout_1_7.png

doc/layout_1_7.png: $(COMPACT_FLOW)/final.def
	$(COMPACT_MAKE) layout-picture
	cp $(COMPACT_TREE)/doc/layout.png $@

# CELL AREA BY REGION
# The standard-cell area in each region of the two-column floorplan, with
# the free area of the rows there, on a saved database of the copy that
# make runs in. The area-recovery note reads it on the routed 1.6 layout
# (make narrow-regions) and on the layouts of 1.7 (make compact-regions).
REGION_REPORT ?= $(CHECK_OUT)/regions.txt

region-area:
	$(call check_script,region_area.tcl,CHECK_DESIGN=$(abspath $(CHECK_DESIGN)) REPORT_FILE=$(abspath $(REGION_REPORT)),regions,$(REGION_REPORT))

narrow-regions: narrow
	$(NARROW_MAKE) region-area CHECK_DESIGN=build/flow/6_final.odb

compact-regions: compact
	$(COMPACT_MAKE) region-area CHECK_DESIGN=build/flow/6_final.odb

# CONTINUOUS INTEGRATION
# The flow of 1.7 through global placement, with its floorplan check, the
# equivalence of its placed netlist and the early sign-off on its DEF. Its
# RTL is that of 1.5, whose bench CI runs already.
ci-compact: $(COMPACT_TREE)/Makefile
	$(COMPACT_MAKE) ci-flow SIGNOFF_CONFIG=$(COMPACT_CONFIG)

# CONGESTION MAP
# The global-route stage's layout routed again globally by OpenROAD, whose
# GUI draws the routing congestion off screen. The run records of 1.7 carry
# the map of the first global route of each outline tried.
CONGESTION_MAP ?= $(FLOW_OUT)/reports/congestion_map.png

.PHONY: congestion-map compact-congestion-map

congestion-map: | $(FLOW_OUT)/5_1_grt.odb
	DEF_FILE=$(FLOW_ABS)/5_1_grt.def IMAGE_FILE=$(FLOW_ABS)/reports/congestion_map_large.png QT_QPA_PLATFORM=offscreen \
	  $(ORFS) OPENROAD_EXE=$(OPENROAD) run RUN_SCRIPT=$(abspath flow/scripts/congestion_map.tcl) \
	  RUN_LOG_NAME_STEM=congestion_map > /dev/null || { tail -n 20 $(FLOW_OUT)/logs/congestion_map.log; exit 1; }
	convert $(FLOW_OUT)/reports/congestion_map_large.png -resize 1200x -colors 64 $(CONGESTION_MAP)

compact-congestion-map: $(COMPACT_TREE)/Makefile
	$(COMPACT_MAKE) congestion-map
