DESIGN := funicular_tfb
DESIGN_JSON ?= design.json
BUILD ?= build/flow

# The configuration, its block folder, the block's settings files and its
# constraints. The compact derivative sets these (make/compact.mk).
CONFIG ?= $(DESIGN)
BLOCK ?= $(DESIGN)
BLOCK_TCL ?= flow/$(BLOCK)/setup.tcl
FUNC_SDC ?= constraints/$(DESIGN)_func.sdc
SHIFT_SDC ?= constraints/$(DESIGN)_shift.sdc
UTILIZATION_TARGET ?= 0.46
REVISION_CHECKS ?= base
THREADS := 8
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
CORE_PERIOD_PS := 13333
ASYNCHRONOUS_INPUTS := rst_core_n rst_fabric_n

VIEWS := $(BUILD)/views
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports

FLOW_ENV := BUILD_DIR=$(BUILD) BLOCK_DIR=flow/$(BLOCK) VIEWS_DIR=$(VIEWS)
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
OPENROAD_PYTHON := openroad -no_init -no_splash -exit -threads $(THREADS) -python
FLOW_TCL := flow/lib/common.tcl $(BLOCK_TCL)
SRAM_VIEWS := $(VIEWS)/$(SRAM).lef $(VIEWS)/$(SRAM)_slow.lib $(VIEWS)/$(SRAM)_fast.lib

# run an OpenROAD stage script with its own log; show the log's end on failure
# (a third argument replaces the stage's folder settings, FLOW_ENV)
define openroad_stage
	$(or $(3),$(FLOW_ENV)) $(OPENROAD) $(2) > $(LOGS)/$(1).log 2>&1 \
		|| (tail -n 30 $(LOGS)/$(1).log; exit 1)
endef

# a picture of a stage's database: shapes from OpenROAD, drawn by KLayout
define layout_picture
	PICTURE_DB=$(BUILD)/$(1).odb PICTURE_JSON=$(BUILD)/$(1)_picture.json \
		$(OPENROAD_PYTHON) scripts/layout_picture.py > $(LOGS)/$(1)_picture.log 2>&1 \
		|| (cat $(LOGS)/$(1)_picture.log; exit 1)
	PICTURE_JSON=$(BUILD)/$(1)_picture.json PICTURE_PNG=$(REPORTS)/$(1).png $(KLAYOUT_PYTHON) scripts/layout_picture.py
endef

.PHONY: synth floorplan place cts global_route route repair antenna closure final gds signoff signoff-base early views FORCE
synth: $(BUILD)/synth.v
floorplan: $(REPORTS)/floorplan_checks.txt
place: $(REPORTS)/placed_checks.txt
cts: $(BUILD)/cts.odb
global_route: $(BUILD)/global_route.odb
route: $(BUILD)/detail_route.odb
repair: $(BUILD)/repaired.odb
antenna: $(BUILD)/routed.odb
closure: $(BUILD)/closed.odb
final: $(BUILD)/final.odb $(REPORTS)/final.png
gds: $(BUILD)/final.gds $(REPORTS)/final.png
views: $(VIEWS)/$(SRAM).lef

# every stage reruns only when the content of its inputs changes
FORCE:

