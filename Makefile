ifndef FLOW_HOME
$(error FLOW_HOME must name the OpenROAD-flow-scripts flow folder)
endif

.PHONY: all
all: place

# A stage that fails part way leaves no result behind, so it reruns.
.DELETE_ON_ERROR:

include tools/synth.mk
include tools/pnr.mk
include tools/checks.mk
include tools/scan.mk
include tools/handoff.mk
include tools/eco.mk
include tools/fast.mk
include tools/lowpower.mk
include tools/spare.mk
include tools/metal.mk
include tools/narrow.mk
include tools/compact.mk

# CONTINUOUS INTEGRATION
# The sign-off command judges the bench, its coverage and its mutants; the
# flow runs through global placement with its checks; equivalence is proved
# on the placed netlist; the early sign-off judges constraints and taps on the
# placed DEF. The RTL of release 1.1 and that of release 1.3 get their bench,
# coverage and mutants, and the speed grade of release 1.2, the power
# recovery of release 1.3 and the spares of release 1.4 their flows through
# global placement with the same checks. The RTL of release 1.5 gets its
# bench, coverage and mutants too; its layout is a change in metal on the
# routed 1.4 database, which CI does not build. The derivative of release
# 1.6, the 1.5 RTL in its own outline, gets its flow through global
# placement with its own floorplan check, and so does the area recovery of
# release 1.7 in its smaller die. Two benches run at a time
# beside the flows, at eight jobs each, once the patched copies that both
# read are made.
SIGNOFF_CONFIG := signoff/egilsay_fm.toml
SIGNOFF_ARGS   ?=
CI_GROUPS      ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-trees ci-benches ci-flows ci-signoff ci-flow
ci: ci-trees
	@mkdir -p build
	@$(MAKE) --no-print-directory -j 2 --output-sync=target ci-benches > build/ci_benches.log 2>&1 & benches=$$!; \
	  $(MAKE) --no-print-directory ci-flows; flows=$$?; \
	  wait $$benches; benches=$$?; cat build/ci_benches.log; \
	  echo "ci: benches exit $$benches, flows exit $$flows"; \
	  test $$benches -eq 0 && test $$flows -eq 0

ci-trees: eco-tree fast-tree lowpower-tree spare-tree metal-tree narrow-tree compact-tree

ci-benches: ci-signoff ci-eco ci-lowpower-bench ci-metal-bench

ci-flows: ci-flow ci-fast ci-lowpower ci-spare ci-narrow ci-compact

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_GROUPS) -j 8 --out build/signoff/ci

ci-flow: build/flow/3_3_place_gp.v
	$(MAKE) --no-print-directory eq EQ_NETLIST=build/flow/3_3_place_gp.v EQ_NAME=place_gp
	signoff run $(SIGNOFF_CONFIG) --early build/flow/3_3_place_gp.def --out build/signoff/early

# SIGN-OFF
# The whole sign-off of each release's routed layout, then the project's own
# checks on the same database (the equivalence of the routed netlist among
# them): release 1.0, the change of 1.1, the speed grade of 1.2, the power
# recovery of 1.3, the spares of 1.4, the change in metal of 1.5, the
# derivative outline of 1.6 and its area recovery in 1.7. Run it from a
# clean checkout to rebuild every stage. After the layout of 1.0, the
# releases run in two lanes side by side, each a plain make of its own with
# every sign-off at eight jobs: 1.0, 1.2, 1.3 and 1.6 in one, and 1.1, 1.4
# and 1.5, which build on 1.0's routed layout, and 1.7 in the other. No make shares a job
# server with the flow's own make, whose steps must run in order, and the
# second lane takes the layout of 1.0 as it is, so that the two never write
# the same stamp. Each layout keeps its pinned thread count, so the results
# do not depend on what runs beside it.
# The change of 1.1 gets no utilization or buffer report: it keeps the
# floorplan of 1.0, and its edit is not one of the flow's stages.
SIGNOFF_FIRST  := base-signoff fast-signoff lowpower-signoff narrow-signoff
SIGNOFF_SECOND := eco-signoff spare-signoff metal-signoff compact-signoff

