# Own checks of the targets that the sign-off command does not measure

SHELL := /bin/bash
CHECK_LEVELS := tlb_bank tlb_xbar gurk_tlb
CHECK_BUILD ?= build
CHECK_THREADS ?= 2
CHECK_TIMEOUT ?= 3600
CHECK_OPENROAD ?= openroad -no_init -exit -threads $(CHECK_THREADS)
CHECK_STA ?= sta -no_init -exit
CHECK_VIEWS := $(CHECK_BUILD)/checks/views
CHECK_LOGS := $(CHECK_BUILD)/checks/logs
CHECK_RUN = set -o pipefail; mkdir -p $(CHECK_LOGS); timeout $(CHECK_TIMEOUT)

# The database of a level's latest stage. Taken by stage, not by date: a
# stage whose inputs' content is unchanged keeps its database, so a clock
# tree written again byte for byte came out newer than the routed database
# below it, and the bank's checks read the unrouted tree.
check_database = $(firstword $(foreach stage,final route cts scan place,$(wildcard $(CHECK_BUILD)/$(1)/$(stage).odb)))

.PHONY: checks scan-shift clock-targets area-targets flat-timing checks-selftest
checks: scan-shift clock-targets area-targets flat-timing
scan-shift: $(addprefix scan-shift-,$(CHECK_LEVELS))
clock-targets: $(addprefix clock-targets-,$(CHECK_LEVELS))
area-targets: $(addprefix area-targets-,$(CHECK_LEVELS))

# Netlist and parasitics of each level's latest database
define check_views
$(CHECK_VIEWS)/$(1).source: $(call check_database,$(1)) scripts/level_views.tcl
	$$(CHECK_RUN) env DESIGN=$(1) BUILD_ROOT=$(CHECK_BUILD) $$(CHECK_OPENROAD) scripts/level_views.tcl \
	  2>&1 | tee $$(CHECK_LOGS)/views-$(1).log | grep -E '^(FAIL|$(1):)'
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call check_views,$(level))))
CHECK_ALL_VIEWS := $(foreach level,$(CHECK_LEVELS),$(CHECK_VIEWS)/$(level).source)

# A partition alone; the top with every partition's netlist
check_needs = $(if $(filter gurk_tlb,$(1)),$(CHECK_ALL_VIEWS),$(CHECK_VIEWS)/$(1).source)

define check_level
.PHONY: scan-shift-$(1) clock-targets-$(1) area-targets-$(1)
scan-shift-$(1): $(call check_needs,$(1))
	$$(CHECK_RUN) env BUILD_ROOT=$(CHECK_BUILD) python3 scripts/scan_shift.py $(1) --threads $(CHECK_THREADS) \
	  2>&1 | tee $$(CHECK_LOGS)/scan-shift-$(1).log | grep -E '^(read|FIGURE|FAIL|SCAN)'

clock-targets-$(1): $(call check_needs,$(1))
	@failed=0; for corner in SS FF; do \
	  ($$(CHECK_RUN) env DESIGN=$(1) CORNER=$$$$corner BUILD_ROOT=$(CHECK_BUILD) $$(CHECK_STA) scripts/clock_targets.tcl \
	    2>&1 | tee $$(CHECK_LOGS)/clock-targets-$(1)-$$$$corner.log | grep -Ev '^(Warning|OpenSTA|License|This|under|$$$$)') \
	    || failed=1; \
	done; exit $$$$failed

area-targets-$(1):
	$$(CHECK_RUN) env DESIGN=$(1) BUILD_ROOT=$(CHECK_BUILD) $$(CHECK_OPENROAD) scripts/area_targets.tcl \
	  2>&1 | tee $$(CHECK_LOGS)/area-targets-$(1).log | grep -E '^(database|hold|utilization|FIGURE|FAIL|AREA|tlb_)'
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call check_level,$(level))))

# Flat timing in both modes at both corners, one session each
flat-timing: $(CHECK_ALL_VIEWS)
	@failed=0; for mode in func shift; do for corner in SS FF; do \
	  ($(CHECK_RUN) env MODE=$$mode CORNER=$$corner BUILD_ROOT=$(CHECK_BUILD) $(CHECK_STA) scripts/flat_timing.tcl \
	    2>&1 | tee $(CHECK_LOGS)/flat-timing-$$mode-$$corner.log | grep -E '^(read|ports|FIGURE|FAIL|FLAT|latest)') \
	    || failed=1; \
	done; done; exit $$failed