# SRAM views
$(STAMPS)/views.hash: FORCE
	@$(PYTHON) scripts/stamp.py $@ scripts/sram_views.py \
		$(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib $(SRAM_KIT)/lef/$(SRAM).lef

$(VIEWS)/$(SRAM).lef: $(STAMPS)/views.hash
	$(PYTHON) scripts/sram_views.py \
		--lib-in $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib \
		--lib-out $(VIEWS)/$(SRAM)_slow.lib $(VIEWS)/$(SRAM)_fast.lib \
		--lef-in $(SRAM_KIT)/lef/$(SRAM).lef --lef-out $@

# synthesis
$(STAMPS)/synth.hash: $(VIEWS)/$(SRAM).lef FORCE
	@$(PYTHON) scripts/stamp.py $@ --design $(DESIGN_JSON) flow/$(DESIGN)/synth.tcl \
		scripts/unit_cells.py $(SLOW_LIB) $(VIEWS)/$(SRAM)_slow.lib --value $(CORE_PERIOD_PS)

$(BUILD)/synth.v: $(STAMPS)/synth.hash
	mkdir -p $(LOGS) $(REPORTS)
	DESIGN_JSON=$(DESIGN_JSON) OUT_DIR=$(BUILD) REPORT_DIR=$(REPORTS) SLOW_LIB=$(SLOW_LIB) \
		SRAM_LIB=$(VIEWS)/$(SRAM)_slow.lib CLOCK_PERIOD_PS=$(CORE_PERIOD_PS) \
		yosys -q -l $(LOGS)/synth.log -c flow/$(DESIGN)/synth.tcl > /dev/null \
		|| (tail -n 30 $(LOGS)/synth.log; exit 1)
	$(PYTHON) scripts/unit_cells.py $(REPORTS)/synth_hier_stat.json $(REPORTS)/synth_units.txt --top $(DESIGN)

# floorplan: link, size the core from the netlist, then macros, pins, taps, scan flops, grid
$(STAMPS)/floorplan.hash: $(BUILD)/synth.v FORCE
	@$(PYTHON) scripts/stamp.py $@ $(BUILD)/synth.v $(SRAM_VIEWS) $(FLOW_TCL) \
		flow/lib/link.tcl flow/lib/floorplan.tcl flow/lib/pdn.tcl flow/lib/scan.tcl flow/lib/regions.tcl \
		flow/lib/macros.tcl \
		flow/$(BLOCK)/floorplan.tcl scripts/utilization.py

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan.hash
	$(call openroad_stage,link,flow/lib/link.tcl)
	UTILIZATION_MODE=size UTILIZATION_TARGET=$(UTILIZATION_TARGET) UTILIZATION_DB=$(BUILD)/netlist.odb \
		CORE_TCL=$(BUILD)/core.tcl \
		UTILIZATION_REPORT=$(REPORTS)/utilization_sizing.json \
		$(OPENROAD_PYTHON) scripts/utilization.py > $(LOGS)/utilization_sizing.log 2>&1 \
		|| (cat $(LOGS)/utilization_sizing.log; exit 1)
	$(call openroad_stage,floorplan,flow/lib/floorplan.tcl)

# floorplan checks: utilization, macros, pins, supplies; supply feed points; picture
$(REPORTS)/floorplan_checks.txt: $(BUILD)/floorplan.odb scripts/utilization.py scripts/check_floorplan.py \
		scripts/power_sources.py scripts/layout_picture.py
	UTILIZATION_MODE=check UTILIZATION_TARGET=$(UTILIZATION_TARGET) UTILIZATION_DB=$< \
		UTILIZATION_REPORT=$(REPORTS)/utilization_floorplan.json \
		$(OPENROAD_PYTHON) scripts/utilization.py > $(LOGS)/utilization_floorplan.log 2>&1 \
		|| (cat $(LOGS)/utilization_floorplan.log; exit 1)
	CHECK_DB=$< CHECK_REVISION=$(REVISION_CHECKS) CHECK_REPORT=$@.new $(OPENROAD_PYTHON) scripts/check_floorplan.py > $(LOGS)/check_floorplan.log 2>&1 \
		|| (cat $(LOGS)/check_floorplan.log; exit 1)
	SOURCES_DB=$< SOURCES_OUT=$(REPORTS)/power_sources.toml \
		$(OPENROAD_PYTHON) scripts/power_sources.py > $(LOGS)/power_sources.log 2>&1 \
		|| (cat $(LOGS)/power_sources.log; exit 1)
	$(call layout_picture,floorplan)
	mv $@.new $@

# global placement, scan stitch, port buffers, electrical repair, legal placement, timing
$(STAMPS)/place.hash: $(REPORTS)/floorplan_checks.txt FORCE
	@$(PYTHON) scripts/stamp.py $@ $(BUILD)/floorplan.odb $(SRAM_VIEWS) $(FLOW_TCL) \
		flow/lib/place.tcl flow/lib/scan.tcl flow/lib/registers.tcl flow/lib/regions.tcl flow/lib/report.tcl \
		$(FUNC_SDC) $(SHIFT_SDC)

$(BUILD)/placed.odb: $(STAMPS)/place.hash
	$(call openroad_stage,place,flow/lib/place.tcl)

# placement checks: names in the constraints, check_setup, macros, pins, supplies; picture
$(REPORTS)/placed_checks.txt: $(BUILD)/placed.odb scripts/check_log.py scripts/check_floorplan.py \
		scripts/layout_picture.py
	$(PYTHON) scripts/check_log.py $(LOGS)/place.log $(REPORTS)/placed_check_setup.txt \
		--asynchronous $(ASYNCHRONOUS_INPUTS)
	CHECK_DB=$< CHECK_REVISION=$(REVISION_CHECKS) CHECK_REPORT=$@.new $(OPENROAD_PYTHON) scripts/check_floorplan.py > $(LOGS)/check_placed.log 2>&1 \
		|| (cat $(LOGS)/check_placed.log; exit 1)
	$(call layout_picture,placed)
	mv $@.new $@

# clock trees, eco leaves, timing repair at both corners, legal placement
$(STAMPS)/cts.hash: $(REPORTS)/placed_checks.txt FORCE
	@$(PYTHON) scripts/stamp.py $@ $(BUILD)/placed.odb $(SRAM_VIEWS) $(FLOW_TCL) \
		flow/lib/cts.tcl flow/lib/clock_tree.tcl flow/lib/regions.tcl flow/lib/clock_report.tcl flow/lib/scan.tcl flow/lib/report.tcl \
		flow/$(BLOCK)/clock.tcl $(FUNC_SDC)

$(BUILD)/cts.odb: $(STAMPS)/cts.hash
	$(call openroad_stage,cts,flow/lib/cts.tcl)

# global route with its congestion picture and timing
$(STAMPS)/global_route.hash: $(BUILD)/cts.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(BUILD)/cts.odb $(SRAM_VIEWS) $(FLOW_TCL) \
		flow/lib/global_route.tcl flow/lib/regions.tcl flow/lib/report.tcl flow/lib/diodes.tcl flow/lib/scan.tcl \
		flow/lib/registers.tcl flow/$(BLOCK)/route.tcl \
		scripts/congestion_picture.py $(BUILD)/placed_picture.json flow/$(BLOCK)/clock.tcl \
		$(FUNC_SDC) $(SHIFT_SDC)

$(BUILD)/global_route.odb: $(STAMPS)/global_route.hash
	KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) $(call openroad_stage,global_route,flow/lib/global_route.tcl)

