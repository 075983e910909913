# ============================================================================
# checks.mk : own checks of the layout, and the extra bench cases
# ============================================================================

CHECKS_DIR      := $(BUILD)/checks
CHECKS_THREADS  ?= 4
CHECKS_HOOK     := tools/checks_tools.sh
CHECKS_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHECKS_LAYOUT   := $(or $(LAYOUT_DIR),$(abspath $(BUILD)/layout))
CHECKS_REPORTS  := $(CHECKS_LAYOUT)/reports/asap7/ssbm/base
CHECKS_OPENROAD := $(or $(LAYOUT_OPENROAD),openroad)

PROJECT_CHECKS  += scan-shift reset-x vt-share cases-extra
CHECKS_SELFTESTS := scan-shift-selftest reset-x-selftest vt-share-selftest

.PHONY: scan-shift scan-shift-selftest reset-x reset-x-selftest vt-share vt-share-selftest checks-selftest \
        cases-extra

checks-selftest: $(CHECKS_SELFTESTS)

# ----------------------------------------------------------------------------
# Scan shift of the last netlist, routed or else placed
# ----------------------------------------------------------------------------

SCAN_SHIFT = python3 scripts/scan_shift.py --routed-netlist $(LAYOUT_FINAL_NETLIST) \
  --placed-def $(LAYOUT_PLACED_DEF) --chain-report $(CHECKS_REPORTS)/scan_chains.rpt \
  --chain-order $(CHECKS_REPORTS)/scan_chains_order.txt --platform $(CHECKS_PLATFORM) \
  --openroad $(CHECKS_OPENROAD) --threads $(CHECKS_THREADS)

scan-shift:
	@mkdir -p $(CHECKS_DIR)
	$(SCAN_SHIFT) --work $(CHECKS_DIR)/scan_shift | tee $(CHECKS_DIR)/scan_shift.log

# One flop of chain 17 is bypassed, so that chain alone must fail
scan-shift-selftest:
	@mkdir -p $(CHECKS_DIR)
	$(SCAN_SHIFT) --work $(CHECKS_DIR)/scan_shift_selftest --break-chain 17 \
	  | tee $(CHECKS_DIR)/scan_shift_selftest.log

# ----------------------------------------------------------------------------
# Four-state reset of the RTL and the synthesized netlist
# ----------------------------------------------------------------------------

RESET_X = python3 scripts/reset_x.py --hook $(CHECKS_HOOK) --netlist $(SYNTH_NETLIST) \
  --platform $(CHECKS_PLATFORM)

reset-x:
	@mkdir -p $(CHECKS_DIR)
	$(RESET_X) --work $(CHECKS_DIR)/reset_x | tee $(CHECKS_DIR)/reset_x.log

reset-x-selftest:
	@mkdir -p $(CHECKS_DIR)
	$(RESET_X) --work $(CHECKS_DIR)/reset_x_selftest \
	  --bad-patch tests/cases/reset_x/report_beam_pending_unreset.patch | tee $(CHECKS_DIR)/reset_x_selftest.log

# ----------------------------------------------------------------------------
# Threshold flavours and utilization
# ----------------------------------------------------------------------------

VT_SHARE = python3 scripts/vt_share.py --netlist $(LAYOUT_FINAL_NETLIST) \
  --routed-def $(CHECKS_LAYOUT)/ssbm_routed.def --floorplan-def $(CHECKS_LAYOUT)/ssbm_floorplan.def \
  --final-def $(or $(CHECK_DEF),$(CHECKS_LAYOUT)/ssbm_final.def) $(CHECKS_LAYOUT)/ssbm_routed.def \
  --platform $(CHECKS_PLATFORM)

vt-share:
	@mkdir -p $(CHECKS_DIR)
	$(VT_SHARE) | tee $(CHECKS_DIR)/vt_share.log

vt-share-selftest:
	@mkdir -p $(CHECKS_DIR)
	$(VT_SHARE) --selftest $(CHECKS_DIR)/vt_share_selftest | tee $(CHECKS_DIR)/vt_share_selftest.log

# ----------------------------------------------------------------------------
# Bench cases beyond the runs of the design files
# ----------------------------------------------------------------------------

CASES_DIR := $(BUILD)/cases_extra

cases-extra:
	@mkdir -p $(CASES_DIR)
	python3 scripts/run_cases.py --build $(CASES_DIR) --threads $(CHECKS_THREADS) | tee $(CASES_DIR)/run.log
	grep -Eq '^cases-extra: [1-9][0-9]* passed, 0 failed$$' $(CASES_DIR)/run.log
