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
