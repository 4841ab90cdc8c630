# SPARE CELLS
# Release 1.4 is release 1.3 laid out again with spare modules for
# metal-only changes: the same function, clock, outline, pins and supply
# straps. Its changes are spare/spares.patch, applied after the patches of
# releases 1.1 to 1.3 to a copy of the checkout in build/spare/tree, whose
# build folder is build/spare. The copy's own targets then build and check
# it, and it sees the routed layout of release 1.0 as build/base.
SPARE_PATCHES := $(LOWPOWER_PATCHES) spare/spares.patch
SPARE_OUT     := build/spare
SPARE_TREE    := $(SPARE_OUT)/tree
SPARE_MAKE     = $(MAKE) --no-print-directory -C $(SPARE_TREE) PENDING_NAME=release-1.4
SPARE_CONFIG  := signoff/egilsay_fm_spare.toml

.PHONY: spare spare-tree spare-signoff spare-handoff spare-picture ci-spare spares spare-list spare-fault

# PATCHED COPY
$(SPARE_OUT)/tree.sha256: FORCE
	$(call hash_stamp,$(ECO_FILES) | xargs -0 sha256sum,$(SPARE_PATCHES))

$(SPARE_TREE)/Makefile: $(SPARE_OUT)/tree.sha256
	rm -rf $(SPARE_OUT)/tree.new
	mkdir -p $(SPARE_OUT)/tree.new $(SPARE_TREE)
	$(ECO_FILES) | xargs -0 tar -cf - | tar -xf - -C $(SPARE_OUT)/tree.new
	for patch in $(SPARE_PATCHES); do patch -p1 -s -d $(SPARE_OUT)/tree.new < $$patch || exit 1; done
	rsync -rlc --delete --exclude /build $(SPARE_OUT)/tree.new/ $(SPARE_TREE)/
	rm -rf $(SPARE_OUT)/tree.new
	ln -sfn .. $(SPARE_TREE)/build
	ln -sfn ../flow $(SPARE_OUT)/base
	touch $@

spare-tree: $(SPARE_TREE)/Makefile

# The insertion script is a global-placement input where it exists, in the
# copy alone. It is named here rather than in pnr.mk, whose part before the
# clock tree every release's floorplan stamp holds.
GLOBAL_PLACE_INPUTS += $(wildcard flow/scripts/spare_insert.tcl)

# LAYOUT
spare: $(SPARE_TREE)/Makefile
	$(SPARE_MAKE) final

# SPARE CHECK
# Run in the copy, on its routed database: the mix, area, reach, ties, open
# outputs and chains of the spares against the spare-cell note, and their
# cells, places and orientations against the list written when they were
# inserted. spare-fault plants a spare input on a function net in a copy of
# the database and passes only if the check then fails.
SPARE_DESIGN    ?= $(FLOW_OUT)/6_final.odb
SPARE_START     ?= $(CHECK_OUT)/spares_3_3_place_gp.txt
SPARE_LIST_STEP ?= spare-list
SPARE_USED      ?=
SPARE_USED_ARGS  = $(if $(SPARE_USED),SPARE_USED=$(abspath $(SPARE_USED)))

spare-list:
	@test -f $(FLOW_OUT)/3_3_place_gp.odb || { echo "spare_list FAIL: no database $(FLOW_OUT)/3_3_place_gp.odb"; exit 1; }
	$(call check_script,write_spare_list.tcl,CHECK_DESIGN=$(FLOW_ABS)/3_3_place_gp.odb LIST_FILE=$(abspath $(SPARE_START)),spare_list_3_3,)

spares: $(SPARE_LIST_STEP)
	$(call check_script,check_spares.tcl,CHECK_DESIGN=$(abspath $(SPARE_DESIGN)) SPARE_NOTE=$(abspath doc/spare_cells.rst) \
	  SPARE_START=$(abspath $(SPARE_START)) $(SPARE_USED_ARGS) $(PENDING_ARGS) REPORT_FILE=$(CHECK_ABS)/spares.txt,spares,$(CHECK_OUT)/spares.txt)

spare-fault: $(SPARE_LIST_STEP)
	@mkdir -p $(CHECK_OUT)/spare_fault
	$(call check_script,spare_fault.tcl,CHECK_DESIGN=$(abspath $(SPARE_DESIGN)) FAULT_DESIGN=$(CHECK_ABS)/spare_fault/fault.odb \
	  $(SPARE_USED_ARGS),spare_fault_plant,)
	@if $(MAKE) --no-print-directory spares SPARE_DESIGN=$(CHECK_OUT)/spare_fault/fault.odb CHECK_OUT=$(CHECK_OUT)/spare_fault \
	  SPARE_START=$(SPARE_START) > $(CHECK_OUT)/spare_fault/check.log 2>&1; then \
	  cat $(CHECK_OUT)/spare_fault/check.log; echo "spare_fault FAIL: the spare check passed a spare input on a function net"; exit 1; fi
	@grep -E '^(ties|chains) .* FAIL$$' $(CHECK_OUT)/spare_fault/check.log || \
	  { cat $(CHECK_OUT)/spare_fault/check.log; echo "spare_fault FAIL: the ties and chains items did not fail"; exit 1; }
	@echo "spare_fault PASS: the spare check failed on the planted input"