# detailed route
$(STAMPS)/route.hash: $(BUILD)/global_route.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(BUILD)/global_route.odb $(BUILD)/route.guide $(SRAM_VIEWS) $(FLOW_TCL) \
		flow/lib/route.tcl flow/$(BLOCK)/route.tcl $(FUNC_SDC)

$(BUILD)/detail_route.odb: $(STAMPS)/route.hash
	$(call openroad_stage,route,flow/lib/route.tcl)

# electrical and timing repair on the extracted routes; the touched nets routed again
$(STAMPS)/repair.hash: $(BUILD)/detail_route.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(BUILD)/detail_route.odb $(SRAM_VIEWS) $(FLOW_TCL) \
		flow/lib/extract.tcl flow/lib/repair.tcl flow/lib/report.tcl flow/lib/regions.tcl flow/lib/diodes.tcl flow/lib/droute.tcl \
		flow/$(BLOCK)/route.tcl flow/$(BLOCK)/clock.tcl flow/$(BLOCK)/repair.tcl $(FUNC_SDC)

$(BUILD)/repaired.odb: $(STAMPS)/repair.hash
	EXTRACT_STAGE=detail_route $(call openroad_stage,extract_routed,flow/lib/extract.tcl)
	$(call openroad_stage,repair,flow/lib/repair.tcl)

