# Back end of the partitions, from the placed database to GDS and the views
# that the top reads: make bank-final, bank-views, xbar-final, xbar-views, or a
# stage (bank-scan, bank-cts, bank-route) alone. Each stage reads the database
# of the one before.

BACKEND_THREADS ?= 4
BACKEND_ROOT ?= build
BACKEND_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
BACKEND_OPENROAD ?= openroad -no_init -exit
BACKEND_KLAYOUT ?= klayout

backend_bank := $(BACKEND_ROOT)/tlb_bank
backend_xbar := $(BACKEND_ROOT)/tlb_xbar
BACKEND_ENV = PLATFORM_DIR=$(BACKEND_PLATFORM) BUILD_ROOT=$(BACKEND_ROOT) FLOW_THREADS=$(BACKEND_THREADS)
BACKEND_COMMON = flow/settings.tcl flow/corners.tcl

# A stage reruns only when the checksum of its inputs and its command line
# changes; its stamp holds that checksum. $(call backend_stage,INPUTS,COMMAND,LOG)
define backend_stage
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

# $(call backend_stages,LEVEL_DIR,DESIGN,STAGE_ENV,ROUTED_DB): scan, clock
# tree, routing, finishing, threshold swaps, GDS, layout picture and the views
# of one partition. Finishing reads ROUTED_DB: the routing stage's database,
# or the ECO stage's where the partition has one.
define backend_stages
$(1)/scan.stamp: $(1)/place.stamp FORCE
	$$(call backend_stage,$(1)/place.odb $(BACKEND_COMMON) flow/scan_stitch.tcl flow/sdc/$(2).sdc,DESIGN=$(2) $(3) $(BACKEND_OPENROAD) flow/scan_stitch.tcl,$(1)/scan.log)

$(1)/cts.stamp: $(1)/scan.stamp FORCE
	$$(call backend_stage,$(1)/scan.odb $(BACKEND_COMMON) flow/cts.tcl flow/cts_tree_$(if $(filter tlb_xbar,$(2)),xbar,bank).tcl flow/sdc/$(2).sdc,DESIGN=$(2) $(3) $(BACKEND_OPENROAD) flow/cts.tcl,$(1)/cts.log)

$(1)/route.stamp: $(1)/cts.stamp FORCE
	$$(call backend_stage,$(1)/cts.odb $(BACKEND_COMMON) flow/route.tcl flow/sdc/$(2).sdc,DESIGN=$(2) $(3) $(BACKEND_OPENROAD) flow/route.tcl,$(1)/route.log)

$(1)/finish.stamp: $(1)/$(4).stamp FORCE
	$$(call backend_stage,$(1)/$(4).odb $(BACKEND_COMMON) flow/finish.tcl flow/sdc/$(2).sdc,DESIGN=$(2) ROUTED_DB=$(4) $(3) $(BACKEND_OPENROAD) flow/finish.tcl,$(1)/finish.log)

$(1)/swap.stamp: $(1)/finish.stamp FORCE
	$$(call backend_stage,$(1)/filled.odb $(1)/final.spef $(BACKEND_COMMON) flow/swap.tcl flow/sdc/$(2).sdc,DESIGN=$(2) $(if $(filter tlb_xbar,$(2)),SWAP_PORT_BUDGETS=signoff SWAP_CLOCK_SLEW=68 SWAP_SETUP_MARGIN=5 )$(3) $(BACKEND_OPENROAD) flow/swap.tcl,$(1)/swap.log)

$(1)/gds.stamp: $(1)/swap.stamp FORCE
	$$(call backend_stage,$(1)/final.def flow/gds.py,$(BACKEND_KLAYOUT) -zz -rd platform=$(BACKEND_PLATFORM) -rd design=$(2) -rd def_file=$(1)/final.def -rd gds=$(1)/final.gds -r flow/gds.py,$(1)/gds.log)

$(1)/final_image.stamp: $(1)/gds.stamp FORCE
	$$(call backend_stage,$(1)/final.gds flow/gds_image.py,$(BACKEND_KLAYOUT) -zz -rd gds=$(1)/final.gds -rd image=$(1)/final.png -r flow/gds_image.py,$(1)/final_image.log)

$(1)/views_ss.stamp: $(1)/swap.stamp FORCE
	$$(call backend_stage,$(1)/final.odb $(1)/final.spef $(BACKEND_COMMON) flow/views.tcl flow/sdc/$(2).sdc,DESIGN=$(2) VIEW_CORNER=SS $(3) $(BACKEND_OPENROAD) flow/views.tcl,$(1)/views_ss.log)

$(1)/views_ff.stamp: $(1)/swap.stamp FORCE
	$$(call backend_stage,$(1)/final.odb $(1)/final.spef $(BACKEND_COMMON) flow/views.tcl flow/sdc/$(2).sdc,DESIGN=$(2) VIEW_CORNER=FF $(3) $(BACKEND_OPENROAD) flow/views.tcl,$(1)/views_ff.log)

