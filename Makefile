# Roraima-SEQ build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
BUILD := build
export THREADS PLATFORM_DIR

include tools/tools.mk

# Sources by level
RTL_COMMON := rtl/rseq_pkg.sv $(sort $(wildcard rtl/common/*.sv))
RTL_rseq_port := $(filter-out rtl/common/sram_%,$(RTL_COMMON)) $(sort $(wildcard rtl/port/*.sv))
RTL_rseq_top := $(RTL_COMMON) $(sort $(wildcard rtl/port/*.sv)) $(sort $(wildcard rtl/top/*.sv))
SDC_rseq_port := constraints/rseq_port.func.sdc
SDC_rseq_top := constraints/rseq_top.func.sdc

# Macro views; the top takes the partition's routed hand-off views
HANDOFF := $(BUILD)/rseq_port/handoff
PORT_VIEWS := $(HANDOFF)
FAKERAMS := fakeram7_256x256 fakeram7_256x32 fakeram_256x64
MACRO_LIBS_rseq_port :=
MACRO_LIBS_rseq_top := $(foreach ram,$(FAKERAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib) \
  $(PORT_VIEWS)/rseq_port_SS.lib
MACRO_LEFS_rseq_top := $(foreach ram,$(FAKERAMS),$(PLATFORM_DIR)/lef/$(ram).lef) \
  $(PORT_VIEWS)/rseq_port.lef
BOXES_rseq_top := rseq_port
VIEWS_rseq_top := $(PORT_VIEWS)/rseq_port.lef $(foreach corner,SS TT FF,$(PORT_VIEWS)/rseq_port_$(corner).lib)

FLOW_COMMON := tools/tools.mk tools/pnr_hooks.tcl flow/load.tcl flow/platform.cfg.tcl

# A stamp holds the hashes of a stage's inputs and is rewritten only when
# they change, so a stage reruns on new content, never on a new date.
define write_stamp
@mkdir -p $(@D)
@sha256sum $(1) > $@.next
@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "Inputs of $(@F) changed"; fi
endef

# Stage rule: level, stage, output, hashed inputs, recipe. Inputs under
# build/ are brought up to date before they are hashed.
define stage
$(BUILD)/$(1)/stamps/$(2): FORCE | $(filter $(BUILD)/%,$(4))
	$$(call write_stamp,$(4))
$(3): $(BUILD)/$(1)/stamps/$(2)
	@mkdir -p $$(@D) $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	$(5)
endef

define level_rules
$(1)_DIR := $(BUILD)/$(1)
$(1)_ENV = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILES="$(SDC_$(1))" PORT_VIEWS=$(PORT_VIEWS)
$(1)_FLOW := $(FLOW_COMMON) flow/$(1).cfg.tcl

$(call stage,$(1),synth,$(BUILD)/$(1)/synth/$(1).v,\
  $(RTL_$(1)) $(SDC_$(1)) $(SYNTH_SCRIPT) tools/tools.mk $(MACRO_LIBS_$(1)),\
  $$($(1)_ENV) SYNTH_DIR=$(BUILD)/$(1)/synth RTL_FILES="$(RTL_$(1))" \
    MACRO_LIBS="$(MACRO_LIBS_$(1))" BLACK_BOXES="$(BOXES_$(1))" \
    $$(SYNTH_RUN) 2>&1 | tee $(BUILD)/$(1)/logs/0_synth.log)

$(call stage,$(1),floorplan,$(BUILD)/$(1)/1_floorplan.odb,\
  $(BUILD)/$(1)/synth/$(1).v flow/floorplan.tcl $$($(1)_FLOW) $(MACRO_LEFS_$(1)) $(VIEWS_$(1)),\
  $$($(1)_ENV) $$(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(BUILD)/$(1)/logs/1_floorplan.log)

$(call stage,$(1),pdn,$(BUILD)/$(1)/2_pdn.odb,\
  $(BUILD)/$(1)/1_floorplan.odb flow/pdn.tcl $$($(1)_FLOW),\
  $$($(1)_ENV) $$(PNR_RUN) flow/pdn.tcl 2>&1 | tee $(BUILD)/$(1)/logs/2_pdn.log)

$(call stage,$(1),scan,$(BUILD)/$(1)/3_scan.odb,\
  $(BUILD)/$(1)/2_pdn.odb flow/scan_swap.tcl $$($(1)_FLOW),\
  $$($(1)_ENV) $$(PNR_RUN) flow/scan_swap.tcl 2>&1 | tee $(BUILD)/$(1)/logs/3_scan.log)

$(call stage,$(1),place,$(BUILD)/$(1)/4_place.odb,\
  $(BUILD)/$(1)/3_scan.odb $(SDC_$(1)) flow/place.tcl flow/scan_stitch.tcl $$($(1)_FLOW),\
  $$($(1)_ENV) $$(PNR_RUN) flow/place.tcl 2>&1 | tee $(BUILD)/$(1)/logs/4_place.log)

# Both checks run, and the target fails if either does
$(1)-check: $(BUILD)/$(1)/4_place.odb
	status=0; \
	$$($(1)_ENV) $$(PNR_RUN) flow/ci_checks.tcl 2>&1 | tee $(BUILD)/$(1)/logs/ci_checks.log || status=1; \
	$$($(1)_ENV) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl \
	  2>&1 | tee $(BUILD)/$(1)/logs/check_floorplan.log || status=1; \
	exit $$$$status
endef

$(eval $(call level_rules,rseq_port))
$(eval $(call level_rules,rseq_top))

# Placed partition views, one corner a session, for early checks
PLACED_VIEWS := $(BUILD)/rseq_port/views
$(foreach corner,SS TT FF,$(eval $(call stage,rseq_port,views_$(corner),$(PLACED_VIEWS)/rseq_port_$(corner).lib,\
  $(BUILD)/rseq_port/4_place.odb $(SDC_rseq_port) flow/views.tcl $(rseq_port_FLOW),\
  $(rseq_port_ENV) CORNER=$(corner) $(PNR_RUN) flow/views.tcl 2>&1 | tee $(BUILD)/rseq_port/logs/5_views_$(corner).log)))
$(PLACED_VIEWS)/rseq_port.lef: $(PLACED_VIEWS)/rseq_port_SS.lib

# Clock tree, routing and the final layout of a level, timed in both modes
define late_rules
SHIFT_SDC_$(1) := constraints/$(1).shift.sdc
$(1)_LATE_ENV = $$($(1)_ENV) SHIFT_SDC_FILES="$$(SHIFT_SDC_$(1))"
$(1)_LATE_FLOW = $$($(1)_FLOW) $$(SDC_$(1)) $$(SHIFT_SDC_$(1)) $(VIEWS_$(1))

# The tree and the routed layout each report their clock pin slew at TT
$(call stage,$(1),cts,$(BUILD)/$(1)/5_cts.odb,\
  $(BUILD)/$(1)/4_place.odb flow/cts.tcl flow/clock_slew.tcl $$($(1)_LATE_FLOW),\
  $$($(1)_LATE_ENV) $$(PNR_RUN) flow/cts.tcl 2>&1 | tee $(BUILD)/$(1)/logs/5_cts.log && \
  $$($(1)_LATE_ENV) SLEW_STAGE=5_cts $$(PNR_RUN) flow/clock_slew.tcl 2>&1 | tee $(BUILD)/$(1)/logs/5_cts_slew.log)

$(call stage,$(1),route,$(BUILD)/$(1)/6_route.odb,\
  $(BUILD)/$(1)/5_cts.odb flow/route.tcl flow/clock_slew.tcl $$($(1)_LATE_FLOW),\
  $$($(1)_LATE_ENV) $$(PNR_RUN) flow/route.tcl 2>&1 | tee $(BUILD)/$(1)/logs/6_route.log && \
  $$($(1)_LATE_ENV) SLEW_STAGE=6_route $$(PNR_RUN) flow/clock_slew.tcl 2>&1 | tee $(BUILD)/$(1)/logs/6_route_slew.log)

# Routed clock repair, then routed repair, where the level has them
$(call stage,$(1),clock,$(BUILD)/$(1)/6_clock.odb,\
  $(BUILD)/$(1)/6_route.odb flow/clock_eco.tcl flow/clock_slew.tcl $$($(1)_LATE_FLOW),\
  $$($(1)_LATE_ENV) $$(PNR_RUN) flow/clock_eco.tcl 2>&1 | tee $(BUILD)/$(1)/logs/6_clock.log && \
  $$($(1)_LATE_ENV) SLEW_STAGE=6_clock $$(PNR_RUN) flow/clock_slew.tcl 2>&1 | tee $(BUILD)/$(1)/logs/6_clock_slew.log)

$(call stage,$(1),eco,$(BUILD)/$(1)/6_eco.odb,\
  $(BUILD)/$(1)/6_clock.odb flow/eco.tcl flow/clock_slew.tcl $$($(1)_LATE_FLOW),\
  $$($(1)_LATE_ENV) $$(PNR_RUN) flow/eco.tcl 2>&1 | tee $(BUILD)/$(1)/logs/6_eco.log && \
  $$($(1)_LATE_ENV) SLEW_STAGE=6_eco $$(PNR_RUN) flow/clock_slew.tcl 2>&1 | tee $(BUILD)/$(1)/logs/6_eco_slew.log)

# Final layout, then its GDS from the kit's cells and the macros' layouts
$(call stage,$(1),final,$(BUILD)/$(1)/final.gds,\
  $(BUILD)/$(1)/$(ROUTED_$(1)) flow/final.tcl flow/gds_merge.py $$($(1)_LATE_FLOW) $(GDS_$(1)),\
  $$($(1)_LATE_ENV) ROUTED_STAGE=$(ROUTED_$(1)) $$(PNR_RUN) flow/final.tcl 2>&1 | tee $(BUILD)/$(1)/logs/7_final.log && \
  $$($(1)_ENV) PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(MACRO_LEFS_$(1))" MACRO_GDS="$(GDS_$(1))" QT_QPA_PLATFORM=offscreen \
    klayout -zz -r flow/gds_merge.py 2>&1 | tee $(BUILD)/$(1)/logs/7_gds.log)
$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.v: $(BUILD)/$(1)/final.gds
endef
GDS_rseq_port :=
GDS_rseq_top := $(BUILD)/rseq_port/final.gds
ROUTED_rseq_port := 6_route.odb
ROUTED_rseq_top := 6_eco.odb
$(eval $(call late_rules,rseq_port))
$(eval $(call late_rules,rseq_top))

# Partition hand-off views from the final layout, one corner a session
$(foreach corner,SS TT FF,$(eval $(call stage,rseq_port,handoff_$(corner),$(HANDOFF)/rseq_port_$(corner).lib,\
  $(BUILD)/rseq_port/final.gds flow/views.tcl $(rseq_port_LATE_FLOW),\
  $(rseq_port_LATE_ENV) CORNER=$(corner) VIEW_SOURCE=final.odb VIEWS_DIR=$(HANDOFF) \
    $(PNR_RUN) flow/views.tcl 2>&1 | tee $(BUILD)/rseq_port/logs/8_handoff_$(corner).log)))
$(HANDOFF)/rseq_port.lef $(HANDOFF)/rseq_port.v $(HANDOFF)/rseq_port.spef: $(HANDOFF)/rseq_port_SS.lib
$(HANDOFF)/%.sdc: constraints/%.sdc $(HANDOFF)/rseq_port_SS.lib
	cp $< $@
HANDOFF_VIEWS := $(foreach corner,SS TT FF,$(HANDOFF)/rseq_port_$(corner).lib) \
  $(HANDOFF)/rseq_port.func.sdc $(HANDOFF)/rseq_port.shift.sdc

# The top's hand-off views from its final layout, one corner a session: LEF,
# Liberty at each corner, netlist, SPEF at SS and both modes' SDC
TOP_HANDOFF := $(BUILD)/rseq_top/handoff
# The abstract's obstructions leave out the blocked north-east quarter.
$(foreach corner,SS TT FF,$(eval $(call stage,rseq_top,handoff_$(corner),$(TOP_HANDOFF)/rseq_top_$(corner).lib,\
  $(BUILD)/rseq_top/final.gds flow/views.tcl flow/lef_outline.py $(rseq_top_LATE_FLOW),\
  $(rseq_top_LATE_ENV) CORNER=$(corner) VIEW_SOURCE=final.odb VIEWS_DIR=$(TOP_HANDOFF) \
    $(PNR_RUN) flow/views.tcl 2>&1 | tee $(BUILD)/rseq_top/logs/8_handoff_$(corner).log \
    $(if $(filter SS,$(corner)),&& python3 flow/lef_outline.py $(TOP_HANDOFF)/rseq_top.lef flow/rseq_top.cfg.tcl))))
$(TOP_HANDOFF)/rseq_top.lef $(TOP_HANDOFF)/rseq_top.v $(TOP_HANDOFF)/rseq_top.spef: $(TOP_HANDOFF)/rseq_top_SS.lib
$(TOP_HANDOFF)/%.sdc: constraints/%.sdc $(TOP_HANDOFF)/rseq_top_SS.lib
	cp $< $@
TOP_HANDOFF_VIEWS := $(foreach corner,SS TT FF,$(TOP_HANDOFF)/rseq_top_$(corner).lib) \
  $(TOP_HANDOFF)/rseq_top.func.sdc $(TOP_HANDOFF)/rseq_top.shift.sdc

# Hand-off folders, one a level, each file a link to the output of the stage
# that writes it. The views stage of TT and FF also writes that corner's SPEF.
DELIVERY := $(BUILD)/handoff
VIEWS_DIR_rseq_port := $(HANDOFF)
VIEWS_DIR_rseq_top := $(TOP_HANDOFF)
define deliver
$(DELIVERY)/$(1)/$(2): $(3)
	@mkdir -p $$(@D)
	ln -f $$< $$@ 2>/dev/null || cp $$< $$@
DELIVERY_FILES += $(DELIVERY)/$(1)/$(2)
endef
$(foreach level,rseq_port rseq_top,\
  $(eval $(call deliver,$(level),$(level).gds,$(BUILD)/$(level)/final.gds)) \
  $(foreach file,$(level).lef $(level).v $(foreach corner,SS TT FF,$(level)_$(corner).lib) \
      $(level).func.sdc $(level).shift.sdc,\
    $(eval $(call deliver,$(level),$(file),$(VIEWS_DIR_$(level))/$(file)))) \
  $(eval $(call deliver,$(level),$(level)_SS.spef,$(VIEWS_DIR_$(level))/$(level).spef)) \
  $(foreach corner,TT FF,\
    $(eval $(BUILD)/$(level)/views_$(corner).spef: $(VIEWS_DIR_$(level))/$(level)_$(corner).lib) \
    $(eval $(call deliver,$(level),$(level)_$(corner).spef,$(BUILD)/$(level)/views_$(corner).spef))))

# Stage targets by level
STAGES := synth floorplan pdn scan place
OUTPUT_synth = synth/$(1).v
OUTPUT_floorplan = 1_floorplan.odb
OUTPUT_pdn = 2_pdn.odb
OUTPUT_scan = 3_scan.odb
OUTPUT_place = 4_place.odb
$(foreach stage,$(STAGES),$(eval port-$(stage): $(BUILD)/rseq_port/$(call OUTPUT_$(stage),rseq_port)))
$(foreach stage,$(STAGES),$(eval top-$(stage): $(BUILD)/rseq_top/$(call OUTPUT_$(stage),rseq_top)))
port-views: $(HANDOFF_VIEWS)
top-views: $(TOP_HANDOFF_VIEWS)
handoff: $(DELIVERY_FILES)
port-placed-views: $(PLACED_VIEWS)/rseq_port.lef $(foreach corner,SS TT FF,$(PLACED_VIEWS)/rseq_port_$(corner).lib)
$(foreach level,port top,$(eval $(level)-cts: $(BUILD)/rseq_$(level)/5_cts.odb))
$(foreach level,port top,$(eval $(level)-route: $(BUILD)/rseq_$(level)/6_route.odb))
top-clock: $(BUILD)/rseq_top/6_clock.odb
top-eco: $(BUILD)/rseq_top/6_eco.odb
$(foreach level,port top,$(eval $(level)-final: $(BUILD)/rseq_$(level)/final.gds))

# Both levels to GDS, their whole sign-off runs and the own checks
signoff:
	scripts/signoff.sh

# Release runs of both levels, one after the other, on a build whose figures
# runs/signoff.csv holds; each passes only on SIGNOFF PASS
SIGNOFF_JOBS ?= 8
release:
	@for level in rseq_port rseq_top; do \
	  echo "release: signoff run signoff/$$level.toml --release"; \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --release --out $(BUILD)/signoff/$${level}_release || exit 1; \
	  python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' \
	    $(BUILD)/signoff/$${level}_release/report.json || exit 1; \
	done

# Checks run on every landing
ci:
	scripts/ci.sh

ci-flow: rseq_port-check

ci-equiv: $(BUILD)/rseq_port/4_place.odb
	LEVEL=rseq_port BUILD_DIR=$(BUILD)/rseq_port RTL_FILES="$(RTL_rseq_port)" \
	  NETLIST=$(BUILD)/rseq_port/4_place.v STAGES_DIR=$(BUILD)/rseq_port/synth/stages \
	  CLOCKS="core_clk rx0_clk rx1_clk scan_clk" $(EQUIV_RUN) 2>&1 | tee $(BUILD)/rseq_port/logs/equiv.log

# Pictures of both routed levels for the README, from their DEFs
pictures: $(BUILD)/rseq_top/final.gds $(BUILD)/rseq_port/final.gds
	@mkdir -p doc/figures
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(MACRO_LEFS_rseq_top)" DEF=$(BUILD)/rseq_top/final.def \
	  RESOLUTION=0.8 IMAGE=doc/figures/rseq_top.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit scripts/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="" DEF=$(BUILD)/rseq_port/final.def \
	  RESOLUTION=0.08 IMAGE=doc/figures/rseq_port.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit scripts/picture.tcl

# Own checks: timing and floorplan targets, scan shift and reset runs
include scripts/checks.mk
include scripts/gatesim.mk

# Power by group and unit on the workload's activity, at placement or on the
# final layout (POWER_STAGE = place or final), outside CI
POWER_STAGE ?= final
power-port:
	POWER_SIM_RUN="$(POWER_SIM_RUN)" PNR_RUN="$(PNR_RUN)" scripts/power_report.sh rseq_port $(POWER_STAGE)

power-top:
	POWER_SIM_RUN="$(POWER_SIM_RUN)" PNR_RUN="$(PNR_RUN)" scripts/power_report.sh rseq_top $(POWER_STAGE)

# Standard-cell power of the top and eight partition copies against the
# specification's limit, from the top's breakdown and the partition's whole run
POWER_LIMIT_MW := 72.1
power-target:
	@mkdir -p $(BUILD)/checks
	python3 scripts/power_target.py --top-breakdown $(BUILD)/power/rseq_top_final/breakdown.txt \
	  --port-report $(BUILD)/signoff/rseq_port/report.json --limit-mw $(POWER_LIMIT_MW) \
	  --report $(BUILD)/checks/power_target.txt

# Protocol models, outside CI
model:
	$(MAKE) -C model

# Elastic-buffer measurement at +-100 ppm, a few minutes, outside CI
eb-measure:
	scripts/eb_measure.sh --run "$(BENCH_RUN)" $(EB_MEASURE_OPTIONS)

FORCE:
.PHONY: FORCE signoff release ci power-port power-top power-target ci-flow ci-equiv model eb-measure pictures port-views port-placed-views rseq_port-check rseq_top-check \
  port-cts port-route port-final top-cts top-route top-clock top-eco top-final top-views handoff \
  $(foreach stage,$(STAGES),port-$(stage) top-$(stage))