# antenna repair on the routed wires, filler
$(STAMPS)/antenna.hash: $(BUILD)/repaired.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(BUILD)/repaired.odb $(REPORTS)/repair_drc.rpt $(SRAM_VIEWS) $(FLOW_TCL) \
		flow/lib/antenna.tcl flow/lib/registers.tcl flow/lib/regions.tcl flow/lib/diodes.tcl flow/lib/droute.tcl \
		flow/$(BLOCK)/route.tcl $(FUNC_SDC)

$(BUILD)/routed.odb: $(STAMPS)/antenna.hash
	$(call openroad_stage,antenna,flow/lib/antenna.tcl)

# closing round of the repair on the extracted routes after the antenna stage
# A block may give its closing rounds settings of their own (CLOSURE_TCL, set
# by the compact and the grade to their closing_rounds.tcl, with the
# flow-library files that it sources as CLOSURE_DEPS): they then read a block
# folder that make generates, whose files source the block's and whose repair
# settings add that file; no earlier stage reads it.
CLOSURE_TCL ?=
# the flow-library files that the block's closing-round settings source
CLOSURE_DEPS ?=
CLOSURE_BLOCK := $(if $(CLOSURE_TCL),$(BUILD)/closure_block,flow/$(BLOCK))
$(STAMPS)/closure.hash: $(BUILD)/routed.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(BUILD)/routed.odb $(SRAM_VIEWS) $(FLOW_TCL) \
		flow/lib/extract.tcl flow/lib/repair.tcl flow/lib/report.tcl flow/lib/regions.tcl flow/lib/diodes.tcl \
		flow/lib/droute.tcl flow/$(BLOCK)/route.tcl flow/$(BLOCK)/clock.tcl flow/$(BLOCK)/repair.tcl $(FUNC_SDC) \
		$(CLOSURE_TCL) $(CLOSURE_DEPS)

# Up to three rounds, each on the extraction of the one before; a round with
# nothing left to repair keeps its database (flow/lib/repair.tcl).
CLOSURE_ENV := BUILD_DIR=$(BUILD) BLOCK_DIR=$(CLOSURE_BLOCK) VIEWS_DIR=$(VIEWS)
$(BUILD)/closed.odb: $(STAMPS)/closure.hash
ifneq ($(CLOSURE_TCL),)
	mkdir -p $(CLOSURE_BLOCK)
	for file in setup.tcl clock.tcl route.tcl repair.tcl; do \
		echo "# generated by the Makefile: the block's $$file for its closing rounds" > $(CLOSURE_BLOCK)/$$file; \
		echo "source flow/$(BLOCK)/$$file" >> $(CLOSURE_BLOCK)/$$file; \
	done
	echo "source $(CLOSURE_TCL)" >> $(CLOSURE_BLOCK)/repair.tcl
endif
	EXTRACT_STAGE=routed $(call openroad_stage,extract_closure,flow/lib/extract.tcl)
	REPAIR_FROM=routed REPAIR_TO=closed1 $(call openroad_stage,closure,flow/lib/repair.tcl,$(CLOSURE_ENV))
	EXTRACT_STAGE=closed1 $(call openroad_stage,extract_closure2,flow/lib/extract.tcl)
	REPAIR_FROM=closed1 REPAIR_TO=closed2 REPAIR_ROUND=2 $(call openroad_stage,closure2,flow/lib/repair.tcl,$(CLOSURE_ENV))
	EXTRACT_STAGE=closed2 $(call openroad_stage,extract_closure3,flow/lib/extract.tcl)
	REPAIR_FROM=closed2 REPAIR_TO=closed REPAIR_ROUND=3 $(call openroad_stage,closure3,flow/lib/repair.tcl,$(CLOSURE_ENV))