$(1)/views_tt.stamp: $(1)/swap.stamp FORCE
	$$(call backend_stage,$(1)/final.odb $(1)/final.spef $(BACKEND_COMMON) flow/views.tcl flow/sdc/$(2).sdc,DESIGN=$(2) VIEW_CORNER=TT $(3) $(BACKEND_OPENROAD) flow/views.tcl,$(1)/views_tt.log)
endef

.PHONY: FORCE
FORCE:

# The crossbar partition runs every back-end stage at eight threads, pinned
# like every other count, since the tools' results depend on it
XBAR_ROUTE_THREADS ?= 8
XBAR_ROUTE_ENV = PLATFORM_DIR=$(BACKEND_PLATFORM) BUILD_ROOT=$(BACKEND_ROOT) FLOW_THREADS=$(XBAR_ROUTE_THREADS)

# Both partitions have an ECO stage on their extracted parasitics
# (flow/eco.tcl) between routing and finishing, routing at the routing
# stage's thread count. The crossbar partition's routed feed branches came
# out slower than their estimate, and its port inputs missed hold at FF. The
# bank went straight from routing to finishing until its tree's SRAM taps
# changed (commit b531153): its sign-off then read hold -0.1 ps at FF on
# two scan inputs, which the routing stage, with its ports timed from both
# corners at once, did not see.
$(eval $(call backend_stages,$(backend_bank),tlb_bank,$(BACKEND_ENV),taps))
$(eval $(call backend_stages,$(backend_xbar),tlb_xbar,$(XBAR_ROUTE_ENV),eco))

# $(call eco_stages,LEVEL_DIR,DESIGN,STAGE_ENV)
define eco_stages
$(1)/extract.stamp: $(1)/route.stamp FORCE
	$$(call backend_stage,$(1)/route.odb flow/settings.tcl flow/extract.tcl,DESIGN=$(2) $(3) $(BACKEND_OPENROAD) flow/extract.tcl,$(1)/extract.log)

$(1)/eco.stamp: $(1)/extract.stamp FORCE
	$$(call backend_stage,$(1)/route.odb $(1)/route.spef $(BACKEND_COMMON) flow/eco_common.tcl flow/eco.tcl flow/sdc/$(2).sdc,DESIGN=$(2) $(3) $(BACKEND_OPENROAD) flow/eco.tcl,$(1)/eco.log)
endef
$(eval $(call eco_stages,$(backend_bank),tlb_bank,$(BACKEND_ENV)))

# The bank's five SRAM clock taps are trimmed on the ECO's routed wires
# (flow/sram_taps.tcl): on the bank of commit 578c22b the tag SRAM led its
# drivers by 26.2 ps at SS against the plan's 30 to 50, and each way SRAM was
# clocked after its earliest driver at FF, although the tree stage's
# placement estimate had them in the window
$(backend_bank)/taps.stamp: $(backend_bank)/eco.stamp FORCE
	$(call backend_stage,$(backend_bank)/eco.odb $(BACKEND_COMMON) flow/eco_common.tcl flow/extract_db.tcl flow/sram_taps.tcl flow/sdc/tlb_bank.sdc,DESIGN=tlb_bank $(BACKEND_ENV) $(BACKEND_OPENROAD) flow/sram_taps.tcl,$(backend_bank)/taps.log)
$(eval $(call eco_stages,$(backend_xbar),tlb_xbar,$(XBAR_ROUTE_ENV)))

.PHONY: bank-scan bank-cts bank-route bank-eco bank-taps bank-final bank-views
.PHONY: xbar-scan xbar-cts xbar-route xbar-eco xbar-final xbar-views
bank-scan: $(backend_bank)/scan.stamp
bank-cts: $(backend_bank)/cts.stamp
bank-route: $(backend_bank)/route.stamp
bank-eco: $(backend_bank)/eco.stamp
bank-taps: $(backend_bank)/taps.stamp
bank-final: $(backend_bank)/gds.stamp $(backend_bank)/final_image.stamp
bank-views: $(backend_bank)/views_ss.stamp $(backend_bank)/views_ff.stamp $(backend_bank)/views_tt.stamp
xbar-scan: $(backend_xbar)/scan.stamp
xbar-cts: $(backend_xbar)/cts.stamp
xbar-route: $(backend_xbar)/route.stamp
xbar-eco: $(backend_xbar)/eco.stamp
xbar-final: $(backend_xbar)/gds.stamp $(backend_xbar)/final_image.stamp
xbar-views: $(backend_xbar)/views_ss.stamp $(backend_xbar)/views_ff.stamp $(backend_xbar)/views_tt.stamp
