# METAL-ONLY CHANGE
# Release 1.5 is the routed database of release 1.4 with the orientation
# switch wired from its spare cells. The RTL, model, bench and documents of
# the change are metal/orient.patch, applied after the patches of releases
# 1.1 to 1.4 to a copy of the checkout in build/metal/tree, whose build
# folder is build/metal. The copy sees the routed layout of 1.4 as
# build/base. No cell is added, moved or resized: a script on the 1.4
# database reconnects spares and routes the changed nets.
METAL_PATCHES := $(SPARE_PATCHES) metal/orient.patch
METAL_OUT     := build/metal
METAL_TREE    := $(METAL_OUT)/tree
METAL_FLOW    := $(METAL_OUT)/flow
METAL_ABS      = $(abspath $(METAL_FLOW))
METAL_MAKE     = $(MAKE) --no-print-directory -C $(METAL_TREE) PENDING_NAME=release-1.5
METAL_CONFIG  := signoff/egilsay_fm_metal.toml
METAL_START   := $(SPARE_OUT)/flow

METAL_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(METAL_TREE)/flow/config.mk) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_CORES) \
  WORK_HOME=$(METAL_ABS) RESULTS_DIR=$(METAL_ABS) LOG_DIR=$(METAL_ABS)/logs \
  REPORTS_DIR=$(METAL_ABS)/reports OBJECTS_DIR=$(METAL_ABS)/objects

# A script of the copy, whose hooks and checks are those of release 1.4.
define metal_script
	$(2) $(METAL_ORFS) run RUN_SCRIPT=$(abspath $(METAL_TREE)/flow/scripts/$(1)) RUN_LOG_NAME_STEM=$(3) > /dev/null \
	  || { tail -n 30 $(METAL_FLOW)/logs/$(3).log; exit 1; }
endef

.PHONY: metal metal-tree metal-synth metal-nets metal-signoff metal-handoff metal-picture ci-metal metal-spares

metal: $(METAL_FLOW)/final.gds

# PATCHED COPY
$(METAL_OUT)/tree.sha256: FORCE
	$(call hash_stamp,$(ECO_FILES) | xargs -0 sha256sum,$(METAL_PATCHES))

$(METAL_TREE)/Makefile: $(METAL_OUT)/tree.sha256
	rm -rf $(METAL_OUT)/tree.new
	mkdir -p $(METAL_OUT)/tree.new $(METAL_TREE) $(METAL_FLOW)
	$(ECO_FILES) | xargs -0 tar -cf - | tar -xf - -C $(METAL_OUT)/tree.new
	for patch in $(METAL_PATCHES); do patch -p1 -s -d $(METAL_OUT)/tree.new < $$patch || exit 1; done
	rsync -rlc --delete --exclude /build $(METAL_OUT)/tree.new/ $(METAL_TREE)/
	rm -rf $(METAL_OUT)/tree.new
	ln -sfn .. $(METAL_TREE)/build
	ln -sfn ../spare/flow $(METAL_OUT)/base
	touch $@

metal-tree: $(METAL_TREE)/Makefile

metal-synth: $(METAL_TREE)/Makefile
	$(METAL_MAKE) synth

# NETS OF THE CHANGE
# The ports of the structural description are bound to nets of the routed
# 1.4 netlist by name or by function, and the changed registers are proved
# against the release's rules before the layout is touched.
METAL_LIBS  = $(filter-out %SRAM% %FAKE%,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_*))
METAL_NETS := $(METAL_FLOW)/metal_nets.tcl

$(METAL_FLOW)/nets.sha256: FORCE | spare
	$(call hash_stamp,echo $(METAL_LIBS),$(METAL_START)/6_final.v metal/orient_switch.v scripts/metal_nets.py scripts/eco_cones.py)

$(METAL_NETS): $(METAL_FLOW)/nets.sha256
	@printf '%s\n' $(METAL_LIBS) > $(METAL_FLOW)/libraries.txt
	python3 scripts/metal_nets.py $(METAL_START)/6_final.v metal/orient_switch.v $(METAL_FLOW)/libraries.txt $@.new
	mv $@.new $@

metal-nets: $(METAL_NETS)

# RECONNECTION AND ROUTE
# The spares of the change are taken by query from the free ones, their
# inputs leave the tie nets, and only the touched nets are routed again on
# M2 to M7. Each step saves a database.
METAL_INPUTS := $(METAL_NETS) $(addprefix $(METAL_START)/,6_final.odb 6_final.sdc) flow/scripts/metal_eco.tcl

