# Speed grade study: the compact derivative's routed layout and sign-off's
# parasitics timed at the grade's clk_core period, with scratch copies of the
# compact's constraints. It reads the compact's build and writes only to its
# own folder, so it names no rule of the compact as a prerequisite.
GRADE_STUDY_OUT ?= build/grade-study/timing
GRADE_STUDY_DB ?= $(COMPACT_BUILD)/final.odb
GRADE_STUDY_SPEF ?= $(COMPACT_SIGNOFF_OUT)/parasitics
GRADE_PERIOD_NS ?= 12.5

.PHONY: grade-study-timing
grade-study-timing:
	$(PYTHON) scripts/grade_timing.py --db $(GRADE_STUDY_DB) --spef-dir $(GRADE_STUDY_SPEF) \
		--func-sdc constraints/$(DESIGN)_eco_func.sdc --shift-sdc constraints/$(DESIGN)_eco_shift.sdc \
		--sram-lib $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib --period $(GRADE_PERIOD_NS) --threads 4 \
		--out $(GRADE_STUDY_OUT)

# power and static drop at the grade's period: sign-off's power and ir groups
# on the compact's final netlist, in the scratch configuration with clk_core at
# 12.5 ns (design file and functional constraints), so that the workload runs
# on the 12.5 ns vectors and the power is taken at that period
.PHONY: grade-study-power grade-study
grade-study-power: $(PERIOD_12500)/$(DESIGN)_compact.toml
	signoff run $< --only power,ir -j 4 --out build/signoff-power-12500

# both estimates of the grade's plan (run 26)
grade-study: grade-study-timing grade-study-power
