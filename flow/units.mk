# Per-unit utilization of lunette_top, one synth_ecp5 run per unit

RTL_FILES  ?= rtl/files.f
TOP        ?= lunette_top
UNITS_DIR  ?= build/units
UNITS_JOBS ?= 4

.PHONY: units

units:
	TMPDIR=/tmp python3 tools/unit_utilization.py --files $(RTL_FILES) --top $(TOP) \
	  --out $(UNITS_DIR) --jobs $(UNITS_JOBS)