# SIGN-OFF OF RELEASE 1.4
# As for the power recovery: the sign-off command in the copy, then the
# project's checks on the same database, the spare check and its planted
# fault among them, and the power breakdown with the spares apart.
SPARE_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)

spare-signoff: spare | $(FLOW_OUT)/final.gds
	cd $(SPARE_TREE) && signoff run $(SPARE_CONFIG) -j 8 $(SPARE_SIGNOFF_ARGS)
	$(SPARE_MAKE) eq EQ_NETLIST=build/flow/final.v EQ_NAME=final
	$(SPARE_MAKE) power POWER_STAGE=6_final
	$(SPARE_MAKE) gating vt-share CHECK_DESIGN=build/flow/6_final.odb
	$(SPARE_MAKE) scan-shift SCAN_STAGE=6_final
	$(SPARE_MAKE) utilization UTILIZATION_TARGET=none
	$(SPARE_MAKE) reset-x buffers
	$(SPARE_MAKE) spares
	$(SPARE_MAKE) spare-fault
	$(SPARE_MAKE) power-breakdown POWER_STAGE=6_final

# HAND-OFF OF RELEASE 1.4
# The views of the copy with the spare list, written from the routed
# database. The LEF must equal that of 1.0.
spare-handoff: spare | $(HANDOFF_OUT)/handoff.pass
	$(SPARE_MAKE) handoff
	$(SPARE_MAKE) --no-print-directory spare-handoff-list
	@if cmp -s $(HANDOFF_OUT)/egilsay_fm.lef $(SPARE_OUT)/handoff/egilsay_fm.lef; then \
	  echo "LEF of 1.4 equals that of 1.0"; else echo "LEF of 1.4 differs from that of 1.0"; \
	  diff $(HANDOFF_OUT)/egilsay_fm.lef $(SPARE_OUT)/handoff/egilsay_fm.lef | head -n 20; exit 1; fi

.PHONY: spare-handoff-list
spare-handoff-list:
	$(call check_script,write_spare_list.tcl,CHECK_DESIGN=$(FLOW_ABS)/6_final.odb LIST_FILE=$(HANDOFF_ABS)/egilsay_fm_spares.txt \
	  $(SPARE_USED_ARGS),spare_list_final,)
	@test -s $(HANDOFF_OUT)/egilsay_fm_spares.txt || { echo "spare list FAIL: not written"; exit 1; }
	@echo "spare list: $$(grep -vc '^#' $(HANDOFF_OUT)/egilsay_fm_spares.txt) cells in $(HANDOFF_OUT)/egilsay_fm_spares.txt"

# PICTURE
spare-picture: doc/layout_1_4.png

doc/layout_1_4.png: $(SPARE_OUT)/flow/final.def
	$(SPARE_MAKE) layout-picture
	cp $(SPARE_TREE)/doc/layout.png $@

# CONTINUOUS INTEGRATION
# The flow of 1.4 through global placement, with the spares inserted, its
# checks, the equivalence of its placed netlist and the early sign-off on
# its DEF. Its RTL is that of 1.3, whose bench CI runs already.
ci-spare: $(SPARE_TREE)/Makefile
	$(SPARE_MAKE) ci-flow SIGNOFF_CONFIG=$(SPARE_CONFIG)

# USED SPARES LEFT OFF THE LIST
# After a metal change, the spare check runs again with the first used spare
# dropped from a copy of the list, and passes only if its used item then
# fails on that spare.
.PHONY: spare-used-fault
spare-used-fault: $(SPARE_LIST_STEP)
	@test -n "$(SPARE_USED)" || { echo "spare_used_fault FAIL: no list of used spares given"; exit 1; }
	@mkdir -p $(CHECK_OUT)/spare_used_fault
	@awk '!/^#/ && NF && !dropped { dropped = 1; print "dropped " $$2 > "/dev/stderr"; next } { print }' $(SPARE_USED) \
	  > $(CHECK_OUT)/spare_used_fault/used.txt
	@if $(MAKE) --no-print-directory spares SPARE_USED=$(CHECK_OUT)/spare_used_fault/used.txt CHECK_OUT=$(CHECK_OUT)/spare_used_fault \
	  > $(CHECK_OUT)/spare_used_fault/check.log 2>&1; then \
	  cat $(CHECK_OUT)/spare_used_fault/check.log; echo "spare_used_fault FAIL: the spare check passed a used spare left off the list"; exit 1; fi
	@grep -E '^used .* FAIL$$' $(CHECK_OUT)/spare_used_fault/check.log || \
	  { cat $(CHECK_OUT)/spare_used_fault/check.log; echo "spare_used_fault FAIL: the used item did not fail"; exit 1; }
	@echo "spare_used_fault PASS: the spare check failed on a used spare left off the list"
