# SPEED GRADE
# Release 1.2 is the function of release 1.1 (the RTL with eco/maxdist.patch)
# built again from synthesis to GDS at a core period of 800 ps, as a drop-in
# for the outline, pins and supply straps of release 1.0. Its settings are
# the patches of fast/, applied after the change of release 1.1 to a copy of
# the checkout in build/fast/tree, whose build folder is build/fast. The
# copy's own targets then build and check the grade, and it sees the routed
# layout of release 1.0 as build/base.
FAST_PATCHES := $(ECO_PATCH) fast/grade.patch $(wildcard fast/timing.patch)
FAST_OUT     := build/fast
FAST_TREE    := $(FAST_OUT)/tree
FAST_MAKE     = $(MAKE) --no-print-directory -C $(FAST_TREE)
FAST_CONFIG  := signoff/egilsay_fm_fast.toml

.PHONY: fast fast-tree fast-signoff fast-handoff fast-picture ci-fast

# PATCHED COPY
# Brought up to date when a file of the checkout or a patch changes, file by
# file, so that a run in the copy keeps its folder.
$(FAST_OUT)/tree.sha256: FORCE
	$(call hash_stamp,$(ECO_FILES) | xargs -0 sha256sum,$(FAST_PATCHES))

$(FAST_TREE)/Makefile: $(FAST_OUT)/tree.sha256
	rm -rf $(FAST_OUT)/tree.new
	mkdir -p $(FAST_OUT)/tree.new $(FAST_TREE)
	$(ECO_FILES) | xargs -0 tar -cf - | tar -xf - -C $(FAST_OUT)/tree.new
	for patch in $(FAST_PATCHES); do patch -p1 -s -d $(FAST_OUT)/tree.new < $$patch || exit 1; done
	rsync -rlc --delete --exclude /build $(FAST_OUT)/tree.new/ $(FAST_TREE)/
	rm -rf $(FAST_OUT)/tree.new
	ln -sfn .. $(FAST_TREE)/build
	ln -sfn ../flow $(FAST_OUT)/base
	touch $@

fast-tree: $(FAST_TREE)/Makefile

# LAYOUT
# Synthesis and every stage of the flow in the copy, each rerun only when the
# sums of its inputs change.
fast: $(FAST_TREE)/Makefile
	$(FAST_MAKE) final

# SIGN-OFF OF THE SPEED GRADE
# The sign-off command runs from the copy, then the project's checks on the
# same database. The grade has its own netlist, so the equivalence check
# proves the routed netlist equal to the RTL that it was built from. The
# outline is that of 1.0, so utilization is reported and not held to the
# floorplan's target.
FAST_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)

fast-signoff: fast | $(FLOW_OUT)/final.gds
	cd $(FAST_TREE) && signoff run $(FAST_CONFIG) -j 8 $(FAST_SIGNOFF_ARGS)
	$(FAST_MAKE) eq EQ_NETLIST=build/flow/final.v EQ_NAME=final
	$(FAST_MAKE) power POWER_STAGE=6_final
	$(FAST_MAKE) gating vt-share CHECK_DESIGN=build/flow/6_final.odb
	$(FAST_MAKE) scan-shift SCAN_STAGE=6_final
	$(FAST_MAKE) utilization UTILIZATION_TARGET=none
	$(FAST_MAKE) reset-x buffers

# HAND-OFF OF RELEASE 1.2
# The views of the copy, with the same checks. The grade is a drop-in for
# release 1.0, so its LEF must equal that of 1.0.
fast-handoff: fast | $(HANDOFF_OUT)/handoff.pass
	$(FAST_MAKE) handoff
	@if cmp -s $(HANDOFF_OUT)/egilsay_fm.lef $(FAST_OUT)/handoff/egilsay_fm.lef; then \
	  echo "LEF of 1.2 equals that of 1.0"; else echo "LEF of 1.2 differs from that of 1.0"; \
	  diff $(HANDOFF_OUT)/egilsay_fm.lef $(FAST_OUT)/handoff/egilsay_fm.lef | head -n 20; exit 1; fi

# PICTURE
# The routed layout of the grade, drawn as that of 1.0 is.
fast-picture: doc/layout_1_2.png

doc/layout_1_2.png: $(FAST_OUT)/flow/final.def
	$(FAST_MAKE) layout-picture
	cp $(FAST_TREE)/doc/layout.png $@

# CONTINUOUS INTEGRATION
# The grade's flow through global placement with its checks, the
# equivalence of its placed netlist and the early sign-off on its DEF.
ci-fast: $(FAST_TREE)/Makefile
	$(FAST_MAKE) ci-flow SIGNOFF_CONFIG=$(FAST_CONFIG)
