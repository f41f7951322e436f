PNR = laypnr -exit -no_init -threads $(THREADS)
# the router's own per-net layer command, sourced by the flow as a hook
PNR_HOOKS = HOOK_CLOCK_LAYERS=tools/clock_layers.tcl
HOOK_FILES = tools/clock_layers.tcl
SIM = poppy

SYNTH_RTL := $(or $(RTL),$(wildcard rtl/*.sv))
SYNTH_SDC := constraints/$(DESIGN)_func.sdc
PDK_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACRO_SIZES := 512x32 256x32 512x64 64x64
SLOW_LIBS := $(PDK_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach size,$(MACRO_SIZES),$(PDK_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)

.PHONY: eqcheck tools-force

# synthesis, again whenever LANES or the file list changes
$(OUT)/synth/settings.txt: tools-force
	@mkdir -p $(@D)
	@echo "LANES=$(LANES) RTL=$(SYNTH_RTL)" | cmp -s - $@ || echo "LANES=$(LANES) RTL=$(SYNTH_RTL)" > $@

# the SRAMs' A_DLY pins have no timing arcs in their Liberty, which is harmless since they are tied high
$(OUT)/synth/$(DESIGN).v: tools/synth.tcl $(SYNTH_SDC) constraints/$(DESIGN)_common.sdc $(SYNTH_RTL) $(OUT)/synth/settings.txt
	rm -rf $(OUT)/synth/stages
	gatesyn --no-guess --allow GUESS-223 tools/synth.tcl $(OUT)/synth $(LANES) $(THREADS) $(SYNTH_SDC) $(SYNTH_RTL) \
		> $(OUT)/synth/synth.log 2>&1 || { tail -20 $(OUT)/synth/synth.log; exit 1; }
	@grep -h "FLOW-040" $(OUT)/synth/synth.log || true
	@cat $(OUT)/synth/cell_counts.txt

# equivalence against the RTL
EQ_NETLIST ?= $(OUT)/synth/$(DESIGN).v
EQ_DIR := $(OUT)/eqcheck
comma := ,
empty :=
space := $(empty) $(empty)
EQ_LIBS := $(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIBS),'$(lib)'))
EQ_JOB = sed -e "s|@TOP@|$(DESIGN)|g" -e "s|@LIBERTY@|$(EQ_LIBS)|" -e "s|@THREADS@|$(THREADS)|"

# the reference has no scan_out, so each netlist copy keeps it only as an unread wire
EQ_DROP_SCAN_OUT = perl -0pe 's/(module\s+$(DESIGN)\s*\([^;]*?)(?:,\s*scan_out\b|\bscan_out\s*,)/$$1/s; \
	s/^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;/$$1wire$$2 scan_out;/m'

# a layout netlist that fails is compared with the synthesized one register by register, which
# names the differing registers in seconds where the search against the RTL only runs out of time
eqcheck: $(EQ_NETLIST) $(OUT)/synth/$(DESIGN).v
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in $(EQ_DIR)/netlists/in
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) -G LANES=$(LANES) --ignore-assertions --remove-port scan_out \
		--findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/reference.v $(SYNTH_RTL) > $(EQ_DIR)/reference.log 2>&1 \
		|| { tail -20 $(EQ_DIR)/reference.log; exit 1; }
	$(EQ_DROP_SCAN_OUT) $(EQ_NETLIST) > $(EQ_DIR)/in/netlist.v
	$(EQ_DROP_SCAN_OUT) $(OUT)/synth/$(DESIGN).v > $(EQ_DIR)/netlists/in/synthesized.v
	cp -r $(OUT)/synth/stages $(EQ_DIR)/in/stages
	$(EQ_JOB) tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	$(EQ_JOB) tools/eqcheck_netlists.yaml > $(EQ_DIR)/netlists/job.yaml
	cd "$$(realpath $(EQ_DIR))" && { eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
		grep -h "Verdict" eqcheck.out || tail -20 eqcheck.out; \
		if [ $$status -ne 0 ] && ! cmp -s in/netlist.v netlists/in/synthesized.v; then \
			echo "against the synthesized netlist:"; cp in/netlist.v netlists/in/netlist.v; \
			cd netlists && eqcheck --config job.yaml > eqcheck.out 2>&1; \
			grep -h "points that differ\|suspect\|Verdict" eqcheck.out || tail -20 eqcheck.out; fi; \
		exit $$status; }

.PHONY: equivalence
equivalence: eqcheck
