# Hand-off views of every level from its final database, with a manifest

# The flow's own views are copied where they are exactly the view asked for,
# and the rest come from one session each on the final database, so no stage
# of the flow is rebuilt

HANDOFF_BUILD ?= build
HANDOFF_DIR ?= $(HANDOFF_BUILD)/handoff
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_THREADS ?= 2
HANDOFF_TIMEOUT ?= 3600
HANDOFF_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
HANDOFF_OPENROAD ?= timeout $(HANDOFF_TIMEOUT) openroad -no_init -exit -threads $(HANDOFF_THREADS)
HANDOFF_KLAYOUT ?= timeout $(HANDOFF_TIMEOUT) klayout
HANDOFF_ENV = BUILD_ROOT=$(HANDOFF_BUILD) PLATFORM_DIR=$(HANDOFF_PLATFORM) FLOW_THREADS=$(HANDOFF_THREADS) \
  TOP_VIEWS=routed HANDOFF_DIR=$(HANDOFF_DIR)

handoff_levels := tlb_bank tlb_xbar gurk_tlb
handoff_partitions := tlb_bank tlb_xbar
handoff_corners := SS FF TT
handoff_modes := func shift
handoff_lower = $(subst SS,ss,$(subst FF,ff,$(subst TT,tt,$(1))))
handoff_final = $(HANDOFF_BUILD)/$(1)/final.odb
handoff_views = $(foreach corner,ss ff tt,$(HANDOFF_BUILD)/$(1)/$(1)_$(corner).lib)

HANDOFF_FILES := $(HANDOFF_DIR)/gurk_tlb.gds $(HANDOFF_LOGS)/gurk_tlb_gds.txt \
  $(foreach level,$(handoff_levels),$(HANDOFF_DIR)/$(level).lef $(HANDOFF_DIR)/$(level).v \
    $(foreach corner,$(handoff_corners),$(HANDOFF_DIR)/$(level)_$(corner).spef) \
    $(foreach mode,$(handoff_modes),$(HANDOFF_DIR)/$(level)_$(mode).sdc)) \
  $(foreach level,$(handoff_partitions),$(foreach corner,$(handoff_corners),$(HANDOFF_DIR)/$(level)_$(corner).lib)) \
  $(HANDOFF_DIR)/cts_top.tcl $(HANDOFF_DIR)/gurk_tlb_taps.rst

# What the hand-off reads from the build
HANDOFF_INPUTS := $(foreach level,$(handoff_levels),$(call handoff_final,$(level)) $(HANDOFF_BUILD)/$(level)/final.v \
    $(HANDOFF_BUILD)/$(level)/final.gds $(HANDOFF_BUILD)/$(level)/final.spef) \
  $(HANDOFF_BUILD)/gurk_tlb/final.def \
  $(foreach level,$(handoff_partitions),$(HANDOFF_BUILD)/$(level)/$(level).lef $(call handoff_views,$(level)))

.PHONY: handoff handoff-inputs handoff-verify handoff-selftest
handoff: handoff-inputs $(HANDOFF_FILES)
	python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --build $(HANDOFF_BUILD)

handoff-inputs:
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	  if [ ! -s $$file ]; then echo "handoff: $$file is missing or empty"; missing=1; fi; \
	done; \
	if [ $$missing = 1 ]; then \
	  echo "handoff: build every level to GDS and the partitions' views first (make bank-final bank-views xbar-final xbar-views top-final)"; \
	  exit 1; \
	fi

# Checks the views of a hand-off folder again and writes its manifest
handoff-verify:
	python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --build $(HANDOFF_BUILD)

# $(call handoff_copy,SOURCE,INPUTS,HOW): a view that the flow wrote, taken
# only when it is newer than every input that it was made from
define handoff_copy
@mkdir -p $(@D); \
for input in $(2); do \
  if [ $$input -nt $(1) ]; then \
    echo "handoff: $(1) is older than $$input, so it is not the final database's view; $(3)"; exit 1; \
  fi; \
done; \
cp $(1) $@.part && mv $@.part $@; echo "$@: copied from $(1)"
endef

