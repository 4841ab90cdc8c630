# ENGINEERING CHANGE
# Release 1.1 is release 1.0 with the change of eco/ made on its routed
# database. The patch goes on a copy of the checkout in build/eco/tree, whose
# build folder is build/eco, so that the copy's own targets (synthesis,
# checks, hand-off) serve the changed design. The copy sees the release's
# flow results as build/base.
include flow/eco_config.mk

ECO_PATCH := eco/maxdist.patch
ECO_OUT   := build/eco
ECO_TREE  := $(ECO_OUT)/tree
ECO_FLOW  := $(ECO_OUT)/flow
ECO_ABS    = $(abspath $(ECO_FLOW))
ECO_MAKE   = $(MAKE) --no-print-directory -C $(ECO_TREE)

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_CORES) \
  WORK_HOME=$(ECO_ABS) RESULTS_DIR=$(ECO_ABS) LOG_DIR=$(ECO_ABS)/logs \
  REPORTS_DIR=$(ECO_ABS)/reports OBJECTS_DIR=$(ECO_ABS)/objects

define eco_script
	$(2) $(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/$(1)) RUN_LOG_NAME_STEM=$(3) > /dev/null \
	  || { tail -n 30 $(ECO_FLOW)/logs/$(3).log; exit 1; }
endef

.PHONY: eco eco-tree eco-synth eco-signoff eco-handoff ci-eco

eco: $(ECO_FLOW)/final.gds

# PATCHED COPY
# Brought up to date when a file of the checkout or the patch changes, file
# by file, so that a run in the copy keeps its folder. Every result of the
# copy lies outside it, in build/eco.
ECO_FILES := git ls-files -z --cached --others --exclude-standard
$(ECO_OUT)/tree.sha256: FORCE
	$(call hash_stamp,$(ECO_FILES) | xargs -0 sha256sum,$(ECO_PATCH))

$(ECO_TREE)/Makefile: $(ECO_OUT)/tree.sha256
	rm -rf $(ECO_OUT)/tree.new
	mkdir -p $(ECO_OUT)/tree.new $(ECO_TREE) $(ECO_FLOW)
	$(ECO_FILES) | xargs -0 tar -cf - | tar -xf - -C $(ECO_OUT)/tree.new
	patch -p1 -s -d $(ECO_OUT)/tree.new < $(ECO_PATCH)
	rsync -rlc --delete --exclude /build $(ECO_OUT)/tree.new/ $(ECO_TREE)/
	rm -rf $(ECO_OUT)/tree.new
	ln -sfn .. $(ECO_TREE)/build
	ln -sfn ../flow $(ECO_OUT)/base
	touch $@

eco-tree: $(ECO_TREE)/Makefile

eco-synth: $(ECO_TREE)/Makefile
	$(ECO_MAKE) synth

# CONES, PLACEMENT AND ROUTE
# The fan-in cones of the new and changed registers come from the patched
# netlist and go into the routed database of the release. Only new cells are
# placed and only changed nets are routed; the script fails on any released
# cell that moves.
ECO_INPUTS := $(ECO_OUT)/synth/egilsay_fm.v $(SYNTH_NETLIST) $(addprefix $(FLOW_OUT)/,6_final.odb 6_final.sdc reports/scan_chains.tsv) \
  eco/registers.txt scripts/eco_cones.py scripts/eco_except.py flow/scripts/eco_patch.tcl flow/eco_config.mk \
  flow/config.mk

$(ECO_FLOW)/eco.sha256: FORCE | eco-synth $(FLOW_OUT)/final.gds
	$(call hash_stamp,$(LAYPNR) --version; echo $(FLOW_HOME) $(FLOW_CORES),$(ECO_INPUTS))

