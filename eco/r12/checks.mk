# ==========================================================================
# checks.mk  Spare-cell check, its fault cases and the spare list
# ==========================================================================

R12_DB        ?= build/r12/final.odb
SPARE_CHECKS   = build/checks-spares
SPARE_LIST    ?= $(SPARE_CHECKS)/spare_list.txt

.PHONY: check-spares test-check-spares spare-list

# --------------------------------------------------------------------------
# Spare clusters
# --------------------------------------------------------------------------

check-spares: $(R12_DB)
	@mkdir -p $(SPARE_CHECKS)
	SPARE_DB=$(R12_DB) \
	  $(OPENROAD) -threads 2 -no_init -no_splash -exit scripts/check_spares.tcl \
	  > $(SPARE_CHECKS)/check_spares.log 2>&1; \
	  status=$$?; cat $(SPARE_CHECKS)/check_spares.log; exit $$status

# The check must pass the database and fail each damaged copy of it.
test-check-spares: $(R12_DB)
	SPARE_WORK=$(SPARE_CHECKS)/faults OPENROAD=$(OPENROAD) \
	  tests/cases/spares_faults.sh $(R12_DB)

# --------------------------------------------------------------------------
# Hand-off spare list
# --------------------------------------------------------------------------

spare-list: $(R12_DB)
	SPARE_DB=$(R12_DB) SPARE_LIST=$(SPARE_LIST) \
	  $(OPENROAD) -threads 2 -no_init -no_splash -exit scripts/spare_list.tcl
