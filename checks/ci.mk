# CONTINUOUS INTEGRATION
# Each step logs to build/ci, and the closing line counts the steps that passed and failed.
CI_STEPS = ci-signoff ci-rev12 ci-grade ci-4k ci-mend ci-flow check-floorplan check-floorplan-selftest check-spare-gate \
           check-spare-gate-selftest \
           ci-early
CI_LOG = build/ci

.PHONY: ci ci-signoff ci-rev12 ci-grade ci-mend ci-early

ci:
	@mkdir -p $(CI_LOG); passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step > $(CI_LOG)/$$step.log 2>&1; then \
	    echo "PASS $$step"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$step"; failed=$$((failed + 1)); \
	  fi; \
	  tail -n 25 $(CI_LOG)/$$step.log | sed 's/^/    /'; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-signoff:
	signoff run signoff/mbaff_context.toml --only lock,design,bench,coverage,mutants

# The patched copy of metal revision 1.2 runs its design and bench checks, as the RTL does above.
ci-rev12: rev12-source
	signoff run signoff/mbaff_context_rev12.toml --only design,bench

# The mended copies of metal revisions 1.3 and 2.1 run their design and bench checks, with the configurations of
# the four changed layouts read. Their layouts are left to make signoff.
ci-mend: rev13-source rev21-source
	for config in rev13 premium_rev13 150mhz_rev13 4k_rev21; do \
	  signoff validate signoff/mbaff_context_$$config.toml || exit 1; \
	done
	signoff run signoff/mbaff_context_rev13.toml --only design,bench
	signoff run signoff/mbaff_context_4k_rev21.toml --only lock,design,bench

# The 150 MHz grade is laid out from the base's routed pins, which CI does not build, so only its configuration and
# locked limits are checked here.
ci-grade:
	signoff validate signoff/mbaff_context_150mhz.toml
	signoff run signoff/mbaff_context_150mhz.toml --only lock

ci-early: $(PLACED_DEF)
	signoff run signoff/mbaff_context.toml --early $(PLACED_DEF)