$(ECO_FLOW)/5_route.odb: $(ECO_FLOW)/eco.sha256
	rm -rf $(ECO_FLOW)/[56]_* $(ECO_FLOW)/final.* $(ECO_FLOW)/eco_start.* $(ECO_FLOW)/reports $(ECO_FLOW)/logs
	mkdir -p $(ECO_FLOW)/reports $(ECO_FLOW)/logs
	cp $(FLOW_OUT)/6_final.odb $(ECO_FLOW)/eco_start.odb
	cp $(FLOW_OUT)/6_final.sdc $(ECO_FLOW)/eco_start.sdc
	python3 scripts/eco_cones.py $(ECO_OUT)/synth/egilsay_fm.v $(SYNTH_NETLIST) eco/registers.txt $(ECO_FLOW)/cones.tcl
	$(call eco_script,eco_patch.tcl,$(ROUTE_DONT_USE) $(ROUTE_FILLERS) ECO_CONES=$(ECO_ABS)/cones.tcl \
	  ECO_REPORT=$(ECO_ABS)/reports/eco.txt ECO_CHAINS_IN=$(FLOW_ABS)/reports/scan_chains.tsv \
	  ECO_CHAINS_OUT=$(ECO_ABS)/reports/scan_chains.tsv ECO_FILLERS_OUT=$(ECO_ABS)/reports/eco_fillers.txt \
	  ECO_CHANGES_OUT=$(ECO_ABS)/reports/eco_changes.tsv,5_eco)
	@grep -v -e 'scan chain' -e 'clock and scan enable' $(ECO_FLOW)/reports/eco.txt
	python3 scripts/eco_except.py $(ECO_FLOW)/reports/eco_changes.tsv $(ECO_FLOW)/reports/frozen_except.toml
	@awk '/srcs:/ { if (/net:/) routed++; else fixed++ } \
	  END { printf "router violations: %d on nets, %d between macros\n", routed, fixed; exit routed > 0 }' \
	  $(ECO_FLOW)/reports/5_route_drc.rpt

# FINAL
# Extraction, netlist and GDS as for the release.
$(ECO_FLOW)/final.gds: $(ECO_FLOW)/5_route.odb
	rm -f $(ECO_FLOW)/6_* $(ECO_FLOW)/final.*
	$(ECO_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ECO_ORFS) do-gds
	cp $(ECO_FLOW)/6_final.def $(ECO_FLOW)/final.def
	cp $(ECO_FLOW)/6_final.v $(ECO_FLOW)/final.v
	$(call eco_script,check_design.tcl,CHECK_STAGE=6_final CHECK_LEGAL=1 \
	  REPORT_FILE=$(ECO_ABS)/reports/6_final_design_checks.txt,6_final_check_design)
	@cat $(ECO_FLOW)/reports/6_final_design_checks.txt
	$(call eco_script,report_stage.tcl,CHECK_STAGE=6_final PARASITICS=$(ECO_ABS)/6_final.spef \
	  REPORT_FILE=$(ECO_ABS)/reports/6_final_timing.txt,6_final_timing)
	@sed -n '1,/^cells/p' $(ECO_FLOW)/reports/6_final_timing.txt
	$(call eco_script,report_clocks.tcl,CHECK_STAGE=6_final PARASITICS=$(ECO_ABS)/6_final.spef \
	  REPORT_FILE=$(ECO_ABS)/reports/6_final_clocks.txt,6_final_clocks)
	@cat $(ECO_FLOW)/reports/6_final_clocks.txt
	cp $(ECO_FLOW)/6_final.gds $@

# SIGN-OFF OF THE CHANGE
# The sign-off command runs from the copy, whose design and bench are the
# patched ones, and the project's checks follow on the same database. The
# equivalence check proves the routed netlist equal to the patched RTL.
ECO_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)

eco-signoff: $(ECO_FLOW)/final.gds
	cd $(ECO_TREE) && signoff run signoff/egilsay_fm_eco.toml -j 8 $(ECO_SIGNOFF_ARGS)
	$(ECO_MAKE) eq EQ_NETLIST=build/flow/final.v EQ_NAME=final
	$(ECO_MAKE) power POWER_STAGE=6_final
	$(ECO_MAKE) gating vt-share CHECK_DESIGN=build/flow/6_final.odb
	$(ECO_MAKE) scan-shift SCAN_STAGE=6_final
	$(ECO_MAKE) reset-x

# HAND-OFF OF RELEASE 1.1
# The views of the copy, with the same checks. The block's outline, pins and
# obstructions are those of 1.0, so the LEF must not differ.
eco-handoff: $(ECO_FLOW)/final.gds | $(HANDOFF_OUT)/handoff.pass
	$(ECO_MAKE) handoff
	@if cmp -s $(HANDOFF_OUT)/egilsay_fm.lef $(ECO_OUT)/handoff/egilsay_fm.lef; then \
	  echo "LEF of 1.1 equals that of 1.0"; else echo "LEF of 1.1 differs from that of 1.0"; \
	  diff $(HANDOFF_OUT)/egilsay_fm.lef $(ECO_OUT)/handoff/egilsay_fm.lef | head -n 20; exit 1; fi

# CONTINUOUS INTEGRATION
# The patched design's bench, coverage and mutants.
ci-eco: $(ECO_TREE)/Makefile
	cd $(ECO_TREE) && signoff run signoff/egilsay_fm_eco.toml --only $(CI_GROUPS) -j 8 --out build/signoff/ci
