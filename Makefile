# Firn-DDM implementation flow

LEVELS := dematch_partition firn_ddm
THREADS ?= 8
YOSYS := yosys -q
PYTHON_EXE ?= python3
OPENROAD := openroad -exit -no_splash -threads $(THREADS)

RTL_dematch_partition := rtl/common rtl/sram rtl/partition
RTL_firn_ddm := rtl/common rtl/sram rtl/top rtl/partition
ABSTRACT := build/dematch_partition/dematch_partition.lef \
  $(foreach corner,SS TT FF,build/dematch_partition/dematch_partition_$(corner).lib)
BLOCKS_dematch_partition :=
BLOCKS_firn_ddm := $(ABSTRACT)

# The top's clock balance routes globally and counts the partitions' clock latency from their views
CTS_SETTINGS_firn_ddm := layers route
CTS_INPUTS_firn_ddm := $(foreach corner,SS FF,build/dematch_partition/reports/view_latency_$(corner).txt)

.DELETE_ON_ERROR:
.PHONY: all synth floorplan global place final abstract views check check-demo sign-access ci ci-partition ci-top clean FORCE

all: place

# Project checks of simulation and of the final layouts
include tests/sim_checks.mk
include scripts/checks.mk
include scripts/pictures.mk
include scripts/breakdown.mk

settings = $(foreach stage,$(2),flow/$(1)/settings/$(stage).tcl)

# Stage rules of one level. A stage reruns only when the content of its inputs changes: the level's
# common settings, its own settings in flow/LEVEL/settings and its scripts.
define level_rules
FLOW_$(1) := flow/platform.tcl flow/setup.tcl flow/$(1)/config.tcl
SDC_$(1) := constraints/$(1).flow.sdc constraints/$(1).common.sdc

build/$(1)/stamps/synth: FORCE
	@scripts/stamp $$@ $$(RTL_$(1)) flow/synth.tcl flow/lcu_prefix.v flow/platform.tcl flow/$(1)/config.tcl $$(call settings,$(1),synth)
build/$(1)/1_synth.v: build/$(1)/stamps/synth
	@mkdir -p build/$(1)/logs
	LEVEL=$(1) RTL_DIRS="$$(RTL_$(1))" $$(YOSYS) -l build/$(1)/logs/1_synth.log -c flow/synth.tcl

build/$(1)/stamps/floorplan: build/$(1)/1_synth.v $$(BLOCKS_$(1)) FORCE
	@scripts/stamp $$@ build/$(1)/1_synth.v $$(BLOCKS_$(1)) flow/floorplan.tcl flow/scan_swap.tcl \
	  flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl $$(FLOW_$(1)) $$(call settings,$(1),layers floorplan)
build/$(1)/2_floorplan.odb: build/$(1)/stamps/floorplan
	LEVEL=$(1) $$(OPENROAD) -log build/$(1)/logs/2_floorplan.log flow/floorplan.tcl

build/$(1)/stamps/global: build/$(1)/2_floorplan.odb FORCE
	@scripts/stamp $$@ build/$(1)/2_floorplan.odb $$(BLOCKS_$(1)) $$(SDC_$(1)) flow/global.tcl flow/scan_stitch.tcl $$(FLOW_$(1)) $$(call settings,$(1),repair global)
build/$(1)/3_1_global.odb: build/$(1)/stamps/global
	LEVEL=$(1) $$(OPENROAD) -log build/$(1)/logs/3_1_global.log flow/global.tcl

build/$(1)/stamps/place: build/$(1)/3_1_global.odb FORCE
	@scripts/stamp $$@ build/$(1)/3_1_global.odb $$(BLOCKS_$(1)) $$(SDC_$(1)) flow/place.tcl flow/report.tcl $$(FLOW_$(1)) $$(call settings,$(1),repair)
build/$(1)/3_place.odb: build/$(1)/stamps/place
	LEVEL=$(1) $$(OPENROAD) -log build/$(1)/logs/3_place.log flow/place.tcl

.PHONY: $(1)-synth $(1)-floorplan $(1)-global $(1)-place $(1)-check
$(1)-synth: build/$(1)/1_synth.v
$(1)-floorplan: build/$(1)/2_floorplan.odb
$(1)-global: build/$(1)/3_1_global.odb
$(1)-place: build/$(1)/3_place.odb
$(1)-check: build/$(1)/3_1_global.odb
	LEVEL=$(1) openroad -exit -no_splash scripts/check_floorplan.tcl
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

