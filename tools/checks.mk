# PROJECT CHECKS
# Targets that sign-off does not measure. Every check prints a PASS or FAIL
# line with its figure and fails the make on a miss or on an input it cannot
# read. The checks read what the flow left and never rebuild it.
CHECK_OUT          := build/checks
CHECK_ABS           = $(abspath $(CHECK_OUT))
CHECK_THREADS      := 4
CHECK_DESIGN       ?= $(FLOW_OUT)/3_place.odb
UTILIZATION_DESIGN ?= $(FLOW_OUT)/2_floorplan.odb
POWER_STAGE        ?= 3_place
CELL_MODELS        := $(CHECK_OUT)/cells.v
RESET_X_BENCH      := tests/reset_x_tb.sv
BENCH_FILES        := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))

.PHONY: own-checks power power-place gating vt-share utilization reset-x buffers

# Every check runs, so that one miss does not hide the others.
own-checks:
	@failed=; for check in power-place gating vt-share utilization reset-x; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "own-checks FAIL:$$failed"; exit 1; fi; echo "own-checks PASS"

# A project script in a laypnr session with the settings of the flow. Its
# report is shown whether it passes or not, and the end of its log when it
# stopped without one.
define check_script
	@mkdir -p $(CHECK_OUT)/logs
	@rm -f $(4)
	@$(2) $(ORFS) NUM_CORES=$(CHECK_THREADS) LOG_DIR=$(CHECK_ABS)/logs run RUN_SCRIPT=$(abspath flow/scripts/$(1)) \
	  RUN_LOG_NAME_STEM=$(3) > /dev/null; status=$$?; \
	  if [ -s "$(4)" ]; then cat $(4); \
	  elif [ $$status -ne 0 ] || [ -n "$(4)" ]; then tail -n 15 $(CHECK_OUT)/logs/$(3).log; \
	    echo "$(3) FAIL: stopped without a result"; status=1; fi; \
	  exit $$status
endef

# PENDING LIST
# A release that names itself in PENDING_NAME lets its checks report the
# misses that signoff/pending lists under that name as pending. The project's
# rows are keyed NAME/CHECK/ITEM, because the sign-off command takes every key
# with a colon as one of its own checks. The scripts read NAME:CHECK:ITEM, so
# they get a copy of the release's rows in that form.
PENDING_LIST = $(if $(PENDING_NAME),$(CHECK_OUT)/pending.txt)
PENDING_ARGS = $(if $(PENDING_NAME),PENDING_FILE=$(abspath $(PENDING_LIST)) PENDING_NAME=$(PENDING_NAME))

$(CHECK_OUT)/pending.txt: FORCE
	@test -f signoff/pending || { echo "pending FAIL: no signoff/pending"; exit 1; }
	@mkdir -p $(@D)
	@awk -v name='$(PENDING_NAME)' ' \
	  !match($$0, /^[^ \t]+/) { next } \
	  { key = substr($$0, 1, RLENGTH); reason = substr($$0, RLENGTH + 1) } \
	  index(key, name "/") != 1 { next } \
	  split(key, part, "/") != 3 || part[2] == "" || part[3] == "" || key ~ /:/ { \
	    printf "pending FAIL: key %s in signoff/pending is not %s/CHECK/ITEM\n", key, name > "/dev/stderr"; \
	    failed = 1; next } \
	  { print name ":" part[2] ":" part[3] reason } \
	  END { exit failed }' signoff/pending > $@.new || { rm -f $@ $@.new; exit 1; }
	@mv $@.new $@

power power-place spares: $(PENDING_LIST)

# CELL MODELS
$(CELL_MODELS): $(SYNTH_LIBS)
	@mkdir -p $(@D)
	gatesyn models $(addprefix --lib ,$(filter-out %/fakeram7_64x256.lib %/fakeram_256x64.lib %/fakeregfile_128x64.lib,$(shell cat $(SYNTH_LIBS)))) \
	  -o $@ > $(CHECK_OUT)/cells.log 2>&1 || { cat $(CHECK_OUT)/cells.log; rm -f $@; exit 1; }