# final database, netlist and DEF; timing on extracted parasitics
$(STAMPS)/final.hash: $(BUILD)/closed.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(BUILD)/closed.odb $(SRAM_VIEWS) $(FLOW_TCL) \
		flow/lib/final.tcl flow/lib/report.tcl flow/lib/clock_report.tcl flow/lib/scan.tcl \
		flow/$(BLOCK)/clock.tcl $(FUNC_SDC)

$(BUILD)/final.odb: $(STAMPS)/final.hash
	$(call openroad_stage,final,flow/lib/final.tcl)

# picture of the final layout
$(REPORTS)/final.png: $(BUILD)/final.odb scripts/layout_picture.py
	$(call layout_picture,final)

# GDS: the routed DEF merged with the kit's cell layouts and the SRAM's
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(SRAM_KIT)/gds/$(SRAM).gds
$(STAMPS)/gds.hash: $(BUILD)/final.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(BUILD)/final.def scripts/stream_gds.py $(CELL_GDS) $(SRAM_GDS)

$(BUILD)/final.gds: $(STAMPS)/gds.hash
	$(KLAYOUT_PYTHON) scripts/stream_gds.py --def $(BUILD)/final.def --top $(DESIGN) \
		--tech $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
		--lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
		$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(VIEWS)/$(SRAM).lef \
		--gds $(CELL_GDS) $(SRAM_GDS) --out $(BUILD)/final.partial.gds > $(LOGS)/gds.log 2>&1 \
		|| (tail -n 30 $(LOGS)/gds.log; exit 1)
	mv $(BUILD)/final.partial.gds $@

# Every configuration from its sources: the base to GDS with its whole
# sign-off run and project checks, then the ECO on the base's final database
# with its own; beside them, the 80 MHz grade and then the compact derivative,
# which share nothing built with the revisions, each in a make of its own with
# its log in its build folder. The two chains take about the same time at 8
# threads each. Each configuration runs whatever the others' verdicts, and the
# target fails if any fails.
DERIVATIVES_STATUS := build/signoff-derivatives.status
signoff:
	mkdir -p $(COMPACT_BUILD)/logs $(GRADE80_BUILD)/logs
	rm -f $(DERIVATIVES_STATUS)
	{ $(MAKE) grade80-signoff > $(GRADE80_BUILD)/logs/make_signoff.log 2>&1; grade=$$?; \
		$(MAKE) compact-signoff > $(COMPACT_BUILD)/logs/make_signoff.log 2>&1; compact=$$?; \
		echo "$$compact $$grade" > $(DERIVATIVES_STATUS); } & derivatives_job=$$!; \
		$(MAKE) signoff-base; base=$$?; \
		$(MAKE) eco-signoff; eco=$$?; \
		wait $$derivatives_job; \
		read compact grade < $(DERIVATIVES_STATUS); \
		cat $(COMPACT_BUILD)/logs/make_signoff.log $(GRADE80_BUILD)/logs/make_signoff.log; \
		echo "make signoff: base exit $$base, ECO exit $$eco, compact exit $$compact, grade80 exit $$grade"; \
		test $$base -eq 0 && test $$eco -eq 0 && test $$compact -eq 0 && test $$grade -eq 0

# the whole sign-off run on the base's final layout
SIGNOFF_OUT ?= build/signoff-full
# --record for a run whose figures go into runs/signoff.csv, --release for the release bars
SIGNOFF_ARGS ?=
# The whole run first, then every project script on the same layout with
# sign-off's parasitics; the target fails if the verdict is not SIGNOFF PASS
# or if any project script fails, after all of them have run.
signoff-base: $(BUILD)/final.gds
	mkdir -p $(LOGS)
	signoff run signoff/$(CONFIG).toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) > $(LOGS)/signoff.log 2>&1; \
		cat $(LOGS)/signoff.log; \
		verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(LOGS)/signoff.log | tail -n 1); \
		$(MAKE) -k -o $(BUILD)/final.odb project-checks SIGNOFF_SPEF=$(SIGNOFF_OUT)/parasitics; checks=$$?; \
		echo "sign-off: $${verdict:-no verdict}; project checks: exit $$checks"; \
		case "$$verdict" in "SIGNOFF PASS "*) test $$checks -eq 0 ;; *) exit 1 ;; esac