synth: $(foreach level,$(LEVELS),$(level)-synth)
floorplan: $(foreach level,$(LEVELS),$(level)-floorplan)
global: $(foreach level,$(LEVELS),$(level)-global)
place: $(foreach level,$(LEVELS),$(level)-place)
check: $(foreach level,$(LEVELS),$(level)-check)

# Clock tree, routing and final layout of one level
define layout_rules
build/$(1)/stamps/cts: build/$(1)/3_place.odb FORCE
	@scripts/stamp $$@ build/$(1)/3_place.odb $$(BLOCKS_$(1)) flow/cts.tcl flow/$(1)/clock.tcl flow/report.tcl $$(FLOW_$(1)) $$(call settings,$(1),repair cts $(CTS_SETTINGS_$(1))) \
	  $(CTS_INPUTS_$(1)) $$(SDC_$(1))
build/$(1)/4_cts.odb: build/$(1)/stamps/cts
	LEVEL=$(1) $$(OPENROAD) -log build/$(1)/logs/4_cts.log flow/cts.tcl

build/$(1)/stamps/route: build/$(1)/4_cts.odb FORCE
	@scripts/stamp $$@ build/$(1)/4_cts.odb $$(BLOCKS_$(1)) flow/route.tcl flow/report.tcl $$(FLOW_$(1)) $$(call settings,$(1),layers repair route) $$(SDC_$(1))
build/$(1)/5_route.odb: build/$(1)/stamps/route
	LEVEL=$(1) $$(OPENROAD) -log build/$(1)/logs/5_route.log flow/route.tcl

# Extract the routed wires in a session of their own, then repair on them and route the changes
build/$(1)/stamps/eco: build/$(1)/5_route.odb FORCE
	@scripts/stamp $$@ build/$(1)/5_route.odb $$(BLOCKS_$(1)) flow/extract.tcl flow/eco_procs.tcl flow/eco_corner.tcl flow/eco.tcl \
	  $$(FLOW_$(1)) $$(call settings,$(1),repair eco) $$(SDC_$(1))
# Each pass extracts its input, times SS and TT in sessions of their own and
# repairs at FF (flow/eco.tcl), until a pass finds nothing to repair or
# the settings' last pass has only counted what is left.
build/$(1)/5_eco.odb: build/$(1)/stamps/eco
	rm -f build/$(1)/5_eco_p*.odb build/$(1)/logs/5_e*.log
	in=5_route; pass=1; \
	while :; do \
	  LEVEL=$(1) STAGE=$$$$in $$(OPENROAD) -log build/$(1)/logs/5_extract_p$$$$pass.log flow/extract.tcl || exit 1; \
	  for corner in SS TT; do \
	    LEVEL=$(1) CORNER=$$$$corner ECO_IN=$$$$in $$(OPENROAD) -log build/$(1)/logs/5_eco_$$$${corner}_p$$$$pass.log \
	      flow/eco_corner.tcl || exit 1; \
	  done; \
	  LEVEL=$(1) ECO_IN=$$$$in ECO_OUT=5_eco_p$$$$pass ECO_PASS=$$$$pass $$(OPENROAD) \
	    -log build/$(1)/logs/5_eco_p$$$$pass.log flow/eco.tcl || exit 1; \
	  read state file count < build/$(1)/eco_result.txt || exit 1; \
	  echo "ECO pass $$$$pass: $$$$state $$$$file $$$$count"; \
	  case $$$$state in \
	    changed) in=$$$$file; pass=$$$$((pass + 1)) ;; \
	    converged|unconverged) break ;; \
	    *) echo "ECO: unreadable result of pass $$$$pass"; exit 1 ;; \
	  esac; \
	done; \
	cp build/$(1)/$$$$in.odb build/$(1)/5_eco.odb.tmp && mv build/$(1)/5_eco.odb.tmp build/$(1)/5_eco.odb

build/$(1)/stamps/final: build/$(1)/5_eco.odb FORCE
	@scripts/stamp $$@ build/$(1)/5_eco.odb $$(BLOCKS_$(1)) $$(GDS_$(1)) flow/final.tcl flow/report.tcl $$(FLOW_$(1)) $$(call settings,$(1),final) $$(SDC_$(1))
build/$(1)/6_final.odb build/$(1)/6_final.gds build/$(1)/6_final.spef build/$(1)/6_final.v &: build/$(1)/stamps/final
	LEVEL=$(1) $$(OPENROAD) -log build/$(1)/logs/6_final.log flow/final.tcl

