# layer by layer comparison of a GDS with a reference, which passes a change
# in Metal1 to Metal5 and Via1 to Via4 alone
TOP ?= maladeta
FINAL ?= build/flow/final
SCRIPTS_OUT ?= build/scripts
GDS_REFERENCE ?= $(FINAL)/$(TOP).gds
GDS_NEW ?= $(FINAL)/$(TOP).gds
GDS_BAD := $(SCRIPTS_OUT)/gds_bad

.PHONY: gds-compare gds-compare-bad

gds-compare:
	@mkdir -p $(SCRIPTS_OUT)
	set -o pipefail; scripts/gds_compare.py $(GDS_REFERENCE) $(GDS_NEW) | tee $(SCRIPTS_OUT)/gds_compare.log

# The copies are written on every run and the reference is no prerequisite,
# because a missing final GDS would otherwise start the layout.
gds-compare-bad:
	@mkdir -p $(GDS_BAD)
	tests/cases/gds_bad.py $(GDS_REFERENCE) $(GDS_BAD)
	@for copy in moved removed; do \
	  if scripts/gds_compare.py $(GDS_REFERENCE) $(GDS_BAD)/$$copy.gds > $(GDS_BAD)/$$copy.log; then \
	    cat $(GDS_BAD)/$$copy.log; echo "the GDS comparison passed $(GDS_BAD)/$$copy.gds"; exit 1; fi; \
	  cat $(GDS_BAD)/$$copy.log; \
	  if ! grep -Eq '^FAIL gds layers: masks .* differ, .*\b(Activ|GatPoly)\b.* outside ' $(GDS_BAD)/$$copy.log; then \
	    echo "the GDS comparison of $$copy.gds named neither Activ nor GatPoly"; exit 1; fi; \
	done
	@echo "the GDS comparison failed on both bad copies and named their base layers, as it must"
