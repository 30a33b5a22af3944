# BASE LAYERS
# A metal-only change must leave every level's base layers as recorded in base/LEVEL.digest. The targets
# read the final DEF that the layout left and run no layout stage themselves.
TOOL_VERSIONS ?= tools/versions.sh
BASE_DEF_tile ?= build/tile/final/cre_tile.def
BASE_DEF_engine ?= build/engine/final/cre_engine.def
BASE_RECORD = base/$(1).digest

define base_level
.PHONY: base-digest-$(1) base-record-$(1)
base-digest-$(1):
	$$(PYTHON) scripts/base_digest.py check --def $$(BASE_DEF_$(1)) --record $$(call BASE_RECORD,$(1)) \
		--versions $$(TOOL_VERSIONS)

base-record-$(1):
	$$(PYTHON) scripts/base_digest.py record --def $$(BASE_DEF_$(1)) --record $$(call BASE_RECORD,$(1)) \
		--versions $$(TOOL_VERSIONS)
endef

$(eval $(call base_level,tile))
$(eval $(call base_level,engine))

# The check must fail on a copy of the top's final DEF with its first buffer moved one site east, and on a
# record whose layout version differs. Both are held against a record of the unchanged DEF.
BASE_BROKEN := build/ci/base_broken
base_expect = $(2) > $(BASE_BROKEN)/$(1).txt 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -qF "FAIL $(3)" $(BASE_BROKEN)/$(1).txt; then \
		echo "  $(1): failed as it must"; grep '^FAIL' $(BASE_BROKEN)/$(1).txt | sed 's/^/    /'; \
	else echo "  $(1): the check passed a bad input, see $(BASE_BROKEN)/$(1).txt"; exit 1; fi

.PHONY: base-digest-broken
base-digest-broken:
	@rm -rf $(BASE_BROKEN) && mkdir -p $(BASE_BROKEN)
	@$(PYTHON) scripts/base_digest.py record --def $(BASE_DEF_engine) --record $(BASE_BROKEN)/engine.digest \
		--versions $(TOOL_VERSIONS) > $(BASE_BROKEN)/record.txt 2>&1 || { cat $(BASE_BROKEN)/record.txt; exit 1; }
	@awk -v moved_file=$(BASE_BROKEN)/moved.txt \
		'$$1 == "ROW" && !step { for (i = 1; i <= NF; i++) if ($$i == "STEP") step = $$(i + 1) } \
		$$1 == "COMPONENTS" { inside = 1 } $$1 == "END" && $$2 == "COMPONENTS" { inside = 0 } \
		inside && !moved && $$1 == "-" && $$3 ~ /^BUF/ { for (i = 4; i < NF; i++) \
			if ($$i == "PLACED" && $$(i + 1) == "(") { $$(i + 2) += step; moved = $$2; print moved > moved_file; break } } \
		{ print }' $(BASE_DEF_engine) > $(BASE_BROKEN)/moved.def
	@test -s $(BASE_BROKEN)/moved.txt && ! cmp -s $(BASE_DEF_engine) $(BASE_BROKEN)/moved.def
	@sed -E 's/^(version layout) .*/\1 0.0.0/' $(BASE_BROKEN)/engine.digest > $(BASE_BROKEN)/other_layout.digest
	@! cmp -s $(BASE_BROKEN)/engine.digest $(BASE_BROKEN)/other_layout.digest
	@echo "base-digest-broken: $(BASE_DEF_engine) recorded in $(BASE_BROKEN)/engine.digest"
	@$(call base_expect,moved-cell,$(PYTHON) scripts/base_digest.py check --def $(BASE_BROKEN)/moved.def \
		--record $(BASE_BROKEN)/engine.digest --versions $(TOOL_VERSIONS),component $$(cat $(BASE_BROKEN)/moved.txt):)
	@$(call base_expect,layout-version,$(PYTHON) scripts/base_digest.py check --def $(BASE_DEF_engine) \
		--record $(BASE_BROKEN)/other_layout.digest --versions $(TOOL_VERSIONS),version layout:)
	@echo "base-digest-broken: every bad input failed"

# SPARE CELLS
# The report reads the final DEF: spares by region and cell type, a list of every spare with its ties,
# clock and scan nets, and a picture of the groups. KLayout's Python module draws the picture.
SPARES_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
SPARES_DEF_tile ?= $(BASE_DEF_tile)
SPARES_DEF_engine ?= $(BASE_DEF_engine)

define spares_level
.PHONY: spares-$(1)
spares-$(1):
	rm -rf build/$(1)/spares && mkdir -p build/$(1)/spares
	$$(SPARES_PYTHON) scripts/spares.py --level $(1) --def $$(SPARES_DEF_$(1)) \
		--lef $$(CELL_LEFS) $$(MACRO_LEFS_$(1)) --out build/$(1)/spares
endef

$(eval $(call spares_level,tile))
$(eval $(call spares_level,engine))
