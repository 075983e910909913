# ============================================================================
# tools.mk : command lines of synthesis, layout, simulation and equivalence
# ============================================================================

SYNTH_EXE  := gatesyn
EQUIV_EXE  := eqcheck

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call synthesize,LANES,DIR)
synthesize = SSBM_LIBS="$(SLOW_LIBS)" $(SYNTH_EXE) tools/synth.tcl $(1) $(2) $(THREADS) > $(2)/synth.log 2>&1

# Stamp text: a change of tool, script or libraries redoes the stage. The
# thread count leaves the netlist as it is.
SYNTH_SETTINGS = $(SYNTH_EXE) $(shell $(SYNTH_EXE) --version) tools/synth.tcl $(SLOW_LIBS)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.stamp
	$(call synthesize,$(LANES),$(SYNTH_DIR)) || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/synth.log

$(COUNT_DIR)/ssbm.v: $(COUNT_DIR)/inputs.stamp
	$(call synthesize,2,$(COUNT_DIR)) || { tail -20 $(COUNT_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(COUNT_DIR)/synth.log

# The router's command lines stand in tools/layout_tools.mk, which
# flow/layout.mk includes, and the simulator's in tools/simulator.sh and
# tools/checks_tools.sh

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# $(call equiv_liberty,FILES): a quoted list for the job file
comma := ,
equiv_liberty = $(subst ' ','$(comma) ',$(patsubst %,'%',$(1)))

# $(call equiv_reference,JOB_DIR,EXTRA_OPTIONS): the RTL as word-level cells.
# A read that can pass the end of an array stops the job here, since the
# proof lets no x of the reference off and would only run out of time.
equiv_reference = $(SYNTH_EXE) ref --top ssbm $(foreach lib,$(SLOW_LIBS),--lib $(lib)) -G LANES=$(LANES) \
                    $(2) -o $(1)/in/ssbm_ref.v --findings $(1)/in/findings.txt $(RTL_FILES) > $(1)/reference.log 2>&1 && \
                  { ! grep -H 'can pass the end' $(1)/in/findings.txt; }

# $(call equiv_job,JOB_DIR,CONSTANTS,HINTS,LIBERTY)
equiv_job = sed -e "s|@LIBERTY@|$(call equiv_liberty,$(4))|" -e "s|@CONSTANTS@|$(2)|" -e "s|@HINTS@|$(3)|" \
              -e "s|@THREADS@|$(THREADS)|" tools/equiv_job.yaml > $(1)/job.yaml

# Only exit 0 is a pass: 1 is a difference and 2 no answer
equiv_run = cd $(1) && cd "$$(pwd -P)" && status=0 && \
              { $(EQUIV_EXE) --config job.yaml > run.log 2>&1 || status=$$?; } && \
              { grep -E 'Verdict|diagnosis' run.log | tail -4 || true; } && exit $$status

# Synthesized netlist, guided by the stages that synthesis wrote
$(EQUIV_DIR)/synth/pass: $(EQUIV_DIR)/synth/inputs.stamp
	rm -rf $(EQUIV_DIR)/synth/in $@ && mkdir -p $(EQUIV_DIR)/synth/in
	cp $(SYNTH_NETLIST) $(EQUIV_DIR)/synth/in/ssbm.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/synth/in/stages
	$(call equiv_reference,$(EQUIV_DIR)/synth,)
	$(call equiv_job,$(EQUIV_DIR)/synth,,'in/stages',$(SLOW_LIBS))
	$(call equiv_run,$(EQUIV_DIR)/synth)
	touch $@

# Last netlist of the layout, compared in functional mode with scan_en low.
# The scan outputs are rewired by stitching, so they leave both sides. The
# stages of synthesis guide this proof too: without them it took twenty
# times as long.
$(EQUIV_DIR)/layout/pass: $(EQUIV_DIR)/layout/inputs.stamp
	rm -rf $(EQUIV_DIR)/layout/in $@ && mkdir -p $(EQUIV_DIR)/layout/in
	tclsh scripts/drop_outputs.tcl $(LAYOUT_FINAL_NETLIST) $(EQUIV_DIR)/layout/in/ssbm.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/layout/in/stages
	$(call equiv_reference,$(EQUIV_DIR)/layout,--remove-port scan_out)
	$(call equiv_job,$(EQUIV_DIR)/layout,scan_en: 0,'in/stages',$(SLOW_LIBS) $(SLVT_LIBS))
	$(call equiv_run,$(EQUIV_DIR)/layout)
	touch $@

# ----------------------------------------------------------------------------
# Mutant proofs
# ----------------------------------------------------------------------------

# A survivor of the sign-off mutant check that changes no output is proved
# on the smallest module that holds it, or on the block's own synthesis and
# job where only the block drops it. A wrong variant of each must end in a
# difference (exit 1).
MUTANT_PROOF     = SLOW_LIBS="$(SLOW_LIBS)" THREADS=$(THREADS) tools/mutant_proofs/prove.sh
MUTANT_TOP_PROOF = SLOW_LIBS="$(SLOW_LIBS)" THREADS=$(THREADS) LANES=$(LANES) tools/mutant_proofs/prove_top.sh

mutant_differs = status=0; $(1) || status=$$?; test $$status -eq 1

.PHONY: mutant-proofs
mutant-proofs:
	$(MUTANT_PROOF) isqrt_step report_isqrt clk 'reset: 1' ''
	$(MUTANT_TOP_PROOF) parser_port
	$(call mutant_differs,$(MUTANT_PROOF) isqrt_step_bad report_isqrt clk 'reset: 1' '')
	$(call mutant_differs,$(MUTANT_TOP_PROOF) parser_port_bad)