# Each check on the bank with planted faults (scripts/bad_inputs.tcl) must
# fail, and for the planted reason. Flat timing takes the other levels as
# they are, so it counts only once every level has its clock tree.
CHECK_BAD := $(CHECK_BUILD)/checks/bad
checks-selftest:
	$(CHECK_RUN) env BUILD_ROOT=$(CHECK_BUILD) $(CHECK_OPENROAD) scripts/bad_inputs.tcl 2>&1 \
	  | tee $(CHECK_LOGS)/bad-inputs.log | grep -E '^(FAIL|scan|clock|area|utilization|written)'
	for level in tlb_xbar gurk_tlb; do ln -sfn $(abspath $(CHECK_BUILD))/$$level $(CHECK_BAD)/$$level; done
	ln -sfn $(abspath $(CHECK_BUILD))/signoff $(CHECK_BAD)/signoff
	@set -o pipefail; for level in $(CHECK_LEVELS); do \
	  env DESIGN=$$level BUILD_ROOT=$(CHECK_BAD) $(CHECK_OPENROAD) scripts/level_views.tcl > $(CHECK_LOGS)/bad-views-$$level.log 2>&1; \
	done; \
	expect() { \
	  if $$2 > $(CHECK_LOGS)/bad-$$1.log 2>&1; then echo "selftest $$1: passed on the bad input"; return 1; fi; \
	  if ! grep -Eq "$$3" $(CHECK_LOGS)/bad-$$1.log || { [ -n "$$4" ] && grep -Eq "$$4" $(CHECK_LOGS)/bad-$$1.log; }; then \
	    echo "selftest $$1: failed, but not for the planted fault alone"; return 1; \
	  fi; \
	  echo "selftest $$1: seen to fail"; grep -E '^FAIL' $(CHECK_LOGS)/bad-$$1.log | head -3; \
	}; \
	failed=0; \
	expect scan-shift "env BUILD_ROOT=$(CHECK_BAD) timeout $(CHECK_TIMEOUT) python3 scripts/scan_shift.py tlb_bank" \
	  '^FAIL chain 3 ' || failed=1; \
	expect clock-targets "env DESIGN=tlb_bank CORNER=SS BUILD_ROOT=$(CHECK_BAD) timeout $(CHECK_TIMEOUT) $(CHECK_STA) scripts/clock_targets.tcl" \
	  '^FAIL tlb_bank: (insertion delay|skew)' || failed=1; \
	expect area-targets "env DESIGN=tlb_bank BUILD_ROOT=$(CHECK_BAD) timeout $(CHECK_TIMEOUT) $(CHECK_OPENROAD) scripts/area_targets.tcl" \
	  '^FAIL tlb_bank: hold buffers take' || failed=1; \
	expect area-utilization "env DESIGN=tlb_bank BUILD_ROOT=$(CHECK_BAD) timeout $(CHECK_TIMEOUT) $(CHECK_OPENROAD) scripts/area_targets.tcl" \
	  '^FAIL tlb_bank: sizing utilization' '^FAIL .*(no (sizing|placed) database|core is)' || failed=1; \
	expect floorplan-utilization "env DESIGN=tlb_bank CHECK_DB=$(CHECK_BAD)/tlb_bank/place.odb timeout $(CHECK_TIMEOUT) $(CHECK_OPENROAD) scripts/check_floorplan.tcl" \
	  '^FAIL utilization: [0-9.]+% on the grid-stage database' '^FAIL (database|utilization: no grid-stage)' || failed=1; \
	expect flat-timing "env MODE=func CORNER=FF BUILD_ROOT=$(CHECK_BAD) timeout $(CHECK_TIMEOUT) $(CHECK_STA) scripts/flat_timing.tcl" \
	  '^FAIL (setup|hold) slack' 'before the clock tree|^FAIL .*(missing|no database)' || failed=1; \
	exit $$failed

# Static IR drop of the top with each partition's current spread over its
# own power pins, at the power of the whole sign-off runs. It stands in for
# the sign-off's IR check of the top, which puts each partition's whole
# current on one node at the partition's centre.
CHECK_IR_POWER = python3 -c 'import json, sys; print(" ".join("%s %s" % (level, json.load(open("%s/%s/report.json" % (sys.argv[1], level)))["checks"]["power"]["figures"]["power_mw"]["value"]) for level in ("tlb_bank", "tlb_xbar")))' $(CHECK_BUILD)/signoff
.PHONY: ir-partitions
ir-partitions:
	$(CHECK_RUN) env IR_DB=$(call check_database,gurk_tlb) IR_POWER_TABLE=$(CHECK_BUILD)/signoff/gurk_tlb/power/instances.tsv \
	  IR_PARTITION_POWER="$$($(CHECK_IR_POWER))" IR_SUPPLY=0.7 IR_OUT=$(CHECK_BUILD)/checks/ir \
	  $(CHECK_OPENROAD) scripts/ir_partitions.tcl 2>&1 | tee $(CHECK_LOGS)/ir-partitions.log | grep -E '^(FIGURE|FAIL|PASS|VDD|VSS)'