# $(call handoff_session,ENV,COMMAND,LOG): one session that writes $@
define handoff_session
@mkdir -p $(HANDOFF_LOGS); rm -f $@.part; echo "$@: running, log in $(HANDOFF_LOGS)/$(3).log"; \
if env $(HANDOFF_ENV) HANDOFF_FILE=$@.part $(1) $(2) > $(HANDOFF_LOGS)/$(3).log 2>&1 && [ -s $@.part ]; then \
  mv $@.part $@; echo "$@: written"; \
else \
  rm -f $@.part; tail -20 $(HANDOFF_LOGS)/$(3).log; echo "handoff: $@ was not written, see $(HANDOFF_LOGS)/$(3).log"; exit 1; \
fi
endef

# GDS of the top, which the top's GDS stage has already merged with each
# partition's own GDS; the cell listing shows that it holds them
$(HANDOFF_DIR)/gurk_tlb.gds: $(HANDOFF_BUILD)/gurk_tlb/final.gds
	$(call handoff_copy,$<,$(HANDOFF_BUILD)/gurk_tlb/final.def $(foreach level,$(handoff_partitions),$(HANDOFF_BUILD)/$(level)/final.gds),rebuild it with make top-final)

$(HANDOFF_LOGS)/gurk_tlb_gds.txt: $(HANDOFF_DIR)/gurk_tlb.gds scripts/handoff_gds.py $(foreach level,$(handoff_partitions),$(HANDOFF_BUILD)/$(level)/final.gds)
	@mkdir -p $(@D)
	$(HANDOFF_KLAYOUT) -zz -rd gds=$< -rd listing=$@.part \
	  -rd partitions="$(foreach level,$(handoff_partitions),$(level)=$(HANDOFF_BUILD)/$(level)/final.gds)" \
	  -r scripts/handoff_gds.py > $(HANDOFF_LOGS)/gds.log 2>&1 || { cat $(HANDOFF_LOGS)/gds.log; rm -f $@.part; exit 1; }
	@mv $@.part $@; grep -E '^(tlb_|GDS)' $@

