# Physical flow of the three levels through placement: make bank-place,
# xbar-place, top-place, or a stage (synth, floorplan, power, place) of all

FLOW_THREADS ?= 4
MMT_ENTRIES ?= 16
ABC_DELAY ?= 700
BUILD_ROOT ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
YOSYS ?= yosys
OPENROAD ?= openroad
RTL_FILES ?= rtl/tlb_pkg.sv $(filter-out rtl/tlb_pkg.sv,$(sort $(wildcard rtl/tlb_*.sv))) rtl/gurk_tlb.sv

bank_dir := $(BUILD_ROOT)/tlb_bank
xbar_dir := $(BUILD_ROOT)/tlb_xbar
top_dir := $(BUILD_ROOT)/gurk_tlb

FLOW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) BUILD_ROOT=$(BUILD_ROOT) FLOW_THREADS=$(FLOW_THREADS)
OPENROAD_RUN = $(OPENROAD) -no_init -exit

# A stage reruns only when the checksum of its inputs and its command line
# changes; its stamp holds that checksum. $(call flow_stage,INPUTS,COMMAND,LOG)
define flow_stage
@mkdir -p $(@D); \
sum=$$( (sha256sum $(1); echo '$(2)') | sha256sum | cut -c1-64); \
if [ -f $@ ] && [ "$$(cat $@)" = "$$sum" ]; then \
  echo "$@: inputs unchanged"; \
else \
  echo "$@: running, log in $(3)"; rm -f $@; start=$$(date +%s); \
  if /usr/bin/time -f "peak memory %M kB" -o $(3).time env $(2) > $(3) 2>&1; then \
    echo "$$sum" > $@; echo "$@: done in $$(( $$(date +%s) - start )) s, $$(cat $(3).time)"; \
  else \
    tail -40 $(3); echo "$@: failed, see $(3)"; exit 1; \
  fi; \
fi
endef

FLOOR_SCRIPTS = flow/settings.tcl flow/geometry.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/keepouts.tcl
PARTITION_AREAS = $(bank_dir)/synth_area.txt $(xbar_dir)/synth_area.txt

# Partition views that the top reads: those of the routed partitions
# (make bank-views xbar-views), or with TOP_VIEWS=place those of the placed
# partitions (make bank-abstract xbar-abstract) while the routed ones do not
# exist yet. The top never rebuilds a partition; a stage of the top reruns
# when a view that it depends on has changed (the floorplan and the grid only
# on the LEFs, placement and later stages on the timing views too).
TOP_VIEWS ?= routed
view_folder = $(if $(filter place,$(TOP_VIEWS)),$(1)/place_views,$(1))
PARTITION_VIEWS = $(foreach level,$(bank_dir) $(xbar_dir),$(foreach file,.lef _ss.lib _ff.lib,$(call view_folder,$(level))/$(notdir $(level))$(file)))
PARTITION_LEFS = $(filter %.lef,$(PARTITION_VIEWS))
TOP_ENV = TOP_VIEWS=$(TOP_VIEWS)

.PHONY: FORCE
FORCE:

# Synthesis
$(bank_dir)/synth.stamp: FORCE
	$(call flow_stage,$(RTL_FILES) flow/synth.tcl,DESIGN=tlb_bank BUILD_DIR=$(bank_dir) PLATFORM_DIR=$(PLATFORM_DIR) PARAMETERS="" BLACKBOXES="" ABC_DELAY=$(ABC_DELAY) RTL_FILES="$(RTL_FILES)" $(YOSYS) -c flow/synth.tcl,$(bank_dir)/synth.log)

$(xbar_dir)/synth.stamp: FORCE
	$(call flow_stage,$(RTL_FILES) flow/synth.tcl,DESIGN=tlb_xbar BUILD_DIR=$(xbar_dir) PLATFORM_DIR=$(PLATFORM_DIR) PARAMETERS="MMT_ENTRIES=$(MMT_ENTRIES)" BLACKBOXES="" ABC_DELAY=$(ABC_DELAY) RTL_FILES="$(RTL_FILES)" $(YOSYS) -c flow/synth.tcl,$(xbar_dir)/synth.log)

