# Scan shift simulation and four-state reset check

SCAN_TOP_NETLIST ?=

.PHONY: scan-shift scan-shift-demo reset-check reset-check-demo sram-pins sram-pins-demo outq-margin outq-margin-demo

# Load, capture and unload every chain of both levels
scan-shift:
	@status=0; \
	  tests/scan_shift/run.sh dematch_partition || status=1; \
	  tests/scan_shift/run.sh firn_ddm $(SCAN_TOP_NETLIST) || status=1; \
	  exit $$status

# Run the scan check on a chain description with two flops swapped and one polarity flipped
scan-shift-demo:
	tests/scan_shift/demo.sh

# Check the control outputs of both levels for X and Z after reset
reset-check:
	@status=0; \
	  tests/reset_check/run.sh dematch_partition || status=1; \
	  tests/reset_check/run.sh firn_ddm || status=1; \
	  exit $$status

# Run the reset check with the output stage's busy flag left without reset
reset-check-demo:
	tests/reset_check/demo.sh

# Check the BIST order at every SRAM's pins and the composition tables' contents
sram-pins:
	tb/sram_pins.sh

# Run the SRAM pin check on RTL copies with the BIST address bit 0 inverted and a reserved table bit stuck at 1
sram-pins-demo:
	tb/sram_pins.sh demo

# Measure the output queue margins of the RTL, mutant 99 and an arbiter without boost side by side
outq-margin:
	tb/outq_margin.sh

# Run the margin check with one partition's grants held for four cycles after every tail write
outq-margin-demo:
	tb/outq_margin.sh demo
