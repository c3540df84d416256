# ============================================================================
# checks.mk  Flat timing, clock tree, utilization and IR-drop checks
# ============================================================================

BUILD         ?= build
THREADS       ?= 3
CHECKS        := $(BUILD)/checks
CHECK_TIMEOUT ?= 3600
CHECK_STA     := sta -no_init -no_splash -exit
CHECK_PYTHON  ?= python3

.PHONY: check-flat-timing check-clock-tree check-utilization check-ir clock-picture \
        check-flat-timing-case check-clock-tree-case check-utilization-case check-ir-case \
        flat-timing-case-run flat-timing-held-case-run check-flat-timing-held-case clock-tree-case-run closure-tables closure-tables-case closure-tables-pending \
        check-handoff check-handoff-model check-handoff-pins check-handoff-case handoff-model-case-run \
        handoff-pins-case-run

# ============================================================================
# Inputs
# ============================================================================
# The flat checks read the views that each level's sign-off run writes.
# FLAT_FROM=place reads the placed netlists without parasitics instead, for
# development; such a run prints its tables and always fails.
ifeq ($(FLAT_FROM),cts)
# The clock tree stages, on wire estimates, which do not change with the
# corner: the top's on global routing after its fast-corner trim, the
# partition's on placement. The top's tree is judged here before it is
# routed.
FLAT_TOP_NETLIST       ?= $(BUILD)/rtx_top/skew/rtx_top.v
FLAT_PARTITION_NETLIST ?= $(BUILD)/rtx_partition/cts/rtx_partition.v
FLAT_TOP_SPEF          ?= $(BUILD)/rtx_top/skew/rtx_top.route_estimate.spef
FLAT_PARTITION_SPEF    ?= $(BUILD)/rtx_partition/views/cts/rtx_partition.placement.spef
else ifeq ($(FLAT_FROM),place)
FLAT_TOP_NETLIST       ?= $(BUILD)/rtx_top/place/rtx_top.v
FLAT_PARTITION_NETLIST ?= $(BUILD)/rtx_partition/place/rtx_partition.v
FLAT_TOP_SPEF          ?= none
FLAT_PARTITION_SPEF    ?= none
else
FLAT_TOP_NETLIST       ?= $(BUILD)/signoff/rtx_top/layout/final.v
FLAT_PARTITION_NETLIST ?= $(BUILD)/signoff/rtx_partition/layout/final.v
FLAT_TOP_SPEF          ?= $(BUILD)/signoff/rtx_top/parasitics/{corner}.spef
FLAT_PARTITION_SPEF    ?= $(BUILD)/signoff/rtx_partition/parasitics/{corner}.spef
endif

# UTILIZATION_STAGE=place for development; only the final layout can pass.
UTILIZATION_STAGE   ?= final
IR_PARTITION_REPORT ?= $(BUILD)/signoff/rtx_partition/report.json
IR_TOP_REPORT       ?= $(BUILD)/signoff/rtx_top/report.json

# ============================================================================
# Flat timing and clock tree
# ============================================================================
# flat_check: part (timing or clocks), modes, corners, report folder, case
# file. Each mode and corner is a session of its own. A run that ends
# without its verdict, or whose log shows an error or a SPEF the reader
# could not match, fails.
define flat_check
	@mkdir -p $(4)
	@status=0; \
	for mode in $(2); do \
	for corner in $(3); do \
	  report=$(4)/$(1)_$${mode}_$$corner.rpt; log=$(4)/$(1)_$${mode}_$$corner.log; rm -f $$report; \
	  echo "sta flow/check/flat_timing.tcl, $(1) in $$mode mode at the $$corner corner"; \
	  MODE=$$mode CORNER=$$corner PART=$(1) REPORT=$$report CASE='$(5)' THREADS=$(THREADS) \
	  TOP_NETLIST='$(FLAT_TOP_NETLIST)' PARTITION_NETLIST='$(FLAT_PARTITION_NETLIST)' \
	  TOP_SPEF='$(FLAT_TOP_SPEF)' PARTITION_SPEF='$(FLAT_PARTITION_SPEF)' \
	    timeout $(CHECK_TIMEOUT) $(CHECK_STA) flow/check/flat_timing.tcl > $$log 2>&1 || status=1; \
	  if [ -f $$report ]; then cat $$report; fi; \
	  if grep -q -E "^Error|^Warning.*(spef|SPEF)" $$log; then grep -m 5 -E "^Error|^Warning.*(spef|SPEF)" $$log; \
	    echo "FAIL $$(grep -c -E "^Error|^Warning.*(spef|SPEF)" $$log) errors or SPEF warnings in $$log"; status=1; fi; \
	  if ! grep -q "^RESULT" $$report 2>/dev/null; then tail -5 $$log; echo "FAIL no verdict, see $$log"; status=1; fi; \
	done; \
	done; \
	exit $$status