# POWER WINDOWS
# POWER_PLUSARGS adds to the workload run of the bench, POWER_CONFIRM names a
# line that the run must then print, and POWER_NO_GOALS=1 leaves a release's
# goals out, for a figure that has none.
POWER_PLUSARGS  ?=
POWER_CONFIRM   ?=
POWER_NO_GOALS  ?=
POWER_GOAL_ARGS  = $(if $(POWER_NO_GOALS),POWER_NO_GOALS=$(POWER_NO_GOALS))

# The workload run of the bench on the netlist of a saved stage gives the
# activity of the full, idle and quarter windows, and each is priced on that
# stage's database.
define power_windows
	@test -f $(FLOW_OUT)/$(1).odb || { echo "power_$(1) FAIL: no database $(FLOW_OUT)/$(1).odb"; exit 1; }
	@rm -rf $(CHECK_OUT)/power_$(1)
	@mkdir -p $(CHECK_OUT)/power_$(1)
	$(call check_script,write_netlist.tcl,ODB_FILE=$(FLOW_ABS)/$(1).odb NETLIST_FILE=$(CHECK_ABS)/power_$(1)/netlist.v,power_$(1)_netlist,)
	POWER_PLUSARGS='$(POWER_PLUSARGS)' POWER_CONFIRM='$(POWER_CONFIRM)' tools/power_sim.sh $(CHECK_OUT)/power_$(1) $(CHECK_OUT)/power_$(1)/netlist.v $(CELL_MODELS) $(BENCH_FILES)
	python3 scripts/vcd_windows.py $(CHECK_OUT)/power_$(1)/workload.vcd $(CHECK_OUT)/power_$(1)/sim.log \
	  --out $(CHECK_OUT)/power_$(1)/
	$(call check_script,power_windows.tcl,POWER_STAGE=$(1) SAIF_DIR=$(CHECK_ABS)/power_$(1) $(PENDING_ARGS) $(POWER_GOAL_ARGS) \
	  REPORT_FILE=$(CHECK_ABS)/power_$(1)/power.txt,power_$(1),$(CHECK_OUT)/power_$(1)/power.txt)
endef

power-place: $(CELL_MODELS)
	$(call power_windows,3_place)

power: $(CELL_MODELS)
	$(call power_windows,$(POWER_STAGE))

# CLOCK GATING, VT MIX AND UTILIZATION
gating:
	$(call check_script,check_gating.tcl,CHECK_DESIGN=$(abspath $(CHECK_DESIGN)) REPORT_FILE=$(CHECK_ABS)/gating.txt,gating,$(CHECK_OUT)/gating.txt)

vt-share:
	$(call check_script,check_vt.tcl,CHECK_DESIGN=$(abspath $(CHECK_DESIGN)) REPORT_FILE=$(CHECK_ABS)/vt_share.txt,vt_share,$(CHECK_OUT)/vt_share.txt)

# UTILIZATION_TARGET=none reports the figure without a target, for a
# netlist built into an outline that an earlier release fixed.
UTILIZATION_TARGET ?= 0.54

utilization:
	$(call check_script,check_utilization.tcl,CHECK_DESIGN=$(abspath $(UTILIZATION_DESIGN)) UTILIZATION_TARGET=$(UTILIZATION_TARGET) \
	  REPORT_FILE=$(CHECK_ABS)/utilization.txt,utilization,$(CHECK_OUT)/utilization.txt)

# BUFFERS BY ORIGIN
# A laypnr session holds one database, so each saved stage lists its buffers
# and inverters in a session of its own. The report then finds the first
# stage of every buffer of the design. The first stage must be the
# synthesized netlist.
BUFFER_DESIGN ?= $(FLOW_OUT)/6_final.odb
BUFFER_STAGES ?= 1_2_yosys.v 2_floorplan.odb 3_3_place_gp.odb 3_4_place_resized.odb 3_place.odb 4_cts.odb \
  5_1_grt.odb 5_route.odb