# Partitions: LEF and Liberty from the flow's views stage (flow/views.tcl),
# which reads the final database and its parasitics, one corner per session
define handoff_partition
$(HANDOFF_DIR)/$(1).lef: $(HANDOFF_BUILD)/$(1)/$(1).lef $(call handoff_final,$(1))
	$$(call handoff_copy,$$<,$(call handoff_final,$(1)),rebuild the partition's views)

$(foreach corner,$(handoff_corners),
$(HANDOFF_DIR)/$(1)_$(corner).lib: $(HANDOFF_BUILD)/$(1)/$(1)_$(call handoff_lower,$(corner)).lib $(call handoff_final,$(1)) $(HANDOFF_BUILD)/$(1)/final.spef
	$$(call handoff_copy,$$<,$(call handoff_final,$(1)) $(HANDOFF_BUILD)/$(1)/final.spef,rebuild the partition's views)
)
endef
$(foreach level,$(handoff_partitions),$(eval $(call handoff_partition,$(level))))

$(HANDOFF_DIR)/gurk_tlb.lef: $(call handoff_final,gurk_tlb) scripts/handoff_lef.tcl
	$(call handoff_session,DESIGN=gurk_tlb,$(HANDOFF_OPENROAD) scripts/handoff_lef.tcl,lef-gurk_tlb)

# Every level: the netlist that the finishing stage wrote with the final
# database, parasitics extracted at each corner, constraints in each mode
define handoff_level
$(HANDOFF_DIR)/$(1).v: $(HANDOFF_BUILD)/$(1)/final.v $(call handoff_final,$(1))
	$$(call handoff_copy,$$<,$(call handoff_final,$(1)),rebuild the level's finishing stage)

$(foreach corner,$(handoff_corners),
$(HANDOFF_DIR)/$(1)_$(corner).spef: $(call handoff_final,$(1)) scripts/handoff_spef.tcl
	$$(call handoff_session,DESIGN=$(1) VIEW_CORNER=$(corner),$$(HANDOFF_OPENROAD) scripts/handoff_spef.tcl,spef-$(1)-$(corner))
)

$(foreach mode,$(handoff_modes),
$(HANDOFF_DIR)/$(1)_$(mode).sdc: $(call handoff_final,$(1)) flow/sdc/$(1).sdc scripts/handoff_sdc.tcl $(HANDOFF_DIR)/$(1)_SS.spef $(HANDOFF_DIR)/$(1)_FF.spef $(if $(filter gurk_tlb,$(1)),$(foreach level,$(handoff_partitions),$(call handoff_views,$(level))))
	$$(call handoff_session,DESIGN=$(1) MODE=$(mode),$$(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl,sdc-$(1)-$(mode))
)
endef
$(foreach level,$(handoff_levels),$(eval $(call handoff_level,$(level))))

# The H-tree script and its tap arrivals at SS and FF on the final top. A
# tap missing its budget is a result, which the report and the manifest
# state; a session that stops before its verdict fails.
$(HANDOFF_DIR)/cts_top.tcl: flow/cts_top.tcl
	@mkdir -p $(@D); cp $< $@.part && mv $@.part $@; echo "$@: copied from $<"

$(HANDOFF_DIR)/gurk_tlb_taps.rst: $(call handoff_final,gurk_tlb) $(HANDOFF_BUILD)/gurk_tlb/final.spef scripts/top_taps.tcl $(foreach level,$(handoff_partitions),$(call handoff_views,$(level)))
	@mkdir -p $(HANDOFF_LOGS); rm -f $@.part
	-env $(HANDOFF_ENV) DESIGN=gurk_tlb CHECK_DB=$(call handoff_final,gurk_tlb) TAPS_REPORT=$@.part \
	  $(HANDOFF_OPENROAD) scripts/top_taps.tcl > $(HANDOFF_LOGS)/taps.log 2>&1
	@if grep -Eq '^TAPS (PASS|FAIL)' $(HANDOFF_LOGS)/taps.log && [ -s $@.part ]; then \
	  mv $@.part $@; grep -E '^(FIGURE tap_spread|FAIL|TAPS)' $(HANDOFF_LOGS)/taps.log; \
	else \
	  rm -f $@.part; tail -20 $(HANDOFF_LOGS)/taps.log; echo "handoff: the tap report did not finish, see $(HANDOFF_LOGS)/taps.log"; exit 1; \
	fi

# The check above must fail on a folder with a view taken out and a LEF
# without supply pins (tests/cases), in a copy of the folder made of links
handoff-selftest:
	@test -f $(HANDOFF_DIR)/MANIFEST.rst || { echo "handoff-selftest: $(HANDOFF_DIR) has not passed its check, run make handoff first"; exit 1; }
	@bad=$$(mktemp -d); trap 'rm -rf $$bad' EXIT; \
	for file in $(abspath $(HANDOFF_DIR))/*; do ln -s $$file $$bad/; done; \
	rm -f $$bad/MANIFEST.rst $$bad/tlb_xbar_FF.lib $$bad/tlb_bank.lef; \
	cp tests/cases/handoff_lef_without_supply.lef $$bad/tlb_bank.lef; \
	log=$(HANDOFF_LOGS)/selftest.log; \
	if python3 scripts/handoff_manifest.py --dir $$bad --build $(HANDOFF_BUILD) > $$log 2>&1; then \
	  echo "handoff-selftest: passed on the bad folder, see $$log"; exit 1; \
	fi; \
	grep -E '^(FAIL|HANDOFF)' $$log; \
	if ! grep -q '^FAIL tlb_xbar_FF.lib: missing' $$log || ! grep -q '^FAIL tlb_bank.lef: no VDD' $$log \
	    || grep '^FAIL' $$log | grep -Eqv '^FAIL (tlb_xbar_FF.lib|tlb_bank.lef): '; then \
	  echo "handoff-selftest: failed, but not for the planted faults alone"; exit 1; \
	fi; \
	echo "handoff-selftest: seen to fail"
