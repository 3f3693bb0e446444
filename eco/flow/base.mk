# Base of release 1.2

# Release 1.2 changes the metal of the release 1.1 chip, so its base (the ECO'd chip's final database, the
# partition's final database and the ECO'd chip's GDS) must be the same on every machine. No database is committed.
# runs/base-1.2.json carries the base as a digest, and check-base compares a digest of this build with it, the tool
# and kit versions first, and fails on any difference (scripts/base_digest.py).
#
# A chip database written by tests/cases/base_moved_cell.py, which moves one cell by a site, must fail and name
# that cell:
#   openroad -python -no_splash -exit tests/cases/base_moved_cell.py build/cbg_chip_eco/6_final.odb build/base_case/6_final.odb
#   make check-base BASE_CHIP_DATABASE=build/base_case/6_final.odb BASE_DIGEST=build/base_case/base_digest.json \
#     BASE_DIGEST_REFERENCE=build/base_digest.json
BASE_CHIP_DATABASE ?= $(ECO)/6_final.odb
BASE_PARTITION_DATABASE ?= $(PART)/final.odb
BASE_GDS ?= $(ECO)/6_final.gds
BASE_DIGEST ?= $(BUILD)/base_digest.json
BASE_DIGEST_REFERENCE ?= runs/base-1.2.json

# The name tables are not committed, so a difference from the committed digest is named only where its tables are
# given, the digest path that they stand beside
BASE_DIGEST_REFERENCE_TABLES ?= $(BASE_DIGEST_REFERENCE)
BASE_DIGEST_JOBS ?= 4

BASE_INPUTS = $(BASE_CHIP_DATABASE) $(BASE_PARTITION_DATABASE) $(BASE_GDS)

# Write the digest again when an input, a path or a tool version changes
$(BASE_DIGEST:.json=.stamp): $(BASE_INPUTS) FORCE
	@$(STAMP) $@ $(BASE_INPUTS) scripts/base_digest.py \
	  --value "$(BASE_INPUTS)" --value "$$($(OPENROAD) -version) $$($(YOSYS) -V) $$(klayout -v)"

$(BASE_DIGEST): $(BASE_DIGEST:.json=.stamp)
	$(PYTHON) scripts/base_digest.py write --chip $(BASE_CHIP_DATABASE) --partition $(BASE_PARTITION_DATABASE) \
	  --gds $(BASE_GDS) --out $@ --jobs $(BASE_DIGEST_JOBS) --openroad $(OPENROAD) --yosys $(YOSYS)

.PHONY: base-digest check-base
base-digest: $(BASE_DIGEST)

check-base: $(BASE_DIGEST)
	$(PYTHON) scripts/base_digest.py compare $(BASE_DIGEST_REFERENCE) $(BASE_DIGEST) \
	  --reference-tables $(BASE_DIGEST_REFERENCE_TABLES)