# sign-off's early checks on the placed database
early: $(REPORTS)/placed_checks.txt
	signoff run signoff/$(CONFIG).toml --early $(BUILD)/placed.odb --out $(BUILD)/signoff-early

# continuous integration: model, vectors, four-state reset check, sign-off's function
# groups on the released block and on the 80 MHz grade (every bench run at
# 12.5 ns on the locked 12.5 ns vectors, and the extra bench's register
# read-back run on its own), the grade's generated files, and the
# flow through placement with sign-off's early checks, for the released block,
# the compact derivative and the grade
.PHONY: check test-model check-vectors fourstate signoff-function bench-12500 function-12500
check: early compact-early grade80-early test-model check-vectors grade80-files fourstate \
	signoff-function grade80-function

test-model:
	$(PYTHON) -m pytest -q tests

check-vectors:
	$(PYTHON) model/gen_cases.py --check

fourstate:
	$(PYTHON) scripts/fourstate.py --out build/fourstate

# cores for sign-off's function runs, pinned, so that they run beside the placements
SIGNOFF_JOBS ?= 4
signoff-function:
	signoff run signoff/$(CONFIG).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
		--out build/signoff-function

# The compact's configuration with clk_core at 12.5 ns, in a scratch folder
# (design file and functional constraints copied with the new period): every
# bench run on the RTL at that period, with its own vectors; function-12500
# adds sign-off's coverage and mutants, as the 80 MHz grade will be judged.
PERIOD_12500 := build/period-12500
$(PERIOD_12500)/$(DESIGN)_compact.toml: FORCE
	$(PYTHON) scripts/period_config.py --config signoff/$(DESIGN)_compact.toml --period-ns 12.5 --out $(PERIOD_12500)

bench-12500: $(PERIOD_12500)/$(DESIGN)_compact.toml
	signoff run $< --only design,bench -j $(SIGNOFF_JOBS) --out build/signoff-bench-12500

function-12500: $(PERIOD_12500)/$(DESIGN)_compact.toml
	signoff run $< --only design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff-function-12500

# project checks on the final database, after the whole sign-off run has
# extracted its parasitics into build/signoff-full/parasitics; each is a
# target of its own, so that 'make -k project-checks' runs them all
PROJECT_CHECKS ?= utilization-final clock-report eco-leaves sram-nets pin-edges scan-flush
.PHONY: project-checks $(PROJECT_CHECKS) register-groups
SIGNOFF_SPEF ?= $(SIGNOFF_OUT)/parasitics
PIN_EDGE_ARGS ?=
project-checks: $(PROJECT_CHECKS)

utilization-final: $(BUILD)/final.odb
	UTILIZATION_MODE=final UTILIZATION_DB=$< UTILIZATION_REPORT=$(REPORTS)/utilization_final.json \
		$(OPENROAD_PYTHON) scripts/utilization.py

clock-report: $(BUILD)/final.odb
	$(PYTHON) scripts/clock_report.py --db $< --views $(VIEWS) --spef-dir $(SIGNOFF_SPEF) \
		--out $(REPORTS)/clock_report.txt --threads 4

eco-leaves: $(BUILD)/final.odb
	$(PYTHON) scripts/eco_leaves.py --db $< --views $(VIEWS) --spef-dir $(SIGNOFF_SPEF) \
		--out $(REPORTS)/eco_leaves.txt --threads 4

sram-nets: $(BUILD)/final.odb
	$(OPENROAD_PYTHON) scripts/sram_nets.py --db $< --out $(REPORTS)/sram_nets.txt

