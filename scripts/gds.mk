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

# The kit's main and maximal decks on the band of pads, seal ring and core
# ring, whose pad cells the sign-off's DRC reads no cut in. Both grades share
# the GDS, so make signoff runs this once.
RING_DRC ?= build/ring_drc
RING_DRC_GDS ?= $(FINAL)/$(TOP).gds
RING_DRC_BAD := $(RING_DRC)_bad

.PHONY: ring-drc ring-drc-bad

ring-drc:
	@mkdir -p $(RING_DRC)
	set -o pipefail; scripts/ring_drc.py $(RING_DRC_GDS) $(RING_DRC) | tee $(RING_DRC)/summary.txt

ring-drc-bad:
	@mkdir -p $(RING_DRC_BAD)
	tests/cases/ring_bad.py $(RING_DRC_BAD)/ring_bad.gds
	if scripts/ring_drc.py $(RING_DRC_BAD)/ring_bad.gds $(RING_DRC_BAD)/run > $(RING_DRC_BAD)/summary.txt; then \
	  cat $(RING_DRC_BAD)/summary.txt; echo "the ring DRC passed abutting supply pads"; exit 1; fi
	cat $(RING_DRC_BAD)/summary.txt
	@for rule in Cnt.b TV2.b TM2.bR; do \
	  grep -q "^  $$rule: " $(RING_DRC_BAD)/summary.txt || { echo "the ring DRC did not name $$rule"; exit 1; }; \
	done
	@echo "the ring DRC failed on tests/cases/ring_bad.py's pad row with Cnt.b, TV2.b and TM2.bR, as it must"
