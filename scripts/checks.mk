# Own physical and timing checks

CHECKS := $(BUILD)/checks
FAULTS := $(CHECKS)/faults
CHECK_CORNERS := SS FF
CHECK_TARGETS := flat-timing gray-crossings clock-targets slvt-share floorplan-targets checks-faults \
  model-accuracy

# Each check session takes four threads, and a lock keeps flat sessions of
# targets that make runs side by side one at a time
$(CHECK_TARGETS): THREADS := 4
FLAT_LOCK = flock $(CHECKS)/flat.lock env

# Partition inputs, read when a check runs, since the partition is rebuilt
# in place
PORT_LAYOUT ?= $(BUILD)/rseq_port/final.odb
PORT_NETLIST ?= $(BUILD)/rseq_port/final.v
PORT_SPEF ?= $(BUILD)/rseq_port/handoff/rseq_port.spef

# Top inputs: the routed top by default. TOP_STAGE=4_place takes the placed
# top with estimated wires, and times it with ideal clocks.
TOP_STAGE ?= final
TOP_LAYOUT ?= $(BUILD)/rseq_top/$(TOP_STAGE).odb
TOP_NETLIST ?= $(BUILD)/rseq_top/$(TOP_STAGE).v
ifeq ($(TOP_STAGE),final)
TOP_SPEF ?= $(BUILD)/rseq_top/final.spef
TOP_CLOCKS ?= propagated
else
TOP_SPEF ?= $(CHECKS)/flat/rseq_top.$(TOP_STAGE).spef
TOP_CLOCKS ?= ideal
endif

FLAT_ENV = TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) PORT_NETLIST=$(PORT_NETLIST) \
  FUNC_SDC=constraints/rseq_top.func.sdc SHIFT_SDC=constraints/rseq_top.shift.sdc

# Run one session (name, environment, script, optional lock) and show its
# report. A failed session sets the recipe's status, and the sessions after
# it still run.
define check_session
echo "$(1): $(3)"; \
rm -f $(CHECKS)/$(1).txt; \
$(2) REPORT=$(CHECKS)/$(1).txt $(4) $(PNR_RUN) $(3) > $(CHECKS)/logs/$(1).log 2>&1 || status=1; \
if [ -f $(CHECKS)/$(1).txt ]; then cat $(CHECKS)/$(1).txt; \
else echo "$(1): no report, last lines of $(CHECKS)/logs/$(1).log:"; tail -n 5 $(CHECKS)/logs/$(1).log; status=1; fi;
endef

# Estimate the wires of a placed top, which has no SPEF of its own
define top_estimate
$(if $(filter-out final,$(TOP_STAGE)),echo "estimate_spef: $(TOP_LAYOUT)"; \
$(rseq_top_ENV) LAYOUT=$(TOP_LAYOUT) SPEF=$(TOP_SPEF) $(PNR_RUN) scripts/estimate_spef.tcl \
  > $(CHECKS)/logs/estimate_spef.log 2>&1 || { status=1; tail -n 5 $(CHECKS)/logs/estimate_spef.log; };)
endef

flat-timing:
	@mkdir -p $(CHECKS)/logs; status=0; \
	$(top_estimate) \
	$(foreach corner,$(CHECK_CORNERS),$(call check_session,flat_timing_$(corner),\
	  $(FLAT_ENV) PORT_SPEF=$(PORT_SPEF) TOP_CLOCKS=$(TOP_CLOCKS) CORNER=$(corner),scripts/flat_timing.tcl,$(FLAT_LOCK))) \
	exit $$status

# The partition alone, then every copy in the flat top, whose sessions
# write the table of all crossings
GRAY_TABLE := $(CHECKS)/gray_crossings.csv
gray-crossings:
	@mkdir -p $(CHECKS)/logs; status=0; \
	$(foreach corner,$(CHECK_CORNERS),$(call check_session,gray_crossings_$(corner),\
	  $(rseq_port_ENV) LAYOUT=$(PORT_LAYOUT) CORNER=$(corner),scripts/gray_crossings.tcl)) \
	rm -f $(GRAY_TABLE); \
	$(top_estimate) \
	$(foreach corner,$(CHECK_CORNERS),$(call check_session,gray_crossings_hierarchy_$(corner),\
	  $(FLAT_ENV) PORT_SPEF=$(PORT_SPEF) TOP_CLOCKS=$(TOP_CLOCKS) SCOPE=hierarchy TABLE=$(GRAY_TABLE) CORNER=$(corner),\
	  scripts/gray_crossings.tcl,$(FLAT_LOCK))) \
	echo "gray-crossings: table in $(GRAY_TABLE)"; \
	exit $$status

