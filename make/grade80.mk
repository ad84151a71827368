# The 80 MHz speed grade of the compact derivative: the compact's frozen
# logic, die and pins at a 12.5 ns clk_core period. Its stages are the base's
# rules, run in a make of their own with the grade's block folder (which reads
# the compact's and adds its changes), settings, constraints and build folder.
# The base's and the compact's block files are inputs of every stage.
GRADE80 := $(DESIGN)_grade80
GRADE80_BUILD ?= build/grade80
GRADE80_SIGNOFF_OUT ?= build/signoff-grade80
GRADE80_PERIOD_PS := 12500

GRADE80_SETTINGS := BUILD=$(GRADE80_BUILD) CONFIG=$(GRADE80) BLOCK=$(GRADE80) \
	BLOCK_TCL="flow/$(DESIGN)/setup.tcl flow/$(DESIGN)/clock.tcl flow/$(DESIGN)/route.tcl \
		flow/$(DESIGN)/repair.tcl flow/$(COMPACT)/setup.tcl flow/$(COMPACT)/clock.tcl \
		flow/$(COMPACT)/floorplan.tcl flow/$(COMPACT)/route.tcl flow/$(COMPACT)/repair.tcl \
		flow/$(GRADE80)/setup.tcl" \
	FUNC_SDC=constraints/$(GRADE80)_func.sdc SHIFT_SDC=constraints/$(DESIGN)_eco_shift.sdc \
	CORE_PERIOD_PS=$(GRADE80_PERIOD_PS) \
	UTILIZATION_TARGET=0.65 REVISION_CHECKS=compact SIGNOFF_OUT=$(GRADE80_SIGNOFF_OUT) \
	PROJECT_CHECKS="utilization-final clock-report sram-nets pin-edges scan-flush register-groups" \
	PIN_EDGE_ARGS="--order flow/$(DESIGN)/eco_pin_order.txt --zone-x $(COMPACT_ZONE_X)" \
	CLOSURE_TCL=flow/$(GRADE80)/closing_rounds.tcl \
	CLOSURE_DEPS="flow/lib/closing_moves.tcl flow/lib/routed_eco.tcl flow/lib/clock_tree.tcl"

# stage targets, sign-off run, project checks and release bars
$(eval $(call derivative_rules,grade80,GRADE80))

# hand-off views, from the grade's final database, GDS and netlist
.PHONY: grade80-handoff
grade80-handoff:
	$(MAKE) handoff-revision REVISION=grade80 HANDOFF_SOURCE=$(GRADE80_BUILD) VIEWS=$(GRADE80_BUILD)/views \
		HANDOFF_FUNC_SDC=constraints/$(GRADE80)_func.sdc HANDOFF_SHIFT_SDC=constraints/$(DESIGN)_eco_shift.sdc

# the grade's design file and functional constraints against their generator
.PHONY: grade80-files
grade80-files:
	$(PYTHON) scripts/grade_files.py --check

# sign-off's function groups on the grade's own configuration: every bench
# run at 12.5 ns on the locked 12.5 ns vectors, coverage and mutants (with
# the extra bench's register read-back run on its own 12.5 ns vectors)
.PHONY: grade80-function
grade80-function:
	signoff run signoff/$(GRADE80).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
		--out build/signoff-grade80-function

# The grade's power and static drop at the slow corner (1.60 V), where the
# specification states its targets, beside sign-off's typical-corner figures
# (review G-7): sign-off's power and ir groups on a scratch copy of the
# configuration with [power] corner set, on the grade's final layout.
GRADE80_POWER_SS := build/grade80-power-ss
.PHONY: grade80-power-ss
grade80-power-ss: $(GRADE80_BUILD)/final.gds
	$(PYTHON) scripts/power_corner_config.py --config signoff/$(GRADE80).toml --corner ss_100C_1v60 \
		--out $(GRADE80_POWER_SS)
	signoff run $(GRADE80_POWER_SS)/$(GRADE80).toml --only power,ir -j 4 --out build/signoff-grade80-power-ss
