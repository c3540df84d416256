# ============================================================================
# Makefile  Cistus-RTX implementation flow and checks
# ============================================================================

THREADS ?= 8
BUILD   ?= build

export PDK_ROOT        ?= /opt/pdk
export FLOW_HOME       ?= /opt/orfs/flow
export QT_QPA_PLATFORM := offscreen
export TMPDIR          := /tmp
export BUILD_DIR       := $(abspath $(BUILD))

OPENROAD := openroad -threads $(THREADS) -no_init -exit
YOSYS    := yosys -q
SIGNOFF  := signoff run -j $(THREADS)

P := $(BUILD)/rtx_partition
T := $(BUILD)/rtx_top

RTL_COMMON    := $(sort $(wildcard rtl/common/*.sv))
RTL_PARTITION := $(sort $(wildcard rtl/partition/*.sv))
RTL_TOP       := $(sort $(wildcard rtl/top/*.sv))
SYNTH_KIT     := flow/synth/kit.tcl flow/synth/abc_delay.script
# Every stage reads these; the final stages also read flow/lib/final.tcl.
FLOW_LIB      := flow/lib/kit.tcl flow/lib/stage.tcl flow/lib/report.tcl
CONSTRAINTS   := $(sort $(wildcard flow/constraints/*.sdc))
# The partition reads only its own modes' constraints and the shared port
# environment, so an edit of the top's constraints leaves its stages alone.
PARTITION_SDC := $(sort $(wildcard flow/constraints/rtx_partition_*.sdc)) flow/constraints/rtx_environment.sdc

.DELETE_ON_ERROR:
.PHONY: all synth partition top views handoff handoff-partition handoff-top \
        ci ci-flow check-floorplan check-floorplan-case \
        early early-partition early-top bench-partition bench-top signoff \
        clean-partition clean-top FORCE

all: partition top

# ============================================================================
# Inputs by content
# ============================================================================
# Every stage keeps a hash of its inputs that is rewritten only when the hash
# changes. A new checkout gives every source a new date, so dates alone would
# redo the whole flow, while the build folder survives from run to run.

# hash_inputs: stamp file, input files
define hash_inputs
	@mkdir -p $(dir $(1))
	@{ echo "THREADS=$(THREADS)"; sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); echo "inputs changed: $(1)"; fi
endef

# run_openroad: script, log folder, environment
# Each session's wall time goes to build/stage_times.txt, for the run table.
define run_openroad
	@mkdir -p $(2)
	@echo "openroad $(1)"
	@start=$$(date +%s); \
	$(3) $(OPENROAD) -log $(2)/run.log $(1) > $(2)/stdout.log 2>&1 || \
	  { grep -E "ERROR|Error" $(2)/stdout.log | tail -5; echo "failed: $(1), log $(2)/run.log"; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(BUILD)/stage_times.txt
endef

# openroad_stage: level, stage, upstream stage, upstream output, extra inputs
define openroad_stage
$(BUILD)/$(1)/$(2)/inputs.sha: $(BUILD)/$(1)/$(3)/inputs.sha FORCE
	$$(call hash_inputs,$$@,$(BUILD)/$(1)/$(3)/inputs.sha $(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/$(2).tcl $(5))

$(BUILD)/$(1)/$(2)/$(1).odb: $(BUILD)/$(1)/$(2)/inputs.sha | $(4)
	$$(call run_openroad,flow/$(1)/$(2).tcl,$$(@D))
endef

# ============================================================================
# rtx_partition
# ============================================================================
$(P)/synth/inputs.sha: FORCE
	$(call hash_inputs,$@,$(RTL_COMMON) $(RTL_PARTITION) $(SYNTH_KIT) flow/synth/rtx_partition.tcl)

$(P)/synth/rtx_partition.v: $(P)/synth/inputs.sha
	@echo "yosys flow/synth/rtx_partition.tcl"
	@OUT_DIR=$(@D) $(YOSYS) -l $(@D)/yosys.log -c flow/synth/rtx_partition.tcl > $(@D)/stdout.log 2>&1 || \
	  { tail -20 $(@D)/stdout.log; exit 1; }
	@cat $(@D)/cells.txt

$(eval $(call openroad_stage,rtx_partition,floorplan,synth,$(P)/synth/rtx_partition.v,$(PARTITION_SDC)))
$(eval $(call openroad_stage,rtx_partition,pdn,floorplan,$(P)/floorplan/rtx_partition.odb,))
$(eval $(call openroad_stage,rtx_partition,place,pdn,$(P)/pdn/rtx_partition.odb,$(PARTITION_SDC)))
$(eval $(call openroad_stage,rtx_partition,cts,place,$(P)/place/rtx_partition.odb,$(PARTITION_SDC) flow/lib/clock.tcl flow/lib/balance.tcl))
$(eval $(call openroad_stage,rtx_partition,route,cts,$(P)/cts/rtx_partition.odb,$(PARTITION_SDC) flow/lib/pre_route.tcl))

# Repairs on extracted parasitics, and routing of what they changed, one
# mode a session: the functional mode, then scan shift on its database.
$(P)/eco/inputs.sha: $(P)/route/inputs.sha FORCE
	$(call hash_inputs,$@,$(P)/route/inputs.sha $(FLOW_LIB) flow/rtx_partition/setup.tcl flow/rtx_partition/eco.tcl $(PARTITION_SDC) flow/lib/eco.tcl)

$(P)/eco/rtx_partition.odb: $(P)/eco/inputs.sha | $(P)/route/rtx_partition.odb
	$(call run_openroad,flow/rtx_partition/eco.tcl,$(P)/eco_func,MODE=func)
	$(call run_openroad,flow/rtx_partition/eco.tcl,$(@D),MODE=shift)

$(eval $(call openroad_stage,rtx_partition,final,eco,$(P)/eco/rtx_partition.odb,$(PARTITION_SDC) flow/lib/final.tcl flow/lib/antenna.tcl))

rtx_partition-synth:     $(P)/synth/rtx_partition.v
rtx_partition-floorplan: $(P)/floorplan/rtx_partition.odb
rtx_partition-pdn:       $(P)/pdn/rtx_partition.odb
rtx_partition-place:     $(P)/place/rtx_partition.odb
rtx_partition-cts:       $(P)/cts/rtx_partition.odb
rtx_partition-route:     $(P)/route/rtx_partition.odb
rtx_partition-eco:       $(P)/eco/rtx_partition.odb
rtx_partition-final:     $(P)/final/rtx_partition.odb
partition:               rtx_partition-final

# ----------------------------------------------------------------------------
# Abstract and timing models, one corner a session
# ----------------------------------------------------------------------------
# The abstract comes from the placed partition, whose rails, straps and
# macros already occupy every layer, so the top can be placed while the
# partition is routed. The fast and typical models must not see the slow
# corner's clock-to-output, so each corner is written by a session of its
# own, from the final layout.
PARTITION_LIBS  := $(foreach corner,slow typ fast,$(P)/views/rtx_partition_$(corner).lib)
PARTITION_VIEWS := $(P)/views/rtx_partition.lef $(PARTITION_LIBS)

$(P)/views/abstract.sha: $(P)/place/inputs.sha FORCE
	$(call hash_inputs,$@,$(P)/place/inputs.sha $(FLOW_LIB) flow/rtx_partition/setup.tcl flow/rtx_partition/abstract.tcl)

$(P)/views/rtx_partition.lef: $(P)/views/abstract.sha | $(P)/place/rtx_partition.odb
	$(call run_openroad,flow/rtx_partition/abstract.tcl,$(@D)/abstract_fast,CORNER=fast)
	$(call run_openroad,flow/rtx_partition/abstract.tcl,$(@D)/abstract_typ,CORNER=typ)
	$(call run_openroad,flow/rtx_partition/abstract.tcl,$(@D)/abstract_slow,CORNER=slow)

$(P)/views/inputs.sha: $(P)/final/inputs.sha FORCE
	$(call hash_inputs,$@,$(P)/final/inputs.sha $(FLOW_LIB) flow/rtx_partition/setup.tcl flow/rtx_partition/views.tcl $(PARTITION_SDC))

$(P)/views/rtx_partition_slow.lib: $(P)/views/inputs.sha | $(P)/final/rtx_partition.odb
	$(call run_openroad,flow/rtx_partition/views.tcl,$(@D)/fast,CORNER=fast)
	$(call run_openroad,flow/rtx_partition/views.tcl,$(@D)/typ,CORNER=typ)
	$(call run_openroad,flow/rtx_partition/views.tcl,$(@D)/slow,CORNER=slow)

# Models of the built tree, on placement parasitics, for the top's tree
$(P)/views/cts.sha: $(P)/cts/inputs.sha FORCE
	$(call hash_inputs,$@,$(P)/cts/inputs.sha $(FLOW_LIB) flow/rtx_partition/setup.tcl flow/rtx_partition/views.tcl $(PARTITION_SDC))

$(P)/views/cts/rtx_partition_slow.lib: $(P)/views/cts.sha | $(P)/cts/rtx_partition.odb
	$(call run_openroad,flow/rtx_partition/views.tcl,$(P)/views/cts_fast,CORNER=fast VIEW_STAGE=cts)
	$(call run_openroad,flow/rtx_partition/views.tcl,$(P)/views/cts_typ,CORNER=typ VIEW_STAGE=cts)
	$(call run_openroad,flow/rtx_partition/views.tcl,$(P)/views/cts_slow,CORNER=slow VIEW_STAGE=cts)

abstract: $(P)/views/rtx_partition.lef
views: $(P)/views/rtx_partition.lef $(P)/views/rtx_partition_slow.lib
	@ls -l $(PARTITION_VIEWS)

# ============================================================================
# rtx_top
# ============================================================================
$(T)/synth/inputs.sha: FORCE
	$(call hash_inputs,$@,$(RTL_COMMON) $(RTL_PARTITION) $(RTL_TOP) $(SYNTH_KIT) flow/synth/rtx_top.tcl)

$(T)/synth/rtx_top.v: $(T)/synth/inputs.sha
	@echo "yosys flow/synth/rtx_top.tcl"
	@OUT_DIR=$(@D) $(YOSYS) -l $(@D)/yosys.log -c flow/synth/rtx_top.tcl > $(@D)/stdout.log 2>&1 || \
	  { tail -20 $(@D)/stdout.log; exit 1; }
	@cat $(@D)/cells.txt

# The top's floorplan reads the partition's abstract, so the partition's
# views are among its inputs.
$(T)/floorplan/inputs.sha: $(T)/synth/inputs.sha $(P)/views/abstract.sha FORCE
	$(call hash_inputs,$@,$(T)/synth/inputs.sha $(P)/views/abstract.sha $(FLOW_LIB) flow/rtx_top/setup.tcl flow/rtx_top/floorplan.tcl $(CONSTRAINTS))

$(T)/floorplan/rtx_top.odb: $(T)/floorplan/inputs.sha | $(T)/synth/rtx_top.v $(P)/views/rtx_partition.lef
	$(call run_openroad,flow/rtx_top/floorplan.tcl,$(@D))

$(eval $(call openroad_stage,rtx_top,pdn,floorplan,$(T)/floorplan/rtx_top.odb,))
# The top's chains run through the partition's, which are traced in its
# placed database.
$(eval $(call openroad_stage,rtx_top,place,pdn,$(T)/pdn/rtx_top.odb,$(CONSTRAINTS) flow/rtx_top/scan.tcl $(P)/place/inputs.sha))
# From the clock tree on, the top times the partition by the models of its
# built tree, so that the top need not wait for the partition's routing.
# Sign-off times it by the routed partition's models.
$(eval $(call openroad_stage,rtx_top,cts,place,$(T)/place/rtx_top.odb $(P)/views/cts/rtx_partition_slow.lib,$(CONSTRAINTS) $(P)/views/cts.sha flow/lib/clock.tcl flow/lib/balance.tcl))

# Clock groups that stand out late at the fast corner give back pads, in a
# session at that corner.
$(T)/skew/inputs.sha: $(T)/cts/inputs.sha FORCE
	$(call hash_inputs,$@,$(T)/cts/inputs.sha $(FLOW_LIB) flow/rtx_top/setup.tcl flow/rtx_top/skew.tcl flow/lib/clock.tcl flow/lib/balance.tcl $(CONSTRAINTS))

$(T)/skew/rtx_top.odb: $(T)/skew/inputs.sha | $(T)/cts/rtx_top.odb
	$(call run_openroad,flow/rtx_top/skew.tcl,$(@D),CORNER=fast)

# Hold is repaired one mode and corner a session, views included: scan
# shift first, then the functional mode, each at the fast corner and then
# at the slow one, where the trunk's end runs furthest ahead of the leaves.
$(T)/hold/inputs.sha: $(T)/skew/inputs.sha FORCE
	$(call hash_inputs,$@,$(T)/skew/inputs.sha $(FLOW_LIB) flow/rtx_top/setup.tcl flow/rtx_top/hold.tcl $(CONSTRAINTS))

$(T)/hold/rtx_top.odb: $(T)/hold/inputs.sha | $(T)/skew/rtx_top.odb
	$(call run_openroad,flow/rtx_top/hold.tcl,$(T)/hold_shift_fast,MODE=shift CORNER=fast)
	$(call run_openroad,flow/rtx_top/hold.tcl,$(T)/hold_shift_slow,MODE=shift CORNER=slow)
	$(call run_openroad,flow/rtx_top/hold.tcl,$(T)/hold_fast,MODE=func CORNER=fast)
	$(call run_openroad,flow/rtx_top/hold.tcl,$(@D),MODE=func CORNER=slow)

$(eval $(call openroad_stage,rtx_top,route,hold,$(T)/hold/rtx_top.odb,$(CONSTRAINTS) flow/lib/pre_route.tcl))
# The top's repairs on extracted parasitics read the routed partition's views,
# one mode and corner a session (flow/rtx_top/eco.tcl, "Passes").
$(T)/eco/inputs.sha: $(T)/route/inputs.sha FORCE
	$(call hash_inputs,$@,$(T)/route/inputs.sha $(FLOW_LIB) flow/rtx_top/setup.tcl flow/rtx_top/eco.tcl $(CONSTRAINTS) flow/lib/eco.tcl flow/rtx_top/eco_nets.tcl $(P)/views/inputs.sha)

$(T)/eco/rtx_top.odb: $(T)/eco/inputs.sha | $(T)/route/rtx_top.odb $(P)/views/rtx_partition_slow.lib
	$(call run_openroad,flow/rtx_top/eco.tcl,$(T)/eco_func_slow,MODE=func CORNER=slow)
	$(call run_openroad,flow/rtx_top/eco.tcl,$(T)/eco_func_fast,MODE=func CORNER=fast)
	$(call run_openroad,flow/rtx_top/eco.tcl,$(T)/eco_shift_fast,MODE=shift CORNER=fast)
	$(call run_openroad,flow/rtx_top/eco.tcl,$(@D),MODE=shift CORNER=slow)
# Sizing and pin swaps only, on the extraction of the ECO stage's routed layout
$(eval $(call openroad_stage,rtx_top,resize,eco,$(T)/eco/rtx_top.odb $(P)/views/rtx_partition_slow.lib,$(CONSTRAINTS) flow/lib/eco.tcl flow/rtx_top/eco_nets.tcl $(P)/views/inputs.sha))
# Slew, load and clock-leaf repairs with wider margins, on the extraction of
# the size-only stage's routed layout
$(eval $(call openroad_stage,rtx_top,polish,resize,$(T)/resize/rtx_top.odb $(P)/views/rtx_partition_slow.lib,$(CONSTRAINTS) flow/lib/eco.tcl flow/rtx_top/eco_nets.tcl $(P)/views/inputs.sha))
# Sizing and pin swaps again, on the extraction of the polish stage's layout
$(eval $(call openroad_stage,rtx_top,trim,polish,$(T)/polish/rtx_top.odb $(P)/views/rtx_partition_slow.lib,$(CONSTRAINTS) flow/lib/eco.tcl flow/rtx_top/eco_nets.tcl $(P)/views/inputs.sha))
# Hold at the fast corner on the trim stage's routed layout, one mode a
# session (flow/rtx_top/hold_fix.tcl)
$(T)/hold_fix/inputs.sha: $(T)/trim/inputs.sha FORCE
	$(call hash_inputs,$@,$(T)/trim/inputs.sha $(FLOW_LIB) flow/rtx_top/setup.tcl flow/rtx_top/hold_fix.tcl flow/rtx_top/eco_nets.tcl $(CONSTRAINTS) $(P)/views/inputs.sha)

$(T)/hold_fix/rtx_top.odb: $(T)/hold_fix/inputs.sha | $(T)/trim/rtx_top.odb $(P)/views/rtx_partition_slow.lib
	$(call run_openroad,flow/rtx_top/hold_fix.tcl,$(T)/hold_fix_func,MODE=func CORNER=fast)
	$(call run_openroad,flow/rtx_top/hold_fix.tcl,$(@D),MODE=shift CORNER=fast)

# Fill and stream, after antenna rounds and a setup pass on the extraction
# that time the partition by its routed views (flow/rtx_top/final.tcl)
$(eval $(call openroad_stage,rtx_top,final,hold_fix,$(T)/hold_fix/rtx_top.odb $(P)/views/rtx_partition_slow.lib,$(CONSTRAINTS) flow/lib/final.tcl flow/rtx_top/eco_nets.tcl flow/lib/antenna.tcl $(P)/views/inputs.sha))

rtx_top-synth:     $(T)/synth/rtx_top.v
rtx_top-floorplan: $(T)/floorplan/rtx_top.odb
rtx_top-pdn:       $(T)/pdn/rtx_top.odb
rtx_top-place:     $(T)/place/rtx_top.odb
rtx_top-cts:       $(T)/cts/rtx_top.odb
rtx_top-skew:      $(T)/skew/rtx_top.odb
rtx_top-hold:      $(T)/hold/rtx_top.odb
rtx_top-route:     $(T)/route/rtx_top.odb
rtx_top-eco:       $(T)/eco/rtx_top.odb
rtx_top-resize:    $(T)/resize/rtx_top.odb
rtx_top-polish:    $(T)/polish/rtx_top.odb
rtx_top-trim:      $(T)/trim/rtx_top.odb
rtx_top-hold-fix:  $(T)/hold_fix/rtx_top.odb
rtx_top-final:     $(T)/final/rtx_top.odb
top:               rtx_top-final

synth: rtx_partition-synth rtx_top-synth

# ============================================================================
# Hand-off views of both levels
# ============================================================================
# GDS, abstract, netlist, SPEF and Liberty models of each level's final
# layout, with the SDC of both modes. An OpenROAD session of each corner
# extracts the layout; then each corner and mode gets a constraints session
# and a model session in sta, which time the level flat from its hand-off
# netlist and SPEF (the top with the partition's). With several corners
# loaded the fast model would get the slow clock-to-output. HANDOFF_STAGE=
# place writes a development set into build/handoff_place (with the SPEF
# given as HANDOFF_SPEF, if any), on which no check passes.
HANDOFF_STAGE   ?= final
HANDOFF_DIR     := $(if $(filter final,$(HANDOFF_STAGE)),handoff,handoff_$(HANDOFF_STAGE))
H               := $(BUILD)/$(HANDOFF_DIR)
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift
HANDOFF_SCRIPTS := $(sort $(wildcard flow/handoff/*.tcl)) flow/handoff/manifest.py

# run_sta: script, log folder, environment
define run_sta
	@mkdir -p $(2)
	@echo "sta $(1)"
	@$(3) THREADS=$(THREADS) sta -no_init -no_splash -exit $(1) > $(2)/stdout.log 2>&1 || \
	  { grep -E "^Error" $(2)/stdout.log | tail -5; echo "failed: $(1), log $(2)/stdout.log"; exit 1; }
	@if grep -q -E "^Warning.*(spef|SPEF)" $(2)/stdout.log; then grep -m 5 -E "^Warning.*(spef|SPEF)" $(2)/stdout.log; \
	  echo "failed: $(1) read a SPEF that does not match the netlist, log $(2)/stdout.log"; exit 1; fi
endef

# Each corner's sessions are a target of their own, so that make -j3 writes
# the three corners side by side (the top's take about 40 minutes a corner
# one after the other). The slow corner's extraction writes the netlist and
# abstract that every corner's timing sessions read, so it comes first.
# handoff_sessions: level, corner
define handoff_sessions
	$(call run_sta,flow/handoff/constraints.tcl,$(H)/work/$(1)/constraints_func_$(2),LEVEL=$(1) MODE=func CORNER=$(2) HANDOFF_STAGE=$(HANDOFF_STAGE))
	$(call run_sta,flow/handoff/model.tcl,$(H)/work/$(1)/model_func_$(2),LEVEL=$(1) MODE=func CORNER=$(2) HANDOFF_STAGE=$(HANDOFF_STAGE))
	$(call run_sta,flow/handoff/constraints.tcl,$(H)/work/$(1)/constraints_shift_$(2),LEVEL=$(1) MODE=shift CORNER=$(2) HANDOFF_STAGE=$(HANDOFF_STAGE))
	$(call run_sta,flow/handoff/model.tcl,$(H)/work/$(1)/model_shift_$(2),LEVEL=$(1) MODE=shift CORNER=$(2) HANDOFF_STAGE=$(HANDOFF_STAGE))
endef

# handoff_level: level, level's build folder
define handoff_level
$(H)/work/$(1)/netlist.done: $(H)/$(1)/inputs.sha | $(2)/$(HANDOFF_STAGE)/$(1).odb
	@rm -f $(H)/$(1)/manifest.txt $(H)/work/$(1)/*.done
	@mkdir -p $(H)/$(1)
	$(if $(filter final,$(HANDOFF_STAGE)),@cp $(2)/final/$(1).gds $(H)/$(1)/$(1).gds)
	$$(call run_openroad,flow/handoff/extract.tcl,$(H)/work/$(1)/extract_slow,LEVEL=$(1) CORNER=slow HANDOFF_STAGE=$(HANDOFF_STAGE))
	@touch $$@

$(H)/work/$(1)/slow.done: $(H)/work/$(1)/netlist.done
	$$(call handoff_sessions,$(1),slow)
	@touch $$@

$(foreach corner,$(filter-out slow,$(HANDOFF_CORNERS)),
$(H)/work/$(1)/$(corner).done: $(H)/work/$(1)/netlist.done
	$$(call run_openroad,flow/handoff/extract.tcl,$(H)/work/$(1)/extract_$(corner),LEVEL=$(1) CORNER=$(corner) HANDOFF_STAGE=$(HANDOFF_STAGE))
	$$(call handoff_sessions,$(1),$(corner))
	@touch $$@
)

$(H)/$(1)/manifest.txt: $(foreach corner,$(HANDOFF_CORNERS),$(H)/work/$(1)/$(corner).done)
	@$$(CHECK_PYTHON) flow/handoff/manifest.py --folder $(H)/$(1) --stage $(HANDOFF_STAGE) \
	  --stage-inputs $(2)/$(HANDOFF_STAGE)/inputs.sha --output $$@
endef

$(H)/rtx_partition/inputs.sha: $(P)/$(HANDOFF_STAGE)/inputs.sha FORCE
	$(call hash_inputs,$@,$(P)/$(HANDOFF_STAGE)/inputs.sha $(FLOW_LIB) flow/rtx_partition/setup.tcl $(HANDOFF_SCRIPTS) $(PARTITION_SDC))

$(eval $(call handoff_level,rtx_partition,$(P)))

# The top is timed with the partition's final views, whose manifest holds
# the checksum of each.
PARTITION_HANDOFF := $(BUILD)/handoff/rtx_partition/manifest.txt

$(H)/rtx_top/inputs.sha: $(T)/$(HANDOFF_STAGE)/inputs.sha $(if $(filter final,$(HANDOFF_STAGE)),$(PARTITION_HANDOFF)) FORCE
	$(call hash_inputs,$@,$(T)/$(HANDOFF_STAGE)/inputs.sha $(PARTITION_HANDOFF) \
	  $(FLOW_LIB) flow/rtx_top/setup.tcl $(HANDOFF_SCRIPTS) $(CONSTRAINTS))

$(eval $(call handoff_level,rtx_top,$(T)))

handoff-partition: $(H)/rtx_partition/manifest.txt
handoff-top:       $(H)/rtx_top/manifest.txt
handoff:           handoff-partition handoff-top

# ============================================================================
# Checks
# ============================================================================
# The partition through placement, held to its constraints and supplies
ci-flow: $(P)/place/rtx_partition.odb
	$(call run_openroad,flow/check/flow.tcl,$(P)/check_flow,LEVEL=rtx_partition STAGE=place)
	@cat $(P)/check_flow/flow.rpt

# Placed layouts and flow settings against the floorplan and scan targets
check-floorplan: $(P)/place/rtx_partition.odb $(T)/place/rtx_top.odb
	$(call run_openroad,flow/check/floorplan.tcl,$(P)/check_floorplan,LEVEL=rtx_partition)
	@cat $(P)/check_floorplan/floorplan.rpt
	$(call run_openroad,flow/check/floorplan.tcl,$(T)/check_floorplan,LEVEL=rtx_top)
	@cat $(T)/check_floorplan/floorplan.rpt

# The same check on a partition with one store macro flipped; it must fail.
check-floorplan-case: $(P)/place/rtx_partition.odb
	$(call run_openroad,flow/check/floorplan.tcl,$(P)/check_floorplan_case,LEVEL=rtx_partition CASE=tests/cases/floorplan_flipped_store.tcl)

# Constraints and taps of each level on its placed database
early-partition: $(P)/place/rtx_partition.odb
	$(SIGNOFF) signoff/rtx_partition.toml --early $(P)/place/rtx_partition.odb --out $(BUILD)/signoff/early_partition

# The partition is timed by its placed model here, since CI routes no level.
early-top: $(T)/place/rtx_top.odb
	$(SIGNOFF) signoff/rtx_top.toml --early $(T)/place/rtx_top.odb --out $(BUILD)/signoff/early_top \
	  -D partition_models=$(P)/views/placed

early: early-partition early-top

# Testbench, design and mutants of each level, each in its own folder
bench-partition:
	$(SIGNOFF) signoff/rtx_partition.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_partition

bench-top:
	$(SIGNOFF) signoff/rtx_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_top

# Every CI step runs, and the closing line counts them. The two benches and
# the layout run side by side on 15 cores, split as below. The layout is the
# longest path, since the top's placement waits for the partition's placed
# abstract, so the top's synthesis runs beside the partition's flow and the
# checks of the placed levels run beside each other.
CI_FUNCTION := bench-partition bench-top sim-fourstate sim-fourstate-case sim-phase sim-phase-case
CI_LAYOUT   := ci-flow early-partition early-top check-floorplan scan-sim

CI_LAYOUT_THREADS    ?= 6
CI_TOP_BENCH_THREADS ?= 5
CI_PARTITION_THREADS ?= 4
CI_SCAN_JOBS         ?= 4

# A step that reads a placed level must not walk that level's stage hashes
# while another step builds, so it is told to leave the placed databases as
# they are.
CI_LAYOUT_MAKE := $(MAKE) --no-print-directory THREADS=$(CI_LAYOUT_THREADS)
CI_PLACED      := -o $(P)/place/rtx_partition.odb -o $(T)/place/rtx_top.odb

# ci_steps: steps, make command
define ci_steps
	@for step in $(1); do \
	  start=$$(date +%s); \
	  if $(2) $$step > $(BUILD)/ci/$$step.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	  echo "$$verdict $$step, $$(( $$(date +%s) - start )) s" > $(BUILD)/ci/$$step.result; \
	done
endef

.PHONY: ci-bench-partition ci-bench-top ci-partition-place ci-top-synth ci-top-place \
        ci-partition-checks ci-early-top ci-floorplan ci-scan

ci-bench-partition:
	$(call ci_steps,bench-partition sim-fourstate sim-fourstate-case sim-phase sim-phase-case,\
	  $(MAKE) --no-print-directory THREADS=$(CI_PARTITION_THREADS))

ci-bench-top:
	$(call ci_steps,bench-top,$(MAKE) --no-print-directory THREADS=$(CI_TOP_BENCH_THREADS))

# The builds have no steps of their own: the steps that read them fail on
# what they leave missing, and their logs are printed with the steps'.
ci-partition-place:
	@$(CI_LAYOUT_MAKE) $(P)/place/rtx_partition.odb > $(BUILD)/ci/rtx_partition-place.log 2>&1 || true

ci-top-synth:
	@$(CI_LAYOUT_MAKE) $(T)/synth/rtx_top.v > $(BUILD)/ci/rtx_top-synth.log 2>&1 || true

ci-top-place: ci-partition-place ci-top-synth
	@$(CI_LAYOUT_MAKE) $(T)/place/rtx_top.odb > $(BUILD)/ci/rtx_top-place.log 2>&1 || true

# The partition's two short checks run one after the other beside the
# top's placement.
ci-partition-checks: ci-partition-place
	$(call ci_steps,ci-flow early-partition,$(CI_LAYOUT_MAKE) $(CI_PLACED))

ci-early-top: ci-top-place
	$(call ci_steps,early-top,$(CI_LAYOUT_MAKE) $(CI_PLACED))

ci-floorplan: ci-top-place
	$(call ci_steps,check-floorplan,$(CI_LAYOUT_MAKE) $(CI_PLACED))

ci-scan: ci-top-place
	$(call ci_steps,scan-sim,$(CI_LAYOUT_MAKE) SCAN_JOBS=$(CI_SCAN_JOBS))

ci:
	@rm -rf $(BUILD)/ci; mkdir -p $(BUILD)/ci
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j5 ci-bench-partition ci-bench-top ci-partition-checks ci-early-top ci-floorplan ci-scan; \
	echo "$$(( $$(date +%s) - start ))" > $(BUILD)/ci/seconds
	@for step in $(CI_FUNCTION) rtx_partition-place ci-flow early-partition rtx_top-synth rtx_top-place \
	  early-top check-floorplan scan-sim; do \
	  echo "=== $$step"; cat $(BUILD)/ci/$$step.log; \
	done
	@for step in $(CI_FUNCTION) $(CI_LAYOUT); do \
	  cat $(BUILD)/ci/$$step.result 2>/dev/null || echo "FAIL $$step, no result"; \
	done | tee $(BUILD)/ci/result
	@passed=$$(grep -c '^PASS' $(BUILD)/ci/result); \
	failed=$$(grep -c '^FAIL' $(BUILD)/ci/result); \
	echo "$$passed passed, $$failed failed in $$(cat $(BUILD)/ci/seconds) s"; \
	[ $$failed -eq 0 ] && [ $$passed -eq $(words $(CI_FUNCTION) $(CI_LAYOUT)) ]

# ============================================================================
# Sign-off
# ============================================================================
# Both levels to GDS, the sign-off command on each (the partition first, as
# the top's levels check reads its run), then the project's own checks of
# what the command does not measure. Every step runs, and the closing line
# counts them. Each step waits only for what it reads, so that with
# make -j3 signoff the partition's sign-off runs beside the top's layout,
# and the top's strict antenna deck and scan simulation beside its sign-off.
SIGNOFF_STEPS := signoff-partition signoff-top check-flat-timing check-clock-tree check-antenna-strict \
                 check-utilization check-ir scan-sim-final sim-fourstate sim-phase sim-phase-gates-final

# A step that make signoff runs is called with SIGNOFF_BUILT=1 in a make of
# its own, after this make has built what it reads, so that two steps never
# hash the same stage at once.
SIGNOFF_PARTITION_INPUTS := $(if $(SIGNOFF_BUILT),,$(P)/final/rtx_partition.odb)
SIGNOFF_TOP_INPUTS       := $(if $(SIGNOFF_BUILT),,$(T)/final/rtx_top.odb $(P)/views/rtx_partition_slow.lib)

signoff-partition: $(SIGNOFF_PARTITION_INPUTS)
	$(SIGNOFF) signoff/rtx_partition.toml

signoff-top: $(SIGNOFF_TOP_INPUTS)
	$(SIGNOFF) signoff/rtx_top.toml

scan-sim-final: $(SIGNOFF_PARTITION_INPUTS) $(SIGNOFF_TOP_INPUTS)
	$(MAKE) --no-print-directory scan-sim STAGE=final

# The final netlists with delays from the sign-off runs' parasitics
sim-phase-gates-final: $(SIGNOFF_PARTITION_INPUTS) $(SIGNOFF_TOP_INPUTS)
	$(MAKE) --no-print-directory sim-phase-gates STAGE=final

SIGNOFF_DIR     := $(BUILD)/signoff_steps
SIGNOFF_RESULTS := $(foreach step,$(SIGNOFF_STEPS),$(SIGNOFF_DIR)/$(step).result)
SIGNOFF_RUNS    := $(SIGNOFF_DIR)/signoff-partition.result $(SIGNOFF_DIR)/signoff-top.result

# What each step reads
$(SIGNOFF_DIR)/signoff-partition.result:     $(P)/final/rtx_partition.odb
$(SIGNOFF_DIR)/signoff-top.result:           $(T)/final/rtx_top.odb $(P)/views/rtx_partition_slow.lib \
                                             $(SIGNOFF_DIR)/signoff-partition.result
$(SIGNOFF_DIR)/check-flat-timing.result:     $(SIGNOFF_RUNS)
$(SIGNOFF_DIR)/check-clock-tree.result:      $(SIGNOFF_RUNS)
$(SIGNOFF_DIR)/check-ir.result:              $(SIGNOFF_RUNS)
$(SIGNOFF_DIR)/sim-phase-gates-final.result: $(SIGNOFF_RUNS)
$(SIGNOFF_DIR)/check-antenna-strict.result:  $(T)/final/rtx_top.odb
$(SIGNOFF_DIR)/check-utilization.result:     $(P)/final/rtx_partition.odb $(T)/final/rtx_top.odb
$(SIGNOFF_DIR)/scan-sim-final.result:        $(P)/final/rtx_partition.odb $(T)/final/rtx_top.odb

# A step never fails here, so that the others go on; its line says how it
# ended and how long it took.
$(SIGNOFF_RESULTS): FORCE
	@mkdir -p $(@D)
	@step=$(basename $(@F)); start=$$(date +%s); rm -f $@; \
	if $(MAKE) --no-print-directory $$step SIGNOFF_BUILT=1 > $(@D)/$$step.log 2>&1; then \
	  verdict="PASS $$step"; else verdict="FAIL $$step, log $(@D)/$$step.log"; fi; \
	echo "$$verdict ($$(( $$(date +%s) - start )) s)" | tee $@

signoff: $(SIGNOFF_RESULTS)
	@cat $(SIGNOFF_RESULTS) > $(SIGNOFF_DIR)/result
	@passed=$$(grep -c '^PASS' $(SIGNOFF_DIR)/result); \
	failed=$$(grep -c '^FAIL' $(SIGNOFF_DIR)/result); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -eq $(words $(SIGNOFF_STEPS)) ]

# ============================================================================
# Own simulations
# ============================================================================
include tests/sim.mk
include tests/scan.mk
include flow/check/checks.mk

# ============================================================================
# Reference model
# ============================================================================
ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
model:
	@echo "model/model.mk is missing"; exit 1
endif

# ============================================================================
# Housekeeping
# ============================================================================
clean-partition:
	rm -rf $(P)/synth $(P)/floorplan $(P)/pdn $(P)/place $(P)/cts $(P)/global_route $(P)/route \
	  $(P)/eco $(P)/eco_func $(P)/final $(P)/views $(P)/check_*

clean-top:
	rm -rf $(T)/synth $(T)/floorplan $(T)/pdn $(T)/place $(T)/cts $(T)/skew $(T)/hold $(T)/hold_* $(T)/global_route \
	  $(T)/route $(T)/eco $(T)/resize $(T)/polish $(T)/trim $(T)/final $(T)/check_*

FORCE:
