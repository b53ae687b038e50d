# Hand-off views of both levels

HANDOFF_DIR ?= build/handoff
HANDOFF_SOURCE ?= build
HANDOFF_MODES := func shift capture bist
HANDOFF_RUN := python3 scripts/handoff/run.py
HANDOFF_OPENROAD := openroad -exit -no_splash -threads 4
HANDOFF_DEMO := $(HANDOFF_DIR)-demo
HANDOFF_BLOCKS_dematch_partition :=
HANDOFF_BLOCKS_firn_ddm := $(foreach corner,SS TT FF,$(HANDOFF_DIR)/dematch_partition/dematch_partition_$(corner).lib)
HANDOFF_EXTRA_dematch_partition :=
HANDOFF_EXTRA_firn_ddm := $(HANDOFF_DIR)/firn_ddm/slice_chains.tsv

.PHONY: handoff handoff-demo

handoff: $(foreach level,$(LEVELS),handoff-$(level))

# Views of one level, then their readback
define handoff_rules
HANDOFF_VIEWS_$(1) := $(foreach name,$(1).gds $(1).v $(1).lef $(1).spef scan_chains.txt \
  $(foreach corner,SS TT FF,$(1)_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc),$(HANDOFF_DIR)/$(1)/$(name)) \
  $(HANDOFF_EXTRA_$(1))

$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_SOURCE)/$(1)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF_DIR)/$(1)/$(1).v: $(HANDOFF_SOURCE)/$(1)/6_final.v
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF_DIR)/$(1)/%: $(HANDOFF_SOURCE)/$(1)/%
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).spef: $(HANDOFF_SOURCE)/$(1)/6_final.odb scripts/handoff/extract.tcl
	@mkdir -p $$(@D)
	LEVEL=$(1) HANDOFF=$(HANDOFF_DIR) SOURCE=$(HANDOFF_SOURCE) \
	  $(HANDOFF_RUN) $(HANDOFF_DIR)/logs/$(1)/extract.log $(HANDOFF_OPENROAD) scripts/handoff/extract.tcl

# Resolve each mode's sign-off constraints on the final database
$(HANDOFF_DIR)/$(1)/$(1).%.sdc: constraints/$(1).%.sdc constraints/$(1).common.sdc $(HANDOFF_DIR)/$(1)/$(1).spef \
  $(HANDOFF_SOURCE)/$(1)/6_final.odb $(HANDOFF_BLOCKS_$(1)) scripts/handoff/constraints.tcl scripts/handoff/session.tcl
	LEVEL=$(1) MODE=$$* HANDOFF=$(HANDOFF_DIR) SOURCE=$(HANDOFF_SOURCE) LOGS=$(HANDOFF_DIR)/logs/$(1) \
	  $(HANDOFF_RUN) $(HANDOFF_DIR)/logs/$(1)/constraints_$$*.log $(HANDOFF_OPENROAD) scripts/handoff/constraints.tcl

.PHONY: handoff-$(1)
handoff-$(1): $$(HANDOFF_VIEWS_$(1)) $(HANDOFF_BLOCKS_$(1))
	python3 scripts/handoff/readback.py $(1) --handoff $(HANDOFF_DIR) --logs $(HANDOFF_DIR)/logs/$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# Chains of the whole slice
$(HANDOFF_DIR)/firn_ddm/slice_chains.tsv: $(HANDOFF_DIR)/firn_ddm/scan_chains.txt \
  $(HANDOFF_DIR)/dematch_partition/scan_chains.txt $(HANDOFF_DIR)/firn_ddm/firn_ddm.shift.sdc scripts/handoff/chains.py
	python3 scripts/handoff/chains.py --top $(HANDOFF_DIR)/firn_ddm/scan_chains.txt \
	  --partition $(HANDOFF_DIR)/dematch_partition/scan_chains.txt --sdc $(HANDOFF_DIR)/firn_ddm/firn_ddm.shift.sdc --out $@

# Show the readback failing on a copy of the partition with half its abstract and a port missing from its func constraints
handoff-demo: $(HANDOFF_VIEWS_dematch_partition)
	rm -rf $(HANDOFF_DEMO)
	mkdir -p $(HANDOFF_DEMO)/logs
	cp -r $(HANDOFF_DIR)/dematch_partition $(HANDOFF_DEMO)/
	cp $(HANDOFF_DIR)/logs/dematch_partition/func.source.txt $(HANDOFF_DEMO)/logs/
	lef=$(HANDOFF_DIR)/dematch_partition/dematch_partition.lef; \
	  head -n $$(( $$(wc -l < $$lef) / 2 )) $$lef > $(HANDOFF_DEMO)/dematch_partition/dematch_partition.lef
	scripts/checks/expect_fail.sh '^readback dematch_partition LEF: FAIL' \
	  python3 scripts/handoff/readback.py dematch_partition --handoff $(HANDOFF_DEMO) --logs $(HANDOFF_DEMO)/logs --only lef
	sed -i '0,/get_ports {rst_n}/s//get_ports {rst_n_spoiled}/' $(HANDOFF_DEMO)/dematch_partition/dematch_partition.func.sdc
	scripts/checks/expect_fail.sh '^readback dematch_partition timing func: FAIL' \
	  python3 scripts/handoff/readback.py dematch_partition --handoff $(HANDOFF_DEMO) --logs $(HANDOFF_DEMO)/logs --only timing --modes func