$(METAL_FLOW)/metal.sha256: FORCE | $(METAL_TREE)/Makefile $(METAL_NETS)
	$(call hash_stamp,$(LAYPNR) --version; echo $(FLOW_HOME) $(FLOW_CORES); sha256sum $(METAL_TREE)/flow/config.mk,$(METAL_INPUTS))

$(METAL_FLOW)/5_route.odb: $(METAL_FLOW)/metal.sha256
	rm -rf $(METAL_FLOW)/[56]_* $(METAL_FLOW)/metal_[12]_* $(METAL_FLOW)/final.* $(METAL_FLOW)/metal_start.* \
	  $(METAL_FLOW)/reports $(METAL_FLOW)/logs
	mkdir -p $(METAL_FLOW)/reports $(METAL_FLOW)/logs
	cp $(METAL_START)/6_final.odb $(METAL_FLOW)/metal_start.odb
	cp $(METAL_START)/6_final.sdc $(METAL_FLOW)/metal_start.sdc
	METAL_NETS=$(abspath $(METAL_NETS)) METAL_REPORT=$(METAL_ABS)/reports/metal.txt \
	  METAL_NETS_OUT=$(METAL_ABS)/reports/metal_nets.txt METAL_USED=$(METAL_ABS)/reports/metal_used.txt \
	  $(METAL_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/metal_eco.tcl) RUN_LOG_NAME_STEM=5_metal > /dev/null \
	  || { tail -n 30 $(METAL_FLOW)/logs/5_metal.log; exit 1; }
	@cat $(METAL_FLOW)/reports/metal.txt
	@awk '/srcs:/ { if (/net:/) routed++; else fixed++ } \
	  END { printf "router violations: %d on nets, %d between macros\n", routed, fixed; exit routed > 0 }' \
	  $(METAL_FLOW)/reports/5_route_drc.rpt

