# Spare cell pool checks

SPARE_CHECK_PLAN := flow/spare_plan.tsv
SPARE_CHECK_SETTINGS := flow/settings/spares.tcl
SPARE_CHECK_SCAN := flow/settings/scan.tcl
SPARE_CHECK_CASES := tests/cases/spares
SPARE_CHECK_LEFS = $(addprefix --lef ,$(KIT_LEFS))
SPARE_CHECK_TESTS = $(OWNCHECK)/spares/tests
SPARE_CHECK_ECO_DEF = $(ECO_ROUTE)/10_eco.def

# $(call spare_check,DEF,REVISION,OUTPUT,PLAN,SETTINGS,SCAN_SETTINGS)
spare_check = python3 scripts/check_spares.py --def $(1) --revision $(2) --plan $(4) \
	--settings $(5) --scan-settings $(6) $(SPARE_CHECK_LEFS) $(if $(3),--log $(3))

.PHONY: spare-check eco-spare-check spare-check-tests

# Check the count, place and pins of every spare in the final layout, each one free
spare-check:
	@rm -rf $(OWNCHECK)/spares && mkdir -p $(OWNCHECK)/spares
	@$(call spare_check,$(basename $(FINAL_DB)).def,base,$(OWNCHECK)/spares/spare_check.log,$(SPARE_CHECK_PLAN),$(SPARE_CHECK_SETTINGS),$(SPARE_CHECK_SCAN))

# Check the ECO revision the same way, counting the spares that it took as used
eco-spare-check:
	@rm -rf $(ECO_CHECK)/spares && mkdir -p $(ECO_CHECK)/spares
	@$(call spare_check,$(SPARE_CHECK_ECO_DEF),eco,$(ECO_CHECK)/spares/spare_check.log,$(SPARE_CHECK_PLAN),$(SPARE_CHECK_SETTINGS),$(SPARE_CHECK_SCAN))

# Run the check on the small layouts of tests/cases/spares. Each case must end on the last
# line that cases.txt gives it, so a bad layout that fails for another reason fails here.
spare-check-tests:
	@rm -rf $(SPARE_CHECK_TESTS) && mkdir -p $(SPARE_CHECK_TESTS)
	@test -s $(SPARE_CHECK_CASES)/cases.txt || { echo "spare_check_tests: FAIL, no $(SPARE_CHECK_CASES)/cases.txt"; exit 1; }
	@passed=0; failed=0; good=0; \
	while read -r name layout plan revision expected; do \
		case "$$name" in ''|'#'*) continue;; esac; \
		log=$(SPARE_CHECK_TESTS)/$$name.log; \
		$(call spare_check,$(SPARE_CHECK_CASES)/$$layout,$$revision,,$(SPARE_CHECK_CASES)/$$plan,$(SPARE_CHECK_CASES)/spares.tcl,$(SPARE_CHECK_CASES)/scan.tcl) \
			< /dev/null > $$log 2>&1; \
		status=$$?; \
		last=$$(tail -n 1 $$log); \
		want=1; \
		if [ "$$expected" = PASS ]; then want=0; fi; \
		if [ $$status = $$want ] && [ "$$last" = "spare_check: $$expected" ]; then \
			passed=$$((passed + 1)); \
			if [ $$want = 0 ]; then good=$$((good + 1)); fi; \
			echo "spare_check_tests: $$name ($$layout, $$revision) passed: $$expected"; \
		else \
			failed=$$((failed + 1)); \
			echo "spare_check_tests: $$name ($$layout, $$revision) FAILED, status $$status, last line '$$last', expected '$$expected', see $$log"; \
		fi; \
	done < $(SPARE_CHECK_CASES)/cases.txt; \
	if [ $$failed != 0 ] || [ $$good = 0 ] || [ $$passed = $$good ]; then \
		echo "spare_check_tests: FAIL, $$failed of $$((passed + failed)) cases"; exit 1; \
	fi; \
	echo "spare_check_tests: PASS, $$passed cases"
