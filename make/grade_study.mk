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