$(top_dir)/synth.stamp: FORCE
	$(call flow_stage,$(RTL_FILES) flow/synth.tcl,DESIGN=gurk_tlb BUILD_DIR=$(top_dir) PLATFORM_DIR=$(PLATFORM_DIR) PARAMETERS="" BLACKBOXES="tlb_bank tlb_xbar" ABC_DELAY=$(ABC_DELAY) RTL_FILES="$(RTL_FILES)" $(YOSYS) -c flow/synth.tcl,$(top_dir)/synth.log)

# Floorplan: every outline follows from both partitions' synthesized areas
$(bank_dir)/floorplan.stamp: $(bank_dir)/synth.stamp $(xbar_dir)/synth.stamp FORCE
	$(call flow_stage,$(bank_dir)/synth.v $(PARTITION_AREAS) $(FLOOR_SCRIPTS) flow/pins_tlb_bank.tcl flow/macros_tlb_bank.tcl,DESIGN=tlb_bank $(FLOW_ENV) $(OPENROAD_RUN) flow/floorplan.tcl,$(bank_dir)/floorplan.log)

$(xbar_dir)/floorplan.stamp: $(xbar_dir)/synth.stamp $(bank_dir)/synth.stamp FORCE
	$(call flow_stage,$(xbar_dir)/synth.v $(PARTITION_AREAS) $(FLOOR_SCRIPTS) flow/pins_tlb_xbar.tcl flow/macros_tlb_xbar.tcl,DESIGN=tlb_xbar $(FLOW_ENV) $(OPENROAD_RUN) flow/floorplan.tcl,$(xbar_dir)/floorplan.log)

.PHONY: top-views-check
top-views-check:
	@for file in $(PARTITION_VIEWS); do \
	  test -f $$file || { echo "$$file is missing: the top reads the $(TOP_VIEWS) views of the partitions, build them first"; exit 1; }; \
	done

$(top_dir)/floorplan.stamp: $(top_dir)/synth.stamp top-views-check FORCE
	$(call flow_stage,$(top_dir)/synth.v $(PARTITION_AREAS) $(PARTITION_LEFS) $(FLOOR_SCRIPTS) flow/pins_gurk_tlb.tcl flow/macros_gurk_tlb.tcl,DESIGN=gurk_tlb $(TOP_ENV) $(FLOW_ENV) $(OPENROAD_RUN) flow/floorplan.tcl,$(top_dir)/floorplan.log)

# Taps and power grid
$(bank_dir)/power.stamp: $(bank_dir)/floorplan.stamp FORCE
	$(call flow_stage,$(bank_dir)/floorplan.odb flow/settings.tcl flow/power.tcl flow/pdn_partition.tcl,DESIGN=tlb_bank $(FLOW_ENV) $(OPENROAD_RUN) flow/power.tcl,$(bank_dir)/power.log)

$(xbar_dir)/power.stamp: $(xbar_dir)/floorplan.stamp FORCE
	$(call flow_stage,$(xbar_dir)/floorplan.odb flow/settings.tcl flow/power.tcl flow/pdn_partition.tcl,DESIGN=tlb_xbar $(FLOW_ENV) $(OPENROAD_RUN) flow/power.tcl,$(xbar_dir)/power.log)

$(top_dir)/power.stamp: $(top_dir)/floorplan.stamp FORCE
	$(call flow_stage,$(top_dir)/floorplan.odb $(PARTITION_LEFS) flow/settings.tcl flow/power.tcl flow/pdn_gurk_tlb.tcl,DESIGN=gurk_tlb $(TOP_ENV) $(FLOW_ENV) $(OPENROAD_RUN) flow/power.tcl,$(top_dir)/power.log)

# Placement with timing repair
$(bank_dir)/place.stamp: $(bank_dir)/power.stamp FORCE
	$(call flow_stage,$(bank_dir)/power.odb flow/settings.tcl flow/place.tcl flow/place_reports.tcl flow/layout_dump.tcl flow/sdc/tlb_bank.sdc,DESIGN=tlb_bank $(FLOW_ENV) $(OPENROAD_RUN) flow/place.tcl,$(bank_dir)/place.log)

$(xbar_dir)/place.stamp: $(xbar_dir)/power.stamp FORCE
	$(call flow_stage,$(xbar_dir)/power.odb flow/settings.tcl flow/place.tcl flow/place_reports.tcl flow/layout_dump.tcl flow/sdc/tlb_xbar.sdc,DESIGN=tlb_xbar $(FLOW_ENV) $(OPENROAD_RUN) flow/place.tcl,$(xbar_dir)/place.log)

