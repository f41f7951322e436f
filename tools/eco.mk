# the ECO's changed registers: the patched RTL's netlist against release 1.1's, register by register;
# one sweep of the comparison lists every differing point, and must leave none undecided
ECO_COMPARE := $(ECO_OUT)/compare

$(ECO_OUT)/changed_registers.txt: $(OUT)/synth/$(DESIGN).v $(ECO_OUT)/synth/$(DESIGN).v tools/eqcheck_netlists.yaml
	rm -rf $(ECO_COMPARE)
	mkdir -p $(ECO_COMPARE)/in
	$(EQ_DROP_SCAN_OUT) $(OUT)/synth/$(DESIGN).v > $(ECO_COMPARE)/in/synthesized.v
	$(EQ_DROP_SCAN_OUT) $(ECO_OUT)/synth/$(DESIGN).v > $(ECO_COMPARE)/in/netlist.v
	$(EQ_JOB) tools/eqcheck_netlists.yaml > $(ECO_COMPARE)/job.yaml
	echo "search: points" >> $(ECO_COMPARE)/job.yaml
	cd "$$(realpath $(ECO_COMPARE))" && { eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
		grep -h "Verdict" eqcheck.out; \
		test $$status -eq 2 || { echo "eco: the netlist comparison ended with exit $$status, not with a sweep of differing points"; exit 1; }; }
	python3 -c 'import json, re, sys; report = json.load(open(sys.argv[1])); reason = report["reasons"][0]; \
		counts = re.search(r"(\d+) compare points seem to differ and 0 are not decided", reason["detail"]); \
		assert counts, "the sweep left points undecided or gave no count: " + reason["detail"]; \
		found = [re.fullmatch(r"differs (.*):data", item) for item in reason["objects"]]; \
		assert all(found), "a differing point other than a register data input"; \
		assert len(found) == int(counts.group(1)), "the sweep lists fewer points than it counts"; \
		print("\n".join(match.group(1) for match in found))' $(ECO_COMPARE)/report.json > $@
	@echo "eco: $$(wc -l < $@) changed registers"
