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

# SPARE CLOCKS
# The floorplan check traces every spare flop's clock back to clk on the placement, and check-spares-LEVEL
# traces them again on the final DEF, after the clock tree and the ECOs.
define spares_clock_level
.PHONY: check-spares-$(1)
check-spares-$(1):
	$$(PYTHON) scripts/check_floorplan.py --level $(1) --def $$(SPARES_DEF_$(1)) --config flow/$(1)/config.mk \
		--lef $$(CELL_LEFS) $$(MACRO_LEFS_$(1)) --spares-only
endef

$(eval $(call spares_clock_level,tile))
$(eval $(call spares_clock_level,engine))

# The floorplan check must fail on a placed top whose first spare flop has its CLK moved onto a clock
# gate's output, and on one whose spare flops are renamed, which leaves it none.
SPARES_BROKEN := build/ci/spares_broken
SPARES_BROKEN_DEF ?= $(LAYOUT_DEF_engine)
spares_floorplan = $(PYTHON) scripts/check_floorplan.py --level engine --def $(1) --config flow/engine/config.mk \
	--lef $(CELL_LEFS) $(MACRO_LEFS_engine)
spares_expect = $(2) > $(SPARES_BROKEN)/$(1).txt 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -qF "FLOORPLAN FAIL $(3)" $(SPARES_BROKEN)/$(1).txt; then \
		echo "  $(1): failed as it must"; grep -F "FLOORPLAN FAIL $(3)" $(SPARES_BROKEN)/$(1).txt | sed 's/^/    /'; \
	else echo "  $(1): the check passed a bad input, see $(SPARES_BROKEN)/$(1).txt"; exit 1; fi

.PHONY: check-spares-broken
check-spares-broken:
	@rm -rf $(SPARES_BROKEN) && mkdir -p $(SPARES_BROKEN)
	@awk '$$1 == "COMPONENTS" { inside = 1 } $$1 == "END" && $$2 == "COMPONENTS" { exit } \
		inside && $$1 == "-" && $$2 ~ /^spare_/ && $$3 ~ /^(SDF|DFF)/ && !flop { flop = $$2 } \
		inside && $$1 == "-" && $$3 ~ /^ICG/ && !gate { gate = $$2 } \
		END { print flop > "$(SPARES_BROKEN)/flop.txt"; print gate > "$(SPARES_BROKEN)/gate.txt" }' $(SPARES_BROKEN_DEF)
	@test -n "$$(cat $(SPARES_BROKEN)/flop.txt)" || { echo "check-spares-broken: no spare flop in $(SPARES_BROKEN_DEF)"; exit 1; }
	@test -n "$$(cat $(SPARES_BROKEN)/gate.txt)" || { echo "check-spares-broken: no clock gate in $(SPARES_BROKEN_DEF)"; exit 1; }
	@flop=$$(cat $(SPARES_BROKEN)/flop.txt) gate=$$(cat $(SPARES_BROKEN)/gate.txt) awk \
		'BEGIN { clock = "( " ENVIRON["flop"] " CLK )"; output = "( " ENVIRON["gate"] " GCLK )" } \
		$$1 == "NETS" { nets = 1 } \
		nets && (at = index($$0, clock)) { $$0 = substr($$0, 1, at - 1) substr($$0, at + length(clock) + 1) } \
		nets && (at = index($$0, output)) { at += length(output); $$0 = substr($$0, 1, at - 1) " " clock substr($$0, at) } \
		{ print }' $(SPARES_BROKEN_DEF) > $(SPARES_BROKEN)/gated_clock.def
	@! cmp -s $(SPARES_BROKEN_DEF) $(SPARES_BROKEN)/gated_clock.def
	@sed -E 's/([ (])spare_([a-z]+_[0-9]+_ff[0-9]+)/\1renamed_\2/g' $(SPARES_BROKEN_DEF) > $(SPARES_BROKEN)/no_spare_flops.def
	@! cmp -s $(SPARES_BROKEN_DEF) $(SPARES_BROKEN)/no_spare_flops.def
	@echo "check-spares-broken: copies of $(SPARES_BROKEN_DEF) in $(SPARES_BROKEN)"
	@$(call spares_expect,gated-clock,$(call spares_floorplan,$(SPARES_BROKEN)/gated_clock.def),spare flop $$(cat $(SPARES_BROKEN)/flop.txt): its clock passes clock gate $$(cat $(SPARES_BROKEN)/gate.txt))
	@$(call spares_expect,no-spare-flops,$(call spares_floorplan,$(SPARES_BROKEN)/no_spare_flops.def),no spare flops)
	@echo "check-spares-broken: every bad input failed"

# FROZEN BASE
# From release 1.4 the top is built as a metal-only change on the frozen base. base/engine.def.xz is the
# base's final top DEF, written by base-freeze at the base commit named in base/engine.digest; it is
# restored here and compared with the digest before any change is applied. The tile does not change: it is
# rebuilt from the checkout, and its DEF, GDS and views must equal the base's (base/tile.digest and
# base/tile.files).
BASE_ENGINE_DEF := build/base/engine/cre_engine.def
# The GDS is compared by scripts/gds_digest.py, which leaves out the dates that every stream-out writes.
BASE_TILE_FILES := build/tile/views/cre_tile.lef $(foreach corner,slow typ fast,build/tile/views/cre_tile_$(corner).lib)

.PHONY: base-restore-engine base-check-tile base-freeze
base-restore-engine:
	@test -f base/engine.def.xz || { echo "base-restore-engine: base/engine.def.xz is missing"; exit 1; }
	mkdir -p $(dir $(BASE_ENGINE_DEF))
	xz -dc base/engine.def.xz > $(BASE_ENGINE_DEF).new && mv $(BASE_ENGINE_DEF).new $(BASE_ENGINE_DEF)
	$(PYTHON) scripts/base_digest.py check --def $(BASE_ENGINE_DEF) --record base/engine.digest \
		--versions $(TOOL_VERSIONS)

base-check-tile: views-tile
	$(PYTHON) scripts/base_digest.py check --def build/tile/final/cre_tile.def --record base/tile.digest \
		--versions $(TOOL_VERSIONS)
	sha256sum --check --strict base/tile.files
	$(PYTHON) scripts/gds_digest.py build/tile/final/cre_tile.gds > build/tile/final/cre_tile.gds.digest
	test "$$(cut -d ' ' -f 1 build/tile/final/cre_tile.gds.digest)" = "$$(cut -d ' ' -f 1 base/tile.gds)" || \
		{ echo "base-check-tile: build/tile/final/cre_tile.gds differs from the base's (base/tile.gds)"; exit 1; }
	@echo "base-check-tile: the tile's DEF, GDS and views equal the base's"

# Run once at the base commit, after both levels were signed off there.
base-freeze:
	mkdir -p base
	$(PYTHON) scripts/base_digest.py record --def build/tile/final/cre_tile.def --record base/tile.digest \
		--versions $(TOOL_VERSIONS)
	$(PYTHON) scripts/base_digest.py record --def build/engine/final/cre_engine.def --record base/engine.digest \
		--versions $(TOOL_VERSIONS)
	sha256sum $(BASE_TILE_FILES) > base/tile.files
	$(PYTHON) scripts/gds_digest.py build/tile/final/cre_tile.gds > base/tile.gds
	for level in tile engine; do echo "commit $$(git rev-parse HEAD)" >> base/$$level.digest; done
	xz -T 4 -9 -c build/engine/final/cre_engine.def > base/engine.def.xz
