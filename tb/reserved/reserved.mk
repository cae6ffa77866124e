# ==========================================================================
# reserved.mk  Reserved-form bench on both releases and its table
# ==========================================================================

RESERVED       = build/reserved
RESERVED_TABLE = doc/reserved_forms.rst

.PHONY: reserved-forms test-reserved-forms

# --------------------------------------------------------------------------
# Bench runs and table
# --------------------------------------------------------------------------

# Release 1.0 is rtl/ and model/, release 1.1 is ECO 1's patched copy. The
# table is rewritten only when its text changes, because every doc/ file is
# an input of the patched copy.
reserved-forms: build/eco1/src/applied
	python3 tb/reserved/reserved_forms.py run . $(RESERVED)/1.0
	python3 tb/reserved/reserved_forms.py run build/eco1/src $(RESERVED)/1.1
	python3 tb/reserved/reserved_forms.py table $(RESERVED)/1.0/results.csv $(RESERVED)/1.1/results.csv \
	  $(RESERVED_TABLE)

# --------------------------------------------------------------------------
# Fault cases
# --------------------------------------------------------------------------

# The bench must fail on release 1.1's copy with the RTL or the model
# damaged in one form, and with no micro-op leaving the block.
test-reserved-forms: build/eco1/src/applied
	tests/cases/reserved_faults.sh build/eco1/src
