# Proofs on the RTL, outside integration

FORMAL := build/formal
REMOTE_ENTRIES := tests/formal/remote_entries

.PHONY: entry-proof

# Entries 46 and 47 take remote lookups alone, which never miss, so they never fetch or
# merge. Mutants 1 and 107 of the second draw act only on such states. The same properties
# must fail on a copy in which a remote lookup may miss.
entry-proof:
	@rm -rf $(FORMAL)/remote_entries && mkdir -p $(FORMAL)/remote_entries
	@for design in good bad; do \
		mkdir -p $(FORMAL)/remote_entries/$$design && cp -r rtl $(REMOTE_ENTRIES)/*.sv $(REMOTE_ENTRIES)/*.sby $(FORMAL)/remote_entries/$$design/ \
		&& patch -s -p1 -d $(FORMAL)/remote_entries/$$design < $(REMOTE_ENTRIES)/assertions.patch || exit 1; \
	done
	@patch -s -p1 -d $(FORMAL)/remote_entries/bad < $(REMOTE_ENTRIES)/remote_miss.patch
	@echo "entry_proof: proving the remote entries on the RTL"
	@cd $(FORMAL)/remote_entries/good && timeout 1800 sby -f prove.sby > prove.log 2>&1; \
		status=$$?; grep 'DONE' prove.log; \
		if [ $$status != 0 ] || ! grep -q 'DONE (PASS, rc=0)' prove.log; then \
			echo "entry_proof: FAIL, the proof did not pass, status $$status"; exit 1; fi
	@echo "entry_proof: searching the copy where a remote lookup may miss"
	@cd $(FORMAL)/remote_entries/bad && timeout 1800 sby -f bmc.sby > bmc.log 2>&1; \
		status=$$?; grep 'DONE\|failed assertion' bmc.log; \
		if [ $$status != 2 ] || ! grep -q 'DONE (FAIL, rc=2)' bmc.log; then \
			echo "entry_proof: FAIL, the search found no counterexample on the bad copy, status $$status"; exit 1; fi
	@echo "entry_proof: PASS"

RTL_RULES := tests/formal/rtl_rules
RULE_PROOFS := remote:prove:remote_lsu_entry slot:induct:slot_lsu_first fill_way:induct:fill_way_highest \
	replay:induct:replay_lowest_first

.PHONY: rule-proof

# Four rules of the RTL that the protocol models do not check: which entries a
# remote lookup takes, who gets the directory slot, the way that a fill
# writes, and the order in which the in-flight table reads waiting replays. Each is proved on a copy with its assertions and the lemmas that the
# induction needs. The copy that breaks the rule carries the assertions alone,
# so that the search must fail on the rule itself.
rule-proof:
	@rm -rf $(FORMAL)/rtl_rules && mkdir -p $(FORMAL)/rtl_rules
	@for proof in $(RULE_PROOFS); do \
		rule=$${proof%%:*}; bad=$${proof##*:}; \
		for design in good bad; do \
			dir=$(FORMAL)/rtl_rules/$$rule/$$design; \
			mkdir -p $$dir && cp -r rtl $(REMOTE_ENTRIES)/top.sv $(REMOTE_ENTRIES)/*.sby $(RTL_RULES)/cells.sv $(RTL_RULES)/induct.sby $$dir/ \
			&& patch -s -p1 -d $$dir < $(RTL_RULES)/$${rule}_assertions.patch || exit 1; \
		done; \
		if [ -f $(RTL_RULES)/$${rule}_lemmas.patch ]; then \
			patch -s -p1 -d $(FORMAL)/rtl_rules/$$rule/good < $(RTL_RULES)/$${rule}_lemmas.patch || exit 1; fi; \
		patch -s -p1 -d $(FORMAL)/rtl_rules/$$rule/bad < $(RTL_RULES)/$$bad.patch || exit 1; \
	done
	@for proof in $(RULE_PROOFS); do \
		rule=$${proof%%:*}; engine=$${proof#*:}; engine=$${engine%%:*}; bad=$${proof##*:}; \
		echo "rule_proof: proving the $$rule rule on the RTL ($$engine.sby)"; \
		(cd $(FORMAL)/rtl_rules/$$rule/good && timeout 1800 sby -f $$engine.sby > $$engine.log 2>&1); \
		status=$$?; grep 'DONE\|Elapsed clock' $(FORMAL)/rtl_rules/$$rule/good/$$engine.log; \
		if [ $$status != 0 ] || ! grep -q 'DONE (PASS, rc=0)' $(FORMAL)/rtl_rules/$$rule/good/$$engine.log; then \
			echo "rule_proof: FAIL, the $$rule proof did not pass, status $$status"; exit 1; fi; \
		echo "rule_proof: searching the copy that breaks the $$rule rule ($$bad.patch)"; \
		(cd $(FORMAL)/rtl_rules/$$rule/bad && timeout 1800 sby -f bmc.sby > bmc.log 2>&1); \
		status=$$?; grep 'DONE\|failed assertion' $(FORMAL)/rtl_rules/$$rule/bad/bmc.log; \
		if [ $$status != 2 ] || ! grep -q 'DONE (FAIL, rc=2)' $(FORMAL)/rtl_rules/$$rule/bad/bmc.log; then \
			echo "rule_proof: FAIL, the search found no counterexample on the $$rule copy, status $$status"; exit 1; fi; \
	done
	@echo "rule_proof: PASS"