endef

# Timing in both modes, the clock tree in the functional mode
check-flat-timing:
	$(call flat_check,timing,func shift,slow fast,$(CHECKS)/flat_timing,)

check-clock-tree:
	$(call flat_check,clocks,func,slow fast,$(CHECKS)/clock_tree,)

# ----------------------------------------------------------------------------
# Bad inputs: each check must fail, and for the reason the case gives
# ----------------------------------------------------------------------------
flat-timing-case-run:
	$(call flat_check,timing,func,slow,$(CHECKS)/flat_timing_case,tests/cases/check_flat_timing_slow_net.tcl)

check-flat-timing-case:
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing-case-run; then \
	  echo "FAIL check-flat-timing passed a slow net inside u_partition1"; exit 1; fi
	@grep -q "^FAIL setup clk_port -> clk_port .* at u_partition1/" $(CHECKS)/flat_timing_case/timing_func_slow.rpt || \
	  { echo "FAIL check-flat-timing did not name the slow net inside u_partition1"; exit 1; }
	@echo "PASS check-flat-timing failed on the slow net inside u_partition1"

# The shift mode with the divider gates held at 0 by the timer. The check
# lists the first ten untimed endpoints in the timer's order, ports first,
# so the case asks for their count (40,611 on run 030's layouts).
flat-timing-held-case-run:
	$(call flat_check,timing,shift,fast,$(CHECKS)/flat_timing_held_case,tests/cases/check_flat_timing_held_gates.tcl)

check-flat-timing-held-case:
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing-held-case-run; then \
	  echo "FAIL check-flat-timing passed the shift mode with the divider gates held"; exit 1; fi
	@grep -q -E "^FAIL [0-9]{4,} endpoints have no check in shift mode: " $(CHECKS)/flat_timing_held_case/timing_shift_fast.rpt || \
	  { echo "FAIL check-flat-timing did not count the untimed endpoints behind the divider gates"; exit 1; }
	@echo "PASS check-flat-timing failed on the shift mode with the divider gates held"

clock-tree-case-run:
	$(call flat_check,clocks,func,slow,$(CHECKS)/clock_tree_case,tests/cases/check_clock_tree_late_gate.tcl)

check-clock-tree-case:
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-tree-case-run; then \
	  echo "FAIL check-clock-tree passed a late clock gate inside u_partition2"; exit 1; fi
	@grep -q "^FAIL clk_port insertion delay .* at u_partition2/" $(CHECKS)/clock_tree_case/clocks_func_slow.rpt || \
	  { echo "FAIL check-clock-tree did not name the late sinks inside u_partition2"; exit 1; }
	@echo "PASS check-clock-tree failed on the late clock gate inside u_partition2"

# ----------------------------------------------------------------------------
# Closure tables for the specification
# ----------------------------------------------------------------------------
# The reports of both flat checks above become doc/closure.rst, which the
# specification includes. RUN names the run whose layouts were timed, and
# every mode of CLOSURE_MODES must have its slack reports at both corners.
CLOSURE_MODES ?= func shift
CLOSURE_DOC   ?= doc/closure.rst

closure-tables:
	$(CHECK_PYTHON) flow/check/closure_tables.py --run '$(RUN)' --modes '$(CLOSURE_MODES)' --out $(CLOSURE_DOC) \
	  $(wildcard $(CHECKS)/flat_timing/timing_*.rpt) $(wildcard $(CHECKS)/clock_tree/clocks_*.rpt)

