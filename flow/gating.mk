# Clock gating equivalence

# Each unit whose registers gain clock gates is proved equal to its revision 3 version at GATING_EQUIV_BASE, at every
# output in every reachable state. The reference sources are taken from git as ref_*.sv, so no copy is kept. Each
# unit has a folder tests/gating_equiv/UNIT with UNIT_equiv.sby and its miter, and the gate cell is modelled from its
# Liberty function (tests/gating_equiv/sg13g2_slgcp_1.sv). Where a unit's function was mended after revision 3, its
# folder holds ref_mend.patch, the same mend written into the revision 3 source, and the proof compares against that.
# GATING_PATCH applies a patch to the current copy first, for
# a deliberate fault that must make the proof fail.
GATING_EQUIV := $(BUILD)/gating_equiv
GATING_EQUIV_BASE := 1f4d9be
GATING_EQUIV_UNITS ?= $(sort $(notdir $(patsubst %/,%,$(dir $(wildcard tests/gating_equiv/*/*_equiv.sby)))))
GATING_EQUIV_CORES ?= 1
GATING_PATCH ?=

.PHONY: check-gating-equiv

check-gating-equiv: $(addprefix check-gating-equiv-,$(GATING_EQUIV_UNITS))
	@test -n "$(GATING_EQUIV_UNITS)" || { echo "gating equivalence: FAIL (no unit under tests/gating_equiv)"; exit 1; }
	@echo "gating equivalence: PASS ($(words $(GATING_EQUIV_UNITS)) units: $(GATING_EQUIV_UNITS))"

check-gating-equiv-%:
	@test -f tests/gating_equiv/$*/$*_equiv.sby || { echo "gating equivalence: FAIL (no tests/gating_equiv/$*/$*_equiv.sby)"; exit 1; }
	@rm -rf $(GATING_EQUIV)/$*
	@mkdir -p $(GATING_EQUIV)/$*
	@echo "gating equivalence: $*$(if $(GATING_PATCH), with $(GATING_PATCH)) against $(GATING_EQUIV_BASE)"
	for file in $$(git ls-tree --name-only $(GATING_EQUIV_BASE) rtl/); do \
	  git show $(GATING_EQUIV_BASE):$$file > $(GATING_EQUIV)/$*/ref_$$(basename $$file); done
	cp rtl/*.sv tests/gating_equiv/sg13g2_slgcp_1.sv tests/gating_equiv/$*/* $(GATING_EQUIV)/$*/
	if [ -f tests/gating_equiv/$*/ref_mend.patch ]; then \
	  patch --no-backup-if-mismatch -d $(GATING_EQUIV)/$* -p0 < tests/gating_equiv/$*/ref_mend.patch; fi
	ln -s $$(tclsh <<< 'source flow/common/kit.tcl; puts $$cell_lib(slow)') $(GATING_EQUIV)/$*/kit_cells.lib
	$(if $(GATING_PATCH),patch --no-backup-if-mismatch -d $(GATING_EQUIV)/$* -p1 < $(GATING_PATCH))
	cd $(GATING_EQUIV)/$* && sby -f --link -j $(GATING_EQUIV_CORES) $*_equiv.sby
	@grep -q "^PASS" $(GATING_EQUIV)/$*/$*_equiv/status || { echo "gating equivalence: $*: FAIL (no proof)"; exit 1; }
	@echo "gating equivalence: $*: PASS (every output equal in every reachable state)"

# Early copies with an inverted reset value
# Each patch in tests/cases/gating_*_early_reset.patch inverts one early enable copy's reset value, and the unit's
# proof must then fail, on its RTL assertion and on the outputs.
GATING_FAULTS := $(sort $(wildcard tests/cases/gating_*_early_reset.patch))

.PHONY: check-gating-faults

check-gating-faults:
	@mkdir -p $(BUILD)
	@test -n "$(GATING_FAULTS)" || { echo "gating faults: FAIL (no tests/cases/gating_*_early_reset.patch)"; exit 1; }
	@for patch in $(GATING_FAULTS); do \
	  unit=cbg_$$(basename $$patch _early_reset.patch | sed 's/^gating_//'); \
	  echo "gating faults: $$unit with $$patch"; \
	  if $(MAKE) --no-print-directory check-gating-equiv-$$unit GATING_PATCH=$$patch GATING_EQUIV=$(BUILD)/gating_faults \
	       > $(BUILD)/gating_faults_$$unit.log 2>&1; then \
	    echo "gating faults: FAIL ($$unit proved equal with $$patch, see $(BUILD)/gating_faults_$$unit.log)"; exit 1; fi; \
	  grep -q "DONE (FAIL" $(BUILD)/gating_faults_$$unit.log \
	    || { echo "gating faults: FAIL ($$unit stopped without a failed proof, see $(BUILD)/gating_faults_$$unit.log)"; exit 1; }; \
	  echo "gating faults: $$unit caught"; \
	done
	@echo "gating faults: PASS ($(words $(GATING_FAULTS)) faults caught)"