.PHONY: signoff base-signoff
signoff: build/flow/final.gds
	@$(MAKE) --no-print-directory -o build/flow/final.gds $(SIGNOFF_SECOND) > build/signoff_second.log 2>&1 & second=$$!; \
	  $(MAKE) --no-print-directory $(SIGNOFF_FIRST); first=$$?; \
	  wait $$second; second=$$?; cat build/signoff_second.log; \
	  echo "signoff: releases 1.0, 1.2, 1.3 and 1.6 exit $$first; releases 1.1, 1.4, 1.5 and 1.7 exit $$second"; \
	  test $$first -eq 0 && test $$second -eq 0

base-signoff: build/flow/final.gds
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory eq EQ_NETLIST=build/flow/final.v EQ_NAME=final
	$(MAKE) --no-print-directory power POWER_STAGE=6_final
	$(MAKE) --no-print-directory gating vt-share CHECK_DESIGN=build/flow/6_final.odb
	$(MAKE) --no-print-directory scan-shift SCAN_STAGE=6_final
	$(MAKE) --no-print-directory utilization reset-x buffers

# TIMING RECORDS
# The worst paths of a sign-off run, and the slack at the block's boundary
# apart from the internal paths, on the hand-off views. Name another run or
# hand-off folder to read release 1.1 (build/eco/signoff/egilsay_fm-eco and
# build/eco/handoff).
RECORD_OUT    := build/records
SIGNOFF_RUN   ?= build/signoff/egilsay_fm
BOUNDARY_VIEWS ?= $(HANDOFF_OUT)

.PHONY: release-paths boundary-slack

release-paths:
	@mkdir -p $(RECORD_OUT)
	python3 scripts/release_paths.py $(SIGNOFF_RUN) -o $(RECORD_OUT)/$(notdir $(SIGNOFF_RUN))_paths.rst

boundary-slack:
	@mkdir -p $(RECORD_OUT)
	python3 scripts/boundary_slack.py $(BOUNDARY_VIEWS) egilsay_fm --libraries $(BOUNDARY_VIEWS)/work \
	  --work $(RECORD_OUT)/boundary_$(notdir $(BOUNDARY_VIEWS)) -o $(RECORD_OUT)/boundary_$(subst /,_,$(BOUNDARY_VIEWS)).rst

# The worst setup path at SS into named pins (by default the ratio test's
# register), on the hand-off netlist and SDC with the sign-off's extraction.
# PATH_CORNER=ff with PATH_CHECK=min gives the worst hold paths at FF.
PATH_PINS   ?= u_reduce.upd_pass$$_DFF_P_/D
PATH_CORNER ?= ss
PATH_CHECK  ?= max
PATH_REPORT  = $(RECORD_OUT)/path_slack_$(notdir $(SIGNOFF_RUN))$(if $(filter ss,$(PATH_CORNER)),,_$(PATH_CORNER)).txt

.PHONY: path-slack

path-slack:
	@mkdir -p $(RECORD_OUT)
	PATH_LIBRARIES=$(BOUNDARY_VIEWS)/work/libs_$(PATH_CORNER).txt PATH_NETLIST=$(BOUNDARY_VIEWS)/egilsay_fm.v \
	  PATH_SPEF=$(SIGNOFF_RUN)/parasitics/$(shell echo $(PATH_CORNER) | tr a-z A-Z).spef PATH_SDC=$(BOUNDARY_VIEWS)/egilsay_fm_$(PATH_CORNER).sdc \
	  PATH_PINS='$(PATH_PINS)' PATH_CHECK=$(PATH_CHECK) \
	  sta -no_init -no_splash -exit flow/scripts/path_slack.tcl > $(PATH_REPORT) 2>&1; \
	  status=$$?; grep -E '^PATH|path_slack FAIL' $(PATH_REPORT); \
	  grep -q '^PATH' $(PATH_REPORT) && [ $$status -eq 0 ]
