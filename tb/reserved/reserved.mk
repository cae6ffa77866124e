# ==========================================================================
# reserved.mk  Reserved-form bench on the tree and its table
# ==========================================================================

RESERVED       = build/reserved
RESERVED_TABLE = doc/reserved_forms.rst

.PHONY: reserved-forms test-reserved-forms

# --------------------------------------------------------------------------
# Bench run and table
# --------------------------------------------------------------------------

# The table is rewritten only when its text changes.
reserved-forms:
	python3 tb/reserved/reserved_forms.py run . $(RESERVED)/tree
	python3 tb/reserved/reserved_forms.py table $(RESERVED)/tree/results.csv $(RESERVED_TABLE)

# --------------------------------------------------------------------------
# Fault cases
# --------------------------------------------------------------------------

# The bench must fail on a copy of the tree's sources with the RTL or the
# model damaged in one form, and with no micro-op leaving the block.
test-reserved-forms:
	tests/cases/reserved_faults.sh .
