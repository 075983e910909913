# ============================================================================
# layout.mk : layout stages, from the synthesized netlist to GDS
# ============================================================================

include tools/layout_tools.mk

LAYOUT_DIR      ?= $(abspath build/layout)
LAYOUT_CONFIG   := $(abspath flow/config.mk)
LAYOUT_STAMPS   := $(LAYOUT_DIR)/stamps
LAYOUT_RESULTS  := $(LAYOUT_DIR)/results/asap7/ssbm/base
LAYOUT_REPORTS  := $(LAYOUT_DIR)/reports/asap7/ssbm/base
LAYOUT_PLATFORM := $(FLOW_HOME)/platforms/asap7
LAYOUT_THREADS  ?= 8

# The synthesized netlist and its flow SDC, flattened into one file because
# the flow copies the SDC away from the files that it sources
LAYOUT_NETLIST  ?= $(or $(SYNTH_NETLIST),build/synth/ssbm.v)
LAYOUT_SDC      ?= $(or $(SYNTH_SDC),build/synth/ssbm.sdc)

# Results that the rest of the project reads
LAYOUT_PLACED_DEF     := $(LAYOUT_DIR)/ssbm_placed.def
LAYOUT_ROUTED_NETLIST := $(LAYOUT_DIR)/ssbm_routed.v
LAYOUT_CHECKS         := $(LAYOUT_DIR)/ci_checks.txt
PROJECT_CHECKS        += layout-check clock-check hold-census macro-paths

CHECK_RESULTS        := $(LAYOUT_RESULTS)
CHECK_DEF            := $(LAYOUT_DIR)/ssbm_final.def
LAYOUT_FINAL_NETLIST := $(LAYOUT_ROUTED_NETLIST)

LAYOUT_FLOW = $(MAKE) --no-print-directory -C $(LAYOUT_DIR) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_CONFIG) WORK_HOME=$(LAYOUT_DIR) NUM_CORES=$(LAYOUT_THREADS) \
  OPENROAD_EXE=$(LAYOUT_PNR_EXE) SSBM_NETLIST=$(abspath $(LAYOUT_NETLIST)) \
  SSBM_FLOW_SDC=$(abspath $(LAYOUT_SDC))

LAYOUT_RUN = $(LAYOUT_PNR_EXE) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit

# ----------------------------------------------------------------------------
# Inputs of each stage
# ----------------------------------------------------------------------------

LAYOUT_COMMON_INPUTS = flow/config.mk flow/wire_rc.tcl flow/common.tcl tools/layout_tools.mk

LAYOUT_FLOORPLAN_INPUTS = $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_COMMON_INPUTS) \
  flow/floorplan.mk flow/floorplan_pre.tcl flow/floorplan_plan.tcl flow/pins.tcl flow/scan_swap.tcl \
  flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/bumps.tcl flow/spare_cells.tcl
LAYOUT_PLACE_INPUTS = $(LAYOUT_STAMPS)/floorplan flow/place.mk flow/global_place_post.tcl \
  flow/scan_stitch.tcl
LAYOUT_CTS_INPUTS   = $(LAYOUT_STAMPS)/place flow/cts.mk flow/cts_pre.tcl flow/cts_post.tcl \
  flow/scan_reorder.tcl
LAYOUT_ROUTE_INPUTS = $(LAYOUT_STAMPS)/cts flow/route.mk flow/route_pre.tcl flow/route_post.tcl \
  flow/write_netlist.tcl
