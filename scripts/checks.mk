# Project checks on the final layouts

CHECK_CORNERS := SS FF
CHECK_MODES := func shift capture bist
CHECK_PYTHON := python3 scripts/checks

.PHONY: checks checks-timing checks-skew checks-separation checks-static checks-utilization checks-ir \
  checks-demo checks-reference-demo checks-timing-demo checks-skew-demo checks-separation-demo checks-static-demo checks-utilization-demo checks-ir-demo

checks: checks-timing checks-skew checks-separation checks-static checks-utilization checks-ir

# Flat sessions, one for each corner and mode. FLAT_LEVEL=dematch_partition
# times the partition alone, and FLAT_TOP_SPEF= leaves the top's clocks ideal.
FLAT_LEVEL ?= firn_ddm
FLAT_TOP_NETLIST ?= build/firn_ddm/6_final.v
FLAT_TOP_SPEF ?= build/firn_ddm/6_final.spef
FLAT_PARTITION_NETLIST ?= build/dematch_partition/6_final.v
FLAT_PARTITION_SPEF ?= build/dematch_partition/6_final.spef
FLAT := build/checks/flat/$(FLAT_LEVEL)
FLAT_INPUTS := $(FLAT_PARTITION_NETLIST) $(FLAT_PARTITION_SPEF) \
  $(if $(filter firn_ddm,$(FLAT_LEVEL)),$(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF))
flat_sessions = $(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(1),$(FLAT)/$(corner)_$(mode)/done))

# The port budgets' reference registers come from the level's sign-off run,
# except where the clocks stay ideal
FLAT_REFERENCE ?= build/signoff/$(FLAT_LEVEL)/timing
FLAT_LEVEL_SPEF := $(if $(filter firn_ddm,$(FLAT_LEVEL)),$(FLAT_TOP_SPEF),$(FLAT_PARTITION_SPEF))
flat_reference = $(FLAT_REFERENCE)/$(2)/$(1)/effective.sdc
FLAT_REFERENCES := $(if $(FLAT_LEVEL_SPEF),$(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),$(call flat_reference,$(corner),$(mode)))))

$(FLAT)/stamp: FORCE
	@scripts/stamp $@ $(FLAT_INPUTS) $(FLAT_REFERENCES) scripts/checks/flat_sta.tcl flow/platform.tcl \
	  constraints/$(FLAT_LEVEL).common.sdc $(foreach mode,$(CHECK_MODES),constraints/$(FLAT_LEVEL).$(mode).sdc)

$(FLAT)/%/done: $(FLAT)/stamp
	CHECK_LEVEL=$(FLAT_LEVEL) CORNER=$(firstword $(subst _, ,$*)) MODE=$(lastword $(subst _, ,$*)) OUT=$(@D) \
	  REFERENCE_SDC=$(if $(FLAT_LEVEL_SPEF),$(call flat_reference,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)))) \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	  PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
	  sta -no_splash -threads 2 -exit scripts/checks/flat_sta.tcl

# Stop a flat session on a reference line that it cannot read
checks-reference-demo:
	@out=build/checks/flat/reference_demo; mkdir -p $$out; \
	  CHECK_LEVEL=firn_ddm CORNER=SS MODE=func OUT=$$out TOP_NETLIST=$(FLAT_TOP_NETLIST) PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) TOP_SPEF= PARTITION_SPEF= \
	  REFERENCE_SDC=tests/cases/spoiled_reference.sdc sta -no_splash -exit scripts/checks/flat_sta.tcl > $$out/log 2>&1; \
	  status=$$?; cat $$out/log; \
	  if [ $$status -eq 2 ] && grep -q 'FAIL unparsed reference' $$out/log; then \
	    echo "demo: the flat session stopped on the spoiled reference, as it must"; \
	  else \
	    echo "demo: FAIL the flat session ended with status $$status"; exit 1; \
	  fi