BUFFER_LOGS   ?= 2_1_floorplan 3_3_place_gp 3_4_place_resized 4_1_cts 5_1_grt
BUFFER_LISTS   = $(foreach stage,$(BUFFER_STAGES),$(CHECK_OUT)/buffers/$(basename $(stage)).txt)

buffers: $(BUFFER_LISTS)
	$(call check_script,report_buffers.tcl,CHECK_DESIGN=$(abspath $(BUFFER_DESIGN)) BUFFER_LISTS='$(abspath $(BUFFER_LISTS))' \
	  BUFFER_LOGS='$(foreach log,$(BUFFER_LOGS),$(FLOW_ABS)/logs/$(log).log)' REPORT_FILE=$(CHECK_ABS)/buffers.txt,buffers,$(CHECK_OUT)/buffers.txt)

$(CHECK_OUT)/buffers/%.txt: FORCE
	@mkdir -p $(@D)
	$(call check_script,list_buffers.tcl,CHECK_DESIGN=$(FLOW_ABS)/$(filter $*.%,$(BUFFER_STAGES)) LIST_FILE=$(abspath $@),buffers_$*,)

# RESET TO KNOWN VALUES
# A short four-state run of the RTL and of the synthesized netlist, from X.
define reset_x_run
	@poppy sim $(2) $(RESET_X_BENCH) --top reset_x_tb --timescale 1ns/1ps -nospecify --threads $(CHECK_THREADS) \
	  > $(CHECK_OUT)/reset_x/$(1).log 2>&1; status=$$?; \
	  grep -E '^(reset_x|ERROR)' $(CHECK_OUT)/reset_x/$(1).log | head -n 20 | sed 's/^/$(1): /'; \
	  if [ $$status -ne 0 ] || ! grep -q '^reset_x PASS' $(CHECK_OUT)/reset_x/$(1).log; then \
	    tail -n 5 $(CHECK_OUT)/reset_x/$(1).log; echo "reset_x FAIL on the $(1)"; exit 1; fi
endef

reset-x: $(CELL_MODELS)
	@rm -rf $(CHECK_OUT)/reset_x
	@mkdir -p $(CHECK_OUT)/reset_x
	$(call reset_x_run,rtl,$(RTL_FILES) $(wildcard sim/models/*.sv))
	@tools/gate_models.sh $(SYNTH_NETLIST) $(CHECK_OUT)/reset_x/models > $(CHECK_OUT)/reset_x/models.f
	$(call reset_x_run,netlist,$(CELL_MODELS) -f $(CHECK_OUT)/reset_x/models.f $(SYNTH_NETLIST))

# POWER BREAKDOWN
# The power of a stage's cells by kind and by unit, priced with the activity
# that the power check left for the same stage.
BREAKDOWN_OUT = $(CHECK_OUT)/breakdown_$(POWER_STAGE)

.PHONY: power-breakdown
power-breakdown:
	@test -f $(CHECK_OUT)/power_$(POWER_STAGE)/full.saif || \
	  { echo "power_breakdown FAIL: no activity for $(POWER_STAGE), the power check has not run on it"; exit 1; }
	@rm -rf $(BREAKDOWN_OUT)
	@mkdir -p $(BREAKDOWN_OUT)
	$(call check_script,power_breakdown.tcl,POWER_STAGE=$(POWER_STAGE) SAIF_DIR=$(CHECK_ABS)/power_$(POWER_STAGE) \
	  BREAKDOWN_DIR=$(abspath $(BREAKDOWN_OUT)),power_breakdown_$(POWER_STAGE),)
	python3 scripts/power_breakdown.py $(BREAKDOWN_OUT) --title "Power breakdown of $(POWER_STAGE)" \
	  -o $(BREAKDOWN_OUT)/breakdown.txt