pin-edges: $(BUILD)/final.odb
	$(OPENROAD_PYTHON) scripts/pin_edges.py --db $< --revision $(REVISION_CHECKS) $(PIN_EDGE_ARGS) \
		--out $(REPORTS)/pin_edges_$(REVISION_CHECKS).txt

# The farthest shadow group from the AHB-Lite pins that keeps the read data
# 0.3 ns of margin (specification, AHB-Lite read budget of the compact); the
# base's FINE_DELAY group lies at 2.25 mm, so only the compact runs this.
READ_GROUP_LIMIT_MM ?= 2.1
register-groups: $(BUILD)/final.odb
	$(OPENROAD_PYTHON) scripts/register_groups.py --db $< --limit-mm $(READ_GROUP_LIMIT_MM) \
		--out $(REPORTS)/register_groups.txt

scan-flush: $(BUILD)/final.odb
	$(PYTHON) scripts/scan_flush.py --netlist $(BUILD)/final.v --chains $(REPORTS)/scan_chains.txt --out $(BUILD)/scan_flush

# hand-off views of both revisions, the compact derivative and the grade, each from its
# final database, GDS and netlist
# Every OpenROAD session writes one view; each Liberty view has one corner
# loaded, so that the fast view carries the fast clock-to-output. The ECO
# revision sets REVISION, HANDOFF_SOURCE and the two SDCs.
.PHONY: handoff handoff-revision
handoff:
	$(MAKE) handoff-revision
	$(MAKE) handoff-revision REVISION=eco HANDOFF_SOURCE=$(ECO_BUILD) \
		HANDOFF_FUNC_SDC=constraints/$(DESIGN)_eco_func.sdc HANDOFF_SHIFT_SDC=constraints/$(DESIGN)_eco_shift.sdc
	$(MAKE) compact-handoff
	$(MAKE) grade80-handoff

REVISION ?= base
HANDOFF_SOURCE ?= $(BUILD)
HANDOFF_ROOT ?= build/handoff
HANDOFF_FUNC_SDC ?= constraints/$(DESIGN)_func.sdc
HANDOFF_SHIFT_SDC ?= constraints/$(DESIGN)_shift.sdc
HANDOFF := $(HANDOFF_ROOT)/$(REVISION)
HANDOFF_WORK := $(HANDOFF_ROOT)/work/$(REVISION)
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_FILES := $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN).power.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(DESIGN).$(corner).spef $(DESIGN)_$(corner).lib) \
	$(DESIGN)_func.sdc $(DESIGN)_shift.sdc $(DESIGN)_pin_order.txt

# run flow/lib/handoff.tcl for one view and corner into a partial file
define handoff_session
	mkdir -p $(dir $(3)) $(HANDOFF_WORK)/logs
	BUILD_DIR=$(HANDOFF_WORK) BLOCK_DIR=flow/$(DESIGN) VIEWS_DIR=$(VIEWS) \
		HANDOFF_DB=$(HANDOFF_SOURCE)/final.odb HANDOFF_VIEW=$(1) $(if $(2),HANDOFF_CORNER=$(2)) \
		HANDOFF_OUT=$(3).partial $(4) $(OPENROAD) flow/lib/handoff.tcl \
		> $(HANDOFF_WORK)/logs/$(1)$(if $(2),_$(2)).log 2>&1 \
		|| (tail -n 30 $(HANDOFF_WORK)/logs/$(1)$(if $(2),_$(2)).log; exit 1)
	mv $(3).partial $(3)
endef

handoff-revision: $(HANDOFF)/manifest.sha256

$(HANDOFF)/manifest.sha256: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))
	cd $(HANDOFF) && sha256sum $(HANDOFF_FILES) > manifest.sha256

# copies of the layout, the netlist and the constraints
$(HANDOFF)/$(DESIGN).gds: $(HANDOFF_SOURCE)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN).v: $(HANDOFF_SOURCE)/final.odb
	mkdir -p $(@D)
	cp $(HANDOFF_SOURCE)/final.v $@

