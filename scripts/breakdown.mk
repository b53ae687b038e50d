# Partition area by unit

BREAKDOWN_DIR ?= build/breakdown

# Keep ABC's temporary files in /tmp, because ABC hangs in some other TMPDIR settings
.PHONY: area-breakdown
area-breakdown:
	@mkdir -p $(BREAKDOWN_DIR)
	TMPDIR=/tmp LEVEL=dematch_partition RTL_DIRS="$(RTL_dematch_partition)" BREAKDOWN_DIR=$(BREAKDOWN_DIR) \
	  $(YOSYS) -l $(BREAKDOWN_DIR)/synth.log -c scripts/area_breakdown.tcl
	$(PYTHON_EXE) scripts/area_breakdown.py $(BREAKDOWN_DIR)/stat.txt $(BREAKDOWN_DIR)/netlist.json \
	  --out $(BREAKDOWN_DIR)/area_breakdown.txt
	@cat $(BREAKDOWN_DIR)/area_breakdown.txt
