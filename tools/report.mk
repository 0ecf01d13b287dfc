# ==============================================================================
# report.mk : layout check scripts with their own report lines
# ==============================================================================

# $(call layout_report,script,log,prefix)
# A check script whose own lines, with that prefix, are shown pass or fail
define layout_report
	$(LAYPNR) -exit $(1) > $(2) 2>&1; status=$$?; grep -E "^$(3)|$(LAYOUT_FAULTS)|Error" $(2) | head -40; \
	  [ $$status -eq 0 ] && ! grep -qE "$(LAYOUT_FAULTS)" $(2)
endef