# Slack through every partition pin on the partition's Liberty models and in
# the flat top, setup at SS and hold at FF. The flat session reads the model
# session's slacks, so the pair of a corner runs in that order.
MODEL_SLACKS := $(CHECKS)/model_accuracy
model-accuracy:
	@mkdir -p $(CHECKS)/logs; status=0; \
	rm -rf $(MODEL_SLACKS); \
	$(foreach corner,$(CHECK_CORNERS),$(foreach view,model flat,$(call check_session,model_accuracy_$(view)_$(corner),\
	  $(FLAT_ENV) PORT_SPEF=$(PORT_SPEF) PORT_VIEWS=$(PORT_VIEWS) VIEW=$(view) CORNER=$(corner) \
	    SLACKS_DIR=$(MODEL_SLACKS),scripts/model_accuracy.tcl,$(FLAT_LOCK)))) \
	exit $$status

# Skew across the hierarchy needs the top's tree, so its clocks are always
# propagated here
clock-targets:
	@mkdir -p $(CHECKS)/logs; status=0; \
	$(foreach corner,$(CHECK_CORNERS),$(call check_session,clock_targets_partition_$(corner),\
	  $(rseq_port_ENV) SCOPE=partition LAYOUT=$(PORT_LAYOUT) CORNER=$(corner),scripts/clock_targets.tcl)) \
	$(top_estimate) \
	$(foreach corner,$(CHECK_CORNERS),$(call check_session,clock_targets_hierarchy_$(corner),\
	  $(FLAT_ENV) PORT_SPEF=$(PORT_SPEF) TOP_CLOCKS=propagated SCOPE=hierarchy CORNER=$(corner),scripts/clock_targets.tcl,\
	  $(FLAT_LOCK))) \
	exit $$status

slvt-share:
	@mkdir -p $(CHECKS)/logs; status=0; \
	rm -f $(CHECKS)/slvt/rseq_port.counts; \
	$(call check_session,slvt_share_rseq_port,\
	  $(rseq_port_ENV) LAYOUT=$(PORT_LAYOUT) COUNTS=$(CHECKS)/slvt/rseq_port.counts,scripts/slvt_share.tcl) \
	$(call check_session,slvt_share_rseq_top,\
	  $(rseq_top_ENV) LAYOUT=$(TOP_LAYOUT) COUNTS=$(CHECKS)/slvt/rseq_port.counts,scripts/slvt_share.tcl) \
	exit $$status

floorplan-targets:
	@mkdir -p $(CHECKS)/logs; status=0; \
	$(call check_session,floorplan_targets_rseq_port,$(rseq_port_ENV) LAYOUT=$(PORT_LAYOUT),scripts/floorplan_targets.tcl) \
	$(call check_session,floorplan_targets_rseq_top,$(rseq_top_ENV) LAYOUT=$(TOP_LAYOUT),scripts/floorplan_targets.tcl) \
	exit $$status

# Run one bad input case (name, preparation, check environment, check script,
# expected failed item, optional lock), at the slow corner
define fault_case
echo "fault $(1): preparing"; \
if $(2) > $(FAULTS)/logs/$(1).log 2>&1; then \
  tests/cases/faults/expect_failure.sh $(1) $(FAULTS)/$(1)/report.txt '$(strip $(5))' \
    env $(3) CORNER=SS REPORT=$(FAULTS)/$(1)/report.txt $(6) $(PNR_RUN) $(4) || status=1; \
else echo "fault $(1): preparation failed, last lines of $(FAULTS)/logs/$(1).log:"; \
  tail -n 5 $(FAULTS)/logs/$(1).log; status=1; fi;
endef

