# Committed hand-off views

# Small views of each revision, committed under views/ and compared with the built ones
# by sign-off. The GDS, netlist and parasitics stay built only.
VIEWS := views
VIEW_FILES := odc.lef odc_pins.txt odc_func.sdc odc_shift.sdc $(foreach corner,$(HANDOFF_CORNERS),odc_$(corner).lib)
VIEWS_BASE_ROUTE := $(ROUTE)
VIEWS_ECO_ROUTE := $(ECO_ROUTE)
view_revisions := base:$(VIEWS_BASE_ROUTE) eco:$(VIEWS_ECO_ROUTE)
built_views := $(foreach folder,$(VIEWS_BASE_ROUTE) $(VIEWS_ECO_ROUTE),$(addprefix $(folder)/handoff/,$(VIEW_FILES)))

# Keep the stamp and slow parasitics of a layout folder other than the flow's, so that the
# next run does not build its views again.
.SECONDARY: $(foreach folder,$(VIEWS_BASE_ROUTE) $(VIEWS_ECO_ROUTE),$(folder)/stamps/handoff.sha $(folder)/handoff/odc_slow.spef)

.PHONY: views

# Make runs this recipe only once every view of both revisions is built, so a view that
# failed leaves all committed copies as they were.
views: $(built_views)
	@set -e; for revision in $(view_revisions); do \
		name=$${revision%%:*}; folder=$${revision#*:}; \
		mkdir -p $(VIEWS)/$$name; \
		for view in $(VIEW_FILES); do \
			if cmp -s $$folder/handoff/$$view $(VIEWS)/$$name/$$view; then \
				echo "views: $(VIEWS)/$$name/$$view unchanged"; \
			else \
				cp $$folder/handoff/$$view $(VIEWS)/$$name/$$view; \
				echo "views: $(VIEWS)/$$name/$$view copied from $$folder/handoff"; \
			fi; \
		done; \
	done