$(top_dir)/place.stamp: $(top_dir)/power.stamp FORCE
	$(call flow_stage,$(top_dir)/power.odb $(PARTITION_VIEWS) flow/settings.tcl flow/guides_gurk_tlb.tcl flow/place.tcl flow/place_reports.tcl flow/layout_dump.tcl flow/sdc/gurk_tlb.sdc,DESIGN=gurk_tlb $(TOP_ENV) $(FLOW_ENV) $(OPENROAD_RUN) flow/place.tcl,$(top_dir)/place.log)

# Layout pictures of the placed levels
KLAYOUT ?= klayout
$(bank_dir)/image.stamp: $(bank_dir)/place.stamp FORCE
	$(call flow_stage,$(bank_dir)/place_shapes.txt flow/layout_image.py,$(KLAYOUT) -zz -rd shapes=$(bank_dir)/place_shapes.txt -rd image=$(bank_dir)/place.png -r flow/layout_image.py,$(bank_dir)/image.log)

$(xbar_dir)/image.stamp: $(xbar_dir)/place.stamp FORCE
	$(call flow_stage,$(xbar_dir)/place_shapes.txt flow/layout_image.py,$(KLAYOUT) -zz -rd shapes=$(xbar_dir)/place_shapes.txt -rd image=$(xbar_dir)/place.png -r flow/layout_image.py,$(xbar_dir)/image.log)

$(top_dir)/image.stamp: $(top_dir)/place.stamp FORCE
	$(call flow_stage,$(top_dir)/place_shapes.txt flow/layout_image.py,$(KLAYOUT) -zz -rd shapes=$(top_dir)/place_shapes.txt -rd image=$(top_dir)/place.png -r flow/layout_image.py,$(top_dir)/image.log)

# Placement-stage views of the partitions for the top, in place_views, one
# session per corner: the LEF and the slow view, then the fast and the
# typical view, which sign-off's power analysis reads
$(bank_dir)/place_views/view_ss.stamp: $(bank_dir)/place.stamp FORCE
	$(call flow_stage,$(bank_dir)/place.odb flow/settings.tcl flow/abstract.tcl flow/sdc/tlb_bank.sdc,DESIGN=tlb_bank VIEW_CORNER=SS $(FLOW_ENV) $(OPENROAD_RUN) flow/abstract.tcl,$(bank_dir)/place_views/view_ss.log)

$(bank_dir)/place_views/view_ff.stamp: $(bank_dir)/place.stamp FORCE
	$(call flow_stage,$(bank_dir)/place.odb flow/settings.tcl flow/abstract.tcl flow/sdc/tlb_bank.sdc,DESIGN=tlb_bank VIEW_CORNER=FF $(FLOW_ENV) $(OPENROAD_RUN) flow/abstract.tcl,$(bank_dir)/place_views/view_ff.log)

$(bank_dir)/place_views/view_tt.stamp: $(bank_dir)/place.stamp FORCE
	$(call flow_stage,$(bank_dir)/place.odb flow/settings.tcl flow/abstract.tcl flow/sdc/tlb_bank.sdc,DESIGN=tlb_bank VIEW_CORNER=TT $(FLOW_ENV) $(OPENROAD_RUN) flow/abstract.tcl,$(bank_dir)/place_views/view_tt.log)

$(xbar_dir)/place_views/view_ss.stamp: $(xbar_dir)/place.stamp FORCE
	$(call flow_stage,$(xbar_dir)/place.odb flow/settings.tcl flow/abstract.tcl flow/sdc/tlb_xbar.sdc,DESIGN=tlb_xbar VIEW_CORNER=SS $(FLOW_ENV) $(OPENROAD_RUN) flow/abstract.tcl,$(xbar_dir)/place_views/view_ss.log)

$(xbar_dir)/place_views/view_ff.stamp: $(xbar_dir)/place.stamp FORCE
	$(call flow_stage,$(xbar_dir)/place.odb flow/settings.tcl flow/abstract.tcl flow/sdc/tlb_xbar.sdc,DESIGN=tlb_xbar VIEW_CORNER=FF $(FLOW_ENV) $(OPENROAD_RUN) flow/abstract.tcl,$(xbar_dir)/place_views/view_ff.log)