# FINAL
# Extraction, netlist and GDS as for the release. The fill stage copies the
# database, since the flow adds no metal fill. The nets whose wires differ
# from 1.4's are listed from the two DEFs, since the detailed router may move
# a released wire beside a new one to clear a spacing fault.
$(METAL_FLOW)/final.gds: $(METAL_FLOW)/5_route.odb
	rm -f $(METAL_FLOW)/6_* $(METAL_FLOW)/final.*
	$(METAL_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(METAL_ORFS) do-gds
	cp $(METAL_FLOW)/6_final.def $(METAL_FLOW)/final.def
	cp $(METAL_FLOW)/6_final.v $(METAL_FLOW)/final.v
	python3 scripts/metal_wires.py $(METAL_START)/6_final.def $(METAL_FLOW)/6_final.def $(METAL_FLOW)/reports/metal_nets.txt \
	  $(METAL_FLOW)/reports/metal_rerouted.txt
	$(call metal_script,check_design.tcl,CHECK_STAGE=6_final CHECK_LEGAL=1 \
	  REPORT_FILE=$(METAL_ABS)/reports/6_final_design_checks.txt,6_final_check_design)
	@cat $(METAL_FLOW)/reports/6_final_design_checks.txt
	$(call metal_script,report_stage.tcl,CHECK_STAGE=6_final PARASITICS=$(METAL_ABS)/6_final.spef \
	  REPORT_FILE=$(METAL_ABS)/reports/6_final_timing.txt,6_final_timing)
	@sed -n '1,/^cells/p' $(METAL_FLOW)/reports/6_final_timing.txt
	$(call metal_script,report_clocks.tcl,CHECK_STAGE=6_final PARASITICS=$(METAL_ABS)/6_final.spef \
	  REPORT_FILE=$(METAL_ABS)/reports/6_final_clocks.txt,6_final_clocks)
	@cat $(METAL_FLOW)/reports/6_final_clocks.txt
	cp $(METAL_FLOW)/6_final.gds $@

# EQUIVALENCE HINTS
# The new registers sit in spare flops, whose names tell the equivalence
# search nothing. The synthesis stages of the patched RTL go to the search
# with their register ladder pointed at those flops.
$(METAL_FLOW)/stages/ladder.txt: $(METAL_FLOW)/final.gds metal/registers.txt scripts/metal_hints.py | metal-synth
	python3 scripts/metal_hints.py $(METAL_OUT)/synth/stages metal/registers.txt $(METAL_FLOW)/reports/metal_used.txt \
	  $(METAL_FLOW)/stages

# SIGN-OFF OF RELEASE 1.5
# The sign-off command in the copy, whose design and bench are the patched
# ones, then the project's checks on the same database: equivalence of the
# routed netlist to the 1.5 RTL, power with the switch off against the goals
# and with it set for the figure alone, gating, Vt share, scan shift through
# the chains of 1.4, reset, the spare check with the used spares apart and
# its planted fault, and the power breakdown. The floorplan and the buffers
# are those of 1.4, so they get no report of their own.
METAL_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
METAL_SPARE_START := $(METAL_OUT)/spare_start/spares_3_3_place_gp.txt
METAL_SPARES = SPARE_LIST_STEP= SPARE_START=$(abspath $(METAL_SPARE_START)) SPARE_USED=$(METAL_ABS)/reports/metal_used.txt

# The spare list of 1.4's first global placement, which the spare check
# compares places with, is written again in a folder of this release, so
# that it never races the check of 1.4 beside it.
$(METAL_SPARE_START): $(METAL_FLOW)/final.gds
	$(SPARE_MAKE) spare-list SPARE_START=$(abspath $@) CHECK_OUT=$(abspath $(@D))

metal-signoff: metal $(METAL_FLOW)/stages/ladder.txt $(METAL_SPARE_START)
	cd $(METAL_TREE) && signoff run $(METAL_CONFIG) -j 8 $(METAL_SIGNOFF_ARGS)
	$(METAL_MAKE) eq EQ_NETLIST=build/flow/final.v EQ_NAME=final EQ_STAGES=$(METAL_ABS)/stages
	$(METAL_MAKE) power POWER_STAGE=6_final
	$(METAL_MAKE) power POWER_STAGE=6_final CHECK_OUT=build/checks/orient_off POWER_PLUSARGS=+orient_off=1 \
	  POWER_CONFIRM='FIGURE orient_off 1' POWER_NO_GOALS=1
	$(METAL_MAKE) gating vt-share CHECK_DESIGN=build/flow/6_final.odb
	$(METAL_MAKE) scan-shift SCAN_STAGE=6_final SCAN_CHAINS=build/base/reports/scan_chains.tsv
	$(METAL_MAKE) reset-x
	$(METAL_MAKE) spares $(METAL_SPARES)
	$(METAL_MAKE) spare-fault $(METAL_SPARES)
	$(METAL_MAKE) spare-used-fault $(METAL_SPARES)
	$(METAL_MAKE) power-breakdown POWER_STAGE=6_final

metal-spares: $(METAL_SPARE_START)
	$(METAL_MAKE) spares $(METAL_SPARES)

# HAND-OFF OF RELEASE 1.5
# The views of the copy, and the spare list with the used spares marked. The
# LEF must equal that of 1.0.
metal-handoff: metal | $(HANDOFF_OUT)/handoff.pass
	$(METAL_MAKE) handoff
	$(METAL_MAKE) --no-print-directory spare-handoff-list SPARE_USED=$(METAL_ABS)/reports/metal_used.txt
	@if cmp -s $(HANDOFF_OUT)/egilsay_fm.lef $(METAL_OUT)/handoff/egilsay_fm.lef; then \
	  echo "LEF of 1.5 equals that of 1.0"; else echo "LEF of 1.5 differs from that of 1.0"; \
	  diff $(HANDOFF_OUT)/egilsay_fm.lef $(METAL_OUT)/handoff/egilsay_fm.lef | head -n 20; exit 1; fi

# PICTURE
# The used spares and the rerouted nets in colours of their own.
metal-picture: doc/layout_1_5.png

doc/layout_1_5.png: $(METAL_FLOW)/final.def
	METAL_USED=$(METAL_ABS)/reports/metal_used.txt METAL_CHANGED=$(METAL_ABS)/reports/metal_rerouted.txt \
	  $(METAL_MAKE) layout-picture
	cp $(METAL_TREE)/doc/layout.png $@

# CONTINUOUS INTEGRATION
# The bench, coverage and mutants of the 1.5 RTL. The layout change needs
# the routed 1.4 database, which CI does not build. The bench target has no
# prerequisite, since CI runs it beside the flows and makes the copy first.
ci-metal-bench:
	@test -f $(METAL_TREE)/Makefile || { echo "ci-metal-bench FAIL: no copy in $(METAL_TREE)"; exit 1; }
	cd $(METAL_TREE) && signoff run $(METAL_CONFIG) --only $(CI_GROUPS) -j 8 --out build/signoff/ci