# The same file before any final flat run, saying that its figures are to come
closure-tables-pending:
	$(CHECK_PYTHON) flow/check/closure_tables.py --pending --out $(CLOSURE_DOC)

# Two bad inputs: reports of func mode alone where shift is asked for too,
# and a fast-corner slack table with a row that has one slack column.
CLOSURE_CASE := tests/cases/closure_reports

closure-tables-case:
	@mkdir -p $(CHECKS)/closure_case
	@if $(CHECK_PYTHON) flow/check/closure_tables.py --run 000 --modes 'func shift' --out $(CHECKS)/closure_case/missing.rst \
	  $(CLOSURE_CASE)/*.rpt > $(CHECKS)/closure_case/missing.log; then \
	  echo "FAIL closure-tables passed without the shift mode's reports"; exit 1; fi
	@grep -q "^CLOSURE TABLES FAIL: no report for: flat timing of shift mode at the slow corner" $(CHECKS)/closure_case/missing.log || \
	  { cat $(CHECKS)/closure_case/missing.log; echo "FAIL closure-tables did not name the missing shift reports"; exit 1; }
	@if $(CHECK_PYTHON) flow/check/closure_tables.py --run 000 --modes func --out $(CHECKS)/closure_case/line.rst \
	  $(CLOSURE_CASE)/timing_func_slow.rpt $(CLOSURE_CASE)/clocks_func_slow.rpt $(CLOSURE_CASE)/clocks_func_fast.rpt \
	  tests/cases/closure_extra_line.rpt > $(CHECKS)/closure_case/line.log; then \
	  echo "FAIL closure-tables passed a slack row with one column"; exit 1; fi
	@grep -q "^CLOSURE TABLES FAIL: .*closure_extra_line.rpt:15: expected a clock pair row" $(CHECKS)/closure_case/line.log || \
	  { cat $(CHECKS)/closure_case/line.log; echo "FAIL closure-tables did not name the unparsed row"; exit 1; }
	@echo "PASS closure-tables failed on the missing shift reports and on the unparsed row"

# ============================================================================
# Utilization and channels
# ============================================================================
# utilization_check: levels, report folder, case file
define utilization_check
	@mkdir -p $(2)
	@status=0; \
	for level in $(1); do \
	  report=$(2)/utilization_$$level.rpt; rm -f $$report; \
	  echo "openroad flow/check/utilization.tcl, $$level at the $(UTILIZATION_STAGE) stage"; \
	  LEVEL=$$level STAGE=$(UTILIZATION_STAGE) REPORT=$$report CASE='$(3)' BUILD_DIR=$(abspath $(BUILD)) \
	    timeout $(CHECK_TIMEOUT) openroad -threads $(THREADS) -no_init -exit \
	    -log $(2)/utilization_$$level.log flow/check/utilization.tcl > $(2)/utilization_$$level.stdout 2>&1 || status=1; \
	  if [ -f $$report ]; then cat $$report; fi; \
	  if ! grep -q "^RESULT" $$report 2>/dev/null; then tail -5 $(2)/utilization_$$level.stdout; \
	    echo "FAIL no verdict, see $(2)/utilization_$$level.stdout"; status=1; fi; \
	done; \
	exit $$status
endef

check-utilization:
	$(call utilization_check,rtx_partition rtx_top,$(CHECKS)/utilization,)

check-utilization-case:
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) utilization-case-channel; then \
	  echo "FAIL check-utilization passed a 60 um shift of u_partition3"; exit 1; fi
	@grep -q "^FAIL channel u_partition2 to u_partition3" $(CHECKS)/utilization_case_channel/utilization_rtx_top.rpt || \
	  { echo "FAIL check-utilization did not name the wide channel"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) utilization-case-cells; then \
	  echo "FAIL check-utilization passed a partition with 10% more cells"; exit 1; fi
	@grep -q "^FAIL utilization .* above the target" $(CHECKS)/utilization_case_cells/utilization_rtx_partition.rpt || \
	  { echo "FAIL check-utilization did not find the partition above its target"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) utilization-case-outline; then \
	  echo "FAIL check-utilization passed a partition outline 10% wider"; exit 1; fi
	@grep -q "^FAIL utilization .* below the floor" $(CHECKS)/utilization_case_outline/utilization_rtx_partition.rpt || \
	  { echo "FAIL check-utilization did not find the partition below its floor"; exit 1; }
	@echo "PASS check-utilization failed on the wide channel, on the extra cells and on the wide outline"

.PHONY: utilization-case-channel utilization-case-cells utilization-case-outline
utilization-case-channel:
	$(call utilization_check,rtx_top,$(CHECKS)/utilization_case_channel,$(abspath tests/cases/check_utilization_wide_channel.tcl))

utilization-case-cells:
	$(call utilization_check,rtx_partition,$(CHECKS)/utilization_case_cells,$(abspath tests/cases/check_utilization_extra_cells.tcl))

utilization-case-outline:
	$(call utilization_check,rtx_partition,$(CHECKS)/utilization_case_outline,$(abspath tests/cases/check_utilization_wide_outline.tcl))

# ============================================================================
# IR drop of both levels added
# ============================================================================
check-ir:
	@mkdir -p $(CHECKS)
	$(CHECK_PYTHON) flow/check/ir_drop.py --partition $(IR_PARTITION_REPORT) --top $(IR_TOP_REPORT) \
	  --report $(CHECKS)/ir_drop.rpt

# Two bad inputs: a top drop that takes VDD over the limit, and a top report
# without its VSS figure.
check-ir-case:
	@mkdir -p $(CHECKS)/ir_case
	@if $(CHECK_PYTHON) flow/check/ir_drop.py --partition tests/cases/check_ir_partition.json \
	  --top tests/cases/check_ir_top_over.json --report $(CHECKS)/ir_case/over.rpt; then \
	  echo "FAIL check-ir passed 3.07% on VDD"; exit 1; fi
	@grep -q "^FAIL VDD: 3.070% above 3.0%" $(CHECKS)/ir_case/over.rpt || \
	  { echo "FAIL check-ir did not find VDD over the limit"; exit 1; }
	@if $(CHECK_PYTHON) flow/check/ir_drop.py --partition tests/cases/check_ir_partition.json \
	  --top tests/cases/check_ir_top_no_vss.json --report $(CHECKS)/ir_case/no_vss.rpt; then \
	  echo "FAIL check-ir passed a report without VSS"; exit 1; fi
	@grep -q "^FAIL rtx_top: no figure for VSS" $(CHECKS)/ir_case/no_vss.rpt || \
	  { echo "FAIL check-ir did not find the missing VSS figure"; exit 1; }
	@echo "PASS check-ir failed on VDD over the limit and on the missing VSS figure"

# ============================================================================
# Antennas across the partitions' edges
# ============================================================================
# The kit's antenna deck without its diode credit, on the top's GDS (see
# flow/check/antenna_strict.py). The KLayout run takes over half an hour.
ANTENNA_GDS     ?= $(BUILD)/rtx_top/final/rtx_top.gds
ANTENNA_TIMEOUT ?= 10800
# the Python that has the klayout module, for the case's generator
PYTHON_EXE      ?= python3

check-antenna-strict:
	@mkdir -p $(CHECKS)
	@$(CHECK_PYTHON) flow/check/antenna_strict.py --gds $(ANTENNA_GDS) --top rtx_top \
	  --out $(CHECKS)/antenna_strict --timeout $(ANTENNA_TIMEOUT) > $(CHECKS)/antenna_strict.rpt; \
	  status=$$?; cat $(CHECKS)/antenna_strict.rpt; exit $$status

# Bad input: one gate on a 200 um Metal1 wire, written by its generator
check-antenna-strict-case:
	@mkdir -p $(CHECKS)/antenna_case
	@$(PYTHON_EXE) tests/cases/antenna_long_wire.py $(CHECKS)/antenna_case/antenna_case.gds
	@if $(CHECK_PYTHON) flow/check/antenna_strict.py --gds $(CHECKS)/antenna_case/antenna_case.gds \
	  --top antenna_case --out $(CHECKS)/antenna_case --timeout 600 > $(CHECKS)/antenna_case/report.txt; then \
	  echo "FAIL check-antenna-strict passed a gate on a 200 um Metal1 wire"; exit 1; fi
	@grep -q "^  Ant.b_Metal1 " $(CHECKS)/antenna_case/report.txt || \
	  { cat $(CHECKS)/antenna_case/report.txt; echo "FAIL check-antenna-strict did not find Ant.b on Metal1"; exit 1; }
	@echo "PASS check-antenna-strict failed on the gate on a 200 um Metal1 wire"

# ============================================================================
# Clock picture
# ============================================================================
# The routed clock nets of a stage, for the run records
CLOCK_PICTURE_LEVEL ?= rtx_top
CLOCK_PICTURE_STAGE ?= route

clock-picture:
	@mkdir -p $(CHECKS)
	LEVEL=$(CLOCK_PICTURE_LEVEL) STAGE=$(CLOCK_PICTURE_STAGE) PICTURE=$(abspath $(CHECKS))/clock_$(CLOCK_PICTURE_LEVEL)_$(CLOCK_PICTURE_STAGE).png \
	  BUILD_DIR=$(abspath $(BUILD)) openroad -no_init -exit flow/check/clock_picture.tcl > $(CHECKS)/clock_picture.log 2>&1 || \
	  { tail -5 $(CHECKS)/clock_picture.log; exit 1; }
	@ls -l $(CHECKS)/clock_$(CLOCK_PICTURE_LEVEL)_$(CLOCK_PICTURE_STAGE).png

# ============================================================================
# Hand-off views
# ============================================================================
# Each level's Liberty model in an empty wrapper against flat timing of its
# netlist with SPEF, port by port, at every corner and mode. The flat side
# writes its table first and the model side compares with it. A run that
# ends without its verdict, or whose log shows an error, fails.
HANDOFF_STAGE ?= final
HANDOFF_ROOT  ?= $(BUILD)/$(if $(filter final,$(HANDOFF_STAGE)),handoff,handoff_$(HANDOFF_STAGE))
HANDOFF_CHECK ?= $(HANDOFF_ROOT)/check

# handoff_model_check: levels, modes, corners, report folder, case file
define handoff_model_check
	@mkdir -p $(5)
	@status=0; \
	for level in $(1); do for mode in $(2); do for corner in $(3); do for side in flat model; do \
	  name=$${level}_$${mode}_$${corner}; report=$(5)/$$name.$$side.rpt; log=$(5)/$$name.$$side.log; rm -f $$report; \
	  echo "sta flow/check/handoff_model.tcl, $$level $$mode $$corner $$side"; \
	  LEVEL=$$level MODE=$$mode CORNER=$$corner SIDE=$$side CASE='$(4)' \
	  HANDOFF_STAGE=$(HANDOFF_STAGE) HANDOFF_ROOT=$(HANDOFF_ROOT) PARTITION_VIEWS=$(BUILD)/handoff/rtx_partition \
	  REPORT_DIR=$(5) THREADS=$(THREADS) \
	    timeout $(CHECK_TIMEOUT) $(CHECK_STA) flow/check/handoff_model.tcl > $$log 2>&1 || status=1; \
	  if [ $$side = model ] && [ -f $$report ]; then sed -n '/^Largest/,$$p' $$report; fi; \
	  if grep -q -E "^Error|^Warning.*(spef|SPEF)" $$log; then grep -m 5 -E "^Error|^Warning.*(spef|SPEF)" $$log; \
	    echo "FAIL $$(grep -c -E "^Error|^Warning.*(spef|SPEF)" $$log) errors or SPEF warnings in $$log"; status=1; fi; \
	  if ! grep -q "^RESULT" $$report 2>/dev/null; then tail -5 $$log; echo "FAIL no verdict, see $$log"; status=1; fi; \
	done; done; done; done; \
	exit $$status
endef

# HANDOFF_LEVELS=rtx_partition checks one level, while the other has no views.
# HANDOFF_CHECK_CORNERS and HANDOFF_CHECK_MODES split the check into parts
# that can run side by side (the top's flat sessions take minutes each);
# each part's reports have names of their own, and the check has passed when
# every part has.
HANDOFF_LEVELS        ?= rtx_partition rtx_top
HANDOFF_CHECK_MODES   ?= func shift
HANDOFF_CHECK_CORNERS ?= slow typ fast

check-handoff-model:
	$(call handoff_model_check,$(HANDOFF_LEVELS),$(HANDOFF_CHECK_MODES),$(HANDOFF_CHECK_CORNERS),,$(HANDOFF_CHECK))

# Pin sides and supply layers of both hand-off abstracts
check-handoff-pins:
	@mkdir -p $(HANDOFF_CHECK)
	@status=0; \
	for level in rtx_partition rtx_top; do \
	  report=$(HANDOFF_CHECK)/pins_$$level.rpt; rm -f $$report; \
	  echo "openroad flow/check/floorplan.tcl, $$level abstract"; \
	  LEVEL=$$level LEF=$(HANDOFF_ROOT)/$$level/$$level.lef REPORT=$$report BUILD_DIR=$(abspath $(BUILD)) \
	    timeout $(CHECK_TIMEOUT) openroad -threads $(THREADS) -no_init -exit \
	    -log $(HANDOFF_CHECK)/pins_$$level.log flow/check/floorplan.tcl > /dev/null 2>&1 || status=1; \
	  if [ -f $$report ]; then cat $$report; fi; \
	  if ! grep -q "^RESULT" $$report 2>/dev/null; then tail -5 $(HANDOFF_CHECK)/pins_$$level.log; \
	    echo "FAIL no verdict, see $(HANDOFF_CHECK)/pins_$$level.log"; status=1; fi; \
	done; \
	exit $$status

check-handoff:
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-handoff-pins || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-handoff-model || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# The partition's fast functional model with one input's hold margin
# lowered, and the top's abstract with one APB pin moved to the north edge.
handoff-model-case-run:
	$(call handoff_model_check,rtx_partition,func,fast,$(abspath tests/cases/check_handoff_model_hold.tcl),$(HANDOFF_CHECK)/model_case)

HANDOFF_CASE_LEF ?= $(HANDOFF_ROOT)/rtx_top/rtx_top.lef

handoff-pins-case-run:
	@mkdir -p $(HANDOFF_CHECK)/pins_case
	@LEVEL=rtx_top LEF=$(HANDOFF_CASE_LEF) REPORT=$(HANDOFF_CHECK)/pins_case/pins_rtx_top.rpt \
	  CASE=$(abspath tests/cases/check_handoff_pins_north.tcl) BUILD_DIR=$(abspath $(BUILD)) \
	  timeout $(CHECK_TIMEOUT) openroad -threads $(THREADS) -no_init -exit \
	  -log $(HANDOFF_CHECK)/pins_case/pins_rtx_top.log flow/check/floorplan.tcl > /dev/null 2>&1; \
	  status=$$?; cat $(HANDOFF_CHECK)/pins_case/pins_rtx_top.rpt 2>/dev/null; exit $$status

check-handoff-case:
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-model-case-run; then \
	  echo "FAIL check-handoff-model passed a model with a lowered hold margin"; exit 1; fi
	@grep -q "^FAIL hold il_credit\[0\] model" $(HANDOFF_CHECK)/model_case/rtx_partition_func_fast.model.rpt || \
	  { echo "FAIL check-handoff-model did not name il_credit[0]"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-pins-case-run; then \
	  echo "FAIL check-handoff-pins passed apb_sel on the north edge"; exit 1; fi
	@grep -q "^pin_sides .*FAIL.*apb_sel north" $(HANDOFF_CHECK)/pins_case/pins_rtx_top.rpt || \
	  { echo "FAIL check-handoff-pins did not name apb_sel on the north edge"; exit 1; }
	@echo "PASS check-handoff failed on the lowered hold margin and on the moved pin"