$(xbar_dir)/place_views/view_tt.stamp: $(xbar_dir)/place.stamp FORCE
	$(call flow_stage,$(xbar_dir)/place.odb flow/settings.tcl flow/abstract.tcl flow/sdc/tlb_xbar.sdc,DESIGN=tlb_xbar VIEW_CORNER=TT $(FLOW_ENV) $(OPENROAD_RUN) flow/abstract.tcl,$(xbar_dir)/place_views/view_tt.log)

# Targets by level and by stage
.PHONY: bank-synth bank-floorplan bank-power bank-place bank-abstract
.PHONY: xbar-synth xbar-floorplan xbar-power xbar-place xbar-abstract
.PHONY: top-synth top-floorplan top-power top-place
.PHONY: bank-image xbar-image top-image bank-check xbar-check top-check
.PHONY: synth floorplan power place ci-flow
bank-synth: $(bank_dir)/synth.stamp
bank-floorplan: $(bank_dir)/floorplan.stamp
bank-power: $(bank_dir)/power.stamp
bank-place: $(bank_dir)/place.stamp $(bank_dir)/image.stamp
bank-abstract: $(bank_dir)/place_views/view_ss.stamp $(bank_dir)/place_views/view_ff.stamp $(bank_dir)/place_views/view_tt.stamp
xbar-synth: $(xbar_dir)/synth.stamp
xbar-floorplan: $(xbar_dir)/floorplan.stamp
xbar-power: $(xbar_dir)/power.stamp
xbar-place: $(xbar_dir)/place.stamp $(xbar_dir)/image.stamp
xbar-abstract: $(xbar_dir)/place_views/view_ss.stamp $(xbar_dir)/place_views/view_ff.stamp $(xbar_dir)/place_views/view_tt.stamp
top-synth: $(top_dir)/synth.stamp
top-floorplan: $(top_dir)/floorplan.stamp
top-power: $(top_dir)/power.stamp
top-place: $(top_dir)/place.stamp $(top_dir)/image.stamp

bank-image: $(bank_dir)/image.stamp
xbar-image: $(xbar_dir)/image.stamp
top-image: $(top_dir)/image.stamp

# Floorplan check of a placed level; CHECK_DB checks another database
bank-check: $(bank_dir)/place.stamp
	$(FLOW_ENV) DESIGN=tlb_bank $(OPENROAD_RUN) scripts/check_floorplan.tcl
xbar-check: $(xbar_dir)/place.stamp
	$(FLOW_ENV) DESIGN=tlb_xbar $(OPENROAD_RUN) scripts/check_floorplan.tcl
top-check: $(top_dir)/place.stamp
	$(FLOW_ENV) DESIGN=gurk_tlb $(OPENROAD_RUN) scripts/check_floorplan.tcl

# CI: the bank through placement, failing on an unconstrained endpoint, a
# constraint that matches nothing, an illegal cell or macro, an unconnected
# supply or a missing report, then the floorplan check
SDC_WARNINGS = STA-0363|STA-0366|STA-0367|STA-0369|STA-0471|STA-0472
ci-flow: $(bank_dir)/place.stamp
	@$(FLOW_ENV) DESIGN=tlb_bank $(OPENROAD_RUN) flow/ci_checks.tcl > $(bank_dir)/ci.log 2>&1 || { tail -20 $(bank_dir)/ci.log; echo "ci-flow: checks failed"; exit 1; }
	@for report in $(bank_dir)/place_report.txt $(bank_dir)/place_paths.txt $(bank_dir)/ci_setup.txt; do \
	  test -f $$report || { echo "ci-flow: $$report is missing"; exit 1; }; \
	done
	@grep -q "ci checks done" $(bank_dir)/ci.log || { echo "ci-flow: the checks did not finish"; exit 1; }
	@if grep -E "$(SDC_WARNINGS)" $(bank_dir)/ci.log; then echo "ci-flow: a constraint matches nothing"; exit 1; fi
	@if [ -s $(bank_dir)/ci_setup.txt ]; then cat $(bank_dir)/ci_setup.txt; echo "ci-flow: check_setup found unconstrained or unclocked paths"; exit 1; fi
	@echo "ci-flow: constraints, placement and supplies of tlb_bank pass"
	$(FLOW_ENV) DESIGN=tlb_bank $(OPENROAD_RUN) scripts/check_floorplan.tcl

synth: bank-synth xbar-synth top-synth
floorplan: bank-floorplan xbar-floorplan top-floorplan
power: bank-power xbar-power top-power
place: bank-place xbar-place top-place
