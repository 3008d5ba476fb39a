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
		&& patch -s -p1 --fuzz=0 -d $(FORMAL)/remote_entries/$$design < $(REMOTE_ENTRIES)/assertions.patch || exit 1; \
	done
	@patch -s -p1 --fuzz=0 -d $(FORMAL)/remote_entries/bad < $(REMOTE_ENTRIES)/remote_miss.patch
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
# A merged lookup waits only on a live fetch of its own handle (merge). The
# slot arbiter gives channel 0 no change while a fill waits or change_hold is
# high (change). A fill that waits in the stage register gets the slot within
# 50 cycles (fill_wait). A fill that the chase unit holds for a live fetch
# gets it within 51, with at most 3 free slots going to others, also when its
# lookup has hopped and channel 0 carries changes (fill_take). The copy that
# blocks such a fill at every mark fails the search on the free slots, since
# a wait of 52 cycles lies deeper than the search reaches (two steps a cycle).
RULE_PROOFS := remote:prove:remote_lsu_entry slot:induct:slot_replay_first+slot_lsu_first \
	replay:induct:replay_lowest_first merge:induct:merge_keeps_waiting \
	change:induct:change_fill_waits+change_hold_ignored \
	fill_wait:induct:change_fill_waits+fill_wait_hop_past_limit \
	fill_take:induct:fill_take_blocked_by_hop_mark \
	fill_way:induct:fill_way_highest+fill_way_merged_write
# The ECO revision fills a miss that met a stale forwarding entry into the way
# that holds its handle, which the fill way proof's assertions and lemmas rule
# out, so that proof is not run on it. rule-proof-eco-fill proves the ECO
# revision's own fill way rule, against a copy whose merged replays write and
# a copy whose miss records the vacant ways even when a way holds its handle.
# The search on the second copy does not end within its limit, so the target
# fails.
RULE_PROOFS_ECO := $(filter-out fill_way:%,$(RULE_PROOFS))
RULE_PROOFS_ECO_FILL := fill_way_eco:induct:fill_way_merged_write+fill_way_eco_vacant

.PHONY: rule-proof rule-proof-eco rule-proof-eco-fill

# Rules of the RTL that the protocol models do not check: which entries a
# remote lookup takes, who gets the directory slot, the order in which the
# in-flight table reads waiting replays, what a merged lookup waits on, when
# channel 0 is held back, how long a fill waits, and the way that a fill
# writes. Each is proved on a copy with its assertions and the lemmas that the
# induction needs. Each copy that breaks the rule (several are joined by +)
# carries the assertions alone, so that the search must fail on the rule
# itself. rule-proof-eco does the same on the ECO revision's RTL, each copy
# patched by the ECO first.
# $(call rule_proofs,WORK_DIR,RTL_PATCH,NAME,PROOFS)
define rule_proofs
	@rm -rf $(1) && mkdir -p $(1)
	@for proof in $(4); do \
		rule=$${proof%%:*}; bads=$$(echo $${proof##*:} | tr '+' ' '); \
		for design in good $$bads; do \
			dir=$(1)/$$rule/$$design; \
			mkdir -p $$dir && cp -r rtl $(REMOTE_ENTRIES)/top.sv $(REMOTE_ENTRIES)/*.sby $(RTL_RULES)/cells.sv $(RTL_RULES)/induct.sby $$dir/ \
			$(if $(2),&& patch -s -p1 --fuzz=0 -d $$dir < $(2)) \
			&& patch -s -p1 --fuzz=0 -d $$dir < $(RTL_RULES)/$${rule}_assertions.patch || exit 1; \
		done; \
		if [ -f $(RTL_RULES)/$${rule}_lemmas.patch ]; then \
			patch -s -p1 --fuzz=0 -d $(1)/$$rule/good < $(RTL_RULES)/$${rule}_lemmas.patch || exit 1; fi; \
		for bad in $$bads; do \
			patch -s -p1 --fuzz=0 -d $(1)/$$rule/$$bad < $(RTL_RULES)/$$bad.patch || exit 1; \
		done; \
	done
	@for proof in $(4); do \
		rule=$${proof%%:*}; engine=$${proof#*:}; engine=$${engine%%:*}; bads=$$(echo $${proof##*:} | tr '+' ' '); \
		echo "rule_proof: proving the $$rule rule on the $(3) ($$engine.sby)"; \
		(cd $(1)/$$rule/good && timeout 1800 sby -f $$engine.sby > $$engine.log 2>&1); \
		status=$$?; grep 'DONE\|Elapsed clock' $(1)/$$rule/good/$$engine.log; \
		if [ $$status != 0 ] || ! grep -q 'DONE (PASS, rc=0)' $(1)/$$rule/good/$$engine.log; then \
			echo "rule_proof: FAIL, the $$rule proof did not pass on the $(3), status $$status"; exit 1; fi; \
		for bad in $$bads; do \
			echo "rule_proof: searching the copy of the $(3) that breaks the $$rule rule ($$bad.patch)"; \
			(cd $(1)/$$rule/$$bad && timeout 1800 sby -f bmc.sby > bmc.log 2>&1); \
			status=$$?; grep 'DONE\|failed assertion' $(1)/$$rule/$$bad/bmc.log; \
			if [ $$status != 2 ] || ! grep -q 'DONE (FAIL, rc=2)' $(1)/$$rule/$$bad/bmc.log; then \
				echo "rule_proof: FAIL, the search found no counterexample on the $$rule copy $$bad of the $(3), status $$status"; exit 1; fi; \
		done; \
	done
	@echo "rule_proof: PASS on the $(3)"
endef

rule-proof:
	$(call rule_proofs,$(FORMAL)/rtl_rules,,RTL,$(RULE_PROOFS))

rule-proof-eco:
	$(call rule_proofs,$(FORMAL)/rtl_rules_eco,eco/rtl.patch,ECO revision's RTL,$(RULE_PROOFS_ECO))

rule-proof-eco-fill:
	$(call rule_proofs,$(FORMAL)/rtl_rules_eco_fill,eco/rtl.patch,ECO revision's RTL,$(RULE_PROOFS_ECO_FILL))