# Flat timing in every mode
checks-timing: $(call flat_sessions,$(CHECK_MODES))
	$(CHECK_PYTHON)/flat_timing.py --level $(FLAT_LEVEL) --sessions $(FLAT)

checks-timing-demo: $(call flat_sessions,$(CHECK_MODES))
	scripts/checks/expect_fail.sh '^func +SS .*FAIL' $(CHECK_PYTHON)/flat_timing.py --level $(FLAT_LEVEL) --sessions $(FLAT) --min-slack 500

# Clock skew and insertion delay in func mode
checks-skew: $(call flat_sessions,func)
	$(CHECK_PYTHON)/clock_skew.py --level $(FLAT_LEVEL) --sessions $(FLAT)

checks-skew-demo: $(call flat_sessions,func)
	scripts/checks/expect_fail.sh '^(u_partition0|dematch_partition) .*FAIL' \
	  $(CHECK_PYTHON)/clock_skew.py --level $(FLAT_LEVEL) --sessions $(FLAT) --partition-limit 20

# Separation of the shift groups, at the top only
checks-separation: $(call flat_sessions,shift)
	$(CHECK_PYTHON)/group_separation.py --sessions $(FLAT)

checks-separation-demo: $(call flat_sessions,shift)
	scripts/checks/expect_fail.sh '^1-2 .*FAIL' $(CHECK_PYTHON)/group_separation.py --sessions $(FLAT) --min-separation 2500

# Settling delay of test_mode and scan_en at SS, against the flow's bound on
# them, which doc/test.rst doubles for the tester's wait
STATIC_SETTLE_LIMIT := 5000

checks-static: $(FLAT)/SS_func/done
	$(CHECK_PYTHON)/static_settle.py --sessions $(FLAT) --limit $(STATIC_SETTLE_LIMIT)

checks-static-demo: $(FLAT)/SS_func/done
	scripts/checks/expect_fail.sh '^u_partition0 +scan_enable .*FAIL' $(CHECK_PYTHON)/static_settle.py --sessions $(FLAT) --limit 100

# Utilization and SLVT share of each level
# The partition's core is sized for 54% from the measured growth, and the final layout must stay within a point of it
UTILIZATION_TARGET_dematch_partition := 54
UTILIZATION_TARGET_firn_ddm :=
UTILIZATION_TOLERANCE := 1
SLVT_LIMIT := 28

checks-utilization: checks-utilization-dematch_partition checks-utilization-firn_ddm

checks-utilization-%:
	CHECK_LEVEL=$* DATABASE=build/$*/6_final.odb UTILIZATION_TARGET=$(UTILIZATION_TARGET_$*) UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) SLVT_LIMIT=$(SLVT_LIMIT) \
	  openroad -exit -no_splash scripts/checks/utilization.tcl

checks-utilization-demo:
	CHECK_LEVEL=dematch_partition DATABASE=build/dematch_partition/6_final.odb SLVT_LIMIT=$(SLVT_LIMIT) UTILIZATION_TARGET=45 UTILIZATION_TOLERANCE=1 \
	  scripts/checks/expect_fail.sh 'FAIL +utilization [0-9.]+%, target 45' openroad -exit -no_splash scripts/checks/utilization.tcl

# Shift-mode power and IR drop, the partition first because the top adds its drop
checks-ir:
	@status=0; \
	  $(CHECK_PYTHON)/shift_ir.py dematch_partition || status=1; \
	  $(CHECK_PYTHON)/shift_ir.py firn_ddm || status=1; \
	  exit $$status

checks-ir-demo:
	scripts/checks/expect_fail.sh '^VDD .*FAIL' $(CHECK_PYTHON)/shift_ir.py dematch_partition --limit 0.01 --out build/checks/ir-demo

checks-demo: checks-reference-demo checks-timing-demo checks-skew-demo checks-separation-demo checks-static-demo checks-utilization-demo checks-ir-demo
