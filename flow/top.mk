# Back end of the top from its placed database to GDS: make top-scan,
# top-cts, top-route, top-final, and top-taps for the tap-arrival report.
# Each stage reads the database of the one before and the partitions' views
# that TOP_VIEWS selects (flow/flow.mk), from the clock tree on with
# TOP_VIEWS=place those that carry the partitions' planned tree (_tree); the
# GDS takes each partition's own.

TOP_KLAYOUT ?= klayout
TOP_TREE_VIEWS = $(if $(filter place,$(TOP_VIEWS)),$(foreach level,$(bank_dir) $(xbar_dir),$(foreach corner,ss ff,$(level)/place_views/$(notdir $(level))_$(corner)_tree.lib)))
TOP_COMMON = flow/settings.tcl flow/corners.tcl flow/clock_rules.tcl flow/sdc/gurk_tlb.sdc $(PARTITION_VIEWS) $(TOP_TREE_VIEWS)
TOP_RUN = DESIGN=gurk_tlb $(TOP_ENV) $(FLOW_ENV) $(OPENROAD_RUN)

$(top_dir)/scan.stamp: $(top_dir)/place.stamp FORCE
	$(call flow_stage,$(top_dir)/place.odb $(TOP_COMMON) flow/scan_gurk_tlb.tcl,$(TOP_RUN) flow/scan_gurk_tlb.tcl,$(top_dir)/scan.log)

$(top_dir)/cts.stamp: $(top_dir)/scan.stamp FORCE
	$(call flow_stage,$(top_dir)/scan.odb $(TOP_COMMON) flow/cts_top.tcl,$(TOP_RUN) flow/cts_top.tcl,$(top_dir)/cts.log)

# The top routes at eight threads, pinned, since the router's result depends
# on the count
TOP_ROUTE_THREADS ?= 8
TOP_ROUTE_RUN = DESIGN=gurk_tlb $(TOP_ENV) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_ROOT=$(BUILD_ROOT) FLOW_THREADS=$(TOP_ROUTE_THREADS) $(OPENROAD_RUN)

$(top_dir)/route.stamp: $(top_dir)/cts.stamp FORCE
	$(call flow_stage,$(top_dir)/cts.odb $(TOP_COMMON) flow/route_gurk_tlb.tcl,$(TOP_ROUTE_RUN) flow/route_gurk_tlb.tcl,$(top_dir)/route.log)

# ECO on the routed top from its extracted parasitics, routing at the
# route stage's pinned count
$(top_dir)/extract.stamp: $(top_dir)/route.stamp FORCE
	$(call flow_stage,$(top_dir)/route.odb flow/settings.tcl flow/extract.tcl,$(TOP_RUN) flow/extract.tcl,$(top_dir)/extract.log)

$(top_dir)/eco.stamp: $(top_dir)/extract.stamp FORCE
	$(call flow_stage,$(top_dir)/route.odb $(top_dir)/route.spef $(TOP_COMMON) flow/eco_common.tcl flow/eco_gurk_tlb.tcl,$(TOP_ROUTE_RUN) flow/eco_gurk_tlb.tcl,$(top_dir)/eco.log)

# A second round on the first round's routed and extracted result
$(top_dir)/extract_eco.stamp: $(top_dir)/eco.stamp FORCE
	$(call flow_stage,$(top_dir)/eco.odb flow/settings.tcl flow/extract.tcl,EXTRACT_FROM=eco $(TOP_RUN) flow/extract.tcl,$(top_dir)/extract_eco.log)

$(top_dir)/eco2.stamp: $(top_dir)/extract_eco.stamp FORCE
	$(call flow_stage,$(top_dir)/eco.odb $(top_dir)/eco.spef $(TOP_COMMON) flow/eco_common.tcl flow/eco_gurk_tlb.tcl,ECO_ROUND=2 $(TOP_ROUTE_RUN) flow/eco_gurk_tlb.tcl,$(top_dir)/eco2.log)

$(top_dir)/finish.stamp: $(top_dir)/eco2.stamp FORCE
	$(call flow_stage,$(top_dir)/eco2.odb $(TOP_COMMON) flow/finish_gurk_tlb.tcl,$(TOP_RUN) flow/finish_gurk_tlb.tcl,$(top_dir)/finish.log)

# The GDS holds each partition's own layout, which must place the same
# instances as the DEF of the database that its view came from: the final
# one, or the placed one with TOP_VIEWS=place. TOP_GDS_WITHOUT names a
# partition that has no layout yet, which then stays an empty cell.
TOP_GDS_WITHOUT ?=
view_def = $(if $(filter place,$(TOP_VIEWS)),place.def,final.def)
top_gds_parts = $(foreach level,$(bank_dir) $(xbar_dir),$(notdir $(level))=$(call view_folder,$(level))/$(notdir $(level)).lef,$(level)/final.gds,$(level)/$(view_def))
top_gds_files = $(foreach level,$(filter-out $(addprefix $(BUILD_ROOT)/,$(TOP_GDS_WITHOUT)),$(bank_dir) $(xbar_dir)),$(level)/final.gds $(level)/$(view_def))
$(top_dir)/gds.stamp: $(top_dir)/finish.stamp FORCE
	$(call flow_stage,$(top_dir)/final.def $(top_gds_files) flow/gds_gurk_tlb.py,$(TOP_KLAYOUT) -zz -rd platform=$(PLATFORM_DIR) -rd def_file=$(top_dir)/final.def -rd partitions="$(top_gds_parts)" -rd without="$(TOP_GDS_WITHOUT)" -rd gds=$(top_dir)/final.gds -r flow/gds_gurk_tlb.py,$(top_dir)/gds.log)

$(top_dir)/final_image.stamp: $(top_dir)/gds.stamp FORCE
	$(call flow_stage,$(top_dir)/final.gds flow/gds_image.py,$(TOP_KLAYOUT) -zz -rd gds=$(top_dir)/final.gds -rd image=$(top_dir)/final.png -r flow/gds_image.py,$(top_dir)/final_image.log)

# Tap arrivals at SS and FF on the top's latest database, into the run record
TOP_TAPS_REPORT ?= runs/gurk_tlb-taps.rst
.PHONY: top-scan top-cts top-route top-eco top-final top-taps
top-scan: $(top_dir)/scan.stamp
top-cts: $(top_dir)/cts.stamp
top-route: $(top_dir)/route.stamp
top-eco: $(top_dir)/eco2.stamp
top-final: $(top_dir)/gds.stamp $(top_dir)/final_image.stamp
top-taps:
	set -o pipefail; TAPS_REPORT=$(TOP_TAPS_REPORT) $(TOP_RUN) scripts/top_taps.tcl 2>&1 | tee $(top_dir)/taps.log \
	  | grep -E '^(database|FIGURE|FAIL|TAPS)'