# Abstract and timing views, one session a corner
build/$(1)/stamps/abstract: build/$(1)/6_final.odb FORCE
	@scripts/stamp $$@ build/$(1)/6_final.odb build/$(1)/6_final.spef $$(SDC_$(1)) flow/abstract.tcl $$(FLOW_$(1))
VIEWS_$(1) := build/$(1)/$(1).lef $(foreach corner,SS TT FF,build/$(1)/$(1)_$(corner).lib build/$(1)/reports/view_latency_$(corner).txt)
$$(VIEWS_$(1)) &: build/$(1)/stamps/abstract
	for corner in SS TT FF; do \
	  LEVEL=$(1) CORNER=$$$$corner $$(OPENROAD) -log build/$(1)/logs/abstract_$$$$corner.log flow/abstract.tcl || exit 1; \
	done

.PHONY: $(1)-cts $(1)-route $(1)-eco $(1)-final $(1)-views
$(1)-cts: build/$(1)/4_cts.odb
$(1)-route: build/$(1)/5_route.odb
$(1)-eco: build/$(1)/5_eco.odb
$(1)-final: build/$(1)/6_final.odb
$(1)-views: $$(VIEWS_$(1))
endef
GDS_dematch_partition :=
GDS_firn_ddm := build/dematch_partition/6_final.gds
$(foreach level,$(LEVELS),$(eval $(call layout_rules,$(level))))

final: $(foreach level,$(LEVELS),$(level)-final)
abstract: dematch_partition-views
views: $(foreach level,$(LEVELS),$(level)-views)

# Show the floorplan check failing on a database with a turned SRAM and a moved port
check-demo: build/dematch_partition/3_1_global.odb
	tests/check_floorplan_demo.sh

# Check router access and supply vias of the sign SRAMs on the top floorplan, and draw their pin edge
sign-access: build/firn_ddm/2_floorplan.odb
	openroad -exit -no_splash scripts/sign_sram_access.tcl; status=$$?; \
	  $(PYTHON_EXE) scripts/sign_sram_picture.py && exit $$status

# Checks run by CI, in two lanes of four threads side by side
ci:
	@rm -f build/ci/times.txt
	@$(MAKE) --no-print-directory -j2 THREADS=4 ci-partition ci-top; status=$$?; \
	  echo "== CI times"; cat build/ci/times.txt; exit $$status

ci-partition:
	@scripts/timed "partition to global placement" $(MAKE) --no-print-directory dematch_partition-global
	@scripts/timed "early sign-off, partition" \
	  signoff run signoff/dematch_partition.toml -j 4 --early build/dematch_partition/3_1_global.odb --out build/signoff-ci/partition-early
	@scripts/timed "floorplan check on a spoiled database" $(MAKE) --no-print-directory check-demo
	@scripts/timed "floorplan and scan check, partition" $(MAKE) --no-print-directory dematch_partition-check

ci-top:
	@scripts/timed "sign-off design, bench, mutants and coverage, partition" \
	  signoff run signoff/dematch_partition.toml -j 4 --only lock,design,bench,mutants,coverage --out build/signoff-ci/partition
	@scripts/timed "sign-off design, bench, mutants and coverage, top" \
	  signoff run signoff/firn_ddm.toml -j 4 --only lock,design,bench,mutants,coverage --out build/signoff-ci/top
	@scripts/timed "shift ring check and its failing copies" $(MAKE) --no-print-directory check-ring
	@scripts/timed "SRAM pin checks and their failing copies" $(MAKE) --no-print-directory sram-pins sram-pins-demo
	@scripts/timed "output queue margins and their failing copy" $(MAKE) --no-print-directory outq-margin outq-margin-demo
	@scripts/timed "flat timing on a spoiled reference line" $(MAKE) --no-print-directory checks-reference-demo
	@scripts/timed "bump feed points on a spoiled table" $(MAKE) --no-print-directory bump-sources-demo
	@scripts/timed "top synthesis" $(MAKE) --no-print-directory firn_ddm-synth
	@scripts/timed "early sign-off, top" \
	  signoff run signoff/firn_ddm.toml -j 4 --early build/firn_ddm/1_synth.v --out build/signoff-ci/top-early