$(HANDOFF)/$(DESIGN)_func.sdc: $(HANDOFF_FUNC_SDC)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN)_shift.sdc: $(HANDOFF_SHIFT_SDC)
	mkdir -p $(@D)
	cp $< $@

# abstract, netlist with supplies, and pin order
$(HANDOFF)/$(DESIGN).lef: $(HANDOFF_SOURCE)/final.odb flow/lib/handoff.tcl
	$(call handoff_session,lef,,$@)

$(HANDOFF)/$(DESIGN).power.v: $(HANDOFF_SOURCE)/final.odb flow/lib/handoff.tcl
	$(call handoff_session,netlist,,$@)

$(HANDOFF)/$(DESIGN)_pin_order.txt: $(HANDOFF_SOURCE)/final.odb scripts/pin_order.py scripts/pin_edges.py
	mkdir -p $(@D) $(HANDOFF_WORK)/logs
	$(OPENROAD_PYTHON) scripts/pin_order.py --db $< --out $@.partial > $(HANDOFF_WORK)/logs/pin_order.log 2>&1 \
		|| (cat $(HANDOFF_WORK)/logs/pin_order.log; exit 1)
	mv $@.partial $@

# parasitics and timing models, one session for each corner
$(HANDOFF)/$(DESIGN).%.spef: $(HANDOFF_SOURCE)/final.odb flow/lib/handoff.tcl
	$(call handoff_session,spef,$*,$@)

$(HANDOFF_WORK)/timing_model.sdc: $(HANDOFF_FUNC_SDC) scripts/timing_model_sdc.py
	$(PYTHON) scripts/timing_model_sdc.py --sdc $< --out $@

$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF)/$(DESIGN).%.spef $(HANDOFF_WORK)/timing_model.sdc \
		$(HANDOFF_SOURCE)/final.odb flow/lib/handoff.tcl
	$(call handoff_session,liberty,$*,$@,HANDOFF_SDC=$(HANDOFF_WORK)/timing_model.sdc HANDOFF_SPEF=$<)

# the ECO revision: its stages, sign-off run and project checks
include make/eco.mk
include make/derivative.mk
include make/compact.mk
include make/grade_study.mk
include make/grade80.mk

# The release bars on both revisions, the compact derivative and the 80 MHz
# grade, each in a run of its own after the recorded one (make signoff
# SIGNOFF_ARGS=--record), since a release compares its figures with the
# record. The four share no output, but four sign-off runs side by side ran
# the 48 GB machine out of memory and the ECO's was killed (run 28), so the
# base, the ECO and the grade run side by side, as three did in run 25, and
# the compact after them. The target fails unless all four give SIGNOFF PASS.
.PHONY: release
release: $(BUILD)/final.gds $(ECO_BUILD)/final.gds
	mkdir -p $(LOGS) $(ECO_LOGS) $(COMPACT_BUILD)/logs $(GRADE80_BUILD)/logs
	signoff run signoff/$(DESIGN).toml --release --out build/signoff-release > $(LOGS)/release.log 2>&1 & \
		base_job=$$!; \
		signoff run signoff/$(DESIGN)_eco.toml -D base=$(ECO_BASE) -D eco=$(ECO_BUILD) --release \
			--out build/signoff-eco-release > $(ECO_LOGS)/release.log 2>&1 & \
		eco_job=$$!; \
		$(MAKE) grade80-release; grade=$$?; \
		wait $$base_job; base=$$?; wait $$eco_job; eco=$$?; \
		$(MAKE) compact-release; compact=$$?; \
		tail -n 1 $(LOGS)/release.log $(ECO_LOGS)/release.log; \
		echo "make release: base exit $$base, ECO exit $$eco, compact exit $$compact, grade80 exit $$grade"; \
		test $$base -eq 0 && test $$eco -eq 0 && test $$compact -eq 0 && test $$grade -eq 0