LAYOUT_ECO_INPUTS   = $(LAYOUT_STAMPS)/route flow/eco.tcl flow/common.tcl
LAYOUT_FINAL_INPUTS = $(LAYOUT_STAMPS)/eco flow/finish.mk flow/final_post.tcl
LAYOUT_VIEWS_INPUTS = $(LAYOUT_STAMPS)/final flow/views.tcl scripts/flatten_sdc.tcl scripts/resolve_sdc.tcl \
  scripts/check_views.tcl scripts/check_views.py $(wildcard sdc/*.sdc sdc/*.tcl)
# A stage runs again when the content of its inputs changes, and then every
# later stage too. $(1) stage, $(2) inputs, $(3) commands, $(4) later stages
define layout_stage
	@mkdir -p $(LAYOUT_STAMPS)
	@hash=$$(cat $(2) | sha1sum | cut -c1-40); \
	if [ -f $(LAYOUT_STAMPS)/$(1) ] && [ "$$(cat $(LAYOUT_STAMPS)/$(1))" = "$$hash" ]; then \
	  echo "layout $(1): inputs unchanged"; \
	else \
	  rm -f $(addprefix $(LAYOUT_STAMPS)/,$(1) $(4)) && \
	  $(3) && \
	  echo $$hash > $(LAYOUT_STAMPS)/$(1); \
	fi
endef

# Size and timing of a stage, with its failing paths by unit
layout_report = ODB_FILE=$(LAYOUT_RESULTS)/$(1).odb STAGE=$(2) REPORT_FILE=$(LAYOUT_REPORTS)/stage_$(1).rpt \
  SSBM_FLOW_SDC=$(abspath $(LAYOUT_SDC)) FLOW_DIR=$(abspath flow) PLATFORM_DIR=$(LAYOUT_PLATFORM) \
  $(LAYOUT_RUN) flow/report_stage.tcl > $(LAYOUT_DIR)/logs/stage_$(1).log

# Database to DEF, which sign-off and the picture read
layout_def = mkdir -p $(LAYOUT_DIR)/logs && ODB_FILE=$(LAYOUT_RESULTS)/$(1).odb DEF_FILE=$(LAYOUT_DIR)/$(2).def \
  $(LAYOUT_RUN) $(FLOW_HOME)/scripts/write_def.tcl > $(LAYOUT_DIR)/logs/$(2)_def.log

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: layout-reports layout layout-ci layout-floorplan layout-place layout-cts layout-route layout-eco layout-final \
  layout-views layout-picture layout-check clock-check hold-census hold-census-selftest macro-paths layout-clean

layout: layout-views layout-reports

# Size and timing of every stage that stands, from global placement on
layout-reports:
	@for entry in 3_3_place_gp:placed 3_place:placed 4_cts:cts 5_route:routed; do \
	  stage=$${entry%%:*}; kind=$${entry##*:}; \
	  if [ -f $(LAYOUT_RESULTS)/$$stage.odb ]; then \
	    $(call layout_report,$$stage,$$kind) || exit 1; \
	    head -8 $(LAYOUT_REPORTS)/stage_$$stage.rpt; \
	  fi; \
	done

# Continuous integration stops after detailed routing and its ECO
layout-ci: layout-eco
	RESULTS_DIR=$(LAYOUT_RESULTS) REPORTS_DIR=$(LAYOUT_REPORTS) PLATFORM_DIR=$(LAYOUT_PLATFORM) \
	FLOW_DIR=$(abspath flow) SSBM_FLOW_SDC=$(abspath $(LAYOUT_SDC)) CHECKS_FILE=$(LAYOUT_CHECKS) \
	$(LAYOUT_RUN) flow/ci_checks.tcl > $(LAYOUT_DIR)/logs/ci_checks.log
	cat $(LAYOUT_CHECKS)

layout-floorplan: $(LAYOUT_NETLIST) $(LAYOUT_SDC)
	$(call layout_stage,floorplan,$(LAYOUT_FLOORPLAN_INPUTS), \
	  mkdir -p $(LAYOUT_RESULTS) $(LAYOUT_DIR)/logs && \
	  rm -f $(LAYOUT_RESULTS)/* && \
	  cp $(abspath $(LAYOUT_NETLIST)) $(LAYOUT_RESULTS)/1_2_yosys.v && \
	  cp $(abspath $(LAYOUT_SDC)) $(LAYOUT_RESULTS)/1_2_yosys.sdc && \
	  $(LAYOUT_FLOW) do-1_synth do-floorplan && \
	  $(call layout_def,2_floorplan,ssbm_floorplan), \
	  place cts route eco final views)

layout-place: layout-floorplan
	$(call layout_stage,place,$(LAYOUT_PLACE_INPUTS), \
	  $(LAYOUT_FLOW) do-place && \
	  $(call layout_def,3_3_place_gp,ssbm_global_placed) && \
	  $(call layout_def,3_place,ssbm_placed), \
	  cts route eco final views)

layout-cts: layout-place
	$(call layout_stage,cts,$(LAYOUT_CTS_INPUTS), \
	  $(LAYOUT_FLOW) do-cts && \
	  $(call layout_def,4_cts,ssbm_cts), \
	  route eco final views)

layout-route: layout-cts
	$(call layout_stage,route,$(LAYOUT_ROUTE_INPUTS), \
	  $(LAYOUT_FLOW) do-route, \
	  eco final views)

# ECO on the routed database: hold buffers on the endpoints that routing
# left below the margin at the fast corner, then SLVT cells with setup to
# spare back to LVT. It reads the router's filled database, so it can run
# again, and writes the one that the finishing stage takes.
SSBM_ECO_HOLD_PS      ?= 5
SSBM_ECO_PORT_HOLD_PS ?= 12
SSBM_ECO_VT_MARGIN_PS ?= 40

layout-eco: layout-route
	$(call layout_stage,eco,$(LAYOUT_ECO_INPUTS), \
	  ODB_FILE=$(LAYOUT_RESULTS)/5_3_fillcell.odb ECO_ODB_FILE=$(LAYOUT_RESULTS)/5_route.odb \
	  SSBM_ECO_REPORT=$(LAYOUT_REPORTS)/eco.rpt SSBM_ECO_HOLD_PS=$(SSBM_ECO_HOLD_PS) SSBM_ECO_PORT_HOLD_PS=$(SSBM_ECO_PORT_HOLD_PS) \
	  SSBM_ECO_VT_MARGIN_PS=$(SSBM_ECO_VT_MARGIN_PS) SSBM_FLOW_SDC=$(abspath $(LAYOUT_SDC)) \
	  FLOW_DIR=$(abspath flow) PLATFORM_DIR=$(LAYOUT_PLATFORM) \
	  $(LAYOUT_RUN) flow/eco.tcl > $(LAYOUT_DIR)/logs/eco.log && \
	  $(call layout_def,5_route,ssbm_routed) && \
	  ODB_FILE=$(LAYOUT_RESULTS)/5_route.odb VERILOG_FILE=$(LAYOUT_ROUTED_NETLIST) \
	  $(LAYOUT_RUN) flow/write_netlist.tcl > $(LAYOUT_DIR)/logs/ssbm_routed_v.log, \
	  final views)

layout-final: layout-eco
	$(call layout_stage,final,$(LAYOUT_FINAL_INPUTS), \
	  $(LAYOUT_FLOW) do-finish do-gds && \
	  cp $(LAYOUT_RESULTS)/6_final.gds $(LAYOUT_DIR)/ssbm_final.gds && \
	  $(call layout_def,6_final,ssbm_final), \
	  views)

# Hand-off views: GDS, LEF, netlist, and by corner SPEF and a timing model of
# the func and capture modes, then a numeric SDC for each mode, the scan
# chains and their check
VIEWS_DIR        := $(LAYOUT_DIR)/views
VIEWS_WORK       := $(LAYOUT_DIR)/views_work
VIEWS_PYTHON     ?= $(or $(PYTHON_EXE),python3)

# $(call write_views,RESULTS,VIEWS,WORK,LOG_PREFIX)
write_views = \
  rm -rf $(2) $(3) && mkdir -p $(2) $(3) $(LAYOUT_DIR)/logs && \
  for mode in func capture shift; do \
    tclsh scripts/flatten_sdc.tcl sdc/ssbm_$$mode.sdc $(3)/ssbm_$${mode}_flat.sdc || exit 1; \
  done && \
  for corner in slow typical fast; do \
    for mode in func capture shift; do \
      CORNER_NAME=$$corner MODE_NAME=$$mode VIEWS_DIR=$(2) WORK_DIR=$(3) \
      ODB_FILE=$(1)/6_final.odb PLATFORM_DIR=$(LAYOUT_PLATFORM) \
      $(LAYOUT_RUN) flow/views.tcl > $(LAYOUT_DIR)/logs/$(4)_$${corner}_$$mode.log || exit 1; \
    done; \
  done && \
  for mode in func capture shift; do \
    for grade in ssbm ssbm_fast; do \
      tclsh scripts/resolve_sdc.tcl $$mode sdc/$${grade}_$$mode.sdc $(3) $(2)/$${grade}_$$mode.sdc || exit 1; \
    done; \
  done && \
  cp $(1)/6_final.gds $(2)/ssbm.gds && \
  cp $(LAYOUT_REPORTS)/scan_chains.rpt $(2)/ssbm_scan_chains.rpt && \
  cp $(LAYOUT_REPORTS)/scan_chains_order.txt $(2)/ssbm_scan_order.txt && \
  $(VIEWS_PYTHON) scripts/check_views.py $(2) --logs $(LAYOUT_DIR)/logs/check_$(4) \
    --platform $(LAYOUT_PLATFORM) --openroad $(LAYOUT_OPENROAD) --threads $(LAYOUT_THREADS)

layout-views: layout-final
	$(call layout_stage,views,$(LAYOUT_VIEWS_INPUTS), \
	  $(call write_views,$(LAYOUT_RESULTS),$(VIEWS_DIR),$(VIEWS_WORK),views),)

# ----------------------------------------------------------------------------
# Picture and the project's own checks
# ----------------------------------------------------------------------------

LAYOUT_PICTURE_DEF ?= $(lastword $(wildcard $(LAYOUT_DIR)/ssbm_placed.def $(LAYOUT_DIR)/ssbm_final.def))

layout-picture:
	DEF_FILE=$(LAYOUT_PICTURE_DEF) PNG_FILE=$(LAYOUT_DIR)/ssbm_layout.png \
	PLATFORM_DIR=$(LAYOUT_PLATFORM) QT_QPA_PLATFORM=offscreen \
	$(LAYOUT_OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/logs/picture.log

layout-check:
	FLOORPLAN_DEF=$(LAYOUT_DIR)/ssbm_floorplan.def PLACED_DEF=$(LAYOUT_DIR)/ssbm_placed.def \
	ROUTED_DEF=$(lastword $(wildcard $(LAYOUT_DIR)/ssbm_routed.def $(CHECK_DEF))) CHAIN_REPORT=$(LAYOUT_REPORTS)/scan_chains.rpt \
	FLOW_CONFIG=$(LAYOUT_CONFIG) PLATFORM_DIR=$(LAYOUT_PLATFORM) PIN_TABLE=$(abspath flow/pin_plan.tsv) \
	$(LAYOUT_OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# Insertion and skew of the final trees, with the final parasitics
clock-check:
	DEF_FILE=$(CHECK_DEF) SPEF_FILE=$(CHECK_RESULTS)/6_final.spef \
	PLATFORM_DIR=$(LAYOUT_PLATFORM) $(LAYOUT_OPENROAD) -no_init -no_splash -exit scripts/check_clocks.tcl

# Hold buffers of the final layout by the endpoint that needed them
hold-census:
	@mkdir -p $(LAYOUT_REPORTS)
	ODB_FILE=$(CHECK_RESULTS)/6_final.odb PLATFORM_DIR=$(LAYOUT_PLATFORM) \
	$(LAYOUT_RUN) scripts/hold_census.tcl > $(LAYOUT_REPORTS)/hold_census.rpt; \
	status=$$?; cat $(LAYOUT_REPORTS)/hold_census.rpt; exit $$status

# The placed database has no hold buffers, so the census must fail on it
hold-census-selftest:
	! ODB_FILE=$(LAYOUT_RESULTS)/3_place.odb PLATFORM_DIR=$(LAYOUT_PLATFORM) \
	$(LAYOUT_RUN) scripts/hold_census.tcl

# Read setup at SS and input hold at FF of every macro, functional mode
macro-paths:
	@mkdir -p $(LAYOUT_REPORTS)
	DEF_FILE=$(CHECK_DEF) SPEF_FILE=$(CHECK_RESULTS)/6_final.spef \
	PLATFORM_DIR=$(LAYOUT_PLATFORM) $(LAYOUT_PNR_EXE) -no_init -no_splash -exit scripts/macro_paths.tcl \
	  > $(LAYOUT_REPORTS)/macro_paths.rpt; status=$$?; cat $(LAYOUT_REPORTS)/macro_paths.rpt; \
	  exit $$status

layout-clean:
	rm -rf $(LAYOUT_DIR)/results $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports \
	  $(LAYOUT_DIR)/objects $(LAYOUT_STAMPS)
