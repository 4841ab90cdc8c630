# POWER RECOVERY
# Release 1.3 is the speed grade of release 1.2 with its power recovered:
# the same function, clock, outline, pins and supply straps. Its changes
# are lowpower/recovery.patch, applied after the patches of releases 1.1 and
# 1.2 to a copy of the checkout in build/lowpower/tree, whose build folder is
# build/lowpower. The copy's own targets then build and check it, and it sees
# the routed layout of release 1.0 as build/base.
LOWPOWER_PATCHES := $(FAST_PATCHES) lowpower/recovery.patch
LOWPOWER_OUT     := build/lowpower
LOWPOWER_TREE    := $(LOWPOWER_OUT)/tree
LOWPOWER_MAKE     = $(MAKE) --no-print-directory -C $(LOWPOWER_TREE)
LOWPOWER_CONFIG  := signoff/egilsay_fm_lowpower.toml

.PHONY: lowpower lowpower-tree lowpower-signoff lowpower-handoff lowpower-picture ci-lowpower ci-lowpower-bench

# PATCHED COPY
$(LOWPOWER_OUT)/tree.sha256: FORCE
	$(call hash_stamp,$(ECO_FILES) | xargs -0 sha256sum,$(LOWPOWER_PATCHES))

$(LOWPOWER_TREE)/Makefile: $(LOWPOWER_OUT)/tree.sha256
	rm -rf $(LOWPOWER_OUT)/tree.new
	mkdir -p $(LOWPOWER_OUT)/tree.new $(LOWPOWER_TREE)
	$(ECO_FILES) | xargs -0 tar -cf - | tar -xf - -C $(LOWPOWER_OUT)/tree.new
	for patch in $(LOWPOWER_PATCHES); do patch -p1 -s -d $(LOWPOWER_OUT)/tree.new < $$patch || exit 1; done
	rsync -rlc --delete --exclude /build $(LOWPOWER_OUT)/tree.new/ $(LOWPOWER_TREE)/
	rm -rf $(LOWPOWER_OUT)/tree.new
	ln -sfn .. $(LOWPOWER_TREE)/build
	ln -sfn ../flow $(LOWPOWER_OUT)/base
	touch $@

lowpower-tree: $(LOWPOWER_TREE)/Makefile

# LAYOUT
lowpower: $(LOWPOWER_TREE)/Makefile
	$(LOWPOWER_MAKE) final

# SIGN-OFF OF RELEASE 1.3
# As for the speed grade: the sign-off command in the copy, then the
# project's checks on the same database, and the power breakdown of 1.3 and
# of 1.2. The breakdown of 1.2 reads the activity of 1.2's power check,
# which make signoff has run just before in fast-signoff; run alone, this
# target builds 1.2's layout and runs that check first.
LOWPOWER_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)

lowpower-signoff: lowpower fast | $(FLOW_OUT)/final.gds
	cd $(LOWPOWER_TREE) && signoff run $(LOWPOWER_CONFIG) -j 8 $(LOWPOWER_SIGNOFF_ARGS)
	$(LOWPOWER_MAKE) eq EQ_NETLIST=build/flow/final.v EQ_NAME=final
	$(LOWPOWER_MAKE) power POWER_STAGE=6_final
	$(LOWPOWER_MAKE) gating vt-share CHECK_DESIGN=build/flow/6_final.odb
	$(LOWPOWER_MAKE) scan-shift SCAN_STAGE=6_final
	$(LOWPOWER_MAKE) utilization UTILIZATION_TARGET=none
	$(LOWPOWER_MAKE) reset-x buffers
	$(LOWPOWER_MAKE) power-breakdown POWER_STAGE=6_final
	test -f $(FAST_OUT)/checks/power_6_final/full.saif || $(FAST_MAKE) power POWER_STAGE=6_final
	$(FAST_MAKE) power-breakdown POWER_STAGE=6_final

# HAND-OFF OF RELEASE 1.3
lowpower-handoff: lowpower | $(HANDOFF_OUT)/handoff.pass
	$(LOWPOWER_MAKE) handoff
	@if cmp -s $(HANDOFF_OUT)/egilsay_fm.lef $(LOWPOWER_OUT)/handoff/egilsay_fm.lef; then \
	  echo "LEF of 1.3 equals that of 1.0"; else echo "LEF of 1.3 differs from that of 1.0"; \
	  diff $(HANDOFF_OUT)/egilsay_fm.lef $(LOWPOWER_OUT)/handoff/egilsay_fm.lef | head -n 20; exit 1; fi

# PICTURE
lowpower-picture: doc/layout_1_3.png

doc/layout_1_3.png: $(LOWPOWER_OUT)/flow/final.def
	$(LOWPOWER_MAKE) layout-picture
	cp $(LOWPOWER_TREE)/doc/layout.png $@

# CONTINUOUS INTEGRATION
# The flow of 1.3 through global placement with its checks, the equivalence
# of its placed netlist and the early sign-off on its DEF; and the bench,
# coverage and mutants of its RTL. The bench target has no prerequisite,
# since CI runs it beside the flow and makes the copy first.
ci-lowpower: $(LOWPOWER_TREE)/Makefile
	$(LOWPOWER_MAKE) ci-flow SIGNOFF_CONFIG=$(LOWPOWER_CONFIG)

ci-lowpower-bench:
	@test -f $(LOWPOWER_TREE)/Makefile || { echo "ci-lowpower-bench FAIL: no copy in $(LOWPOWER_TREE)"; exit 1; }
	cd $(LOWPOWER_TREE) && signoff run $(LOWPOWER_CONFIG) --only $(CI_GROUPS) -j 8 --out build/signoff/ci