clean:
	rm -rf $(foreach level,$(LEVELS),build/$(level)/*)

# Layout pictures of the placed levels for runs/, written by scripts/layout_picture.py
.PHONY: pictures
pictures: build/dematch_partition/3_place.odb build/firn_ddm/3_place.odb
	@mkdir -p build/pictures
	echo "read_db build/dematch_partition/3_place.odb; write_def build/pictures/dematch_partition.def" | openroad -exit -no_splash
	echo "read_db build/firn_ddm/3_place.odb; write_def build/pictures/firn_ddm.def" | openroad -exit -no_splash
	$(PYTHON_EXE) scripts/layout_picture.py build/pictures/dematch_partition.def runs/dematch_partition_place.png 900
	$(PYTHON_EXE) scripts/layout_picture.py build/pictures/firn_ddm.def runs/firn_ddm_place.png 900 build/dematch_partition/dematch_partition.lef
	$(PYTHON_EXE) scripts/layout_picture.py build/pictures/firn_ddm.def runs/firn_ddm_place_small.png 420 build/dematch_partition/dematch_partition.lef

# Shift ring check on the ring, and on two broken copies that it must reject
.PHONY: check-ring
check-ring:
	tests/shift_ring.sh
	@for broken in tests/cases/shift_ring_broken_*.sv; do \
	  if tests/shift_ring.sh $$broken; then echo "shift ring check passed the broken $$broken"; exit 1; fi; \
	  echo "shift ring check rejected $$broken, as it must"; \
	done

# Proofs of the partition's surviving mutants and their negative controls, from formal/mutants
.PHONY: mutant-proofs
mutant-proofs:
	formal/mutants/run.sh build/formal/mutants

# Hand-off views of both levels, read back after they are written
include scripts/handoff.mk

# Whole sign-off: both levels to GDS, the sign-off command on each with its figures recorded, and the
# project's own checks. A level's sign-off reruns when the content of its layout, views or sources
# changes. With -j2 the partition's sign-off runs beside the top's flow; the top's waits for it,
# because both write runs/signoff.csv.
SIGNOFF_THREADS ?= 6
SIGNOFF_SOURCES := rtl tb sim tests model designs signoff/pending
.PHONY: signoff signoff-dematch_partition signoff-firn_ddm
signoff: build/signoff/dematch_partition.status build/signoff/firn_ddm.status
	@status=0; \
	  for level in $(LEVELS); do \
	    echo "sign-off $$level: exit $$(cat build/signoff/$$level.status)"; \
	    [ "$$(cat build/signoff/$$level.status)" = 0 ] || status=1; \
	  done; \
	  $(MAKE) --no-print-directory scan-shift || status=1; \
	  $(MAKE) --no-print-directory reset-check || status=1; \
	  $(MAKE) --no-print-directory sram-pins || status=1; \
	  $(MAKE) --no-print-directory checks || status=1; \
	  exit $$status

# The top's bump feed points in signoff/firn_ddm.toml follow its layout: check them before the long run
SIGNOFF_PRECHECK_firn_ddm := openroad -python -exit signoff/bump_sources.py --check build/firn_ddm/6_final.odb signoff/firn_ddm.toml

# Stop the feed point script on a line inside its table, before it reads a layout
.PHONY: bump-sources-demo
bump-sources-demo:
	@mkdir -p build/ci; cp tests/cases/bump_table_stray.toml build/ci/bump_table_stray.toml
	scripts/checks/expect_fail.sh "found 'corner = \"SS\"' where the generated table" \
	  openroad -python -exit signoff/bump_sources.py build/ci/none.odb build/ci/bump_table_stray.toml
	cmp tests/cases/bump_table_stray.toml build/ci/bump_table_stray.toml

define signoff_rules
signoff-$(1): build/signoff/$(1).status
build/signoff/stamps/$(1): $$(VIEWS_$(1)) build/$(1)/6_final.gds build/$(1)/6_final.v $$(BLOCKS_$(1)) $$(GDS_$(1)) FORCE
	@scripts/stamp $$@ build/$(1)/1_synth.v build/$(1)/6_final.odb build/$(1)/6_final.gds build/$(1)/6_final.v \
	  build/$(1)/6_final.spef $$(VIEWS_$(1)) $$(BLOCKS_$(1)) $$(GDS_$(1)) $(SIGNOFF_SOURCES) \
	  $$(wildcard constraints/$(1).*.sdc) signoff/$(1).toml signoff/$(1).limits.toml
build/signoff/$(1).status: build/signoff/stamps/$(1)
	$(SIGNOFF_PRECHECK_$(1))
	signoff run signoff/$(1).toml -j $(SIGNOFF_THREADS) --record --out build/signoff/$(1); echo $$$$? > $$@
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_rules,$(level))))
build/signoff/firn_ddm.status: | build/signoff/dematch_partition.status
