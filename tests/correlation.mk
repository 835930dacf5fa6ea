# Timer correlation against sign-off, with results in CORRELATION_COMPARE_OUT

# The variables are expanded in the recipes only, since the timer
# correlation's own are set further down the Makefile.
CORRELATION_SIGNOFF ?= build/signoff/$(notdir $(BUILD))
CORRELATION_TABLES ?= $(foreach setup,$(CORRELATION_SETUPS),\
  $(CORRELATION_OUT)/$(word 1,$(subst :, ,$(setup)))-$(word 2,$(subst :, ,$(setup))).txt)
CORRELATION_COMPARE_OUT ?= $(CORRELATION_BUILD)/correlation_compare
CORRELATION_SELFTEST_TABLE ?= $(firstword $(CORRELATION_TABLES))

.PHONY: timer-correlation-compare check-correlation-compare-selftest

# Comparison: paths list, tables, log
define correlation_compare
python3 scripts/correlation_compare.py $(1) $(CORRELATION_SIGNOFF)/timing $(2) > $(3) 2>&1
endef

timer-correlation-compare: scripts/correlation_compare.py
	@mkdir -p $(CORRELATION_COMPARE_OUT)
	@$(call correlation_compare,$(CORRELATION_PATHS),$(CORRELATION_TABLES),$(CORRELATION_COMPARE_OUT)/compare.txt); \
	  status=$$?; cat $(CORRELATION_COMPARE_OUT)/compare.txt; exit $$status

# The self-test first runs on the inputs as they are, which must pass, and
# then on a table with a broken row, a list with a path that the tables lack
# and a list whose hold-timed read path has lost its twin's sign-off row.
check-correlation-compare-selftest: scripts/correlation_compare.py
	@mkdir -p $(CORRELATION_COMPARE_OUT)/selftest
	@$(call correlation_compare,$(CORRELATION_PATHS),$(CORRELATION_TABLES),$(CORRELATION_COMPARE_OUT)/selftest/base.log) || \
	  { cat $(CORRELATION_COMPARE_OUT)/selftest/base.log; \
	    echo "FAIL selftest timer-correlation-compare: the inputs do not pass as they are"; exit 1; }
	@sed -f tests/cases/correlation_compare_row.sed $(CORRELATION_SELFTEST_TABLE) \
	  > $(CORRELATION_COMPARE_OUT)/selftest/$(notdir $(CORRELATION_SELFTEST_TABLE))
	@{ $(call correlation_compare,$(CORRELATION_PATHS),$(CORRELATION_COMPARE_OUT)/selftest/$(notdir $(CORRELATION_SELFTEST_TABLE)) \
	    $(filter-out $(CORRELATION_SELFTEST_TABLE),$(CORRELATION_TABLES)),$(CORRELATION_COMPARE_OUT)/selftest/row.log); }; \
	  sh tests/expect_failure.sh timer-correlation-compare 'unparsed row in .* C2 +min +INF' $$? $(CORRELATION_COMPARE_OUT)/selftest/row.log
	@for case in extra_path unpaired; do \
	  sed -f tests/cases/correlation_compare_$$case.sed $(CORRELATION_PATHS) > $(CORRELATION_COMPARE_OUT)/selftest/$$case.txt; \
	done
	@{ $(call correlation_compare,$(CORRELATION_COMPARE_OUT)/selftest/extra_path.txt,$(CORRELATION_TABLES),$(CORRELATION_COMPARE_OUT)/selftest/extra_path.log); }; \
	  sh tests/expect_failure.sh timer-correlation-compare 'path L4 is missing from' $$? $(CORRELATION_COMPARE_OUT)/selftest/extra_path.log
	@{ $(call correlation_compare,$(CORRELATION_COMPARE_OUT)/selftest/unpaired.txt,$(CORRELATION_TABLES),$(CORRELATION_COMPARE_OUT)/selftest/unpaired.log); }; \
	  sh tests/expect_failure.sh timer-correlation-compare 'R2 \(min from .*\) has no sign-off row' $$? $(CORRELATION_COMPARE_OUT)/selftest/unpaired.log