checks-faults:
	@mkdir -p $(CHECKS)/logs $(FAULTS)/logs; status=0; \
	$(call fault_case,gray_sync_moved,\
	  $(rseq_port_ENV) LAYOUT=$(PORT_LAYOUT) OUTPUT=$(FAULTS)/gray_sync_moved/final.odb \
	    $(PNR_RUN) tests/cases/faults/gray_sync_moved.tcl,\
	  $(rseq_port_ENV) LAYOUT=$(FAULTS)/gray_sync_moved/final.odb,scripts/gray_crossings.tcl,\
	  u_eb0.write_gray -> u_eb0.u_write_gray_sync (delay|spread)) \
	$(call fault_case,clock_leaf_delayed,\
	  $(rseq_port_ENV) LAYOUT=$(PORT_LAYOUT) OUTPUT=$(FAULTS)/clock_leaf_delayed/final.odb \
	    $(PNR_RUN) tests/cases/faults/clock_leaf_delayed.tcl,\
	  $(rseq_port_ENV) SCOPE=partition LAYOUT=$(FAULTS)/clock_leaf_delayed/final.odb,scripts/clock_targets.tcl,\
	  rx0_clk skew) \
	$(call fault_case,slvt_mass_swap,\
	  $(rseq_port_ENV) LAYOUT=$(PORT_LAYOUT) OUTPUT=$(FAULTS)/slvt_mass_swap/final.odb \
	    $(PNR_RUN) tests/cases/faults/slvt_mass_swap.tcl,\
	  $(rseq_port_ENV) LAYOUT=$(FAULTS)/slvt_mass_swap/final.odb COUNTS=$(FAULTS)/slvt_mass_swap/rseq_port.counts,\
	  scripts/slvt_share.tcl,rseq_port: [0-9]+ SLVT) \
	$(call fault_case,buffers_upsized,\
	  $(rseq_port_ENV) LAYOUT=$(PORT_LAYOUT) OUTPUT=$(FAULTS)/buffers_upsized/final.odb \
	    $(PNR_RUN) tests/cases/faults/buffers_upsized.tcl,\
	  $(rseq_port_ENV) LAYOUT=$(FAULTS)/buffers_upsized/final.odb,scripts/floorplan_targets.tcl,\
	  utilization [0-9.]+%) \
	$(call fault_case,channel_widened,\
	  $(rseq_top_ENV) LAYOUT=$(TOP_LAYOUT) OUTPUT=$(FAULTS)/channel_widened/rseq_top.def \
	    $(PNR_RUN) tests/cases/faults/channel_widened.tcl,\
	  $(rseq_top_ENV) LAYOUT=$(FAULTS)/channel_widened/rseq_top.def,scripts/floorplan_targets.tcl,\
	  u_port6 to u_port7) \
	$(top_estimate) \
	$(call fault_case,spef_missing,\
	  rm -f $(FAULTS)/spef_missing/rseq_port.spef,\
	  $(FLAT_ENV) PORT_SPEF=$(FAULTS)/spef_missing/rseq_port.spef TOP_CLOCKS=$(TOP_CLOCKS),scripts/flat_timing.tcl,\
	  input .*spef_missing/rseq_port.spef exists,$(FLAT_LOCK)) \
	tests/cases/faults/expect_failure.sh power_over_limit $(FAULTS)/power_over_limit/report.txt 'standard cells' \
	  python3 scripts/power_target.py --top-breakdown tests/cases/power_release_1.0.txt \
	    --port-report tests/cases/power_release_1.0.txt --limit-mw $(POWER_LIMIT_MW) \
	    --report $(FAULTS)/power_over_limit/report.txt || status=1; \
	$(call fault_case,spef_names_stale,\
	  tests/cases/faults/spef_names_stale.sh $(PORT_SPEF) $(FAULTS)/spef_names_stale/rseq_port.spef,\
	  $(FLAT_ENV) PORT_SPEF=$(FAULTS)/spef_names_stale/rseq_port.spef TOP_CLOCKS=$(TOP_CLOCKS),scripts/flat_timing.tcl,\
	  parasitics on every loaded net,$(FLAT_LOCK)) \
	exit $$status

.PHONY: $(CHECK_TARGETS)
